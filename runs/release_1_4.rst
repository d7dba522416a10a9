Release run of release 1.4
==========================

Release 1.4 is commit 2665f75: releases 1.0 to 1.3 unchanged, and the two
levels of the reset copy ECO, ``lerici_sch_eco3`` on the routed 1.2 database
and ``lerici_sch_1ghz_eco3`` on the routed grade (``eco3.rst``). Their rows in
``runs/signoff.csv`` come from the record runs of cb46019; the commits after it
change the own checks of the 1.4 levels (the ``reg_clk`` tree in the clock
check, the listed misses of the top bench in the mutant run) and documents,
and no design input.

What was run
------------

A clean checkout of 2665f75 in ``/work/rel14``, beside the project's own
folder so that sign-off finds the locked files, with an empty build folder,
ran::

    make signoff ECO2_SIGNOFF_ARGS=--release GRADE_1GHZ_SIGNOFF_ARGS=--release \
        ECO3_SIGNOFF_ARGS=--release GRADE_1GHZ_ECO3_SIGNOFF_ARGS=--release

It rebuilt the six layouts in 15 minutes and ran the six sign-off levels two
at a time, each batch in about 28 minutes, with the own scripts of each batch
beside the next one. Once the layouts were built, the same checkout ran::

    make handoff && make 1ghz-eco3-handoff && make eco3-handoff-check && make 1ghz-eco3-handoff-check
    make eco3-abstract-check && make 1ghz-eco3-abstract-check

with every finished database and GDS marked old (``make -o``), so that these
makes recomputed no stamp that the own checks read. A first start of the
release, from cb46019, was stopped in its build phase when the own checks of
the 1.4 levels failed on the development build (the clock check did not
measure ``reg_clk``, and the mutant run counted the seven misses of the top
bench as failures); 2665f75 fixes both, and the run above began again from an
empty folder. ``make signoff`` ended with exit status 0: every level signed
off and every own script passed.

Verdicts
--------

::

    SIGNOFF PASS lerici_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_1ghz_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in every level, and ``record`` compared every recorded
figure and found it equal (1.0: 22 of 22, 1.1: 25 of 25, 1.2 and 1.3: 26 of 26, both 1.4 levels: 27 of 27). The 1.2 level, the 1.3
grade and both 1.4 levels ran with ``--release``. Every figure of 1.0 to 1.3
equals its release run: setup at SS +87.0, +59.0, +59.0 and +65.1 ps, hold at
FF +14.8, +14.8, +14.8 and +14.7 ps, power 66.87, 66.91, 66.91 and 78.38 mW.

The 1.4 levels
--------------

The 850 MHz level, with ``--release``::

    PASS  bench        16 of 16 items passed, 359 s
    PASS  crossings    6 of 6 items passed, 375 s
    PASS  frozen       5 of 5 items passed, 480 s
    PASS  slack        48 of 48 items passed, 636 s
    PASS  coverage     3 of 3 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  equiv        6 of 6 items passed, 1168 s
    PASS  mutants      2 of 2 items passed, 1326 s
    PASS  rtl          7 of 7 items passed, 1399 s
    PASS  ir           3 of 3 items passed, 1407 s
    PASS  sdc          23 of 23 items passed, 1456 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS lerici_sch_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's 1.4 level passed the same checks, its bench at exactly 1.0 ns.
The own scripts of both passed (``build/signoff/levels/checks_eco3.log`` and
``checks_1ghz-eco3.log`` of the run)::

    SS       reg_clk      55     100.7     103.5     2.8  u_register_port.ack_q$_DFFE_PP_/CLK
    SS       reg_clk                       103.5          u_clk_reset_copy.stage1$_DFF_PN0_/CLK
    SS       reg_clk                       103.3          u_register_port.finish_q$_SDFF_PP0_/CLK
    check_clock_tree: passed
    SCAN PASS 10297 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles
    register_port: UNIT PASS
    register_port_1ghz: UNIT PASS
    reset assertion: pass, the copy reaches the data input of u_register_port.finish_q$_SDFF_PP0_ alone, within 1176 ps
    mutants: 49, killed 41, survived 0, listed as equivalent 1, listed misses of the top bench 7, without a verdict 0
    lerici_sch: FIGURE reg_ack_in_clk_reset 11
    lerici_sch_eco1: FIGURE reg_ack_in_clk_reset 11
    lerici_sch_eco2: FIGURE reg_ack_in_clk_reset 11

