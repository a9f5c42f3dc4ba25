Plan of the upstream tracker
============================

The tracker follows the timing and frequency of the upstream bursts on eight
subcarriers of the point-to-multipoint coherent hub. Up to 128 leaves send
bursts, and a leaf may use one subcarrier or several at once. For each burst
the block measures timing and frequency errors, runs them through nested
loops and sends a delay and frequency command back to the subcarrier
demultiplexer on the west edge, with lock and frequency to carrier recovery on
the east edge. The chip carries two of these blocks.

The block is built in ASAP7 at 1.0625 GHz (a 941 ps cycle) in two levels. The
partition ``tracker_sc`` tracks one subcarrier in both polarizations. It is
hardened once and placed eight times (``u_sc0`` to ``u_sc7``). The top
``tracker_top`` holds the shared logic, the master-state SRAM and the eight
partitions. At first synthesis the block has about 150,700 cells
(8 x 16,475 + 18,922) and nine SRAMs. What is seen at the ports and
registers is stated cycle by cycle in the interface specification. This plan
says how the block is built to do it.

Operation
---------

Each partition captures 256 bits of samples per cycle (8 samples per
polarization, two per symbol, 8-bit I and Q). Every cycle it computes a
Gardner timing error and a differential-phase frequency error, the latter
through a vectoring CORDIC. The errors drive the partition's differential
timing and frequency loops, whose state is kept per leaf in the partition's
single-port SRAM. They also leave for the top tagged with the leaf whose
samples made them.

In the top, the error combiner sums each leaf's errors over the subcarriers
that the leaf uses. One master loop (PI filter and NCO) is time-shared by the
live leaves in a fixed schedule of eight slots. A live leaf holds one slot and
is served once every eight cycles, with its summed errors scaled by 1/N for N
subcarriers, so its loop gain does not depend on how many subcarriers it uses.
The master state of all 128 leaves (phase, frequency and gain) is kept in the
two-port SRAM. The command builder adds a leaf's master state to the
partition's differential state and drives the command of each subcarrier.

A burst marker arrives with the first sample of its burst. The context
manager gives a new leaf a free slot, and the partition reads the leaf's
differential word ahead into a staging register and swaps it in when the new
leaf's first sample reaches the loop stage. For example, a marker for leaf 9
on subcarrier 5 captured at edge 0 has leaf 9's differential word staged at
edge 3 and loaded at edge 6, and its master word is read from the SRAM at
edge 8 at the latest.

