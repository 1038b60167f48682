#!/usr/bin/env python3
# ============================================================================
# netlist_runs.py : the chip bench's data and BIST runs on the final
#                   netlists of both levels
# ============================================================================
# The power check (scripts/power_ratio) builds one Verilator simulation of
# the chip bench around both levels' final netlists, written from their
# final databases, with the cells' Liberty functions and the kit's SRAM
# models, and runs the bench's data test on it (its workload run). This
# check reads that run's log for the latency of both directions, runs the
# bench's bist test on the same simulation, and judges both:
#   data  BENCH PASS, and "latency A to B X, B to A Y symbols" with X and Y
#         at most 40 symbol periods (the specification's latency limit,
#         with the store centred)
#   bist  BENCH PASS, "bist made N checks" with N > 0, and span A's BIST
#         done interrupt seen: the test runs BIST on all ten SRAMs from the
#         register ring and reads BIST_RESULT, STATUS and the interrupts of
#         both spans back over it
# The simulation must be newer than both netlists. The simulation is
# functional: no SDF is read, so it shows the netlists' logic and not their
# timing, which sign-off and flat timing judge.
#
# With --data-log and --bist-log alone, it judges the two logs and runs
# nothing (the bad cases).

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

LATENCY_LIMIT = 40.0


def verdict(passed, text):
    print(f"netlist_runs: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def read(path, what):
    if not path.is_file():
        verdict(False, f"no {what} at {path}")
    return path.read_text(errors="replace")


def bench_verdict(text, name):
    if "BENCH FAIL" in text:
        line = next(line for line in text.splitlines() if "BENCH FAIL" in line)
        return f"{name} run failed: {line.strip()}"
    if "BENCH PASS" not in text:
        return f"{name} run gave no bench verdict"
    return None


def judge_data(text):
    problems = []
    problem = bench_verdict(text, "data")
    if problem:
        problems.append(problem)
    if not re.search(r"^bench: test data,", text, re.M):
        problems.append("data log is not of the bench's data test")
    found = re.findall(r"^bench: latency A to B ([0-9.]+), B to A ([0-9.]+) symbols", text, re.M)
    if not found:
        problems.append("data run gave no latency of both directions")
        return problems, None
    a_to_b, b_to_a = (float(value) for value in found[-1])
    for name, value in (("A to B", a_to_b), ("B to A", b_to_a)):
        if value > LATENCY_LIMIT:
            problems.append(f"latency {name} {value:.2f} symbols, over {LATENCY_LIMIT:.0f}")
    return problems, (a_to_b, b_to_a)


def judge_bist(text):
    problems = []
    problem = bench_verdict(text, "bist")
    if problem:
        problems.append(problem)
    if not re.search(r"^bench: test bist,", text, re.M):
        problems.append("bist log is not of the bench's bist test")
    found = re.search(r"^bench: bist made (\d+) checks", text, re.M)
    checks = int(found.group(1)) if found else 0
    if checks == 0:
        problems.append("bist run made no checks")
    if not re.search(r"^bench: span A BIST done interrupt ([0-9.]+) ns", text, re.M):
        problems.append("bist run saw no BIST done interrupt")
    return problems, checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", type=Path, help="the power check's simulation (obj/power_sim)")
    parser.add_argument("--netlists", type=Path, nargs="*", default=[],
                        help="the netlists that the simulation was built from")
    parser.add_argument("--data-log", type=Path, required=True, help="log of the data run")
    parser.add_argument("--bist-log", type=Path, required=True, help="log of the bist run, written when --sim is given")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if args.sim:
        if not args.sim.is_file():
            verdict(False, f"no simulation at {args.sim}")
        if not args.netlists:
            verdict(False, "no netlists given with the simulation")
        for netlist in args.netlists:
            if not netlist.is_file():
                verdict(False, f"no netlist at {netlist}")
            if netlist.stat().st_mtime > args.sim.stat().st_mtime:
                verdict(False, f"the simulation is older than {netlist}: run the power check first")
        data_log = args.data_log
        if data_log.is_file() and data_log.stat().st_mtime < args.sim.stat().st_mtime:
            verdict(False, f"the data log {data_log} is older than the simulation")
        # The power bench wants an activity window; this one never opens,
        # and the bench's own verdict is judged
        command = [str(args.sim.resolve()), "+test=bist", "+window_target=0", "+window_address=001",
                   "+window_data=0", "+window_after=2", "+window_symbols=200",
                   f"+saif={args.bist_log.with_suffix('.saif')}"]
        args.bist_log.parent.mkdir(parents=True, exist_ok=True)
        started = time.time()
        try:
            with open(args.bist_log, "w") as handle:
                subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            verdict(False, f"the bist run timed out after {args.timeout} s")
        print(f"netlist_runs: bist run on the netlists took {time.time() - started:.0f} s ({args.bist_log})")

    data_problems, latency = judge_data(read(args.data_log, "data log"))
    bist_problems, checks = judge_bist(read(args.bist_log, "bist log"))
    if latency:
        print(f"netlist_runs: data: latency A to B {latency[0]:.2f}, B to A {latency[1]:.2f} symbols "
              f"(limit {LATENCY_LIMIT:.0f})")
    print(f"netlist_runs: bist: {checks} checks")
    problems = data_problems + bist_problems
    for problem in problems:
        print(f"netlist_runs: {problem}")
    if problems:
        verdict(False, problems[0])
    verdict(True, f"data run within {LATENCY_LIMIT:.0f} symbols both ways ({latency[0]:.2f} and "
                  f"{latency[1]:.2f}) and bist run with {checks} checks, both on the final netlists")


if __name__ == "__main__":
    main()
