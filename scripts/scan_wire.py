"""Scan wire length of each chain on a placed or routed layout.

Each link of a chain is taken as the Manhattan distance between the origins of
one flop and the next, from the stitch's chain table (chain, position,
instance). Links that start or end at an SRAM capture register (a flop whose
data pin is driven by an SRAM data output, directly or through buffers) are
counted apart as well.
"""

import argparse
import re
import sys

BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|dlygate)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    places = {}
    masters = {}
    for item in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if found:
            name = unescape(found.group(1))
            masters[name] = found.group(2)
            places[name] = (int(found.group(3)) / dbu, int(found.group(4)) / dbu)
    drivers = {}
    for item in nets.group(1).split(";"):
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
        source = None
        for inst, pin in pins:
            if re.search(r"DOUT", pin) or (inst in masters and BUFFER_MASTERS.match(masters[inst]) and pin == "X"):
                source = (inst, pin)
        if source is None:
            continue
        for inst, pin in pins:
            if (inst, pin) != source:
                drivers[(inst, pin)] = source
    return places, masters, drivers


def is_capture(inst, masters, drivers):
    seen = set()
    key = (inst, "D")
    while key in drivers and key not in seen:
        seen.add(key)
        source_inst, source_pin = drivers[key]
        if "DOUT" in source_pin:
            return True
        key = (source_inst, "A")
    return False


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise ValueError(f"{path}: not a chain table")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise ValueError(f"{path}:{number}: expected chain, position and instance")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), unescape(fields[2])))
    return {chain: [inst for _, inst in sorted(items)] for chain, items in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        places, masters, drivers = read_def(args.layout)
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan wire: {error}")
        return 1
    if not chains:
        print("scan wire: no chain in the table")
        return 1

    rows = []
    totals = [0, 0.0, 0, 0.0]
    for chain in sorted(chains):
        flops = chains[chain]
        missing = [inst for inst in flops if inst not in places]
        if missing:
            print(f"scan wire: chain {chain}: {len(missing)} flops not in the layout, first {missing[0]}")
            return 1
        capture = {inst for inst in flops if is_capture(inst, masters, drivers)}
        length = 0.0
        capture_links = 0
        capture_length = 0.0
        for first, second in zip(flops, flops[1:]):
            (x1, y1), (x2, y2) = places[first], places[second]
            link = abs(x1 - x2) + abs(y1 - y2)
            length += link
            if first in capture or second in capture:
                capture_links += 1
                capture_length += link
        links = len(flops) - 1
        rows.append((chain, len(flops), len(capture), length, length / links,
                     capture_length / capture_links if capture_links else 0.0))
        totals[0] += links
        totals[1] += length
        totals[2] += capture_links
        totals[3] += capture_length

    print(f"scan wire {args.title}".strip())
    print(f"{'chain':>5} {'flops':>6} {'capture':>8} {'length um':>10} {'mean link':>10} {'capture link':>13}")
    for chain, flops, capture, length, mean, capture_mean in rows:
        print(f"{chain:>5} {flops:>6} {capture:>8} {length:>10.0f} {mean:>10.1f} {capture_mean:>13.1f}")
    capture_mean = totals[3] / totals[2] if totals[2] else 0.0
    print(f"{'all':>5} {'':>6} {'':>8} {totals[1]:>10.0f} {totals[1] / totals[0]:>10.1f} {capture_mean:>13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
