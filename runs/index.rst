Runs
====

One row for each run that decided something. Slack is sign-off's where the
record says so, else the flow's own report at the slow corner. The records
hold the paths, causes and fixes.

``releases.rst`` describes each release, what it closed, its release run
against its base and the items still open. The release runs themselves are
the rows ``release_1_0`` to ``release_1_5`` below.

=====================  ===============  ==========  =====  ==========  =====================  ==============  ===================
Record                 Stage reached    WNS         TNS    Hold (FF)   Overflow               DRC markers     Area
=====================  ===============  ==========  =====  ==========  =====================  ==============  ===================
staging_depth          synthesis        --          --     --          --                     --              14,212 to 15,200 um2
placement              placement        +45.7 ps    0      --          --                     --              15,117 um2 (51.6%)
picker_policy          reference model  --          --     --          --                     --              --
first_route            routed GDS       (note 1)    --     (note 1)    none, 60 edges full    4,677, then 0   --
power_ir               routed, IR       --          --     --          --                     --              die 31,408 um2
timing_closure         sign-off timing  +64.0 ps    0      +6.3 ps     none, 72 edges full    0               --
signoff_full           whole sign-off   +64.0 ps    0      +6.3 ps     none                   0 / 0 (note 2)  11,223 um2 cells, 52.9%
parked_queues          whole sign-off   +63.9 ps    0      +15.1 ps    none, 73 edges full    0 / 0 (note 2)  11,491 um2 cells, 52.9%
hold_buffers           routed, ECO      +68.1 ps    0      +16.2 ps    --                     --              --
stale_entries          whole sign-off   +80.6 ps    0      +15.5 ps    none, 29 edges full    0 / 0 (note 2)  12,551 um2 cells, 56.3%
release_1_0            whole sign-off   +87.0 ps    0      +14.8 ps    none, 701 edges full   0 / 0 (note 2)  12,614 um2 cells, 56.5%
release_1_0 (15c2a57)  whole sign-off   +87.0 ps    0      +14.8 ps    none, 701 edges full   0 / 0 (note 2)  12,614 um2 cells, 56.5%
open_cases             whole sign-off   +87.0 ps    0      +14.8 ps    none, 701 edges full   0 / 0 (note 2)  12,614 um2 cells, 56.5%
eco1 (development)     ECO sign-off     +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,641 um2 cells, 56.6%
eco1 (record)          ECO sign-off     +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,641 um2 cells, 56.6%
release_1_1            both levels      +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,641 um2 cells, 56.6%
eco2 (record)          ECO sign-off     +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,642 um2 cells, 56.6%
release_1_2            three levels     +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,642 um2 cells, 56.6%
grade_1ghz_trial       placement        -159.6 ps   -4632  --          --                     --              17,369 um2 (56%)
grade_1ghz_closure     whole sign-off   +78.0 ps    0      +14.8 ps    none, 875 edges full   0 / 0 (note 2)  12,686 um2 cells, 56.7%
grade_1ghz_closure     whole sign-off   +65.1 ps    0      +14.7 ps    --                     0 / 0 (note 2)  12,715 um2 cells, 56.8%
release_1_3            four levels      +65.1 ps    0      +14.7 ps    --                     0 / 0 (note 2)  12,715 um2 cells, 56.8%
eco3 (record)          ECO sign-off     +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,644 um2 cells, 56.6%
eco3 (record, 1 GHz)   ECO sign-off     +65.1 ps    0      +14.7 ps    --                     0 / 0 (note 2)  12,717 um2 cells, 56.8%
release_1_4            six levels       +59.0 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,644 um2 cells, 56.6%
spare_cells (record)   spare sign-off   +58.9 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,808 um2 cells, 57.1%
spare_cells (1 GHz)    spare sign-off   +65.1 ps    0      +14.7 ps    --                     0 / 0 (note 2)  12,887 um2 cells, 57.4%
spare_rehearsal        rehearsal s/o    +58.9 ps    0      +14.8 ps    --                     0 (router)      12,808 um2 cells, 57.1%
release_1_5            eight levels     +58.9 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,808 um2 cells, 57.1%
spare_rehearsal        rehearsal s/o    +58.9 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,808 um2 cells, 57.1%
compact_area           routed, trials   -25.5 ps    --     --          none, 962 edges full   0 (router)      14,752 um2 synth (50.1%)
compact (record)       whole sign-off   +107.7 ps   0      +13.5 ps    none, 962 edges full   0 / 0 (note 2)  10,976 um2 cells, 54.2%
throughput_fills       reference model  --          --     --          --                     --              --
eco4 (record)          whole sign-off   +77.6 ps    0      +14.7 ps    --                     0 / 0 (note 2)  12,756 um2 cells, 56.9%
eco4 (record, 1 GHz)   whole sign-off   +71.6 ps    0      +14.8 ps    --                     0 / 0 (note 2)  12,916 um2 cells, 57.5%
picker_lag             reference model  --          --     --          --                     --              16,457 um2 synth
eco5 (record)          whole sign-off   +76.6 ps    0      +14.7 ps    --                     0 / 0 (note 2)  13,727 um2 cells, 61.2%
eco5 (record, 1 GHz)   whole sign-off   -32.9 ps    -0.40  +10.3 ps    --                     0 / 0 (note 2)  13,783 um2 cells, 61.5%
eco5_grade_clock       sign-off timing  +52.7 ps    0      +14.7 ps    --                     --              --
eco5 (final)           whole sign-off   +86.1 ps    0      +14.6 ps    --                     0 / 0 (note 2)  13,677 um2 cells, 59.9%
eco5 (final, 1 GHz)    whole sign-off   +53.3 ps    0      +14.5 ps    --                     0 / 0 (note 2)  13,689 um2 cells, 59.9%
fill_orders_1_8        reference model  --          --     --          --                     --              --
eco5 (1.8 bench)       whole sign-off   +86.1 ps    0      +14.6 ps    --                     0 / 0 (note 2)  13,677 um2 cells, 59.9%
eco5 (1.8 bench, 1G)   whole sign-off   +53.3 ps    0      +14.5 ps    --                     0 / 0 (note 2)  13,689 um2 cells, 59.9%
kit_rules (1.0)        whole sign-off   +107.3 ps   0      +14.3 ps    --                     0 / 0 (note 3)  12,590 um2 cells, 56.4%
kit_rules (1.3)        whole sign-off   +64.3 ps    0      +14.7 ps    --                     0 / 0 (note 3)  12,723 um2 cells, 56.8%
kit_rules (1.6)        whole sign-off   +130.1 ps   0      +14.6 ps    --                     0 / 0 (note 3)  11,046 um2 cells, 54.4%
kit_rules (1.8)        whole sign-off   +97.5 ps    0      +14.6 ps    --                     0 / 0 (note 3)  13,691 um2 cells, 59.9%
kit_rules (1.8, 1G)    whole sign-off   +65.5 ps    0      +14.5 ps    --                     0 / 0 (note 3)  13,783 um2 cells, 60.2%
port_fills_1_8         reference model  --          --     --          --                     --              --
=====================  ===============  ==========  =====  ==========  =====================  ==============  ===================