The partitions' status reaches the register file through four row stages
(``u_status_row0`` to ``u_status_row3``), one in the spine beside each
partition row and chained from row 0 north. Each stage keeps the symbol
snapshots of its two subcarriers and passes one 32-bit word on, either the
word from the row below or its own when the read names one of its
subcarriers. Only 38 status nets then cross each row boundary, where the
register file once took 456 bits from all eight partitions up the spine. The
snapshot strobe and the read select are registered again on arrival in every
row, so a read of ``SYM_SNAP`` or ``SC_STATUS`` takes six dsp cycles more
than other accesses before it is acknowledged (the select register, the
rows' copy of it and four chain stages).

Units
-----

.. list-table:: Partition ``tracker_sc``
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``sample_frontend``
     - edge register for the 256 sample bits and valid, the leaf tag and live
       flag, the symbol counter
   * - ``gardner_ted``
     - Gardner detector over ``TED_SYMBOLS`` symbols per polarization per
       clock (planned 4, accepted 2 to 4, decimating below 4)
   * - ``freq_detector``
     - products of consecutive symbols summed per clock, then a vectoring
       CORDIC over three stages
   * - ``diff_loops``
     - differential delay and frequency integrators and the lock counter
   * - ``skew_estimator``
     - dispersion skew of the leaf against its master timing
   * - ``sc_context``
     - read ahead, staging register, swap and save, 128 valid flags and the
       single-port SRAM

.. list-table:: Top ``tracker_top``
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``ctx_manager``
     - marker capture, subcarrier state, slot allocation, context commands,
       the eight gate state machines and their enable registers
   * - ``err_combiner``
     - per-subcarrier accumulators with the tag check, sums per service
   * - ``master_loop``
     - scaling (M1), PI filter and NCO with forwarding (M2), write stage, the
       two-port SRAM and its 128 valid flags
   * - ``cmd_builder``
     - command sums and the west and east output registers
   * - ``status_row``
     - symbol snapshots and status of one partition row's two subcarriers,
       and one stage of the status read chain (four instances)
   * - ``ahb_regs``
     - AHB-Lite slave, the four-phase crossing and the register file
   * - ``clock_trunk``
     - test muxes, trunk buffers, the nine regional gates and the reset
       synchronizers

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers:
``sram_sp_128x64`` (fakeram7_128x64), ``sram_tp_128x64``
(fakeregfile_128x64), ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``reset_sync``. The kit ships no usable behavioural model for either SRAM, so
the project writes behavioural models with the Liberty's pin names. The SRAMs'
timing and power come from the kit's abstract models, and any figure that
rests on them is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``dsp_clk``
     - port, centre of the south edge
     - 941 ps
     - main
   * - ``gclk_sc0`` to ``gclk_sc7``
     - regional gates on the trunk, one per partition
     - 941 ps
     - generated from ``dsp_clk``, divide by 1
   * - ``gclk_top``
     - regional gate on the trunk, always enabled
     - 941 ps
     - generated from ``dsp_clk``, divide by 1
   * - ``hclk``
     - port, north edge
     - 2.5 ns
     - asynchronous to ``dsp_clk``
   * - ``scan_clk``
     - port, south edge
     - 10 ns
     - shift mode only, through the test muxes at the ``dsp_clk`` and
       ``hclk`` roots

The block has two modes. In ``func`` the clocks above other than
``scan_clk`` run, ``test_mode`` is 0 and the constraints carry the port
budgets below. In ``shift`` ``test_mode`` and ``scan_en`` are 1, ``scan_clk``
drives both roots and the clock gates are held open by their test enable. The
partition sees one clock at its ``clk`` port, named ``gclk_sc`` in ``func``
and ``scan_clk`` in ``shift``.

Clock trunk and regional gates
------------------------------

The trunk carries ``dsp_clk`` from its pin on the south edge, below the
middle of the spine, up the spine to the centre of an H. From there it
splits twice along the spine, first to a pair buffer between two partition
rows and then to the gates of those rows at the partitions' clock pins. On
the routed top of run46 the centre stands at 173.07 um, the pair buffers
at 101.52 and 239.76 um, and the gates 34.6 um above and below them, so each
gate lies about 277 um of trunk wire from the pin (173 + 69 + 35 um). The
branches run side by side on M7 in the spine with a double-space rule, and
the taps reach the gates on M6. Trunk buffers are placed by script at the same
positions along every branch, so that each gate sees the same wire and buffer
count. No register hangs on the trunk.

.. list-table:: Regional gates
   :header-rows: 1
   :widths: 20 40 40

   * - Gate
     - Placement
     - Enable
   * - ``gclk_sc0`` to ``gclk_sc7``
     - in the spine at the row tap, beside the clock pin of its partition
     - a ``ctx_manager`` register on ``gclk_top`` placed beside the gate,
       with no logic after it, reset to 1
   * - ``gclk_top``
     - in the spine at the die centre, at the end of a ninth branch folded
       to the same length and buffer count as the others
     - tied to 1, and the gate is preserved through synthesis and layout

The ``gclk_top`` gate has its enable tied to 1 because a register for it
would be clocked by ``gclk_top`` itself. If that register came up at 0 after
power-up, the gate would close and the register would never see its
synchronous reset. The gate stays in the netlist because its delay keeps the
top's clock matched to the partitions'. With ``gclk_top`` always running, the
other eight enable registers always see their reset, and their reset value
of 1 opens the partition gates so that the partitions see theirs.

Each enable register is clocked at the end of the top's tree at about 520 ps,
while its gate's clock arrives at about 230 ps, 290 ps earlier. The enable
must settle before the gate's next rising edge at 230 + 941 = 1,171 ps, which
is 651 ps after the register's edge. We budget about 460 ps of this for the
register's clock-to-output and the short wire to the gate, and keep about
190 ps for the 30 ps uncertainty, the gate's setup and OCV. Hold is easy
because the register launches 290 ps after the gate's edge. The gating checks
must pass at both corners with no exception.

A partition gate closes only when the configuration disables its subcarrier,
never between bursts, because a marker can arrive together with the first
sample of its burst. The sequences for disabling (save the loaded leaf, drain
the pipeline, then close) and enabling (open, then accept markers) are given
in the interface specification, section Clock gating and configuration of
subcarriers. The gates' test enable pins take ``scan_en``, and so do any local
clock gates that synthesis adds inside either level.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay budget at SS
   :header-rows: 1

   * - Segment
     - Budget
   * - ``dsp_clk`` pin through the test mux and trunk to the gate inputs
     - 230 ps
   * - regional gate
     - 30 ps
   * - partition clock pin to its sinks, or ``gclk_top`` gate to the top's
       sinks
     - 260 ps
   * - total to any flop or SRAM
     - 520 ps
   * - limit (the specification)
     - 595 ps

The top's tree is tuned to land its sinks inside the partitions' window, so
all sinks of the block are budgeted at 520 ps and the port registers share
that arrival.

.. list-table:: Skew budget across the hierarchy
   :header-rows: 1

   * - Part
     - Budget
     - Limit
   * - arrival spread at the nine gates
     - 15 ps
     - 25 ps
   * - skew within a partition, and within the top's tree
     - 45 ps
     - 80 ps
   * - 5% OCV on the unshared clock path
     - 40 ps
     -
   * - total
     - 100 ps
     - 100 ps

The 45 ps share of a tree is its nominal skew, since OCV has its own line,
and the project's clock check measures each partition and the top's own
tree that way against it. With derates each tree is held to the
specification's 80 ps, and the whole hierarchy with derates to 100 ps.

The shared part of the clock paths runs from the pin to the die centre,
about 130 ps. The remaining 390 ps is not shared between two partitions, and
5% of it on both the launch and the capture side comes to 39 ps, which we
round to 40 ps.

The partition's tree is built from its clock pin with its skew bounded at the
45 ps budget. The SRAM hangs on the registers' tree through a buffer of its
own and is its latest sink, 23 ps after the registers' mean arrival at SS in
run8. The measured insertion delay and skew of the routed partition are given
under Sizes and margins. The arrival at the nine gates, the top's tree and the
skew across the hierarchy are measured once the top is routed, and are
recorded with the trunk plan.

Trunk plan
~~~~~~~~~~

The trunk is built by the top's clock stage on the placed top, ahead of the
trees, and every cell on it is fixed and kept from repair. The root mux and a
BUFx16f stand at the ``dsp_clk`` pin, and one wire of about 178 um climbs the
spine to the centre of the H. There two BUFx12f each drive one branch, about
73 um south and 72 um north, to a BUFx12f midway between two partition
rows. That pair buffer drives the gates of both its rows directly. Every gate
therefore sees the mux and three buffers. The trunk cells are LVT, which is
30 ps faster than RVT over the trunk at SS. Its nets, and each partition
gate's short net to the partition's clock pin, carry a rule of double
spacing. Double width (64 nm) is not among the widths that M6 and M7 allow.
Every clock net of the top routes on M6 and M7, so the trunk runs on M7 up
the spine and reaches the gates on M6.

The root muxes are an inverter and an AO22 from the kit, with each clock on
one input. Synthesis had built them from an OA222 with each clock on two
inputs, whose arcs differ by up to 54 ps at SS, and timing then took one arc
for the launch and the other for the capture with nothing credited back.

The partition's clock pin sits 2.7 um below its north edge, where the
partition's floorplan places it. Every partition gate stands in the spine
beside its partition's pin, since the two-port SRAM stands north of row 1's
pin height. The trunk runs up the middle of the spine, which the wider west
strip puts 0.86 um east of the die's centre line, and ``dsp_clk`` enters
the south edge below it. The gate of ``gclk_top`` stands at the free place
nearest the spine's middle at half the die's height and hangs on the pair
net of rows 0 and 1. Each node of the H stands midway between the outermost
taps below it, so every path from the centre has the same length. Because
the pins sit near the partitions' north edges, the centre of the H lies
34 um north of the die's half height, just above the SRAM.

.. list-table:: Trunk cells in run46 (lower left corner of the cell)
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Drives
   * - root mux
     - AO22x2, with an INVx1 on its select beside it
     - 93.47, 0.54
     - root buffer
   * - root buffer
     - BUFx16f (LVT)
     - 93.15, 0.81
     - spine to the centre
   * - branch buffers
     - BUFx12f (LVT), two
     - 93.26 and 94.23, 173.07
     - one branch each
   * - pair buffer, rows 0 and 1
     - BUFx12f (LVT)
     - 93.26, 101.52
     - gates of ``u_sc0``, ``u_sc4``, ``u_sc1``, ``u_sc5`` and ``gclk_top``
   * - pair buffer, rows 2 and 3
     - BUFx12f (LVT)
     - 93.26, 239.76
     - gates of ``u_sc2``, ``u_sc6``, ``u_sc3`` and ``u_sc7``
   * - west gates
     - ICGx1
     - 88.94, at y = 66.96, 136.08, 205.20 and 274.59
     - clock pin of ``u_sc0`` to ``u_sc3``
   * - east gates
     - ICGx1
     - 97.58, at the same heights
     - clock pin of ``u_sc4`` to ``u_sc7``
   * - ``gclk_top`` gate
     - ICGx1
     - 93.26, 136.89
     - the top's tree
   * - hclk root mux
     - AO22x2, with an INVx1 on its select beside it
     - 93.64, 266.22
     - the hclk tree

Below the gates, each partition gate drives only its partition's clock pin.
The tree builder gives ``gclk_top`` a tree of LVT buffers (BUFx12f to BUFx24)
with its skew bounded at 45 ps, and the levels above the leaves carry its own
spacing rule. Each of the SRAM's two clock pins (25 fF each) hangs on a
BUFx16f fed from the net above the nearest leaf, which lands it with the
registers. ``hclk`` gets a small tree of its own.

Release 1.1 leaves the trunk and the trees as they are. Its 24 new flops
hang on 13 existing leaf nets of ``gclk_top``'s tree, each beside the
registers whose signals it takes, and no clock buffer is added. The ECO's
own checks give 467.9 ps of insertion, 89.4 ps of skew across the hierarchy
and 4.1 ps of spread at the nine gates (eco1).

In test modes both roots take ``scan_clk``. The hclk mux stands by the AHB
pins at the north edge, 278 um from the ``scan_clk`` pin. A BUFx12f at the
pin drives that wire on the clock layers, kept from repair, and twelve BUFx2
before the mux bring the hclk registers' test clock close to the dsp side's
at SS.

.. list-table:: Arrival at the gates' clock input on the routed top of run46
   (ps, extracted wires, without derates), against run32 at SS
   :header-rows: 1

   * - Gate
     - SS
     - TT
     - FF
     - SS, run32
   * - ``gclk_sc0``
     - 191.6
     - 151.7
     - 129.6
     - 184.0
   * - ``gclk_sc1``
     - 192.8
     - 152.9
     - 131.0
     - 185.7
   * - ``gclk_sc2``
     - 189.3
     - 150.3
     - 128.7
     - 181.7
   * - ``gclk_sc3``
     - 189.1
     - 150.1
     - 128.5
     - 182.0
   * - ``gclk_sc4``
     - 191.4
     - 151.5
     - 129.4
     - 184.0
   * - ``gclk_sc5``
     - 192.8
     - 152.9
     - 130.9
     - 185.6
   * - ``gclk_sc6``
     - 188.9
     - 149.9
     - 128.2
     - 181.7
   * - ``gclk_sc7``
     - 188.7
     - 149.7
     - 128.0
     - 181.9
   * - ``gclk_top``
     - 192.6
     - 152.7
     - 130.7
     - 185.5
   * - spread
     - 4.1
     - 3.3
     - 3.0
     - 4.0

.. list-table:: Clock figures with 5% OCV, routed top of run46
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit or budget
   * - spread at the gates (nominal)
     - 4.1 ps
     - 3.3 ps
     - 3.0 ps
     - 15 ps budget, 25 ps limit
   * - insertion delay, latest sink (a partition's SRAM)
     - 467.5 ps
     - 358.1 ps
     - 299.8 ps
     - 595 ps
   * - skew of the top's own tree, nominal
     - 30.1 ps
     - 28.3 ps
     - 28.6 ps
     - 45 ps budget
   * - skew of the top's own tree, with derates
     - 52.8 ps
     - 45.7 ps
     - 42.5 ps
     - 80 ps limit
   * - skew within each partition, nominal
     - 27.6 ps
     - 19.7 ps
     - 15.3 ps
     - 45 ps budget
   * - skew within each partition, with derates
     - 57.4 ps
     - 40.1 ps
     - 30.3 ps
     - 80 ps limit
   * - skew across the hierarchy, with derates
     - 89.6 ps
     - 75.9 ps
     - 72.6 ps
     - 100 ps

The figures come from ``make check-clock LEVEL_STAGE=final`` with
``CLOCK_CORNER`` at slow, typical and fast on run46 (commit 812369b), with
every partition's netlist and parasitics in place. The gates spread by
4.1 ps at SS: the gates of rows 0 and 1, which share their pair net with
``gclk_top``'s gate, arrive 2 to 4 ps after those of rows 2 and 3. The
trunk arrives 6 to 7 ps later than in run32, since the partitions are
smaller and the pins and gates lie on a tighter H. The partition's own tree
spreads by 27.6 ps at SS, with its SRAM 16.6 ps after the registers' mean
(run35), where run8's spread was 11.7 ps; it stays inside its budget, and
the hierarchy inside its 100 ps.

The skew across the hierarchy missed in run11 (124.3 ps) for two reasons,
both removed. The SRAM covered row 1's pin height, so the gates of ``u_sc1``
and ``u_sc5`` stood 15 um from their pins and those partitions got their
clock 27 ps late at their registers. And our clock check credited no derate
on the shared path, because the synthesized root mux took ``dsp_clk`` on two
pins and its stem ended at the port.

Port budgets
------------

The specification gives the budget outside the block at each top port. We
constrain each port from the mean clock arrival at its port registers,
through a virtual clock with that latency, which stands for the neighbour's
clock. A budget taken from an ideal clock at the pin would lose the 520 ps
insertion delay, which would leave the 612 ps command outputs
941 - 612 - 30 - 520 = -221 ps. The chip must align the neighbours' clocks to
that mean arrival, as the integration notes state in section Clocks. The
inside share below is the cycle less the outside budget and the setup
uncertainty.

.. list-table:: Top ports
   :header-rows: 1

   * - Group
     - Side
     - Outside
     - Inside
     - Inside path
   * - ``smp_`` in
     - west
     - 425 ps
     - 486 ps
     - pin, strip buffer, and for the east column the crossing on M6, to the
       partition's edge register
   * - ``mrk_`` in
     - west
     - 612 ps
     - 299 ps
     - pin to the marker register in the west strip
   * - ``cmd_`` out
     - west
     - 612 ps
     - 299 ps
     - output register in the west strip to the pin
   * - ``crx_`` out
     - east
     - 470 ps
     - 441 ps
     - output register in the east strip to the pin
   * - ``ahb_`` in and out
     - north
     - 1.0 ns
     - 1.425 ns
     - pins to the slave's registers at the north end of the spine, on
       ``hclk``

The minimum outside delay is 0 at all ports. The marker inputs have the
shortest inside path, so hold at FF is fixed in the west strip.

Partition port budgets split each path between the top and the partition.
The partition's constraints use the same rule as the top's, from a virtual
clock aligned to the mean arrival at the partition's registers. Each delay
below is 911 ps (the cycle less 30 ps) minus the partition's share.

.. list-table:: Partition ports (``func``)
   :header-rows: 1

   * - Ports
     - Other end in the top
     - Partition share
     - Delay in the partition's constraints
   * - ``smp_`` in
     - top ports (425 ps outside, up to 300 ps of buffers and wire in the
       top)
     - 186 ps
     - input 725 ps
   * - ``ctx_``, ``mst_`` in
     - marker register and acceptance logic, master write stage
     - 311 ps
     - input 600 ps
   * - ``cfg_``, ``rst_n`` in
     - configuration registers and the reset register beside the partition,
       used directly in the partition's logic
     - 611 ps
     - input 300 ps
   * - ``err_``, ``dif_``, ``sts_`` out
     - combiner, command builder and status registers
     - 311 ps
     - output 600 ps

The sample input delay was first set to 575 ps, which left the top only
150 ps for samples that cross about 190 um to the east column. It is now
725 ps, and the document Timing constraints, section Port budgets of the
partition, gives the reason in full.

These shares are budgets. The partition's side is met, since its whole
sign-off run (run8, commit f870bb7) passes the port budget checks with the
budgets counted from the mean clock arrival at its registers. Flat timing of
the whole hierarchy in both modes and corners checks the split on the routed
design; it passes on the final layouts of releases 1.0, 1.1 and 1.2 (the
own check in make signoff, release run of release 1.2).

Resets
------

``dsp_rst_n`` and ``hclk_rst_n`` are asynchronous at the pins. Each goes
through a ``reset_sync`` on its own clock (``gclk_top`` for dsp, ``hclk`` for
the AHB slave), which asserts at once and releases after two edges. The dsp
synchronizer's output is registered once more, in one copy for the top's
logic and one beside each partition, so the top and the partitions leave reset
together at the third rising edge after the pin rises. That edge begins cycle
0 of the interface specification, section Cycle numbering.

Functional flops use synchronous reset because the kit's scan flops have no
asynchronous reset. Only the synchronizers use flops with an asynchronous
clear, and ``test_mode`` holds that clear inactive in the shift mode. The
reset copies drive ordinary single-cycle paths and are timed like any other.

SRAM contents survive a dsp reset. A valid flag per leaf and SRAM (128 in the
top and 128 in each partition, 1,152 in all) is cleared by reset, and a leaf
whose flag is clear loads its default word. No sweep is needed, so a marker in
cycle 0 is served like any other.

The AHB slave reaches the register file, which lives in the dsp domain,
through a four-phase request and acknowledge, each side synchronized by a
``sync_cell``. Each side also sees the other domain's reset through a
synchronizer and holds its handshake idle while it is active, so a reset of
one domain alone neither replays, loses nor invents a transfer. The outcome
of each reset alone is stated in the interface specification, sections
AHB-Lite slave and crossings, and Resets.

Scan
----

Both levels have full scan. Each partition has four chains and the top four
more, one of which carries the ``hclk``-domain flops alone. All 36 chains come out
at top ports, which makes 72 scan ports (``scan_in[35:0]`` and
``scan_out[35:0]``), with ``scan_en``, ``test_mode`` and ``scan_clk`` beside
them on the south edge. Chains 4s to 4s+3 belong to partition s and chains 32
to 35 to the top.

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after a first global placement. A chain that passes
from one clock tree to another gets a lockup latch. ``scan_en`` is driven
through a buffer tree. The nine SRAMs are outside the chains, and the block
has no memory self-test.

The partition's chains are stitched in run8 (commit f870bb7). Its 1,845 scan
flops are cut into four horizontal bands of equal count, one a chain, so that
every chain starts and ends on the control face beside its ports. The chains hold 461, 461, 461 and 462 flops. The top's chains are not
stitched yet, so their lengths are still open.

Floorplan
---------

The die is 193.32 um wide and 291.06 um tall (1.51:1), with its long edge
west. The eight partitions stand in two columns of four rows, with the spine
between the columns and a strip along each long edge. The outline was
re-derived from the measured areas of run1 and first placed in run2 (commit
0a32c8c), as shown under Sizes and margins, and grew by two rows in run30,
when the partition rows moved onto the M4 track grid. Coordinates below are
from the die's south-west corner, and the core starts 0.54 um in from each
edge.

.. list-table:: Columns, from west to east
   :header-rows: 1

   * - Area
     - x (um)
     - Contents
   * - west strip
     - 0.54 to 11.45
     - marker capture and command output registers in a band beside each
       partition row, drivers of the east column's samples
   * - west column
     - 11.45 to 90.67
     - partitions in MY, sample face west
   * - spine
     - 90.67 to 102.65
     - trunk, gates, the two-port SRAM, the status row stages and slot table
       in boxes, and the rest of the top
   * - east column
     - 102.65 to 181.87
     - partitions in R0, sample face east
   * - east strip
     - 181.87 to 192.78
     - east output registers in a band beside each partition row

.. list-table:: Rows, from south to north
   :header-rows: 1

   * - Row
     - y (um)
     - West column
     - East column
   * - 0
     - 0.576 to 72.936
     - ``u_sc0``
     - ``u_sc4``
   * - 1
     - 73.056 to 145.416
     - ``u_sc1``
     - ``u_sc5``
   * - 2
     - 145.536 to 217.896
     - ``u_sc2``
     - ``u_sc6``
   * - 3
     - 218.016 to 290.376
     - ``u_sc3``
     - ``u_sc7``

The partition is drawn with its control face west and its sample face east.
Placed as drawn in the east column, it faces the spine with its control pins.
The west column is mirrored (MY), so its partitions face the spine as well,
and each partition takes its samples on the outer side. The spine is the only
channel between partitions. It is 222 sites (11.99 um) wide, just inside the
specification's 12 um limit. The west strip is 200 sites (10.80 um) wide
and the east strip 168 sites (9.07 um). Each
partition starts on a multiple of 48 nm, so that its M4 pins lie on the
top's M4 tracks, and the rows stand 96 nm apart, since at 24 nm the
abstracts' M4 and M5 broke the spacing rule.

.. list-table:: Partition pin faces (as drawn)
   :header-rows: 1

   * - Face
     - Ports
   * - west (control)
     - ``clk`` at the middle of the face, ``rst_n``, ``ctx_``, ``mst_``,
       ``err_``, ``dif_``, ``cfg_``, ``sts_``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - east (samples)
     - ``smp_data``, ``smp_valid`` (257 pins)
   * - north, south
     - none

Partition pins are on M4, the horizontal layer below the partition's top
layer.

.. list-table:: Top pin faces
   :header-rows: 1

   * - Face
     - Ports
     - Pins
   * - west
     - ``smp_data``, ``smp_valid``, ``mrk_valid``, ``mrk_start``,
       ``mrk_leaf``, ``cmd_delay``, ``cmd_freq``
     - 2,512
   * - east
     - ``crx_lock``, ``crx_freq``
     - 160
   * - north
     - ``ahb_*``, ``hclk``, ``hclk_rst_n``
     - 88
   * - south
     - ``dsp_clk`` (at the centre), ``dsp_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 77

Every west pin is held to the row of its partition. A sample bit enters at
the height of its partition pin, on M4 for the west column and on M6 for the
east, so that its wire runs straight across. The marker and command pins of
subcarrier s are held to the span of its partition row, and its east outputs
to the same span on the east edge. West-column samples reach their
partitions from the west strip in a few microns. Each east-column sample bit
has one strong driver in the west strip at its height, and its wire crosses
the west partition, the spine and its own partition on M6 with no repeater.
Driver and wire are fixed and kept from repair, which would otherwise put a
repeater into the full spine, rows away from the bit's height. Commands,
markers, AHB and the east outputs run on M6 and M7 over the partitions, whose
signals route on M2 to M5, with M1 used only for pins.

The spine holds the rest of the top. The clock roots, reset synchronizers
and scan ports sit at the south end, the two-port SRAM north of row 1's
partition clock pins, and the
AHB slave with its end of the crossing at the north end, below the AHB pins.
The placer keeps every cell out of a box that is not its own, so only
registers are held, and their logic finds room beside them.

.. list-table:: Register boxes
   :header-rows: 1

   * - Registers
     - Box
   * - marker capture and command output registers of a row's two
       subcarriers
     - band of 40 sites on the partition side of the west strip, the height
       of the row
   * - east output registers of a row's two subcarriers
     - band of 40 sites on the partition side of the east strip, the height
       of the row

The status row stages, the slot table, the combiner, the master loop and the
rest of the context manager and command builder are placed freely. Boxes for
the status rows and the slot table were tried in run9 and dropped in run12:
over two placement seeds they cost 7 to 53 ps on the global routes and
multiplied the overflow. The combiner has no box, because one in the spine
would draw the error buses of all eight partitions into it.

Macros
~~~~~~

The partition's SRAM (fakeram7_128x64, 16.72 x 21.6 um, all pins on its
west side on M4) stands against the north edge in R0, with its west side at
35% of the partition's width. It sits between the loops and context logic to
the west and the detectors to the east, and its pins face the loops and the
control face. Its halo is 2.16 um (eight rows).

The two-port SRAM (fakeregfile_128x64, 8.36 x 33.6 um, all pins on its west
side on M4) stands upright in R0 in the spine at x = 93.74 um and y = 144.72
um, with its pins toward the west. It stands 10 sites from the east column,
which leaves its pins a channel of 3.1 um, where the SRAM centred in the
spine left 1.8 um and the global routes overflowed beside it. Flush against
the column it shut the router out of eleven pins of ``u_sc6`` behind it. Its
lower edge is the first row above row 1's partition clock pins on which its
pins lie on M4 tracks. Its halo is 1.08 um (four rows).

Power grid and IR drop
----------------------

The partitions have M1 and M2 rails along the rows, M3 straps over the
rails, and M5 straps joined to the rails by via stacks. The M5 straps are the
partition's supply pins, and they also reach the SRAM's M4 supply pins. The top has
its own rails and M5 straps in the spine and strips, M6 straps across the die
that join the partitions' M5, and M7 straps that carry the block's supply
pins.

The specification allows a static drop of 3% per rail. Because the drops of the
two levels add, we share it out as 1.0% to the partition, from its M5 pins to
its cells and SRAM, and 2.0% to the top, from its M7 pins to the partitions'
M5 pins and to the top's cells. The top gets the larger share because its grid
carries the current of all eight partitions across the die. Each SRAM is
taken at 1.2 mW. The cells' power comes from the activity of the workload
run. The partition's power and drop, measured in run8, are given with its
routed figures under Sizes and margins. The top's are not yet analysed.

Latency budget
--------------

A west-edge sample must reach the command it causes within 22 cycles. We
count from edge 0, at which the partition's edge register captures the
sample, to the edge that launches the command. The command appears at the
west edge one cycle later, so the count from port to port is one more, and
the testbench asserts that count against 22. The cycle-exact stages are in
the interface specification, section Latency and restore bounds.

.. list-table:: Frequency path
   :header-rows: 1

   * - Stage
     - Cycles
     - Edge at worst
   * - products, sums and CORDIC (stages 1 to 5)
     - 5
     - 5
   * - differential loop stage
     - 1
     - 6
   * - partition output register, read directly by the combiner
     - 1
     - 7
   * - combiner accumulators
     - 1
     - 8
   * - slot wait (up to 7) and the service's read cycle
     - 8
     - 16
   * - M1 scaling
     - 1
     - 17
   * - M2 PI and NCO with its context select
     - 1
     - 18
   * - command builder sums
     - 1
     - 19
   * - command output register
     - 1
     - 20
   * - port to port
     - 1
     - 21

The frequency path launches at edge 20 at worst and reaches the port in cycle
21, one cycle inside the bound. The differential path skips the combiner and
the slot wait and launches at edge 9 (10 port to port). The slot wait cannot
shrink with one shared master loop, and M2 is fixed at one cycle by the
specification, so no more than one stage can be added between the combiner and
the command. Restore stays within 8 cycles of the marker, because the
differential word is staged at edge 3 and loaded at edge 6, and the master
word is read at edge 8 at the latest.

The top testbench measures these counts at the worst slot alignment (commit
3bf0139). The frequency path takes 21 cycles port to port and the
differential path 10, and a restore is served 8 cycles after its marker at
the worst slot wait.

Sizes and margins
-----------------

Both levels are sized from the placed areas of run1 (commit 0a32c8c), taps
and repair buffers included. Cell area grows by 8 to 24% on the way to the
routed design on ASAP7, so the partition's cells are grown by 16% for the
clock tree, hold and routing repair. Routed in run8, the partition's cells
grew by about 5% instead (2,586 um2 against 2,457 um2 placed in run2). The
top's area was measured with its setup repair already in and is not grown, so
the top has no allowance for the tree or for routing repair.

.. list-table:: Partition (sized from run1)
   :header-rows: 1

   * - Item
     - Value
   * - placed cell area, taps and repair included
     - 2,473 um2
   * - grown by 16% (estimate)
     - 2,869 um2
   * - SRAM
     - 361 um2
   * - cells and SRAM
     - 3,230 um2
   * - area needed at 58%
     - 5,569 um2
   * - core, 78.14 x 71.28 um
     - 5,570 um2
   * - outline with a margin of 10 sites and 2 rows
     - 79.22 x 72.36 um (1,467 sites by 268 rows)

.. list-table:: Top (sized from run1)
   :header-rows: 1

   * - Item
     - Value
   * - placed cells of its own, repair included
     - 4,744 um2
   * - SRAM
     - 281 um2
   * - cells and SRAM
     - 5,025 um2
   * - area needed at 52%
     - 9,663 um2
   * - area outside the partitions
     - 9,784 um2

The die follows from the partitions. The core is four partition rows tall,
4 x 72.36 = 289.44 um, so the top's 9,663 um2 needs 33.39 um of width for
the spine and both strips together. The spine is held at 222 sites
(11.99 um), the widest that the 12 um channel limit allows, which leaves each
strip at least 10.70 um. The strips are made 202 sites (10.91 um) wide, which
brings the die to 1.50:1. The core is then 192.24 by 289.44 um with
9,784 um2 outside the partitions, and the margin gives a die of 193.32 by
290.52 um.

Outline from the routed areas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the outline was sized again from the routed design, which left
room against both utilization targets: the partition was 52.9% full (run8)
and the top 46.0% (run32). The outline is now the die-area goal of each
level in the locked limits, 5,300 um2 for the partition and 51,800 um2 for
the top, and both levels are laid out to it.

The partition's proportions are free, and they set the top. Four rows of
partitions on the M4 track grid fix the core's height, and a 1.5:1 die then
fixes its width, so the strips take what is left beside two partitions and
the spine. At the proportions of the first derivation (75.76 x 69.39 um)
the four rows were too tall for a 1.5:1 die at the top's 52%, and the top
came to 48.7%. A partition that is a little wider and shorter gives both
levels their targets.

.. list-table:: Outline as laid out
   :header-rows: 1

   * - Item
     - Value
   * - partition cells and SRAM, routed (run8)
     - 2,947 um2, which need 5,081 um2 of core at 58%
   * - partition outline
     - 76.41 x 69.12 um (1,415 sites by 256 rows), 5,281 um2
   * - partition core inside 10 sites and 2 rows of margin
     - 75.33 x 68.04 um, 5,125 um2 (57.5% for 2,947 um2)
   * - partition rows on the M4 track grid, 96 nm apart
     - core 277.02 um tall (1,026 rows)
   * - top cells and SRAM, routed (run32)
     - 4,547 um2, which need 8,744 um2 outside the partitions at 52%
   * - spine, within the channel limit
     - 222 sites (11.99 um)
   * - strips
     - 368 sites together, 200 (10.80 um) west and 168 (9.07 um) east
   * - top core outside the partitions
     - 8,909 um2 (51.0% for 4,547 um2)
   * - die
     - 185.76 x 278.10 um (1.497:1, long edge west), 51,660 um2

Strips of 366 sites together would bring the die to 1.498:1 with the top
at 51.2%, and 364 sites to 1.499:1 at 51.4%. We keep 368, which leaves the
top a point under its target for the hold buffers and repair that the
smaller die adds, and the die 0.3% under its goal. The partition keeps half
a point against its 58% for the same reason. The west strip holds the
sample, marker and command ports with their port registers, the drivers of
the east column's samples and most of the slot table, and the east strip
only the carrier recovery outputs. Split evenly, the west strip was 53% full
and the east 36% (run45), and the slot table's paths in the west strip
routed at 2.5 times their span, so the west strip takes 200 sites and the
east 168 (run46).

Top utilization is measured as the top's cells and SRAM over the core area
outside the partition footprints. Placed in run2, the partition is 50.6%
full and the top 50.9%, and setup at SS (ideal clocks, 5% OCV) closes with
+23.8 ps in the partition and +9.3 ps at the top. In run2's placement the
west strip is 49% full and the east strip 39%, and the spine is 66% full
south of the SRAM and 59% north of it (run3's record, commit df89b30).

.. list-table:: Margins on the final layouts (partition run35, top run46)
   :header-rows: 1

   * - Quantity
     - Figure
     - Limit
     - Margin
     - Basis
   * - insertion delay, latest sink at SS
     - 467.5 ps
     - 595 ps
     - 127.5 ps
     - own clock check, run46
   * - insertion delay, partition clock pin to its sinks
     - 202.9 ps mean at SS, 230.5 ps latest (its SRAM)
     - 260 ps budget
     - 29.5 ps
     - own clock check, run35
   * - arrival spread at the gates
     - 4.1 ps at SS
     - 15 ps budget, 25 ps limit
     - 10.9 ps on the budget
     - own clock check, run46
   * - skew within a partition, nominal
     - 27.6 ps at SS
     - 45 ps budget
     - 17.4 ps
     - own clock check, run35
   * - skew of the top's own tree, nominal
     - 30.1 ps at SS
     - 45 ps budget
     - 14.9 ps
     - own clock check, run46
   * - skew across the hierarchy, with derates
     - 89.6 ps at SS
     - 100 ps
     - 10.4 ps
     - own clock check, run46
   * - setup at SS, func
     - +15.1 ps partition, +28.1 ps top
     - 0
     - as measured
     - sign-off, run35 and run46
   * - hold at FF
     - +10.1 ps partition, +8.3 ps top (shift)
     - 0
     - as measured
     - sign-off, run35 and run46
   * - latency, port to port
     - 21 cycles
     - 22 cycles
     - 1 cycle
     - top testbench, commit 3bf0139
   * - restore
     - 8 cycles
     - 8 cycles
     - none
     - top testbench, commit 3bf0139
   * - spine width
     - 11.99 um
     - 12 um
     - 0.01 um
     - run46
   * - partition utilization
     - 57.6%
     - 58%
     - 0.4 point
     - utilization script, run35
   * - top utilization
     - 48.6%
     - 52%
     - 3.4 points
     - utilization script, run46
   * - die area
     - 5,281 um2 partition, 51,660 um2 top
     - 5,300 and 51,800 um2
     - 0.4% and 0.3%
     - run35 and run46

The SRAMs of both levels have typical views only, derated by 10% in place
of 5%. Every setup and hold figure that runs through an SRAM pin, and the
power and IR drop, rest on those views and are estimates. The top's
timing also reads the partitions through their timing views, so the flat
check of the whole hierarchy is what confirms the figures across the
boundary: it meets setup by 20.5 ps at SS and hold by 10.3 ps at FF in
shift (run46).


Size at first synthesis
-----------------------

``TED_SYMBOLS`` stays at 4 unless the partition at 4 exceeds its cell limit
or cannot meet timing. It then goes to 3, then 2, and the loss of
timing-loop bandwidth, in proportion to the symbols used, is recorded with
the choice.

The partition was first synthesized at ``TED_SYMBOLS`` = 4, the largest
accepted setting, for the baseline run (commit 2f5467d). The flow's
synthesis uses the RVT and LVT libraries and keeps registers by name for the
equivalence and RTL checks. It gives 16,475 cells, 1,845 of them registers,
and 2,535 um2 with the SRAM. A synthesis of the same RTL with the SLVT
library as well gives 14,595 cells (1,807 registers, 2,132 um2 with the
SRAM). Placed, the partition has 18,605 cells, 1,131 of them taps.

Against the estimate of 24,000 cells the partition is about 31% smaller.
``TED_SYMBOLS`` stays at 4 because it is the setting nearest the estimate,
and the partition at 4 is inside its cell limit and meets placed timing in
run2, so the timing loops keep their full bandwidth. No function was added
to make up the difference. The top's own logic comes to 18,922 cells at
synthesis against an estimate of 16,000. Both levels are well inside the
specification's cell limits of 48,000 for the partition and 32,000 for the
top.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Estimate
     - Measured
     - Run
   * - partition cells
     - 24,000 after scan
     - 16,475 at synthesis, 18,605 placed
     - baseline
   * - partition registers
     -
     - 1,845
     - baseline
   * - partition cell area
     - 3,360 um2 after scan
     - 2,535 um2 at synthesis with the SRAM
     - baseline
   * - top cells of its own
     - 16,000 after scan
     - 18,922 at synthesis
     - baseline
   * - top cell area
     - 2,240 um2 after scan
     - 4,744 um2 placed, repair included
     - run1
   * - block cells
     - 208,000
     - about 150,700 at synthesis (8 x 16,475 + 18,922)
     - baseline
   * - ``TED_SYMBOLS``
     - 4
     - 4
     - baseline to run9
   * - partition outline at 58%
     - 94 x 78 um
     - 79.22 x 72.36 um
     - sized from run1, placed in run2
   * - die
     - 208 x 312 um
     - 193.32 x 290.52 um
     - sized from run1, placed in run2

Release 1.1: lock indication of the live leaf
---------------------------------------------

Release 1.0 (commit ``394bf5f``) copies the partition's ``sts_lock`` to
``crx_lock``, so carrier recovery sees the lock of whichever leaf the
partition last loaded. Release 1.1 shows the lock of the live leaf only, and
adds the register LOCK_LOST, which records a loss of lock inside a burst.
The rules are in the interface specification (Lock indication of the live
leaf). The change is made in ``tracker_top`` alone, as an ECO on release
1.0's routed top, and the partition stays exactly as released.

Logic and size
~~~~~~~~~~~~~~

The lock copy of each subcarrier now loads the live-leaf lock of the same
cycle, so the east register keeps loading it one edge later beside
``crx_freq``. The terms come from signals that already meet in the spine
beside the command builder: ``sts_lock``, ``dif_valid`` and ``dif_leaf`` from
the partition, ``sc_live`` and ``sc_leaf`` from the context manager, the
start command that goes to the partition, and the builder's refresh
register. Per subcarrier the change needs two 7-bit compares (the loaded
leaf against ``sc_leaf``, and a start's leaf against ``sc_leaf``), sixteen in
all rather than the eight first counted, three flops (the master flag, a copy of the start and the LOCK_LOST bit) and a few
gates. The register file decodes offset 0x024 for the read and the
write-1-to-clear.

The estimate was about 250 cells with repeaters. Synthesized alone with the
top's libraries, the patch comes to 284 cells, because the two compares of
each subcarrier take 14 XOR or XNOR cells (the kit's smaller xp cells are
kept out of synthesis), and the ECO's repair adds two buffers. The goal on
added cells is 300.

.. list-table:: Cells added by the ECO (eco1)
   :header-rows: 1

   * - Cells
     - Count
     - Serve
   * - XOR2, XNOR2
     - 112
     - the sixteen 7-bit compares
   * - AND2 to AND5, NAND2, NOR2, OR2 to OR5, OA331, AO32
     - 124
     - the terms, the master flags' and LOCK_LOST's next state, the
       address decode, and the 16 gates on the old D nets
   * - INV
     - 24
     - polarity of the taps and flops
   * - SDFH
     - 24
     - ``leaf_master``, ``start_seen`` and ``lock_lost`` of each subcarrier
   * - BUFx2
     - 2
     - added by the ECO's setup repair
   * - total
     - 286
     - against the goal of 300

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The RTL, testbench, model and test-case changes are patches in ``eco/``,
which ``make eco-src`` applies to a copy under ``build/eco/src``; the model
there generates release 1.1's test cases. ``rtl/``, ``tb/`` and release
1.0's layout scripts are not edited, so ``make`` still rebuilds release
1.0's databases byte for byte (their SHA-256 sums are in
``runs/release_1.0.sha256``, and ``make signoff`` compares them).

The added logic is written once more as a small module on the nets it
meets (``eco/lock_patch.sv``) and synthesized alone with the top's libraries.
The ECO stages in ``flow/tracker_top_eco/`` start from release 1.0's final
top database, hold every start cell fixed and untouched, put one gate on
each of the eight lock copy D nets and one OR gate on each of the read data
register's bits 7:0, and place the new cells in free sites beside their
loads. Nothing is swept. The new flops hang on the ``gclk_top`` leaf net of
the registers beside them and join a ``gclk_top`` scan chain. The touched
nets are routed again incrementally, then timing is repaired in both modes
at SS and FF with the start cells held, and fill and the GDS follow as in
release 1.0. Equivalence compares the result with the patched RTL
synthesized as release 1.0's top was.

Nets that the ECO routes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound on rerouted nets follows from the patch and from how the router
works. Every new cell drives a new net, so there are as many new nets as
added cells, at most 300. Release 1.0 nets that gain a pin are the patch's
taps: per subcarrier 21 leaf bits (``dif_leaf``, ``ctx_leaf``, ``sc_leaf``),
two command bits, ``sts_lock``, ``dif_valid``, ``sc_live``, the refresh and
lock copy registers, the two old D nets and one write data bit, so 248 in
all, and 17 register file and reset nets. A tap may take a buffered copy of
its signal, and the 24 new flops add scan-enable and clock leaf nets and
one chain link, so about 350 release nets gain a pin. The detailed router
then moves some untouched neighbours aside on every call, about 2.7 per
rerouted net in the first ECO run. The bound is therefore
(300 + 350) x 3.85, about 2,500 nets, and it stands as a goal of the ECO's
sign-off. The first ECO run (eco1) rerouted 2,290: 286 new nets, 338
release nets that gained a pin, and 1,666 neighbours.

The ECO did not find the logic together in the spine, as this plan first
assumed. In release 1.0's placement the ``sc_live`` and ``sc_leaf`` registers
stand in the west strip, the partition pins in the spine, the lock copies in
the east strip and the read data register at the spine's north end, so the
new cells of each subcarrier spread over three columns (``runs/eco_cells.png``).
The ECO places each cell by the pull of its nets, weighted by the release's
slack, so that taps on tight nets cost them little.

Release 1.2: a 1.125 GHz speed grade (variant ``fast``)
-------------------------------------------------------

Release 1.2 adds a faster grade of release 1.1's design for a 4.5 GBd
subcarrier: ``dsp_clk`` and every gated clock at 1.125 GHz, a period of at
most 888.9 ps, constrained at 888 ps. The function, the model and the
testbench are release 1.1's, cycle for cycle: no stage is added, the 22-cycle
bound and the one-cycle NCO keep their counts, and the latency in time falls
by 5.6%. ``hclk`` (2.5 ns) and ``scan_clk`` (10 ns) are unchanged. Ports,
registers, outlines, pin positions and the chip-level pins are release 1.0's
at both levels, so the chip takes either grade in the same place. Releases
1.0 and 1.1 stay as they are, and ``make`` rebuilds them byte for byte; the
grade is a second implementation beside them, built by ``make fast`` under
``build/fast`` from the same sources.

Port budgets at 888 ps
~~~~~~~~~~~~~~~~~~~~~~

The specification's external delays are the neighbours' and stay absolute
(425, 612, 470 and 1,000 ps), so the whole 53 ps cut of the period is taken
inside the block. From the mean clock arrival at the port registers:

.. list-table:: Top ports at 888 ps
   :header-rows: 1

   * - Group
     - Outside
     - Period less outside (release 1.0)
     - Inside, less 30 ps setup uncertainty
     - Inside path
   * - ``smp_`` in
     - 425 ps
     - 463 ps (516)
     - 433 ps
     - pin, strip buffer, crossing, partition edge register
   * - ``mrk_`` in
     - 612 ps
     - 276 ps (329)
     - 246 ps
     - pin to the marker register in the west strip, and to the slot
       table's marker copy
   * - ``cmd_`` out
     - 612 ps
     - 276 ps (329)
     - 246 ps
     - output register in the west strip to the pin
   * - ``crx_`` out
     - 470 ps
     - 418 ps (471)
     - 388 ps
     - output register in the east strip to the pin
   * - ``ahb_`` in and out
     - 1.0 ns
     - 1.5 ns (unchanged)
     - 1.425 ns
     - on ``hclk``

The marker capture and command registers stay in the west strip at their
pins, with a buffer and the wire between, and the east output registers at
their pins in the east strip. The slot table's own copy of the markers
(``table_mark_*``, 72 flops) is a second capture register on the marker
inputs and stands beside the slot table, up to about 200 um from the pins.
After the 30 ps setup uncertainty and a setup time of about 20 ps its wire
has about 207 ps at 888 ps (about 260 at 941). Its buffering is budgeted
here: the long marker nets are held to M5 to M7 like every net spanning
more than 30 um, and a driver at the pin and one at the copy take about
60 ps at SS, which leaves the wire about 150 ps for up to 200 um. The hold
buffers that the marker inputs need at FF (their minimum outside delay is 0)
come out of the same window, so the marker paths are the top's narrowest
port paths at 888 ps (DR-24), and the grade's sign-off reads their slack at
SS and FF.

The partition's budgets split each path between the two levels. The grade
keeps the partition's share of the samples at release 1.0's 216 ps, so the
partition's sample input delay becomes 672 ps and the 53 ps cut falls on the
top's wire: release 1.0's top met its sample paths with 121 ps to spare at
SS (run ``release``, 1.0), and the partition's edge registers, whose window
at 163 ps did not hold both the setup at SS and the hold at FF in the first
build of the grade (run fast1: -1.9 ps setup, -7.9 ps hold), have release
1.0's window again. The other partition budgets stay absolute (600 ps for
commands and results, 300 ps for settings and reset), and the partition's
inside shares shrink by 53 ps, to 258 ps and 558 ps. The generator of the
grade's constraints (``constraints/grade.py``) makes these moves and nothing
else.

The crossings' bounds of one dsp period (the AHB held words against their
synchronized strobe, and the resets) follow the grade's period: 888 ps
(DR-26).

