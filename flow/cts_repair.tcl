# Macro clock lead and timing repair after the tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set func_sdc $project/constraints/tornio_pdec_func.sdc
set macro_lead 50.0
set hold_margin 20

read_db $::env(STAGE_DB)
set block [tornio::block]
tornio::read_corners {{slow SS} {fast FF}}
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# The clock steps below measure nominal arrivals, as the plan's targets and
# the own final check do; the constraints are read again before the repair,
# which brings the derates back
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set macro_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $macro_cells] > 0} {
  set_timing_derate -cell_delay -early 1.0 $macro_cells
  set_timing_derate -cell_delay -late 1.0 $macro_cells
  set_timing_derate -cell_check -late 1.0 $macro_cells
}
estimate_parasitics -placement

# Arrivals at the fast corner, where the macros' 50 ps hold is judged
proc pin_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Mean earliest clock arrival at the flops of clk, at the fast corner. The
# ring node's flops are on ring_clk and stay out. It is read again after
# each move of the gates: in the run at a9fd009 it was read once, with the
# gates still on the group roots, whose load made it 27 ps later than with
# the gates hung, so the leads came out that much short of their target.
set clk_flop_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![tornio::ring_clock [[$inst findITerm CLK] getNet]]} {
    lappend clk_flop_pins [get_pins [$inst getName]/CLK]
  }
}
proc flop_mean_now {} {
  set total 0.0
  set counted 0
  foreach pin $::clk_flop_pins {
    set arrival [pin_arrival $pin]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr counted
    }
  }
  return [expr {$total / $counted}]
}

# Hang the macro clock gates on the tree nets that give their lead. The
# steps run at the top level, since they share the flow's variables, and
# run again after the group balance below, which moves the groups' arrivals.
proc hang_macro_gates {} {
  uplevel #0 {
    unset -nocomplain best_cost best_net correction gate_delay
    report_worst_slack -max
    set flop_mean [flop_mean_now]
    puts [format "Mean flop clock arrival %.1f ps over %d flops of clk" $flop_mean [llength $clk_flop_pins]]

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

    # True for a tree net that reaches its group mux through buffers alone. A
    # net behind a clock gate would make the macro clock follow that gate's enable.
    proc ungated {net} {
      for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
          return 0
        }
        set inst [$driver getInst]
        if {[regexp {^u_clock_ctrl\.g_group\[[0-3]\]\.u_mux\.u_mux$} [tornio::plain [$inst getName]]]} {
          return 1
        }
        if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
          return 0
        }
        set net [[$inst findITerm A] getNet]
      }
      return 0
    }

    # Clock tree nets, with the arrival at their driver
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
      if {[string is double -strict $arrival] && abs($arrival) < 1e6 && [ungated $net]} {
        lappend tree_nets [list $net $x $y $arrival]
      }
    }
    puts "[llength $tree_nets] clock tree nets"

    # The tree was built without the macro clock gates, which hang on their
    # group clock roots. Move each to the tree net near it whose arrival gives
    # the lead. The wire to the net and the load added to it move the arrival,
    # so the choice is measured and its target corrected over a few rounds.
    # A net takes one gate at most, and any group's tree serves, since all
    # four carry clk in func and capture and these gates are closed in shift.
    # A late macro clock costs hold buffers on every input, an early one only
    # some setup on the write paths, so a late lead counts double
    proc lead_cost {lead target} {
      return [expr {$lead < $target ? 2.0 * ($target - $lead) : $lead - $target}]
    }

    set reach [tornio::dbu 100]
    foreach gate $gates {
      set gate_delay($gate) [expr {[pin_arrival [get_pins [$gate getName]/GCLK]] - [pin_arrival [get_pins [$gate getName]/CLK]]}]
      set correction($gate) 0.0
    }
    for {set round 1} {$round <= 4} {incr round} {
      set taken {}
      foreach gate $gates {
        set target [expr {$flop_mean - $macro_lead - $gate_delay($gate) + $correction($gate)}]
        lassign [$gate getLocation] gate_x gate_y
        set choice ""
        set choice_error 1e9
        foreach entry $tree_nets {
          lassign $entry net x y arrival
          if {[dict exists $taken $net] || abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
            continue
          }
          set error [expr {abs($arrival - $target)}]
          if {$error < $choice_error} {
            set choice $net
            set choice_error $error
          }
        }
        if {$choice eq ""} {
          continue
        }
        dict set taken $choice 1
        set clock_iterm [$gate findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $choice
      }
      estimate_parasitics -placement
      set flop_mean [flop_mean_now]
      set worst 0.0
      foreach gate $gates {
        set lead [gate_lead $gate $flop_mean]
        set correction($gate) [expr {$correction($gate) + $lead - $macro_lead}]
        set worst [expr {max($worst, abs($lead - $macro_lead))}]
        set cost [lead_cost $lead $macro_lead]
        if {![info exists best_cost($gate)] || $cost < $best_cost($gate)} {
          set best_cost($gate) $cost
          set best_net($gate) [[$gate findITerm CLK] getNet]
        }
      }
      puts [format "Macro clock lead, round %d: mean flop arrival %.1f ps, largest error %.1f ps" $round $flop_mean $worst]
    }

    # Keep each gate's best round, unless another gate took that net first
    set taken {}
    foreach gate [lsort -command {apply {{a b} {
        expr {$::best_cost($a) < $::best_cost($b) ? -1 : $::best_cost($a) > $::best_cost($b)}}}} $gates] {
      set clock_iterm [$gate findITerm CLK]
      if {![dict exists $taken $best_net($gate)]} {
        $clock_iterm disconnect
        $clock_iterm connect $best_net($gate)
      }
      dict set taken [$clock_iterm getNet] 1
    }
    estimate_parasitics -placement
    set flop_mean [flop_mean_now]
    foreach gate $gates {
      puts [format "Macro clock gate %s on %s: lead %.1f ps" [$gate getName] \
        [[[$gate findITerm CLK] getNet] getName] [gate_lead $gate $flop_mean]]
    }

  }
}
hang_macro_gates

