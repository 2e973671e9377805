diff --git a/tests/unit/loop/iqc_loop_tb.sv b/tests/unit/loop/iqc_loop_tb.sv
index e5728be..5e106ff 100644
--- a/tests/unit/loop/iqc_loop_tb.sv
+++ b/tests/unit/loop/iqc_loop_tb.sv
@@ -19,6 +19,7 @@ module iqc_loop_tb;
   logic signed [11:0] pair_a_q = '0;
   logic signed [11:0] pair_b_i = '0;
   logic signed [11:0] pair_b_q = '0;
+  logic [31:0] block_mask = '0;
 
   // HOST SIDE
   logic        host_start = 1'b0;
@@ -54,6 +55,7 @@ module iqc_loop_tb;
     .scan_en          (scan_en),
     .pair_issue       (pair_issue),
     .pair_issue_index (pair_issue_index),
+    .block_mask       (block_mask),
     .loop_weight_a_i  (loop_weight_a_i),
     .loop_weight_a_q  (loop_weight_a_q),
     .loop_weight_b_i  (loop_weight_b_i),
@@ -131,7 +133,7 @@ module iqc_loop_tb;
   int log_file;
   int cycle = -1;
   int fields;
-  int line [14];
+  int line [15];
 
   // HOST COMMANDS
   int command_write [$];
@@ -179,8 +181,9 @@ module iqc_loop_tb;
   end
 
   // STIMULUS
-  // One line per cycle: reset, host hold, the cycle-0 issue and the cycle-2
-  // pair with its control word.
+  // One line per cycle: reset, host hold, the cycle-0 issue, the cycle-2
+  // pair with its control word and the block's mask as the pairing side
+  // holds it in that cycle.
   initial begin
     if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("host=%s", host_path)
         || !$value$plusargs("log=%s", log_path)) begin
@@ -204,11 +207,11 @@ module iqc_loop_tb;
     end
 
     forever begin
-      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
+      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                        line[0], line[1], line[2], line[3], line[4], line[5], line[6],
-                       line[7], line[8], line[9], line[10], line[11], line[12], line[13]);
+                       line[7], line[8], line[9], line[10], line[11], line[12], line[13], line[14]);
       @(negedge clk);
-      if (fields != 14) begin
+      if (fields != 15) begin
         break;
       end
       reset = line[0][0];
@@ -225,6 +228,7 @@ module iqc_loop_tb;
       pair_a_q = 12'(line[11]);
       pair_b_i = 12'(line[12]);
       pair_b_q = 12'(line[13]);
+      block_mask = 32'(line[14]);
       drive_host();
     end
 
diff --git a/tests/unit/loop/run_loop_test.py b/tests/unit/loop/run_loop_test.py
index 457efc6..59dc44b 100755
--- a/tests/unit/loop/run_loop_test.py
+++ b/tests/unit/loop/run_loop_test.py
@@ -88,13 +88,16 @@ class Plan:
         self.blocks = []
         self.resets = []
         self.commands = []
+        self.kept = None
+        self.kept_reads = []
+        self.reset_mask = None
 
     def line(self, cycle):
         while len(self.lines) <= cycle:
-            self.lines.append([0] * 14)
+            self.lines.append([0] * 15)
         return self.lines[cycle]
 
-    def block(self, start, bins, enable, freeze, step, cut=None):
+    def block(self, start, bins, enable, freeze, step, cut=None, mask=0):
         # Pairs issued at or after the cut cycle, and pair data due at or after it, are dropped.
         cut = cut if cut is not None else 1 << 30
         for p in range(PAIRS):
@@ -107,9 +110,19 @@ class Plan:
                 pair[4:10] = [1, p, int(p == 0), int(enable), int(freeze), step]
                 pair[10:14] = [bins[k][0], bins[k][1], bins[m][0], bins[m][1]]
         self.blocks.append({"start": start, "bins": bins, "enable": enable, "freeze": freeze,
-                            "step": step, "cut": cut})
+                            "step": step, "cut": cut, "mask": mask})
         return start + PAIRS
 
