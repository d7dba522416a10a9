Port-order fills of the 1.8 picker
==================================

The 1.8 picker was measured in fills made as at the ports: after the quanta
are written, every input-port block sends one non-empty message for each of
its queues, output 0's queues first, then output 1's and so on, with the
classes of one output in a random order, and waits 1 to 8 cycles before about
half of its messages. The window opens after the longest output round plus 200
cell times, at the first turn change of each output, and holds 8 whole list
rounds. In these fills every kind of quanta leaves some output below 85% at
some staging depth, quanta of 1 as well, and no change of the Accept picker or
Loss counts sections that was tried lifted every case. The picker of 1.8
is kept and the miss stays listed.

Reference model
---------------

``make model-port-fills MODEL_PYTHON=pypy3 THROUGHPUT_JOBS=14`` runs the five
``ports_*`` cases of ``model/reference.py`` at staging depths 4, 8 and 16 and
fails where an output is below 85%. ``sparse`` draws each quantum as 4095 with
chance 1/32 and otherwise as 1 or 64, and draws again while some input would be
asked for more than 1.5 grants per cell time with every output at 100%.
``mixed`` draws each quantum from 1, 64 and 4095. Worst output over all fills,
with the fills below 85% in parentheses, for ``lag_64`` (the 1.8 picker):

==========  ======  ===============  ===============  ===============  ==========
Quanta      Fills   Depth 4          Depth 8          Depth 16         Mean
==========  ======  ===============  ===============  ===============  ==========
1           24      86.71% (0)       **84.84%** (1)   **84.70%** (1)   87.7-88.4%
c + 1       48      **83.71%** (2)   **83.86%** (4)   **83.51%** (4)   89.8-90.9%
1, 64, 65   48      85.84% (0)       **84.84%** (1)   **84.43%** (2)   89.8-91.1%
sparse      14      **84.86%** (1)   85.04% (0)       85.25% (0)       91.5-91.7%
mixed       6       **82.59%** (2)   **81.38%** (5)   **79.19%** (3)   87.9-88.9%
==========  ======  ===============  ===============  ===============  ==========

The class share error is 0.000% in every fill. With quanta of 1 no output is
ever held, so the tiers of ``last`` grants, the ``behind`` flag and the LFSR
pointer alone decide, and the miss there is the spread of random meetings of
heads over about 1,160 cell times.

The testbench
-------------

``tests/unit/fill_order_tb.sv`` with ``+fill=by_class`` makes the fill with
class c at quantum c + 1 at the top's ports, on the 1.8 RTL at staging depth 4.
Of seeds 1 to 40 at 850 MHz, four leave an output below 85%: seed 5 (84.74%),
6 (83.89%), 13 (84.13%) and 27 (84.78%). The worst output was always one of
outputs 0 to 3, which every block fills first, and the mean share was 91% to
92%. ``make eco5-fill-order-ports-case`` and ``make
1ghz-eco5-fill-order-ports-case`` run seed 6 among the own checks of both 1.8
levels and fail::

  FIGURE fill_order_grant_pct_min 83.89
  UNIT FAIL output 1 carries a grant in 83.89% of cell times, below 85.00%

The 1 GHz level gives the same figure.

Changes tried
-------------

A short script around the reference model (not kept) ran each change on 16
fills of each kind at each depth (8 sparse, 4 mixed), seeded apart from
``make model-port-fills``. The debt count of these changes is a second long
count per arbiter, +7 for a refused grant and -1 for an accepted one, floored
at 0, whose level is its bit length above 8 (or 6, 10, 12), so the picker sees
it on a scale of doubling. Worst output, fills below 85% in parentheses:

