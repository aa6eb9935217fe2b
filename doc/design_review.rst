===========================
Appledore-LSU design review
===========================

Before design work the plan was reviewed by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show, each with its
failing case. The plan was then fixed, and *Appledore-LSU specification* carries each fix below.

Bench runs are named by their plusarg (``test=NAME``). The Murphi models are the L1 protocol model
and the issue pipeline model of *Appledore-LSU protocol models*. Flow runs are named by their
number in the run table. Where nothing covers a row yet, it says so.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane 0 stores ``8'hAA`` to ``0x100`` and lane 1 stores ``8'hBB`` to ``0x101``, and the bank
       wrote lane 0's data alone and lost byte 1. Global store alignment failed the same way.
     - serious
     - The matrix clears a lane's byte enables where a higher lane writes the same byte of the same
       word, and each bank writes the AND-OR of all matched lanes under those enables.
     - ``test=conflicts`` and ``test=global_stores``, byte, half-word and word stores from several
       lanes to one word
   * - R2
     - An atomic issued in cycle *t* reads its SRAM in *t*\ +2 and writes in *t*\ +3, while a load
       issued in *t*\ +1 to the same SRAM reads in *t*\ +3 on the same single port.
     - moderate
     - The cycle after an atomic or sub-word store pass carries no SRAM pass. An alignment pass
       may fill it, and so may a line return when the next instruction has not started.
     - ``test=atomics`` and ``test=random``, with the bank assertion that no SRAM is accessed twice
       in one cycle
   * - R3
     - With 8 credits a global load over 32 lines reserved all 8 and waited, and its responses could
       not return while it was the current instruction, so no credit came back.
     - serious
     - A line return takes any cycle in which the head instruction cannot issue or issues a global
       load group, which sends nothing to the partitions. The second review bounded the wait, see S4.
     - ``test=credits`` with 2 credits and a 32-line load, ``test=line_priority``, and the
       global-load throughput of ``test=workload``, and the issue pipeline model, which bounds the
       wait of a line return at 8 cycles.
   * - R4
     - With ``l1req_ready`` registered at the pin the block learned of acceptance a cycle late, so
       id 5 was sent twice when ready stayed high for two cycles, or lost when it fell.
     - serious
     - ``l1req_ready`` drives the L1 output register's clock-gate enable directly, within the
       572 ps that its input delay leaves.
     - ``test=global_loads`` and ``test=global_stores`` with ``l1req_ready`` toggled at random and
       every id scoreboarded, and the path in the top's sign-off timing (runs 10 and 13).
   * - R5
     - When ``l1req_ready`` fell, about five store lines were already on their way to a four-entry
       queue, which overflowed.
     - serious
     - One in-order request queue of six entries serves all line requests, and entries are
       allocated at issue so that the count in flight is exact.
     - ``test=global_stores`` with ``l1req_ready`` low for several cycles, the queue overflow
       assertion, and the store throughput of ``test=workload``
   * - R6
     - A request was accepted and lost because ``req_ready`` was still high in the cycle after
       ``rst_n`` fell. Credits sent before the last reset stage cleared were also lost for good.
     - moderate
     - The handshake registers take the reset pin directly, the credit counter leaves reset with the
       first stage, and the specification gives the minimum reset length and the first edge at
       which a credit counts.
     - ``test=reset``, ``test=credits``, the L1 protocol model and the issue pipeline model
   * - R7
     - At 16 lanes a pass the compare register held lanes 16 to 31 when the compare-and-swap's first
       pass ran, and lane 0 compared against lane 16's value.
     - moderate
     - The compare register has 32 lanes at both settings and is written by lane number.
     - ``make lanes16``, which builds the design with ``LANES_PER_PASS`` set to 16 and runs the
       compare-and-swap case and every bench run. It is outside the signed-off bench.
   * - R8
     - Counted from the clock pin, the writeback output missed its budget by about 240 ps and input
       hold missed by about 220 ps, with port registers about 600 ps down the tree.
     - not accepted as stated
     - The budgets count from the mean clock arrival at the port registers, so the block's own
       latency is not charged against them, and the insertion limit is what the neighbours rely
       on. The integration notes publish that mean arrival, and the port registers stay within
       30 ps of it to bound hold delay.
     - run 12 for the partition's own tree, and flat timing of run 17: insertion 440.7 ps and
       skew 71.6 ps at SS, worst register hold +6.5 ps at FF; port registers within 10.6 ps of
       their mean arrival.
   * - R9
     - With 60% of the period given to the top, 381 ps remained from the partition's clock pin, and
       a 280 ps tree with clock-to-output and uncertainty took 384 ps.
     - moderate
     - Partition boundary delays are derived from the planned flat clock arrivals, and flat timing
       across both levels is the judge.
     - flat timing of run 17, in both modes at SS and FF: paths into the partitions +30.7 ps
       setup and +76.5 ps hold, paths out of them +36.1 ps setup and +23.7 ps hold.
   * - R10
     - The top's flops came to about 21,000 and the matrix alone to about 24,000 cells, near 60,000
       against the estimate of 38,000.
     - moderate
     - The compare stage registers only pair bits and decoded fields and leaves the payload in the
       input queue, and the specification keeps a cell breakdown by unit.
     - run 1, recorded against the breakdown, which kept ``LANES_PER_PASS`` at 32

