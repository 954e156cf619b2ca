# The ECO stage's setup repair against the extraction after it
#
# Repeats the func pass of flow/eco.tcl up to the end of its setup repair, on
# the routed database and input SPEF of a run, and reports one endpoint's
# path three times: on the extracted wires before the repair, in the
# repair's own view after it, and with every wire estimated from placement.
# runs/eco_gap.rst quotes its output for the run of record.
#
# Usage, from the project's root, with the run's build folder as RESULTS:
#   STAGE_DB=RESULTS/5_2_route.odb SPEF=RESULTS/eco_input.spef \
#   DONT_USE_CELLS="..." ENDPOINT=pin openroad -no_init -exit runs/eco_gap.tcl

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/setup.tcl
source $project/flow/corners.tcl

foreach name {STAGE_DB SPEF DONT_USE_CELLS ENDPOINT} {
  if {![info exists ::env($name)]} {
    error "eco_gap: $name is not set"
  }
}
foreach name {STAGE_DB SPEF} {
  if {![file readable $::env($name)]} {
    error "eco_gap: cannot read $::env($name)"
  }
}

read_db $::env(STAGE_DB)
tornio::read_corners {{slow SS} {fast FF}}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc read_parasitics {} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}

proc show {label} {
  set pins [get_pins -quiet $::env(ENDPOINT)]
  if {[llength $pins] != 1} {
    error "eco_gap: endpoint $::env(ENDPOINT) not found"
  }
  puts "=== $label"
  report_checks -path_delay max -corner slow -to $pins -fields {cap slew fanout input_pins} -digits 2
}

# As the ECO stage reads its input
estimate_parasitics -placement
read_parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/tornio_pdec_func.sdc
set_propagated_clock [all_clocks]
read_parasitics
show "extracted, before the repair"

set before {}
foreach inst [[tornio::block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The func pass's repairs of electrical rules and setup
global_route -start_incremental
tornio::repair_electrical
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
foreach inst [[tornio::block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts "added $name $master"
  } elseif {[dict get $before $name] ne $master} {
    puts "resized $name [dict get $before $name] -> $master"
  }
}
show "the repair's own view, after the repair"

estimate_parasitics -placement
show "every wire estimated from placement, after the repair"
