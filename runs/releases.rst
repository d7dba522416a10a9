Releases
========

Lerici-SCH is released as one or more sign-off levels per release. Release
1.0 is the flat block ``lerici_sch`` in ASAP7 at 850 MHz: about 91,000 cells,
16 ``fakeregfile_128x64`` macros and a black-box thermal sensor. Release 1.1
adds a pass-disable register with one bit per output as a functional ECO on
the routed database of release 1.0, signed off as the level
``lerici_sch_eco1``. Release 1.2 removes the register write lost after a
``reg_rst_n`` reset, as a second functional ECO on the routed database of
release 1.1, signed off as the level ``lerici_sch_eco2``. Release 1.3 adds a
speed grade with ``clk`` at 1.0 ns, the level ``lerici_sch_1ghz``. It is the
1.2 RTL implemented anew from synthesis by the same flow, with the same
function at every port and the same abstract, so that the chip can place
either grade in either slot. Release 1.4 holds ``reg_ack`` back while the
``clk`` domain is in reset, with one RTL patch made as a third functional ECO
on the routed 1.2 database (level ``lerici_sch_eco3``) and on the routed grade
of release 1.3 (level ``lerici_sch_1ghz_eco3``). The delivered pair is release
1.4, ``lerici_sch_eco3`` at 850 MHz and ``lerici_sch_1ghz_eco3`` at 1 GHz.

A release is recorded with ``--record`` first and its figures are committed.
The release commit is the one that holds them, confirmed by a run of that
commit from a clean checkout, with ``--release`` on the levels released so.
The repository carries no tags. The README tables each release with its
commit and verdict, and this document gives what each release closed, how its
release run went and how its figures compare with those of its base. Each
release run has its own record (``release_1_0.rst`` to ``release_1_4.rst``).

Releases 1.0 and 1.1 keep the listed register-port fault, which release 1.2
removes, and releases 1.0 to 1.3 keep the acknowledge during a ``clk`` reset,
which release 1.4 removes (Open items below, and ``doc/integration.rst``,
Known faults of releases 1.0 to 1.3).

Release 1.0
-----------

Release 1.0 closed the RTL of every unit at full size, the testbench (twelve
runs), the Murphi models, the reference model, synthesis, the fixed
floorplan, power grid, scan, placement, clock tree, routing, fill, the GDS and
the hand-off views with their load-back. The project's own scripts (clock
insertion and skew at every corner, layout targets, VDDA drop, bump feed
points, scan shift through every chain, four-state reset, the arbiters' first
grant, the SRAM read enables) passed. The open cases of the design review
(T2, T5, T8, T11) run in the 1.0 testbench and pass (``open_cases.rst``).

Release 1.0 is commit 15c2a57. A plain ``make signoff`` on a clean checkout of
it with an empty build folder ended SIGNOFF PASS with 29 checks passed and
nothing pending, the ``record`` check included. Among the 29 are slack,
clocks, electrical, sdc, constrained, exceptions, equiv, rtl, gatesim,
crossings, coverage, mutants, structure, placement, routing, grid, power, ir,
goals, drc, lvs and record. The project's own scripts passed
(``release_1_0.rst``). The register-port miss, found later, is listed for 1.0
too.

The layout is that of commit 1347478, whose release run with ``--record``
gave the figures and whose ``make handoff``, ``make handoff-check`` and ``make
handoff-check-fails`` built the views and loaded them back
(``doc/integration.rst``). Commit 1347478 itself fails ``record`` as it
stands, because its ``runs/signoff.csv`` still holds the figures of 276316e,
and 15c2a57 is the first commit after it that holds the release run's figures
and changes no design input. The block is signed off and carries no listed
miss of a sign-off limit. Against the earlier runs it keeps 0.3 ps less hold
at FF than the flow's 15 ps margin (+14.8 ps), and the register strips cost
wire length.

Release 1.1
-----------

