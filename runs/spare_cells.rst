Spare cells of release 1.5
==========================

Release 1.5 adds islands of spare cells to both delivered levels of release
1.4, so that a fix after the base masks are frozen can be made in metal
alone (specification, Spare cells for metal-only fixes). One stage,
``flow/spare_cells.tcl`` with its settings in ``flow/spare_cells.mk``, makes
``lerici_sch_spare`` on the routed database of ``lerici_sch_eco3`` (``make
spare``, ``build/spare``) and ``lerici_sch_1ghz_spare`` on that of
``lerici_sch_1ghz_eco3`` (``make 1ghz-spare``, ``build/1ghz_spare``). Each run
of the stage takes about 10 s, and the GDS merge about a minute.

==============================  ======================  ======================
Figure                          ``lerici_sch_spare``    ``lerici_sch_1ghz_spare``
==============================  ======================  ======================
islands (in the south band)     81 (9)                  85 (8)
islands on the grid, added      50, 31                  50, 35
spare and tie cells             1,278                   1,331
of the counted cells            1.28% of 99,776         1.30% of 102,531
largest reach to an island      19.45 um                19.66 um
tie nets, nets rerouted         162, 353                170, 366
router violations               0                       0
==============================  ======================  ======================

.. image:: spare_cells.png
   :alt: the 850 MHz level with the spare islands highlighted over the SRAMs and the sensor

.. image:: grade_1ghz_spare_cells.png
   :alt: the 1 GHz level with the spare islands highlighted over the SRAMs and the sensor

The pictures show each level without wires and fill, with the spare and tie
cells in one colour and the spare flops in another, over the SRAMs and the
sensor. The islands lie in the channels beside the SRAM columns, in the west
and east bands, the south band and the channels between the SRAM rows, and
none in a halo or the keep-out.

How the stage was settled
-------------------------

