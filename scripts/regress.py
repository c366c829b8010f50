#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

BUILDS = ("two-state", "four-state")
SETS = ("full", "ci", "four")

# A four-state run holds one thread that simulates and one that builds and writes.
WEIGHT = {"two-state": 1, "four-state": 2}


# SEED LIST
def parse_seeds(text, where):
    seeds = []
    for item in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item.strip())
        if not match:
            raise ValueError(f"{where}: '{item}' is not a seed or a range of seeds")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise ValueError(f"{where}: range {item} runs backwards")
        seeds.extend(range(first, last + 1))
    return seeds


def read_seed_list(path, runs):
    named = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            fields = line.split(None, 2)
            if len(fields) != 3:
                raise ValueError(f"{where}: expected a run, a set and seeds")
            run, kind, text = fields
            if run != "*" and run not in runs:
                raise ValueError(f"{where}: run '{run}' is not a run of this bench ({' '.join(runs)})")
            if kind not in SETS:
                raise ValueError(f"{where}: set '{kind}' is not one of {', '.join(SETS)}")
            if (run, kind) in named:
                raise ValueError(f"{where}: run '{run}' has a second '{kind}' line")
            named[(run, kind)] = parse_seeds(text.replace(" ", ""), where)

    table = {}
    for run in runs:
        for kind in SETS:
            seeds = named.get((run, kind), named.get(("*", kind)))
            if seeds is None:
                raise ValueError(f"{path}: run '{run}' has no '{kind}' seeds and there is no '*' line for them")
            table[(run, kind)] = seeds
        full = set(table[(run, "full")])
        for kind in ("ci", "four"):
            outside = sorted(set(table[(run, kind)]) - full)
            if outside:
                raise ValueError(f"{path}: run '{run}' has '{kind}' seeds outside its full list: {outside[:5]}")
    return table


def plan(table, runs, chosen):
    jobs = []
    for run in runs:
        seeds = table[(run, chosen)]
        four = set(table[(run, "four")])
        for seed in seeds:
            jobs.append((run, "two-state", seed))
            if seed in four:
                jobs.append((run, "four-state", seed))
    # longest first
    jobs.sort(key=lambda job: (job[1] != "four-state", job[2], runs.index(job[0])))
    return jobs


