Density and congestion at global route
======================================

Run3 routes both levels globally on run2's detailed placement, which it
leaves as it is (``make grt-sc grt-top``, maps by ``make maps RUN=run3``).
The partition routes on M2 to M5 and the top on M2 to M7. M1 carries only
the rails and the cell pins. The partition's abstract blocks M1 to M5 over
its whole outline, so the top crosses the partitions on M6 and M7 only. A
quarter of every layer is held back for the detailed router, and the clock
has no tree yet, so each clock routes as one net. Slack is estimated from the
global routes, with ideal clocks, at the slow corner.

.. list-table:: Run3, track usage and overflow by layer
   :header-rows: 1

   * - Layer
     - Partition usage
     - Partition overflow
     - Top usage
     - Top overflow
   * - M2
     - 17.4%
     - 0
     - 20.7%
     - 0
   * - M3
     - 24.9%
     - 0
     - 53.4%
     - 628
   * - M4
     - 29.1%
     - 0
     - 31.6%
     - 1
   * - M5
     - 15.6%
     - 0
     - 52.7%
     - 396
   * - M6
     -
     -
     - 62.6%
     - 941
   * - M7
     -
     -
     - 24.8%
     - 586
   * - all
     - 22.1%
     - 0
     - 42.5%
     - 2,552

.. code-block:: text

   partition  worst slack max 23.79    tns max 0.00       worst slack min 11.19
   top        worst slack max -49.86   tns max -2861.50   worst slack min 31.39

The maps colour each gcell (0.57 um square) by the share of its tracks in
use, where a block's obstructions and the supply straps count as used. The
density maps show cell area in bins of eight rows, taps included.

* ``run3_sc_density.png`` and ``run3_sc_congestion_M2-M5.png``
* ``run3_top_density.png``
* ``run3_top_congestion_M2-M5.png``, in which the partitions show as full
* ``run3_top_congestion_M6-M7.png``

Partition fit
-------------

The partition routes without overflow at 50.6% utilization. Its fullest
gcell is at 90%, south of the SRAM near (44, 40) um. The vertical stripes
in the map are the M3 and M5 straps. No layer is above 30% on average, so routing does not bound the partition at
this size. Whether it still fits at the specification's 58% once the tree,
hold repair and routing repair are in is not shown yet. That needs the
utilization of the routed partition, which the review's partition sizing
item asks for.

Spine fit
---------

The strips route without overflow. The west strip holds 49% cells and the
east strip 39%. The spine does not fit. Of the 2,552 tracks that overflow,
2,543 lie in one window from x = 80 to 110 um and y = 50 to 130 um, that
is the spine below the master-state SRAM and the inner edges of ``u_sc0``,
``u_sc1``, ``u_sc4`` and ``u_sc5`` beside it. Between y = 60 and 128 um
M3 and M5 are 99 to 100% used there, and M6 and M7 80 to 98%. The router's tightest gcells reach 177% of
what detailed routing can fill, near (89, 101) um.

We counted the nets whose routes cross a horizontal line through the spine
on M3, M5 or M7. There are 511 at y = 100 um, 536 at 60 um and 530 at
200 um. Of the 511, 159 end on a partition pin or the SRAM, and the rest are
top logic and repair buffers. The 12 um spine has 769 tracks across it on
those layers (332 on M3, 250 on M5 and 187 on M7), 577 after the quarter
held back for detailed routing and fewer still beside the M5 and M7 straps.
The specification's channel limit keeps the spine from growing. South of the SRAM the spine also holds most of the top's
logic. Cells fill 66% of its rows there (65 to 80% in 10 um bands from
y = 20 to 110 um), and 54% of that area is repair buffers. Their short nets
need the same vertical tracks, and the overflow spills sideways onto M6
over the partitions. North of the SRAM the spine is 59% full and overflows
by only 6 tracks.

While tracing this we found that the placement regions of the floorplan
hold no cells. The scan flop swap after the floorplan replaces every flop
with a new instance, and the new instance joins no group. The placed
database therefore has the 370 combiner registers in the east strip
(x above 183 um, y from 30 to 230 um), and the port registers outside their
bands. Not one cell stands in any of the nine boxes, yet the empty boxes
still keep all other cells out, so the 19.4 um of
spine set aside for the combiner, directly south of the SRAM, is bare in
``run2_top_placed.png`` while the rows below it overflow. Run2's record
describes these regions as holding their registers, which they never did.

Two trials on scratch copies of the top tested that diagnosis, neither of
which was kept. With the group carried over in the swap, global placement
stops because region ``east0`` has no free row area. Each east band is
20 sites (1.08 um) wide against its partition, and the tap step cuts the
rows 1.08 um back from every block, the partitions included, so the east
bands have no rows at all and the west bands only half their width. With
only the combiner region held and the bands left out, the top placed at
-50 ps and global routing overflowed by 82,587 tracks (67,024 on M6). This
suggests that pulling 320 error bits from all eight partitions into one box
at the spine centre makes the vertical load worse, not better, although the
trial also freed the band boxes.

Proposed fix
------------

1. Carry the group in the scan flop swap, so that regions hold what the
   floorplan puts in them, and fail the floorplan stage when a region is
   empty.
2. Keep the combiner out of a single spine box. Each row of partitions
   should feed a partial sum placed at its own spine face, so that only the
   four partial sums travel along the spine. The partial sums must keep the
   mapping of subcarriers to leaves. This changes the combiner's pipeline,
   so it needs the same review as any other architecture change.
3. Move the band regions clear of the rows cut around the partitions, or
   drop them, and then size the spine south of the SRAM again from the
   measured repair area.

What is not settled
-------------------

No level has a clock tree or detailed routes, so there is no DRC count and
hold says little. The counts above come from the router's guides and
gcell usage on run2's database, read by short scripts outside the flow. The
top's failing endpoints at global route (183, worst -49.9 ps) are in the
master loop, the context manager's leaf tables and the command builder,
all in the crowded part of the spine.
