=====================================================
Run 24: the base top's release run, and release 1.0
=====================================================

Run 24 makes the one release bar that run 23 left open, the base top's ``signoff run --release``,
on run 22's build folder (the layouts, views and sign-off reports of the clean ``make signoff`` of
6e37f97), without rebuilding it. It runs from the checkout of main at a03fcd2, with the build
folder linked in, so that the ``lock`` check compares the locked limits. The design, bench,
constraints, flow and sign-off configurations of a03fcd2 are those of 6e37f97: later commits
changed only documents, the drawings, ``runs/``, the README, ``make release``,
``scripts/release.sh`` and ``scripts/ci.sh``. The run was alone on the machine.

Base top
--------

``signoff run signoff/appledore_lsu.toml --release -j 7 -D build=build --out
build/release/appledore_lsu`` passed after 2 h 46 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1570 s
    PASS  slack        36 of 36 items passed, 1680 s
    PASS  lvs          7 of 7 items passed, 2373 s
    PASS  ir           2 of 2 items passed, 3574 s
    PASS  routing      5 of 5 items passed, 6700 s
    PASS  drc          3 of 3 items passed, 9742 s
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 393766 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS appledore_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals run 22's record of the base top to the record's six digits (setup +20.238 ps at SS, hold +10.407 ps at
FF, power 324.323 mW, 81,238 synthesized cells, 182,565 um2 of die), and ``lock`` found both
locked limit files unchanged. ``levels`` read the partition's sign-off of run 22 (PASS). The
mutant check's one survivor in the top's draw (one bit of ``|rsp_lane_valid`` stuck at 1, which
only holds a clock gate open) is the power-only mutant listed in the bench's known weaknesses, as
in run 22 and in the ECO revision's release run of run 23. The machine held at most 36.4 GB,
1 h 45 min into the run.

Release 1.0
-----------

With this run every level of each revision has passed ``signoff run --release`` on the build of
one clean ``make signoff`` (run 22):

==========================  ==================  ========  ================  ======
Level                       Revision            Checks    Time              Run
==========================  ==================  ========  ================  ======
``bank_partition``          both                29        54 min 55 s       23
``appledore_lsu``           base                30        2 h 46 min        24
``appledore_lsu-eco``       ECO                 31        3 h 23 min        23
==========================  ==================  ========  ================  ======

Release 1.0 is the design of 6e37f97 with the layouts, views and reports of run 22's build, and
the hand-off that ``make handoff`` collected from that build in run 23. The README names it.

Open
----

* ECO 2's wrong netlist: the proof is still not seen to fail on it (undecided), a listed miss in
  *Appledore-LSU functional ECOs*, Limits.
