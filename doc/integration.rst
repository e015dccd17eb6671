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

Outline
-------

The die is 355.968 um by 90.720 um (32,293.4 um2), with the core 2.16 um
inside it on every side (351.648 um by 86.400 um). The long edges face north
and south. The eleven macros stand in one row along the north edge, and the
block's metal fills M1 to M9: signals on M1 to M7 and power on M8 and M9. The
abstract view (`Hand-off views`_) gives the pins and covers the whole block on
every layer.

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

.. list-table:: Insertion delay inside the block on the release 1.5 layouts of both grades, whose clock trees are the same (``make RUN=fujairah_its clock-structure`` and ``make RUN=fujairah_its_8800 clock-structure`` on the build of commit cd85acf)
   :header-rows: 1

   * - Clock
     - Mean at SS
     - Mean at FF
     - Skew over all sinks, SS / FF
   * - ``core_clk``
     - 217.5 ps
     - 125.7 ps
     - 48.4 / 29.8 ps
   * - ``reg_clk``
     - 219.9 ps
     - 130.5 ps
     - 4.8 / 4.5 ps
   * - ``tap_tck``
     - 134.2 ps
     - 81.9 ps
     - 13.7 / 6.9 ps

Port budgets count from the mean arrival at the registers, so a top that
balances its own registers to the block's must allow for these latencies. The
timing models carry them inside their arcs.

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

The pins of each interface spread over a stretch of their edge. Offsets run
from the die's west edge (north and south) or its south edge (west and east).

