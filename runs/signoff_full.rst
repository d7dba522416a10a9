Whole sign-off run
==================

``make signoff`` ran on a clean checkout of commit 9e5b8d2, with an empty home
folder, 8 threads and ``--record``. It deleted the results folder, rebuilt
synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, fill,
the GDS and the pictures in about 4 minutes, and then ran every sign-off check
in both modes at SS, TT and FF (41 minutes) and the project's own scripts.

Sign-off
--------

The verdict was SIGNOFF FAIL with 26 checks passed and two failed::

    FAIL  structure    5 of 6 items passed, 159 s
          fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[12], reg_wdata[13], reg_wdata[14], reg_wdata[15]
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  slack        42 of 42 items passed, 954 s
    PASS  lvs          7 of 7 items passed, 1125 s
    PASS  gatesim      22 of 22 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 2005 s
    PASS  rtl          7 of 7 items passed, 2030 s
    FAIL  mutants      1 of 2 items passed, 2103 s
          fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)
    PASS  ir           3 of 3 items passed, 2386 s
    PASS  clocks       16 of 16 items passed, 2486 s
    SIGNOFF FAIL lerici_sch (not signed off): 26 passed; failed: mutants, structure

``reg_wdata[15:12]`` lie above every register (the widest takes 12 bits), and
the register map says that writes ignore them. They are now listed under
``[[allow]]`` with that reason. The mutant check ran the bench of that commit;
the bench of commit 44ba04d adds a picker run, an ECC run over every output and
exact reset timing, and catches 30 of 30 mutants over all modules and 19 of 20
in control logic (sign-off's mutant check in a CI run of commit 44ba04d).

==============================  =============================================
Figure                          Value
==============================  =============================================
setup slack, func SS / TT / FF  +64.0 / +235.8 / +311.3 ps
setup slack, shift SS           +706.0 ps
hold slack, SS / TT / FF        +25.8 / +15.6 / +6.3 ps (both modes)
clock latency, skew             261 ps mean at SS, 17.9 ps
port register skew              7.7 ps
register clock-pin slew (TT)    27.6 ps
power (TT, workload)            64.5 mW, 46.0 mW of it in the macros
IR drop, VDD                    2.04% (14.3 mV)
cells, registers                81,255 synthesized, 9,331 registers
die, utilization                149.904 x 209.52 um, 52.9%
wire length                     576,116 um on M2 to M7
router and DRC markers          0 and 0 (52,431 in the 15 rules that stock
                                blocks break too, not judged)
coverage                        98.9% of lines, 97.5% of branches
==============================  =============================================

The same checkout, moved to commit b18f771, then ran ``signoff run --only
structure,bench,goals`` on the same layout::

    PASS  structure    7 of 7 items passed, 77 s
          note: unread inputs that are listed: 4
    PASS  bench        16 of 16 items passed, 266 s
    OPEN  goals        3 of 4 items passed, 0 s
          fail bench_stale_entry_idle_cells: 86 (at most 0) [open: ...]
    SIGNOFF PARTIAL lerici_sch (not signed off): 2 passed; open: goals

Second whole run
----------------

The same checkout, moved to commit 4804d29 (bench with the picker, ECC and
stale-entry runs, the register-data allowance and the stale-entry goal), ran
``signoff run --record`` on the same layout, since the RTL and the flow's
scripts had not changed. It took 40 minutes::

    PASS  structure    7 of 7 items passed, 166 s
    PASS  bench        16 of 16 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 483 s
    PASS  gatesim      24 of 24 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  slack        42 of 42 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1705 s
    PASS  ir           3 of 3 items passed, 1968 s
    PASS  clocks       16 of 16 items passed, 2415 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN lerici_sch (not signed off): 27 passed; open: goals

The one open item is ``bench_stale_entry_idle_cells`` (86 against 0), which
``signoff/pending`` lists. ``runs/signoff.csv`` holds this run's figures.

Own scripts
-----------

::

    corner   clock      pins  earliest    latest    skew  latest pin
    SS       clk        9301     271.3     297.8    26.5  g_output[14].u_arbiter.u_sram.u_macro/rclk
    TT       clk        9301     204.5     231.5    27.1  u_sensor/clk
    FF       clk        9301     165.5     200.8    35.4  u_sensor/clk
    check_clock_tree: passed
    slvt_pct 0.28
    utilization_pct 52.87
    sensor_offset_um 0.58
    cells_in_sensor_halo 0
    wires_over_sensor 0
    check_layout: passed
    drop 0.24 mV (0.034%) at u_sensor (74.8000, 104.1920), limit 2.0%
    check_supply_drop: passed
    SCAN PASS 9327 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles

The bump feed points read off the final DEF equalled ``signoff/bumps.toml``.

Not run in this whole run: the bench of commit 44ba04d and later (its mutant
figure comes from the CI run), and the stale-entry goal, which that commit's
bench did not yet measure. The SRAM and sensor figures rest on typical-only
views and are estimates.
