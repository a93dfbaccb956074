diff --git a/design.json b/design.json
index cddb0b6..e684860 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,9 @@
       "+test=reset_min +seed=7",
       "+test=reset_min +seed=9",
       "+test=three_views +seed=11",
-      "+test=idle +seed=10"
+      "+test=idle +seed=10",
+      "+test=saturation +seed=12",
+      "+test=saturation_sweep +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/flow/metal_revision.sv b/flow/metal_revision.sv
index c165d08..28263fd 100644
--- a/flow/metal_revision.sv
+++ b/flow/metal_revision.sv
@@ -3,9 +3,16 @@ module metal_revision (
   output logic [3:0] revision
 );
 
-  for (genvar i = 0; i < 4; i++) begin : bits
-    (* keep *) TIELOx1_ASAP7_75t_L low (.L(revision[i]));
-    (* keep *) TIEHIx1_ASAP7_75t_L high (.H());
-  end
+  // revision 1, bit 0 moved to its high tie
+  // The pairs are written out under the names that the generate loop of the base layout gave them,
+  // since the metal change finds the cells by name.
+  (* keep *) TIELOx1_ASAP7_75t_L \bits[0].low  (.L());
+  (* keep *) TIEHIx1_ASAP7_75t_L \bits[0].high  (.H(revision[0]));
+  (* keep *) TIELOx1_ASAP7_75t_L \bits[1].low  (.L(revision[1]));
+  (* keep *) TIEHIx1_ASAP7_75t_L \bits[1].high  (.H());
+  (* keep *) TIELOx1_ASAP7_75t_L \bits[2].low  (.L(revision[2]));
+  (* keep *) TIEHIx1_ASAP7_75t_L \bits[2].high  (.H());
+  (* keep *) TIELOx1_ASAP7_75t_L \bits[3].low  (.L(revision[3]));
+  (* keep *) TIEHIx1_ASAP7_75t_L \bits[3].high  (.H());
 
 endmodule
diff --git a/model/rebinner_model.py b/model/rebinner_model.py
index 9fb8de4..1891cca 100755
--- a/model/rebinner_model.py
+++ b/model/rebinner_model.py
@@ -121,18 +121,56 @@ def lane_sums(samples, weights, use):
     return acc, s
 
 
-def normalize(acc, s):
+def quotient(acc, s):
+    """Rounded quotient before saturation."""
     if s == 0:
         return 0
     r, e = reciprocal(s)
-    return sat16(rnd(acc * r, 16 + e))
+    return rnd(acc * r, 16 + e)
 
 
-def lane(sample_direct, sample_conjugate, weight_direct, weight_conjugate, use_direct, use_conjugate):
+def normalize(acc, s):
+    return sat16(quotient(acc, s))
+
+
+def clamped(q):
+    return q != sat16(q)
+
+
+def clamp_bits(q):
+    """The lane's clamp test on bits 17 and 15 of the 18-bit quotient register."""
+    q &= (1 << 18) - 1
+    return bool(((q >> 17) ^ (q >> 15)) & 1)
+
+
+def lane_quotient(sample_direct, sample_conjugate, weight_direct, weight_conjugate, use_direct, use_conjugate):
     acc, s = lane_sums(list(sample_direct) + list(sample_conjugate),
                        list(weight_direct) + list(weight_conjugate),
                        list(use_direct) + list(use_conjugate))
-    return normalize(acc, s)
+    return quotient(acc, s)
+
+
+def lane(sample_direct, sample_conjugate, weight_direct, weight_conjugate, use_direct, use_conjugate):
+    return sat16(lane_quotient(sample_direct, sample_conjugate, weight_direct, weight_conjugate,
+                               use_direct, use_conjugate))
+
+
+def full_scale_extremes():
+    """Lowest and highest rounded quotient over every weight sum of eight 10-bit weights.
+
+    For one weight sum the quotient rises with the accumulator, so full-scale samples give its ends.
+    """
+    low = high = 0
+    for s in range(1, 8 * 1023 + 1):
+        low = min(low, quotient(-32768 * s, s))
+        high = max(high, quotient(32767 * s, s))
+    return low, high
+
+
+def clamping_weight_sums():
+    """Weight sums whose quotient clamps with every sample at full scale, the same for either sign."""
+    return [s for s in range(1, 8 * 1023 + 1)
+            if clamped(quotient(32767 * s, s)) or clamped(quotient(-32768 * s, s))]
 
 
 # geometry
@@ -208,20 +246,30 @@ def fill_chunks(direct, conjugate):
 
 # positions and views
 
