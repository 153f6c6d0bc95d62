# Clock tree: the core tree with its four gated groups, memory clock taps,
# the forwarded out_clk, the in_clk domain's shallow tree and the test clock
# delay into the two muxed domains

set stage_input 6_dpl.odb
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set report [open $build/reports/7_cts.rpt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [centre [$iterm getInst]]
  }
  return [list [um $x] [um $y]]
}

proc mean_xy {points} {
  set x [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Objects in name order, each once. An object's handle holds its heap address,
# so an order taken from handles can change between runs of one database.
proc by_name {objects} {
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

# Names from odb carry escapes that get_pins would read as patterns.
proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}

proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value > 1e20} {
    error "no clock arrival at [$iterm getName]"
  }
  return $value
}

proc mean_arrival {iterms} {
  return [expr {[tcl::mathop::+ 0 {*}[lmap iterm $iterms {arrival $iterm}]] / [llength $iterms]}]
}

proc spread {iterms} {
  set values [lmap iterm $iterms {arrival $iterm}]
  return [format "%4d pins, %.3f to %.3f ns, mean %.3f" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ 0 {*}$values] / [llength $values]}]]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dlh|dll)} [$master getName]]}]
}

# Register and memory clock pins below a net, through buffers and clock
# gates. A multiplexer starts another domain, so the walk stops there.
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv|s?lgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Nets of a built tree below a net, through buffers only, with at most seven
# loads, so that one more load keeps the fanout limit. The clock gate's own
# output is left out, since the kit's gate is weak and already drives the
# tree's root buffer.
proc tap_candidates {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$loads < 8 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend found [list $net [arrival $driver] [pin_xy $driver]]
    }
  }
  return $found
}

# A point moved into the core and out of any macro, just past its nearest
# edge
proc outside_macros {point} {
  set core [$::block getCoreArea]
  set x [expr {min(max([lindex $point 0], [um [$core xMin]] + 5), [um [$core xMax]] - 5)}]
  set y [expr {min(max([lindex $point 1], [um [$core yMin]] + 5), [um [$core yMax]] - 5)}]
  set point [list $x $y]
  foreach inst $::macros {
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 5}] $y] [list [expr {$x1 + 5}] $y] \
        [list $x [expr {$y0 - 5}]] [list $x [expr {$y1 + 5}]]]
      set point [lindex [lsort -real -index 0 [lmap move $moves {list [distance $move $point] $move}]] 0 1]
      lassign $point x y
    }
  }
  return [list $x $y]
}

# A new buffer at a point that takes the loads off a net onto its own output.
# The net's name differs from the buffer's, since a SPEF reader takes
# NAME:N for pin N of instance NAME.
proc add_buffer {master name net loads point} {
  lassign [outside_macros $point] x y
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

# A line of buffers from a net to one load pin, one every pitch. The first
# sits at the source, so the source net only sees one short stub, and the
# line is built from the load end back toward it.
proc buffer_line {master name net source load pitch} {
  set end [pin_xy $load]
  set stages [expr {max(1, int(ceil([distance $source $end] / $pitch)))}]
  for {set i [expr {$stages - 1}]} {$i >= 0} {incr i -1} {
    set fraction [expr {double($i) / $stages}]
    set point [list [expr {[lindex $source 0] + $fraction * ([lindex $end 0] - [lindex $source 0])}] \
      [expr {[lindex $source 1] + $fraction * ([lindex $end 1] - [lindex $source 1])}]]
    set buffer [add_buffer $master ${name}_$i $net [list $load] $point]
    set load [$buffer findITerm A]
  }
  return $stages
}

# Points cut in halves along their longer side until each part holds at
# most size of them. Each point is {x y payload}.
proc cluster {points size} {
  set parts [expr {int(ceil([llength $points] / double($size)))}]
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set cut [expr {[llength $points] * ($parts / 2) / $parts}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $size] [cluster [lrange $sorted $cut end] $size]]
}

# Clock objects
#
# The core_clk pad's output net is the root. The kit clock gates on it start
# the four groups, whose gated nets also carry the memories' clock pins and
# the test inputs (A1) of the in_clk and ring_clk multiplexers. out_clk's pad
# takes the root net as it is.
proc pad_of_port {name} {
  foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $name"
}

