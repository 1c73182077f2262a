Release 1.0: the revisions' tops signed off, and more deck draws
================================================================

The later revisions' tops had stayed open on the sign-off's ``frozen``
check, which took no start that it could compare with their layout (run
record "make signoff from a clean checkout, and the third deck seed").
This record holds the change of that start, a ``make signoff`` from a
clean checkout with it, more draws of the decks at both levels, and CI.

The frozen start of the revisions' tops
---------------------------------------

A later revision's top is the base top's database with the revision's
slice views, so its DEF equals the base top's byte for byte. The
sign-off took no DEF start equal to the final layout, and could not
read the router's own database (schema 0.139 against its 0.129). The
start is now the signed-off base top's DEF read by OpenROAD, the one
that the sign-off runs, with the kit's and the base slice's LEF, and
saved as a database: ``flow/frozen_start.tcl``, built as
``build/je_top/frozen_start.odb`` by ``make REVISION=NAME``. Two builds
of it gave the same file. With it, ``signoff run
signoff/je_top-screen-flag.toml --only frozen`` in the working checkout
gave:

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 130 s
    netlist pass 0 changes
    placement pass 0 changes
    clock_tree pass 0 changes
    pins pass 0 changes
    outline pass 0 changes

and the same run of ``je_top-screen`` passed 5 of 5. Those two runs'
folders were lost with the machine they ran on. In the whole runs of
both revision tops in the ``make signoff`` below, ``frozen`` passed 5 of
5 items again with 0 changes. The two ``tool:`` rows left
``signoff/pending``. ``make revision-top-check`` still runs
in ``make signoff`` beside it.

make signoff from a clean checkout
----------------------------------

A clone of commit ``92fd7a3`` (later than the frozen start change by
the deck window script only) with an empty build folder and an empty HOME ran ``make signoff``,
under signoff 1.6d, and the ``lock`` check compared the locked limits in
each of its runs. CI ran beside its base slice run and the start of its base top
run. The build of the working checkout ran beside the base top run,
and slice deck runs (below) at four cores, each set to be the first
process the system ends when memory runs out, ran beside the base top
run, the screen revision's build and slice run, and the start of the
screen top run. The lines of ``make signoff``, in order:

.. code-block:: text

    SIGNOFF PASS je_slice: 30 passed; not applicable: frozen, antenna, levels, faults        (--release)
    SIGNOFF PASS je_top: 31 passed; not applicable: frozen, antenna, faults                  (--release)
    SIGNOFF PASS je_slice-screen: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL je_top-screen (not signed off): 31 passed; failed: rtl; not applicable: antenna, faults
    SIGNOFF PASS je_slice-screen-flag: 31 passed; not applicable: antenna, levels, faults   (--release)
    SIGNOFF PASS je_top-screen-flag: 32 passed; not applicable: antenna, faults              (--release)

