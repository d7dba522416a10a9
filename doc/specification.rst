Lerici-SCH specification
========================

Lerici-SCH is the crossbar scheduler of one plane of the switch. It takes queue
status messages from 16 input-port blocks, keeps one list of backlogged queues
for each of 16 outputs, and issues at most one accepted grant per output in
every cell time of 4 cycles. The block runs at 850 MHz in the ASAP7 kit and is
built flat as the single sign-off level ``lerici_sch``, with 16 two-port SRAM
macros (``fakeregfile_128x64``) and one thermal and supply sensor
(``thermal_sensor``). The chip places it twice, once per crossbar plane.

The targets are those of the Lerici-SCH requirements, Targets. Everything seen
at the ports and registers is given in the Lerici-SCH interface specification,
and the notes for chip integration are in the Lerici-SCH integration notes.

Function
--------

Scheduling
~~~~~~~~~~

The scheduling discipline is SRA+, the single round-robin arbitration with
deficit-credit weighting of the single round-robin QoS schedulers paper,
section 4.1. Every input-port block keeps 128 virtual output queues (16 outputs
by 8 classes) and reports each change of a queue between empty and non-empty
with one status message. Each output arbiter keeps its backlogged queues in FIFO
order as a linked list and grants the queue at the head of its list once per
cell time. An accepted grant charges one cell of credit. When the credit runs
out, it is refilled by the queue's quantum and the queue moves to the tail, so
each class receives grants in proportion to its quantum.

The block differs from the paper in three ways. An input accepts at most two
grants per cell time, chosen by its accept picker. A refused grant costs no
credit, so the same queue is granted again in the next cell time. A queue that
becomes empty keeps its remaining credit instead of losing it, and is refilled
only when its credit runs out. A queue whose turn ends rejoins the tail about
one cell time later, so that a queue that has just drained does not take a turn
without cells.

Data flow
~~~~~~~~~

A status message enters a two-entry link buffer on its request link. The request
crossbar moves at most one message per output per cycle into that output's
staging FIFO. The output arbiter takes messages from the FIFO, updates the
queue's state and appends the queue to its list where needed. In every cell
time the arbiter reads the head word from its SRAM, checks it, and sends a grant
to the accept picker of the head's input. Each picker accepts up to two grants
and returns an accept bit to every output. The accepted grants leave on the
grant links, and each output's accepted input leaves on the crossbar setting.

Units
~~~~~

The cell counts in the table are the estimates of the plan. The synthesized
counts are given in Trial synthesis and staging depth.

.. list-table::
   :header-rows: 1
   :widths: 22 8 55 15

   * - Module
     - Count
     - Function
     - Cells (est.)
   * - ``request_link``
     - 16
     - two-entry skid buffer for one request link, with registered ready
     - 1,000
   * - ``request_crossbar``
     - 1
     - round-robin choice, for each output, among the link buffer entries that
       address it, one message per output per cycle
     - 4,000
   * - ``staging_fifo``
     - 16
     - arrival FIFO of ``STAGING_DEPTH`` entries of
       ``{nonempty, input[3:0], class[2:0]}``
     - 3,200
   * - ``output_arbiter``
     - 16
     - queue states, list control, SRAM schedule, SEC-DED, credit, grant
     - 35,000
   * - ``accept_picker``
     - 16
     - accepts up to two grants for one input in eight tiers and builds its
       grant link slots
     - 5,600
   * - ``register_port``
     - 1
     - four-phase handshake, clock-domain crossing, register decode and status
     - 1,500
   * - ``sensor_control``
     - 1
     - sensor control register and code capture
     - 100
   * - ``sram_2p_128x64``
     - 16
     - wrapper around ``fakeregfile_128x64`` with a clock gate on each clock pin
     - macro
   * - ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     - wrappers around the kit's clock gate and flip-flops
     -

