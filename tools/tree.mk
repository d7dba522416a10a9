# options of laypnr's own tree builder, read by flow/cts.tcl
# A level that asks for registers to be clocked early (CLOCK_EARLY_REGISTERS) needs the
# builder to take their clock latency as skew and build it into the tree.
CTS_TOOL_ARGS = $(if $(CLOCK_EARLY_REGISTERS),-latency_as_skew)
export CTS_TOOL_ARGS
