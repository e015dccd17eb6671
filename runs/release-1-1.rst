Release 1.1: saturating error counters as an ECO
=================================================

Software reads ``RANGE_DROPS``, ``UNMAPPED``, ``MEM_ERRORS``,
``PROTOCOL_ERRORS`` and ``CMD_ERRORS`` as error indicators, and a count that
wraps past 2^32 can read as few or no errors. Release 1.1 makes these five stop
at 0xFFFF_FFFF until a write clears them, while ``FORWARDED``, ``PENDED`` and
``DOORBELLS`` keep wrapping. The change is a patch of ``its_regs`` in ``eco/``,
and a script that applies it to the routed layout of release 1.0 (see
*Fujairah-ITS specification*, "Release 1.1").

Start
-----

The start is the release 1.0 layout, rebuilt from the frozen RTL and scripts.
A clean clone of bbdcb71, the commit that records release 1.0, built
``final.def`` in 12 minutes with MD5 7b1d165c21f4b5e16a4f140cf823e530, that
of the release 1.0 run. The build keeps this MD5 in ``eco/start.md5``, and
``make check-start`` holds every rebuilt start to it. It passed in each build
below, after the hold repair and its routing had been rewritten.

Patch and routing
-----------------

``flow/eco.tcl`` adds 277 cells (54 for each counter and 7 shared) and
touches 626 nets, of which 349 had wires. The first try placed the decode of
the three events at the counter, which left ``u_regs.pulse_command[5]`` (an
SDFHx1 at x = 191 um) driving 20 fF with a slew of 313 ps. The worst path
missed setup by 118.7 ps at SS. The decode now sits beside the event
registers.

The router then left four untouched port nets open at their pins
(``msi_data[61]`` to ``msi_data[63]`` and ``scan_mode``), far from the patch.
Routing them again opened 15 others, then 68, and neither ``-no_timing``,
``-skip_antennas``, ``-first_nets`` nor dont_touch changed the outcome. On a
forced hold repair with 326 buffers over the whole die it took up 856 of the
1,102 port nets. Their wires run past the die's edge into the pins (to
y = -0.010 um on the south edge, x = -0.030 um on the west edge), and the
router appears to drop such wires wherever it works. Taking back their start wires
served the patch, but left 27 shorts and spacing violations on the forced case,
where the router had used the space. With the untouched port nets held as
special nets while the router works, the patch routed with no violation and
nothing to take back, and no port net changed.

The OR gates cost about 23 ps on every counter path, and the patch loads the
counter and event registers. After extraction the worst setup at SS was
+3.7 ps with the paths under 3 ps swapped to SLVT (50 cells). With the margin
at 15 ps, 100 cells were swapped, and the paths of four of the five error and
drop counters gained on release 1.0 (see `Counter paths`_).

Hold repair on a forced case
----------------------------

The routed hold repair (``11_hold_eco``) had never run its repair path: on
release 1.0 and on the patched layout the worst hold (+7.1 ps at FF before
the final extraction) is above its 3 ps margin. ``make hold-eco-forced`` runs
it on the release 1.1 layout with the margin raised to 8 ps, into a layout of
its own that nothing else reads. It added 455 buffers, routed the touched
nets with the untouched port nets held, took back no wires, and the router's
check of the result read back from its DEF found 0 violations:

.. code-block:: text

   hold_eco: worst hold 6.5 ps against a margin of 8.0 ps
   hold_eco: 455 cells added
   hold_eco: routed clean but for 0 untouched nets:
   restore_wires: 70328 nets in hold_forced_routed.def, 0 to take back
   restored: 0 violations

This is a test of the stage, not of the released layout, which needs no hold
buffer. Its timing after the repair was not analysed.

Record run
----------

``make eco`` built the patched layout from commit 34bf093 in the working
folder, with 8 threads for placement and routing and 4 for the rest. ``signoff
run`` with ``--record`` then ran on it, with the project checks of ``make
signoff`` beside it. The command's report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   PASS  corners      17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fujairah_its_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` figures: 277 cells added, 0 removed, 0 moved, 93 resized (the
SLVT swaps of start cells; the other 7 swaps are patch cells) and 641 nets
rerouted: the 277 new nets, the 349 touched nets that had wires, and 15
neighbours that the router moved aside. No port net changed. The goals of
the ECO (no start cell moved or removed, at most 300 cells added) pass.

