# Clock tree trial on a placed level

source [file join [file dirname [info script]] common.tcl]
set check tree_trial
set placed [setting STA_TREE_PLACED build/cta_meas/results/3_place]
set output [setting STA_TREE_OUTPUT]
set tree_args [setting STA_TREE_ARGS]
say "tree on $placed.odb: clock_tree_synthesis $tree_args"

# Load both corners, as the flow's tree step does
set cell_libs [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram_libs [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow [need_file $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [need_file $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow [need_file $sram_libs/${macro}_slow_1p08V_125C.lib]
  read_liberty -corner fast [need_file $sram_libs/${macro}_fast_1p32V_m55C.lib]
}
read_db [need_file $placed.odb]
read_sdc [need_file $placed.sdc]
source [setting FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [setting DONT_USE_CELLS "sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2"]

# Free the spares as the flow's tree step does
set pre_tree [setting STA_TREE_PRE flow/pre_cts.tcl]
if {$pre_tree ne "none"} {
  source [need_file $pre_tree]
}

# Build the tree and legalize
# The SRAM read delay cells and the timing repair of the flow's own step
# are left out, so that trials compare the tree builder's work alone.
repair_clock_inverters
clock_tree_synthesis {*}$tree_args
estimate_parasitics -placement
detailed_placement
write_db $output
say "wrote $output"
