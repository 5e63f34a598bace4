# Parasitics for the timing views

read_db $::env(ODB_FILE)

# Take the kit's via resistances, as sign-off does
source flow/cut_resistance.tcl
set_cut_resistances $::env(TECH_LEF)

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
