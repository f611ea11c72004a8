# Hold cells on the paths from input ports, each where it delays only the ends that need it.
#
# Repair may pad a port's path ahead of logic that several ends share: an end short of
# setup then pays for delay that only another end needs. port_hold_split looks at each
# hold cell on a setup path from the ports under setup_aim that delays two or more ends.
# Each end that would miss hold_aim without the cell gets a cell of its own, at the first
# pin of its hold path whose fan-out reaches only such ends. The shared cell, the new
# cells, the hold cells behind them and the registers of those ends then take, one at a
# time and in two passes, the master that serves the ends best (a register one of its
# function in LVT or RVT that keeps the paths it launches); and the shared cell or a new
# one goes where the ends are served better without it. The ends are served best where
# the lesser of their setup over setup_aim and twice their hold over hold_aim is largest,
# since a ps of hold costs a hold cell about 2 ps of setup at slow. Where that figure
# does not rise by half a ps, everything goes back as it was. Names of new cells begin
# with prefix. Returns one note for each cell looked at.

# the timing ends that a pin reaches, as a dict from name to pin
proc port_hold_ends {pin} {
  set ends {}
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if {![get_property $end is_port]} {
      dict set ends [get_full_name $end] $end
    }
  }
  return $ends
}

proc port_hold_worst {ends property} {
  set worst 1e9
  dict for {name end} $ends {
    set slack [get_property $end $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# how well the ends are served: the lesser of setup over its aim and twice hold over its aim
proc port_hold_score {ends setup_aim hold_aim} {
  return [expr {min([port_hold_worst $ends slack_max] - $setup_aim, 2.0 * ([port_hold_worst $ends slack_min] - $hold_aim))}]
}

# a buffer between a net's driver and load pins, under the given name, at the first
# load's cell unless a location is given
proc port_hold_insert {master loads name location} {
  if {![llength $location]} {
    lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net -location $location
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
    -filter "direction == output"]]]
  if {$driver ne $name} {
    [[ord::get_db_block] findInst $driver] rename $name
  }
}

# a buffer out, its loads back on its driver's net; returns what puts it back
proc port_hold_remove {name} {
  set block [ord::get_db_block]
  set master [get_property [get_cells $name] ref_name]
  lassign [[$block findInst $name] getLocation] x y
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  remove_buffers [list $name]
  if {[llength [get_cells -quiet $name]]} {
    error "port_hold: $name was not taken out"
  }
  return [list $master $loads $name [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
}

# each cell in turn takes the master of its choices that serves the ends best, in two
# passes; a register's master keeps the paths that it launches at their setup and hold
# or at the aims, whichever is less. Returns the figure.
proc port_hold_descend {choices ends setup_aim hold_aim} {
  set floors {}
  dict for {cell masters} $choices {
    set output [get_pins -quiet $cell/QN]
    if {[llength $output]} {
      dict set floors $cell [list $output [expr {min($setup_aim, [get_property $output slack_max])}] \
        [expr {min($hold_aim, [get_property $output slack_min])}]]
    }
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    dict for {cell masters} $choices {
      set best [list [get_property [get_cells $cell] ref_name] [port_hold_score $ends $setup_aim $hold_aim]]
      foreach candidate $masters {
        replace_cell $cell $candidate
        if {[dict exists $floors $cell]} {
          lassign [dict get $floors $cell] output setup_floor hold_floor
          if {[get_property $output slack_max] < $setup_floor || [get_property $output slack_min] < $hold_floor} {
            continue
          }
        }
        set score [port_hold_score $ends $setup_aim $hold_aim]
        if {$score > [lindex $best 1] + 0.01} {
          set best [list $candidate $score]
        }
      }
      replace_cell $cell [lindex $best 0]
    }
  }
  return [port_hold_score $ends $setup_aim $hold_aim]
}

# the masters that each cell may take: a register those of its function in LVT and RVT,
# any other cell the given masters
proc port_hold_choices {cells masters} {
  set choices {}
  foreach cell $cells {
    if {[regexp {^SDFHx[1-4]_ASAP7_75t_[LR]$} [get_property [get_cells $cell] ref_name]]} {
      dict set choices $cell [concat [lmap drive {1 2 3 4} {format SDFHx%d_ASAP7_75t_L $drive}] \
        [lmap drive {1 2 3 4} {format SDFHx%d_ASAP7_75t_R $drive}]]
    } else {
      dict set choices $cell $masters
    }
  }
  return $choices
}

proc port_hold_masters {cells} {
  return [lmap cell $cells {list $cell [get_property [get_cells $cell] ref_name]}]
}

proc port_hold_split {ports setup_aim hold_aim masters prefix} {
  set notes {}
  set candidates {}
  foreach path [find_timing_paths -path_delay max -from [get_ports $ports] -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $setup_aim] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {^(eco_)?hold} $name] && [lsearch -exact $candidates $name] < 0} {
        lappend candidates $name
      }
    }
  }
  set added 0
  foreach name $candidates {
    if {![llength [get_cells -quiet $name]]} {
      continue
    }
    set output [get_pins $name/Y]
    set ends [port_hold_ends $output]
    if {[dict size $ends] < 2 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
      continue
    }
    set setup [port_hold_worst $ends slack_max]
    if {$setup >= $setup_aim} {
      continue
    }
    set score [port_hold_score $ends $setup_aim $hold_aim]
    set hold [port_hold_worst $ends slack_min]
    set master [get_property [get_cells $name] ref_name]

    # the ends that miss the hold aim without the cell, and their sites
    set restore [port_hold_remove $name]
    set needing {}
    dict for {end_name end} $ends {
      if {[get_property $end slack_min] < $hold_aim} {
        dict set needing $end_name $end
      }
    }
    set sites {}
    dict for {end_name end} $needing {
      set site $end
      foreach point [get_property [find_timing_paths -path_delay min -to $end] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set reached [port_hold_ends $pin]
        if {![dict size $reached]} {
          continue
        }
        set only 1
        foreach reached_name [dict keys $reached] {
          if {![dict exists $needing $reached_name]} {
            set only 0
          }
        }
        if {$only} {
          set site $pin
          break
        }
      }
      dict set sites [get_full_name $site] $site
    }
    port_hold_insert {*}$restore

    # a cell at each site, and every master sized for the ends
    set new {}
    set sized [list $name $master]
    dict for {site_name site} $sites {
      set cell ${prefix}_$added
      incr added
      port_hold_insert [lindex $masters 0] [list $site] $cell {}
      lappend new $cell [list [lindex $masters 0] [list $site] $cell {}]
      foreach inst [get_fanout -from [get_pins $cell/Y] -only_cells] {
        set inst_name [get_full_name $inst]
        if {$inst_name ne "" && [regexp {^(eco_)?hold} $inst_name] && ![dict exists $sized $inst_name] &&
            ![dict exists $new $inst_name]} {
          dict set sized $inst_name [get_property $inst ref_name]
        }
      }
    }
    # the registers of the ends that need hold may take another drive or flavour
    foreach end [dict values $needing] {
      set register [get_cells -of_objects $end]
      set register_name [get_full_name $register]
      if {[regexp {^SDFHx[1-4]_ASAP7_75t_[LR]$} [get_property $register ref_name]] && ![dict exists $sized $register_name]} {
        dict set sized $register_name [get_property $register ref_name]
      }
    }
    set cells [concat [dict keys $sized] [dict keys $new]]
    set best [port_hold_descend [port_hold_choices $cells $masters] $ends $setup_aim $hold_aim]
    # the shared cell and the new ones go where the ends are served better without them
    set gone {}
    set trying 1
    while {$trying} {
      set trying 0
      foreach cell [concat [list $name] [dict keys $new]] {
        if {[dict exists $gone $cell]} {
          continue
        }
        set kept [lsearch -all -inline -not -exact $cells $cell]
        foreach other [dict keys $gone] {
          set kept [lsearch -all -inline -not -exact $kept $other]
        }
        set snapshot [port_hold_masters $kept]
        set back [port_hold_remove $cell]
        set without [port_hold_descend [port_hold_choices $kept $masters] $ends $setup_aim $hold_aim]
        if {$without > $best + 0.01} {
          dict set gone $cell $back
          set best $without
          set trying 1
          break
        }
        port_hold_insert {*}$back
        foreach entry $snapshot {
          replace_cell {*}$entry
        }
      }
    }

    set now [port_hold_score $ends $setup_aim $hold_aim]
    set cells_now {}
    foreach cell $cells {
      if {![dict exists $gone $cell]} {
        lappend cells_now "$cell [get_property [get_cells $cell] ref_name]"
      }
    }
    set figures [format "setup %.2f ps, hold %.2f ps" [port_hold_worst $ends slack_max] [port_hold_worst $ends slack_min]]
    set summary [format "%s (%s) ahead of %d ends, %d needing it; setup %.2f ps, hold %.2f ps; sites %s; cells %s; %s" \
      $name $master [dict size $ends] [dict size $needing] $setup $hold [join [dict keys $sites] ", "] \
      [expr {[llength $cells_now] ? [join $cells_now ", "] : "none"}] $figures]
    if {$now > $score + 0.5} {
      lappend notes "split: $summary"
      continue
    }
    # back as it was
    dict for {cell back} $gone {
      if {$cell eq $name} {
        port_hold_insert {*}$back
      }
    }
    foreach cell [dict keys $new] {
      if {![dict exists $gone $cell]} {
        remove_buffers [list $cell]
      }
    }
    dict for {cell cell_master} $sized {
      replace_cell $cell $cell_master
    }
    lappend notes "kept: $summary, no better"
  }
  return $notes
}

