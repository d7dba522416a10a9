Reset copy ECO of release 1.4
=============================

Release 1.4 holds ``reg_ack`` back while the ``clk`` domain is in reset
(Lerici-SCH specification, Acknowledge held back during a clk reset; design
review, V3, J1 to J4 and K1 to K12) in both delivered grades, with one RTL
patch made as a third functional ECO twice: on the routed 1.2 database (level
``lerici_sch_eco3``, folder ``build/eco3``) and on the routed 1 GHz grade of
release 1.3 (level ``lerici_sch_1ghz_eco3``, folder ``build/1ghz_eco3``). The
change is ``eco/eco3/rtl.patch`` and ``eco/eco3/bench.patch``, which make
applies after the patches of ``eco/eco1/`` and ``eco/eco2/`` to a copy of the
1.0 sources in each folder. The stage is the one of releases 1.1 and 1.2
(``flow/functional_eco.mk``). ``ECO3_BASE`` and ``ECO3_LEVEL_DIR`` choose the
start database and the folder, and ``GRADE=1ghz`` gives the grade's
constraints, libraries and settings, so that ``make eco3`` and ``make
1ghz-eco3`` run the same rules. Releases 1.0 to 1.3 keep their sources,
benches and configurations. The changes to the shared rules (the copy always
starts from ``rtl/files.f``, the shift view takes the grade's constraints, the
GDS and pictures follow stamps) leave the commands of those levels as they
were.

The edits
---------

``scripts/eco3_edits.py`` writes the same 14 cells on both netlists:

* the copy ``u_clk_reset_copy``: two ``DFFASRHQNx1`` flops on the ``reg_clk``
  leaf of ``ack_q``, an inverter between them, an inverter for its output,
  and a ``TIEHIx1`` for their data, set and the set of ``done_fresh_q``. Their
  clear comes from a buffer of its own on the net of the ``rst_n`` input
  buffer, so that the clk-side reset tree keeps its loads;
* ``done_fresh_q``, a ``DFFASRHQNx1`` cleared by the copy, with an inverter and
  an ``OR2`` (``done_fresh_q | ~done_sync``) for its next state;
* ``finish_q``, an ``SDFHx1`` on the clock and scan enable of ``ack_q`` and
  after it in its chain (chain 8 of ``reg_clk``), loaded by an ``AND4`` of the
  1.2 finish, ``done_fresh_q``, ``~finish_q`` and ``~reg_reset``, and an
  inverter for its output;
* the new next state of the request level, an ``AND3`` and an ``AO21``: the
  old next state while the level is low, and ``~reg_reset & ~finish_q`` while
  it is high.

The 1.2 finish, ``request_level_q & done_sync``, is found by its function of
the two registers (``_018177_`` on 1.2, ``_026993_`` on the grade, a NOR2 of
their outputs in both). Its two loads, the acknowledge's next state and the
buffer in front of the 16 ``reg_rdata`` multiplexers, are moved to
``finish_q``. The request level kept its own copy of the finish in both
netlists, the low of ``done_sync`` in its next-state gate, which is why it
gets new gates. The first edits gave the request level ``~finish_q & (old |
level & ~reset)``; sign-off's ``equiv`` found ``request_level_q`` different
from the resynthesized RTL in a state that the handshake never reaches
(``finish_q`` high with the level low, where the RTL lets a start win). The
form above gives the RTL's priority and passed. Sign-off's ``equiv`` then
proved both ECO netlists equal to their resynthesized patched RTL, and
``frozen`` found ports, pins, pin order, outline and placement unchanged
against each base.

The stage
---------

On 8 threads the edits were placed and routed in 6 s and repaired in 12 to
15 s on each base. The flow's timer gave the new clear of ``done_fresh_q``
+10.1 ps of removal at the fast corner (+8.7 ps in the grade), under the
15 ps floor of the ECO, so the repair put two hold buffers on the copy's
output, its only new net with a miss::

    eco3: 1 registers chained after u_register_port.ack_q$_DFFE_PP_
    eco3: 14 cells added
    eco3: 24 nets rerouted
    eco3: 0 router violations
    eco3: setup 4.370263671875e-11, hold 1.0106788635253907e-11, slew 0, capacitance 0
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco3: 26 nets rerouted
    eco3: 0 router violations

The setup figure is that of the 1.2 block, unchanged; the grade's is
+56.7 ps. The new cells sit beside ``ack_q`` at x = 53.6 to 55.0 um, y = 3.0 to
5.4 um (in the grade at x = 46.0 to 47.5 um, y = 5.1 to 7.0 um), in the south
band below the register strips of SRAM columns 0 and 1, and the ``rst_n``
buffer beside the input buffer at x = 74.1 um, y = 1.1 um. No new cell or
wire is in the sensor's halo or keep-out.

.. image:: eco3_cells.png
   :alt: the new cells of release 1.4 beside the register port in the south band, with the rst_n buffer to the right

The picture shows the south band from x = 44 to 80 um and y = 0 to 14 um of
the 850 MHz level, the new flops wider than the gates. The grade's picture is
``runs/grade_1ghz_eco3_cells.png``.

The assertion of the copy
-------------------------

