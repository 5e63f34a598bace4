# SRAM clocks against their read registers

# Every SRAM output is registered next to the macro, and the 512x64 read
# path has about 0.6 ns to spare at the slow corner, so an SRAM's clock
# must never arrive after the clock of the registers that take its data.

namespace eval sram_clocks {
  variable serial 0
}

# Flops whose data pins a net reaches through buffers and inverters
proc sram_clocks::capture_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[sram_clocks::capture_flops [$output getNet]]
        }
      }
    } elseif {![$master isBlock] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock pin and read registers of each SRAM port
# Ports are A and B. Returns a list of {instance port flops}.
proc sram_clocks::ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set flops {}
      foreach iterm [$inst getITerms] {
        if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend flops {*}[sram_clocks::capture_flops [$iterm getNet]]
        }
      }
      if {[llength $flops] > 0} {
        lappend ports [list $inst $port [lsort -unique $flops]]
      }
    }
  }
  return $ports
}

proc sram_clocks::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc sram_clocks::arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Time from an SRAM port's clock to the earliest clock of its read registers
proc sram_clocks::lead {inst port flops} {
  set sram [sram_clocks::arrival [$inst getName]/${port}_CLK]
  set earliest {}
  foreach flop $flops {
    set arrival [sram_clocks::arrival [$flop getName]/CLK]
    if {$earliest eq {} || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [list $sram $earliest [expr {$earliest - $sram}]]
}

# Delay the read registers of SRAM ports with too little lead
# A buffer goes in ahead of the clock pins of those registers on each leaf
# net, which makes them later by its delay. The SRAM stays on its own leaf,
# so its clock keeps a short wire. The paths that start at the registers
# lose that time, and their own hold checks gain it. Returns the number of
# buffers added.
proc sram_clocks::delay_registers {least cell} {
  set added 0
  foreach entry [sram_clocks::ports] {
    lassign $entry inst port flops
    if {[lindex [sram_clocks::lead $inst $port $flops] 2] >= $least} {
      continue
    }
    set by_net [dict create]
    foreach flop $flops {
      set clock [$flop findITerm CLK]
      dict lappend by_net [[$clock getNet] getName] [$flop getName]/CLK
    }
    dict for {net_name pin_names} $by_net {
      set name "sram_read_clock_[incr ::sram_clocks::serial]"
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_names] -buffer_name $name -net_name $name
      incr added
    }
  }
  puts "sram clocks: $added buffers added ahead of SRAM read registers"
  return $added
}

# Count the SRAM ports whose lead is below a limit
proc sram_clocks::count_below {least} {
  set count 0
  foreach entry [sram_clocks::ports] {
    lassign $entry inst port flops
    if {[lindex [sram_clocks::lead $inst $port $flops] 2] < $least} {
      incr count
    }
  }
  return $count
}

# Report every SRAM port's lead and fail where one is late
proc sram_clocks::check {} {
  set late 0
  set count 0
  foreach entry [sram_clocks::ports] {
    lassign $entry inst port flops
    lassign [sram_clocks::lead $inst $port $flops] sram earliest lead
    puts [format "sram clocks: %-28s %s clock %.3f ns, %3d read registers from %.3f ns, lead %6.3f ns" \
      [$inst getName] $port $sram [llength $flops] $earliest $lead]
    if {$lead < 0} {
      incr late
    }
    incr count
  }
  if {$count == 0} {
    error "sram clocks: no SRAM port with read registers found"
  }
  if {$late > 0} {
    error "sram clocks: $late SRAM ports are clocked after their read registers"
  }
}
