import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

# STAGES
# A stage with ORFS file rules takes the prerequisites of its phony goal, or the goal file itself,
# as its results. The ECO and the views have no file rules and always run when called, so they
# run or are skipped as a whole. Their inputs are the prerequisites declared for nrutx-eco and
# nrutx-views, and the files they read from the stage before. Paths are relative to WORK_HOME.
BASE = "results/asap7/nrutx/base/"
ECO = "results/asap7/nrutx/eco/"
STAGES = [
    {"name": "synth", "goals": ["synth"], "roots": [BASE + "1_synth.sdc"]},
    {"name": "floorplan", "goals": ["floorplan"]},
    {"name": "place-global", "goals": [BASE + "3_3_place_gp.odb"]},
    {"name": "place", "goals": ["place"]},
    {"name": "cts", "goals": ["cts"]},
    {"name": "route", "goals": ["route"]},
    {"name": "finish", "goals": ["finish"]},
    {"name": "eco", "variant": "eco", "goals": ["nrutx-eco", "do-6_report", "do-gds"],
     "reads": [BASE + name for name in ("6_final.odb", "6_final.sdc", "6_final.spef")]
     + [BASE + "nrutx_scan_chains_cts.txt", "reports/asap7/nrutx/base/5_route_drc.rpt"],
     "outputs": [ECO + name for name in ("6_final.odb", "6_final.sdc", "6_final.spef", "6_final.v", "6_final.gds",
                                         "nrutx_scan_chains.txt")]},
    {"name": "views", "variant": "eco", "goals": ["nrutx-views"],
     "reads": [ECO + name for name in ("6_final.odb", "6_final.spef", "6_final.gds", "6_final.v")]},
]

# Settings on the ORFS command line that never change a result
NEUTRAL_SETTINGS = {"WORK_HOME", "NUM_CORES", "NRUTX_VIEWS"}


class FlowError(Exception):
    pass


def fail(message):
    raise FlowError(message)


# MAKE DATABASE
def make_flags():
    words = os.environ.get("MAKEFLAGS", "").split()
    if words and not words[0].startswith("-") and "=" not in words[0]:
        return words[0], words[1:]
    return "", words


