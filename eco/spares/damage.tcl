# Spare check bad inputs

source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(STAGE_DB)
set block [tornio::block]

# Remove the cells and tie nets of cluster 000
if {$::env(DAMAGE) eq "cluster_removed"} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match spare_000_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_000_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  if {$removed == 0} {
    error "no cluster 000 in $::env(STAGE_DB)"
  }
  puts "Removed $removed cells of cluster 000"
}

# Use a spare flop as a register of group 0 and leave it off the chains,
# the mistake a metal-only change could make
if {$::env(DAMAGE) eq "flop_unchained"} {
  set spare [$block findInst spare_000_flop_0]
  set clock [[[lindex [tornio::filter_named [tornio::insts_of SDFH*] *u_regs.ack_rdata*] 0] findITerm CLK] getNet]
  $spare setDoNotTouch 0
  set iterm [$spare findITerm CLK]
  $iterm disconnect
  $iterm connect $clock
  puts "spare_000_flop_0/CLK moved to [$clock getName]"
}

write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
