# Endpoint slacks and pin loads of one layout on one SPEF at one corner
#
# Needs BUILD_DIR (folder of the database), CORR_DB, CORR_SPEF, CORR_CORNER,
# SDC_FILE, THREADS and CORR_OUT. Writes one line an endpoint and check
# (slack, side, role, pin) and one line a driver pin over 80% of its
# capacitance or slew limit (kind, ratio, value, limit, pin).

set ::clock_tree_built 1
set corners [list $::env(CORR_CORNER)]
set stage_input $::env(CORR_DB)
source [file join [file dirname [info script]] .. flow open.tcl]
read_spef $::env(CORR_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(CORR_OUT) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "slack\t%s\t%s\t%.6f\t%s" $side [$end check_role] \
      [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
  }
}

# Pin loads against their limits
set rules $::env(CORR_OUT).rules
report_check_types -max_capacitance -max_slew -max_count 100000 -digits 4 > $rules
set kind ""
set file [open $rules]
foreach line [split [read $file] \n] {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    continue
  }
  if {$kind ne "" && [regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $line -> pin limit value]} {
    if {$limit > 0 && $value > 0.8 * $limit} {
      puts $out [format "%s\t%.4f\t%s\t%s\t%s" $kind [expr {$value / $limit}] $value $limit $pin]
    }
  }
}
close $file
close $out
