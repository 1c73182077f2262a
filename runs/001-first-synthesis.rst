First synthesis
===============

The first synthesis of both levels ran on the first RTL that elaborated at
each level, with ``make synth`` (slow-corner LVT cells, the memories' typical
Liberty views, registers kept under their RTL names). Its purpose was to
count cells and flops per level and to settle ``LANES``. Slack figures are
the synthesis tool's own estimate of the layout, and paths through the
memories rest on their typical-only views, so every slack here is an
estimate.

Cells and flops
---------------

The slice was synthesized at ``LANES`` = 2 and, from the same RTL, at
``LANES`` = 1. The recursion has schedules for one and two lanes only, so
``LANES`` = 3 does not elaborate.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Memories (um2)
     - Estimated slack (ps)
   * - ``je_slice``
     - 2
     - 89,480
     - 21,726
     - 211
     - 16,910
     - 2,844
     - +20
   * - ``je_slice``
     - 1
     - 57,526
     - 17,751
     - 150
     - 12,504
     - 2,844
     - +16
   * - ``je_top``
     - any
     - 41,341
     - 15,661
     - 169
     - 7,733
     - 275
     - +6

Cell counts include each memory, and at the top each of the six slice
instances, as one cell. An inverter stands behind 4,354 of the 17,751 flops
of the slice at one lane, 5,066 of 21,726 at two lanes and 3,699 of 15,661
at the top, because ``DFFHQN`` has only an inverted output and the
registers keep the RTL's polarity.

The synthesis estimate for the slice at one lane met the 952 ps clock with
16 ps to spare, its latest path running from the Boys engine's forwarding
register ``u_boys.u_engine.forward_a`` into the first multiplier stage of
its FMA. The top met it with 6 ps to spare, its latest path inside the
back-transform's FP64 FMA, between its second and third stages.

LANES
-----

Six slices and the top come to 578,221 synthesized cells at two lanes and
386,497 at one. One lane comes nearest the planned 300,000 cells, so
``LANES`` is 1. Both totals are well above the plan because a slice holds
far more state than the estimate of 45,000 cells assumed (17,751 flops at
one lane, against about 7,500), and the top holds 15,661 flops. At one lane
the (2,2) class needs at least 100 cycles a quartet, exactly the bound of the
specification's lane-cycles goal, so the slice must issue without a stall.
The first placement at one lane holds 60,547 cells in a slice and 47,202
at the top, 410,484 in all.

What failed
-----------

An earlier RTL of the slice at two lanes missed the clock by 287 ps in a flat
synthesis at the default effort, with the
worst path from ``u_back.u_recursion.fetch_row`` to
``u_back.u_recursion.operand_info``. The same RTL met by 13 ps with kept
hierarchy and by 4 ps at high effort. The RTL changed before the cause was
found, and the next flat synthesis met the clock, so the script stays flat at
the default effort.

The first equivalence check of the slice ended with no answer after 7 and
then 26 minutes, because the reference holds unknown values (array reads that
can pass the end, in ``je_level_file``, ``je_recursion``,
``je_partial_sums``, ``je_crossbar`` and ``je_rbank``), which the checker
then had to match for every value. With those values taken as free
(``golden_x: dont_care``) and the run started from a reset, both levels were
proved equal to their RTL in 23 seconds together. A netlist with one AND gate
turned into an OR gate was then reported as not equal, after 20 minutes.

Corrections
-----------

The specification gave the slice as 90,029 cells at two lanes and 57,838 at
one. Those figures were quoted when ``LANES`` was set to 1 (commit
``4466c12``), from a synthesis made before the synthesis script and the run
records were committed, and no report of it was kept. The synthesis script
of ``make synth``, run on the RTL of that commit with the constraints of the
base, gives 57,526 cells in a netlist identical to that of the base RTL. Run
on the base RTL with ``LANES`` set to 2, it gives the 89,480 cells, 21,726
flops, 211 clock gates and +20 ps of the table above. The top's 41,341 cells
come back on the RTL of the commit that added this record (``b84e796``). The
same script without its kept registers gives 55,268 cells at one lane, so
the quoted figures do not come from a run that dropped registers either.
Later RTL changes moved the top to 41,664 cells (commit ``b8bcbec``, seven
spine chains) and 41,193 (commit ``4f146fd``, the scan input stages). The
specification now quotes this record.

An earlier version of this record said that the cell counts hold one
inverter for each flop. The netlists hold far fewer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice cells at two lanes and at one, in the specification
     - 90,029 and 57,838
     - 89,480 and 57,526
   * - inverters behind flops, slice at one lane
     - one for each of the 17,751 flops
     - 4,354, of 7,872 inverters in all

Not checked here: timing with placed wires, hold, and any figure at the fast
corner.
