# Functional clocks and interfaces
# Shared by the func and capture modes, which differ only in test_mode.
# Units are ps and fF, as in the kit's Liberty.

source /opt/signoff/sdc.tcl

# Core and ring clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation, and the typical-only macro views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set_timing_derate -cell_check -late 1.10 $macro_cells

# Port drive and load
# The timing views for the top level are written without the driver, since
# write_timing_model would count its delay into every arc.
if {![info exists ::tornio_views] || !$::tornio_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Ring crossings
# The ring handshake passes two-flop synchronizers, and its data is held
# while the request or acknowledge is high, so each crossing needs only a
# bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core reset
# rst_n is asynchronous to clk and passes a two-flop synchronizer in func,
# or drives the core directly in test mode, so it gets a bound, not a budget.
# The bound counts from the clock's source edge, not from a register's
# arrival, because it covers the whole reset tree in capture.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# LLR input
set core_outside [at_mean_arrival clk]
set llr_inputs [get_ports {llr_valid llr_data[*] llr_first llr_last llr_profile[*]}]
set_input_delay {*}$core_outside -max 400 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs
set_output_delay {*}$core_outside -max 400 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports llr_ready]

# Decoded output
set dec_outputs [get_ports {dec_valid dec_data[*] dec_last dec_crc_ok dec_attempts[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 500 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# scan_en is held low in this mode, so the scan inputs reach only unselected
# SI pins and the chain outputs carry nothing that the tester strobes. The
# inputs keep a one-period bound rather than a false path, because chain 0
# starts at a ring-clock flop, where a clk input without a bound is an
# unbounded crossing.
set_input_delay {*}$core_outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside 0 [get_ports {scan_out[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
