Integration notes
=================

``tracker_top`` is a hard block in ASAP7 that tracks the upstream timing and
frequency of eight subcarriers. It takes samples and burst markers from the
subcarrier demultiplexer on its west edge, returns delay and frequency
commands on the same edge, and sends lock and frequency to carrier recovery
on its east edge. Configuration comes over an AHB-Lite slave on the north
edge, and clocks, resets and test enter on the south edge. The block runs on
``dsp_clk`` at 1.0625 GHz (941 ps) and ``hclk`` at 400 MHz, and the chip
carries two instances, one for each group of eight subcarriers. What is seen
at the ports and registers is stated in Interface and behaviour.

Inside, eight copies of the partition ``tracker_sc`` stand in two columns of
four rows, with a spine of shared logic between the columns and a strip of
port registers along each long edge (Plan of the upstream tracker, section
Floorplan). The outline is 185.76 um wide and 278.10 um tall, with
partitions of 76.41 x 69.12 um, set from the routed areas in the plan,
section Outline from the routed areas. The positions and arrivals in these
notes are measured on the routed top of run46 (commit 812369b) with the
partition of run35 in all eight places.

Speed grades
------------

The grade has no current release. Release 1.2 carries the AHB crossing
fault of releases 1.0 to 1.2 (see Release 1.3 below), and the grade's top
built again with the mend is not yet signed off. Release 1.2 added the grade
``fast`` of release 1.1's design: ``dsp_clk``
and the gated clocks at 1.125 GHz (timed at 888 ps) for a 4.5 GBd
subcarrier, beside the 1.0625 GHz grade of releases 1.0 and 1.1. Both grades
have the same ports, registers, cycles, outlines (185.76 x 278.10 um at the
top, 76.41 x 69.12 um for the partition), pin positions and chip-level
pins, so the chip takes either in the same place. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Grade of releases 1.0 and 1.1
     - Grade ``fast`` (release 1.2)
   * - ``dsp_clk`` and gated clocks
     - 1.0625 GHz, 941 ps
     - 1.125 GHz, 888 ps
   * - Subcarrier symbol rate
     - 4.25 GBd
     - 4.5 GBd
   * - Neighbours' budgets at the ports
     - 425, 612, 470 and 1,000 ps
     - the same, absolute: the cut of the period is taken inside the block
   * - AHB crossing and reset bounds
     - 941 ps
     - 888 ps
   * - Timing views and netlists
     - release 1.0's partition, release 1.1's top
     - the grade's own, built afresh at 888 ps (``make fast``); the partition
       uses SLVT cells beside RVT and LVT
   * - Constraints
     - ``constraints/``
     - ``constraints/fast/``

The grade's power, drop and timing figures are in the README's targets
table and in runs/, each with the run that measured it.

Release 1.1 and its changes
---------------------------

