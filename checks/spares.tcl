# Spare cell check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/checks/final_common.tcl

# Plan of one cluster: kind, master and count, and the largest distance
set plan {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  mux2  AO22x1_ASAP7_75t_R  1
  xnor2 XNOR2x2_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_L  2
  tie   TIELOx1_ASAP7_75t_L 2
}
set reach_um 18.0
set plan_master [dict create]
foreach {kind master count} $plan {
  dict set plan_master $kind $master
}

open_database
set block [ord::get_db_block]
set work [expr {[info exists ::env(WORK)] && $::env(WORK) ne "" ? $::env(WORK) : "build/checks/spares"}]
file mkdir $work

# Read the planned cluster count
if {![info exists ::env(CENTRES)] || ![file readable $::env(CENTRES)]} {
  verdict "cluster plan" 0 "no centres file in CENTRES" "the ECO's spare_centres.txt"
  finish
}
set channel [open $::env(CENTRES)]
set planned [llength [split [string trim [read $channel]] \n]]
close $channel
puts "Planned clusters: $planned"

# Sort the spares by cluster and kind
set spares {}
set clusters [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_([a-z0-9]+)$} $name -> cluster kind number] || ![dict exists $plan_master $kind]} {
    lappend misnamed $name
    continue
  }
  lappend spares $inst
  dict lappend clusters $cluster $kind
}
verdict "spare names" [expr {[llength $spares] > 0 && [llength $misnamed] == 0}] \
  "[llength $spares] spare_* cells, [llength $misnamed] not of the form spare_NNN_KIND_I" "every spare named by cluster and kind" $misnamed

# Check that every cluster is complete
set incomplete {}
dict for {cluster found} $clusters {
  foreach {kind master count} $plan {
    set have [llength [lsearch -all -exact $found $kind]]
    if {$have != $count} {
      lappend incomplete "cluster $cluster has $have $kind, planned $count"
    }
  }
}
verdict "clusters" [expr {[dict size $clusters] == $planned && [llength $incomplete] == 0}] \
  "[dict size $clusters] clusters, [llength $incomplete] kinds short or over" "$planned, each complete" $incomplete

# Count the spares and their area by kind
set wrong_master {}
set core_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set core_area [expr {$core_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach {kind master count} $plan {
  dict set kind_count $kind 0
  dict set kind_area $kind 0.0
}
foreach inst $spares {
  regexp {^spare_\d+_([a-z0-9]+)_} [$inst getName] -> kind
  set master [$inst getMaster]
  if {[$master getName] ne [dict get $plan_master $kind]} {
    lappend wrong_master "[$inst getName] is [$master getName]"
  }
  dict incr kind_count $kind
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set kind_area $kind [expr {[dict get $kind_area $kind] + $area}]
  set spare_area [expr {$spare_area + $area}]
}
foreach {kind master count} $plan {
  puts [format "  %-6s %-22s %5d cells %8.2f um2" $kind $master [dict get $kind_count $kind] [dict get $kind_area $kind]]
}
verdict "spare masters" [expr {[llength $wrong_master] == 0}] "[llength $wrong_master] of [llength $spares] on another master" "the plan's master per kind" $wrong_master
set share [expr {$core_area > 0 ? 100.0 * $spare_area / $core_area : 0}]
verdict "spare area" [expr {$share >= 1.5 && $share <= 3.0}] \
  [format "%.2f um2, %.2f%% of %.1f um2 of logic" $spare_area $share $core_area] "about 2%, 1.5% to 3%"

# Sort out the spares that a later change has used: any input off a spare
# tie net, or any output connected. They count as logic from then on.
proc on_spare_tie {net} {
  lassign [driver_of $net] kind driver
  return [expr {$kind eq "iterm" && [string match spare_*_tie_* [[$driver getInst] getName]]}]
}
set used {}
set unused {}
foreach inst $spares {
  set in_use 0
  if {![string match *_tie_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] && ![on_spare_tie [$iterm getNet]]) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
        set in_use 1
      }
    }
  }
  if {$in_use} {
    lappend used $inst
  } else {
    lappend unused $inst
  }
}
puts "[llength $unused] unused spares, [llength $used] used by a later change"
foreach inst $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isSpecial] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]=[plain [$net getName]]"
  }
  puts "  used: [$inst getName] [join $pins { }]"
}

