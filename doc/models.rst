Models
======

Three Murphi models check the status-message protocol, the arbiter loop and
the handshake of the register port, and a Python reference model measures
throughput, class shares and latency.
The Murphi models are run by ``make model`` outside CI with rumur (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and run
on 4 threads. Dead fields (empty FIFO slots, list registers of an empty list,
links of a tail or of an IDLE queue) are undefined so that equal states
compare equal. ``make model-cases`` builds one variant of a model for each fix
or assumption switched off and writes its counterexample to ``tests/cases/``
as a short trace, one line per cycle or rule with the state changes below it.

Status-message model
--------------------

``model/status_messages.m`` has two inputs, two outputs and three queues:
input 0 to output 0, input 0 to output 1, and input 1 to output 0. This is the
smallest size at which messages collide in the crossbar (two inputs for output
0) and at which the younger entry of a link buffer can pass the older one
(input 0 addresses both outputs). Each queue holds at most one cell, each link
buffer two entries and each staging FIFO two entries.

The input-port block sends the current state of a queue whenever it differs
from the last state it sent. An accepted grant travels to its input and pops a
cell. A grant that names an empty queue pops nothing and sends nothing. The
arbiter keeps its list as an ordered array, grants the head with a
nondeterministic last-cell bit, removes a LEAVING queue at the head or from
any later place (which covers a parked queue taken out by its empty message)
and empties a list with no LISTED queue in one step. One clk reset may occur at any time. It clears
links, crossbar, FIFOs, lists and grants, and the input-port blocks then
announce every non-empty queue again.

The model checks the following:

* a message that the arbiter's state does not expect stops the run as an
  error, which also checks that the messages of one queue stay in order,
* every queue is in its own output's list exactly once while it is LISTED or
  LEAVING, and in no list while IDLE,
* a queue with no message in flight is LISTED exactly when its input last
  announced it non-empty, so no backlog is lost,
* from every state in which no more cells arrive, each queue can still be
  drained (rumur ``liveness``),
* no state other than a drained one is stuck.

The cycle timing of the arbiter is left out, since the loop model covers it.
Credit is reduced to the nondeterministic last-cell bit, and accept and
refusal to the choice of when an accepted grant is issued.

Arbiter loop model
------------------

``model/arbiter_loop.m`` follows one arbiter cycle by cycle with three queues,
an SRAM of three words, a staging FIFO of two entries and quanta of 1 and 2.
The pickers are reduced to a nondeterministic accept bit in p1. The model
holds the cell phase, the queue states, the head and tail registers, the head
word registers and the follower word registers (next, credit, quantum each),
the SRAM read in flight, two parking registers, the grant in flight, a
pending register write and the output's pass-disable bit. The SRAM ports are
used on exactly these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - end of p0
     - none
     - tail link of the parked queue that rejoins
   * - end of p1
     - follower word, when it is not held
     - append, or a register write of a quantum (the register write wins the slot)
   * - end of p2
     - none
     - append, or a register write of a quantum
   * - end of p3
     - head word, or else the follower word when it is not held
     - credit field of the head word

The SRAM returns the old word when a read and a write meet on one address,
and the arbiter forwards the new data. Two such meetings can occur. The p1
read of the follower can meet an append behind it or a register write of its
quantum. The p3 read can meet the credit write when an emptying on that edge
unparks the queue whose turn ended in p2. Every link write and register write
to a word held in the head or follower registers also updates those
registers. The model lets a register write take the p1 slot as well, which
the specification gives to appends only, so it checks more orders than the
arbiter uses.

A message can arrive in every cycle and at most one leaves the FIFO per
cycle. An append waits for a p1 or p2 slot. Removal of a LEAVING head is
decided in p2 from its state then. A non-empty message for the queue removed
in that p2, or any non-empty message in a cycle that empties the list, stays
in the FIFO for one cycle. When the list is emptied with a grant in flight,
that grant's head and tail update is cancelled and its accept only charges
the credit. A removal in flight is dropped by the emptying in the same way.

A head whose turn ends is parked as the specification states. It rejoins at
the tail at the end of p0 when both parking registers are full, or becomes
head and tail at the end of p2 when the list would otherwise keep or lose its
only queue, and an empty message takes it out of the parking as ``IDLE``.
When no queue in the list is LISTED while a queue is parked, the list is
emptied and the oldest parked queue becomes head and tail on that edge, while
the other stays parked. An emptying on the edge that ends p3 moves the loop
read to the new head. A message for the head on a p2 edge that may park or
remove it stays in the FIFO for one cycle, and so does a message for a queue
that leaves the parking on the current edge, by a rejoin or by an emptying.

The follower is the queue named by the head's link, so a head that is also
the tail has none. A head that is LEAVING at its p0 check, with a LISTED
follower whose word is held or was read on the p3 edge, is passed. The
follower is granted from its own word and becomes head on the edge that ends
p0, where the head registers take its word, and the passed queue becomes
``IDLE``. A message for the passed queue on that edge stays in the FIFO for
one cycle. A head that moves or leaves in p2 hands over to its follower, whose
word moves into the head registers at the end of p3, after the credit write
of the old head. The follower registers are dropped on a pass, on that move
and on an emptying, and the next follower is then read on the following p3 or
p1 edge.

A rule flips the pass-disable bit between any two cycles, so every change of
the bit meets every phase and every state. Each cycle uses the bit it starts
with. While the bit is set the follower valid flag is cleared on every edge, a
follower word that lands is not loaded, no pass is made, a new head is never
taken from the follower registers, and a list is emptied only when nothing is
parked. Follower reads are issued by the same rules as with the bit clear, on
the p1 edge whenever the head word is held and the follower is not, and on the
p3 edge whenever the head word is kept. The constant ``PASS_DISABLE_FLIPS``
set false holds the bit clear, which gives the model as it was before the bit.

The model checks the following:

* a walk from the head along the SRAM links, followed by the parking
  registers, visits every LISTED or LEAVING queue once, ends at the tail, and
  matches the order of a reference list updated by appends, parks, rejoins,
  passes and removals,
* every parked queue is LISTED, and the list is not empty while a queue is
  parked,
* in p1 and p2 the head word registers equal the SRAM word, and in p3 their
  link does,
* the follower registers, while valid, equal the SRAM word of the queue named
  by the head's link, which is never a parked queue (in p3 they may instead
  hold the queue that became head at the end of p2),
* after a pass the passed queue is ``IDLE`` and in neither the list nor the
  parking,
* no pass, no head taken from the follower registers and no emptying of a list
  with a parked queue is made in a cycle with the pass-disable bit set,
* a parked queue waits at most one cycle behind a list with no LISTED queue,
  counting only cycles with the bit clear,
* a queue that stays LISTED in the list never loses two p0 checks in a row to
  LEAVING heads whose LISTED follower could not be passed, while the bit is
  clear at both checks and in every cycle between them,
* no backlogged queue is lost and no unexpected message reaches the arbiter,
* once the inputs stop, every announced queue can still be granted and the
  FIFO drains.

Error correction, a follower word with an uncorrectable error, the list
rebuild, register reads (and their wait behind the p1 follower read) and the
other 125 queues are left out. The model finds an emptying from the queue
states, not from the count of LISTED queues that the arbiter keeps, and it
does not model the ``first`` and ``short`` bits of a grant. With three queues
a LEAVING head with a LISTED follower can meet one parked queue, but two
LEAVING entries ahead of a LISTED queue occur only with no queue parked. The
quanta are limited to 1 and 2, which is enough to produce both last and
non-last grants. With the bit flipping, register writes go only to queues 0
and 1, so queue 2 keeps quantum 1. The run with the bit held
clear keeps register writes to every queue. The model does not check that the
follower valid flag is cleared while the bit is set, only that no pass and no
head transfer uses the follower registers then.

