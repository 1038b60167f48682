#!/usr/bin/env python3
# ============================================================================
# run_xcheck.py : Icarus run of the reset X check on h2r_top
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def verdict(passed, text):
    print(f"reset_xcheck: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        verdict(False, "PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [libs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              libs / "sg13g2_io/verilog/sg13g2_io.v",
              libs / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    used = set(re.findall(r"RM_IHPSG13_2P_\w+_bm_bist", (ROOT / "rtl/lib/sram_2p.sv").read_text()))
    models += [libs / "sg13g2_sram/verilog" / f"{name}.v" for name in sorted(used)]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        verdict(False, "missing kit model " + missing[0])
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/own_checks/reset_xcheck"))
    parser.add_argument("--no-reset", action="store_true", help="never assert rst_n (bad case)")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    testbench = HERE / "reset_xcheck_tb.sv"

    # Compile
    image = out / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image)]
    command += [str(path) for path in sources + kit_models() + [testbench]]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        verdict(False, "iverilog not found")
    except subprocess.TimeoutExpired:
        verdict(False, f"compile timed out after {args.timeout} s")
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        lines = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                 if ("error" in line or "sorry" in line) and "ifnone" not in line
                 and "constant selects" not in line]
        first = lines[0] if lines else f"exit {compiled.returncode}"
        verdict(False, f"Icarus cannot compile the RTL ({len(lines)} messages), first: {first}")

    # Simulate
    run = ["vvp", "-n", str(image)] + (["+no_reset"] if args.no_reset else [])
    try:
        simulated = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        verdict(False, f"simulation timed out after {args.timeout} s")
    log = simulated.stdout + simulated.stderr
    (out / "simulate.log").write_text(log)
    findings = [line for line in log.splitlines() if line.startswith("reset_xcheck:")]
    for line in findings[:-1]:
        print(line)
    # An assertion that fires after a proper reset is a fault of the design
    # or of the reset sequence, so it fails the check
    assertions = [line for line in log.splitlines() if line.startswith("ERROR:")]
    last = findings[-1] if findings else ""
    passed = simulated.returncode == 0 and last.startswith("reset_xcheck: PASS") and not assertions
    summary = last.split(", ", 1)[1] if ", " in last else f"no verdict from the testbench (exit {simulated.returncode})"
    if assertions:
        summary += f"; {len(assertions)} assertion messages, first: {assertions[0]}"
    verdict(passed, summary)


if __name__ == "__main__":
    main()
