Sign-off runs of the revisions, and the base released
=====================================================

The ECO layouts of run record "ECO layouts of the screen and
screen-flag revisions" were built again in the checkout with ``make
REVISION=screen`` and ``make REVISION=screen-flag`` at the pinned six
threads. The final DEF, netlist and Liberty views of both steps are the
same files as the four-thread build, byte for byte. Both steps take
about two minutes each, and the whole of both revisions, with
synthesis, equivalence, views and GDS, took 4 minutes.

Each run below was made alone on the machine, from a checkout of the
commit given, with the layouts of the cache.

Fixes before the runs
---------------------

**GDS time stamps.** The GDS writer stamped each file with the time, so
two streams of one DEF differed. It now writes no time stamps. The base
GDS of both levels was streamed again, a layout comparison of the old
and new files found the same geometry (and found the screen slice
different from the base slice), and a second stream of the slice gave
the same SHA-256. Resynthesis of both levels in a clean clone gave
netlists equal to the signed-off ones, byte for byte, and the clean
build of CI, below, laid out the base again with the same files.

**The revisions' bench cases.** The first whole run of the screen slice
failed in ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on one
run:

.. code-block:: text

    fail run/test=registers,screen_overlap,...: BENCH FAIL screen_overlap: 1 errors
    %Warning: tests/cases/screen_overlap/info.hex:0: $readmem file not found

The sign-off runs the bench from the project's root, where only the
base's cases stand, and the revision's cases had been written by hand in
its copy, which each rebuild of the copy removed. The copy now writes
its cases with the revision's own generator, and every bench run of a
revision gets ``+cases=`` with that copy's folder (the bench reads
``tests/cases`` without it). From the root, the run fails without the
plusarg and passes with it. The four-state check of a revision runs in
its copy.

