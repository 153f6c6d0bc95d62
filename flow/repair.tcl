# Timing repair after the clock tree: design rules, setup, then hold with
# every mode's paths in view

# The flow SDC adds the shift and capture paths once the tree is built, so
# that hold repair sees the scan hops and the test clocks too.
#
# Setup repair (REPAIR_STEP setup) loads both corners. Hold repair (hold)
# loads the fast corner alone: with both loaded, the clocks generated on the
# test clock multiplexers take the slow corner's latency at the fast corner
# too, and hold repair then pads the test paths into the muxed domains by a
# nanosecond or more that sign-off, one corner at a time, does not ask for.
set ::clock_tree_built 1
set step $::env(REPAIR_STEP)
if {$step eq "hold"} {
  set corners fast
  set stage_input 7_2_setup.odb
} else {
  set stage_input 7_1_cts.odb
}
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]

if {$step eq "setup"} {

# in_ready
#
# The in_ready flop sits at its pad and also feeds the FIFO's count logic
# across the domain. A buffer beside it takes those loads, so that the
# flop's output sees only the pad, which its pin budget needs.
foreach iterm [[[$block findBTerm in_ready] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set ready_net [[[$iterm getInst] findITerm c2p] getNet]
  }
}
set far_loads {}
foreach iterm [$ready_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isPad]} {
    lappend far_loads [sta::find_pin [$iterm getName]]
  }
}
set driver [[$ready_net getFirstOutput] getInst]
if {[llength $far_loads] > 0} {
  set box [$driver getBBox]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$ready_net getName]] -load_pins $far_loads \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name in_ready_fanout
}

# The flop's own output stage is weak for the 45 um of wire into the pad:
# with the pad on Q, Q took 0.50 ns and gave the pad 0.24 ns of input slew
# at the slow corner (r17). A sg13g2_buf_8 beside the flop drives the pad and
# the fan-out buffer, and the flop sees only its input: 42 ps better in the
# placement estimate of r17's final layout. The pad is dont_touch, so the
# buffer goes in by hand, and stays dont_touch against later repair.
set pad_inst [[[$block findBTerm in_ready] getNet] getITerms]
foreach iterm $pad_inst {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_inst [$iterm getInst]
    break
  }
}
set box [$driver getBBox]
set pad_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] in_ready_pad_driver]
$pad_driver setLocation [$box xMin] [$box yMin]
$pad_driver setPlacementStatus PLACED
set pad_driver_net [odb::dbNet_create $block in_ready_pad_driver_net]
$pad_inst setDoNotTouch 0
foreach iterm [$ready_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $pad_driver_net
  }
}
$pad_inst setDoNotTouch 1
[$pad_driver findITerm A] connect $ready_net
[$pad_driver findITerm X] connect $pad_driver_net

# Global connection skips dont_touch cells, so it runs first (r19 left the
# buffer's supply pins open).
global_connect
$pad_driver setDoNotTouch 1

# Memory inputs
#
# Nets into the memories' data and address pins broke the pins' 0.6 ns slew
# limit after routing (r08: 1.94 ns at window bank 0), on detours round the
# macros that no placement estimate shows. Each macro's input pins on a net
# with any other pin more than memory_reach away, its driver or a load
# beyond the macro, get a buffer of their own beside the macro's pin edge,
# so the long wire ends at a cell pin.
set memory_reach 60.0
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad] ||
        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend groups [$net getName] $iterm
  }
  dict for {net_name iterms} $groups {
    set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set far 0
    foreach other [[[lindex $iterms 0] getNet] getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      if {$found && [$other getInst] ne $inst && abs($other_x - $x) + abs($other_y - $y) > $memory_reach * $dbu} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - 14.0 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 14.0 * $dbu}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $net_name] \
      -load_pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name memory_input_$memory_buffers
    incr memory_buffers
  }

  # A memory output may drive 64 fF, so one whose loads lie beyond reach
  # drives them through a buffer at its pin.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set loads {}
    set far 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [sta::find_pin [$other getName]]
        lassign [$other getAvgXY] found other_x other_y
        if {$found && abs($other_x - $x) + abs($other_y - $y) > $memory_reach * $dbu} {
          set far 1
        }
      }
    }
    if {!$far} {
      continue
    }
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - 14.0 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 14.0 * $dbu}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name memory_output_$memory_buffers
    incr memory_buffers
  }
}

