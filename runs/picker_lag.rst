Accept picker with loss counts (release 1.8)
============================================

Release 1.7 left the worst output at 84.42% of cell times with the lists filled
in random orders (``throughput_fills.rst``). With quantum 1 every picker is a
plain round robin of two, the lists keep their order from round to round, and
the meetings of three or more heads fall on the same few outputs. With quanta
that straddle the short threshold (1, 64 and 65), a head with credit 65 is the
lowest tier and waits behind every short turn that reaches its input, and a
third long turn waits for a hold. Release 1.8 keeps every rule of the
requirements and changes only the Accept picker section of the specification
and the arbiters' flags.

Search in the reference model
-----------------------------

The candidates were run with a short script around ``model/reference.py``
(not kept) on the fills of ``make model-throughput``, 40 fills of ``fills_q1``
and ``fills_straddle`` and 12 of ``fills_case3`` and ``fills_mixed``, each
judged over 8 whole list rounds of every output. Worst output over all fills,
in order of trial:

=====================================================================  ========  ==========  =======  =======
Picker                                                                 q1        straddle    case3    mixed
=====================================================================  ========  ==========  =======  =======
1.7 (``tier_64``)                                                      80.95     80.54       86.47    82.44
loss count (+7 refused, -1 accepted, behind from 32) above every tier  85.83     68.26       --       --
the same with held outputs first within it                             85.83     78.10       --       --
behind first within each tier                                          85.83     78.10       --       --
behind tiers for free outputs only, behind long grants above free      86.41     83.45       --       --
short ones (count to 127, behind from 64)
the same with an LFSR pointer                                          86.56     85.84       71.97    --
behind long grants only into slots that no hold claims                 86.56     82.05       --       --
plus the newer hold taken over by a starved output (long count to      86.56     86.15       86.00    --
16,383, starved from 8,192)
pointer stepped by 5 or by 7 in place of the LFSR                      85.26,    85.93,      --       --
                                                                       85.40     85.68
first grants in one tier with the behind last grants                   86.20     86.15       85.39    78.88
first grants alone in the top tier, count to 63, behind from 32        86.20     85.93       --       83.14
the same, takeover only from a short hold                              86.20     85.93       87.65    76.12
the same, no takeover                                                  86.20     --          --       82.53
the same, takeover a cell time after the starved output is found       86.20     85.60       84.90    82.32
the same, takeover at the end of the cell time's hold update           86.20     85.85       86.98    74.69
the same, takeover unless the newer hold is starved (1.8)              86.20     85.94       86.14    83.01
=====================================================================  ========  ==========  =======  =======

Priority that displaced a hold lowered the mean, since a long meeting of
three turns then lasted until the slowest of them ended (mean 86.6% against
89.5% in ``straddle``). Behind long grants placed above held long turns broke
``case3``, where they cut into turns of 4095 cells. A takeover of the hold
by an output that was behind for a few dozen cell times moved the loss back
and forth. A second, slow count, which only an output losing far more than
its share for thousands of cell times reaches, kept the takeover rare and
lifted ``straddle`` above 85%. Putting first grants with the behind last
grants in one tier raised the model's ``case4_contention`` latency from 29 to
105 cycles, so first grants got a tier of their own (6 to 9 cycles).

Fills with mixed quanta
-----------------------

No picker of the search reached 85% in ``fills_mixed``, where each queue's
quantum is drawn from 1, 64 and 4095, and the first 1.8 picker gave 74.69%
there, below the 82.44% of 1.7. In its worst fill the worst output was
refused in 660,615 cell times, 89% of them as a free long grant at an input
holding two turns while it was ``starved`` itself. The takeover was then
barred because one of the two holds was ``starved`` as well: with quanta of
4095 one wait behind two held turns brings an output to 8,192, so most outputs
are ``starved`` much of the time. The same output lost its hold to a takeover
108 times. Barring the takeover only when the newer hold, the one it would
take, is ``starved`` keeps a ``starved`` older hold and lets the waiting output
in beside it.

A second search ran the variants below on the same fills of ``fills_mixed``
(12 fills, seed 1) under PyPy, which gives the same figures as CPython in a
third of the time. Two of them use what no picker can see: the credit left in
each head (``oracle``, which accepts the two shortest turns at every input and
holds nothing) and exact refusal totals per output.

