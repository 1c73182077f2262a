--- a/designs/je_slice.json
+++ b/designs/je_slice.json
@@ -87,7 +87,7 @@
       "+test=reload",
       "+test=release +seed=4",
       "+test=framing",
-      "+test=registers,screen_overlap,screen_thresholds,screen_halves,screen_drain",
+      "+test=registers,screen_overlap,screen_thresholds,screen_halves,screen_drain,flag_values,flag_reset",
       "+test=random +case=mixed +seed=5"
     ]
   },
--- a/designs/je_top.json
+++ b/designs/je_top.json
@@ -98,7 +98,7 @@
       "+test=reload",
       "+test=release +seed=4",
       "+test=framing",
-      "+test=registers,screen_overlap,screen_thresholds,screen_halves,screen_drain",
+      "+test=registers,screen_overlap,screen_thresholds,screen_halves,screen_drain,flag_values,flag_reset",
       "+test=random +case=mixed +seed=5"
     ]
   },
--- a/model/README.rst
+++ b/model/README.rst
@@ -87,6 +87,14 @@
 base revision does, and the case generator uses it to check that every
 screening case has results that differ from those of the base.
 
+Each product also carries ``flag``, true when its add gives an infinity
+or a NaN, and ``PairResult.flag`` is true when a product's add or a fold
+add of the pair does, which sets the sticky FP64 flag of the slice that
+contracts the pair. Which slice takes a pair is not modelled, so
+``engine.flag`` stands for the flags of all six slices together: it is
+set by any such pair and cleared by ``reset()`` and by ``clear_flag()``,
+the model of ``clear_counters``.
+
 .. list-table:: Result fields
    :header-rows: 1
 
--- a/model/engine.py
+++ b/model/engine.py
@@ -121,11 +121,16 @@
 
     def reset(self):
         """Core reset: batches and queued work are lost, the Boys table is kept."""
+        self.flag = False
         self.batch = None
         self.batches = 0
         self.packet = []
         self.discarding = False
 
+    def clear_flag(self):
+        """config_clear, sent by clear_counters, clears the sticky FP64 flag of every slice."""
+        self.flag = False
+
     def run(self, items):
         for beat in flatten(items):
             self.beat(beat)
@@ -231,6 +236,7 @@
         threshold = batch.threshold if self.screening else 0
         result = contract_pair(pair, batch.kets, self.table, self.lanes, header=header_value, e_words=words[3:], threshold=threshold)
         self.result.quartets += result.contracted
+        self.flag = self.flag or result.flag
         beats, elements = return_to_beats(result.return_words)
         self.result.pairs.append(PairOutput(pair_id, header.la, header.lb, batch.number, batch.kets, self.table, result, result.return_words, elements, beats, threshold))
 
--- a/model/slice.py
+++ b/model/slice.py
@@ -225,6 +225,7 @@
     sum_before: int
     sum_after: int
     screened: bool = False
+    flag: bool = False
 
 
 @dataclass
@@ -238,22 +239,41 @@
     J: List[int]
     header: int
     return_words: List[int]
+    fold_flag: bool = False
 
     @property
     def contracted(self):
         return sum(1 for item in self.quartets if item is not None)
 
+    @property
+    def flag(self):
+        """Whether the pair sets the sticky FP64 flag of the slice that contracts it."""
+        return self.fold_flag or any(item.flag for item in self.products)
+
 
 def screened(density, threshold):
     """A density is screened when its biased FP32 exponent is below the threshold, unsigned."""
     return (density >> 23) & 0xFF < threshold
 
 
-def fold(sums):
+def sets_flag(bits):
+    """An FP64 add whose result has an all-ones exponent (infinity or NaN) sets the sticky flag."""
+    return (bits >> 52) & 0x7FF == 0x7FF
+
+
+def fold_adds(sums):
+    """Results of the fold adds of one bra term in order. The first sum is taken as it is, without an add."""
+    results = []
     total = sums[0]
     for value in sums[1:]:
         total = add64(total, value)
