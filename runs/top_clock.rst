Top clock trunk and trees
=========================

Run11 builds the top's clock on run9's placement with ``make clock-top``
and measures it with ``make check-clock TOP_STAGE=clock SC_STAGE=final``.
The stage places the nine regional gates, builds the trunk by script, lets
the tree builder make the trees below ``gclk_top`` and ``hclk``, and then
repairs setup and hold at SS, TT and FF. The partitions are timed on the
routed partition's views of run8. Every figure here is on wires estimated
from the placement. The trunk plan in the plan document gives the topology
and the places of its cells.

The gates arrive within 1.3 ps of each other at SS, and the latest register
or SRAM within 477.1 ps of the pin. The skew across the hierarchy is
124.3 ps against 100 ps, and setup at SS misses by 36.7 ps in the top's own
logic.

Trunk
-----

The first trunk, all RVT, had a repeater halfway up the spine and a buffer at
each row tap. Its gates arrived at 266.7 to 269.3 ps at SS, 37 ps over the
230 ps budget. Without the row buffers the pair buffers drive the gates
directly, and without the repeater one buffer drives the spine. LVT cells
then took the trunk to 177.7 to 179.0 ps.

.. list-table:: Trunk trials, arrival at the gates at SS
   :header-rows: 1

   * - Trunk
     - Earliest (ps)
     - Latest (ps)
   * - RVT, spine repeater, buffer at each tap
     - 266.7
     - 269.3
   * - RVT, spine repeater
     - 234.6
     - 236.7
   * - RVT
     - 219.1
     - 221.2
   * - LVT, run11
     - 177.7
     - 179.0

The trials left the clock's routing layers at the flow's default. Run11
routes every clock net of the top on M6 and M7, and with the clock there the
RVT trunk reached the gates at 206.8 to 208.6 ps.

Trees
-----

With the stage's first settings (RVT BUFx4 to BUFx12, wires estimated on M5),
``gclk_top``'s tree took 340 to 360 ps from its gate, and its registers came
about 150 ps after the partitions'. The top's registers fill both strips and
the spine from end to end, so its tree must reach 250 um where a partition's
reaches 80. LVT BUFx12f to BUFx24 with the upper levels on M6 and M7 under
the tree builder's rule cut that to 214 to 228 ps. Bounded at 20 ps in
place of 45 ps, the same tree came out at 266 to 280 ps and hold repair
failed. With the clock on M5 to M7 it left 46.9 ps of setup miss and
2,245 ps in total, against 36.7 ps and 1,280 ps on M6 and M7.

The SRAM's clock pins load 25 fF each. On a BUFx8 from the net above the
nearest leaf the SRAM was clocked 25 ps after the latest register, and on a
BUFx16f it lands with them (428.1 ps against 426.5 ps for the registers'
99th percentile, nominal).

Results
-------

From ``make check-clock``:

.. code-block:: text

   tracker_top check: insertion-tracker_top pass 477.1ps 595.0ps
   tracker_top note: latest sink u_sc1/u_context.u_sram.u_macro/clk
   tracker_top check: trunk-registers pass 0 0
   tracker_top note: skew of the top's own tree 38.5ps
   tracker_top note: stem from dsp_clk to dsp_clk, 0.0ps of derate credited
   tracker_top check: skew-hierarchy FAIL 124.3ps 100.0ps
   tracker_top check: gate-spread pass 1.3ps 25.0ps
   tracker_top check: gate-spread-budget pass 1.3ps 15.0ps

Every partition's own skew passes (53.6 ps with derates, 23.3 ps nominal).

.. list-table:: Top, run9 placed against run11
   :header-rows: 1

   * - Figure
     - Run9 placed, ideal clocks
     - Run11, tree built
     - Run11, repaired
   * - setup WNS at SS (ps)
     - -22.8
     - -58.8
     - -36.7
   * - setup TNS at SS (ps)
     - -159.7
     - not read
     - -1,280.0
   * - setup WNS at TT / FF (ps)
     - not read
     - not read
     - +107.0 / +152.8
   * - hold, worst corner (ps)
     - not read
     - -42.9
     - +10.6 (FF)
   * - hold at SS / TT (ps)
     - not read
     - not read
     - +13.2 / +12.0
   * - gating checks at the gates' enables (ps)
     - not read
     - not read
     - setup +248.3 at SS, hold +187.1 at FF
   * - clock buffers
     - 0
     - 5 trunk, 98 ``gclk_top``, 3 ``hclk``, 2 SRAM
     - same
   * - hold buffers
     -
     -
     - 480
   * - cell area (um2)
     - 4,392
     -
     - 4,482

The 128 endpoints that still miss setup at SS, counted in a new session on
the saved database, lie in the top's deep logic: 42 in ``slot_leaf``, 29 in
``write_word``, then ``sum_delay``, ``m1_error_freq`` and ``leaf_slot``.
They missed by up to 22.8 ps with ideal clocks and by 58.8 ps once the tree
was built, from its skew and derates, before repair.

Hierarchy skew
--------------

The latest sink is the SRAM of ``u_sc1`` (477.1 ps late) and the earliest a
register of ``u_sc7`` (352.8 ps early, 401.4 ps nominal). Three things set
the gap.

* The gates of row 1 stand 15 um south of the clock pins of ``u_sc1`` and
  ``u_sc5``, because the SRAM covers that height. The ICGx1 drives that
  wire, and these two partitions get their clock 15 ps later at the pin and
  27 ps later at their registers than the other six. Without it the latest
  sink would be the top's SRAM at 449.5 ps, and the skew 96.7 ps.
* The early arrival at a partition register is 12% below its nominal one on
  these estimates, and the late one 5% above, so one register at 400 ps
  spans about 70 ps alone. The plan's budget took 40 ps for this.
* The check credits no derate on the shared path. Its stem ends at the port,
  because the root mux takes ``dsp_clk`` on two of its pins. The path from
  the pin to the root buffer's output, which every sink shares, carries
  22.2 ps of derate.

Spending the gates' spread budget on row 1, by clocking its gates earlier,
would bring back at most about 15 of the 27 ps and was not done. The trunk
keeps equal arrival at the gates, as planned.

Unchecked and open
------------------

* The skew across the hierarchy fails. Row 1 needs the partition's clock pin
  at the middle of its face, or the SRAM off that height.
* Setup at SS misses by 36.7 ps, 1,280 ps in total.
* All figures are on estimated wires. Nothing is routed, and the routing
  stage must keep the top's clock nets on M6 and M7, since the layer setting
  is not kept in the database.
* In run9's global route M6 and M7 overflowed by 171 and 69 tracks. The
  trunk and the tree add about 5,300 um of clock wire on those layers, which
  is not yet judged.
* The top is not yet scan-stitched in this run, and the gate enable
  registers stand where the placer left them, not beside the gates.
