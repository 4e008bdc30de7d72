# Units: ps, fF

# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs take twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set clock_inputs [get_ports {clk pclk}]
set converter_inputs [get_ports {adc_valid adc_data[*]}]
set converter_outputs [get_ports {ddc_valid ddc_data[*]}]
set pass_inputs [get_ports {dac_in_valid dac_in_data[*]}]
set pass_outputs [get_ports {dac_out_valid dac_out_data[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set reset_inputs [get_ports {rst_n presetn}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs [get_ports {scan_in[8]}]
set apb_scan_outputs [get_ports {scan_out[8]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $clock_inputs $converter_inputs $pass_inputs \
  $apb_inputs $reset_inputs $core_scan_inputs $apb_scan_inputs [get_ports scan_en]]
set_load 3 [all_outputs]
# Long wires over the tile rows take no buffers, so data edges may slow to 250 ps.
set_max_transition 250 [current_design]
# No register of the sample distribution or the coefficient bus may drive more than 24 loads.
set_max_fanout 24 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# CONVERTER INPUT
set_input_delay {*}$core_outside -max 300 $converter_inputs
set_input_delay {*}$core_outside -min 0 $converter_inputs

# DOWNCONVERTER OUTPUT
set_output_delay {*}$core_outside -max 330 $converter_outputs
set_output_delay {*}$core_outside -min 0 $converter_outputs

# PASS-THROUGH
set_input_delay {*}$core_outside -max 370 $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
set_output_delay {*}$core_outside -max 370 $pass_outputs
set_output_delay {*}$core_outside -min 0 $pass_outputs

# APB
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 3000 $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs
# The chains carry data only while scan_en is high, which the shift mode times. Here the scan inputs reach
# no register state and nothing samples the scan outputs, but the tile's timing view does not see scan_en.
set_false_path -from [concat $core_scan_inputs $apb_scan_inputs]
set_false_path -to [concat $core_scan_outputs $apb_scan_outputs]

# RESETS
# rst_n and presetn are asynchronous at the pins and enter two-flop reset synchronizers. Each path is bounded by
# one period of the receiving clock, so that a reset edge is seen within one edge of its nominal one, and has no
# hold check, because the synchronizer resolves the sampling.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports presetn]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing passes a two-flop synchronizer or carries data held
# stable under the synchronized request and acknowledge. Held data is launched no later than its qualifier
# and first used two core_clk edges after the qualifier is sampled, and later still on the pclk side, so each
# crossing is bounded by two core_clk periods and has no hold check.
set_max_delay 1481.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1481.4 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
