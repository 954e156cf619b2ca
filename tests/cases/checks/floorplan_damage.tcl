# Damaged copies of a placed database

set damage $::env(DAMAGE)
puts "Damaging $::env(DB) with $damage"
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc move_to {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

proc flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

switch $damage {
  pin_edge {
    # Move dec_valid from the east edge to the west edge
    set bterm [$block findBTerm dec_valid]
    set layer [$tech findLayer M4]
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set y [$box yMin]
      set height [expr {[$box yMax] - [$box yMin]}]
      set width [expr {[$box xMax] - [$box xMin]}]
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
  }
  macro_flip {
    # Mirror bank B in place, so its pins face east
    set inst [find_inst {*g_half\[0\].u_bank_b.u_ram}]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
  }
  macro_outside {
    # Push an input-buffer regfile 2 um over the west core edge
    set inst [find_inst {*g_regfile\[0\].u_regfile.u_regfile}]
    lassign [$inst getLocation] x y
    move_to $inst [expr {$x - 2000}] $y
  }
  macro_overlap {
    # Put bank B's lower macro on top of bank A's
    set target [find_inst {*g_half\[0\].u_bank_a.u_ram}]
    lassign [$target getLocation] x y
    move_to [find_inst {*g_half\[0\].u_bank_b.u_ram}] [expr {$x + 10000}] $y
  }
  off_grid {
    # Coarsen the manufacturing grid to 5 nm, which the macro origins are not on
    $tech setManufacturingGrid 5
  }
  keep_out {
    # Place a logic cell 0.2 um east of bank B's lower macro
    set macro [find_inst {*g_half\[0\].u_bank_b.u_ram}]
    set box [$macro getBBox]
    set cell [lindex [flops] 0]
    move_to $cell [expr {[$box xMax] + 200}] [expr {[$box yMin] + 2700}]
  }
  die_aspect {
    # Make the die square
    set die [$block getDieArea]
    $block setDieArea [odb::Rect x 0 0 [$die xMax] [$die xMax]]
  }
  utilization {
    # Add buffers worth 5% of the core. Decap cells would not count, since
    # the check leaves out the decap and fill of a routed database.
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster BUFx10_ASAP7_75t_R]
    set count [expr {int(0.05 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master damage_buffer_$index
    }
    puts "Added $count buffers"
  }
  routing_layer {
    # Allow signal routing up to M9
    $block setMaxRoutingLayer [[$tech findLayer M9] getRoutingLevel]
  }
  m7_strips {
    # Remove the M7 reservation
    set m7 [$tech findLayer M7]
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  group_merge {
    # Move every load of group 3's clock onto group 0's
    set from [[[find_inst {u_clock_ctrl.g_group\[3\].u_mux.u_mux}] findITerm Y] getNet]
    set to [[[find_inst {u_clock_ctrl.g_group\[0\].u_mux.u_mux}] findITerm Y] getNet]
    foreach iterm [$from getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $to
      }
    }
  }
  clock_source {
    # Clock one flop straight from the clk port
    set clk [[$block findBTerm clk] getNet]
    set iterm [[lindex [flops] 0] findITerm CLK]
    $iterm disconnect
    $iterm connect $clk
  }
  scan_enable {
    # Tie one flop's scan enable low
    set tie_net ""
    foreach inst [$block getInsts] {
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm L] getNet]
        break
      }
    }
    set iterm [[lindex [flops] 0] findITerm SE]
    $iterm disconnect
    $iterm connect $tie_net
  }
  plain_flop {
    # Put a flop without scan in place of one scan flop
    set inst [lindex [flops] 0]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set pins {}
    foreach pin {CLK D QN} {
      lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    move_to $flop $x $y
  }
  hold_scan {
    # Put a scan flop in place of one mask hold flop
    set inst ""
    foreach candidate [$block getInsts] {
      if {[string match {*u_leaf_crc.mask_hold*} [plain [$candidate getName]]]} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} {
      error "no mask hold flop in $::env(DB)"
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set pins {}
    foreach pin {CLK D QN} {
      lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
    move_to $flop $x $y
  }
  slvt {
    # Swap every cell that has an SLVT twin and may be changed
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_(R|L)$} $name {_SL} twin_name]} {
        continue
      }
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL" || [string match TAPCELL* $name] || [$inst isDoNotTouch]} {
        continue
      }
      if {[$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(OUT)
puts "Wrote $::env(OUT)"
