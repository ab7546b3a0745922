# CLOCK
create_clock -name clk -period 1017 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# MODE
# Functional mode: the scan enable stays low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the scan inputs are held low; they are timed in shift mode
set_case_analysis 0 [get_ports scan_in*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 160 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT BUDGETS
# Every port is registered on both sides of the partition edge, so each side gets half the period.
# A scan output shows its chain's last register in functional mode too, and takes the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {rst_n ing_* sym_* nrg_* rd_* buf_release}]
set outputs [get_ports -filter "direction == output" {ing_* nrg_* rd_* err_* scan_out*}]
set_input_delay {*}$outside -max 508 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 508 $outputs
set_output_delay {*}$outside -min 0 $outputs
