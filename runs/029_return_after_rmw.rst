====================================================================
Run 29: a line return behind a read-modify-write pass, at 16 lanes
====================================================================

At 16 lanes a pass, a conflict-free shared load sent right behind an atomic returned a cycle later
when the L1 offered a two-pass line response around the atomic's handshake. Run 28 had mended the
same cause for a load that is being compared, but not for a head that is compared and held for
one cycle. This run mends the cause in the issue stage, adds a test to the bench, and shows that
the change folds away at 32 lanes a pass: synthesis gives the top's netlist byte for byte as
before, so run 28's layouts stand. The routed netlists were proved equal to the changed RTL, the ECO
chain ran again on the new base, and the partition and the base top were signed off again; the ECO
revision's whole sign-off is open. Two sentences of the
documents on global stores at 16 lanes a pass were brought in line with the design in the same
run.

Cause and mend
--------------

A two-pass return starts in any cycle in which the head does not issue and has not started, and
its second pass keeps the slot, so ``head_go`` waits for it. Run 28 refused the start while an
instruction that sends passes is being compared (``head_next_passes``). In the case below the load
is already compared in cycle 2, and only the free cycle after the atomic's read-modify-write pass
holds it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Before the mend
     - After
   * - -1
     - ``ATOMIC_UMAX`` taken (one lane), the L1's response taken
     - the same
   * - 0
     - ``LOAD_SHARED`` taken (32 lanes, no conflict)
     - the same
   * - 1
     - the atomic's pass, the return refused
     - the same
   * - 2
     - free cycle, the return's first pass
     - free cycle, the return refused
   * - 3
     - the return's second pass holds the load
     - the load's first pass
   * - 4, 5
     - the load's passes
     - the load's second pass, then the return's first
   * - ``wb_valid`` of the load
     - cycle 10
     - cycle 9, as without the response

``head_waits_one_cycle`` now also refuses the start when the compared head waits only for this
cycle: the read-modify-write bubble, or a credit whose pulse is added at the end of the cycle
(``credit_ok_up`` is the credit check with the pulse added). A head held by neither issues in the
next cycle, because its request-queue space and pending entries can only be taken by itself, so a
refused return still gets the slot within the bound of *Appledore-LSU specification*, section Line
returns. ECO 1's patch changes the credit check, so it also gives ``credit_ok_up`` its rule.

Tests
-----

The ``line_priority`` run gained a case: a one-lane atomic and a conflict-free load are sent back
to back, first with a line response held to measure the load's latency, then with the response
offered in each cycle from 4 before to 2 after the load's handshake, and the load must return no
later. The bench was built with the simulator at 16 lanes a pass on the RTL before the mend (the
issue stage of 4f6833a) and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``line_priority``, 16 lanes
     - ``BENCH FAIL``, 3 errors, for example ``LOAD_SHARED #1025 (... behind an atomic, line
       response offered in cycle -1) took 10 cycles from its handshake to wb_valid, limit 9``
       (offers in cycles -2, -1 and 0)
     - ``BENCH PASS``, longest wait from a response to its beat 26 cycles (limit 31)
   * - ``line_priority``, 32 lanes
     - ``BENCH PASS``
     - ``BENCH PASS``, longest wait 10 cycles
   * - the other 11 runs, both settings
     - ``BENCH PASS``
     - ``BENCH PASS``

Not covered: no bench case holds the head for a credit whose pulse arrives while a two-pass return
is offered, so that half of the mend is shown only by reasoning. The case uses one atomic lane in
the first lane group; a sub-word shared store (which leaves the same free cycle), an atomic in the
second group and a CAS are not tried. In the second pass the latency counts from the load's own
handshake, and the back-to-back check runs only in the first.

Layout
------

Synthesis of the changed RTL, with the flow's settings, gave the top's netlist byte for byte as
run 28's (``cmp``; the cell and path reports are equal too), since ``return_more`` is constant at 32
lanes a pass and the new terms go with it. The partition's RTL did not change. No layout was made:
run 28's layouts of both levels stand, and their stages were marked current without being run
again. The routed top's netlist was proved equal to the changed RTL::

    equivalence: proved, 2270 outputs and 7952 box pins compared in 46 s

The flat timing, insertion, skew, scan chain and route figures of run 28 hold for the same layout
and were not measured again.

ECO chain
---------

The ECO patches were computed again on the new base with git's three-way merge. Their hunks are
run 28's but for ECO 1's new ``credit_ok_up`` line. ``make eco`` then ran the whole chain on run
28's routed top, with the same result: ECO 1's patch takes 4 points (26 cells added, 9 removed) and
its layout adds 57, removes 9, resizes 1 and moves none (setup +6.8 ps, hold +9.53 ps); ECO 2's
takes 8 points (97 cells, one flop, 50 removed) and its layout adds 190, removes 50, resizes 8 and
moves none (setup +5.98 ps, hold +9.42 ps). Both patched netlists and both layouts were proved equal
to their patched RTL, and the ECO revision's final database, netlist, DEF and SPEF are byte for byte
run 28's. Both ECOs still apply, so no ECO script or patch is retired.

Sign-off
--------

