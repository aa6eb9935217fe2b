=====================================================
Run 26: where the repair and hold cells come from
=====================================================

Of the block's 351,858 placed standard cells, 105,230 are repair buffers and inverters or hold
cells (run 21's records): 9,703 and 2,581 in each partition, 45,386 and 10,708 in the top. This
run sorts them by the nets and paths that they serve, on the routed layouts of run 22 (the clean
``make signoff`` of 6e37f97), before anything is changed. It also
records the trials that the analysis suggested, each judged at placement or global route in a
build of its own. Nothing here has changed the committed design or flow.

How it was measured
-------------------

``make -f flow/records.mk records-repair`` runs two scripts on a build:

* ``scripts/repair_analysis.py`` reads a level's final DEF and the LEF pin directions. It follows
  each tree of repair and hold cells from the first driver that the flow did not add (a register,
  a gate, an SRAM, a partition, or a port seen through its port buffer) to the cells that it
  finally feeds, and classes the tree by that driver and those sinks. Logic that synthesis
  flattened is named by the registers that it leads to. For each class it sums the cells, the
  sinks, the distance from the driver to the farthest sink, and the routed wire by layer.
* ``flow/scripts/hold_analysis.tcl`` times the worst hold path through each hold cell at the fast
  and the slow corner on the final parasitics, in mode ``func``, with the clock latency at launch
  and at capture. ``scripts/hold_summary.py`` sums these by what launches and captures the path.

The stage at which each cell came in was read from the index in its name against the range that
each stage's database holds, and the setup slack of 150 sampled sinks of each large class was
timed at the slow corner on the extracted parasitics and again on the flow's placement and
global-route estimates.

Repair buffers at the top
-------------------------

::

    class                                  trees  repair  hold   sinks  farthest sink  M2-M3  M4-M5  M6-M7
    broadcast to partitions                 2648   15629    44    9331       326.7 um    28%    38%    34%
    partition return                        4536   11412     1   10646       284.4 um    33%    41%    26%
    fan-out of 32 or more, into u_issue     1299    7287     0   84218        68.9 um    37%    40%    24%
    output wb_data                           870    2271    15    1877       142.6 um    28%    42%    31%
    scan_en, port to partitions and flops      1    1421     0   24713       470.5 um    79%    18%     3%
    output l1req_data                        828    1351    11    1114       100.0 um    31%    45%    24%
    input req_addr, req_data, l1rsp_data    3018    1182  6669    5378        74.0 um    33%    41%    25%

* **The spine's nets to and from the partitions carry 27,041 of the 45,386 repair cells**: 5.9 a
  broadcast tree (a register of the issue stage to the same pin of all four partitions) and 2.5 a
  return. They are not short of time. In the routed top their paths have a median setup slack of
  +322 ps (broadcast) and +344 ps (return) at the slow corner, and the smallest sampled was
  +108 ps. A typical broadcast path launches at 420 ps behind a clock gate, spends 109 ps in the
  flop and 341 ps in six inverters and buffers, and arrives with 296 ps to spare.
* **The estimate is not the cause.** On the same database the flow's placement and global-route
  estimates give these paths within 20 ps of the extracted slack (median +339 and +333 ps against
  +322 ps). Extracted, the spine nets have 0.20 to 0.21 fF/um and 24.6 ohm/um, against the
  platform's single estimate of 0.173 fF/um and 32.3 ohm/um, so their RC product differs by 8%.
  A third of their wire runs on M2 and M3 (36 to 46 ohm/um) and a third on M6 and M7 (12 ohm/um).
* **The cells come from the repair passes, and no pass takes one out for slack.** Of the top's
  final repair buffers, 25,862 date from the timing-driven global placement (which first buffers
  at overflow 0.37, with the cells still heaped near the centre), 7,084 from the repair after
  placement, 9,129 from the repair after the clock tree and 1,341 from global route. Each later
  pass removed about as many as it added (10,475 out and 10,432 in after the tree).
* **A fresh repair puts them back.** Trial T3 took every buffer that could be removed out of run
  22's database after the tree (18,459, the inverter pairs stay) and repaired slew and setup again:
  39,187 repair cells. Trial T5 also took out the inverter pairs of every tree that holds no
  port buffer and no odd inversion (16,919 cells, 6,304 trees left alone) and repaired again:
  47,144, with broadcast trees at 6.6 cells each. So the repair's own choice of repeaters on long
  nets, not the history of the layout, sets the count. With the repair's price of speed cut to a
  sixth (``tools/README.rst``) the same trial gave 47,190.
* The wide fan-outs are the address matrix's selects: 1,299 trees of the issue stage with 64 sinks
  on average and six nets of about 1,153 sinks, 7,287 cells.
* ``scan_en`` is one tree of 1,421 cells to every scan flop and clock gate and the four partitions.
  The constraints time it only in the layout flow, where a multicycle of 10 from the port covers
  it; both sign-off modes hold it by case analysis, so no sign-off mode times it.

Hold cells at the top
---------------------

::

    fast corner                   cells  slack min  median   capture latency    skew median  p90
    port to register data          7842      15.6     35.2     257.1-274.2 ps              -    -
    register to register data      1623      20.0     31.2     262.7-278.7 ps            6.2  9.6
    register to scan input         1047      18.8     29.0     258.0-278.3 ps            1.4  6.5
    register to SRAM pin            186      17.9     30.8     267.4-268.8 ps           -0.8  2.0

* **7,842 of the 10,708 hold cells sit on the request and L1 response inputs** (``req_addr``
  3,737, ``req_data`` 2,865, ``l1rsp_data`` 1,216), behind a port buffer and in front of the
  input queue's and response buffer's registers. The specification's minimum input delay there is
  zero from the mean clock arrival, and the capture registers' clocks span only 257 to 274 ps at the
  fast corner, so the cells pay for the flop's hold time, 8 ps of uncertainty and the flow's 10 ps
  margin, not for skew. They are BUFx2 and BUFx4 of about 10 to 15 ps each, since the kit's hold
  buffers fall under the barred ``*xp*`` sizes.
* **They overshoot.** With them in place these paths end at a median of +35 ps at the fast corner
  against an aim of +10 ps, and the 2,309 added at global route (after 5,533 after the tree) end
  at +39 ps. The repair after the tree and at global route sees these paths 20 to 25 ps tighter
  than extraction does.
* Register-to-register and scan hold cells meet skews of 1 to 10 ps. They too end 20 ps over
  their aim.

Partition
---------

::

    class                                  trees  repair  hold   sinks  farthest sink  M2-M3  M4-M5  M6
    crossbar, lanes into several banks       680    1756    35   13880        39.4 um    52%    40%     8%
    logic into one bank (eight classes)     1633    2658   301   13805        38.8 um    33%    54%    13%
    wide fan-outs inside the banks           271     900    33    9737       143.2 um    33%    57%    10%
    input pass_data, pass_row, pass_byte_en 1158       4  1382    1158        22.5 um    44%    47%     9%
    into SRAMs                               269     415    89     535        78.3 um    19%    67%    14%
    scan_en                                    1     303     0    5260       251.0 um    76%    21%     2%

    fast corner                   cells  slack min  median   capture latency    skew median  p90
    port to register data          1577      11.3     21.3     149.5-166.3 ps              -    -
    register to SRAM pin            801      20.2     43.8     165.9-192.4 ps           26.1 36.4
    register to scan input          118      11.4     25.2     151.5-179.7 ps            3.9 11.4

* **1,577 of the partition's 2,581 hold cells are on its pass inputs**, whose minimum input delay
  is 20 ps from one of its own register leaves. That figure is the earliest that any top could
  deliver (a broadcast register at the pin edge, 35.7 ps of clock-to-output, a little wire). The
  top we have delivers far later: its broadcast paths run 300 um through five or six repeaters,
  and flat timing reads +83.9 ps of hold into the partitions at the fast corner (run 19). Each
  copy thus pads a margin that the top already gives, and pays it four times.
* 801 hold cells feed the SRAMs' write data and address, whose clocks come 26 ps after the
  registers that launch into them (the partition's SRAM clock aim of 15 ps after the registers'
  mean, which buys write-data setup).
* The partition's repair buffers are spread over its own logic: the crossbar from 32 lanes to
  8 banks (1,756), each bank's logic (2,658) and wide fan-outs inside the banks (900). They too
  have slack to spare: sampled sinks of these trees have a median setup slack of +181 ps
  (crossbar), +102 ps (a bank's logic) and +131 ps (fan-outs in the banks) at the slow corner, and
  the least was +30 ps, against the partition's worst path of +8.1 ps.

Trials
------

Each trial started from run 22's databases in a build of its own and was judged at placement or
global route. Cell counts are repair plus hold cells of the level.

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Change
     - Result
   * - T1
     - top
     - timing-driven global placement keeps none of its repairs (``GPL_KEEP_OVERFLOW`` 0)
     - 43,350 repair cells after placement against 45,959, and 1,522 more port buffers; no gain
   * - T2
     - top
     - setup repair and timed placement give slack beyond their aim to area (the router's own
       setting, ``tools/README.rst``)
     - 57,216 repair and hold cells at global route against 56,077, setup +12.8 ps against +4.0 ps;
       worse
   * - T3, T5
     - top
     - after the tree, the removable repair cells taken out and slew and setup repaired again
     - 39,187 (buffers only) and 47,144 (inverter pairs too) against 45,685; the repair puts the
       repeaters back
   * - T4
     - partition
     - minimum input delay 60 ps from the register leaf instead of 20 ps
     - hold cells at global route 1,041 against 2,581 (-1,540 a copy, -6,160 over the block);
       repair buffers 9,614 against 9,703; setup +17.35 ps and hold +9.03 ps as before
   * - T6
     - top
     - hold repaired only at global route, not after the tree
     - 12,558 hold cells against 10,708; the repair on global routes overshoots as much; worse
   * - T7
     - partition
     - T4, and the SRAMs clocked at the registers' mean arrival instead of 15 ps after it
     - 617 hold cells and 9,876 repair buffers against T4's 1,041 and 9,614 (-162 a copy), setup
       +11.42 ps against +17.35 ps; not worth its setup
   * - T8
     - top
     - the nets between the spine and the partitions' pins held to M5 to M7 (the router's own
       setting, ``tools/README.rst``)
     - as many repair cells after placement, about 1,000 more after the tree (12,562 added for
       11,585 taken out) and 8,018 hold cells; global route ended with 72 tracks of overflow on 72
       gcell edges; rejected
   * - T9
     - top
     - before global placement, one repeater (BUFx6f) for each side of the spine on each broadcast
       net that feeds partition pins alone (1,545 nets), and one in front of the top cells on each
       return net of four sinks or fewer (4,480 nets); these 7,566 repeaters and their nets held
       from repair
     - after the tree 30,397 repair cells with the planned ones against 45,685; but global route
       ended with 32,335 tracks of overflow and setup at -482 ps, since the placer heaped the
       repeaters near their sinks' centres (804 in one 20 by 40 um bin); rejected as drawn
   * - T9b
     - top
     - T9 on the broadcast nets alone (3,086 repeaters)
     - 34,388 tracks of overflow and setup at -1,104 ps at global route; rejected
   * - T10
     - partition
     - T4, and timing-driven global placement keeps none of its repairs (as T1)
     - 12,848 repair cells after the tree against T4's 9,641, and global route failed with 7,767
       nets to cross an edge beside two bank SRAMs that has 6,745 tracks; rejected

What this points to
-------------------

* The partition's minimum input delay should follow what the top delivers, with the top's hold
  check into the partition's timing view holding it there. T4 alone takes 6,160 cells off the
  block, and the top's 84 ps of hold into the partitions can carry the difference.
* The top's input hold cells pay a fixed need with coarse cells, and the repair overshoots its
  aim by about 25 ps whether it runs after the tree or on global routes (T6), so repairing later
  does not help. The flow's 10 ps hold margin and the cells that hold repair may use are what is
  left to weigh. The locked minimum input delay of zero stays.
* The spine's repeaters are the repair's answer to 300 um nets driven by single flops. Their slack
  says that far fewer would do, but neither the placement's repair (T1), nor the repair's own
  settings (T2, T5), nor the upper layers (T8, which the spine cannot hold) bring the count down.
  A repeater plan drawn by the flow and held from repair cuts the count by a third (T9), so the
  repair's own repeaters are the excess, but a plan needs places for its repeaters spread along
  the pin edges, not left to the placer. The structural answer in the RTL is a copy of each
  broadcast register for each pair of partitions, placed between the pair's pin edges, so that each
  copy drives two pins over half the distance. It changes the architecture and is reviewed first.
* ``scan_en`` needs its own timing in shift mode, as its 1,724 cells a level show.

Not done here: a layout with any of these changes beyond global route, and sign-off of one.
