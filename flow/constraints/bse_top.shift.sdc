# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk pclk}]

# MODE
# Scan shift: test mode on, which passes both reset ports straight to the logic
set_case_analysis 1 [get_ports test_mode]
# Scan shift: both resets are held inactive so that the chains shift undisturbed
set_case_analysis 1 [get_ports {rst_n presetn}]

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

# CLOCK CROSSINGS
# The tester runs clk and pclk from separate sources; the functional crossings between the two domains' registers
# keep their synchronizer bound. The scan enable is not one of them: the scan protocol changes it only between
# shift and capture bursts, with both clocks stopped. It is an input on clk (below), and into the pclk flops it is
# held to one shift period, with its hold check kept.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
# Bound on the clk-to-pclk register crossings
set_max_delay 1000 -ignore_clock_latency -from $clk_registers -to $pclk_registers
# The pclk-to-clk direction of the same handshakes, with the same bound
set_max_delay 1000 -ignore_clock_latency -from $pclk_registers -to $clk_registers
# Hold has no meaning between asynchronous registers; the synchronizers absorb any arrival
set_false_path -hold -from $clk_registers -to $pclk_registers
# Hold has no meaning between asynchronous registers; the synchronizers absorb any arrival
set_false_path -hold -from $pclk_registers -to $clk_registers

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]
# Scan bits 0 to 35 shift on clk, bit 36 on pclk
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [concat [get_ports $core_scan_in] [get_ports -filter "direction == input" {scan_en ing* tmr_* sel_* est_* stat_*}]]
set core_outputs [concat [get_ports $core_scan_out] [get_ports -filter "direction == output" {ing* sel_* est_* stat_*}]]
set bus_inputs [get_ports -filter "direction == input" {apb_* scan_in[36]}]
set bus_outputs [get_ports -filter "direction == output" {apb_* irq scan_out[36]}]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$bus -max 3000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 3000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
