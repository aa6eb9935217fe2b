=============================
Appledore-LSU functional ECOs
=============================

After the netlist freeze, a logic change reaches the routed top as a patch rather than a new
layout. The project's ECO step computes that patch. It compares the routed netlist of the top with
a netlist synthesized from the changed RTL, finds the few nets and pins of the routed netlist whose
function has to change, and builds the new functions from cells copied out of the new synthesis.
The patch is written as a file that the layout script applies to the routed database, and the
routed netlist with the patch applied is proven equal to the changed RTL. The planned changes and
their limits (200 cells, the top's own logic only, partitions, macros and clock tree untouched)
are in *Appledore-LSU specification*, section "ECO readiness".


Running it
==========

The rules are in ``flow/eco.mk``, which reads the settings of ``flow/flow.mk``::

    make -f flow/flow.mk -f flow/eco.mk eco-load_sector-proof BUILD=/path/to/build ECO_BASE=/path/to/base

Each ECO is named in ``ECO_NAMES`` (``writeback_credits load_sector``) and has a patch of the RTL,
``eco/NAME.patch``, written by ``git diff`` against the frozen RTL. The ECO of a name takes the
patches up to its own in that order, so ``load_sector`` is both changes together. Its results go
to ``BUILD/eco/NAME``.

=========================  ==========================================================================
Target                     Result
=========================  ==========================================================================
``eco-NAME-sources``       A copy of ``rtl/`` with the patches applied (``rtl/patched`` lists them)
``eco-NAME-synth``         The synthesis of that copy for the top, with the stages the proof reads
``eco-NAME-patch``         ``patch.json``, ``patched.v``, ``wrong.v`` and the report ``patch.rpt``
``eco-NAME-proof``         The proof of ``patched.v`` against the patched sources (``proof/``)
``eco-NAME-wrong``         The same proof of ``wrong.v``, which passes only if the proof fails
=========================  ==========================================================================

``ECO_BASE`` is the build folder of the routed top that the patch applies to (by default
``BUILD``), ``ECO_PATCH_DIR`` the folder of the RTL patches, ``ECO_LIMIT`` the most cells a patch
may add (200) and ``ECO_VECTORS`` the number of random vectors (4,096). Synthesis runs with four
threads (``ECO_SYNTH_THREADS``). The base netlist is written from the routed database by
``flow/scripts/eco_netlist.tcl``, without fill, tap, decap and end cells, so it holds exactly the
cells the layout script will see.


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
``leaf_net`` in the routed top, where the register should join the tree. ``scan`` lists the pins
(SE and SI) that the layout script must connect: SE to the scan enable tree and SI into a chain,
with the next flop's SI moved behind it. In ``patched.v`` these pins take the sibling's nets, which
no function reads while ``scan_en`` is 0.


Results
=======

These results were obtained on the routed top of run 17, whose netlist holds 160,295 cells
besides the physical-only ones, with stand-in RTL changes written to the plan of each ECO. The
credit check passes operations that reserve no beat and needs ``credit_q >= 3`` at every
reservation, and bit 0 of ``CONTROL`` becomes the flop ``load_sector``, read back at bit 0, which
sends ``touched_sectors`` for line loads too. The patches that the ECOs will use may differ, so these figures show the step, not
the final ECOs. Each synthesis took 44 s.

.. list-table::
   :header-rows: 1

   * - ECO
     - Points
     - Cells added
     - Cells removed
     - Pins moved
     - Step
     - Proof
     - One point left as it was
   * - ``writeback_credits``
     - 1
     - 6
     - 1
     - 3
     - 91 s
     - equivalent (36 s)
     - not equivalent, exit 1 (177 s)
   * - ``load_sector`` (both)
     - 8
     - 89, one of them a register
     - 27
     - 23
     - 349 s
     - equivalent (43 s)
     - not equivalent, exit 1 (159 s)

ECO 1 is one point: the three loads of the net that carries the old credit check take the new
check, six cells. With both changes the same point takes eleven cells, because the second
synthesis built the check differently. The sector select takes five points of 0 to 30 cells each
(69 in all), since both netlists fold ``global_store`` (and, in the new one, ``load_sector``) into the
per-lane terms of each sector's OR tree, and no single net carries the old select. The read-back
of bit 0 (3 cells) and the new register's own input (5 cells) take the rest. In the wrong netlists the first point
keeps its old function, and the proof finds the difference at ``u_partition_0.pass_valid``.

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
  many terms differently in each netlist is copied term by term (about 60 cells for ECO 2's
  sector select, where a hand patch would be one gate and about twenty pin moves).
- A point changes one net or the pins of one net, with at most one new gate on the old net.
  Changes that must move two nets together fall back to the endpoint's own pin, which can cost
  many cells.
- Registers that the new synthesis removes are refused, as are modules with parameters or
  connections by position. Macro bus pins are taken to run from bit width-1 down to 0.
- New cells keep the sizes of the synthesis, and a new register's clock leaf is not checked for
  load or skew. Timing is left to the layout step.
- The patched copy of the sources uses the project's list of source files, so a file that a patch
  adds is not read.
- The step runs in Python on one core, about 1.5 minutes for ECO 1 and 6 minutes for both.
