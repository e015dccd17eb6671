Fujairah-ITS protocol models
============================

Two Murphi models in ``proto/`` check the protocol of the slice. The message
model (``proto/messages.m``) checks the residency handshake, the pending
buffer, the doorbell and the forward credits as messages between the slice,
two redistributors, memory and the hypervisor. The pipeline model
(``proto/pipeline.m``) checks the hit pipeline cycle by cycle with its caches,
slots, invalidation key, fills, replays, doorbell requests and credits. Both
follow the Fujairah-ITS interface and the Fujairah-ITS microarchitecture, with
the changes proposed under `Counterexamples and proposed changes`_ applied.
They were written alongside the RTL of ``its_lookup``, ``its_slots``,
``its_command`` and ``its_pending``, which must follow the decisions listed
under `Decisions the specification leaves open`_.

Running the models
------------------

``make model`` runs ``make -C proto``. For each model it generates a verifier
with rumur (Debian package ``rumur``, installed by the Makefile when it is
missing), compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads with a
limit of 300 s (``make -C proto messages`` runs one model). The target fails
on a failed invariant or assertion, a violated liveness property, a state
with no enabled rule, a cover that is never reached, or a run over the limit.
The log and any error trace are left in ``build/proto/NAME.log``.

``make -C proto faults`` shows that the checks can fail. It builds each model
again once for every entry of its ``FAULT`` constant, each of which removes
one rule of the specification, and fails unless every such run ends in a
counterexample. Both targets run outside CI.

Every state is explored, and fields that hold no information in a state (for
example the data of an empty slot) are undefined so that equal states are not
counted twice. Liveness in rumur means that from every reachable state a state
that meets the property can be reached. This finds deadlocks and waits that
can never end, but not a wait that only an unfair schedule prolongs.

Message model
-------------

The message model contains one vPE, two interrupts (vINTIDs) in one pending
table line, two redistributors, one forward credit pool of two credits and one
memory. Each agent acts one message at a time, in any interleaving:

* The device raises an interrupt, which the slice takes as an MSI while the
  MSI port is open. The slice decides it from the residency cache or from a
  walk that reads the vPE entry in memory, and forwards it, pends it, or pends
  it and requests a doorbell.
* The command unit takes residency updates, doorbell requests and commands
  (an invalidation, which is a vPE key here, and SYNC). It checks the vPE
  entry, writes its bytes with a vPE key, waits for the response, asks the
  pending buffer to flush or fetch, and sends its acknowledgement or doorbell.
* The pending buffer holds one line with the states of the Fujairah-ITS
  microarchitecture, section Pending buffer, and its input register. Other
  vPEs are represented by taking the free line and by forcing the eviction of
  this vPE's clean or dirty line.
* Memory performs each pending-line read or write at any time between its
  request and its response, and answers in any order.
* Each redistributor holds the vPE's pending bits, reads the pending table
  after the resident acknowledgement, writes the whole line after the
  descheduled acknowledgement and then sends table written. The vPE takes an
  interrupt only while it is resident.
* The hypervisor makes the vPE resident at either redistributor and
  deschedules it, and the BIST drain can start at any time, with or without a
  later stop from the TAP.

A message that its receiver does not expect in its state is an error: an
interrupt at a redistributor that does not hold the vPE, an acknowledgement
out of turn, or a residency update that the vPE entry does not expect.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Meaning
   * - no pending bit lost
     - Every interrupt raised and not yet taken by the vPE is held somewhere
       that will deliver it: a translation in flight, the pending buffer's
       input register or line, a forward message, the redistributor, or the
       pending table while no redistributor owns it.
   * - no interrupt delivered twice
     - A redistributor never holds an interrupt that the vPE has already
       taken. This catches a stale line or table written back over newer
       bits.
   * - credits conserved
     - Credits held plus forward messages in flight equal the pool.
   * - doorbell while the vPE is resident, second doorbell in one
       non-resident period, no doorbell missing
     - No doorbell is sent while the vPE is resident or twice in one
       period, and once the command unit is idle every period in which an
       interrupt pended has had its doorbell.
   * - a line waits for its table only while the table is awaited
     - A line in the awaiting state exists only between descheduled and
       table written.
   * - BIST starts with every pending bit in memory
     - When the macros pass to the sequencer, no line holds bits that are
       not in memory.
   * - write outstanding together with a read of the word
     - The command unit never has its write of the vPE entry outstanding
       together with a walk read of that word.
   * - liveness
     - The command unit can always return to idle, every translation can
       finish, every redistributor can get its acknowledgements, and a drain
       that the TAP does not stop can always end.

