Partition back end and sign-off
===============================

Runs 5 to 8 take the partition from global placement to a routed database,
a GDS and a whole sign-off run, and write the views that the top reads. The
flow stays in make stages, each saving its database under
``build/tracker_sc/STAGE``.

.. list-table:: Stages after global placement
   :header-rows: 1

   * - Target
     - Stage
     - What it does
   * - ``scan-sc``
     - scan
     - four chains stitched by location, the ``scan_en`` buffer tree
   * - ``place-sc``
     - place
     - detailed placement and setup repair, as before, on the stitched netlist
   * - ``scan-shift-sc``
     -
     - shift simulation of the placed netlist through every chain
   * - ``clock-sc``
     - clock
     - clock tree, the SRAM hung on it, setup and hold repair
   * - ``route-sc``
     - route
     - global route, repair on its wires, detailed route
   * - ``finish-sc``
     - finish
     - repair on extracted wires, fill, routing again, antenna check
   * - ``final-sc``
     - final
     - final database, DEF and netlist, timing on extracted wires
   * - ``gds-sc``
     -
     - GDS merge in KLayout with the platform's technology file, written
       without time stamps
   * - ``views-sc``
     - views, views_typical, views_fast
     - LEF, and Liberty for one corner a session
   * - ``signoff-sc``
     -
     - the whole sign-off run, written to ``runs/signoff.csv``
   * - ``image-sc``
     -
     - picture of the routed partition

Scan
----

The 1,845 scan flops are cut into four horizontal bands of equal count, one a
chain, and each band is walked as a serpentine over four strips, so that every
chain starts and ends on the west edge beside its ports. The chains hold 461,
461, 461 and 462 flops. SDFH has only QN, so a chain returns each bit
inverted once per flop. The partition has no synchronizer, and the stitch
keeps any flop named as a synchronizer's first stage off a chain's end.

Each chain input gets a port buffer. The output goes through an AND gate
with ``scan_en`` to the existing port buffer, so ``scan_out`` stays low in
functional mode, as the RTL ties it. Without that gate the partition bench,
which checks ``scan_out`` against the RTL, failed on the final netlist in
run5 (``gatesim``, ``power`` and ``ir``).

The electrical repair of global placement had buffered ``scan_en`` as a chain
up to six buffers deep. The scan stage builds the tree again by location: 64
leaf buffers over at most 29 pins each, 6 branch buffers and one root, three
levels in all.

``make scan-shift-sc`` shifts 924 random bits into every chain of the placed
netlist, with the kit's cell models and no delays, and compares each
``scan_out`` with its input from one chain length before. It checks 1,855
bits and finds none wrong, on the final netlist too. With
``SCAN_BREAK=700``, which ties the SI of the 700th scan flop low in a copy,
250 bits are wrong and the target fails.

Clock tree and repair
---------------------

The tree is built from the ``clk`` pin with BUFx4, BUFx8 and BUFx12, skew
bounded at 45 ps and its wires estimated on M5. In run8 it has 106 buffers in
four levels, and the builder planned 211 to 224 ps of latency at SS with
13 ps of skew.

The SRAM clock pin is taken off the clock before the tree is built. Hung on
the leaf net nearest to it, its 25 fF pin made it about 50 ps later than the
registers in the flow's report, though on wires that the timer did not see
(see below). It now has a BUFx8 of its own, fed from the net above that
leaf. In run8 it is clocked at 216 ps at SS, against 183 ps for the earliest
register and 193 ps for the registers' mean. Being the latest sink costs
hold at its inputs and setup on its read data, and both are met at sign-off.

The constraints are read again once the tree is built and its wires are
estimated, with ``clock_tree_built`` set, so that the port delays refer to the
register nearest the mean arrival. Setup is repaired with 10 ps in hand and
hold with 10 ps, and the SRAM's inputs with 50 ps more, given by a hold
uncertainty on its clock pin in the repair sessions only. About 1,200 hold
buffers went in, nearly all after the tree on the ``smp_`` inputs, whose
minimum input delay is 0, and on the SRAM's write data.

Routing
-------

Signals route on M2 to M5 and the tree on M4 and M5, with a quarter of every
layer held back at global route, which ends without overflow. After
detailed routing, a fresh session extracts the wires, reads the constraints
and repairs setup and hold on them, rerouting what changed. Fill (fillers and
decaps of both Vts) follows, then a last detailed route and the antenna
check. The router ends with no violation, and the kit's LEF has no antenna
rules, so the check finds none.

Causes and fixes
----------------

The router found no way into the SRAM's pins (DRT-0073). They lay 12 nm off
the M4 tracks, a quarter of the pitch. The floorplan now steps the SRAM down
whole rows until its pins are on tracks, which puts it two rows lower, at
y = 49.68 um.

Fill stopped (DPL-0050) because LVT rows had no fillers. Both Vts' fillers
and decaps are now given.

Until run8 the sessions after detailed routing extracted the wires without
handing them to the timer, so the flow's own reports, the routed constraints'
reference register and run7's views saw cells with no wires. The final
report then read hold at FF as -1.4 ps where sign-off read +10.3 ps (run5).
The routed repair extracts for itself and was not affected. From run8 the
extraction goes to the timer, the routed repair runs in a session of its own
that reads the constraints after extraction, as sign-off does, and the final
report is within 0.6 ps of sign-off's slack at every corner.

