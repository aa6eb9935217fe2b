=============================
Appledore-LSU functional ECOs
=============================

After the netlist freeze, a logic change reaches the routed top as a patch rather than a new
layout. The project's ECO step computes that patch. It compares the routed netlist of the top with
a netlist synthesized from the changed RTL, finds the few nets and pins of the routed netlist whose
function has to change, and builds the new functions from cells copied out of the new synthesis.
The patch is written as a file that the layout step applies to the routed database
(*Appledore-LSU ECO layout*), and both the netlist with the patch applied and the netlist of the
new layout are proven equal to the changed RTL. The ECOs follow each other in one chain, each
patch computed against the layout of the one before, and the last layout is the ECO revision.
The planned changes and their limits (200 cells, the top's own logic only, partitions, macros
and clock tree untouched) are in *Appledore-LSU specification*, section "ECO readiness".


Running it
==========

The rules are in ``flow/eco.mk``, which ``flow/flow.mk`` includes, so the whole chain runs with::

    make eco BUILD=build

Each ECO is named in ``ECO_NAMES`` (``writeback_credits load_sector``) and has a patch of the
sources, ``eco/NAME.patch``, written by ``git diff`` against the sources of main. The ECO of a
name takes the patches up to its own in that order, so ``load_sector`` is both changes together.
Its logic results go to ``BUILD/eco/NAME`` and its layout to the folder of the same place in
``ECO_LAYOUTS``.

The patches apply with no fuzz, so a commit to main that edits a line which a patch also changes
leaves the ECO revision unbuildable. CI therefore builds both patched copies of the sources (step
``eco-sources``) and runs the bench of both ECO revisions (step ``eco-bench``), and such a commit
fails CI. The patch is then computed again on the tip of main: applied with its rejects, the
rejected hunk merged by hand into the changed line, and written with ``git diff``, keeping what it
changes of the interface, model, bench and review table.

======================  ====================================  ====================================
ECO                     Patch computed against                Layout
======================  ====================================  ====================================
``writeback_credits``   ``appledore_lsu/final`` (base top)    ``appledore_lsu_eco1``
``load_sector``         ``appledore_lsu_eco1/final``          ``appledore_lsu_eco`` (ECO revision)
======================  ====================================  ====================================

The sources of an ECO are a copy of ``rtl/``, ``model/``, ``tb/``, ``doc/``, ``macros/``,
``designs/`` and ``design.json`` in ``BUILD/eco/NAME/src``, with the patches applied by ``patch
--fuzz=0``. ``scripts/eco_design.py`` points the file globs of the copy's ``design.json`` (RTL,
bench, model and specification) into the copy, by paths relative to the project root, and keeps
every other field, so the copy can be signed off as it is. Sign-off runs from the root with
``build`` as a folder or link inside the checkout, so ``BUILD`` must lie inside the project, and the
step fails otherwise. The copy is made again when a patch, a file of the design, bench or model,
or a file that a patch changes is newer.

The chain reads the routed base as it stands. Its files are prerequisites only while they are
missing, so ``make eco`` never remakes a base that is older than the sources. To start again
from a new base, remove ``BUILD/eco`` and the two layout folders.

=============================  ===================================================================
Target                         Result
=============================  ===================================================================
``eco``                        Every ECO of the chain, with its checks and proofs
``eco-NAME``                   The ECO's patch, layout and layout check, both proofs, and the
                               frozen check's exceptions (``frozen.toml``)
``eco-NAME-sources``           The patched copy of the sources (``src/patched`` lists the patches)
``eco-NAME-synth``             The synthesis of that copy for the top, with the stages the proofs
                               read
``eco-NAME-patch``             ``start.v`` (the netlist it starts from), ``patch.json``,
                               ``patched.v``, ``wrong.v`` and the report ``patch.rpt``
