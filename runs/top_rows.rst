Status rows and slot table at global route
==========================================

Run9 places and globally routes the top after the RTL change that gathers
the partition status through four row stages (``u_status_row0`` to
``u_status_row3``) chained up the spine (``make place-top check-floorplan
grt-top``). The top reads the partition's early abstract of its current
placed database. Each row stage now stands in a box in the spine beside its
partitions, and the context manager's slot table in a box south of the
SRAM. Global routing went from 394 overflowing tracks to 323, and placed
setup from -29.2 ps to -22.8 ps, inside the 47 ps limit. Setup on the global
routes is still 110 ps short, about as in run4.

Causes
------

The new RTL alone, with run4's flow and the row registers left free, routed
with 60 overflowing tracks, placed at -18.4 ps and reached -90.4 ps on the
global routes. The row stages then landed roughly at their rows, but spread
over much of the spine (row 1 from y = 40 to 180 um).

Held in boxes of 40 sites by half a row, centred in the spine, the rows made
things worse: 740 tracks, -54.0 ps placed and -160.0 ps on the routes. Such a
box holds one scan flop to a cell row, so its 102 flops (37 um2) take 78 um2
of rows that no other cell may use. The boxes of rows 0 and 1 fall in the
spine south of the SRAM, where the rows were 73 to 79% full in 20 um bands
from y = 40 to 120 um. The context manager's logic lives there, and it was
pushed out: slot table registers stood in both strips (x = 3 and 188 um),
and the worst routed path (``slot_leaf[5][4]`` to ``slot_leaf[2][6]``) crossed
a partition six times. Even with the rows free, the allocation path from a
marker to the slot table crossed a partition five times. The slot table is
pulled two ways, toward the marker registers in the west bands and toward the
combiner's tag check in the east strip, and the placer gives way to both.

The routes cost more than the estimate in length as well as in resistance.
In one of the trials below,
the path from ``write_leaf[6]`` to ``sum_freq[164]`` had -8.9 ps on the
estimate and -59.6 ps on the routes, and the loads of its longer nets grew by
30 to 70% (one from 10.4 to 16.3 fF), from detours in the full spine and the
vias up to M5 and M7.

Changes
-------

* Each row stage's 102 registers stand in a box of 60 sites by 64 cell rows
  (3.24 by 17.28 um), two flops to a cell row, centred in the spine. The
  boxes are centred at the middle of rows 0 and 3 and in the outer half of
  rows 1 and 2 (y = 91.0 and 199.5 um), away from the SRAM. The flow stops
  if a box holds no register.
* The slot table (``slot_leaf``, ``leaf_slot``, ``slot_busy``, ``live`` and
  ``cur``, 99 registers) stands in a box of 80 sites by 60 cell rows directly
  south of the SRAM's halo (y = 111.2 to 127.4 um).
* A region rule with a width of 0 takes every register of its name.
* The global route stage runs a level's own repair file when there is one.
  The top's repairs slew and setup on the global routes, legalizes and
  routes the changed nets again.

Results
-------

.. list-table:: Top, run4 against run9
   :header-rows: 1

   * - Figure
     - Run4
     - New RTL, rows free
     - Run9
   * - overflow M2 / M3 / M4 / M5
     - 3 / 39 / 1 / 63
     - 1 / 7 / 1 / 8
     - 1 / 35 / 0 / 47
   * - overflow M6 / M7
     - 212 / 76
     - 29 / 14
     - 171 / 69
   * - overflow, all layers
     - 394
     - 60
     - 323
   * - placed WNS / TNS (ps)
     - -29.2 / -525
     - -18.4 / -129
     - -22.8 / -160
   * - global-route WNS / TNS (ps), before repair
     - -105.8 / -10,277
     - -90.4 / -8,319
     - -127.4 / -12,140
   * - global-route WNS / TNS (ps), after repair
     -
     - -90.4 / -8,319 (taken back)
     - -110.3 / -16,079
   * - repair buffers at placement (count, um2)
     - 8,816, 1,013
     - 7,892, 867
     - 8,042, 910
   * - utilization placed / after route repair
     - 47.8%
     - 47.2%
     - 47.8% / 48.5%

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M3        344316   133921      38.89%       0 /  1 /  35
   M5        247904   124325      50.15%       0 /  1 /  47
   M6        873726   581623      66.57%       2 /  0 / 171
   M7        901192   206269      22.89%       0 /  1 /  69
   Total    2852955  1163051      40.77%       3 /  3 / 323
   top   placed       worst slack max -22.79    tns max -159.65
   top   global route worst slack max -110.34   tns max -16078.59
   -110.34 u_master_loop.m1_leaf[0] -> u_master_loop.write_word[43]
   -103.44 u_ctx_manager.mark_valid[3] -> u_ctx_manager.leaf_slot[6][0]
    -96.80 u_ctx_manager.slot_leaf[5][1] -> u_ctx_manager.leaf_slot[4][1]

