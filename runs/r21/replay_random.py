"""Replay of signoff's rtl check with its random runs printed (a diagnostic; it judges nothing).

Runs `signoff run CONFIG --only rtl --out OUT [--seed N]` in this process, unchanged, and records
every call of the simulator during the random runs. Afterwards it prints, for each of the 64 runs
in which a compare point differs (or for run 0 if none does), the start value that the run gave
each listed register, its value after the first reset sequence (the start of cycle 0), and the
point's value in the first steps. Registers are listed by regular expression on their names.

Usage: /opt/eda/bin/python3 runs/r21/replay_random.py CONFIG OUT SEED REGEX...
"""
import re
import sys

sys.path.insert(0, "/opt/signoff")
from signoff import aig, cli, induction  # noqa: E402

config, out, seed, patterns = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
calls = []
original_run = aig.Program.run
original_simulate = induction.Comparison.simulate


def recording_run(program, given):
    before = program.values.copy()
    seen = original_run(program, given)
    calls.append((program, before, program.values.copy(), seen.copy()))
    return seen


def value(program, values, literal, run):
    variable = literal & ~1
    if variable == 0:
        return literal & 1
    word = int(values[program.place[variable]]) ^ (-(literal & 1) & 0xFFFFFFFFFFFFFFFF)
    return (word >> run) & 1


side = {True: "netlist", False: "RTL"}


def replay(comparison, cycles):
    calls.clear()
    aig.Program.run = recording_run
    try:
        wrong, never = original_simulate(comparison, cycles)
    finally:
        aig.Program.run = original_run
    program, start, after_reset, _ = calls[0]
    first = calls[1]
    points = comparison.ends + comparison._pair_points(comparison._plain_pairs())
    print(f"REPLAY seed {seed}: {len(calls)} simulator calls, {len(comparison.live)} live registers, "
          f"{len(program.inputs)} inputs, {len(program.values)} values; differences: "
          + (", ".join(f"{point.name} in cycle {cycle}" for point, cycle in wrong.items()) or "none"))
    runs = set()
    for point in wrong:
        at = next(at for at, one in enumerate(points) if (one.item, one.name) == (point.item, point.name))
        for step in range(first[3].shape[0]):
            word = int(first[3][step, at])
            if word:
                runs.update(bit for bit in range(64) if word >> bit & 1)
                print(f"REPLAY point {point.name}: first differs at step {step} (half cycles after reset), "
                      f"runs {[bit for bit in range(64) if word >> bit & 1]}")
                break
    registers = [one for one in comparison.live if any(re.search(pattern, one.name) for pattern in patterns)]
    follows = {old.name: new.name for new, (old, _) in comparison._plain_pairs().items()}
    print(f"REPLAY {len(registers)} listed registers: "
          + ", ".join(f"{one.name} ({side[comparison.is_new(one)]}"
                      + (f", follows {follows[one.name]})" if not comparison.is_new(one) and one.name in follows else ")")
                      for one in registers))
    print("REPLAY words of the 64 runs (bit k is run k): register, side, start, after reset")
    for one in sorted(registers, key=lambda one: (comparison.is_new(one), one.name)):
        if (one.q & ~1) in program.place:
            words = [sum(value(program, values, one.q, run) << run for run in range(64)) for values in (start, after_reset)]
            print(f"REPLAY   {one.name:45s} {side[comparison.is_new(one)]:8s} {words[0]:016x} {words[1]:016x}")
    for run in sorted(runs) or [0]:
        print(f"REPLAY run {run}: register, side, start, after reset")
        for one in sorted(registers, key=lambda one: (comparison.is_new(one), one.name)):
            if (one.q & ~1) not in program.place:
                continue
            print(f"REPLAY   {one.name:45s} {side[comparison.is_new(one)]:8s} "
                  f"{value(program, start, one.q, run)} {value(program, after_reset, one.q, run)}")
    return wrong, never


induction.Comparison.simulate = replay
sys.exit(cli.main(["run", config, "--only", "rtl", "--out", out, "--seed", seed, "-j", "2"]))
