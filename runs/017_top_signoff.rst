============================================
Run 17: the final top and its whole sign-off
============================================

The top built with the flow of e9e3f61 over the partition of run 12: the M8 and M9 mesh of run 15,
M6 to M7 cuts at an 80 nm pitch, M7 straps every 5.4 um over the partitions, and the routed repair
padding hold to 8 ps at the ends under it. A clean clone of e9e3f61 rebuilt the same DEF for both
levels in CI (13 of 13 steps passed). This is the layout that the status table reports. The whole
sign-off ran in modes ``func`` and ``shift`` with 7 jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Source
   * - Setup, hold (ps)
     - +24.5 (SS), +9.8 (FF)
     - sign-off, partitions as timing views, both modes, SS, TT and FF
   * - Setup, hold (ps)
     - +22.9, +8.7
     - flow report after extraction
   * - Register paths, flat: setup at SS, hold at FF (ps)
     - +29.8, +6.5
     - ``make flat-timing``, both modes
   * - Into the partitions, flat: setup, hold (ps)
     - +30.7, +76.5
     - ``make flat-timing``
   * - Out of the partitions, flat: setup, hold (ps)
     - +36.1, +23.7
     - ``make flat-timing``
   * - Port paths, flat, shown only: setup, hold (ps)
     - +15.4, +6.5
     - ``make flat-timing``
   * - Insertion delay, SS and FF (ps)
     - 440.7, 285.3
     - ``make flat-timing``
   * - Skew, SS and FF (ps)
     - 71.6, 60.2
     - ``make flat-timing``
   * - Port registers, farthest from their mean clock arrival (ps)
     - 10.1 (inputs), 10.6 (outputs)
     - flow report, at most 30
   * - Static drop, VDD and VSS
     - 1.79% (12.5 mV), 1.95% (13.7 mV), both at pending-table register files
     - sign-off, at most 2%
   * - Cells, SLVT share
     - 160,027, 1.1%
     - flow report
   * - Design area, utilization
     - 119,639 um2, 66%
     - flow report
   * - Router violations after the detailed route, after the repair
     - 0, 0
     - router's reports
   * - Equivalence of the routed netlist to the RTL
     - proved, 2,270 outputs and 7,952 macro pins in 23 s
     - ``make appledore_lsu-equivalence``
   * - Power, workload, TT (mW)
     - 324.8
     - sign-off
   * - Signal wire (um), router markers, DRC markers judged
     - 3,710,937, 0, 0
     - sign-off's router check and DRC

The whole sign-off took 93 minutes with 7 jobs, most of it the DRC deck on 378 of the die's 1,886
windows. Its results::

    PASS  lock, size, design, structure, bench, placement, coverage, grid, crossings, equiv, rtl,
          gatesim, macros, power, electrical, parasitics, slack (36 of 36), corners, mutants,
          drc, exceptions, clocks, constrained, sdc, lvs, goals
    N/A   frozen, rebuilt, antenna, faults
    FAIL  ir           2 of 3 items passed, 1582 s
            fail pending/*: nothing fails under the pending row appledore_lsu:ir: remove the row
    FAIL  routing      5 of 6 items passed, 3228 s
            fail pending/*: nothing fails under the pending row appledore_lsu:routing: remove the row
    PASS  drc          3 of 3 items passed, 4976 s
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 393916 markers lie in 13 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail bank_partition: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for appledore_lsu: run once with --record, and commit it
    SIGNOFF FAIL appledore_lsu (not signed off): 26 passed; failed: routing, ir, levels, record

The drop and the router check pass: their rows in ``signoff/pending`` were taken out. The drop's
worst points are now the pending table's register files (VDD 12.5 mV at g_sram[0], VSS 13.7 mV at
g_sram[2]), and the worst standard cells sit 5 to 6 mV below the supply. The router check found
none of the markers of runs 10 and 16 at the west partitions' pin edge on this layout. DRC was
judged on a fifth of the die's windows, as sign-off does at this size; the other windows were not
checked.

The two failures that remain are of record, not of the layout:

- ``levels``: the partition's own whole sign-off (run 12) judged the GDS of an earlier build. The
  partition rebuilt here has the same DEF, byte for byte, but a streamed GDS is not equal between
  builds, so sign-off found no run of the partition's own on this GDS. The top's configuration now
  names the partition's report in the same build folder, and that run is run 18.
- ``record``: ``runs/signoff.csv`` had no row for the top. A run with ``--record`` of the checks
  whose figures are recorded (bench, size, placement, routing, power, slack, constrained,
  exceptions) writes them (run 18).

The project's own checks on the same layout: ``make flat-timing`` passed (figures above), the
routed netlist was proved equal to the RTL, and ``scripts/scan_shift.sh`` shifted every chain of
both levels (8 partition chains of 653 flops; 8 top chains of 5,695 or 5,696 flops and four
lockup latches, each through chain N of all four partitions).

Known weaknesses: the flat port paths are shown and not judged; their hold reads +6.5 ps at FF.
The drop is an estimate while the register files' and partitions' power is taken from Liberty and
from the partition's own run. The survivor of the mutant check (one bit of ``|rsp_lane_valid``
stuck at 1) is the known power-only mutant listed in ``tb/README.rst``.
