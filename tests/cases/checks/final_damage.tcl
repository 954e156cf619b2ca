# Damaged copies of a final database

set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
source $root/checks/final_common.tcl

set damage $::env(DAMAGE)
puts "Damaging $::env(DB) with $damage"
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Full-height M7 strips, west to east
proc m7_strips {} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set strips {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend strips [list [$box xMin] [$box xMax] $obstruction]
    }
  }
  if {[llength $strips] < 2} {
    error "fewer than two M7 strips"
  }
  return [lsort -integer -index 0 $strips]
}

# Route a new signal net 10 um up M7 at x
proc m7_wire {name x} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer M7] ROUTED
  $encoder addPoint $x [expr {[$core yMin] + 10000}]
  $encoder addPoint $x [expr {[$core yMin] + 20000}]
  $encoder end
  puts [format "Routed %s on M7 at x = %.3f um" $name [um $x]]
}

switch $damage {
  hold_buffers {
    # Add unplaced hold buffers worth 10% of the standard-cell area
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    set area 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      }
    }
    set count [expr {int(0.1 * $area / ([$master getWidth] * [$master getHeight]))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master hold[expr {900000 + $index}]
    }
    puts "Added $count hold buffers"
  }
  slvt {
    # Swap every cell that has an SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_(R|L)$} $name {_SL} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || [string match TAPCELL* $name] || [$inst isDoNotTouch]} {
        continue
      }
      if {[$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  m7_wire {
    # Route a wire in the middle of the first strip
    lassign [lindex [m7_strips] 0] left right
    m7_wire damage_m7_wire [expr {($left + $right) / 2}]
  }
  m7_clear {
    # Route a wire midway between the first two strips, which is allowed
    set strips [m7_strips]
    m7_wire damage_m7_clear [expr {([lindex $strips 0 1] + [lindex $strips 1 0]) / 2}]
  }
  m7_unreserved {
    # Remove every second strip
    set removed 0
    set index 0
    foreach strip [m7_strips] {
      if {[incr index] % 2 == 0} {
        odb::dbObstruction_destroy [lindex $strip 2]
        incr removed
      }
    }
    puts "Removed $removed M7 strips"
  }
  group_merge {
    # Move every load of group 3's clock onto group 0's
    set from [[[find_inst {u_clock_ctrl.g_group[3].u_mux.u_mux}] findITerm Y] getNet]
    set to [[[find_inst {u_clock_ctrl.g_group[0].u_mux.u_mux}] findITerm Y] getNet]
    foreach iterm [$from getITerms] {
      if {[$iterm isInputSignal]} {
        move_pin $iterm $to
      }
    }
  }
  clock_group {
    # Clock one group 0 flop from a group 1 flop's clock net
    set moved ""
    set target ""
    foreach inst [scan_flops] {
      set group [clock_source [[$inst findITerm CLK] getNet]]
      if {$group eq "0" && $moved eq ""} {
        set moved $inst
      } elseif {$group eq "1" && $target eq ""} {
        set target $inst
      }
    }
    move_pin [$moved findITerm CLK] [[$target findITerm CLK] getNet]
    puts "Clocked [plain [$moved getName]] from group 1"
  }
  chain_drop {
    # Cut positions 100 to 129 out of chain 0
    set names {}
    set chain -1
    set channel [open $::env(CHAINS)]
    foreach line [split [read $channel] \n] {
      if {[regexp {^chain (\d+) } $line -> chain]} {
        continue
      }
      if {$chain == 0 && [regexp {^\s+\d+\s+[01]\s+\S+\s+(\S+)$} $line -> name]} {
        lappend names $name
      }
    }
    close $channel
    set first [[find_inst [lindex $names 100]] findITerm SI]
    set after [[find_inst [lindex $names 130]] findITerm SI]
    set net [$first getNet]
    $first disconnect
    move_pin $after $net
    puts "Dropped 30 cells from chain 0"
  }
  se_inverter {
    # Drive one scan flop's SE through an inverter
    set flop [lindex [scan_flops] 0]
    set iterm [$flop findITerm SE]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] damage_se_inverter]
    [$inverter findITerm A] connect [$iterm getNet]
    set inverted [odb::dbNet_create $block damage_se_inverted]
    [$inverter findITerm Y] connect $inverted
    move_pin $iterm $inverted
    puts "Inverted the scan enable of [plain [$flop getName]]"
  }
  gate_tied {
    # Tie the SE of a register clock gate low, as if it gated a macro
    set gate ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [driver_of [[$inst findITerm SE] getNet]] kind driver
        if {$kind eq "port" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set gate $inst
          break
        }
      }
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] damage_se_tie]
    set low [odb::dbNet_create $block damage_se_low]
    [$tie findITerm L] connect $low
    move_pin [$gate findITerm SE] $low
    puts "Tied the scan enable of [plain [$gate getName]] low"
  }
  clock_late {
    # Clock one group-1 flop through twelve delay cells, which puts it about
    # 600 ps behind the rest of its group at SS
    set flop ""
    foreach inst [scan_flops] {
      if {[clock_source [[$inst findITerm CLK] getNet]] eq "1"} {
        set flop $inst
        break
      }
    }
    if {$flop eq ""} {
      error "no scan flop on the group 1 clock"
    }
    set master [$db findMaster HB4xp67_ASAP7_75t_SL]
    lassign [$flop getLocation] x y
    set net [[$flop findITerm CLK] getNet]
    for {set cell 0} {$cell < 12} {incr cell} {
      set delay [odb::dbInst_create $block $master damage_clock_delay_$cell]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block damage_clock_late_$cell]
      [$delay findITerm Y] connect $net
    }
    move_pin [$flop findITerm CLK] $net
    puts "Clocked [plain [$flop getName]] through 12 delay cells"
  }
  macro_late {
    # Clock one macro through six delay cells after its clock gate, which
    # puts its clock pin about 200 ps later at FF and its lead far below 10 ps
    set pin ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          set pin $iterm
          break
        }
      }
      if {$pin ne ""} {
        break
      }
    }
    if {$pin eq ""} {
      error "no macro clock pin"
    }
    set master [$db findMaster HB4xp67_ASAP7_75t_SL]
    set macro [$pin getInst]
    lassign [$macro getLocation] x y
    set net [$pin getNet]
    for {set cell 0} {$cell < 6} {incr cell} {
      set delay [odb::dbInst_create $block $master damage_macro_delay_$cell]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block damage_macro_late_$cell]
      [$delay findITerm Y] connect $net
    }
    move_pin $pin $net
    puts "Clocked [plain [$macro getName]]/[[$pin getMTerm] getName] through 6 delay cells"
  }
  delay_line {
    # Build the delay line from fast buffers
    set fast [$db findMaster BUFx2_ASAP7_75t_SL]
    set swapped 0
    foreach inst [$block getInsts] {
      if {[string match u_clock_ctrl.* [plain [$inst getName]]] && [string match HB* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        if {![$inst swapMaster $fast]} {
          error "cannot swap [plain [$inst getName]]"
        }
        incr swapped
      }
    }
    if {$swapped == 0} {
      error "no delay cells in u_clock_ctrl"
    }
    puts "Swapped $swapped delay cells to BUFx2_ASAP7_75t_SL"
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(OUT)
puts "Wrote $::env(OUT)"