Release 1.1 is commit 69df45e, release 1.0 with the pass-disable register
added by the ECO (``eco1.rst``). The register is specified (Lerici-SCH
specification, Disabling the pass), modelled with the bit free to change on
any edge, reviewed (design review, U1 to U14) and built by the ECO stage on
the routed 1.0 database. Its patched RTL and testbench, the resynthesis, the
edits, the routed ECO database, its views and the sign-off level
``lerici_sch_eco1`` are rebuilt by ``make signoff`` after the 1.0 level. The
ECO netlist is proved equal to the resynthesized patched RTL, and no cell of
1.0 is moved or removed.

The level was recorded with ``--record`` on a clean checkout and the rows
committed in 0a453b6. A plain ``make signoff`` on a clean checkout of 69df45e
with an empty build folder then rebuilt 1.0 and the ECO and ended SIGNOFF
PASS on both levels. ``lerici_sch`` passed 29 checks (record 22 of 22) and
``lerici_sch_eco1`` passed 30 (frozen, with the ports, pins, pin order,
outline and placement of 1.0 kept; equiv against the resynthesized patched
RTL; goals; record 25 of 25). The project's own scripts passed on both
databases, and ``make handoff``, ``make handoff-check`` and ``make
eco1-handoff-check`` built and loaded back the views of both
(``release_1_1.rst``). ``--release`` was not used, because
``signoff/pending`` holds the register-port miss (``register-reset-case``) of
both releases, its one row. The figures below are from that run.

=========================================  ==============  ==============
Figure                                     1.0             1.1
=========================================  ==============  ==============
setup slack at SS, func (ps)               +87.0           +59.0
hold slack at FF (ps)                      +14.8           +14.8
clock insertion at SS, own script (ps)     282.5 to 301.9  282.8 to 304.1
clock skew, sign-off (ps)                  18.1            19.9
static IR drop VDD / VSS                   1.80% / 1.91%   1.80% / 1.91%
utilization after routing                  56.49%          56.57%
power on the workload (TT)                 66.87 mW        66.91 mW
cells added, moved, removed                --              232, 0, 0
idle cell times behind stale entries       0               0 (bits clear),
                                                           13 (bits set)
first grant on the grant link (cycles)     9               9, 9 (bits set)
=========================================  ==============  ==============

The VDD drop in this table comes from the release run of 1.2, which rebuilt
both databases with every recorded figure equal. Earlier versions of this
table gave the VSS figure, the worst rail, as VDD's. The 28 ps lost at SS are
the emptying gate on the critical path of arbiter 13, and the 2.2 ps of
insertion the four new data flops on one clock leaf (``eco1.rst``). What the
chip sees change is in ``doc/integration.rst``, Changes from release 1.0 to
release 1.1.

Release 1.2
-----------

Release 1.2 is commit 9dd6324, release 1.1 with the register port's cut-off
mark added by a second ECO (``eco2.rst``). An access whose request level is
seen low while it is decoded or waits for its arbiter is marked cut off,
completes its arbiter slot, and returns to ``IDLE`` without raising the done
level, so the host's next access is taken with its own fields (Lerici-SCH
specification, Cut-off accesses).

The cut-off accesses are specified (Lerici-SCH specification, Register port
and Cut-off accesses; interface specification, Register accesses across a
reset, with the clock rule and the table of what the host sees for each reset
in each state). They are modelled over both clock domains with the reset
timing free (``model/register_handshake.m``, 45,290 states, no error), and the
model finds the 1.1 fault and the case without the clock rule when the fix or
the rule is taken out (``doc/models.rst``). The change was reviewed (design
review, F1, F2 and V1 to V11). The 1.2 bench holds the lost writes, the slot
that ends as the low request level arrives, a second reset that cuts off the
access after a cut-off access and the model's counterexamples, and prints
``FIGURE reg_reset_lost_writes 0`` (goal 0). The ECO adds 10 cells on the
routed 1.1 database and moves, removes or resizes none.

The level ``lerici_sch_eco2`` was recorded with ``--record`` (SIGNOFF PASS
with 29 checks) and the rows committed in 9dd6324. ``make signoff
ECO2_SIGNOFF_ARGS=--release`` on a clean checkout of 9dd6324 with an empty
build folder rebuilt 1.0, 1.1 and 1.2 and ended SIGNOFF PASS on all three
levels, the 1.2 level with ``--release``. The row pending names 1.0 and 1.1
only. The project's own scripts passed on each database, and ``make handoff``
with ``make eco2-handoff-check`` built and loaded back the 1.2 views
(``release_1_2.rst``). The figures below are from that run.

