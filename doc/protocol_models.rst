=============================
Appledore-LSU protocol models
=============================

The L1 line protocol and the issue stage that reads and later writes its state are checked with two
small Murphi models in ``model/protocol``. The L1 protocol model works at the level of messages
between the block, the L1 and the register file. The issue pipeline model takes one step per clock
cycle and holds every table of the issue stage. Both are explicit-state models checked by Rumur, at
the smallest sizes at which requests collide, and both pass. They follow *Appledore-LSU
specification* (sections Issue stage and Reset), *Appledore-LSU interface* (sections Handshakes and
Reset) and *Appledore-LSU integration notes* (what the L1 and the register file must do).

``make model`` runs ``model/protocol/run.sh``, which needs the Debian package ``rumur``. The script
translates each model to C, builds it with ``cc -O2 -mcx16`` and runs it with 4 threads and a
limit of 300 s. It fails on any error or time-out and prints each model's state count and verdict.


L1 protocol model
=================

The block issues load groups, store groups and shared beats, in any order the credits allow. A load
group takes a free id, records the line's value in program order and reserves a credit. All line
requests go through one in-order request queue. The L1 takes requests in order, updates its copy of
a line when it takes a store, and reads the line when it takes a load. It answers loads in any
order, one response at a time, and refuses requests while its response waits to be taken. The
block takes a response into its response buffer and later issues the line return, which frees the
id and sends a beat into a register-file entry. The register file frees entries and sends one
credit for each. A reset in mid-traffic clears the block, the L1 and the register file together,
and the L1's line contents survive it.

A message that its receiver does not expect is an error. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - The L1 never holds two loads with one id. A response always finds its id waiting. Each id in
       use appears in exactly one request, L1 load, response or buffer entry, and a free id in none.
   * - credits
     - Credits held, register-file entries in use or waiting to be credited, and ids in use add up
       to the register file's size. A beat always finds a credited entry.
   * - data
     - A line return carries the line and the value that its load expected in program order.
   * - order
     - Every store writes the inverse of its line's value, so a load that misses an earlier store
       or sees a later one reads a wrong value. With no store queued, the L1's lines equal the
       program-order values.
   * - deadlock
     - From every state the protocol can drain to idle, with all credits back (a Rumur liveness
       property), and no state stutters.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Reason
   * - ids
     - 3
     - one more than the response buffer, so that the buffer fills while the L1 holds a response
   * - response buffer
     - 2
     - as designed
   * - register-file entries
     - 4
     - one more than the ids, so that a store can be issued behind three outstanding loads
   * - lines, request queue
     - 2 each
     - a store and a load of one line in flight together

One reset is allowed in each run. With unlimited resets every state could reach idle through a
reset, and the drain property would prove nothing. After the one reset every state reachable without
it is reached again, so the property still covers all of them.

This model has no clock. The timing of the handshakes, reset stages and passes is in the issue
pipeline model.


Issue pipeline model
====================

Each rule firing is one clock cycle. Its inputs are the request handshake, the L1's ready and the
id it answers, the register file's credit pulse and the reset pin. The model holds these parts of
the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - As modelled
   * - input queue
     - 3 entries, registered ``req_ready`` from the next-cycle occupancy and from a line return
       that was offered and refused the slot
   * - compare register
     - loaded for the next entry in the cycle in which the head issues its last pass, or when the
       issue stage is empty
   * - issue stage
     - pass progress, the read-modify-write busy flag, credit, pending-entry and request-queue
       stalls, and the line-return slot rule, in which a return shares the cycle of a global load
       group
   * - pending table
     - 3 entries with busy and outstanding bits, line and expected value
   * - request queue
     - 2 entries in order, store data slots filled 4 cycles after the alignment pass, and the L1
       output register loaded through ``l1req_ready`` in the same cycle
   * - response buffer
     - 2 entries, registered ``l1rsp_ready``, and the pending-table read of the next head, which
       takes a cycle before its return is offered
   * - credit counter
     - stage 1, counts pulses from edge *B*\ +1
   * - reset
     - pin, stage 1 and stage 2 registers, with the pin held low for the minimum 3 cycles

The instructions are a conflict-free shared load, a full-word shared store, an atomic with two
passes on one word, a global load of one or two lines and a global store of one line. The
register file may hold any credit as long as it likes, and the L1 may refuse requests and hold
responses as long as it likes. It always refuses requests while its own response waits.

The model starts in two sizes. With one pending entry and one credit, a two-line global load needs
more credits than exist and must wait for its own line return. With three entries and four credits,
ids outnumber the response buffer, a store can follow three outstanding loads, and the pending table
fills before the credits run out.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - as in the L1 protocol model, plus: the L1 only sees requests for owned entries, a line
       return is offered only while a response is buffered, and it always finds its entry busy and
       answered
   * - credits
     - as in the L1 protocol model, counting a beat that is still accumulating
   * - data
     - A line return carries its entry's line. Each alignment result fills exactly the oldest
       unfilled store entry, and no store entry leaves before it is filled.
   * - order
     - When the L1 takes a load, its line holds the value that the load expected in program order,
       and with no store queued the L1's lines equal the program-order values.
   * - writeback
     - No beat or pass enters a beat that is still accumulating the passes of an atomic, and a line
       return shares its cycle with no pass other than a global load group's.
   * - latency
     - An entry is compared in the cycle after it is written when the issue stage is empty, and a
       compared shared load issues in that cycle unless the counter is 0 or the previous cycle
       carried a read-modify-write pass.
   * - deadlock
     - No state stutters, and the response buffer never goes 9 cycles without a line return while
       it holds a response. The cycle in which stage 1 is already in reset is not counted.

