Slice clock tree and routing
============================

The slice went from placement to a routed, filled database with one clock
tree, timing repair at the slow and fast corners, global and detailed
routing on M1 to M6, and fill. Three runs changed the flow on the way.

Scan links and hold buffers
---------------------------

The first tree (17,751 sinks, 150 clock gates, 938 buffers, latency 282 to
301 ps, skew 19 ps) left hold misses at FF on almost every scan link, where a
flop's QN drives its neighbour's SI with no logic between. Chains stitched by
location join flops on leaves up to 30 ps apart, and the 8 ps uncertainty and
the SI hold time leave nothing. Repair needed 9,760 hold buffers. The chains
are now read back after the tree and regrouped by the leaf net that clocks
each flop, with chain count, lengths, ports and polarity unchanged.

.. list-table::
   :header-rows: 1

   * - Chains
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - stitched by location
     - 9,760
     - +24.8
     - +5.4
     - 15,141
   * - regrouped by clock leaf
     - 4,791
     - +25.7
     - +6.6
     - 14,772

Slew on the scan enable and the memory clocks
---------------------------------------------

A sign-off run of the electrical and clocks checks on the routed slice found
23 pins over the slew limit, all on the scan enable tree, 8 inputs with no
buffer before their logic, and 97 clock pins over the 60 ps slew limit at the
typical corner. The functional SDC holds ``scan_en`` at 0, and repair leaves
a constant net alone, so the repair after the tree and at global route now
lifts the case analysis on ``scan_en`` and ``test_mode`` and reads the SDC
again, and the tree stage buffers the ports first. The clock misses sat on
the five leaf nets that had taken the memories' clock pins (each register
file adds two 25 fF pins), so each memory now gets a clock buffer of its own.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - TNS (ps)
   * - placed, ideal clocks
     - +30.0
     - -12.2
     - 0
   * - clock tree, repaired
     - +25.7
     - +6.6
     - 0
   * - routed and filled, extracted
     - +19.6
     - +8.3 (FF)
     - 0

Global routing had no overflow. Detailed routing ended with no violation
after six iterations, and the whole slice ran from floorplan to fill in about
2.5 minutes on 6 threads. The sign-off command's slack, routing, clocks and
electrical checks then passed on the routed slice (setup +30.0 ps and hold
+7.5 ps as the command times it), and its drc and lvs checks passed on the
slice's GDS. The static drop is taken up in the whole run of the slice.
