=====================================
Run 5: partition clock tree and route
=====================================

The partition was carried through clock tree, global and detailed routing, fill and GDS, and its
LEF and slow, fast and typical views were written one corner a session (flow of ee7a55d).

The die of run 3 (102.6 x 205.2 um) reached 62% once the tree and repair had added their cells, and
global route overflowed across the middle of the crossbar. The die was resized from the routed
cell area to 110.16 x 220.32 um. Abutting SRAMs gave four M4 spacing violations, so stacked SRAMs
now stand 0.29 um apart. The SRAM clock pins come off the macro tree before CTS and hang on the
register tree after it.

.. code-block:: text

   Design area 12959 um^2 55% utilization.
   standard cells 56557, SLVT 3716 (6.6%)
   tns max 0.00
   worst slack max 11.18
   worst slack min 3.85

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router violations
   * - Clock tree
     - +22.7
     - +5.8
     -
     -
   * - Global route
     - +0.3
     - +10.0
     - 0 (tightest 124%)
     -
   * - Routed, extracted
     - +11.2
     - +3.9
     -
     - 0

Registers are clocked 228 to 266 ps after the partition's clock pin and SRAMs 254 to 276 ps, raw
at SS, against the plan's 260 ps: 6 to 16 ps over. The SRAMs aim 15 ps after the registers' mean on
purpose, since the SRAM write data sets the clock. Port registers lie within 15 ps of their mean.
The flow's own drop report reads 0.71% and 0.95% on the two rails (limit 1%). The worst path is
the bank's write data into an SRAM, as in run 3. The whole sign-off run has not been made.
