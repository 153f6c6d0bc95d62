# Spare-cell clusters for metal-only changes

set stage_input 5_gpl.odb
source [file join [file dirname [info script]] open.tcl]

set report [open $build/reports/5_spares.rpt w]
set db [ord::get_db]

proc note {text} {
  puts $text
  puts $::report $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock nets and the kit cells from the RTL are do-not-touch, and odb
# refuses to connect a pin to such a net, so the flag is lifted around it.
proc connect_pin {inst pin net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $kept
}

# Cluster contents
#
# Each row is a name, the kit cell, how many, and the tie that every input
# takes. Cells are laid out in this order, left to right, a row at a time.
set contents {
  flop     sg13g2_sdfrbpq_1 1 low
  inverter sg13g2_inv_1     2 low
  nand     sg13g2_nand2_1   2 high
  tie_high sg13g2_tiehi     1 {}
  tie_low  sg13g2_tielo     1 {}
  nor      sg13g2_nor2_1    2 low
  and_or   sg13g2_a21oi_1   1 high
  mux      sg13g2_mux2_1    1 low
  xor      sg13g2_xor2_1    1 low
  buffer   sg13g2_buf_4     1 high
  flop     sg13g2_sdfrbpq_1 1 low
}
set cluster_width 24.0
set cluster_rows 3

set cluster_area 0.0
foreach {kind master count tie} $contents {
  set cell [$db findMaster $master]
  set cluster_area [expr {$cluster_area + $count * [um [$cell getWidth]] * [um [$cell getHeight]]}]
}

# Free room
#
# A cluster needs rows under its whole footprint, so the keep-out and the
# macros' halos exclude it. It also stays pin_clearance off every macro's
# pin edge, where the routes into the macro crowd.
set pin_clearance 25.0
set cluster_gap 10.0
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient]]
}

set pin_bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    }
  }
  set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {$mean_y < ([$box yMin] + [$box yMax]) / 2.0} {
    lappend pin_bands [list $x0 [expr {[um [$box yMin]] - $pin_clearance}] $x1 [um [$box yMin]]]
  } else {
    lappend pin_bands [list $x0 [um [$box yMax]] $x1 [expr {[um [$box yMax]] + $pin_clearance}]]
  }
}

proc row_covers {x0 x1 y} {
  foreach row $::rows {
    lassign $row row_x0 row_y0 row_x1
    if {abs($row_y0 - $y) < 1e-3 && $row_x0 <= $x0 + 1e-3 && $row_x1 >= $x1 - 1e-3} {
      return 1
    }
  }
  return 0
}

proc row_orient {y} {
  foreach row $::rows {
    if {abs([lindex $row 1] - $y) < 1e-3} {
      return [lindex $row 3]
    }
  }
  error "no row at y $y"
}

# Lower-left corner of a cluster centred near x y, on the site and row grid
proc footprint {x y} {
  set x0 [expr {$::core_x0 + round(($x - $::cluster_width / 2 - $::core_x0) / $::site_width) * $::site_width}]
  set y0 [expr {$::core_y0 + round(($y - $::cluster_rows * $::row_height / 2 - $::core_y0) / $::row_height) * $::row_height}]
  return [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + $::cluster_rows * $::row_height}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc fits {x y} {
  set box [footprint $x $y]
  lassign $box x0 y0 x1 y1
  for {set r 0} {$r < $::cluster_rows} {incr r} {
    if {![row_covers $x0 $x1 [expr {$y0 + $r * $::row_height}]]} {
      return 0
    }
  }
  foreach band $::pin_bands {
    if {[overlaps $box $band]} {
      return 0
    }
  }
  lassign $box x0 y0 x1 y1
  set spaced [list [expr {$x0 - $::cluster_gap}] [expr {$y0 - $::cluster_gap}] \
    [expr {$x1 + $::cluster_gap}] [expr {$y1 + $::cluster_gap}]]
  foreach cluster $::clusters {
    if {[overlaps $spaced [lindex $cluster 2]]} {
      return 0
    }
  }
  return 1
}

# Nearest free place to a point, searched on square rings 4 um apart
proc free_place {x y {reach 120.0}} {
  set step 4.0
  for {set ring 0} {$ring * $step <= $reach} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[fits $px $py]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

set clusters {}
proc add_cluster {x y reason} {
  set box [footprint $x $y]
  lassign $box x0 y0 x1 y1
  lappend ::clusters [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $box $reason]
}

# Logic cells and their distance to the nearest cluster
#
# Detailed placement moves the cells that global placement leaves on the
# macros to the nearest rows, so they count there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {[overlaps [list $x $y $x $y] $box]} {
      return 1
    }
  }
  return 0
}

