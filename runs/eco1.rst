Pass-disable ECO
================

Release 1.1 adds the pass-disable register of the Lerici-SCH specification,
Disabling the pass, as a functional ECO on the routed database of release 1.0.
The RTL and testbench change is ``eco/eco1/rtl.patch`` and
``eco/eco1/bench.patch``, which make applies to a copy in ``build/eco1/src``.
The 1.0 RTL, flow scripts and sign-off configuration are unchanged, and
``make signoff`` rebuilds the 1.0 layout before the ECO is applied to it.

How the edits are found
-----------------------

Synthesis of the patched RTL gives new gate and net names, so its netlist is
not copied into the layout. ``scripts/eco1_edits.py`` builds the new logic
from the patched equations on the routed 1.0 netlist and finds the nets that
it gates by their function:

* The register (16 flops), the four data bits 15:12 on each side of the
  register port, and the decode of 0x802 are new cells. Their inputs come from
  the named registers of the register port. The clock-domain reset is taken
  from a branch of its buffer tree that already feeds the register port.
* Each ``pass_disable_q[o]`` is placed beside arbiter ``o`` and chained after
  that arbiter's ``parked_valid[0]``, so only the register port's own paths
  cross the block. Its insertion delay is that of its neighbours.
* The follower flags ``read_follower`` and ``follower_valid`` of every arbiter
  are gated at their outputs: every load but the scan path moves to an OR of
  the flag and the bit, which is the patched RTL's ``follower_arrived`` and
  ``follower_ready``.
* For the emptying, the script evaluates every net whose inputs are only the
  arbiter's ``list_valid``, ``rebuild_active``, ``listed_count`` and
  ``parked_valid`` registers, on all 4,096 values of those twelve flops. A net
  that first combines the count with the parking, and is a function of the
  comparison of the two, is gated so that it reads as if the comparison failed
  while the bit is set and a queue is parked. Everything computed from it then
  follows. It stops on a net that leaves this cone before the comparison, and
  on any name it cannot find.

The edits add 205 cells: 24 flops, 42 inverters, 34 fast OR gates on the
follower flags, 17 gates on the emptying nets (one per arbiter, two at output
15) and the register-port logic. Equivalence of the routed ECO netlist with the
resynthesized patched RTL is then sign-off's ``equiv`` check.

The stage
---------

``flow/eco1.tcl`` reads the routed 1.0 database, removes the fill, applies the
edits, places each new cell beside the cell that it serves, and legalises with
every 1.0 cell locked. It chains the new registers and routes only the nets
that the edits touched. ``flow/eco1_repair.tcl`` extracts, repairs timing with
every 1.0 cell and net held (so only new nets get buffers and only new cells
change size), routes the nets of new cells again, fills and writes the views.
Both stages take under two minutes on 8 threads.

First runs
----------

The first route kept every start cell in place and had no router violation,
but setup at the slow corner was +12.2 ps in the flow's own timing (1.0:
+73.0 ps)::

    u_reset_sync.stage2$_DFF_PN0_/QN  4  23.9 fF  206.5 ps slew
    g_output[14].u_arbiter.u_sram.u_macro/wdata_in[41]   12.2 ps slack (MET)

The new logic had taken the reset from the root of the clock-domain reset
tree, whose load rose from a few buffers to the new gates at the register
port, so every reset-qualified path slowed. The edits now take the reset from
a branch that already feeds the register port. The emptying gates were at
first placed on every net of the emptying cone, 13 a arbiter with up to 44
loads each; they are now placed only where the count and the parking first
meet, and use the fast threshold voltage. The flow then gave +43.7 ps at SS
and +15.2 ps of hold at FF.

The first sign-off check of the ECO level failed ``frozen``::

    fail placement: 1 changes: _105206_ (was 34.236 132.84 R0, is 34.29 132.84 R0)

The hold repair of ``flow/eco1_repair.tcl`` shifted one 1.0 inverter by a site
while it placed a buffer. The ECO now records the place of every start cell
when it reads the database and puts back any cell that a repair step moved
before the new cells are legalised (``eco1: _105206_ put back``). It stops if
the fill moves one.

Development sign-off run
------------------------

``signoff run signoff/lerici_sch_eco1.toml`` on that build, with the patched
RTL and the testbench of that time, passed every check but ``record``, which
fails until the level has rows in ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 1103 s
    PASS  equiv        6 of 6 items passed, 2100 s
    PASS  slack        42 of 42 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 2242 s
    PASS  lvs          7 of 7 items passed, 1334 s
    SIGNOFF FAIL lerici_sch_eco1 (not signed off): 29 passed; failed: record

The worst setup path at SS runs through the emptying gate of arbiter 13::

    g_output[13].u_arbiter.parked_valid[0]$_SDFF_PP0_/QN  9  8.4 fF   89.7 ps
    eco1_empty_13_0/Y (AND2x2_ASAP7_75t_SL)                         22.4 ps
    g_output[13].u_arbiter.follower_spoiled$_SDFFE_PP0P_/D   slack 0.0590 (MET)

