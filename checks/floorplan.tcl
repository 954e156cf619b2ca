# Floorplan and scan checks

source [file join [file dirname [file dirname [file normalize [info script]]]] flow spares.tcl]

set passed 0
set failed 0

proc verdict {name ok figure limit {offenders {}}} {
  foreach offender [lrange $offenders 0 9] {
    puts "    $offender"
  }
  if {[llength $offenders] > 10} {
    puts "    ... [expr {[llength $offenders] - 10}] more"
  }
  if {$ok} {
    puts "PASS $name: $figure ($limit)"
    incr ::passed
  } else {
    puts "FAIL $name: $figure ($limit)"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Open the database
if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  verdict "database" 0 "DB is not set" "a placed .odb"
  finish
}
set db_path $::env(DB)
puts "Reading $db_path"
if {![file readable $db_path] || [catch {read_db $db_path} message]} {
  verdict "database" 0 "cannot read $db_path" "a placed .odb"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict "database" 0 "no block in $db_path" "a placed .odb"
  finish
}
set tech [[ord::get_db] getTech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend std_cells $inst
  }
}
puts "[llength $std_cells] standard cells and [llength $macros] macros"

# Check the aspect ratios
puts "Checking the outline"
set aspect_target 1.25
foreach {name box} [list die $die core $core] {
  if {[$box dy] <= 0} {
    verdict "$name aspect ratio" 0 "empty $name area" "1.25 within 1%"
    continue
  }
  set aspect [expr {double([$box dx]) / [$box dy]}]
  set error [expr {abs($aspect / $aspect_target - 1)}]
  verdict "$name aspect ratio" [expr {$error <= 0.01}] \
    [format "%.4f, %.3f x %.3f um" $aspect [um [$box dx]] [um [$box dy]]] "1.25 within 1%"
}

# Measure the utilization
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$core_area > 0 ? 100 * ($std_area + $macro_area) / $core_area : 0}]
puts [format "Cells and taps %.1f um2, macros %.1f um2, core %.1f um2" $std_area $macro_area $core_area]

# The window takes the outline rounding below 48%, and the taps, tie cells and
# placement repair above it.
verdict "utilization" [expr {$utilization >= 47.0 && $utilization <= 51.0}] \
  [format "%.2f%%" $utilization] "48% at floorplan, 47% to 51%"

# Check the macro count and placement
puts "Checking the macros"
set macro_count [llength $macros]
verdict "macro count" [expr {$macro_count == 12}] $macro_count "12"

set grid [$tech getManufacturingGrid]
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [plain [$inst getName]]
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid [format "%s at (%.4f, %.4f)" [plain [$inst getName]] [um $x] [um $y]]
  }
}
verdict "macros inside the core" [expr {[llength $outside] == 0}] \
  "[llength $outside] outside" "0" $outside
verdict "macros on the manufacturing grid" [expr {[llength $off_grid] == 0}] \
  "[llength $off_grid] off grid" "[um $grid] um grid" $off_grid

set overlaps {}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend overlaps "[plain [$a getName]] overlaps [plain [$b getName]]"
    }
  }
}
verdict "macro overlaps" [expr {[llength $overlaps] == 0}] [llength $overlaps] "0" $overlaps

# Measure the keep-out around each macro
# The 1.08 um halo is four rows high, the cut that the tap insertion makes in the rows.
set halo_um 1.08
set halo [expr {round($halo_um * $dbu_per_um)}]

# Only cells within the window are measured, which keeps the loop short
proc nearest_cell {macro cells window} {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $window}]
  set bottom [expr {[$box yMin] - $window}]
  set right [expr {[$box xMax] + $window}]
  set top [expr {[$box yMax] + $window}]
  set best $window
  set who ""
  foreach cell $cells {
    lassign $cell name x0 y0 x1 y1
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
      continue
    }
    set dx [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
    set distance [expr {max($dx, $dy)}]
    if {$distance < $best} {
      set best $distance
      set who $name
    }
  }
  return [list $best $who]
}

