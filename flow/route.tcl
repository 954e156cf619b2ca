# Global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set func_sdc $project/constraints/tornio_pdec_func.sdc
set hold_margin 10

read_db $::env(STAGE_DB)
set block [tornio::block]
tornio::read_corners {{slow SS} {fast FF}}
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on M2 to M7 and the clocks from M4 up. M1 carries the cell
# pins only. The M7 reservation stays as routing blockages in the database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(SCRATCH)/congestion.rpt -allow_congestion -verbose

# Save the congestion map of the first routing pass
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(SCRATCH)/congestion.png

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Timing at global route, func, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, capacitance and fanout, then setup and hold, on the routed
# parasitics, and route the moved nets again
tornio::repair_electrical
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
tornio::connect_supplies
global_route -end_incremental -congestion_report_file $::env(SCRATCH)/congestion_repair.rpt

# Add diodes where a long net breaks the antenna rule
repair_antennas -iterations 5 -ratio_margin 20
tornio::connect_supplies
check_placement
check_antennas -report_file $::env(SCRATCH)/grt_antennas.rpt

estimate_parasitics -global_routing
puts "Timing at global route, func, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
write_guides $::env(SCRATCH)/route.guide
puts "Wrote $::env(OUTPUT_DB)"
