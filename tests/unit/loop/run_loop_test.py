#!/usr/bin/env python3
import argparse
import bisect
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import iqc_model  # noqa: E402

PAIRS = iqc_model.PAIRS
BINS = iqc_model.BRANCHES
WAIT_LIMIT = 8                  # specification, Weights
BOUNDARY_SPAN = 12              # grant offsets around a block start that must all be seen

RTL_FILES = [
    "iqc_pkg.sv",
    "iqc_clock_gate.sv",
    "iqc_regfile.sv",
    "iqc_weights.sv",
    "iqc_combiner.sv",
    "iqc_adapt.sv",
]


# Count the model's ties and clamps by the function that asks, so that the run can show
# that it reached each rounding and saturation of the loop.
COUNTS = {}
_model_rne = iqc_model.rne
_model_sat = iqc_model.sat


def caller():
    frame = sys._getframe(2)
    while frame.f_code.co_name.startswith("<"):
        frame = frame.f_back
    return frame.f_code.co_name


def counting_rne(value, shift):
    if shift and value % (1 << shift) == 1 << (shift - 1):
        key = f"tie in {caller()}"
        COUNTS[key] = COUNTS.get(key, 0) + 1
    return _model_rne(value, shift)


def counting_sat(value, bits):
    result = _model_sat(value, bits)
    if result != value:
        key = f"clamp in {caller()}"
        COUNTS[key] = COUNTS.get(key, 0) + 1
    return result


iqc_model.rne = counting_rne
iqc_model.sat = counting_sat


def package_value(name):
    text = (ROOT / "rtl/iqc_pkg.sv").read_text()
    match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit(f"LOOP UNIT FAIL ({name} not found in iqc_pkg)")
    return int(match.group(1))


OUT_LATENCY = package_value("OUT_LATENCY")
LOOP_LATENCY = package_value("LOOP_LATENCY")


def pair_of(bin):
    return iqc_model.weight_place(bin)[1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# STIMULUS

class Plan:
    def __init__(self):
        self.lines = []
        self.blocks = []
        self.resets = []
        self.commands = []

    def line(self, cycle):
        while len(self.lines) <= cycle:
            self.lines.append([0] * 14)
        return self.lines[cycle]

    def block(self, start, bins, enable, freeze, step, cut=None):
        # Pairs issued at or after the cut cycle, and pair data due at or after it, are dropped.
        cut = cut if cut is not None else 1 << 30
        for p in range(PAIRS):
            k, m = iqc_model.pair_bins(p)
            if start + p < cut:
                issue = self.line(start + p)
                issue[2], issue[3] = 1, p
            if start + p + 2 < cut:
                pair = self.line(start + p + 2)
                pair[4:10] = [1, p, int(p == 0), int(enable), int(freeze), step]
                pair[10:14] = [bins[k][0], bins[k][1], bins[m][0], bins[m][1]]
        self.blocks.append({"start": start, "bins": bins, "enable": enable, "freeze": freeze,
                            "step": step, "cut": cut})
        return start + PAIRS

    def reset(self, start, length, hold=24):
        for cycle in range(start, start + length):
            self.line(cycle)[0] = 1
        for cycle in range(max(0, start - hold), start + length + 4):
            self.line(cycle)[1] = 1
        self.resets.append((start, length))

    def command(self, write, bin, value=(0, 0), earliest=0):
        self.commands.append((int(write), bin, value, earliest))


def random_bins(rng, amplitude):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(BINS)]


def tie_bins(rng):
    # With w' = (1, 1) the combiner product is (y_i + y_q, y_i - y_q), so these bins put
    # the rounding of cycle 5 on a half, in one part or in both.
    both = [(0, 1024), (0, -1024), (1024, 0), (-1024, 0), (1024, -2048), (-2048, 1024)]
    bins = []
    for _ in range(BINS):
        if rng.random() < 0.5:
            bins.append(rng.choice(both))
            continue
        total = rng.choice((1024, -1024, 3072, -3072))
        y_i = rng.randint(max(-2048, total - 2047), min(2047, total + 2048))
        bins.append((y_i, total - y_i))
    return bins


