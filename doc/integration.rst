Hemp-JE integration
===================

Hemp-JE is delivered as one hard block, ``je_top``, in ASAP7. It holds
six copies of the hardened slice ``je_slice`` in two rows beside a spine
of top logic, and the chip sees only the ports of ``je_top``. The
ports, registers and packet formats are specified in the Hemp-JE
interface, and the design in the Hemp-JE specification.

Views
-----

``make handoff REVISION=NAME`` writes the views of one revision into
``build/handoff/NAME/je_top/`` and ``build/handoff/NAME/je_slice/`` from
the routed databases in ``build/``. The small ones are committed in
``handoff/NAME/`` of the checkout, and the sign-off's ``rebuilt`` check
compares the committed files with the ones just built. ``NAME`` is
``base`` unless given. The command rebuilds only what a changed database
or script affects, and leaves the committed views as they are;
``make handoff REVISION=NAME HANDOFF_UPDATE=1`` copies the new small
views over them, to be committed after a layout changes.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Committed
     - Contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - no
     - routed and filled database, and its DEF
   * - ``LEVEL.gds``
     - no
     - GDS, the top's with the slice merged and the memories left empty
   * - ``LEVEL.lef``
     - yes
     - abstract with the signal and supply pins, every layer that the
       level uses blocked over the whole outline
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - yes
     - timing views at SS (0.63 V, 100 C), TT and FF, each written in a
       session with that corner alone
   * - ``LEVEL.v``
     - no
     - routed netlist
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - no
     - parasitics of the routed layout at SS, TT and FF
   * - ``LEVEL.sdc``, ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - yes
     - constraints of the level, and the two mode files that read them
   * - ``LEVEL.pins``
     - yes
     - pin order (Outline and pins)
   * - ``eco/STEP/``
     - no
     - the ECO steps of the revision (Revisions), none in ``base``
   * - ``SHA256SUMS``
     - yes
     - SHA-256 of every file in the folder, for ``sha256sum -c``

The committed manifest therefore names by checksum the database, GDS,
netlist and SPEF that the committed views belong to. The first line of
each LEF and Liberty view names the make rule that wrote it.

