Power and static IR
===================

The routed block was judged with ``signoff run --only grid,macros,power,ir``
on the workload of the testbench at the typical corner. Power comes from
Liberty with the activity of every pin, plus 1.5 mW for each SRAM and 0.42 mW
for the sensor. The drop is solved from the bumps, which ``flow/bumps.py``
reads off the M9 straps of the routed DEF into ``signoff/bumps.toml``.

The first run stopped before power was computed. The scan-enable tree gave
each buffer the same name as the net that it drives, and the netlist that
sign-off writes from the layout could not then be read. The buffers now carry
a ``_buffer`` suffix. The sources that were typed into the sign-off
configuration lay on no wire, since they were worked out for a 146.4 um by
205.2 um die and the die is 149.9 um by 209.5 um. Sign-off refused them.

With the buffers renamed in a copy of the DEF, power was 64.3 mW, of which
46.0 mW are the macros (21.2 mW from the SRAM Liberty, 19.1 mW of it on the
gated SRAM clock pins). The drop of that grid was then solved outside
sign-off with its solver, resistances and instance power, and with sources
taken from the layout. VDD reached 2.95% at the east SRAM column, where the
nearest bumps are 30 um away.

Most of that drop is in spreading each bump's current east and west, so the
M8 pitch was halved to 10 um at the same 1.6 um width. M8 and M9 may be no
wider than 2 um. The same solver gave 1.5% for VDD with M8 at 2 um and
1.7% with M8 at 1.6 um, and the proven width was kept. The straps were also
centred where the grid script meant them to be, since pdngen puts the strap
centre at the offset, and the VDDA strap now lies on the sensor centre.

==========  ========  =================  =================  ==========
Grid        Power     VDD drop           VSS drop           VDDA drop
==========  ========  =================  =================  ==========
M8 20 um    64.3 mW   2.95% (estimate)   2.56% (estimate)   --
M8 10 um    64.5 mW   2.04% (14.3 mV)    1.84% (12.9 mV)    0.034%
==========  ========  =================  =================  ==========

The worst VDD point is now the sensor's own VDD pin, which is fed through the
sensor grid because the core M8 straps stop around the macro. The figures of
the first row did not come from sign-off. Every pin had its activity in both
runs. The SRAM and sensor power rests on Liberty and the stated macro power,
so the drop is an estimate. Neither the routing nor the DRC of the new grid
was checked in these runs.