A translation is decided in one step from the vPE state of that moment. The
pipeline model checks that the pipeline keeps this order, so the message model
leaves out the hit pipeline. It also leaves out the device and ITT walks,
memory errors, the core and register resets, the second 256-bit beat of a pending line, and a second raise of an
interrupt before the vPE has taken the first (pending bits merge by OR, so the
second raise changes no bit). Nor does it model the sharing of one pending
table by several slices, which the Fujairah-ITS interface, section
Translation, forbids. A redistributor that served the vPE in several slices
completes the handshake with each slice as it does here with one.

Pipeline model
--------------

The pipeline model advances every register at one clock edge, with the
inputs of that edge chosen freely: an MSI when ``msi_ready`` is high, one
memory response (to a slot, with or without ``mrsp_error``, or to the command
unit), and one outside event (a residency update, a change to the translation
table followed by its invalidation, a SYNC, a returned credit, or a change of
``pend_ready``). It contains:

* S0 to S4 as registers, with S5 as the forward register or the pending
  buffer's input register. S1 reads the translation cache and S2 decides hit
  or miss from the valid bits read in the S1 cycle. S3 reads the residency
  cache and S4 decides forward, pend or pend with a doorbell request.
* The translation cache and the residency cache, each one set of two ways
  with valid bits and one key, and the vPE entry's resident and rung bytes in
  memory.
* Two slots with reservations, walks, parking, kills, discarded responses,
  fills in the bubble of their stage and replays in a bubble at S1.
* ``msi_ready``, ``credit_avail``, ``pend_ready`` and ``db_req_ready`` as
  flip-flops, with the rules of the Fujairah-ITS microarchitecture, sections
  Hit pipeline, Slots and Forward unit.
* The command unit with its residency updates, doorbell requests,
  invalidations and SYNC, its read, check and keyed write of the vPE entry,
  and its acknowledgement and doorbell messages through the forward register.

Stale data is tracked with ghost marks. A change to the translation table
marks every cached or carried copy and every outstanding read of it, and the
command unit's keyed write marks every copy of the vPE entry.

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Meaning
   * - no stale translation after an invalidation completes
     - Once the invalidation's key has been applied, no cache way, stage,
       slot, outstanding read or forward register holds the old translation.
   * - no stale residency state after its key
     - After the cycle of a vPE key, nothing holds the vPE entry from before
       the write.
   * - no duplicate tag in a set
     - No two valid ways of a set hold one tag.
   * - credits conserved
     - Credits held plus the forward register plus messages in flight equal
       the pool.
   * - doorbell while the vPE is resident, second doorbell in one
       non-resident period, no doorbell missing
     - As in the message model.
   * - a miss or kill finds no free slot
     - Every entry that misses or is killed finds a slot.
   * - two requests outstanding with one tag
     - A slot never issues a read while a read with its tag is outstanding.
   * - write outstanding together with a read of the word
     - As in the message model.
   * - liveness
     - Every slot can always return to free, the command unit can always
       return to idle, and every invalidation completes.

The model leaves out the device cache, which has the stage, fill and kill
rules of the translation cache and is folded into it, so a walk here reads
the device and ITT entries as one. With one key for each cache, every key
matches every entry, so the model does not check that a kill spares entries
of other keys (sparing them is an optimization, since a kill only replays).
It also leaves out the table-awaited byte and the table written update (the
message model covers them), the pending buffer itself (``pend_ready`` is
free), BIST, resets, the memory port's register stages and the arbitration
among slots beyond one request a cycle.