Release 1.0 is commit ``394bf5f``. Release 1.1 is an ECO
on release 1.0's routed top (eco1): carrier recovery sees ``crx_lock`` only
for the leaf that is live and loaded on a subcarrier, and firmware reads
LOCK_LOST at offset 0x024 (Interface and behaviour, Lock indication of the
live leaf). The partition, its views and its GDS are release 1.0's, byte for
byte. For the chip, release 1.1 changes these things:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``crx_lock[s]``
     - lock of the leaf loaded in partition s
     - lock of the live leaf, 0 between bursts and until both the loaded
       word and the master values are the live leaf's; same port timing
       and budget, and in step with ``crx_freq``
   * - offset 0x024
     - reads 0, writes ignored
     - LOCK_LOST, write 1 to clear, cleared by a dsp reset only
   * - scan chain 33
     - 1,050 flops
     - 1,074 flops, as sent at ``scan_out[33]``; 18,020 scan flops in the
       block
   * - ports, pins, outline, power pins, clock trunk
     - as placed
     - unchanged
   * - cells of the top
     -
     - 286 added (24 flops), none moved, removed or resized, on 468 sites
       that fill gave up, in the west strip, the spine and the east strip
   * - wiring
     -
     - 2,290 nets routed again (286 new), with wires changed on every layer
       from M1 to M7; the chip's wiring over the block is not affected,
       since the LEF obstructs M1 to M7 in both releases
   * - utilization of the top outside the partitions
     - 48.6%
     - 49.1%
   * - workload power at TT, block
     - 130.3 mW
     - 130.3 mW (eco1's sign-off run)
   * - static IR drop of the top, VDD and VSS
     - 1.57%, 1.63%
     - 1.57%, 1.63% (eco1), so 1.92% and 1.99% with the partition, as before

The ECO is not metal-only: release 1.0 has no spare cells, so the new
cells change the base layers, and a chip that has taped out release 1.0's
masks needs all of them again. The new flops hang on existing leaf nets of
``gclk_top``'s tree and no clock buffer was added, so the trunk, the gates
and the arrivals in these notes stand. The top's timing views change with
the new paths and must be taken from release 1.1's hand-off.

Release 1.3, the ECO-ready base
-------------------------------

Release 1.3 is release 1.1's design rebuilt afresh at 941 ps at both levels,
with spare cells for metal-only fixes (Plan of the upstream tracker, section
Release 1.3), and with the AHB crossing mended. It takes release 1.1's place
in the chip: nothing changes at the pins. Releases 1.0 to 1.2 are withdrawn,
since their reset of the crossing's held words can end a read cut by a dsp
reset with OKAY and data 0, and perform a request cut by an hclk reset as a
read of address 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - ports, pins, outlines, power pins, function, registers and cycles
     - as released
     - unchanged, but for the AHB crossing (below)
   * - layout
     - release 1.0's layout with an ECO at the top
     - both levels built afresh with release 1.0's scripts and margins;
       every cell position, wire and timing view is new
   * - spare cells
     - none
     - 25 groups at the top (400 cells) and 6 in each partition (96 cells,
       768 in the block), each group 14 spare gates and flops with their own
       low and high tie cells, all named ``spare_``
   * - AHB crossing's held words (request address, direction and data,
       read data)
     - cleared by their own domain's reset
     - no reset (Interface and behaviour, AHB-Lite slave and crossings)
   * - test clock of the AHB side
     - one buffer drives the 278 um wire from ``scan_clk`` to the hclk mux
     - a second buffer halfway up, in the spine
   * - scan chains
     - 36 chains, 1,074 flops on chain 33
     - 36 chains from the new netlists (the chain table of the base's
       build); the spare flops are on no chain
   * - views
     - ``make handoff RELEASE=1.1``
     - ``make handoff`` (the default), from the base's own build

The spare flops' clock, data, scan input and scan enable are tied low, so
they never toggle, need no test pattern and are no clock sinks. Test
generation should take the netlist of the base's hand-off, whose spare flops
sit on no chain, and treat them as constant.

A metal-only fix on the base will be delivered as a new set of views from
its own release, with the same manifest, and will change only the metal
and via layers: the cells of the base, fill included, keep their places, so
a chip that has taped out the base's masks needs only the changed metal and
via masks again. Its sign-off compares the fixed layout with the base's and
fails on any moved or added base-layer cell.

Pins
----

Every signal pin sits on an edge, on M4 or M6 along the west and east edges
and on M5 or M7 along the north and south edges. The sign-off constraints
drive every input with a ``BUFx2_ASAP7_75t_R`` and load every output with
5 fF, and the chip's drivers and loads should stay within that.