Slack to find
~~~~~~~~~~~~~

At 888 ps every path of a dsp clock has 53 ps less. From the released
figures this leaves about -38 ps in the partition (+15.1 ps at 941 in its
sign-off), -29 ps at the top (+24.0 in release 1.1's) and -36 ps in the flat
check (+17.0), before the repair margins of 10 ps setup and hold.

The partition's outline is held at 5,281.5 um2, and its routed utilization
is 57.6% against the 58% limit, so its cells can grow by about 0.4% of its
5,125 um2 core, about 20 um2. Its speed must therefore come from the
threshold set and placement, not from buffers or larger cells. In the kit's
SS libraries an SLVT cell is 15 to 20% faster than its LVT twin in the same
footprint, so the grade's partition flow reads RVT, LVT and SLVT (release
1.0's reads RVT and LVT), and repair swaps combinational cells on the
setup-critical paths. Registers keep their threshold: scan flops are kept
from repair, since an SLVT scan flop launches about 13 ps earlier at FF than
an RVT one, more than the partition's +10.1 ps hold margin (DR-25). The
partition's SLVT share stays within 35%.

The top has 25.4% SLVT and room in its area (49.1% against 52%), but its
setup repair has used SLVT since the first routed runs, so SLVT alone will
not find its 29 ps. Its worst group in release 1.0 runs from the slot
table's marker copy ``u_ctx_manager.table_mark_leaf`` to ``slot_leaf``,
``leaf_slot`` and the master SRAM's read address (about 505 ps of logic and
162 ps of wire at 941 ps), beside the master loop's ``write_word`` to the
command sums and ``leaf_slot`` to the combiner's accumulators, all within
5 ps of each other at +28 to +30 ps. If the grade's layout cannot close that
group, it gets the restructure of DR-23: the terms that do not depend on
the marker (``keep``, ``free``, ``free_rank`` and the ``slot_leaf``
compares) are computed a cycle ahead from registered state, and the marker
compare, rank match and bypass stay in the cycle after capture, so that no
output moves by a cycle. The patch would sit in ``fast/`` and be applied
after release 1.1's, with its timing report as its reason.