=========================================  ==============  ==============
Figure                                     1.1             1.2
=========================================  ==============  ==============
setup slack at SS, func (ps)               +59.0           +59.0
hold slack at FF (ps)                      +14.8           +14.8
clock insertion at SS, own script (ps)     282.8 to 304.1  282.8 to 304.0
clock skew, sign-off (ps)                  19.9            19.8
static IR drop VDD / VSS                   1.80% / 1.91%   1.80% / 1.91%
utilization after routing                  56.57%          56.58%
power on the workload (TT)                 66.91 mW        66.91 mW
cells added, moved, removed                232, 0, 0       10, 0, 0
lost register writes after ``reg_rst_n``   2               0
=========================================  ==============  ==============

No figure moved by more than 0.3 ps or 0.01%, because the new gates sit on
paths that had over 400 ps to spare (``eco2.rst``). What the chip sees change
is in ``doc/integration.rst``, Changes from release 1.1 to release 1.2.

Release 1.3
-----------

Release 1.3 is commit c5779b7, release 1.2 unchanged and the 1 GHz grade
``lerici_sch_1ghz`` (``grade_1ghz_trial.rst``, ``grade_1ghz_closure.rst``).
The grade is specified (Lerici-SCH specification, 1 GHz grade; interface
specification, Port timing of the two grades) and reviewed (design review, G1
to G5 and H1 to H9). The locked bench hangs at exactly 1.0 ns as the review
foresaw (``make 1ghz-bench-hang``) and passes at 0.994 ns
(``grade_1ghz_trial.rst``). The 1.2 RTL, synthesized at 1.0 ns and placed on
the 1.2 floorplan by the flow of 1.0 with the grade's settings
(``flow/grade_1ghz.mk``), met 1.0 ns after the tree without a physical or RTL
fix. The scan enable tree is kept from timing repair, and SLVT cells whose
paths keep the slack go back to LVT after the tree
(``grade_1ghz_closure.rst``).

The level recorded SIGNOFF PASS with 29 checks on commit d8faa0f, its
``[frozen]`` ports, pins, pin order and outline unchanged against the routed
1.2 database, and its LEF equals that of 1.2 line for line (``make
1ghz-abstract-check``). The grade was recorded with ``--record`` twice, the
second time after the threshold recovery, and the rows committed in d8faa0f.
The mutant of ``register_port.sv:195`` that 1.2 left is proved equivalent
(``make mutant-proof``, in CI), and ``make model-cases`` writes the same
traces on every run.

``make signoff ECO2_SIGNOFF_ARGS=--release GRADE_1GHZ_SIGNOFF_ARGS=--release``
on a clean checkout of c5779b7 with an empty build folder rebuilt the four
layouts and signed off 1.0, 1.1 and 1.2. Sign-off found no lock to compare in
that checkout's folder, so the grade's level was run from a second clean
checkout of the same commit inside the project's own folder, on the same
build folder, where ``lock`` passed for all four configurations. The grade
ended SIGNOFF PASS with 30 checks and ``--release``, the run ended SIGNOFF
PASS on all four levels with ``--release`` on the 1.2 level and the grade,
and every level's own scripts passed. ``make handoff`` with the load-back of
every level's views passed, the grade's LEF equal to that of 1.2
(``release_1_3.rst``). The rows pending are the project's own. The figures
below are from that run.

=========================================  ==============  ==============
Figure                                     1.2             1.3 grade
=========================================  ==============  ==============
main clock                                 1.176 ns        1.0 ns
setup slack at SS, func (ps)               +59.0           +65.1
hold slack at FF (ps)                      +14.8           +14.7
clock insertion at SS, own script (ps)     282.8 to 304.0  291.8 to 308.6
SLVT share                                 2.19%           9.19%
static IR drop VDD / VSS                   1.80% / 1.91%   2.06% / 2.20%
utilization after routing                  56.58%          56.81%
power on the workload (TT)                 66.91 mW        78.38 mW
=========================================  ==============  ==============

