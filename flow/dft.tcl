# DFT: shift groups by location, eight scan chains and their lockup latches

set stage_input 5_spares.odb
source [file join [file dirname [info script]] open.tcl]

set report [open $build/reports/5_dft.rpt w]
set db [ord::get_db]

proc note {text} {
  puts $text
  puts $::report $text
}

# Kit cells from the RTL are do-not-touch since the floorplan, and odb
# refuses to rewire them, so the flag is lifted around each change.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend kept $old [$old isDoNotTouch]
  }
  foreach {object flag} $kept {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc output_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[plain_name $inst]_[string tolower $pin]"]
    connect_pin $inst $pin $net
  }
  return $net
}

proc plain_name {inst} {
  return [string map {\\ {} . _ \[ _ \] {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Test clocking and scan ports
#
# Names are matched without odb's escapes.
set gates {}
set scan_muxes {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_test_clock_ctrl\.g_group\[(\d)\]\.u_gate\.u_icg$} $name -> group]} {
    dict set gates $group $inst
  } elseif {[regexp {^u_out_link\.g_scan_out\[(\d)\]\.u_scan_mux$} $name -> chain]} {
    dict set scan_muxes $chain $inst
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $inst
  }
  dict set named $name $inst
}
if {[dict size $gates] != 4 || [dict size $scan_muxes] != 8} {
  error "found [dict size $gates] group clock gates and [dict size $scan_muxes] scan-out multiplexers"
}

set root_net [pin_net [dict get $gates 0] CLK]
for {set g 0} {$g < 4} {incr g} {
  set gate [dict get $gates $g]
  if {[pin_net $gate CLK] ne $root_net} {
    error "the group $g clock gate is not on the test clock root"
  }
  dict set group_nets $g [pin_net $gate GCLK]
}
set in_clk_net [pin_net [dict get $named u_test_clock_ctrl.u_in_clk_mux.u_mux] X]
set ring_clk_net [pin_net [dict get $named u_test_clock_ctrl.u_ring_clk_mux.u_mux] X]
set scan_en_net [pin_net [dict get $named u_pad_scan_en] p2c]
set test_mode_net [pin_net [dict get $named u_pad_test_mode] p2c]

# Sort the scan flops by clock
#
# Core flops sit on a group's gated clock, the two foreign domains behind
# their test muxes, and the stagger counter on the ungated root.
set core {}
set in_domain {}
set ring_domain {}
set stagger {}
foreach inst $scan_flops {
  foreach pin {SCD SCE} {
    if {[pin_net $inst $pin] ne "NULL"} {
      error "[$inst getName] already has $pin connected"
    }
  }
  set net [pin_net $inst CLK]
  if {$net eq $in_clk_net} {
    lappend in_domain $inst
  } elseif {$net eq $ring_clk_net} {
    lappend ring_domain $inst
  } elseif {$net eq $root_net} {
    lappend stagger $inst
  } elseif {[lsearch -exact [dict values $group_nets] $net] >= 0} {
    lappend core $inst
  } else {
    error "[$inst getName] is clocked by [$net getName], which is no test clock"
  }
}
note "scan flops: [llength $scan_flops] (core [llength $core], in_clk [llength $in_domain],\
 ring_clk [llength $ring_domain], stagger counter [llength $stagger])"

# Stagger counter back to plain flops
#
# The counter must count in shift, so its flops take no part in the chains.
foreach inst $stagger {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *stagger* $name]} {
    error "$name runs on the ungated test clock but is no stagger counter flop"
  }
  set plain [string map {sg13g2_sdf sg13g2_df} [[$inst getMaster] getName]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set odb_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $plain] $odb_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  note "stagger flop $name: $plain"
}

# Synchronizer pairs
#
# A first stage and its second stage stay together in one group and follow
# each other in the chain, so a first stage never ends a chain and its
# output reaches nothing but the second stage.
# The second stage is found by its D pin, since synthesis names it after the
# synchronizer's output.
proc make_units {flops} {
  set members {}
  foreach inst $flops {
    dict set members $inst 1
  }
  set partner {}
  set second {}
  foreach inst $flops {
    if {![regexp {\.stage1(\$.*)?$} [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set net [pin_net $inst Q]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $members $other]} {
        dict set partner $inst $other
        dict set second $other 1
      }
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $second $inst]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $partner $inst]} {
      lappend unit [dict get $partner $inst]
    }
    lappend units [list {*}[centre $inst] $unit]
  }
  return $units
}

