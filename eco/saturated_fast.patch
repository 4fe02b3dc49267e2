diff --git a/designs/xdn_fast.json b/designs/xdn_fast.json
index 8807dd8..577c35c 100644
--- a/designs/xdn_fast.json
+++ b/designs/xdn_fast.json
@@ -61,14 +61,14 @@
     "plusargs": [
       "+case=workload +src=always +sink=always +figure",
       "+case=workload +src=random +sink=random +seed=1",
-      "+case=backpressure +sink=long +seed=2",
-      "+case=extremes +sink=random +seed=3",
+      "+case=backpressure_saturated +sink=long +seed=2",
+      "+case=extremes_saturated +sink=random +seed=3",
       "+case=framing +src=random +seed=4",
       "+case=framing_cut +sink=random +seed=6",
       "+case=framing_header +src=random +sink=random +seed=7",
       "+case=first_frame",
-      "+case=reset +src=random +seed=5",
-      "+case=noise",
+      "+case=reset_saturated +src=random +seed=5",
+      "+case=noise_saturated",
       "+case=curve_step +sink=random +seed=8",
       "+case=memory_test +mbist=idle,stall,abort +sink=random +seed=9"
     ]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f3d03e3..1eb3f79 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 # Chilcotin-XDN test case generator
 
+import argparse
 import math
 import os
 import random
@@ -300,6 +301,132 @@ def case_memory_test():
     return beats
 
 
