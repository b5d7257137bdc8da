===================
fxagg specification
===================

Function
========

fxagg is a credit-screened FX price aggregator for the matching ASIC of a trading venue, built in ASAP7 for a core clock of 1.2 GHz. Liquidity providers quote through ladder updates, each carrying four price levels of one provider for one currency pair and one side. For every update the block rebuilds the top-four book of that pair and side for each of its 256 takers. A level reaches a taker's book only if the taker's remaining credit with that provider covers the level's USD notional, and its price is moved by the markup of the taker's tier. Fills from the execution engine decrement the credit.

The block serves 32 providers, 16 pairs, two sides and 256 takers. It is built at two levels. The slice (``fxagg_slice``) serves 32 takers and is hardened once and placed eight times. The top (``fxagg``) normalizes the updates and broadcasts them to the slices, routes fills and configuration, holds the AHB-Lite bridge and merges the books of the slices onto two book ports. Every slice contains 12 SRAM macros, so the block has 96.

Taker ``t`` lives in slice ``t[7:5]`` as local taker ``t[4:0]``. Its taker pair is ``k = t[4:1]`` and its lane is ``t[0]``. Slices 0 to 3 form the north row and slices 4 to 7 the south row, each numbered from west to east.

Ports, handshakes, registers and the outcome of colliding requests are specified in doc/interface.rst. Clock entry, port budgets and hand-off views for the chip are in doc/integration.rst.

Data formats
============

Bit 0 is the least significant bit. Level ``i`` runs from 0 to 3. A level of size zero is empty.

Ladder update
-------------

The ladder port carries 192 bits (``lad_data``).

=============== ======== ===========================================
bits            field    meaning
=============== ======== ===========================================
4:0             provider provider number, 0 to 31
8:5             pair     currency pair, 0 to 15
9               side     0 bid, 1 ask
15:10           sequence copied unchanged into every resulting book
16+44i +: 24    price    price of level i
40+44i +: 20    size     size of level i in units of the base currency
=============== ======== ===========================================

Levels may arrive in any order, because each provider's levels are sorted before the merge.

Normalized update
-----------------

The top adds a 20-bit notional code to every level and broadcasts 272 bits to the slices, in two beats of 136 bits that the top joins again in front of the slice port.

=============== ======== ===========================================
bits            field    meaning
=============== ======== ===========================================
15:0            header   as in the ladder update
16+64i +: 24    price    price of level i
40+64i +: 20    size     size of level i
60+64i +: 20    notional notional code of level i
=============== ======== ===========================================

Stored ladder
-------------

A slice stores each ladder as 256 bits, with level ``i`` in bits ``64i +: 64`` laid out as in the normalized update (price, size, notional code). Bank ``b = provider[4:3]`` holds providers ``8b`` to ``8b+7``. Its macro 0 holds bits 127:0 (levels 0 and 1) and its macro 1 holds bits 255:128 (levels 2 and 3). The address in both is ``{provider[2:0], pair[3:0], side}``.

Credit entry and credit word
----------------------------

A credit entry holds the state of one taker against one provider.

======= ========= ==============================================
bits    field     meaning
======= ========= ==============================================
27:0    remaining remaining credit in USD, the unit of the notional
30:28   tier      markup tier, 0 to 7
31      enable    0 drops every level of this provider for this taker
======= ========= ==============================================

A credit word of 64 bits holds the entries of takers ``2k`` (bits 31:0) and ``2k+1`` (bits 63:32) for one provider, so one read serves both lanes. Credit bank ``b = provider[4:3]`` holds it at address ``{k[3:0], provider[2:0]}``.

Fill
----

The fill port carries 64 bits (``fil_data``).

======= ======== ================================================
bits    field    meaning
======= ======== ================================================
7:0     taker    taker number, 0 to 255
12:8    provider provider number
40:13   notional filled notional in USD
63:41   reserved ignored
======= ======== ================================================

A fill sets ``remaining := max(0, remaining - notional)`` on the entry of that taker and provider, whatever its enable. A credit load from AHB replaces the whole 32-bit entry.

Book
----

Each book port carries 224 bits (``bk0_data``, ``bk1_data``).

=============== ======== ===========================================
bits            field    meaning
=============== ======== ===========================================
7:0             taker    taker number
11:8            pair     pair of the update
12              side     side of the update
15:13           count    number of levels present, 0 to 4
21:16           sequence sequence of the update
27:22           reserved always zero
28+49i +: 24    price    marked-up price of level i
52+49i +: 20    size     size of level i
72+49i +: 5     provider provider of level i
=============== ======== ===========================================

Levels at or above ``count`` are all zero. Every update gives exactly one book to each of the 256 takers, even with a count of zero.

Rate and notional
-----------------

Each pair has a rate of 24 bits, unsigned Q8.16, in USD per unit of the base currency, and a valid bit. Writing a non-zero rate sets the valid bit and writing zero clears it. Core reset clears every valid bit.

