Runs
====

Layout runs of both levels, with the partition's early abstract at the top.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Up to the
global route it is the flow's own, with ideal clocks, on wires estimated from
the placement or, for a global route, from its routes, and hold with ideal
clocks says little. For a routed run it is sign-off's, on extracted wires
with propagated clocks, and hold is the worst over the three corners. For a
placed level the congestion column gives the placer's routing estimate (the
fullest 1% of bins against the target), and for a globally or detail-routed
level the tracks that overflow at global route, summed over all layers. DRC
is the router's violations and the rules that the kit's deck fails at
sign-off. Area is the level's own cells, taps and repair included, without
its blocks and SRAM, fill and decaps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Congestion
     - DRC
     - Cell area (um2)
     - Utilization
   * - baseline
     - partition
     - placed
     - -0.36
     - -0.57
     - not read
     - not read
     - not routed
     - 2,434
     - 39% of 94 x 78 um
   * - baseline
     - top
     - placed
     - -559.9
     - -167,330
     - not read
     - 1.45
     - not routed
     - 4,456
     - 75.8%, check fails
   * - run1
     - partition
     - placed
     - +43.1
     - 0
     - not read
     - 0.95
     - not routed
     - 2,473
     - 51.6% of 79.00 x 71.55 um
   * - run1
     - top
     - placed
     - +10.2
     - 0
     - not read
     - 1.15
     - not routed
     - 4,744
     - 54.9%, check fails
   * - run2
     - partition
     - placed
     - +23.8
     - 0
     - +11.2
     - 0.99
     - not routed
     - 2,457
     - 50.6% of 79.22 x 72.36 um
   * - run2
     - top
     - placed
     - +9.3
     - 0
     - +29.5
     - 1.15
     - not routed
     - 4,697
     - 50.9%, all checks pass
   * - run3
     - partition
     - global route
     - +23.8
     - 0
     - +11.2
     - 0 overflow
     - not routed
     - 2,457
     - 50.6%, run2's placement
   * - run3
     - top
     - global route
     - -49.9
     - -2,861.5
     - +31.4
     - 2,552 overflow
     - not routed
     - 4,697
     - 50.9%, run2's placement

   * - run4
     - partition
     - placed
     - +23.8
     - 0
     - not read
     - not read
     - not routed
     - 2,457
     - 50.6%, as run2
   * - run4
     - top
     - placed
     - -29.2
     - -524.9
     - not read
     - not read
     - not routed
     - 4,392
     - 47.8%, all checks pass
   * - run4
     - top
     - global route
     - -105.8
     - -10,277
     - not read
     - 394 overflow
     - not routed
     - 4,392
     - 47.8%, run4's placement
   * - run5
     - partition
     - routed
     - +15.5
     - 0
     - +10.3
     - 0 overflow
     - 0, 0 rules
     - 2,584
     - 52.9%, sign-off FAIL
   * - run6
     - partition
     - routed
     - +14.3
     - 0
     - +10.0
     - 0 overflow
     - 0, 1 rule
     - 2,585
     - 52.9%, sign-off FAIL
   * - run7
     - partition
     - routed
     - +15.3
     - 0
     - +11.9
     - 0 overflow
     - 0, 0 rules
     - 2,586
     - 52.9%, sign-off PASS
   * - run8
     - partition
     - routed
     - +15.6
     - 0
     - +11.4
     - 0 overflow
     - 0, 0 rules
     - 2,586
     - 52.9%, sign-off PASS
   * - run9
     - top
     - placed
     - -22.8
     - -159.7
     - not read
     - not read
     - not routed
     - 4,392
     - 47.8%, all checks pass
   * - run9
     - top
     - global route
     - -110.3
     - -16,079
     - +41.1
     - 323 overflow
     - not routed
     - 4,465
     - 48.5%, after repair on the routes
   * - run10
     - top
     - placed
     - -25.0
     - -630.9
     - not read
     - not read
     - not routed
     - 4,394
     - 47.8%, all checks pass, scan stitched
   * - run10
     - top
     - global route
     - -119.8
     - -17,999
     - +32.1
     - 237 overflow
     - not routed
     - 4,394
     - 47.8%, run10's placement
   * - run11
     - top
     - clock tree, propagated clocks
     - -36.7
     - -1,280.0
     - +10.6
     - not read
     - not routed
     - 4,482
     - 48.7%, run9's placement
   * - run12
     - top
     - placed
     - +28.8
     - 0
     - not read
     - not read
     - not routed
     - 4,269
     - 46.5%, all checks pass, 19.6% SLVT
   * - run12
     - top
     - global route
     - -41.0
     - -1,923
     - +29.4
     - 43 overflow
     - not routed
     - 4,407
     - 47.9%, after repair on the routes
   * - run13
     - top
     - clock tree, propagated clocks
     - +9.6
     - 0
     - +9.7
     - not read
     - not routed
     - not read
     - run12's placement, rebuilt from a clean checkout
   * - run25
     - top
     - global route
     - +7.6
     - 0
     - +10.3
     - 0 overflow
     - 3,608 partition pins without access
     - not read
     - SRAM moved, repairs off crosstalk
   * - run30
     - top
     - routed, sign-off functions and timing
     - -0.7
     - -0.7
     - +9.9
     - 0 overflow
     - 0
     - not read
     - 46.0%; 19 pins over the slew limit
   * - run32
     - top
     - routed, whole sign-off run
     - +15.8
     - 0
     - +9.6
     - 0 overflow
     - none judged; 87,841 markers in rules not judged
     - 4,078
     - 46.0%; 82 SE pins over the slew limit, 23.8% SLVT
   * - run35
     - partition
     - routed, whole sign-off run
     - +15.1
     - 0
     - +10.1
     - 0 overflow
     - none judged
     - 2,564
     - 57.6% of 76.41 x 69.12 um
   * - run36
     - top
     - global route
     - -4.9
     - not read
     - not read
     - 18 overflow
     - not routed
     - not read
     - first run at 185.76 x 278.10 um
   * - run39
     - top
     - global route
     - -67.6
     - not read
     - +2.3
     - 0 overflow
     - not routed
     - not read
     - SRAM hold uncertainty 20 ps; marker leaves in row 0's band
   * - run40
     - top
     - global route
     - +8.1
     - 0
     - +10.4
     - 37 overflow
     - not routed
     - not read
     - marker leaves boxed by subcarrier
   * - run45
     - top
     - routed, ECO
     - -11.0
     - -89.7
     - +10.1
     - 0 overflow
     - 0
     - not read
     - strips 184 sites each; M3 and M5 keep a fifth
   * - run46
     - top
     - routed, ECO, own checks
     - +20.6
     - 0
     - +10.5
     - 0 overflow
     - 0
     - not read
     - 48.6%; strips 200 and 168 sites, flow's extracted figures
   * - closing
     - both
     - ``make signoff`` from a clean checkout (c6e95df), whole sign-off runs
     - +28.1
     - 0
     - +8.3
     - 0 overflow
     - none judged; 78,026 markers in rules not judged
     - 3,870
     - SIGNOFF PASS at both levels; run35 and run46 rebuilt byte for byte
   * - eco1
     - top, release 1.1
     - ECO on release 1.0's final top, routed, whole sign-off run
     - +24.0
     - 0
     - +7.5
     - 0 overflow
     - 0; 80,015 markers in rules not judged
     - 3,913
     - 49.1%; 286 cells added, 2,290 nets rerouted, SIGNOFF PASS
   * - fast1
     - partition, grade fast
     - routed, flow's report (888 ps)
     - -1.9
     - -53.9
     - -7.9
     -
     - 0
     - 2,532
     - 56%; samples' window too short at the edge registers
   * - fast2
     - partition, grade fast
     - routed, whole sign-off run
     - +11.1
     - 0
     - +10.0
     -
     - 0
     - 2,532
     - 57%; samples at 672 ps, 14.2% SLVT, SIGNOFF PASS
   * - fast2
     - top, grade fast
     - global route
     - -15.9
     - -96.2
     - +1.0
     - 5 overflow
     -
     -
     - stopped by the overflow check
   * - fast3
     - top, grade fast
     - routed, sign-off's timing groups
     - -7.1
     -
     - -25.3
     - 5 overflow
     - 0
     -
     - fast2's routes taken on by hand; marker copy -17.5 ps, slot table -15.9 ps in the flow's report
   * - fast4
     - top, grade fast
     - global route
     - -14.0
     -
     -
     - 37 overflow
     -
     -
     - routes made again from scratch after hold; stopped
   * - fast5
     - top, grade fast
     - routed, sign-off's timing groups
     - +12.4
     - 0
     - +1.9
     - 3 overflow
     - 0
     -
     - marker copy clocked one buffer earlier, marker hold without extra uncertainty; own checks: skew across the hierarchy 115.3 ps, flat setup -21.3 ps
   * - fast6
     - top, grade fast
     - routed, ECO swap, own checks and sign-off's timing groups
     - +12.3
     - 0
     - +0.7
     - 8 overflow
     - 0
     -
     - marker copy in SLVT flops, 7 marker hold buffers swapped to SLVT; skew 93.8 ps, flat setup +5.8 ps; top samples at 372 ps, not the specification's 425
   * - fast7
     - top, grade fast
     - global route
     -
     -
     -
     - 78 overflow
     -
     -
     - top samples at 425 ps; stopped by the overflow check (north edge row, M2 and M4)
   * - fast8
     - top, grade fast
     - routed, ECO swap, own checks and sign-off (stopped in DRC)
     - 
     - 0
     - -12.7
     - 0 overflow
     - 0
     -
     - 50.4%; M2 to M4 hold 22%, 84 marker hold buffers swapped to SLVT; slack failed on shift hold into the AHB side
   * - fast9
     - top, grade fast
     - routed, ECO swap, own checks and whole sign-off run
     - +14.5
     - 0
     - +5.2
     - 0 overflow
     - 0
     - 4,044
     - 50.6%; AHB side's shift hold repaired with 35 ps uncertainty, 89 marker hold buffers swapped to SLVT; SIGNOFF PASS
   * - spare1
     - partition, base
     - routed, own checks and whole sign-off run
     - +16.7
     - 0
     - +11.0
     - 0 overflow
     - 0
     - 2,576
     - 57.9%; six spare groups; SIGNOFF PASS
   * - spare1
     - top, base
     - global route
     -
     -
     -
     - 1 overflow
     -
     -
     - spare group and test clock repeater at the south end of the two-port SRAM's pin channel; stopped by the overflow check
   * - spare2
     - top, base
     - routed, own checks and whole sign-off run
     - +17.5
     - 0
     - +10.1
     - 0 overflow
     - 0
     - 
     - 49.4%; 25 spare groups, SRAM keep-out 5.4 um beyond its halo, test clock repeater; SIGNOFF PASS
   * - spare3 tries
     - top, base
     - global route
     -
     -
     -
     - 1 to 39 overflow
     -
     -
     - mended RTL; SRAM pin channel, then the west strip over; seven tries of layer holds, routes from scratch and padding (``crossing.rst``); stopped by the overflow check
   * - spare3 with registers moved
     - top, base
     - routed, sign-off's slack alone
     - -57.0
     -
     - +10.8
     - 0 overflow
     - 0
     -
     - padding rounds that also moved registers; 79 endpoints miss setup
   * - spare3
     - top, base
     - routed, own checks and whole sign-off run
     - +15.2
     - 0
     - +9.2
     - 0 overflow
     - 0
     - 3,881
     - 48.4%; mended RTL, SRAM pin channel without rows, 15% of M5 held, two padding rounds; all but levels passed in the whole run before the partition's own run, then power, ir and levels passed
   * - fast10
     - top, grade fast
     - routed, own checks and whole sign-off run
     - -0.9
     - -0.9
     - +7.9
     - 0 overflow
     - 0
     - 4,205
     - 52.4%; mended RTL; own checks fail on utilization, skew across the hierarchy (101.5 ps) and flat setup (-25.6 ps); SIGNOFF FAIL (slack, and levels since the partition's own run was not made in that build)
   * - fast11
     - top, grade fast
     - routed, hold trim, own checks and whole sign-off run
     - +9.3
     - 0
     - +0.5
     - 0 overflow before the trim; 8 tracks over the pin reserve on edges with free tracks in the trim's routes
     - 0
     - 3,906
     - 49.0%; fast10 with 3,631 hold buffers taken back, marker input buffers in SLVT; every own check passes; SIGNOFF PASS at both levels; hold in shift at FF +0.5 ps on a marker input

The records of the runs that decided something are ``placement_closure.rst``
(baseline, run1 and run2), ``density_congestion.rst`` (run3),
``spine_congestion.rst`` (run4), ``partition_backend.rst`` (run5 to run8,
the partition's scan, clock tree, routing and sign-off), ``top_rows.rst``
(run9, the top with the status row stages), ``top_scan.rst`` (run10, the
top's scan chains), ``top_clock.rst`` (run11, the top's clock trunk and
trees) and ``top_global_route.rst`` (run12, the top's setup and overflow at
global route), ``top_routing.rst`` (run14 to run34, the top's routing,
ECO stages and sign-off), ``outline_closure.rst`` (run35 to run46, both
levels at the outline goal), ``closing_run.rst`` (the closing
``make signoff`` run), ``release_run.rst`` (``make release`` at the
release candidate ``c77799c`` and at releases 1.0, 1.1 and 1.2), ``faults.rst`` (the design review's faults
planted in sign-off) and ``eco.rst`` (eco1, release 1.1's ECO on the routed
top, with the picture ``eco_cells.png`` of its new cells from ``make
eco-image``). ``fast.rst`` records the speed grade's runs (fast1 to
fast9, release 1.2), with the routed partition and top of fast9 in
``fast9_sc_routed.png`` and ``fast9_top_routed.png`` (``make
fast-image-sc fast-image-top RUN=fast9``). ``fast9.sha256`` holds the SHA-256 sums of fast9's final DEF and GDS of both
levels and of the grade's partition views, written by ``sha256sum`` from the
working build. ``spare.rst`` records the runs of the ECO-ready base (spare1
and spare2, release 1.3), with the routed partition and top of spare2 in
``spare2_sc_routed.png`` and ``spare2_top_routed.png`` (``make
spare-image-sc spare-image-top RUN=spare2``) and its 25 spare groups at the
top in ``spare2_top_spares.png`` (``make spare-image RUN=spare2``).
``spare.sha256`` holds the SHA-256 sums of spare2's final DEF and GDS of
both levels and of the base's partition views, written by ``sha256sum``
from the working build. ``crossing.rst`` records the runs of the AHB
crossing mend: the bench run ``crossing_resets``, the base's top spare3
(release 1.3), with its routed top in ``spare3_top_routed.png`` and its
spare groups in ``spare3_top_spares.png``, and the grade's top fast10.
``fast.rst`` also records fast11, the grade's top with the hold trim, whose
routed top is in ``fast11_top_routed.png`` (``make fast-image-top
RUN=fast11``) and whose sums are in ``fast11.sha256``.
``spare3.sha256`` and ``fast10.sha256`` hold the SHA-256 sums of their final
DEF and GDS of both levels and of the partition views, written by
``sha256sum`` from the working build; ``make signoff`` compares
``spare3.sha256``. ``release_1.0.sha256`` holds the SHA-256 sums of release
1.0's final DEF and GDS of both levels and of the partition's views, written
by ``sha256sum`` from the rebuilt release, which ``make signoff`` compares. ``release_1.1.sha256``
holds those of release 1.1's final top DEF and GDS (eco1's, which the
release runs of releases 1.1 and 1.2 rebuilt), written by ``sha256sum``
from the working build, which ``make signoff`` compares too. Run13 is ``make all grt-top clock-top`` from a clean checkout
of commit ``34a8127``: it gave run12's figures again (43 tracks of overflow)
and then the clock stage on that placement, whose nine gates arrive within
0.6 ps at SS, met setup by 9.6 ps and hold by 9.7 ps on estimated wires. The pictures
``run2_*.png`` are drawn from the placed DEFs by ``make images RUN=run2``,
the maps ``run3_*.png`` from the global routes by ``make maps RUN=run3``,
and ``run4_top_*.png`` by ``make maps RUN=run4``. ``run9_top_*.png`` and
``run12_top_*.png`` are the top's maps from ``make grt-top``. ``run8_sc_routed.png``
shows the routed partition (``make image-sc RUN=run8``) and
``run32_top_routed.png`` and ``run46_top_routed.png`` the routed top
(``make image-top RUN=run46``).
``signoff.csv`` holds the figures of the last whole sign-off run of each
level (``make signoff-sc``, ``make signoff-top``), written by sign-off.