The grade's table against 1.2, with every figure that moves and its cause, is
in ``release_1_3.rst``. What the chip sees differ between the grades is in
``doc/integration.rst``, The 1 GHz grade.

Release 1.4
-----------

Release 1.4 is commit 2665f75, the delivered pair: release 1.2 with the
``reg_clk`` copy of the ``clk`` reset added by a third ECO (level
``lerici_sch_eco3``), and the 1.3 grade with the same ECO (level
``lerici_sch_1ghz_eco3``), both in ``eco3.rst``. No access is acknowledged
from a done level raised before a fall of ``rst_n``, unless its finish was
decided less than one ``clk`` period after the fall, and the handshake takes
one ``reg_clk`` edge more (Lerici-SCH specification, Acknowledge held back
during a clk reset).

Holding ``reg_ack`` back is specified (Lerici-SCH specification, Acknowledge
held back during a clk reset; interface specification, Register accesses
across a reset, with the ``rst_n`` pulse and the clock rule). It is modelled
over both domains with the reset timing free (``model/register_handshake.m``,
192,838 states, no error), and the model finds V3, J1, J3 and J4 when the
copy, the late low, the pulse rule or the initialization rule is taken out
(``make model-handshake``, in CI). The change was reviewed (design review, J1
to J4 and K1 to K12). One RTL patch, ``eco/eco3/``, adds the ``reg_clk`` copy
of the ``clk`` reset, ``done_fresh_q`` and the finish register ``finish_q``.
The ECO stage of 1.1 and 1.2 makes it twice, 16 cells on the routed 1.2
database and 16 on the routed grade, moving, removing or resizing none. Each
netlist is proved equal to its resynthesized patched RTL, the copy's
assertion reaches ``finish_q`` alone within the one-period bound of its grade
(``make reset-assertion-check``), and each LEF equals that of its base. The
1.4 bench expects no acknowledge during the reset, sweeps ``rst_n`` across
the finishing edge, prints ``FIGURE reg_ack_in_clk_reset 0``, kills the
mutant of ``output_arbiter.sv:619`` in sign-off's own mutant run and runs the
grade at exactly 1.0 ns.

Both levels recorded SIGNOFF PASS with 29 checks with ``--record``, and the
rows were committed in cb46019. ``make signoff ECO2_SIGNOFF_ARGS=--release
GRADE_1GHZ_SIGNOFF_ARGS=--release ECO3_SIGNOFF_ARGS=--release
GRADE_1GHZ_ECO3_SIGNOFF_ARGS=--release`` on a clean checkout of 2665f75 beside
the project's folder, with an empty build folder, rebuilt all six layouts and
ended SIGNOFF PASS on every level, with ``lock`` and ``record`` passing in
each and ``--release`` on 1.2, the 1.3 grade and both 1.4 levels (30 checks
each). Every level's own scripts passed. ``make handoff`` with the load-back
of both 1.4 levels passed, and each 1.4 LEF equals that of its base
(``release_1_4.rst``). The rows pending name 1.0 to 1.3 only. The figures
below are from that run.

=========================================  ==============  ==============  ==============  ==============
Figure                                     1.2             1.4 (850 MHz)   1.3 grade       1.4 (1 GHz)
=========================================  ==============  ==============  ==============  ==============
setup slack at SS, func (ps)               +59.0           +59.0           +65.1           +65.1
setup slack at SS, shift (ps)              +689.5          +683.9          +567.3          +565.0
hold slack at FF (ps)                      +14.8           +14.8           +14.7           +14.7
``reg_ack`` setup slack at SS (ps)         +5801.8         +5797.1         +5824.5         +5816.6
cells added, moved, removed, resized       --              16, 0, 0, 0     --              16, 0, 0, 0
nets rerouted                              --              27              --              26
clock insertion at SS, own script (ps)     282.8 to 304.0  282.8 to 304.0  291.8 to 308.6  291.8 to 308.6
static IR drop VDD / VSS                   1.80% / 1.91%   1.79% / 1.89%   2.06% / 2.20%   2.03% / 2.17%
power on the workload (TT)                 66.91 mW        66.43 mW        78.38 mW        77.44 mW
``reg_ack`` in a ``clk`` reset (bench)     not counted     0               not counted     0
=========================================  ==============  ==============  ==============  ==============

