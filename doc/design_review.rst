Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below comes with the case that fails, worked by hand, and
the test or run that now covers it. Findings R1 to R7 come from the first
review of the plan. Findings C1 to C6 come from a second reading of the plan
and the requirements; nothing was run for either review. Finding D1 came up
while the recursion was built. Findings E1 to E4 come from a review of the
plan of the two changes after netlist freeze, ket screening and the sticky
FP64 flag, against the specification of the base revision, by a reviewer
who had no part in that plan; nothing was run for it either.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With bra terms split between lanes, class (0,4) puts 35 dependent FP64
       adds into one sum, 140 cycles with a 4-stage adder, and (1,3) 80.
     - serious
     - Products are dealt over ``NB * m`` partial sums with ``m = ceil(LANES *
       S / NB)``, so one sum recurs at most every ``S`` cycles; each bra
       term's sums are folded in a fixed order, which the model repeats.
     - bench ``workload`` (cycles per quartet of every L = 4 class), bench
       ``random`` (bit-exact against the model in every class)
   * - R2
     - Keeping E coefficients in the bra queue until the pair is returned
       fills the 128-word queue with two dd pairs, so four slices idle.
     - serious
     - A descriptor leaves the queue when a slice takes it; the slice keeps
       E in words 64 to 127 of the slot's R bank and returns them after J.
     - bench ``dd``, bench ``backpressure``
   * - R3
     - 45,000 cells at 58% with a sixth of them scan flops cannot fit 90 x
       135 um, and three 42 um fakerams with halos exceed 135 um.
     - serious
     - Slice and die outlines are derived from the first synthesis with
       scan flops counted.
     - first synthesis and placement records in runs/
   * - R4
     - A one-cycle core event between two ``lite_clk`` edges is never seen,
       and a two-cycle ``lite_clk`` strobe acts twice in the core.
     - serious
     - Event state lives in the core; ``lite_clk`` only samples it; commands
       reach the core as toggles.
     - bench ``events``
   * - R5
     - One screening threshold register, loaded from the header of batch k+1
       while batch k is still contracted, screens the end of batch k with the
       wrong threshold.
     - serious (ket screening change)
     - Two threshold registers, one per ket buffer, with the compare at the
       ket store's read port; the base keeps the buffer select of every ket
       word as the register ``ket_read_buffer``.
     - bench ``screen_overlap``: three batches with thresholds 120, 132
       and 112, each written while pairs of the batch before are still at
       work, bit-exact against the model
   * - R6
     - Spine ``clk`` registers balanced to slice flops sit 260 to 480 ps
       after the ``lite_clk`` registers, so paths between the clocks need
       large hold padding, and pin skew is not budgeted.
     - moderate
     - The ``lite_clk`` tree is built to the insertion of the spine's
       ``clk`` registers; paths between the clocks carry 20 ps more
       uncertainty each way.
     - flat timing of every path between the clocks at SS and FF
   * - R7
     - A registered ready accepts a beat on the first edge after ``rst_n``
       falls, into logic that is about to reset.
     - moderate
     - Each slave ready is gated by its domain's synchronized reset, which
       also drives the logic's synchronous reset (see C4).
     - bench ``reset_core`` and ``reset_lite``
   * - C1
     - Pairs of an old batch still waiting in the queue when a new batch
       arrives have no defined batch, and a slice that releases a buffer only
       when it starts a pair of the next batch can hang the block.
     - serious
     - Each descriptor is tagged in stream order with its batch's buffer. The
       dispatcher closes a buffer once a newer batch has begun and none of
       its pairs is queued; a slice frees a closed buffer when its own pairs
       of that batch are contracted.
     - bench ``release``
   * - C2
     - A slice that frees its E slot when the pair stops contracting can take
       a third pair whose E words overwrite those of a pair still waiting for
       the collector.
     - serious
     - A slot is freed, and a credit returned, only after the last E word of
       its pair has left the slice.
     - bench ``dd`` and ``backpressure`` (output stalled)
   * - C3
     - Folding eight partial sums per bra term after every quartet needs 80
       adds per (2,2) quartet on one adder, above 50 cycles.
     - serious
     - Partial sums persist across the quartets of a pair and are folded once
       at the end of the pair: the live bank is copied whole into a fold bank,
       so the next pair starts at once. In (2,2) each bra term has one sum.
     - bench ``workload``
   * - C4
     - An asynchronously asserted ready gate falls inside the setup window of
       the external master, and a reset that reaches synchronous logic
       without a synchronizer changes its inputs at any time.
     - moderate
     - Both edges of each reset are synchronized, and the synchronized
       reset drives the synchronous resets and the ready gates together.
     - bench ``reset_core`` and ``reset_lite``; sign-off crossings check
   * - C5
     - Resetting one domain alone leaves the two ends of the command toggle
       different, so a command is invented, repeated or lost, and the
       AXI4-Lite port accepts writes while the core is in reset.
     - moderate
     - Both ends of the toggle reset when either domain resets, the core
       ignores the toggle until both are out of reset, and the AXI4-Lite
       readys are low while the core is in reset.
     - bench ``reset_core`` and ``reset_lite``
   * - C6
     - A Boys table packet broadcast while slices work collides with the
       evaluator's reads of the single-port table, and quartets mix two
       tables.
     - serious
     - The dispatcher holds a table packet until the queue is empty and every
       slice is idle, and slices stop the evaluator while a table write is in
       progress.
     - bench ``reload``
   * - D1
     - ``R(0)_003`` needs ``R(1)_001`` directly and through ``R(1)_002``, so
       the plan's rule that a dependent step issues at most 6 cycles after
       the step producing its operand cannot hold for both producers.
     - moderate
     - The rule is a loop latency: a step never issues earlier than 6 cycles
       after any producer, and later than 6 cycles after its latest producer
       only while every recursion FMA is busy.
     - assertions in ``je_recursion`` on every step, in every bench run
   * - E1
     - A density word holds two densities. With one skip bit for the word,
       the OR of the two compares drops ``D0`` of every s ket and ``D34`` of
       every ``L_ket`` = 4 ket, since the pad half has exponent 0, and the
       AND keeps the products of the small half of a word such as {8.0,
       2^-37} at threshold 100.
     - serious (ket screening change)
     - Each half is compared on its own, and two skip bits a word travel
       through the density fetch; lane issue takes the bit of the half
       that it issues.
     - bench ``screen_halves``: ``L_ket`` = 0 and 4 kets, and ``L_ket`` =
       1 and 2, with the halves of each word on either side of threshold
       100, bit-exact against the model; bench ``screen_thresholds`` at
       thresholds 0, 1, 254 and 255
   * - E2
     - An s pair whose last ket is an s ket with ``D0`` = 1e-30, at
       threshold 100. If screening only holds back issue, that product
       never issues, the pair never finishes, its window half, density word
       and buffer are never released, and the input stream stops.
     - serious (ket screening change)
     - A screened product keeps its issue slot and makes no add, and
       ``kappa`` advances over it in RTL and model alike; lane issue never
       waits for a product that will not issue.
     - bench ``screen_drain``: pairs whose last ket is screened whole, and
       a batch in which every ket is screened, each segment ending with the
       buffer free, the stream drained and the slices idle
   * - E3
     - Finite FP32 products cannot overflow an FP64 sum, while ``mul32(2^64,
       2^64)`` is infinite and ``mul32(inf, 0)`` a NaN without an FP64 flag,
       so a flag taken from the FP64 exceptions never fires. A flag taken
       from every adder output sets from stale operands in idle cycles (a
       sum left at NaN sets it again after every clear) and is unknown in
       four-state simulation.
     - serious (flag change)
     - The flag is set by a valid FP64 add, a lane partial sum or a fold,
       whose result has an all-ones exponent; only valid results count and
       a set wins over a clear.
     - bench ``flag_values``: an infinite product, infinity times zero, a
       NaN density, a clean pair after each, clean pairs after a clear, and
       a clear while screened products follow the flagged one; bench
       ``flag_reset``: each reset alone in mid-traffic; ``make xcheck
       REVISION=screen-flag``
   * - E4
     - The slice's eight chains are 2,219 and 2,218 flops long, and the
       floorplan check fails a spread above one. The sixteen threshold
       flops and the skip flops of the density fetch joined to the nearest
       chain grow one or two chains by eight or more.
     - minor
     - The change script deals new flops to the shortest chains of their
       clock, and the hold buffers on the new links count against the 2%
       of cells that a change may add or move.
     - ``make revision-scan-check`` and ``make revision-floorplan-check``
       on the database of each change
