Fill orders of the 1.8 picker
=============================

The 1.8 picker was measured in fill orders beyond those of its search: the
order of second review case 3 with long quanta of 256 to 4095, and random fills
with the quantum of class c set to c + 1, at staging depths of 4, 8 and 16. It
keeps every output at 85% or more in the review order and in the random fills
with quanta of 1, but not in every random fill with other quanta. No change of
the Accept picker or Loss counts sections that was tried raised every case, so
the picker of 1.8 is kept and the misses are listed.

Order of second review case 3
-----------------------------

Class 0 of every queue has the long quantum and the other classes have 1. The
lists of outputs b and b + 1 (b a multiple of 4) start with {b, 0}, {b + 2, 1},
{b + 3, 1}, {b + 1, 1}, {b + 1, 0} as {input, class}, those of b + 2 and b + 3
with {b, 1}, {b + 1, 0}, {b + 2, 2}, {b + 3, 2}, and the other queues follow by
input, then class. The input-port blocks send position k of every list before
position k + 1, one message every 2 cycles. After 400 more cycles each output
is judged over 8 whole list rounds from its first turn change.

``tests/unit/fill_order_tb.sv`` drives this fill at the top's ports (``make
fill-order-case``, ``FILL_ORDER_QUANTUM``), and ``case3_review_order`` of the
reference model makes the same fill. Both at 850 MHz, the model at staging
depth 4:

==============  ======================  ======================
Long quantum    RTL, worst output       Model, worst output
==============  ======================  ======================
256             90.86% (output 1)       91.90% (output 1)
512             85.66% (output 14)      86.58% (output 9)
1024            92.74% (output 15)      96.49% (output 8)
2048            91.99%                  96.09% (output 12)
4095            86.88%                  95.41% (output 6)
==============  ======================  ======================

The bench's first message is transferred 17,423 cycles after the ``clk`` reset
release. At quantum 512 the figure moves with the fill's cell phase (85.45% when
it starts in phase 0 or 3, 85.66% in 1 or 2) and gives 85.04% at output 4 when
the quantum writes run beside the fill. In the model it lies between 86.4% and
95.6% over the fill's phase, gaps of 2 or 3 cycles and random gaps. On the same
fill, model and RTL give the same cell times on 10 of 16 outputs, output 15
among them (75,208 for 66,432 grants, 88.33%). A figure of 84.41% at output 15
was not reproduced by any of these fills. With a limit of 86 the bench fails
(``UNIT FAIL output 14 ... 85.66%``).

Random fills
------------

The fills are those of ``fills_q1`` (see Models, Fill orders), 24 with seed 1
and 24 with seed 2 for each case, judged over 8 whole rounds of every output.
``by_class`` gives class c the quantum c + 1 and ``straddle`` gives classes 0,
1 and 2 modulo 3 the quanta 1, 64 and 65. Run with PyPy on the reference
model, which gives the figures of CPython:

============  =======  ==============  ===============  =================
Quanta        Depth    Worst output    Fills below 85%  Outputs below 85%
============  =======  ==============  ===============  =================
1             4        86.34%          0 of 48          0 of 768
1             8        85.55%          0 of 48          0 of 768
1             16       85.48%          0 of 48          0 of 768
by_class      4        84.07%          2 of 48          3 of 768
by_class      8        84.99%          1 of 48          1 of 768
by_class      16       83.80%          3 of 48          4 of 768
straddle      4        85.94%          0 of 48          0 of 768
straddle      8        85.10%          0 of 48          0 of 768
straddle      16       84.42%          2 of 48          3 of 768
============  =======  ==============  ===============  =================

Class 0 at 4095 with the others at 1 gave 85.48% over 14 fills at depth 8, and
each quantum drawn from 1, 64 and 4095 gave 81.24% there, 6 of 14 fills below
85%. ``make model-throughput`` adds ``fills_by_class`` (12 fills, depth 4,
84.92%, one fill below) and ``case3_review_order`` (86.58%).

The mean share stays 88.7% to 89.9%, so the misses are in the spread between
outputs. In the worst fill with quanta by class the worst output was refused
1,051 times against 473 to 818 for the others, almost always as a free grant at
an input that held two turns. The shortfall is not confined to the start after
the fill. With 12 rounds run, the worst output of any window of 8 rounds is:

============  ==========  ===========  ===========
Case          Rounds 1-8  Rounds 3-10  Rounds 5-12
============  ==========  ===========  ===========
by_class, 4   84.07%      84.32%       82.91%
by_class, 16  83.80%      84.38%       84.12%
straddle, 16  84.42%      82.88%       84.38%
============  ==========  ===========  ===========

Changes tried
-------------

Each was run on the same fills (48 a case) in the model. None raised every
case above 85%, and those that helped with quanta by class did worse with
quanta of 1, 64 and 65 at depth 16:

=====================================================================  ==========  ===========  ============  ========
Change                                                                 by_class 4  by_class 16  straddle 16   1, 4
=====================================================================  ==========  ===========  ============  ========
none (1.8)                                                             84.07 (2)   83.80 (3)    84.42 (2)     86.34
free short grants with ``behind`` first in their tier                  85.63 (0)   85.35 (0)    84.22 (1),    86.34
                                                                                                77.67 (4) in
                                                                                                96 fills
outputs with ``behind`` first in every tier                            85.38 (0)   84.60 (2)    81.14 (4) in  86.34
                                                                                                96 fills
a third count (+6, -1, to 511, flag from 256) ordering tiers 6 and 8   84.38 (1)   84.74 (1)    84.06 (1)     86.34
the same flag also taking over a hold, from 384                        84.60 (2)   83.81 (4)    76.57 (9)     86.34
``starved`` from 4,096                                                 84.07 (3)   83.16 (3)    84.29 (3) in  86.34
                                                                                                96 fills
``starved`` from 2,048                                                 81.63 (15)  82.92 (14)   81.35 (8) in  86.34
                                                                                                96 fills
no hold for a turn whose first grant is short                          83.68 (15)  83.52 (15)   82.20 (31)    86.34
outputs refused at the input in the last cell first, tiers 6 and 8     84.61 (3)   83.54 (5)    84.53 (2)     86.34
the output refused longest at the input first, tiers 6 and 8           81.04 (9)   75.75 (11)   81.83 (3)     86.34
``oracle``, the two shortest turns by credit                           83.09 (2)   81.03 (4)    78.45 (15)    82.45
=====================================================================  ==========  ===========  ============  ========

Figures are the worst output with the fills below 85% in parentheses. Holds
help even for short turns, and a strict order by waiting time brings outputs
into step and does much worse than the LFSR pointer. With the mean near 89%,
an output's share over 8 rounds of 576 grants (about 5,400 cell times) varies
by about a point from fill to fill, and none of the counts tried moved loss
off the worst outputs without moving it onto others.

Not run
-------

The RTL was run in the review order alone. The random fills with quanta by
class and with quanta of 1, 64 and 65 at depth 16 were run in the model only,
and so were the changes tried. Quanta drawn from 1, 64 and 4095 were run at
depth 8 with 14 fills and not at 16.