The timer does not time through clear arcs unless told, so sign-off bounds
``rst_n`` to the copy's clear pins only (+834.6 ps of the 1,176 ps bound at
SS, +645.0 ps of 1,000 ps in the grade). ``make reset-assertion-check``
(``flow/reset_assertion.tcl``, ``scripts/check_reset_assertion.py``) times the
rest with the clear arcs on, on the routed database with sign-off's
extraction rules::

    u_register_port.done_fresh_q$_DFFE_PN0P_   arrival   596.6 ps  required  1173.7 ps  slack   577.1 ps
    u_register_port.finish_q$_SDFF_PP0_        arrival   590.6 ps  required  1157.1 ps  slack   566.6 ps
    u_clk_reset_copy.stage1$_DFF_PN0_          arrival   362.9 ps  required  1197.5 ps  slack   834.6 ps
    u_clk_reset_copy.stage2$_DFF_PN0_          arrival   362.9 ps  required  1197.5 ps  slack   834.6 ps
    reset assertion: pass, the copy reaches the data input of u_register_port.finish_q$_SDFF_PP0_ alone, within 1176 ps

In the grade ``finish_q`` is reached at 600.4 ps against 982.7 ps. The only
other data input that the copy reaches is ``done_fresh_q``'s own, through its
own clear, which the copy holds. The check fails on the 1.2 database, which
has no copy, and with a bound of 400 ps (``make reset-assertion-check-fails``).
With the clear arcs on, the same timer also reads the path from ``rst_n``
through ``u_reset_sync`` to the ``req_ready`` gating at about 902 ps against
the output's 576 ps: that path is untimed in sign-off in every release, and
the specification now states its figure.

Testbench and mutants
---------------------

The bench of 1.4 passes its twelve runs in sign-off at 1.176 ns (19.6 s in
all) and at exactly 1.0 ns (17.8 s), with ``FIGURE reg_ack_in_clk_reset 0`` at
both. Its ``rst_n`` sweep across the finishing edge gave 8 accesses
acknowledged within the bound and 14 after the initialization at the first
offsets; the offsets of 2.5 and 5 ns before the edge were added after the
mutant run below showed that a clear taken on the edge instead of at once
passed the bench. ``make register-ack-reset-case`` runs the ``clk`` reset cases
of this bench on the 1.0, 1.1 and 1.2 sources: ``FIGURE reg_ack_in_clk_reset
11`` on each at 1.176 ns, 12 at 1.0 ns.

``make eco3-mutants`` runs 49 mutants of the lines that the RTL patch adds
(``tests/cases/eco3_mutants.txt``) against the register port's unit bench at
both periods and the top bench's ``reset_reg`` and ``registers`` runs::

    mutants: 49, killed 41, survived 0, listed as equivalent 1, listed misses of the top bench 7, without a verdict 0

The unit bench kills all but the one listed as equivalent (``done_fresh_q``
set without a low of ``done_sync``, which only a late capture in
``u_done_sync`` would show). Seven survive the top bench: ``done_fresh_q`` set
on a high ``done_sync``, ``host_finish`` without ``~finish_q``, ``finish_q``
without its reset, the request level falling on ``host_finish``, and three
changes of when ``reg_rdata`` loads. Each moves ``reg_ack`` or the request
level by one ``reg_clk`` edge, or ``reg_rdata`` while ``reg_ack`` is low,
which the top bench does not check edge by edge, and the unit bench does. Each
is marked in the case file as a listed miss of the top bench, with its reason,
and the README lists them as a gap of that bench. The run fails on a survivor
that is not listed, and on a listed miss that the top bench kills.

Record runs
-----------

``signoff run signoff/lerici_sch_eco3.toml --record`` and, from a clean
checkout of the same commit on the same build folder, ``signoff run
signoff/lerici_sch_1ghz_eco3.toml --record`` judged both levels side by side
in 26 minutes (commit cb46019 holds their rows). A first attempt, made while
the CI run of the same commit shared the machine, was ended by the kernel when
memory ran out; two sign-off runs with their simulator builds take about
60 GB, and the repeat ran with swap space added and nothing else running::

    PASS  bench        16 of 16 items passed, 423 s
    PASS  crossings    6 of 6 items passed, 518 s
    PASS  frozen       5 of 5 items passed, 535 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  slack        48 of 48 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 1185 s
    PASS  equiv        6 of 6 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1440 s
    PASS  rtl          7 of 7 items passed, 1468 s
    PASS  ir           3 of 3 items passed, 1534 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lerici_sch_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's level ended ``SIGNOFF PASS lerici_sch_1ghz_eco3: 29 passed`` with
the same checks. The goals hold ``bench_reg_ack_in_clk_reset 0 (at most 0)``,
``cells_added 16 (at most 30)`` and ``nets_rerouted 27 (at most 60)`` at
850 MHz, and 16 and 26 in the grade. The frozen items show no change of
ports, pins, pin order, outline or placement against each base. In sign-off's
own mutant draw the ``output_arbiter.sv:619`` mutant is caught by
``+test=ecc`` at both grades, and the only survivor is the ``state_q[1]``
mutant of ``register_port.sv`` (line 221 in 1.4), which ``make mutant-proof``
shows equivalent on the 1.2 register port. No line of the 1.4 patch was
drawn. The tables of both levels against their bases are in
``runs/release_1_4.rst``.
