Top setup and overflow at global route
======================================

Run12 places and globally routes the top with the scan chains of run10
stitched (``make place-top check-floorplan grt-top``). Repair may now use SLVT
cells, the status row stages and the slot table are placed without boxes,
and the repair on the global routes is kept only when it helps. Setup on the
global routes went from -119.8 ps (run10) to -41.0 ps, inside the 47 ps
limit but not met, and the overflow from 237 tracks to 43. Every floorplan
check passes on the placed top.

Causes
------

We listed the worst path of every register group on run9's global routes,
with the router's report of logic, wire and skew by register. Of the 25 groups below -40 ps, 16 are the slot
allocation, three the master loop, one the SRAM's read address and the rest
the command builder and the combiner. The worst of them hold 600 to 700 ps
of logic, of the roughly 800 ps that a cycle leaves after launch, setup and
uncertainty, and each of them crosses the spine.

.. code-block:: text

   end                        start              slack  logic  wire  best wire  distance  length (ps, um)
   u_master_loop.write_word   m1_leaf            -109.5  642.0  151.0   61.3    177.1     394.4
   u_ctx_manager.leaf_slot[6] mark_valid         -106.0  615.5  160.5   70.3    197.2     348.4
   u_ctx_manager.slot_leaf[2] slot_leaf[5]        -99.2  615.8  229.9    1.9      5.3     357.1
   u_master_loop.m1_error_freq sum_count          -85.6  696.2   52.0   48.8    140.7     155.5

The paths run much longer than their ends are apart. The slot table's
registers stood in their box, but the allocation logic between them spread
over the spine from y = 50 to 110 um and into the east strip, where the
subcarrier leaf registers follow the combiner's tag check. The master loop
fell apart on both sides of the SRAM in the three placements we looked at
(run9, and both seeds without boxes). Its 128 valid flags went to the south
end of the spine (y = 1 to 20 um), taking ``read_leaf`` and ``m1_leaf`` with
them (y = 20 to 115 um), while the word registers stood north of the SRAM
(y = 140 to 245 um), split between the spine and the west strip. The M1
multipliers and ``m1_error_*`` stood in the east strip beside the combiner's
sums, so run9's worst path ran from y = 45 um up the spine, out to the east
strip at x = 185 um beside ``m1_error_freq``, and back.

Placement saw none of this. On run9's placement the worst path has nearly
the same length as on its routes (387 against 394 um), but 87 ps of wire
against 151 ps, because every wire is estimated on M6 and M7 while most of
the spine's short nets route on M2 to M5. We timed run9's placement under
other estimates to see which foretells the routes.