Each figure that moves by more than 5 ps or 1% has its cause in
``release_1_4.rst``. The ``shift`` setup is the recovery of ``u_reset_sync``,
whose ``rst_n`` net now also feeds the copy's buffer. The grade's ``reg_ack``
setup follows the new flops on its clock leaf. Power and IR drop follow the
1.4 bench's longer workload run and, in the grade, its ``clk`` at exactly
1.0 ns. What the chip sees change is in ``doc/integration.rst``, Changes to
release 1.4.

At 850 MHz the power on the workload is 66.4 mW at TT, of which 45.7 mW is
the macros' (Liberty plus the specification's 1.5 mW per SRAM and 0.42 mW for
the sensor). It is 0.5 mW below that of 1.2 because the 1.4 bench's workload
run is 2.4% longer, its register accesses each taking one ``reg_clk`` period
more. In the grade it is 77.4 mW at TT, of which 53.0 mW is the macros' (each
SRAM taken at 1.77 mW beside its Liberty, the specification's 1.5 mW
scaled to 1 GHz). The 1.4 bench runs ``clk`` at exactly 1.0 ns and keeps the
ratio to its ``reg_clk`` off a whole number (10.06 ns), and its workload run
is 2.5% longer than that of 1.3, so power is 0.9 mW below the 1.3 grade's,
which was measured with ``clk`` at 0.994 ns.

Release 1.5
-----------

Release 1.5 is commit 4c2137f, the delivered pair: the 1.4 levels of both
grades with islands of spare cells for metal-only fixes, ``lerici_sch_spare``
and ``lerici_sch_1ghz_spare``, with the same RTL, bench, ports, pins and
abstract (``spare_cells.rst``). Its release run signed off all eight levels
with ``--release`` on 1.2 to 1.5 (``release_1_5.rst``), and a rehearsal
rebuilt the 1.4 change from spares in metal alone on each database
(``spare_rehearsal.rst``).

Release 1.6, not made
---------------------

Release 1.6 adds ``lerici_sch_compact``, a new implementation of the 1.4 RTL
at 850 MHz whose outline follows its own synthesis with the smallest drives
allowed (``compact_area.rst``). Its first whole sign-off run at c3dfca6 passed
every check but the die goal: 30,228 um² against at most 28,723 um², which
three recorded attempts at synthesis could not reach (``compact.rst``). The
release run of 1.6 from a clean checkout, with ``--release`` on the levels
released that way before, and the first timed development run of all nine
levels were not made; 1.5 stays the delivered pair.

Release 1.7, not made
---------------------

Release 1.7 mends the staging FIFO's holds in every output arbiter and builds
both grades anew from synthesis with the spare islands of 1.5,
``lerici_sch_eco4`` and ``lerici_sch_1ghz_eco4`` (``eco4.rst``). By then the
testbench's workload filled the lists in random orders, and every level,
1.0 to 1.7, misses the 85% throughput target under it (``throughput_fills.rst``).
The first runs of both levels passed 21 checks and left open only what rests
on the workload run. No release run was made, and no level is signed off.
The ECO levels of 1.1 to 1.5 and the rehearsals are outside ``make signoff``,
``make handoff`` and CI from 4f40573 on; 6c53365 is the last commit that
builds them in ``make signoff``.

Release 1.8, not made
---------------------

