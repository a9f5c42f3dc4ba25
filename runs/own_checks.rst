Own checks of the targets that sign-off does not measure
========================================================

Four make targets hold the design to the targets that the sign-off command
leaves to the project. Each prints one line per item as
``check: NAME pass|FAIL figure limit``, adds ``note:`` lines with the
figures behind it, and exits non-zero on a FAIL or when an input is missing
or cannot be read. The layout checks read the stage named by
``LEVEL_STAGE`` (default ``final``), or ``SC_STAGE`` and ``TOP_STAGE`` for one
level, and each input can be named directly (``SC_CHECK_DEF``,
``TOP_CHECK_DEF``, ``SC_CHECK_NETLIST``, ``TOP_CHECK_NETLIST``,
``SC_CHECK_DB``, ``SC_CHECK_SPEF``, ``TOP_CHECK_SPEF``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Reads
     - Measures
   * - ``check-xprop``
     - the top RTL, or the netlists in ``XPROP_NETLIST`` with the kit's cell
       models
     - a four-state simulation with idle inputs (``tests/xprop_tb.sv``). Both
       resets are held from power-up and released, then ``dsp_rst_n`` alone
       and ``hclk_rst_n`` alone. From cycle 0 of each domain on, every
       ``cmd_*``, ``crx_*`` and ``scan_out`` bit is sampled once per
       ``dsp_clk`` cycle and ``ahb_hrdata``, ``ahb_hreadyout`` and
       ``ahb_hresp`` once per ``hclk`` cycle, and any X or Z fails.
   * - ``check-utilization``
     - each level's DEF
     - cells, taps and SRAM over the core (the partition), or over the core
       outside the partition footprints (the top), against 58% and 52%. Fill
       and decap cells count as empty room. Every gap between two facing
       partitions is a channel, held to 12 um, and the strips and channels
       are reported with their own fill.
   * - ``check-slvt``
     - each level's netlist
     - SLVT instances over all standard cells, taps and fill aside, against
       35%
   * - ``check-clock``
     - the partition's database, with its SPEF or the flow's wire estimate,
       and the top flat from its netlist and SPEF with every partition's
       netlist and SPEF in place
     - at SS with propagated clocks, the insertion delay to every flop and
       SRAM clock pin (595 ps, late, with 5% OCV), the skew within each
       partition (80 ps with OCV, and 45 ps nominal as the skew budget
       allows), the skew across all ``dsp_clk`` sinks (100 ps with OCV), the
       arrival spread at the nine regional gates (25 ps, and 15 ps as
       budgeted), and the count of registers clocked by ``dsp_clk`` itself,
       ahead of the gates (zero)

The skew with OCV is the latest late arrival less the earliest early one,
less the late-to-early difference at the end of the stem that every sink of
the group shares. That credits only the common path above the first branch,
so the figure is never lower than a pairwise common path pessimism removal
would give. The clock check refuses a database whose clock pins do not hang
on tree buffers, and a SPEF without the clock nets, because both would give
an ideal tree.

Results on the current builds
-----------------------------

The partition was read at the final stage of its first routed build, which
is not yet in the run table, on the flow's wire estimate since the flow
writes no SPEF yet. The top was read as placed in run4, since it has no
later stage.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Limit
     - Result
   * - four-state reset, RTL
     - ``rtl/``
     - 0 unknown samples in 637 ``dsp_clk`` and 239 ``hclk`` cycles
     - 0
     - pass
   * - four-state reset, netlists
     - routed partition, placed top
     - 0 unknown samples
     - 0
     - pass
   * - partition utilization
     - routed (placed)
     - 52.9% of 5,570 um2 (50.9%)
     - 58%
     - pass
   * - top utilization
     - placed
     - 47.8% of 9,784 um2
     - 52%
     - pass
   * - spine channels
     - top placed
     - 11.988 um in each of the four rows, and 0 um between abutted rows
     - 12 um
     - pass
   * - strips and spine fill
     - top placed
     - west strip 46.0%, spine 62.3%, east strip 33.5%
     - none
     - reported
   * - partition SLVT share
     - routed
     - 0.0% of 18,831 cells
     - 35%
     - pass
   * - top SLVT share
     - placed
     - 0.0% of 30,549 cells
     - 35%
     - pass
   * - partition insertion delay
     - routed, estimated wires
     - 246.6 ps (SRAM clock pin)
     - 595 ps
     - pass
   * - partition skew with OCV
     - routed, estimated wires
     - 40.8 ps (13.1 ps of shared derate credited)
     - 80 ps
     - pass
   * - partition skew, nominal
     - routed, estimated wires
     - 21.9 ps
     - 45 ps budget
     - pass
   * - top insertion, hierarchy skew, gates, trunk registers
     - no routed top
     - not measured
     -
     - FAIL, missing input

At the clock stage the partition gave 250.2 ps, 42.2 ps and 22.6 ps. With
``LEVEL_STAGE`` left at ``final`` every layout check fails at the top for its
missing DEF, netlist or SPEF, and those misses stand in the pending list
under ``check-utilization-top``, ``check-slvt-top`` and ``check-clock-top``.

Seen to fail
------------

Each check was run once on a doctored copy under ``/tmp`` and failed as
expected.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Target
     - Doctored input
     - Result
   * - ``check-xprop``
     - ``ahb_slave.sv`` with the reset of ``ahb_hrdata`` replaced by a hold,
       given through ``XPROP_FILES``
     - ``check: xprop FAIL 239 0``, ``ahb_hrdata`` unknown in every ``hclk``
       cycle
   * - ``check-utilization``
     - top DEF with the east column moved 0.5 um east
     - four ``channel-u_scN-u_scM FAIL 12.488um 12um``
   * - ``check-utilization``
     - routed partition DEF with the rows above y = 36 um deleted
     - ``utilization-tracker_sc FAIL 105.8% 58%``
   * - ``check-slvt``
     - routed partition netlist with every LVT cell renamed to SLVT
     - ``slvt-tracker_sc FAIL 53.0% 35%``
   * - ``check-clock``
     - routed partition with leaf buffer ``clkbuf_leaf_1_clk`` swapped for
       ``HB1xp67_ASAP7_75t_R``
     - ``skew-tracker_sc FAIL 178.5ps 80.0ps``, budget line 153.0 ps
   * - ``check-clock``
     - a SPEF of the routed partition written from the wire estimate, which
       leaves out the clock nets
     - ``clock-tracker_sc FAIL 80 clock net drivers without parasitics``
   * - ``check-clock``
     - top netlist with one ``gclk_top`` register moved onto the net that
       feeds the ``gclk_sc0`` gate
     - ``trunk-registers FAIL 1 0``

The flat top branch was tried on a trial tree, built on a copy of the placed
top with the top's clock tree settings but without the trunk placement, and
on the partition's clock-stage netlist, each with parasitics from the wire
estimate. It ran through every item and gave an insertion delay of 1,115 ps,
a hierarchy skew of 418 ps and a gate spread of 158 ps, which say nothing of
the planned trunk and are not a result of the design.

Not run yet, and a hazard
-------------------------

The top's part of the clock check, its utilization at the routed stage and
its SLVT share at the routed stage cannot run until the top is routed and
extracted. The partition's clock figures rest on the wire estimate until the
flow writes extracted parasitics.

The trial tree showed a hazard for the top's clock stage. The clock tree stage
(the tree builder or the clock net repair after it) resized seven of the nine
regional gates (to ICGx2 or to the LVT cell), and the top's constraints find the gates by the reference name
``ICGx1_ASAP7_75t_R``, so they then found two of the nine and stopped. The
gates must be kept from resizing (for example with ``set_dont_touch``), or
the constraints must find them by instance name.
