# Clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set func_sdc $project/constraints/tornio_pdec_func.sdc
set tree_buffer BUFx12_ASAP7_75t_L

read_db $::env(STAGE_DB)
set block [tornio::block]

# Load the slow and fast corners
tornio::read_corners {{slow SS} {fast FF}}
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Take the macro clock gates off the tree while it is built. As sinks with
# nothing behind them they got long chains of delay buffers, which clocked
# the macros hundreds of ps late. The lead step hangs them back afterwards.
# Each gate drives one macro clock pin of 25 fF, which an ICGx1 took about
# 210 ps to switch at SS, so the gate is swapped for the x4 size.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clock_iterm [$inst findITerm CLK]
      lappend macro_gates [list $clock_iterm [$clock_iterm getNet]]
      $clock_iterm disconnect
      $inst swapMaster $gate_master
      break
    }
  }
}
puts "Took [llength $macro_gates] macro clock gates off the tree"
if {[llength $macro_gates] != 19} {
  error "expected 19 macro clock gates, found [llength $macro_gates]"
}

# Lift dont_touch from the clock muxes while the trees are built, because
# the tree builder buffers the nets at their clock inputs
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}

# Build the trees to the clock-tree plan (the specification, section Clocks)
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Move each leaf buffer to the middle of its sinks. The tree builder leaves
# a leaf of a small gated tree at its branch point, which was up to 45 um
# from its flops and gave them 88 ps of clock slew at TT.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clkbuf_* [$sink getName]]} {
      set leaf 0
      break
    }
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$leaf || $sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  set centre_x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > [tornio::dbu 10]} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
puts "Moved $moved leaf buffers to the middle of their sinks"

# Move each flop that the builder hung on a branch net far from its driver
# to the nearest leaf net of the same tree, one that drives flops only. One
# such flop sat 65 um from its branch buffer, with 77 ps of clock slew at TT.
# A net that also drives clock gates sits higher in the tree. In the run of
# record two group-3 flops were moved onto such a net, and the earliest
# flop of group 3 arrived 130 ps ahead of its group's mean at SS.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![tornio::is_flop [[$iterm getInst] getMaster]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      dict lappend leaves [tornio::tree_root $net] [list $net {*}[$inst getLocation]]
    }
  }
}
set rehung 0
set limit [tornio::dbu 25]
foreach inst [$block getInsts] {
  if {![tornio::is_flop [$inst getMaster]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  lassign [tornio::driver_of [$clock_iterm getNet]] kind driver
  if {$kind ne "iterm" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
    continue
  }
  set root [tornio::tree_root [$clock_iterm getNet]]
  if {![dict exists $leaves $root]} {
    continue
  }
  set choice ""
  set choice_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  foreach entry [dict get $leaves $root] {
    lassign $entry net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $choice_distance} {
      set choice $net
      set choice_distance $distance
    }
  }
  if {$choice ne ""} {
    $clock_iterm disconnect
    $clock_iterm connect $choice
    incr rehung
  }
}
puts "Moved $rehung flops from far branch nets to a leaf net"

foreach inst $kept {
  $inst setDoNotTouch 1
}

# Hang the macro clock gates on their group clock roots, for the lead step
foreach pair $macro_gates {
  lassign $pair iterm net
  $iterm connect $net
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
