# Hand-off views of the final block

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set out $::env(VIEWS_DIR)

read_db $::env(STAGE_DB)
tornio::read_corners [list [list $corner $corner]]

# Read the functional constraints without the port driver
set ::clock_tree_built 1
set ::tornio_views 1
read_sdc $project/constraints/tornio_pdec_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write one corner's timing model a session, so no corner takes another's delays
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/tornio_pdec_$corner.lib
puts "Wrote $out/tornio_pdec_$corner.lib"

# Write the abstract and the constraints once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tornio_pdec.lef
  write_sdc $out/tornio_pdec_func.sdc
  puts "Wrote $out/tornio_pdec.lef and $out/tornio_pdec_func.sdc"
}