ASAP7 has one set of extraction rules, so the three SPEF files hold the
same extraction, as the sign-off's own three do. The SPEF comes from the flow's
extraction, which gave 79.0 pF on the slice where the sign-off's gave
71.7 pF on the same DEF (run record "lite_clk trimmed on the routed
top"). Timing with it, and with the Liberty views written from it, is
the more pessimistic of the two.

The database is written in the schema of the project's layout tool,
which OpenROAD 26Q2 does not read ("incompatible database schema
revision 0.139 > 0.129"). Other tools take the DEF.

The Liberty views leave out the driving cell of the SDC, so an input
arc starts at the pin with the transition that the chip gives it.

The SDC files source the sign-off command's port budget procedure
(``/opt/signoff/sdc.tcl``), which sets each budget against the mean
clock arrival at the block's registers. A flow that does not have it
must replace ``at_mean_arrival`` with a reference pin of its own, or
time the block by its Liberty views.

Outline and pins
----------------

The die of ``je_top`` is 398.304 x 453.600 um. The slice is 124.416 x
186.840 um. The positions below come from the pin order of the base
(``handoff/base/LEVEL/LEVEL.pins``), counted from the south-west
corner. The pin order lists every signal pin by edge, in order along the
edge, with its layer and position.

.. list-table:: ``je_top`` pins
   :header-rows: 1
   :widths: 10 44 14 32

   * - Edge
     - Ports
     - Layers
     - Span
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, ``clk``, ``rst_n``, ``lite_rst_n``,
       ``lite_clk`` (263 pins)
     - M4, M6
     - y 198.732 to 255.120 um, within the spine
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready`` (131 pins)
     - M4, M6
     - y 233.488 to 251.244 um, within the spine
   * - north
     - ``s_axil_*``, ``irq`` (107 pins)
     - M7
     - x 132.880 to 265.488 um, the middle third
   * - south
     - ``scan_in[55:0]``, ``scan_out[55:0]``, ``scan_en``,
       ``test_mode`` (114 pins)
     - M7
     - x 20.240 to 394.256 um

``clk``, ``rst_n`` and ``lite_rst_n`` are on M4 at y = 228.012, 241.068
and 254.508 um, and ``lite_clk`` is on M6 at y = 255.120 um. The supply
pins are the M9 straps of the mesh (Power). The LEF blocks M1 to M9
over the whole outline, so the chip routes nothing across the block.

The slice has all 453 signal pins on its south edge, on M5. In the
block the upper row of slices stands R0, facing the spine, and the
lower row is mirrored (MX). The slice's views serve hierarchical timing
and the GDS merge and are not placed by the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Source
   * - ``clk``
     - 952 ps (1.05 GHz)
     - core clock
   * - ``lite_clk``
     - 1,904 ps
     - ``clk`` divided by two outside the block

The block expects the rising edge of ``lite_clk`` at its pin to coincide
with every other rising edge of ``clk`` at its pin. Paths between the two
clocks are timed as synchronous, with 20 ps more uncertainty each way
than paths within one clock for the skew between the two pins (50 ps
for setup, 28 ps for hold). Flat timing of the trimmed base top meets
every such path with at least 8.5 ps to spare, the hold from ``clk`` to
``lite_clk`` at FF (run record "lite_clk trimmed on the routed top"),
so the chip's divider may skew the two edges by up to 20 ps either way.
In shift mode both pins run at 100 MHz.

The insertion delay from each clock pin to its earliest and its latest
register, at 20 ps of input transition, is given by the clock tree tables of the Liberty
views of ``make handoff REVISION=base``. The latest sink of the flow's
final latency report, with the 5% late derate, is given beside them.

.. list-table::
   :header-rows: 1

   * - Level, pin
     - SS, ps
     - TT, ps
     - FF, ps
     - Latest sink in the final report, SS / FF, ps
   * - ``je_top``, ``clk``
     - 421.3 to 552.0
     - 322.2 to 427.9
     - 263.9 to 355.7
     - 595.2 / 378.8
   * - ``je_top``, ``lite_clk``
     - 560.5 to 584.3
     - 416.0 to 431.9
     - 332.8 to 344.0
     - 614.2 / 360.4
   * - ``je_slice``, ``clk``
     - 237.3 to 308.9
     - 180.0 to 230.6
     - 146.0 to 186.1
     - 332.5 / 197.8

The views of the ``screen`` and ``screen-flag`` revisions give the same
figures within 0.3 ps, since each change adds a few flops to existing
clock leaves of the slice and leaves the top's trees as they are.

The ``lite_clk`` tree carries a delay chain so that its latest sink
stands near the latest ``clk`` sink, 19.0 ps after it at SS and 18.4 ps
before it at FF (``make targets`` on the trimmed top).

Resets
------

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite
domain. Both are asynchronous and active low at the pins, and each
passes a two-flop synchronizer clocked by its own domain, so its clock
must run while it is asserted. A pulse must last at least four cycles of
its domain's clock. What each reset alone does at the ports, and the
edge by which each output reads 0, are given in the Hemp-JE interface,
Resets.

The two resets may be released in either order. The core ignores
commands from the AXI4-Lite side until both domains are out of reset,
and the input stream opens only after all six slices, which leave reset
at least one ``clk`` cycle after the spine. At power-up:

1. Assert both resets with both clocks running, for at least four
   cycles of ``lite_clk``.
2. Release both resets.
3. Write ``CONTROL.run`` and send a Boys table before the first ket
   batch. The table survives a later core reset.

Port budgets
------------

Each budget is the part of the period taken outside the block, in
functional mode, counted from the mean clock arrival at the block's
registers. Every clocked port has a minimum delay of 0 outside the
block, so hold is met inside it. The figures are those of
``constraints/je_top.sdc`` and the specification's limits in the
sign-off configuration of the top.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - ``clk``
     - 430 ps
     - 4 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out,
       ``m_axis_tready`` in
     - ``clk``
     - 380 ps
     - 4 ns
   * - ``s_axil_*`` in and out, ``irq``
     - ``lite_clk``
     - 950 ps
     - 4 ns
   * - ``scan_in[54:0]``, ``scan_out[54:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 476 ps
     - 4 ns
   * - ``scan_in[55]``, ``scan_out[55]``
     - ``lite_clk``
     - 952 ps
     - 4 ns

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every
output into 4 fF. ``rst_n`` and ``lite_rst_n`` have no budget. Each is
bounded to 952 ps from the pin to the first stage of its synchronizer,
with no hold check. ``scan_en`` and ``test_mode`` are held at 0 in
functional mode and at 1 in shift mode and never change within a mode.

Power
-----

The block has one supply, VDD at 0.63 V at SS, and ground VSS. Its
supply pins are the M9 straps of the mesh, 2.0 um wide and full height:
VDD at x = 14.16 + 20k um and VSS at x = 4.16 + 20k um, for k = 0 to 19
(LEF). The top's analysis feeds each rail from its own array of bumps,
each a 16 um pad on the rail's M9 straps, 40 um apart: VDD pads
centred at x = 14.16 + 40i um, y = 20 + 40j um, and VSS pads at x =
24.16 + 40i um, y = 40 + 40j um, for i = 0 to 9 and j = 0 to 10, so 110
pads a rail (power sources in the sign-off configuration of the top).

.. list-table:: Power grid
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - rails along the rows
   * - M5, M6
     - straps in the slices and the spine, the slices' supply pins on M6
   * - M7
     - straps over each slice and over the bra queue, joining the M8
       mesh to the M6 straps below
   * - M8, M9
     - mesh over the whole die, 2.0 um at 20 um

Static IR drop is at most 3% of the supply on each rail from the bumps
to any cell. The top's grid takes 2.0% of it, from the bumps to the
slices' pins and the spine's cells, and each slice 1.0% from its M6 pins.
The drop outside the block, in the bumps and the package, is not part
of this budget, because the analysis takes the pads as ideal supplies.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - static drop in the top's grid, VDD / VSS
     - 1.53% / 1.64%
     - top's whole sign-off run (run record "Both levels signed off on
       one commit")
   * - static drop in a slice
     - 0.648%
     - slice's whole sign-off run (the same record)
   * - power on the workload test, func, TT
     - 454.5 mW
     - top's whole sign-off run, report of the power check
   * - of which the six slices, each at its own run's power
     - 6 x 72.5 mW
     - the same run
   * - energy over the workload test (98.1 us)
     - 44.6 uJ
     - the same run

Each of the 37 memories is counted at 4 mW. The memories have only
typical views, so power and drop are estimates, and the activity comes
from a simulation without cell delays, so glitch power is left out.

Scan
----

Scan is full. In shift mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 100 MHz, and the tester has 4 ns of the 10 ns period at
each scan port. Each flop's inverted output feeds the next flop of its
chain, so the data inverts at every flop. The lengths and inversions
below are those that ``make scan-check`` traced in the routed base
netlists before the ``lite_clk`` trim, where every chain shifted a
pattern through (SCAN PASS). The full list is written to
``build/scan/je_top/chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Chains
     - Clock
     - Flops
     - Contents
   * - ``8i`` (i = 0 to 5)
     - ``clk``
     - 2,219, not inverted
     - input stage at the top, then chain 0 of slice ``i``
   * - ``8i + 1`` to ``8i + 7``
     - ``clk``
     - 2,220, inverted
     - input stage at the top, then chains 1 to 7 of slice ``i``
   * - 48
     - ``clk``
     - 2,225, inverted
     - spine
   * - 49 to 54
     - ``clk``
     - 2,226, not inverted
     - spine
   * - 55
     - ``lite_clk``
     - 76, not inverted
     - AXI4-Lite registers

Chain ``c`` enters at ``scan_in[c]`` and leaves at ``scan_out[c]``. The
input stage of a slice chain samples its pin on every ``clk`` edge, so
the first bit reaches the slice one edge later (Hemp-JE interface,
Ports). The reset synchronizers are the only flops outside the chains.

Revisions
---------

The block comes in three revisions (Hemp-JE specification, Revisions).
Each later one is the one before with one change to the slice, and the
top's netlist, placement, clock tree, pins and outline are those of the
base in all three.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Revision
     - Seen at the ports
     - Use
   * - ``base``
     - the screening threshold in the ket batch header is ignored, and
       bit 3 of ``SLICE_STATUS`` reads 0
     - the first delivery
   * - ``screen``
     - densities below the header's threshold are screened (Hemp-JE
       interface, Ket batch)
     - once the accuracy of screening is approved
   * - ``screen-flag``
     - ``screen``, and bit 3 of ``SLICE_STATUS`` is the sticky FP64
       overflow and invalid flag (Hemp-JE interface, FP64 flag)
     - the next stepping

A revision is chosen by the ``REVISION`` variable of make, which is
``base`` unless given, and is signed off by the configurations of its
name (``signoff/je_top-screen.toml`` and so on).
Its views are written by ``make handoff REVISION=NAME`` into
``build/handoff/NAME/`` and committed under ``handoff/NAME/``, and its
folders carry the ECO steps that made it.

Ket batch size
--------------

A slice sustains one quartet of ``L`` = 4 every ``100 / LANES``
cycles, and the base revision has one lane, so the rate is 100 cycles a
quartet (Hemp-JE specification, Throughput). The slices reach it only
when each bra pair brings enough quartets, that is, when the ket batch
is large enough. The table gives the smallest batch at which every slice
keeps the rate in each ``L`` = 4 class.

The figures come from runs of the testbench's workload test on the base
RTL, one case for each class and batch size, written by
``tests/batch_rate/make_batch.py --sweep`` and summarized by
``tests/batch_rate/rates.py``. Each case holds 24 bra pairs a batch of
the shells given. The test counts each slice's quartets between the
output of the first batch's pairs and the output of all pairs but the
last two batches. A cycle figure is that of the slowest slice. The
batch sizes 1 to 24, 32, 48 and the largest that a batch of 255 words
holds were run. The sizes at the threshold and one below it were run
again with seeds 2 and 3 and gave the same threshold.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 14 14 14

   * - Class
     - Bra, ket shells
     - Largest batch
     - Smallest batch at 100 cycles
     - Cycles there
     - Cycles one ket fewer
     - Best cycles
   * - (0, 4)
     - (0, 0), (2, 2)
     - 12
     - 3
     - 84.3
     - 112.0
     - 72.9
   * - (1, 3)
     - (1, 0), (2, 1)
     - 19
     - 4
     - 91.5
     - 123.6
     - 80.0
   * - (2, 2)
     - (1, 1), (1, 1)
     - 31
     - 8
     - 100.0
     - 101.7
     - 100.0
   * - (3, 1)
     - (2, 1), (1, 0)
     - 51
     - 15
     - 95.7
     - 102.9
     - 80.0
   * - (4, 0)
     - (4, 0), (0, 0)
     - 63
     - 17
     - 95.7
     - 102.3
     - 73.3

Below the threshold the cycles a quartet times the batch size stay near
a constant of each class. With one ket a pair the six slices together
finished a pair every 34, 61, 118, 240 and 271 cycles for the five
classes in the order of the table. For the (1, 1) pairs of class (2, 2)
that is the spacing of pp pairs that the spine's own bench measured, 118
to 128 cycles (Hemp-JE specification, Throughput), so at small batches the return of finished pairs through
the spine sets the rate, and a bra pair with more Cartesian elements
needs a larger batch.

The requirements' 50 cycles a quartet are the rate of two lanes. At one
lane no batch size brings any class there, and the best figures lie
between 72.9 and 100 cycles.

Not checked
-----------

* The batch sizes, power and IR drop above were measured on the base.
  The later revisions' sign-off runs give the same drop within 0.01
  points and up to 0.5 mW more power at the top. Screening only removes work,
  but the batch sizes were not measured on the later revisions.
* The sign-off does not compare the Liberty views with flat timing of
  the layout, and times the top through the slice's views.
* The memories have typical views and models only, and their timing and
  power rest on them.
* The sign-off's DRC checks a sample of windows in each run, 50 of the
  slice's 247 and 368 of the die's 1,840. Eight draws on the
  ``screen-flag`` slice (the default and seeds 2 to 8) checked 192 of
  its 247 windows and 24 of the 26 that hold the ECO cells, and three
  draws at the top (the default, seeds 2 and 3) checked at most 1,104
  of the die's windows. None found a violation, and the other windows
  were not checked (run record "Release 1.0: the revisions' tops signed
  off, and more deck draws"). ASAP7 has no LVS deck, so LVS traced the metal to the
  cells' pins without extracting devices, and the kit has no antenna
  rules.
* The batch sizes were measured at one lane, with one pair of bra and
  ket shells for each class and 24 pairs a batch. Other bra shells of
  the same class, such as dd pairs in class (4, 0), have longer
  back-transforms and were not measured.
