===================================================================
Run 27: hold cells cut at their cause, and the repair buffers tried
===================================================================

Run 26 sorted the block's 105,230 repair and hold cells by what they serve. This run puts the
fixes that its analysis justified into the flow, tries the others at placement or global route,
and lays out both levels with the fixes kept. One fix of run 26, the partition's minimum input
delay of 60 ps (T4), breaks a bound of the specification and was taken out again. Trials continue
run 26's numbering; each started from the databases of release 1.0.1 (run 25) in a build folder of
its own, the top's trials with that release's partition views. Counts are repair plus hold cells
of a level, by the names that the flow gives them (the classes of ``make records``).

What changed
------------

On the branch ``hold-at-cause`` (see *Where the changes stand* below):

* **Hold repair may use the kit's delay cells.** The platform bars every ``*xp*`` size, and with
  them the delay cells ``HB1xp67`` to ``HB4xp67``, so hold was padded with ``BUFx2`` and
  ``BUFx4`` of 10 to 15 ps each. The hold pass after the tree and at global route now frees the
  RVT and LVT delay cells; the setup pass keeps the bar, so that no delay cell stands on a late
  path. The check that the eight cells are loaded stops the step when they are not: with the RVT
  library alone it failed with "found 4", and it passed with both libraries at two corners.
* **The hold pass pads only the ends under its margin.** The router's hold pass also padded ends
  that met the margin but that it judged narrow: at the top's global route of T11 it found 119
  ends under the 10 ps margin and added 5,184 hold cells, and in the partition 14 ends and 643
  cells. Its option for padding missed ends alone (``tools/README.rst``), which the routed repair
  already used, now serves both passes.
* **Hold into the partition's SRAMs is aimed 10 ps further in layout.** With the last change the
  partition's sign-off read its five worst hold ends at the SRAMs' write data, +0.1 to +6.7 ps
  (T12), 6 to 10 ps below the flow's own figure for the same path (+6.4 ps on extracted wires).
  The flow's constraints give the SRAMs' clock pins 18 ps of hold uncertainty instead of 8, in
  the layout's mode only; sign-off's modes keep 8 ps.
* **The partition's maximum input delay counts from the same register leaf as its minimum.**
  The layout tool applied the leaf reference to the minimum delay alone and sign-off's timer to
  both, so the layout timed the pass inputs about 245 ps easier than sign-off at SS. On the first
  layout with the changes above, a pass input routed long (``pass_data[19]`` through a slew
  buffer driving 21 fF) missed sign-off by 10.8 ps while the flow read it with +198 ps. The
  layout below took 405 ps from the leaf, which the flow now reads as given, but sign-off's
  ``sdc`` check holds the maximum to at least the plan's 620 ps from the clock pin at each corner
  that it checks, and at TT the leaf sits 177.1 ps after the pin: 582.1 ps failed (T18). The
  branch now states 480 ps (about 657 ps from the pin at TT and 705 ps at SS); no layout has been
  made with it yet.
* **The partition repairs its routed database before fillers**, as the top does. Setup into the
  SRAMs' write data moved by up to 25 ps between global route and the extracted wires, both ways
  (+22.7 to -1.9 ps on one layout, +10.6 to +5.6 ps on another), and flat timing read one such
  end 1.9 ps short. The routed repair took the partition from -1.6 ps setup and +5.8 ps hold to
  +7.3 and +8.2 ps in one round, with 16 hold cells.
* **Shift mode times ``scan_en``.** Both levels' shift mode held ``scan_en`` at 1 by case
  analysis, so no mode timed the net itself. It is now free in shift mode, which times the shift
  cycle, the capture cycle at the shift rate and ``scan_en`` into every scan flop and clock gate
  at the 10 ns clock (the specification's *Scan* section).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Change
     - Result (repair + hold cells; the flow's setup and hold)
   * - T11
     - both
     - T4 of run 26 (partition minimum input delay 60 ps) and the delay cells in the hold pass,
       to global route
     - partition 9,538 + 1,024 (+18.70 / +10.39 ps), top 45,095 + 8,912 (+15.33 / +10.39 ps),
       against 9,703 + 2,581 and 45,369 + 10,708; the delay cells took the place of buffers, but
       the hold pass went on padding ends that met its margin
   * - T12
     - both
     - T11, and the hold pass pads only ends under the margin
     - partition 9,641 + 252 (+21.67 / +10.07 ps), top 45,174 + 3,405 (+14.72 / +9.61 ps); the
       top's global route with 306 gcell edges over their adjusted capacity (281 in release
       1.0.1), all with free tracks. The partition routed with no router violation, and sign-off's
       slack and electrical checks passed (setup +8.3 ps at SS, hold +0.1 ps at FF), with the
       five worst hold ends all at SRAM write data (+0.1 to +6.7 ps)
   * - T13
     - top
     - a fixed repeater for each pair of partitions on each broadcast net, on the legal site
       nearest the middle of the spine at the height of the pair's pins (3,057 repeaters on
       1,531 nets), held from removal, their nets left to repair
     - after placement 41,686 repair cells and the 3,057 planned, 44,743 against 45,959: repair
       put 6,160 cells between the issue stage's registers and the planned repeaters and 2,139
       behind them. The registers sit in the south half of the spine, so the wire to the north
       pair is as long as before and is buffered as before; rejected
   * - T14
     - top
     - T12 with the repair's slew margin at 5% instead of 20%
     - 45,234 + 3,881 at global route against T12's 45,174 + 3,405; the repeaters do not follow
       the slew margin; rejected
   * - T15
     - partition
     - T12 with a hold margin of 20 ps
     - 9,641 + 1,417, the flow's hold +15.18 ps and setup +12.88 ps after routing; 1,165 more
       cells a copy for ends that were not short; rejected in favour of T16
   * - T16
     - both
     - T12 with 10 ps more hold aim at the SRAMs' clock pins; the top laid out again from its
       synthesis on these partition views
     - partition 9,058 + 512 after routing; sign-off's slack and electrical checks passed (setup
       +5.4 ps at SS, hold +5.1 ps at FF). Top 45,778 + 2,917 after routing, setup +23.2 ps and
       hold +8.2 ps in the flow; flat timing passed (setup +5.6 ps at SS, hold +6.0 ps at FF) and
       both netlists were proved equal to the RTL
   * - T17
     - partition
     - sign-off's constraint checks on T12's layout, with T4
     - the ``sdc`` check failed: with 60 ps from the register leaf, the minimum delay of the 1,842
       pass inputs reads 285.2 ps against the pin edge at SS, where the specification allows at
       most 250 ps; the leaf sits 225.2 ps after the pin there, so no figure over 24.8 ps fits.
       T4 was taken out, and the partition's pass inputs keep their hold cells
   * - T18
     - partition
     - sign-off's constraint checks on the final constraints of the layout below (maximum input
       delay 405 ps from the leaf, ``scan_en`` free in shift mode)
     - ``constrained`` (19 items) and ``exceptions`` (3 items) passed in both modes; ``sdc``
       failed on the maximum input delay of the 1,842 pass inputs, 582.1 ps against the pin edge
       at TT where at least 620 ps is asked, and passed its other 18 items

