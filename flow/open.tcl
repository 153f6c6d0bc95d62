# Open the previous stage's database with both corners and the func SDC

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/$stage_input

# Liberty by corner, memories found from the blocks in the database
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}

# A stage may load the slow corner alone by setting corners first.
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cells pads srams
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  read_liberty -corner $corner $platform_dir/lib/$pads.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$srams.lib
  }
}

# The pads are placed by the floorplan, and repair never swaps one.
set_dont_use [get_lib_cells */sg13g2_IOPad*]

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gates on setup paths within window ns of the worst whose output slew
# passes limit ns take the next stronger cell of their kind, or a buffer at
# their output where there is none. Returns the number of gates changed.
proc speed_slow_stages {window limit} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set drivers [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$worst + $window}]] {
    # The path's pins run from the endpoint back to the clock source, and
    # those after the startpoint belong to the clock tree.
    set pins [[$end path] pins]
    set start [lsearch -exact $pins [get_property $end startpoint]]
    foreach pin [lrange $pins 0 $start] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" ||
          [get_property $pin slew_max] <= $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore] || [$inst isDoNotTouch]} {
        continue
      }
      dict set drivers [$iterm getName] $iterm
    }
  }
  set changed 0
  foreach name [lsort [dict keys $drivers]] {
    if {[strengthen [dict get $drivers $name] slow_stage_[string map {/ _ . _ \[ _ \] _ \\ {}} $name]] ne "none"} {
      incr changed
    }
  }
  return $changed
}

# A driver takes the next stronger cell of its kind. A cell with no stronger
# kind, or a memory output, gets a buffer right at its output pin, which
# takes all of its loads. Returns swapped, buffered or none.
proc strengthen {output buffer_name} {
  set inst [$output getInst]
  if {[regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} {
    foreach stronger {2 4 8 16} {
      set master [[ord::get_db] findMaster ${kind}_$stronger]
      if {$stronger > $drive && $master ne "NULL"} {
        $inst swapMaster $master
        return swapped
      }
    }
  }
  set net [sta::find_net [[$output getNet] getName]]
  if {$net eq "NULL" || $net eq ""} {
    return none
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [$iterm getName]]
    }
  }
  lassign [$output getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMax]
    set y [$box yMin]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $buffer_name
  return buffered
}
