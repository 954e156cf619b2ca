# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set func_sdc $project/constraints/tornio_pdec_func.sdc
set shift_sdc $::env(SHIFT_FLOW_SDC)
set hold_margin 5
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Each pass runs in a session of its own: func, then shift, then the finish.
# OpenSTA cannot replace a port delay that has a reference pin, so one session
# cannot read both modes' constraints, and extraction drops the detailed
# router's patches, so a database that is not routed again after it is not
# written.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
set next [dict get {func shift shift finish finish ""} $pass]
puts "ECO pass: $pass"

read_db $::env(STAGE_DB)
set block [tornio::block]

proc start_pass {pass input} {
  set ::env(ECO_PASS) $pass
  set ::env(STAGE_DB) $input
  exec [info nameofexecutable] -no_init -no_splash -threads $::threads -exit $::script >@ stdout 2>@ stderr
}

# Finish: names, chain file and fill cells
if {$pass eq "finish"} {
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

  # Fill the empty sites, with the fillers of every Vt flavour, since a
  # filler must match the implant of its neighbours
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  tornio::connect_supplies
  check_placement

  write_db $::env(OUTPUT_DB)
  puts "Wrote $::env(OUTPUT_DB)"
  exit
}

tornio::read_corners {{slow SS} {fast FF}}
set_dont_use $::env(DONT_USE_CELLS)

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

# The instance, master and place of every pin of a net
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
  }
  return [lsort $places]
}

proc all_pin_places {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set result [$net getName] [pin_places $net]
    }
  }
  return $result
}

# Read this pass's mode on the extracted wires
set ::clock_tree_built 1
read_sdc [expr {$pass eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]
set before_pins [all_pin_places $block]
set before_count [llength [$block getInsts]]

# Open the incremental global route before any edit, so that it sees them
global_route -start_incremental
extract
summary "Routed, $pass, before the ECO"
# The fanout count crashes this OpenSTA, and no fanout limit is set
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Slew and capacitance violations: $electrical"

# Repair only what fails: setup in func, hold in both. Slew and capacitance
# are only counted, because their fixes resize cells across the block, and
# the incremental detailed route of this OpenROAD on a routed database
# reported hundreds of thousands of violations after such a resize.
set repairs {}
if {[sta::worst_slack_cmd max] < 0 && $pass eq "func"} {
  lappend repairs setup
}
if {[sta::worst_slack_cmd min] < 0} {
  lappend repairs hold
}

# The repairs are made only with ECO_REPAIR=1. In this OpenROAD the detailed
# route that follows them, on a routed database read from disk, reported
# about 790,000 violations at 40% of its first pass, even for four nets, so
# by default the failing endpoints are reported and the routing is kept.
set repair_enabled [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
if {[llength $repairs] > 0 && !$repair_enabled} {
  puts "ECO pass $pass: [join $repairs {, }] fails; left for a repair with ECO_REPAIR=1"
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  set repairs {}
}

set output $::env(OUTPUT_DB).$pass.odb
if {[llength $repairs] == 0} {
  # Hand on the database as it was read, with the router's patches
  puts "ECO pass $pass: no repair, the routing is unchanged"
  file copy -force $::env(STAGE_DB) $output
} else {
  puts "ECO pass $pass: repairing [join $repairs {, }]"
  foreach repair $repairs {
    switch $repair {
      setup {repair_timing -setup -repair_tns 100 -skip_last_gasp}
      hold {repair_timing -hold -hold_margin $hold_margin}
    }
  }
  puts "ECO pass $pass: [expr {[llength [$block getInsts]] - $before_count}] instances added"
  detailed_placement
  tornio::connect_supplies
  check_placement

  # Remove the old wires of every net with a new, moved or resized pin
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [pin_places $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "Routing $touched nets again"
  global_route -end_incremental -congestion_report_file $::env(SCRATCH)/congestion_eco.rpt
  detailed_route -output_drc $::env(SCRATCH)/eco_drc_$pass.rpt -droute_end_iter 64 -verbose 1
  write_db $output
  extract
  summary "Routed, $pass, after the ECO"
}

start_pass $next $output