+# Saturation flag
+
+FULL_SCALE = 65535
+FIRST_PIXEL = 0
+LAST_PIXEL = model.WINDOW_PIXELS - 1
+
+
+def with_pixels(pixels, positions, value=FULL_SCALE):
+    result = list(pixels)
+    for position in positions:
+        result[position] = value
+    return result
+
+
+def patch_positions(top, left, size):
+    return [(top + row) * WINDOW + left + column for row in range(size) for column in range(size)]
+
+
+def scene_windows(rng, frame, left, top, level=3000):
+    clean = clean_scene(frame, left, top, level)
+    return noisy(clean, rng, scale=0.25), noisy(clean, rng)
+
+
+def case_extremes_saturated():
+    # At GAIN 1.0 and an OFFSET of 4.375 counts, one full-scale count saturates z. Each tile holds
+    # one such pixel at the first or last position of one window, and a clean tile follows the last
+    # one, which the next header opens while that pixel is still in the stabilizer.
+    rng = random.Random(21)
+    beats = case_extremes()
+    beats += setup_beats()
+    placements = (([FIRST_PIXEL], []), ([LAST_PIXEL], []), ([], [FIRST_PIXEL]), ([], [LAST_PIXEL]), ([], []))
+    for number, (ref_positions, cur_positions) in enumerate(placements):
+        ref, cur = scene_windows(rng, number + 1, 200, 400)
+        beats += tile_beats(0x0E11 + number, with_pixels(ref, ref_positions), with_pixels(cur, cur_positions))
+
+    # Saturate only the reference of a NO_REF tile, which the blend does not use
+    ref, cur = scene_windows(rng, 0, 600, 200)
+    beats += tile_beats(0x0E16, with_pixels(ref, patch_positions(30, 30, 4)), cur, no_ref=True)
+    return beats
+
+
+def case_noise_saturated():
+    rng = random.Random(22)
+    beats = case_noise()
+    ref, cur = scene_windows(rng, 2, 700, 700)
+    ref = with_pixels(ref, patch_positions(20, 40, 6))
+    cur = with_pixels(cur, patch_positions(21, 41, 6))
+
+    # Step GAIN and OFFSET across the saturating value for a count of 65,535
+    # At GAIN 0x1000 and SCALE 0x8000, z = 2 * isqrt(t >> 4), which saturates from t = 2^28 on, so
+    # 0x0FFF is the largest OFFSET and 0x1000 the largest GAIN that stay below.
+    for number, (gain, offset) in enumerate(((0x1000, 0x0FFF), (0x1000, 0x1000), (0x1001, 0x0FFF))):
+        beats += config_beats(0x000, [gain, offset & 0xFFFF, offset >> 16])
+        beats += tile_beats(0x0911 + number, ref, cur)
+
+    # Step OFFSET across the value where the rounding of z reaches 8,192
+    # At SCALE 0x6000 a root of 5,461 gives exactly 2^27 before the shift, so t = 16 * 5461^2
+    # saturates and one LSB of OFFSET less does not.
+    values = detector(4 / 3, 0)
+    boundary = 16 * 5461 ** 2 - FULL_SCALE * values[0x000]
+    for number, offset in enumerate((boundary - 1, boundary)):
+        values.update({0x001: offset & 0xFFFF, 0x002: offset >> 16})
+        beats += config_beats(0x000, [values[address] for address in range(7)])
+        beats += tile_beats(0x0914 + number, ref, cur)
+
+    # Step OFFSET across saturation where an unsaturated z of 8,191 is reached
+    # At SCALE 0x7FFC a root of 4,096 gives z = 8,191 and a root of 4,097 gives 8,193.
+    boundary = 16 * 4097 ** 2 - FULL_SCALE * 0x1000
+    for number, offset in enumerate((boundary - 1, boundary)):
+        beats += config_beats(0x000, [0x1000, offset & 0xFFFF, offset >> 16, 0x7FFC])
+        beats += tile_beats(0x0916 + number, ref, cur)
+
+    # Clamp t at 2^32 - 1 for full scale at the largest GAIN, with the rest of the scene dim
+    dim_ref, dim_cur = scene_windows(rng, 4, 0, 0, level=1000)
+    beats += config_beats(0x000, [0xFFFF, 0x0000, 0x0010])
+    beats += tile_beats(0x0918, with_pixels(dim_ref, patch_positions(20, 40, 6)),
+                        with_pixels(dim_cur, patch_positions(21, 41, 6)))
+
+    # Cut a current window whose last pixel saturates, so its padding saturates too
+    beats += setup_beats()
+    clean_ref, clean_cur = scene_windows(rng, 3, 700, 700)
+    beats += header_beats(0x0919) + window_beats(clean_ref)
+    beats += window_beats(with_pixels(clean_cur, [2999]), 3000, last=False)
+    beats += tile_beats(0x091A, clean_ref, clean_cur)
+
+    # Pad two empty windows with 0 at an OFFSET of 65,536 counts, where z of 0 saturates
+    beats += config_beats(0x001, [0x0000, 0x1000])
+    beats += header_beats(0x091B)
+    beats += setup_beats()
+
+    # Drop a full-scale beat after the 6,400th, which never reaches the stabilizer
+    beats += header_beats(0x091C) + window_beats(clean_ref + [FULL_SCALE]) + window_beats(clean_cur)
+    return beats
+
+
+def case_backpressure_saturated():
+    # The middle tile saturates at the first pixel of its reference and the last of its current
+    # window, next to clean tiles on both sides, while the sink stalls hold two tiles in flight.
+    rng = random.Random(23)
+    beats = case_backpressure()
+    beats += setup_beats()
+    for number in range(3):
+        ref, cur = scene_windows(rng, number + 4, 300, 800)
+        if number == 1:
+            ref = with_pixels(ref, [FIRST_PIXEL])
+            cur = with_pixels(cur, [LAST_PIXEL])
+        beats += tile_beats(0x0A11 + number, ref, cur)
+    return beats
+
+
+def case_reset_saturated():
+    # Reset 500 beats into a current window whose first rows are at full scale, so the stabilizer
+    # is full of saturated pixels. The next tile starts at the first cycle after reset, with the
+    # reset OFFSET of 0.375 counts, at which full scale stays below saturation.
+    rng = random.Random(24)
+    beats = case_reset()
+    beats += setup_beats()
+    ref, cur = scene_windows(rng, 1, 100, 300)
+    bright = with_pixels(cur, range(10 * WINDOW))
+    beats += header_beats(0x0B11) + window_beats(with_pixels(ref, patch_positions(0, 0, 8)))
+    beats += window_beats(bright, 500, last=False)
+    beats.append(RESET)
+    beats += tile_beats(0x0B12, ref, bright)
+    return beats
+
+
 CASES = {
     'workload': case_workload,
     'backpressure': case_backpressure,
@@ -312,6 +439,10 @@ CASES = {
     'noise': case_noise,
     'curve_step': case_curve_step,
     'memory_test': case_memory_test,
+    'extremes_saturated': case_extremes_saturated,
+    'noise_saturated': case_noise_saturated,
+    'backpressure_saturated': case_backpressure_saturated,
+    'reset_saturated': case_reset_saturated,
 }
 
 
@@ -334,8 +465,8 @@ def beat_line(beat):
     return '%05x' % ((tuser << 17) | (tlast << 16) | (data & 0xFFFF))
 
 
-def write_case(name, beats):
-    folder = os.path.join(CASE_ROOT, name)
+def write_case(name, beats, root=CASE_ROOT):
+    folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
     stimulus = [RESET_LINE if beat == RESET else beat_line(beat) for beat in beats]
     segments = expected_output(beats)
@@ -355,12 +486,20 @@ def write_case(name, beats):
 
 
 def main():
+    parser = argparse.ArgumentParser(description='Write the bench cases and their expected output')
+    parser.add_argument('--out', default=CASE_ROOT, help='folder that takes one folder per case')
+    parser.add_argument('names', nargs='*', help='cases to write, all by default')
+    arguments = parser.parse_args()
+    unknown = [name for name in arguments.names if name not in CASES]
+    if unknown:
+        parser.error('unknown case %s' % ', '.join(unknown))
+
     total = 0
-    for name, build in CASES.items():
-        (stimulus, expected), tiles = write_case(name, build())
+    for name in arguments.names or CASES:
+        (stimulus, expected), tiles = write_case(name, CASES[name](), arguments.out)
         total += stimulus + expected
-        print('%-16s %2d tiles  stimulus %8d bytes  expected %8d bytes'
-              % (name, tiles, stimulus, expected))
+        print('%-22s %2d tiles  stimulus %8d bytes  expected %8d bytes'
+              % (name, tiles, stimulus, expected), flush=True)
     print('total %d bytes' % total)
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 687c59c..d0575fc 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -356,6 +356,88 @@ def test_reset_case():
     assert [len(segment) for segment in segments] == [0, 0, 2 * 4099]
 
 
+# Saturation flag
+
+SATURATION = (
+    ('extremes_saturated', 0x0E02, model.FLAG_SATURATED),
+    ('extremes_saturated', 0x0E11, model.FLAG_SATURATED),
+    ('extremes_saturated', 0x0E12, model.FLAG_SATURATED),
+    ('extremes_saturated', 0x0E13, model.FLAG_SATURATED),
+    ('extremes_saturated', 0x0E14, model.FLAG_SATURATED),
+    ('extremes_saturated', 0x0E15, 0),
+    ('extremes_saturated', 0x0E16, model.FLAG_SATURATED | model.FLAG_NO_REF),
+    ('noise_saturated', 0x0901, model.FLAG_SATURATED),
+    ('noise_saturated', 0x0911, 0),
+    ('noise_saturated', 0x0912, model.FLAG_SATURATED),
+    ('noise_saturated', 0x0913, model.FLAG_SATURATED),
+    ('noise_saturated', 0x0914, 0),
+    ('noise_saturated', 0x0915, model.FLAG_SATURATED),
+    ('noise_saturated', 0x0916, 0),
+    ('noise_saturated', 0x0917, model.FLAG_SATURATED),
+    ('noise_saturated', 0x0918, model.FLAG_SATURATED),
+    ('noise_saturated', 0x0919, model.FLAG_SATURATED | model.FLAG_CUR_SHORT),
+    ('noise_saturated', 0x091A, 0),
+    ('noise_saturated', 0x091B, model.FLAG_SATURATED | model.FLAG_REF_SHORT | model.FLAG_CUR_SHORT),
+    ('noise_saturated', 0x091C, model.FLAG_REF_LONG),
+    ('backpressure_saturated', 0x0A11, 0),
+    ('backpressure_saturated', 0x0A12, model.FLAG_SATURATED),
+    ('backpressure_saturated', 0x0A13, 0),
+)
+
+
+def saturating_threshold(scale):
+    root = -(-((1 << 27) - (1 << 13)) // scale)
+    return 16 * root * root
+
+
+def test_saturation():
+    say('z saturates exactly from t = 16 * ceil((2^27 - 2^13) / SCALE)^2 on')
+    regs = model.reset_regs()
+    for scale in (0x8000, 0x6000, 23918, 0x4000, 0x2000, 0xFFFF, 12345):
+        threshold = saturating_threshold(scale)
+        for argument in (threshold - 1, threshold):
+            regs.update(GAIN=1, OFFSET=argument, SCALE=scale)
+            assert (model.stabilize_unclamped(0, regs) > 8191) == (argument == threshold), (scale, argument)
+
+    say('GAIN 0x1000: a count of 65,535 saturates from OFFSET 0x1000 on, and from GAIN 0x1001 below it')
+    for gain, offset, z in ((0x1000, 0x0FFF, 8190), (0x1000, 0x1000, 8192), (0x1001, 0x0FFF, 8192),
+                            (0x1000, 0x0600, 8190)):
+        regs.update(GAIN=gain, OFFSET=offset, SCALE=0x8000)
+        assert model.stabilize_unclamped(65535, regs) == z, (gain, offset)
+        assert model.stabilize(65535, regs) == min(z, 8191)
+
+    say('SCALE 0x7FFC: z of 8,191 is kept, and t clamped at 2^32 - 1 saturates')
+    regs.update(GAIN=0x1000, OFFSET=135183, SCALE=0x7FFC)
+    assert model.stabilize_unclamped(65535, regs) == 8191
+    regs.update(OFFSET=135184)
+    assert model.stabilize_unclamped(65535, regs) == 8193
+    regs.update(GAIN=0xFFFF, OFFSET=0x100000)
+    assert model.stabilize_unclamped(65535, regs) == (16383 * 0x7FFC + 8192) >> 14
+    assert model.stabilize_unclamped(1700, regs) < 8192
+
+    say('the largest count decides, as a search over every pixel does')
+    rng = random.Random(25)
+    for _ in range(200):
+        regs.update(GAIN=rng.randrange(0x0C00, 0x1400), OFFSET=rng.randrange(-0x40000, 0x40000),
+                    SCALE=rng.randrange(0x7000, 0x9000))
+        windows = [[rng.randrange(60000, 65536) for _ in range(50)] for _ in range(2)]
+        found = any(model.stabilize_unclamped(x, regs) > 8191 for window in windows for x in window)
+        assert model.windows_saturate(windows, regs) == found
+
+    say('a saturated pixel in either window flags its own tile alone')
+    found = {}
+    for case in ('extremes_saturated', 'noise_saturated', 'backpressure_saturated'):
+        found.update(trailers_of(case))
+    for case, index, flags in SATURATION:
+        say('  %s tile %04x: flags 0x%04x' % (case, index, found[index]))
+        assert found[index] == flags, (case, index)
+
+    say('a reset in a saturating tile leaves the next tile clean')
+    segments = cases.expected_output(cases.case_reset_saturated())
+    assert [len(segment) for segment in segments] == [0, 0, 2 * 4099, 4099]
+    assert segments[3][4097][2] == 0
+
+
 # Schedule
 # The workload run of the testbench measures this interval at both grades
 MEASURED_INTERVAL = 12803
diff --git a/model/xdn_model.py b/model/xdn_model.py
index c7c41bd..781cb3b 100644
--- a/model/xdn_model.py
+++ b/model/xdn_model.py
@@ -49,6 +49,7 @@ FLAG_HDR_LEN = 1 << 4
 FLAG_GAIN_LOW = 1 << 5
 FLAG_NO_REF = 1 << 6
 FLAG_STRAY = 1 << 7
+FLAG_SATURATED = 1 << 8
 
 
 def sat16(value):
@@ -99,11 +100,20 @@ def offset_of(regs):
 
 # Stabilizer
 
-def stabilize(x, regs):
+def stabilize_unclamped(x, regs):
     product = x * regs['GAIN']
     argument = clamp(product + offset_of(regs), 0, 0xFFFFFFFF)
     root = math.isqrt(argument >> 4)
-    return min(8191, (root * regs['SCALE'] + 8192) >> 14)
+    return (root * regs['SCALE'] + 8192) >> 14
+
+
+def stabilize(x, regs):
+    return min(8191, stabilize_unclamped(x, regs))
+
+
+# Every step rises with x, so the largest count of the windows decides
+def windows_saturate(windows, regs):
+    return any(stabilize_unclamped(max(pixels), regs) > 8191 for pixels in windows)
 
 
 def inv_stabilize(z, regs):
@@ -477,6 +487,10 @@ class Xdn:
         pixels, mean = denoise_tile(tile.windows[0], tile.windows[1], self.regs,
                                     self.inv_noise, tile.no_ref)
 
+        # Flag a saturated stabilizer output in either window, padding included
+        if windows_saturate(tile.windows, self.regs):
+            tile.flags |= FLAG_SATURATED
+
         # Keep the mean only from full windows
         short = tile.flags & (FLAG_REF_SHORT | FLAG_CUR_SHORT)
         if not short:
diff --git a/rtl/stabilizer.sv b/rtl/stabilizer.sv
index 973c498..6ea36c1 100644
--- a/rtl/stabilizer.sv
+++ b/rtl/stabilizer.sv
@@ -11,6 +11,7 @@ module stabilizer #(
   input  logic        in_start,
   input  logic        in_pass,
   input  logic        in_bypass,
+  input  logic        in_set,
 
   input  logic [15:0] gain,
   input  logic [31:0] offset,
@@ -20,7 +21,9 @@ module stabilizer #(
   output logic [12:0] out_z,
   output logic        out_start,
   output logic        out_pass,
-  output logic        out_bypass
+  output logic        out_bypass,
+  output logic        out_set,
+  output logic        out_saturated
 );
 
   // Root bits resolved by the end of each root stage
@@ -108,6 +111,7 @@ module stabilizer #(
   logic        stab_s1_pass;
   logic        stab_s1_bypass;
   logic [27:0] stab_s1_radicand;
+  logic        stab_s1_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -116,12 +120,14 @@ module stabilizer #(
       stab_s1_pass     <= 1'b0;
       stab_s1_bypass   <= 1'b0;
       stab_s1_radicand <= '0;
+      stab_s1_set      <= 1'b0;
     end else begin
       stab_s1_valid    <= in_valid;
       stab_s1_start    <= in_start;
       stab_s1_pass     <= in_pass;
       stab_s1_bypass   <= in_bypass;
       stab_s1_radicand <= clamped;
+      stab_s1_set      <= in_set;
     end
   end
 
@@ -138,6 +144,7 @@ module stabilizer #(
   logic [S2_LAST:0]    stab_s2_remainder;
   logic [S2_LAST-1:0]  stab_s2_root;
   logic [27-2*S2_LAST:0] stab_s2_radicand;
+  logic                stab_s2_set;
 
   logic                stab_s3_valid;
   logic                stab_s3_start;
@@ -146,6 +153,7 @@ module stabilizer #(
   logic [S3_LAST:0]    stab_s3_remainder;
   logic [S3_LAST-1:0]  stab_s3_root;
   logic [27-2*S3_LAST:0] stab_s3_radicand;
+  logic                stab_s3_set;
 
   logic                stab_s4_valid;
   logic                stab_s4_start;
@@ -154,6 +162,7 @@ module stabilizer #(
   logic [S4_LAST:0]    stab_s4_remainder;
   logic [S4_LAST-1:0]  stab_s4_root;
   logic [27-2*S4_LAST:0] stab_s4_radicand;
+  logic                stab_s4_set;
 
   logic                stab_s5_valid;
   logic                stab_s5_start;
@@ -165,6 +174,7 @@ module stabilizer #(
   logic [25:0]         stab_s5_partial;
   logic [20:0]         stab_s5_partial_high;
   logic [20:0]         stab_s5_partial_low;
+  logic                stab_s5_set;
 
   // Resolve one root bit an iteration
   // Iteration k takes radicand bits 29-2k and 28-2k. Its remainder comes in with k bits and
@@ -307,6 +317,10 @@ module stabilizer #(
       stab_s5_root      <= '0;
       stab_s5_radicand  <= '0;
       stab_s5_partial   <= '0;
+      stab_s2_set       <= 1'b0;
+      stab_s3_set       <= 1'b0;
+      stab_s4_set       <= 1'b0;
+      stab_s5_set       <= 1'b0;
     end else begin
       stab_s2_valid     <= stab_s1_valid;
       stab_s2_start     <= stab_s1_start;
@@ -338,6 +352,10 @@ module stabilizer #(
       stab_s5_root      <= S5_LAST == S4_LAST ? S5_LAST'(stab_s4_root) : g_step[S5_LAST].root;
       stab_s5_radicand  <= stab_s4_radicand[27-2*S5_LAST:0];
       stab_s5_partial   <= partial;
+      stab_s2_set       <= stab_s1_set;
+      stab_s3_set       <= stab_s2_set;
+      stab_s4_set       <= stab_s3_set;
+      stab_s5_set       <= stab_s4_set;
     end
   end
 
@@ -368,6 +386,7 @@ module stabilizer #(
   logic [19:0] scaled_low;
   logic [29:0] scaled;
   logic [15:0] rounded;
+  logic        saturate;
 
   assign root_low      = SPLIT ? stab_s6_root[3:0] : {stab_s5_root[2:0], g_step[14].keep};
   assign upper_product = SPLIT ? stab_s6_partial : stab_s5_partial;
@@ -375,26 +394,33 @@ module stabilizer #(
   assign scaled_low    = root_low * lower_scale;
   assign scaled        = {upper_product, 4'h0} + {10'h000, scaled_low} + 30'd8192;
   assign rounded       = 16'(scaled >> 14);
+  assign saturate      = rounded[15:13] != 3'b000;
 
   logic        stab_s6_valid;
   logic        stab_s6_start;
   logic        stab_s6_pass;
   logic        stab_s6_bypass;
   logic [12:0] stab_s6_z;
+  logic        stab_s6_set;
+  logic        stab_s6_saturated;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stab_s6_valid  <= 1'b0;
-      stab_s6_start  <= 1'b0;
-      stab_s6_pass   <= 1'b0;
-      stab_s6_bypass <= 1'b0;
-      stab_s6_z      <= '0;
+      stab_s6_valid     <= 1'b0;
+      stab_s6_start     <= 1'b0;
+      stab_s6_pass      <= 1'b0;
+      stab_s6_bypass    <= 1'b0;
+      stab_s6_z         <= '0;
+      stab_s6_set       <= 1'b0;
+      stab_s6_saturated <= 1'b0;
     end else begin
-      stab_s6_valid  <= stab_s5_valid;
-      stab_s6_start  <= stab_s5_start;
-      stab_s6_pass   <= stab_s5_pass;
-      stab_s6_bypass <= stab_s5_bypass;
-      stab_s6_z      <= (rounded[15:13] != 3'b000) ? 13'h1FFF : rounded[12:0];
+      stab_s6_valid     <= stab_s5_valid;
+      stab_s6_start     <= stab_s5_start;
+      stab_s6_pass      <= stab_s5_pass;
+      stab_s6_bypass    <= stab_s5_bypass;
+      stab_s6_z         <= saturate ? 13'h1FFF : rounded[12:0];
+      stab_s6_set       <= stab_s5_set;
+      stab_s6_saturated <= saturate;
     end
   end
 
@@ -404,20 +430,26 @@ module stabilizer #(
   logic        stab_s7_pass;
   logic        stab_s7_bypass;
   logic [12:0] stab_s7_z;
+  logic        stab_s7_set;
+  logic        stab_s7_saturated;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stab_s7_valid  <= 1'b0;
-      stab_s7_start  <= 1'b0;
-      stab_s7_pass   <= 1'b0;
-      stab_s7_bypass <= 1'b0;
-      stab_s7_z      <= '0;
+      stab_s7_valid     <= 1'b0;
+      stab_s7_start     <= 1'b0;
+      stab_s7_pass      <= 1'b0;
+      stab_s7_bypass    <= 1'b0;
+      stab_s7_z         <= '0;
+      stab_s7_set       <= 1'b0;
+      stab_s7_saturated <= 1'b0;
     end else if (SPLIT) begin
-      stab_s7_valid  <= stab_s6_valid;
-      stab_s7_start  <= stab_s6_start;
-      stab_s7_pass   <= stab_s6_pass;
-      stab_s7_bypass <= stab_s6_bypass;
-      stab_s7_z      <= (rounded[15:13] != 3'b000) ? 13'h1FFF : rounded[12:0];
+      stab_s7_valid     <= stab_s6_valid;
+      stab_s7_start     <= stab_s6_start;
+      stab_s7_pass      <= stab_s6_pass;
+      stab_s7_bypass    <= stab_s6_bypass;
+      stab_s7_z         <= saturate ? 13'h1FFF : rounded[12:0];
+      stab_s7_set       <= stab_s6_set;
+      stab_s7_saturated <= saturate;
     end
   end
 
@@ -426,5 +458,7 @@ module stabilizer #(
   assign out_start  = SPLIT ? stab_s7_start : stab_s6_start;
   assign out_pass   = SPLIT ? stab_s7_pass : stab_s6_pass;
   assign out_bypass = SPLIT ? stab_s7_bypass : stab_s6_bypass;
+  assign out_set       = SPLIT ? stab_s7_set : stab_s6_set;
+  assign out_saturated = SPLIT ? stab_s7_saturated : stab_s6_saturated;
 
 endmodule
diff --git a/rtl/tile_ctrl.sv b/rtl/tile_ctrl.sv
index 731513c..527eda5 100644
--- a/rtl/tile_ctrl.sv
+++ b/rtl/tile_ctrl.sv
@@ -18,9 +18,13 @@ module tile_ctrl (
   input  logic        mean_valid,
   input  logic [15:0] mean_value,
   input  logic        trailer_sent,
+  input  logic        z_valid,
+  input  logic        z_set,
+  input  logic        z_saturated,
   output logic        hdr_allow,
   output logic        cfg_allow,
   output logic        short_error,
+  output logic        pixel_set,
   output logic [15:0] out_index,
   output logic [15:0] out_flags,
   output logic [15:0] out_mean
@@ -45,6 +49,7 @@ module tile_ctrl (
   logic [7:0]  tile_flags [2];
   logic [15:0] tile_mean [2];
   logic [7:0]  framing_flags;
+  logic        tile_saturated [2];
 
   // Collect the flags of the tile being framed
   always_comb begin
@@ -114,11 +119,29 @@ module tile_ctrl (
     end
   end
 
+  // Mark a tile whose pixel the stabilizer saturated
+  // The set travels with the pixel through the stabilizer, because the next tile can open before the
+  // last pixel of a window leaves it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_saturated <= '{default: 1'b0};
+    end else begin
+      for (int set = 0; set < 2; set++) begin
+        if (tile_open && open_set == 1'(set)) begin
+          tile_saturated[set] <= 1'b0;
+        end else if (z_valid && z_saturated && z_set == 1'(set)) begin
+          tile_saturated[set] <= 1'b1;
+        end
+      end
+    end
+  end
+
   assign hdr_allow = tiles_in_flight != 2'd2;
   assign cfg_allow = tiles_in_flight == 2'd0;
   assign short_error = tile_flags[current_set][FLAG_REF_SHORT] || tile_flags[current_set][FLAG_CUR_SHORT];
   assign out_index = tile_index[output_set];
-  assign out_flags = {8'd0, tile_flags[output_set]};
+  assign pixel_set = frame_set;
+  assign out_flags = {7'd0, tile_saturated[output_set], tile_flags[output_set]};
   assign out_mean = tile_mean[output_set];
 
   // Check the in-flight bound
@@ -126,5 +149,7 @@ module tile_ctrl (
     else $error("tile opened while two tiles are in flight");
   assert property (@(posedge clk) disable iff (!rst_n) !trailer_sent || tiles_in_flight != 2'd0)
     else $error("trailer sent with no tile in flight");
+  assert property (@(posedge clk) disable iff (!rst_n) !(tile_open && z_valid && z_set == open_set))
+    else $error("stabilizer pixel of a set that is opening");
 
 endmodule
diff --git a/rtl/xdn.sv b/rtl/xdn.sv
index 88f6866..6eb690c 100644
--- a/rtl/xdn.sv
+++ b/rtl/xdn.sv
@@ -177,6 +177,10 @@ module xdn (
   logic [15:0] out_index;
   logic [15:0] out_flags;
   logic [15:0] out_mean;
+  logic        pixel_set;
+  logic        z_valid;
+  logic        z_set;
+  logic        z_saturated;
 
   tile_ctrl u_tile_ctrl (
     .clk            (clk),
@@ -196,39 +200,50 @@ module xdn (
     .mean_valid     (mean_valid),
     .mean_value     (mean_value),
     .trailer_sent   (trailer_sent),
+    .z_valid        (z_valid),
+    .z_set          (z_set),
+    .z_saturated    (z_saturated),
     .hdr_allow      (hdr_allow),
     .cfg_allow      (cfg_allow),
     .short_error    (short_error),
+    .pixel_set      (pixel_set),
     .out_index      (out_index),
     .out_flags      (out_flags),
     .out_mean       (out_mean)
   );
 
   // Variance stabilizer
-  logic        z_valid;
   logic [12:0] z_data;
   logic        z_start;
   logic        z_pass;
   logic        z_bypass;
 
   stabilizer u_stabilizer (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .in_valid   (pix_valid),
-    .in_data    (pix_data),
-    .in_start   (pix_start),
-    .in_pass    (pix_pass),
-    .in_bypass  (pix_bypass),
-    .gain       (gain),
-    .offset     (offset),
-    .scale      (scale),
-    .out_valid  (z_valid),
-    .out_z      (z_data),
-    .out_start  (z_start),
-    .out_pass   (z_pass),
-    .out_bypass (z_bypass)
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .in_valid      (pix_valid),
+    .in_data       (pix_data),
+    .in_start      (pix_start),
+    .in_pass       (pix_pass),
+    .in_bypass     (pix_bypass),
+    .in_set        (pixel_set),
+    .gain          (gain),
+    .offset        (offset),
+    .scale         (scale),
+    .out_valid     (z_valid),
+    .out_z         (z_data),
+    .out_start     (z_start),
+    .out_pass      (z_pass),
+    .out_bypass    (z_bypass),
+    .out_set       (z_set),
+    .out_saturated (z_saturated)
   );
 
+  // Check that no tile opens with a pixel
+  // The set that enters the stabilizer one cycle behind a pixel is then still the pixel's own set.
+  assert property (@(posedge clk) disable iff (!core_rst_n) !(pix_valid && tile_open))
+    else $error("tile opened with a stabilizer pixel");
+
   // Forward transform
   logic        word_valid;
   logic [10:0] word_addr;
diff --git a/tb/bench_runs.txt b/tb/bench_runs.txt
index da62532..8a2af31 100644
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -1,12 +1,12 @@
 +case=workload +src=always +sink=always +figure
 +case=workload +src=random +sink=random +seed=1
-+case=backpressure +sink=long +seed=2
-+case=extremes +sink=random +seed=3
++case=backpressure_saturated +sink=long +seed=2
++case=extremes_saturated +sink=random +seed=3
 +case=framing +src=random +seed=4
 +case=framing_cut +sink=random +seed=6
 +case=framing_header +src=random +sink=random +seed=7
 +case=first_frame
-+case=reset +src=random +seed=5
-+case=noise
++case=reset_saturated +src=random +seed=5
++case=noise_saturated
 +case=curve_step +sink=random +seed=8
 +case=memory_test +mbist=idle,stall,abort +sink=random +seed=9
diff --git a/tb/xdn_tb.sv b/tb/xdn_tb.sv
index f8b84f0..f359293 100644
--- a/tb/xdn_tb.sv
+++ b/tb/xdn_tb.sv
@@ -132,6 +132,8 @@ module xdn_tb;
   int segment_beats;
   int beats_out;
   int tiles_checked;
+  logic [15:0] tile_status;
+  int saturated_tiles;
 
   // Reset state
   int power_up_left;
@@ -512,6 +514,8 @@ module xdn_tb;
     segment_beats = 0;
     beats_out = 0;
     tiles_checked = 0;
+    tile_status = '0;
+    saturated_tiles = 0;
     power_up_left = POWER_UP_CYCLES;
     reset_left = RESET_CYCLES;
     guard_left = 0;
@@ -962,6 +966,9 @@ module xdn_tb;
                          beats_out, segment, tile, position - 4096, beat_text(entry[17:0]), beat_text(beat)));
         end
       end
+      if (position == 4097) begin
+        tile_status = beat[15:0];
+      end
       expected_index++;
       segment_beats++;
       beats_out++;
@@ -969,8 +976,11 @@ module xdn_tb;
       if (beat[16]) begin
         tiles_checked++;
         tiles_open--;
-        $display("tile %0d checked at cycle %0d: %0d output beats, %0d of %0d input beats sent", tiles_checked,
-                 cycle, beats_out, beats_in, stimulus_beats);
+        if (tile_status[8]) begin
+          saturated_tiles++;
+        end
+        $display("tile %0d checked at cycle %0d: status 0x%04h, %0d output beats, %0d of %0d input beats sent",
+                 tiles_checked, cycle, tile_status, beats_out, beats_in, stimulus_beats);
       end
     end
 
@@ -1001,6 +1011,7 @@ module xdn_tb;
   task automatic finish_run();
     $display("%0d tiles checked, %0d output beats, %0d input beats, %0d resets, %0d memory tests, %0d cycles",
              tiles_checked, beats_out, beats_in, resets_applied, tests_ended, cycle);
+    $display("%0d tiles checked with SATURATED set", saturated_tiles);
     $display("s_axis_tready held high in %0d cycles of current windows and low in %0d cycles after a beat between packets",
              ready_checks, look_checks);
     if (measure_figure) begin
