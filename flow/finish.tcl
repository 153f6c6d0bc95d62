# Final database, hand-off views and the filled GDS with its seal ring
#
# Without VIEW_CORNER this writes final.odb, the DEF, netlist, SDC and LEF
# abstract, and streams final.gds. With VIEW_CORNER set to a corner it
# loads that corner alone and writes its SPEF and Liberty model, because a
# session with several corners gives every view the slow corner's delays.
# VIEW_INPUT names another database, whose SPEF alone is written (the ECO
# stage reads the routed database's so).

set ::clock_tree_built 1
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
  set stage_input final.odb
  set view_name kilim
  if {[info exists ::env(VIEW_INPUT)]} {
    set stage_input $::env(VIEW_INPUT)
    set view_name [file rootname $stage_input]
  }
} else {
  set stage_input 9_eco.odb
}
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

if {![info exists ::env(VIEW_CORNER)]} {

  # The database and DEF are written before any extraction, which would
  # drop the router's patches.
  write_db $build/final.odb
  write_def $build/final.def

  # Hand-off netlist and constraints. Fill cells carry no logic and leave
  # the netlist.
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
  write_sdc -no_timestamp $build/final.sdc
  write_abstract_lef -bloat_occupied_layers $build/kilim.lef

  # Seal ring around the whole die, from the kit's own script
  set die [$block getDieArea]
  set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
  set ::env(PDK) ihp-sg13g2
  set ::env(KLAYOUT_PATH) $klayout_dir
  set ::env(KLAYOUT_HOME) $klayout_dir
  exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/sealring.py \
    -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] \
    -rd output=$build/sealring.gds >@ stdout 2>@ stderr

  # GDS with the kit's cells, the seal ring, no-fill over the keep-out and
  # density fill
  set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
  set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds]
  foreach master $sram_masters {
    lappend lefs $sram_dir/lef/$master.lef
    lappend gds_files $sram_dir/gds/$master.gds
  }
  # The memories' GDS leaves some of their LEF's placeholder cells empty.
  set allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
  set keep_out [[odb::dbStringProperty_find $block keep_out] getValue]
  set row [lindex [$block getRows] 0]
  set rows [list [expr {[lindex [$row getOrigin] 1] / double($dbu)}] [expr {[[$row getSite] getHeight] / double($dbu)}]]
  exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
    -rd def_file=$build/final.def -rd out=$build/final.gds \
    -rd lyt=$platform_dir/sg13g2.lyt -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join $lefs] -rd gds_files=[join $gds_files] -rd seal=$build/sealring.gds \
    -rd keep_out=$keep_out -rd rows=$rows -rd allow_empty=$allow_empty >@ stdout 2>@ stderr

} else {

  # Parasitics of one corner. The platform's rules are nominal. Sign-off
  # scales capacitance alone, by 1.12 at the slow corner and 0.88 at the
  # fast one, and keeps resistance, so the flow does the same. Scaling both
  # by 11% read setup up to 43 ps better than sign-off on r15's layout.
  set corner $::env(VIEW_CORNER)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $build/${view_name}_$corner.spef

  # Liberty model of the chip at that corner. The model counts its own
  # clock latency, so the source latency is zeroed.
  if {$view_name eq "kilim"} {
    read_spef $build/kilim_$corner.spef
    set_clock_latency -source 0 [all_clocks]

    # A model written with out_clk as a generated clock relates out_clk's
    # arcs to itself, and Liberty readers drop them. Without it, out_clk
    # takes its arcs from core_clk like out_data.
    delete_generated_clock [get_clocks out_clk]
    write_timing_model -library_name kilim_$corner $build/kilim_$corner.lib
  }
}
