Kit rules beyond sign-off's windows: M7 width and gaps at short edges
=====================================================================

Two kinds of fault were in the GDS of all five levels that ``make signoff``
builds (1.0, the 1.3 grade, the 1.6 derivative and both 1.8 levels), where
sign-off's drc, as it runs by default, does not read them.

M7 wider than 0.64 um
---------------------

The sensor grid drew VDDA's M7 strap 1.6 um wide at the sensor centre, which
breaks M7.W.2 (at most 0.64 um; 1.6 um is also an even multiple of the
0.032 um minimum, M7.W.3). The place is (75.232, 106.36) um on the levels with
the 850 MHz outline and (73.504, 102.04) um on the derivative. Sign-off's drc
runs the kit's deck on 71 of the 1.0 die's 352 windows of 10 um, drawn by
``--seed``, and the default draw leaves that window out (read in the whole
runs of 1.0, 1.6 and 1.8 at 850 MHz below); ``--seed 5`` draws it on every
level (the table below names the windows).

``flow/pdn.tcl`` now brings VDDA from the M8 stack to the sensor's M6 rail on
three M7 straps of 0.544 um (17 times the minimum) with their centres 1 um
apart, over the 1.6 um of the M8 strap. ``make GRADE=eco5
sensor-stack-picture`` draws M6 to M8 and their vias around the centre of the
1.8 level at 850 MHz:

.. image:: kit_rules_sensor_stack.png
   :alt: the VDDA stack over the sensor centre of lerici_sch_eco5: three M7 straps of 0.544 um with their V6 and V7 arrays, among M6 and M7 signal wires

Gaps at short edges
-------------------

The kit's design rule manual spaces a wire's end by the lengths of the two
edges that face each other. On M1 to M3 an edge of 36 nm or less is a tip:
tip to side 25 nm (M1.S.2, which holds for M2 and M3 as well), tip to tip 27
or 31 nm (S.3 to S.5); on M8 and M9 an edge under 80 nm is a tip, 43 nm from a
side (M8.S.2). The deck that sign-off runs drops every marker of these rules
that touches an edge longer than the tips that the rule names, so a tip facing
a side is never reported. ``signoff/rules/short_edges.drc`` measures them over
the whole die, between facing edges whose projections overlap, and the five
configurations list it under ``[decks]``, so that each drc run of sign-off
judges it (items ``own/short_edges/*``). ``make short-edges-case`` draws each
rule's pair of wires a database unit closer than its gap and at the gap, and
passes only if each rule flags its close pair alone; a copy of the deck with
M2.S.2 at 24 nm failed it on M2.S.2 and M3.S.2. M1 is left out, since only
the kit's cells and the rails over them draw it, and M4 to M7, whose ends the
kit's deck measures; corner-to-corner gaps are not measured.

On the 1.0 layout with the M7 mend alone the own deck found 7,025 M3.S.2
gaps, all 21 nm, each between the end of a via-stack patch and a wire on the
next track. pdngen fills the M3 between the two via pads of each stack from
an M2 rail to an M5 strap with a patch 34 nm tall, so the patch's ends are
tips. ``flow/route.tcl`` now makes each patch 38 nm tall before global
routing, so that its ends are sides (18 nm, M3.S.1). That alone left 122 M3.S.2
gaps of 24 nm, from the patch's long edges to the ends of signal wires on
vias, since the router's end-of-line rule keeps 18 nm; an M3 blockage over
the patch and 7 nm beyond each long edge keeps those ends 25 nm away. Made in
the pdn stage, the blockages changed the placement, and the 1.2 ECO then found
no scan successor for its cut-off mark; made in the route stage, they leave
the placement as it was. The router reports 17,367 shorts between the supply
patches and the blockages over them, which it does not count as violations:
a blockage holds no metal.

Results
-------

Each level was built again from synthesis with the settings of 73949e2 (the
1.3 grade on the 1.2 ECO of the new 1.0 layout), which also keeps 1.0's scan
enable tree from timing repair: with the new straps its placement moved, the
repair stage removed 1,066 buffers, the tree's among them, and 143 enable nets
drove 31 to 65 pins against the tree's limit of 24 (``make check-floorplan``).
The later levels already kept their trees. The own deck was run by hand on
each final GDS, ``--only drc --seed 5`` on each level (the windows holding the
sensor centre are named), and a whole run with ``--record`` on each, followed
by the level's own scripts (``make checks-LEVEL``).

=============================  ================  ================  ================  ================  ================
Check                          ``lerici_sch``    1.3 grade         1.6 compact       1.8, 850 MHz      1.8, 1 GHz
=============================  ================  ================  ================  ================  ================
own deck, whole die            0 markers         0 markers         0 markers         0 markers         0 markers
drc ``--seed 5``               PASS, 71 of 352   PASS, 71 of 352   PASS, 63 of 315   PASS, 71 of 352   PASS, 71 of 352
windows with the centre        67 and 68         68 and 69         62                68 and 69         68 and 69
whole run                      OPEN, throughput  OPEN, throughput  OPEN, die goal    SIGNOFF PASS      SIGNOFF PASS
setup at SS                    +107.3 ps         +64.3 ps          +130.1 ps         +97.5 ps          +65.5 ps
hold at FF                     +14.3 ps          +14.7 ps          +14.6 ps          +14.6 ps          +14.5 ps
static IR, VDD and VSS         1.80%, 1.87%      2.06%, 2.20%      1.77%, 1.87%      1.82%, 1.95%      2.07%, 2.22%
power on the workload (TT)     66.5 mW           78.6 mW           65.4 mW           68.8 mW           80.7 mW
own scripts                    pass              pass              pass              pass              pass
=============================  ================  ================  ================  ================  ================

The drc excerpt of the 850 MHz 1.8 level's whole run::

    PASS  drc          4 of 4 items passed, 1522 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, thermal_sensor
            note: the deck ran on 71 of the die's 352 windows; --seed draws others
            note: 57578 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS lerici_sch_eco5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its items: ``own/short_edges`` (10 rules ran), ``gds/wires``, ``gds/cells``
and ``deck`` (258 rules), with ``drc_violations`` 0. Against the runs of
1b698fe (``eco5.rst``) setup at SS is 11.4 ps better at 850 MHz and 12.2 ps at
1 GHz, hold at FF equal, and power 0.1 mW more and 0.6 mW less; coverage
(99.72% of lines, 98.77% of branches), mutants (96.7%, control 90% and 95%)
and the 24 gate-level runs are as before. The derivative gains 22.4 ps of
setup and 1.1 ps of hold at FF against ``compact.rst``, and still misses its
die goal (30,228 um² against 28,723). The 1.0 level gains 20.3 ps of setup
and loses 0.5 ps of hold at FF against its release run (``release_1_0.rst``),
and the 1.3 grade loses 0.8 ps of setup and keeps its hold (+14.7 ps); both
stay open on the grant share of the random fill orders alone (82.05% and
84.28%), as listed.

What is left
------------

* Sign-off's drc still reads a fifth of the die's windows in a run; seed 5 and
  the default draw were run here, and other windows were not read by the kit's
  deck. The own deck reads the whole die, but only for its ten rules.
* The own deck measures gaps between facing edges with overlapping
  projections; corner-to-corner gaps, M1, and the M4 to M7 rules that sign-off
  counts as stock are not measured by it.
* The router reports the overlaps of patches and blockages as 17,367 shorts,
  which it leaves out of its count of violations.
