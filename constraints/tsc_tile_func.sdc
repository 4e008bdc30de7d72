# Units: ps, fF

# CLOCK
create_clock -name core_clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set data_inputs [get_ports {win_data[*] coef_data[*] coef_load coef_commit scan_in[*]}]
set data_outputs [get_ports {out_data[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $data_inputs [get_ports scan_en]]
set_load 3 $data_outputs
set_max_transition 160 [current_design]
set_max_fanout 32 [current_design]

# SPINE INTERFACE
# Budgets against the mean clock arrival at the registers. Inputs come from spine registers beside the tile, and
# outputs go to the out_reg row of the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 30 $data_inputs
set_output_delay {*}$outside -max 400 $data_outputs
set_output_delay {*}$outside -min -10 $data_outputs
