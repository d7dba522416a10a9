The compact derivative signed off
=================================

``lerici_sch_compact`` was built from an empty build folder with ``make
compact`` at commit c3dfca6 and its settings of ``runs/compact_area.rst``
(the flow took about 4 minutes from synthesis to GDS at 8 threads, synthesis
1.5 minutes of it), then judged by its first whole sign-off run with
``--record`` (29 minutes) and the project's own scripts. Every check passed
but the die goal, which stands open in ``signoff/pending``::

    PASS  slack        48 of 48 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1405 s
    PASS  lvs          7 of 7 items passed, 601 s
    PASS  ir           3 of 3 items passed, 1714 s
    OPEN  goals        9 of 10 items passed, 0 s
            fail die_area_um2: 30228 (at most 28723) [open: die 30,228 um2 ...]
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lerici_sch_compact (not signed off): 27 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The own scripts passed on its database: ``compact-outline`` (the rule's
outline) and its failing case on the 1.0 outline, ``compact-check-floorplan``
with the 1.0 pin order and layers and its failing case on a pin moved to M6,
``compact-backend-checks`` (clock insertion and skew, layout, VDDA drop, bump
feed points), ``compact-scan-shift`` (``SCAN PASS 10297 flops in 9 chains``)
and its cut chain, ``compact-four-state`` (``RESET PASS``),
``compact-reset-assertion-check`` within 1,176 ps, ``compact-reach-check``
(19.84 um at most) and ``compact-port-slack``. ``make compact-handoff
compact-handoff-check`` wrote the views with the spare list and loaded them
back.

The hand-off views loaded back with ``abstract PASS`` (147.312 x 205.2 um, 416
pins west, 80 east, 70 south) and ``timing PASS``: the netlist with its SPEF
gives +93.5 ps of setup and +14.0 ps of hold in ``func`` (SS and FF), the
trial top +17.3 ps of setup at SS and +70.8 ps of hold at FF.

``compact_islands.png`` shows the routed block with its 78 islands marked,
the flops of the islands in a second colour.

Against release 1.5
-------------------

Slack is sign-off's, the worst of setup, output setup and recovery (setup
rows) and of hold and output hold (hold rows), from the record run of
``lerici_sch_spare`` and this run. The ``reg_`` port slack is the flow's timer
on each level's sign-off parasitics (``make port-slack``), insertion and skew
the project's clock script, the cells by class the area account.

==========================================  ====================  ======================  ==========
Figure                                      ``lerici_sch_spare``  ``lerici_sch_compact``    Change
==========================================  ====================  ======================  ==========
die (um2)                                   31,915                30,228                  -5.3% (1)
core (um2), sign-off                        31,136                29,432                  -5.5% (1)
starting utilization (%)                    53.3 (1.0 netlist)    50.1                    (1)
routed utilization (%)                      57.11                 54.18                   -2.93 (2)
cell area without taps (um2)                12,808                10,976                  -14.3% (2)
synthesized cells                           90,622 (1.4 RTL)      87,638                  -3.3% (2)
scan flops (cells, um2)                     10,297, 3,753.9       10,297, 3,754.1         0
logic (cells, um2)                          79,847, 8,106.1       76,551, 6,280.6         -22.5% (2)
repair buffers (cells, um2)                 5,579, 400.0          6,870, 477.2            +19.3% (3)
hold buffers (cells, um2)                   1,814, 141.5          1,524, 91.6             -35.3% (4)
clock tree buffers (cells, um2)             531, 101.2            529, 97.9               -3.3%
port and scan buffers (cells, um2)          1,111, 97.4           1,104, 89.7             -7.9% (2)
spare and tie cells (cells, um2)            1,636, 179.2          1,591, 173.6            -3.1%
taps and edge cells (cells, um2)            6,838, 199.4          6,713, 195.8            -1.8%
setup func SS / TT / FF (ps)                +58.9 / +269.2 /      +107.7 / +274.1 /       +48.8 (5),
                                            +330.1                +335.8                  +4.9, +5.7
setup shift SS / TT / FF (ps)               +683.9 / +817.7 /     +757.9 / +867.4 /       +74.0,
                                            +890.1                +927.6                  +49.7,
                                                                                          +37.5 (6)