proc row_point {x y} {
  set best {}
  foreach row $::rows {
    lassign $row x0 y0 x1
    set row_x [expr {min(max($x, $x0), $x1)}]
    set row_y [expr {$y0 + $::row_height / 2}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

set logic {}
set on_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  lassign [centre $inst] x y
  if {[on_macro $x $y]} {
    lappend on_macros [list $x $y]
  } else {
    lappend logic [list $x $y]
  }
}
set cell_points [llength $logic]

# Detailed placement moves the port registers and buffers to the rows
# nearest their pads, where global placement has few cells, so the nearest
# row point to every signal pad counts as a logic cell too.
set pad_points 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![regexp {^sg13g2_IOPad(In|Out)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend logic [row_point {*}[centre $inst]]
  incr pad_points
}
foreach point $on_macros {
  lappend logic [row_point {*}$point]
}

# Repair puts buffers beside the memories' signal pins, in the channels
# between macros where global placement has no cells (in r23 four data-input
# buffers of a rotator bank stood 151 um from the nearest cluster), so the
# nearest row point to every connected signal pin of a macro counts as a
# logic cell too.
set macro_pin_points 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend logic [row_point [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr macro_pin_points
  }
}

# Registers under an input pad
#
# Detailed placement also moves the registers that an input pad selects
# through multiplexers, and those multiplexers, beside the pad, and the tree
# stage then puts the output link's lag cells among them. Under out_ready
# that pile is over 40 cells, and in r19 it reached 65 um from the pad, out
# of reach of clusters planned for the single pad point. Every point within
# pile_radius of such a pad therefore counts as a logic cell.
set pile_radius 65.0
set pile_step 8.0
set pile_points 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn" || [[$inst findITerm p2c] getNet] eq "NULL" ||
      [sta::pin_sim_logic_value [get_pins [$inst getName]/p2c]] in {0 1}} {
    continue
  }
  set selected 0
  set nets [list [[$inst findITerm p2c] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output [$load findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
        lappend nets [$output getNet]
      } elseif {$pin in {A0 A1} && [$load findITerm S] ne "NULL"} {
        set select [sta::pin_sim_logic_value [get_pins [$load getName]/S]]
        if {$select ni {0 1} || $pin eq "A$select"} {
          lappend nets [$output getNet]
        }
      } elseif {$pin eq "S"} {
        foreach register [[$output getNet] getITerms] {
          if {[[$register getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [[[$register getInst] getMaster] getName]]} {
            incr selected
          }
        }
      }
    }
  }
  if {$selected == 0} {
    continue
  }
  lassign [row_point {*}[centre $inst]] px py
  set steps [expr {int($pile_radius / $pile_step)}]
  set added 0
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set x [expr {$px + $i * $pile_step}]
      set y [expr {$py + $j * $pile_step}]
      if {hypot($x - $px, $y - $py) <= $pile_radius && $x >= $core_x0 && $x <= $core_x1 &&
          $y >= $core_y0 && $y <= $core_y1 && ![on_macro $x $y]} {
        lappend logic [list $x $y]
        incr added
      }
    }
  }
  incr pile_points $added
  note [format "%s selects %d registers, %d points within %.0f um of (%.0f %.0f)" \
    [$inst getName] $selected $added $pile_radius $px $py]
}
note "logic cells: $cell_points, [llength $on_macros] more moved off the macros,\
 $pad_points pad points, $macro_pin_points macro pin points and $pile_points points beside selecting pads"
