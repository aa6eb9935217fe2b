===============================
Run 6: top clock tree and route
===============================

The top was carried through clock tree, routing and GDS on the routed partition's views (flow of
3d26167).

The first global route failed (GRT-0232, 2,725 tracks of overflow after 50 passes). The router's
crosstalk repair had added 44,565 buffers to the spine; with that repair turned off and the
estimates taken from the extraction rules, global route ended with no overflow (tightest edge 107%).
The stitcher had also deleted ``u_partition_3`` when placement had buffered a scan net, because its
clean-up of unloaded tie cells took the block for one. It now removes tie cells only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router violations
   * - Clock tree
     - -2.4
     - +8.6
     -
     -
   * - Global route
     - -34.5
     - +10.3
     - 0
     -
   * - Routed, extracted
     - -3.9 (TNS -5.9)
     - +4.7
     -
     - 0

The routed top has 149,245 cells at 66% and a die of 400.57 x 455.76 um. The failing endpoint is
the output port ``wb_data[869]``. The partitions' clock pins are reached 146 to 148 ps after the
top's pin (budget 300), the top's registers 389 to 439 ps, its SRAMs 421 to 440 ps. Flat insertion
and skew have not been measured: flat timing was not run. The flow's own drop report reads 3.5 to
3.9% against the top's share of 2%, worst at the register-file macros; M5 straps over them took it
down from 4.8%. Top results move by about 5 ps from one run to the next. The scan shift check found
the top's chains broken in a placement made before the stitcher was fixed; it has not been run on
the fixed flow.
