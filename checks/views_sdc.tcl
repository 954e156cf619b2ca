# Top-level constraints on the model in a small top

set sdc $::env(SDC)
regexp {tornio_pdec_(\w+)_(\w\w)\.sdc$} $sdc -> mode corner
set model_mode [expr {$mode eq "capture" ? "func" : $mode}]
set model [file dirname $sdc]/tornio_pdec_${model_mode}_$corner.lib
puts "Reading $sdc on $model"

# Capture the tool's messages while the constraints are read
set problems {}
sta::redirect_string_begin
set error [catch {
  read_liberty $model
  read_verilog $::env(WRAPPER)
  link_design tornio_pdec_top
  source $sdc
} message]
set log [sta::redirect_string_end]
if {$error} {
  lappend problems $message
}
foreach line [split $log \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend problems [string trim $line]
  }
}

# Every clock on a port
set clocks {}
set unsourced {}
if {!$error} {
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    if {[llength [get_property $clock sources]] == 0} {
      lappend unsourced [get_name $clock]
    }
  }
}
if {[llength $clocks] == 0 || [llength $unsourced] > 0} {
  lappend problems "clocks {$clocks}, without a port {$unsourced}"
}

set ok [expr {[llength $problems] == 0}]
foreach problem [lrange $problems 0 9] {
  puts "    $problem"
}
puts "[expr {$ok ? "PASS" : "FAIL"}] constraints [file tail $sdc]: clocks [join $clocks {, }], [llength $problems] problems (read on the model without a warning)"
puts "[expr {$ok ? 1 : 0}] passed, [expr {$ok ? 0 : 1}] failed"
exit [expr {!$ok}]