The pipeline and issue rules were then refined for the RTL and reviewed again in the same way,
which found five more cases.

.. list-table:: Review of the refined pipeline
   :header-rows: 1
   :widths: 5 35 38 22

   * - Id
     - Failing case
     - Settlement
     - Covered by
   * - S1
     - After the first ECO a configuration read could issue with fewer than three credits and
       overflow the smaller register-file buffer.
     - The threshold of three credits applies to each operation that reserves a beat,
       configuration reads included.
     - ``test=credits`` of the ECO revision, in which a configuration read, an atomic and shared
       and global loads each wait with two credits and issue on the third
       (``scripts/run_eco_bench.sh``, and the bench of the ECO revision's sign-off)
   * - S2
     - A two-entry input queue with a registered ``req_ready`` accepted only one request every other
       cycle.
     - The queue has three entries, and ``req_ready`` is registered from the next cycle's
       occupancy.
     - ``test=workload``
   * - S3
     - Compare-and-swaps interleaved from two warps used the other warp's compare values.
     - A compare-and-swap must be the next accepted request after its operand beat, with the same
       warp. A broken pairing sets ``STATUS.CAS_ORDER``, and the bench asserts the rule at the
       port.
     - ``test=atomics`` and ``test=config``
   * - S4
     - Line returns with priority over new instructions could delay an accepted shared load beyond
       its 8-cycle limit.
     - The head instruction keeps priority over line returns, and ``req_ready`` is held low in the
       cycle after a return was refused the issue slot, so the wait is bounded by the passes of at
       most three accepted instructions.
     - ``test=line_priority``, which fails a line beat more than 16 cycles after its response was
       taken, ``test=random``, and the issue pipeline model with this rule.
   * - S5
     - An empty lane mask returned a beat for a shared load but none for a global load.
     - Every load and atomic with an empty mask returns one beat with ``wb_mask`` zero and reserves
       one credit. A configuration read ignores the mask and always returns its beat.
     - ``test=credits``

The plan of the two ECOs was reviewed in the same way against the ECO readiness section of the
specification, the interface, the issue stage, the configuration registers, the request queue
and the bench. The planned logic held in every case worked through, and two faults were found in
how the ECOs would be verified.

.. list-table:: Review of the ECO plan
   :header-rows: 1
   :widths: 5 35 38 22

   * - Id
     - Failing case
     - Settlement
     - Covered by
   * - E1
     - The base bench and model fail on the ECO revision. With the first ECO a global store issues
       at no credit, which the base bench calls an error, and its cases at one and two credits
       wait for ever. With the second, ``CONTROL`` reads back 3 where 2 is expected and a load
       carries its touched sectors.
     - Each ECO's patch in ``eco/`` carries the changed interface rows, the reference model's new
       rules and the bench cases that change. The base bench stays as it is for the base revision.
     - every run of the bench on the RTL of the first ECO and of both (``scripts/run_eco_bench.sh``),
       and the bench, gate-level simulation, coverage and mutants of the ECO revision's sign-off
   * - E2
     - With a register-file model that has as many entries as credits, an RTL that checks the
       three-credit rule only at an instruction's first reservation lets a 32-line global load
       issue lines at three, two and one credits, and every planned check still passes.
     - The register-file model of the ECO revision grants two credits more than its entries and
       fails when a beat finds no free entry. Results are held in flight at three credits:
       back-to-back shared loads, a multi-pass atomic, and a 32-line global load with the L1 held.
     - ``test=credits`` of the ECO revision, which the mutant
       ``tests/cases/eco1_first_reservation_mutant.patch`` is seen to fail
       (``scripts/run_eco_bench.sh``)