# VERDICT
# The rule of the bench's own make target: the last line that is not blank, '- ' or 'FIGURE ' is
# BENCH PASS, and no line says BENCH FAIL or starts with %Error.
def judge(lines):
    first_failure = next((line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")), None)
    kept = [line for line in lines if not re.fullmatch(" *", line) and not line.startswith(("- ", "FIGURE "))]
    if first_failure is None and kept and kept[-1] == "BENCH PASS":
        return "pass", ""
    if first_failure is not None:
        return "fail", first_failure
    last = kept[-1] if kept else "(no output)"
    return "no-verdict", f"no BENCH PASS or BENCH FAIL line, last line: {last}"


# Each run is a process group of its own, so that a time-out or an interrupt ends the simulator's
# children too.
RUNNING = set()
RUNNING_LOCK = threading.Lock()
STOP = threading.Event()


def stop_all():
    with RUNNING_LOCK:
        STOP.set()
        for process in RUNNING:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass


def run_job(job, commands, log_dir, timeout):
    run, build, seed = job
    argv = [word.replace("@RUN@", run).replace("@SEED@", str(seed)) for word in commands[build]]
    log_path = os.path.join(log_dir, build, f"{run}_{seed}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(argv, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
        except OSError as error:
            return "no-start", f"cannot start {argv[0]}: {error.strerror}", 0.0, log_path
        with RUNNING_LOCK:
            RUNNING.add(process)
            if STOP.is_set():
                os.killpg(process.pid, signal.SIGKILL)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", f"time-out after {timeout} s", time.monotonic() - start, log_path
        finally:
            with RUNNING_LOCK:
                RUNNING.discard(process)
    seconds = time.monotonic() - start

    with open(log_path, errors="replace", newline="") as log:
        lines = log.read().split("\n")
    if process.returncode < 0:
        return "crash", f"ended by signal {-process.returncode}", seconds, log_path
    if process.returncode in (126, 127):
        return "no-start", f"cannot start {argv[0]}: exit {process.returncode}", seconds, log_path
    verdict, message = judge(lines)
    return verdict, message, seconds, log_path


# PARALLEL RUNS
class Slots:
    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def take(self, weight):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= weight)
            self.free -= weight

    def give(self, weight):
        with self.condition:
            self.free += weight
            self.condition.notify_all()


def run_all(jobs, commands, log_dir, timeout, threads):
    slots = Slots(threads)
    pending = list(jobs)
    results = {}
    lock = threading.Lock()

    def worker():
        while True:
            with lock:
                if not pending or STOP.is_set():
                    return
                job = pending.pop(0)
            weight = min(WEIGHT[job[1]], threads)
            slots.take(weight)
            try:
                result = run_job(job, commands, log_dir, timeout)
            finally:
                slots.give(weight)
            with lock:
                results[job] = result
                if result[0] != "pass":
                    print(f"  {job[0]} {job[1]} seed {job[2]}: {result[0]}: {result[1]}", flush=True)

    workers = [threading.Thread(target=worker, daemon=True) for _ in range(threads)]
    for thread in workers:
        thread.start()
    for thread in workers:
        thread.join()
    return results


def interrupted(number, frame):
    raise KeyboardInterrupt


# REPORT
def summarize(jobs, results, runs, header):
    lines = list(header)
    lines.append("")
    lines.append(f"{'run':<13} {'build':<11} {'seeds':>6} {'passed':>7}  failing seeds")
    failures = []
    for run in runs:
        for build in BUILDS:
            mine = [job for job in jobs if job[0] == run and job[1] == build]
            if not mine:
                continue
            bad = [job for job in mine if results[job][0] != "pass"]
            failures.extend(bad)
            seeds = " ".join(str(job[2]) for job in bad) or "-"
            lines.append(f"{run:<13} {build:<11} {len(mine):>6} {len(mine) - len(bad):>7}  {seeds}")
    if failures:
        lines.append("")
        lines.append("first failure message of each failing seed:")
        for job in failures:
            verdict, message = results[job][:2]
            lines.append(f"  {job[0]} {job[1]} seed {job[2]} ({verdict}): {message}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--set", default="full", choices=("full", "ci"))
    parser.add_argument("--runs", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--two-state", required=True, help="command, with @RUN@ and @SEED@")
    parser.add_argument("--four-state", required=True, help="command, with @RUN@ and @SEED@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    runs = args.runs.split()
    try:
        period = float(args.period)
        table = read_seed_list(args.seeds, runs)
    except (OSError, ValueError) as error:
        print(f"regress: no run started: {error}")
        print("regress: 0 passed, 1 failed")
        return 1
    jobs = plan(table, runs, args.set)
    commands = {"two-state": shlex.split(args.two_state), "four-state": shlex.split(args.four_state)}

    log_dir = os.path.join(args.out, "logs")
    shutil.rmtree(log_dir, ignore_errors=True)
    for build in BUILDS:
        os.makedirs(os.path.join(log_dir, build), exist_ok=True)
    with open(os.path.join(args.out, "commands.txt"), "w") as listing:
        for build in BUILDS:
            listing.write(f"{build}: {shlex.join(commands[build])}\n")
    threads = max(1, args.threads)
    header = [f"seed regression, set {args.set}, clk_core {period:.2f} ns",
              f"sources {os.getcwd()}",
              f"{len(jobs)} runs, {threads} threads, time-out {args.timeout} s"]
    print("\n".join(header), flush=True)

    start = time.monotonic()
    signal.signal(signal.SIGTERM, interrupted)
    try:
        results = run_all(jobs, commands, log_dir, args.timeout, threads)
    except KeyboardInterrupt:
        stop_all()
        print("regress: interrupted, no verdict")
        print(f"regress: 0 passed, {len(jobs)} failed")
        return 1
    wall = time.monotonic() - start

    with open(os.path.join(args.out, "results.tsv"), "w") as table_file:
        table_file.write("run\tbuild\tseed\tverdict\tseconds\tmessage\tlog\n")
        for job in jobs:
            verdict, message, seconds, log_path = results[job]
            table_file.write(f"{job[0]}\t{job[1]}\t{job[2]}\t{verdict}\t{seconds:.2f}\t{message}\t{log_path}\n")

    header.append(f"wall time {wall:.0f} s")
    lines, failures = summarize(jobs, results, runs, header)
    passed = len(jobs) - len(failures)
    silent = sum(1 for job in failures if results[job][0] != "fail")
    lines.append("")
    lines.append(f"results in {os.path.join(args.out, 'results.tsv')}")
    if failures:
        lines.append(f"regress FAILED: {len(failures)} of {len(jobs)} runs, {silent} of them without a verdict")
    lines.append(f"regress: {passed} passed, {len(failures)} failed")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[len(header) - 1:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
