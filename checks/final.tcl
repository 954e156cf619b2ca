# Final database checks

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/checks/final_common.tcl
source $root/flow/spares.tcl

set db_path [open_database]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Start the clock sessions, one corner and mode each
# They run side by side with the checks below, which keeps the whole run within
# a few minutes. One session holds one corner only.
set work [expr {[info exists ::env(WORK)] && $::env(WORK) ne "" ? $::env(WORK) : "build/checks/final"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
set func_corners [expr {[info exists ::env(FUNC_CORNERS)] ? $::env(FUNC_CORNERS) : "SS FF"}]
file mkdir $work
set executable [info nameofexecutable]
if {![file executable $executable]} {
  set executable openroad
}
set sessions {}
foreach mode {shift func} list [list $corners $func_corners] {
  foreach corner $list {
    lappend sessions [list $mode $corner $work/timing_${mode}_$corner.log]
  }
}
if {[llength $sessions] == 0} {
  verdict "clock sessions" 0 "none in CORNERS and FUNC_CORNERS" "shift at SS, TT and FF, func at SS and FF"
}
puts "Running [llength $sessions] clock sessions: [join [lmap session $sessions {lrange $session 0 1}] {, }]"
foreach session $sessions {
  lassign $session mode corner log
  file delete -force $log $log.status
  set ::env(MODE) $mode
  set ::env(CORNER) $corner
  set ::env(DB) $db_path
  set ::env(WORK) $work
  exec sh -c {timeout 1200 "$0" -no_init -no_splash -threads 4 -exit "$1" >"$2" 2>&1; echo $? >"$2.status"} \
    $executable $root/checks/final_timing.tcl $log &
}

# Sort the instances
set macros {}
set physical {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
            [regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]]} {
    lappend physical $inst
  } else {
    lappend std_cells $inst
  }
}
puts "[llength $std_cells] standard cells, [llength $physical] physical-only cells, [llength $macros] macros"

# Measure the hold buffers by class
# Both hold repairs name their buffers hold<N> from one counter, so the class
# comes from the path: a buffer whose loads, through further hold buffers,
# are only scan inputs and scan_out ports pads a scan path.
puts "Checking the hold buffers"
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc pads_scan_path {inst} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  set loads 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
      incr loads
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        incr loads
      } else {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

set cell_area 0.0
set hold_count [dict create functional 0 scan 0]
set hold_area [dict create functional 0.0 scan 0.0]
set hold_masters [dict create]
foreach inst $std_cells {
  set area [master_area [$inst getMaster]]
  set cell_area [expr {$cell_area + $area}]
  if {![is_hold $inst]} {
    continue
  }
  set class [expr {[pads_scan_path $inst] ? "scan" : "functional"}]
  dict incr hold_count $class
  dict set hold_area $class [expr {[dict get $hold_area $class] + $area}]
  dict incr hold_masters [[$inst getMaster] getName]
}
set hold_total [expr {[dict get $hold_area functional] + [dict get $hold_area scan]}]
puts [format "  %-17s %6s %10s %7s" class cells "area um2" share]
foreach class {functional scan} label {"functional paths" "scan paths"} {
  set area [dict get $hold_area $class]
  puts [format "  %-17s %6d %10.1f %6.2f%%" $label [dict get $hold_count $class] $area \
    [expr {$cell_area > 0 ? 100 * $area / $cell_area : 0}]]
}
puts "  masters: [join [lmap {name count} $hold_masters {list $name $count}] {, }]"
set hold_share [expr {$cell_area > 0 ? 100 * $hold_total / $cell_area : 100}]
verdict "hold buffer area" [expr {$cell_area > 0 && $hold_share < 8.0}] \
  [format "%.1f um2, %.2f%% of %.1f um2 (functional %.2f%%, scan %.2f%%)" $hold_total $hold_share $cell_area \
    [expr {$cell_area > 0 ? 100 * [dict get $hold_area functional] / $cell_area : 0}] \
    [expr {$cell_area > 0 ? 100 * [dict get $hold_area scan] / $cell_area : 0}]] \
  "under 8% of the standard-cell area"

# Count the SLVT cells
set slvt_cells 0
foreach inst $std_cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {[llength $std_cells] ? 100.0 * $slvt_cells / [llength $std_cells] : 100}]
verdict "SLVT share" [expr {[llength $std_cells] > 0 && $slvt_share <= 35.0}] \
  [format "%.2f%%, %d of %d cells" $slvt_share $slvt_cells [llength $std_cells]] "at most 35%"