.. list-table:: Pin groups (positions from run46)
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge
     - Layers
     - Order and place
   * - samples
     - ``smp_data``, ``smp_valid``
     - 2,056
     - west
     - M4 for subcarriers 0 to 3, M6 for 4 to 7
     - each bit at the height of its pin on the partition, inside the row
       span of its subcarrier, so the order follows the partition's sample
       face and not the bit index
   * - markers and commands
     - ``mrk_valid``, ``mrk_start``, ``mrk_leaf``, ``cmd_delay``,
       ``cmd_freq``
     - 456 (57 a subcarrier)
     - west
     - M4 and M6
     - inside the row span of its subcarrier, in the order that the pin
       placer chose
   * - carrier recovery
     - ``crx_lock``, ``crx_freq``
     - 160 (20 a subcarrier)
     - east
     - M4 and M6
     - inside the row span of its subcarrier
   * - AHB
     - ``ahb_*``, ``hclk``, ``hclk_rst_n``
     - 88
     - north
     - M5 and M7
     - above the spine, x = 90.1 to 98.9 um, except the unread inputs
       ``ahb_htrans[0]`` and ``ahb_hwdata[31:28]`` at the corners
   * - clock, reset and test control
     - ``dsp_clk``, ``dsp_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``
     - 5
     - south
     - M5 (``test_mode`` M7)
     - below the spine, x = 90.2 to 93.9 um, ``dsp_clk`` below the
       spine's middle (x = 93.76 um)
   * - scan chains
     - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 72
     - south
     - M5 and M7
     - below the spine, x = 86.7 to 100.8 um, except ``scan_in[35:32]``
       at the south-west corner (x = 0.73 to 1.02 um)

Subcarrier s belongs to partition ``u_sc<s>``, which stands in row s mod 4,
in the west column for s below 4 and in the east column otherwise. Its
marker and command pins, and its east outputs, must stay inside the span of
that row. Its marker capture and command output registers stand in the west
strip beside the row, and a pin outside the span would add a run along the
edge to paths that have under 300 ps inside the block. The floorplan script
holds the pins there, and the chip should bring each subcarrier's wires in
at the same height.

