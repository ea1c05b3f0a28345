# Rigel-DSP scan shift, 150 MHz grade. The same constraints as rigel_shift.sdc,
# with the reset wires bounded to the 6.667 ns core period.

# Clock. The APB flops run on clk through the clock mux in this mode, and
# pclk stops.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# scan_mode high runs the APB flops on clk and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en high shifts every chain
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets against the shift clock,
# because clock-gate enables and registered outputs still see them.
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 2.9 $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
set_output_delay {*}$outside -max 2.9 $fill_outputs
set_output_delay {*}$outside -min 0.0 $fill_outputs
set_output_delay {*}$outside -max 3.7 [get_ports {done irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {done irq}]
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Asynchronous resets
# With scan_mode high both resets bypass their synchronizers and drive the
# reset pins directly. They are static during shift, so we bound the wire to
# one core period and skip the hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Path groups
# Register-file read and bypass paths. The MAC read ports end at the operand
# registers, and the LS store-data ports are caught at their read-mux outputs,
# which feed the store request and the data SRAM wrappers. Both lines add to
# the one group.
group_path -name regfile -to [get_cells {u_execute.u_regfile.*operand*}]
group_path -name regfile -through [get_nets {rd_ls_store_data_0[*] rd_ls_store_data_1[*]}]
