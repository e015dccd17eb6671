Closing pass and release 1.0
============================

The release run of the third pass gave SIGNOFF PASS (*Runs*, "Third routed
pass and RTL freeze"). A review of that layout, its constraints and its
records then found five items (L-1 to L-5 in *Fujairah-ITS design review*).
This pass fixed each at its cause with the RTL frozen, rebuilt the layout from
the floorplan, and closed with whole runs from clean clones placed beside the
lock.

Forward-link pins
-----------------

The flow placed the ``fwd_`` pins at 64 to 142 um on the south edge, while
the specification puts them just west of the memory link, where S4 decides to
forward or pend beside the residency ways. Both placements were built to
detailed placement from the same netlist and measured with
``flow/forward_paths.tcl`` (placement estimates, ``func`` at SS, and a global
route of the placed cells for the crowding).

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins at 64 to 142 um
     - Pins at 251 to 269 um
   * - Forward register, centre
     - (140.8, 2.9) um
     - (259.2, 9.2) um
   * - S4 register to forward register, slack
     - +99.9 ps
     - +121.1 ps
   * - Residency ways to forward register, slack
     - +71.0 ps
     - +104.5 ps
   * - Forward register to ``fwd_`` pins, slack
     - +169.5 ps
     - +275.2 ps
   * - ``fwd_credit`` to the forward unit, slack
     - +335.7 ps
     - +408.8 ps
   * - Half-perimeter wire of the 428 nets at the forward unit
     - 5,549 um
     - 2,700 um
   * - Worst placed setup, every at-speed mode
     - +38.2 ps
     - +53.7 ps
   * - Global route wire
     - 652,050 um
     - 643,456 um
   * - Overflow, first global route pass and final
     - 2,964 and 0 tracks
     - 3,546 and 0 tracks
   * - Guides from x = 230 to 290 um, y = 0 to 45 um, on M1 to M7
     - 34,522, 55,211, 67,018, 28,087, 9,607, 8,974, 4,453
     - 33,429, 52,823, 64,677, 27,783, 9,584, 8,935, 4,472

Every path is better with the pins beside the memory link, and the area west
of the residency column carries no more wire. The pins now sit there, as the
specification has them, and the pin order files of the hand-off views carry
that order.

Hold buffers
------------

The layout of the third pass had 6,125 hold buffers. ``flow/hold_buffers.py``
groups them by the net that feeds each buffer tree and by what the tree
drives:

- 3,491 led to scan inputs. A scan hop within one leaf buffer of the clock
  tree meets hold at FF by about 20 ps, since the ``SDFHx1`` clock-to-QN delay
  (about 40 ps) exceeds the SI hold time and the 8 ps of uncertainty. Of the
  buffered hops, all but 14 crossed from one leaf to another, where the
  capture leaf was clocked as much as 37 ps later and the derates on the clock
  paths the two leaves don't share took more. The repair then aimed 20 ps
  above zero.
- 1,201 led from input ports. The neighbour may change an input at the mean
  clock arrival (a minimum input delay of 0, a limit of the specification).
  The capturing register sees its own clock late by its offset from the mean
  plus the 5% derate of a whole clock path, which no common path offsets, so
  an input register at the mean still needs about 30 ps from the port.
- 88 led to macro inputs, and the rest to register data pins inside the
  block, many through repair buffers.

The SI hold arc of ``SDFHx1`` at FF was read from the Liberty tables. For a
falling input at 5 to 20 ps of slew and a clock at 20 to 40 ps it is 6 to
11 ps, a few ps above the D pin's, and for a rising input it is negative. The
table is not monotonic in places (a falling input at 20 ps and a clock at
40 ps reads 5.0 ps between 4.7 and 12.3 ps), which the timer takes as given.
The arc does not explain the buffers.

Three changes followed.

- ``flow/scan_restitch.tcl`` orders the chains again on the clock tree. Each
  chain keeps its flip-flops, lockup latches and ends. Between the latches,
  stretches are reversed where that lowers a cost of hop length plus 4 um for
  a change of leaf and 0.3 um for each ps by which the next leaf is clocked
  later. Leaf changes fell from 5,140 to 3,147 and hops into a later leaf
  from 2,572 to 1,554, for 6% more hop length (19.7 to 20.8 mm).
- The tree and global routing repair hold at both corners to 10 ps instead
  of 20 ps. On this layout the extracted hold came out about 3 ps below the
  estimate of global routing at FF.
- A stage after detailed routing (``11_hold_eco``, ``flow/hold_eco.tcl``)
  times the routed layout in every mode at SS and FF on wires extracted in a
  session of its own, and repairs what falls short of 3 ps with new buffers
  between the fixed cells. On this layout the worst hold was +7.1 ps, so it
  added nothing and left the routed layout as it was.

The ECO stage's routing was tried on the database of the third pass with its
repair forced by the tool's padding of narrow endpoints (64 buffers). Routing
only the changed nets again left 7 to 154 port nets open at the die's edge, a
different set in each round: the router takes up untouched port nets when it
enters a routed layout and cannot connect them again. The stage therefore
routes every signal net again from new guides once it adds a cell. In the one
run of that path, 2 nets (``core_clk`` at its root buffer and ``scan_mode``)
stayed open after the router's rounds, and the stage stops with an error in
that case. A layout that needs the ECO stage may therefore need its hold
margin at the tree raised instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (e017ee1)
     - This pass
   * - Hold buffers
     - 6,125
     - 3,308
   * - at the tree, at global routing, in the ECO stage
     - 5,072, 1,053, none
     - 2,251, 1,057, 0
   * - leading to scan inputs
     - 3,491
     - 1,254
   * - leading from input ports
     - 1,201
     - 834
   * - leading to macro inputs
     - 90
     - 58
   * - to logic and register data pins inside the block
     - 1,343
     - 1,162
   * - Placed cells (sign-off)
     - 70,900
     - 68,049
   * - Hold slack at SS, every mode (sign-off)
     - +35.4 ps
     - +30.7 ps
   * - Hold slack at FF, every mode (sign-off)
     - +12.0 ps
     - +5.8 ps
   * - Scan wire
     - 3.40% (17.7 of 519.4 mm)
     - 3.41% (17.5 of 514.7 mm)
   * - Chains
     - 16 of 804 to 805 flops, 0.09% from the average, 16 lockup latches
     - the same

BIST workload
-------------

``make workload-power`` averaged BIST over the whole march, 43.6 mW at TT.
March C- steps one address on every macro at once, and the pending buffer and
the residency ways take only the addresses below their depth, so all eleven
macros are accessed together only in five runs of 64 to 192 cycles. The check
now takes the longest of them, which the bench prints as
``bist_all_start_ns`` and ``bist_all_end_ns``, and fails if the sign-off
configuration names the lighter workload.

.. list-table::
   :header-rows: 1

   * - Workload and window
     - Power at TT
     - Power at SS
   * - All-hit, 20,000 cycles
     - 47.5 mW
     - 43.8 mW
   * - BIST, all eleven macros, 192 cycles
     - 49.3 mW
     - 46.0 mW
   * - BIST, whole march, 2,578 cycles
     - 43.7 mW
     - 40.4 mW

BIST is heavier by 3.6%, so the sign-off ``[power]`` workload is now
``test=bist`` over that window. ``make ir-modes`` also solves the drop of each
mode at its own power.

Closing run
-----------

The layout was rebuilt by ``make signoff`` from a clean clone of commit
56083b9, placed beside the lock, with 8 threads for placement and routing and
4 for the rest. Its final DEF is byte-identical to the working build's. The
sign-off command refuses ``--release`` and ``--record`` in one run, so that
``make signoff`` stopped at the command, and ``signoff run`` with ``--record``
was then run by hand on the same build while the project checks of the same
``make signoff`` ran beside it. The command's report:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    13 of 13 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        96 of 96 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fujairah_its: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` and ``goals`` pass, ``die_area_um2`` (32,293.4 um2) among the goals.
Every project check passed: clock-report-final, clock-structure,
floorplan-final, slvt-final, scan-wire, workload-power, ir-modes, reset-x,
scan-shift, netlist-bist and handoff. The timing summary ran before the
command had ended and failed for want of its reports, and passed when run
again once it had. Its table, from ``make timing-summary``:

.. code-block:: text

   Mode     Corner    Setup      TNS  Failing       Hold      TNS  Failing   Endpoints
   func     SS        +60.3      0.0        0      +30.7      0.0        0       27404
   func     FF       +313.7      0.0        0       +5.8      0.0        0       27404
   shift    SS       +790.6      0.0        0      +30.7      0.0        0       44795
   shift    FF       +908.4      0.0        0       +5.8      0.0        0       44795
   capture  SS        +46.3      0.0        0      +30.7      0.0        0       31854
   capture  FF       +241.9      0.0        0       +5.8      0.0        0       31854
   bist     SS        +60.3      0.0        0      +30.7      0.0        0       27411
   bist     FF       +313.7      0.0        0       +5.8      0.0        0       27411

The five worst setup paths at SS in ``func`` (``bist`` has the same five):

.. code-block:: text

   +60.3  u_regs.pulse_command[5] -> u_regs.counter[5][31]/D
   +64.8  u_regs.pulse_command[0] -> u_regs.counter[0][31]/D
   +65.8  u_regs.pulse_command[1] -> u_regs.counter[1][31]/D
   +67.9  u_regs.pulse_command[5] -> u_regs.counter[5][30]/D
   +71.1  u_slots.walk_grant[8] -> u_walker.walk_req_addr[37]/D

In ``capture`` at SS, the five worst are the resets' bounded paths to the
ready and valid outputs:

.. code-block:: text

   +46.3  core_rst_n -> fwd_active
   +47.1  core_rst_n -> res_ready
   +48.7  core_rst_n -> mreq_valid
   +55.1  core_rst_n -> msi_ready
   +55.7  core_rst_n -> cmd_ready

The five worst hold paths at FF, the same in every mode:

.. code-block:: text

   +5.8  res_data[42] -> u_command.res_hold_redist[10]/D
   +6.4  u_slots.g_slot[5].entry[30] -> u_slots.g_slot[16].entry[30]/SI
   +7.4  u_slots.g_slot[22].entry[19] -> u_slots.g_slot[23].entry[6]/SI
   +7.5  u_slots.g_slot[22].entry[37] -> u_slots.g_slot[23].entry[37]/SI
   +7.7  res_data[38] -> u_command.res_hold_redist[6]/D

Against the release run of the third pass, setup at SS rose from +55.3 to
+60.3 ps in ``func`` and from +26.4 to +46.3 ps in ``capture``. Hold at FF fell
from +12.0 to +5.8 ps, since the hold margin of the tree fell from 20 to
10 ps. Clock skew fell from 49.3 to 44.1 ps at SS and from 36.5 to 32.1 ps at
FF (``make clock-report-final``). Static IR on the BIST workload is 1.64%
(11.5 mV) at 80.6 mW, against 1.65% on the all-hit workload before. Coverage
is 99.9% of lines and 98.8% of branches, and the mutants check kept 29 of 30
(19 of 20 control), with survivors 24 and 91 as listed in
*Fujairah-ITS verification*, "Mutants".

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
538c351, which carries the closing run's ``runs/signoff.csv``, placed beside
the lock. The layout rebuilt byte-identical to the closing run's (the final
DEF compares equal), and the project checks ran beside the command:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS fujairah_its: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the same item counts as in the closing run,
and the report marks the run as a release. Every project check passed:
clock-report-final, clock-structure, floorplan-final, slvt-final, scan-wire,
workload-power, ir-modes, reset-x, scan-shift, netlist-bist, handoff (24
views, every read-back passed) and timing-summary. This is release 1.0.

Not checked
-----------

- The ECO stage's repair and routing path did not run on the closing layout,
  since nothing fell short of its margin (see `Hold buffers`_).
- The port-input hold buffers were not reduced at their cause. Clocking the
  input registers ahead of the mean arrival would do it, and was not tried.
- No ATPG tool read the STIL scan description; the simulator shifted the
  final netlist through it.
- The timing models were compared with flat timing at SS in ``func`` only.
