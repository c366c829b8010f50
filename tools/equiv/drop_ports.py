#!/usr/bin/env python3
import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    ports = [port.strip() for port in header[header.index("(") + 1:].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        sys.exit("drop_ports: not every named port is in the module header")
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)
    for name in names:
        body, count = re.subn(r"^(\s*)output(\s+\[[^]]+\])?\s+%s\s*;" % re.escape(name), r"\1wire\2 %s;" % name,
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: no output declaration of " + name)
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
