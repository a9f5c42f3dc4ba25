Top scan chains
===============

Run10 stitches the top's own scan flops into chains 32 to 35 and shifts
every chain of the placed top (``make scan-top place-top scan-shift-top``).
The top stage runs between global and detailed placement, on the same script
as the partition's, with the top's settings in a file of their own. The
partitions are read from their placed abstract, and the input was the same
globally placed database as in run9.

Chains
------

The 3,162 scan flops of the top fall into two clock trees. The 3,077 on
``gclk_top`` fill chains 32 to 34, and the 85 of the AHB slave on the hclk
root fill chain 35 alone. No chain passes from one tree to the other, so no
lockup latch is needed, and the stage stops if a chain's flops do not share
one clock root. With all flops in one group it stopped at chain 33, which
then took the hclk flops as well. The registers behind the eight partition
gates are all inside the partitions. The four flops of the two reset
synchronizers keep their asynchronous clear, so they are plain flops off
the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 32
     - gclk_top
     - 1,025
     - ``u_cmd_builder.sum_delay[2]``
     - ``u_cmd_builder.cmd_freq[112]``
   * - 33
     - gclk_top
     - 1,027
     - ``u_master_loop.word_valid[87]``
     - ``u_master_loop.word_valid[100]``
   * - 34
     - gclk_top
     - 1,025
     - ``u_master_loop.word_valid[82]``
     - ``u_err_combiner.acc_freq[0][13]``
   * - 35
     - hclk
     - 85
     - ``u_ahb_regs.u_slave.req_wdata[1]``
     - ``u_ahb_regs.u_slave.ahb_hrdata[4]``

The scan ports are on the south edge, so each clock's flops are cut into
vertical bands of equal count (west, middle and east for ``gclk_top``), and
each band is walked up and down over four strips, so that the chain starts
and ends on the south edge. The partition's ports face west, and its bands
stay horizontal as before.

Each of the four ``sync_cell`` instances has its second stage moved to
follow its first on the chain, so the first stage drives only its own second
stage in either mode, and no chain ends on a first stage. One second stage
came over from chain 34 to chain 33 in this way, so chain 33 holds 1,027
flops and chain 34 1,025.

As in the partition, each chain input has a port buffer, and each output
passes an AND gate with ``scan_en`` to the port buffer that held the RTL's
tie, so ``scan_out[35:32]`` stay low in functional mode. The ``scan_en``
tree is built again by location over its 3,183 pins (3,162 flops, the nine
clock gates' SE pins, the eight partitions and the four output gates). It
has 100 leaf buffers, 9 branches and one root, three levels with a fanout of
at most 32. The stage stops unless every clock gate's SE is on that tree.

The script change leaves the partition's result alone. Its scan stage, run
again with the new script, wrote a database, DEF, netlist and chain list
identical byte for byte to run8's, so only its scan stamp changes.

Shift
-----

``make scan-shift-top`` simulates the placed top netlist with the placed
partition netlist in all eight slots, with the kit's cell models and no
delays. ``test_mode`` puts ``scan_clk`` on both clock roots and ``scan_en``
holds every gate open. The bench shifts 2,054 random bits into all 36
chains and compares each ``scan_out`` with its input one chain length
earlier, inverted once per flop.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains checked
     - Bits checked
     - Bits wrong
     - Result
   * - placed netlist
     - 36
     - 56,058
     - 0
     - pass
   * - ``SCAN_BREAK=1500`` (SI of ``u_cmd_builder.sum_freq[141]`` tied low)
     - 36
     - 56,058
     - 487, all on chain 33
     - fail
   * - ``SCAN_BREAK=314`` (SI of ``u_ack_sync.q`` tied low)
     - 36
     - 56,058
     - 1,014, all on chain 35
     - fail

The simulator prints its warnings after the bench's last line on the top
netlist, so the script now takes the simulator's exit status and the
bench's ``SCAN PASS`` line, where it read only the last line before. The
partition's shift still passes, and still fails with ``SCAN_BREAK=700``.

Placement
---------

The stage adds 4 port buffers, 4 output gates and the 110 buffers of the
enable tree, and its repair put 70 buffers on the new chain and port nets. From the
same globally placed database, the placed and globally routed top compare
with the flow without the stage (run9) as follows. Area is the top's own
cells, as in the table of runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan stitched
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cell area (um2)
   * - placed
     - no
     - -22.8
     - -159.7
     - not read
     - not read
     - 4,392
   * - placed
     - yes
     - -25.0
     - -630.9
     - not read
     - not read
     - 4,394
   * - global route
     - no
     - -110.3
     - -16,079
     - +41.1
     - 323
     - 4,465
   * - global route
     - yes
     - -119.8
     - -17,999
     - +32.1
     - 237
     - 4,394

The worst paths are the same slot table paths as before (``slot_leaf``,
``leaf_slot``), with ``cmd_builder`` sums and ``write_word`` now among the
78 placed endpoints that miss. No scan path is timed, since ``scan_en`` is
held at 0 in the flow's constraints, but the chain wires add load to each
flop's output and the setup repair lands differently.

The top's clock stage, in the state it had during this run, ran to the end
on the stitched placement (``make clock-top``), with -52.5 ps of setup and
-38.1 ps of hold left on estimated wires. The shift passes on its netlist
too (``TOP_SCAN_NETLIST``), with the tree and hold buffers in.

Shift timing
------------

The flow times functional mode only. Read with the shift constraints on the
clock stage's database (estimated wires, slow and fast corners in one
session, so only a first reading), every link inside a chain meets hold,
the closest by 0.1 ps. The first flops of three chains miss. Their data
come from ``scan_in``, whose minimum input delay is 0 from the mean clock
arrival, through the port buffer and a repair buffer alone, and the worst
of them is clocked 144 ps after that mean at SS.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold slack (ps)
   * - ``u_master_loop.word_valid[87]/SI`` (chain 33)
     - -78.7
   * - ``u_cmd_builder.sum_delay[2]/SI`` (chain 32)
     - -5.9
   * - ``u_master_loop.word_valid[82]/SI`` (chain 34)
     - -0.2

The same reading shows 344 D pins that miss hold in shift, down to -284 ps
(222 in the status rows, 70 marker registers, 41 in the register file's
handshake and 11 others). None of these paths passes a scan net, so they
are there with or without the stitch.

Open items
----------

* Shift timing is not repaired in the flow, since its constraints hold
  ``scan_en`` at 0, so neither the chain inputs above nor any link gets
  hold buffers. Sign-off's shift mode will judge them after routing.
* Crossings are not checked until there is a final top layout. The stitch
  keeps each synchronizer's first stage feeding only its second stage, and
  no chain changes clock, so the crossing entries stand as they are, and no
  latch needs an entry under ``[[allow]]``.
* Chains 32 to 34 are more than twice as long as a partition chain (1,027
  against 462), so they set the shift length, and chain 35 is short.