Results
-------

The runs below were made with rumur 2025.02.02 and gcc 12.4 on 4 threads of
a shared machine. Other runs of the same sizes took 106 to 137 s and 78 to
93 s. Most of the time goes to the liveness pass, which runs on one thread.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 1 vPE, 2 vINTIDs, 1 line, 2 redistributors, 2 credits
     - 3,577,288
     - 20,941,928
     - 117 s
     - pass
   * - Pipeline
     - 2 slots, 2 ways a cache, 1 key a cache, 2 credits
     - 789,523
     - 4,591,741
     - 83 s
     - pass

With three slots the pipeline model explored about 7.95 million states in
322 s before its liveness pass, which was stopped unfinished, so the model is
cut to two slots. It then leaves out every case that needs a third slot, such
as a fresh entry in flight while one slot walks and another is parked on it.
Each model reaches every cover it states: for example a miss parks on a
walking slot, a walk ends with an error while a slot is parked on it, an S4
entry is killed by a vPE key, a doorbell request is dropped because the vPE is
resident, an interrupt reaches a redistributor ahead of its acknowledgement,
and a table written update is taken during a BIST drain.

Every ``FAULT`` run ends in a counterexample:

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Rule removed
     - Caught by
   * - Message 1
     - ``drained`` as written (no line dirty, no request outstanding)
     - BIST starts with every pending bit in memory
   * - Message 2
     - A stop while draining invalidates the pending lines
     - no pending bit lost
   * - Message 3
     - No doorbell request is taken during a SYNC
     - liveness (command unit returns to idle)
   * - Message 4
     - The vPE entry write does not wait for walk reads of its word
     - write outstanding together with a read of the word
   * - Message 5
     - Table written does not reach a set in the input register
     - a line waits for its table only while the table is awaited
   * - Message 6
     - A walk sees no table-awaited state (R2-2)
     - no pending bit lost
   * - Message 7
     - A doorbell request is not dropped for a resident vPE (R2-3)
     - doorbell while the vPE is resident
   * - Message 8
     - The residency port is closed during a drain (R2-5)
     - no enabled rule (deadlock)
   * - Message 9
     - The resident flush keeps clean lines (DR-08)
     - no pending bit lost
   * - Message 10
     - The resident acknowledgement does not wait for write responses (DR-07)
     - no pending bit lost
   * - Pipeline 1
     - A killed or failed walk does not replay the slots parked on it (R2-4)
     - liveness (every slot returns to free)
   * - Pipeline 2
     - A killed slot replays before its discarded response arrives
     - two requests outstanding with one tag
   * - Pipeline 3
     - No doorbell request is taken during a SYNC
     - liveness (every slot returns to free)
   * - Pipeline 4
     - The vPE entry write does not wait for walk reads of its word
     - write outstanding together with a read of the word
   * - Pipeline 5
     - A miss in the cycle of its key's fill walks again (DR-10)
     - no duplicate tag in a set
   * - Pipeline 6
     - ``msi_ready`` ignores the reservations (DR-01)
     - a miss or kill finds no free slot
   * - Pipeline 7
     - A killed S4 entry keeps the credit it took (DR-02)
     - credits conserved
   * - Pipeline 8
     - Kills reach S1 to S3 only
     - no stale translation after an invalidation completes

Decisions the specification leaves open
---------------------------------------

The models settle the following points. The RTL must follow them, or the
models must be changed and run again.

#. The command unit's ready flip-flops (``db_req_ready``, ``res_ready`` and
   ``cmd_ready``) are all high while it is idle, so a doorbell request, a
   residency update and a command can be taken at one edge. The unit then
   serves them one at a time. The message model tries every order and all are
   safe, so the order is free. The pipeline model serves the residency update
   first, which is the order that exercises the drop of a late doorbell
   request.
#. A killed slot with a read outstanding stays allocated, issues nothing and
   replays only when the discarded response has arrived (see counterexample
   6).
#. The slots parked on a walk replay when that walk fills, is killed, or ends
   with an error or an invalid entry.
