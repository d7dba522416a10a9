Lerici-SCH integration notes
============================

Lerici-SCH is a flat hard block of 150.768 x 211.68 um in the ASAP7 kit, placed
twice on the chip, once per crossbar plane. The outline is fixed (Lerici-SCH
specification, Outline). Its request and grant pins face the input-port blocks
on the west edge, its crossbar setting pins face the crossbar block on the east
edge, and the register port, clocks, resets and scan are on the south edge. The
ports and registers are specified in the Lerici-SCH interface specification.

Figures below name the run they come from. The release run is the routed
database of commit 1347478 (release 1.0), with its whole sign-off run
(``runs/release_1_0.rst``) and the load-back of its views described under
Load-back.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/handoff/`` from the final
database of the routed block. They are build results and are not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``lerici_sch.gds``
     - layout of the block, with the SRAM and sensor macros referenced by cell
       name
   * - ``lerici_sch.lef``
     - abstract with the outline, signal pins, VDD, VSS and VDDA pins on M9,
       and every layer from M1 to M9 blocked over the whole outline
   * - ``lerici_sch_SS.lib``, ``lerici_sch_TT.lib``, ``lerici_sch_FF.lib``
     - timing model of the ports at one corner each, library
       ``lerici_sch_SS`` and so on, cell ``lerici_sch``
   * - ``lerici_sch.v``
     - netlist after routing, with the scan chains stitched and without the
       fill and tap cells
   * - ``lerici_sch.spef``
     - parasitics of the final extraction, for every corner
   * - ``lerici_sch_func.sdc``, ``lerici_sch_shift.sdc``
     - constraints of each mode as applied to the routed netlist

The kit has one set of extraction rules, for one process corner, so the block
is extracted once and the same SPEF serves SS, TT and FF. Sign-off does the
same. The constraints are written from ``constraints/func.sdc`` and
``constraints/shift.sdc`` with every budget resolved. Each port budget is given
against a named register clock pin (``-reference_pin``), the one nearest the
mean clock arrival, and the typical-only macros are named under any library so
that the file reads at every corner.

Each timing model is written in a session of its own that loads only that
corner's cell libraries, because with several corners loaded the fast model
would take the slow clock-to-output. The SRAM's single view is read at every
corner, as in sign-off. The models are written from the ``func`` constraints
without the input driving cell, so that the chip's own driver of each port is
counted once, and without the OCV derate, which the chip applies as it does to
every other cell. The exceptions between ``clk`` and ``reg_clk``, which are
given with ``-to``, are not carried into the models, so the models can be
tighter than the block's own constraints on paths between the two clocks.

The clock insertion delay of the block is part of the models, as a clock tree
path at the ``clk`` pin. The chip must time them with propagated clocks,
because with an ideal clock the timer leaves the insertion out and every
clock-to-output arc comes out about 300 ps early.

Port budgets
------------

Each budget is the part of the cycle given to the outside of the block. It
counts from the mean clock arrival at the block's registers, so the chip's
clock must reach this block and its neighbours with the same insertion delay.
The constraints drive every input with ``BUFx2_ASAP7_75t_L`` and load every
output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Outside
     - Inside
     - Neighbour
   * - request link inputs
     - 600 ps
     - 541 ps
     - input-port blocks
   * - ``req_ready``
     - 600 ps
     - 541 ps
     - input-port blocks
   * - grant link
     - 560 ps
     - 581 ps
     - input-port blocks
   * - crossbar setting
     - 420 ps
     - 721 ps
     - crossbar block (abutting)
   * - register port
     - 4.0 ns
     - 5.97 ns
     - host on ``reg_clk``
   * - scan ports (``shift``)
     - 4.0 ns
     - 5.97 ns
     - chip scan control

The inside figures leave 35 ps of setup uncertainty out of the 1.176 ns or
10 ns period. ``rst_n`` and ``reg_rst_n`` are asynchronous and are bounded by a
maximum delay of one ``clk`` period to their synchronizers.

Placement of the two instances
------------------------------

Only the orientations that keep the west and east edges where they are can be
used, because the request and grant pins must face the input-port blocks and
the crossbar setting pins must abut the crossbar block. Rotated orientations
are excluded in any case, since the pins and straps would leave the preferred
direction of their layers.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Orientation
     - Pins
     - Origin
   * - R0
     - port 0 at the south end of the west edge, clock, register port and
       scan on the south edge
     - x and y on the 0.048 um track grid of M4 and M5
   * - MX
     - port 0 at the north end, clock, register port and scan on the north
       edge
     - x on the 0.048 um grid, y at 0.024 um past a multiple of 0.048 um, so
       that the mirrored M4 pins land on tracks

