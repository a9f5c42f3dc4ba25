Release runs
============

Release 1.3, commit 010377f
---------------------------

Release 1.3 is commit ``010377f`` (tag ``release-1.3``): the base ``spare``
with the AHB crossing mend, both levels built afresh. ``make release`` ran
once from a clean clone with an empty build folder, on 8 layout threads
(pinned) and sign-off at 8 threads, from 09:02 to 10:27 UTC (84 min 51 s),
``make handoff RUN=release`` included. From the run's log::

   == eco-src: pass (56 s)
   == spare-layout: pass (1675 s)
   == spare-bytes: pass (1 s)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tracker_sc-spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff-spare-sc: pass (693 s)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracker_top-spare: 31 passed; not applicable: frozen, antenna, rebuilt
   == signoff-spare-top: pass (2563 s)
   == spare-own-checks: pass (55 s)
   == spare-check-faults: pass (7 s)
   signoff: 7 passed, 0 failed

The final DEF and GDS of both levels and the partition's four views matched
``spare3.sha256``, and every figure matched ``signoff.csv``. The hand-off
wrote 28 files with the manifest headed ``# release 1.3, grade 1.0625 GHz,
dsp_clk period 941 ps``. The machine's used memory peaked at 12.9 GB.
Releases 1.0 to 1.2 and the grade were not rebuilt in this run.

Release 1.2, commit 64576fe
---------------------------

