Fujairah-ITS verification
=========================

The testbench checks ``fujairah_its`` at its ports against a transaction-level
reference model, written from *Fujairah-ITS interface* alone. It drives every
port from a model of the neighbour that owns it, never reaches inside the
design, and ends every run with ``BENCH PASS`` or ``BENCH FAIL`` and the first
failed check.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/its_tb.sv``
     - Top ``its_tb``: clocks, resets, the design as ``dut``, the port rules
       of the resets, BIST status and ``CTRL.ENABLE``, the twelve tests and
       the end-of-run accounting
   * - ``tb/its_ref_model.sv``
     - Package ``its_ref_model``: the memory, the device, ITT and vPE tables
       with every state the slice may still use, and the residency state of
       each vPE
   * - ``tb/its_scoreboard.sv``
     - Package ``its_scoreboard``: every MSI taken, matched to an interrupt
       message, a pending bit or a drop counter
   * - ``tb/its_root_complex.sv``
     - MSI and command link driver, completion order, tags and errors, SYNC
       semantics
   * - ``tb/its_mem_stop.sv``
     - Memory link: responses in random order after a random latency, tag and
       same-word rules, alignment, the tables the slice may write,
       ``mrsp_idle``, error injection
   * - ``tb/its_redist.sv``
     - Redistributors: forward credits, messages, acknowledgements,
       doorbells, residency updates, the redistributor's own pending bits
   * - ``tb/its_axi_master.sv``
     - AXI4-Lite master on ``reg_clk``
   * - ``tb/its_tap_driver.sv``
     - IEEE 1149.1 TAP driver for IDCODE and the BIST registers