**A record first.** A release run refuses a configuration without rows
in ``runs/signoff.csv`` ("CI and releases compare figures with the
record; write it in a run of your own"), so each revision was first run
whole with ``--record``.

**Memory.** Two whole slice runs side by side, each at ``-j 7``, used
all 47 GB and the system stopped one of them. One whole slice run alone
peaked at 27 GB of the machine's memory and a top run at 37 GB, so the
runs were made one at a time, with only a deck run beside a slice run.

The ECO step screen
-------------------

.. code-block:: text

    SIGNOFF PASS je_slice-screen: 30 passed; not applicable: antenna, levels, faults, record
    je_slice-screen goals eco_cells_share pass 0.0023406 (at most 0.02)
    je_slice-screen frozen pins, pin_order, outline: 0 changes
    je_slice-screen figures: cells_added=157 cells_removed=1 cells_resized=0 cells_moved=0
        nets_rerouted=301 placed_cells=67233 setup_slack_ns=0.024748 hold_slack_ns=0.004983
    je_slice-screen hold/func/FF pass 0.004983 ns, u_ket_store.screen_threshold[15]$_DFFE_PP_/QN
        to u_ket_store.density_skip[0]$_DFF_P_/SI
    je_slice-screen mutants all 26 of 30 caught, control 17 of 20

    SIGNOFF FAIL je_top-screen (not signed off): 30 passed; failed: frozen; not applicable: antenna, faults, record
    ERROR frozen       0 of 1 items passed, 21 s
            error run: frozen.start is the final layout itself
    je_top-screen levels je_slice pass
    je_top-screen figures: setup_slack_ns=0.082331 hold_slack_ns=0.008038 power_mw=454.89

The top of a revision is the base's database with the revision's slice
views and GDS, so its DEF is the base's DEF byte for byte, and the
sign-off's frozen check stops on that start. It stands in
``signoff/pending`` as a tool item, with ``make revision-top-check`` in
its place, which finds the revision top's DEF, netlist and SPEF equal to
the base's and fails on a start that differs. Every other check of the
top passed, levels on the screen slice's run, DRC and LVS on the GDS
with the screen slice merged.

The ECO step flag
-----------------

The first whole run of the flag slice, on commit ``650efc8``, failed in
``electrical``:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 31 pins over; worst eco_screen_cell76/A2 0.3547 ns (at most 0.32)

All 31 pins hang on one net, driven by the inverter ``rebuffer5400``
(``INVx2_ASAP7_75t_R``) with 30 loads. The screen step had put 17 loads
on it, within the limit, and the flag step's cones reused the same net
for four more. The ECO script checked hold on the new paths but not
slew, although its own reports of the mode and corner sessions showed
the same 31 pins. The script now extracts the routed wires after the
hold rounds, reads the slew violators, gives each one's driver the next
drive of its family and threshold voltage, places it legally and routes
its nets again, for up to three rounds, and stops with an error if any
pin is still over. On the flag step it changed ``rebuffer5400`` to
``INVx3_ASAP7_75t_R``, which moved one site to fit. On the screen step
it found no violator, and the screen layout came out the same DEF and
netlist byte for byte, so the screen runs above stand.

.. code-block:: text

    SIGNOFF PASS je_slice-screen-flag: 30 passed; not applicable: antenna, levels, faults, record
    je_slice-screen-flag goals eco_cells_share pass 0.00031235 (at most 0.02)
    je_slice-screen-flag figures: cells_added=20 cells_removed=0 cells_resized=1 cells_moved=1
        nets_rerouted=71 placed_cells=67253 setup_slack_ns=0.024704 hold_slack_ns=0.004974
    je_slice-screen-flag mutants all 26 of 30 caught, control 17 of 20

That run was on commit ``5c25376``. Both revisions' draws leave the
base's survivors 3, 13, 17, 28, 93 and 94, and 106, the base's 105
under another number. The base's 109 is not among their survivors.

The screen-flag slice was then run with ``--release`` on the same
commit, and the top whole with ``--record``, with the tool item of its
``frozen`` check listed:

.. code-block:: text

    SIGNOFF PASS je_slice-screen-flag: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN je_top-screen-flag (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record
    je_top-screen-flag figures: setup_slack_ns=0.082331 hold_slack_ns=0.008038 power_mw=454.95

The top's power is 0.45 mW above the base's, and its slack and drop are
the base's. No release run of the screen-flag top was made, since a
release fails on any open item.

Base release
------------

Both levels of the base were run with ``--release`` on commit
``49cab67``, the slice first, since the top's ``levels`` check needs the
slice's whole run on its current GDS (the GDS without time stamps). The
base bench had changed since the base's last runs (the ``lite_rst_n``
bound and ``+cases``), and the release runs ran it again.

.. code-block:: text

    SIGNOFF PASS je_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS je_top: 31 passed; not applicable: frozen, antenna, faults
    je_slice figures: synth_cells=57520 cell_area_um2=11817 power_mw=72.51
        setup_slack_ns=0.024887 hold_slack_ns=0.006942 timed_endpoints=72624
    je_top figures: synth_cells=41186 power_mw=454.5 setup_slack_ns=0.082331
        hold_slack_ns=0.008038 timed_endpoints=67544

Both runs compared their figures with ``runs/signoff.csv`` and found
them within 2%, and every figure equals the base's whole runs on commit
``1dea0ff``. Coverage was 98.3% and 95.4% at the slice and 98.8% and
96.7% at the top, and the mutants 26 of 30 and 16 of 20 at the slice
and 28 of 30 and 18 of 20 at the top.

Deck seeds
----------

The sign-off's DRC samples 368 of the die's 1,840 windows. The decks
were run twice more with other seeds, each alone with its own output
folder, on the tops of the later revisions, whose top-level layout is
the base's:

.. list-table::
   :header-rows: 1

   * - Run
     - DRC
     - LVS
     - Markers in rules that stock blocks break too
   * - ``je_top-screen --only decks --seed 2`` (commit ``650efc8``)
     - pass, 0 violations in 368 windows
     - pass
     - 228,541 in 16 rules
   * - ``je_top-screen-flag --only decks --seed 3`` (commit ``b615fe1``)
     - stopped twice, not finished
     -
     -

A deck run was stopped whenever the machine came within 4 GB of its
memory. The first attempt at seed 2 was stopped so beside a top's whole
run, after its LVS had passed, and ran again beside a slice's run, with
an hour of DRC at four cores. Seed 3, on the screen-flag top, was
stopped the same way beside that top's run and was not run again, for
want of time, so the default draw and seed 2 were judged.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - screen
     - screen-flag
   * - ``make flat-timing``, func SS setup
     - +12.7 ps
     - +12.6 ps
   * - ``make flat-timing``, worst hold (func FF)
     - +5.6 ps (inside the slice, a new scan link)
     - +5.6 ps
   * - ``make flat-timing``, slice boundary
     - into >= 192.1 ps setup SS, >= 53.5 ps hold FF; out of >= 252.4 ps
       and >= 22.3 ps
     - the same
   * - ``make targets``
     - every item passes; slice ``clk`` SS 230.7 to 332.8 ps
     - every item passes; the same within 0.3 ps
   * - ``make revision-floorplan-check``
     - 24 of 24; chains 2,223 to 2,224 flops
     - 24 of 24; chains 2,223 to 2,224 flops
   * - ``make revision-scan-check``
     - SCAN PASS, slice and top (56 chains)
     - SCAN PASS, slice and top
   * - ``make xcheck``
     - XCHECK PASS in 3 runs
     - XCHECK PASS in 3 runs
   * - ``make revision-top-check``
     - DEF, netlist and SPEF equal the base's
     - the same

``.ci/run`` on a clean clone of commit ``4a23cdc`` passed 16 of 16 steps in
1,958 s. Its empty build laid out the base again from synthesis, and its
files equal the signed-off base's by SHA-256:

.. code-block:: text

    je_slice/synth/je_slice.v  a35836d8547f4859   je_top/synth/je_top.v  88a6e92f9ae2b3be
    je_slice/final.def         7a713f439891943d   je_top/final.def       905e2de7bd6c1575
    je_slice/final.v           358fc6a5b7800424   je_top/final.v         cd67739dda12fc3c
    je_slice/final.gds         fb65850f581e6eff   je_top/final.gds       e33fee7040b23600

The GDS came from ``make gds`` in that clone after the run. Not run:
``make signoff`` from a clean checkout, which now runs every revision,
and the decks at the third seed.
