# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM macro grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails run parallel to Metal5, so they join the TopMetal1
# straps directly. TopMetal1 straps are the block's supply pins; TopMetal2 is left
# to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
  -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