The exact notional of a level is ``N = ceil(size * rate / 2^16)``, taken from the 44-bit product. It is carried as a 20-bit code ``{e[3:0], m[15:0]}`` whose value is ``m << e``. For ``N < 2^16`` the code is ``e = 0, m = N``. Otherwise ``e`` is the smallest value for which ``ceil(N / 2^e) < 2^16``, and ``m = ceil(N / 2^e)``. The code therefore never understates the notional, and it overstates it by less than one part in 32,767. A size of zero gives code 0.

The code ``0xFFFFF`` means that the level cannot be priced. It is given when the pair has no valid rate, or when ``N >= 2^28``. Because the largest product gives ``N < 2^28`` and ``e`` at most 13, this code cannot arise from a priced level. The largest priced value is close to 2^28 USD (268 million).

Screen and markup
-----------------

For each lane, provider and level, the level is dropped when any of these holds:

* the entry's enable is 0,
* the size is 0,
* the notional code is ``0xFFFFF``,
* the expanded notional ``m << e`` (up to 29 bits) exceeds the remaining credit.

A notional equal to the remaining credit passes. Each of the eight tiers has a 16-bit unsigned markup in price units, and the tier is taken from the credit entry, so one taker can see different markups from different providers. On the bid side the marked-up price is ``price - markup``, floored at 0. On the ask side it is ``price + markup``, capped at ``2^24 - 1``.

Book order
----------

The best bid is the highest marked-up price and the best ask the lowest. Equal prices are ordered by lower provider number first, then by lower level index. The book holds the best four surviving levels in that order. Providers are read in the order ``c, 8+c, 16+c, 24+c``, so arrival order says nothing about provider order, and every merge stage compares the provider number explicitly.

Slice
=====

====================== ==========================================================
unit                   function
====================== ==========================================================
update register        holds one pending normalized update and supplies it for the write in place
rebuild sequencer      steps 16 taker pairs by 32/W provider steps, issues the reads and reserves book FIFO entries
ladder banks (4)       two 256x128 macros each, levels 0 and 1 in macro 0, levels 2 and 3 in macro 1
credit banks (4)       one 128x64 macro each
credit buffer          24 entries of pending changes and captured words, 4 kept for AHB operations, forwarding into every credit read
fill queue             4 fill slots, returned to the top one at a time
lanes (2)              screen, tournament and running merge for one taker each
book FIFO              8 books, read by the top's book chain of the row
markup registers       the eight tier markups in force, and the set written for the next rebuild
memory BIST            march engine, one fail flag per macro, flag check
memory clear           writes every ladder and credit word to zero after reset and after BIST
====================== ==========================================================

W is the parameter ``PROVIDERS_PER_CYCLE``. W is 4 or 2.

Rebuild
-------

A rebuild serves the 16 taker pairs in turn. At W = 4 step ``c`` (0 to 7) of a taker pair reads providers ``c``, ``8+c``, ``16+c`` and ``24+c`` from banks 0 to 3 at address ``{c, pair, side}``, so a taker pair takes 8 cycles and a rebuild 128. At W = 2 a taker pair takes 16 steps. Step ``s`` reads provider ``c = s[3:1]`` from banks 0 and 1 when ``s[0] = 0`` and from banks 2 and 3 when ``s[0] = 1``, and a rebuild takes 256 cycles.

Lane 0 serves taker ``2k`` and lane 1 serves taker ``2k+1``. Each lane screens its ``4W`` candidate levels of the cycle, reduces them to the best four in a tournament, and merges those into the taker's running best four. The running merge is a one-cycle loop.

The new ladder of provider ``p`` is written to bank ``p[4:3]`` at ``{p[2:0], pair, side}`` in the cycle in which taker pair 0 reads provider ``p``. Both lanes take that ladder from the update register in the same cycle, so the write costs no cycle. The update register is released (``upd_release``) once the write is done, and a second update waits there until the current rebuild ends. Updates are therefore rebuilt one at a time, in arrival order.

A taker pair's first read waits until the book FIFO has two free entries after counting the books already in flight.

Credit buffer
-------------

Fills, AHB credit loads and AHB credit reads are merged into the credit buffer. Every credit read, from the rebuild or from the buffer itself, applies the pending change of a matching entry (forwarding), and the updated word is captured in the entry. A captured word is written in place of the next rebuild read of the same word, with the lanes fed from the entry, or in any cycle in which its bank is free. A pending word reads itself in any free cycle of its bank, so entries retire without any ladder traffic. A word whose two halves are both loaded is written without a read. The rebuild read always gets its cycle, so no fill or load costs a rebuild cycle. Four entries are kept for AHB operations, so these never wait behind fills. A full buffer holds back the slice's fill slots, and a fill waiting at the top for one of those slots holds back the fill port for every slice.

SRAM wrappers
-------------