Clock and power
~~~~~~~~~~~~~~~

The trunk, gates and trees are built again on the grade's layout to the
same budgets: insertion 520 ps planned at SS against the 595 ps target,
gate spread within 15 ps planned against 25 ps, partition skew within its
45 ps share, skew 100 ps across the hierarchy and 80 ps in a partition. A
gate's enable is launched about 290 ps after its gate's clock and has about
407 ps for clock-to-output and wire at 888 ps (460 at 941).

Dynamic power scales with frequency: about 6% more on the workload, about
138 mW at TT against release 1.1's 130.3 mW. Static drop scales with it, to
about 2.1% summed across the levels against 3%, within each level's share
(1.0% in the partition, 2.0% at the top). The grade's sign-off runs its
workload at 888 ps, since each level's design file gives the main clock a
period and target of 0.888 ns (DR-22).

Closure of the top at 888 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's top closed without the restructure of DR-23 (runs fast1 to
fast9 in the run record Speed grade fast). The slot table's marker copy
stands between a port window and a long cycle: its inputs share the
marker inputs' window, and its outputs run about 840 ps of logic to
``slot_leaf`` in the cycle after capture. Its 72 scan flops take the SLVT
twin of their master ahead of every repair, which launches those outputs
about 13 ps earlier at SS; their hold at FF is hundreds of ps above the
margin, and the copy's own hold depends on its clock, not on its launch.
An earlier clock for the copy, one buffer above its leaf, closed the same
paths in fast5 but put its registers 22 ps ahead of the earliest other sink
and the skew across the hierarchy at 115 ps against the specification's
100 ps, so it is not used.

