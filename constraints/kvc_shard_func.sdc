# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan_en low, so the flops load D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
# Every port meets a register of the top in the band directly below the shard
# (dispatch, fix-up and channel receive registers), at most 40 um up and 50 um
# across from the pin. At SS that side of the path is:
#   inputs   SDFHx1 clock to QN 50 ps, two BUFx4 stages 80 ps, 90 um of wire 25 ps,
#            155 ps late-derated to 163 ps, plus 30 ps of clock skew between the
#            levels, 193 ps, so 200 ps
#   outputs  two BUFx4 stages and the wire 105 ps, late-derated to 110 ps, plus the
#            receiving register's setup of 36 ps and the skew, 176 ps, so 200 ps
# At FF the top's register and one repeater give at least 47 ps, early-derated to
# 45 ps, less the skew, so inputs arrive no earlier than 15 ps. On the output side
# the shortest wire and repeater give 19 ps, and the receiving register holds for
# 2 ps behind a clock up to 30 ps late, so an output must hold until 13 ps after
# the reference edge. That is a minimum output delay of -13 ps, rounded to -15 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n disp_valid disp_data[*] fix_valid fix_data[*] chan_credit scan_en}]
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 15 $inputs

# The chain inputs keep the minimum of shift mode, -15 ps, because the flow
# repairs hold on this SDC alone.
set chain_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 200 $chain_inputs
set_input_delay {*}$outside -min -15 $chain_inputs

set outputs [get_ports {init_done disp_credit fix_credit chan_valid chan_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 200 $outputs
set_output_delay {*}$outside -min -15 $outputs