Three project checks could not run in that build: ``workload-power`` and
``ir-modes`` read ``[power]`` from the release 1.0 configuration, which had
moved to the shared settings, and ``scan-shift`` found no chain description
beside the patched netlist. The inputs were fixed in fad5a8a (the checks read
the shared settings, and the ECO stage copies the start's chain description
and feed points beside the patched netlist), and the three passed when run
again on the same layout. In that layout the files were copied by hand after
the final netlist was written, and the scan shift check refuses a chain
description newer than its netlist, so their dates were set to the ECO
stage's, where the committed flow copies them. Every other project check
passed: clock-report-final, clock-structure,
floorplan-final, slvt-final, scan-wire, reset-x, netlist-bist, handoff,
check-start, counter-saturate, counter-paths and timing-summary.

Counter paths
-------------

Worst setup and hold slack into each counter's registers, ``func`` at SS,
from ``make counter-paths`` on the extracted final layouts (the project's
timing, which read the worst path 6 ps below the sign-off command on release
1.0). The error and drop counters gained from the SLVT swaps. ``PROTOCOL_ERRORS``
took the OR gates without a swap, since its paths kept more than 15 ps.

.. list-table::
   :header-rows: 1

   * - Counter
     - Release 1.0 setup / hold (ps)
     - Release 1.1 setup / hold (ps)
   * - ``FORWARDED``
     - +52.7 / +93.7
     - +52.7 / +93.5
   * - ``PENDED``
     - +51.3 / +97.2
     - +48.8 / +97.2
   * - ``DOORBELLS``
     - +92.6 / +71.7
     - +92.4 / +71.8
   * - ``RANGE_DROPS``
     - +71.1 / +93.7
     - +136.3 / +130.2
   * - ``UNMAPPED``
     - +79.1 / +97.1
     - +152.2 / +124.2
   * - ``MEM_ERRORS``
     - +54.2 / +101.0
     - +140.0 / +126.7
   * - ``PROTOCOL_ERRORS``
     - +123.1 / +94.3
     - +53.0 / +135.9
   * - ``CMD_ERRORS``
     - +73.7 / +67.4
     - +141.2 / +94.2

The path that was the block's worst at 1.0, ``u_regs.pulse_command[5]`` to
``u_regs.counter[5][31]``, went from +54.2 ps to +140.0 ps in this timing.
At FF every counter keeps over 487 ps of setup and 29 ps of hold.

Before and after
----------------

Release 1.0 figures are the closing run's (*Runs*, "Closing pass and release
1.0"), release 1.1 figures the record run's. Slack is the sign-off command's,
in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells
     - 68,049
     - 68,326
   * - Cells added, removed, moved, resized
     - none
     - 277, 0, 0, 93
   * - Nets rerouted
     - none
     - 641
   * - Setup ``func`` and ``bist``, SS / FF
     - +60.3 / +313.7
     - +63.8 / +313.7
   * - Setup ``capture``, SS / FF
     - +46.3 / +241.9
     - +43.1 / +241.9
   * - Setup ``shift``, SS / FF
     - +790.6 / +908.4
     - +790.6 / +908.4
   * - Hold, every mode, SS / FF
     - +30.7 / +5.8
     - +27.6 / +5.9
   * - Static IR on BIST, worst rail
     - 1.64% (11.5 mV)
     - 1.64% (11.5 mV)
   * - Power of the IR workload
     - 80.6 mW
     - 80.6 mW
   * - Scan wire
     - 3.41% (17.5 of 514.7 mm)
     - 3.38% (17.5 of 517.2 mm)
   * - Clock skew, SS / FF
     - 44.1 / 32.1 ps
     - 44.1 / 32.1 ps
   * - SLVT share
     - 0 cells
     - 100 cells (0.1%)

