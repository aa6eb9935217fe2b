=================================================================
Run 22: whole sign-off of the base revision from a clean checkout
=================================================================

Run 22 is ``make signoff`` from a clean checkout of 6e37f97, with the build folder empty, on the
schedule that keeps whole-netlist simulations away from the top's sign-off. Its layouts are those
of runs 19 to 21 (52,809 and 140,362 standard cells, no router violation).

Verdicts
--------

::

    SIGNOFF PASS bank_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS appledore_lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels of the base revision are signed off, in modes ``func`` and ``shift``, from one
``make signoff`` on a clean checkout, and the project's own checks on the base revision passed in
the same run. The partition's run took 53 minutes and the top's 2 h 59 min (timing audits of
2 h 11 min a mode, one job each, and DRC). ``record`` is not applicable with ``--record``, which
wrote the figures to ``runs/signoff.csv``.

Steps of ``make signoff`` and their times (``build/signoff/steps.txt``)::

    eco-bench passed 480          partition-layout passed 533     top-layout passed 1014
    bank_partition passed 3184    scan-shift passed 2800          reset-x passed 7
    eco-layout passed 1796        flat-timing passed 63           equivalence passed 54
    floorplan passed 21           route-partition passed 0        route-top passed 0
    eco-flat-timing passed 76     eco-equivalence passed 0

``eco-equivalence`` found its proof already made by ``eco-layout``, in which the ECO chain proves
each layout's netlist. The ECO revision's whole sign-off started after the top's, 4 h 14 min into
the run, and was stopped at once: at the top's pace it needs about three hours more than the time
left allowed, and the machine went to the top's two further DRC draws instead. Its scan shift and
the hand-off were not reached, so the ECO revision is not signed off by this run.

The project's own checks on the base revision: flat timing passes (setup +13.6 ps at SS, hold +4.3
ps at FF, hold into the partitions +83.9 ps at FF in both modes, insertion 439.8 and 286.2 ps, skew
77.4 and 61.9 ps), both routed netlists are proved equal to the RTL, all eight chains shift at
both levels (5,695 or 5,696 flops through the four partitions, 653 a chain in each), the reset
check passes on the RTL and on the synthesized netlists, and the floorplan and route checks pass.
The bench of both ECO revisions passes its 22 runs, and each ECO's mutant fails as it must.

Time
----

The base revision took 4 h 14 min from a clean checkout. The partition's sign-off (53 minutes)
ran beside the top's layout, scan shift (47 minutes, 26 of them compiling the flat netlist) and
the reset check; the top's sign-off (2 h 59 min) ran beside the ECO chain (30 minutes) and the
other checks. The top's sign-off is bound by its timing audits, one job a mode of 2 h 11 min each,
so the ECO revision's sign-off will take as long, and a whole run with both revisions and the ECO
revision's scan shift comes to about 8 hours. Shortening scan shift's compile, so that the ECO
revision's scan shift can run before its sign-off, is the next change to the schedule.

Figures
-------

