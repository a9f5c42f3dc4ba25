Placement closure of both levels
================================

The baseline placed the partition in 94 x 78 um, sized from the plan's
24,000-cell estimate, and the top in 4 um strips and a 12 um spine. The
partition met 941 ps within a picosecond at 39% use, because synthesis gave
16,475 cells, not 24,000. The top missed by 560 ps at 75.8% use with 13,487
repair buffers. Its failing ends came in five groups:

.. list-table:: Baseline, top, failing ends among those listed in its report
   :header-rows: 1

   * - Group
     - Ends
   * - ``u_ahb_regs.u_reg_file.sym_snap``, ``cycle_snap`` (worst -316 ps)
     - 162
   * - ``u_cmd_builder.sum_delay``, ``sum_freq``
     - 103
   * - ``smp_data`` into ``u_sc4`` to ``u_sc7``
     - 124
   * - ``u_err_combiner.acc_*``, ``sum_*``, ``u_master_loop.m1_*``
     - 44
   * - ``cfg_`` into the partitions
     - 11

Causes
------

The snapshot load was a decode of the held AHB request driving 288 enables
in one cycle. The RTL now copies the request into dsp registers and
registers the strobe, and the top was synthesized again.

Wires were estimated with the platform's signal figure (32 ohm/um), fitted on
blocks routed mostly on low metal. The top's timed nets cross partitions
and can only route on M6 and M7 there (12 ohm/um). The estimate made every
crossing look 2.7 times as resistive as it will be, and repair buffered them
over and over. The top now estimates signal wires on M6 and M7. Capacitance
per micron is nearly the same on all layers, so short nets in the spine are
not flattered by much. The partition keeps the platform's figure, since its
nets are short and route on M2 to M5 like those it was fitted on.

Pins were free along the whole west edge, so a subcarrier's samples,
markers and commands could land far from its row, and the accumulators were
pulled along the spine toward their partitions, which stretched the
eight-way sum. Each subcarrier's west and east pins are now constrained to
the row of its partition. Registers are held in regions: port registers in
a band of the strip beside their row, and the combiner's accumulators and
sums in the spine directly south of the master-state SRAM. The placer
closes a region to all other cells (run1's first try stopped there, with
no rows left outside a full-strip region), so the boxes are narrow and hold
registers only. The command builder has no region: its pins and the
partition's ``dif_`` pins already hold it in its row, and a region would
shut its own adders out.

The partition's ``smp_`` input delay was 575 ps, leaving the top 150 ps
after 425 ps outside, while the east column's samples cross about 190 um. It
is now 725 ps. The partition keeps 186 ps, which is enough because its edge
register stands at the sample face (in run2 the worst ``smp_`` path in the
partition has 88 ps in hand).

Only electrical repair ran after placement. A setup repair now follows it
on the legal placement at both levels.

Run1 and run2
-------------

Run1 sized the partition from the baseline's placed area (2,434 um2 grown
16% plus the SRAM, at 58%) and the top from its 4,456 um2. It met timing at
both levels, but failed two floorplan checks. The top's own cells came to
4,744 um2 (54.9%), because the re-synthesized top is larger and setup
repair sized up the cells it touched. The scan enable failed at 307 flops:
setup repair had strung buffers onto the constant ``scan_en`` tree, up to
36 deep, which the check does not follow.

Run2 sized both levels again from run1's measured areas (the sizing is in
the settings' comments), and the flow now marks the ``scan_en`` buffer tree
as not to be touched before setup repair.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Baseline
     - Run1
     - Run2
   * - partition outline (um)
     - 93.96 x 77.76
     - 79.00 x 71.55
     - 79.22 x 72.36
   * - die (um)
     - 209.09 x 312.12
     - 191.05 x 287.28
     - 193.32 x 290.52
   * - strips (um)
     - 4.05
     - 9.99
     - 10.91
   * - partition WNS / TNS (ps)
     - -0.36 / -0.57
     - +43.1 / 0
     - +23.8 / 0
   * - partition utilization
     - 39%
     - 51.6%
     - 50.6%
   * - top WNS / TNS (ps)
     - -559.9 / -167,330
     - +10.2 / 0
     - +9.3 / 0
   * - top utilization
     - 75.8%
     - 54.9%
     - 50.9%
   * - top repair buffers
     - 13,487
     - 12,381
     - 12,429
   * - floorplan checks failing
     - 1
     - 3
     - 0

Worst paths in run2:

.. code-block:: text

   top        u_ctx_manager.cur[2] -> u_err_combiner.sum_*            +9.3
              u_err_combiner.sum_count -> u_master_loop.m1_*          +17.2
              u_master_loop.write_word -> u_cmd_builder.sum_*         +21.6
              u_ahb_regs.u_reg_file.cfg_dif_kp -> u_sc*/cfg_*         +101.3
              smp_data[1642] -> u_sc6/smp_data                        +123.7
   partition  cfg_dif_kp[3] -> u_loops.dif_freq[13]                   +23.8

What is not settled
-------------------

Slack is on placement estimates with ideal clocks. No level has a clock
tree or routes yet, so hold and the routed slack are unchecked. Of the top's
12,429 repair buffers, 2,819 are port buffers, and the east crossing of
1,024 sample bits adds repeaters, which were not counted apart. The
top's routing estimate runs at 1.15 of the target in its fullest 1% of
bins, in the spine. The router has no layer assignment for the long nets
yet, so they may not stay on M6 and M7 as the estimate assumes. The top's
outline has no allowance for growth after placement, because its area was
measured with repair already in.

The placement regions described above held no cells in run2,
because the scan flop swap after the floorplan drops every flop from its
group. Their empty boxes kept other cells out all the same. Run3's record
(``density_congestion.rst``) gives the finding and what it does to the
spine.
