Planted faults of the design review
===================================

After the release candidate (commit ``c77799c``), whose sign-off runs found
no planted fault to judge, commit ``394bf5f`` (release 1.0) lists five faults under ``[[fault]]`` in
the sign-off configurations. Each is a patch in ``tests/faults/`` that puts
one fault of the design review back into a copy of the RTL; sign-off plants
it in a copy of the project and requires the bench run named under
``fails`` to go from pass to fail. The RTL in ``rtl/`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Review item
     - What the patch does
     - Must fail
   * - ``leaf_gain_per_subcarrier``
     - DR-1
     - the master loop takes the combiner's sums unscaled, in place of
       scaling them by 1/N for a leaf on N subcarriers
     - top ``multi``
   * - ``untagged_errors``
     - DR-3
     - the combiner accepts every valid error of a live subcarrier, whatever
       its leaf tag
     - top ``backtoback``
   * - ``transfer_through_dsp_reset``
     - DR-4
     - the AHB slave ignores the dsp domain's ready flag, so a transfer that
       waits when the dsp reset begins, or that begins during it, is neither
       ended with ERROR nor served
     - top ``resets``
   * - ``start_not_superseded``
     - DR-6
     - a start followed within four cycles by another start or flush still
       swaps its leaf in at the loop stage
     - partition ``context``
   * - ``stale_word_after_reset``
     - DR-7
     - the staging register takes the SRAM's word whatever the leaf's valid
       flag, so a leaf not saved since the dsp reset restores stale state
     - partition ``reset``

``signoff run --only faults`` on commit ``394bf5f``'s configurations, on
the RTL (each run in a build folder of its own)::

   tracker_sc
   PASS  faults       2 of 2 items passed, 44 s
   start_not_superseded | caught by bench:run/test=context: cycle 168: err_valid = 1, expected 0
   stale_word_after_reset | caught by bench:run/test=reset: cycle 259: dif_delay = 1, expected 0

   tracker_top
   PASS  faults       3 of 3 items passed, 204 s
   leaf_gain_per_subcarrier | caught by bench:run/test=multi: record 334 (cycle 334): cmd_delay[0] = fffcea, expected fffe6a
   untagged_errors | caught by bench:run/test=backtoback: record 104 (cycle 104): cmd_delay[2] = fffe38, expected fff858
   transfer_through_dsp_reset | caught by bench:run/test=resets: AHB: transfer to 0x000 never completed

The release run of ``394bf5f`` judged them again in both whole sign-off
runs (faults: 2 of 2 in the partition, 3 of 3 at the top).

With ``fails = "bench"`` in a first try, the DR-1 and DR-3 faults were
caught first by the top's ``workload`` run as well.

A first plant of DR-4 was not caught
------------------------------------

The first DR-4 patch removed only the slave's check of the dsp ready flag
in the data phase, and no bench run failed on it. Read against the RTL, the
patch changes almost nothing that a port can show: the transfer moves to
the wait state with its request raised, and the wait state's own check of
the ready flag ends it with ERROR one ``hclk`` cycle later. The request is
high for that one cycle, while the dsp side, which serves a request only
after it has seen the slave ready, ignores it. The only differences at the
ports are one more wait state before the ERROR response, which the
interface specification does not bound, and the one-cycle request inside
the block, which the bench does not observe. That first patch was replaced
by ``transfer_through_dsp_reset``, which removes both checks of the ready
flag, as the review item's fix (a transfer cut off by a dsp reset ends with
ERROR, and none is accepted during it) requires. The weakness stands: the
bench does not count the wait states of an ERROR response during a dsp
reset, nor check that the slave's request stays low while the dsp domain
is seen in reset.

Review items without a planted fault: DR-2 (gates closed between bursts;
the fix is a different gate sequence, not a line that a patch can take
back), DR-5 and DR-8 to DR-12 (layout, budgets and port counts, shown by
runs and own checks), DR-13 to DR-17 (their tests are listed in the review
table).
