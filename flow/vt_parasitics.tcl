# parasitics of the routed database for the threshold-voltage ECO, with the
# reserved M7 tracks filled (eco_vt.tcl); this session writes no database
source flow/common.tcl
source flow/aggressor_parasitics.tcl
set build $::env(BUILD)
read_db $::env(ECO_VT_IN)
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
write_aggressor_parasitics $build/vt_parasitics
