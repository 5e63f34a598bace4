# Cut layer resistances

# Set each cut layer's resistance from the technology LEF
# The platform's RC settings give every via a tenth of the kit's resistance,
# and the database keeps those values from the flow. Sign-off extracts with
# the kit's values, so the flow's extractions take the same.
proc set_cut_resistances {lef} {
  set tech [ord::get_db_tech]
  set handle [open $lef]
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
        error "cut resistance: the database has no cut layer $layer"
      }
      $object setResistance $ohms
      dict set found $layer $ohms
      set layer ""
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      if {$cut} {
        error "cut resistance: cut layer $layer has no resistance in $lef"
      }
      set layer ""
      set cut 0
    }
  }
  close $handle
  if {![dict size $found]} {
    error "cut resistance: no cut layer resistance in $lef"
  }
  puts "cut resistance: in ohms $found"
}
