--- a/designs/je_slice.json
+++ b/designs/je_slice.json
@@ -87,7 +87,7 @@
       "+test=reload",
       "+test=release +seed=4",
       "+test=framing",
-      "+test=registers",
+      "+test=registers,screen_overlap,screen_thresholds,screen_halves,screen_drain",
       "+test=random +case=mixed +seed=5"
     ]
   },
--- a/designs/je_top.json
+++ b/designs/je_top.json
@@ -98,7 +98,7 @@
       "+test=reload",
       "+test=release +seed=4",
       "+test=framing",
-      "+test=registers",
+      "+test=registers,screen_overlap,screen_thresholds,screen_halves,screen_drain",
       "+test=random +case=mixed +seed=5"
     ]
   },
--- a/model/README.rst
+++ b/model/README.rst
@@ -70,14 +70,23 @@
 Engine
 ------
 
-``Engine(lanes=None, table=None)`` takes beats in stream order through
-``run(items)``, where an item is a ``Beat(data, last)``, a ``(data,
-last)`` tuple or a list of them, such as the packets built by
+``Engine(lanes=None, table=None, screening=True)`` takes beats in stream
+order through ``run(items)``, where an item is a ``Beat(data, last)``, a
+``(data, last)`` tuple or a list of them, such as the packets built by
 ``boys_table_packet``, ``ket_batch_packet`` and ``bra_pair_packet``.
 Calls accumulate into ``engine.result``, and ``reset()`` models a core
 reset, which loses the current batch and any partial packet and keeps
 the Boys table. ``model.engine.run(items)`` runs a new engine once.
 
+With ``screening`` the pairs of each batch are contracted with the
+threshold of the batch's header, as in the screen revisions of the
+specification, and ``contract_pair(..., threshold=T)`` does the same for
+one pair. A screened product is still listed in the pair's products,
+marked ``screened``, with its sum unchanged and its ``kappa`` and ``r``
+as without screening. ``screening=False`` ignores the threshold, as the
+base revision does, and the case generator uses it to check that every
+screening case has results that differ from those of the base.
+
 .. list-table:: Result fields
    :header-rows: 1
 
@@ -157,11 +166,13 @@
    python3 -m model.dump quartet --seed 3 --bra 2 1 --ket 1 0
    python3 -m model.dump quartet --far --bra 0 0 --ket 0 0
    python3 -m model.dump pair --stream case.hex --pair-id 77 --products
+   python3 -m model.dump pair --bra 0 0 --ket 1 1 --threshold 120 --products
 
 A quartet listing gives setup, every Newton iterate, the Boys branch and
 its terms, ``F[m]``, the seeds, every recursion level, the tensor and its
 R bank words. A pair listing gives each quartet's ``T``, optionally every
-product with its ``kappa``, partial sum and running value, then the
+product with its ``kappa``, partial sum and running value, and a mark on
+each screened one, then the
 partial sums, ``J``, the return words and the output beats. Values are
 printed in hex and decimal.
 
--- a/model/dump.py
+++ b/model/dump.py
@@ -27,7 +27,7 @@
         options["origin"] = (6.0, 0.0, 0.0)
     bra = host.random_bra(generator, arguments.bra[0], arguments.bra[1], arguments.seed & 0xFFFF).pair()
     kets = [host.random_ket(generator, arguments.ket[0], arguments.ket[1], **options).ket() for _ in range(arguments.kets)]
-    return bra, kets, host.boys_table()
+    return bra, kets, host.boys_table(), arguments.threshold
 
 
 def from_stream(arguments):
@@ -38,7 +38,7 @@
     if len(matches) <= arguments.occurrence:
         sys.exit("pair %d occurs %d times with a defined result" % (arguments.pair_id, len(matches)))
     chosen = matches[arguments.occurrence]
-    return chosen.slice_result.pair, chosen.kets, chosen.table
+    return chosen.slice_result.pair, chosen.kets, chosen.table, chosen.threshold
 
 
 def print_quartet(bra, ket, table, out):
@@ -102,9 +102,9 @@
         out.append("%-16s %016x" % ("bank[%d]" % word, value))
 
 
-def print_pair(bra, kets, table, lanes, out, products):
-    result = slice_model.contract_pair(bra, kets, table, lanes)
-    out.append("pair %d la %d lb %d lanes %d sums %d quartets %d of %d" % (bra.pair_id, bra.la, bra.lb, result.lanes, result.sums, result.contracted, len(kets)))
+def print_pair(bra, kets, table, lanes, out, products, threshold=0):
+    result = slice_model.contract_pair(bra, kets, table, lanes, threshold=threshold)
+    out.append("pair %d la %d lb %d lanes %d sums %d quartets %d of %d threshold %d" % (bra.pair_id, bra.la, bra.lb, result.lanes, result.sums, result.contracted, len(kets), threshold))
     for number, item in enumerate(result.quartets):
         if item is None:
             out.append("quartet %d skipped" % number)
