make signoff from a clean checkout, and the third deck seed
============================================================

The build cache of the earlier runs was gone, so every layout was built
again from committed files, and the sign-off command was now version
1.6d. This record holds a ``make signoff`` from a clean clone with an
empty build folder, the ``frozen`` item of the revisions' tops tried
again under 1.6d, and the decks' third seed.

The build from nothing
----------------------

In the working checkout, with an empty build folder, ``make final gds``,
``make REVISION=screen`` and ``make REVISION=screen-flag`` took 12
minutes at the pinned six threads, both revisions' ECO steps included.
The base came out the same files as the signed-off base (SHA-256, first
16 digits, as in run record "Sign-off runs of the revisions, and the
base released"):

.. code-block:: text

    je_slice/synth/je_slice.v  a35836d8547f4859   je_top/synth/je_top.v  88a6e92f9ae2b3be
    je_slice/final.def         7a713f439891943d   je_top/final.def       905e2de7bd6c1575
    je_slice/final.v           358fc6a5b7800424   je_top/final.v         cd67739dda12fc3c
    je_slice/final.gds         fb65850f581e6eff   je_top/final.gds       e33fee7040b23600

The revisions' slices:

.. code-block:: text

    screen       synth/je_slice.v 1fca4c7633f5f7d2  final.def 4767096fb892e1b7  final.v b86a3f7b81048850  final.gds 675413413b7bd928
    screen-flag  synth/je_slice.v a7bee53480d3c5fb  final.def c57f6eb209b8a54d  final.v 54c9a1e44bd692cb  final.gds a48e30dbea22fe5f

The screen-flag slice's DEF, netlist and GDS equal the checksums in its
committed hand-off manifest (``handoff/screen-flag/je_slice/SHA256SUMS``,
commit ``5c25376``).

make signoff from a clean checkout
----------------------------------

A clone of commit ``89217f6`` with an empty build folder ran ``make
signoff`` alone, except for the deck run below beside its slice runs
and ``.ci/run`` beside the screen-flag slice's run. It took 276 minutes
and ended ``make signoff exit 2`` with ``failed: je_top-screen-signoff
je_top-screen-flag-signoff``, the two revision tops and nothing else.
Its lines, in order:

.. code-block:: text

    SIGNOFF PASS je_slice: 30 passed; not applicable: frozen, antenna, levels, faults            (--release)
    SIGNOFF PASS je_top: 31 passed; not applicable: frozen, antenna, faults                      (--release)
    SIGNOFF PASS je_slice-screen: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN je_top-screen (not signed off): 31 passed; open: frozen; not applicable: antenna, faults
    SIGNOFF PASS je_slice-screen-flag: 31 passed; not applicable: antenna, levels, faults       (--release)
    SIGNOFF FAIL je_top-screen-flag (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults   (--release)

Every project check of each revision passed in the same run: ``make
targets``, ``make flat-timing``, ``make xcheck``, the scan check
(``SCAN PASS``, 8 slice chains and 56 top chains), and for the later
revisions the floorplan check (24 of 24) and ``make revision-top-check``
(the revision top's DEF, netlist and SPEF equal the base's). The ECO
steps and the synthesized and final netlists of both were proved
``EQUIVALENT`` by the project's equivalence run, and the sign-off's
``equiv`` and ``rtl`` passed in each slice run.

Figures of those runs (slack in ps, the sign-off's per-corner figures,
func mode):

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
     - 72.51
     - 0.648%
   * - base ``je_top``
     - +82.3
     - +10.8
     - +251.9
     - +8.0
     - 454.50
     - 1.645%
   * - screen ``je_slice``
     - +24.7
     - +17.5
     - +317.0
     - +5.0
     - 72.58
     - 0.648%
   * - screen ``je_top``
     - +82.3
     - +10.8
     - +251.9
     - +8.0
     - 454.89
     - 1.645%
   * - screen-flag ``je_slice``
     - +24.7
     - +17.5
     - +316.9
     - +5.0
     - 72.59
     - 0.648%
   * - screen-flag ``je_top``
     - +82.3
     - +10.8
     - +251.9
     - +8.0
     - 454.95
     - 1.645%

The frozen figures of the slice runs: screen added 157, removed 1,
resized 0 and moved 0 cells of the base's 67,077 (0.234%, 0.0015%, 0%
and 0%; ``eco_cells_share`` 0.00234, at most 0.02); flag added 20,
removed 0, resized 1 and moved 1 of the screen slice's 67,233 (0.030%,
0%, 0.0015% and 0.0015%; ``eco_cells_share`` 0.00031). The base's
figures equal those of its release runs on commit ``49cab67``.

``.ci/run`` on a clean clone of commit ``6e3988d``, with an empty HOME,
passed 16 of 16 steps in 2,535 s, over the 30 minutes aimed at, with a
slice sign-off run beside it for most of that time. Alone on the
machine, ``.ci/run`` on a clean clone of commit ``b198d3f`` (later
commits change documents only) passed 16 of 16 steps in 2,221 s.

The frozen item at the revisions' tops, tried again
---------------------------------------------------

Under signoff 1.6d the top's ``frozen`` check still stops on a start
equal to the layout:

.. code-block:: text

    OPEN  frozen       0 of 1 items passed, 23 s
            error run: frozen.start is the final layout itself

A probe with the start given as the base top's database
(``build/je_top/final.odb``) in place of its DEF, in a configuration
under ``build/`` that was not committed, stopped too, since the
command's own reader refuses the flow's database:

.. code-block:: text

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Both items stay in ``signoff/pending`` as faults of the command, with
``make revision-top-check`` in their place, and a release run of a
revision top cannot pass while they are open.

The third deck seed
-------------------

``signoff run signoff/je_top-screen.toml --only decks --seed 3 -j 8``
ran in the working checkout on the screen top's GDS (the base top with
the screen slice merged), beside the slice runs of the ``make signoff``
above and never beside a top run: the loop of ``make signoff`` was held
between the screen slice's run and the screen top's until the deck run
ended. A first attempt at ``-j 4``, started
beside the base top's release run, was stopped by a memory guard at
2 GB free after its LVS had passed; the second ran to the end:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 645 s
    PASS  drc          3 of 3 items passed, 2498 s
            note: the deck ran on 368 of the die's 1840 windows; --seed draws others
            note: 231479 markers lie in 16 rules that stock blocks break too, and are not judged

With the default draw and seed 2 (run record "Sign-off runs of the
revisions, and the base released"), three draws of 368 windows each
found no DRC violation. The draws may overlap, so they cover at most
1,104 of the die's 1,840 windows; the command does not report which
windows it drew, and the rest of the die was not checked by DRC.

A weakness found and fixed
--------------------------

``make handoff`` copied the small views it had built over the committed
ones in ``handoff/NAME/``, and the sign-off's ``rebuilt`` check then
compared the committed files with their own copies, so within ``make
signoff`` it could not fail. ``make handoff`` now leaves the committed
views as they are (``HANDOFF_UPDATE=1`` copies the new ones, to be
committed). The clean clone of ``make signoff`` above ran before that
change; after its run, ``git status`` in that clone showed no change
under ``handoff/``, so the views it built equal the committed ones of
every revision. With the change, ``make handoff`` on the base left
``handoff/base`` untouched and ``signoff run signoff/je_slice.toml
--only rebuilt`` passed 9 of 9 items.