Release 1.8 replaces the accept picker: each output arbiter keeps two loss
counts and sends their flags with its grant, and each picker takes eight
tiers, lets a starved output take over a newer hold that is not starved
itself and draws its pointer from an LFSR (``picker_lag.rst``). Both grades
are built anew from synthesis, ``lerici_sch_eco5`` and
``lerici_sch_1ghz_eco5`` (``eco5.rst``), the latter with the registers that
launch the accept paths clocked 50 ps early (``eco5_grade_clock.rst``). The
testbench's workload gives the worst output at least 85% of cell times, and its
picker run checks every accept against the 1.8 picker. Both levels end in
SIGNOFF PASS in whole runs with ``--record``, coverage, mutants and the
gate-level runs judged, and their own scripts pass. The reference model's
worst output misses 85% in some fills: 83.01% with quanta drawn from 1, 64 and
4095, 83.80% to 84.99% with the quantum of class c set to c + 1, and 84.42%
with quanta of 1, 64 and 65 at a staging depth of 16 (``fill_orders_1_8.rst``).
The 1.7 levels keep their scripts and targets outside ``make signoff``,
``make handoff`` and CI from bd5efb4 on. No release run was made.

RTL freeze
----------

The RTL is frozen at commit 8dc6844. Synthesis gave 81,272 cells and
14,540.9 um2 (macros included). From freeze on, coverage runs in CI, and an
RTL change needs a reason from a report, a review or a failing test.

Two changes followed, both for the stale-entry goal. The parked queues of
commit a3787ab took it from 86 idle cell times to 10, and the pass of a
leaving head with the emptying with parked queues (commit 2d3a5e5) took it to
0. Synthesis now gives 90,751 cells and 15,743.7 um2. The outline was fixed at
150.768 x 211.68 um before the second change and absorbs it at 53.3%
utilization before routing.

Open items
----------

These items are open or were not checked. The README lists each in one line.

* With the lists filled in random orders, as the testbench's workload does,
  the worst output of every level carries an accepted grant in less than 85%
  of cell times over 8 whole list rounds: 82.05% (1.0), 84.28% (1.3), 84.42%
  (1.6 and 1.7 at 850 MHz) and 79.56% (1.7 at 1 GHz). The reference model
  gives 80.9% over 40 fills at quantum 1 and 80.5% with quanta of 1, 64 and
  65, and four attempts at the picker and the list order did not reach 85% in
  every case (``throughput_fills.rst``). Because the workload run fails,
  sign-off judges no power, static IR, coverage, mutants or gate-level
  workload run of any level, and the VDDA drop script has no IR result.

* The compact derivative misses its die goal of at most 28,723 um² with
  30,228 um² (``signoff/pending``). The 1.4 RTL synthesizes to 11,811 um² of
  cells against the plan's 10,800 um² at the freeze, and the best recovered
  synthesis gives 9,946 um² where the goal needs 9,066 um² or less
  (``compact_area.rst``). Its spare reach is 19.84 um against 20 um, checked
  on the routed layout only, and its release run was not made.
* A register write in the first ``reg_clk`` cycles after a ``reg_rst_n``
  reset is acknowledged and not performed when an earlier quantum or status
  access still waits for a list rebuild, in releases 1.0 and 1.1 (not 1.2).
  It is listed in ``signoff/pending`` for those two levels, and ``make
  register-reset-case`` shows it on their sources (``FIGURE
  reg_reset_lost_writes 2``).
* A known fault of releases 1.0 to 1.3 lets ``reg_ack`` rise while the
  ``clk`` domain is in reset. An access whose done level rose just before
  ``rst_n`` fell is acknowledged up to three ``reg_clk`` edges after it,
  although the reset clears what it wrote, which breaks the requirement that
  no port accepts a transfer while the logic behind it is in reset (design
  review, V3). It is listed in ``signoff/pending`` for the levels of 1.0 to
  1.3, and ``make register-ack-reset-case`` shows it on their sources
  (``FIGURE reg_ack_in_clk_reset`` 11 at 850 MHz, 12 at 1.0 ns). Release 1.4
  removes it, except for a finish decided less than one ``clk`` period after
  the fall, which counts as given before the reset.
* In 1.4, seven mutants of the new RTL survive the top bench and are killed
  by the register port's unit bench (``make eco3-mutants``). Each moves
  ``reg_ack`` or the request level by one ``reg_clk`` edge, or ``reg_rdata``
  while ``reg_ack`` is low, which the top bench does not check edge by edge.
  One more is argued equivalent (``done_fresh_q`` set without a low of
  ``done_sync``, which only a late capture in ``u_done_sync`` shows).
