# Negative case for the floorplan check: the multiplexer of the first spare
# cluster removed, which leaves that cluster without one of its kinds

read_db $::env(BUILD_DIR)/6_dpl.odb
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_0_} [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    puts "removed [$inst getName]"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no multiplexer in spare cluster 0"
}

file mkdir $::env(BUILD_DIR)/negative
write_db $::env(BUILD_DIR)/negative/6_dpl_spares.odb
