# Decap and filler cells in every gap of the rows, ahead of detailed routing

source flow/settings.tcl
read_libraries
read_db $build/grt.odb

# Filled before detailed routing, the decaps' M1 shapes are routed around.
filler_placement $filler_cells
global_connect
check_placement
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/fill.odb