.. list-table:: Row spans in run46 (y from the die's south edge)
   :header-rows: 1

   * - Row
     - Subcarriers
     - y (um)
   * - 0
     - 0, 4
     - 0.58 to 69.70
   * - 1
     - 1, 5
     - 69.79 to 138.91
   * - 2
     - 2, 6
     - 139.01 to 208.13
   * - 3
     - 3, 7
     - 208.22 to 277.34

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Root
   * - ``dsp_clk``
     - south edge below the spine's middle, on M5 (x = 93.76 um in run46)
     - 1.0625 GHz
     - ``u_clock_trunk.u_dsp_mux``, then a trunk to nine regional gates
       (``gclk_sc0`` to ``gclk_sc7`` and ``gclk_top``)
   * - ``hclk``
     - north edge, on M5 (x = 93.90 um in run46)
     - 400 MHz, asynchronous to ``dsp_clk``
     - ``u_clock_trunk.u_hclk_mux``, then a small tree
   * - ``scan_clk``
     - south edge, on M7 (x = 93.90 um in run46)
     - 100 MHz, shift only
     - both muxes with ``test_mode`` at 1

Each root mux is an inverter and an AO22 from the kit, with each clock on one
input, and ``test_mode`` is its select. The ``dsp_clk`` mux stands at the
clock pin and the ``hclk`` mux by the AHB pins. ``scan_clk`` reaches the
``hclk`` mux over 278 um through a BUFx12f at the pin and twelve BUFx2 cells,
which bring the hclk registers' test clock close to the dsp side's.

.. list-table:: Root muxes
   :header-rows: 1

   * - Mux
     - Cells
     - Place in run46 (um)
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - ``u_clock_trunk.u_dsp_mux``
     - INVx1 and AO22x2
     - 93.47, 0.54
     - ``dsp_clk``
     - ``scan_clk``
   * - ``u_clock_trunk.u_hclk_mux``
     - INVx1 and AO22x2
     - 93.64, 266.22
     - ``hclk``
     - ``scan_clk``

Outside shift, ``scan_clk`` must be held low. In shift, ``dsp_clk`` and
``hclk`` must be held low, as the constraints of each mode assume.

Neighbour clock alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pins. The chip must clock the demultiplexer's
and carrier recovery's interface registers at the mean arrival of
``gclk_top``, the AHB fabric's at that of ``hclk``, and the tester strobes in
shift at that of ``scan_clk``. Each figure below is the time from the edge at
the clock pin to the mean arrival, on extracted wires, with the clock pin
driven by a ``BUFx2_ASAP7_75t_R`` as the constraints drive it.

.. list-table:: Mean clock arrival at the port registers (ps, run46, from the
   headers that ``make handoff`` writes into the SDC files)
   :header-rows: 1

   * - Clock
     - Pin
     - Ports counted from it
     - SS
     - TT
     - FF
   * - ``gclk_top``
     - ``dsp_clk``
     - ``smp_``, ``mrk_``, ``cmd_``, ``crx_``, chains 0 to 34 in ``func``
     - 412.8
     - 316.5
     - 263.2
   * - ``hclk``
     - ``hclk``
     - ``ahb_``, chain 35 in ``func``
     - 112.8
     - 81.2
     - 63.7
   * - ``scan_clk``
     - ``scan_clk``
     - every data port in ``shift``
     - 424.4
     - 323.9
     - 267.9

A neighbour clocked away from this arrival takes the difference out of its
own side of the budget. For example, if the demultiplexer's register that
drives ``smp_data`` is clocked 20 ps before our mean arrival at SS (392.8 ps
after the edge at our ``dsp_clk`` pin), it has 445 ps for setup instead of
425 ps, and its minimum delay to our pin must be 20 ps to keep the 0 ps hold
point. A register that captures ``cmd_delay`` clocked 20 ps early
loses 20 ps of the 612 ps for setup and gains it for hold.

.. list-table:: Port budgets outside the block, from the aligned clock
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Maximum
     - Minimum
   * - ``smp_data``, ``smp_valid``
     - in
     - ``gclk_top``
     - 425 ps
     - 0
   * - ``mrk_valid``, ``mrk_start``, ``mrk_leaf``
     - in
     - ``gclk_top``
     - 612 ps
     - 0
   * - ``cmd_delay``, ``cmd_freq``
     - out
     - ``gclk_top``
     - 612 ps
     - 0
   * - ``crx_lock``, ``crx_freq``
     - out
     - ``gclk_top``
     - 470 ps
     - 0
   * - ``ahb_*``
     - in and out
     - ``hclk``
     - 1.0 ns
     - 0
   * - ``scan_in``, ``scan_out`` in ``func``
     - in, out
     - ``gclk_top`` (chain 35 ``hclk``)
     - 300 ps
     - 0

The marker and command budgets leave under 300 ps inside the block, and the
demultiplexer's fixed loop latency leaves no register on its side of the
edge. The split of each path inside the block is in the plan, section Port
budgets. A west-edge sample reaches the command that it causes within 21
cycles from port to port, against the 22 that the nested loops allow, and
functional outputs are registered.

Resets
------

Both resets are active low and asynchronous at the pins. Each must be held
low for at least four cycles of its own clock with both clocks running. Each
passes a two-flop synchronizer on its own clock, which asserts at once and
releases on the clock. The dsp synchronizer's output is registered once more
for the top and once beside each partition, so the top and all eight
partitions leave reset at the same edge. Either reset may be asserted
alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Leaves reset at
     - A reset of this domain alone
     - First access after it
   * - ``dsp_rst_n``
     - south, M5
     - the third rising edge of ``dsp_clk`` after the pin rises, which begins
       cycle 0
     - returns the top's dsp logic and every partition, configuration
       included, to reset values and opens every partition's clock gate.
       SRAM contents are kept but every leaf's valid flag clears. Samples
       and markers are ignored, commands and east outputs are held at 0, and
       from within four ``hclk`` cycles the AHB slave answers every NONSEQ
       or SEQ transfer with ERROR.
     - a marker or sample in cycle 0 is accepted like any other. AHB
       transfers get ERROR until the slave sees the dsp side ready, which
       rises eight dsp cycles after cycle 0 and crosses a two-flop
       synchronizer on ``hclk``. In the top testbench (``+test=ahb``, RTL)
       the first transfer answered OKAY started in cycle 14.
   * - ``hclk_rst_n``
     - north, M7
     - the second rising edge of ``hclk`` after the pin rises
     - restarts the AHB slave and its handshake. The configuration is kept
       and tracking goes on. A request in flight is performed once or not at
       all, never replayed. While in reset the slave looks idle
       (``ahb_hreadyout`` high, ``ahb_hresp`` low).
     - a transfer whose address phase is in the cycle that begins at that
       edge is accepted. Its data phase waits until the slave's
       synchronizers have settled, three ``hclk`` cycles, and the dsp side
       has seen it ready, and then ends with OKAY.

A transfer waiting when a dsp reset begins can end with ERROR or with OKAY,
and its write may have been performed either way. The resets are timed
only to the clear of their synchronizers, with one ``dsp_clk`` period for the
wire, and need no relation to either clock. In shift ``test_mode`` holds the
synchronizers' clear inactive, so the reset pins have no effect there. The
full statement is in Interface and behaviour, sections Resets and AHB-Lite
slave and crossings.

Configuration
-------------

The AHB slave decodes a 4 KB window (``ahb_haddr[11:0]``) and takes 32-bit
word transfers only. Any other size, or an address with ``ahb_haddr[1:0]``
not zero, ends with a two-cycle ERROR, and IDLE and BUSY get a zero-wait
OKAY. The registers live in the dsp domain, so every other transfer waits
with ``ahb_hreadyout`` low while it crosses to ``dsp_clk`` and back. A
subcarrier is switched off and on through its bit in ``SC_ENABLE``. While
``SC_STATE`` does not show it ON its markers are ignored, so the
demultiplexer should send it bursts only once it reads ON again. Its command
holds once the samples already in the partition have drained (Interface and
behaviour, section Clock gating and configuration of subcarriers). The
register map is in Interface and behaviour, section Registers.

Scan and test
-------------

Both levels have full scan with 36 chains. Chains 4s to 4s+3 belong to
partition s and chains 32 to 35 to the top, where chain 35 holds the hclk
side of the AHB slave alone so that no chain crosses from one clock tree to
another. The scan flops (SDFH) pass QN on, so a chain gives back each bit
inverted once per flop. A chain of odd length returns its bits inverted and
one of even length returns them as sent.

.. list-table:: Chains (partition run35, top run46 and eco1)
   :header-rows: 1

   * - Chains
     - Ports
     - Flops each
     - Clock tree in shift
     - Bit at ``scan_out``
   * - 4s, 4s+1, 4s+2 (s = 0 to 7)
     - ``scan_in[4s+c]``, ``scan_out[4s+c]``
     - 461
     - partition s, through its regional gate
     - inverted
   * - 4s+3
     - as above
     - 462
     - partition s, through its regional gate
     - as sent
   * - 32, and 33 in release 1.0
     - ``scan_in[32]``, ``scan_out[32]`` and so on
     - 1,050
     - ``gclk_top``
     - as sent
   * - 33 in release 1.1
     - ``scan_in[33]``, ``scan_out[33]``
     - 1,074 (release 1.1 adds 24 flops)
     - ``gclk_top``
     - as sent
   * - 34
     - ``scan_in[34]``, ``scan_out[34]``
     - 1,051
     - ``gclk_top``
     - inverted
   * - 35
     - ``scan_in[35]``, ``scan_out[35]``
     - 85
     - ``hclk`` root
     - inverted

The block holds 17,996 scan flops in release 1.0 (8 x 1,845 in the
partitions and 3,236 in the top) and 18,020 in release 1.1. The longest
chain takes 1,051 shifts in release 1.0 and 1,074 in release 1.1, 10.7 us at
100 MHz. The
nine SRAMs and the four reset synchronizer flops are outside the chains,
and the block has no memory self-test.

.. list-table:: Test control at the ports
   :header-rows: 1

   * - Port
     - In ``func``
     - In ``shift``
     - Timing
   * - ``test_mode``
     - 0
     - 1, selects ``scan_clk`` at both roots and holds the reset
       synchronizers' clear inactive
     - static, set before the first shift and held for the whole test
   * - ``scan_en``
     - 0, and every ``scan_out`` is held at 0 by a gate with it
     - 1, shifts the chains and holds every clock gate open
     - held by case analysis in both modes, so not timed at the port.
       Change it with ``scan_clk`` low and a whole ``scan_clk`` period
       before the next rising edge.
   * - ``scan_in``, ``scan_out``
     - 300 ps outside, from the mean arrival of ``gclk_top`` (chain 35
       ``hclk``)
     - 4.0 ns outside on each side of the block edge, from the mean arrival
       of ``scan_clk``, in a 10 ns period
     - minimum 0 in both modes

Only shift is timed. Capture cycles with ``scan_en`` low run the functional
paths on ``scan_clk`` and are not a separately constrained mode. Every other
data port is also constrained with 4.0 ns on each side in shift.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
the top's M7 straps, 19 for each net, 0.544 um wide at a pitch of 10.8 um,
running the full height of the die. The chip's grid must reach every strap
from M8.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layers
     - Supply pins
   * - partition
     - M1 and M2 rails on the rows, M3 straps over the rails (0.09 um at
       10.8 um), M5 straps (0.12 um at 5.4 um) that also reach the SRAM's M4
       pins
     - M5 straps
   * - top
     - rails and M5 straps (0.12 um at 5.4 um) in the spine and strips, M6
       straps across the die joining the partitions' M5 (0.288 um at
       5.4 um), M7 straps (0.544 um at 10.8 um)
     - M7 straps

