====
Runs
====

One row a run. WNS and TNS are setup at the SS corner with 5% OCV and the clock uncertainty, from
the flow's own timing after the stage named; hold is at SS until the clock tree is built. Overflow is
global-route overflow and DRC the router's violation count (blank until those stages run). Area is
the flow's design area (cells and macros). Each run that decided something has a record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - both
     - a106ba2, d871a4a
     - synthesis
     - \+3 / -15 (estimate)
     -
     -
     -
     -
     - 36,704 / 81,220
     - 10,556 / 62,088
     - `First synthesis and the sizing parameter <001_first_synthesis.rst>`_
   * - 2
     - bank_partition
     - a106ba2
     - placement
     - -219
     -
     -
     -
     -
     -
     - 11,319
     - `Partition placement <002_partition_placement.rst>`_
   * - 3
     - bank_partition
     - 4ea4cbd
     - placement
     - \+8
     - 0
     - \+27
     -
     -
     - 47,982
     - 12,092
     - `Partition placement <002_partition_placement.rst>`_
   * - 4
     - appledore_lsu
     - 4ea4cbd
     - placement
     - \+1
     - 0
     - \+23
     -
     -
     - 117,934
     - 103,916
     - `Top placement <003_top_placement.rst>`_
   * - 5
     - bank_partition
     - ee7a55d
     - routed, GDS, views
     - \+11.2
     - 0
     - \+3.9
     - 0
     - 0
     - 56,557
     - 12,959
     - `Partition route <005_partition_route.rst>`_
   * - 6
     - appledore_lsu
     - 3d26167
     - routed, GDS
     - -3.9
     - -5.9
     - \+4.7
     - 0
     - 0
     - 149,245
     -
     - `Top route <006_top_route.rst>`_
   * - 7
     - bank_partition
     - 373e70a
     - whole sign-off (run 5 layout)
     - \+22.8 (sign-off)
     - 0
     - \+2.2 (FF)
     - 0
     - 0
     - 56,557
     - 12,959
     - `First whole partition sign-off <007_partition_signoff.rst>`_
   * - 8
     - bank_partition
     - 900dc77, a11c42e
     - routed, GDS, views, sign-off PASS
     - \+36.9 (sign-off)
     - 0
     - \+6.4 (FF)
     - 0
     - 0
     - 54,593
     - 12,799
     - `Partition sign-off passes <008_partition_signoff_pass.rst>`_
   * - 9
     - appledore_lsu
     - a11c42e
     - routed, GDS, flat timing
     - 0.0
     - 0
     - \+5.1 (FF)
     - 0
     - 0
     - 150,041
     - 119,155
     - `Top output slew, flat timing, scan chains <009_top_output_slew_and_flat.rst>`_
   * - 10
     - appledore_lsu
     - a11c42e
     - whole sign-off, stopped in the router check
     - 0.0 (sign-off, a latch)
     - 0
     - \+4.6 (FF)
     - 0
     - markers in 2 tiles
     - 150,041
     - 119,155
     - `First whole top sign-off <010_top_signoff.rst>`_
   * - 11
     - both
     - 07bb2fe, 340c1e0
     - routed; top sign-off stopped; partition rebuilt
     - \+32.1 / -6.1
     - 0 / -6.1
     - \+5.2 / -3.7
     - 0
     - 0
     - 149,177 / 149,155
     - 119,112 /
     - `Port buffers, slew margin, partition rebuilt <011_top_port_buffers_and_rebuild.rst>`_
   * - 12
     - bank_partition
     - 07bb2fe, 17e823a
     - routed, GDS, views, sign-off PASS
     - \+41.4 (sign-off)
     - 0
     - \+6.6 (FF)
     - 0
     - 0
     - 54,411
     - 12,799
     - `Partition of the current flow <012_partition_signoff_again.rst>`_
   * - 13
     - appledore_lsu
     - 5f975d8
     - routed, GDS, flat timing, sign-off slack, electrical, power, ir
     - \+32.6 (sign-off)
     - 0
     - \+6.8 (FF)
     - 0
     - 0
     - 160,373
     - 119,942
     - `The top's current layout <013_top_current_layout.rst>`_
   * - 14
     - appledore_lsu
     - ce6dc19, 4a135e4
     - routed, repaired after routing; sign-off slack and electrical
     - \+32.6 (sign-off)
     - 0
     - \+6.8 (FF)
     - 0
     - 0
     - 160,394
     -
     - `Repair of the routed top <014_top_routed_repair.rst>`_
   * - 15
     - appledore_lsu
     - da557e0 (its M8 and M9 straps)
     - routed; sign-off slack, electrical, power, ir
     - \+16.8 (sign-off)
     - 0
     - \+5.0 (FF)
     - 0
     - 0
     - 160,689
     -
     - `A stronger M8 and M9 mesh at the top <015_top_mesh.rst>`_
   * - 16
     - appledore_lsu
     - da557e0
     - routed; whole sign-off stopped
     - \+26.5 (sign-off)
     - 0
     - -1.5 (FF)
     - 0
     - 0
     - 163,125
     - 120,544
     - `Whole top sign-off on the layout of da557e0 <016_top_signoff_stopped.rst>`_
   * - 17
     - appledore_lsu
     - e9e3f61
     - routed; whole sign-off
     - \+24.5 (sign-off)
     - 0
     - \+9.8 (FF)
     - 0
     - 0
     - 160,027
     - 119,639
     - `The final top and its whole sign-off <017_top_signoff.rst>`_
   * - 18
     - both
     - 27e7f6c
     - partition whole sign-off PASS again; top levels and records
     - \+41.4 (partition, sign-off)
     - 0
     - \+6.6 (FF)
     -
     - 0
     - 54,411 / 160,027
     -
     - `The partition judged again, the top's records <018_records.rst>`_
   * - 19
     - both
     - 6953a83
     - routed (flow); flat timing
     - \+13.6 / +25.4
     - 0
     - \+4.3 / +11.3
     - 0
     - 0
     - 52,809 / 140,362
     - 12,652 / 118,365
     - `Buffers and hold cells cut at cause <019_buffers_and_hold_at_cause.rst>`_
   * - 20
     - both
     - 2f909ff
     - sign-off (cut off at the top's DRC)
     - \+13.6 / +25.4
     - 0
     - \+4.3 / +11.3
     - 0
     - 0
     - 52,809 / 140,362
     - 12,652 / 118,365
     - `Whole sign-off, cut off at the top <020_signoff_cut_off.rst>`_
   * - 21
     - both
     - 2d4e752
     - sign-off (the top's killed out of memory)
     - \+8.1 / \+20.2 (sign-off)
     - 0
     - \+3.3 / \+10.4 (sign-off)
     - 0
     - 0
     - 52,809 / 140,362
     - 12,652 / 118,365
     - `Whole sign-off, the top's run killed out of memory <021_signoff_out_of_memory.rst>`_
   * - 22
     - both
     - 6e37f97
     - sign-off: SIGNOFF PASS at both levels of the base revision, and at the ECO revision's
       top on the same build (a first attempt killed out of memory)
     - \+8.1 / \+20.2 (sign-off)
     - 0
     - \+3.3 / \+10.4 (sign-off)
     - 0
     - 0
     - 52,809 / 140,362
     - 12,652 / 118,365
     - `Whole sign-off of the base revision from a clean checkout <022_signoff_base.rst>`_
   * - 23
     - both
     - e28e40f, 0329499 (run 22's build)
     - release runs: SIGNOFF PASS with ``--release`` at ``bank_partition`` and at the ECO
       revision's top; the ECO revision's scan shift, the hand-off and the top's third DRC draw
     - \+8.1 / \+15.9 (sign-off, ECO revision's top)
     - 0
     - \+3.3 / \+9.9 (sign-off, ECO revision's top)
     - 0
     - 0
     - run 22's layouts
     - run 22's layouts
     - `Release runs and the remaining steps on run 22's build <023_release.rst>`_
   * - 24
     - appledore_lsu
     - a03fcd2 (run 22's build)
     - release run: SIGNOFF PASS with ``--release`` at the base top (30 checks); release 1.0
     - \+20.2 (sign-off)
     - 0
     - \+10.4 (sign-off)
     - 0
     - 0
     - run 22's layouts
     - run 22's layouts
     - `The base top's release run, and release 1.0 <024_release_top.rst>`_
   * - 25
     - both
     - b185df7
     - ``make signoff`` from a clean checkout, every step passed: SIGNOFF PASS at
       ``bank_partition`` (27 checks), ``appledore_lsu`` (28 checks) and ``appledore_lsu-eco``
       (29 checks), figures equal to run 22's; release 1.0.1
     - \+8.1 / \+20.2 (sign-off)
     - 0
     - \+3.3 / \+10.4 (sign-off)
     - 0
     - 0
     - 52,809 / 140,622
     - run 22's
     - `Release 1.0.1, both revisions rebuilt from main <025_release_1_0_1.rst>`_
   * - 26
     - both
     - b185df7 (run 22's layouts)
     - analysis of the repair and hold cells, and trials to global route
     - run 22's
     -
     - run 22's
     -
     -
     - 105,230 repair and hold cells
     - run 22's
     - `Where the repair and hold cells come from <026_repair_analysis.rst>`_
   * - 27
     - both
     - d7b0ecc with afb34a7, b9c24ee and 70baa65 (branch ``hold-at-cause``, now f54396a)
     - hold at its cause, trials to global route, and both levels laid out to GDS
     - \+21.1 / \+25.9 (sign-off slack check); \+7.0 (flat)
     - 0
     - \+6.8 / \+6.8 (sign-off slack check); \+8.2 (flat)
     - 0
     - 0
     - 94,007 repair and hold cells
     - 12,543 / 117,723
     - `Hold cells cut at their cause, and the repair buffers tried <027_hold_at_cause.rst>`_
   * - 28
     - both
     - f69c0c1 to 094a154 (the ECO revision's sign-off from 8582372)
     - four design mends; the partition laid out from the same RTL and the top laid out again, signed
       off (SIGNOFF PASS at the partition, at the top and at the ECO revision's top); scan shift of
       both revisions, the hand-off and the partition's release bar
     - \+8.1 / \+38.0 (sign-off); \+13.6 (flat); \+14.9 (sign-off, ECO revision's top)
     - 0
     - \+3.3 / \+8.0 (sign-off); \+4.3 (flat); \+7.9 (sign-off, ECO revision's top)
     - 0
     - 0
     - 52,809 / 143,767
     - 12,652 / 119,000
     - `Four design mends, the top laid out again <028_design_mends.rst>`_
   * - 29
     - both
     - ba6ccd3 to d9f0589 (the top's sign-off on f160939, the ECO revision's on decebf6)
     - a line return behind a read-modify-write pass mended at 16 lanes a pass (the top's netlist
       unchanged at 32, run 28's layouts kept); routed netlists proved equal to the new RTL, the ECO
       chain again, the partition signed off again with its release bar, the top and the ECO
       revision's top signed off again (the top's first run failed the levels check alone); four
       more bench cases of the rule, and the partition signed off on them
     - \+8.1 / \+38.0 (sign-off); \+14.9 (sign-off, ECO revision's top)
     - 0
     - \+3.3 / \+8.0 (sign-off); \+7.9 (sign-off, ECO revision's top)
     - 0
     - 0
     - 52,809 / 143,767
     - 12,652 / 119,000
     - `A line return behind a read-modify-write pass, at 16 lanes <029_return_after_rmw.rst>`_
   * - 30
     - appledore_lsu
     - 75471ab
     - bench: every register read after a reset that follows set STATUS flags, counting on and
       counts above zero; fails on a copy whose STATUS keeps its flags through reset; the ECO patches
       computed again (no RTL hunk changed); no layout
     -
     -
     -
     -
     -
     -
     -
     - `Register reset values after use <030_status_reset.rst>`_
