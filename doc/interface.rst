Lerici-SCH interface
====================

Lerici-SCH connects to the 16 input-port blocks of its plane through request and
grant links, drives the crossbar through the crossbar setting, and is configured
through a register port. All traffic ports are on ``clk`` (1.176 ns, or 1.0 ns
in the 1 GHz grade of release 1.3). The register port is on ``reg_clk``
(10 ns), which is asynchronous to ``clk``. A cell time is 4 cycles of
``clk``. Its phases p0 to p3 and the scheduling rules are those of the
Lerici-SCH specification, Arbiter loop and Accept picker.

Ports
-----

Multi-port buses are flat packed vectors. Port ``i`` of a bus of width ``w``
occupies bits ``[w*i+w-1 : w*i]``. Budgets are the external input or output
delay in the ``func`` mode, counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 7 10 14 33 8

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk``
     - in
     - 1
     -
     -
     - south
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - south
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - maximum delay of one ``func`` ``clk`` period
     - south
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - maximum delay of one ``func`` ``clk`` period
     - south
   * - ``req_valid``
     - in
     - 16
     - ``clk``
     - 600 ps input
     - west
   * - ``req_msg``
     - in
     - 128 (16 x 8)
     - ``clk``
     - 600 ps input
     - west
   * - ``req_ready``
     - out
     - 16
     - ``clk``
     - 600 ps output
     - west
   * - ``gnt_link``
     - out
     - 256 (16 x 16)
     - ``clk``
     - 560 ps output
     - west
   * - ``xbar_setting``
     - out
     - 80 (16 x 5)
     - ``clk``
     - 420 ps output
     - east
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - 4.0 ns input
     - south
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 4.0 ns input
     - south
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - 4.0 ns input
     - south
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 4.0 ns output
     - south
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - 4.0 ns output
     - south
   * - ``scan_en``
     - in
     - 1
     - both
     - 4.0 ns input in ``shift``, held at 0 in ``func``
     - south
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 ``clk``, chain 8 ``reg_clk``
     - 600 ps input in ``func``, 4.0 ns in ``shift``
     - south
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - 600 ps output in ``func``, 4.0 ns in ``shift``
     - south

On the west edge the pins are interleaved by port, with port 0 at the south end
and each port's request pins next to its grant pins. The crossbar setting pins
are in output order with output 0 at the south end.

Port timing of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a 1 GHz grade of the block (Lerici-SCH specification, 1 GHz
grade), with ``clk`` at 1.0 ns in ``func``. In both grades ``reg_clk`` is 10 ns,
and ``shift`` runs both clocks at 10 ns. The budgets in the table above are
the same in picoseconds for both grades. The time left inside is the period
less 35 ps of setup uncertainty and the budget. It must hold all delay from
the launching clock pin to the port, or from the port to the capturing
register, with logic, wire and setup, and any clock arrival at that register
later (for an input, earlier) than the mean.

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 18 18

   * - Port group
     - Budget outside
     - Clock period, 850 MHz and 1 GHz
     - Left inside, 850 MHz
     - Left inside, 1 GHz
   * - ``req_valid``, ``req_msg``
     - 600 ps input
     - 1.176 ns, 1.0 ns
     - 541 ps
     - 365 ps
   * - ``req_ready``
     - 600 ps output
     - 1.176 ns, 1.0 ns
     - 541 ps
     - 365 ps
   * - ``gnt_link``
     - 560 ps output
     - 1.176 ns, 1.0 ns
     - 581 ps
     - 405 ps
   * - ``xbar_setting``
     - 420 ps output
     - 1.176 ns, 1.0 ns
     - 721 ps
     - 545 ps
   * - register port (``reg_``)
     - 4.0 ns
     - 10 ns, 10 ns
     - 5,965 ps
     - 5,965 ps
   * - scan ports of chains 0 to 7 (``func``)
     - 600 ps
     - 1.176 ns, 1.0 ns
     - 541 ps
     - 365 ps
   * - scan ports of chain 8 (``func``)
     - 600 ps
     - 10 ns, 10 ns
     - 9,365 ps
     - 9,365 ps
   * - scan ports (``shift``)
     - 4.0 ns
     - 10 ns, 10 ns
     - 5,965 ps
     - 5,965 ps