Run6 failed ``drc`` on one marker of V0.M1.AUX.3 at (48.10, 6.61) um, inside
an OR2x2. The router had joined two vias on one M1 pin with a 36 nm M1
wire, which left the M1 there as short as it is wide. Signals now start on
M2, and M1 holds only the pins and the vias into them (run7 and run8 have
no M1 wire).

The sign-off configuration lists ``test_mode`` as an unread input, since the
partition has no clock gate or reset synchronizer for it to hold.

Before and after
----------------

Placed figures are with ideal clocks on estimated wires. The routed ones are
sign-off's, on extracted wires with propagated clocks. Hold is the same in
both modes, and shift setup is about 5,390 ps at SS in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run2)
     - Run5
     - Run6
     - Run7
     - Run8
   * - setup slack SS / TT / FF (ps)
     - +23.8 / - / -
     - +15.5 / +73.8 / +102.0
     - +14.3 / +73.0 / +99.9
     - +15.3 / +73.7 / +100.8
     - +15.6 / +73.8 / +100.6
   * - hold slack SS / TT / FF (ps)
     - +11.2 / - / -
     - +37.8 / +19.0 / +10.3
     - +38.3 / +21.8 / +10.0
     - +38.4 / +21.6 / +11.9
     - +38.4 / +22.8 / +11.4
   * - TNS, setup and hold (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock skew (ps)
     - no tree
     - 10.3
     - 12.4
     - 11.5
     - 11.7
   * - mean insertion delay SS / TT / FF (ps)
     - no tree
     - 194 / 138 / 105
     - 192 / 136 / 104
     - 193 / 137 / 105
     - 193 / 137 / 105
   * - clock slew at TT (ps)
     - no tree
     - 24.6
     - 23.1
     - 23.4
     - 23.4
   * - utilization
     - 50.6%
     - 52.9%
     - 52.9%
     - 52.9%
     - 52.9%
   * - M1 signal wire (um)
     - not routed
     - 165
     - 204
     - 0
     - 0
   * - router violations, drc rules failed
     - not routed
     - 0, 0
     - 0, 1
     - 0, 0
     - 0, 0
   * - sign-off verdict
     - early check only
     - FAIL
     - FAIL
     - PASS
     - PASS

Run8 has 18,882 placed cells with 2,555 um2 of cell area, 76,553 um of wire
and 165,758 vias. Its cells are 51.2% RVT and 48.8% LVT, with no SLVT. Power
is 13.4 mW at the workload, and the static drop 0.29% (2.0 mV).

Sign-off reports
----------------

Run5 failed, apart from 19 pending rows that no longer had anything under
them:

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 39 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   OPEN  gatesim      3 of 6 items passed, 315 s
           fail final/test=stream: fails from seed1, seed2, seed3, ones: %Error: tracker_sc_tb.sv:93: Assertion failed in tracker_sc_tb.fail: cycle 1: scan_out = e, expected 0
   OPEN  power        0 of 1 items passed, 265 s
           error run: the workload test=stream fails on the final netlist
   SIGNOFF FAIL tracker_sc (not signed off): 6 passed; failed: equiv, rtl, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; open: gatesim, structure, power, ir

Run6 failed on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 541 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (48.10, 6.62) in tracker_sc; stock blocks have none
   SIGNOFF FAIL tracker_sc (not signed off): 26 passed; failed: drc

Run7 passed, and so did run8, whose figures are in ``signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 109 s
   PASS  clocks       10 of 10 items passed, 280 s
   PASS  drc          3 of 3 items passed, 525 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
           note: 11923 markers lie in 10 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=2555.1 wire_length_um=76553 power_mw=13.406 period_ns=0.941 setup_slack_ns=0.015648 hold_slack_ns=0.011428 timed_endpoints=7780 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tracker_sc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run8's GDS was streamed twice more from the same DEF, which changed only its
time stamps, and the layout was signed off each time with the same figures.
The merged file is now written once more without time stamps, so that the
same DEF always gives the same GDS and the hash that sign-off recorded.

The picture ``run8_sc_routed.png`` shows the routed partition without the
supply grid, the taps and the fill (``make image-sc RUN=run8``).

Views for the top
-----------------

The LEF and the slow, typical and fast Liberty views are written from the
final database, each corner in a session with only its libraries loaded,
on extracted wires, and from a copy of the constraints without
``set_driving_cell``. The top's sign-off configuration now reads them. The
top's own layout and its early check keep the placed views of
``abstract-sc``, which ``make early-top`` names on the command line.

Unchecked
---------

* The deck ran on 36 of the 64 windows of the die.
* Paths through the SRAM rest on its typical view with a doubled derate.
* Equivalence and the RTL check compare functional mode only, with
  ``scan_en`` held at 0. Shift is covered by the own simulation, which has no
  delays, and by shift-mode timing.
* The top has not been placed or timed again on the routed views, and flat
  timing across the hierarchy has not been run. The 10 ps of hold in hand at
  FF is meant to cover the 4 to 6 ps by which hold reads worse inside the
  top.
* IR drop is static with ideal supplies at the partition's M5 pins.