def random_weight(rng):
    kind = rng.random()
    if kind < 0.15:
        return (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    scale = rng.choice((32767, 4096, 512))
    return (rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale))


def control_word(rng, number):
    # Mostly adapting blocks, with steps that saturate, steps that round on ties, freeze and
    # enable = 0 between them.
    roll = rng.random()
    if number % 9 == 4:
        return True, True, rng.randint(0, 15)
    if number % 11 == 7:
        return False, rng.random() < 0.5, rng.randint(0, 15)
    if roll < 0.25:
        return True, False, rng.randint(0, 4)
    return True, False, rng.randint(5, 15)


def in_flight_bin(rng, block_start, cycle):
    # A weight whose pair was read 1 to LOOP_LATENCY - 1 cycles before cycle, so that a write then
    # cancels it.
    pair = (cycle - rng.randint(1, LOOP_LATENCY - 1) - block_start) % PAIRS
    k, m = iqc_model.pair_bins(pair)
    return rng.choice((k, m))


def traffic(rng, blocks=72, second_blocks=10):
    plan = Plan()
    plan.reset(0, 6, hold=0)

    # Preload some weights while the loop is idle
    for bin in rng.sample(range(BINS), 24):
        plan.command(True, bin, random_weight(rng), 0)
    now = 200

    # Sustained bursts, back to back and with gaps, with host commands around every boundary
    for number in range(blocks):
        enable, freeze, step = control_word(rng, number)
        if number == 30:
            bins = tie_bins(rng)
            enable, freeze = True, True
        else:
            bins = random_bins(rng, rng.choice((2047, 2047, 600, 150)))
        start = now
        offset = number % (2 * BOUNDARY_SPAN + 1) - BOUNDARY_SPAN
        target = start + offset
        write = (number // 2) % 2 == 0
        plan.command(write, in_flight_bin(rng, start, target), random_weight(rng), target)
        for _ in range(rng.randint(3, 7)):
            write = rng.random() < 0.5
            plan.command(write, in_flight_bin(rng, start, target), random_weight(rng), 0)
        if number == 29:
            # Weights of w' = (1, 1) for the tie block that follows
            for bin in range(BINS):
                plan.command(True, bin, (16, 16), 0)
            now = plan.block(start, bins, enable, freeze, step) + 420
            continue
        now = plan.block(start, bins, enable, freeze, step)
        gap = rng.random()
        if gap < 0.15:
            now += rng.randint(1, 3)
        elif gap < 0.25:
            now += rng.randint(10, 40)

    # A compute reset in the middle of a burst, then adaptation from zero weights
    now += 40
    cut = now + 17
    plan.block(now, random_bins(rng, 2047), True, False, 8, cut=cut)
    plan.reset(cut, 5)
    now = cut + 12
    for number in range(second_blocks):
        enable, freeze, step = (True, False, rng.randint(2, 12))
        start = now
        target = start + rng.randint(-BOUNDARY_SPAN, BOUNDARY_SPAN)
        plan.command(False, in_flight_bin(rng, start, target), (0, 0), target)
        plan.command(rng.random() < 0.3, in_flight_bin(rng, start, target), random_weight(rng), 0)
        now = plan.block(start, random_bins(rng, 2047), enable, freeze, step)

    # Every weight read back once the loop is idle
    end = now + 30
    plan.line(end)
    for bin in range(BINS):
        plan.command(False, bin, (0, 0), end)
    return plan


def sweep(rng):
    # One host command at each boundary of sustained bursts, for every bin, direction, start
    # offset and adaptation of the two blocks around the boundary, so that the longest wait is
    # measured and not sampled. Blocks adapt in the order no, no, yes, yes, which gives each
    # pair of neighbours in turn, and the offsets rise slowly, so that every command starts
    # at its own cycle.
    plan = Plan()
    plan.reset(0, 6, hold=0)
    cases = sorted((offset, write, bin)
                   for offset in range(-BOUNDARY_SPAN, BOUNDARY_SPAN + 1)
                   for write in (False, True)
                   for bin in range(BINS))
    adapting = (False, False, True, True)
    now = 40
    for number in range(4 * len(cases) + 1):
        if number > 0:
            offset, write, bin = cases[(number - 1) // 4]
            plan.command(write, bin, random_weight(rng), now + offset)
        if adapting[number % 4]:
            enable, freeze = True, False
        else:
            enable, freeze = rng.random() < 0.5, True
        now = plan.block(now, random_bins(rng, 600), enable, freeze, rng.randint(6, 12))
    end = now + 30
    plan.line(end)
    return plan


# SIMULATION

def build(rtl_dir, build_dir, simulator):
    sources = [str(rtl_dir / name) for name in RTL_FILES]
    sources += [str(ROOT / "macros/fakeregfile_32x46.sv"), str(ROOT / "tests/models/ICGx1_ASAP7_75t_R.v")]
    harness = str(ROOT / "tests/unit/loop/iqc_loop_tb.sv")
    if simulator == "icarus":
        binary = build_dir / "iqc_loop_tb.vvp"
        result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), *sources, harness],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            raise SystemExit("LOOP UNIT FAIL (the harness does not build)")
        return ["vvp", "-n", str(binary)]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "iqc_loop_tb", "-Mdir", str(build_dir / "obj"), *sources, harness]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("LOOP UNIT FAIL (the harness does not build)")
    return [str(build_dir / "obj" / "Viqc_loop_tb")]


