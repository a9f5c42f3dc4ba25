ECO-ready base (release 1.3)
============================

The base is release 1.1's design built afresh at 941 ps at both levels with
spare groups, by ``make spare`` under ``build/spare`` (plan, Release 1.3).
Two runs decided its layout. The partition of spare1 stands unchanged in
spare2, since nothing that it reads changed between them.

spare1: the first build
-----------------------

The partition went through to GDS in about four minutes at 8 threads. The
spare stage put its six groups at the grid points, each within 1.3 um of its
point, and the detailed placer moved 48 um of cells in total (0.9 um at
most) out of the groups' rows. Its routed utilization is 57.9% against 58%
(2,965 um2 of cells and SRAM, 2,954 um2 in release 1.0), and its whole
sign-off run (``tracker_sc-spare``, configuration of commit ``137bb87``)
gave SIGNOFF PASS:

.. code-block:: text

   figures: bench_cycles=1807 synth_cells=16459 die_area_um2=5281.5 core_area_um2=5125.5 cell_area_um2=2575.6 wire_length_um=77478 power_mw=13.486 period_ns=0.941 setup_slack_ns=0.016652 hold_slack_ns=0.011007 timed_endpoints=7780 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tracker_sc-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +16.7 ps at SS (release 1.0's partition: +15.1 ps), hold +11.0 ps,
power 13.5 mW and static drop 0.28% on VDD and 0.29% on VSS. Sign-off
flagged none of the 12 tied spare flops or the open spare outputs.

The top's first try stopped in the clock stage, which looked for the test
clock's pin buffer by its exact name, where the flow appends a number to it.
It is now found by its name's prefix, and the chain's first delay buffer,
held from repair, is released around the repeater's insertion. The top then
stopped at global routing:

.. code-block:: text

   Total          3395157       1059905           31.22%             0 /  1 /  1
   [ERROR FLW-0001] global routes overflow by 1 tracks
   violation type: Vertical congestion
   comment: capacity:21 usage:22 congestion:1
   bbox = (89.4900, 137.3700) - (90.0600, 137.9400) on Layer -

The gcell is on M3 at the south end of the pin channel west of the two-port
SRAM (x 90.83 to 99.19 um, y 138.24 to 171.84 um). The spine's sixth group
fell on the SRAM and had been moved to the nearest free spot, two rows below
its halo (y 135.81 um), and the test clock's repeater stood at
(94.0, 134.7) um, so the cells of the channel's south end were pushed
aside into the channel's approach. Release 1.0's top has no overflow there.

spare2: groups and repeater off the channel's ends
---------------------------------------------------

The SRAM's keep-out now reaches 5.4 um beyond its halo above and below, for
both the groups and the repeater, and the spine's ten groups are spread
evenly along the spine's length outside it (23 um apart) instead of being
pushed to its edge. The spare stage searches up to 30 um from a point, since
the sixth group's point lies 21 um from the keep-out's edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - spare1
     - spare2
   * - overflow after the routed repairs (tracks)
     - 1 (M3, channel's south end)
     - 0
   * - spine group nearest the SRAM's south end (y, um)
     - 135.81
     - 126.90
   * - test clock repeater (y, um)
     - 134.73
     - 132.84
   * - farthest own cell from a group (um)
     - 28.8 (spare stage)
     - 37.3 (final)

The farthest cell moved from 28.8 to 37.3 um because the spine has no group
in the 70 um between the keep-out's ends, but it stays within the 40 um
rule. The top then went to GDS in 13 minutes, and its whole sign-off run
(``tracker_top-spare``) gave SIGNOFF PASS on the layouts that commit
``0217c52`` rebuilds byte for byte (below):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 412 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  bench        16 of 16 items passed, 1546 s
   PASS  gatesim      22 of 22 items passed, 2159 s
   PASS  mutants      2 of 2 items passed, 4406 s
   PASS  faults       6 of 6 items passed, 447 s
   figures: bench_symbols_per_clock=4 bench_cycles=1600 synth_cells=19074 die_area_um2=51660 core_area_um2=51160 cell_area_um2=3937.9 wire_length_um=6.0104e+05 power_mw=130.09 period_ns=0.941 setup_slack_ns=0.017527 hold_slack_ns=0.010098 timed_endpoints=19488 exceptions=12 excepted_endpoints=158 max_delays_ns=0.941
   SIGNOFF PASS tracker_top-spare: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst setup is +17.5 ps at SS (func), the worst hold +10.1 ps at FF in
both modes, shift hold into the dsp ready synchronizer +19.1 ps and into the
AHB slave +18.0 ps at FF with the release's hold uncertainty, and static
drop 1.74% on VDD and 1.75% on VSS (2.02% and 2.04% with the partition's,
against 3%). The block draws 130.1 mW on the workload at TT (release 1.1:
130.3 mW). All six planted faults, release 1.0's three rewritten for the
patched copy of the sources and release 1.1's three, made the bench runs
named in the review table fail. The mutants' survivors are the four of the
top and the two of the partition that ``mutants.rst`` gives reasons for.
The run took 81 minutes at 4 threads beside other work, and the machine's
used memory peaked at 12.4 GB during it.

Own checks on spare2
--------------------

``make spare-checks`` on the final layouts of both levels passed every
check, in 85 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - utilization
     - 57.9% of 58%
     - 49.4% of 52%
   * - SLVT share
     - 0%
     - 23.1%
   * - insertion at SS
     - 226.4 ps
     - 467.1 ps (a partition's SRAM)
   * - skew at SS
     - 39.7 ps (22.2 ps of its 45 ps share)
     - 48.3 ps own tree, 88.4 ps across the hierarchy of 100 ps
   * - gate spread at SS
     -
     - 9.2 ps of 15 ps
   * - flat timing, func
     -
     - setup +8.2 ps at SS, hold +10.1 ps at FF
   * - flat timing, shift
     -
     - hold +29.0 ps at SS, +10.1 ps at FF
   * - scan shift
     - 1,855 bits over 924 shifts, 0 wrong
     - 58,264 bits over 2,118 shifts, 0 wrong
   * - four-state check of the final netlists
     - pass
     - pass
   * - spare groups
     - 6 of 16 cells, worst distance 28.0 um of 35
     - 25 of 16 cells, worst distance 37.3 um of 40

The 96 spare cells of the partition and the 400 of the top stand in the
final DEFs with the places and orientations that the spare stage gave them,
and their tie nets with the same pins (a comparison of their DEF lines).
The clock check left out 12 tied spare flops in the partition and 146 in
the flat top, and the flat check 146 spare pins, all by the prefix
``spare_``. The spare check was first run on release 1.0's partition DEF
with six groups put in by a throwaway script, where it passed, and on
release 1.0's own DEF, where it failed on finding no spare. ``make
spare-check-faults`` writes four faulty copies of the base's final
partition DEF, and the check fails on each with the fault named:

.. code-block:: text

   spare check fails incomplete_group.def: spares-tracker_sc: spare_grid0: incomplete, no nand2_1 (NAND2x1_ASAP7_75t_R)
   spare check fails input_on_rail.def: spares-tracker_sc: spare_grid1_nand2_0 A: on special net VSS
   spare check fails flop_on_clock.def: spares-tracker_sc: spare_grid2_sdfh_0 CLK: on net clknet_leaf_0_clk, not on its group's tie nets
   spare check fails flop_in_chain.def: spares-tracker_sc: spare_grid3_sdfh_1 SI: on net _00001_, not on its group's tie nets

The spare check reads connectivity from the DEF's net lists, not from the
routed shapes, so a short between a spare output and another wire would show
only in sign-off's LVS. It counts a group as complete by count and type and
does not check that a group's cells form one cluster.

Rebuild from a clean clone
--------------------------

``make spare`` from a clean clone of commit ``0217c52`` with an empty build
folder, at 8 threads, took 16 minutes and rebuilt spare2's final DEF and GDS
of both levels and the partition's four views byte for byte (their SHA-256
sums, written by ``sha256sum`` from the working build, are in
``spare.sha256``). Releases 1.0's and 1.2's layouts rebuilt after the clock
stages' changes for the spares matched ``release_1.0.sha256`` and
``fast9.sha256``: the clock stages gave the same databases, so no later
stage ran again. Release 1.1's ECO, rebuilt from release 1.0's final top beside these
runs, has eco1's DEF and GDS sums, now recorded in
``release_1.1.sha256``.

``make handoff RUN=spare2`` wrote release 1.3's 26 hand-off files and a
manifest headed ``# release 1.3, grade 1.0625 GHz, dsp_clk period 941 ps``
into ``build/spare/handoff``, in under a minute; the partition's three
timing views carry 16 arcs each at ``scan_out``.

Sign-off with the release bars
------------------------------

Both configurations ran again whole with ``--release`` on the same layouts
(the working build, which the clean clone matched byte for byte), where
``record`` compares every figure with ``signoff.csv``:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tracker_sc-spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tracker_top-spare: 31 passed; not applicable: frozen, antenna, rebuilt

These runs are not the release run, which builds everything from a clean
clone at the release commit.

Release run script
------------------

``make signoff`` (``tests/signoff.sh``) ran once with ``make`` replaced on
the path by a stub that prints its arguments and waits a second, or five for
a top's sign-off run, with ``TOP_SLOTS=2``: all 28 steps passed in 28 s,
the four SHA-256 steps compared the real builds with ``release_1.0.sha256``,
``release_1.1.sha256``, ``fast9.sha256`` and ``spare.sha256``, release
1.0's and 1.1's sign-off lanes started once the layout lane had built the
ECO, and the four top runs went two at a time. Nothing was signed in that
run; the release run itself has not been made.

CI
--

CI (``.ci/run`` with an empty HOME) on a clean clone of commit ``0217c52``
passed 18 of 18 steps in 10.7 minutes, while the base's top sign-off run
went on beside it. The patched sources come first, then three lanes run
side by side:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and times (s)
     - Total (s)
   * - (first)
     - eco-src 78
     - 78
   * - function
     - function-sc 99, function-top 400, function-eco 63
     - 562
   * - flow
     - powerup 6, xprop 0, flow-sc 44, floorplan-sc 19, scan-shift-sc 2,
       early-sc 82, early-top 145, spare-faults 0, spare-early-sc 79,
       spare-early-top 131
     - 508
   * - fast
     - fast-constraints 0, fast-faults 0, fast-early-sc 120, fast-early-top
       242
     - 362

At commit ``11780b4``, with nothing else running, CI passed 18 of 18 steps
in 10.2 minutes. The base's two early checks add 210 s to the flow lane and none to the
longest lane, since they read release 1.0's globally placed partition and
release 1.1's patched synthesis, which CI builds for the other steps.
