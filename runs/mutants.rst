Mutation checks
===============

Sign-off plants single-bit faults in the RTL and runs the benches against
each. Both levels pass the bars (26 of 30 over all modules, 14 of 20 in
control logic). The figures below come from ``signoff run --only
lock,design,bench,coverage,mutants`` at commit ``9a4cb70`` (top) and
``0cac3a9`` (partition), with the default draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Coverage
   * - ``tracker_sc``
     - 28 of 30 (4 proved equivalent and redrawn)
     - 20 of 20
     - lines and branches at 90% or more
   * - ``tracker_top``
     - 27 of 30 (2 set aside and redrawn)
     - 19 of 20
     - lines and branches at 90% or more

Survivors
---------

Each survivor was read, and a test was added where the fault can show at the
ports. These remain, and the closing ``make signoff`` run (commit
``c6e95df``, with the consecutive-marker tests in both benches) named the
same ones. After the AHB crossing mend, which changed the draw, CI on
commit ``6726424`` named the same four places at the top:

.. list-table::
   :header-rows: 1

   * - Level and place
     - Fault
     - Why it stands
   * - partition, ``sample_frontend``, stage-1 tag
     - a flush is taken as a start for the tag
     - The wrong tag only reaches samples whose valid bit is already low, so
       it shows in ``err_leaf`` while ``err_valid`` is low, which the
       interface specification leaves free. 18 random runs of 20,000 cycles
       showed no other difference.
   * - partition, ``sram_sp_128x64`` clock
     - the SRAM clock is inverted
     - Every SRAM input comes from registers and a read never meets a save,
       so the memory holds the same words at every rising edge. The read
       data arrives half a cycle early, which only matters for a restore
       that is superseded in the next cycle. No run showed a difference.
   * - top, ``cordic_stage`` in ``u_sc3``, step 6
     - bit 0 of the new ``y`` stuck at 0
     - Step 6's new ``y`` feeds only step 7's sign test, and clearing bit 0
       never changes a sign (1 becomes 0, -1 becomes -2), so ``f_err`` is
       the same for every input. A miter of the stage against a copy with
       this fault proved them equal for all 22-bit inputs; sign-off's own
       proof on the whole top does not finish in its time limit, so the
       mutant stays listed. The same fault one step earlier changes ``f_err``
       for 2,862 of 400,000 random inputs, so the redundancy belongs to step
       6 alone.
   * - top, ``ahb_slave`` write data
     - the write data register loads in every data-phase cycle
     - An AHB-Lite master holds HWDATA through a write's wait states and
       the register is unused by reads, so only a master that breaks the
       protocol could show it.
   * - top, ``master_loop`` forwarding
     - bit 1 of ``kp`` stuck at 1 on the first delay register's path
     - This path is used only when a leaf is served again two cycles after
       a service, which happens only when the leaf was released and started
       afresh. Its accumulators were cleared by that marker and its first
       errors arrive eight cycles later, so the service has zero errors and
       the proportional shift has nothing to scale.
   * - top, ``ahb_slave`` read data
     - ``ahb_hrdata`` also loads when a write completes
     - It changes HRDATA only outside a read's data phase, where the
       specification leaves it undefined.