-def position(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
-    """Lane results of one position, slot j = c mod 32 in both banks."""
+def position_quotients(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
+    """Lane quotients of one position before saturation, slot j = c mod 32 in both banks."""
     kscale_value, partial = kscale(pitch)
     j = c % CHUNK_CHANNELS
     g = geometry(c, r0, origin, pitch, slope)
     weight_direct = tap_weights(g["f_d"], kscale_value)
     weight_conjugate = tap_weights(g["f_c"], kscale_value)
-    results = []
+    quotients = []
     for l in range(lanes):
         sample_direct = [sample_at(direct_words, j, row) for row in tap_rows(g["n_d"], l)]
         sample_conjugate = [sample_at(conjugate_words, j, row) for row in tap_rows(g["n_c"], l)]
-        results.append(lane(sample_direct, sample_conjugate, weight_direct, weight_conjugate,
-                            tap_use(g["n_d"], l, partial), tap_use(g["n_c"], l, partial)))
-    return results
+        quotients.append(lane_quotient(sample_direct, sample_conjugate, weight_direct, weight_conjugate,
+                                       tap_use(g["n_d"], l, partial), tap_use(g["n_c"], l, partial)))
+    return quotients
+
+
+def position(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
+    """Lane results of one position, slot j = c mod 32 in both banks."""
+    return [sat16(q) for q in position_quotients(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)]
+
+
+def position_saturation(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
+    """Saturation flag of each lane of one position."""
+    return [clamped(q) for q in position_quotients(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)]
 
 
 def beat(results, c, r0):
@@ -231,24 +279,42 @@ def beat(results, c, r0):
     return data, ((c & 0x3FF) << 7) | (r0 & 0x7F)
 
 
-def view(chunks, origin, pitch, slope, lanes=2):
-    """Ordered beats (data, tag) of one view from its 30 chunks of (direct words, conjugate words).
-
-    origin and slope are signed integers, pitch unsigned, all in register units.
-    """
+def view_positions(chunks, lanes):
+    """Positions (direct words, conjugate words, c, r0) of a view in issue order."""
     if not 1 <= lanes <= 3:
         raise ValueError("lanes must be 1 to 3")
-    beats = []
     for q, (direct_words, conjugate_words) in enumerate(chunks):
         for j in range(CHUNK_CHANNELS):
             c = CHUNK_CHANNELS * q + j
             for k in range(OUTPUT_ROWS // lanes):
-                r0 = lanes * k
-                results = position(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)
-                beats.append(beat(results, c, r0))
+                yield direct_words, conjugate_words, c, lanes * k
+
+
+def view(chunks, origin, pitch, slope, lanes=2):
+    """Ordered beats (data, tag) of one view from its 30 chunks of (direct words, conjugate words).
+
+    origin and slope are signed integers, pitch unsigned, all in register units.
+    """
+    beats = []
+    for direct_words, conjugate_words, c, r0 in view_positions(chunks, lanes):
+        results = position(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)
+        beats.append(beat(results, c, r0))
     return beats
 
 
+def view_saturation(chunks, origin, pitch, slope, lanes=2):
+    """Sticky saturation flags of one view (lane l in bit l) and the (c, r0, lane flags) of each
+    position that sets one."""
+    flags = 0
+    positions = []
+    for direct_words, conjugate_words, c, r0 in view_positions(chunks, lanes):
+        lane_flags = position_saturation(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)
+        if any(lane_flags):
+            flags |= bits_of(lane_flags)
+            positions.append((c, r0, lane_flags))
+    return flags, positions
+
+
 # unit test vectors
 
 def packed(values, bits):
diff --git a/model/test_model.py b/model/test_model.py
index c2f36ac..3c5acba 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -99,6 +99,98 @@ def test_saturation_and_empty():
     assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768
 
 
+def test_clamp_bits():
+    # every reachable quotient lies within the ends of some weight sum at full scale
+    low, high = model.full_scale_extremes()
+    assert -65536 <= low and high <= 65535, (low, high)
+    assert (low, high) == (-32769, 32768), (low, high)
+    for q in range(-65536, 65536):
+        assert model.clamp_bits(q) == model.clamped(q), q
+    # outside that range the two tests part, as for a quotient register of 18'h10000
+    assert model.clamped(65536) and not model.clamp_bits(65536)
+    rng = random.Random(15)
+    for _ in range(20000):
+        q = model.lane_quotient(*model.random_lane(rng))
+        assert model.clamp_bits(q) == model.clamped(q), q
+    print(f"quotient extremes over every weight sum at full scale: {low} and {high}")
+
+
+def test_clamp_edges():
+    for q, flagged in ((32767, False), (-32768, False), (32768, True), (-32769, True), (0, False)):
+        assert model.clamped(q) == flagged, q
+        assert model.clamp_bits(q) == flagged, q
+    every = [True] * 4
+    # full scale with a weight sum of 1576 reaches the range ends exactly, unclamped
+    for level, expected in ((32767, 32767), (-32768, -32768)):
+        q = model.lane_quotient([level] * 4, [0] * 4, [357, 1013, 206, 0], [0] * 4, every, [False] * 4)
+        assert q == expected, (level, q)
+    sums = model.clamping_weight_sums()
+    assert 1933 in sums and 1576 not in sums and 2496 not in sums
+    for level, expected in ((32767, 32768), (-32768, -32769)):
+        q = model.lane_quotient([level] * 4, [level] * 4, [357, 1013, 563, 0], [0] * 4, every, every)
+        assert q == expected and model.lane([level] * 4, [level] * 4, [357, 1013, 563, 0], [0] * 4,
+                                            every, every) == model.sat16(expected)
+    print(f"{len(sums)} of 8184 weight sums clamp at full scale: {sums}")
+
+
+def band_chunks(level, direct_rows, conjugate_rows):
+    # one chunk, every channel at level on the given rows and 0 elsewhere
+    direct = [[level if row in direct_rows else 0 for row in range(model.ROWS)]
+              for _ in range(model.CHUNK_CHANNELS)]
+    conjugate = [[level if row in conjugate_rows else 0 for row in range(model.ROWS)]
+                 for _ in range(model.CHUNK_CHANNELS)]
+    words = []
+    for source in (direct, conjugate):
+        bank = [0] * model.WORDS_PER_HALF
+        for j in range(model.CHUNK_CHANNELS):
+            for o in range(model.ROWS // 8):
+                bank[model.word_address(j, o)] = model.pack_octet(source[j][8 * o:8 * o + 8])
+        words.append(bank)
+    return [tuple(words)]
+
+
+def row_text(rows):
+    return f"{rows[0]} to {rows[-1]}" if rows else "none"
+
+
+# pitch 1.5 with slope 0, so that every channel has the same positions
+SATURATING_PITCH = 1536
+SATURATING_ORIGIN = 125
+SATURATING_SLOPE = 0
+SATURATING_BANDS = (
+    ("both lanes", range(128), range(128), 0b11),
+    ("lane 0 only", range(93, 96), (), 0b01),
+    ("lane 1 only", range(0, 3), (), 0b10),
+)
+
+
+def test_saturation_reachable():
+    kscale_value, partial = model.kscale(SATURATING_PITCH)
+    assert not partial
+    settings = (SATURATING_ORIGIN, SATURATING_PITCH, SATURATING_SLOPE)
+    for r0 in range(0, model.OUTPUT_ROWS, 2):
+        assert model.geometry(0, r0, *settings) == model.geometry(model.CHANNELS - 1, r0, *settings)
+    for level in (32767, -32768):
+        chunks = band_chunks(level, range(128), range(128))
+        words = chunks[0]
+        assert model.position_saturation(*words, 0, 0, *settings) == [False, True]
+        assert model.position_saturation(*words, 0, 94, *settings) == [True, False]
+        assert model.position_saturation(*words, 0, 2, *settings) == [True, True]
+        results = model.position(*words, 0, 2, *settings)
+        assert results == [model.sat16(level)] * 2, results
+        for name, direct_rows, conjugate_rows, expected in SATURATING_BANDS:
+            flags, positions = model.view_saturation(band_chunks(level, direct_rows, conjugate_rows), *settings)
+            assert flags == expected, (name, level, flags)
+            rows = sorted({r0 for c, r0, _ in positions})
+            kinds = sorted({model.bits_of(lane_flags) for c, r0, lane_flags in positions})
+            assert len(positions) == len(rows) * model.CHUNK_CHANNELS
+            if level == 32767:
+                print(f"{name}: PITCH {SATURATING_PITCH} ORIGIN {SATURATING_ORIGIN} SLOPE {SATURATING_SLOPE} "
+                      f"(KSCALE {kscale_value}), full-scale samples on direct rows {row_text(direct_rows)} "
+                      f"and conjugate rows {row_text(conjugate_rows)}, 0 elsewhere: SATURATION {flags:02b}, "
+                      f"set at r0 {rows} of every channel, lane flags {kinds}")
+
+
 def test_masked_tap():
     rng = random.Random(5)
     for _ in range(3000):
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index bba1cec..18c8497 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -26,7 +26,8 @@ module config_regs #(
   input  logic        commit_ack_toggle,
   input  logic        snapshot_ack_toggle,
   input  logic [15:0] snapshot_views,
-  input  logic [1:0]  snapshot_errors
+  input  logic [1:0]  snapshot_errors,
+  input  logic [1:0]  snapshot_saturation
 );
 
   localparam logic [9:0] WORD_ID = 10'd0;
@@ -39,6 +40,7 @@ module config_regs #(
   localparam logic [9:0] WORD_SNAPSHOT = 10'd7;
   localparam logic [9:0] WORD_VIEWS = 10'd8;
   localparam logic [9:0] WORD_FILL_ERRORS = 10'd9;
+  localparam logic [9:0] WORD_SATURATION = 10'd10;
 
   localparam logic [15:0] SCALE_FACTOR = 16'd52429;
 
@@ -108,6 +110,7 @@ module config_regs #(
   logic        snapshot_capture;
   logic [15:0] views;
   logic [1:0]  fill_errors;
+  logic [1:0]  saturation;
 
   logic        origin_clk;
   logic        pitch_clk;
@@ -194,6 +197,7 @@ module config_regs #(
       WORD_KSCALE:      read_data[16:0] = {hold_partial, 3'b000, hold_kscale};
       WORD_VIEWS:       read_data[15:0] = views;
       WORD_FILL_ERRORS: read_data[1:0] = fill_errors;
+      WORD_SATURATION:  read_data[1:0] = saturation;
       default:          read_data = '0;
     endcase
   end
@@ -521,9 +525,11 @@ module config_regs #(
     if (rst) begin
       views       <= '0;
       fill_errors <= '0;
+      saturation  <= '0;
     end else begin
       views       <= snapshot_views;
       fill_errors <= snapshot_errors;
+      saturation  <= snapshot_saturation;
     end
   end
 
diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index 71eaba6..1ca5686 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -17,12 +17,14 @@ module config_sync (
   output logic             snapshot_ack_toggle,
   output logic [15:0]      snapshot_views,
   output logic [1:0]       snapshot_errors,
+  output logic [1:0]       snapshot_saturation,
 
   input  logic             view_start,
   input  logic             view_tag,
   output logic             start_allowed,
   input  logic             view_done,
   input  logic [1:0]       fill_error,
+  input  logic [1:0]       saturated,
 
   output logic [1:0][19:0] origin,
   output logic [1:0][11:0] pitch,
@@ -58,6 +60,8 @@ module config_sync (
   logic [15:0] views_next;
   logic [1:0]  fill_errors;
   logic [1:0]  fill_errors_next;
+  logic [1:0]  saturation;
+  logic [1:0]  saturation_next;
 
   logic        views_clk;
   logic        snapshot_clk;
@@ -147,6 +151,8 @@ module config_sync (
 
   assign fill_errors_next = fill_errors | fill_error;
 
+  assign saturation_next = saturation | saturated;
+
   clock_gate u_views_gate (
     .clk        (core_clk),
     .enable     (view_done || rst),
@@ -173,6 +179,17 @@ module config_sync (
     end
   end
 
+  // the same for a clamp in the snapshot cycle
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      saturation <= '0;
+    end else if (snapshot_capture && snapshot_clear) begin
+      saturation <= saturated;
+    end else begin
+      saturation <= saturation_next;
+    end
+  end
+
   // snapshot handshake
   assign snapshot_capture = snapshot_request != snapshot_seen && !cfg_in_reset && !rst;
 
@@ -200,8 +217,9 @@ module config_sync (
   );
 
   always_ff @(posedge snapshot_clk) begin
-    snapshot_views  <= views_next;
-    snapshot_errors <= fill_errors_next;
+    snapshot_views      <= views_next;
+    snapshot_errors     <= fill_errors_next;
+    snapshot_saturation <= saturation_next;
   end
 
 endmodule
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 884bc18..2d80e5c 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -11,6 +11,7 @@ module lane (
   input  logic [3:0]       use_direct,
   input  logic [3:0]       use_conjugate,
   output logic [15:0]      result,
+  output logic             saturated,
   output logic             valid_out
 );
 
@@ -438,4 +439,10 @@ module lane (
     end
   end
 
+  // clamp flag
+  // The rounded quotient of a reachable position is a weighted mean of 16-bit samples times a
+  // reciprocal within 2^-15 of exact, and the model's extremes over every weight sum are -32769 and
+  // 32768. Within -65536 to 65535 bits 17 and 16 are equal, so a clamp is bit 17 differing from bit 15.
+  assign saturated = valid_16 && !stall && (quotient_16[17] ^ quotient_16[15]);
+
 endmodule
diff --git a/rtl/metal_revision.sv b/rtl/metal_revision.sv
index 49aa441..b9ca0c4 100644
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -1,10 +1,10 @@
-// Reads 0 in the RTL. Synthesis maps each bit to a low tie with a high tie
-// beside it, both kept through layout, so that a metal change can move a
-// bit's net from one tie to the other.
+// Revision 1 (saturation flags) in the RTL. Synthesis maps each bit to a low
+// tie with a high tie beside it, both kept through layout, so that a metal
+// change can move a bit's net from one tie to the other.
 module metal_revision (
   output logic [3:0] revision
 );
 
-  assign revision = '0;
+  assign revision = 4'd1;
 
 endmodule
diff --git a/rtl/rebinner.sv b/rtl/rebinner.sv
index cc1ac8f..575f618 100644
--- a/rtl/rebinner.sv
+++ b/rtl/rebinner.sv
@@ -78,6 +78,7 @@ module rebinner #(
   logic                       snapshot_ack_toggle;
   logic [15:0]                snapshot_views;
   logic [1:0]                 snapshot_errors;
+  logic [1:0]                 snapshot_saturation;
   logic [1:0][19:0]           view_origin;
   logic [1:0][11:0]           view_pitch;
   logic [1:0][11:0]           view_slope;
@@ -127,6 +128,7 @@ module rebinner #(
   logic [3:0][9:0]            weight_direct;
   logic [3:0][9:0]            weight_conjugate;
   logic [LANES-1:0][15:0]     result;
+  logic [LANES-1:0]           saturated;
 
   // core reset
   reset_sync u_core_reset (
@@ -210,7 +212,8 @@ module rebinner #(
     .commit_ack_toggle  (commit_ack_toggle),
     .snapshot_ack_toggle(snapshot_ack_toggle),
     .snapshot_views     (snapshot_views),
-    .snapshot_errors    (snapshot_errors)
+    .snapshot_errors    (snapshot_errors),
+    .snapshot_saturation(snapshot_saturation)
   );
 
   config_sync u_config_sync (
@@ -230,11 +233,13 @@ module rebinner #(
     .snapshot_ack_toggle(snapshot_ack_toggle),
     .snapshot_views     (snapshot_views),
     .snapshot_errors    (snapshot_errors),
+    .snapshot_saturation(snapshot_saturation),
     .view_start         (view_start),
     .view_tag           (start_tag),
     .start_allowed      (start_allowed),
     .view_done          (view_done),
     .fill_error         (fill_error),
+    .saturated          (2'(saturated)),
     .origin             (view_origin),
     .pitch              (view_pitch),
     .slope              (view_slope),
@@ -532,6 +537,7 @@ module rebinner #(
       .use_direct      (use_direct[7][l]),
       .use_conjugate   (use_conjugate[7][l]),
       .result          (result[l]),
+      .saturated       (saturated[l]),
       .valid_out       ()
     );
   end
diff --git a/tb/rebinner_internal_checks.sv b/tb/rebinner_internal_checks.sv
index 41f1408..1fde0bd 100644
--- a/tb/rebinner_internal_checks.sv
+++ b/tb/rebinner_internal_checks.sv
@@ -4,6 +4,10 @@ module rebinner_internal_checks;
   logic [1:0][3:0] chip_enable;
   logic [1:0][3:0] write_enable;
   logic view_gate_seen;
+  logic [1:0] kept_due = '0;
+  int capture_hits [2] = '{default: 0};
+  int capture_step [2] = '{default: -1};
+  bit sweep_reported = 0;
 
   // macro pins, {half, parity} per bank
   always @(rebinner_tb.core_sample) begin
@@ -24,6 +28,36 @@ module rebinner_internal_checks;
                        rebinner_tb.dut.u_conjugate_bank.u_half0_odd.u_macro.we_in,
                        rebinner_tb.dut.u_conjugate_bank.u_half0_even.u_macro.we_in};
     view_gate_seen = rebinner_tb.dut.u_config_sync.u_views_gate.enable;
+
+    // a saturation in the capture cycle of a clearing snapshot is kept after the clear
+    for (int l = 0; l < 2; l++) begin
+      if (kept_due[l] && rebinner_tb.core_rst_n && rebinner_tb.dut.u_config_sync.saturation[l] !== 1'b1) begin
+        rebinner_tb.fail($sformatf("lane %0d saturated in the capture cycle of a clearing snapshot, flag not kept", l));
+      end
+    end
+    kept_due = rebinner_tb.dut.u_config_sync.snapshot_capture && rebinner_tb.dut.u_config_sync.snapshot_clear
+               ? rebinner_tb.dut.u_config_sync.saturated : 2'b00;
+    for (int l = 0; l < 2; l++) begin
+      if (kept_due[l] && rebinner_tb.sweep_step >= 0) begin
+        capture_hits[l]++;
+        capture_step[l] = rebinner_tb.sweep_step;
+      end
+    end
+
+    // the sweep must have met the capture cycle, in the step that showed it at the ports
+    if (rebinner_tb.sweep_done && !sweep_reported) begin
+      sweep_reported = 1'b1;
+      for (int l = 0; l < 2; l++) begin
+        $display("lane %0d saturated in the capture cycle of a clearing snapshot in %0d sweep steps (step %0d)", l,
+                 capture_hits[l], capture_step[l]);
+        if (capture_hits[l] == 0) begin
+          rebinner_tb.fail($sformatf("the sweep never saturated lane %0d in the capture cycle", l));
+        end else if (capture_step[l] != rebinner_tb.sweep_both_step[l]) begin
+          rebinner_tb.fail($sformatf("lane %0d saturated in the capture cycle in sweep step %0d, the ports showed step %0d",
+                                     l, capture_step[l], rebinner_tb.sweep_both_step[l]));
+        end
+      end
+    end
   end
 
   // compared after the bench has set its expectations for the same cycle
diff --git a/tb/rebinner_ref_pkg.sv b/tb/rebinner_ref_pkg.sv
index 7af9c17..d19273d 100644
--- a/tb/rebinner_ref_pkg.sv
+++ b/tb/rebinner_ref_pkg.sv
@@ -161,33 +161,38 @@ package rebinner_ref_pkg;
     return 1'b1;
   endfunction
 
-  function automatic logic signed [15:0] normalize(longint sum, int weight_sum);
+  // rounded quotient ahead of the 16-bit clamp
+  function automatic longint rounded_quotient(longint sum, int weight_sum);
     longint mantissa;
     longint product;
-    longint rounded;
     int shift;
     if (weight_sum == 0) begin
-      return 16'sd0;
+      return 0;
     end
     mantissa = reciprocal_mantissa(weight_sum);
     shift = 16 + leading_one(weight_sum);
     product = sum * mantissa;
     if (product >= 0) begin
-      rounded = (product + (longint'(1) << (shift - 1))) >>> shift;
-    end else begin
-      rounded = -((-product + (longint'(1) << (shift - 1))) >>> shift);
+      return (product + (longint'(1) << (shift - 1))) >>> shift;
     end
-    if (rounded > 32767) begin
-      rounded = 32767;
+    return -((-product + (longint'(1) << (shift - 1))) >>> shift);
+  endfunction
+
+  function automatic bit clamped(longint quotient);
+    return quotient > 32767 || quotient < -32768;
+  endfunction
+
+  function automatic logic signed [15:0] saturate(longint quotient);
+    if (quotient > 32767) begin
+      return 16'sd32767;
     end
-    if (rounded < -32768) begin
-      rounded = -32768;
+    if (quotient < -32768) begin
+      return -16'sd32768;
     end
-    return 16'(rounded);
+    return 16'(quotient);
   endfunction
 
-  function automatic logic signed [15:0] lane_result(view_params_t params, coordinates_t view, windows_t window,
-                                                     int lane);
+  function automatic longint lane_quotient(view_params_t params, coordinates_t view, windows_t window, int lane);
     longint sum;
     int weight_sum;
     int weight;
@@ -202,7 +207,12 @@ package rebinner_ref_pkg;
         end
       end
     end
-    return normalize(sum, weight_sum);
+    return rounded_quotient(sum, weight_sum);
+  endfunction
+
+  function automatic logic signed [15:0] lane_result(view_params_t params, coordinates_t view, windows_t window,
+                                                     int lane);
+    return saturate(lane_quotient(params, view, window, lane));
   endfunction
 
   function automatic logic [16:0] beat_tag(int channel, int first_row);
diff --git a/tb/rebinner_tb.sv b/tb/rebinner_tb.sv
index 7973282..6874054 100644
--- a/tb/rebinner_tb.sv
+++ b/tb/rebinner_tb.sv
@@ -15,7 +15,8 @@ module rebinner_tb;
   localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h01C;
   localparam logic [11:0] ADDRESS_VIEWS = 12'h020;
   localparam logic [11:0] ADDRESS_FILL_ERRORS = 12'h024;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [11:0] ADDRESS_SATURATION = 12'h028;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
   localparam logic [31:0] ID_VALUE = {16'h5242, 8'h00, METAL_REVISION, 4'(LANES)};
 
   localparam int STATUS_COMMIT_PENDING = 0;
@@ -28,6 +29,7 @@ module rebinner_tb;
   localparam int FIRST_ISSUE_AFTER_FULL = 2;
   localparam int READY_AFTER_RELEASE = 1;
   localparam int CAPTURE_STAGE = 6;
+  localparam int SATURATION_STAGE = 17;
   localparam int HANDSHAKE_LOW_CYCLES = 2;
   localparam int REGISTER_ACK_CYCLES = 2;
   localparam int CORE_RESET_CORE_CYCLES = 24;
@@ -251,6 +253,7 @@ module rebinner_tb;
     int chunk;
     logic [16:0] tag;
     logic [31:0] data [2];
+    logic [1:0][LANES-1:0] clamped;
     logic [LANES-1:0] rows_exist;
     logic [1:0][1:0][1:0] parities;
   } beat_t;
@@ -315,6 +318,17 @@ module rebinner_tb;
   real error_ns [2][$];
   bit error_flag_cleared_uncertain = 0;
 
+  // clamped samples for the snapshot model, at the edge where each enters the saturation stage
+  typedef struct {
+    real at_ns;
+    bit uncertain;
+  } saturation_t;
+
+  saturation_t saturations [LANES][$];
+  bit saturation_unknown [LANES] = '{default: 0};
+  longint saturation_edge = -1;
+  longint saturation_number = -1;
+
   // views completed since power-up and since the last core reset
   int views_before_reset = 0;
 
@@ -443,16 +457,37 @@ module rebinner_tb;
     end
   endfunction
 
+  // a clamp under an undecided parameter set is uncertain
+  function automatic void note_saturation(stage_t entry, longint edge_number);
+    beat_t beat;
+    int chosen;
+    bit sure;
+    bit possible;
+    beat = expected[expected_index(entry.number)];
+    chosen = views[beat.view].chosen;
+    for (int lane = 0; lane < LANES; lane++) begin
+      sure = chosen >= 0 ? beat.clamped[chosen][lane] : beat.clamped[0][lane] && beat.clamped[1][lane];
+      possible = chosen >= 0 ? sure : beat.clamped[0][lane] || beat.clamped[1][lane];
+      if (possible) begin
+        saturations[lane].push_back('{at_ns: edge_ns[edge_number % 4096], uncertain: !sure});
+      end
+    end
+    saturation_edge = edge_number;
+    saturation_number = longint'(entry.number);
+  endfunction
+
   function automatic beat_t make_beat(int chunk, int index);
     beat_t beat;
     coordinates_t view_coordinates;
     windows_t window;
+    longint quotient;
     int q;
     int j;
     int k;
     int row;
     beat.number = chunk * POSITIONS_PER_CHUNK + index;
     beat.parities = '0;
+    beat.clamped = '0;
     beat.view = chunk / CHUNKS_PER_VIEW;
     beat.chunk = chunk;
     q = chunk % CHUNKS_PER_VIEW;
@@ -463,7 +498,9 @@ module rebinner_tb;
       view_coordinates = coordinates(views[beat.view].candidate[c], CHUNK_CHANNELS * q + j, LANES * k);
       window = sample_windows(view_coordinates, chunk, j);
       for (int lane = 0; lane < LANES; lane++) begin
-        beat.data[c][16*lane +: 16] = lane_result(views[beat.view].candidate[c], view_coordinates, window, lane);
+        quotient = lane_quotient(views[beat.view].candidate[c], view_coordinates, window, lane);
+        beat.data[c][16*lane +: 16] = saturate(quotient);
+        beat.clamped[c][lane] = clamped(quotient);
         if (c == 0) begin
           beat.rows_exist[lane] = 1'b0;
         end
@@ -562,6 +599,9 @@ module rebinner_tb;
       entry.last = 1'b0;
       entry.chunk = 16'(issue_chunk);
       entry.number = 32'(beat.number);
+      if (s >= SATURATION_STAGE) begin
+        note_saturation(entry, edge_number - (s - SATURATION_STAGE + 1));
+      end
       if (s == PIPELINE_DEPTH) begin
         model_out_valid = 1'b1;
       end else begin
@@ -599,6 +639,10 @@ module rebinner_tb;
       chunks_filled[b] = 0;
       error_ns[b].delete();
     end
+    for (int lane = 0; lane < LANES; lane++) begin
+      saturations[lane].delete();
+      saturation_unknown[lane] = 1'b0;
+    end
     issue_chunk = 0;
     issue_index = 0;
     positions_issued = 0;
@@ -906,6 +950,7 @@ module rebinner_tb;
 
   ready_mode_t ready_mode = READY_ALWAYS;
   int ready_percent = 0;
+  longint ready_pulse_edge = -1;
   longint refuse_beats [$];
 
   function automatic void drive_ready();
@@ -916,6 +961,9 @@ module rebinner_tb;
       READY_AFTER_VALID: ready = out_valid === 1'b1 && core_random(100) < ready_percent;
       default: ready = 1'b0;
     endcase
+    if (core_edge == ready_pulse_edge) begin
+      ready = 1'b1;
+    end
     while (refuse_beats.size() > 0 && expected.size() > 0 && refuse_beats[0] < expected[0].number) begin
       void'(refuse_beats.pop_front());
     end
@@ -1044,6 +1092,9 @@ module rebinner_tb;
         take_beat(core_edge);
       end
       if (!model_stall) begin
+        if (stage[SATURATION_STAGE-1].valid) begin
+          note_saturation(stage[SATURATION_STAGE-1], core_edge);
+        end
         leaving = stage[PIPELINE_DEPTH-1];
         if (model_out_valid && !consumed) begin
           if (leaving.valid) begin
@@ -1239,6 +1290,7 @@ module rebinner_tb;
   bit snapshot_in_flight = 0;
   logic [15:0] snapshot_views = '0;
   logic [1:0] snapshot_errors = '0;
+  logic [LANES-1:0] snapshot_saturation = '0;
   bit commit_written_accept = 0;
   int commit_pending_at_write = 0;
   int commits_accepted = 0;
@@ -1258,6 +1310,7 @@ module rebinner_tb;
     snapshot_in_flight = 1'b0;
     snapshot_views = '0;
     snapshot_errors = '0;
+    snapshot_saturation = '0;
     cfg_edges_core_low_watched = 0;
     if (commit_pending && commit_cancel_ns > cfg_reset_assert_ns) begin
       commit_cancel_ns = cfg_reset_assert_ns;
@@ -1489,9 +1542,53 @@ module rebinner_tb;
   task automatic check_snapshot_held(string where);
     read_expect(ADDRESS_VIEWS, {16'h0, snapshot_views}, '1, {"VIEWS without a new snapshot ", where});
     read_expect(ADDRESS_FILL_ERRORS, {30'h0, snapshot_errors}, '1, {"FILL_ERRORS without a new snapshot ", where});
+    read_expect(ADDRESS_SATURATION, 32'(snapshot_saturation), '1, {"SATURATION without a new snapshot ", where});
   endtask
 
-  task automatic snapshot(bit clear_errors, string where);
+  // A saturation before the request is surely in the snapshot, one within the crossing window may be.
+  // After a clear a saturation of the window that the snapshot did not show must be kept, and one that
+  // it showed may be kept, since it may have come in the capture cycle.
+  function automatic void check_saturation(logic [31:0] value, real request_ns, bit clear, string where);
+    bit sure;
+    bit possible;
+    bit in_window;
+    for (int lane = 0; lane < LANES; lane++) begin
+      sure = 1'b0;
+      possible = saturation_unknown[lane];
+      in_window = 1'b0;
+      foreach (saturations[lane][i]) begin
+        if (saturations[lane][i].at_ns < request_ns) begin
+          sure |= !saturations[lane][i].uncertain;
+          possible |= saturations[lane][i].uncertain;
+        end else if (saturations[lane][i].at_ns < request_ns + SNAPSHOT_WINDOW_NS) begin
+          possible = 1'b1;
+          in_window = 1'b1;
+        end
+      end
+      if (!(value[lane] === sure || (possible && value[lane] === 1'b1))) begin
+        fail($sformatf("SATURATION %s reads %0h, lane %0d flag expected %0d", where, value, lane, sure));
+      end
+      if (clear) begin
+        while (saturations[lane].size() > 0 && saturations[lane][0].at_ns < request_ns) begin
+          void'(saturations[lane].pop_front());
+        end
+        saturation_unknown[lane] = 1'b0;
+        if (value[lane] && in_window) begin
+          while (saturations[lane].size() > 0 && saturations[lane][0].at_ns < request_ns + SNAPSHOT_WINDOW_NS) begin
+            void'(saturations[lane].pop_front());
+          end
+          saturation_unknown[lane] = 1'b1;
+        end
+      end
+    end
+    if (value[31:LANES] !== '0) begin
+      fail($sformatf("SATURATION %s reads %08h", where, value));
+    end
+  endfunction
+
+  real snapshot_request_ns = 0.0;
+
+  task automatic snapshot(bit clear_flags, string where);
     logic [31:0] value;
     int low;
     int high;
@@ -1499,8 +1596,9 @@ module rebinner_tb;
     bit error_maybe [2];
     real request_ns;
     int polls;
-    write_register(ADDRESS_SNAPSHOT, {30'h0, clear_errors, 1'b1});
+    write_register(ADDRESS_SNAPSHOT, {30'h0, clear_flags, 1'b1});
     request_ns = $realtime;
+    snapshot_request_ns = request_ns;
     snapshot_in_flight = 1'b1;
     polls = 0;
     do begin
@@ -1544,7 +1642,10 @@ module rebinner_tb;
     if (value[31:2] !== '0) begin
       fail($sformatf("FILL_ERRORS %s reads %08h", where, value));
     end
-    if (clear_errors) begin
+    read_register(ADDRESS_SATURATION, value);
+    check_saturation(value, request_ns, clear_flags, where);
+    snapshot_saturation = value[LANES-1:0];
+    if (clear_flags) begin
       for (int b = 0; b < 2; b++) begin
         while (error_ns[b].size() > 0 && error_ns[b][0] < request_ns) begin
           void'(error_ns[b].pop_front());
@@ -2061,6 +2162,7 @@ module rebinner_tb;
     check_status("after power-up");
     check_id("after power-up");
     check_shadow("after power-up");
+    read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION after power-up");
 
     // shadow fields, byte offsets and unused addresses
     for (int i = 0; i < 6; i++) begin
@@ -2071,7 +2173,7 @@ module rebinner_tb;
       check_shadow("after writes");
     end
     for (int i = 0; i < 10; i++) begin
-      address = 12'h028 + 12'(4 * scenario_random(1014)) + 12'(i % 4);
+      address = 12'h02C + 12'(4 * scenario_random(1013)) + 12'(i % 4);
       write_register(address, next_random(scenario_random_state));
       read_expect(address, 32'h0, '1, $sformatf("unused address %03h", address));
     end
@@ -2079,8 +2181,10 @@ module rebinner_tb;
     write_register(ADDRESS_KSCALE, 32'hFFFF_FFFF);
     write_register(ADDRESS_VIEWS, 32'hFFFF_FFFF);
     write_register(ADDRESS_FILL_ERRORS, 32'hFFFF_FFFF);
+    write_register(ADDRESS_SATURATION, 32'hFFFF_FFFF);
     write_register(ADDRESS_SNAPSHOT, 32'hFFFF_FFFC);
     check_id("after a write");
+    read_expect(ADDRESS_SATURATION | 12'h3, 32'h0, '1, "SATURATION after a write");
     check_shadow("after writes elsewhere");
     check_status("after writes elsewhere");
 
@@ -2473,6 +2577,228 @@ module rebinner_tb;
     commit(pending_seen() == 0);
   endtask
 
+  // pitch 1.5 with full-scale samples
+  localparam int SATURATION_PITCH = 1536;
+  localparam int SATURATION_ORIGIN = 13110;
+  localparam int SATURATION_SLOPE = -52;
+  localparam int SWEEP_ORIGIN = 903;
+
+  // snapshot() has checked the flags against the reference, so another case is a bench error
+  task automatic snapshot_expect(bit clear_flags, logic [LANES-1:0] lanes, string where);
+    snapshot(clear_flags, where);
+    if (snapshot_saturation !== lanes) begin
+      fail($sformatf("scenario error: SATURATION %s reads %b, the case needs %b", where, snapshot_saturation, lanes));
+    end
+  endtask
+
+  task automatic fill_and_drain(int chunks);
+    set_fill_chunks(chunks);
+    drain(20);
+  endtask
+
+  // With every sample at 32767 the chunks 0 to 4 of the first view clamp lane 0, both lanes, neither,
+  // lane 1 and both lanes.
+  task automatic test_saturation();
+    geometry_t geometry;
+    watchdog_ns = 40000.0;
+    power_up();
+    read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION after power-up");
+    geometry = fixed_geometry(SATURATION_ORIGIN, SATURATION_PITCH, SATURATION_SLOPE);
+    view_pattern[0] = PATTERN_MAXIMUM;
+    commit_geometry(geometry);
+    wait_commit_settled();
+
+    // one chunk per case, a clear and the snapshot after it
+    fill_and_drain(1);
+    snapshot_expect(1'b0, 2'b01, "after a chunk that clamps lane 0");
+    snapshot_expect(1'b1, 2'b01, "clearing, without a new saturation");
+    snapshot_expect(1'b0, 2'b00, "after the clear");
+    fill_and_drain(2);
+    snapshot_expect(1'b1, 2'b11, "after a chunk that clamps both lanes, clearing");
+    fill_and_drain(3);
+    snapshot_expect(1'b0, 2'b00, "after a chunk that clamps neither lane");
+    fill_and_drain(4);
+    snapshot_expect(1'b0, 2'b10, "after a chunk that clamps lane 1");
+
+    // cfg reset alone
+    fork
+      cfg_reset_pulse(0);
+      begin
+        @(negedge cfg_rst_n);
+        read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION in the first cycle after a cfg reset");
+      end
+    join
+    check_snapshot_held("after a cfg reset");
+    snapshot_expect(1'b0, 2'b10, "after a cfg reset, with the core flags kept");
+
+    // clear while the lanes are idle
+    snapshot_expect(1'b1, 2'b10, "clearing while the lanes are idle");
+    snapshot_expect(1'b0, 2'b00, "after a clear while the lanes were idle");
+
+    // core reset while the lanes are idle, SATURATION holds the older snapshot until the next one
+    fill_and_drain(5);
+    snapshot_expect(1'b0, 2'b11, "after a second chunk that clamps both lanes");
+    fork
+      core_reset_pulse(0);
+      begin
+        @(posedge core_rst_n);
+        read_expect(ADDRESS_SATURATION, 32'h3, '1, "SATURATION in the first cycle after a core reset");
+      end
+    join
+    wait_ns(CORE_RESET_SEEN_NS);
+    check_snapshot_held("after a core reset");
+    snapshot_expect(1'b0, 2'b00, "after a core reset while the lanes were idle");
+    commit_geometry(geometry);
+    wait_commit_settled();
+    fill_and_drain(1);
+    snapshot_expect(1'b0, 2'b01, "after a core reset and a chunk that clamps lane 0");
+
+    // both resets
+    fork
+      core_reset_pulse(0);
+      cfg_reset_pulse(0);
+      begin
+        @(negedge cfg_rst_n);
+        read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION in the first cycle after both resets");
+      end
+    join
+    wait_ns(CORE_RESET_SEEN_NS);
+    check_snapshot_held("after both resets");
+    snapshot_expect(1'b0, 2'b00, "after both resets");
+    commit_geometry(geometry);
+    wait_commit_settled();
+    fill_and_drain(1);
+    snapshot_expect(1'b1, 2'b01, "after both resets and a chunk that clamps lane 0");
+  endtask
+
+  // RTL runs compare the sweep with the capture cycle seen inside the design
+  int sweep_step = -1;
+  bit sweep_done = 0;
+  int sweep_both_step [LANES] = '{default: -1};
+
+  // single steps of the held pipeline until a position that clamps both lanes waits for the saturation stage
+  task automatic advance_to_clamp();
+    stage_t waiting;
+    forever begin
+      waiting = stage[SATURATION_STAGE-1];
+      if (waiting.valid && expected[expected_index(waiting.number)].clamped[0] == '1) begin
+        break;
+      end
+      ready_pulse_edge = core_edge + 1;
+      wait_core(4);
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (saturations[lane].size() > 0 || saturation_unknown[lane]) begin
+        fail("scenario error: a position clamped between sweep steps");
+      end
+    end
+  endtask
+
+  // The capture cycle of a snapshot request depends on the phase of cfg_clk to core_clk, which repeats
+  // exactly every 217 cfg_clk cycles at the nominal periods. Every step starts at the same phase and lets
+  // one position pass the saturation stage, one core cycle later than in the step before.
+  task automatic test_saturation_sweep();
+    localparam int STEPS = 52;
+    localparam int FIRST_PULSE = 18;
+    real repeat_ns;
+    real start_ns;
+    real cycles;
+    real phase;
+    real pass_ns [STEPS];
+    longint expected_number;
+    logic [LANES-1:0] this_snapshot [STEPS];
+    logic [LANES-1:0] next_snapshot [STEPS];
+    int kind;
+    int previous;
+    int both_steps;
+    string outcomes;
+    watchdog_ns = 80000.0;
+
+    repeat_ns = 0.0;
+    for (int n = 1; n <= 1000 && repeat_ns == 0.0; n++) begin
+      cycles = n * cfg_period_ns / core_period_ns;
+      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && cycles - $floor(cycles + 0.5) > -1.0e-6) begin
+        repeat_ns = n * cfg_period_ns;
+      end
+    end
+    if (repeat_ns == 0.0) begin
+      fail("scenario error: the clock phases do not repeat within 1000 cfg_clk cycles");
+    end
+
+    power_up();
+    view_pattern[0] = PATTERN_MINIMUM;
+    commit_geometry(fixed_geometry(SWEEP_ORIGIN, SATURATION_PITCH, 0));
+    wait_commit_settled();
+
+    // the first beat is refused and the pipeline holds
+    ready_mode = READY_LOW;
+    set_fill_chunks(1);
+    while (!model_stall && !finished) begin
+      @(posedge core_clk);
+    end
+    snapshot(1'b1, "before the sweep");
+
+    // a cfg_clk edge at least 0.15 ns from any core_clk edge
+    do begin
+      @(posedge cfg_clk);
+      phase = $realtime / core_period_ns - $floor($realtime / core_period_ns) - 0.5;
+    end while (phase * core_period_ns < 0.15 && phase * core_period_ns > -0.15);
+    start_ns = $realtime;
+
+    for (int k = 0; k < STEPS; k++) begin
+      advance_to_clamp();
+      wait_ns(start_ns + repeat_ns * ($floor(($realtime - start_ns) / repeat_ns) + 1.0) - $realtime);
+      sweep_step = k;
+      expected_number = longint'(stage[SATURATION_STAGE-1].number);
+      ready_pulse_edge = core_edge + 1 + FIRST_PULSE + k;
+      snapshot(1'b1, $sformatf("in sweep step %0d", k));
+      if (saturation_number != expected_number || saturation_edge != ready_pulse_edge + 2) begin
+        fail($sformatf("scenario error: sweep step %0d passed position %0d at cycle %0d, expected %0d at %0d", k,
+                       saturation_number, saturation_edge, expected_number, ready_pulse_edge + 2));
+      end
+      pass_ns[k] = edge_ns[saturation_edge % 4096] - snapshot_request_ns;
+      this_snapshot[k] = snapshot_saturation;
+      snapshot(1'b1, $sformatf("after sweep step %0d", k));
+      next_snapshot[k] = snapshot_saturation;
+      sweep_step = -1;
+    end
+    if (pass_ns[0] >= 0.0 || pass_ns[STEPS-1] < SNAPSHOT_WINDOW_NS) begin
+      fail($sformatf("scenario error: the sweep passes from %0.3f to %0.3f ns after the request, short of the window",
+                     pass_ns[0], pass_ns[STEPS-1]));
+    end
+
+    // this snapshot only (0), both (1), the next only (2), in that order with exactly one step in both
+    for (int lane = 0; lane < LANES; lane++) begin
+      previous = 0;
+      both_steps = 0;
+      outcomes = "";
+      for (int k = 0; k < STEPS; k++) begin
+        kind = this_snapshot[k][lane] ? (next_snapshot[k][lane] ? 1 : 0) : 2;
+        outcomes = {outcomes, kind == 0 ? "T" : (kind == 1 ? "B" : "N")};
+        if (kind < previous) begin
+          fail($sformatf("lane %0d: sweep step %0d (%0.3f ns after the request) is in an earlier snapshot than step %0d",
+                         lane, k, pass_ns[k], k - 1));
+        end
+        if (kind == 1) begin
+          both_steps++;
+          sweep_both_step[lane] = k;
+        end
+        previous = kind;
+      end
+      $display("saturation sweep, lane %0d, from %0.3f ns after the request in steps of one cycle (T this snapshot, B both, N next): %s",
+               lane, pass_ns[0], outcomes);
+      if (both_steps != 1) begin
+        fail($sformatf("lane %0d: %0d sweep steps show the saturation in the clearing snapshot and after it, expected one",
+                       lane, both_steps));
+      end
+    end
+    sweep_done = 1'b1;
+
+    ready_mode = READY_ALWAYS;
+    drain(20);
+    snapshot(1'b0, "after the sweep");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2484,6 +2810,8 @@ module rebinner_tb;
       "cfg_reset": test_cfg_reset();
       "reset_min": test_reset_min();
       "three_views": test_three_views();
+      "saturation": test_saturation();
+      "saturation_sweep": test_saturation_sweep();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
