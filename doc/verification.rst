Fujairah-ITS verification
=========================

The testbench checks ``fujairah_its`` at its ports against a transaction-level
reference model written from *Fujairah-ITS interface* alone. Every port is
driven by a model of the neighbour that owns it, nothing inside the design is
read, and every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the
first check that failed.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/its_tb.sv``
     - Top ``its_tb``: clocks, resets, the design as ``dut``, the reset, BIST
       and ``CTRL.ENABLE`` port rules, the twelve tests and the end of a run
   * - ``tb/its_ref_model.sv``
     - Package ``its_ref_model``: the memory, the device, ITT and vPE tables
       with every state the slice may still use, and each vPE's residency
   * - ``tb/its_scoreboard.sv``
     - Package ``its_scoreboard``: every MSI taken, matched to an interrupt
       message, a pending bit or a drop counter
   * - ``tb/its_root_complex.sv``
     - MSI and command driver, completion order, tags and errors, SYNC
   * - ``tb/its_mem_stop.sv``
     - Memory link and mesh stop: responses in random order after a random
       latency, ``mrsp_idle``, error injection, tag, word and address rules,
       and the tables the slice may read and write
   * - ``tb/its_redist.sv``
     - Redistributors: forward credits, messages, acknowledgements,
       doorbells, residency updates and their own pending bits
   * - ``tb/its_axi_master.sv``
     - AXI4-Lite master on ``reg_clk``
   * - ``tb/its_tap_driver.sv``
     - IEEE 1149.1 TAP driver

The bench reads no data files: every test builds its tables in
SystemVerilog. Random choices come from ``$urandom``, so a run must pass from
any seed.

