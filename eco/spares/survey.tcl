# Spare cell survey of the release 1.1 database

source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(STAGE_DB)
set block [tornio::block]
set tile [expr {[info exists ::env(TILE_UM)] ? $::env(TILE_UM) : 16.0}]

# Sort the cells by family, size and Vt
set families [dict create]
set std_area 0.0
set free_area 0.0
set std_count 0
set sizes [dict create]
set vts [dict create]
set family_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set area [tornio::master_area $master]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    set free_area [expr {$free_area + $area}]
    continue
  }
  if {[regexp {^TAPCELL} $name]} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-z]?)_ASAP7_75t_([A-Z]+)$} $name -> family size vt]} {
    error "unparsed master $name"
  }
  incr std_count
  set std_area [expr {$std_area + $area}]
  dict incr families $family
  dict incr sizes "$family $size"
  dict incr vts "$family $vt"
  dict set family_area $family [expr {[dict exists $family_area $family] ? [dict get $family_area $family] + $area : $area}]
}

puts [format "Standard cells: %d, %.1f um2; fillers and decaps %.1f um2" $std_count $std_area $free_area]
puts "Families by count:"
foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
  set split_sizes [lmap key [dict keys $sizes "$family *"] {list [lindex $key 1] [dict get $sizes $key]}]
  set split_vts [lmap key [dict keys $vts "$family *"] {list [lindex $key 1] [dict get $vts $key]}]
  puts [format "  %-10s %6d %8.1f um2  sizes %s  Vt %s" $family $count [dict get $family_area $family] \
    [join [lsort -index 1 -integer -decreasing $split_sizes] ,] [join [lsort -index 1 -integer -decreasing $split_vts] ,]]
}

# Logic area per tile of the core
lassign [tornio::core_box] x0 y0 x1 y1
set columns [expr {int(ceil(($x1 - $x0) / $tile))}]
set rows [expr {int(ceil(($y1 - $y0) / $tile))}]
set grid [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([tornio::um [$box xMin]] + [tornio::um [$box xMax]]) / 2}]
  set y [expr {([tornio::um [$box yMin]] + [tornio::um [$box yMax]]) / 2}]
  set key [list [expr {int(($x - $x0) / $tile)}] [expr {int(($y - $y0) / $tile)}]]
  dict set grid $key [expr {([dict exists $grid $key] ? [dict get $grid $key] : 0.0) + [tornio::master_area $master]}]
}
puts [format "Logic area per %.1f um tile (um2), north row first:" $tile]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set key [list $column $row]
    append line [format "%5.0f" [expr {[dict exists $grid $key] ? [dict get $grid $key] : 0}]]
  }
  puts $line
}
puts "[dict size $grid] of [expr {$rows * $columns}] tiles hold logic"

# Macros, halos and blockages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    puts [format "Macro %-40s %8.2f %8.2f %8.2f %8.2f halo %s" [$inst getName] [tornio::um [$box xMin]] [tornio::um [$box yMin]] \
      [tornio::um [$box xMax]] [tornio::um [$box yMax]] [expr {$halo eq "NULL" ? "none" : [tornio::um [$halo xMin]]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts [format "Placement blockage %8.2f %8.2f %8.2f %8.2f" [tornio::um [$box xMin]] [tornio::um [$box yMin]] \
    [tornio::um [$box xMax]] [tornio::um [$box yMax]]]
}
