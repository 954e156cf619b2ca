# Macro clock lead and timing repair after the tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set func_sdc $project/constraints/tornio_pdec_func.sdc
set macro_lead 50.0
set hold_margin 20
set reach_um 150

read_db $::env(STAGE_DB)
set block [tornio::block]
tornio::read_corners {{slow SS} {fast FF}}
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Mean clock arrival at the flops, at the slow corner
report_worst_slack -max
set total 0.0
set counted 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set arrival [pin_arrival $pin]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set total [expr {$total + $arrival}]
    incr counted
  }
}
set flop_mean [expr {$total / $counted}]
puts [format "Mean flop clock arrival %.1f ps over %d flops" $flop_mean $counted]

# Find the macro clock gates
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && $inst ni $gates} {
      lappend gates $inst
    }
  }
}
puts "[llength $gates] macro clock gates"
if {[llength $gates] != 19} {
  error "expected 19 macro clock gates, found [llength $gates]"
}

proc gate_lead {gate flop_mean} {
  set lead 1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set lead [expr {min($lead, $flop_mean - [pin_arrival $pin])}]
    }
  }
  return $lead
}

# Clock tree nets by group, with the arrival at their driver
set tree_nets {}
foreach net [$block getNets] {
  if {![regexp {^(clknet|delaynet)_} [$net getName]]} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set arrival [pin_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend tree_nets [list $net [tornio::clock_group $net] $x $y $arrival]
  }
}
puts "[llength $tree_nets] clock tree nets"

# Hang each macro clock gate on the tree net near it whose arrival gives
# the lead. The tree builder delays the leaves of these gates to match the
# gated subtrees, so the leaf the gate got is often late. Any group's tree
# serves, because all four carry clk in func and capture, and the macro
# clock gates stay closed in shift.
set reach [tornio::dbu $reach_um]
foreach gate $gates {
  set clock_iterm [$gate findITerm CLK]
  set leaf($gate) [$clock_iterm getNet]
  set best($gate) $leaf($gate)
  set best_error($gate) [expr {abs([gate_lead $gate $flop_mean] - $macro_lead)}]
  set gate_delay($gate) [expr {[pin_arrival [get_pins [$gate getName]/GCLK]] - [pin_arrival [get_pins [$gate getName]/CLK]]}]
  set correction($gate) 0.0
}

# The wire to a distant net and the load it adds move the arrival, so the
# choice is measured and the target corrected over a few rounds
for {set round 1} {$round <= 4} {incr round} {
  foreach gate $gates {
    set target [expr {$flop_mean - $macro_lead - $gate_delay($gate) + $correction($gate)}]
    lassign [$gate getLocation] gate_x gate_y
    set choice $leaf($gate)
    set choice_error 1e9
    foreach entry $tree_nets {
      lassign $entry net net_group x y arrival
      if {$net_group < 0 || [tornio::ring_clock $net] || abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$error < $choice_error} {
        set choice $net
        set choice_error $error
      }
    }
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $choice
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach gate $gates {
    set lead [gate_lead $gate $flop_mean]
    set error [expr {abs($lead - $macro_lead)}]
    if {$error < $best_error($gate)} {
      set best($gate) [[$gate findITerm CLK] getNet]
      set best_error($gate) $error
    }
    set correction($gate) [expr {$correction($gate) + $lead - $macro_lead}]
    set worst [expr {max($worst, $error)}]
  }
  puts [format "Macro clock lead, round %d: largest error %.1f ps" $round $worst]
}

# Keep the best net found for each gate, its own leaf included
foreach gate $gates {
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $best($gate)
}
estimate_parasitics -placement
foreach gate $gates {
  puts [format "Macro clock gate %s on %s: lead %.1f ps" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] [gate_lead $gate $flop_mean]]
}

# Read the constraints again, so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "After the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold with some margin. The placement stage has already
# run repair_design, which here would stop at the dont_touch clock muxes.
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tornio::connect_supplies
check_placement
estimate_parasitics -placement
puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
