# parasitics of the routed design for the ECO, with the reserved M7 tracks
# filled, so that its repairs also hold under the top level's buses
source flow/common.tcl
source flow/aggressor_parasitics.tcl
source flow/names.tcl
set build $::env(BUILD)
read_db $build/5_2_route.odb
rename_shared_nets
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
write_aggressor_parasitics $build/eco_parasitics
