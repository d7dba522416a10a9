First placement
===============

The first run of the full RTL through placement repair used ``STAGING_DEPTH``
4, the flow's settings as committed, and 8 threads. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates, 35 ps of setup
uncertainty and estimated wires. It was run with ``make repair``.

=============  ======  ======  =====  ==========  =====  ==================
Stage reached  WNS     TNS     Hold   Overflow    DRC    Area
=============  ======  ======  =====  ==========  =====  ==================
repair         0 ps    0 ps    --     0.100       --     15,117 um2 (52%)
=============  ======  ======  =====  ==========  =====  ==================

The worst path of ``clk`` runs inside one accept picker, from
``g_input[13].u_picker.held_q[0]`` to ``g_input[13].u_picker.pointer_q[2]``,
through 32 cells with short wires, and meets setup by 45.7 ps. The next
group ends at ``g_output[9].u_arbiter.head_next[*]``, from
``rebuild_active`` of the same arbiter, with 47.8 ps to spare. Hold was not
judged, since the clock tree is not built at this stage, and nothing was
routed.

The die is 146.4 um by 205.2 um. The floorplan sized the core for 9,800 um2
of cells (flops counted as scan flops) and 4,774 um2 of macros at 50%. After
scan, the scan-enable tree (546 buffers in 3 levels) and repair, cells, taps
and macros fill 51.6% of the core. The global placer's routing estimate put
its most crowded 1% of tiles at 1.02 of the target.

``placement.png`` shows the placed block of the whole sign-off run of commit
9e5b8d2 (``runs/signoff_full.rst``), after placement repair, with M8 and M9
hidden. It was drawn from ``repair.def`` by ``flow/layout_picture.tcl`` and
reduced to 32 colours.