The marker inputs' window at 888 ps is about 20 ps wide when no common
clock path is credited between the register that the input delay counts
from and the capture register, as the flat check reads it: setup at SS
leaves the path about 178 ps, and hold at FF needs about 68 ps of it (about
157 ps at SS). The hold of both marker copies is therefore repaired with no
uncertainty beyond the 10 ps margin, and after the routed repairs a
scripted ECO on the routed database gives each hold buffer on a marker
input that misses 5 ps of setup at SS its SLVT twin, the slowest first,
taking a swap back where FF hold would fall under 5 ps. The swap keeps the
footprint and the wires. On fast9 it swapped 89 buffers on 71 paths (the
worst from -19.4 ps at SS) and took none back.

Global routing of the grade's top holds 22% of the tracks on M2 to M4 for
the detailed router, not the platform's 25%: the grade's routes crowd the
top gcell row along the north edge beside the AHB side's cells, where a
quarter held left 78 tracks of overflow (fast7) and 22% none (fast8). The
detailed router starts only on routes without overflow, as in release 1.0.

The hold repair on the global routes reads the top's tree about 70 ps late
at FF against the extracted routes, and the partitions' clock pins about
30 ps late, so it buffers the paths from the partitions into the top for
skew that the routed tree does not have. Built again from the mended
sources, the top carried 5,676 hold buffers and missed utilization, skew
across the hierarchy and flat setup (fast10). On the routed top the grade
therefore measures each hold buffer's slack at FF in both modes and takes
back the slowest buffers of each chain while its paths keep 18 ps of hold,
timing the functional mode after each removal (fast11). The AHB side's
cones and the SRAM inputs keep theirs, since sign-off reads the AHB side's
test clock later than the flow. A marker register short of 3 ps of setup
at SS gives up buffers down to 2 ps of hold at FF, and its port's input
buffer takes SLVT where hold allows, which uses the window above. The
``sc_enable`` flops and the master SRAM's read clock driver, the latest
sink, take SLVT, and setup is repaired to 10 ps on the routes outside those
cones. The trim's routes may reach the detailed router with gcell edges
over the pin reserve where the global router reports free tracks, and
must end without a violation.