# The ends from the ports short of setup_aim or hold_aim, one at a time: the hold cells
# on their setup and hold paths from the ports and their registers take the masters that
# serve the ends that those cells reach best, as above. An end short of hold also gets a
# cell of its own before the first pin of its hold path that reaches it alone, which
# goes again where the ends are served better without it. Where the figure does not rise
# by half a ps, the end's cells go back as they were. Returns one note for each end.
proc port_hold_balance {ports setup_aim hold_aim masters prefix} {
  set notes {}
  set short {}
  foreach {side aim} [list max $setup_aim min $hold_aim] {
    foreach path [find_timing_paths -path_delay $side -from [get_ports $ports] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $aim] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        dict set short [get_full_name $end] $end
      }
    }
  }
  set added 0
  dict for {end_name end} $short {
    set ends [dict create $end_name $end]
    set sized {}
    foreach side {max min} {
      foreach point [get_property [find_timing_paths -path_delay $side -from [get_ports $ports] -to $end] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[regexp {^(eco_)?hold} $name] && ![dict exists $sized $name]} {
          dict set sized $name [get_property $cell ref_name]
          set ends [dict merge $ends [port_hold_ends [get_pins $name/Y]]]
        }
      }
    }
    set register [get_cells -of_objects $end]
    if {[regexp {^SDFHx[1-4]_ASAP7_75t_[LR]$} [get_property $register ref_name]]} {
      dict set sized [get_full_name $register] [get_property $register ref_name]
    }
    set score [port_hold_score $ends $setup_aim $hold_aim]
    set setup [port_hold_worst $ends slack_max]
    set hold [port_hold_worst $ends slack_min]

    # a cell of its own for an end short of hold
    set new ""
    if {[get_property $end slack_min] < $hold_aim} {
      set site $end
      foreach point [get_property [find_timing_paths -path_delay min -from [get_ports $ports] -to $end] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[dict keys [port_hold_ends $pin]] eq [list $end_name]} {
          set site $pin
          break
        }
      }
      set new ${prefix}_$added
      incr added
      port_hold_insert [lindex $masters 0] [list $site] $new {}
    }
    set cells [concat [dict keys $sized] $new]
    set best [port_hold_descend [port_hold_choices $cells $masters] $ends $setup_aim $hold_aim]
    if {$new ne ""} {
      set kept [lrange $cells 0 end-1]
      set snapshot [port_hold_masters $kept]
      set back [port_hold_remove $new]
      set without [port_hold_descend [port_hold_choices $kept $masters] $ends $setup_aim $hold_aim]
      if {$without > $best + 0.01} {
        set best $without
        set new ""
      } else {
        port_hold_insert {*}$back
        foreach entry $snapshot {
          replace_cell {*}$entry
        }
      }
    }
    set summary [format "%s, %d ends; setup %.2f ps, hold %.2f ps; cells %s; setup %.2f ps, hold %.2f ps" $end_name \
      [dict size $ends] $setup $hold [join [lmap cell [concat [dict keys $sized] $new] {
        format "%s %s" $cell [get_property [get_cells $cell] ref_name]}] ", "] \
      [port_hold_worst $ends slack_max] [port_hold_worst $ends slack_min]]
    if {$best > $score + 0.5} {
      lappend notes "balanced: $summary"
      continue
    }
    if {$new ne ""} {
      remove_buffers [list $new]
    }
    dict for {cell cell_master} $sized {
      replace_cell $cell $cell_master
    }
    lappend notes "left: $summary, no better"
  }
  return $notes
}