set cell_boxes {}
foreach inst $std_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set window [expr {10 * $halo}]
set closest $window
set intruders {}
foreach inst $macros {
  lassign [nearest_cell $inst $cell_boxes $window] distance name
  set closest [expr {min($closest, $distance)}]
  if {$distance < $halo} {
    lappend intruders [format "%s is %.3f um from %s" [plain $name] [um $distance] [plain [$inst getName]]]
  }
}
if {[llength $macros] == 0 || [llength $std_cells] == 0} {
  verdict "macro keep-out" 0 "nothing to measure" "at least $halo_um um"
} elseif {$closest >= $window} {
  verdict "macro keep-out" 1 [format "no cell within %.3f um" [um $window]] "at least $halo_um um"
} else {
  verdict "macro keep-out" [expr {[llength $intruders] == 0}] \
    [format "nearest cell %.3f um" [um $closest]] "at least $halo_um um" $intruders
}

# Find which side each macro's pins face
# The side comes from the placed M4 pin shapes, because the orientation name alone
# says nothing about which edge of the LEF the pins are on.
puts "Checking the macro pin sides"
set wrong_side {}
set faced 0
foreach inst $macros {
  set name [plain [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_64x64" && [string match *u_input_buffer* $name]} {
    set wanted east
  } elseif {$master_name eq "fakeram7_64x256" && [string match *u_bank_a* $name]} {
    set wanted east
  } elseif {$master_name eq "fakeram7_64x256" && [string match *u_bank_b* $name]} {
    set wanted west
  } elseif {$master_name eq "fakeram7_128x64" && [string match *u_mask_ram* $name]} {
    set wanted west
  } elseif {$master_name eq "fakeregfile_128x64" && [string match *u_decision_memory* $name]} {
    set wanted west
  } else {
    lappend wrong_side "$name ($master_name) has no place in the floorplan table"
    continue
  }
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  set other_layers 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M4"} {
        incr other_layers
        continue
      }
      set gaps [dict create \
        west [expr {[$rect xMin] - [$box xMin]}] \
        east [expr {[$box xMax] - [$rect xMax]}] \
        south [expr {[$rect yMin] - [$box yMin]}] \
        north [expr {[$box yMax] - [$rect yMax]}]]
      set side west
      foreach candidate {east south north} {
        if {[dict get $gaps $candidate] < [dict get $gaps $side]} {
          set side $candidate
        }
      }
      dict incr sides $side
    }
  }
  set found [lmap side {west east south north} {
    expr {[dict get $sides $side] ? $side : [continue]}
  }]
  if {$found ne $wanted || $other_layers} {
    set counts [join [lmap {side count} $sides {expr {$count ? "$side $count" : [continue]}}] ", "]
    lappend wrong_side "$name faces [join $found /] ($counts pin shapes, $other_layers off M4), wanted $wanted"
  } else {
    incr faced
  }
}
verdict "macro pin sides" [expr {[llength $wrong_side] == 0 && $macro_count > 0}] \
  "$faced of $macro_count as planned" "floorplan table" $wrong_side

# Check the port edges
puts "Checking the port edges"
set edge_rules {
  llr_* west clk west rst_n west
  dec_* east
  ring_* north
  test_clk south test_mode south scan_en south scan_in* south scan_out* south
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [plain [$bterm getName]]
  set wanted ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name has no edge in the port table"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name has no pin shape"
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge inside
    }
    if {$edge ne $wanted} {
      lappend misplaced [format "%s on the %s edge at (%.3f, %.3f), wanted %s" \
        $name $edge [um [$box xMin]] [um [$box yMin]] $wanted]
    }
  }
}
verdict "port edges" [expr {[llength $misplaced] == 0 && $ports > 0}] \
  "[llength $misplaced] of $ports misplaced" "0" $misplaced

# Check the routing layers
puts "Checking the routing layers"
set top_level [$block getMaxRoutingLayer]
set m7_level [[$tech findLayer M7] getRoutingLevel]
if {$top_level <= 0} {
  verdict "top signal routing layer" 0 "not set in the database" "M7"
} else {
  set top_layer [[$tech findRoutingLayer $top_level] getName]
  verdict "top signal routing layer" [expr {$top_level <= $m7_level}] $top_layer "M7"
}