R180 and MY put the request and grant pins on the east edge and suit only a
chip that places the input-port blocks east of the scheduler.

Both instances must have the same orientation. The sensor centre is 0.52 um
above the block centre, so an R0 and an MX instance cannot have both sensors on
bump sites of one 40 um grid while their pins stay on tracks. With both at R0,
the origins must differ by a multiple of 120 um in x and in y (the common
multiple of 40 um and the track pitch), with an even number of 40 um steps in
all. The simplest arrangement stacks them in one column between the input-port
blocks and the crossbar block, with origins 240 um apart. That leaves a
28.32 um channel between them, into which the upper instance's clock, register
port and scan pins face. The trial top of the load-back uses exactly this
arrangement.

Bumps and power
---------------

The power grid was designed and signed off for the bump plan in
``signoff/bumps.toml``, which ``flow/bumps.py`` derives from the routed
layout. The chip's bumps must match it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (block coordinates, R0)
   * - bump pitch, pad
     - 40 um in x and y, 16 um pads
   * - grid origin
     - sensor centre (75.232, 106.36) um, which holds the VDDA bump
   * - VDD and VSS
     - alternate on every other site, VDD where the column and row indices
       from the sensor add to an even number
   * - sites over the block
     - columns at x = 35.232, 75.232 and 115.232 um, rows at y = 26.36 to
       186.36 um, which gives 6 VDD, 8 VSS and 1 VDDA bump
   * - M9 straps
     - 1.6 um wide, VDD and VSS alternating every 10 um, the VDDA strap at
       x = 75.232 um over the whole height

Every pad covers one VDD and one VSS strap, and the pads in the middle column
also cover the VDDA strap, so the chip's bump vias must land only on straps of
their own net. A different bump plan voids the IR figures below and needs a new
IR run of the block.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Net
     - Limit
     - Block, release run
     - Left above the block
     - Load
   * - VDD
     - 3% (21 mV)
     - 1.80% (12.6 mV)
     - 1.20% (8.4 mV)
     - 66.9 mW (TT, workload)
   * - VSS
     - 3% (21 mV)
     - 1.91% (13.3 mV)
     - 1.09% (7.7 mV)
     - 66.9 mW (TT, workload)
   * - VDDA
     - 2% (14 mV)
     - 0.034% (0.24 mV)
     - 1.97% (13.8 mV)
     - 0.6 mA

These are the figures of release 1.0. Releases 1.1 and 1.2 give the same VDD
drop and 0.001% more on VSS (13.4 mV), in the release run of release 1.2
(``runs/release_1_2.rst``). Sign-off records the worst rail, VSS, as its IR
figure, and earlier versions of these notes gave that figure as VDD's.

The block's drop counts from the bump pads, so the chip's share (package,
bumps and any chip metal between a bump and the M9 pins) must stay within the
remainder. Each SRAM draws up to about 3.3 mW, made of the 1.5 mW of the
requirements, its Liberty clock-pin power with gated clocks and 0.13 mW of
leakage.

Sensor
------

In the release run the thermal sensor (``u_sensor``, 20 x 14 um) is placed
at R0 with its origin at (65.232, 99.36) um, so its centre is 0.54 um from the
block centre. Its VDDA pin
is on the block's own VDDA net, which reaches the M9 strap at x = 75.232 um
through a stack above the sensor. VDDA needs its own bump at the sensor centre
and its own supply at 0.7 V. The sensor's halo and the block's M1 to M4
blockage over it are internal and need nothing from the chip.

Layers over the block
---------------------

The abstract blocks M1 to M9 over the whole outline. The chip may route no
signal and no power strap over the block on any of these layers. It connects
only to the signal pins at the edges and, from the bump layer above M9, to the
VDD, VSS and VDDA pins on M9.

Clocks
------

The clock latency limit is 350 ps from the ``clk`` pin to every flop and macro
clock pin, the sensor's 60 ps internal latency included, with skew within
80 ps. The input-port and crossbar blocks must be balanced to the block's mean
arrival, so that the port budgets hold at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Measure, release run
     - Value
   * - clock latency, sign-off (SS)
     - 270.7 ps, skew 18.1 ps
   * - insertion to every flop and macro pin, project's own script (SS)
     - 282.5 to 301.9 ps
   * - clock tree path in the SS model, earliest to latest
     - 243.8 to 274.5 ps
   * - clock tree path in the TT model
     - 184.9 to 219.7 ps
   * - clock tree path in the FF model
     - 150.1 to 190.1 ps

