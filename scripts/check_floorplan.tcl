# Floorplan and scan targets on a placed database (CHECK_DB)
#
# A failing item whose key (floorplan_ITEM) stands in signoff/pending, or in
# the file that CHECK_PENDING names, prints EXPECTED. A listed item that
# passes fails, so the list stays true.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set results {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {item ok detail} {
  lappend ::results [list $item $ok $detail]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Shapes of a routed wire as {layer xMin yMin xMax yMax}, a via by its top
# layer. A dbWire has no shape list in Tcl, so its paths are walked.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Pinout as the interface document gives it, in its own order
proc pinout_from_document {} {
  set lines [split [read [open $::root/doc/interface.rst]] \n]
  set start [lsearch -exact $lines Pinout]
  if {$start < 0} {
    error "doc/interface.rst has no Pinout section"
  }
  set pinout [dict create]
  set rules 0
  set edge ""
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[regexp {^=+ +=+} $line]} {
      incr rules
      if {$rules == 3} {
        break
      }
      continue
    }
    if {$rules < 2 || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(\w+) +(.*)$} $line -> word rest]} {
      set edge $word
      set line $rest
    }
    foreach item [split $line ,] {
      set item [string trim $item]
      if {$item eq ""} {
        continue
      }
      if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $item -> base first last]} {
        for {set i $first} {$i <= $last} {incr i} {
          dict lappend pinout $edge "$base\[$i\]"
        }
      } else {
        dict lappend pinout $edge $item
      }
    }
  }
  return $pinout
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_edge [expr {min($core_width, $core_height)}]

# Outline
#
# The core is square and sized for 50% starting utilization of the
# synthesized cells and macros, unless the pad ring needs a larger die.
set square [expr {abs($core_width - $core_height) <= $row_height + $site_width}]
result core_square $square [format "core %.2f x %.2f um" $core_width $core_height]

set document_pinout [pinout_from_document]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set start_property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$start_property eq "NULL"} {
  result utilization 0 "no synthesized cell area in the database (property synth_cell_area)"
} else {
  set start [expr {([$start_property getValue] + $macro_area) / $core_area}]
  set now [expr {($cell_area + $macro_area) / $core_area}]
  set pads_per_edge 0
  dict for {edge names} $document_pinout {
    set pads_per_edge [expr {max($pads_per_edge, [llength $names])}]
  }

  # Die for the longest pad row, derived as in the floorplan script
  set die_for_pads [expr {2 * $pad_ring_depth + $pads_per_edge * ($pad_width + $pad_gap_min)}]
  set pad_bound [expr {[um [$die dx]] <= ceil($die_for_pads / 10.0) * 10.0 + 1e-3}]
  if {$pad_bound} {
    set ok [expr {$start <= 0.52}]
  } else {
    set ok [expr {$start >= 0.48 && $start <= 0.52}]
  }
  result utilization $ok [format "start %.1f%%, placed %.1f%%, die %.0f um, pads need %.0f um, %s" \
    [expr {100 * $start}] [expr {100 * $now}] [um [$die dx]] $die_for_pads \
    [expr {$pad_bound ? "pad-bound (start at most 52%)" : "area-bound (start 48% to 52%)"}]]
}

# Keep-out
#
# A square of a fifth of the core edge at the core's south-west corner, with
# a hard placement blockage and routing blockages on Metal1 to Metal5, and
# nothing placed, pinned or drawn below TopMetal1 inside it.
set keep_edge [expr {round(ceil($core_edge / 5.0 * $dbu - 1))}]
set kx0 $core_x0
set ky0 $core_y0
set kx1 [expr {$core_x0 + $keep_edge}]
set ky1 [expr {$core_y0 + $keep_edge}]
set keep_text [format "(%.2f %.2f) to (%.2f %.2f)" [um $kx0] [um $ky0] [um $kx1] [um $ky1]]

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $kx0 $ky0 $kx1 $ky1]} {
    set hard 1
  }
}
result keep_out_placement_blockage $hard "hard blockage over $keep_text"

