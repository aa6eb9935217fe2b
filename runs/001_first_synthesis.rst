===============================================
Run 1: first synthesis and the sizing parameter
===============================================

Both levels were synthesized at full size with ``LANES_PER_PASS`` at 32, at the SS corner with RVT
and LVT cells, the partitions as black boxes in the top (commits a106ba2 and d871a4a, flow of
4ea4cbd).

.. list-table:: Cells by unit against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - Partition pin-edge, compare and result registers
     - about 10,000
     - 10,519
   * - Eight bank slices (loop, lane select, merge, SRAM control)
     - 
     - 19,355
   * - Eight atomic units
     - 
     - 3,899
   * - Return crossbar
     - 
     - 4,769
   * - SRAM wrappers
     - 
     - 598
   * - **One partition** (flow netlist, high effort)
     - 40,000 to 58,000
     - **36,704** (5,224 registers)
   * - Address comparison matrix
     - about 24,000
     - 31,626
   * - Input queue (three entries)
     - 
     - 14,790
   * - Issue stage and broadcast register
     - 
     - 10,339
   * - Configuration registers
     - 
     - 678
   * - Request queue (six entries with data slots)
     - 
     - 14,904
   * - Writeback merge
     - 
     - 6,626
   * - Pending table control and register array
     - 
     - 4,817
   * - Response buffer
     - 
     - 3,134
   * - **Top's own logic** (flow netlist)
     - 38,000 (requirements), 55,000 to 60,000 (plan)
     - **81,220** (24,667 registers)

The unit rows were synthesized one unit at a time and add up to a little more than the flat
netlists. Synthesis reported the partition meeting 952 ps with 3 ps to spare and the top missing
by 15 ps, both by its own estimate of the layout.

Four partitions and the top come to 4 x 36,704 + 81,220 = 228,036 cells against about 270,000 in
the requirements. The sizing parameter can only take fewer cells below 32 (at 16 the block loses
about 40%), so 32 is the value nearest the target and is kept. The top is 2.1 times the
requirements' 38,000 because the plan's register count (input queue, request queue data slots,
broadcast and port registers) alone comes to about 24,700 flops. It stays within 1.5 times the
planned 76,000 of the sign-off configuration (114,000) and within the size one level can be signed
off at on this machine.