# Collect the reserved M7 strips
puts "Checking the M7 reservation"
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Count the M7 tracks over the core whose centre line is reserved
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
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y0 <= [$core yMin] && $y1 >= [$core yMax]} {
      incr covered
      break
    }
  }
}
if {[llength $tracks] == 0} {
  verdict "M7 tracks reserved" 0 "no M7 tracks over the core" "at least one third"
} else {
  verdict "M7 tracks reserved" [expr {3 * $covered >= [llength $tracks]}] \
    [format "%d of %d, %.2f%%" $covered [llength $tracks] [expr {100.0 * $covered / [llength $tracks]}]] \
    "at least one third"
}

# Look for signal and clock wires on the strips
# A via counts by its whole outline when M7 is one of its layers.
set routed_nets 0
set m7_shapes 0
set intruders {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $m7} {
        continue
      }
      incr m7_shapes
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          lappend intruders [format "%s on M7 at (%.3f, %.3f) to (%.3f, %.3f)" [plain [$net getName]] \
            [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
          break
        }
      }
    }
  }
}
if {$routed_nets == 0} {
  verdict "M7 strips free of block wires" 0 "no detailed routes in the database" "no wire on a strip"
} else {
  verdict "M7 strips free of block wires" [expr {[llength $intruders] == 0 && [llength $strips] > 0}] \
    "[llength $intruders] of $m7_shapes M7 shapes on [llength $strips] strips, $routed_nets nets routed" \
    "no wire on a strip" $intruders
}

# Trace every scan flop to its clock group
puts "Tracing the flop clocks"
set group_of [dict create]
set group_counts {0 0 0 0}
set stray {}
set scan_flops 0
# Unused spare flops have their clock tied low and are judged by checks/spares.tcl
set spare_flops 0
foreach inst $std_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[unused_spare_flop $inst]} {
    incr spare_flops
    continue
  }
  incr scan_flops
  set net [[$inst findITerm CLK] getNet]
  set group [expr {$net eq "NULL" ? [list other "no net"] : [clock_source $net]}]
  if {$group eq "ring"} {
    set group 0
  }
  if {[llength $group] > 1} {
    lappend stray "[plain [$inst getName]] is clocked from [lindex $group 1]"
    continue
  }
  dict set group_of $inst $group
  lset group_counts $group [expr {[lindex $group_counts $group] + 1}]
}
set shares [lmap count $group_counts {expr {$scan_flops ? 100.0 * $count / $scan_flops : 0}}]
set largest [tcl::mathfunc::max {*}$shares]
verdict "largest scan group" [expr {$scan_flops > 0 && [llength $stray] == 0 && $largest <= 27.0}] \
  [format "%.2f%%, groups %s of %d scan flops, %d unused spare flops left out" $largest [join $group_counts /] $scan_flops $spare_flops] \
  "at most 27%" $stray

# Read the chain file
puts "Checking the scan chains"
set chain_path [expr {[info exists ::env(CHAINS)] && $::env(CHAINS) ne "" ? $::env(CHAINS) :
                      "build/flow/results/asap7/tornio_pdec/p32/tornio_pdec.chains"}]
set listed [dict create]
set listed_group [dict create]
set unparsed {}
if {[file readable $chain_path]} {
  set channel [open $chain_path]
  set chain -1
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[regexp {^chain (\d+) group ([0-3]) } $line -> chain group]} {
      dict set listed $chain {}
      dict set listed_group $chain $group
    } elseif {$chain >= 0 && [regexp {^\s+\d+\s+[01]\s+\S+\s+(\S+)$} $line -> name]} {
      dict lappend listed $chain $name
    } else {
      lappend unparsed "line $number: $line"
    }
  }
  close $channel
} else {
  lappend unparsed "cannot read $chain_path"
}
set by_name [dict create]
foreach inst $std_cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![unused_spare_flop $inst]} {
    dict set by_name [plain [$inst getName]] $inst
  }
}
set unknown {}
dict for {chain names} $listed {
  foreach name $names {
    if {![dict exists $by_name $name]} {
      lappend unknown "chain $chain lists $name, which is no scan flop"
    }
  }
}
verdict "chain file" [expr {[llength $unparsed] == 0 && [llength $unknown] == 0 && [dict size $listed] == 16}] \
  "[dict size $listed] chains in $chain_path, [llength $unparsed] lines unparsed" \
  "16 chains, every line parsed, every flop found" [concat $unparsed $unknown]

# Check that each listed chain stays in one group
set mixed {}
dict for {chain names} $listed {
  set groups {}
  foreach name $names {
    if {[dict exists $by_name $name] && [dict exists $group_of [dict get $by_name $name]]} {
      set group [dict get $group_of [dict get $by_name $name]]
    } else {
      set group none
    }
    dict incr groups $group
  }
  set header [dict get $listed_group $chain]
  if {[dict size $groups] != 1 || ![dict exists $groups $header]} {
    lappend mixed "chain $chain (group $header) holds flops of groups [join [lmap {group count} $groups {list $group $count}] {, }]"
  }
}
verdict "chains inside one clock group" [expr {[dict size $listed] > 0 && [llength $mixed] == 0}] \
  "[llength $mixed] of [dict size $listed] chains mixed" "every chain in its own group" $mixed

