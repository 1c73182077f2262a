lite_clk trimmed on the routed top
==================================

``make targets`` on the routed top of commit ``95ef74c`` failed one
item: the latest ``lite_clk`` sink was 25.8 ps before the latest ``clk``
sink at SS and 32.6 ps before it at FF, against the specification's
20 ps. The delay chain at the ``lite_clk`` pin is sized at the tree step
from estimated wires, and routing then moved the ``clk`` tree's latest
sink by 17 to 34 ps in the last three layouts.

The latest ``clk`` sinks are the twenty flops of
``u_back_transform.z_entry[5]``, about 17 ps after the next group at FF.
Their leaf buffer is a ``BUFx8`` behind a long net from its gate's root
buffer, where the next group's is a ``BUFx12f``. The flow's path report
at FF, from the falling edge:

.. code-block:: text

     6   51.6   13.6   21.1  776.7 v clkbuf_0__16459_/Y (BUFx24_ASAP7_75t_L)
    15   18.9   23.3   94.1  870.8 v clkbuf_leaf_0__16459_/Y (BUFx8_ASAP7_75t_L)
                26.4    4.7  875.6 v u_back_transform.z_entry[5].entry[38]$_DFF_P_/CLK

A new stage between detailed routing and the finish now trims the chain
on the routed database. It times each corner in a session of its own
with the routed parasitics, and measures how far each of the 27 chain
buffers moves the latest ``lite_clk`` sink in LVT and RVT. Those deltas
choose the mix of swaps that leaves the larger of the two gaps least,
and each corner is measured again after the swaps. The three flavours of
``BUFx2`` have the same footprint and pin shapes (the stage compares
them and stops if they differ), so the wiring and its violation count
(0) stand as detailed routing left them.

.. code-block:: text

    step     corner  lite_clk_ps       clk_ps  difference_ps
    before   ss           569.38       595.20         -25.82
    before   ff           346.17       378.75         -32.58
    after    ss           614.20       595.20          19.00
    after    ff           360.37       378.75         -18.38
    threshold voltage swaps, footprint and pins unchanged: 9
    router violations: 0

Two buffers went to RVT and seven to LVT. The sum of the single-buffer
deltas predicted +18.42 and -18.47 ps. A swap to LVT moves the sink
3.24 ps at SS and 1.04 ps at FF, and to RVT 9.06 and 2.94 ps, so every
swap slows SS about three times as much as FF, against 1.6 times for the
``clk`` tree (595.2 against 378.8 ps). With that ratio no mix of swaps
brings both gaps below about 18.4 ps, so the item passes with 1.0 ps to
spare at SS and 1.6 ps at FF. The other two ways were measured on the
routed database and not applied. One or two more SLVT buffers move the
sink 15.7 ps at SS and 9.3 ps at FF each, which would need incremental
routing; two of them and two LVT swaps give about 12 ps at both corners
by the deltas, but take a further 6 ps from the ``clk`` to ``lite_clk``
hold paths at FF. An SLVT swap of the late ``clk`` leaf and its root
buffer moves the ``clk`` sink 7.4 ps at FF and 14.2 ps at SS, which
would shift the timing of the twenty flops of that group, and it helps
FF less than SS, the wrong way round.

The cost is hold on the ``clk`` to ``lite_clk`` paths, which lose the
14.2 ps that ``lite_clk`` moved at FF. Flat timing after the trim, on
the final layouts of commit ``1dea0ff``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold worst
     - ``clk`` to ``lite_clk``, setup and hold
     - ``lite_clk`` to ``clk``, setup and hold
   * - func SS
     - +12.9 ps
     - +26.6 ps
     - +285.0, +60.9 ps (34 paths)
     - +152.4, +194.3 ps (71 paths)
   * - func FF
     - +381.2 ps
     - +8.5 ps
     - +589.9, +8.5 ps
     - +539.5, +74.1 ps
   * - shift SS
     - +8,794.9 ps
     - +26.6 ps
     - +9,333.0, +60.9 ps
     - +9,200.4, +194.3 ps
   * - shift FF
     - +9,399.7 ps
     - +8.5 ps
     - +9,637.9, +8.5 ps
     - +9,587.5, +74.1 ps

