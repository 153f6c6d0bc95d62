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