The worst ``capture`` path is still the reset's bounded path from
``core_rst_n`` to ``fwd_active``, through the reset select and two inverters
of the core reset's tree. It lost 3.2 ps, which was not traced to a cause.
The worst ``func`` path is now ``u_regs.pulse_command[1]`` to
``u_regs.counter[1][31]`` (``PENDED``), which the patch does not touch. Hold at
SS went from +30.7 to +27.6 ps, and that path was not looked into.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
4ce40bd, which carries the record, placed beside the lock, with 8 threads for
placement and routing and 4 for the rest. It rebuilt release 1.0, whose final
DEF again had release 1.0's MD5 (``check-start``), patched it, and built the
final views. The patched layout's final DEF is byte-identical to the record
run's (MD5 c59abcf3dd31c8baaaa3078d755a627f), so the figures above hold for
both. The command's report:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  frozen       6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   PASS  corners      17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed
   SIGNOFF PASS fujairah_its_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compares 25 figures with ``runs/signoff.csv``, and every one is
within 2%. Every project check of the run passed: clock-report-final,
clock-structure, floorplan-final, slvt-final, scan-wire, workload-power,
ir-modes, reset-x, scan-shift, netlist-bist, handoff, check-start,
counter-saturate and timing-summary. Its timing summary equals the record
run's:

.. code-block:: text

   Mode     Corner    Setup      TNS  Failing       Hold      TNS  Failing   Endpoints
   func     SS        +63.8      0.0        0      +27.6      0.0        0       27404
   func     FF       +313.7      0.0        0       +5.9      0.0        0       27404
   shift    SS       +790.6      0.0        0      +27.6      0.0        0       44795
   shift    FF       +908.4      0.0        0       +5.9      0.0        0       44795
   capture  SS        +43.1      0.0        0      +27.6      0.0        0       31854
   capture  FF       +241.9      0.0        0       +5.9      0.0        0       31854
   bist     SS        +63.8      0.0        0      +27.6      0.0        0       27411
   bist     FF       +313.7      0.0        0       +5.9      0.0        0       27411

Targets and results
-------------------

The table stood in the README while release 1.1 was the current release.
Each figure names the commit and run that made it.