set missing {}
foreach layer_name $signal_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box $kx0 $ky0 $kx1 $ky1]} {
      set found 1
    }
  }
  if {!$found} {
    lappend missing $layer_name
  }
}
result keep_out_routing_blockages [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no routing blockage on $missing" : "Metal1 to Metal5 blocked"}]

set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    if {[[$inst getMaster] isCore]} {
      lappend cells [plain [$inst getName]]
    } else {
      lappend macros [plain [$inst getName]]
    }
  }
}
result keep_out_cells [expr {[llength $cells] == 0}] "[llength $cells] cells inside [lrange $cells 0 4]"
result keep_out_macros [expr {[llength $macros] == 0}] "[llength $macros] macros or pads inside $macros"

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend pins [plain [$bterm getName]]
      }
    }
  }
}
result keep_out_pins [expr {[llength $pins] == 0}] "[llength $pins] pins inside $pins"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    incr rows
  }
}
result keep_out_rows [expr {$rows == 0}] "$rows rows inside"

# Supply shapes and signal wires below TopMetal1
set top_layers {TopMetal1 TopMetal2}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[lsearch -exact $top_layers [$layer getName]] < 0 && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr shapes
      }
    }
  }
}
result keep_out_shapes [expr {$shapes == 0}] "$shapes shapes below TopMetal1 inside"

# Pads
#
# Every pad lies on the edge that the interface document gives it, in the
# document's order, and no supply pad abuts another pad.
set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set placed [dict create west {} east {} north {} south {}]
set unplaced 0
set pad_cell_faults {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[dict exists $supply_names $master_name]} {
    set name [dict get $supply_names $master_name]
  } else {
    set iterm [$inst findITerm pad]
    set name "[plain [[$iterm getNet] getName]] (net)"
    foreach bterm [[$iterm getNet] getBTerms] {
      set name [plain [$bterm getName]]
    }
  }
  if {![dict exists $supply_names $master_name]} {
    set direction [expr {[llength [[$iterm getNet] getBTerms]] ? [[lindex [[$iterm getNet] getBTerms] 0] getIoType] : "NONE"}]
    set wanted [dict get {INPUT sg13g2_IOPadIn OUTPUT sg13g2_IOPadOut30mA NONE -} $direction]
    if {$master_name ne $wanted} {
      lappend pad_cell_faults "$name is $master_name"
    }
  }
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
  dict lappend placed $edge [list $along $name $master_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result pads_placed [expr {$unplaced == 0}] "$unplaced pads unplaced"
result pad_cells [expr {[llength $pad_cell_faults] == 0}] \
  [expr {[llength $pad_cell_faults] ? [join $pad_cell_faults {; }] : "inputs on sg13g2_IOPadIn, outputs on sg13g2_IOPadOut30mA"}]

set wrong {}
set touching {}
foreach edge {west east north south} {
  set pads [lsort -index 0 -integer [dict get $placed $edge]]
  set names [lmap pad $pads {lindex $pad 1}]
  set expected [dict get $document_pinout $edge]
  if {$names ne $expected} {
    lappend wrong "$edge: $names"
  }
  for {set i 1} {$i < [llength $pads]} {incr i} {
    set previous [lindex $pads [expr {$i - 1}]]
    set pad [lindex $pads $i]
    set gap [expr {$edge in {west east} ? [lindex $pad 4] - [lindex $previous 6] : [lindex $pad 3] - [lindex $previous 5]}]
    set supply [expr {[dict exists $supply_names [lindex $pad 2]] || [dict exists $supply_names [lindex $previous 2]]}]
    if {$supply && $gap <= 0} {
      lappend touching "[lindex $previous 1]/[lindex $pad 1]"
    }
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong {; }] : "64 pads on their edges in pinout order"}]
result pad_gaps [expr {[llength $touching] == 0}] "supply pads abutting a neighbour: $touching"

# Memories
#
# Orientation and place follow the architecture's floorplan table. Pins are
# on the bottom edge, so R0 faces them south and MX north.
proc macro_named {master index} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  if {$index eq ""} {
    return $insts
  }
  # the bank index is the number that tells the instances apart
  set numbers [lmap inst $insts {regexp -all -inline {\d+} [$inst getName]}]
  for {set position 0} {$position < [llength [lindex $numbers 0]]} {incr position} {
    set values [lmap list $numbers {lindex $list $position}]
    if {[llength [lsort -unique $values]] == [llength $insts]} {
      return [lmap i [lsearch -exact -all $values $index] {lindex $insts $i}]
    }
  }
  return {}
}

