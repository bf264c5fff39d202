#!/usr/bin/env python3
# Writes the patched copy of the design that a functional ECO synthesizes and signs off.
import argparse
import filecmp
import glob
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TREES = ["rtl", "tb", "model", "tests/cases", "design.json"]


def fail(text):
    print("patched_copy: FAIL: " + text, file=sys.stderr)
    sys.exit(1)


def prefixed(paths, prefix):
    return [prefix + path for path in paths]


# DESIGN FILE
# Sign-off reads every path from the project's root, so the copy's own files are named
# under its folder, and each bench run reads the copy's cases. The specification stays the
# checkout's, which describes both releases.
def rewrite_design(path, prefix):
    design = json.load(open(path))
    design["files"] = prefixed(design["files"], prefix)
    design["inc"] = prefixed(design.get("inc") or [], prefix)
    bench = design["bench"]
    bench["files"] = prefixed(bench["files"], prefix)
    bench["inc"] = prefixed(bench.get("inc") or [], prefix)
    bench["data"] = prefixed(bench.get("data") or [], prefix)
    bench["plusargs"] = ["%s +cases=%stests/cases/" % (run, prefix) for run in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


# SYNC
# Only files whose content changed are written, so that make and the stage records see
# the same dates and hashes for an unchanged copy.
def sync(source, target):
    written = 0
    for folder, _, names in os.walk(source):
        for name in names:
            path = os.path.join(folder, name)
            copy = os.path.join(target, os.path.relpath(path, source))
            if os.path.isfile(copy) and filecmp.cmp(path, copy, shallow=False):
                continue
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            shutil.copy2(path, copy)
            written += 1
    removed = 0
    for folder, _, names in os.walk(target):
        for name in names:
            copy = os.path.join(folder, name)
            if not os.path.exists(os.path.join(source, os.path.relpath(copy, target))):
                os.remove(copy)
                removed += 1
    return written, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="the ECO's folder name in eco/")
    parser.add_argument("--out", help="default: build/eco/NAME")
    args = parser.parse_args()

    patches = sorted(glob.glob(os.path.join(ROOT, "eco", args.name, "*.patch")))
    if not patches:
        fail("eco/%s holds no patch" % args.name)
    out = os.path.abspath(args.out or os.path.join(ROOT, "build/eco", args.name))
    prefix = os.path.relpath(out, ROOT) + "/"
    if prefix.startswith(".."):
        fail("the copy must lie inside the checkout, not at " + out)

    with tempfile.TemporaryDirectory(dir=os.path.dirname(out) if os.path.isdir(os.path.dirname(out)) else None) as scratch:
        for tree in TREES:
            source = os.path.join(ROOT, tree)
            target = os.path.join(scratch, tree)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.isdir(source):
                shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy2(source, target)
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                     "-d", scratch, "-i", patch], capture_output=True, text=True)
            if result.returncode != 0:
                fail("%s does not apply:\n%s%s" % (os.path.relpath(patch, ROOT), result.stdout, result.stderr))
            print("patched_copy: applied %s" % os.path.relpath(patch, ROOT))
        rewrite_design(os.path.join(scratch, "design.json"), prefix)
        os.makedirs(out, exist_ok=True)
        written, removed = sync(scratch, out)
    print("patched_copy: %s: %d files written, %d removed" % (prefix.rstrip("/"), written, removed))


if __name__ == "__main__":
    main()
