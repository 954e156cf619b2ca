# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]

set chains_per_group 4
set port_buffer BUFx2_ASAP7_75t_R

read_db $::env(STAGE_DB)
set block [tornio::block]

# Sort the scan flops into their clock groups
puts "Tracing the scan flop clocks"
array set members {0 {} 1 {} 2 {} 3 {}}
set ring_members {}
set stray {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set group [tornio::clock_group [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    lappend stray [tornio::plain [$inst getName]]
    continue
  }
  lassign [$inst getLocation] x y
  if {[tornio::ring_clock [[$inst findITerm CLK] getNet]]} {
    lappend ring_members [list $inst $x $y]
  } else {
    lappend members($group) [list $inst $x $y]
  }
}
if {[llength $stray] > 0} {
  error "[llength $stray] scan flops on no group clock, first [lindex $stray 0]"
}
puts "Flops by group: [llength $members(0)] [llength $members(1)] [llength $members(2)] [llength $members(3)], ring [llength $ring_members] in group 0"

# Order each group in a serpentine of horizontal bands. The band height
# of sqrt(3 A / n) keeps the expected wire per flop near its minimum.
lassign [tornio::core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set row_height 0.27

proc serpentine {flops core_area core_y0 row_height} {
  set band [expr {max(1, round(sqrt(3.0 * $core_area / [llength $flops]) / $row_height)) * $row_height}]
  set band_dbu [tornio::dbu $band]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {($y - [tornio::dbu $core_y0]) / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Once the clock trees exist, order the leaf nets along the serpentine by
# their centres, and the flops of each leaf along it too. Neighbours on one
# leaf share the whole clock path, so their chain hop needs no hold buffer.
proc leaf_serpentine {flops core_area core_y0 row_height} {
  set leaves {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $flop
  }
  set band [expr {max(1, round(sqrt(3.0 * $core_area / [dict size $leaves]) / $row_height)) * $row_height}]
  set band_dbu [tornio::dbu $band]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign $flop inst x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set row [expr {($centre_y - [tornio::dbu $core_y0]) / $band_dbu}]
    set along [expr {$row % 2 ? -$centre_x : $centre_x}]
    foreach flop $members {
      lassign $flop inst x y
      lappend keyed [list $row $along $leaf [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 4}]
}

set leaf_order [expr {[info exists ::env(LEAF_ORDER)] && $::env(LEAF_ORDER)}]
set order_proc [expr {$leaf_order ? "leaf_serpentine" : "serpentine"}]
puts "Ordering the chains by [expr {$leaf_order ? {clock leaf and location} : {location}}]"

# Keep a synchronizer's first stage off the last place of a list, swapping it up
proc sync_off_end {cells} {
  set tail [expr {[llength $cells] - 1}]
  while {$tail > 0 && [string match {u_*sync*.meta*} [tornio::plain [[lindex $cells $tail] getName]]]} {
    set swap [lindex $cells $tail]
    lset cells $tail [lindex $cells [expr {$tail - 1}]]
    lset cells [expr {$tail - 1}] $swap
    incr tail -1
  }
  return $cells
}

# Put the ring-clock flops of group 0 together at the head of its first
# chain. They are on ring_clk in func, so every chain hop between them and
# clk flops is a crossing. One segment leaves a single hop, from ring_clk
# to clk, which the functional constraints bound like the ring data.
set ring_segment [sync_off_end [$order_proc $ring_members $core_area $core_y0 $row_height]]

set chains {}
for {set group 0} {$group < 4} {incr group} {
  set flops $members($group)
  set ordered [$order_proc $flops $core_area $core_y0 $row_height]
  if {$group == 0} {
    set ordered [concat $ring_segment $ordered]
  }
  set count [llength $ordered]
  puts [format "Group %d: %d flops" $group $count]

  # Cut the serpentine into equal chains
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set first [expr {$part * $count / $chains_per_group}]
    set last [expr {($part + 1) * $count / $chains_per_group - 1}]
    lappend chains [list [expr {$group * $chains_per_group + $part}] $group [lrange $ordered $first $last]]
  }
}

# Keep a synchronizer's first stage off every chain tail, because the tail
# must settle within the tester's strobe. Swap it one place up the chain.
set checked {}
foreach chain $chains {
  lassign $chain index group cells
  lappend checked [list $index $group [sync_off_end $cells]]
}
set chains $checked

# Place a port buffer beside its pin
proc port_buffer {block master name bterm} {
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove a tie cell whose net has no load left
proc drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from scan_in through SI and QN to scan_out
set buffer_master [[ord::get_db] findMaster $port_buffer]

# In shift the ring flops take the group-0 tap through the short ring tree,
# about 300 ps at SS ahead of the group-0 flops, so the one hop from the ring
# segment to a clk flop missed hold by 33 ps after routing. Once the tree is
# built, that hop gets five SLVT HB4xp67 cells, about 310 ps at SS.
set ring_names {}
foreach flop $ring_members {
  dict set ring_names [[lindex $flop 0] getName] 1
}
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL]
set ring_hop_cells 5
set definition {}
set inversions 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index group cells
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no port scan_in\[$index\] or scan_out\[$index\]"
  }

  # Buffer the input port onto the head's SI
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [$block findInst "scan_in_buf_$index"]
  if {$in_buffer eq "NULL"} {
    set in_buffer [port_buffer $block $buffer_master "scan_in_buf_$index" $in_port]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_head_$index"]
    [$in_buffer findITerm Y] connect $previous
  } else {
    set previous [[$in_buffer findITerm Y] getNet]
  }

  set lines {}
  set position 0
  set last_inst ""
  foreach inst $cells {
    if {$leaf_order && $last_inst ne "" && [dict exists $ring_names [$last_inst getName]] &&
        ![dict exists $ring_names [$inst getName]]} {
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $ring_hop_cells} {incr step} {
        set cell [odb::dbInst_create $block $delay_master "scan_ring_hop_${index}_$step"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_ring_hop_${index}_${step}_out"]
        [$cell findITerm Y] connect $previous
        $cell setDoNotTouch 1
      }
      puts "Chain $index: $ring_hop_cells delay cells on the hop from the ring segment"
    }
    set last_inst $inst
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    drop_tie $old
    $si connect $previous

    # The scan flop stores the complement of the bit it takes, so every
    # second cell holds inverted chain data
    set inverted [expr {$position % 2}]
    incr inversions $inverted
    lappend lines [format "  %5d %d %-22s %s" $position $inverted [[$inst getMaster] getName] [tornio::plain [$inst getName]]]

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $qn connect $previous
    }
    incr position
  }

  # Replace the tie on scan_out by a buffer from the tail's QN
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
  }
  set out_buffer [$block findInst "scan_out_buf_$index"]
  if {$out_buffer eq "NULL"} {
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        error "scan_out\[$index\] is driven by [tornio::plain [$inst getName]], not a tie cell"
      }
    }
    set out_buffer [port_buffer $block $buffer_master "scan_out_buf_$index" $out_port]
    [$out_buffer findITerm Y] connect $out_net
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous

  set length [llength $cells]
  lappend definition [format "chain %d group %d scan_in\[%d\] scan_out\[%d\] length %d output_inverted %d" \
    $index $group $index $index $length [expr {$length % 2}]]
  lappend definition {*}$lines
  puts [format "Chain %2d, group %d: %d cells, tail %s" $index $group $length [tornio::plain [[lindex $cells end] getName]]]
}

