==========================
Appledore-LSU ECO layout
==========================

A functional ECO after the netlist freeze changes a little of the top's own logic and leaves the
rest of the routed top as it is. The logical change comes as a patch file. The layout step lays it
into a copy of the routed top database, places the new cells next to the logic they connect to,
routes only the nets whose pins changed, and hands the result to the flow's own final stages for
the database, DEF, netlist, parasitics and GDS. The partitions, the macro placement and the clock
tree stay as they are, and every cell that the patch and its repair leave alone keeps its place.

An ECO adds, resizes or moves at most 200 cells (``ECO_CELL_BUDGET``), repair buffers included.
The layout step stops with an error above that.

Patch file
==========

The patch is a JSON object with five keys, each optional:

==========  ========================================================================  ================================
Key         Entries                                                                   Example
==========  ========================================================================  ================================
``nets``    names of new nets                                                         ``u_issue.u_config.status_both``
``cells``   new cells: ``name``, ``master`` and ``pins``, a map from pin to net       an ``AND2x2_ASAP7_75t_R``
``moves``   pin connections to move: ``instance``, ``pin``, ``old_net``, ``new_net``  ``_140788_/B`` to ``_004681_``
``remove``  names of cells to remove                                                  ``_140787_``
``flops``   new flops: ``name``, ``master``, ``clock`` and ``pins`` as for cells      an ``SDFHx1_ASAP7_75t_R``
==========  ========================================================================  ================================

``clock`` names the register or clock gate whose clock the new flop shares. A flop's ``pins``
give its data pins (D and QN). Its clock, ``SE`` and ``SI`` are connected by the layout step, and
entries for them in the patch are skipped with a warning (FLW-0983). A flop may also stand under
``cells`` with its pins there. Names are found as the database holds them (``status\[0\]``) and
as a netlist writes them (``\status[0]``, with the trailing space). Any other key, a name that is
not found, a move whose ``old_net`` is not the pin's net, and a net left with loads but no driver
stop the step with an error.

Examples are in ``tests/``: ``eco_scan_flop.json`` (one scan flop on the configuration registers'
clock, whose D is an AND2 of two status bits and whose output drives a new unused net),
``eco_pin_move.json`` (one input of a NOR2 moved to another net, and the gate that drove the old
net removed) and ``eco_register_swap.json`` (a configuration register removed and a scan flop
added behind the metadata clock gate, with netlist-style names).

Steps
=====

The step reads the final top database (``ECO_BASE``) with its constraints and both corners, and
takes the fillers out. The base must route cleanly, as the final top does.

1. The scan chains are read from the flops' ``SI`` pins, traced back past hold buffers and
   inverters to the flop or scan input before them. Only the top's own flops are counted.
2. The patch is applied inside an incremental global-routing session: new nets, new cells and
   flops, moved pins, then removed cells. A removed scan flop leaves its chain, and the next cell
   on the chain takes its ``SI`` net.
3. Each new cell starts at the middle of the drivers of its inputs and the loads of its outputs.
4. Each new flop joins the nearest leaf net of its clock's tree, that is the output net of a leaf
   buffer with the same polarity as the named register's leaf, or as the gate's output for a
   clock gate. No tree cell is added. It takes ``SE`` from the scan enable net of the nearest scan
   flop, and enters the shortest chain just ahead of that chain's nearest flop. It takes over that
   flop's ``SI`` net, hold buffers included, and drives that flop's ``SI``. The chains must stay
   within one flop of each other.
5. Every unchanged cell is set to LOCKED, ``detailed_placement`` legalises the new cells, and the
   cells go back to PLACED. The wires of every net whose pins changed are destroyed and the
   global-routing session ends, which routes those nets.
6. Timing is repaired on global-route parasitics with every other net and cell held by
   dont_touch: ``repair_design`` with the flow's slew and capacitance margins, then
   ``repair_timing`` for setup and hold with ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``.
   New repair cells are legalised in the same way and their nets routed globally.
7. ``detailed_route`` runs with the flow's settings, then antenna checks, with up to three rounds
   of ``repair_antennas`` and routing.
8. Fillers, ``global_connect`` and a design rule check of the whole filled layout follow, and the
   database is written as ``results/5_route.odb`` of the ECO's folder.

The flow's final stages (``do-finish do-gds``) then run on that database with the top's own
settings, and the project's stage report gives ``reports/6_final.rpt`` from extracted wires.

Running
=======

``flow/eco_layout.mk`` holds the rules and works with the variables of ``flow/flow.mk``::

    make -f flow/flow.mk -f flow/eco_layout.mk eco-layout ECO_PATCH=tests/cases/eco_scan_flop.json

=====================  =================================================  ==========================
Variable               Meaning                                            Default
=====================  =================================================  ==========================
``ECO_PATCH``          the patch file                                     none
``ECO_BASE``           routed top database, with its ``.sdc`` and         the flow's final top
                       ``.def`` beside it
``ECO_NAME``           folder of the result in the build folder           ``appledore_lsu_eco``
``ECO_CELL_BUDGET``    cells that may be added, resized or moved          200
=====================  =================================================  ==========================

The result is ``final/ECO_NAME.{odb,def,v,spef,sdc,gds}``. ``reports/eco.rpt`` lists the cells
added, removed, resized and moved, the nets rerouted, the router's violations, the design rule
check, the antenna violations and the run time.

``make eco-layout`` ends with ``eco-layout-check``. It traces the chains in the new netlist with
the partitions' netlist (``tests/scan_chains.py``), and ``scripts/check_eco.py`` then compares the
DEF with the base DEF. It fails if a patch cell is missing, a removed cell is still there, a cell
that the patch keeps was removed, a cell that was not resized moved, the budget is exceeded, the
chains differ by more than one flop, the router or the design rule check left a marker, an
antenna violation is left, or the setup or hold slack of the final report is negative.
``eco-layout-check-mutant`` runs the same check on a DEF with one untouched cell moved by a site,
on a chain report with one chain two flops short and on a report with one router marker. It passes
only if the check fails each time.

Trial patches
=============

Each patch below was laid into the routed top of revision 8692a2c (160,027 cells), with 4
threads. Slack is that of the final report after extraction, with setup at SS and hold at FF.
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

- The sign-off configuration has no ECO variant yet. Its frozen check would need the removed
  cells under placement and the added flops under clock_tree as exceptions, and files.synth
  would need the new netlist.
- Equivalence of the ECO netlist with changed RTL and the scan shift bench on it have not been
  run. Only the chain trace is checked.
- The repair sees global-route parasitics, not extracted ones. A miss on the extracted wires
  shows in the final report and fails the check, but is not mended.
- A constraint that names a removed register (a ``-reference_pin`` in the top's SDC) would break
  the final report. The step does not look for that.
- Only patches of up to three cells have been tried. Larger patches, and patches whose cells
  connect only to each other, are untested. Such cells start in the middle of the core, with a
  warning (FLW-0976).
- The hold repair may also pad ends that meet hold narrowly on any changed net, including a net
  that only lost a load, as in ``eco_pin_move``. Such buffers count against the budget.