The bench reads no data files. Every table is built in SystemVerilog by the
test that uses it, and the tests draw their random choices from ``$urandom``,
so a run passes from any seed.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` runs at ``+period_ns`` (1.0 ns by default). ``reg_clk`` has
twice that period and rises with every second rising edge of ``core_clk``.
``tap_tck`` has a 20 ns period starting 7.3 ns into the run, so it keeps an odd
phase to both other clocks. Every run starts with all three resets low and
``tap_tck`` stopped, so the TAP is reset with no clock. The bench keeps its own
copy of each two-stage reset synchronizer to know the edges at which the logic
enters and leaves reset, and judges no output before the core reset has acted.
Reset pins change 0.3 of a period before an edge.

Reference model
---------------

Software writes tables in the bench's memory through the model, which keeps
each entry's history. A state becomes usable when it is written to memory and
stops being usable when an invalidation that covers it completes after it was
replaced (for a residency change, when the acknowledgement arrives). A core
reset or the end of a BIST run ends every replaced state. From these
lifetimes the model gives every outcome that an MSI may legally have at a given
time: an interrupt to a redistributor with a vPE and vINTID, a pending bit, or a
drop for an unmapped entry or a memory error. An ID out of range always drops.

The scoreboard applies three rules:

- An interrupt message seen at time *t* must come from an MSI taken before
  *t* whose outcome, with every table state it used still usable at *t*, is
  that message. This catches stale, repeated and misrouted interrupts,
  interrupts for a vPE after its descheduled acknowledgement, and results that
  leave after an invalidation completes.
- A pending bit found at a resident acknowledgement must come from an MSI
  that could have pended it in that non-resident period, or be one of the
  redistributor's own bits. Every bit that the redistributor wrote must still
  be there.
- At the end, every MSI is forwarded, pended or dropped, and the counters
  read over AXI must agree: ``FORWARDED``, ``DOORBELLS``, ``RANGE_DROPS``,
  ``MEM_ERRORS``, ``PROTOCOL_ERRORS`` and ``CMD_ERRORS`` exactly, ``UNMAPPED``
  and ``PENDED`` within the range that the ambiguous MSIs allow.

The redistributor model reads a vPE's pending table when the resident
acknowledgement arrives and then clears it, as the new redistributor takes the
interrupts. After each descheduled acknowledgement it sets two or three bits of
its own, with odd vINTIDs and some in the lines the slice uses, and sends table
written. The tests map only even vINTIDs, so the two sources never share a bit.
To let every pending bit reach memory, each run ends by making every vPE
resident.

Checks
------

.. list-table::
   :header-rows: 1

   * - Rule
     - Where it is checked
   * - ``msi_ready``, ``cmd_ready``, ``res_ready``, ``mreq_valid``,
       ``fwd_valid``, ``fwd_active`` and ``cmd_cpl_valid`` low from the edge
       after the core logic enters reset until it leaves
     - ``its_tb``, every run
   * - The first four stay low after a core reset until ``mrsp_idle`` has been
       seen high, and ``fwd_active`` is high three cycles after release
     - ``its_tb``, every run
   * - AXI ready outputs and responses low while the register port is in
       reset, no AXI transfer while the core is in reset, no response without
       a request, every response OKAY
     - ``its_tb``, ``its_axi_master``
   * - ``fwd_valid`` only with a credit in hand, never more than 63 credits
       granted, credits granted afresh when ``fwd_active`` rises
     - ``its_redist``
   * - ``mreq_addr`` 32-byte aligned, no tag reused while outstanding, no
       request to a word with a write outstanding, no write to a word with a
       read outstanding
     - ``its_mem_stop``
   * - Writes only to the slice's own bytes (0, 1, 2, 4, 5) of vPE entries and
       inside the pending tables that the vPE entries name (R2-1)
     - ``its_mem_stop``
   * - No read or write of a vPE's pending table from its descheduled update
       until its table written update, nor while it is resident (R2-2, DR-06)
     - ``its_mem_stop``
   * - ``cmd_cpl_valid`` in command order with the command's tag and the
       expected error, one command at a time
     - ``its_root_complex``
   * - No MSI taken during a SYNC, and every MSI taken before a SYNC that can
       only be forwarded is forwarded by its completion
     - ``its_root_complex``, ``its_scoreboard``
   * - No MSI taken while ``CTRL.ENABLE`` is 0
     - ``its_tb``
   * - No MSI or command taken between two BIST status captures that show
       draining or running, and no residency update between two that show
       running
     - ``its_tb``
   * - Each acknowledgement of the expected kind, to the redistributor named in
       the update, with the vPE entry's bytes written before it
     - ``its_redist``
   * - At most one doorbell in each non-resident period, sent to the
       redistributor in the vPE entry after doorbell rung is written, never for
       a resident vPE, and one whenever an MSI pended before a SYNC in that
       period
     - ``its_redist``
   * - An all-hit translation reaches the forward register at most 7 edges
       after the ingress register
     - ``its_scoreboard`` in ``workload`` and ``mixed``

Runs
----

The bench has twelve runs, each selected by ``+test=NAME``. Unless a run says
otherwise, the memory answers after 10 to 40 cycles in random order with
``mreq_ready`` high 90% of the time, and the redistributors grant a credit
every cycle up to 63.

.. list-table::
   :header-rows: 1
   :widths: 12 50 18

   * - Run
     - What it drives and checks
     - Covers
   * - ``workload``
     - Fills every way of every cache (1,024 devices, 1,024 translations, 256
       vPEs), then offers an MSI every cycle over all of them for 20,000
       cycles with credits always available. Memory latency 20 to 40 cycles.
     - Throughput and latency goals, power window
   * - ``miss``
     - Device, ITT and vPE misses walked to completion. Forty MSIs to one cold
       key, and six events of one cold device interleaved, with every table
       entry read exactly once. 108 cold misses back to back at 150 to 200
       cycles of latency, with an invalidate-all while the slots are full.
       648 ITT misses over cached devices and vPEs for the miss-throughput
       figure, at a latency of 30 to 50 cycles.
     - DR-01, DR-10
   * - ``mixed``
     - 256 hot keys in the lower half of every cache and 80 cold keys crowded
       into four translation sets, twenty devices into four device sets and
       six vPEs into two residency sets, offered every cycle for 9,000
       cycles. Every hot translation is held to 7 edges. Memory latency 10 to
       60 cycles.
     - DR-12, DR-14
   * - ``invalidate``
     - Five rounds under traffic of an event moved to a new vINTID, a device
       moved to a new ITT, a vPE unmapped and mapped again, several entries
       changed under one invalidate-all, and SYNC, each with the table changed
       in memory first. Then three MSIs to a cold key with an invalidation of
       that key, its device or everything 0 to 40 cycles later, while the
       first walks and the others are parked.
     - R2-4
   * - ``residency``
     - Six busy vPEs with vINTIDs over sixteen lines each, descheduled and
       made resident again under traffic with two or three credits, some in
       two periods. Two MSIs to one non-resident vPE with a resident update 0
       to 7 cycles after them. A vPE whose table is awaited has its residency
       entry evicted by two vPEs of its set, then invalidated by vPE and by
       invalidate-all, before table written is sent.
     - DR-02, DR-06, DR-07, DR-08, DR-09, R2-2, R2-3
   * - ``core_reset``
     - Twice, with misses outstanding at 60 to 120 cycles of latency and
       credits granted, the core reset is asserted alone (once with an
       invalidate-all in progress). Tables change while the core is in reset,
       and responses are held until after release. An AXI read is made during
       the reset. Configuration is checked lost and written again while MSIs
       are offered continuously. A residency handshake follows.
     - DR-03, DR-04, R2-6
   * - ``reg_reset``
     - The register port reset alone, during a write, during a read and while
       idle, each under traffic, with an access in the first cycle after it
       ends and the configuration checked kept. ``CTRL.ENABLE`` cleared and
       set under traffic, and ``FORWARDED`` and ``STATUS`` read under traffic.
     - DR-04, R2-6
   * - ``tap_reset``
     - The TAP reset with ``tap_tck`` stopped, then during a BIST drain held
       by a line waiting for table written, then during a BIST run with a
       table changed, each followed at once by an IDCODE read. The ports must
       reopen and the caches be cleared.
     - DR-04
   * - ``bist``
     - BIST started through the TAP under traffic, with two vPEs descheduled
       and their lines dirty, and a table changed in memory without an
       invalidation. Status must read done and pass, the pending bits must
       reach memory, and traffic after the run must walk again.
     - DR-05
   * - ``bist_fail``
     - BIST with ``+sram_fail=u_trans_cache.u_way2 +sram_fail_bit=5`` on the
       command line, and no traffic. Status must read done, not pass, and
       fail bit 6 alone.
     - BIST naming a failing macro
   * - ``errors``
     - IDs out of range, an unmapped device, events outside an ITT of size 4
       and 0, an ITT size above 16, an invalid ITT entry, an invalid vPE,
       memory errors on a device, ITT and vPE walk and on pending line
       fetches, five residency protocol errors, seven command errors and four
       commands with unused fields out of range. Every counter is read back.
     - Errors and counters
   * - ``drain``
     - SYNC under traffic, then BIST started while a line waits for table
       written. Table written must be taken during the drain and the run must
       pass.
     - DR-05, R2-5

R2-1 cannot be run on one slice. The memory model's write rule stands in for
it in every run. DR-04 asks also for a four-state reset simulation, which is
outside this bench.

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
     - From the BIST start to the first MSI taken after it
   * - ``cycles``
     - every run
     - Length of the run in ``core_clk`` cycles

The bench counts a translation as all-hit when its key was walked earlier,
no invalidation has touched it since, and its sets hold no more keys than
ways, so no fill can have evicted it.

Running the bench
-----------------

Build once from the project's root and run each test:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module its_tb -o its_tb \
       --Mdir build/tb rtl/its_pkg.sv rtl/*.sv models/*.sv \
       tb/its_ref_model.sv tb/its_scoreboard.sv tb/its_*.sv
   build/tb/its_tb +test=workload +period_ns=1.0

The run prints its progress with the cycle count in brackets, every failed
check as it happens (up to 30), its figures, and the verdict last. For
``bist_fail`` add ``+sram_fail=u_trans_cache.u_way2 +sram_fail_bit=5``.

Limits
------

The bench does not check the following:

- The fate of the bits in a pending line whose fetch returned
  ``mrsp_error``, which the interface leaves open. The bench still counts the
  error and checks every other line.
- Hit latency of translations that do not hit in all three caches, and the
  exact cycle at which ``msi_ready`` falls for a SYNC or BIST. It allows three
  cycles for the SYNC and three TCK periods for the status synchronizer.
- A pended MSI's decision time. It is bounded only by the next SYNC, so a
  pend decided from a stale entry just before an invalidation completes can
  go unseen.
- Changes of a vPE's pending table base, and ITT tables shared between
  devices, which no test makes.
- Scan, which is covered by the scan shift simulation.
