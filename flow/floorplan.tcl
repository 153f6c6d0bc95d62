# Floorplan: die and core, pad ring, memories, keep-out and tie cells

set stage_input 1_synth.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] pinout.tcl]

set report [open $build/reports/2_floorplan.rpt w]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc note {text} {
  puts $text
  puts $::report $text
}

# Supply nets of the pads, cells and memories, connected before any cell is
# marked do-not-touch, which global connection skips
foreach {net pattern kind} {
  VDD {^vdd$} -power
  VSS {^vss$} -ground
  IOVDD {^iovdd$} -power
  IOVSS {^iovss$} -ground
  VDD {^VDD$} -power
  VSS {^VSS$} -ground
  VDD {^VDD!$} -power
  VDD {^VDDARRAY!$} -power
  VSS {^VSS!$} -ground
} {
  add_global_connection -net $net -pin_pattern $pattern $kind
}
global_connect

# Kit cells instantiated in the RTL keep their instance names, while the
# mapper's cells are numbered and flops carry a '$' suffix. Delay cells,
# clock gates and ties among them stay as written: the delay cells would
# otherwise go with the mapper's buffers, and the DFT stage finds the scan-out
# ties by name. The multiplexers may be sized, since the resizer cannot
# buffer a net with a do-not-touch load, and test_mode reaches most of them.
set kept_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![regexp {^_\d+_$} $name] && [string first {$} $name] < 0 &&
      [regexp {^sg13g2_(dlygate|s?lgcp|tie)} $master_name]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
note "RTL kit cells kept as written: $kept_cells"

if {$remove_abc_buffers} {
  remove_buffers
}

# Synthesized area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
note [format "cells: %d, %.0f um2; macros %.0f um2" $cell_count $cell_area $macro_area]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Die and core. The core edge follows from the starting utilization, and the
# die adds the pad ring and the core ring on each side. The die must also
# hold the longest pad row.
set corner_size 180.0
set io_offset [expr {$pad_ring_depth - $corner_size}]

set pads_per_edge 0
dict for {edge names} $pinout {
  set pads_per_edge [expr {max($pads_per_edge, [llength $names])}]
}
set die_for_pads [expr {2 * $pad_ring_depth + $pads_per_edge * ($pad_width + $pad_gap_min)}]
set core_for_area [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set die_for_area [expr {$core_for_area + 2 * ($pad_ring_depth + $core_ring_space)}]
set die_edge [expr {ceil(max($die_for_pads, $die_for_area) / 10.0) * 10.0}]
note [format "die edge: %.1f um for the pads, %.1f um for a %.0f%% core, %.0f um taken" \
  $die_for_pads $die_for_area [expr {100 * $core_utilization}] $die_edge]

# Rows and tracks line up with the die origin, so the core corner sits on
# the site grid.
set core_margin [expr {$pad_ring_depth + $core_ring_space}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $track_pitch_y) * $track_pitch_y}]
set core_width [expr {floor(($die_edge - $core_margin - $core_x0) / $site_width) * $site_width}]
set core_height [expr {floor(($die_edge - $core_margin - $core_y0) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_edge $die_edge] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site CoreSite

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_edge [expr {min($core_width, $core_height)}]
note [format "die: %.2f x %.2f um" $die_edge $die_edge]
note [format "core: (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um" \
  $core_x0 $core_y0 $core_x1 $core_y1 $core_width $core_height]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
#
# Each edge's pads sit in equal slots between the corners, in pinout order.
# A signal pad is the one whose pad pin is on the port's net, a supply pad
# any unused pad of its supply's master, the one named for the edge first.
make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $io_offset

set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_insts $inst
  }
}

