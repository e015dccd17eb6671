Fujairah-ITS integration notes
==============================

Fujairah-ITS is hardened as one flat block, ``fujairah_its``, and placed four
times on the chip, once for each I/O quadrant. Each copy meets the root complex
on its north edge, the mesh stop on its south edge, the AXI4-Lite configuration
fabric on its west edge and the chip's test controller on its east edge. The
ports, formats and registers are specified in *Fujairah-ITS interface*, and
the floorplan and budgets in *Fujairah-ITS specification*. This page gives
what the chip must provide to each copy and what it must know of the block's
behaviour.

Clocks
------

``core_clk`` runs at 1.0 GHz in function and at 200 MHz in scan shift, and
enters at the middle of the south edge. ``reg_clk`` is ``core_clk`` divided by
two in the chip's clock controller, and each of its rising edges must coincide
with a rising edge of ``core_clk``. In shift both clocks run at 200 MHz, still
rising together.

You must deliver ``core_clk`` and ``reg_clk`` to the block's pins with matched
latency. The block is timed with both clocks arriving at their pins at the same
time, and it balances its own ``reg_clk`` tree to the mean ``core_clk``
insertion delay within 20 ps. The register port passes every access to the
core across the two clocks as ordinary timed paths, so any difference at the
pins adds directly to their skew. Keep the difference within 20 ps. If the chip
cannot, the block's timing must be run again with the real difference as clock
latency.

``tap_tck`` runs at up to 50 MHz, asynchronous to both other clocks, and may
stop while the TAP is not in use.

Resets
------

Each clock domain has its own active-low reset, and you may assert any one of
them alone, at any time, in mid-traffic. ``core_rst_n`` and ``reg_rst_n`` are
synchronized by two flip-flops of their clock for assertion and release alike.
A reset takes effect at the second rising edge of its clock after the pin falls
and ends at the second rising edge after it rises. The clock must run while the
reset is asserted, and the pin must stay low over at least two rising edges of
its clock, or the reset may be missed. Every ready output closes at the edge
where its domain enters reset.

What each reset does alone is given in *Fujairah-ITS interface*, "Clocks and
resets". For the chip, note these consequences:

- A core reset alone loses the configuration registers, so software must
  program the table bases and ``CTRL.ENABLE`` again before the slice takes
  MSIs.
- A core reset alone loses the pending buffer's contents. Interrupts already
  held there as bits or masks, and not yet written to memory, are lost.
- A command or residency update in progress when a core reset takes effect
  gets no completion or acknowledgement. The slice may already have written
  the vPE entry, and an update sent again then meets a state that it does not
  expect, which is a protocol error without acknowledgement. Software must
  bring the slice's vPE table and the redistributors' state back into
  agreement. Note that the residency port reopens as soon as ``mrsp_idle``
  has been seen, whatever ``CTRL.ENABLE`` holds.
- A register port reset alone ends the AXI transaction in progress without a
  response. The AXI fabric must end that transaction itself. The
  configuration is kept.
- ``tap_trst_n`` resets the TAP asynchronously and needs no clock. Hold it low
  from power-up until the TAP is used, so that no BIST run can start by
  itself.

``scan_mode`` must be 0 in function. With ``scan_mode`` at 1 the reset
synchronizers are bypassed and the resets come straight from their pins.

Memory link
-----------

The mesh stop answers every request, writes included, exactly once and with
the request's tag, in any order. The slice has no ready for responses, so the
mesh stop must never hold one back. The slice never has two requests with one
tag outstanding, and never has a write outstanding together with another
request to the same 32-byte word.

``mrsp_idle`` must be high only while no response is outstanding for the
slice, and it must stay correct while the slice is in reset. After a core reset
the slice issues no request and takes no new work until it has seen
``mrsp_idle`` high, and it takes and drops every response that arrives before
then. A request accepted at the edge where the reset took effect is
outstanding. If ``mrsp_idle`` never rises, the slice stays closed, and bit 1
of ``STATUS`` stays 0.

Forward link
------------

Every message uses one credit, and the slice sends only with a credit in hand.
The mesh stop must never have more than 63 credits granted and unused, which is
what the slice's 6-bit counter holds.

``fwd_active`` is low while the core is in reset and in its first cycle after,
and then high. The slice counts credits only while ``fwd_active`` is high, and
its count starts from zero. Whenever ``fwd_active`` rises, the redistributors
grant credits afresh, for the entries that they have free. Messages that the
slice sent before its reset may still be in the mesh and must be delivered and
taken as usual.

The mesh must deliver the messages for each redistributor in the order the
slice sent them. Messages for different redistributors may pass each other.
The order matters because a descheduled acknowledgement must reach the
redistributor behind every interrupt for the vPE that the slice forwarded
before it.

Residency handshakes
--------------------

A redistributor sees the following exchanges with one slice for vPE V. The
updates, their expected states and the message formats are given in
*Fujairah-ITS interface*, "Residency link" and "Forward link".

Descheduling from R1
   R1 sends descheduled. The slice stops forwarding V's interrupts and holds
   them as masks, then sends the descheduled acknowledgement to R1 behind
   every interrupt for V that it has forwarded. After the acknowledgement, R1
   writes V's pending table, waits until its writes are complete, and sends
   table written. The slice then merges its masks into the table (fetched data
   OR mask), so the bits that R1 wrote are kept.

