# The error interrupt, edited into release 1.1's routed top. Every cell of the start
# stays where it is and LOCKED. The new registers and gates go next to the cells that
# they connect to, and only their nets are routed.
source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
open_clocked_stage $run_dir/final/$level.odb
set rules $platform_dir/rcx_patterns.rules
pnr_extraction_rules $rules
pnr_extract_for_timing $rules

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $eco_dir/eco $eco_dir/final $eco_dir/scan
set log [open $eco_dir/eco/$level.eco.txt w]
proc note {text} {
  global log
  puts "eco: $text"
  puts $log $text
}

proc slack_line {} {
  return [format "setup %.2f ps, hold %.2f ps, setup tns %.2f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
note "before the edit: [slack_line]"

# objects of the start
proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, not $pattern"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    $inst setPlacementStatus LOCKED
  }
}

pnr_edits_open

set added {}
proc add_cell {name master near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name could not be made"
  }
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend ::added [list $name $master]
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name could not be made"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The start's own cells, found from the registers of the change's neighbours. The
# IRQ_EN register's next state is AND2(reset, AO332(...)) and its read term an OA332
# input pair, which ERR_IRQ_EN copies with reg_wdata[1] in place of reg_wdata[0].
set irq_enable [start_inst {u_reg_file.irq_enable$_SDFFE_PP0P_}]
set push_dropped [start_inst {u_reg_file.push_dropped_flag$_SDFF_PP0_}]
set core_reset [start_inst {u_reg_file.core_reset_flag$_SDFF_PP0_}]
set enable_sync [start_inst {u_sync_irq_enable.stage2$_DFF_P_}]
set enable_sample [start_inst {u_sync_irq_enable.stage1$_DFF_P_}]
set irq_register [start_inst {u_irq.irq$_SDFF_PP0_}]
set read_bit [start_inst {u_reg_file.u_read_data.q[1]$_DFF_P_}]

set enable_and [[driver_of [pin_net $irq_enable D]] getInst]
expect_master $enable_and AND2x*
set cfg_reset_net [pin_net $enable_and A]
set enable_hold [[driver_of [pin_net $enable_and B]] getInst]
expect_master $enable_hold AO332x*
set enable_value [pin_net $enable_hold A1]
if {[pin_net $enable_hold C1] ne $enable_value} {
  error "eco: [$enable_hold getName] holds IRQ_EN on two nets"
}

# reg_wdata[1] after the port's first buffer
set data_net [$block findNet {reg_wdata[1]}]
set data_loads [$data_net getITerms]
if {[llength $data_loads] != 1} {
  error "eco: reg_wdata\[1\] has [llength $data_loads] loads, not its one input buffer"
}
set data_buffer [[lindex $data_loads 0] getInst]
set data_net [pin_net $data_buffer Y]

set read_term {}
foreach iterm [[pin_net $irq_enable QN] getITerms] {
  if {[[$iterm getMTerm] getName] eq "C2" && [string match OA332x* [[[$iterm getInst] getMaster] getName]]} {
    lappend read_term [$iterm getInst]
  }
}
if {[llength $read_term] != 1} {
  error "eco: IRQ_EN's read term is not one OA332 input pair"
}
set control_address_n [pin_net [lindex $read_term 0] C1]

set read_nor [[driver_of [pin_net $read_bit D]] getInst]
expect_master $read_nor NOR2x*
set read_and [[driver_of [pin_net $read_nor B]] getInst]
expect_master $read_and AND5x*

set irq_next [[driver_of [pin_net $irq_register D]] getInst]
expect_master $irq_next OA211x*
set enable_term [[driver_of [pin_net $irq_next B]] getInst]
expect_master $enable_term NOR2x*
set core_reset_net [pin_net $enable_term B]
if {[pin_net $enable_term A] ne [pin_net $enable_sync QN]} {
  error "eco: [$enable_term getName] does not take IRQ_EN's synchronizer"
}