# Follow a net through buffers to the scan inputs and ports it reaches
proc reached {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $master_name] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Trace each chain in the database from scan_in to scan_out
set lengths {}
set broken {}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend broken "chain $chain has no scan_in port"
    continue
  }
  set targets [reached [$port getNet]]
  set cells {}
  while {1} {
    set flops [lsearch -all -inline -index 0 $targets flop]
    set ports [lsearch -all -inline -index 0 $targets port]
    if {[llength $flops] == 1 && [llength $ports] == 0 && [llength $cells] <= $scan_flops} {
      set inst [lindex $flops 0 1]
      lappend cells $inst
      set targets [reached [[$inst findITerm QN] getNet]]
      continue
    }
    if {[llength $flops] == 0 && $ports eq [list [list port "scan_out\[$chain\]"]]} {
      break
    }
    lappend broken "chain $chain: after [llength $cells] cells the trace reaches\
      [llength $flops] scan inputs and ports {[lmap item $ports {lindex $item 1}]}"
    set cells {}
    break
  }
  if {[llength $cells] == 0} {
    continue
  }
  incr on_chain [llength $cells]
  lappend lengths [llength $cells]
  set names [lmap inst $cells {plain [$inst getName]}]
  if {[dict exists $listed $chain] && $names ne [dict get $listed $chain]} {
    lappend broken "chain $chain: [llength $cells] cells traced differ from the [llength [dict get $listed $chain]] listed"
  }
}
verdict "chains traced as listed" [expr {[llength $broken] == 0 && [dict size $listed] == 16 && $on_chain == $scan_flops}] \
  "$on_chain of $scan_flops scan flops on 16 traced chains, [llength $broken] problems" \
  "every chain from scan_in to scan_out as in the chain file" $broken

if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  verdict "chain lengths" [expr {$spread <= 5.0}] \
    [format "%d to %d cells, %.2f%%" $shortest $longest $spread] "(longest - shortest) / shortest at most 5%"
} else {
  verdict "chain lengths" 0 "[llength $lengths] of 16 chains traced" "(longest - shortest) / shortest at most 5%"
}

# Prove that every scan enable comes from scan_en through buffers only
# The macro clock gates are the exception: their SE is tied low, since their
# enable is forced low while scan_en is high and no macro is clocked in shift.
puts "Tracing the scan enables"
proc clocks_macro {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc tied_low {net} {
  lassign [driver_of $net] kind driver
  return [expr {$kind eq "iterm" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

set enable_cache [dict create]
set enables 0
set macro_gates 0
set unhooked {}
foreach inst $std_cells {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] || [unused_spare_flop $inst]} {
    continue
  }
  incr enables
  set iterm [$inst findITerm SE]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set start $net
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
  if {$reason ne "ok" && [string match ICG* [[$inst getMaster] getName]] && [tied_low $start] && [clocks_macro $inst]} {
    incr macro_gates
    continue
  }
  if {$reason ne "ok"} {
    lappend unhooked "[plain [$inst getName]]/SE $reason"
  }
}
verdict "scan enables from scan_en" [expr {$enables > 0 && [llength $unhooked] == 0}] \
  "[expr {$enables - [llength $unhooked] - $macro_gates}] of $enables SDFH and ICG enables through buffers only,\
    $macro_gates macro clock gates tied low" "all but the macro clock gates" $unhooked

# Wait for the clock sessions
set waiting $sessions
while {[llength $waiting] > 0} {
  after 2000
  set waiting [lmap session $waiting {
    expr {[file exists [lindex $session 2].status] ? [continue] : $session}
  }]
}

# Collect each session's verdicts
foreach session $sessions {
  lassign $session mode corner log
  set channel [open $log.status]
  set status [string trim [read $channel]]
  close $channel
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set summary 0
  set verdicts 0
  set session_failed 0
  puts "Clock session $mode at $corner ($log)"
  foreach line $lines {
    if {[regexp {^(PASS|FAIL) } $line -> word]} {
      incr verdicts
      if {$word eq "PASS"} {
        incr ::passed
      } else {
        incr ::failed
        incr session_failed
      }
      puts $line
    } elseif {[regexp {^\d+ passed, \d+ failed$} $line]} {
      set summary 1
    } elseif {[regexp {^(    |  |Spacing|Parasitics|Shift clock|Func clock)} $line]} {
      puts $line
    }
  }
  if {!$summary || $verdicts == 0 || ($status != 0 && $session_failed == 0)} {
    verdict "clock session $mode at $corner" 0 "ended with status $status and $verdicts verdicts" \
      "a finished session, see $log"
  }
}

finish