Three reductions keep the run short without changing what is checked. An input-queue entry's
instruction is chosen when it is compared, because nothing reads it earlier. Free pending entries
are interchangeable, so ids are a symmetric type and the free-list order is left open. Values are
only compared and inverted, so each line's values are renamed after every cycle to make the L1's
copy 0.

Beats reach the register file in the cycle in which they issue, instead of five cycles later.
Because the register file may return a credit at any later time, this gives every credit timing of
the design and more. The drain property is not checked here, because Rumur's liveness proof took
longer than five minutes at these sizes. The stutter check, the conservation invariants and the
bound on the line-return wait cover it instead. Every block-internal wait is either bounded, or it
waits for the L1 or the register file, and those can always move.


What the models leave out
=========================

- lane masks, scatter maps, sub-word extraction and bank conflicts other than the two-pass atomic
  (a line group stands for all its lanes)
- configuration operations, empty masks, compare-and-swap pairing, sub-word shared stores (spaced
  like an atomic) and the status and event counters
- responses with an unknown or repeated id, which the models treat as an error of the L1 and never
  produce, so the drop path is left to the testbench's ``config`` run
- the request queue's full depth of 6 (2 are modelled), which matters for throughput and not for
  order or deadlock
- resets longer than 3 cycles, which only repeat the state reached once every stage is in reset
- the partition's reset stage (stage 3)
- both ECOs


Decisions
=========

The specification left some points open, and the models settle them as follows.

1. An id stops being outstanding when its response is taken into the buffer. Its pending entry is
   freed, and may be given to a new load, only when the line return issues. A second response for
   the id is therefore seen as not outstanding while the first is still buffered.
2. A line return takes any cycle in which the head instruction sends nothing to the partitions.
   That is a cycle in which the head cannot issue, including the cycle after a read-modify-write
   pass when the compared instruction needs an SRAM, or one in which it issues a global load
   group. It never takes a cycle inside a partly issued shared instruction, because the writeback
   register is still accumulating that instruction's lanes.
3. ``req_ready`` is low in the cycle after a line return was offered and refused the slot. A
   response taken into an empty buffer is offered from the second cycle after it is taken, once
   the pending table has read its entry, and a second buffered response is offered in the cycle
   after the return ahead of it.
4. The compare register loads no new instruction, and no pass or line return issues, while stage 1
   is in reset. Stage 2 follows it into reset one cycle later, so nothing else changes.
5. The pending table may hand out free entries in any order.
6. A load issued before a store to its line must not see the store, so the L1 reads the line when it
   takes the load. This follows from serving one line's requests in the order taken.
7. The register file sends its first pulse in the second cycle after ``rst_n`` rises (sampled at
   edge *B*\ +1).

A buffered response waits at most for the remaining passes of the instructions already accepted,
which are at most three, because the first refusal stops new requests. In the model that is 8
cycles (a limit of 7 fails and 8 passes). The longest wait found is the cycle of the pending-table
read, then an atomic (two passes and the bubble between them), a global store and a second atomic.
The store takes the bubble after the first atomic, which would otherwise have been a free slot for
the return. A global load never makes a return wait, since the two share the cycle. In the design
the bound is also counted in passes of at most three instructions, and it grows with their pass
counts.


Results
=======

All runs were made on this project's build machine (15 cores), using Rumur 2025.02.02 and GCC
12.4. The L1 protocol model was run with ``model/protocol/run.sh``. The issue pipeline model was run
with the script's commands at 2 threads, with other jobs loading the machine::

   rumur --quiet --colour off --threads 2 --deadlock-detection stuttering \
     --output issue_pipeline.c model/protocol/issue_pipeline.m
   cc -std=c11 -O2 -mcx16 -o issue_pipeline issue_pipeline.c -lpthread
   timeout 300 ./issue_pipeline

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Model
     - States
     - Time
     - Result
   * - L1 protocol
     - 83,794
     - 1 s
     - no error, drain property proved
   * - issue pipeline
     - 3,293,685
     - 258 s
     - no error

Neither model found a counterexample to the rules of the specification. To check that the
properties catch the faults they are meant for, we changed one rule at a time in a copy of each
model. Each change below was caught.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Failing check
   * - line returns only between instructions (the rule before the design review)
     - issue model, line-return wait. With one credit, a shared load compared behind a global load
       waits for the credit that only the global load's line return can free.
   * - line return inside a partly issued atomic
     - issue model, writeback
   * - line return ahead of an instruction that can issue
     - issue model, latency
   * - ``req_ready`` not held low after a refused line return
     - issue model, line-return wait, through a stream of shared loads
   * - line return in the cycle of a global store's alignment pass
     - issue model, writeback
   * - credit pulse counted at edge *B*
     - issue model, credits
   * - store entry leaves before its data slot is filled
     - issue model, data
   * - pending entry freed when the response is taken
     - issue model, ownership
   * - load request moved ahead of an unfilled store
     - issue model, order
   * - reset pin low for 1 cycle
     - issue model, credits (a 2-cycle reset passes, because the model has no stage 3)
   * - id reused while its response is buffered
     - L1 protocol model, ownership
   * - L1 reads a load's line when it answers
     - L1 protocol model, data
   * - register file sends one credit too few after reset
     - L1 protocol model, credits
   * - line return waits for an empty request queue
     - L1 protocol model, drain property

One change passes, as expected. Offering a line return in the cycle in which its response is taken,
before the pending table has read the entry, only shortens the wait, and no property of the model
depends on that cycle.

The first change is the deadlock of the design review's finding on line returns. The testbench
already covers it with 2 credits and a 32-line load. A shorter directed case runs with one credit
and one global load whose lanes touch two lines, with the L1 answering late.