proc weight {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

# Cut units sorted by one coordinate where the first part comes nearest to
# the target count. Returns the two parts and the coordinate of the cut.
proc split_units {units index target} {
  set sorted [lsort -real -index $index $units]
  set count 0
  set cut 0
  set best ""
  for {set i 0} {$i <= [llength $sorted]} {incr i} {
    set miss [expr {abs($count - $target)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set cut $i
    }
    if {$i < [llength $sorted]} {
      incr count [llength [lindex $sorted $i 2]]
    }
  }
  set first [lrange $sorted 0 [expr {$cut - 1}]]
  set rest [lrange $sorted $cut end]
  if {[llength $first] == 0 || [llength $rest] == 0} {
    error "cannot cut [llength $units] units at a count of $target"
  }
  set coordinate [expr {([lindex $first end $index] + [lindex $rest 0 $index]) / 2.0}]
  return [list $first $rest $coordinate]
}

# Shift groups
#
# The four groups hold equal numbers of flops, counting the in_clk domain in
# group 0 and the ring_clk domain in group 3. The core is cut at a balanced
# x coordinate, then each half at a balanced y: group 0 south-west, group 3
# north-west (the input and ring pads are on the west and north-west),
# group 1 south-east and group 2 north-east.
set core_units [make_units $core]
set total [expr {[llength $core] + [llength $in_domain] + [llength $ring_domain]}]
for {set g 0} {$g < 4} {incr g} {
  dict set targets $g [expr {$total / 4 + ($g < $total % 4 ? 1 : 0)}]
}
set core_targets [dict create \
  0 [expr {[dict get $targets 0] - [llength $in_domain]}] \
  1 [dict get $targets 1] \
  2 [dict get $targets 2] \
  3 [expr {[dict get $targets 3] - [llength $ring_domain]}]]

lassign [split_units $core_units 0 [expr {[dict get $core_targets 0] + [dict get $core_targets 3]}]] \
  west east split_x
lassign [split_units $west 1 [dict get $core_targets 0]] group_units(0) group_units(3) split_west_y
lassign [split_units $east 1 [dict get $core_targets 1]] group_units(1) group_units(2) split_east_y
note [format "group cuts: x %.1f um, west y %.1f um, east y %.1f um" $split_x $split_west_y $split_east_y]

proc region_group {x y} {
  if {$x < $::split_x} {
    return [expr {$y < $::split_west_y ? 0 : 3}]
  }
  return [expr {$y < $::split_east_y ? 1 : 2}]
}

# Rewire each core flop's clock to its group's gate.
set moved 0
for {set g 0} {$g < 4} {incr g} {
  set net [dict get $group_nets $g]
  foreach unit $group_units($g) {
    foreach inst [lindex $unit 2] {
      if {[pin_net $inst CLK] ne $net} {
        connect_pin $inst CLK $net
        incr moved
      }
    }
  }
}
note "core flops moved to another group: $moved"

# Synthesis named each gated clock after a unit that it no longer serves.
for {set g 0} {$g < 4} {incr g} {
  if {![[dict get $group_nets $g] rename shift_group_clk_$g]} {
    error "cannot rename the group $g clock net"
  }
}

# Memories follow the location too. They are disabled in shift, and on the
# tree of the flops around them their clock arrives with that of the
# registers that read their outputs and drive their addresses.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre $inst] x y
  set g [region_group $x $y]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact [dict values $group_nets] $net] >= 0} {
      connect_pin $inst [[$iterm getMTerm] getName] [dict get $group_nets $g]
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  note [format "memory %-56s group %d (%s)" [string map {\\ {}} [$inst getName]] $g [join $pins " "]]
}

