First placement
===============

Both levels were floorplanned, scanned and placed at full size from the
first netlists that elaborated (``make place``), and then again at one lane.
Two runs of the top changed the floorplan.

Bra queue beside the input stream
---------------------------------

With the bra queue macro 24 um in from the west edge, global routing of the
top overflowed to 191 % in 953 spots, every one of them beside the macro: the
queue stood in the path of the broadcast, bra and return buses that run the
length of the spine. The queue was moved flush with the west core edge, where
the stream input feeds it, and the buses pass it on one side.

.. list-table::
   :header-rows: 1

   * - Queue
     - Worst overflow
     - WNS after global route
   * - 24 um in from the west edge
     - 191 %
     - -159 ps
   * - flush with the west core edge
     - none
     - +0.75 ps

Port buffers along the north and south edges
--------------------------------------------

The AXI4-Lite and scan inputs arrive on the north and south edges, over a
slice from the spine. The driving cell of the specification cannot drive the
220 um wire, and 82 inputs broke the 320 ps slew limit. A strip of rows 6.48 um
deep was added along each of those edges for the ports' buffers. Left open,
the strips drew spine logic into them, which stretched paths across the die
(WNS -1,180 ps, 2,819 slew misses); fenced so that only the ports' buffers and
tie cells stand there, they cleared the misses.

Result at one lane
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Starting utilization
     - Cells
     - WNS / TNS (ps)
     - Hold (ps)
   * - ``je_slice``
     - 124.416 x 186.840
     - 57.46 %
     - 60,547
     - +30.0 / 0
     - -12.2
   * - ``je_top``
     - 398.304 x 436.320
     - 48.0 %
     - 47,202
     - +3.1 / 0
     - +25.7

Timing is at SS in functional mode, with scan flops, clock gates, 5 % derates
and 30 ps uncertainty, and ideal clocks. The worst slice path runs through
the contraction lane's multiplier and the worst top path through the
back-transform's FMA. Hold is not repaired before the clock tree. The
floorplan and scan check passed 24 of 24 items on the slice and 27 of 27 on
the top; a copy of the placed slice with the J store turned, three cells in a
halo and one scan input cut failed it on four items. ``signoff run --early``
passed at both levels.

The slice picture shows the macro columns: ket buffers and Boys table on the
west side, R banks and J store on the east side, pins on the south edge.

.. image:: je_slice_placed.png
   :width: 300
