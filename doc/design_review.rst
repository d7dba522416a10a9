Lerici-SCH design review
========================

The plan was reviewed before design work against the Lerici-SCH requirements, by
working concrete cases through it and recomputing its budgets. Rows R1 to R11
are the faults of the first review, rows S1 to S6 the cases of the second
review of the arbiter loop and the pickers, rows T1 to T11 the findings of
the review of the pass of a leaving head and the emptying with parked queues,
which was made from the requirements and the changed sections of the
specification alone, and rows U1 to U14 the findings of the review of the
pass-disable change of release 1.1, made from the requirements and the changed
sections of the specification and interface alone. Rows F1 and F2 are the
findings of the review of the plan for release 1.2 (the register write lost
after a ``reg_rst_n`` reset), and rows V1 to V11 those of the review of the
sections that specify it, made from the requirements and the changed sections
alone. Rows G1 to G5 are the findings of the review of the plan for the 1 GHz
grade of release 1.3 (Review of the 1 GHz grade, below), and rows H1 to H9
those of the read of the sections that specify it. Every fix is part of
the Lerici-SCH specification or interface. No requirement was eased. The
first-grant limit of 12 cycles is held on the arbiter's own grant (S4). The
grant accepted on the grant link is later by 4 cycles for each cell time in
which its input accepts two other grants, because an input takes only two
grants per cell time. Testbench runs
are named by their ``+test`` argument and the case in a few words, unit bench
cases by what they do, make targets by name, Murphi counterexample traces by
their file in ``tests/cases/`` and reference model runs by their case
(Lerici-SCH specification, Models). The cases added for release 1.1 belong to
the same runs and unit benches, on the sources of release 1.1
(``make eco1-sources``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Every input announces its 128 queues with the output varying fastest, so
       all 16 lists hold the same order and all heads meet on input 0. A pointer
       that moves one past every accept takes each output once in 8 cells, the
       credits run out together, and the outputs move on together. Each output
       carries a grant in 2 cell times of 16 (12.5%).
     - high
     - A picker holds an accepted output until a grant with the last-cell bit,
       so pairs leave an input one turn apart. Since release 1.8 the pointer
       comes from an LFSR.
     - * reference model cases ``fill_output_fastest_*`` and ``fill_random_*``
         with quanta 1, 64, 4095 and mixed, run before the picker RTL and again
         for the tiered picker over 8 rounds
       * ``+test=workload`` (``output_grant_pct_min``)
   * - R2
     - With quantum 1, output 7 grants eight one-cell queues that all become
       ``LEAVING``. A new message is appended behind eight stale entries, each
       removed in its own cell time, and is granted 32 cycles after entry
       instead of 12.
     - high
     - When no queue of an arbiter is ``LISTED``, its list is emptied in one
       cycle. Queues keep their remaining credit on leaving, so no refill is
       needed then.
     - ``+test=latency``, whose first part sends a message to each of outputs
       7 to 9 just after ten one-cell queues of that output have drained
   * - R3
     - All 16 links send to output 5, and link 3 then takes a message for idle
       output 7 into its second entry. Seen only at the link head, it reaches
       output 7 about 16 cycles late and is granted 21 to 24 cycles after
       entry.
     - high
     - The crossbar may take the younger entry when the two entries address
       different outputs. The limit applies to a message that reaches an empty
       list having entered while no other message for its output was in the
       block, and the budget is 10 cycles.
     - * ``+test=latency`` with the congested output on the same link
       * ``+test=burst``
       * the latency check on every qualifying message in every run
   * - R4
     - Queue H heads output 2 with quantum 8 and credit 5. A host write of
       quantum 2 lands after the loop's credit write, the next read has already
       returned the old word, and the loop's next write stores credit 3 with
       quantum 8 over the new quantum.
     - high
     - The head word is held in registers for the cell time, and a register
       write to the head updates them, so the loop's own write carries the new
       quantum.
     - * ``+test=registers``, writing the head's quantum while it is granted
         every cell and checking the read-back and the turn lengths
       * ``arbiter_loop_r4.trace``
   * - R5
     - List [5, 9] after initialization. 5 moves to the tail and 9 becomes head.
       If the tail link 9.next = 5 is written after the read of 9, 9 later moves
       with next = 0, an ``IDLE`` queue becomes head and queue 5 is lost.
     - medium
     - Write slots are assigned (credit at the end of p3, the tail link of a
       parked queue that rejoins at the end of p0, appends at the end of p1 and
       p2), and a link write to the head also updates the head registers. With
       the parked queues, 5 is parked and becomes head again when 9's turn
       ends, so this list writes no tail link at all.
     - * Murphi model of the arbiter loop, ``arbiter_loop_r5.trace`` and
         ``arbiter_loop_read_forward.trace``
       * ``+test=small_lists``
   * - R6
     - Queue (3, 0) of output 5 holds cells and is ``LISTED``. A pulse on
       ``rst_n`` empties every list, and input 3 never reports the queue again,
       since it reports only changes.
     - high
     - Each input-port block must announce every non-empty queue again once
       ``req_ready`` rises after a reset of the ``clk`` domain.
     - * ``+test=reset_clk`` in mid-traffic, with an input-port model that
         announces again, checking that throughput recovers
       * ``status_messages_reannounce.trace``
   * - R7
     - Head H is ``LEAVING`` at p0, so its removal is set up. A non-empty
       message for H in p1 returns it to ``LISTED`` without an append, the p2
       update removes it anyway, and H is never granted again.
     - high
     - Removal is decided in p2 from the state at that time. A head that is
       ``LISTED`` again stays, to be granted in the next cell time.
     - * Murphi model of the arbiter loop with messages in every phase,
         ``arbiter_loop_r7.trace``
       * ``+test=small_lists``, with a non-empty message for a ``LEAVING`` head
         in every phase
       * ``+test=protocol``
   * - R8
     - Lists 10, 20, 30. A double error in the head's link starts the rebuild
       scan, queue 25 is appended by a message during the scan, and the scan
       appends it again, which makes queue 20 unreachable.
     - high
     - An uncorrectable link error cancels that cell time's grant and stops the
       loop and the staging FIFO until the rebuild ends.
     - ``+test=ecc``, injecting a double link error under traffic through the
       diagnostic mask and checking that every backlogged queue is granted
       afterwards
   * - R9
     - ``req_ready`` is high when ``rst_n`` falls between edges. Its synchronous
       reset acts one or two edges later, so a message is taken into logic being
       reset and lost. A register read during the initialization returns the old
       quantum.
     - medium
     - ``req_ready`` and every grant and crossbar valid bit are gated by the
       asynchronously asserted reset synchronizer output. Register accesses wait,
       with ``reg_ack`` low, until the initialization ends.
     - ``+test=reset_clk`` and ``+test=reset_reg`` with the reset falling
       between edges in mid-traffic and an access in the first cycle after each
       reset
   * - R10
     - The SRAM Liberty charges 1.345 pJ per clock edge on each clock pin. With
       free-running clocks that is over 4.5 mW a macro, to which sign-off adds
       1.5 mW. The 16 macros then draw about 100 mW and the VDD drop on a 40 um
       bump grid comes out near 3.5%, over the 3% limit.
     - high
     - Each SRAM clock pin has its own clock gate, enabled only in cycles that
       read or write, and the grid is sized for the Liberty power plus 1.5 mW a
       macro, with source points along the straps under each bump pad.
     - * sign-off power and IR run on the workload
       * ``make check-vdda``
   * - R11
     - Each SRAM clock pin is 25 fF. Hung on a leaf after the tree is built, it
       gives 92 ps slew at the typical corner (limit 60 ps) and shifts that leaf
       by 35 to 50 ps. A hand-built trunk with many gated branches is estimated
       at 84 ps skew in this kit, and a clock gate adds 45 to 70 ps to a tree of
       about 300 ps.
     - medium
     - A clock gate per SRAM clock pin beside the macro, placed before the tree
       is built. The tree builder builds every net below the trunk, gated ones
       included. The aim is 320 ps, with SLVT clock buffers if needed.
     - * ``make check-clock-tree`` at every corner
       * sign-off clocks check
   * - S1
     - A non-empty message for the head that is being removed in p2, or one
       arriving in the cycle in which the list is emptied, returns the queue to
       ``LISTED`` while it leaves the list, so the queue is ``LISTED`` outside the
       list and never granted.
     - high
     - Fixed in the arbiter. The message stays in the staging FIFO for one
       cycle, then sees the queue ``IDLE`` and appends it normally.
     - * ``arbiter_loop_hold_message.trace``
       * ``+test=small_lists``
   * - S2
     - The list is emptied while a grant is in flight to a head that has become
       ``LEAVING``. The p2 update of that grant then moves the head or sets a new
       head from links of an emptied list.
     - high
     - Fixed in the arbiter. The head and tail update of the grant in flight is
       cancelled, and its accept only charges or refills the credit. A removal
       in flight is dropped in the same way.
     - * ``arbiter_loop_cancel_update.trace``
       * ``+test=small_lists``
   * - S3
     - A head whose turn ends, or whose credit is short, grants an input that
       holds two other outputs with long turns. It is refused for a whole long
       turn, and its output idles meanwhile. With quanta 1, 64 and 4095 mixed at
       random the worst output carries a grant in only 77% to 82% of cell times.
     - high
     - Fixed by the tiered picker. A last grant is in tier 2 or 3 and a short
       grant in tier 4 or 6, ahead of the long turns of held outputs.
     - * reference model cases ``case3_*`` and ``fill_*_mixed``
       * ``+test=workload`` (``output_grant_pct_min``)
   * - S4
     - A queue that reaches an empty list grants an input that holds two outputs
       with long turns. Its grant is refused until one of those turns ends, far
       beyond the 12-cycle limit.
     - high
     - Fixed by the first-grant priority (tier 1, first grants alone), which
       displaces a held output for that cell time. The requirement is held to the arbiter's
       grant, which comes within 12 cycles of the message whatever the pickers
       do, because a refused grant is issued again in every cell time. When
       three or more first grants meet at one input, the accepted grant is
       later by 4 cycles for each cell time in which the input accepts two
       others, and it is checked against that bound.
     - * reference model cases ``case4_latency``, ``case4_contention`` and
         ``burst_latency``
       * ``+test=latency``, with three messages from one input at each offset
       * the check of the accepted grant on every qualifying message in every
         run
       * ``make first-grant``: a checker bound to every arbiter's grant
         registers beside ``+test=latency`` holds the arbiter's grant of every
         qualifying message to 12 cycles, and ``make first-grant-fails`` sees it
         fail at a bound of 6
   * - S5
     - A queue that becomes ``LEAVING`` while other queues of its output are
       ``LISTED`` stays in the list until it reaches the head, where it is
       removed without a grant.
     - medium
     - Fixed in three steps. A head whose turn ends is parked for about a cell
       time, and its empty message then takes it out as ``IDLE``. A list whose
       only ``LISTED`` queues are parked is emptied at once and the oldest
       parked queue becomes head. A ``LEAVING`` head with a ``LISTED``
       follower is passed at p0 without costing a cell time. A ``LEAVING``
       head without such a follower still costs one. Throughput with every
       queue backlogged is unaffected.
     - * ``+test=small_lists``, ``FIGURE stale_entry_idle_cells`` (86 before
         the parking, 10 with it, 0 with the pass and the emptying) and
         directed cases of a drained queue whose empty message arrives before,
         on and after its rejoin
       * reference model cases ``case5_stale`` and ``case5_small_lists``
       * ``arbiter_loop_park_hold.trace``, ``arbiter_loop_unpark_empty.trace``
         and the parking invariants of the arbiter loop model
   * - S6
     - The head keeps its credit until its empty message is handled, so the next
       grant can name a queue that its input has already reported empty.
     - medium
     - Specified. The input-port block pops nothing, sends an idle cell and no
       second empty message, and the grant is charged like any other.
     - * ``status_messages_empty_grant.trace``
       * ``+test=random``, whose input-port model follows the rule for every
         grant that names an empty queue and which reads every protocol error
         counter as 0 at the end
   * - T1
     - After a pass, which registers supply the credit of the p2 charge, the
       link of the p2 head update and the p3 write is not stated. Taking the
       next head from the passed queue's link makes a queue both head and
       parked (list B ``LEAVING``, C ``LISTED`` with credit 1, D).
     - must fix
     - Specified. The head registers take the follower's word on the edge that
       ends p0, and the p2 and p3 work acts on the new head.
     - * top-level ``+test=small_lists``, four quantum-1 queues on output 6 with
         one empty message 4 to 13 cycles late: no idle cell, the drained
         queue is never granted again and the others keep their order of three
       * unit bench checker after every edge (each ``LISTED`` queue in the
         list or parked exactly once, head registers equal the SRAM word)
       * arbiter loop model, ``arbiter_loop_pass_hold.trace``
   * - T2
     - "Whose word is held" is undefined. A stale entry usually becomes head in
       p2, and the follower's word is read on the p3 edge and arrives during the
       p0 check, so a strict reading never passes it.
     - must fix
     - Specified. A word read on the edge that ends p3 without an
       uncorrectable error counts as held.
     - * top-level case of T1, in which the queue behind the passed one is
         granted in the cell time after the last grant of the queue ahead
       * unit bench cases of a leaving head with a leaving follower and of a
         pass after a register read on the p1 edge
       * top-level ``+test=ecc``, a ``LEAVING`` head behind a queue of quantum
         100 whose follower word carries a single or a double error from the
         diagnostic mask, read on the p3 edge before the pass decision. With a
         single error in the credit field (output 2) or the link field (output
         9) the follower is granted in the next cell time. With a double error
         in the credit field (output 5) one cell time is idle and the follower
         is then granted as head. With a double error in the link field
         (output 12) one cell time is idle, the follower's grant is cancelled
         and the list is rebuilt.
   * - T3
     - The follower registers have no valid flag or tag, so a pass could use a
       word that belongs to another queue after the head's link changed.
     - must fix
     - Specified. The registers carry a valid flag and the follower's address,
       and become invalid on every change of the head's link, a move of the
       head, an emptying, a rebuild, a reset and a diagnostic write.
     - * unit bench checker: the follower registers equal the SRAM word of the
         head's link whenever valid
       * arbiter loop model, ``arbiter_loop_follower_clear.trace`` and
         ``arbiter_loop_follower_link.trace``
   * - T4
     - Writes on the edge that loads a read into the follower or head
       registers are not covered by the forwarding rule (a quantum write after
       a p1 follower read, a rejoin after a p3 follower read).
     - should clarify
     - Specified. Such a write is forwarded and its data win.
     - * unit bench cases of an append onto a follower that is the tail at
         each phase and of a quantum written to a held follower
       * arbiter loop model, ``arbiter_loop_follower_quantum.trace`` and
         ``arbiter_loop_follower_read_forward.trace``
   * - T5
     - An emptying at the end of p3 makes a queue parked in p2 the head, and
       the loop read meets the p3 write of its refilled credit, so the queue
       would get one cell instead of its quantum.
     - must fix
     - Specified. The p3 credit write goes to the queue granted in that cell
       time and is forwarded into the head registers when the read is at that
       queue.
     - * top-level ``+test=small_lists``, a quantum-4 queue ending its turn
         ahead of a ``LEAVING`` entry with nothing parked gets two full turns
         of 4
       * top-level ``+test=small_lists``, the only queue of output 11 drains
         with its first grant and its empty message is handled on the edge that
         ends p0 and loads its third grant, so the list is emptied on the edge
         that ends p1 with that grant in flight. With quanta 3 and 5 the grant
         is accepted, the queue is granted no more, a new queue reaches an
         empty list, and the queue's next turn lasts the credit that the
         accept left (3 after a refill, 2 after a charge).
       * arbiter loop model, ``arbiter_loop_read_forward.trace`` and
         ``arbiter_loop_unpark_read.trace``
   * - T6
     - The order of an emptying against a rejoin, a ``last`` accept and a grant
       in flight on the same edge is open, as is the edge on which the
       emptying is decided.
     - must fix
     - Specified. No queue rejoins on the emptying edge, a grant in flight
       neither parks nor removes its queue, the emptying is decided from
       registered state and not made during a rebuild.
     - * arbiter loop model, every phase of the emptying with every rejoin,
         park and accept, ``arbiter_loop_unpark_empty.trace`` and
         ``arbiter_loop_cancel_update.trace``
       * unit bench case of the emptying with a parked queue and its checker
         (a list without ``LISTED`` queues lasts at most one cycle)
   * - T7
     - Case 5 still described the stale entries as open, the read clock as
       gated whenever the head word is held, and no figure of grants that
       carry no cell was given.
     - must fix
     - The texts are brought to the new rule, and the testbench reports the
       grants that carry no cell beside the idle cell times.
     - * top-level ``+test=small_lists``, ``FIGURE small_lists_empty_grants``
         (22 before and after) beside ``FIGURE stale_entry_idle_cells``
       * reference model cases ``case5_small_lists`` and ``case5_stale``
   * - T8
     - Where a corrected or uncorrectable error found by a follower read is
       counted is not stated, so the status counts cannot be predicted.
     - should clarify
     - Specified. A corrected error is counted when the word is used, and an
       uncorrectable one only when the queue is read as head.
     - * top-level ``+test=ecc``, the four cases of T2 read the corrected and
         uncorrectable counts and the last error address of their output. A
         single error adds 1 to the corrected count when the pass uses the
         follower's word, and a double error adds 1 to the uncorrectable count
         only when the follower is read as head. The last error address names
         the follower's word, with bit 7 set for the link field. A double
         credit error leaves the follower with quantum 1.
       * a follower whose link keeps a single error is counted again by later
         follower reads until its link is rewritten, including the read on the
         edge of that write. The case therefore gives the follower a single cell
         so that its word is read only by the pass.
       * the arbiter loop model has no codes
   * - T9
     - The value of the ``LISTED`` count and of the follower's valid flag after
       reset, during the initialization and after a rebuild is not stated.
     - should clarify
     - Specified. Both are cleared by the ``clk`` reset, and the count changes
       only when a message is applied.
     - * unit bench checker: the count equals the number of ``LISTED`` queues
         after every edge
       * four-state reset simulation of the routed netlist and
         ``make first-grant``, which run from unknown state
   * - T10
     - A non-empty message for a ``LEAVING`` head now keeps its place or goes
       to the tail depending on whether the head was passed.
     - should clarify
     - Specified. Handled before the p0 check the queue keeps its place, and
       on or after the p0 edge a passed head is appended at the tail.
     - * top-level ``+test=small_lists``, the message delivered on the p2, p3,
         p0 and p1 edges with the grant order checked
       * unit bench case of a message for the passed head on the p0 edge
   * - T11
     - The follower read could be made on every p3 edge, and the pass adds to
       the p0 grant path and a load into the head registers at p2.
     - should clarify
     - Specified. The follower is read only while it is not held. The pass
       decision and every select come from flops, so the SRAM data meet one
       mux before the grant registers.
     - * synthesis estimate: met with 4 ps to spare (2 ps before the change)
       * the whole sign-off run's timing at every corner
       * ``make read-enables``, a counter bound to the 16 SRAM read enables
         beside ``+test=workload``: 1.0000 reads per turn and 0.7710 per
         output and cell time against 0.771 derived from the grants and
         quanta, at most one read of an output in a cell time of the
         workload's first measurement (``FIGURE sram_read_enables_per_turn``,
         ``sram_read_enables_per_cell_time``). It fails with
         ``+read_enables_per_turn=0.9`` (``make read-enables-fails``).
   * - U1
     - List A, B, C with A ``LISTED`` and credit 1, B ``LEAVING`` and held in
       the follower registers, C ``LISTED``. A is parked in p2 and B becomes
       head from the follower registers. Whether C is read on that p3 edge or
       on the next p1 edge, and so whether B is passed at the next p0, is
       stated two ways.
     - must fix
     - The arbiter reads C on that p3 edge, at the link held in the follower
       registers, and B is passed at the next p0. Head registers and
       forwarding and Passing a leaving head now say so.
     - * unit bench case of a leaving head with a leaving follower (the queue
         behind them granted 8 cycles after the one ahead, with one pass)
       * unit bench case of list A, B, C with A and B ``LEAVING``, where A is
         removed in p2 and B becomes head from the follower registers. Against
         its round with the bit clear, C is granted one cell time later with
         the bit set for one cycle in p2 or p3 of that cell time, and at the
         same time with the bit set in p1.
   * - U2
     - List H, G1, G2, G3, W with H parked in T0, G1 to G3 ``LEAVING`` and W
       ``LISTED``. G1 and G2 are not passed because their followers are
       ``LEAVING``, so W's output has no grant in T1 and T2, against the rule
       that a ``LISTED`` queue never loses two p0 checks in a row.
     - must fix
     - The rule is replaced by the cost of a run of k adjacent ``LEAVING``
       entries, k - 1 cell times with the bit clear and k with it set. The
       rule that holds, and that the loop model checks, concerns ``LEAVING``
       heads whose ``LISTED`` follower could not be passed. The three-queue
       model cannot build a run of three.
     - * top-level ``+test=protocol``, five queues of input 5 on output 0 with
         three ``LEAVING`` entries between a queue of quantum 12 and a
         backlogged queue of quantum 1. The turn of 12 is followed by two idle
         cell times with the bit clear and three with bit 0 set, and no
         ``LEAVING`` queue is granted.
       * unit bench case of a leaving head with a leaving follower (k = 2)
   * - U3
     - A link write on the edge that issues a follower read of the same word
       (an append behind a follower that is the tail, on the p1 edge) is not
       covered by the forwarding rule, so the follower could keep a stale
       link.
     - should clarify
     - The arbiter forwards it. The written link is kept over the old word
       returned in the next cycle, and the text names both edges. No credit
       write can meet a follower read of the same word.
     - * unit bench case of an append onto the follower at p1
       * ``arbiter_loop_follower_read_forward.trace``
       * unit bench case of H and F of quantum 1 with the bit set and grants
         refused, the bit cleared from p1 and G appended behind F on the edge
         of F's follower read or of its load. The follower registers hold F
         with the link to G, and H, F, G and H are granted in consecutive cell
         times.
   * - U4
     - A message first takeable at the end of p2 meets a quantum write in the
       p2 slot and is read 5 edges later. With the hold of S1 the arbiter's
       grant comes 10 cycles after the transfer and the grant link 12, not 9
       and 11.
     - should clarify
     - An append to an empty list writes no link but still needs an append
       slot. The bounds are corrected to 9 and 11, and 10 and 12 with the
       hold, within the 12-cycle limit.
     - * unit bench case of an append slot taken by a quantum write in p2.
         Counted from the first edge on which the message could be taken, it
         is taken on edge 3 and its grant loaded on edge 6 (0 and 2 without
         the write), and after the hold of an emptying on edges 4 and 7.
   * - U5
     - Rows that change one bit twice within two cycles cannot be reached
       through the register port, where two writes need a whole handshake.
     - should clarify
     - Two writes land at least five ``reg_clk`` periods apart, more than 40
       ``clk`` cycles. The rows are kept for the loop model and marked as
       forced, and the interface no longer lists them.
     - * top-level ``+test=registers``, back-to-back writes of 0x802 at eight
         alignments of ``reg_clk`` to ``clk``, whose ``reg_ack`` rises must be
         more than 40 ``clk`` cycles and at least 5 ``reg_clk`` periods apart
         (at least 59 and 7.0 in the run). The landing edges are not visible
         at the ports, so the acknowledges stand for them.
       * ``arbiter_loop_disable_loss_count.trace`` for the forced case
   * - U6
     - A bit cleared in the p3 after a head move in p2 does not allow the pass
       at the next p0, against the interface row. A bit set in p0 does not
       remove a head for which a non-empty message is handled in p0 or p1.
     - should clarify
     - The interface gives the exact condition and its one exception, and the
       exception for the non-empty message.
     - * unit bench case of list Z, H, F with H ``LEAVING`` and the bit
         cleared from the p3 after the turn of Z ends in p2. H is read again
         on that edge and not passed, so F is granted 8 cycles after Z instead
         of 4.
       * top-level ``+test=protocol``, a write of 0x802 placed so that its
         first cycle is the p0 at which a ``LEAVING`` head would be passed,
         with a non-empty message for that head handled in p0 or p1. That
         cell time has no grant and the head is granted in the next one. In
         a control round the first cycle is p1, and the follower is granted
         in that cell time.
       * unit bench rounds of list A, B with A parked, B ``LEAVING`` and the
         bit set, and a non-empty message for B in p0 or p1 of the next cell
         time, after which B is granted next
       * top-level ``+test=small_lists`` and ``+test=latency``, and the unit
         bench's random announcements, with bits set and cleared in
         mid-traffic under every checker
   * - U7
     - With the bit set, a follower word with a corrected error is read and
       dropped. Whether it changes the counters or the last error address is
       not stated, and the interface says the loop reads only heads.
     - should clarify
     - A follower read counts only when its word is loaded, with the bit
       clear and no double error. Reads that are not loaded change nothing. A
       word dropped before use is counted again when read again.
     - * top-level ``+test=ecc``, a single error from the diagnostic mask in
         the word of a follower F behind a head of quantum 300 on output 6.
         The corrected count grows by 1 in the head's turn and by 2 by its next
         turn with the bit clear, by 0 and then 1 (the head read of F) with
         the bit set, and by 1, 2 and 3 with the bit set and cleared after the
         load. Where it grows, the last error address names F's word with bit
         7 set.
   * - U8
     - With the bit set each macro reads on two edges of every cell time in
       a long turn, and the follower words are thrown away. No power figure is
       given for that rate.
     - should clarify
     - The read enable cannot be gated by the ECO. The specification gives
       0.57 mW per macro and 9.1 mW for the block, and a VDD drop of about
       2.2% scaled from release 1.0 as an estimate.
     - * not covered: power and IR are signed off on the workload with every
         bit clear
       * not covered: a workload run with every bit set, because the workload
         run feeds the locked goals and the power activity and stays with
         every bit clear
       * unit bench case of whole turns with the bit set, in which follower
         reads go on while no pass is made
   * - U9
     - The behaviour with the bit set is defined by a commit, and no text
       says that the reference model takes the bits.
     - should clarify
     - The listed differences are the definition, and the reference model
       implements them for each output.
     - * reference model cases of Pass disable, equal with every bit set to
         the rule of the parked queues alone in every case
       * ``make model``, the arbiter loop model with the bit flipping between
         any two cycles
   * - U10
     - No run covers the bit set. A parked queue can wait 127 cell times
       behind ``LEAVING`` entries with the bit set. The latency checker and
       the bench table give 934 and 937 messages.
     - should clarify
     - The latency bounds with the bit set now rest on the reference model
       runs, the stale-entry goal is stated for every bit clear, and the
       worst wait with the bit set is given. The message counts came from
       different testbench revisions. The bench table no longer gives counts,
       and the checker figure is that of the recorded run (951 messages).
     - * top-level ``+test=latency`` with every bit set, stale entries ahead
         of a new message on outputs 7 to 9, the list H, G1, G2 on output 3
         and sparse random traffic with four bits clear at a time, held to
         the 12-cycle limit (``FIGURE empty_list_latency_disabled_cycles``)
       * top-level ``+test=small_lists``, the stale-entry case with bit 0 set
         (``FIGURE stale_entry_idle_cells_disabled``, which must not be 0)
       * reference model ``case4_latency`` and ``case5_stale`` with
         ``--pass-disable 0xffff``
       * not covered: a run of 127 ``LEAVING`` entries, which no bench
         builds. The cost of k cell times with the bit set is checked for
         k = 3 (U2).
   * - U11
     - A bit cleared during a rebuild, with L1 and L2 ``LEAVING`` and P
       parked, has no stated emptying edge.
     - should clarify
     - The rebuild clears the parking and lists P with the others, so the
       case cannot arise. The emptying condition is a level taken in every
       cycle, and a rebuilt list without ``LISTED`` queues is emptied at the
       end of the first cycle after the rebuild.
     - * unit bench case of a rebuild started by a double link error in the
         word of a ``LEAVING`` head while a queue R is parked with the bit
         set. The parking is empty during the rebuild, the rebuilt list ends
         at R with nothing parked, and R is the only queue granted, 4 cycles
         later when the bit stays set than when it is cleared during the
         rebuild.
   * - U12
     - The scan treatment of the new flops is not stated.
     - should clarify
     - The 24 new flops are stitched into the chains of their domain, and the
       specification names their places.
     - * the scan shift simulation of the routed ECO netlist in ``make
         eco1-checks`` (``SCAN PASS 10295 flops in 9 chains``, 24 more than
         release 1.0)
   * - U13
     - A write to 0x802 cut off by a ``reg_rst_n`` reset could land after the
       next write.
     - should clarify
     - It cannot, because the ``clk`` side holds one access at a time and a
       cut-off access completes before the next is taken. In releases 1.0 and
       1.1 a quantum or status access that waits for a rebuild across the
       reset makes the next access be acknowledged without being performed.
       Release 1.2 removes that fault (rows F1 and F2).
     - * top-level ``+test=registers``, 0x802 kept through a ``reg_rst_n``
         pulse, and holding the old or the new value after a pulse that cuts
         a write short
       * ``make register-reset-case`` (``+test=reset_reg_rebuild``), a listed
         miss. A quantum read waits for a rebuild across a ``reg_rst_n``
         reset, and the next write is acknowledged without being performed
         (``FIGURE reg_reset_lost_writes 2`` with the sources of release 1.0
         and of release 1.1).
   * - U14
     - A read of 0x802 after a ``clk`` reset returns 0, not the value last
       written.
     - note
     - The readback is stated since the last ``clk`` reset.
     - * top-level ``+test=registers``, 0x802 reads 0 in the first register
         cycle after a ``clk`` reset, a write in that cycle is stored, and a
         write in flight when ``rst_n`` falls is made after the
         initialization
   * - F1
     - The fix holds only through the clock ratio, which the plan did not
       state. A quantum read waits for a rebuild and ``reg_rst_n`` clears the
       request level at E1 and E2. With no ``clk`` edge between E1 and E3 the
       read is never marked and acknowledges the next access with its data.
       An access that completes in the cycle in which ``request_sync`` first
       reads 0 raises its done level for one cycle, which a ``reg_clk`` edge
       can take.
     - medium
     - The completion looks at the mark and at ``request_sync`` of the same
       cycle. The clock rule is stated once, in the interface (Register
       accesses across a reset), and the model takes it with free reset
       timing. The plan's form of the rule proved too weak (V1).
     - * ``make model``, register_handshake with the rule, no error (45,290
         states in release 1.2; the model of release 1.4, which holds the
         ``clk`` reset copy, has 192,838)
       * ``register_handshake_same_cycle.trace`` and
         ``register_handshake_clock_bound.trace`` (since the one-thread
         search of release 1.3, the clock-bound trace shows a local access
         cut off with two ``clk`` edges between E1 and E2, not the quantum
         read above; Models, Register handshake model)
       * top-level ``+test=reset_reg``, the slot ending 2, 3 and 4 ``clk``
         edges after the reset's first edge, the second being the cycle in
         which the low level arrives, with the read after the reset
         returning its own data
       * ``make clock-bound-fails``, the same case with ``clk`` at 4 ns,
         outside the rule, which fails
   * - F2
     - The pending row, the own checks and the release rule of 1.2
       contradicted each other: ``register-reset-case`` fails when no write
       is lost, so it fails on the 1.2 sources.
     - medium
     - The 1.2 bench prints ``FIGURE reg_reset_lost_writes``, whose goal is 0
       in the 1.2 configuration. ``make register-reset-case`` runs on the 1.0
       and 1.1 sources only, its pending row names those levels, and the 1.2
       own checks leave it out. Release 1.2 is recorded in a run of its own
       and released with ``--release``.
     - * the recording and release runs of ``lerici_sch_eco2``
         (``runs/eco2.rst``, ``runs/release_1_2.rst``)
   * - V1
     - Three ``clk`` edges between ``reg_clk`` edges are not enough at the
       limit. With ``clk`` at 3.332 ns the third edge after E1 drops the done
       level of an access that completed on the first edge 5 ps before E2,
       which takes it cleanly, and the next access is acknowledged with the
       cut-off access's data. A slow crossing wire has the same effect.
     - medium
     - The rule asks for five ``clk`` edges, which leaves one for a
       metastable or late capture, and the constraints hold each level
       crossing to one ``clk`` period. The model holds with three edges and
       clean captures.
     - * the handshake model with three edges
       * sign-off's crossing and path-delay checks of the level crossings
       * ``make clock-bound-fails``, fails outside the rule, and ``make
         clock-monitor-fails``, the testbench's clock monitor refusing
         ``clk`` at 4 ns
   * - V2
     - "When ``done_sync`` rises" does not say on which edge ``reg_ack``
       rises. Read as an edge detector, or as ``done_sync`` alone, the
       shortest pulse in ``DONE`` acknowledges the next access at E3 with
       the cut-off access's data.
     - medium
     - The specification gives the condition: an edge at which the request
       level and ``done_sync`` are both high.
     - * the handshake model, whose host side is the RTL's
       * top-level ``+test=reset_reg``, ``reg_rst_n`` in ``DONE`` before and
         after the acknowledge
   * - V3
     - ``reg_ack`` can rise while the ``clk`` domain is in reset. A sensor
       control write raises its done level, a ``reg_clk`` edge takes it, and
       ``rst_n`` falls 1 ns later. ``reg_ack`` rises 20 ns later with
       ``rst_n`` low, and the write is cleared by the reset. This breaks the
       requirement that no port accepts a transfer while the logic behind it
       is in reset.
     - medium
     - Not fixed in releases 1.0 to 1.3, where holding the acknowledge back
       needs a copy of the ``clk`` reset in the ``reg_clk`` domain, a new
       crossing that the ECO of release 1.2 does not add; the README lists it
       as a known fault of those releases. Fixed in release 1.4 by that copy
       and a finish register (J1 to J4 and K1 to K12 below).
     - * releases 1.0 to 1.3: top-level ``+test=reset_reg`` of their bench,
         with the acknowledge on the second or third ``reg_clk`` edge after
         ``rst_n`` falls and checked against the window that the RTL allows,
         and ``make reset-window-fails``, the same run with no window
       * ``make register-ack-reset-case``, the 1.4 bench's ``clk`` reset
         cases on the 1.0, 1.1 and 1.2 sources, ``FIGURE
         reg_ack_in_clk_reset 11`` on each at 1.176 ns, 12 at
         1.0 ns
       * release 1.4: ``FIGURE reg_ack_in_clk_reset 0`` at 1.176 and 1.0 ns,
         goal at most 0 in both configurations
   * - V4
     - The clock ratio had no upper bound. With ``reg_clk`` at 5 MHz the
       initialization ends before the done level of an access in ``DONE``
       has crossed, the access is performed again, and a read can be
       sampled while ``read_data_q`` changes.
     - medium
     - The initialization must last three ``reg_clk`` periods, which bounds
       the ratio at about 42 ``clk`` periods in one ``reg_clk`` period.
     - * ``register_handshake_init_bound.trace``, the model without that part
         of the rule
   * - V5
     - ``reg_rst_n`` during the initialization after ``rst_n``, and an
       ``rst_n`` while a cut-off access waits, were not covered, and the
       ``IDLE`` row claimed that nothing is cut off.
     - medium
     - The table covers both. An access that waits for the initialization is
       performed at most once and never acknowledged, and a cut-off access
       that waits is dropped by ``rst_n``.
     - * the handshake model, in which both resets fall and rise at any time
   * - V6
     - A ``reg_rst_n`` pulse of 60 ps that ends 40 ps before a ``reg_clk``
       edge resets the ``reg_clk`` side on one edge only, so the request
       level is low for one period.
     - medium
     - The interface asks for a pulse of at least one ``reg_clk`` period
       and counts E1 from the first edge at which the reset has taken effect.
       The asynchronous clear of the request level that the review proposed
       is a ``reg_clk``-side change beyond the ECO and was not made.
     - * not tested. The benches' pulses cover two ``reg_clk`` edges or more,
         and the model holds the reset for at least two edges.
   * - V7
     - After a cut-off completion ``cfg_request`` is low for two cycles
       before the next access raises it, which no earlier release did. A
       ``cfg_done`` that lags could end the next access.
     - medium
     - No fault. ``cfg_done`` is a registered one-cycle pulse, and
       ``cfg_served`` clears one cycle after ``cfg_request`` falls, so the
       arbiter starts the next access afresh.
     - * top-level ``+test=reset_reg``, accesses taken right after a cut-off
         completion
   * - V8
     - The text loads the mark on every ``DECODE`` and ``WAIT_ARBITER`` edge,
       the table only on the waiting ones.
     - low
     - Every ``DECODE`` and ``WAIT_ARBITER`` row of the table loads the mark.
     - * ``equiv`` of the ECO netlist against the resynthesized RTL
   * - V9
     - Cells of the reset table had no meaning (``rst_n`` in rows made by
       ``reg_rst_n`` pulses), and "state unchanged" under ``reg_rst_n``
       missed a cut-off write that completes later.
     - low
     - The cells say so.
     - * documentation only
   * - V10
     - The clock rule and its figures were given in both documents.
     - low
     - The rule stands in the interface, and the specification derives it.
     - * documentation only
   * - V11
     - No upper bound is given on the time from request to acknowledge.
     - low
     - None exists, because an arbiter access waits for every list rebuild
       of its output. The interface says so.
     - * documentation only

