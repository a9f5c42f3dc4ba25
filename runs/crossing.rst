AHB crossing mend: runs spare3 and fast10
=========================================

The register file's read data (``ack_rdata``) and the slave's held request
(``req_addr``, ``req_write``, ``req_wdata``) were cleared by their own
domain's reset while the other side could still take them, in every release
from 1.0 to 1.2. We removed those four reset clauses (commit ``ca2de1a``),
added the bench run ``crossing_resets`` as a patch of the patched bench
(``eco/tb_crossing.patch``), and built the tops of the base and of the speed
grade again from the mended sources. The partitions do not change.

The bench run
-------------

``crossing_resets`` first sweeps the fall of ``dsp_rst_n``, held five dsp
cycles, from 0.04 to 15.44 ns after the address phase in 0.1 ns steps (155
points) over a read of MST_LOOP (holding 0x0A0B0C0D), a read of SC_STATE and
a write of MST_LOOP. Every OKAY read must return the held value, and after
each reset MST_LOOP must read its reset value, so a write performed or
replayed after the reset shows. It then sweeps the fall of ``hclk_rst_n``
from 0.04 to 2.44 ns after the edge at which the request rises (25 points),
at ten phases of ``dsp_clk`` against that edge, over writes to MST_GEAR and
LOCK and a read of MST_LOOP (250 points each). A write whose request has
risen must be performed with its own address and data, and the five
read-write registers are checked after each phase. The bench reaches no
internal signal: an assertion on the copied words, bound into the register
file, made sign-off's design check fail (``bench/inside``), so the run
checks their effect at the registers. It simulates 113 us in about 2 s.

With release 1.1's ``reg_file.sv`` and ``ahb_slave.sv`` in the patched
sources, the run failed at 101 points, all OKAY reads with data 0:

.. code-block:: text

   %Error: tracker_top_tb.sv:174: Assertion failed in tracker_top_tb.unnamedblk1: dsp reset in the data phase of a read of 0x010, 6.14 ns after its address phase: OKAY with 0x00000000, expected 0x0a0b0c0d

(MST_LOOP at 50 points from 6.14 to 11.04 ns, SC_STATE at 51 points from
5.84 to 11.04 ns; 98 points at 888 ps.) With the hclk fault alone, a cut
write was performed at 166 and 167 of 250 points, where the mended RTL
performs all 250: the points whose third dsp edge after the request falls
after the reset edge, that is at phases over 616 ps. The interface now
states that a request raised before an hclk reset is performed once, which
the mended RTL does at every point, and the run fails on a write that was
not performed. Both faults are planted in the base's and the grade's
configurations (``read_data_reset``, ``request_words_reset``), and sign-off
caught each with ``crossing_resets``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 60 s
   PASS  faults       8 of 8 items passed, 335 s

The base's top, spare3
----------------------

The base's scripts of spare2 on the mended netlist (19,111 cells at
synthesis against 19,074) stopped at global routing:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [ERROR FLW-0001] global routes overflow by 5 tracks
   bbox = (90.0600, 163.0200) - (90.6300, 163.5900) on Layer -
   bbox = (99.1800, 171.0000) - (99.7500, 171.5700) on Layer -

The first gcell is M3 in the pin channel west of the two-port SRAM
(x 90.83 to 99.19 um, y 138.24 to 171.84 um), the others at its north end.
The channel's rows held 548 cells, mostly hold and repair buffers of the
SRAM's pins. With those rows taken out (133 rows, with their end caps and
taps) the channel was clear, and the routes ended over in the west strip
instead (x 1 to 6 um, y 102 to 148 um), on M3 and M5, among the context
manager's cells. That logic lies in the strip's free part, between the die
edge and the port register bands, spread over most of the strip's height,
and its long nets run north on M5. The strip is only 44% to 60% full where
the routes overflow, so the cause is wire, not cells. We tried:

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow after the routed repairs (tracks)
     - Outcome
   * - spare2's scripts
     - 5 (SRAM channel and north end)
     - stopped
   * - 22% of M2 to M4 held, as in the grade
     - 4 (M5 over the SRAM)
     - taken back
   * - channel rows out
     - 5 (west strip)
     - kept
   * - channel rows out and 22% held
     - 21 (west strip)
     - taken back
   * - final routes from scratch
     - 39
     - taken back
   * - long nets held to M6 and M7
     - 7
     - taken back
   * - 15% of M5 held, cells around each gcell still over padded, 3 rounds
     - 1 (M5, west strip)
     - padding kept
   * - padding also of the nets' cells and registers, 6 rounds
     - 0
     - sign-off setup -57 ps, taken back
   * - registers and clock cells locked, cells around the gcells padded, setup
       repaired after the moves
     - 0 after two rounds (8, 2, 0)
     - kept: spare3

