=======================
Appledore-LSU interface
=======================

Appledore-LSU takes warp memory instructions and configuration packets on one request port, returns
results as beats on a credit-paced writeback port, and reads and writes global memory one 128-byte
line at a time on a request and a response port to the L1. This document gives what is seen at
those ports and in the configuration registers, which is what the testbench checks. How the block
is built is in *Appledore-LSU specification*.


Ports
=====

Every output comes straight from a register. Lane *i* of a per-lane bus sits at
``[W*i +: W]`` for a field of *W* bits.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 1.05 GHz in function and 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (low in RTL simulation)
   * - ``req_valid``
     - in
     - 1
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - the block takes a request at this edge
   * - ``req_op``
     - in
     - 5
     - operation, see Operations
   * - ``req_size``
     - in
     - 2
     - access size, see Operations
   * - ``req_warp``
     - in
     - 6
     - warp tag, returned with the beat
   * - ``req_reg``
     - in
     - 8
     - destination register tag, returned with the beat
   * - ``req_mask``
     - in
     - 32
     - active lanes
   * - ``req_addr``
     - in
     - 1280
     - 40-bit address of each lane
   * - ``req_data``
     - in
     - 1024
     - 32-bit data of each lane (store data, atomic operand, swap or compare value, register value)
   * - ``wb_valid``
     - out
     - 1
     - a beat is present, for one cycle
   * - ``wb_warp``
     - out
     - 6
     - warp tag of the request
   * - ``wb_reg``
     - out
     - 8
     - register tag of the request
   * - ``wb_mask``
     - out
     - 32
     - lanes carried by this beat
   * - ``wb_data``
     - out
     - 1024
     - 32-bit result of each lane, zero for lanes not in ``wb_mask``
   * - ``wb_credit``
     - in
     - 1
     - one credit for each edge at which it is high
   * - ``l1req_valid``
     - out
     - 1
     - a line request is offered
   * - ``l1req_ready``
     - in
     - 1
     - the L1 takes the request at this edge
   * - ``l1req_op``
     - out
     - 1
     - 0 line load, 1 line store
   * - ``l1req_id``
     - out
     - 6
     - id of a load, 0 for a store
   * - ``l1req_line``
     - out
     - 33
     - line address, address bits 39:7
   * - ``l1req_sector``
     - out
     - 4
     - 32-byte sectors touched by a store, ``4'b1111`` for a load
   * - ``l1req_data``
     - out
     - 1024
     - store data, word slot *s* at ``[32*s +: 32]``, zero for a load
   * - ``l1req_byte_en``
     - out
     - 128
     - store byte enables, byte *b* of the line at bit *b*, zero for a load
   * - ``l1rsp_valid``
     - in
     - 1
     - a line response is offered
   * - ``l1rsp_ready``
     - out
     - 1
     - the block takes the response at this edge
   * - ``l1rsp_id``
     - in
     - 6
     - id of the load that the response answers
   * - ``l1rsp_data``
     - in
     - 1024
     - the whole line, word slot *s* at ``[32*s +: 32]``


Handshakes
==========

A valid/ready transfer happens at a rising edge of ``clk`` at which both signals are 1. Outputs
other than the valid bits carry meaning only while their valid is 1.

Request
   The block places no rule on ``req_valid`` or the payload between transfers. ``req_ready`` is 1
   in a cycle when the input queue will have a free entry after the previous cycle and the block is
   out of reset. It is also held low in the cycle after a line return was refused the issue slot,
   so that a buffered response is never held back for long (*Appledore-LSU specification*, section
   Line returns). Full-word shared loads and stores without conflicts are accepted at one a cycle
   while credits are available.

Writeback
   A beat is one cycle with ``wb_valid`` high. There is no ready signal, and the register file must
   take every beat. The block starts with no credits, adds one at each edge at which ``wb_credit``
   is 1, and uses one for each beat it will send. The register file must therefore send one credit
   for each entry it frees and must not have more than 127 credits outstanding. Beats can follow
   each other in consecutive cycles.

L1 request
   The block holds ``l1req_valid`` and all ``l1req_*`` fields unchanged from the cycle in which
   ``l1req_valid`` rises until the request is taken. The L1 may drive ``l1req_ready`` in any
   pattern.

L1 response
   The L1 must hold ``l1rsp_valid``, ``l1rsp_id`` and ``l1rsp_data`` unchanged until the response is
   taken. ``l1rsp_ready`` is 1 while the block's three-entry response buffer has room. Responses may
   come in any order, and stores get no response.


Operations
==========

