# Global placement

source flow/settings.tcl
read_db $results/slices.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

write_db $results/global_place.odb
