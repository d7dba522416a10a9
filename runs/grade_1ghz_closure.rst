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

First record run
----------------

``signoff run signoff/lerici_sch_1ghz.toml --record`` on the rebuilt layout
(commit 1444825) took 24.4 minutes and wrote 24 rows to ``runs/signoff.csv``::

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

.. list-table:: Sign-off figures of the first record run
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

Threshold recovery
------------------

The recorded layout held 21.72% SLVT (``make 1ghz-check-layout``), under the
35% limit but not the policy of LVT by default and SLVT only where a path needs
it. Synthesis had picked the SLVT cells by its own estimate of the layout, which
missed 1.0 ns by 82 ps, and the layout then kept +78 ps at SS. The flow's power
recovery (``repair_timing -recover_power``) took its change back, since a
threshold swap saves no area.

``flow/vt_recovery.tcl`` runs in the clock tree stage when
``VT_RECOVERY_STEPS`` is set, after setup repair and before hold repair. It
swaps every SLVT cell whose worst path keeps more than a step of slack to its
LVT twin, which has the same footprint and pins, and swaps back any cell whose
path then falls under the 40 ps setup margin. The grade sets the steps to
200, 150, 100, 80, 60 and 50 ps::

    vt recovery: 14398 SLVT cells, worst slack 43.2 ps
    vt recovery: above 200 ps 289 to LVT, 0 back, worst slack 43.2 ps
    vt recovery: above 100 ps 2261 to LVT, 0 back, worst slack 42.9 ps
    vt recovery: above 60 ps 2473 to LVT, 9 back, worst slack 40.5 ps
    vt recovery: above 50 ps 1134 to LVT, 191 back, worst slack 39.8 ps
    vt recovery: 5937 SLVT cells left

The later repairs on routed wires took some cells back to SLVT where their
paths needed it, and the final layout holds 9.19% SLVT. The ECO stage read
+56.6 ps of setup and +9.7 ps of hold before its repair round. The 1.0, 1.1 and
1.2 layouts, for which the setting is empty, rebuild byte for byte.

Second record run
-----------------

The layout with the threshold recovery (commit a58de1a) was recorded again with
``--record``, which took 25.8 minutes beside the hand-off runs and replaced the
grade's 24 rows::

    PASS  bench        16 of 16 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  slack        42 of 42 items passed, 728 s
    PASS  rtl          7 of 7 items passed, 1211 s
    PASS  gatesim      24 of 24 items passed, 1214 s
    PASS  ir           3 of 3 items passed, 1488 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lerici_sch_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: The two recorded layouts of the grade
   :header-rows: 1

   * - Figure
     - First record (1444825)
     - Second record (a58de1a)
   * - setup slack, func, SS / TT / FF (ps)
     - +78.0 / +164.7 / +205.4
     - +65.1 / +161.6 / +208.5
   * - worst setup path at SS
     - ``parked_valid[0]`` to ``follower_credit[5]``, arbiter 13
     - SRAM ``rdata_out[21]`` to ``head_credit[2]``, arbiter 13
   * - output setup at SS (ps)
     - +105.5, ``req_ready[2]``
     - +95.6, ``req_ready[2]``
   * - hold slack, SS / TT / FF (ps)
     - +35.4 / +22.5 / +14.8
     - +37.7 / +23.4 / +14.7
   * - SLVT share (own script)
     - 21.72%
     - 9.19%
   * - power at TT, leakage (mW)
     - 78.61, 2.82
     - 78.38, 2.70
   * - clock latency and skew at SS (ps)
     - 277.0, 14.4
     - 278.1, 16.2
   * - static IR drop, VDD / VSS
     - 2.06% / 2.20%
     - 2.06% / 2.20%
   * - cell area, utilization, wire length
     - 12,686 um2, 56.72%, 805,280 um
     - 12,715 um2, 56.81%, 806,974 um

The recovery gave up 13 ps of setup at SS, which the margin of the flow had
held in hand, and the worst path is now the SRAM read of p0. It saved 0.12 mW
of leakage at TT; leakage at SS, where SLVT costs most, was not reported by
sign-off. The same two survivors as in the first record run remain among the
mutants. ``make mutant-proof`` proves the first equivalent, and the case added
to the arbiter's unit bench kills the second on a scratch copy of the mutant
(the locked sign-off bench does not).

Three attempts were not needed: the first layout met every limit of the grade.
The scan enable target and the threshold policy are what moved the recorded
layout away from it.
