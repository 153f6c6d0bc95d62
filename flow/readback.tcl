# Hand-off views read back as a customer's tools read them, one corner and
# mode a session: LEF, Liberty model, netlist, SPEF and SDC

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)
set failures 0

proc result {item passed text} {
  puts [format "%s %-24s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] "$::corner/$::mode" $item $text]
  if {!$passed} {
    incr ::failures
  }
}

# Runs a command with its report captured, so that its warnings can be
# counted. A failing command counts as a failed item.
proc captured {item command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^\[?(Warning|WARNING)} $text]
  if {$failed} {
    result $item 0 "error: $error"
  }
  return [list $failed $warnings $text]
}

proc finish {} {
  if {$::failures > 0} {
    puts "READBACK FAIL $::corner/$::mode: $::failures item(s)"
    exit 1
  }
  puts "READBACK PASS $::corner/$::mode"
  exit 0
}

# Every view must be there before anything is read.
set views [dict create \
  lef $build/kilim.lef netlist $build/kilim.v physical $build/kilim_physical.v \
  spef $build/kilim_$corner.spef liberty $build/kilim_$corner.lib sdc $build/kilim_$mode.sdc]
dict for {view file} $views {
  if {![file readable $file] || [file size $file] == 0} {
    result $view 0 "missing or empty: $file"
  }
}
if {$failures > 0} {
  finish
}

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib pad_lib sram_corner

# Memories named by the netlist
set netlist_file [open $build/kilim.v]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $netlist_file]]]
close $netlist_file

# Kit views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $platform_dir/lib/$pad_lib.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}

# Abstract LEF of the chip
lassign [captured lef {read_lef $build/kilim.lef}] failed warnings
set macro [[ord::get_db] findMaster kilim]
if {$macro eq "NULL"} {
  result lef 0 "no macro kilim in [file tail $build/kilim.lef]"
  finish
}
set lef_pins {}
foreach mterm [$macro getMTerms] {
  lappend lef_pins [$mterm getName]
}
set size [format "%.2f x %.2f um" [expr {[$macro getWidth] / 1000.0}] [expr {[$macro getHeight] / 1000.0}]]
result lef [expr {!$failed && $warnings == 0 && [llength $lef_pins] > 0}] \
  "macro kilim $size, [llength $lef_pins] pins, $warnings warnings"

# Netlist without physical-only cells, every cell with a Liberty model
lassign [captured netlist {read_verilog $build/kilim.v; link_design kilim}] failed warnings
if {$failed} {
  finish
}
set ports [get_ports *]
set port_names [lsort [lmap port $ports {get_full_name $port}]]
set cells [get_cells *]
set without_model 0
foreach cell $cells {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"} {
    incr without_model
  }
}
result netlist [expr {$warnings == 0 && $without_model == 0}] \
  "[llength $ports] ports, [llength $cells] cells, $without_model without a Liberty model, $warnings warnings"

# Every signal port of the netlist is a pin of the LEF macro.
set missing [lmap name $port_names {expr {$name in $lef_pins ? [continue] : $name}}]
result lef_pins [expr {[llength $missing] == 0}] \
  "[llength $port_names] netlist ports in the LEF's [llength $lef_pins] pins[expr {[llength $missing] ? ", missing: $missing" : ""}]"

# Physical netlist: every instance of the logical one, and the physical-only
# cells on top
set physical_file [open $build/kilim_physical.v]
set physical_cells [regexp -all -line {^\s*(?!module\M)\w+\s+\S+\s+\(} [read $physical_file]]
close $physical_file
result physical [expr {$physical_cells > [llength $cells]}] \
  "$physical_cells cells, [expr {$physical_cells - [llength $cells]}] of them physical-only"

# Parasitics. Two kinds of driver have nothing to annotate: a port's net,
# which runs from the pad to its bond pad inside the two cells and is a
# special net, and a net without a load. Any other unannotated driver fails.
lassign [captured spef {read_spef $build/kilim_$corner.spef}] failed warnings
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result spef 0 "no annotation summary from report_parasitic_annotation"
} else {
  set partial -1
  set port_nets 0
  set without_load {}
  set others {}
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set listed [lrange [split [string range $annotation [string first "unannotated drivers." $annotation] end] "\n"] 1 end]
  foreach line $listed {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      break
    }
    if {$name eq ""} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      incr port_nets
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [get_ports -quiet -of_objects $net] ne ""} {
      incr port_nets
    } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      lappend without_load $name
    } else {
      lappend others $name
    }
  }
  set counted [expr {$port_nets + [llength $without_load] + [llength $others]}]
  set passed [expr {!$failed && $warnings == 0 && [llength $others] == 0 && $counted == $unannotated && $partial == 0}]
  result spef $passed "$unannotated unannotated drivers: $port_nets on port nets, [llength $without_load] without a load,\
    [llength $others] other[expr {[llength $others] ? " ([lrange $others 0 4])" : ""}]; $partial partially annotated; $warnings warnings"
}

# Constraints of the mode
lassign [captured sdc {read_sdc $build/kilim_$mode.sdc}] failed warnings
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
result sdc [expr {!$failed && $warnings == 0 && [llength $clocks] > 0}] \
  "clocks $clocks, $warnings warnings"

# Worst slack of the paths that start or end at a port
proc worst_port_slack {check} {
  set worst ""
  foreach {from to} [list [all_inputs] {} {} [all_outputs]] {
    set options [list -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
      lappend options -from $from
    } else {
      lappend options -to $to
    }
    foreach path [find_timing_paths {*}$options] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set ::worst_path($check) "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  return $worst
}
foreach {check label} {max setup min hold} {
  set slack [worst_port_slack $check]
  if {$slack eq ""} {
    result port_$label 0 "no timed path at a port"
  } else {
    result port_$label 1 [format "worst %.3f ns, %s" $slack $::worst_path($check)]
  }
}

# Timing model of the chip, read last so that its cell kilim does not meet
# the netlist's top module
lassign [captured liberty {read_liberty $build/kilim_$corner.lib}] failed warnings
set model [get_lib_cells -quiet kilim_$corner/kilim]
if {$failed || $model eq ""} {
  result liberty 0 "no cell kilim in library kilim_$corner"
} else {
  set model_pins [lsort [lmap pin [get_lib_pins kilim_$corner/kilim/*] {get_property $pin name}]]
  set missing [lmap name $port_names {expr {$name in $model_pins ? [continue] : $name}}]
  set arcs 0
  set arc_sets [$model timing_arc_sets]
  set arcs [llength $arc_sets]
  result liberty [expr {$warnings == 0 && [llength $missing] == 0 && $arcs > 0}] \
    "[llength $model_pins] pins, $arcs timing arc sets, $warnings warnings[expr {[llength $missing] ? ", ports missing: $missing" : ""}]"
}

finish
