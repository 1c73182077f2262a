Top clock trees and routing
===========================

The top was taken from placement to a routed, filled database with the
routed slice's views, a ``clk`` tree along the spine, a ``lite_clk`` tree
delayed to the spine's ``clk`` registers, global and detailed routing on M1
to M7, and its GDS with the six slices merged. Four runs changed the flow.

Spine height
------------

With the spine at 58 % starting utilization (45.36 um tall), global routing
crowded the spine's edges under the slices' pin rows, up to 144 % of the
tracks near the die's centre, and the repair pushed clock leaves 166 ps
apart. A detailed route of that database still had 78,483 violations after
its fourth pass and was stopped. At 45 % the power grid could not be joined
across the channels. At 40 % (62.64 um) the congestion was gone.

.. list-table::
   :header-rows: 1

   * - Spine
     - Die (um)
     - After global route, setup / hold (ps)
     - Congestion
   * - 58 %, 45.36 um
     - 398.304 x 436.320
     - -133.6 / -35.5
     - up to 144 %
   * - 40 %, 62.64 um
     - 398.304 x 453.600
     - -87.0 / +9.9 before the final repair
     - none over capacity

Hold buffers on the scan links
------------------------------

The spine's tree spans about 480 ps of insertion, and neighbouring flops of
a chain stitched by location sat on distant leaves: hold repair at FF took
18,369 buffers. Regrouping each chain by clock leaf after the tree, as in
the slice, took it to 1,837 at global route. The ``lite_clk`` root gets a
chain of 18 buffers that brings its flops to within about 40 ps of the
spine's ``clk`` registers at both corners.

Power grid vias
---------------

The first sign-off DRC of the merged GDS failed two rules in the M6-to-M9
via stacks of the top grid: 4,775 V6 spacing markers (34 nm between cuts,
45 nm required) and 404 M7 width markers (landings as wide as the 1.6 um
strap). The stacks are now built with a cut pitch of 0.34 um in the strap's
direction and at most two columns, and a later DRC found neither rule on the
windows it checked. The grid joins M6 to the mesh with fewer vias, so the
top's IR drop has to be measured again.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - TNS (ps)
   * - clock tree, repaired
     - -96.3 (``scan_in`` ports only)
     - +7.9
     - -1,675
   * - global route, repaired
     - +5.0
     - +9.6
     - 0
   * - routed and filled, extracted
     - +14.7
     - +5.6
     - 0
   * - flat, both levels, register to register
     - +17.0
     - +5.6
     - 0

Detailed routing ended with no violation, and the antenna and wiring checks
found nothing. Flat timing reads each slice copy with the slice's SPEF; two
``scan_in`` input paths read -9.6 ps hold there, because the port's
reference moves once the slice flops are counted, while the top timed alone,
as sign-off times it, is clean. Not run on this database: the whole sign-off
command, its IR drop and the decks after the last grid change.

The picture shows the routed top: the six slice abstracts, the spine with
its logic, the west and east stream pins, and the AXI4-Lite and scan wires
crossing the slices on M7.

.. image:: je_top_routed.png
   :width: 400
