diff --git a/tests/unit/front/iqc_pairing_tb.sv b/tests/unit/front/iqc_pairing_tb.sv
index d6d22f6..8738ba3 100644
--- a/tests/unit/front/iqc_pairing_tb.sv
+++ b/tests/unit/front/iqc_pairing_tb.sv
@@ -15,6 +15,7 @@ module iqc_pairing_tb;
   logic ctrl_enable = 1'b0;
   logic ctrl_freeze = 1'b0;
   logic [3:0] ctrl_step = '0;
+  logic [31:0] ctrl_mask = '0;
 
   logic pair_issue;
   logic [4:0] pair_issue_index;
@@ -28,6 +29,7 @@ module iqc_pairing_tb;
   logic pair_enable;
   logic pair_freeze;
   logic [3:0] pair_step;
+  logic [31:0] block_mask;
 
   iqc_pairing dut (
     .clk              (clk),
@@ -43,6 +45,7 @@ module iqc_pairing_tb;
     .ctrl_enable      (ctrl_enable),
     .ctrl_freeze      (ctrl_freeze),
     .ctrl_step        (ctrl_step),
+    .ctrl_mask        (ctrl_mask),
     .pair_issue       (pair_issue),
     .pair_issue_index (pair_issue_index),
     .pair_valid       (pair_valid),
@@ -54,7 +57,8 @@ module iqc_pairing_tb;
     .pair_b_q         (pair_b_q),
     .pair_enable      (pair_enable),
     .pair_freeze      (pair_freeze),
-    .pair_step        (pair_step)
+    .pair_step        (pair_step),
+    .block_mask       (block_mask)
   );
 
   always #0.5 clk = ~clk;
@@ -76,6 +80,7 @@ module iqc_pairing_tb;
   int enable;
   int freeze;
   int step;
+  int mask;
 
   // OUTPUT LOG
   // Every record carries the index of the clock edge that samples it.
@@ -88,13 +93,16 @@ module iqc_pairing_tb;
       $fdisplay(log_file, "pair %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle + 1, pair_index, pair_first,
                 pair_a_i, pair_a_q, pair_b_i, pair_b_q, pair_enable, pair_freeze, pair_step);
     end
+    if (!reset) begin
+      $fdisplay(log_file, "mask %0d %0d", cycle + 1, block_mask);
+    end
     if (!reset && pair_first && !pair_valid) begin
       $fdisplay(log_file, "error %0d pair_first without pair_valid", cycle + 1);
     end
   end
 
   // STIMULUS
-  // One line per cycle: reset, valid, index, last, four bin values and the control word.
+  // One line per cycle: reset, valid, index, last, four bin values, the control word and the mask.
   initial begin
     if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
       $fatal(1, "need +stimulus= and +log=");
@@ -106,9 +114,9 @@ module iqc_pairing_tb;
     end
 
     while (!$feof(stimulus)) begin
-      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d\n", line_reset, line_valid, index, last,
-                       a_i, a_q, b_i, b_q, enable, freeze, step);
-      if (fields != 11) begin
+      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d\n", line_reset, line_valid, index, last,
+                       a_i, a_q, b_i, b_q, enable, freeze, step, mask);
+      if (fields != 12) begin
         break;
       end
       @(negedge clk);
@@ -123,6 +131,7 @@ module iqc_pairing_tb;
       ctrl_enable = enable[0];
       ctrl_freeze = freeze[0];
       ctrl_step = 4'(step);
+      ctrl_mask = 32'(mask);
     end
     @(negedge clk);
     bin_valid = 1'b0;
diff --git a/tests/unit/front/run_front_test.py b/tests/unit/front/run_front_test.py
index bbb9740..cc14c59 100644
--- a/tests/unit/front/run_front_test.py
+++ b/tests/unit/front/run_front_test.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import itertools
 import random
 import re
 import shutil
@@ -247,13 +248,15 @@ def run_polyphase(rtl_dir, build_root, taps, seed):
 # PAIRING STIMULUS
 
 class PairingStimulus:
-    def __init__(self, rng):
+    def __init__(self, rng, masks=None):
         self.rng = rng
+        self.masks = masks or (lambda: 0)
         self.lines = []
         self.blocks = {}                    # edge of the last write -> bins of the block
 
     def control(self):
-        return [int(self.rng.random() < 0.5), int(self.rng.random() < 0.5), self.rng.randint(0, 15)]
+        return [int(self.rng.random() < 0.5), int(self.rng.random() < 0.5), self.rng.randint(0, 15),
+                self.masks()]
 
     def garbage(self):
         return [self.rng.randint(0, 31), self.rng.randint(0, 1)] + \
@@ -280,24 +283,24 @@ class PairingStimulus:
             self.blocks[len(self.lines)] = bins
 
 
-def pairing_scenarios(rng):
-    stimulus = PairingStimulus(rng)
+def pairing_scenarios(rng, masks=None, prefix=""):
+    stimulus = PairingStimulus(rng, masks)
     stimulus.reset(4)
     for _ in range(12):
         stimulus.block(lambda frame: 0)
     stimulus.idle(SETTLE)