Note 1: the first route's slack was reported without parasitics and is not a
figure (see ``timing_closure.rst``).

The grade rows are at 1.0 ns. The first closure row is the first record run,
the second the record run after the threshold recovery, and the release_1_3
row gives the grade's figures of that release run. The two eco3 rows are the
record runs of the 1.4 levels, at 850 MHz and at 1 GHz (``eco3.rst``), and
the release_1_4 row gives the 850 MHz level of that release run; its grade
level gives the figures of the second eco3 row.

The two spare_cells rows are the record runs of the 1.5 levels with their
spare islands (``spare_cells.rst``). The spare_rehearsal row is the 850 MHz
record run of the metal-only rehearsal (``spare_rehearsal.rst``), and the
release_1_5 row gives the 850 MHz spare level of that release run. The second
spare_rehearsal row is its repeat from an empty build folder on the fourth
machine, beside the grade's (both SIGNOFF PASS, ``spare_rehearsal.rst``).

The compact_area row gives the placed slack (ideal clocks) and the routed
figures of the level's final layout trial, its area the synthesized cells and
macros with flops as scan flops (``compact_area.rst``); the compact row its
first whole sign-off run, SIGNOFF OPEN on the die goal (``compact.rst``).

The throughput_fills row is the reference model's fills of the testbench's
kind and the attempts against their shortfall (``throughput_fills.rst``). The
eco4 rows are the first whole runs of the 1.7 levels, FAIL and OPEN on what
rests on the failing workload run (``eco4.rst``).

The picker_lag row is the search for the 1.8 picker in the reference model and
the synthesis of its RTL (``picker_lag.rst``). The eco5 rows are the first
whole runs of the 1.8 levels, OPEN on the testbench's picker run and what
rests on it, and at 1 GHz FAIL on setup at SS (``eco5.rst``). Their TNS is in
nanoseconds. The eco5_grade_clock row is the slack run of the 1 GHz level with
its launching registers clocked early (``eco5_grade_clock.rst``), and the
final rows are the whole runs on the final takeover rule, OPEN on the picker
run alone, the 1 GHz one after a rerun of its slack check (``eco5.rst``). The
fill_orders_1_8 row measures the 1.8 picker in more fill orders
(``fill_orders_1_8.rst``), and the rows marked 1.8 bench are the whole runs
with the testbench's picker run checking the 1.8 picker, SIGNOFF PASS on both
levels (``eco5.rst``).

Note 2: the router's checker and the kit's DRC deck. "Edges full" counts gcell
edges above their derated capacity that still had free tracks.

The kit_rules rows are the whole runs on the layouts whose supply grid keeps
the kit's M7 width and the gaps at short edges, with the own deck of those gaps
judged in drc (``kit_rules.rst``): 1.0 and 1.6 OPEN on their listed goals,
the 1.3 grade OPEN on its listed goal, both 1.8 levels SIGNOFF PASS.

Note 3: as note 2, with the own deck of gaps at short edges also at 0 markers.

The port_fills_1_8 row measures the 1.8 picker in fills made output by output
as at the ports, in the reference model and with the fill-order bench on the
RTL, and the picker changes tried against their shortfall, none of which
lifted every case (``port_fills_1_8.rst``).

``signoff.csv`` holds the main figures of the whole sign-off run, written by
its ``--record``.