Release 1.2 is commit ``64576fe`` (tag ``release-1.2``): release 1.0's two
levels and release 1.1's ECO, rebuilt from the committed files, and the
speed grade ``fast`` at 888 ps, both levels built afresh. ``make release``
ran once from a clean clone inside the project's folder with an empty build
folder, on 8 layout threads (pinned), sign-off at 8 threads for the
partitions and 4 for the three tops. It ran from 02:10 to 06:51 UTC
(280 min 55 s): ``make signoff SIGNOFF_FLAGS=--release`` took 279 minutes
(the sum of its steps' times) and ``make handoff RUN=release`` and ``make
fast-handoff RUN=release`` under 2 minutes together. From the run's log::

   == layout: pass (1146 s)
   == release-1.0-bytes: pass (1 s)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tracker_sc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff-sc: pass (603 s)
   PASS  faults       3 of 3 items passed, 92 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracker_top: 31 passed; not applicable: frozen, antenna, rebuilt
   == signoff-top: pass (4096 s)
   == utilization: pass (1 s)
   == slvt: pass (4 s)
   == clock: pass (5 s)
   == flat-timing: pass (22 s)
   == scan-shift-sc: pass (1 s)
   == scan-shift-top: pass (5 s)
   == xprop-netlist: pass (1 s)
   == eco: pass (409 s)
   PASS  frozen       7 of 7 items passed, 140 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracker_top-eco: 32 passed; not applicable: antenna, rebuilt
   == signoff-eco: pass (4229 s)
   == eco-own-checks: pass (52 s)
   == eco-xprop-netlist: pass (1 s)
   == fast-layout: pass (1400 s)
   == fast-bytes: pass (1 s)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 25 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles=1807 synth_cells=16758 die_area_um2=5281.5 core_area_um2=5125.5 cell_area_um2=2532.1 wire_length_um=79083 power_mw=14.304 period_ns=0.888 setup_slack_ns=0.011068 hold_slack_ns=0.010042 timed_endpoints=7780 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tracker_sc-fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff-fast-sc: pass (526 s)
   PASS  mutants      2 of 2 items passed, 3875 s
   PASS  drc          3 of 3 items passed, 3917 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 260 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbols_per_clock=4 bench_cycles=1600 synth_cells=19863 die_area_um2=51660 core_area_um2=51160 cell_area_um2=4043.9 wire_length_um=6.0149e+05 power_mw=137.74 period_ns=0.888 setup_slack_ns=0.014461 hold_slack_ns=0.005237 timed_endpoints=19488 exceptions=12 excepted_endpoints=158 max_delays_ns=0.888
   SIGNOFF PASS tracker_top-fast: 31 passed; not applicable: frozen, antenna, rebuilt
   == signoff-fast-top: pass (4192 s)
   == fast-own-checks: pass (67 s)
   signoff: 20 passed, 0 failed

Release 1.0's final DEF and GDS of both levels and the partition's four
views matched ``release_1.0.sha256``, the grade's matched ``fast9.sha256``,
and the ECO's DEF and GDS have eco1's SHA-256 (``c8fb16f1...`` and
``dc057451...``), so the release signs off the layouts recorded in
``closing_run.rst``, ``eco.rst`` and ``fast.rst``. Every sign-off figure
equals its row in ``signoff.csv``, which sign-off's ``record`` check
compared, and every own check's figure equals the README's: for the grade
setup +11.1 ps (partition) and +14.5 ps (top) at SS, hold +10.0 ps and
+10.1 ps (func) and +5.2 ps (shift) at FF, 137.7 mW, utilization 57.0% and
50.6%, SLVT 14.2% and 27.1%, insertion 226.9 and 451.6 ps, skew 42.0 ps in
the partition, 51.8 ps in the top's tree and 83.5 ps across the hierarchy,
gate spread 1.9 ps, flat setup +5.2 ps (func, SS) and hold +6.4 ps (func,
FF) and +6.2 ps (shift, FF), scan shift through every chain with no bit
wrong. ``make handoff`` wrote release 1.1's 26 files and a manifest naming
release 1.1 at 941 ps, and ``make fast-handoff`` the grade's 26 files and a
manifest naming release 1.2, grade ``fast`` (1.125 GHz) and 888 ps, each
file with run ``release`` and commit ``64576fe``; the grade's six Liberty
views and two GDS files have the same SHA-256 as the working build's.

The machine ran slower than in release 1.1's run: the same steps took 19
against 9 minutes for release 1.0's layouts, 68 against 44 for its top's
sign-off run and 70 against 40 for the ECO's, with nothing else running
beside the sign-off runs. During the first layout step, three timing
sessions of 2 to 4 threads ran beside it for about 6 minutes, which may
account for part of its time.

Release 1.1, commit eda2827
---------------------------

Release 1.1 is commit ``eda2827`` (tag ``release-1.1``): release 1.0's two
levels, rebuilt from the committed files, and the lock indication ECO on
its top. ``make release`` ran once from a clean clone inside the project's
folder with an empty build folder, on 8 layout threads (pinned), sign-off
at 8 threads for the partition and 4 for both tops. ``make signoff
SIGNOFF_FLAGS=--release`` ran from 17:36 to 19:20 UTC, then ``make handoff
RUN=release`` in under a minute (104 min 58 s in all). From the run's log::

   == layout: pass (539 s)
   == release-1.0-bytes: pass (0 s)
   SIGNOFF PASS tracker_sc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff-sc: pass (280 s)
   SIGNOFF PASS tracker_top: 31 passed; not applicable: frozen, antenna, rebuilt
   == signoff-top: pass (2627 s)
   == utilization: pass (1 s)
   == slvt: pass (2 s)
   == clock: pass (3 s)
   == flat-timing: pass (23 s)
   == scan-shift-sc: pass (1 s)
   == scan-shift-top: pass (3 s)
   == xprop-netlist: pass (1 s)
   == eco: pass (337 s)
   PASS  frozen       7 of 7 items passed, 93 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 90 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracker_top-eco: 32 passed; not applicable: antenna, rebuilt
   == signoff-eco: pass (2415 s)
   == eco-own-checks: pass (36 s)
   == eco-xprop-netlist: pass (1 s)
   signoff: 15 passed, 0 failed

Release 1.0's final DEF and GDS of both levels and the partition's four
views matched ``release_1.0.sha256``. The ECO's DEF and GDS have the same
SHA-256 as the working build's eco1 (``c8fb16f1...`` and ``dc057451...``),
and every sign-off figure and own check equals eco1's in ``eco.rst`` and the
README: setup +24.0 ps, hold +8.6 ps (func FF) and +7.5 ps (shift FF), IR
drop 1.57% and 1.63%, 130.3 mW, 286 cells added, 2,290 nets rerouted,
utilization 49.1%, insertion 467.9 ps, skew 89.4 ps across the hierarchy,
flat setup +17.0 ps, scan shift 59,344 bits with none wrong. ``make
handoff`` wrote 26 files with a manifest that names release 1.1, run
``release`` and commit ``eda2827``.

Release 1.0 runs
----------------

Release 1.0 is commit ``394bf5f`` (tag ``release-1.0``). Two release runs
were made from clean clones inside the project's folder, each with an empty
build folder, on 8 layout threads (pinned) and sign-off at 8 threads for the
partition and 4 for the top. Both rebuilt both levels from the committed
files to GDS, and both gave SIGNOFF PASS at both levels with sign-off's
release bars, the lock and the record of ``runs/signoff.csv`` included.

Release 1.0, commit 394bf5f
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran from 09:47 to 11:44 UTC
(116 min 54 s), then ``make handoff RUN=release`` in 51 s. This commit adds
the design review's planted faults to the sign-off configurations
(``faults.rst``), so sign-off judged them too::

   == layout: pass (1235 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tracker_sc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   == signoff-sc: pass (725 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 577 s
   PASS  drc          3 of 3 items passed, 4813 s
   PASS  mutants      2 of 2 items passed, 4833 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 130 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracker_top: 31 passed; not applicable: frozen, antenna, rebuilt
   == signoff-top: pass (4978 s)
   == utilization: pass (3 s)
   == slvt: pass (5 s)
   == clock: pass (8 s)
   == flat-timing: pass (46 s)
   == scan-shift-sc: pass (2 s)
   == scan-shift-top: pass (10 s)
   == xprop-netlist: pass (2 s)
   signoff: 10 passed, 0 failed
   real	116m54.031s

The final DEF of both levels has the same SHA-256 as in the run below and
in run35 and run46 (``acc6bde5...`` and ``68b222d0...``), and sign-off's
figures and the own checks' figures are the same as below. ``make handoff``
wrote 26 files with a manifest naming run ``release`` and commit
``394bf5f``; its six Liberty views and both GDS files have the same SHA-256
as those of the run below.

Release candidate, commit c77799c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` (``make signoff`` with sign-off's release bars, then
``make handoff``) was run once from a clean clone of commit ``c77799c``.
It started at 07:20:31 and ended at 09:18:49 UTC, 118 minutes in all:
``make signoff`` took about 117 of them and ``make handoff`` under 2. Both
whole sign-off runs passed with ``--release``, and every own check passed.
This commit listed no planted fault, so sign-off's ``faults`` check was not
applicable in it.

The final DEF and GDS of both levels have the same SHA-256 as those of the
closing run (commit ``c6e95df``) and of the working build's run35
(partition) and run46 (top): DEF ``acc6bde5...`` and ``68b222d0...``, GDS
``beeab882...`` and ``f4bcc01f...``. The six Liberty views of the hand-off
equal those of the working build's hand-off. The commits between
``c6e95df`` and ``c77799c`` changed no input of the layout but a comment in
the top's functional constraints.

Steps (from the run's log)::

   == layout: pass (1605 s)
   SIGNOFF PASS tracker_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-sc: pass (634 s)
   SIGNOFF PASS tracker_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == signoff-top: pass (4711 s)
   == utilization: pass (2 s)
   == slvt: pass (6 s)
   == clock: pass (8 s)
   == flat-timing: pass (42 s)
   == scan-shift-sc: pass (2 s)
   == scan-shift-top: pass (8 s)
   == xprop-netlist: pass (2 s)
   signoff: 10 passed, 0 failed
   real	118m18.744s

Sign-off, top (``--release``, c77799c)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  slack        39 of 39 items passed, 344 s
   PASS  corners      11 of 11 items passed, 348 s
   PASS  crossings    7 of 7 items passed, 355 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  power        4 of 4 items passed, 746 s
   PASS  rtl          7 of 7 items passed, 943 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  bench        14 of 14 items passed, 979 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  coverage     3 of 3 items passed, 1401 s
   PASS  macros       11 of 11 items passed, 1840 s
   PASS  gatesim      18 of 18 items passed, 2374 s
   PASS  clocks       13 of 13 items passed, 2647 s
   PASS  exceptions   3 of 3 items passed, 2648 s
   PASS  constrained  19 of 19 items passed, 2648 s
   PASS  sdc          22 of 22 items passed, 2653 s
   PASS  mutants      2 of 2 items passed, 4683 s
   PASS  drc          3 of 3 items passed, 4695 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 78026 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbols_per_clock=4 bench_cycles=1600 synth_cells=18952 die_area_um2=51660 core_area_um2=51160
            cell_area_um2=3870 wire_length_um=6.0682e+05 power_mw=130.27 period_ns=0.941 setup_slack_ns=0.028089
            hold_slack_ns=0.008313 timed_endpoints=19392 exceptions=12 excepted_endpoints=158 max_delays_ns=0.941

Sign-off, partition (``--release``, c77799c)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  ir           2 of 2 items passed, 371 s
   PASS  drc          3 of 3 items passed, 627 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tracker_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_cycles=1807 synth_cells=16459 die_area_um2=5281.5 core_area_um2=5125.5 cell_area_um2=2564
            wire_length_um=77363 power_mw=13.518 period_ns=0.941 setup_slack_ns=0.0151 hold_slack_ns=0.010106
            timed_endpoints=7780 exceptions=4 excepted_endpoints=0

The figures of both levels equal those of the closing run in
``runs/closing_run.rst`` and ``runs/signoff.csv``: setup +15.1 ps and hold
+10.1 ps in the partition; at the top setup +28.1 ps (func SS), hold
+8.7 ps (func FF) and +8.3 ps (shift FF), static IR drop 0.35% and 0.36%
in the partition and 1.57% and 1.63% at the top, power 13.5 mW and
130.3 mW at TT. The own checks gave the figures of the closing run too:
utilization 57.6% and 48.6%, outline 1.497:1, SLVT 25.7%, insertion
230.5 ps and 467.5 ps, skew 89.6 ps across the hierarchy, the top's tree
30.1 ps nominal, gate spread 4.1 ps, flat timing in both modes (worst
shift FF hold +10.3 ps), scan shift of 57,712 bits with 0 wrong, and 0
unknown samples in the four-state check of the final netlists. The mutant
survivors that sign-off named are those listed with their reasons in the
run record Mutation checks (7 and 33 in the partition, 3, 5, 8 and 94 at the
top).

Not judged: ``faults`` in this run (its configurations list no planted
fault; commit ``394bf5f`` adds them), ``frozen``
(nothing is frozen), ``rebuilt`` (no committed view is compared) and
``antenna`` (ASAP7 has no antenna rules). The DRC deck ran on 107 of the
top's 532 windows and 36 of the partition's 56, as sign-off draws them.

Hand-off (c77799c)
~~~~~~~~~~~~~~~~~~

``make handoff RUN=release`` wrote 26 files with a manifest, every line
naming run ``release`` and commit ``c77799c``. The constraints' headers
give the mean arrivals at the port registers: ``gclk_top`` 412.8, 316.5
and 263.2 ps at SS, TT and FF, ``hclk`` 112.8, 81.2 and 63.7 ps, the same as
the integration notes. Nothing that it writes is committed.

CI (c77799c)
~~~~~~~~~~~~

``.ci/run`` on a clean clone of ``c77799c`` with an empty HOME passed 9 of
9 steps in 14 min 16 s, while the release run's layout stage ran beside it.
