# settings of the area-recovered derivative, read after flow/settings.mk

# synthesis
# The smallest drives (xp and x1p cells) are allowed in synthesis and in the repairs. The
# repairs leave out the two smallest inverters, which their rebuffering otherwise put on long
# wires (17.5 fF on an INVxp33, a 556 ps slew) and which cost 94 ps at placement.
SYNTH_DONT_USE_CELLS = SDF* DFFHQx4* DFFLQ* DHL* DLL*
DONT_USE_CELLS = $(SYNTH_DONT_USE_CELLS) INVxp33_ASAP7* INVxp67_ASAP7*
SYNTH_EFFORT = high
SYNTH_GOAL = area

# floorplan
# The outline follows the derivative's own first synthesis by the rule of the 1.0
# outline: 50% utilization with flops counted as scan flops, 1.4 times as tall as wide.
DIE_WIDTH = 147.312
DIE_HEIGHT = 205.2
# The bands and strips keep the widths of release 1.5. Bands narrowed to the recovered
# netlist's placed area at the 1.5 densities (21.6 and 4.32 um) widened the arbiter
# channels to 9.3 um but doubled the global router's overflow at the strips' west edges.
WEST_BAND = 24
EAST_BAND = 6
REGISTER_FENCE_WIDTH = 10

# scan
# Timing repair with the smallest drives removes scan enable buffers and leaves nets of
# up to 68 loads, as at 1 GHz.
SCAN_ENABLE_KEEP = 1
