# Netlist for the equivalence check

read_db $::env(ODB_FILE)

# Take off the ports that the reference leaves out
set block [ord::get_db_block]
set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern || [string first "${pattern}\[" $name] == 0} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "netlist: $removed ports taken off"
write_verilog $::env(NETLIST_FILE)