``reg_clk`` has the same limit and reaches only the south strip. In the
``shift`` mode both clocks run at 10 ns with ``scan_en`` at 1. The nine scan
chains are stitched after placement, chains 0 to 7 on ``clk`` and chain 8 on
``reg_clk``.

Reset and start-up
------------------

``rst_n`` is shared with the input-port blocks. After it is released the block
initializes its SRAMs for 128 cycles before ``req_ready`` rises, and each
input-port block must then announce every non-empty queue again.
``reg_rst_n`` resets only the register-port front end and may be applied alone.

Load-back
---------

``make handoff-check`` reads the views back in OpenROAD, as a chip team would,
and ``make handoff-check-fails`` shows that its checks fail on a bad input.
The figures below are from the views of the release run.

The abstract check holds the LEF to the fixed outline, every signal pin to its
edge (416 west, 80 east, 70 south) and to M1 to M7, the west pins to port
order, VDD, VSS and VDDA to M9, and the obstructions to cover the outline on M1
to M7. It failed, as it should, on a copy with ``gnt_link[0]`` moved to the
east edge and on a missing file.

The netlist was timed with its SPEF and the constraints of each mode, one
corner a session.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - SS
     - +78.8 ps
     - +38.6 ps
     - +684.2 ps
     - +38.6 ps
   * - TT
     - +268.6 ps
     - +23.9 ps
     - +817.4 ps
     - +23.9 ps
   * - FF
     - +330.6 ps
     - +15.2 ps
     - +890.0 ps
     - +15.2 ps

These agree with sign-off's figures of the same run within 9 ps (sign-off gives
+87.0, +269.9 and +329.7 ps of setup and +34.4, +23.4 and +14.8 ps of hold).
Sign-off extracts the layout itself, and the differences were not traced
further.

The trial top (``tests/cases/trial_top.v``) holds the block twice as
``u_plane0`` and ``u_plane1``, both R0 at (48, 19.2) and (48, 259.2) um on a
250 x 500 um die, and connects port 0 of each interface (``req_valid``,
``req_msg``, ``req_ready``, 16 ``gnt_link`` bits and 5 ``xbar_setting`` bits)
and ``clk`` to top ports. It reads the LEF and each corner's model, with the
port budgets counted from a neighbour clock at the model's mean insertion and
5% OCV derate. With wires estimated from the placed pins, the worst slacks were
+94.9 ps setup and +68.1 ps hold at SS, +229.1 and +55.4 ps at TT, and +301.3
and +47.7 ps at FF. The views of b5d4df9 gave -1.8 ps of setup at SS in the
same top, at ``plane1_req_ready``, on the trial top's unbuffered wire between
the block pin and a top port, so a chip must keep such wires short or buffer
them.

The models were compared with the netlist at a few ports, with no wire in the
top. Outputs give the clock-to-output from the edge at the ``clk`` port, and
inputs the setup and hold figures at the port, uncertainty included (a larger
setup or hold figure is more demanding). The difference is the model less the
netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Port, check
     - Model SS
     - Netlist SS
     - Diff SS
     - Diff TT
     - Diff FF
   * - ``gnt_link[0]`` max
     - 534.5
     - 523.3
     - +11.3
     - +7.6
     - +5.8
   * - ``gnt_link[0]`` min
     - 458.9
     - 451.9
     - +7.1
     - +5.2
     - +3.8
   * - ``xbar_setting[4]`` max
     - 700.4
     - 689.4
     - +11.0
     - +7.5
     - +5.8
   * - ``xbar_setting[4]`` min
     - 394.6
     - 387.4
     - +7.2
     - +5.2
     - +3.8
   * - ``req_ready[0]`` max
     - 639.4
     - 628.5
     - +10.9
     - +7.5
     - +5.8
   * - ``req_msg[0]`` setup
     - -37.5
     - -30.3
     - -7.2
     - -5.1
     - -3.8
   * - ``req_msg[0]`` hold
     - 188.3
     - 177.6
     - +10.7
     - +7.5
     - +5.5

All figures are in ps. The other compared ports (``gnt_link[15]``,
``xbar_setting[0]``, ``req_ready[0]`` min, ``req_msg[7]``, ``req_valid[0]``)
differ by the same amounts within 0.5 ps, and the largest difference is
11.3 ps, against the check's limit of 20 ps. The differences are nearly
constant at each corner. Most of each is at the clock port: in the trial top
one driver feeds both instances' ``clk`` pins, and the clock reaches them about
10 to 14 ps after the edge at SS, against 5 to 8 ps in the block's own run. The
rest, up to 5 ps, was not traced. Note that the model's minimum
clock-to-output is about 7 ps later than the netlist's at SS, so the chip must
keep that much more hold margin on paths from the grant and crossbar setting
outputs.

