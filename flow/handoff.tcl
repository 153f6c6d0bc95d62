# Hand-off views beyond the flow's own, from final.odb
#
# VIEW_CORNER set: SPEF and Liberty model of that corner, alone in the
# session, because a session with several corners gives every view the slow
# corner's delays. VIEW_MODE set: that mode's SDC, read from SDC_FILE.
# Neither: the netlist with every cell and supply pin, and the netlist
# without physical-only cells.

set ::clock_tree_built 1
set stage_input final.odb
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners slow
}
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_CORNER)]} {

  # Parasitics, scaled as in finish.tcl, with the typical corner at the
  # platform's nominal rules
  set corner $::env(VIEW_CORNER)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $build/kilim_$corner.spef

  # Timing model, with the source latency zeroed since the model counts
  # the chip's own clock latency
  read_spef $build/kilim_$corner.spef
  set_clock_latency -source 0 [all_clocks]

  # With out_clk defined on its own port, the model relates that port's
  # arcs to itself, and Liberty readers drop them. Without the generated
  # clock, out_clk gets its arcs from core_clk, and out_data already has its
  # arcs from core_clk either way.
  delete_generated_clock [get_clocks out_clk]
  write_timing_model -library_name kilim_$corner $build/kilim_$corner.lib

} elseif {[info exists ::env(VIEW_MODE)]} {

  write_sdc -no_timestamp $build/kilim_$::env(VIEW_MODE).sdc

} else {

  # Physical-only cells have no logic function and touch no signal net
  # inside the chip: core fill and decaps, I/O fillers, corner cells and bond
  # pads. Antenna diodes stay, because they load their nets and the SPEF
  # names their pins. Supply pads stay, since they carry the supply pins.
  set physical_types {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER COVER_BUMP
    ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set physical_only {}
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
      incr removed
      if {[$master getName] ni $physical_only} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "physical-only masters: [lsort $physical_only]"
  puts "physical-only instances: $removed of [llength [$block getInsts]]"

  write_verilog -include_pwr_gnd $build/kilim_physical.v
  write_verilog -remove_cells $physical_only $build/kilim.v
}
