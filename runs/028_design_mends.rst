=====================================================
Run 28: four design mends, the top laid out again
=====================================================

Four faults were found in the design of release 1.0.1, each with an input that the interface
allows. Two of them show at 32 lanes a pass, the signed-off setting, and two only at 16. This run
mends their causes in the top's RTL, adds a test of each to the bench, lays the top out again and
signs both levels off. The partition's RTL did not change, and its netlist is the same as release
1.0.1's. The documents were brought up to date with the mends and with twelve points that the
interface and specification left open or stated two ways.

Causes and mends
----------------

CAS compare values steered by the operand's addresses (both settings)
   The issue stage decoded the hit bits of every pass from the lane's address bits 6:5, the
   ``CAS_OPERAND`` pass included, and each partition's compare register takes a lane's value only
   where that partition's hit bit is set. The value therefore landed in the partition that the
   operand lane's address selected, while the CAS lane reads the compare register of the partition
   of its own address. An operand whose lane 0 pointed at ``0x120`` left a CAS on ``0x100``
   comparing against an old value. The operand pass now sets its lanes' hit bits in all four
   partitions, so every partition holds each lane's last compare value.

Line responses taken two in three cycles (both settings)
   A response taken at the end of cycle *t* is looked up in the pending table in *t* + 1 and
   offered from *t* + 2, so each entry is held two cycles, and ``l1rsp_ready`` is registered from
   the next cycle's occupancy. Two entries took responses in the pattern 1, 1, 0. The buffer now
   has three entries, with one-hot head and tail pointers and AND-OR selects. The specification's
   derivation under Queue depths had left out the pending-table read; it now gives 2 + 1 = 3.

A line return delaying the head (16 lanes a pass)
   ``head_go`` waited for the second pass of a two-pass return, and a two-pass return could start
   in a cycle in which an instruction was being compared for the next. A global load group now
   issues beside a return's second pass, since it sends nothing to the partitions, and a two-pass
   return does not start while the instruction being compared will hold the slot in the next cycle
   and is anything but a global load with lanes.

Zeros left by a reset between a store's lane groups (16 lanes a pass)
   The matrix clears a lane's byte enables for bytes that any higher lane writes, so lane 3's word
   store lost every byte to lane 20 of the second group. Its group's pass is a full-word store,
   which writes the merged word without a mask, and so wrote zeros that only the second pass
   covered. At 16 lanes a pass a store lane left with no byte is now taken out of the instruction's
   lanes in the compare stage: it takes no pass and joins no line group, so no store request
   enables no byte either. The mend sits in the matrix's lane mask, behind a generate on the number
   of lane groups, so at 32 lanes a pass it adds no logic.

Tests
-----

The bench's twelve runs (the sign-off command allows no more) cover the four faults in the new run
``response_rate`` and in cases added to ``atomics``, ``global_stores``, ``reset`` and
``line_priority``. The bench's reference model had modelled the first fault (compare values kept by
partition) and the byte enables of the old matrix; it now keeps compare values by lane and leaves
store lanes with no byte out of the passes and line groups at 16 lanes a pass. Every bench run was
built with the simulator on the RTL before the mends (aa0664d) and after, at both
settings:

.. list-table::
   :header-rows: 1

   * - Fault
     - Before the mends
     - After
   * - compare values (both settings)
     - ``atomics``, ``config``, ``workload`` and both ``random`` runs fail, for example
       ``LOAD_SHARED ... (address 0000000100): read aaaa0000, memory holds bbbb0000``
     - pass
   * - response rate (both settings)
     - ``FIGURE line_responses_per_cycle 0.674`` (64 responses in 95 cycles),
       ``FIGURE line_requests_per_cycle 0.717`` (739 line requests in 1,030 cycles)
     - 1.000 and 1.000
   * - return priority (16 lanes)
     - ``LOAD_SHARED ... took 11 cycles from its handshake to wb_valid, limit 10`` in
       ``line_priority``
     - pass
   * - store reset (16 lanes)
     - ``reset`` and ``global_stores`` fail (a word of zeros after the reset, store requests with
       no byte or in another order)
     - pass

At 32 lanes a pass 6 of the 12 runs fail before the mends and all pass after; at 16 lanes 11 fail
before and all pass after. At 16 lanes a two-pass return now waits while a load is compared, so a
line beat can leave up to 31 cycles after its response is taken, against 16 before; the
``line_priority`` run holds that limit at 16 lanes with its derivation, and the 32-lane limit is
unchanged. The bench of both ECO revisions passes with the recomputed patches, and each ECO's
mutant fails (``make eco-bench``). CI now runs ``make lanes16``.

