import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    at = text.index("{", start)
    while at < len(text):
        if text.startswith("/*", at):
            at = text.index("*/", at) + 2
            continue
        char = text[at]
        if char == '"':
            at = text.index('"', at + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    raise ValueError("unbalanced braces")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: liberty_drop_arc.py SOURCE TARGET PIN TIMING_TYPE")
    source, target, pin, timing_type = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not header:
        sys.exit(f"no pin {pin} in {source}")
    pin_end = group_end(text, header.start())

    # Timing groups of the pin
    dropped = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[header.start():pin_end]):
        start = header.start() + timing.start()
        end = group_end(text, start)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", text[start:end])
        if kind and kind.group(1) == timing_type:
            dropped.append((start, end))
    if not dropped:
        sys.exit(f"pin {pin} in {source} has no timing group of type {timing_type}")

    # Last first, so that the earlier offsets hold
    for start, end in reversed(dropped):
        line_start = text.rfind("\n", 0, start) + 1
        text = text[:line_start] + text[end:].lstrip(" ").removeprefix("\n")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {len(dropped)} {timing_type} groups of {pin} removed")


if __name__ == "__main__":
    main()
