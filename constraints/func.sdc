# revision B passes l2_budget=520
if {![info exists l2_budget]} {
  set l2_budget 430
}

# clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is a mode of its own, so the shift path through every scan flop and the
# test enable of every clock gate are held off here
set_case_analysis 0 [get_ports scan_en]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# load-store unit, completion unit and reset
set core_inputs [get_ports -filter "direction == input" {lsu_* cmt_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {lsu_* cmt_*}]
set_input_delay {*}$outside -max 380 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 380 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# l2 slice
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$outside -max $l2_budget $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max $l2_budget $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# scan ports, timed here only through the last flop of each chain
set_input_delay {*}$outside -max 380 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
