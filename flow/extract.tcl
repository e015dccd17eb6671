# Fujairah-ITS extraction of a routed stage

source flow/settings.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)

read_db $results/$stage.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Extract in a session of its own, since extraction drops the router's patches
# from the database in memory
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/$stage.spef