set used_pads {}
set rows {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
set row_length [expr {$die_edge - 2 * $pad_ring_depth}]
dict for {edge names} $pinout {
  set slot [expr {$row_length / [llength $names]}]
  if {$slot - $pad_width < $pad_gap_min} {
    error "$edge edge: [llength $names] pads do not fit with $pad_gap_min um gaps"
  }
  set index 0
  foreach name $names {
    set found {}
    if {[dict exists $supply_pad_masters $name]} {
      set master [dict get $supply_pad_masters $name]
      set candidates {}
      foreach inst $pad_insts {
        if {[[$inst getMaster] getName] eq $master && [lsearch -exact $used_pads $inst] < 0} {
          lappend candidates $inst
        }
      }
      set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]
      foreach inst $candidates {
        if {[string match *_${edge}* [$inst getName]]} {
          set found $inst
          break
        }
      }
      if {$found eq "" && [llength $candidates] > 0} {
        set found [lindex $candidates 0]
      }
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pinout names $name, which is no port of the design"
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $pad_insts $inst] >= 0 && [[$iterm getMTerm] getName] eq "pad"} {
          set found $inst
        }
      }
    }
    if {$found eq ""} {
      error "no pad found for $name on the $edge edge"
    }
    lappend used_pads $found
    set location [expr {round($pad_ring_depth + ($index + 0.5) * $slot - $pad_width / 2)}]
    place_pad -row [dict get $rows $edge] -location $location [$found getName]
    puts $report [format "pad %-6s %2d %-16s %s" $edge $index $name [$found getName]]
    incr index
  }
}
if {[llength $used_pads] != [llength $pad_insts]} {
  error "[llength $pad_insts] pads in the netlist, [llength $used_pads] in the pinout"
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [lmap inst $pad_insts {$inst getName}]
remove_io_rows

# The pads drive the board, so the nets between pads and ports and the pads
# themselves stay as they are. The output pads' Liberty load limits lie far
# below the 10 pF board load, and repair would otherwise buffer the board.
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
foreach inst $pad_insts {
  $inst setDoNotTouch 1
}

# Memories
#
# The data flow runs west to east: history at the decoder in the north-west,
# tile banks in the centre, head, chain and window banks at the compressor in
# the east. Pins are on each macro's bottom edge, so R0 faces them south and
# MX north, toward the logic that reads them.
set macro_gap 40.0
set pin_channel 60.0

# Instances of one master differ by a number in their names, which is the
# bank index (g_bank[2], u_window1).
proc find_macro {master index} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  if {$index eq "" && [llength $insts] == 1} {
    return [lindex $insts 0]
  }
  set numbers [lmap inst $insts {regexp -all -inline {\d+} [$inst getName]}]
  for {set position 0} {$position < [llength [lindex $numbers 0]]} {incr position} {
    set values [lmap list $numbers {lindex $list $position}]
    if {[llength [lsort -unique $values]] == [llength $insts]} {
      set found [lsearch -exact -all $values $index]
      if {[llength $found] == 1} {
        return [lindex $insts $found]
      }
    }
  }
  error "no single instance of $master with index '$index' among [llength $insts]"
}

proc width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Macro corners go on the site and row grid, so macro edges follow rows and
# the manufacturing grid. Each is snapped away from the gap it keeps.
proc snap_x {x direction} {
  set steps [expr {($x - $::core_x0) / $::site_width}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::core_x0 + $steps * $::site_width}]
}

proc snap_y {y direction} {
  set steps [expr {($y - $::core_y0) / $::row_height}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::core_y0 + $steps * $::row_height}]
}

proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  note [format "macro %-48s %-32s %-2s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y [expr {$x + [width $inst]}] [expr {$y + [height $inst]}]]
}

# The output link's pads fill the east edge beside the chain table, the
# head table and the window banks. These stand a macro gap off the core's
# east edge, so rows there take the port registers right beside their pads.
set east_x1 [expr {$core_x1 - $macro_gap}]

set history [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist ""]
place_macro_at $history $core_x0 [snap_y [expr {$core_y1 - [height $history]}] down] R0

set chain [find_macro RM_IHPSG13_2P_1024x32_c2_bm_bist ""]
set chain_x [snap_x [expr {$east_x1 - [width $chain]}] down]
set chain_y [snap_y [expr {$core_y1 - [height $chain]}] down]
place_macro_at $chain $chain_x $chain_y R0

# The chain table's pins face the head table's back across a pin channel.
set head [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist ""]
place_macro_at $head [snap_x [expr {$east_x1 - [width $head]}] down] \
  [snap_y [expr {$chain_y - $pin_channel - [height $head]}] down] R0

set window1 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist 1]
set window_x [snap_x [expr {$east_x1 - [width $window1]}] down]
place_macro_at $window1 $window_x $core_y0 MX

# Window bank 1's pins face window bank 0's back, and the registers on its
# outputs and inputs must sit between the two, since its outputs drive
# 64 fF at most. With a 60 um channel the placer put them beyond bank 0, and
# the nets round it broke the slew and capacitance limits.
set window_channel 150.0
set window0 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist 0]
place_macro_at $window0 $window_x [snap_y [expr {$core_y0 + [height $window1] + $window_channel}] up] MX