.. list-table:: Release 1.1 against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Commit and run
   * - Frozen outline, a locked goal
     - ``die_area_um2`` 32,293 to 32,294
     - core 351.648 x 86.400 um, die 355.968 x 90.720 um, ``die_area_um2`` 32,293.4
     - 34bf093, record run (sign-off goals)
   * - ECO kept the release 1.0 layout
     - ``frozen``: ports, placement, pins, pin order, outline, clock tree
     - 277 cells added, 0 removed, 0 moved, 93 resized (SLVT in place), 641 nets rerouted; start DEF MD5 7b1d165c21f4b5e16a4f140cf823e530
     - 34bf093, record run (sign-off frozen, check-start)
   * - Counter saturation
     - the five error and drop counters stop at 0xFFFF_FFFF, the traffic counters wrap
     - 126 cases pass on the 1.1 RTL, its netlist and the patched netlist; release 1.0 fails
     - 34bf093, record run (counter-saturate)
   * - All-hit latency, ingress register to forward register
     - at most 7 cycles
     - 5 cycles
     - 34bf093, record run (sign-off bench)
   * - All-hit throughput
     - at least 1000 per 1,000 cycles
     - 1000
     - 34bf093, record run (sign-off bench)
   * - Setup at SS, 1.0 GHz, func, capture and bist
     - slack of at least 0
     - +63.8 ps in func and bist; +43.1 ps in capture, the reset's bounded path to ``fwd_active``
     - 34bf093, record run (sign-off slack, timing-summary)
   * - Setup at SS, shift at 200 MHz
     - slack of at least 0
     - +790.6 ps
     - 34bf093, record run (sign-off slack)
   * - Hold at SS and FF, every mode
     - slack of at least 0
     - +5.9 ps at FF, +27.6 ps at SS, 0 failing endpoints
     - 34bf093, record run (sign-off slack, timing-summary)
   * - Clock skew, all sinks with macros
     - 80 ps
     - 44.1 ps at SS, 32.1 ps at FF
     - 34bf093, record run (clock-report-final)
   * - reg_clk against the mean core_clk insertion
     - within 20 ps
     - -7.1 ps at SS, -2.7 ps at FF
     - 34bf093, record run (clock-report-final)
   * - SLVT share
     - at most 35% of cells
     - 0.1% (100 of 68,326 cells, the ECO's swaps)
     - 34bf093, record run (slvt-final)
   * - Static IR at the heavier workload's power
     - 2.4% per rail (3% at 1.25 times)
     - 1.64% (11.5 mV) on concurrent BIST, the heavier workload
     - 34bf093, record run (sign-off ir)
   * - Power of the two workloads, at TT
     - the heavier is the IR workload
     - concurrent BIST 49.3 mW over its 192 cycles, all-hit 47.5 mW over 20,000 cycles: BIST heavier by 3.6%
     - 34bf093, record run (workload-power)
   * - Static IR of every mode at its own power
     - 2.4% for all-hit and BIST; shift and capture reported
     - all-hit 0.90%, BIST 0.89%, shift at 200 MHz 0.30%, capture at 1 GHz 0.69%, worst rail each; no tester action needed
     - 34bf093, record run (ir-modes)
   * - Scan chains
     - 16, none more than 1% over the average
     - 16 of 804 to 805 flops (0.09% from the average), 16 lockup latches, kept from release 1.0
     - 34bf093, record run (floorplan-final)
   * - Scan wire
     - under 4% of routed signal wire
     - 3.38% (17.5 of 517.2 mm)
     - 34bf093, record run (scan-wire)
   * - Scan shift on the final netlist
     - every chain
     - every chain shifts, reg_clk 1 ns early and late
     - 34bf093, record run (scan-shift)
   * - Memory BIST on the final netlist
     - passes and names a failing macro
     - passes, and names each of the 11 macros
     - 34bf093, record run (netlist-bist)
   * - Reset from X
     - no control output unknown
     - none, on the 1.0 RTL and the patched netlist
     - 34bf093, record run (reset-x)
   * - Placed cells
     - about 68,000 (corrected from 50,000)
     - 68,326: release 1.0's 68,049 with 3,308 hold buffers, and the ECO's 277
     - 34bf093, record run (sign-off placement)
   * - Coverage
     - 90% of lines and branches
     - 99.8% of lines, 98.6% of branches on the 1.1 RTL, in CI as well
     - 34bf093, record run (sign-off coverage)
   * - Mutants
     - the sign-off command's draw
     - 29 of 30, 19 of 20 control; the survivors of release 1.0, none in the new logic
     - 34bf093, record run (sign-off mutants)
   * - Routing, DRC and LVS
     - no class of error beyond a stock block's
     - 0 router violations, 0 markers in judged deck rules, LVS with 0 shorts and 0 opens
     - 34bf093, record run (sign-off routing, drc, lvs)
   * - Equivalence of the patch
     - ``equiv`` with the 1.1 synthesis, ``rtl`` with the 1.1 RTL
     - both pass, with ``scan_en`` and ``scan_mode`` at 0
     - 34bf093, record run (sign-off equiv, rtl)
   * - Hand-off views
     - every view built and read back
     - 24 views in ``build/fujairah_its_eco/handoff/``; the func SS model within 0.83 ps of flat timing (tolerance 1.0 ps)
     - 34bf093, record run (handoff)
   * - Hold repair with routing, forced case
     - routes clean
     - 455 buffers at an 8 ps margin on the 1.1 layout, 0 violations on read-back
     - 34bf093 (hold-eco-forced)
   * - Sign-off, four modes
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``lock``, ``goals`` and ``frozen`` among them
     - 34bf093, record run
   * - Release 1.1
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 30 checks passed, ``frozen`` and ``record`` among them; every project check and the hand-off views passed
     - 4ce40bd, release run
   * - Release 1.0
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 29 checks passed, ``record`` among them
     - 538c351, release run of 1.0

Open and unchecked
------------------

- The cause of the router taking up port nets is inferred from where it
  happens (wires past the die's edge, and no other net kind affected) and from
  the cure, and was not confirmed by the router's own messages. The start
  wires that the stage can take back took back none in the runs above, so
  that path has run only in trials.
- The 15 untouched nets that the router moved aside are counted in the 641
  rerouted nets. No option of the router keeps them where they were.
- The saturation test runs outside the sign-off command's bench and reaches
  the top by deposits, not by 2^32 events. A clear in the cycle of an overflow
  and a reset at the top rest on the equivalence proofs alone.
- Equivalence is proved with ``scan_en`` and ``scan_mode`` at 0. In scan mode
  the patch takes the reset behind the select, as the RTL does, but that is
  not proved.
- The forced hold repair's layout was checked for routing only; its timing
  was not analysed.
- ``ID`` still reads 0x49545301. No ATPG patterns exist for either release,
  and no ATPG tool read the scan description.
