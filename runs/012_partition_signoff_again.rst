=========================================
Run 12: partition of the current flow
=========================================

The partition was rebuilt by the flow of 07bb2fe, whose port-buffer step put buffers on the scan
inputs (run 11), and signed off whole in modes ``func`` and ``shift`` with 6 cores in 28 minutes,
on the RTL of 17e823a, recorded in ``runs/signoff.csv``. A first attempt (the same layout) ended
in errors of the SDC and exceptions checks when the disk filled up, and was run again::

    PASS  gatesim      22 of 22 items passed, 1150 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1215 s
    SIGNOFF PASS bank_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 12
   * - Setup slack, SS (ps)
     - +36.9
     - +41.4
   * - Hold slack, FF (ps)
     - +6.4
     - +6.6
   * - Clock latency at SS (ps)
     - 222.9
     - 220.8
   * - Clock skew, port skew (ps)
     - 35.6, 17.4
     - 40.6, 12.5
   * - Static drop (%)
     - 0.62
     - 0.65
   * - Placed cells, utilization
     - 54,593, 54.3%
     - 54,411, 54.3%
   * - SLVT share (flow report)
     - 7.7%
     - 8.1%
   * - Lines, branches, mutants, control mutants (%)
     - 100, 100, 100, 80
     - 100, 100, 100, 80

The four surviving control mutants are the ones that ``tb/README.rst`` lists, none of which
changes what the ports show. Equivalence of the routed netlist to the RTL was proved by
``make bank_partition-equivalence`` in the CI run of 5f975d8. The partition's scan shift passed on
this layout (run 13).
