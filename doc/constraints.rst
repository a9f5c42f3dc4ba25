Timing constraints
==================

Each level has one set of constraints per mode: ``func`` for normal
operation and ``shift`` for scan shift. They are written in ps and fF, as the
ASAP7 libraries are, and are arranged by clock and then by the side of the
block that a port sits on. The layout flow reads the functional set of each
level, and sign-off reads both.

Clocks
------

At the top, ``dsp_clk`` enters at the centre of the south edge, passes the
test mux and runs up the trunk to nine regional gates. Each gate's output
carries a clock generated from ``dsp_clk`` with a ratio of 1: ``gclk_sc0`` to
``gclk_sc7`` for the partitions and ``gclk_top`` for the top's own logic. The
constraints find the gates by query, as the kit's gating cells whose instance
is one of the trunk's ``u_gate_sc0`` to ``u_gate_sc7`` and ``u_gate_top``, and
stop with an error unless all nine are found. ``hclk`` clocks the AHB slave
and is asynchronous to everything else. In ``shift``, ``test_mode`` selects
``scan_clk`` at both roots and ``scan_en`` holds every gate open, so
``scan_clk`` is the only clock.

.. list-table:: Clocks
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - top
     - func
     - ``dsp_clk``
     - port ``dsp_clk``
     - 941 ps
     - 30 / 8 ps
   * - top
     - func
     - ``gclk_sc0`` to ``gclk_sc7``, ``gclk_top``
     - regional gate outputs, from ``dsp_clk``
     - 941 ps
     - 30 / 8 ps
   * - top
     - func
     - ``hclk``
     - port ``hclk``
     - 2.5 ns
     - 75 / 8 ps
   * - top
     - shift
     - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - 30 / 8 ps
   * - partition
     - func
     - ``gclk_sc``
     - port ``clk``
     - 941 ps
     - 30 / 8 ps
   * - partition
     - shift
     - ``scan_clk``
     - port ``clk``
     - 10 ns
     - 30 / 8 ps

Every cell and net is derated by 5% early and late for on-chip variation. The
two SRAM macros have a typical timing view only, so their cell delays take
10% instead.

Modes
-----

.. list-table:: Case analysis
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock pins held low
   * - func
     - 0
     - 0
     - ``scan_clk`` (top)
   * - shift
     - 1
     - 1
     - ``dsp_clk``, ``hclk`` (top)

The clock pin of the mode that is not running is held low, because the tester
stops it and the root mux deselects it anyway. The resets are never held by
case analysis. In ``shift`` the reset synchronizers' clear is held inactive
by ``test_mode``, so the reset pins reach no register there.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
5 fF.

Port budgets at the top
-----------------------

A port delay is counted from the mean clock arrival at the registers behind
the ports, not from the clock pin. The mean arrival at the top's registers
is 412.8 ps after the ``dsp_clk`` pin at SS on the routed top (run46, 520 ps
in the plan's budget), so a budget counted from the pin would give the
outside over 400 ps that it does not have. Before the clock tree
is built the budgets count from the clock's edge, and once it is built they
count from the register whose arrival is nearest the mean, through the
sign-off's helper for this rule.

The dsp-side ports count from the mean arrival on ``gclk_top``. The sample
inputs are captured in the partitions, whose registers the clock tree
balances against the top's (the plan's skew budget), so they count from the
same arrival.

.. list-table:: Top ports (``func``)
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum delay outside
     - Minimum
     - Counted from
   * - ``smp_data``, ``smp_valid``
     - in
     - 425 ps
     - 0
     - ``gclk_top``
   * - ``mrk_valid``, ``mrk_start``, ``mrk_leaf``
     - in
     - 612 ps
     - 0
     - ``gclk_top``
   * - ``cmd_delay``, ``cmd_freq``
     - out
     - 612 ps
     - 0
     - ``gclk_top``
   * - ``crx_lock``, ``crx_freq``
     - out
     - 470 ps
     - 0
     - ``gclk_top``
   * - ``ahb_`` inputs and outputs
     - in, out
     - 1.0 ns
     - 0
     - ``hclk``
   * - ``scan_in``, ``scan_out`` (chains 0 to 34)
     - in, out
     - 300 ps
     - 0
     - ``gclk_top``
   * - ``scan_in[35]``, ``scan_out[35]``
     - in, out
     - 300 ps
     - 0
     - ``hclk``

The first five rows are the specification's. The scan ports carry nothing in
``func``, but they still reach the first and last flops of the chains, so we
time them like the other dsp ports with a budget of our own. Chain 35 holds
the hclk registers, so its two ports are timed on ``hclk``; on ``gclk_top`` they
crossed to the AHB slave at the north edge within one dsp_clk period, and
the first global route of the routed top missed that by 86 ps. In ``shift`` the
tester drives and strobes every data pin on ``scan_clk`` with 4 ns on each
side of the edge.

Port budgets of the partition
-----------------------------

