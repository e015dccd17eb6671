First routed pass
=================

This run took the committed design (``SLOT_COUNT`` 24) from the placed
database through the clock tree, global and detailed routing, fill and the
final views to a merged GDS, and then ran the whole sign-off once. It decided
the clock tree's structure and showed the two floorplan faults that the
router can't get round.

Clock tree
----------

The tree builder built core_clk from the south-middle port, bounded to 50 ps
of skew, with LVT buffers and no inverters, and with the macros' clock pins
taken off the net first. The trunk along the strip is the builder's own (six
levels, 1,049 buffers); no hand-placed trunk was tried. After the tree each macro was given a BUFx4 of its
own on the parent net of the nearest ungated leaf buffer, so that it is
clocked with that leaf's registers. A first try that hung the macros straight
onto the nearest leaf nets put two macros on one loaded leaf 27 um away, and
the clock report failed it:

.. code-block:: text

   clock_report: FAIL ss   core_clk skew 97.4 ps over 12774 sinks (limit 80), insertion 221.9 to 319.3 ps
   clock_report:           earliest u_slots.g_slot[3].entry[14]$_DFF_P_/CLK, latest u_dev_cache.u_way0.u_macro/clk

With a buffer for each macro it passes, on the estimates of the tree stage:

.. code-block:: text

   clock_report: ok   ss   core_clk skew 55.4 ps over 12774 sinks (limit 80), insertion 221.9 to 277.3 ps
   clock_report:      ss   core_clk mean 241.3 ps over 12763 registers, macros 261.7 to 277.3 ps
   clock_report: ok   ss   reg_clk mean 233.0 ps, -8.2 ps from the core_clk mean (limit 20)
   clock_report: ok   fast core_clk skew 44.2 ps over 12774 sinks (limit 80), insertion 123.9 to 168.1 ps
   clock_report: ok   fast reg_clk mean 135.7 ps, -4.1 ps from the core_clk mean (limit 20)

On the extracted final layout it passes too, with reg_clk nearer its limit:

.. code-block:: text

   clock_report: ok   ss   core_clk skew 46.5 ps over 12774 sinks (limit 80), insertion 217.3 to 263.8 ps
   clock_report:      ss   core_clk mean 237.7 ps over 12763 registers, macros 253.0 to 263.8 ps
   clock_report: ok   ss   reg_clk mean 221.9 ps, -15.8 ps from the core_clk mean (limit 20)
   clock_report: ok   fast core_clk skew 33.2 ps over 12774 sinks (limit 80), insertion 123.3 to 156.6 ps
   clock_report: ok   fast reg_clk mean 130.0 ps, -8.0 ps from the core_clk mean (limit 20)

reg_clk took six BUFx4 cells at its port to come within 10 ps of the mean
core_clk insertion (110.2 ps before, 233.1 ps after, against 241.4 ps).
tap_tck got a tree of its own (76 registers, 108 ps). The clock gates are
reached about 165 ps before the last register, which the builder reports and
which costs their enable paths that much.

The check fails as it must on ``tests/cases/clock_late_macro.tcl``, which puts
five buffers ahead of one macro's clock pin (skew 252.8 ps at SS, 131.7 ps at
FF). It was run by hand with the command of ``make check-clock-case``, as
were the two reports above.

Results by stage
----------------

Timing is on estimated wires up to global routing and on extracted wires in
the final stage, SS for setup and FF for hold, in the worst mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router violations
     - Cells
     - Area, macros included (um2)
   * - Detailed placement
     - +30.7 (ideal clocks)
     - 0
     - not timed
     - not run
     - not run
     - 63,907
     - 17,610
   * - Clock tree
     - +11.0
     - 0
     - +9.9
     - not run
     - not run
     - 67,380
     - 17,953
   * - Global routing
     - +3.9 (capture)
     - 0
     - +10.4
     - 0
     - not run
     - 68,943
     - 18,104
   * - Detailed routing (extracted)
     - +27.3
     - 0
     - +0.2
     - 0
     - 3
     - 68,943
     - 18,104

Repair after the tree added 2,622 hold buffers (61 in the setup pass and 2,561
in the hold pass, 10 ps of margin at FF over all four modes). Cells exclude
taps (4,654), fill (392,372) and the eleven macros.

