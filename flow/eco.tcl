# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set func_sdc $project/constraints/tornio_pdec_func.sdc
set shift_sdc $::env(SHIFT_FLOW_SDC)
set hold_margin 5
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# The func pass runs first and starts the shift pass in a session of its
# own, because OpenSTA cannot replace a port delay that has a reference pin,
# so one session cannot read both modes' constraints
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
puts "ECO pass: $pass"

read_db $::env(STAGE_DB)
set block [tornio::block]
tornio::read_corners {{slow SS} {fast FF}}
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires, for both corners
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SCRATCH)/eco.spef
  read_spef -corner slow $::env(SCRATCH)/eco.spef
  read_spef -corner fast $::env(SCRATCH)/eco.spef
}

proc summary {label} {
  puts "$label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts [format "setup violators %d, hold violators %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc masters {block} {
  return [lmap inst [$block getInsts] {[$inst getMaster] getName}]
}

# Route the nets that a repair touched
proc reroute {block} {
  detailed_placement
  tornio::connect_supplies
  check_placement
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(SCRATCH)/congestion_eco.rpt
  detailed_route -output_drc $::env(SCRATCH)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

set ::clock_tree_built 1
set changed 0
set before [masters $block]

if {$pass eq "func"} {
  # Repair slew, capacitance and fanout, then setup and hold, in func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  extract
  summary "Routed, func, before the ECO"
  set func_setup [sta::worst_slack_cmd max]
  set func_hold [sta::worst_slack_cmd min]
  repair_design
  if {$func_setup < 0} {
    repair_timing -setup -repair_tns 100 -skip_last_gasp
  }
  if {$func_hold < [sta::time_ui_sta $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin
  }
} else {
  # Repair hold in shift, with scan_en free
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  extract
  summary "Routed, shift with scan_en free, before the ECO"
  if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin
  }
}

set after [masters $block]
if {$after ne $before} {
  puts "ECO pass $pass: [expr {[llength $after] - [llength $before]}] instances added, cells changed, routing again"
  reroute $block
  extract
  summary "Routed, $pass, after the ECO"
} else {
  puts "ECO pass $pass: no change, the routing is unchanged"
}

if {$pass eq "func"} {
  set shift_input $::env(OUTPUT_DB).func.odb
  write_db $shift_input
  set ::env(ECO_PASS) shift
  set ::env(STAGE_DB) $shift_input
  exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script >@ stdout 2>@ stderr
  exit
}

# Give every net that shares its name with an instance a name of its own,
# since a Verilog module cannot declare both
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a name with an instance"

# Bring the masters in the chain definition up to date after the resizing
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) :
                      "[file dirname $::env(OUTPUT_DB)]/tornio_pdec.chains"}]
set channel [open $chain_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set updated 0
set out {}
foreach line $lines {
  if {[regexp {^(\s+\d+ \d )(\S+)(\s+)(\S+)$} $line -> head master gap name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "chain cell $name is not in the database"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      incr updated
    }
    set line [format "%s%-22s %s" $head $now $name]
  }
  lappend out $line
}
set channel [open $chain_file w]
puts $channel [join $out \n]
close $channel
puts "Updated the master of $updated chain cells in $chain_file"

# Fill the empty sites
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
tornio::connect_supplies
check_placement

write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