===================================================================  =====================  =====================  ==================
Change                                                               c + 1 (4, 8, 16)       1, 64, 65 (4, 8, 16)   sparse (4, 8, 16)
===================================================================  =====================  =====================  ==================
none (1.8)                                                           84.74, 85.91, 82.51    84.07, 86.54, 83.10    83.39, 83.68, 87.08
newer hold taken by a free output two debt levels up, base 8         84.55, 84.61, 84.16    85.72, 86.88, 83.92    --
the same one level up, base 6                                        82.33, 82.05, 80.01    82.77, 82.13, 82.07    87.18, 87.16, 86.35
free outputs ordered by debt level in every tier                     80.90, 81.83, 80.71    85.42, 83.95, 83.01    --
the same in the tiers of free grants without ``last`` only           80.88, 79.35, 79.93    81.14, 84.45, 80.24    --
free short grants with ``behind`` first in their tier                86.49, 85.62, 84.18    83.85, 86.32, 83.08    85.13, 85.69, 85.81
the same with the takeover of the second row, count to 2^24          85.84, 85.24, 82.85    85.18, 84.50, 85.19    --
and only by an output whose short count is full (``debt_64``)        85.29, 86.05, 85.41    86.09, 84.51, 85.51    86.08, 86.70, 85.16
``debt_64`` with the debt count +6 for a refusal                     85.62, 86.23, 84.64    84.89, 83.33, 83.53    --
free short first, victim the hold with more credit left (a)          85.08, 83.69, 84.21    85.29, 85.97, 81.77    --
``debt_64`` with signed counts taken relative to the lowest          84.85, 84.21, 80.52    82.21, 81.42, 80.99    --
===================================================================  =====================  =====================  ==================

(a) Two levels up with the count to 2^20, and the victim chosen by the credit
left, which no picker can see.

Ordering free outputs by debt level in every tier also lowered quanta of 1 to
82.85%, 84.07% and 82.05%. ``debt_64`` gave 84.49%, 82.72% and 85.14% with
quanta drawn from 1, 64 and 4095. In two of those fills at depth 16, a
takeover two levels up of base 10 with the count to 2^20 left 79.64% and
83.74%. With the count to 2^24 and the hold of the lower level giving way it
gave 87.96% and 86.65%, but that rule left quanta by class at 82.52% and
quanta of 1, 64 and 65 at 84.47% at depth 16. ``debt_64`` is kept in the model
as the last candidate, and
``make model-port-fills`` gives it:

==========  ===============  ===============  ===============
Quanta      Depth 4          Depth 8          Depth 16
==========  ===============  ===============  ===============
1           86.71% (0)       **84.84%** (1)   **84.70%** (1)
c + 1       86.08% (0)       85.41% (0)       **83.00%** (2)
1, 64, 65   **82.73%** (1)   85.24% (0)       **84.29%** (3)
sparse      85.57% (0)       85.30% (0)       86.62% (0)
mixed       **84.03%** (1)   **81.00%** (1)   **83.58%** (2)
==========  ===============  ===============  ===============

It lifts quanta by class at depths 4 and 8 and the sparse fills, and lowers
quanta of 1, 64 and 65 at depth 4 from 85.84% to 82.73%. With quanta of 1 it
is the 1.8 picker, since no output is held.

Why no change lifted every case
-------------------------------

The mean share is 87.7% to 91.7%. Heads that met at random, one to each input
on average, would leave each output about 89.6% (a Poisson count with mean 1
exceeds 2 by 0.104 on average). The misses are in the spread between outputs
over 8 rounds. A takeover moves a wait from one output to another but
puts a whole new turn in place of one partly served, so the meeting of three
heads lasts longer. In one fill with quanta by class at depth 16, an input met
three or more grants 7,462 times (counted over inputs and cell times) with the
1.8 picker, 8,260 times with the takeover two levels up and 8,626 times with
one level up, and the mean fell from 90.69% to 89.19% and 88.70%. A strict order of free outputs by debt level
brings outputs into step, as the strict orders of the 1.8 search did, and
lowered the mean by up to 4 points. The debt count cannot tell the outputs of
one window apart where the window is short: in the worst fill of ``debt_64``
with quanta by class at depth 16 the worst output sat at debt level 3 or 4 when
refused, and so did the median output, so the worst one won no more takeovers
than the others.

Not run
-------

The RTL was run with quanta by class alone. ``debt_64`` was not written in
RTL. Mixed quanta were run on 6 fills per depth and the sparse fills on 14.
The changes tried were judged on 16 fills of each kind, ``debt_64`` also on 48
in ``make model-port-fills``.
