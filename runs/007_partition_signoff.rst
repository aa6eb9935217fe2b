=====================================
Run 7: first whole partition sign-off
=====================================

The first whole sign-off of ``bank_partition`` ran on the routed partition of run 5 (layout of
ee7a55d, checked out at 373e70a), in modes ``func`` and ``shift``, with 8 cores in 28 minutes.
The verdict was SIGNOFF FAIL with 25 checks passed and three failed::

    FAIL  structure    5 of 6 items passed, 40 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": pass_last
    FAIL  gatesim      0 of 22 items passed, 1088 s
            fail synth/test=workload: fails from ones: %Error: request_queue.sv:253: Assertion failed in
            appledore_lsu_tb.dut.u_request_queue: ALIGN result without a store entry to fill
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bank_partition

Timing, layout and power all passed. The main figures were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Target
   * - Setup slack, SS (ps)
     - +22.8
     - 0
   * - Hold slack, FF (ps)
     - +2.2
     - 0
   * - Clock latency at SS (ps)
     - 236.6
     - 260 (plan)
   * - Clock skew (ps)
     - 35.4
     -
   * - Port skew (ps)
     - 15.1
     - 30
   * - Static drop (%)
     - 0.66
     - 1.0 (partition share)
   * - Utilization (%)
     - 55.0
     - 55
   * - Lines and branches covered (%)
     - 100 / 100
     - 90
   * - Router violations, DRC, LVS
     - 0, 0, pass
     - 0

Causes
------

``pass_last`` had been carried into the partition only for a bank assertion that every pending
lane was served by the last pass. Synthesis dropped it, and the register that drove it at the top
served nothing else. The end-of-pass check duplicates the bench's scoreboard, which compares every
result word, so the port, the top's register and the assertion were removed.

The gate-level runs fail only from the all-ones start state, and in the first clock edge. The
top's reset stages power up at 1, so its checks were armed before the reset reached them, and
``align_delay_3`` (also 1) fired the request queue's assertion. The checks in the top now also wait
for the reset pin, which the bench holds low from time zero. The logic was not changed.

The SRAM power came from the SRAM's Liberty view (47.4 mW for 16 macros at the workload's
activity), above the specification's estimate of 1.5 mW each, so the drop figure is on the safe
side. The partition is rebuilt from the changed RTL and signed off again as run 8.
