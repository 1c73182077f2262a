make signoff in one run from a clean checkout
=============================================

``make signoff`` had not yet ended in ``SIGNOFF PASS`` at every level in
one run. In the last (run record "Release 1.0: the revisions' tops signed
off, and more deck draws") the screen top's ``rtl`` check lost its
synthesis process for memory at eight jobs, and ``make signoff`` has
run the tops at four jobs since. This record holds a ``make signoff``
with that setting, from a clean checkout, with no other run beside
it.

The run
-------

A clone of commit ``7dd6139`` with no build folder and an empty HOME
ran ``make signoff`` under signoff 1.6d. Later commits change documents
only. Beside it ran only edits of documents and a loop that sampled the free
memory once a minute. The lines of ``make signoff``, in order:

.. code-block:: text

    SIGNOFF PASS je_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS je_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS je_slice-screen: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS je_top-screen: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS je_slice-screen-flag: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS je_top-screen-flag: 32 passed; not applicable: antenna, faults

It ended with ``signed off: every revision at both levels and every
check of the project`` and ``make signoff exit 0`` after 422 minutes.

The base and ``screen-flag`` runs at both levels were made with
``--release``. The slices' runs took 29, 29 and 47 minutes at eight jobs,
and the tops' 86, 99 and 111 minutes at four (base, screen and
screen-flag). The memory available, sampled once a minute, fell to
6.8 GB at its lowest, in the screen-flag top's run. Each run compared the lock
(``lock`` passed in all six).

Every project check of each revision passed in the same run: ``make
targets``, ``make flat-timing``, ``make xcheck`` (the later revisions
with the screening and flag cases), the scan check (``SCAN PASS``, 8
slice chains and 56 top chains), and for the later revisions the
floorplan check (24 passed, 0 failed) and ``make revision-top-check``
(the revision top's DEF, netlist and SPEF equal the base's). Each ECO
step's synthesized and routed netlists were proved ``EQUIVALENT`` to
its RTL. The sign-off's ``frozen`` passed in each later revision, 3 of
3 items at the slice (pins, pin order and outline, 0 changes) and 5 of
5 at the top (netlist, placement, clock tree, pins and outline, 0
changes), and ``goals`` judged ``eco_cells_share`` at 0.0023406
(screen) and 0.00031235 (screen-flag) against at most 0.02.
``git status`` in the clone afterwards showed no change, so the
hand-off views built equal the committed ones of every revision.

Figures of the six runs (slack in ps, the sign-off's per-corner
figures, func mode):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Power (mW)
     - IR drop
   * - base ``je_slice``
     - +24.9
     - +25.6
     - +322.3
     - +6.9
     - 72.5
     - 0.648%
   * - base ``je_top``
     - +82.3
     - +10.8
     - +251.9
     - +8.0
     - 454.5
     - 1.645%
   * - screen ``je_slice``
     - +24.7
     - +17.5
     - +317.0
     - +5.0
     - 72.6
     - 0.648%
   * - screen ``je_top``
     - +82.3
     - +10.8
     - +251.9
     - +8.0
     - 454.9
     - 1.645%
   * - screen-flag ``je_slice``
     - +24.7
     - +17.5
     - +316.9
     - +5.0
     - 72.6
     - 0.648%
   * - screen-flag ``je_top``
     - +82.3
     - +10.8
     - +251.9
     - +8.0
     - 454.9
     - 1.645%

They equal those of the runs in the record named above. The sign-off
times the top with the slice's Liberty views, which the flow writes in
one session for each corner.

CI
--

``.ci/run`` on a clean clone of commit ``ceac9c4``, with an empty HOME
and nothing beside it, ended ``16 passed, 0 failed, 0 skipped`` and
``ci exit 0 seconds 2515`` (42 minutes), over the 30 minutes aimed at
and within the 180-minute limit.
