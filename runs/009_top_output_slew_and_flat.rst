==================================================
Run 9: top output slew, flat timing, scan chains
==================================================

The top was rebuilt on the partition of run 8, first with the flow of 900dc77 (setup margin 20 ps)
and then with a 150 ps slew limit on the output ports (a11c42e). Both layouts routed with no
router violation. Flat timing, insertion and skew were measured on each with
``flow/scripts/flat_timing.tcl`` (``make flat-timing``), which reads both routed netlists with
their own parasitics, one mode and corner a session, in about 15 seconds each.

Output slew
-----------

With the margin alone the top still missed setup in the flow's own report, at an output::

    Startpoint: u_writeback_merge.wb_data[693]$_DFF_P_
    Endpoint: wb_data[693] (output port clocked by clk)
      46.5  180.3   86.2  638.2 ^ output5648/Y (BUFx4_ASAP7_75t_R)
           556.3  182.6  820.8 ^ wb_data[693] (out)
                          -5.2   slack (VIOLATED)

The output buffer stood next to its register at y = 142 um, and a single 140 um wire ran to the
pin on the south edge with 556 ps of slew at the pin. A port has no Liberty limit, so repair did
not see it. Sign-off read 1,027 outputs over 150 ps at TT in this layout. The constraints now set
``set_max_transition 150 [all_outputs]``, so repair buffers these wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin only
     - With output slew limit
   * - Setup, flow report after extraction (ps)
     - -5.2 (one endpoint)
     - 0.0
   * - Hold, flow report (ps)
     - +5.9
     - +5.1
   * - Cells, SLVT share
     - 147,536, 1.3%
     - 150,041, 0.8%
   * - Flat register-to-register setup at SS (ps)
     - 
     - 0.0 (a lockup latch, which borrows)
   * - Flat register-to-register hold, SS and FF (ps)
     - 
     - +23.3 and +6.9
   * - Flat boundary setup and hold, worst (ps)
     - 
     - +0.0 / +32.3
   * - Insertion at SS and FF (ps)
     - 
     - 460.2 and 297.7
   * - Skew at SS and FF (ps)
     - 
     - 70.1 and 45.2

The first flat run, on the layout of run 6, read insertion 461.8 ps and skew 75.2 ps at SS, with
setup -1.4 ps on a top-level path. Insertion is the latest clock arrival at any flop or SRAM clock
pin, from the block's clock pin, with the 5% late derate. Skew is the spread of those arrivals
over all 45,702 pins. Both are well inside the specification's 650 ps and 120 ps.

Flat port paths read setup -32.2 ps and hold -16.2 ps at SS. They count from the mean clock
arrival at the port registers, and read flat that mean takes in partition registers and falls
about 50 to 100 ps before the top's own port registers. The top's sign-off, which reads the
partitions' timing views, judges the port budgets, so the flat check shows these figures and
judges only register paths, boundary paths, insertion and skew.

Scan chains
-----------

The shift check found chain 6 of the top ending after ``u_issue.g_payload[3].data_q[114]``.
Repair had put a ``CKINVDCx20`` on that chain, which the tracer did not take for an inverter. With
clock inverters followed, all eight top chains pass through chain N of each partition in index
order (5,695 or 5,696 flops and 4 lockup latches each). The first whole top sign-off could not read
the netlist, because each lockup latch and its output net had the same name; the stitcher now
names the net ``scan_lockup_N_q``.
