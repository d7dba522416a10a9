Parked queues and the hold margin
=================================

The whole sign-off run of commit 4804d29 ended SIGNOFF OPEN on one goal,
``bench_stale_entry_idle_cells``: 86 of the 87 cell times between two grants
of a backlogged queue in ``+test=small_lists`` were idle. A queue that drained
with the grant ending its turn was linked at the tail at once, and its empty
message, handled a cell time later, left a ``LEAVING`` entry there that cost
its output a cell time at the head (second review, case 5). The same run had
6.3 ps of hold slack at FF, which leaves little for flat timing at the chip
level, where hold inside a block reads a few ps worse than alone.

Changes
-------

The arbiter now parks a head whose turn ends in one of two registers (commit
a3787ab, the specification's Parked queues). It rejoins the tail when both
registers are full, or becomes head at once where the list would keep or lose
its only queue, and an empty message takes a parked queue out as ``IDLE``. The
Murphi models, the reference model and the testbench were brought up to the
rule first (commits 44dd2f3 and 273ed5f). The tree and route stages now repair
hold to 15 ps instead of 10 ps, and the ECO runs on the routed database when
hold slack is under 12 ps (commit b5d4df9).

The models and the testbench before layout gave the following:

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
``stale_entry_idle_cells`` (bench)              86               10
``case5_small_lists`` (reference model)         85 to 86         9 to 10
``case5_stale`` (reference model)               123 of 314       46 of 237
worst output grant share, mixed quanta (model)  87.40%           88.11%
Murphi arbiter loop                             4,040,946        2,599,758
                                                states, pass     states, pass
==============================================  ===============  ===============

The 10 idle cell times that remain come from empty messages that wait behind
the 128 announcements of that case in the staging FIFO, so their queues have
rejoined before the message arrives. A grant to the oldest parked queue in
place of a ``LEAVING`` head was tried in the reference model. It gives 0 in
that case only by granting the parked backlogged queue and drained queues in
the idle cell times, with 41 more grants that carry no cell, so it was
dropped (``doc/models.rst``, Findings).

A trial layout of the new RTL with the new hold settings in a scratch folder
gave +50 ps of setup at SS and 11.3 ps of hold at FF after routing in the
flow's report, so the ECO ran, rerouted 2,504 nets with 0 router violations
and left 15.9 ps.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
b5d4df9 with an empty home folder and 8 threads. The flow stages took 2.6
minutes, the GDS merge and the pictures a few more, the sign-off run 37
minutes and the project's own scripts the rest, 47 minutes in all::

    PASS  bench        16 of 16 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  slack        42 of 42 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  mutants      2 of 2 items passed, 1647 s
    PASS  ir           3 of 3 items passed, 1788 s
    PASS  clocks       16 of 16 items passed, 2213 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_stale_entry_idle_cells: 10 (at most 0) [open: ...]
    SIGNOFF OPEN lerici_sch (not signed off): 27 passed; open: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The pending reason printed in that run is the earlier one (86 idle cell
times), since the checkout held the pending file of commit b5d4df9; the file
now states the new figure. The project's own scripts passed: clock insertion
284.2 to 300.9 ps at SS with 43.9 ps of skew at FF at most, utilization
52.88%, sensor offset 0.54 um with its halo free, VDDA drop 0.034%, the bump
plan unchanged, scan shift through 9,455 flops in 9 chains, and no unknown
control output after reset.

==============================  ===========================  ===========================
Figure (sign-off)               Run of 4804d29               Run of b5d4df9
==============================  ===========================  ===========================
setup slack, func SS / TT / FF  +64.0 / +235.8 / +311.3 ps   +63.9 / +239.3 / +310.5 ps
hold slack, SS / TT / FF        +25.8 / +15.6 / +6.3 ps      +35.8 / +23.3 / +15.1 ps
setup slack, shift SS           +706.0 ps                    +738.8 ps
clock latency, skew (SS)        261 ps, 17.9 ps              268 ps, 12.7 ps
register clock-pin slew (TT)    27.6 ps                      27.1 ps
synthesized cells, registers    81,255, 9,331                82,655, 9,459
placed cells, cell area         89,411, 11,223 um2           92,825, 11,491 um2
die                             149.904 x 209.52 um          150.768 x 211.68 um
utilization                     52.9%                        52.9%
wire length                     576,116 um                   585,441 um
power (TT, workload)            64.5 mW                      64.8 mW
IR drop, VDD                    2.04%                        1.88%
SLVT share of cells             0.28%                        0.47%
router and DRC markers          0 and 0                      0 and 0
coverage, lines / branches      99.6% / 98.9%                99.7% / 98.9%
mutants, all / control          100% / 95%                   100% / 95%
worst output grant share        89.58%                       89.88%
stale_entry_idle_cells          86                           10
==============================  ===========================  ===========================

The worst setup path runs from the ``clk`` reset synchronizer to the write
port of an SRAM (the initialization write enable), and the worst hold path at
FF is between two queue-state flops of one arbiter (15.1 ps). The tree, route
and ECO stages inserted 4,796 hold buffers in this run (the ECO started at
11.3 ps and added 1,252), which with the 1,400 cells of the parking logic
makes up most of the 3,414 placed cells more than in the earlier run.
The surviving control mutant is the one of the earlier run, a stuck phase term
of the loop read enable that only adds reads whose data nothing uses.
