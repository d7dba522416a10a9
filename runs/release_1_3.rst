Release run of release 1.3
==========================

Release 1.3 is commit c5779b7: release 1.2 unchanged, and the 1 GHz grade
``lerici_sch_1ghz`` whose rows its ``runs/signoff.csv`` holds from the second
record run (``grade_1ghz_closure.rst``). The commit after it that recorded
them, d8faa0f, differs from it only in the CI target, which runs the mutant
proof and its must-fail case one after the other.

What was run
------------

A clean checkout of c5779b7 in ``/var/cache/lerici/rel13`` with an empty
build folder and an empty home folder ran::

    make signoff ECO2_SIGNOFF_ARGS=--release GRADE_1GHZ_SIGNOFF_ARGS=--release

It rebuilt the four layouts in 13 minutes and signed off 1.0, 1.1 and 1.2, each
with its own scripts, in 70 minutes. In that checkout sign-off reported
``lock`` as not applicable, because it finds the locked files only beside the
project's own folder. The run was therefore stopped as it began the grade's
level, and a second clean checkout of the same commit in ``/work/rel13b``,
pointed at the same build folder, ran::

    make signoff-1ghz GRADE_1GHZ_SIGNOFF_ARGS=--release
    make handoff handoff-check eco1-handoff-check eco2-handoff-check 1ghz-handoff-check 1ghz-abstract-check

No flow stage ran again there: make found every stage's inputs unchanged by
their content and only merged the grade's GDS and drew its pictures anew,
whose rules go by file dates. From that checkout ``signoff run --only lock``
passed for all four configurations.

The grade's level
-----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 369 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  frozen       4 of 4 items passed
    PASS  gatesim      24 of 24 items passed, 891 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS lerici_sch_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The level ran with ``--release``; its report marks it a release run with
