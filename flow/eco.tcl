# ECO on the routed database: the remaining setup, slew and hold misses are
# repaired on parasitics extracted from the routed wires, and only the nets
# that changed are routed again.
#
# ECO_STEP setup loads the slow corner alone with 8_2_route_slow.spef and
# repairs design rules and setup. ECO_STEP hold loads the fast corner alone
# with 8_2_route_fast.spef, repairs hold, legalizes the new and resized
# cells and routes the changed nets. Each corner has a session of its own,
# since with both loaded the clocks generated on the test clock multiplexers
# mix the corners' latencies. The extraction itself runs in sessions of its
# own before this one, because extraction drops the router's patches from
# the database in memory.

set ::clock_tree_built 1
set step $::env(ECO_STEP)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_2_route"}]
if {$step eq "setup"} {
  set corners slow
  set stage_input $eco_input.odb
} elseif {$step eq "hold"} {
  set corners fast
  set stage_input 9_1_eco_setup.odb
} else {
  set corners [list $::env(ECO_CORNER)]
  set stage_input 9_eco.odb
}
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# Routing adds antenna diodes, which repair_design counts as loads, and the
# sg13g2_buf_1 it put on such nets in r17 broke the 300 fF limit once routed.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set_propagated_clock [all_clocks]
set report [open $build/reports/9_eco.rpt [expr {$step eq "setup" && $eco_input eq "8_2_route" ? "w" : "a"}]]

proc note {text} {
  puts $text
  puts $::report $text
}

proc slacks {label} {
  set values {}
  foreach check {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  }
  lappend values [sta::max_slew_violation_count]
  note [format "%-16s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f, slew misses %d" $label {*}$values]
  return $values
}

# Each net's pins, with each pin's cell, master and place. A net whose
# entry changes in a step loses its wires: repair moves, resizes, adds and
# removes cells, and swaps the pins of a cell that stays where it is.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

proc unroute_changed {before} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [lsort $entry]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Parasitics of the routed wires, at this session's corner. Nets that the
# setup step changed are not in the fast corner's file and count as
# unloaded, which makes their hold look worse, not better.
if {$step eq "check"} {

  # Design rules on the parasitics extracted after the ECO's reroute. The
  # pads' board-facing pins are left out, since the board load breaks their
  # Liberty limits by design and sign-off holds them to their tables instead.
  # Clock pins are held to 150 ps at the typical corner as sign-off does.
  # Slew and capacitance count from 90% of the limit, the guard band
  # against sign-off's reading.
  read_spef $build/9_eco_$corners.spef
  set misses 0
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $build/reports/9_eco_loads_$corners.rpt
  set file [open $build/reports/9_eco_loads_$corners.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $line -> name limit value]} {
      set pin [sta::find_pin $name]
      set iterm [expr {$pin in {NULL {}} ? "NULL" : [sta::sta_to_db_pin $pin]}]
      if {$value <= 0.9 * $limit || $iterm in {NULL {}} || [[$iterm getMTerm] getName] eq "pad"} {
        continue
      }
      incr misses
    }
  }
  close $file
  report_check_types -max_fanout -violators > $build/reports/9_eco_rules_$corners.rpt
  set file [open $build/reports/9_eco_rules_$corners.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+\(VIOLATED\)} $line -> name limit]} {
      # Fanout counts no antenna diode, as in sign-off.
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        incr misses
        continue
      }
      set loads 0
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr loads
        }
      }
      if {$loads > $limit} {
        incr misses
      }
    }
  }
  close $file
  set clock_misses 0
  if {$corners eq "typ"} {
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin is_clock] && [get_property $pin slew_max] > 0.150} {
        incr clock_misses
      }
    }
  }
  # Setup counts at the slow corner and hold at the fast one, as in the
  # repair steps, each against its guard band. The extraction matches
  # sign-off's, and the bands leave room for what it still reads worse.
  set slack_misses 0
  set check [dict get {slow max typ "" fast min} $corners]
  set guard [dict get {slow 0.10 typ 0 fast 0.03} $corners]
  if {$check ne "" && [sta::time_sta_ui [sta::worst_slack_cmd $check]] < $guard} {
    set slack_misses 1
  }
  note [format "rules after the ECO (%s): %d pin misses, %d clock pins over 150 ps, %s" $corners \
    $misses $clock_misses [expr {$check eq "" ? "slack not judged" :
      [format "worst %s slack %.3f ns" [dict get {max setup min hold} $check] \
        [sta::time_sta_ui [sta::worst_slack_cmd $check]]]}]]
  set file [open $build/9_eco_misses_$corners.txt w]
  puts $file "[expr {$misses + $clock_misses + $slack_misses}] $misses $clock_misses $slack_misses"
  close $file
  close $report
  exit
}

read_spef $build/${eco_input}_$corners.spef

# The fill cells come out, so that new and resized cells find room.
remove_fillers