# ERR_IRQ_EN, CTRL[1]
set error_enable [add_cell {u_reg_file.error_irq_enable$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R $irq_enable]
set error_enable_n [add_net eco_error_irq_enable_n]
set error_enable_q [add_net eco_error_irq_enable]
set error_enable_next [add_net eco_error_irq_enable_next]
set error_enable_d [add_net eco_error_irq_enable_d]
connect $error_enable CLK [pin_net $irq_enable CLK]
connect $error_enable SE [pin_net $irq_enable SE]
connect $error_enable D $error_enable_d
connect $error_enable QN $error_enable_n

set cell [add_cell eco_error_irq_enable_inv INVx1_ASAP7_75t_R $irq_enable]
connect $cell A $error_enable_n
connect $cell Y $error_enable_q

set cell [add_cell eco_error_irq_enable_hold [[$enable_hold getMaster] getName] $enable_hold]
foreach pin {A2 A3 B2 B3 C2} {
  connect $cell $pin [pin_net $enable_hold $pin]
}
connect $cell A1 $error_enable_q
connect $cell C1 $error_enable_q
connect $cell B1 $data_net
connect $cell Y $error_enable_next

set cell [add_cell eco_error_irq_enable_reset [[$enable_and getMaster] getName] $enable_and]
connect $cell A $cfg_reset_net
connect $cell B $error_enable_next
connect $cell Y $error_enable_d

# error_pending, from the registered sticky bits
set pending [add_cell {u_reg_file.error_pending$_SDFF_PP0_} SDFHx1_ASAP7_75t_R $push_dropped]
set pending_n [add_net eco_error_pending_n]
set pending_q [add_net eco_error_pending]
set pending_d [add_net eco_error_pending_d]
set sticky [add_net eco_sticky_set]
connect $pending CLK [pin_net $push_dropped CLK]
connect $pending SE [pin_net $push_dropped SE]
connect $pending D $pending_d
connect $pending QN $pending_n

set cell [add_cell eco_sticky_or NAND2x1_ASAP7_75t_R $push_dropped]
connect $cell A [pin_net $push_dropped QN]
connect $cell B [pin_net $core_reset QN]
connect $cell Y $sticky

set cell [add_cell eco_error_pending_next AND3x1_ASAP7_75t_R $push_dropped]
connect $cell A $cfg_reset_net
connect $cell B $error_enable_q
connect $cell C $sticky
connect $cell Y $pending_d

set cell [add_cell eco_error_pending_inv INVx1_ASAP7_75t_R $push_dropped]
connect $cell A $pending_n
connect $cell Y $pending_q

# the synchronizer into core_clk, next to IRQ_EN's
set sample [add_cell {u_sync_error_pending.stage1$_DFF_P_} DFFHQNx1_ASAP7_75t_R $enable_sample]
set sample_n [add_net eco_error_sample_n]
set sample_q [add_net eco_error_sample]
connect $sample CLK [pin_net $enable_sample CLK]
connect $sample D $pending_q
connect $sample QN $sample_n

set cell [add_cell eco_error_sample_inv INVx1_ASAP7_75t_R $enable_sample]
connect $cell A $sample_n
connect $cell Y $sample_q

set synced [add_cell {u_sync_error_pending.stage2$_DFF_P_} SDFHx1_ASAP7_75t_R $enable_sync]
set synced_n [add_net eco_error_synced_n]
connect $synced CLK [pin_net $enable_sync CLK]
connect $synced SE [pin_net $enable_sync SE]
connect $synced D $sample_q
connect $synced QN $synced_n

# irq: the error term ORed in after the completion term, both under the core reset
set error_term [add_net eco_irq_error_term]
set irq_d [add_net eco_irq_next]
set cell [add_cell eco_irq_error_nor [[$enable_term getMaster] getName] $irq_register]
connect $cell A $synced_n
connect $cell B $core_reset_net
connect $cell Y $error_term

set completion_d [pin_net $irq_register D]
set cell [add_cell eco_irq_or OR2x2_ASAP7_75t_R $irq_register]
connect $cell A $completion_d
connect $cell B $error_term
connect $cell Y $irq_d
connect $irq_register D $irq_d

# CTRL[1] reads ERR_IRQ_EN: one more factor of the read bit's product of misses,
# on the AND5 input with the most setup slack
set best_pin ""
set best_slack -1e9
foreach pin {A B C D E} {
  set slack [get_property [get_pins [$read_and getName]/$pin] slack_max]
  if {$slack > $best_slack} {
    set best_pin $pin
    set best_slack $slack
  }
}
set factor [add_net eco_ctrl_read_factor]
set cell [add_cell eco_ctrl_read OA21x2_ASAP7_75t_R $read_and]
connect $cell A1 $control_address_n
connect $cell A2 $error_enable_n
connect $cell B [pin_net $read_and $best_pin]
connect $cell Y $factor
connect $read_and $best_pin $factor
note "CTRL\[1\] joins [$read_and getName]/$best_pin, which had [format %.2f $best_slack] ps of setup slack"

# Scan: each new scan flop goes on the chain of its neighbour, right after it. The
# synchronizer's first stage stays off every chain, as the scan exclusion names it.
if {![scan_excluded [$sample getName]]} {
  error "eco: [$sample getName] is not matched by the scan exclusion"
}
set chain_file [open $run_dir/scan/chains.txt]
set chain_text [read $chain_file]
close $chain_file

proc chain_successor {flop} {
  set net [pin_net $flop QN]
  set seen {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} $master]} {
          set next [pin_net $inst Y]
        }
      }
    }
    if {[llength [$net getBTerms]]} {
      error "eco: [$flop getName] ends its chain, so a new flop would follow a port buffer"
    }
    if {$next eq "" || $next in $seen} {
      error "eco: no chain successor found after [$flop getName]"
    }
    lappend seen $next
    set net $next
  }
}