nothing unrun. Its final DEF is byte for byte that of the second record run.
The ``[frozen]`` figures against the routed 1.2 database are 0 changes to
ports, pins, pin order and outline. Placement is not frozen, and sign-off
counts 10,455 cells added and 109,248 nets routed anew against 1.2, the size
of a new implementation (no goal bounds them for the grade). The goals are 9
of 9, among them ``bench_reg_reset_lost_writes`` 0, ``die_area_um2`` 31,915 and
``bench_output_grant_pct_min`` 89.59. ``signoff-1ghz`` took 26.3 minutes with
the own scripts, which passed on the grade's database: insertion 291.8 to
308.6 ps at SS, 216.4 to 240.3 ps at TT and 172.3 to 208.2 ps at FF (the
sensor's 60 ps included), skew 16.8, 23.9 and 35.9 ps, SLVT 9.19%, the sensor
0.54 um from the centre with its halo free, VDDA drop 0.034%, the bump feed
points equal to ``signoff/bumps.toml``, ``SCAN PASS 10296 flops in 9 chains``,
``RESET PASS``, the unit benches, the first grant at the arbiter within 7
cycles (1,606 messages) and one read enable per turn.

The layout picture is ``grade_1ghz_layout.png``.

.. image:: grade_1ghz_layout.png
   :alt: the routed 1 GHz grade with signal wires hidden: cells, the four SRAM columns, the sensor and its keep-out, the band edges and the M8 and M9 straps

The grade against release 1.2
-----------------------------

Both columns come from this run (1.2 from the level ``lerici_sch_eco2``,
rebuilt from the same commit). Slack of the port groups is the flow's timer at
SS with sign-off's SS extraction (``make path-table PATH_TABLE_STAGE=finish``),
which reads the grade's ``req_ready`` 25.6 ps below sign-off's own output
check (+95.6 ps). Insertion and skew by corner are the project's own script.

==========================================  ================  ================
Figure                                      1.2 (1.176 ns)    grade (1.0 ns)
==========================================  ================  ================
setup slack, func, SS / TT / FF (ps)        +59.0 / +269.4    +65.1 / +161.6
                                            / +330.0          / +208.5
setup slack, shift, SS / TT / FF (ps)       +689.5 / +821.0   +567.3 / +680.6
                                            / +892.7          / +743.4
hold slack, both modes, SS / TT / FF (ps)   +35.3 / +23.4     +37.7 / +23.4
                                            / +14.8           / +14.7
port slack at SS, ``req_`` inputs (ps)      +170.0            +77.6
port slack at SS, ``req_ready`` (ps)        +129.6            +70.0
port slack at SS, ``gnt_`` (ps)             +164.9            +82.8
port slack at SS, ``xbar_`` (ps)            +283.5            +114.8
port slack at SS, ``reg_`` in / out (ps)    +5,643 / +5,683   +5,626 / +5,733
port slack at SS, ``scan_`` in / out (ps)   +317.9 / +201.1   +127.8 / +75.0
insertion at SS (ps)                        282.8 to 304.0    291.8 to 308.6
insertion at TT (ps)                        212.9 to 237.7    216.4 to 240.3
insertion at FF (ps)                        169.6 to 204.4    172.3 to 208.2
skew, own script, SS / TT / FF (ps)         21.2 / 24.8       16.8 / 23.9
                                            / 34.9            / 35.9
clock latency and skew, sign-off (ps)       270.9, 19.8       278.1, 16.2
SLVT share of cells                         2.19%             9.19%
synthesized cells (resynthesis for 1.2)     91,123            91,867
placed cells                                99,760            102,515
cell area (um2)                             12,642            12,715
utilization                                 56.58%            56.81%
wire length (um)                            805,502           806,974
power on the workload at TT (mW)            66.91             78.38
of it macros / internal / switching         46.05 / 33.36     53.68 / 39.33
                                            / 6.51            / 7.61
of it leakage / clock tree (mW)             2.63 / 5.15       2.70 / 6.01
static IR drop, VDD / VSS / VDDA            1.80% / 1.91%     2.06% / 2.20%
                                            / 0.034%          / 0.034%
==========================================  ================  ================

Causes of the figures that move by more than 5 ps or 1%:

* Setup at SS moves by +6.1 ps although the period is 176 ps shorter: both
  layouts are repaired to the flow's 40 ps margin at SS, and the end slack is
  that margin and what sign-off's extraction reads above the flow's. At TT and
  FF, where no path is repaired, the slack falls by about the 176 ps of the
  period less the paths' own gain (108 and 122 ps).
* In ``shift`` the worst setup path is a ``reg_clk`` to ``clk`` handshake path
  under the one-period bound, which is 1,000 ps in the grade against
  1,176 ps (Lerici-SCH specification, 1 GHz grade).
* The port groups keep 176 ps less of each port cycle, since their budgets
  stay in picoseconds. They lose 60 to 169 ps: synthesis at 1.0 ns and the
  repairs shortened the port paths by the rest. The scan ports are timed in
  ``func`` against the same 600 ps and lose as much.
* Insertion at SS rises by 9.0 ps at its earliest and 4.6 ps at its latest,
  on a tree built anew over another placement with 2,755 more cells. The
  skew of the sign-off's clock check falls by 3.6 ps. These causes were read
  from the stage logs, not traced leaf by leaf.
* SLVT rises from 2.19% to 9.19%: synthesis at 1.0 ns chose 19% of the cells
  in SLVT, the threshold recovery returned those with slack to LVT, and the
  repairs on routed wires took some back (``grade_1ghz_closure.rst``).
* Placed cells rise by 2.8%: the 1.0 ns synthesis gives 0.8% more cells, and
  the layout holds 7,909 buffers of setup repair against 5,552 and 1,896 hold
  buffers against 1,812.
* Power rises by 11.47 mW (17%): the clock runs 17.6% faster, which raises
  internal, switching and clock-tree power in proportion. The macros' part
  rises by 7.63 mW: each SRAM is taken at 1.77 mW against 1.5 mW (+4.3 mW over
  16 macros), and the power that their Liberty gives rises with the clock. Leakage rises by
  0.07 mW with the SLVT cells that remain.
* The IR drop on VDD and VSS rises with the power, by 0.26 and 0.29 points.


The three 850 MHz levels
------------------------

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lerici_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 321 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lerici_sch_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 302 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS lerici_sch_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The 1.2 level ran with ``--release`` (its report marks it a release run, with
nothing unrun). Every recorded figure of the three levels is within 2% of the
committed rows, and setup, hold and power equal those of the release run of
1.2 (+87.0, +59.0 and +59.0 ps at SS, +14.775 ps at FF, 66.87, 66.91 and
66.91 mW). The own scripts passed on each database:

=====================================  ==============  ==============  ==============
Own script                             1.0             1.1             1.2
=====================================  ==============  ==============  ==============
insertion at SS (ps)                   282.5 to 301.9  282.8 to 304.1  282.8 to 304.0
scan shift                             10,271 flops    10,295 flops    10,296 flops
four-state reset                       pass            pass            pass
first grant at the arbiter (cycles)    7 (951)         7 (1,564)       7 (1,577)
read enables per turn                  1.0000          1.0000          1.0000
SLVT share                             2.15%           2.19%           2.19%
lost register writes (own case)        2 (listed)      2 (listed)      --
=====================================  ==============  ==============  ==============

The 1.2 bench's four cases that must fail (write spacing, the clock bound, the
clock monitor and the acknowledge window) failed as expected.

Hand-off
--------

``make handoff handoff-check eco1-handoff-check eco2-handoff-check
1ghz-handoff-check 1ghz-abstract-check`` took 22.8 minutes. Each level's
abstract check passed (150.768 x 211.68 um, 416 pins west, 80 east, 70 south)
and each timing check passed, the models within 11.3 ps of the netlists at
every compared port and corner. The grade's LEF equals that of 1.2::

    cmp build/eco2/handoff/lerici_sch.lef build/1ghz/flow/handoff/lerici_sch.lef
    abstract: the LEF of the 1 GHz grade equals that of release 1.2

The grade's netlist, timed with its SPEF and constraints one corner a session,
gives +57.5 ps of setup and +38.1 ps of hold in ``func`` at SS, +163.8 and
+24.2 ps at TT, and +210.8 and +15.1 ps at FF. In the trial top at 1.0 ns its
models leave -16.9 ps of setup at SS on ``plane1_req_ready``, over the top's
longest unbuffered wire, and +4.7 ps on ``plane0_req_ready``; the 1.2 models
leave +95.6 ps in the same top at 1.176 ns. The integration notes give the
port arcs of both grades and what the chip must do about these wires
(Lerici-SCH integration notes, The 1 GHz grade).

What was not run
----------------

The grade's level ran in the second checkout, not in the first, so the run is
a clean build and sign-off of all four levels from one commit in two
checkouts rather than one uninterrupted ``make signoff``. The 850 MHz levels'
own runs reported ``lock`` as not applicable, and the lock was compared
separately from the second checkout for their configurations.
``make handoff-check-fails``, ``make 1ghz-abstract-check-fails`` and the
must-fail cases of CI were not part of this run; CI of c5779b7 ran its own in
9.5 minutes with an empty home folder.

