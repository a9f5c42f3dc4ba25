Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the hazards of the design. Only faults that could be shown
with a failing case were kept. DR-1 to DR-12 came from that review, and DR-13
to DR-16 from a second reading of the fixed plan. DR-17 gives markers on
every cycle of one subcarrier a row of their own, with the rule that the
interface specification states for them. DR-18 to DR-21 came from a review
of the release 1.1 change (lock indication of the live leaf), worked through
with the requirements, the whole plan and the released interface
specification before the change was made. DR-22 to DR-26 came from a review of
the release 1.2 speed grade, which recomputed the grade's budgets at 888 ps
from the requirements, the whole plan, the locked limits and the released
project before the grade was built. DR-27 to DR-34 came from a review of the
release 1.3 base with spare cells, which worked the spare plan through the
flow, the project's own checks, the release run and the floorplan before
the base was built. Each fix is now part of the plan
or the interface specification.

Tests are runs of the top testbench (``+test=workload``, ``markers``,
``multi``, ``backtoback``, ``latency``, ``gating``, ``resets``, ``ahb``,
``consecutive``, and ``lock`` and ``lost`` in release 1.1's bench), runs of
the partition testbench (``+test=stream``,
``context``, ``reset``, ``consecutive``), or flow checks. Every run of both
testbenches passes in the simulator (commit 3bf0139, and commit 172b9f8 for
the two ``consecutive`` runs, which came later), and the status column names
the runs that show each fix. Layout
runs are named as in the run table. Both testbenches now build under the
simulator options that sign-off uses, and sign-off's coverage and mutant
checks pass at both levels (commits 9a4cb70 for the top and 0cac3a9 for the
partition). Each surviving mutant is listed with the reason it stands in the
run record Mutation checks. The partition is routed and its whole sign-off
run passes (run8, commit f870bb7), gate-level runs included, and so does
its run at the outline goal (run35). Both levels were rebuilt from a clean
checkout at commit c6e95df by ``make signoff`` (the closing run), whose
layouts are those of run35 and run46; the items below give what its
sign-off runs and own checks showed. DR-1, DR-3, DR-4, DR-6 and DR-7 are
also planted as faults in sign-off's configurations, each one put back into
a copy of the RTL, and each makes the run named in its row fail (run record
Planted faults of the design review, which also gives a first DR-4 plant
that no run caught and why). Release 1.0 (commit 394bf5f) rebuilt the same
layouts and passed sign-off's release bars at both levels, these faults
included. Release 1.1 (commit eda2827) passed them again, together with its
ECO configuration, whose three planted faults (DR-18, DR-19 and the first
DR-4 plant) were all caught.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 17 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Leaf 3 on subcarriers 0 to 3 and leaf 9 on subcarrier 5 drift by the
       same amount. Leaf 3 was updated in all four of its slots, so its NCO
       stepped four times per frame at four times the loop gain and settled at
       a quarter of leaf 9's frequency word.
     - serious
     - A leaf is served once per frame in one slot. The errors of all its
       subcarriers are summed and scaled by 1/N, and the result is copied to
       all subcarriers of the leaf.
     - top ``multi``: one offset tracked by a leaf on 1, 2, 4 and 8
       subcarriers gives one frequency word and the model's commands
     - Passes (commit 3bf0139).
   * - DR-2
     - Subcarrier 4 is idle with its gate closed. A marker and the first
       sample arrive in one cycle, and the gate's first edge comes two cycles
       later, so 8 symbols per polarization are lost and the throughput falls
       below 4 symbols per clock.
     - serious
     - A gate closes only for a subcarrier that the configuration disables,
       after a flush and drain, and opens before markers are accepted again.
     - top ``markers`` (marker with the first sample on all subcarriers at
       once), ``gating``, and ``workload`` (symbol counters show no loss)
     - All three pass (commit 3bf0139), and ``workload`` reports 4.0 symbols
       per clock.
   * - DR-3
     - Leaf 10's burst is followed directly by leaf 11's on subcarrier 2. Up
       to 8 cycles of leaf 10's errors still in the partition pipeline update
       leaf 11's master state, and leaf 10 loses its last differential
       updates.
     - serious
     - Errors carry the leaf tag through the pipeline and the combiner takes
       only matching tags. The partition swaps differential state when the
       tag changes at the loop stage, from a word read ahead into a staging
       register.
     - top ``backtoback`` and partition ``context``: each leaf's saved
       master and differential words match the model
     - Both pass (commit 3bf0139).
   * - DR-4
     - With a toggle handshake, a reset of ``hclk`` alone after one write
       made the dsp side perform a phantom write, a one-cycle ``hclk`` reset
       was missed and lost the next write, and a dsp reset alone replayed the
       last write.
     - serious
     - Four-phase request and acknowledge, idle in reset at both ends. Each
       side holds its handshake idle while the other domain's synchronized
       reset is active. The words that one side holds for the other (the
       request's address, direction and data, and the read data) have no
       reset. A transfer waiting when a dsp reset begins ends with ERROR, or
       with OKAY and the value read when its acknowledge reaches the slave
       first, and a request raised before an hclk reset is performed once.
     - top ``resets`` and ``ahb``: each reset alone in mid-transfer, after an
       odd and an even number of transfers, then a write and a read in the
       first cycle after it ends. Top ``crossing_resets``: the fall of
       ``dsp_rst_n`` in 0.1 ns steps over the data phase of two reads and a
       write, and of ``hclk_rst_n`` over the first ``hclk`` cycle after the
       request of two writes and a read, at ten phases of ``dsp_clk``
     - ``resets`` and ``ahb`` pass (commit 3bf0139). Release 1.1's bench
       also counts the wait states of every ERROR during a dsp reset, and
       catches the first DR-4 plant that release 1.0's bench missed (eco1,
       planted fault ``dsp_ready_data_phase``). ``crossing_resets`` passes
       on the RTL without reset on those words. On release 1.1's RTL, whose
       reset cleared them, 101 OKAY reads returned 0 in its dsp sweep. Both
       resets are planted as faults (``read_data_reset``,
       ``request_words_reset``) and each makes it fail.
   * - DR-5
     - Enable flops clocked at the trunk tap (about 230 ps) against sinks at
       440 to 520 ps made a skew window of 210 to 290 ps against 100 ps, and
       the path into them still lost 290 ps.
     - serious
     - No register hangs on the trunk. Each gate's enable comes from a
       register on ``gclk_top`` beside the gate, which leaves about 460 ps
       for its clock-to-output and wire.
     - skew script over all sinks at both levels, and the gating checks at
       SS and FF with no exception
     - Passes. Inside the partition the nominal skew is 27.6 ps against the
       45 ps budget (run35). On the routed top no register hangs on the
       trunk, and the skew across every sink of the hierarchy is 89.6 ps at
       SS with derates against 100 ps (run46, flat with every partition's
       netlist and parasitics). Sign-off's gating checks at the eight
       partition gates' enables pass with no exception, by 219 ps or more
       for setup at SS and 189 ps or more for hold at FF (run46);
       ``gclk_top``'s enable is tied to 1 and has no check.
   * - DR-6
     - Markers for B at edge 0 and C at edge 1 on one subcarrier needed an
       SRAM read and write in one cycle. With C at edge 2, A's state was
       written under B's address.
     - serious
     - Saves follow the leaf tag at the loop stage, the SRAM takes one access
       per cycle in a fixed order, and a start followed within four cycles by
       another start or flush is superseded.
     - partition ``context`` (markers 1 to 6 cycles apart, a burst one cycle
       long) and top ``backtoback``
     - Both pass (commit 3bf0139).
   * - DR-7
     - A 128-cycle sweep of the SRAMs after a dsp reset swallowed the marker
       that arrives in the first cycle after reset, so its burst was never
       restored.
     - serious
     - A valid flag per leaf and SRAM (1,152 in all), cleared by reset, and
       the default word for a leaf whose flag is clear. No sweep.
     - top ``resets`` (marker in cycle 0 after a dsp reset), partition
       ``reset``, and gate-level runs from random SRAM contents
     - ``resets`` and ``reset`` pass (commit 3bf0139). Sign-off's gate-level
       runs of the partition testbench, from three random starts and from
       all ones with the memories filled, pass on the synthesized and final
       netlists (run8, and run35 in the closing run). The top's gate-level
       runs in its whole sign-off run pass (run32).
   * - DR-8
     - 25 ps of spread at the gates plus 80 ps inside a partition is 105 ps
       before derates and about 144 ps with 5% OCV on the 390 ps of unshared
       clock path, against 100 ps.
     - serious
     - The 100 ps is split as 15 ps of spread at the gates, 45 ps within a
       partition and 40 ps of OCV.
     - skew script with derates on the routed design, at both levels
     - Passes. The nominal skew inside the partition is 27.6 ps against its
       45 ps share (run35). On the routed top the gates spread by 4.1 ps at
       SS against 15 ps, and the hierarchy's skew with 5% OCV is 89.6 ps at
       SS, 75.9 ps at TT and 72.6 ps at FF against 100 ps (run46). The top's
       own tree takes the same 45 ps share as a partition, measured without
       derates like it, and its nominal skew is 30.1 ps (52.8 ps with
       derates against 80 ps).
   * - DR-9
     - The scan netlist's 3,721 um2 in 89 x 71 um was already 58.9% full, and
       the usual 8 to 24% growth to the routed design gives 63 to 72%.
     - serious
     - Size from routed area, about 7,340 um2 (94 x 78 um), which makes the
       die about 208 x 312 um.
     - utilization script on the routed partition, and the measured size at
       first synthesis
     - The partition has 16,475 cells at synthesis (baseline, commit
       2f5467d). The outline was re-derived from run1 as 79.22 x 72.36 um
       and placed at 50.6% in run2 (commit 0a32c8c). Routed, the partition
       was 52.9% full against 58% (run8). At the outline goal of
       76.41 x 69.12 um it is 57.6% full (run35), and the top 48.6% of
       51,660 um2 (run46), both by the utilization script.
   * - DR-10
     - The top's cells, SRAM and repeaters filled 81 to 91% of a 12 x 291 um
       spine, with a 3.6 um sliver beside the SRAM.
     - serious
     - The top takes the spine plus a 4 um strip along each long edge, with
       the port registers and buffers in the strips and the rows abutted. The
       spine is then about 64% full locally.
     - top placement density and congestion maps, the floorplan check and
       the utilization script
     - Open. The top placed at 50.9% with every floorplan check passing (run2,
       commit 0a32c8c). At global route it overflowed by 2,552 tracks in the
       spine south of the SRAM (run3, commit df89b30). With the status row
       stages and the register boxes it places at 47.8% and still overflows
       by 323 tracks, with setup at -110.3 ps on the global routes (run9,
       commit f870bb7). Without the boxes and with SLVT cells allowed it
       overflows by 43 tracks over the router's reserve, with setup at
       -41.0 ps on the global routes (run12, commit a3ac76a). Fixed: with the
       SRAM north of row 1's clock pins, 10 sites from the east column, and
       the repairs kept off crosstalk, the global routes have no overflow
       (run25 onwards). Routed at the outline goal, the top is 48.6% full
       against 52%, the spine 60.3%, the west strip (200 sites) 51.2% and
       the east strip (168 sites) 31.8%, and every channel is within 12 um
       (run46).
   * - DR-11
     - Restore and latency were counted from different points.
     - minor
     - Every cycle bound counts from the capture edge in the block's edge
       register (edge 0), and the latency is also stated port to port.
     - top ``latency`` and ``markers`` assert both bounds as the interface
       specification states them
     - Both pass (commit 3bf0139). Latency is 21 cycles port to port on the
       frequency path at the worst slot alignment and 10 on the differential
       path. Restore is served 8 cycles after its marker at the worst slot
       wait.
   * - DR-12
     - 36 chains were given 36 scan ports.
     - minor
     - 72 scan ports, one in and one out per chain.
     - the floorplan check (pins per face)
     - The top's floorplan check, which finds every pin on its face, passes in
       run2 (commit 0a32c8c). The partition's four chains are stitched by
       location (461, 461, 461 and 462 flops in run8), and a shift through
       every chain passes on its placed and final netlists (commit
       f870bb7). The top's chains are not yet stitched.
   * - DR-13
     - The ``gclk_top`` gate's enable register is clocked by ``gclk_top``.
       If it comes up at 0 after power-up, the gate closes and the register
       never sees its synchronous reset. The top then stays unclocked, and
       the eight partition enables keep whatever value they came up with.
     - serious
     - The ``gclk_top`` gate's enable is tied to 1 and the gate is preserved
       for its delay. The other eight enable registers then always see their
       reset to 1.
     - top ``resets`` from a random register state, and ``gating``
     - ``resets`` and ``gating`` pass (commit 3bf0139). ``make powerup`` runs
       the reset run from all-zero, all-one and two random starts and passes
       (commit 45763e5). A variant whose ``gclk_top`` gate takes its enable
       from a register on ``gclk_top`` fails from the all-zero start with
       14,378 errors, which shows the case.
   * - DR-14
     - Port budgets taken from an ideal clock at the pins ignore the
       insertion delay of about 520 ps. The 612 ps command outputs are then
       left 941 - 612 - 30 - 520 = -221 ps and cannot close.
     - serious
     - Ports are constrained from the mean clock arrival at the port
       registers, through a virtual neighbour clock aligned to them. The
       alignment is an integration requirement.
     - port budget check of the timing sign-off, and the skew script, which
       reports the mean arrival and spread at the port registers
     - The partition's whole sign-off run passes its port budget checks,
       with the budgets counted from the mean clock arrival at its
       registers (run8, run35). The top's port budgets pass in sign-off's
       timing of run46, and its 32 scan outputs behind the partitions are
       constrained in both modes, since the partition's views now carry
       arcs to them (run46, sign-off's constrained check).
   * - DR-15
     - A leaf's serving slot moved when the burst on its lowest subcarrier
       ended. The new slot could just have passed, so an error waited up to
       14 cycles for its service and the frequency path broke the 22-cycle
       bound.
     - serious
     - A leaf takes a free slot at its first marker and holds it until the
       burst on its last subcarrier ends. Free slots are given in service
       order, beginning with the current slot, which is served at once by a
       bypass from the marker register.
     - top ``latency`` at the worst slot alignment, with a leaf whose first
       subcarrier ends while another goes on, and ``multi``
     - Both pass (commit 3bf0139), with 21 cycles port to port on the frequency
       path at the worst slot alignment.
   * - DR-16
     - Leaf A is loaded, leaf B starts at edge 0 and A starts again at
       edge 2. A's read ahead ran before B's swap saved A, so A was restored
       from a stale word and lost its updates since its last save.
     - serious
     - A start followed within four cycles by another start or flush is
       superseded and saves nothing. A restart of the leaf that is still
       loaded keeps the live word. A read ahead then always follows the
       leaf's last save.
     - partition ``context`` (restart gaps of 1 to 6 cycles, a leaf
       returning after another leaf's short burst) and top ``backtoback``
     - Both pass (commit 3bf0139).
   * - DR-17
     - Subcarrier 4 takes a start marker on every cycle for eight cycles,
       for leaves 61 to 68. The partition has one staging register and one
       SRAM port, and each read ahead overwrites the word staged for the
       start before it. A start that swapped at the loop stage would load a
       younger leaf's word, and its save would fall in the cycle of a younger
       start's read ahead.
     - serious
     - A start followed within four cycles by another start or a flush is
       superseded (Interface and behaviour, Context SRAM and valid flags). It
       saves and loads nothing, sets no valid flag in the partition, and its
       errors are dropped unless its leaf is the one still loaded in the
       partition. Only the last start of a run swaps, with the word
       that its own read ahead staged, and its save never meets a read,
       because a start close enough to read in that cycle would have
       superseded it.
     - partition ``consecutive`` (starts on every cycle in runs of 8, 12 and
       20, start and end alternating on every cycle, a run cut by a flush,
       the loaded leaf restarted inside a run, the next start four and five
       cycles after a run, then restores of the leaves from the runs) and
       top ``consecutive`` (runs of 8, 12 and 20 on subcarrier 4, one of
       them beside a run on subcarrier 5 that shares leaves)
     - Both pass (commit 172b9f8), in the simulator and in sign-off's bench
       group at both levels. Before them the longest run of markers on
       consecutive cycles of one subcarrier was three (top ``backtoback``,
       partition ``context``), apart from the random markers of top
       ``latency``, which meet on consecutive cycles only by chance. A
       partition whose staging register ignores a start directly behind
       another passes the partition's other runs and every other top run
       but ``latency`` (9 mismatches), and fails partition and top
       ``consecutive`` with 459 and 980 mismatches.
   * - DR-18
     - Release 1.1. Leaf A is live and locked on subcarrier 2, and a start
       for cold leaf B is captured at edge 0. With the gate in front of the
       east register, the lock copy (one cycle older) still held A's 1 in
       cycle 8 while ``dif_leaf``, ``sc_leaf``, ``dif_valid`` and ``sc_live``
       already named B, so ``crx_lock`` showed cold B as locked in port
       cycle 9, and LOCK_LOST set when it fell.
     - serious
     - Every term of the live-leaf lock is taken from cycle c and gated into
       the lock copy, which the east register loads at c+1 beside
       ``crx_freq`` (Interface and behaviour, Lock indication of the live
       leaf).
     - top ``lock`` (a locked leaf followed by a cold leaf: ``crx_lock`` 0
       until the new leaf locks, and ``crx_lock`` and ``crx_freq`` change in
       the same port cycle); planted fault ``gate_behind_lock_copy``
     - Passes on the patched RTL in the bench group of the ECO's sign-off
       run (eco1); ``crx_lock[2]`` falls in port cycle 4 after the cold
       leaf's start and rises with ``crx_freq`` once the leaf locks. The
       planted fault makes ``lock`` fail.
   * - DR-19
     - Release 1.1. B's start is accepted in cycle 1 and ``crx_lock`` falls
       at edge 3, when ``sc_live`` is 1 with the same ``sc_leaf`` and no
       marker is accepted in cycle 3, so a rule on the fall set LOCK_LOST.
       An end at edge E and a restart at E+1 set it the same way.
     - serious
     - The loss is found from the same cycle's terms beside the lock copy:
       the live-leaf lock was 1 in cycle c-1, no start was accepted in c-1,
       and in cycle c the same leaf is live and loaded with ``sts_lock`` at 0.
     - top ``lost`` (a leaf change from a locked leaf and an end with a
       restart one cycle later leave the bit at 0; a loss mid-burst, forced
       by errors above the lock threshold, sets it once; write 1 to clear,
       and a clear meeting a set); top ``resets`` (each reset alone in
       mid-traffic with an access to LOCK_LOST in the first cycle after it);
       planted fault ``lost_on_lock_fall``
     - Passes (eco1). A loss sets the bit once, a write of 1 clears it,
       and a clear in the cycle of a loss leaves it set. The planted
       fault makes ``lost`` fail.
   * - DR-20
     - Release 1.1. Eight leaves are live, and warm leaf B starts on A's
       subcarrier at edge 0 and is first served in cycle 8. The builder's
       master values become B's only at edge 12, while the lock term is 1
       from cycle 8, so for port cycles 10 to 12 ``crx_lock`` is 1 beside a
       ``crx_freq`` made of A's master and B's differential frequency (1 to
       3 cycles at slot waits of 5 to 7).
     - serious
     - A master flag per subcarrier, cleared by a start for another leaf
       and set under the builder's replacement condition, joins the term,
       and the replacement of the same cycle counts for it.
     - top ``lock`` (at the worst slot alignment, every port cycle with
       ``crx_lock`` at 1 shows the model's ``crx_freq`` for the live leaf)
     - Passes (eco1): ``crx_lock[3]`` rises in the port cycle in which
       ``crx_freq[3]`` takes the new leaf's master value, after a slot wait
       of 7.
   * - DR-21
     - Release 1.1. Copying the changed registers' fan-in cones into the
       routed top and sweeping dead gates removes the lock registers' reset
       gates and the read multiplexer of bits 7:0 (60 to 80 start cells),
       which the frozen placement check fails, and the copied cones alone
       come to about 220 to 240 added cells against the 250 planned.
     - serious
     - An additive patch: every start cell is kept and fixed, one gate goes
       on each existing lock copy D net, the new word is ORed into read data
       bits 7:0 (0x024 read zero before), and nothing is swept. The goal on
       added cells is 300, and the plan counts them.
     - sign-off of the ECO configuration: ``frozen`` (no start cell moved or
       removed) and ``goals`` (cells added, nets rerouted), and the ECO's
       run record, which lists the added cells
     - Passes (eco1): 286 cells added against 300, no start cell moved,
       removed or resized, 2,290 nets rerouted against 2,500
       (``runs/eco.rst``).
   * - DR-22
     - Release 1.2. The grade signed off with release 1.1's design files,
       whose main clock has a period and target of 0.941 ns. Sign-off runs
       the workload at that period and wants the clock with the most
       registers within 1% of the constraints' (0.888 ns), so the power
       check fails at both levels, drop has no valid power, and the top's
       sum of the partitions' power carries the error up.
     - serious
     - Each level of the grade has a design file of its own, equal to
       release 1.1's but for the main clock's period and target of
       0.888 ns.
     - sign-off of ``tracker_sc-fast`` and ``tracker_top-fast``: ``power``
       and ``ir`` with the workload at 888 ps, and the goal on
       ``period_ns``
     - Passes in the partition (fast2, whole run): 14.3 mW with the
       workload at 888 ps against 13.5 mW at 941 ps, drop within its
       share, ``period_ns`` 0.888. The top (fast9, whole run): 137.7 mW
       with the workload at 888 ps against 130.3 mW at 941 ps, drop 1.65%
       and 1.71%, ``period_ns`` 0.888.
   * - DR-23
     - Release 1.2. The top had no stated way to find its 29 ps, and the
       example restructure chose a slot owner a cycle ahead. A cold leaf's
       marker captured at edge 0 with seven slots busy then misses the free
       slot of that cycle, waits 8 cycles and has its master word read at
       edge 9, past the 8-cycle restore bound and off the model's cycles.
     - serious
     - Only marker-independent terms may be computed ahead; the marker
       compare, rank match and bypass stay in the cycle after capture, and
       that cycle is budgeted at 888 ps before layout (plan, Release 1.2).
       The grade's layout closed the group without it: the slot table's
       marker copy takes SLVT scan flops, so the grade's RTL is release
       1.1's. An earlier clock for the copy closed it too (fast5) but broke
       the 100 ps skew across the hierarchy, and was dropped.
     - the top bench's runs on the grade's RTL in its sign-off, unchanged
       (``markers`` and ``backtoback`` among them), and the grade's worst
       paths before and after
     - Passes: the grade's RTL is release 1.1's, whose bench passes in the
       grade's sign-off (16 of 16 runs). The group ``table_mark_leaf`` to
       ``slot_leaf`` read -15.9 ps in fast3's own report and +7.6 ps in
       the flat check at SS on fast8 and fast9 (run record Speed grade fast).
   * - DR-24
     - Release 1.2 (minor). The slot table's marker copy is a second capture
       register on the marker inputs, up to about 200 um from the pins; at
       888 ps its wire has about 207 ps after uncertainty and setup.
     - minor
     - Its placement and buffering are budgeted with the port budgets
       (plan, Release 1.2), and its hold, which the inputs need at FF, is
       repaired with no uncertainty beyond the margin, so that the window
       holds both sides. Read without credit for the common clock path
       between the input delay's reference register and the capture, the
       window is about 20 ps wide, so a scripted ECO on the routed top
       gives the marker inputs' hold buffers that miss 5 ps of setup at SS
       their SLVT twin while FF hold keeps 5 ps.
     - the grade's sign-off port-path slack on ``mrk_*`` at SS, and the
       flat check at SS and FF
     - Passes on fast9: the flat check reads +5.2 ps of setup at SS
       (``mrk_leaf[21]``) and +6.4 ps of hold at FF (``mrk_leaf[18]``) on
       the marker inputs, where fast5 read -21.3 ps on 20 of them; the
       copy's inputs read -17.5 ps in fast3's own report. The ECO swapped
       89 hold buffers on 71 of those paths. Sign-off's whole run of fast9
       passes with +14.5 ps of setup at SS.
   * - DR-25
     - Release 1.2 (minor). An SLVT scan flop's clock-to-output at FF is
       about 13.5 ps shorter than RVT's, more than the partition's +10.1 ps
       and the top's +7.5 ps (shift) hold margins, and the partition has
       about 20 um2 for hold buffers.
     - minor
     - Repair swaps combinational cells on setup-critical paths; the scan
       flops are kept from repair, so no register changes threshold.
     - hold at FF in both modes at both levels, and the partition's
       utilization check
     - Passes in the partition (fast2): hold +10.0 ps in both modes at
       sign-off, 57% utilization in the flow, 14.2% SLVT. The top (fast9),
       where the slot table's copy and 89 marker hold buffers take SLVT:
       hold at FF +10.1 ps (func) and +5.2 ps (shift) at sign-off, +6.4 ps (func) and +6.2 ps
       (shift) in the flat check, 27.1% SLVT.
   * - DR-26
     - Release 1.2 (minor). The crossings' bounds of one dsp period (AHB
       held words, resets) stayed at 941 ps, so at 888 ps a held word may
       settle 53 ps after its synchronized request is first used.
     - minor
     - The bounds follow the grade's period: the generator of the grade's
       constraints sets every one-period ``set_max_delay`` to 888 ps.
     - the grade's sign-off crossing and slack checks in ``func``
     - Constraints at 888 ps (``constraints/fast``); the top's timing
       groups and crossings pass at 888 ps in fast9's whole run.
   * - DR-27
     - Release 1.3. The spares went in after global placement, kept from
       repair as they were made, and the trunk and trees followed. A
       protected spare flop with tied inputs stops the tree builder, so
       ``make spare`` would end at the clock stage of both levels, with 50
       such flops at the top and 12 in the partition.
     - serious
     - The gates, tie cells and tie nets are protected when they are
       created; the flops stay free until the trees are built, and each
       clock stage protects them right after the tree, before its repair.
     - ``make spare`` to GDS at both levels, and the spare check on both
       final DEFs
     - Passes (spare2, and spare3 with the mended RTL): both levels reach
       GDS, the partition's and the top's clock stages build their trees
       with the spare flops free, and the spare check finds 6 and 25
       complete groups on the final DEFs (``runs/spare.rst``,
       ``runs/crossing.rst``).
   * - DR-28
     - Release 1.3. The project's own clock check required every register
       clock pin to hang on a tree buffer, and the flat check counted
       partition registers without a clock against a limit of 0, so the
       tied spare flops (146 clock pins in the flat hierarchy) would fail
       both. Put in before scan, the partition's spare flops would be
       stitched into the chains.
     - serious
     - The spares go in after scan stitching and carry one name prefix
       (``spare_``). The clock and flat-timing checks leave out exactly
       the instances of that prefix and print how many, and the spare check
       proves that their clock pins are on their group's low tie and that
       no spare is in a chain.
     - the clock, flat-timing, scan shift and spare checks on the base's
       final layouts; the spare check on a DEF with a spare flop on a tree
       leaf, in a chain, or with an input on a rail
     - Passes (spare2 and spare3): the clock check leaves out 12 tied flops
       in the partition and 146 in the flat top, flat timing leaves out 146 spare
       pins and passes in both modes at SS and FF, scan shift passes through
       all 36 chains (4 in the partition, 32 at the top), and the spare
       check fails on each of its four faulty copies (``make
       spare-check-faults``).
   * - DR-29
     - Release 1.3. ``make signoff`` signed two of seven configurations.
       The specification defines it as rebuilding every level, ECOs
       included, and signing them; signed one after another the seven take
       about 6.4 hours.
     - serious
     - ``make signoff`` builds and signs the levels of the current release
       only. Release 1.3 is the base alone (releases 1.0 to 1.2 are
       withdrawn for the AHB crossing fault, and the grade's mended top is
       open), so it builds the base's two levels, compares them with run
       spare3's sums, signs the partition and then the top, whose run reads
       the partition's for its power and levels check, and runs every own
       check; it prints each step's time.
     - the release run's verdicts and step times
     - Passes: the release run of commit ``010377f`` from a clean clone took
       85 minutes; both levels matched spare3's sums, both configurations
       gave SIGNOFF PASS with ``--release`` and every own check passed
       (``runs/release_run.rst``).
   * - DR-30
     - Release 1.3. The spare pool was sized for no stated change. Release
       1.1's patch, the only change the design has seen, was 284 cells with
       24 flops and 38 XOR and XNOR, which would take every group on the die
       and still lack XOR.
     - major
     - The plan states what a metal-only fix must carry (about 40 gates and
       8 flops over the spine and the west strip), adds an XNOR2 and a hold
       delay cell to each group, and leaves changes of release 1.1's size to
       placement ECOs.
     - the next release's metal-only ECO on the base
     - Open: no metal-only ECO has been made. The plan maps the fix onto
       the 19 groups of the spine and the west strip (Release 1.3, What a
       metal-only fix must carry).
   * - DR-31
     - Release 1.3. The distance rule failed at the partition's corners and
       in the east strip: a two-by-three grid on the partition's core puts a
       corner 30.2 um from its group against 30 um, four groups in the east
       strip leave a row end 38 to 40 um from its group, and the spine's
       sixth grid point falls on the two-port SRAM.
     - major
     - The partition's rule is 35 um to the nearest cell of a complete
       group; the east strip has five groups; the spine's groups are spaced
       evenly along the spine outside the SRAM's keep-out.
     - the spare check's distance figures on both final DEFs
     - Passes: the farthest own cell is 28.0 um from a group in the
       partition (limit 35) and 28.6 um at the top (limit 40) on spare3,
       whose partition is spare2's (spare2's top: 37.3 um, a cell at the
       two-port SRAM's pins).
   * - DR-32
     - Release 1.3. The planned repair margins doubled the partition's
       setup target: 20 ps of setup margin was named as the release's,
       where release 1.0 repairs to 10 ps at both levels, and the partition
       had about 11 um2 left after its spares for the upsizing and buffers
       that 20 ps would need.
     - major
     - Release 1.0's stage margins are kept unchanged.
     - the partition's utilization with its spares, and setup at SS at
       both levels
     - Passes (spare2 and spare3): the partition's utilization is 57.9%
       against 58%; sign-off reads setup +16.7 ps in the partition and
       +15.2 ps at the top on spare3 (spare2: +17.5 ps), both at SS.
   * - DR-33
     - Release 1.3 (minor). Seven of the twelve planned spare types were xp
       gates, which the flow's synthesis never uses.
     - minor
     - The spares are x1 and larger gates.
     - the spare check's type count
     - Passes (spare2 and spare3): every group has the 14 spare cells and 2 tie cells
       of the plan's list, none an xp gate but the HB4xp67 delay cell.
   * - DR-34
     - Release 1.3 (minor). Two more early checks, built as the grade's
       were, take CI to about 29 minutes against its 20.
     - minor
     - The base's early checks reuse the netlists that CI already builds
       (release 1.0's globally placed partition and release 1.1's patched
       synthesis), and CI runs three lanes of independent steps side by
       side.
     - CI's step times on a clean clone
     - Passes: 18 of 18 steps in 10.7 minutes on a clean clone of
       ``0217c52`` (``runs/spare.rst``, section CI), where release 1.2's CI
       took 18 minutes for 15 steps; the base's early checks take 210 s in
       the flow lane.
