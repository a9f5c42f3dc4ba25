Integration notes
=================

``tracker_top`` is a hard block in ASAP7 that tracks the upstream timing and
frequency of eight subcarriers. It takes samples and burst markers from the
subcarrier demultiplexer on its west edge, returns delay and frequency
commands on the same edge, and sends lock and frequency to carrier recovery
on its east edge. The chip carries two instances, one for each group of eight
subcarriers. The block runs on ``dsp_clk`` at 1.0625 GHz, with an AHB-Lite
slave on ``hclk`` for configuration. What is seen at the ports and registers
is stated in the interface specification.

Placement of the block
----------------------

The outline is 208 um wide and 312 um tall. It is an estimate until RTL
freeze, when it is re-derived from measured areas. The views describe the
block as drawn, with its long edge west.

.. list-table:: Pin faces
   :header-rows: 1

   * - Edge
     - Faces
     - Ports
   * - west
     - subcarrier demultiplexer
     - ``smp_``, ``mrk_``, ``cmd_`` (2,512 pins)
   * - east
     - carrier recovery
     - ``crx_`` (160 pins)
   * - north
     - AHB fabric
     - ``ahb_``, ``hclk``, ``hclk_rst_n`` (88 pins)
   * - south
     - DSP PLL and test
     - ``dsp_clk`` at the centre (x = 104 um), ``dsp_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (77 pins)

The exact pin positions are in the LEF. The block uses M1 to M7 over its whole outline, so chip wiring over it must stay
on M8 and above. A mirrored placement changes nothing inside the block, but
the chip must then reach the mirrored pin positions with the same budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and use
   * - ``dsp_clk``
     - 1.0625 GHz
     - DSP PLL, main clock of the block
   * - ``hclk``
     - 400 MHz
     - AHB fabric, asynchronous to ``dsp_clk``
   * - ``scan_clk``
     - 100 MHz
     - tester, scan shift only, with ``test_mode`` at 1

Inside the block ``dsp_clk`` reaches each flop and SRAM through a trunk and
nine regional gates, in about 520 ps (budget) against a limit of 595 ps. The
port budgets below are measured from the mean clock arrival at the block's
port registers, not from the clock pin. Our constraints model each
neighbour's clock as a virtual clock with that latency. The chip must
therefore clock the demultiplexer's and carrier recovery's interface
registers at the same time as our port registers, and the AHB fabric's
registers at the same time as our ``hclk`` port registers. Any offset between
the two comes out of the outside budget, for setup in one direction and for
hold in the other. The measured mean and spread of the arrival at each group
of port registers are delivered with the trunk plan after routing.

.. list-table:: Port budgets outside the block, from the aligned clock
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum delay outside
     - Minimum delay outside
   * - ``smp_data``, ``smp_valid``
     - in
     - 425 ps
     - 0
   * - ``mrk_valid``, ``mrk_start``, ``mrk_leaf``
     - in
     - 612 ps
     - 0
   * - ``cmd_delay``, ``cmd_freq``
     - out
     - 612 ps
     - 0
   * - ``crx_lock``, ``crx_freq``
     - out
     - 470 ps
     - 0
   * - ``ahb_*``
     - in and out
     - 1.0 ns on ``hclk``
     - 0

The marker and command budgets leave under 300 ps inside the block, and the
demultiplexer's fixed loop latency leaves no room for a register on its side
of the edge. The split of each path
inside the block is in the plan, section Port budgets.

Samples, markers and commands
-----------------------------

Subcarrier s takes 256 bits of ``smp_data`` and one bit of ``smp_valid`` per
cycle, and its marker on ``mrk_valid[s]``, ``mrk_start[s]`` and the 7-bit
leaf ID in ``mrk_leaf``. A burst starts with a start marker in the cycle of
its first sample and ends with an end marker in the cycle after its last
sample. A start marker on a subcarrier that still carries a burst ends that
burst and starts the new one in the same cycle, which keeps the subcarrier
busy without a gap. The bit layout and the arithmetic are in the interface
specification, sections Top ports and Partition datapath.

The commands of subcarrier s are ``cmd_delay`` and ``cmd_freq`` (24 bits
each), and the east outputs are ``crx_lock[s]`` and ``crx_freq`` (19 bits,
the upper bits of the frequency command). All are registered. The example
below shows a burst of leaf L that starts on subcarrier s in cycle 0, counted
at the pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - At the pins
   * - 0
     - start marker for L with the first sample of its burst
   * - 6 to 13
     - first command that carries L's restored master state, depending on
       the slot that L is given
   * - 10
     - first command that carries L's differential state, updated by the
       sample of cycle 0
   * - 14 to 21
     - first command that carries the master loop's response to the sample
       of cycle 0, depending on the slot alignment

A west-edge sample thus reaches its command within 21 cycles, inside the
22-cycle bound of the nested loops. A burst shorter than five cycles that is
followed at once by another start is superseded. Its samples are counted, but
it updates no loop state. An idle subcarrier keeps its last command.

