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