The first runs measured the reach from a cell to the farthest kind of an
island, and let the legalizer place each island's cells around its point.
On the routed database the legalizer moves new cells away from the existing
wires, and in the register strips beside the SRAMs it moved up to 377 spare
cells by as much as 24.6 um (its message: "cell(s) moved over 12 rows, ... since
no place was free nearer"). Islands then spread over up to 28 um, and the
largest reach stayed between 23 and 32 um at every grid that was tried, from
95 to 134 islands. The stage now places the
cells itself, the widest first, in the free gaps of the rows nearest each
island's point, and moves the point by up to 4 um to where the rows have the
most free area. ``check_placement`` passes on that placement, and the router
moves the wires that lie over the new pins (191 nets at 850 MHz).

With compact islands the reach is measured to the island's centre, and an
island counts only if its cells lie within 6 um of it (no island spreads more
in either level). A staggered grid of 19 um with islands added for the cells
beyond 19.5 um of every point gave 81 islands and a largest reach of
19.45 um. The check of the mix then found the NAND3 of the 1.2 change 20.55 um
from its second NAND2, so each island holds two NAND2.

The first whole run of ``lerici_sch_spare`` signed off with 1,242 cells.
Built as a whole from one set of spares, every cell taking the nearest spares
left free, the 1.4 change then reached an inverter 30.65 um away, because it
needs 8 INV, 3 NOR2 and 3 buffers beside the register port. The south-band
islands got two more INV, a second NOR2 and a second buffer, and the same
figure fell to 19.14 um (9.42 um in the grade). That run's figures are not
recorded; the record runs below are of the final stage.

Reach and mix
-------------

``make spare-reach-check`` on each database (850 MHz, excerpt)::

    islands: 81, 81 with every kind; free spares and ties: 1278
    compact islands: 81
    cells: 99776; largest reach 19.45 um, at output9041 (149.44, 184.81); 0 beyond 20 um
    1.2 eco2_done_hold NAND3x1_ASAP7_75t_L (57.64, 46.57): NAND2+NAND2+INV within 18.50 um, ok
    1.2 eco2_cut_off_next AND3x1_ASAP7_75t_L (58.10, 46.30): NAND2+NOR2+INV within 18.60 um, ok
    1.2 ECO as a whole: 21 spares, the farthest 23.65 um away (NAND2 for eco2_next_state_1)
    1.4 eco3_finish_next AND4x1_ASAP7_75t_L (53.76, 4.18): NAND2+NAND2+NOR2 within 4.67 um, ok
    1.4 u_register_port.done_fresh_q$_DFFE_PN0P_ DFFASRHQNx1_ASAP7_75t_L (55.67, 3.38): DFFASRHQN within 6.53 um, ok
    1.4 ECO as a whole: 21 spares, the farthest 19.14 um away (INV for eco3_request_level_next)
    spare reach: PASS, every cell within 19.45 um of an island with every kind

Every one of the 10 cells of the 1.2 change and the 16 of the 1.4 change has
the spares that build it within 18.60 um at 850 MHz (19.04 um in the grade). The grade gives 19.66 um
as its largest reach, and its whole 1.4 change lies within 9.42 um of its
spares. The 1.2 change built as a whole needs 21 spares and reaches 23.65 um
(21.95 um in the grade), so a change of that size draws on islands beyond the
reach; the figure is reported, not bound. ``make spare-reach-check-fails``
takes out the even-numbered islands and fails (30,434 cells beyond 20 um,
27,875 and 11 ECO cells in the grade), and ``make spare-reach-case-fails``
fails on a small case whose one island lacks its XOR2.

Record runs
-----------

Both levels were recorded with ``--record`` from the development build
(``runs/signoff.csv``, 25 rows each)::

    PASS  bench        16 of 16 items passed, 228 s
    PASS  frozen       7 of 7 items passed, 254 s
            note: clock_tree: frozen.except allows 189 changes
    PASS  slack        48 of 48 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 695 s
    PASS  power        4 of 4 items passed, 823 s
    PASS  ir           3 of 3 items passed, 934 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS lerici_sch_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lerici_sch_1ghz_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 189 and 194 changes that ``frozen`` allows under ``except`` are the spare
flops (two in each island, five in each south-band island), which the clock
tree comparison counts as added sinks. The own checks of both databases
(``make spare-checks``, ``make 1ghz-spare-checks``) passed: clock insertion
and skew, layout, VDDA drop and bump feed points, scan shift through the nine
chains (10,297 flops counted without the ``spare_`` cells), four-state reset,
the reset copy's assertion within one ``clk`` period, and the reach, and the
failing cases of the scan shift and reach checks failed for their reasons.

1.4 against 1.5
---------------

Slack is sign-off's, from the record run of each 1.4 level and of each 1.5
level. The ``reg_`` port slack is the flow's timer on each level's sign-off
parasitics (``make port-slack``), insertion and skew the project's clock
script.

==========================================  ====================  ====================  ==========
850 MHz                                     ``lerici_sch_eco3``   ``lerici_sch_spare``  Change
==========================================  ====================  ====================  ==========
setup func SS / TT / FF (ps)                +59.0 / +269.4 /      +58.9 / +269.2 /      -0.1, -0.2,
                                            +330.0                +330.1                +0.1
setup shift SS / TT / FF (ps)               +683.9 / +817.4 /     +683.9 / +817.7 /     0, +0.2,
                                            +890.2                +890.1                -0.1
hold func and shift SS / TT / FF (ps)       +35.9 / +23.4 /       +36.0 / +23.4 /       +0.1, 0, 0
                                            +14.8                 +14.8
``reg_`` ports setup and hold, SS/TT/FF     as 1.4                equal to 0.0 ps       0
cells added, moved, removed, resized        16, 0, 0, 0           1,278, 0, 0, 0
nets rerouted                               27                    353
utilization (%)                             56.58                 57.11                 +0.53 (1)
cell area (um2)                             12,644                12,808                +1.29% (1)
insertion ``clk`` SS / TT / FF, own (ps)    282.8-304.0 /         282.8-304.0 /         0
                                            212.9-237.7 /         212.9-237.7 /
                                            169.6-204.4           169.6-204.4
skew ``clk`` SS / TT / FF, own (ps)         21.2 / 24.8 / 34.9    21.2 / 24.8 / 34.9    0
insertion ``reg_clk`` SS, own (ps)          100.7 to 103.5        100.7 to 103.5        0
power on the workload, TT (mW)              66.426                66.428                0.00%
static IR drop VDD / VSS / VDDA (%)         1.794 / 1.892 /       1.794 / 1.892 /       0
                                            0.034                 0.034
==========================================  ====================  ====================  ==========

==========================================  ====================  ======================  ==========
1 GHz                                       ``lerici_sch_1ghz_    ``lerici_sch_1ghz_      Change
                                            eco3``                spare``
==========================================  ====================  ======================  ==========
setup func SS / TT / FF (ps)                +65.1 / +161.6 /      +65.1 / +162.1 /        0, +0.5,
                                            +208.5                +208.3                  -0.2
setup shift SS / TT / FF (ps)               +565.0 / +679.2 /     +565.2 / +679.6 /       +0.2, +0.5,
                                            +742.3                +742.1                  -0.2
hold func and shift SS / TT / FF (ps)       +37.7 / +23.4 /       +37.7 / +23.4 /         0
                                            +14.7                 +14.7
``reg_`` ports setup and hold, SS/TT/FF     as 1.4                within 0.1 ps           0.1
cells added, moved, removed, resized        16, 0, 0, 0           1,331, 0, 0, 0
nets rerouted                               26                    366
utilization (%)                             56.82                 57.36                   +0.54 (1)
cell area (um2)                             12,717                12,887                  +1.33% (1)
insertion ``clk`` SS / TT / FF, own (ps)    291.8-308.6 /         291.8-308.6 /           0
                                            216.4-240.3 /         216.4-240.3 /
                                            172.3-208.2           172.3-208.2
skew ``clk`` SS / TT / FF, own (ps)         16.8 / 23.9 / 35.9    16.8 / 23.9 / 35.9      0
insertion ``reg_clk`` SS, own (ps)          99.3 to 102.7         99.3 to 102.7           0
power on the workload, TT (mW)              77.440                77.442                  0.00%
static IR drop VDD / VSS / VDDA (%)         2.034 / 2.172 /       2.034 / 2.172 /         0
                                            0.034                 0.034
==========================================  ====================  ======================  ==========

(1) The spare and tie cells themselves, 164 um2 at 850 MHz and 170 um2 in the
grade, are the whole change of cell area. Utilization is given in points of
the core area; it moves by less than 1% of its value.

No other figure moves by 5 ps or 1%. The tie nets carry no switching, the
spare flops have no clock, and their leakage adds 0.001 mW at TT. The nets
that the router moved aside change no slack by more than 0.5 ps.

Not run
-------

Static IR with every pass-disable bit set, the flat timing of a chip with the
1.5 views and any ATPG were not run. The testbench runs of the 1.5 levels are
sign-off's own (``bench``, ``gatesim``); the project's RTL benches of release
1.4 were not run again for them, since the RTL is unchanged.
