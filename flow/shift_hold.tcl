# Shift-mode hold repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set hold_margin 20

read_db $::env(STAGE_DB)
set block [tornio::block]
tornio::read_corners {{slow SS} {fast FF}}

# Read the shift constraints with scan_en free, as the stagger stage wrote them
set flow_sdc $::env(SCRATCH)/shift_flow.sdc
if {![file readable $flow_sdc]} {
  error "no $flow_sdc from the stagger stage"
}

set ::clock_tree_built 1
read_sdc $flow_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Shift mode with scan_en free, before repair"
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $hold_margin
detailed_placement
tornio::connect_supplies
check_placement
estimate_parasitics -placement

puts "Shift mode with scan_en free, after repair"
report_worst_slack -min
report_tns -min

write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