# Tile banks: two rows back to back about the core centre, pins outward.
#
# The banks block Metal1 to Metal4 and carry their supply upright on Metal4,
# so the island is a wall to vertical routing almost 900 um wide. The upper
# banks' nets that reach the logic south of it go round its ends or through
# the channel between the two columns, which is therefore bank_channel wide.
# With 40 um there the global route overflowed at the channel's mouths and
# the island's ends.
set bank_channel 120.0
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist $index]
}
set bank_width [width [lindex $banks 0]]
set bank_height [height [lindex $banks 0]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set west_x [snap_x [expr {$centre_x - $bank_channel / 2 - $bank_width}] down]
set east_x [snap_x [expr {$centre_x + $bank_channel / 2}] up]

# Where the east column reaches under the head table, bank 1's pins face the
# head table's pins, and the island moves down to keep a pin channel there.
set head_box [$head getBBox]
if {$east_x + $bank_width > [um [$head_box xMin]] - $macro_gap} {
  set centre_y [expr {min($centre_y,
    [um [$head_box yMin]] - $pin_channel - $bank_height - $macro_gap / 2 - $row_height)}]
}
set upper_y [snap_y [expr {$centre_y + $macro_gap / 2}] up]
set lower_y [snap_y [expr {$centre_y - $macro_gap / 2 - $bank_height}] down]
place_macro_at [lindex $banks 0] $west_x $upper_y MX
place_macro_at [lindex $banks 1] $east_x $upper_y MX
place_macro_at [lindex $banks 2] $west_x $lower_y R0
place_macro_at [lindex $banks 3] $east_x $lower_y R0

# Keep-out for the process monitor
#
# A square of a fifth of the core edge at the core's south-west corner holds
# no cells and no routing below TopMetal1. Its box is kept as a property of
# the block, so later stages can find it for their own shapes.
set keep_out_edge [expr {ceil($keep_out_fraction * $core_edge / $row_height) * $row_height}]
set keep_out [list $core_x0 $core_y0 [expr {$core_x0 + $keep_out_edge}] [expr {$core_y0 + $keep_out_edge}]]
lassign [lmap value $keep_out {dbu $value}] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer $signal_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
odb::dbStringProperty_create $block keep_out $keep_out
note [format "keep-out: (%.2f %.2f) to (%.2f %.2f), %.2f um square" {*}$keep_out $keep_out_edge]

# Macros must not overlap each other or the keep-out, and stay in the core.
set macros [concat [list $history $chain $head $window0 $window1] $banks]
set boxes [list [list keep-out {*}$keep_out]]
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
  if {$ax0 < $core_x0 - 1e-3 || $ay0 < $core_y0 - 1e-3 || $ax1 > $core_x1 + 1e-3 || $ay1 > $core_y1 + 1e-3} {
    error "$name_a leaves the core"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < $macro_gap - 1e-3} {
      error [format "%s and %s are %.1f um apart" $name_a $name_b [expr {max($gap_x, $gap_y)}]]
    }
  }
}

# Rows end a halo short of every macro. cut_rows leaves rows under the
# keep-out's blockage, so those are trimmed here, and the Metal1 rails that
# follow the rows then stay out of it. The first row above the keep-out is
# trimmed too: its lower rail would lie half inside the routing blockage,
# and pdngen leaves cells on it without supply. Rows east of the keep-out
# start keep_out_margin clear of it, since the cells' NWell and the rails'
# ends reach a little past the row's edge.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set keep_out_margin 2.0
set rows_y1 [expr {$ky1 + [dbu $row_height]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $rows_y1 || [$box yMax] <= $ky0 || [$box xMin] >= $kx1 || [$box xMax] <= $kx0} {
    continue
  }
  if {[$box xMin] < $kx0} {
    error "row [$row getName] starts west of the keep-out"
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set sites [expr {([$box xMax] - $kx1 - [dbu $keep_out_margin]) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [expr {[$box xMax] - $sites * $pitch}] $y $orient HORIZONTAL $sites $pitch
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

# Tie cells, one per load. Flops without a reset take a tie on RESET_B.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$cell/$port] 0]
}
set ties 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    incr ties
  }
}
note "tie cells: $ties"

global_connect

# Utilization counts the synthesized cells and the macros over the core.
set core_area [expr {$core_width * $core_height}]
note [format "utilization: %.1f%% of the core (cells and macros), rows %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $row_area]

close $report
write_db $build/2_floorplan.odb