It ended ``failed: je_top-screen-signoff`` and ``make signoff exit 2``
after 292 minutes, the screen top and nothing else. Each run compared
the lock (``lock`` passed in all six). Every project check of each
revision passed in the same run: ``make targets``, ``make
flat-timing``, ``make xcheck`` (the later revisions with the screening
and flag cases), the scan check (``SCAN PASS``, 8 slice chains and 56
top chains), and for the later revisions the floorplan check (24
passed, 0 failed) and ``make revision-top-check`` (the revision top's
DEF, netlist and SPEF equal the base's). Each ECO step's synthesized
and routed netlists were proved ``EQUIVALENT`` to its RTL, and the
sign-off's ``equiv`` and ``rtl`` passed in each slice run. The ECO
steps gave the same cells added, removed, resized and moved as before
(screen 157, 1, 0 and 0, flag 20, 0, 1 and 1, the sign-off's ``frozen``
figures), and the ``goals`` check judged ``eco_cells_share`` at
0.0023406 and 0.00031235 against at most 0.02. ``git status`` in the
clone afterwards showed no change, so the hand-off views built equal
the committed ones of every revision.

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

The screen top's ``rtl`` check failed because its synthesis process was
killed. Five minutes into that run the machine ran out of memory: the
run's own processes held at least 35 GB (two synthesis processes of 12
and 13 GB and the command's own 10 GB), and a slice deck run of 1 GB
was beside it. The system ended the deck run, as it was set to, and
then one of the run's synthesis processes, and the check reported:

.. code-block:: text

    ERROR rtl          0 of 1 items passed, 452 s
            error run: read_slang: yosys exited with -9: no output; ...

Its 31 other checks passed, ``frozen`` among them (5 of 5 items, 0
changes in netlist, placement, clock tree, pins and outline). Nothing
else ran beside the tops' runs from then on.

After ``make signoff`` ended, the same configuration was run again in
the same clone, alone on the machine, with the command of ``make
signoff`` (``-j 8``) and its own ``--out``. Its ``rtl`` check failed in
the same way, with nothing beside it:

.. code-block:: text

    ERROR rtl          0 of 1 items passed, 365 s
            error run: read_slang: yosys exited with -9: no output; ...

and the system log names the killed process, a synthesis process of
13.2 GB. So a whole run of a top at ``-j 8`` can need more than the
machine's 47 GB by itself, when its checks' synthesis processes
coincide. The base and screen-flag tops' runs at ``-j 8`` in the same
``make signoff`` passed. That run could no longer pass and was stopped
after 30 minutes, and the configuration was run again at ``-j 4``
(``build/signoff/je_top-screen.j4``), alone on the machine. It ran 87
minutes, the memory available never fell below 8.4 GB (sampled every 5
s), and it ended:

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 1516 s
    PASS  mutants      2 of 2 items passed, 3799 s
    PASS  drc          3 of 3 items passed, 5175 s
    SIGNOFF PASS je_top-screen: 32 passed; not applicable: antenna, faults

with the same figures as the run in ``make signoff`` (setup +82.3 and
+251.9 ps, hold +10.8 and +8.0 ps at SS and FF, 454.9 mW, 1.645% drop,
no DRC violation). ``make signoff`` now runs each top's run at four
jobs and each slice's at eight. With that setting it was not run again
in full.


The working checkout rebuilt
----------------------------

The working checkout at commit ``92fd7a3``, with an empty build folder,
ran ``make final gds``, ``make REVISION=screen`` and ``make
REVISION=screen-flag`` at the pinned six threads, beside the base top's
release run, in 11 minutes. The first 16 hex digits of the SHA-256 of
each layout equal those of the signed-off layouts (run record "make
signoff from a clean checkout, and the third deck seed"):

.. code-block:: text

    base         je_slice final.def 7a713f439891943d  final.gds fb65850f581e6eff
    base         je_top   final.def 905e2de7bd6c1575  final.gds e33fee7040b23600
    screen       je_slice final.def 4767096fb892e1b7  final.gds 675413413b7bd928
    screen-flag  je_slice final.def c57f6eb209b8a54d  final.gds a48e30dbea22fe5f

and the screen-flag slice's routed netlist was proved ``EQUIVALENT`` to
its RTL. The deck runs below read this build.

Deck draws
----------

The sign-off's DRC checks a sample of windows: 50 of the slice's 247
and 368 of the die's 1,840, and ``--seed N`` draws another sample.
``scripts/deck_windows.py`` reads which windows a run checked from the
clipped window files that it leaves, and its ``--added`` option gives
the windows that hold the cells the ECO steps added (the screen-flag
slice's DEF against the base's: 177 cells, fill, tap and decap cells
left out). Given bad inputs it stopped with exit status 1 each time, as
it should:

.. code-block:: text

    13 x 19 grid swapped to 19 x 13:  two windows fall in one grid cell; the grid is not the run's
    12 x 19 grid:                     the run sampled 50 of 247 windows, against 50 files of a 12 x 19 grid
    the base DEF as BEFORE and AFTER: no cell that build/je_slice/final.def lacks

In the working checkout, built from an empty build folder, ``signoff
run signoff/je_slice-screen-flag.toml --only decks --seed N -j 4`` ran
for seeds 2 to 8 one after another, each with its own ``--out``, beside
the runs of the ``make signoff`` above. Each passed LVS (7 of 7 items)
and DRC (3 of 3 items) with no violation, in 727 to 885 s. The run of
seed 9 was killed by the system for memory after 69 s, at the start of
the screen top's run (above), and the deck runs stopped there. ``scripts/deck_windows.py --added
build/je_slice/final.def build/rev/screen-flag/je_slice/final.def 13
19`` on the seven folders gave:

.. code-block:: text

    union: 182 of 247 windows
    added: 177 cells in 26 windows, 23 of them checked
    added, not checked: 7,6 10,12 11,12

With the default draw of the screen-flag slice's release run in the
``make signoff`` above (50 windows, no violation) added to the seven:

.. code-block:: text

    union: 192 of 247 windows
    added: 177 cells in 26 windows, 24 of them checked
    added, not checked: 7,6 10,12

So eight draws checked 192 of the slice's 247 windows and 24 of the 26
windows that hold ECO cells, with no DRC violation. Windows (7, 6) and
(10, 12) of the 13 x 19 grid, which hold ECO cells, and 55 windows in
all were not checked by DRC. No further slice seed was drawn: the
machine's memory was left to the tops' runs from then on.

At the top, the default draw, which every whole run makes, and seeds 2
and 3 (run records "Sign-off runs of the revisions, and the base
released" and "make signoff from a clean checkout, and the third deck
seed") each checked 368 of the die's 1,840 windows with no violation.
No top seed ran in this session, and the seed runs' folders were not
kept, so which windows the three draws share was not mapped.

CI
--

``.ci/run`` on a clean clone of commit ``92fd7a3``, with an empty HOME
and ``CI=true``, beside the base slice's release run of the ``make
signoff`` above and the start of its base top's, ended:

.. code-block:: text

    16 passed, 0 failed, 0 skipped
    ci exit 0 seconds 2624

that is 44 minutes, over the 30 minutes aimed at and within the
180-minute limit. Its steps: the unit tests, the sign-off's design
checks at each level, equivalence of each synthesized netlist,
placement and the early sign-off run of each level, the floorplan
check, each level through detailed routing with the routing and slack
checks, and equivalence of each level's routed netlist.

``.ci/run`` on a clean clone of commit ``262102b``, with nothing beside
it, ended ``16 passed, 0 failed, 0 skipped`` and ``ci exit 0 seconds
2126`` (35 minutes).
