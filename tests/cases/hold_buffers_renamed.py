#!/usr/bin/env python3
"""Write a copy of a layout and its parasitics in which the hold buffers lose their name and logic gates take it."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True, help="prefix of the DEF and SPEF written")
parser.add_argument("--masters", nargs="+", required=True, help="masters whose instances are named as hold buffers")
args = parser.parse_args()

# The pin pairs of a net are "( INSTANCE PIN )". Coordinates match too and are left alone.
connection = re.compile(r"\( (\S+) (\S+) \)")

renamed = {}
taken = set()
section = None
with open(args.def_file) as source, open(args.out + ".def", "w") as out:
    for line in source:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None
        elif section == "COMPONENTS" and len(words) > 2 and words[0] == "-":
            name, master = words[1], words[2]
            taken.add(name)
            if name.startswith("hold"):
                renamed[name] = "repaired" + name[len("hold"):]
            elif master in args.masters:
                renamed[name] = "hold_case" + name
            if name in renamed:
                line = line.replace(f"- {name} ", f"- {renamed[name]} ", 1)
        elif section == "NETS":
            line = connection.sub(lambda match: f"( {renamed.get(match[1], match[1])} {match[2]} )", line)
        out.write(line)

clashes = taken & set(renamed.values())
if clashes:
    raise SystemExit(f"new names already in use: {sorted(clashes)[:3]}")
if not any(name.startswith("hold") for name in renamed) or not any(new.startswith("hold") for new in renamed.values()):
    raise SystemExit("no hold buffer or no instance of the masters found")

# Instances appear in the parasitics by their entry in the name map.
in_map = False
with open(args.spef) as source, open(args.out + ".spef", "w") as out:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        elif in_map:
            words = line.split()
            if len(words) == 2 and words[1] in renamed:
                line = f"{words[0]} {renamed[words[1]]}\n"
        out.write(line)

hold_names = sum(1 for new in renamed.values() if new.startswith("hold"))
print(f"{len(renamed) - hold_names} hold buffers renamed, {hold_names} gates of {' '.join(args.masters)} named as hold buffers")
