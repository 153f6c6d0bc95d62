# Clock-path slew at every pin of the clock trees, for each mode and corner
# whose SDC limits it with set_max_transition -clock_path
#
# Run with CHECK_DB (and CHECK_SPEF_SLOW, CHECK_SPEF_FAST where extracted).
# CHECK_SDC_DIR holds kilim_func.sdc, kilim_shift.sdc and kilim_capture.sdc.
# Each mode and corner is timed in an openroad session of its own, which
# this script starts on itself with CLOCK_SLEW_MODE and CLOCK_SLEW_CORNER.

set root [file normalize [file join [file dirname [info script]] ..]]
set modes {func shift capture}
set sdc_dir $root/constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
  set sdc_dir $::env(CHECK_SDC_DIR)
}

proc fail {item detail} {
  puts [format "%-4s %-22s %s" FAIL $item $detail]
  puts "0 passed, 1 failed"
  exit 1
}

# SDC commands, with continued lines joined and comments left out
proc commands {path} {
  set handle [open $path]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend found $line
  }
  return $found
}

proc clock_limits {path} {
  set found {}
  foreach line [commands $path] {
    if {[lindex [split $line] 0] eq "set_max_transition" && [string first -clock_path $line] >= 0} {
      lappend found $line
    }
  }
  return $found
}