The warnings were those of the kit's own libraries (a timing group from an
output port, 20 a session) and, in the trial top, the snap of its core to the
site grid. Reading the views gave none. Writing each model gave the one warning
that exceptions given with ``-to`` or ``-through`` are left out. Without the OCV
derate in the trial top, the SS model came out about 4% early on every maximum
clock-to-output and about 6% late on every minimum, which shows that the derate
is not in the models.

Not checked: routing of the trial top and of the chip's connections to the
pins, DRC and LVS of the block in a chip's GDS, the register-port and scan
arcs of the models, the models in the ``shift`` mode, the paths between
``clk`` and ``reg_clk`` that the models leave out, and MX placement, which was
derived here and not loaded.

Changes from release 1.0 to release 1.1
---------------------------------------

Release 1.1 is the routed database of release 1.0 with the pass-disable ECO
(``runs/eco1.rst``). The outline, pins, pin order, power grid, bumps and every
cell of release 1.0 are unchanged in place. ``make handoff`` writes the views
of release 1.1 into ``build/eco1/handoff/`` beside those of release 1.0, and
``make eco1-handoff-check`` loads them back as described under Load-back.

What the chip sees change:

* Register map: the pass-disable register at 0x802, one bit per output,
  read/write, 0 after a ``clk`` reset (Lerici-SCH interface specification,
  Register map and Pass disable). Write data bits 15:12 are stored by this
  register only, and ``reg_wdata[15:12]`` now have input buffers and loads.
* With every bit clear the block is specified to behave as release 1.0 at
  every port, and the testbench gives release 1.0's figures. With a
  bit set, that output follows the rule of the parked queues alone, and its
  SRAM reads up to twice per cell time, which adds an estimated 0.57 mW per
  output to the 66.9 mW of the workload (Lerici-SCH specification, Power grid
  and bumps). Power and IR drop are signed off with every bit clear.
* Scan: 24 flops were added to the chains, so chains 0 to 8 are longer by 0 to
  8 flops and several change polarity. The scan shift simulation of the ECO
  netlist gives ``SCAN PASS 10295 flops in 9 chains``.

Port timing of the release 1.1 views, loaded back in the trial top and timed
as a netlist with its parasitics in the release run of release 1.1
(``runs/release_1_1.rst``), differs from release 1.0's views of the same run
by at most 0.4 ps at every port arc that the check times and every corner, but
one. ``xbar_setting[0]`` is 5.2 ps later at SS (549.1 ps against 543.9 ps
through the model, 538.1 ps against 532.8 ps in the netlist), 3.6 ps at TT
and 2.7 ps at FF, and 2.3 to 4.5 ps later at its minimum, because its route was changed by the ECO's wires. The budgets
still pass at that port. The netlist's worst setup slack in ``func`` at SS is
+49.5 ps (release 1.0: +78.8 ps), from the emptying gates inside the arbiters,
and its hold slack is unchanged.

Changes from release 1.1 to release 1.2
---------------------------------------

Release 1.2 is the routed database of release 1.1 with the register port's
cut-off ECO (``runs/eco2.rst``): 10 cells beside the register port's access
state, 20 nets routed again, and no cell of release 1.1 moved, removed or
resized. The outline, pins, pin order, power grid and bumps are unchanged.
``make handoff`` writes the views of release 1.2 into ``build/eco2/handoff/``,
and ``make eco2-handoff-check`` loads them back as described under Load-back.

What the chip sees change:

* The register port after ``reg_rst_n``. An access that a ``reg_rst_n`` reset
  cuts off while it is decoded or waits for its arbiter still completes inside
  the block (a write to an arbiter register or to the pass-disable or sensor
  control register is made), but it raises no done level, and the host's next
  access is taken with its own fields and acknowledged with its own data
  (Lerici-SCH specification, Cut-off accesses; interface specification,
  Register accesses across a reset). The fault listed below for releases 1.0
  and 1.1 is gone. The rule that this rests on is a clock rule for the chip:
  at least five ``clk`` edges in every ``reg_clk`` period, the initialization
  after ``rst_n`` lasting at least three ``reg_clk`` periods, and a
  ``reg_rst_n`` pulse of at least one ``reg_clk`` period. The chip's 850 MHz
  ``clk`` and 100 MHz ``reg_clk`` keep it.
* Unchanged in releases 1.0 to 1.3: ``reg_ack`` can rise up to three
  ``reg_clk`` edges after ``rst_n`` falls, for an access whose done level rose
  before the reset, although the reset clears what that access wrote
  (interface specification, Register accesses across a reset). A host that
  resets the ``clk`` domain must not take such an acknowledge as proof that
  the write was made. Release 1.4 removes this (Changes to release 1.4).
