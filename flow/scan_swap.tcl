# Scan-flop swap

source [file join [file dirname [info script]] setup.tcl]

set block [tornio::block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Tie the scan inputs low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_master_name tie_port
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master_name] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm $tie_port] connect $tie_net

# Swap each DFFHQN for the SDFH of the same drive by hand, since the
# twin has two more pins and swapMaster refuses it. The mask hold flops of
# the leaf and CRC unit stay plain: they must load ones during a shift, not
# chain data.
set swapped 0
set held {}
foreach inst [$block getInsts] {
  set twin [tornio::scan_twin [$inst getMaster]]
  if {$twin eq "NULL"} {
    continue
  }
  if {[string match $tornio::mask_hold_pattern [$inst getName]]} {
    lappend held $inst
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set keep [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  $scan_flop setDoNotTouch $keep
  incr swapped
}

# Give every scan input its own tie cell
set tie_lib_cell [get_lib_cells */$tie_master_name]
repair_tie_fanout [get_name [get_property [lindex $tie_lib_cell 0] library]]/$tie_master_name/$tie_port

# Check that no flop was left plain or lost its clock
set left 0
set unclocked 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && $inst ni $held} {
    incr left
  } elseif {[string match SDFH* $master_name] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    incr unclocked
  }
}
puts "Swapped $swapped flops to scan flops, kept [llength $held] mask hold flops plain, $left other plain flops left, $unclocked without a clock"
if {$left > 0 || $unclocked > 0 || [llength $held] != 4} {
  error "scan swap incomplete"
}
