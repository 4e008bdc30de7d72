# The check must mark the tree built before it reads the constraints.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} { error "clock_tree_built is not set" }
create_clock -name core_clk -period 740.7 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 60 -clock core_clk [get_ports {win_data[*] coef_data[*]}]
