# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_ring}]

# MODE
# Shift mode holds scan_en high, so every flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ELECTRICAL LIMITS
# The shards' timing views carry no slew limit on their input pins, so nothing
# held the nets into the shards: on route-engine-4 one dispatch bit, a single
# driver for all four shards across 330 um, reached u_shard3 with 1.89 ns of
# slew at SS, which the flat timing showed as 914 ps through the shard's first
# buffer. The standard cells' own limit of 320 ps now holds on every pin.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The value store macros have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# CROSSINGS BETWEEN CLK AND CLK_RING
# No chain mixes the clocks, but the functional crossings are still present while
# both clocks shift. They keep the functional bound of one core period because the
# wires are the same.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# Hold has no meaning across asynchronous clocks, because the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# RESETS
# rst_n and rst_ring_n are asynchronous at the pins and meet two-flop synchronizers
# in both domains, so they get the same one-period bound as the crossings.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# The synchronizers absorb any arrival time, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival clk_ring]

# Every chain but the last is on clk, the last on clk_ring.
set scan_inputs {scan_en}
set scan_outputs {}
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 4000 [get_ports $scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $scan_inputs]

set_output_delay {*}$outside -max 4000 [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]

set_input_delay {*}$ring_outside -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# REQUEST, RESPONSE AND RING PORTS
# These keep their functional budgets, which the slow shift clock meets easily.
set inputs [get_ports {req_valid req_data[*] resp_ready}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {req_ready resp_valid resp_data[*]}]
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