set stitched {}
set successors {}
foreach {flop anchor} [list $error_enable $irq_enable $pending $push_dropped $synced $enable_sync] {
  set successor [chain_successor $anchor]
  set shift_net [$successor getNet]
  connect $flop SI $shift_net
  $successor disconnect
  $successor connect [pin_net $flop QN]
  lappend successors [[$successor getInst] getName]
  lappend stitched [list [string map {\\ ""} [$anchor getName]] [string map {\\ ""} [$flop getName]]]
  note "scan: [$flop getName] after [$anchor getName], before [[$successor getInst] getName]"
}

# the chain description, with each new flop after its anchor
set chain_limit 600
set lines {}
set chain_index -1
set chain_counts {}
foreach line [split [string trimright $chain_text \n] \n] {
  if {[regexp {^chain } $line]} {
    incr chain_index
  }
  lappend lines $line
  foreach pair $stitched {
    lassign $pair anchor flop
    if {[string trim $line] eq $anchor} {
      lappend lines "  $flop"
      dict incr chain_counts $chain_index
    }
  }
}
set chain_index -1
set out [open $eco_dir/scan/chains.txt w]
set found 0
foreach line $lines {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain in_port out_port root count]} {
    incr chain_index
    if {[dict exists $chain_counts $chain_index]} {
      set count [expr {$count + [dict get $chain_counts $chain_index]}]
      incr found [dict get $chain_counts $chain_index]
      if {$count > $chain_limit} {
        error "eco: chain $chain would hold $count flops"
      }
      note "scan: chain $chain on $root now holds $count flops"
    }
    set line "chain $chain $in_port $out_port $root $count"
  }
  puts $out $line
}
close $out
if {$found != [llength $stitched]} {
  error "eco: the chain description names $found of the [llength $stitched] anchors"
}

# place and route the edit
set result [pnr_edits_route $rules]
note "edit: $result"
note "after the edit: [slack_line]"

# Hold and setup repair only on what the edit touched: delay cells before the new cells'
# inputs and the reconnected pins, where their setup slack can pay.
set touched_insts [lmap entry $added {lindex $entry 0}]
lappend touched_insts [$irq_register getName] [$read_and getName]
lappend touched_insts {*}$successors
set repairs 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends {}
  foreach name $touched_insts {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input"] {
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold >= 0.0} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $eco_setup_floor} {
        note "round $round: [get_full_name $pin] has [format %.2f $hold] ps of hold slack and $setup ps of setup slack; left"
        continue
      }
      lappend ends [list [get_full_name $pin] $hold $setup]
    }
  }
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    lassign $end name hold setup
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $name] -buffer_name eco_irq_hold_$repairs -net_name eco_irq_hold_$repairs
    lappend added [list eco_irq_hold_$repairs $eco_delay_cell]
    note [format "round %d: %s has %.2f ps of hold slack; %s eco_irq_hold_%d put before it, with %.2f ps of setup slack" \
      $round $name $hold $eco_delay_cell $repairs $setup]
    incr repairs
  }
  set result [pnr_edits_route $rules]
  note "round $round: $result"
}
global_route -end_incremental

# antennas, fill and supplies
set antennas [check_antennas]
note "antenna check: $antennas nets in violation"
if {$antennas > 0} {
  repair_antennas
  pnr_edits_open
  set result [pnr_edits_route $rules]
  global_route -end_incremental
  set antennas [check_antennas]
  note "after antenna repair: $result, $antennas nets in violation"
  if {$antennas > 0} {
    error "eco: $antennas nets still break the antenna rule"
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
pnr_check_route $eco_dir/eco/drc.rpt
pnr_extract_for_timing $rules
note "after the repair: [slack_line]"
foreach name $touched_insts {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input"] {
    foreach {figure property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < [set $figure]} {
        set $figure $slack
      }
    }
  }
  set figures {}
  foreach figure {setup hold} {
    lappend figures [expr {[set $figure] < 1e9 ? [format "%s %.2f ps" $figure [set $figure]] : "$figure not checked"}]
  }
  note "slack at the inputs of $name: [join $figures {, }]"
}
note "[llength $added] cells added: [lsort -unique [lmap entry $added {lindex $entry 1}]]"
foreach entry $added {
  note "added [lindex $entry 0] [lindex $entry 1]"
}
close $log
# the stage's report goes beside the edit's, not over the released top's
set run_dir $eco_dir
report_stage eco

# the edited top's views, as the final stage writes the released one's
write_db $eco_dir/final/$level.odb
write_def $eco_dir/final/$level.def
write_verilog $eco_dir/final/$level.v
write_sdc $eco_dir/final/$level.sdc

set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block_name $hardened_blocks {
  lappend cell_layouts $build_dir/$block_name/final/$block_name.block.gds
}
pnr_write_gds $platform_dir/KLayout/asap7.lyt $cell_layouts {fakeram.*} $hardened_blocks $eco_dir/final/$level.gds

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final/$level.spef
