import argparse
import pathlib
import re
import sys

MACROS = ["u_slot_bank.u_slot0", "u_slot_bank.u_slot1", "u_slot_bank.u_slot2", "u_slot_bank.u_slot3",
          "u_directory.u_sram", "u_parity.u_p_low", "u_parity.u_p_high", "u_parity.u_q_low", "u_parity.u_q_high"]

SOURCES = {
    "slot": ["ingress stream words", "snapshot words of a pass", "hit egress reads", "format egress reads",
             "cancel pass reads", "unclassified"],
    "directory": ["writes while the core is held in reset", "initialisation sweep", "ingress update", "lookup",
                  "rewrite", "APB access", "unclassified"],
    "parity": ["accumulate words", "direct words with a snapshot", "direct words without a snapshot",
               "zero words of a pass with a snapshot", "zero words of a pass without a snapshot",
               "cancel pass words", "unclassified"],
}

SECTIONS = ["SPANS", "SRAM ACCESSES", "WORKLOAD EVENTS", "ACCESSES THE FUNCTION NEEDS", "CLOCK GATES",
            "REGISTER LOADS", "FREE-RUNNING REGISTERS WITHOUT A LOAD CONDITION"]

# Registers that the study must report, by unit.
REGISTERS = {
    "u_ingress": ["skid_data_q", "skid_tag_q", "skid_status_q", "d_data_q", "d_tag_q", "end_head_q", "end_next_q",
                  "crc_q", "sector_tag_q"],
    "u_slot_bank": ["address_q", "data_q", "word_q"],
    "u_hit_egress": ["out_data_q", "word_q"],
    "u_format_egress": ["out_data_q", "word_q"],
    "u_inflight": ["retry_q", "valid_q"],
    "u_lookup": ["rewrite_tag_q", "skid_tag_q", "stage1_tag_q"],
    "u_slot_control": ["state_q", "older_q"],
}

failures = []


def fail(section, message):
    failures.append(f"FAIL {section}: {message}")


def numbers(line, count):
    fields = line.split()
    values = fields[-count:]
    try:
        return [int(value) for value in values]
    except ValueError:
        return None


