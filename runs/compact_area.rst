Area recovery of the compact derivative
=======================================

The derivative ``lerici_sch_compact`` takes the 1.4 RTL through the whole flow
under ``flow/settings_compact.mk`` and sizes its outline by the rule of the 1.0
outline from its own first synthesis (specification, Area-recovered
derivative). The runs below were made from the commits c3dfca6 and 4fff0b4 on
one machine, 8 threads each. The goal of at most 28,723 um² of die is missed,
and the cause is the synthesized area of the 1.4 RTL, not routing.

Causes measured in the 1.5 database
-----------------------------------

``make area-account`` on the routed 1.5 database (``build/spare``) counts
12,807.8 um² of cells without taps, sign-off's ``cell_area_um2``. The logic
(8,106.1 um², 79,847 cells) holds no cell of the smallest drives and 54,595 of
``x1``. The scan flops (3,753.9 um²) are the kit's smallest, and repair
buffers (400.0), taps (199.4), spares (163.5), hold buffers (141.5), clock
buffers (101.2), scan buffers (56.2) and port buffers (41.2) are small beside
the logic. Against its synthesis the layout added 748.8 um² by the scan swap
and 111.1 um² by upsizing 5,469 cells.

Synthesis trials
----------------

Each trial synthesized the patched 1.4 RTL (``build/eco3/src``) with the 1.5
constraints and libraries. Areas are from the LEF views with flops counted as
scan flops (``scripts/outline.py``), the die by the outline rule:

==========================================  ======  ==========  ===========================
Synthesis                                   Cells   Cells um²   Die by the rule
==========================================  ======  ==========  ===========================
1.5 settings (default dont-use list)        90,622  11,811      155.952 x 218.16, 34,022
smallest drives allowed, medium effort      91,252  10,133      148.176 x 207.36, 30,726
the same at high effort                     88,208  10,023      147.744 x 207.36, 30,636
smallest drives, goal area, high effort     87,638  9,977       147.312 x 205.2, 30,228
goal area, highest effort                   87,276  9,959       147.312 x 205.2, 30,228
goal area, high effort, four tries          87,179  9,952       147.312 x 205.2, 30,228
goal area, clock gates on enables           88,530  9,946       147.312 x 205.2, 30,228
goal area, free period of 2,100 ps          89,811  9,973       147.312 x 205.2, 30,228
die goal                                    --      9,066       142.56 x 198.72, 28,330
==========================================  ======  ==========  ===========================

The synthesized cells by class, 1.0 netlist (``build/flow/synth.v``) against
the derivative's, flops at their synthesized size:

=======================  ==================  ==================
Class                    1.0 (1.5 database)  Derivative
=======================  ==================  ==================
flops                    10,275, 2,997.2     10,304, 3,006.1
logic, xp drives         0                   71,020, 5,600.4
logic, x1 and x1p        59,215, 5,657.7     4,442, 438.9
logic, larger            21,332, 2,397.3     1,838, 172.3
clock gates and ties     34, 9.0             34, 9.0
=======================  ==================  ==================

Three attempts at the die goal
------------------------------

1. Smallest drives and the area goal. The dont-use list of the kit's platform
   is the largest cause: freed, the logic shrinks from 8,057 to 6,223 um²
   (22.8%), and the die by the rule to 30,228 um². This is the level's netlist,
   taken through the flow to a routed layout below.
2. Clock gates in place of the enable multiplexers. The largest kind of the
   recovered logic is ``OAI22xp33`` (10,182 cells, 892 um²), mostly the hold
   multiplexer of a register with an enable. Synthesis with clock gating made
   341 gates for 3,834 register bits and left 1,496 bits in sets too small:
   9,946 um², 31 um² less, for 341 more clock gates in the tree. The die stays
   147.312 x 205.2 um, so the attempt was not carried into the layout.
3. Timing taken out of the mapping. Under a free period of 2,100 ps the area
   goal gave 9,973 um², as at 1,176 ps, and the highest effort and four tries
   gave 9,959 and 9,952 um². The mapping is at its floor, and the clock costs
   no area.

The goal needs 9,066 um² of cells or less, 911 um² (9.1%) under the best
synthesis. It came from the plan's figure of about 10,800 um² at the RTL
freeze; the 1.4 RTL gives 11,811 um² with the 1.5 settings, and the recovery
of 15.5% that the plan expected was reached. The row
``lerici_sch_compact:goals:die_area_um2`` in ``signoff/pending`` holds the
miss with the figure 30,228 um².

Placement and global route
--------------------------

Three layouts of the level's netlist were judged. Each was taken through
detailed routing, since the whole flow takes about 4 minutes here; the
settings were kept or changed on the figures at placement and global route.

===================================  ==========  =============  ==========
Figure                               1.5 bands   derived bands  final
===================================  ==========  =============  ==========
west and east band (um)              24 and 6    21.6 and 4.32  24 and 6
repairs bar INVxp33 and INVxp67      no          yes            yes
utilization at the floorplan         50.1%       50.1%          50.1%
placed WNS at SS, ideal clocks       -93.9 ps    -65.3 ps       -25.5 ps
setup and hold at global route       met         met            met
overflow over the adjusted capacity  1,053       2,221          962
edges short of tracks                0           0              0
detailed route violations            0           0              0
arbiter channels, routed density     50% to 61%  --             51% to 61%
===================================  ==========  =============  ==========

The very first placement (-24.5 ps) failed the floorplan check: the timing
repair had removed scan-enable buffers and left nets of up to 68 loads against
24, as in the 1 GHz grade, and its trace of the chains stopped at the delay
cells ``HB1xp67`` that the repair now puts on scan links. The level keeps its
scan-enable buffers (``SCAN_ENABLE_KEEP``), and the check looks through delay
cells as through buffers.

The placed figures include the scan flops, the clock gates, the 5% derates and
35 ps of setup uncertainty, with ideal clocks. 1.0 reads -30.0 ps and an
overflow of 701 tracks at the same points. The first layout lost 94 ps on
one net: the rebuffering of the placement repair put an ``INVxp33`` on 17.5 fF
(556 ps of slew) between ``g_output[14].u_arbiter.grant_short`` and the accept
pickers. The repairs now leave the two smallest inverters out, and synthesis
keeps them. The derived bands widened each arbiter channel from 8.27 to 9.29 um
and doubled the overflow along the west edges of the register strips, so the
1.5 widths were kept. The placed miss of -65.3 ps in that layout was a 16-bit
count of ``g_output[4].u_arbiter`` built as a chain of ``NAND2xp33`` and
``NOR2xp33`` cells, which the repair after the tree mended.

The overflow counts tracks over the router's adjusted capacity, as in 1.0
(701), and every such edge has free tracks. The congestion map of the final
layout (``compact_congestion.png``, overflow from yellow to red over the
macros in grey) shows short vertical runs along the west edges of the register
strips and beside the sensor, as in 1.0. The router has no separate report of
pin access. On the smallest cells its detailed route reached no violation in
the eighth pass (9,862 violations after the first) against the sixth in 1.0
(8,866).

``compact_islands.png`` shows the final layout with its 78 spare islands.

Not done
--------

The cells were not split by critical and non-critical paths. The derived band
widths were routed once; no other band widths were tried.
