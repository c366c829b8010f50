#!/usr/bin/env python3
"""Ties the hand-off folder to the sign-off run that judged its layout, and writes its manifest."""
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

# FIGURES
# Figures of the sign-off report that the manifest repeats.
FIGURES = (
    ("worst setup slack (ns)", "slack", "setup_slack_ns"),
    ("worst hold slack (ns)", "slack", "hold_slack_ns"),
    ("power (mW)", "power", "power_mw"),
    ("static drop (% of supply)", "ir", "ir_drop_pct"),
    ("DRC violations", "drc", "drc_violations"),
)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def load_report(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL report: no sign-off report at {path}")
    with open(path) as source:
        report = json.load(source)
    for key in ("verdict", "version", "name", "checks", "inputs"):
        if key not in report:
            raise SystemExit(f"FAIL report: {path} has no '{key}'")
    return report


# JUDGED INPUTS
# Every input that the run hashed must be unchanged, so that the run judged
# this checkout's RTL, constraints, netlist and layout.
def judged_faults(report, root):
    faults = []
    if report["verdict"] != "PASS":
        faults.append(f"the run ended {report['verdict']}")
    if not report["inputs"]:
        faults.append("the run lists no inputs")
    for name, expected in sorted(report["inputs"].items()):
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif digest(path) != expected:
            faults.append(f"{name} differs from the judged file")
    for suffix in (".def", ".gds"):
        if not any(name.endswith(suffix) for name in report["inputs"]):
            faults.append(f"the run lists no {suffix} input")
    return faults


# A run of a metal-only change also hashes the layout that it started from,
# so the layout is the input that lies in the hand-off's own layout folder.
def judged_input(report, suffix, layout):
    folder = os.path.normpath(layout) + os.sep
    names = [name for name in report["inputs"] if name.endswith(suffix) and os.path.normpath(name).startswith(folder)]
    if len(names) != 1:
        raise SystemExit(f"FAIL report: {len(names)} {suffix} inputs of {layout} in the report")
    return names[0]


def command_judged(arguments):
    report = load_report(arguments.report)
    faults = judged_faults(report, arguments.root)
    for fault in faults:
        print(f"not judged: {fault}")
    if faults:
        return 1
    print(f"judged: {arguments.report} ended PASS on these inputs")
    return 0


# MANIFEST
def git(root, *command):
    return subprocess.run(["git", "-C", root, *command], check=True, capture_output=True, text=True).stdout.strip()


def figure(report, check, key):
    value = report["checks"].get(check, {}).get("figures", {}).get(key)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        raise SystemExit(f"FAIL report: no figure {key} under {check}")
    return f"{value:.4g}" if isinstance(value, float) else str(value)


def command_manifest(arguments):
    report = load_report(arguments.report)
    faults = judged_faults(report, arguments.root)
    run_dir = os.path.dirname(arguments.report)

    # Files that must equal what the run judged or wrote.
    pairs = {
        f"{arguments.design}.gds": os.path.join(arguments.root, judged_input(report, ".gds", arguments.layout)),
        f"{arguments.design}.def": os.path.join(arguments.root, judged_input(report, ".def", arguments.layout)),
        f"{arguments.design}.v": os.path.join(run_dir, "layout", "final.v"),
    }
    for corner in arguments.corners:
        pairs[f"{arguments.design}_{corner}.spef"] = os.path.join(run_dir, "parasitics", f"{corner}.spef")
    for name, judged in sorted(pairs.items()):
        path = os.path.join(arguments.out, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing from the hand-off")
        elif not os.path.isfile(judged):
            faults.append(f"{judged} is missing from the sign-off run")
        elif digest(path) != digest(judged):
            faults.append(f"{name} differs from {os.path.relpath(judged, arguments.root)}")

    commit = git(arguments.root, "rev-parse", "HEAD")
    # The run's own record in runs/ is written by the run and changes nothing that it judged.
    status = subprocess.run(["git", "-C", arguments.root, "status", "--porcelain", "--untracked-files=no"],
                            check=True, capture_output=True, text=True).stdout
    changes = [line for line in status.splitlines() if not line[3:].startswith("runs/")]
    recorded = len(status.splitlines()) > len(changes)
    if changes and not arguments.allow_changes:
        faults.append("the checkout has changes to committed files")
    for fault in faults:
        print(f"FAIL manifest: {fault}")
    if faults:
        return 1

    # Every file of the folder but the manifest's own.
    listed = sorted(name for name in os.listdir(arguments.out)
                    if os.path.isfile(os.path.join(arguments.out, name)) and not name.startswith(".")
                    and name not in ("manifest.rst", "SHA256SUMS"))
    missing = [name for name in arguments.expect if name not in listed]
    if missing:
        print(f"FAIL manifest: the hand-off lacks {' '.join(missing)}")
        return 1
    sums = [(digest(os.path.join(arguments.out, name)), name) for name in listed]
    with open(os.path.join(arguments.out, "SHA256SUMS"), "w") as output:
        for value, name in sums:
            output.write(f"{value}  {name}\n")

    statuses = [check["status"] for check in report["checks"].values()]
    state = "with local changes to committed files" if changes else \
        "clean but for the run's record in runs/" if recorded else "clean"
    lines = [
        f"Hand-off of {arguments.design}",
        "=" * (12 + len(arguments.design)),
        "",
        f"Commit {commit} ({state}), written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "",
        f"Sign-off run: {os.path.relpath(arguments.report, arguments.root)}, sign-off command {report['version']},"
        f" configuration {report['name']}, verdict {report['verdict']}"
        f"{' (release bars)' if report.get('release') else ''}, {statuses.count('pass')} checks passed,"
        f" {statuses.count('n/a')} not applicable, {len(statuses) - statuses.count('pass') - statuses.count('n/a')} other,"
        f" report sha256 {digest(arguments.report)}.",
        "Every input that the run hashed is unchanged in this checkout. The GDS and DEF are the judged files,"
        " the netlist and the SPEF files are the ones that the run wrote from that layout.",
        "",
    ]
    rows = [(label, figure(report, check, key)) for label, check, key in FIGURES]
    for entry in arguments.checks:
        name, _, result = entry.partition("=")
        if result not in ("passed", "failed"):
            print(f"FAIL manifest: unreadable check result '{entry}'")
            return 1
        rows.append((f"project check {name}", result))
    width = max(len(label) for label, _ in rows)
    rule = f"{'=' * width}  {'=' * 12}"
    lines += [rule, f"{'Figure':<{width}}  Value", rule]
    lines += [f"{label:<{width}}  {value}" for label, value in rows]
    lines += [rule, ""]
    width = max(len(name) for name in listed)
    rule = f"{'=' * width}  {'=' * 64}  {'=' * 12}"
    lines += [rule, f"{'File':<{width}}  {'SHA-256':<64}  Bytes", rule]
    for value, name in sums:
        lines.append(f"{name:<{width}}  {value}  {os.path.getsize(os.path.join(arguments.out, name))}")
    lines += [rule, ""]
    with open(os.path.join(arguments.out, "manifest.rst"), "w") as output:
        output.write("\n".join(lines))
    print(f"manifest: {len(listed)} files of commit {commit[:12]}, judged by {report['verdict']} run")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judged = commands.add_parser("judged")
    judged.add_argument("--report", required=True)
    judged.add_argument("--root", default=".")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--report", required=True)
    manifest.add_argument("--root", default=".")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--design", required=True)
    manifest.add_argument("--corners", nargs="+", required=True)
    manifest.add_argument("--layout", required=True, help="the layout's stage folder, as the report names it")
    manifest.add_argument("--expect", nargs="+", default=[])
    manifest.add_argument("--checks", nargs="*", default=[], help="NAME=passed or NAME=failed")
    manifest.add_argument("--allow-changes", action="store_true")
    arguments = parser.parse_args()
    sys.exit(command_judged(arguments) if arguments.command == "judged" else command_manifest(arguments))


if __name__ == "__main__":
    main()
