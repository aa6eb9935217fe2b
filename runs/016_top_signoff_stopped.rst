===================================================
Run 16: whole top sign-off on the layout of da557e0
===================================================

The top built with the flow of da557e0 (the M8 and M9 mesh of run 15, M6 to M7 cuts at an 80 nm
pitch, the routed repair for slew only) over the partition of run 12: 163,125 cells, and in the
flow's report setup +27.6 ps and hold +1.7 ps. The whole sign-off ran with 4 jobs and was stopped
after 51 minutes, during the router check and DRC, once its slack and drop results had called
for the changes of run 17. Its results::

    PASS  lock, size, structure, design, placement, grid, equiv, coverage, bench, rtl, power,
          crossings, electrical, parasitics, corners, macros, gatesim
    N/A   rebuilt, frozen, antenna
    FAIL  slack        34 of 36 items passed, 1716 s
            fail hold/func/FF: -0.001462 ns (at least 0), l1rsp_data[332] to
            u_response_buffer.g_entry[0].stored_data[332]$_DFF_P_/D; 2 of 57083 endpoints miss,
            by 0.002192 ns in all
            fail hold/shift/FF: the same
    OPEN  ir           0 of 2 items passed, 2356 s
            fail drop/VDD: 2.0787 % (at most 2), 14.6 mV at u_partition_2 (341.16, 340.953)
            fail drop/VSS: 2.1687 % (at most 2), 15.2 mV at u_partition_0 (59.424, 113.817)
    not reached: routing, drc, lvs, clocks, sdc, constrained, exceptions, mutants, levels, goals,
          faults, record

The project's own checks on the same layout: ``make flat-timing`` passed (register paths +29.5 ps
setup at SS and +6.5 ps hold at FF, insertion 449.7 ps at SS, skew 74.7 ps; port paths, shown
only, -19.4 ps of hold at FF on l1rsp_data[691]), ``make appledore_lsu-equivalence`` proved the
routed netlist equal to the RTL in 17 s, and ``scripts/scan_shift.sh`` shifted every chain of both
levels.

Diagnosis
---------

- Hold: routing took the hold slack of two input-port paths into response-buffer registers, which
  sit behind a clock gate, from +10.1 ps at global route to +1.7 ps in the flow's report, and
  sign-off read them 3 ps lower still. The routed repair now pads hold to 8 ps at the ends under
  that, and only there (1e739f5).
- Drop: the M6 to M7 cuts gained 0.1 points. The segments with the most drop are now the
  partitions' 0.288 um M6 pins between the top's M7 straps and the partition's centre line, where
  the analysis feeds each pin: 9.2 mV on the 7.6 um segment at u_partition_2 (an estimate from
  ``ir/VDD.current.csv`` and the kit's resistances). M7 straps every 5.4 um over the partitions
  halve that length (e9e3f61).
- Router check: its first tile (tile 17) reported 49 markers, all "Min Width" on M3 and M5, each
  about 24 by 13 nm, at x = 114 to 143 um next to the west partitions' pin edge; it was checking
  them again in smaller tiles when the run was stopped. Run 10 found markers in the same place.
- DRC: 52 of the 378 windows that the deck was to run had finished. Their reports hold markers of
  rules that are not in sign-off's list of rules that stock blocks break, among them M4.W.5,
  GCUT.AUX.1, V1.M2.EN.2, M5.W.5, M2.A.1 and M3.A.1, on and between cells in the spine at
  x = 150 to 255 um. Whether sign-off counts each was not seen, since it judges them only at the
  end.