@@ -113,7 +113,7 @@
     if products:
         out.append("products: quartet k b kappa r term R D product sum")
         for item in result.products:
-            out.append("%d %2d %2d %3d %d %2d  %08x %08x %08x  %016x  %.17g" % (item.quartet, item.k, item.b, item.kappa, item.r, item.term, item.R, item.D, item.value, item.sum_after, f64_value(item.sum_after)))
+            out.append("%d %2d %2d %3d %d %2d  %08x %08x %08x  %016x  %.17g%s" % (item.quartet, item.k, item.b, item.kappa, item.r, item.term, item.R, item.D, item.value, item.sum_after, f64_value(item.sum_after), "  screened" if item.screened else ""))
     out.append("partial sums")
     for b, row in enumerate(result.partial_sums):
         for r, value in enumerate(row):
@@ -145,12 +145,13 @@
     parser.add_argument("--ket-number", type=int, default=0, help="quartet: ket of the batch")
     parser.add_argument("--lanes", type=int, default=None, help="default from the package")
     parser.add_argument("--products", action="store_true", help="pair: list every product")
+    parser.add_argument("--threshold", type=int, default=0, help="generated inputs: screening threshold of the batch")
     arguments = parser.parse_args(argv)
 
     if arguments.stream:
-        bra, kets, table = from_stream(arguments)
+        bra, kets, table, threshold = from_stream(arguments)
     else:
-        bra, kets, table = generated(arguments)
+        bra, kets, table, threshold = generated(arguments)
 
     out = []
     if arguments.what == "quartet":
@@ -158,7 +159,7 @@
             sys.exit("the batch has %d kets" % len(kets))
         print_quartet(bra, kets[arguments.ket_number], table, out)
     else:
-        print_pair(bra, kets, table, arguments.lanes, out, arguments.products)
+        print_pair(bra, kets, table, arguments.lanes, out, arguments.products, threshold)
     print("\n".join(out))
 
 
--- a/model/engine.py
+++ b/model/engine.py
@@ -41,6 +41,7 @@
     return_words: List[int]
     elements: list
     beats: List[Beat]
+    threshold: int = 0
 
 
 @dataclass
@@ -110,8 +111,9 @@
 
 
 class Engine:
-    def __init__(self, lanes=None, table=None):
+    def __init__(self, lanes=None, table=None, screening=True):
         self.lanes = package_lanes() if lanes is None else lanes
+        self.screening = screening
         self.table = list(table) if table is not None else None
         self.table_defined = table is not None
         self.result = EngineResult()
@@ -226,11 +228,12 @@
             return
 
         header_value = beat_words(packet[0])[0]
-        result = contract_pair(pair, batch.kets, self.table, self.lanes, header=header_value, e_words=words[3:])
+        threshold = batch.threshold if self.screening else 0
+        result = contract_pair(pair, batch.kets, self.table, self.lanes, header=header_value, e_words=words[3:], threshold=threshold)
         self.result.quartets += result.contracted
         beats, elements = return_to_beats(result.return_words)
-        self.result.pairs.append(PairOutput(pair_id, header.la, header.lb, batch.number, batch.kets, self.table, result, result.return_words, elements, beats))
+        self.result.pairs.append(PairOutput(pair_id, header.la, header.lb, batch.number, batch.kets, self.table, result, result.return_words, elements, beats, threshold))
 
 
-def run(items, lanes=None, table=None):
-    return Engine(lanes, table).run(items)
+def run(items, lanes=None, table=None, screening=True):
+    return Engine(lanes, table, screening).run(items)
--- a/model/slice.py
+++ b/model/slice.py
@@ -224,6 +224,7 @@
     value: int
     sum_before: int
     sum_after: int
+    screened: bool = False
 
 
 @dataclass
@@ -243,6 +244,11 @@
         return sum(1 for item in self.quartets if item is not None)
 
 
+def screened(density, threshold):
+    """A density is screened when its biased FP32 exponent is below the threshold, unsigned."""
+    return (density >> 23) & 0xFF < threshold
+
+
 def fold(sums):
     total = sums[0]
     for value in sums[1:]:
@@ -250,7 +256,7 @@
     return total
 
 
-def contract_pair(pair, kets, table, lanes=None, header=None, e_words=None):
+def contract_pair(pair, kets, table, lanes=None, header=None, e_words=None, threshold=0):
     if lanes is None:
         lanes = package_lanes()
     bra_terms = hermite.terms(pair.l)
@@ -267,12 +273,16 @@
             continue
         for k in range(hermite.terms(ket.l)):
             r = kappa % sums
+            skip = screened(ket.densities[k], threshold)
             for b in range(bra_terms):
                 term = hermite.add(b, k)
                 value = mul32(item.R[term], ket.densities[k])
                 before = partial[b][r]