# Scan chain order
#
# Each chain's flops are ordered in a serpentine over columns, west to east,
# which keeps hops short and ends the chain toward the output link. With n
# flops in a w by h box, c columns cost about c h of vertical wire and n w / 3c
# of zigzag, so c is taken near sqrt(n w / 3h). The first column runs north
# or south, whichever ends the chain nearer its scan-out multiplexer.
proc serpentine {units end_x end_y} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set columns [expr {max(1, round(sqrt([llength $units] * $width / (3.0 * $height))))}]
  set best {}
  foreach flip {0 1} {
    set keyed {}
    foreach unit $units {
      lassign $unit x y
      set column [expr {min($columns - 1, int(($x - $x0) / $width * $columns))}]
      set key [expr {($column + $flip) % 2 ? -$y : $y}]
      lappend keyed [list $column $key $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
    lassign [lindex $order end] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $order
    }
  }
  return $chosen
}

# Chains 2g and 2g+1 belong to group g and take its south and north part,
# so both end on the group's east side. The in_clk and ring_clk flops lead
# chains 0 and 6, next to their scan-in pads, and the south part is cut so
# that both chains of a group come out even.
set fixed_units [dict create 0 [make_units $in_domain] 6 [make_units $ring_domain]]
for {set g 0} {$g < 4} {incr g} {
  set south_chain [expr {2 * $g}]
  set north_chain [expr {2 * $g + 1}]
  set lead {}
  if {[dict exists $fixed_units $south_chain]} {
    lassign [centre [dict get $scan_muxes $south_chain]] x y
    set lead [serpentine [dict get $fixed_units $south_chain] $x $y]
  }
  set group_total [expr {[weight $lead] + [weight $group_units($g)]}]
  set south_length [expr {($group_total + 1) / 2}]
  lassign [split_units $group_units($g) 1 [expr {$south_length - [weight $lead]}]] south north
  foreach k [list $south_chain $north_chain] part [list $south $north] {
    lassign [centre [dict get $scan_muxes $k]] x y
    set chains($k) {}
    foreach unit [concat [expr {$k == $south_chain ? $lead : {}}] [serpentine $part $x $y]] {
      lappend chains($k) {*}[lindex $unit 2]
    }
  }
}
for {set k 0} {$k < 8} {incr k} {
  set last [string map {\\ {}} [[lindex $chains($k) end] getName]]
  if {[regexp {\.stage1(\$.*)?$} $last]} {
    error "chain $k would end on the synchronizer stage $last"
  }
}

# Stitching
#
# A chain starts at its in_data pad's test-mode hold branch and ends on the
# test input of its scan-out multiplexer, which the RTL ties low. The hold
# branch gives the first flop the delay that the test clock's budget needs.
# A lockup latch, open while
# the launching clock is low, goes wherever the chain passes from one clock
# tree to another, so the next flop takes the old bit whichever tree is late.
set lockups 0
set scan_enable_net [odb::dbNet_create $block scan_enable]
for {set k 0} {$k < 8} {incr k} {
  set hold_mux [dict get $named "g_in_data_hold\[$k\].u_hold.u_mux"]
  if {[pin_net $hold_mux A0] ne [pin_net [dict get $named u_pad_in_data_$k] p2c]} {
    error "the hold branch of in_data\[$k\] does not start at its pad"
  }
  set previous_net [pin_net $hold_mux X]
  set previous ""
  foreach inst $chains($k) {
    set clock [pin_net $inst CLK]
    if {$previous ne "" && [pin_net $previous CLK] ne $clock} {
      if {[$block findInst u_scan_lockup_$k] ne "NULL"} {
        error "chain $k changes clock tree twice"
      }
      lassign [centre $previous] x y
      set latch [new_cell sg13g2_dllrq_1 u_scan_lockup_$k $x $y]
      set tie [new_cell sg13g2_tiehi u_scan_lockup_${k}_tie $x $y]
      set high_net [odb::dbNet_create $block scan_lockup_${k}_high]
      connect_pin $tie L_HI $high_net
      connect_pin $latch RESET_B $high_net
      connect_pin $latch GATE_N [pin_net $previous CLK]
      connect_pin $latch D $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${k}_q]
      connect_pin $latch Q $previous_net
      incr lockups
      note [format "lockup latch u_scan_lockup_%d: chain %d after %s" $k $k \
        [string map {\\ {}} [$previous getName]]]
    }
    connect_pin $inst SCD $previous_net
    set previous $inst
    set previous_net [output_net $inst Q]
  }

  set mux [dict get $scan_muxes $k]
  set tie_net [pin_net $mux A1]
  if {$tie_net ne "NULL"} {
    set others 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getInst] eq $mux} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    connect_pin $mux A1 $previous_net
    if {$others == 0} {
      foreach tie $ties {
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
      }
      $tie_net setDoNotTouch 0
      odb::dbNet_destroy $tie_net
    }
  } else {
    connect_pin $mux A1 $previous_net
  }
}

