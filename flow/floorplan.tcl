# Outline and kept cells

source [file join [file dirname [info script]] setup.tcl]

# Keep the clock-path kit cells as the RTL instantiates them
set kept 0
foreach inst [[tornio::block] getInsts] {
  set master_name [[$inst getMaster] getName]
  set keep 0
  foreach pattern $tornio::keep_masters {
    if {[string match $pattern $master_name]} {
      set keep 1
    }
  }
  foreach pattern $tornio::keep_names {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept clock-mux and delay cells"

# Keep the mux selects too, because the resizer stops with an error when it
# wants to buffer a net in front of a dont_touch pin
set kept_nets [dict create]
foreach inst [[tornio::block] getInsts] {
  foreach pattern $tornio::keep_net_pins {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
          dict set kept_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
}
puts "Kept [dict size $kept_nets] mux select nets"

# Measure the synthesized area, with the growth of the scan-flop swap
set std_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [[tornio::block] getInsts] {
  set master [$inst getMaster]
  set area [tornio::master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  set twin [tornio::scan_twin $master]
  if {$twin ne "NULL"} {
    set scan_growth [expr {$scan_growth + [tornio::master_area $twin] - $area}]
    incr flops
  }
}

# Use the core frozen with the RTL, which the measured area at the target
# utilization and aspect ratio gave then, and print what the area needs now
set core_area [expr {($std_area + $scan_growth + $macro_area) / $tornio::utilization}]
set core_width $tornio::frozen_core_width
set core_height $tornio::frozen_core_height
set die_width [expr {$core_width + 2 * $tornio::margin_x}]
set die_height [expr {$core_height + 2 * $tornio::margin_y}]
puts [format "Standard cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $std_area $scan_growth $flops $macro_area]
puts [format "Core %.3f x %.3f um, %.1f um2 against %.1f um2 needed at %.0f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $core_area [expr {100 * $tornio::utilization}]]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $tornio::margin_x $tornio::margin_y \
  [expr {$tornio::margin_x + $core_width}] [expr {$tornio::margin_y + $core_height}]]
