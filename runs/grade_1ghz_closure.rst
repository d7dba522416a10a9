Closure of the 1 GHz grade
==========================

The grade ``lerici_sch_1ghz`` was taken from the trial placement
(``grade_1ghz_trial.rst``) to GDS by the flow of 1.0 with the grade's settings
(``flow/grade_1ghz.mk``): the same floorplan, grid, scan, clock tree, routing,
ECO and fill scripts, the 1.2 RTL, and the constraints at 1.0 ns. The path
table at placement called for the p1 grant wires to be fixed first. The repairs
after the clock tree closed them, so the first layout met 1.0 ns without a
physical change and without an RTL patch. One own target failed, and its fix
was the only change between the first layout and the recorded one.

First layout
------------

The repairs after the tree started from -2,530 ps of total setup slack and
ended at 0 in the flow's timing, with the 40 ps setup margin of 1.0. They
inserted 1,343 buffers and 941 hold buffers. Routing ended with 0 edges short
of tracks in global routing and 0 router violations after the ECO stage, whose
timing on the extracted routing read +68.8 ps of setup and +9.1 ps of hold
(a ``reg_clk`` path, under the 15 ps floor, so the stage ran its repair round).

A sign-off run of the timing, layout and power groups on that layout
(``--only frozen,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
passed all 15 checks::

    setup/func/SS   0.069462 ns (at least 0), req_msg[44] to g_link[5].u_link.younger_q[4]$_DFFE_PP_/D
    output_setup/func/SS   0.10154 ns (at least 0), u_reset_sync.stage2$_DFF_PN0_/QN to req_ready[13]
    hold/func/FF    0.014703 ns (at least 0), g_output[15].u_arbiter.grant_class[2]$_SDFFE_PP0P_/QN to
                    g_output[15].u_arbiter.word_address[2]$_DFFE_PP_/SI
    PASS  ir           3 of 3 items passed, 817 s
    SIGNOFF PARTIAL lerici_sch_1ghz (not signed off): 15 passed

The worst setup path is a request-link input, not a loop leg, and
``req_ready`` keeps 101.5 ps at SS where the 1.2 views leave 7 ps at 1.0 ns.
The port path was not traced cell by cell against its 1.2 form, so what gained
the time there is not recorded.

The scan enable tree
--------------------

The floorplan check (``make 1ghz-check-floorplan``) failed on the placed
grade::

    FAILED: scan enable net scan_enable_0_256 drives 63 pins, over 24
    FAILED: scan enable net scan_enable_0_262 drives 66 pins, over 24
    floorplan check: FAILED (126)

The tree is built at the scan stage with at most 24 loads a buffer and was
whole before repair. At 1.0 ns the repair stage removed 2,389 buffers, and
scan enable buffers were among them. The enable is held constant in ``func``,
so no timed path passes them. At 1.176 ns the same stage had left them.
The scan stage now marks the tree's buffers and nets as not to be touched when
``SCAN_ENABLE_KEEP`` is set, which the grade sets and 1.0 does not. The 1.0,
1.1 and 1.2 layouts rebuilt from the changed script give the same final DEF and
netlist, byte for byte. The rebuilt grade passes the floorplan check (chains of
1,280 and 1,281 flops, utilization 55.7% at placement), and its ECO stage read
+68.5 ps of setup and +8.0 ps of hold before its repair round, which inserted
983 hold buffers, rerouted 1,953 nets and ended with 0 router violations.

Record run
----------

``signoff run signoff/lerici_sch_1ghz.toml --record`` on the rebuilt layout
took 24.4 minutes and wrote 24 rows to ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  frozen       4 of 4 items passed, 381 s
    PASS  rtl          7 of 7 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  slack        42 of 42 items passed, 691 s
    PASS  ir           3 of 3 items passed, 1465 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lerici_sch_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline) show 0 changes against the
routed 1.2 database. ``rtl`` compares the routed grade with the 1.2 sources in
``build/eco2/src``, which the design file names, and ``equiv`` with the grade's
own synthesis of them. The goals are those of the locked limits and of the 1.2
bench without the ECO-size goals, 9 of 9.

.. list-table:: Sign-off figures of the record run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +78.0 / +164.7 / +205.4 ps
   * - worst setup path at SS
     - ``g_output[13].u_arbiter.parked_valid[0]`` to ``follower_credit[5]``
   * - output setup at SS
     - +105.5 ps, ``init_done_q`` to ``req_ready[2]``
   * - hold slack, SS / TT / FF
     - +35.4 / +22.5 / +14.8 ps
   * - clock latency and skew at SS
     - 277.0 ps, 14.4 ps
   * - static IR drop, VDD / VSS / VDDA
     - 2.06% (14.4 mV) / 2.20% (15.4 mV) / 0.034%
   * - power on the workload at TT
     - 78.61 mW, of which 53.68 mW the macros'
   * - cell area, utilization, wire length
     - 12,686 um2, 56.72%, 805,280 um
   * - mutants caught, all / control
     - 96.7% / 95% (one survivor each)

Mutants of the 1.2 RTL were caught at 96.7% of all (29 of 30, two more proved
equivalent by sign-off) and 95% of control mutants. The survivor of all is the
one of ``register_port.sv:195`` that ``make mutant-proof`` proves equivalent.
The control survivor, ``output_arbiter.sv:619`` (``word_load || pass`` stuck at
1 in the logic of ``g_output[14].u_arbiter.word_valid``), is new to this run's
draw. The testbench is locked, so no case was added to it.

Three attempts were not needed: the first layout met every limit, and only the
scan enable target moved the recorded layout away from it.