Register handshake model
------------------------

``model/register_handshake.m`` follows the register port of release 1.4
across both clock domains. There is one rule for a ``clk`` edge and one for a
``reg_clk`` edge. Each updates every flop of its domain from the values before
the edge, as the RTL does, and the edges of the two clocks interleave freely
within the clock bound below. The model holds these registers:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
   * - ``reg_clk``
     - both flops of the ``reg_rst_n`` reset synchronizer, both flops of
       ``u_clk_reset_copy``, ``request_level_q``, ``ack_q``,
       ``done_fresh_q``, ``finish_q``, the host fields, both flops of
       ``u_done_sync``
   * - ``clk``
     - both flops of the ``rst_n`` reset synchronizer, ``init_done``,
       ``state_q``, ``done_level_q``, ``cut_off_q``, the fields latched from
       the host fields, both flops of ``u_request_sync``, ``read_data_q``, and
       whether ``cfg_request`` has been high for a cycle

An access is reduced to a tag and a kind, local register or arbiter access.
The fields carry only the tag, and ``read_data_q`` only records whether it
holds the data of the access in the host fields. As in the RTL, a ``clk``
reset leaves that record as it is, and only the edges that load
``read_data_q`` change it, the end of ``DECODE`` and of an arbiter slot, also
when the reset is applied on that edge. Reads and writes are not told apart,
so every access is checked both for its effect and for the data returned with
it. The tags form a scalarset of three, since the host's
request, the host fields and the ``clk`` side's fields name at most three
accesses. The records of an access that nothing names any more are undefined.

The host presents a new access while ``reg_req`` and ``reg_ack`` are low,
holds it until ``reg_ack`` rises and then drops ``reg_req``. ``reg_rst_n`` can
fall at any time. The host then drops ``reg_req`` and abandons its access, and
it can present the next one as soon as ``reg_rst_n`` rises, while ``reg_reset``
is still high. ``rst_n`` can fall and rise at any time. Each of its edges
reaches the copy and the ``clk`` side's synchronizer in two steps, in either
order, with at most one ``clk`` edge between them, as the constraints' bound
of one ``clk`` period allows. The step that takes the fall clears both flops
of that synchronizer, and at the copy also ``done_fresh_q``, as their
asynchronous clears do. The ``clk`` side takes the reset on its first edge
after the fall has reached it, and clears its done level there, not at the
fall. A pulse may hold no edge of either clock, so every pulse from the
specified minimum up is covered. The initialization ends at any time allowed
by the bound below. The arbiter ends a slot on any ``clk`` edge from the
second one after ``cfg_request`` rises, so a slot can be held for any time, as
by a list rebuild. A synchronizer flop takes the value of its input at the
edge, and a metastable capture is covered by the edge falling before or after
the change.

Each fix can be switched off by its constant:

.. list-table::
   :header-rows: 1

   * - Constant
     - Set false
   * - ``FIX_CUT_OFF``
     - the register port of releases 1.0 and 1.1, without the mark of an access
       cut off by ``reg_rst_n``
   * - ``FIX_SAME_CYCLE``
     - the completion looks at ``cut_off_q`` alone
   * - ``FIX_CLK_RESET_COPY``
     - the copy takes the reset but ``done_fresh_q`` stays 1, which leaves the
       ``reg_clk`` side of release 1.2 with ``finish_q`` added
   * - ``FIX_LOW_AFTER_RELEASE``
     - ``done_fresh_q`` is cleared as the copy is asserted but set by a low of
       ``done_sync`` on any edge, also while the copy is asserted

The fixes rest on the clock and reset rules of the specification, which the
model assumes as four constants:

.. list-table::
   :header-rows: 1

   * - Constant
     - Assumption
     - Real value
   * - ``CLOCK_BOUND``
     - at least three ``clk`` edges fall between any two consecutive
       ``reg_clk`` edges, at all times
     - 8 or 9 edges at 850 MHz, 10 in the 1 GHz grade
   * - ``PULSE_BOUND``
     - the fall of every ``rst_n`` pulse reaches the clears of both
       synchronizers before its rise reaches either, an assumption about how
       the pulse is delivered
     - the minimum pulse of the interface at the pin, each edge reaching
       both clears within one ``clk`` period
   * - ``INIT_BOUND``
     - at least three ``reg_clk`` edges fall between the ``clk`` edge that
       releases the reset and the end of the initialization, as in any
       initialization of three ``reg_clk`` periods
     - 128 ``clk`` cycles, 15 or 16 edges at 850 MHz and 12 or 13 in the
       1 GHz grade
   * - ``INIT_PERIOD``
     - at least one ``reg_clk`` edge falls there. Set false it lets the
       initialization end before any, whatever ``INIT_BOUND`` holds
     - as above

The model counts the ``clk`` edges since the last ``reg_clk`` edge, up to
three, the ``reg_clk`` edges since the last ``clk`` edge in reset, up to
three, and the ``clk`` edges between the two steps of an edge of ``rst_n``, up
to one. The two parts of the clock bound and the two bounds on the
initialization are separate constants so that each, switched off, shows its
own fault. Nothing else is assumed about the clock ratio or the length of a
reset. Every bound is a count of edges, so an initialization with three
``reg_clk`` edges in it can last just over two periods. Below, E1 and E2 are
the two ``reg_clk`` edges after ``reg_rst_n`` rises, at which the reset is
still held, and E3, the next, is the first edge at which the request level can
rise again, as in the interface specification. The model also lets
``reg_rst_n`` rise before any ``reg_clk`` edge has fallen, a pulse shorter
than the interface allows. The traces below that hold a ``reg_rst_n`` pulse
are of such pulses, so there E1 is also the first edge at which the reset
takes effect.

An access is performed when its local register or arbiter slot takes effect,
and its done level is raised when its completion sets ``done_level_q``. The
rule of the interface specification for ``rst_n`` is checked on the
``reg_clk`` edge on which ``finish_q`` raises ``reg_ack``. When the fall of
``rst_n`` reaches either place, every done level on its way is marked old, in
``done_level_q`` and in both flops of ``u_done_sync``. A finish decided from an
old level counts as given before the reset only while the fall has reached
one place and not yet the other, which is within the bound after the fall.
Any other acknowledge that follows a finish from an old level is the fault of
design review V3.
Otherwise the acknowledge is correct if the access was performed after the
last fall of ``rst_n`` at the ``clk`` side, or if its done level was raised
before that fall and its finish was decided within the bound. With no fall of
``rst_n`` since the access was presented, the access must have been
performed.

The model checks the following:

* no ``reg_ack`` follows a finish decided from an old done level outside the
  bound,
* an acknowledged access satisfies the rule above,
* it is acknowledged with its own data,
* no access is performed twice, except once more after an ``rst_n`` that fell
  before its acknowledge,
* no access is performed after its acknowledge,
* no access is performed while the ``clk`` domain is in reset or
  initializing,
* no state is reached in which only a reset can end the handshake, with the
  request level, the done level and both flops of ``u_done_sync`` high,
  ``done_fresh_q`` clear, ``finish_q`` low, the ``clk`` side in ``DONE`` and
  no reset asserted or on its way,