# Measure the M7 reservation
puts "Checking the M7 reservation"
set m7 [$tech findLayer M7]
set strips {}
set not_strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend strips [list [$box xMin] [$box xMax]]
  } else {
    lappend not_strips [format "(%.3f, %.3f) to (%.3f, %.3f) does not span the core height" \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set strips [lsort -integer -index 0 $strips]

set track_grid [$block findTrackGrid $m7]
set tracks {}
if {$track_grid ne "NULL"} {
  for {set index 0} {$index < [$track_grid getNumGridPatternsX]} {incr index} {
    lassign [$track_grid getGridPatternX $index] origin count step
    for {set track 0} {$track < $count} {incr track} {
      set x [expr {$origin + $track * $step}]
      if {$x >= [$core xMin] && $x <= [$core xMax]} {
        lappend tracks $x
      }
    }
  }
}
set tracks [lsort -integer -unique $tracks]
set covered 0
foreach x $tracks {
  foreach strip $strips {
    if {$x >= [lindex $strip 0] && $x <= [lindex $strip 1]} {
      incr covered
      break
    }
  }
}
if {[llength $tracks] == 0} {
  verdict "M7 tracks reserved" 0 "no M7 tracks in the core" "33% to 34%"
} else {
  set share [expr {100.0 * $covered / [llength $tracks]}]
  verdict "M7 tracks reserved" [expr {$share >= 33.0 && $share <= 34.0}] \
    [format "%d of %d, %.2f%%" $covered [llength $tracks] $share] "33% to 34%"
}

# Check that the strips are evenly spaced over the whole core width
set uneven $not_strips
set pitch [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : 0}]
if {[llength $strips] < 2} {
  lappend uneven "[llength $strips] full-height strips"
} else {
  set period [expr {[lindex $strips 1 0] - [lindex $strips 0 0]}]
  set width [expr {[lindex $strips 0 1] - [lindex $strips 0 0]}]
  set previous ""
  foreach strip $strips {
    lassign $strip left right
    if {$previous ne "" && abs($left - $previous - $period) > $pitch} {
      lappend uneven [format "strip at %.3f um is %.3f um after the one before" [um $left] [um [expr {$left - $previous}]]]
    }
    if {abs($right - $left - $width) > $pitch && $right < [$core xMax]} {
      lappend uneven [format "strip at %.3f um is %.3f um wide" [um $left] [um [expr {$right - $left}]]]
    }
    set previous $left
  }
  if {[lindex $strips 0 0] - [$core xMin] >= $period} {
    lappend uneven "the first strip starts [um [expr {[lindex $strips 0 0] - [$core xMin]}]] um into the core"
  }
  if {[$core xMax] - [lindex $strips end 0] >= $period} {
    lappend uneven "the last strip starts [um [expr {[$core xMax] - [lindex $strips end 0]}]] um before the core's east edge"
  }
}
set strip_figure [llength $strips]
if {[llength $strips] >= 2} {
  append strip_figure [format " strips, %.3f um wide every %.3f um" [um $width] [um $period]]
}
verdict "M7 strips evenly spaced" [expr {[llength $uneven] == 0}] $strip_figure \
  "one period, full core height" $uneven

# Trace every flop clock back to a group clock mux
puts "Tracing the flop clocks"

proc driver_of {net} {
  if {$net eq "NULL"} {
    return [list none ""]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|CKBUF)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc has_pin {master pin} {
  return [expr {[$master findMTerm $pin] ne "NULL"}]
}

# Return the group of a clock net, or the source that is not a group mux
proc clock_source {net} {
  global clock_cache
  set start $net
  set visited {}
  while {1} {
    if {[info exists clock_cache($net)]} {
      set result $clock_cache($net)
      break
    }
    lappend visited $net
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      set result [list other "undriven net [plain [$net getName]]"]
      break
    }
    if {$kind eq "port"} {
      set result [list other "port [$driver getName]"]
      break
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[regexp {^u_clock_ctrl\.g_group\[([0-3])\]\.u_mux\.u_mux$} $name -> group]} {
      set result [list group $group]
      break
    }
    if {$name eq "u_clock_ctrl.u_ring_mux.u_mux"} {
      set result [list group 0]
      break
    }
    if {[has_pin $master GCLK] && [[$driver getMTerm] getName] eq "GCLK"} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {([is_buffer [$master getName]] || [is_inverter [$master getName]]) && [has_pin $master A]} {
      set next [[$inst findITerm A] getNet]
    } else {
      set result [list other "$name ([$master getName])"]
      break
    }
    if {[llength $visited] > 200 || $next eq "NULL"} {
      set result [list other "$name ([$master getName]) leads nowhere"]
      break
    }
    set net $next
  }
  foreach seen $visited {
    set clock_cache($seen) $result
  }
  return $result
}

# Unused spare flops have their clock tied low and are judged by checks/spares.tcl
set flops {}
set spare_flops 0
foreach inst $std_cells {
  set master [$inst getMaster]
  if {[has_pin $master CLK] && ![has_pin $master GCLK]} {
    if {[unused_spare_flop $inst]} {
      incr spare_flops
    } else {
      lappend flops $inst
    }
  }
}
set flop_count [llength $flops]
set group_counts {0 0 0 0}
set stray {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend stray "[plain [$inst getName]] has no clock"
    continue
  }
  lassign [clock_source $net] kind value
  if {$kind eq "group"} {
    lset group_counts $value [expr {[lindex $group_counts $value] + 1}]
  } else {
    lappend stray "[plain [$inst getName]] is clocked from $value"
  }
}
puts "$flop_count flops, by group: $group_counts, $spare_flops unused spare flops left out"
verdict "flops on a group clock" [expr {[llength $stray] == 0 && $flop_count > 0}] \
  "[llength $stray] of $flop_count on another source" "0" $stray
