Fujairah-ITS microarchitecture
==============================

This page describes the units inside ``fujairah_its`` and the signals between
them, as the top level ``rtl/fujairah_its.sv`` connects them. Every unit but
``its_axi_slave`` and ``its_tap`` runs on ``core_clk`` with the synchronous
active-low reset ``rst_n`` from ``its_reset_sync``. No core flip-flop has an
asynchronous reset. Widths and codes are in ``its_pkg``.

Hit pipeline
------------

A translation moves one stage a cycle. The stage register named ``Sn`` is
loaded at edge ``n``, and the work of stage ``n`` is done in the cycle after
that edge, from the ``Sn`` register.

.. list-table::
   :header-rows: 1

   * - Register
     - Work in the following cycle
   * - S0 (``its_ingress``)
     - Range check result registered with the IDs
   * - S1 (``its_lookup``)
     - ``dc_look_*`` and ``tc_look_*`` drive the device and translation cache
       macros and valid bits
   * - S2
     - The caches return ``dc_hit`` and ``tc_hit`` with data, combinationally
       from macro read data and registered valid bits; ITT size check
   * - S3
     - ``rc_look_*`` drives the residency cache
   * - S4
     - ``rc_hit`` and data return; forward-or-pend decision, driven
       combinationally as ``msg_valid`` and ``msg_data`` (with
       ``credit_avail``), or ``pend_valid`` (with ``pend_ready``), or
       ``db_req_valid`` (with ``db_req_ready``)
   * - S5
     - The forward register in ``its_forward`` drives ``fwd_valid`` and
       ``fwd_data``; for a pend, the pending buffer's input register

S5 is the forward register, loaded at edge 5, so the all-hit latency is 5
edges. An entry in S4 that is killed loads nothing at edge 5, and the credit is
taken at that same edge, so a killed entry never holds a credit and nothing
needs to return one. An S4 entry that wants to forward without
``credit_avail``, to pend without ``pend_ready``, or to ring a doorbell without
``db_req_ready`` goes to its slot and replays. An entry that needs a doorbell
is not handed to the pending buffer unless its doorbell request is taken in the
same cycle.

``its_ingress`` holds S0 and drives ``msi_ready`` from a flip-flop loaded with
``ready_next`` from ``its_lookup`` and gated by ``rst_n``. S0 never stalls, so
no skid buffer is needed behind the registered ready. ``ready_next`` is high
only while ``accept_enable`` is high and the free slots exceed the entries in
S0 to S4 that hold a reservation, counting the MSI that may be taken at the
current edge. It is also low where a bubble is needed one or three cycles
later for a fill, or one cycle later for a replay.

Slots
-----

``its_slots`` holds ``SLOT_COUNT`` in-flight translations in flip-flops. Every
pipeline entry in S0 to S5 holds a reservation, and a slot is taken from the
reserved count when an entry misses at S2 or S4, is killed, or cannot be sent
at S5. A slot walks the missing table entries through ``its_walker``, fills
the caches and replays its translation through the pipeline, carrying the
entries that it walked so that the replay does not depend on the fill
surviving. A miss whose key (device, device and event, or vPE) another slot is
walking parks on that slot and replays after the fill. When a slot is killed,
or ends a walk without a fill, every slot parked on it replays at once.

A replay enters S1 in a bubble that ``ready_next`` made one cycle before. A
fill writes a macro in a cycle where the stage that reads it is empty: S1 for
the device and translation caches, S3 for the residency cache.

Fills and lookups race in one way. An entry that read the valid bits in the
cycle before a fill of its key misses at S2 although the key is now cached.
The lookup must not start a second walk of that key, or one set would hold the
tag twice: such an entry replays instead. Every cache asserts in simulation
that a fill never writes a tag that another valid way of the set holds.

Invalidation key
----------------

``its_command`` drives ``key_valid`` for exactly one cycle with ``key_kind``
and the IDs. In that cycle:

.. list-table::
   :header-rows: 1

   * - Kind
     - Valid bits cleared
     - Entries killed in S1 to S4 and in the slots
   * - ``KEY_EVENT``
     - translation cache set ``event[7:0] ^ device[7:0]``
     - device and event equal
   * - ``KEY_DEVICE``
     - device cache set ``device[7:0]``, the whole translation cache
     - device equal
   * - ``KEY_VPE``
     - residency cache set ``vpe[6:0]``
     - vPE equal, for entries that know their vPE
   * - ``KEY_ALL``
     - every cache
     - every entry

A clear of valid bits wins over a fill in the same cycle, and a fill from a
slot killed in that cycle is dropped. A killed pipeline entry goes to its slot
and replays from the caches; a killed slot drops its walk and discards the
memory response when it arrives. Kills reach S1 to S4; an entry that
would load the forward register or the pending buffer at the edge ending the
key's cycle is killed too.

The command unit broadcasts a vPE key in the cycle that ``its_mem_port``
accepts its write of the vPE entry, and ``its_mem_port`` holds any later read
of that 32-byte word until the write's response. A walk that started before
the key is killed by it, and one that starts after it reads the new entry.

Forward unit
------------

``its_forward`` counts credits (``CREDIT_W`` bits, zero after reset). The
lookup may forward at S4 only while ``credit_avail`` is high, and
``msg_valid`` then takes a credit and loads the forward register at the edge
(there is no separate take signal).
``credit_avail`` is a flip-flop, high while the count (less any credit taken at
the coming edge) is at least two, or at least one with no command message
waiting, so that acknowledgements and doorbells are not starved. A command
message (``cmd_msg_valid``) loads the forward register in a cycle without
``msg_valid`` while a credit is held, and is acknowledged by ``cmd_msg_ready``
in that cycle. Each ``fwd_credit`` adds one. ``fwd_active`` is a flip-flop that
rises in the first cycle after reset.

Memory port
-----------

``its_mem_port`` registers every ``mreq_*`` output and every ``mrsp_*`` input.
The tag's bits 7:6 name the requester (``TAG_WALK`` with the slot number,
``TAG_PEND`` with the pending buffer's ``pmem_req_id``, ``TAG_CMD`` with 0),
and responses are routed by them. After reset no request is issued and every
response is dropped until ``mrsp_idle`` has been seen high; ``mem_ready`` then
rises and stays high. ``mem_idle`` is high while no request is outstanding.
The command unit's write address is held while its write is outstanding, and a
walker read of the same 32-byte word waits. Arbitration is round robin.

Pending buffer
--------------

``its_pending`` holds 32 lines of 512 bits in the ``its_sram_64x256``
wrapper, two rows a line, with line tags in flip-flops: the vPE, the line
address and the state (mask awaiting the table, mask to fetch, fetching,
clean, dirty, writing back). ``pend_ready`` is a flip-flop. A set is a
read-modify-write of one row. A line is allocated with a mask and fetched as
two 256-bit reads with ids ``2 * line`` and ``2 * line + 1``, and each beat is
merged (fetched data OR mask) into its row. A fetch with a failed beat
returns its line to the fetch state, so that it is read again before it can
become dirty. ``pend_awaited`` lines are not
fetched until ``table_written_valid`` names their vPE. A line is written back
when it is evicted, flushed or drained. A clean line is evicted before a dirty
one; a line waiting for its table is never evicted, and ``pend_ready`` stays
low while no line can be freed. ``flush_valid`` starts the resident flush
described in the interface, and ``flush_done`` pulses when it has ended.
``drain_req`` writes back every dirty line that may be fetched; ``drained`` is
high when no line is dirty and no request is outstanding. ``awaiting_any`` is
high while any line waits for a table written update.

Command unit
------------