A path between the top and a partition has the cycle less the setup
uncertainty, 911 ps, from the mean arrival at the launching registers to the
mean arrival at the capturing ones. Both levels count from their own mean
arrival, and the top balances the partitions' registers against its own, so
the partition's delay for a port is simply the share that the top takes.

The shares follow from the floorplan. Partitions stand in two columns of
four with their control face (clock, ``ctx_``, ``mst_``, ``err_``, ``dif_``,
``cfg_``, ``sts_``, scan) on the spine and their sample face on the outer
side. A stage of 105 um of M6 (12 ohm/um, 0.18 fF/um in the platform's
figures) with a ``BUFx4`` driver takes about 50 ps at SS, derates included.

.. list-table:: Partition ports (``func``)
   :header-rows: 1

   * - Ports
     - Other end in the top
     - Top's path
     - Delay in the partition
     - Partition's share
   * - ``smp_`` in
     - top ports, through the input buffer in the west strip, and for the
       east column a repeater in the spine and a buffer in the east strip
     - 425 ps outside, then up to 300 ps for the crossing: 25 ps (west)
       to about 150 ps (east, three stages of M6)
     - input 725 ps
     - 186 ps, pin to edge register, which stands at the sample face
   * - ``ctx_`` in
     - marker register in the west strip and the acceptance logic, then
       across to the spine
     - about 215 ps
     - input 600 ps
     - 311 ps, registered on arrival
   * - ``mst_`` in
     - master loop write stage at the centre of the spine, fanned out to
       eight partitions over up to 156 um
     - about 205 ps
     - input 600 ps
     - 311 ps, registered on arrival
   * - ``cfg_``, ``rst_n`` in
     - configuration registers and the reset register beside the partition
     - up to about 255 ps from the north end of the spine
     - input 300 ps
     - 611 ps, shifters and adders of the loop stage, reset fan-out
   * - ``err_``, ``dif_``, ``sts_`` out
     - combiner accumulators, command builder sums and status registers, in
       the spine
     - about 375 ps (leaf compare and 20-bit accumulate)
     - output 600 ps
     - 311 ps, output register to pin
   * - ``scan_in`` in, ``scan_out`` out
     - scan ports at the south edge
     - 300 ps outside and the wire up the spine
     - 600 ps both
     - 311 ps

The sample budget gives the top 300 ps after the 425 ps outside, because
the east column's samples cross the west partition, the spine and their own
partition on M6, about 190 um in three stages. The partition can spare it,
since the first thing behind its sample pins is the edge register, placed at
the sample face, so 186 ps covers the wire and the register's setup.

A single partition is placed eight times, so its budgets must hold for the
farthest copy: the east column for samples, the southern rows for
configuration. The minimum delay is 0 on every port, which leaves hold inside
the partition with no help from the top's wires. In ``shift`` the partition
uses the tester's 4 ns on every data pin, as the top does.

The ``cfg_`` share is the tightest for the top. If the register file stays at
the north end of the spine, the southern rows need a repeater on the way, or
a copy of the configuration registers nearer to them.

Crossings and asynchronous inputs
---------------------------------

No clock groups or blanket false paths are used. Each crossing and each
asynchronous input keeps a maximum delay that ignores clock latency, and only
its hold check is removed.

.. list-table:: Exceptions (``func``, top)
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``hclk``
     - ``gclk_top``
     - 941 ps
     - The request and the slave's ready flag pass two-flop synchronizers.
       The held address, direction and write data are read only once the
       synchronized request is high, at least one dsp_clk period after it
       arrives, so one period keeps them ahead of their strobe.
   * - ``gclk_top``
     - ``hclk``
     - 941 ps
     - The acknowledge and the register file's ready flag pass two-flop
       synchronizers, and the read word is taken only after the synchronized
       acknowledge, which is at least 2.5 ns later. We use the shorter
       period so that both directions have one bound.
   * - ``dsp_rst_n``, ``hclk_rst_n``
     - reset synchronizers
     - 941 ps
     - Each reset clears its synchronizer asynchronously and is released on
       its own clock, so only the wire needs a bound and hold has no
       meaning.

The partition has one clock and no asynchronous input, so it has no
exceptions beyond its case analysis.

Caveats
-------

The gate of ``gclk_top`` has its enable tied high. OpenSTA passes no rising
edge through a gating cell that is held open, so a timer that reads the
kit's Liberty unchanged gives ``gclk_top`` no trunk latency and measures the
top's mean arrival near 0 instead of about 400 ps (seen on the first
synthesized top with propagated clocks). Sign-off corrects the cell's arc
before timing. The layout flow must do the same, or the port budgets and
the balance between ``gclk_top`` and the partitions' clocks are wrong there
by the trunk delay.

The partition's timing views are written from its functional constraints,
less the driving cell on the clock port, which the view would otherwise
count into every arc. The top needs a typical view as well as the slow and
fast ones. A view that repeats the slow or fast one is taken as typical-only
and would need 10% derates on every partition instance.
