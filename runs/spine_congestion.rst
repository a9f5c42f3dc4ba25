Spine congestion at global route
================================

Run4 places and globally routes the top again after the changes below
(``make place-top check-floorplan grt-top``, maps by ``make maps RUN=run4``).
The partition is as in run2. Global routing of the top went from 2,552
overflowing tracks to 394, and every floorplan check passes. Placed setup is
within 5% of the period, but setup on the global routes is not.

Causes
------

We traced the nets that cross the spine south of the SRAM back through their
buffers to the cells that drive and load them. Three things in the flow,
rather than the logic, filled the spine.

The east-column samples (1,028 bits) crossed the spine with a repeater
there, 1,155 buffers of 187 um2 in all. The spine rows were full, so the
repeaters stood up to 25 um away from their bit's height, and every such bit
added a vertical leg in the spine or on M7 over the east partition. In run3
the samples alone took 163,000 um of M6 and 45,000 um of M7 over the
partitions, and 40 of the 511 nets crossing y = 100 um in the spine. The top's
sample pins also came in an order of their own, unrelated to the
partition's.

The scan flop swap left every flop outside its group, so the regions held no
cell and their empty boxes kept other cells out. With the group carried over,
the combiner's box south of the SRAM missed the clock by 903 ps at placement,
and the east bands could not hold a register at all, since a 20-site band is
narrower than the scan flop (1.35 um).

Long nets were left to the router's choice of layer. Placement estimates
every signal wire on M6 and M7, but the router ran them on M3 and M5 in the
spine, where the short nets of the spine's own cells need the tracks.

Changes
-------

* Each sample pin is placed at the height of its partition pin, on M4 for the
  west column and on M6 for the east. Each east-column bit gets one BUFx12f
  in the west strip at that height, fixed and marked not to be touched with
  its net, so the bit crosses both partitions and the spine on M6 with no
  repeater. The worst east-column sample path keeps 296 ps at placement.
* The scan flop swap puts each new flop into the old one's group. The
  floorplan and global placement stages stop when a region holds no cell,
  and detailed placement stops when a region's cell stands outside its
  boxes.
* The combiner has no region. Left free it stands in the east strip,
  row by row.
* The bands start where the tap step has cut the rows back (1.08 um from each
  partition), and the east bands are 40 sites wide.
* At global routing, nets whose pins span more than 30 um in y are held to
  M5 to M7 (2,308 nets).

We also tried the following, and kept none of them. Placement without the
timing-driven repair (7,241 buffers in place of 12,507) overflowed by 3,025
tracks, because the congestion moved north. Holding only the long nets on M6
and M7 gave 565 tracks where M5 to M7 gave 394. A smaller reserve on M6 and M7
over the partitions only cuts capacity further in this router (22,276
tracks), since a region's adjustment adds to the layer's. An estimate on M5
to M7 in place of M6 and M7 gave 375 tracks and the same routed slack with
800 more buffers.

Results
-------

.. list-table:: Top, run3 against run4
   :header-rows: 1

   * - Figure
     - Run3
     - Run4
   * - overflow M2 / M3 / M4 / M5
     - 0 / 628 / 1 / 396
     - 3 / 39 / 1 / 63
   * - overflow M6 / M7
     - 941 / 586
     - 212 / 76
   * - overflow, all layers
     - 2,552
     - 394
   * - tightest gcell (share of what detailed routing can fill)
     - 177% at (89, 101) um
     - 128% at (89, 114) um
   * - nets crossing y = 100 um in the spine on M3 / M5 / M7
     - 281 / 184 / 117
     - 146 / 145 / 104
   * - placed WNS / TNS (ps)
     - +9.3 / 0
     - -29.2 / -525
   * - global-route WNS / TNS (ps)
     - -49.9 / -2,861.5
     - -105.8 / -10,277
   * - repair buffers (count, um2)
     - 12,429, 1,478
     - 8,816, 1,013
   * - utilization
     - 50.9%
     - 47.8%

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M3        344316   142531      41.40%       0 /  1 /  39
   M5        247904   136258      54.96%       0 /  1 /  63
   M6        873726   619501      70.90%       1 /  0 / 212
   M7        901192   228595      25.37%       0 /  1 /  76
   Total    2854103  1245481      43.64%       4 /  3 / 394
   top   placed       worst slack max -29.19    tns max -524.88
   top   global route worst slack max -105.77   tns max -10277.02

The maps are ``run4_top_density.png``, ``run4_top_congestion_M2-M5.png``
and ``run4_top_congestion_M6-M7.png``.

What is left
------------

Of the 394 tracks, most lie at the spine between y = 40 and 160 um. The
largest share is M6 on the west partition's edge beside the spine (y = 80 to
120 um), where nets of the spine turn up to M7 and east onto the partitions,
and M3, M5 and M7 in the spine at y = 40 to 60 and 120 to 160 um, next to
the SRAM and its halo. These are the spine's own vertical buses: of the 368
nets that still cross y = 100 um there, the status buses toward the register
file are the largest group (64), followed by the configuration broadcast,
the master loop's SRAM ports and the error and differential buses.

Setup on the global routes misses by 106 ps, 11% of the period, against the
5% asked for. The worst paths run from the context manager's slot table
(``slot_leaf``) through about 30 stages to ``leaf_slot``, to the
master-state SRAM, and from ``write_leaf`` to the command sums. At placement
they pass or miss by a few picoseconds. On the routes their short nets lie on
M2 to M4, which have two to three times the resistance that the estimate
takes for every wire, so the estimate flatters the spine's local logic.
Setup repair on the global routes, or an estimate that prices short nets on
the low layers, is the next step.

The region check was seen to fail (40 cells of ``east0`` outside a 20-site
band), but no run has yet fed it an empty region. No level has a clock tree
or detailed routes, and the fixed sample drivers have not met the detailed
router. The partition's sample pins lie off the top's M4 track grid on every
other row (the partition is 1,507.5 M4 pitches tall), which the detailed
router will have to reach.

Changes to the logic
--------------------

Two changes to the RTL would take many vertical buses out of the spine. They
are left to the logic's owners.

The register file gathers 456 status bits (``sts_symbols``, ``sts_skew``,
``sts_lock``, ``dif_leaf``, ``dif_valid``) from all eight partitions into
288 snapshot flops and one read multiplexer. That is 98 logical nets across
the row 0 to 1 boundary and 194 across rows 1 to 2. A read select in each
row, registered and chained along the spine, would carry one 32-bit word
and its select instead, about 40 nets at every boundary. The snapshot would
then be taken in each row, and a status read would take up to four more
cycles.

The combiner takes 40 error bits from each subcarrier to one place. Partial
sums per row of partitions, with the tag check done in the row, would carry
four partial sums of about 40 bits each along the spine instead of eight
error words, roughly halving that traffic (85 to 112 logical nets across a
row boundary now). This adds a pipeline stage, so it needs the same review
as any change to the latency budget.
