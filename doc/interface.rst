================
fxagg interfaces
================

The block is seen through the ports of the top (``fxagg``), and the slice (``fxagg_slice``) is hardened with its own ports. Record formats, the screen and the book order are defined in doc/spec.rst, section Data formats.

Handshakes
==========

The ladder, fill and book ports use valid and ready. A transfer happens on a rising edge of ``clk`` at which valid and ready are both high. Once valid is high it must stay high, with the data unchanged, until the transfer. Ready may rise or fall in any cycle. The block drives its ready outputs and its book valids from registers, and neither depends on the valid or ready that it receives in the same cycle. The only exception is core reset, during which the block may withdraw a book (see Resets).

Top ports
=========

=============== ===== ===== ========== ===============================================
port            dir   width clock      meaning
=============== ===== ===== ========== ===============================================
``clk``         in    1                core clock, 1.2 GHz, scan shift clock in ``shift``
``rst_n``       in    1     none       core reset, active low, asynchronous to ``clk``
``hclk``        in    1                fabric clock, 500 MHz, scan shift clock in ``shift``
``hresetn``     in    1     ``hclk``   fabric reset, active low, deasserted synchronously
``lad_valid``   in    1     ``clk``    ladder update offered
``lad_ready``   out   1     ``clk``    ladder update can be taken
``lad_data``    in    192   ``clk``    ladder update
``fil_valid``   in    1     ``clk``    fill offered
``fil_ready``   out   1     ``clk``    fill can be taken
``fil_data``    in    64    ``clk``    fill
``bk0_valid``   out   1     ``clk``    book of a north-row taker (slices 0 to 3) offered
``bk0_ready``   in    1     ``clk``    book can be taken
``bk0_data``    out   224   ``clk``    book
``bk1_valid``   out   1     ``clk``    book of a south-row taker (slices 4 to 7) offered
``bk1_ready``   in    1     ``clk``    book can be taken
``bk1_data``    out   224   ``clk``    book
``hsel``        in    1     ``hclk``   AHB slave select
``haddr``       in    16    ``hclk``   AHB address
``htrans``      in    2     ``hclk``   AHB transfer type
``hwrite``      in    1     ``hclk``   AHB write
``hsize``       in    3     ``hclk``   AHB transfer size, 2 (word) only
``hwdata``      in    32    ``hclk``   AHB write data
``hready``      in    1     ``hclk``   AHB previous transfer complete
``hreadyout``   out   1     ``hclk``   AHB transfer complete
``hresp``       out   1     ``hclk``   AHB response, 0 OKAY, 1 ERROR
``hrdata``      out   32    ``hclk``   AHB read data
``test_mode``   in    1     static     1 in scan test, 0 in functional operation
``scan_en``     in    1     static     1 selects scan shift, also the clock gate test enable
``scan_in``     in    20    per chain  scan chain inputs
``scan_out``    out   20    per chain  scan chain outputs
=============== ===== ===== ========== ===============================================

Scan chains 0 to 18 shift on ``clk`` and chain 19 on ``hclk``. Chain ``2s+j`` is chain ``j`` of slice ``s``, and chains 16 to 18 hold the core-domain flops of the top. ``hburst``, ``hprot`` and ``hmastlock`` are not ports.

Ladder port
-----------

An update is accepted at most once a cycle. ``lad_valid`` and ``lad_data`` are sampled into a port register on every edge and reach no other logic. Whether the sample is a transfer is decided from the ``lad_ready`` shown with it, so an update offered while ready is low is ignored. ``lad_ready`` follows a room flag by one cycle, and the room flag is set while the updates in the port queue and the updates that the present room flag and the two before it may bring number fewer than five. At one update a cycle each update leaves the queue in the cycle after it enters and ready stays high, so apart from reset, the memory clear and BIST, ``lad_ready`` falls only when the queue fills because the slices cannot yet take the next update (see Performance). Updates are processed in the order of acceptance.

Fill port
---------