Layout
------

The partition was laid out from the same RTL and gives the same netlist as release 1.0.1 (52,809
placed cells, the flow's worst setup +13.6 ps and hold +4.3 ps). The top was laid out twice. The
first layout, with two-bit buffer pointers, could not be proved equal to its RTL: after 917 s the
equivalence tool gave an undecided verdict and pointed at 16 register inputs of the L1 request
data without a trace. The pointers were then made one-hot with AND-OR selects, so that no select
reads past the third entry, and that layout was proved equal in 33 s. The run's top is a third
layout from the final RTL, which differs from the second only in text that folds away at 32 lanes
a pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 25)
     - This run
   * - top placed cells (``make records``)
     - 140,622
     - 143,767, of which 45,594 repair and 11,418 hold cells
   * - flat timing, setup (SS) / hold (FF)
     - \+13.6 / \+4.3 ps
     - \+13.6 / \+4.3 ps
   * - insertion delay (SS / FF), skew (SS / FF)
     - 439.8 / 286.2 ps, 77.4 / 61.9 ps
     - 450.7 / 299.6 ps, 70.3 / 53.4 ps
   * - scan chains at the top (flow's chain check)
     - 5,695 or 5,696 flops
     - 5,824 or 5,825 flops (the third entry's 1,030 flops)
   * - top, flow's worst setup / hold after route
     -
     - \+15.42 / \+9.53 ps
   * - router violations
     - 0
     - 0 at both levels
   * - equivalence of the routed netlists to the RTL
     - proved at both levels
     - proved at both levels
   * - bump points against the committed ones
     - equal
     - equal

The floorplan check, the four-state reset check and both route checks pass. The scan shift through
the routed netlists was started and stopped while it compiled, so that the top's sign-off could
start in time; it has not run on this run's layouts.

ECO chain
---------

The ECO patches were computed again on the mended sources with the same git three-way merge as
before (only their context moved), and ``make eco`` ran on this run's routed top. The first run
failed the ECO layout check of ECO 1::

    FAIL cell _087800_ moved from ('PLACED', 146070, 114480, 'FN') to ('PLACED', 145962, 114480, 'FN')
    FAIL cell _090984_ moved from ('PLACED', 150552, 123390, 'FS') to ('PLACED', 150444, 123390, 'FS')

The repair places its own buffers, and dont_touch on the base's cells does not stop it from pushing
a neighbour aside. f3a36dd locks them during the repair as well, and the chain then passed:

.. list-table::
   :header-rows: 1

   * - ECO
     - Patch (points, added, removed)
     - Layout (added, removed, resized, moved)
     - Setup / hold after the layout
     - Proofs
   * - ``writeback_credits``
     - 4, 26, 9
     - 57, 9, 1, 0
     - \+6.8 / \+9.53 ps
     - patched netlist and layout equivalent
   * - ``load_sector``
     - 8, 97 (one flop), 50
     - 190, 50, 8, 0
     - \+5.98 / \+9.42 ps
     - patched netlist and layout equivalent

The patches are larger than on run 22's base (28 and 9 cells added), because the mended base came out
of synthesis in another form around the issue logic that both ECOs change.

The chain ran a second time after the ECO patches' index lines were written again (its sources are
copied again when a file that a patch changes is newer), with the same patches, cells and slacks.
Flat timing of the ECO revision passes: setup +6.0 ps at SS and hold +4.3 ps at FF.

CI
--

``.ci/run`` on a clean clone of 86794c0 with an empty home folder, at low priority beside the top's
sign-off and the ECO chain: 17 steps passed, 0 failed, in 2,656 s. ``lanes16`` took 254 s after the
ECO bench. The time is no measure of CI alone; run 25's 26 min 41 s on f1ce519 is the last one
taken on an otherwise idle machine.

``make -k eco-mutants`` on this base: the proof finds ECO 1's wrong netlist different (exit 1, 401
s) and ends undecided on ECO 2's (exit 2, 990 s), so ``eco-load_sector-wrong`` fails as in run 22,
the listed miss of *Appledore-LSU functional ECOs*; the layout checks' three bad copies fail on both
ECOs (a moved cell, chains that differ by three flops, a router violation).

Sign-off
--------

The partition's sign-off ran with ``--record`` beside the top's layout checks and the ECO chain::

    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal release 1.0.1's (setup +8.134 ps at SS, hold +3.281 ps at FF, 52,809 cells)
