=====================================
Run 8: partition sign-off passes
=====================================

The partition was rebuilt from the RTL of 900dc77 (``pass_last`` removed, top checks waiting for
the reset pin) with the flow of a11c42e, 8 cores, and signed off whole in modes ``func`` and
``shift`` with 6 cores in 28 minutes, recorded in ``runs/signoff.csv``::

    PASS  structure    6 of 6 items passed, 38 s
    PASS  gatesim      22 of 22 items passed, 1024 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1040 s
    SIGNOFF PASS bank_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (ee7a55d layout)
     - Run 8
   * - Setup slack, SS (ps)
     - +22.8
     - +36.9
   * - Hold slack, FF (ps)
     - +2.2
     - +6.4
   * - Clock latency at SS (ps)
     - 236.6
     - 222.9
   * - Clock skew, port skew (ps)
     - 35.4, 15.1
     - 35.6, 17.4
   * - Static drop (%)
     - 0.66
     - 0.62
   * - Placed cells, utilization
     - 56,557, 55.0%
     - 54,593, 54.3%
   * - SLVT share (flow report)
     - 6.6%
     - 7.7%
   * - Power (mW), SRAMs from their Liberty view
     - 63.1
     - 62.4

Removing ``pass_last`` took one input and its register out of the partition, and the layout came
out 2,000 cells smaller with 14 ps more setup slack. Hold at FF is the tightest figure. Flat timing
of the whole block (run 9) reads the worst register-to-register hold at FF as +6.9 ps.

Not judged here: the SRAM timing is an estimate from the typical-only view (sign-off's note), the
drop uses the SRAM Liberty power (about 3 mW each, above the specification's 1.5 mW), and the
DRC deck ran on 56 of the die's 276 windows.