def simulate(binary, build_dir, name, plan):
    stimulus_path = build_dir / f"{name}.stim"
    host_path = build_dir / f"{name}.host"
    log_path = build_dir / f"{name}.log"
    stimulus_path.write_text("".join(" ".join(str(v) for v in line) + "\n" for line in plan.lines))
    host_lines = []
    for write, bin, value, earliest in plan.commands:
        data = signed((value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF), 32)
        host_lines.append(f"{write} {bin} {data} {earliest}\n")
    host_path.write_text("".join(host_lines))
    result = subprocess.run([*binary, f"+stimulus={stimulus_path}", f"+host={host_path}",
                             f"+log={log_path}"], capture_output=True, text=True)
    records = {"out": [], "start": [], "grant": [], "done": [], "update": [], "error": [], "end": []}
    if log_path.exists():
        for text in log_path.read_text().splitlines():
            fields = text.split()
            if fields[0] == "error":
                records["error"].append(text)
                continue
            try:
                records[fields[0]].append(tuple(int(v) for v in fields[1:]))
            except ValueError:
                records["error"].append(f"unreadable record: {text}")
    output = result.stdout + result.stderr
    if result.returncode != 0 or "%Error" in output or re.search(r"^ERROR|Assertion failed|assert", output, re.M):
        records["error"].append("simulation stopped: " + output.strip()[-600:])
    if not records["end"]:
        records["error"].append("simulation log has no end record")
    return records


# CHECK

class Weights:
    # Value of every weight over time, from host writes, write-backs and resets. A record at
    # cycle t is seen by a read issued after t, and a reset clears every weight at the end of
    # its last cycle, after any write of that cycle.
    def __init__(self, resets):
        self.events = {bin: [(end, 2, (0, 0)) for end in resets] for bin in range(BINS)}
        for events in self.events.values():
            events.sort()

    def write(self, bin, cycle, value):
        bisect.insort(self.events[bin], (cycle, 1, value))

    def value(self, bin, cycle):
        events = self.events[bin]
        index = bisect.bisect_left(events, (cycle, 0)) - 1
        return events[index][2] if index >= 0 else (0, 0)


def between(cycles, low, high):
    # Whether a sorted list holds a cycle strictly between low and high
    index = bisect.bisect_right(cycles, low)
    return index < len(cycles) and cycles[index] < high


