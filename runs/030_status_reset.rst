=========================================
Run 30: register reset values after use
=========================================

A copy of the top whose ``STATUS`` register keeps its value through reset (in
``rtl/top/config_registers.sv`` the line ``status <= '0;`` of the reset branch left empty) passed
every check of CI on de670ad. The sign-off command runs the bench in a two-state simulator that
starts every register at zero, so ``STATUS`` read zero after the first reset whether or not it was
reset, and no run read ``STATUS`` after a later reset that came with a flag set. The flags show at
the ports through a configuration read, so the bench can catch the fault. The RTL did not change;
the bench gained a case.

Test
----

The ``config`` run ends its ordered cases with one more (75471ab): ``COUNT_ENABLE`` is written to 1,
and a conflict-free load, a reserved operation (``BAD_OP``), a ``CAS_OPERAND`` with a load between
it and its ``ATOMIC_CAS`` (``CAS_ORDER``) and a two-line global load follow; an L1 response with an
id that is not outstanding is then injected (``UNEXPECTED_ID``). ``STATUS`` and the four counters
are read, which the model expects at 7 and above zero, then the block is reset for 3 cycles and
every index from 0 to 11 is read. The model clears its registers at reset, so each read must give
the register's reset value (*Appledore-LSU interface*, section Configuration registers).

The bench was built with the simulator, as the sign-off command builds it, on main's RTL and on
copies of ``config_registers`` that each leave out one reset assignment, and the ``config`` run was
run on each:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench of de670ad
     - Bench of 75471ab
   * - main
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - ``STATUS`` without reset (the fault)
     - ``BENCH PASS`` (302 requests, 281 beats)
     - ``BENCH FAIL``, 2 errors: ``CONFIG_READ #158 ... of register 2 returned 00000007, expected
       00000000 (edge 703)``, and a later read of the random traffic
   * - ``COUNT_ENABLE`` without reset
     - not run
     - ``BENCH FAIL``: ``CONFIG_READ #157 ... of register 1 returned 00000002, expected 00000000``
       and the counters that kept counting after the reset
   * - the four counters without reset
     - not run
     - ``BENCH FAIL``: ``CONFIG_READ #160 ... of register 4 returned 00000010, expected 00000000``
       and the other three counters

The sign-off command's own function checks (``--only lock,design,bench``) on a copy of 75471ab's
tree with the fault failed the bench check on this run alone::

    FAIL  bench        14 of 15 items passed, 161 s
            fail run/test=config: BENCH FAIL, after: error: CONFIG_READ #158 (warp 38 reg 158 mask
            ffffffff size 3) of register 2 returned 00000007, expected 00000000 (edge 703)

On main's RTL every other run of the new bench passes as well.

ECO patches
-----------

The new case moves lines of the bench and changes the ``config`` row of the bench's README, which
ECO 2's patch also changes, so the patches were computed again: applied to the new sources, the
rejected README hunk merged by hand into the changed row, and written with ``git diff``. No RTL hunk
changed, so the patched RTL of both ECO revisions, their netlists and layouts are those of run 29.

CI
--

``.ci/run`` on a clean clone of 75471ab with an empty home folder, alone on the machine: 17 steps
passed, 0 failed, in 1,331 s. The function checks of both levels (``--only lock,design,bench,
coverage,mutants``) passed in 160 s and 474 s, ``eco-bench`` in 531 s (the ``config`` run passing
on both ECO revisions) and ``lanes16`` in 164 s (the ``config`` run passing at 16 lanes a pass).

Open
----

* The whole sign-offs stand on earlier benches: the partition's on d9f0589, the top's on f160939
  and the ECO revision's on decebf6. Only the function checks of both levels (``--only lock,design,
  bench,coverage,mutants``) ran on this bench, in CI, which is no sign-off.
* The reset check (``make reset-x``, outside CI) reads ``STATUS`` after reset from an unknown start
  but judges only the control outputs and the first two beats, so it would not show an unknown
  ``STATUS``. It was not changed.
* The copies without the reset of ``COUNT_ENABLE`` or of the counters were not run on the bench of
  de670ad, so whether the earlier bench caught them is not known.
