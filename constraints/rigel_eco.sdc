# Rigel-DSP constraints read by the post-route ECO rounds
#
# The same as rigel_flow.sdc at the 137 MHz numbers (7.30 ns). Placement, the
# tree and routing aim at 6.667 ns, and the ECO rounds close the standard
# grade on the extraction, since at 6.667 ns they diverged (rel12d: -0.687,
# -1.313 and -2.222 ns at the start of rounds 1 to 3, then a congested
# incremental route).

# scan_mode and scan_en are left free, so that one set of repairs closes the
# functional mode and scan shift together. Sign-off holds them per mode.

# Clocks
create_clock -name clk -period 7.30 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Repair target for data slews
# Weak cells on long nets passed the flow's estimate and failed by up to
# 2.6 ns at extraction, so the flow repairs to a 1.0 ns slew, well inside
# Liberty's 2.5 ns limit that sign-off checks.
set_max_transition 1.0 [current_design]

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

# Scan ports get a quarter of the core period, as they get a quarter of the
# shift period at sign-off, so closing here closes shift with room to spare.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 1.825 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 1.825 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Both resets assert asynchronously and are released through their own
# synchronizers (or drive the reset pins directly while scan_mode is high), so
# we bound the wire to one core period and skip the hold check.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing enters a synchronizer or is
# held data qualified by one, so the path is bounded to one core period and
# has no hold check.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Test controls
# scan_en and scan_mode change only at the shift clock, which is 40 ns, so
# their paths get five core cycles for setup and keep the hold check at the
# launch edge. Sign-off holds both by case analysis.
set_multicycle_path 5 -setup -from [get_ports {scan_en scan_mode}]
set_multicycle_path 4 -hold -from [get_ports {scan_en scan_mode}]
# pclk stops in scan modes and both controls are constant in functional mode,
# so their paths into pclk flops never switch.
set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]

# Scan clock mux
# With scan_mode free, the APB flops also run on clk through the clock mux.
# APB ports are timed against pclk, and their paths to and from clk flops
# exist only in scan modes, where the ports are not used.
set_false_path -from $apb_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to $apb_outputs

# Path groups
# Register-file read and bypass paths. The MAC read ports end at the operand
# registers, and the LS store-data ports are caught at their read-mux outputs,
# which feed the store request and the data SRAM wrappers. Both lines add to
# the one group.
group_path -name regfile -to [get_cells {u_execute.u_regfile.*operand*}]
group_path -name regfile -through [get_nets {rd_ls_store_data_0[*] rd_ls_store_data_1[*]}]