The plan's total is about 50,000 cells. Synthesis of the full RTL gives about
81,000, because the arbiters and the tiered pickers are larger than estimated.
The 256 bits of queue state in each arbiter are the largest single item.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 1.176 ns (850 MHz)
     - everything except the register-port front end
   * - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - register-port handshake and its synchronizers

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` resets the ``reg_clk``
domain. Both are active low, asserted asynchronously and released through a
``reset_sync`` of two flops with asynchronous clear in their own domain. Every
other register that needs a reset has a synchronous active-high reset taken
from the synchronizer output, because the kit's scan flops have no asynchronous
reset. Registers that only hold data, such as the fields and read data of the
register port, have none (Register port). From release 1.4 ``rst_n`` also
clears a copy of the ``clk`` reset in the ``reg_clk`` domain, which clears
``done_fresh_q`` of the register port asynchronously (Acknowledge held back
during a clk reset). The outputs that open a port (``req_ready`` and every
grant and crossbar valid bit) are also gated by the synchronizer output and by
``init_done``, which rises when every arbiter has initialized its SRAM.

The gating follows the fall of ``rst_n`` through the asynchronous clear of
``u_reset_sync`` without waiting for a clock edge. Sign-off's timing checks do
not time through clear arcs, so they leave this path untimed. Timed with clear
arcs on, by the method of Crossing, layout and scan, on the routed database of
release 1.4 at 850 MHz, ``rst_n`` reaches ``req_ready`` in about 902 ps at SS,
against the 576 ps that the output budget leaves in a cycle. "``req_ready``
falls as ``rst_n`` falls" therefore means within about 0.9 ns at SS, not within
one cycle's budget. The path is the same in every release since 1.0. The grant
and crossbar valid bits and the 1 GHz grade were not measured.

In the ``func`` mode ``scan_en`` is 0 and the clocks run at the periods above.
In the ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns and both resets
are released. There are nine scan chains. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``reg_clk``, so no chain mixes domains. The chains are stitched
after placement, and ``scan_out`` is tied to 0 in the RTL.

Queue states and status messages
--------------------------------

A status message is ``{nonempty, output[3:0], class[2:0]}``. ``nonempty`` is 1
when the queue became non-empty and 0 when it became empty, and the input is
implied by the link. Each arbiter holds a 2-bit state for each of its 128 queues
(input by class) in flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - State
     - Non-empty message
     - Empty message
     - At the head
   * - ``IDLE`` (not in the list)
     - ``LISTED``, appended at the tail
     - protocol error, no change
     - (never at the head)
   * - ``LISTED`` (in the list or parked, backlogged)
     - protocol error, no change
     - ``LEAVING``, or ``IDLE`` when parked
     - granted
   * - ``LEAVING`` (in the list after an empty message)
     - ``LISTED``, keeps its place
     - protocol error, no change
     - removed without a grant, becomes ``IDLE``

Protocol errors are counted per output. Messages of one queue stay in order,
because they share one link buffer, one crossbar leg and one staging FIFO.
Messages of different queues may be reordered. The crossbar takes the younger
entry of a link buffer when the older one addresses a different output, so a
message never waits behind one for a busy output.

When no queue in the list of an arbiter is ``LISTED``, the arbiter empties its
list in one cycle by setting every ``LEAVING`` queue to ``IDLE``. A new message
is then never queued behind stale entries. When a queue is parked at that
moment, the oldest parked queue becomes head and tail on the same edge (see
Parked queues), unless the output's pass-disable bit is set, in which case the
list is not emptied (see Disabling the pass). The arbiter counts its ``LISTED`` queues and compares the count
with the number of parked queues to find this case.

Parked queues
~~~~~~~~~~~~~

A head whose turn ends is not linked behind the tail at once. It is parked in
one of two registers, which keep the parked queues in the order they came, and
rejoins the list from there. A queue that had one cell left drains with the
grant that ends its turn, and its empty message is handled at the earliest in
p3 of the next cell time (second review, case 6). The message then finds the
queue parked and makes it ``IDLE`` at once, so the queue never rejoins the list
and costs its output no cell time.

A parked queue is always ``LISTED`` and counts as the end of the list. The
parking follows these rules:

* On the edge that ends p0, when two queues are parked, the older one is linked
  behind the tail through the p0 write slot and becomes the tail. A queue parked
  at the end of p2 in cell time ``t`` therefore rejoins at the end of p0 in cell
  time ``t+2``.
* When the head leaves the list at the end of p2 while it is also the tail, and
  no queue is appended on that edge, the older parked queue becomes head and
  tail on that edge. A head whose turn ended is then parked in its place rather
  than kept at the head, so lists of one or two backlogged queues keep their
  round-robin order. The list is therefore never empty while a queue is parked.
* An empty message for a parked queue makes it ``IDLE`` and takes it out of the
  parking. A non-empty message for it is a protocol error, as for any ``LISTED``
  queue.
* A queue appended by a message is linked at the tail at once, ahead of the
  parked queues.
* A list rebuild clears the parking first and appends the parked queues with
  the others.
* When no queue in the list is ``LISTED`` while a queue is parked, and the
  output's pass-disable bit is clear, the list is emptied and the oldest parked
  queue becomes head and tail on that edge. The other parked queue stays
  parked. A parked queue therefore never waits behind a list of ``LEAVING``
  entries while the bit is clear. On an edge that ends p3 the loop read is made
  at the new head.

A message for the head on an edge that ends p2 and may park or remove it waits
one cycle in the staging FIFO, and so does a message for a queue that may leave
the parking on the current edge. It then acts on the parked queue, or on the
queue in the list, by the table above. The older parked queue may leave the
parking on an edge that ends p2 while the head is the tail, when a grant with
credit 1 is in flight, whether or not that grant is accepted, or when the head
was ``LEAVING`` at its p0 check, was not passed, and the list was not emptied on
the edge that ends that p0. On an edge that empties the list only a non-empty
message and a message for the oldest parked queue, which becomes head, wait one
cycle. An empty message for the other parked queue takes it out of the parking
on that edge. A ``LEAVING`` entry can still
reach the list when its empty message comes after the queue has rejoined, for
example behind announcements that back up the input links. It is then passed at
the head when the queue behind it is ``LISTED`` and the pass is not disabled
(see Passing a leaving head), and otherwise costs its output one cell time.

SRAM word and codes
-------------------

Each arbiter has one 128 x 64 word SRAM with one word per ``{input[3:0],
class[2:0]}``. The link field and the credit field carry separate SEC-DED codes,
so that an append can write the link under the SRAM's bit mask without reading
the word first.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Bits
     - Content
     - Code
   * - 11:0
     - link field, ``next[6:0]`` and 5 check bits
     - Hamming (11,7) and overall parity
   * - 41:12
     - credit field, ``credit[11:0]``, ``quantum[11:0]`` and 6 check bits
     - Hamming (29,24) and overall parity
   * - 63:42
     - unused, written 0 and masked
     -

Credit counts the cells left in the queue's current turn, from 1 up to its
quantum. A quantum written as 0 is stored as 1.

Code construction
~~~~~~~~~~~~~~~~~

Both fields use the same Hamming construction. The data bits are given the
codeword positions from 3 upward that are not powers of two, lowest data bit
first. Check bit ``k`` belongs to position 2\ :sup:`k` and is the exclusive OR
of every data bit whose position has bit ``k`` set. The overall parity bit is
the exclusive OR of the data bits and the Hamming check bits, so a valid field
has even parity. In the word each field stores its data bits first, then its
Hamming check bits from bit 0 upward, then its overall parity bit.

The link field has 4 Hamming check bits (L0 to L3), since 2\ :sup:`4` covers
11 positions and the zero syndrome, and the overall parity LP. ``next[6:0]``
takes positions 3, 5, 6, 7, 9, 10 and 11.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word bit
     - Content
     - Exclusive OR of
   * - 6:0
     - ``next[6:0]``
     -
   * - 7
     - L0
     - ``next[0]``, ``next[1]``, ``next[3]``, ``next[4]``, ``next[6]``
   * - 8
     - L1
     - ``next[0]``, ``next[2]``, ``next[3]``, ``next[5]``, ``next[6]``
   * - 9
     - L2
     - ``next[1]``, ``next[2]``, ``next[3]``
   * - 10
     - L3
     - ``next[4]``, ``next[5]``, ``next[6]``
   * - 11
     - LP
     - word bits 10:0

The credit field has 5 Hamming check bits (C0 to C4), since 2\ :sup:`5` covers
29 positions and the zero syndrome, and the overall parity CP. Its 24 data bits
are ``credit[11:0]`` followed by ``quantum[11:0]``. ``credit[0]`` takes position
3, ``credit[3:1]`` positions 5 to 7, ``credit[10:4]`` positions 9 to 15,
``credit[11]`` position 17 and ``quantum[11:0]`` positions 18 to 29.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Word bit
     - Content
     - Exclusive OR of
   * - 23:12
     - ``credit[11:0]``
     -
   * - 35:24
     - ``quantum[11:0]``
     -
   * - 36
     - C0
     - ``credit[0, 1, 3, 4, 6, 8, 10, 11]``, ``quantum[1, 3, 5, 7, 9, 11]``
   * - 37
     - C1
     - ``credit[0, 2, 3, 5, 6, 9, 10]``, ``quantum[0, 1, 4, 5, 8, 9]``
   * - 38
     - C2
     - ``credit[1, 2, 3, 7, 8, 9, 10]``, ``quantum[2, 3, 4, 5, 10, 11]``
   * - 39
     - C3
     - ``credit[10:4]``, ``quantum[11:6]``
   * - 40
     - C4
     - ``credit[11]``, ``quantum[11:0]``
   * - 41
     - CP
     - word bits 40:12

A field is decoded from its syndrome ``s`` (the Hamming check bits recomputed
from the read data, XORed with the stored ones, L0 or C0 as bit 0) and its
parity ``e`` (the exclusive OR of the whole read field). A single error at
position ``s`` flips the data bit or check bit that belongs to that position.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Result
   * - ``s`` = 0, ``e`` = 0
     - no error
   * - ``s`` = 0, ``e`` = 1
     - single error in the overall parity bit, data correct
   * - ``s`` in 1 to 11 (link) or 1 to 29 (credit), ``e`` = 1
     - single error at position ``s``, corrected
   * - ``s`` above the last position, ``e`` = 1
     - uncorrectable
   * - ``s`` not 0, ``e`` = 0
     - double error, uncorrectable

All single errors count as corrected errors, and the other two cases as
uncorrectable errors. As an example, the word written by the initialization
(``next`` 0, credit 1, quantum 1) is ``0x0000_0110_0100_1000``. Its link field
is all zero, and its credit field sets ``credit[0]``, ``quantum[0]``, C0 and C4.

Arbiter loop
------------

A 2-bit counter ``cell_phase`` in the top is reset to 0 by the synchronized
``clk`` reset and increments every cycle. It is common to all arbiters and
pickers, so every cell time starts on the same edge across the block. Phase
``k`` is called p\ ``k``. The edge that ends p3 is the SRAM read edge of the
loop.

.. list-table::
   :header-rows: 1
   :widths: 8 54 38

   * - Phase
     - Work
     - Registered at the end
   * - p0
     - SRAM data of the head word (218 ps after the edge), SEC-DED, head state
       check, grant
     - grant one-hot, class, ``last``, ``first``, ``short``
   * - p1
     - grant wires to the 16 pickers, accept
     - accept bits of each picker
   * - p2
     - accept wires back to the arbiters, credit charge or refill, loss
       counts, head and tail update, grant link slots built from the
       registered accept bits and the arbiters' grant class
     - head, tail, credit write data, loss counts, grant links, crossbar
       setting, and each picker's holds and LFSR
   * - p3
     - SRAM write of the credit field of the queue checked at p0, or of the
       follower after a pass, granted or not, next read address
     - the SRAM takes the read address (read edge)

A grant is issued in p0 when the head is ``LISTED``. It carries ``last`` when
the credit is 1, ``first`` when the queue was appended to an empty list and has
not yet been accepted, and ``short`` when the head's corrected credit is 64 or
less. The grant registers hold from the end of p0 to the end of the next p0, so
the pickers can build the grant link slots from the class in p2. Building the
slots in p2 keeps the encoding off the p1 accept path. A ``LEAVING`` head at its
p0 check is passed when the follower allows it (see Passing a leaving head), and
otherwise gets no grant. A head that is not passed is removed in p2 only if it
is still ``LEAVING`` then, so a non-empty message handled in p0 or p1 keeps it
at the head, to be granted in the next cell time.

In p2 a refused grant changes only the loss counts. An accepted grant
decrements the credit. When the credit was 1, the credit is refilled to the quantum and the queue is
parked, or leaves the list if it is ``LEAVING`` by then. A list of one queue
keeps that queue at the head when no queue is parked.

Write slots
~~~~~~~~~~~

The SRAM write port takes one address per cycle, so its four slots in a cell
time are assigned.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Write at the end of
     - Use
   * - p0
     - link of the tail, for a parked queue that rejoins
   * - p1
     - append (link of the current tail)
   * - p2
     - register-port write of a quantum, or else an append
   * - p3
     - credit field (credit and quantum) of the queue checked at p0, or of the
       follower after a pass, granted or not

At most one message leaves the staging FIFO per cycle, and only an append needs
a slot. A message that appends is therefore taken in p1 or p2, and other
messages in any cycle. A register-port write of a quantum takes the p2 slot from
an append. The read port is used by the loop on the edge that ends p3, and once
more in a cell time for the follower word (see Passing a leaving head), on the
edge that ends p1 when the follower is still not held, which is every cell time
with a held head word and a follower while the output's pass is disabled.
Register-port reads take the other edges, and one that meets the follower read
waits for the next free edge.

An appended queue is linked at the tail at once and therefore goes ahead of
the parked queues, including a head parked in the same cell time.

The 128-cycle initialization after a ``clk`` reset uses every write slot, and
the list rebuild after an uncorrectable link error uses the slots while the loop
is stopped.

Head registers and forwarding
-----------------------------

The arbiter holds the head word (next link, credit and quantum) in registers for
the whole cell time. The read that ends p3 loads them, and every later write to
the head's word also updates them. These writes are:

* an append to a list of one queue, which writes the head's own link,
* the tail link of a rejoin while the head is also the tail, written at the end
  of p0,
* a register-port write of the head's quantum, which the loop's own p3 write then
  carries.

The SRAM returns the old word when a read and a write of one address meet on one
edge. The arbiter forwards the new data into the head registers in that case.

When a list empties, the registers keep the word of its last head, and every
write to that word, a quantum write included, still updates them. A queue that
becomes head again while they hold its word is not read. A rebuild drops them,
so the first head after a rebuild is read on the edge that ends p3.

The p3 read of the head is skipped when the head after the p2 update is the
queue whose word the registers already hold, as for a list of one queue or a
turn that goes on, or when the follower registers hold it. The registers are
then used as they are. The edge then reads the word of the queue behind the
head instead, at the link in the head registers for a kept head and at the link
in the follower registers for a head taken from them. The read clock stays
gated only when the head is also the tail or the follower registers already
hold that queue's word.

A register-port write that hits the head's word lands on the same edge as the
p2 charge. The reloaded credit replaces the charged one, so the grant accepted
in that cell time costs no credit. An accepted grant with ``last`` set still
parks the head.

SRAM read enables
~~~~~~~~~~~~~~~~~

With every queue backlogged the read port is used once per turn. When a turn
ends in p2 the follower becomes head. Its word is already in the follower
registers and moves into the head registers on the edge that ends p3, so the
head read is skipped and that edge reads the word of the new follower. While a
turn goes on, both register sets hold their words and the read clock stays
gated. A refused grant changes no word and reads nothing. The edge that ends p1
is not used, since the follower read on the p3 edge is valid. An output then
makes one read per turn, and its reads per cell time are

.. math::

   r = g \, \frac{N}{\sum_{q} Q_q}

where ``g`` is the share of cell times with an accepted grant, ``N`` the number
of queues in the list and ``Q_q`` their quanta.

The sustained workload (``+test=workload``) lists all 128 queues of every
output. In each output 120 queues have quantum 1 and eight have the quanta 2,
3, 5, 4, 2, 3, 5 and 6, so the quanta sum to 150. With a grant in every cell
time an output reads 128 / 150 = 0.853 times per cell time, and its read clock
runs in 21.3% of the cycles. The measured run accepted a grant in 90.4% of the
cell times, which gives 0.771.

A counter in the testbench (``tb/read_enable_count.sv``) is bound to the SRAM
read enable of every arbiter and is run beside the workload by ``make
read-enables``. It counts the reads over the workload's first measurement of
10,000 cell times and compares them with the turns and grants that the bench
counted at the ports in that measurement. The measured figures are those of the
release 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Derived
     - Measured
     - Name
   * - reads per turn
     - 1
     - 1.0000 (123,408 reads, 123,410 turns)
     - ``sram_read_enables_per_turn``
   * - reads per output and cell time
     - 0.771
     - 0.7713
     - ``sram_read_enables_per_cell_time``
   * - the same, busiest output
     -
     - 0.7785
     - ``sram_read_enables_per_cell_time_max``
   * - most reads of one output in one cell time
     - 1
     - 1
     - ``sram_read_enables_cell_most``
   * - reads of the 16 SRAMs in the whole run
     -
     - 294,943
     - ``sram_read_enables_total``

The target fails when the workload run does not end in a bench pass, when the
reads per turn or per cell time are more than 1% from the derived value, or
when an output reads twice in one cell time of the measurement. With
``+read_enables_per_turn=0.9`` it fails (``make read-enables-fails``).

Outside the steady state a cell time can hold two reads. This happens when
the new head was not in the follower registers, for example after an emptying
or a rebuild, or when its follower read found an uncorrectable error. The head
is then read on the p3 edge and its follower on the p1 edge. A register-port read of a quantum takes one
more edge. The read clock estimate of Power grid and bumps (at most one cycle
in four) is therefore the steady-state figure.

Passing a leaving head
----------------------

This section and the next describe an output whose pass-disable bit is clear.
The changes while it is set are given in Disabling the pass.

The arbiter also holds the word of the queue behind the head, called the
follower, in a second set of registers with a valid flag. A head that is
``LEAVING`` at its p0 check, with a ``LISTED`` follower whose word is held, is
passed. The follower is granted in that cell time, and on the edge that ends p0
it becomes the head, the head registers take its word and the passed queue
becomes ``IDLE``. Only the head pointer moves, so no SRAM write is needed. The
p2 charge, head update and p3 credit write then act on the new head as on any
other. A ``LEAVING`` head without such a follower gets no grant and is removed
in p2 as before. Of adjacent ``LEAVING`` entries only the last can be passed,
because each of the others has a ``LEAVING`` follower. A run of k such entries
ahead of a ``LISTED`` queue therefore costs its output k - 1 cell times without
a grant.

* The follower is the queue named by the head's link. A head that is also the
  tail has no follower, and a parked queue is never one.
* The follower's word is held when the follower registers are valid, or when it
  is read on the edge that ends p3 and has no uncorrectable error.
* On the edge that ends p3 the loop reads the new head's word when neither
  the head registers nor the follower registers hold it. Otherwise it reads the
  word of the queue behind the new head, unless the follower registers already
  hold it. A follower that is still not held is read on the edge that ends p1,
  and a register-port read that meets it waits for the next free edge.
* When the head moves to the follower by a pass, the head registers take the
  follower's word on the edge that ends p0. When it moves in p2, they take it
  on the edge that ends p3, since the old head's credit is written back from
  them on that edge. The follower registers become invalid on the edge on
  which the head registers take their word. After a pass the next follower is
  read on the edge that ends p1. After a move in p2 the edge that ends p3
  reads it at the link that the follower registers held, so its word returns
  during the next p0 check and passes can follow in consecutive cell times. A
  new head that the follower registers did not hold is read on the edge that
  ends p3, its follower is first read on the edge that ends p1, and it cannot
  be passed at the next p0. The follower registers also become invalid when
  the head's link changes to another queue, on an emptying, at the start of a
  rebuild, at a ``clk`` reset and on a write that carries diagnostic check
  bits to the follower's word, a register-port quantum write or a link write.
  No pass is made on an edge that ends p0 whose rejoin writes such check bits
  into the follower's word.
* Every write to the follower's word, other than one that carries diagnostic
  check bits, also updates the follower registers. These writes are an append
  or a rejoin that links behind a follower that is the tail, and a
  register-port write of its quantum. A write on the edge that loads a read of
  the same word into the head or follower registers is forwarded, and the
  written data win. A link write on the edge that issues a follower read of the
  same word (an append behind a follower that is the tail, on the edge that
  ends p1) is forwarded as well. The follower registers keep the written link
  and ignore the old one that the SRAM returns in the next cycle. Errors in the
  word that the read returns are counted as for any follower read, those of
  the replaced link included, and a double error there keeps the word from
  being loaded. A follower read issued on the edge of a write with diagnostic
  check bits to the same word is not loaded, so that the check bits are read
  from the SRAM. No credit write meets a follower read of the same word, since
  credit writes come at the end of p2 and at the end of p3 to the queue
  checked at p0, or to the follower after a pass.
* A corrected error in a follower read is counted, and the last error address
  set, on the cycle in which the word is loaded into the follower registers. An
  uncorrectable error in either field of a follower read is not counted and
  the word is not loaded. The queue is read again when it becomes head, where
  the error is counted and handled. A loaded word that is dropped before its
  queue becomes head (by an emptying, a rebuild or the pass-disable bit) is
  read and counted again later.
* A message for the passed head on the edge that ends p0 waits one cycle in the
  staging FIFO, and then finds the queue ``IDLE``. A non-empty message for a
  ``LEAVING`` head handled in p1 therefore appends a passed head at the tail,
  while a head that was not passed keeps its place.

Emptying with parked queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter keeps a count of its ``LISTED`` queues, which is 0 after a ``clk``
reset and changes only when a message is applied. The list is emptied on the
edge that ends any cycle in which the list is not empty and the count equals
the number of parked queues, since then no queue in the list is ``LISTED``.
The condition is taken from registers in every cycle, so an emptying that a
rebuild or the pass-disable bit holds back is made at the end of the first
cycle in which neither holds it. Emptying is not made during a rebuild. A
rebuild clears the parking and appends the parked queues with the others, so
the rebuilt list has no parked queue and is emptied only if it holds no
``LISTED`` queue, at the end of the first cycle after the rebuild.

* No parked queue rejoins on the edge that empties the list. The oldest parked
  queue becomes head and tail, and the other stays parked unless its empty
  message is taken on that edge, which makes it ``IDLE``. A message for the
  oldest parked queue waits one cycle on that edge, and so does every non-empty
  message.
* A grant in flight across an emptying charges or refills its credit, and
  neither parks nor removes its queue (second review, case 2). A removal found
  at a p0 check is dropped when the list is emptied on the edge that ends that
  p0, so no message waits for it in p2.
* The p3 credit write goes to the queue checked at p0 of that cell time, or
  to the follower after a pass, granted or not. A queue parked in p2 that
  becomes head by an emptying at the end of p3 still has its word in the head
  registers, so that edge makes no read.

Disabling the pass
~~~~~~~~~~~~~~~~~~

From release 1.1 the register port holds a pass-disable register with one bit
per output (Lerici-SCH interface specification, Register map). It is added by a
functional ECO on the routed database of release 1.0. A set bit takes the pass
and the emptying with parked queues away from its output, which then relies on
the parked queues alone. The differences listed below define the behaviour
with the bit set, and the reference model implements them for each output
(Models, Pass disable). With every bit clear the arbiters work as described in
the rest of this specification.

The register is in the ``clk`` domain and takes the data of a register write on
the edge that ends the decode cycle of the access, the edge on which a sensor
control write is issued. Arbiter ``o`` uses bit ``o`` of the register directly
and keeps no copy, so a new value acts from the first cycle after that edge in
any cell phase. Every decision of a cycle uses the value held during that cycle.

The ECO adds 24 flops: the 16 register bits, and bits 15:12 of the write data
on both sides of the register port, which release 1.0 did not use. All of them
are stitched into the scan chains of their domain. Bit ``o`` of the register
follows ``parked_valid[0]`` of arbiter ``o`` in that flop's chain (one of
chains 0 to 7). The ``clk`` side data bits follow ``wdata_q[11]`` in its
chain, and the ``reg_clk`` side bits follow ``host_wdata_q[11]`` in chain 8.
The chain lengths are those found by the scan shift simulation of the routed
ECO netlist.

While the bit of an output is set, its arbiter differs in these points:

* The follower valid flag is cleared on every edge. A follower word that the
  SRAM returns is not loaded and its corrected errors are not counted. Writes
  still update the follower registers by the forwarding rules, but the
  registers never become valid.
* Follower reads are issued by the unchanged rules. Because the follower is
  never held, the read on the edge that ends p1 is made in every cell time in
  which the head word is held and the list has more than one entry, and the
  edge that ends p3 reads the follower whenever the head word is kept for the
  next cell time and the head is not the tail. In a
  turn of several cell times with a follower the read port is therefore used
  on the p1 and p3 edges of every cell time, where with the bit clear the held
  follower needs no read (see Power grid and bumps).
* A ``LEAVING`` head is never passed. It gets no grant at its p0 check and is
  removed in p2, which costs its output one cell time.
* A new head never takes its word from the follower registers. A head that
  moves in p2 is read on the edge that ends p3.
* The list is emptied only when no queue in it is ``LISTED`` and no queue is
  parked. A list whose only ``LISTED`` queues are parked is not emptied. Its
  ``LEAVING`` entries are removed at the head, one per cell time, and the parked
  queues rejoin by the rules of Parked queues: at the end of p0 when both
  parking registers are full, and as head and tail at the end of p2 when the
  head's turn ends or the head is removed while it is the only queue in the
  list. The last case, a lone ``LEAVING`` head removed while a queue is parked,
  occurs only with the bit set, since with the bit clear the emptying comes
  first.

Grants of ``LISTED`` heads, the charge, the parking, appends, the rebuild,
register accesses and the error counting of head reads do not change.

The emptying of a list with nothing parked is kept for the first-grant limit.
Take the list H, G1, G2, in which H is the head with credit left and G1 and G2
are ``LEAVING``. H's empty message is handled after its last grant, and a
qualifying message for C is transferred one edge later. The list, with no
``LISTED`` queue and nothing parked, is emptied, and C's arbiter grants it 7
cycles after the transfer. Without the emptying, C would be appended behind H,
G1 and G2 and granted after 15 cycles.

The bit can change on any edge in mid-traffic, with the outcomes below. Two
writes through the register port land at least five ``reg_clk`` periods apart,
which is more than 40 ``clk`` cycles, so two changes of one bit are at least
ten cell times apart. A ``reg_rst_n`` reset that cuts off the first write's
handshake can bring the next write closer, to the reset's two ``reg_clk``
periods less three ``clk`` cycles (Cut-off accesses), which is still more than
three cell times. Outcomes that need two changes within one cell time are
marked as forced. They can be reached only by forcing the register in
simulation, and are given because the arbiter uses the bit of every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Outcome
   * - bit set while the follower word is held
     - The valid flag is cleared on the next edge. When the first cycle with
       the bit set is a p0, no pass is made in it, although the follower word
       was held or was read on the edge that ends p3.
   * - bit set while a follower read is in flight (issued on the previous edge)
     - The word is not loaded.
   * - bit set after a pass
     - The pass is completed on the edge that ends p0 and is not undone. The
       passed queue is already ``IDLE`` and the follower is head.
   * - bit set in p2 or p3 of a cell time in which the head moves in p2
     - The new head's word is read on the edge that ends p3, and its follower
       is not held at the next p0. A ``LEAVING`` new head with a ``LISTED``
       follower is then not passed. This holds even when the bit is clear
       again in that p0 (forced).
   * - bit cleared
     - The follower registers start invalid, and a follower read that returns
       in a cycle with the bit clear loads them. A ``LEAVING`` head with a
       ``LISTED`` follower is passed at every p0 from the first one with the
       bit clear, with one exception. A head that moved in a p2 with the bit
       set was read on the edge that ends p3, so its follower is first read on
       the edge that ends the next p1, and that head is not passed at the next
       p0.
   * - bit cleared while the only ``LISTED`` queues of a list are parked
     - The list is emptied on the edge that ends the first cycle with the bit
       clear, and the oldest parked queue becomes head and tail.
   * - bit set in the cycle in which such an emptying would be made
     - The emptying is not made.

A ``LEAVING`` head costs its output one cell time when its follower is
``LEAVING`` as well. A run of k adjacent ``LEAVING`` entries ahead of a
``LISTED`` queue therefore costs k - 1 cell times while the bit is clear, and k
while it is set. With the bit clear, a ``LEAVING`` head with a ``LISTED``
follower whose word is not held costs one cell time too (after a follower read
with an uncorrectable error, or in the exception of the table above). The same
``LISTED`` queue never meets that case at two p0 checks in a row while the bit
is clear at both checks and between them. The forced change in p2 or p3 can
make it meet the case twice in a row, as in
``arbiter_loop_disable_loss_count.trace``.

Accept picker
-------------

Each input has one accept picker with the state ``held[15:0]`` (at most two bits
set), ``newer[15:0]`` (the output whose hold was taken last) and a 16-bit LFSR.
The ``clk`` reset clears ``held`` and ``newer``. A held output is one whose turn the input is taking, and the other outputs are
called free here. Every grant carries two flags from its arbiter's loss counts,
``behind`` and ``starved`` (see Loss counts).

The pointer is the LFSR's low four bits. The LFSR is reset to the input number
plus one and steps once at the end of every p2 in which the input receives at
least one grant, with the polynomial x\ :sup:`16` + x\ :sup:`14` +
x\ :sup:`13` + x\ :sup:`11` + 1 (the new bit 15 is the XOR of bits 0, 2, 3
and 5, and the other bits shift down by one). A cell time without a grant for
the input leaves the whole state unchanged.

In p1 the held outputs that send no grant are dropped, and the picker accepts
up to two grants, taking the tiers below in order until both are chosen, each
tier in round-robin order from the pointer:

#. grants with ``first`` set from free outputs,
#. grants with ``last`` set from free outputs with ``behind`` set,
#. the other grants with ``last`` set from free outputs,
#. held outputs whose grant has ``short`` set,
#. grants from free outputs with ``behind`` set and neither ``short`` nor
   ``first``, but only as many as the slots left over by tiers 1 to 3 and by
   every held output that grants, taken or not,
#. grants with ``short`` set from free outputs,
#. the other held outputs that grant,
#. the other grants from free outputs.

A refused grant costs no credit. The accepts are registered at the end of p1.
``held`` and ``newer`` are updated at the end of p2, from the grants of the
cell time, which the arbiters hold until p0, by these rules, applied to the two
accepts in the order in which they were taken:

* an accepted grant with ``last`` set releases its output,
* an accepted grant without ``last`` from an output that was free at the
  start of the tiers makes that output held if fewer than two outputs are held.

A held output refused because earlier tiers took both accepts stays held. The
held output released by the second accept therefore does not make room for a
free output taken by the first, which stays free. ``newer`` is set to the
output that the last of these rules made held, and is kept otherwise. Then, if
two outputs are held and the ``newer`` output has ``starved`` clear, the first
free output from the pointer that granted with ``starved`` set takes over the
hold of the ``newer`` output and becomes ``newer``. The older hold is kept
whether or not it is ``starved``. The update is made in p2 so that it stays off
the p1 accept path.

Holding an output for its whole turn keeps the outputs from moving through the
inputs in step. With lists filled in the same order and a pointer that moved
every cell time, all 16 heads would meet on one input and leave it together,
which gives each output a grant in 2 cell times of 16 (design review, R1).
Tiers 1 to 3 let a queue that reached an empty list, or a turn that ends,
displace a held output for one cell time. Tiers 4 and 6 keep a short turn from
waiting for a whole long turn at an input that holds two long turns.

Loss counts
~~~~~~~~~~~

Three or more heads meet at one input in about 7% of cell times, as random
heads would, and one of them loses the cell time. With a plain round-robin
pointer the lists keep their order from round to round, so the same meetings
return and the loss falls on a few outputs. The loss counts, the tiers of
``behind`` outputs, the takeover of a hold and the LFSR pointer share it out.

Each output arbiter keeps two loss counts, reset to 0 by the ``clk`` reset and
updated at the end of p2 of every cell time in which it issued a grant. A
refused grant adds 7 and an accepted one subtracts 1, so a count rises while
the output loses more than one cell time in eight. The short count saturates
at 0 and 63 and sets ``behind`` from 32. The long count saturates at 0 and
16,383 and sets ``starved`` from 8,192. Both flags are the counts' top bits and
are sent with every grant.

``behind`` responds within a few dozen cell times and lifts an output that
loses one-cell turns, and long turns that no held output blocks. An output
that waits behind two held turns is ``behind`` too, but tier 5 does not
displace a hold. Only an output that has lost far more than its share over
thousands of cell times becomes ``starved`` and takes over a hold. The takeover
costs the other output the rest of its turn at that input, so it is kept rare.

Over 8 whole list rounds of each of 40 fills, the worst output gets 86.2% of
cell times with quanta of 1 and 85.9% with quanta of 1, 64 and 65, against
80.9% and 80.5% with the picker of release 1.7, and 86.1% over 12 fills with
class 0 at 4095 and the others at 1. With quanta of 1 it stays above 85% at
staging depths of 4, 8 and 16 as well in those fills. The target is missed in
four kinds of fill:

* With each quantum drawn from 1, 64 and 4095 the worst output gets 83.0%
  over 12 fills, 3 of them below 85%. Some inputs hold more long queues than
  others, and the outputs whose long turns fall on them wait behind two held
  turns of 4095 cells in every round. Pickers that see the credit left in
  every head, or exact refusal totals, did no better than 82.1% in the model.
* With the quantum of class c set to c + 1 it gets 84.92% over 12 fills, one
  of them below 85%, and 83.80% to 84.99% over 48 fills at each of the three
  depths.
* With quanta of 1, 64 and 65 at depth 16 it gets 84.42% over 48 fills, two of
  them below 85%.
* In fills made output by output from every input at once, as at the ports,
  each of the five kinds of quanta of Models, Port-order fills leaves an
  output below 85% at some depth, quanta of 1 as well (84.70% at depth 16),
  and quanta drawn from 1, 64 and 4095 give 79.19% at depth 16. The
  testbench's fill-order run gives 83.89% at the ports with the quantum of
  class c set to c + 1 (seed 6 of ``+fill=by_class``).

The mean share in these fills is 87.7% to 91.7%, and the misses are in the
spread between outputs over the 5,000 or so cell times of 8 rounds. Changes
of the tiers, the loss counts and the holds that lifted one of these cases
lowered another (Models, Fill orders and Port-order fills). Other fills can
leave an output lower than these figures.

Latency to grant
----------------

A message that reaches an empty list, and that entered while no other message
for its output was in the block, is granted by its arbiter within 12 cycles.
The count runs from the edge that transfers the message on the request link to
the edge that loads the arbiter's grant register at the end of p0. A message
that waits behind others for the same output reaches a list that they filled,
or reaches it later than 12 cycles whatever the design, so the limit cannot
apply to it.

The grant is put on the grant link two edges later if the input's picker
accepts it. The accepted grant is therefore on the grant link within 12 cycles
of the transfer, plus 4 cycles for each cell time in which the input accepted
two other grants while this grant waited. The bound does not hold for a message
that waits while its output rebuilds its list after an uncorrectable link error
(Errors and status).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Edge
   * - transfer into the link buffer
     -
     - 0
   * - crossbar and staging FIFO write
     - 1
     - 1
   * - state update and append, at the earliest
     - 1
     - 2
   * - wait for an append slot and the read edge
     - at most 5
     - 7
   * - SRAM read, correction and arbiter's grant (p0)
     - 1
     - 8
   * - accept (p1)
     - 1
     - 9
   * - grant link register (p2)
     - 1
     - 10

An append to an empty list writes no link, but it still waits for an append
slot, so a register-port write of a quantum to the same output in p2 moves it
to the next p1. A message that could first be taken on an edge that ends p0,
p1, p2 or p3 is read 3, 2, 1 or 4 edges later, and 5 edges later when it could
first be taken at the end of p2 and a quantum write takes that slot. The
arbiter's grant is therefore loaded at most 8 cycles after the transfer, and an
accepted grant reaches the grant link at most 10 cycles after it. Without a
quantum write the worst case is a message that could first be taken at the end
of p3, which is granted by its arbiter after 7 cycles. A qualifying message
meets neither one-cycle hold of second review, case 1. An emptying that leaves
its list empty is made on the edge after the last message for its output was
taken, at edge 1 at the latest, and a removal never leaves a list empty,
because a list with no ``LISTED`` queue and nothing parked is emptied instead.

The bounds hold with the pass disabled as well, because a list with no
``LISTED`` queue and nothing parked is emptied whatever the output's
pass-disable bit (see Disabling the pass). A message for an output with a
parked queue does not reach an empty list, since a parked queue is ``LISTED``.
The reference model gives the same latency figures with every bit set (Models,
Pass disable).

A refused grant changes neither credit nor list in the arbiter, and the queue is
granted again in every cell time until the grant is accepted. The arbiter's
bound therefore holds whatever the pickers do. A first grant is in tier 1 and
displaces any other grant, but two other first grants that come earlier from
the pointer still take both accepts. When three or more first grants meet at
one input in one cell time, the ones beyond two are refused, and each cell time
in which that happens delays their accepted grant by 4 cycles.

The testbench sees only the ports, so it checks the accepted grant of every
qualifying message in every run against the second bound. It counts the cell
times in which the input's grant link carried two slots that name other queues,
from 6 cycles after the transfer up to the limit reached so far. A message that
met no such cell time had its first grant accepted, and its arbiter's grant
came exactly 2 cycles before its grant link. The arbiter's grant of a refused
first grant is not visible at the ports. A checker bound to the grant registers
of every arbiter (``tb/first_grant_check.sv``, run by ``make first-grant``
beside ``+test=latency``) therefore holds the arbiter's grant of every
qualifying message to 12 cycles and reports ``FIGURE
first_grant_arbiter_cycles``. It prints its own count of messages beside the
number that the bench checked at the grant links. In the run recorded for the
stale-entry change it gave 7 cycles over 951 messages, as many as the bench
checked, with two cell times in which three first grants met at one input,
and with ``+first_grant_limit=6`` it fails (``make first-grant-fails``).
The plusarg ``+latency_limit=N`` replaces the 12 cycles of the check, so that
the check can be seen to fail. With ``+test=latency +latency_limit=8`` it
reports 224 messages granted after 9 cycles and the run fails.

The run ``+test=latency`` of the sign-off bench check gave these figures. The
sign-off goal of 12 cycles reads ``empty_list_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 12 13

   * - Figure
     - Messages
     - Worst
     - Limit
   * - ``empty_list_latency_cycles``
     - accepted at the first grant
     - 9
     - 12
   * - ``empty_list_latency_shared_input_cycles``
     - refused in one cell time
     - 11
     - 16

Errors and status
-----------------

Errors are found only when the loop reads a head or follower word, so a head
that stays at the head is not checked again until it is read anew. A single error is corrected
in the loop and counted. The corrected data are written back by the next write
of that field. For the credit field that is the loop's own p3 write in the same
cell time. For the link field it is the next write of the queue's link, when a
queue is appended or moved behind it, and until then the error is corrected and
counted again on every read of the word as a head.

A double error in the credit field sets the queue's credit and quantum to 1,
and the loop's write stores them with a valid code, so the queue keeps quantum 1
until the quantum is written again.

A double error in the link field cancels that cell time's grant and its credit
write. The arbiter then rebuilds its list from its queue states, appending every
``LISTED`` and ``LEAVING`` queue in index order. The scan takes one of the 128
queues per cycle and writes the link of the previous queue it found, and one
more cycle writes the link of the new tail and reopens the list. The loop, the
staging FIFO and register accesses are stopped until the rebuild ends, so no
queue is appended twice, and the request links back-pressure meanwhile. The
staging FIFO stops from the cycle after the edge that ends the p0 check that
finds the error. On that edge a message is still taken by the ordinary rules,
the link write of a rejoin is still made and an emptying due in that p0 cycle
is made, so the rebuild scans the queue states that result. Credits are kept,
and the ``first`` mark of the old list is dropped.

Each arbiter counts corrected errors, uncorrectable errors and protocol errors
in saturating 16-bit counters, and captures the address of the last ECC error
with a flag for the link field. A diagnostic mask inverts chosen check bits on
the next write of a field, so that both the correction and the uncorrectable
paths can be reached from the ports. The counting rules and the use of the mask
are given in the Lerici-SCH interface specification, Register map.

Register port
-------------

The register port carries each host access from ``reg_clk`` to ``clk`` and its
result back with one level in each direction, the request level
``request_level_q`` of the ``reg_clk`` side and the done level
``done_level_q`` of the ``clk`` side. Each level crosses through a two-flop
``sync_cell``, ``u_request_sync`` giving ``request_sync`` and ``u_done_sync``
giving ``done_sync``. The fields of an access and its read data cross as buses
that are stable while the level that announces them is high. The handshake at
the ports is given in the Lerici-SCH interface specification, Handshake.

The ``reg_clk`` side starts an access on an edge at which ``reg_req`` is high
and the request level, ``reg_ack`` and ``done_sync`` are low. On that edge it
loads ``reg_write``, ``reg_addr`` and ``reg_wdata`` into the host fields and
raises the request level. In releases 1.0 to 1.3, on an edge at which the
request level and ``done_sync`` are both high, it drops the request level,
raises ``reg_ack`` and loads ``reg_rdata`` from ``read_data_q``. From release
1.4 an edge at which the request level, ``done_sync`` and ``done_fresh_q`` are
high and ``finish_q`` is low sets ``finish_q`` instead, and the three follow
on the next edge (Acknowledge held back during a clk reset). ``done_sync``
high with the request level low starts nothing and acknowledges nothing. The
``reg_clk`` side drops ``reg_ack`` on the first edge at which ``reg_req`` is
low. The ``clk`` side drops the done level once it sees the request level low,
so the next access cannot start before ``done_sync`` has fallen.

An arbiter access is a quantum access (0x000 to 0x7FF), a read of 0x810 to
0x85F or a write of a diagnostic mask (0x840 to 0x84F). It is made by the
arbiter of the addressed output, in a free SRAM slot for a quantum and at once
for a status register, and it waits while that arbiter rebuilds its list. Every
other access is a local register access and is made in ``DECODE``. A write of
pass disable takes effect on the edge that ends ``DECODE``. A write of sensor
control is passed on that edge to ``sensor_write``, a register, and the sensor
control register takes it on the next ``clk`` edge. Other local writes are
ignored. The ``clk`` side goes through these states:

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - State
     - Condition
     - Next state
     - Action on the edge
   * - ``IDLE``
     - ``request_sync`` and ``init_done`` high, done level low
     - ``DECODE``
     - host fields taken into ``write_q``, ``address_q`` and ``wdata_q``
   * - ``DECODE``
     - arbiter access
     - ``WAIT_ARBITER``
     - ``cfg_request`` raised for the addressed output, mark loaded
   * - ``DECODE``
     - local register access, not cut off
     - ``DONE``
     - read data taken, write made (sensor control on the next edge), done
       level raised, mark loaded
   * - ``DECODE``
     - local register access, cut off (from release 1.2)
     - ``IDLE``
     - read data taken, write made (sensor control on the next edge), mark
       loaded
   * - ``WAIT_ARBITER``
     - no ``cfg_done`` from the addressed output
     - ``WAIT_ARBITER``
     - mark loaded
   * - ``WAIT_ARBITER``
     - ``cfg_done``, not cut off
     - ``DONE``
     - read data taken, ``cfg_request`` dropped, done level raised, mark
       loaded
   * - ``WAIT_ARBITER``
     - ``cfg_done``, cut off (from release 1.2)
     - ``IDLE``
     - read data taken, ``cfg_request`` dropped, mark loaded
   * - ``DONE``
     - ``request_sync`` low
     - ``IDLE``
     - done level dropped

An access is cut off when ``cut_off``, the OR of the mark ``cut_off_q`` and of
``request_sync`` low in the same cycle, is 1. The mark is loaded with
``cut_off`` on every edge that ends a ``DECODE`` or ``WAIT_ARBITER`` cycle and
is cleared on every other edge. The ``clk`` reset returns the state to
``IDLE`` and clears the done level, the mark and ``cfg_request``. The
``reg_clk`` reset clears the request level and ``reg_ack`` on each of its
edges and leaves the host fields and ``u_done_sync`` as they are. The
registers that release 1.4 adds are cleared as given in Reset copy and finish
register.

``read_data_q``, ``write_q``, ``address_q``, ``wdata_q``, the host fields and
``host_rdata_q``, which drives ``reg_rdata``, have no reset. ``read_data_q`` is
loaded only on the edge that ends a ``DECODE`` cycle and on the edge that ends
an arbiter slot. It therefore keeps its value through a ``clk`` reset and the
initialization after it, until the ``clk`` side takes the next access from
``IDLE``, and ``reg_rdata`` loaded from it after a fall of ``rst_n`` holds the
data read before the reset. ``write_q``, ``address_q`` and ``wdata_q`` are
loaded from the host fields on every ``clk`` edge at which the state is
``IDLE`` and ``request_sync`` is high, and the host fields only on a start.

Cut-off accesses
~~~~~~~~~~~~~~~~

From release 1.2 the ``clk`` side marks an access that a ``reg_clk`` reset cuts
off. The change is made by a second functional ECO, on the routed database of
release 1.1. In ordinary operation the request level falls only after the done
level has risen, so ``request_sync`` reads 0 in ``DECODE`` or
``WAIT_ARBITER`` only after ``reg_rst_n`` has cleared the request level. In
releases 1.0 and 1.1 such an access went on to ``DONE`` and raised its done
level, which the ``reg_clk`` side could take as the end of the host's next
access (Lerici-SCH integration notes, Known faults of releases 1.0 to 1.3).

A cut-off access still completes. An arbiter access completes its slot, as the
interface requires of an arbiter access that is already waiting, and a local
register write in ``DECODE`` is still made. The access then returns to
``IDLE`` with the done level low and is never acknowledged, and the next
request is taken from ``IDLE`` with its own fields. The completion looks at
``request_sync`` of its own cycle as well as at the mark, so an access that
completes in the cycle in which the low level first arrives raises no done
level either. No signal crosses between the domains beyond those of release
1.1. The new state is the one flop ``cut_off_q``, on a scan chain of ``clk``
(0 to 7), without a clock gate.

The mark depends on the ratio of the clocks. The reset synchronizer of
``reg_clk`` holds ``reg_reset`` on every ``reg_clk`` edge while ``reg_rst_n``
is low and on E1 and E2, the first two edges after it rises (Lerici-SCH
interface specification, Register accesses across a reset). The first edge at
which the reset takes effect clears the request level, and the next access can
raise it at E3 at the earliest. The derivation below counts from that first
reset edge and assumes that only one more reset edge follows before E3, as
after a pulse that holds no ``reg_clk`` edge. The pulse of the interface holds
at least one, so it keeps the request level low for at least one more period
than the derivation needs.

The low level reaches ``request_sync`` on the second or third ``clk`` edge
after the first reset edge, and the ``clk`` side acts on it one edge later,
which marks a waiting access long before E3. The tighter limit is the second
reset edge. An access that completes before the low level has arrived still
sees the old high level and raises its done level, which it drops one edge
after the low level arrives. ``u_done_sync`` is not cleared by ``reg_reset``,
so a done level taken on the last reset edge before E3 would reach
``done_sync`` after E3 and end the access started at E3 with the data of the
cut-off one. The done level must therefore have fallen, and its fall have
crossed to ``u_done_sync``, before the second reset edge. The lower part of the
clock rule (Lerici-SCH interface specification, Register accesses across a
reset) follows from this. It asks for five ``clk`` edges between two
``reg_clk`` edges: one that a metastable capture or the crossing's delay can
lose (the constraints hold each level crossing to one ``clk`` period), two for
the synchronizer, one for the ``clk`` side, and one period for the fall to
cross. The handshake model
(Lerici-SCH specification, Model checking results) takes every capture as
clean and holds with three. So does the top-level testbench, whose simulation
has neither metastable captures nor wire delays. It runs the cases of a slot
that ends near the reset's first edge with ``clk`` at 3 ns, as few as three
edges in a ``reg_clk`` period, checks in every run that no period holds fewer
than three, and shows in a run of its own, with ``clk`` at 4 ns, the cut-off
access's data returned for the next read. Three ``clk`` edges within the two periods of low
request level, which would be enough for the mark, are not enough for the done
level.

The upper part of the rule concerns the initialization after a ``clk`` reset.
In releases 1.0 to 1.3, with an initialization shorter than the rule allows,
an access acknowledged on a done level from before ``rst_n`` (see
Initialization and reset) can be taken once more from the request level that
the ``reg_clk`` side still holds, and performed after its acknowledge, which
restores a write that the reset cleared. Since the initialization lasts 128
``clk`` cycles, this part bounds the clock ratio from above. Release 1.4 keeps
it for the reasons given in Reset pulse and clock rule.

Initialization and reset
------------------------

After the ``clk`` reset is released each arbiter writes all 128 words with
quantum 1, credit 1, ``next`` 0 and valid codes, which takes 128 cycles. The top
then raises ``init_done``, and only then do ``req_ready`` and the grant and
crossbar valid bits follow their logic. A register access that has not been
performed before the reset waits, with ``reg_ack`` low, until the
initialization has ended.

A reset of the ``clk`` domain alone empties every list, returns every quantum
and credit to 1, and clears the counters, the last error addresses, the
diagnostic masks, the sensor control register and the pass-disable register. The input-port blocks share
``rst_n`` and must announce every non-empty queue again once ``req_ready``
rises. The ``reg_clk`` side keeps its request level through the reset. In
releases 1.0 to 1.3 a register access whose done level no ``reg_clk`` edge had
taken when the reset cleared it is taken again and performed after the
initialization. An access whose done level a ``reg_clk`` edge had already
taken is acknowledged while the ``clk`` domain is in reset or initializing,
with the data read before the reset, and is not performed again, so its write
is undone by the reset. This acknowledge during the reset is a known fault of
those releases against the rule that no port accepts a transfer while the
logic behind it is in reset (design review, V3). From release 1.4 a copy of
the ``clk`` reset in the ``reg_clk`` domain holds it back. An access in flight
is acknowledged without being performed again only after a finish decided
within the copy's bound, and every other access in flight is taken again
after the initialization (Acknowledge held back during a clk reset).

A reset of the ``reg_clk`` domain alone returns the handshake to idle and leaves
the lists, quanta, counters, sensor registers and the pass-disable register
unchanged. An access that it cuts off completes on the ``clk`` side without
being acknowledged, before the next access is taken (see Cut-off accesses).
The level four-phase handshake lets either side recover from a reset of the
other.

Second review cases
-------------------

The second review of the plan found six cases in the interaction of messages,
the loop and the pickers. They are settled as follows.

1. A non-empty message for the queue that is being removed in p2, or a
   non-empty message that arrives in the cycle in which the list is emptied,
   stays in the staging FIFO for one cycle. It then sees the queue ``IDLE`` and
   is appended normally. This avoids a ``LISTED`` queue that is outside the
   list. An empty message in the cycle of an emptying is taken at once, except
   one for the parked queue that becomes head on that edge (see Parked queues).
2. When the list is emptied while a grant is in flight, the head and tail update
   of that grant is cancelled, and its accept only charges or refills the credit.
   A removal of a ``LEAVING`` head in flight is dropped in the same way, also
   when the list is emptied on the edge that ends the p0 check that found the
   head ``LEAVING``, since the emptying already sets that queue ``IDLE``. The models made this choice,
   and the arbiter follows it.
3. A head whose turn ends, or whose credit is short, grants an input that holds
   two other outputs with long turns. With only the hold it would be refused for
   a whole long turn and its output would idle. Tiers 1 to 3 of the accept
   picker settle this, and the held output that is displaced stays held and
   loses no credit. With every queue backlogged, class 0 at a long quantum of
   256 to 4095 and the others at 1, and the lists filled in the order of this
   case, the worst output carries an accepted grant in 85.66% (quantum 512) to
   92.74% (quantum 1024) of cell times over 8 whole rounds (``make
   fill-order-case``, ``FILL_ORDER_QUANTUM``).
4. A queue that reaches an empty list grants an input that holds two other
   outputs with long turns. Its ``first`` grant is in tier 1, so it is accepted
   in the same cell time. When three or more first grants meet at one input, the
   latency rule of Latency to grant applies.
5. A ``LEAVING`` entry left in a list that still has ``LISTED`` queues used to
   be removed only when it reached the head, and cost its output one cell time
   without a grant. It comes from an empty message that reaches the arbiter
   after its queue has rejoined the list, because the input links are
   back-pressured while the arbiter appends two queues per cell time. The
   testbench builds it on output 0 in ``+test=small_lists`` and reports
   ``FIGURE stale_entry_idle_cells`` (goal 0). Three changes were made in turn:

   * The parked queues (see Parked queues) took the figure from 86 to 10, since
     a queue that drains with the grant ending its turn is usually still parked
     when its empty message comes.
   * A grant to the oldest parked queue in place of a ``LEAVING`` head was tried
     in the reference model and dropped. It reached 0 only by granting queues
     out of turn and beyond their quantum.
   * The emptying with parked queues and the pass of a ``LEAVING`` head (see
     Passing a leaving head) took it to 0. The rest of the 10 came after the
     backlogged queue's first grant, when the list held only ``LEAVING``
     entries while that queue was parked, and the emptying now clears such a
     list at once.

   A ``LEAVING`` head still costs a cell time when the entry behind it is also
   ``LEAVING`` or there is none, and the faster list can bring a drained queue
   to the head before its empty message, where it is granted and answered with
   an idle cell (case 6). Throughput with every queue backlogged and the
   first-grant latency are unaffected, because no queue leaves in the first and
   the second concerns an empty list.
6. A grant may name a queue that its input has already reported empty, because
   the head keeps its credit until the empty message is handled. The input-port
   block then pops nothing, sends an idle cell and sends no second empty
   message. The accepted grant is charged like any other.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at 150.768 x 211.68 um (31,915 um²). It was sized once,
from the flow's synthesis run with the parked queues (82,672 cells), for 50%
utilization of standard cells and macros and a height 1.4 times the width, and
the flow takes it as a setting (``DIE_WIDTH``, ``DIE_HEIGHT``). A later netlist
changes the utilization and never the outline. The floorplan stops when a
netlist would fill more than 62% of the core, which is the placement density
limit. Flops are counted at the size of the scan flops that replace them after
the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um²)
   * - standard cells, flops counted as scan flops
     - 10,660
   * - SRAM macros, 16 x 8.36 x 33.6 um
     - 4,494
   * - sensor, 20 x 14 um
     - 280
   * - total
     - 15,434
   * - core at 50% utilization
     - 30,868

A width ``W`` with ``1.4 W²`` = 30,868 um² gives ``W`` = 148.5 um. A margin of
1.08 um on every side is added for the pins, and the die width is rounded to
the nearest step of the 0.432 um placement grid, which gives 150.768 um. The
die height is 1.4 times that, rounded to the nearest step of the 2.16 um grid,
which gives 211.68 um. The core inside the margin is 148.608 x 209.52 um
(31,136 um²) and was filled to 47.4% by that netlist before the scan flops were
swapped in. The netlist with the pass of a leaving head (90,751 cells) fills
53.3% of it at the floorplan, counting scan flops, and 56.3% after routing
(``runs/stale_entries.rst``). Before the outline was fixed it followed each netlist. The first
RTL freeze (81,272 cells, 10,538 um² of standard cells) gave a die of 149.904 x
209.52 um, the plan's estimate of 7,000 um² of standard cells a core of 128 x
179 um, and the first placement, made before the picker change with 9,800 um² of
standard cells, a die of 146.448 x 205.2 um (``runs/placement.rst``).

Bands and macros
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Region
     - Size (um)
     - Contents
   * - west band
     - 24 wide
     - one slice per port, port 0 at the south, each 12.96 um tall with the link
       buffer, the accept picker and the grant link register of that input
       beside its pins, and the request crossbar along the east side of the band
   * - SRAM array
     - 117.7 wide
     - 4 columns of 4 SRAMs, each column 29.44 um wide with an arbiter channel
       of about 21 um west of an 8.36 um macro
   * - middle channel
     - 24.7 tall
     - between the second and third SRAM rows, holding the sensor and its halo
       (22 um)
   * - east band
     - 6 wide
     - crossbar setting output registers
   * - south strip
     - 11.9 tall
     - register port, reset synchronizers, scan ports

The four SRAM rows start 12.96, 60.48, 118.8 and 164.16 um from the south edge
of the die. The height left beside the middle channel is shared out as gaps of
about 12 um at the south and north ends and between the rows of each pair, and
these gaps hold arbiter cells. Every SRAM is placed at R0, so its pins face
west, and each arbiter and its staging FIFO sit in the channel west of their own
SRAM. The SRAM and arbiter of output ``o`` are in row ``o div 4`` counted from
the south and column ``o mod 4`` counted from the west. Each row then faces the
east pins of its own four outputs.

The registers of each arbiter are held in a strip 10 um wide beside the west
edge of its SRAM, as tall as the macro, which they fill to about 57%. The strip
is a placement region that takes no other cells, so the arbiter's logic is
placed around it in the rest of the channel. Without the strips the placer drew
the 256 queue-state registers of one arbiter into the west band, 46 um from its
SRAM.

The longest grant or accept wire runs from the south slice of the west band to
the arbiter of output 15, about 110 um east and 175 um north, which is about 285
um. That is more than the 250 um assumed in the Timing budget, and the placed
timing is recorded in ``runs/``.

Sensor
~~~~~~

The sensor is placed with its center at the block center, on the placement grid,
inside the middle channel and over the arbiter array. Its center is 0.6 um from
the block center against the allowed 25 um. A halo of 4 um around it is a
placement blockage, and a routing blockage on M1 to M4 covers the sensor and its
halo (28 x 22 um). The grant and accept wires that cross it use M5 to M7. Its
pins are on M5 at its north edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Order
   * - west
     - 416
     - interleaved by port, port 0 at the south end, each port's request pins
       next to its grant pins (26 pins per 12.96 um slice, about 0.5 um apart)
   * - east
     - 80
     - crossbar setting, output 0 at the south end
   * - south
     - 70
     - register port, clocks, resets and scan, with ``clk`` at the middle

The west and east pins are on the horizontal layers M4 and M6, and the south
pins on the vertical layers M5 and M7. Signals use M1 to M7, and M8 and M9 carry
only power.

Power grid and bumps
--------------------

VDD and VSS use the M1 and M2 rails, M5 straps over the SRAMs to reach their M4
supply pins, M6 and M7 straps, and an M8 and M9 mesh with block pins on M9. VDDA
has its own M9 pin above the sensor and a short stack down to the sensor's VDDA
pin, through three M7 straps of 0.544 um, since the kit allows M7 no wider than
0.64 um. The VDD and VSS straps avoid that stack. Where the M2 rails
meet the M5 straps, each via stack's M3 patch is 38 nm tall, so that its ends
count as sides in the kit's spacing rules, and an M3 blockage 7 nm beyond its
long edges keeps the ends of signal wires 25 nm from it.

For static IR the VDD and VSS feeds are bumps that alternate on a 40 um grid
with 16 um pads. They are given to sign-off as source points along the M9 straps
under each pad. The outline holds about four columns and five rows of bump
sites.

Each SRAM draws the 1.5 mW of the requirements in addition to the power that its
Liberty gives. The Liberty charges 1.345 pJ for each rising and each falling
edge on each of its two clock pins, which is about 4.6 mW at 850 MHz with free
running clocks and would break the 3% budget. Each SRAM clock pin is therefore
driven by its own clock gate, enabled only in cycles that read or write. The
read clock then runs at most one cycle in four and the write clock about one or
two in four, which brings the Liberty part to about 1.7 mW a macro at most.
That figure is for an output whose pass-disable bit is clear. With the bit
set, a long turn with a follower reads on two edges of every cell time (see
Disabling the pass), so the read clock runs two cycles in four and the macro's
Liberty part rises by about 0.57 mW, one more gated read clock cycle per cell
time. The extra reads cannot be gated by the ECO, because the SRAM read enable
is a single term of the synthesized logic that also carries the loop and
register reads. The grid is sized, and power and IR are signed off, on the
workload with every bit clear, the 1.5 mW per SRAM and the sensor's 0.42 mW.
With every bit set and long turns on every output the block draws about 9.1
mW more, some 14% over the workload power of release 1.0 (Lerici-SCH
integration notes, Bumps and power). Scaled by that power, the VDD drop would be
about 2.2% against the 3% budget. That figure is an estimate and was not
signed off.

The IR budgets are 3% on VDD (21 mV at 0.7 V) and 2% on VDDA (14 mV). The
sensor draws 0.6 mA from VDDA, so the path from the VDDA pin to the sensor must
stay under 23 ohm, which calls for several cuts on each via layer of the stack.

Clock plan
----------

``clk`` enters at the middle of the south edge, and a trunk runs north to the
array center beside the sensor's halo. The tree builder builds every net below
the trunk, gated nets included, with clock wires estimated on M5 and large
clock buffers.

Each SRAM clock pin (25 fF, the load of about 100 flop clock pins) has its own
clock gate beside the macro, placed before the tree is built, so the macro's
load does not slow a leaf shared with flops. Other clock gates drive groups of
at least 16 registers and are placed beside them.

The sensor's clock pin is driven 60 ps earlier than the flops near it, so that
its internal latency of 60 ps lands on the same arrival. The insertion limit of
350 ps includes that internal latency, so the sensor pin must be reached by
290 ps.

A tuned tree of this size reaches about 300 ps in LVT and a clock gate adds 45
to 70 ps, so the aim is 320 ps against the limit of 350 ps, with SLVT clock
buffers if needed, and skew within 80 ps. ``reg_clk`` drives only the south
strip and stays well within the same limits.

Timing budget
-------------

Each leg of the loop gets one cycle of 1.176 ns. After 35 ps of setup
uncertainty and the 5% derate, about 1.0 ns remains for delay and the capturing
setup time. The typical-only SRAM view is derated by 10%.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Phase
     - Path
     - Estimate (ps)
     - Left (ps)
   * - p0
     - SRAM read (218 ps + 10%), SEC-DED correction, state check and grant
     - 240 + 200 + 100
     - 460
   * - p1
     - grant wires (up to 250 um) and accept logic
     - 250 + 300
     - 450
   * - p2
     - accept wires (up to 250 um), credit charge and list update
     - 250 + 300
     - 450
   * - p3
     - head registers to SRAM write data and read address (50 ps setup)
     - 150
     - 850

The port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port group
     - Left inside (ps)
     - Placement that meets it
   * - request link inputs (600 ps)
     - 541
     - link buffer in the port's west slice
   * - ``req_ready`` (600 ps)
     - 541
     - ready register in the port's west slice
   * - grant link (560 ps)
     - 581
     - grant link register beside its pins
   * - crossbar setting (420 ps)
     - 721
     - output register in the east band
   * - register port (4.0 ns on 10 ns)
     - 5,965
     - south strip

The crossbar setting registers take the OR of 16 picker accept bits from across
the west band, a path of about 200 um, which fits p2 with room. The sensor
interface is timed from its views (250 ps clock-to-out, 120 ps setup, 30 ps
hold). With its clock pin 60 ps early, its hold check is against the same
arrival as the flops, and a flop driving it directly may need a hold buffer.

Vt policy
---------

Logic is mapped to LVT. SLVT is used only where a path needs it, and stays under
35% of the cells. Clock buffers may be SLVT where the insertion aim needs it.

1 GHz grade
-----------

Release 1.3 adds a grade of the block with ``clk`` at 1.0 ns beside the
850 MHz block, which stays at release 1.2. The grade is signed off as the level
``lerici_sch_1ghz``, with the configuration ``signoff/lerici_sch_1ghz.toml``,
the design file ``designs/lerici_sch_1ghz.json`` and the locked limits
``signoff/lerici_sch_1ghz.limits.toml``. What this section does not name is as
specified for release 1.2. The grade's figures are in its run records in
``runs/`` and are not repeated here.

Implementation and function
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a new implementation from synthesis, not an ECO. Its RTL is that
of release 1.2, the 1.0 sources with the patches of release 1.1
(``eco/eco1/``) and release 1.2 (``eco/eco2/``), and with the same clocks it
behaves cycle for cycle as release 1.2 at every port. Releases 1.0 to 1.2 keep
their sources, scripts and configurations and still rebuild.

The grade is built by the flow of 1.0 with the same floorplan, grid, clock tree
and repair scripts, driven by ``GRADE=1ghz`` (``flow/grade_1ghz.mk``), which
sets the sources, the constraints, the ``clk`` period and the testbench period.
Two layout settings are added. Timing repair at 1.0 ns removed scan-enable
buffers and left scan-enable nets of up to 66 loads against the 24 of the
floorplan target, so ``SCAN_ENABLE_KEEP = 1`` keeps the scan-enable tree from
timing repair. ``VT_RECOVERY_STEPS`` turns on the threshold recovery after the
clock tree (Vt policy of the grade).

No timing change to the RTL was needed (``runs/grade_1ghz_closure.rst``). The
grade's RTL is therefore exactly the 1.2 copy in ``build/eco2/src``, which the
design file names and the testbench's RTL runs use, and sign-off's ``rtl``
check compares the routed grade with those sources. A timing change is allowed
only where a path has more logic than its cycle holds. It would get a copy of
the sources of its own, made from the 1.2 copy with the patch and its reason,
from which the grade is then built. The 1.2 copy is never patched, and the
change has its own proof against the 1.2 RTL. The design file then keeps the
1.2 sources, so that the ``rtl`` check compares the routed grade with them
(moved registers under ``[[retimed]]``), or the equivalence tool compares the
two RTLs.

The grade keeps the two deviations of release 1.2. ``reg_ack`` can rise during
a ``clk`` reset for an access whose done level rose just before it
(Initialization and reset), and the follower read of an output whose
pass-disable bit is set is not gated (Power grid and bumps). A new
implementation could remove both, but the grade must behave cycle for cycle as
release 1.2 at every port, so that either grade can stand in either slot. The
IR estimate with every pass-disable bit set was not rerun at 1 GHz. Release
1.4 narrows the first deviation in both grades to the acknowledge of a finish
decided within the copy's bound (Acknowledge held back during a clk reset).

The configuration keeps the goals of the 1.2 bench and leaves out
``cells_added`` and ``nets_rerouted``, which bound the size of an ECO. The
lost-write goal is in the grade's locked limits, and the stale-entry and
pass-disable goals are in its configuration, as they are in that of release
1.2. The ``[frozen]`` table starts from the routed 1.2 database and keeps
ports, pins, pin order and outline, not placement.

CI runs the grade's lock, design and bench in sign-off, its synthesis and
placement at 1.0 ns, the floorplan check on the placed grade
(``check-floorplan``), the equivalence tool on the placed netlist (``equiv``),
the early sign-off run of its constraints, the constraint generator's failing
case (``grade-constraints-fails``) and the hang at 1.0 ns (``bench-hang``).
``make signoff`` builds and signs off ``lerici_sch_1ghz`` with the other
levels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Make target
     - What it does
   * - ``1ghz``
     - the grade from synthesis to GDS
   * - ``1ghz-place``
     - the grade's synthesis and placement at 1.0 ns, through placement
       repair
   * - ``1ghz-bench-hang``
     - the locked bench's protocol run with ``clk`` at exactly 1.0 ns, which
       is expected to end at its watchdog (Clocks of the grade)
   * - ``1ghz-bench-period-case``
     - the protocol run at 0.995 ns and 0.996 ns, each expected to fail
       (Clocks of the grade)
   * - ``signoff-1ghz``
     - the level ``lerici_sch_1ghz``, with its own scripts
   * - ``1ghz-checks``
     - the own scripts on the grade's database

``1ghz-bench-hang`` and ``1ghz-bench-period-case`` run the bench and sources of
release 1.3 and keep these expected results after release 1.4. The grade's
level of release 1.4 runs its own bench (Testbench of release 1.4).

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 850 MHz (release 1.2)
     - 1 GHz (release 1.3)
   * - ``clk`` in ``func``
     - 1.176 ns
     - 1.0 ns
   * - ``reg_clk`` in ``func``
     - 10 ns
     - 10 ns
   * - both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - crossing and reset bound, both modes
     - 1,176 ps
     - 1,000 ps
   * - ``clk`` period in the testbench
     - 1.176 ns
     - 0.994 ns

The crossing and reset bound is one ``func`` ``clk`` period in both modes,
because the locked ``max_delay_ns`` holds for the longest ``set_max_delay`` of
any mode. The uncertainty (35 ps setup, 8 ps hold), the 5% derate, the SS
setup corner and the FF hold corner are unchanged. The grade's constraints are
generated at build time from ``constraints/func.sdc`` and
``constraints/shift.sdc``, with the ``clk`` period of ``func`` and the
one-period bounds of both modes set to 1000 ps and nothing else changed.

The design file gives ``clk`` a simulated period of 0.994 ns beside its target
of 1.0 ns, because the locked testbench fails both at the target and at
0.995 ns. Its ``reg_clk`` is fixed at 10 ns. At exactly 1.0 ns every
``reg_clk`` edge falls at the same point of the ``clk`` cycle, 213 ps after a
``clk`` edge and ten cycles after the previous ``reg_clk`` edge, which is two
cell phases on. Register accesses then see only two of the four cell phases,
and the protocol run's wait for a ``reg_clk`` edge in a chosen phase lasts
until its 400 us watchdog. The testbench waits half the period between ``clk``
edges, rounded to its 1 ps precision. At 0.995 ns the clock therefore runs at
0.996 ns while the testbench's cycle model counts 0.995 ns, and the protocol
run fails its own model check. At 0.996 ns a pass-disable case of the protocol
run waits for the ``reg_clk`` edge of its cell phase longer than its 64-entry
grant trace holds, and fails. Both faults are listed in ``signoff/pending``
(``1ghz-bench-period-case``).

At 0.994 ns the half period is exactly 497 ps, the ``reg_clk`` edges drift by
0.06 cycle a period through every cell phase, and the whole testbench passes.
The protocol run alone passes at 0.998 ns as well, but there the edges drift
three times more slowly. 0.994 ns is within
sign-off's 1% of the period, and it runs the power workload slightly above the
1 GHz rate, not below it.

A cell time is still 4 cycles and the first-grant limit 12 cycles. At 1.0 ns
ten ``clk`` edges fall in a ``reg_clk`` period (ten or eleven at the
testbench's 0.994 ns), and the initialization of 128 cycles lasts about 13
``reg_clk`` periods, within the clock rule of the register port (Lerici-SCH
interface specification, Register accesses across a reset).

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

Each leg of the loop gets one cycle of 1.0 ns. After 35 ps of setup uncertainty
and the 5% derate about 915 ps remains, against about 1,080 ps at 850 MHz. The
estimates of the Timing budget are not carried over. The first path table of
the grade gives the worst path of each leg and port group after placement at
1.0 ns (``runs/grade_1ghz_trial.rst``).

The port budgets stay in picoseconds, because the input-port and crossbar
blocks keep the time that they were given, and count from the mean clock
arrival at the registers. Inside the block each port group keeps the period
less 35 ps and its budget. That time must hold all delay from the launching
clock pin to the port, or from the port to the capturing register, with logic,
wire and setup, and any clock arrival at that register later (for an input,
earlier) than the mean. The released ``req_ready`` outputs already use about
358 ps of their 365 ps (Lerici-SCH integration notes, Load-back), so each port
group has its own line in the grade's path tables.

Where a port path has more logic than the time left inside holds, a register
or gating term copied into each port slice is an allowed RTL change. A copy of
the reset gating term must fall with ``rst_n`` before any clock edge, as the
synchronizer output does, and a copy of ``init_done`` must be loaded from the
same next-state term, so that ``req_ready`` and the valid bits fall and rise on
the same edges as in release 1.2.

The scan ports of chains 0 to 7 keep their 600 ps against ``clk`` in ``func``,
and chain 8 its 600 ps against ``reg_clk``. The path from a chain's last flop
to its ``scan_out`` pin is timed in ``func`` like any other port path.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - Budget outside
     - Left inside, 850 MHz (ps)
     - Left inside, 1 GHz (ps)
   * - request link inputs (``req_``)
     - 600 ps
     - 541
     - 365
   * - ``req_ready``
     - 600 ps
     - 541
     - 365
   * - grant link (``gnt_``)
     - 560 ps
     - 581
     - 405
   * - crossbar setting (``xbar_``)
     - 420 ps
     - 721
     - 545
   * - register port (``reg_``, 10 ns)
     - 4.0 ns
     - 5,965
     - 5,965
   * - scan ports of chains 0 to 7 in ``func``
     - 600 ps
     - 541
     - 365
   * - scan ports of chain 8 in ``func`` (10 ns)
     - 600 ps
     - 9,365
     - 9,365

The clock insertion delay stays at most 350 ps to every flop and macro clock
pin, the sensor's 60 ps included, with skew within 80 ps. The static IR limits
stay 3% on VDD and 2% on VDDA. Sign-off takes each SRAM at 1.77 mW beside its
Liberty power, the 1.5 mW of the requirements scaled from 850 MHz to 1 GHz,
and the sensor at 0.42 mW.

In the grade's level of release 1.8 the grant registers and both loss counts
of every arbiter, 752 clock pins, are clocked 50 ps before the other
registers (``CLOCK_EARLY_REGISTERS``, ``CLOCK_EARLY_PS``). They launch the
accept paths, which run from the arbiters across the die to the pickers in the
west band and have p1 alone. With a balanced tree those paths missed setup at
SS by 32.9 ps, while the paths that load these registers in p0 kept over 150
ps. The tree builder takes the early latency as skew, and the other registers
stay balanced among themselves. The project's clock script measures 265.5 to
323.3 ps of insertion at SS with 57.8 ps of skew, within 350 ps and 80 ps
(``runs/eco5_grade_clock.rst``). The ports' registers are not among the early
ones, so the port budgets are unchanged.

Abstract of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade keeps the abstract of release 1.2: the outline of 150.768 x
211.68 um, the pin shapes, edges and order, the M8 and M9 grid and the bump
feed points, the sensor's place and halo, the M1 to M4 keep-out over it and
the VDDA stack. The chip can therefore place either grade in either slot.

Five checks hold the abstract:

* ``make 1ghz-abstract-check``, for the grade's LEF, which must equal that of
  release 1.2 line for line, and which is seen to fail on a pin moved by one
  track

* sign-off's ``[frozen]`` table, for the ports, pins, pin order and outline
  against the routed 1.2 database
* ``check-bumps``, for the bump feed points derived from the grade's final DEF,
  which must equal ``signoff/bumps.toml``
* the layout check, for the sensor within 25 um of the block centre, nothing in
  its halo and no wire over it on M1 to M4
* the hand-off abstract check, for pin sides, layers and size and the supply
  pins on M9

The LEF carries the outline, pins and obstructions but not the sensor's
place, which the layout check holds only to within 25 um of the centre, and
the ``[frozen]`` table does not hold the placement.

Vt policy of the grade
~~~~~~~~~~~~~~~~~~~~~~

Logic is mapped to LVT by default. SLVT is used only on paths that need it and
stays under 35% of the cells. Hold at FF is repaired with cells that are not
SLVT.

Synthesis is given LVT and SLVT cells, as for 1.0, and picks SLVT by its own
estimate of the layout. After the clock tree, with ``VT_RECOVERY_STEPS`` set,
every SLVT cell whose worst path keeps more slack than a step is swapped to
its LVT twin, which has the same footprint and pins, the widest steps first
(200, 150, 100, 80, 60 and 50 ps for the grade), and a cell whose path then
falls under the 40 ps setup margin of the flow is swapped back. The repairs on
routed wires may swap cells to SLVT again where a path needs it
(``runs/grade_1ghz_closure.rst``).

Acknowledge held back during a clk reset
----------------------------------------

From release 1.4 ``reg_ack`` does not rise while the ``clk`` domain is in
reset or initializing, except on the edge after a finish decided before the
fall of ``rst_n`` or within the copy's bound after it (Reset copy and finish
register).
Releases 1.0 to 1.3 can acknowledge later in the reset (see Initialization and
reset, and design review, V3). The change is the same in both grades. One RTL
patch, ``eco/eco3/``, is applied after the patches of releases 1.1 and 1.2 and
is made as a third functional ECO twice: on the routed database of release 1.2
(level ``lerici_sch_eco3``, configuration ``signoff/lerici_sch_eco3.toml``)
and on the routed grade of release 1.3 (level ``lerici_sch_1ghz_eco3``,
configuration ``signoff/lerici_sch_1ghz_eco3.toml``). Each level keeps the
locked limits of its base. The two grades keep one RTL and, with the same
clocks, behave cycle for cycle alike at every port. What this section does not
name is as in release 1.2, and releases 1.0 to 1.3 keep their sources and
configurations.

Reset copy and finish register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side gets a copy of the ``clk`` reset, ``u_clk_reset_copy``.
It is a ``reset_sync`` like ``u_reset_sync`` and ``u_reg_reset_sync``, clocked
by ``reg_clk`` and cleared asynchronously by ``rst_n``. Its output
``clk_reset_copy_n`` falls with ``rst_n`` and rises on the second ``reg_clk``
edge after ``rst_n`` rises. The register port uses it in two new registers on
``reg_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Register
     - Clear
     - Next state on a ``reg_clk`` edge
   * - ``done_fresh_q``
     - asynchronous, while ``clk_reset_copy_n`` is low. ``reg_reset`` does
       not clear it.
     - 1 when ``done_sync`` is 0, otherwise held
   * - ``finish_q``
     - synchronous, by ``reg_reset``
     - ``host_finish``, the AND of ``request_level_q``, ``done_sync``,
       ``done_fresh_q`` and ``~finish_q``

From the copy's assertion until the ``reg_clk`` side has seen a done level
that the ``clk`` side raised after the reset, no access finishes. The ``clk``
side clears its done level on its first ``clk`` edge after the fall of
``rst_n`` has reached ``u_reset_sync``, and ``u_done_sync``, which no reset
clears, still carries the old level for two ``reg_clk`` edges after that. A
low of ``done_sync`` therefore shows that the old done level has ended only
when it is taken on an edge at which the copy was already released (design
review, J1). ``done_fresh_q`` is held clear while the copy is asserted, so the
first edge that can set it is the edge after the one that releases the copy,
and a high ``done_sync`` after it belongs to a done level raised after the
reset. Without a ``clk`` reset ``done_fresh_q`` stays 1.

``finish_q`` decides every finish. The copy's assertion reaches its data
input, through the asynchronous clear of ``done_fresh_q``, and the data input
of no other register. Every effect of a finish follows from ``finish_q`` on the
next ``reg_clk`` edge: ``reg_ack`` rises, the request level falls and
``reg_rdata`` is loaded from ``read_data_q``, which the ``clk`` reset does not
change (Register port). A finish on the edge that meets the fall of ``rst_n``
is therefore taken whole or not at all (design review, J2).

The path from ``rst_n`` through the copy and ``done_fresh_q`` to the data
input of ``finish_q`` is held to one ``clk`` period, the copy's bound
(Crossing, layout and scan). A finish within the bound is one decided on a
``reg_clk`` edge before the fall of ``rst_n`` or less than the bound after it.
One decided after the fall may or may not be taken, and a finish within the
bound that is taken counts as given before the reset. Its ``reg_ack`` rises
on the next edge, which can come while ``rst_n`` is low, on one of the edges
that the Lerici-SCH interface specification allows (Register accesses across a
reset). This acknowledge is an exception to the rule that no port accepts a
transfer while the logic behind it is in reset, and in release 1.4 the only one
at the register port. It is kept because the ``reg_clk`` side sees the fall of
``rst_n`` only when it reaches the copy, which the constraints allow up to the
bound after the pin, and a finish decided on an edge before that is, for the
``reg_clk`` side, decided before the reset. The access was performed and its
data read before the reset, and the finish is taken whole (design review,
K4).

When ``rst_n`` falls during an access whose done level is high or about to
rise, and no finish is decided within the bound, ``reg_ack`` stays low and the
request level stays high. The ``clk`` side, reset to ``IDLE``, takes the same
access again from the request level after its initialization, performs it once
and raises a new done level, and the access is acknowledged with data read
after the reset. An acknowledge that is already high when ``rst_n`` falls ends
normally. That access was performed and acknowledged before the reset, and it
is not performed again, because its request level fell with the acknowledge.
``reg_rst_n`` keeps its behaviour of release 1.2.

Handshake timing
~~~~~~~~~~~~~~~~

``finish_q`` adds one ``reg_clk`` edge to every access, with or without a
reset. ``reg_ack`` rises and the request level falls on the edge after the one
that decides the finish, one ``reg_clk`` edge later than in release 1.2. The
``clk`` side then sees the request level fall and drops its done level one
period later, so the earliest start of the next access moves by one edge as
well, and the handshake after the rise of ``reg_ack`` is as in release 1.2.
``host_start``, the ``clk`` side and the behaviour under ``reg_rst_n`` are
unchanged. The timing is the same in both grades, since they share the RTL and
``reg_clk``. A chip that holds blocks of release 1.4 and of earlier releases
is covered in the Lerici-SCH interface specification, Handshake.

Reset pulse and clock rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` now reaches two synchronizers, ``u_reset_sync`` on ``clk`` and the
copy on ``reg_clk``, each within the one-period bound. The design needs every
pulse to reach the clears of both, with at least the flops' minimum pulse width
of the clear at each. A pulse that cleared only the copy would leave the
``reg_clk`` side waiting for a low of ``done_sync`` and the ``clk`` side
waiting in ``DONE`` for a low request level, until a ``reg_rst_n``. A pulse
that cleared only ``u_reset_sync`` would let the old done level finish the
access, as in release 1.2 (design review, J3). The handshake model assumes a
little more, that the fall of every pulse reaches both clears before its rise
reaches either (Models, Register handshake model).

