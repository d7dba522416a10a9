Release 1.8 levels from synthesis
=================================

The accept picker with loss counts (``eco/eco5/rtl.patch``, ``picker_lag.rst``)
changes the 16 pickers and the 16 output arbiters, so both grades were
implemented anew from synthesis of the patched copy ``build/eco5/src`` by the
rules of 1.7 (``flow/implementation.mk``): ``lerici_sch_eco5`` at 850 MHz and
``lerici_sch_1ghz_eco5`` at 1 GHz. Each took under 8 minutes from synthesis to
GDS at 8 threads. Since 1.8 the workload run passes whatever the throughput,
which the goal ``bench_output_grant_pct_min`` judges, so sign-off measures
power and static IR and runs coverage, mutants and the gate-level workload
again.

Sign-off runs
-------------

Both levels were judged once by ``signoff run CONFIG --record``, the 850 MHz
level from 5f4d934 (recorded at e907a7c) and the grade from 2a1717c (the
commits between change only documents and the pending list)::

    SIGNOFF OPEN lerici_sch_eco5 (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lerici_sch_1ghz_eco5 (not signed off): 23 passed; failed: slack; open:
    bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The open items are the testbench's picker run and what rests on it. The run
checks every accept against the picker of 1.7 and stops at the first cell
time in which the 1.8 rule takes other grants::

    fail run/test=picker: BENCH FAIL, after: ERROR 8125.572 ns cycle 6910: input 0
    accepted outputs 0120 at edge 6909, its picker should take 0024 (held 0024,
    pointer 6, last 0000, first 0100, short 0100)

Coverage needs every bench run to pass, mutants need the bench to pass with no
mutant on, and the gate-level picker runs fail as the RTL run does, so those
items stand in ``signoff/pending`` with it. Every other bench run passes, and
the goals pass:

=======================================  ===============  ===============  ===============
Figure                                   1.7, 850 MHz     1.8, 850 MHz     1.8, 1 GHz
=======================================  ===============  ===============  ===============
``bench_output_grant_pct_min``           84.42            86.85            87.07
``bench_class_share_error_pct``          0.000            0.000            0.000
``bench_empty_list_latency_cycles``      9                9                9
``empty_list_latency_shared_input``      11               12               12
``bench_stale_entry_idle_cells``         0                0                0
setup slack, func, SS                    +77.6 ps         +76.6 ps         **-32.9 ps**
hold slack, FF                           +14.7 ps         +14.7 ps         +10.3 ps
cell area                                12,756 um²       13,727 um²       13,783 um²
power on the workload (TT)               not measured     68.5 mW          80.0 mW
static IR drop, VDD and VSS              not measured     1.83%, 1.95%     2.04%, 2.21%
=======================================  ===============  ===============  ===============

The 850 MHz level's worst setup path is an SRAM read into ``head_credit``, as
in 1.7. The grade misses setup at SS on 27 of 25,145
endpoints, by 32.9 ps at worst and 0.397 ns in all, every one of them a
picker's accept register::

    fail setup/func/SS: -0.032878 ns (at least 0), g_output[15].u_arbiter.grant_onehot[3]$_SDFFE_PP0P_/QN
    to g_input[3].u_picker.accept_q[12]$_SDFFE_PP0P_/D; 27 of 25145 endpoints miss, by 0.3969 ns in all

In the flow's view of the same path the grant leaves its register at 372 ps,
reaches the picker at 608 ps through six buffers across the die, and the
picker's tiers, two searches and slot choice take the remaining 624 ps, about
100 ps more than the 1.7 picker. The miss is listed in ``signoff/pending``.
A faster picker would need a search per tier, which did not fit the 1.0
outline (``picker_lag.rst``), or a shorter route between the arbiters and the
pickers; neither was tried.

With a refused first grant the latency run gives 12 cycles to the grant link,
against 11 in 1.7 and a bound of 16: which of three first grants meeting at
one input is refused now follows the LFSR pointer.

Final takeover rule
-------------------

The takeover rule then changed (``picker_lag.rst``: the newer hold is taken
over unless it is ``starved`` itself), so both levels were built again from
synthesis, the 1 GHz level with its arbiters' grant and loss-count registers
clocked 50 ps early (``eco5_grade_clock.rst``). The first whole run of the
850 MHz level on the new RTL failed on slew alone: its kept scan enable tree,
still of BUFx4, reached 333.5 ps at ``scan_enable_1_16_buffer/A`` against
320 ps, in both modes at SS. Both 1.8 levels take BUFx6f for that tree since
then, and the 850 MHz level was placed again from the scan stitch. Its own
reach check then failed: cells moved by the repairs after the tree came to
20.17 um from every island with every kind, against 20 um, since the islands
were placed to cover 19.5 um. That level's islands now cover 19 um (91
islands against 81, largest reach 19.23 um). Both levels were then judged by
``signoff run CONFIG --record`` on the RTL and settings of 1b698fe::

    SIGNOFF OPEN lerici_sch_eco5 (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lerici_sch_1ghz_eco5 (not signed off): 23 passed; failed: slack; open:
    bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The grade's one failure is the pending row of its setup miss, which the run
asks to remove since nothing fails under it; setup itself is met at every
corner. The row was removed after that run, and ``--only slack`` then
passed all 48 items (``setup_slack_ns=0.053267 hold_slack_ns=0.014514``).

=======================================  ================  ================  ================  ================
Figure                                   first, 850 MHz    final, 850 MHz    first, 1 GHz      final, 1 GHz
=======================================  ================  ================  ================  ================
``bench_output_grant_pct_min``           86.85             86.85             87.07             87.07
setup slack, func, SS                    +76.6 ps          +86.1 ps          -32.9 ps          +53.3 ps
hold slack, FF                           +14.7 ps          +14.6 ps          +10.3 ps          +14.5 ps
clock insertion at SS, ps (own script)   274.5 to 295.5    269.6 to 298.7    286.2 to 307.9    265.5 to 323.3
skew at SS, TT and FF, ps (own script)   20.9 at SS        29.1, 31.0, 37.9  21.7 at SS        57.8, 44.4, 47.6
SLVT share (own script)                  3.21%             8.18%             17.55%            18.92%
cell area                                13,727 um²        13,677 um²        13,783 um²        13,689 um²
power on the workload (TT)               68.5 mW           68.7 mW           80.0 mW           81.3 mW
static IR drop, VDD and VSS              1.83%, 1.95%      1.86%, 1.94%      2.04%, 2.21%      2.08%, 2.23%
=======================================  ================  ================  ================  ================

The grade's worst setup path is now a request input into its link register,
and the accept paths keep more. Its skew is the 50 ps built into the tree on
purpose plus the tree's own. The own scripts pass on both levels
(``make eco5-checks``, ``make 1ghz-eco5-checks``), and the picker run fails
as before, on the check of the 1.7 picker.

Sign-off with the picker check of 1.8
-------------------------------------

The testbench's picker run was then changed to check every accept against the
Accept picker and Loss counts sections: eight tiers with the ``behind`` and
``starved`` flags, the holds and the newer hold in accept order with the
takeover, and the LFSR pointer, with a ``clk`` reset before every epoch and a
phase in which three queues of quantum 4095 meet at each input. The levels
built before 1.8 run it with ``+picker_1_7``, and their bench runs pass with it
(``--only lock,design,bench`` on 1.0, the 1.3 grade and the derivative). The
RTL, settings and layouts of both 1.8 levels are those of 1b698fe, built again
on a new machine from synthesis, and ``signoff run CONFIG --record`` wrote the
same figures to ``signoff.csv`` as before::

    picker: 85640 input cells checked against the tiers, 64753 with more than two
    grants, 393 takeovers of a hold, 14970 accepts of behind outputs
    PASS  coverage     3 of 3 items passed, 1419 s
    PASS  gatesim      24 of 24 items passed, 2265 s
    PASS  mutants      2 of 2 items passed, 2536 s
    SIGNOFF PASS lerici_sch_eco5: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS lerici_sch_1ghz_eco5: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

At 1 GHz the picker run checked 85,808 input cell times with 276 takeovers and
12,498 accepts of ``behind`` outputs. Every other figure equals the final
columns of the table above, both levels' own scripts pass, and so does the
fill-order bench at quantum 512 (85.66% in both grades).

=================================  =====================  =====================
Check                              850 MHz                1 GHz
=================================  =====================  =====================
coverage, lines and branches       99.72%, 98.77%         99.72%, 98.77%
mutants, all and control           96.7%, 90%             96.7%, 95%
gate-level runs                    24 of 24               24 of 24
=================================  =====================  =====================

Coverage misses lines 517 and 518 of the arbiter and three branches. Three
mutants survive the top bench: ``register_port.sv:221``, proved equivalent
(``make mutant-proof-eco3``), the held count of input 3's picker with its
tree's OR made an AND (850 MHz only), and bit 8 of output 15's long loss count
stuck at 0 on accept. The unit benches already killed the last two, and a
directed case was added for each (``tests/cases/eco5_mutants.txt``, ``make
eco5-mutants``). Sign-off runs the top bench alone, so it still
counts them as survivors.