def check(plan, records):
    failures = list(records["error"])
    figures = {"pairs": 0, "cancels": 0, "late_writes": 0, "write_backs": 0, "late_starts": 0}
    weights = Weights([start + length - 1 for start, length in plan.resets])

    # Host commands with their grant
    starts = {number: cycle for cycle, number, _, _ in records["start"]}
    grants = {}
    for cycle, number in records["grant"]:
        if number in grants:
            failures.append(f"command {number} granted twice")
        grants[number] = cycle
    dones = {number: (cycle, (value_i, value_q)) for cycle, number, value_i, value_q in records["done"]}
    if len(starts) != len(plan.commands):
        failures.append(f"{len(starts)} of {len(plan.commands)} host commands started")
    writes = {bin: [] for bin in range(BINS)}
    reads = []
    waits = []
    for number, (write, bin, value, earliest) in enumerate(plan.commands):
        if number not in starts or number not in grants or number not in dones:
            failures.append(f"command {number} incomplete (start, grant, done)")
            continue
        start, grant, (done, data) = starts[number], grants[number], dones[number]
        waits.append((grant - start, start, number))
        figures["late_starts"] += start != earliest
        if done != grant + (1 if write else 3):
            failures.append(f"command {number}: done in cycle {done} after a grant in cycle {grant}")
        if write:
            weights.write(bin, grant, (iqc_model.sat(value[0], 16), iqc_model.sat(value[1], 16)))
            writes[bin].append(grant)
        else:
            reads.append((grant, bin, data, number))
    for cycles in writes.values():
        cycles.sort()

    # Blocks in order, each pair with the weights that its read found
    outputs = {record[0]: record[1:] for record in records["out"]}
    expected_cycles = set()
    updates = {}
    for number, block in enumerate(plan.blocks):
        start, cut = block["start"], block["cut"]
        used = [weights.value(bin, start + pair_of(bin)) for bin in range(BINS)]
        z = iqc_model.combine(block["bins"], used, block["enable"])
        for p in range(PAIRS):
            k, m = iqc_model.pair_bins(p)
            cycle = start + p + OUT_LATENCY
            if start + p < cut and start + p in writes[k] + writes[m]:
                failures.append(f"host write of pair {p} granted in the cycle of its loop read")
            if cycle >= cut:
                continue
            expected_cycles.add(cycle)
            want = (int(p == 0), k, z[k][0], z[k][1], m, z[m][0], z[m][1])
            got = outputs.get(cycle)
            figures["pairs"] += 1
            if got != want:
                failures.append(f"block {number} pair {p} in cycle {cycle}: got {got}, expected {want}")
        if not block["enable"] or block["freeze"]:
            for bin in range(BINS):
                back = start + pair_of(bin) + LOOP_LATENCY
                figures["late_writes"] += back in writes[bin]
            continue
        new = iqc_model.adapt(z, used, block["step"])
        for p in range(PAIRS):
            read, back = start + p, start + p + LOOP_LATENCY
            if read + 2 >= cut or back >= cut:
                continue
            lanes = []
            for bin in iqc_model.pair_bins(p):
                cancelled = between(writes[bin], read, back)
                if not cancelled and back in writes[bin]:
                    failures.append(f"host write of bin {bin} granted in the cycle of its write-back")
                if cancelled:
                    figures["cancels"] += 1
                else:
                    weights.write(bin, back, new[bin])
                    figures["write_backs"] += 1
                lanes.append(int(not cancelled))
            if any(lanes):
                updates[back] = (p, *lanes)

    # Nothing else leaves the combiner, and the write-backs are the expected ones
    for cycle in sorted(set(outputs) - expected_cycles)[:4]:
        failures.append(f"unexpected pair in cycle {cycle}: {outputs[cycle]}")
    got_updates = {cycle: (pair, write_a, write_b) for cycle, pair, write_a, write_b in records["update"]}
    for cycle in sorted(set(got_updates) | set(updates)):
        if got_updates.get(cycle) != updates.get(cycle):
            failures.append(f"write-back in cycle {cycle}: got {got_updates.get(cycle)}, "
                            f"expected {updates.get(cycle)}")
            break

    # Host reads see the weight as it stood at their grant, never beside its own write-back
    for grant, bin, data, number in reads:
        want = weights.value(bin, grant)
        if data != want:
            failures.append(f"command {number}: read of bin {bin} granted in cycle {grant} "
                            f"gave {data}, expected {want}")
        if grant in updates:
            pair, write_a, write_b = updates[grant]
            k, m = iqc_model.pair_bins(pair)
            if (bin == k and write_a) or (bin == m and write_b):
                failures.append(f"command {number}: read of bin {bin} granted with its write-back")

    # Waits, and grants on both sides of every block start of a sustained burst
    block_starts = [block["start"] for block in plan.blocks]
    boundaries = [b for a, b in zip(block_starts, block_starts[1:]) if b == a + PAIRS]
    seen = {"read": set(), "write": set()}
    for number, (write, bin, _, _) in enumerate(plan.commands):
        if number not in grants:
            continue
        index = bisect.bisect_left(boundaries, grants[number] - BOUNDARY_SPAN)
        for boundary in boundaries[index:index + 2]:
            offset = grants[number] - boundary
            if abs(offset) <= BOUNDARY_SPAN:
                seen["write" if write else "read"].add(offset)
    figures["missing_offsets"] = {kind: sorted(set(range(-BOUNDARY_SPAN, BOUNDARY_SPAN + 1)) - offsets)
                                  for kind, offsets in seen.items()}
    in_burst = []
    for wait, start, number in waits:
        index = bisect.bisect_right(block_starts, start + LOOP_LATENCY) - 1
        if index >= 0 and start < block_starts[index] + PAIRS + LOOP_LATENCY:
            in_burst.append(wait)
    figures["longest_wait"] = max(waits)[0] if waits else None
    figures["longest_wait_in_burst"] = max(in_burst) if in_burst else None
    figures["waits"] = {wait: sum(1 for w, _, _ in waits if w == wait) for wait in sorted({w for w, _, _ in waits})}
    figures["commands"] = len(waits)
    figures["boundaries"] = len(boundaries)
    if waits and max(waits)[0] > WAIT_LIMIT:
        wait, start, number = max(waits)
        failures.append(f"command {number} started in cycle {start} waited {wait} cycles")
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description="Weight loop unit test against the model")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("--build", default=str(ROOT / "build/loop/unit"), help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus runs the traffic four-state and flags unknown outputs")
    arguments = parser.parse_args()

    build_dir = Path(arguments.build) / arguments.simulator
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(Path(arguments.rtl), build_dir, arguments.simulator)
    rng = random.Random(arguments.seed)

    failures = []
    plans = [("traffic", traffic(rng))]
    if arguments.simulator == "verilator":
        plans.append(("sweep", sweep(rng)))
    for name, plan in plans:
        COUNTS.clear()
        records = simulate(binary, build_dir, name, plan)
        found, figures = check(plan, records)
        print(f"{name}: {len(plan.blocks)} blocks, {figures['pairs']} pairs compared, "
              f"{figures['write_backs']} weight write-backs, {figures['cancels']} cancelled by host writes, "
              f"{figures['late_writes']} host writes in the write-back cycle of a pair that does not adapt")
        print(f"{name}: {figures['commands']} host commands, {figures['boundaries']} block starts in "
              f"sustained bursts, longest wait {figures['longest_wait']} cycles from start to grant "
              f"({figures['longest_wait_in_burst']} in a burst, limit {WAIT_LIMIT})")
        print(f"{name}: waits {figures['waits']}")
        print(f"{name}: model {dict(sorted(COUNTS.items()))}")
        if name == "traffic":
            for kind, missing in figures["missing_offsets"].items():
                if missing:
                    found.append(f"no host {kind} granted at boundary offsets {missing}")
            for key in ("tie in cmb", "tie in update", "clamp in cmb", "clamp in update"):
                if COUNTS.get(key, 0) < 20:
                    found.append(f"the run reached '{key}' only {COUNTS.get(key, 0)} times")
        if name == "sweep" and figures["late_starts"]:
            found.append(f"{figures['late_starts']} sweep commands did not start at their own cycle")
        failures += [f"{name}: {failure}" for failure in found]

    for failure in failures[:20]:
        print(f"  {failure}")
    print("LOOP UNIT PASS" if not failures else f"LOOP UNIT FAIL ({len(failures)} failures)")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
