====================================================================
Run 29: a line return behind a read-modify-write pass, at 16 lanes
====================================================================

At 16 lanes a pass, a conflict-free shared load sent right behind an atomic returned a cycle later
when the L1 offered a two-pass line response around the atomic's handshake. Run 28 had mended the
same cause for a load that is being compared, but not for a head that is compared and held for
one cycle. This run mends the cause in the issue stage, adds a test to the bench, and shows that
the change folds away at 32 lanes a pass: synthesis gives the top's netlist byte for byte as
before, so run 28's layouts stand. The routed netlists were proved equal to the changed RTL, the ECO
chain ran again on the new base, and both levels of both revisions were signed off again. The
bench later gained four cases of the same rule, among them a load held for a credit. Two sentences
of the documents on global stores at 16 lanes a pass were brought in line with the design in the
same run.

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

That case left the credit half of the mend to reasoning, and tried one atomic lane in the first
lane group only. Four cases were then added to the same run, written from the specification. The
load follows a byte shared store on lane 10 (which leaves the same free cycle), an atomic on lane
26 in the second lane group, or an ``ATOMIC_CAS`` on lane 10 after its ``CAS_OPERAND``, each
measured as the atomic's case. In the fourth, the register file holds every credit back and lets
one through 6 cycles after the load's handshake, and the response is offered in each cycle from 4
before that credit to 2 after. The load's latency without the response must be 6 cycles above an
idle block's (13 cycles, 14 at 16 lanes a pass), which shows that it waited for that credit alone.
ECO 1's patch keeps this case one credit short of its threshold of three, so the ECO revisions run
it as well.

To see that the cases reach the state, the bench was also built at 16 lanes a pass on two copies
of the issue stage, one without the credit half of the rule (``credit_ok`` in place of the
look-ahead while a pulse is in flight), the other without the whole ``head_waits_one_cycle`` term
of ``take_return``:

.. list-table::
   :header-rows: 1

   * - Case in ``line_priority``
     - Mended RTL, 16 and 32 lanes
     - Without the credit half, 16 lanes
     - Without the term, 16 lanes
   * - atomic on lane 10
     - pass
     - pass
     - fail, offers in cycles -2, -1, 0
   * - byte store on lane 10
     - pass
     - pass
     - fail, offers in cycles -2, -1, 0
   * - atomic on lane 26
     - pass
     - pass
     - fail, offers in cycles -2, -1, 0
   * - ``ATOMIC_CAS`` on lane 10
     - pass
     - pass
     - fail, offers in cycles -2, -1, 0
   * - load held for a credit
     - pass
     - fail, offer in cycle -1
     - fail, offer in cycle -1

The copy without the credit half gives one error::

    error: LOAD_SHARED #1171 (warp 9 reg 147 mask ffffffff size 2, waiting for a credit, line
    response offered in cycle -1) took 15 cycles from its handshake to wb_valid, limit 14
    BENCH FAIL

At 32 lanes a pass both copies pass, because every return is one pass. The ECO revision's bench,
built at 16 lanes a pass with both patches, passes ``line_priority`` and fails it in the same way on
a copy without the credit half. ``make lanes16`` passed its CAS case and all 12 bench runs, and ``make eco-bench``
passed every run of both ECO revisions with each ECO's mutant failing.

Not covered: the credit half is caught at one offer only (cycle -1). The credit case holds a load
that waits for a credit alone, not for the free cycle and a credit at once, and the credit's
timing comes from the register file model's hold rather than its delays. In the second pass the
latency counts from the load's own handshake, and the back-to-back check runs only in the first.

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

The ECO revision's whole run, as long as the base's, could not end before the top's results had
to be committed. Three runs limited with ``--only``, which are no sign-off, first checked the ECO
revision on main's RTL and the same build:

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

Each of the five goals passed in one of the last two runs, but no run judged all five, and
routing, drc and the audits of the constraints were left out. The ECO revision's whole sign-off
then ran on the same build, alone on the machine, with ``--record``, at 10 jobs, from main at
decebf6, and took 12,947 s::

    PASS  drc          3 of 3 items passed, 7638 s
    PASS  sdc          20 of 20 items passed, 11868 s
    PASS  routing      5 of 5 items passed, 12947 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS appledore_lsu-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its 19 figures equal run 28's (setup +14.865 ps at SS, hold +7.921 ps at FF, 329.96 mW, 83,503
synthesized cells), so ``runs/signoff.csv`` did not change. The frozen check allowed the 59
placement changes and the one clock-tree change that the patches list, and the levels check passed
against the partition's report of this run.

The bench's four later cases (d9f0589) put the partition's report out of date again, since its
bench reads the whole design. The partition's sign-off ran again on d9f0589, with ``--record``, at
14 jobs, and took 3,037 s::

    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 19 figures are unchanged. The tops' function checks on the new bench passed in limited runs,
which are no sign-off: the base top's in the CI trial below (lock, design, bench, coverage, mutants,
761 s) and the ECO revision's at 4 jobs beside the partition's run::

    SIGNOFF PARTIAL appledore_lsu-eco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The tops' whole sign-offs stand on the bench before these cases (f160939 and decebf6). The new
cases change neither the RTL nor the layouts, and the checks that read the bench passed on them.

Release bar
-----------

The partition's release run followed on the same build and RTL, alone on the machine, at 14 jobs::

    signoff run signoff/bank_partition.toml --release -j 14 -D build=build --out build/release/bank_partition
    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed all 21 items against ``runs/signoff.csv``, and its last check ended at
2,707 s. The release runs of the two tops, each about as long as its sign-off, have not been run
on main's RTL.

CI
--

``.ci/run`` on a clean clone of a68c92e with an empty home folder, at low priority beside the top's
sign-off: 17 steps passed, 0 failed, in 2,259 s (``eco-bench`` 782 s, ``lanes16`` 177 s). The time
is no measure of CI alone.

On a clean clone of the bench's new cases with the ECO patches computed again over them (the tree
of d9f0589), at low priority beside the ECO revision's sign-off: 17 steps passed,
0 failed, in 2,160 s. Its function checks of both levels (``--only lock,design,bench,coverage,
mutants``) passed on the new bench in 319 s and 761 s, ``eco-bench`` in 708 s and ``lanes16`` in
177 s.