The scan ports of chains 0 to 7 are timed against ``clk`` in ``func`` as well,
so the path from a chain's last flop to its ``scan_out`` pin has 365 ps inside
in the 1 GHz grade. ``rst_n``, ``reg_rst_n`` and the paths between ``clk`` and
``reg_clk`` are bounded by one ``func`` ``clk`` period (1,176 ps or 1,000 ps)
in both modes. The clock rule of Register accesses across a reset holds for
both grades.

Both grades have the same abstract: the same outline, pins, pin shapes,
layers, edges and order, and the same power pins and bump feed points. The
ports, the register map and every rule of this specification hold for both
grades, and with the same clocks the two behave cycle for cycle alike.

Request link
------------

Each input-port block has one request link (``req_valid[i]``, ``req_msg[8i+7:8i]``,
``req_ready[i]``). A message is transferred on a rising edge of ``clk`` at which
``req_valid`` and ``req_ready`` are both high. ``req_ready`` comes from a
register and does not depend on ``req_valid``. While ``req_valid`` is high and
``req_ready`` is low, the sender must hold ``req_msg`` stable.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7
     - ``nonempty``
     - 1 when the queue became non-empty, 0 when it became empty
   * - 6:3
     - ``output``
     - output of the queue
   * - 2:0
     - ``class``
     - class of the queue

The input is implied by the link. Each link takes at most one message per cycle.
The link buffer holds two messages, and ``req_ready`` falls when it cannot take
another. A full staging FIFO holds messages in the link buffers, which then
back-pressure. Beyond these rules, the cycle in which ``req_ready`` falls under
back-pressure is free.

Grant link
----------

