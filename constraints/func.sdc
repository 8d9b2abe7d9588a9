source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rpt_clk -period 1250 [get_ports rpt_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation; the memories have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# resets come through their synchronizers outside test mode
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en in each mode. The flow leaves it free, so that placement buffers its net
# and the shift paths get hold repair.
if { [info exists ::env(SIGNOFF_MODE)] } {
  # scan flip-flops and clock gates take their functional input
  set_case_analysis 0 [get_ports scan_en]
}

# scan_in only reaches scan data inputs, which shift mode times
if { [info exists ::env(SIGNOFF_MODE)] } {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# boundary; the hand-off timing model is written without the drivers, which the chip times itself
if { ![info exists ::env(VIEW_MODEL)] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Sample ports. The flow holds them to revision B's budgets from the first placement on, so that
# the ECO never has to rework the frozen clock tree; the signed-off SDC of revision A passes
# SAMPLE_BUDGET_REVISION = A.
if { ![info exists ::env(SAMPLE_BUDGET_REVISION)] } {
  set ::env(SAMPLE_BUDGET_REVISION) B
}
set modulator_budget [dict get {A 400 B 500} $::env(SAMPLE_BUDGET_REVISION)]
set converter_budget [dict get {A 400 B 480} $::env(SAMPLE_BUDGET_REVISION)]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $modulator_budget [get_ports {mod_valid mod_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mod_valid mod_data[*]}]
set_output_delay {*}$outside -max $converter_budget [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_valid dac_data[*]}]

# report port
set outside [at_mean_arrival rpt_clk]
set_input_delay {*}$outside -max 560 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -max 560 [get_ports rpt_ready]
set_output_delay {*}$outside -min 0 [get_ports rpt_ready]

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan enable and scan inputs in the flow only; sign-off holds both by case analysis in each mode.
# scan_en is a constant in both modes, 0 in func and 1 in shift, and the tester changes it only
# between shift cycles, with every clock at the shift mode's 10 ns. Its paths are therefore held to
# the shift mode's 5 ns from the port in every domain, which also takes them out of the one-cycle
# bounds between clocks below. Repair still keeps its slew and capacitance as a high-fanout net. At
# 1 GHz with 400 ps it drove most of the late repair. The scan inputs keep the sample ports' budget
# at 1 GHz, which is tighter than shift mode's, and their minimum of 0 gives the first flop of each
# chain the hold repair that shift mode needs.
if { ![info exists ::env(SIGNOFF_MODE)] } {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside 0 [get_ports scan_en]
  set_max_delay 5000 -from [get_ports scan_en]
  set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
}

# Resets are asserted asynchronously and enter through two-flop synchronizers. Each pin is bounded
# to its synchronizers like a crossing, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rpt_clk 0 [get_ports rpt_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n rpt_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rpt_rst_n reg_rst_n}]

# Crossings between the asynchronous clocks: report FIFO (pointers, words) and register handshake
# (request, acknowledge, held address, data and read data). Each keeps a bound of one core cycle
# and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rpt_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rpt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks rpt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rpt_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The FIFO's Gray pointers must reach their first synchronizer flop within half a core cycle, so
# that the second core_clk edge always catches a new pointer.
set_max_delay 500 -ignore_clock_latency -from [get_clocks rpt_clk] -to [get_pins -hierarchical {*u_write_sync*first_stage*/D}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins -hierarchical {*u_read_sync*first_stage*/D}]
