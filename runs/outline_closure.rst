Closure at the outline goal
===========================

Runs 35 to 46 lay both levels out at the die-area goals that the locked
limits carry since RTL freeze: a partition of 76.41 x 69.12 um (5,281 um2
against 5,300 um2) and a top of 185.76 x 278.10 um (51,660 um2 against
51,800 um2). The derivation is in the plan, under "Outline from the routed
areas". Each run is ``make gds-top`` (or the stages up to the one named) on
the committed flow of its day, with the partition of run35 in all eight
places.

Partition (run35)
-----------------

The partition was re-floorplanned to 1,415 sites by 256 rows with its pins
on the same faces. Its clock pin had been placed by the pin placer, which
on the new outline put it 15.9 um above the south edge instead of near the
north edge, where the trunk plan has the partition gates. It is now placed
by script on an M4 track 2.7 um below the north edge. The flow closed
without change otherwise (router violations 0, utilization 57.6%).

The partition's views and early abstracts are now written with ``scan_en``
free, so that they carry the arcs into the chain heads and out of
``scan_out`` (a ``rising_edge`` arc of 349 ps at SS on each ``scan_out``),
and each view is checked for them when it is written. The partition's own
clock check gives 230.5 ps of insertion at SS and 27.6 ps of nominal skew
(45.1 ps with derates, against 80 ps), with the SRAM 16.6 ps after the
registers' mean arrival of 202.9 ps.

::

   signoff run signoff/tracker_sc.toml --out build/signoff/tracker_sc -j 4 --record   (commit 7e6872f)
   PASS  slack        36 of 36 items passed, 314 s
   PASS  ir           2 of 2 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=5281.5 core_area_um2=5125.5 cell_area_um2=2564 ... power_mw=13.518
            period_ns=0.941 setup_slack_ns=0.0151 hold_slack_ns=0.010106
   SIGNOFF PASS tracker_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was repeated after the consecutive-marker tests joined the benches
(commit 9055a7e) with the same verdict and figures. The commit that first
recorded this layout calls it run9 in its message; that name belongs to an
earlier top run, and this record's name is run35.

.. list-table:: Partition, old and new outline (sign-off figures)
   :header-rows: 1

   * - Figure
     - run8
     - run35
   * - die
     - 79.22 x 72.36 um, 5,732 um2
     - 76.41 x 69.12 um, 5,281 um2
   * - utilization (own check)
     - 52.9%
     - 57.6%
   * - setup at SS
     - +15.6 ps
     - +15.1 ps
   * - hold at FF
     - +11.4 ps
     - +10.1 ps
   * - IR drop, VDD
     - 0.29%
     - 0.36%
   * - power at TT
     - 13.4 mW
     - 13.5 mW

Top, global routes (runs 36 to 45)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the route repair and hold repair (ps)
     - Overflow after hold repair (tracks)
   * - run36
     - new outline (strips of 184 sites)
     - -4.9
     - 18
   * - run37
     - overflowing routes made again from scratch
     - -49.6
     - 175, along the north edge over the east column; taken back
   * - run38
     - hold repair may use the kit's delay cells
     - not read
     - 38; taken back
   * - run39
     - SRAM hold uncertainty 20 ps in place of 50 ps during repair
     - -67.6
     - 0
   * - run40
     - marker leaf registers boxed by subcarrier
     - +8.1
     - 37, nearly all on M6 over the east partitions
   * - run41
     - no reserve on M6
     - -0.5
     - 2 (M3 or M5: SRAM pin channel, west strip)
   * - run42
     - hold repaired to 5 ps on the global routes
     - -0.5
     - 2, with 2,076 hold buffers against 2,095; taken back
   * - run43
     - a fifth of M5 in reserve
     - +6.3
     - 1, on M3 in the west strip by the port pins
   * - run44
     - top tree built to 40 ps; 100 congestion rounds
     - +6.3
     - 1; both gave the same result and were taken back
   * - run45
     - a fifth of M3 in reserve
     - +6.7
     - 0