* once no reset falls any more, every access is acknowledged (rumur
  ``liveness``).

The last two overlap. rumur checks liveness only after the whole search, so a
search that also reaches another fault stops there first, and it reports a
liveness failure without an error trace. The wait that the model finds
without ``PULSE_BOUND`` or ``INIT_PERIOD`` is therefore also an invariant,
which stops the search on the shortest path to it.

A cut-off access cannot be performed after the access that follows it, since
the ``clk`` side holds one access at a time and takes it from the host fields,
which only a new start changes. This order is not checked separately.

The model of release 1.4 needs at least two ``reg_clk`` edges in the
initialization. With one (``INIT_BOUND`` false), an access whose finish was
decided within the bound keeps its request level high until the edge on which
``reg_ack`` rises, and the ``clk`` side can take it once more from that level
and perform it after its acknowledge. With none (``INIT_PERIOD`` false), the
new done level can rise before the copy's first flop takes the rise of
``rst_n``, and the handshake waits for a reset. With two (``INIT_MARGIN``
false) it passes, and ``make model`` runs that copy beside the model itself.
The specification asks for three periods, which hold at least three edges, for
a capture in ``u_done_sync`` near the edge that counts and for the skew of the
rise.

The address decode and the arbiter are left out, and the kind of an access
stands for its decode. The arbiter's write, which is made one cycle before
``cfg_done``, and the sensor control write, which the sensor control register
takes on the ``clk`` edge after the one that ends ``DECODE``, are taken as
made on the completion. Data values, the scan mode and the other ports are
left out. The initialization may end one ``clk`` edge earlier than in the RTL,
which only adds behaviour. A metastable capture of an edge of
``rst_n`` by the first flop of a synchronizer is covered by that edge
reaching the synchronizer before or after the clock edge.

With every constant true the model passes (see Model runs). The model of
release 1.2 began with an earlier form of the clock bound, at least three
``clk`` edges between E1 and E3 with the initialization free, and found four
faults. The first, a done level on its way through ``u_done_sync`` when
``rst_n`` falls, occurs with the real clocks in releases 1.0 to 1.3, and
release 1.4 removes it except after a finish decided within the bound
(``FIX_CLK_RESET_COPY``). The stated bound excludes the
other three:

* An access that completes on the first or second ``clk`` edge after E1, on
  the old high ``request_sync``, raises its done level for one cycle, and E2
  takes it for the next access. This needs fewer than three ``clk`` edges
  between E1 and E2, which ``CLOCK_BOUND`` excludes.
* The next access's fields, loaded during ``reg_reset``, are taken by
  ``IDLE`` on the stale high level of the cut-off access, so the access is
  performed as cut off and again later. This also needs fewer than three
  ``clk`` edges between E1 and E2.
* An initialization that ends before the done level of an access performed
  before ``rst_n`` has arrived lets DECODE take the access again and overwrite
  ``read_data_q`` before the acknowledge. ``INIT_BOUND`` excludes it.

Model runs
----------

Run with ``make model`` on 4 threads, which runs the arbiter loop model twice,
with the pass-disable bit flipping and with it held clear, and the handshake
model twice, with three and with two ``reg_clk`` edges in the initialization:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - status_messages
     - 3,675,304
     - 29,192,016
     - 97
     - no error
   * - arbiter_loop, bit flipping, register writes to queues 0 and 1
     - 2,543,340
     - 10,777,326
     - 38
     - no error
   * - arbiter_loop, bit held clear (``PASS_DISABLE_FLIPS`` false)
     - 4,793,796
     - 15,797,430
     - 74
     - no error
   * - register_handshake
     - 192,838
     - 819,053
     - 1
     - no error
   * - register_handshake, two ``reg_clk`` edges in the initialization
       (``INIT_MARGIN`` false)
     - 197,786
     - 847,999
     - 1
     - no error

With a staging FIFO of two entries and two cells per queue the status-message
model took more than five minutes, so each queue holds at most one cell. The
arbiter loop model had 2,599,758 states (48 s) before the follower registers,
the pass and the emptying with parked queues were added, and it keeps its
three queues. With the bit held clear it gives the states and rules of the
model before the bit. With the bit flipping and register writes to all three
queues it had 11,396,952 states and took 320 s with no error, so that run
writes only two queues. The times were measured while other jobs ran on the
machine.

The handshake model finishes in about a second with no error, its invariants
and its liveness property holding, and so does its copy with two edges in the
initialization. It had 45,290 states before the copy of the ``clk`` reset.
``make model`` took 3 min 40 s in all.

``make model-handshake`` runs the handshake model, its copy with two edges in
the initialization, and its four cases of release 1.4
(``FIX_CLK_RESET_COPY``, ``FIX_LOW_AFTER_RELEASE``, ``PULSE_BOUND`` and
``INIT_PERIOD``). It compares each trace with the one kept in
``tests/cases/`` and fails on a missing counterexample or a changed trace. It
takes about 15 s, which suits CI.

Each fix was switched off in turn by ``make model-cases``. Every variant
fails, and its trace is kept in ``tests/cases/``. Each search runs on one
thread, in a fixed breadth-first order, so it keeps a shortest trace and two
runs write identical files. All variants took about 190 to 230 s before the
cases of release 1.4, against 84 to 98 s on 4 threads, and 4 min 38 s with
them, measured while other jobs ran. The arbiter loop traces come from the
model with the bit flipping, and the 15 fixes from before the pass disable
fail with the same property as in the model before the bit. With the model of
release 1.4 the status-message and arbiter loop traces came out unchanged. The
four handshake traces of release 1.2 changed, since every acknowledge now
follows ``finish_q`` one ``reg_clk`` edge later and the state holds the new
registers.

