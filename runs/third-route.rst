Third routed pass and RTL freeze
================================

The second pass left DRC markers at the power grid's via stacks, the reset
port without a buffer, and LVS and the gate-level simulations not rerun
(*Runs*, "Second routed pass"). This pass rebuilt the layout from the
floorplan of commit 543c9ff with two changes and ran the whole sign-off once,
in all four modes.

- Each via stack from an M5 strap to an M8 strap now has seven rows of cuts.
  A stack that filled the whole crossing left M6 and M7 landings as tall as
  the M8 strap (1.536 um), wider than M6 may be along its length, and put V7
  cuts at the landing's edge. With seven rows each landing is 522 nm tall.
- The outline is given as the frozen figures (351.648 by 86.400 um), which
  are the ones the floorplan computed from the netlist before.

The same commit meant to keep the buffer that the tree stage puts on
``core_rst_n``, but it named the inserted cell without the number that the
tool appends, so the buffer was still taken out as idle. The next commit
finds the cell on the port's net and keeps it.

Sign-off of the first layout
----------------------------

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  clocks       44 of 44 items passed
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row fujairah_its:gatesim: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row fujairah_its:lvs:shorts: remove the row
   OPEN  electrical   24 of 25 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M6.W.2: nothing fails under the pending row fujairah_its:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row fujairah_its:drc:rule/V7.M7.EN.1: remove the row
   PASS  ir           2 of 2 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL fujairah_its (not signed off): 24 passed; failed: gatesim, drc, lvs; open: electrical, record

Three of the four failures are pending rows whose faults are gone: the deck
now passes both via rules, LVS finds no short and no open, and every bench
test passes on the synthesized and the final netlist from three random
starts and from all ones. The deck ran on 72 of the die's 360 windows, as it
draws them, and left 35,815 markers in 13 rules that stock blocks break too.
The only design fault left is the reset port's buffer. The record item wants
a first row in the run table, which a passing run writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - DRC markers in judged rules
     - 503 (first pass; not rerun on the second)
     - 0
   * - LVS shorts and opens
     - 1 short (first pass)
     - 0 and 0 of 72,512 nets
   * - Setup at SS (sign-off)
     - every item passed
     - +41.9 ps, into ``u_res_cache.u_way1.u_macro/we_in``
   * - Hold at FF (sign-off)
     - every item passed
     - +10.5 ps, ``axi_wdata[17]`` into the AXI write register
   * - core_clk skew over all sinks, SS / FF (``make clock-report-final``)
     - 50.8 / 40.7 ps
     - 49.1 / 36.9 ps
   * - reg_clk against the core_clk mean, SS / FF
     - -14.7 ps at SS
     - -12.0 / -8.3 ps
   * - Static IR, worst rail
     - 1.38% (first pass)
     - 1.65% on VSS, 11.6 mV at ``u_res_cache.u_way0.u_macro``
   * - Power, all-hit workload at TT
     - 84.0 mW (first pass)
     - 83.9 mW
   * - Routed signal wire
     - not recorded
     - 519.7 mm

IR drop rose from the first pass because each M5-to-M8 stack now has seven
rows of cuts where it had up to twenty. It stays well under the 2.4% limit.

Project checks on the first layout
----------------------------------

Run on the same final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make floorplan-final``)
     - 53.0% starting utilization, 16 chains of 804 to 805 flops (0.09% from
       the average), a lockup latch at every change of clock, no chain ending
       on a synchronizer's first stage
   * - SLVT share (``make slvt-final``)
     - 0 of 70,963 cells
   * - Scan wire (``make scan-wire``)
     - 17.2 mm of 519.7 mm, 3.32%, under 4%
   * - Scan shift on the final netlist (``make scan-shift``)
     - every chain shifts, with reg_clk 1 ns early and late
   * - BIST on the final netlist (``make netlist-bist``)
     - passes, and names each of the 11 macros when its model fails a bit