+    def fill_masks(self):
+        # The pairing side loads the block's mask at the end of pair 0's read cycle and holds
+        # it until the next block's pair 0, through resets.
+        loads = sorted((block["start"] + 1, block["mask"]) for block in self.blocks)
+        mask = 0
+        for cycle, line in enumerate(self.lines):
+            while loads and loads[0][0] <= cycle:
+                mask = loads.pop(0)[1]
+            line[14] = signed(mask, 32)
+
     def reset(self, start, length, hold=24):
         for cycle in range(start, start + length):
             self.line(cycle)[0] = 1
@@ -258,6 +271,88 @@ def sweep(rng):
     return plan
 
 
+def mask_plan(rng, blocks=48, after_reset=6):
+    # Sustained bursts in which the mask changes at every block start, each bit in turn from
+    # held to free and back, so that the pairs of the previous block still in the loop must
+    # keep their own block's bit. A few pairs stay held throughout and take host loads, and
+    # a compute reset follows with a mask set and no load into its held pairs.
+    plan = Plan()
+    plan.reset(0, 6, hold=0)
+    for bin in range(BINS):
+        plan.command(True, bin, random_weight(rng), 0)
+    now = 200
+
+    kept = rng.sample(range(2, PAIRS - 1), 4)
+    kept_mask = sum(1 << p for p in kept)
+    others = [p for p in range(PAIRS) if p not in kept]
+    loads_left = 6
+    for number in range(blocks):
+        if number % 8 == 0:
+            chosen = [p for p in others if rng.random() < 0.5]
+            flipping = sum(1 << p for p in chosen)
+        if number % 2 == 0:
+            mask = kept_mask | flipping
+        else:
+            mask = kept_mask | (sum(1 << p for p in others) & ~flipping)
+        enable, freeze, step = True, False, rng.randint(2, 12)
+        if number % 7 == 5:
+            freeze = True
+        elif number % 11 == 9:
+            enable = False
+        start = now
+        held = [p for p in range(PAIRS) if iqc_model.held(mask, p)]
+
+        # Loads into held pairs, in flight and in their write-back cycle, and other commands
+        commands = []
+        for _ in range(2):
+            pair = rng.choice(held)
+            bin = rng.choice(iqc_model.pair_bins(pair))
+            back = start + pair + LOOP_LATENCY
+            commands.append((back - rng.choice((1, 1, rng.randint(2, 8))), True, bin))
+        if number < blocks // 2 and loads_left and number % 3 == 1:
+            pair = rng.choice(kept)
+            commands.append((start + rng.randint(0, PAIRS), True, rng.choice(iqc_model.pair_bins(pair))))
+            loads_left -= 1
+        for _ in range(rng.randint(2, 4)):
+            commands.append((start + rng.randint(-BOUNDARY_SPAN, PAIRS), rng.random() < 0.3, rng.randrange(BINS)))
+        for earliest, write, bin in sorted(commands):
+            plan.command(write, bin, random_weight(rng), earliest)
+        now = plan.block(start, random_bins(rng, rng.choice((2047, 600))), enable, freeze, step, mask=mask)
+        gap = rng.random()
+        if gap < 0.1:
+            now += rng.randint(1, 3)
+        elif gap < 0.15:
+            now += rng.randint(10, 40)
+
+    # Weights of the pairs held throughout, then a compute reset in mid-burst with the mask
+    # set and no load into its held pairs
+    now += 40
+    for pair in kept:
+        for bin in iqc_model.pair_bins(pair):
+            plan.kept_reads.append(len(plan.commands))
+            plan.command(False, bin, (0, 0), now)
+    now += 80
+    reset_mask = kept_mask | 1 | 1 << 1 | 1 << 31 | rng.getrandbits(32)
+    cut = now + 19
+    plan.block(now, random_bins(rng, 2047), True, False, 8, cut=cut, mask=reset_mask)
+    plan.reset(cut, 5)
+    now = cut + 12
+    free = [bin for bin in range(BINS) if not iqc_model.held(reset_mask, pair_of(bin))]
+    for number in range(after_reset):
+        start = now
+        plan.command(False, rng.randrange(BINS), (0, 0), start + rng.randint(0, PAIRS))
+        plan.command(True, rng.choice(free), random_weight(rng), start + rng.randint(0, PAIRS))
+        now = plan.block(start, random_bins(rng, 2047), True, False, rng.randint(2, 12), mask=reset_mask)
+
+    end = now + 30
+    plan.line(end)
+    for bin in range(BINS):
+        plan.command(False, bin, (0, 0), end)
+    plan.kept = kept
+    plan.reset_mask = reset_mask
+    return plan
+
+
 # SIMULATION
 
 def build(rtl_dir, build_dir, simulator):
