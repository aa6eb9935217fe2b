==========================
Appledore-LSU ECO layout
==========================

A functional ECO after the netlist freeze changes a little of the top's own logic and leaves the
rest of the routed top as it is. The logical change comes as a patch file. The layout step lays it
into a copy of the routed top database, places the new cells next to the logic they connect to,
routes only the nets whose pins changed, and hands the result to the flow's own final stages for
the database, DEF, netlist, parasitics and GDS. The partitions, the macro placement and the clock
tree stay as they are, and every cell that the patch and its repair leave alone keeps its place.

In the ECO chain (*Appledore-LSU functional ECOs*) each ECO's layout starts from the one before,
so the first is laid into the base top and the second into the layout of the first. An ECO adds,
resizes or moves at most 200 cells (``ECO_CELL_BUDGET``), repair buffers included. The layout
step stops with an error above that.

Patch file
==========

The patch file is the one that the logic step writes (*Appledore-LSU functional ECOs*, section
"The patch file"). The layout step carries out its edits (``nets_to_add``, ``cells_to_add``,
``new_flops``, ``pins_to_move``, ``cells_to_remove`` and ``nets_to_remove``), each optional, and
keeps ``points``, ``size`` and the names of the netlists for the record. ``design`` must name the
top of the database.

A new flop's ``pins`` give its data pins (D and QN). Its clock, ``SE`` and ``SI`` are connected by
the layout step, and entries for them are skipped with a warning (FLW-0983). The flop's ``clock``
names its ``sibling``, the register of the start that shares its clock source in the new
synthesis. A patch written by hand may name a clock gate instead, as a ``revised_source`` of kind
``clock gate``. ``scan`` must list ``SE`` and ``SI`` alone, with ``stitch`` true. Names are found
as the database holds them (``status\[0\]``) and as a netlist writes them (``\status[0]``, with
the trailing space). Any other key, a name that is not found, a move whose ``old_net`` is not the
pin's net, a removed net that still has connections and a net left with loads but no driver stop
the step with an error.

Examples are in ``tests/cases/``: ``eco_scan_flop.json`` (one scan flop on the configuration registers'
clock, whose D is an AND2 of two status bits and whose output drives a new unused net),
``eco_pin_move.json`` (one input of a NOR2 moved to another net, and the gate that drove the old
net removed) and ``eco_register_swap.json`` (a configuration register removed and a scan flop
added behind the metadata clock gate, with netlist-style names).

Steps
=====

The step reads the routed database it starts from with its constraints and both corners, and
takes the fillers out. That database must route cleanly, as the final top does.

1. The scan chains are read from the flops' ``SI`` pins, traced back past hold buffers and
   inverters to the flop or scan input before them. Only the top's own flops are counted.
2. The patch is applied inside an incremental global-routing session: new nets, new cells and
   flops, moved pins, then removed cells. A removed scan flop leaves its chain, and the next cell
   on the chain takes its ``SI`` net.
3. Each new cell starts at the middle of the drivers of its inputs and the loads of its outputs.
4. Each new flop joins the nearest leaf net of its clock's tree, that is the output net of a leaf
   buffer with the same polarity as the sibling's leaf, or as the gate's output for a clock
   gate. No tree cell is added. It takes ``SE`` from the scan enable net of the nearest scan
   flop, and enters the shortest chain just ahead of that chain's nearest flop. It takes over that
   flop's ``SI`` net, hold buffers included, and drives that flop's ``SI``. The chains must stay
   within one flop of each other.
5. Every unchanged cell is set to LOCKED, ``detailed_placement`` legalises the new cells, and the
   cells go back to PLACED. The wires of every net whose pins changed are destroyed and the
   global-routing session ends, which routes those nets.
6. Timing is repaired on global-route parasitics with every other net and cell held by
   dont_touch, and every unchanged cell also LOCKED, because the repair places its own buffers
   and may otherwise push a neighbour aside (two cells of run 28's base moved by two sites that
   way): ``repair_design`` with the flow's slew and capacitance margins, then
   ``repair_timing`` for setup and hold with ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``.
   Only the new cells are sized, and no cell is moved (``-skip_cell_moves``), because a resized
   cell of the start would have to be placed again. Repair cells and their nets take the ECO's
   prefix (``eco_NAME_repair_cellN``). They are legalised in the same way and their nets routed
   globally.
7. ``detailed_route`` runs with the flow's settings.
8. On extracted wires, ``repair_timing`` may then swap the threshold of any cell on a path that
   misses setup by more than ``ECO_SWAP_MARGIN`` (5 ps), SLVT included, as the flow's placement
   repair does. A swap keeps the footprint, so no cell moves. The pins of some cells differ
   between thresholds (OA211x2 R and L left five open nets in a first run), so the nets of every
   swapped cell are routed again, and so are those of a hold buffer that the swap repair adds.
