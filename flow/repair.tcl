# Timing repair behind the trees: port budgets on the built trees, then setup, then hold at SS and FF

source flow/settings.tcl
read_libraries $repair_corners
read_db $build/cts.odb

# The flow SDC again, now with the mux output clocks and port delays against the trees' mean arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# test_mode is held in every mode, so the repair would pass over its nets, whose slew sign-off
# still judges. It is freed for the slew and load repair alone.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin

# Hold buffers: the delay cells that placement bars are allowed here.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

detailed_placement
check_placement

global_connect
check_supplies
file mkdir $build/reports
report_design_area > $build/reports/repair_area.txt
write_db $build/repair.odb
