# jimma_scl scan shift mode (ps, fF)

# clocks
# Both clock ports carry the 100 MHz shift clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name src_clk -period 10000 [get_ports src_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Shift: every flop takes its scan input, and the reset synchronizers are
# bypassed so that the resets come straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line-buffer macro has a typical view only, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# source port, src_clk, 30% of the shift period
set outside [at_mean_arrival src_clk]
set source_inputs [get_ports {src_valid src_data[*] src_sof src_eol src_eof src_chroma src_cfg}]
set_input_delay {*}$outside -max 3000 $source_inputs
set_input_delay {*}$outside -min 0 $source_inputs
set_output_delay {*}$outside -max 3000 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# rendition ports, clk, 30% of the shift period
set outside [at_mean_arrival clk]
set rendition_inputs [get_ports {rend0_ready rend1_ready rend2_ready}]
set rendition_outputs [get_ports {rend*_valid rend*_data[*] rend*_sof rend*_eol rend*_eof rend*_chroma}]
set_input_delay {*}$outside -max 3000 $rendition_inputs
set_input_delay {*}$outside -min 0 $rendition_inputs
set_output_delay {*}$outside -max 3000 $rendition_outputs
set_output_delay {*}$outside -min 0 $rendition_outputs

# scan ports, 30% of the shift period
# Chain 29, the last, holds the src_clk flops, every other chain is on clk.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set source_chain [get_ports {scan_in[29] scan_out[29]}]
set scan_inputs [delete_from_list $scan_inputs $source_chain]
set scan_outputs [delete_from_list $scan_outputs $source_chain]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set outside [at_mean_arrival src_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[29]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[29]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[29]}]

# scan_en and test_mode reach the flops of both clocks, so each gets its
# budget against src_clk as well.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3000 -add_delay $scan_controls
set_input_delay {*}$outside -min 0 -add_delay $scan_controls

# resets
# rst_n and src_rst_n stay asynchronous in shift too: the tester holds them
# released, so their paths keep the 1000 ps crossing bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n src_rst_n}]
set_false_path -hold -from [get_ports {rst_n src_rst_n}]

# clock domain crossings
# The two shift clocks are treated as asynchronous, as in functional mode,
# because no chain crosses between them. Functional crossings keep the same
# 1000 ps bound and have no hold check. The bound starts at the registers:
# scan_en's and test_mode's delay on one clock, seen by the other clock's
# flops, is no crossing, and with the pins free (as the shift models are
# written) it would miss the bound by some 2,900 ps.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks src_clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock src_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks src_clk]
set_false_path -hold -from [get_clocks src_clk] -to [get_clocks clk]