-    yield "sustained", stimulus, False
+    yield prefix + "sustained", stimulus, False
 
-    stimulus = PairingStimulus(rng)
+    stimulus = PairingStimulus(rng, masks)
     stimulus.reset(4)
     for _ in range(12):
         stimulus.block(lambda frame: rng.randint(50, 90) if rng.random() < 0.02
                        else (rng.randint(1, 3) if rng.random() < 0.4 else 0))
     stimulus.idle(SETTLE)
-    yield "gaps", stimulus, False
+    yield prefix + "gaps", stimulus, False
 
     # Bursts of back-to-back blocks, slow blocks, idle reader and an arbitrary order
-    stimulus = PairingStimulus(rng)
+    stimulus = PairingStimulus(rng, masks)
     stimulus.reset(4)
     for burst in (3, 1, 4, 2):
         for _ in range(burst):
@@ -307,10 +310,10 @@ def pairing_scenarios(rng):
     stimulus.block(lambda frame: 0, order=rng.sample(range(WORDS), WORDS))
     stimulus.block(lambda frame: 0)
     stimulus.idle(SETTLE)
-    yield "bursts", stimulus, False
+    yield prefix + "bursts", stimulus, False
 
     # Resets while a block is written, while one is read, and at the last write
-    stimulus = PairingStimulus(rng)
+    stimulus = PairingStimulus(rng, masks)
     stimulus.reset(4)
     stimulus.block(lambda frame: 0)
     stimulus.block(lambda frame: 0, words=17, ends=False)
@@ -324,7 +327,9 @@ def pairing_scenarios(rng):
     stimulus.block(lambda frame: 0)
     stimulus.block(lambda frame: 0)
     stimulus.idle(SETTLE)
-    yield "reset", stimulus, False
+    yield prefix + "reset", stimulus, False
+    if masks:
+        return
 
     # A short block, which the FFT never sends, must trip the overflow check.
     stimulus = PairingStimulus(rng)
@@ -370,6 +375,32 @@ def pairing_check(name, stimulus, records):
     return failures, len(expected_pairs)
 
 
+def mask_check(name, stimulus, records):
+    # The mask that the pair 0 issue samples must stand from the next cycle to the next
+    # block's pair 0 issue, which covers every pair's cycle 1, whatever CTRL does meanwhile.
+    failures = []
+    lines = stimulus.lines
+    reset_edges = {n + 1 for n, line in enumerate(lines) if line[0]}
+    masks = {int(r[1]): int(r[2]) for r in records if r[0] == "mask"}
+    samples = [last + 1 for last in sorted(stimulus.blocks) if last + 1 not in reset_edges]
+    ends = samples[1:] + [max(masks, default=0)]
+    checked = 0
+    changing = 0
+    for sample, end in zip(samples, ends):
+        want = lines[sample - 1][11] & 0xFFFFFFFF
+        around = {lines[sample - 2][11], lines[sample - 1][11], lines[sample][11]}
+        changing += len(around) == 3
+        for edge in range(sample + 1, end + 1):
+            if edge in reset_edges:
+                break
+            checked += 1
+            if masks.get(edge) != want:
+                failures.append(f"{name}: block mask {masks.get(edge)} in cycle {edge}, expected {want} "
+                                f"sampled at the pair 0 issue in cycle {sample}")
+                break
+    return failures, len(samples), checked, changing
+
+
 CHECKS = ["written while its reader holds it",
           "block completed while the reader holds the other buffer",
           "read and written in one cycle"]
@@ -381,7 +412,9 @@ def run_pairing(rtl_dir, build_root, seed):
     binary = build([rtl_dir / name for name in PAIRING_FILES], "iqc_pairing_tb", "iqc_pairing_tb.sv", build_dir)
     rng = random.Random(seed)
     failures = []
-    for name, stimulus, must_trip in pairing_scenarios(rng):
+    scenarios = itertools.chain(pairing_scenarios(rng),
+                                pairing_scenarios(rng, lambda: rng.getrandbits(32) - (1 << 31), "mask "))
+    for name, stimulus, must_trip in scenarios:
         records, assertions, ended = simulate(binary, build_dir, name, stimulus.lines, seed)
         if must_trip:
             found = []
@@ -396,7 +429,12 @@ def run_pairing(rtl_dir, build_root, seed):
                 found.append(f"{name}: simulation did not end cleanly")
             checked, compared = pairing_check(name, stimulus, records)
             found += checked
-            print(f"pairing {name}: {compared} pairs compared, {len(found)} failures")
+            checked, blocks, cycles, changing = mask_check(name, stimulus, records)
+            found += checked
+            if name.startswith("mask ") and changing < blocks:
+                found.append(f"{name}: the mask changed around the pair 0 issue of {changing} of {blocks} blocks")
+            print(f"pairing {name}: {compared} pairs compared, block mask of {blocks} blocks held over "
+                  f"{cycles} cycles, {len(found)} failures")
         failures += found
     return failures
 