set table {
  history RM_IHPSG13_2P_512x32_c2_bm_bist "" R0 north_west
  chain RM_IHPSG13_2P_1024x32_c2_bm_bist "" R0 north_east
  head RM_IHPSG13_2P_512x16_c2_bm_bist "" R0 east
  window_0 RM_IHPSG13_2P_256x32_c2_bm_bist 0 MX south_east
  window_1 RM_IHPSG13_2P_256x32_c2_bm_bist 1 MX south_east
  tile_bank_0 RM_IHPSG13_1P_256x32_c2_bm_bist 0 MX centre
  tile_bank_1 RM_IHPSG13_1P_256x32_c2_bm_bist 1 MX centre
  tile_bank_2 RM_IHPSG13_1P_256x32_c2_bm_bist 2 R0 centre
  tile_bank_3 RM_IHPSG13_1P_256x32_c2_bm_bist 3 R0 centre
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set macro_insts [dict create]
set orientation_faults {}
set place_faults {}
foreach {macro master index orientation region} $table {
  set found [macro_named $master $index]
  if {[llength $found] != 1} {
    lappend orientation_faults "$macro: [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  dict set macro_insts $macro $inst
  if {[$inst getOrient] ne $orientation} {
    lappend orientation_faults "$macro is [$inst getOrient], not $orientation"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set ok [switch $region {
    north_west {expr {$x < $centre_x && $y > $centre_y}}
    north_east {expr {$x > $centre_x && $y > $centre_y}}
    east {expr {$x > $centre_x}}
    south_east {expr {$x > $centre_x && $y < $centre_y}}
    centre {expr {abs($x - $centre_x) < 0.25 * [$core dx] && abs($y - $centre_y) < 0.1 * [$core dy]}}
  }]
  if {!$ok} {
    lappend place_faults "$macro not $region"
  }
  if {![$inst isFixed] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend place_faults "$macro is [$inst getPlacementStatus]"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend place_faults "$macro off the manufacturing grid"
  }
  if {![covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend place_faults "$macro outside the core"
  }
}
set unknown [expr {[llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? 1 : [continue]}}]] - [dict size $macro_insts]}]
if {$unknown != 0} {
  lappend place_faults "$unknown macros not in the floorplan table"
}
result macro_orientation [expr {[llength $orientation_faults] == 0}] \
  [expr {[llength $orientation_faults] ? [join $orientation_faults {; }] : "9 macros, pins toward their logic"}]
result macro_place [expr {[llength $place_faults] == 0}] \
  [expr {[llength $place_faults] ? [join $place_faults {; }] : "9 macros in their regions, fixed, on grid"}]

# Gaps: 40 um between macros, 60 um where one's pin edge faces the other
set gap_faults {}
set names [dict keys $macro_insts]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    foreach {a b} [list [lindex $names $i] [lindex $names $j] [lindex $names $j] [lindex $names $i]] {
      set box_a [[dict get $macro_insts $a] getBBox]
      set box_b [[dict get $macro_insts $b] getBBox]
      set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
      set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      set gap [um [expr {max($gap_x, $gap_y)}]]
      set side_by_side [expr {$gap_x < 0}]
      set facing 0
      if {$side_by_side} {
        set pins_down [expr {[[dict get $macro_insts $a] getOrient] eq "R0"}]
        set facing [expr {$pins_down ? [$box_b yMax] <= [$box_a yMin] : [$box_b yMin] >= [$box_a yMax]}]
      }
      set need [expr {$facing ? 60.0 : 40.0}]
      if {$gap < $need - 1e-3} {
        lappend gap_faults [format "%s to %s %.1f um, %.0f needed" $a $b $gap $need]
      }
    }
  }
}
result macro_gaps [expr {[llength $gap_faults] == 0}] \
  [expr {[llength $gap_faults] ? [join [lsort -unique $gap_faults] {; }] : "40 um apart, 60 um across pin edges"}]

