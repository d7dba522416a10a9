Register-port cut-off ECO
=========================

Release 1.2 removes the register write lost after a ``reg_rst_n`` reset
(Lerici-SCH specification, Cut-off accesses; design review, F1 and F2) as a
second functional ECO, on the routed database of release 1.1. The RTL and
testbench change is ``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch``, which
make applies after the patches of ``eco/eco1/`` to a copy in
``build/eco2/src``. The 1.0 and 1.1 sources, flow scripts and sign-off
configurations are unchanged, and ``make signoff`` rebuilds both layouts before
this ECO is applied to the second.

The stage is the one of release 1.1 (``flow/functional_eco.mk``, one set of
rules for each level), driven by its own edits script and start database. The
1.1 level rebuilt by it gives the DEF and netlist of the 1.1 release run, byte
for byte.

The edits
---------

``scripts/eco2_edits.py`` builds the new logic on the routed 1.1 netlist from
the patched equations of ``register_port``. It finds the next-state nets of
``state_q`` and ``done_level_q``, which are DONE and a rising done level
exactly when an access completes in ``DECODE`` or ``WAIT_ARBITER``, and gates
them:

* ``busy`` is ``DECODE`` or ``WAIT_ARBITER``, one XOR of the two state bits.
* ``cut`` is the NAND of the mark's QN and the synchronized request level,
  which is ``cut_off_q | ~request_sync``.
* Each next-state bit is cleared when the other bit's old next state says
  DONE on a cut-off completion (a NAND3 and an AND2 for each bit), so a cut-off
  completion loads ``IDLE``. The done level keeps its old value on a cut-off
  completion (a NAND3 and an AND2).
* The mark ``u_register_port.cut_off_q`` is an ``SDFHx1`` flop loaded with
  ``~reset & busy & cut`` (an AND3), on the clock leaf and scan enable of
  ``done_level_q``, placed beside it and chained after it on its ``clk``
  chain. It has no clock gate of its own and crosses no domain: every input is
  a ``clk`` register or the synchronized request level.

The script stops if a register is not of the kind that it expects, or if the
mark already exists. It adds 10 cells and 10 nets, and moves the ``D`` pins of
the three registers to the new gates. Equivalence of the routed ECO netlist with
the resynthesized patched RTL is sign-off's ``equiv`` check.

.. image:: eco2_cells.png
   :alt: the ten cells of the cut-off ECO at the register port, south of the SRAM columns 0 and 1

The picture shows the block with the new cells in colour: they sit in one group
beside ``done_level_q`` at x = 57 to 60 um, y = 46 to 49 um, between the
first two columns of SRAMs. The nine gates are an XOR, a NAND2, three NAND3,
three AND2 and an AND3. The inverters that the script can add for the request
level and the reset were not needed, because the 1.1 netlist already has both.

The stage
---------

``make eco2`` patches the copy, resynthesizes it, writes the edits from the
routed 1.1 netlist and runs the two ECO steps of ``flow/functional_eco.tcl``
and ``flow/functional_eco_repair.tcl`` on the final 1.1 database, with
``ECO_NAME=eco2``. The first removes the fill, applies the edits, places the new
cells beside ``done_level_q`` with every 1.1 cell locked, chains the mark and
routes the 20 nets that the edits touched (7 s on 8 threads). The second
extracts, times both corners and repairs only if a path misses (12 s). Here the
flow's timer gave +43.7 ps of setup and +15.2 ps of hold on the whole block, as
on 1.1, so nothing was repaired and no buffer was added::

    eco2: 1 registers chained after u_register_port.done_level_q$_SDFFE_PP0P_
    eco2: 10 cells added
    eco2: 20 nets rerouted
    eco2: 0 router violations
    eco2: setup 4.370266723632812e-11, hold 1.5173614501953125e-11, slew 0, capacitance 0
    eco2: nothing to repair

Legalisation moved the ten new cells by at most 0.9 um. On the final database
the flow's timer gives the four registers behind the new gates at least
+366.0 ps of setup at the slow corner (``state_q[1]``, from an arbiter's
``cfg_done`` through ``eco2_idle_1`` and ``eco2_next_state_1``) and at least
+39.1 ps of hold at the fast corner (``done_level_q``). The new gates add about
50 ps to the longest of these paths, which had over 400 ps to spare.

Record run
----------