A fill is accepted at most once a cycle and routed to slice ``taker[7:5]``. ``fil_valid`` and ``fil_data`` are sampled into a port register on every edge and reach no other logic. Whether the sample is a transfer is decided from the ``fil_ready`` shown with it, so a fill offered while ready is low is ignored. ``fil_ready`` follows a room flag by one cycle, and the room flag is set while the fills in the port queue and the fills that the present room flag and the two before it may bring number fewer than five. At one fill a cycle each fill leaves the queue in the cycle after it enters and ready stays high, so apart from reset, the memory clear and BIST, ``fil_ready`` falls only after a fill has waited for a slice that has no free fill slot. Fills leave the port queue in the order of acceptance. The fill at its head waits until its own slice has a free fill slot, and every fill behind it waits too, whatever its slice. Fills to one slice are applied in the order of acceptance.

Book ports
----------

``bk0`` carries the books of slices 0 to 3 and ``bk1`` those of slices 4 to 7, merged round robin. The books of one taker leave in the order of their updates. The books of one slice and update leave in taker order. No order is kept between slices. Each port may be stalled for any time. A stalled port holds its own row, and the other row delivers every book of the updates already sent to its slices and then waits.

Slice ports
===========

All slice ports are on ``clk``.

=================== ===== ===== =====================================================
port                dir   width meaning
=================== ===== ===== =====================================================
``clk``             in    1     core clock
``rst_n``           in    1     core reset from the top's distribution, synchronous, active low
``upd_valid``       in    1     normalized update, sent only while the update register is free
``upd_data``        in    272   normalized update
``upd_release``     out   1     one-cycle pulse, the update register is free again
``fil_valid``       in    1     fill, sent only while the top holds a fill credit for this slice
``fil_data``        in    38    notional [37:10], provider [9:5], local taker [4:0]
``fil_credit``      out   1     one-cycle pulse, one of the 4 fill slots is free again
``cfg_valid``       in    1     one-cycle configuration request, one outstanding at a time
``cfg_op``          in    2     0 markup write, 1 credit write, 2 credit read
``cfg_addr``        in    10    tier in [2:0] for op 0, ``{local taker[4:0], provider[4:0]}`` for ops 1 and 2
``cfg_wdata``       in    32    markup in [15:0] for op 0, credit entry for op 1
``cfg_done``        out   1     one-cycle pulse, the request is complete
``cfg_rdata``       out   32    credit entry, valid with ``cfg_done`` of a read
``bist_start``      in    1     one-cycle pulse, starts the march
``bist_check``      in    1     with ``bist_start``, runs the flag check
``mem_busy``        out   1     high in reset and while the clear or the march runs, reset value 1
``bist_fail``       out   12    sticky fail flags, bit ``2b+h`` ladder macro ``h`` of bank ``b``, bit ``8+b`` credit bank ``b``
``idle``            out   1     no pending update, sequencer idle, book FIFO, fill queue and credit buffer empty, no configuration request
``bk_valid``        out   1     book at the head of the book FIFO
``bk_ready``        in    1     book taken
``bk_data``         out   224   book, taker bits [7:5] zero (the top inserts the slice number)
``scan_en``         in    1     clock gate test enable
``scan_in``         in    2     scan chain inputs
``scan_out``        out   2     scan chain outputs, tied to 0 before stitching
=================== ===== ===== =====================================================

The top starts with 4 fill credits per slice, spends one with each ``fil_valid`` and regains one with each ``fil_credit``. A markup write is complete when the slice holds the markup for its next rebuild. A credit write is complete when it is merged into the credit buffer. A credit read is complete when its entry, with every change pending in the buffer applied, is on ``cfg_rdata``. ``bist_start`` is sent only while ``idle`` is high, ``mem_busy`` is low and no other request is sent. ``mem_busy`` rises the cycle after ``bist_start`` and falls when the clear after the march ends. ``bist_fail`` is cleared by ``bist_start`` and by reset. ``bk_valid`` and ``bk_ready`` follow the handshake rules above.

Performance
===========