Each input has one grant link ``gnt_link[16i+15:16i]`` with two slots. Each slot
is ``{valid, output[3:0], class[2:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 7:0
     - the accepted grant of the lower output number, or the only one
   * - 15:8
     - the accepted grant of the higher output number, when there are two

Within a slot, bit 7 (or 15) is ``valid``, bits 6:3 (or 14:11) the output and
bits 2:0 (or 10:8) the class. An input receives at most two accepted grants per
cell time. The grant link registers load on the edge that ends p2 and clear on
the edge that ends p3, so a grant link is non-zero in exactly one cycle of each
cell time in which its input accepted a grant, and zero otherwise. An unused
slot is all zero. A slot asks the input-port block for one cell of the named
queue.

Crossbar setting
----------------

Each output has one field ``xbar_setting[5o+4:5o]`` of ``{valid, input[3:0]}``.
It loads on the edge that ends p2, the same edge on which the grant links of that
cell time load, and holds for the whole cell time of 4 cycles until the next such
edge. ``valid`` is 1 when the output's grant was accepted, and ``input`` names
the accepted input. ``input`` has no meaning while ``valid`` is 0.

For every output ``o`` and input ``i``, ``xbar_setting`` of ``o`` is
``{1, i}`` exactly when the grant link of ``i`` carries a slot with output ``o``
loaded on the same edge. Every output has at most one accepted grant per cell
time.

Cell timing
-----------

The cell phase starts at p0 in the first cycle after the ``clk`` reset
synchronizer releases and never slips. Grant links are therefore non-zero only
in cycles 4k + 3 counted from that cycle, and the crossbar setting changes only
at the start of those cycles.

The figure measured at the ports is the latency from message to grant. It
counts from the edge that transfers a non-empty message to the edge that puts
its grant on the grant link. For a message that reaches an empty list, having
entered while no other message for its output was in the block, the latency is
at most 12 cycles plus 4 for each cell time in which its input accepted two
other grants while its grant waited. The arbiter's own grant, which the ports
do not show, comes within 12 cycles. The bound does not hold for a message that
waits while its output rebuilds its list after an uncorrectable link error
(Lerici-SCH specification, Errors and status). The derivation, and how a testbench counts
those cell times from the grant link, are in the Lerici-SCH specification,
Latency to grant.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a level four-phase handshake on ``reg_clk``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
``reg_wdata``, and holds all of them stable until it sees ``reg_ack`` high. The
block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is
valid while ``reg_ack`` is high. The host then drops ``reg_req``, and the block
drops ``reg_ack``. The host may start the next access once ``reg_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 28 10 10

   * - Step
     - Event
     - ``reg_req``
     - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``
     - ``reg_rdata``
   * - 1
     - idle
     - 0
     - free
     - 0
     - free
   * - 2
     - host requests
     - 1
     - stable
     - 0
     - free
   * - 3
     - block acknowledges
     - 1
     - stable
     - 1
     - valid (read)
   * - 4
     - host releases
     - 0
     - free
     - 1
     - free
   * - 5
     - block releases, back to step 1
     - 0
     - free
     - 0
     - free

The number of ``reg_clk`` cycles between steps 2 and 3 is not fixed. It
includes the synchronization into the ``clk`` domain and back and a wait for a
free SRAM slot. From release 1.4 the ``reg_clk`` edge at which the block sees
the access done decides its finish, and ``reg_ack`` rises on the next edge,
one ``reg_clk`` edge later than in releases 1.0 to 1.3. ``reg_ack`` therefore
rises at the earliest on the fourth ``reg_clk`` edge after the edge that
samples ``reg_req`` high, against the third before. Counted from the rise of
``reg_ack``, the rest of the handshake is unchanged, so every access takes one
``reg_clk`` period more than in release 1.2. Both grades behave alike. A chip
may hold blocks of release 1.4 beside blocks of earlier releases only if its
register host accepts both acknowledge latencies. The handshake is level-based,
so a host that waits for ``reg_ack`` works with both.

An access that has not been performed waits, with ``reg_ack`` low, while the
``clk`` domain is in reset or initializing, and after a ``reg_clk`` reset until
an access that the reset cut off has completed (see Resets). The number of
cycles has no upper bound, because an arbiter access also waits for every list
rebuild of its output, and a rebuild follows each double error in a link word.
On a write, ``reg_rdata`` carries no defined value.

Register map
~~~~~~~~~~~~

Addresses are 12 bits and data 16 bits. Bits that a register does not list read
0 and are ignored on a write to it. Reset values are those after a ``clk``
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 40 14

   * - Address
     - Register
     - Access
     - Fields
     - Reset
   * - 0x000 to 0x7FF
     - quantum of ``{output[3:0], input[3:0], class[2:0]}`` (address bits 10:7,
       6:3, 2:0)
     - r/w
     - [11:0] quantum, a write of 0 stores 1
     - 1
   * - 0x800
     - sensor control
     - r/w
     - bit 0 enable, bit 1 select, bit 2 start
     - 0
   * - 0x801
     - sensor status
     - r
     - [11:0] code, bit 15 done, as captured from the sensor
     -
   * - 0x802
     - pass disable (from release 1.1)
     - r/w
     - [15:0] one bit per output, bit o for output o
     - 0
   * - 0x810 + o
     - corrected-error count of output o
     - r
     - [15:0] count, saturating
     - 0
   * - 0x820 + o
     - uncorrectable-error count of output o
     - r
     - [15:0] count, saturating
     - 0
   * - 0x830 + o
     - last error address of output o
     - r
     - [6:0] queue ``{input, class}``, bit 7 set for the link field
     - 0
   * - 0x840 + o
     - diagnostic check-bit mask of output o
     - r/w
     - [5:0] credit field check bits, [10:6] link field check bits
     - 0
   * - 0x850 + o
     - protocol error count of output o
     - r
     - [15:0] count, saturating
     - 0

Other addresses read 0. Writes to read-only or unused addresses are
acknowledged and ignored.

A quantum write also reloads the queue's credit to the new quantum. A quantum
read returns the stored quantum, which is the last value written (1 for a
written 0), or 1 after a ``clk`` reset or after the loop found a double error
in that word's credit field. A read corrects a single error in the credit field
and returns 1 for a double error, but it counts nothing and does not change the
last error address.

The sensor control bits drive the sensor's ``enable``, ``select`` and ``start``
inputs directly and are not cleared by the block. The sensor status follows the
sensor's ``code`` and ``done`` outputs.

The pass-disable register is the only register that uses bits 15:12 of a
write. A write to it is not held back by SRAM slots. A read returns the value
last written since the last ``clk`` reset, and 0 when there was no write since
then. A ``reg_clk`` reset does not change it.

The error counters count the errors found by two kinds of loop read. A read
of a new head's word is counted at the head's p0 check. A read of the
follower's word is counted when it is loaded into the follower registers,
which needs the output's pass-disable bit clear in the cycle in which the word
returns and no double error in either field, so it can add only corrected
errors. Each counted read counts at most one error per field, a single error in
the corrected count and a double error in the uncorrectable count, so one read
can add 1 to both counters, or 2 to one of them. Follower reads that are not
loaded and register-port reads of a quantum change neither the counters nor the
last error address. A head that stays at the head is not read again, so it is
not counted again. A follower word that is dropped before its queue becomes
head is read again later and its errors are counted again. The last error
address names the word of the last counted read that found an error, with bit
7 set when the link field had one.

Diagnostic mask
~~~~~~~~~~~~~~~

The mask of output ``o`` inverts stored check bits in that output's SRAM. Mask
bits 5:0 act on the next quantum write to output ``o`` and bits 10:6 on the next
write of any link field in output ``o``. Each part clears itself once used. The
bit positions are those of the Lerici-SCH specification, SRAM word and codes.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Mask bits
     - Check bits
     - SRAM word bits
   * - 4:0
     - C0 to C4
     - 40:36
   * - 5
     - CP
     - 41
   * - 9:6
     - L0 to L3
     - 10:7
   * - 10
     - LP
     - 11

One inverted bit gives a corrected error and two give an uncorrectable one, when
the loop next reads the word. An uncorrectable error is counted only when the
word is read as a head. The head registers hold the word of the head, and after
a list has emptied that of its last head, which is not read when the queue
becomes head again (Lerici-SCH specification, Head registers and forwarding).
A quantum write to a word that they hold also updates them, and the loop's own
credit write then stores a valid code over the inverted bits, so nothing is
counted. A test of the credit field must therefore write the quantum of a queue
whose word the head registers do not hold: neither the head nor the last head of
a list that has since emptied.

Pass disable
~~~~~~~~~~~~

A set bit of the pass-disable register returns its output to the rule of the
parked queues alone (Lerici-SCH specification, Disabling the pass). A
``LEAVING`` head is then never passed and costs its output one cell time
without a grant, and a list whose only ``LISTED`` queues are parked is not
emptied. Its ``LEAVING`` entries are removed one per cell time at the head,
and the parked queues rejoin as they do when the list keeps or loses its only
queue, or when both parking registers are full. A list with no ``LISTED`` queue
and nothing parked is still emptied in one cycle, so the latency of Cell timing
is the same with the bit set. With every bit clear the block behaves as in
release 1.0.

The register takes the write data on a ``clk`` edge after the ``reg_clk`` edge
that samples ``reg_req`` and before ``reg_ack`` rises. From the cycle after that
edge every decision of the output's arbiter uses the new value. A test that
cannot place that edge can rely on the following: the new value governs every
cell time that starts after ``reg_ack`` rises, and the old one every cell time
that ended before ``reg_req`` was sampled. Two writes to the register land at
least five ``reg_clk`` periods apart, more than 40 ``clk`` cycles, so a test
can change a bit at most once in ten cell times. Across a ``reg_rst_n`` reset
that cuts off the first write's handshake, the second lands at least two
``reg_clk`` periods less three ``clk`` cycles after it, more than three cell
times. A test that controls both
clocks can place the edge in a chosen cell phase, and the outcomes are then
these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bit change, first cycle with the new value
     - Outcome
   * - set in p0, with a ``LEAVING`` head whose follower is ``LISTED``
     - no pass in that cell time and the output has no accepted grant. The
       head is removed in p2, unless a non-empty message for it is handled
       in p0 or p1, which keeps it at the head to be granted in the next cell
       time
   * - set in p1, p2 or p3 of the cell time in which a head was passed
     - the pass stands, the follower's grant is delivered as usual and the
       passed queue is ``IDLE``
   * - cleared in any phase
     - a ``LEAVING`` head with a ``LISTED`` queue behind it is passed at every
       p0 from the first one with the bit clear, a p0 that is itself the first
       cycle with the bit clear included. The exception is a queue that
       became head at the end of a p2 in which the bit was still set (the
       bit cleared from the p3 after it or from the next p0). It is not
       passed at the next p0 and is handled as a head that is not passed
   * - cleared while the only ``LISTED`` queues of the list are parked
     - the list is emptied at the end of the first cycle with the bit clear,
       and the oldest parked queue becomes head
   * - set in the cycle in which such an emptying would be made
     - the list is not emptied, and its ``LEAVING`` entries are removed at the
       head one per cell time

A message for a head is handled as in the table of A status message in each loop
phase, with the outcome for a head that is not passed while the bit is set.

A ``LEAVING`` head whose follower is ``LEAVING`` too is never passed, so a run
of k adjacent ``LEAVING`` entries ahead of a ``LISTED`` queue costs its output
k - 1 cell times without a grant while the bit is clear, and k while it is set.
A parked queue behind a list of k ``LEAVING`` entries and nothing else waits k
cell times with the bit set, which can reach 127. The stale-entry goal is the
figure ``stale_entry_idle_cells`` of the testbench scenario
``+test=small_lists``, which must be 0 with every bit clear.

Resets
------

Each clock domain can be reset alone. From release 1.4 every ``rst_n`` pulse
must last at least two ``clk`` periods (2,352 ps at 850 MHz, 2,000 ps in the
1 GHz grade), because ``rst_n`` reaches a reset synchronizer in each domain and
both must take every pulse. The length includes a margin for the delivery of
the pulse (Lerici-SCH specification, Reset pulse and clock rule). The shortest
``reg_rst_n`` pulse is given in Register accesses across a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``rst_n`` (``clk`` domain)
     - ``reg_rst_n`` (``reg_clk`` domain)
   * - request links
     - ``req_ready`` falls as ``rst_n`` falls, without waiting for a clock
       edge (Lerici-SCH specification, Clocks, resets and modes), and rises
       after the 128-cycle initialization
     - unchanged
   * - grant links and crossbar setting
     - every valid bit falls as ``rst_n`` falls and stays 0 until the
       initialization has ended
     - unchanged
   * - register port
     - an access in flight waits with ``reg_ack`` low and is performed again
       after the initialization, unless its finish was decided within the
       bound (from release 1.4) or its done level had already crossed
       (releases 1.0 to 1.3), see Register accesses across a reset
     - ``reg_ack`` falls on the first ``reg_clk`` edge, and an access in flight
       completes without being acknowledged (see Register accesses across a
       reset)
   * - state
     - every list empty, every quantum and credit 1, counters, last error
       addresses, masks, sensor control and pass disable 0
     - unchanged by the reset, and a cut-off access still completes

While a valid bit is 0 the other bits of its slot or field have no meaning.
After ``rst_n`` is released, an access or a message presented in the first
cycle waits for the initialization, since ``req_ready`` and the ``reg_ack`` of
every access not yet performed stay low until it ends. After ``reg_rst_n`` is released, an access presented in the
first ``reg_clk`` cycle is performed once and acknowledged normally, after any
access that was cut off by the reset, so a read of a register returns the
value of the later write.

After a reset of the ``clk`` domain every list is empty. The input-port blocks
share ``rst_n`` with this block, and each must send a non-empty message for
every queue that is non-empty when ``req_ready`` first rises after the reset.
Without that, a backlogged queue would never be granted again, since an
input-port block reports only changes.

Register accesses across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` is asserted asynchronously and must stay low for at least one
``reg_clk`` period, so that at least one ``reg_clk`` edge falls while it is
low. The ``reg_clk`` side is held in reset on every ``reg_clk`` edge while
``reg_rst_n`` is low and on the first two edges after it rises. These two
edges are called E1 and E2 below, and the next edge E3. The next access can
start on E3 at the earliest. ``rst_n`` reaches the ``clk`` side and, from
release 1.4, a copy of the ``clk`` reset on the ``reg_clk`` side, each within
the bound of one ``clk`` period (Port timing of the two grades). The outcomes
below hold in ``func`` when the clocks keep this rule:

  At least five ``clk`` edges fall between any two successive ``reg_clk``
  edges, and the initialization after ``rst_n`` lasts at least three
  ``reg_clk`` periods, so at most about 42 ``clk`` periods fall in one
  ``reg_clk`` period.

At 850 MHz the specified clocks give eight or nine ``clk`` edges in a
``reg_clk`` period and an initialization of about 15 ``reg_clk`` periods. In
the 1 GHz grade they give ten edges and about 13 periods. The first part of
the rule keeps the done level of an access cut off by ``reg_rst_n`` from
ending the next access. The second part keeps an access that is acknowledged
across ``rst_n`` from being taken again and performed after its acknowledge.
From release 1.4 it also lets the ``reg_clk`` side see the cleared done level
low before the ``clk`` side raises the new one, without which the handshake
would wait for the next reset. The rule is derived in the Lerici-SCH
specification, Cut-off accesses and Reset pulse and clock rule.

The rule holds in ``func`` only. In ``shift`` both clocks run at 10 ns, so one
``clk`` edge falls between two ``reg_clk`` edges, and the shift leaves every
flop of the register port with a value that has no meaning, those on the scan
chains and those on none (such as ``u_done_sync`` and ``done_fresh_q``) alike.
``func`` is therefore entered from ``shift`` only through a reset of both
domains. ``rst_n`` and ``reg_rst_n`` are both asserted after the last shift
cycle, and the first register access is presented after both have been
released with ``scan_en`` at 0 and the clocks of ``func``.

From release 1.4, after a fall of ``rst_n``, ``reg_ack`` rises for an access
that is not performed after that reset only on the first ``reg_clk`` edge
after the fall, or on the second when the first came less than one ``clk``
period after the fall. Such an acknowledge follows a finish within the bound,
decided on the ``reg_clk`` edge before the fall or on an edge less than one
``clk`` period after it. It carries the data read before the reset and counts
as given before it. The edges are those of ``reg_clk`` at the block, and the
fall is that of ``rst_n`` at its pin. The last allowed edge comes at most one
``clk`` period and one ``reg_clk`` period after the fall (11,176 ps at
850 MHz, 11,000 ps in the 1 GHz grade), and ``reg_ack`` reaches its pin later
by its clock-to-output delay. Every other access in flight keeps ``reg_ack``
low, is taken again after the initialization and is acknowledged with data
read after the reset. In releases 1.0 to 1.3 ``reg_ack`` can also rise later,
while the ``clk`` domain is in reset or initializing, which is a known fault of
those releases (design review, V3).

The table gives what the host sees of the access in flight when a reset takes
effect, by the state of the ``clk`` side of the register port, and of the next
access. An arbiter access is a quantum access, a status read (0x810 to 0x85F)
or a diagnostic mask write. Every other access, to sensor control, sensor
status or pass disable or an ignored write, is a local register access.
``reg_rdata`` has a meaning only for a read and only while ``reg_ack`` is
high. Both resets together means that each is asserted while the other is.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Access in flight
     - ``rst_n``
     - ``reg_rst_n``
     - both
   * - none (``IDLE``)
     - Nothing is cut off.
     - Nothing is cut off. A ``reg_req`` that is not yet sampled starts no
       access. A started access reaches ``DECODE`` within four ``clk``
       cycles, before the first reset edge, unless it waits behind an access
       cut off by an earlier reset (see the second-reset row) or for the
       initialization after ``rst_n``. An access that waits for the
       initialization is performed at most once and never acknowledged.
     - Nothing is cut off.
   * - ``DECODE`` or ``WAIT_ARBITER``, for a slot or for a list rebuild
     - ``reg_ack`` stays low. The access is taken again after the
       initialization, performed once and acknowledged, and a read returns
       the value after the reset. A write may also have been made before the
       reset, which undoes it.
     - The access is never acknowledged and is performed once. A pass-disable
       write is made on the edge that ends ``DECODE``, a sensor control write
       on the next ``clk`` edge, and an arbiter access in its slot, which
       during a list rebuild can come up to 129 ``clk`` cycles later, after
       the reset has ended.
     - The access is never acknowledged and is not performed after the
       ``clk`` reset. A write made before it is undone by the reset.
   * - ``DONE``, ``reg_ack`` not yet high
     - From release 1.4, after a finish within the bound, ``reg_ack`` rises on
       the next ``reg_clk`` edge as above, with the data read before the
       reset, and the access is not performed again, so a write is undone by
       the reset. Otherwise ``reg_ack`` stays low, and the access is taken
       again after the initialization, performed once more and acknowledged with the data
       read after the reset. In releases 1.0 to 1.3, if a ``reg_clk`` edge has
       taken the done level before the reset clears it, ``reg_ack`` rises on
       one of the first three ``reg_clk`` edges after ``rst_n`` falls, with
       the data read before the reset, and the access is not performed again
       (V3). Otherwise it is as in the row above.
     - The access was performed once and is never acknowledged.
     - The access was performed once, before the reset, which undoes a write.
       ``reg_ack`` is low from the first reset edge of ``reg_clk`` on, and can
       rise before that edge only as after ``rst_n`` alone.
   * - ``DONE``, ``reg_ack`` high
     - The handshake ends normally, and ``reg_rdata`` holds the data read
       before the reset. The access is not performed again, since its request
       level fell with the acknowledge, and a write is undone by the reset.
     - ``reg_ack`` falls on the first ``reg_clk`` edge of the reset, also
       while ``reg_req`` is high. The access was performed once, and
       ``reg_rdata`` was valid while ``reg_ack`` was high.
     - As for ``reg_rst_n`` alone, and a write is undone by the reset.
   * - any of the above, shortest ``reg_rst_n`` pulse (one ``reg_clk``
       period, one reset edge while ``reg_rst_n`` is low, then E1 and E2)
     - Not applicable, the row is made by a ``reg_rst_n`` pulse.
     - As above. The next access can start on E3.
     - As above.
   * - any of the above, shortest ``rst_n`` pulse (see Resets)
     - As above. Every ``rst_n`` pulse is followed by the initialization.
     - Not applicable, the row is made by an ``rst_n`` pulse.
     - As above.
   * - a second ``reg_rst_n`` that cuts off the access presented after an
       arbiter access cut off by the first
     - Not applicable, the row is made by two ``reg_rst_n`` pulses.
     - Neither access is acknowledged. The first is performed once, when its
       slot ends. The second is performed once if the ``clk`` side took it
       before the low level of the second reset arrived, and never
       otherwise. The access presented after the second reset is performed
       once, after the first and after the second if that is performed.
     - Neither access is acknowledged or performed after the ``clk`` reset.
   * - an arbiter access cut off by ``reg_rst_n`` and still waiting for its
       slot, with the next access presented
     - The cut-off access is dropped and never performed. The next access is
       performed once after the initialization and acknowledged with its own
       data.
     - As in the second-reset row.
     - As for ``rst_n`` alone.
   * - the next access
     - It can be presented at any time. ``reg_ack`` stays low until the
       128-cycle initialization has ended, and the access is then performed
       once. A read returns the value after the reset.
     - It can be presented from the first ``reg_clk`` cycle after
       ``reg_rst_n`` rises in which ``reg_ack`` is low, and starts on E3 at
       the earliest. It is performed
       once, after the cut-off access, and acknowledged with its own data, so
       a read returns the value that a cut-off write left. Its ``reg_ack``
       also waits for the rest of the cut-off access's slot.
     - As for ``rst_n`` alone.

The ``reg_clk`` side takes a ``reg_req`` that is still high when it leaves the
reset as a new access, so a host that holds ``reg_req`` through a ``reg_rst_n``
reset has its access performed again. A write whose ``reg_ack`` rises after
``rst_n`` has fallen may have been made before the reset and undone by it,
which from release 1.4 happens only within the window above. A host that can
meet ``rst_n`` during an access must therefore write again, after the
initialization, every register that it relies on.

Collisions
----------

Two links to one output in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar passes one message per output per cycle and chooses among the
inputs in round-robin order, with the pointer one past the last winner. The
other message waits in its link buffer. The order of messages of one queue is
kept, and the order between queues is free. A link buffer whose older entry
waits for a busy output may pass its younger entry to another output. Both
entries of a link buffer can leave in one cycle, to two outputs. The
crossbar's pointers are 0 after a ``clk`` reset.

An append and a head move in one cell time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head whose turn ends is parked and rejoins the tail at the end of p0 two cell
times later, or earlier when the list would otherwise keep a single queue (see
the Lerici-SCH specification, Parked queues). A queue appended while a head is
parked is placed ahead of it. With the list [A, B] and a non-empty message for
C in the cell time in which A's turn ends, the list becomes [B, C, A].

A register write to the head's word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write takes effect in the head registers at once, and the loop's own credit
write stores it. The credit is reloaded to the new quantum ``Q`` on the edge that
ends p2, in place of that cell time's charge, so a grant accepted in that cell
time costs no credit. After the cell time of the write, the turn in progress
ends after at most ``Q`` further accepted grants, and every later turn of that
queue is exactly ``Q`` accepted grants long. A read of the quantum returns
``Q``.

A status message in each loop phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message is handled in the phase in which it leaves the staging FIFO. The
outcomes for a message about the head H of a list are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Non-empty message, H ``LEAVING``
     - Empty message, H ``LISTED``
   * - p0
     - If H was passed at its p0 check, because the queue behind it was
       ``LISTED``, H became ``IDLE`` on the edge that ends p0, so the message
       waits one cycle on that edge and then appends H at the tail. Otherwise H
       returns to ``LISTED`` before the p2 update and stays at the head with its
       credit. If it got no grant in this cell time, it is granted in the next
       one.
     - The grant of this cell time stands. If it is accepted with credit 1, H
       leaves the list in p2. Otherwise H stays at the head, gets no grant in the
       next cell time and is removed then.
   * - p1
     - as in p0
     - as in p0
   * - p2
     - If H is removed in this p2, the message stays in the staging FIFO for one
       cycle and then appends H at the tail. Otherwise H returns to ``LISTED`` in
       its place.
     - As in p0, except that the message waits one cycle when a grant with
       credit 1 is in flight. If that grant is accepted, H is parked and the
       message makes it ``IDLE``, or, when H is alone in the list with nothing
       parked, H stays at the head and becomes ``LEAVING``, and the list is
       emptied on the edge that ends the next p0.
   * - p3
     - If H was removed in p2, the message appends it. Otherwise H returns to
       ``LISTED`` and is granted in the next cell time.
     - If H was parked in p2, H becomes ``IDLE``. Otherwise H gets no grant in
       the next cell time and is removed then.

When H is alone in the list with nothing parked, the list is emptied on the
edge after the one on which its empty message acts. A non-empty message for H
after that edge appends it on the first p1 or p2 edge on which it leaves the
staging FIFO.

A non-empty message for a ``LEAVING`` queue that is not the head returns it to
``LISTED`` in its place, and one for an ``IDLE`` queue appends it. An empty
message for a parked queue makes it ``IDLE``, so a queue whose empty message
arrives before it rejoins costs nothing. A ``LEAVING`` entry behind the head
is passed when it reaches the head and the queue behind it is ``LISTED``, and
that queue is granted in the same cell time, unless the output's pass is
disabled. Otherwise it costs its output one cell time without a grant. When no
queue in an output's list is ``LISTED``, the list is emptied in one cycle, and
the oldest parked queue, if there is one, becomes head. With the pass disabled
a list is emptied only when nothing is parked (see Pass disable). A non-empty
message arriving in that cycle waits one cycle and is then appended, and so does
a message for the parked queue that becomes head. An empty message in that
cycle acts at once, so an empty message for the other parked queue makes it
``IDLE`` on that edge. A grant in flight then only charges or refills its
credit, and a head that was ``LEAVING`` at the p0 check of that cell time is
not removed in p2.

ECC errors in the head word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single error in either field is corrected and the grant goes ahead. The error
is counted and its address captured. The credit field is written back corrected
in the same cell time. The link field is written back by the next write of that
queue's link, and until then the error is counted again on every read of the
word as a head.

A double error in the credit field sets the queue's credit and quantum to 1
until the quantum is written again.

A double error in the link field cancels that cell time's grant. The output then
grants nothing while it rebuilds its list from its queue states, appending every
``LISTED`` and ``LEAVING`` queue in index order (``{input, class}`` ascending).
The rebuild takes 129 cycles. Its staging FIFO and register accesses to that
output are stopped meanwhile, so the request links back-pressure. Credits are
kept.

A grant naming an empty queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue stays at the head with its credit until its empty message is handled, so
it can be granted after its input reported it empty. The input-port block then
pops nothing, sends an idle cell and sends no second empty message. The grant is
charged like any other.

More than two grants at one input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input's accept picker takes two in the order of the Lerici-SCH
specification, Accept picker. A refused grant costs no credit and is issued again
in the next cell time.

Register accesses and the loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write of a quantum takes the p2 write slot, and an append then waits
for the next p1. A register read uses a read edge that the loop does not use.
The loop is never delayed beyond that, and a register access waits for its slot,
and for the end of a list rebuild, which changes only the time to ``reg_ack``.

Input-port block
----------------

To work with this block, each input-port block must:

* send one non-empty message when a queue goes from empty to non-empty, and one
  empty message when a granted cell empties it, so that the messages of one queue
  alternate, starting with a non-empty one,
* hold each message on its link until it is transferred,
* send one cell of the named queue for every slot of its grant link, in the cell
  time given by the crossbar setting loaded on the same edge,
* for a slot naming a queue that is already empty, pop nothing, send an idle cell
  and send no second empty message,
* after a reset of the ``clk`` domain, send a non-empty message for every queue
  that is non-empty when ``req_ready`` first rises.

A non-empty message for a queue already ``LISTED``, and an empty message for a
queue that is ``IDLE`` or ``LEAVING``, are protocol errors. They are counted in
the protocol error count of the output and change nothing.
