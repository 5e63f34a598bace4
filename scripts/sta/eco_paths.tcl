# Timing of the paths through an ECO's spare cells

source [file join [file dirname [info script]] common.tcl]
set check eco_paths
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
open_results
say "paths through the used spares of cta_top in $mode at the $corner corner"

load_level views $corner
read_constraints [mode_constraints cta_top $mode]

# Spares that the ECO used, from its own table
set handle [open [need_file [setting STA_ECO_SPARES]]]
set header [gets $handle]
if {[lindex [split $header "\t"] 0] ne "spare"} {
  stop "the table of used spares starts with '$header'"
}
set spares {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    stop "unparsed line of the table of used spares: $line"
  }
  lappend spares [lindex $fields 0] [lindex $fields 4]
}
close $handle
if {[llength $spares] == 0} {
  stop "the table of used spares is empty"
}

# Worst setup and hold through each spare's output
# A flip-flop starts its paths at its output and ends them at its data
# input, so both are reported.
foreach {name purpose} $spares {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    stop "spare $name is not in the netlist"
  }
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set pin_name [get_property $pin lib_pin_name]
    if {$direction eq "output" || $pin_name eq "D"} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        set slack none
        set endpoints "untimed"
      } else {
        set path [lindex $paths 0]
        set slack [format %.4f [get_property $path slack]]
        set endpoints "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
      record [get_full_name $pin] $side $slack $endpoints $purpose
      say [format "%-28s %s %8s  %s" [get_full_name $pin] [expr {$side eq "max" ? "setup" : "hold "}] $slack $endpoints]
    }
  }
}
say "done"
