# Libraries, database and constraints for every stage

source [file join [file dirname [info script]] .. settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  # The PDK ships the macros' fast view at -55 C only
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

read_db $::env(STAGE_INPUT)
read_sdc $::env(RIGEL_SDC)
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] rc.tcl]