#. ``ready_next`` is low while any slot waits for a fill or a replay bubble.
   A fill takes the bubble before a replay does, and a replay enters S1 only
   at an edge where S0 is empty. A translation fill writes in a cycle where
   S1 is empty, and a residency fill in a cycle where S3 is empty.
#. A miss at S2 or S4 in the cycle in which its key is filled replays rather
   than parking or walking.
#. An entry in S1 or S2 knows its vPE only if it carries a walked entry, so a
   vPE key does not kill it. The residency cache is read in S3, after the
   key's clear, so this is safe.
#. A vPE key clears the residency cache set, as the key table of the
   Fujairah-ITS microarchitecture states, rather than updating the entry in
   place. Because the key also kills every entry and slot that holds the
   vPE's state, the vPE compare bypass changes no outcome and is not
   modelled.
#. In the message model the command unit's read of the vPE entry and its
   check are one step, because only the unit writes those bytes and it
   serves one job at a time. The pipeline model keeps the read's latency.
#. A fill writes the lowest invalid way.
#. A set for a line that is being written back waits in the input register
   until the write's response. Only clean and dirty lines can be evicted.
#. ``pipe_idle`` covers S0 to S5, the pending buffer's input register and
   every slot, so SYNC completion and the BIST drain wait for them.
#. During a drain, ``res_ready`` is high while the unit is idle and a line
   waits for its table.
#. The doorbell goes to the redistributor in the vPE entry when the rung
   write's response returns.
#. ``credit_avail`` is computed from the count after the coming edge.
#. The environment of the message model follows the two rules on the order
   of residency updates and on table written that the Fujairah-ITS
   interface, section Residency link, states (see `Environment rules`_).

Counterexamples and proposed changes
------------------------------------

Each counterexample below came from the model as first written from the
specification. The model now contains the proposed change, and its ``FAULT``
entry restores the old rule. Each one names the testbench run that should
contain it and the sequence to drive. V is a vPE with its own pending table,
N a vINTID of V, and R1 and R2 two redistributors.

1. Drain ends with masks not merged
   (message fault 1, run ``+test=drain``).

   The Fujairah-ITS microarchitecture, section Pending buffer, raises
   ``drained`` when no line is dirty and no request is outstanding. A line
   that waits for its table, or waits to be fetched, is neither, so BIST
   starts and the clear at its end loses the mask. The shortest trace is an
   MSI for a non-resident V, its set allocating a line to fetch, and a BIST
   start that is accepted before the fetch is issued.

   Proposed change: ``drained`` is high when every line is invalid or clean
   and no request is outstanding. The drain fetches, merges and writes back
   every line that may be fetched.

   Sequence: make V resident at R1 and deschedule it, and wait for the
   descheduled acknowledgement. Let R1 write bit M into V's pending table but
   do not send table written. Send one MSI for V with vINTID N and wait for
   ``PENDED``. Start BIST through the TAP. Check that ``BIST_STATUS`` shows
   draining and not running, and that ``res_ready`` is high. Send table
   written for V. Check that the slice reads V's line, writes it back with M
   and N set, and only then starts running. After the run make V resident
   at R2 and check that the table holds M and N when the resident
   acknowledgement arrives. Repeat with V's table already written, so the
   line is allocated to be fetched, and hold the fetch's response for 100
   cycles after starting BIST.

2. A stop while draining loses pending lines
   (message fault 2, run ``+test=tap_reset``).

   The Fujairah-ITS interface, sections Clocks and resets and Test access
   port and memory BIST, as first written, ended a run stopped while
   draining as a completed run, which invalidates every pending line. Dirty
   and awaiting lines were lost although BIST never touched the macros.

   Change: a run stopped while draining ends the drain and reopens the ports
   without invalidating any cache entry or pending line. Only a run that
   reached the sequencer ends with the clear. The interface now states this.

   Sequence: set up V with bit N pending and its table not yet written, as
   in counterexample 1. Start BIST, and while ``BIST_STATUS`` shows draining,
   pulse ``tap_trst_n``. Send table written for V, make V resident at R2 and
   check that N is in the pending table when the resident acknowledgement
   arrives. Repeat by clearing the start bit instead of resetting the TAP.