* Scan: one flop was added after ``done_level_q`` on its ``clk`` chain, chain
  3, which grows from 1,287 to 1,288 flops and no longer inverts, because the
  scan flop has only an inverted output. The scan shift
  simulation of the 1.2 netlist gives ``SCAN PASS 10296 flops in 9 chains``.
* Ports and timing: no port, pin or register address changed. Port timing of
  the release 1.2 views, loaded back in the trial top and timed as a netlist
  with its parasitics in the release run of release 1.2
  (``runs/release_1_2.rst``), differs from release 1.1's views of the same run
  by at most 0.1 ps at every port arc that the check times and every corner.
  The netlist's worst slack (setup +49.5 ps and hold +38.6 ps in ``func`` at
  SS) and the trial top's are those of release 1.1 within 0.1 ps.

The 1 GHz grade
---------------

Release 1.3 adds the grade ``lerici_sch_1ghz``, the 1.2 RTL implemented anew
at ``clk`` 1.0 ns (Lerici-SCH specification, 1 GHz grade). The chip can place
either grade in either slot: the LEF of the grade equals that of release 1.2
line for line (``make 1ghz-abstract-check``), so the outline, pin shapes,
edges and order, the supply pins and the obstructions are the same, and the
bump feed points derived from its layout equal ``signoff/bumps.toml``. The GDS
and everything inside the outline differ. ``make handoff`` writes the grade's
views into ``build/1ghz/flow/handoff/``, and ``make 1ghz-handoff-check`` loads
them back as described under Load-back. The figures below are from the views
of the release run of release 1.3 (``runs/release_1_3.rst``).

What the chip sees differ between the grades:

* Clock: ``clk`` at 1.0 ns against 1.176 ns. ``reg_clk`` stays at 10 ns and
  the register port's clock rule holds with ten ``clk`` edges in a ``reg_clk``
  period. The port budgets outside the block are the same in picoseconds, so
  the block keeps 176 ps less of each port cycle (interface specification,
  Port timing of the two grades).
* Clock insertion, by the project's own script at SS: 291.8 to 308.6 ps
  against 282.8 to 304.0 ps for release 1.2, and 216.4 to 240.3 ps at TT and
  172.3 to 208.2 ps at FF, within the same limit of 350 ps. The clock tree
  path of the grade's SS model runs from 252.9 to 281.5 ps (1.2: 244.1 to
  276.2 ps).
* Power on the workload at TT: 78.4 mW against 66.9 mW, with each SRAM taken
  at 1.77 mW beside its Liberty. Static IR drop: 2.06% on VDD and 2.20% on
  VSS against 1.80% and 1.91%, and 0.034% on VDDA for both.
* Port timing arcs of the models in the trial top, release 1.2 against the
  grade, in ps (outputs give the clock-to-output from the edge at the ``clk``
  port, inputs the setup or hold figure at the port):

  .. list-table::
     :header-rows: 1
     :widths: 22 8 24 23 23

     * - Port
       - Check
       - SS
       - TT
       - FF
     * - ``req_valid[0]``
       - setup
       - -33.7 / -4.5
       - -29.2 / -6.5
       - -24.9 / -5.9
     * - ``req_msg[0]``
       - setup
       - -37.8 / -31.1
       - -32.5 / -25.5
       - -26.7 / -19.1
     * - ``req_ready[0]``
       - max
       - 639.7 / 578.5
       - 469.4 / 427.2
       - 375.5 / 343.2
     * - ``req_ready[0]``
       - min
       - 385.7 / 430.7
       - 283.2 / 315.8
       - 225.2 / 249.7
     * - ``gnt_link[15]``
       - max
       - 641.7 / 597.0
       - 470.4 / 437.1
       - 376.0 / 347.7
     * - ``gnt_link[15]``
       - min
       - 385.7 / 395.3
       - 283.7 / 292.8
       - 225.9 / 233.6
     * - ``xbar_setting[4]``
       - max
       - 700.8 / 719.8
       - 505.1 / 529.6
       - 394.5 / 421.3
     * - ``xbar_setting[4]``
       - min
       - 394.8 / 483.6
       - 289.9 / 352.2
       - 228.7 / 275.6

  The grade's outputs leave the block earlier, except the crossbar setting,
  which its registers in the east band reach later, and its request inputs
  need their data up to 29 ps earlier.
