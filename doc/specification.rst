Fujairah-ITS specification
==========================

Fujairah-ITS is the slice of the server processor that translates virtual
interrupts and forwards them. The chip carries four slices, one for each I/O
quadrant. A slice takes message-signaled interrupt (MSI) writes from the root
complex on its north edge and translates each one through three caches of
tables in memory. It forwards the result to the redistributor of the target
virtual processor (vPE) over the mesh stop on its south edge. When the vPE is
not resident, the slice sets the interrupt's bit in the vPE's pending table
instead and rings the vPE's doorbell once. The block is laid out flat in ASAP7
as one level, ``fujairah_its``, for 1.0 GHz at the SS corner (0.63 V, 100 C).

Everything seen at the ports and registers is specified in *Fujairah-ITS
interface*, and the units and the signals between them in *Fujairah-ITS
microarchitecture*. This page gives the design behind both and does not
repeat their tables.

Data flow
---------

The device ID of an MSI selects an entry of the device table, which gives the
base and size of the device's interrupt translation table (ITT). The event ID
selects an entry of that ITT, which gives the vINTID and the vPE. The vPE ID
selects an entry of the slice's vPE table, which says whether the vPE is
resident, at which redistributor, and where its pending table lies.

Each table has a cache. The device cache and the translation cache, with four
ways each, are read together. The residency cache, with two ways, is read two
cycles later with the vPE ID that the translation cache returned. An MSI that
hits in all three reaches the forward link five cycles after it enters, and a
new one can enter every cycle.

A miss takes one of ``SLOT_COUNT`` in-flight slots (24, from an accepted
range of 24 to 48). The slot walks the missing entries over the 256-bit memory link,
fills the caches and sends its translation through the pipeline again.
Throughput under misses scales with the slot count.

A translation for a vPE that is not resident goes to the pending buffer, which
holds 32 pending-table lines in one macro. The buffer sets the interrupt's bit
in its line and writes lines back to memory. The first such interrupt in a
non-resident period rings the vPE's doorbell.

The command unit applies the invalidation and SYNC commands of the root
complex and the residency updates of the redistributors. It is the only writer
of vPE state, and it turns each change into an invalidation key that reaches
every cache, pipeline stage and slot and the pending buffer in the same cycle.

The configuration registers and event counters sit behind an AXI4-Lite port on
``reg_clk``, at half the core clock. The three traffic counters wrap, and the
five error and drop counters stop at the top of their range. A TAP on ``tap_tck`` starts memory BIST on
all eleven macros and reads its result.

Units
-----

Each unit is a module of its own. The cell counts are estimates at 32 slots of
the cells that synthesis maps, and the first synthesis replaces them. The
clock tree and the hold buffers come on top of them (see `Cell count and slot
count`_).

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Cells
   * - ``its_ingress``
     - Ingress register (S0) and the registered ``msi_ready``
     - 600
   * - ``its_dev_cache``
     - Device cache: four ways, valid bits, tag compare, fill
     - 3,500
   * - ``its_trans_cache``
     - Translation cache: four ways, as above
     - 3,500
   * - ``its_res_cache``
     - Residency cache: two ways, as above
     - 1,500
   * - ``its_lookup``
     - Hit pipeline control, reservations, kills, replays, forward-or-pend
       decision
     - 2,500
   * - ``its_slots``
     - In-flight translations in flip-flops, allocation, parking, kill match
     - 17,000
   * - ``its_walker``
     - Table walks, entry extraction, fills
     - 4,500
   * - ``its_mem_port``
     - Memory link registers, arbitration, tags, write ordering
     - 2,500
   * - ``its_pending``
     - Pending buffer: line tags, read-modify-write, fetch, write-back, flush
       and drain
     - 6,000
   * - ``its_forward``
     - Forward register and credit counter
     - 800
   * - ``its_command``
     - Commands, residency updates, doorbell requests, invalidation key, SYNC
     - 3,500
   * - ``its_axi_slave``
     - AXI4-Lite slave on ``reg_clk``
     - 900
   * - ``its_regs``
     - Registers and counters on ``core_clk``
     - 2,000
   * - ``its_tap``
     - IEEE 1149.1 TAP
     - 600
   * - ``its_mbist``
     - March C- sequencer for all eleven macros
     - 1,200
   * - Total
     -
     - 50,600

The wrappers ``its_sram_256x64``, ``its_sram_128x64`` and ``its_sram_64x256``
(macro, BIST multiplexer and local compare), ``its_clock_gate``, ``its_sync``
and ``its_reset_sync`` are counted in the units that hold them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Device cache ways
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - 2,809.0
   * - Translation cache ways
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - 2,809.0
   * - Residency cache ways
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.60
     - 722.3
   * - Pending buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 1,556.1
   * - Total
     -
     - 11
     -
     - 7,896.3

The sizes are those of the kit's LEF views. Every signal pin of these macros
is on M4 along one vertical edge: the address, enable and clock pins at the
top of that edge, the write data below them and the read data at the bottom.
The macros' timing comes from a typical-only Liberty view (0.70 V, 25 C): read
data 218 ps after the clock, and 50 ps of setup and of hold on every input.
Sign-off derates such views by 10%. Every figure on this page that rests on
them is an estimate.

Physical addresses are 48 bits and every table base is 4 KiB aligned. The set
indexes are chosen so that each entry fits one 64-bit word. Bits not listed are
written as zero.

.. list-table:: Cache entries
   :header-rows: 1

   * - Cache
     - Set index
     - Stored tag
     - Entry bits
   * - Device
     - ``device[7:0]``
     - ``device[19:8]``
     - 11:0 tag, 47:12 ITT base address bits 47:12, 52:48 ITT size
   * - Translation
     - ``event[7:0] ^ device[7:0]``
     - ``device[19:0]``, ``event[15:8]``
     - 7:0 ``event[15:8]``, 27:8 device, 43:28 vINTID, 59:44 vPE ID
   * - Residency
     - ``vpe[6:0]``
     - ``vpe[15:7]``
     - 8:0 tag, 24:9 redistributor ID, 60:25 pending table base address
       bits 47:12, 61 resident, 62 doorbell rung, 63 table awaited

The low event bits of a translation entry follow from its set and its device,
which is how the entry fits in 60 bits. The invalidation key uses the same
index functions. The tables themselves are laid out in *Fujairah-ITS
interface*, "Translation".

The valid bits are flip-flops beside each cache (1,024, 1,024 and 256), so a
fill or an invalidation never costs a lookup cycle. An invalidation may clear
more than the matching entry (a whole set, or the whole translation cache for a
device), because a later lookup only misses and walks again.

A pending table holds one bit for each of the 65,536 vINTIDs, 8 KiB, in 128
lines of 64 bytes. Line ``n`` of the pending buffer occupies macro rows
``2n`` and ``2n + 1``, which hold the lower and the upper 32 bytes. Each row is
one 32-byte word of the memory link. The macros have no write mask, so a set
is a read and a write of one row.

Hit pipeline
------------

The stages S0 to S5 are given in *Fujairah-ITS microarchitecture*, "Hit
pipeline". An all-hit translation takes 5 edges from the edge that loads the
ingress register to the edge that loads the forward register, against the limit
of 7. The residency lookup needs the vPE ID from the translation cache, so the
two dependent macro reads with their compares take four edges, and the fifth
loads the forward register. The testbench prints the largest count it sees as
``hit_latency_cycles`` and the all-hit rate as ``hit_translations_per_kcycle``,
and sign-off holds them to at most 7 and at least 1,000.

