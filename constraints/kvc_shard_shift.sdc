# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high, so every flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The bucket macros have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The chain ports run straight to the top's scan pins, which have 4.0 ns each
# way. The top adds up to 400 um of buffered wire (150 ps at SS, derated 158 ps)
# between its pin and the shard, so the shard sees 4.2 ns, rounded to 4.5 ns.
# The top's scan pins have no hold budget, and its shortest wire and repeater
# give 19 ps against up to 30 ps of skew between the levels, so the chain ports
# keep -11 ps, rounded to -15 ps, each way.
# The other ports keep the functional budgets against the band registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4500 $scan_inputs
set_input_delay {*}$outside -min -15 $scan_inputs
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -15 [get_ports {scan_out[*]}]

set inputs [get_ports {rst_n disp_valid disp_data[*] fix_valid fix_data[*] chan_credit}]
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 15 $inputs

set outputs [get_ports {init_done disp_credit fix_credit chan_valid chan_data[*]}]
set_output_delay {*}$outside -max 200 $outputs
set_output_delay {*}$outside -min -15 $outputs
