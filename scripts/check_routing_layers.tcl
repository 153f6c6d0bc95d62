# Routing layers by net on a routed database (CHECK_DB)

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL routing_layers          no routed database (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Layers from Metal1 to TopMetal2 in stack order. A layer is above Metal5
# when its number in the stack is higher, so a pin via is judged by its cut
# layer and TopVia1 counts as above.
set stack {}
set top_signal [[$tech findLayer Metal5] getNumber]
set top_supply [[$tech findLayer TopMetal2] getNumber]
foreach layer [$tech getLayers] {
  if {[$layer getNumber] >= [[$tech findLayer Metal1] getNumber]} {
    lappend stack [$layer getName]
  }
}
set counts [dict create]
proc count {column layer} {
  dict incr ::counts "$column [$layer getName]"
}
proc above {layer limit} {
  expr {[$layer getNumber] > $limit}
}

# A via by its cut layer, the one just above its bottom layer
proc via_layers {via} {
  set bottom [$via getBottomLayer]
  list [$bottom getUpperLayer] $bottom [$via getTopLayer]
}

# Flow settings
set setting_faults {}
if {$max_routing_layer ne "Metal5"} {
  lappend setting_faults "max routing layer $max_routing_layer"
}
if {[lsearch -exact $signal_layers $min_routing_layer] < 0} {
  lappend setting_faults "min routing layer $min_routing_layer"
}
set detail "flow routes signals on $min_routing_layer to $max_routing_layer"
if {[llength $setting_faults]} {
  set detail [join $setting_faults {; }]
}
result flow_layers [expr {[llength $setting_faults] == 0}] $detail

# Net classes
#
# Supply nets are VDD, VSS, IOVDD and IOVSS as POWER or GROUND special nets.
# Every other net is a core net, whatever its type, and stays on Metal5 or
# below.
set supply_names {VDD VSS IOVDD IOVSS}
set supply_faults {}
proc supply {net} {
  expr {[$net getName] in $::supply_names && [$net getSigType] in {POWER GROUND}}
}
foreach name $supply_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_faults "no net $name"
  } elseif {![supply $net] || ![$net isSpecial]} {
    lappend supply_faults "$name is a [$net getSigType] net, special [$net isSpecial]"
  }
}

# Pad connection
#
# A port reaches the package through the kit's bond pad, a cover cell on
# TopMetal2 beside its pad cell. The port pin drawn on that bond pad and any
# shape of the port's net inside the bond pad, or inside the pad cell whose
# pin pad it meets, belong to the pad and are left out. Only nets that
# connect a bond pad have such boxes, so the core side of a pad cell (p2c,
# c2p) is judged like any other net.
proc pad_boxes {net} {
  set boxes {}
  set bond 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isCover] && [string match bondpad* [$master getName]]} {
      set bond 1
      lappend boxes [[$iterm getInst] getBBox]
    } elseif {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  expr {$bond ? $boxes : {}}
}
proc inside {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Wires and vias of every net
set high_wires {}
set high_vias {}
set high_supply {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  set is_supply [supply $net]
  set limit [expr {$is_supply ? $top_supply : $top_signal}]
  set pad [expr {$is_supply ? {} : [pad_boxes $net]}]
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via {*}[via_layers $via] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          set layer [$shape getTechLayer]
          lappend shapes [list wire $layer $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via {*}[via_layers $via] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set layer [$box getTechLayer]
        lappend shapes [list wire $layer $layer $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape kind layer bottom top x0 y0 x1 y1
    if {[llength $pad] && [inside $pad $x0 $y0 $x1 $y1]} {
      count pad $layer
      continue
    }
    set high [expr {[above $top $limit] || [above $bottom $limit]}]
    if {$is_supply} {
      count supply $layer
      if {$high} {
        lappend high_supply "[$net getName] [$layer getName]"
      }
    } else {
      count $kind $layer
      if {$high} {
        set where [format "%s %s at (%.2f %.2f)" [$net getName] [$layer getName] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
        if {$kind eq "via"} {
          lappend high_vias $where
        } else {
          lappend high_wires $where
        }
      }
    }
  }
}

# Pins of core cells (standard cells, fillers, taps and macros), taken from
# their masters, and the ports
set master_pins [dict create]
set high_pins {}
foreach net [$block getNets] {
  set is_supply [supply $net]
  set column [expr {$is_supply ? "supply" : "pin"}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isCore] && ![$master isBlock]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {![dict exists $master_pins $mterm]} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry isVia]} {
            lappend layers [lindex [via_layers [$geometry getTechVia]] 0]
          } else {
            lappend layers [$geometry getTechLayer]
          }
        }
      }
      dict set master_pins $mterm $layers
    }
    foreach layer [dict get $master_pins $mterm] {
      count $column $layer
      if {!$is_supply && [above $layer $top_signal]} {
        lappend high_pins "[$net getName] at [[$iterm getInst] getName]/[$mterm getName] [$layer getName]"
      }
    }
  }
}
set ports_on_bond_pads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set is_supply [expr {$net ne "NULL" && [supply $net]}]
  set pad [expr {$is_supply || $net eq "NULL" ? {} : [pad_boxes $net]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[llength $pad] && [inside $pad [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr ports_on_bond_pads
        count pad $layer
      } elseif {$is_supply} {
        count supply $layer
      } else {
        count pin $layer
        if {[above $layer $top_signal]} {
          lappend high_pins "port [$bterm getName] [$layer getName]"
        }
      }
    }
  }
}

# Counts
puts [format "     %-10s %9s %9s %9s %9s %9s" layer wires vias pins supply pad]
foreach name $stack {
  set row {}
  foreach column {wire via pin supply pad} {
    lappend row [expr {[dict exists $counts "$column $name"] ? [dict get $counts "$column $name"] : 0}]
  }
  puts [format "     %-10s %9d %9d %9d %9d %9d" $name {*}$row]
}

proc listed {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ", first [join [lrange $items 0 2] {; }]"
}
result signal_wires [expr {[llength $high_wires] == 0}] \
  "[llength $high_wires] core-net wire segments above Metal5[listed $high_wires]"
result signal_vias [expr {[llength $high_vias] == 0}] \
  "[llength $high_vias] core-net vias reaching above Metal5[listed $high_vias]"
result signal_pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] core-cell and port pin shapes above Metal5[listed $high_pins],\
 $ports_on_bond_pads port pins on their bond pads left out"
set detail "[llength $high_supply] supply shapes above TopMetal2[listed $high_supply]"
if {[llength $supply_faults]} {
  append detail ", [join $supply_faults {; }]"
}
result supply_layers [expr {[llength $high_supply] == 0 && [llength $supply_faults] == 0}] $detail

puts "[expr {$failures ? "FAIL" : "PASS"}] routing_layers: $failures failing items"
if {$failures} {
  exit 1
}