.. list-table:: Run9's placement under each estimate, against its global routes before repair
   :header-rows: 1

   * - Estimate
     - WNS (ps)
     - TNS (ps)
   * - M6 and M7 (the flow's)
     - -22.8
     - -160
   * - M4 and M5
     - -58.6
     - -4,381
   * - platform average
     - -98.7
     - -13,729
   * - the kit's extraction rules
     - -121.0
     - -12,459
   * - global routes
     - -127.4
     - -12,140

The extraction rules foretell the routes well, but placing with them made
things far worse (trials below), since the repair then buffers every
crossing of the partitions, as run1's record found for the platform average.
So we left the estimate as it is and went after the logic delay and the
layout.

The repair on the global routes was erratic. Its electrical step also
buffers nets that run over the partitions, for their edges, although no
limit asks for it (3,812 such nets on one route). Where the rows had no room
it took itself back, and where they had room it added about 5,000 buffers
and the overflow rose from about 50 tracks to between 900 and 6,700.

Changes
-------

* The top's layout reads the SLVT libraries as well, so that setup repair
  can speed the cells of these paths. The placed top has 19.6% SLVT cells,
  against the specification's 35%. Synthesis still maps to RVT and LVT. The
  shared scripts now take a cell LEF's name from the whole threshold voltage
  tag (``SL`` for SLVT), which reads the same files as before for RVT and
  LVT.
* The status row stages and the slot table have no boxes. The comparison
  below is over two placements of each layout.
* The repair on the global routes runs as a trial. It is kept only if worst
  slack improves and the overflow does not grow, and the route report then
  holds a second congestion report. Otherwise the design goes back to its
  state before the repair, and the log says so.

Results
-------

.. list-table:: Top, run10 against run12
   :header-rows: 1

   * - Figure
     - Run10
     - Run12
   * - placed WNS / TNS (ps)
     - -25.0 / -630.9
     - +28.8 / 0
   * - global-route WNS / TNS (ps), before repair
     - not recorded
     - -74.8 / -3,339
   * - global-route WNS / TNS (ps), after repair
     - -119.8 / -17,999
     - -41.0 / -1,923
   * - hold with ideal clocks (ps)
     - +32.1
     - +29.4
   * - overflow M2 / M3 / M4 / M5 / M6 / M7, after repair
     - not recorded
     - 1 / 12 / 0 / 3 / 20 / 7
   * - overflow, all layers
     - 237
     - 43 (44 before repair)
   * - SLVT share of cells
     - 0%
     - 19.6%
   * - cell area placed / after route repair (um2)
     - 4,394
     - 4,269 / 4,407
   * - utilization placed / after route repair
     - 47.8%
     - 46.5% / 47.9%

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              344316        138626           40.26%             0 /  1 / 12
   M5              247904        120465           48.59%             0 /  1 /  3
   M6              873726        596818           68.31%             1 /  0 / 20
   M7              901192        209069           23.20%             0 /  1 /  7
   Total          2853204       1184499           41.51%             2 /  3 / 43
   Repair on the global routes kept: overflow 44 to 43
   top   placed       worst slack max 28.82     tns max 0.00
   top   global route worst slack max -40.96    tns max -1922.96
   -40.96 u_master_loop.write_leaf[4] -> u_cmd_builder.sum_freq[83]
   -40.37 u_ctx_manager.mark_valid[2] -> u_ctx_manager.slot_leaf[2][2]
   -40.25 u_master_loop.m1_leaf[2] -> u_master_loop.write_word[27]
   -36.52 u_err_combiner.sum_count[0] -> u_master_loop.m1_error_freq[13]

The maps are ``run12_top_density.png``, ``run12_top_congestion_M2-M5.png``
and ``run12_top_congestion_M6-M7.png``.

Comparison of layouts
---------------------

Each layout was placed and routed with the placer's seed at 1 and at 2, on
the flow as it stood before run10's scan stage, with run9's repair on the
global routes. The boxes are those of the status row stages and the slot
table, and the port register bands stay in every layout. Seed 1 of the boxed
layout is run9 itself.

.. list-table:: Placed and global-route WNS (ps) and overflow, seed 1 and seed 2
   :header-rows: 1

   * - Layout
     - Placed
     - Global route
     - Overflow
   * - boxes (run9)
     - -22.8, -30.5
     - -110.3, -141.1
     - 323, 3,225
   * - no boxes
     - -18.4, -60.9
     - -90.4, -133.8
     - 60, 242
   * - boxes, SLVT
     - +30.5, +50.7
     - -46.9, -51.4
     - 298, 842
   * - no boxes, SLVT
     - +51.5, +59.8
     - +5.9, -12.5
     - 32, 90

Without the boxes the top routed 7 to 53 ps better on each of the four pairs,
with a fifth to a thirteenth of the overflow. SLVT gained 60 to 120 ps on
the routes in every case. The run12 flow itself, with seed 2, placed at
+61.9 ps and routed at -46.6 ps with 86 tracks, its repair taken back
(-5.9 ps, but 121 tracks).

Trials
------

None of these was kept. Each ran on a scratch copy of the settings, from the
same netlist and abstract, with no boxes and SLVT unless said otherwise.

.. list-table:: Trials not kept (seed 1, then seed 2)
   :header-rows: 1

   * - Trial
     - Placed (ps)
     - Global route (ps)
     - Overflow
   * - placement on the extraction rules' estimate, with boxes, RVT and LVT
     - -177.3, -210.9
     - -275.7, -377.9
     - 2,245, 6,400
   * - spine south of the SRAM capped at 55% cell density by a placement
       blockage
     - -1,283.9, -977.8
     - stopped
     - 424,587, 130,616 at first route
   * - SRAM turned MX (data pins north) and a box north of it for the
       valid flags and the master loop's leaf pipeline (168 registers)
     - +52.8, +30.7
     - -57.6, -57.4 before repair, then -151.0, -217.2
     - 49, 55, then 3,366, 922
   * - 100 rounds of congestion repair in the router, on the placements of
       the last row of the comparison
     - as there
     - -191.1, -14.5
     - 32, 73 before repair, then 6,708, 69

The density cap left the placer far from legal in its first rounds, and we
did not look further. The box for the master loop did not gain slack before
the repair, and its repair was one of those that buffered the partitions'
crossings. One run of the guarded repair on that placement took it back and
kept -57.6 ps with 49 tracks. The extra router rounds lowered the first
overflow by 3 and 18 tracks, not to zero.

What is left
------------

Setup on the global routes misses by 41.0 ps, and the routes overflow by 43
tracks. Every overflowing gcell edge is over the quarter held back for the
detailed router, not over its tracks, as the router's report says. Of the 42 gcells in the
congestion report, 41 lie between y = 60 and 160 um in the spine or over the
partitions beside it. Most of the vertical ones are in the spine south of the
SRAM, and the horizontal ones are where the spine's nets turn onto the
partitions, beside the fixed wires of the east-column samples. The
detailed router must not start until this is zero. The remaining failing
paths are the same four families as in run9.

The repair on the routes is sensitive to small changes. From one placement
it gave -12.5 ps with 90 tracks in run9's script, and 236 tracks inside the
trial, which took it back at -46.4 ps. Run12 itself gave the same figures on
a second run. Without the repair, seed 1 of the run12 flow reads -74.8 ps and
seed 2 -46.6 ps, so meeting the 47 ps limit rests on it.

SLVT raises the top's leakage. No limit applies to it, but its power has not
been read. The top's GDS merge will need the SLVT cells' layouts. Hold and
the routed slack are on ideal clocks, with no tree and no detailed routes.

Changes to the logic
--------------------

Four changes would shorten these paths. None adds a cycle, so the frequency
path keeps its spare cycle (21 of 22). They are left to the logic's owners.

The M2 stage compares ``m1_leaf`` with the three leaves in flight and only
then selects the word, so its worst path starts with a compare whose 2-bit
result fans out to 64 bits of word mux. The same choice can be made a cycle
earlier in M1, comparing ``read_leaf`` with ``m1_leaf``, ``write_leaf`` and
``delay1_leaf`` (with their valid bits), which hold the same services then,
and registered at the end of M1. M2 then starts from that register, and
``m1_leaf`` leaves the path.

The allocation starts from the marker registers in the west strip, up to
about 200 um from the slot table. A second copy of ``mrk_valid``,
``mrk_start`` and ``mrk_leaf``, captured from the same pins and placed by the
slot table, would move that wire into the input cycle. The markers' input
delay of 612 ps leaves the top about 260 ps after uncertainty and setup,
enough for such a wire on M6 and M7.

The combiner registers the subcarrier count, and M1 decodes it into the
reciprocal before the multipliers. Registering the 16-bit reciprocal
instead takes the decode out of the M1 path.

The command builder compares the write stage's leaf with the leaf of every
subcarrier, then selects and adds, and this is now the worst path. The match
can be registered a cycle earlier, from ``m1_leaf`` and the subcarrier state
that the same cycle's markers leave (``sc_live'`` and ``sc_leaf'``). That
puts one 7-bit compare behind the marker logic, well short of the
allocation.