.. list-table::
   :header-rows: 1

   * - Constant set false
     - Hazard shown
     - Property that fails
     - Case
   * - ``FIX_R4``
     - register write of the head's quantum overwritten by the loop's credit write
     - head word registers match the SRAM word
     - ``arbiter_loop_r4.trace``
   * - ``FIX_R5``
     - append to a list of one queue writes the head's link, head registers keep the old one
     - head word registers match the SRAM word
     - ``arbiter_loop_r5.trace``
   * - ``FIX_R7``
     - LEAVING head made LISTED in p1 and still removed in p2
     - no backlogged queue is lost
     - ``arbiter_loop_r7.trace``
   * - ``FIX_HOLD_MESSAGE``
     - non-empty message taken in the cycle that removes its queue or empties the list
     - list holds each LISTED or LEAVING queue once, in order
     - ``arbiter_loop_hold_message.trace``
   * - ``FIX_CANCEL_UPDATE``
     - grant in flight moves the head of a list emptied in p1 or p2
     - list holds each LISTED or LEAVING queue once, in order
     - ``arbiter_loop_cancel_update.trace``
   * - ``FIX_READ_FORWARD``
     - p3 read of the queue that an emptying unparks returns the credit that the
       p3 write of its own turn end replaces
     - head word registers match the SRAM word
     - ``arbiter_loop_read_forward.trace``
   * - ``FIX_PARK_HOLD``
     - empty message for the head taken on the edge that parks it, which leaves
       a LEAVING queue parked
     - every parked queue is LISTED
     - ``arbiter_loop_park_hold.trace``
   * - ``FIX_UNPARK_EMPTY``
     - emptying only when no queue at all is LISTED, so a parked queue waits
       behind a LEAVING head
     - a parked queue waits at most one cycle behind a list with no LISTED queue
     - ``arbiter_loop_unpark_empty.trace``
   * - ``FIX_UNPARK_READ``
     - p3 read made at the old head on the edge on which an emptying unparks a
       queue, whose head registers then take the old head's word
     - head word registers match the SRAM word
     - ``arbiter_loop_unpark_read.trace``
   * - ``FIX_PASS_HOLD``
     - non-empty message for a LEAVING head taken on the edge that passes it
     - a passed queue is ``IDLE`` and out of the list and the parking
     - ``arbiter_loop_pass_hold.trace``
   * - ``FIX_FOLLOWER_LINK``
     - append behind the follower, on the p2 edge that loads its word, not
       written into the follower registers
     - follower registers match the SRAM word
     - ``arbiter_loop_follower_link.trace``
   * - ``FIX_FOLLOWER_QUANTUM``
     - register write of the follower's quantum not written into the follower
       registers
     - follower registers match the SRAM word
     - ``arbiter_loop_follower_quantum.trace``
   * - ``FIX_FOLLOWER_READ_FORWARD``
     - p1 follower read meets an append behind the follower and returns the old
       link
     - follower registers match the SRAM word
     - ``arbiter_loop_follower_read_forward.trace``
   * - ``FIX_FOLLOWER_CLEAR``
     - follower registers kept valid through an emptying in p2
     - follower registers match the SRAM word
     - ``arbiter_loop_follower_clear.trace``
   * - ``FIX_FOLLOWER_P1_READ``
     - no follower read on the p1 edge, so after a LEAVING head that could not
       be passed, the next head's follower is not held either
     - a LISTED queue never loses two p0 checks in a row to LEAVING heads
     - ``arbiter_loop_follower_p1_read.trace``
   * - ``FIX_DISABLE_READY``
     - follower registers kept usable while the pass-disable bit is set, so a
       head that leaves in p2 is taken from them at the end of p3 with the bit
       set
     - no head transfer while the bit is set
     - ``arbiter_loop_disable_ready.trace``
   * - ``FIX_DISABLE_ARRIVED``
     - follower word of the p3 read used when it lands with the bit set, so a
       LEAVING head is passed at p0 with the bit set
     - no pass while the bit is set
     - ``arbiter_loop_disable_arrived.trace``
   * - ``FIX_DISABLE_EMPTY``
     - list whose only LISTED queue is parked emptied with the bit set
     - no emptying with a parked queue while the bit is set
     - ``arbiter_loop_disable_empty.trace``
   * - ``FIX_DISABLE_LOSS_COUNT``
     - bit set in p1 and p2 of the cell time in which the head is removed: the
       follower word that lands in p2 is not loaded, the new head is read at p3
       without its follower, and a LISTED queue loses the next p0 check too,
       with the bit clear again
     - a LISTED queue never loses two p0 checks in a row
     - ``arbiter_loop_disable_loss_count.trace``
   * - ``FIX_CUT_OFF``
     - lost write of releases 1.0 and 1.1, in which an access cut off by
       ``reg_rst_n`` completes after E1 unmarked and raises its done level,
       E2 takes it, and the next access is acknowledged before it is
       performed. In the kept trace an arbiter access waits in
       ``WAIT_ARBITER`` and completes as its slot ends, on the third ``clk``
       edge after E1, and the next access is an arbiter access, still
       waiting for its slot when ``finish_q`` raises ``reg_ack``
     - access acknowledged that was not performed
     - ``register_handshake_cut_off.trace``
   * - ``FIX_SAME_CYCLE``
     - an access completes on the third ``clk`` edge after E1, where
       ``request_sync`` first reads 0, so it is not yet marked and its done
       level is high for one cycle, which E2 takes for the next access. In
       the kept trace an arbiter access completes from ``WAIT_ARBITER``, and
       the next access is an arbiter access as in the trace above
     - access acknowledged that was not performed
     - ``register_handshake_same_cycle.trace``
   * - ``FIX_CLK_RESET_COPY``
     - the fault V3 of releases 1.0 to 1.3. A local access is decoded, the
       fall of ``rst_n`` reaches the copy, the access raises its done level on
       the one ``clk`` edge before the fall reaches the ``clk`` side, and the
       ``clk`` side clears it on its next edge. ``u_done_sync`` still carries
       the level, ``finish_q`` is set on the third ``reg_clk`` edge after the
       fall and ``reg_ack`` rises on the fourth, with ``rst_n`` still low, for
       an access that the reset undid
     - acknowledge from a done level raised before the clk reset
     - ``register_handshake_clk_reset_copy.trace``
   * - ``FIX_LOW_AFTER_RELEASE``
     - the stale done level of J1. The same access and fall as above, but the
       first ``reg_clk`` edge after the fall, with the copy asserted, takes
       ``done_sync`` low and sets ``done_fresh_q``, while the old level is on
       its way through ``u_done_sync``. It decides the finish two edges later
     - acknowledge from a done level raised before the clk reset
     - ``register_handshake_low_after_release.trace``
   * - ``CLOCK_BOUND``
     - with no ``clk`` edge between E1 and E2 and one between E2 and E3, the
       next access's fields, loaded during ``reg_reset`` at E2, are taken by
       ``IDLE`` on the old high ``request_sync`` of a local access cut off by
       ``reg_rst_n``. The next access is performed as cut off, and again
       from its own request level
     - access performed twice
     - ``register_handshake_clock_bound.trace``
   * - ``PULSE_BOUND``
     - the wait of J3. An ``rst_n`` pulse reaches the copy but not the
       ``clk`` side, and the host's access starts while it lasts. The ``clk``
       side performs the access and raises its done level, which both flops
       of ``u_done_sync`` hold when the copy is released, so ``done_fresh_q``
       is never set and the ``clk`` side waits in ``DONE``
     - no access waits for a reset to end its handshake
     - ``register_handshake_pulse_bound.trace``
   * - ``INIT_BOUND``
     - with one ``reg_clk`` edge in the initialization, a local access
       raises its done level and ``done_sync`` is high when the fall of
       ``rst_n`` reaches the ``clk`` side. The next ``reg_clk`` edge, before
       the fall reaches the copy, decides the finish, which counts as given
       before the reset. The initialization ends after one ``reg_clk`` edge,
       the one on which ``reg_ack`` rises, and ``IDLE`` takes the access once
       more from the old high ``request_sync`` and performs it after its
       acknowledge, which restores a write that the reset cleared
     - access performed after its acknowledge
     - ``register_handshake_init_bound.trace``
   * - ``INIT_PERIOD``
     - the wait of J4. The host's access starts during an ``rst_n`` pulse,
       whose rise reaches the ``clk`` side one ``reg_clk`` edge before the
       copy. The initialization ends with no ``reg_clk`` edge, and the access
       is performed and raises its done level before the copy's first flop
       takes the rise. ``done_sync`` is high from the copy's release on, so
       ``done_fresh_q`` is never set and the ``clk`` side waits in ``DONE``
     - no access waits for a reset to end its handshake
     - ``register_handshake_init_period.trace``
   * - ``FIX_EMPTY_GRANT``
     - input sends a second empty message for a grant that names an empty queue
     - unexpected message (empty message for a queue that is not LISTED)
     - ``status_messages_empty_grant.trace``
   * - ``FIX_REANNOUNCE``
     - input does not announce its non-empty queues again after a clk reset
     - no backlogged queue is lost
     - ``status_messages_reannounce.trace``

``FIX_PARK_HOLD`` turns off three holds: for a head parked on a p2 edge, for a
queue that rejoins, and for a queue that an emptying unparks. The search stops
at the first hazard, so the kept trace shows only one of them.
``FIX_UNPARK_EMPTY`` and ``FIX_FOLLOWER_P1_READ`` switch off parts of the rule
rather than a hold or a forward. Each of their variants stops at one of the
two waiting checks, which shows that these checks can fail.

The first three ``FIX_DISABLE`` constants switch off the three parts of the
pass disable in the arbiter: the gate on the follower registers, the gate on a
follower word that lands, and the gate on the emptying with parked queues.
``FIX_DISABLE_LOSS_COUNT`` belongs to the check, not to the arbiter. Set
false, the check counts lost p0 checks across cycles with the bit set, and the
model found the case above on its first run with the bit. The arbiter was not
changed for it. It costs one cell time after a short set of the bit and loses
no queue, so the check now applies only while the bit stays clear.

``CLOCK_BOUND``, ``PULSE_BOUND``, ``INIT_BOUND`` and ``INIT_PERIOD`` are
assumptions about the clocks and resets, not fixes, and are switched off by
``make model-cases`` in the same way. ``INIT_MARGIN`` is neither. Its copy
must pass and is run by ``make model``.
``FIX_CUT_OFF`` set false also drops the look at ``request_sync`` of the
completing cycle, so its kept trace completes the access on the same edge as
the ``FIX_SAME_CYCLE`` trace, and the two traces differ only in the mark.
Both need exactly three ``clk`` edges between E1 and E2, which the real clocks
never give but the stated bound allows. A copy of the ``FIX_CUT_OFF`` variant
with no ``rst_n`` and at least eight ``clk`` edges in every ``reg_clk``
period, run by hand, shows the lost write with the real clock ratio (6,126
states). An arbiter access waits across a ``reg_rst_n`` pulse, and its done
level acknowledges the next access.

With ``CLOCK_BOUND`` false the search of release 1.4 stops at the second
fault excluded above, the host fields loaded during ``reg_reset``. Up to
release 1.3 it stopped at the first, in which DECODE takes the cut-off access
on the first ``clk`` edge after E1 and the next access is acknowledged after
E3 without having been taken. That trace is one ``reg_clk`` edge longer with
``finish_q``. A search on 4 threads of the model of release 1.2 stopped at the
second fault as well. The case in which an
arbiter access waiting for its slot completes with no ``clk`` edge between E1
and E2, on the old high ``request_sync`` and after the next access's fields
have been loaded, is reached as well when a copy of this variant makes that
completion an error and drops the other errors (27,667 states).

Reference model
---------------

``model/reference.py`` models all 16 inputs, 16 outputs and 8 classes. Message
transport is cycle-accurate: request links with two-entry buffers and
registered ready, the crossbar with its younger-entry rule and round-robin
pointer, staging FIFOs of 8 entries (the RTL uses 4), appends in p1 and p2 only,
and grant delivery at the end of p2. The input-port block transfers the message
that a grant causes on the second edge after the grant link edge, as the
testbench does (``--response``). Grants, accepts and list updates run once per
cell in p0, p1 and p2, and removals, list emptying, parked queues and held
messages follow the loop model. ``--park-depth`` sets the number of parking
registers (2 in the design, 0 for the earlier rule that linked a head at the
tail at once). The emptying with parked queues (``--unpark-on-empty``) and the
pass of a ``LEAVING`` head at p0 with one follower (``--skip 1``) are on by
default, and ``--no-unpark-on-empty --skip 0`` gives the rule before them.
The pass-disable bits are set from the first cycle by ``--pass-disable MASK``,
toggled at a given cycle by ``--pass-toggle CYCLE:MASK`` (repeatable, cycles
counted from the reset) and toggled at random by ``--pass-random PERIOD``, which
flips each bit once in ``PERIOD`` cycles on average. An output whose bit is set
makes no pass at p0 and does not empty a list while a queue is parked, and each
decision uses the bit of its own cycle. The model makes the pass whenever the
bit is clear at p0, since it keeps no follower registers, so it does not show
the cell time that a change of the bit can cost after it is cleared (see Model
runs).
A removal in flight is dropped when the list is emptied, which
is a choice of the models that the arbiter follows. With every queue
backlogged no message flows after the lists have filled, so a cell whose
decisions will repeat unchanged is skipped ahead to the next credit that runs
out. The loss counts and the LFSR of ``lag_64`` change in every cell time with
a grant, so its runs skip nothing and take minutes where those of the other
pickers take seconds.

The picker is chosen with ``--policy``. ``lag_64`` is the picker of the
specification. It takes the eight tiers, with first grants alone in tier 1,
sets ``short`` for a credit of 64 or less and keeps the two loss counts of
every output (``LAG_STEP``, ``LAG_LIMIT``, ``LAG_BEHIND``, ``LONG_LAG_LIMIT``,
``LONG_LAG_STARVED``), whose short count saturates at 63 and sets ``behind``
from 32. Its pointer is the low four bits of the LFSR. After the hold rules of
a cell time, the first starved free output from the pointer takes over the
newer of two holds unless that one is starved, and the holds and the LFSR take
effect from the next cell time. ``tier_64`` is the picker of release 1.7, kept
for comparison. It has the tiers of 1.8 without the loss counts, so tiers 1 to
3 form one and tier 5 and the takeover are absent, and its pointer moves one
past the last free output accepted.
``refused_64``, ``random_64``, ``behind_64`` and ``swap_64`` are variants of
``tier_64`` that were tried on the fills (see Fill orders). ``contract`` is
the earlier picker, which takes free grants with ``first`` or ``last`` set,
then held outputs, then the other free grants. ``one_hold``, ``short_64``,
``release_*`` and ``yield_*`` are the pickers tried and dropped, ``no_first``
and ``age`` are variants of the earlier picker without the first-grant tier and
with refused outputs taken oldest first, and ``rotate`` (a pointer that moves
every cell) and ``oracle`` (shortest remaining turns first) serve for
comparison.

Throughput and class shares are measured per output over whole list rounds,
starting one round after the lists have filled. A round is as many turn
completions as the list holds queues. Over whole rounds every queue is granted
exactly its quantum, so the class share error is zero by construction and only
confirms the credit arithmetic. The window columns are measured over the first
20,000 cell times after the fill, which is about what a testbench run can
afford.

The cases are the following:

* ``fill_output_fastest_*``: every input announces its 128 queues with the
  output varying fastest,
* ``fill_random_*``: every input announces its queues in its own random order,
* ``q1``, ``q64``, ``q4095``: all quanta equal, ``mixed``: each queue's quantum
  drawn from 1, 64 and 4095,
* ``case3_*``: class 0 at quantum 4095 and the other classes at 1,
  ``class_fastest`` announcing all classes of one output together so that
  every list repeats the pattern,
* ``case4_latency``: input 3 holds outputs 0 and 1 in turns of 4095 cells when
  it announces a queue to the empty list of output 15, over 32 arrival cycles,
* ``case4_contention``: as ``case4_latency``, with outputs 2 to 13 also
  granting input 3 one-cell turns,
* ``burst_latency``: input 0 announces one-cell queues to all 16 empty outputs,
* ``case5_stale``: output 7 gets 127 one-cell queues and then a backlogged one,
  all at quantum 1,
* ``case5_small_lists``: the testbench's case of ``+test=small_lists``, in
  which output 0 gets 127 one-cell queues and the queue of input 15, class 7
  with 8 cells in one burst, counting the idle cell times between that queue's
  first and second grant, from each of the four cell phases,
* ``order_two``, ``order_three``: lists of two and three queues at quantum 1,
  which must be served in strict round-robin order.

Picker of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``python3 model/reference.py --case CASE --policy lag_64 --seed 1
--rounds 8`` for each case, with two parking registers and staging FIFOs of 8
entries. A case takes 4 to 16 s with quanta of 1 and 64, 97 to 124 s with
class 0 at 4095, about 6 minutes with mixed quanta and 12 to 15 minutes with
every quantum at 4095. The last column is the worst output with the picker of
release 1.7, made in the same way with ``--policy tier_64``. The other columns
were last made with ``pypy3`` in place of ``python3``, which runs the same
script about three times faster and gives the same figures.

.. list-table::
   :header-rows: 1

   * - Case
     - output_grant_pct_min
     - class_share_error_pct
     - Window grant % min
     - Window share error %
     - ``tier_64`` grant % min
   * - fill_output_fastest_q1
     - 91.76
     - 0.000
     - 92.58
     - 0.54
     - 91.27
   * - fill_output_fastest_q64
     - 100.00
     - 0.000
     - 98.05
     - 25.32
     - 100.00
   * - fill_output_fastest_q4095
     - 100.00
     - 0.000
     - 0.00
     - 700.00
     - 100.00
   * - fill_output_fastest_mixed
     - 89.63
     - 0.000
     - 52.35
     - 969.67
     - 90.37
   * - fill_random_q1
     - 88.89
     - 0.000
     - 89.49
     - 0.22
     - 89.20
   * - fill_random_q64
     - 87.82
     - 0.000
     - 86.23
     - 11.24
     - 88.66
   * - fill_random_q4095
     - 87.78
     - 0.000
     - 75.91
     - 518.31
     - 88.28
   * - fill_random_mixed
     - 87.68
     - 0.000
     - 85.17
     - 309.47
     - 88.11
   * - case3_output_fastest
     - 99.88
     - 0.000
     - 0.00
     - 100.00
     - 99.91
   * - case3_class_fastest
     - 99.87
     - 0.000
     - 0.00
     - 100.00
     - 99.87
   * - case3_random
     - 89.29
     - 0.000
     - 67.95
     - 171.66
     - 92.08

With lists filled back to back the worst output is lower than with the picker
of 1.7 in seven of the nine cases below 100%, by up to 2.79 points
(``case3_random``), higher in ``fill_output_fastest_q1`` and the same in
``case3_class_fastest``. Every case stays above 85%, and the narrowest is
``fill_random_mixed`` with 87.68%. The throughput and
``case5`` runs report no protocol error. The other cases give these results,
and the picker of 1.7 gives the same in every one but ``case4_contention``:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - case4_latency
     - first grant 6 to 9 cycles after the link transfer
   * - case4_contention
     - first grant 6 to 9 cycles after the link transfer (6 to 29 with the
       picker of 1.7)
   * - burst_latency
     - 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21 and 23 cycles
   * - case5_stale
     - 1 of the next 192 cell times idle (46 of 237 with the parking alone,
       ``--skip 0 --no-unpark-on-empty``, and 123 of 314 with no parking,
       ``--park-depth 0`` as well)
   * - case5_small_lists
     - 0 idle cell times between the two grants in every start phase (9 or 10
       with the parking alone, 85 or 86 with no parking)
   * - order_two, order_three
     - B A B A and B C A B C A, strict round robin

The latencies of ``burst_latency`` above 12 cycles are those that the latency
rule of the specification allows. Counting, as the testbench does, the cell
times from 6 cycles after the transfer in which input 0 accepted two other
grants, every first grant came within 12 cycles plus 4 for each such cell
time, with at least 2 cycles to spare, and the latency of 23 cycles met 4 such
cell times. This count was made with a short script around the model's
``Switch`` class, which is not kept.

In ``case4_contention`` outputs 2 to 13 send input 3 the last grants of
one-cell turns. The first grant is alone in tier 1 and comes before them, so
it meets the 6 to 9 cycles of ``case4_latency``. The picker of 1.7 takes first
and last grants in one tier, in which the first grant waits up to 29 cycles.

Fill orders
~~~~~~~~~~~

The ``fills_*`` cases fill the lists as the testbench's workload does. Every
input announces its 128 queues in its own random order (even fills) or output
by output with the classes of each output in a random order (odd fills), and
waits 0 to 8 cycles at random before about half of its messages, so each list
takes its inputs in a random order. Each fill has its own seed, runs 2,000
cycles after the lists have filled and is then judged over 8 whole list rounds
of every output. ``fills_q1`` has quanta of 1, ``fills_straddle`` quanta of 1,
64 and 65 on classes 0, 1 and 2 modulo 3, ``fills_case3`` class 0 at 4095 and
the others at 1, and ``fills_mixed`` each quantum drawn from 1, 64 and 4095.

Made by ``python3 model/reference.py --case CASE --policy POLICY --rounds 8
--fills N --staging-depth 4``, with 40 fills of ``fills_q1`` and
``fills_straddle`` and 12 of the others. ``--jobs`` spreads the fills over
processes without changing the figures. ``make model`` ends with the four
cases of ``lag_64`` on 8 processes and two more (``make model-throughput``),
which fail when the worst output is below 85% or the class share error above
1%. The
figure is the worst output of any fill, with the number of fills below 85% in
parentheses:

.. list-table::
   :header-rows: 1

   * - Policy
     - fills_q1
     - fills_straddle
     - fills_case3
     - fills_mixed
     - Class share error
   * - ``lag_64``, the picker of the specification
     - 86.20% (0)
     - 85.94% (0)
     - 86.14% (0)
     - 83.01% (3)
     - 0.000%
   * - ``tier_64``, the picker of release 1.7
     - 80.94% (10)
     - 80.54% (4)
     - 86.47% (0)
     - 82.44% (3)
     - 0.000%
   * - ``refused_64``
     - 82.11% (13)
     - 82.44% (3)
     - 87.07% (0)
     - 83.38% (3)
     - 0.000%
   * - ``random_64``
     - 85.26% (0)
     - 83.94% (6)
     - 86.49% (0)
     - not run
     - 0.000%
   * - ``behind_64``
     - 83.86% (1)
     - 74.67% (8)
     - 84.76% (1)
     - not run
     - 0.000%
   * - ``swap_64``
     - 79.37% (8)
     - 86.46% (0)
     - not run
     - not run
     - 2.08%

``lag_64`` misses 85% in ``fills_mixed``, so ``make model-throughput`` fails
on that case. The loss with quanta of 4095 comes from outputs that wait behind
two held turns of 4095 cells. Some inputs hold more long queues than others,
and the outputs whose long turns fall on them wait there in every round.
Pickers that see the credit left in every head, or exact refusal totals, did
no better than 82.10% there (``runs/picker_lag.rst``).

The two more cases of ``make model-throughput`` are ``fills_by_class`` (12
fills, the quantum of class c set to c + 1) and ``case3_review_order``, the
lists filled in the order of second review case 3 with class 0 at 256, 512,
1024, 2048 and 4095 and the others at 1 (see Second review cases). ``lag_64``
gives 84.92% in ``fills_by_class``, one fill below 85%, and 86.58% in
``case3_review_order`` (91.90%, 86.58%, 96.49%, 96.09% and 95.41% by long
quantum), with no class share error. Over 48 fills at each staging depth
(seeds 1 and 2, 24 each) it stays above 85% with quanta of 1 at depths 4, 8
and 16 and with quanta of 1, 64 and 65 at depths 4 and 8, and misses with
quanta by class at every depth (84.07%, 84.99%, 83.80%) and with 1, 64 and 65
at depth 16 (84.42%). Ten changes of the tiers, the loss counts and the
holds were tried on those fills, and each one that lifted quanta by class
lowered another case (``runs/fill_orders_1_8.rst``).

The mean over all outputs of ``lag_64`` is 88.77% in ``fills_q1``, 90.08% in
``fills_straddle``, 91.80% in ``fills_case3`` and 88.87% in ``fills_mixed``.
With every other policy but ``swap_64`` it is 89.3% to 89.8% in ``fills_q1``
and ``fills_straddle``.
``refused_64`` stops the pointer at the first refused output, ``random_64``
takes the pointer from a 16-bit LFSR per input (x^16 + x^14 + x^13 + x^11 + 1)
in every cell time with a grant, ``behind_64`` gives priority within each tier
to an output refused within its last 9 accepted grants (``LOSS_STEP``,
``LOSS_PRIORITY``), and ``swap_64`` links a refused head behind the queue after
it. The cases marked not run were not made.

Port-order fills
~~~~~~~~~~~~~~~~

The ``ports_*`` cases fill the lists in the order of the testbench's random
fill-order run. Every input-port block sends output 0's queues first, then output 1's
and so on, with the classes of one output in a random order, and waits 0 to 8
cycles at random before about half of its messages. The window opens after the
longest output round plus 200 cell times and holds 8 whole list rounds of every
output. ``ports_q1`` has quanta of 1, ``ports_by_class`` the quantum c + 1 on
class c, ``ports_straddle`` quanta of 1, 64 and 65 as ``fills_straddle``, and
``ports_mixed`` each quantum drawn from 1, 64 and 4095. ``ports_sparse`` draws
each quantum as 4095 with chance 1/32 and otherwise as 1 or 64, and draws again
while some input would be asked for more than 1.5 grants per cell time with
every output at 100%.

``make model-port-fills`` runs them at staging depths 4, 8 and 16 (24, 48, 48,
14 and 6 fills) and fails where the worst output is below 85%. It takes about
15 minutes per policy on 14 processes under PyPy (``MODEL_PYTHON=pypy3
THROUGHPUT_JOBS=14``). The worst output of ``lag_64``, with the fills below
85% in parentheses:

.. list-table::
   :header-rows: 1

   * - Case
     - Depth 4
     - Depth 8
     - Depth 16
   * - ``ports_q1``
     - 86.71% (0)
     - 84.84% (1)
     - 84.70% (1)
   * - ``ports_by_class``
     - 83.71% (2)
     - 83.86% (4)
     - 83.51% (4)
   * - ``ports_straddle``
     - 85.84% (0)
     - 84.84% (1)
     - 84.43% (2)
   * - ``ports_sparse``
     - 84.86% (1)
     - 85.04% (0)
     - 85.25% (0)
   * - ``ports_mixed``
     - 82.59% (2)
     - 81.38% (5)
     - 79.19% (3)

The class share error is 0.000% in every fill. ``debt_64`` is the last
candidate of the search in ``runs/port_fills_1_8.rst``. It keeps a second long
count per arbiter (+7 for a refusal, -1 for an accept, floored at 0, up to
2^24 - 1), puts free short grants of ``behind`` outputs ahead of the other free
short grants, and lets the free output with the highest level (bit length of
the count above 8) take over the newer of two holds when its short count is
full and its level is at least 2 above that hold's. It replaces the takeover
of ``lag_64``. It gives 86.71%, 84.84% and 84.70% in ``ports_q1``, 86.08%,
85.41% and 83.00% in ``ports_by_class``, 82.73%, 85.24% and 84.29% in
``ports_straddle``, 85.57%, 85.30% and 86.62% in ``ports_sparse`` and 84.03%,
81.00% and 83.58% in ``ports_mixed``.

Earlier picker
~~~~~~~~~~~~~~

Made by ``python3 model/reference.py --summary --park-depth 0`` (policy
``contract``, seed 1, two whole rounds, 16 s), before the parking was added.
The bold figures miss 85%.

.. list-table::
   :header-rows: 1

   * - Case
     - output_grant_pct_min
     - class_share_error_pct
     - Window grant % min
     - Window share error %
   * - fill_output_fastest_q1
     - 89.51
     - 0.000
     - 91.98
     - 0.51
   * - fill_output_fastest_q64
     - 100.00
     - 0.000
     - 98.05
     - 25.32
   * - fill_output_fastest_q4095
     - 100.00
     - 0.000
     - 0.00
     - 700.00
   * - fill_output_fastest_mixed
     - **81.29**
     - 0.000
     - 37.60
     - 969.67
   * - fill_random_q1
     - 87.07
     - 0.000
     - 89.43
     - 0.25
   * - fill_random_q64
     - 86.20
     - 0.000
     - 86.24
     - 12.80
   * - fill_random_q4095
     - 86.20
     - 0.000
     - 61.09
     - 536.20
   * - fill_random_mixed
     - **77.86**
     - 0.000
     - 42.90
     - 540.45
   * - case3_output_fastest
     - 99.90
     - 0.000
     - 0.00
     - 100.00
   * - case3_class_fastest
     - 99.86
     - 0.000
     - 0.00
     - 100.00
   * - case3_random
     - 86.47
     - 0.000
     - 59.24
     - 166.45

Over 8 whole rounds (``--rounds 8``) the earlier picker gives 80.69% for
``fill_random_mixed`` and 81.83% for ``fill_output_fastest_mixed``.

Findings
--------

With quanta mixed at random per queue the earlier picker misses 85% on some
outputs (77.1% to 82.1% over three rounds with seeds 1 to 3). The loss comes from
a third output whose head is on an input that already holds two long turns. It
waits, refused, for a whole turn. The tiers for short grants remove that wait,
and with lists filled back to back the pickers of 1.7 and of the specification
meet 85% in every case over 8 whole rounds.

With the fills of the testbench's kind the picker of 1.7 misses 85%. Three or
more heads meet at one input in about 7% of cell times, as random heads would,
and one of them loses the cell time. A refused head is granted again
unchanged and the lists keep their order from round to round, so with the
round-robin pointer of 1.7 the same meetings return and the loss falls on a
few outputs. The loss counts, the tiers of ``behind`` outputs, the takeover of
a hold and the LFSR pointer share the loss out, so that no fill of
``fills_q1``, ``fills_straddle`` or ``fills_case3`` falls below 85%. The loss
itself stays, and the mean of ``fills_q1`` is 88.77% against 89.55% with the
picker of 1.7. With quanta drawn from 1, 64 and 4095 (``fills_mixed``) the
picker of the specification misses 85% (see Fill orders).

The pickers that were tried and dropped were run in the same way (``--case
CASE --policy POLICY --seed 1 --rounds 8``):

.. list-table::
   :header-rows: 1

   * - Policy
     - Case
     - Result
   * - ``one_hold``
     - fill_random_mixed, fill_random_q64
     - 84.58%, 85.80%
   * - ``release_256_64``, ``release_1024_256``
     - fill_output_fastest_q4095
     - 13.22%, 16.00% (R1 returns)
   * - ``release_256_64``, ``release_1024_256``
     - case3_output_fastest
     - 50.53%, 56.12%
   * - ``yield_64``, ``yield_1024``
     - fill_random_mixed
     - 98.88% and 89.66%, class share error 19.15% and 13.09%
   * - ``short_64``
     - fill_output_fastest_q64
     - 64.13% (61.85% over two rounds)

A substitute grant (``--substitute``), which grants the oldest parked queue
in place of a ``LEAVING`` head, is not used. With two parking registers it
brings ``case5_small_lists`` from 9 or 10 idle cell times to 0, but only
because the backlogged queue, which is parked, and queues that have just
drained are granted in those cell times. Grants that carry no cell rise from
20 to 61 in that case, ``case5_stale`` carries its 191 cells in the same 237
cell times, and a parked queue is granted beyond its quantum while another
backlogged queue waits in the list. With the picker of 1.7 the throughput,
latency and order cases do not change with it.

Stale entries
~~~~~~~~~~~~~

The list rules for stale entries, the pass at p0 and the emptying with parked
queues, were chosen from these options, each run with the picker of release
1.7 (``--policy tier_64 --seed 1 --rounds 8``) on every case. Only one output
grants in the two ``case5`` cases, so the picker plays no part in them, and
``lag_64`` gives the same figures in the rows of the parking alone and of the
chosen pair. The columns give ``case5_small_lists`` by start phase (idle cell
times, the cells of the whole burst) and ``case5_stale`` (idle cell times),
and then, over ``case5_small_lists``, the cell times with a ``LEAVING`` head
while a queue was ``LISTED``, the grants that carry no cell and the grants out
of turn.

.. list-table::
   :header-rows: 1

   * - Options
     - small_lists idle
     - burst cells
     - case5_stale idle
     - leaving, no-cell, out of turn
   * - ``--no-unpark-on-empty --skip 0`` (parking alone)
     - 9, 10, 10, 10
     - 209 to 210
     - 46
     - 50 to 51, 21 to 22, 0
   * - ``--substitute`` (not used, see above)
     - 0
     - 199 to 200
     - 8
     - 48 to 50, 62 to 63, 48 to 50
   * - ``--skip 1`` or ``--skip 2`` alone
     - 13
     - 172 to 173
     - 1
     - 13, 22, 0
   * - ``--advance 1`` (the pass made at p2)
     - 6
     - 165 to 166
     - 1
     - 6, 22, 0
   * - ``--empty-first``
     - 7
     - 205 to 207
     - 45
     - 47 to 49, 21, 0
   * - ``--unpark-on-empty`` alone
     - 0
     - 199 to 200
     - 46
     - 40 to 42, 21 to 22, 0
   * - ``--unpark-on-empty --skip 1`` (chosen)
     - 0
     - 159 to 160
     - 1
     - 0, 22, 0

The rest of the parking's 9 or 10 idle cell times came after the backlogged
queue's first grant, while the list held only ``LEAVING`` entries and that
queue was parked. A pass cannot reach a parked queue, so the pass alone does
worse, and the emptying with parked queues clears such a list at once. An
empty message waits mostly upstream of the staging FIFO, about 85 cycles in
the input-port block and 41 in the link buffer against 4 in a FIFO of 4
entries, so ``--empty-first`` can take back only the FIFO's share. The chosen
pair leaves every backlogged, latency and order case unchanged. In random
traffic, from a short script around the model that is not kept (4 inputs, 2
outputs, 3 classes, seeds 1 to 3), it cut the ``LEAVING``-head cell times by
13% to 81% against the parking alone and added 0.1% to 0.4% grants that carry
no cell, while the emptying alone added 5% to 10% ``LEAVING``-head cell times at
light load.

The first-grant bit is needed for ``case4_latency``. Without it (``--policy
no_first``) the queue waits for one of the held turns to end (16,315 to 16,346
cycles). When one input announces queues to many empty outputs at once
(``burst_latency``), 12 cycles are not met by any picker, because an input
accepts at most two grants per cell time. In ``case4_contention`` the two
held outputs are refused for as long as the other outputs send last grants,
because every tier that takes those comes before the held outputs.

Over the first 20,000 cell times the share error reaches 11% to 25% with
quanta of 64 and 100% to 970% with quanta of 4095, and some outputs have no
grant at all while two others hold the input that every list starts with. A
testbench figure for class shares must therefore count grants over whole
rounds, or use quanta whose rounds fit in the run.

Pass disable
~~~~~~~~~~~~

Made by ``python3 model/reference.py --case CASE --policy lag_64 --seed 1
--rounds 8`` with the options in the first column, each case in 0.1 s to 6.4
minutes, and the backlogged row again with ``pypy3`` for the final takeover
rule. With every bit set the model gives exactly the figures of the parking
alone (``--skip 0 --no-unpark-on-empty``), and with every bit clear those of
the default, in every case below.

.. list-table::
   :header-rows: 1

   * - Case
     - every bit clear (default)
     - ``--pass-disable 0xffff``
     - ``--skip 0 --no-unpark-on-empty``
   * - fill_output_fastest_q1, fill_random_mixed, case3_random
     - 91.76%, 87.68%, 89.29%
     - 91.76%, 87.68%, 89.29%
     - 91.76%, 87.68%, 89.29%
   * - case4_latency
     - 6 to 9 cycles
     - 6 to 9 cycles
     - 6 to 9 cycles
   * - burst_latency
     - 6 to 23 cycles, as listed above
     - the same
     - the same
   * - case5_stale
     - 1 of 192 cell times idle
     - 46 of 237
     - 46 of 237
   * - case5_small_lists idle, burst cells
     - 0, 159 to 160
     - 9 or 10, 209 to 210
     - 9 or 10, 209 to 210
   * - order_two, order_three
     - strict round robin
     - strict round robin
     - strict round robin

The backlogged cases cannot differ, since no queue becomes ``LEAVING`` in
them, and their window figures are equal as well. The bit matters only where
queues drain. ``case4_contention`` was not run with the bit set.

Changes of the bit during ``case5_small_lists`` give the following idle cell
times between the watched queue's first and second grant, for the four start
phases, with ``--policy lag_64 --seed 1 --rounds 8`` and the options below. No
run had a protocol error.

.. list-table::
   :header-rows: 1

   * - Options
     - Idle cell times
     - Burst cells
   * - ``--pass-disable 0x1 --pass-toggle 300:0x1`` (set until cycle 300)
     - 0
     - 161 to 162
   * - ``--pass-disable 0x1 --pass-toggle 400:0x1``
     - 0
     - 169 to 170
   * - ``--pass-toggle 300:0x1`` (set from cycle 300)
     - 11 or 12
     - 208 to 210
   * - ``--pass-toggle 400:0x1``
     - 13
     - 197 to 198
   * - ``--pass-random 16``
     - 1 or 2
     - 179 to 181
   * - ``--pass-random 64``
     - 13
     - 186 to 187
   * - ``--pass-random 256``
     - 9 or 10
     - 177 to 179

A bit set during the burst can cost more idle cell times than a bit set from
the start (13 against 9 or 10), because the list has by then been shaped by the
pass and the emptying, and the watched queue meets more ``LEAVING`` entries
after its first grant. ``case5_stale`` gave 25, 38 and 36 idle cell times with
``--pass-random`` 16, 64 and 256, between the 1 and 46 of the two fixed
settings.