Before the trim the ``clk`` to ``lite_clk`` hold was +22.7 ps at FF and
the ``lite_clk`` to ``clk`` hold +62.0 ps. The worst hold path of the top
is now ``u_core_registers.beat_count[26]`` to
``u_lite_registers.s_axil_rdata[26]`` at FF, +8.5 ps with the 28 ps of
hold uncertainty between the clocks.

Flat worst paths
----------------

Flat timing now lists the five worst paths of each check and the worst
paths across the slice boundary from register to register. The five
worst setup paths of func SS are the same path in five slice copies, and
the five worst hold paths in each mode are slice-internal scan links or
the path above:

.. code-block:: text

    flat worst func SS setup 1: +12.9 ps from u_slice_0/u_back.u_contraction.density_third[0][2]$_DFF_P_/QN
        to u_slice_0/u_back.u_contraction.g_lane[0].u_lane.u_mul.product_low_s1[30]$_DFF_P_/D
    flat worst func SS hold 1: +26.6 ps from u_slice_0/u_boys.g_record[0].held[111]$_DFF_P_/QN
        to u_slice_0/u_setup.u_engine.head[8]$_DFFE_PP_/SI
    flat worst func FF setup 1: +381.2 ps from u_bra_queue.u_queue.u_macro/rdata_out[32]
        to u_dispatcher.quiet_count[1]$_DFFE_PP_/D
    flat worst func FF hold 1: +8.5 ps from u_core_registers.beat_count[26]$_DFF_P_/QN
        to u_lite_registers.s_axil_rdata[26]$_DFFE_PP_/D
    flat worst func FF hold 2: +8.8 ps from u_slice_2/u_back.u_contraction.u_sums.g_live[29].sum[56]$_DFF_P_/QN
        to u_slice_2/u_back.u_contraction.u_sums.g_live[23].sum[54]$_DFF_P_/SI
    flat worst shift SS setup 1: +8794.9 ps from u_lite_registers.ar_word[2]$_DFFE_PP_/QN
        to u_lite_registers.s_axil_rdata[21]$_DFFE_PP_/D
    flat worst shift FF hold 1: +8.5 ps, the func FF path above
    flat timing func SS, across the slice boundary: into setup 191.7 ps, into hold 165.2 ps,
        out_of setup 252.7 ps, out_of hold 35.2 ps
    flat timing func FF, across the slice boundary: into setup 563.4 ps, into hold 53.8 ps,
        out_of setup 572.5 ps, out_of hold 22.0 ps

Each func SS setup path uses the slice's whole period, not a port
budget: it starts and ends inside one slice. The func FF setup and the
shift paths start and end in the spine and use the top's period (the
shift setup paths are the AXI4-Lite read data at 100 MHz). No path
across the slice boundary comes within 190 ps of setup or 22 ps of hold,
so the half-period split of the slice port budgets is what the layouts
deliver, and neither the budgets nor the layout changed.

The same path reads +24.9 ps in the slice's own sign-off (bit 20 there,
bit 30 +26.5 ps). Its data path takes 854.9 ps in flat timing and
841.5 ps in the sign-off, with every cell a little slower, while the
launch and capture clocks differ by 29.1 ps after the reconvergence
credit in flat timing and 28.8 ps in the sign-off. The flow extracts its
own SPEF, and on the same DEF of the slice its extraction gives 79.0 pF
in all, where the sign-off's gives 71.7 pF (total of the nets'
capacitances in the two SPEF files). Flat timing run with the
sign-off's parasitics of both levels in place of the flow's reads
+22.9 ps at func SS and hold +6.9 ps at func FF, and the worst path
into the slices +189.7 ps. So 10.0 of the 12 ps come from the flow's
extraction, and 2.0 ps from the slice's clock, which the top's tree
drives with a different slew from the one the slice's own sign-off
assumes at its pin (the launch flop's clock to output is 76.9 ps in
flat timing, 74.0 ps in the slice's sign-off). The flow's figures are
the pessimistic ones, and the slice's timing views, written from the
same extraction, are pessimistic in the same way.

Not done: the trim by extra buffers, which needs incremental routing,
and the trim of the ``clk`` leaf were only measured. Flat timing with
the sign-off's parasitics was run for func SS and func FF only, by hand,
and is not part of ``make flat-timing``.