if {![info exists ::env(CLOCK_SLEW_MODE)]} {

  # Which modes limit clock slew at all
  set limited {}
  foreach mode $modes {
    set path $sdc_dir/kilim_$mode.sdc
    if {![file exists $path]} {
      fail clock_slew "SDC $path is missing"
    }
    if {[llength [clock_limits $path]]} {
      lappend limited $mode
    }
  }
  if {[llength $limited] == 0} {
    puts [format "%-4s %-22s %s" N/A clock_slew \
      "the check does not apply: no SDC sets a clock slew limit (set_max_transition -clock_path in\
 [join [lmap mode $modes {format kilim_$mode.sdc}] {, }])"]
    exit 0
  }
  if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail clock_slew "database '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]' is missing"
  }

  # One session for each limited mode and corner
  set failed 0
  set passed 0
  foreach mode $modes {
    if {[lsearch -exact $limited $mode] < 0} {
      puts [format "%-4s %-22s %s" N/A clock_slew_$mode "kilim_$mode.sdc sets no clock slew limit"]
      continue
    }
    foreach corner {slow fast} {
      set ::env(CLOCK_SLEW_MODE) $mode
      set ::env(CLOCK_SLEW_CORNER) $corner
      set item clock_slew_${mode}_$corner
      catch {exec openroad -no_init -exit [file normalize [info script]] 2>@1} output
      foreach line [split $output \n] {
        if {[regexp "^(PASS|FAIL) +$item |^     over: " $line]} {
          puts $line
        }
      }
      if {[regexp -line "^PASS +$item " $output]} {
        incr passed
      } else {
        incr failed
        if {![regexp -line "^FAIL +$item " $output]} {
          set reason [lsearch -inline -regexp [lreverse [split $output \n]] {\[ERROR}]
          if {$reason eq ""} {
            set reason [lindex [split [string trim $output] \n] end]
          }
          puts [format "%-4s %-22s %s" FAIL $item "the session did not finish: $reason"]
        }
      }
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# One mode at one corner
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set item clock_slew_${mode}_$corner
set corners [list $corner]
set stage_input [file tail $::env(CHECK_DB)]
set ::env(BUILD_DIR) [file dirname [file normalize $::env(CHECK_DB)]]
set ::env(SDC_FILE) [file normalize $sdc_dir/kilim_$mode.sdc]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source $root/flow/open.tcl
set_propagated_clock [all_clocks]

set spef_variable CHECK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  if {![file exists $::env($spef_variable)]} {
    fail $item "SPEF $::env($spef_variable) is missing"
  }
  if {[catch {read_spef $::env($spef_variable)} message]} {
    fail $item "cannot read $::env($spef_variable): $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    fail $item "$::env($spef_variable) does not match the database: [string trim $annotation]"
  }
  set parasitics "SPEF [file tail $::env($spef_variable)]"
} elseif {[catch {estimate_parasitics -global_routing} message]} {
  fail $item "no SPEF given and no global routes to estimate from: $message"
} else {
  set parasitics "global routes"
}

# Limits by clock and edge
#
# Each set_max_transition -clock_path line of the SDC is evaluated again,
# with the command replaced, so that its clock list is read by the timer.
set limits [dict create]
proc record_limit {args} {
  set edges {rise fall}
  set clock_path 0
  set values {}
  foreach word $args {
    switch -- $word {
      -clock_path {set clock_path 1}
      -data_path {}
      -rise {set edges rise}
      -fall {set edges fall}
      default {lappend values $word}
    }
  }
  if {!$clock_path || [llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "cannot read set_max_transition $args"
  }
  lassign $values limit objects
  foreach clock $objects {
    set name [get_name $clock]
    foreach edge $edges {
      if {![dict exists $::limits $name $edge] || $limit < [dict get $::limits $name $edge]} {
        dict set ::limits $name $edge $limit
      }
    }
  }
}
foreach line [clock_limits $::env(SDC_FILE)] {
  if {[catch {uplevel #0 [regsub {^set_max_transition} $line record_limit]} message]} {
    fail $item "cannot read '$line': $message"
  }
}
if {[dict size $limits] == 0} {
  fail $item "the clock slew limits of kilim_$mode.sdc name no clock"
}

# Clock network pins
#
# From each clock's source, every load pin of a clock net is taken, and
# every output of that cell which the timer still sees a clock on, so the
# walk passes buffers, gates, muxes and pads and stops at clock pins. The
# board side of the pads (bond pads and pad pins) carries the board's edge
# and is walked through but not judged.
proc clock_names {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  lmap clock [get_property $pin clocks] {get_name $clock}
}
set nets {}
foreach name [dict keys $limits] {
  foreach source [get_property [get_clocks $name] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      fail $item "clock $name has its source on an inner pin, which this check does not walk"
    }
    lappend nets [$bterm getNet]
  }
}
set pins [dict create]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal] || [dict exists $pins [$iterm getName]]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isCover] && !([$master isPad] && [[$iterm getMTerm] getName] eq "pad")} {
      dict set pins [$iterm getName] 1
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0 &&
          [llength [clock_names [$output getName]]]} {
        if {!([$master isPad] && [[$output getMTerm] getName] eq "pad")} {
          dict set pins [$output getName] 1
        }
        lappend nets [$output getNet]
      }
    }
  }
}

set checked 0
set over {}
set worst {0 "" 0}
foreach name [dict keys $pins] {
  set clocks [clock_names $name]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set limit ""
    foreach clock $clocks {
      if {[dict exists $limits $clock $edge]} {
        set value [dict get $limits $clock $edge]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$limit eq ""} {
      continue
    }
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq "" || abs($slew) > 1e20} {
      continue
    }
    incr checked
    if {$slew - $limit > [lindex $worst 0] - [lindex $worst 2] || [lindex $worst 1] eq ""} {
      set worst [list $slew "$name ($edge)" $limit]
    }
    if {$slew > $limit} {
      lappend over [list $slew [format "%s %s %.3f ns" $name $edge $slew]]
    }
  }
}
if {$checked == 0} {
  fail $item "no clock pin carries a limited clock"
}
puts [format "%-4s %-22s %s" [expr {[llength $over] ? "FAIL" : "PASS"}] $item \
  [format "%d pin edges, worst %.3f ns at %s against %.3f ns, %d over, %s" $checked {*}[lrange $worst 0 1] \
    [lindex $worst 2] [llength $over] $parasitics]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts "     over: [lindex $entry 1]"
}
exit [expr {[llength $over] > 0}]