# Reset trees
#
# Placement leaves each reset as chains of sg13g2_buf_1 with up to 0.95 ns
# of slew at the slow corner. Those buffers come out, and the sinks are cut
# by location into groups of eight, each driven by a buffer at the member
# nearest the group's centre.
# The buffers are grouped again by four, up to a root buffer beside the
# synchronizer's bypass multiplexer.
proc reset_loads {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lassign [reset_loads [[$inst findITerm X] getNet]] inner_sinks inner_buffers
      lappend sinks {*}$inner_sinks
      lappend buffers $inst {*}$inner_buffers
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis [lsort -index 3 $points]]
  set parts [expr {int(ceil([llength $points] / double($size)))}]
  set cut [expr {int(ceil($parts / 2.0)) * $size}]
  if {$cut >= [llength $sorted]} {
    set cut [expr {[llength $sorted] / 2}]
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_points [lrange $sorted $cut end] $size]]
}

# A group's centre can fall in a macro channel or on a macro, far from any
# logic; the legalizer then puts the buffer where no spare cluster reaches
# (r17: 165.1 um for u_core_reset_sync_tree_1_9). The buffer goes to the
# group member nearest the centre instead, ties broken by name.
proc nearest_point {points x y} {
  set best {}
  set best_distance {}
  foreach point [lsort -index 3 $points] {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [lrange $point 0 1]
      set best_distance $distance
    }
  }
  return $best
}

proc tree_buffer {master name x y loads} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  foreach iterm $loads {
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  return [$inst findITerm A]
}

set reset_buffers_removed 0
set reset_buffers_added 0
foreach driver_name {u_core_reset_sync.u_bypass u_in_reset_sync.u_bypass u_ring_reset_sync.u_bypass} {
  set driver [$block findInst $driver_name]
  set root [[$driver findITerm X] getNet]
  lassign [reset_loads $root] sinks buffers
  if {[llength $sinks] <= 8} {
    continue
  }
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm [$iterm getName]]
    $iterm disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr reset_buffers_removed
  }
  set prefix [lindex [split $driver_name .] 0]_tree
  set level 0
  set size 8
  set master sg13g2_buf_2
  while {[llength $points] > 1} {
    set next {}
    set index 0
    foreach group [split_points $points $size] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
      lassign [nearest_point $group $x $y] x y
      set name ${prefix}_${level}_$index
      set input [tree_buffer $master $name $x $y [lmap point $group {lindex $point 2}]]
      lappend next [list $x $y $input $name]
      incr index
      incr reset_buffers_added
    }
    set points $next
    incr level
    set size 4
    set master [expr {[llength $points] > 4 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  }
  [lindex $points 0 2] connect $root
}
}
estimate_parasitics -placement

set report [open $build/reports/7_2_repair.rpt [expr {$step eq "setup" ? "w" : "a"}]]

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
  note [format "%-12s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f" $label {*}$values]
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

if {$step eq "setup"} {

slacks "after tree"
note "reset trees: $reset_buffers_removed buffers removed, $reset_buffers_added placed"
note "memory input buffers: $memory_buffers, for pins more than $memory_reach um from another pin of their net"

# Design rules on the nets that the tree and the moves changed
repair_design -slew_margin 15 -cap_margin 15
slacks "rules"

# Setup at the slow corner
#
# Both corners are loaded, so setup repair works on the slow one, where
# every setup path is worst.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 10000 -verbose
slacks "setup"

# Setup repair can string dozens of single-fanout buffers along one side
# path and still miss on it. Such chains (three or more in a row) come out,
# and a second pass may size and clone instead of buffering there.
proc chain_buffers {} {
  set chained {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set links 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      incr links
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        incr links
      }
    }
    if {$links == 2} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}

set chained [chain_buffers]
note "buffers inside setup repair chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 10000 -skip_buffering -verbose
  slacks "setup again"
}

# Slow stages near the critical path
for {set round 0} {$round < 3} {incr round} {
  set changed [speed_slow_stages 0.3 0.6]
  note "slow stages round $round: $changed gates within 0.3 ns of the worst with over 0.6 ns of slew"
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 2000 -skip_buffering
}
slacks "slow stages"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
slacks "placed"
close $report
write_db $build/7_2_setup.odb

} else {

# Hold at the fast corner
#
# A margin of 0.03 ns left nothing at sign-off on a block this size. The
# buffer budget keeps hold buffers well under 8% of the cells.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set area_before [cell_area]
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 8 -verbose
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr hold_cells
  }
}
slacks "hold (fast)"
note [format "hold cells: %d, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
slacks "placed (fast)"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_2_repair_rules.rpt
close $report
write_db $build/7_2_repair.odb
}