* The trial top with the grade's models at 1.0 ns leaves +4.7 ps of setup at
  SS on ``plane0_req_ready`` and misses by 16.9 ps on ``plane1_req_ready``,
  whose pin reaches its top port over the trial top's longest unbuffered
  wire; ``plane1_gnt_link[7]`` misses by 0.04 ps on the same kind of wire.
  The 1.2 models in the same top at 1.176 ns leave +95.6 ps. A chip with the
  1 GHz grade must therefore buffer the ``req_ready`` and ``gnt_link`` wires
  at the block's pins and keep them short. The block's own sign-off holds
  ``req_ready`` to its budget with +95.6 ps at SS. The difference between the
  two views was not traced further.
* Scan: the chains are stitched anew, 1,280 or 1,281 flops on each ``clk``
  chain and 49 on chain 8, and chain 0 alone does not invert. The scan shift
  simulation of the grade gives ``SCAN PASS 10296 flops in 9 chains``.

The function at every port, the register map, the reset behaviour and the two
deviations of release 1.2 (the ``reg_ack`` window during a ``clk`` reset and
the ungated follower read with a pass-disable bit set) are the same in both
grades, so that either can stand in either slot.

Changes to release 1.4
----------------------

Release 1.4 is two levels made by one ECO: ``lerici_sch_eco3``, the routed
database of release 1.2 with the ``clk`` reset copy (``build/eco3``), and
``lerici_sch_1ghz_eco3``, the routed 1 GHz grade of release 1.3 with the same
cells (``build/1ghz_eco3``, ``runs/eco3.rst``). Each adds 16 cells beside the
register port in the south band, reroutes 26 nets and moves, removes or
resizes no cell of its base. ``make handoff`` writes their views into
``build/eco3/handoff/`` and ``build/1ghz_eco3/handoff/``, and ``make
eco3-handoff-check`` and ``make 1ghz-eco3-handoff-check`` load them back as
described under Load-back. The LEF of each equals that of its base line for
line (``make eco3-abstract-check``, ``make 1ghz-eco3-abstract-check``), so
the abstracts, pins, supplies and bump feed points are unchanged.

What the chip sees change, the same in both grades:

* The acknowledge across a ``clk`` reset. No access is acknowledged from a
  done level raised before a fall of ``rst_n``, except an access whose finish
  was decided on a ``reg_clk`` edge less than one ``clk`` period after the
  fall, which counts as acknowledged before the reset and rises on the next
  edge. An access in flight waits with ``reg_ack`` low, is performed once
  after the initialization and is acknowledged with the data read after it
  (interface specification, Register accesses across a reset). The fault of
  releases 1.0 to 1.3 listed below is gone.
* The ``rst_n`` pulse: at least two ``clk`` periods, so that both
  synchronizers of ``rst_n``, ``u_reset_sync`` on ``clk`` and the new copy on
  ``reg_clk``, take every pulse. The chip's reset generator already gives
  pulses of many periods.
* The clock rule, in ``func``: at least five ``clk`` edges between successive
  ``reg_clk`` edges and an initialization after ``rst_n`` of at least three
  ``reg_clk`` periods, now also because the ``reg_clk`` side must see the
  cleared done level low before the ``clk`` side raises the next one. Both
  grades keep it with the chip's 100 MHz ``reg_clk``. From ``shift``, ``func``
  is entered only through ``rst_n`` and ``reg_rst_n``.
* The handshake timing: ``reg_ack`` rises, and the request level falls, one
  ``reg_clk`` edge later than in releases 1.2 and 1.3, because a finish is
  first decided in a register. A host that waits for ``reg_ack``, as the
  interface requires, works unchanged, but back-to-back accesses take one
  ``reg_clk`` period more each.
* Scan: ``finish_q`` is added behind ``ack_q`` on chain 8 of ``reg_clk``,
  which grows by one flop and changes polarity. The two flops of the copy and
  ``done_fresh_q`` have an asynchronous clear and are not on a chain. The scan
  shift simulation of each 1.4 netlist gives ``SCAN PASS 10297 flops in 9
  chains``.
* Ports and timing: no port, pin or register address changed. The 1.4 views,
  loaded back in the trial top and timed as a netlist with their parasitics in
  the release run of 1.4 (``runs/release_1_4.rst``), give the port arcs of
  the 1.2 and 1.3 views tabled in The 1 GHz grade within 0.1 ps at every
  corner. The netlist's worst slack in ``func`` at SS is +49.5 ps of setup and
  +38.6 ps of hold at 850 MHz (+57.5 and +38.1 ps in the grade), and the trial
  tops keep +95.6 ps at 850 MHz and miss by 16.9 ps at 1 GHz on the same
  unbuffered wire as in release 1.3.

Metal-only fixes
----------------

