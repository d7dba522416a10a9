Release 1.7 levels from synthesis
=================================

The mend of the staging FIFO's holds (``eco/eco4/rtl.patch``, commit b6beb9c)
changes the 16 output arbiters, so both grades were implemented anew from
synthesis of the patched copy ``build/eco4/src`` rather than changed by ECO:
``lerici_sch_eco4`` at 850 MHz and ``lerici_sch_1ghz_eco4`` at 1 GHz, by the
rules of the derivative (``flow/implementation.mk``, commit 6c53365). Each
took a few minutes from synthesis to GDS at 8 threads (3 min 51 s and
6 min 30 s with the pictures).

The holds
---------

In the 1.4 RTL ``removal_pending`` was loaded from ``removal_check`` on every
p0 edge and cleared by an emptying only in the other phases, so an emptying on
that p0 edge left it set and the next p2 held a message for whatever queue the
head register then named. ``emptying`` also blocked every message, where the
rule holds only non-empty messages and one for the queue that leaves the
parking. The patch makes the p0 load ``removal_check && !emptying`` and
replaces the blanket block by ``hold_for_emptying``. The arbiter's unit bench
got the three sequences of the finding (``eco/eco4/bench.patch``). With the
bench patch alone the 1.4 RTL fails them::

    ERROR emptied head: non-empty message taken in p1, 3 cycles after it came in p2, expected 0
    ERROR unparked head, round 0: message for the new head taken in p3, 1 cycles after it came in p2, expected 0
    ERROR parked queue emptied: empty message of X taken in p0, 1 cycles after p3, expected 0
    ERROR parked queue emptied: first grant of Z 11 cycles after p3, first 1, expected 7
    UNIT FAIL 9 errors

and with the RTL patch every unit bench passes. Each half of the patch alone
fails a case: without the removal fix (c), without the emptying fix (a) and
(b). The old unit case "a non-empty message for the head being removed waits
one cycle" asserted the hold that the specification does not have, since its
list is emptied at p0 and never removed in p2; case (a) replaced it. On the
top-level bench every run but the workload passes with the figures of 1.4
(latency 9 and 11 cycles, first grant at the arbiter 7 cycles over 1,595
messages, no stale-entry idle cell). The arbiter loop model already followed
the mended rule and passes unchanged.

Sign-off runs
-------------

Both levels were judged by ``signoff run CONFIG --record``, the 850 MHz level
at c9e9a47 and the grade at 06fe47d (the commits between change only the
pending list and documents), about 21 minutes each::

    SIGNOFF FAIL lerici_sch_eco4 (not signed off): 21 passed; failed: coverage, mutants, gatesim,
    power, ir, goals; open: bench; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lerici_sch_1ghz_eco4 (not signed off): 21 passed; open: bench, coverage, mutants,
    gatesim, power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed or open item comes from the workload run, which fails on
throughput (84.42% at 850 MHz, 79.56% in the grade, ``throughput_fills.rst``).
Sign-off then has no passing bench for coverage and mutants, no passing
gate-level workload, no activity for power and static IR, and no figure for
the two bench goals::

    ERROR power        0 of 1 items passed, 949 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, ...
    ERROR goals        8 of 10 items passed, 0 s
            error bench_output_grant_pct_min: this run measured no figure bench_output_grant_pct_min; ...

Those items were listed in ``signoff/pending`` (06fe47d) after the first run
and before the second, so the 850 MHz level's first run ends in FAIL and the
grade's in OPEN on the same items. A second whole run of the 850 MHz level at
4771aa7, without ``--record``, ended::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN lerici_sch_eco4 (not signed off): 22 passed; open: bench, coverage, mutants,
    gatesim, power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults

so every recorded figure came back equal.

===============================  ================  ================
Figure                           ``eco4``          ``1ghz_eco4``
===============================  ================  ================
setup, func SS / TT / FF         +77.6 / +247.1 /  +71.6 / +159.0 /
                                 +313.4 ps         +199.0 ps
hold, func FF / TT / SS          +14.7 / +22.4 /   +14.8 / +23.5 /
                                 +37.5 ps          +40.3 ps
shift, setup SS / hold FF        +773.1 / +14.7    +628.7 / +14.8
cell area                        12,756.1 um2      12,915.8 um2
logic cells (synthesis)          90,964 (91,167)   92,255 (92,620)
utilization                      56.9%             57.5%
wire length                      788,344 um        805,779 um
router and kit DRC               0, pass           0, pass
===============================  ================  ================

The 1.5 levels had +58.9 ps and +65.1 ps of setup at SS and 12,807.8 um2 of
cells at 850 MHz (``release_1_5.rst``). The grade's SLVT share is 19.46%
against 9.07% in 1.5, under the 35% limit: the recovery after the tree moved
the cells of every slack step back to LVT and left 6,234 SLVT cells. The
causes of these differences were not traced.

Own scripts
-----------

On ``lerici_sch_eco4`` (``make eco4-checks``): the floorplan check with the
1.0 pin order and layers passed (55.29% utilization) and failed on a pin moved
to M6; clock insertion 289.6 to 305.4 ps at SS (skew 15.8 ps), 215.2 to
239.7 ps at TT (24.5 ps), 171.6 to 207.5 ps at FF (35.9 ps); layout (SLVT
1.91%, sensor 0.54 um from the centre, no cell in the halo, no wire over the
sensor); scan shift through 10,297 flops in 9 chains and its cut chain;
four-state reset; the unit benches of the eco4 copy; first grant 7 cycles;
read enables 1.0000 per turn over the workload's first measurement; reset
assertion within 1,176 ps; spare reach 19.76 um with 85 islands. The VDDA
drop failed, because it reads the IR run that sign-off did not make.

On ``lerici_sch_1ghz_eco4`` (``make 1ghz-eco4-checks``) the same scripts
passed: the floorplan and pin order with its failing case; clock insertion
286.5 to 302.8 ps at SS (skew 16.3 ps), 213.2 to 241.5 ps at TT (28.2 ps),
168.7 to 208.8 ps at FF (40.1 ps); layout (SLVT 19.46%); scan shift and its
cut chain; four-state reset; the unit benches; first grant 7 cycles over 1,604
messages; read enables 1.0000 per turn; reset assertion within 1,000 ps;
spare reach 19.58 um with 83 islands. The VDDA drop failed for the same
reason.

The hand-off views of both levels were written and loaded back
(``eco4-handoff-check``, ``1ghz-eco4-handoff-check``), and the grade's LEF
equals the 850 MHz level's line for line, with its failing case on a pin moved
by one track. The trial top of two instances meets setup at SS by +31.0 ps at
850 MHz and misses it by 4.6 ps in the grade (the 1.3 grade's missed by
16.9 ps), which the load-back reports but does not judge.

Not run: a release run of 1.7 from a clean checkout, and power and static IR
of either level.