The first run of the floorplan check on this layout counted 268 flops in
chain 11, because timing repair had put a ``CKINVDCx20`` on a flop output
that feeds the next scan input, and the trace followed only BUF, HB and INV
cells. The trace now follows the clock-type cells too.

The scan wire check traces the routed wire in the DEF. Nets used only by
scan count whole (2.8 mm). On a net that the scan input shares with logic,
it counts the wire from the scan input to its first junction with the rest of
the net (14.4 mm over 12,869 such inputs). Counted as the Manhattan distance
from the driver to each scan input instead, the share would be 5.01%, and as
the distance to the nearest other pin of the net, 3.97%. The scan enable
tree (13.8 mm, 2.65%) is not counted as chain wire.

Release run
-----------

With the reset port's buffer kept (commit c00b914), the layout was rebuilt and
then built again from a clean clone of commit e017ee1 by ``make signoff
SIGNOFF_ARGS=--record``, which gave the same final DEF byte for byte. That
run passed the whole sign-off in all four modes and wrote the first rows of
the run table:

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fujairah_its: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads as not applicable in a clone outside the project's own
folder. Every project check of the run passed:

.. code-block:: text

   signoff: clock-report-final passed
   signoff: floorplan-final passed
   signoff: slvt-final passed
   signoff: scan-wire passed
   signoff: workload-power passed
   signoff: reset-x passed
   signoff: scan-shift passed
   signoff: netlist-bist passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (543c9ff)
     - Release run (e017ee1)
   * - Worst setup slack, any mode, SS to FF
     - +41.9 ps
     - +26.4 ps, ``core_rst_n`` to ``mreq_valid`` in capture mode at SS
   * - Setup at SS into registers and macros, func
     - +41.9 ps
     - +55.3 ps
   * - Hold at FF
     - +10.5 ps
     - +12.0 ps, ``axi_wdata[21]`` into the AXI write register
   * - core_clk skew over all sinks, SS / FF
     - 49.1 / 36.9 ps
     - 49.3 / 36.5 ps
   * - reg_clk against the core_clk mean, SS / FF
     - -12.0 / -8.3 ps
     - -10.8 / -7.4 ps
   * - Static IR, worst rail
     - 1.65%
     - 1.65% on VSS
   * - Placed cells
     - 70,963
     - 70,900
   * - Scan wire
     - 3.32%
     - 3.40% (17.7 of 519.4 mm)
   * - Power at TT, all-hit / BIST (``make workload-power``)
     - not run
     - 47.6 / 43.6 mW, all-hit heavier by 9.1%

The workload power of the release run comes from the final netlist with its
extracted parasitics. BIST is lighter because its window covers the whole
march, over which the pending buffer is accessed in a quarter of the cycles
and the residency ways in half. With every macro counted at one access a
cycle, all-hit still leads by 5.9%, so it stays the IR workload.

Cell count
----------

Sign-off counts 70,900 placed cells in the release run. The tree and repairs
added 6,125 hold buffers, 981 clock buffers and 4,380 repair buffers to the
netlist. That is more than the 5,700 tree and hold buffers of the estimate
(*Runs*, "Slot count"). On the first layout of this pass, 3,541 of the 6,127
hold buffers led to scan inputs, on the short shift paths between
neighbouring flops, and 77 to the macros.
``SLOT_COUNT`` is already at the bottom of its range, and each slot is about
530 cells, so the count cannot come near 50,000. ``SLOT_COUNT`` stays 24 and
the planned size of the block is about 71,000 placed cells.

RTL freeze
----------

No check of this pass calls for an RTL change. Every failure is a layout or
configuration matter, so the RTL of commit d78c48f is frozen, with the
outline of *Fujairah-ITS specification*, "Area and outline".

The sign-off command's mutants check passed in both runs with three
survivors. A stronger ``bist_fail`` run now catches one of them, and the
other two are listed with their reasons in *Fujairah-ITS verification*,
"Mutants". The release run used the bench of e017ee1, before that change.
