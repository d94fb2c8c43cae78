diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,14 +66,14 @@
       "+test=registers +seed=2 +expected=tests/cases/eco1",
       "+test=core_reset +seed=3 +expected=tests/cases/eco1",
       "+test=port_reset +seed=4 +expected=tests/cases/eco1",
-      "+test=gaps +seed=5 +expected=tests/cases/eco1",
       "+test=framing +seed=6 +expected=tests/cases/eco1",
       "+test=configuration +seed=7 +expected=tests/cases/eco1",
       "+test=saturation +seed=8 +expected=tests/cases/eco1",
       "+test=fit_queue +seed=9 +expected=tests/cases/eco1",
       "+test=extremes +seed=10 +expected=tests/cases/eco1",
       "+test=lags +seed=11 +expected=tests/cases/eco1",
-      "+test=p_bound +seed=12 +expected=tests/cases/eco1"
+      "+test=p_bound +seed=12 +expected=tests/cases/eco1",
+      "+test=swath_lines +seed=13 +expected=tests/cases/eco2"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -43,11 +43,20 @@ Line model
 ``process_line(trans_pixels, refl_pixels, context, config, state, lag_count=9)``
 takes the 2,048 pixels of each channel of one accepted line. ``context`` is a
 ``LineContext`` with the line's swath start and its three framing flags.
-``config`` is a ``Config`` with the values sampled when the line was accepted.
-``state`` is a ``LineState`` with the kept means, the solver state, whether
-the next line is means-only and the number of accepted lines. A fresh
+``config`` is a ``Config`` with the values sampled when the line was accepted,
+``swath_lines`` (``CONTROL`` bit 4) among them. ``state`` is a ``LineState``
+with the kept means, the solver state, whether the next line is means-only,
+the number of accepted lines (``line_count``) and the number that the next
+line gets unless it restarts the count (``line_number``). A fresh
 ``LineState()`` is the state after reset.
 
+A line that starts a swath and was accepted with ``swath_lines`` set is
+numbered 0. Every other line takes ``line_number``, and the next line's
+``line_number`` is the line's own number plus 1, modulo 2^16. While
+``swath_lines`` is never set, the number is therefore ``line_count`` modulo
+2^16, as in release 1.1, and after a clear of the bit the count goes on from
+the last number.
+
 The result is a ``LineResult`` with these fields.
 
 ============ =====================================================================
@@ -71,9 +80,11 @@ Entry ``t`` holds the inputs sampled by rising edge ``t``, named as the ports
 without ``_in``: ``rst_n``, ``trans_valid``, ``trans_line_start``,
 ``trans_swath_start``, ``trans_data``, the four ``refl_*`` values of the same
 names, ``fit_ready`` and ``config``, which is the configuration in force in
-the register file in that cycle. An entry may also hold ``read``, the name of
-a register whose read has its access cycle in that cycle. It returns
-``(outputs, final)``. ``outputs[t]`` holds the value of each output port in
+the register file in that cycle, that is after edge ``t``. A line whose first
+beat is in entry ``t`` takes the configuration of entry ``t``, so a write
+whose access cycle begins at edge ``k`` reaches the lines from entry ``k + 1``
+on. An entry may also hold ``read``, the name of a register whose read has its
+access cycle in that cycle. It returns ``(outputs, final)``. ``outputs[t]`` holds the value of each output port in
 cycle ``t``, that is after edge ``t``, under the port's name, and two keys
 that are not ports.
 
diff -ruN a/model/cuckoo_reg_model.py b/model/cuckoo_reg_model.py
--- a/model/cuckoo_reg_model.py
+++ b/model/cuckoo_reg_model.py
@@ -57,6 +57,7 @@ class Config:
     segment_enable: int = 0xFF
     shift_min: int = -7
     shift_max: int = 7
+    swath_lines: bool = False
 
 
 def reset_config(lag_count=9):
@@ -288,6 +289,7 @@ class LineState:
     solver: SolverState = SolverState()
     after_break: bool = True
     line_count: int = 0
+    line_number: int = 0
 
 
 @dataclass(frozen=True)
