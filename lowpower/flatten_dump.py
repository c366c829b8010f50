#!/usr/bin/env python3
"""Cut a VCD dump of the RTL bench down to one instance and one time span,
with the signal names of the flat netlist, and count each bit's toggles."""

import argparse
import re
import sys

SIGNAL_KINDS = {"wire", "reg", "logic", "bit", "integer", "tri", "supply0", "supply1", "wand", "wor"}
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    sys.exit(f"flatten_dump: {message}")


def span_from_log(path, start_figure, end_figure):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"FIGURE (\S+) (-?\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    for name in (start_figure, end_figure):
        if name not in figures:
            fail(f"{path} has no FIGURE {name}")
    if figures[end_figure] <= figures[start_figure]:
        fail(f"{end_figure} {figures[end_figure]} is not after {start_figure} {figures[start_figure]}")
    return figures[start_figure], figures[end_figure]


def bit_names(name, index, width):
    if not index:
        return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    bounds = [int(value) for value in index.strip("[]").split(":")]
    if len(bounds) == 1:
        return [f"{name}[{bounds[0]}]"]
    step = -1 if bounds[0] >= bounds[1] else 1
    return [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]


# HEADER
# Variables of the kept instance and everything below it are renamed to the
# path below the instance, joined with dots, because synthesis flattens the
# hierarchy into names such as u_parity.stage1_valid_q.
def read_header(dump, scope):
    kept = {}
    path = []
    timescale = None
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(dump).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.replace("$end", "").strip())
            if not match:
                fail(f"timescale {text} not understood")
            timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[: len(scope)] == scope and words[1] in SIGNAL_KINDS:
                width, code, name = int(words[2]), words[3], words[4]
                index = words[5] if len(words) > 6 and words[5].startswith("[") else ""
                local = ".".join(path[len(scope):] + [name])
                kept.setdefault(code, []).append((width, local, index))
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("the dump gives no timescale")
    if not kept:
        fail(f"the dump has no signal under {'.'.join(scope)}")
    return timescale, kept


def write_header(out, kept, top):
    out.write("$timescale 1 ps $end\n")
    out.write(f"$scope module {top} $end\n")
    for code, names in kept.items():
        for width, local, index in names:
            out.write(f"$var wire {width} {code} {local}{' ' + index if index else ''} $end\n")
    out.write("$upscope $end\n$enddefinitions $end\n")


def value_code(line):
    if line[0] in "bBrR":
        value, _, code = line[1:].partition(" ")
        return line[0].lower() + value, code.strip()
    return line[0], line[1:].strip()


def change_line(value, code):
    if value[0] in "br":
        return f"{value} {code}\n"
    return f"{value}{code}\n"


def bits_of(value, width):
    bits = value[1:] if value[0] == "b" else value
    bits = bits.lower()
    if len(bits) < width:
        bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
    return bits[-width:]


# BIT COUNTS
# Each bit's toggles between 0 and 1 and its time at 1 over the span. A bit
# that passes through x or z counts no toggle.
class Counts:
    def __init__(self, kept):
        self.width = {code: names[0][0] for code, names in kept.items()}
        self.bits = {}
        self.since = {}
        self.toggles = {code: [0] * width for code, width in self.width.items()}
        self.high = {code: [0.0] * width for code, width in self.width.items()}

    def start(self, code, value):
        self.bits[code] = bits_of(value, self.width[code])
        self.since[code] = 0.0

    def change(self, code, value, time):
        old = self.bits[code]
        new = bits_of(value, self.width[code])
        if old == new:
            return
        held = time - self.since[code]
        toggles = self.toggles[code]
        high = self.high[code]
        for position, (before, after) in enumerate(zip(old, new)):
            if before == "1":
                high[position] += held
            if before != after and before in "01" and after in "01":
                toggles[position] += 1
        self.bits[code] = new
        self.since[code] = time

    def close(self, time):
        for code, bits in self.bits.items():
            held = time - self.since[code]
            for position, bit in enumerate(bits):
                if bit == "1":
                    self.high[code][position] += held
            self.since[code] = time


def write_table(path, kept, counts, span_ps):
    with open(path, "w") as table:
        table.write("signal\ttoggles\tdensity_per_ns\tduty\n")
        for code, names in kept.items():
            for width, local, index in names:
                for position, bit in enumerate(bit_names(local, index, width)):
                    toggles = counts.toggles[code][position]
                    duty = counts.high[code][position] / span_ps
                    table.write(f"{bit}\t{toggles}\t{toggles * 1000.0 / span_ps:.6g}\t{duty:.6g}\n")


# VALUE CHANGES
# The state at the start of the span becomes the dump's initial values, and
# times count from that start in picoseconds.
def copy_span(dump, out, kept, counts, ticks_per_ps, begin, end):
    """Copy the changes from begin to end (ps), or to the dump's last time
    when end is None, and return the span's length."""
    state = {}
    started = False
    last_time = 0.0
    now = 0.0
    for line in dump:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:]) * ticks_per_ps
            last_time = time
            if not started and time >= begin:
                out.write("#0\n$dumpvars\n")
                for code in kept:
                    value = state.get(code, "x")
                    out.write(change_line(value, code))
                    counts.start(code, value)
                out.write("$end\n")
                started = True
            if end is not None and time > end:
                break
            if started and time > begin:
                now = time - begin
                out.write(f"#{round(now)}\n")
            continue
        value, code = value_code(line)
        if code not in kept:
            continue
        if started:
            out.write(change_line(value, code))
            counts.change(code, value, now)
        state[code] = value
    if not started:
        fail(f"the dump ends at {last_time:.0f} ps, before the span starts at {begin:.0f} ps")
    if end is None:
        end = last_time
    elif last_time < end:
        fail(f"the dump ends at {last_time:.0f} ps, before the span ends at {end:.0f} ps")
    if end <= begin:
        fail(f"the span from {begin:.0f} ps to {end:.0f} ps is empty")
    out.write(f"#{round(end - begin)}\n")
    counts.close(end - begin)
    return end - begin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD of the bench run")
    parser.add_argument("--scope", required=True, help="instance to keep, as sector_cache_tb.dut")
    parser.add_argument("--log", help="the run's log, with the span's FIGURE lines")
    parser.add_argument("--start", default="workload_start_ns", help="FIGURE that starts the span (ns)")
    parser.add_argument("--end", default="workload_end_ns", help="FIGURE that ends the span (ns)")
    parser.add_argument("--whole-run", action="store_true", help="keep the whole run in place of a span")
    parser.add_argument("--out", required=True, help="the cut dump")
    parser.add_argument("--table", required=True, help="toggles, density and duty of each bit")
    args = parser.parse_args()

    if args.whole_run:
        begin, end = 0.0, None
    elif args.log:
        start_ns, end_ns = span_from_log(args.log, args.start, args.end)
        begin, end = start_ns * 1000.0, end_ns * 1000.0
    else:
        fail("give the run's log or --whole-run")
    scope = args.scope.split(".")
    with open(args.dump) as dump, open(args.out, "w") as out:
        timescale, kept = read_header(dump, scope)
        write_header(out, kept, scope[-1])
        counts = Counts(kept)
        span = copy_span(dump, out, kept, counts, timescale / 1e-12, begin, end)
    write_table(args.table, kept, counts, span)
    signals = sum(len(names) for names in kept.values())
    print(f"{args.out}: {signals} signals of {args.scope}, {begin / 1000:.0f} ns to {(begin + span) / 1000:.0f} ns")


if __name__ == "__main__":
    main()