``make gds ... eco1 eco1-pictures eco2 eco2-pictures`` rebuilt all three
layouts on this machine from an empty build folder in 10.4 minutes, and
``signoff run signoff/lerici_sch_eco2.toml --record`` judged the 1.2 level
with 8 threads in 25.5 minutes (commit 9dd6324 holds its rows)::

    PASS  bench        16 of 16 items passed, 386 s
    PASS  frozen       5 of 5 items passed, 466 s
    PASS  crossings    5 of 5 items passed, 485 s
    PASS  lvs          7 of 7 items passed, 681 s
    PASS  equiv        6 of 6 items passed, 792 s
    PASS  slack        42 of 42 items passed, 794 s
    PASS  rtl          7 of 7 items passed, 1128 s
    PASS  gatesim      24 of 24 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1415 s
    PASS  ir           3 of 3 items passed, 1469 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lerici_sch_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals include ``bench_reg_reset_lost_writes 0 (at most 0)``,
``cells_added 10 (at most 60)`` and ``nets_rerouted 20 (at most 150)``. The
frozen items (ports, pins, pin order, outline, placement) show 0 changes
against the routed 1.1 database, with 0 cells removed, resized or moved.
Mutants of the patched RTL were caught at 96.7% of all and 100% of control
mutants. The one survivor (``register_port.sv:195``, ``state_q[1]`` stuck at
1 in the ``WAIT_ARBITER`` decode of ``cfg_request_q``) lies in 1.1 code; it
acts only in ``IDLE``, where ``cfg_request_q`` is always 0, and is listed in
the README as equivalent by reasoning. The resynthesis of the patched RTL gave 91,123 cells
against 90,592 for 1.1; it serves ``equiv`` only, and the layout gained 10.

The project's own scripts passed on the 1.2 database (``make eco2-checks``)::

    SS       clk       10266     282.8     304.0    21.2  u_register_port.u_request_sync.stage1$_DFF_P_/CLK
    SS       clk                           297.1          u_register_port.cut_off_q$_SDFF_PP0_/CLK
    TT       clk                           224.3          u_register_port.cut_off_q$_SDFF_PP0_/CLK
    FF       clk       10266     169.6     204.4    34.9  u_sensor/clk
    FF       clk                           183.9          u_register_port.cut_off_q$_SDFF_PP0_/CLK
    slvt_pct 2.19
    utilization_pct 56.58
    cells_in_sensor_halo 0
    wires_over_sensor 0
    drop 0.24 mV (0.034%) at u_sensor (75.2320, 106.3520), limit 2.0%
    SCAN PASS 10296 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles
    FIGURE first_grant_arbiter_cycles 7
    FIGURE sram_read_enables_per_cell_time 0.7710

The mark's clock arrives with ``done_level_q`` and ``state_q`` (297.0 to
297.2 ps at SS), inside the spread of the block. The cases that must fail
failed as expected: the write-spacing check on a bad input, the reset case
with ``clk`` at 4 ns outside the clock rule, the clock monitor at 4 ns, and the
acknowledge window with no window allowed.

1.1 against 1.2
---------------

The 1.1 column is the release run of 1.1 (``runs/release_1_1.rst``), the 1.2
column this record run. Slack is the worst of setup, output setup and
recovery (setup rows) and of hold and output hold (hold rows).

==========================================  ==================  ==================  ==========
Figure                                      1.1 (69df45e)       1.2 (record run)    Change
==========================================  ==================  ==================  ==========
setup slack func SS / TT / FF (ps)          +59.0 / +269.1 /    +59.0 / +269.4 /    within 0.3
                                            +329.7              +330.0
setup slack shift SS / TT / FF (ps)         +689.3 / +821.3 /   +689.5 / +821.0 /   within 0.3
                                            +892.9              +892.7
hold slack func and shift SS / TT / FF      +35.2 / +23.4 /     +35.3 / +23.4 /     within 0.1
(ps)                                        +14.8               +14.8
clock latency, skew, port skew, sign-off    270.9, 19.9, 10.8   270.9, 19.8, 10.7   within 0.1
(ps)
insertion at SS, own script (ps)            282.8 to 304.1      282.8 to 304.0      within 0.1
insertion of the new flop SS / TT / FF      --                  297.1 / 224.3 /     --
(ps)                                                            183.9
static IR drop VDD / VSS                    -- / 1.907%         1.803% / 1.907%     0 (1)
power on the workload (TT)                  66.91 mW            66.91 mW            0
utilization after routing                   56.57%              56.58%              +0.01
SLVT share                                  2.19%               2.19%               0
wire length                                 805,469 um          805,502 um          +33 um
registers, placed cells                     10,299, 99,750      10,300, 99,760      +1, +10
cells added, moved, removed, resized        --                  10, 0, 0, 0
nets rerouted                               --                  20
router violations, kit DRC, LVS             0, pass, pass       0, pass, pass
lost register writes (bench)                2                   0
==========================================  ==================  ==================  ==========

(1) The IR figure that sign-off records and that the README tables is the
worst rail, VSS in both releases.

No figure lost more than 5 ps or 0.05%, so no path needed a cause here.