@@ -286,6 +381,7 @@ def simulate(binary, build_dir, name, plan):
     stimulus_path = build_dir / f"{name}.stim"
     host_path = build_dir / f"{name}.host"
     log_path = build_dir / f"{name}.log"
+    plan.fill_masks()
     stimulus_path.write_text("".join(" ".join(str(v) for v in line) + "\n" for line in plan.lines))
     host_lines = []
     for write, bin, value, earliest in plan.commands:
@@ -341,7 +437,8 @@ def between(cycles, low, high):
 
 def check(plan, records):
     failures = list(records["error"])
-    figures = {"pairs": 0, "cancels": 0, "late_writes": 0, "write_backs": 0, "late_starts": 0}
+    figures = {"pairs": 0, "cancels": 0, "late_writes": 0, "write_backs": 0, "late_starts": 0,
+               "held": 0, "held_writes": 0}
     weights = Weights([start + length - 1 for start, length in plan.resets])
 
     # Host commands with their grant
@@ -400,11 +497,15 @@ def check(plan, records):
                 back = start + pair_of(bin) + LOOP_LATENCY
                 figures["late_writes"] += back in writes[bin]
             continue
-        new = iqc_model.adapt(z, used, block["step"])
+        new = iqc_model.adapt(z, used, block["step"], block["mask"])
         for p in range(PAIRS):
             read, back = start + p, start + p + LOOP_LATENCY
             if read + 2 >= cut or back >= cut:
                 continue
+            if iqc_model.held(block["mask"], p):
+                figures["held"] += 1
+                figures["held_writes"] += sum(back in writes[bin] for bin in iqc_model.pair_bins(p))
+                continue
             lanes = []
             for bin in iqc_model.pair_bins(p):
                 cancelled = between(writes[bin], read, back)
@@ -468,9 +569,94 @@ def check(plan, records):
     if waits and max(waits)[0] > WAIT_LIMIT:
         wait, start, number = max(waits)
         failures.append(f"command {number} started in cycle {start} waited {wait} cycles")
+    if plan.kept is not None:
+        failures += check_mask(plan, starts, grants, dones, updates, figures)
     return failures, figures
 
 