``eco-NAME-proof``             The proof of ``patched.v`` against the patched sources (``proof/``)
``eco-NAME-layout``            The layout and its check (*Appledore-LSU ECO layout*)
``eco-NAME-layout-proof``      The proof of the layout's final netlist against the patched
                               sources (``LAYOUT/equivalence``)
``eco-NAME-wrong``             The proof of ``wrong.v``, which passes only if the proof fails
``eco-mutants``                The wrong netlists and the layout checks' bad copies of every ECO
=============================  ===================================================================

The ECO revision has targets of its own for the project's checks, like those of the base top:
``appledore_lsu_eco-flat-timing``, ``appledore_lsu_eco-scan-shift`` and
``appledore_lsu_eco-equivalence``. Its sign-off configuration is
``signoff/appledore_lsu_eco.toml``, and ``signoff/appledore_lsu_eco1.toml`` signs off the first
ECO alone. Both share ``signoff/appledore_lsu_eco.settings.toml`` and hold the layout to the base
top's final DEF (``[frozen]``), except for the cells that the patches remove and the new flop.

Those exceptions are instance names of one build of the base (``_109351_``, ``_138249_`` and
``_138266_`` in run 22's), so the configurations do not hold them. The chain writes them for
each ECO from its own patch and those before it, the patch's removed cells and each new flop's
name as a clock sink, into ``build/eco/NAME/frozen.toml`` (``scripts/eco_frozen.py``, a
prerequisite of ``eco-NAME``), and the ECO's sign-off configuration includes that file. A base
laid out again has new instance names, and ``make eco`` on it writes its exceptions anew with no
configuration edited.

``ECO_LIMIT`` is the most cells a patch may add (200) and ``ECO_VECTORS`` the number of random
vectors (4,096). Synthesis runs with four threads (``ECO_SYNTH_THREADS``). The netlist of the
start is written from its routed database by ``flow/scripts/eco_netlist.tcl``, without fill, tap,
decap and end cells, so it holds exactly the cells the layout step will see.


How the patch is found
======================

The step is ``scripts/eco_patch.py``. It reads both netlists and the cell functions from the ASAP7
Liberty files. Registers, ports, clock gates and macro pins are matched by name, with the register
names' ``$_..._`` suffix dropped, since synthesis names a register after the form of its logic. The
free inputs of the comparison are the input ports, the register contents and the macro and clock
gate outputs. The endpoints are the output ports, each register's next state (from the Liberty
``next_state``), the clock gate enables and the macro input pins. ``scan_en`` is held at 0, so a
scan flop's next state is its D input, and ``scan_out`` and the partitions' ``scan_in`` pins are
left out, as in the equivalence check. The lockup latches exist only in the routed netlist and are
listed, not compared.

Both netlists are evaluated on all vectors at once, one Python integer a net, so a net's value is a
signature of 4,096 bits. The first quarter of the vectors is plain random. In each later block
every bus takes a bias of its own towards 0 or 1, shared by all its bits. We need that because a
change often shows only when a counter or field holds a small or large value: the credit check of
ECO 1 differs only when ``credit_q`` is 0, 1 or 2, which uniform vectors hit in 2% of cases, and
the issue conditions around it leave a handful of vectors in 4,096. Endpoints whose signatures
differ are the changed endpoints.

Each point of the patch is found as follows.

1. Every net in the logic cone of the changed endpoints whose old function the new synthesis
   lacks is flipped in turn. When no such net explains all changed endpoints, the other nets of
   the cone and each of their load pins are flipped too. On each vector the flip either mends
   every endpoint behind it (the new function must differ from the old there), spoils one (it
   must not), or changes nothing (either is fine).
2. A net of the new synthesis that agrees with this on every vector that counts makes a pair. So
   does one gate (AND, OR or XOR, with the new net inverted or not) of the old net and a net of the
   new synthesis. The gate form is needed where both netlists merge a select into many terms in
   their own ways, as ECO 2's sector select is.