3. SYNC waits for a doorbell request that it blocks
   (message fault 3 and pipeline fault 3, run ``+test=invalidate``).

   ``db_req_ready`` is high only while the command unit is idle, and a SYNC
   keeps it busy until ``pipe_idle``. A translation for a non-resident vPE
   with its rung bit clear can be handed to the pending buffer only with its
   doorbell request, so it replays for ever and the SYNC never completes.

   Proposed change: while a SYNC waits for ``pipe_idle``, the command unit
   still takes and serves doorbell requests. It takes no other command or
   residency update until the SYNC completes.

   Sequence: with V not resident and its rung byte clear, send one MSI for V
   and a SYNC command, sweeping the SYNC from the cycle of the MSI to 8
   cycles after it. Check that the SYNC completes within 200 cycles, that
   exactly one doorbell is sent for V and that ``PENDED`` counts one.

4. The vPE entry write is outstanding together with a walk read
   (message fault 4 and pipeline fault 4, run ``+test=residency``).

   The Fujairah-ITS microarchitecture, section Memory port, holds a later
   walk read behind the command unit's write, but not the write behind an
   earlier read, which breaks the rule of the Fujairah-ITS interface, section
   Memory link, that a write is never outstanding together with another
   request to the same 32-byte word. The killed walk discards its data, so
   only the rule is broken, but the memory system may rely on it.

   Proposed change: the command unit's write of a vPE entry waits until no
   read of that 32-byte word is outstanding (discarded reads included), and
   no walk read of the word is issued while the write waits or is
   outstanding.

   Sequence: send INV_VPE for V so that its residency entry misses, send an
   MSI for V and hold the response to the walk read of V's entry. Send a
   residency update for V. Check with the memory monitor that the write to
   V's entry is issued only after the held read's response. Repeat with the
   neighbouring vPE (V xor 1), whose entry shares the 32-byte word.

5. A set held across table written waits for a table that never comes
   (message fault 5, run ``+test=residency``).

   A set decided while V's table is awaited carries ``pend_awaited``. If it
   waits in the input register for a line to be freed, and V's table written
   update completes meanwhile, the set then allocates a line in the awaiting
   state. No further table written arrives, so the line is never fetched, the
   next resident flush never ends and a BIST drain never ends.

   Proposed change: when ``table_written_valid`` names a vPE, the pending
   buffer also clears ``pend_awaited`` of a set for that vPE that is held in
   its input register.

   Sequence: fill all 32 lines of the pending buffer with dirty lines of
   other non-resident vPEs whose tables are written. Deschedule V from R1 and
   wait for the acknowledgement. Send an MSI for V and hold the response of
   the eviction write that its set causes. Send table written for V and let
   the write of V's entry complete. Release the eviction response. Make V
   resident at R2 and check that the resident acknowledgement arrives within
   500 cycles and that N is in V's pending table.

6. A killed slot reuses its tag
   (pipeline fault 2, run ``+test=invalidate``).

   The Fujairah-ITS microarchitecture, section Invalidation key, lets a
   killed slot drop its walk and replay. If the replay misses again, the slot
   issues a new read with its own tag while the discarded read is still
   outstanding. The trace: an MSI misses at S2 (edge 4), its ITT read is
   issued (edge 6), INV_EVENT's key kills the slot (edge 7), the replay
   enters S1 (edge 8), misses at S2 (edge 10) and issues a second read with
   the same tag.

   Proposed change: decision 2 above.

   Sequence: send an MSI for (D, E) that misses and hold the response to its
   ITT read. Change the ITT entry of (D, E) to a new vINTID and send
   INV_EVENT for it. Check that no request with the held tag is issued while
   it is outstanding. Release the held response and check that the
   translation is forwarded with the new vINTID.

Environment rules
^^^^^^^^^^^^^^^^^

