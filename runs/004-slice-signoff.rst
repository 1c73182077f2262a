First whole sign-off of the slice
=================================

The slice was built from a clean copy of the project through routing with
``make ci`` and then run through the whole sign-off command
(``signoff run signoff/je_slice.toml``), which took 25 minutes. The copy
builds no GDS, so DRC and LVS could not run. Timing through the memories
rests on their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup slack
     - +30.0 ps
     - 0
   * - hold slack
     - +5.5 ps
     - 0
   * - router violations
     - 0
     - 0
   * - static drop, VDD
     - 1.565%
     - 1.0%
   * - static drop, VSS
     - 1.434%
     - 1.0%
   * - power
     - 72.6 mW
     -
   * - cell area
     - 11,882 um2
     -

The report's verdict line reads::

   SIGNOFF FAIL je_slice (not signed off): 19 passed; failed: mutants, gatesim, structure, ir, drc, lvs; open: clocks, electrical, record

Causes and fixes
----------------

``structure`` failed on one unread input, ``test_mode``. The slice has no
logic that test mode changes, because its reset comes registered from the
spine, so the port is now listed under ``[[allow]]`` with that reason.

``ir`` failed with the worst drop at the J store macro, in the corner nearest
the spine::

   fail drop/VDD: 1.565 % (at most 1), 11 mV at u_back.u_jstore.u_queue.u_macro (119.696, 14.496)

The slice's grid must carry more current into that corner. This stands in
``signoff/pending`` until the grid is changed.

``gatesim`` failed in every run from random starts and from all ones, with
the same first error::

   ERROR 1.9 ns output: pair 0x8d1c is not in the case

The bench judges an output beat before the reset has acted, which a netlist
that starts from random flop values can present. ``mutants`` caught 24 of 30
mutants (80%, at least 85%). Both are bench items and stand in
``signoff/pending``.

``clocks`` (97 of 17,751 clock pins over the 60 ps slew limit at TT, worst
95.3 ps) and ``electrical`` (23 pins over the slew limit at SS, and 8 inputs
that reach logic with no buffer) were open, as listed beforehand.
``record`` stays open until a run is recorded.