The ``exceptions`` item of T17's run also failed, on a line number: that run read the constraints
again at its end, after they had been edited during it. It was run again on the final
constraints (below).

The layout of both levels
-------------------------

The final flow of this run, without T4, laid the partition out again from release 1.0.1's
placement and the top from its synthesis on the new partition views, to GDS. Each level's
router and routed-repair markers are none, and the top's bump points equal the committed ones.

::

    level            repair    hold   total  (release 1.0.1)   wire at global route
    bank_partition    9,455   1,756  11,211  (12,284)           878,141 um (885,054)
    appledore_lsu    45,063   4,100  49,163  (56,094)         4,094,011 um (4,061,829)
    block            82,883  11,124  94,007  (105,230)

Checks on this layout:

* Flat timing passed: setup +7.0 ps (SS), hold +8.2 ps (FF), hold into the partitions +70.0 ps,
  insertion 448.5 and 298.6 ps, skew 74.4 and 60.5 ps (release 1.0.1: +13.6 and +4.3 ps).
* Both routed netlists were proved equal to the RTL.
* Sign-off's slack and electrical checks of the partition passed: setup +21.1 ps (SS), hold
  +6.8 ps (FF), against +8.1 and +3.3 ps in release 1.0.1.
* Sign-off's slack and electrical checks of the top passed: setup +25.9 ps (SS), hold +6.8 ps
  (FF), against +20.2 and +10.4 ps in release 1.0.1.
* Sign-off's constraint checks of the top, with ``scan_en`` free in shift mode, were not run (about
  three hours at the top); the partition's are T18.
* The ECO chain (``make eco``) stopped on this base. ECO 1's patch search ended with 113 cells
  added and 6 removed (51 and 3 on release 1.0.1's base), but its own check of the netlist built
  from the patch found 15 endpoints (``u_issue.pending_q``) that differ from the patched RTL on
  random vectors, so it wrote no patch. Its points 4, 8 and 9 moved the same four loads three
  times. Why the search goes wrong on this base is not yet known.

Where the changes stand
-----------------------

The changes are on the branch ``hold-at-cause`` (afb34a7 and b9c24ee for the tool settings,
70baa65 for the flow, the constraints and the specification, f54396a for the maximum input delay
of 480 ps), not on main. On main they would lay
out a base on which the ECO chain stops, so that ``make signoff`` could no longer build the ECO
revision; they join main with release 1.1, once the chain passes on the new base.

Repair buffers: what limits them
--------------------------------

The block keeps 82,883 repair buffers, against the target of 70,000 repair, hold and delay cells
in all. Three attempts on them in this run and the last (the planned repeaters of T9, T9b and T13,
the slew margin of T14, and the upper layers of T8), with run 26's T1, T2, T3, T5 and T10, changed
the count by less than 3% or made routing fail:

* At the top, 27,041 repair cells sit on the spine's 300 um broadcast and return nets. The repair
  puts a repeater about every 100 um of wire, which the wire's resistance on M2 to M5 sets, not
  the slew margin (T14) and not the timing (these paths keep +300 ps). Planned repeaters only move
  the cells to the registers' side of the wire (T13), since the issue stage that owns the
  registers sits in the south half of the spine. The nets would need fewer repeaters on M6 and M7,
  but holding them there overflowed global route (T8), and the estimates that the repair reads do
  not follow a net's layers.
* In each partition about 9,400 repair cells serve setup on a 0.952 ns loop that closes at +7 to
  +12 ps at sign-off. They isolate the loads of critical nets; keeping none of the placement's
  repairs overflowed global route beside the bank SRAMs (T10).

The cell target therefore stays open; the branch lists it in ``signoff/pending`` with this run's
figure.

Not done here
-------------

A layout with the maximum input delay of 480 ps, the ECO chain on the new base (which first needs
the patch search to hold on it), the whole sign-off of both revisions, ``make signoff`` from a
clean checkout and ``make release``: release 1.1 waits for them.
