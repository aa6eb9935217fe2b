===========================
Appledore-LSU specification
===========================

Appledore-LSU is the shared-memory and load-store coalescing unit of one shader core. A warp
memory instruction arrives on the request port and is split into passes, and each pass is
broadcast to four bank partitions that hold the 32 shared-memory banks. Shared accesses end in the
banks. Global accesses are grouped by 128-byte line in the top and leave on the L1 port, and the
banks' crossbar is reused to align global store data and to scatter returning lines. Results leave
on the writeback port, which is paced by credits from the register file.

The block is built in ASAP7 at 1.05 GHz (period 0.952 ns) as two levels: the top and four copies of
one hardened partition. What is seen at the ports and registers is specified in *Appledore-LSU
interface*, and this document covers how the block is built.


Operation
=========

A shared load shows the normal flow. The request is written into the input queue, and in the next
cycle the address comparison matrix compares the addresses of all 32 lanes in pairs. In the cycle
after that the issue stage works out which lanes can be served together, reserves a writeback
credit and loads the pass into the broadcast register. Each partition registers the pass at its pin
edge, and each bank picks its lowest pending lane, serves all lanes that read the same word, and
reads its SRAM. The return crossbar hands each lane the word of its bank, and the top merges the
four partitions' lanes into one writeback beat. When no two lanes hit different words of one bank,
this takes one pass and the beat leaves 7 cycles after the request was accepted.

Lanes that hit different words of one bank are a bank conflict and take one more pass each. The
issue stage runs the same conflict loop as the banks on the matrix's pair bits and therefore knows
how many passes an instruction needs without waiting for the banks. Nothing after the issue stage
ever stalls. The partitions stay in lock-step and the stall stays in the spine.

