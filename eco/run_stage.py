#!/usr/bin/env python3
# Runs one step of an ECO only when the content of its inputs or its command changed.
import argparse
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def digest(path):
    value = hashlib.sha256()
    if os.path.isdir(path):
        for folder, folders, names in os.walk(path):
            folders.sort()
            for name in sorted(names):
                full = os.path.join(folder, name)
                value.update(os.path.relpath(full, path).encode() + b"\0" + digest(full).encode())
        return value.hexdigest()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                value.update(block)
    except FileNotFoundError:
        return "missing"
    return value.hexdigest()


def portable(text):
    return text.replace(ROOT + "/", "checkout:")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="the step's record, beside its results")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("the command follows --")

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print("run_stage: FAIL: inputs missing: " + " ".join(missing), file=sys.stderr)
        return 2
    now = {"command": portable(" ".join(command)),
           "inputs": {portable(os.path.abspath(path)): digest(path) for path in args.inputs}}
    before = None
    if os.path.exists(args.record):
        with open(args.record) as stream:
            before = json.load(stream)
    name = os.path.basename(args.record)
    if before == now and all(os.path.exists(path) for path in args.outputs):
        print("run_stage: %s: results match their inputs" % name)
        return 0
    if before is None:
        reason = "no record"
    elif before.get("command") != now["command"]:
        reason = "command changed"
    elif before.get("inputs") != now["inputs"]:
        changed = sorted(key for key in set(before["inputs"]) | set(now["inputs"])
                         if before["inputs"].get(key) != now["inputs"].get(key))
        reason = "changed: " + " ".join(changed)
    else:
        reason = "results missing"
    print("run_stage: %s: %s" % (name, reason), flush=True)

    if os.path.exists(args.record):
        os.remove(args.record)
    for path in args.outputs:
        if os.path.isfile(path):
            os.remove(path)
    status = subprocess.run(command, shell=len(command) == 1).returncode
    if status != 0:
        return status
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print("run_stage: FAIL: results missing after the run: " + " ".join(missing), file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record + ".new", "w") as stream:
        json.dump(now, stream, indent=1, sort_keys=True)
    os.replace(args.record + ".new", args.record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
