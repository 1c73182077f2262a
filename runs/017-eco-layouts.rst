ECO layouts of the screen and screen-flag revisions
==================================================

``make REVISION=screen`` and ``make REVISION=screen-flag`` were run on a
copy of the checkout with copies of the base databases, at 4 threads
(the project pins 6, and layout at 6 was not run for these steps). Each
step synthesizes the patched RTL with the base's script, finds the
registers whose next-state function changed by comparing their input
cones between the old and the new netlist, carries only those cones into
the routed slice of the step before, and reroutes the nets whose pins
changed, with every other cell locked.

Resynthesis reshuffles logic that the change never touched: 8,938
endpoints differ in structure between the base and screen netlists,
and simulation of both on 3,072 random patterns narrows them to the 71
whose function changed. A first version also reused existing nets whose
values matched on the patterns; one of them differed only under a rare
enable, which the equivalence check of the result found, and that reuse
was removed. The first screen-flag run then failed the script's own
simulation of every endpoint against the new netlist (4 endpoints),
because the screen layout's gates carry the base synthesis's names; the
script now looks reusable nets up in the layout's own netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - screen (on base)
     - screen-flag (on screen)
   * - synthesized cells, registers
     - 57,563, 17,786
     - 57,432, 17,789
   * - changed endpoints, new flops
     - 71, 35
     - 7, 3
   * - cells added (hold buffers among them)
     - 157 (6)
     - 20 (1)
   * - cells removed, resized, moved
     - 1, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0
   * - flow timing, setup func SS, hold func FF
     - +12.7 ps, +5.6 ps
     - +12.6 ps, +5.6 ps
   * - final netlist against the revision's RTL
     - EQUIVALENT
     - EQUIVALENT
   * - floorplan check, scan chains
     - 24 of 24, 2,223 to 2,224 flops, SCAN PASS
     - 24 of 24, 2,223 to 2,224 flops, SCAN PASS

The flow's timing reads the base at +12.9 ps and +8.8 ps in the same
script, so the worst hold of each change is on a new scan link. The
sign-off command's ``frozen``, ``equiv``, ``slack`` and ``routing``
checks on the screen slice passed (``SIGNOFF PARTIAL``): setup +24.7 ps
and hold +5.0 ps, against +24.9 and +6.9 ps in the base's whole run,
``cells_added`` 157 and ``cells_moved`` 0, 0.23% of the slice's 67,077
cells against the 2% limit, and ``nets_rerouted`` 301. Running the
screen step again gave the same final DEF.

Not done: no whole sign-off run of either revision at either level, so
neither is signed off; the goals check, which judges the 2%, was not run;
the revisions' hand-off views are not built, so the ``[[rebuilt]]``
entries of their configurations name files that do not exist yet;
``make signoff`` and ``make ci`` cover only the base.