@@ -362,6 +364,9 @@ def process_line(trans_pixels, refl_pixels, context, config, state,
     offset_a, shear_a, clamped = apply_fit_clamp(solver.offset, solver.shear)
     refl_out = resample_line(refl_pixels, offset_a, shear_a)
 
+    # a swath start numbered from 0 when the line sampled SWATH_LINES set
+    number = 0 if context.swath_start and config.swath_lines else state.line_number
+
     # record and status
     flags = ((RECORD_VALID_DROP if context.valid_drop else 0)
              | (RECORD_EARLY_START if context.early_start else 0)
@@ -370,8 +375,7 @@ def process_line(trans_pixels, refl_pixels, context, config, state,
              | (RECORD_SWATH_START if context.swath_start else 0)
              | (RECORD_MEANS_ONLY if means_only else 0)
              | (RECORD_SOLVER_SAT if solver_saturated else 0))
-    record = FitRecord(solver.offset, solver.shear, state.line_count & 0xFFFF,
-                       mask, flags)
+    record = FitRecord(solver.offset, solver.shear, number, mask, flags)
     status = ((STATUS_VALID_DROP if context.valid_drop else 0)
               | (STATUS_EARLY_START if context.early_start else 0)
               | (STATUS_MARK_MISMATCH if context.mark_mismatch else 0)
@@ -382,7 +386,8 @@ def process_line(trans_pixels, refl_pixels, context, config, state,
 
     # kept means come only from lines that are not flagged
     new_state = replace(state, solver=solver, after_break=flagged,
-                        line_count=(state.line_count + 1) & WORD_MASK)
+                        line_count=(state.line_count + 1) & WORD_MASK,
+                        line_number=(number + 1) & 0xFFFF)
     if not flagged:
         new_state = replace(new_state,
                             trans_means=tuple(segment_means(trans_samples)),
@@ -654,6 +659,22 @@ def selftest():
     check('flagged line record', dropped.record, FitRecord(0, 0, 2, 0, RECORD_VALID_DROP))
     check('after flagged line', dropped.state.after_break, True)
 
+    # line numbers from the swath start
+    lines_on = replace(reset_config(), swath_lines=True)
+    swath = LineContext(swath_start=True)
+    numbers = []
+    state = dropped.state
+    for context, config in ((swath, lines_on), (LineContext(), lines_on), (swath, lines_on),
+                            (swath, reset_config()), (LineContext(), reset_config()),
+                            (LineContext(swath_start=True, valid_drop=True), lines_on)):
+        result = process_line(flat, flat, context, config, state)
+        numbers.append(result.record.line)
+        state = result.state
+    check('swath numbering', numbers, [0, 1, 0, 1, 2, 0])
+    check('absolute count kept', state.line_count, 9)
+    wrapped = process_line(flat, flat, LineContext(), lines_on, replace(state, line_number=0xFFFF))
+    check('number wrap', (wrapped.record.line, wrapped.state.line_number), (0xFFFF, 0))
+
     # cycle level
     idle = dict(rst_n=1, trans_valid=0, trans_line_start=0, trans_swath_start=0,
                 trans_data=0, refl_valid=0, refl_line_start=0, refl_swath_start=0,
diff -ruN a/rtl/cuckoo_reg.sv b/rtl/cuckoo_reg.sv
--- a/rtl/cuckoo_reg.sv
+++ b/rtl/cuckoo_reg.sv
@@ -45,6 +45,8 @@ module cuckoo_reg #(
     logic        cfg_core_rst_n;
 
     logic [3:0]   sample_shift;
+    logic         swath_lines;
+    logic         line_swath_lines;
     logic [7:0]   segment_enable;
     logic [7:0]   shift_min;
     logic [7:0]   shift_max;
@@ -125,6 +127,7 @@ module cuckoo_reg #(
         .refl_in_swath_start  (refl_in_swath_start),
         .refl_in_data         (refl_in_data),
         .sample_shift         (sample_shift),
+        .swath_lines          (swath_lines),
         .segment_enable       (segment_enable),
         .shift_min            (shift_min),
         .shift_max            (shift_max),
@@ -137,6 +140,7 @@ module cuckoo_reg #(
         .beat_swath           (beat_swath),
         .line_accept          (line_accept),
         .line_swath           (line_swath),
+        .line_swath_lines     (line_swath_lines),
         .line_means_only      (line_means_only),
         .line_end             (line_end),
         .line_flags           (line_flags),
@@ -159,6 +163,7 @@ module cuckoo_reg #(
         .scan_en           (scan_en),
         .line_accept       (line_accept),
         .line_swath        (line_swath),
+        .line_swath_lines  (line_swath_lines),
         .line_means_only   (line_means_only),
         .line_end          (line_end),
         .line_flags        (line_flags),
@@ -243,6 +248,7 @@ module cuckoo_reg #(
         .fit_last_shear       (last_shear),
         .fit_last_line        (last_line),
         .sample_shift         (sample_shift),
+        .swath_lines          (swath_lines),
         .segment_enable       (segment_enable),
         .shift_min            (shift_min),
         .shift_max            (shift_max),
diff -ruN a/rtl/line_framing.sv b/rtl/line_framing.sv
--- a/rtl/line_framing.sv
+++ b/rtl/line_framing.sv
@@ -12,6 +12,7 @@ module line_framing (
     input  logic [127:0] refl_in_data,
 
     input  logic [3:0]   sample_shift,
+    input  logic         swath_lines,
     input  logic [7:0]   segment_enable,
     input  logic [7:0]   shift_min,
     input  logic [7:0]   shift_max,
@@ -25,6 +26,7 @@ module line_framing (
     output logic [7:0]   tracked_index,
     output logic         tracked_means_only,
     output logic [3:0]   tracked_sample_shift,
+    output logic         tracked_swath_lines,
     output logic [7:0]   tracked_segment_enable,
     output logic [7:0]   tracked_shift_min,
     output logic [7:0]   tracked_shift_max,
@@ -128,6 +130,7 @@ module line_framing (
             tracked_means_only <= trans_swath_start || first_line || (|flags);
             tracked_swath <= trans_swath_start;
             tracked_sample_shift <= sample_shift;
+            tracked_swath_lines <= swath_lines;
             tracked_segment_enable <= segment_enable;
             tracked_shift_min <= shift_min;
             tracked_shift_max <= shift_max;
diff -ruN a/rtl/measure_path.sv b/rtl/measure_path.sv
--- a/rtl/measure_path.sv
+++ b/rtl/measure_path.sv
@@ -15,6 +15,7 @@ module measure_path #(
     input  logic [127:0] refl_in_data,
 
     input  logic [3:0]   sample_shift,
+    input  logic         swath_lines,
     input  logic [7:0]   segment_enable,
     input  logic [7:0]   shift_min,
     input  logic [16:0]  forget,
@@ -29,6 +30,7 @@ module measure_path #(
 
     output logic         line_accept,
     output logic         line_swath,
+    output logic         line_swath_lines,
     output logic         line_means_only,
 
     output logic         line_end,
@@ -92,6 +94,7 @@ module measure_path #(
         .refl_in_swath_start    (refl_in_swath_start),
         .refl_in_data           (refl_in_data),
         .sample_shift           (sample_shift),
+        .swath_lines            (swath_lines),
         .segment_enable         (segment_enable),
         .shift_min              (shift_min),
         .shift_max              (shift_max),
@@ -103,6 +106,7 @@ module measure_path #(
         .tracked_index          (tracked_index),
         .tracked_means_only     (tracked_means_only),
         .tracked_sample_shift   (tracked_sample_shift),
+        .tracked_swath_lines    (line_swath_lines),
         .tracked_segment_enable (tracked_segment_enable),
         .tracked_shift_min      (tracked_shift_min),
         .tracked_shift_max      (tracked_shift_max),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -27,6 +27,7 @@ module register_file #(
     input  logic [31:0] fit_last_line,
 
     output logic [3:0]  sample_shift,
+    output logic        swath_lines,
     output logic [7:0]  segment_enable,
     output logic [7:0]  shift_min,
     output logic [7:0]  shift_max,
@@ -90,12 +91,16 @@ module register_file #(
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             sample_shift   <= 4'd4;
+            swath_lines    <= 1'b0;
             segment_enable <= 8'hFF;
             shift_min      <= -SHIFT_LIMIT;
             shift_max      <= SHIFT_LIMIT;
         end else if (write) begin
             case (access_addr[7:2])
-                ADDR_CONTROL:   sample_shift   <= access_wdata[3:0];
+                ADDR_CONTROL: begin
+                    sample_shift <= access_wdata[3:0];
+                    swath_lines  <= access_wdata[4];
+                end
                 ADDR_SEGMENTS:  segment_enable <= access_wdata[7:0];
                 ADDR_SHIFT_MIN: shift_min      <= access_wdata[7:0];
                 ADDR_SHIFT_MAX: shift_max      <= access_wdata[7:0];
@@ -204,7 +209,7 @@ module register_file #(
         if (aligned) begin
             case (access_addr[7:2])
                 ADDR_ID:         access_rdata = ID_VALUE;
-                ADDR_CONTROL:    access_rdata = {28'd0, sample_shift};
+                ADDR_CONTROL:    access_rdata = {27'd0, swath_lines, sample_shift};
                 ADDR_FORGET:     access_rdata = {15'd0, forget};
                 ADDR_SEGMENTS:   access_rdata = {24'd0, segment_enable};
                 ADDR_SHIFT_MIN:  access_rdata = {{24{shift_min[7]}}, shift_min};
diff -ruN a/rtl/solver.sv b/rtl/solver.sv
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -5,6 +5,7 @@ module solver (
 
     input  logic        line_accept,
     input  logic        line_swath,
+    input  logic        line_swath_lines,
     input  logic        line_means_only,
     input  logic        line_end,
     input  logic [2:0]  line_flags,
@@ -107,6 +108,7 @@ module solver (
 
     // line context
     logic [15:0] line_count;
+    logic [15:0] line_number;
     logic [15:0] current_line;
     logic        current_swath;
     logic        current_means_only;
@@ -210,18 +212,20 @@ module solver (
     assign swath_reset   = first_segment && current_swath;
     assign restore       = line_end && |line_flags;
 
-    // line context
+    // line context: with SWATH_LINES sampled for the line, a swath's first line is numbered 0
+    assign line_number = (line_swath_lines && line_swath) ? 16'd0 : line_count;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             line_count <= '0;
         end else if (line_accept) begin
-            line_count <= line_count + 16'd1;
+            line_count <= line_number + 16'd1;
         end
     end
 
     always_ff @(posedge clk) begin
         if (line_accept) begin
-            current_line       <= line_count;
+            current_line       <= line_number;
             current_swath      <= line_swath;
             current_means_only <= line_means_only;
             line_lambda        <= forget;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,9 +10,10 @@ the writable registers, ``STATUS`` and the counters against the model's final
 values, and the fit registers against the model or against the run's list of
 fit records (see Fit record reads).
 
-The stimulus, the expected outputs and the fit record list of each run of
-release 1.1 are written by ``tests/cases/generate.py`` into
-``tests/cases/eco1/<run>/``, at 9 lanes. The generator builds
+The stimulus, the expected outputs and the fit record list of each run are
+written by ``tests/cases/generate.py`` at 9 lanes: the run that release 1.5
+adds into ``tests/cases/eco2/<run>/``, and with ``--release 1.1`` the runs of
+release 1.1 into ``tests/cases/eco1/<run>/``. The generator builds
 synthetic line pairs from a seed: the reflected line is the transmitted
 texture with its contrast inverted, moved by a known sub-pixel offset and
 shear (or by one shift per segment), with noise added. It runs the model on
@@ -20,9 +21,10 @@ every cycle and keeps the results beside the stimulus, so the bench needs
 neither Python nor DPI. Configuration writes that change line processing are
 issued in gaps that no accepted line start falls in, and the model is given
 the new value from the middle of that gap. Run ``python3
-tests/cases/generate.py`` after a change of the model or of the runs, and
-commit the files with it. A run of it into another folder (``--out``) gives
-the committed files byte for byte. The files of release 1.0, at 9, 7 and 11
+tests/cases/generate.py`` for each release after a change of the model or of
+the runs, and commit the files with it. A run of it into another folder
+(``--out``) gives the committed files byte for byte, those of release 1.1
+included, which the model and generator of release 1.5 leave unchanged. The files of release 1.0, at 9, 7 and 11
 lanes, stay in ``tests/cases/<run>/``, ``tests/cases/lanes_7`` and
 ``tests/cases/lanes_11``, and the generator no longer writes them.
 
@@ -35,7 +37,7 @@ The bench runs from the project's root. The run is chosen with
 ``+report_limit`` the number of mismatches printed in full.
 ``+expected=<folder>`` names the folder that holds the run folders with the
 expected outputs (``tests/cases`` by default, ``tests/cases/eco1`` for
-release 1.1). The stimulus is read from the run's folder there when it holds
+the runs of release 1.1, ``tests/cases/eco2`` for the run of release 1.5). The stimulus is read from the run's folder there when it holds
 a ``stim.hex``, and from ``tests/cases/<run>/`` otherwise. The last line is
 ``BENCH PASS`` or ``BENCH FAIL``.
 
@@ -52,7 +54,9 @@ before the last ``FIT_OFFSET`` read, and must give the capture of the
 Runs
 ----
 
-Every run is given ``+expected=tests/cases/eco1`` as well.
+The runs of release 1.1 are given ``+expected=tests/cases/eco1`` as well, and
+``swath_lines`` is given ``+expected=tests/cases/eco2``. The sign-off bench
+holds every run but ``gaps`` (see Runs of the sign-off bench).
 
 ==================================== ===================================================================
 plusargs                             what the run covers
@@ -86,7 +90,7 @@ plusargs                             what the run covers
                                      ``FIT_OFFSET`` read and the reads of its captured words; both
                                      resets together in mid-line at their minimum lengths
 ``+test=gaps +seed=5``               gaps of 0, 1 and 256 cycles and swath starts on both cycle
-                                     parities
+                                     parities (``make eco2-regression`` only)
 ``+test=framing +seed=6``            valid drop, early line start (also with valid low), each mark
                                      mismatch at the first, a middle and the last beat, errors outside
                                      lines; a valid drop at beat 240 and from beat 200 on lines with a
@@ -112,6 +116,10 @@ plusargs                             what the run covers
 ``+test=p_bound +seed=12``           44 lines with segment 4 alone at forgetting factor 0.98, past the
                                      point where P reaches its bound; back-to-back fit reads over 43
                                      of the lines, with the ``fit pairs`` line
+``+test=swath_lines +seed=13``       line numbers from the swath start (``CONTROL`` bit 4,
+                                     ``SWATH_LINES``), with ``CONTROL`` writes at planned access
+                                     cycles; the cases are listed under Line numbers from the swath
+                                     start
 ==================================== ===================================================================
 
 Fit record reads
@@ -178,6 +186,111 @@ earlier capture, and a read whose ``cfg_ack`` rose must have captured and
 returned the record's offset. The run prints ``fit cuts`` with the number of
 cut reads that captured.
 
+Line numbers from the swath start
+---------------------------------
+
+The ``swath_lines`` run covers ``CONTROL`` bit 4 (``SWATH_LINES``) of release
+1.5. Every record is compared at ``fit_data`` and in the fit record list
+against the model, so each line number is checked, and the bench's copy of
+``CONTROL`` holds bits 0 to 4 for the read-back. The parts of the run follow
+one another in this order.
+
+==================== ==========================================================================
+part                 stimulus and expected numbers
+==================== ==========================================================================
+read-back            ``CONTROL`` read at reset (0x04), then written with 0x1F, 0xFFFFFFE0,
+                     0x10 and 0x04, each read back
+bit clear            a swath start, two lines, a gap of 256 cycles, a swath start and a line,
+                     numbered 0 to 4 as in release 1.4
+bit set              a swath start and three lines (0, 1, 2, 3), then three swath starts back
+                     to back and a line (0, 0, 0, 1)
+marks                a line whose reflected swath mark alone is set at its first beat (a mark
+                     mismatch, no swath start), and a line with a line start and swath mark
+                     on beat 90 (an early start that is not accepted); neither restarts the count
+flagged swath starts a swath start with a valid drop, with an early line start and with its
+                     reflected swath mark clear, each numbered 0 and followed by a means-only
+                     line numbered 1
+planned writes       ten ``CONTROL`` writes alternating between 0x03 and 0x15, whose access
+                     cycles are one before to three after the acceptance cycle of a swath
+                     start, then of an ordinary line (below)
+clear                the bit set, a swath start and two lines, the bit cleared, two lines and
+                     a swath start (0 to 5), then ``LINE_COUNT`` read in a gap (the absolute
+                     count)
+dropped record       ``fit_ready`` low until two records fill the queue and a swath start's
+                     record is dropped; the next line carries 1 and bit 94, and ``FIT_OFFSET``,
+                     ``FIT_LINE`` and ``FIT_SHEAR`` read between the two records give the
+                     dropped one
+``rst_n``            32 cycles in mid-line with the bit set; the lines after it are numbered
+                     0 and 1, a swath start after them 2, and ``CONTROL`` reads 0x04
+``cfg_rst_n``        4 ``cfg_clk`` cycles in mid-traffic with the bit set; ``CONTROL`` still
+                     reads 0x14, and the next swath start is numbered 0
+cut writes           a ``CONTROL`` write of 0x03 over 0x14 cut by ``cfg_rst_n`` at steps 0 to
+                     8, each read back as one of the two words, then 0x14 written again
+==================== ==========================================================================
+
+In the bench's count, a line whose first beat is entry ``t`` of the
+stimulus has ``t`` as its acceptance cycle, and it samples its configuration
+at the edge that ends that cycle. A write whose access cycle is ``t - 1``
+applies to the line, and one whose access cycle is ``t`` to ``t + 3`` applies
+from the next line. The planned writes must land in the cycle that the
+generator chose, so the generator computes their access cycles from the
+bench's clocks for the run's seed. The bench's time precision is 1 ps, so
+``clk`` has a half period of 533 ps at both 1.066667 ns and the 1.06667 ns
+that sign-off passes, and the ``cfg_clk`` edges follow from the seed's phase.
+The bench raises ``cfg_req`` at the first ``cfg_clk`` falling edge at which
+its cycle count has reached the command's cycle, and the access cycle begins
+at the second rising ``clk`` edge after the ``cfg_clk`` edge that samples the
+request. The generator moves a command by a cycle where two of these edges
+would coincide, places the line start from the computed access cycle, and
+gives the model the new value from the cycle after the access. The bench
+measures the access cycle of each planned write, fails when it differs from
+the planned one, and prints ``planned writes`` with their count. The
+``swath_lines`` run fails without planned writes.
+
+The planned writes change both fields. A swath start is means-only, so the
+``SAMPLE_SHIFT`` that it samples changes none of its outputs, and at a swath
+start the planned writes show the ``SWATH_LINES`` half alone. The same
+offsets before an ordinary line show the ``SAMPLE_SHIFT`` half in its fit and
+resampled output, and the cut writes show that both fields change together.
+
+Runs of the sign-off bench
+--------------------------
+
+The sign-off bench holds at most twelve runs, and release 1.5 adds
+``swath_lines`` to the twelve of release 1.1, so ``gaps`` leaves it.
+``make eco2-regression`` still runs all thirteen in the simulator, on the
+patched copy's RTL. The choice rests on the sign-off of ECO 2
+(``build/eco2/signoff/function``), whose 50 mutants were each run against
+all thirteen runs, and on its coverage, repeated with each run of release 1.1
+left out in turn.
+
+========================================== ===================================================
+run left out                               what the sign-off bench loses
+========================================== ===================================================
+``gaps``                                   nothing: 98.97% of lines and 97.26% of branches as
+                                           with all thirteen, and each of the 36 mutants that
+                                           it catches is caught by at least 8 other runs
+``workload``, ``framing``, ``p_bound``     nothing in coverage or mutants either, but each
+                                           holds what no other run does: the workload figures
+                                           and sustained fit reads, the framing errors, the P
+                                           bound
+``port_reset``                             no coverage or mutant, but the ``cfg_rst_n`` steps
+                                           of a transfer; each of its mutants is caught by at
+                                           least 5 other runs
+``configuration``, ``saturation``,         no coverage, but mutants then left to a single
+``fit_queue``, ``lags``                    run: 0 and 5 (``configuration`` and ``saturation``
+                                           catch both), 11 (``fit_queue`` and
+                                           ``swath_lines``), 16 (``lags`` and ``extremes``)
+``core_reset``                             98.79% of lines and 97.01% of branches
+``registers``                              98.88% of lines and 96.76% of branches, and mutant
+                                           109 is then caught by ``swath_lines`` alone
+``extremes``                               98.62% of lines and 96.76% of branches, and mutant
+                                           24, which no other run catches
+========================================== ===================================================
+
+``swath_lines`` holds what ``gaps`` was written for: gaps of 0, 1 and 256
+cycles and swath starts on both cycle parities.
+
 Other lane counts
 -----------------
 
@@ -190,12 +303,12 @@ are in ``tests/cases/lanes_7`` and ``tests/cases/lanes_11``, and their
 stimulus is read from ``tests/cases/<run>/``. They are those of release 1.0,
 which have no fit record list, so this bench fails on them.
 
-The sign-off bench runs the 12 runs at 9 lanes with
-``+expected=tests/cases/eco1``. ``make check-lanes``, one of the project's own
+The sign-off bench runs eleven runs of release 1.1 and ``swath_lines`` at 9
+lanes. ``make check-lanes``, one of the project's own
 checks, runs all 12 at 7 and at 11 lanes, each lane count built in its own
 folder, with a parameter override and the matching ``+expected`` folder. ``make check-lanes-bad`` runs the
 ``lags`` run at 11 lanes against the 9-lane expected outputs and requires it
-to fail.
+to fail. ``swath_lines`` has no expected outputs at 7 or 11 lanes.
 
 Not covered
 -----------
@@ -213,6 +326,17 @@ phase. The specification gives bit 94 for a record in the queue, and for a
 dropped record the bench expects ``FIT_LINE`` to carry bit 94 as the record
 would have had it in the queue.
 
+The number is not run to its 16-bit wrap after a swath start: that takes
+65,536 lines, 16.8 million cycles, which at the sign-off simulator's speed on
+this bench (about 70,000 cycles a second) is some four minutes, far over the
+bench's budget, and far longer still in the model. The model's self-test
+covers the wrap. The planned writes hold for ``+seed=13`` and a ``clk`` half
+period of 533 ps; at another seed or period they land in other cycles and the
+run fails. ``SAMPLE_SHIFT`` taken by a swath start is not observable, as
+above. The ``registers`` run of release 1.1 sets bit 4 with its write of
+0xFFFFFFFF to ``CONTROL``, but accepts no line before the bit is cleared, so
+its files are those of release 1.1 unchanged.
+
 At 11 lanes a fault in the outer lanes (lags of plus and minus 5 samples,
 which reach two beats from the current one) that keeps them below the peak
 shows at the outputs only where a peak at plus or minus 4 takes them as its
diff -ruN a/tb/cuckoo_reg_tb.sv b/tb/cuckoo_reg_tb.sv
--- a/tb/cuckoo_reg_tb.sv
+++ b/tb/cuckoo_reg_tb.sv
@@ -452,7 +452,7 @@ module cuckoo_reg_tb #(
     function automatic logic [31:0] register_value(input logic [7:0] address,
                                                    input logic [31:0] data);
         case (address)
-            8'h04: return {28'd0, data[3:0]};
+            8'h04: return {27'd0, data[4:0]};
             8'h08: begin
                 if (data < 32'h8000) begin
                     return 32'h8000;
@@ -953,6 +953,24 @@ module cuckoo_reg_tb #(
         end
     endtask
 
+    // a write planned by the generator for a known access cycle, from which it placed the lines
+    // around it; any other access cycle leaves those lines untested, so it fails
+    int planned_writes = 0;
+
+    task automatic planned_write(input logic [7:0] address, input logic [31:0] data,
+                                 input int unsigned planned);
+        logic [31:0] value;
+        int count;
+        bit cut;
+        count = access_count;
+        transfer(1'b1, address, data, -1, value, cut);
+        planned_writes++;
+        if (access_count != count + 1 || access_uncertain || access_cycle != planned) begin
+            fail($sformatf("write of %08h to %02h planned for access cycle %0d, found %0d%s", data,
+                           address, planned, access_cycle, access_uncertain ? " or the one before" : ""));
+        end
+    endtask
+
     // commands
     bit commands_done = 1'b0;
 
@@ -1018,7 +1036,11 @@ module cuckoo_reg_tb #(
                     fit_cut(int'(argument), expect_value);
                 end
                 OP_WRITE: begin
-                    transfer(1'b1, address, data, -1, value, cut);
+                    if (flags[3]) begin
+                        planned_write(address, data, expect_value);
+                    end else begin
+                        transfer(1'b1, address, data, -1, value, cut);
+                    end
                 end
                 OP_CFG_RESET: begin
                     port_reset(int'(argument));
@@ -1093,7 +1115,8 @@ module cuckoo_reg_tb #(
         $display("FIGURE cycles %0d", cycle);
     endtask
 
-    // the workload run must hold the sustained reads, and the fit queue run both edge cases
+    // the workload run must hold the sustained reads, the fit queue run both edge cases, and the
+    // swath_lines run its planned writes
     task automatic report_fit_reads();
         if (fit_pairs > 0) begin
             $display("fit pairs: %0d back-to-back FIT_OFFSET/FIT_SHEAR pairs, %0d with a record written or dropped between their access cycles (%0.1f%%)",
@@ -1112,6 +1135,13 @@ module cuckoo_reg_tb #(
             $display("fit cuts: %0d FIT_OFFSET reads cut by cfg_rst_n, %0d of them captured",
                      fit_cuts, cuts_captured);
         end
+        if (planned_writes > 0 || test == "swath_lines") begin
+            $display("planned writes: %0d, each in its planned access cycle unless a mismatch says otherwise",
+                     planned_writes);
+        end
+        if (test == "swath_lines" && planned_writes == 0) begin
+            fail("no write at a planned access cycle in the swath_lines run");
+        end
     endtask
 
     // watchdog
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
-"""Writes the stimulus, the expected outputs and the fit record list of each bench run of release
-1.1 into tests/cases/eco1/<run>/, at 9 lanes."""
+"""Writes the stimulus, the expected outputs and the fit record list of each new bench run of release
+1.5 into tests/cases/eco2/<run>/, or with --release 1.1 those of the runs of release 1.1 into
+tests/cases/eco1/<run>/, at 9 lanes."""
 
 import argparse
 import importlib.util
@@ -31,6 +32,7 @@ def reset_fields(lanes):
         "segment_enable": 0xFF,
         "shift_min": -(lanes - 2),
         "shift_max": lanes - 2,
+        "swath_lines": False,
     }
 
 
@@ -38,12 +40,12 @@ def reset_words(lanes):
     return {0x04: 4, 0x08: 0xFAE1, 0x0C: 0xFF, 0x10: -(lanes - 2) & 0xFF, 0x14: lanes - 2}
 
 
-FIELD_OF_ADDRESS = {
-    0x04: "sample_shift",
-    0x08: "forget",
-    0x0C: "segment_enable",
-    0x10: "shift_min",
-    0x14: "shift_max",
+FIELDS_OF_ADDRESS = {
+    0x04: ("sample_shift", "swath_lines"),
+    0x08: ("forget",),
+    0x0C: ("segment_enable",),
+    0x10: ("shift_min",),
+    0x14: ("shift_max",),
 }
 MODEL_REGISTERS = {
     0x18: "STATUS",
@@ -68,6 +70,7 @@ OP_FIT_CUT = 8
 FLAG_EXPECT = 1
 FLAG_TIMED = 2
 FLAG_EITHER = 4
+FLAG_PLANNED = 8
 
 # kinds of the record list
 RECORD_WRITTEN = 0
@@ -82,10 +85,18 @@ FORGET_WINDOW = 130
 
 IDLE_PATTERN = int("a5c3" * 8, 16)
 
+# the bench's clocks in ps; its time precision is 1 ps, so the clk half period is 533 ps both at
+# the bench's default of 1.066667 ns and at the 1.06667 ns that sign-off passes
+CLOCK_START_PS = 1
+CLK_HALF_PS = 533
+CFG_PERIOD_PS = 5000
+
 
 def field_value(field, word):
     if field == "sample_shift":
         return word & 0xF
+    if field == "swath_lines":
+        return bool(word >> 4 & 1)
     if field == "forget":
         return min(max(word & 0xFFFFFFFF, 0x8000), 0x10000)
     if field == "segment_enable":
@@ -135,9 +146,41 @@ def image_pair(rng, offset=0.0, shear=0.0, segment_shifts=None, amplitude=90.0,
     return pack_beats(trans), pack_beats(refl)
 
 
+class BenchClocks:
+    """The bench's clk and cfg_clk edges for a seed, from which the access cycle of a request that
+    the bench raises when idle is known to the cycle."""
+
+    def __init__(self, seed):
+        phase = 0.41 + 1.913 * seed
+        while phase >= 5.0:
+            phase -= 5.0
+        self.cfg_start = CLOCK_START_PS + round(phase * 1000)
+
+    def count_before(self, time):
+        """The bench's cycle count just before a time: the clk falling edges before it."""
+        return max(0, (time - CLOCK_START_PS - 1) // (2 * CLK_HALF_PS))
+
+    def access_cycle(self, when):
+        """The access cycle of a request issued for cycle when: cfg_req rises at the first cfg_clk
+        falling edge at which the bench's cycle count has reached when, and the access cycle
+        begins at the second rising clk edge after the cfg_clk edge that samples it. None when
+        two of these edges coincide, where the order of events decides."""
+        fall = self.cfg_start + CFG_PERIOD_PS
+        while self.count_before(fall + 1) < when:
+            fall += CFG_PERIOD_PS
+        if self.count_before(fall) < when:
+            return None
+        sample = fall + CFG_PERIOD_PS // 2
+        if (sample - CLOCK_START_PS - CLK_HALF_PS) % (2 * CLK_HALF_PS) == 0:
+            return None
+        first = (sample - CLOCK_START_PS - CLK_HALF_PS) // (2 * CLK_HALF_PS) + 1
+        return first + 1
+
+
 class Case:
     def __init__(self, name, seed, lanes, ready=None):
         self.name = name
+        self.clocks = BenchClocks(seed)
         self.lanes = lanes
         self.defaults = reset_fields(lanes)
         self.default_words = reset_words(lanes)
@@ -222,27 +265,51 @@ class Case:
 
     def write(self, address, data):
         """A write that changes line processing, placed in a gap that no line start falls in."""
-        field = FIELD_OF_ADDRESS.get(address)
         forget = address == 0x08
         length = FORGET_ACCESS_CYCLES if forget else ACCESS_CYCLES
         if self.command_free > self.now:
             self.idle(self.command_free - self.now)
         start = self.command(OP_WRITE, address, data, timed=True, length=length)
         window = FORGET_WINDOW if forget else WRITE_WINDOW
-        if field is not None:
+        for field in FIELDS_OF_ADDRESS.get(address, ()):
             self.config_events.append((start + window // 2, field, field_value(field, data)))
         self.blackouts.append((start, start + window))
         self.idle(window)
 
     def write_during(self, address, data, cycle):
         """A write issued inside a line, which the line must not see and the next line must."""
-        field = FIELD_OF_ADDRESS[address]
         window = FORGET_WINDOW if address == 0x08 else WRITE_WINDOW
         start = self.command(OP_WRITE, address, data, cycle=cycle, timed=True,
                              length=FORGET_ACCESS_CYCLES if address == 0x08 else ACCESS_CYCLES)
-        self.config_events.append((start + window // 2, field, field_value(field, data)))
+        for field in FIELDS_OF_ADDRESS[address]:
+            self.config_events.append((start + window // 2, field, field_value(field, data)))
         self.blackouts.append((start, start + window))
 
+    def planned_write(self, address, data, lead=8):
+        """A write whose access cycle is known from the bench's clocks, issued once the port is idle
+        and at least lead cycles from now. The bench fails when the access falls in another cycle.
+        Returns the access cycle; the written fields are in force from the cycle after it."""
+        self.wait_commands()
+        when = self.now + lead
+        while self.clocks.access_cycle(when) is None:
+            when += 1
+        access = self.clocks.access_cycle(when)
+        self.command(OP_WRITE, address, data, cycle=when, timed=True)
+        self.commands[-1][4] |= FLAG_PLANNED
+        self.commands[-1][6] = access
+        for field in FIELDS_OF_ADDRESS[address]:
+            self.config_events.append((access + 1, field, field_value(field, data)))
+        return access
+
+    def counter_read(self, address):
+        """A read of a counter that the model gives, in a window that no line start falls in."""
+        self.wait_commands()
+        start = self.now
+        self.model_reads.append(len(self.commands))
+        self.command(OP_READ, address, timed=True)
+        self.uncertain(start, start + ACCESS_CYCLES)
+        self.idle(ACCESS_CYCLES)
+
     def read(self, address, expect=None, cycle=None):
         if expect is None and address in FIT_REGISTERS:
             self.model_read(address, cycle)
@@ -960,9 +1027,137 @@ def case_covariance_bound(lanes):
     return case
 
 
-CASES = [case_workload, case_registers, case_core_reset, case_port_reset, case_gaps,
-         case_framing, case_configuration, case_saturation, case_fit_queue, case_extremes,
-         case_lags, case_covariance_bound]
+def case_swath_lines(lanes):
+    """Line numbers from the swath start (CONTROL bit 4, SWATH_LINES): swath starts with the bit set
+    and clear, back to back and in flagged lines, CONTROL writes at planned cycles around a line's
+    acceptance, a clear of the bit, a dropped record, and each reset alone."""
+    case = Case("swath_lines", 13, lanes)
+    case.power_up()
+    shift = (1.3, -0.6)
+
+    def lines(count, **marks):
+        starts = [case.line(image_pair(case.rng, *shift), **marks) for _ in range(count)]
+        return starts[0]
+
+    # read-back of bit 4 beside SAMPLE_SHIFT, and of the bits above it, which read 0
+    case.read(0x04)
+    for data in (0x1F, 0xFFFFFFE0, 0x10, 0x04):
+        case.write(0x04, data)
+        case.read(0x04)
+
+    # the bit clear, as in release 1.4, with a swath start after a gap of 256 cycles
+    lines(1, swath=True)
+    lines(2)
+    case.idle(256)
+    lines(1, swath=True)
+    lines(1)
+
+    # the bit set: a swath start and ordinary lines, then three swath starts back to back
+    case.write(0x04, 0x14)
+    lines(1, swath=True)
+    lines(3)
+    case.idle(1)
+    lines(3, swath=True)
+    lines(1)
+
+    # a reflected swath mark alone is a mark mismatch and no swath start, and neither is a swath
+    # mark on a line start inside an accepted line
+    lines(1, mismatch=((0, 2),))
+    start = lines(1, early={90})
+    for mark in ("trans_swath_start", "refl_swath_start"):
+        case.cycles[start + 90][mark] = 1
+    lines(1)
+
+    # swath starts in flagged lines, each followed by a means-only line
+    lines(1, swath=True, drop={37})
+    lines(1)
+    lines(1, swath=True, early={90})
+    lines(1)
+    lines(1, swath=True, mismatch=((0, 2),))
+    lines(1)
+
+    # CONTROL writes whose access cycle is each cycle from one before to three after the
+    # acceptance cycle of a swath start, and then of an ordinary line; each write changes both
+    # fields, so the numbers show which SWATH_LINES a swath start took, and the fits which
+    # SAMPLE_SHIFT an ordinary line took
+    control = 0x14
+    for swath in (True, False):
+        for offset in (-1, 0, 1, 2, 3):
+            control = 0x03 if control & 0x10 else 0x15
+            access = case.planned_write(0x04, control)
+            if access - offset < case.now:
+                raise SystemExit(f"{case.name}: the line for access cycle {access} would start "
+                                 "in the past")
+            case.idle(access - offset - case.now)
+            lines(1, swath=swath)
+            lines(1)
+
+    # set, swath start, clear: the lines after the clear go on from the last number, and
+    # LINE_COUNT stays the count of every accepted line
+    case.write(0x04, 0x14)
+    lines(1, swath=True)
+    lines(2)
+    case.write(0x04, 0x04)
+    lines(2)
+    lines(1, swath=True)
+    lines(1)
+    case.counter_read(0x1C)
+
+    # a swath start whose record is dropped at a full queue, and its line word read after the drop
+    case.write(0x04, 0x14)
+    first = lines(2)
+    dropped = lines(1, swath=True)
+    lines(1)
+    stall = range(first + FIT_DELAY - 8, dropped + FIT_DELAY + 4)
+    case.model_read(0x28, cycle=dropped + FIT_DELAY + 8)
+    case.model_read(0x30)
+    case.model_read(0x2C)
+    case.wait_commands()
+
+    # rst_n alone in mid-line with the bit set clears the bit and the numbering
+    lines(1, swath=True)
+    lines(1)
+    start = lines(1)
+    case.reset_pulse(start + 100, 32)
+    del case.cycles[start + 132:]
+    case.idle(4)
+    lines(2)
+    lines(1, swath=True)
+    lines(1)
+    case.read(0x04)
+
+    # cfg_rst_n alone with the bit set, in mid-traffic, changes neither the bit nor the numbering
+    case.write(0x04, 0x14)
+    first = lines(1, swath=True)
+    case.command(OP_CFG_RESET, arg=4, cycle=first + 300, timed=True)
+    case.command(OP_READ, 0x04, cycle=first + 300)
+    lines(3)
+    lines(1, swath=True)
+    lines(1)
+
+    # CONTROL writes cut by cfg_rst_n at each step, which change both fields or neither
+    for step in range(9):
+        case.wait_commands()
+        issue = case.now
+        case.command(OP_WRITE_CUT, 0x04, 0x03, arg=step, length=ACCESS_CYCLES * 3)
+        case.wait_commands()
+        case.uncertain(issue, case.now)
+        case.write(0x04, 0x14)
+    lines(1, swath=True)
+    lines(1)
+    case.finish()
+
+    for cycle in stall:
+        case.cycles[cycle]["fit_ready"] = 0
+    return case
+
+
+CASES_1_1 = [case_workload, case_registers, case_core_reset, case_port_reset, case_gaps,
+             case_framing, case_configuration, case_saturation, case_fit_queue, case_extremes,
+             case_lags, case_covariance_bound]
+CASES_1_5 = [case_swath_lines]
+CASES = {"1.1": CASES_1_1, "1.5": CASES_1_5}
+FOLDERS = {"1.1": "eco1", "1.5": "eco2"}
 
 
 def load_model(path):
@@ -974,22 +1169,27 @@ def load_model(path):
 
 def main():
     parser = argparse.ArgumentParser(description="stimulus and expected outputs of the bench runs")
-    parser.add_argument("runs", nargs="*", help="runs to write, all when none is named")
-    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "eco1")
+    parser.add_argument("runs", nargs="*", help="runs to write, all of the release when none is named")
+    parser.add_argument("--release", choices=sorted(CASES), default="1.5",
+                        help="1.5 for the new runs of release 1.5, 1.1 for the runs of release 1.1")
+    parser.add_argument("--out", type=Path, help="folder of the run folders, tests/cases/eco2 or "
+                        "tests/cases/eco1 by default")
     parser.add_argument("--model", type=Path, default=MODEL)
     options = parser.parse_args()
-    names = [make(SIGNOFF_LAG_COUNT).name for make in CASES]
+    cases = CASES[options.release]
+    out = options.out or ROOT / "tests" / "cases" / FOLDERS[options.release]
+    names = [make(SIGNOFF_LAG_COUNT).name for make in cases]
     unknown = sorted(set(options.runs) - set(names))
     if unknown:
-        raise SystemExit(f"no run named {', '.join(unknown)}")
+        raise SystemExit(f"no run named {', '.join(unknown)} in release {options.release}")
     model = load_model(options.model)
 
-    for make in CASES:
+    for make in cases:
         case = make(SIGNOFF_LAG_COUNT)
         if options.runs and case.name not in options.runs:
             continue
         check_blackouts(case)
-        folder = options.out / case.name
+        folder = out / case.name
         folder.mkdir(parents=True, exist_ok=True)
         (folder / "stim.hex").write_text(stimulus_text(case))
         outputs, final, records = run_model(model, case)