====================================================================  ==========  ======================
Picker                                                                Worst       Fills below 85%
====================================================================  ==========  ======================
first 1.8 (long count to 16,383, starved from 8,192)                  74.69       5
the same, long count to 65,535, starved from 32,768                   82.72       3
the same, long count to 262,143, starved from 131,072                 81.33       4
the same, long count to 1,048,575, starved from 524,288               82.56       4
no takeover                                                           82.53       4
takeover unless the newer hold is starved (1.8)                       83.01       3
the same with the long count to 65,535                                81.01       3
exact totals: the hold with the fewest refusals gives way to a        75.19,      6, 5, 5
waiting output with 1,024, 4,096 or 16,384 more                       76.36,
                                                                      77.97
exact totals: freed slots go to the waiting output with the most      81.51       2
refusals, with the takeover of 1.8
``oracle``                                                            82.10       6
plain round robin without holds (``rotate``)                          72.51       12
====================================================================  ==========  ======================

With 12 other fills (seed 2) the final rule gives 82.01% with 4 fills below
85%, against 79.07% with 2 below for the first 1.8 rule. Taking a hold from a
turn that has run for a while and giving it to a fresh turn of 4095 cells
keeps the input busy longer, so the mean falls and the takeovers by exact
totals do worse than none. Sharing an input between three long turns without
holds does worse still. Even the picker that knows every credit leaves its
worst output at 82.10%. In these fills some inputs hold more long queues than
others, and the outputs whose long turns fall on them wait there in every
round. The final rule raises the worst output from 74.69% to 83.01% and costs
0.84 points in ``fills_case3``, which stays above 85%. ``make
model-throughput`` still fails on ``fills_mixed``, and the miss is listed in
``signoff/pending``.

RTL
---

The change is ``eco/eco5/rtl.patch`` on the 1.7 copy. The first version took
one search from the pointer per tier and grew synthesis from 15,760 to
18,113 um², which the 1.0 outline could not hold (64.5% placed against the
floorplan check's 62%). The picker now makes two searches, on the first tier
with a grant and on the next one, which gave 16,533 um² and 58.3%. The hold
update then missed at 850 MHz after routing (-3.35 ps on ``newer_q``, and
-70.5 ps at 1 GHz, through the takeover search, the tiers and both slots), so
the holds, the newer hold and the LFSR moved to the end of p2, from the first
slot and the holds registered at the end of p1. The arbiters keep their grant
and loss flags until p0, so nothing else changed. A compare of the RTL picker
against the model's over 40,000 random cell times gave no difference. It was
made with the first takeover rule and not repeated for the final one, which the
unit bench's model checks.

=========================================  ===========  ===========  ==========  ==============
Synthesis (850 MHz)                        1.7          first 1.8    1.8         final takeover
=========================================  ===========  ===========  ==========  ==============
cells                                      91,000       114,072      95,306      95,043
area with macros                           15,760 um²   18,113 um²   16,457 um²  16,446 um²
placed utilization (floorplan check)       --           64.5%        58.3%       58.1%
=========================================  ===========  ===========  ==========  ==============

After routing the 850 MHz level has +66.8 ps of setup in the flow's view, on an
arbiter path. The 1 GHz grade misses by 28.8 ps on the accept path: the grant
of output 15 crosses the die to the picker of input 3 (236 ps of wire and
buffers), and the eight tiers, the two searches and the slot choice take
624 ps after it, about 100 ps more than the picker of 1.7. The registers that
launch that path are now clocked 50 ps early in the grade
(``eco5_grade_clock.rst``).

Top-level bench
---------------

The testbench's workload (simulator of the flow, clk at 1.176 ns) gives
``output_grant_pct_min`` 86.41 on the RTL of the first takeover rule, against
80.13 on 1.7 with that simulator (not run again on the final rule, for which
sign-off's bench gives 86.85 as before), and every run but ``+test=picker`` passes. The picker run
fails on its first contested cell, as the bench checks the 1.7 rule
(``input 0 accepted outputs 0120 at edge 7445, its picker should take 0024``).
``+test=latency`` gives 9 cycles at the first grant and 12 with one refused
cell time (11 on 1.7): which of three meeting first grants is refused now
follows the LFSR pointer, and the bound of 16 is unchanged.

Unit benches
------------

``eco/eco5/bench.patch`` gives the picker bench a model of the specification's
rule, written from the specification, and the arbiter bench its own loss
counts. On the 1.8 RTL both pass. Hand mutations of the new lines (takeover
before the hold rules, LFSR stepped in p1, a count that wraps, behind from the
wrong bit, first grants sharing a tier) each fail them. The case of a
``starved`` older hold beside a newer one that is not, added with the final
takeover rule, fails on the RTL of the earlier rule (``takeover of the newer
hold beside a starved older hold: input 0 accept 0028 expected 0048``), and
the bench's random cell times then differ from its model in other cell times
as well.
