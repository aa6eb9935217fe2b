====
Runs
====

One row a run. WNS and TNS are setup at the SS corner with 5% OCV and the clock uncertainty, from
the flow's own timing after the stage named; hold is at SS until the clock tree is built. Overflow is
global-route overflow and DRC the router's violation count (blank until those stages run). Area is
standard-cell area. Each run that decided something has a record.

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