.. list-table:: Pin stretches of the release 1.5 layouts of both grades (the floorplan of the 8000 grade's build of commit cd85acf, which the speed grade keeps)
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch (um)
     - Layers
   * - North
     - ``msi_`` (66)
     - 35.6 to 121.0
     - M5, M7
   * - North
     - ``cmd_`` (140)
     - 135.3 to 249.2
     - M5, M7
   * - South
     - ``core_clk``, ``core_rst_n``
     - 176.2 to 179.8
     - M3, M5
   * - South
     - ``res_`` (66)
     - 192.2 to 249.2
     - M3, M5, M7
   * - South
     - ``fwd_`` (67)
     - 251.0 to 268.8
     - M3, M5, M7
   * - South
     - ``mreq_``, ``mrsp_`` (614)
     - 270.1 to 354.2
     - M3, M5, M7
   * - West
     - ``axi_``, ``reg_clk``, ``reg_rst_n`` (108)
     - 5.4 to 85.3
     - M4, M6
   * - East
     - ``scan_in``, ``scan_out`` (32), then ``scan_en``, ``scan_mode``,
       ``tap_`` (7)
     - 3.6 to 39.9
     - M4, M6

The forward link sits just west of the memory link, beside the residency
column where the slice decides to forward or pend. ``make handoff`` writes the
pin order of the north and south edges from the final layout, one file for
the root complex (``pins_root_complex.csv``) and one for the mesh stop
(``pins_mesh_stop.csv``), each pin with its direction, layer and offset from
the die's west edge, from west to east. The neighbours place their pins in
that order, so that the wires between the edges run straight.

Test
----

The 16 scan chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. Shift at
up to 200 MHz with ``scan_mode`` and ``scan_en`` at 1, and capture at 1.0 GHz
with ``scan_mode`` at 1 and ``scan_en`` at 0. Both ``core_clk`` and
``reg_clk`` clock the chains, and a ``DLLx1`` lockup latch, open while its
clock is low, sits wherever a chain passes from one clock to the other. The
scan description (`Hand-off views`_) lists each chain's cells in shift order
with its lockup latches and its inversion.

The ``SDFH`` scan cells have only a ``QN`` output, so the data inverts from
each cell to the next. No chain has an odd number of inverters on its scan
path, so ``scan_out`` returns ``scan_in`` inverted on a chain of odd length and
as shifted in on a chain of even length.

.. list-table:: Scan chains of the release 1.5 layouts of both grades (``make RUN=fujairah_its handoff`` and ``make RUN=fujairah_its_8800 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Chains
     - Cells
     - ``scan_out`` against ``scan_in``
     - Lockup latches
   * - 0 to 4
     - 805
     - inverted
     - 2 each on chains 2 to 4
   * - 5 to 15
     - 804
     - as shifted in
     - 2 each on chains 5 to 11

The TAP is a standalone IEEE 1149.1 TAP. The chip's test controller decides
how it reaches the four copies. Registers shift least significant bit first,
``tap_tdi`` is sampled on the rising edge of ``tap_tck`` and ``tap_tdo``
changes on the falling edge. The instruction register is 4 bits long and
captures ``0001``.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Captures
   * - 0001
     - ``IDCODE``
     - 32 bits
     - 0x00000001
   * - 1000
     - ``BIST_CTRL``
     - 1 bit, the start bit
     - the start bit
   * - 1001
     - ``BIST_STATUS``
     - 15 bits
     - the status, each bit through its own synchronizer into ``tap_tck``
   * - 1111, and every code not listed
     - ``BYPASS``
     - 1 bit
     - 0

.. list-table:: ``BIST_STATUS`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - draining
     - the slice drains before the march
   * - 1
     - running
     - March C- runs and the macros are on the BIST bus
   * - 2
     - done
     - the last run completed
   * - 3
     - pass
     - the last completed run found no fault
   * - 14:4
     - fail
     - one sticky bit for each macro, in the order of *Fujairah-ITS
       interface*, "Test access port and memory BIST"

``tap_trst_n`` resets the TAP asynchronously. It puts the controller in
Test-Logic-Reset, selects ``IDCODE``, clears the start bit and holds
``tap_tdo`` low. Test-Logic-Reset reached through ``tap_tms`` does the same.
The sequencer and its status are reset by ``core_rst_n``.

A BIST run starts when you set the start bit through ``BIST_CTRL``. Poll
``BIST_STATUS`` until done is set, read pass and the fail bits, and clear the
start bit before the next run. Clearing the start bit earlier stops the run.
``core_clk`` must run at 1.0 GHz throughout. The run takes these cycles of
``core_clk``:

.. list-table:: BIST sequence
   :header-rows: 1

   * - Step
     - Cycles
   * - Start bit through the synchronizer
     - 2
   * - Drain of the slice
     - at least 16, until the slice is drained
   * - March C-, ascending (w0)
     - 256
   * - Ascending (r0, w1)
     - 512
   * - Ascending (r1, w0)
     - 512
   * - Descending (r0, w1)
     - 512
   * - Descending (r1, w0)
     - 512
   * - Ascending (r0)
     - 256
   * - Flush of the last reads and compares
     - 16
   * - Clear of every cache entry and pending line, then done
     - 2

The march takes 2,560 cycles. The 128-word residency ways and the 64-word
pending buffer are accessed only at the addresses they hold, so they idle in
part of the march. The flow writes these tables as ``fujairah_its_tap.json``
from the RTL (`Hand-off views`_).

Hand-off views
--------------

Release 1.5 ships three layouts of the block, all built from one RTL, each
with a kit of views. The 8000 grade (1.0 GHz) has its kit in
``kit/grade_8000/``, the speed grade 8800 (1.1 GHz) in ``kit/grade_8800/``, and
the derivative 2:1 in ``kit/derivative_2to1/`` (`Derivative 2:1`_). The two
grades share the outline, the pins, the pin order and the scan chains, and
differ in their timing models and constraints.

The ``ID`` register reads 0x49545301 in all three layouts, as it did in every
earlier release, so software cannot tell them apart by it. The chip must
record which layout it carries by other means.

The kit holds the views that read as text, the cover abstract among them. The
GDS, the netlist and the parasitics (121, 9 and 89 MB on the 8000 grade's
release 1.5 layout) are too large for the repository. They stay build outputs,
and the kit's ``manifest.md5`` gives the MD5 and size of each. Each committed
file says in its first line which make target writes it (a comment in every
format but JSON, whose first key ``generated_by`` carries it), so a CSV reader
must skip the lines that begin with ``#``. In the 8000 grade's kit that line of
every view carries ``Generated by make RUN=fujairah_its handoff-views``.

.. list-table:: The kit of each grade
   :header-rows: 1

   * - File
     - Serves
     - Checked by
   * - ``fujairah_its.lef``
     - Cover abstract: the signal pins, ``VDD`` and ``VSS`` on their M9
       straps, and obstructions over every layer of the block (`Abstract`_)
     - ``rebuilt`` (exact), the router, which routes a top to every signal
       pin, the pin orders, and the model comparisons, which place the block
       from it
   * - ``lib/fujairah_its_MODE_CORNER.lib``
     - Timing model of ``func``, ``capture``, ``shift`` and ``bist`` at SS
       and FF, eight for each grade
     - the sign-off ``rebuilt`` check against the views that its build wrote
       (Liberty figures within 1% or 0.5 ps), the timer's read-back, and the
       comparison of each model with flat timing (`Timing models`_)
   * - ``sdc/fujairah_its_MODE_CORNER.sdc``
     - Stand-alone constraints of each mode at each corner
     - ``rebuilt`` (exact), and a read on the netlist with no name that
       matches nothing
   * - ``pins_root_complex.csv``, ``pins_mesh_stop.csv``
     - Pin order of the north and south edges, the same for both grades
     - ``rebuilt`` (exact), the abstract's pins, and for the speed grade
       ``pin-order-8000``, which compares it with the 8000 grade's
   * - ``fujairah_its.stil``
     - Scan chains, the same for both grades
     - ``rebuilt`` (exact), and a scan shift of the netlist through the
       described chains
   * - ``fujairah_its_tap.json``
     - TAP instructions and memory BIST, the same for both grades
     - ``rebuilt`` (exact), and a BIST run on the netlist through the
       described TAP
   * - ``manifest.md5``
     - MD5 and size of ``fujairah_its.gds``, ``.v`` and ``.spef``
     - ``handoff-check-manifest``, which compares the rebuilt files with it
       and fails on any difference or missing file

``make RUN=fujairah_its handoff`` builds every view of the 8000 grade from its
final layout into ``build/fujairah_its/handoff/`` and reads each one back with
the tool that consumes it. ``make RUN=fujairah_its_8800 handoff`` does the same
for the speed grade in ``build/fujairah_its_8800/handoff/``, and ``make
RUN=fujairah_its_2to1 handoff`` for the derivative. ``make RUN=... kit`` copies
the text views into the run's kit and writes the manifest. ``make signoff``
builds the views before the sign-off command runs, so its ``rebuilt`` check
compares the committed kit with views made from a clean build. ``make
check-kit`` reads the three kits without a build, and CI runs it. The GDS is
written with its library and cell dates set to zero, so two builds of one
layout give one MD5. The target fails, with the reason printed, if a view
cannot be built or a read-back fails, and ``make check-handoff-fail`` runs each
read-back on a bad input, where it must fail.

.. list-table:: Views of a build
   :header-rows: 1

   * - View
     - File in ``handoff/``
     - Read back by
   * - Merged GDS
     - ``fujairah_its.gds``
     - KLayout: the top cell, its outline against the die and a layout for
       every placed cell but the macros
   * - Cover abstract
     - ``fujairah_its.lef``
     - the router, which places the block in a top of its own and routes to
       every signal pin, and the timer, as the cell of a top that
       instantiates the block
   * - Timing models at SS and FF
     - ``lib/fujairah_its_MODE_CORNER.lib`` for ``func``, ``capture``,
       ``shift`` and ``bist``
     - the timer, which reads each one, and times each model in the same
       top against flat timing of the block
   * - Netlist, scan-stitched, macros as cells
     - ``fujairah_its.v``
     - the timer, linked with the cell and macro libraries
   * - Parasitics
     - ``fujairah_its.spef``
     - the timer: every net with a driver and a load annotated
   * - Constraints for each mode at each corner
     - ``sdc/fujairah_its_MODE_CORNER.sdc``
     - the timer, on the netlist, with no name that matches nothing
   * - Scan description (STIL)
     - ``fujairah_its.stil``
     - the simulator, which shifts the netlist through the described chains
   * - TAP and BIST description
     - ``fujairah_its_tap.json``
     - the simulator, which runs BIST on the netlist through the described TAP
   * - Pin order of the north and south edges
     - ``pins_root_complex.csv``, ``pins_mesh_stop.csv``
     - the abstract's pins

The figures in the sections below describe the release 1.5 layouts of both
grades, built from the RTL of commit cd85acf. The abstract's, the constraints',
the model comparisons and the reset paths come from ``make RUN=fujairah_its
handoff`` on the 8000 grade's layout (final DEF MD5
260dbf196f283459c547ca9bcbf18c43) and ``make RUN=fujairah_its_8800 handoff`` on
the speed grade's (final DEF MD5 0dd3f7b91a3df0ec43e950bd7f2b111c), the builds
that wrote the release 1.5 kits of the two grades. The two abstracts differ
only in their first line, and the reference arrivals are the same on both
layouts. The derivative's figures are given in `Derivative 2:1`_.

Abstract
~~~~~~~~

The abstract is a cover abstract. The chip's router sees the block's pins and
one obstruction over the whole block on each layer, and none of the block's
own wiring. Each signal pin is written on its layer exactly as the final
layout places it, half inside and half outside the block's edge. ``VDD`` and
``VSS`` are ``USE POWER`` and ``USE GROUND`` pins with a port shape on each of
their M9 straps (64 and 65 straps, 1.6 um wide, from 2.151 um to 88.569 um),
which the chip's bumps reach from the pad layer. The size, origin, class,
``FOREIGN`` and symmetry are those of the layout.

The obstructions cover the block's outline on M1 to M9 and on the via layers
V1 to V8. They are cut back in two places only:

* At each signal pin, on the pin's own layer, from the block's edge to the
  pin's inner end, with a clearance on every side of the pin. The clearance
  is the larger of one track pitch and the spacing that the layer asks next
  to wide metal. The technology LEF spaces obstructions by their own width
  (``USEMINSPACING OBS OFF``), so the cover counts as wide metal. A wire of
  another net would need the layer's spacing to the pin, its own width and
  the wide spacing to the cover, more than the clearance, so only the pin's
  own wire fits into a cut. A first cut of one track pitch on every layer,
  routed to on release 1.0's layout, left 304 spacing markers between the
  cover and the pins on M4 and M5 of the west and south edges.
* On M9, round each strap by 1.0 um, the spacing that M9 asks beside a strap
  over 1 um wide on a parallel run over 1.8 um. The 1.12 um gaps between
  straps are left open, and no wire fits into them.

.. list-table:: Cover of each layer on the release 1.5 layouts of both grades (``make RUN=fujairah_its handoff`` and ``make RUN=fujairah_its_8800 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Layer
     - Signal pins
     - Clearance
     - Share of the die covered
   * - M1, M2, M8, V1 to V8
     - none
     - none
     - 100%
   * - M3
     - 251 south
     - 36 nm (track pitch)
     - 99.996%
   * - M4
     - 54 west, 20 east
     - 72 nm (wide spacing)
     - 99.996%
   * - M5
     - 103 north, 250 south
     - 72 nm (wide spacing)
     - 99.979%
   * - M6
     - 54 west, 19 east
     - 72 nm (wide spacing)
     - 99.996%
   * - M7
     - 103 north, 248 south
     - 72 nm (wide spacing)
     - 99.980%
   * - M9
     - none (straps of ``VDD`` and ``VSS``)
     - 1.0 um round each strap
     - 3.690%

On those layouts the abstract has 1,131 obstruction rectangles and takes
220 kB. The chip must route nothing across the block (see `Power`_), and the
cover makes the router keep to that.

Routing to the abstract
~~~~~~~~~~~~~~~~~~~~~~~

``handoff-check-abstract`` reads the abstract back as a chip's router would.
It places the block in the middle of a top of its own, whose die is 5.76 um
larger than the block on every side. The margin is two periods of 2.88 um, the
least common multiple of the track pitches of M3 to M9, so the block's pins
stay on the top's tracks. Every one of the 1,102 signal pins gets a top pin on
the facing die edge, on the same layer and at the same offset, and each net
runs straight across the margin. Global and detailed routing follow on M2 to
M7.

The check fails if global routing fails, if the router's violation report is
missing or holds a line it cannot parse, if the report holds any marker, if
the router's wiring check finds an open, a dead end or a ring, or if a net is
left without wire. It also fails if a signal pin's way to the edge on its own
layer is covered within the layer's minimum spacing. The router cannot see
that fault, because it enters each pin at the part that lies outside the
block, so the check looks for it in the abstract that the router has read.

.. list-table:: Routing to the abstract on the release 1.5 layouts of both grades (``make RUN=fujairah_its handoff`` and ``make RUN=fujairah_its_8800 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Layout
     - Nets routed
     - Markers
     - Wiring faults
     - Covered pins
     - Run time
   * - Release 1.5, 8000 grade
     - 1,102 of 1,102
     - 0
     - 0
     - 0
     - 0.9 s
   * - Release 1.5, speed grade 8800
     - 1,102 of 1,102
     - 0
     - 0
     - 0
     - 0.4 s

In both runs every net was one straight wire on its pin's layer, 6,337 um in
all, with no via. The run time is the script's own, from its start to its
verdict, and moves by a few tenths of a second from run to run.

``make check-handoff-fail`` runs the check on two bad abstracts of
``msi_valid``, a north pin on M7. With the M7 cover left uncut at the pin, up
to the north edge, the router still routes every net without a marker, and the
check fails on the covered pin. With the cover laid over the pin and 0.2 um
past the north edge, the router leaves a short on M7 at ``msi_valid``, and the
check fails on that marker.

Constraints
~~~~~~~~~~~

The block's own constraints count the port budgets from a register clocked at
the mean clock arrival, which the sign-off helper finds on the clock tree. The
final stage writes each mode's constraints as ``final_MODE.sdc``. These need
no other file, but they still name that register as a ``-reference_pin``, so
their numbers exist only with this netlist's clock tree and parasitics.

Each hand-off file stands alone on the netlist instead. The reference is
replaced by the register's clock arrival at the file's corner. The late
arrival is added to a ``-max`` input delay and the early one to a ``-min``
input delay, and an output delay loses the early arrival for ``-max`` and the
late one for ``-min``. Use the SS file for setup and each corner's file for
hold. The driving cell is the ``BUFx4`` of the corner's own library.

.. list-table:: Reference arrivals on the release 1.5 layouts of both grades, early and late, in ps (``make RUN=fujairah_its handoff`` and ``make RUN=fujairah_its_8800 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Clock
     - Reference register
     - SS
     - FF
   * - ``core_clk``
     - ``u_res_cache.valid[143]``
     - 197.41, 237.55
     - 114.95, 136.40
   * - ``reg_clk``
     - ``u_axi_slave.axi_rdata[4]``
     - 205.83, 234.85
     - 122.19, 139.04
   * - ``tap_tck``
     - ``u_tap.g_status_sync[14].u_sync.meta``
     - 123.85, 142.54
     - 75.92, 86.87

On the extracted layout the numbers time every input exactly as the references
did. An output loses the clock reconvergence credit that its register shared
with the reference register, at most 29.01 ps at SS and 16.85 ps at FF on the
release 1.5 layouts of both grades. In ``capture`` and ``shift`` the resets
reach the logic and some outputs straight from their pins, under a
``set_max_delay -ignore_clock_latency``. There the reference form drops the
arrival on the capture side only and the numbers count it on both sides, so 12
ports time differently, by up to 205.8 ps at SS and 122.2 ps at FF. On the
release 1.5 layouts every slack stayed positive. The worst in ``func`` was
+12.9 ps of setup (+10.4 ps on the speed grade) and +24.7 ps of hold at SS, and
+8.0 ps of hold at FF.

Timing models
~~~~~~~~~~~~~

The models are extracted from the routed layout with its parasitics, one
session for each corner and mode, so that the FF model gets the fast clock to
output. They are written from the hand-off constraints without their driving
cells, since a driving cell on the clock port would be counted into every arc.

Each of the four modes has a model of its own. On the release 1.5 layouts of
both grades the ``func`` and ``bist`` models are equal, which ``make handoff``
reports as ``shared: func,bist``. On the derivative's they differ at one port,
``res_valid``, by 33.07 ps at SS and 16.49 ps at FF. ``capture`` and ``shift``
differ from ``func`` at the resets and the outputs that they reach in scan
mode, and ``shift`` has setup and hold arcs on ``scan_en``, which ``capture``
holds at 0. ``make handoff`` compares the models of every pair of modes and
writes the differences to ``handoff/work/modes_ss.rpt`` and ``modes_ff.rpt``.
It fails if two modes that the run names as shared differ, or if any other
two are equal.

Time a model as a cell of its own under the derates of the block's
constraints, 5% late and early on cell and net delays. The model's delay arcs
carry no derate and take yours. Its setup and hold arcs carry the block's
derates inside. Give the ports no driving cell other than your own logic, and
use the clocks' real transitions.

Each model is compared with flat timing of the block under the same
constraints (``handoff-check-models``). The block is instantiated as one cell
of its abstract and model in a top of its own, and each port's worst setup and
worst hold slack, for inputs against their clock and for outputs from their
clock, must agree with the flat figure within 1.0 ps. The differences have
these sources:

- Clock latency is inside every arc, looked up at the clock's transition,
  which is zero on both sides, a point of the model's tables.
- Neither side has a driving cell, and the input transitions are zero, again
  a point of the tables.
- Both sides take the same derates, the model on its delay arcs alone.
- The table values are rounded to 0.01 ps.
- The model reads its delays linearly between load points, and the 5 fF load
  on each output lies between two of them. This is the only term of size.

.. list-table:: Largest difference of each model to flat timing on the release 1.5 layouts of both grades, in ps (``make RUN=fujairah_its handoff`` and ``make RUN=fujairah_its_8800 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Mode
     - Release 1.5 (8000 grade), SS
     - Release 1.5 (8000 grade), FF
     - Release 1.5 (speed grade 8800), SS
     - Release 1.5 (speed grade 8800), FF
   * - ``func``
     - -0.92 setup (``msi_ready``), -0.51 hold (``axi_rdata[4]``)
     - -0.54 setup (``msi_ready``), -0.23 hold (``mreq_valid``)
     - -0.87 setup (``msi_ready``), -0.51 hold (``axi_rdata[4]``)
     - -0.52 setup (``msi_ready``), -0.22 hold (``mreq_valid``)
   * - ``capture``
     - -0.82 setup (``cmd_ready``), -0.51 hold
     - -0.36 setup (``axi_rdata[13]``), -0.19 hold (``scan_out[11]``)
     - -0.45 setup (``cmd_ready``), -0.51 hold
     - -0.36 setup (``axi_rdata[13]``), -0.19 hold (``scan_out[11]``)
   * - ``shift``
     - -0.82 setup, -0.51 hold
     - -0.36 setup, -0.19 hold
     - -0.45 setup, -0.51 hold
     - -0.36 setup, -0.19 hold
   * - ``bist``
     - -0.92 setup, -0.51 hold
     - -0.54 setup, -0.23 hold
     - -0.87 setup, -0.51 hold
     - -0.52 setup, -0.22 hold

The tables alone cannot bound the linear reading, since the curve between two
load points is not in the model, so the tolerance of 1.0 ps is a measured
bound, set from the differences on the layouts of releases 1.0 and 1.1 and of
the speed grade with some room. A model with the setup arcs of ``cmd_valid``
2 ps too long fails the comparison at that port, as does the FF model in place
of the SS one.

The resets
~~~~~~~~~~

``core_rst_n`` and ``reg_rst_n`` are left out of the comparison, and the
models carry no setup or hold arc at them. The block bounds every path from
these pins by a ``set_max_delay`` of one period of their own clock with
``-ignore_clock_latency``, which a model cannot carry. In ``func`` and
``bist`` the pins reach only the first stage of their synchronizer. In
``capture`` and ``shift`` they reach the logic and some outputs straight, and
the ``capture`` and ``shift`` models hold those combinational arcs to the
outputs.

Time the reset pins at the top in one of two ways. Either time them flat with
the block's netlist and parasitics from the build (``fujairah_its.v`` and
``fujairah_its.spef``) and the block's own bound, or give the chip's path to
the pin a ``set_max_delay`` of one period with ``-ignore_clock_latency``, less
the block's own worst path from the pin below. Outside scan mode the
synchronizers leave only the pulse width of `Resets`_ to meet.

.. list-table:: Worst path from each reset pin inside the block on the release 1.5 layouts of both grades, in ps (the path with the least slack; ``make RUN=fujairah_its handoff`` and ``make RUN=fujairah_its_8800 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Mode
     - Pin
     - Release 1.5 (8000 grade), SS
     - Release 1.5 (8000 grade), FF
     - Release 1.5 (speed grade 8800), SS
     - Release 1.5 (speed grade 8800), FF
   * - ``func``, ``bist``
     - ``core_rst_n``
     - 90.1
     - 47.6
     - 76.2
     - 43.0
   * - ``func``, ``bist``
     - ``reg_rst_n``
     - 35.2
     - 17.6
     - 35.2
     - 17.6
   * - ``capture``, ``shift``
     - ``core_rst_n``
     - 649.6
     - 102.3
     - 601.2
     - 88.1
   * - ``capture``, ``shift``
     - ``reg_rst_n``
     - 263.0
     - 124.8
     - 263.0
     - 124.8

The timing-model sessions print these paths with their end points in
``handoff/work/timing_model_MODE_CORNER.log``.

Pin order
~~~~~~~~~

Each pin order file lists the edge's pins from west to east, with direction,
layer and the offset of the pin's centre from the die's west edge in um. The
north edge has 206 pins and the south edge 749.

Derivative 2:1
--------------

The derivative chip places each slice in a space twice as long as it is tall.
Its block is the grades' RTL at the 8000 grade's clocks and budgets, laid
out afresh (*Fujairah-ITS specification*, "Derivative 2:1"). Everything
on this page holds for it but the outline, the pins' places, the bump map and
the kit, which follow.

Outline and pins
~~~~~~~~~~~~~~~~

The die of the release 1.5 layout is 250.560 um by 127.440 um (31,931.4 um2),
with the core 2.16 um inside it on every side (246.240 um by 123.120 um). The
ports and their edges are the strip's. Along each edge of the release 1.5
layout, in um from the die's south-west corner (the floorplan stage of the
derivative's build of commit cd85acf, ``2_floorplan.log``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Layers
   * - North
     - ``msi_`` 66, ``cmd_`` 140
     - 25.1 to 85.2, 95.2 to 175.4
     - M5, M7
   * - South
     - ``res_`` 66, memory link 614, ``fwd_`` 67, ``core_clk`` and ``core_rst_n`` at the middle
     - 79.4 to 103.0, 103.4 to 191.8 with a gap at 124.7 to 126.3, 192.2 to 214.4, 124.8 to 126.2
     - M3, M5, M7
   * - West
     - AXI4-Lite, ``reg_clk``, ``reg_rst_n``, 108
     - 7.6 to 119.8
     - M4, M6
   * - East
     - ``scan_in``, ``scan_out`` by bit, 32, then ``scan_en``, ``scan_mode``, ``tap_``, 7
     - 2.8 to 15.2, 15.8 to 21.2
     - M4, M6

No pin lies on the south edge east of 214.4 um, under the pending buffer. The
pin order files of the derivative's kit give each pin's layer and offset, in
the same form as the grades' (`Pin order`_), and are the derivative's own: the
mesh stop's and root complex's pin orders of the strip do not fit it.

Bump map
~~~~~~~~

The derivative's grid is built for bumps in five columns by three rows of the
50 um array, VDD and VSS alternating with VSS at the centre, which gives 8 VDD
and 7 VSS bumps. In die coordinates of the release 1.5 layout the columns lie
at x = 25.280, 75.280, 125.280, 175.280 and 225.280 um and the rows at y =
13.720, 63.720 and 113.720 um, so the middle row runs on the core's centre
line. The chip must place the block with its mid-height on a bump row of its
array and the centre column on a bump column, VSS on the centre bump. The bump
map is part of the hand-off. Where the chip's bumps fall elsewhere, the grid
and the static IR drop must be run again with the real positions, since the
grid's feed points (``signoff/ir_sources_2to1.toml``) are taken under these
pads.

Kit
~~~

``kit/derivative_2to1/`` holds the same views as the grades' kits, checked
the same way, and is written by ``make RUN=fujairah_its_2to1 kit``. On the
release 1.5 layout its cover abstract is 219,446 bytes, and ``make
RUN=fujairah_its_2to1 handoff`` placed it in a top 5.76 um larger on every side
and routed all 1,102 signal nets to it with 0 markers and 0 opens. Each model
was compared with flat timing of the derivative's final layout in the same way
as the grades' (`Timing models`_).

.. list-table:: Derivative models against flat timing on the release 1.5 layout (largest difference, ps; ``make RUN=fujairah_its_2to1 handoff`` on the build of commit cd85acf)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``func``
     - -0.58 (``fwd_active``)
     - -0.66 (``tap_tdo``)
     - -0.37 (``res_ready``, ``msi_ready``)
     - -0.18 (``scan_out[13]``)
   * - ``capture``
     - -0.46 (``scan_out[15]``, ``mreq_addr[34]``)
     - -0.66 (``tap_tdo``)
     - -0.37 (``msi_ready``, ``res_ready``)
     - -0.18 (``scan_out[13]``)
   * - ``shift``
     - -0.46 (``scan_out[15]``, ``mreq_addr[34]``)
     - -0.66 (``tap_tdo``)
     - -0.37 (``msi_ready``, ``res_ready``)
     - -0.18 (``scan_out[13]``)
   * - ``bist``
     - -0.58 (``fwd_active``)
     - -0.66 (``tap_tdo``)
     - -0.37 (``res_ready``, ``msi_ready``)
     - -0.18 (``scan_out[13]``)

Where two ports differ by the same amount to 0.01 ps, the table names both,
the one that ``handoff-check-models`` reports first. The figures are a record
of ``make RUN=fujairah_its_2to1 handoff`` on the derivative's release 1.5
layout (final DEF MD5 284af8daf18f564c01db0079486ed8b4), built from the RTL of
commit cd85acf, whose views are the release 1.5 kit.
