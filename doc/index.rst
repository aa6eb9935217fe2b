=============
Appledore-LSU
=============

Appledore-LSU is the shared-memory and load-store coalescing unit of a GPU shader core, built in
ASAP7 at 1.05 GHz as a top level with four bank partitions.

- `Specification <specification.rst>`_: operation, pipeline, partition, floorplan, clocking,
  reset, scan, power, timing plan, derivations and cell breakdown
- `Interface <interface.rst>`_: ports, handshakes, operations, registers and the outcome of
  requests that meet
- `Integration notes <integration.rst>`_: pins, port budgets, clock limits, reset and what the L1
  and the register file must do
- `Design review <design_review.rst>`_: the review findings, their fixes and the tests that cover
  them
- `Functional ECOs <eco.rst>`_: the step that patches the routed top for an RTL change, its make
  targets, the patch file for the layout script and its results
- `Protocol models <protocol_models.rst>`_: the two Murphi models of the L1 protocol and the issue
  pipeline, what they leave out, and their results
- `ECO layout <eco_layout.rst>`_: the patch file of a functional ECO, the layout step that lays it
  into the routed top, its checks and the trial patches
