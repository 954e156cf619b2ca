# Tornio-PDEC flow library

namespace eval tornio {
  variable lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  variable macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}
  variable utilization 0.48
  variable aspect 1.25

  # Core outline frozen with the RTL (the specification, section Floorplan)
  variable frozen_core_width 199.584
  variable frozen_core_height 159.570

  # Hierarchical names that tell the two tree banks apart
  variable bank_a_pattern {*bank_a*}
  variable bank_b_pattern {*bank_b*}

  # Kit cells instantiated in the RTL, never resized or removed. The clock gates
  # need no entry, since the resizer may neither size nor remove a dont_use cell.
  variable keep_masters {HB*xp67_*}
  variable keep_names {*u_mux.u_mux *u_mux.u_select_inv}
  variable keep_net_pins {*u_mux.u_select_inv}

  # Plain flops that load ones during a shift and stay off the scan chains
  variable mask_hold_pattern {*u_leaf_crc.mask_hold*}
}

proc tornio::block {} {
  return [ord::get_db_block]
}

proc tornio::um {dbu} {
  return [expr {double($dbu) / [[tornio::block] getDbUnitsPerMicron]}]
}

proc tornio::dbu {um} {
  return [expr {round($um * [[tornio::block] getDbUnitsPerMicron])}]
}

proc tornio::master_area {master} {
  return [expr {[tornio::um [$master getWidth]] * [tornio::um [$master getHeight]]}]
}

proc tornio::insts_of {pattern} {
  set found {}
  foreach inst [[tornio::block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command tornio::by_name $found]
}

proc tornio::by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc tornio::filter_named {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc tornio::is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# DFFHQNx1 to x3 have SDFHx1 to x3, with the same pins plus SE and SI
proc tornio::scan_twin {master} {
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc tornio::vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master_name -> vt]} {
    return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $vt]
  }
  return ""
}