3. Pairs rank by the endpoints they mend, then by how little they change the old function. The
   best that mend endpoints without spoiling any are tried again on new vectors, half of which
   repeat the inputs of each candidate's cone on the vectors where its change showed, with all
   other inputs random. A net that agreed by chance spoils endpoints there and drops out. Of those
   that hold and mend at least 90% as many endpoints as the best, the point whose cone reaches the
   fewest unchanged endpoints wins, then the one with the smallest logic cone, then the one with
   the fewest cells.
4. The new function is built from the new synthesis back to nets whose signature equals (or is
   the complement of) a net of the routed netlist, so only gates that are genuinely new are copied.
   A net that a point has changed is never used as an input of its own new logic.

An endpoint that no point mends takes the new function at its own pin. New registers are added
before the search, with their D input open until a point gives it its function. The rounds go on
with vectors of new seeds, and with the focus of every point found, until two seeds in a row find
nothing left to mend. Cells that drive nothing afterwards are removed.

New cells are the masters of the new synthesis where the routed top already uses them and its list
of barred cells allows them (no ``*x1p*``, ``*xp*``, ``ICG*``, ``DFFHQx4*`` or SLVT), or otherwise a
used master of the same truth table. A new register takes the most used flop of the routed top that
has its pins and output function, which is ``SDFHx1_ASAP7_75t_R``. Its clock is the leaf net of a
register of the routed top that shares its clock source (the clock port or a clock gate) in the new
synthesis, chosen by the longest common name.

The step then applies its own patch file to a fresh copy of the routed netlist and compares that
with the new synthesis on vectors of yet another seed. Any difference stops it. With ``--check
PATCH`` it runs only this comparison, on a patch file from elsewhere. On ECO 1's patch with its
point taken out, it exits 1, with 62, 524 and 277 differing endpoints on three seeds.

The same inputs give the same patch. Both changes together, run again under another hash seed of
Python, gave an identical patch file.


The patch file
==============

``patch.json`` holds the edits below. The layout script adds the nets, the cells and the new
registers first, then moves the pins, and removes cells and nets last. Names are those of the
routed database, bus pins of a macro are written ``pin[bit]``, and each pin move names the net it
leaves, so the script can refuse a database that has changed.

=====================  ==============================================================================
Key                    Content
=====================  ==============================================================================
``nets_to_add``        Names of the new nets
``cells_to_add``       ``name``, ``master`` and ``pins`` (pin to net) of each new cell
``new_flops``          ``name``, ``master``, ``pins`` (D and QN), ``clock`` and ``scan`` of each new
                       register
``pins_to_move``       ``instance``, ``pin``, ``old_net``, ``new_net`` and the ``point`` it belongs to
``cells_to_remove``    Cells left without loads by the moves
``nets_to_remove``     Nets left without any connection
``points``             What each point changes, for the record: ``kind`` (``net``, ``pins`` or
                       ``pin``), the net or pins, the net of the new synthesis, the ``form``, the new
                       cells and the endpoints it mended
``size``               ``cells_added`` (new registers included), ``flops_added``, ``cells_removed``,
                       ``pins_moved``
=====================  ==============================================================================

A new register's ``clock`` gives its clock pin, the source that drives its register group in the new
synthesis (``revised_source``: the port ``clk`` or a clock gate), the ``sibling`` register and its
``leaf_net`` in the routed top. The layout step joins the register to the nearest leaf below the
sibling's clock source, which need not be the sibling's own. ``scan`` lists the pins
(SE and SI) that the layout script must connect: SE to the scan enable tree and SI into a chain,
with the next flop's SI moved behind it. In ``patched.v`` these pins take the sibling's nets, which
no function reads while ``scan_en`` is 0.


Results
=======

The chain below ran once on the routed base top of revision 6953a83 (140,362 standard cells,
setup +25.35 ps at SS and hold +11.29 ps at FF after extraction), with ``NUM_CORES=4``, in 818 s and
4.3 GB. Each synthesis took about 35 s and each layout about 135 s, most of it in the final stages
and the GDS merge.