set root_net [[[pad_of_port core_clk] findITerm p2c] getNet]
set out_clk_pin [[pad_of_port out_clk] findITerm c2p]
if {[$out_clk_pin getNet] ne $root_net} {
  error "out_clk's pad is not on the core_clk pad's net"
}
set in_clk_pad_net [[[pad_of_port in_clk] findITerm p2c] getNet]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set gates {}
set root_flops {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } elseif {[is_register_clock $iterm]} {
    lappend root_flops [$iterm getInst]
  }
}
if {[llength $gates] != 4} {
  error "found [llength $gates] clock gates on the root net"
}

set memory_pins {}
set test_muxes {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  dict set group_net $gate $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend memory_pins [list $iterm $gate]
    } elseif {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      lappend test_muxes [list $inst $gate]
    }
  }
}
set in_mux ""
foreach item $test_muxes {
  if {[[[lindex $item 0] findITerm A0] getNet] eq $in_clk_pad_net} {
    set in_mux [lindex $item 0]
  }
}
if {$in_mux eq "" || [llength $test_muxes] != 2} {
  error "expected the in_clk and ring_clk multiplexers on group clocks, found [llength $test_muxes]"
}
set in_mux_net [[$in_mux findITerm X] getNet]
note "root net [$root_net getName]: [llength $gates] group gates, [llength $root_flops] ungated flops"
note "memory clock pins [llength $memory_pins], test clock multiplexers [llength $test_muxes]"

