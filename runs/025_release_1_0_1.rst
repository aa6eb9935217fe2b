=========================================================
Run 25: release 1.0.1, both revisions rebuilt from main
=========================================================

Release 1.0 named the design of 6e37f97 with the build of run 22. Its ECO revision could not be
built again from main at 682a39b: that commit rewrote row S1 of the review table, a line that ECO
1's patch also changes, and the patches apply with no fuzz, so every step that starts from the
patched sources (the ECO bench, ``make eco`` and the ECO revision's sign-off) failed at once. CI
applied no patch, so the commit had landed. The base revision still rebuilt and signed off from
that checkout, with every recorded figure equal to run 22's.

What changed
------------

* d1ebfd8 computed both patches again on the tip of main. ECO 1's hunk of the review table now
  turns main's row S1 (the ECO bench's ``test=credits``) into the ECO revision's (the issue
  stage's assertion and that test). Every other hunk applies as before at an offset, so the
  patched RTL, model and bench are those of release 1.0, and both mutant patches still apply.
* eb990f8 took the frozen check's exceptions out of the ECO configurations. The ECO chain writes
  them from each ECO's patch (the cells that it removes, and each new flop as a clock sink) into
  ``build/eco/NAME/frozen.toml`` with ``scripts/eco_frozen.py``, and the configuration includes
  that file, so a base laid out again needs no edit. On run 22's build the frozen check passed with
  the written file (7 of 7 items, 518 s) and failed when the file was written from ECO 2's patch
  alone::

      FAIL  frozen       6 of 7 items passed, 517 s
              fail placement: 3 changes: _109351_ (removed), _138249_ (removed), _138266_ (removed)

* 843a70e moved the equivalence tool's message on ECO 2's wrong netlist into ``tools/README.rst``.
* b185df7 has CI build both ECO revisions' patched sources (step ``eco-sources``, under a second),
  and f1ce519 adds the bench of both ECO revisions with each ECO's mutant (step ``eco-bench``).

The design, bench, constraints, flow and sign-off limits of b185df7 are those of 6e37f97.

CI
--

Two runs of ``.ci/run`` with an empty home folder, each on a clean clone, alone on the machine
but for the tail of this run's partition sign-off and scan shift:

* f1ce519 (main): 16 steps passed, 0 failed, in 26 min 41 s. ``eco-bench`` took 509 s beside the
  flow, after the function checks.
* A scratch branch on f1ce519 whose one commit rewords row S1 of the review table, as 682a39b had
  done: CI failed, as it must::

      --- eco-sources FAILED in 0 s; last lines:
      1 out of 1 hunk FAILED -- saving rejects to file doc/design_review.rst.rej
      --- eco-bench FAILED in 1 s; last lines:
      writeback_credits: FAIL, eco/writeback_credits.patch does not apply
      failed steps: eco-sources eco-bench
      14 passed, 2 failed
      make: *** [Makefile:24: ci] Error 1

The scratch branch was never pushed to main.

The clean run
-------------

``make signoff`` started at 11:58 on a clean clone of b185df7 with an empty build folder. Steps
and times so far (``build/signoff/steps.txt``)::

    eco-bench passed 494          partition-layout passed 526     top-layout passed 1516
    bank_partition passed 4329    scan-shift passed 5682          reset-x passed 6

The script's own shell was held stopped from 13:13 to 14:07 while the two CI runs above had the
machine, so ``scan-shift`` counts that wait (the scan shift itself had ended by 13:27), and the
top's layout and the partition's sign-off ran slower than in run 22 beside the trials of run 26.

::

    SIGNOFF PASS bank_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so the partition's recorded figures equal run
22's: setup +8.134 ps (SS), hold +3.281 ps (FF), 62.36 mW, 52,809 placed cells. Scan shift passed
through all eight chains at both levels, and the four-state reset check passed.

The top's sign-off ran beside the ECO chain (``make layouts``, 1,923 s) and the other checks, and
passed after 3 h 5 min (``appledore_lsu passed 11117``)::

    SIGNOFF PASS appledore_lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of the top equals run
22's: setup +20.238 ps (SS), hold +10.407 ps (FF), 324.32 mW, 140,622 placed cells. The project's
own checks on both revisions passed beside it, each figure equal to run 22's: flat timing of the
base (setup +13.6 ps at SS, hold +4.3 ps at FF, hold into the partitions +83.9 ps, insertion
439.8 and 286.2 ps, skew 77.4 and 61.9 ps) and of the ECO revision (setup +6.7 ps at SS, hold
+4.3 ps at FF), equivalence of both routed netlists to the RTL, the floorplan and route checks,
and the ECO chain: the two ECO layouts add 51 and 12 cells and remove 3, no base cell moved, and
each layout's netlist is proved equal to its patched RTL. The chain wrote the frozen check's exceptions from the patches, the same names as
before::

    except = ["_109351_", "_138249_", "_138266_", "u_issue.u_config.load_sector*"]

The ECO revision, resumed
-------------------------

The script was stopped at 17:12, as the ECO revision's sign-off began, so ``steps.txt`` then
ended with ``appledore_lsu passed 11117``. The last three steps ran from 17:42 to 21:48 on this
run's build in the same clone of b185df7, with the commands of ``scripts/signoff.sh``, each
appending its line to ``steps.txt``::

    appledore_lsu_eco passed 12240    eco-scan-shift passed 2396    handoff passed 96

::

    SIGNOFF PASS appledore_lsu-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure of the ECO revision
equals run 23's: setup +15.9 ps (SS), hold +9.9 ps (FF), 324.34 mW, static drop 1.78% VDD and
1.95% VSS, 63 cells added, 3 removed, 39 resized and none moved. The ECO revision's scan shift
passed through all eight chains (5,695 or 5,696 flops each, through the four partitions), and
``make handoff`` collected both revisions (48 files and a manifest). ``steps.txt`` now holds all
18 steps of ``scripts/signoff.sh``, each passed, and the clone's ``git status`` stayed clean. Its
line ``eco-equivalence passed 0`` took no time because the ECO chain in ``eco-layout`` had
already proved both ECO layouts equal to their patched RTL, so make had nothing left to run. With
every step passed, release 1.0.1 is b185df7 with this run's build.

CI on d7b0ecc
-------------

CI on d7b0ecc, the commit that recorded the first part of this run, failed after 1,428 s with 11
steps passed and 5 failed, all for a full disk: the top's detailed route could not write its
database (``No space left on device``), so the top's route check, the bump points and flat timing
had no input, and equivalence ran out of room for its proof. Build folders outside the checkout
had filled the machine's disk: run 22's build, two earlier CI clones and three trial worktrees of
run 26 were removed, which left 82 GB free, and this run's clone was kept. The commits after
d7b0ecc change only the README and the run records. A CI run on a clean clone of 72e92dd with an
empty home folder then passed: 16 steps passed, 0 failed, in 24 min 36 s.
