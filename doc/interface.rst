Fujairah-ITS interface
======================

This page gives everything that is seen at the ports and registers of
``fujairah_its``: signals, message formats, the memory tables that the slice
reads and writes, the registers, and the outcome wherever two requests can meet
on one address or resource. A testbench can be written from it alone. Field
positions are bit numbers, with bit 0 the least significant, and every
multi-byte value in memory is little-endian.

Clocks and resets
-----------------

Every port but the register port and the TAP is sampled and driven on the
rising edge of ``core_clk``. A transfer on a valid/ready pair happens at an edge
where both are high. An input valid may fall before its transfer.
``mreq_valid`` and its request stay until ``mreq_ready`` takes them, unless a
core reset withdraws them.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz (200 MHz in scan shift)
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted and released at any time
   * - ``reg_clk``
     - in
     - Register port clock, ``core_clk`` divided by two, rising with it
   * - ``reg_rst_n``
     - in
     - Register port reset, active low
   * - ``tap_tck``
     - in
     - TAP clock, up to 50 MHz, asynchronous to both other clocks
   * - ``tap_trst_n``
     - in
     - TAP reset, active low, asynchronous

Each reset is synchronized by two flip-flops of its own clock, for assertion
and for release alike, so every flip-flop behind it enters and leaves reset at
one edge. A reset therefore takes effect at the second rising edge of its clock
after the pin falls, and ends at the second rising edge after it rises. The
clock must run while a reset is asserted, and a reset pulse must span at least
two rising edges of its clock. ``tap_trst_n`` resets the TAP
directly and asynchronously, as IEEE 1149.1 requires.

Every ready output of a domain is low while that domain is in reset. It is a
flip-flop gated by the synchronized reset, which is itself a flip-flop, so a
port closes at the edge where its logic enters reset. A transfer accepted
before that edge is lost with the rest of the state. The AXI ready outputs
also close at the first ``reg_clk`` edge after the core enters reset, and an
access already passed to the core completes after the core reset ends.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - Reset
     - State lost
     - Ports while in reset and after
   * - ``core_rst_n``
     - Caches, slots, pending buffer, forward credits, command in progress,
       configuration registers and counters, BIST state
     - ``msi_ready``, ``cmd_ready``, ``res_ready``, ``mreq_valid`` and
       ``fwd_active`` are low. After release the first four stay low until
       ``mrsp_idle`` has been seen high; responses that arrive before that are
       accepted and dropped. ``fwd_active`` rises one cycle after release, with
       no credits. The AXI readies close at the first ``reg_clk`` edge after
       the core enters reset, and no AXI transfer is accepted after that
       edge until the core leaves reset.
       A residency update in progress is lost with no acknowledgement, and the
       vPE entry may hold some of its writes.
   * - ``reg_rst_n``
     - The AXI transaction in progress, which gets no response
     - AXI ready outputs are low. A register access already passed to the
       core domain completes there. Configuration is kept.
   * - ``tap_trst_n``
     - TAP state, instruction and BIST control bit
     - The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST run that
       is draining or running is stopped, as clearing the start bit does.

The redistributors grant forward credits afresh whenever ``fwd_active`` rises,
and credits given while it is low are ignored. The neighbours are not reset
with the slice: the root complex keeps its own state and the mesh stop finishes
the slice's outstanding memory requests, then raises ``mrsp_idle``.

Interrupt ingress
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``msi_valid``
     - in
     - An MSI write is offered
   * - ``msi_ready``
     - out
     - The slice takes it at this edge
   * - ``msi_data[63:32]``
     - in
     - Device ID
   * - ``msi_data[31:0]``
     - in
     - Event ID

Device IDs are 20 bits and event IDs 16 bits. An MSI whose device ID has a bit
set above bit 19, or whose event ID has a bit set above bit 15, is dropped and
counted in ``RANGE_DROPS``. ``msi_ready`` is low while ``CTRL.ENABLE`` is 0,
during a SYNC command, while BIST drains or runs, while the slice runs out
of free translation slots, and for single cycles that make room for cache
fills and for translations that are started again. All 24 slots
(``SLOT_COUNT``) can hold translations that miss. With every table entry cached and credits
available, one MSI is taken every cycle. The slice keeps no order between
translations, even of one device and event: a translation that misses can be
forwarded after later ones that hit.

Translation
-----------

Each MSI is translated through three tables in memory. ``DTB`` and ``VTB`` are
the device table and vPE table bases from the registers.

