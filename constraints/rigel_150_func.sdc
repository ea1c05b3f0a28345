# Rigel-DSP functional mode, 150 MHz grade (6.667 ns). The same constraints as
# rigel_func.sdc with the core clock, its crossings and the scan ports
# scaled to the 6.667 ns period; the port budgets stay absolute.

# Clocks
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# scan_mode low selects pclk for the APB flops and keeps the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]
# scan_en low gives every flop its functional data input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Fill port
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_outside -max 2.9 $fill_inputs
set_input_delay {*}$core_outside -min 0.0 $fill_inputs
set_output_delay {*}$core_outside -max 2.9 $fill_outputs
set_output_delay {*}$core_outside -min 0.0 $fill_outputs

# Status
set_output_delay {*}$core_outside -max 3.7 [get_ports {done irq}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {done irq}]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# The chains stay wired in this mode, so the scan ports are timed too. They
# get a quarter of the core period, as they get a quarter of the shift period
# in shift.
set_input_delay {*}$core_outside -max 1.667 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 1.667 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Both resets assert asynchronously and are released through their own
# synchronizers, so we bound the wire to one core period and skip the hold
# check.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing enters a synchronizer or is
# held data qualified by one, so the path is bounded to one core period and
# has no hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Path groups
# Register-file read and bypass paths. The MAC read ports end at the operand
# registers, and the LS store-data ports are caught at their read-mux outputs,
# which feed the store request and the data SRAM wrappers. Both lines add to
# the one group.
group_path -name regfile -to [get_cells {u_execute.u_regfile.*operand*}]
group_path -name regfile -through [get_nets {rd_ls_store_data_0[*] rd_ls_store_data_1[*]}]