# Scan enable
#
# The chains shift only with test_mode and scan_en both high, so scan_en
# stays ignored in func as the interface states. The gate sits by the
# scan_en pad.
lassign [centre [dict get $named u_pad_scan_en]] x y
set core_box [$block getCoreArea]
set x [expr {min(max($x, [$core_box xMin] / $dbu), [$core_box xMax] / $dbu - 5.0)}]
set y [expr {min(max($y, [$core_box yMin] / $dbu), [$core_box yMax] / $dbu - 5.0)}]
set enable [new_cell sg13g2_and2_1 u_scan_enable $x $y]
connect_pin $enable A $test_mode_net
connect_pin $enable B $scan_en_net
connect_pin $enable X $scan_enable_net

# Scan enable tree
#
# The flow SDC holds test_mode and scan_en by case analysis, so repair sees
# a constant on this net and leaves it alone. The tree is therefore built
# here: the flops in chain order, eight to a buffer, level by level, with
# each buffer at the centre of what it drives.
set fanout 8
set loads {}
for {set k 0} {$k < 8} {incr k} {
  foreach inst $chains($k) {
    lappend loads [list $inst SCE]
  }
}
set level 1
set tree_buffers 0
while {[llength $loads] > $fanout} {
  set next {}
  for {set i 0} {$i < [llength $loads]} {incr i $fanout} {
    set group [lrange $loads $i [expr {$i + $fanout - 1}]]
    set xs {}
    set ys {}
    foreach load $group {
      lassign [centre [lindex $load 0]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}]
    set y [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
    set name scan_enable_${level}_[expr {$i / $fanout}]
    set buffer [new_cell sg13g2_buf_4 u_$name $x $y]
    set net [odb::dbNet_create $block $name]
    connect_pin $buffer X $net
    foreach load $group {
      connect_pin {*}$load $net
    }
    lappend next [list $buffer A]
    incr tree_buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  connect_pin {*}$load $scan_enable_net
}
note "scan enable tree: $tree_buffers buffers in [expr {$level - 1}] levels"

global_connect

# Report
for {set g 0} {$g < 4} {incr g} {
  set count [weight $group_units($g)]
  if {$g == 0} {
    incr count [llength $in_domain]
  } elseif {$g == 3} {
    incr count [llength $ring_domain]
  }
  note [format "group %d: %5d flops, %5.1f%% of %d" $g $count [expr {100.0 * $count / $total}] $total]
}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set wire 0.0
  set previous ""
  foreach inst $chains($k) {
    lassign [centre $inst] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  lassign [centre [dict get $scan_muxes $k]] mux_x mux_y
  set exit_wire [expr {abs($mux_x - [lindex $previous 0]) + abs($mux_y - [lindex $previous 1])}]
  lappend lengths [llength $chains($k)]
  note [format "chain %d: group %d, %5d flops, from in_data\[%d\] to out_data\[%d\],\
 %.0f um between flops, %.0f um from the last flop to the scan-out mux" \
    $k [expr {$k / 2}] [llength $chains($k)] $k $k $wire $exit_wire]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
note [format "chain lengths %d to %d (%.2f%%), lockup latches %d" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}] $lockups]
close $report

if {$longest > 1.02 * $shortest} {
  error "chain lengths $shortest to $longest differ by more than 2%"
}

write_db $build/5_dft.odb