.. list-table:: Tables
   :header-rows: 1

   * - Table
     - Entry address
     - Entry
   * - Device table
     - ``DTB + 8 * device``
     - bit 63 valid, bits 47:12 interrupt translation table (ITT) base
       address, bits 4:0 ITT size ``n``; events ``0`` to ``2**n - 1`` are
       mapped (``n`` above 16 reads as 16)
   * - ITT
     - ``ITT base + 8 * event``
     - bit 63 valid, bits 31:16 vPE ID, bits 15:0 vINTID
   * - vPE table
     - ``VTB + 16 * vPE``
     - byte 0 bit 0 resident, byte 1 bit 0 doorbell rung, byte 2 bit 0 table
       awaited, byte 3 bit 0 valid, bytes 5:4 redistributor ID, bytes 15:8
       a word whose bits 47:12 give the pending table base address
   * - Pending table
     - ``pending table base + vINTID / 8``
     - bit ``vINTID % 8`` of that byte is the pending bit

A translation whose device entry or ITT entry is invalid, whose event is
outside the ITT size, or whose vPE entry is invalid is dropped and counted in
``UNMAPPED``. A translation whose table read returns ``mrsp_error`` is dropped
and counted in ``MEM_ERRORS``.

The outcome of a mapped translation depends on the vPE entry as the slice sees
it when the translation is decided:

.. list-table::
   :header-rows: 1

   * - vPE state
     - Outcome
   * - resident
     - An interrupt message to the vPE's redistributor
   * - not resident
     - The pending bit is set in the pending table (through the pending
       buffer); if the doorbell rung bit is clear, the slice sets it and sends
       one doorbell to the redistributor in the vPE entry

Each slice has its own vPE table and its own pending tables, set by its own
``VTB`` and vPE entries. Two slices never share a pending table, because two
slices that merged bits into one line in memory would write over each other's
bits. A redistributor that serves a vPE completes the residency handshakes
with every slice and combines the slices' pending tables.

The slice caches table entries, so software that changes a table entry must
then send the matching invalidation command. A translation that is decided
after an invalidation's completion uses no entry older than the invalidation.

Command link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - in, out, in
     - One command a transfer
   * - ``cmd_cpl_valid``
     - out
     - One-cycle completion, in command order, never held back
   * - ``cmd_cpl_tag[7:0]``
     - out
     - The completed command's tag
   * - ``cmd_cpl_error``
     - out
     - The command had an unknown opcode or an ID out of range

.. list-table:: Command format
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - opcode
   * - 123:116
     - tag, returned with the completion
   * - 95:64
     - vPE ID (bits above 15 must be zero)
   * - 63:32
     - device ID (bits above 19 must be zero)
   * - 31:0
     - event ID (bits above 15 must be zero)

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Effect before completion
   * - 1
     - ``INV_EVENT``
     - Cached state of (device, event) is invalidated
   * - 2
     - ``INV_DEVICE``
     - Cached state of the device and all its events is invalidated
   * - 3
     - ``INV_VPE``
     - Cached state of the vPE is invalidated
   * - 4
     - ``INV_ALL``
     - Every cache is invalidated
   * - 5
     - ``SYNC``
     - Every MSI taken before the command has been forwarded, handed to the
       pending buffer or dropped

Only the fields that an opcode uses are checked. A command with another opcode
or a used field out of range changes nothing, completes with
``cmd_cpl_error`` high and is counted in ``CMD_ERRORS``. The slice takes one
command at a time. ``cmd_ready`` is low while a command is in progress, while
BIST drains or runs, and after a core reset until ``mrsp_idle``. An MSI may
still be taken at the edge after the one that takes a SYNC. From the next
edge, ``msi_ready`` stays low until the SYNC completes.

An invalidation takes effect in one cycle. A translation that is already in
the forward register when the invalidation applies is sent as it is. Any translation in flight that used
the invalidated state is started again from the caches, so no result computed
from state older than the invalidation leaves the slice after it.

Residency link
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - in, out, in
     - One residency update a transfer

.. list-table:: Update format
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type: 0 resident, 1 descheduled, 2 table written, 3 reserved
   * - 47:32
     - redistributor ID
   * - 15:0
     - vPE ID

Bits 61:48 and 31:16 are ignored.

Updates are applied one at a time in arrival order. The updates for one vPE
must reach the slice in the order of the handshakes, across redistributors: a
resident update only after the previous table written update, and table
written only after the redistributor's table writes are complete. The slice is the only
writer of the vPE table's resident, doorbell rung and table awaited bytes and
of the redistributor ID while it runs; it writes each with a byte-enabled
write of its own bytes. The acknowledgement goes to the
redistributor named in the update, which is not compared with the vPE entry.
An update that the vPE's state in memory does not
expect is a protocol error: it is counted in ``PROTOCOL_ERRORS`` and changes
nothing, and no acknowledgement is sent. Every expected state includes a
valid entry.