The gate adds 22 ps, and the two new loads on ``parked_valid[0]`` add a few
more. This is the cause of the 28 ps lost against 1.0 at SS.

Record run
----------

The testbench then gained the design review's cases and the configuration
its goals. ``make eco1 eco1-pictures`` built the ECO on the 1.0 layout of a
clean checkout (the record run of 962722a, ``runs/open_cases.rst``), updated
to commit d404aab, and ``signoff run signoff/lerici_sch_eco1.toml --record``
judged it with 8 threads. A first attempt was stopped by the machine running
out of memory, when three sign-off runs and CI shared it, and was run again
alone::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed, 1735 s
    PASS  gatesim      24 of 24 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 2120 s
    PASS  mutants      2 of 2 items passed, 2253 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS lerici_sch_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the level's 23 rows into ``runs/signoff.csv``. The layout
is the one of the development run, figure for figure. The bits-set figures of
the testbench are 13 idle cell times behind stale entries, 9 cycles to the
first grant on the grant link and a grant share of 85.13% on the outputs of
the small-list phase (goals: at least 1, at most 12, at least 80%). With
every bit clear the bench gives the figures of release 1.0. Coverage is
99.70% of lines and 99.09% of branches, and the mutants were caught at 100%
and 100%.

1.0 against the ECO
-------------------

==========================================  ==================  ==================  =========
Figure                                      1.0 (15c2a57)       ECO (record run)    Change
==========================================  ==================  ==================  =========
setup slack func SS / TT / FF (ps)          +87.0 / +269.9 /    +59.0 / +269.1 /    -28.0 at
                                            +329.7              +329.7              SS (1)
setup slack shift SS / TT / FF (ps)         +689.0 / +820.8 /   +689.3 / +821.3 /   within 1
                                            +893.2              +892.9
hold slack func and shift SS / TT / FF      +34.4 / +23.4 /     +35.2 / +23.4 /     within 1
(ps)                                        +14.8               +14.8
clock latency and skew, sign-off (ps)       270.7, 18.1         270.9, 19.9         +0.2, +1.8
insertion at SS, own script (ps)            282.5 to 301.9      282.8 to 304.1      +2.2 (2)
insertion of the new flops at SS (ps)       --                  284.0 to 303.4      --
static IR drop VDD                          1.907%              1.907%              0
power on the workload (TT)                  66.87 mW            66.91 mW            +0.04
utilization after routing                   56.49%              56.57%              +0.08 (3)
wire length                                 799,553 um          805,469 um          +0.7%
registers, placed cells                     10,275, 99,518      10,299, 99,750      +24, +232
cells added, moved, removed, resized        --                  232, 0, 0, 0
nets rerouted                               --                  493
router violations, kit DRC, LVS             0, pass, pass       0, pass, pass
==========================================  ==================  ==================  =========

(1) The emptying gate of arbiter 13 and two more loads on its
``parked_valid[0]`` lengthen the path from the parking to
``follower_spoiled`` by 28 ps (First runs, Development sign-off run). Every
other path of the arbiters keeps its 1.0 slack within 1 ps.

(2) The four new ``wdata_q`` flops hang on the clock leaf of ``wdata_q[11]``,
which also clocks ``u_request_sync``. Its latency rose by 2.2 ps, and
``u_register_port.u_request_sync.stage1`` became the latest sink. The
latency limit is 350 ps.

(3) The 232 new cells (205 from the edits, 27 repair buffers) take
26.3 um2, 0.08% of the core.

The project's own scripts passed on the ECO database (``make eco1-checks``)::

    SS       clk       10265     282.8     304.1    21.3  u_register_port.u_request_sync.stage1$_DFF_P_/CLK
    FF       clk       10265     169.6     204.4    34.9  u_sensor/clk
    cells_in_sensor_halo 0
    wires_over_sensor 0
    drop 0.24 mV (0.034%) at u_sensor (75.2320, 106.3520), limit 2.0%
    SCAN PASS 10295 flops in 9 chains
    FIGURE first_grant_arbiter_cycles 7
    FIGURE sram_read_enables_per_turn 1.0000
    FIGURE reg_reset_lost_writes 2

The sensor's halo holds no new cell and no wire on M1 to M4 crosses it. The
new flops see 284.0 to 303.4 ps of insertion at SS and 175.5 to 188.8 ps at
FF, inside the spread of their neighbours. The SLVT share is 2.19% (1.0:
2.15%), from the 51 fast gates of the edits. The listed register miss shows
on the ECO as on 1.0, and the unit benches of the patched copy pass.

The release run of the commit that holds these rows (69df45e), a plain
``make signoff`` and ``make handoff`` from a clean checkout, reproduced every
figure and ended SIGNOFF PASS on both levels (``runs/release_1_1.rst``).