Every macro sits behind a wrapper (``fxagg_sram_ladder`` for ``fakeram_256x128``, ``fxagg_sram_credit`` for ``fakeram7_128x64``) with a functional port and a test port selected by the memory test select. Read data appears on ``rd_out`` in the cycle after the read and is registered in the spine beside the macro. The wrappers carry the project's own simulation models of both macros, which write the word plainly, return the old word in a write cycle and hold ``rd_out`` while ``ce_in`` is low. The platform's model of the 256x128 macro ORs each write into the word and its 128x64 model is empty, so neither can be used for simulation. The own models are never synthesized.

Top
===

====================== ==========================================================
unit                   function
====================== ==========================================================
ladder ingress         port register and five-entry queue of the ladder port
normalizer             per-pair rate table with valid bits, four pipelined multipliers for the notional codes
broadcast              272-bit update sent along the middle channel in two beats of 136 bits, low half first, to all eight slices with equal latency. The 136-bit trunk register and a hold register for the high half stand in the west column, and a 272-bit register for each column of two slices, loaded one half a beat, stands in the channel. The unit also tracks each slice's update register
fill router            port register and five-entry queue of the fill port, a dispatch register, one bus per row with two stages, four fill credits per slice
AHB bridge             AHB-Lite slave on ``hclk``, request and acknowledge crossing into the core domain
configuration          core-domain registers for rates, markups, credit access, BIST control and status
book chains (2)        one per row, weighted round robin over the four book FIFOs of the row, with an offer buffer on each slice's book port
book egress            port registers and skid buffers of ``bk0`` (north row) and ``bk1`` (south row)
reset control          core reset synchronizer, registered reset distribution with equal latency to the slices, memory-clear sequencing
====================== ==========================================================

Slices are not in lockstep, because each book port can hold its own row. The top sends an update only when the update registers of all eight slices are free, and sends it to all eight on the same edge. A slice can release its update register only after it has taken both beats, so the next update never overwrites a high half that is still waiting in the hold register. A fill is sent to slice ``taker[7:5]`` only while the top holds a fill credit for that slice. Each slice returns a credit (``fil_credit``) when a fill slot frees.

Book chains
-----------

Each row has a chain of four nodes, one beside each slice, from west to east, and the east node feeds the egress. A node buffers two books (main and spare) and loads one a cycle, either the book of its own slice or the main book of its west neighbour. Node ``k`` of a row takes one book of its own slice for every ``k`` books that it passes from the west, and takes its own book at once when the west offers none, so each slice of a busy row gets a quarter of the port. The node writes the slice number into taker bits [7:5] as the book enters.

A slice's book first enters an offer buffer of two entries at its node, and the node arbitrates on the head of that buffer. ``bk_valid`` leaves the slice about 280 ps into the cycle (the slice's clock insertion and its output path), and neighbouring nodes stand up to 200 um apart, so a choice made on ``bk_valid`` in the same cycle did not fit the period at the slow corner. With the buffer, ``bk_valid`` reaches only the buffer's own registers and clock-gate enables, ``bk_ready`` is the buffer's ready register, and the ready that a node returns to its west neighbour is formed from registers of the two nodes. The buffer holds neither the slice bits (7:5), which the node fills in with its slice number, nor the reserved bits (27:22), which the node sets to zero. The buffer adds one cycle to the first-book latency and keeps the rate of one book a cycle per node. The chain is empty when every main, spare and offer entry is empty.

Performance budgets
===================

Update interval
---------------

The interval is set by the rebuild and by the book ports. A rebuild takes 16 taker pairs times 32/W steps, 128 cycles at W = 4. Each book port carries one book a cycle and receives 4 x 32 = 128 books per update, again 128 cycles. The required interval of 136 cycles leaves 8 cycles for contention on the book chains. At W = 2 the rebuild takes 256 cycles and the interval becomes 264. The testbench prints the sustained interval as ``FIGURE update_interval``.

First book after a ladder update
--------------------------------

The count runs from the edge on which the update is accepted at the ladder port to the edge on which the first of its books is presented on a book port, without contention and with both book ports ready. The edges are those of the RTL at W = 4.

============================================= ====== ==========
stage                                         cycles edge
============================================= ====== ==========
port register                                 1      1
port queue head                               1      2
normalizer                                    6      8
broadcast trunk in two beats, slice input     3      11
first credit and ladder read issued           1      12
the other seven provider reads                7      19
macro, output register, credit forwarding     3      22
screen                                        1      23
sort of each provider's levels                1      24
tournament                                    2      26
running merge                                 1      27
book FIFO                                     1      28
offer buffer at the chain node                1      29
row chain, egress register                    2      31
total                                         31
============================================= ====== ==========