The AXI master and every neighbour that samples the design's outputs are
clocked processes. A process that waits on ``@(posedge clk)`` inside a task
would be resumed by the simulator after the design's flip-flops have updated at
that edge, and would read their new values.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` runs at ``+period_ns`` (1.0 ns by default). ``reg_clk`` has twice
that period and rises with every second rising edge of ``core_clk``.
``tap_tck`` has a 20 ns period and starts 7.3 ns into the run, which keeps an
odd phase to both other clocks. Every run starts with the three resets low and
``tap_tck`` stopped, so the TAP is reset with no clock running. Reset pins
change 0.3 of a period before an edge.

The bench keeps its own copy of each two-stage reset synchronizer, so it knows
the edge at which the logic enters and leaves reset. It judges no output before
the fourth edge of ``core_clk``, when the first reset has acted on every
flip-flop.

Reference model
---------------

Software writes the tables through the model, which keeps the history of each
entry. A state becomes usable when it is written to memory. It stops being
usable when an invalidation that covers it completes after it was replaced, or
for a residency change when the acknowledgement arrives. A core reset, the end
of a BIST run and a BIST run stopped early end every replaced state. From these
lifetimes the model gives every outcome that an MSI may legally have: an
interrupt to a redistributor with a vPE and vINTID, a pending bit, or a drop
for an unmapped entry or a memory error. An MSI with an ID out of range always
drops.

The scoreboard applies three rules:

- An interrupt message seen at time *t* must come from an MSI taken before
  *t* whose outcome is that message, with every table state that it used still
  usable at *t*. This catches stale, repeated and misrouted interrupts,
  interrupts for a vPE after its descheduled acknowledgement, and results that
  leave after an invalidation completes.
- A pending bit found at a resident acknowledgement must come from an MSI that
  could have pended it in that non-resident period, or be one of the
  redistributor's own bits. Every bit that the redistributor wrote must still
  be set, except in a line whose fetch was answered with ``mrsp_error`` (see
  `Limits`_).
- At the end every MSI is forwarded, pended or dropped, and the counters read
  over AXI must agree. ``FORWARDED``, ``DOORBELLS``, ``RANGE_DROPS``,
  ``MEM_ERRORS``, ``PROTOCOL_ERRORS`` and ``CMD_ERRORS`` must match exactly,
  ``UNMAPPED`` and ``PENDED`` within the range that the MSIs with more than one
  legal outcome allow.

Messages are matched to the oldest MSI that can explain them when they arrive.
Several MSIs of one key can explain the same message, so before a SYNC
completion check and at the end the scoreboard moves messages along chains of
MSIs until each MSI that can only have been forwarded holds one.

The redistributor model reads a vPE's pending table when the resident
acknowledgement arrives and then clears it, as the new redistributor takes the
interrupts. After each descheduled acknowledgement it sets three bits of its
own, with odd vINTIDs and some in the lines the slice uses, and sends table
written. Every test that deschedules a vPE maps only even vINTIDs, so the two
sources never share a bit. Each run ends by making every vPE resident, which
brings every pending bit to memory.

Checks
------

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked in
   * - ``msi_ready``, ``cmd_ready``, ``res_ready``, ``mreq_valid`` and
       ``fwd_active`` low from the edge after the core logic enters reset until
       it leaves. ``fwd_valid`` and ``cmd_cpl_valid`` are allowed one more cycle
       for a message or completion loaded at the edge where reset took effect.
     - ``its_tb``
   * - The first four stay low after a core reset until ``mrsp_idle`` has been
       seen high, and ``fwd_active`` is high by the fifth edge after the logic
       leaves reset
     - ``its_tb``
   * - AXI ready outputs and responses low while the register port is in
       reset, no AXI transfer in a core reset after its first four
       ``core_clk`` cycles, no response without a request, every response
       OKAY
     - ``its_tb``, ``its_axi_master``
   * - ``fwd_valid`` only with a credit in hand, at most 63 credits granted and
       unused, credits granted afresh when ``fwd_active`` rises
     - ``its_redist``
   * - ``mreq_addr`` 32-byte aligned, no tag reused while outstanding, no
       request to a word with a write outstanding, no write to a word with a
       read outstanding
     - ``its_mem_stop``
   * - Writes only to bytes 0, 1, 2, 4 and 5 of vPE entries and inside the
       pending tables that the vPE entries name (R2-1)
     - ``its_mem_stop``
   * - No read or write of a vPE's pending table from its descheduled update
       until its table written update, nor after its resident acknowledgement
       (R2-2, DR-06, DR-07)
     - ``its_mem_stop``
   * - ``cmd_cpl_valid`` in command order, with the command's tag and the
       expected error, one command at a time
     - ``its_root_complex``
   * - No MSI taken during a SYNC from the fourth edge after the command was
       taken, and every MSI taken before a SYNC that can only be forwarded is
       forwarded within two cycles of its completion
     - ``its_root_complex``, ``its_scoreboard``
   * - No MSI taken from the fifth edge after the write of ``CTRL.ENABLE`` to 0
       is answered
     - ``its_tb``
   * - No MSI or command taken between two BIST status captures that show
       draining or running, and no residency update between two that show
       running, allowing three TCK periods for the status synchronizer
     - ``its_tb``
   * - Each acknowledgement of the expected kind, to the redistributor named in
       the update, with the vPE entry's bytes written before it, and a resident
       acknowledgement only with no write to the vPE's pending table
       outstanding
     - ``its_redist``
   * - At most one doorbell in each non-resident period, to the redistributor
       that the entry names in that period, after doorbell rung is written,
       never for a resident vPE, never without a pended interrupt, and one
       whenever an MSI pended before a SYNC in that period. Doorbell rung is
       clear whenever the vPE is resident.
     - ``its_redist``
   * - An all-hit translation reaches the forward register at most 7 edges
       after the ingress register
     - ``its_scoreboard``, in ``workload`` and ``mixed``
   * - No table read in a second pass over keys that fit the caches, and no
       read of a cached device or vPE entry for an ITT miss
     - ``its_tb``, in ``workload`` and ``miss``
   * - Every unmapped offset one bit away from a register reads as zero, and a
       write there changes no register
     - ``its_tb``, in ``reg_reset``
   * - A SYNC completes while one pending line waits for table written and
       the other lines can be evicted
     - ``its_tb``, in ``residency``
   * - A BIST drain writes back every dirty pending line, and a drain stopped
       early keeps every line, so a later pend into one of them reads nothing
     - ``its_tb``, in ``tap_reset``
   * - A BIST run sets the fail bit of every macro that fails a bit, and of
       no other, before and after the start bit is cleared
     - ``its_tb``, in ``bist_fail``

Runs
----

Each run is selected by ``+test=NAME``. Unless a run says otherwise, the
memory answers after 10 to 40 cycles in random order with ``mreq_ready`` high
90% of the time, and the redistributors grant a credit every cycle up to 63
unused.

.. list-table::
   :header-rows: 1
   :widths: 12 58 16

   * - Run
     - What it drives and checks
     - Covers
   * - ``workload``
     - Fills every way of every cache (1,024 devices, 1,024 translations, 256
       vPEs) with vINTIDs and redistributor IDs spread over all 16 bits. A
       second pass over the keys must read no table. Then an MSI every cycle
       over all keys for 20,000 cycles, in a new random order on each pass,
       with credits always available. Last, a second event of every device,
       which must read its ITT entry alone. Memory latency 20 to 40 cycles.
     - Throughput and latency goals, power window
   * - ``miss``
     - Device, ITT and vPE misses walked to completion. Forty cold devices
       walked at once, so that every slot walks one, then a second event of
       each, which must read its ITT entry alone. Forty MSIs to one cold key,
       and six events of one cold device interleaved, must read each table
       entry once. 108 cold misses back to back at 150 to 200 cycles of
       latency fill the slots, with an invalidate-all while they are full.
       648 ITT misses over cached devices and vPEs give the miss throughput at
       30 to 50 cycles of latency.
     - DR-01, DR-10
   * - ``mixed``
     - 256 hot keys in the lower half of every cache, and 80 cold keys crowded
       into four translation sets, twenty devices into four device sets and
       six vPEs into two residency sets, offered every cycle for 9,000 cycles.
       Every hot translation is held to 7 edges. Memory latency 10 to 60
       cycles.
     - DR-12, DR-14
   * - ``invalidate``
     - Five rounds under traffic, each with the table changed in memory first:
       an event moved to a new vINTID and vPE, a device moved to a new ITT, a
       vPE unmapped and mapped again, several entries changed and one unmapped
       under one invalidate-all, and SYNC. Then three MSIs to a cold key with an
       invalidation of the key, its device or everything 0 to 40 cycles later,
       while the first walks and the others are parked. Four devices that fill
       set 0 of the device and translation caches and two vPEs that fill set 0
       of the residency cache are changed, invalidated by each kind of command
       and looked up again at once, at 40 to 60 cycles of latency. A key's ITT
       walk is answered with its entry already changed, and each kind of
       invalidation follows the response by 0 to 23 cycles, which brings the
       key to the translation in its slot and in every stage. Last, with the
       credits used up and every slot holding a translation, a key, a device,
       a vPE (made invalid) and everything are changed and invalidated before
       the credits return.
     - R2-4
   * - ``residency``
     - Six busy vPEs with vINTIDs over sixteen lines each, more lines than the
       buffer holds, are descheduled and made resident again under traffic
       with at most three credits, some of them twice. Two MSIs to one
       non-resident vPE with a resident update 0 to 7 cycles after them. A vPE
       whose table is awaited has its residency entry evicted by two vPEs of
       its set and invalidated by vPE and by invalidate-all before table
       written is sent. Last, one vPE pends into 48 lines, more than the
       buffer holds, while a line of another waits for table written, and a
       SYNC must complete within 5,000 cycles. Then 31 vPEs hold one dirty
       line each and are made resident one at a time at 40 to 60 cycles of
       latency, so that every line of the buffer is flushed alone.
     - DR-02, DR-06, DR-07, DR-08, DR-09, R2-2, R2-3
   * - ``core_reset``
     - Twice, with misses outstanding at 60 to 120 cycles of latency and
       credits granted, the core reset is asserted alone, once with an
       invalidate-all in progress. The tables change during the reset and the
       outstanding responses are held until after release. An AXI read is made
       during the reset. Configuration is checked lost and written again while
       MSIs are offered throughout. A residency handshake follows.
     - DR-03, DR-04, R2-6
   * - ``reg_reset``
     - Every unmapped offset one bit away from a register read and written
       with the register's complement, with four counters non-zero. A write
       and a read in one cycle, unmapped offsets and table-base low bits. The
       register port reset alone during a write, during a read and while
       idle, under traffic, each with a read offered from the release so
       that it stands in the first cycle after the reset ends, and the
       configuration checked kept. ``CTRL.ENABLE`` cleared and set and
       ``FORWARDED`` and ``STATUS`` read under traffic.
     - DR-04, R2-6
   * - ``tap_reset``
     - The TAP reset with ``tap_tck`` stopped, scans that pause halfway, BYPASS
       for an unlisted instruction, then the TAP reset during a BIST drain held
       by a line waiting for table written, with another vPE's dirty lines in
       the other 31, which are then pended into one at a time, and during a
       run with a table changed, each followed at once by an IDCODE read. Then
       a run stopped by clearing the start bit. The ports must reopen each
       time, and the stopped drain must have kept every pending line.
     - DR-04
   * - ``bist``
     - BIST started through the TAP under traffic, with two vPEs descheduled
       and their lines dirty, and a table changed without an invalidation.
       Status must read done and pass, before and after the start bit is
       cleared, the pending bits must reach memory, and traffic after the run
       must walk again.
     - DR-05
   * - ``bist_fail``
     - BIST with ``+sram_fail=u_macro +sram_fail_bit=5``, so that all eleven
       macros fail one bit, and no traffic. Status must read done, not pass,
       and all eleven fail bits. A macro left out of March C- would read as
       passing, which only a failing bit in that macro shows.
     - A failing bit found in every macro
   * - ``errors``
     - IDs out of range, an unmapped device, events outside ITTs of size 4 and
       0, an ITT size above 16, the events just inside and just outside ITTs
       of every size from 0 to 17, 30 and 31 on cached device entries in
       every way, an invalid ITT entry, an invalid vPE, memory
       errors on device, ITT and vPE walks and on pending line fetches, five
       residency protocol errors, seven command errors and four commands with
       unused fields out of range. Each kind of walked drop is also sent as
       30 cold translations at once, so that every slot walks it. Every
       counter is read back.
     - Errors and counters
   * - ``drain``
     - SYNC under traffic, then BIST started while a line waits for table
       written. Table written must be taken during the drain and the run must
       pass.
     - DR-05, R2-5

R2-1 cannot be run on one slice, and the memory model's write rule stands in
for it in every run. DR-04 asks also for a four-state reset simulation, which
is outside this bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``hit_latency_cycles``
     - ``workload``, ``mixed``
     - Largest count of ``core_clk`` edges from the edge that loads the
       ingress register to the edge that loads the forward register, over
       every all-hit translation while the forward link has credit
   * - ``hit_translations_per_kcycle``
     - ``workload``
     - Interrupts forwarded per 1,000 cycles over the 20,000-cycle window
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``
     - The same window, for power
   * - ``miss_translations_per_kcycle``
     - ``miss``
     - ITT misses completed per 1,000 cycles at 30 to 50 cycles of memory
       latency, from the first MSI offered to the last interrupt
   * - ``bist_start_ns``, ``bist_end_ns``
     - ``bist``
     - From the BIST start to the first MSI taken after the run
   * - ``bist_all_start_ns``, ``bist_all_end_ns``
     - ``bist``
     - The 192 cycles of the march in which all eleven macros are accessed
       in every cycle, for power (`Power and IR drop by mode`_)
   * - ``cycles``
     - every run
     - Length of the run in ``core_clk`` cycles

A translation counts as all-hit when its key has been walked before, nothing
has invalidated it since, and no set that it uses holds more keys than ways.
The latency is the cycle at which the bench sees ``fwd_valid`` less the cycle
at which it saw the MSI taken, less one.

Running the bench
-----------------

Build once from the project's root, with the ASAP7 sequential cell models for
the clock gate, and run each test:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module its_tb -o its_tb --Mdir build/tb \
       rtl/its_pkg.sv $(ls rtl/*.sv | grep -v its_pkg) models/*.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       tb/its_ref_model.sv tb/its_scoreboard.sv tb/its_mem_stop.sv tb/its_redist.sv \
       tb/its_root_complex.sv tb/its_axi_master.sv tb/its_tap_driver.sv tb/its_tb.sv
   build/tb/its_tb +test=workload +period_ns=1.0

A run prints its progress with the cycle count in brackets, every failed check
as it happens (up to 30), its figures and the verdict last. For ``bist_fail``
add ``+sram_fail=u_macro +sram_fail_bit=5``. A macro model fails when its
instance path contains the ``+sram_fail`` name and the bit lies in its word,
and the bench expects the fail bits by the same rule, so ``u_way1`` selects
way 1 of all three caches and ``u_trans_cache.u_way2`` that way alone. The
netlist BIST check (``make netlist-bist``) runs each macro alone in this way,
which shows on the netlist that every fail bit names its own macro. The build
takes about two minutes and all twelve runs together 5 to 6 s.

Results
-------

The results below are a record of the RTL of commit 99b461c (24 slots), which
is older than release 1.1, and do not describe the release 1.5 RTL. The sign-off
command ran them (``--only bench``) with ``+verilator+seed+1`` and
``+period_ns=1``, and the twelve runs took 5.6 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time (s)
     - Result
   * - ``workload``
     - 29,069
     - 1.25
     - pass: ``hit_latency_cycles`` 5, ``hit_translations_per_kcycle`` 1000
   * - ``miss``
     - 6,329
     - 0.30
     - pass: ``miss_translations_per_kcycle`` 362
   * - ``mixed``
     - 11,203
     - 0.40
     - pass: ``hit_latency_cycles`` 5
   * - ``invalidate``
     - 25,505
     - 0.73
     - pass
   * - ``residency``
     - 30,963
     - 0.80
     - pass
   * - ``core_reset``
     - 7,141
     - 0.18
     - pass
   * - ``reg_reset``
     - 4,441
     - 0.15
     - pass
   * - ``tap_reset``
     - 20,289
     - 0.65
     - pass
   * - ``bist``
     - 8,705
     - 0.37
     - pass
   * - ``bist_fail``
     - 4,677
     - 0.23
     - pass
   * - ``errors``
     - 6,343
     - 0.20
     - pass
   * - ``drain``
     - 8,689
     - 0.35
     - pass

Every run also passed with ``+verilator+seed+2`` to ``+verilator+seed+41``,
with all variables started at ones, and with random starts from three seeds.
The last two need ``+verilator+noassert``, because the slot table's assertion
that no slot holds a device and a vPE entry fires before the first reset has
acted. Each check added with the mutant tests below was seen to fail on the
mutant or on an edited copy of the RTL that it was written for. The copies of
the bench that corrupt one interrupt's vINTID, hide or repeat one interrupt,
clear one pending write-back, widen one vPE entry write, misalign one request
address or alter completion tags were run on the bench of commit 08e8b44 only.

Mutants
~~~~~~~

The sign-off command's mutant check (``--only mutants``) on the same RTL and
bench gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - Default
     - 29 of 30 (3 proved equivalent, 1 set aside)
     - 18 of 20
   * - ``--seed 2``
     - 27 of 30 (1 proved equivalent, 1 set aside)
     - 19 of 20

With ``bist_fail`` failing all eleven macros, the same check on the default
draw catches 29 of 30 over all modules (3 proved equivalent, 1 set aside) and
19 of 20 in control logic. The ``--seed 2`` draw was not run again.

The survivors of both draws are listed below with the reason each is left. The
reasons come from reading the RTL against *Fujairah-ITS interface*. No run
shows them, except for the two BIST survivors, which ``bist_fail`` now
catches.

- ``u_slots.g_slot[5].hold_doorbell`` inverted (default draw). The flag is read
  inverted wherever it is used, so in that slot it alternates every cycle. It
  only decides when a held translation wakes. A translation held for a
  doorbell request may replay while ``db_req_ready`` is low and goes back to
  its slot at S4, and one held for a credit or for the pending buffer may wake
  a cycle late. The specification says only that such a translation goes to
  its slot and replays, so the mutant changes when replays and their
  ``msi_ready`` bubbles come and nothing that the ports or registers define.
  Applied by hand to a copy of the RTL, it passes all twelve runs, with the
  traffic shifted by the changed timing.
- ``u_axi_slave.ports_open`` ignoring the register port reset (default draw).
  The AXI ready outputs are gated by the synchronized reset and stay low
  through it. The only change is that they rise in the first ``reg_clk`` cycle
  after the reset ends instead of the second, and the interface fixes neither.
  Applied by hand, it passes all twelve runs, and the read that ``reg_reset``
  offers from each release is taken one ``reg_clk`` cycle earlier.
- The BIST enable register of ``u_trans_cache.u_way1`` held in reset (default
  draw), and the BIST active register of ``u_dev_cache.u_way2`` never set
  (``--seed 2``). The first is reported on ``u_dev_cache.u_way0.rst_n``, the
  name that the core reset net shared by every wrapper takes, but it changes
  only the enable register of ``u_trans_cache.u_way1``. Both macros then sit
  out March C- and never fail, which shows only when a failing bit is injected
  into that macro. ``bist_fail`` injected one into ``u_trans_cache.u_way2``
  alone, and now injects one into all eleven. Each of the two was applied by
  hand to a copy of the RTL, and ``bist_fail`` then fails with fail bits
  11111011111 and 11111111011 in the simulator, the first also in Verilator.
  The other eleven runs still pass on both.
- ``u_mbist.armed`` cleared whenever start is high (``--seed 2``). It loses a
  rise of the start bit only while an aborted run is still ending, which takes
  about 20 ``core_clk`` cycles. At 1.0 GHz and a ``tap_tck`` of at most
  50 MHz, the start bit cannot fall and rise again within that time.
- ``u_command.key_write`` held at 1 (``--seed 2``). An invalidation key then
  also waits for the memory port to take the command unit's request. The
  command unit has no request of its own while it runs an invalidation, so
  that port is always ready and no cycle changes.
- ``u_pending.writeback_want`` taking ``req_avail`` as 1 for a row known to be
  zero (``--seed 2``). Such a row exists only after a pending line fetch
  failed. A request is lost only when that write-back starts while another
  line's fetch request waits for the memory port. No run arranges this, so it
  is a gap in the bench, not a change the interface allows.

The set-aside mutants are clock gate test enables stuck at 0, which show only
when ``scan_en`` rises.

Power and IR drop by mode
-------------------------

Static IR drop is judged at each mode's own power. The power comes from
zero-delay simulation of the final netlist in that mode, read by the router
with the extracted parasitics over the mode's window, and the drop is solved
on the routed grid at TT and 0.7 V with the bump feed points that the power
grid stage writes. Run it on a final layout with:

.. code-block:: sh

   make ir-modes

It writes ``ir_modes.rpt`` and one ``ir_MODE.rpt`` for each mode into the
build folder. ``IR_MODES`` picks modes, for example ``IR_MODES=bist``.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Activity
     - Window
   * - ``workload``
     - The bench's ``workload`` run: an MSI every cycle, all hits
     - ``window_start_ns`` to ``window_end_ns``, 20,000 cycles at 1.0 GHz
   * - ``bist``
     - The bench's ``bist`` run: March C- on all eleven macros
     - The longest run of edges at which every macro is accessed, found in
       the activity from each macro's ``ce_in``: 192 cycles
   * - ``shift``
     - ``tests/cases/scan_power_tb.sv``: every chain loaded with random
       data, then random data shifted on through all 16 chains with
       ``scan_mode`` and ``scan_en`` at 1, at 200 MHz
     - 200 shift cycles after the load, 1,000 ns
   * - ``capture``
     - The same bench: chains loaded with random data, ``scan_en`` lowered
       with the clocks stopped, then a launch and a capture edge of
       ``core_clk`` 1 ns apart (and one ``reg_clk`` edge with the launch)
     - The launch and capture cycles, 2 ns

March C- steps one address on every macro at once. The 64-word pending
buffer and the 128-word residency ways take only the addresses below their
depth, which each element visits at its start when it ascends and at its end
when it descends. All eleven macros are therefore accessed together in five
runs (64, 128, 128, 128 and 192 cycles, 640 of the 2,560), and the buffer does
not finish early: its last access comes 192 cycles before the end of the
march. The longest run is where the descending fourth element meets the
ascending fifth. The bench prints it as ``bist_all_start_ns`` and
``bist_all_end_ns``, counted back from the edge at which ``msi_ready`` returns,
and ``make ir-modes`` fails if those figures differ from the run it finds in
the activity.

The power of a window is that of the cells from ``report_power``, less the
macros' Liberty power, plus ``[power] macro_mw`` for each macro access, taken
as that power for one nanosecond. The same sum gives the macros' power to the
solver. The report also gives an upper bound, which keeps the macros' Liberty
power and takes every macro as accessed at every clock edge, the basis of the
sign-off command's IR check. Glitch power is left out, because the simulation
has no delays.

The all-hit and BIST workloads must each stay at or under 2.4% on both rails,
and ``make ir-modes`` fails otherwise. The shift and capture figures are held
against the same number, but no limit of the specification applies to them. A
figure above it means the tester must slow the shift clock or capture fewer
flip-flops at once. The run also fails if an activity dump stops before its
window ends or holds no value change in it, if under 95% of the pins take
their activity from the dump, or if a report cannot be read.
``make check-ir-modes-fail`` shows each of these failures, and the limit, on a
bad input in ``tests/cases/``.

The figures below are a record of ``make ir-modes`` on the release 1.0 layout,
in the closing run (*Runs*, "Closing pass and release 1.0"):

.. list-table::
   :header-rows: 1

   * - Mode
     - Window
     - Power, TT / SS
     - Worst drop, VDD
     - Worst drop, VSS
   * - ``workload``
     - 20,000 cycles
     - 47.5 / 43.8 mW
     - 0.80% (5.6 mV)
     - 0.90% (6.3 mV)
   * - ``bist``
     - 192 cycles
     - 49.3 / 46.0 mW
     - 0.87% (6.1 mV)
     - 0.89% (6.2 mV)
   * - ``shift``
     - 200 cycles at 200 MHz
     - 13.0 / 10.9 mW
     - 0.27% (1.9 mV)
     - 0.30% (2.1 mV)
   * - ``capture``
     - 2 cycles
     - 27.9 / 22.7 mW
     - 0.61% (4.3 mV)
     - 0.69% (4.8 mV)

On that layout concurrent BIST drew 1.7 mW (3.6%) more than the all-hit run at
TT, so it is the IR workload, although the all-hit run had the larger drop on
VSS. The other four runs of concurrent access drew up to 49.31 mW with at most
0.89% of drop, and the whole march 43.7 mW. Every mode was under 2.4% at its
own power, so the tester needed no slower shift clock or smaller capture for
IR. The capture figure depends on the random load of the chains, of which one
was simulated.

The same run's upper bound for the all-hit workload was 1.48% on VDD and 2.03%
on VSS at 83.3 mW. The sign-off command read 1.64% on its worse rail at
80.6 mW for the BIST workload in the same run, and 1.54% and 1.65% at 83.9 mW
for the all-hit workload on the layout of the third pass. The causes of the
difference are given in `IR drop against the sign-off command`_.

IR drop against the sign-off command
------------------------------------

The sign-off command's ``ir`` check solves the static drop of each rail with a
solver of its own, at the power that its ``power`` check finds. To compare the
project's solver with it, run those two checks into a folder of your own and
then ``make ir-signoff`` on that folder:

.. code-block:: sh

   signoff run signoff/fujairah_its.toml --only power,ir --out build/so_ir_8000
   make ir-signoff RUN=fujairah_its IR_SIGNOFF_REPORT=build/so_ir_8000

For the speed grade, use ``signoff/fujairah_its_8800.toml`` and
``RUN=fujairah_its_8800``.

The target runs ``ir-modes`` in a mode of its own, ``signoff``, which sets the
power as the sign-off command does:

- the workload and window of ``[power]`` in the grade's sign-off settings, the
  bench's ``bist`` run from ``bist_all_start_ns`` to ``bist_all_end_ns``, with
  each bound placed on the nearest falling edge of ``core_clk``;
- the constraints of the first mode, ``func``, which the report names as the
  mode of its power;
- the logic at TT with the extracted parasitics, and each macro at its Liberty
  power with ``[power] macro_mw`` added, since the sign-off command adds it to
  every instance;
- the bump feed points that the power grid stage writes, which are the points
  of ``[power] sources``.

It prints the worst and average drop of each rail and the total power beside
the sign-off figures, with each difference in percent, and writes them to
``ir_signoff.rpt`` in ``build/simchecks/ir_signoff_RUN/``. The sign-off figures
are read before anything is simulated. A folder without ``report.json``, a
``power`` or ``ir`` check, a ``drop/VDD`` or ``drop/VSS`` item, the power
figure, the window note or a line of a rail's solver log stops the target, and
so does a run whose workload, mode or corner is not that of ``[power]``.
``make check-ir-signoff-fail`` shows three of these failures on folders in
``tests/cases/``. A difference over 5% is listed at the end of the report but
does not fail the target.

The figures below are a record of runs at commit 26b8845 on the release 1.1
layout and on the speed grade 8800's release 1.2 layout, both from one build of
the grade. They come from ``make ir-signoff`` (``THREADS=4``) and from the
sign-off command with ``--only power,ir``, and they do not describe the release
1.5 layouts. Sign-off percentages are taken of 0.7 V, as the check gives them.
The two simulations place the window at different times. The own window was
192 cycles in both grades, and the sign-off window 192 ns and 175 ns, in whole
ns.

.. list-table:: Release 1.1, 8000 grade (final DEF MD5 c59abcf3dd31c8baaaa3078d755a627f); windows 5209 to 5401 ns (own) and 5357 to 5549 ns (sign-off)
   :header-rows: 1

   * - Rail
     - Own drop
     - Sign-off drop
     - Difference
     - Power, own / sign-off
   * - VDD, worst
     - 1.485% (10.40 mV)
     - 1.541% (10.79 mV)
     - -3.6%
     - 80.40 / 80.63 mW (-0.3%)
   * - VDD, average
     - 2.60 mV
     - 3.02 mV
     - -13.9%
     - 80.40 / 80.63 mW
   * - VSS, worst
     - 2.026% (14.18 mV)
     - 1.643% (11.50 mV)
     - +23.3%
     - 80.40 / 80.63 mW
   * - VSS, average
     - 2.58 mV
     - 2.83 mV
     - -8.8%
     - 80.40 / 80.63 mW

.. list-table:: Release 1.2, speed grade 8800 (final DEF MD5 38fd51cce20273cadaff2f9db6c37788); windows 4780.6 to 4955.0 ns (own, 192 cycles of 908 ps) and 4991 to 5166 ns (sign-off)
   :header-rows: 1

   * - Rail
     - Own drop
     - Sign-off drop
     - Difference
     - Power, own / sign-off
   * - VDD, worst
     - 1.632% (11.42 mV)
     - 1.692% (11.84 mV)
     - -3.5%
     - 88.30 / 88.55 mW (-0.3%)
   * - VDD, average
     - 2.86 mV
     - 3.31 mV
     - -13.6%
     - 88.30 / 88.55 mW
   * - VSS, worst
     - 2.224% (15.57 mV)
     - 1.803% (12.62 mV)
     - +23.4%
     - 88.30 / 88.55 mW
   * - VSS, average
     - 2.84 mV
     - 3.11 mV
     - -8.7%
     - 88.30 / 88.55 mW

On both layouts the power agreed within 0.3%, and in both solvers the worst
drop of each rail was at the same macro (``u_pending.u_buffer.u_macro`` on VDD,
``u_res_cache.u_way0.u_macro`` on VSS). The rest comes from three differences
in how the rails are modelled. They were separated on the release 1.1 layout by
diagnostic runs that gave the project's solver, and OpenROAD 26Q2, which the
sign-off command's ``ir`` check runs, the instance powers of the sign-off run's
``ir`` check (80.63 mW), one step at a time:

.. list-table:: Worst drop on the release 1.1 layout, one change at a time
   :header-rows: 1

   * - Solver and inputs
     - VDD
     - VSS
   * - Project's solver, own resistances and feed points (``make ir-signoff``, 80.40 mW)
     - 10.40 mV
     - 14.18 mV
   * - The same with the sign-off run's instance powers
     - 10.4 mV
     - 14.2 mV
   * - M8 and M9 at 0.401 ohm/sq
     - 11.5 mV
     - 15.0 mV
   * - Each feed point a 1.6 um square
     - 11.40 mV
     - 14.93 mV
   * - OpenROAD on the same DEF, powers, resistances and feed points
     - 10.69 mV
     - 11.83 mV
   * - The sign-off command's ``ir`` check
     - 10.79 mV
     - 11.50 mV

The causes, in order of size:

- **Macro current (VSS +26%, VDD +7%).** The project's solver spreads each
  macro's current evenly over the nodes of its supply pins, which are the M4
  stripes across the macro in its LEF, and takes the stripes' own resistance.
  The sign-off command's solver joins those nodes to one node of the instance,
  so the current enters the grid where the grid is stiffest. The difference is
  at the macros alone: on the same inputs the standard cells' pins agree within
  3% on average on both rails, while the macros' pins differ by up to 49% on
  VSS. On ``u_res_cache.u_way0.u_macro`` the VSS stripes run up to y = 87.7 um,
  4 um above the last via stack to M8, and their current runs along the M5
  straps to it. The sign-off command's own current file shows the M4-to-M5 vias of
  one such strap carrying 98 uA near the stack and 35 uA at the top, where the
  project's solver puts about 90 uA on each. Solved in ngspice as the SPICE
  deck that the project's solver writes, with each macro's current fed into one
  node joined to all of its pin nodes, the same network gives 10.38 mV on VSS
  instead of 14.92 mV. The project's model is kept: an SRAM draws its current
  over its whole array, so it is the more pessimistic of the two, and no
  setting of the router changes it.
- **M8 and M9 resistance (own VDD -10%, VSS -5%).** The project gives M8 and M9
  the sheet resistances of the kit's extraction rules (0.338 and 0.356 ohm/sq,
  ``m8_resistance`` and ``m9_resistance`` in ``flow/settings.tcl``), which the
  extraction and the timing use too. The sign-off command takes 0.401 ohm/sq,
  the value of M7, for both. The project's values are kept.
- **Feed points (about 1%).** The project feeds each bump point as a 0.5 um
  square on its M9 strap, the sign-off command as a 1.6 um square, the strap's
  width.

On those layouts the worst VDD drop was therefore 3.5% under the sign-off
figure, where the resistance and the macro model nearly cancel, and the worst
VSS drop 23% over it. Both models are left as they are. Both grades stayed
under the 2.4% limit on either solver. Each solver averages over the nodes of
its own network, and the two divide the grid differently, so the averages are
compared loosely. On the same inputs, resistances and feed points the
project's solver averaged 3% under OpenROAD (2.85 against 2.94 mV on VDD, 2.82
against 2.90 mV on VSS), and the rest of the average difference is the M8 and
M9 resistance and the feed points.

Not checked:

- The diagnostic runs were made on release 1.1 only. The speed grade's
  release 1.2 layout shared its grid, macros and feed points, and showed the
  same differences within 0.3 points, but its steps were not run.
- The scripts of the diagnostic runs are not kept in the repository. They read
  the instance powers from the script that the sign-off command printed in its
  ``ir`` folder.
- The remaining 0.9% (VDD) and 2.7% (VSS) between OpenROAD on the project's
  feed points and the sign-off check, which feeds the rails its own way, was
  not looked into.

Counter saturation
------------------

The five error and drop counters stop at 0xFFFF_FFFF (see *Fujairah-ITS
interface*, "Register port"). The bench cannot show this, because reaching the
top takes 2^32 events, its twelve runs are all taken, and it reads nothing
inside the design. The saturation test (``tests/counter_saturate.py`` with
``tests/cases/counter_saturate_tb.sv``) therefore deposits values into the
counters. ``make counter-saturate`` runs it on the run's copy of the RTL that
synthesis read (``build/RUN/rtl/``), on the run's synthesized netlist and on
its final netlist, and ``make signoff`` runs it beside the sign-off command.
``make counter-saturate-rtl`` runs it on ``rtl/`` alone, before synthesis, and
CI runs that. The test is not part of the sign-off command's bench, gate-level
runs or mutants.

The test instantiates the design with its own clocks and AXI4-Lite master. To
place a counter near the top, it forces the counter's register for one rising
edge of ``core_clk`` and releases it: in the RTL the variable, in a netlist the
D pins of the 32 flip-flops, which the script finds by name in the netlist. It
makes events the same way, through the three one-bit event registers of each
counter, alone, in pairs and all three in one cycle. Every value is read
through the register port. For each of the five counters it shows:

- the top reached exactly from 0xFFFF_FFFC with one event of each source, and
  from 0xFFFF_FFFD with all three in one cycle;
- the top reached from 0xFFFF_FFFE with each pair and with all three, and held
  from 0xFFFF_FFFF under each single source;
- the value held over six cycles of events of every source and all together;
- a write of 0x5A5A_5A5A that clears it, after which one event counts 1.

``FORWARDED``, ``PENDED`` and ``DOORBELLS`` wrap to the small value that the
events give, from 0xFFFF_FFFD, 0xFFFF_FFFE and 0xFFFF_FFFF. At the end every
counter reads 1, so no deposit reached another counter.

``make check-counter-saturate-fail`` applies ``tests/cases/counters_wrap.patch``
to a copy of ``rtl/``, which makes every counter wrap, and runs the test on the
copy. The target fails unless the test fails there with ``MEM_ERRORS`` read as
0 after all three events from 0xFFFF_FFFD.

The test does not cover an event in the cycle of a clearing write, or a reset
while a counter is at the top. In the RTL the clear and the reset take
precedence over saturation, and the equivalence check carries the RTL's
behaviour to the layout netlist.

Speed grade 8800
----------------

The speed grade runs the RTL in ``rtl/`` and the same locked testbench. The
sign-off command runs every bench run at the grade's 908 ps, which it takes
from the grade's design description (``build/fujairah_its_8800/design.json``,
written by ``make grade``). In the release 1.4 run of the grade, on release
1.1's RTL, the latency and throughput goals held at 908 ps (5 cycles, 1000
translations per 1,000 cycles). The project's simulation checks of the grade's
final netlist run at the same period. ``netlist-bist`` runs BIST at 908 ps, and
``workload-power`` and ``ir-modes`` simulate their workloads at 908 ps and
capture at 908 ps. With ``RUN=fujairah_its_8800``, ``ports-in-reset``,
``axi-core-reset`` and ``tap-update-edge`` also run ``core_clk`` at 908 ps.

Each of these checks times ``core_clk`` at the design's port over the whole
run and fails if any cycle differs from the period asked for by more than
0.5 ps. A 909 ps period, which the bench's whole-picosecond steps run as
910 ps, fails in each of them (``check-power-fail``, ``check-ir-modes-fail``,
``check-sims-fail``). The bench prints the workload and BIST windows in whole
ns, which at 908 ps fall between clock edges. ``workload-power`` places each
bound on the nearest falling edge of the measured clock, at most half a cycle
away, and reports the move. ``ir-modes`` finds the BIST windows from the
macros' activity and requires the bench's figures to equal them as the bench
rounds them. The energy of one macro access is the ``[power]`` figure of the
grade's sign-off settings, which holds for one access a cycle, times the period.

Planted faults
--------------

The sign-off command's ``faults`` check plants each fault of the project in a
copy of the project and its build, and passes only if a check or a test that
passes on the clean copy fails on the planted one. The seven faults of the
RTL, which both grades and the derivative 2:1 share, stand in
``signoff/faults.toml``. The netlist fault names each layout's own final
netlist, so it stands in ``signoff/faults_8000.toml`` for the 8000 grade, in
``signoff/faults_8800.toml`` for the speed grade 8800 and in
``signoff/faults_2to1.toml`` for the derivative.

Each RTL fault is a patch in ``tests/faults/`` that is applied to ``rtl/``,
which the bench and the checks read directly, so no build step follows. The
netlist fault is an edit in the form of the bad inputs of ``tests/cases/``,
which ``tests/faults/edit_netlist.py`` applies to the copy's ``final.v`` in
place. Run the faults of either grade on its built layout with:

.. code-block:: sh

   signoff run signoff/fujairah_its.toml --only faults --out build/so_faults_8000
   signoff run signoff/fujairah_its_8800.toml --only faults --out build/so_faults_8800

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 26 14

   * - Fault
     - What it plants
     - Source
     - Caught by
     - Time at 8ab45f0, release 1.1 / 8800 (s)
   * - ``slot_kill_late``
     - The slots match the invalidation key one cycle after the command unit
       drives it
     - *Fujairah-ITS specification*, "Invalidation and memory order"
     - Bench, ``invalidate``: a slot is written back while it is not
       replaying, which the slot table's assertion stops
     - 197 / 138
   * - ``slot_kill_missing``
     - The last slot (23) is left out of the key match
     - *Fujairah-ITS specification*, "Invalidation and memory order"
     - Bench, ``invalidate``: an interrupt that matches no MSI taken
     - 205 / 139
   * - ``doorbell_twice``
     - The command unit takes a doorbell request without checking doorbell
       rung
     - *Fujairah-ITS design review*, DR-09 and R2-3
     - ``make doorbell-once``: a second doorbell in one non-resident period
       (the bench passes)
     - 1 / 1
   * - ``forward_without_credit``
     - ``credit_avail`` stays high when the forward register takes the last
       credit
     - *Fujairah-ITS design review*, DR-02 and C-1
     - Bench, ``residency``: the credit counter wraps, which the forward
       unit's assertion stops
     - 184 / 145
   * - ``msi_ready_in_reset``
     - ``msi_ready`` is not gated by the synchronized core reset
     - *Fujairah-ITS design review*, DR-04 and R2-6
     - ``make ports-in-reset``: ``msi_ready`` high and an MSI taken in the
       first cycle of a core reset (the bench missed it at 908 ps)
     - 2 / 1
   * - ``axi_ready_in_reset``
     - The AXI ready outputs are not gated by the synchronized register port
       reset
     - *Fujairah-ITS design review*, DR-04 and R2-6
     - Bench, ``reg_reset``: AXI ready high while the register port is in
       reset
     - 189 / 147
   * - ``bist_fail_bit_lost``
     - The pending buffer's fail bit never reaches the BIST status
     - *Fujairah-ITS specification*, "Test"
     - Bench, ``bist_fail``: status 3ff4 where fail bits 11111111111 are
       expected
     - 118 / 128
   * - ``scan_lockup_removed``
     - ``scan_lockup_7`` bypassed on the final netlist, so its chain passes
       from ``reg_clk`` to ``core_clk`` flip-flops without a latch
     - *Fujairah-ITS specification*, "Test"
     - ``make scan-shift``: that chain loses a bit with ``reg_clk`` 1 ns
       before ``core_clk`` (chain 5 on the release 1.5 layouts, chain 6 on
       those of releases 1.1 and 1.2)
     - 11 / 15

The times are a record of two runs at commit 8ab45f0, made on the layouts of
that time and not on the release 1.5 layouts. Release 1.1's run used the final
netlist of its patched layout, and the speed grade's that of its repaired
layout, with the sign-off command held to four cores. Each gave ``PASS faults
8 of 8 items passed``, in 442 s and 391 s. The times of the table run from a
fault's patch to its verdict, with the faults of a run going side by side on a
loaded machine, so they are wall times, not costs. Most of a bench fault's time
is the bench's build. Before the faults, each run passed the bench and the
three commands that faults name on the clean copy.

An earlier pair of runs (commit 953512f) held ``msi_ready_in_reset`` to the
bench's ``core_reset``. Release 1.1's run caught it there (``msi_ready high
while the core is in reset``), but the speed grade's run gave ``FAIL faults 7
of 8 items passed``, with ``core_reset`` passing at 908 ps. The bench checks
the level of ``msi_ready`` in reset, and the fault shows only if the port is
open when a reset takes effect. At 1.0 ns it was open at a core reset of
``core_reset`` (the first failure at cycle 1702), and at 908 ps it was closed
at both. ``make ports-in-reset`` was written for that gap, and in the runs of
8ab45f0 it caught the fault for both grades.

The sign-off bench stops at the first assertion of the design, so two faults
are caught there before the bench's own checks see them. The bench built by
the sign-off command from the patched RTL was therefore run again by hand with
``+verilator+noassert`` (release 1.1, 1.0 ns, seed 1). With
``slot_kill_late``, ``invalidate`` reports an interrupt that matches no MSI
taken and a SYNC completed before an earlier MSI was forwarded, and
``residency`` reports that the command link stopped. With
``forward_without_credit``, ``residency`` reports a forward message sent
without a credit.

The derivative's lockup fault differs from the strip's because its chains
do. In its netlist ``scan_lockup_7`` sits in chain 10. With it bypassed on the
derivative's working build of release 1.4, run by hand before the fault's entry
was written, ``make RUN=fujairah_its_2to1 scan-shift`` reported ``SCAN FAIL
chain 10`` (196 of 804 flops held the wrong bit with ``reg_clk`` 1 ns before
``core_clk``). The sign-off runs of the derivative give the ``faults``
verdict.

No fault was changed after its first run. Only one slot and one lockup latch
were planted. The north port fault leaves ``cmd_ready`` and ``res_ready``
gated, so the other ports of the core domain were not planted, although
``make ports-in-reset`` checks them too.

Ports in reset
~~~~~~~~~~~~~~

``make ports-in-reset`` (``tests/ports_in_reset.py`` with
``tests/cases/ports_in_reset_tb.sv``) simulates the RTL in ``rtl/`` at the
run's core period, with the memory link idle. It writes ``CTRL.ENABLE``,
waits until ``msi_ready``, ``cmd_ready`` and ``res_ready`` are high, and
asserts the core reset alone. From the cycle in which the logic enters reset,
found by the test's own copy of the synchronizer, it offers an MSI, and at
every fall of ``core_clk`` until the logic leaves reset it requires the three
ready outputs low and no MSI taken. It then waits until the AXI ready outputs
are high and does the same for the register port reset with a read and a
write offered. CI runs it at 1.0 ns.

On release 1.1's RTL the test passed at 1.0 ns and at 908 ps
(``RUN=fujairah_its_8800``). With ``msi_ready_in_reset`` it failed at both
periods with ``msi_ready is 1 while the core is in reset`` and ``an MSI is
taken while the core is in reset``. With ``axi_ready_in_reset``, which the
bench catches, it failed as well with the AXI ready outputs high and a
transfer taken in the first cycle of the register port reset. Those four runs
were made by hand on copies of the project with each patch applied.

Doorbell rule of the command unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench passed all twelve runs with ``doorbell_twice`` planted. Read from
the RTL, the fault cannot reach the slice's ports while the rest of the
doorbell path works. A doorbell request is taken only while the entry engine
is idle, and the key that goes with the write of doorbell rung kills every
entry and slot that read doorbell rung 0 before it. Those walk the vPE entry
again and see the bit set, so no second request arrives. The command unit's
check is the second of two guards, so a test of the unit alone is needed to
show it.

``make doorbell-once`` (``tests/doorbell_once.py`` with
``tests/cases/doorbell_once_tb.sv``) simulates ``its_command`` alone with a
model of the vPE table, a memory that answers after four cycles and a pending
buffer that answers a flush after six. It reads the RTL in ``rtl/``, and CI
runs it. Two vPEs share one 32-byte word of the table, one of them resident.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
   * - Doorbell request for a non-resident vPE with doorbell rung clear
     - One read, one write of byte 1 that sets doorbell rung, one vPE key,
       one doorbell to the redistributor in the entry, ``DOORBELLS`` counted
       once
   * - Two more requests for the same vPE
     - One read each, and no write, key or doorbell
   * - Request for the resident neighbour
     - Dropped, as above
   * - Resident update, then a request
     - The acknowledgement, doorbell rung cleared, and the request dropped
   * - Descheduled and table written updates, then two requests
     - The first rings once to the new redistributor, the second is dropped
   * - End of the run
     - Two doorbells in all, and the neighbour's entry unchanged

On release 1.1's RTL the test passed, and with ``doorbell_twice`` it failed
with five doorbells over the two non-resident periods, the first message being
``DOORBELL FAIL second request in the period: 1 doorbells, expected none``.
The test offers one request or update at a time. A doorbell request that
meets a residency update at one edge (C-5) is left to the bench's
``residency`` run.

Directed tests of the port rules
--------------------------------

The bench cannot catch a fault in four rules of *Fujairah-ITS interface* (see
`Open items`_), so each has a directed test on the RTL in ``rtl/``. Each test is
a bench of its own in ``tests/cases/``, run by the script of the same stem in
``tests/`` (``tests/pending_fetch_error.py`` runs
``tests/cases/pending_fetch_error_tb.sv``, for example), and it ends with a pass
line or with every check that failed. The deschedule and pending-fetch benches
take their neighbours from ``tests/cases/slice_neighbours.sv``. Its mesh stop
answers every memory request in order after six cycles, holds the slice to the
tag and word rules of the memory link, grants eight forward credits when
``fwd_active`` rises and returns one for each message. Its AXI4-Lite master
runs on ``reg_clk``. The TAP bench uses that master with the memory link idle,
and the AXI bench drives the register port itself.

Run the four in turn with:

.. code-block:: sh

   make directed-tests

Each can also be run alone by its target name. ``axi-core-reset`` and
``tap-update-edge`` run ``core_clk`` at the run's core period, and the other two
at 1.0 ns. CI runs ``make directed-tests`` and ``make check-port-faults-fail``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Target (bench)
     - What it drives
     - What it checks
     - Bound
   * - ``deschedule-ack`` (``deschedule_other_redistributor``)
     - A vPE made resident by redistributor 0x0123 and one MSI forwarded to
       it, then a descheduled and a table written update for the vPE from
       redistributor 0x0456
     - Each update writes the vPE entry once, within the slice's own bytes,
       and the write is answered before any acknowledgement. The descheduled
       acknowledgement goes to 0x0456, the redistributor that the update
       names, and the entry keeps 0x0123. Table written gets no message.
       ``PROTOCOL_ERRORS`` reads 0 after each update.
     - Each update taken, and each acknowledgement and the interrupt seen,
       within 400 core cycles. No message in the 60 cycles after table
       written's entry write is answered.
   * - ``axi-core-reset`` (``axi_in_core_reset``)
     - Back-to-back writes, then back-to-back reads, of ``DTB_LO`` with no
       delay on any channel, and the core reset pin held low for six core
       cycles under that traffic. There are 24 cases (writes and reads, the
       reset taking effect at a ``reg_clk`` edge and between two, six traffic
       phases each). The memory link is idle.
     - ``res_ready`` closes at the edge where the reset takes effect, which
       confirms the bench's count of the synchronizer. After the closing edge
       and until the reset ends, the AXI readies are low and no write
       address, write data or read address is taken. Every response is OKAY,
       traffic resumes after the reset, and ``DTB_LO`` reads 0 after the reset
       and the last value written after the traffic.
     - The closing edge is the first ``reg_clk`` edge after the edge at which
       the core reset takes effect. A transfer at the closing edge itself is
       allowed, as at any port that closes at an edge.
   * - ``fetch-error-kept`` (``pending_fetch_error``)
     - A vPE made resident and descheduled, and one MSI held for it as a mask
       in pending line 3 (vINTID 1543). The redistributor sets three bits of
       its own in that line (vINTIDs 1636, 1836 and 2041), the mesh stop
       answers the first read of the line with ``mrsp_error``, and table
       written and a resident update follow.
     - No pending-table write to a word that the slice has not read without
       error, no write that clears a bit, and the redistributor's three bits
       still in the line after the resident acknowledgement. No bit that
       nobody set, nothing outside line 3, and no pending-table access while
       the redistributor owns the table. ``MEM_ERRORS`` reads 1, ``PENDED`` 1,
       ``DOORBELLS`` 1 and ``PROTOCOL_ERRORS`` 0. The slice's own bit may be in
       the line or dropped.
     - Each step within 400 core cycles. The counters are read after 200
       cycles without a pending-table access.
   * - ``tap-update-edge`` (``tap_update_edge``)
     - The TAP reset through ``tap_tms``, then three BIST runs started through
       ``BIST_CTRL``, with ``tap_tck`` at 20 ns, at 40 ns, and at 20 ns with 12
       cycles in Pause-DR before Update-DR. ``tap_tck`` starts 7.3 ns into the
       run. With no traffic and the memory link idle, each drain ends at once.
     - ``msi_ready`` and ``cmd_ready`` close within the bound after the fall of
       ``tap_tck`` in Update-DR. After each run the ports reopen,
       ``BIST_STATUS`` reads done and pass, the start bit is captured as 1
       before it is cleared and 0 after, and ``IDCODE`` reads 0x00000001.
       Inside the TAP, the instruction changes only at a fall of ``tap_tck``
       in Update-IR or Test-Logic-Reset, and the start bit only at a fall in
       Update-DR or Test-Logic-Reset. At least one instruction load must be
       seen.
     - 3 to 5 core cycles from the fall: two synchronizer stages, the
       sequencer's drain at the third edge, the registered readies at the
       fourth and one edge for a registered rise detection. A load at the
       rise of ``tap_tck`` would close the ports half a ``tap_tck`` period
       later, 10 core cycles or more. Each run must end within 6,000 core
       cycles.

No port shows the edge at which the instruction loads. A new instruction
reaches the ports only from the next Capture-DR, two rises of ``tap_tck`` after
Update-IR, whichever edge loaded it. ``tap-update-edge`` therefore watches the
instruction register and the start bit inside the TAP (``u_tap.instruction``
and ``u_tap.bist_start``), and it is the only one of the four tests that reads
inside the design. The start bit's edge also shows at the ports, through the
close of ``msi_ready`` and ``cmd_ready``.

``make check-port-faults-fail`` puts each fault back into a copy of ``rtl/``
with a patch of ``tests/cases/`` and runs its test on the copy. The target
fails unless each test fails there with the message of its fault.

.. list-table::
   :header-rows: 1
   :widths: 24 32 14 30

   * - Patch
     - Fault
     - Test
     - Message
   * - ``deschedule_other_redistributor_fault.patch``
     - A descheduled update taken only from the redistributor in the vPE
       entry, and counted as a protocol error from any other
     - ``deschedule-ack``
     - ``descheduled from the other redistributor: no acknowledgement of type
       2 to redistributor 0456``
   * - ``axi_in_core_reset_fault.patch``
     - The core reset flagged to the register port one ``reg_clk`` cycle late
     - ``axi-core-reset``
     - ``write address taken at edge N, with the core in reset``
   * - ``pending_fetch_error_fault.patch``
     - A line whose fetch failed written back with its own bits alone
     - ``fetch-error-kept``
     - ``write clears pending table byte 204: 10 becomes 00``
   * - ``tap_update_edge_fault.patch``
     - The instruction and the start bit loaded at the rise of ``tap_tck``
       that leaves Update-IR or Update-DR
     - ``tap-update-edge``
     - ``msi_ready closed N core edges after the fall of TCK in Update-DR``
   * - ``tap_instruction_edge_fault.patch``
     - The instruction alone loaded at that rise, which no port shows
     - ``tap-update-edge``
     - ``instruction became B at T, not at a fall of TCK``

Limits
------

The bench does not check the following:

- The time at which a pend was decided. It is bounded only by the next SYNC,
  so a pend decided from a stale entry just before an invalidation completes
  can go unseen.
- Which stage held a translation when an invalidation met it. ``invalidate``
  sweeps the key over the 24 cycles after a walk response and holds a
  translation in every slot, so every stage and the slots are met, but no
  check names the stage.
- That a register access passed to the core domain before a register port
  reset completes, because its effect cannot be told from the access not
  having happened.
- Changes of a vPE's pending table base, and ITT tables shared between
  devices.
- Counter saturation and wrap at 32 bits, which the saturation test covers
  outside the bench (see `Counter saturation`_).
- ``scan_out`` and scan, which the scan shift simulation covers.
- The four port rules of `Directed tests of the port rules`_, as the open
  items below explain.

Open items
~~~~~~~~~~

- The bench tolerates a failed pending-table read. ``its_mem_stop`` marks the
  line of a pending-table read answered with ``mrsp_error`` as lossy, and
  ``its_redist`` and ``its_scoreboard`` then accept the loss of the
  redistributor's bits in that line. The bench therefore does not catch a
  slice that writes such a line back over bits that it never read, and only
  ``fetch-error-kept`` does.
- The bench cannot see the other three port faults of
  ``check-port-faults-fail``. Its ``deschedule()`` always names the entry's own
  redistributor. Its check of AXI transfers in a core reset leaves out the
  first four core cycles of the reset, which hold the edges where a late
  core-reset flag lets a transfer through. Nothing in it times the TAP's
  update edges. The directed tests are the only cover of these rules.
- A pending-table word that never reads back without error holds the vPE's
  resident flush, and any BIST drain, until a core reset, because its line is
  fetched again until a fetch succeeds (*Fujairah-ITS interface*, "Memory
  link"). This is reasoned from the RTL and has not been simulated.
