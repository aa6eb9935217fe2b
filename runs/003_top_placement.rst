====================
Run 4: top placement
====================

The top was floorplanned on the placed partition's abstract (an estimate: the partition is not yet
routed) and placed with scan flops and stitched chains (commit 4ea4cbd).

The die is 385.45 x 425.52 um (aspect 1.10) with a 150 um spine. The channels are 4.3, 6.6 and
10.8 um wide, under the 12 um limit. The left pair is mirrored so that every partition's pins face
the spine. Each of the eight chains gets a lockup latch into partition 0 and three between
partitions.

.. code-block:: text

   Design area 103916 um^2 64% utilization.
   standard cells 117934, SLVT 0 (0.0%)
   tns max 0.00
   worst slack max 1.31
   worst slack min 23.08

The timing of paths inside the partitions is not part of this figure, since the abstract gives only
their boundary arcs. Synthesis flagged the path from the last partition's scan output to the top's
scan output as 15 ps short in the flow's mode, which times scan paths at the functional clock; in
the shift mode that sign-off reads it has a 10 ns period.
