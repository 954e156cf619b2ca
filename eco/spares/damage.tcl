# Spare check bad input: one cluster removed

source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(STAGE_DB)

# Remove the cells and tie nets of cluster 000
set removed 0
foreach inst [[tornio::block] getInsts] {
  if {[string match spare_000_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [[tornio::block] getNets] {
  if {[string match spare_000_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  error "no cluster 000 in $::env(STAGE_DB)"
}
write_db $::env(OUTPUT_DB)
puts "Removed $removed cells of cluster 000, wrote $::env(OUTPUT_DB)"
