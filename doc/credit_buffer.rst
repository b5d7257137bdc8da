Credit buffer
=============

The credit buffer sits between the slice's credit users and its four credit
macros. Fills, AHB credit loads and AHB credit reads are merged into a table of
24 word entries. Every credit read, from the rebuild or from the buffer itself,
applies the entry of its word on the way out (forwarding), and the result is
captured back into the entry. Entries leave the table by writing their word
back to the macro. The macros have no write mask, so a word is written only
when both of its 32-bit halves are known.

The unit is ``fxagg_credit`` (``rtl/slice/fxagg_credit.sv``). It contains the
fill queue (``fxagg_fill_queue``), the entry table with its lookup and merge
stage (``fxagg_credit_entries``), one port per bank (``fxagg_credit_port``,
with the forwarding arithmetic in ``fxagg_credit_forward``) and the four macro
wrappers ``u_bank0`` to ``u_bank3``.

Organization
------------

A credit word holds the entries of takers 2k and 2k+1 for one provider, at
address {k, provider[2:0]} of bank provider[4:3]. An entry of the table is
tagged with the 9-bit word address {bank, k, provider[2:0]}. There is at most
one entry per word.

.. list-table:: Entry fields
   :header-rows: 1

   * - field
     - bits
     - contents
   * - valid
     - 1
     - entry in use (reset to 0)
   * - tag
     - 9
     - bank, taker pair, provider[2:0]
   * - known
     - 2
     - per half: the half holds the whole 32-bit credit entry
   * - value
     - 2 x 32
     - per half: the credit entry if known, otherwise the pending decrement in
       bits 27:0

A half that is not known holds the sum of the fills merged into it since the
entry was opened, saturated at 2^28 - 1. A word whose two halves are known is
full, and it is the only kind of entry that is written back. A word with a half
that is not known is pending, and it needs a read of the macro.

Pipeline
--------

Every access of a bank takes the same three cycles, whether it is a rebuild
read, a rebuild read turned into a write, or a read issued by the buffer.

.. list-table:: Cycle by cycle, for a request in cycle t
   :header-rows: 1

   * - cycle
     - bank port
     - merge path
   * - t
     - rebuild request compared with the 24 tags, then the macro reads the
       word or writes the full entry of that word in place of the read
     - fill or credit operation looked up, with its match and free entry
       registered
   * - t+1
     - macro output (stage 1)
     - merge into the entry, or a new entry opened
   * - t+2
     - output register (stage 2), forwarding, capture into the entry
     - merged change visible to forwarding
   * - t+3
     - ``cr_word`` and ``cr_valid`` (``CREDIT_LATENCY`` = 3)
     -

A rebuild read turned into a write carries the written word through stages 1
and 2, because the macro returns the old word in a write cycle. The lanes then
get that word with any change merged since the write.

Forwarding computes, for each half of the word in stage 2, either the known
value of the entry, or the credit from the macro less the pending decrement,
with a floor at zero. Tier and enable of a pending half come from the macro. A
fill merged into the same pending half in the same cycle is subtracted as a
third operand, so the loop from the entry through forwarding and back into the
entry is one adder behind a carry-save level and a mux.

Operations
----------

Rebuild read
  Always gets its bank in its cycle. If the word has a full entry that may be
  written (rule 6), the read becomes the write of that entry and the entry is
  freed. Otherwise the macro is read, and the forwarded word is captured into
  the entry of the word, if there is one.

Fill
  A fill arriving with nothing queued and no credit operation pending is looked
  up in its arrival cycle and merged in the next one. Otherwise it waits in the
  fill queue (``FILL_SLOTS`` = 4). ``fil_credit`` pulses one cycle after a fill
  leaves the queue. A fill into a known half takes the notional from the
  credit, with a floor at zero. A fill into a pending half adds to its
  decrement.

Credit load
  Replaces the half with the written entry and makes it known. ``op_done``
  follows three cycles after ``op_valid`` when an entry is free or the word
  already has one.