================================== ============ ===============================================
figure                             bound        measured as
================================== ============ ===============================================
``FIGURE update_interval``         136 cycles   sustained cycles per accepted update at the full rate, every credit entry enabled, a fill every 16 cycles
``FIGURE first_book_latency``      32 cycles    from the edge accepting an update to the edge presenting its first book, without contention
``FIGURE fill_visible_latency``    6 cycles     from the edge accepting a fill to the first edge from which every credit read issued sees it, without contention
================================== ============ ===============================================

The bounds hold at W = 4. At W = 2 the first-book bound is 40 cycles and the interval 264 cycles.

Without contention means that the book ports are ready and the slices are free to take the update. For a fill it means that no fill accepted before it is waiting, at the top for a fill slot or in its slice's fill queue, that its own slice has a free fill slot when the fill reaches the head of the port queue, that no CREDIT access to its slice is pending, and that more than four of its slice's credit buffer entries are free.

The fill slots can be checked at the ports. While no fill waits in a slice's fill queue, a fill accepted on edge ``a`` finds a free slot and no fill waiting ahead of it when ``fil_ready`` is high on every edge from ``a - 13`` to ``a + 4`` and at most three of the fills accepted on edges ``a - 13`` to ``a - 1`` went to its slice.

AHB-Lite slave
==============

The slave follows AMBA 3 AHB-Lite. A transfer is taken in its address phase on an ``hclk`` edge with ``hsel`` high, ``htrans`` NONSEQ or SEQ and ``hready`` high. IDLE and BUSY get a zero-wait OKAY. Beats of a burst are served as single transfers.

Only word accesses are allowed. A transfer with ``hsize`` other than 2, with ``haddr[1:0]`` not zero, to an unmapped address, or a write to a read-only register gets the two-cycle ERROR response and has no effect. ``hrdata`` is zero except in the last data-phase cycle of an OKAY read.

ID, STATUS and PARAMS are answered in the ``hclk`` domain with no wait state and can be read in every state of the core. Every other register is in the core domain and is reached through the request and acknowledge crossing. These accesses are not posted. The response is given once the core has carried out the access, after a varying number of wait states. They get ERROR while the core is in reset or in the clear that follows it (``core_up`` low). The bridge sees ``core_up`` through STATUS, so core-domain accesses may get ERROR until the STATUS lag (see Register map) after the readies rise.

In the core domain an access that needs no slice is acknowledged on the eighth ``clk`` edge after the request reaches the core's synchronizer: two edges for the synchronizer, one to take the request, one to select the read sources and copy the index beside the rate table, one to read the table into a register there, one to carry that register toward the configuration unit, one to collect it, and one that carries out the access and raises the acknowledge. A MARKUP write or CREDIT access waits for the slices as well. The acknowledge then passes the bridge's own synchronizer.

Register map
------------

============================ ============= ====== ===== ===================================================
address                      name          access reset contents
============================ ============= ====== ===== ===================================================
``0x0000``                   ID            RO           ``0x46584147``
``0x0004``                   CONTROL       WO     0     bit 0 BIST start, bit 1 flag check, reads 0
``0x0008``                   STATUS        RO           status bits, below
``0x000C``                   PARAMS        RO           ``[2:0]`` W, ``[15:8]`` slices (8), ``[31:16]`` takers (256)
``0x0040 + 4s``, s 0 to 7    BIST_FAIL[s]  RO     0     ``[11:0]`` fail flags of slice ``s``
``0x0100 + 4p``, p 0 to 15   RATE[p]       RW     0     ``[23:0]`` rate of pair ``p``, read ``[31]`` valid
``0x0200 + 4t``, t 0 to 7    MARKUP[t]     RW     0     ``[15:0]`` markup of tier ``t``
``0x8000`` to ``0xFFFC``     CREDIT        RW     0     credit entry of taker ``haddr[14:7]`` and provider ``haddr[6:2]``
============================ ============= ====== ===== ===================================================

Bits not listed read as zero and are ignored on writes. At W = 4, PARAMS reads ``0x01000804``. Reset values of core-domain registers apply after a core reset, and CREDIT reads zero after every memory clear.

