=====================================================
Run 11: port buffers, slew margin, partition rebuilt
=====================================================

This run carried the fixes of run 10 through the flow, and found on the way that one of them
changed the partition.

First top layout
----------------

With a slew margin of 20% and a step that puts a buffer back on any input that setup repair had
left without one (07bb2fe), the top on the partition of run 8 routed with +32.1 ps setup and
+5.2 ps hold in the flow's report, and flat timing passed (insertion 435.7 ps, skew 74.8 ps at SS).
Its whole sign-off run was stopped after 26 minutes, with ten pins still over the slew limit and
``l1req_ready`` again without a port buffer::

    FAIL  electrical   6 of 13 items passed, 1155 s
            fail slew/func/SS: 10 pins over; worst rebuffer82623/A 0.3622 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: l1req_ready

The buffer had been put back after placement, and setup repair after the clock tree took it out
once more. The top now sets ``SKIP_BUFFER_REMOVAL``, so repair keeps every buffer, and a slew
margin of 40% (5f975d8).

The partition changed
---------------------

The port-buffer step runs at both levels. In the partition it put buffers on the scan inputs,
which the chains reach only after the stitcher has run, later than the flow's own port buffering.
Sign-off had not flagged them, since scan inputs do not switch in functional mode. The rebuilt
partition came out at 54,411 cells instead of 54,593 (SLVT 8.1%, flow setup +29.8 ps, hold
+6.5 ps), because repair then took a different course. The CI dry run of
340c1e0 built the top on this partition with the settings of 07bb2fe and read setup -6.1 ps and
hold -3.7 ps in the flow's report, and -6.1 ps on a register path in flat timing. Run 8's sign-off
therefore no longer describes the partition of the current flow, and the partition was signed off
again as run 12.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Partition
     - Flow setup, hold (ps)
     - Cells
     - Flat register setup SS, hold FF (ps)
   * - 07bb2fe
     - run 8
     - +32.1, +5.2
     - 149,177
     - +26.3, +6.9
   * - 340c1e0 (CI dry run)
     - rebuilt
     - -6.1, -3.7
     - 149,155
     - -6.1, +6.5
   * - 5f975d8
     - rebuilt
     - +28.7, +7.9
     - 160,373
     - +28.7, +6.5

Keeping every buffer and the wider slew margin cost 11,000 cells at the top (7%), mostly buffers
that repair would otherwise have removed. The layout of 5f975d8 is the one that the status table
reports (run 13).