# Balance the group trees against each other (GROUP_BALANCE=1, off by
# default until a whole run has judged it). The tree builder balances the
# four group muxes' subtrees from its own estimate, and in the run at
# a9fd009 it left two delay buffers on the clk trunk ahead of group 0's mux
# (about 45 ps at SS) that made group 0 the latest group. Measure each
# group's mean flop arrival at SS once the macro clock gates hang on their
# nets (before that, the gates load the groups' roots), and take out the delay buffer that only the latest group's mux
# input sees, while that group stays more than 20 ps later than the
# earliest and the buffer's own delay does not overshoot.
# Then delay the earliest groups ahead of their muxes (below).
proc group_late_means {} {
  set means {}
  set sums [dict create 0 {0.0 0} 1 {0.0 0} 2 {0.0 0} 3 {0.0 0}]
  foreach inst [[tornio::block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set group [tornio::clock_group $clock_net]
    if {$group ni {0 1 2 3} || [tornio::ring_clock $clock_net]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lassign [dict get $sums $group] total counted
      dict set sums $group [list [expr {$total + $arrival}] [incr counted]]
    }
  }
  foreach group {0 1 2 3} {
    lassign [dict get $sums $group] total counted
    lappend means [expr {$counted ? $total / $counted : 0.0}]
  }
  return $means
}

proc group_mux {group} {
  foreach inst [[tornio::block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "u_clock_ctrl.g_group\[$group\].u_mux.u_mux"} {
      return $inst
    }
  }
  error "no mux for group $group"
}

if {[info exists ::env(GROUP_BALANCE)] && $::env(GROUP_BALANCE) eq "1"} {
  set means [group_late_means]
  puts "Group mean flop arrivals at SS before balancing: [join [lmap m $means {format %.1f $m}] {, }] ps"
  for {set round 0} {$round < 4} {incr round} {
    set earliest [tcl::mathfunc::min {*}$means]
    set late_group -1
    set worst 0.0
    foreach group {0 1 2 3} mean $means {
      if {$mean - $earliest > max(20.0, $worst)} {
        set worst [expr {$mean - $earliest}]
        set late_group $group
      }
    }
    if {$late_group < 0} {
      break
    }
    # The delay buffer nearest the mux on its own branch of the trunk
    set mux [group_mux $late_group]
    set net [[$mux findITerm A1] getNet]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match delaybuf_* [$buffer getName]] || [$net getITermCount] != 2} {
      puts "Group $late_group is [format %.1f $worst] ps late, with no delay buffer of its own ahead of its mux"
      break
    }
    set input [[$buffer findITerm A] getNet]
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$delay > $worst + 10.0} {
      puts "Group $late_group is [format %.1f $worst] ps late; [$buffer getName] ([format %.1f $delay] ps) would overshoot"
      break
    }
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
    set mux_kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $input
    $mux setDoNotTouch $mux_kept
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set means [group_late_means]
    puts "Removed [format %.1f $delay] ps of delay buffer ahead of group $late_group's mux; means [join [lmap m $means {format %.1f $m}] {, }] ps"
  }

  # Group 1's lateness lies below its mux, in the deepest of the four group
  # trees, which no buffer ahead of a mux takes out. Delay the earliest group
  # instead: one BUFx12_ASAP7_75t_L (the tree builder's own delay buffer,
  # about 23 ps at SS) ahead of its mux's clk input at a time, while the
  # group is earlier than the latest by more than one and a half buffer
  # delays, so that no group overshoots the latest. These muxes select clk
  # in func and capture only; the shift path reaches them on the other input.
  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set step 23.0
  for {set round 0} {$round < 6} {incr round} {
    set latest [tcl::mathfunc::max {*}$means]
    set early_group -1
    set gap 0.0
    foreach group {0 1 2 3} mean $means {
      if {$latest - $mean > max(1.5 * $step, $gap)} {
        set gap [expr {$latest - $mean}]
        set early_group $group
      }
    }
    if {$early_group < 0} {
      break
    }
    set mux [group_mux $early_group]
    set mux_input [$mux findITerm A1]
    set feed [$mux_input getNet]
    set name "group_balance_${early_group}_$round"
    set buffer [odb::dbInst_create $block $delay_master $name]
    lassign [$mux getLocation] mux_x mux_y
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    set mux_kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    $mux_input disconnect
    $mux_input connect $delayed
    $mux setDoNotTouch $mux_kept
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    estimate_parasitics -placement
    set step [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set means [group_late_means]
    puts "Delay buffer $name ([format %.1f $step] ps) ahead of group $early_group's mux, [format %.1f $gap] ps early; means [join [lmap m $means {format %.1f $m}] {, }] ps"
  }

  # The groups' arrivals moved, and with them the mean flop arrival and the
  # arrival at each gate's net: hang the macro clock gates again
  puts "Macro clock gates hung again after the group balance"
  hang_macro_gates
}

