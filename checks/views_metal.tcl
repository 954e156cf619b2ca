# Block metal under the abstract's M7 obstructions

source [file join [file dirname [info script]] final_common.tcl]

set lef $::env(VIEWS)/tornio_pdec.lef
open_database
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# Read the M7 rectangles of the abstract's OBS section
puts "Reading the M7 obstructions of $lef"
set rects {}
if {[file readable $lef]} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs [lindex [regexp -inline {\n  OBS\n(.*?)\n  END\n} $text] 1]
  set layer ""
  foreach line [split $obs \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * [$block getDbUnitsPerMicron])}}]
    }
  }
}
if {[llength $rects] == 0} {
  verdict "abstract M7 obstructions" 0 "none read from $lef" "the M7 OBS of the abstract"
  finish
}

proc covered {shape} {
  foreach rect $::rects {
    lassign $rect x0 y0 x1 y1
    if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc on_m7 {shape} {
  if {![$shape isVia]} {
    return [expr {[$shape getTechLayer] eq $::m7}]
  }
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
  return [expr {[$via getTopLayer] eq $::m7 || [$via getBottomLayer] eq $::m7}]
}

# Every M7 wire, via and strap of the block must lie under an obstruction.
# A via counts by its whole outline.
puts "Checking the block's M7 shapes against [llength $rects] obstructions"
set shapes 0
set exposed {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[on_m7 $box]} {
        incr shapes
        if {![covered $box]} {
          lappend exposed [format "%s strap at %.3f to %.3f" [plain [$net getName]] [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[on_m7 $shape]} {
        incr shapes
        if {![covered $shape]} {
          lappend exposed [format "%s at %.3f to %.3f" [plain [$net getName]] [um [$shape xMin]] [um [$shape xMax]]]
        }
      }
    }
  }
}
verdict "block M7 metal under the abstract's obstructions" [expr {[llength $exposed] == 0 && $shapes > 0}] \
  "[llength $exposed] of $shapes shapes in an opening" "no block metal where the abstract is open" $exposed
finish