# Scan
#
# Every flop is a scan cell, except the stagger counter on the ungated test
# clock, which must count in shift. Once stitched, eight chains run from
# in_data[k] to the scan-out multiplexer of out_data[k], with lengths within
# 2%.
set root_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
    lappend root_nets [[$inst findITerm CLK] getNet]
  }
}

# Once the tree is built a flop hangs below clock buffers, and the gates
# below delay cells, so a plain flop's clock is traced back through both
# until it meets a gate's clock or the core_clk pad.
set core_clk_pad ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
    set core_clk_pad [$iterm getInst]
  }
}
proc on_root {net} {
  for {set i 0} {$i < 100 && $net ne "NULL"} {incr i} {
    if {[lsearch -exact $::root_nets $net] >= 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getInst] eq $::core_clk_pad} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set flops 0
set plain_flops {}
set counter_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master_name]} {
    incr flops
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} $master_name]} {
    incr flops
    if {[on_root [[$inst findITerm CLK] getNet]]} {
      incr counter_flops
    } else {
      lappend plain_flops [plain [$inst getName]]
    }
  }
}
result scan_cells [expr {[llength $plain_flops] == 0 && $flops > 0}] \
  "[llength $scan_flops] of $flops flops are scan cells, $counter_flops plain on the ungated test clock\
 [lrange $plain_flops 0 4]"

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}

# Buffers, inverters and lockup latches pass a chain on from their input
# to their output.
proc passes_on {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlh|dll)} [[$inst getMaster] getName]
}

# Nets that a net reaches through such cells, itself first
proc reached_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![passes_on $inst] || [[$iterm getMTerm] getName] ni {A D}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc next_scan_input {net} {
  foreach reached [reached_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
  }
  return ""
}

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {$stitched == 0} {
  result scan_chains 0 "not stitched yet: no scan input is connected"
} else {
  set lengths {}
  set chain_faults {}
  for {set k 0} {$k < 8} {incr k} {
    set in_pad [pad_of_port "in_data\[$k\]"]
    set out_pad [pad_of_port "out_data\[$k\]"]
    if {$in_pad eq "" || $out_pad eq ""} {
      lappend chain_faults "chain $k: no in_data or out_data pad"
      lappend lengths 0
      continue
    }
    set net [[$in_pad findITerm p2c] getNet]

    # The chain takes the pin through its hold branch's multiplexer, which
    # hold repair may have put behind buffers.
    foreach reached [reached_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set length 0
    set seen [dict create]
    while {[set iterm [next_scan_input $net]] ne ""} {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        lappend chain_faults "chain $k loops"
        break
      }
      dict set seen $inst 1
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length

    # The chain ends on the scan-out multiplexer in front of out_data[k].
    set ends 0
    set out_net [[$out_pad findITerm c2p] getNet]
    foreach reached [reached_nets $net] {
      foreach iterm [$reached getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2* [[$inst getMaster] getName]] &&
            [lsearch -exact [reached_nets [[$inst findITerm X] getNet]] $out_net] >= 0} {
          set ends 1
        }
      }
    }
    if {!$ends} {
      lappend chain_faults "chain $k does not end at out_data\[$k\]"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != [llength $scan_flops]} {
    lappend chain_faults "$total of [llength $scan_flops] scan cells on the chains"
  }
  if {$longest == 0 || ($longest - $shortest) > 0.02 * $longest} {
    lappend chain_faults "lengths outside 2%"
  }
  result scan_chains [expr {[llength $chain_faults] == 0}] "lengths $lengths [join $chain_faults {; }]"
}

# Spare cells
#
# Spares are named spare_N_*, N being the cluster. Each cluster holds the
# kinds below, and its gates take every input from its own tie cells and
# drive nothing. Together they are 1% to 2% of the cell area, and every
# logic cell lies within 150 um of a cluster's centre.
set spare_kinds {
  inverter {^sg13g2_inv_} 2
  nand {^sg13g2_nand2_} 2
  nor {^sg13g2_nor2_} 2
  and_or {^sg13g2_(a21oi|o21ai)_} 1
  mux {^sg13g2_mux2_} 1
  xor {^sg13g2_xn?or2_} 1
  buffer {^sg13g2_buf_4$} 1
  flop {^sg13g2_sdfrbpq?_} 2
  tie_high {^sg13g2_tiehi$} 1
  tie_low {^sg13g2_tielo$} 1
}
set spare_reach_limit 150.0
set spare_share_limits {0.01 0.02}