# Balance the port registers of clk to the mean arrival of its flops. The
# port budgets count from that mean, and the tree builder leaves registers
# at the west edge, far from the tree's centre, over 50 ps late at SS. Each
# one far from the mean moves to a net of its own tree whose driver
# arrival gives the mean, within 40 um, since a longer wire breaks the
# clock slew limit.
set port_tolerance 25.0
set port_reach [tornio::dbu 40]
set clk_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![tornio::ring_clock [[$inst findITerm CLK] getNet]]} {
    lappend clk_flops [get_pins [$inst getName]/CLK]
  }
}
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set port_cells [concat \
  [get_fanout -from [get_ports -filter "direction == input" {llr_* dec_*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports -filter "direction == output" {llr_* dec_*}] -startpoints_only -only_cells]]
set port_regs {}
foreach cell $port_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && $inst ni $port_regs} {
    lappend port_regs $inst
  }
}
set clk_mean [late_mean $clk_flops]
puts [format "%d port registers of clk, mean flop arrival %.1f ps" [llength $port_regs] $clk_mean]

# A port register moves only to a net of at most 16 sinks whose pins, the
# register's among them, span at most 60 um. A trunk net spans the tree's
# whole reach, and a register moved onto one in the run at commit e7bf040
# (165 um, 12 sinks) raised its clock slew to 66 ps at TT and made a leaf
# below it 80 ps late.
set port_net_sinks 16
set port_net_span [tornio::dbu 60]
set port_relocate_reach [tornio::dbu 80]
set port_short_wire 3.0
proc net_span {net x y} {
  set xs [list $x]
  set ys [list $y]
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

for {set round 1} {$round <= 2} {incr round} {
  set root_nets [dict create]
  foreach net [$block getNets] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]] ||
        ![regexp {^(clknet|delaynet)_} [$net getName]]} {
      continue
    }
    set inst [$driver getInst]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    dict lappend root_nets [tornio::tree_root $net] [list $net $x $y $arrival]
  }

  set moved 0
  foreach inst $port_regs {
    set pin [get_pins [$inst getName]/CLK]
    set error [expr {[get_property $pin arrival_max_rise] - $clk_mean}]
    if {abs($error) <= $port_tolerance} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set wire [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [[[driver_iterm $net] getInst] getName]/Y] arrival_max_rise]}]
    set root [tornio::tree_root $net]
    if {$root eq "" || ![dict exists $root_nets $root]} {
      continue
    }
    lassign [$inst getLocation] reg_x reg_y
    set choice ""
    set choice_error [expr {abs($error)}]
    foreach entry [dict get $root_nets $root] {
      lassign $entry candidate x y arrival
      if {abs($x - $reg_x) + abs($y - $reg_y) > $port_reach ||
          [llength [$candidate getITerms]] > $port_net_sinks ||
          [net_span $candidate $reg_x $reg_y] > $port_net_span} {
        continue
      }
      set expected [expr {abs($arrival + $wire - $clk_mean)}]
      if {$expected < $choice_error} {
        set choice $candidate
        set choice_error $expected
      }
    }
    # Place a register that no net in reach would bring within the port
    # skew limit beside the driver of a net up to 80 um away. In the run at
    # e7bf040, beat_last sat at the west edge 63.5 ps late, and its only
    # group-0 leaf within 60 um was its own.
    set place_at ""
    if {$choice_error > 2 * $port_tolerance} {
      foreach entry [dict get $root_nets $root] {
        lassign $entry candidate x y arrival
        if {abs($x - $reg_x) + abs($y - $reg_y) > $port_relocate_reach ||
            [llength [$candidate getITerms]] > $port_net_sinks ||
            [net_span $candidate $x $y] > $port_net_span} {
          continue
        }
        set expected [expr {abs($arrival + $port_short_wire - $clk_mean)}]
        if {$expected < $choice_error} {
          set choice $candidate
          set choice_error $expected
          set place_at [list $x $y]
        }
      }
    }
    if {$choice ne "" && $choice ne $net} {
      $clock_iterm disconnect
      $clock_iterm connect $choice
      if {$place_at ne ""} {
        $inst setLocation {*}$place_at
        $inst setPlacementStatus PLACED
        puts [format "Port register %s placed beside the driver of %s, %.0f um away" \
          [tornio::plain [$inst getName]] [$choice getName] \
          [expr {(abs([lindex $place_at 0] - $reg_x) + abs([lindex $place_at 1] - $reg_y)) / double([tornio::dbu 1])}]]
      }
      incr moved
    }
  }
  estimate_parasitics -placement
  set clk_mean [late_mean $clk_flops]
  set worst 0.0
  set over 0
  foreach inst $port_regs {
    set error [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $clk_mean}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) > $port_tolerance} {
      incr over
    }
  }
  puts [format "Port registers, round %d: %d moved, largest error %.1f ps, %d over %.0f ps" \
    $round $moved $worst $over $port_tolerance]
}

# Remove the tree buffers that the moves left without a load. In the run of
# record ten leaf buffers of the LLR input registers' trees drove nothing,
# and their nets had no parasitics in the hand-off SPEF.
set removed 0
for {set pass 0} {$pass < 10} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Removed $removed tree buffers without a load"
estimate_parasitics -placement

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
