# Parasitics for the timing views

read_db $::env(ODB_FILE)

# Set each cut layer's resistance from the technology LEF
# The platform's RC settings give every via a tenth of the kit's resistance,
# and the database keeps those values from the flow. Sign-off extracts with
# the kit's values, so the views are written from the same.
set tech [ord::get_db_tech]
set handle [open $::env(TECH_LEF)]
set layer ""
set cut 0
set found {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line] && $layer ne ""} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} {
      puts "extract: FAIL the database has no cut layer $layer"
      exit 1
    }
    $object setResistance $ohms
    dict set found $layer $ohms
    set layer ""
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    if {$cut} {
      puts "extract: FAIL cut layer $layer has no resistance in $::env(TECH_LEF)"
      exit 1
    }
    set layer ""
    set cut 0
  }
}
close $handle
if {![dict size $found]} {
  puts "extract: FAIL no cut layer resistance in $::env(TECH_LEF)"
  exit 1
}
puts "extract: cut resistances in ohms: $found"

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