Resident at R2
   R2 sends resident. From the point the slice applies the update,
   interrupts for V go to R2, and those it held before reach R2 through the
   pending table. The slice writes back every pending line of V that it
   holds, waits for the writes to complete and sends the resident
   acknowledgement to R2. R2 must not read V's pending table before the
   acknowledgement. From then on R2 owns the table until it next deschedules
   V, and the slice does not touch it.

Doorbell
   While V is not resident, the first interrupt that pends sends one doorbell
   to the redistributor named in V's entry. The slice sends no further
   doorbell for V until V has been resident again.

For each vPE the slice accepts only the sequence resident, descheduled, table
written, resident, and so on. An update that V's state does not expect is
counted in ``PROTOCOL_ERRORS``, changes nothing and gets no acknowledgement.

During a BIST drain the residency port stays open while any pending line waits
for table written. The redistributors must go on completing their handshakes
during a drain, or the drain cannot end.

Four slices
-----------

The four slices must never share a vPE table or a pending table. A slice merges
its bits into a pending-table line by fetching the line, setting the bits and
writing the whole line back, so two slices that did so to one line would write
over each other's bits. Each slice therefore has its own ``VTB`` and its own
vPE table, whose entries name pending tables that belong to that slice alone.
The device tables and ITTs are only read, and the slices may share them.

A redistributor that serves vPE V must keep these rules:

- Send every residency update for V to all four slices.
- Write a slice's pending table for V after that slice's descheduled
  acknowledgement, and send that slice table written, without waiting for the
  other slices. A slice in a BIST drain can wait for table written while
  another slice has its residency port closed for BIST, so waiting for all
  four could hang both. Put the bits it holds for V into the first table it
  writes.
- Deliver V's updates to each slice in handshake order. A resident update for
  V must not reach a slice before that slice has taken table written for V,
  even when it comes from another redistributor; the slice counts it as a
  protocol error otherwise.
- Read V's pending tables only after the resident acknowledgements of all four
  slices, and combine them (OR).
- Leave no bit from an earlier period in any slice's table. Clear the tables
  after reading them, or write all four in full at the next descheduling. A
  slice merges its masks into whatever its table holds, so an old bit would be
  delivered again.
- Expect up to four doorbells for V in one non-resident period, one from each
  slice.

One slice cannot run a four-slice case, so these rules are not tested on the
block. The block's testbench asserts that a slice writes only inside the
pending tables that its own vPE entries name.

Tables in memory
----------------

Software must place the device tables, the ITTs, each slice's vPE table and
the pending tables so that no two of them share a 32-byte word (*Fujairah-ITS
interface*, "Memory link"). A pending table takes 8 KiB for each vPE and its
base is 4 KiB aligned.

Software creates each vPE entry with the valid byte set and the resident,
doorbell rung and table awaited bytes at zero. While the slice runs, those
bytes and the redistributor ID are the slice's to write. After software
changes any other part of a table entry, it must send the matching
invalidation command.

Power
-----

The block has one supply, VDD and VSS, with no power switch. It uses every
metal layer up to M9, signals on M1 to M7 and power on M8 and M9, so nothing
of the chip's may cross the block below the pad layer.

The block's grid assumes bumps on a 50 um array over it, with VDD and VSS
alternating in both directions and a 20 um pad on each bump, at the positions
given in *Fujairah-ITS specification*, "Power grid". If the chip's bump array
falls elsewhere over the block, the block's grid and static IR drop must be
run again with the real positions.

The block keeps 3% of static IR drop on each rail, counted from its bump pads.
The drop in the package and the bumps, above the pads, is the chip's and adds
to it.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Outside budget, in and out
   * - North
     - Root complex
     - ``msi_``, ``cmd_``
     - 400 ps, 400 ps
   * - South
     - Mesh stop
     - ``mreq_``, ``mrsp_``, ``fwd_``, ``res_``, ``core_clk``, ``core_rst_n``
     - 450 ps, 500 ps
   * - West
     - AXI4-Lite fabric
     - ``axi_``, ``reg_clk``, ``reg_rst_n``
     - 1.0 ns, 1.0 ns on ``reg_clk``
   * - East
     - Test controller
     - ``tap_``, ``scan_``
     - 40% of the period, in and out

The outside budget is the neighbour's share of the cycle: the time it takes to
drive the block's inputs after the clock, and the time it needs from the
block's outputs to its own registers, both counted from the mean clock arrival
at the block's registers. The block is timed with a ``BUFx4`` driving each
input and 5 fF on each output.

The flow writes the pin order of the north and south edges from the placed
pins, one file for the root complex and one for the mesh stop. The neighbours
place their pins in that order, so that the wires between the edges run
straight.

Test
----

The 16 scan chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. Shift at
up to 200 MHz with ``scan_mode`` and ``scan_en`` at 1, and capture at 1.0 GHz
with ``scan_en`` at 0. The scan description lists each chain with its length
and order.

The TAP is a standalone IEEE 1149.1 TAP with a 4-bit instruction register. The
chip's test controller decides how it reaches the four copies. A BIST run is
started through ``BIST_CTRL`` and read through ``BIST_STATUS``. It takes the
drain and then about 2,560 cycles of ``core_clk`` at 1.0 GHz, which must run
throughout.

Hand-off views
--------------

The Makefile builds the views that chip integration takes:

- GDS and LEF of the block
- Liberty timing models of the block at the slow and fast corners
- the final netlist, with its scan description and TAP description
- SPEF of the final layout
- SDC for each mode (``func``, ``shift``, ``capture``, ``bist``)
- the timing and IR drop reports for every mode
- the pin order for the root complex and for the mesh stop

The README's table of targets and results says whether these views come from
a signed-off run.
