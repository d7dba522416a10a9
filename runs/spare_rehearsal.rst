Metal-only rehearsal on the 1.5 databases
=========================================

The metal-only stage (``flow/metal_eco.tcl``, settings in
``flow/metal_eco.mk``) rebuilt from spares the function of the 16 cells that
the change of release 1.4 added, on each 1.5 database, leaving the 16
originals in place with their inputs tied (specification, Spare cells for
metal-only fixes, Rehearsal). ``make spare-rehearsal`` builds the 850 MHz
rehearsal in ``build/spare_rehearsal``, ``make 1ghz-spare-rehearsal`` the
grade's. The mix of the islands was checked against the change of release
1.4 only, so the rehearsal shows the stage and the reach, not that the mix
suits every fix.

Where the figures come from
---------------------------

The build machine was replaced twice during this work, and each time the
build folder was lost. The record runs of both rehearsals, with their rows in
``runs/signoff.csv``, were made from the flow of 13525b4 on the first
machine. The project's own checks below come from a rebuild of 8431081 on the
second machine (``make spare-rehearsal-checks`` and
``1ghz-spare-rehearsal-checks``); the commits between change no input of the
stage. On the third machine a rebuild of 83d2f34 made both rehearsal
databases again (exit status 0), but the repeated sign-off run of the 850 MHz
rehearsal ended in SIGNOFF FAIL, because that build folder lacked the
resynthesized 1.4 netlist that its ``equiv``, ``size`` and ``gatesim`` read
(``there is no file build/eco3/resynth/synth.v``), so ``record`` could not
measure ``synth_cells``; its other 26 checks passed with the recorded
figures. ``make spare-rehearsal`` does not build that netlist. That run
counts as a failed run, not as a record.

Record runs
-----------

Both record runs ended in SIGNOFF PASS. The 850 MHz run gave setup in
``func`` at SS, TT and FF +58.9, +269.0 and +329.7 ps, hold +35.4, +23.4 and
+14.8 ps, and in ``shift`` setup +685.5, +818.7 and +890.9 ps; power
66.428 mW, cell area 12,807.8 um2, wire 806,578 um. The grade's run gave
setup +65.1 ps at SS, hold +14.7 ps at FF, power 77.443 mW, cell area
12,886.7 um2, wire 808,097 um. ``[frozen]`` kept ``base_layers``, ports,
pins, pin order and outline against the 1.5 database with no ``except``;
``base_layers`` compares cell kind and place, fill included, so no cell
moved, was removed or was resized. Sign-off's ``cells_moved`` counts by
instance name: at 850 MHz it gave 30, from the name swaps by which a spare
takes the name of the cell that it replaces, ``cells_resized`` 8 for the same
reason and ``cells_removed`` 1 (the unconnected ``eco3_tie_copy``, which the
netlist view leaves out); ``cells_added`` was 0 (design review, L6). The
grade's counts of the same figures were not kept.

Own checks
----------

==========================================  =====================  =====================
Figure                                      850 MHz                1 GHz
==========================================  =====================  =====================
stage run time, nets rerouted               11 s, 37               11 s, 37
router violations                           0                      0
cells rebuilt, spares taken                 16, 21 (one TIEHI)     16, 22 (two TIEHI)
distance function to spare                  3.02 to 19.14 um       6.21 to 9.72 um
edits matched (cells of edits + buffers)    14 + 2                 14 + 2
worst setup through spares SS / FF (ps)     +837.3 / +965.8        +637.9 / +793.8
worst hold through spares SS / FF (ps)      +51.8 / +19.7          +50.6 / +20.8
reset copy to ``finish_q``: arrival,        610.4, 1155.1,         639.1, 981.6,
required, slack (ps)                        +544.8                 +342.5
scan shift                                  10,297 flops, 9        10,297 flops, 9
                                            chains, pass           chains, pass
layers changed besides M2 to M7, V1 to V6   none, supply equal     none, supply equal
==========================================  =====================  =====================

The 850 MHz distances run to 19.14 um for the inverter of
``eco3_request_level_next``, from island i03; the other cells took spares of
i02 and i04 within 3.0 to 7.3 um. The grade's came from i01, i03 and i04.
The slack through the spares is the flow's timer on the stage's own
extraction. The layer check (``scripts/check_metal_only.py``) found every
base layer equal and M1 unchanged; the failing cases (a gate and an M9 box
added, an M1 rail and an M5 strap moved, no GDS) and the stage's failing
cases (a rewired pin, an exhausted XOR2, a moved cell, a stripped leaf)
failed for their reasons.

``reg_clk`` insertion and skew need sign-off's parasitics. From the 850 MHz
record run: 100.7 to 102.2 ps at SS, skew 1.5 ps (base 100.7 to 103.5 ps,
2.8 ps); the spare flops joined ``clknet_leaf_1_reg_clk``. The grade's
figure was not measured, since its sign-off parasitics were lost with the
machine before the check ran.

Not run
-------

The grade's ``reg_clk`` insertion and skew; a sign-off run of either
rehearsal on the current build machine with a complete build folder.
