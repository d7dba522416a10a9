Release 1.1
===========

Release 1.1 is the pass-disable ECO (``runs/eco1.rst``) on the routed
database of release 1.0. Its level ``lerici_sch_eco1`` was recorded with
``--record`` and the rows were committed in 0a453b6. This record is the
release run: a plain run of the commit that holds those rows.

Release run
-----------

Commit 69df45e was checked out clean, with an empty build folder, and
``make signoff`` then ``make handoff handoff-check eco1-handoff-check`` ran
with 8 threads. ``--release`` was left off, because ``signoff/pending`` holds
one row (``register-reset-case``, the listed register-port miss of releases
1.0 and 1.1, shown by its own make target). ``make signoff`` took 98.7 minutes:
6 minutes for the 1.0 flow stages, GDS and pictures, 5 minutes for the ECO
(resynthesis 28 s, ECO route 16 s, repair 32 s, GDS and pictures), 39 and 37
minutes for the two sign-off levels, and 6 minutes for the project's own
scripts on each database. The hand-off
views and their load-back took 24.5 minutes.

The 1.0 level, rebuilt from the unchanged 1.0 sources::

    PASS  equiv        6 of 6 items passed, 366 s
    PASS  slack        42 of 42 items passed, 1206 s
    PASS  gatesim      24 of 24 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1625 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lerici_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level, built on that database::

    PASS  frozen       5 of 5 items passed, 755 s
    PASS  slack        42 of 42 items passed, 1137 s
    PASS  gatesim      24 of 24 items passed, 1525 s
    PASS  equiv        6 of 6 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lerici_sch_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure of both levels came out as recorded. Against the ECO
level's record run (``runs/eco1.rst``) the only figure that differs is the
simulator's run time (26.8 s against 31.0 s).

Frozen figures
--------------

The ``[frozen]`` table of ``signoff/lerici_sch_eco1.toml`` compares the ECO
database with the routed 1.0 database of the same run:

==========================  =========
Item or figure              ECO
==========================  =========
ports                       0 changes
pins                        0 changes
pin order                   0 changes
outline                     0 changes
placement                   0 changes
``cells_added``             232
``cells_removed``           0
``cells_resized``           0
``cells_moved``             0
``nets_rerouted``           493
==========================  =========

The ECO's goals passed with the bits-set figures of the testbench: 13 idle
cell times behind stale entries, 9 cycles to the first grant on the grant link
and a grant share of 85.13% in the bits-set phase, with 0 stale-entry idle
cells while every bit is clear.

The project's own scripts
-------------------------

On the 1.0 database::

    SS       clk       10245     282.5     301.9    19.4  g_output[0].u_arbiter.follower_quantum[10]$_DFFE_PP_/CLK
    FF       clk       10245     169.5     204.3    34.9  u_sensor/clk
    drop 0.24 mV (0.034%) at u_sensor (75.2320, 106.3520), limit 2.0%
    SCAN PASS 10271 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles
    FIGURE first_grant_arbiter_cycles 7
    FIGURE sram_read_enables_per_cell_time 0.7710
    FIGURE reg_reset_lost_writes 2

On the ECO database (``make eco1-checks``)::

    SS       clk       10265     282.8     304.1    21.3  u_register_port.u_request_sync.stage1$_DFF_P_/CLK
    FF       clk       10265     169.6     204.4    34.9  u_sensor/clk
    cells_in_sensor_halo 0
    wires_over_sensor 0
    drop 0.24 mV (0.034%) at u_sensor (75.2320, 106.3520), limit 2.0%
    SCAN PASS 10295 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles
    FIGURE first_grant_arbiter_cycles 7
    FIGURE reg_reset_lost_writes 2

``FIGURE reg_reset_lost_writes 2`` is the listed miss, shown on both levels
as its target expects. The unit benches of both copies passed.

Hand-off views
--------------

``make handoff`` wrote the views of both databases, each corner's timing
model in a session of its own. ``make handoff-check`` and ``make
eco1-handoff-check`` loaded them back: ``abstract PASS`` and ``timing PASS``
for each. Worst slack of each netlist with its SPEF and constraints, and of
the trial top with the models (ps):