Credit read
  Opens an entry with nothing pending if the word has none, so that the word
  is read. The read is answered in the first cycle in which its half is known,
  with the value at the start of that cycle, and ``op_done`` follows one cycle
  later (at the earliest four cycles after ``op_valid``).

Free cycles
  In a cycle with no rebuild read, each bank acts on the candidate chosen in the
  previous cycle. A full candidate is written back and freed. A pending
  candidate reads its own word. Entries therefore retire with no ladder traffic
  at all.

Rules
-----

These rules were settled with the models below, and the RTL follows them.

1. One merge per cycle. A pending credit operation is looked up ahead of the
   fills, and fills are merged in arrival order. Loads and fills to one entry
   take effect in the order in which they are merged.

2. The lookup runs in the cycle before the merge, against the table as it will
   stand after that cycle. An entry written back in that cycle does not match,
   and the entry being opened by the merge in that cycle does.

3. A fill may open an entry only while more than four entries are free after
   the merge in progress. A credit operation may open one while any is free.
   Fills therefore hold at most 20 entries, and a credit operation waits in the
   lookup only when all 24 entries are in use.

4. Every access in flight (stages 1 and 2) forwards from the entry of its word
   as it stands when the data reaches stage 2, including an entry opened after
   the access was issued. The match is registered at request time and updated
   when the merge opens an entry for the same word.

5. A capture is never skipped. When a load and a capture meet on one half, the
   load wins. When a fill and a capture meet on a pending half, the fill is
   already in the captured value. A fill into a known half is merged as usual.

6. A full entry is written back only when no access of its word is in stages 1
   or 2 and the merge stage does not work on it in that cycle. Otherwise the
   rebuild read stays a read, or the free cycle is left unused.

7. The candidate for a bank's free cycle is chosen round robin, starting after
   the entry last served, among the bank's entries with no access in flight. A
   full entry that the merge stage will work on in the next cycle is passed
   over, and a pending one is not.

8. A credit read includes every fill merged before it, and may include fills
   merged while it waits for its word.

9. While ``test_sel`` is high the buffer issues no write-back and no read of
   its own. The memory test starts only when ``empty`` is high.

The figures that verification needs follow from these rules.

.. list-table:: Timing at the ports of ``fxagg_credit``
   :header-rows: 1

   * - event
     - figure
   * - ``rd_valid`` to ``cr_valid`` and ``cr_word``
     - 3 cycles
   * - fill at ``fil_valid`` in cycle t, with nothing queued, no credit
       operation pending and more than four entries free
     - merged in t+1, seen by every read issued from cycle t
   * - same fill, seen by a read issued in cycle t-1
     - only if that read finds a pending half of the same entry
   * - ``op_valid`` of a load to ``op_done``
     - 3 cycles, or more only with all 24 entries in use
   * - ``op_valid`` of a read to ``op_done``
     - 4 cycles or more
   * - entries held by fills
     - at most 20

The top port's bound, a fill seen by every read issued six cycles after it is
accepted, is therefore met while the fill reaches ``fil_valid`` of
``fxagg_credit`` within six cycles of acceptance. A fill that waits in the queue
is seen correspondingly later.

With no ladder traffic every bank cycle is free, and an entry waits at most for
the other entries of its bank, each of which takes two free cycles (a read and
a write-back). During sustained rebuilds at W = 4 every bank is
read in 128 of 136 cycles. A pending entry is then captured by the rebuild read
of its word and written in place of the next one, so it retires within two
rebuilds (about 272 cycles) unless a free cycle comes first. With one fill
every 16 cycles aimed at one slice this keeps about 17 entries in use, which
the 20 entries open to fills cover. A word that receives a merge in every cycle
does not retire until the merges pause, because the write-back waits for a
cycle without one (rule 6).

Model checking
--------------

The buffer's ordering was model-checked in Murphi before the RTL was written.
The models are in ``model/murphi`` and ``make`` there runs both (rumur, the C
compiler at ``-O2 -mcx16``, then the verifier), failing if either finds an
error. Both run with deadlock detection for stuck states.