In the grade the same case gives 12 on each older source, and the assertion
check passes within 1,000 ps. The bench cases that must fail (write spacing at
nine periods, clock rule, clock monitor, acknowledge window, the J4
initialization) failed for their stated reasons on both levels.

The ``[frozen]`` table of each level kept ports, pins, pin order, outline and
placement of its base: 16 cells added (the 14 of the edits and two hold
buffers), none moved, removed or resized, and 27 nets rerouted at 850 MHz, 26
in the grade.

Hand-off
--------

``make handoff`` wrote the views of all six levels. ``make
eco3-handoff-check`` and ``make 1ghz-eco3-handoff-check`` loaded the 1.4
views back (abstract PASS, timing PASS, largest model-to-netlist difference
11.3 ps in both), and each 1.4 LEF equals that of its base::

    abstract: the LEF of build/eco3 equals that of its base
    abstract: the LEF of build/1ghz_eco3 equals that of its base

The 1.4 netlist with its parasitics gives +49.5 ps of setup and +38.6 ps of
hold in ``func`` at SS (grade: +57.5 and +38.1 ps), and the port arcs of its
models equal those of 1.2 and 1.3 within 0.1 ps at the ports that the
integration notes table. What the chip sees change is in
``doc/integration.rst``, Changes to release 1.4.

1.2 against 1.4 at 850 MHz
--------------------------

Both columns are from this run. Slack is sign-off's, the worst of setup,
output setup and recovery (setup rows) and of hold and output hold (hold
rows). The ``reg_`` port slack is the flow's timer on sign-off's parasitics
(``make port-slack``), inputs from ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata``, outputs to ``reg_ack`` and ``reg_rdata``.

==========================================  ==================  ==================  ==========
Figure                                      1.2                 1.4                 Change
==========================================  ==================  ==================  ==========
setup func SS / TT / FF (ps)                +59.0 / +269.4 /    +59.0 / +269.4 /    0
                                            +330.0              +330.0
setup shift SS / TT / FF (ps)               +689.5 / +821.0 /   +683.9 / +817.4 /   -5.6 (1)
                                            +892.7              +890.2
hold func and shift SS / TT / FF (ps)       +35.3 / +23.4 /     +35.9 / +23.4 /     +0.6, 0, 0
                                            +14.8               +14.8
``reg_`` inputs setup / hold, SS (ps)       +5643.4 / +48.9     +5643.0 / +49.0     -0.4, +0.1
``reg_`` outputs setup / hold, SS (ps)      +5683.0 / +119.2    +5682.9 / +119.6    -0.1, +0.4
``reg_ack`` setup / hold, SS (ps)           +5801.8 / +119.2    +5797.1 / +123.4    -4.7, +4.2 (2)
``reg_`` inputs hold, TT / FF (ps)          +31.2 / +17.7       +31.3 / +17.8       +0.1
``reg_`` outputs hold, TT / FF (ps)         +81.4 / +58.5       +81.7 / +58.6       +0.3, +0.1
cells added, moved, removed, resized        --                  16, 0, 0, 0
nets rerouted                               --                  27
insertion ``clk`` SS / TT / FF, own (ps)    282.8-304.0 /       282.8-304.0 /       0
                                            212.9-237.7 /       212.9-237.7 /
                                            169.6-204.4         169.6-204.4
skew ``clk`` SS / TT / FF, own (ps)         21.2 / 24.8 / 34.9  21.2 / 24.8 / 34.9  0
insertion ``reg_clk`` SS, own (ps)          --                  100.7 to 103.5
power on the workload, TT (mW)              66.91               66.43               -0.7% (3)
static IR drop VDD / VSS / VDDA (%)         1.803 / 1.907 /     1.794 / 1.892 /     -0.5%,
                                            0.034               0.034               -0.8%, 0
==========================================  ==================  ==================  ==========