hold func and shift SS / TT / FF (ps)       +36.0 / +23.4 /       +36.5 / +22.7 /         +0.5, -0.7,
                                            +14.8                 +13.5                   -1.3
``reg_`` inputs setup / hold, SS (ps)       +5643.0 / +49.0 (7)   +5600.0 / +53.2         -43.0 (8)
``reg_`` outputs setup / hold, SS (ps)      +5682.9 / +119.6 (7)  +5707.2 / +136.3        +24.3, +16.7
``reg_ack`` setup / hold, SS (ps)           +5797.1 / +123.4 (7)  +5776.4 / +136.3        -20.7, +12.9
                                                                                          (8)
wire length (um)                            806,428               727,048                 -9.8% (9)
insertion ``clk`` SS / TT / FF, own (ps)    282.8-304.0 /         286.4-303.2 /           (9)
                                            212.9-237.7 /         213.0-231.9 /
                                            169.6-204.4           168.2-199.5
skew ``clk`` SS / TT / FF, own (ps)         21.2 / 24.8 / 34.9    16.8 / 18.9 / 31.3      (9)
insertion ``reg_clk`` SS, own (ps)          100.7 to 103.5        96.9 to 98.0            (9)
power on the workload, TT (mW)              66.428                65.384                  -1.6% (10)
static IR drop VDD / VSS / VDDA (%)         1.794 / 1.892 /       1.788 / 1.918 /         -0.006,
                                            0.034                 0.034                   +0.026, 0
SLVT share (%)                              2.17                  1.25                    -0.92 (11)
==========================================  ====================  ======================  ==========

(1) The outline follows the derivative's own synthesis by the 1.0 rule; 1.5
kept the 1.0 outline, which the 1.0 netlist filled to 53.3% at its floorplan.

(2) The smallest drives: the logic holds 62,698 cells of ``xp`` drives, and
the cells shrink more than the die, so the routed utilization falls.

(3) The weaker drives need more rebuffering on long nets; 1,005 of the repair
buffers are themselves of ``xp`` drives.

(4) Hold is now repaired with cells of ``xp`` drives, such as the delay cell
``HB1xp67`` (0.058 um²), which the 1.5 list barred; 790 of the hold buffers sit
on scan links (1.5: 732).

(5) The worst 1.5 path runs through the pass logic of arbiter 13
(``parked_valid[0]`` to ``follower_spoiled``), which the 1.1 ECO placed onto
the routed 1.0 database. The derivative places that logic with the rest, and
its worst path is a link buffer register (``g_link[1]`` to ``g_link[7]``). At
TT and FF the worst paths are port paths (``req_valid[0]`` to the link's
ready register, and the reset synchronizer to ``req_ready``); their gain of 5
to 6 ps was not traced further.

(6) In ``shift`` the worst of the three is in both levels the recovery of
``rst_n`` at ``u_reset_sync.stage2`` (the reset synchronizer's second stage),
read from a sign-off run of 1.5 on this machine (``--only slack``, with the
same figures). It gains 74 ps at SS in the derivative; the parts of the path
(port buffer, wire, clock arrival at the synchronizer) were not compared.

(7) ``make port-slack`` on the parasitics of a sign-off run of the 1.5 level
on this machine (``--only slack``) gave exactly these values, which equal
those of the 1.5 record run (``spare_cells.rst``).

(8) The capture registers of the ``reg_`` inputs and the launch of
``reg_ack`` sit at other places in the south band, which is 2.2 um lower; the
slack against the 4 ns budgets stays above 5.6 ns.

(9) The smaller die and the trunk 3.2 um shorter shorten the wires; the latest
``clk`` arrival falls by 5.8 ps at TT and 4.9 ps at FF, and the skew with it.
The ``reg_clk`` tree, in the south band that lies 2.2 um lower, arrives about
4 ps earlier.

(10) The macros draw about the same power (45.6 mW); the smaller cells and
shorter wires switch less capacitance.

(11) The repairs chose fewer SLVT cells; setup has more slack.

Not run
-------

The release run of 1.6 was not made. The derivative's own clock, VDDA and
bump checks ran on this run's parasitics; its ``reg_`` port slack too. The
cause of the shift and port-path changes marked above was not traced.
