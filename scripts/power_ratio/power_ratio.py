#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : idle and one-span power against full load
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW = ROOT / "build/flow"
SPANS = ["u_span_a", "u_span_b"]
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
         "RM_IHPSG13_2P_256x16_c2_bm_bist"]
HAND_MODELS = sorted((HERE / "cells").glob("*.v"))
SCOPE = "power_bench/tb/dut"
LIMITS = {"idle": 15.0, "one_span": 45.0}
# What each ratio counts: standard cells only, or the core (cells and SRAMs)
BASIS = {"idle": "cells", "one_span": "core"}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def verdict(passed, text):
    print(f"power_ratio: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def run(command, log, timeout, env=None, cwd=None):
    started = time.time()
    try:
        with open(log, "w") as handle:
            completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                       env=env, cwd=cwd)
    except FileNotFoundError:
        return f"{command[0]} not found", 0.0
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s", time.time() - started
    if completed.returncode != 0:
        return f"exit {completed.returncode}", time.time() - started
    return None, time.time() - started


def kit():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def typical_libs():
    libs = [kit() / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            kit() / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    return libs + [kit() / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in SRAMS]


# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------
def write_netlists(args, out):
    jobs = {}
    for level, database in (("span", args.span_db), ("top", args.top_db)):
        libs = typical_libs() + ([args.span_lib] if level == "top" else [])
        lines = [f"read_liberty {lib}" for lib in libs]
        lines += [f"read_db {database}", f"write_verilog {out / (level + '.v')}", "puts POWER-NETLIST-DONE"]
        path = out / f"write_{level}.tcl"
        path.write_text("\n".join(lines) + "\n")
        jobs[level] = ["openroad", "-no_splash", "-exit", "-threads", "1", str(path)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        results = {level: pool.submit(run, command, out / f"write_{level}.log", 600)
                   for level, command in jobs.items()}
    for level, result in results.items():
        problem, _ = result.result()
        if problem or "POWER-NETLIST-DONE" not in (out / f"write_{level}.log").read_text():
            verdict(False, f"cannot write the {level} netlist ({problem or out / f'write_{level}.log'})")
    return out / "top.v", out / "span.v"


def cell_models(out, netlists):
    hand = {path.stem for path in HAND_MODELS}
    models = out / "liberty_cells.v"
    commands = [f"read_liberty -ignore_miss_func {lib}" for lib in typical_libs()[:2]]
    commands += [f"delete {name}" for name in sorted(hand)]
    commands.append(f"write_verilog -noattr {models}")
    problem, _ = run(["yosys", "-q", "-p", "; ".join(commands)], out / "models.log", 600)
    if problem or not models.is_file():
        verdict(False, f"Yosys cannot model the kit cells from Liberty ({problem})")

    # Cells with a layout view only (bond pads, pad fillers, corners) get an
    # empty body with their connected pins as inputs
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M)) | hand | set(SRAMS)
    defined |= {"h2r_span", "h2r_top"}
    stubs = {}
    for netlist in netlists:
        for cell, body in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", netlist.read_text(), re.M | re.S):
            if cell not in defined and cell not in ("module", "input", "output", "wire", "assign"):
                stubs.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    lines = [f"module {cell} ({', '.join(sorted(pins))});\n"
             + "".join(f"  input wire {pin};\n" for pin in sorted(pins)) + "endmodule\n"
             for cell, pins in sorted(stubs.items())]
    (out / "layout_cells.v").write_text("".join(lines))
    print(f"power_ratio: {len(stubs)} cells with a layout view only: {' '.join(sorted(stubs))}")
    return [models, out / "layout_cells.v"] + HAND_MODELS


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build(args, out, netlists, models):
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    srams = [kit() / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    srams += [kit() / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    missing = [str(path) for path in bench + srams + models if not Path(path).is_file()]
    if missing:
        verdict(False, f"missing {missing[0]}")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--timing",
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "power_bench",
               "--Mdir", str(out / "obj"), "-o", "power_sim", str(HERE / "power_trace.vlt")]
    # The bench includes files beside it (tb/tests_*.sv)
    command += [f"-I{folder}" for folder in sorted({str(path.parent) for path in bench})]
    command += [str(path) for path in models + srams + list(netlists) + bench]
    command += [str(HERE / "power_bench.sv"), str(HERE / "power_main.cpp")]
    print(f"power_ratio: building the netlist simulation with Verilator, -j {args.jobs}")
    problem, seconds = run(command, out / "build.log", args.build_timeout, cwd=ROOT)
    binary = out / "obj" / "power_sim"
    if problem or not binary.is_file():
        errors = [line for line in (out / "build.log").read_text(errors="replace").splitlines() if "%Error" in line]
        verdict(False, f"the netlist simulation does not build ({problem}), first: {errors[0] if errors else '-'}")
    print(f"power_ratio: built in {seconds:.0f} s")
    return binary


def stretch(name):
    # The testbench's run lengths are local parameters of h2r_tb
    text = (ROOT / "tb/h2r_tb.sv").read_text()
    found = re.search(rf"localparam\s+real\s+{name}\s*=\s*([0-9.]+)\s*;", text)
    if not found:
        verdict(False, f"the testbench has no {name}, so the window has no length")
    return float(found.group(1))


def simulate(args, binary, mode, run_entry, out):
    window = run_entry["window"]
    symbols = window.get("symbols") or stretch(window["stretch"]) - window.get("margin", 0)
    saif = out / f"{mode}.raw.saif"
    saif.unlink(missing_ok=True)
    command = [str(binary), f"+test={run_entry['test']}", f"+window_target={window['target']}",
               f"+window_address={window['address']}", f"+window_data={window['data']}",
               f"+window_after={window['after']}", f"+window_symbols={symbols}", f"+saif={saif}"]
    problem, seconds = run(command, out / f"{mode}.sim.log", args.sim_timeout, cwd=ROOT)
    text = (out / f"{mode}.sim.log").read_text(errors="replace")
    found = re.search(r"^POWER SAIF \S+ (\d+) (\d+)", text, re.M)
    result = {"seconds": seconds, "problem": problem, "bench": "no verdict"}
    if "BENCH PASS" in text:
        result["bench"] = "pass"
    if "BENCH FAIL" in text:
        result["bench"] = "fail: " + next(line for line in text.splitlines() if "BENCH FAIL" in line)
    if not found:
        result["problem"] = problem or "no activity window was written"
        return result
    start, end = int(found.group(1)), int(found.group(2))
    result.update(start_ns=start / 1000.0, end_ns=end / 1000.0, saif=fix_saif(saif, start, end))
    return result


def fix_saif(raw, start, end):
    # The writer counts the window's toggles but takes its duration and T0
    # from time zero, so both are set to the window. Names that hold the
    # divider are escaped, because read_saif would split them.
    duration = end - start
    fixed = raw.with_name(raw.name.replace(".raw", ""))
    net = re.compile(r"^(\s*\()(\S+)( \(T0 )\d+(\) \(T1 )(\d+)(\).*)$")
    with open(raw) as source, open(fixed, "w") as target:
        for line in source:
            if line.startswith("(DURATION"):
                line = f"(DURATION {duration})\n"
            else:
                match = net.match(line)
                if match:
                    high = min(int(match.group(5)), duration)
                    name = match.group(2).replace("/", "\\/")
                    line = (f"{match.group(1)}{name}{match.group(3)}{duration - high}"
                            f"{match.group(4)}{high}{match.group(6)}\n")
                elif line.lstrip().startswith("(INSTANCE "):
                    indent, name = line.split("(INSTANCE ", 1)
                    line = f"{indent}(INSTANCE {name.rstrip().replace('/', chr(92) + '/')}\n"
            target.write(line)
    raw.unlink()
    return fixed


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power_session(args, mode, level, saif, out):
    top = level == "top"
    libs = typical_libs() + ([args.span_lib] if top else [])
    spef = args.top_spef if top else args.span_spef
    env = dict(os.environ, SIGNOFF_MODE="func", POWER_LIBS=" ".join(map(str, libs)),
               POWER_DB=str(args.top_db if top else args.span_db),
               POWER_SDC=str(ROOT / ("constraints/h2r_top/func.sdc" if top else "constraints/h2r_span/func.sdc")),
               POWER_SPEF="" if args.estimate_parasitics else str(spef),
               POWER_SET_RC=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/setRC.tcl"),
               POWER_SCOPE=SCOPE if top else f"{SCOPE}/{level}", POWER_SAIF=str(saif))
    log = out / f"{mode}.{level}.power.log"
    problem, seconds = run(["openroad", "-no_splash", "-exit", "-threads", "1", str(HERE / "power_level.tcl")],
                           log, args.power_timeout, env=env)
    return parse_power(log, problem, seconds)


def parse_power(log, problem, seconds):
    text = log.read_text(errors="replace") if log.is_file() else ""
    result = {"problem": problem, "seconds": seconds, "groups": {}, "errors": []}
    if "POWER-DONE" not in text:
        result["problem"] = problem or "the session did not reach its end"
    result["errors"] = [line for line in text.splitlines() if re.search(r"^Error|\[ERROR", line)]
    inside = False
    for line in text.splitlines():
        if line.startswith("POWER-REPORT-"):
            inside = line.endswith("BEGIN")
            continue
        fields = line.split()
        if inside and len(fields) >= 5 and fields[0] in CELL_GROUPS + ("Macro", "Pad", "Total"):
            result["groups"][fields[0]] = [float(value) for value in fields[1:5]]
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    result["annotated"] = int(annotated.group(1)) if annotated else None
    activity = re.search(r"POWER-ACTIVITY-BEGIN\n(.*?)POWER-ACTIVITY-END", text, re.S)
    result["activity"] = activity.group(1).strip() if activity else ""
    return result


def main():
    parser = argparse.ArgumentParser()
    base = FLOW / "h2r_top/results/ihp-sg13g2/h2r_top/base"
    span_base = FLOW / "h2r_span/results/ihp-sg13g2/h2r_span/base"
    parser.add_argument("--top-db", type=Path, default=base / "6_final.odb")
    parser.add_argument("--span-db", type=Path, default=span_base / "6_final.odb")
    parser.add_argument("--top-spef", type=Path, default=base / "6_final.spef")
    parser.add_argument("--span-spef", type=Path, default=span_base / "6_final.spef")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="stand-ins only: wires estimated from the placement, no SPEF")
    parser.add_argument("--span-lib", type=Path, default=FLOW / "h2r_span/abstract/h2r_span_typ.lib",
                        help="span abstract, to read the top database")
    parser.add_argument("--runs", type=Path, default=HERE / "runs.toml")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--sim-timeout", type=int, default=2400,
                        help="seconds per testbench run (the data run took 900 s and more on a loaded machine)")
    parser.add_argument("--power-timeout", type=int, default=900)
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/power_ratio")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 3))

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Inputs
    if args.estimate_parasitics:
        print("power_ratio: ESTIMATED PARASITICS (estimate_parasitics -placement), stand-in run, "
              "not a sign-off figure")
        inputs = [args.top_db, args.span_db, args.span_lib]
    else:
        inputs = [args.top_db, args.span_db, args.span_lib, args.top_spef, args.span_spef]
    inputs += [args.runs] + typical_libs()
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        verdict(False, f"missing {missing[0]}")
    runs = tomllib.loads(args.runs.read_text())
    if set(runs) != {"workload", "idle", "one_span"}:
        verdict(False, f"{args.runs} must give exactly the runs workload, idle and one_span")

    # Simulation
    netlists = write_netlists(args, out)
    binary = build(args, out, netlists, cell_models(out, netlists))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {mode: pool.submit(simulate, args, binary, mode, entry, out) for mode, entry in runs.items()}
    simulations = {mode: future.result() for mode, future in futures.items()}

    failures = []
    print(f"\n{'Mode':<9} {'Test':<9} {'Window (ns)':>23} {'Bench':<10} {'Time':>6}")
    for mode, result in simulations.items():
        span = f"{result.get('start_ns', 0):,.0f} to {result.get('end_ns', 0):,.0f}" if "saif" in result else "-"
        print(f"{mode:<9} {runs[mode]['test']:<9} {span:>23} {result['bench'][:10]:<10} {result['seconds']:>5.0f}s")
        if result["problem"]:
            failures.append(f"{mode}: simulation {result['problem']} ({out / (mode + '.sim.log')})")
        if result["bench"] != "pass":
            failures.append(f"{mode}: the testbench run on the netlist gave {result['bench']}")
    if any("saif" not in result for result in simulations.values()):
        for failure in failures:
            print("FAIL  " + failure)
        verdict(False, "a run left no activity")

    # Power, one session a level and mode
    levels = ["top"] + SPANS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(mode, level): pool.submit(power_session, args, mode, level, simulations[mode]["saif"], out)
                   for mode in runs for level in levels}
    powers = {key: future.result() for key, future in futures.items()}

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    totals = {}
    # With the clocks deleted, the clock tree is counted as combinational
    print(f"\n{'Mode':<9} {'Level':<9} {'Seq (mW)':>10} {'Comb (mW)':>10} "
          f"{'Cells (mW)':>10} {'SRAM (mW)':>10} {'Pins':>8}")
    for (mode, level), result in powers.items():
        if result["problem"] or result["errors"] or not all(group in result["groups"] for group in CELL_GROUPS):
            failures.append(f"{mode}/{level}: power {result['problem'] or 'report incomplete'}"
                            + (f", first error: {result['errors'][0]}" if result["errors"] else ""))
            continue
        if not result["annotated"]:
            failures.append(f"{mode}/{level}: read_saif annotated no pin")
        groups = result["groups"]
        cells = sum(groups[group][3] for group in CELL_GROUPS)
        sram = groups.get("Macro", [0, 0, 0, 0])[3] if level != "top" else 0.0
        total = totals.setdefault(mode, {"cells": 0.0, "sram": 0.0, "parts": [0.0, 0.0, 0.0]})
        total["cells"] += cells
        total["sram"] += sram
        # Internal, switching and leakage of the cells, and of the SRAMs at a span
        counted = list(CELL_GROUPS) + (["Macro"] if level != "top" and "Macro" in groups else [])
        for index in range(3):
            total["parts"][index] += sum(groups[group][index] for group in counted)
        print(f"{mode:<9} {level:<9} {groups['Sequential'][3] * 1e3:>10.3f} "
              f"{(groups['Combinational'][3] + groups['Clock'][3]) * 1e3:>10.3f} "
              f"{cells * 1e3:>10.3f} {sram * 1e3:>10.3f} {result['annotated'] or 0:>8}")

    # ------------------------------------------------------------------------
    # Ratios
    # ------------------------------------------------------------------------
    # The specification (section 3.2, Modes) counts the idle ratio in
    # standard cells only, and the one-span ratio in total core power: the
    # standard cells of the three levels and the SRAMs, the pads left out.
    print(f"\n{'Mode':<9} {'Cells (mW)':>10} {'SRAM (mW)':>10} {'Core (mW)':>10} "
          f"{'Cells share':>12} {'Core share':>11} {'Limit':>14}")
    full = totals.get("workload", {}).get("cells", 0.0)
    full_core = full + totals.get("workload", {}).get("sram", 0.0)
    for mode in ("workload", "idle", "one_span"):
        if mode not in totals:
            continue
        cells = totals[mode]["cells"]
        core = cells + totals[mode]["sram"]
        cell_share = 100.0 * cells / full if full > 0 else float("nan")
        core_share = 100.0 * core / full_core if full_core > 0 else float("nan")
        limit = ""
        if mode in LIMITS:
            limit = f"{LIMITS[mode]:.0f}% of {BASIS[mode]}"
        print(f"{mode:<9} {cells * 1e3:>10.3f} {totals[mode]['sram'] * 1e3:>10.3f} {core * 1e3:>10.3f} "
              f"{cell_share:>11.1f}% {core_share:>10.1f}% {limit:>14}")
        if mode in LIMITS:
            share = cell_share if BASIS[mode] == "cells" else core_share
            if not share <= LIMITS[mode]:
                what = "standard-cell power" if BASIS[mode] == "cells" else "core power (standard cells and SRAMs)"
                failures.append(f"{mode}: {what} {share:.1f}% of full load, above {LIMITS[mode]:.0f}%")
    print(f"\n{'Mode':<9} {'Internal':>9} {'Switching':>10} {'Leakage':>8}   (shares of core power)")
    for mode in ("workload", "idle", "one_span"):
        if mode in totals:
            core = totals[mode]["cells"] + totals[mode]["sram"]
            parts = [100.0 * part / core if core > 0 else float("nan") for part in totals[mode]["parts"]]
            print(f"{mode:<9} {parts[0]:>8.1f}% {parts[1]:>9.1f}% {parts[2]:>7.1f}%")
    if full <= 0 or full_core <= 0:
        failures.append("no full-load power")

    print(f"\npower_ratio: {time.time() - started:.0f} s in all, logs in {out}")
    for failure in failures:
        print("FAIL  " + failure)
    basis = "estimated parasitics, stand-in" if args.estimate_parasitics else "SPEF"
    if failures:
        verdict(False, f"{len(failures)} findings ({basis})")
    verdict(True, f"idle and one-span power within {LIMITS['idle']:.0f}% and {LIMITS['one_span']:.0f}% "
                  f"of full load ({basis})")


if __name__ == "__main__":
    main()