9. Antenna checks follow, with up to three rounds of ``repair_antennas`` and routing.
10. Fillers, ``global_connect``, ``check_wiring`` (a fault stops the step) and a design rule check
    of the whole filled layout follow, and the database is written as ``results/5_route.odb`` of
    the ECO's folder.

The flow's final stages (``do-finish do-gds``) then run on that database with the top's own
settings, and the project's stage report gives ``reports/6_final.rpt`` from extracted wires.

Running
=======

``flow/eco_layout.mk`` holds the rules, as a macro that the ECO chain of ``flow/eco.mk`` calls
once for each ECO (``eco-layout-LAYOUT``). A patch of its own goes into a copy of the base top
with::

    make eco-layout ECO_PATCH=tests/cases/eco_scan_flop.json BUILD=build

=====================  =================================================  ==========================
Variable               Meaning                                            Default
=====================  =================================================  ==========================
``ECO_PATCH``          the patch file of a trial                          none
``ECO_TRIAL``          folder of a trial in the build folder              ``appledore_lsu_trial``
``ECO_TRIAL_BASE``     routed top database of a trial, with its ``.sdc``  the flow's final top
                       and ``.def`` beside it
``ECO_CELL_BUDGET``    cells that may be added, resized or moved          200
``ECO_SWAP_MARGIN``    setup slack that the threshold swaps aim for (ps)  5
=====================  =================================================  ==========================

The result is ``final/LAYOUT.{odb,def,v,spef,sdc,gds}``. ``reports/eco.rpt`` lists the cells
added, removed, resized and moved, the nets rerouted, the router's violations, the design rule
check, the antenna violations and the run time.

``eco-layout-LAYOUT`` ends with the check, whose output is ``reports/eco_check.rpt``. It traces the chains in the new netlist with
the partitions' netlist (``tests/scan_chains.py``), and ``scripts/check_eco.py`` then compares the
DEF with the DEF it started from. It fails if a patch cell is missing, a removed cell is still there, a cell
that the patch keeps was removed, a cell that was not resized moved, the budget is exceeded, the
chains differ by more than one flop, the router or the design rule check left a marker, an
antenna violation is left, or the setup or hold slack of the final report is negative.
``eco-layout-LAYOUT-mutant`` runs the same check on a DEF with one untouched cell moved by a site,
on a chain report with one chain two flops short and on a report with one router marker. It passes
only if the check fails each time.

Trial patches
=============

Each patch below was laid into the routed top of revision 8692a2c (160,027 cells), with 4
threads, by the step as it stood before the threshold swaps, in the patch format of that time. Slack is that of the final report after extraction, with setup at SS and hold at FF.
The base reads +22.92 ps and +8.74 ps there.

=====================  =====  =======  =======  =====  ======  =====  =====  ======  =====
Patch                  Added  Removed  Resized  Moved  Router  Setup  Hold   Layout  Total
                                                       marks   (ps)   (ps)   (s)     (s)
=====================  =====  =======  =======  =====  ======  =====  =====  ======  =====
eco_scan_flop          2      0        0        0      0       22.92  8.74   36      132
eco_pin_move           1      1        0        0      0       22.93  8.74   37      134
eco_register_swap      3      1        0        0      0       22.92  8.74   36      144
=====================  =====  =======  =======  =====  ======  =====  =====  ======  =====

In ``eco_pin_move`` no end missed hold, but the hold repair padded a scan path that met it
narrowly (status bit 1 into the next flop's ``SI``) with one buffer, on a net that the removed
gate had loaded. In ``eco_register_swap`` the new flop's QN to the next flop's ``SI`` missed hold
by 4.4 ps on global routes, and the hold repair added two buffers. In all three the chains,
traced in the new netlist, were 5,695 or 5,696 flops long, the check passed and its three bad
copies failed. The whole make call took under three minutes and 3.3 GB, most of it in the final
stages and the GDS merge.

Open points
===========

- A constraint that names a removed register (a ``-reference_pin`` in the top's SDC) would break
  the final report. The step does not look for that.
- Patches whose cells connect only to each other are untested. Such cells start in the middle of
  the core, with a warning (FLW-0976).
- The hold repair may also pad ends that meet hold narrowly on any changed net, including a net
  that only lost a load, as in ``eco_pin_move``. Such buffers count against the budget.
- The threshold swaps can reach any cell of the start on a late path, so an ECO that costs much
  slack spends its budget on swaps. They see the extraction before the swapped nets are routed
  again, and only the final report judges the result.
- The trial patches have not been laid again with the current step.