-                partial[b][r] = add64(before, f32_to_f64(value))
-                products.append(Product(number, b, k, kappa, r, term, item.R[term], ket.densities[k], value, before, partial[b][r]))
+
+                # a screened product keeps its place in the deal but makes no add
+                if not skip:
+                    partial[b][r] = add64(before, f32_to_f64(value))
+                products.append(Product(number, b, k, kappa, r, term, item.R[term], ket.densities[k], value, before, partial[b][r], skip))
             kappa += 1
 
     J = [fold(partial[b]) for b in range(bra_terms)]
--- a/tb/je_tb.sv
+++ b/tb/je_tb.sv
@@ -22,7 +22,9 @@
   localparam int QUARTET_LANE_CYCLES = 100;
 
   localparam int SEGMENTS = 16;
-  localparam int INFO_WORDS = 8 + 8 * SEGMENTS;
+  localparam int EXTRA_BASE = 8 + 8 * SEGMENTS;
+  localparam int EXTRA_WORDS = 2;
+  localparam int INFO_WORDS = EXTRA_BASE + EXTRA_WORDS * SEGMENTS;
   localparam int SCAN_CHAINS = TOP_SCAN_CHAINS;
 
   // clocks and resets
@@ -180,10 +182,12 @@
   // bench state
 
   string test_name;
+  string test_list;
   string case_name;
   int seed = 1;
   int errors = 0;
   longint watchdog_cycles = 200000;
+  longint test_start = 0;
 
   logic [31:0] info [INFO_WORDS];
   int pair_base = 0;
@@ -266,6 +270,11 @@
     return int'(info[8 + 8 * segment + field]);
   endfunction
 
+  // 0: beats from the segment's start to the end of its first ket batch, 1: pairs with a screened product
+  function automatic int segment_extra(input int segment, input int field);
+    return int'(info[EXTRA_BASE + EXTRA_WORDS * segment + field]);
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     if (!$value$plusargs("case=%s", case_name)) begin
@@ -991,6 +1000,79 @@
     end
   endtask
 