The try that moved registers after the tree reached no overflow, but
sign-off's setup was -0.05699 ns at SS (79 endpoints, from
``u_ctx_manager.table_mark_leaf[0][6]`` to ``u_master_loop.read_leaf[4]``,
with 71 ps of skew between them), because the moved registers changed the
tree's arrivals and the finish stage's repair did not hold through the
reroute. With registers and clock cells locked and setup repaired after the
moves, global routing ended with +5.3 ps, the finish stage began at
-54.1 ps on the routes (spare2: -53.7 ps) and the last ECO stage at
+11.7 ps (spare2: +8.4 ps), and the flow's final report gave +11.7 ps of
setup and +11.0 ps of hold.

``make spare-checks`` on spare3 passed every check:

.. list-table::
   :header-rows: 1

   * - Check
     - spare2
     - spare3
   * - utilization, top
     - 49.4%
     - 48.4% of 52%
   * - SLVT share, top
     - 23.1%
     - 22.2%
   * - insertion at SS, top
     - 467.1 ps
     - 454.3 ps
   * - skew at SS, top's tree and across the hierarchy
     - 48.3 ps, 88.4 ps
     - 48.4 ps, 84.6 ps of 100 ps
   * - gate spread at SS
     - 9.2 ps
     - 5.9 ps of 15 ps
   * - flat timing, func
     - setup +8.2 ps (SS), hold +10.1 ps (FF)
     - setup +11.8 ps (SS), hold +10.8 ps (FF)
   * - flat timing, shift
     - hold +29.0 ps (SS), +10.1 ps (FF)
     - hold +28.1 ps (SS), +10.3 ps (FF)
   * - scan shift, top
     - 58,264 bits, 0 wrong
     - 58,264 bits over 2,118 shifts, 0 wrong
   * - spare groups, top
     - worst distance 37.3 um of 40
     - 28.6 um of 40

The partition is spare2's, byte for byte (``spare3.sha256``), and its
checks give the same figures.

The whole sign-off run of ``tracker_top-spare`` on spare3 passed every
check but ``levels``, which found no run of the partition's own
configuration in that build; after ``tracker_sc-spare``'s whole run
(SIGNOFF PASS, 29 passed, spare2's figures), ``power``, ``ir`` and
``levels`` passed and the block's power was recorded:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 359 s
   PASS  faults       8 of 8 items passed, 287 s
   figures: bench_symbols_per_clock=4 bench_cycles=1600 synth_cells=19102 die_area_um2=51660 core_area_um2=51160 cell_area_um2=3881.1 wire_length_um=5.9405e+05 power_mw=21.863 period_ns=0.941 setup_slack_ns=0.015248 hold_slack_ns=0.009173 timed_endpoints=19488 exceptions=12 excepted_endpoints=158 max_delays_ns=0.941
   SIGNOFF FAIL tracker_top-spare (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record
   PASS  ir           2 of 2 items passed, 270 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=129.75

Setup is +15.2 ps at SS (func) and +5.27 ns in shift, hold +10.8 ps at FF in
func and +9.2 ps in shift (a marker input), shift hold at FF +20.4 ps into
the dsp ready synchronizer and +18.4 ps into the AHB slave's registers,
static drop 1.61% on VDD and 1.74% on VSS (1.89% and 2.03% with the
partition's), and the block draws 129.8 mW on the workload at TT. The
whole run took 81 minutes at 4 threads, beside the grade's. ``make
signoff`` now signs the partition before the top.

The grade's top, fast10
-----------------------

``make fast`` on the mended sources rebuilt the grade's partition to
fast9's bytes and gave a new top (``fast10.sha256``), whose global routes
ended without overflow, so the new rounds did not run. Its whole sign-off
run failed on setup by less than a picosecond, and three own checks failed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 522 s
        fail setup/func/SS: -0.000915 ns (at least 0), u_ahb_regs.u_reg_file.sc_enable[0]$_DFFE_PP_/QN to u_ctx_manager.slot_leaf[4][4]$_DFFE_PP_/D; 1 of 9130 endpoints miss, by 0.000915 ns in all
   tracker_top check: utilization-tracker_top FAIL 52.4% 52%
   tracker_top check: skew-hierarchy FAIL 101.5ps 100.0ps
   tracker_top check: flat-func-slow-setup FAIL -25.6ps 0ps

The latest sink is now the master SRAM's read clock (470.8 ps at SS, where
fast9's was a partition's SRAM), which sets the skew across the hierarchy.
The top's tree came out with 60.2 ps of skew (fast9: 51.8 ps), the marker
inputs into the context manager miss the flat check at SS (12 endpoints,
worst ``mrk_leaf[13]`` to ``u_ctx_manager.mark_leaf[1][6]``), and repair
left 10,863 buffers, against the base's 6,737. The grade's bench, with
``crossing_resets`` at 888 ps, passed in that run (17 of 17). The grade is
not in release 1.3. Its mend, fast11, is in the speed grade's run record,
section Hold buffers taken back on the routed top.
