Lerici-SCH integration notes
============================

Lerici-SCH is a flat hard block of 150.768 x 211.68 um in the ASAP7 kit, placed
twice on the chip, once per crossbar plane. Its request and grant pins face the
input-port blocks on the west edge, its crossbar setting pins face the crossbar
block on the east edge, and the register port, clocks, resets and scan are on
the south edge. The outline is sized from the synthesized area (Lerici-SCH
specification, Floorplan) and changes when the RTL does. The ports and registers
are specified in the Lerici-SCH interface specification.

Views
-----

The Makefile builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the block, with the SRAM and sensor macros referenced by cell
       name
   * - LEF
     - abstract with the outline, pins, supply pins and routing obstructions
   * - Liberty
     - timing model of the ports
   * - netlist
     - Verilog netlist after routing, with the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The SRAM has only a typical timing view, which sign-off derates by 10% at every
corner, so the timing of paths through the SRAMs is an estimate. The sensor is a
black box with its own LEF, Liberty and behavioural Verilog views, which the
chip takes from the same source as this block.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/flow/handoff/`` from the
final database of the routed block. They are build results and are not kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``lerici_sch.lef``
     - abstract of the block, with VDD, VSS and VDDA pins on M9 and every
       layer in use blocked over the whole outline
   * - ``lerici_sch_SS.lib``, ``lerici_sch_TT.lib``, ``lerici_sch_FF.lib``
     - timing model of the ports at one corner each, library
       ``lerici_sch_SS`` and so on, cell ``lerici_sch``
   * - ``lerici_sch.v``
     - netlist without the fill and tap cells
   * - ``lerici_sch.spef``
     - parasitics of the final extraction
   * - ``lerici_sch.sdc``
     - constraints of the ``func`` mode as applied to the routed netlist

The LEF, netlist and SDC are written in one layout session, and the SPEF is
copied from the final extraction. Each timing model is written in a session of
its own that loads only that corner's cell libraries, because with several
corners loaded the fast model would take the slow clock-to-output. The SRAM's
single view is read at every corner, as in sign-off.

The models are written from the ``func`` constraints without the input driving
cell, so that the chip's own driver of each port is counted once. The clock
insertion delay of the block is part of the models, and the chip must time them
with propagated clocks, since with an ideal clock the timer leaves it out. The
exceptions between ``clk`` and ``reg_clk``, which are given with ``-to``, are
not carried into the models, so the models can be tighter than the block's own
constraints on paths between the two clocks.

Port budgets
------------

Each budget is the part of the cycle given to the outside of the block. It counts
from the mean clock arrival at the block's registers, so the chip's clock must
reach this block and its neighbours with the same insertion delay. The
constraints drive every input with ``BUFx2_ASAP7_75t_L`` and load every output
with 4 fF.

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

The inside figures leave 35 ps of setup uncertainty out of the 1.176 ns or 10 ns
period. ``rst_n`` and ``reg_rst_n`` are asynchronous and are bounded by a
maximum delay of one ``clk`` period to their synchronizers.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Net
     - Voltage
     - Pins
     - Static IR budget
   * - VDD
     - 0.7 V
     - M9 straps under the bump pads
     - 3% (21 mV) from the bumps
   * - VSS
     - 0 V
     - M9 straps under the bump pads
     - 3% (21 mV) from the bumps
   * - VDDA
     - 0.7 V
     - own M9 pin above the sensor
     - 2% (14 mV) from its bump

The block expects VDD and VSS bumps that alternate on a 40 um grid with 16 um
pads over its outline, and VDDA on its own bump above the sensor. The IR budgets
above are the block's own share and start at the bump pads, so the package and
bump drop must be budgeted by the chip on top of them. The sensor draws 0.6 mA
from VDDA. Each SRAM draws up to about 3.3 mW, made of the 1.5 mW of the
requirements, its Liberty clock-pin power with gated clocks and 0.13 mW of
leakage.
The logic power is measured on the workload, and the figure is recorded in
``runs/``.

Signals use M1 to M7, and M8 and M9 carry the block's power mesh, so no chip
signal should cross the block.

Clocks
------

The clock latency target is 350 ps from the ``clk`` pin to every flop and macro
clock pin, the sensor's 60 ps internal latency included, with skew within
80 ps. The block aims at 320 ps. The input-port and crossbar blocks are expected
to meet the same insertion, so that the port budgets hold at the chip level.
``reg_clk`` has the same limit and reaches only the south strip.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` at 1. The nine
scan chains are stitched after placement, chains 0 to 7 on ``clk`` and chain 8
on ``reg_clk``.

Reset and start-up
------------------

``rst_n`` is shared with the input-port blocks. After it is released the block
initializes its SRAMs for 128 cycles before ``req_ready`` rises, and each
input-port block must then announce every non-empty queue again. ``reg_rst_n``
resets only the register-port front end and may be applied alone.
