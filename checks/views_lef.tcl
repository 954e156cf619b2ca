# Abstract and timing models in a small top

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] final_common.tcl]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

set views $::env(VIEWS)
set lef $views/tornio_pdec.lef
set models [lsort [glob -nocomplain $views/tornio_pdec_*.lib]]
puts "Reading $lef and [llength $models] timing models"

# Read the kit's technology and cells, the abstract and the models
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
suppress_message STA 1111
if {![file readable $lef] || [catch {read_lef $lef} message]} {
  verdict "abstract read" 0 "cannot read $lef" "a LEF macro"
  finish
}
set master [[ord::get_db] findMaster tornio_pdec]
if {$master eq "NULL"} {
  verdict "abstract read" 0 "no macro tornio_pdec in $lef" "a LEF macro"
  finish
}
verdict "abstract read" 1 "[llength [$master getMTerms]] pins" "a LEF macro"
set model_errors {}
foreach model $models {
  if {[catch {read_liberty $model} message]} {
    lappend model_errors "[file tail $model]: $message"
  }
}
verdict "timing models read" [expr {[llength $models] >= 8 && [llength $model_errors] == 0}] \
  "[llength $models] read, [llength $model_errors] refused" "func and shift at SS and FF, each with its hold view" $model_errors

# Compare the pins of the abstract with each model's, which lists the
# supply ports too, as plain pins
set lef_pins {}
foreach mterm [$master getMTerms] {
  set direction [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : [string tolower [$mterm getIoType]]}]
  dict set lef_pins [$mterm getName] $direction
}
foreach model $models {
  set library [file rootname [file tail $model]]
  set cell [get_lib_cells -quiet $library/tornio_pdec]
  set problems {}
  set lib_pins {}
  if {$cell eq ""} {
    lappend problems "no cell tornio_pdec"
  } else {
    set buses {}
    foreach pin [get_lib_pins -quiet -of_objects $cell] {
      set name [get_name $pin]
      dict set lib_pins $name [get_property $pin direction]
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict set buses $bus 1
      }
    }
    set lib_pins [dict filter $lib_pins key *]
    foreach bus [dict keys $buses] {
      dict unset lib_pins $bus
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend problems "$name missing"
    } elseif {$direction ne "supply" && [dict get $lib_pins $name] ne $direction} {
      lappend problems "$name is [dict get $lib_pins $name], not $direction"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      lappend problems "$name is not in the abstract"
    }
  }
  verdict "pins of [file tail $model]" [expr {[llength $problems] == 0}] \
    "[dict size $lib_pins] pins, [llength $problems] differ" "the abstract's signal pins and directions" $problems
}

# Place the block in a small top
read_verilog $::env(WRAPPER)
if {[catch {link_design tornio_pdec_top} message]} {
  verdict "top linked" 0 $message "the block in a wrapper"
  finish
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 5 5 [expr {$width + 35}] [expr {$height + 35}]] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set inst [$block findInst u_block]
# Put the origin on a multiple of 0.192 um in x and 0.048 um in y, so that
# the M4, M5 and M7 tracks of block and top coincide
place_macro -macro_name u_block -location {19.968 19.968} -orientation R0
set box [$inst getBBox]
set x0 [$box xMin]
verdict "block placed" [expr {[$inst isPlaced] && [$box getDX] == [$master getWidth] && [$box getDY] == [$master getHeight]}] \
  [format "at (%.3f, %.3f), %.3f by %.3f um" [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]] \
  "the abstract's outline"
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend unconnected [[$iterm getMTerm] getName]
  }
}
verdict "block pins connected" [expr {[llength $unconnected] == 0}] "[llength $unconnected] open" "every signal pin on a top net" $unconnected

# Pins by edge and layer, as in the interface specification's port table
proc pin_edge {name} {
  foreach {pattern edge} {llr_* west clk west rst_n west dec_* east ring_* north test_* south scan_* south} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}
