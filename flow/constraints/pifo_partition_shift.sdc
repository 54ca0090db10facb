create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# the sublist macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# slice ports
set slice_inputs [get_ports {slot_phase* ins_valid ins_rank* ins_ptr* deq_valid core_rst_n}]
set_input_delay {*}$outside -max 5000 $slice_inputs
set_input_delay {*}$outside -min 50 $slice_inputs
set slice_outputs [get_ports {deq_ptr_valid deq_ptr* deq_rank* busy}]
set_output_delay {*}$outside -max 5000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# scan ports run straight to the west pins of the block, so they carry the
# pin budget plus up to 800 ps of wire across the top
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 5800 $scan_inputs
set_input_delay {*}$outside -min 50 $scan_inputs
set_output_delay {*}$outside -max 5800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