+  task automatic expect_screening(input string what);
+    int screened = 0;
+    for (int segment = 0; segment < int'(info[3]); segment++) begin
+      screened += segment_extra(segment, 1);
+    end
+    note($sformatf("%s: %0d pairs with screened products", what, screened));
+    if (screened == 0) begin
+      fail($sformatf("case %s screens no product, so it tests no screening", case_name));
+    end
+  endtask
+
+  // screening, one segment at a time, each drained and its buffers checked
+  task automatic test_screen_segments(input string name);
+    load_case(name);
+    expect_screening(name);
+    reset_both();
+    enable(32'h7);
+    u_source.gap_mode = 1;
+    u_sink.ready_percent = 80;
+    for (int segment = 0; segment < int'(info[3]); segment++) begin
+      int baseline;
+      int earlier;
+      string what;
+      what = $sformatf("%s segment %0d", name, segment);
+      earlier = error_total();
+      quartet_total(baseline);
+      stream_segment(segment);
+      wait_accepted(segment_word(segment, 0) + segment_word(segment, 1), 50000, what);
+      wait_group(segment, segment_word(segment, 2), 50000, what);
+      check_group_complete(segment);
+      wait_idle(2000, what);
+      check_buffers(segment, what);
+      check_quartets(baseline, segment_word(segment, 3), what);
+      note($sformatf("%s done with %0d errors", what, error_total() - earlier));
+    end
+    check_counters(name);
+  endtask
+
+  // Batches with different thresholds, each written into one buffer while pairs of the batch
+  // before still run from the other.
+  task automatic test_screen_overlap();
+    int groups;
+    int baseline;
+    load_case("screen_overlap");
+    expect_screening("screen_overlap");
+    reset_both();
+    enable(32'h7);
+    u_source.gap_mode = 0;
+    u_sink.ready_percent = 100;
+    groups = int'(info[3]);
+    quartet_total(baseline);
+    stream_to(int'(info[0]));
+    for (int segment = 1; segment < groups; segment++) begin
+      int waiting;
+      wait_accepted(segment_word(segment, 0) + segment_extra(segment, 0), 100000, "screen_overlap");
+      waiting = segment_word(segment - 1, 2) - u_sink.group_done[segment - 1];
+      note($sformatf("batch %0d written with %0d pairs of batch %0d not yet out", segment, waiting, segment - 1));
+      if (waiting < SLICES) begin
+        fail($sformatf("batch %0d was written with only %0d pairs of the batch before still to come, too few to overlap",
+                       segment, waiting));
+      end
+    end
+    wait_accepted(int'(info[0]), 100000, "screen_overlap");
+    for (int group = 0; group < groups; group++) begin
+      wait_group(group, segment_word(group, 2), 100000, "screen_overlap");
+      check_group_complete(group);
+    end
+    wait_idle(2000, "screen_overlap");
+    check_counters("screen_overlap");
+    check_buffers(groups - 1, "screen_overlap");
+    check_quartets(baseline, int'(info[6]), "screen_overlap");
+  endtask
+
   // boys table reload while the pairs of the old table are still at work
   task automatic test_reload();
     int finished;
@@ -1220,9 +1302,55 @@
     end
   endtask
 
+  // the bench parts start over for each test of a run
+  task automatic restart_parts();
+    u_source.limit = 0;
+    u_source.next = 0;
+    u_source.accepted = 0;
+    u_source.last_accept = -100;
+    u_source.gap_mode = 0;
+    u_sink.stall = 0;
+    u_sink.ready_percent = 100;
+    u_sink.release_cycle = -1;
+  endtask
+
+  function automatic int error_total();
+    return errors + u_source.errors + u_sink.errors + u_lite.errors + u_reset_monitor.errors;
+  endfunction
+
+  task automatic run_test(input string name);
+    int earlier;
+    earlier = error_total();
+    test_name = name;
+    test_start = cycle;
+    watchdog_cycles = 200000;
+    case (name)
+      "workload": begin
+        watchdog_cycles = 400000;
+        test_workload();
+      end
+      "random": test_stream("random", 1, 70, 200000);
+      "backpressure": test_backpressure();
+      "dd": test_dd();
+      "reset_core": test_reset_core();
+      "reset_lite": test_reset_lite();
+      "events": test_events();
+      "reload": test_reload();
+      "release": test_stream("release", 1, 90, 200000);
+      "framing": test_framing();
+      "registers": test_registers();
+      "screen_overlap": test_screen_overlap();
+      "screen_thresholds": test_screen_segments("screen_thresholds");
+      "screen_halves": test_screen_segments("screen_halves");
+      "screen_drain": test_screen_segments("screen_drain");
+      default: fail($sformatf("no test named %s", name));
+    endcase
+    note($sformatf("%s done with %0d errors", name, error_total() - earlier));
+  endtask
+
   // watchdog
   always @(posedge clk) begin
-    if (cycle > watchdog_cycles) begin
+    if (cycle - test_start > watchdog_cycles) begin
       $display("ERROR %t %s: watchdog, no verdict after %0d core cycles", $realtime, test_name, watchdog_cycles);
       $display("BENCH FAIL %s: time-out", test_name);
       $finish;
@@ -1231,34 +1359,34 @@
 
   // run
 
+  // The sign-off takes twelve runs at most, so a run may name several tests, separated by
+  // commas. They run one after another, each from its own reset, with the seed stepped.
   initial begin
+    int first = 0;
+    int count = 0;
     $timeformat(-9, 1, " ns", 0);
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
     end
+    test_name = test_list;
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
     end
     note($sformatf("seed %0d, clk period %.3f ns, LANES %0d", seed, period_ns, LANES));
 
-    case (test_name)
-      "workload": begin
-        watchdog_cycles = 400000;
-        test_workload();
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == ",") begin
+        if (count > 0) begin
+          restart_parts();
+          void'($urandom(seed + count));
+        end
+        run_test(test_list.substr(first, i - 1));
+        first = i + 1;
+        count++;
       end
-      "random": test_stream("random", 1, 70, 200000);
-      "backpressure": test_backpressure();
-      "dd": test_dd();
-      "reset_core": test_reset_core();
-      "reset_lite": test_reset_lite();
-      "events": test_events();
-      "reload": test_reload();
-      "release": test_stream("release", 1, 90, 200000);
-      "framing": test_framing();
-      "registers": test_registers();
-      default: fail($sformatf("no test named %s", test_name));
-    endcase
+    end
 
+    test_name = test_list;
     finish_bench();
   end
 
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -9,14 +9,16 @@
 ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir, os.pardir))
 sys.path.insert(0, ROOT)
 
-from model import host, packets  # noqa: E402
+from model import hermite, host, packets  # noqa: E402
 from model.engine import Engine  # noqa: E402
 from model.fp import f32_bits, f32_value  # noqa: E402
 from model.packets import Beat, Header, header_word  # noqa: E402
 
 GENERATED = "// generated by tests/cases/make_cases.py from the reference model in model/ at the LANES of rtl/je_pkg.sv, do not edit"
 SEGMENTS = 16
-INFO_WORDS = 8 + 8 * SEGMENTS
+EXTRA_BASE = 8 + 8 * SEGMENTS
+EXTRA_WORDS = 2
+INFO_WORDS = EXTRA_BASE + EXTRA_WORDS * SEGMENTS
 NO_CLASS = 0xFFFF
 
 
@@ -26,6 +28,7 @@
     reset_before: bool = False
     bra_class: Optional[tuple] = None
     window: tuple = (0, 0)
+    batch_end: int = 0
 
 
 class Ids:
@@ -373,6 +376,172 @@
     return [segment]
 
 
+# screening cases
+
+def with_exponent(generator, exponent):
+    """An FP32 value of the given biased exponent with a random sign and fraction."""
+    return generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23)
+
+
+def ket_of(generator, l_ket, densities=None):
+    lc = min(l_ket, 2)
+    ket = host.random_ket(generator, lc, l_ket - lc).ket()
+    if densities is not None:
+        ket.densities = list(densities)
+    return ket
+
+
+def spread_kets(generator, count, low, high):
+    kets = kets_for(generator, [0, 1, 2], count)
+    for ket in kets:
+        ket.densities = [with_exponent(generator, generator.randint(low, high)) for _ in ket.densities]
+    return kets
+
+
+def scaled_pair(generator, ids, la, lb, prefactor=None, scale=1.0):
+    pair = host.random_bra(generator, la, lb, ids.take()).pair()
+    pair.prefactor = f32_bits(f32_value(pair.prefactor) * scale) if prefactor is None else prefactor
+    return packets.bra_pair_packet(pair)
+
+
+def case_screen_overlap(generator, ids, table):
+    # Each batch arrives in the other buffer while the pairs of the one before are contracted,
+    # and the thresholds cut through the exponents 106 to 138 of the densities.
+    segments = []
+    for number, (threshold, count, pairs) in enumerate(((120, 24, 16), (132, 24, 16), (112, 20, 12))):
+        segment = Segment()
+        if number == 0:
+            segment.beats += packets.boys_table_packet(table)
+        segment.beats += packets.ket_batch_packet(spread_kets(generator, count, 106, 138), threshold)
+        segment.batch_end = len(segment.beats)
+        for _ in range(pairs):
+            segment.beats += bra(generator, ids, *random_shells(generator, 2))
+        segments.append(segment)
+    return segments
+
+
+def case_screen_thresholds(generator, ids, table):
+    tiny = 0x00800000
+    subnormal = 0x00000001
+    segments = []
+
+    # 0 screens nothing, so zeros against an infinite prefactor still give NaN
+    zero = Segment(packets.boys_table_packet(table))
+    kets = [ket_of(generator, 0, [value]) for value in (f32_bits(0.5), 0, subnormal, tiny, 0x80000000, f32_bits(0.25))]
+    zero.beats += packets.ket_batch_packet(kets, 0)
+    zero.beats += scaled_pair(generator, ids, 0, 0, 0x7F800000)
+    for shells in ((0, 0), (1, 0), (1, 1), (2, 0)):
+        zero.beats += bra(generator, ids, *shells)
+    segments.append(zero)
+
+    # 1 screens zeros and subnormals and keeps exponent 1. The kept values are all tiny, so that
+    # pairs scaled by 2^100 show each of them, and against an infinite R term a zero that were
+    # added would give NaN.
+    one = Segment()
+    kets = [ket_of(generator, 0, [value]) for value in (tiny, 0, 0x01000000, subnormal, 0x80000000, 0x807FFFFF, 0x00FFFFFF)]
+    one.beats += packets.ket_batch_packet(kets, 1)
+    for prefactor in (0x7F800000, 0xFF800000, 0x7F800000):
+        one.beats += scaled_pair(generator, ids, 0, 0, prefactor)
+    for shells in ((0, 0), (1, 0), (2, 1)):
+        one.beats += scaled_pair(generator, ids, *shells, scale=2.0 ** 100)
+    segments.append(one)
+
+    # 254 keeps only exponent 254, small prefactors keep those products finite
+    high = Segment()
+    kets = []
+    for l_ket in (0, 1, 2, 1, 0, 3):
+        densities = [with_exponent(generator, generator.choice((253, 254, 254, 200, 127, 1))) for _ in range(hermite.terms(l_ket))]
+        kets.append(ket_of(generator, l_ket, densities))
+    high.beats += packets.ket_batch_packet(kets, 254)
+    for shells in ((0, 0), (0, 0), (1, 0), (1, 1), (0, 1)):
+        high.beats += scaled_pair(generator, ids, *shells, scale=2.0 ** -24)
+    segments.append(high)
+
+    # a table load between a batch and its pairs leaves the batch's threshold as it was
+    reload = Segment(packets.boys_table_packet(table))
+    for shells in ((0, 0), (1, 0), (0, 2)):
+        reload.beats += scaled_pair(generator, ids, *shells, scale=2.0 ** -24)
+    segments.append(reload)
+
+    # 255 screens every finite value
+    finite = Segment()
+    kets = [ket_of(generator, l_ket, [with_exponent(generator, generator.randint(0, 254)) for _ in range(hermite.terms(l_ket))]) for l_ket in (0, 2, 1, 0)]
+    kets[3].densities = [0x7F7FFFFF]
+    finite.beats += packets.ket_batch_packet(kets, 255)
+    for _ in range(5):
+        finite.beats += bra(generator, ids, *random_shells(generator, 2))
+    segments.append(finite)
+
+    # and no infinity or NaN
+    special = Segment()
+    kets = [ket_of(generator, 0, [0x7F800000]), ket_of(generator, 1, [f32_bits(0.5), 0xFF800000, f32_bits(1.0e-3), 0x7FC00000]),
+            ket_of(generator, 0, [0xFF800001]), ket_of(generator, 1)]
+    special.beats += packets.ket_batch_packet(kets, 255)
+    special.beats += scaled_pair(generator, ids, 0, 0, 0)
+    for shells in ((0, 0), (1, 0), (1, 2)):
+        special.beats += bra(generator, ids, *shells)
+    segments.append(special)
+    return segments
+
+
+def case_screen_halves(generator, ids, table):
+    # Below 100 is below 2^-27. The two halves of every density word fall on either side of it,
+    # the pad beside D0 of an s ket or beside D34 included.
+    def big():
+        return with_exponent(generator, generator.randint(110, 135))
+
+    def small():
+        return with_exponent(generator, generator.randint(60, 99))
+
+    def alternating(count, low_first):
+        values = []
+        for word in range((count + 1) // 2):
+            pair = [big(), small()] if (word % 2 == 0) == low_first else [small(), big()]
+            values += pair
+        return values[:count]
+
+    kets = [ket_of(generator, 0, [big()]), ket_of(generator, 4, alternating(34, True) + [big()]), ket_of(generator, 0, [small()]),
+            ket_of(generator, 1, [big(), small(), small(), big()]), ket_of(generator, 4, alternating(34, False) + [small()]),
+            ket_of(generator, 0, [big()]), ket_of(generator, 2, alternating(10, False)), ket_of(generator, 0, [big()])]
+    segment = Segment(packets.boys_table_packet(table) + packets.ket_batch_packet(kets, 100))
+    for shells in ((0, 0),) * 8 + ((1, 0), (0, 1), (1, 1), (2, 0), (2, 2), (4, 0)):
+        segment.beats += bra(generator, ids, *shells)
+    return [segment]
+
+
+def case_screen_drain(generator, ids, table):
+    # The last ket of each pair is screened whole, then a batch with every ket screened,
+    # then a batch that closes the one before it.
+    def small():
+        return with_exponent(generator, generator.randint(40, 99))
+
+    segments = []
+    last_s = [ket_of(generator, 1), ket_of(generator, 2), ket_of(generator, 0), ket_of(generator, 0, [with_exponent(generator, 99)])]
+    first = Segment(packets.boys_table_packet(table) + packets.ket_batch_packet(last_s, 100))
+    for shells in ((0, 0),) * 6 + ((1, 0), (2, 1), (0, 2), (2, 2)):
+        first.beats += bra(generator, ids, *shells)
+    segments.append(first)
+
+    last_d = [ket_of(generator, 0), ket_of(generator, 1), ket_of(generator, 2, [small() for _ in range(10)])]
+    second = Segment(packets.ket_batch_packet(last_d, 100))
+    for shells in ((0, 0), (0, 0), (1, 1), (2, 0)):
+        second.beats += bra(generator, ids, *shells)
+    segments.append(second)
+
+    every = [ket_of(generator, l_ket, [small() for _ in range(hermite.terms(l_ket))]) for l_ket in (0, 1, 2, 3, 0, 1)]
+    every[4].densities = [0]
+    third = Segment(packets.ket_batch_packet(every, 100))
+    for _ in range(10):
+        third.beats += bra(generator, ids, *random_shells(generator, 2))
+    segments.append(third)
+
+    closing = Segment(packets.ket_batch_packet(kets_for(generator, [0, 1, 2], 5)))
+    for _ in range(6):
+        closing.beats += bra(generator, ids, *random_shells(generator, 2))
+    segments.append(closing)
+    return segments
+
+
 CASES = {
     "workload": case_workload,
     "random": case_random,
@@ -385,6 +554,10 @@
     "release": case_release,
     "framing": case_framing,
     "registers": case_registers,
+    "screen_overlap": case_screen_overlap,
+    "screen_thresholds": case_screen_thresholds,
+    "screen_halves": case_screen_halves,
+    "screen_drain": case_screen_drain,
 }
 
 
@@ -412,6 +585,7 @@
         raise ValueError("%s has %d segments, the bench takes %d" % (name, len(segments), SEGMENTS))
 
     engine = Engine()
+    unscreened = Engine(screening=False)
     stream = []
     expected = []
     pairs = []
@@ -419,9 +593,11 @@
     for number, segment in enumerate(segments):
         if segment.reset_before:
             engine.reset()
+            unscreened.reset()
         result = engine.result
         marks = (len(result.pairs), result.quartets, len(result.framing_errors), len(result.undefined))
         engine.run(segment.beats)
+        unscreened.run(segment.beats)
         if len(result.undefined) != marks[3]:
             raise ValueError("%s segment %d leaves pairs undefined: %s" % (name, number, result.undefined[marks[3]:]))
 
@@ -439,8 +615,15 @@
         info[base + 5] = buffers_free(engine)
         info[base + 6] = (segment.bra_class[0] << 8 | segment.bra_class[1]) if segment.bra_class else NO_CLASS
         info[base + 7] = segment.window[0] << 16 | segment.window[1]
+        extra = EXTRA_BASE + EXTRA_WORDS * number
+        info[extra + 0] = segment.batch_end
+        info[extra + 1] = sum(1 for pair in new_pairs if any(item.screened for item in pair.slice_result.products))
         stream.extend(segment.beats)
 
+    # a screening case must give results that an engine without screening does not
+    if name.startswith("screen_") and all(pair.beats == plain.beats for pair, plain in zip(engine.result.pairs, unscreened.result.pairs)):
+        raise ValueError("%s is a screening case, but screening changes none of its results" % name)
+
     identifiers = [pair[0] for pair in pairs]
     if len(set(identifiers)) != len(identifiers):
         raise ValueError("%s repeats a pair identifier" % name)
--- a/tests/model/test_engine.py
+++ b/tests/model/test_engine.py
@@ -89,6 +89,33 @@
         self.assertEqual(engine.run(raw).pairs_done, 1)
 
 
+class Screening(unittest.TestCase):
+    def test_threshold_of_each_batch(self):
+        # two batches with the same kets and different thresholds in their headers
+        kets, _ = workload(11, 4)
+        kets[1].densities[0] = 0x3A800000
+        kets[2].densities = [0x32000000] * 4
+        pair = bra(12, 1, 0, 1)
+        stream = [TABLE_PACKET, packets.ket_batch_packet(kets, threshold=101), packets.bra_pair_packet(pair),
+                  packets.ket_batch_packet(kets, threshold=118), packets.bra_pair_packet(pair),
+                  packets.ket_batch_packet(kets), packets.bra_pair_packet(pair)]
+        result = engine.run(stream)
+        self.assertEqual([item.threshold for item in result.pairs], [101, 118, 0])
+        for item in result.pairs:
+            self.assertEqual(item.slice_result.J, contract_pair(pair, kets, TABLE, threshold=item.threshold).J)
+        self.assertEqual(len({tuple(item.slice_result.J) for item in result.pairs}), 3)
+        self.assertEqual(result.quartets, 12)
+
+    def test_base_ignores_threshold(self):
+        kets, _ = workload(11, 4)
+        kets[2].densities = [0x32000000] * 4
+        pair = bra(12, 1, 0, 1)
+        stream = [TABLE_PACKET, packets.ket_batch_packet(kets, threshold=200), packets.bra_pair_packet(pair)]
+        result = engine.run(stream, screening=False)
+        self.assertEqual(result.pairs[0].slice_result.J, contract_pair(pair, kets, TABLE).J)
+        self.assertNotEqual(engine.run(stream).pairs[0].slice_result.J, result.pairs[0].slice_result.J)
+
+
 class Undefined(unittest.TestCase):
     def test_no_batch(self):
         result = engine.run([TABLE_PACKET, packets.bra_pair_packet(bra(2, 1, 1, 10))])
--- a/tests/model/test_slice.py
+++ b/tests/model/test_slice.py
@@ -1,3 +1,4 @@
+import copy
 import math
 import os
 import random
@@ -8,7 +9,7 @@
 
 from model import hermite, host, reference
 from model import slice as slice_model
-from model.fp import FP32_NAN, add64, f32_bits, f32_fraction, f32_to_f64, f32_value, f64_bits
+from model.fp import FP32_NAN, FP64, FP64_NAN, add64, f32_bits, f32_fraction, f32_to_f64, f32_value, f64_bits
 from model.packets import pack_values
 
 TABLE = host.boys_table()
@@ -202,6 +203,81 @@
         self.assertEqual(["%016x" % value for value in result.J[:4]], KNOWN_J)
 
 
+class Screening(unittest.TestCase):
+    def setUp(self):
+        generator = random.Random(15)
+        self.bra = host.random_bra(generator, 0, 0, 6).pair()
+        self.kets = [host.random_ket(generator, 1, 1).ket() for _ in range(3)]
+        self.kets[1].densities[2] = f32_bits(2.0 ** -30)
+        self.kets[2].densities = [f32_bits(2.0 ** -40)] * len(self.kets[2].densities)
+
+    def test_compare(self):
+        cases = [
+            (0x3F800000, 127, False), (0x3F800000, 128, True), (0xBF800000, 128, True),
+            (0x00000000, 0, False), (0x00000000, 1, True), (0x00000001, 1, True), (0x00800000, 1, False),
+            (0x7F7FFFFF, 254, False), (0x7F7FFFFF, 255, True), (0x7F800000, 255, False), (0x7FC00000, 255, False),
+        ]
+        for density, threshold, expected in cases:
+            self.assertEqual(slice_model.screened(density, threshold), expected, "%08x at %d" % (density, threshold))
+
+    def test_threshold_zero(self):
+        base = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=1)
+        zero = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=1, threshold=0)
+        self.assertEqual(zero.return_words, base.return_words)
+        self.assertFalse(any(item.screened for item in zero.products))
+
+    def test_deal_unchanged(self):
+        # 2^-30 has exponent 97 and 2^-40 exponent 87, so 90 screens the third ket and 100 one more value
+        for lanes in (1, 2):
+            base = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=lanes)
+            for threshold in (90, 100):
+                result = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=lanes, threshold=threshold)
+                order = [(item.quartet, item.k, item.b, item.kappa, item.r) for item in result.products]
+                self.assertEqual(order, [(item.quartet, item.k, item.b, item.kappa, item.r) for item in base.products])
+                skipped = [(item.quartet, item.k) for item in result.products if item.screened]
+                expected = [(2, k) for k in range(10)] + ([(1, 2)] if threshold == 100 else [])
+                self.assertEqual(sorted(skipped), sorted(expected))
+                for item in result.products:
+                    if item.screened:
+                        self.assertEqual(item.sum_after, item.sum_before)
+                self.assertNotEqual(result.J, base.J)
+
+    def test_same_as_zero_densities_when_finite(self):
+        threshold = 100
+        kets = copy.deepcopy(self.kets)
+        for ket in kets:
+            ket.densities = [0 if slice_model.screened(value, threshold) else value for value in ket.densities]
+        zeroed = slice_model.contract_pair(self.bra, kets, TABLE, lanes=1)
+        screened = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=1, threshold=threshold)
+        self.assertEqual(screened.J, zeroed.J)
+
+    def test_no_add_of_zero(self):
+        # an infinite R term times a zero density gives NaN, which a screened product never adds
+        bra = copy.deepcopy(self.bra)
+        bra.prefactor = 0x7F800000
+        kets = s_kets([0.5, 0.0, 0.25])
+        base = slice_model.contract_pair(bra, kets, TABLE, lanes=1)
+        result = slice_model.contract_pair(bra, kets, TABLE, lanes=1, threshold=1)
+        self.assertEqual(base.J, [FP64_NAN])
+        self.assertEqual(result.J, [FP64.infinity])
+
+    def test_everything_screened(self):
+        result = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=1, threshold=255)
+        self.assertEqual(result.J, [0])
+        self.assertEqual(result.contracted, 3)
+        self.assertTrue(all(item.screened for item in result.products))
+
+
+def s_kets(densities):
+    generator = random.Random(16)
+    kets = []
+    for density in densities:
+        ket = host.random_ket(generator, 0, 0).ket()
+        ket.densities = [f32_bits(density)]
+        kets.append(ket)
+    return kets
+
+
 # pinned from this model, since RTL vectors made earlier rely on them
 KNOWN_J = ['3f6829fb98f1a000', '3f4c28347b488000', 'bf53b60efc324000', 'bf2c577c510b0000']
 