Release 1.5 places spare cells in both grades, so that a fix to the block
after the chip's base layers are frozen can be made in metal alone
(Lerici-SCH specification, Spare cells for metal-only fixes). Such a fix may
change only the signal wiring inside the block, on M2 to M7 and the vias V1
to V6, and builds its logic from the listed spares. It must not change any of
the following:

* a cell's kind, place or orientation, and the fill and tap cells
* M1, which holds the cells' internals and the supply rails, beyond the
  bottom enclosures of the V1 vias on the pins that the fix connects or frees
* the supply grid (the M1 and M2 rails, the M5 to M9 straps and their vias)
* the pins, the outline and the blockages of the abstract

The LEF of each 1.5 level equals that of its base line for line, and a
metal-only fix keeps it, so the chip's view of the block does not change.

``make handoff`` writes a list of the spare cells into the hand-off folder of
each 1.5 level (``build/spare/handoff/`` and ``build/1ghz_spare/handoff/``),
named ``lerici_sch_spares.tsv``. The list is generated from the routed
database and is marked as generated, and it has one row per spare cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - instance
     - instance name, ``spare_i<NN>_<kind>_<k>``
   * - cell
     - kit cell, for example ``NAND2x1_ASAP7_75t_L``
   * - island
     - island number (``i00``, ``i01`` and so on), whose tie nets are
       ``spare_i<NN>_one`` and ``spare_i<NN>_zero``
   * - x_um, y_um
     - centre of the placed cell in um
   * - state
     - ``free``, ``used`` by a fix, or ``tie`` for the island's tie cells

The list describes the delivered database. After a fix, the free spares are
the cells named ``spare_`` whose outputs are unconnected, and the list is
generated again from the fixed database.

Any change to a 1.5 level must be signed off again with a configuration of the
metal-only stage's form, as for its rehearsal
(``signoff/lerici_sch_spare_rehearsal.toml``,
``signoff/lerici_sch_1ghz_spare_rehearsal.toml``). Its ``[frozen]`` table
keeps ``base_layers``, ports, pins, pin order and outline against the 1.5
database, with no ``except``. Sign-off traces no scan chain, so the project's scan shift check is
run on the fixed netlist as well.

Changes to release 1.5
----------------------

Release 1.5 is two levels: ``lerici_sch_spare``, the routed database of
release 1.4 at 850 MHz with spare cells (``build/spare``), and
``lerici_sch_1ghz_spare``, the routed 1 GHz grade of release 1.4 with spare
cells (``build/1ghz_spare``). Each adds islands of spare and tie cells in free
sites (their number is given in the specification), and moves, removes or resizes no cell
of its base. The function, ports, pins, register map, timing budgets and
abstract are those of release 1.4. The spares are on no scan chain and no
clock tree, so the chains are those of release 1.4. The hand-off adds the
spare list (Metal-only fixes). The figures of both levels are in the release
record, ``runs/release_1_5.rst``.

Changes to release 1.7
----------------------

Release 1.7 is two levels built from synthesis of the 1.4 RTL with the mended
staging FIFO holds: ``lerici_sch_eco4`` at 850 MHz (``build/eco4/flow``) and
``lerici_sch_1ghz_eco4`` at 1 GHz (``build/1ghz_eco4/flow``). The outline,
ports, pin positions and layers, bump feed points, register map and timing
budgets are those of release 1.5, and the grade's LEF equals the 850 MHz
level's. Each has spare islands with the 1.5 mix and its own spare list
(``make eco4-handoff``, ``make 1ghz-eco4-handoff``). The cells, scan chains and
clock trees are new, so a metal-only fix prepared on a 1.5 database does not
apply to them. At the ports a message may now act one cycle earlier than in
1.4 where an emptying or a removal decided on the same edge used to hold it
(Lerici-SCH interface, A status message in each loop phase), so
a first grant can come up to a cell time sooner. The views of the first runs
(``runs/eco4.rst``) give, with their SPEF, +71.6 ps and +70.0 ps of setup in
``func`` at SS and +15.2 ps and +15.1 ps of hold at FF for the two levels.
Neither level is signed off (throughput with random fill orders, see
``runs/throughput_fills.rst``).

Changes to release 1.8
----------------------

Release 1.8 is two levels built from synthesis of the 1.7 RTL with the new
accept picker and loss counts: ``lerici_sch_eco5`` at 850 MHz
(``build/eco5/flow``) and ``lerici_sch_1ghz_eco5`` at 1 GHz
(``build/1ghz_eco5/flow``). The outline, ports, pin positions and layers, bump
feed points, register map and timing budgets are those of release 1.5, and
each level has spare islands with the 1.5 mix and its own spare list (``make
eco5-handoff``, ``make 1ghz-eco5-handoff``). The cells, scan chains and clock
trees are new, so a metal-only fix prepared on an earlier database does not
apply to them.