Cells by class at each level, synthesized against placed, are in the specification's measured
size section (``make records`` on run 21's layouts, which this run reproduced), and run 19 gives
them before and after the fixes that cut the top's repair and hold cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_partition
     - appledore_lsu
   * - Setup at SS, func / shift (ns)
     - +0.0081 / +9.0561
     - +0.0202 / +4.5462
   * - Hold at FF, func / shift (ns)
     - +0.0033 / +0.0033
     - +0.0104 / +0.0104
   * - Hold at SS (ns)
     - +0.0153
     - +0.0267
   * - Setup at FF, func (ns)
     - +0.1349
     - +0.1887
   * - Clock latency at SS, skew (ns)
     - 0.228, 0.037
     - see flat timing
   * - Power (mW)
     - 62.36, of which the 16 SRAMs 47.40
     - 74.72 in the top's own cells and SRAMs, with each partition at 62.4
   * - Static drop, VDD / VSS
     - 0.58% / 0.73% of 1%
     - 1.78% / 1.95% of 2%
   * - DRC windows judged, markers
     - 56 of 276, none (34,548 stock markers not judged)
     - 378 of 1,886, none (393,766 stock markers not judged)
   * - Die area (um2)
     - 24,270 (limit 24,300)
     - 182,565 (limit 183,000)

Static drop and macro power
---------------------------

The specification estimates 1.5 mW for each 256x32 SRAM and 2 mW for each 64x64 register file.
The sign-off power analysis reads each from its Liberty view at the bench's activity:

* ``fakeram7_256x32``: 2.96 mW each (2.83 mW internal, 0.13 mW leakage), twice the estimate; the
  16 draw 47.4 of the partition's 62.4 mW.
* ``fakeregfile_64x64``: 5.79 mW each (0.13 mW leakage), nearly three times the estimate.

Even so the drops stay inside their shares: the partition's worst rail (VSS) at 0.73% leaves 0.27
points of its 1%, the top's worst rail (VSS, at the register files) at 1.95% leaves 0.05 points of
its 2%, and together 2.68% leaves 0.32 points of the 3% a rail. The top is fed at 648 bump points
a rail (a 16 um pad every 50 um) and the partition over its 41 pin shapes a rail on M6. If the
macros' real power is as their views say, the top's margin is the one to watch: more M9 feed
points over the register files would be the next step.

DRC draws
---------

Sign-off judges a fifth of each level's windows. The partition's two further draws on this layout
(run 20, ``--seed 2`` and ``--seed 3``) drew 56 of 276 windows each and found no marker
(34,215 and 35,650 stock markers not judged). The top's two further draws (``--only drc --seed 2``
and ``--seed 3``, on this run's layout, each with its own ``--out``) have no result yet:

* After the base run they were started and stopped after 11 minutes, before the deck began.
* On the same build they were started again beside the ECO revision's sign-off, at three jobs
  each, with a guard that stops a draw when less than 4 GB of memory is left, so that the
  sign-off keeps its memory. The guard stopped the third draw twice in the sign-off's timing and
  drop phases (14 and 46 minutes in, when the sign-off alone held about 33 GB), and the second
  draw after 3 h 15 min, with 260 of its 378 windows run and no marker in them, when the ECO
  revision's scan shift compiled beside the sign-off (see below).
* The second draw was started again at six jobs beside the ECO revision's second sign-off run,
  and passed (2 h 22 min)::

    PASS  drc          3 of 3 items passed, 8508 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 397450 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL appledore_lsu (not signed off): 1 passed; not run: lock, design, ...

  378 of the top's 1,886 windows, no marker.
* The third draw, started once more at four jobs after the sign-off's drop analysis, had run 131
  of its 378 windows with no marker when it was stopped, so that the sign-off's last phase had
  the cores; at that pace it could not have ended in the time left. It was run again on this
  layout in run 23 and passed (378 windows, no marker; *Run 23: release runs and the remaining
  steps on run 22's build*).

Worst paths
-----------

Excerpts of the sign-off timing reports (``timing/MODE/CORNER/{setup,hold}.rpt``), clock-tree
lines left out, times in ns.

**bank_partition, setup at SS (func; shift has the same path, with 9.056 ns to spare at 10 ns)**::

    Startpoint: pass_valid (input port clocked by clk)
    Endpoint: u_pass_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
         1    2.4599    0.0193    0.0055    0.0055 ^ clk (in)
                        0.0362    0.0011    0.2454 ^ g_bank[0].u_bank.leader_q[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                  0.6200    0.8654 ^ input external delay
         1    2.9747    0.0212    0.0069    0.8723 ^ pass_valid (in)
         2    6.6356    0.0457    0.0381    0.9104 ^ input1948/Y (BUFx2_ASAP7_75t_L)
                        0.0468    0.0040    0.9144 ^ u_pass_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                                            0.9144   data arrival time
         1    1.9631    0.0176    0.0040    0.9560 ^ clk (in)
                        0.0293    0.0025    1.0226 ^ u_pass_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0300    0.9926   clock uncertainty
                                  0.0000    0.9926   clock reconvergence pessimism
                                 -0.0701    0.9225   library setup time
                                            0.9225   data required time
                                           -0.9144   data arrival time
                                            0.0081   slack (MET)

The pass valid input gates the pass register's clock. Sign-off counts the input delay of 0.62 ns
from the partition's register leaf (``leader_q[0]`` of bank 0, 245 ps), while the clock gate sits
near the root of the tree and takes its clock 175 ps earlier, so the enable has one buffer and 8 ps
left. This is the budget's reading, not logic: the top drives ``pass_valid`` from a register at
about 396 ps of mean arrival, and flat timing has 25.4 ps into the partitions. Next: count the
partition's maximum input delay from the same leaf as sign-off does (about 0.36 ns, which the
specification's timing section derives), or clock the pass gate from a later branch of the tree.

**bank_partition, hold at FF (func and shift)**::

    Startpoint: bank_q[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: lane_bank_q[30]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
         1    2.5120    0.0092    0.0023    0.0023 ^ clk (in)
         1    0.9491    0.0086    0.0148    0.0641 ^ u_pass_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0233    0.0031    0.1397 ^ bank_q[30]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         5    4.3099    0.0134    0.0275    0.1672 ^ bank_q[30]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         4    3.2848    0.0085    0.0048    0.1721 v _38058_/Y (INVx3_ASAP7_75t_SL)
                        0.0085    0.0001    0.1722 v lane_bank_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            0.1722   data arrival time
         1    2.9561    0.0099    0.0030    0.0030 ^ clk (in)
                        0.0219    0.0017    0.1606 ^ lane_bank_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.1686   clock uncertainty
                                 -0.0070    0.1616   clock reconvergence pessimism
                                  0.0073    0.1689   library hold time
                                            0.1689   data required time
                                           -0.1722   data arrival time
                                            0.0033   slack (MET)

A register-to-register path with one inverter, launched from the branch under the pass gate
(139.7 ps) and caught on an ungated branch (160.6 ps): 21 ps of skew between a gated and an
ungated branch of the tree takes most of the path's 32 ps. Next: balance the gated branch against
the free one after the tree (a buffer on the capturing leaf), or raise the flow's hold margin for
endpoints inside the partition, which flat timing reads 4 to 6 ps worse than the block alone.

**appledore_lsu, setup at SS (func)**::

    Startpoint: l1req_ready (input port clocked by clk)
    Endpoint: u_request_queue.u_output_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
         1   11.8646    0.0561    0.0287    0.0287 ^ clk (in)
         1    1.2354    0.0228    0.0247    0.3322 ^ u_issue.g_payload[3].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0268    0.0010    0.4267 ^ u_issue.g_payload[3].data_q[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.3800    0.8067 ^ input external delay
         1    0.6530    0.0134    0.0015    0.8082 ^ l1req_ready (in)
         1   14.0786    0.0646    0.0563    0.8645 ^ port_buffer75953/Y (BUFx4_ASAP7_75t_R)
         1    0.5462    0.0195    0.0257    0.8901 v _087811_/Y (NOR2x2_ASAP7_75t_L)
         2   17.2994    0.0871    0.0516    0.9417 v rebuffer122249/Y (BUFx2_ASAP7_75t_L)
         1    1.1943    0.0243    0.0811    1.0228 v _094863_/Y (AO331x1_ASAP7_75t_L)
         2    2.4456    0.0210    0.0159    1.0387 ^ rebuffer51519/Y (INVx2_ASAP7_75t_L)
                        0.0211    0.0006    1.0393 ^ u_request_queue.u_output_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                                            1.0393   data arrival time
         1   11.3678    0.0542    0.0249    0.9769 ^ clk (in)
                        0.0179    0.0011    1.1535 ^ u_request_queue.u_output_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0300    1.1235   clock uncertainty
                                  0.0000    1.1235   clock reconvergence pessimism
                                 -0.0639    1.0596   library setup time
                                            1.0596   data required time
                                           -1.0393   data arrival time
                                            0.0202   slack (MET)

The L1's ready, with its budget of 0.38 ns from the port registers' leaf, runs through five
levels (port buffer, NOR, repair buffer, AO331, inverter) to the enable of the request queue's
output clock gate, whose clock comes 225 ps before the leaf reference. Next: take the ready into
the last gate before the clock gate's enable, so that one level of logic follows the port buffer,
or clock that gate from a later branch.

**appledore_lsu, setup at SS (shift)**::

    Startpoint: scan_lockup_7 (negative level-sensitive latch clocked by clk)
    Endpoint: u_partition_0 (rising edge-triggered flip-flop clocked by clk)
                                  5.0000    5.0000   clock clk (fall edge)
         1   11.8673    0.0469    0.0262    5.0262 v clk (in)
         1    1.1307    0.0159    0.0236    5.3033 v u_issue.u_queue.g_entry[1].g_segment[3].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0082    0.0000    5.4328 v scan_lockup_7/CLK (DLLx2_ASAP7_75t_SL)
         1    4.4933    0.0310    0.0403    5.4731 ^ scan_lockup_7/Q (DLLx2_ASAP7_75t_SL)
         1   22.7698    0.0368    0.0153    5.4883 v rebuffer82271/Y (INVx8_ASAP7_75t_L)
         1   12.6301    0.0328    0.0408    5.5292 ^ rebuffer82273/Y (INVx13_ASAP7_75t_L)
                        0.0410    0.0088    5.5380 ^ u_partition_0/scan_in[7] (bank_partition)
                                            5.5380   data arrival time
         1   11.3678    0.0542    0.0249   10.0249 ^ clk (in)
                        0.0257    0.0041   10.1181 ^ u_partition_0/clk (bank_partition)
                                 -0.0300   10.0881   clock uncertainty
                                  0.0067   10.0949   clock reconvergence pessimism
                                 -0.0107   10.0842   library setup time
                                           10.0842   data required time
                                           -5.5380   data arrival time
                                            4.5462   slack (MET)

A half-cycle path from a lockup latch, open on the low phase, into a partition's scan input. At
the shift clock of 10 ns it has 4.5 ns to spare, and nothing needs doing.

**appledore_lsu, hold at FF (func and shift)**::

    Startpoint: l1rsp_data[549] (input port clocked by clk)
    Endpoint: u_response_buffer.g_entry[0].stored_data[549]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
         1   11.9168    0.0255    0.0134    0.0134 ^ clk (in)
         1    0.8603    0.0077    0.0104    0.1817 ^ u_issue.u_queue.g_entry[1].g_segment[2].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0179    0.0011    0.2394 ^ u_issue.u_queue.g_entry[1].g_segment[2].data_q[171]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.2394 v input external delay
         1   17.4564    0.0320    0.0203    0.2597 v l1rsp_data[549] (in)
         2    3.9504    0.0153    0.0269    0.2866 v input856/Y (BUFx2_ASAP7_75t_R)
                        0.0155    0.0010    0.2876 v u_response_buffer.g_entry[0].stored_data[549]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            0.2876   data arrival time
         1   12.3609    0.0262    0.0153    0.0153 ^ clk (in)
         1    1.1001    0.0090    0.0115    0.1807 ^ u_response_buffer.g_entry[0].u_entry_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0168    0.0005    0.2666 ^ u_response_buffer.g_entry[0].stored_data[549]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2746   clock uncertainty
                                  0.0000    0.2746   clock reconvergence pessimism
                                  0.0026    0.2772   library hold time
                                            0.2772   data required time
                                           -0.2876   data arrival time
                                            0.0104   slack (MET)

An L1 response input, whose minimum input delay is zero from the port registers' mean arrival
(239 ps at FF), reaches a response-buffer flop through its port buffer, while that flop's gated
clock arrives 27 ps after the reference. The port buffer's 27 ps leave 10.4 ps. Next: if the
locked budget ever allows no margin, a delay cell on the ``l1rsp_*`` inputs or a clock for the
response buffer taken nearer the root.


The ECO revision's sign-off on the same build
---------------------------------------------

The run's last three steps (the ECO revision's sign-off, its scan shift and the hand-off) were
not reached in the first part of the run. They are run on the same build folder from the same
checkout of 6e37f97, with the commands of its ``scripts/signoff.sh``, one whole sign-off run at
a time.

First attempt. ``signoff run signoff/appledore_lsu_eco.toml -j 7 -D build=build --record`` ran
for 3 h 04 min and was then killed by the kernel's out-of-memory killer (the sign-off command's
process, 17.7 GB), so it has no verdict. The ECO revision's scan shift had been started beside
its last phase, when the sign-off held about 26 GB, with one compile job in place of four in
order to stay small. It was not small: Verilator held 6.6 GB while a single compiler process
built the whole model in one unit and reached 13.6 GB, and with the two DRC draws the machine
ran out of memory. This is run 21's failure again, and the rule in ``scripts/signoff.sh`` holds
at any compile job count: a whole-netlist scan shift never runs beside a top's sign-off. The
scan shift was stopped, and will run again after the sign-off.

Before it was killed, 24 checks had passed on the ECO revision and none had failed, in this
order: size, structure, placement, grid, design, bench, crossings, coverage, frozen (7 items; 3
placement changes and 1 clock-tree change, all allowed by ``frozen.except``), rtl, equiv,
macros, gatesim, parasitics, electrical, slack, corners, mutants, power, lvs, ir and drc (378 of
1,886 windows, no marker; 393,898 stock markers not judged). Routing and the four checks that
wait for the timing audits (exceptions, clocks, constrained, sdc), with levels, goals and record,
had not reported. A killed run signs off nothing; these lines say only how far it got.

Memory of the top's sign-off, sampled every 30 seconds in this attempt: the sign-off command
grew to 16 GB during its six timing runs of about 4 GB each (about 33 GB together, 15 to 30
minutes in) and to 27 GB during the drop analysis (about 46 minutes in), and held 17 GB with two
timing audits of 3.4 GB each for the last two hours.

Second attempt: started on the same build with the same command, with the second DRC draw at six
jobs beside it and the third at four jobs after the drop analysis (the guard had stopped it once
more when it started 53 minutes in, during that analysis). It passed, after 3 h 33 min::

    PASS  frozen       7 of 7 items passed, 1158 s
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  drc          3 of 3 items passed, 10683 s
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 393898 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed, 12779 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS appledore_lsu-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ECO revision's top is signed off in modes ``func`` and ``shift`` on run 22's build, with the
partition's sign-off of the same run. Its figures, beside the base top's: setup +15.9 ps at SS
(func; from ``u_pending_table.return_id[5]`` to a pending-table SRAM, the path that ECO 1
lengthened) against +20.2 ps, hold +9.9 ps at FF against +10.4 ps, shift setup +4.546 ns as in
the base, power 324.34 mW against 324.32 mW, 81,529 synthesized cells against 81,238, wire
length 3.687 m against 3.686 m, and the same die. The frozen check counts 63 cells added, 3
removed, 39 resized and none moved, within the goals (at most 400 added, none moved). ``--record``
wrote its 17 figures to ``runs/signoff.csv`` under ``appledore_lsu-eco``, which a release run of
the ECO revision compares with.

The ECO revision's scan shift started after the sign-off ended, then the hand-off; neither has a
result in this record.