def read_sections(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL table: cannot read {path}: {error}")
    lines = text.rstrip("\n").split("\n")
    if not lines or not lines[0].startswith("ACCESS STUDY"):
        fail("table", "no title line")
    end = re.fullmatch(r"END (\d+) rows", lines[-1]) if lines else None
    if not end:
        fail("table", "no END line, the table is cut short")
    blocks = []
    block = []
    for line in lines[1:-1]:
        if line == "":
            if block:
                blocks.append(block)
            block = []
        else:
            block.append(line)
    if block:
        blocks.append(block)
    sections = {}
    rows = 0
    for block in blocks:
        if len(block) < 2:
            fail("table", f"section '{block[0]}' has no column line")
            continue
        sections[block[0]] = block[2:]
        rows += len(block) - 2
    if end and int(end.group(1)) != rows:
        fail("table", f"{rows} rows, the END line says {end.group(1)}")
    for title in SECTIONS:
        if title not in sections:
            fail("table", f"no section {title}")
    return sections


def check_spans(rows):
    spans = {}
    for line in rows:
        fields = line.split()
        spans[fields[0]] = fields
    if set(spans) != {"run", "window"}:
        fail("spans", f"rows {sorted(spans)}, expected run and window")
        return 0, 0
    run = int(spans["run"][3])
    window = int(spans["window"][3])
    if run <= 0 or window <= 0 or window > run:
        fail("spans", f"clk_core cycles {run} in the run and {window} in the window")
    return run, window


def check_accesses(rows):
    index = 0
    for macro in MACROS:
        family = "slot" if "u_slot" in macro else ("directory" if "directory" in macro else "parity")
        if index >= len(rows) or rows[index].split()[0] != macro:
            fail("accesses", f"no row for {macro}")
            return
        total = numbers(rows[index], 4)
        index += 1
        sums = [0, 0, 0, 0]
        for source in SOURCES[family]:
            line = rows[index] if index < len(rows) else ""
            if not line.startswith("  " + source + " "):
                fail("accesses", f"{macro} has no row for {source}")
                return
            values = numbers(line, 4)
            if values is None:
                fail("accesses", f"{macro} {source}: counts missing")
                return
            sums = [a + b for a, b in zip(sums, values)]
            index += 1
        if total is None or sums != total:
            fail("accesses", f"{macro}: its sources add up to {sums}, the macro row says {total}")
    if index != len(rows):
        fail("accesses", f"{len(rows) - index} rows left over after the last macro")


def check_needs(rows):
    names = [line.split()[0] for line in rows]
    if names != MACROS:
        fail("needs", f"rows {names}, expected one for each macro")
    for line in rows:
        if numbers(line, 8) is None:
            fail("needs", f"counts missing in '{line}'")


def check_events(rows):
    if not rows:
        fail("events", "no event rows")
    for line in rows:
        if numbers(line, 2) is None:
            fail("events", f"counts missing in '{line}'")


def fraction(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if 0.0 <= value <= 1.0 else None


def check_gates(rows, rtl):
    gates = []
    expected = 0
    for line in rows:
        fields = line.split()
        if len(fields) != 8 or fraction(fields[5]) is None or fraction(fields[7]) is None:
            fail("gates", f"malformed row '{line}'")
            continue
        gates.append((fields[0], fields[1]))
    for path in sorted(pathlib.Path(rtl).glob("*.sv")):
        text = path.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        for instance in re.findall(r"^\s*clock_gate\s+(\w+)\s*\(", text, re.M):
            expected += 1
            if not any(unit == module.group(1) and name.endswith("." + instance) for name, unit in gates):
                fail("gates", f"{module.group(1)} {instance} has no row")
    if expected == 0:
        fail("gates", f"no clock_gate instance found in {rtl}")
    return [name for name, _ in gates]


def check_registers(rows, free_rows, gate_names):
    names = []
    for line in rows + free_rows:
        fields = line.split()
        if len(fields) < 8 or any(fraction(value) is None for value in fields[3:7]):
            fail("registers", f"malformed row '{line}'")
            continue
        names.append(fields[0])
    for line in rows:
        fields = line.split()
        if len(fields) >= 8 and fraction(fields[3]) is not None and fraction(fields[4]) is not None \
                and float(fields[3]) > float(fields[4]):
            fail("registers", f"{fields[0]} is loaded in more cycles than its clock runs")
    for unit, registers in REGISTERS.items():
        for register in registers:
            if not any(name.startswith(unit + ".") and register in re.split(r"[./\[\]]", name) for name in names):
                fail("registers", f"{unit} {register} has no row")
    for gate in gate_names:
        array = re.fullmatch(r"(.*\.g_(?:port|read|word)\[\d+\])\.u_gate", gate)
        if array and not any(name.startswith(array.group(1) + ".") for name in names):
            fail("registers", f"no register row for the flops of {gate}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--rtl", required=True)
    arguments = parser.parse_args()

    sections = read_sections(arguments.table)
    if not failures:
        check_spans(sections["SPANS"])
        check_accesses(sections["SRAM ACCESSES"])
        check_events(sections["WORKLOAD EVENTS"])
        check_needs(sections["ACCESSES THE FUNCTION NEEDS"])
        gate_names = check_gates(sections["CLOCK GATES"], arguments.rtl)
        check_registers(sections["REGISTER LOADS"], sections["FREE-RUNNING REGISTERS WITHOUT A LOAD CONDITION"],
                        gate_names)

    if failures:
        print("\n".join(failures))
        print(f"access table: {len(failures)} faults in {arguments.table}")
        sys.exit(1)
    print(f"access table: {len(MACROS)} macros, {len(sections['CLOCK GATES'])} clock gates, "
          f"{len(sections['REGISTER LOADS'])} registers with a load condition and "
          f"{len(sections['FREE-RUNNING REGISTERS WITHOUT A LOAD CONDITION'])} without, in {arguments.table}")


if __name__ == "__main__":
    main()