The bound is ``24 + 32/W``, 32 cycles at W = 4, so 1 cycle is spare. The port queue's head costs one cycle, because the port register takes ``lad_valid`` on every edge and the transfer is known only an edge later (see Sizes and margins). The normalizer takes six stages, three more than planned. Its multiplier is split into a carry-save stage for each part of five size bits and a carry-save stage across the parts, because the single multiply stage of the first netlist left no margin at synthesis and missed by 1.4 ns once placed. The carry propagation takes two more stages. A carry-select stage adds the two words in four parts of 9 bits and a top part of 8, every part above the lowest with a carry in of 0 and of 1. The next stage picks each part by the carry out of the part below, finds the leading one, and marks for each mantissa window whether a bit below it is set, so that the code stage only selects and rounds. As a single stage the addition and detection missed by 75 ps once placed, a carry-select in two halves of 22 bits came within 2 ps, and one in parts of 15, 15 and 14 bits missed by 61 ps in the adder while the selecting stage had more than 140 ps to spare. In parts of 9 bits the adder stage comes within 7 ps once placed, with 23 ps to spare in the selecting stage and 46 ps in the code stage. The two-beat broadcast (see Floorplan) takes one cycle more than a single beat, and the offer buffer at each book chain node one more. The rebuild of taker pair k reads provider step c on edge 12 + 8k + c. At W = 2 the lanes have one tournament stage fewer and a taker pair reads for 16 cycles, so the total is 38 against a bound of 40. The testbench prints ``FIGURE first_book_latency``.

Fill visible to credit reads
----------------------------

====================================== ====== ======
stage                                  cycles edge
====================================== ====== ======
port register                          1      1
port queue head                        1      2
dispatch register                      1      3
row bus, slice input register          2      5
fill queue, buffer entry valid         1      6
====================================== ====== ======

A credit read's data reaches the forwarding stage two cycles after the read is issued, and the forwarding stage applies every change held in the buffer in that cycle. Without contention a fill accepted on edge 0 is therefore applied to every credit read issued on edge 5 or later, against a bound of 6. The port register takes ``fil_valid`` and ``fil_data`` on every edge, so that ``fil_valid`` arrives late in the cycle at flop inputs only, and the queue behind it costs the cycle of the head. The dispatch register beside the port was added so that no stage of the fill path crosses the whole die. The testbench measures this at the ports and prints ``FIGURE fill_visible_latency``. With contention, as defined in fxagg interfaces, section Performance, the fill waits at the fill port for a fill slot or in the slice's fill queue.

A fill slot taken by a dispatch can be taken again by a dispatch nine cycles later, and not earlier, if its fill does not wait in the fill queue. The slot comes back through the two row bus stages, the slice input register, the fill queue's credit register, the slice's output register, two return registers at the top and the slot flag. One slice therefore takes at most four fills in any nine consecutive cycles without a wait. A fill at the head of the port queue then waits at most five cycles for a slot, because the four slots that it waits for were taken on four different edges, the earliest at least three cycles before the fill reached the head. The check at the ports in fxagg interfaces, section Performance, therefore counts the fills of 13 edges. Its ``fil_ready`` window shows that each of those fills reached the head of the queue in the cycle after it entered.

Sizes and margins
=================

Book FIFO, 8 entries
--------------------

A taker pair's books are complete 15 cycles after its first read (8 reads, 3 for the macro, output register and forwarding, 4 for the screen, sort, tournament and merge) and enter the FIFO a cycle later. The four slices of a row finish taker pairs together and offer 8 books every 8 cycles to a port that drains one a cycle, so a slice holds its two books for up to 7 cycles. An entry reserved at the first read is therefore held for about 23 cycles, which spans three taker pairs started 8 cycles apart, or 6 entries. Eight entries cover that with one taker pair of slack for the phase of the round robin, and the rebuild keeps its 128 cycles. A FIFO of four entries would stretch the interval to between 136 and 168 cycles.

Port queues, 5 entries
----------------------

``fil_ready`` is a register held beside the port, and whether the port register holds a transfer is known only one edge after the transfer. The queue's entries feed the head's dispatch, and the placer puts them with the fill unit's control in the middle channel, about 445 um from the port. The room for a fill is therefore decided beside the entries a cycle ahead, in a room flag, and the ready only copies that flag (and-ed with the ports' open), so that the ready's loop crosses the distance once. The room flag is set if ``n + r1 + r2 + r3 < D``, where ``n`` is the number of fills in the queue and ``r1`` to ``r3`` the fills that the present room flag and the two before it may bring. The oldest stands in for the fill in the port register, so that the count waits neither for the port's valid nor for the head's dispatch, and every fill counted has an entry when it arrives. At one fill a cycle the head leaves as the next fill enters, so ``n = r1 = r2 = r3 = 1``, and ``D = 5`` keeps ready high. Four entries would drop ready every other cycle. A fill that waits for a slot fills the queue, ready falls three edges after the wait begins, and it stays low for as many cycles as the fill waited.

The ladder port has the same port register and queue. Its entries stand beside the port, but ``lad_valid`` arrived too late in the cycle to pass the skid buffer's control into its ready register (203 ps short once placed), and the same rule keeps ``lad_ready`` high at one update a cycle.

Credit buffer, 24 entries
-------------------------

