# Global placement

source flow/settings.tcl
read_libraries
read_db $build/swap.odb
read_sdc constraints/flow.sdc
set_parasitics
set_dont_use $dont_use
set_thread_count $threads

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

write_db $build/place.odb