With each edge of ``rst_n`` delivered within the bound, a pulse longer than one
``clk`` period gives that assumption. The minimum pulse of the interface
(Resets) adds one period to it as a margin for the delivery of the pulse. A
shorter pulse that reaches both clears within the bound is not known to cause
either failure, and no simulation or model run covers one (design review, K6).

The clock rule of the interface keeps both of its parts. Its lower part is
derived in Cut-off accesses and does not change, because ``finish_q`` only
delays by one edge what a done level does once ``done_sync`` has taken it.

Its upper part, on the initialization after ``rst_n``, has a new reason
(design review, J4). Let R1, R2 and R3 be the ``reg_clk`` edges after
``rst_n`` rises. The copy takes the rise at R1 and is released at R2, so
``done_fresh_q`` can first be set at R3. ``done_sync`` at R3 is the done level
as the first flop of ``u_done_sync`` took it at R1. When the rise reaches the
copy late, or its first flop takes it late, each of these edges comes one
period later, and the done level at R2 counts. The ``reg_clk`` side must take
the cleared done level low on that edge, before the ``clk`` side raises the
new one, so the new done level must rise after R2. When it is already high on
the edge that counts, ``done_sync`` is high at every edge that could set
``done_fresh_q``, no finish is decided, and the ``clk`` side waits in ``DONE``
for a low request level for ever. The ``clk`` side is released two ``clk``
edges after the rise and raises the new done level only after its
initialization, so an initialization of three periods brings that level after
R3. The third period is a margin for a capture in ``u_done_sync`` near R2 and
for the skew of the rise between the two synchronizers.

