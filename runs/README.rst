Runs
====

Layout runs through detailed placement, with the partition's early abstract
at the top. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
ideal clocks, on wires estimated from the placement. Hold with ideal clocks
says little before the tree. Congestion is the placer's routing estimate
(the fullest 1% of bins against the target), since no level is routed yet,
so there is no DRC count. Area is the level's own cells, taps and repair
included, without its blocks and SRAM.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Congestion
     - DRC
     - Cell area (um2)
     - Utilization
   * - baseline
     - partition
     - placed
     - -0.36
     - -0.57
     - not read
     - not read
     - not routed
     - 2,434
     - 39% of 94 x 78 um
   * - baseline
     - top
     - placed
     - -559.9
     - -167,330
     - not read
     - 1.45
     - not routed
     - 4,456
     - 75.8%, check fails
   * - run1
     - partition
     - placed
     - +43.1
     - 0
     - not read
     - 0.95
     - not routed
     - 2,473
     - 51.6% of 79.00 x 71.55 um
   * - run1
     - top
     - placed
     - +10.2
     - 0
     - not read
     - 1.15
     - not routed
     - 4,744
     - 54.9%, check fails
   * - run2
     - partition
     - placed
     - +23.8
     - 0
     - +11.2
     - 0.99
     - not routed
     - 2,457
     - 50.6% of 79.22 x 72.36 um
   * - run2
     - top
     - placed
     - +9.3
     - 0
     - +29.5
     - 1.15
     - not routed
     - 4,697
     - 50.9%, all checks pass

The records of the runs that decided something are ``placement_closure.rst``
(baseline, run1 and run2). The pictures ``run2_*.png`` are drawn from the
placed DEFs by ``make images RUN=run2``.
