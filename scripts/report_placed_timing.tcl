# slow corner only, placement parasitics
set results $::env(BRX_RESULTS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/$::env(BRX_STAGE).odb
read_sdc $::env(BRX_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max

