# Netlist and parasitics in OpenSTA

set views $::env(VIEWS)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set passed 0
set failed 0

proc verdict {name ok figure limit {offenders {}}} {
  foreach offender [lrange $offenders 0 9] {
    puts "    $offender"
  }
  if {[llength $offenders] > 10} {
    puts "    ... [expr {[llength $offenders] - 10}] more"
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $figure ($limit)"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Read the corner's kit libraries, the netlist and the parasitics
puts "Reading the $corner libraries, $views/tornio_pdec.v and $views/tornio_pdec.spef"
foreach vt {LVT RVT SLVT} {
  foreach {family version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                    SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$version$suffix
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[catch {read_verilog $views/tornio_pdec.v; link_design tornio_pdec} message]} {
  verdict "netlist linked" 0 $message "tornio_pdec with every cell in the kit"
  finish
}
verdict "netlist linked" 1 "[llength [get_cells *]] instances" "tornio_pdec with every cell in the kit"
if {[catch {read_spef $views/tornio_pdec.spef} message]} {
  verdict "parasitics read" 0 $message "a SPEF of tornio_pdec"
  finish
}

# Every net with a load must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set total 0
set names {}
foreach line [split $report \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    incr unannotated $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend names $name
  }
}

# An output left open, as on an unused spare cell, drives no net and has
# nothing to annotate
set open {}
set missing {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    lappend open $name
  } else {
    lappend missing $name
  }
}
set nets [llength [get_nets -hierarchical *]]
verdict "parasitics annotated" [expr {[llength $missing] == 0 && [llength $names] == $unannotated && $nets > 0 &&
                                      [regexp {Found \d+ unannotated} $report]}] \
  "[llength $missing] of $nets nets' drivers unannotated, [llength $open] open outputs" "every driven net" $missing
finish
