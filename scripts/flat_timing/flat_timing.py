#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of h2r_top across both spans
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SPANS = ["u_span_a", "u_span_b"]
SPAN_MODULE = "h2r_span"
MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}


def verdict(passed, text):
    print(f"flat_timing: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Libraries of a corner, as sign-off names them
# ----------------------------------------------------------------------------
def corner_libs(config, corner):
    settings = tomllib.loads(config.read_text())
    entry = next((item for item in settings.get("corner", []) if item["name"] == corner), None)
    if entry is None:
        verdict(False, f"corner {corner} is not in {config.name}")
    # Sign-off and the flow read the platform's copy of the standard cells
    # (revision 0.1.3), not the kit's own (0.1.4)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    libs = [platform / f"sg13g2_stdcell_{corner}.lib"]
    libs += [Path(os.path.expandvars(path)) for path in entry.get("extra_lib", [])]

    # The span is linked from its netlist, so its abstract views stay out
    role = ROLES[corner.split("_")[0]]
    for macro in settings.get("macro", []):
        if macro["name"] != SPAN_MODULE:
            libs.append(Path(os.path.expandvars(macro["lib"][role])))
    return libs


# ----------------------------------------------------------------------------
# Stand-in views from databases
# ----------------------------------------------------------------------------
def estimated_views(args, out):
    views = out / "views"
    views.mkdir(parents=True, exist_ok=True)
    set_rc = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
    typical = [str(lib) for lib in corner_libs(args.config, "typ_1p20V_25C")]
    jobs = {}
    for level, database in (("span", args.span_db), ("top", args.top_db)):
        if not Path(database).is_file():
            verdict(False, f"missing database {database}")
        libs = list(typical)
        if level == "top":
            libs.append(str(args.span_lib))
        env = dict(os.environ, FLAT_LIBS=" ".join(libs), FLAT_DB=str(database), FLAT_SET_RC=str(set_rc),
                   FLAT_NETLIST_OUT=str(views / f"{level}.v"), FLAT_SPEF_OUT=str(views / f"{level}.spef"))
        jobs[level] = (["openroad", "-no_splash", "-exit", "-threads", "1", str(HERE / "estimated_views.tcl")],
                       env, views / f"{level}.log")
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        results = {level: pool.submit(run, *job, args.timeout) for level, job in jobs.items()}
    for level, result in results.items():
        problem = result.result()
        text = jobs[level][2].read_text()
        if problem or "FLAT-VIEWS-DONE" not in text or re.search(r"\[ERROR|^Error", text, re.M):
            verdict(False, f"estimated views of the {level} failed ({problem or 'see ' + str(jobs[level][2])})")
    return views / "top.v", views / "span.v", views / "top.spef", views / "span.spef"


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run(command, env, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as handle:
            completed = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=timeout)
    except FileNotFoundError:
        return f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    with open(log, "a") as handle:
        handle.write(f"FLAT-SECONDS {time.time() - started:.0f}\n")
    if completed.returncode != 0:
        return f"exit {completed.returncode}"
    return None


def parse(log):
    text = log.read_text(errors="replace")
    found = {"figures": {}, "paths": [], "unannotated": [], "errors": [], "warnings": [], "done": False}
    for line in text.splitlines():
        if line.startswith("FLAT-FIGURE "):
            _, key, value = line.split()
            found["figures"][key] = float(value)
        elif line.startswith("FLAT-PATH "):
            _, check, slack, blocks, start, end = line.split()
            found["paths"].append((check, float(slack), blocks, start, end))
        elif line.startswith("FLAT-DONE"):
            found["done"] = True
        elif line.startswith("FLAT-SECONDS "):
            found["seconds"] = int(line.split()[1])
        elif re.search(r"^Error|\[ERROR|^ERROR", line):
            found["errors"].append(line.strip())
        elif re.search(r"^Warning|\[WARNING", line):
            found["warnings"].append(line.strip())
        elif line.startswith("FLAT-UNANNOTATED "):
            found["unannotated"].append(line.split(maxsplit=1)[1])
    found["unannotated_count"] = len(found["unannotated"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--span-netlist", type=Path)
    parser.add_argument("--top-spef", type=Path, help="a SPEF, or a folder of CORNER.spef")
    parser.add_argument("--span-spef", type=Path, help="read under each span instance; a SPEF, or a folder of CORNER.spef")
    parser.add_argument("--estimate-parasitics", action="store_true",
                        help="stand-ins only: netlists and SPEFs from the databases' placement")
    parser.add_argument("--top-db", type=Path)
    parser.add_argument("--span-db", type=Path)
    parser.add_argument("--span-lib", type=Path, default=ROOT / "build/flow/h2r_span/abstract/h2r_span_typ.lib",
                        help="span abstract, only to read the top database")
    parser.add_argument("--sdc-dir", type=Path, default=ROOT / "constraints/h2r_top")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/h2r_top.toml")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--sta", default=shutil.which("sta") or "sta")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own_checks/flat_timing")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.log")) + list(out.glob("annotation_*.rpt")):
        old.unlink()

    # Inputs
    if args.estimate_parasitics:
        print("flat_timing: ESTIMATED PARASITICS (estimate_parasitics -placement on the databases), "
              "stand-in run, not a sign-off figure")
        args.top_netlist, args.span_netlist, args.top_spef, args.span_spef = estimated_views(args, out)
    else:
        if args.top_db or args.span_db:
            verdict(False, "databases are read only with --estimate-parasitics")
        print("flat_timing: parasitics from SPEF")
    for name in ("top_netlist", "span_netlist"):
        path = getattr(args, name)
        if path is None or not path.is_file():
            verdict(False, f"missing {name.replace('_', ' ')} {path}")

    # Sign-off extracts each corner with its own wire capacitance (the fast
    # corner's is 0.88 of the typical one), so a folder gives each corner
    # its own SPEF, and a single file serves every corner.
    def corner_spef(name, corner):
        path = getattr(args, name)
        if path is not None and path.is_dir():
            path = path / f"{corner}.spef"
        if path is None or not path.is_file():
            verdict(False, f"missing {name.replace('_', ' ')} {path}")
        return path.resolve()

    sessions = {}
    for mode in args.modes:
        sdc = args.sdc_dir / f"{mode}.sdc"
        if not sdc.is_file():
            verdict(False, f"missing constraints {sdc}")
        for corner in args.corners:
            libs = corner_libs(args.config, corner)
            missing = [lib for lib in libs if not lib.is_file()]
            if missing:
                verdict(False, f"missing Liberty {missing[0]}")
            env = dict(os.environ, SIGNOFF_MODE=mode, FLAT_LIBS=" ".join(map(str, libs)),
                       FLAT_TOP_NETLIST=str(args.top_netlist.resolve()),
                       FLAT_SPAN_NETLIST=str(args.span_netlist.resolve()),
                       FLAT_TOP_SPEF=str(corner_spef("top_spef", corner)),
                       FLAT_SPAN_SPEF=str(corner_spef("span_spef", corner)),
                       FLAT_SDC=str(sdc.resolve()), FLAT_SPANS=" ".join(SPANS), FLAT_PATHS=str(args.paths),
                       FLAT_OUT=str(out), FLAT_SESSION=f"{mode}_{corner}")
            command = [args.sta, "-no_splash", "-exit", "-threads", "1", str(HERE / "flat_timing.tcl")]
            sessions[(mode, corner)] = (command, env, out / f"{mode}_{corner}.log")

    # Sessions, at most --jobs at a time
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
        results = {key: pool.submit(run, *job, args.timeout) for key, job in sessions.items()}
    problems = {key: result.result() for key, result in results.items()}

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    failures = []
    all_paths = []
    warnings = {}
    parsed = {}
    print(f"{'Mode':<6} {'Corner':<16} {'Setup WNS':>10} {'TNS':>10} {'Viol':>6} "
          f"{'Hold WNS':>10} {'TNS':>10} {'Viol':>6} {'Unannot':>8} {'Warn':>5} {'Time':>6}")
    for (mode, corner), problem in problems.items():
        log = sessions[(mode, corner)][2]
        found = parse(log) if log.is_file() else {"figures": {}, "paths": [], "errors": [], "warnings": [],
                                                  "unannotated": [], "unannotated_count": 0, "done": False}
        figures = found["figures"]
        name = f"{mode}/{corner}"
        found["name"] = name
        parsed[(mode, corner)] = found
        if problem:
            failures.append(f"{name}: session {problem} ({log})")
        if not found["done"]:
            failures.append(f"{name}: the session did not reach its end ({log})")
        if found["errors"]:
            failures.append(f"{name}: {len(found['errors'])} errors, first: {found['errors'][0]}")
        if found["unannotated_count"]:
            failures.append(f"{name}: {found['unannotated_count']} drivers without parasitics, first: "
                            + ", ".join(found["unannotated"][:5]))
        for key in ("setup_wns", "hold_wns"):
            if key in figures and figures[key] < 0:
                failures.append(f"{name}: {key.replace('_', ' ')} {figures[key]:.3f} ns")
        cells = [figures.get(key) for key in ("setup_wns", "setup_tns", "setup_violators",
                                              "hold_wns", "hold_tns", "hold_violators")]
        text = ["-" if value is None else (f"{value:.0f}" if index in (2, 5) else f"{value:.3f}")
                for index, value in enumerate(cells)]
        print(f"{mode:<6} {corner:<16} {text[0]:>10} {text[1]:>10} {text[2]:>6} {text[3]:>10} "
              f"{text[4]:>10} {text[5]:>6} {found['unannotated_count']:>8} {len(found['warnings']):>5} "
              f"{found.get('seconds', 0):>5}s")
        all_paths += [(mode, corner) + path for path in found["paths"]]
        for warning in found["warnings"]:
            warnings.setdefault(re.sub(r"^.*?line \d+, ", "", warning), name)
    for warning, name in warnings.items():
        print(f"Warning in {name} and others: {warning}")
    listed = next((found for found in parsed.values() if found["unannotated"]), None)
    if listed:
        print(f"Drivers without parasitics, {listed['unannotated_count']} in {listed['name']}: "
              + " ".join(listed["unannotated"][:40]))

    # ------------------------------------------------------------------------
    # Worst paths across a span boundary
    # ------------------------------------------------------------------------
    for check in ("setup", "hold"):
        rows = sorted((row for row in all_paths if row[2] == check), key=lambda row: row[3])[:args.paths]
        print(f"\nWorst {check} paths across a span boundary, all modes and corners")
        print(f"{'Slack':>8} {'Mode':<6} {'Corner':<16} {'Blocks':<28} Startpoint -> endpoint")
        for mode, corner, _, slack, blocks, start, end in rows:
            print(f"{slack:>8.3f} {mode:<6} {corner:<16} {blocks:<28} {start} -> {end}")
        if not rows:
            failures.append(f"no {check} path across a span boundary was found")

    print(f"\nSessions: {len(sessions)} in {time.time() - started:.0f} s, logs in {out}")
    for failure in failures:
        print("FAIL  " + failure)
    basis = "estimated parasitics, stand-in" if args.estimate_parasitics else "SPEF"
    if failures:
        verdict(False, f"{len(failures)} findings over {len(sessions)} sessions ({basis})")
    verdict(True, f"no negative slack over {len(sessions)} sessions ({basis})")


if __name__ == "__main__":
    main()
