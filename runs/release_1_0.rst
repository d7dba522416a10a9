Release 1.0
===========

The first CI run after the whole sign-off run of 276316e failed in the
floorplan check of the placed block::

    FAILED: arbiter 14 lies 46 um from its SRAM
    FAILED: chain 4 does not run from scan_in[4] to scan_out[4]
    FAILED: 172 scan flops are on no chain, such as g_output[2].u_arbiter.cfg_done$_SDFF_PP0_

Cause and fix
-------------

The placer had drawn the 256 queue-state registers of arbiter 14 (``listed``
and ``leaving``) into the west band, at x = 30 um against an SRAM at x = 105 um.
Those registers serve the message path from the west band as much as the head
check beside the SRAM, and with the larger arbiter the placer chose the west
band for one of them. The run of 276316e had the same placement, since the
floorplan check runs in CI and not in ``make signoff``. The floorplan now
makes a region 10 um wide beside the west edge of every SRAM, as tall as the
macro, and the placement stage puts that arbiter's 521 registers into it
(commit 1347478). A region takes no other cells, so the arbiter's logic is
placed around it. Every arbiter's registers then lie 7 um from their SRAM.

The two chain messages came from the check itself. Its trace of a scan link
looked through at most three buffers, and placement repair had put more on one
long link. It now looks through up to 15 (commit 97313c5). With that alone the
check reports only the arbiter 14 failure on the earlier layout.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
1347478 with an empty build folder and 8 threads, and then ``make handoff
handoff-check handoff-check-fails``. The flow stages took 5 minutes and the
sign-off command 50 minutes::

    PASS  bench        16 of 16 items passed, 483 s
    PASS  equiv        6 of 6 items passed, 555 s
    PASS  slack        42 of 42 items passed, 1649 s
    PASS  gatesim      24 of 24 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2096 s
    PASS  ir           3 of 3 items passed, 2390 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS lerici_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed::

    SS       clk       10245     282.5     301.9    19.4  g_output[0].u_arbiter.follower_quantum[10]$_DFFE_PP_/CLK
    FF       clk       10245     169.5     204.3    34.9  u_sensor/clk
    drop 0.24 mV (0.034%) at u_sensor (75.2320, 106.3520), limit 2.0%
    SCAN PASS 10271 flops in 9 chains
    RESET PASS no control output unknown in 400 cycles
    FIGURE first_grant_arbiter_cycles 7

=====================================  ==================  ==================  ==================
Figure                                 b5d4df9             276316e             1347478 (release)
=====================================  ==================  ==================  ==================
``stale_entry_idle_cells``             10                  0                   0
setup slack SS / TT / FF (ps)          +63.9 / +239.3 /    +80.6 / +270.4 /    +87.0 / +269.9 /
                                       +310.5              +329.0              +329.7
hold slack SS / TT / FF (ps)           +35.8 / +23.3 /     +32.2 / +24.1 /     +34.4 / +23.4 /
                                       +15.1               +15.5               +14.8
shift setup slack, SS                  +738.8 ps           +742.8 ps           +689.0 ps
clock latency, skew (sign-off)         268, 12.7 ps        279.6, 13.3 ps      270.7, 18.1 ps
insertion, own script, SS              284 to 301 ps       295.9 to 310.1 ps   282.5 to 301.9 ps
skew SS / TT / FF, own script          16.7 / 31.2 / 43.9  14.2 / 27.7 / 38.7  19.4 / 24.9 / 34.9
hold buffers                           4,771               2,660               1,795
placed cells                           92,825              99,758              99,518
utilization after routing              52.9%               56.3%               56.5%
wire length                            585,441 um          646,957 um          799,553 um
gcell edges above derated capacity     73                  29                  701
router violations, kit DRC             0, 0                0, 0                0, 0
static IR drop VDD                     1.88%               1.91%               1.91%
power on the workload (TT)             64.8 mW             66.5 mW             66.9 mW
SLVT share                             0.47%               1.71%               2.15%
mutants killed, all and control        100%, 95%           93.3%, 90%          100%, 100%
=====================================  ==================  ==================  ==================

Misses and what went unchecked
------------------------------

Hold at FF is +14.8 ps, 0.3 ps under both the 15 ps repair margin and the
+15.1 ps of b5d4df9. The ECO repaired hold to 15 ps in the flow's own timing,
and sign-off's extraction reads 0.3 ps less. Sign-off's limit is 0 and every
check passed, but the margin that chip-level flat timing was meant to keep
is short by that much. Raising the ECO's own margin above 15 ps would restore
it, and was not done before the release.

The register strips cost routing: the wire length grew by 24% and 701 gcell
edges ended above their derated capacity, against 29 before, with no overflow
and no router violation. The shift-mode setup slack fell to +689 ps, still
far above its limit.

The hand-off views of this run were loaded back as described in
``doc/integration.rst``, which gives their figures. The SPEF is one extraction
used at every corner. No bench injects an error into a follower's word.

Release commit
--------------

Commit 1347478 does not pass as it stands. A plain ``make signoff`` of it on a
clean checkout reproduces every figure of the release run, and ``record``
fails on ``wire_length_um: 7.9955e+05, recorded as 6.4696e+05``, because
``runs/signoff.csv`` of that commit still holds the figures of 276316e. The
release run's figures were committed afterwards, in 15c2a57, which changes
only documents, pictures and recorded figures. Release 1.0 is therefore
commit 15c2a57.

``make signoff`` without ``--record`` ran on a clean checkout of 15c2a57 with
an empty build folder and 8 threads. It rebuilt the same layout and ended::

    PASS  record       22 of 22 items passed, 0 s
    figures: bench_output_grant_pct_min=89.88 bench_class_share_error_pct=0 bench_cycles=51170 ...
    SIGNOFF PASS lerici_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS was +87.04 ps, hold at FF +14.775 ps, the wire length 799,553 um
and the power 66.87 mW, as in the release run. The project's own scripts
passed with the same figures (insertion 282.5 to 301.9 ps at SS, VDDA drop
0.034%, ``SCAN PASS 10271 flops in 9 chains``, ``RESET PASS``,
``FIGURE first_grant_arbiter_cycles 7``).

A release is from now on recorded with ``--record`` first, its figures are
committed, and the release commit is the one that holds them, confirmed by a
plain run of that commit.
