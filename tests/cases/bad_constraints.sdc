# Functional constraints with two faults, to see the readiness check fail

source constraints/func.sdc

# Bound a path to a pin that does not exist
set_max_delay 5.0 -to [get_pins {u_no_such_instance/D}]

# Leave one output without its budget
unset_output_delay -clock clk_bb [get_ports dac_valid]
