==========================================
Run 20: whole sign-off, cut off at the top
==========================================

Run 20 was ``make signoff`` from a clean checkout of 2f909ff (a serial run of every step). Its
layouts were the same as run 19's final layouts (the DEFs compared equal). The machine it ran on was
replaced while the top's whole sign-off was still in its DRC check, so that run has no verdict, and
none of its reports or figures were kept. What its log had printed by then:

* ``bank_partition``: SIGNOFF PASS, 27 checks passed. Setup +8.1 ps at SS (``pass_valid`` to the
  enable of the pass register's clock gate, bound by the input delay of 0.62 ns that sign-off counts
  from the partition's register leaf), hold +3.3 ps at FF (``bank_q[30]`` to ``lane_bank_q[30]``,
  bound by 21 ps of skew between a gated and an ungated leaf). Power 62.4 mW with 2.96 mW for each
  of the 16 SRAMs; static drop 0.58% VDD and 0.73% VSS against the partition's 1%.
* ``appledore_lsu``: every check that had ended passed, among them slack (36 items), electrical,
  LVS, power and static drop (1.78% VDD and 1.95% VSS against the top's 2%, with 5.79 mW for each
  register-file SRAM). DRC, clocks, constraints, levels, goals and record had not ended.
* The partition's two further DRC draws (``--seed 2`` and ``--seed 3``) on the same layout drew 56 of
  276 windows each and found no marker.

Run 21 repeats the whole sign-off from a clean checkout, with the ECO revision.
