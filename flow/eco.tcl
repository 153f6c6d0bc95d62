# ECO on the routed database: the remaining setup, hold and slew misses are
# repaired on sign-off's parasitics where a sign-off run left them, and only
# the nets that changed are routed again

set ::clock_tree_built 1
set stage_input 8_2_route.odb
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set report [open $build/reports/9_eco.rpt w]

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
  note [format "%-10s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f, slew misses %d" $label {*}$values]
  return $values
}

# The fill cells come out first, so that new and resized cells find room
# and the parasitics below are read on the netlist that repair will edit.
remove_fillers

# Parasitics
#
# Sign-off extracts each corner afresh into build/signoff/kilim/parasitics.
# Without them the global routes stand in. Extraction here would drop the
# router's patches from the database that this stage writes.
set spef_dir [file join [file dirname $build] signoff kilim parasitics]
set spef_files {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
set signoff_parasitics 1
foreach {corner file} $spef_files {
  if {![file exists $spef_dir/$file]} {
    set signoff_parasitics 0
  }
}
if {$signoff_parasitics} {
  foreach {corner file} $spef_files {
    read_spef -corner $corner $spef_dir/$file
  }
  note "parasitics: sign-off's, from $spef_dir"
} else {
  estimate_parasitics -global_routing
  note "parasitics: estimated from the global routes"
}

lassign [slacks "routed"] setup_wns setup_tns hold_wns hold_tns slew_misses
set hold_margin 0.03
if {$setup_wns >= 0 && $hold_wns >= $hold_margin && $slew_misses == 0} {
  note "nothing to repair"
  close $report
  file copy -force $build/8_2_route.odb $build/9_eco.odb
  exit
}

# Repair
#
# Placed cells are locked, so that only new and resized cells move when the
# placement is legalised. Each net whose pins changed or moved loses its
# wires, and the detailed router takes them again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -max_passes 2000
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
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

set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "changed cells $changed_cells, nets to route again [dict size $changed_nets]"

# Setup repair inside an incremental global route stopped this design with
# GRT-0228 (an edge usage of 65535), so the guides are made afresh once the
# edits are done. Nets that kept their wires keep them in detailed routing.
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

# Sign-off's parasitics no longer describe the changed nets, so the result
# is read on the global routes, and sign-off judges it afresh.
estimate_parasitics -global_routing
slacks "repaired"
close $report
write_db $build/9_eco.odb
