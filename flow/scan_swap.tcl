set block [ord::get_db_block]
set db [ord::get_db]

# flops of the reset synchronizers: the two stages behind each reset pin
proc reset_synchronizer_flops {} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match rst_*_n [$bterm getName]]} continue
    set frontier [list [$bterm getNet]]
    for {set stage 0} {$stage < 2} {incr stage} {
      set next {}
      while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[string match DFF* [$master getName]]} {
            lappend flops [$inst getName]
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $flops
}

set keep [reset_synchronizer_flops]
if {[llength $keep] == 0} {
  utl::error FLW 921 "no reset synchronizer flops found behind the rst_*_n pins"
}

# a new instance of the same name, since the scan flop has two more pins
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
}

# each rising-edge flop for the scan flop of its drive; both give QN
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    if {[regexp {^(DFF|SDF)} $name]} {
      utl::error FLW 922 "[$inst getName] is a $name, which has no scan twin here"
    }
    continue
  }
  if {[$inst getName] in $keep} continue
  replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  incr swapped
}
utl::info FLW 924 "swapped $swapped flops for scan flops, kept [llength $keep] reset synchronizer flops: [join $keep {, }]"
