# Shared steps of the timing checks

set partition_instance u_meas
set partition_off 0

# Print a progress line
proc say {text} {
  puts "$::check: $text"
  flush stdout
}

# Stop the session with a failure
proc stop {text} {
  puts "$::check: FAIL $text"
  flush stdout
  exit 1
}

# Read a setting from the environment
proc setting {name {default "\001"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne "\001"} {
    return $default
  }
  stop "setting $name is missing"
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty file $path"
  }
  return $path
}

# Write one tab-separated record to the result file
proc record {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

proc open_results {} {
  set ::results [open [setting STA_RESULTS] w]
}

# Load a level at a corner
# cta_meas and cta_top come from their final databases. views is the top's
# final netlist with the partition's Liberty view, and flat is the same
# netlist with the partition's final netlist linked in its place and its
# parasitics read under its instance.
proc load_level {level corner} {
  foreach library [setting STA_LIBS_$corner] {
    read_liberty [need_file $library]
  }
  switch -- $level {
    cta_meas {
      read_db [need_file [setting STA_MEAS_ODB]]
      read_spef [need_file [setting STA_MEAS_SPEF_$corner]]
    }
    cta_top {
      read_liberty [need_file [setting STA_MEAS_LIB_$corner]]
      read_db [need_file [setting STA_TOP_ODB]]
      read_spef [need_file [setting STA_TOP_SPEF_$corner]]
    }
    views {
      read_liberty [need_file [setting STA_MEAS_LIB_$corner]]
      read_verilog [need_file [setting STA_TOP_NETLIST]]
      link_design cta_top
      read_spef [need_file [setting STA_TOP_SPEF_$corner]]
    }
    flat {
      read_verilog [need_file [setting STA_TOP_NETLIST]]
      read_verilog [need_file [setting STA_MEAS_NETLIST]]
      link_design cta_top
      set partition [get_cells -quiet $::partition_instance]
      if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
        stop "$::partition_instance is not linked to the partition's netlist"
      }
      read_spef [need_file [setting STA_TOP_SPEF_$corner]]
      read_spef -path $::partition_instance [need_file [setting STA_MEAS_SPEF_$corner]]
    }
    default {
      stop "unknown level $level"
    }
  }
  say "loaded $level at $corner: [llength [get_cells -hierarchical *]] instances"
  check_annotation
}

# Pin or port of a reported name, with or without escaped brackets
proc find_pin {name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    foreach command {get_pins get_ports} {
      set found [$command -quiet $pattern]
      if {[llength $found] == 1} {
        return $found
      }
    }
  }
  return {}
}

# Check that every driver with a load has parasitics
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts {}
  set names {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count kind]} {
      dict set counts $kind $count
      set section $kind
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      dict lappend names $section $name
    } elseif {[string trim $line] ne ""} {
      stop "unparsed line of the annotation report: $line"
    }
  }
  if {[dict size $counts] != 2} {
    stop "the annotation report lacks a count: $text"
  }
  if {[dict get $counts {partially unannotated}] > 0} {
    stop "[dict get $counts {partially unannotated}] drivers are partly without parasitics"
  }

  # A driver without parasitics passes only if its net has no load
  set unloaded 0
  foreach name [expr {[dict exists $names unannotated] ? [dict get $names unannotated] : {}}] {
    set pin [find_pin $name]
    if {![llength $pin]} {
      stop "unannotated driver $name is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      stop "driver $name has $loads loads and no parasitics"
    }
    incr unloaded
  }
  if {[dict get $counts unannotated] != $unloaded} {
    stop "the annotation report counts [dict get $counts unannotated] drivers and lists $unloaded"
  }
  say "parasitics on every loaded net ($unloaded drivers without a load)"
}

# Constraint files of a level and mode
proc mode_constraints {level mode} {
  set directory [setting STA_SDC_DIR constraints]
  set owner [expr {$level eq "cta_meas" ? "cta_meas" : "cta_top"}]
  set files [list [file join $directory $owner $mode.sdc]]
  set extra [setting STA_EXTRA_SDC ""]
  if {$extra ne ""} {
    lappend files $extra
  }
  return $files
}