--- a/tests/xcheck/je_xcheck_monitor.sv
+++ b/tests/xcheck/je_xcheck_monitor.sv
@@ -90,3 +90,65 @@
 endmodule
 
 bind je_top je_xcheck_monitor u_xcheck_monitor (.*);
+
+module je_xcheck_slice_monitor #(
+  parameter int SETTLE_CYCLES = 8,
+  parameter int MIN_CHECKED_EDGES = 500,
+  parameter int REPORT_LIMIT = 20
+) (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        bra_credit,
+  input logic        hermite_request,
+  input logic        hermite_valid,
+  input logic        hermite_first,
+  input logic        hermite_last,
+  input logic [63:0] hermite_data,
+  input logic [31:0] status
+);
+
+  int settled = 0;
+  longint checked = 0;
+  int errors = 0;
+
+  task automatic expect_known(input string name, input logic [63:0] value);
+    if ($isunknown(value)) begin
+      errors++;
+      if (errors <= REPORT_LIMIT) begin
+        $display("XCHECK %t %m: %s has unknown bits", $realtime, name);
+      end
+    end
+  endtask
+
+  always @(posedge clk) begin
+    settled <= rst_n === 1'b1 ? settled + 1 : 0;
+  end
+
+  // the slice's own outputs, the status word with its flag bits included
+  always @(posedge clk) begin
+    if (settled >= SETTLE_CYCLES) begin
+      checked++;
+      expect_known("bra_credit", bra_credit);
+      expect_known("hermite_request", hermite_request);
+      expect_known("hermite_valid", hermite_valid);
+      expect_known("status", status);
+      if (hermite_valid === 1'b1) begin
+        expect_known("hermite_first", hermite_first);
+        expect_known("hermite_last", hermite_last);
+        expect_known("hermite_data", hermite_data);
+      end
+    end
+  end
+
+  final begin
+    if (errors == 0 && checked >= MIN_CHECKED_EDGES) begin
+      $display("XCHECK PASS: %m, %0d edges checked", checked);
+    end else begin
+      $display("XCHECK FAIL: %m, %0d unknown outputs in %0d edges checked", errors, checked);
+      $error("four-state check of a slice failed");
+    end
+  end
+
+endmodule
+
+bind je_slice je_xcheck_slice_monitor u_xcheck_slice_monitor (.*);
