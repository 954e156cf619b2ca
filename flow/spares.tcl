# Spare cell recognition

# A spare flop counts as unused while its clock, data, enable and scan input
# are all on a spare tie net. A used one counts as an ordinary flop.
proc unused_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {CLK D SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match spare_*_tie_* [[$driver getInst] getName]] &&
          [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}
