# Scan chain check

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] spares.tcl]

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

read_db $::env(STAGE_DB)
set block [tornio::block]

# Read the chain definition
set defined {}
if {![file readable $::env(CHAIN_FILE)]} {
  verdict 0 "chain file $::env(CHAIN_FILE) is readable"
  exit 1
}
set channel [open $::env(CHAIN_FILE)]
set current -1
set unparsed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[regexp {^chain (\d+) group (\d+) } $line -> current group]} {
    dict set defined $current {}
  } elseif {$current >= 0 && [regexp {^\s+(\d+)\s+([01])\s+(\S+)\s+(\S+)$} $line -> position inverted master name]} {
    dict lappend defined $current [list $name $inverted]
  } else {
    incr unparsed
  }
}
close $channel
verdict [expr {$unparsed == 0}] "every line of the chain file parses ($unparsed not)"

# Follow a net through buffers to the scan inputs and ports it reaches
proc reached {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Trace each chain from its input port
set total 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set targets [reached [$port getNet]]
  set cells {}
  set problems {}
  while {1} {
    set flops [lsearch -all -inline -index 0 $targets flop]
    set ports [lsearch -all -inline -index 0 $targets port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[llength $cells] > 10000} {
        lappend problems "loops"
        break
      }
      lappend cells $inst
      set targets [reached [[$inst findITerm QN] getNet]]
      continue
    }
    if {[llength $flops] == 0 && $ports eq [list [list port "scan_out\[$chain\]"]]} {
      break
    }
    lappend problems "after [llength $cells] cells the chain reaches [llength $flops] scan inputs and ports {[lmap p $ports {lindex $p 1}]}"
    break
  }
  set wrong_group 0
  foreach inst $cells {
    if {[tornio::clock_group [[$inst findITerm CLK] getNet]] != $group} {
      incr wrong_group
    }
  }
  set tail_sync [expr {[llength $cells] > 0 && [string match {u_*sync*.meta*} [tornio::plain [[lindex $cells end] getName]]]}]
  set names [lmap inst $cells {tornio::plain [$inst getName]}]
  set listed [expr {[dict exists $defined $chain] ? [lmap entry [dict get $defined $chain] {lindex $entry 0}] : {}}]
  set flags_ok 1
  if {[dict exists $defined $chain]} {
    set position 0
    foreach entry [dict get $defined $chain] {
      if {[lindex $entry 1] != $position % 2} {
        set flags_ok 0
      }
      incr position
    }
  }
  verdict [expr {[llength $problems] == 0 && [llength $cells] > 0}] \
    "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]: [llength $cells] cells [join $problems]"
  verdict [expr {$wrong_group == 0}] "chain $chain stays in group $group ($wrong_group cells outside)"
  verdict [expr {!$tail_sync}] "chain $chain does not end on a synchronizer's first stage"
  verdict [expr {$names eq $listed && $flags_ok}] "chain $chain matches the chain file, order and inversion flags"
  incr total [llength $cells]
  lappend lengths [llength $cells]
}

# Every scan flop but the unused spares is on exactly one chain
set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[unused_spare_flop $inst]} {
      incr spare_flops
    } else {
      incr flop_count
    }
  }
}
verdict [expr {$total == $flop_count}] "the chains hold every scan flop ($total of $flop_count, $spare_flops unused spare flops left out)"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "chain lengths $shortest to $longest, within 5%"

puts "$failures failed"
exit [expr {$failures > 0}]