def read_database(command):
    flags, rest = make_flags()
    environment = dict(os.environ, MAKEFLAGS=" ".join(rest))
    result = subprocess.run(command + ["-pq", "print-PLATFORM"], env=environment,
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail("make database: %s exited with %d\n%s" % (command[0], result.returncode, result.stderr))
    lines = result.stdout.splitlines()
    if "# Files" not in lines:
        fail("make database: no '# Files' section in the output of %s" % " ".join(command))

    rules = {}
    phony = set()
    start = lines.index("# Files") + 1
    for line in lines[start:]:
        if line.startswith("# files hash-table stats"):
            break
        if not line or line.startswith(("#", "\t")):
            continue
        target, colon, rest = line.partition(":")
        if not colon or " " in target:
            fail("make database: cannot read the line '%s'" % line)
        rest = rest.lstrip(":")
        if rest.startswith("=") or "=" in rest.split("|")[0]:
            continue
        names = rest.split("|")[0].split()
        if target == ".PHONY":
            phony.update(names)
        else:
            rules.setdefault(target, [])
            rules[target] += [name for name in names if name not in rules[target]]
    else:
        fail("make database: the '# Files' section has no end")
    return rules, phony


# CONTENT
class Hashes:
    def __init__(self):
        self.known = {}

    def of(self, path):
        if path not in self.known:
            digest = hashlib.sha256()
            try:
                with open(path, "rb") as stream:
                    for block in iter(lambda: stream.read(1 << 20), b""):
                        digest.update(block)
                self.known[path] = digest.hexdigest()
            except FileNotFoundError:
                self.known[path] = "missing"
        return self.known[path]


class Flow:
    def __init__(self, arguments, command):
        self.root = os.path.abspath(arguments.root)
        self.work = os.path.abspath(arguments.work)
        self.views = os.path.abspath(arguments.views)
        self.command = command
        self.rules, self.phony = read_database(command)
        self.hashes = Hashes()
        self.states = {}

    def path(self, name):
        return os.path.join(self.work, name)

    def name(self, path):
        for prefix, label in ((self.work, "work:"), (self.root, "checkout:")):
            if path.startswith(prefix + "/"):
                return label + path[len(prefix) + 1:]
        return path

    def settings(self):
        values = {}
        for word in self.command:
            key, equal, value = word.partition("=")
            if equal and key not in NEUTRAL_SETTINGS:
                values[key] = " ".join(self.name(part) for part in value.split())
        return values

    def record_path(self, stage):
        folder = ECO if stage.get("variant") == "eco" else BASE
        return self.path(folder + "stage_%s.json" % stage["name"])

    def load_record(self, stage):
        path = self.record_path(stage)
        if not os.path.exists(path):
            return None
        try:
            with open(path) as stream:
                record = json.load(stream)
            if not isinstance(record.get("products"), dict) or not isinstance(record.get("settings"), dict):
                raise ValueError("no products or settings")
        except ValueError as error:
            fail("%s cannot be read (%s); delete it to let make decide by dates" % (path, error))
        return record

    def outputs(self, stage):
        if stage["name"] == "views":
            return [os.path.join(self.views, name) for name in sorted(os.listdir(self.views))] \
                if os.path.isdir(self.views) else []
        return [self.path(name) for name in stage["outputs"]]

    # RESULTS AND INPUTS OF A STAGE
    def walk(self, stage, earlier):
        if "reads" in stage:
            inputs = {}
            for goal in stage["goals"]:
                if goal not in self.rules:
                    fail("make database: no rule for %s" % goal)
                inputs.update({name: "input" for name in self.rules[goal] if not name.startswith(self.work + "/")})
            inputs.update({self.path(name): "boundary" for name in stage["reads"]})
            return [], {}, inputs

        goal = stage["goals"][0]
        roots = self.rules.get(goal) if goal in self.phony else [self.path(goal)]
        if not roots or not all(root in self.rules for root in roots):
            fail("make database: no rules for the results of ORFS goal %s" % goal)
        roots += [self.path(name) for name in stage.get("roots", [])]

        products = []
        prerequisites = {}
        inputs = {}

        def visit(path):
            if path in prerequisites:
                return
            prerequisites[path] = [name for name in self.rules.get(path, []) if name not in self.phony]
            for name in prerequisites[path]:
                if name in earlier:
                    inputs[name] = "boundary"
                elif name.startswith(self.work + "/"):
                    visit(name)
                else:
                    inputs[name] = "input"
            products.append(path)

        for root in roots:
            visit(root)
        return products, prerequisites, inputs

    def state(self, index):
        stage = STAGES[index]
        if stage["name"] in self.states:
            return self.states[stage["name"]]
        earlier = set()
        for previous in range(index):
            earlier.update(self.state(previous)["products"])
        products, prerequisites, inputs = self.walk(stage, earlier)
        current = {}
        for product in products:
            current[self.name(product)] = {
                self.name(name): ("product" if name not in inputs else self.hashes.of(name))
                for name in prerequisites[product]}
        state = {
            "stage": stage,
            "products": products,
            "prerequisites": prerequisites,
            "inputs": inputs,
            "current": current,
            "input_hashes": {self.name(name): self.hashes.of(name) for name in sorted(inputs)},
            "settings": self.settings(),
            "record": self.load_record(stage),
            "stale": [],
        }
        upstream = any(self.state(previous)["status"] != "current" for previous in range(index))
        state["status"], state["reason"] = self.judge(state, upstream)
        self.states[stage["name"]] = state
        return state

    def judge(self, state, upstream):
        record = state["record"]
        if record is None:
            return "norecord", "no record, make compares dates"

        if "reads" in state["stage"]:
            before = record.get("inputs", {})
            changed = {name for name in set(before) | set(state["input_hashes"])
                       if before.get(name) != state["input_hashes"].get(name)}
            outputs = [self.path(name) if not name.startswith("/") else name for name in record.get("outputs", [])]
            if upstream:
                return "upstream", "an earlier stage is out of date"
            views = self.name(self.views) if state["stage"]["name"] == "views" else None
            if record["settings"] != state["settings"] or record.get("views") != views:
                return "changed", "settings changed"
            if changed:
                return "changed", "changed: " + " ".join(sorted(changed))
            if not outputs or not all(os.path.exists(path) for path in outputs):
                return "changed", "results missing"
            return "current", "results match their inputs"

        settings = record["settings"] != state["settings"]
        boundary = {self.name(name) for name, kind in state["inputs"].items() if kind == "boundary"}
        changed = set()
        for product in state["products"]:
            key = self.name(product)
            now = state["current"][key]
            before = record["products"].get(key)
            if settings:
                stale = any(value != "product" for value in now.values())
            elif before is None:
                stale = True
                changed.add(key)
            else:
                differ = {name for name in set(now) | set(before) if now.get(name) != before.get(name)}
                changed |= differ
                if upstream:
                    differ |= boundary & set(now)
                stale = bool(differ)
            if stale or not os.path.exists(product):
                state["stale"].append(product)
        if not state["stale"]:
            return "current", "results match their inputs"
        count = "%d of %d results stale" % (len(state["stale"]), len(state["products"]))
        if settings:
            return "changed", count + ", settings changed"
        if changed:
            count += ", changed: " + " ".join(sorted(changed))
        if upstream:
            return "upstream", count + ", an earlier stage is out of date"
        return "changed", count

    # DATES
    def date(self, state):
        newest = time.time_ns()
        for name in state["inputs"]:
            if os.path.exists(name):
                newest = max(newest, os.stat(name).st_mtime_ns)
        step = 10_000_000
        moment = newest + step
        for product in state["products"]:
            if not os.path.exists(product):
                continue
            if product in state["stale"]:
                # Older than a prerequisite by one second, so make reruns its step.
                ages = [os.stat(name).st_mtime_ns for name in state["prerequisites"][product] if os.path.exists(name)]
                if not ages:
                    continue
                stamp = max(ages) - 1_000_000_000
            else:
                moment += step
                stamp = moment
            os.utime(product, ns=(stamp, stamp))

    def write_record(self, state):
        record = {"settings": state["settings"], "products": state["current"]}
        if "reads" in state["stage"]:
            outputs = self.outputs(state["stage"])
            missing = [path for path in outputs if not os.path.exists(path)]
            if not outputs or missing:
                fail("stage %s: results missing after the run: %s"
                     % (state["stage"]["name"], " ".join(missing) or self.views))
            record["inputs"] = state["input_hashes"]
            record["views"] = self.name(self.views) if state["stage"]["name"] == "views" else None
            record["outputs"] = [os.path.relpath(path, self.work) if path.startswith(self.work + "/") else path
                                 for path in outputs]
        path = self.record_path(state["stage"])
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path + ".new", "w") as stream:
            json.dump(record, stream, indent=1, sort_keys=True)
        os.replace(path + ".new", path)


