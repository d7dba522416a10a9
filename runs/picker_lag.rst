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
the same, takeover at the end of the cell time's hold update (1.8)     86.20     85.85       86.98    74.69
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

No picker of the search reached 85% in ``fills_mixed``, where each queue's
quantum is drawn from 1, 64 and 4095. There the loss comes from outputs that
wait behind two held turns of 4095 cells, and a takeover only moves that wait
to the output whose hold was taken. ``make model-throughput`` fails on this
case, and the miss is listed in ``signoff/pending``.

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
against the model's over 40,000 random cell times gave no difference.

=========================================  ===========  ===========  ==========
Synthesis (850 MHz)                        1.7          first 1.8    1.8
=========================================  ===========  ===========  ==========
cells                                      91,000       114,072      95,306
area with macros                           15,760 um²   18,113 um²   16,457 um²
placed utilization (floorplan check)       --           64.5%        58.3%
=========================================  ===========  ===========  ==========

After routing the 850 MHz level has +66.8 ps of setup in the flow's view, on an
arbiter path. The 1 GHz grade misses by 28.8 ps on the accept path: the grant
of output 15 crosses the die to the picker of input 3 (236 ps of wire and
buffers), and the eight tiers, the two searches and the slot choice take
624 ps after it, about 100 ps more than the picker of 1.7.

Top-level bench
---------------

The testbench's workload (simulator of the flow, clk at 1.176 ns) gives
``output_grant_pct_min`` 86.41 on the final RTL, against 80.13 on 1.7 with
that simulator, and every run but ``+test=picker`` passes. The picker run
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
wrong bit, first grants sharing a tier) each fail them.