The two spare edges are kept for one register stage that placement may need.
If the index fan-out from S1 to eight macros along 250 um does not fit one
cycle, the stage goes between S1 and the macros. If the tag compare and way
select of S2 do not fit, it goes between S2 and S3. Either stage makes the
latency 6. `Timing`_ gives the estimates of both paths.

Every entry in S0 to S5 holds a reserved slot. ``msi_ready`` is high only while
the free slots exceed the reserved entries in S0 to S4, counting the MSI that
may enter at that edge. A miss at S2 or S4, a kill, or an entry that cannot
forward, pend or ring at S4 therefore always finds a slot. With six or more
slots free, all-hit traffic enters every cycle.

S0 has no skid buffer. ``msi_ready`` is a flip-flop loaded a cycle ahead with
the reservation count, so an MSI is taken only when S0 can move on at the next
edge, and S0 never stalls.

A fill writes its macro in a cycle where the stage that reads the macro is
empty. The ingress makes that bubble by holding ``msi_ready`` low one cycle
ahead for a device or translation fill and three cycles ahead for a residency
fill. A replay enters S1 through a bubble made one cycle ahead. No translation
already loaded is delayed by a fill, so the limit of 7 edges holds with misses
and fills in the traffic.

A forward credit is taken at the edge that loads the forward register. An S4
entry forwards only while ``credit_avail`` is high, and a killed entry loads
nothing, so it never holds a credit. ``credit_avail`` keeps the last credit for
an acknowledgement or doorbell that is waiting, so that command messages are
not starved by interrupts.

Slots and replays
-----------------

A slot walks the missing table entries, fills the caches and replays its
translation from S1. It carries the entries that it walked, so that the replay
does not depend on the fill surviving an invalidation that comes in between.

A miss whose key (device, device and event, or vPE) another slot is already
walking parks on that slot instead of walking. Each key is then walked and
filled once, so no set holds the same tag twice, and a burst of misses to one
busy event takes one walk. Every slot parked on a slot replays when that
slot fills, is killed, or ends its walk without a fill (an invalid entry or a
memory error). Without the last two cases, a parked slot would wait forever.

One race remains at fills. An entry that read the valid bits in the cycle
before a fill of its key misses at S2, although the key is cached by then and
no slot is walking it any more. Such an entry replays instead of walking. Each
cache asserts in simulation that a fill never writes a tag that another valid
way of its set holds.

Invalidation and memory order
-----------------------------

An invalidation takes effect in the cycle that the command unit drives the
key. In that cycle the matching valid bits are cleared, the matching slots are
killed, and the matching entries in S1 to S4 are killed, including one that
would load the forward register or the pending buffer at the edge that ends
the cycle. A killed entry or slot starts its translation again from the caches,
and a killed slot discards the memory response that it still waits for. No
translation computed from state older than the key leaves the slice after it.
What each kind of key clears is listed in *Fujairah-ITS microarchitecture*,
"Invalidation key".

The command unit handles one command, residency update or doorbell request at
a time. For a residency update or a doorbell request it works in this order:

1. Read the vPE entry from memory and check it against the expected state,
   and stop there if the check fails.
2. Write its own bytes of the entry with a byte-enabled write, and drive the
   vPE key in the cycle that the memory port accepts the write.
3. Wait for the write's response.
4. Ask the pending buffer to flush or to fetch where the update needs it,
   and send the acknowledgement or doorbell, if there is one.

The entry is read from memory because the residency cache may not hold it, and
the check must see the current state. The memory port holds any later read of
the same 32-byte word until the write's response, so a walk that started before
the key is killed by it, and one that starts after it reads the new entry. The
residency cache is therefore never updated in place. The key clears the vPE's
set, and the entries it kills walk the entry again.

The memory link keeps one ordering rule. A write is never outstanding together
with another request to the same 32-byte word, and a read of a word waits for
an outstanding write to it. Reads of one word may be outstanding together,
because reads change nothing and walks of neighbouring entries (four device
entries, or two vPE entries, share a word) need not wait for each other. The
slice separates its table reads from its pending-line traffic only through
this rule, so the tables must not share 32-byte words (*Fujairah-ITS
interface*, "Memory link").

Residency, pending buffer and doorbell
--------------------------------------

The state of a vPE lives in the slice's own vPE table, and while the slice runs
the command unit is its only writer. Every state that the residency protocol
needs is stored in memory, never only in a cache: resident, doorbell rung,
table awaited and the redistributor ID, each in bytes of its own. The
residency cache holds a clean copy. The updates, their expected states and
their effects are given in *Fujairah-ITS interface*, "Residency link".

Each slice has its own vPE table and its own pending tables. A slice merges
its bits into a pending-table line by fetching the line, setting the bits and
writing the whole line back. If two slices did that to one line, the later
write would remove the other slice's bits. The redistributor therefore
completes every residency handshake with all four slices and combines their
pending tables (*Fujairah-ITS integration notes*, "Four slices").

When vPE V is descheduled, the command unit writes resident 0 and table
awaited 1 in one write and drives V's key. From then on V's interrupts are held
in the pending buffer as masks, and V's pending lines are not fetched. The
descheduled acknowledgement follows every interrupt for V already forwarded.
The redistributor writes V's pending table after the acknowledgement and then
sends table written. The command unit clears table awaited, and the pending
buffer fetches V's lines and merges its masks into them (fetched data OR mask).

Table awaited is kept in byte 2 of the vPE entry and in bit 63 of the residency
cache entry. It is set before the descheduled acknowledgement is sent and
cleared on table written. A walk that reloads V's entry after the residency
cache has lost it still sees that the table may not be read, and pends the
interrupt as a mask.

When V becomes resident, the command unit writes resident 1, doorbell rung 0
and the new redistributor ID, and drives V's key. Interrupts for V decided
after the key go to the new redistributor. The pending buffer then finishes
every set for V that it has accepted, merges and writes back every line of V,
waits for every write response (those of evictions already in flight
included) and drops V's lines. Only then is the resident acknowledgement sent.
A line that stayed in the buffer past this point could later be written over a
table that the redistributor has changed.

An entry that pends for V while doorbell rung is clear hands its pend to the
pending buffer and a doorbell request to the command unit in the same cycle, or
replays if either is not taken. The command unit reads V's entry and drops the
request if V is resident again or already rung. Otherwise it writes doorbell
rung 1, drives V's key and sends one doorbell to the redistributor in the
entry. The key kills V's later entries, which walk the entry again and see the
bit set. A request that set the bit after V had become resident would have left
it set, and V's next non-resident period would then get no doorbell.

A pending line is allocated with a mask of the bits to set and is fetched only
once its table may be read. A clean line is evicted before a dirty one, a line
that waits for its table is never evicted, and the buffer stops taking pends
while no line can be freed.

BIST entry drains the slice first: the MSI and command ports close, the
translations in flight finish and every dirty line is written back. A line
that waits for table written can only be written back after that update, so
the residency port stays open during the drain while any line waits. Otherwise
the drain could never end.