def stage_index(name):
    for index, stage in enumerate(STAGES):
        if stage["name"] == name:
            return index
    fail("unknown stage %s" % name)


def dry_run():
    flags, _ = make_flags()
    return "n" in flags or "q" in flags


# RUN ONE STAGE
def run(flow, name):
    state = flow.state(stage_index(name))
    stage = state["stage"]
    print("stage %s: %s" % (name, state["reason"]), flush=True)

    if state["status"] != "norecord" and "reads" not in stage:
        flow.date(state)
    if state["status"] == "current":
        return 0

    command = list(flow.command)
    if stage.get("variant"):
        command.append("FLOW_VARIANT=" + stage["variant"])
    goals = [flow.path(goal) if "/" in goal else goal for goal in stage["goals"]]
    if not dry_run() and os.path.exists(flow.record_path(stage)):
        os.remove(flow.record_path(stage))
    for goal in goals:
        status = subprocess.run(command + [goal]).returncode
        if status != 0:
            return status
    if not dry_run():
        flow.write_record(state)
    return 0


# RECORD A FINISHED BUILD
# Stages are recorded in flow order up to the first one with a result missing.
def record_all(flow):
    if dry_run():
        fail("records are not written in a dry run")
    recorded = 0
    for index, stage in enumerate(STAGES):
        state = flow.state(index)
        if "reads" in stage:
            outputs = flow.outputs(stage)
            missing = [path for path in outputs if not os.path.exists(path)] if outputs else [flow.views]
        else:
            missing = [path for path in state["products"] if not os.path.exists(path)]
        if missing:
            print("stage %s: not recorded, missing %s" % (stage["name"], " ".join(flow.name(path) for path in missing)))
            break
        flow.write_record(state)
        recorded += 1
        print("stage %s: recorded %d inputs" % (stage["name"], len(state["inputs"])))
    if recorded == 0:
        fail("no stage has all its results in %s" % flow.work)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("action", help="a stage name, or 'record' for every stage")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("the ORFS make command follows --")
    try:
        flow = Flow(arguments, command)
        if arguments.action == "record":
            return record_all(flow)
        return run(flow, arguments.action)
    except FlowError as error:
        print("stages.py: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