The top's sign-off ran first, with ``--record``, on run 28's build and a68c92e's RTL, beside the
ECO chain and CI's trial, and took 12,255 s. 28 checks passed, with every figure equal to run 28's
(setup +37.95 ps at SS, hold +8.025 ps at FF, 329.87 mW, the bench's 3,778 cycles), but the levels
check failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bank_partition: build/signoff/bank_partition/report.json says PASS, but changed since: rtl/top/issue_stage.sv
    SIGNOFF FAIL appledore_lsu (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition's sign-off reads the whole design's RTL for its bench, so its report went out of date
with the issue stage, although the partition's own RTL and netlist did not change. The levels check
is judged when a run starts, which is why ``make signoff`` signs the partition off first. The
figures that this run wrote to ``runs/signoff.csv`` equal the recorded ones, so the file did not
change.

The partition's sign-off then ran alone, with ``--record``, at 14 jobs, and took 2,816 s::

    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 19 figures equal run 28's (setup +8.134 ps at SS, hold +3.281 ps at FF, 63.82 mW, 36,614
synthesized cells, the bench's 3,778 cycles, since that figure comes from the ``workload`` run).

The ECO revision's sign-off was started after the partition's and stopped within a minute, since
neither top's whole run could end before this run's results had to be committed. The stopped run
emptied the ECO revision's sign-off folder.

The top's sign-off then ran again on the same build, alone on the machine, with ``--record``, at 10
jobs, from main at f160939 (whose RTL, bench, constraints and flow are a68c92e's), and took
12,743 s::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS appledore_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its 19 figures equal the first run's and run 28's (setup +37.95 ps at SS, hold +8.025 ps at FF,
329.87 mW, 83,750 synthesized cells, 122,860 timed endpoints), so ``runs/signoff.csv`` did not
change. More jobs did not shorten the run: the DRC deck's 378 windows ended at 7,448 s, but the
audits of the constraints (exceptions, clocks, constrained, sdc), one process a mode, ran from the
51st minute to the end.

The ECO revision's whole run, as long as the base's, could not end before this run's results had
to be committed, and stays open. In its place, three runs limited with ``--only``, which are no
sign-off, checked the ECO revision on main's RTL and the same build:

* ``--only lock,levels,design,bench,coverage,mutants`` at 4 jobs, beside the base top's last hour
  (977 s): all six passed, with the bench's figures of the base (3,778 cycles, conflict-free
  latency 7)::

      SIGNOFF PARTIAL appledore_lsu-eco (not signed off): 6 passed; not run: gatesim, size, equiv, ...

* ``--only`` of 21 checks that read the netlists, the layout and the timing (lock, levels, size,
  design, structure, placement, grid, frozen, equiv, rtl, crossings, macros, gatesim, parasitics,
  electrical, slack, corners, power, lvs, ir, goals) at 12 jobs, alone (2,345 s): 20 passed, with
  run 28's figures (setup +14.865 ps at SS, hold +7.921 ps at FF, 329.96 mW, 83,503 synthesized
  cells; against the base top 247 cells added, 59 removed, 9 resized, none moved, 650 nets
  rerouted). The goals check stopped with an error on its two bench figures, because the bench was
  left out of that run; its other three items passed::

      ERROR goals        3 of 5 items passed, 0 s
              error bench_warp_accesses_per_cycle: this run measured no figure bench_warp_accesses_per_cycle; ...
      SIGNOFF FAIL appledore_lsu-eco (not signed off): 20 passed; failed: goals; not run: bench, coverage, ...

* ``--only bench,slack,power,goals`` at 12 jobs, alone (1,604 s): bench, slack and power passed
  with the same figures; goals passed its two bench items and stopped with an error on the three
  that the second run had passed (die area, cells added, cells moved), not measured in this run::

      ERROR goals        2 of 5 items passed, 0 s
      SIGNOFF FAIL appledore_lsu-eco (not signed off): 3 passed; failed: goals; not run: lock, ...

  A run of ``bench,slack,power,goals,routing`` before it was stopped after 35 minutes, four of the
  routing check's tiles in, since it could not end before this run's results had to be committed.

Each of the five goals passed in one of the last two runs, but no run judged all five. Not run on
main's RTL for the ECO revision: routing, drc and the audits of the constraints (exceptions,
clocks, constrained, sdc). Their inputs are the layout, which is run 28's byte for byte, and the
constraints, which did not change, and they passed in run 28's sign-off of this revision; that is not a sign-off on main's RTL, which
stays open.

Release bar
-----------

The partition's release run followed on the same build and RTL, alone on the machine, at 14 jobs::

    signoff run signoff/bank_partition.toml --release -j 14 -D build=build --out build/release/bank_partition
    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed all 21 items against ``runs/signoff.csv``, and its last check ended at
2,707 s. The base top's release run, about as long as its sign-off, has not been run; the ECO
revision's waits for its sign-off.

CI
--

``.ci/run`` on a clean clone of a68c92e with an empty home folder, at low priority beside the top's
sign-off: 17 steps passed, 0 failed, in 2,259 s (``eco-bench`` 782 s, ``lanes16`` 177 s). The time
is no measure of CI alone.
