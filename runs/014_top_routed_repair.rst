================================
Run 14: repair of the routed top
================================

The top of run 13 was rebuilt on this machine from the committed flow (same cells, same slack)
and then given a repair of its routed database as the first hook of the fill step (ce6dc19,
4a135e4). The repair extracted the routed wires and mended every pin within 10% of its slew or
capacitance limit. Sign-off was run for the groups ``slack`` and ``electrical`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Source
   * - Pins at or over a limit before the repair, after it
     - 6, 0
     - the repair's own log (fill step)
   * - Cells resized, buffers added
     - 18, 21
     - the repair's own log
   * - Setup, hold (ps)
     - +32.6, +6.8
     - sign-off, partitions as timing views, both modes, SS, TT and FF
   * - Setup, hold (ps)
     - +28.7, +7.9
     - flow report after extraction
   * - Register paths, flat: setup at SS, hold at FF (ps)
     - +28.7, +6.5
     - ``make flat-timing``, both modes
   * - Insertion delay, skew at SS (ps)
     - 436.4, 73.7
     - ``make flat-timing``
   * - Cells
     - 160,394
     - flow report
   * - Router violations after the detailed route, after the repair
     - 0, 0
     - router's reports
   * - Equivalence of the routed netlist to the RTL
     - proved, 2,270 outputs and 7,952 macro pins in 24 s
     - ``make appledore_lsu-equivalence``

Sign-off's electrical check now passes; its only failure was the pending row that no longer had
a miss under it, which was then taken out::

    FAIL  electrical   13 of 14 items passed, 966 s
            fail pending/*: nothing fails under the pending row appledore_lsu:electrical: remove the row
    PASS  slack        36 of 36 items passed, 969 s

The six pins were loads at the far end of single-load nets of 138 to 196 um, each driven by a
repair buffer or inverter in the spine (BUFx5, BUFx6f, INVx4 in RVT) and running east to west
across it. Most of their delay is the wire's own, so buffering them halfway serves better than a
larger driver. The repair's log lists what it did to each.

Next: the static drop of run 13, which this repair does not touch.
