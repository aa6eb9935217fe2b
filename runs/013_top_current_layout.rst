================================
Run 13: the top's current layout
================================

The top was built with the flow of 5f975d8 (repair keeps every buffer, slew margin 40%) on the
partition of run 12, with 6 cores. This is the layout that the status table reports. Sign-off was
run on it for the groups ``slack``, ``electrical``, ``power`` and ``ir`` only: no whole top run
has finished.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Source
   * - Setup, hold (ps)
     - +32.6, +6.8
     - sign-off, partitions as timing views, both modes, SS, TT and FF
   * - Setup, hold (ps)
     - +28.7, +7.9
     - flow report after extraction
   * - Register paths, flat: setup at SS, hold at FF (ps)
     - +28.7, +6.5
     - ``make flat-timing``, both modes
   * - Into the partitions, flat: setup, hold (ps)
     - +42.4, +69.6
     - ``make flat-timing``
   * - Out of the partitions, flat: setup, hold (ps)
     - +46.1, +23.7
     - ``make flat-timing``
   * - Port paths, flat, shown only: setup, hold (ps)
     - +7.1, +2.0
     - ``make flat-timing``
   * - Insertion delay, SS and FF (ps)
     - 436.4, 284.7
     - ``make flat-timing``, latest clock arrival at 45,702 flop and SRAM clock pins
   * - Skew, SS and FF (ps)
     - 73.7, 60.5
     - ``make flat-timing``, spread of those arrivals
   * - Cells, SLVT share
     - 160,373, 1.1%
     - flow report
   * - Design area, utilization
     - 119,942 um2, 66%
     - flow report
   * - Router violations
     - 0
     - router's report
   * - Equivalence of the routed netlist to the RTL
     - proved, 2,270 outputs and 7,952 macro pins
     - ``make appledore_lsu-equivalence``

Sign-off's electrical check still found two pins over the slew limit at SS, and none at TT or FF::

    FAIL  electrical   11 of 13 items passed, 886 s
            fail slew/func/SS: 2 pins over; worst u_partition_0/pass_row[109] 0.3435 ns (at most 0.3183),
            _086297_/A 0.3367 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 888 s

Both are long nets whose extracted load exceeds what repair estimated at global route. They are
listed in ``signoff/pending`` and are to be mended by an ECO on the routed database (a larger
driver on each), which avoids another full layout.

The groups ``power`` and ``ir`` were run as well, now with each partition drawing the 62.4 mW of
its own sign-off. The block draws 326 mW, 273 mW of it in the partitions and register files::

    OPEN  ir           0 of 2 items passed, 1136 s
            fail drop/VDD: 3.6779 % (at most 2), 25.7 mV at u_partition_2 (341.16, 340.953)
            fail drop/VSS: 3.826 % (at most 2), 26.8 mV at u_pending_table.g_sram[1].u_sram.u_macro (194.466, 261.792)

The worst points are where the analysis feeds a macro's whole current in at one point: a
partition on VDD, a register file on VSS. In run 10, without the partitions' power, standard cells
next to the register files sat 1.6% below the supply and cells far from them 0.9%. The register
files' Liberty power (5.8 mW each) is nearly three times the specification's estimate. The next
step is the grid over the partitions' supply pins and the register files, judged with this
analysis.

``make scan-shift`` (``scripts/scan_shift.sh``) shifted a pattern through every chain of both
routed netlists of this layout and passed, in 31 minutes with 3 threads, most of it compiling the
top's model: eight partition chains of 653 flops, and eight top chains of 5,695 or 5,696 flops and
four lockup latches, each through chain N of all four partitions in index order.

Not run on this layout: DRC, the router check, clocks, SDC, exceptions and gate-level simulation.
