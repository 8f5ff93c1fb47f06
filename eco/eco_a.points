# Where ECO A enters the routed base, for the netlist difference (scripts/eco_diff.py) and the synthesis of
# the old and the new RTL with these signals kept by name (scripts/eco_keep.py)
#   point INSTANCE FILE OLD NEW    the base's nets of OLD's function take NEW's function
#   keep old|new|both FILE SIGNAL  more named nets for the cones that are built again
# The result to take per slice: the broadcast branch now takes victim_bc in place of the old pick
point u_slice_allocator rtl/slice_allocator.sv take take
keep new rtl/slice_allocator.sv victim_bc to_victim_bc open_result
# The SLICE_STATE read of the new flag
keep new rtl/config_registers.sv selected_held is_slice access