# Slow-corner Liberty of every Vt flavour in the design, and the macros' own views
proc tornio::read_slow_libs {} {
  variable lib_dir
  variable macro_masters
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set flavours {}
  foreach inst [[tornio::block] getInsts] {
    set vt [tornio::vt_of [[$inst getMaster] getName]]
    if {$vt ne "" && [lsearch $flavours $vt] < 0} {
      lappend flavours $vt
    }
  }
  foreach vt [lsort $flavours] {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  return $flavours
}

# Derate cells and nets by 5%, and the macros by 10% since their views are typical only
proc tornio::set_derates {} {
  variable macro_masters
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $macro_masters {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] == 0} {
      error "no Liberty cell for $macro"
    }
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Connect supply pins by the rules stored in the database, lifting dont_touch
# for a moment since global_connect skips such cells
proc tornio::connect_supplies {} {
  set kept {}
  foreach inst [[tornio::block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc tornio::write_report {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Grids, in microns from the die origin
namespace eval tornio {
  variable margin_x 3.456
  variable margin_y 2.7
  variable macro_grid_x 0.432
  variable macro_grid_y 0.048
  variable macro_stack_gap 2.16
  variable macro_halo 1.08
  variable min_row_width 14.5
  variable input_buffer_channel 15.12

  # M7 reservation of 32 in every 96 tracks, from the core's west edge
  variable m7_pitch 0.064
  variable m7_period 6.144
  variable m7_reserved 2.016
}

proc tornio::core_box {} {
  set core [[tornio::block] getCoreArea]
  return [list [tornio::um [$core xMin]] [tornio::um [$core yMin]] \
            [tornio::um [$core xMax]] [tornio::um [$core yMax]]]
}

proc tornio::snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

proc tornio::macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [tornio::um [$master getWidth]] [tornio::um [$master getHeight]]]
}

# Macro places as a list of {instance x y orientation}, x and y of the lower-left corner
proc tornio::macro_plan {} {
  variable bank_a_pattern
  variable bank_b_pattern
  variable macro_grid_x
  variable macro_grid_y
  variable macro_stack_gap
  variable min_row_width
  variable input_buffer_channel
  lassign [tornio::core_box] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set plan {}

  # Put the input buffer in two columns of three at the west edge, pins facing east
  set regfiles [tornio::insts_of fakeregfile_64x64]
  if {[llength $regfiles] != 6} {
    error "expected 6 fakeregfile_64x64, found [llength $regfiles]"
  }
  lassign [tornio::macro_size fakeregfile_64x64] rf_w rf_h
  set stack [expr {3 * $rf_h + 2 * $macro_stack_gap}]
  set rf_y [expr {$y0 + ($height - $stack) / 2}]
  set column_x [list $x0 [expr {$x0 + $rf_w + $input_buffer_channel}]]
  foreach inst $regfiles index {0 1 2 3 4 5} {
    set x [lindex $column_x [expr {$index / 3}]]
    set y [expr {$rf_y + ($index % 3) * ($rf_h + $macro_stack_gap)}]
    lappend plan [list $inst $x $y MY]
  }
  set west_end [expr {[lindex $column_x 1] + $rf_w}]

  # Stack the mask RAM above the decision memory at the east edge, pins facing west
  lassign [tornio::macro_size fakeram7_128x64] mask_w mask_h
  lassign [tornio::macro_size fakeregfile_128x64] dm_w dm_h
  set east_stack [expr {$mask_h + $macro_stack_gap + $dm_h}]
  set dm_y [expr {$y0 + ($height - $east_stack) / 2}]
  set mask [tornio::insts_of fakeram7_128x64]
  set decisions [tornio::insts_of fakeregfile_128x64]
  if {[llength $mask] != 1 || [llength $decisions] != 1} {
    error "expected one fakeram7_128x64 and one fakeregfile_128x64"
  }
  lappend plan [list $decisions [expr {$x1 - $dm_w}] $dm_y R0]
  lappend plan [list $mask [expr {$x1 - $mask_w}] [expr {$dm_y + $dm_h + $macro_stack_gap}] R0]
  set east_start [expr {$x1 - max($mask_w, $dm_w)}]

  # Stack banks A and B on either side of the centre channel, pins facing it
  set rams [tornio::insts_of fakeram7_64x256]
  set bank_a [tornio::filter_named $rams $bank_a_pattern]
  set bank_b [tornio::filter_named $rams $bank_b_pattern]
  if {[llength $bank_a] != 2 || [llength $bank_b] != 2} {
    error "expected two fakeram7_64x256 named $bank_a_pattern and two named $bank_b_pattern"
  }
  lassign [tornio::macro_size fakeram7_64x256] bank_w bank_h
  set centre [expr {($x0 + $x1) / 2}]
  set side_room [expr {min($centre - $west_end, $east_start - $centre) - $bank_w - $min_row_width}]
  set half_channel [expr {min(0.1 * $width, $side_room)}]
  if {$half_channel < 5.0} {
    error [format "core too narrow: %.1f um left for the centre channel" [expr {2 * $half_channel}]]
  }
  set bank_stack [expr {2 * $bank_h + $macro_stack_gap}]
  set bank_y [expr {$y0 + ($height - $bank_stack) / 2}]
  foreach a $bank_a b $bank_b level {0 1} {
    set y [expr {$bank_y + $level * ($bank_h + $macro_stack_gap)}]
    lappend plan [list $a [expr {$centre - $half_channel - $bank_w}] $y MY]
    lappend plan [list $b [expr {$centre + $half_channel}] $y R0]
  }

  # Snap to the macro grid, which keeps every M4 pin on a track
  set snapped {}
  foreach place $plan {
    lassign $place inst x y orientation
    lappend snapped [list $inst [tornio::snap $x $macro_grid_x] [tornio::snap $y $macro_grid_y] $orientation]
  }
  return $snapped
}

proc tornio::on_track {layer_name coordinate_dbu direction} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[tornio::block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set patterns [expr {$direction eq "y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    if {$direction eq "y"} {
      lassign [$grid getGridPatternY $index] origin count step
    } else {
      lassign [$grid getGridPatternX $index] origin count step
    }
    set offset [expr {$coordinate_dbu - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

# Problems with the macros' placement, one line each
proc tornio::macro_problems {} {
  set problems {}
  set block [tornio::block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsort -command tornio::by_name [concat {*}[lmap name $tornio::macro_masters {tornio::insts_of $name}]]]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {![tornio::on_track M4 [expr {([$pin yMin] + [$pin yMax]) / 2}] y]} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend problems "$name has $off_track pins off the M4 tracks"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend problems "[$a getName] overlaps [$b getName]"
      }
    }
  }
  return $problems
}

# Repair slew, capacitance and fanout, with the functional constraints
# loaded. The nets of the delay cells are held as they are, because a buffer
# before a dont_touch load stops the resizer (RSZ-3006). The clock muxes and
# their select inverters are freed while it runs, and the case analysis on
# test_mode and scan_en is lifted, because the resizer leaves constant nets
# alone and the mux select and scan enable nets are constant in func.
proc tornio::repair_electrical {args} {
  variable keep_masters
  set held {}
  set freed {}
  set select_pins {}
  foreach inst [[tornio::block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    set delay 0
    foreach pattern $keep_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set delay 1
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$delay && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      } elseif {!$delay && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend select_pins $iterm
      }
    }
    if {!$delay} {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
  puts "Repair: [llength $held] delay-cell nets held, [llength $freed] mux cells and [llength $select_pins] select pins freed"
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
  foreach iterm $select_pins {
    [$iterm getNet] setDoNotTouch 1
  }
}
