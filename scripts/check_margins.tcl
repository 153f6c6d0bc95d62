# Pin loads against their limits on the final layout, one corner
#
# Needs CHECK_DB, CHECK_SPEF, CHECK_CORNER (slow or fast), SDC_FILE, THREADS
# and LOADS_OUT. Writes every pin's slew or capacitance over 80% of its
# limit, then a closing line with the number of pins listed.

set ::clock_tree_built 1
set corners [list $::env(CHECK_CORNER)]
set stage_input [file tail $::env(CHECK_DB)]
set ::env(BUILD_DIR) [file dirname [file normalize $::env(CHECK_DB)]]
source [file join [file dirname [info script]] .. flow open.tcl]
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set report $::env(LOADS_OUT).rpt
report_check_types -max_slew -max_capacitance -max_count 10000000 -digits 4 > $report
set out [open $::env(LOADS_OUT) w]
set kind ""
set listed 0
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $line -> name limit value]} {
    continue
  }
  incr listed
  if {$kind eq "" || $limit <= 0 || $value <= 0.8 * $limit} {
    continue
  }

  # Ports and the pads' board-facing pins carry the board load
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set side core
  if {$iterm in {NULL {}} || [[$iterm getMTerm] getName] eq "pad"} {
    set side board
  }
  puts $out [format "%s\t%s\t%.4f\t%s\t%s\t%s" $kind $side [expr {$value / $limit}] $value $limit $name]
}
close $file
puts $out "listed\t$listed"
close $out
