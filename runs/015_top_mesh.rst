============================================
Run 15: a stronger M8 and M9 mesh at the top
============================================

The top of run 14 with the M8 and M9 straps of the power mesh widened and brought closer: M8
2.0 um every 10 um for each rail (was 1.6 every 25), M9 3.0 um every 10 um (was 1.6 every 25),
with M8 to M9 cuts at 0.456 um. Signal routing stops at M7, so these layers hold nothing else.
Sign-off was run for the groups ``slack``, ``electrical``, ``power`` and ``ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Static drop, VDD
     - 3.68% (25.7 mV) at u_partition_2
     - 2.18% (15.3 mV) at u_partition_2
   * - Static drop, VSS
     - 3.83% (26.8 mV) at a register file
     - 2.26% (15.8 mV) at u_partition_0
   * - Worst standard cell, VDD and VSS (mV)
     - 11 and 13
     - 5.4 and 5.7
   * - Power (mW)
     - 326
     - 327
   * - Setup, hold, sign-off (ps)
     - +32.6, +6.8
     - +16.8, +5.0
   * - Cells
     - 160,394 (run 14)
     - 160,689

Sign-off's lines::

    PASS  electrical   13 of 13 items passed, 892 s
    PASS  slack        36 of 36 items passed, 895 s
    PASS  power        3 of 3 items passed, 1099 s
    OPEN  ir           0 of 2 items passed, 1604 s
            fail drop/VDD: 2.1794 % (at most 2), 15.3 mV at u_partition_2 (341.16, 340.953)
            fail drop/VSS: 2.2643 % (at most 2), 15.8 mV at u_partition_0 (59.424, 113.817)

Diagnosis, from the analysis's own current file (``ir/VDD.current.csv``): the standard cells now
sit within 6 mV of the supply, and the rest of the drop is next to the macros. The analysis feeds
each partition's current into each of its M6 supply pins at the partition's centre line: over
u_partition_2 the M6 to M7 cuts carry 89.7 mA in all, the most (1.2 to 1.3 mA each) at the M7
strap nearest that line, 3.2 um from it. Each such crossing had two to six cuts, since the M6 to
M7 connection used a pitch of 0.34 um across M7 to keep the kit's 45 nm cut spacing, and at
8.2 ohm a cut and 0.4 ohm a square on the 0.288 um M6 pin, each of the two steps costs about
5 mV at that current (an estimate from the file's currents and the kit's resistances).

Next: the M6 to M7 cuts at an 80 nm pitch, which keeps 48 nm between cuts and gives each
crossing about three times as many.