====================  =========================  =========================
Check (setup, hold)   1.0                        1.1
====================  =========================  =========================
netlist func SS       +78.8, +38.6               +49.5, +38.6
netlist func TT       +268.6, +23.9              +268.5, +23.9
netlist func FF       +330.6, +15.2              +330.5, +15.2
netlist shift SS      +684.2, +38.6              +683.9, +38.6
trial top SS          +94.9, +68.1               +95.6, +68.8
trial top TT          +229.1, +55.4              +229.0, +55.4
trial top FF          +301.3, +47.7              +301.2, +47.7
====================  =========================  =========================

Of the port arcs that the check times (``gnt_link[0]``, ``gnt_link[15]``,
``req_msg[0]``, ``req_msg[7]``, ``req_ready[0]``, ``req_valid[0]``,
``xbar_setting[0]`` and ``xbar_setting[4]``, maximum and minimum at each
corner), those of the two netlists differ by at most 0.4 ps except at
``xbar_setting[0]``, which is 5.2 ps later at SS (538.1 against 532.8 ps),
3.6 ps at TT and 2.7 ps at FF on its maximum, and 2.3 to 4.4 ps on its
minimum. The ECO's wires changed that output's route. Its budget still passes.

1.0 against 1.1
---------------

Both columns are from this run.

==========================================  ==================  ==================  ==========
Figure                                      1.0                 1.1                 Change
==========================================  ==================  ==================  ==========
setup slack func SS / TT / FF (ps)          +87.0 / +269.9 /    +59.0 / +269.1 /    -28.0 at
                                            +329.7              +329.7              SS (1)
setup slack shift SS / TT / FF (ps)         +689.0 / +820.8 /   +689.3 / +821.3 /   within 1
                                            +893.2              +892.9
hold slack func and shift SS / TT / FF      +34.4 / +23.4 /     +35.2 / +23.4 /     within 1
(ps)                                        +14.8               +14.8
clock latency, skew, port skew (ps)         270.7, 18.1, 8.5    270.9, 19.9, 10.8   +0.2, +1.8,
                                                                                    +2.3
insertion at SS, own script (ps)            282.5 to 301.9      282.8 to 304.1      +2.2 (2)
insertion of the new flops at SS (ps)       --                  284.0 to 303.4      --
static IR drop VDD                          1.907%              1.907%              0
static IR drop VDDA, own script             0.034%              0.034%              0
power on the workload (TT)                  66.87 mW            66.91 mW            +0.04
utilization after routing                   56.49%              56.57%              +0.08 (3)
SLVT share of cells                         2.15%               2.19%               +0.04
wire length                                 799,553 um          805,469 um          +0.7%
registers, placed cells                     10,275, 99,518      10,299, 99,750      +24, +232
scan flops in 9 chains                      10,271              10,295              +24
router violations, kit DRC, LVS             0, pass, pass       0, pass, pass
==========================================  ==================  ==================  ==========

(1) The emptying gate of arbiter 13 and two more loads on its
``parked_valid[0]`` lengthen the path to ``follower_spoiled``
(``runs/eco1.rst``, Development sign-off run).

(2) The four new ``wdata_q`` flops hang on the clock leaf that also clocks
``u_register_port.u_request_sync``, which became the latest sink. The limit
is 350 ps.

(3) 232 new cells (205 from the edits, 27 repair buffers), 26.3 um2.

The picture ``release_1_1_cells.png`` (written by ``make eco1-pictures`` in
this run) shows the new cells in green on the 1.0 floorplan: beside each
arbiter's SRAM, at the register port in the south, and none in the sensor's
halo.

Release commit
--------------

Commit 69df45e holds the recorded figures of both levels, and its plain run
reproduced every one of them with SIGNOFF PASS on both levels and the
project's own scripts passing. Release 1.1 is commit 69df45e. Later commits
change only documents and run records.

Not run: ``--release``, which needs an empty ``signoff/pending``; the
register-port miss stays listed there for both releases.
