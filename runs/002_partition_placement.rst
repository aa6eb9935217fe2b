============================
Run 2-3: partition placement
============================

The partition was placed with scan flops swapped in and eight chains stitched.

The first placements (run 2) sized the die from the synthesis area with the macros counted twice,
and came out at 36 to 41% utilization. The floorplan check failed on it (utilization 40.3% against
55%), and the worst setup slack was -219 ps, set by the stock floorplan step's timing repair, which
was free to use every cell type. The fix sized the core from the standard-cell area plus the 16
SRAMs at 55%, which gave 102.6 x 205.2 um (2:1), and barred SLVT from everything but the threshold
swaps after placement repair.

Run 3 (commit 4ea4cbd):

.. code-block:: text

   Design area 12092 um^2 59% utilization.
   standard cells 47982, SLVT 5674 (11.8%)
   tns max 0.00
   worst slack max 8.06
   worst slack min 26.99

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Utilization
     - 40%
     - 59%
   * - WNS (ps)
     - -219
     - +8
   * - SLVT share
     - 
     - 11.8%

The worst path runs from the pass register's bank field through the lowest-lane search, the row
select, the row compare and the byte merge into the write data of the east column's SRAM, about 23
cells. The next is the read-modify-write path from the SRAM's read data through the atomic adder to
its write data (+19 ps). Both are set by the RTL and have no margin left for the clock tree and
routing. Hold was read at SS only; the fast corner is judged after the clock tree.
