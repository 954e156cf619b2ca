# Clock group tracing

proc tornio::plain {name} {
  return [string map {\\ {}} $name]
}

proc tornio::driver_of {net} {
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

# Trace a clock net back to its group mux, through buffers, inverters and
# clock gates. The ring mux belongs to group 0.
proc tornio::clock_group {net} {
  variable group_cache
  variable ring_cache
  set visited {}
  set result -1
  set ring 0
  while {$net ne "NULL" && [llength $visited] < 200} {
    if {[info exists group_cache($net)]} {
      set result $group_cache($net)
      set ring $ring_cache($net)
      break
    }
    lappend visited $net
    lassign [tornio::driver_of $net] kind driver
    if {$kind ne "iterm"} {
      break
    }
    set inst [$driver getInst]
    set name [tornio::plain [$inst getName]]
    set master [$inst getMaster]
    if {[regexp {^u_clock_ctrl\.g_group\[([0-3])\]\.u_mux\.u_mux$} $name -> result]} {
      break
    }
    if {$name eq "u_clock_ctrl.u_ring_mux.u_mux"} {
      set result 0
      set ring 1
      break
    }
    if {[$master findMTerm GCLK] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]] && [$master findMTerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach seen $visited {
    set group_cache($seen) $result
    set ring_cache($seen) $ring
  }
  return $result
}

# True for a net of the ring clock tree, which is part of group 0 in shift
proc tornio::ring_clock {net} {
  variable ring_cache
  tornio::clock_group $net
  return [expr {[info exists ring_cache($net)] && $ring_cache($net)}]
}

# The first cell that a clock net's buffers lead back to
proc tornio::tree_root {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    lassign [tornio::driver_of $net] kind driver
    if {$kind ne "iterm"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
