# Tornio-PDEC, scan shift mode
# Units are ps and fF, as in the kit's Liberty.

# Hold test mode on while shifting
set_case_analysis 1 [get_ports test_mode]

# Select the staggered shift clocks and the SI inputs
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Shift clock
# Each group clock is test_clk delayed by its taps of the delay line, so the
# one clock on the port reaches every flop with the stagger built in.
create_clock -name test_clk -period 5000 [get_ports test_clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Scan ports
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$test_outside -min 2500 [get_ports {scan_in[*]}]
set_output_delay {*}$test_outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 2500 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds every functional input still and strobes no functional
# output while it shifts, so these ports carry no timed transfer here.
set functional_inputs [get_ports {llr_valid llr_data[*] llr_first llr_last llr_profile[*] dec_ready ring_in_valid ring_in_data[*]}]
set functional_outputs [get_ports {llr_ready dec_valid dec_data[*] dec_last dec_crc_ok dec_attempts[*] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$test_outside 2500 [get_ports {clk ring_clk rst_n ring_rst_n}]
set_input_delay {*}$test_outside 2500 $functional_inputs
set_output_delay {*}$test_outside 2500 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# Scan-enable-controlled pins
# With scan_en high every scan flop takes SI and every register clock gate is
# held open by SE, so the functional D and ENA pins are not sampled while
# shifting. The kit's checks at these pins carry no condition on SE, so they
# are cut here. Every scan flop and register clock gate has its SE pin on
# scan_en, which the final check proves on the final netlist. The macro
# clock gates have SE tied low and an enable that scan_en forces low, so
# their ENA pins are constant here.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
