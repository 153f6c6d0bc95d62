# Negative case for the floorplan check: eight chains stitched round the
# scan cells in name order, with 20 cells of each of chains 1 to 7 moved onto
# chain 0, which leaves the longest and shortest chains about 16% apart
#
# The chains start at the output of each in_data hold multiplexer, as the
# DFT stage stitches them. The check counts from there, so a chain tied to
# the pad itself would read as empty.

read_db $::env(BUILD_DIR)/6_dpl.odb
set block [ord::get_db_block]

set chains [lrepeat 8 {}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lset chains [expr {$index % 8}] end+1 $inst
    incr index
  }
}
for {set k 1} {$k < 8} {incr k} {
  lset chains 0 [concat [lindex $chains 0] [lrange [lindex $chains $k] 0 19]]
  lset chains $k [lrange [lindex $chains $k] 20 end]
}

for {set k 0} {$k < 8} {incr k} {
  set hold_mux [$block findInst "g_in_data_hold\\\[$k\\\].u_hold.u_mux"]
  if {$hold_mux eq "NULL"} {
    error "no hold multiplexer on in_data\[$k\]"
  }
  set net [[$hold_mux findITerm X] getNet]
  foreach inst [lindex $chains $k] {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  set mux [$block findInst "u_out_link.g_scan_out\\\[$k\\\].u_scan_mux"]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $net
  puts "chain $k: [llength [lindex $chains $k]] cells"
}

file mkdir $::env(BUILD_DIR)/negative
write_db $::env(BUILD_DIR)/negative/6_dpl_chains.odb
