================================
Run 10: first whole top sign-off
================================

The first whole sign-off of ``appledore_lsu`` ran on the top of run 9 (flow of a11c42e, with the
lockup nets renamed) over the partition of run 8, in modes ``func`` and ``shift`` with 4 cores.
It was stopped after 57 minutes, during the router check, once every other check but DRC, clocks,
SDC and exceptions had reported, so that the fixes below could be signed off in time. Its results::

    FAIL  structure    5 of 6 items passed
            fail latch: 32 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    FAIL  gatesim      11 of 22 items passed
            fail final/test=workload: fails from seed2: %Error: bank_slice.sv:208: Assertion failed in
            appledore_lsu_tb.dut.u_u_partition_0.g_bank[1].u_bank: bank 1: write-back and a new access
    FAIL  equiv        5 of 6 items passed
            fail macros: 32 of 7952 macro inputs differ from the synthesised netlist: u_partition_3/scan_in[0], ...
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 9 pins over; worst load_slew74298/A 0.3634 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: l1req_ready
    FAIL  rtl          4 of 6 items passed
            error registers: 86 of 24672 registers' next states are undecided, with differences elsewhere
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.1384 % (at most 2), 22 mV at u_pending_table.g_sram[1].u_sram.u_macro
            fail drop/VSS: 3.8133 % (at most 2), 26.7 mV at u_pending_table.g_sram[1].u_sram.u_macro
    PASS  slack, corners, power, lvs, bench, coverage, design, placement, grid, crossings, macros, size

Setup slack was 0.0 ps at SS (a lockup latch that borrows) and +104 ps at TT, and hold +20.4 ps
at SS and +4.6 ps at FF, with the partitions as their timing views. The router check had found
markers (corner spacing, end-of-line keep-out, spacing and minimum width on M2 to M6) in two of
its tiles, next to the west partitions' pin edge at x = 116 to 143 um, and was still checking
them tile by tile when the run was stopped. The router's own report of the same layout had none.

Causes and fixes
----------------

- The lockup latches are part of the scan design. They are now listed under ``[[allow]]``, and
  the partitions' scan inputs, which the stitcher feeds through them, under ``[[inserted]]``
  (d7d1969). The undecided registers of the rtl check come through those scan inputs.
- The gate-level failure came in the second clock edge from a random start state. The partition
  sees the reset three stages after the pin, so its bank check ran on power-up state. The check
  now starts once a reset has been seen, and synthesis leaves it out (17e823a).
- Setup repair after placement had taken the port buffer of ``l1req_ready`` out. A step after
  repair puts a buffer back on any input that lost it, and repair now aims 20% inside the slew
  limit (07bb2fe).
- Sign-off took the partitions' power as zero. Each now draws the 62.4 mW that its own sign-off
  measured.

The drop stays open. The pending table's four register files draw 5.8 mW each in their Liberty
view, nearly three times the specification's estimate of 2 mW, and the analysis feeds each
macro's current in at one point. Standard cells around them sit 11 mV (1.6%) below the supply and
cells far from them 6 mV (0.9%). The top was rebuilt with these fixes in runs 11 and 13.