``its_command`` takes one command or one residency update at a time, and one
doorbell request (``db_req_valid`` at S4, ``db_req_ready`` a flip-flop that is
high only while the unit is idle). An S4 entry whose doorbell request is not
taken goes to its slot and replays. A residency update or a doorbell request
reads the vPE entry, checks it, writes its own bytes with the key in the cycle
that write is accepted, waits for the response, then asks the pending buffer
to flush or to fetch, and sends its message through ``cmd_msg_*``. An
invalidation drives the key and completes in the next cycle. A SYNC raises
``sync_hold`` and completes once ``pipe_idle`` is high. ``command_idle`` is
high while nothing is in progress. ``cmd_ready`` and ``res_ready`` are
flip-flops, gated by ``rst_n`` and ``mem_ready``. During a BIST drain
``cmd_ready`` is low and ``res_ready`` follows ``awaiting_any``; while BIST is
active both are low.

Register port and registers
---------------------------

``its_axi_slave`` runs on ``reg_clk`` and passes each access to ``its_regs``
by a four-phase handshake: it raises ``reg_req`` with the access, ``its_regs``
performs it and raises ``reg_ack`` with ``reg_rdata``, the slave drops
``reg_req``, and ``its_regs`` drops ``reg_ack``. The two clocks are
synchronous, so these signals cross as ordinary timed paths. After its own
reset the slave waits for ``reg_ack`` to be low before a new request.
``core_in_reset`` is a core flip-flop, high while the core is in reset, that
closes the AXI ready outputs. Event counts arrive as three vectors of one-cycle
pulses (``count_lookup``, ``count_command``, ``count_pending``, bit positions
``COUNT_*``), and a counter adds every pulse of the three in one cycle.

Memory BIST
-----------

``its_mbist`` synchronizes ``start_async`` with ``its_sync``. On its rise it
raises ``drain``, waits for ``drained`` (pipeline idle, pending buffer
drained, command unit idle and memory port idle), then raises ``active`` and
runs March C- over addresses 0 to 255 on the broadcast bus ``bist_*``. Each
wrapper registers the bus once, ignores addresses beyond its depth, writes or
reads all its bits with ``bist_wbit``, compares a read one cycle later against
``bist_ebit`` where ``bist_check`` was set, and keeps a sticky fail bit that
``bist_clear`` resets at the start of a run. At the end ``active`` falls,
``clear_all`` pulses for one cycle to invalidate every cache entry and
pending line, and then ``drain`` falls. ``status`` carries draining, running,
done, pass and the fail bits in the order of the TAP's status register.
``its_tap`` synchronizes ``status`` into ``tap_tck`` bit by bit.

SRAM wrappers and macro models
------------------------------

``its_sram_256x64`` (``fakeram_256x64``), ``its_sram_128x64``
(``fakeram7_128x64``) and ``its_sram_64x256`` (``fakeram7_64x256``) each hold
one macro named ``u_macro``, a BIST multiplexer on its inputs and the local
compare. The macros have one port, read data one cycle after the address, and
no write mask. The project's behavioural models (``models/``) write the whole
word and can invert one read bit of one instance: ``+sram_fail=NAME`` selects
every instance whose hierarchical name contains ``NAME``, and
``+sram_fail_bit=B`` the bit (default 0).

.. list-table:: SRAM wrapper ports (``AW`` and ``DW`` are 8 and 64, 7 and 64, or 6 and 256)
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``, ``rst_n``
     - Core clock and synchronous reset
   * - ``ce``, ``we``, ``addr[AW-1:0]``, ``wdata[DW-1:0]``
     - Functional access, ignored while ``bist_active`` is high
   * - ``rdata[DW-1:0]``
     - Read data of the access one cycle before
   * - ``bist_active``, ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``,
       ``bist_wbit``, ``bist_check``, ``bist_ebit``, ``bist_clear``
     - BIST bus, registered once inside the wrapper
   * - ``bist_fail``
     - Sticky fail bit
