Both levels signed off on one commit
====================================

The slice and the top were each run whole on commit ``1dea0ff``, first
with ``--record`` and then again without it, from a checkout of that
commit with the layouts of ``make final`` and ``make gds``. The slice's
files are those signed off before (their SHA-256 sums were checked
against the slice of commit ``261c451``). The top is the layout of
commit ``95ef74c`` with the ``lite_clk`` delay chain trimmed on the
routed database (run record "lite_clk trimmed on the routed top").

The limits now hold the outline fixed at RTL freeze as a goal on
``die_area_um2`` at both levels, and the goal is judged at both:

.. code-block:: text

    je_slice  die_area_um2/min pass 23246 (at least 23245)
    je_slice  die_area_um2/max pass 23246 (at most 23246)
    je_top    die_area_um2/min pass 1.8067e+05 (at least 1.8067e+05)
    je_top    die_area_um2/max pass 1.8067e+05 (at most 1.8067e+05)

The first run of the top with ``--record`` ended in ``SIGNOFF FAIL``
with one check that could not run: the system stopped the RTL reader of
the ``rtl`` check for want of memory (``yosys exited with -9``, 12.3 GB
at the stop), while a second whole run of the slice ran beside it. The
top was run again alone and passed, and the later runs were made one at
a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Wall time
     - Peak memory of one process
   * - je_slice, ``--record``
     - ``SIGNOFF PASS je_slice: 28 passed``
     - 28 min
     - 9.4 GB
   * - je_slice, again
     - ``SIGNOFF PASS je_slice: 29 passed`` (record compared)
     - 31 min, beside the first top run
     - 8.3 GB
   * - je_top, ``--record``
     - ``SIGNOFF PASS je_top: 29 passed``
     - 37 min
     - 22.9 GB
   * - je_top, again
     - ``SIGNOFF PASS je_top: 30 passed`` (record compared)
     - 39 min
     -

Figures of the runs:

.. code-block:: text

    je_slice figures: synth_cells=57520 die_area_um2=23246 core_area_um2=22911 cell_area_um2=11817
        power_mw=72.51 setup_slack_ns=0.024887 hold_slack_ns=0.006942 timed_endpoints=72624
    je_top figures: synth_cells=41186 die_area_um2=1.8067e+05 core_area_um2=1.7701e+05
        power_mw=454.5 setup_slack_ns=0.082331 hold_slack_ns=0.008038 timed_endpoints=67544
        lane_cycles_per_quartet=100
    je_top setup/func/SS pass 0.082331 ns, u_back_transform.operand_b_forward$_DFF_P_/QN
        to u_back_transform.u_fma.product_1_s1[62]$_DFF_P_/D
    je_top drop/VDD pass 1.5307 % (at most 2), 10.7 mV at u_slice_3
    je_top drop/VSS pass 1.6449 % (at most 2), 11.5 mV at u_bra_queue.u_queue.u_macro
    je_top drc deck pass, ran 258 rules, 227,077 markers in stock rules
    je_top mutants all 28 of 30 caught, control 18 of 20
    je_slice drop/VDD pass 0.648 % (at most 1)
    je_slice mutants all 26 of 30 caught, control 16 of 20

The top's figures are those of its earlier run on the layout before the
trim, within 0.001 mW of power. The swaps moved the top's hold slack at
FF on the paths between the clocks, but its worst hold path inside
``clk`` (+8.0 ps at FF, from ``u_collector``) is not among them.

On the same layouts ``make targets`` passes every item, the ``lite_clk``
balance included (19.0 ps at SS, 18.4 ps at FF), and ``make
flat-timing`` passes in both modes at both corners (func SS setup
+12.9 ps, worst hold +8.5 ps at FF). ``make scan-check`` gives SCAN PASS at both levels (56 chains of 76 to
2,226 flops at the top).
The trimmed top's final netlist is proved
equivalent to its RTL (``make je_top-equiv``, EQUIVALENT).

Not done here: the top's decks on other seeds (one run checks 368 of the
die's 1,840 windows), and ``make signoff`` from a clean checkout.