The route report holds two congestion reports, the first before the repair
and the second after it. Every floorplan check passes on the placed top. The
maps are ``run9_top_density.png``, ``run9_top_congestion_M2-M5.png`` and
``run9_top_congestion_M6-M7.png``.

Trials
------

Every trial below ran the flow's stage scripts on a scratch copy of the
top's settings, from the same netlist and abstract, and was judged at global
route. The figures given under the causes (band fill, partition crossings,
net loads) were read by short scripts outside the flow. Small changes to the boxes moved placed slack by up to
80 ps, so each figure is one placement and differences under about 30 ps
say little. The run9 configuration was the best of these, not a trend.

.. list-table:: Trials not kept (placed WNS, routed WNS after repair, overflow)
   :header-rows: 1

   * - Trial
     - Placed (ps)
     - Routed (ps)
     - Overflow
   * - rows in 40-site boxes half a row tall
     - -54.0
     - -160.0
     - 740
   * - the same with the slot table box
     - -40.5
     - -133.3
     - 504
   * - the same at placement density 0.8
     - -59.1
     - -147.4
     - 1,478
   * - the same at placement density 0.6
     - -94.7
     - -241.1
     - 1,511
   * - run9's row boxes without the slot table box
     - -44.6
     - -142.6
     - 1,647
   * - run9 with the row 1 box an eighth of a row from its bottom
     - -104.1
     - -202.4
     - 436
   * - run9 with a slot table box of 60 sites by 80 rows
     - -29.5
     - -107.2
     - 960
   * - run9 with the master loop's leaf pipeline (32 registers) north of
       the SRAM
     - -34.4
     - -139.2
     - 920
   * - the same with ``m1_word`` and ``write_word`` in the box
     - -93.5
     - -222.0
     - 2,165
   * - the slot table box with the rows left free
     - -133.1
     - -233.4
     - 124

Repair on the global routes helps little here. It mostly resizes, because it
finds no room for buffers in the rows beside the failing paths and takes
its buffering back. On the rows-free netlist its first sizing step made the
worst path 58 ps worse, and it took the whole repair back. In run9 it gained
17 ps of WNS and lost 3,900 ps of TNS, and the overflow stayed within
3 tracks.

What is left
------------

Setup on the global routes misses by 110 ps, 12% of the period. The worst
paths are the master loop's, from ``m1_leaf`` at y = 45 um to ``write_word``
at y = 221 um across the SRAM, and the marker to slot table allocation.
Both start in the spine south of the SRAM, where the remaining overflow lies
as well (M3, M5 and M7 in the spine at y = 80 to 100 um, and M6 in the
spine and on the west partition's edge at y = 60 to 140 um).

The rows left free with no other box gave better figures than any boxed
layout we tried (60 tracks, -90.4 ps), while the slot table box with free
rows gave 124 tracks but -233.4 ps. One placement of each cannot separate the
boxes from the placer's scatter. We keep the boxes, which hold every row
stage beside its partitions, and the layout should be compared over several
placements before it is settled. Keeping the master loop together, with its
pipeline on one side of the SRAM, is the next thing to try.

No level has a clock tree or detailed routes here, so hold (+41.1 ps with
ideal clocks) says little and there is no DRC count. The clock tree stage
must leave the nine regional clock gates at ``ICGx1_ASAP7_75t_R``, since the
constraints find them by that cell name. Placement and repair keep them now
because every ``ICG*`` cell is excluded from sizing.