The message model assumes two rules that the Fujairah-ITS interface, section
Residency link, states. Without them a correct slice rejects an update as a
protocol error and sends no acknowledgement, so a redistributor waits for
ever.

* The residency updates for one vPE reach the slice in the order they were
  issued, whichever redistributor issued them, and a resident update is
  issued only after the table written update of the period before it.
* A redistributor sends table written only after its writes of the pending
  table have completed.

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
     - Testbench run and sequence
   * - R2-1, slices sharing a pending table
     - Outside the models. The Fujairah-ITS interface, section Translation,
       gives each slice its own pending tables, so the redistributor's table
       write and the slice's own line traffic, which the message model
       checks, are the only writers of a line.
     - None, because the testbench has one slice.
   * - R2-2, state between descheduled and table written
     - No pending bit lost, message fault 6
     - ``+test=residency``: deschedule V, send INV_VPE, send an MSI for V
       before table written, check that V's line is not read until table
       written, then check the merge.
   * - R2-3, late doorbell request
     - Doorbell while the vPE is resident and no doorbell missing, message
       fault 7, and the cover of the drop in both models
     - ``+test=residency``: with V not resident and its rung byte clear,
       offer a resident update for V and an MSI for V so that both are taken
       at one edge (sweep the MSI over 8 cycles). Check no doorbell follows
       the resident acknowledgement and the rung byte is 0. Deschedule V,
       write its table, send one MSI and check exactly one doorbell.
   * - R2-4, parked slot on a killed or failed walk
     - Liveness (every slot returns to free), pipeline fault 1
     - ``+test=errors``: two MSIs for one (D, E) back to back, both miss,
       and the first walk gets ``mrsp_error``. Check the second is
       forwarded. ``+test=invalidate``: the same with INV_EVENT while the
       first walk's read is outstanding.
   * - R2-5, residency port during a drain
     - Liveness (BIST drain ends), message fault 8, which stops with no
       enabled rule
     - ``+test=drain``: counterexample 1.
   * - R2-6, synchronized reset assertion
     - Outside the models. It is a timing matter of the reset synchronizer,
       not of the protocol.
     - ``+test=core_reset``, ``+test=reg_reset`` and ``+test=tap_reset``.
   * - DR-01, slots full
     - A miss or kill finds no free slot, pipeline fault 6
     - ``+test=miss``: hold every walk until one slot is free, then send
       three MSIs that miss on three device IDs on consecutive cycles.
   * - DR-02, credit of a killed entry
     - Credits conserved, pipeline fault 7
     - ``+test=residency``: stream MSIs for resident V with one credit
       granted and deschedule V, sweeping the update over 8 cycles. Check
       that credits used equal messages received.
   * - DR-06, table written under the redistributor
     - No pending bit lost, message fault 6
     - As R2-2.
   * - DR-07, resident acknowledgement before write-back
     - No pending bit lost, message fault 10
     - ``+test=residency``: force the eviction of V's dirty line, hold its
       write response, make V resident and check that the acknowledgement
       follows the write response.
   * - DR-08, clean line kept across a resident period
     - No pending bit lost and no interrupt delivered twice, message fault 9
     - ``+test=residency``: two non-resident periods of V. Check that each
       resident acknowledgement finds exactly the bits pended since the
       redistributor last wrote the table.
   * - DR-09, two doorbells for one period
     - Second doorbell in one non-resident period, both models
     - ``+test=residency``: MSIs for non-resident V on consecutive cycles,
       with a residency update of another vPE between them.
   * - DR-10, two walks of one key
     - No duplicate tag in a set, pipeline fault 5
     - ``+test=miss``: MSIs for one (D, E) on each of 8 consecutive cycles
       after an invalidation, so that one reads the valid bits in the cycle
       before the fill.
   * - Kill at the edge that loads S5
     - No stale translation, pipeline fault 8
     - ``+test=invalidate``: sweep INV_EVENT so that its key falls on each
       edge from S1 to S5 of a hit for that event, with the ITT entry
       changed before the command. Check that no interrupt with the old
       vINTID leaves after the completion.