set nearest [lrepeat [llength $logic] 1e9]
proc cover {x y} {
  set i 0
  foreach point $::logic {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < [lindex $::nearest $i]} {
      lset ::nearest $i $distance
    }
    incr i
  }
}

# Regular grid
#
# Nodes stand in rows a pitch p apart, each row shifted by p / 2 against the
# one below and rows p sqrt(3) / 2 apart, which leaves no point farther than
# p / sqrt(3) from a node. A node on a macro, in a halo or by a pin edge
# moves to the nearest free place within half a pitch, or is dropped.
set pitch 240.0
set row_pitch [expr {$pitch * sqrt(3) / 2}]
set line 0
for {set y [expr {$core_y0 + $row_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $row_pitch}]} {
  set x [expr {$core_x0 + ($line % 2 ? $pitch : $pitch / 2)}]
  for {} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    set place [free_place $x $y [expr {$pitch / 2}]]
    if {$place ne ""} {
      add_cluster {*}$place grid
      cover {*}[lrange [lindex $clusters end] 0 1]
    }
  }
  incr line
}
note [format "grid of %.0f um: %d clusters" $pitch [llength $clusters]]

# Denser clusters where a late fix is likeliest
#
# Each unit gets a cluster of its own at the centre of its cells, in
# addition to those of the grid around it.
foreach unit {u_decoder.u_parser u_decoder.u_issue u_compressor.u_match u_reg_ring} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [string map {\\ {}} [$inst getName]]]} {
      lappend points [centre $inst]
    }
  }
  if {[llength $points] == 0} {
    error "no cells of $unit"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set place [free_place $x $y]
  if {$place eq ""} {
    error "no free place for a cluster near $unit"
  }
  add_cluster {*}$place $unit
  cover {*}[lrange [lindex $clusters end] 0 1]
  note [format "%s: %d cells about (%.0f %.0f), cluster at (%.0f %.0f)" $unit [llength $points] $x $y {*}$place]
}

# Fill the gaps
#
# The cells left beyond reach are counted in bins, and each new cluster goes
# to the free place that brings the most of them within reach, until none is
# left. The target leaves 13 um for legalization and for the cells that
# the later stages add.
set reach 137.0
set bin 20.0
set span [expr {int(ceil($reach / $bin))}]
while 1 {
  set uncovered {}
  foreach point $logic distance $nearest {
    if {$distance > $reach} {
      lassign $point x y
      dict incr uncovered [list [expr {int(($x - $core_x0) / $bin)}] [expr {int(($y - $core_y0) / $bin)}]]
    }
  }
  if {[dict size $uncovered] == 0} {
    break
  }
  set candidates {}
  dict for {key count} $uncovered {
    lassign $key i j
    for {set di -$span} {$di <= $span} {incr di} {
      for {set dj -$span} {$dj <= $span} {incr dj} {
        if {hypot($di, $dj) * $bin <= $reach} {
          dict incr candidates [list [expr {$i + $di}] [expr {$j + $dj}]] $count
        }
      }
    }
  }
  set placed 0
  foreach {key gain} [lsort -stride 2 -index 1 -integer -decreasing $candidates] {
    lassign $key i j
    set place [free_place [expr {$core_x0 + ($i + 0.5) * $bin}] [expr {$core_y0 + ($j + 0.5) * $bin}] $bin]
    if {$place ne ""} {
      add_cluster {*}$place fill
      cover {*}[lrange [lindex $clusters end] 0 1]
      note [format "fill: %d cells brought within reach, cluster at (%.0f %.0f)" $gain {*}$place]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no free place for a cluster near the [dict size $uncovered] bins of cells out of reach"
  }
}

# Redundant clusters
#
# A grid or fill cluster whose cells all lie within reach of another is
# taken out again, the fill clusters first and the last placed first.
set bins {}
foreach point $logic {
  lassign $point x y
  dict lappend bins [list [expr {int(($x - $core_x0) / $bin)}] [expr {int(($y - $core_y0) / $bin)}]] $point
}
set order {}
for {set c [expr {[llength $clusters] - 1}]} {$c >= 0} {incr c -1} {
  if {[lindex $clusters $c 3] eq "fill"} {
    lappend order $c
  }
}
for {set c [expr {[llength $clusters] - 1}]} {$c >= 0} {incr c -1} {
  if {[lindex $clusters $c 3] eq "grid"} {
    lappend order $c
  }
}
set removed {}
foreach c $order {
  lassign [lindex $clusters $c] cx cy
  set i0 [expr {int(($cx - $core_x0) / $bin)}]
  set j0 [expr {int(($cy - $core_y0) / $bin)}]
  set needed 0
  for {set i [expr {$i0 - $span - 1}]} {$i <= $i0 + $span + 1 && !$needed} {incr i} {
    for {set j [expr {$j0 - $span - 1}]} {$j <= $j0 + $span + 1 && !$needed} {incr j} {
      if {![dict exists $bins [list $i $j]]} {
        continue
      }
      foreach point [dict get $bins [list $i $j]] {
        lassign $point x y
        if {hypot($x - $cx, $y - $cy) > $reach} {
          continue
        }
        set other 0
        set index 0
        foreach cluster $clusters {
          if {$index != $c && ![dict exists $removed $index] &&
              hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]) <= $reach} {
            set other 1
            break
          }
          incr index
        }
        if {!$other} {
          set needed 1
          break
        }
      }
    }
  }
  if {!$needed} {
    dict set removed $c 1
    note [format "%s cluster at (%.0f %.0f) is not needed" [lindex $clusters $c 3] $cx $cy]
  }
}
set kept {}
set index 0
foreach cluster $clusters {
  if {![dict exists $removed $index]} {
    lappend kept $cluster
  }
  incr index
}
set clusters $kept

