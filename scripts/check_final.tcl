# Insertion delay and hold-buffer area on the routed database (CHECK_DB)
#
# CHECK_SPEF names the slow corner's parasitics. Without it the global
# routes stand in, and a database without them fails.

set root [file normalize [file join [file dirname [info script]] ..]]
set results {}

proc result {item ok detail} {
  lappend ::results [list $item $ok $detail]
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  set failed 0
  foreach entry $::results {
    if {![lindex $entry 1]} {
      incr failed
    }
  }
  puts "[expr {[llength $::results] - $failed}] passed, $failed failed"
  exit [expr {$failed > 0}]
}

set latency_limit 3.5
set hold_limit 0.08

# Both hold repairs (the repair stage and the ECO) use repair_timing, which
# names every buffer it inserts hold<N>.
set hold_prefixes {hold}

set sdc $root/constraints/kilim_func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
foreach {name path} [list database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}] constraints $sdc] {
  if {$path eq "" || ![file exists $path]} {
    result inputs 0 "$name file '$path' is missing"
    finish
  }
}

# The flow's own opening: slow corner alone, with its Liberty and memories
set corners slow
set stage_input [file tail $::env(CHECK_DB)]
set ::env(BUILD_DIR) [file dirname [file normalize $::env(CHECK_DB)]]
set ::env(SDC_FILE) [file normalize $sdc]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source $root/flow/open.tcl
set_propagated_clock [all_clocks]

# Hold-buffer area over the standard-cell area, fill cells left out
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  foreach prefix $hold_prefixes {
    if {[string match $prefix* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
      break
    }
  }
}
if {$cell_area <= 0} {
  result hold_buffers 0 "no standard cells in the database"
} else {
  set share [expr {$hold_area / $cell_area}]
  result hold_buffers [expr {$share < $hold_limit}] \
    [format "%d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (fill left out), limit %.0f%%" \
      $hold_cells $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_limit}]]
}

# Parasitics of the slow corner
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    result parasitics 0 "SPEF $::env(CHECK_SPEF) is missing"
    finish
  }
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    result parasitics 0 "cannot read $::env(CHECK_SPEF): $message"
    finish
  }

  # A SPEF that names nets or pins this database lacks leaves parts of
  # nets without wire, which would make every delay look short.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    result parasitics 0 "cannot read the annotation report: $annotation"
    finish
  }
  if {$partial > 0} {
    result parasitics 0 \
      "$partial drivers partly without parasitics in $::env(CHECK_SPEF), which does not match the database"
    finish
  }
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)], $unannotated drivers unannotated"
} elseif {[catch {estimate_parasitics -global_routing} message]} {
  result parasitics 0 "no SPEF given and no global routes to estimate from: $message"
  finish
} else {
  set parasitics "estimated from the global routes"
}

# Insertion delay
#
# The rising arrival at every register and memory clock pin that core_clk
# reaches, counted from the core_clk pin, so the input pad is included.
set core_clock [get_clocks -quiet core_clk]
if {[llength $core_clock] == 0} {
  result insertion_delay 0 "no clock core_clk in [file tail $sdc]"
  finish
}
set values {}
set missing {}
set memory_values {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend values $arrival
  lappend arrivals [list $arrival [get_full_name $pin]]
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    lappend memory_values $arrival
  }
}
proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
if {[llength $values] == 0} {
  result insertion_delay 0 "no register clock pin on core_clk ($parasitics)"
} else {
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  set longest [lindex $arrivals 0 0]
  result insertion_delay [expr {$longest <= $latency_limit && [llength $missing] == 0}] \
    [format "max %.3f ns at %s, mean %.3f, min %.3f over %d clock pins, limit %.1f ns, slow corner with the\
 SDC's derates, %s%s" $longest [lindex $arrivals 0 1] [mean $values] [tcl::mathfunc::min {*}$values] \
      [llength $values] $latency_limit $parasitics \
      [expr {[llength $missing] ? ", [llength $missing] pins without arrival ([lindex $missing 0])" : ""}]]
  foreach entry [lrange $arrivals 0 4] {
    puts [format "     latest: %.3f ns %s" {*}$entry]
  }
  if {[llength $memory_values]} {
    puts [format "     memories: %d clock pins, max %.3f ns, mean %.3f" [llength $memory_values] \
      [tcl::mathfunc::max {*}$memory_values] [mean $memory_values]]
  }
}

finish
