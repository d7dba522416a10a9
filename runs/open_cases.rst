Open cases on the frozen 1.0 design
===================================

The review of the pass of a leaving head left four cases without a test
(design review, T2, T5, T8 and T11), and the arbiter's ``remove_alone``
branch was never reached. They were added to the 1.0 testbench on the 1.0
RTL, inside existing runs, since the bench already has the twelve runs that
sign-off allows.

Cases and outcomes
------------------

=======================================  =======================  =============================================
Case                                     Run                      Outcome on 1.0
=======================================  =======================  =============================================
single credit error in a follower        ``+test=ecc``            passed, no idle cell, corrected +1
double credit error in a follower        ``+test=ecc``            not passed, one idle cell, uncorrectable +1
single link error in a follower          ``+test=ecc``            passed, corrected +1, address 0x80 + F
double link error in a follower          ``+test=ecc``            not passed, list rebuilt, uncorrectable +1
emptying in p1 with a grant in flight    ``+test=small_lists``    grant charged, no park, turn of 3 or 2
SRAM read enables of the workload        ``make read-enables``    1.0000 per turn, 0.7710 per cell time
``remove_alone``                         loop model               unreachable, 4,793,796 states, no error
=======================================  =======================  =============================================

Every case passed on 1.0, so all went into the sign-off bench. The read
enables are counted beside the bench by a module bound to the sixteen SRAMs,
since the sign-off bench may not reach inside the design. Their derivation,
0.771 reads per output and cell time at the measured grant share, is in the
Lerici-SCH specification, SRAM read enables. ``remove_alone`` cannot be
reached with every bit clear, because a lone ``LEAVING`` head leaves the list
without a ``LISTED`` queue and the emptying takes priority on the same edge;
the loop model checks this at its size and fails when the emptying is
skipped.

One gap of the text showed: a follower whose link keeps a single error is
counted again by every later follower read until the link is rewritten. The
interface now says which reads count. A fault next to these cases was found
by the review of the pass-disable change: after a ``reg_rst_n`` reset during
an access that waits for a list rebuild, the next write is acknowledged and
not performed. It fails on 1.0 and 1.1, so it is not in the sign-off bench.
``make register-reset-case`` runs it (``+test=reset_reg_rebuild``,
``FIGURE reg_reset_lost_writes 2``) and ``signoff/pending`` lists it.

Record run
----------

``signoff run signoff/lerici_sch.toml --record`` ran on a clean checkout of
commit 962722a with an empty build folder and 8 threads, after ``make gds``,
and was followed by the project's own scripts::

    PASS  bench        16 of 16 items passed, 515 s
    PASS  coverage     3 of 3 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 2030 s
    SIGNOFF PASS lerici_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN PASS 10271 flops in 9 chains
    FIGURE first_grant_arbiter_cycles 7
    FIGURE sram_read_enables_per_turn 1.0000

The layout and every recorded figure equal those of release 1.0 (setup +87.0
ps at SS, hold +14.8 ps at FF, 799,553 um of wire, 66.87 mW), and
``--record`` wrote the rows of ``runs/signoff.csv`` unchanged. Coverage is
99.69% of lines and 99.08% of branches, and the mutants were caught at 100%
and 100%.