# Fill cells are left out of the cell area, as in the utilization figures.
set spare_clusters [dict create]
set spare_area 0.0
set standard_area 0.0
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend spare_clusters $cluster $inst
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    set box [$inst getBBox]
    lappend logic_points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

proc spare_kind {master_name} {
  foreach {kind pattern count} $::spare_kinds {
    if {[regexp $pattern $master_name]} {
      return $kind
    }
  }
  return other
}

set kind_totals [dict create]
set spare_faults {}
set centres {}
dict for {cluster insts} $spare_clusters {
  set found [dict create]
  set ties {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set kind [spare_kind [[$inst getMaster] getName]]
    dict incr found $kind
    dict incr kind_totals $kind
    if {$kind in {tie_high tie_low}} {
      lappend ties $inst
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  foreach {kind pattern count} $spare_kinds {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $count} {
      lappend spare_faults "cluster $cluster has $have $kind, $count needed"
    }
  }
  if {[dict exists $found other]} {
    lappend spare_faults "cluster $cluster has [dict get $found other] cells of no spare kind"
  }

  # Inputs from the cluster's own ties, outputs open
  foreach inst $insts {
    set name [$inst getName]
    set kind [spare_kind [[$inst getMaster] getName]]
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend spare_faults "$name is not do-not-touch"
    }
    if {$kind eq "flop" && [$inst isDoNotTouch]} {
      lappend spare_faults "$name is do-not-touch, which stops the tree builder"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend spare_faults "$name/$pin is open"
          continue
        }
        if {$kind eq "flop" && $pin ne "D"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $ties [$driver getInst]] < 0} {
          lappend spare_faults "$name/$pin is not on a tie of its cluster"
        }
      } elseif {$kind ni {flop tie_high tie_low} && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend spare_faults "$name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
    }
  }
}

set kind_text [join [lmap {kind pattern count} $spare_kinds {
  format "%s %d" $kind [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]
}] ", "]
if {[dict size $spare_clusters] == 0} {
  lappend spare_faults "no spare cells"
}
result spare_clusters [expr {[llength $spare_faults] == 0}] \
  "[dict size $spare_clusters] clusters ($kind_text) [join [lrange $spare_faults 0 4] {; }]"

set share [expr {$spare_area / $standard_area}]
lassign $spare_share_limits share_min share_max
result spare_area [expr {$share >= $share_min && $share <= $share_max}] \
  [format "%.0f um2, %.2f%% of %.0f um2 of cells (%.0f%% to %.0f%%)" $spare_area [expr {100 * $share}] \
  $standard_area [expr {100 * $share_min}] [expr {100 * $share_max}]]

set farthest 0.0
set farthest_point {}
foreach point $logic_points {
  lassign $point x y
  set best 1e9
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_point $point
  }
}
result spare_reach [expr {[llength $centres] > 0 && $farthest <= $spare_reach_limit}] \
  [format "farthest of %d logic cells %.1f um from a cluster, at (%s) (limit %.0f um)" \
  [llength $logic_points] $farthest [join [lmap value $farthest_point {format %.0f $value}] " "] $spare_reach_limit]

# Verdict
set expected {}
set pending $root/signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending $::env(CHECK_PENDING)
}
if {[file exists $pending]} {
  foreach line [split [read [open $pending]] \n] {
    if {[regexp {^floorplan_(\w+)\s} "$line "  -> item]} {
      lappend expected $item
    }
  }
}
set passed 0
set failed 0
set expected_failures 0
foreach entry $results {
  lassign $entry item ok detail
  if {[lsearch -exact $expected $item] >= 0} {
    if {$ok} {
      set status FAIL
      set detail "listed in signoff/pending but passes: $detail"
    } else {
      set status EXPECTED
    }
  } else {
    set status [expr {$ok ? "PASS" : "FAIL"}]
  }
  puts [format "%-8s %-28s %s" $status $item $detail]
  switch $status {
    PASS {incr passed}
    FAIL {incr failed}
    EXPECTED {incr expected_failures}
  }
}
puts "expected failures (signoff/pending): $expected_failures"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