During sustained updates at W = 4 every bank is read in every cycle of the rebuild, and only the 8 cycles between rebuilds are free. A fill that arrives just after its word was read waits up to one update interval (136 cycles) for the next read of that word, which captures the new word. The captured word is then written in a free cycle at the end of that rebuild, at most 128 cycles later, or in place of the following read of the word, 136 cycles later. An entry thus lives for about 264 cycles, and for 272 at most. At one fill every 16 cycles, all aimed at one slice, 272 / 16 = 17 entries are busy with fills. With 4 kept for AHB, 21 of the 24 are used and 3 are spare. At W = 2 every bank is free every other cycle and entries retire within a few cycles.

Cycle time
----------

============================================== ======
item                                           ps
============================================== ======
period at 1.2 GHz                              833
setup uncertainty                              25
left for the register-to-register path         808
after 5% OCV on the path (808 / 1.05)          770
============================================== ======

Each path, clock-to-output and setup included, must fit about 770 ps of nominal delay at the slow corner (SS, 0.63 V, 100 C). The two loops that run in every cycle are the running merge and the forwarded credit compare, and each must close within one period. A macro read costs 218 ps from clock to output in the platform's typical-only view, and 240 ps after the 10% derate applied to that view (an estimate). Every macro output is therefore registered in the spine beside the macro, which leaves the full period for the screen and the lane buses.

Clock insertion
---------------

====================================== ======
item                                   ps
====================================== ======
top tree, clock pin to slice clock pin 350
slice tree, slice pin to registers     280
total, against the cap of 650          630
====================================== ======

The 20 ps left are the margin of the plan. Skew across slices must stay within 120 ps.

Slice outline and utilization
-----------------------------

A 256x128 macro is 16.72 by 84.0 um and a 128x64 macro 16.72 by 21.6 um. Two 256x128 macros stacked make a bank column 168 um tall. Utilization is the area of cells, taps and macros over the core, at 63%. The plan's figure of 36,000 cells gave a slice of 168 by 172 um. The RTL at W = 4 synthesizes to 78,995 cells (runs/slice_size.rst), and the outline follows from the area measured after placement repair (runs/slice_place.rst).

====================================== ===========
item                                   area, um2
====================================== ===========
8 macros of 256x128                    11,236
4 macros of 128x64                     1,445
standard cells after placement repair  12,892
taps                                   123
total                                  25,696
core at 63% utilization                40,790
core, 206.5 x 197.64 um                40,813
====================================== ===========

The die is 208.656 by 199.8 um, with about 1.08 um between core and die on each side. The four bank columns take 66.9 um of the width and the two spines 69.55 um each. The two middle columns stand 0.48 um apart, as do the two macros of each column, because the macros' M4 pins and obstructions reach their outlines and abutting macros broke the M4 spacing at the seams. The columns are 168.48 um tall, so a strip of rows about 14.56 um high runs along the inner and the outer edge. Clock tree and hold repair add cells, and the routed slice stands at 65%.

Die
---

The die is 944.6 by 453.6 um (2.08 to 1). Its width is the west column (60 um), four slices (4 x 208.656 um), three channels (3 x 8 um) and the east column (26 um). Its height is the north margin (18 um), two slices (2 x 199.8 um), the middle channel (12 um) and the south margin (24 um). The plan's 782 by 398 um rested on the estimate of 36,000 cells a slice.

Static IR drop
--------------

The limit is 3% of the supply per rail at 1.25 times the peak power. Static drop scales with current, so the limit is 3 / 1.25 = 2.4% at the power of the workload run. Drops along the path from bump to cell add, so the 2.4% is shared as 0.5% inside the slice and 1.9% in the top grid, from the bumps to the slice power pins.

For IR analysis each 256x128 macro counts 3.0 mW and each 128x64 macro 1.2 mW when accessed every cycle (both estimates). A slice then draws 8 x 3.0 + 4 x 1.2 = 28.8 mW in its macros, and the block 230 mW.

Floorplan
=========

Top floorplan
-------------

The slices stand in two rows of four. The south row is mirrored about the x axis, so the inner edge of every slice faces the middle channel. Channels are 8 um between columns and 12 um between the rows.

==================== ===== =======================================================
region               size  contents
==================== ===== =======================================================
west column          60 um ladder and fill ingress, normalizer, clock entry at the northwest corner, AHB bridge and configuration at the southwest
middle channel       12 um broadcast trunk and its pipeline registers, reset distribution, clock H-tree
north margin         18 um fill and configuration bus of the north row, north book chain
south margin         24 um fill and configuration bus of the south row, south book chain, AHB and test pins
east column          26 um book egress, ``bk0`` pins on the north half, ``bk1`` pins on the south half
==================== ===== =======================================================

The slices route on M1 to M6, and the top uses M7 as well. M8 and M9 carry power only. Top signals run on the horizontal layers M2, M4 and M6 only in the channels and margins, and cross the slices vertically on M7. The broadcast takes most of the M4 and M6 tracks of the middle channel, so the fill, configuration and book buses run in the margins. The broadcast is sent in two beats of 136 bits, at a cost of one cycle of first-book latency, because a single beat of 272 bits overflowed this channel. In the global route of the placed top, with a branch register for each column held beside the slice pins, the busiest cut of the channel carried 618 nets on 654 free tracks of M2, M4 and M6. That is 94% of the free tracks and 126% of the 75% that routing may fill. Two beats halve the trunk's wires along the channel. The global route of the placed top with two beats leaves the busiest cut at 308 nets on 654 free tracks (47%).

