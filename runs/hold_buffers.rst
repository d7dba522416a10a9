Hold buffers and clock skew
===========================

The routed run of b5d4df9 ("before") holds 4,771 hold buffers for 9,459
flops, and the stage logs count 4,796 insertions (the tree stage's setup pass
took 25 of them back). They were counted in its tree, route and ECO databases
by instance name (``hold*``) and traced forward through other hold buffers and
logic to the endpoints they delay. Before the tree stage's hold repair, the
endpoints under the 15 ps hold margin were these:

=======  ==========  ==============  ============  ============  ==========
Corner   Endpoints   Scan links      SRAM, sensor  Ports         Worst
=======  ==========  ==============  ============  ============  ==========
SS       84          23              0             61            -38.7 ps
FF       2,226       1,574           498           154           -29.2 ps
=======  ==========  ==============  ============  ============  ==========

No flop-to-flop functional path was under the margin at either corner. The
fast corner drives the repair, and two thirds of it is scan links.

Cause
-----

A scan link joins the QN of one flop to the SI of the next with almost no
wire, so its hold slack is the clock-to-output delay less the SI hold time,
the 8 ps uncertainty and the derate on the part of the two clock paths that
is not shared. At FF this leaves about 19 ps when both flops hang on one leaf
buffer and reconvergence removes nearly all of the derate. When the two clock
paths part higher up, the 5% early and late derates on the unshared buffers
cost more than the 4 ps left above the margin::

    167.5 ^ clkbuf_leaf_323_clock_trunk_07630/Y (BUFx8_ASAP7_75t_L)
    202.1 v g_output[12].u_arbiter.leaving[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    195.9 ^ clkbuf_leaf_321_clock_trunk_07630/Y (BUFx8_ASAP7_75t_L)
    -24.0  clock reconvergence pessimism
      6.4  library hold time
     15.0  slack (MET)

The chains are stitched by location before the tree exists, in strips that run
north and back south. The tree builder then clusters the flops into leaves of
at most 24 by its own rule, so most links in the old order joined flops on
different leaves or different branches. That order, not the tree, caused
the scan share of the repair.

The SRAM share follows from the register file's view, which asks for 50 ps of
hold at every corner on each input pin. The SRAM clock pins arrive 170 to
179 ps at FF against a flop median of 180 ps, so the tree does not add to
it. The port share comes from the input and output delays of 0 ps (min) taken
from the mean clock arrival.

The FF skew of 43.9 ps is the sensor alone. Its clock pin is driven early by
the tree so that the 60 ps of internal latency lands with the flops, but the
sensor views give that latency as one figure for every corner, while the
offset is made of buffer delays that shrink at FF:

=======  ==================  ============  ====================  =============
Corner   Flops (earliest to  Flop skew     Sensor pin, early by  Skew with the
         latest)                                                 sensor
=======  ==================  ============  ====================  =============
SS       284.2 to 296.4 ps   12.2 ps       240.9 ps, 48.0 ps     16.7 ps
FF       174.2 to 187.8 ps   13.7 ps       153.9 ps, 25.8 ps     43.9 ps
=======  ==================  ============  ====================  =============

These are the sign-off parasitics of the before run. The flops, SRAMs and
clock gates are within 18 ps at both corners. No tree setting removes the
sensor term while the views carry one latency for all corners, so it was left
as it is.

Fix
---

The clock tree stage now stitches the chains again once the tree is built,
before any repair. It walks the tree from each root. The flops of one leaf are
taken in a row, nearest first, and sibling branches are taken from the latest
arrival to the earliest, so that a link between leaves launches late and
captures early. The walk is cut into the same eight balanced ``clk`` chains
and one ``reg_clk`` chain, the rule that no chain ends on a synchronizer's
first stage is kept, and scan buffers left without loads are removed. The
placed database, and so the floorplan and scan checks, are unchanged.
``HOLD_MARGIN`` and ``ECO_HOLD_FLOOR`` are unchanged.

Before the tree stage's hold repair, the restitched run ("after") had 754
endpoints under the margin at FF (98 scan links, 502 SRAM and sensor pins,
154 ports) and 67 at SS. The scan links fell from 1,574 to 98.

Results
-------

Hold buffers by stage and by the endpoint they serve, counted in the ECO
database of each run:

=================  ======  ======  ======  ======  ======  ======
Class              Tree            Route           ECO
-----------------  --------------  --------------  --------------
\                  Before  After   Before  After   Before  After
=================  ======  ======  ======  ======  ======  ======
scan links         1,622   98      211     95      1,226   1,062
SRAM, sensor pins  1,153   1,158   131     78      9       252
ports              136     59      34      49      2       9
functional         75      198     157     159     15      59
total              2,986   1,513   533     381     1,252   1,382
=================  ======  ======  ======  ======  ======  ======

That is 4,771 before and 3,276 after (31% fewer). Some buffers on logic that
feeds both a flop and a port or SRAM pin are counted under one class only, so
the split between the functional, port and SRAM rows is approximate.

Slack and skew, from the flow's own extraction after the ECO unless marked:

==============================  ==========================  ==================
Figure                          Before                      After
==============================  ==========================  ==================
setup SS (flow)                 +50.1 ps                    +68.1 ps
setup SS (sign-off)             +63.9 ps                    not run
hold SS / FF (flow)             +36.6 / +15.9 ps            +37.7 / +16.2 ps
hold SS / TT / FF (sign-off)    +35.8 / +23.3 / +15.1 ps    not run
clk insertion SS (flow)         282.7 to 300.2 ps           280.9 to 300.6 ps
skew SS / TT / FF (flow)        17.5 / 31.6 / 44.1 ps       19.7 / 33.7 / 45.0 ps
skew SS / TT / FF (sign-off)    16.7 / 31.2 / 43.9 ps       not run
==============================  ==========================  ==================

The skew figures come from the project's clock-tree script, which adds the
sensor's 60 ps, and in the flow rows it read the ECO stage's extraction at
every corner. The after run's earliest flop is 2 ps earlier at SS, so its
skew is 2 ps wider, and the latest pin is still the sensor at each corner.

The ECO still ran in both runs and still placed most of its buffers on scan
links. In each, it was started by one register-port input path, which lost
about 5 ps between global and detailed routing at FF::

    u_register_port.host_address_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   74.44   83.86    9.43 (MET)

Once started, the repair takes every endpoint near the margin, and after
detailed routing the scan links sit between 14 and 19 ps at FF. That is the
margin doing its work, not a tree fault, and no change was made to it.

Unchecked
---------

Sign-off was not run on the after database, so its slack, TT hold and
electrical figures are missing. The whole sign-off run that follows the
change covers them. The scan shift simulation passed on the same flow built
from the netlist of b5d4df9 in the main build (``SCAN PASS 9455 flops in 9
chains``), and so did the four-state reset simulation. Each chain was also
traced in the ECO DEF, from ``scan_in`` to
``scan_out`` through any buffers (1,176 or 1,177 flops on each ``clk`` chain,
45 on ``reg_clk``). The floorplan check's own chain trace stops after four
buffers and fails on either run's routed DEF, so it does not apply there. The
route stage took 135 s against 37 s before, on a loaded machine, and its cause
was not looked into.

The larger arbiter that followed raised ``ECO_HOLD_FLOOR`` to 15 ps, so the ECO
now runs whenever hold is under the margin. The whole sign-off run of that RTL
(``stale_entries.rst``) holds 2,660 hold buffers for 10,275 flops, with hold
at +15.5 ps at FF and a skew of 38.7 ps at FF, still set by the sensor.
