=================================
Appledore-LSU integration notes
=================================

Appledore-LSU sits between the shader core's issue pipe and register file on its south side and
the L1 on its north side, one block per shader core. It is delivered as a hardened top with four
hardened partitions inside, and the chip sees only the top. These notes give what the neighbours
must provide and what they can rely on. The port behaviour is in *Appledore-LSU interface*.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Edge
     - Pins
     - Neighbour
   * - south, centre of the spine
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - clock, reset and test
   * - south, spine, grouped by lane
     - ``req_*`` and ``wb_*``
     - issue pipe and register file
   * - north, spine
     - ``l1req_*`` and ``l1rsp_*``
     - L1

Signal pins sit on the top's vertical routing layers (M3, M5 and M7). M8 and M9 carry power, and the
block expects supply bumps on M9 no more than 50 um apart for each rail. Static IR drop is shared
out as 2% of the supply in the top and 1% in each partition, so the chip's drop up to the bumps
is not part of the block's 3%.


Clock
=====

The neighbouring register file and issue pipe share the clock tree with the block without balancing
against it. They rely on two limits. The insertion delay from the block's ``clk`` pin to any flop or
SRAM pin, through both levels, is at most 650 ps. The skew over all of the block's leaves is at most
120 ps. The block has one clock and no generated clocks. In scan shift the clock runs at 100 MHz
with ``scan_en`` held at 1, and ``scan_en`` must be 0 in function.


Port budgets
============

Each interface's budget applies to its signals in both directions and counts from the mean clock
arrival at the top's own registers (below). An input budget is the latest arrival of the input,
and an output budget is the time the neighbour needs before the next edge, so the block delivers its
outputs within 952 ps less the budget. The minimum delay is zero in both directions. The sign-off
assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - Interface
     - Signals
     - Budget
     - Block's share
   * - request
     - ``req_*`` in, ``req_ready`` out
     - 430 ps
     - 522 ps
   * - writeback
     - ``wb_*`` out, ``wb_credit`` in
     - 475 ps
     - 477 ps
   * - L1 request
     - ``l1req_*`` out, ``l1req_ready`` in
     - 380 ps
     - 572 ps
   * - L1 response
     - ``l1rsp_*`` in, ``l1rsp_ready`` out
     - 380 ps
     - 572 ps

Because the budgets count from that arrival and not from the clock pin, the neighbours must time
their side against it. The constraints take one mean over all of the top's own registers, and the
plan keeps every port register within 30 ps of it (the sign-off of run 22 measured 14.6 ps at
most). The sign-off of run 22 measured the mean at each corner, in both modes alike, on the routed
top of each revision; the ECO revision's new flops join existing clock leaves and move it by less
than 0.01 ps:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Mean clock arrival at the top's registers, from the ``clk`` pin
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - base revision
     - 399.5 ps
     - 305.7 ps
     - 256.0 ps
   * - ECO revision
     - 399.5 ps
     - 305.7 ps
     - 256.0 ps


Scan
====

Scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at 100 MHz with
``scan_en`` at 1. Each chain runs through 3,212 or 3,213 of the top's own flops and then through
one chain of each partition in turn (653 flops each), 5,824 or 5,825 flops in all. A lockup latch,
open while the clock is low, sits ahead of each partition's scan input. Every flop's scan input
takes the inverted output of the flop before it, so a chain inverts at each stage; the test
program must follow the netlist's order and polarity.


Power
=====

The block is fed on M9 by supply bumps, one 16 um bump every 50 um on each rail's M9 straps,
which the static drop analysis takes as its feed points. Its 3% static drop is shared out as at
most 2% in the top and 1% in each partition; the chip's drop up to the bumps is not part of it.


Timing views and revisions
==========================

Hand-off gives a Liberty view of the top at the slow, fast and typical corners, each written in a
session of its own from the routed top with its parasitics, and from a constraint set without
driving cells, so that the clock port's driver is not counted into every arc. Two revisions are
delivered. The base revision is the one these notes describe. The ECO revision adds two changes
on the same pins: every operation that reserves a writeback beat waits until at least three
credits are available (stores need none), so that it works with a register file that has two
fewer buffer entries, and bit 0 of ``CONTROL`` (``LOAD_SECTOR``), cleared by reset, makes line
loads carry the touched sectors in ``l1req_sector``. The ECO revision's own integration notes give
the register file's and the L1's rules in full.


Reset and start-up
==================

The register file and the L1 must be reset together with the block, so that no credit or L1
response from before a reset arrives after it. ``rst_n`` must be sampled low at 3 consecutive edges
or more. Let *B* be the first edge at which it is sampled high again. The block starts with no
credits, and a ``wb_credit`` pulse counts from edge *B*\ +1. The register file should therefore send
one pulse for each of its free entries from that edge on. ``req_ready`` rises after edge *B*\ +2,
and the first request can be accepted at edge *B*\ +3. No transfer is accepted or offered while the
logic behind a port is in reset.


What the L1 must do
===================

- Hold ``l1rsp_valid``, ``l1rsp_id`` and ``l1rsp_data`` unchanged until the block takes the
  response.
- Return exactly one response for each line load, with the load's id and the whole 128-byte line.
  Responses may come in any order.
- Send no response for a line store, and write only the bytes whose ``l1req_byte_en`` bit is set.
- Serve requests to one line in the order in which it takes them, so that a load after a store
  sees the stored data.
- Take requests whenever it likes. ``l1req_ready`` may change in any cycle, and the block holds its
  request until it is taken.

In this revision ``l1req_sector`` is ``4'b1111`` for all loads. A later revision can send the
touched sectors with loads under a control bit, once the L1 supports it.


What the register file must do
==============================

- Take each writeback beat. There is no ready signal, because the block sends a beat only against
  a credit.
- Send one ``wb_credit`` pulse (one cycle high) for each entry it frees, and have no more than 127
  credits outstanding with the block at any time.
- Accept beats in the order they come. Shared loads, atomics and configuration reads return in
  request order, while a global load returns one beat for each line in the L1's response order.

A planned change of the block lets it work with a register file that has two fewer buffer entries.
Until then the block issues any operation while at least one credit is available.
