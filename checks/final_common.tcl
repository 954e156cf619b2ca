# Final check procedures

set passed 0
set failed 0

proc verdict {name ok figure limit {offenders {}}} {
  foreach offender [lrange $offenders 0 9] {
    puts "    $offender"
  }
  if {[llength $offenders] > 10} {
    puts "    ... [expr {[llength $offenders] - 10}] more"
  }
  if {$ok} {
    puts "PASS $name: $figure ($limit)"
    incr ::passed
  } else {
    puts "FAIL $name: $figure ($limit)"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read DB, or fail the run when it cannot be read
proc open_database {} {
  set default build/flow/results/asap7/tornio_pdec/p32/6_final.odb
  set path [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : $default}]
  puts "Reading $path"
  if {![file readable $path] || [catch {read_db $path} message]} {
    verdict "database" 0 "cannot read $path" "a routed .odb"
    finish
  }
  if {[ord::get_db_block] eq "NULL"} {
    verdict "database" 0 "no block in $path" "a routed .odb"
    finish
  }
  return $path
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return [list none ""]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|CKBUF)} $master_name]
}

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}

# Trace a clock net back through buffers, inverters and clock gates to a group
# mux. Returns 0 to 3, ring for the ring mux, or "other" and the reason.
proc clock_source {net} {
  global clock_cache
  set visited {}
  while {1} {
    if {[info exists clock_cache($net)]} {
      set result $clock_cache($net)
      break
    }
    lappend visited $net
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      set result [list other "an undriven net"]
      break
    }
    if {$kind eq "port"} {
      set result [list other "port [$driver getName]"]
      break
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[regexp {^u_clock_ctrl\.g_group\[([0-3])\]\.u_mux\.u_mux$} $name -> group]} {
      set result $group
      break
    }
    if {$name eq "u_clock_ctrl.u_ring_mux.u_mux"} {
      set result ring
      break
    }
    if {[$master findMTerm GCLK] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]] && [$master findMTerm A] ne "NULL"} {
      set next [[$inst findITerm A] getNet]
    } else {
      set result [list other "$name ([$master getName])"]
      break
    }
    if {$next eq "NULL" || [llength $visited] > 200} {
      set result [list other "$name ([$master getName]) leads nowhere"]
      break
    }
    set net $next
  }
  foreach seen $visited {
    set clock_cache($seen) $result
  }
  return $result
}
