# Routing in two steps, chosen by ROUTE_STEP: global route (global), then
# fill cells, detailed route and antenna diodes (detail). Each step starts
# from the database of the one before.

set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
set stage_input [dict get {global 7_2_repair.odb detail 8_1_grt.odb} $step]
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set report [open $build/reports/8_route_$step.rpt w]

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
  note [format "%-14s setup wns %.3f tns %.1f, hold wns %.3f tns %.1f" $label {*}$values]
}

set diode sg13g2_antennanp
set antenna_margin 30

if {$step eq "global"} {

  # Global route
  #
  # Metal2 carries the pin access and Metal3 the memories' pin escapes, so
  # both are held well below full. Crowding Metal2 slows the detailed
  # router more than anything else at this size.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  pin_access
  global_route -congestion_report_file $build/reports/8_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  slacks "global route"

  # Repair on global routes
  #
  # Nets that the placement estimate takes straight go round the memories
  # once routed. In r09 a gate beside window bank 0 drove a net into the
  # window channel round the bank's end, with 2.3 ns of slew, and setup read
  # -4.26 ns here against -0.09 ns after the tree. Repair runs on the global
  # routes' parasitics, then placement is legalized and the design routed
  # again from scratch, since setup repair inside an incremental global
  # route stopped with GRT-0229 (an edge usage of 65535). Two rounds took
  # that run to -0.35 ns, and the ECO stage repairs the rest on the routed
  # wires.
  for {set round 0} {$round < 2 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < -0.05} {incr round} {
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin 0.15 -max_passes 2000
    detailed_placement
    check_placement -verbose
    global_route -congestion_report_file $build/reports/8_1_congestion.rpt
    estimate_parasitics -global_routing
    slacks "repair round $round"
  }

  # Antennas are only counted here. Diodes placed on global routes stopped
  # the incremental reroute of this design with GRT-0183 (heap underflow in
  # the 3D maze router), so they go in after detailed routing, on the
  # router's own wires.
  note "antenna violations on global routes: [check_antennas -report_file $build/reports/8_1_antennas.rpt]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_1_rules.rpt
  close $report
  write_db $build/8_1_grt.odb

} else {

  # Fill cells
  #
  # The kit's decap cells break M1.b beside some cells, so only plain fill
  # cells go in, and before detailed routing, which then routes around them.
  # The wide ones come first: their Activ and GatPoly (about a third of
  # their area each, against a quarter for the narrow ones) carry the rows'
  # share of the chip's global Activ and GatPoly density.
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  if {![grt::have_routes]} {
    error "8_1_grt.odb holds no global routes"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Detailed route
  set route_options [list -output_drc $build/reports/8_2_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_options

  # Antenna repair after routing needs room for its diodes, so the fill cells
  # come out around it and go back afterwards.
  # A ratio margin of 30% leaves room for what the next round adds.
  for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $build/reports/8_2_antennas.rpt]
    note "antenna violations before round $round: $violations"
    if {$violations == 0} {
      break
    }
    remove_fillers
    if {[catch {repair_antennas $diode -iterations 1 -ratio_margin $antenna_margin} message]} {
      note "antenna repair stopped: $message"
      filler_placement $fill_cells
      global_connect
      break
    }
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
  note "antenna violations left: [check_antennas -report_file $build/reports/8_2_antennas.rpt]"

  set markers 0
  if {[file exists $build/reports/8_2_route_drc.rpt]} {
    set file [open $build/reports/8_2_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  note "router violations: $markers"
  close $report

  write_db $build/8_2_route.odb
}
