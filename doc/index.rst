Upstream tracker
================

The upstream tracker follows the timing and frequency of the bursts that up
to 128 leaves send on eight subcarriers of the coherent hub, and returns a
delay and frequency command for each subcarrier within 22 cycles. It is built
in ASAP7 at 1.0625 GHz as eight subcarrier partitions (``tracker_sc``) under
a shared top (``tracker_top``).

* `Plan of the upstream tracker <plan.rst>`_ describes the block with its
  units, clocking, floorplan, power grid and budgets.
* `Interface and behaviour <interface.rst>`_ specifies the ports and
  registers cycle by cycle, and is what the testbenches check.
* `Timing constraints <constraints.rst>`_ give the clocks, modes and port
  budgets of both levels, and the exceptions with their reasons.
* `Integration notes <integration.rst>`_ tell the chip team how to place,
  clock, reset and test the block, and which views it delivers.
* `Design review <design_review.rst>`_ lists the faults found in the plan,
  their fixes and the tests that cover them.
