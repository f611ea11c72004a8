# laypnr: the netlist of a placed database for equivalence, without physical cells
# and without the ports that REMOVE_PORTS names
read_db $::env(ODB)
set block [ord::get_db_block]

set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "removed $removed port bits"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
