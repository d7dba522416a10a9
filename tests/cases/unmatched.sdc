source constraints/func.sdc

# names a port that the design lacks
set_false_path -to [get_ports no_such_port]
