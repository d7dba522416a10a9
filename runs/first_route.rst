First route
===========

The first placed database went through the clock tree, global and detailed
routing, fill and the GDS merge in a results folder of its own, with the flow's
scripts as they stood after the first placement and 8 threads.

The first detailed route did not close. It ended with 4,677 markers, most of
them M4 spacing at the SRAM pins. The router dropped M5 vias onto pins that sit
24 nm from the macro's own M4 supply rails. ``flow/route.tcl`` now keeps M5 off
a narrow strip over the pin edge of each SRAM, so the pins are reached along M4
from the west, and the next route closed with no marker.

===========================  ==========  ===========  ============
Route                        Markers     Setup (SS)   Hold (FF)
===========================  ==========  ===========  ============
M5 allowed over SRAM pins    4,677       --           --
M5 kept off the pin strip    0           +139.5 ps    -19.3 ps
===========================  ==========  ===========  ============

The slack figures are the finish stage's own report. They were later found to
have been taken without parasitics, because the ECO and finish stages
extracted them but never read them back (see ``timing_closure.rst``). Global
routing left 60 gcell edges above their derated capacity, each with free
tracks, and no real overflow. Clock insertion at SS was 273 to 289 ps with
16 ps of skew, by the project's own clock script on its own extraction.