The specification allows 3% of static drop per rail. Because the drops of
the two levels add, the partition takes 1.0% from its M5 pins to its cells
and SRAM, and the top 2.0% from its M7 pins to the partitions' M5 and its own
cells. Sign-off feeds each rail over all of its M7 pins, so the drop in the
chip's grid up to those pins is outside this budget.

.. list-table:: Static IR drop at the workload's power, each SRAM at 1.2 mW
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - partition
     - 1.0%
     - 0.35% on ``VDD`` (2.4 mV), 0.36% on ``VSS``
     - run35
   * - top
     - 2.0%
     - 1.57% on ``VDD``, 1.63% on ``VSS``
     - run46
   * - both, added
     - 3%
     - 1.92% on ``VDD``, 1.99% on ``VSS``
     -

Power is sign-off's, at TT on the final netlists with extracted wires, from
the activity of each level's workload run at 941 ps. The top's figure counts
each partition with the power of its own sign-off run.

.. list-table:: Workload power at TT
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - each partition, with its SRAM
     - 13.5 mW
     - run35
   * - eight partitions
     - 108.1 mW
     - run35
   * - the top's own logic, with its SRAM
     - 22.1 mW
     - run46, less the partitions
   * - block
     - 130.3 mW
     - run46
   * - nine SRAMs, included above
     - 10.8 mW (1.2 mW each)
     - taken, not analysed

