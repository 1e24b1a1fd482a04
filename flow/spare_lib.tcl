# Spare cell groups: names, kinds and the test of what a spare is

# Kind, master and the level each input is tied to; a diode's pin stays open
set spare_kinds {
  flop  sg13g2_sdfrbpq_1     {D low SCD low SCE low CLK low RESET_B high}
  nand2 sg13g2_nand2_1       {A low B low}
  nor2  sg13g2_nor2_1        {A low B low}
  inv   sg13g2_inv_1         {A low}
  aoi21 sg13g2_a21oi_1       {A1 low A2 low B1 low}
  xor2  sg13g2_xor2_1        {A low B low}
  mux2  sg13g2_mux2_1        {A0 low A1 low S low}
  buf4  sg13g2_buf_4         {A low}
  delay sg13g2_dlygate4sd3_1 {A low}
  diode sg13g2_antennanp     {A open}
  tiehi sg13g2_tiehi         {}
  tielo sg13g2_tielo         {}
}
# Count of each kind in a group, tie cells aside
set spare_group {flop 2 nand2 2 nor2 2 inv 2 aoi21 1 xor2 1 mux2 1 buf4 1 delay 1 diode 2}

set spare_pattern {^spare_([a-z0-9]+)_([0-9]{2})_([a-z0-9]+)_([0-9]+)$}

proc spare_named {inst} {
  regexp $::spare_pattern [$inst getName]
}

# Group key of a spare name, as unit_number
proc spare_group_of {name} {
  if {![regexp $::spare_pattern $name -> unit number]} {
    return ""
  }
  return ${unit}_$number
}

# Why a spare-named cell is not a spare, or "" for a true one: its master matches its
# kind, every input sits on its level from a tie cell of its own group, its outputs
# drive nothing, and a tie cell drives only its group's spares.
proc spare_fault {inst} {
  set name [$inst getName]
  if {![regexp $::spare_pattern $name -> unit number kind]} {
    return "$name is not named as a spare"
  }
  set group ${unit}_$number
  array set masters {}
  array set levels {}
  foreach {each master pins} $::spare_kinds {
    set masters($each) $master
    set levels($each) $pins
  }
  if {![info exists masters($kind)]} {
    return "$name has no spare kind $kind"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $masters($kind)} {
    return "$name is a $master, not a $masters($kind)"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      if {$kind in {tiehi tielo}} {
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          if {[spare_group_of [[$load getInst] getName]] ne $group} {
            return "$name drives [[$load getInst] getName], outside its group"
          }
        }
        if {[llength [$net getBTerms]]} {
          return "$name drives a port"
        }
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return "$name/$pin drives a load"
      }
      continue
    }
    set level [expr {[dict exists $levels($kind) $pin] ? [dict get $levels($kind) $pin] : "unknown"}]
    if {$level eq "open"} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return "$name/$pin is not open"
      }
      continue
    }
    if {$net eq "NULL"} {
      return "$name/$pin is unconnected"
    }
    set tie ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set tie [$driver getInst]
      }
    }
    set want [expr {$level eq "high" ? "tiehi" : "tielo"}]
    if {$tie eq "" || ![regexp $::spare_pattern [$tie getName] -> tie_unit tie_number tie_kind]
        || "${tie_unit}_$tie_number" ne $group || $tie_kind ne $want} {
      return "$name/$pin is not tied $level by its group's $want"
    }
  }
  return ""
}

proc is_spare {inst} {
  expr {[spare_named $inst] && [spare_fault $inst] eq ""}
}

# Every spare-named cell must be a true spare
proc spare_cells {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {![spare_named $inst]} continue
    set fault [spare_fault $inst]
    if {$fault ne ""} {
      utl::error FLW 140 "a cell named as a spare is not one: $fault"
    }
    lappend spares $inst
  }
  return $spares
}