(1) The worst ``shift`` setup at SS is the recovery of ``u_reset_sync`` from
``rst_n``, whose input buffer now also drives the buffer that takes ``rst_n``
to the copy; the extra load makes ``rst_n`` reach the synchronizer later.

(2) As in the grade below, the four new flops load the clock leaf of
``ack_q``, so ``reg_ack`` leaves later, and the capture path of its output
constraint changes; both stay under 5 ps.

(3) The 1.4 bench's workload run is 2.4% longer (52,375 cycles against
51,170), because each register access takes one ``reg_clk`` period more, so
the average power of the same work is lower; the macros take 45.65 mW
against 46.05 mW.

1.3 against 1.4 at 1 GHz
------------------------

==========================================  ==================  ==================  ==========
Figure                                      1.3 grade           1.4 grade           Change
==========================================  ==================  ==================  ==========
setup func SS / TT / FF (ps)                +65.1 / +161.6 /    +65.1 / +161.6 /    0
                                            +208.5              +208.5
setup shift SS / TT / FF (ps)               +567.3 / +680.6 /   +565.0 / +679.2 /   -2.3 (1)
                                            +743.4              +742.3
hold func and shift SS / TT / FF (ps)       +37.7 / +23.4 /     +37.7 / +23.4 /     0
                                            +14.7               +14.7
``reg_`` inputs setup / hold, SS (ps)       +5626.1 / +45.6     +5628.6 / +43.0     +2.5, -2.6
``reg_`` outputs setup / hold, SS (ps)      +5732.8 / +108.7    +5732.4 / +106.2    -0.4, -2.5
``reg_ack`` setup / hold, SS (ps)           +5824.5 / +108.7    +5816.6 / +106.2    -7.9 (2), -2.5
``reg_`` inputs hold, TT / FF (ps)          +28.4 / +17.5       +25.3 / +15.3       -3.1, -2.2
``reg_`` outputs hold, TT / FF (ps)         +74.0 / +53.4       +72.7 / +52.8       -1.3, -0.6
cells added, moved, removed, resized        --                  16, 0, 0, 0
nets rerouted                               --                  26
insertion ``clk`` SS / TT / FF, own (ps)    291.8-308.6 /       291.8-308.6 /       0
                                            216.4-240.3 /       216.4-240.3 /
                                            172.3-208.2         172.3-208.2
skew ``clk`` SS / TT / FF, own (ps)         16.8 / 23.9 / 35.9  16.8 / 23.9 / 35.9  0
insertion ``reg_clk`` SS, own (ps)          --                  99.3 to 102.7
power on the workload, TT (mW)              78.38               77.44               -1.2% (3)
static IR drop VDD / VSS / VDDA (%)         2.059 / 2.197 /     2.034 / 2.172 /     -1.2%,
                                            0.034               0.034               -1.1%, 0 (3)
==========================================  ==================  ==================  ==========

(1) As at 850 MHz, the recovery of ``u_reset_sync`` from ``rst_n``.

(2) ``reg_ack`` leaves 2.6 ps later, because the new flops load the clock
leaf of ``ack_q`` (35.5 to 36.6 ps on its buffer, 1.3 to 2.1 ps on its wire at
SS), and its required time is 5.3 ps earlier: the capture clock path that the
output delay is timed against now ends on another leaf of ``reg_clk``, 0.4 ps
earlier and with 4.9 ps less credit for the clock path that it shares with
the launch. The port keeps 5.8 ns of its 10 ns cycle.

(3) The 1.3 grade's power was measured with the 1.3 bench at 0.994 ns, the
1.4 grade's with ``clk`` at exactly 1.0 ns (0.6% fewer edges a second) and a
workload run 2.5% longer (52,766 cycles against 51,456) for the same work, as
at 850 MHz. The macros take 52.99 mW against 53.68 mW, and the static IR drop
follows the current.

Not run
-------

The own checks of the 1.0 to 1.3 levels ran as in their releases; the hand-off
load-back ran only for the two new levels, as release 1.4 asks. Static IR
with every pass-disable bit set, the flat timing of a chip with the 1.4 views
and any ATPG were not run.