# Merged clusters
#
# The fill puts clusters beside grid nodes for a few cells each. Two grid or
# fill clusters are replaced by one wherever a free place reaches every cell
# that no third cluster reaches. The clusters that alone reach the fewest
# cells are tried first, each with its nearest partner first.
proc in_circle {circle point} {
  lassign $circle cx cy radius
  expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) <= $radius + 1e-6}
}

# Circle with two points on its diameter, or through three
proc circle_through {a b {c {}}} {
  lassign $a ax ay
  lassign $b bx by
  if {$c eq ""} {
    return [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}] [expr {hypot($ax - $bx, $ay - $by) / 2.0}]]
  }
  lassign $c cx cy
  set d [expr {2.0 * ($ax * ($by - $cy) + $bx * ($cy - $ay) + $cx * ($ay - $by))}]
  if {abs($d) < 1e-9} {
    set best {}
    foreach pair [list [list $a $b] [list $a $c] [list $b $c]] {
      set circle [circle_through {*}$pair]
      if {$best eq "" || [lindex $circle 2] > [lindex $best 2]} {
        set best $circle
      }
    }
    return $best
  }
  set a2 [expr {$ax * $ax + $ay * $ay}]
  set b2 [expr {$bx * $bx + $by * $by}]
  set c2 [expr {$cx * $cx + $cy * $cy}]
  set ux [expr {($a2 * ($by - $cy) + $b2 * ($cy - $ay) + $c2 * ($ay - $by)) / $d}]
  set uy [expr {($a2 * ($cx - $bx) + $b2 * ($ax - $cx) + $c2 * ($bx - $ax)) / $d}]
  return [list $ux $uy [expr {hypot($ax - $ux, $ay - $uy)}]]
}

# Smallest circle around points (Welzl), on a shuffled copy with a fixed
# seed, which keeps the expected time linear
proc smallest_circle {points} {
  expr {srand(1)}
  set points [lmap item [lsort -real -index 0 [lmap point $points {list [expr {rand()}] $point}]] {lindex $item 1}]
  set circle [list {*}[lindex $points 0] 0.0]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set a [lindex $points $i]
    if {[in_circle $circle $a]} {
      continue
    }
    set circle [list {*}$a 0.0]
    for {set j 0} {$j < $i} {incr j} {
      set b [lindex $points $j]
      if {[in_circle $circle $b]} {
        continue
      }
      set circle [circle_through $a $b]
      for {set k 0} {$k < $j} {incr k} {
        set point [lindex $points $k]
        if {![in_circle $circle $point]} {
          set circle [circle_through $a $b $point]
        }
      }
    }
  }
  return $circle
}

