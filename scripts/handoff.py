#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views, their records and manifest
# ============================================================================

import argparse
import hashlib
import json
import mmap
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
import stage  # noqa: E402

HEADER = "# view\tsha256\torigin\tsource\tsource_sha256"
DIGEST = re.compile(r"^[0-9a-f]{64}$")


def sha256(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def digests(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit("handoff: missing source " + " ".join(missing))
    return {path: sha256(path) for path in paths}


# ----------------------------------------------------------------------------
# build: run a generator and record what it read and wrote
# ----------------------------------------------------------------------------
def up_to_date(record, origin, sources, inputs, views, command):
    if not os.path.isfile(record):
        return False
    with open(record) as handle:
        old = json.load(handle)
    if old.get("origin") != origin or old.get("command") != command:
        return False
    if sorted(old.get("views", {})) != sorted(views):
        return False
    for group, paths in (("sources", sources), ("inputs", inputs)):
        if sorted(old.get(group, {})) != sorted(paths):
            return False
        for path, digest in old[group].items():
            if not os.path.isfile(path) or sha256(path) != digest:
                return False
    for path, digest in old["views"].items():
        if not os.path.isfile(path) or sha256(path) != digest:
            return False
    return True


def build(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("handoff build: no command")
    if up_to_date(args.record, args.origin, args.sources, args.inputs, args.views, command):
        print(f"handoff: {os.path.basename(args.record)}: sources unchanged")
        return

    before = digests(args.sources + args.inputs)
    if os.path.exists(args.record):
        os.remove(args.record)
    for view in args.views:
        if os.path.exists(view):
            os.remove(view)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"handoff build: command failed ({result.returncode}): {' '.join(command)}")

    # A database rewritten while its view was made leaves the view of neither
    after = digests(args.sources + args.inputs)
    changed = [path for path in before if before[path] != after[path]]
    if changed:
        sys.exit("handoff build: changed during the run " + " ".join(changed))
    missing = [view for view in args.views if not os.path.isfile(view)]
    if missing:
        sys.exit("handoff build: missing view " + " ".join(missing))

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    record = {
        "origin": args.origin,
        "command": command,
        "sources": {path: before[path] for path in args.sources},
        "inputs": {path: before[path] for path in args.inputs},
        "views": digests(args.views),
    }
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write("\n")


# ----------------------------------------------------------------------------
# manifest: one row per view and source
# ----------------------------------------------------------------------------
def manifest(args):
    base = os.path.dirname(os.path.abspath(args.out))
    rows = []
    for path in args.records:
        with open(path) as handle:
            record = json.load(handle)
        for view, view_digest in sorted(record["views"].items()):
            if sha256(view) != view_digest:
                sys.exit(f"handoff manifest: {view} changed after it was made")
            for source, source_digest in sorted(record["sources"].items()):
                rows.append((os.path.relpath(view, base), view_digest, record["origin"],
                             source, source_digest))
    with open(args.out, "w") as handle:
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} rows in {args.out}")


# ----------------------------------------------------------------------------
# check: every view present, unchanged and made from the current database
# ----------------------------------------------------------------------------
def check(args):
    base = os.path.dirname(os.path.abspath(args.manifest))
    problems = []
    views = {}
    if not os.path.isfile(args.manifest):
        sys.exit(f"handoff check: FAIL, no manifest {args.manifest}")

    with open(args.manifest) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        problems.append("no header line")

    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not DIGEST.match(fields[1]) or not DIGEST.match(fields[4]):
            problems.append(f"line {number}: unparsed: {line}")
            continue
        view, view_digest, origin, source, source_digest = fields
        views.setdefault(view, set()).add(origin)
        view_path = os.path.join(base, view)
        source_path = source if os.path.isabs(source) else os.path.join(base, source)

        if not os.path.isfile(view_path):
            problems.append(f"missing view {view}")
        elif sha256(view_path) != view_digest:
            problems.append(f"view {view} differs from its manifest digest")
        if not os.path.isfile(source_path):
            problems.append(f"missing source {source} of {view} ({origin})")
        elif sha256(source_path) != source_digest:
            problems.append(f"stale view {view}: {source} changed after the view was made ({origin})")

    for view in args.expect:
        if view not in views:
            problems.append(f"missing view {view}: not in the manifest")

    for view, origins in sorted(views.items()):
        print(f"handoff check: {view:32s} {', '.join(sorted(origins))}")
    for problem in problems:
        print("handoff check: " + problem)
    if problems:
        sys.exit(f"handoff check: FAIL, {len(problems)} problems in {args.manifest}")
    print(f"handoff check: PASS, {len(views)} views")


# ----------------------------------------------------------------------------
# stamp: a flow stage's stamp against its inputs now
# ----------------------------------------------------------------------------
def stamp(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    for path in [args.stamp] + args.after:
        if not os.path.isfile(path):
            sys.exit(f"handoff stamp: FAIL, no stamp {path}")
    wanted = stage.digest(args.inputs, args.after, command)
    with open(args.stamp) as handle:
        recorded = handle.read().strip()
    if recorded != wanted:
        sys.exit(f"handoff stamp: FAIL, {args.stamp} is not the digest of its stage's inputs now; "
                 "the stage must run again")
    print(f"handoff stamp: {args.stamp} matches its inputs")


# ----------------------------------------------------------------------------
# spef: corner SPEFs from the typical extraction
# ----------------------------------------------------------------------------
def spef(args):
    with open(args.typical) as handle:
        text = handle.read()
    if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
        sys.exit(f"handoff spef: no '*C_UNIT 1 PF' line in {args.typical}")
    shutil.copyfile(args.typical, f"{args.out}_typ.spef")
    for corner, scale in (("slow", args.slow), ("fast", args.fast)):
        scaled = re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale} PF", text, count=1, flags=re.M)
        with open(f"{args.out}_{corner}.spef", "w") as handle:
            handle.write(scaled)


# ----------------------------------------------------------------------------
# gds: structures that the chip GDS must hold, then the copy
# ----------------------------------------------------------------------------
def gds(args):
    with open(args.input, "rb") as handle:
        data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        for cell in args.cells:
            # STRNAME record: length, type 0x06, data type 0x06, padded name
            name = cell.encode()
            name += b"\0" * (len(name) % 2)
            record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
            if data.find(record) < 0:
                sys.exit(f"handoff gds: FAIL, no structure {cell} in {args.input}")
        data.close()
    shutil.copyfile(args.input, args.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="step", required=True)

    parser_build = commands.add_parser("build")
    parser_build.add_argument("--record", required=True)
    parser_build.add_argument("--origin", required=True)
    parser_build.add_argument("--sources", nargs="+", required=True)
    parser_build.add_argument("--inputs", nargs="*", default=[])
    parser_build.add_argument("--views", nargs="+", required=True)
    parser_build.add_argument("command", nargs=argparse.REMAINDER)

    parser_manifest = commands.add_parser("manifest")
    parser_manifest.add_argument("--out", required=True)
    parser_manifest.add_argument("records", nargs="+")

    parser_check = commands.add_parser("check")
    parser_check.add_argument("--manifest", required=True)
    parser_check.add_argument("--expect", nargs="*", default=[])

    parser_stamp = commands.add_parser("stamp")
    parser_stamp.add_argument("--stamp", required=True)
    parser_stamp.add_argument("--inputs", nargs="*", default=[])
    parser_stamp.add_argument("--after", nargs="*", default=[])
    parser_stamp.add_argument("command", nargs=argparse.REMAINDER)

    parser_spef = commands.add_parser("spef")
    parser_spef.add_argument("--typical", required=True)
    parser_spef.add_argument("--out", required=True)
    parser_spef.add_argument("--slow", default="1.12")
    parser_spef.add_argument("--fast", default="0.88")

    parser_gds = commands.add_parser("gds")
    parser_gds.add_argument("--input", required=True)
    parser_gds.add_argument("--out", required=True)
    parser_gds.add_argument("--cells", nargs="+", required=True)

    args = parser.parse_args()
    {"build": build, "manifest": manifest, "check": check, "stamp": stamp,
     "spef": spef, "gds": gds}[args.step](args)


if __name__ == "__main__":
    main()
