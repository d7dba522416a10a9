tb/lerici_sch_tb.sv