.. list-table:: Logic step
   :header-rows: 1

   * - ECO
     - Points
     - Cells added
     - Cells removed
     - Pins moved
     - Step
     - Proof of ``patched.v``
     - One point left as it was
   * - ``writeback_credits``
     - 5
     - 28
     - 3
     - 8
     - 233 s
     - equivalent (25 s)
     - not equivalent, exit 1 (132 s)
   * - ``load_sector``
     - 3
     - 9, one of them a register
     - 0
     - 5
     - 125 s
     - equivalent (23 s)
     - undecided, exit 2 (826 s)

.. list-table:: Layout step, against the layout it starts from
   :header-rows: 1

   * - ECO
     - Added
     - Removed
     - Resized
     - Moved
     - Router marks
     - Setup (ps)
     - Hold (ps)
     - Proof of the layout's netlist
   * - ``writeback_credits``
     - 51
     - 3
     - 38
     - 0
     - 0
     - +6.65
     - +11.33
     - equivalent (22 s)
   * - ``load_sector``
     - 12
     - 0
     - 1
     - 0
     - 0
     - +6.66
     - +11.33
     - equivalent (24 s)

ECO 1 takes five points: the net of the old credit check (11 cells), three more nets of the issue
logic (10 cells) and the next state of ``credit_q[6]`` (7 cells). Its layout adds 22 repair
buffers and one hold buffer to these. On global routes the patch read -190 ps, with four new
gate levels on the path from the pending table's return entry through the issue decision to
the read address of the pending-table SRAMs. Sizing the new cells brought that to -142 ps, and on
extracted wires the threshold swaps of 40 cells of the base, none of them moved, brought -99 ps
to +8.7 ps. Without the swaps the first layout ended at -91.88 ps, with 13 base cells moved by the
repair. ECO 2 takes the ``LOAD_SECTOR`` flop with its input (4 cells), the read-back of bit 0 into
``bc_cfg_value[0]`` (3 cells) and the sector select as one AND gate on a net of four loads (1
cell). The flop joins ``clknet_leaf_51_clk`` below the clock port, the nearest leaf of its
sibling's tree, and enters chain 1, whose top segment grows from 3,083 to 3,084 flops. The traced chains, partitions included, are 5,695 or 5,696 flops long. Both ECOs
together add 63 cells and remove 3, and no cell of the base moved.

In ECO 1's wrong netlist the credit check keeps its old function, and the proof finds the
difference. In ECO 2's the sector select keeps its old function, which shows only after a write of
``LOAD_SECTOR`` and a line load, and the equivalence check ends undecided (its message is quoted
in ``tools/README.rst``, Equivalence), so ``eco-load_sector-wrong`` fails. The layout checks' three bad copies failed on
both ECOs.

The sign-off command's function, proof and frozen checks (``--only
lock,design,bench,frozen,equiv,goals``) passed design, bench, equiv and frozen on both revisions.
The frozen figures against the base top's final DEF are below. The goals check ends in an error
there, because the selection measures no ``die_area_um2``, a goal of the locked limits. The
outline is kept, as the frozen check shows.

========================================  =====  =======  =======  =====  ==============
Revision                                  Added  Removed  Resized  Moved  Nets rerouted
========================================  =====  =======  =======  =====  ==============
first ECO (``appledore_lsu_eco1``)        51     3        38       0      198
ECO revision (``appledore_lsu_eco``)      63     3        39       0      238
========================================  =====  =======  =======  =====  ==============