===== ============== ====================================================================
bit   STATUS field   meaning
===== ============== ====================================================================
0     ``core_up``    core out of reset and out of the clear that follows it, stays high through BIST
1     ``bist_busy``  from the accepted BIST start until the clear after the march ends
2     ``bist_done``  a BIST run has ended, cleared by the next start and by core reset
3     ``bist_pass``  with ``bist_done``, no flag rose in a normal run, or every flag rose in a flag check
4     ``clear_busy`` the memory clear after a core reset is running (the clear after BIST shows as ``bist_busy``)
===== ============== ====================================================================

Each STATUS read shows one state of the core. A change in the core shows in every STATUS read whose address phase comes 40 ns or more after the ``clk`` edge that makes it (the status register, the crossing's handshake and its synchronizers, at the specified clocks). After a fabric reset, STATUS reads 0 until the first word has crossed, at most 40 ns after ``hresetn`` rises.

A CONTROL write with bit 0 set starts BIST, as a flag check when bit 1 is also set. A write with bit 0 clear has no effect. A start while ``bist_busy`` is high gets ERROR and has no effect.

A RATE write of a non-zero rate sets the valid bit of the pair, and a write of zero clears it. A MARKUP write goes to all eight slices, and its response is given once every slice holds it. A CREDIT write replaces the whole entry. A CREDIT read returns the current entry, with every fill that reached the credit buffer before the read applied.

From the accepted BIST start until the clear after the march ends, CREDIT accesses get ERROR. CONTROL, BIST_FAIL, STATUS, RATE and MARKUP stay accessible, and only a start on CONTROL gets ERROR. Because core-domain accesses are not posted, every CREDIT access accepted before the start has finished before the march begins.

Where requests meet
===================

A book for update ``n`` is built from the ladders as left by updates up to and including ``n``, the markups in force when its rebuild started, and the credit entry as read during the rebuild. Stored ladders keep the notional codes with which they were normalized, so a rate change reaches a provider's stored levels only when that provider quotes again.

Credit
------

============================================== ==================================================================
case                                           outcome
============================================== ==================================================================
fill and rebuild read of the same credit word  The fill is applied if it entered the credit buffer before the read's data reached the forwarding stage. Without contention (see Performance) it is applied to every read issued 6 or more cycles after the fill was accepted, and so to the rebuild of every update accepted on or after that edge. Otherwise the fill waits at the fill port for a fill slot or in the slice's fill queue, and is applied from the cycle after it leaves the fill queue.
fill and AHB load of the same entry            Applied in the order of arrival at the credit buffer. A fill accepted after the load's response decrements the loaded value. A fill that reached the buffer before the load, which without contention is every fill accepted 6 or more cycles before the load's address phase, is overwritten by it.
fill and AHB read of the same entry            The read returns the entry with every fill that reached the buffer before the read, which without contention includes every fill accepted 6 or more cycles before the read's address phase. A fill that reaches the buffer while the read waits for its word may be included. A fill accepted after the read's response is not included.
two fills to one entry                         Both are applied, and the entry ends at ``max(0, remaining - n1 - n2)``.
two fills to the two halves of one word        Each is applied to its own entry and neither is lost.
fill and AHB load to the two halves of a word  Both take effect.
AHB load and rebuild read of the same word     The rebuild of every update accepted after the load's response uses the loaded entry. A rebuild in progress may use the old or the new entry for that taker, one of them for each book.
fill to a disabled entry                       Applied as to an enabled one.
============================================== ==================================================================

Ladders, rates and markups
--------------------------

==================================================== ==================================================================
case                                                 outcome
==================================================== ==================================================================
update for the provider, pair and side being rebuilt Updates are rebuilt one at a time per slice in the order of acceptance. The second waits in the update register (or in the top) and its rebuild follows. Every taker gets the first update's book before the second's.
update for a pair with no valid rate                 The levels of that update are dropped for every taker. Each taker still gets a book, which holds the levels of other providers.
rate write during traffic                            Updates accepted after the write's response use the new rate. Updates accepted before it may use the old or the new one, and each update uses one rate for all its levels.
markup write during a rebuild                        Each rebuild uses one markup set, taken when the rebuild starts. Every update accepted after the write's response is rebuilt with the new markup. A rebuild in progress keeps the old one.
==================================================== ==================================================================

BIST
----

============================================== ==================================================================
case                                           outcome
============================================== ==================================================================
BIST start with traffic pending                ``lad_ready`` and ``fil_ready`` fall. Every update and fill accepted before they fell is completed, and every book of those updates is delivered, so the march waits for both book ports. Then the march and the clear run, and the ports reopen. Ladders and credit entries are zero afterwards, rates and markups are kept.
CREDIT access during BIST                      ERROR, from the accepted start until the clear ends.
CONTROL start during BIST                      ERROR, no effect.
core reset during BIST                         BIST stops, flags and status are cleared, and the clear runs as after any core reset.
fabric reset during BIST                       BIST goes on. STATUS shows its progress again once the bridge is out of reset.
============================================== ==================================================================

``lad_ready`` and ``fil_ready`` are high again 39,176 to 39,280 ``clk`` cycles after the first edge on which they are low, or after the transfer of the last book of the updates accepted before that edge if it comes later. The exact count within that range is free.

Resets
======

Core reset
----------

Let E1 be the first rising edge of ``clk`` that samples ``rst_n`` low, and E2 to E5 the next four. If ``rst_n`` falls close to an edge, E1 can come one cycle later.

====== ====================================================================================
edge   event
====== ====================================================================================
E1     the first synchronizer stage goes low
E2     the synchronizer's output goes low
E3     ``lad_ready`` and ``fil_ready`` are cleared and are low from E3 on, the reset enters the distribution
E4     the core reset is asserted at the top's logic and at every slice, on the same edge
E5     core registers are cleared
====== ====================================================================================

When ``rst_n`` rises, the core reset is released two edges later and the memory clear starts. ``lad_ready`` and ``fil_ready`` rise after the clear has ended in every slice, and ``core_up`` rises. A transfer offered in the first cycle in which ready is high is accepted and processed normally. A pulse of ``rst_n`` that an edge samples low resets the whole core domain, and a shorter pulse may have no effect.

Fabric reset
------------

``hresetn`` acts on the first ``hclk`` edge that samples it low. While it is low, ``hreadyout`` is high, ``hresp`` is OKAY and every other AHB input is ignored. The first transfer whose address phase falls on the first edge with ``hresetn`` high is taken.

Reset in mid-transfer
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - port
     - core reset alone
     - fabric reset alone
   * - ladder
     - An update accepted on E3 or before is discarded and gives no book. ``lad_ready`` is low from E3 until the clear ends, whatever ``lad_valid`` does.
     - No effect.
   * - fill
     - As for the ladder port. Every fill accepted before the reset is lost with the credit, which the clear zeroes.
     - No effect.
   * - ``bk0``, ``bk1``
     - A book transferred after E1 is a correct book of an update accepted before the reset, and such books may be only part of that update's books. Once the reset reaches the egress, ``bk0_valid`` and ``bk1_valid`` fall, and a book on offer then is withdrawn without a transfer. They stay low through the clear, and the next book belongs to an update accepted after it.
     - No effect.
   * - AHB, ID, STATUS and PARAMS
     - Answered normally. STATUS shows ``core_up`` low.
     - A transfer in progress is abandoned with no response.
   * - AHB, core registers
     - A transfer waiting for the core gets ERROR, and so does every new one until ``core_up`` rises. A write in flight may or may not take effect before the reset, which then clears its target.
     - A core-side request in flight is completed or dropped whole, and its response is lost. The first core-side transfer after the reset may wait until the core's acknowledge of that request has returned to idle.
   * - slice ports
     - Both sides are reset on the same edge and every transfer in flight is discarded. After reset the top holds 4 fill credits per slice, every update register is free, no configuration request is outstanding, the book FIFOs are empty and ``mem_busy`` is high until the clear ends.
     - Not affected.

After a core reset the ladders and credit entries are zero, every rate is invalid, the markups and BIST flags are zero and STATUS shows ``core_up`` low until the clear ends. A fabric reset leaves the core state as it was, apart from a core-side request that it dropped.
