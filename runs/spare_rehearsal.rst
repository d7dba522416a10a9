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

The build machine was replaced three times during this work, and each time
the build folder was lost. The record runs of both rehearsals, with their rows
in ``runs/signoff.csv``, were made from the flow of 13525b4 on the first
machine. On the third machine a repeated 850 MHz sign-off run ended in SIGNOFF
FAIL, because ``make spare-rehearsal`` did not build the resynthesized 1.4
netlist that ``equiv``, ``size`` and ``gatesim`` read. Since 68a9185 it
builds that netlist and the patched 1.4 copy with the rehearsal.

On the fourth machine a clean checkout of 68a9185, beside the locked files and
with an empty build folder, built both rehearsals with ``make spare-rehearsal
1ghz-spare-rehearsal`` in 19 minutes (every level from 1.0 up), and both were
then judged one after the other on that machine. The figures below are from
those runs unless a row says otherwise.

Sign-off runs
-------------

Both runs ended in SIGNOFF PASS with 30 checks, and ``record`` found every
recorded figure equal to the record runs of the first machine (27 of 27 in
each)::

    SIGNOFF PASS lerici_sch_spare_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_1ghz_spare_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 850 MHz run took 35 minutes and the grade's 40. At 850 MHz setup in
``func`` at SS, TT and FF was +58.9, +269.0 and +329.7 ps, hold +35.4, +23.4
and +14.8 ps, and in ``shift`` setup +685.5, +818.7 and +890.9 ps; power
66.428 mW, cell area 12,807.8 um2, wire 806,578 um. The grade gave setup
+65.1, +162.1 and +208.3 ps, hold +37.7, +23.4 and +14.7 ps, in ``shift``
+558.7, +675.6 and +739.3 ps; power 77.443 mW, cell area 12,886.7 um2, wire
808,097 um.

``[frozen]`` kept ``base_layers``, ports, pins, pin order and outline against
the 1.5 database with no ``except``; ``base_layers`` compares cell kind and
place, fill included, so no cell moved, was removed or was resized. Sign-off's
cell counts go by instance name, and both rehearsals gave the same::

    cells_added 0, cells_removed 1, cells_resized 8, cells_moved 30, nets_rerouted 37

``cells_moved`` 30 and ``cells_resized`` 8 come from the name swaps by which
a spare takes the name of the cell whose function it rebuilds
(``flow/metal_eco.tcl``, ``rename_cell``): the name then stands at the spare's
place, and on a spare of another drive or kind where the two differ, while
the original, renamed, stays where it was. ``cells_removed`` 1 is the
unconnected ``eco3_tie_copy``, which the netlist view leaves out (design
review, L6).

Own checks
----------

The table was first filled from a rebuild of 8431081 on the second machine.
On the fourth machine ``make spare-rehearsal-checks`` and
``1ghz-spare-rehearsal-checks`` ran again on the databases and sign-off runs
above, and every figure of the table that they print came back equal: the
slack through the spares, the reset copy's arrival, required time and slack,
the scan shift and the layer check, each with its failing cases.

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

``reg_clk`` insertion and skew are the project's clock script on each run's
parasitics, with the ``clk`` insertion equal to that of its 1.5 database:

=========  ============================  ============================
Corner     850 MHz rehearsal             1 GHz rehearsal
=========  ============================  ============================
SS         100.7 to 102.2 ps, skew 1.5   99.3 to 103.9 ps, skew 4.6
TT         76.5 to 77.8 ps, skew 1.3     74.2 to 78.2 ps, skew 4.0
FF         62.8 to 64.3 ps, skew 1.5     59.6 to 63.3 ps, skew 3.7
=========  ============================  ============================

The 1.5 databases give 100.7 to 103.5 ps (skew 2.8 ps) and 99.3 to 102.7 ps
(skew 3.4 ps) at SS. In both rehearsals the latest ``reg_clk`` pin is
``done_fresh_q``, whose function the rehearsal rebuilt from spares; at
850 MHz the spare flops joined ``clknet_leaf_1_reg_clk``. The grade's skew
rises by 1.2 ps and stays far under 80 ps.

Not run
-------

The rehearsals are not part of ``make signoff`` or of a release run; each
was judged once on the fourth machine as described above.
