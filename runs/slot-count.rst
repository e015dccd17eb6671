Slot count
==========

``SLOT_COUNT`` is set within 24 to 48 to bring the placed cell count, clock
tree and hold buffers included, nearest 50,000. Two settings were synthesized
and placed with the same floorplan rules; the tree and hold buffers are
estimates until the first routed pass measures them.

.. list-table::
   :header-rows: 1

   * - Slots
     - Synthesized cells
     - Registers
     - Placed cells
     - Tree and hold buffers (estimate)
     - Total (estimate)
     - Placed WNS (ps)
     - Miss throughput (per kcycle)
   * - 32
     - 64,463
     - 14,136
     - 70,532
     - about 5,700
     - about 76,000
     - +37.5
     - 448
   * - 24
     - 58,619
     - 12,951
     - 63,907
     - about 5,700
     - about 69,600
     - +33.0
     - 362

The slot table alone synthesizes to about 17,900 cells at 24 slots and 36,300
at 48, so 48 slots would place near 88,000. The count is far over 50,000 even
at 24, so ``SLOT_COUNT`` is 24 and the planned size in the specification is
corrected to about 70,000 placed cells. Miss throughput falls with the slots,
from 448 to 362 translations per 1,000 cycles in the bench's ``miss`` run (30
to 50 cycles of memory latency); the all-hit rate stays at one a cycle.

Placed timing at 24 slots, in every mode (``make place``):

.. code-block:: text

   func     setup     33.0 ps   hold     21.6 ps   into macros    180.7 ps   tns        0.0 ps
   shift    setup    812.1 ps   hold     21.6 ps   into macros   4180.7 ps   tns        0.0 ps
   capture  setup     33.0 ps   hold     21.6 ps   into macros    180.7 ps   tns        0.0 ps
   bist     setup     33.0 ps   hold     21.6 ps   into macros    180.7 ps   tns        0.0 ps

Both placement gates hold: setup is within 50 ps of the period, and paths
into the macros have more than 150 ps to spare. The worst paths run from
``u_lookup.retire`` to the slot states and from the register block's event
pulses to its counters. The core is 351.648 by 86.400 um at 53.0%; the 16
chains hold 12,870 flops with 18 lockup latches. The SLVT share is 0 of
63,907 cells.

The static IR estimate on this placement, with the eleven macros at their
stated power all at once (32.5 mW) and the cells at the timer's default
activity, drops 1.16% on VDD and 1.28% on VSS against 2.4%. It ran at the
library's 0.7 V rather than the SS corner's 0.63 V, and without workload
activity or the clock tree, so it is an estimate only; sign-off judges the
workload's own power on the routed design.