# Group gates at the clock centre
#
# Each group's tree starts at its gate, so the four gates and the ungated
# flops go to the mean of the four groups' sink centroids. The root then
# runs one trunk from the pad, and the four trees start together.
set centroids {}
foreach gate $gates {
  set sinks [sinks_below [dict get $group_net $gate]]
  set centroid [mean_xy [lmap iterm $sinks {pin_xy $iterm}]]
  note [format "group of %s: %d sinks about (%.0f %.0f)" [plain [$gate getName]] [llength $sinks] {*}$centroid]
  lappend centroids $centroid
}
lassign [outside_macros [mean_xy $centroids]] centre_x centre_y
note [format "clock centre (%.0f %.0f)" $centre_x $centre_y]
foreach inst [concat $gates $root_flops] {
  $inst setDoNotTouch 0
  $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Each gate drives its tree through a strong buffer beside it, because the
# kit's gate is weak and the tree builder puts the root buffer at the centre
# of the group's sinks, far from the gate.
foreach gate $gates {
  set loads {}
  foreach iterm [[dict get $group_net $gate] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name [string map {. _ [ {} ] {}} [plain [$gate getName]]]_buffer
  add_buffer sg13g2_buf_16 $name [dict get $group_net $gate] $loads [centre $gate]
}

# Pins kept off the tree builder
#
# The tree builder puts memories on a macro tree of their own and clocks
# them far ahead of their registers, and it would drive out_clk's pad and
# the test multiplexers from inside a tree. They are taken off here and
# joined again once the trees stand.
set out_clk_pad [$out_clk_pin getInst]
$out_clk_pad setDoNotTouch 0
$out_clk_pin disconnect
foreach item $memory_pins {
  [lindex $item 0] disconnect
}
foreach item $test_muxes {
  set mux [lindex $item 0]
  $mux setDoNotTouch 0
  [$mux findITerm A1] disconnect
}

# Root drive
#
# The pad's own output is weak and the clock centre lies a millimetre away,
# so a strong buffer right at the pad takes the whole core tree. out_clk's
# line starts beside it on the pad's net.
set pad_net $root_net
set root_loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
set root_buffer [add_buffer sg13g2_buf_16 core_clock_root $pad_net $root_loads \
  [pin_xy [[pad_of_port core_clk] findITerm p2c]]]
set root_net [[$root_buffer findITerm X] getNet]

# in_clk domain tree
#
# in_ready leaves about 0.4 ns for the in_clk tree after the multiplexer,
# so the registers on the link's port paths hang one buffer below it, at
# most eight flops to a buffer. The other flops hang two levels below, one
# level more than the port registers, so that those stay near the domain's
# mean. Every buffer on the multiplexer sits beside it, which keeps the
# port registers' clock early enough for in_ready. The data registers spread
# along the west pads, so their buffers are the strongest ones, to keep
# their clock edges sharp at the far end.
proc port_registers {ports} {
  set flops {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat -trace_arcs enabled] {
    if {![get_property $pin is_port] && [get_property $pin name] eq "D"} {
      lappend flops [[sta::sta_to_db_pin $pin] getInst]
    }
  }
  return [by_name $flops]
}

# The in_ready flop and the other flop that in_valid reaches share one
# lightly loaded buffer, and the data registers take two more. With the
# five branches below that is all eight loads the multiplexer may drive.
set data_flops [port_registers {in_data[*]}]
set ready_flops {}
foreach pin [get_fanin -to [get_ports in_ready] -startpoints_only -flat -trace_arcs enabled] {
  if {![get_property $pin is_port]} {
    lappend ready_flops [[sta::sta_to_db_pin $pin] getInst]
  }
}
set ready_flops [by_name [concat $ready_flops [port_registers in_valid]]]
set data_points {}
set ready_points {}
set other_points {}
foreach iterm [$in_mux_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {![is_register_clock $iterm]} {
    error "[$iterm getName] on the in_clk domain's clock is no register"
  }
  set point [concat [pin_xy $iterm] [list $iterm]]
  if {[lsearch -exact $ready_flops [$iterm getInst]] >= 0} {
    lappend ready_points $point
  } elseif {[lsearch -exact $data_flops [$iterm getInst]] >= 0} {
    lappend data_points $point
  } else {
    lappend other_points $point
  }
}
set register_points [concat $ready_points $data_points]

# Pad, multiplexer, one buffer, clock-to-output and the 10 pF pad take
# nearly all of in_ready's budget, so the multiplexer moves to the in_clk
# pad, and the in_ready flop with the other flop on its buffer to the
# in_ready pad.
$in_mux setLocation {*}[lmap value [outside_macros [pin_xy [[pad_of_port in_clk] findITerm p2c]]] {
  expr {round($value * $dbu)}
}]
foreach flop $ready_flops {
  $flop setLocation {*}[lmap value [outside_macros [pin_xy [[pad_of_port in_ready] findITerm c2p]]] {
    expr {round($value * $dbu)}
  }]
}

set mux_xy [centre $in_mux]
set in_tree_nets [list [$in_mux_net getName]]
set index 0
foreach part [concat [list $ready_points] [cluster $data_points 8]] {
  set master [expr {$index == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  add_buffer $master in_clock_register_$index $in_mux_net [lmap point $part {lindex $point 2}] $mux_xy
  lappend in_tree_nets in_clock_register_${index}_net
  incr index
}
set register_buffers $index

set leaves {}
set index 0
foreach part [cluster $other_points 8] {
  set buffer [add_buffer sg13g2_buf_8 in_clock_leaf_$index $in_mux_net \
    [lmap point $part {lindex $point 2}] [mean_xy $part]]
  lappend leaves [concat [centre $buffer] [list [$buffer findITerm A]]]
  lappend in_tree_nets in_clock_leaf_${index}_net
  incr index
}
set branches [expr {int(ceil([llength $leaves] / 8.0))}]
if {$branches + $register_buffers > 8} {
  error "the in_clk domain needs $branches branches beside $register_buffers register buffers"
}
set index 0
foreach part [cluster $leaves [expr {int(ceil([llength $leaves] / double($branches)))}]] {
  add_buffer sg13g2_buf_8 in_clock_branch_$index $in_mux_net [lmap point $part {lindex $point 2}] $mux_xy
  lappend in_tree_nets in_clock_branch_${index}_net
  incr index
}
if {[llength [$in_mux_net getITerms]] > 9} {
  error "the in_clk multiplexer drives [expr {[llength [$in_mux_net getITerms]] - 1}] buffers"
}
note "in_clk domain: [llength $register_points] port flops on $register_buffers buffers,\
 [llength $other_points] flops on [llength $leaves] leaves under $index branches"
set_cts_config -skip_nets $in_tree_nets
detailed_placement

# Tree
#
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most eight sinks. Wires take no non-default rule, since timing
# repair on such trees stopped with ODB-0445.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
report_cts
detailed_placement

# Forwarded out_clk
#
# out_clk's pad takes the core_clk pad's output through a short line of
# strong buffers, so its long wire loads neither the pad nor the trunk.
set root_xy [pin_xy [[pad_of_port core_clk] findITerm p2c]]
set stages [buffer_line sg13g2_buf_16 out_clk_line $pad_net $root_xy $out_clk_pin 400.0]
$out_clk_pad setDoNotTouch 1
note "out_clk: $stages line buffers from the core_clk pad"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf slew
#
# Sign-off holds every clock pin to 150 ps at the typical corner, which the
# builder's leaves missed by 10 ps on long branches (r08). This session has
# the slow corner alone, and on placement parasitics the slow slew ran about
# 1.27 times the routed typical one there, so leaves whose pins pass
# leaf_slew_target here get the next stronger buffer.
set leaf_slew_target 0.16
set leaf_strength {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach iterm [concat [sinks_below $pad_net] [sinks_below $in_mux_net]] {
    if {[get_property [sta_pin $iterm] slew_max] > $leaf_slew_target} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  set swapped 0
  foreach inst [by_name $drivers] {
    set index [lsearch -exact $leaf_strength [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $leaf_strength] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_strength [expr {$index + 1}]]]
      incr swapped
    }
  }
  incr leaf_swaps $swapped
  if {$swapped == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
note "leaf slew: $leaf_swaps buffers swapped for stronger ones, target [format %.3f $leaf_slew_target] ns"

# Group balance
#
# The tree builder balances each group's tree on its own, and their means
# still differ by a quarter nanosecond or so, which functional paths between
# groups would pay for in hold buffers. Delay cells in front of the early
# groups' gates bring each mean within balance_tolerance of the latest.
proc flop_mean {gate} {
  set flops {}
  foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  return [mean_arrival $flops]
}

set balance_tolerance 0.05
set balance_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_2 0.1}
set balance_index 0
for {set round 0} {$round < 6} {incr round} {
  set means [lmap gate $gates {flop_mean $gate}]
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  foreach gate $gates mean $means {
    set gap [expr {$latest - $mean}]
    if {$gap <= $balance_tolerance} {
      continue
    }
    foreach {cell delay} $balance_cells {
      if {$delay <= $gap - $balance_tolerance / 2 || $cell eq "sg13g2_buf_2"} {
        break
      }
    }
    set clock [$gate findITerm CLK]
    add_buffer $cell group_balance_$balance_index [$clock getNet] [list $clock] [centre $gate]
    incr balance_index
    incr added
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
note "group balance: $balance_index cells, group means [join [lmap gate $gates {format %.3f [flop_mean $gate]}] {, }] ns"

# Output link lag
#
# out_clk leaves ahead of the core tree, and out_ready arrives 4.5 ns after
# it, so the pad register's load select has only about a nanosecond after
# the input pad. The output link's registers are therefore clocked as late
# as the 3.5 ns insertion limit allows, at lag_target. That figure is read
# on placement parasitics, which put the tree's arrivals about 10% later
# than the routed wires do with the late derate (3.85 ns here gave 3.64 ns
# at sign-off in r08), so 3.45 ns here should land near 3.26 ns. Their
# out_data paths have two nanoseconds to spare, and the paths from them
# back into the compressor more.
#
# They leave their leaves in clusters of eight within their group. Each
# cluster is fed from a net of its group's tree that is early enough, over
# a buffer at the tap, delay cells and a buffer at the registers, and delay
# cells go in one per cluster and round until each cluster's mean arrives.
set lag_target 3.45
set lag_tolerance 0.03
set lag_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.3 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_2 0.1}
set lag_pins {}
foreach inst [$block getInsts] {
  if {[string match u_out_link.* [plain [$inst getName]]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend lag_pins [$inst findITerm CLK]
  }
}
set lag_index 0
set lag_clusters {}
foreach gate $gates {
  set tree_root [dict get $group_net $gate]
  set members {}
  foreach iterm [sinks_below $tree_root] {
    if {[lsearch -exact $lag_pins $iterm] >= 0} {
      lappend members [concat [pin_xy $iterm] [list $iterm]]
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set candidates [tap_candidates $tree_root]
  foreach part [cluster $members 8] {
    set pins [lmap point $part {lindex $point 2}]
    set pins_xy [mean_xy $part]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net driver_arrival xy
      if {$driver_arrival > $lag_target - 0.6} {
        continue
      }
      set cost [distance $xy $pins_xy]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $candidate $cost]
      }
    }
    if {$best eq ""} {
      error "no tree net of [plain [$gate getName]] is early enough for the output link's registers"
    }
    set candidates [lsearch -all -inline -not -exact $candidates [lindex $best 0]]
    lassign [lindex $best 0] tap driver_arrival tap_xy
    set near [add_buffer sg13g2_buf_8 output_lag_$lag_index $tap $pins $tap_xy]
    incr lag_index
    set driver [add_buffer sg13g2_buf_8 output_lag_$lag_index [[$near findITerm X] getNet] $pins $pins_xy]
    incr lag_index
    lappend lag_clusters [list $pins [$driver findITerm A] $pins_xy]
  }
}
estimate_parasitics -placement
for {set round 0} {$round < 10} {incr round} {
  set added 0
  set next {}
  foreach item $lag_clusters {
    lassign $item pins input xy
    set gap [expr {$lag_target - [mean_arrival $pins]}]
    if {$gap > $lag_tolerance} {
      foreach {cell delay} $lag_cells {
        if {$delay <= $gap - $lag_tolerance / 2 || $cell eq "sg13g2_buf_2"} {
          break
        }
      }
      set delay_cell [add_buffer $cell output_lag_$lag_index [$input getNet] [list $input] $xy]
      set input [$delay_cell findITerm A]
      incr lag_index
      incr added
    }
    lappend next [list $pins $input $xy]
  }
  set lag_clusters $next
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
note [format "output link lag: %d cells for %d clusters, registers %s, target %.3f ns" $lag_index \
  [llength $lag_clusters] [spread $lag_pins] $lag_target]

# Group means, and the tree nets that could feed one more load
foreach gate $gates {
  set flops {}
  foreach iterm [sinks_below [dict get $group_net $gate]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  dict set group_flops $gate $flops
  dict set group_mean $gate [mean_arrival $flops]
  dict set tree_candidates $gate [tap_candidates [dict get $group_net $gate]]
  note [format "group of %s: gate output %.3f ns, flops %s" [plain [$gate getName]] \
    [arrival [$gate findITerm GCLK]] [spread $flops]]
}

# Memory clock taps
#
# A memory is clocked up to 0.5 ns ahead of its group's flops, which its
# read paths need and its address paths afford. Each memory gets its own
# buffer at its clock pins, fed from the nearest tree net that brings the
# clock there about memory_lead ahead of the group's mean. The estimate
# counts the buffer and its wire.
set memory_lead 0.25
set tap_buffer_delay 0.24
set wire_delay_per_um 0.0002
set tap_index 0
foreach memory [by_name [lmap item $memory_pins {[lindex $item 0] getInst}]] {
  set pins {}
  foreach item $memory_pins {
    if {[[lindex $item 0] getInst] eq $memory} {
      lappend pins [lindex $item 0]
      set gate [lindex $item 1]
    }
  }
  set pins_xy [mean_xy [lmap pin $pins {pin_xy $pin}]]
  set target [expr {[dict get $group_mean $gate] - $memory_lead}]
  set best ""
  foreach candidate [dict get $tree_candidates $gate] {
    lassign $candidate net driver_arrival xy
    set estimate [expr {$driver_arrival + $tap_buffer_delay + $wire_delay_per_um * [distance $xy $pins_xy]}]
    set cost [expr {abs($estimate - $target) + 0.0002 * [distance $xy $pins_xy]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $estimate $xy]
    }
  }
  lassign $best tap cost estimate tap_xy

  # One buffer sits at the tap's driver, so the tree net only gains a short
  # stub, and a second at the pins, so the memory's clock keeps a sharp edge
  # after the long wire.
  set near [add_buffer sg13g2_buf_8 memory_clock_${tap_index}_tap $tap $pins $tap_xy]
  add_buffer sg13g2_buf_8 memory_clock_$tap_index [[$near findITerm X] getNet] $pins $pins_xy
  incr tap_index
  note [format "memory %s: tap %s, estimate %.3f ns for %.3f" [plain [$memory getName]] [$tap getName] $estimate $target]
}

# Test clock into the muxed domains
#
# In test mode the in_clk and ring_clk domains run on their group's gated
# clock through their multiplexer and their own tree, and their flops must
# see it when the group's flops do. The multiplexer's test input is fed
# from the group tree's net that can still bring the clock in time over a
# buffer line, and delay cells at the multiplexer make up the rest. Where
# no net is early enough, the earliest one is taken, since a domain that is
# late costs only a few hold buffers on the paths into it.
estimate_parasitics -placement
set line_pitch 350.0
set line_stage_delay 0.15
set delay_cell sg13g2_dlygate4sd1_1
set delay_cell_delay 0.2
foreach item $test_muxes {
  lassign $item mux gate
  set test_input [$mux findITerm A1]
  set mux_xy [centre $mux]
  set domain [sinks_below [[$mux findITerm X] getNet]]
  set through [expr {[mean_arrival $domain] - [arrival [$mux findITerm A0]]}]
  set needed [expr {[dict get $group_mean $gate] - $through}]

  set best ""
  set earliest ""
  foreach candidate [dict get $tree_candidates $gate] {
    lassign $candidate net driver_arrival xy
    set stages [expr {max(1, int(ceil([distance $xy $mux_xy] / $line_pitch)))}]
    set estimate [expr {$driver_arrival + $stages * $line_stage_delay}]
    if {$estimate <= $needed && ($best eq "" || $estimate > [lindex $best 1])} {
      set best [list $net $estimate $xy]
    }
    if {$earliest eq "" || $estimate < [lindex $earliest 1]} {
      set earliest [list $net $estimate $xy]
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign $best tap estimate tap_xy
  set name [string map {. _} [plain [$mux getName]]]
  set stages [buffer_line sg13g2_buf_16 ${name}_test_line $tap $tap_xy $test_input $line_pitch]
  estimate_parasitics -placement

  set delay_cells 0
  while {$needed - [arrival $test_input] > $delay_cell_delay / 2 && $delay_cells < 12} {
    add_buffer $delay_cell ${name}_test_delay_$delay_cells [$test_input getNet] [list $test_input] $mux_xy
    incr delay_cells
    estimate_parasitics -placement
  }
  note [format "test input of %s: %.3f ns through the multiplexer and its tree, needs %.3f ns,\
 %d line buffers and %d delay cells from %s give %.3f" [plain [$mux getName]] $through $needed \
    $stages $delay_cells [$tap getName] [arrival $test_input]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The test clock's arrival in each muxed domain is the functional tree's
# delay behind the multiplexer added to the test input's arrival, read
# while the functional SDC still holds test_mode at 0.
foreach item $test_muxes {
  lassign $item mux gate
  set domain [sinks_below [[$mux findITerm X] getNet]]
  set through [expr {[mean_arrival $domain] - [arrival [$mux findITerm A0]]}]
  set flops {}
  foreach iterm [sinks_below [dict get $group_net $gate]] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  note [format "domain of %s: %s, test clock at its flops %.3f ns against its group's %.3f" \
    [plain [$mux getName]] [spread $domain] [expr {[arrival [$mux findITerm A1]] + $through}] \
    [mean_arrival $flops]]
}

# Port budgets follow the tree, and the flow SDC adds the test modes' paths
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report
#
# Arrivals are the late ones at the slow corner with the late derate, from
# the clock's own pad: core_clk for the core tree and the memories, in_clk
# and ring_clk for their domains.
set core_sinks [sinks_below $pad_net]
note "core flops and memories: [spread $core_sinks]"
foreach gate $gates {
  note "group of [plain [$gate getName]]: [spread [dict get $group_flops $gate]]"
}
foreach memory [by_name [lmap item $memory_pins {[lindex $item 0] getInst}]] {
  set pins {}
  foreach item $memory_pins {
    if {[[lindex $item 0] getInst] eq $memory} {
      lappend pins [lindex $item 0]
      set gate [lindex $item 1]
    }
  }
  note [format "memory %s: %.3f ns, %+.3f ns from its group's mean" [plain [$memory getName]] \
    [mean_arrival $pins] [expr {[mean_arrival $pins] - [dict get $group_mean $gate]}]]
}
note "in_clk port registers: [spread [lmap point $register_points {lindex $point 2}]]"
note [format "out_clk pad input: %.3f ns, slew %.3f ns" [arrival $out_clk_pin] \
  [get_property [sta_pin $out_clk_pin] slew_max]]

set slowest 0.0
foreach iterm [concat $core_sinks [sinks_below $in_mux_net]] {
  set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
}
note [format "largest clock pin slew: %.3f ns" $slowest]
report_clock_skew -setup -digits 3 > $build/reports/7_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $build/reports/7_cts_skew.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
close $report

write_db $build/7_1_cts.odb
