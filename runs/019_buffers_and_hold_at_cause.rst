=============================================
Run 19: buffers and hold cells cut at cause
=============================================

The final top of run 17 placed 160,287 standard cells for 81,259 synthesized ones. The cell
records (``make records``) sort them by class, and three classes held cells that served no
function of the block:

* 53,719 repair buffers, many of them kept only because the top set ``SKIP_BUFFER_REMOVAL`` to
  keep the port buffer of ``l1req_ready`` (run 11),
* 3,614 hold cells in each partition, about 1,600 of them on paths from the pass pins, whose
  minimum input delay of 200 ps was safe at the fast corner and 70 ps short at the slow one,
* 20,898 hold cells at the top, of which 13,154 fed a scan input.

Walking each hold chain of run 17 to its flop showed why the last class was so large. Of the
top's scan links with a hold cell, all 11,777 joined two flops on different clock leaves, and none
of the 5,518 links between flops of one leaf had one. The chains are stitched by location after
the first global placement, before the tree exists, and 19,636 of the 24,666 links crossed from
one leaf to another. At global route, repair then padded 586 endpoints with 8,881 buffers to lift
them from +5.9 ps to the 10 ps margin.

Fixes
-----

* The placement step holds the port buffers of both levels with ``dont_touch`` once it has made
  sure that every input meets one, and the top no longer sets ``SKIP_BUFFER_REMOVAL``. Repair
  removed 11,848 buffers after the tree and 1,702 at global route.
* The partition's minimum input delay counts from the clock at an ungated register leaf
  (``leader_q[0]`` of bank 0) and is 20 ps. The derivation stands beside the constraint and in the
  specification's timing section. Synthesis keeps the fixed 200 ps: with the new figure it gave a
  different netlist (35,305 cells instead of 36,630), whose placement overflowed global route
  sixfold (37,653 against 3,790) and left 43,143 router violations.
* After the tree, each chain is put in order by clock leaf (``flow/scripts/scan_reorder.tcl``):
  each leaf's flops run together in their old order, the last flop and the lockup latches stay,
  and repeaters that fed only scan inputs go. The top's crossings fell from 19,636 to 2,000 and
  the partition's from 2,739 to 526.
* Repair aims 20% inside the slew limit again instead of 40%. The routed repair (run 14) takes the
  nets that end over it. With 40% the same layout had +9.3 ps of setup and 662 cells fewer.

Each fix was judged at global route and routed to the end in its own build (exp1: port buffers
and the partition's input delay; expB: the same with the slew margin at 20%; exp2: all four).

Results
-------

Flow reports of the routed layouts (SS setup, hold over both corners), on commit 6953a83::

    bank_partition  standard cells 52,809, SLVT 4,847 (9.2%), setup +13.6 ps, hold +4.3 ps, DRC 0
    appledore_lsu   standard cells 140,362, SLVT 2,798 (2.0%), setup +25.4 ps, hold +11.3 ps, DRC 0

.. list-table:: Hold cells inserted by repair, top
   :header-rows: 1

   * - Layout
     - After the tree
     - At global route
   * - run 17
     - 11,985
     - 8,914
   * - port buffers and input delay (exp1)
     - 13,679
     - 8,881
   * - all four fixes (exp2)
     - 6,524
     - 4,193

.. list-table:: Cells by class, top (fill, decap, taps and row ends left out)
   :header-rows: 1

   * - Class
     - Synthesized
     - Run 17
     - Run 19
   * - Logic, with logic rebuilt by setup repair
     - 56,527
     - 54,771
     - 53,519
   * - Registers
     - 24,666
     - 24,666
     - 24,666
   * - Clock gates
     - 43
     - 43
     - 43
   * - Clock-tree buffers and inverters
     - 0
     - 1,771
     - 1,815
   * - Repair buffers and inverters
     - 0
     - 53,719
     - 45,386
   * - Hold and delay cells
     - 0
     - 20,898
     - 10,708
   * - Port buffers
     - 0
     - 4,127
     - 4,193
   * - Tie cells
     - 2
     - 260
     - 260
   * - Lockup latches
     - 0
     - 32
     - 32
   * - Total
     - 81,238
     - 160,287
     - 140,622

.. list-table:: Cells by class, partition (same classes)
   :header-rows: 1

   * - Class
     - Synthesized
     - Run 17
     - Run 19
   * - Logic, with logic rebuilt by setup repair
     - 31,353
     - 32,255
     - 31,681
   * - Registers
     - 5,224
     - 5,224
     - 5,224
   * - Clock gates
     - 36
     - 36
     - 36
   * - Clock-tree buffers and inverters
     - 0
     - 434
     - 389
   * - Repair buffers and inverters
     - 0
     - 9,654
     - 9,703
   * - Hold and delay cells
     - 0
     - 3,614
     - 2,581
   * - Port buffers
     - 0
     - 3,194
     - 3,195
   * - Total
     - 36,614
     - 54,411
     - 52,809

The synthesized column is run 19's synthesis (run 17's had 81,259 cells; the top's netlist
follows the partition's timing view). The top's 81,238 synthesized cells become 140,622 placed:
1,815 cells of the clock tree, 45,386 repair buffers and inverters (rebuffering for setup and
slew on the spine's long wires), 10,708 hold cells, 4,193 port buffers, 260 ties at SRAM and
partition pins and 32 lockup latches, while repair took 3,008 cells out of the logic. Of the hold
chains left, 4,029 end on register data inputs, 1,043 on scan inputs and 5,451 on nets with
several loads. Those of the last kind that were traced run from the request port's data and
address into the three entries of the input queue, where the locked budget allows a minimum
input delay of zero from the port registers' mean arrival. The partition keeps 2,581 hold cells;
after its tree, 1,269 endpoints missed hold, led by scan inputs.

Flat timing of the exp2 layout passes (``make flat-timing``)::

    run          setup     hold in.setup  in.hold out.setup out.hold insertion    skew
    func_slow     13.6     17.6     25.4    163.9     57.8     83.3     439.8    77.4
    func_fast    193.6      4.3    193.6     83.9    213.7     23.4     286.2    61.9
    shift_slow  4549.7     17.6   4549.7    163.9   4581.8     83.3     439.8    77.4
    shift_fast  4717.7      4.3   4717.7     83.9   4737.7     23.4     286.2    61.9

Hold into the partitions reads +83.9 ps at the fast corner in both modes (run 17: +76.5 ps with
the hold buffers that the partitions then had). The worst flat register hold, +4.3 ps, is inside a
partition (``lane_bank_q[30]``), as it is in the partition's own report.

Not done here: sign-off of these layouts. It runs from a clean checkout of 6953a83 as run 20.