.. list-table::
   :header-rows: 1
   :widths: 10 26 34 15 15

   * - ``req_op``
     - Name
     - Action
     - Beats
     - Credits
   * - ``5'h00``
     - ``LOAD_SHARED``
     - shared load, zero-extended
     - 1
     - 1
   * - ``5'h04``
     - ``LOAD_SHARED_SIGNED``
     - shared load, sign-extended
     - 1
     - 1
   * - ``5'h01``
     - ``STORE_SHARED``
     - shared store
     - 0
     - 0
   * - ``5'h02``
     - ``LOAD_GLOBAL``
     - global load, zero-extended
     - one a line
     - one a line
   * - ``5'h06``
     - ``LOAD_GLOBAL_SIGNED``
     - global load, sign-extended
     - one a line
     - one a line
   * - ``5'h03``
     - ``STORE_GLOBAL``
     - global store
     - 0
     - 0
   * - ``5'h08``
     - ``ATOMIC_ADD``
     - add
     - 1
     - 1
   * - ``5'h09``
     - ``ATOMIC_SMIN``
     - signed minimum
     - 1
     - 1
   * - ``5'h0A``
     - ``ATOMIC_SMAX``
     - signed maximum
     - 1
     - 1
   * - ``5'h0B``
     - ``ATOMIC_UMIN``
     - unsigned minimum
     - 1
     - 1
   * - ``5'h0C``
     - ``ATOMIC_UMAX``
     - unsigned maximum
     - 1
     - 1
   * - ``5'h0D``
     - ``ATOMIC_AND``
     - bitwise and
     - 1
     - 1
   * - ``5'h0E``
     - ``ATOMIC_OR``
     - bitwise or
     - 1
     - 1
   * - ``5'h0F``
     - ``ATOMIC_XOR``
     - bitwise exclusive or
     - 1
     - 1
   * - ``5'h10``
     - ``ATOMIC_EXCH``
     - exchange
     - 1
     - 1
   * - ``5'h11``
     - ``ATOMIC_CAS``
     - compare-and-swap, ``req_data`` holds the swap values
     - 1
     - 1
   * - ``5'h12``
     - ``CAS_OPERAND``
     - loads the compare values from ``req_data``, no memory access
     - 0
     - 0
   * - ``5'h18``
     - ``CONFIG_WRITE``
     - configuration register write
     - 0
     - 0
   * - ``5'h19``
     - ``CONFIG_READ``
     - configuration register read
     - 1
     - 1
   * - other
     - reserved
     - accepted and dropped, sets ``STATUS.BAD_OP``
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - ``req_size``
     - Size
     - Address bits ignored
   * - 0
     - byte
     - none
   * - 1
     - half-word
     - ``addr[0]``
   * - 2 or 3
     - word
     - ``addr[1:0]``

Atomics and compare-and-swap ignore ``req_size`` and always access a word. Store data of a byte or
half-word sits in the low bits of the lane's data (``data[7:0]`` or ``data[15:0]``).
A ``CAS_OPERAND`` ignores ``req_addr`` and ``req_size``.

.. list-table:: Results
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Lane value in ``wb_data``
   * - shared or global load
     - the addressed byte, half-word or word, right-aligned and zero- or sign-extended to 32 bits
   * - atomic, compare-and-swap
     - the memory word before this lane's update
   * - configuration read
     - lane 0 holds the register value and ``wb_mask`` is ``32'h1``

A compare-and-swap lane writes its swap value when the memory word equals its compare value and
leaves the word unchanged otherwise. An add wraps at 32 bits. A global load returns one beat for
each line it touches, and that beat carries the lanes of that line in ``wb_mask``.


Address map
===========

Shared operations use address bits 15:0, so the 64 KB shared memory repeats over the 40-bit space.
Consecutive words fall in consecutive banks.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Meaning
   * - bank
     - ``addr[6:2]``
     - one of 32 banks (partition ``addr[6:5]``, bank in partition ``addr[4:2]``)
   * - row
     - ``addr[15:7]``
     - word within the bank
   * - byte
     - ``addr[1:0]``
     - byte within the word
   * - ignored
     - ``addr[39:16]``
     -

For global operations, ``addr[39:7]`` is the line, ``addr[6:2]`` the word slot within the line,
``addr[6:5]`` the 32-byte sector and ``addr[1:0]`` the byte within the word.

Lanes that hit different words of one bank are served in separate passes, one more pass for each
further word. For example, 32 lanes reading consecutive words are served in one pass, and 32 lanes
reading with a stride of 128 bytes all hit one bank and take 32 passes.


Configuration registers
=======================

