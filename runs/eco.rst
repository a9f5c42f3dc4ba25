ECO of release 1.1 (eco1)
=========================

Release 1.1 adds the lock indication of the live leaf and the LOCK_LOST
register to release 1.0's routed top, as an additive ECO (plan, Release
1.1). ``make eco`` starts from ``build/tracker_top/final/tracker_top.odb``,
which ``make`` rebuilds byte for byte, and writes the new database, DEF,
netlist, parasitics, chain table and GDS to ``build/eco/layout/``. A run from
an empty ECO folder takes about four minutes at 8 threads and ends with no
router violation. Figures below are from eco1, the first ECO that reached
GDS, and its sign-off run.

The patch (``eco/lock_patch.sv``) was synthesized alone into 284 cells. The
place step holds every start cell fixed and untouched, takes all fill out and
records it, creates the patch's cells, connects each input to the nearest
buffered or inverted copy of its signal (103 pins moved to a nearer copy, 38
XOR and XNOR cells turned into their complement for an inverted one), and
places each cell by the pull of its nets, weighted by the release's slack.
The ``sc_live`` and ``sc_leaf`` registers stand in the west strip, the
partition pins in the spine, the lock copies in the east strip and the read
data register at the north end of the spine, so each subcarrier's cells
spread over three columns (``eco_cells.png``, new cells in green). The 24
flops hang on 13 existing leaf nets of ``gclk_top`` and were spliced into
chain 33 between ``u_ctx_manager.gate_state[0][0]`` and
``gate_count[0][0]``, which grows from 1,050 to 1,074 flops.

At global route the incremental routes left 4 tracks of overflow on 4 edges
with free tracks beside them, and estimated setup was -21.0 ps. After the
detailed route, extracted setup was -6.7 ps and hold +10.5 ps. Two rounds of
setup repair with the start cells held (two BUFx2 added, new cells resized,
18 nets routed again) gave +16.0 ps, and shift needed no hold buffer. The
final step put 29,972 of the 30,440 fill cells back under their own names,
filled the gaps with 387 new ones and routed again with no violation.

.. list-table:: Timing before and after (the ECO's own timing, one session a corner)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - eco1
   * - func SS setup, whole top
     - +20.5 ps
     - +15.9 ps
   * - func FF hold, whole top
     - +10.6 ps
     - +10.3 ps
   * - shift FF hold, whole top
     - +10.3 ps
     - +10.4 ps
   * - setup at SS on the gated D pins (lock copy, read data bits 7:0)
     - +104.8 ps
     - +26.2 ps into ``lock[3]``
   * - setup at SS through patch cells
     -
     - +18.1 ps into ``lock_lost[3]``
   * - hold at FF on the gated D pins
     - +44.4 ps
     - +58.7 ps at ``ack_rdata[6]``
   * - hold at FF through patch cells
     -
     - +48.4 ps at ``lock_lost[2]``

The ECO repairs setup to a margin of 10 ps and shift hold to 5 ps, against
20 and 10 ps in release 1.0's stages. The new clock leaf loads move a few
release paths from 20 ps to about 11 ps, and repairing them back to 20 cost
78 buffers in a trial, which the goal of 300 added cells does not allow. In
shift, a 10 ps margin buffered a marker input path at 9.6 ps and cost 29 ps
of its setup in ``func``. Two repair settings failed in trials and are not
used: hold repair over all endpoints padded 187 release endpoints that
already met 10 ps (106 buffers), so it runs on missed endpoints only, and
the router's own repair of routed timing undid both of its rounds, whose
detailed routes were left with violations.

.. list-table:: Cells added (sign-off ``frozen`` figures)
   :header-rows: 1

   * - Figure
     - eco1
     - Goal
   * - cells added
     - 286 (284 of the patch, 2 BUFx2 of repair)
     - at most 300
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0 removed, 0 moved
   * - nets rerouted
     - 2,290 (286 new, 338 release nets that gained a pin, 1,666 moved
       aside by the router)
     - at most 2,500

Sign-off
--------

The whole run of the ECO's configuration (``make signoff-eco``, 39 minutes
at 4 threads, on release 1.0's partition and its whole run) passed, from
the run's log::

   PASS  frozen       7 of 7 items passed, 86 s
           note: clock_tree: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  rtl          7 of 7 items passed, 671 s
   PASS  slack        39 of 39 items passed, 171 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  drc          3 of 3 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 2242 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 84 s
   SIGNOFF PASS tracker_top-eco: 31 passed; not applicable: antenna, rebuilt, record

Equivalence proved all 3,273 registers' next states and all 578 outputs
equal to the resynthesized patched RTL, with ``scan_en`` at 0. The three
planted faults were caught by the bench runs that the review table names
(``lock`` for DR-18, ``lost`` for DR-19, ``resets`` for the first DR-4
plant). The mutants are 27 of 30 and 19 of 20, with the four survivors of
release 1.0, whose reasons stand in ``mutants.rst``, and coverage is 98.3%
of lines and 96.3% of branches. ``record`` had no figures of this
configuration to compare with, so the run wrote them to ``signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (tracker_top)
     - Release 1.1 (tracker_top-eco)
   * - setup, func SS
     - +28.1 ps
     - +24.0 ps
   * - hold, func FF
     - +8.7 ps
     - +8.6 ps
   * - hold, shift FF
     - +8.3 ps
     - +7.5 ps
   * - static IR drop, VDD and VSS
     - 1.57%, 1.63%
     - 1.57%, 1.63%
   * - power on the workload at TT
     - 130.3 mW
     - 130.3 mW
   * - cell area of the top's own cells
     - 3,870.0 um2
     - 3,912.5 um2
   * - wire length
     - 606,818 um
     - 623,165 um

The own checks on the ECO's layout (``make eco-checks`` and the four-state
check of its netlist) all passed: utilization 49.1% (48.6% before), SLVT
25.4%, insertion 467.9 ps, skew 89.4 ps across the hierarchy and 52.8 ps in
the top's tree, gate arrivals within 4.1 ps, no register on the trunk, flat
timing with the partitions' netlists in place at +17.0 ps setup (func SS)
and +10.3 ps and +10.4 ps hold (func and shift FF), scan shift through all
36 chains (59,344 bits, 0 wrong; with chain 33 broken at ``lock_lost[3]``
it fails with 560 bits wrong), and 0 unknown samples after reset. Not
judged: antenna (ASAP7 has no antenna rules), and DRC outside the deck's
draw of 107 of the die's 532 windows.