but for the bench's: ``bench_cycles`` 3,778 against 3,674, the new ``line_responses_per_cycle`` and
``line_requests_per_cycle`` (both 1), and power 63.82 mW against 62.36 mW, since the power check
takes its activity from the longer bench. The lock check now passes (it was not applicable in run
25). The mutants that survive are the four that the bench's README lists.

The top's sign-off followed with ``--record`` and took 12,851 s, beside the ECO chain, its bench
and CI's trial::

    SIGNOFF PASS appledore_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +37.95 ps at SS and hold +8.03 ps at FF (release 1.0.1: +20.24 and +10.41 ps), power 329.87
mW (324.32), static drop 1.78% VDD and 1.95% VSS of 2% at the pending table's register files as
before, and the worst slew in limits (``l1req_sector[3]``, 0.1295 ns of 0.15). DRC ran on 378 of
the 1,886 windows and LVS traced 152,841 nets, both passing.

The ECO revision's top was signed off afterwards on the same build, alone on the machine but for
two scan shifts that were stopped (below), from a checkout of 8582372, whose RTL, constraints and
flow are f3a36dd's (later commits changed documents and the patches' index lines only), with
``--record``; it took 11,533 s::

    SIGNOFF PASS appledore_lsu-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Against the base top's final layout the frozen check counts 247 cells added, 59 removed, 9
resized, none moved and 650 nets rerouted, the sums of the two ECO layouts above; ports, pins,
outline and clock tree are unchanged. Setup +14.87 ps at SS (``u_issue.credit_q[2]`` to the read
address of a pending-table SRAM, ECO 1's credit check) and hold +7.92 ps at FF, the base top's
worst hold path; release 1.0.1's ECO revision gave +15.88 and +9.94 ps. Power 329.96 mW, static
drop 1.78% VDD and 1.95% VSS of 2% at the pending table's SRAMs as at the base top, worst slew
``l1req_sector[3]`` 0.1295 ns of 0.15, and the goals pass: 247 cells added of at most 400, none
moved, outline 182,565 um2. DRC ran on 378 of 1,886 windows and LVS traced 153,029 nets, both
passing. The bench figures equal the base top's (3,778 cycles, one line request and one line
response a cycle).

Scan shift
----------

The base's scan shift (``make scan-shift``) was started beside the ECO revision's sign-off once
the sign-off's drop analysis had ended, at three compile jobs and marked to be killed first. The
sign-off held about 25 GB; while the simulator compiled the top's model the free memory fell to 2
GB, and the memory guard stopped the shift after 25 minutes (the partition's shift had passed
again). The ECO revision's scan shift, started next, was stopped while the simulator built its
model. Both were run again after the sign-off, side by side with the machine to themselves (the
ECO revision's ten minutes after the base's), and both passed::

    bank_partition: shift pass
    appledore_lsu: shift pass
    appledore_lsu_eco: shift pass

Each of the partition's 8 chains holds 653 flops. The top's chains, traced through all four
partitions, hold 5,824, 5,825, 5,824, 5,825, 5,825, 5,824, 5,825 and 5,825 flops with 4 lock-up
latches each; the ECO revision's are the same but for chain 2, which ECO 2's register takes to
5,825. A pattern of 512 bits went through each chain and came out as shifted in (``SCAN SHIFT
PASS``); the top's simulation took 1,016 s. The base's run took 52 minutes and the ECO
revision's 42. With no sign-off beside them the two builds used at most 32 GB together at the
five-minute samples (14 GB free at the lowest), which is why they cannot share the machine with a
top's sign-off that holds about 25 GB.

Hand-off
--------

``make handoff`` then collected both revisions from this build in about 90 s: 48 files and a manifest,
4.2 GB, with each level's database, DEF, GDS, netlist, SPEF, SDC of both modes, LEF, Liberty views
at three corners and sign-off report. The three reports it holds are ``SIGNOFF PASS`` at
``bank_partition``, ``appledore_lsu`` and ``appledore_lsu-eco``.

Release bar
-----------

The partition's release run followed on the same build, alone on the machine, from a checkout of
a71609a::

    signoff run signoff/bank_partition.toml --release -j 8 -D build=build --out build/release/bank_partition
    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the partition's 19 figures in ``runs/signoff.csv`` with this run's and
found each as recorded; its last check ended at 2,525 s. The release runs of the two tops (about three hours each,
one at a time) have not run on this run's layouts.
