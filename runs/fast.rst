Speed grade fast (release 1.2)
==============================

The grade ``fast`` builds release 1.1's design afresh at 888 ps (plan,
Release 1.2). ``make fast`` runs the release's flow under ``build/fast``
with the grade's constraints (``constraints/fast``, generated from release
1.0's), SLVT among the partition's threshold sets, and the top's sources
from release 1.1's patches. A build from an empty folder takes about 27
minutes at 8 threads, most of it in the top's repair stages. Figures are
the flow's own unless marked as sign-off's, and every sign-off run named
here is a whole run unless its groups are listed.

Partition (fast1, fast2)
------------------------

The first build (fast1) took every partition budget from release 1.0
unchanged, so the 53 ps cut fell inside the partition everywhere. Its edge
registers then missed both ways on the samples, with nothing else near:

.. code-block:: text

   max slow smp_data[47] -> u_frontend.sample[47]   -1.91 ps
   min fast smp_data[53] -> u_frontend.sample[53]   -7.85 ps

The window for a sample is the period less the 725 ps budget and both
uncertainties, 125 ps at 888 ps. The edge registers are clocked 29 ps
before the mean arrival at SS and 21 ps after it at FF (5% OCV on a 200 ps
tree, with no common path between the port's reference and the register),
so the hold buffer that FF needs (16 ps there, 43 ps at SS) no longer fits
beside the input buffer at SS. Release 1.0's top met these paths with
121 ps to spare, so the grade keeps the partition's own 216 ps after the
budget and moves the cut to the top's wire: the partition's sample input
delay is 672 ps (``--inside samples`` in the generator).

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - fast1
     - fast2
   * - Setup at SS (flow)
     - -1.91 ps
     - +10.81 ps
   * - Hold at FF (flow)
     - -7.85 ps
     - +10.47 ps
   * - Setup, hold (sign-off, both modes)
     -
     - +11.1 ps, +10.0 ps
   * - Utilization (flow)
     - 56%
     - 57% (2,922 um2 of cells and SRAM)
   * - SLVT share
     -
     - 14.2% (2,658 of 18,654 cells)
   * - Power on the workload at TT (sign-off)
     -
     - 14.3 mW (13.5 mW at 941 ps)

The whole sign-off run of fast2 gave SIGNOFF PASS for ``tracker_sc-fast``:
29 passed, with frozen, antenna, rebuilt and levels not applicable, the
workload at 888 ps (``period_ns`` 0.888 against the goal of 0.8889), and
both planted faults caught. The scan flops kept their threshold, since they
are kept from repair, and hold at FF stays at release 1.0's +10 ps (DR-25).

Top (fast1 to fast6)
--------------------

The top's first builds stopped at the global route check, which lets the
detailed router start only on routes without overflow: 19 tracks over in
fast1 and 5 in fast2 (after the partition's new views), on M2 to M5 along
the north edge by the AHB pins, after 1,739 hold buffers. The marker inputs
were the only paths short at global route (-15.9 ps at
``mrk_leaf[45]``), and most of the hold buffers sit on them and on the shift
paths into the AHB side.

fast3 took fast2's routes on to the detailed router by hand, to see where
the routed top ends. It routed with no violation, and the flow's last report
read -17.5 ps in two groups, both at the slot table's marker copy:

.. code-block:: text

   max slow mrk_start[2] -> u_ctx_manager.table_mark_start[2]          -17.52 ps
   max slow u_ctx_manager.table_mark_leaf[4][3] -> slot_leaf[6][2]     -15.89 ps

The first is the copy's input (DR-24): the port, its input buffer and an
AND gate take 80 ps, and three hold buffers 129 ps more at SS, because the
copy is clocked 62 ps before the mean arrival at SS (the port's reference)
and after it at FF. Timed one corner a session as sign-off does, those
registers kept 15 to 23 ps of hold at FF beside their setup misses, so the
hold repair had bought more than the window allows. The second is the cycle
after capture (DR-23): 840 ps of SLVT logic from the copy through the tag
compare, the request ranks and the grant to ``slot_leaf``, launched 16 ps
late against its capture. Sign-off's timing groups on fast3 read -7.1 ps of
setup at SS and -25.3 ps of hold at FF in shift, at
``ack_rdata[28]`` to ``ahb_hrdata[28]`` (the AHB side's test clock, which
comes through the delay chain, reached the capture 139 ps after the dsp
side's launch).

Both marker groups meet at the copy register, which is bound by hold on its
input and by logic on its output. fast4 and fast5 therefore take the copy's
clock from the net above its leaf buffer, one buffer earlier, ahead of every
repair: the output paths gain that buffer, and the input paths need less
hold delay, which the repair then leaves out. The hold of both marker
copies (``mark_*`` and ``table_mark_*``) is repaired with no uncertainty
beyond the 10 ps margin, since the flow's sessions with several corners
overstate their hold need at FF by about 6 ps (the slow latency up to the
regional gate). The restructure of DR-23 was not needed.

fast4 also made the global routes again from scratch after the hold
buffers, and they ended 37 tracks over along the north edge, where the
incremental routes had 3. fast5 keeps the incremental routes and lets the
grade go to the detailed router with up to 10 tracks over in gcells that
keep free tracks, as fast3 had done without a violation; fast5 went with
3 and routed with none.

.. list-table:: Top before and after (sign-off's timing groups, both modes)
   :header-rows: 1

   * - Figure
     - fast3
     - fast5
   * - Setup at SS (func)
     - -7.1 ps
     - +12.4 ps (``mrk_leaf[29]`` to ``mark_leaf[4][1]``)
   * - Hold at FF (func)
     - 
     - +9.4 ps
   * - Hold at FF (shift)
     - -25.3 ps
     - +1.9 ps (``ack_rdata[20]`` to ``ahb_hrdata[20]``)
   * - ``table_mark_leaf`` to ``slot_leaf`` (flow, SS)
     - -15.9 ps
     - above +21 ps
   * - Global route overflow before detailed routing
     - 5 tracks
     - 3 tracks
   * - Router violations
     - 0
     - 0

The shift hold of the AHB side's test clock is not understood: the flow's
own shift stage, one corner at FF on its extracted wires, reads +10 ps on
both builds, where sign-off read -25.3 ps on fast3 and +1.9 ps on fast5.
The paths cross from ``gclk_top``'s tree to the ``hclk`` tree behind the
12-buffer delay chain, whose length was set on release 1.0's tree.

fast5's own checks (``make fast-checks``, on a rebuild of fast5 from the
committed files at ``bd0a12b``) failed two ways, so fast5 is not the grade:

.. code-block:: text

   tracker_top check: skew-hierarchy FAIL 115.3ps 100.0ps
   tracker_top check: skew-budget-top FAIL 53.9ps 45.0ps
   tracker_top check: flat-func-slow-setup FAIL -21.3ps 0ps
   tracker_top note: flat-func-slow-setup 20 failing endpoints, worst from mrk_leaf[29] to u_ctx_manager.mark_leaf[4][1]$_DFF_P_/D

The early clock of the slot table's copy broke the specification's 100 ps
of skew across the hierarchy: its 72 registers arrived at 328.7 ps (early,
at SS), where the next earliest sink of the top arrives at 350.4 ps and the
partitions' SRAMs, the latest sinks, at 454.1 ps (late). Without them the
hierarchy's skew is 93.5 ps, so the early clock had about 6 ps to give,
not the 20 that it took.

The flat check read the marker inputs 34 ps worse than sign-off's timing
groups (-21.3 against +12.4 ps on the same path). Both count the input
delay from a register at the mean clock arrival, but the timer of the flat
check, the flow's own, credits no common clock path between that register
and the capture register, where sign-off credited 37.4 ps on this path. The
flat reading is therefore the stricter, and the grade now meets it too. In
that reading the window of a marker input at 888 ps is about 20 ps wide:
setup at SS leaves its path about 178 ps, and hold at FF wants at least
about 68 ps (about 157 ps at SS), and fast5's paths had one hold buffer
more than that on 20 registers (hold +15 to +19 ps at FF).

fast6 (``make fast`` at commit ``e97d0c7``) therefore drops the early clock
and gives the slot table's copy SLVT scan flops in its place
(``SLVT_REGISTERS``, ahead of every repair), which shortens the launch of
its 840 ps output paths by about 13 ps at SS and leaves their hold at FF far
above the margin; its inputs' hold depends on its clock and hold time, not
on its launch (DR-25). After the routed repairs, a scripted ECO on the
routed database (``port_setup`` at SS, then ``port_hold`` at FF, one corner
a session) gives each hold buffer on a marker input that misses 5 ps of
setup at SS its SLVT twin, slowest first, and takes a swap back where FF hold
would fall under 5 ps. An SLVT buffer has the same footprint and pins, so
no wire changes. It swapped 7 buffers on 7 paths, each from about
-4 to +8 ps at SS, and took none back (hold +9.9 to +21.3 ps at FF on
those paths).

.. list-table:: Top, fast5 and fast6 (own checks on the final layout)
   :header-rows: 1

   * - Figure
     - fast5
     - fast6
   * - Skew across the hierarchy (limit 100 ps)
     - 115.3 ps
     - 93.8 ps
   * - Skew of the top's tree, nominal (budget 45 ps)
     - 53.9 ps
     - 28.4 ps
   * - Flat setup at SS, func
     - -21.3 ps (20 endpoints)
     - +5.8 ps (``mrk_valid[5]``)
   * - Flat hold at FF, func and shift
     - +10.1 ps, +10.1 ps
     - +9.8 ps, +9.4 ps
   * - ``table_mark_leaf`` to ``slot_leaf``, flat at SS
     - +15.5 ps (early clock)
     - +11.2 ps (SLVT flops)
   * - Global route overflow before detailed routing
     - 3 tracks
     - 8 tracks
   * - SLVT share of the top
     - 28.0%
     - 28.0%

fast6's constraints gave the top's sample inputs 372 ps of outside delay in
place of the specification's 425 ps: the generator moved the budget named
with ``--inside samples`` in every level's file, where the plan moves it in
the partition's alone. The early constraint check of the grade's top in CI
found it (``sdc``: "smp_data[0] ... [0, 0.372] ns as written at SS (min at
most 0, max at least 0.425)"); the whole sign-off run of fast6 was stopped
before its ``sdc`` check, after lock, placement, grid, size, structure,
design, equivalence, macros, parasitics, electrical, slack, corners,
crossings, routing, coverage, power, LVS, RTL, IR drop, gate simulation and
bench had passed. The generator now takes ``--inside LEVEL:VARIABLE`` and
moves the budget in that level's files only, the top's sample inputs keep
425 ps, and the top was built again on them; the partition, whose
constraints did not change, is fast6's.

fast7, the first such build, stopped at the global route check with 78
tracks of overflow, where fast6 had 8: the new constraints gave a new
synthesized netlist and placement, and the first routes of every grade build
end 90 to 115 tracks over in one place, the top gcell row along the north
edge (y from 277.02 to 278.10 um, the last gcell stretched to 1.08 um),
horizontally on M2 and M4 between x = 80 and 170 um, beside the AHB side's
registers, input buffers and about 200 hold buffers. Release 1.0 has about
414 cells there and routed without overflow; the grade has about 460. The
incremental routes after the repairs had brought that down to 3 or 8 tracks
on fast5 and fast6 by chance, and to 78 on fast7. A region adjustment of
5% on M2 to M4 over that row (fast8a) made it worse, 1,058 tracks, since the
router takes a region's adjustment on top of the layer's. Holding 20% and
22% of M2 to M4 from the global router in place of 25%, in two runs of the
stage on fast7's database, ended at 1 track and at none: with 22% the first
routes already ended with none. The platform holds 25% as a reserve for the
detailed router's pin access; the grade holds 22% (``PIN_LAYER_ADJUSTMENT``),
needs no overflow allowance, and goes to the detailed router under
release 1.0's rule of no overflow. fast8 is the grade built so.

With the whole M2 to M4 reserve at 22%, fast8's routes had no overflow from
the first global route on, through the repairs and the hold buffers, and
the detailed router finished without a violation. Its ECO swapped 84 hold
buffers on 69 marker input paths (the worst from -17.0 to +8.6 ps at SS,
the rest within -12 to +3 ps before) and took none back at FF. Every own
check passed on fast8's final layouts (``make fast-checks``):

.. list-table:: Top, fast6 and fast8 (own checks on the final layout)
   :header-rows: 1

   * - Figure
     - fast6 (top samples at 372 ps)
     - fast8
   * - Skew across the hierarchy (limit 100 ps)
     - 93.8 ps
     - 83.5 ps
   * - Skew of the top's tree, with OCV and nominal
     - 50.3 ps, 28.4 ps
     - 51.8 ps, 28.3 ps
   * - Insertion delay at SS, gate spread
     - 463.9 ps, 2.7 ps
     - 451.6 ps, 2.0 ps
   * - Flat setup at SS (func)
     - +5.8 ps
     - +5.0 ps (``mrk_start[7]``)
   * - Flat hold at FF (func, shift)
     - +9.8 ps, +9.4 ps
     - +6.5 ps, +6.2 ps (``mrk_leaf[18]``)
   * - Utilization, SLVT share
     - 49.7%, 28.0%
     - 50.4%, 27.2%
   * - Global route overflow before detailed routing
     - 8 tracks
     - 0
   * - Marker hold buffers swapped to SLVT
     - 7
     - 84
   * - Scan shift (partition, top), four-state check
     - 1,855 and 58,264 bits, none wrong; no unknown
     - the same

fast8's whole sign-off run failed one check, ``slack``, on shift hold
into the AHB side (the run was stopped during DRC, after lock, placement,
grid, size, structure, design, equivalence, parasitics, electrical,
corners, crossings, bench, routing, coverage, power, macros, RTL, LVS, IR
drop and gate simulation had passed):

.. code-block:: text

   fail hold/shift/SS: -0.001445 ns, ahb_hwdata[20] to u_ahb_regs.u_slave.req_wdata[20]$_DFFE_PP_/D; 1 of 9130 endpoints miss
   fail hold/shift/TT: -0.013194 ns, u_ahb_regs.u_reg_file.ready_delay[7]$_DFF_P_/QN to u_ahb_regs.u_slave.u_dsp_ready_sync.meta$_DFF_P_/D; 18 of 9130 endpoints miss
   fail hold/shift/FF: -0.012718 ns, (the same path); 28 of 9130 endpoints miss

The flow's timer read +14.7 ps on the same path at FF, with the flow's own
extraction: the AHB side's registers take their test clock over the
278 um wire from the ``scan_clk`` pin to the hclk mux, and the delay into
the first of the twelve delay buffers is 106.8 ps there against 137.7 ps in
sign-off's report, so the capture clock reaches the synchronizer 32 ps
later at sign-off (364.4 against 332.2 ps). This is the disagreement seen
on fast3 and fast5 (fast5: +1.9 ps at sign-off, +10 ps in the flow), now
measured. Sign-off is the reference, so fast9 repairs shift hold of the
AHB side's 85 registers on the routed top with 35 ps of hold uncertainty in
place of 8 (``TOP_SHIFT_HOLD_ENV``, the 27 ps gap of this path and the
uncertainty), which added 213 hold buffers; the rest of fast9 is fast8's,
but for its ECO swap of 89 hold buffers on 71 marker paths. The shift
crossings from the AHB side have 888 ps bounds on data alone in ``func``,
with 467 ps to spare, so the added delay costs no functional path.

fast9's whole sign-off run (commit ``ca1dbf3``, ``--record``) gave SIGNOFF
PASS for ``tracker_top-fast``, and every own check passed on its layouts:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 148 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2647 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 165 s
   figures: bench_symbols_per_clock=4 bench_cycles=1600 synth_cells=19863 die_area_um2=51660 core_area_um2=51160 cell_area_um2=4043.9 wire_length_um=6.0149e+05 power_mw=137.74 period_ns=0.888 setup_slack_ns=0.014461 hold_slack_ns=0.005237
   SIGNOFF PASS tracker_top-fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst setup is +14.5 ps at SS (func), the worst hold +5.2 ps at FF
(shift; +10.1 ps in func), IR drop 1.65% on VDD and 1.71% on VSS, and the
block draws 137.7 mW on the workload at 888 ps (130.3 mW at 941 ps). The
partition's whole run at the same commit gave SIGNOFF PASS for
``tracker_sc-fast`` (29 passed) with run fast2's figures: setup +11.1 ps,
hold +10.0 ps, 14.3 mW, drop 0.33% and 0.34%. ``make fast-handoff`` wrote
the grade's 26 hand-off files and a manifest naming release 1.2, the grade
and 888 ps.

The routed partition and top of fast9 are in ``fast9_sc_routed.png`` and
``fast9_top_routed.png``.

``make fast`` from a clean clone of commit ``ab6a132`` with an empty build
folder, at 8 threads, took 27 minutes and rebuilt fast9's final DEF and GDS
of both levels and the partition's four views byte for byte: their SHA-256
sums, written by ``sha256sum`` from the working build, are in
``fast9.sha256`` and matched the clone's (``sha256sum --strict -c``).

Cause of the test clock's extraction difference (fast9)
--------------------------------------------------------

The flow's extraction and sign-off's read the AHB side's test clock apart
by about 30 ps at FF (fast8, above). With the same timer (OpenROAD on
sign-off's database, libraries and shift constraints of fast9 at FF) and
only the parasitics swapped, the path into the dsp ready synchronizer
differs in one net alone, ``hclk_test_drive11652``, the 278 um wire from
the ``scan_clk`` pin's drive buffer to the first of the twelve delay
buffers: its wire delay is 100.3 ps on sign-off's parasitics and 73.0 ps
on the flow's, and the first delay buffer, driven with a slew of 302
against 218 ps, takes 3.6 ps longer. The capture clock reaches the
synchronizer 31.4 ps later on sign-off's parasitics (365.0 against
333.6 ps), the data 4.7 ps later, and the hold slack is 19.6 against
46.3 ps. No other net of the clock path differs by more than 1 ps.

``tests/spef_net.py`` (each node's grounded and coupling capacitance and
the Elmore delay of one net in a SPEF file) shows why. Both extractions
read the same wire: 3,623 and 3,614 ohm, 51.9 and 48.6 fF. The flow's
spreads it over 78 resistors of about 49 ohm with all its capacitance
grounded along them. Sign-off's reduces it to 13 resistors with 35.0 fF of
coupling, and the longest M7 piece, 173 um from y = 72.3 to 245.5 um, is
one resistor of 2,167 ohm whose 4.76 fF of grounded capacitance is split
between its two ends while all of its 27.0 fF of coupling sits on the end
towards the load. The Elmore delay to the load is 128.8 ps on sign-off's
network and 91.1 ps on the flow's. With half of that coupling moved to the
piece's other end in a copy of sign-off's SPEF file, the wire delay fell to
79.3 ps and the slack rose to 43.5 ps: the lumping explains about 21 of the
27 ps, and the rest comes from the shorter pieces, whose coupling also sits
on one end, and 3 fF more capacitance.

Sign-off is the reference, so the grade's 35 ps of shift hold uncertainty
on the AHB side (``TOP_SHIFT_HOLD_ENV``) stays as fast9 has it. A repeater
halfway along the wire would shorten each piece and both readings; it is
not in release 1.2, whose layouts are fast9's.

Hold buffers taken back on the routed top (fast11)
--------------------------------------------------

The grade's top rebuilt from the mended sources (fast10, run record of the
AHB crossing mend) missed three own checks: utilization 52.4% of 52%, skew
across the hierarchy 101.5 ps and flat setup -25.6 ps at marker inputs. It
held 5,676 hold buffers, where the base has 1,980. Most of them came from
the hold repair on the global routes, which found 705 endpoints short
(worst -32.2 ps) and added 3,964 buffers. On those routes the flow reads
the top's tree about 70 ps later at FF than it does on the extracted
routes, and the partitions' clock pins about 30 ps later, so paths from a
partition into the status rows, the error combiner and the command builder
were buffered for skew that the routed tree does not have:

.. code-block:: text

   u_sc3/err_timing[5] -> u_err_combiner.acc_timing[3][5], hold at FF
                      launch clock   capture clock   slack
   global routes         149.7 ps       361.7 ps      -0.4 ps
   extracted routes      121.8 ps       292.2 ps     +33.6 ps (sign-off +30.5 ps)

Timed one corner a session on fast10's final database, about 4,400 of the
buffers stood on paths with more than 12 ps of hold to spare at FF in both
modes, and SS was nowhere the tighter corner.

The grade now takes them back on the routed top, in stages after the port
threshold swap. ``trim_func`` and ``trim_shift`` measure each hold buffer's
hold slack and early delay at FF, and ``trim`` removes the slowest buffers
of each chain of single-load hold buffers while its paths keep 18 ps of
hold. The stage times the functional mode and follows each removal, so
that two chains on one path do not both spend its slack: a first try that
budgeted each chain alone left 18 endpoints up to -22.0 ps short (a
status row input with six buffers before its AND-OR gate and three after
it). Chains in the cones into the AHB side's registers and into an SRAM
keep every buffer. A second try left those cones open to the setup
repair and to chains ending at their logic, and sign-off's slack check
then failed shift hold into the AHB slave by 4.5 ps at TT and 1.6 ps at FF,
since sign-off reads that side's test clock about 30 ps later than the flow
(Cause of the test clock's extraction difference, above).

The marker inputs need a different rule. The flow times an input against
its reference pin without the clock reconvergence credit that sign-off
gives (the common tree down to the reference is about 37 ps of the setup
window at SS on ``mrk_leaf[13]``), and the flat check times them as the
flow does. A marker register short of 3 ps of setup at SS therefore gives
up hold buffers on its worst path while its chain keeps 2 ps of hold at FF,
and after routing its port's input buffer takes SLVT where hold allows
(it drives the wire from the pin and gained 20 to 25 ps at SS for about
5 ps at FF). The eight ``sc_enable`` flops (the launch of fast10's
failing setup path into ``slot_leaf``) and the driver of the master SRAM's
read clock, the latest sink, take SLVT in the same footprint, and setup is
repaired to 10 ps before and after the routes, outside the port and AHB
cones. The global routes of the removed buffers' nets end with 8 tracks
over the capacity that the global router holds back for pin access, on
gcell edges that still have free tracks, and the stage lets the detailed
router start only then and requires its routes to end without a violation.

.. list-table:: Grade's top, fast10 and fast11 (own checks on the final layouts)
   :header-rows: 1

   * - Figure
     - fast10
     - fast11
   * - Hold buffers
     - 5,676
     - 2,054
   * - Utilization (limit 52%), SLVT share
     - 52.4%, 23.5%
     - 49.0%, 26.4%
   * - Skew across the hierarchy (limit 100 ps), latest sink
     - 101.5 ps, master SRAM's rclk at 470.8 ps
     - 97.2 ps, 466.6 ps
   * - Skew of the top's tree, gate spread
     - 60.2 ps, 1.6 ps
     - 55.9 ps, 1.6 ps
   * - Flat setup at SS (func)
     - -25.6 ps
     - +1.5 ps
   * - Flat hold at FF (func, shift)
     - +7.4 ps, +6.8 ps
     - +1.8 ps, +1.4 ps
   * - Scan shift, four-state check
     - 1,855 and 58,264 bits, none wrong; no unknown
     - the same

The flat hold margins at FF are thin on purpose: they are the marker
inputs, at the 2 ps that the trim keeps in the flow's timing, where sign-off
credits the common clock path besides.

The whole sign-off runs on fast11's layouts (``--record``, 7 threads for
the top) gave SIGNOFF PASS for ``tracker_sc-fast`` (29 passed, fast9's
partition) and ``tracker_top-fast`` (30 passed; drc took 41 minutes):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 325 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  drc          3 of 3 items passed, 2482 s
   PASS  faults       5 of 5 items passed, 217 s
   figures: ... cell_area_um2=3905.8 wire_length_um=6.1372e+05 power_mw=138.04 period_ns=0.888 setup_slack_ns=0.009269 hold_slack_ns=0.000463 ...
   SIGNOFF PASS tracker_top-fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup is +9.3 ps at SS (func, ``sum_delay``), hold +8.1 ps at FF in func
and +0.5 ps in shift, at ``mark_leaf[5][6]`` from ``mrk_leaf[41]``. In
shift, sign-off reads the marker inputs' hold 0.5 to 2.9 ps above zero at
FF on seven registers, less than the flow's 2 ps floor would suggest, so
these margins are thin; the AHB side's shift hold is +14.1 ps. The static
drop is 1.71% on the worse rail, and the block draws 138.0 mW on the
workload at TT. The own checks passed as tabled above.

``make fast`` from a clean clone of commit ``10bbfec``, at 8 threads
beside the top's sign-off run, took 34 minutes and rebuilt fast11's final
DEF and GDS of both levels and the partition's four views byte for byte
(``sha256sum --strict -c fast11.sha256``). Not done: a release run of the
grade with sign-off's release bars, and its hand-off views.
