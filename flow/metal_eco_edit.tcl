source flow/setup.tcl
read_db $run_dir/final/$level.odb
set block [ord::get_db_block]
set eco_dir $run_dir/metal_eco
file mkdir $eco_dir

proc stop {text} {
  puts "metal eco: $::where: $text"
  exit 1
}

proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    stop "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop "$inst_name has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    stop "$inst_name/$pin_name is a supply pin"
  }
  release $inst
  return $iterm
}

# Spares and their tie nets are dont_touch, which refuses every connection edit: the
# flag is lifted for the edit and set again before the DEF is written.
set held_back {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_back $object
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    stop "$name is a supply or special net"
  }
  release $net
  return $net
}

# edit list
set edit_file $::env(ECO_EDITS)
set where $edit_file
set channel [open $edit_file]
set changed [dict create]
set touched [dict create]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set where "$edit_file:$line_number"
  switch -- [lindex $words 0] {
    create_net {
      if {[llength $words] != 2} {
        stop "create_net takes a net name"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        stop "net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set changed $name new
    }
    disconnect {
      if {[llength $words] != 3} {
        stop "disconnect takes an instance and a pin"
      }
      lassign $words - inst_name pin_name
      set iterm [find_iterm $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        stop "$inst_name/$pin_name is not connected"
      }
      if {[$net isSpecial]} {
        stop "$inst_name/$pin_name is on the special net [$net getName]"
      }
      release $net
      $iterm disconnect
      dict set changed [$net getName] pins
      dict set touched $inst_name 1
    }
    connect {
      if {[llength $words] != 4} {
        stop "connect takes an instance, a pin and a net"
      }
      lassign $words - inst_name pin_name net_name
      set iterm [find_iterm $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        stop "$inst_name/$pin_name is on [[$iterm getNet] getName]; disconnect it first"
      }
      $iterm connect [find_net $net_name]
      if {![dict exists $changed $net_name]} {
        dict set changed $net_name pins
      }
      dict set touched $inst_name 1
    }
    default {
      stop "unknown edit [lindex $words 0]"
    }
  }
}
close $channel
if {![dict size $changed]} {
  stop "$edit_file holds no edit"
}

foreach object [lsort -unique $held_back] {
  $object setDoNotTouch 1
}

# the change's nets lose their wiring
set report [open $eco_dir/change_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set had_wire [expr {$wire ne "NULL"}]
  if {$had_wire} {
    odb::dbWire_destroy $wire
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $report $name
  puts "metal eco: [format {%-32s %-4s %3d pins, wiring %s} $name [dict get $changed $name] $pins \
    [expr {$had_wire ? "removed" : "none"}]]"
}
close $report
puts "metal eco: [dict size $changed] nets changed, instances touched: [lsort [dict keys $touched]]"

write_def $eco_dir/patched.def