Causes and fixes
----------------

*Hold buffers in the SRAM's pin channel (run36, run39).* Run36's routes
ended 18 tracks over after hold repair, in single tracks spread over the
SRAM's pin channel in the spine (x 87 to 92 um) and the west strip. During
repair the SRAM's clock pins carried a hold uncertainty of 50 ps in place
of 8 ps, on top of the 50 ps hold time that its typical view gives at every
corner, so each SRAM input took five or six buffers. A memory's hold time
only shrinks at FF, so the typical figure already stands for the fast
corner. The uncertainty is now 20 ps. Routing again from scratch (run37)
and the delay cells (run38) were worse and were taken back.

*Marker leaf registers in the wrong band (run39, run40).* Run39 missed setup
by 67.6 ps after repair. Sign-off-style path reports (``report_failing_paths``)
put the input paths of ``u_ctx_manager.mark_leaf`` among the worst, with
170 um from the port to the register and 67 ps of skew against them. The
marker leaves are an array by subcarrier (``mark_leaf[s][bit]``), but the
floorplan's band rule counted seven bits per subcarrier, so the leaves of
subcarriers 1 to 6 were boxed in row 0's band. With one index per
subcarrier each west band holds its 114 port registers, and setup on the
global routes came to +8.1 ps.

*M6 over the east column (run40, run41).* The smaller partitions put the
east column's 257 sample wires a partition closer together, and they cross
the east partitions on M6, the only horizontal layer that the partitions
leave free. Run40's routes ended 37 tracks over, nearly all on M6 over rows
0 and 1 of the east column, in the gcells of the M6 power straps. M6 and M7
carry no pins, so they now keep no tracks back for the detailed router.

*Vertical tracks in the west strip (run41 to run45).* With M6 free, one or
two tracks stayed over on a vertical layer, in the SRAM's pin channel and in
the west strip beside the port pins, where the command adders, the slot
table and 1,028 sample drivers share 9.94 um. M3 and M5 carry no pins
either, so they keep a fifth of their tracks back and M2 and M4 a quarter.
Run45's routes have no overflow. Repairing hold to 5 ps on the global routes
(run42), a tighter tree bound (run44) and more congestion rounds (run44)
changed nothing and were taken back.

Top, routed (run45 and run46)
-----------------------------

Run45 routed without violations, but its extracted setup after the route
was -71.8 ps at SS, and the repairs on extracted wires (finish stage) and
the ECO stage ended at -12.9 ps and -10.0 ps. Every failing path ran from a
slot table copy of a marker leaf (``u_ctx_manager.table_mark_leaf``) to the
slot table (``slot_leaf``, ``leaf_slot``) or the master SRAM's read
address, all in the west strip, and routed 2.5 times its span
(``report_failing_paths``)::

   u_ctx_manager.slot_leaf[3][3]$_DFFE_PP_/D  from table_mark_leaf[0][5]  -10.0  skew -30.9  logic 504.7  wire 162.3  dist 152.0  len 385.2
   u_ctx_manager.slot_leaf[4][1]$_DFFE_PP_/D  from table_mark_leaf[0][5]   -8.4  skew -28.9  logic 453.4  wire 132.5  dist 190.2  len 419.2

A higher price for slack in the ECO's repair (up to 10% of area for 1% of
the period) ended at -11.0 ps and was taken back. The west strip was 53%
full and the east strip 36%, since the west strip carries the sample,
marker and command ports with their registers, the 1,028 drivers of the
east column's samples, the command adders and most of the slot table. Run46
keeps 368 sites of strips but splits them 200 west and 168 east, moves the
trunk and the ``dsp_clk`` pin to the spine's middle, and gives M3 its
quarter back.