A ``CONFIG_WRITE`` or ``CONFIG_READ`` selects a register with lane 0's ``req_addr[6:2]``. A write
takes its value from lane 0's ``req_data``, and a read returns one beat with the value in lane 0.
Both ignore ``req_mask``, ``req_size`` and the other address bits. Writes to read-only registers
and to unused indices are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 16 42

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``ID``
     - read only
     - ``32'h4C53_5501``
     - identification
   * - 1
     - ``CONTROL``
     - read/write
     - 0
     - see below
   * - 2
     - ``STATUS``
     - write 1 to clear
     - 0
     - sticky error flags, see below
   * - 3
     - ``CREDITS``
     - read only
     - 0
     - available credits, zero-extended, read before the read reserves its own credit
   * - 4
     - ``INSTRUCTIONS``
     - read only
     - 0
     - non-configuration requests, counted at issue, reserved operations included
   * - 5
     - ``PASSES``
     - read only
     - 0
     - every partition pass, compare-and-swap operand, alignment and line-return passes included,
       but no metadata-only beat (a configuration read or an empty-mask load or atomic)
   * - 6
     - ``CONFLICT_PASSES``
     - read only
     - 0
     - shared passes after the first of their lane group (loads, stores, atomics)
   * - 7
     - ``LINE_REQUESTS``
     - read only
     - 0
     - line requests, counted when their request-queue entry is allocated
   * - 8 to 31
     - unused
     - read only
     - 0
     - read as 0

.. list-table:: ``CONTROL`` and ``STATUS`` fields
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bit
     - Field
   * - ``CONTROL``
     - 0
     - ``LOAD_SECTOR``, reserved for the load sector mask. It reads 0 and ignores writes in this
       revision.
   * - ``CONTROL``
     - 1
     - ``COUNT_ENABLE``, the four counters count while it is 1
   * - ``CONTROL``
     - 31:2
     - read as 0
   * - ``STATUS``
     - 0
     - ``UNEXPECTED_ID``, an L1 response arrived with an id that was not outstanding
   * - ``STATUS``
     - 1
     - ``BAD_OP``, a request with a reserved ``req_op`` was accepted
   * - ``STATUS``
     - 2
     - ``CAS_ORDER``, a compare-and-swap did not directly follow its operand beat
   * - ``STATUS``
     - 31:3
     - read as 0

The counters are 32 bits wide, wrap, and are cleared only by reset. An event counts when
``COUNT_ENABLE`` is 1 in the cycle in which it happens. When a ``STATUS`` bit is set and cleared in
the same cycle, the set wins.


Timing
======

Cycle 0 is the cycle of a request's transfer. A shared load without conflicts has ``wb_valid`` high
in cycle 7, and the limit is 8 cycles, plus one for each further conflict way. This holds when no
earlier request still has passes to issue in cycle 2 and a credit is available. Line returns never
delay it. Each pass of an earlier request that is still issuing adds a cycle, and the cycle
after an atomic or sub-word store pass carries no SRAM pass.

The block accepts one request a cycle and issues one pass a cycle. A shared instruction takes one
pass for each conflict way, atomics and sub-word stores take two cycles a pass, and a global
instruction takes one cycle for each line it touches. A line load's request is offered from cycle
4 at the earliest, and a line store's from cycle 8.


Reset
=====

Let the pin be sampled low at edges *A*, *A*\ +1 and so on, and let *B* be the first edge at which
``rst_n`` is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - minimum reset length
     - 3 consecutive edges with ``rst_n`` sampled low
   * - ``req_ready``, ``l1rsp_ready``, ``wb_valid``, ``l1req_valid``
     - 0 from the cycle after edge *A* until the block is out of reset
   * - first ``wb_credit`` that counts
     - sampled at edge *B*\ +1 (pulses at *B* or earlier are dropped)
   * - first request accepted
     - at edge *B*\ +3 (``req_ready`` rises after edge *B*\ +2)
   * - state after reset
     - no credits, empty queues, all ids free, registers at their reset values, counting off

The shared memory keeps its contents over a reset, except that a store or atomic in flight when
reset is asserted may or may not complete. Requests accepted at or before edge *A* get no beat and
no line request after the reset. The compare values of compare-and-swap are not reset. The register
file and the L1 must be reset with the block, so no credit or L1 response from before the reset
arrives after it. With one clock and one reset, no part of the block is reset alone.


Ordering and shared resources
=============================

