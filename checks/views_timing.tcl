# Port timing of a view, flat or by its model

set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "Port timing, $side, $mode at $corner"

# Read the corner's kit libraries: every flavour on the flat side, and the
# port driver's library beside the model
if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
if {$side eq "flat"} {
  foreach vt {LVT RVT SLVT} {
    foreach {family version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                      SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$version$suffix
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $views/tornio_pdec.v
  link_design tornio_pdec
  read_spef $views/tornio_pdec.spef
} else {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty -max $views/tornio_pdec_${mode}_$corner.lib
  read_liberty -min $views/tornio_pdec_${mode}_${corner}_hold.lib
  read_verilog $::env(WRAPPER)
  link_design tornio_pdec_top
}

# Time the flat netlist by the block's own constraints, as sign-off does,
# and the model by the views' constraints for the top level. Both then get
# the same port drivers and loads.
if {$side eq "flat"} {
  set ::clock_tree_built 1
  source $::env(MODE_SDC)
} else {
  source $views/tornio_pdec_${mode}_$corner.sdc
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Compare without derates, since write_timing_model leaves them out. DERATE=1
# keeps the block's, to show what the models leave out.
if {![info exists ::env(DERATE)] || !$::env(DERATE)} {
  unset_timing_derate
}

# Read the parasitics again, since OpenSTA times a load set after them
# wrongly until then
if {$side eq "flat"} {
  read_spef $views/tornio_pdec.spef
}

# Worst setup and hold slack of each port, from the slacks on its pin, and
# whether a bound that ignores clock latency decides it. Ports without a
# timed path are not searched, which saves minutes on the cut ports of shift.
proc slack_of {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return -
  }
  return [format %.2f $slack]
}

# 1 for a bound, 0 for a clocked check, "" for no data path at all (a
# clock or a port held by case analysis)
proc bound_of {port direction} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set found ""
  foreach delay {max min} {
    foreach path_end [find_timing_paths $from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set found 0
      if {[$path_end is_path_delay]} {
        return 1
      }
    }
  }
  return $found
}

# Clock ports carry no data arcs, and ports held by case analysis none at
# all. A search from either covers the whole block, which takes minutes in
# shift, so neither is searched.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Leave out the inputs that select the group clocks. In shift the flow's
# constraints leave scan_en free, and OpenSTA's slack query on it did not
# end within 30 minutes, because it selects the clock at every group mux.
# The model gives such a port no arc either.
set clock_selects {}
if {$side eq "flat"} {
  set select_pins [get_pins -quiet -hierarchical {*_mux.u_mux/A2 *_mux.u_mux/B2}]
  if {[llength $select_pins] == 0} {
    puts "ERROR no clock mux select pin found"
    exit 1
  }
  # Trace back from the select pins through the gates ahead of them
  set frontier $select_pins
  set seen {}
  for {set level 0} {$level < 30 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_full_name $net] in $seen} {
        continue
      }
      lappend seen [get_full_name $net]
      foreach port [get_ports -quiet -of_objects $net] {
        lappend clock_selects [get_full_name $port]
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
      }
    }
    set frontier $next
  }
  set clock_selects [lsort -unique $clock_selects]
  puts "Clock select inputs, not timed: [lsort -unique $clock_selects]"
}

set channel [open $::env(OUT) w]
puts $channel "port\tdirection\tsetup\thold\tbound"
set count 0
foreach name [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$name in $clock_selects} {
    puts $channel "$name\t$direction\t-\t-\t0"
    incr count
    continue
  }
  set setup [slack_of $port max]
  set hold [slack_of $port min]
  set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
  set bound [expr {($setup eq "-" && $hold eq "-") || $held || $name in $clock_ports ? "" : [bound_of $port $direction]}]
  if {$bound eq ""} {
    lassign {- - 0} setup hold bound
  }
  puts $channel "$name\t$direction\t$setup\t$hold\t$bound"
  incr count
}
close $channel
puts "Wrote $count ports to $::env(OUT)"