# Read a mode's constraints on the built clock tree
# In the flat netlist the partition is a module, which set_disable_timing
# refuses, so the mode that switches it off disables every cell inside it.
# With references (a dict of clock and reference pin), each file is read
# from a copy in which every at_mean_arrival call names that pin instead.
proc read_constraints {files {references {}}} {
  set ::clock_tree_built 1
  rename set_disable_timing set_disable_timing_of_cells
  proc set_disable_timing {args} {
    set objects [lindex $args end]
    if {[llength $objects] != 1 || [catch {get_property $objects ref_name}]
        || ![get_property $objects is_hierarchical]} {
      set_disable_timing_of_cells {*}$args
    } elseif {[get_full_name $objects] ne $::partition_instance} {
      stop "set_disable_timing names the module [get_full_name $objects]"
    } else {
      set cells {}
      foreach cell [get_cells -hierarchical *] {
        if {[string match "$::partition_instance/*" [get_full_name $cell]] && ![get_property $cell is_hierarchical]} {
          lappend cells $cell
        }
      }
      set_disable_timing_of_cells {*}[lrange $args 0 end-1] $cells
      set ::partition_off 1
      say "disabled the [llength $cells] cells of $::partition_instance, since the mode switches it off"
    }
  }
  foreach file $files {
    if {[dict size $references]} {
      set file [pinned_constraints [need_file $file] $references]
    }
    if {[catch {read_sdc [need_file $file]} message]} {
      stop "constraints $file: $message"
    }
    say "read $file"
  }
  # Propagate every clock, which at_mean_arrival does as it measures, but a
  # copy with pinned references no longer asks for
  set_propagated_clock [all_clocks]
  rename set_disable_timing {}
  rename set_disable_timing_of_cells set_disable_timing
}

# Copy of a constraint file with its port delays pinned to the given registers
# The file is written beside the session's results, and a call in a form
# other than [at_mean_arrival CLOCK] stops the session.
proc pinned_constraints {file references} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pinned 0
  while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $text call name]} {
    set clock [string range $text {*}$name]
    if {![dict exists $references $clock]} {
      stop "$file: no reference pin was recorded for clock $clock"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set text [string replace $text {*}$call $words]
    incr pinned
  }
  if {[string first at_mean_arrival $text] >= 0} {
    stop "$file: unparsed at_mean_arrival call"
  }
  set copy [file rootname [setting STA_RESULTS]].[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  say "pinned $pinned port delay references of $file"
  return $copy
}

# Reference pin of each clock's port delays, as the constraints just read chose it
proc port_references {} {
  set references {}
  if {[info commands at_mean_arrival] eq ""} {
    return $references
  }
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      dict set references [get_name $clock] [get_full_name [lindex $words $at+1]]
    }
  }
  return $references
}

# Whether a pin lies inside a partition that the mode switches off
proc inside_off_partition {name} {
  return [expr {$::partition_off && [string match "$::partition_instance/*" $name]}]
}

# Worst slack of every timed endpoint on one side (max or min)
proc endpoint_slacks {side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  return $worst
}

# Endpoints without a timing check
# The timer also lists unread inputs and data pins bounded only by
# set_max_delay, so each listed pin is looked up again.
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set listed {}
  set expected -1
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      set expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $expected >= 0} {
      lappend listed $name
    } elseif {[string trim $line] ne ""} {
      stop "unparsed line of check_setup: $line"
    }
  }
  if {$expected < 0} {
    set expected 0
  }
  if {[llength $listed] != $expected} {
    stop "check_setup counts $expected unconstrained endpoints and lists [llength $listed]"
  }

  set found {}
  set stopped 0
  foreach name $listed {
    if {[inside_off_partition $name]} {
      continue
    }
    set pin [find_pin $name]
    if {![llength $pin]} {
      stop "unconstrained endpoint $name is not found"
    }
    if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      say "note: $name is an input that drives nothing, so it is no endpoint"
      continue
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]]} {
      say "note: $name is bounded by a path delay only"
      continue
    }
    if {[fed_by_stopped_registers $pin]} {
      incr stopped
      continue
    }
    lappend found $name
  }
  if {$stopped} {
    say "note: $stopped endpoints belong to or are fed only by registers whose clock the mode holds constant"
  }
  set ::stopped_endpoints $stopped
  return $found
}

# Logic value of a pin under the mode's case analysis: 0, 1 or X
proc constant_value {pin} {
  with_output_to_variable text { report_constant $pin }
  set lines [split [string trim $text] "\n"]
  if {[llength $lines] != 1 || ![regexp {^\S+ ([01X])$} [lindex $lines 0] -> value]} {
    stop "unparsed report_constant of [get_full_name $pin]: $text"
  }
  return $value
}

# Whether a data pin is timed by nothing, because every register behind it,
# or its own register, has a clock that the mode's case analysis holds
# constant (a clock gate whose enable is clamped, for example)
proc fed_by_stopped_registers {endpoint} {
  if {[get_property $endpoint is_port]} {
    return 0
  }
  set clock_pins [get_pins -quiet -of_objects [get_property $endpoint instance] -filter "is_register_clock"]
  if {[llength $clock_pins] && [constant_value [lindex $clock_pins 0]] ne "X"} {
    return 1
  }
  set queue [list $endpoint]
  set seen {}
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict size $seen] > 20000} {
      return 0
    }
    if {$pin ne $endpoint && [constant_value $pin] ne "X"} {
      continue
    }
    if {[get_property $pin is_port]} {
      return 0
    }
    set instance [get_property $pin instance]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend queue $driver
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend queue $port
      }
    } elseif {[llength [set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock"]]]} {
      if {[constant_value [lindex $clock_pins 0]] eq "X"} {
        return 0
      }
    } else {
      foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        lappend queue $input
      }
    }
  }
  return 1
}
