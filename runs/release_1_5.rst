Release run of release 1.5
==========================

Release 1.5 is commit 4c2137f: releases 1.0 to 1.4 unchanged, and the two
levels with spare islands, ``lerici_sch_spare`` and ``lerici_sch_1ghz_spare``
(``spare_cells.rst``). Their rows in ``runs/signoff.csv`` come from the record
runs of 2a07f7e; the commits after it add the metal-only stage and its
rehearsal, their checks and documents, and change no input of the eight
levels.

What was run
------------

A clean checkout of 4c2137f in ``/work/rel15``, beside the project's own
folder so that sign-off finds the locked files, with an empty build folder,
ran::

    make signoff ECO2_SIGNOFF_ARGS=--release GRADE_1GHZ_SIGNOFF_ARGS=--release \
        ECO3_SIGNOFF_ARGS=--release GRADE_1GHZ_ECO3_SIGNOFF_ARGS=--release \
        SPARE_SIGNOFF_ARGS=--release GRADE_1GHZ_SPARE_SIGNOFF_ARGS=--release

It rebuilt the eight layouts and judged the eight levels one at a time, in
2 hours 56 minutes in all, and ended with exit status 0. Then, in the same
checkout::

    make handoff && make spare-handoff-check && make 1ghz-spare-handoff-check
    make spare-abstract-check && make 1ghz-spare-abstract-check

which all ended with exit status 0.

Verdicts
--------

::

    SIGNOFF PASS lerici_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_1ghz_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lerici_sch_1ghz_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared every recorded figure and found it equal (1.0: 22 of 22,
1.1: 25 of 25, 1.2 and 1.3: 26 of 26, the 1.4 and 1.5 levels: 27 of 27). The
1.2 level, the 1.3 grade, both 1.4 levels and both 1.5 levels ran with
``--release``. The figures of each level, read from sign-off's report of this
run:

====================  ==========  =========  =========  ==============
Level                 Setup SS    Hold FF    Power TT   Cell area
====================  ==========  =========  =========  ==============
1.0                   +87.0 ps    +14.8 ps   66.87 mW   12,614.3 um2
1.1                   +59.0 ps    +14.8 ps   66.91 mW   12,640.5 um2
1.2                   +59.0 ps    +14.8 ps   66.91 mW   12,642.0 um2
1.3 (1 GHz)           +65.1 ps    +14.7 ps   78.38 mW   12,714.8 um2
1.4                   +59.0 ps    +14.8 ps   66.43 mW   12,644.3 um2
1.4 (1 GHz)           +65.1 ps    +14.7 ps   77.44 mW   12,717.1 um2
1.5                   +58.9 ps    +14.8 ps   66.43 mW   12,807.8 um2
1.5 (1 GHz)           +65.1 ps    +14.7 ps   77.44 mW   12,886.7 um2
====================  ==========  =========  =========  ==============

The 1.5 levels
--------------

``[frozen]`` of each 1.5 level against its 1.4 base::

    ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    listed: 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 189 changes    (1 GHz: 194)
    cells_added 1278, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 353
    1 GHz: cells_added 1331, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 366

Every figure of the tables "1.4 against 1.5" in ``spare_cells.rst`` that
sign-off reports is the same in this run: setup in ``func`` at SS, TT and FF
+58.9, +269.2 and +330.1 ps (grade +65.1, +162.1, +208.3), in ``shift``
+683.9, +817.7, +890.1 ps (grade +565.2, +679.6, +742.1), hold at SS, TT and
FF +36.0, +23.4, +14.8 ps (grade +37.7, +23.4, +14.7), utilization 57.11%
and 57.36%, power 66.428 and 77.442 mW, static IR 1.892% on the worst rail
(grade 2.172%). The ``reg_`` port slack of those tables was not run again
from this run's parasitics.

The own scripts of both 1.5 levels passed (``build/signoff/levels/checks_spare.log``
and ``checks_1ghz-spare.log`` of the run), 850 MHz first::

    SS       reg_clk      55     100.7     103.5     2.8  u_register_port.ack_q$_DFFE_PP_/CLK
    check_clock_tree: passed
    check_layout: passed
    check_supply_drop: passed
    SCAN PASS 10297 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles
    reset assertion: pass, the copy reaches the data input of u_register_port.finish_q$_SDFF_PP0_ alone, within 1176 ps
    cells: 99776; largest reach 19.45 um, at output9041 (149.44, 184.81); 0 beyond 20 um
    spare reach: PASS, every cell within 19.45 um of an island with every kind

and in the grade ``reg_clk`` 99.3 to 102.7 ps (skew 3.4 ps), the assertion
within 1000 ps and the largest reach 19.66 um. The failing cases ran as
well: the scan shift check on a cut chain (``SCAN FAIL 2 mismatches``) and
the reach check with the even-numbered islands taken out (30,434 cells
beyond 20 um; 27,875 cells and 11 cells of the 1.4 change in the grade).

Hand-off
--------

``make handoff`` wrote the views of all eight levels, with the list of spare
cells of each 1.5 level (``lerici_sch_spares.tsv``, generated by
``scripts/spare_list.py`` from the level's DEF, with instance, cell, island
and location). The load-back of the views of both 1.5 levels passed, and
each LEF equals that of its base::

    abstract: the LEF of build/spare equals that of its base build/eco3
    abstract: the LEF of build/1ghz_spare equals that of its base build/1ghz_eco3

Not run
-------

The rehearsals are not part of the release run (``spare_rehearsal.rst``).
The ``reg_`` port slack (``make port-slack``) was not run on this run's
parasitics.

``reg_`` port slack, run later
------------------------------

``make port-slack`` was run later on the parasitics of a sign-off run of each
1.5 level (``signoff run ... --only slack``) on the fourth build machine, from
a clean checkout of 68a9185. The flow's timer on those parasitics, in ps:

==============================  ==========================  ==========================
Port group, SS / TT / FF        ``lerici_sch_spare``        ``lerici_sch_1ghz_spare``
==============================  ==========================  ==========================
``reg_`` inputs setup           +5643.0 / +5739.3 /         +5628.6 / +5730.4 /
                                +5792.1                     +5787.2
``reg_`` inputs hold            +49.0 / +31.3 / +17.8       +43.1 / +25.3 / +15.4
``reg_`` outputs setup          +5682.9 / +5771.1 /         +5732.4 / +5807.5 /
                                +5822.0                     +5849.5
``reg_`` outputs hold           +119.6 / +81.7 / +58.6      +106.2 / +72.7 / +52.8
``reg_ack`` setup               +5797.1 / +5848.2 /         +5816.5 / +5862.0 /
                                +5877.3                     +5887.2
``reg_ack`` hold                +123.4 / +84.5 / +60.9      +106.2 / +72.7 / +52.8
==============================  ==========================  ==========================

At 850 MHz every figure that ``release_1_4.rst`` gives for 1.4 is equal; in
the grade they are within 0.1 ps of 1.4's.