On the routed top of run 28, after the base's four design mends, the chain takes more cells for
the same RTL changes, because the mended base netlist came out of synthesis in another form. ECO 1
takes four points (26 cells added, 9 removed) and ECO 2 eight points (97 cells added, one of them
the register, and 50 removed). The layouts add 57 and 190 cells with their repair buffers, resize 1
and 8 cells of the base by threshold swaps, move none, and end at setup +6.8 and +5.98 ps and hold
+9.53 and +9.42 ps in the flow's own timing. Both patched netlists and both layouts are proved equal
to their patched RTL. Run 29 changed the base's RTL only in logic that folds away at 32 lanes a
pass, and ECO 1's patch gained the matching line. The chain on that base took the same points and
gave the same layouts byte for byte, again proved equal to their patched RTL. In ``make eco-mutants`` the proof finds ECO 1's wrong netlist different (exit
1), ends undecided on ECO 2's (exit 2) as before, and the layout checks' three bad copies fail on
both ECOs. The sign-off command's whole run on this ECO revision passed (SIGNOFF PASS, 30 checks,
run 28): its frozen check counts 247 cells added, 59 removed, 9 resized, none moved and 650 nets
rerouted against the base top's final layout, with ports, pins, outline and clock tree unchanged.
ECO 2's register enters chain 2, whose traced length grows from 5,824 to 5,825 flops, and the
ECO revision's scan shift passes on all eight chains (run 28).

With stand-in RTL changes written to the plan of each ECO, on the routed top of run 17 (160,295
cells), the step found one point of six cells for the credit check and eight points of 89 cells
for both changes, since both netlists folded the stand-in sector select into the per-lane terms of
each sector's OR tree.

Two failures on the way are worth knowing. A first version that used uniform vectors alone passed
its own check on ECO 1 and failed the proof at the read enable of the pending-table SRAMs. Vectors
biased towards small credit counts then showed differences that the base netlist did not have, so
the patch itself had broken a path that uniform vectors rarely reach. Later, with both changes,
the step moved one pin of a net that feeds the credit counter's next state as well as the check.
It mended every endpoint on every vector we tried, and the proof found a difference at the pending
table's write enable in frame 2,771. The point on the check's own net, which the tie-break now
prefers, proves. The bus biases, the confirmation on focused vectors and the preference for the
smallest cone came from these two.


Limits
======

- Random vectors are not a proof. The step's own checks can pass a patch that is wrong in rare
  states, as above, and only the proof decides.
- The patch is as small as the two netlists' structure allows. A change that synthesis folds into
  many terms differently in each netlist is copied term by term (about 60 cells for the stand-in
  sector select, where a hand patch would be one gate and about twenty pin moves).
- A point changes one net or the pins of one net, with at most one new gate on the old net.
  Changes that must move two nets together fall back to the endpoint's own pin, which can cost
  many cells.
- Registers that the new synthesis removes are refused, as are modules with parameters or
  connections by position. Macro bus pins are taken to run from bit width-1 down to 0.
- The proof is not seen to fail on ECO 2's wrong netlist (undecided after 826 s), so for that
  ECO the check on a bad input is a listed miss. Only ECO 1's shows the proof failing. A trial on
  run 22's build with ECO 2's second point left as it was instead (the read-back of
  ``LOAD_SECTOR`` into ``bc_cfg_value[0]``, written with ``apply_patch`` of
  ``scripts/eco_patch.py`` and proved with the same job, 2 threads) also ended undecided, after
  1,098 s, for want of a named reset (``tools/README.rst``, Equivalence). The job names no
  reset, so that every state is compared, and naming one would change the proof of every level;
  that is left open.
- Points are chosen without regard to timing. ECO 1 puts four gate levels (two of them a pair of
  inverters) on a late path, which the layout step can only answer with threshold swaps.
- New cells keep the sizes of the synthesis, and a new register's clock leaf is not checked for
  load or skew. Timing is left to the layout step.
- The patched copy of the sources uses the project's list of source files, so a file that a patch
  adds is not read.
- The step runs in Python on one core, about 4 minutes for ECO 1 and 2 minutes for ECO 2.
- The frozen check's exceptions are read from the patches, so they name only what a patch says it
  removes and the flops it adds. A layout step that changed another base cell would fail the
  frozen check rather than be excepted, which is the intent; the check then names the cell.
