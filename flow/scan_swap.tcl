source flow/setup.tcl
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "scan: no net $scan_enable"
}
file mkdir $run_dir/scan

# plain flops to scan twins, names kept
set swapped 0
set inverted 0
set plain_kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[string match DFF* [$master getName]]} {
      lappend plain_kept [list [$inst getName] [$master getName] "no scan twin"]
    }
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    lappend plain_kept [list [$inst getName] [$master getName] "synchronizer first stage"]
    continue
  }
  # the twins have more pins, so each flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$inst findITerm D] connect [dict get $nets D]
  [$inst findITerm CLK] connect [dict get $nets CLK]
  if {[dict exists $nets Q]} {
    # only QN on the twin: an inverter drives the old Q net
    set qn_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    [$inst findITerm QN] connect $qn_net
    incr inverted
  } elseif {[dict get $nets QN] ne "NULL"} {
    [$inst findITerm QN] connect [dict get $nets QN]
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

# clock gates take their test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $enable_net} {
      $enable disconnect
      $enable connect $enable_net
      incr gates
    }
  }
}

set report [open $run_dir/scan/plain_flops.txt w]
foreach item $plain_kept {
  puts $report [join $item "\t"]
}
close $report
puts "scan: $swapped flops swapped ($inverted behind an inverter), [llength $plain_kept] plain flops kept, $gates clock gates rewired"

save_stage scan_swap