* No kept bench covers a one-period ``reg_rst_n`` pulse swept by phase, the
  sensor write with ``rst_n`` on the edge after ``DECODE``, an access after
  scan shift, or the interior of the acknowledge window, which the model alone
  reaches (design review, K2, K5, K8, K10).
* Sign-off's timer does not time through clear arcs, so it bounds ``rst_n``
  only to the synchronizers' clear pins. The path on through the copy to
  ``finish_q`` is timed by the project's own check. Measured the same way, the
  path from ``rst_n`` through ``u_reset_sync`` to the gating of ``req_ready``
  takes about 0.9 ns at SS at 850 MHz in every release, against the output's
  576 ps (design review, K3).
* A ``reg_rst_n`` pulse shorter than one ``reg_clk`` period, which the
  interface forbids, is not tested (design review, V6), and no upper bound on
  the time from request to acknowledge exists, because an arbiter access waits
  for every list rebuild of its output (V11).
* The mutant of ``register_port.sv:195`` (``state_q[1]`` stuck at 1 in the
  ``WAIT_ARBITER`` decode of ``cfg_request_q``, line 221 in 1.4) still counts
  as a survivor in sign-off's mutant runs of 1.2, the grade and both 1.4
  levels, which do not read the project's proof that it is equivalent
  (``make mutant-proof``). The proof is made on the 1.2 register port and was
  not repeated on that of 1.4, whose ``clk`` side is unchanged.
* The sign-off mutant run of the 1.3 grade leaves a control mutant of
  ``output_arbiter.sv:619`` (``word_load || pass`` stuck at 1 in the logic of
  ``word_valid``), a gap of the 1.3 bench. The 1.4 bench kills it in
  sign-off's own run (``+test=ecc``) at both grades, and the 1.3 bench is kept
  as released.
* The bench of release 1.3 has two faults near 1.0 ns (``signoff/pending``,
  ``1ghz-bench-period-case``, for the level ``lerici_sch_1ghz`` only). At
  0.995 ns its clock runs at 0.996 ns by its 1 ps precision while its cycle
  model counts 0.995 ns, and at 0.996 ns a pass-disable case outruns its
  64-entry grant trace. The 1.3 grade's bench runs at 0.994 ns. The 1.4 bench
  removes both faults and runs the grade at exactly 1.0 ns.
* The 1.4 bench's own clock monitor asks for at least three ``clk`` edges
  between ``reg_clk`` edges, weaker than the interface's five.
* In the trial top of the load-back at SS, with the 1 GHz models, the
  ``req_ready`` output of the plane near the top ports keeps +4.7 ps, and that
  of the far plane misses by 16.9 ps on the top's unbuffered wire (850 MHz:
  +95.6 ps). The block's own ``req_ready`` keeps +95.6 ps in sign-off, and the
  chip must keep that wire short or buffer it (``doc/integration.rst``).
* For the grade, static IR with every pass-disable bit set was not run at
  1 GHz. No rule places the end of a scan chain near its pin, so the ``func``
  budget of the scan outputs rests on the placement (+75.0 ps at SS in the
  flow's timer, ``release_1_3.rst``). A timing patch of the RTL would need a
  source copy of its own, which no make rule yet builds, since none was needed
  (design review, H1 to H9).
* With a pass-disable bit set an SRAM reads up to twice per cell time, about
  0.57 mW more per output. Power and IR drop are signed off on the workload
  with every bit clear, and no run sets every bit in the workload.
* The SPEF is one extraction used at every corner, since the kit has one set
  of extraction rules (``doc/integration.rst``).
* The design is about 91,000 cells against the planned 50,000, because the
  sixteen arbiters' queue state is in flops. The sign-off limit is 100,000.
* Hold at FF is +14.775 ps in releases 1.0 to 1.2 and at 850 MHz in 1.4, and
  +14.736 ps in both grades at 1 GHz, under the flow's 15 ps repair margin,
  because sign-off's extraction reads slightly worse than the flow's
  (``release_1_0.rst``). Sign-off's limit is 0 and passes.
* The register strips beside the SRAMs raised the wire length by 24% and the
  gcell edges above their derated capacity from 29 to 701, with no overflow
  and no router violation.