# Remove the original shared tie if nothing uses it
drop_tie [$block findNet scan_tie_lo]

# Check the stitching
set lengths [lmap chain $chains {llength [lindex $chain 2]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set tied 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [tornio::driver_of [[$inst findITerm SI] getNet]] kind driver
    if {$kind ne "iterm" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
puts [format "Chain lengths %d to %d (%.1f%%), %d inverting cells, %d SI pins not on a chain" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $inversions $tied]
if {$tied > 0} {
  error "$tied scan inputs are left unstitched"
}

# Legalize and connect the supplies
detailed_placement
tornio::connect_supplies
check_placement

write_db $::env(OUTPUT_DB)

# Chain heads and tails sit a group's stagger away from the mean arrival
set channel [open $::env(OFFSETS_FILE) w]
puts $channel "# Generated by flow/stitch.tcl: the scan chain heads and tails of tornio_pdec"
puts $channel ""
puts $channel "\[\[timing.offset\]\]"
puts $channel "name = \["
foreach chain [lsort -integer -index 0 $chains] {
  set cells [lindex $chain 2]
  puts $channel "  \"[tornio::plain [[lindex $cells 0] getName]]\","
  puts $channel "  \"[tornio::plain [[lindex $cells end] getName]]\","
}
puts $channel "\]"
puts $channel "reason = \"the scan ports of each clock group are timed against the mean arrival of all four groups, and the staggered shift clocks put a group's chain heads and tails up to one and a half steps of the delay line away from that mean\""
close $channel

set channel [open $::env(CHAIN_FILE) w]
puts $channel "# Generated by flow/stitch.tcl: scan chains of tornio_pdec"
puts $channel "# Columns: position, inverted (the cell holds the complement of the bit shifted in at scan_in), master, instance"
puts $channel [join $definition \n]
close $channel
puts "Wrote $::env(OUTPUT_DB), $::env(CHAIN_FILE) and $::env(OFFSETS_FILE)"
