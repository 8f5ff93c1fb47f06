# Where ECO B enters the database of revision A, for the netlist difference (scripts/eco_diff.py) and the
# synthesis of the old and the new RTL with these signals kept by name (scripts/eco_keep.py)
#   keep old|new|both FILE SIGNAL  named nets for the cones that are built again
# The busy decision of each slice: the energy compare and a carrier seen in the window
keep new rtl/cca_decision.sv seen
# The CCA_CTRL read of the new bit
keep new rtl/config_registers.sv access
