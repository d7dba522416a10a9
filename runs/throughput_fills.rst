Throughput with lists filled in random orders
=============================================

The testbench's workload now fills the lists the way input-port blocks with
their own timing would. Every block announces its 128 queues in a random
order, or output by output, and waits 0 to 8 cycles at random before about
half of its messages, so each list takes its inputs in a random order. After
the first, long measurement it makes six more fills after a ``clk`` reset and
judges each over its first 8 whole list rounds. ``FIGURE
output_grant_pct_min`` is the smallest of the long-run share and the worst
share of any output over any 8 whole rounds. Sign-off's bench run
(``signoff run ... --only bench``) gave these figures, and the workload run
fails on every RTL of the project:

======================  ======================  =====================  =================
Level                   RTL                     Long-run worst output  Figure (8 rounds)
======================  ======================  =====================  =================
``lerici_sch``          1.0                     89.90%                 82.05%
``lerici_sch_1ghz``     1.2, clk at 0.994 ns    89.30%                 84.28%
``lerici_sch_compact``  1.4                     89.21%                 84.42%
======================  ======================  =====================  =================

The earlier figures (90.16% from the bench, 87% to 89% and 88.1% from the
model) came from lists that every block filled back to back, so that each list
took its inputs in the crossbar's round-robin order, and from model runs whose
quanta never straddled the short threshold of 64.

Reference model
---------------

The model now makes its fills as the testbench does (``fills_*`` cases,
``--fills N``, staging FIFOs of 4 entries as in the RTL, 2,000 cycles of
warm-up, then 8 whole list rounds of every output). With the specified picker
(``--policy tier_64``) the shortfall shows in every quanta set but the one
with class 0 at 4095:

====================  ======  ===========  ==========  ============
Case                  Fills   Worst        Mean        Fills < 85%
====================  ======  ===========  ==========  ============
``fills_q1``          40      80.94%       89.55%      10
``fills_straddle``    40      80.54%       89.49%      4
``fills_case3``       12      86.47%       92.23%      0
``fills_mixed``       12      82.44%       89.58%      3
====================  ======  ===========  ==========  ============

``straddle`` gives classes 0, 3 and 6 quantum 1, classes 1, 4 and 7 quantum 64
and classes 2 and 5 quantum 65. ``case3`` is class 0 at 4095 and the others
at 1, and ``mixed`` draws each queue's quantum from 1, 64 and 4095.

Cause
-----

With quantum 1 every grant has ``last`` set, so every grant is in tier 1 and
each picker is a plain round robin that accepts two grants. An output whose
head meets two or more other heads at one input can lose the cell time. If
the 16 heads sat on independent random inputs, an input would see three or
more of them in 7.4% of cell times, and 9.2% of the outputs' cell times would
be lost, so the mean share cannot be much above 90.8%. The model's mean is
89.5%, and a short script around it (not kept) counted three or more heads at
one input in 7.4% of the input cell times of one fill, which is what random
heads give. So the loss itself is that of random meetings.

What sinks the worst output is that the loss is shared out unevenly. A
refused head is granted again unchanged, and the lists keep their order from
round to round, so the same meetings come back and fall on the same outputs.
In one fill the refusals per output over 4,096 cell times ranged from 249 to
493. Lists filled in the crossbar's round-robin order are rotations of one
another, their heads never meet, and they stay at 100% with long quanta,
which is why the earlier workload could not show the loss.

Attempts
--------

Each change keeps the rules of the requirements (an arbiter grants the head of
its list, an input accepts at most two grants, a refused grant costs no
credit) and was run on the same fills (``--policy POLICY``, the case's fills
as above):

=============================  ===========  ================  ===========  ===========  ================
Policy                         ``q1``       ``straddle``      ``case3``    ``mixed``    Class share error
=============================  ===========  ================  ===========  ===========  ================
``tier_64`` (specified)        80.94%       80.54%            86.47%       82.44%       0.000%
``refused_64``                 82.11%       82.44%            87.07%       83.38%       0.000%
``random_64``                  85.26%       83.94%            86.49%       not run      0.000%
``behind_64``                  83.86%       74.67%            84.76%       not run      0.000%
``swap_64``                    79.37%       86.46%            not run      not run      2.08%
=============================  ===========  ================  ===========  ===========  ================

* ``refused_64`` stops the pointer at the first refused output, so that a
  refused head comes first in its tier in the next cell time. The refusals
  were not the same outputs twice in a row to begin with (most refusals come
  singly), so it changes little.
* ``random_64`` sets the pointer from a 16-bit LFSR per input in every cell
  time with a grant. It spreads the loss at quantum 1 so that no fill of 40
  falls below 85%, but six fills with quanta that straddle 64 do, since there
  the loss comes from a third long turn that waits for a hold.
* ``behind_64`` gives priority within each tier to an output refused within
  its last 9 accepted grants. The priority moves the loss to other outputs,
  and with straddling quanta it lets short heads go ahead of held long turns
  more often, down to 74.67%.
* ``swap_64`` links a refused head behind the queue after it, so the output
  moves on and the refused queue keeps its turn in the round. With long turns
  that lifts the worst output to 86.46%, but a queue refused again and again
  slides back through the round, so class shares drift by 2.08% over 8 whole
  rounds, and at quantum 1 it does no better than the specified picker.

None of them reaches 85% in every case. The testbench also checks each accept
against the specified picker and every 128 turns that the list has kept its
order, so every one of these changes would fail its checks as well. The miss
is therefore listed for every level in ``signoff/pending`` with the level's
figure, and no level is signed off.

Not run: the ``mixed`` case of ``random_64``, ``behind_64`` and ``swap_64``,
and ``case3`` of ``swap_64`` (about 20 minutes a case without the model's
skipping ahead), and 8 whole rounds of lists with class 0 at 4095 filled in
one order after their first entries (about 2 million cycles). No attempt was
built in RTL.