.. list-table:: Run45 and run46, SS with 5% OCV (flow's own figures)
   :header-rows: 1

   * - Stage
     - run45
     - run46
   * - global routes, after repair and hold repair
     - +6.7 ps, 0 overflow
     - +7.3 ps, 0 overflow
   * - detailed routes, extracted
     - -71.8 ps
     - -35.9 ps
   * - after the repairs on extracted wires
     - -12.9 ps
     - +12.7 ps
   * - after the ECO stage
     - -10.0 ps
     - +20.6 ps (hold +10.5 ps at FF)
   * - router violations
     - 0
     - 0
   * - west strip, east strip, spine (cells)
     - 52.9%, 35.6%, 60.6%
     - 51.2%, 31.8%, 60.3%

The project's own checks on run46 (commit 812369b) all pass::

   tracker_top check: utilization-tracker_top pass 48.6% 52%
   tracker_top check: outline-aspect-tracker_top pass 1.497:1 1.5:1
   tracker_top check: insertion-tracker_top pass 467.5ps 595.0ps
   tracker_top check: skew-top pass 52.8ps 80.0ps
   tracker_top check: skew-hierarchy pass 89.6ps 100.0ps
   tracker_top check: skew-budget-top pass 30.1ps 45.0ps
   tracker_top check: gate-spread pass 4.1ps 25.0ps
   check: slvt-tracker_top pass 25.7% 35%
   tracker_top check: flat-func-slow-setup pass 20.5ps 0ps
   tracker_top check: flat-func-fast-hold pass 10.6ps 0ps
   tracker_top check: flat-shift-slow-hold pass 24.1ps 0ps
   tracker_top check: flat-shift-fast-hold pass 10.3ps 0ps

Flat timing of the hierarchy
----------------------------

On run34 the flat check missed hold in shift at FF by 3.8 ps on seven
marker capture registers (``mark_leaf[0][5]`` and six more, fed from
``mrk_leaf``). The top's constraints count port delays from the register
nearest the mean clock arrival (``at_mean_arrival``). In the top's own
session the partitions are Liberty macros, so that mean covers the top's
registers alone, while the flat read took in every register on
``scan_clk``, 18,009 with the partitions' against the top's 3,241. That
mean lay 17.5 ps earlier at FF (247.5 against 265.0 ps) and 6.6 ps earlier
at SS, so the inputs arrived earlier in the flat read and had less hold in
hand. In func nothing changed, since no partition register is on
``gclk_top`` or ``hclk``.

The flat check now reads a copy of the constraints in which each
``at_mean_arrival`` call takes its reference over the top's own registers,
logs the pin and the mean, and fails on any other form of the call. That is
the reference the chip needs: the neighbours align to the top's port
registers, which are top registers, and the integration notes give that
arrival. With it, the seven registers pass by 11.9 ps on run34 (the top's
own session gave 10.3 ps). The scan flops' D checks stay timed in shift,
as sign-off times them. Dropping the Liberty's unconditioned default checks
would let ``scan_en`` at 1 turn them off through the ``when`` conditions,
but the flat check would then be looser than the level's own sign-off.

The check was seen to fail on three generated bad inputs on run34: a copy
of the shift constraints with ``scan_en`` held at 0 (``partition-mode FAIL
0 8``), one with 50 ps of hold uncertainty (``hold FAIL -31.1ps``) and one
with the arrival call in another form (``FAIL a clock arrival ... that the
check cannot take over``).

.. list-table:: Flat check, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - run34, before
     - run34, after
     - run46
   * - func SS, setup / hold
     - +9.6 / +31.2
     - +9.6 / +31.2
     - +20.5 / +26.0
   * - func FF, setup / hold
     - +136.0 / +10.9
     - +136.0 / +10.9
     - +150.0 / +10.6
   * - shift SS, hold
     - +24.3
     - +29.6 at the marker registers
     - +24.1
   * - shift FF, hold
     - -3.8 (7 endpoints)
     - +11.9 at the marker registers
     - +10.3

Not checked here: the flat check's reference pin was not compared with the
pin that sign-off's own session picks, only the marker paths' slack.