set largest 0.0
for {set group 0} {$group < 4} {incr group} {
  set share [expr {$flop_count ? 100.0 * [lindex $group_counts $group] / $flop_count : 0}]
  set largest [expr {max($largest, $share)}]
  verdict "scan group $group share" [expr {$share >= 24.0 && $share <= 26.0}] \
    [format "%.2f%%, %d flops" $share [lindex $group_counts $group]] "24% to 26%"
}
verdict "largest scan group" [expr {$largest <= 27.0 && $flop_count > 0}] \
  [format "%.2f%%" $largest] "at most 27%"

# Check every flop is a scan flop with its enable on scan_en, but for the
# four mask hold flops, which must stay plain
puts "Checking the scan flops"
set plain_flops {}
set hold_flops {}
foreach inst $flops {
  set name [plain [$inst getName]]
  if {[string match {*u_leaf_crc.mask_hold*} $name]} {
    lappend hold_flops $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend plain_flops "$name ([[$inst getMaster] getName]) is a scan flop"
    }
  } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
    lappend plain_flops "$name ([[$inst getMaster] getName])"
  }
}
if {[llength $hold_flops] != 4} {
  lappend plain_flops "[llength $hold_flops] mask hold flops"
}
set scan_flops [expr {$flop_count - [llength $hold_flops]}]
verdict "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops of $flop_count SDFH, [llength $hold_flops] plain mask hold flops" "all but 4 mask hold flops" $plain_flops

set enable_cache [dict create]
set unhooked {}
foreach inst $flops {
  if {$inst in $hold_flops} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    continue
  }
  set start [$iterm getNet]
  set net $start
  set hops 0
  set reason ""
  while {$reason eq ""} {
    if {[dict exists $enable_cache $net]} {
      set reason [dict get $enable_cache $net]
      break
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set reason [expr {[$driver getName] eq "scan_en" ? "ok" : "driven by port [$driver getName]"}]
    } elseif {$kind eq "none"} {
      set reason [expr {$net eq "NULL" ? "not connected" : "undriven net [plain [$net getName]]"}]
    } elseif {[is_buffer [[[$driver getInst] getMaster] getName]] && [incr hops] < 100} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set reason "driven by [plain [[$driver getInst] getName]] ([[[$driver getInst] getMaster] getName])"
    }
  }
  dict set enable_cache $start $reason
  if {$reason ne "ok"} {
    lappend unhooked "[plain [$inst getName]]/SE $reason"
  }
}
verdict "scan enables on scan_en" [expr {[llength $unhooked] == 0 && $scan_flops > 0}] \
  "[expr {$scan_flops - [llength $unhooked]}] of $scan_flops" "all" $unhooked

# Count the SLVT cells, leaving out the taps and the fill of a routed database
set logic_cells 0
set slvt_cells 0
foreach inst $std_cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL $master_name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0}]
verdict "SLVT share" [expr {$slvt_share <= 35.0 && $logic_cells > 0}] \
  [format "%.2f%%, %d of %d cells" $slvt_share $slvt_cells $logic_cells] "at most 35%"

finish
