===========================================================
Run 21: whole sign-off, the top's run killed out of memory
===========================================================

Run 21 was ``make signoff`` from a clean checkout of 2d4e752, the first with layout and the
project's own checks beside the sign-off runs. On this machine the partition's layout took 11
minutes and the top's 23, and both came out as in runs 19 and 20: 52,809 and 140,362 standard
cells, no router violation, and the partition's sign-off found the same 34,548 stock DRC markers.

Results
-------

* ``bank_partition``: SIGNOFF PASS, 27 checks passed, in 51 minutes beside the top's layout.
  Its figures are those of run 20 and are given with run 22's below.
* ECO chain beside the top's sign-off (``make layouts``, 32 minutes): both ECO layouts passed
  their checks with the figures of the ECO document (ECO 2: 12 cells added, 1 resized, none
  moved; setup +6.66 ps, hold +11.33 ps), and the ECO revision's netlist was proved equivalent to
  the RTL with both patches.
* Flat timing passed with run 19's figures (setup +13.6 ps SS, hold +4.3 ps FF, insertion 439.8
  and 286.2 ps, skew 77.4 and 61.9 ps). Equivalence of both routed levels passed.
* ``appledore_lsu``: after 63 minutes the kernel's out-of-memory killer ended the sign-off
  command (13.6 GB), while the scan-shift step compiled the whole netlist beside it (four
  compiler processes of 4 to 7 GB each). By then 19 checks had passed: size, structure,
  placement, design, grid, bench, coverage, crossings, equiv, rtl, macros, gatesim, parasitics,
  electrical, slack (36 items; setup +20.2 ps at SS, hold +10.4 ps at FF), corners, mutants,
  power and LVS. The VDD drop had ended at 1.78%. The run has no verdict.

Change
------

``make signoff`` now keeps the whole-netlist simulations away from the top's sign-off: scan shift
and the four-state reset check run beside the partition's sign-off, the ECO bench beside the
partition's layout, and the ECO revision's scan shift after its own sign-off (6e37f97). Run 22
repeats the whole run from a clean checkout of that commit.
