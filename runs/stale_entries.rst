Stale entries, third attempt, and the whole sign-off run
========================================================

The whole sign-off run of b5d4df9 (``parked_queues.rst``) ended SIGNOFF OPEN on
one goal, ``bench_stale_entry_idle_cells``: 10 idle cell times between two
grants of the backlogged queue in ``+test=small_lists``, against 0. Two
attempts had missed it, the parked queues (86 to 10) and a grant to a parked
queue in place of a ``LEAVING`` head, which was dropped in the reference model.

Cause
-----

A trace of the reference model showed that all of the 10 came after the
backlogged queue's first grant. The list then held only ``LEAVING`` entries
while that queue was parked, and since a parked queue is ``LISTED`` the list
was not emptied. Each stale entry cost a cell time at the head before the
parked queue rejoined behind them. The empty messages of those entries had
waited mostly upstream of the arbiter, about 85 cycles in the input-port block
and 41 in the link buffer against 4 in the staging FIFO, so letting empty
messages overtake announcements in the FIFO gains little (7 to 9 idle cell
times in the model).

Fix
---

Two rules were taken, after every candidate had been run in the reference
model on the stale cases, the backlogged cases and the latency cases
(``doc/models.rst``, Stale entries):

* a list whose only ``LISTED`` queues are parked is emptied at once, and the
  oldest parked queue becomes head,
* a ``LEAVING`` head whose follower is ``LISTED`` is passed at p0: the follower
  is granted in that cell time, from a word that follower registers hold or
  that is read on the p3 edge, and only the head pointer moves.

The specification gained the sections Passing a leaving head and Emptying with
parked queues. The rule was reviewed from the requirements and the changed
sections alone, and the eleven findings are rows T1 to T11 of the design
review, each with its test or run. The Murphi arbiter-loop model holds the
follower registers and the new emptying (4,793,796 states, pass), and each of
its eight new fixes gives a counterexample when switched off. The arbiter
(commit 2d3a5e5) adds 51 flops per output, and synthesis went from 82,672 to
90,751 cells.

The first layout of the new RTL came to +36.6 ps of setup at SS in the flow's
own timing, against +50.1 ps for b5d4df9, on paths in the pickers and in the
new follower and ``head_next`` logic::

    g_input[14].u_picker.held_q[0]$_SDFFE_PP0P_/D       1395.72 1359.11   36.61 (MET)
    g_output[10].u_arbiter.follower_spoiled$_SDFFE_PP0P_/D  1393.70 1345.49   48.21 (MET)
    g_output[9].u_arbiter.head_next[3]$_DFFE_PP_/D      1385.24 1336.15   49.09 (MET)

The repairs now keep 40 ps of setup slack (``SETUP_MARGIN``), which gave
+71.9 ps after the ECO in the flow's timing, and the ECO now runs whenever
hold is under the 15 ps margin (``ECO_HOLD_FLOOR`` 15, 12 before), so that
hold at FF keeps the margin of the run before.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
276316e with an empty build folder and 8 threads. The flow stages took 4
minutes, the sign-off command 45 minutes and the project's own scripts the
rest, 57 minutes in all::

    PASS  bench        16 of 16 items passed, 336 s
    PASS  equiv        6 of 6 items passed, 481 s
    PASS  gatesim      24 of 24 items passed, 1612 s
    PASS  slack        42 of 42 items passed, 1653 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  mutants      2 of 2 items passed, 1836 s
    PASS  ir           3 of 3 items passed, 2032 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS lerici_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts passed: clock insertion and skew at three corners, the layout
targets, the VDDA drop, the bump feed points, the scan shift through every
chain (``SCAN PASS 10271 flops in 9 chains``), the four-state reset and the
arbiters' first grant (7 cycles over 951 messages)::

    corner   clock      pins  earliest    latest    skew  latest pin
    SS       clk       10245     295.9     310.1    14.2  g_input[10].u_picker.held_q[0]$_SDFFE_PP0P_/CLK
    TT       clk       10245     221.6     249.3    27.7  u_sensor/clk
    FF       clk       10245     177.5     216.1    38.7  u_sensor/clk

=====================================  ==================  ==================
Figure                                 b5d4df9             276316e
=====================================  ==================  ==================
``stale_entry_idle_cells``             10                  0
``small_lists_empty_grants``           (not reported)      22
worst output grant share, backlogged   89.88%              89.88%
class share error                      0.000%              0.000%
empty-list latency, accepted grant     9 cycles            9 cycles
setup slack SS / TT / FF               +63.9 / +239.3 /    +80.6 / +270.4 /
                                       +310.5 ps           +329.0 ps
hold slack SS / TT / FF                +35.8 / +23.3 /     +32.2 / +24.1 /
                                       +15.1 ps            +15.5 ps
shift setup slack (SS)                 +738.8 ps           +742.8 ps
clock latency, skew (sign-off)         268, 12.7 ps        279.6, 13.3 ps
insertion (own script, SS)             284 to 301 ps       295.9 to 310.1 ps
skew SS / TT / FF (own script)         16.7 / 31.2 / 43.9  14.2 / 27.7 / 38.7
hold buffers                           4,771               2,660
synthesized cells, registers           82,655, 9,459       90,856, 10,275
placed cells                           92,825              99,758
utilization after routing              52.9%               56.3%
die                                    150.768 x 211.68    150.768 x 211.68
wire length                            585,441 um          646,957 um
static IR drop VDD, VDDA               1.88%, 0.034%       1.91%, 0.034%
power on the workload (TT)             64.8 mW             66.5 mW
SLVT share                             0.47%               1.71%
line and branch coverage               99.7%, 98.9%        99.7%, 99.1%
mutants killed, all and control        100%, 95%           93.3%, 90%
=====================================  ==================  ==================

The hold slack at SS fell by 3.6 ps, to about twice the FF figure that bounds
the block. The other slacks and margins held or grew.

Unchecked and left open
-----------------------

Two control mutants survived this run: ``follower_clean`` held at 0 on output
5, which stops that output's passes, and ``follower_listed`` inverted on output
15. The testbench that followed (commit a7527eb) runs the pass on all 16
outputs, adds adjacent ``LEAVING`` entries on every output and fills every
list with all 128 queues while nothing is parked. Its mutant run killed 30 of
30 and 20 of 20 mutants, and it is the bench of the release run.

No bench injects an error into a follower's word, so the counting of T8 and
the pass decision with a double error (T2) rest on the unit bench's codec
checks and on reading the RTL. The read enables of the sustained workload were
not counted (T11). The SPEF is one extraction used at every corner, since the
kit has one set of extraction rules.