# Give the inventory per kind
foreach {kind master count} $plan {
  dict set used_count $kind 0
}
foreach inst $used {
  regexp {^spare_\d+_([a-z0-9]+)_} [$inst getName] -> kind
  dict incr used_count $kind
}
puts "Inventory: kind, used, left"
foreach {kind master count} $plan {
  set left [expr {[dict get $kind_count $kind] - [dict get $used_count $kind]}]
  puts [format "  %-6s %5d %5d" $kind [dict get $used_count $kind] $left]
}

# Check the connections of the unused spares
set untied {}
set driven {}
set foreign {}
set on_clock {}
set tie_nets [dict create]
foreach inst $unused {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match *_tie_* $name]} {
        if {$net eq "NULL"} {
          lappend untied "$name/$pin drives no net"
        } else {
          dict set tie_nets [$net getName] $net
        }
      } elseif {$net ne "NULL"} {
        lappend driven "$name/$pin drives [$net getName]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {![on_spare_tie $net]} {
        lappend untied "$name/$pin is not on a spare tie net"
      } elseif {[$net getSigType] eq "CLOCK"} {
        lappend on_clock "$name/$pin is on clock net [$net getName]"
      }
    }
  }
}
dict for {name net} $tie_nets {
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend foreign "$name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend foreign "$name reaches a port"
  }
}
verdict "spare inputs tied" [expr {[llength $untied] == 0}] "[llength $untied] inputs not on a spare tie net" "every input" $untied
verdict "spare outputs open" [expr {[llength $driven] == 0}] "[llength $driven] outputs connected" "none" $driven
verdict "tie nets local" [expr {[llength $foreign] == 0}] "[dict size $tie_nets] tie nets, [llength $foreign] reach other cells" \
  "spares only" $foreign

# Check the flops: off the chains and the clock trees
set chained {}
if {[info exists ::env(CHAINS)]} {
  set channel [open $::env(CHAINS)]
  set text [read $channel]
  close $channel
  foreach inst $unused {
    if {[regexp -line -- "\\s[plain [$inst getName]]\$" $text]} {
      lappend chained "[$inst getName] is in $::env(CHAINS)"
    }
  }
} else {
  lappend chained "no chain file in CHAINS"
}
verdict "spares off the chains" [expr {[llength $chained] == 0}] "[llength $chained] listed" "none in the chain file, SI and QN as above" $chained
verdict "spares off the clock nets" [expr {[llength $on_clock] == 0}] "[llength $on_clock] pins on a clock net" "none" $on_clock

# Check the protection from later repair and placement
set unprotected {}
foreach inst $unused {
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
    lappend unprotected "[$inst getName] is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
  }
}
verdict "spares protected" [expr {[llength $unprotected] == 0}] "[llength $unprotected] not FIRM and dont_touch" "every spare" $unprotected

# Measure the largest distance from any standard cell to each kind
set cells_file $work/cells.txt
set spares_file $work/spares.txt
set unused_names [dict create]
foreach inst $unused {
  dict set unused_names [$inst getName] 1
}
set channel [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [dict exists $unused_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%.4f %.4f %s" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [plain [$inst getName]]]
}
close $channel
set channel [open $spares_file w]
foreach inst $unused {
  regexp {^spare_\d+_([a-z0-9]+)_} [$inst getName] -> kind
  set box [$inst getBBox]
  puts $channel [format "%.4f %.4f %s" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $kind]
}
close $channel
if {[catch {exec python3 $root/checks/spares.py $cells_file $spares_file $reach_um} output]} {
  puts $output
  verdict "distance to each kind" 0 "the distance script failed" "at most $reach_um um"
} else {
  puts $output
  set far {}
  set worst 0
  set measured {}
  foreach line [split $output \n] {
    if {[regexp {^kind (\S+) farthest ([0-9.]+) um at (\S+)} $line -> kind distance cell]} {
      set worst [expr {max($worst, $distance)}]
      if {$distance > $reach_um} {
        lappend far "$kind: $distance um at $cell"
      }
      lappend measured $kind
    }
  }
  set missing {}
  foreach {kind master count} $plan {
    if {$kind ne "tie" && $kind ni $measured} {
      lappend missing "$kind not measured"
    }
  }
  verdict "distance to each kind" [expr {[llength $far] == 0 && [llength $missing] == 0 && $worst > 0}] \
    [format "farthest %.2f um, %d kinds over, %d not measured" $worst [llength $far] [llength $missing]] "at most $reach_um um" \
    [concat $far $missing]
}

finish
