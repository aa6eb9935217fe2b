===================================================================
Run 23: release runs and the remaining steps on run 22's build
===================================================================

Run 23 runs what run 22 left open, on run 22's build folder (its layouts, views and sign-off
reports, from the clean ``make signoff`` of 6e37f97) without rebuilding it. The release runs are
made from the checkout of main at e28e40f (0329499 from the partition's run on, which changed
only the integration notes), whose design, bench, constraints, flow and sign-off
configurations are those of 6e37f97 (later commits changed only documents, ``runs/``, the README,
``make release`` and ``scripts/release.sh``), with the build folder linked in, so that the
``lock`` check compares the locked limits. Each is the command of ``scripts/release.sh``, one
whole sign-off run at a time.

Release runs
------------

**ECO revision's top.** ``signoff run signoff/appledore_lsu_eco.toml --release -j 7 -D build=build
--out build/release/appledore_lsu_eco`` passed after 3 h 23 min, with the top's third DRC draw
(five jobs) and the hand-off beside it after its first hour::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 1086 s
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  mutants      2 of 2 items passed, 2070 s
    PASS  ir           2 of 2 items passed, 3344 s
    PASS  lvs          7 of 7 items passed, 4351 s
    PASS  drc          3 of 3 items passed, 10623 s
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 393898 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed, 12158 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS appledore_lsu-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals run 22's record of the ECO revision (setup +15.882 ps at SS, hold +9.944 ps
at FF, power 324.34 mW, 81,529 synthesized cells, 182,560 um2 of die), and ``lock`` found both
locked limit files unchanged. ``levels`` read the partition's sign-off of run 22 (PASS). The
mutant check's one survivor in the top's draw (one bit of ``|rsp_lane_valid`` stuck at 1, which
only holds a clock gate open) is the power-only mutant listed in the bench's known weaknesses;
the base top's run 22 drew the same one.

**Partition.** ``signoff run signoff/bank_partition.toml --release -j 8 -D build=build --out
build/release/bank_partition`` passed after 54 min 55 s, with the ECO revision's scan shift
beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  routing      6 of 6 items passed, 877 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1804 s
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
            note: 34548 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1825 s
    PASS  ir           2 of 2 items passed, 1964 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 22's record (setup +8.134 ps at SS, hold +3.281 ps at FF, power 62.358
mW, 36,614 synthesized cells, 24,270 um2). The mutant check's three control survivors are those
that the bench's known weaknesses list (clock gates held open and idle-pin writes, which the ports
do not show at 32 lanes a pass).

**Base top.** ``signoff run signoff/appledore_lsu.toml --release`` has not been run: at about
3 h (run 22's top took 2 h 59 min) it did not fit after the other two in the time of this run.
It is the one release bar left open, and release 1.0 waits for it.

Hand-off
--------

``make handoff`` on the build (2 min 22 s) collected 48 files, 4.1 GB, under
``build/handoff/``: for each revision (``base``: ``bank_partition`` and ``appledore_lsu``;
``eco``: ``bank_partition`` and ``appledore_lsu_eco``) the routed database, DEF, GDS, netlist,
SPEF, LEF, the Liberty views at the slow, fast and typical corners, the SDC of modes ``func``
and ``shift``, and the sign-off report of the level, with a ``MANIFEST`` of SHA-256 sums. The
top's files are 428 MB (database), 389 MB (GDS), 544 MB (SPEF) and 15 MB a Liberty view. None
is committed.

The ECO revision's scan shift
-----------------------------

``make BUILD=build appledore_lsu_eco-scan-shift`` (``scripts/scan_shift.sh`` with the ECO
revision's routed top and the base's partitions), beside the partition's release run, passed in
43 min 43 s: about 29 minutes compiling the flat netlist at four jobs and 15 minutes of
simulation (62 us of shift at 10 ns)::

    chain 0: 5695 flops, 5803 inversions, 4 latches, through u_partition_0 chain 0 (653), ...
    chain 1: 5696 flops, 5900 inversions, 4 latches, through u_partition_0 chain 1 (653), ...
    ...
    chain 7: 5696 flops, 5764 inversions, 4 latches, through u_partition_0 chain 7 (653), ...
    appledore_lsu_eco: shift pass

All eight chains shift through all four partitions. ECO 2's ``LOAD_SECTOR`` flop is stitched
into chain 1, which grows from 5,695 to 5,696 flops, so the chains stay within one flop of each
other (5,695 or 5,696).

The top's third DRC draw
------------------------

``signoff run signoff/appledore_lsu.toml --only drc --seed 3 -j 5 -D build=build --out
build/drc_seed3``, on run 22's final layout of the base top, beside the ECO revision's release
run after its first hour (2 h 41 min)::

    PASS  drc          3 of 3 items passed, 9654 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 401035 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL appledore_lsu (not signed off): 1 passed; not run: lock, design, ...

378 of the top's 1,886 windows, no marker. At each level the sign-off's own draw (run 22) and two
further draws (the partition's in run 20, the top's ``--seed 2`` in run 22 and this one) have
found no marker. A memory guard (stop the draw below 4 GB of free memory) watched it and never fired; the machine
held at most 41.6 GB, 5 minutes into the draw.


CI
--

``.ci/run`` on a clean clone of b5ca288 with an empty home folder, after the partition's release
run had ended: 14 steps passed, 0 failed, in 23 min 10 s. The CI script now starts the top's
early checks once the top is placed (``top-place``, 208 s), beside its clock tree and routing
(``top-flow``, 514 s; ``top-early``, 442 s), and runs equivalence (60 s) beside flat timing
(62 s). The last CI log before the change, with both in series, took 38 min 48 s on this machine
under an unrecorded load, so the two times do not measure the change alone.


Open
----

* The base top's release run (``signoff run signoff/appledore_lsu.toml --release -j 7 -D
  build=build``, about 3 h, alone or with at most one DRC draw beside it after its first hour).
  Then release 1.0 can be named.
* ECO 2's wrong netlist: the proof is still not seen to fail on it (undecided), a listed miss in
  *Appledore-LSU functional ECOs*, Limits.