The message model and the pipeline model check these rules at the smallest
size at which requests collide. What they cover and what they leave out is
given in *Fujairah-ITS protocol*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Enters at
   * - ``core_clk``
     - 1.0 ns (5.0 ns in shift)
     - Everything but the two below
     - Middle of the south edge
   * - ``reg_clk``
     - 2.0 ns (5.0 ns in shift)
     - ``its_axi_slave``
     - West edge
   * - ``tap_tck``
     - 20 ns, asynchronous
     - ``its_tap``
     - East edge

``reg_clk`` is divided from ``core_clk`` in the chip's clock controller and
rises with it. The constraints create both clocks at time zero without clock
groups, so paths between them are timed as synchronous paths, and the register
handshake crosses as ordinary timed paths. The flow balances the ``reg_clk``
tree to the mean ``core_clk`` insertion delay within 20 ps. The skew over all
``core_clk`` sinks, macros included, is at most 80 ps.

``tap_tck`` reaches ``core_clk`` only through ``its_sync`` (the BIST start
bit), and the BIST status reaches ``tap_tck`` through one synchronizer for each
bit. Each of these crossings is bounded by a ``set_max_delay`` of one
``core_clk`` period, with its hold check removed, and the reason written beside
it.

Clock gates are ``ICGx`` cells behind ``its_clock_gate``, with their test
enable on ``scan_en``.

Clock trees
~~~~~~~~~~~

The ``core_clk`` tree is the tree builder's own, built of LVT buffers without
inverters. The macros are taken off the clock while the tree is built, and each
is then hung on a ``BUFx4`` of its own beside the nearest leaf buffer of the
registers. ``reg_clk`` passes ``BUFx4`` delay buffers at its port until its
registers sit within 10 ps of the mean ``core_clk`` register. The figures below
come from ``make clock-structure`` on the layout of the release run (*Runs*,
"Closing pass and release 1.0"), with the functional constraints on the
extracted wires and each corner timed in a session of its own. Insertion delay is the latency of the active edge at a
sink, and skew is taken over every sink of the clock.

.. list-table:: Clock trees as built
   :header-rows: 1

   * - Clock
     - Sinks
     - Stages
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Skew at SS / FF (ps)
   * - ``core_clk``
     - 12,763 flip-flops, 8 lockup latches, 11 macro clock pins
     - 973 tree buffers, 72 clock gates, 11 macro buffers, in six levels
     - 207.8 to 260.9, mean 232.4
     - 118.5 to 150.6, mean 134.4
     - 53.1 / 32.1 (44.1 / 32.1 without the latches)
   * - ``reg_clk``
     - 112 flip-flops, 8 lockup latches
     - 5 delay buffers, a root and 12 leaf buffers
     - 221.9 to 226.8, mean 225.0
     - 128.8 to 135.0, mean 131.5
     - 4.9 / 6.2
   * - ``tap_tck``
     - 76 flip-flops
     - 11 buffers and an inverter, in five levels
     - 123.6 to 129.5, mean 124.4
     - 74.3 to 77.4, mean 76.7
     - 5.9 / 3.0

.. list-table:: Levels of the ``core_clk`` tree
   :header-rows: 1

   * - Level
     - Stages
     - Cells
     - Output latency at SS (ps)
   * - 1
     - 1
     - ``BUFx16f`` root
     - 43.7
   * - 2
     - 5
     - 3 ``BUFx12``, 2 ``BUFx4``
     - 80.7 to 98.7
   * - 3
     - 42
     - 24 clock gates, 10 ``BUFx8``, 8 ``BUFx12``
     - 111.1 to 148.0
   * - 4
     - 110
     - 48 clock gates, 27 ``BUFx8``, 18 ``BUFx12``, 17 ``BUFx16f``
     - 142.8 to 187.4
   * - 5
     - 661
     - 573 ``BUFx4``, 40 ``BUFx16f``, 25 ``BUFx8``, 12 ``BUFx12``, the
       11 macro buffers
     - 194.3 to 256.7
   * - 6
     - 237
     - 226 ``BUFx4``, 11 ``BUFx8``
     - 232.9 to 252.2

``core_clk`` enters at 177.1 um on the south edge and runs 31 um, mostly on
M7, to the root buffer at (175.8, 29.0) um. The root drives five buffers on a
net of 132 um, mostly M6 along the middle of the core, and the branches below
reach both ends of the strip on M6 and M7. The registers hang five or six
stages below the port. The 72 clock gates are three in each of the 24 slots,
at levels 3 and 4, and their 2,952 sinks are balanced with the rest of the
tree. The macros are clocked last at both corners (the pending buffer at
150.6 ps at FF), and the lockup latches first at SS. The ``reg_clk`` root sits
at (47.0, 28.0) um, after the five delay buffers, and its registers' mean lies
7.2 ps before the mean ``core_clk`` register at SS and 2.8 ps before it at FF
(``make clock-report-final``). ``tap_tck`` enters on the east edge
and passes two ``BUFx16f`` before its leaves; the falling-edge ``tap_tdo``
register takes it through an inverter.