-    return total
+        results.append(total)
+    return results
+
+
+def fold(sums):
+    adds = fold_adds(sums)
+    return adds[-1] if adds else sums[0]
 
 
 def contract_pair(pair, kets, table, lanes=None, header=None, e_words=None, threshold=0):
@@ -282,14 +302,16 @@
                 # a screened product keeps its place in the deal but makes no add
                 if not skip:
                     partial[b][r] = add64(before, f32_to_f64(value))
-                products.append(Product(number, b, k, kappa, r, term, item.R[term], ket.densities[k], value, before, partial[b][r], skip))
+                flag = not skip and sets_flag(partial[b][r])
+                products.append(Product(number, b, k, kappa, r, term, item.R[term], ket.densities[k], value, before, partial[b][r], skip, flag))
             kappa += 1
 
     J = [fold(partial[b]) for b in range(bra_terms)]
+    fold_flag = any(sets_flag(value) for b in range(bra_terms) for value in fold_adds(partial[b]))
 
     # the return repeats the header and E words as received
     if header is None:
         header = header_word(bra_pair_header(pair))
     if e_words is None:
         e_words = pack_values(pair.e_values)
-    return PairResult(pair, lanes, sums, quartets, products, partial, J, header, [header] + J + list(e_words))
+    return PairResult(pair, lanes, sums, quartets, products, partial, J, header, [header] + J + list(e_words), fold_flag)
--- a/tb/je_tb.sv
+++ b/tb/je_tb.sv
@@ -17,13 +17,17 @@
   localparam logic [31:0] PAIR_DONE = 32'h1;
   localparam logic [31:0] FRAMING_ERROR = 32'h2;
   localparam logic [31:0] TABLE_LOADED = 32'h4;
+  localparam logic [31:0] FP64_FLAG = 32'h8;
+
+  localparam int CLEAR_BEFORE = 1;
+  localparam int CLEAR_WHEN_SET = 2;
 
   // one quartet of L = 4 every 50 cycles at two lanes, scaling with the lanes
   localparam int QUARTET_LANE_CYCLES = 100;
 
   localparam int SEGMENTS = 16;
   localparam int EXTRA_BASE = 8 + 8 * SEGMENTS;
-  localparam int EXTRA_WORDS = 2;
+  localparam int EXTRA_WORDS = 4;
   localparam int INFO_WORDS = EXTRA_BASE + EXTRA_WORDS * SEGMENTS;
   localparam int SCAN_CHAINS = TOP_SCAN_CHAINS;
 
@@ -192,6 +196,11 @@
   logic [31:0] info [INFO_WORDS];
   int pair_base = 0;
   int beat_base = 0;
+
+  // pairs of the case that set the flag, and the first segment whose pairs count since the last clear
+  int case_flagged = 0;
+  int flag_segment = 0;
+  int cleared_slice = 0;
   int figure_cycles = 0;
 
   // reporting and waiting
@@ -270,7 +279,8 @@
     return int'(info[8 + 8 * segment + field]);
   endfunction
 
-  // 0: beats from the segment's start to the end of its first ket batch, 1: pairs with a screened product
+  // 0: beats from the segment's start to the end of its first ket batch, 1: pairs with a screened
+  // product, 2: pairs that leave the sticky flag set, 3: when the bench clears the flag
   function automatic int segment_extra(input int segment, input int field);
     return int'(info[EXTRA_BASE + EXTRA_WORDS * segment + field]);
   endfunction
@@ -294,6 +304,10 @@
                      case_name, info[7], LANES));
       finish_bench();
     end
