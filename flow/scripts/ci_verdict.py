#!/usr/bin/env python3
# ============================================================================
# ci_verdict.py : verdict over the per-mode logs of ci_checks.tcl
# ============================================================================

import re
import sys


def sections(path):
    found = {"sdc": [], "setup": [], "grid": [], "markers": 0}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            marker = re.match(r"H2R-(SDC|SETUP)-(BEGIN|END)", line)
            if marker:
                found["markers"] += 1
                current = marker.group(1).lower() if marker.group(2) == "BEGIN" else None
                continue
            if line.startswith("H2R-FAIL grid") or line.startswith("H2R-PASS grid"):
                found["grid"].append(line)
            elif current:
                found[current].append(line)
    return found


def main():
    logs = sys.argv[1:]
    if not logs:
        sys.exit("ci_verdict: no logs given")
    failures = []
    untimed = None
    for path in logs:
        found = sections(path)
        if found["markers"] != 4:
            failures.append(f"{path}: the checks did not run to the end")
        messages = [line for line in found["sdc"] if re.search(r"WARNING|ERROR|Warning|Error", line)]
        if messages:
            failures.append(f"{path}: the constraints gave {len(messages)} messages, first: {messages[0]}")
        kinds = [line for line in found["setup"] if line.startswith("Warning")]
        for kind in kinds:
            if re.search(r"loop|generated clock", kind, re.I):
                failures.append(f"{path}: {kind}")
        pins = {line.strip() for line in found["setup"] if line.startswith("  ")}
        untimed = pins if untimed is None else untimed & pins
        grid = [line for line in found["grid"] if line.startswith("H2R-FAIL")]
        failures.extend(f"{path}: {line}" for line in grid)
        if len([line for line in found["grid"] if line.startswith("H2R-PASS")]) != 2:
            failures.append(f"{path}: the supply check did not run on both nets")
    # An endpoint left untimed by one mode's case analysis is timed in another
    if untimed:
        first = sorted(untimed)[:5]
        failures.append(f"{len(untimed)} endpoints are unconstrained or unclocked in every mode: {' '.join(first)}")
    for failure in failures:
        print("FAIL  " + failure)
    print(f"ci_verdict: {len(failures)} failed over {len(logs)} modes")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
