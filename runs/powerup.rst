Power-up from any state
=======================

``make powerup`` runs the top bench's reset run (``+test=resets``) in the
simulator with the design's registers started all zero, all one and from two
random draws. All four pass at commit ``45763e5`` and later.

The case it guards is a regional gate that clocks its own enable register:
if the ``gclk_top`` gate took its enable from a register on ``gclk_top`` and
that register powered up at 0, no clock edge could ever load its reset value.
We tried that variant once in a scratch copy of ``clock_trunk`` (the enable
from a register on ``gclk_top`` with reset value 1):

.. list-table::
   :header-rows: 1

   * - Start
     - Design as built
     - Self-clocked enable
   * - all zero
     - BENCH PASS
     - BENCH FAIL, 14,378 errors in 700 compared cycles
   * - all one
     - BENCH PASS
     - BENCH PASS

So a start that happens to favour the register hides the fault, as the
review of the plan predicted, and the all-zero start shows it. The design
ties the ``gclk_top`` gate's enable high.