Global routing ended without overflow after three extra rounds (5,616 tracks
short at the first routes). The congestion report puts the tightest spot at
109% of what detailed routing can fill, at (319.2, 42.2) um beside the pending
buffer's pin edge, with 0.2% of the die above 100%. M4 carries the most
(29.4% of its tracks).

Router violations
-----------------

Detailed routing left three violations, all at one place:

.. code-block:: text

   Violations left: 2 Short on M4, 1 Metal Spacing on M4.
     3 at ( 286.85 66.96 ) - ( 286.92 67.03 ): pins or wires hemmed in by obstructions or supply wires

The net is ``u_res_cache.u_way0.u_macro`` ``rd_out[0]``. The two residency
ways are stacked with no gap (way 1 from 45.36 to 66.96 um, way 0 from 66.96
um), so that pin sits 48 nm above the obstruction of the macro below and
can't be reached cleanly. The floorplan must leave at least one row between
stacked ways. The extraction of the final stage stops on this short unless it
is let through, which ``flow/final.tcl`` does so that the views come out.

Every port pin is also placed centred on the die edge, half outside it, and
the global router warns GRT-0036 on all 1,001 signal pins. Sign-off's routing
check did not count them as outside the die, but the floorplan should place
pins inside it.

Sign-off
--------

The whole sign-off ran once on this layout (``signoff run
signoff/fujairah_its.toml --out build/signoff-full``), on the working tree,
whose testbench held edits that were not yet committed. Setup met in every
mode at both corners. Hold missed by 0.6 ps on one port path at FF:

.. code-block:: text

   FAIL  slack        92 of 96 items passed, 1040 s
           fail hold/func/FF: -0.000609 ns (at least 0), cmd_data[118] to u_command.cmd_tag[2]$_DFFE_PP_/D; 1 of 26866 endpoints miss, by 0.000609 ns in all
   FAIL  electrical   24 of 25 items passed, 1025 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  routing      4 of 7 items passed, 1869 s
           fail shorts: 1 shorts: VSS to _013528_ on M4 at 286.909 67.020 um
   FAIL  lvs          6 of 7 items passed, 714 s
           fail shorts: 1 shorts: VSS to _013528_
   FAIL  drc          3 of 5 items passed, 1287 s
           fail rule/M6.W.2: 436 of 'Max. vertical width of M6 : 640nm' at (150.25, 27.64) in fujairah_its ...
           fail rule/V7.M7.EN.1: 67 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   PASS  power        5 of 5 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1360 s

The hold miss follows from the 10 ps hold margin, of which extraction took
about 10 ps (global routing +10.4 ps, extracted +0.2 ps in the flow's own
timing). core_rst_n was never buffered, from placement on. After this run the
margin was raised to 20 ps and the clock tree stage was given a step that
buffers every input that meets logic directly (tried alone on the placed
database, where it buffers core_rst_n and nothing else). The flow has not
been run through with either change yet. The short is the residency stack above. Both DRC rules fire
at the power grid's stacked vias between M5 and M8, not at signal wires.

Placement, macros, grid, parasitics, corners, equivalence with the
synthesized netlist, the RTL comparison, power and the static IR drop passed.
The testbench checks (design, gatesim, mutants) failed to build the edited
testbench (``dut.u_slots`` in tb/its_tb.sv), and structure and crossings
failed on entries that the configuration does not list yet. Every failing
item stands in signoff/pending.

The run took 74 minutes and ended:

.. code-block:: text

   figures: ... power_mw=84 period_ns=1 setup_slack_ns=0.043139 hold_slack_ns=-0.000609 ...
   SIGNOFF FAIL fujairah_its (not signed off): 18 passed; failed: design, gatesim, structure, crossings, routing, drc, lvs, slack, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Clocks (44 of 44), sdc, constrained and exceptions passed, so the tree meets
sign-off's clock slew and port-register skew limits. Sign-off reads 43.1 ps of
setup slack against the flow's 27.3 ps. The record check has no row in
runs/signoff.csv, which is written only by a passing run with ``--record``.

What did not run
----------------

ASAP7's technology LEF has no antenna rules, so ``check_antennas`` counts 0
and no repair was run. No diode cell exists in the kit. The project's own
checks (reset-x, scan-shift and netlist-bist on the final netlist) and
``make signoff`` from a clean checkout were not run. The hold margin of 20 ps
and the input buffering that followed the sign-off have not been run through
the flow.