+    case_flagged = 0;
+    for (int segment = 0; segment < int'(info[3]); segment++) begin
+      case_flagged += segment_extra(segment, 2);
+    end
     u_source.load({folder, "stream.hex"}, int'(info[0]));
     u_sink.load({folder, "expected.hex"}, int'(info[1]), {folder, "pairs.hex"}, int'(info[2]));
     note($sformatf("case %s: %0d input beats, %0d output beats, %0d pairs in %0d segments",
@@ -313,6 +327,7 @@
     step(12);
     pair_base = u_sink.pairs_done;
     beat_base = u_source.accepted;
+    flag_segment = 0;
   endtask
 
   task automatic enable(input logic [31:0] irq_mask);
@@ -391,11 +406,19 @@
     beat_base = u_source.accepted;
   endtask
 
+  // a case in which no pair sets the flag must never show it
+  task automatic check_flag_read(input int slice, input logic [31:0] data, input string what);
+    if (case_flagged == 0 && data[3] !== 1'b0) begin
+      fail($sformatf("%s: SLICE_STATUS%0d reads %08h, with the FP64 flag set by no pair of the case", what, slice, data));
+    end
+  endtask
+
   task automatic quartet_total(output int total);
     logic [31:0] data;
     total = 0;
     for (int i = 0; i < SLICES; i++) begin
       read(SLICE_STATUS + 12'(4 * i), data);
+      check_flag_read(i, data, "quartet count");
       total += int'(data[31:8]);
     end
   endtask
@@ -410,16 +433,31 @@
 
   // the buffer of the last batch is never closed, so it stays in use
   task automatic check_buffers(input int segment, input string what);
-    check_slices_idle(2'(segment_word(segment, 5)), what);
+    int flagged = 0;
+    for (int s = flag_segment; s <= segment; s++) begin
+      flagged += segment_extra(s, 2);
+    end
+    check_slices_idle(2'(segment_word(segment, 5)), flagged, what);
   endtask
 
-  task automatic check_slices_idle(input logic [1:0] free, input string what);
+  // Which slice took a pair is not modelled, so the flags are held to the flagged pairs since
+  // the last clear: none with no such pair, else one to as many as there are such pairs, and
+  // only on slices that have contracted a quartet since the clear.
+  task automatic check_slices_idle(input logic [1:0] free, input int flagged, input string what);
     logic [31:0] data;
+    int set = 0;
     for (int i = 0; i < SLICES; i++) begin
       read(SLICE_STATUS + 12'(4 * i), data);
-      if (data[0] !== 1'b0 || data[7:3] !== 5'b0 || data[2:1] !== free) begin
+      if (data[0] !== 1'b0 || data[7:4] !== 4'b0 || data[2:1] !== free) begin
         fail($sformatf("%s: SLICE_STATUS%0d reads %08h, expected idle with buffer free bits %b", what, i, data, free));
       end
+      if (data[3] === 1'b1 && data[31:8] == 0) begin
+        fail($sformatf("%s: SLICE_STATUS%0d reads %08h, FP64 flag set with no quartet since the last clear", what, i, data));
+      end
+      set += int'(data[3] === 1'b1);
+    end
+    if (flagged == 0 ? set != 0 : set < 1 || set > (flagged < SLICES ? flagged : SLICES)) begin
+      fail($sformatf("%s: %0d slices show the FP64 flag after %0d pairs that set it", what, set, flagged));
     end
   endtask
 
@@ -555,6 +593,7 @@
     for (int i = 0; i < SLICES; i++) begin
       int polls = 0;
       read(SLICE_STATUS + 12'(4 * i), data);
+      check_flag_read(i, data, "workload");
       first = int'(data[31:8]);
       if (busy && data[0] !== 1'b1) begin
         fail($sformatf("SLICE_STATUS%0d reads %08h in the workload, expected busy", i, data));
@@ -658,6 +697,7 @@
     wait_group(0, 6, 200000, "dd");
     for (int i = 0; i < SLICES; i++) begin
       read(SLICE_STATUS + 12'(4 * i), data);
+      check_flag_read(i, data, "dd");
       busy += int'(data[0]);
     end
     if (busy != SLICES) begin
@@ -761,7 +801,7 @@
     expect_register(IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE after rst_n");
     expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after rst_n");
     for (int i = 0; i < SLICES; i++) begin
-      expect_register(SLICE_STATUS + 12'(4 * i), 32'h4, 32'h4, $sformatf("ket buffer 1 of slice %0d after rst_n", i));
+      expect_register(SLICE_STATUS + 12'(4 * i), 32'hC, 32'h4, $sformatf("ket buffer 1 and FP64 flag of slice %0d after rst_n", i));
     end
 
     // more resets deep in the recursion, each followed by s quartets, which wait for an idle recursion
@@ -996,7 +1036,7 @@
     expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after clear_counters");
     expect_register(BEAT_COUNT, '1, 32'h0, "BEAT_COUNT after clear_counters");
     for (int i = 0; i < SLICES; i++) begin
-      expect_register(SLICE_STATUS + 12'(4 * i), 32'hFFFFFF00, 32'h0, $sformatf("quartet counter %0d after clear_counters", i));
+      expect_register(SLICE_STATUS + 12'(4 * i), 32'hFFFFFF08, 32'h0, $sformatf("quartet counter and FP64 flag %0d after clear_counters", i));
     end
   endtask
 
@@ -1073,6 +1113,171 @@
     check_quartets(baseline, int'(info[6]), "screen_overlap");
   endtask
 
+  task automatic read_slices(output logic [31:0] words [SLICES]);
+    for (int i = 0; i < SLICES; i++) begin
+      read(SLICE_STATUS + 12'(4 * i), words[i]);
+    end
+  endtask
+
+  task automatic expect_flags(input logic [SLICES-1:0] expected, input string what);
+    logic [31:0] words [SLICES];
+    read_slices(words);
+    for (int i = 0; i < SLICES; i++) begin
+      if (words[i][3] !== expected[i]) begin
+        fail($sformatf("%s: SLICE_STATUS%0d reads %08h, expected the FP64 flag %b", what, i, words[i], expected[i]));
+      end
+    end
+  endtask
+
+  // One pair or two a segment. The slices whose quartet counters moved took the pairs, and
+  // the model says whether those pairs set the flag.
+  task automatic test_flag_values();
+    logic [31:0] opening [SLICES];
+    logic [31:0] closing [SLICES];
+    load_case("flag_values");
+    reset_both();
+    enable(32'h7);
+    u_sink.ready_percent = 100;
+    expect_flags('0, "after reset");
+    for (int segment = 0; segment < int'(info[3]); segment++) begin
+      int pairs;
+      int flagged;
+      int moved = 0;
+      string what;
+      what = $sformatf("flag_values segment %0d", segment);
+      pairs = segment_word(segment, 2);
+      flagged = segment_extra(segment, 2);
+      if (segment_extra(segment, 3) == CLEAR_BEFORE) begin
+        clear_counters(RUN);
+        flag_segment = segment;
+
+        // an adder left at NaN or infinity must not set the flag again while it idles
+        step(400);
+        expect_flags('0, {what, ", idle after clear_counters"});
+      end
+      read_slices(opening);
+      stream_segment(segment);
+      if (segment_extra(segment, 3) == CLEAR_WHEN_SET) begin
+        clear_when_set(segment, what);
+      end
+      wait_accepted(segment_word(segment, 0) + segment_word(segment, 1), 50000, what);
+      wait_group(segment, pairs, 50000, what);
+      check_group_complete(segment);
+      wait_idle(2000, what);
+      read_slices(closing);
+      for (int i = 0; i < SLICES; i++) begin
+        int counted;
+        logic expected;
+        counted = int'((closing[i][31:8] - opening[i][31:8]) & 24'hFFFFFF);
+        moved += counted;
+        expected = opening[i][3] | (counted != 0 && flagged == pairs && flagged != 0);
+        if (segment_extra(segment, 3) == CLEAR_WHEN_SET) begin
+          expected = 1'b0;
+        end
+        if (flagged != 0 && flagged != pairs) begin
+          fail($sformatf("%s: %0d of %0d pairs set the flag, so the slices cannot be told apart", what, flagged, pairs));
+        end else if (closing[i][3] !== expected) begin
+          fail($sformatf("%s: SLICE_STATUS%0d reads %08h after %08h with %0d quartets counted, expected the FP64 flag %b",
+                         what, i, closing[i], opening[i], counted, expected));
+        end
+      end
+      if (segment_extra(segment, 3) != CLEAR_WHEN_SET && moved != segment_word(segment, 3)) begin
+        fail($sformatf("%s: the quartet counters moved by %0d, expected %0d", what, moved, segment_word(segment, 3)));
+      end
+      if (segment_extra(segment, 3) == CLEAR_WHEN_SET && closing[cleared_slice][31:8] == 0) begin
+        fail($sformatf("%s: slice %0d contracted no quartet after the clear, so no screened product followed it",
+                       what, cleared_slice));
+      end
+      check_buffers(segment, what);
+    end
+  endtask
+
+  // clear_counters once a slice shows the flag, which must come before the pair's last quartet
+  task automatic clear_when_set(input int segment, input string what);
+    logic [31:0] words [SLICES];
+    longint start = cycle;
+    int flagged = -1;
+    while (flagged < 0) begin
+      read_slices(words);
+      for (int i = 0; i < SLICES; i++) begin
+        if (words[i][3] === 1'b1) begin
+          flagged = i;
+        end
+      end
+      if (cycle - start > 20000) begin
+        fail({what, ": no slice showed the FP64 flag within 20000 cycles"});
+        return;
+      end
+    end
+    note($sformatf("%s: slice %0d shows the FP64 flag after %0d cycles, quartet counter %0d", what, flagged, cycle - start,
+                   words[flagged][31:8]));
+    clear_counters(RUN);
+    flag_segment = segment + 1;
+    cleared_slice = flagged;
+    read_slices(words);
+    note($sformatf("%s: cleared with slice %0d at quartet %0d", what, flagged, words[flagged][31:8]));
+    if (u_sink.group_done[segment] != 0 || words[flagged][0] !== 1'b1) begin
+      fail($sformatf("%s: the pair had finished by the clear, so the clear did not fall inside it", what));
+    end
+  endtask
+
+  // every slice flagged, then lite_rst_n alone and rst_n alone in mid-traffic
+  task automatic test_flag_reset();
+    logic [31:0] words [SLICES];
+    bit done;
+    load_case("flag_reset");
+    reset_both();
+    enable(32'h7);
+    u_sink.ready_percent = 100;
+    stream_segment(0);
+    wait_accepted(segment_word(0, 0) + segment_word(0, 1), 50000, "flag_reset");
+    wait_group(0, segment_word(0, 2), 50000, "flag_reset");
+    check_group_complete(0);
+    wait_idle(2000, "flag_reset");
+    check_buffers(0, "flag_reset flagged segment");
+    expect_flags('1, "after a pair on every slice set it");
+
+    // lite_rst_n alone keeps the flag
+    stream_segment(1);
+    wait_group(1, 6, 50000, "flag_reset");
+    @(negedge clk);
+    lite_rst_n = 1'b0;
+    note($sformatf("lite_rst_n asserted after core cycle %0d", cycle));
+    step(24);
+    to_lite_edge();
+    @(negedge clk);
+    lite_rst_n = 1'b1;
+    read_slices(words);
+    for (int i = 0; i < SLICES; i++) begin
+      if (words[i][3] !== 1'b1) begin
+        fail($sformatf("first read after lite_rst_n: SLICE_STATUS%0d reads %08h, expected the FP64 flag kept", i, words[i]));
+      end
+    end
+    enable(32'h7);
+    wait_accepted(segment_word(1, 0) + segment_word(1, 1), 50000, "flag_reset");
+    wait_group(1, segment_word(1, 2), 50000, "flag_reset");
+    check_group_complete(1);
+    wait_idle(2000, "flag_reset");
+    check_buffers(1, "flag_reset after lite_rst_n");
+    expect_flags('1, "clean traffic after lite_rst_n");
+
+    // rst_n alone clears it
+    stream_segment(2);
+    wait_group(2, 8, 50000, "flag_reset");
+    reset_in_traffic(2, 30);
+    flag_segment = 3;
+    u_lite.read(SLICE_STATUS, words[0], done);
+    if (!done || words[0][3] !== 1'b0 || words[0][31:8] != 0) begin
+      fail($sformatf("first read after rst_n: done %b, SLICE_STATUS0 reads %08h, expected the flag and counter clear", done, words[0]));
+    end
+    expect_flags('0, "after rst_n");
+    wait_accepted(segment_word(3, 0) + segment_word(3, 1), 50000, "flag_reset");
+    wait_group(3, segment_word(3, 2), 50000, "flag_reset");
+    check_group_complete(3);
+    wait_idle(2000, "flag_reset");
+    check_buffers(3, "flag_reset after rst_n");
+  endtask
+
   // boys table reload while the pairs of the old table are still at work
   task automatic test_reload();
     int finished;
@@ -1343,6 +1548,8 @@
       "screen_thresholds": test_screen_segments("screen_thresholds");
       "screen_halves": test_screen_segments("screen_halves");
       "screen_drain": test_screen_segments("screen_drain");
+      "flag_values": test_flag_values();
+      "flag_reset": test_flag_reset();
       default: fail($sformatf("no test named %s", name));
     endcase
     note($sformatf("%s done with %0d errors", name, error_total() - earlier));
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -17,10 +17,15 @@
 GENERATED = "// generated by tests/cases/make_cases.py from the reference model in model/ at the LANES of rtl/je_pkg.sv, do not edit"
 SEGMENTS = 16
 EXTRA_BASE = 8 + 8 * SEGMENTS
-EXTRA_WORDS = 2
+EXTRA_WORDS = 4
 INFO_WORDS = EXTRA_BASE + EXTRA_WORDS * SEGMENTS
 NO_CLASS = 0xFFFF
 
+# what the bench does about the sticky flag in a segment
+CLEAR_NONE = 0
+CLEAR_BEFORE = 1
+CLEAR_WHEN_SET = 2
+
 
 @dataclass
 class Segment:
@@ -29,6 +34,7 @@
     bra_class: Optional[tuple] = None
     window: tuple = (0, 0)
     batch_end: int = 0
+    clear: int = CLEAR_NONE
 
 
 class Ids:
@@ -542,6 +548,62 @@
     return segments
 
 
+# sticky flag cases
+
+HUGE = 0x71800000
+
+
+def case_flag_values(generator, ids, table):
+    def clean_batch():
+        return packets.ket_batch_packet(kets_for(generator, [0, 1], 3))
+
+    # one pair a segment, so that the bench finds its slice from the quartet counters
+    segments = [Segment(packets.boys_table_packet(table) + clean_batch() + bra(generator, ids, 1, 0))]
+
+    # 2^100 times about 2^100 overflows FP32
+    kets = [ket_of(generator, 0, [HUGE]), ket_of(generator, 1)]
+    segments.append(Segment(packets.ket_batch_packet(kets) + scaled_pair(generator, ids, 0, 0, HUGE)))
+    segments.append(Segment(clean_batch() + bra(generator, ids, 1, 1)))
+
+    # a zero prefactor gives zero R terms, and zero times infinity is invalid
+    kets = [ket_of(generator, 0, [0x7F800000]), ket_of(generator, 1)]
+    segments.append(Segment(packets.ket_batch_packet(kets) + scaled_pair(generator, ids, 1, 0, 0)))
+
+    kets = [ket_of(generator, 1, [f32_bits(0.5), 0x7FC00000, f32_bits(0.25), f32_bits(-1.0)]), ket_of(generator, 0)]
+    segments.append(Segment(packets.ket_batch_packet(kets) + bra(generator, ids, 0, 1)))
+
+    # after a clear, clean pairs leave the flag clear, whatever the adders held before
+    segments.append(Segment(clean_batch() + bra(generator, ids, 0, 0) + bra(generator, ids, 2, 0), clear=CLEAR_BEFORE))
+
+    # The first ket sets the flag and every later one is screened. The bench clears the flag
+    # while the pair goes on, so screened products must make no add, and with one sum for
+    # each bra term the pair makes no fold add either.
+    kets = [ket_of(generator, 0, [HUGE])] + [ket_of(generator, 0, [with_exponent(generator, generator.randint(60, 99))]) for _ in range(60)]
+    segments.append(Segment(packets.ket_batch_packet(kets, 100) + scaled_pair(generator, ids, 2, 0, HUGE), clear=CLEAR_WHEN_SET))
+    return segments
+
+
+def case_flag_reset(generator, ids, table):
+    # every pair of the first segment sets the flag, and the later ones are clean
+    kets = kets_for(generator, [0, 1], 4)
+    kets[2].densities[0] = 0x7FC00000
+    flagged = Segment(packets.boys_table_packet(table) + packets.ket_batch_packet(kets))
+    for _ in range(12):
+        flagged.beats += bra(generator, ids, *random_shells(generator, 1))
+    segments = [flagged]
+    for _ in range(2):
+        segment = Segment(packets.ket_batch_packet(kets_for(generator, [0, 1, 2], 8)))
+        for _ in range(30):
+            segment.beats += bra(generator, ids, *random_shells(generator, 2))
+        segments.append(segment)
+
+    after = Segment(s_opening(generator, ids) + packets.ket_batch_packet(kets_for(generator, [0, 1], 4)), reset_before=True)
+    for _ in range(8):
+        after.beats += bra(generator, ids, *random_shells(generator, 2))
+    segments.append(after)
+    return segments
+
+
 CASES = {
     "workload": case_workload,
     "random": case_random,
@@ -558,6 +620,8 @@
     "screen_thresholds": case_screen_thresholds,
     "screen_halves": case_screen_halves,
     "screen_drain": case_screen_drain,
+    "flag_values": case_flag_values,
+    "flag_reset": case_flag_reset,
 }
 
 
@@ -594,6 +658,8 @@
         if segment.reset_before:
             engine.reset()
             unscreened.reset()
+        if segment.clear == CLEAR_BEFORE:
+            engine.clear_flag()
         result = engine.result
         marks = (len(result.pairs), result.quartets, len(result.framing_errors), len(result.undefined))
         engine.run(segment.beats)
@@ -618,6 +684,17 @@
         extra = EXTRA_BASE + EXTRA_WORDS * number
         info[extra + 0] = segment.batch_end
         info[extra + 1] = sum(1 for pair in new_pairs if any(item.screened for item in pair.slice_result.products))
+        info[extra + 2] = sum(1 for pair in new_pairs if pair.slice_result.flag)
+        info[extra + 3] = segment.clear
+
+        # a clear while the pair runs leaves the flag clear only if nothing sets it after the first quartet
+        if segment.clear == CLEAR_WHEN_SET:
+            for pair in new_pairs:
+                result = pair.slice_result
+                if result.fold_flag or any(item.flag and item.quartet > 0 for item in result.products):
+                    raise ValueError("%s segment %d: pair 0x%04x sets the flag after its first quartet" % (name, number, pair.pair_id))
+            engine.clear_flag()
+            info[extra + 2] = 0
         stream.extend(segment.beats)
 
     # a screening case must give results that an engine without screening does not
--- a/tests/model/test_engine.py
+++ b/tests/model/test_engine.py
@@ -1,3 +1,4 @@
+import copy
 import random
 import unittest
 
@@ -116,6 +117,27 @@
         self.assertNotEqual(engine.run(stream).pairs[0].slice_result.J, result.pairs[0].slice_result.J)
 
 
+class Flag(unittest.TestCase):
+    def test_sticky_until_cleared(self):
+        kets, batch = workload(13, 2)
+        flagged = copy.deepcopy(kets)
+        flagged[0].densities[1] = 0x7FC00000
+        pair = packets.bra_pair_packet(bra(14, 1, 0, 1))
+        model = engine.Engine()
+        model.run([TABLE_PACKET, batch, pair])
+        self.assertFalse(model.flag)
+        model.run([packets.ket_batch_packet(flagged), pair])
+        self.assertTrue(model.flag)
+        self.assertTrue(model.result.pairs[1].slice_result.flag)
+        model.run([batch, pair])
+        self.assertTrue(model.flag)
+        model.clear_flag()
+        self.assertFalse(model.flag)
+        model.run([packets.ket_batch_packet(flagged), pair])
+        model.reset()
+        self.assertFalse(model.flag)
+
+
 class Undefined(unittest.TestCase):
     def test_no_batch(self):
         result = engine.run([TABLE_PACKET, packets.bra_pair_packet(bra(2, 1, 1, 10))])
--- a/tests/model/test_slice.py
+++ b/tests/model/test_slice.py
@@ -268,6 +268,60 @@
         self.assertTrue(all(item.screened for item in result.products))
 
 
+class Flag(unittest.TestCase):
+    def setUp(self):
+        generator = random.Random(17)
+        self.bra = host.random_bra(generator, 0, 0, 7).pair()
+        self.kets = [host.random_ket(generator, 1, 0).ket() for _ in range(3)]
+
+    def test_exponent(self):
+        for bits, expected in ((FP64.infinity, True), (FP64.infinity | FP64.sign_bit, True), (FP64_NAN, True),
+                               (0x7FEFFFFFFFFFFFFF, False), (0, False), (0x8000000000000001, False)):
+            self.assertEqual(slice_model.sets_flag(bits), expected, "%016x" % bits)
+
+    def test_clean(self):
+        result = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=1)
+        self.assertFalse(result.flag)
+        self.assertFalse(any(item.flag for item in result.products))
+
+    def test_products(self):
+        cases = [
+            ("infinite product", copy.deepcopy(self.bra), [f32_bits(2.0 ** 100)], 0x71800000),
+            ("infinity times zero", copy.deepcopy(self.bra), [0x7F800000], 0),
+            ("NaN density", copy.deepcopy(self.bra), [0x7FC00000], None),
+        ]
+        for name, bra, densities, prefactor in cases:
+            if prefactor is not None:
+                bra.prefactor = prefactor
+            kets = copy.deepcopy(self.kets)
+            kets[1].densities[0] = densities[0]
+            result = slice_model.contract_pair(bra, kets, TABLE, lanes=1)
+            flagged = [item for item in result.products if item.flag]
+            self.assertTrue(result.flag, name)
+            self.assertEqual(min(item.quartet for item in flagged), 1, name)
+            self.assertTrue(all(item.quartet >= 1 for item in flagged), name)
+
+    def test_screened_product_sets_nothing(self):
+        # S[0][0] is infinite from the first ket on, and the screened fifth product goes to it too
+        bra = copy.deepcopy(self.bra)
+        bra.prefactor = 0x71800000
+        kets = s_kets([2.0 ** 100] + [1.0e-30] * 4)
+        result = slice_model.contract_pair(bra, kets, TABLE, lanes=1, threshold=100)
+        self.assertEqual([item.r for item in result.products], [0, 1, 2, 3, 0])
+        self.assertEqual(result.products[4].sum_before, FP64.infinity)
+        self.assertEqual([item.flag for item in result.products], [True, False, False, False, False])
+        self.assertEqual([item.screened for item in result.products], [False, True, True, True, True])
+
+    def test_fold(self):
+        self.assertEqual(slice_model.fold_adds([1, 2]), [add64(1, 2)])
+        self.assertEqual(slice_model.fold_adds([5]), [])
+        bra = copy.deepcopy(self.bra)
+        bra.prefactor = 0x7F800000
+        result = slice_model.contract_pair(bra, s_kets([0.5, 0.5]), TABLE, lanes=1)
+        self.assertTrue(result.fold_flag)
+        self.assertEqual(result.J, [FP64.infinity])
+
+
 def s_kets(densities):
     generator = random.Random(16)
     kets = []