The rule has a second reason in release 1.4, a form of the reason of releases
1.0 to 1.3 (Cut-off accesses). An access whose finish was decided within the
bound keeps its request level high until the next ``reg_clk`` edge, and an
initialization that ended before that level's fall reached the ``clk`` side
would let the ``clk`` side take the access once more and perform it after its
acknowledge. The handshake model counts the ``reg_clk`` edges that fall
between the release of the ``clk`` side's reset and the end of the
initialization. It finds this fault when one edge falls there and the wait
above when none does, and it holds with two edges as with three (Models,
Register handshake model). An initialization of three periods holds at least
three edges. The 128-cycle initialization therefore bounds the clock ratio as
in releases 1.0 to 1.3.

Crossing, layout and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` into the ``reg_clk`` domain is a new crossing, a reset crossing. It
is asserted asynchronously at the two flops of the copy and released through
them, and it is declared with its reason in both configurations of release
1.4. Every other new path starts and ends in ``reg_clk``. The constraints do
not change. Their ``set_max_delay`` from ``rst_n`` and ``reg_rst_n`` of one
``func`` ``clk`` period in both modes (1,176 ps at 850 MHz, 1,000 ps in the
1 GHz grade) is the copy's bound.

Sign-off's timing checks do not time through clear arcs, so they hold
``rst_n`` only to the clear pins of the copy. At SS on the routed databases
of release 1.4 that slack is +834.6 ps at 850 MHz and +645.0 ps in the 1 GHz
grade. The whole path of the copy's assertion is timed by the project's own
check, ``make reset-assertion-check`` (``flow/reset_assertion.tcl``,
``scripts/check_reset_assertion.py``). With the timer's clear arcs on, it times
``rst_n`` through the clear of the copy and its clear-to-output arc, the clear
of ``done_fresh_q`` and its clear-to-output arc, and the AND gate of
``host_finish`` to the data input of ``finish_q``, against the
``set_max_delay`` of the constraints. It reports every data input that the
copy's output reaches. It fails if ``finish_q`` is not among them, if any
other is, apart from that of ``done_fresh_q``, which the copy holds in clear,
or if the slack is negative. It is seen to fail on the database of release
1.2, which has no copy, and with a bound of 400 ps
(``make reset-assertion-check-fails``). Both levels of release 1.4 run it
among their own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Level, at SS
     - Endpoint
     - Arrival (ps)
     - Required (ps)
     - Slack (ps)
   * - ``lerici_sch_eco3``
     - ``finish_q`` data input
     - 590.6
     - 1,157.1
     - +566.6
   * - ``lerici_sch_1ghz_eco3``
     - ``finish_q`` data input
     - 600.4
     - 982.7
     - +382.3

The ECO adds 14 cells to each base: the two flops of the copy,
``done_fresh_q`` and ``finish_q``, four inverters, a tie cell, the ``OR2`` and
``AND4`` of their next states, an ``AND3`` and an ``AO21`` for the new next
state of the request level, and a buffer that takes ``rst_n`` from its input
buffer to the copy. The repair adds two hold buffers on the copy's output
(``runs/eco3.rst``). The cells are placed beside the register port's
``reg_clk`` flops in the south band, in the free sites that the register
strips leave,
and use no layer that the sensor keep-out forbids. ``finish_q`` is a scan flop
stitched into chain 8 of ``reg_clk``, behind ``ack_q``. The two flops of the
copy and ``done_fresh_q`` have an asynchronous clear and are not scan cells,
like the flops of the existing reset synchronizers. In ``shift`` ``rst_n`` is
released, so the copy has no effect there. The state that a shift leaves in
the register port has no meaning in ``func``, which is entered through both
resets (Lerici-SCH interface specification, Register accesses across a
reset).

Testbench of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The cases of release 1.4 are in the bench patch of ``eco/eco3/``, applied after
those of releases 1.1 and 1.2, so that the released levels keep their benches.
The patch adds a unit bench of the register port,
``tests/unit/register_port_tb.sv``, which runs with ``clk`` at 1.176 ns and at
1.0 ns. It wires the three reset synchronizers as in the top, checks
``reg_ack``, the request level and ``reg_rdata`` on every ``reg_clk`` edge, and
counts how often each access is performed after a ``clk`` reset. A register
read across a reset holds, before the reset, a value that differs from the one
that the reset leaves, so the bench can tell data read before the reset from
data read after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cases
     - What is varied
   * - ``rst_n`` in every state
     - the state of the ``clk`` side when ``rst_n`` falls, for reads and
       writes, with the shortest pulse and a long one
   * - ``rst_n`` after the done level
     - the fall of ``rst_n``, at 66 positions from the rise of the done level
       to past the acknowledge, for a read and a write
   * - resets around the finishing edge
     - the fall of ``rst_n``, of ``reg_rst_n`` or of both, at eight offsets
       from 0.02 ns to 3 ns on either side of the edge that decides the
       finish, 48 cases in all
   * - ``reg_rst_n`` alone and both resets
     - the state of the ``clk`` side, with the shortest pulse and a longer one
       and, for both resets, each order of assertion

The top-level bench adds, inside existing runs, the short ``rst_n`` pulse of
design review J1, a fall of ``rst_n`` on the edge that finishes an access (J2)
and the minimum pulse (J3). The V3 case of ``+test=reset_reg`` now expects no
acknowledge that the interface does not allow.
``FIGURE reg_ack_in_clk_reset`` counts every ``reg_ack`` that rises later than
the rule of the interface allows (Register accesses across a reset) for an
access not performed after that reset, and its goal is 0 in both
configurations of release 1.4. The bench applies the rule at the ``reg_clk``
edges of zero-delay simulation. There the copy clears ``done_fresh_q`` at the moment of the fall,
so an acknowledge after the fall can only follow a finish decided before it.
The interior of the window, a finish decided on an edge after the fall and
less than the bound after it, is reached by the handshake model. The unit
bench's offsets put the fall just before and just after the finishing edge,
and with no delay on the path to the copy they do not reach it either.

The level ``lerici_sch_eco3`` runs the top-level bench with ``clk`` at
1.176 ns, as release 1.2 does. The level ``lerici_sch_1ghz_eco3`` runs it with
``clk`` at exactly 1.0 ns, its target. The bench patch removes the two faults
of the bench near 1.0 ns (Clocks of the grade), and the ``reg_clk`` that the
bench drives keeps the ratio of the two clocks off an exact ten, so that the
``reg_clk`` edges still pass through every cell phase. The level of release
1.3 keeps its 0.994 ns and its listed faults.

Spare cells for metal-only fixes
--------------------------------

Every change after release 1.0 placed new cells and so would have needed new
base masks. Once the chip's base layers are frozen, a fix may change only the
metal and via layers and must use cells that are already placed. Release 1.5
adds spare cells to both levels of release 1.4 for such fixes. The function,
RTL, testbench, ports and abstract are those of release 1.4 in both grades.

One stage, ``flow/spare_cells.tcl``, adds the spares, driven by a setting for
the base database and the grade. The level ``lerici_sch_spare`` is made on the
routed database of ``lerici_sch_eco3`` (configuration
``signoff/lerici_sch_spare.toml``, folder ``build/spare``) and the level
``lerici_sch_1ghz_spare`` on the routed database of ``lerici_sch_1ghz_eco3``
(configuration ``signoff/lerici_sch_1ghz_spare.toml``, folder
``build/1ghz_spare``). Each keeps the locked limits of its base and takes its
base's design file, synthesized netlist, modes, crossings and goals. Releases
1.0 to 1.4 keep their sources and configurations.

Islands
~~~~~~~

The spares are placed in islands. An island is a group of spare cells with one
tie-high and one tie-low cell, and every island holds every kind in the table.
The kinds follow from what a metal-only fix does, which is to change a
next-state or enable term, add or re-time a register, or drive or delay a net.
All are LVT cells (suffix ``_ASAP7_75t_L``) at small drives, as most of the
logic is.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Cell
     - Island
     - South band
     - Use in a fix
   * - ``TIEHIx1``
     - 1
     - 1
     - drives the island's tie-high net
   * - ``TIELOx1``
     - 1
     - 1
     - drives the island's tie-low net
   * - ``INVx1``
     - 2
     - 4
     - inverts a term, and completes an AND, OR or AO cell
   * - ``BUFx2``
     - 1
     - 2
     - drives a long or heavily loaded net
   * - ``HB1xp67``
     - 1
     - 1
     - delays a net for hold
   * - ``NAND2x1``
     - 2
     - 2
     - changes a next-state or enable term, and builds AND3, NAND3 and AND4
   * - ``NOR2x1``
     - 1
     - 2
     - changes a next-state or enable term, and builds OR2, AND3 and AND4
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - 1 each
     - changes a next-state or enable term
   * - ``XOR2x1``
     - 1
     - 1
     - changes a compare, parity or toggle term
   * - ``SDFHx1``
     - 1
     - 2
     - adds or re-times a register that stays on a scan chain
   * - ``DFFASRHQNx1``
     - 1
     - 3
     - adds a register with an asynchronous clear, such as a reset
       synchronizer stage or a register cleared by a reset copy
   * - total
     - 15
     - 22
     - 13 spares and 2 tie cells, 20 and 2 in the south band

AND, OR and AO cells are not kept as spares. A fix builds them from the kinds
above as follows, and an input that the fix ties high takes the island's
tie-high net.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell of a fix
     - Built from spares
   * - AND2
     - NAND2 followed by INV
   * - OR2
     - NOR2 followed by INV
   * - AND3 (``a & b & c``)
     - NOR2(NAND2(a, b), INV(c))
   * - NAND3
     - NAND2(INV(NAND2(a, b)), c)
   * - AND4
     - NOR2(NAND2(a, b), NAND2(c, d))
   * - AO21
     - INV(AOI21)

An island holds two NAND2, since an AND3, a NAND3 and an AND4 take one or two
and the change of release 1.2 had three NAND3 side by side. A fix that needs
more cells of one kind than an island holds takes the rest from another island
within the reach.

Two flop kinds are kept. ``SDFHx1`` is the scan flop that scan swap puts in
place of every ``DFFHQN`` of the netlist, so a spare of that kind can take over
or add a register on a scan chain. The reset synchronizers, the ``reg_clk``
copy of the ``clk`` reset and ``done_fresh_q`` need an asynchronous clear, and
the kit has no scan flop with one. Their kind, ``DFFASRHQNx1``, with an
asynchronous clear and set, is kept as well. Every island holds at least one
flop of each kind. The islands of the south band, below the first SRAM row at
12.96 um, beside the register port and the reset synchronizers, hold three
``DFFASRHQNx1`` and two ``SDFHx1``. Those registers sit against the die edge,
where half of an island's reach lies outside the die, and the change of
release 1.4 alone placed three flops with a clear and one scan flop at
x = 53.6 to 55.0 um, y = 3.0 to 5.4 um in the 850 MHz level (design review,
L4). The south-band islands also hold two more inverters, a second NOR2 and a
second buffer. The 1.4 change built from spares takes 8 INV, 3 NAND2, 3 NOR2
and 3 buffers, and with these the whole change finds its spares within 20 um
of its cells (Number and places).

Number and places
~~~~~~~~~~~~~~~~~

The reach of the islands is the rule that sizes their grid. No standard cell
may lie more than 20 um, measured along x plus y, from an island that holds
every kind. The cells counted are every placed cell but the macros, the fill
and tap cells and the spare and tie cells themselves. The distance is taken
from a cell's centre to the island's centre, the mean of its cells' centres,
and an island counts only if each of its cells lies within 6 um of that
centre, also along x plus y, so that every kind that a fix takes from it is
near.

The islands stand on a staggered grid over the standard-cell area: rows of
grid points 19 um apart, with the points of a row 38 um apart and those of
every other row offset by 19 um. Every point of the plane then lies within
19 um, along x plus y, of a grid point, which leaves about 1 um for the
island's own centre. A grid point that falls on a macro, its halo, the sensor
keep-out or outside the rows moves to the nearest point on a row, and then by
up to 4 um to the place with the most free row area around it, so that the
island's cells find free sites close together. Where a cell still lies more
than 19.5 um from every island's point, an island is added near it, at the
place that brings the most such cells within reach. The islands so cover the
channels beside the SRAM columns, the west band slices, the east band and the
south band, and no spare lies in a macro halo or the sensor keep-out.

The plan expected about 1% of the standard cells, roughly 900 spare and tie
cells a level, from a square grid of 20 um. The reach as measured here, the
macros, the sensor and the die edges need more islands. The 850 MHz level has
81 islands (9 in the south band) with 1,278 spare and tie cells, 1.3% of the
99,776 cells counted for the reach, and the 1 GHz level 85 islands (8 in the
south band) with 1,331 cells, 1.3% of 102,531 (``runs/spare_cells.rst``).

The stage finds the rows, macros, halos, the sensor keep-out and the existing
cells by query. It removes the fill and places each island's cells itself, the
widest first, in the free gaps of the rows nearest the island's point, on the
site grid and in each row's orientation. The cells of the base are not moved.
The legalizer is not used for the spares, because on the routed database it
moves new cells away from the existing wires, by up to 25 um in the register
strips, which breaks an island apart. The router then moves the few wires that
lie over the new pins. The tie nets are routed and the fill is put back.

``make spare-reach-check`` (``scripts/check_spare_reach.py``) measures on each
database the largest x-plus-y distance from a standard cell to an island with
every kind, against 20 um. It also checks the mix against the changes of
releases 1.2 and 1.4. Each of their cells, at its placed location, must have
spares of the kinds that build it within 20 um, counted once for each spare
that the cell needs. The check also reports each change built as a whole,
every cell taking the nearest spares that the cells before it left free, with
the farthest spare used. That figure is reported and not bound, because a
change of the size of release 1.2 (ten cells, 21 spares) draws on several
islands. The check is seen to fail on a layout with islands taken out and on a
small case whose one island lacks a kind.

The 232 cells of the pass-disable register of release 1.1 (24 registers,
their logic and the repair buffers) are a change of the size that spares are
not for. Such a change needs new cells, and so new base masks.

Connections and names
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied to one of its island's tie nets, at the level that
holds the output constant, so no input floats.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Pins of a spare
     - Connection
   * - every logic input
     - tie-low net
   * - data, scan enable, scan input and clock of a flop (``D``, ``SE``,
       ``SI``, ``CLK``)
     - tie-low net
   * - asynchronous clear and set of ``DFFASRHQNx1`` (``RESETN``, ``SETN``)
     - tie-high net, inactive
   * - every output
     - unconnected

A spare flop with its clock pin tied low is a sink of neither clock tree, so
insertion and skew do not change. Spares are on no scan chain.

Spare cells are named ``spare_i<NN>_<kind>_<k>``, for example
``spare_i07_nand2_0`` and ``spare_i07_dffasrhqn_2``, and the tie cells
``spare_i<NN>_tiehi_0`` and ``spare_i<NN>_tielo_0``. The islands are numbered
``i00``, ``i01`` and so on, and the tie nets of an island are
``spare_i<NN>_one`` and ``spare_i<NN>_zero``. Scripts, reports and the
hand-off list find the spares by the prefix. Every spare and tie cell is
``dont_touch``, so that timing repair neither resizes nor removes it.

Sign-off of the spare levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` table of each 1.5 level starts from its base and keeps ports,
pins, pin order, outline, placement (no cell of the base moved, removed or
resized) and the clock tree. Its goals bound ``cells_added`` to the number of
spare and tie cells that the stage plans on that base (1,278 and 1,331), and
``nets_rerouted`` to 400, the tie nets (162 and 170) and the nets that the
router moves aside for the new pins. The fill that the stage takes out and
puts back is not counted by these figures.