Requests are executed in the order in which they are accepted, and a later request sees the shared
memory writes of all earlier ones. The table gives the outcome wherever requests meet on one
address or resource, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - lanes of one shared store writing one word
     - The lanes are merged. Each byte takes the value of the highest lane in the mask that writes
       it, and bytes written by no lane keep their value. For example, a byte store with lane 0
       writing ``8'hAA`` to ``0x100`` and lane 1 writing ``8'hBB`` to ``0x101`` writes both bytes.
   * - lanes of one global store writing one line
     - One line request carries all of them, merged by the same rule. Lanes on different lines give
       one request a line, in the order of each line's lowest lane (at 16 lanes a pass, its lowest
       lane that writes a byte). At 16 lanes a pass
       (*Appledore-LSU specification*, section Lanes per pass) each lane group sends its own request
       for a line, in lane order, and takes its own cycle. A byte that both groups write goes out
       with the later group's request alone, so each request carries the bytes of its own group's
       lanes that no higher lane writes. A group whose bytes on a line are all written again by the
       later group sends no request for it, so no request is sent with no byte enabled.
   * - lanes of one load reading one word
     - All of them get the word from the same pass.
   * - lanes of one atomic or compare-and-swap on one word
     - The lanes are applied one at a time, lowest lane first, and each lane returns the value left
       by the lane before it. For example, with the word at 5, an add of 1 from lanes 0 and 3
       returns 5 to lane 0 and 6 to lane 3 and leaves 7. A compare-and-swap uses each lane's own
       compare value against the value that lane finds.
   * - shared store, then shared load of the same address
     - The load returns the stored data, for all sizes. The same holds for an atomic followed by
       a load, and a load followed by a store returns the old data.
   * - global store, then global load of one line
     - The store's line request is sent before the load's. The load returns the stored data if the
       L1 serves requests to one line in the order it takes them, which it must do.
   * - shared access and global access
     - They reach different memories and do not interact.
   * - line returns against shared passes
     - A line return writes no memory and does not split the passes of another instruction. Its beat
       may fall between any two other beats.
   * - order of beats
     - Beats of shared loads, atomics, configuration reads and empty global loads leave in request
       order. Beats of global loads leave in the order in which the L1's responses are taken, one a
       line, and may come before or after beats of later requests.
   * - configuration write against operations in flight
     - A write affects all requests accepted after it and no request accepted before it.
   * - configuration read against operations in flight
     - A read returns the state after all earlier requests have issued. ``CREDITS`` includes every
       ``wb_credit`` pulse sampled at or before the edge that ends the seventh cycle before the
       read's beat, and none sampled later. ``PASSES`` counts the passes of every line return whose
       beat came before the read's beat, and ``STATUS.UNEXPECTED_ID`` includes every response
       dropped before the read issued, five cycles before its beat.
   * - compare-and-swap pairing
     - An ``ATOMIC_CAS`` must be the very next accepted request after a ``CAS_OPERAND`` with the
       same ``req_warp``, and the operand's mask must cover the CAS's lanes. If the request accepted
       just before a CAS is anything else, the CAS still runs with the compare values held at the
       time and ``STATUS.CAS_ORDER`` is set. For example, operands from warps 1 and 2 followed by
       the CAS of warp 1 and then of warp 2 set the flag twice, and warp 1 compares against warp 2's
       values. The flag checks only that an operand of the same warp came directly before, not its
       mask. A CAS lane outside the operand's mask compares against the value last loaded for
       that lane, which is undefined after reset. A reset ends a pairing, so the first CAS after a
       reset sets the flag unless its operand was accepted after the reset.
   * - L1 response with an id that is not outstanding
     - The response is taken and dropped, with no beat and no change of credits, and
       ``STATUS.UNEXPECTED_ID`` is set. The response is checked and dropped in the cycle in which it
       would otherwise be offered as a line return, which is two cycles after its transfer or the
       cycle after the response ahead of it leaves the buffer, whichever is later. An id stops
       being outstanding when its response is taken into the buffer, and its pending entry is freed
       when the line return issues. A pending entry freed by a line return can be given to a new
       load from the next cycle. A second response for an id
       therefore counts as not outstanding, but once the id has been given to a new load the block
       cannot tell, so the L1 must not repeat a response.
   * - credits running out
     - In this revision every operation waits at issue while no credit is available, configuration
       writes and stores included, and a global load also waits before each line. Nothing is
       dropped. Requests behind it wait in the input queue, and ``req_ready`` falls when the queue
       is full. Line returns of earlier loads still go out.
   * - more than 127 credits
     - The counter stays at 127 and the extra credits are lost. This is a protocol error of the
       register file.
   * - empty ``req_mask``
     - A shared load, global load or atomic returns one beat with ``wb_mask`` zero and uses one
       credit, and a global load sends no line request. A store or ``CAS_OPERAND`` does nothing,
       though the operand still counts for the pairing rule. Neither issues a pass, and neither is
       counted in ``PASSES``. Configuration operations ignore the mask.
   * - reserved ``req_op``
     - The request is accepted, returns no beat, uses no credit and sets ``STATUS.BAD_OP`` in
       request order.

``STATUS.BAD_OP`` and ``STATUS.CAS_ORDER`` are set when the offending request issues, so in
request order, and a configuration read after it sees them. The counters ``INSTRUCTIONS``,
``CONFLICT_PASSES`` and ``LINE_REQUESTS`` and the shared passes counted in ``PASSES`` also follow
request order.
