# CRC failure flag from spare cells

source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(START_DB)
set block [tornio::block]
set plan_only [expr {[info exists ::env(PLAN_ONLY)] && $::env(PLAN_ONLY) eq "1"}]

# Names in the database keep the Verilog escapes of their brackets
proc find_inst {name} {
  set inst [[tornio::block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[tornio::block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_net {name} {
  set net [[tornio::block] findNet $name]
  if {$net eq "NULL"} {
    set net [[tornio::block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the start database"
  }
  return $net
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $name/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Check that a net is driven by the expected pin of the expected cell
proc expect_driver {net inst pin} {
  set driver [driver_of $net]
  set found "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {[string map {\\ ""} $found] ne "$inst/$pin"} {
    error "net [$net getName] is driven by $found, expected $inst/$pin"
  }
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [tornio::um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Release nets that the flag taps, each checked against its driver
set tap [dict create]
foreach {key net inst pin} {
  index_low    _40198_           _82709_                                 Y
  index_high   _40217_           _82728_                                 Y
  write_ok     _45883_           _89704_                                 Y
  framing_clear _47822_          _92327_                                 Y
  wdata1       mask_wdata[33]    _48697_                                 Y
  sent_n       net14972          place14974                              Y
  fail_n       _01314_           u_core.u_output.event_fail$_SDFF_PP0_   QN
  run          net15743          place15745                              Y
  execute_n    _06692_           u_regs.access_state[2]$_DFF_P_          QN
  mask_n       _06693_           u_regs.access_state[1]$_DFF_P_          QN
  write_n      _01237_           u_regs.access_write$_DFFE_PP_           QN
  flip_read    eco_fl_read[1]_net eco_fl_read[1]                         Y
} {
  set db_net [find_net $net]
  expect_driver $db_net $inst $pin
  dict set tap $key $db_net
}

# The framing clear is the AND of both index halves, the write and data bit
# 0, so the flag's clear takes the same three nets with data bit 1
set clear_and [find_inst _92327_]
foreach {pin key} {A "" B index_low C index_high D write_ok} {
  if {$key ne "" && [[$clear_and findITerm $pin] getNet] ne [dict get $tap $key]} {
    error "_92327_/$pin is not on [[dict get $tap $key] getName]"
  }
}
expect_driver [[[find_inst _48697_] findITerm A] getNet] {u_regs.access_wdata[1]$_DFFE_PP_} QN
expect_driver [[[find_inst place14974] findITerm A] getNet] {u_core.u_output.event_sent$_SDFF_PP0_} QN
expect_driver [[[find_inst place15745] findITerm A] getNet] place15746 Y

# The read data term of release 1.1's flip limit, which the flag's term joins
set read_or [find_inst eco_fl_rdata[1]]
if {[[$read_or findITerm B] getNet] ne [dict get $tap flip_read]} {
  error "eco_fl_rdata[1]/B is not on the flip limit's read term"
}

# The plan: each gate, its spare, and its pins' nets. A name in angle brackets
# is a new net, named after the gate that drives it; a pin left out stays on
# its cluster's tie net.
set gates {
  select_n  spare_033_nand2_0 {A index_low B index_high Y <select_n>}
  clear_n   spare_002_nand2_0 {A wdata1 B write_ok Y <clear_n>}
  keep_n    spare_002_oai21_0 {A1 <select_n> A2 <clear_n> B <flag> Y <keep_n>}
  keep      spare_002_inv_0   {A <keep_n> Y <keep>}
  fail      spare_002_nor2_0  {A sent_n B fail_n Y <fail>}
  next      spare_002_mux2_0  {A1 <fail> A2 <fail> B1 <keep> B2 <keep> Y <next>}
  next_n    spare_002_aoi21_0 {A1 run A2 <next> Y <next_n>}
  answer    spare_033_nor2_0  {A <select_n> B execute_n Y <answer>}
  idle_n    spare_033_nand2_1 {A mask_n B run Y <idle_n>}
  flag_read_n spare_033_aoi21_0 {A1 write_n A2 <flag> Y <flag_read_n>}
  flag_read spare_033_nor2_1  {A <idle_n> B <flag_read_n> Y <flag_read>}
  read      spare_033_mux2_0  {A1 <answer> A2 <flag_read> B1 flip_read B2 flip_read Y <read>}
}
set flop_name spare_002_flop_0

# Every spare of the plan must still be unused: inputs on its cluster's tie
# net and the output open
set spare_names [concat [lmap {gate spare pins} $gates {set spare}] $flop_name]
foreach name $spare_names {
  set inst [find_inst $name]
  regexp {^spare_(\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "$name/[[$iterm getMTerm] getName] already drives [$net getName]"
      }
    } elseif {$net eq "NULL" || ![string match spare_${cluster}_low_* [$net getName]]} {
      error "$name/[[$iterm getMTerm] getName] is not on its tie net"
    }
  }
}

# The chain hop: the nearest pair of neighbours in a group 0 chain, both
# clocked by one leaf net, whose successor takes its predecessor's output
# directly
set channel [open $::env(CHAIN_IN)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set chains {}
set preamble {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) group (\d+) } $line -> chain group]} {
    dict set chains $chain [dict create group $group header $line cells {}]
  } elseif {[regexp {^\s+(\d+) (\d) (\S+)\s+(\S+)$} $line -> position inverted master name]} {
    dict update chains $chain info {
      dict lappend info cells [list $inverted $name]
    }
  } else {
    lappend preamble $line
  }
}
set flop [find_inst $flop_name]
set flop_at [centre [$flop findITerm CLK]]
set best ""
dict for {chain info} $chains {
  if {[dict get $info group] != 0} {
    continue
  }
  set cells [dict get $info cells]
  for {set position 0} {$position < [llength $cells] - 1} {incr position} {
    set from [find_inst [lindex $cells $position 1]]
    set to [find_inst [lindex $cells [expr {$position + 1}] 1]]
    set out [[$from findITerm QN] getNet]
    if {[[$to findITerm SI] getNet] ne $out} {
      continue
    }
    set clock [[$from findITerm CLK] getNet]
    if {[[$to findITerm CLK] getNet] ne $clock || ![string match {*g_group?0?.u_mux*} [string map {\\ ""} [$clock getName]]]} {
      continue
    }
    set length [expr {[distance $flop_at [centre [$from findITerm QN]]] + [distance $flop_at [centre [$to findITerm SI]]]}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $chain $position]
    }
  }
}
if {$best eq ""} {
  error "no group 0 chain hop on one leaf net"
}
lassign $best hop_length chain position
set cells [dict get $chains $chain cells]
set from_name [lindex $cells $position 1]
set to_name [lindex $cells [expr {$position + 1}] 1]
set from [find_inst $from_name]
set to [find_inst $to_name]
dict set tap clock [[$from findITerm CLK] getNet]
dict set tap enable [[$from findITerm SE] getNet]
dict set tap chain_in [[$from findITerm QN] getNet]
puts [format "Chain %d, after position %d: %s to %s, %.1f um of new scan wire" \
  $chain $position $from_name $to_name $hop_length]
puts "Clock [[dict get $tap clock] getName], scan enable [[dict get $tap enable] getName]"

# The router tracks the edits from here on
if {!$plan_only} {
  global_route -start_incremental
}

# New nets
set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}
set new_nets [dict create]
set new_pins {}
proc net_of {key} {
  if {[regexp {^<(.+)>$} $key -> name]} {
    if {![dict exists $::new_nets $name]} {
      set net [odb::dbNet_create [tornio::block] eco_crc_$name]
      if {$net eq "NULL"} {
        error "could not create net eco_crc_$name"
      }
      dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
  }
  return [dict get $::tap $key]
}

# Connect a spare's pin to a net, freeing it from the tie net first
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::new_pins $iterm $net
}

# A used spare becomes an ordinary cell, so it loses the dont_touch that
# kept the resizer off it
foreach name $spare_names {
  [find_inst $name] setDoNotTouch 0
}

# Wire the gates and the flop
foreach {gate spare pins} $gates {
  set inst [find_inst $spare]
  dict for {pin key} $pins {
    connect $inst $pin [net_of $key]
  }
}
connect $flop CLK [dict get $tap clock]
connect $flop D [net_of <next_n>]
connect $flop SE [dict get $tap enable]
connect $flop SI [dict get $tap chain_in]
connect $flop QN [net_of <flag>]
set old_in [[$to findITerm SI] getNet]
touch $old_in
[$to findITerm SI] disconnect
[$to findITerm SI] connect [net_of <flag>]
lappend new_pins [$to findITerm SI] [net_of <flag>]

# The flag's read term joins the flip limit's at the read data OR
set old_b [[$read_or findITerm B] getNet]
touch $old_b
[$read_or findITerm B] disconnect
[$read_or findITerm B] connect [net_of <read>]
lappend new_pins [$read_or findITerm B] [net_of <read>]
touch [net_of <read>]

# Report each new connection's length, by Manhattan distance to the nearest
# pin that the net had before, or to its driver on a new net
puts "New connections (um):"
foreach {pin_iterm net} $new_pins {
  if {[$pin_iterm isOutputSignal]} {
    continue
  }
  set here [centre $pin_iterm]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_pins $iterm] >= 0 && ![$iterm isOutputSignal]} {
      continue
    }
    set length [distance $here [centre $iterm]]
    if {$nearest eq "" || $length < [lindex $nearest 0]} {
      set nearest [list $length "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  puts [format "  %-34s %-24s from %-44s %5.1f" "[[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]" \
    [$net getName] [lindex $nearest 1] [lindex $nearest 0]]
}

# Insert the flop into the chain; every later cell of the chain changes
# polarity, since the flop adds one inversion
set updated [lrange $cells 0 $position]
lappend updated [list [expr {1 - [lindex $cells $position 0]}] $flop_name]
foreach cell [lrange $cells [expr {$position + 1}] end] {
  lappend updated [list [expr {1 - [lindex $cell 0]}] [lindex $cell 1]]
}
dict set chains $chain cells $updated
set out [lmap line $preamble {
  string map {"flow/stitch.tcl and eco/flip_limit/patch.tcl:" "flow/stitch.tcl, eco/flip_limit/patch.tcl and eco/crc_flag/rewire.tcl:"} $line
}]
dict for {number info} $chains {
  set header [dict get $info header]
  set cells [dict get $info cells]
  regsub { length \d+ } $header " length [llength $cells] " header
  if {$number == $chain} {
    regexp {output_inverted (\d)} $header -> inverted
    regsub {output_inverted \d} $header "output_inverted [expr {1 - $inverted}]" header
  }
  lappend out $header
  set index 0
  foreach cell $cells {
    lassign $cell inverted name
    lappend out [format "%7d %d %-22s %s" $index $inverted [[[find_inst $name] getMaster] getName] $name]
    incr index
  }
}
set channel [open $::env(CHAIN_OUT) w]
puts $channel [join $out \n]
close $channel
puts "Wrote $::env(CHAIN_OUT)"
if {$plan_only} {
  puts "Plan only: nothing routed or written"
  exit
}

# Route the changed nets only
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(SCRATCH)/crc_flag_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Routed [llength $touched] nets, $violations violations"
if {$violations > 0} {
  error "the detailed route left $violations violations"
}
write_db $::env(OUTPUT_DB)
puts "Wrote $::env(OUTPUT_DB)"