Sign-off counts a flop whose clock pin is tied as a clock-tree sink, so every
spare flop would show as an added sink. ``clock_tree`` is therefore kept with
``except = ["spare_*"]`` and that reason in both configurations. The
project's clock script (``make check-clock-tree``) measures only clocked
registers, and its insertion and skew on each 1.5 database are compared with
those of the base (design review, L2).

The scan shift check (``make scan-shift``) counts the chain flops of the
netlist without the ``spare_`` cells. Counted with them, each spare scan flop
would be a flop missing from the chains, and the check would fail on both 1.5
levels (design review, L1). Levels 1.0 to 1.4 have no spare cells, so their
counts do not change, and the check still fails on a broken chain. After a
metal-only fix the count stays right, because a spare that takes over a
register takes its name and the cell that it replaces takes the spare's name
(Metal-only fixes).

Timing, power, IR drop and utilization move only by the tie cells, the new
wires and the router's detours. Each figure that moves by more than 5 ps or
1% against the base has its cause in the run record.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix changes only the signal wiring, on M2 to M7 and the vias V1
to V6 between M1 and M7. It keeps every cell in its kind, place and
orientation, the fill, the taps, M1 with the cells' internals and the rails,
the supply grid (the M1 and M2 rails, the M5 to M9 straps and their vias), the
pins and the outline. No cell is added, moved, removed or resized. Signals are
routed from M2 up, and the routed databases hold no M1 signal wire, only the
V1 vias onto the cells' M1 pins. The bottom enclosure of a V1 via is drawn on
M1, so a fix changes M1 by those enclosures on the pins that it connects or
frees, and by nothing else.