+def check_mask(plan, starts, grants, dones, updates, figures):
+    failures = []
+
+    # Every grant where the arbiter's rules put it. A held pair writes nothing, so it must
+    # leave its banks to the host in its write-back cycle.
+    issues = {cycle: line[3] for cycle, line in enumerate(plan.lines) if line[2] and not line[0]}
+
+    def pair_banks(pair, lane_a=True, lane_b=True):
+        return {bank for bank, used in ((pair % 3, lane_a), ((pair + 1) % 3, lane_b)) if used}
+
+    late = 0
+    for number, (write, bin, _, _) in enumerate(plan.commands):
+        if number not in starts or number not in grants:
+            continue
+        bank, pair = iqc_model.weight_place(bin)
+        lane = 2 if bin >= 32 else 1
+        cycle = starts[number] + 1
+        while True:
+            issue = issues.get(cycle)
+            update = updates.get(cycle)
+            if write:
+                blocked = issue == pair or (update is not None and bank in pair_banks(*update))
+            else:
+                blocked = ((issue is not None and bank in pair_banks(issue))
+                           or (update is not None and update[0] == pair and update[lane]))
+            if not blocked:
+                break
+            cycle += 1
+        if grants[number] != cycle:
+            late += 1
+            if late <= 4:
+                kind = "write" if write else "read"
+                failures.append(f"{kind} {number} of bin {bin} started in cycle {starts[number]} granted in "
+                                f"cycle {grants[number]}, expected {cycle}")
+    if late > 4:
+        failures.append(f"{late} grants off their expected cycle in all")
+
+    # Pairs held throughout keep their last host load exactly
+    loads = sorted((grants[number], bin, value) for number, (write, bin, value, _) in enumerate(plan.commands)
+                   if write and number in grants)
+    for number in plan.kept_reads:
+        bin, grant = plan.commands[number][1], grants.get(number)
+        loaded = [value for cycle, load_bin, value in loads if load_bin == bin and cycle < (grant or 0)]
+        want = (iqc_model.sat(loaded[-1][0], 16), iqc_model.sat(loaded[-1][1], 16)) if loaded else (0, 0)
+        got = dones[number][1] if number in dones else None
+        if got != want:
+            failures.append(f"held bin {bin} read {got}, its last host load was {want}")
+    figures["kept_loads"] = sum(1 for _, bin, _ in loads if pair_of(bin) in plan.kept) - 2 * len(plan.kept)
+
+    # Held pairs with no load since the compute reset read zero
+    reset_end = plan.resets[-1][0] + plan.resets[-1][1]
+    zero_reads = 0
+    for number, (write, bin, _, _) in enumerate(plan.commands):
+        if write or number not in grants or grants[number] < reset_end:
+            continue
+        if not iqc_model.held(plan.reset_mask, pair_of(bin)):
+            continue
+        zero_reads += 1
+        if number in dones and dones[number][1] != (0, 0):
+            failures.append(f"held bin {bin} read {dones[number][1]} after the compute reset, expected zero")
+    figures["zero_reads"] = zero_reads
+
+    # Bits 0, 1 and 31 must change both ways between adapting blocks of a sustained burst
+    changes = {(p, way): 0 for p in (0, 1, PAIRS - 1) for way in ("held", "freed")}
+    for before, after in zip(plan.blocks, plan.blocks[1:]):
+        adapting = all(block["enable"] and not block["freeze"] for block in (before, after))
+        if not adapting or after["start"] != before["start"] + PAIRS:
+            continue
+        for p in (0, 1, PAIRS - 1):
+            old, new = iqc_model.held(before["mask"], p), iqc_model.held(after["mask"], p)
+            if old != new:
+                changes[(p, "held" if new else "freed")] += 1
+    figures["changes"] = changes
+    for (p, way), count in changes.items():
+        if count < 3:
+            failures.append(f"pair {p} {way} at only {count} sustained block starts between adapting blocks")
+    if figures["kept_loads"] < 3:
+        failures.append(f"only {figures['kept_loads']} host loads into pairs held throughout")
+    if zero_reads < 8:
+        failures.append(f"only {zero_reads} reads of held weights after the compute reset")
+    return failures
+
+
 def main():
     parser = argparse.ArgumentParser(description="Weight loop unit test against the model")
     parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
@@ -489,6 +675,7 @@ def main():
     plans = [("traffic", traffic(rng))]
     if arguments.simulator == "verilator":
         plans.append(("sweep", sweep(rng)))
+    plans.append(("mask", mask_plan(random.Random(arguments.seed + 1000))))
     for name, plan in plans:
         COUNTS.clear()
         records = simulate(binary, build_dir, name, plan)
@@ -501,6 +688,12 @@ def main():
               f"({figures['longest_wait_in_burst']} in a burst, limit {WAIT_LIMIT})")
         print(f"{name}: waits {figures['waits']}")
         print(f"{name}: model {dict(sorted(COUNTS.items()))}")
+        if plan.kept is not None:
+            print(f"{name}: pairs {sorted(plan.kept)} held throughout with {figures['kept_loads']} host loads, "
+                  f"{figures['held']} held pair visits in adapting blocks, {figures['held_writes']} host writes "
+                  f"in a held pair's write-back cycle, {figures['zero_reads']} held weights read after the "
+                  f"compute reset")
+            print(f"{name}: mask changes at sustained block starts {figures['changes']}")
         if name == "traffic":
             for kind, missing in figures["missing_offsets"].items():
                 if missing:
