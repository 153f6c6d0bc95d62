# Port registers beside their pads, sourced by detail_place.tcl
#
# The placer puts a port register among its logic, up to a millimetre from
# its pad, and an output pad then sees 0.15 pF of wire and 1 ns of slew.

set port_report [open $build/reports/6_port_registers.rpt w]

proc port_note {text} {
  puts $text
  puts $::port_report $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc lib_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

proc is_register {inst} {
  if {![[$inst getMaster] isCore]} {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[$mterm getName]] 0]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc is_cell_of {inst kind} {
  if {![[$inst getMaster] isCore]} {
    return 0
  }
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell $kind]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pad_of {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] && ([$master findMTerm c2p] ne "NULL" || [$master findMTerm p2c] ne "NULL")} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Placer buffers
#
# Global placement buffers these nets for the cells' old places. They are
# removed, and repair adds what the new places need.
proc removable {inst} {
  return [expr {[is_cell_of $inst is_buffer] && ![$inst isDoNotTouch]}]
}

# Cells from an output pad back to its register: buffers, inverters and the
# selected side of a multiplexer that the mode pins hold. Returns the cells
# and the register, or an empty register with the cell where the trace ends.
proc trace_output {net} {
  set cells {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $cells "" "no driver"]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list $cells $inst ""]
    }
    if {[is_cell_of $inst is_buffer] || [is_cell_of $inst is_inverter]} {
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    set select [$inst findITerm S]
    if {$select ne "NULL" && [$inst findITerm A0] ne "NULL" && [$inst findITerm A1] ne "NULL"} {
      set value [sta::pin_sim_logic_value [get_pins [$inst getName]/S]]
      if {$value in {0 1}} {
        lappend cells $inst
        set net [[$inst findITerm A$value] getNet]
        continue
      }
    }
    return [list $cells "" "[plain [$inst getName]] ([[$inst getMaster] getName])"]
  }
}

# A scan input, or the side of a multiplexer that the mode pins leave
# unselected, is a test path.
proc test_only {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {$pin ni {A0 A1} || [$inst findITerm S] eq "NULL"} {
    return 0
  }
  set value [sta::pin_sim_logic_value [get_pins [$inst getName]/S]]
  return [expr {$value in {0 1} && $pin ne "A$value"}]
}

# Flops whose D hangs on an input pad's net, through buffers
proc trace_input {net} {
  set registers {}
  set buffers {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads_of [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {[removable $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $registers $buffers]
}

# Signal pads and their core-side pins
set output_ports {}
set input_ports {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set pad [pad_of $bterm]
  if {$pad eq "" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend output_ports [list [plain [$bterm getName]] [$pad findITerm c2p]]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend input_ports [list [plain [$bterm getName]] [$pad findITerm p2c]]
  }
}

# Remove the placer's buffers on the pad paths first.
set buffers {}
foreach port $output_ports {
  lassign $port name pin
  lassign [trace_output [$pin getNet]] cells register
  foreach inst $cells {
    if {[removable $inst]} {
      lappend buffers $inst
    }
  }
  if {$register ne ""} {
    foreach iterm [loads_of [[$register findITerm Q] getNet]] {
      if {[removable [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
}
foreach port $input_ports {
  lassign $port name pin
  lassign [trace_input [$pin getNet]] registers tree
  if {[llength $registers] > 0} {
    lappend buffers {*}$tree
  }
}
set buffers [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
port_note "placer buffers removed from pad paths: [llength $buffers]"
# Objects are looked up one name at a time, since a list of escaped names
# reaches the timer escaped once more.
if {[llength $buffers] > 0} {
  remove_buffers [lmap inst $buffers {get_cells [$inst getName]}]
}

# Free sites
#
# Each moved cell takes the free site nearest its target, so the cells of
# one port line up beside each other and detailed placement moves the
# placer's cells out of their way.
set taken [dict create]

proc nearest_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] + $height / 2.0 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set pitch [$row getSpacing]
    set first [$box xMin]
    set last [expr {([$box xMax] - $width - $first) / $pitch}]
    if {$last < 0} {
      continue
    }
    set wanted [expr {min(max(round(($x - $width / 2.0 - $first) / $pitch), 0), $last)}]
    set used [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]
    for {set step 0} {$step <= $last} {incr step} {
      set found ""
      foreach site [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
        if {$site < 0 || $site > $last} {
          continue
        }
        set x0 [expr {$first + $site * $pitch}]
        set x1 [expr {$x0 + $width}]
        set free 1
        foreach span $used {
          if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $x0
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {$dy + abs($found + $width / 2.0 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $found]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free row site for [plain [$inst getName]]"
  }
  return $best
}

proc move_to_pad {inst pin} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [nearest_site $inst $x $y] distance row x0
  set y0 [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 $y0
  dict lappend ::taken $row [list $x0 [expr {$x0 + [[$inst getMaster] getWidth]}]]
  lappend ::moved [list $inst $pin]
}

# Output registers
#
# The register's own hold multiplexer (its Q back to its D) goes with it.
# Whatever else Q drives is moved behind a buffer beside the register, so
# the pad's net stays short. Loads other than scan paths are listed, since a
# port register that also feeds logic is for the RTL to fix.
set moved {}
set isolated 0
port_note ""
port_note "output pads"
foreach port $output_ports {
  lassign $port name pin
  lassign [trace_output [$pin getNet]] cells register reason
  if {$register eq ""} {
    port_note [format "  %-14s no register: driven by %s" $name $reason]
    continue
  }
  foreach inst $cells {
    move_to_pad $inst $pin
  }
  move_to_pad $register $pin

  set q_net [[$register findITerm Q] getNet]
  set others {}
  set logic {}
  foreach iterm [loads_of $q_net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $cells $inst] >= 0 || $iterm eq $pin} {
      continue
    }
    set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
    if {$output ne "" && [$output getNet] eq [[$register findITerm D] getNet]} {
      move_to_pad $inst $pin
      continue
    }
    lappend others $iterm
    if {![test_only $iterm]} {
      lappend logic "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $others] > 0} {
    set buffer_name port_buffer_[string map {\[ _ \] {}} $name]
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0] \
      -net [get_nets [$q_net getName]] \
      -load_pins [lmap iterm $others {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -buffer_name $buffer_name -net_name ${buffer_name}_out
    move_to_pad [[driver_of [[lindex $others 0] getNet]] getInst] $pin
    incr isolated
  }
  port_note [format "  %-14s %s%s" $name [plain [$register getName]] \
    [expr {[llength $cells] ? " through [join [lmap inst $cells {plain [$inst getName]}] {, }]" : ""}]]
  if {[llength $logic] > 0} {
    port_note [format "  %-14s   also drives logic: %s" "" [join [lrange $logic 0 5] {, }]]
  }
}
port_note "buffers between a port register and its other loads: $isolated"

# Registers that an input pad selects: the pad's net, through buffers and
# the functional side of a multiplexer that the mode pins hold, reaches the
# select pins of multiplexers in front of their D pins. Mode pins, which the
# SDC holds, select nothing here. Such registers (the
# output link's, under out_ready) go beside the input pad, even where they
# also drive an output pad, because the select arrives late in the cycle
# and the output pads have time to spare.
proc trace_select {net} {
  set cells {}
  set registers {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads_of [lindex $nets $i]] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[removable $inst]} {
        lappend cells $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin in {A0 A1} && [$inst findITerm S] ne "NULL" && ![test_only $iterm]} {
        lappend cells $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "S" && [$inst findITerm X] ne "NULL"} {
        foreach load [loads_of [[$inst findITerm X] getNet]] {
          if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            lappend cells $inst
            lappend registers [$load getInst]
          }
        }
      }
    }
  }
  return [list $cells $registers]
}

# Input registers
port_note ""
port_note "input pads"
foreach port $input_ports {
  lassign $port name pin
  lassign [trace_input [$pin getNet]] registers
  if {[llength $registers] == 0} {
    set cells {}
    set registers {}
    if {[sta::pin_sim_logic_value [get_pins [$pin getName]]] ni {0 1}} {
      lassign [trace_select [$pin getNet]] cells registers
    }
    if {[llength $registers] == 0} {
      port_note [format "  %-14s no register takes D from the pad" $name]
      continue
    }
    foreach inst $cells {
      move_to_pad $inst $pin
    }
    foreach register $registers {
      move_to_pad $register $pin
    }
    port_note [format "  %-14s selects %d registers through %d cells: %s" $name [llength $registers] \
      [llength $cells] [join [lmap inst [lrange $registers 0 3] {plain [$inst getName]}] {, }]]
    continue
  }
  foreach register $registers {
    move_to_pad $register $pin
  }
  port_note [format "  %-14s %s" $name [join [lmap inst $registers {plain [$inst getName]}] {, }]]
}
port_note ""
port_note "cells moved beside their pads: [llength $moved]"