The metal-only ECO stage, ``flow/metal_eco.tcl``, starts from a patched RTL,
as the functional ECOs do: it reads the edits that their generator writes from
the patched RTL's resynthesis. It maps each cell of the edits onto the nearest
free spares of its kinds, with the compositions above. A cell of the edits
that the database already holds is replaced: its outputs are disconnected and
its inputs are tied to the tie nets of the nearest island, by the rule of a
spare (asynchronous clear and set high). A tie cell of the edits gives each of
its loads the tie net of the load's nearest island.

A spare flop's clock pin is disconnected from its tie and connected by metal
to the nearest leaf net of its clock. The leaf is searched below the same
clock gate or clock root as the register that the RTL gives the spare: the
stage follows the register's clock net up through the tree's buffers to the
first cell that is not one, and takes the leaf below it whose buffer is
nearest the spare.

Where the replaced register is on a scan chain, the stage moves its chain
connections to the spare by metal. The spare takes the scan input from the
previous flop of the chain and the chain's scan enable net, and its output
drives the scan input of the next flop. In release 1.4, for example,
``finish_q`` follows ``ack_q`` on chain 8 of ``reg_clk``. A new register joins
the chain of a neighbour on its own clock in the same way. The chains of this
block have no lockup latch. Equivalence compares with scan enable low and
sign-off traces no chain, so a chain left cut would pass both. Every fix and
every rehearsal therefore runs the scan shift check (design review, L3).

