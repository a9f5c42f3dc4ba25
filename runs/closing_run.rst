Closing run of the outline closure
==================================

``make signoff`` was run once from a clean clone of commit ``c6e95df`` with
an empty build folder, on 8 layout threads (pinned) and sign-off at 8
threads for the partition and 4 for the top. It started at 04:32 and ended
at 06:33 UTC, 121 minutes in all. Both levels were rebuilt from the
committed files to GDS, both whole sign-off runs passed and every own check
passed. The final DEF and GDS of both levels have the same SHA-256 as run35
(partition) and run46 (top) of the working build.

::

   == layout: pass (1537 s)
   == signoff-sc: pass (666 s)
   == signoff-top: pass (4986 s)
   == utilization: pass (3 s)
   == slvt: pass (5 s)
   == clock: pass (9 s)
   == flat-timing: pass (44 s)
   == scan-shift-sc: pass (2 s)
   == scan-shift-top: pass (9 s)
   == xprop-netlist: pass (2 s)
   signoff: 10 passed, 0 failed

Sign-off verdicts
-----------------

::

   figures: bench_cycles=1807 synth_cells=16459 die_area_um2=5281.5 core_area_um2=5125.5 cell_area_um2=2564
            wire_length_um=77363 power_mw=13.518 period_ns=0.941 setup_slack_ns=0.0151 hold_slack_ns=0.010106
            timed_endpoints=7780 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tracker_sc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 4912 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 78026 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_symbols_per_clock=4 bench_cycles=1600 synth_cells=18952 die_area_um2=51660 core_area_um2=51160
            cell_area_um2=3870 wire_length_um=6.0682e+05 power_mw=130.27 period_ns=0.941 setup_slack_ns=0.028089
            hold_slack_ns=0.008313 timed_endpoints=19392 exceptions=12 excepted_endpoints=158 max_delays_ns=0.941
   SIGNOFF PASS tracker_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in this run, because the clone stood
outside the project's folder and sign-off found no lock to compare. The
working build's partition run (run35) passed it, and the limits files in
the clone are the committed ones. The mutant survivors that sign-off named
(7 and 33 in the partition, 3, 5, 8 and 94 at the top) are the ones listed
with their reasons in the run record Mutation checks.

.. list-table:: Timing from sign-off's reports (worst slack, ps)
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup FF
     - Hold TT
     - Hold FF
   * - partition, func
     - +15.1
     - +100.2
     - +16.8
     - +10.1
   * - partition, shift
     - +5,397
     - +5,659
     - +16.8
     - +10.1
   * - top, func
     - +28.1
     - +172.0
     - +18.8
     - +8.7
   * - top, shift
     - +5,408
     - +5,666
     - +14.3
     - +8.3

The eight partition gates' clock-gating checks pass at every corner with no
exception: setup by 219.4 ps or more at SS and 558.6 ps at FF, hold by
365.6 ps or more at SS and 189.3 ps at FF. The enable of ``gclk_top``'s
gate is tied to 1 and has no check. Static IR drop is 0.35% on VDD and
0.36% on VSS in the partition and 1.57% and 1.63% at the top's grid, 1.92%
and 1.99% added, against 3% per rail.

Own checks
----------

::

   tracker_sc check: utilization-tracker_sc pass 57.6% 58%
   tracker_top check: utilization-tracker_top pass 48.6% 52%
   tracker_top check: outline-aspect-tracker_top pass 1.497:1 1.5:1
   check: slvt-tracker_top pass 25.7% 35%
   tracker_sc check: insertion-tracker_sc pass 230.5ps 595.0ps
   tracker_sc check: skew-budget-tracker_sc pass 27.6ps 45.0ps
   tracker_top check: insertion-tracker_top pass 467.5ps 595.0ps
   tracker_top check: trunk-registers pass 0 0
   tracker_top check: skew-top pass 52.8ps 80.0ps
   tracker_top check: skew-hierarchy pass 89.6ps 100.0ps
   tracker_top check: skew-budget-top pass 30.1ps 45.0ps
   tracker_top check: gate-spread pass 4.1ps 25.0ps
   tracker_top check: flat-func-slow-setup pass 20.5ps 0ps
   tracker_top check: flat-func-fast-hold pass 10.6ps 0ps
   tracker_top check: flat-shift-fast-hold pass 10.3ps 0ps
   scan shift: 57712 bits checked over 2102 shifts, 0 wrong
   xprop: 637 dsp cycles and 239 hclk cycles checked, 0 unknown samples

The clock check runs at SS in ``make signoff``; its TT and FF figures in the
plan come from the same check on run46 with ``CLOCK_CORNER`` set.

Release bars, partition
-----------------------

After the closing run, ``signoff run signoff/tracker_sc.toml --release``
on the working build's partition (run35, the same final DEF and GDS) took
22 minutes and passed, the lock and the record of ``runs/signoff.csv``
included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tracker_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs, with ``make signoff`` and ``make handoff`` from a clean
clone, were run later at release 1.0 (``release_run.rst``).