Shared stores, atomics and compare-and-swap follow the same path. Global loads and stores are
grouped one line a cycle. A load group sends a line request to the L1 and later returns as a
line-return pass that scatters the line to the lanes through the partitions' crossbars. A store
group first goes through the partitions as an alignment pass, which places each lane's bytes in
their word slot, and then leaves as a line request with byte enables.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level, module and sign-off name
     - ``appledore_lsu``
   * - Partition, module and sign-off name
     - ``bank_partition``, instances ``u_partition_0`` to ``u_partition_3``
   * - Clock port and constraint clock, both levels
     - ``clk``
   * - Modes, both levels
     - ``func`` (``clk`` at 0.952 ns) and ``shift`` (``clk`` at 10 ns, ``scan_en`` held at 1)
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Scan
     - ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` at both levels
   * - Sizing parameter
     - ``LANES_PER_PASS`` in the package ``lsu_pkg``

Partition *p* holds banks 8\ *p* to 8\ *p*\ +7. A hardened block takes no parameter override, so
the four partitions are identical and do not know their index. The top decodes which lanes hit
which partition.

The package ``lsu_pkg`` holds the sizes that the RTL is built from.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 32
     - lanes of a warp
   * - ``LANES_PER_PASS``
     - 32
     - lanes carried by one pass (16 or 32)
   * - ``PARTITIONS``, ``BANKS_PER_PARTITION``
     - 4, 8
     - 32 banks in all
   * - ``ROW_W``
     - 9
     - shared address bits 15:7
   * - ``WARP_W``, ``REG_W``, ``L1_ID_W``
     - 6, 8, 6
     - tag widths
   * - ``LINE_W``
     - 33
     - global address bits 39:7
   * - ``CREDIT_W``
     - 7
     - writeback credit counter
   * - ``INPUT_QUEUE_DEPTH``
     - 3
     - entries of the input queue
   * - ``REQUEST_QUEUE_DEPTH``
     - 6
     - entries of the L1 request queue
   * - ``PENDING_ENTRIES``
     - 64
     - outstanding line loads


Pipeline
========

The table follows a conflict-free shared load. Cycle 0 is the cycle in which ``req_valid`` and
``req_ready`` are both high, and each register named in the table is loaded at the end of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Work
   * - 0
     - input queue
     - The request is written into a free entry of the three-entry circular queue.
   * - 1
     - address matrix
     - For the entry that issues next, line, word-slot and row equality for all 496 lane pairs,
       the cleared byte enables and the op decode are computed and registered. The payload stays in
       the queue entry.
   * - 2
     - issue stage
     - Shadow conflict loop, line grouping and credit check. The pass is built into the broadcast
       register.
   * - 3
     - partition pin edge
     - Pass register.
   * - 4
     - bank
     - Each bank picks its lowest pending lane, selects its row, compares the rows of all pending
       lanes with it and drives the SRAM address, enables and write data. The SRAM samples them at
       the end of the cycle.
   * - 5
     - bank and return crossbar
     - SRAM read data is available. Each lane picks its bank's word (or its word of the line
       slice), and the result register at the pin edge is loaded.
   * - 6
     - writeback merge
     - The four partitions' lanes are ORed, sub-word results are extracted and the writeback
       register accumulates them.
   * - 7
     - writeback port
     - ``wb_valid`` is high.

A conflict-free shared load thus returns 7 cycles after it is accepted, against the limit of 8, and
each further conflict way adds one pass and one cycle. The compare stage computes the next entry's
pair bits in the cycle in which the head issues its last pass, or whenever the issue stage is
empty, so its single register always belongs to the instruction that issues next.

``req_ready`` comes straight from a register. It is 1 in cycle *t*\ +1 when the queue will hold at
most two entries after cycle *t*'s accept and retire, the block is out of reset, and no line
return was refused the issue slot in cycle *t* (see Line returns). With three entries the block
accepts one request a cycle (see Queue depths under Derivations).


Issue stage
===========

The issue stage owns all flow control. It builds one pass (or one metadata-only pass, which carries
a beat but no partition work) a cycle and holds the next instruction while lanes remain.

Shared accesses
---------------

For shared loads, stores and atomics the stage keeps the pending set *P* of the current lane group,
which starts as the instruction's mask for that group. Each cycle it evaluates the banks' loop on
the matrix's pair bits::

   leader[i] = P[i] and no k < i has P[k] and slot_eq[k][i]
   retire[i] = P[i] and some j <= i has leader[j] and slot_eq[j][i] and row_eq[j][i]   (loads, stores)
   retire[i] = leader[i]                                                             (atomics)
   next P    = P and not retire
   last      = (next P == 0)

The pass carries the hit bits *P* (the pending set, not the retired lanes), and each bank recomputes
its leader and matches from them. After a last pass each bank asserts that it has no unmatched
pending lane left.

As an example, let lanes 0 to 3 all hit bank 5, with lanes 0 and 2 on row 2 and lanes 1 and 3 on
row 7, and let the other lanes hit other banks. In the first pass lane 0 leads bank 5, lanes 0 and
2 retire together with all lanes of the other banks, and lanes 1 and 3 stay pending. In the
second pass lane 1 leads and lanes 1 and 3 retire. The load takes two passes and returns in 8
cycles.

Stores from several lanes to one word are merged in one pass. The matrix clears lane *i*'s byte
enable *k* when a higher lane of the mask writes the same word with byte *k* enabled, and each bank
writes the AND-OR of all matched lanes' bytes under the cleared enables, so the highest lane wins
each byte. Atomic lanes on one word are served one a pass, lowest lane first.

Read-modify-write spacing
-------------------------

The SRAMs are single-port without a write mask. An atomic pass and a sub-word shared store pass
(byte or half-word) therefore read in cycle 4 and write at the end of cycle 5, and the issue stage
keeps a one-cycle busy flag so that the next cycle carries no SRAM pass (load, store or atomic). An
alignment pass or a metadata-only pass may take that cycle, and so may a line return when the head
instruction has not started yet. Full-word stores and loads run one pass a cycle.

Global accesses
---------------

For global loads and stores the leader is the lowest pending lane, and the group holds all pending
lanes with the leader's line (``line_eq``). One group is issued a cycle.

A load group needs a free pending-table entry, one credit and a free request-queue entry. It
allocates the pending entry, whose index becomes ``l1req_id``, and writes the lane scatter map (for
each lane a valid bit, the word slot ``addr[6:2]`` and the byte offset ``addr[1:0]``) and the
register-array entry (warp, register, size, sign). It reserves one credit and allocates a
request-queue entry with its descriptor (load, id, the leader's line and sector mask ``4'b1111``).
The touched sectors are computed as well, for the second ECO.

A store group needs a free request-queue entry and, in the base revision, at least one credit. It
allocates the entry with its descriptor (store, id 0, line, and the OR of the group's sectors
``addr[6:5]``, decoded) and sends an alignment pass whose hit bits are the group. The aligned data
and byte enables come back from the partitions four cycles later and fill that entry's data slot.

Request queue
-------------

All line requests go through one in-order queue of six entries, a narrow descriptor for each
entry and a 1,152-bit data slot for stores. Because entries are allocated at issue, the count of
entries in flight is exact, and the issue stage starts a group only while a free entry exists. An
entry is freed when it moves into the L1 output register, and a store entry may move only once its
data slot is filled. ``l1req_ready`` drives the output register's clock-gate enable directly,
because a valid/ready sender must know in the same cycle whether its request was taken::

   load_output = head_ready and (not l1req_valid or l1req_ready)

Writeback credits
-----------------

A 7-bit counter holds the available credits. Each ``wb_credit`` pulse is registered once and then
added, and one credit is subtracted for each beat reserved at issue. A shared load, an atomic, a
configuration read and an empty-mask global load reserve at their first pass, and a global load
reserves one for each line group. Which operations wait for credits is given in *Appledore-LSU
interface*, section Ordering and shared resources. The counter saturates at 127.

Line returns
------------

A line response is taken into a three-entry response buffer, which takes one response a cycle (see
Queue depths under Derivations). The pending table is read with the id
of the entry that will be the buffer's head in the next cycle, so the scatter map is ready when the
return may issue.

A line-return pass takes the issue slot in any cycle in which the head instruction issues no
partition pass and no metadata-only beat, that is, when the head cannot issue or issues a global
load group, and never inside a partly issued shared instruction. A configuration write, a
reserved operation and an empty-mask store or operand send nothing to the partitions but keep the
slot in their issue cycle. The head keeps priority, so an
accepted conflict-free shared load is never delayed by a return and keeps its latency of 7 cycles
(8 at 16 lanes a pass, see Lanes per pass).
``req_ready`` is held low in the cycle after a return was offered and refused the slot, so the
accepted instructions drain. The wait is bounded by the remaining passes of at most three accepted
instructions (at most 189 cycles, 71 seen in the bench's random runs).

Returns are needed while instructions wait, because a global load with more lines than there are
credits waits for credits that only its returns can free. Since a load group sends nothing to the
partitions, a return can share its cycle, and coalesced global loads run at one line a cycle. The
bench's ``workload`` run measures ``coalesced_global_loads_per_cycle`` at 1.0, against 0.38 under
the earlier rule that held ``req_ready`` low while any response was buffered (*Appledore-LSU design
review*, finding R3).

A line-return pass carries the entry's valid lanes as hit bits (for partition *p* only the lanes
whose slot is in that partition), the bank ``slot[2:0]`` of each lane and the line slices
(partition *p* gets ``l1rsp_data[256p +: 256]``). Its beat takes warp, register, size and sign from
the register array and the lanes from the entry, and the return frees the entry. A response whose
id is not outstanding is taken, dropped and flagged in the status register.

Writeback
---------

One writeback register accumulates lanes over the passes of one instruction. The first pass of a
beat replaces its contents and later passes OR into it, and ``wb_valid`` is high in the cycle after
the last pass of a beat has merged. Each line return is a separate beat. A configuration read and a
load or atomic with an empty mask go through the pipeline as metadata-only passes, which carry a
beat without partition work.


Partition
=========

The partition holds the pass register at its pin edge, the compare register for compare-and-swap
(32 lanes at both settings of ``LANES_PER_PASS``, written by lane number), eight banks, the return
crossbar, and the result register at its pin edge. Each bank contains a pending register, the
conflict loop, the lane select for address and data, a 32-bit atomic unit and its two SRAMs. The
return crossbar lets each lane select one of 8 words, taken from the SRAMs or from the line slice.
All inputs go straight into registers and all outputs come from registers.

.. list-table:: Partition ports (L = ``LANES_PER_PASS``)
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - ``rst_n`` is the top's second reset stage
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (``scan_out`` is tied low in RTL)
   * - ``pass_valid``
     - in
     - 1
     - a pass is present
   * - ``pass_kind``
     - in
     - 3
     - pass kind, see below
   * - ``pass_atomic``
     - in
     - 4
     - 0 add, 1 smin, 2 smax, 3 umin, 4 umax, 5 and, 6 or, 7 xor, 8 exch, 9 cas
   * - ``pass_group``
     - in
     - 1
     - lane group index (0 when L = 32)
   * - ``pass_hit``
     - in
     - L
     - pending lanes of this partition, decoded in the top
   * - ``pass_bank``
     - in
     - 3L
     - bank in the partition (``addr[4:2]``, or ``slot[2:0]`` for alignment and line return)
   * - ``pass_row``
     - in
     - 9L
     - ``addr[15:7]``
   * - ``pass_byte_en``
     - in
     - 4L
     - cleared byte enables for stores and alignment, all ones for other kinds
   * - ``pass_data``
     - in
     - 32L
     - store data (a byte or half-word repeated across the word, the byte enables pick the
       bytes), atomic operands, swap values or compare values
   * - ``pass_line``
     - in
     - 256
     - the partition's 8 words of a returning line
   * - ``rsp_lane_valid``
     - out
     - L
     - the lane returns a value this pass
   * - ``rsp_lane_data``
     - out
     - 32L
     - the whole word (loads, line returns) or the old value (atomics), zero where not valid
   * - ``rsp_slice_data``
     - out
     - 256
     - alignment result, word *b* is the AND-OR of the hit lanes of bank *b* under their enables
   * - ``rsp_slice_byte_en``
     - out
     - 32
     - alignment byte enables, bank *b* at ``[4b +: 4]``

.. list-table:: Pass kinds
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Kind
     - Bank action
   * - 0
     - LOAD
     - All matched lanes return the word.
   * - 1
     - STORE
     - Full-word write of the merged matched lanes.
   * - 2
     - STORE_RMW
     - Sub-word store. The old word is read and merged with the matched lanes' bytes.
   * - 3
     - ATOMIC
     - The leader's old word is read, the new value is written in the next cycle and the old value
       returns. For compare-and-swap the swap value is written only if the old word equals the
       compare register's entry for that lane.
   * - 4
     - CAS_OPERAND
     - Each hit slot writes its data into the compare register at lane group × L + slot. No SRAM
       access. The top sets an operand lane's hit bit in all four partitions, so the partition of
       each CAS lane's own address holds that lane's compare value.
   * - 5
     - ALIGN
     - Each bank builds its word slot from the hit lanes. No SRAM access.
   * - 6
     - LINE_RETURN
     - Each hit lane picks its word of the line slice. No SRAM access.
   * - 7
     - reserved
     - No effect.

The top sends the same bank, row, byte-enable and data bits to all four partitions from one
broadcast register with a fan-out of four, and only the hit bits and the line slice differ. Inside
the partition the pass register is loaded at the end of cycle 3, the bank step drives the SRAM in
cycle 4, and the SRAM data, crossbar, atomic result and read-modify-write data follow in cycle 5.
The result register is loaded at the end of cycle 5 for all kinds. The top therefore sees all
results three cycles after the broadcast register. For an alignment pass the slice is computed in
cycle 4 and registered once, and for a line return the slice is delayed by one register.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 16 14 14

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
     - Power (mW)
   * - shared-memory banks, two a bank
     - ``fakeram7_256x32``, single port, pins on M4 along one long edge
     - 64
     - 8.36 × 42.0
     - ``bank_sram``
     - 1.5 each
   * - pending table
     - ``fakeregfile_64x64``, one read and one write port
     - 4
     - 8.36 × 28.0
     - ``pending_sram``
     - 2 each

Bank *b* holds rows 0 to 255 in its first SRAM and rows 256 to 511 in its second, and row bit 8
(address bit 15) selects between them. The 64 bank SRAMs hold 64 KB. The SRAM's read data is
registered at the edge that samples its enable, and a write replaces the whole word.

A pending-table entry is 256 bits, for each lane a valid bit, its 5-bit word slot and its 2-bit
byte offset, spread over the four register files. The warp, register, size and sign of each entry
sit in a 64-entry register array beside them. The kit ships no usable model for the register file,
so the project writes one. It reads synchronously, writes at the rising edge, and a read of an
address written at the same edge returns the old data.

Both macros have only a typical timing view. They carry a 10% derate, and the figures that rest
on them (their timing, their power and the IR drop) are estimates. Their inputs need about 50 ps of
hold at every corner.


Floorplan
=========

Partition floorplan
-------------------

The partition is a 2:1 rectangle, twice as tall as wide, at 55% utilization (cells and macros over
the core). In its base orientation all signal pins sit on the west long edge, on M4 and M6,
grouped by lane, and reset is one of them. Clock and scan sit on the south short edge within 20 um
of the west corner. From west to east the partition holds the pin-edge registers, the crossbar and
bank logic, and the SRAM columns along the east edge with their pins facing west. Four columns of
four SRAMs fit the height, each bank's two SRAMs are adjacent, and each column has a routing
channel in front of its pins. The partition routes on M1 to M6. The outline is 110.16 × 220.32 um
(see Derivations).

The routed partition (run 5) meets its figures as follows. Setup and hold are the flow's own
report after extraction.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Routed
     - Target
   * - standard cells, taps included, without fill
     - 56,557
     -
   * - utilization
     - 55%
     - 55%
   * - SLVT share
     - 6.6%
     - at most 28%
   * - worst setup slack
     - +11.2 ps
     - at least 0
   * - worst hold slack
     - +3.9 ps
     - at least 0
   * - clock network delay from the partition's clock pin
     - about 240 to 250 ps
     - at most 260 ps

Top floorplan
-------------

The die is near-square, with an aspect ratio of at most 1.25. The left column holds
``u_partition_0`` (south) and ``u_partition_1`` (north), both mirrored about the Y axis (MY) so that
their pins face east. The right column holds ``u_partition_2`` (north) and ``u_partition_3`` (south)
in R0. The spine between the columns holds the top's logic and SRAMs, and its width is set by its
tracks. Channels between partitions, between a partition and the spine and between a partition and
the die edge are at most 12 um wide. The top routes on M1 to M7, and M8 and M9 carry power.

Request and writeback pins sit on the spine's south edge, grouped by lane, with clock, reset and
scan at its centre. The L1 pins sit on the spine's north edge. From south to north the spine holds
the input queue and writeback register, the matrix and issue logic, the broadcast register at the
die's midline, the pending-table SRAMs, and the L1 request and response registers next to the L1
pins.


Clocking
========

There is one clock. The top's clock pin is at the centre of the south edge, and its tree runs up
the spine, feeds the top's registers and SRAMs, and branches to each partition's clock pin. Because
the neighbouring register file and issue pipe share the tree unbalanced, insertion from the block's
clock pin to any flop or SRAM pin must stay within 650 ps through both levels.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - Limit
   * - top clock pin to a partition's clock pin
     - 300 ps
   * - partition clock pin to its leaves
     - 260 ps
   * - skew over both levels, measured flat
     - 120 ps
   * - spread of each port's registers about their mean arrival
     - ±30 ps

The top's own leaves are delayed to meet the partitions' leaves. SRAM clock pins are taken off the
macro tree and hung on the register tree. The port registers are kept close to their mean arrival to
bound hold delay. The minimum input delay is zero, and a port register clocked after that mean needs
as much hold delay as it is late. Clock gates are the kit's ICG behind the wrapper ``clock_gate``,
with their test enable on ``scan_en``. The wide registers that hold (input queue entries, the
broadcast register's payload, request-queue data slots, the L1 output register and the response
buffer) are clocked through these gates, so a stall drives a few dozen gate enables rather than
thousands of flop enables.


Reset
=====

``rst_n`` is registered at the south edge (stage 1), again in the spine (stage 2), and once more at
each partition's pin edge (stage 3). Datapath registers have no reset. All reset flops are
synchronous because the kit's scan flop has no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Registers
   * - pin
     - ``req_ready``, ``l1rsp_ready``, ``wb_valid`` and ``l1req_valid``, cleared in the cycle after
       the pin is sampled low
   * - 1
     - credit counter, input queue state, writeback control
   * - 2
     - compare and issue control, pending table, request queue, response buffer, configuration
       registers, pass metadata pipeline
   * - 3
     - partition control (pass valid pipeline, bank state)

Because the handshake registers take the pin directly, no transfer is accepted or offered while the
logic behind a port is in reset. ``req_ready`` and ``l1rsp_ready`` rise only when the pin and both
top stages are high. The minimum reset length is 3 cycles of ``rst_n`` sampled low, so that at one
edge all three stages are in reset together. The credit counter leaves reset with stage 1, and a
``wb_credit`` pulse counts from the edge after the first edge that samples ``rst_n`` high
(*Appledore-LSU interface*, section Reset). With one clock and one reset, no part of the block is
reset alone and no transfer crosses between clocks.


Scan
====

The block has full scan with mux-D flops. The kit's scan flop has only an inverted output, so the
chains invert at each flop. Each level has 8 chains. Each of the top's 8 chains runs through the
top's segment and then through the chain of the same index in ``u_partition_0`` to
``u_partition_3``, in that order, to ``scan_out``. A lockup latch, transparent while the clock is
low, sits in the top wherever a chain crosses into another tree (before each partition's scan
input). Chains are inserted after synthesis, and the RTL ties ``scan_out`` low.

In shift mode ``scan_en`` is held at 1 by case analysis, which also opens the clock gates, and the
functional ports are constrained to the 10 ns clock. ``scan_en`` drives thousands of scan enables
and needs a separate buffer tree. From the synthesized flop counts (see Cell breakdown) a partition
chain holds about 650 flops and a top segment about 3,100. A full chain is therefore about 5,700
flops, and one load takes about 57 us at 100 MHz.


Power
=====

Each partition has M1 rails with M2 followers, M5 and M6 straps, and its supply pins on the M6
straps. The top has the same low layers in the spine and an M8 and M9 mesh over the whole die,
which reaches the partitions' M6 pins through via stacks. The grid crosses the supply pins of each
SRAM. The top is fed at modelled bump points on M9, at most 50 um apart for each rail.

Static IR drop must stay within 3% of the supply on each rail. The drops of the two levels add, so
the limit is split as 2% in the top (from the bumps to the partitions' pins and the spine's cells)
and 1% inside each partition. The SRAM estimates are 24 mW for the 16 SRAMs of a partition and
8 mW for the pending table, 104 mW in all. The logic power is to be measured from the workload's
activity.


Timing plan
===========

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF, with 5% OCV, 30 ps setup
uncertainty and 8 ps hold uncertainty, in both modes. The SRAMs add their 10% derate. Synthesis maps
to LVT and RVT and repair may use SLVT, because at most 28% of the cells at each level may be SLVT.

Two paths set the clock. The bank loop is a find-first over 32 lanes, a 32-to-1 row select, 32 row
compares and the clear. The issue stage is the shadow loop, the line leader and group select, and
the credit check. Both must close at placement with scan flops, clock gates, OCV and uncertainty
included.

Partition ports are registered on both sides. The partition's boundary delays are derived from the
planned flat clock arrivals rather than from a fixed share of the period, because the partition's
internal tree latency would eat into a fixed share. Its clock pin gets the planned arrival at that
pin as source latency (at most 300 ps by the tree budget), and each boundary delay counts from the
planned arrival at the top's register at the other end (about 560 ps, balanced with the partitions'
leaves). For the broadcast register feeding a pass register, this leaves the whole period less
setup, uncertainty and the OCV on the clock path that the two registers do not share. Once the tree
is built the arrivals are taken from it. Flat timing across both levels is the judge.

The partition's minimum input delay is the one figure that counts from a register leaf instead of
the clock pin. The top's tree delays its broadcast registers to meet the latency of the
partition's timing view, so they are clocked with the partition's own leaves at every corner,
while the tree from the partition's pin to those leaves takes about 140 ps at the fast corner and
210 ps at the slow one. A fixed figure from the pin must hold at the fast corner and is then
about 70 ps short at the slow one, where it bought about 1,600 hold buffers in each partition.
In flat timing at the fast corner (run 17), the earliest broadcast register is clocked 234.6 ps
after the block's clock pin and the latest of the partition's ungated leaves 234.1 ps after it,
and data reaches the partition's pins at least 35.7 ps of clock-to-output and 12 ps of wire
later. The constraint therefore counts from the clock at one ungated leaf (``leader_q[0]`` of
bank 0) and takes 20 ps, a little over half of that clock-to-output. Synthesis has no tree to
count from and keeps the fixed 200 ps. Flat timing of run 19 reads +83.9 ps of hold into the
partitions at the fast corner in both modes.

The layout tool applies that reference to the minimum delay alone. The sign-off's timer applies it
to the maximum delay of the same inputs as well, and so times them 620 ps after the leaf rather
than after the pin, about 245 ps later at the slow corner. Sign-off is therefore the stricter of
the two, and the partition meets it (run 20). Stating the maximum from the same leaf (360 ps, the
clock-to-output and wire of the plan) would make both tools read one figure; it changes the
layout after the tree and waits for the next rebuild.


Derivations
===========

Partition outline
-----------------

The outline must hold the 16 SRAMs and the cells at 55% utilization. The core was sized from the
synthesized cell area of run 1 (5,222 um²) and the 16 SRAMs. Each of the 5,224 flops grows by
0.073 um² when it is swapped for a scan flop::

   cells    5,222 + 5,224 × 0.073 um²            =  5,603 um²
   SRAMs    16 × 8.36 um × 42.0 um               =  5,618 um²
   core     (5,603 + 5,618) / 0.55               = 20,402 um²

A 2:1 die with 1.08 um margins, on whole sites and rows, comes to 102.6 × 205.2 um, whose core of
100.4 × 203.0 um holds 20,393 um². The core height fits a column of four SRAMs of 42.0 um
(168 um) with room for their gaps, and the four columns take 4 × 8.36 = 33.4 um of the width
plus their channels. A first estimate from the requirements' 58,000 cells gave 116 × 232 um.

That die placed at 59% and, once the clock tree and timing repair had added their cells, came to
62% and overflowed in global route across the middle of the crossbar. The core is therefore sized
from the routed cell area instead: about 12,900 um² of cells and SRAMs at 55% needs 23,400 um²,
which gives a die of 110.16 × 220.32 um. The routed partition (run 5) sits at 55%.

Pin tracks
----------

The partition's west edge carries 1,834 input and 1,344 output bits plus reset, 3,179 pins. Along
205.2 um, M4 at a 48 nm pitch offers 4,275 tracks and M6 at 64 nm offers 3,206, 7,481 in all. The
pins take 42% of them. The spine meets each partition over the same 205.2 um on the same horizontal
layers, and the same share holds there.

Spine width
-----------

The vertical layers of the top are M3 (36 nm), M5 (48 nm) and M7 (64 nm), which offer 27.8 + 20.8 +
15.6 = 64.2 tracks per um. We plan to fill 60% of them, 38.5 tracks per um. The signals that cross
the die's midline inside the spine are these.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Signals
     - Bits
   * - lane results of the north partitions to the writeback merge, 2 × 1,056
     - 2,112
   * - alignment slices of the south partitions to the request queue, 2 × 288
     - 576
   * - line slices of the south partitions from the response buffer, 2 × 256
     - 512
   * - pending-table allocation and free entry
     - 281
   * - line return to the issue stage
     - 277
   * - request-queue allocation
     - 46
   * - reset, scan and status
     - about 20
   * - total
     - 3,824

We round this to 4,000, which needs 4,000 / 38.5 = 104 um. The south edge carries the request and
writeback ports with clock, reset and scan, 3,450 pins, which need 3,450 / 38.5 = 90 um. We plan
150 um, which leaves room for the top's cells at low density and for the ECOs, and we check it with
the global router. With the partition's outline the die is at most 12 + 110.16 + 12 + 150 + 12 +
110.16 + 12 = 418 um wide and 12 + 220.32 + 12 + 220.32 + 12 = 477 um tall. The placed top of run 4,
on the first partition outline, was 385.45 × 425.52 um; on the routed partition (run 6) it is
400.57 × 455.76 um, an aspect ratio of 1.14.

Queue depths
------------

The input queue holds an entry from its accept (end of cycle 0) through compare (cycle 1) and issue
(cycle 2). At one request a cycle two entries are therefore busy. Because ``req_ready`` is
registered, it is decided a cycle ahead without knowing whether the head retires, and one more
request can arrive blindly. That gives 2 + 1 = 3 entries. With two entries, registered ready could
only be high when at most one entry was busy, and the block would accept one request every other
cycle.

A store entry of the request queue is allocated at issue (cycle 2), receives its aligned data in
cycle 6 and moves into the L1 output register at the end of cycle 7 at the earliest. It is busy for
cycles 3 to 7. The issue stage sees the freed entry one cycle later. One line a cycle therefore
needs 5 + 1 = 6 entries.

A response taken at the end of cycle *t* is looked up in the pending table in cycle *t*\ +1 and
offered as a line return from cycle *t*\ +2, so each entry of the response buffer is held for at
least two cycles. Because ``l1rsp_ready`` is registered from the next cycle's occupancy, one more
response can arrive blindly. One response a cycle therefore needs 2 + 1 = 3 entries, and with two
the buffer would take only two responses every three cycles. The pending table has 64 entries, one
for each value of the 6-bit id.

Latency
-------

From the pipeline table, accept (0), compare (1), issue (2), partition pass register (3), bank and
SRAM (4), SRAM data and result register (5), merge (6) and ``wb_valid`` (7) give 7 cycles against
the limit of 8. An instruction with *n* conflict ways takes *n* passes and returns after 6 + *n*
cycles, against 7 + *n*.

Clock budget
------------

The two tree budgets add to 300 + 260 = 560 ps, and with the 5% derate 560 × 1.05 = 588 ps. That
leaves 650 − 588 = 62 ps of margin to the insertion limit.

IR drop split
-------------

The top's share carries the whole block's current from the bumps through the M9 and M8 mesh and the
via stacks to the partitions' M6 pins, and with bumps at most 50 um apart no point is more than
about 35 um from a bump. The partition's share carries only its current over its straps and
rails. We give the top 2% and each partition 1%, and 2% + 1% = 3%. Both drops are estimates as long
as the SRAM power is.


Cell breakdown
==============

Flops are counted from the register widths. Other logic was planned at about 0.75 cells a bit for
each input of a one-hot AND-OR select, 1.4 cells a bit for an equality compare and 600 cells for a
32-bit atomic unit. Clock-tree, hold and repair buffers are not counted. The requirements estimate
58,000 cells a partition and 38,000 in the top. The first synthesis (run 1) puts the partition
lower and the top more than twice as high, mainly because of the 496-pair matrix and the wide
queues. Its unit figures were synthesized one unit at a time and add up to a little more than the
flat netlists in the total rows.

.. list-table:: Partition, one copy
   :header-rows: 1
   :widths: 30 40 15 15

   * - Unit
     - Contents
     - Planned cells
     - First synthesis
   * - pin-edge, compare and result registers
     - pass register of 1,834 flops and the 256-flop line delay, compare register of 1,024 flops
       with lane-number write enables, 1,632 result and slice flops, control and clock gates
     - 6,900
     - 10,519
   * - bank slices (``bank_slice``), eight
     - pending register, conflict loop, lane select, write merge, about 80 flops each
     - 21,600
     - 19,355
   * - atomic units (``atomic_unit``), eight
     - 32-bit add, compare and logic
     - 4,800
     - 3,899
   * - return crossbar (``return_crossbar``)
     - 32 lanes × 32 bits, one of 8 words, line slice select
     - 6,800
     - 4,769
   * - SRAM wrappers (``bank_sram``), sixteen
     -
     -
     - 598
   * - total
     - 5,224 flops synthesized
     - 40,100
     - 36,704

.. list-table:: Top, without the partitions
   :header-rows: 1
   :widths: 30 40 15 15

   * - Unit
     - Contents
     - Planned cells
     - First synthesis
   * - input queue (``input_queue``)
     - 3 × 2,357 flops, read ports for compare and issue
     - 15,300
     - 14,790
   * - address matrix (``address_matrix``)
     - 496 pairs of 38-bit equality, 1,616 flops
     - 31,800
     - 31,626
   * - issue stage (``issue_stage``) and broadcast register
     - shadow loop, line grouping, store data repeat, credits, 2,817 broadcast flops
     - 10,400
     - 10,339
   * - configuration registers (``config_registers``)
     - 133 flops and four counters
     - 700
     - 678
   * - pending table (``pending_table``), without SRAMs
     - register array of 64 × 17 flops, free list
     - 2,200
     - 4,817
   * - request queue (``request_queue``)
     - 6 descriptors and data slots, L1 output register, 8,373 flops
     - 13,900
     - 14,904
   * - response buffer (``response_buffer``)
     - 3 × 1,030 flops
     - 3,600
     - 3,134
   * - writeback merge (``writeback_merge``)
     - metadata delay, OR of four, sub-word extraction, 1,431 flops
     - 6,700
     - 6,626
   * - reset stages and clock gates
     -
     - 100
     - in the flat netlist only
   * - total
     - 24,667 flops synthesized
     - 84,700
     - 81,220

The units are in cells as the synthesis reports them. The first synthesis had a response buffer of
two entries, and its figures and the top's flop total are for that; the third entry adds 1,030
flops. Four partitions and the top came to
4 × 36,704 + 81,220 = 228,036 cells in the first synthesis against about 270,000 in the
requirements, which is an estimate. ``LANES_PER_PASS`` stays at 32, its top value, because a
setting of 16 only removes cells (about 40%) and takes the block further from that figure (run 1).
No logic is padded and no function is cut to reach it.

Measured size
-------------

The routed layouts are larger than the netlists, because the clock tree, timing repair, hold
repair and the port buffers add cells that synthesis does not count. The table counts standard
cells without fill, decap, taps and row ends, by the classes of ``make records``, on the final
layouts of run 28.

.. list-table:: Cells of the routed levels
   :header-rows: 1

   * - Class
     - Partition, one copy
     - Top, without the partitions
   * - logic, with logic rebuilt by setup repair
     - 31,681
     - 55,298
   * - registers
     - 5,224
     - 25,701
   * - clock gates
     - 36
     - 44
   * - clock-tree buffers and inverters
     - 389
     - 1,214
   * - repair buffers and inverters
     - 9,703
     - 45,594
   * - hold and delay cells
     - 2,581
     - 11,418
   * - port buffers
     - 3,195
     - 4,206
   * - tie cells and lockup latches
     - 0
     - 292
   * - total
     - 52,809
     - 143,767
   * - synthesized
     - 36,614
     - 83,750

The block holds 4 × 52,809 + 143,767 = 354,003 standard cells and 68 SRAMs. At the top, most of
the growth is rebuffering for setup and slew on the spine's long wires, where the broadcast and
the return buses cross from the centre to the partitions' pins; hold cells follow the scan chains
and the request port's data into the input queue. The run record of run 19 gives the cells before
and after the fixes that took the top from 160,287 to 140,622 cells.


Lanes per pass
==============

``LANES_PER_PASS`` sets how many lanes one pass carries, 32 as planned or 16. At 16 the 32 lanes
form two lane groups (lanes 0 to 15, then 16 to 31), issued one after the other, and each group runs
a separate conflict loop. A lane group with no active lane takes no pass. A conflict-free access
then takes two passes, so the
block reaches one warp access every two cycles and misses the throughput target. The setting 16 is
simulated but not signed off. The requirements expect it to save about 40% of the cells, mostly in
the partitions' lane datapaths, the crossbar and the broadcast register.

The compare register keeps 32 lanes at both settings and is written by lane number (group × 16 +
slot). A compare-and-swap therefore finds each lane's compare value wherever its operand beat's
passes fell. A shared instruction still returns one beat, accumulated over both groups. A global
load groups its lines over all 32 lanes and sends one request a line. A global store groups each
lane group on its own, so a line touched by both groups gives two store requests in lane order.
The matrix clears byte enables over the whole mask, so a byte that both groups write goes out with
the later group alone. A store lane whose byte enables are all cleared is left out of its pass, so
a pass never writes a word that the later group writes whole, and a reset between the two groups'
passes leaves each word with its old value or the store's. A store lane whose byte enables are all
cleared also joins no line group, so a line whose bytes the later group all writes again gets no
request and no cycle from the first group. A
line return with lanes in both groups takes two back-to-back passes, and its beat is not split.
A return whose lanes sit in one group takes one pass, and a two-pass return frees its
response-buffer entry at its second pass. A global load's line group can issue in the cycle of that
second pass, since it sends nothing to the partitions. A two-pass return does not start in a cycle
after which the head can issue, because its second pass would delay the head. That is a cycle in
which a newly compared instruction other than a global load with active lanes will hold the slot
next, or in which the compared head waits only for that one cycle: the free cycle after a
read-modify-write pass, or a credit whose pulse is added at the end of the cycle. The head
therefore keeps priority at this setting too, and global loads issue one line group a cycle while
two-pass returns flow. A refusal for a waiting head is followed by the head's issue in the next
cycle, so a refused return still gets the slot within the wait given under Line returns.

Each lane group takes one pass for each conflict way among its own lanes, and a shared load sent
into an idle issue stage returns 6 + *p* cycles after its accept for *p* passes, 8 cycles without
conflicts when both groups have lanes. For example, two lanes of each group on the same two words
of one bank take four passes and return after 10 cycles.


Protocol models
===============

The L1 line protocol and the issue stage that reads and later writes its state are model-checked in
Murphi at the smallest size at which requests collide. What each model holds and leaves out, and
the rules it settles, are in *Appledore-LSU protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Model
     - Scope
     - Result
   * - the L1 protocol model
     - ids and pending-table ownership, out-of-order responses, credits, reset. An unknown or
       repeated id is treated as an L1 error, so the drop path is covered by the bench's
       ``config`` run only.
     - pass, 83,794 states
   * - the issue pipeline model
     - cycle by cycle with its tables, a global load with more lines than credits, an L1 that
       refuses requests until its responses are taken, line-return priority, reset in mid-traffic
     - pass, 3,293,685 states in 258 s at 2 threads


ECO readiness
=============

Two functional changes are planned after the netlist is frozen. Each is a script on the routed top
database that touches only the top's logic, adds or moves at most 200 cells, and leaves the
partitions, the macro placement and the clock tree as they are. New flops join an existing clock
leaf and are stitched into an existing scan chain by the script. The spine's low cell density
leaves room to place and route them next to the logic they change.

The first ECO is for a register file with two fewer buffer entries. It will change the credit check
in the issue stage so that an operation that reserves a beat waits while fewer than three credits
are available, counting beats already reserved. This applies to loads, atomics and configuration
reads alike, and to each line group of a global load, because a configuration read fills a
register-file entry like any load. Stores will not wait for credits. The change is a 7-bit
compare and a select, well under the limit. Its test plan runs the bench on the patched RTL with
the register file model at three credits and checks that a shared load, an atomic and a
configuration read each wait with two credits and issue on the third pulse, that stores issue with
none, and that a global load over 32 lines completes with three. The patched netlist is proven
equivalent to the patched RTL.

The second ECO will make bit 0 of the control register (``LOAD_SECTOR``) writable. When it is set,
line loads will carry the touched-sector mask in ``l1req_sector`` instead of ``4'b1111``. The issue
stage already computes that mask, and the change is one flop and a 4-bit select.