The spare that drives a function's output and the cell that it replaces swap
names. A spare that takes over a register of the RTL so takes that register's
name, the replaced cell takes the spare's former ``spare_`` name, and the
netlist keeps the start's names, so that equivalence matches the registers and
sign-off counts no cell as added. The other spares of a composition keep their
``spare_`` names, and their connected outputs mark them as used. After a fix a
replaced cell carries the name of the spare that took its place, though it
stands at its own place; the spare list gives every cell's kind and place.

The stage routes only the changed nets: their wires are removed, and an
incremental global route and the detailed router connect them, with every
other wire held. The fill is not touched. The stage fails if a cell's kind,
place or orientation differs from the start, if a net outside the change has
other wiring, or if a kind has no free spare left. It then writes the final
views, and the GDS is merged as for every level.

Rehearsal
~~~~~~~~~

The stage is rehearsed on each 1.5 database by rebuilding from spares the
function of the 16 cells that the change of release 1.4 added. The 16
original cells stay in place, unused, with their inputs tied. The rehearsed
netlist keeps the 1.4 function.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Function of release 1.4
     - Cells of release 1.4
     - Spares that rebuild it
   * - ``reg_clk`` copy of the ``clk`` reset
     - buffer of ``rst_n``, ``TIEHIx1``, two ``DFFASRHQNx1`` stages, two
       inverters
     - ``BUFx2``, the island's tie-high net, two ``DFFASRHQNx1``, two
       ``INVx1``
   * - ``done_fresh_q``
     - ``DFFASRHQNx1``, inverter, OR2
     - ``DFFASRHQNx1``, ``INVx1``, and a NOR2 and an INV for the OR2
   * - ``finish_q``
     - ``SDFHx1``, AND4, inverter
     - ``SDFHx1``, two NAND2 and a NOR2 for the AND4, ``INVx1``
   * - next state of the request level
     - AND3, AO21
     - a NAND2, an INV and a NOR2 for the AND3, an AOI21 and an INV for the
       AO21
   * - hold on the copy's output
     - two buffers
     - two ``BUFx2``

The configurations ``signoff/lerici_sch_spare_rehearsal.toml`` and
``signoff/lerici_sch_1ghz_spare_rehearsal.toml`` prove the rehearsed netlist
against the resynthesized RTL of release 1.4. Their ``[frozen]`` tables keep
``base_layers`` (the same cells in the same places, the fill too), ports,
pins, pin order and outline against the 1.5 database, with no ``except``.
Wiring a clock pin changes none of these, and a pattern under ``except`` that
matches nothing fails (design review, L6).

Sign-off's ``cells_moved`` counts by instance name, so each renamed register
shows there as moved. That no cell moved, was
removed or was resized is read from ``base_layers``, which compares cell kind
and place, and the run record explains the ``cells_moved`` figure.

Each rehearsal has one whole sign-off run, recorded in ``runs/``. The two
runs are made one after the other in a development run, not in the release
run (design review, L5). The record gives the nets rerouted, the distance
from each rebuilt function to its spares, the slack of the paths through the
spares, the copy's assertion to ``finish_q`` within one ``clk`` period by
``make reset-assertion-check``, the insertion and skew of ``reg_clk``, and
the scan shift check through every chain. A rehearsal is not
a delivered level and is not part of ``make signoff``. The mix was checked
against the change of release 1.4, so the rehearsal shows the stage and the
reach, not that the mix suits every fix.

Area-recovered derivative
-------------------------

The chip places the block twice, so area given back by the block counts twice.
Release 1.6 adds the level ``lerici_sch_compact``, a new implementation of the
1.4 RTL at 850 MHz that recovers standard-cell area at its causes and then
sizes its own outline by the rule of the 1.0 outline (see Outline), which is 50%
utilization of its own first synthesis, with flops counted as scan flops, and a
height 1.4 times the width. It is built from synthesis to GDS by the scripts of
releases 1.0 to 1.5 under a settings file of its own,
``flow/settings_compact.mk``, read after ``flow/settings.mk`` in the make of
``GRADE=compact`` (folder ``build/compact``). The derivative is offered beside
the two grades and does not replace either.

The following stay exactly as in the 850 MHz level of release 1.5: the RTL and
testbench of release 1.4 (the patched copy of ``build/eco3/src``, design file
``designs/lerici_sch_eco3.json``), the constraints of both modes, the ports and
their order along every edge with their layers, the clocks and their limits,
the port budgets, the scan plan of eight ``clk`` chains and one ``reg_clk``
chain, the supply grid's layers, widths and pitches, the spare-cell mix and
its reach, and every target of that level but the die, which the locked limits
of the derivative set at 28,723 um² at most. The level has no frozen base and
therefore no ECO-size goal. Its flow differs from that of 1.5 in the settings
named below and in keeping the scan-enable buffers through the repairs
(``SCAN_ENABLE_KEEP``), which the timing repair otherwise removed, leaving nets
of up to 68 loads, as at 1 GHz.

The level was signed off by ``signoff run signoff/lerici_sch_compact.toml
--record`` with every check passed but the die goal, which stands open in
``signoff/pending`` (``runs/compact.rst``).

Area account of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/area_account.py`` sorts the cells of a routed layout by cause, from
their names and masters, and compares the masters with the synthesized
netlist. ``make area-account AREA_ACCOUNT_DEF=build/spare/final/lerici_sch.def``
runs it on the routed 1.5 database against the 1.0 synthesis, and ``make
compact-area-account`` on the derivative. For 1.5 it gives the table below. The cell area without taps, 12,807.8 um², equals sign-off's
``cell_area_um2`` of that level.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Cells
     - Area (um²)
     - Cause
   * - scan flops
     - 10,297
     - 3,753.9
     - every register, ``SDFHx1`` (0.3645 um²), the kit's smallest scan flop
   * - synthesized logic
     - 79,847
     - 8,106.1
     - no cell of the smallest drives, 54,595 cells of ``x1`` (5,342.0 um²)
   * - repair buffers
     - 5,579
     - 400.0
     - placement and route repair of slew, load and the 40 ps setup margin
   * - taps and edge cells
     - 6,838
     - 199.4
     - tap every 24 um, edge cells at row ends
   * - spare and tie cells
     - 1,278 and 358
     - 163.5 and 15.7
     - islands of release 1.5, ties inside the SRAM wrappers
   * - hold buffers
     - 1,814
     - 141.5
     - hold at FF with the 15 ps margin
   * - clock tree buffers
     - 531
     - 101.2
     - both trees and the trunk
   * - scan buffers
     - 552
     - 56.2
     - scan-enable tree and chain outputs
   * - port buffers
     - 559
     - 41.2
     - one ``BUFx2`` at each switching port
   * - ECO cells, clock gates, other flops
     - 239
     - 28.7
     - the three ECOs, the 32 SRAM clock gates, reset synchronizers