The figures of run35 and run46 come from the sign-off runs of the closing
``make signoff`` run (commit c6e95df), whose layouts are those of these two
runs. Release 1.1's top (eco1) has the same power and drop to the figure
above: its 286 cells add 42.5 um2 of cell area, and the workload power of
the top's own logic moves by less than 0.05 mW. The release 1.0 run (``make signoff`` and ``make handoff`` at commit
394bf5f) rebuilt the same layouts, byte for byte, and its sign-off runs gave
the same figures.

The speed grade ``fast`` (release 1.2's candidate) runs its workload at
888 ps in its own sign-off runs, whose design files give the main clock
that period (DR-22). Its partition is run fast2's layout, rebuilt at commit
``ca1dbf3``, and its top is run fast9's.

.. list-table:: Grade ``fast``: workload power at TT and static IR drop
   :header-rows: 1

   * - Part
     - Grade ``fast`` (888 ps)
     - Releases 1.0 and 1.1 (941 ps)
   * - each partition, with its SRAM
     - 14.3 mW
     - 13.5 mW
   * - block
     - 137.7 mW
     - 130.3 mW
   * - partition's drop, VDD and VSS
     - 0.33%, 0.34%
     - 0.35%, 0.36%
   * - top's drop, VDD and VSS
     - 1.65%, 1.71%
     - 1.57%, 1.63%
   * - both levels, added
     - 1.98%, 2.05% (3% allowed)
     - 1.92%, 1.99%

Hand-off views
--------------

``make handoff`` builds the views from the final databases of both levels,
with a manifest that names the level, view, corner
or mode, run and commit of each file. It stops and names the input when a
database or view is missing, and it stops when the partition's timing views
carry no arc at ``scan_out``.

``make handoff`` builds release 1.3's views, from the base's final
databases into ``build/spare/handoff/``; ``make handoff RELEASE=1.1`` (or
``1.0``) builds those of the earlier releases into ``build/handoff/``.
``make fast-handoff`` builds the same views of the speed grade ``fast``
from the grade's own final databases into ``build/fast/handoff/``. Its
manifest's first line names release 1.2, the grade and the ``dsp_clk``
period of 888 ps, where release 1.1's names the 1.0625 GHz grade and
941 ps, so the two sets cannot be taken for each other.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - database and DEF
     - ``tracker_top.odb``, ``.def``, ``tracker_sc.odb``, ``.def``
     - the final databases of both levels
   * - GDS
     - ``tracker_top.gds``, ``tracker_sc.gds``
     - the top with the partition's GDS in all eight places, and the
       partition alone
   * - LEF
     - ``tracker_top.lef``, ``tracker_sc.lef``
     - abstracts with pins, obstructions over the whole outline on every
       routing layer in use (M1 to M7 at the top, M1 to M5 in the partition)
       and supply pins (M7 at the top, M5 in the partition)
   * - Liberty
     - ``tracker_top_{slow,typical,fast}.lib``, ``tracker_sc_*.lib``
     - timing models at SS, TT and FF in ``func``, each written in a session
       of its own corner, the top's on the partition's views
   * - netlist
     - ``tracker_top.v``, ``tracker_sc.v``
     - final netlists with the scan chains stitched and the trunk cells in
       place. The top instantiates ``tracker_sc`` eight times, and the
       partition's netlist defines it.
   * - SPEF
     - ``tracker_top_*.spef``, ``tracker_sc_*.spef``
     - parasitics at each corner that sign-off extracts, SS, TT and FF
   * - SDC
     - ``tracker_top.sdc``, ``tracker_top_shift.sdc`` and the partition's
     - the committed constraints of both modes, headed by the mean clock
       arrivals that the neighbours must be aligned to (see Clocks)

The corners are the ASAP7 libraries' SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C). ASAP7 has one set of extraction rules,
so the three SPEF files of a level carry the same resistances and
capacitances. The LEF obstructs every routing layer in use over the whole
outline, so chip wiring over the block must stay on M8 and above.

Estimates
---------

These figures rest on typical-only SRAM views or on abstracts, and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - timing through either SRAM, at every level and corner, and the
       Liberty models of both levels
     - ``fakeram7_128x64`` and ``fakeregfile_128x64`` have a typical view
       only, used at every corner with a 10% derate. Each model's header
       comment and ``comment`` attribute say so.
   * - the top's slack, its timing model and the mean arrivals above
     - the partitions' timing views, written from the routed partition.
       Paths inside a partition are timed there and not at the top, and the
       mean arrival counts only the top's own registers.
   * - power and IR drop of the SRAMs
     - 1.2 mW taken for each SRAM, with no power model
   * - the partitions' share of the top's power and drop
     - each partition's own workload run, not the top's activity
   * - SRAM layout
     - the kit's SRAMs have no layout, so each stands in the GDS as an empty
       cell, and the chip must merge the real macro's layout