At the ports the rules are unchanged: one grant per output per cell time, at
most two accepted per input, a refused grant costs no credit and the lists
keep their order. Which grants an input accepts when three or more meet there
differs from 1.7 (Lerici-SCH specification, Accept picker), so a model of the
block that predicts accepts cycle by cycle must take the new rule. The
first-grant bound of the interface is unchanged. With every queue backlogged
and the lists filled in random orders, every output now carries an accepted
grant in at least 85% of cell times in the testbench's workload, but not in
every fill. Over 8 list rounds some fills leave an output below 85%: 79.2% with
each quantum drawn from 1, 64 and 4095, 83.5% with the quantum of class c set
to c + 1 (83.9% at the ports), 84.4% with quanta of 1, 64 and 65, and 84.7%
with quanta of 1, and lower figures are possible in other fills (Lerici-SCH
specification, Loss counts).

In the 1 GHz level the arbiters' grant and loss-count registers are clocked
50 ps before the others. No port register is among them, so the port budgets
and the timing views are those of a balanced tree, and the insertion and skew
stay within 350 ps and 80 ps.

The compact derivative
----------------------

``lerici_sch_compact`` is the 1.4 function at 850 MHz in a smaller outline, a
new implementation of the 1.4 RTL from synthesis (Lerici-SCH specification,
Area-recovered derivative). It is offered beside release 1.5 and does not
replace it: its footprint and pin positions differ, so the chip's floorplan
takes one or the other. Its sign-off run passed every check but the die goal
of at most 28,723 um², which its 30,228 um² misses, so it is not signed off
(``runs/compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``lerici_sch_spare`` (1.5)
     - ``lerici_sch_compact``
   * - outline (um)
     - 150.768 x 211.68
     - 147.312 x 205.2
   * - west pins, ``req_valid[0]`` to ``gnt_link[255]`` (y, um)
     - 1.596 to 210.108
     - 1.548 to 203.388
   * - west pins, slice of a port (um)
     - 13.095
     - 12.69
   * - east pins, ``xbar_setting[0]`` to ``[79]`` (y, um)
     - 3.66 to 208.044
     - 3.612 to 201.372
   * - ``clk`` on the south edge (x, um)
     - 75.42
     - 73.692
   * - south pins, ``reg_addr[0]`` to ``scan_out[8]`` (x, um)
     - 3.996 to 103.068
     - 3.948 to 100.716
   * - sensor center from block center (um)
     - 0.54
     - 0.58

The pins keep the order and layers of release 1.5 on every edge, at
positions that the floorplan scales to the shorter edges, and the supply pins
stay on M9 over the whole outline. The ports, register map, timing budgets,
scan chains and reset behaviour are those of release 1.4, and the block keeps
spare islands with the 1.5 mix and reach. Its bump feed points are its own
(``signoff/bumps_compact.toml``).

``make compact-handoff`` writes the same views as the other levels into
``build/compact/flow/handoff/``, with the spare list
``lerici_sch_spares.tsv``, and ``make compact-handoff-check`` loads them
back. In the views of the run of ``runs/compact.rst`` the netlist with its
SPEF gives +93.5 ps of setup and +14.0 ps of hold in ``func`` at SS and FF,
and the trial top +17.3 ps of setup at SS and +70.8 ps of hold at FF, with
model insertion of 246.8 to 276.8 ps at SS.

Known faults of releases 1.0 to 1.3
-----------------------------------

In releases 1.0 and 1.1, when a ``reg_rst_n`` reset cuts off a quantum or
status access that waits for its arbiter, for example during a list rebuild,
that access completes after the host has presented its next access, and the
block acknowledges the next access with the read data of the cut-off one and
never performs it. A host on a chip with these releases must therefore make its
first access after ``reg_rst_n`` a read without side effects, such as of the
sensor status at 0x801, and discard its data. Release 1.2 removes the fault
(Lerici-SCH specification, Cut-off accesses).

In releases 1.0 to 1.3, in both grades, ``reg_ack`` can rise up to three
``reg_clk`` edges after ``rst_n`` falls, for an access whose done level rose
just before the reset, with the data read before it, although the reset
undoes what the access wrote (design review, V3). ``make
register-ack-reset-case`` shows it on the 1.0, 1.1 and 1.2 sources, which the
1.3 grade shares. A host on a chip with these releases that resets the
``clk`` domain must write again, after the initialization, every register
that it relies on. Release 1.4 removes the fault (Lerici-SCH specification,
Acknowledge held back during a clk reset).