.. list-table:: Updates
   :header-rows: 1

   * - Update
     - Expected state
     - Effect, in order
   * - resident at R
     - not resident, table not awaited
     - Write resident 1, doorbell rung 0 and redistributor R. Interrupts for
       the vPE decided from then on go to R. The pending buffer finishes every
       pending bit it has taken for the vPE, merges and writes back every line
       of the vPE, waits for every write response and drops the lines. Then a
       resident acknowledgement is sent to R. R must not read the pending
       table before it.
   * - descheduled from R
     - resident
     - Write resident 0 and table awaited 1. From then on the vPE's interrupts
       are held as masks in the pending buffer and its pending table is not
       read. Then a descheduled acknowledgement is sent to R, behind every
       interrupt for the vPE already forwarded. R writes the pending table
       only after the acknowledgement, then sends table written.
   * - table written by R
     - not resident, table awaited
     - Write table awaited 0. The pending buffer may now read the vPE's
       pending lines and merge its masks into them.

A doorbell is sent once by each slice for each non-resident period: the first interrupt that
pends while the doorbell rung bit is clear sets it. A doorbell request that the
slice takes after the vPE has become resident again is dropped, and the rung
bit stays clear.

Forward link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fwd_valid``, ``fwd_data[63:0]``
     - out
     - One message in each cycle where ``fwd_valid`` is high
   * - ``fwd_credit``
     - in
     - One credit in each cycle where it is high
   * - ``fwd_active``
     - out
     - The slice counts credits; low in reset and in its first cycle after

.. list-table:: Message format
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type: 0 interrupt, 1 doorbell, 2 descheduled acknowledgement,
       3 resident acknowledgement
   * - 61:46
     - redistributor ID
   * - 45:30
     - vPE ID
   * - 15:0
     - vINTID (interrupts only; zero otherwise)

Every message uses one credit, and the slice sends only with a credit in hand.
The mesh stop never has more than 63 credits granted and unused. The mesh must
deliver the messages for each redistributor in the order sent.

Memory link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - One request a transfer
   * - ``mreq_write``
     - out
     - 1 for a write
   * - ``mreq_addr[47:0]``
     - out
     - 32-byte aligned address (bits 4:0 zero)
   * - ``mreq_tag[7:0]``
     - out
     - Request tag, returned with the response
   * - ``mreq_data[255:0]``, ``mreq_be[31:0]``
     - out
     - Write data and byte enables; byte ``i`` is ``mreq_data[8*i+7:8*i]``
       at address ``mreq_addr + i``
   * - ``mrsp_valid``, ``mrsp_tag[7:0]``
     - in
     - One response for each request, reads and writes alike, in any order,
       never held back
   * - ``mrsp_data[255:0]``
     - in
     - Read data, laid out as write data
   * - ``mrsp_error``
     - in
     - The request failed
   * - ``mrsp_idle``
     - in
     - No response is outstanding for the slice

No two requests with one tag are ever outstanding. A write is never outstanding
together with another request to the same 32-byte word, and a read of a word
that has a write outstanding waits for the write's response. Reads of one word
may be outstanding together. The slice keeps its table reads and its pending
line traffic apart only through these rules, so software must place the
device, ITT, vPE and pending tables in separate 32-byte words.

A translation's table read that returns ``mrsp_error`` is dropped (see
`Translation`_). A residency update or doorbell request whose vPE entry read or
write returns ``mrsp_error`` ends there, with no acknowledgement, doorbell or
protocol error, and the entry may hold the write. Software must then bring the
entry and the redistributor back into agreement, as after a core reset. Until
then the vPE's held masks wait, and so does a BIST drain. A pending-line
fetch that returns ``mrsp_error`` is counted in ``MEM_ERRORS``, merges nothing
and is fetched again, so the table bits that it could not read are never
written over. Its masks are kept, and a resident flush or a BIST drain waits
until the fetch succeeds. A word that never reads back without error holds
them until a core reset, which loses the masks. A pending-line write-back that
fails loses its bits.

Register port
-------------