Slice floorplan
---------------

In its own coordinates the slice has its inner edge at the south. It is placed unmirrored in the north row and mirrored about the x axis in the south row.

The four macro columns hold banks 0 to 3 from west to east. Each column is a stack of the macro for levels 0 and 1 at the inner end and the macro for levels 2 and 3 at the outer end. The macro pins lie on one long side, and columns 0 and 2 are mirrored about the y axis so that every column's pins face a spine. Spine 1, between columns 0 and 1, screens banks 0 and 1 for both lanes and finishes lane 0. Spine 2, between columns 2 and 3, screens banks 2 and 3 for both lanes and finishes lane 1. The spines exchange the partial best four of the other lane across the middle columns on M6. The credit macros of each spine's two banks sit at the outer end of the spine, facing each other across the credit buffer, next to the fill pins.

============= =====================================================================
edge          pins
============= =====================================================================
inner         ``clk``, ``rst_n``, ``upd_valid``, ``upd_data``, ``upd_release``
outer         ``fil_*``, ``cfg_*``, ``bist_*``, ``mem_busy``, ``idle``, ``bk_*``, ``scan_*``
============= =====================================================================

Clocking
========

``clk`` enters at the northwest corner, from the PLL beside the feed SerDes. The top's tree is a trunk from the pin down the west column and along the middle channel, and an H-tree from the channel's middle to the clock pins of the eight slices, which sit at the middle of each slice's inner edge. The farthest slice pins lie about 1,028 um of wire from the clock pin. Trunk and H-tree use LVT buffers (BUFx16f) at double spacing and the minimum width, one every 170 um, the spacing of least delay per um at the slow corner from the buffer's drive and input capacitance and the wire's extracted resistance and capacitance; at that spacing the trunk costs 43.5 to 47 ps for each 100 um. The layers' width tables allow no double width, and the next width (0.16 um on M6 and M7) buys nothing at sign-off, because the extraction rules hold one resistance per layer for every width (a 200 um M7 wire reads 2,502 ohm at 0.032 um and 2,504 ohm at 0.16 um). The slice pins are clocked at about 520 ps at the slow corner, and with the slice's own tree the insertion is about 850 ps or more, over the cap of 650 ps, which a clock entry at the northwest corner cannot meet with this die (run record Top clock insertion, port registers and cross-die setup).