set point_bins {}
set index 0
foreach point $logic {
  lassign $point x y
  dict lappend point_bins [list [expr {int(($x - $core_x0) / $bin)}] [expr {int(($y - $core_y0) / $bin)}]] $index
  incr index
}

proc reached_points {cx cy} {
  set i0 [expr {int(($cx - $::core_x0) / $::bin)}]
  set j0 [expr {int(($cy - $::core_y0) / $::bin)}]
  set found {}
  for {set i [expr {$i0 - $::span - 1}]} {$i <= $i0 + $::span + 1} {incr i} {
    for {set j [expr {$j0 - $::span - 1}]} {$j <= $j0 + $::span + 1} {incr j} {
      if {![dict exists $::point_bins [list $i $j]]} {
        continue
      }
      foreach index [dict get $::point_bins [list $i $j]] {
        lassign [lindex $::logic $index] x y
        if {hypot($x - $cx, $y - $cy) <= $::reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

set merging 1
while {$merging} {
  set merging 0
  set members [lmap cluster $clusters {reached_points {*}[lrange $cluster 0 1]}]
  set reached_by [lrepeat [llength $logic] {}]
  set c 0
  foreach indices $members {
    foreach index $indices {
      lset reached_by $index end+1 $c
    }
    incr c
  }

  set order {}
  set c 0
  foreach cluster $clusters {
    if {[lindex $cluster 3] in {grid fill}} {
      set alone 0
      foreach index [lindex $members $c] {
        if {[llength [lindex $reached_by $index]] == 1} {
          incr alone
        }
      }
      lappend order [list $c $alone]
    }
    incr c
  }

  foreach item [lsort -integer -index 1 $order] {
    set c [lindex $item 0]
    lassign [lindex $clusters $c] cx cy
    set partners {}
    set n 0
    foreach cluster $clusters {
      set distance [expr {hypot([lindex $cluster 0] - $cx, [lindex $cluster 1] - $cy)}]
      if {$n != $c && [lindex $cluster 3] in {grid fill} && $distance <= 2 * $reach} {
        lappend partners [list $n $distance]
      }
      incr n
    }
    foreach partner [lsort -real -index 1 $partners] {
      set n [lindex $partner 0]
      set points {}
      foreach index [lsort -unique -integer [concat [lindex $members $c] [lindex $members $n]]] {
        set only 1
        foreach k [lindex $reached_by $index] {
          if {$k != $c && $k != $n} {
            set only 0
            break
          }
        }
        if {$only} {
          lappend points [lindex $logic $index]
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      lassign [smallest_circle $points] ux uy radius
      if {$radius > $reach} {
        continue
      }
      set pair [list [lindex $clusters $c] [lindex $clusters $n]]
      set kept $clusters
      set clusters [lreplace $clusters [expr {max($c, $n)}] [expr {max($c, $n)}]]
      set clusters [lreplace $clusters [expr {min($c, $n)}] [expr {min($c, $n)}]]
      set place [free_place $ux $uy [expr {$reach - $radius}]]
      if {$place ne ""} {
        lassign [footprint {*}$place] x0 y0 x1 y1
        set mx [expr {($x0 + $x1) / 2}]
        set my [expr {($y0 + $y1) / 2}]
        set covered 1
        foreach point $points {
          if {hypot([lindex $point 0] - $mx, [lindex $point 1] - $my) > $reach} {
            set covered 0
            break
          }
        }
        if {$covered} {
          add_cluster {*}$place merged
          note [format "%s cluster at (%.0f %.0f) and %s cluster at (%.0f %.0f) merged at (%.0f %.0f)" \
            [lindex $pair 0 3] {*}[lrange [lindex $pair 0] 0 1] [lindex $pair 1 3] {*}[lrange [lindex $pair 1] 0 1] $mx $my]
          set merging 1
          break
        }
      }
      set clusters $kept
    }
    if {$merging} {
      break
    }
  }
}

set nearest [lrepeat [llength $logic] 1e9]
foreach cluster $clusters {
  cover {*}[lrange $cluster 0 1]
}

# Clocks and resets of the neighbours
#
# A spare flop takes the clock and the reset of the nearest core flop, so it
# sits on a shift group's gated clock and on the core reset. The DFT stage
# then moves it to the group that owns its place and stitches it into that
# group's chains. Flops without a reset have a tie cell on RESET_B and are
# passed over, and so are the synchronizers' own flops, whose reset comes
# straight from the pad.
proc from_pad {net} {
  for {set i 0} {$i < 100} {incr i} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isPad]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set group_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test_clock_ctrl\.g_group\[\d\]\.u_gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
    lappend group_nets [[$inst findITerm GCLK] getNet]
  }
}
if {[llength $group_nets] != 4} {
  error "found [llength $group_nets] group clock gates"
}
set neighbours {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {[lsearch -exact $group_nets $clock] < 0 || $reset eq "NULL"} {
    continue
  }
  set driver [$reset getFirstOutput]
  if {$driver eq "NULL" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]] || [from_pad $reset]} {
    continue
  }
  lappend neighbours [list {*}[centre $inst] $clock $reset]
}

# Cells
set counts {}
set kept_cells {}
set index 0
foreach cluster [lsort -real -index 1 [lsort -real -index 0 $clusters]] {
  lassign $cluster cx cy box reason
  lassign $box x0 y0
  set prefix spare_$index
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]

  set best {}
  foreach neighbour $neighbours {
    set distance [expr {hypot([lindex $neighbour 0] - $cx, [lindex $neighbour 1] - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}[lrange $neighbour 2 3]]
    }
  }
  lassign $best distance clock reset

  set x $x0
  set row 0
  set numbers {}
  foreach {kind master count tie} $contents {
    set cell [$db findMaster $master]
    set width [um [$cell getWidth]]
    for {set i 0} {$i < $count} {incr i} {
      if {$x + $width > $x0 + $cluster_width + 1e-3} {
        set x $x0
        incr row
      }
      set y [expr {$y0 + $row * $row_height}]
      dict incr counts $kind
      dict incr numbers $kind
      set name [expr {$kind in {tie_high tie_low} ? "${prefix}_$kind" : "${prefix}_${kind}_[dict get $numbers $kind]"}]
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient [row_orient $y]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]

      switch $kind {
        tie_high {
          [$inst findITerm L_HI] connect $high
        }
        tie_low {
          [$inst findITerm L_LO] connect $low
        }
        flop {
          [$inst findITerm D] connect $low
          connect_pin $inst CLK $clock
          connect_pin $inst RESET_B $reset
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {$tie eq "high" ? $high : $low}]
            }
          }
        }
      }
      if {$kind ne "flop"} {
        lappend kept_cells $inst
      }
    }
  }
  note [format "cluster %2d at (%7.1f %7.1f) %-22s clock %s, reset %s (neighbour %.0f um)" \
    $index $cx $cy $reason [$clock getName] [$reset getName] $distance]
  incr index
}

# Gates and ties are do-not-touch, so repair neither removes them nor
# buffers their tie nets. Global connection skips such cells, so it runs
# first. The flops stay free, because the tree builder must reconnect their
# clock pins.
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set spare_area [expr {[llength $clusters] * $cluster_area}]
note [format "spare clusters: %d of %.1f um2, %.0f um2, %.2f%% of %.0f um2 of cells" \
  [llength $clusters] $cluster_area $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
dict for {kind count} $counts {
  note [format "  %-10s %4d" $kind $count]
}
note [format "farthest logic cell from a cluster: %.1f um" [tcl::mathfunc::max {*}$nearest]]
close $report

write_db $build/5_spares.odb