A subcarrier is switched off and on through its bit in ``SC_ENABLE``. While
it is not in the ON state, which ``SC_STATE`` shows, its markers are ignored
and its commands hold, so the demultiplexer should send it bursts only once
it reads ON again.

AHB interface
-------------

The slave decodes a 4 KB window (``ahb_haddr[11:0]``) and takes 32-bit word
transfers only. A transfer of another size or with ``ahb_haddr[1:0]`` not zero
ends with a two-cycle ERROR response. IDLE and BUSY get a zero-wait OKAY. The
registers live in the dsp domain, so any other transfer waits with
``ahb_hreadyout`` low while it crosses to ``dsp_clk`` and back. The number of
wait states depends on the phase of the two clocks and will be recorded after
the first run of the AHB test. The register map is in the interface
specification, section Registers.

Resets
------

``dsp_rst_n`` resets the dsp domain, with the partitions and the
configuration, and ``hclk_rst_n`` resets the AHB slave. Both are active low,
asserted asynchronously and released through synchronizers inside the block.
Each may be asserted alone. Hold each reset low for at least four ``hclk``
cycles (10 ns) with both clocks running, so that the reset reaches all
partitions and the other domain sees it through its synchronizer.

The dsp logic leaves reset at the third rising edge of ``dsp_clk`` after
``dsp_rst_n`` rises, and a marker or sample in the cycle that begins there is
accepted like any other. While the dsp domain is in reset, samples and
markers are ignored, commands and east outputs are held at zero, and AHB
transfers end with ERROR. The slave sees the end of a dsp reset through its
synchronizer, up to three ``hclk`` cycles later.

The release of ``hclk_rst_n`` passes a two-flop synchronizer, so the AHB
slave leaves reset at the second or third rising edge of ``hclk`` after the
pin rises. Until then it answers as an idle slave and performs nothing, and
the fabric must start no transfer to the block before the third edge. A
reset of ``hclk`` alone keeps the configuration.

Test mode and scan
------------------

``test_mode`` is static. It is 0 in use and 1 for scan, where it selects
``scan_clk`` at both clock roots and holds the reset synchronizers inactive.
``scan_en`` is the shift enable and also opens the clock gates. The block
has 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``, shifted at up to
100 MHz. Chains 4s to 4s+3 belong to partition s, chains 32 to 35 to the
top. Each partition's chains hold 461, 461, 461 and 462 flops. The top's
chain lengths will be delivered after its scan insertion.

The tester drives and strobes the scan ports with 4.0 ns on each side of the
block's edge in a 10 ns ``scan_clk`` period, measured like the functional
budgets from the mean clock arrival at the port registers. Only the shift
mode is timed. Capture cycles with ``scan_en`` low run the
functional paths on ``scan_clk`` and are not a separately constrained mode.
The nine SRAMs are outside the chains, and the block has no memory
self-test.

Power supplies
--------------

The block has one supply domain, ``VDD`` and ``VSS``, with its supply pins on
the M7 straps. Timing is signed off at SS (0.63 V, 100 C) and, for hold, also
at FF. The block holds its static drop within 3% per rail from its M7 pins,
shared as 1.0% in the partitions and 2.0% in the top, with each SRAM taken at
1.2 mW. The drop in the chip's grid up to those pins is outside this budget. The
block's power will be recorded after the first power analysis on the
workload's activity.

Hand-off views
--------------

The build makes these views from the routed databases of both levels. The
block's views need the routed top, which does not exist yet, so none of them
has been made. The partition's views, listed after them, are already build
products of its routed database.

.. list-table:: Views of the block
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - merged layout of ``tracker_top`` with its eight partitions
   * - LEF
     - outline, pins on their faces, obstruction on M1 to M7, supply pins
       on M7
   * - Liberty
     - timing model of ``tracker_top`` in ``func``, at SS and FF
   * - netlist
     - routed Verilog netlist, with ``tracker_sc`` as a separate module
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - one file per mode (``func`` and ``shift``), with the virtual clocks
       that carry the port budgets
   * - trunk plan
     - gate latencies and the arrival at the port registers, measured on the
       routed design

.. list-table:: Views of the partition ``tracker_sc``
   :header-rows: 1

   * - View
     - Contents
     - Made by
   * - GDS
     - merged layout, written without time stamps
     - ``make signoff-sc``
   * - netlist
     - routed Verilog netlist
     - ``make signoff-sc``
   * - SPEF
     - parasitics extracted from the routed layout, one file with one rule
       set for every corner
     - ``make signoff-sc``
   * - LEF
     - outline, pins, obstruction on the layers in use
     - ``make views-sc``
   * - Liberty
     - timing model in ``func`` on extracted wires, one file each at SS, TT
       and FF
     - ``make views-sc``
