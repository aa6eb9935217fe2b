=====================================================
Run 18: the partition judged again, the top's records
=====================================================

Run 17 ended on two records. This run supplies them on the same build, without changing the
layout (the DEF of both levels is the one of run 17).

The partition's own whole sign-off, modes ``func`` and ``shift``, with 8 jobs, on the build
folder of the checkout, so that its report names the GDS that the top reads. A first such run
(6 jobs) on a copy of that build outside the checkout also gave SIGNOFF PASS, but its report
named no layout file, and the top's ``levels`` check could not match it. Figures equal those of
run 12::

    SIGNOFF PASS bank_partition: setup +41.4 ps (SS), hold +6.6 ps (FF), power 62.5 mW,
    static drop 0.65%, clock latency 220.8 ps

The top's recorded figures came from runs with ``--record`` of the checks that give them: bench,
size, placement, routing, power, slack, constrained and exceptions. In the first of these the
power check stopped, since the partition's report that the top's configuration now names was not
yet written; a second run of ``power`` alone recorded 324.8 mW.

With the partition's report in place, the top's ``levels`` check passes (22 s)::

    FAIL  levels       1 of 2 items passed, 22 s
            fail pending/*: nothing fails under the pending row appledore_lsu:levels: remove the row

and its row was taken out of ``signoff/pending``. The run with ``--record`` of the top's other
figure checks then ended (84 minutes; bench, size, placement, slack, routing, constrained and
exceptions pass) and wrote 16 figures to ``runs/signoff.csv``, with the power of the run above:
17 rows for the top. Its own power check had stopped for the reason given above. The ``record``
check has not yet run against these rows; ``signoff/pending`` is empty.
