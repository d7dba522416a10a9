Trial of the 1 GHz grade
========================

The first runs of the grade ``lerici_sch_1ghz`` took the 1.2 RTL (the copy in
``build/eco2/src``) through the locked testbench near 1.0 ns, then through
synthesis and placement at 1.0 ns on the 1.2 floorplan, with every flow script
and setting of 1.0. The constraints are those of 850 MHz with the ``clk``
period and the one-period bounds at 1000 ps (``flow/grade_1ghz.mk``).

The bench at and near 1.0 ns
----------------------------

At exactly 1.0 ns the protocol run does not finish (``make 1ghz-bench-hang``,
13 s)::

    ERROR 400000.000 ns cycle 400000: watchdog expired at 400000 ns
    BENCH FAIL

The bench was then run in sign-off at the period that the plan gave, 0.995 ns
(``signoff run signoff/lerici_sch_1ghz.toml --only lock,design,bench``). The
protocol run failed on the bench's own check of its clock model::

    FAIL  bench        15 of 16 items passed, 203 s
        fail run/test=protocol: BENCH FAIL, after: ERROR 9928.713 ns cycle 9969: bit set in p0 with a
        message for the head in p0: clk model gives cycle 9979 at 9928.713 ns, bench counts 9969

The bench's clock waits half the period, which its 1 ps precision rounds from
497.5 to 498 ps, so the clock runs at 0.996 ns while ``cycle_at`` counts cycles
of 0.995 ns. Nine thousand cycles later the two differ by ten. At 0.996 ns the
model and the clock agree, and the same run failed later::

    fail run/test=protocol: BENCH FAIL, after: ERROR 10518.756 ns cycle 10561: bit set in p0 with a
    message for the head in p0: cell t not traced (input.class@cycle: 6.0@9949 6.0@9953 ...

The case waits for a ``reg_clk`` edge that lands its write in a chosen cell
phase. Its grant trace holds 64 cell times, and at 0.996 ns that edge came after
the trace was full. The simulator, run on the protocol case alone, gave the same
two failures and passed at 0.990, 0.992, 0.994 and 0.998 ns. The design file
now gives ``clk`` a simulated period of 0.994 ns, whose half is a whole
picosecond. At that period the reg_clk edges drift by 0.06 cycles a period, against
0.02 at 0.998 ns. The run passed::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 193 s

Both faults lie in the locked bench and are listed in ``signoff/pending``
(``1ghz-bench-period-case``, which ``make 1ghz-bench-period-case`` shows). This
bench run came after the trial synthesis and placement below, which were
started while the bench was being run. Nothing of theirs depends on the bench.

.. list-table:: Bench figures, 1.2 at 1.176 ns and the grade at 0.994 ns
   :header-rows: 1

   * - Figure
     - 1.2
     - 1 GHz grade
   * - ``output_grant_pct_min``
     - 89.88
     - 89.59
   * - ``output_grant_pct_disabled_min``
     - 85.13
     - 85.53
   * - ``class_share_error_pct``
     - 0
     - 0
   * - ``empty_list_latency_cycles``
     - 9
     - 9
   * - ``stale_entry_idle_cells`` (disabled)
     - 0 (13)
     - 0 (13)
   * - ``reg_reset_lost_writes``
     - 0
     - 0

The RTL is the same. The throughput figures move because the register
accesses of the workload land on other ``clk`` cycles at another clock ratio.

Synthesis at 1.0 ns
-------------------

Synthesis took 22 s and gave 91,884 cells (10,300 registers, 15,823 um2),
against 90,592 for the 1.0 netlist at 1.176 ns. By its own estimate of the
layout the clock was missed by 82 ps, and the latest path ran from
``u_reset_sync.stage2`` to ``req_ready[3]``. The 1.0 netlist had met 1.176 ns
with 1 ps to spare by the same estimate.

Placement and the path table
----------------------------

The placement stages took 28 s. ``make 1ghz-path-table`` (``flow/path_table.tcl``)
times the placed and repaired design at SS with ideal clocks and estimated
wires, and tables the worst path of every endpoint within 100 ps of failing by
the units at its two ends::

    phase    from           to                 worst      <0     <50    <100
    p1       arbiter        picker            -159.6      42      73     261
    -        arbiter        sram               -48.9       2       3       7
    -        register_port  sram               -19.9       1       4      21
    -        top            sram               -16.6       2       5      10
    arbiter  arbiter        arbiter             59.0       0       0     238
    p1/p2    picker         picker              62.4       0       0     177
    -        top            fifo                72.1       0       0      41
    fifo     fifo           arbiter             75.7       0       0      13
    p0       sram           arbiter             79.5       0       0       6
    port slack by group
    port req_in          89.9  req_valid[1] -> g_link[1].u_link.valid_q[1]
    port req_ready       91.7  u_reset_sync.stage2 -> req_ready[5]
    port gnt             92.9  u_reset_sync.stage2 -> gnt_link[255]
    port xbar           159.2  init_done_q -> xbar_setting[74]
    port reg_in        5696.4  reg_req -> u_register_port.host_address_q[2]
    port reg_out       5734.2  u_register_port.host_rdata_q[0] -> reg_rdata[0]
    port scan_in        258.7  scan_in[0] -> g_output[0].u_fifo.entry_q[1][3]
    port scan_out       195.7  g_output[1].u_fifo.entry_q[1][1] -> scan_out[0]
    slvt 18937 of 99079 cells, 19.11%
    wns max -159.60
    tns max -4632.30

The counts are endpoints below 0, 50 and 100 ps of slack. The SRAM rows end at
macro pins: the p3 write address and data from the arbiter, register-port
write data and the read and write enables from ``cell_phase``.

The p1 grant wires dominate. The worst path runs from
``g_output[3].u_arbiter.grant_onehot[13]``, beside the SRAM of the south-east
column, to ``g_input[13].u_picker.held_q[1]`` in the north of the west band.
About 350 ps of it is the grant wire, buffered by repair through a chain that ends in a
BUFx2 with a 152 ps slew into an OR3x4 (244 ps), and the picker's
accept logic takes 500 ps more. Every port group keeps about 90 ps at this
stage. With ideal clocks a port path's slack leaves out the launching
register's arrival against the mean, so it does not show the 7 ps of
``req_ready`` that the 1.2 views leave at 1.0 ns.

SLVT is 19.1% of the cells, all of it chosen by synthesis, which was given
LVT and SLVT cells, as for 1.0.

What followed
-------------

The flow of 1.0 ran on from this placement unchanged (clock tree, routing, the
ECO stage's repair, fill). Its repairs after the tree met 1.0 ns in the flow's
own timing. A sign-off run of that layout passed timing at every corner, so no
fix was made to the p1 wires and no RTL change was needed
(``grade_1ghz_closure.rst``).