The arbiter's branch that clears the list when a ``LEAVING`` head that is
also the tail is removed in p2 with no append (``remove_alone`` in
``output_arbiter``) is never taken in 1.0, and neither is its use in the early
rejoin. A head that is removed in p2 is ``LEAVING``, and when it is also the
tail it is the only entry of the list. Every ``LISTED`` queue is in the list or
parked and the count of ``LISTED`` queues equals their number, so the count
then equals the number of parked queues and the emptying holds on the same
edge, which takes priority in the list registers. An append on that edge is
not possible either, because no message leaves the staging FIFO during an
emptying. The branch stays in the frozen RTL and is the one line that
coverage reports as not reached (``output_arbiter.sv`` lines 503 and 504). The
arbiter loop model checks at its size that a ``LEAVING`` head that is also the
tail never leaves in p2 without an emptying (4,793,796 states, no error), and
the check fails when the model skips the emptying on the edge that ends p2.
With a pass-disable bit set (release 1.1) a lone ``LEAVING`` head can be
removed while a queue is parked, and ``remove_alone`` then starts the early
rejoin. The line that clears the list stays unreachable, because with nothing
parked the emptying still comes first.

Review of the 1 GHz grade
-------------------------

The plan of release 1.3, the 1 GHz grade, was read with the whole plan, the
requirements, the locked limits of both grades and the constraints, bench
patches and run records of release 1.2, by one independent read that looked
for failures in ordinary operation, at limits and mode changes, and against
the budgets. The read ran no simulation, flow or sign-off. G1 was worked by
hand from the bench source, and the ``req_ready`` figure of G5 was taken from
the Lerici-SCH integration notes, Load-back. Every fix is part of the
Lerici-SCH specification, 1 GHz grade, and no requirement was eased. The
grade's figures come with its run records: the first path table
(``runs/grade_1ghz_trial.rst``), the closure and the record run
(``runs/grade_1ghz_closure.rst``) and the release run
(``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - With ``clk`` at exactly 1.0 ns and the bench's fixed ``reg_clk`` of
       10 ns, every ``reg_clk`` edge lands 213 ps after a ``clk`` edge, ten
       cycles and so two cell phases after the one before. Register accesses
       meet only two of the four phases, and the protocol run, which waits
       for a ``reg_clk`` edge in a chosen phase for the pass-disable cases of
       release 1.1, waits until its watchdog ends it. The bench is locked, so
       its ``reg_clk`` period stays.
     - high
     - The grade's design file simulates ``clk`` at 0.994 ns beside its
       1.0 ns target. The plan's 0.995 ns was replaced, because the bench
       rounds its half period to 1 ps, so its clock ran at 0.996 ns while
       its cycle model counted 0.995 ns, and the protocol run failed its
       model check. At 0.996 ns a pass-disable case waits longer than its
       grant trace holds. At 0.994 ns (half 0.497 ns exactly) the
       ``reg_clk`` edges drift through every phase and the bench passes.
       0.994 ns is within sign-off's 1% of the period for the bench and the
       power workload. Both bench faults are listed in ``signoff/pending``.
     - * ``make 1ghz-bench-hang``, the protocol run at exactly 1.0 ns, which
         shows the hang once
       * ``make 1ghz-bench-period-case``, the two faults at 0.995 and
         0.996 ns
       * the grade's bench at 0.994 ns, ``signoff run
         signoff/lerici_sch_1ghz.toml --only lock,design,bench`` in CI, 16
         of 16 items (``runs/grade_1ghz_trial.rst``)
   * - G2
     - The goals of release 1.2 hold ``cells_added`` to 60 and
       ``nets_rerouted`` to 150, counted from the ``[frozen]`` start. For the
       grade that start is the routed 1.2 database, against which a new
       synthesis, placement and clock tree change nearly every cell and net,
       so every run of the grade would fail ``goals``.
     - high
     - The grade keeps the goals of its bench (stale entries, the
       pass-disable figures, lost writes) and leaves out the two that bound
       an ECO's size. Its ``[frozen]`` table keeps ports, pins, pin order and
       outline, and not placement.
     - * the grade's record run, with ``frozen`` and ``goals`` passing
         (``runs/grade_1ghz_closure.rst``)
   * - G3
     - A timing patch computes the staging FIFO's read decision one cycle
       early from a value that is not yet stable, and one append slips by a
       cell time. ``equiv`` holds the layout to the resynthesized patched RTL
       and ``rtl`` to the same patched RTL, so neither sees the slip, and the
       bench need not hit it.
     - medium
     - A timing patch is made only where a path has more logic than its cycle
       holds, and each is proved against the unpatched 1.2 RTL: the grade's
       design file names the 1.2 sources, with moved registers under
       ``[[retimed]]``, or the equivalence tool compares the two RTLs. The
       locked bench runs as well, and the arbiter loop model where the write
       schedule or forwarding changes.
     - * no timing patch unless the path table calls for one
       * the grade's design file naming the 1.2 sources, so that the ``rtl``
         check compares the routed grade with them; the figures come with
         the closure record (``runs/grade_1ghz_closure.rst``)
   * - G4
     - ``constraints/shift.sdc`` bounds the resets and the crossings at
       1,176 ps. Taken unchanged by the grade, it breaks the locked
       ``max_delay_ns`` of 1.0, which applies to the longest
       ``set_max_delay`` of any mode, and the miss would show first in a
       whole ``make signoff`` of about two hours.
     - low
     - The grade's constraints of both modes are generated from
       ``constraints/func.sdc`` and ``constraints/shift.sdc`` with the bound
       at one ``clk`` period, 1,000 ps, and CI runs the grade's synthesis and
       placement with the early sign-off run of those constraints.
     - * the generated shift constraints with the 1.0 ns bound
       * CI's early sign-off run of the grade's constraints
       * the ``sdc`` check
   * - G5
     - With the budgets kept in picoseconds the block has 365 ps of a
       request-link cycle. The released ``req_ready`` outputs already take
       about 358 ps of it (628.5 ps from the ``clk`` port at SS against a
       mean clock arrival of 270.9 ps), which leaves about 7 ps before any
       change, and the plan budgeted only the loop legs and the grant and
       accept wires.
     - low
     - Each port group has its own line in the budget table at 1.0 ns and in
       the first path table. A register or gating term copied into each port
       slice is an allowed RTL change where a port path has more logic than
       the time left inside holds.
     - * the first path table (``runs/grade_1ghz_trial.rst``)
       * the port slack at SS in the record run

Findings of the independent read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows H1 to H9 are the findings of an independent read of the two changed
sections (Lerici-SCH specification, 1 GHz grade, and Lerici-SCH interface,
Port timing of the two grades), made with the requirements, both limits files,
the constraints, the grade's make include, its design file and the patched
testbench. The read ran no simulation, flow or sign-off. The fixes use the
runs of the grade made since, named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - A timing patch was to be applied after the patches of both ECOs, but
       no make step built a patched tree. The grade's file list, every grade
       target and the design file use ``build/eco2/src``. A patch kept apart
       would never reach the netlist, and one added to the second ECO's patch
       step would change the 1.2 sources, turn the ``rtl`` check into a
       comparison of the grade with its own RTL and move the bench's RTL runs
       off release 1.2.
     - high
     - No timing patch was needed, so the grade's RTL is exactly the 1.2 copy
       in ``build/eco2/src``, which the design file names and the bench's RTL
       runs use. A patch needed later gets a copy of the sources of its own,
       the 1.2 copy stays untouched, and the patch gets its own proof against
       the 1.2 RTL.
     - * the closure record, with no RTL change
         (``runs/grade_1ghz_closure.rst``)
       * sign-off's ``rtl`` check of the routed grade against the 1.2 sources
         in the record run (``runs/grade_1ghz_closure.rst``)
       * not covered: the make steps of a patched copy and the way a
         duplicated register is declared to the ``rtl`` check, which only a
         patch would need
   * - H2
     - ``req_ready`` keeps about 7 ps of its 365 ps in the 1.2 views. A
       register copied into each port slice could sample the reset gating
       term, so that ``req_ready`` falls on the first ``clk`` edge after
       ``rst_n`` instead of with it, or delay ``init_done``, so that it rises
       a cycle late. The interface named only clock-to-output and setup as
       what the time left inside holds.
     - medium
     - The time left inside holds all delay from the launching clock pin to
       the port or from the port to the capturing register (logic, wire,
       setup) and the register's clock arrival against the mean. A copy of
       the gating term must fall with ``rst_n``, and a copy of
       ``init_done`` must rise on the same edge. The grade's layout needed
       neither.
     - * the first path table, with a line for each port group
         (``runs/grade_1ghz_trial.rst``)
       * the output setup check at SS in the partial sign-off of the first
         layout, which passed (``runs/grade_1ghz_closure.rst``)
       * the port slack at SS in the record run
       * not covered: ``+test=reset_clk`` with a slice copy, since none was
         made
   * - H3
     - "The planned legs of the Timing budget still fit" rested on the plan's
       leg estimates, which came before the grant and accept wires of about
       285 um and the larger picker. Every 1.2 path with less than 176 ps of
       SS setup slack fails at 1.0 ns, and the section named none.
     - medium
     - The sentence is replaced by a pointer to the first path table, which
       gives the worst path of each leg and port group after placement at
       1.0 ns. That table showed the p1 grant wires as the grade's main
       timing work, which the flow's repair after the clock tree met.
     - * the first path table (``runs/grade_1ghz_trial.rst``)
       * setup at every corner in the partial sign-off of the first layout,
         which passed (``runs/grade_1ghz_closure.rst``)
       * not covered: timing of the routed 1.2 database with the grade's
         constraints, which was not run
   * - H4
     - The half period of 0.995 ns, 497.5 ps, is not a whole picosecond, and
       the bench's precision is 1 ps. The clock then runs at another period
       while ``cycle_at`` counts cycles of 0.995 ns, and the protocol run
       fails its model check.
     - medium
     - Confirmed. At 0.995 ns the clock runs at 0.996 ns and the protocol
       run fails on "clk model gives cycle 10501 at 10448.713 ns, bench
       counts 10491". At 0.996 ns a pass-disable case waits for its
       ``reg_clk`` edge longer than its 64-entry grant trace holds. The
       design file gives ``clk`` 0.994 ns (half 0.497 ns exactly), at which
       the whole bench passes. Both faults lie in the locked bench and are
       listed.
     - * ``make 1ghz-bench-period-case``, both faults
       * the grade's bench at 0.994 ns in sign-off, 16 of 16 items
         (``runs/grade_1ghz_trial.rst``)
       * ``signoff/pending``, ``1ghz-bench-period-case``
   * - H5
     - ``scan_in`` and ``scan_out`` of chains 0 to 7 keep 600 ps against
       ``clk`` in ``func``, which leaves 365 ps inside at 1 GHz. The path
       from a chain's last flop to its pin is timed in ``func``, the
       stitching has no rule on where a chain ends, and the interface gave the
       scan ports only their ``shift`` budget.
     - medium
     - The port tables of both documents have ``func`` rows for the scan
       ports, and the interface's Ports table gives their ``func`` budget.
       The scan port paths are signed off as port paths. No rule on the
       place of a chain's end was added.
     - * the first path table, with positive slack on ``scan_in`` and
         ``scan_out`` (``runs/grade_1ghz_trial.rst``)
       * setup and output setup at SS in the partial sign-off of the first
         layout, which passed, and in the record run
       * not covered: a chain end far from its pin after another stitch,
         which only sign-off's timing would show
   * - H6
     - The section said that either grade fits either slot, but the
       ``[frozen]`` table keeps only ports, pins, pin order and outline. A
       sensor moved by a grid step within the 25 um, or a changed blockage,
       passes it and would show only at chip integration.
     - medium
     - The specification names the five checks that hold the abstract: the
       grade's LEF compared with that of 1.2 line for line, the ``[frozen]``
       table, ``check-bumps`` on the grade's final DEF, the layout check of
       the sensor, its halo and the M1 to M4 keep-out, and the hand-off
       abstract check.
     - * ``make 1ghz-abstract-check``: the grade's LEF equals that of 1.2,
         and ``make 1ghz-abstract-check-fails`` fails on a pin moved by one
         track
       * the ``frozen`` check in both record runs, which passed
         (``runs/grade_1ghz_closure.rst``)
       * ``check-bumps`` and the layout check in ``make 1ghz-checks``, and
         ``make 1ghz-handoff-check``
       * not covered: the sensor's exact place against that of 1.2, which
         the LEF does not carry and the layout check holds only to within
         25 um of the centre
   * - H7
     - The grade kept the two deviations of 1.2, the ``reg_ack`` during a
       ``clk`` reset and the ungated pass-disable follower read, whose only
       reasons were limits of an ECO. The grade is not an ECO, and the IR
       estimate with every pass-disable bit set was not given at 1 GHz.
     - medium
     - Both are kept with a reason that holds for the grade: it must be
       cycle for cycle the same as 1.2 at every port, so that either grade
       can stand in either slot. The specification says that the IR estimate
       with every bit set was not rerun at 1 GHz.
     - * ``+test=reset_reg`` in the grade's bench, the acknowledge checked
         against the window that the RTL allows
       * not covered: static IR at 1 GHz with every pass-disable bit set,
         not run. The read's scaling with the clock gives about 2.6%
         against 3%, an estimate only.
   * - H8
     - The grade's CI had no equivalence proof and no floorplan check, the
       stale-entry and pass-disable goals are not in the locked limits, and
       the section did not say whether ``make signoff`` builds the grade.
     - low
     - CI's grade job runs the lock, design and bench in sign-off, synthesis
       and placement at 1.0 ns, ``check-floorplan`` and ``equiv`` on the
       placed grade, the early sign-off run of its constraints,
       ``grade-constraints-fails`` and ``bench-hang``. ``make signoff``
       builds and signs off the grade. The stale-entry and pass-disable goals
       stay in the configuration, as in that of 1.2.
     - * ``make ci-grade``
       * not covered: a removed stale-entry or pass-disable goal, which the
         lock check does not see
   * - H9
     - The interface gave eight or nine ``clk`` edges in a ``reg_clk`` period
       and about 15 periods of initialization, figures of 850 MHz. "One
       ``clk`` period in both modes" reads as 10 ns in ``shift``, where the
       constraints bound the crossings and resets at one ``func`` period.
     - low
     - The interface gives the figures of each grade: eight or nine edges and
       about 15 periods at 850 MHz, ten edges and about 13 periods at 1 GHz.
       The bound is one ``func`` ``clk`` period (1,176 ps or 1,000 ps) in
       both modes.
     - * documentation only. The bench's own count, printed by
         ``+test=reset_reg``, is 3, because that run slows ``clk`` to 3 ns
         for its cut-off cases, so it does not show the grade's figure.

Review of release 1.4
---------------------

The plan of release 1.4, a copy of the ``clk`` reset in the ``reg_clk``
domain that holds ``reg_ack`` back, made as a third functional ECO on the
routed 1.2 database and on the routed 1 GHz grade, was read with the
requirements, the 1.2 register port, its reset synchronizer and synchronizer
cell, the specification's Register port, Cut-off accesses and Initialization
and reset, the interface's reset sections, row V3 and the crossing
declarations of the 1.2 and grade configurations, by one independent read
that ran no simulation, model or flow. It found nothing to report on operation
without a reset, on the existing ``set_max_delay`` from ``rst_n``, on scan or
on one patch serving both bases. The fixes are part of the Lerici-SCH
specification, Acknowledge held back during a clk reset, and the interface
specification, Register accesses across a reset.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - A stale done level passes after a short ``rst_n`` pulse. A sensor
       control write raises the done level, a ``reg_clk`` edge takes it into
       the first stage of ``u_done_sync``, and ``rst_n`` is low for a fraction
       of a nanosecond before the ``clk`` edge that clears the done level. A
       "seen low" flag set on the next edge, while the copy is still
       asserted, lets the stale ``done_sync`` finish the access once the copy
       is released, with the data from before the reset.
     - high
     - ``done_fresh_q`` is held clear while the copy is asserted, so a low of
       ``done_sync`` counts only when taken on an edge at which the copy was
       already released. The model clears the done level on a ``clk`` step
       after the fall, not at the fall.
     - * ``make model-handshake``: the model passes, and with
         ``FIX_LOW_AFTER_RELEASE`` false it finds the case
         (``register_handshake_low_after_release.trace``)
       * top-level ``+test=reset_reg`` of 1.4, the shortest pulse placed as
         here, ``FIGURE reg_ack_in_clk_reset 0``
       * the register port's unit bench, every state and pulse
   * - J2
     - The copy's asynchronous assertion reaches several flops. On the edge
       that meets the fall of ``rst_n`` the acknowledge can take the finish
       while the request level does not drop, and the access is then
       performed again with its acknowledge already given.
     - high
     - The copy reaches the data input of ``finish_q`` alone, and the
       acknowledge, the fall of the request level and the load of
       ``reg_rdata`` follow from it on the next edge. A finish on the edge
       that meets the fall counts as given before the reset, and the window
       is counted from the bound.
     - * top-level ``+test=reset_reg``, ``rst_n`` falling from 5 ns before
         to 1 ns after the finishing edge for a read and a write, each
         finish whole, both outcomes seen
       * the unit bench, 48 offsets of 0.02 to 3 ns around that edge
       * ``make reset-assertion-check`` on both 1.4 databases: the copy
         reaches ``finish_q``'s data input alone, 590.6 ps of 1,157.1 ps at
         850 MHz and 600.4 ps of 982.7 ps in the grade at SS
       * sign-off's ``crossings`` check with the reset crossing declared
   * - J3
     - A short pulse can clear one synchronizer of ``rst_n`` and not the
       other. The ``reg_clk`` side then waits for a low of ``done_sync`` and
       the ``clk`` side in ``DONE`` for a low request level, or V3 returns.
     - medium
     - The interface states a minimum ``rst_n`` pulse of two ``clk``
       periods as a margin, and the constraints hold ``rst_n`` to both
       synchronizers within the one-period bound.
     - * the model with ``PULSE_BOUND`` false finds the wait
         (``register_handshake_pulse_bound.trace``)
       * top-level ``+test=reset_reg`` and the unit bench at the two-period
         pulse
       * the ``sdc`` and ``constrained`` checks of both 1.4 levels
   * - J4
     - The clock-ratio upper bound is still needed. With ``reg_clk`` at
       5 MHz the reset, the initialization and the repeated access take less
       than one ``reg_clk`` period, ``done_sync`` is never taken low, and
       both sides wait for ever.
     - medium
     - The clock rule keeps the initialization of at least three ``reg_clk``
       periods, with this wait as its new reason, derived in the
       specification.
     - * the model with ``INIT_PERIOD`` false finds the wait
         (``register_handshake_init_period.trace``); with two edges of
         initialization (``INIT_MARGIN``) it passes
       * ``make init-bound-fails``: the 1.4 bench with ``reg_clk`` at 200 ns
         reports the clock rule and then waits until its watchdog

Findings of the independent read of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows K1 to K12 are the findings of an independent read of the changed
sections (the specification's Clocks, resets and modes, Register port,
Cut-off accesses, Initialization and reset, the grade's Implementation and
function and Acknowledge held back during a clk reset; the interface's
Handshake, Resets and Register accesses across a reset; Models, Register
handshake model), made with the requirements alone. The read ran no
simulation, model or flow and worked each case by hand. It found the finish
register, the fresh flag, the figures, the five-edge derivation and every row
of the reset table sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The reset of ``read_data_q`` was not stated, and the data of an
       acknowledge within the bound depends on it: with a reset the host
       would read 0.
     - medium
     - The specification, Register port, lists the registers without a
       reset. ``read_data_q`` keeps its value through a ``clk`` reset and
       changes only on the edge that completes an access.
     - * top-level ``+test=reset_reg``: a read across the finishing edge
         returns its value, within the bound or after the initialization
       * the unit bench checks ``reg_rdata`` on every edge
   * - K2
     - The labels E1 to E3 and the shortest ``reg_rst_n`` pulse contradicted
       each other: with the one-period minimum the earliest next start had
       two values.
     - medium
     - E1 and E2 are the two reset edges after the rise, the next access
       starts on E3, the third edge after the rise, and the shortest-pulse
       row follows. The five-edge derivation counts from the first reset
       edge.
     - * the unit bench's ``reg_rst_n`` cases in every state
       * not covered: a one-period pulse swept by phase in a kept bench
   * - K3
     - The constraint did not visibly time ``rst_n`` to ``finish_q``: the
       timer leaves clear arcs out by default, so ``set_max_delay`` from
       ``rst_n`` ends at the copy's clear pins.
     - medium
     - The constraints are unchanged and bound ``rst_n`` to the copy's clear
       pins in sign-off. The whole assertion path is timed by an own check
       with the clear arcs on, which also finds every data input that the
       copy reaches. The same default leaves the path from ``rst_n`` to the
       gating of ``req_ready`` untimed; measured the same way it is about
       0.9 ns at SS, which the specification now states.
     - * ``make reset-assertion-check`` in the own checks of both 1.4 levels
       * ``make reset-assertion-check-fails``: the 1.2 database and a
         400 ps bound fail
   * - K4
     - "Keeps ``reg_ack`` low while the ``clk`` domain is in reset" was
       contradicted by the allowed window of a finish decided within the
       bound.
     - medium
     - Both sentences make the exception for such a finish, which counts as
       given before the reset, and the specification gives its reason.
     - * top-level ``+test=reset_reg``: an acknowledge within the bound is
         counted as before the reset, any later one in the figure
   * - K5
     - The window was given in picoseconds at the pins, which timed
       simulation would misread, and zero-delay simulation cannot reach its
       interior.
     - low
     - The rule is given in ``reg_clk`` edges. The interior, a finish
       decided less than the bound after the fall, is reached by the model.
     - * the bench's window monitor counts edges
       * the handshake model
   * - K6
     - The reason given for the two-period ``rst_n`` pulse was not what the
       design needs and could not be tested.
     - low
     - The two periods are kept as a margin. What the design needs is that
       every pulse reaches both clear pins with the flops' minimum width
       within the one-period skew, and ``PULSE_BOUND`` is described as an
       assumption about how the pulse is delivered.
     - * not covered in simulation; the model run with ``PULSE_BOUND`` true
   * - K7
     - The model counts edges while the documents spoke of periods, and a
       two-period result was run by hand only.
     - low
     - The model's bounds are stated in edges, with the values of both
       grades, and the two-edge initialization is the constant
       ``INIT_MARGIN``, which the model targets run.
     - * ``make model`` and ``make model-handshake`` (197,786 states with
         ``INIT_MARGIN``)
   * - K8
     - The edge of the sensor control write differed between the
       specification and the model.
     - low
     - One edge, after the edge that ends ``DECODE``, in the
       specification, the interface and the model notes.
     - * not covered: ``rst_n`` on that later edge in a bench case
   * - K9
     - Rules were stated more than once, and the 1.4 finish condition in
       Register port lacked ``done_fresh_q``.
     - low
     - Each rule is given once, the finish condition is complete, and the
       ``clk`` side clears its done level after the fall reaches
       ``u_reset_sync``.
     - * documentation only
   * - K10
     - ``shift`` breaks the five-edge rule, and the way back to ``func`` was
       not stated, although ``done_fresh_q`` and ``u_done_sync`` hold what
       the shift left.
     - low
     - The clock rule holds in ``func``, which is entered from ``shift`` only
       through ``rst_n`` and ``reg_rst_n``.
     - * not covered: the scan shift simulation ties ``reg_req`` low and
         makes no access after it
   * - K11
     - The expectations of the grade's bench were not restated for 1.4.
     - low
     - The grade's 1.4 level runs its bench at exactly 1.0 ns, the hang and
       period targets run the 1.3 bench, both grades behave alike with the
       same clocks, and a host that waits for ``reg_ack`` works with every
       release.
     - * ``signoff run signoff/lerici_sch_1ghz_eco3.toml --only
         lock,design,bench`` in CI, at 1.0 ns
       * ``make 1ghz-bench-hang`` and ``make 1ghz-bench-period-case`` on the
         1.3 bench
   * - K12
     - No planned bench case dropped ``rst_n`` across the finishing edge.
     - low
     - The bench and the unit bench sweep it.
     - * top-level ``+test=reset_reg``, the J2 offsets
       * the unit bench, 66 positions from the rise of the done level to
         past the acknowledge

Review of release 1.5
---------------------

The plan of release 1.5, islands of spare cells added to the routed 1.4
databases of both grades, a metal-only ECO stage and a rehearsal that rebuilds
the 16 cells of the 1.4 change from spares, was read with the requirements,
the 1.4 configurations and RTL patch, the ECO, scan and clock scripts, the
project's own scan, clock and reset-assertion checks, the 1.4 run records and
sign-off's notes on frozen tables, equivalence and ECOs. One independent read
hunted failures in ordinary operation, at limits and mode changes, and against
the budgets. It ran no flow, simulation or check, and it stopped after six
findings. The fixes are part of the Lerici-SCH specification, Spare cells for
metal-only fixes, and the integration notes, Metal-only fixes, and that of L5
is part of how the release run is made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The scan shift check fails on both 1.5 levels. It takes the number of
       chain flops from the count of ``SDFH`` cells in the final netlist, and
       every spare scan flop adds one to that count while the chains stay at
       the 10,297 flops of release 1.4.
     - high
     - The check counts the chain flops of the netlist without the
       ``spare_`` cells, with that reason. Levels 1.0 to 1.4 have no spare
       cells, so their results do not change.
     - * ``make scan-shift`` on both 1.5 databases in the release run
       * its case with a broken chain, which must fail
   * - L2
     - Sign-off's frozen clock tree counts a flop whose clock pin is tied low
       as a sink, so every spare flop shows as an added sink and ``frozen``
       fails on both 1.5 levels.
     - high
     - The 1.5 configurations keep ``clock_tree`` with
       ``except = ["spare_*"]`` and its reason. The project's clock script
       measures only clocked registers, and its insertion and skew are
       compared with those of the base.
     - * ``frozen`` in both 1.5 runs
       * ``make check-clock-tree`` on both 1.5 databases, against the
         figures of their bases
   * - L3
     - A metal-only fix that replaces a chain flop cuts the chain unseen. In
       1.4 ``finish_q`` follows ``ack_q`` on chain 8. The stage disconnects
       it and ties its inputs, and the spare that takes over has its scan
       enable and scan input tied low, so the next flop's scan input sees a
       constant. Equivalence compares with scan enable low and sign-off
       traces no chain, so the rehearsal would pass and a real fix would ship
       a dead chain.
     - high
     - In place of the replaced register, the stage connects the spare by
       metal to the previous flop's output, the chain's scan enable and the
       next flop's scan input. Each rehearsal runs the scan shift check.
     - * ``make scan-shift`` on each rehearsal database
   * - L4
     - The mix cannot rebuild the 1.4 change within reach, and its planned
       flop does not exist. The kit has no scan flop with an asynchronous
       clear. The 1.4 change placed three ``DFFASRHQN`` and one ``SDFH`` at
       x = 53.6 to 55.0 um, y = 3.0 to 5.4 um, against the south edge, where
       half of a 20 um reach lies outside the die. About one island is in
       reach there, with one flop of the clear kind against three needed, and
       once the base masks freeze the mix cannot change.
     - medium
     - The flop kinds are ``SDFH`` and ``DFFASRHQN``, at least one of each in
       every island, and the south-band islands beside the register port and
       the reset synchronizers hold three ``DFFASRHQN`` and two ``SDFH``. The
       cell count and the ``cells_added`` goal follow.
     - * ``make spare-reach-check`` on both 1.5 databases, with the cells of
         the 1.2 and 1.4 ECOs against the spares
       * ``make spare-reach-check-fails``: the same check on a layout with
         islands taken out must fail
       * the distances of each rehearsal from each rebuilt function to its
         spares
   * - L5
     - The release run runs out of memory with two levels at a time. Two
       sign-off runs with their simulator builds take about 60 GB, against
       the 48 GB of the machine, and the first record attempt of 1.4 was
       ended by the kernel. Eight levels make four such batches.
     - high
     - The levels are judged one at a time on this machine, and the release
       run is started with the time that this takes ahead of it. The two
       rehearsal runs are made one after the other outside the release run.
     - * the release run of 1.5 and its recorded time
   * - L6
     - The rehearsal's frozen table would fail on its own ``except``, and
       ``cells_moved`` counts names. The spare flops that join a ``reg_clk``
       leaf were listed under ``except``, but none of the kept items
       (``base_layers``, ports, pins, pin order, outline) changes when a clock
       pin is wired, so the pattern matches nothing and fails. Each renamed
       register shows in ``cells_moved``, so a record of 0 moved cells cannot
       come from that figure.
     - medium
     - The rehearsal configurations have no ``except``. That no cell moved,
       was removed or was resized is read from ``base_layers``, which compares
       cell kind and place, and the record explains the ``cells_moved``
       figure.
     - * ``frozen`` in each rehearsal run and its record

Findings of the independent read of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows M1 to M12 are the findings of an independent read of the specification's
Spare cells for metal-only fixes and the integration notes' Metal-only fixes
and Changes to release 1.5, made with the requirements alone. The read ran no
flow or check. It found the island totals, the compositions, the grid's reach
of 19 um, the rehearsal table and the tie levels of the spares sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The mix is checked one cell at a time. The 1.4 change built from
       spares takes 8 INV, 3 NAND2, 3 NOR2 and 3 buffers, more than one or
       two islands hold, so the rehearsal would reach spares 30 um or more
       away while the check passes.
     - high
     - The south-band islands hold two more INV, a second NOR2 and a second
       buffer. The reach check also reports each change built as a whole,
       every cell taking the nearest spares left free: the 1.4 change
       reaches 19.14 um (9.42 um in the grade). The 1.2 change as a whole
       reaches 23.65 um (21.95 um); that figure is reported and not bound,
       since a change of ten cells and 21 spares is near the size that
       spares are not for.
     - * ``make spare-reach-check`` on both 1.5 databases
       * the rehearsals' distances (``runs/spare_rehearsal.rst``)
       * not covered: a bound on a whole change
   * - M2
     - The rule that a fix keeps M1 clashes with signal pins on M1, and no
       check compares the layers that a fix must keep. The LEF equality is
       stated but not tested.
     - high
     - Signals are routed from M2 up, and the routed databases hold no M1
       signal wire, only V1 vias onto the cells' pins; the specification
       now says that a fix changes M1 by those vias' enclosures alone.
       ``make spare-abstract-check`` compares each 1.5 LEF with its base's.
       The kept cells and fill are sign-off's ``base_layers``.
     - * ``make spare-abstract-check``, in the hand-off of the release run
       * ``make spare-rehearsal-layers`` (``scripts/check_metal_only.py``):
         every GDS layer of a rehearsal against its 1.5 database, with only
         the signal wiring of M2 to M7 and V1 to V6 free, M1 only inside
         the V1 enclosures, and the supply wiring of both DEFs equal; seen
         to fail on an added gate and M9 box, a moved M1 rail, a moved M5
         strap and a missing GDS (``make spare-rehearsal-layers-fails``)
   * - M3
     - "The nearest leaf net of its clock" can pick a leaf of another clock
       gate, and the clock script's comparison has no pass rule.
     - high
     - The stage walks from the replaced register's clock net up through
       the tree's buffers to the first cell that is not one, a clock gate
       or the root, and takes the nearest leaf below it, so a spare flop
       stays behind the same gate. The clock script fails above 350 ps of
       insertion or 80 ps of skew, and both clocks are recorded.
     - * ``make check-clock-tree`` on each rehearsal database
   * - M4
     - The rehearsal's input was not defined, and a run that rebuilt
       nothing would pass equivalence, the bench and ``base_layers``.
     - high
     - The rehearsal's edits are the 1.4 change as its patched RTL gives it
       (the edits that the 1.4 ECO's generator wrote) and its two hold
       buffers, checked pin by pin against the 1.5 netlist. The stage
       disconnects every output of a cell that it replaces, ties its inputs
       and reports each function with its spares. The record gives the 21
       spares used and the 37 nets rerouted.
     - * the stage's report in each rehearsal
       * ``make spare-rehearsal-fails``: a pin on another net fails the
         generator
       * not covered: a bound on the number of cells that a run rebuilds,
         so empty edits would pass
   * - M5
     - After a fix the cell that a spare replaced carries the spare's name,
       so the spare list shows it under that spare's island at its own
       place, and the reach check counts it into that island.
     - medium
     - Kept: the swap leaves the netlist with the start's names, so
       sign-off counts no cell as added, and the cell is a free cell with
       its inputs tied. The list gives each cell's kind and place, which is
       what a fix reads. On the rehearsal database three islands fail the
       reach check's 6 um rule because of such cells.
     - * not covered: the reach check of a fixed database
   * - M6
     - The stage has no step that repairs timing or inserts hold cells.
     - medium
     - Kept: a fix lists its delay cells in its edits, as the rehearsal
       does for the two hold buffers, and the stage takes ``HB1xp67`` or
       ``BUFx2`` spares for them. The slack through the spares is reported.
     - * ``make spare-rehearsal-slack``
       * not covered: a fix whose timing needs new delay cells
   * - M7
     - Fill taken out and put back, ``cells_added`` against an unclear
       planned number, and no bound on ``nets_rerouted``.
     - medium
     - Sign-off does not count fill in its placement and cell figures. The
       goals are the stage's exact numbers, 1,278 and 1,331 cells, and 400
       nets for 162 and 170 tie nets and the router's moves (353 and 366
       measured).
     - * ``frozen`` and ``goals`` in the record runs of both 1.5 levels
   * - M8
     - Scan stitching at a chain's end, at a lockup latch and across clocks
       is undefined.
     - medium
     - The chains of this block have no lockup latch. A replaced register's
       own scan connections move to the spare, whatever they are. A new
       register joins the chain of a neighbour on its own clock.
     - * ``make scan-shift`` on each rehearsal database
       * not covered: a replaced register at a chain's end
   * - M9
     - A synchronizer rebuilt from spares can take its two stages from
       islands far apart.
     - medium
     - Not a rule of the stage. At 850 MHz the two stages of the copy come
       from one island (i02), 0.27 um apart; in the grade they come from
       i01 and i03, 8.4 um apart along x plus y, 7.9 and 8.1 um from the
       originals. Sign-off's crossing check runs on the rehearsed netlist.
     - * ``crossings`` in each rehearsal run
       * not covered: a rule that keeps the stages in one island
   * - M10
     - Tie-net fan-out grows with each fix, and the tie levels of replaced
       cells are not given.
     - low
     - A replaced cell is tied off by the same rule as a spare, its
       asynchronous clear and set high. The tie-low net of an island drives
       up to 40 inputs; sign-off's electrical check passes on both levels
       and rehearsals.
     - * ``electrical`` in each run
   * - M11
     - The tolerances of the island construction do not add up, and a
       failed reach check has no defined action.
     - low
     - The reach check on the placed islands is the pass criterion, and a
       failing check means new grid settings. The 6 um spread is measured
       along x plus y, and the counted cells exclude macros, fill, taps and
       the spare and tie cells.
     - * ``make spare-reach-check``
   * - M12
     - Figures were given twice and the counted cells were not defined.
     - low
     - The integration notes refer to the specification for the counts,
       and the specification names the counted cells.
     - * the documents

Review of release 1.6
---------------------

The plan of release 1.6, a derivative of the 850 MHz block with the 1.4
function that recovers standard-cell area and sizes its own outline, was read
once with the requirements and the whole plan, hunting faults against its
budgets and at its limits. Rows R1 to R5 of this section are its findings
(they are not the R rows of the review of release 1.0). The fixes are part of
the Lerici-SCH specification, Area-recovered derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A smaller outline over the same netlist drops the 50% starting
       utilization: the 1.4 netlist in a 25,531 um² die starts at 63%.
     - high
     - The derivative recovers cell area first and sizes its outline by the
       1.0 rule from its own first synthesis. The recovery reached 15.5%, and
       the rule gives 30,228 um², which misses the locked 28,723 um².
     - * ``make compact-outline`` and its failing case in CI
       * ``check-floorplan`` (50.1% at the floorplan)
       * ``die_area_um2`` in the level's run, open in ``signoff/pending``
   * - R2
     - ECO-size goals cannot be judged on a level with no base.
     - high
     - The configuration carries the bench goals of 1.5 and leaves out the
       ECO-size goals, with the reason written in it.
     - * the first whole run of ``lerici_sch_compact`` (``runs/compact.rst``)
   * - R3
     - A locked pending row ``*`` seemed to block ``--release``.
     - noted
     - No change: the row only lets the project list its own misses, each
       with its figure.
     - * not run: the release run of 1.6 was not made
   * - R4
     - The arbiter channel was computed with one SRAM halo.
     - medium
     - The specification gives the free width of each channel with both
       halos and the strip, and the band widths were derived from the placed
       area of each region and tried at global route.
     - * arbiter channel densities in ``runs/compact_area.rst``
   * - R5
     - The release run time was understated.
     - low
     - The plan asks for 3.5 to 4 hours for nine levels.
     - * not run: no development run of all nine levels was made yet

Findings of the independent read of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows C1 to C16 are the findings of an independent read of the specification's
Area-recovered derivative, made with the requirements and the files that the
section names. The read ran no flow or check. It recomputed and found sound
every die of the outline table, the cores, column widths, the derivative's
SRAM positions and gaps, the pin slices and pitches, the recovery percentages,
the hold-buffer and area totals, the island counts and the detailed route's
passes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The cited run record did not exist, and the section did not say
       whether the level was signed off.
     - high
     - ``runs/compact_area.rst`` and ``runs/compact.rst`` hold the runs, and
       the section states the level's verdict.
     - * the records
   * - C2
     - The 1.5 SRAM rows were given as 58.32 and 116.64 um; the script and
       the DEF give 60.48 and 118.8 um, so the gaps were out of order.
     - medium
     - Corrected in both Floorplan sections.
     - * the 1.5 DEF
   * - C3
     - One free width was given where the four channels differ by snapping
       (9.20, 7.99, 8.42, 8.42 um).
     - medium
     - The table gives each column's width.
     - * the documents
   * - C4
     - 10,800 um² less 15% is 9,180, not 9,220, and either sizes a die of
       28,811 um², above the goal.
     - medium
     - The section gives the rule's 9,066 um² and the plan's own figure.
     - * ``make compact-outline``
   * - C5
     - ``*x1p*`` cells are larger than ``x1``, and some ``xp`` cells are as
       large as ``x1``.
     - medium
     - Described as they are; the barred inverters cost no area.
     - * the documents
   * - C6
     - The clock figures were the flow's rising-edge estimate, without the
       sensor and without a routed measurement.
     - medium
     - The section gives both edges of the estimate and the project's clock
       script on sign-off's parasitics at SS, TT and FF.
     - * ``make compact-check-clock-tree``
   * - C7
     - The IR paragraph named the wrong rail and estimated without figures.
     - medium
     - Rails named; the measured drops are given.
     - * ``ir`` in the level's run, ``make compact-check-vdda``
   * - C8
     - The outline holds only for 9,930 to 10,018 um² of cells; a drift of
       synthesis fails CI.
     - medium
     - The range is stated, and the outline check in CI fails on a netlist
       outside it, after which the settings follow the rule.
     - * ``make compact-outline`` in CI
   * - C9
     - The reach is 19.84 um against 20 um, and buffers placed after the
       islands are not planned for.
     - medium
     - No change to the grid; the reach is checked on the routed layout.
       The margin is listed as a weakness.
     - * ``make compact-reach-check`` (not in CI)
   * - C10
     - The routed area of the derivative was not given.
     - medium
     - The routed area account stands beside that of 1.5 in
       ``runs/compact.rst``.
     - * ``make compact-area-account``
   * - C11
     - The west band of the trial (21.6 um) does not follow from 21.12 um.
     - low
     - The section gives 21.12 um and the trial's 21.6 um, one grid step
       above the nearest.
     - * the documents
   * - C12
     - The strip's fill was 60% by flops alone.
     - low
     - The section gives the placed cells' 58% and the flops' share.
     - * ``make compact-area-account``
   * - C13
     - "1.5% of it from the area goal" was unclear.
     - low
     - Given as 1.3 of the 15.5 points.
     - * the documents
   * - C14
     - The routing statements did not name the overflow figure.
     - low
     - The record gives the overflow over the adjusted capacity and the
       edges short of tracks for each layout.
     - * ``runs/compact_area.rst``
   * - C15
     - The list of what stays from 1.5 left out the scan-enable buffers and
       the die goal, and the spare share had another base.
     - low
     - Both named; the spare share is given on the cells without fill and
       macros for both levels.
     - * the documents
   * - C16
     - Smaller points: the account's make call, the die's aspect of 1.393,
       the south band's fit, spelling.
     - low
     - The make call, the aspect and the south band's density are given.
     - * the documents
