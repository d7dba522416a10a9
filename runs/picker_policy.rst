Accept picker policy
====================

The reference model (``model/reference.py``) was run before the picker was
trusted, with every queue backlogged and lists filled in one order (output
varying fastest) and in random orders, with quanta of 1, 64 and 4095 alone and
mixed at random per queue. The first policy held an output for its whole turn
and gave last-cell and first grants priority over held ones.

It met 85% with equal quanta but not with mixed ones: the worst output carried
a grant in 77.1% to 82.1% of cell times (seeds 1 to 3), with a mean of 83.5% to
85.7%. The loss is head-of-line blocking. A short turn whose head lies on an
input that already holds two long turns waits for one of them to end.

Four cheaper changes were tried in the model and dropped:

=====================================  ============================================
Policy                                 Result
=====================================  ============================================
one hold slot                          random q64 worst output 82.9%
hold dropped after a bounded run       R1 returns: 13% to 35% for same-order lists
refused head yielded to the tail       class share error 19% to 37% over 8 rounds
short bit with one tier                R1 returns: 61.9% for same-order q64
=====================================  ============================================

The tiered policy passes every case. Each grant carries a short bit (the
head's credit is 64 or less), and the picker accepts fresh last or first
grants, then held short grants, then fresh short grants, then the other held
outputs, then other fresh grants. Held short grants come before fresh ones,
which keeps the in-step clumping of R1 away.

===============================  ==================  ==================
Case (worst output, 8 rounds)    First policy        Tiered policy
===============================  ==================  ==================
random order, mixed quanta       77.8% to 81.3%      87.4% to 88.9%
same order, mixed quanta         77.9% to 81.8%      88.3% to 89.4%
same order, quantum 64 (R1)      100%                100%
case 3, random order             87.7% to 90.1%      85.9% to 90.8%
===============================  ==================  ==================

Class share error was 0.000% in every run, measured over whole list rounds.
An oracle picker that serves the two smallest remaining credits at each input
reached 88.0% to 88.4%, so the target has about three points of margin and no
cheap picker does much better. The RTL change cost one picker 572 cells (1,017
to 1,589) and took its shortest period from 570 to 510 ps. A quantum between
65 and a few hundred gets no help from the short bit, and only 1, 64 and 4095
were measured.
