# Spare cells on the routed database

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow setup.tcl]
read_db $::env(START_DB)
set block [tornio::block]
set scratch $::env(SCRATCH)

# Kinds of one cluster: name, master and count
set kinds {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  mux2  AO22x1_ASAP7_75t_R  1
  xnor2 XNOR2x2_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_L  2
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# Measure one cluster with its two ties
set cluster_area [expr {2 * [tornio::master_area $tie_master]}]
foreach {kind master count} $kinds {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "no master $master"
  }
  dict set masters $kind $db_master
  set cluster_area [expr {$cluster_area + $count * [tornio::master_area $db_master]}]
}

# Write the release's standard cells for the planner
set cells_file $scratch/spare_cells.txt
set channel [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%.4f %.4f %.5f" [tornio::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [tornio::um [expr {([$box yMin] + [$box yMax]) / 2}]] [tornio::master_area $master]]
}
close $channel

# Write the macros with their halos, where no row is
set blocked_file $scratch/spare_blocked.txt
set channel [open $blocked_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%.4f %.4f %.4f %.4f" [expr {[tornio::um [$box xMin]] - $tornio::macro_halo}] \
      [expr {[tornio::um [$box yMin]] - $tornio::macro_halo}] [expr {[tornio::um [$box xMax]] + $tornio::macro_halo}] \
      [expr {[tornio::um [$box yMax]] + $tornio::macro_halo}]]
  }
}
close $channel

# Plan the cluster centres
lassign [tornio::core_box] core_x core_y
set centres_file $scratch/spare_centres.txt
exec python3 $here/clusters.py $cells_file $centres_file --cluster-area [format %.4f $cluster_area] \
  --origin $core_x $core_y --blocked $blocked_file >@ stdout 2>@ stderr
set channel [open $centres_file]
set centres [split [string trim [read $channel]] \n]
close $channel

# Free the empty sites, which are filled again at the end
remove_fillers
set release_insts [$block getInsts]
global_route -start_incremental

# Create each cluster at its centre, every input on a tie net
set spares {}
set new_nets {}
proc new_cell {name master x y} {
  set inst [odb::dbInst_create [tornio::block] $master $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  $inst setLocation [tornio::dbu $x] [tornio::dbu $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
  return $inst
}
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}
foreach line $centres {
  lassign $line index x y
  set prefix [format spare_%03d $index]
  foreach group {logic flops} {
    set tie [new_cell ${prefix}_tie_$group $tie_master $x $y]
    set net [odb::dbNet_create $block ${prefix}_low_$group]
    [$tie findITerm L] connect $net
    dict set tie_nets $group $net
    lappend new_nets $net
  }
  foreach {kind master count} $kinds {
    for {set number 0} {$number < $count} {incr number} {
      set inst [new_cell ${prefix}_${kind}_$number [dict get $masters $kind] $x $y]
      tie_inputs $inst [dict get $tie_nets [expr {$kind eq "flop" ? "flops" : "logic"}]]
    }
  }
}
puts "Created [llength $centres] clusters, [llength $spares] cells, [llength $new_nets] tie nets"

# Legalize the new cells only, with every release cell locked
set locked {}
foreach inst $release_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
tornio::connect_supplies
check_placement

# Report how far the legalizer moved the spares from their centres
set largest 0
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> index
  lassign [lindex $centres [scan $index %d]] - x y
  set box [$inst getBBox]
  set moved [expr {abs([tornio::um [$box xMin]] - $x) + abs([tornio::um [$box yMin]] - $y)}]
  set largest [expr {max($largest, $moved)}]
}
puts [format "Largest displacement from a cluster centre %.2f um" $largest]

# Keep the spares from later placement and repair
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $scratch/spares_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Routed [llength $new_nets] tie nets, $violations violations"
if {$violations > 0} {
  error "the detailed route left $violations violations, see $scratch/spares_drc.rpt"
}

# Fill the empty sites with the fillers and decaps of every Vt flavour
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
tornio::connect_supplies
check_placement

write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