The hold buffers end at 732 scan-in pins, 239 SRAM inputs, 251 flop data
inputs, 220 ports and 356 logic inputs (16 elsewhere). Against the synthesized
netlist, the scan swap adds 748.8 um², upsizing of 5,469 cells adds 111.1 um²,
and 700 synthesized cells (57.3 um²) are removed by the layout. The scan flops
cannot shrink, and buffers, taps and spares are small, so the logic is the only
large cause left.

The kit's default dont-use list, which the flow took from the platform, bars
every cell of the drives below ``x1`` (``*xp*``) and of ``x1p5`` (``*x1p*``)
from synthesis and repair. The ``xp`` cells take 0.45 to 1.0 of the area of
their ``x1`` twins (``NAND2xp5`` 0.0583 against ``NAND2x1`` 0.0875 um²), but
drive less wire and have narrower pin shapes; the ``x1p5`` cells are larger
than ``x1`` and only add choice. The derivative allows them in synthesis and
in the repairs, with two exceptions in the repairs: the inverters ``INVxp33``
and ``INVxp67``, whose area is that of ``INVx1``, so barring them costs no
area. In a placement trial the rebuffering of the timing repair put an
``INVxp33`` on a 17.5 fF net (a 556 ps slew) and lost 94 ps at placement. The derivative's routed layout shows that the smallest
cells route. It holds 65,709 logic cells of the smallest drives, its detailed
route reached no violation in its eighth pass against the sixth in 1.0 (9,862
violations after the first pass against 8,866), and its global route leaves no
edge short of tracks.

Recovered netlist and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/outline.py`` (``make compact-outline``) applies the rule to a
synthesized netlist: cell area from the LEF views with every flop at the size
of its scan twin, macros 4,774.3 um² (16 SRAMs of 8.36 x 33.6 um and the 20 x
14 um sensor), a core of twice their sum, a core width ``W`` with ``1.4 W²``
equal to it, a margin of 1.08 um on every side, the die width to the nearest
step of 0.432 um and the height 1.4 times that to the nearest step of 2.16 um.
It fails where the settings hold another outline. The syntheses of the 1.4
RTL give:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Synthesis of the 1.4 RTL
     - Cells
     - Cells (um²)
     - Die by the rule (um)
   * - 1.5 settings (``build/eco3/resynth``)
     - 90,622
     - 11,811
     - 155.952 x 218.16 (34,022 um²)
   * - smallest drives allowed
     - 91,252
     - 10,133
     - 148.176 x 207.36 (30,726 um²)
   * - and goal area, high effort (the level's)
     - 87,638
     - 9,977
     - 147.312 x 205.2 (30,228 um²)
   * - goal area, highest effort
     - 87,276
     - 9,959
     - 147.312 x 205.2
   * - goal area, clock gates on enables
     - 88,530
     - 9,946
     - 147.312 x 205.2
   * - goal area, free period of 2,100 ps
     - 89,811
     - 9,973
     - 147.312 x 205.2
   * - die of at most 28,723 um²
     -
     - 9,066 at most
     - 142.56 x 198.72 (28,330 um²)

The smallest drives and the area goal together recover 15.5% of the cell area
and 22.8% of the logic, 1.3 of the 15.5 points from the area goal. The other three runs show that the mapping is at its
floor: more effort, gates in place of the enable multiplexers (341 clock gates
for 3,834 register bits) and a period under which timing costs nothing each
move the cells by less than 0.4%, and none moves the die. The derivative
therefore takes the level's synthesis, and its outline is 147.312 x 205.2 um
(30,228 um², 5.3% less than 31,915 um²), started at 50.1%. The die is 1.393
times as tall as wide, since the height rounds to the 2.16 um grid. The rule
gives this outline for 9,930 to 10,018 um² of cells. A netlist outside that
range fails ``make compact-outline`` in CI, and the settings must then take
the outline that the rule gives for it.

The goal of at most 28,723 um² is missed by 1,505 um², and the cells would
have to shrink by another 911 um² (9.1%), to 23.2% below 11,811 um², to meet
it. It was set at 90% of 31,915 um² on the plan's figure of about 10,800 um²
of cells at the RTL freeze and its aim of 9,220 um² after recovery; by the rule
even 9,220 um² gives a die of 143.424 x 200.88 um (28,811 um²). The 1.4 RTL
synthesizes to 11,811 um² with the 1.5 settings, since the changes after the
freeze added logic, and the recovery of 15.5% leaves 9,977 um². The miss
stands in ``signoff/pending`` with this figure.

Floorplan
~~~~~~~~~

The floorplan script and its arithmetic are those of 1.0, and only the settings
differ. The table gives the derivative against release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - 1.5
     - Derivative
   * - die (um)
     - 150.768 x 211.68
     - 147.312 x 205.2
   * - core (um)
     - 148.608 x 209.52
     - 145.152 x 203.04
   * - west and east bands (um)
     - 24 and 6
     - 24 and 6
   * - column width (um)
     - 29.652
     - 28.788
   * - free width of the arbiter channels, columns 0 to 3 (um)
     - 10.06, 8.86, 9.29, 9.29
     - 9.20, 7.99, 8.42, 8.42
   * - register strip (um)
     - 10 x 33.6
     - 10 x 33.6
   * - SRAM columns, west edge x (um)
     - 46.224, 75.6, 105.408, 135.216
     - 45.36, 73.872, 102.816, 131.76
   * - SRAM rows, south edge y (um)
     - 12.96, 60.48, 118.8, 164.16
     - 10.8, 56.16, 114.48, 159.84
   * - south band, gaps and north band (um)
     - 11.88, 13.92, 24.72, 11.76, 12.84
     - 9.72, 11.76, 24.72, 11.76, 10.68
   * - west slice and pin pitch (um)
     - 13.095 and 0.485
     - 12.69 and 0.470
   * - east and south pin pitch (um)
     - 2.587 and 1.457
     - 2.507 and 1.423

The free width of an arbiter channel is the space between the west band, or
the halo of the SRAM to its west, and the strip, which is the column width less
the SRAM, both of its 1.08 um halos and the strip (28.79 less 20.52 um on
average, 8.27 um). The SRAM positions snap to the 0.432 um grid, so the
channels differ, and column 1 is the narrowest in both. The register strips
keep their width, since the registers do not shrink: an arbiter has 554 scan
flops (202 um²), 93.5% of them in its strip, and the strip's placed cells fill
it to 58%, in 1.5 as in the derivative. The south band holds the register
port, the reset synchronizers and nine spare islands at 26% density, against
34% in 1.5.

The bands were derived from the placed area of each region in the recovered
netlist at the densities of 1.5 (west band 50.6%, east band 31.8%). The west
band then holds 2,170 um² and the east band 268 um², which at those densities
need 21.12 and 4.16 um over the core's height. The trial took 21.6 and 4.32 um
on the placement grid (one grid step above 21.168 um in the west). That
floorplan widened the channels by 1.02 um each, but the global router's overflow over the adjusted
capacity rose from 1,053 to 2,221 tracks, along the west edges of the register
strips, where the arbiter's logic, spread over a wider channel, meets its
registers (``runs/compact_area.rst``). The derivative therefore keeps the 1.5
band widths, and its channels run at 51% to 61% density against 52% to 65% in
1.5.

The pins keep the 1.5 order along every edge and its layers, at positions that
the script scales to the new edges. ``make compact-check-floorplan`` holds
them to the 1.0 placement, whose pin order and layers every later level keeps.

Clock, power and spares
~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the middle of the south edge and its trunk runs north to
the array center as before, 3.2 um shorter. The flow's estimate at global
route, with derates and without the removal of common path pessimism, gave
255 to 318 ps of ``clk`` insertion at SS on rising edges and 260 to 332 ps on
falling ones, as 1.0's estimate gave 253 to 321 ps against a measured 282.8 to
304.0 ps. The project's clock script on the routed derivative with sign-off's
parasitics measures 286.4 to 303.2 ps at SS (skew 16.8 ps), 213.0 to 231.9 ps
at TT and 168.2 to 199.5 ps at FF (skew 31.3 ps), with the sensor pin counted
60 ps late for its internal latency, against 350 ps and 80 ps.

The supply grid keeps its layers, widths and pitches. Its M9 straps move with
the outline, so the derivative has its own bump file,
``signoff/bumps_compact.toml``, generated from its routed DEF by ``make
compact-bumps``. Release 1.5 dropped 1.794% on VDD and 1.892% on VSS at 66.43
mW. The derivative switches the same logic with smaller cells over the same
bump pitch, so its drop was estimated near that of 1.5, under 3%; sign-off
measured 1.788% on VDD and 1.918% on VSS at 65.38 mW. VDDA keeps its stack
above the sensor, and its drop stays at 0.034% against 2%.

The spare islands keep the 1.5 mix and reach. They are placed by
``flow/spare_cells.tcl`` with ``SPARE_BEFORE_TREE`` set, on the database after
detailed placement and repair (stage ``spare``), and the tree starts from that
stage. The islands are fixed in place and ``dont_touch``, with their tie nets,
so the later legalization places around them and the router routes their tie
nets. Since the port buffers are put in only at the tree, the pins count as
cells in the grid's coverage. The tree, hold and repair buffers that come
later are not planned for, so the reach is checked on the routed layout
(``make compact-reach-check``), outside CI. In the routed derivative 78
islands hold 1,233 spare and tie cells, 1.2% of the 105,218 cells without fill
and macros (1.5: 1,278 of 107,892), and every cell lies within 19.84 um of an
island with every kind, the farthest a queue-state register of arbiter 4.

Release 1.7
-----------

Release 1.7 mends the holds of the staging FIFO in every output arbiter, so
that a message waits one cycle only where Parked queues, Emptying with parked
queues and Second review cases 1 and 2 say it does. In the 1.4 RTL a removal
decided at a p0 check survived an emptying on the edge that ended that p0 and
held the next p2 message, and an emptying held every message. A lone queue
whose empty and non-empty messages followed each other was then granted 10
cycles after its transfer instead of 6, and a backlogged parked queue could
lose a cell time. The change is ``eco/eco4/rtl.patch``, applied to the patched
copy of the 1.4 sources after the patches of the three ECOs (``build/eco4/src``),
and its unit tests are in ``eco/eco4/bench.patch``.

Both grades are implemented anew from synthesis of that RTL by the rules of
the derivative (``flow/implementation.mk``): ``lerici_sch_eco4`` at 850 MHz
with the settings of 1.0 and ``SCAN_ENABLE_KEEP``, and ``lerici_sch_1ghz_eco4``
with the settings and generated constraints of the 1 GHz grade. The spare
islands of 1.5 are placed after placement repair and before the tree. The
outline, the ports with their order and layers, the bump feed points, the
supply grid, the constraints, the clocks and every limit stay those of 1.5, and
the grade's abstract equals that of the 850 MHz level line for line. Neither
level has a frozen base, so neither has ECO-size goals. The ECO levels of
releases 1.1 to 1.5 and the metal-only rehearsals keep their scripts and
targets but are no longer built by ``make signoff``, ``make handoff`` or CI.

With lists filled in random orders the picker of 1.7 misses the throughput
target, so neither level is signed off.

Release 1.8
-----------

Release 1.8 changes the accept pickers and the output arbiters so that every
output carries an accepted grant in at least 85% of cell times with the lists
filled in random orders (see Accept picker and Loss counts). Each arbiter keeps
two loss counts and sends their flags with its grant, and each picker takes
eight tiers, lets a starved output take over a hold, and draws its pointer from
an LFSR. The list rules, the credit and the class shares are those of 1.7. The
change is ``eco/eco5/rtl.patch``, applied to the patched copy of 1.7
(``build/eco5/src``), and its unit tests are in ``eco/eco5/bench.patch``.

Both grades are implemented anew from synthesis of that RTL by the rules of
1.7: ``lerici_sch_eco5`` at 850 MHz and ``lerici_sch_1ghz_eco5`` in the 1 GHz
grade. The outline, the ports with their order and layers, the bump feed
points, the supply grid, the constraints, the clocks and every limit stay
those of 1.5, except that the 1 GHz level clocks the arbiters' grant and
loss-count registers 50 ps early and takes BUFx6f for its scan enable buffers
(Clocks of the grade). The levels of 1.7 keep their scripts and targets but
are no longer built by ``make signoff``, ``make handoff`` or CI.

The testbench's picker run checks every accept of the 1.8 levels against the
Accept picker and Loss counts sections. The levels built before 1.8 have the
picker of 1.7, and their picker run takes the plusarg ``+picker_1_7``, which
checks that picker instead.

Trial synthesis and staging depth
---------------------------------

``STAGING_DEPTH`` may be set from 4 to 16. The RTL default and the flow use 4,
the legal depth nearest the plan's 50,000 cells. The depth changes only how long
a burst to one output is absorbed before the request links back-pressure. A
burst of non-empty messages for idle queues arrives at up to one per cycle and
is appended at two per cell time, so a FIFO of depth ``D`` absorbs about ``2 D``
messages, 8 at depth 4.

The first three rows come from the trial synthesis recorded in
``runs/staging_depth.rst``, made before the picker had its short-grant tiers.
The last row is the synthesis run of the flow (``make synth``) after that
change. Areas include the 16 SRAMs and the sensor (4,774 um²).

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - Picker
     - Cells
     - Registers
     - Area (um²)
   * - 4
     - before the tiers
     - 79,338
     - 9,571
     - 14,211.6
   * - 8
     - before the tiers
     - 80,028
     - 10,147
     - 14,488.8
   * - 16
     - before the tiers
     - 85,253
     - 11,299
     - 15,199.9
   * - 4
     - five tiers
     - 81,272
     - 9,331
     - 14,540.9

Each step of depth costs about 86 cells over the 16 FIFOs, so no legal depth
comes near 50,000. The tiers raised one picker from 1,017 to 1,589 cells in its
own synthesis.

Model checking results
----------------------

Three Murphi models are run by ``make model``, one of the status messages, one
of the arbiter loop cycle by cycle with its write slots, head registers and
forwarding, and one of the register port's handshake across both clock domains.

.. include:: models.rst

Reference model results
-----------------------

The reference model is cycle-accurate at the ports and measures, over long runs,
the smallest share of cell times in which an output carries an accepted grant
and the largest relative error of a class's share of grants against its
quantum's share. It runs with lists filled in the same order and in random
orders, with quanta of 1, 64 and 4095, and with fills made as the testbench
makes them, in many random orders with random waits at the input-port blocks
and with quanta of 1, of 1, 64 and 65, and of 4095 mixed with 1. The targets
are at least 85% and within 1%, and the fills miss the first. The share of
cell times is stated over at least 8 whole list rounds of each output, and the
class shares over whole rounds. The results are given with the
model checking results above.

RTL freeze
----------

The RTL is frozen at commit 8dc6844, the change that gave the picker its
short-grant tiers. Synthesis of that RTL at ``STAGING_DEPTH`` 4 gives 81,272
cells and 14,540.9 um² with the macros. The floorplan counts flops at their scan
size, which gives 10,538 um² of cells and 4,774 um² of macros, and at 50%
utilization with a height 1.4 times the width the die is 149.904 x 209.52 um
(core 147.744 x 207.36 um). From the freeze on, coverage runs in CI, and a
change of the RTL needs a reason from a report, a review or a failing test.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - a3787ab
     - parked queues in ``output_arbiter``
     - the stale-entry goal failed in the sign-off run (86 idle cell times,
       second review case 5)

With the parked queues synthesis gives 82,672 cells and 14,653.6 um² with the
macros, and the floorplan's die grows to 150.768 x 211.68 um (core 148.608 x
209.52 um).