The AHB side's 85 registers take their test clock in shift mode over the
278 um wire from the ``scan_clk`` pin to the hclk mux. The flow's
extraction reads that wire about 31 ps faster at FF than sign-off's
(107 against 138 ps into the first delay buffer on fast8), so sign-off read
-12.7 ps of shift hold at FF into the dsp ready synchronizer where the
flow read +14.7 ps. The grade's shift repair on the routed top therefore
gives those registers 35 ps of hold uncertainty in place of 8; on fast9 it
added 213 hold buffers, and sign-off's shift hold reads +5.2 ps at FF, +14.4 ps at TT and +26.4 ps at SS.
The two extractions give the wire the same resistance and nearly the same
capacitance (3,623 and 3,614 ohm, 51.9 and 48.6 fF), but sign-off's makes
its 173 um M7 piece one resistor of 2,167 ohm with all 27 fF of that
piece's coupling on the end towards the load, where the flow's spreads the
wire over 78 resistors; that alone accounts for about 21 of the 27 ps of
wire delay between them (run records of the grade, section Cause of the
test clock's extraction difference). A repeater halfway along the wire
would shorten that piece in both readings.

.. list-table:: Arrival at the gates' clock input on the grade's routed top
   (fast9; ps, extracted wires, without derates)
   :header-rows: 1

   * - Gate
     - SS
     - TT
     - FF
   * - ``gclk_sc0``
     - 180.3
     - 141.6
     - 120.2
   * - ``gclk_sc1``
     - 180.0
     - 141.3
     - 119.9
   * - ``gclk_sc2``
     - 178.8
     - 140.5
     - 119.4
   * - ``gclk_sc3``
     - 179.0
     - 140.8
     - 119.6
   * - ``gclk_sc4``
     - 180.3
     - 141.5
     - 120.1
   * - ``gclk_sc5``
     - 179.8
     - 141.1
     - 119.7
   * - ``gclk_sc6``
     - 178.4
     - 140.1
     - 118.9
   * - ``gclk_sc7``
     - 178.6
     - 140.3
     - 119.2
   * - ``gclk_top``
     - 179.8
     - 141.1
     - 119.7

The spread at the nine gates is 1.9 ps at SS against the 15 ps budget, the
insertion delay 451.6 ps to the latest sink (a partition's SRAM) against
595 ps, and the skew across the hierarchy 83.5 ps at SS (71.6 ps at TT,
69.0 ps at FF) against 100 ps, from the project's clock check on fast9.

How the grade is made
~~~~~~~~~~~~~~~~~~~~~

The release's flow scripts take the threshold set (``FLOW_VTS``) and, through
the constraints, the period as inputs, with release 1.0's values as
defaults. ``fast.mk`` runs this Makefile again with the grade's build folder,
its constraints (generated from release 1.0's by ``constraints/grade.py``),
the partition's threshold sets and the top's sources from release 1.1's
patches (``make eco-src`` in the grade's folder). Each level is a fresh run
at 888 ps: synthesis, scan with 36 chains and a chain table from the new
netlists, floorplan with release 1.0's outlines and pin positions, power
grid, placement, the planned trunk and the trees below the gates, global
and detailed routing, the repair stages in both modes at SS and FF, fill,
the top's threshold swap of marker hold buffers (one stage at SS, one at
FF), and GDS with the grade's partition GDS in all eight places.

Release 1.3: an ECO-ready base with spare cells (variant ``spare``)
-------------------------------------------------------------------

Releases 1.0 and 1.1 hold no spare cell, so no later fix of the 1.0625 GHz
part can be made in metal only, and release 1.1 is an ECO repaired to
reduced margins. Release 1.3 rebuilds release 1.1's design at 941 ps, both
levels afresh, with spare cells designed into both levels, as the base for
new tape-outs of the 1.0625 GHz part. Function, model, testbench, ports,
registers, cycles, outlines and pin positions are release 1.1's, so the chip
takes the base in release 1.1's place. Its RTL also carries the AHB
crossing mend (below), which releases 1.0, 1.1 and 1.2 lack. Those releases
rebuild byte for byte at their tags.

What a metal-only fix must carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool is sized for a fix of up to about 40 gates and 8 flops over the
spine and the west strip, which is a few gates and one flop for each
subcarrier, as the two open rules of release 1.1 would need. Each new cell
should stand within one or two groups of its loads. A change of release
1.1's size (284 cells, 24 flops, 38 XOR and XNOR) is beyond any reasonable
pool and stays a placement ECO.

The spine and the west strip hold 19 groups (ten in the spine, eight in the
west strip and one beside the register file), that is 38 flops, 19 XOR2,
19 XNOR2 and 190 other gates. A fix of 40 gates and 8 flops spread evenly
over the eight subcarriers takes about 5 gates and one flop in each, and
each partition row (two subcarriers, 69 um tall) faces two or three spine
groups and two west strip groups, with 8 to 10 flops and 48 to 60 gates.
Such a fix thus uses a fifth to a quarter of the spares beside its loads,
and a subcarrier's gates and flop come from the one or two groups nearest
its logic.

Spare group
~~~~~~~~~~~

A group is 14 spare cells and their own two tie cells, all RVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inputs tied to
   * - SDFHx1 scan flop
     - 2
     - TIELOx1 (D, SI, SE and CLK)
   * - INVx2, BUFx4f, HB4xp67 (hold delay)
     - 2, 1, 1
     - TIELOx1
   * - XOR2x2, XNOR2x2
     - 1, 1
     - TIELOx1
   * - NAND2x1, NOR2x1
     - 2, 2
     - TIEHIx1
   * - AOI21x1, OAI21x1
     - 1, 1
     - TIEHIx1
   * - TIELOx1, TIEHIx1
     - 1, 1
     - outputs ``<group>_lo`` and ``<group>_hi``

The gates are x1 and larger, because synthesis keeps off the xp gates for
pin access and a metal fix needs that access most. The delay cell serves a
flop that a fix stitches into a chain. Each tie cell drives about half of
the group's 30 inputs (16 on the low tie, 14 on the high one), and every
output is open. A group is 16 cells, 7.61 um of row and 2.06 um2, in three
rows of 2.59, 2.43 and 2.59 um (48 sites wide) with the tie cells in the
middle row, so every tie wire stays inside a box of about 2.6 by 0.8 um.
Every spare instance is named ``spare_<region><index>_<role>`` (for
example ``spare_spine3_nand2_1``), and nothing else in the design starts
with ``spare_``. The plan first counted 18 cells a group (450 at the top,
108 in the partition) against a list of 16 cells whose area it gave as
2.06 um2. The list is what is built, so the top has 400 spare cells and the
partition 96.

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

The groups go where each level's own logic is, at points that the spare
stage finds from the floorplan by query (``flow/spares/``): the partitions'
columns give the spine and the strips, the placement regions give the port
register bands, the two-port SRAM gives the spine's keep-out, and the
placed register file cells give the two north groups. At each point the
stage takes the nearest spot where three whole rows are free of fixed
cells, blocks, regions and keep-outs.

.. list-table::
   :header-rows: 1

   * - Level, area
     - Groups
     - Points
   * - partition
     - 6
     - grid of two columns and three rows over the core (x at 25% and
       75%, y at 1/6, 1/2 and 5/6); the SRAM's halo is clear of all six
   * - top, spine
     - 10
     - evenly along the spine's length outside the SRAM's keep-out, 23 um
       apart, from the reset synchronizers at the south end to the AHB
       slave at the north end
   * - top, west strip
     - 8
     - 34.6 um apart, between the die edge and the port register band,
       beside the marker capture, slot table and command registers
   * - top, east strip
     - 5
     - 55.4 um apart, beside the carrier recovery registers
   * - top, north end
     - 2
     - at the register file's cells in the spine and in the east strip

The SRAM and its pin channel west of it are kept clear with 5.4 um above
and below. With only two rows, the group south of the SRAM stood at the
channel's south end and the top's global routes ended one track over on M3
there (run spare1, below). Every own standard cell lies within 35 um
(partition) or 40 um (top), Manhattan distance, of the nearest cell of a
complete group. On the base's final layouts (spare3) the farthest cell is
28.0 um from a group in the partition and 28.6 um at the top, a register of
the east outputs.

The groups take 12.3 um2 in the partition and 51.4 um2 at the top. The
partition's routed utilization is 57.9% against 58% (2,965 um2 of cells
and SRAM in 5,125 um2 of core, from 57.6% in release 1.0), and the top's
48.4% against 52% (spare3).

When they go in
~~~~~~~~~~~~~~~

The groups go in after scan stitching and detailed placement, before the
trunk and the trees, at fixed placement: a stage ``spares`` between the
stages ``place`` and ``clock`` in the base's make. Cells that stood in the
groups' rows are moved aside by the detailed placer, and no spare moves
after. Placed before scan, the spare flops would be stitched into the
chains, since the scan stage collects every scan flop. The gates, tie cells
and tie nets are kept from repair, sizing and buffer removal as they are
created. The flops stay free until the trees are built, because a protected
spare flop stops the tree builder, and each clock stage protects them right
after the tree. Their clock pins are on the low tie, so they are no sinks
of any tree. The project's clock and flat-timing checks leave out exactly
the instances named ``spare_`` (146 tied flops in the flat hierarchy), and
the spare check proves that those clock pins are on their group's low tie.
Sign-off flags none of the tied flops or open outputs, so its
configurations name no spare. The 36 chains and the scan shift test are
unchanged.

A metal-only fix that uses a group cuts the short wire from the tie cell to
each input that it takes, wires the cell's inputs and output to the design's
nets, and, for a flop, its clock to the nearest leaf of the tree and its
scan input and output into a chain, with the delay cell on the scan input
if the chain's hold asks for it. The base layers stay as they are.

Margins and thresholds
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's stage margins stand: 10 ps of setup and 10 ps of hold in the
partition's and the top's repair stages, 50 ps of hold at the partition's
SRAM and 20 ps at the top's. Release 1.1's reduced ECO margins do not carry
over, since the base is not an ECO. The partition keeps RVT and LVT, and
the top may use SLVT in repair, as in release 1.0.

Test clock of the AHB side
~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.2 one BUFx12f at the ``scan_clk`` pin drives the
278 um wire to the hclk mux's delay chain at the north edge, and sign-off's
extraction reads its 173 um M7 piece about 27 ps slower than the flow's,
because it lumps that piece's coupling at the load's end (release 1.2's run
record). The base puts a second BUFx12f on that wire halfway up, in the
spine, kept 5.4 um off the SRAM's south end like the groups, so that each
piece is about half as long. The AHB side's shift repair then uses the
release's hold uncertainty, with no register set given more.

Clock of the base
~~~~~~~~~~~~~~~~~

The trunk, gates and trees are built as in release 1.0, after the spares,
and the trunk's cells stand where release 1.0's do. On the base's routed top
(spare3) the gates' clock inputs are reached at these times, from the
project's clock check at each corner:

.. list-table:: Arrival at the gates' clock input on the base's routed top
   (spare3; ps, extracted wires, without derates)
   :header-rows: 1

   * - Gate
     - SS
     - TT
     - FF
   * - ``gclk_sc0``
     - 182.9
     - 143.4
     - 121.5
   * - ``gclk_sc1``
     - 183.8
     - 144.3
     - 122.5
   * - ``gclk_sc2``
     - 178.2
     - 140.1
     - 119.0
   * - ``gclk_sc3``
     - 178.4
     - 140.3
     - 119.2
   * - ``gclk_sc4``
     - 182.8
     - 143.3
     - 121.4
   * - ``gclk_sc5``
     - 183.5
     - 144.0
     - 122.2
   * - ``gclk_sc6``
     - 177.8
     - 139.7
     - 118.6
   * - ``gclk_sc7``
     - 177.9
     - 139.8
     - 118.7
   * - ``gclk_top``
     - 183.6
     - 144.1
     - 122.3

The spread is 5.9 ps at SS (4.6 at TT, 3.9 at FF) against the 15 ps budget
(release 1.0: 4.1 ps, spare2: 9.2 ps). The insertion delay is 454.3 ps to
the latest sink (a partition's SRAM) against 595 ps, and the skew across
the hierarchy 84.6 ps at SS (73.1 ps at TT, 71.7 ps at FF) against 100 ps.

The test clock's wire has two pieces, from the pin's buffer to the
repeater and from the repeater to the delay chain. Both extractions give
each piece about the same resistance (1,885 and 1,895 ohm, 1,917 and 1,923
ohm), and sign-off's again puts the coupling of each M7 piece (18.0 and
15.8 fF in all) at one of its ends:

.. list-table:: Elmore delay of the test clock's wire on the base's routed top (spare3; ps)
   :header-rows: 1

   * - Piece
     - Flow
     - Sign-off
   * - pin buffer to repeater
     - 23.5
     - 29.4
   * - repeater to delay chain
     - 21.0
     - 37.3
   * - whole wire
     - 44.5
     - 66.7

The gap is 22.2 ps, where it was 32.8 ps on the base's first top (spare2)
and 37.7 ps on release 1.2's single wire. With the release's hold
uncertainty and no register set given more, sign-off reads +20.4 ps of
shift hold at FF into the dsp ready synchronizer (the path that failed in
fast8) and +18.4 ps into the AHB slave's registers.

How the base is made
~~~~~~~~~~~~~~~~~~~~

``spare.mk`` runs this Makefile again with the base's build folder
``build/spare`` and the top's sources from release 1.1's patches. Each level
is a fresh run at 941 ps with release 1.0's constraints: synthesis, scan
with 36 chains, floorplan with release 1.0's outlines and pin positions,
power grid, placement, the spare groups, the planned trunk and the trees
below the gates, global and detailed routing, release 1.0's repair stages
in both modes at SS and FF, fill, and GDS with the base's partition GDS in
all eight places. Up to placement the partition's run is release 1.0's,
input for input, so CI's early check of the base's partition reads release
1.0's globally placed netlist, and the early check of the base's top reads
release 1.1's patched synthesis, which is the base's.

The top differs from release 1.0's flow in three places. The rows that the
taps leave in the two-port SRAM's pin channel are taken out, so that the
channel's M3 tracks serve the SRAM's pins and no hold or repair buffer
stands there. Global routing holds 15% of M5 for the detailed router in
place of 20%, since M5 carries no pins at the top. Where the routes still
overflow after the repairs on them, the cells around each gcell that is
over get a free site on either side and are legalized again, with the
registers and clock cells locked so that the tree keeps its skew, for up to
six rounds, and setup is then repaired on the routes. On the mended top
(spare3) two rounds took the overflow from 8 tracks to none.

AHB crossing
~~~~~~~~~~~~

The base's RTL has no reset on the words that one clock domain holds for
the other: the slave's request address, direction and write data, and the
register file's read data. Each is loaded before its qualifier rises and
held until the next transfer, so a reset of its own domain cannot change it
while the other side may still take it. In releases 1.0 to 1.2 a dsp reset
that fell while a read's acknowledge crossed ended the read OKAY with data
0, and an hclk reset just after a request rose cleared the words before the
dsp side copied them, so the request was performed as a read of address 0.
The bench run ``crossing_resets`` sweeps both cases (review table, DR-4).
