#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage when its inputs' content changes
# ============================================================================

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys


def digest(paths, after, command):
    sha = hashlib.sha256()
    sha.update(" ".join(command).encode())
    for path in sorted(set(paths)):
        sha.update(path.encode())
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
        else:
            sha.update(b"<missing>")
    for stamp in after:
        with open(stamp) as handle:
            sha.update(handle.read().encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    for stamp in args.after:
        if not os.path.isfile(stamp):
            sys.exit(f"stage {args.stamp}: earlier stage {stamp} has not run")

    # Two invocations that share a stage take turns, and the second one then
    # finds it done
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    lock = open(args.stamp + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    wanted = digest(args.inputs, args.after, command)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if os.path.isfile(args.stamp) and outputs_present:
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {os.path.basename(args.stamp)}: inputs unchanged")
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.stamp}: missing outputs {' '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