.. figure:: clock_tree.png

   The ``core_clk`` tree on the floorplan, by level, from ``make
   clock-structure`` on the layout of the release run (*Runs*, "Closing pass
   and release 1.0").

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n``, ``reg_rst_n``
and ``tap_trst_n``. In the core and register domains, ``its_reset_sync``
passes the reset through two flip-flops of the domain's clock, for assertion
and release alike, and every flip-flop behind it resets synchronously or not at
all. No ASAP7 scan flip-flop has an asynchronous reset. The reset therefore
takes effect at the second rising edge after its pin falls and ends at the
second rising edge after the pin rises, and the clock must run while the reset
is asserted.

Every ready output is driven from a flip-flop and gated by its domain's
synchronized reset. A port therefore closes at the edge where the logic behind
it enters reset, and a transfer taken at that edge or before is lost with the
rest of the state. In ``scan_mode`` the synchronizers are bypassed and the
resets come straight from their pins. The TAP's flip-flops reset asynchronously
on ``tap_trst_n``, as IEEE 1149.1 requires, and stay off the scan chains.

What each reset does alone, what it loses and how the ports behave after it is
given in *Fujairah-ITS interface*, "Clocks and resets". In short, a core reset
alone leaves the mesh stop and the redistributors running. The slice keeps its
new-work ports closed and issues no memory request until ``mrsp_idle`` has
been seen high, its forward credits restart from zero, and ``fwd_active`` tells
the redistributors to grant them afresh.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``reg_clk``
     - Case analysis
   * - ``func``
     - 1.0 ns
     - 2.0 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - 5.0 ns
     - 5.0 ns
     - ``scan_mode`` 1, ``scan_en`` left free
   * - ``capture``
     - 1.0 ns
     - 2.0 ns
     - ``scan_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - 1.0 ns
     - 2.0 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 1

The BIST select is ``bist_active``, which switches every SRAM wrapper between
its functional port and the BIST bus. ``tap_tck`` has a 20 ns period in every
mode. Each mode is timed for setup at SS and for hold at SS and FF. The
constraints sit in ``constraints/``, one file per mode on a common base,
arranged by clock and interface.

Test
----

Scan is inserted after the floorplan by swapping the flip-flops to ``SDFH``
scan flip-flops, and the chains are stitched by location after the first global
placement. The 16 chains run between ``scan_in[15:0]`` and ``scan_out[15:0]``.
With about 13,000 scan flip-flops, a chain holds about 810, and every chain is
within 1% (8 flip-flops) of the average. A load at 200 MHz takes about 4 us.

Once the clock tree is built, each chain keeps its flip-flops, lockup latches
and ends, and the flip-flops between the latches are put in a new order. A hop
between two flip-flops on the same leaf buffer meets hold at FF by about 20 ps,
because the clock-to-QN delay of ``SDFHx1`` (about 40 ps) exceeds the SI hold
time (7 to 11 ps for a falling input at the usual slews) and the 8 ps of
uncertainty. A hop into a leaf that is clocked later loses the difference and
the derated part of the clock paths that the two leaves do not share, and
needs hold buffers once that passes about 20 ps. The new order therefore keeps
neighbours on one leaf where the wire allows, and where it doesn't, runs from
the later leaf to the earlier. A change of leaf costs as much as 4 um of wire,
and each picosecond by which the next leaf is clocked later another 0.3 um.

The ``reg_clk`` flip-flops (those of ``its_axi_slave``) sit at the west end.
A lockup latch (``DLLx1``) is placed wherever a chain passes between
``core_clk`` and ``reg_clk`` flip-flops. The TAP, the reset synchronizers and
the stages of ``its_sync`` stay off the chains. ``scan_en``
reaches every scan flip-flop within the shift period and is buffered as a
tree.

The scan ports sit on the east edge, so every chain runs out from that edge and
back. By a rough count, the chains need 15 to 20 mm of wire, at about 1 um
between neighbouring scan flip-flops and about 5 mm for the runs to and from
the east edge. The routed signal wire is expected at 350 to 450 mm, which puts
the scan wire at 4 to 5% of it, at or just above the limit of 4%. On the
routed layout at RTL freeze, the wire that serves only the chains is 17.7 mm
of 519.4 mm of signal wire, 3.40% (*Runs*, "Third routed pass and RTL
freeze"). On the release layout, with the chains restitched on the clock
tree, it is 17.5 mm of 514.7 mm, 3.41% (*Runs*, "Closing pass and release
1.0"). On a net that a scan input shares with logic, only the branch from the
scan input to the net's first junction counts.

The TAP has the instructions ``IDCODE``, ``BYPASS``, ``BIST_CTRL`` and
``BIST_STATUS`` (*Fujairah-ITS interface*, "Test access port and memory
BIST"). A BIST run drains the slice, runs March C- on all eleven macros
together at 1.0 GHz, and invalidates every cache entry and pending line before
the ports reopen. March C- makes ten accesses to each of 256 addresses, about
2,560 cycles. The sequencer sits at the east end beside the TAP. Each wrapper
registers the BIST bus once, so the broadcast along the row has a whole cycle.
Each wrapper compares its own read data and keeps a sticky fail bit, and the
status gives one fail bit for each macro. The macro models can fail one bit of
a named instance, so a simulation of the final netlist can show BIST naming a
failing macro.

Floorplan
---------

The core is a strip four times as long as it is tall, with the long edges north
and south. The north edge faces the root complex and the south edge faces the
mesh stop. The outline follows from the synthesized netlist at 53% starting
utilization and is fixed at RTL freeze. The frozen core is 351.648 um by
86.400 um, inside a die 2.16 um larger on every side (`Area and outline`_).

The eleven macros form one row along the north edge, in data-flow order from
west to east: the four device cache ways, the four translation cache ways, the
two residency cache ways stacked in one column, and the pending buffer. Each of
the ten columns stands unturned (``R0``) with its top on the north edge of the
core, so that its pin edge faces west into a channel of its own. The channels
are equally wide, and the last column ends at the east edge of the core, so
the row spans the whole length and spreads the macros' power under all the
bumps. No macro is turned by 90 degrees, because the pins and the supply
stripes are horizontal M4. A halo of 1.08 um round every macro is kept free of
cells.

.. list-table:: Macro columns (x from the west edge of the die)
   :header-rows: 1

   * - Column
     - West edge (um)
     - Height (um)
   * - Device ways 0 to 3
     - 18.58, 51.84, 85.10, 118.37
     - 42.0
   * - Translation ways 0 to 3
     - 151.63, 184.90, 218.16, 251.42
     - 42.0
   * - Residency ways 0 and 1, stacked
     - 284.69
     - 43.2
   * - Pending buffer
     - 318.38
     - 46.8

Each channel is 16.58 um wide. The strip of logic below the row is 38.5 um
tall under the pending buffer and 43.3 um under the ways. The hit pipeline
sits in that strip under the device and translation ways, with the compare
logic and wrapper of each way in and below its channel. The slots and the
command unit sit in the middle, where the key has the shortest reach to both
ends. The walker, the memory port and the forward unit sit along the south edge
under their pins, and the pending buffer's logic in and below its channel.
``its_axi_slave`` and ``its_regs`` sit at the west end, and ``its_tap`` and
``its_mbist`` at the east end.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - North
     - 206: ``msi_`` 66, ``cmd_`` 140
     - ``msi_`` over the device ways, ``cmd_`` over the translation ways, on
       M5 and M7
   * - South
     - 749: ``core_clk`` and ``core_rst_n``, ``res_`` 66, ``fwd_`` 67,
       ``mreq_`` 347, ``mrsp_`` 267
     - From the middle eastward: the clock and reset, ``res_`` under the
       command unit, ``fwd_`` just west of the memory link, then ``mreq_``
       and ``mrsp_`` from the channel west of the residency column to the
       east end, on M3, M5 and M7 in turn
   * - West
     - 108: ``axi_`` 106, ``reg_clk``, ``reg_rst_n``
     - Along the edge, on M4 and M6
   * - East
     - 39: ``scan_`` 34, ``tap_`` 5
     - Below the pending buffer, ``scan_in`` and ``scan_out`` paired bit by
       bit, then ``scan_en``, ``scan_mode`` and ``tap_``, on M4 and M6

The north pins reach the logic over the macros on M5 and M7, which the macros
leave free, so the south bus keeps every layer. The forward-link pins sit next
to the residency column because the forward-or-pend decision is made there at
S4, and the forward register sits beside its pins. The pin order for both
neighbours is written by the flow from the placed pins.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and power uses M8 and M9 above the lower straps and
rails. The cell rails are on M1 and M2, and M5 straps join them to M8 through
stacked vias. Over each macro the same M5 straps land on the macro's M4 supply
stripes. M8 and M9 carry nothing but power, so they form a uniform mesh of
wide straps of both rails, dense enough for the macro row, which draws the
most current.

The bumps are assumed on a 50 um array over the block, with VDD and VSS
alternating in both directions, so that each rail's nearest bumps are 71 um
apart. The array is centred on the core: seven columns 50 um apart with the
middle one on the core's centre line, and two rows 25 um either side of it.
That gives 14 bumps, seven on each rail. Each bump has a 20 um pad and feeds
the M9 straps of its rail under the pad, and the IR sources of the sign-off
configuration are points on those straps. The strap widths and pitches are
set by the static IR estimate at the first floorplan, which uses the macros'
current and comes before the outline is frozen.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The macros cover 7,896.3 um2 by their LEF sizes. The cell area is an estimate
to be replaced by the first synthesis. About 13,000 flip-flops (2,304 valid
bits, about 5,700 in the slots, about 2,300 in the pending buffer and the rest
in the pipeline, ports and registers) take 0.36 um2 each as ``SDFHx1`` scan
flip-flops, 4,700 um2 in all. The other 37,600 cells, at an average of
0.09 um2, take 3,400 um2. That is 8,100 um2 of cells.

At 53% utilization, cells and macros together need a core of 30,180 um2, which
at 4:1 is 347.5 um by 86.9 um. The height is rounded to 2.16 um, where the
0.27 um rows and the 0.048 um M4 tracks meet, and the width to 0.432 um, where
the 0.054 um sites and the M5 tracks meet. That gives 86.40 um by 349.49 um,
30,196 um2 at 53.0%, with an aspect of 4.05. The hold buffers and the clock
tree add about 430 um2 and bring the utilization to 54.4%. The cells take 36%
of the area outside the macros.

The macros are 183.73 um wide together, 53% of the core length. The remaining
165.76 um make the ten channels of 16.58 um.

The synthesis of the frozen RTL, at 24 slots, replaced the estimate. The
floorplan reads 8,211.7 um2 of cells and 7,896.3 um2 of macros, 16,108.0 um2
in all, which at 53% needs a core of 30,392 um2. On the same grid that is
351.648 um by 86.400 um, 53.0% at an aspect of 4.07, and the ten channels are
16.792 um wide. This outline was fixed at RTL freeze:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 351.648
     - 86.400
     - 30,382.4
   * - Die (``die_area_um2``)
     - 355.968
     - 90.720
     - 32,293.4

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and keeps this outline. The RTL in ``rtl/`` is the release's,
and every layout is built from it. The changes since the freeze are these:

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.1
     - ``RANGE_DROPS``, ``UNMAPPED``, ``MEM_ERRORS``, ``PROTOCOL_ERRORS`` and
       ``CMD_ERRORS`` stop at 0xFFFF_FFFF (in ``its_regs`` alone)
     - A change request from software, which reads these counters as error
       indicators: a count that wraps past 2^32 can read as few or no errors
   * - 1.5
     - A descheduled update is applied whatever redistributor it names
       (``its_command``)
     - The rule of the residency link, which does not compare the update's
       redistributor with the entry (``deschedule-ack``)
   * - 1.5
     - The AXI readies see the core reset from the synchronized reset itself,
       one core cycle sooner (``its_regs``)
     - An AXI transfer was taken with the core in reset when the reset took
       effect between two ``reg_clk`` edges (``axi-core-reset``)
   * - 1.5
     - A pending line whose fetch failed is fetched again (``its_pending``)
     - The line was written back with its own bits alone, over the bits that
       the redistributor had written (``fetch-error-kept``)
   * - 1.5
     - The instruction and the BIST start bit load at the falling edge of
       ``tap_tck`` in Update-IR and Update-DR (``its_tap``)
     - IEEE 1149.1, which latches a register's parallel output on that edge
       (``tap-update-edge``)

Channels
~~~~~~~~

About five hold buffers are expected on each macro input (see `Timing`_).
The inputs are the address, write data, write enable and chip enable pins: 74
on a 256x64 way, 73 on a 128x64 way and 264 on the pending buffer, 1,002 in
all.

.. list-table::
   :header-rows: 1

   * - Channel
     - Inputs on its edge
     - Hold buffers
     - Their area
     - Width they need at 60% density
   * - West of a 256x64 way
     - 74
     - 370
     - 27 um2
     - 1.1 um over 42.0 um
   * - West of the residency column
     - 146
     - 730
     - 53 um2
     - 2.1 um over 43.2 um
   * - West of the pending buffer
     - 264
     - 1,320
     - 96 um2
     - 3.4 um over 46.8 um

The buffer area assumes 0.073 um2 a buffer (``BUFx2``). Every channel is
16.58 um wide, with 14.4 um of rows between the halos, several times what the
buffers need. The width comes from spreading the row over the core. The rest
of each channel holds the compare logic and wrapper of its way. Beside the
pending buffer's 521 signal pins it gives 14.4 um of rows to the buffer's
256-bit merge and BIST compare.

Pins
~~~~

Pins on the north edge use the vertical layers M5 and M7, those on the south
edge M3 as well, and those on the west and east edges the horizontal layers M4
and M6. The counts
come from the top-level module's ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length
     - Pins
     - M5 or M4 tracks (0.048 um pitch)
     - Share of tracks
   * - North
     - 353.8 um
     - 206
     - 7,371
     - 2.8%
   * - South
     - 353.8 um
     - 749
     - 7,371
     - 10.2%
   * - West
     - 90.7 um
     - 108
     - 1,890
     - 5.7%
   * - East
     - 90.7 um
     - 39
     - 1,890
     - 2.1%

The south edge is dense only where the memory link crowds under its units. Its
614 pins span the 84 um from the channel west of the residency column to the
east end, a pin every 0.14 um, and on each of M3, M5 and M7 in turn a pin every
0.41 um, one M5 track in eight.

Timing
~~~~~~

The port budgets come from the limits of the sign-off configuration. Sign-off
counts them from the mean clock arrival at the registers, so the clock tree
does not use them up, but the registers on port paths must be clocked near the
mean arrival. What is left inside the block is the period less the outside
delay and the 30 ps setup uncertainty, and the 5% derate applies to it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and period
     - Outside, in and out
     - Inside, in and out
   * - ``msi_``, ``cmd_``
     - ``core_clk``, 1.0 ns
     - 400 ps, 400 ps
     - 570 ps, 570 ps
   * - ``mreq_``, ``mrsp_``, ``fwd_``, ``res_``
     - ``core_clk``, 1.0 ns
     - 450 ps, 500 ps
     - 520 ps, 470 ps
   * - ``axi_``
     - ``reg_clk``, 2.0 ns
     - 1.0 ns, 1.0 ns
     - 970 ps, 970 ps
   * - ``tap_``
     - ``tap_tck``, 20 ns
     - 8.0 ns, 8.0 ns
     - 11.97 ns, 1.97 ns (``tap_tdo`` leaves on the falling edge)
   * - ``scan_`` in shift
     - ``core_clk``, 5.0 ns
     - 2.0 ns, 2.0 ns
     - 2.97 ns, 2.97 ns
   * - ``scan_`` in the other modes
     - ``core_clk``, 1.0 ns
     - 400 ps, 400 ps
     - 570 ps, 570 ps

Every port meets a flip-flop within a few gates of its pin, and those
flip-flops are placed beside their pins. A path
from such a flip-flop to its pin takes about 95 ps for the flip-flop and 50 ps
for the output buffer at SS, so the ports keep more than 300 ps to spare. The
hard paths are inside.

The estimates below use the kit's SS Liberty for cells, the macros' typical
view with its 10% derate, and about 1 ps per um for a buffered wire. That last
figure follows from the kit's M5 resistance and capacitance (about 19 ohm and
0.17 fF per um) with a ``BUFx4`` every 100 um.

.. list-table::
   :header-rows: 1

   * - Path
     - Main terms
     - Estimate
   * - S1 fan-out: S1 register to the address pins of eight macros
     - register 95 ps, index XOR 55 ps, 165 um of wire to the farthest
       address pin 165 ps, fan-out 70 ps, hold buffers 135 ps, macro setup
       55 ps, uncertainty 30 ps
     - about 600 ps
   * - S2 compare: macro read to the S3 register
     - read data 240 ps, wire 20 ps, 28-bit compare 205 ps, valid and hit
       40 ps, way select 110 ps, wire to S3 50 ps, setup and uncertainty 50 ps
     - about 720 ps
   * - Key: command unit to the farthest valid bit or slot
     - register 95 ps, 175 um of wire 175 ps, fan-out 150 ps, compare 200 ps,
       clear or kill 50 ps, setup and uncertainty 50 ps
     - about 720 ps

All three fit the period with more than 200 ps to spare after the 5% derate,
and the S2 compare is the tightest. The spare edges of the pipeline are held
for S1 and S2.

Hold into a macro needs the data to arrive 50 ps (the macro's hold time) plus
8 ps of uncertainty after the macro's clock. A flip-flop launches it about
36 ps after its own clock at FF, and the macro's clock may arrive up to about
40 ps later than the launching flip-flop's, half the skew target. About 60 ps
must be added, which takes four or five buffers of about 15 ps each at FF. At
SS the same buffers take about 27 ps each, 135 ps for five. The read data of a
macro arrives 218 ps after its clock, so its outputs need no hold buffers.

Two margins apply at placement, before routing. Every path has at least 50 ps
of setup slack, for the longer routes and coupling that routing brings. Every
path into a macro has at least 150 ps, for the hold buffers that the macro's
inputs take after the clock tree is built.

Hold is repaired in two steps. The tree and global routing repair it at both
corners to a margin of 10 ps, which covers the amount by which their wire
estimates miss extracted hold. The routed layout is then extracted, and a
scripted ECO stage repairs what still falls short of 3 ps on the extracted
wires, places the new buffers between the fixed cells and routes the changed
nets again. Its margin covers the difference between the flow's extraction and
sign-off's, which was under 1 ps at RTL freeze.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is at most 3% per rail at 1.25 times the heavier of two
workloads. Drop is linear in current, so the limit at the workload's own power
is 3% / 1.25 = 2.4%, which is the sign-off limit ``ir_drop_pct``. The two
workloads are the sustained all-hit run (``+test=workload``) and the
concurrent BIST run (``+test=bist``). Their power comes from gate-level
activity on the final netlist, not from a flat toggle rate, and the project's
power script takes the heavier one. The block is one level, so it keeps the
whole 3%, counted from its bump pads.

March C- steps one address on every macro at once, and the 64-word pending
buffer and the 128-word residency ways take only the addresses below their
depth. All eleven macros are therefore accessed together only in five runs of
the march, of 64 to 192 cycles. The BIST workload is the longest of them (192
cycles), which the bench prints as ``bist_all_start_ns`` and
``bist_all_end_ns``. On the final netlist of the release run, with extracted
parasitics at TT, BIST draws 49.3 mW over that window and the all-hit run
47.5 mW over its 20,000 cycles, so BIST is the heavier by 3.6% and is the IR
workload of the sign-off configuration (``make workload-power``). Averaged
over its whole march, BIST would draw 43.7 mW. With every macro counted at
one access a cycle, all-hit would lead by 5.7%, since the pending buffer is
idle in it.

A macro draws 3.0 mW for each access in a cycle on a 256x64, 2.0 mW on a
128x64 and 4.5 mW on the 64x256. An all-hit translation reads all eight 256x64
ways and both 128x64 ways, 28 mW at one a cycle. BIST accesses all eleven
macros every cycle, 32.5 mW. At 1.25 times, that is 35 and 41 mW of macro
power alone.

.. list-table:: Macro power density under BIST
   :header-rows: 1

   * - Area
     - Power
     - Density
   * - One 256x64 way
     - 3.0 mW over 702 um2
     - 4.3 W/mm2
   * - One 128x64 way
     - 2.0 mW over 361 um2
     - 5.5 W/mm2
   * - Pending buffer
     - 4.5 mW over 1,556 um2
     - 2.9 W/mm2
   * - A facing pair of 256x64 ways with a 10 um channel (the case of DR-11)
     - 6.0 mW over 1,824 um2
     - 3.3 W/mm2
   * - A 256x64 way with its channel
     - 3.0 mW over 1,398 um2
     - 2.1 W/mm2
   * - The residency column with its channel
     - 4.0 mW over 1,438 um2
     - 2.8 W/mm2
   * - The pending buffer with its channel
     - 4.5 mW over 2,332 um2
     - 1.9 W/mm2
   * - All macros over the core
     - 32.5 mW over 30,196 um2
     - 1.1 W/mm2

Spreading the row in ten columns brings the density down to 1.9 to 2.8 W/mm2
over each column and its channel, with one or two columns under each column of
bumps. The residency column is the densest. That is still above the reference
case of DR-11 (1.6 W/mm2), so the M8 and M9 mesh must be dense over the whole
row. Static IR drop is estimated with the macros' current at the first
floorplan, before the outline is frozen.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

At most 35% of the cells may be SLVT, about 18,000 of the placed cells
expected. Synthesis maps to RVT and LVT cells, and SLVT cells enter only where
the repair of a failing path needs them. By the unit estimates, the logic on
the hard paths (the hit pipeline, the compare logic of the caches, the key tree
and the slots' kill match) is about 9,000 cells, so even if all of it were SLVT
the share would stay under 20%. Hold buffers stay RVT, because they exist to
add delay. A project script counts the share.

Cell count and slot count
~~~~~~~~~~~~~~~~~~~~~~~~~

``SLOT_COUNT`` is set within 24 to 48 to bring the placed cell count (the
sign-off figure ``placed_cells``, clock tree and hold buffers included) nearest
50,000. By the estimates on this page:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - Units at 32 slots
     - 50,600
   * - Hold buffers, five on each of 1,002 macro inputs
     - 5,010
   * - Clock tree, about one buffer for 20 flip-flops
     - 650
   * - Placed at 32 slots
     - 56,260
   * - Each slot (``its_slots`` over 32)
     - about 530
   * - Placed at 24 slots
     - about 52,000

Synthesis replaced these estimates. The whole design synthesized to 64,463
cells and placed as 70,532 at 32 slots, and to 58,619 and 63,907 at 24 slots;
with about 5,700 tree and hold buffers still to come, that is about 76,000 and
69,600 placed cells. The count is far from 50,000 even at 24 slots, so
``SLOT_COUNT`` is 24 and the planned size of the block is about 70,000 placed
cells. The pending buffer, the slot table and the memory port are the units
furthest over their estimates (*Runs*, "Slot count"). Miss throughput at 24
slots is about 80% of that at 32 in the bench. The routed layout at RTL
freeze measured 981 clock buffers and 6,125 hold buffers, more than half of
them on shift paths into scan inputs, and 70,900 placed cells in all. The
check before the freeze left ``SLOT_COUNT`` at 24. Once the chains were
restitched on the clock tree and the last hold repair moved to the extracted
layout, the release run measured 3,308 hold buffers and 68,049 placed cells
(*Runs*, "Closing pass and release 1.0"), so the planned size of the block is
about 68,000 placed cells. No logic is added or removed to reach a size.

Speed grade 8800
----------------

The speed grade 8800 is the slice for the chip's DDR5-8800 part, whose
memory controller and mesh run at 1.1 GHz. Its function, outline, pins, pin
order and bump map are those of the 8000 grade, which stays the grade for
1.0 GHz. The grade's clocks are:

.. list-table:: Clocks of the speed grade 8800
   :header-rows: 1

   * - Clock
     - ``func``, ``capture``, ``bist``
     - ``shift``
   * - ``core_clk``
     - 908 ps
     - 5 ns
   * - ``reg_clk``
     - 1.816 ns, divided by two from ``core_clk``
     - 5 ns
   * - ``tap_tck``
     - 20 ns
     - 20 ns

The limit is 909 ps. The testbench steps in whole picoseconds, so 908 ps is
used, whose half period is a whole number, and the timed and the simulated
period are the same. Uncertainty, derates, port budgets, skew and the other
targets are the 8000 grade's. The neighbours' budgets do not scale with the
period, so the block's own share of each port path takes the whole cut in the
period (91 ps to the limit, 92 ps at 908 ps). The bounds of the two TAP
crossings follow the core period. The macro power per access each cycle
scales with the access rate (3.3 mW per 256x64, 2.2 mW per 128x64 and 4.95 mW
for the 64x256).

The RTL is the 8000 grade's. The layout is the 8000 grade's, repaired on its
routed database (``make grade``). The grade's periods are set in
``constraints/8800/period.sdc``, its modes in ``constraints/8800/`` and its
repair settings in ``flow/grade_8800.tcl``, which only the grade's run reads.
Its build first builds the 8000 grade's layout.

The repair keeps the 8000 grade's placement, clock trees and wires wherever it
does not have to change them. The logic cells of each setup path at SS that is
short of 10 ps are moved one step up the threshold-voltage ladder in place
(RVT to LVT, LVT to SLVT), round after round. The flavours share footprints
and pins, so no wire changes. What that leaves short of 5 ps is sized and
buffered on its own paths with SLVT allowed, and only the nets that the repair
touched are routed again. Legalization may move a sized cell. Hold is then
repaired as on the 8000 grade.

Derivative 2:1
--------------

The derivative 2:1 is the slice for a chip that gives it a space twice as long
as it is tall, between the root complex on its north edge and the mesh stop on
its south edge. Its function is the 8000 grade's (the same RTL,
``SLOT_COUNT`` 24). Its clocks, modes, port names and edges, port
budgets and targets are those of the 8000 grade (`Clocks`_, `Modes`_ and
`Timing`_), so ``core_clk`` runs at 1.0 ns and ``reg_clk`` at 2.0 ns, both at
5 ns in shift, and ``tap_tck`` at 20 ns. Nothing is taken from the strip's
layout. The RTL is synthesized afresh with the block's own synthesis
settings and laid out in a new outline, with its own floorplan, pins, pin
order, bump map, power grid, clock trees, scan chains and routing.

The sign-off configuration is ``fujairah_its_2to1``. Its locked limits of the
same name are the 8000 grade's, except that two goals take the place of the
frozen die area, a core aspect of 1.96 to 2.04 and a core area of 30,100 to
30,800 um2. The layout settings of the derivative are
in ``flow/derivative_2to1.tcl``, which follows ``flow/settings.tcl`` and is
read only by the derivative's run, so that the strip's two grades are built
without them. You build its stages like any
other run's, with ``RUN=fujairah_its_2to1`` (``make RUN=fujairah_its_2to1
place``, for example). The figures below come from the derivative's first
layout run, at commit 05f18d1, up to the placed stage, except where they are
marked as plan estimates.

Outline
~~~~~~~

The fresh synthesis gives 58,599 cells, 12,951 of them registers. The
floorplan reads 8,204.3 um2 of cells and 7,896.3 um2 of macros, which at 53%
need a core of 30,378 um2. At 2:1, with the height rounded to 2.16 um and the
width to 0.432 um as in the strip (`Area and outline`_), the core is
246.672 um by 123.120 um (30,370.3 um2), 53.0% at an aspect of 2.0035. The die
is 2.16 um larger on every side, 250.992 um by 127.440 um. The plan's first
estimate was one width step wider, 247.104 um (30,423 um2, aspect 2.007,
52.9%).

The release 1.5 RTL synthesizes to 57,704 cells, 8,185.7 um2 as the
floorplan reads them, and the same rule gives a core of 246.240 um by
123.120 um (30,317.1 um2, aspect 2.000) and a die of 250.560 um by
127.440 um, one width step narrower than release 1.4's. The derivative's
release 1.5 layout and its abstract have that outline.

Macros
~~~~~~

Ten macros form one row along the north edge, in data-flow order from west to
east: the four device ways, the four translation ways and the residency column,
whose two 128x64 ways are stacked with a 2.16 um gap. The nine columns stand
unturned (``R0``) with their tops on the core's north edge, and each pin edge
faces west into a channel of its own. The columns are 16.72 um wide, 150.5 um
in all, which leaves nine channels of 10.688 um and about 8.5 um of rows
between the 1.08 um halos.

In the row, the pending buffer would leave ten channels of about 6.3 um, too
narrow to be of use. It therefore stands unturned against the east edge under
the residency column, 19.44 um over the core's south edge, with its pin edge
facing west into the core. Its top, at 68.4 um, leaves 10.44 um of cells below
the residency column's halo (79.92 - 1.08 = 78.84 um), and the floorplan check
requires at least 10 um. The strip of core under the buffer is about 33.7 um
by 19.44 um.

.. csv-table:: Macros of the derivative (lower-left corners, die coordinates)
   :header: "Column", "x (um)", "y (um)", "Height (um)"

   "Device ways 0 to 3", "12.528, 40.176, 67.392, 95.040", "83.280", "42.0"
   "Translation ways 0 to 3", "122.256, 149.472, 177.120, 204.336", "83.280", "42.0"
   "Residency ways 0 and 1, stacked", "231.984", "103.680 and 79.920", "45.36"
   "Pending buffer", "215.568", "21.600", "46.8"

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

No unit has a region. The timing-driven placer pulls each unit towards its
macros and pins. The spans below cover the middle 80% of each unit's registers
at the placed stage.

.. csv-table:: Units as placed
   :header: "Unit", "Place", "Registers (um)"

   "Hit pipeline (``u_lookup``)", "Under the cache ways, up into their channels", "x 77 to 222, y 51 to 93"
   "Slots (``u_slots``)", "Middle, under the row", "x 73 to 175, y 36 to 74"
   "Walker", "Along the south edge", "x 74 to 174, y 23 to 44"
   "Memory port", "Along the south edge, under its pins", "x 104 to 175, y 4 to 29"
   "Forward unit", "Along the south edge, under its pins", "x 147 to 208, y 3 to 16"
   "``its_axi_slave``, ``its_regs``", "West end", "x 2 to 61"
   "``its_tap`` (76 flip-flops)", "West of the strip under the pending buffer", "x 150 to 161, y 17 to 29"

The command unit and ``its_mbist`` sit in the middle under the row, and the
forward register beside the ``fwd_`` pins just west of the pending buffer.

Here the placement departs from the plan, which put only ``its_tap`` in the
strip under the pending buffer (DV-03). Nothing else went there, but the TAP
itself was placed west of it, between the strip and the BIST controller. The
router's placer takes no region constraint, and the TAP's flip-flops are
pulled towards ``its_mbist``. The strip holds only the buffers of the TAP and
scan ports, tap cells and end caps, 145 cells counted on the placed DEF.

Pin groups
~~~~~~~~~~

.. csv-table:: Pins of the derivative (die coordinates along the edge)
   :header: "Edge", "Group", "Pins", "Span (um)", "A pin every (um)"

   "North", "``msi_``", "66", "25.1 to 85.3", "0.91"
   "North", "``cmd_``", "140", "95.4 to 175.7", "0.57"
   "South", "``res_``", "66", "79.4 to 103.0", "0.36"
   "South", "``mreq_``, ``mrsp_``", "614", "103.4 to 191.8, less 124.7 to 126.3", "0.1414"
   "South", "``core_clk``, ``core_rst_n``", "2", "124.8 to 126.2", "1.4"
   "South", "``fwd_``", "67", "192.2 to 214.4", "0.33"
   "West", "``axi_``, ``reg_clk``, ``reg_rst_n``", "108", "7.6 to 119.8", "1.04"
   "East", "``scan_in`` and ``scan_out``, paired by bit", "32", "2.8 to 15.2", "0.39"
   "East", "``scan_en``, ``scan_mode``, ``tap_``", "7", "15.8 to 21.2", "0.77"

The layers are the strip's (`Pins`_). The north pins reach their logic over the
macros on M5 and M7. The memory link takes M3, M5 and M7 in turn, a pin every
0.424 um on each, which is no denser than the strip's memory link (0.14 um,
0.41 um a layer). It leaves a 1.6 um gap at the middle of the edge for the
clock and reset. The ``fwd_`` pins end just west of the pending buffer's halo
(214.488 um). No pin sits under the pending buffer (x 214.5 to 250.99 um),
because no port serves it directly (DV-02). The west pins span 6% to 94% of
their edge as in the strip, and every east pin lies in the strip under the
pending buffer. You set the groups in the derivative's settings, in um along
the edge or as a share of it, and the floorplan prints the span of each.

Bumps and power grid
~~~~~~~~~~~~~~~~~~~~

The bumps are 5 columns by 3 rows of the 50 um array, centred on the core,
at (125.280, 63.720) um on the release 1.5 layout (125.496 on release 1.4's
wider core), with the middle row on the core's centre line. VDD and
VSS alternate with VSS at the centre, which gives 8 VDD and 7 VSS bumps. Each
20 um pad feeds the M9 straps of its rail under it. The bump map goes to the
chip with the hand-off, and the chip must align the block's mid-height to a
bump row of its 50 um array (DV-01).

.. csv-table:: Bumps at x 25.280, 75.280, 125.280, 175.280 and 225.280 um on the release 1.5 layout
   :header: "Row", "y, die (core) (um)", "Bumps from west to east"

   "North", "113.720 (111.56)", "VDD, VSS, VDD, VSS, VDD"
   "Middle", "63.720 (61.56)", "VSS, VDD, VSS, VDD, VSS"
   "South", "13.720 (11.56)", "VDD, VSS, VDD, VSS, VDD"

The grid follows the strip's rules (`Power grid`_). The rails are on M1 and
M2, the M5 straps 0.12 um wide at a 5.4 um pitch and the M9 straps 1.6 um at
5.4 um. M8 straps are 1.6 um at 5.4 um below the lowest macro and 2.0 um at
6.0 um from there up. The pending buffer is the lowest macro, so the wider M8
straps start 17.2 um over the core's south edge and cover both the buffer and
the row, with 3 pairs below and 18 above. VDD is fed at 90 points under its 8
bumps and VSS at 78 under its 7.

The static IR estimate of the placed layout (``make RUN=fujairah_its_2to1
ir``), with all eleven macros accessed every cycle (32.5 mW of macros), gave
1.36% on VDD and 1.24% on VSS against the limit of 2.4%, so the strip's strap
widths were kept. The sign-off's IR check of the first routed layout then read
2.60% on VSS at the upper residency way, because it puts a macro's whole
current on one node of the macro's 0.096 um M4 supply stripes, which the
core's M5 straps cross only every 5.4 um on each rail. The derivative's grid
therefore adds M5 straps of the macros' own over every macro, a pair every
1.08 um, tied down to each M4 stripe and up to M8, and the core's M5 straps
stop at the macro's edge. That grid read 1.11% on VDD and 1.94% on VSS in the
sign-off's IR check (*Runs*, "Derivative 2:1"). The north-east corner stays
the worst point of VSS, since its nearest bump is VDD and the nearest VSS
bumps lie 52 um and 65 um away.

Clock trees and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge, and its tree reaches
about 245 um from the pin to the farthest sink (plan estimate), where the
strip's runs to both ends of a 352 um core. ``reg_clk`` enters on the west edge
and is balanced to the mean ``core_clk`` insertion as in the strip. The trees
as built are given in the derivative's run record.

The 16 scan chains are cut into bands of equal flip-flop count from south to
north. Each chain runs west through the upper half of its band and back east
through the lower half, so both of its ends lie near the east edge, where the
scan pins are. At stitching on the placed layout the chains hold 804 to 805
flip-flops each, with 16 lockup latches, and the hops between flip-flops add
up to 16,967 um.

Reach and placed timing
~~~~~~~~~~~~~~~~~~~~~~~

The 2:1 outline brings the far ends of the block closer. The invalidation key,
the dependent cache reads and the clock tree reach about 370 um of Manhattan
distance, against about 440 um in the strip (plan estimates). The north row
holds 80% of the macro area in a band 45 um tall.

The placed layout was timed at SS in every mode at speed, with scan
flip-flops, clock gates, OCV and uncertainty (``make RUN=fujairah_its_2to1
timing``). It keeps both placement margins of `Timing`_, 50 ps of setup and
150 ps on paths into the macros.

.. csv-table:: Placed timing of the derivative at SS
   :header: "Check", "Worst slack (ps)"

   "Setup in ``func``, ``capture`` and ``bist``", "+53.3"
   "Setup on paths into the macros", "+213.3"
   "Hold in ``func``, ``capture`` and ``bist``", "+21.1"
   "Setup in ``shift``", "+812.7"

Departures from the reviewed plan
---------------------------------

The plan that was reviewed (*Fujairah-ITS design review*) left some points open
and has since changed in others. Each is settled above, for these reasons:

- S0 has no skid buffer, because ``msi_ready`` is computed a cycle ahead and S0
  never stalls.
- A forward credit is taken at the edge that loads the forward register,
  instead of at S4. A killed entry then never holds a credit, and nothing needs
  to return one.
- An entry that read the valid bits in the cycle before a fill of its key
  replays instead of walking, because no slot is walking the key for it to
  park on, and a second walk would put the tag into two ways.
- The memory ordering rule is refined to writes. Reads of one 32-byte word may
  overlap, because reads change nothing, and neighbouring table entries share
  words.
- The command unit reads the vPE entry, checks it, writes its own bytes with
  the key, and waits for the response before it flushes, fetches or sends. The
  residency cache is invalidated instead of being updated in place, and the
  vPE compare bypass of the plan is not needed, because every entry that could
  have used the old state is killed and walks again.
- Each slice has its own vPE table and pending tables, because two slices that
  merge bits into one line write over each other's bits.
- The state between the descheduled acknowledgement and table written is
  stored as table awaited, in the vPE entry and the residency cache entry,
  because it was stored nowhere and a walk after an eviction would fetch a line
  that the redistributor was writing.
- A doorbell request is checked against the vPE entry when the command unit
  takes it, because a late request could set doorbell rung after the vPE had
  become resident and suppress the next doorbell.
- A slot parked on another replays when that slot is killed or ends without a
  fill, as well as after a fill, because it would otherwise wait forever.
- The residency port stays open during a BIST drain while any line waits for
  table written, because the drain could not end otherwise.
- Reset assertion is synchronized as well as release, and the ready outputs
  are flip-flops gated by the synchronized reset. An asynchronous assertion
  reached synchronous logic and live neighbours without timing.