The top's registers are clocked from taps delayed to match the slice's own insertion after the slice pin at the slow corner (read from the slice's timing views), so that a top register and the slice register across a port see the same edge. Without the taps they would run about 200 ps ahead of the slice registers and take that from the boundary paths. Each of 17 regions (three in the west column, four in each margin and in the channel, two in the east column) has one tap for its clock gates and one for its ungated registers, and each clock gate stands at the centre of its registers. The register taps hang from the trunk's end in the middle of the channel, north and south alike, so that registers on either side of the die share most of their clock path; only the west column's taps have a feeder of their own from the root. Each tap is padded with buffers until its registers' mean arrival meets the slices' pins plus the slice's insertion, and each clock gate is padded to its tap's latest gate. The padding is set once on placement parasitics and again on the routed, extracted top; the slices' trunk is never padded for a late tap. The port registers are thereby aimed at the mean arrival of all registers at the slow corner.

``hclk`` reaches only the AHB bridge at the southwest corner. It is asynchronous to ``clk``, and every crossing goes through the request and acknowledge handshake of the bridge.

Reset
=====

Registers have a synchronous reset, or none in the datapath, because the ASAP7 scan flops have no asynchronous reset. There is no asynchronous reset anywhere. Each clock domain can be reset alone.

Core reset
----------

``rst_n`` may be asserted and released at any time. It passes a synchronizer of two plain flops (``fxagg_sync``), whose output is the core reset. With ``test_mode`` at 1 the core reset is taken from ``rst_n`` directly, for scan. Both edges of ``rst_n`` are thus synchronized.

``lad_ready`` and ``fil_ready`` are driven from registers, which are cleared from the synchronizer's output. They fall on the edge after it, one edge before the core reset is asserted at the top's logic and the slices and two edges before the core logic is cleared, and they stay low until the memory clear has ended in every slice. Neither ready is ever driven combinationally from ``rst_n``, so both change only on a clock edge. ``bk0_valid`` and ``bk1_valid`` are registers, low through reset and the clear.

The core reset reaches the slices through a registered tree with the same number of stages to each. The top units on the other side of a slice port (broadcast tracking, fill credits, configuration, book chains) are reset from the same stage, so both sides of every slice port enter and leave reset on the same edge. The last stage has one register for each slice and one for each top unit, so that each copy can be placed beside the logic it resets. A top unit's registers that are held beside a slice, such as the configuration unit's BIST start and check and the broadcast's first register for each ``upd_release``, take that slice's copy.

A core reset alone clears the whole core domain. The rate valid bits, the markups, the BIST flags and status, every pipeline, update register, credit buffer and book FIFO are cleared, and the memory clear runs again in every slice. The clear writes the 256 words of each macro in parallel and takes about 256 cycles. An AHB access that needs the core is answered with ERROR from the moment the bridge sees the core in reset until the clear ends. The exact edges are given in doc/interface.rst.

Fabric reset
------------

``hresetn`` is deasserted synchronously to ``hclk``, as AHB requires, so the bridge takes it directly as a synchronous reset with no synchronizer and sees the first access after reset. A fabric reset alone resets the bridge and nothing in the core domain. The bridge's address and write-data holding registers have no reset. A core-side request in flight is completed or dropped whole. The request level is reset, but the held address and data keep their value, so a request that the core has already seen completes with them, and the core's acknowledge then returns to idle. The bridge starts no new core-side request until that acknowledge is low.

Crossings
---------

Between ``hclk`` and ``clk`` the bridge uses a four-phase request and acknowledge, each level passing a two-flop ``fxagg_sync``. Address, write data and read data are held stable while the request or acknowledge is up, so they cross as qualified data. The acknowledge's two levels (``ack`` and ``ack_busy``) change one at a time and at least a ``clk`` cycle apart, and the bridge acts only on ``ack`` alone and on both low, so each passes a synchronizer of its own. The core's status register changes several bits at once, so it crosses as one held word by a second four-phase handshake. The ``hclk`` side raises a request, the ``clk`` side copies the status register into the held word and raises its acknowledge, and the ``hclk`` side loads the word once it sees that acknowledge and drops the request. A new request waits until the last one has been low for four ``hclk`` cycles and the acknowledge is seen low, which also covers a request cut short by a fabric reset. The ``clk`` side has no reset, so STATUS follows the core through a core reset. A fabric reset clears the loaded word, and until the first word has crossed STATUS reads 0 and core-domain accesses wait. Every STATUS read therefore shows one state of the core, within the lag given in fxagg interfaces, section Register map.

Modes
=====

============ ==================================================================
mode         conditions
============ ==================================================================
``func``     ``clk`` at 1.2 GHz and ``hclk`` at 500 MHz, ``test_mode`` and ``scan_en`` at 0
``shift``    ``scan_en`` and ``test_mode`` at 1, both clock ports carry the 100 MHz scan shift clock (10 ns), each under its own name
``bist``     ``func`` with the memory test select held at 1 by case analysis, so the march paths into the macros are timed at speed
============ ==================================================================

Memory BIST and memory clear
============================

The memory BIST of each slice runs the 13N march of the Lucent algorithm in "DFT for Regular Structures" (C. Stroud), section "Example: BIST for RAMs", on all 12 macros of the slice in parallel and at speed. The march is repeated for ``log2(width) + 1`` data backgrounds, 8 for the 256x128 macros and 7 for the 128x64 macros. Background 0 is all zeros. In background ``i`` (1 and up) bit ``j`` of the word equals bit ``i-1`` of ``j``. The elements as the reference prints them are, in address order up or down: write 0 (up); read 0, write 1, write 0, write 1 (up); read 1, write 0, read 0, write 1 (up); read 1, write 0, write 1, write 0 (down); read 0, write 1, read 1, write 0 (down); then a walking 0 and a walking 1, written and read at address 0 for each bit. The first five hold 17 operations per address, not the 13 of the algorithm's name, and all 17 are run. At one operation a cycle the march of the 256x128 macros takes (17 x 256 + 4 x 128) x 8 = 38,912 cycles, about 32 us, and sets the length of the run. With its start, its compare pipeline and the clear after it, a BIST run keeps ``mem_busy`` high for 39,174 cycles.

Each macro has a sticky fail flag, which rises on any miscompare. The flags are cleared at BIST start and by core reset. In ``BIST_FAIL`` of slice ``s``, bit ``2b+h`` is macro ``h`` of ladder bank ``b`` and bit ``8+b`` is credit bank ``b``.

The flag check runs the same march with one miscompare forced on every macro. Every one of the 96 flags must rise, which proves that each flag can.

BIST start sequence
-------------------

#. The host writes ``CONTROL`` with bit 0 set, and bit 1 set for a flag check. ``bist_busy`` rises.
#. ``lad_ready`` and ``fil_ready`` fall. From here new AHB credit accesses are answered with ERROR.
#. The start waits until the top's pipelines, the update registers, sequencers, book FIFOs, fill queues and credit buffers are empty. Every update and fill accepted before the ports closed is completed, and its books are delivered.
#. The fail flags are cleared and the march runs on all 96 macros.
#. The memory clear writes every ladder and credit word to zero.
#. The ports reopen, AHB credit accesses are accepted again, ``bist_busy`` falls and ``bist_done`` rises.

``bist_pass`` is set with ``bist_done`` when no flag rose in a normal run, or when every flag rose in a flag check. After BIST every ladder and credit entry is zero, while rates and markups are kept. A core reset during BIST stops it, clears the flags and status, and runs the clear.

Memory clear
------------

The clear writes zero to every word of every macro, after each core reset and at the end of each BIST. A zero credit entry is disabled and a zero ladder holds only empty levels, so until the host loads credit every book has a count of zero.

Scan
====

The design has full scan. The flops are swapped for scan flops after the floorplan, and the chains are stitched by location after the first global placement. Chains never mix clocks. Clock gates are the ASAP7 integrated clock gate behind the wrapper ``fxagg_clock_gate``, with the test enable on ``scan_en``.

============ =========== ========================================================
chains       clock       contents
============ =========== ========================================================
0 to 15      ``clk``     slice ``s`` chain ``j`` is chain ``2s+j``
16 to 18     ``clk``     top core-domain flops of the north margin, the south margin and the rest
19           ``hclk``    AHB bridge and its synchronizers on the ``hclk`` side
============ =========== ========================================================

Each slice has two chains, which end on slice pins at the outer edge. In the RTL the slice scan pins are wired through to the top pins and the scan outputs of the top chains are tied to 0, because the chains exist only after stitching.

Power grid
==========

VDD and VSS bumps alternate in a checkerboard at 50 um pitch over the whole die, 19 by 9 bumps (86 VDD, 85 VSS). M9 and M8 carry power only, as straps 2 um wide at 1 um spacing, the widest and closest that the design rules allow: M9 has eight pairs for each bump pitch, with the VDD strap 1.5 um west and the VSS strap 1.5 um east of every bump column, and M8 has a pair every 6 um. Under each 16 um pad lie straps of both rails, so the pad's own connection above M9 must contact only the two straps of its rail (VDD at -1.5 and +4.75 um from a VDD bump's centre, VSS at +1.5 and -4.75 um from a VSS bump's centre); the drop analysis feeds each bump along those two straps. M7 straps (0.544 um) cross every slice as a pair every 5.417 um, a fortieth of the slice column pitch, placed so that one pair straddles the middle of each slice, with one more pair per slice column beside it, and meet the slice's M6 power pins. The sign-off's drop solver feeds each slice's current into one node at the middle of each of its M6 supply pins, so the pair at the middle and the number of pins set the worst drop; on run L's grid (1.6 um straps, six pairs per bump pitch) it read 5.10% and 5.38% (run record Top grid in the sign-off's drop solver). In the slice the M5 straps run at a 2.7 um pitch over the macro columns and at 3.6 um over the spines, each credit macro has M5 straps of its own at 2.7 um, 0.216 um wide, whose vias onto the macro's M4 rails draw 72 nm of M4 (the rails' 96 nm, an even multiple of the minimum width, is forbidden), and the M6 straps run at a uniform 5.4 um pitch and form the slice's power pins. With straps 10.8 um apart over the spines the slice dropped 1.5% at the credit macros and 1.2% at the spine cells, against its share of 0.5%. At 2.7 um over the spines the global route overflowed three times as many gcell edges and the routed slice missed setup, so the spines keep 3.6 um (run record Slice static drop). The IR shares are derived under Sizes and margins.

