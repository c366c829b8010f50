import argparse
import csv
import fnmatch
import json
import os
import re
import sys
from collections import Counter, defaultdict

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_clk_core_ns")
CLASSES = (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"), ("macro", "Macro"))
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
HOLD_PATTERN = "hold*"
HOLD_CLASSES = (("sram_inputs", "SRAM inputs"), ("loop_capture", "loop_capture data pins"), ("other", "other endpoints"))
RESET_PINS = ("RESET_B",)

# CELL NAMES
# Cells of the timing repair and the port buffering, by the names that the
# flow gives them.
REPAIR_GROUPS = (
    ("rebuffer*", "repair buffers"), ("fanout*", "repair buffers"), ("load_slew*", "repair buffers"),
    ("max_cap*", "repair buffers"), ("split*", "repair buffers"), ("wire*", "repair buffers"),
    ("input*", "port buffers"), ("output*", "port buffers"), ("port_input*", "port buffers"),
    ("scan_clk_port*", "port buffers"), ("remap*", "remapped gates"),
)

# Kinds of the cells left without a unit. The first that matches counts.
KINDS = (
    ("hold", "hold buffers", (HOLD_PATTERN,)),
    ("repair", "timing repair buffers", tuple(name for name, kind in REPAIR_GROUPS if kind == "repair buffers")),
    ("port", "port buffers", tuple(name for name, kind in REPAIR_GROUPS if kind == "port buffers")),
    ("spare", "spare cells", ("spare_*",)),
)

TREE_LEVELS = (
    ("root", ("clkbuf_0_*", "sram_clock_root*")),
    ("leaf", ("clkbuf_leaf_*",)),
    ("trunk", ("clkbuf_[1-9]*", "sram_clock_spine*")),
    ("delay", ("loop_capture_delay*", "pclk_balance*")),
)


class StudyError(Exception):
    pass


def fail(message):
    print(f"power study: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise StudyError(f"cannot read {path}: {error.strerror}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|\n|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n").replace("\\\r\n", " \n")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    line = 1

    def error(message):
        raise StudyError(f"{path}:{line}: {message}")

    def skip_newlines():
        nonlocal position, line
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
            line += 1

    def take():
        nonlocal position, line
        skip_newlines()
        if position >= len(tokens):
            error("the file ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def body(group):
        nonlocal position, line
        while True:
            skip_newlines()
            if position >= len(tokens):
                if group.kind == "":
                    return
                error(f"group {group.kind} is not closed")
            token = tokens[position]
            if token == "}":
                if group.kind == "":
                    error("a brace closes no group")
                position += 1
                return
            if token == ";":
                position += 1
                continue
            if token in ("{", "(", ")", ":", ","):
                error(f"unexpected '{token}'")
            name = token
            position += 1
            separator = take()
            if separator == ":":
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if not value:
                    error(f"attribute {name} has no value")
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attrs[name] = unquote(" ".join(value))
            elif separator == "(":
                args = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(unquote(token))
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attrs.setdefault(name, args)
            else:
                error(f"'{separator}' follows {name}")

    top = Group("", [])
    body(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise StudyError(f"{path} holds no single library group")
    return libraries[0]


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise StudyError(f"{path}: {what} {text!r} is not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


class Cell:
    def __init__(self, group, library, energy_unit):
        self.name = group.args[0]
        self.library = library
        self.macro = energy_unit is not None
        self.area = float(group.attrs.get("area", "0"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.sequential = not self.clock_gate and any(group.children(kind) for kind in ("ff", "latch", "ff_bank",
                                                                                         "latch_bank"))
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.access = {}
        for pin in group.children("pin") + group.children("bus"):
            base = re.sub(r"\[.*\]$", "", pin.args[0])
            direction = pin.attrs.get("direction")
            if direction is None:
                inner = [child.attrs["direction"] for child in pin.children("pin") if "direction" in child.attrs]
                direction = inner[0] if inner else None
            if direction is None:
                raise StudyError(f"{library}: pin {pin.args[0]} of {self.name} has no direction")
            if direction == "internal":
                continue
            self.pins[base] = direction
            if pin.attrs.get("clock") == "true":
                self.clock_pins.add(base)
            if "function" in pin.attrs:
                self.functions[base] = pin.attrs["function"]
            whens = []
            for power in pin.children("internal_power") if energy_unit else []:
                if "when" not in power.attrs:
                    continue
                energy = 0.0
                for edge in ("rise_power", "fall_power"):
                    for table in power.children(edge):
                        values = table.attrs.get("values")
                        if not values or len(values) != 1 or "," in values[0]:
                            raise StudyError(f"{library}: {self.name} {base} {edge} under "
                                             f"{power.attrs['when']!r} is not a scalar")
                        energy += float(values[0]) * energy_unit
                whens.append((power.attrs["when"], energy))
            if whens:
                self.access[base] = whens
        inputs = [name for name, direction in self.pins.items() if direction == "input"]
        outputs = [name for name, direction in self.pins.items() if direction == "output"]
        self.inputs = inputs
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], "")) if len(outputs) == 1 else ""
        single = len(inputs) == 1 and not self.sequential and not self.clock_gate
        self.buffer = single and function == inputs[0]
        self.inverter = single and function in (f"!{inputs[0]}", f"{inputs[0]}'")


def load_liberty(paths, macro):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        energy_unit = None
        if macro:
            load_unit = library.attrs.get("capacitive_load_unit")
            voltage = library.attrs.get("voltage_unit")
            if not load_unit or len(load_unit) != 2 or voltage is None:
                raise StudyError(f"{path}: no capacitive_load_unit or voltage_unit")
            farads = float(load_unit[0]) * {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}.get(load_unit[1].lower(), 0.0)
            volts = unit_scale(voltage, {"v": 1.0, "mv": 1e-3}, "voltage_unit", path)
            if farads == 0.0:
                raise StudyError(f"{path}: capacitive_load_unit {load_unit} is not understood")
            energy_unit = farads * volts * volts
        for group in library.children("cell"):
            cell = Cell(group, path, energy_unit)
            cells[cell.name] = cell
        if not library.children("cell"):
            raise StudyError(f"{path} holds no cell")
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.#=]|\S")


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.text = text
        self.tokens = [(match.group(0), match.start()) for match in NETLIST_TOKEN.finditer(text)]
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.parse()

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise StudyError(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("the netlist ends early")
        if expected is not None and token != expected:
            self.error(f"'{expected}' expected, found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            self.error(f"a name is expected, found '{token}'")
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self):
        token = self.peek()
        if re.fullmatch(r"\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+", token or ""):
            self.take()
            return None
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if not bit.isdigit():
                self.error(f"bit select {name}[{bit}] is not supported")
            self.take("]")
            name = f"{name}[{bit}]"
        return name

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek() == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        return [self.net()]

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                names = [self.name()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.name())
                self.take(";")
                if token != "wire":
                    for name in names:
                        if bits is None:
                            self.ports[name] = token
                        else:
                            for bit in range(min(bits), max(bits) + 1):
                                self.ports[f"{name}[{bit}]"] = token
                continue
            if token is None or token in ("assign", "reg", "always", "initial", "parameter", "localparam"):
                self.error(f"unparsed statement '{token}'")
            cell = self.name()
            if self.peek() == "#":
                self.error(f"parameters of {cell} are not supported")
            instance = self.name()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if instance in self.instances:
                self.error(f"instance {instance} is declared twice")
            self.instances[instance] = (cell, pins)
        if self.peek() is not None:
            self.error("text after endmodule")


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_ports = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port].append((None, port))
            else:
                self.output_ports.add(port)
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise StudyError(f"no Liberty view of {cell_name} ({instance})")
            self.instances[instance] = cell
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise StudyError(f"{cell_name} has no pin {pin} ({instance})")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net].append((instance, pin))
                    else:
                        self.loads[net].append((instance, pin))
        self.pin_nets = {instance: pins for instance, (cell, pins) in netlist.instances.items()}

    def input_nets(self, instance, pins=None):
        cell = self.instances[instance]
        for pin, nets in self.pin_nets[instance].items():
            if cell.pins[pin] == "input" and (pins is None or pin in pins):
                yield from (net for net in nets if net is not None)

    def output_nets(self, instance):
        cell = self.instances[instance]
        for pin, nets in self.pin_nets[instance].items():
            if cell.pins[pin] == "output":
                yield from (net for net in nets if net is not None)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None


# SIGN-OFF RUN FILES
def load_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise StudyError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise StudyError(f"{path} has no figures section")
    power = report.get("checks", {}).get("power") if isinstance(report.get("checks"), dict) else None
    if not isinstance(power, dict) or "status" not in power:
        raise StudyError(f"{path} has no power check section")
    if power["status"] != "pass":
        raise StudyError(f"{path}: the power check did not pass ({power['status']})")
    missing = [key for key in REPORT_FIGURES if not isinstance(report["figures"].get(key), (int, float))]
    if missing:
        raise StudyError(f"{path} lacks the figures {', '.join(missing)}")
    return report


def load_instances(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TABLE_HEADER:
            raise StudyError(f"{path}: header {header} is not {TABLE_HEADER}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(TABLE_HEADER):
                raise StudyError(f"{path}:{number}: {len(row)} fields, {len(TABLE_HEADER)} expected")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise StudyError(f"{path}:{number}: a power is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise StudyError(f"{path}:{number}: the parts of {row[0]} do not add up to its total")
            if row[0] in rows:
                raise StudyError(f"{path}:{number}: {row[0]} is listed twice")
            rows[row[0]] = (row[1], internal, switching, leakage, total)
    if not rows:
        raise StudyError(f"{path} lists no instance")
    return rows


def load_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            groups[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise StudyError(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
    if not finished:
        raise StudyError(f"{path} does not end with SCRIPT FINISHED")
    return groups


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def load_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise StudyError(f"{path}:{number}: unparsed line {line[:60]!r}")
        # The names are Tcl strings, with their brackets escaped.
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise StudyError(f"{path}:{number}: rate or duty is not a number")
    if not activity:
        raise StudyError(f"{path} sets no activity")
    return activity


def load_cycles(path, clock):
    found = re.findall(rf"^SIGNOFF clock {re.escape(clock)} (\S+) (\d+)\s*$", read_text(path), re.M)
    if len(found) != 1:
        raise StudyError(f"{path} has {len(found)} lines 'SIGNOFF clock {clock}', one expected")
    return float(found[0][0]), int(found[0][1])


# TABLES
def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def cell_types(names, cells, shown=6):
    counts = Counter(cells[name] for name in names).most_common()
    text = ", ".join(f"{cell.replace('sg13g2_', '')} x{count}" for cell, count in counts[:shown])
    return text + (f" and {len(counts) - shown} more" if len(counts) > shown else "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name):
    match = re.match(r"(u_[^.]+)\.", name)
    return match.group(1) if match else None


def flop_group(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the run")
    parser.add_argument("--groups", required=True, help="power/clocks.log of the run, its clock and register lists")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the run")
    parser.add_argument("--run-log", required=True, help="activity/run.log of the run")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--cell-liberty", required=True, nargs="+", help="standard cell Liberty at the run's corner")
    parser.add_argument("--macro-liberty", required=True, nargs="+", help="the macros' Liberty views of the run")
    parser.add_argument("--loop-capture", required=True, nargs="+", help="register patterns of loop_capture")
    parser.add_argument("--clock", default="clk_core", help="clock whose cycles count the SRAM accesses")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    args = parser.parse_args()

    inputs = [args.report, args.instances, args.groups, args.activity, args.run_log, args.netlist,
              *args.cell_liberty, *args.macro_liberty]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {', '.join(missing)}")
    try:
        text, summary = study(args)
    except StudyError as error:
        fail(str(error))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(summary)
    print(f"power study: tables in {args.out}")


def study(args):
    report = load_report(args.report)
    figures = report["figures"]
    power = load_instances(args.instances)
    total = sum(row[4] for row in power.values())
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > TOLERANCE * reported:
        raise StudyError(f"the instance table sums to {mw(total)} mW, the report gives {mw(reported)} mW "
                         f"({100 * (total - reported) / reported:+.2f}%, limit {100 * TOLERANCE:.1f}%)")

    groups = load_groups(args.groups)
    activity = load_activity(args.activity)
    period, cycles = load_cycles(args.run_log, args.clock)
    if abs(period - figures[f"period_{args.clock}_ns"]) > 1e-3:
        raise StudyError(f"the activity ran {args.clock} at {period} ns, the report signs it off at "
                         f"{figures[f'period_{args.clock}_ns']} ns")
    cells = load_liberty(args.cell_liberty, False)
    macros = load_liberty(args.macro_liberty, True)
    overlap = set(cells) & set(macros)
    if overlap:
        raise StudyError(f"cells in both the cell and the macro Liberty: {', '.join(sorted(overlap))}")
    cells.update(macros)
    design = Design(Netlist(args.netlist), cells)

    # TABLE AGAINST NETLIST
    missing = [name for name in design.instances if name not in power]
    if missing:
        raise StudyError(f"{len(missing)} netlist instances are not in the instance table, e.g. {missing[0]}")
    for name, row in power.items():
        if name not in design.instances and row[4] != 0.0:
            raise StudyError(f"{name} has power in the table but is not in the netlist")
        if name in design.instances and design.instances[name].name != row[0]:
            raise StudyError(f"{name} is {row[0]} in the table and {design.instances[name].name} in the netlist")
    unknown = [name for name in groups if name not in design.instances]
    if unknown:
        raise StudyError(f"{len(unknown)} instances of {args.groups} are not in the netlist, e.g. {unknown[0]}")

    names = sorted(design.instances)
    cell_of = {name: design.instances[name].name for name in names}
    is_macro = {name for name in names if design.instances[name].macro}
    is_gate = {name for name in names if design.instances[name].clock_gate}
    is_sequential = {name for name in names if design.instances[name].sequential}
    is_flop = {name for name in is_sequential if name not in is_macro}
    tree = {name for name in names if groups.get(name) == "clock" and name not in is_gate}

    def tool_class(name):
        if name in is_macro:
            return "macro"
        return groups.get(name, "combinational")

    sections = []
    summary = []

    # POWER BY CLASS
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, row in power.items():
        if name not in design.instances:
            continue
        entry = by_class[tool_class(name)]
        for index in range(4):
            entry[index] += row[index + 1]
        entry[4] += 1
    rows = []
    for key, title in CLASSES:
        internal, switching, leakage, class_total, count = by_class[key]
        figure = figures[f"{key}_power_mw"] * 1e-3
        if abs(class_total - figure) > TOLERANCE * max(figure, reported * 1e-3):
            raise StudyError(f"{title.lower()} cells of the run's lists sum to {mw(class_total)} mW, the report "
                             f"gives {mw(figure)} mW")
        rows.append([title, count, mw(figure), mw(class_total), mw(internal), mw(switching), mw(leakage),
                     share(figure, reported)])
    rows.append(["Total", len(design.instances), mw(reported), mw(total), mw(figures["internal_power_mw"] * 1e-3),
                 mw(figures["switching_power_mw"] * 1e-3), mw(figures["leakage_power_mw"] * 1e-3), "100.0%"])
    sections.append(("Power by class", [
        f"The sign-off run gives {figures['power_mw']:.2f} mW at its typical corner over the workload of "
        f"{figures['workload_ns']:.0f} ns ({cycles} cycles of {args.clock} at {period:g} ns). The instance table "
        f"sums to {mw(total)} mW, {100 * (total - reported) / reported:+.4f}% from the report (limit "
        f"{100 * TOLERANCE:.1f}%). The classes are split as the run splits them: clock cells are those with a "
        f"clock on an output, including the clock gates, sequential cells are the run's registers and the macros "
        f"count apart. Each class sums within {100 * TOLERANCE:.1f}% of the report's figure.",
        table(["Class", "Cells", "Report mW", "Table mW", "Internal mW", "Switching mW", "Leakage mW", "Share"],
              rows)]))
    summary.append(f"class: total {mw(total)} mW against {mw(reported)} mW reported")

    # UNITS AND KINDS
    def kind_of(name):
        if name in tree:
            return "tree"
        for key, _, patterns in KINDS:
            if matches(name, patterns):
                return key
        return "logic"

    anchors = {name: unit_of(name) for name in names
               if unit_of(name) and (name in is_flop or name in is_macro or name in is_gate)}

    def majority(found):
        ranked = Counter(found).most_common()
        if not ranked or (len(ranked) > 1 and ranked[0][1] == ranked[1][1]):
            return None
        return ranked[0][0]

    attributed = {}
    how = Counter()
    for name in names:
        if unit_of(name):
            continue
        loads = [anchors[load] for net in design.output_nets(name) for load, _ in design.loads.get(net, [])
                 if load in anchors]
        unit = majority(loads)
        if unit:
            attributed[name] = unit
            how["load"] += 1
            continue
        sources = []
        for net in design.input_nets(name):
            driver = design.driver(net)
            if driver and driver[0] in anchors:
                sources.append(anchors[driver[0]])
        unit = majority(sources)
        if unit:
            attributed[name] = unit
            how["driver"] += 1

    units = sorted({unit_of(name) for name in names if unit_of(name)})
    unit_rows = {unit: defaultdict(float) for unit in units}
    unit_counts = {unit: Counter() for unit in units}
    unattributed = defaultdict(lambda: [0, 0.0])
    for name in names:
        watts = power[name][4]
        unit = unit_of(name)
        if unit:
            if name in is_macro:
                column = "macro"
            elif name in is_flop:
                column = "flop"
            elif name in is_gate:
                column = "gate"
            else:
                column = "named"
        elif name in attributed:
            unit, column = attributed[name], "attributed"
        else:
            entry = unattributed[kind_of(name)]
            entry[0] += 1
            entry[1] += watts
            continue
        unit_rows[unit][column] += watts
        unit_counts[unit][column] += 1
    rows = []
    accounted = 0.0
    for unit in sorted(units, key=lambda unit: -sum(unit_rows[unit].values())):
        row, count = unit_rows[unit], unit_counts[unit]
        unit_total = sum(row.values())
        accounted += unit_total
        rows.append([unit, mw(row["macro"]), f"{count['flop']}", mw(row["flop"]), mw(row["gate"]), mw(row["named"]),
                     f"{count['attributed']}", mw(row["attributed"]), mw(unit_total), share(unit_total, total)])
    kind_titles = dict([("tree", "clock tree buffers"), ("logic", "other logic")] +
                       [(key, title) for key, title, _ in KINDS])
    for key in ("tree", "hold", "repair", "port", "spare", "logic"):
        count, watts = unattributed.get(key, (0, 0.0))
        accounted += watts
        rows.append([f"unattributed, {kind_titles[key]}", "-", "-", "-", "-", "-", f"{count}", mw(watts), mw(watts),
                     share(watts, total)])
    rows.append(["Total", "", "", "", "", "", "", "", mw(accounted), share(accounted, total)])
    if abs(accounted - total) > 1e-9:
        raise StudyError(f"the unit table holds {mw(accounted)} mW of {mw(total)} mW")
    unnamed = sum(1 for name in names if not unit_of(name))
    sections.append(("Power by unit", [
        "A cell belongs to the unit whose name it carries. Macros, flops, clock gates and other named cells "
        "(tie cells and clock muxes) are counted in their own columns.",
        f"Note: a cell without a unit name is given to the unit of the flops, macros and clock gates that its "
        f"output drives, by the most pins, and otherwise to the unit of those that drive its inputs, one level "
        f"through the netlist and no further. A tie between units leaves it unattributed. Of {unnamed} unnamed "
        f"cells, {how['load']} were placed by their loads and {how['driver']} by their drivers. The rest are "
        f"split by kind by their names.",
        table(["Unit", "Macros mW", "Flops", "Flops mW", "Gates mW", "Named logic mW", "Attributed",
               "Attributed mW", "Total mW", "Share"], rows)]))
    summary.append(f"unit: {len(attributed)} of {unnamed} unnamed cells attributed")

    # CLOCK TREE
    def is_sink(name, pin):
        cell = design.instances[name]
        return pin in cell.clock_pins and not (cell.buffer or cell.inverter)

    def name_level(name):
        cell = design.instances[name]
        if not (cell.buffer or cell.inverter):
            return "mux"
        for level, patterns in TREE_LEVELS:
            if matches(name, patterns):
                return level
        return "other"

    def fanout_level(name):
        loads = [(load, pin) for net in design.output_nets(name) for load, pin in design.loads.get(net, [])]
        if loads and all(is_sink(load, pin) for load, pin in loads):
            return "leaf"
        drivers = [design.driver(net) for net in design.input_nets(name)]
        if not any(driver and driver[0] in tree and name_level(driver[0]) != "mux" for driver in drivers):
            return "root"
        return "trunk"

    def sinks_of(name):
        return sum(1 for net in design.output_nets(name) for load, pin in design.loads.get(net, [])
                   if is_sink(load, pin))

    levels = defaultdict(list)
    cross = Counter()
    for name in tree:
        levels[name_level(name)].append(name)
        cross[(name_level(name), fanout_level(name))] += 1
    rows = []
    order = ("mux", "root", "trunk", "leaf", "delay", "other")
    for level in order:
        members = levels.get(level, [])
        if not members:
            continue
        rows.append([level, len(members), cell_types(members, cell_of), sum(sinks_of(name) for name in members),
                     mw(sum(power[name][1] for name in members)), mw(sum(power[name][2] for name in members)),
                     mw(sum(power[name][4] for name in members))])
    rows.append(["Total", len(tree), "", sum(sinks_of(name) for name in tree),
                 mw(sum(power[name][1] for name in tree)), mw(sum(power[name][2] for name in tree)),
                 mw(sum(power[name][4] for name in tree))])
    level_table = table(["Level by name", "Cells", "Cell types", "Sinks", "Internal mW", "Switching mW", "Total mW"],
                        rows)
    cross_rows = [[level] + [cross[(level, by_fanout)] for by_fanout in ("root", "trunk", "leaf")]
                  for level in order if levels.get(level)]
    cross_table = table(["Level by name", "Root by fanout", "Trunk by fanout", "Leaf by fanout"], cross_rows)

    # CLOCK OF EACH SINK
    source_memo = {}

    def clock_source(net):
        start = net
        gate = None
        seen = set()
        while True:
            if net in source_memo:
                found_gate, root = source_memo[net]
                result = (gate or found_gate, root)
                break
            if net in seen:
                result = (gate, "loop")
                break
            seen.add(net)
            driver = design.driver(net)
            if driver is None:
                result = (gate, "undriven" if not design.drivers.get(net) else "several drivers")
                break
            instance, pin = driver
            if instance is None:
                result = (gate, pin)
                break
            cell = design.instances[instance]
            if not cell.inputs:
                result = (gate, "tied")
                break
            if cell.clock_gate:
                gate = gate or instance
                nets = list(design.input_nets(instance, cell.clock_pins))
            elif cell.buffer or cell.inverter:
                nets = list(design.input_nets(instance))
            else:
                result = (gate, instance)
                break
            if len(nets) != 1:
                result = (gate, instance)
                break
            net = nets[0]
        source_memo[start] = result
        return result

    def clock_of(name):
        cell = design.instances[name]
        nets = list(design.input_nets(name, cell.clock_pins))
        if len(nets) != 1:
            return None, "no clock net"
        return clock_source(nets[0])

    flop_clock = {name: clock_of(name) for name in is_flop}
    behind = defaultdict(list)
    for name, (gate, _) in flop_clock.items():
        if gate:
            behind[gate].append(name)
    tree_behind = defaultdict(list)
    for name in tree:
        nets = list(design.input_nets(name))
        if len(nets) == 1:
            gate, _ = clock_source(nets[0])
            if gate:
                tree_behind[gate].append(name)
    roots = Counter(root for _, root in flop_clock.values())

    rows = []
    unit_flops = defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0])
    tied = [name for name, (gate, root) in flop_clock.items() if root == "tied"]
    for name, (gate, root) in flop_clock.items():
        if root == "tied":
            continue
        entry = unit_flops[unit_of(name) or "no unit"]
        index = 1 if gate else 0
        entry[index] += 1
        entry[2 + index] += power[name][4]
    for gate in is_gate:
        entry = unit_flops[unit_of(gate) or "no unit"]
        entry[4] += 1
        entry[5] += power[gate][4]
    for unit in sorted(unit_flops, key=lambda unit: (unit == "no unit", unit)):
        free, gated, free_watts, gated_watts, gates, gate_watts = unit_flops[unit]
        rows.append([unit, free + gated, free, gated, share(gated, free + gated), mw(free_watts), mw(gated_watts),
                     gates, mw(gate_watts)])
    totals = [sum(entry[index] for entry in unit_flops.values()) for index in range(6)]
    rows.append(["Total", totals[0] + totals[1], totals[0], totals[1], share(totals[1], totals[0] + totals[1]),
                 mw(totals[2]), mw(totals[3]), totals[4], mw(totals[5])])
    unit_clock_table = table(["Unit", "Flops", "Free-running", "Behind a gate", "Gated share", "Free flops mW",
                              "Gated flops mW", "Gates", "Gates mW"], rows)
    root_rows = [[root, count] for root, count in roots.most_common()]
    root_table = table(["Clock root", "Flops"], root_rows)

    rows = []
    for gate in sorted(is_gate, key=natural):
        pin = f"{gate}.GATE"
        if pin not in activity:
            raise StudyError(f"no activity for {pin}")
        rate, duty = activity[pin]
        flops = behind.get(gate, [])
        buffers = tree_behind.get(gate, [])
        rows.append([gate, f"{duty:.5f}", f"{rate / 1e3:.1f}", len(flops), mw(sum(power[name][4] for name in flops)),
                     len(buffers), mw(sum(power[name][4] for name in buffers)), uw(power[gate][4])])
    gate_table = table(["Clock gate", "GATE duty", "GATE toggles per ms", "Flops", "Flops mW", "Tree buffers",
                        "Tree mW", "Gate uW"], rows)
    gated_duty = sorted(activity[f"{gate}.GATE"][1] for gate in is_gate)
    sections.append(("Clock power", [
        f"The clock tree is every cell that the run lists with a clock on an output, other than the clock gates "
        f"({len(tree)} cells, {mw(sum(power[name][4] for name in tree))} mW). By name, ``clkbuf_0_*`` and "
        f"``sram_clock_root*`` are roots, ``clkbuf_leaf_*`` are leaves, the other ``clkbuf_*`` and the SRAM "
        f"spines are trunk, and ``loop_capture_delay*`` and ``pclk_balance*`` are the schedule's delay cells. "
        f"Cells of the tree that are not buffers or inverters (the clock muxes) are listed as mux. A sink is a "
        f"clock pin of a flop, latch, clock gate or macro.",
        level_table,
        "By fanout, a cell whose loads are all sinks is a leaf, one driven from outside the tree (a port, a clock "
        "mux or a clock gate) is a root, and the rest are trunk. The two views compare as follows:",
        cross_table,
        f"A flop is behind a gate where the walk back from its clock pin through buffers and inverters meets a "
        f"clock gate, and free-running where it reaches the clock's root (a port or the first cell that is "
        f"neither) without one. The {len(tied)} flops whose walk ends at a tie cell are listed as tied and are "
        f"left out of the table by unit. Flops without a unit name are counted under no unit.",
        root_table,
        unit_clock_table,
        f"The enable duty of each gate is the duty of its GATE pin in the activity file (median "
        f"{gated_duty[len(gated_duty) // 2]:.5f}, highest {gated_duty[-1]:.4f}). Tree buffers behind a gate "
        f"are those whose walk back meets it first.",
        gate_table]))
    summary.append(f"clock: {len(tree)} tree cells, {len(is_gate)} gates, {totals[1]} of "
                   f"{totals[0] + totals[1]} flops behind a gate")

    # FLOPS
    flop_groups = defaultdict(list)
    for name in is_flop:
        flop_groups[flop_group(name)].append(name)

    def group_clock(members):
        gates = sorted({flop_clock[name][0] for name in members if flop_clock[name][0]})
        free = sum(1 for name in members if not flop_clock[name][0])
        if not gates:
            return "free"
        label = gates[0] if len(gates) == 1 else f"{len(gates)} gates"
        return f"free and {label}" if free else label

    ranked = sorted(flop_groups.items(), key=lambda item: -sum(power[name][4] for name in item[1]))
    rows = []
    for group, members in ranked[:40]:
        watts = sum(power[name][4] for name in members)
        rows.append([group, len(members), group_clock(members), mw(sum(power[name][1] for name in members)),
                     mw(sum(power[name][2] for name in members)), mw(watts), uw(watts / len(members))])
    flop_total = sum(power[name][4] for name in is_flop)
    top_total = sum(power[name][4] for _, members in ranked[:40] for name in members)
    sections.append(("Flops", [
        f"A register group is the flop name without its bit indices and without the ``$_DFF*`` or ``_reg`` "
        f"suffix of synthesis. The {len(is_flop)} flops and latches form {len(flop_groups)} groups and draw "
        f"{mw(flop_total)} mW. The {min(40, len(ranked))} groups below draw {mw(top_total)} mW "
        f"({share(top_total, flop_total)}). The clock column names the gate in front of the group, or the number "
        f"of gates where each word has its own.",
        table(["Register group", "Flops", "Clock", "Internal mW", "Switching mW", "Total mW", "uW per flop"], rows)]))

    # SRAMS
    workload = figures["workload_ns"] * 1e-9
    rows = []
    detail = []
    for name in sorted(is_macro):
        cell = design.instances[name]
        access_energy = 0.0
        duty_energy = 0.0
        accesses = Counter()
        enabled = 0.0
        for clock_pin, whens in sorted(cell.access.items()):
            # The BIST clocks are idle in the workload and carry no access.
            prefix = clock_pin[:-3] if clock_pin.endswith("CLK") else None
            if prefix is None or "BIST" in clock_pin:
                continue
            duties = {}
            for enable in ("MEN", "WEN", "REN"):
                pin = f"{name}.{prefix}{enable}"
                if pin not in activity:
                    raise StudyError(f"no activity for {pin}")
                duties[enable] = activity[pin][1]
            enabled += duties["MEN"] * cycles
            energies = {}
            for when, energy in whens:
                literals = {}
                for term in when.split("&"):
                    term = term.strip()
                    negated = term.startswith("!")
                    pin = term.lstrip("!").strip()
                    if not pin.startswith(prefix) or pin[len(prefix):] not in duties:
                        raise StudyError(f"{cell.library}: {cell.name} {clock_pin} when {when!r} is not understood")
                    literals[pin[len(prefix):]] = not negated
                probability = 1.0
                for enable, level in literals.items():
                    probability *= duties[enable] if level else 1.0 - duties[enable]
                duty_energy += energy * probability * cycles
                energies[tuple(sorted(literals.items()))] = energy
            for kind, state in (("read", {"MEN": True, "WEN": False, "REN": True}),
                                ("write", {"MEN": True, "WEN": True, "REN": False})):
                key = tuple(sorted(state.items()))
                if key not in energies:
                    raise StudyError(f"{cell.library}: {cell.name} {clock_pin} has no energy for a {kind}")
                count = duties["REN" if kind == "read" else "WEN"] * cycles
                accesses[kind] += count
                access_energy += count * energies[key]
                detail.append([name, f"{prefix}port", kind, f"{duties['REN' if kind == 'read' else 'WEN']:.4f}",
                               f"{count:.0f}", f"{energies[key] * 1e12:.2f}", f"{count * energies[key] * 1e9:.1f}"])
        if not accesses:
            raise StudyError(f"{cell.name} has no access energy on a clock pin")
        internal = power[name][1]
        tool_energy = internal * workload
        ratio = f"{tool_energy / access_energy:.3f}" if access_energy else "-"
        rows.append([name, cell.name.replace("RM_IHPSG13_", ""), mw(power[name][4]), mw(internal),
                     f"{enabled:.0f}", f"{accesses['read']:.0f}", f"{accesses['write']:.0f}", f"{access_energy * 1e9:.1f}",
                     f"{tool_energy * 1e9:.1f}", ratio, f"{duty_energy * 1e9:.1f}"])
    macro_total = sum(power[name][4] for name in is_macro)
    sections.append(("SRAMs", [
        f"Accesses are the duty of each port's MEN (enabled), REN and WEN pins in the activity file times the "
        f"{cycles} cycles of {args.clock} in the run, and the energy of an access is the internal power of the port's CLK pin "
        f"under the ``when`` of that access in the macro's Liberty (rise and fall added). The tool's figure is the "
        f"macro's internal power in the instance table times the workload of {figures['workload_ns']:.0f} ns. "
        f"The tool evaluates each ``when`` from the duties of its pins. The last column gives the CLK energy "
        f"with each ``when`` taken as the product of its pins' duties, as if they were independent, for "
        f"comparison. The macros draw {mw(macro_total)} mW in all.",
        table(["Macro", "Master", "Tool mW", "Tool internal mW", "Enabled", "Reads", "Writes", "Access energy nJ",
               "Tool energy nJ", "Tool / access", "Duty product nJ"], rows),
        "Each port and access:",
        table(["Macro", "Port", "Access", "Duty", "Accesses", "pJ per access", "Energy nJ"], detail)]))

    # HOLD BUFFERS
    def kind(name):
        cell = design.instances[name]
        if cell.macro or cell.sequential or cell.clock_gate:
            return "endpoint"
        if cell.buffer or cell.inverter:
            return "buffer"
        return "logic"

    loop_cells = {name for name in is_sequential if matches(name, args.loop_capture)}
    if not loop_cells:
        raise StudyError(f"no register matches {' '.join(args.loop_capture)}")

    def endpoint_class(name, pin):
        cell = design.instances[name]
        if cell.macro and pin not in cell.clock_pins:
            return "sram_inputs"
        if name in loop_cells and pin not in cell.clock_pins and pin not in RESET_PINS:
            return "loop_capture"
        return "other"

    # As in the hold buffer check, a net is marked before its loads are walked,
    # so that a loop through logic ends there.
    reached = {}

    def reach(net):
        if net in reached:
            return reached[net]
        reached[net] = (set(), False)
        found = set()
        through_logic = False
        if net in design.output_ports:
            found.add("other")
        for load, pin in design.loads.get(net, []):
            load_kind = kind(load)
            if load_kind == "endpoint":
                found.add(endpoint_class(load, pin))
                continue
            for next_net in design.output_nets(load):
                classes, logic = reach(next_net)
                found |= classes
                through_logic = through_logic or logic or load_kind == "logic"
        reached[net] = (found, through_logic)
        return reached[net]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    hold = [name for name in names if fnmatch.fnmatchcase(name, HOLD_PATTERN)]
    split = defaultdict(list)
    for name in hold:
        found = set()
        if kind(name) == "buffer":
            for net in design.output_nets(name):
                found |= reach(net)[0]
        for key, _ in HOLD_CLASSES:
            if key in found:
                split[key].append(name)
                break
        else:
            split["unclassified"].append(name)
    cell_area = sum(design.instances[name].area for name in names if not design.instances[name].macro)
    rows = []
    for key, title in HOLD_CLASSES + (("unclassified", "unclassified"),):
        members = split.get(key, [])
        if key == "unclassified" and not members:
            continue
        area = sum(design.instances[name].area for name in members)
        rows.append([title, len(members), f"{area:.1f}", share(area, cell_area), cell_types(members, cell_of),
                     mw(sum(power[name][4] for name in members))])
    hold_area = sum(design.instances[name].area for name in hold)
    hold_watts = sum(power[name][4] for name in hold)
    rows.append(["Total", len(hold), f"{hold_area:.1f}", share(hold_area, cell_area), "", mw(hold_watts)])
    hold_table = table(["Class", "Buffers", "Area um2", "Share of cell area", "Cell types", "Power mW"], rows)

    rows = []
    grouped = set()
    for pattern, title in REPAIR_GROUPS:
        members = [name for name in names if fnmatch.fnmatchcase(name, pattern) and name not in grouped]
        grouped.update(members)
        if not members:
            continue
        area = sum(design.instances[name].area for name in members)
        rows.append([f"``{pattern}``", title, len(members), f"{area:.1f}", cell_types(members, cell_of),
                     mw(sum(power[name][4] for name in members))])
    repair = [name for name in grouped if matches(name, [pattern for pattern, title in REPAIR_GROUPS
                                                         if title == "repair buffers"])]
    rows.append(["Total", "", len(grouped), f"{sum(design.instances[name].area for name in grouped):.1f}", "",
                 mw(sum(power[name][4] for name in grouped))])
    sections.append(("Hold and repair buffers", [
        f"Hold buffers are the cells named ``{HOLD_PATTERN}``. Each is followed from its output through buffers "
        f"and inverters, and through logic where a chain ends on a gate, to the endpoints it feeds, and counted in "
        f"the first class that it reaches of SRAM inputs (any input of a macro but its clocks), loop_capture "
        f"data pins (the inputs other than the clock and the reset of the registers matching "
        f"{', '.join(args.loop_capture)}) and other endpoints. This is the split of the project's hold buffer "
        f"check, here walked on the netlist. Areas are the Liberty's, and the share is of the "
        f"{cell_area:.1f} um2 of standard cells in the netlist.",
        hold_table,
        "Buffers and gates of the timing repair and the port buffering, by the names that the flow gives them:",
        table(["Names", "Kind", "Cells", "Area um2", "Cell types", "Power mW"], rows)]))
    summary.append(f"hold: {len(hold)} buffers, " + ", ".join(f"{title} {len(split.get(key, []))}"
                                                               for key, title in HOLD_CLASSES))
    summary.append(f"repair: {len(repair)} repair buffers, {mw(sum(power[name][4] for name in repair))} mW")

    lines = [".. Generated by scripts/power_study.py (make power-study); do not edit.", "",
             "Power study", "=" * 11, "",
             f"The tables below split the power of the sign-off run of {report.get('name', report.get('top', ''))} "
             f"by class, unit, clock, register group and macro. They are made from the run's report, instance "
             f"power table, activity and register lists, and from the routed netlist ({os.path.basename(args.netlist)})"
             f" with the Liberty views of the run's corner.", ""]
    for title, parts in sections:
        lines += [title, "-" * len(title), ""]
        for part in parts:
            lines += [part, ""]
    return "\n".join(lines), "\n".join(summary)


if __name__ == "__main__":
    main()