``credit_messages.m`` is the buffer against one bank at message level. Fills,
credit loads and credit reads arrive as messages. Rebuild reads, write-backs,
self reads and the bank's data returns are events in any order, with the bank
executing an access when it is issued and returning its data through an
in-order pipe of two. Each message handler lists the entry states that may
receive it, and any other state is an error. The model keeps a count of the
accesses in flight for each entry, checked against the pipe.

``credit_pipeline.m`` is the RTL's pipeline, one rule per clock cycle, with its
tables: the entry table, stage 1 and stage 2 with their registered matches, the
merge stage with its registered lookup, the fill queue with the top's credits,
the credit operation register and read wait, and the bank's round-robin
candidate. Each cycle chooses its inputs (rebuild read or not, a fill, a credit
operation). The sequencer reads word 0, then word 1, then leaves at least one
idle cycle, or stops for good.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - messages
     - pipeline
   * - every rebuild read returns the credit that the merged fills and loads
       give
     - yes
     - yes, at the cycle of forwarding
   * - every credit read returns that credit
     - yes
     - yes, at the cycle of the answer
   * - memory and entry together hold that credit, at every step
     - yes
     - yes
   * - one entry per word
     - yes
     - yes
   * - accesses in flight match the entry of their word
     - count per entry
     - registered matches
   * - lookup, merge and write-back never act on a stale or freed entry
     - by construction
     - assertions
   * - no deadlock
     - stuck states
     - every state has a clock step, so the bounds below stand for it
   * - every entry retires, also with no rebuild
     - drained within 19 steps once traffic stops
     - within 10 cycles of its last change
   * - a credit operation completes
     - drained within 19 steps
     - within 10 cycles

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - ``credit_messages``
     - 12,529,030
     - 54,940,195
     - 78 s
   * - ``credit_pipeline``
     - 6,265,878
     - 36,539,778
     - 155 s

The three bounds are tight. A drain bound of 18 steps, an age bound of 9 cycles
or a wait bound of 9 cycles each gives a counterexample.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models have one bank with two words and two entries, one kept for credit
operations. The full design has 24 entries, 4 kept, shared by four banks, so
the bounds above hold at model size only.

Only half 0 of word 0 carries data, with credit 0 to 2, tier and enable as one
bit, fills of 1 and loads of one value (credit 2, the bit set). The other halves
keep only their known flags. Every rule treats the halves and words alike, so
the choice of the tracked half loses no case. Wrong wiring of one half to the
other is left to simulation.

The message model has a fill queue of two and no cycle timing. The pipeline
model has no fills into half 1 and no credit reads of word 1 half 1, because
these work the control exactly as their counterparts in half 0. Its sequencer
never reads one word again within three cycles, as the real sequencer reads each
word once per rebuild. Neither model has the memory test port, a reset in
mid-run, or the slice's cfg decode.

Findings
~~~~~~~~

The pipeline model found two faults of the first design, and a third weakness
through its bounds. Each is now covered by a rule above.

1. A capture was skipped when a fill merged into the same entry in the same
   cycle, so that the fill's decrement would not be lost. With no ladder
   traffic, a credit read of an entry whose word received a fill every third
   cycle, aligned with its self read, was never answered: each self read
   returned just as the next fill merged (a trace of 15 cycles). The capture
   now takes the fill as a third operand (rule 5).

2. The free-cycle candidate passed over every entry that the merge stage would
   work on in the next cycle. With a fill to the same word in every cycle, a
   pending entry was never read and the credit read waiting on it was never
   answered (a trace of 11 cycles). Only full entries are passed over now
   (rule 7).

3. The candidate was the lowest eligible entry. The retirement bound was 12
   cycles, with a higher entry waiting while the lower one was served.
   At full size a stream of fills to low entries of one bank could hold a high
   entry for a long time. Round robin brought the bound to 10 (rule 7).