AXI4-Lite on ``reg_clk``, 32-bit data, 4 KiB of address space, signals
``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*`` and ``axi_r*``. Every response
is OKAY. Unmapped addresses read as zero and ignore writes. Byte strobes are
honoured, and address bits 1:0 are ignored. Bits outside a register's fields
read as zero and ignore writes. The slave handles
one write and one read at a time; when a write and a read are both ready in one
cycle, the write is done first.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49545301
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: MSIs are taken
   * - 0x008
     - ``STATUS``
     - RO
     - bits 1:0 live, others 0
     - bit 0 pipeline idle, bit 1 memory link ready after reset, bit 2 BIST
       draining, bit 3 BIST running, bit 4 BIST done, bit 5 BIST pass
   * - 0x010
     - ``DTB_LO``
     - RW
     - 0
     - bits 31:12 device table base address bits 31:12
   * - 0x014
     - ``DTB_HI``
     - RW
     - 0
     - bits 15:0 device table base address bits 47:32
   * - 0x018
     - ``VTB_LO``
     - RW
     - 0
     - bits 31:12 vPE table base address bits 31:12
   * - 0x01C
     - ``VTB_HI``
     - RW
     - 0
     - bits 15:0 vPE table base address bits 47:32
   * - 0x020
     - ``FORWARDED``
     - RW, write clears
     - 0
     - Interrupt messages sent
   * - 0x024
     - ``PENDED``
     - RW, write clears
     - 0
     - Translations handed to the pending buffer
   * - 0x028
     - ``DOORBELLS``
     - RW, write clears
     - 0
     - Doorbell messages sent
   * - 0x02C
     - ``RANGE_DROPS``
     - RW, write clears
     - 0
     - MSIs dropped for an ID out of range; stops at 0xFFFF_FFFF
   * - 0x030
     - ``UNMAPPED``
     - RW, write clears
     - 0
     - Translations dropped for an invalid or unmapped entry; stops at 0xFFFF_FFFF
   * - 0x034
     - ``MEM_ERRORS``
     - RW, write clears
     - 0
     - Memory responses with ``mrsp_error``; stops at 0xFFFF_FFFF
   * - 0x038
     - ``PROTOCOL_ERRORS``
     - RW, write clears
     - 0
     - Residency updates that the vPE's state does not expect; stops at 0xFFFF_FFFF
   * - 0x03C
     - ``CMD_ERRORS``
     - RW, write clears
     - 0
     - Commands completed with an error; stops at 0xFFFF_FFFF

The counters are 32 bits. ``FORWARDED``, ``PENDED`` and ``DOORBELLS`` wrap,
since software reads them as differences. ``RANGE_DROPS``, ``UNMAPPED``,
``MEM_ERRORS``, ``PROTOCOL_ERRORS`` and ``CMD_ERRORS`` are read as error
indicators, so they stop at 0xFFFF_FFFF and hold that value until a write
clears them. A counter can take several events in one cycle (``MEM_ERRORS`` up
to three, from the lookup, command and pending units at once), and a count that
would pass the top ends exactly at 0xFFFF_FFFF. A write of any value clears a
counter; an event in the same cycle as the clear is lost. In release 1.0 all
eight counters wrap. Table bases are 4 KiB aligned,
so bits 11:0 read as zero. Changing a table base while ``CTRL.ENABLE`` is 1
has an undefined effect on translations in flight.

Test access port and memory BIST
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tap_tms``, ``tap_tdi``
     - in
     - Sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``
     - out
     - Changes on the falling edge of ``tap_tck``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains, stitched after placement; ``scan_out`` is 0 before
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_mode``
     - in
     - Test mode; the resets then come straight from their pins

The instruction register is 4 bits and resets to ``IDCODE``. Instructions not
listed select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x00000001
   * - 1000
     - ``BIST_CTRL``
     - 1 bit, start
   * - 1001
     - ``BIST_STATUS``
     - 15 bits: bit 0 draining, bit 1 running, bit 2 done, bit 3 pass,
       bits 14:4 one fail bit per macro
   * - 1111
     - ``BYPASS``
     - 1 bit

A rise of the start bit begins a BIST run. The slice first drains: the MSI and
command ports close, translations in flight finish, and every dirty pending
line is written back and acknowledged. The residency port stays open while any
pending line waits for a table written update, so that the drain can end.
March C- then runs on all eleven macros at once. At the end every cache entry
and pending line is invalidated and the ports reopen. Clearing the start bit or
resetting the TAP stops a run at any point. A run stopped while draining
reopens the ports with every cache entry and pending line kept, because no
macro has been written; a run stopped later ends as a completed run does. A
stopped run ends with done and pass at 0. Status bits stay until the next run
starts. After a core reset, a start bit that is still 1 begins no run until it
is cleared and set again.

.. list-table:: Fail bits
   :header-rows: 1

   * - Bit of the fail field
     - Macro
   * - 0 to 3
     - Device cache ways 0 to 3
   * - 4 to 7
     - Translation cache ways 0 to 3
   * - 8, 9
     - Residency cache ways 0, 1
   * - 10
     - Pending buffer