Size
====

============== ================= =================== ==========================
level          cells, estimate   cells, synthesized  macros
============== ================= =================== ==========================
slice          36,000            78,995              8 of 256x128, 4 of 128x64
top, own cells 32,000            44,015              none
block          320,000                               96
============== ================= =================== ==========================

W is 4 or 2. The slice synthesizes to 78,995 cells at 4 and 60,874 at 2. It stays at 4, because only 4 meets the update interval of 136 cycles and the first-book bound of 32 cycles that the sign-off limits hold, and because the limits' planned size for the slice, 72,000 cells, lies nearest to it. The estimate of 36,000 cells was low mainly for the lanes' tournaments, the credit buffer and the memory BIST (runs/slice_size.rst).

RTL freeze
==========

The RTL is frozen at commit 56012a4. From there on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. The first such change (a9f0fef) keeps the
book's reserved bits out of the book chain's offer buffer, after the early sign-off found those
registers to be timing endpoints with no path. The freeze holds these figures as targets:

====================================== =========================================
item                                   value
====================================== =========================================
slice outline                          208.656 x 199.8 um (41,689 um2)
slice core utilization at placement    62.9% (25,661 of 40,812 um2 of core)
die outline                            944.624 x 453.6 um
die area                               0.4285 mm2
====================================== =========================================

The slice's outline is the one its 63% utilization gives for four macro columns with two
spines, and the die is the two rows of four slices with a west column of 60 um, an east column
of 26 um, channels of 8 um between columns and 12 um between the rows, a south margin of 24 um
and a north margin of 18 um.

Decisions settled by model checking
===================================

The Murphi models of the credit buffer, what they check, what they leave out and the decisions they settled are described in doc/credit_buffer.rst.