The message model first failed its drain bound at 16 steps, on a legitimate
sequence in which two queued fills to one word each needed their own entry,
read and write-back. The bound was set to the tight value of 19.

Each of the following changes to the models gives a counterexample. They show
which rule each check depends on. With forwarding skipped in the pipeline model,
``make`` stops with the error trace and a non-zero status.

.. list-table:: Deliberate faults
   :header-rows: 1

   * - fault
     - model
     - counterexample
   * - forwarding skipped
     - both
     - memory and entry disagree after 2 steps in the message model, and a
       wrong credit word after 3 cycles in the pipeline model
   * - write-back with an access of the word in flight (rule 6)
     - both
     - self read data arriving with no entry in the message model, and the
       write-back of an entry being captured in the pipeline model
   * - access in flight not matched to a newly opened entry (rule 4)
     - both
     - read count differing from the pipe in the message model, and an access
       matching no entry in the pipeline model
   * - lookup matches an entry written back in the same cycle (rule 2)
     - pipeline
     - merge into a stale entry after 8 cycles
   * - lookup misses the entry opened by the merge (rule 2)
     - pipeline
     - two entries for one word after 3 cycles
   * - fill colliding with a capture dropped (rule 5)
     - pipeline
     - memory and entry disagree after 3 cycles
   * - no self read
     - both
     - stuck state in the message model, and a credit read waiting past its
       bound in the pipeline model
   * - credit read's entry written back before the answer
     - messages
     - stuck state after 6 steps

In the pipeline model the last of these cannot happen. A write-back needs both
halves known at the start of its cycle, and the read is answered in that same
cycle at the latest. The RTL therefore has no guard for it.

Testbench scenarios
~~~~~~~~~~~~~~~~~~~

The top-level testbench cannot see the buffer, so each finding and fault
above is given as traffic at the top ports. Taker t and provider p are used in
one slice throughout.

.. list-table::
   :header-rows: 1

   * - scenario
     - run
     - covers
   * - With no ladder traffic, send fills for one (t, p) at the fill port's full
       rate for 400 cycles, then one every 2, 3 and 4 cycles for 400 cycles
       each. Issue a CREDIT read of (t, p) every 50 cycles. Every read must
       complete within 100 hclk cycles and return a value that the fill
       sequence passes through between its address phase and its data phase.
     - ``ahb``
     - findings 1 and 2
   * - During sustained updates, send fills to takers 0 to 31 of one slice and
       providers 8 to 15 (128 words of bank 1) at the full rate for 5,000
       cycles. ``fil_ready`` must fall and must never stay low for more than 300
       cycles at a time. After the fills stop and two updates complete, CREDIT
       reads of all 256 entries must match the model.
     - ``fill_bank``
     - finding 3, rule 3
   * - With fills to one slice at the full rate and ``fil_ready`` low, issue
       CREDIT reads and loads of entries that no fill has touched. Each must
       complete within 300 cycles.
     - ``ahb``
     - rule 3 (kept entries)
   * - With no ladder traffic, start with a CREDIT read, then load all 1,024
       entries of one slice, loading takers 2k and 2k+1 of each provider back
       to back so that each word is written without a read, and read back the
       128 entries of four takers, which cover every bank.
     - ``workload`` (its set-up)
     - no self read, write without a read
   * - Restrict fills and credit accesses to takers 0 to 3 and providers 0, 1,
       8, 9, 16, 17, 24 and 25 (16 words, two per bank) while updates run back
       to back. Load both halves of a word in consecutive accesses, with fills
       to the same entries 0 to 8 cycles after each load. Books are checked with
       the six-cycle visibility window, and CREDIT reads after a drain must
       match the model exactly.
     - ``random``
     - forwarding, rules 1, 2, 4, 5 and 6
   * - Accept a fill at the port, and start an update whose rebuild reads that
       fill's word six cycles later. The book must be screened with the
       decremented credit.
     - ``latency``
     - fill visibility
