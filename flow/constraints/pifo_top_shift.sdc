create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# The divider outside the block lets axi_clk reach its pin 0 to 100 ps after
# core_clk. A path within axi_clk launches and captures on one edge at that pin,
# so the window counts only between the two clocks, at its full width, on the
# side that it can hurt: core_clk to axi_clk holds worst with axi_clk late (hold
# 8 + 100 ps) and sets up worst with it early (setup as axi_clk's own, 70 ps);
# axi_clk to core_clk sets up worst with axi_clk late (setup 35 + 100 ps) and
# holds worst with it early (hold as core_clk's own, 8 ps).
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 70
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 108
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 135
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 8

# shift holds test mode high. scan_en stays free, so that its changes between
# shift and capture are timed as data against the shift period
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# fanout limit, derived in the specification under Timing budgets
set_max_fanout 32 [current_design]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the flow-table macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# intake, south edge
set_input_delay {*}$core_outside -max 5000 [get_ports {in_valid* in_desc*}]
set_input_delay {*}$core_outside -min 50 [get_ports {in_valid* in_desc*}]
set_output_delay {*}$core_outside -max 5000 [get_ports in_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready*]

# dequeue, north edge
set_input_delay {*}$core_outside -max 5000 [get_ports deq_req_valid*]
set_input_delay {*}$core_outside -min 50 [get_ports deq_req_valid*]
set dequeue_outputs [get_ports {deq_req_ready* deq_ptr_valid* deq_ptr[*]}]
set_output_delay {*}$core_outside -max 5000 $dequeue_outputs
set_output_delay {*}$core_outside -min 0 $dequeue_outputs

# axi4-lite slave and its reset, west edge
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 5000 $axi_inputs
set_input_delay {*}$axi_outside -min 50 $axi_inputs
set_output_delay {*}$axi_outside -max 5000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# core reset and test, west edge
set core_controls [get_ports {core_rst_n test_mode scan_en}]
set_input_delay {*}$core_outside -max 5000 $core_controls
set_input_delay {*}$core_outside -min 50 $core_controls

# scan chains 0 to 73 hold core_clk flops, 74 and 75 axi_clk flops
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 74} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 50 $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set axi_scan_inputs [get_ports {scan_in[74] scan_in[75]}]
set axi_scan_outputs [get_ports {scan_out[74] scan_out[75]}]
set_input_delay {*}$axi_outside -max 5000 $axi_scan_inputs
set_input_delay {*}$axi_outside -min 50 $axi_scan_inputs
set_output_delay {*}$axi_outside -max 5000 $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0 $axi_scan_outputs