set misplaced {}
set edge_layers {west M4 east M4 north M5 south M5}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set expected [pin_edge $name]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {$expected eq "" || [llength $boxes] == 0} {
    lappend misplaced "$name has no edge or no shape"
    continue
  }
  foreach shape $boxes {
    set layer [[$shape getTechLayer] getName]
    set edges {}
    if {[$shape xMin] == 0} { lappend edges west }
    if {[$shape xMax] == [$master getWidth]} { lappend edges east }
    if {[$shape yMin] == 0} { lappend edges south }
    if {[$shape yMax] == [$master getHeight]} { lappend edges north }
    if {$edges ne [list $expected] || $layer ne [dict get $edge_layers $expected]} {
      lappend misplaced "$name on $layer at the [join $edges /] edge, not $expected on [dict get $edge_layers $expected]"
    }
  }
}
set off_track {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$iterm getBBox]
  set layer [expr {[$pin dx] < [$pin dy] ? "M5" : "M4"}]
  set centre [expr {$layer eq "M5" ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
  if {![tornio::on_track $layer $centre [expr {$layer eq "M5" ? "x" : "y"}]]} {
    lappend off_track "[[$iterm getMTerm] getName] off the top's $layer tracks"
  }
}
verdict "signal pins on the top's tracks" [expr {[llength $off_track] == 0}] "[llength $off_track] off" \
  "every pin centre on a track of its layer" $off_track
verdict "signal pin edges and layers" [expr {[llength $misplaced] == 0 && [dict size $lef_pins] > 2}] \
  "[expr {[dict size $lef_pins] - 2}] pins, [llength $misplaced] misplaced" "west and east on M4, north and south on M5" $misplaced

# Supply pins on M9 over every bump of their net
set channel [open $::env(BUMPS)]
set bump_text [read $channel]
close $channel
foreach net {VDD VSS} use {POWER GROUND} {
  set mterm [$master findMTerm $net]
  set problems {}
  set bumps [regexp -all -inline "\\\[\"M9\", (\[0-9.\]+), (\[0-9.\]+)\\\]" \
    [lindex [regexp -inline "sources.$net = (\[^\n\]*)" $bump_text] 1]]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend problems "no $use pin $net"
  } elseif {[llength $bumps] == 0} {
    lappend problems "no $net bump in $::env(BUMPS)"
  } else {
    set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    foreach {match x y} $bumps {
      set covered 0
      foreach shape $shapes {
        if {[[$shape getTechLayer] getName] eq "M9" && [um [$shape xMin]] <= $x && $x <= [um [$shape xMax]] &&
            [um [$shape yMin]] <= $y && $y <= [um [$shape yMax]]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend problems "bump at ($x, $y) not on an M9 shape of $net"
      }
    }
  }
  verdict "$net pin over its bumps" [expr {[llength $problems] == 0}] \
    "[expr {[llength $bumps] / 3}] bumps, [llength $problems] uncovered" "a $use pin on M9 under every bump" $problems
}

# Obstructions on M1 to M7, with the reserved M7 tracks open
set obstructions {}
foreach obstruction [$master getObstructions] {
  dict lappend obstructions [[$obstruction getTechLayer] getName] $obstruction
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer]} {
    lappend missing $layer
  }
}
verdict "obstructions on M1 to M7" [expr {[llength $missing] == 0}] "missing on [llength $missing] layers" "every layer obstructed" $missing

# A top-level track is open when its wire keeps the wide-metal spacing of
# 0.072 um to every M7 obstruction. Tracks are the top's, over the block's core.
set m7 [[ord::get_db_tech] findLayer M7]
set reach [tornio::dbu [expr {$tornio::m7_pitch / 4 + 0.072}]]
set m7_boxes [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set core_left [expr {$x0 + [tornio::dbu $tornio::margin_x]}]
set core_right [expr {$x0 + [$master getWidth] - [tornio::dbu $tornio::margin_x]}]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count pitch
set tracks 0
set open_tracks 0
set closed_reserved {}
set first [expr {$track_origin + $pitch * int(ceil(double($core_left - $track_origin) / $pitch))}]
for {set x $first} {$x < $core_right} {incr x $pitch} {
  incr tracks
  set open 1
  foreach shape $m7_boxes {
    if {$x0 + [$shape xMin] < $x + $reach && $x0 + [$shape xMax] > $x - $reach} {
      set open 0
      break
    }
  }
  incr open_tracks $open
  set offset [expr {$x - $core_left}]
  if {!$open && $offset % [tornio::dbu $tornio::m7_period] < [tornio::dbu $tornio::m7_reserved]} {
    lappend closed_reserved [format "track at %.3f um" [um $x]]
  }
}
verdict "reserved M7 tracks open" [expr {[llength $closed_reserved] == 0 && [llength $m7_boxes] > 0}] \
  "[llength $closed_reserved] reserved tracks under an obstruction" "32 in every 96 tracks open" $closed_reserved
verdict "open M7 share" [expr {$tracks > 0 && 3 * $open_tracks >= $tracks}] \
  [format "%d of %d tracks (%.1f%%)" $open_tracks $tracks [expr {$tracks ? 100.0 * $open_tracks / $tracks : 0}]] "at least one third"
finish