if {$step eq "setup"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set before_pins [net_pins]
  slacks "routed (slow)"
  repair_design -slew_margin 15 -cap_margin 15
  slacks "design rules (slow)"

  # repair_design leaves pins over 90% of their slew or capacitance limit
  # on some routed nets, such as long ones to and from a memory. Each such
  # driver is swapped for the next stronger cell of its kind, or buffered at
  # its pin where there is none, in up to three rounds.
  set buffered_drivers [dict create]
  for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $build/reports/9_eco_slew.rpt
    set file [open $build/reports/9_eco_slew.rpt]
    set drivers [dict create]
    foreach line [split [read $file] \n] {
      if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $line -> name limit value] ||
          $value <= 0.9 * $limit} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isPad]} {
        dict set drivers [$driver getName] $driver
      }
    }
    close $file
    set swapped 0
    set buffered 0
    # A driver is buffered once a step: the net that keeps its name keeps the
    # routed parasitics too, so its slew reads the same until extracted again.
    foreach name [lsort [dict keys $drivers]] {
      if {[dict exists $buffered_drivers $name]} {
        continue
      }
      switch [strengthen [dict get $drivers $name] eco_slew_${round}_$buffered] {
        swapped {incr swapped}
        buffered {
          incr buffered
          dict set buffered_drivers $name 1
        }
        default {note "slew round $round: no timing net for $name"}
      }
    }
    note "slew round $round: $swapped drivers swapped for stronger cells, $buffered buffered"
    if {$swapped + $buffered == 0} {
      break
    }
  }

  # Pin swaps are left out: on a rerouted database one stopped this stage
  # with a segmentation fault in the global router's dirty-net list (r11).
  repair_timing -setup -setup_margin 0.13 -max_passes 2000 -skip_pin_swap
  slacks "repaired (slow)"

  # Slow stages once a step, for the reason given at the slew rounds
  set slow_stages [speed_slow_stages 0.3 0.6]
  note "slow stages: $slow_stages gates within 0.3 ns of the worst with over 0.6 ns of slew"
  if {$slow_stages > 0} {
    repair_timing -setup -setup_margin 0.13 -max_passes 2000 -skip_pin_swap -skip_buffering
  }

  # Clock leaves whose pins pass leaf_slew_target on the routed wires get the
  # next stronger buffer. At the slow corner it is about 1.3 times the
  # typical slew, which sign-off holds to 150 ps.
  set leaf_slew_target 0.185
  set leaf_strength {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set slow_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_clock] && [get_property $pin slew_max] > $leaf_slew_target} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getNet] getFirstOutput] ne "NULL"} {
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
      }
    }
  }

  # A leaf already on the strongest buffer has its slow pins moved behind a
  # buffer of their own beside them. The tree builder ran one branch across
  # the tile bank island in r11, and its far pins saw 284 ps at the typical
  # corner on a detour round the banks.
  set swapped 0
  set split 0
  foreach net_name [lsort [dict keys $slow_pins]] {
    set iterms [dict get $slow_pins $net_name]
    set inst [[[lindex $iterms 0] getNet] getFirstOutput]
    set inst [$inst getInst]
    set index [lsearch -exact $leaf_strength [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $leaf_strength] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_strength [expr {$index + 1}]]]
      incr swapped
      continue
    }
    set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $net_name] \
      -load_pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
      -location [list $x $y] -buffer_name eco_clock_$split
    incr split
  }
  note "clock leaves over [format %.3f $leaf_slew_target] ns: $swapped buffers swapped for stronger ones,\
 $split nets split"

  # The cells that the hold step must leave free to move go with the
  # database, and the nets that changed lose their wires here.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
    }
  }
  set file [open $build/9_1_eco_setup.txt w]
  puts $file [join $changed \n]
  close $file
  note "setup step: changed cells [llength $changed], nets unrouted [unroute_changed $before_pins]"
  close $report
  write_db $build/9_1_eco_setup.odb

} else {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set file [open $build/9_1_eco_setup.txt]
  set setup_changed [split [string trim [read $file]] \n]
  close $file
  set before_pins [net_pins]

  slacks "routed (fast)"
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
  slacks "repaired (fast)"

  # Placed cells are locked, so that only new and resized cells move when
  # the placement is legalised.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $setup_changed $name] < 0 && [dict exists $before $name] &&
        [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Each net whose pins changed in this step loses its wires too, and the
  # detailed router takes every unrouted net again.
  note "hold step: nets unrouted [unroute_changed $before_pins]"

  # Setup repair inside an incremental global route stopped this design
  # with GRT-0228 (an edge usage of 65535), so the guides are made afresh
  # once the edits are done. Nets that kept their wires keep them in
  # detailed routing.
  global_route -congestion_report_file $build/reports/9_eco_congestion.rpt

  set route_options [list -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/9_eco_antennas.rpt] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
  note "antenna violations left: [check_antennas -report_file $build/reports/9_eco_antennas.rpt]"

  set markers 0
  if {[file exists $build/reports/9_eco_drc.rpt]} {
    set file [open $build/reports/9_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  note "router violations: $markers"
  close $report
  write_db $build/9_eco.odb
}
