set results $::env(FDP_RESULTS)
set flow_dir [expr {[info exists ::env(FDP_FLOW_DIR)] ? $::env(FDP_FLOW_DIR) : "flow"}]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# NAME = value lines of a make file
proc make_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc open_db {path} {
  if {![file exists $path]} { error "$path does not exist" }
  return [odb::read_db [odb::dbDatabase_create] $path]
}

proc um {block value} { return [expr {double($value) / [$block getDbUnitsPerMicron]}] }

proc is_macro {inst} { return [[$inst getMaster] isBlock] }

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set config [make_settings $flow_dir/config.mk]
set outline [make_settings $flow_dir/outline.mk]

# utilization and outline at the floorplan
set block [[[open_db $results/2_floorplan.odb] getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um $block [$die dx]]
set die_height [um $block [$die dy]]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set master [$inst getMaster]
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  if {[is_macro $inst]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set aspect [expr {$die_width / $die_height}]
set target_aspect [dict get $outline OUTLINE_ASPECT]
verdict outline [expr {abs($aspect / $target_aspect - 1) <= 0.01}] \
  [format "die %.2f x %.2f um, aspect %.3f against %s" $die_width $die_height $aspect $target_aspect]

set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100 * [dict get $outline OUTLINE_UTILIZATION]}]
verdict utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.1f%% at floorplan (cells %.0f, macros %.0f, core %.0f um2) against %.0f%%" \
    $utilization $cell_area $macro_area $core_area $target]

# the placed design
set placed [expr {[info exists ::env(FDP_PLACED)] ? $::env(FDP_PLACED) : "$results/3_place.odb"}]
set block [[[open_db $placed] getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x [dict get $config MACRO_ROWS_HALO_X]
set halo_y [dict get $config MACRO_ROWS_HALO_Y]

# macros: R0 or MY, flush with the core edge or 14 um from it
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] memories"
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set gaps {}
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    lappend gaps [um $block $gap]
  }
  set edges_ok 1
  foreach gap $gaps {
    if {$gap < -0.001 || ($gap > 0.5 && $gap < 14.0)} { set edges_ok 0 }
  }
  verdict macro [expr {$orientation in {R0 MY} && $edges_ok && [$inst isFixed]}] \
    [format "%s %s %s at %.2f %.2f, core gaps %s" [$inst getName] [[$inst getMaster] getName] \
      $orientation [um $block [$box xMin]] [um $block [$box yMin]] [lmap gap $gaps {format %.1f $gap}]]
}

# stacked memories: a wire to the upper memory's lowest M4 pin keeps the wide-metal spacing from
# the lower memory's M4 obstruction
set m4 [[$block getTech] findLayer M4]
set crowded {}
foreach upper $macros {
  set upper_box [$upper getBBox]
  set lowest ""
  foreach mterm [[$upper getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m4 && ($lowest eq "" || [$shape yMin] < $lowest)} { set lowest [$shape yMin] }
      }
    }
  }
  set spacing [$m4 getSpacing [[$upper getMaster] getWidth] [[$upper getMaster] getWidth]]
  foreach lower $macros {
    if {$lower eq $upper} continue
    set lower_box [$lower getBBox]
    if {[$lower_box xMax] <= [$upper_box xMin] || [$lower_box xMin] >= [$upper_box xMax]} continue
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    if {$gap < 0 || $gap > $spacing} continue
    if {$gap + $lowest < $spacing} {
      lappend crowded [format "%s %.3f um above %s" [$upper getName] [um $block $gap] [$lower getName]]
    }
  }
}
verdict stack_gaps [expr {[llength $crowded] == 0}] "lowest pins clear of the memory below; too close: $crowded"

# keep-outs: no row or cell within the halo of a memory. Global placement has not legalized the
# cells yet, so there only the rows are judged
set global_placement [expr {[info exists ::env(FDP_GLOBAL_PLACEMENT)] && $::env(FDP_GLOBAL_PLACEMENT)}]
set intrusions {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * [$block getDbUnitsPerMicron]) + 1}]
  set x1 [expr {[$box xMax] + round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
  set y0 [expr {[$box yMin] - round($halo_y * [$block getDbUnitsPerMicron]) + 1}]
  set y1 [expr {[$box yMax] + round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      lappend intrusions "row [$row getName] by [$macro getName]"
    }
  }
  if {$global_placement} continue
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intrusions "[$inst getName] by [$macro getName]"
    }
  }
}
set judged [expr {$global_placement ? "rows only, cells not judged at global placement" : "rows and cells"}]
verdict keepouts [expr {[llength $intrusions] == 0}] \
  "halo $halo_x x $halo_y um, $judged; [llength $intrusions] intrusions [lrange $intrusions 0 4]"

# room for hold buffers in front of every memory's pins
set narrow {}
foreach macro $macros {
  set box [$macro getBBox]
  set facing_east [expr {[$macro getOrient] eq "MY"}]
  set room [expr {$facing_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$facing_east && [$other_box xMin] >= [$box xMax]} { set room [expr {min($room, [$other_box xMin] - [$box xMax])}] }
    if {!$facing_east && [$other_box xMax] <= [$box xMin]} { set room [expr {min($room, [$box xMin] - [$other_box xMax])}] }
  }
  if {[um $block $room] < 14.0} { lappend narrow [format "%s %.1f um" [$macro getName] [um $block $room]] }
}
verdict pin_channels [expr {[llength $narrow] == 0}] "at least 14 um in front of every memory's pins; narrower: $narrow"

# pins on their edges, buses in bit order
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west; set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east; set along [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set side north; set along [$box xMin]
  } else {
    set side inside; set along 0
  }
  set expected [expr {[string match pix_* $name] ? "west" : [string match cand_* $name] ? "east" : "north"}]
  if {$side ne $expected} { dict lappend sides wrong "$name:$side" }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} { dict lappend sides bus,$bus [list $bit $along] }
}
set disordered {}
dict for {key bits} $sides {
  if {![string match bus,* $key]} continue
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    if {$previous ne "" && [lindex $entry 1] <= $previous} { lappend disordered [string range $key 4 end] ; break }
    set previous [lindex $entry 1]
  }
}
set wrong [expr {[dict exists $sides wrong] ? [dict get $sides wrong] : {}}]
verdict pin_sides [expr {[llength $wrong] == 0}] "pix_* west, cand_* east, the rest north; wrong: [lrange $wrong 0 5]"
verdict pin_order [expr {[llength $disordered] == 0}] "buses out of bit order: $disordered"

# no pin behind a memory that is flush with its edge
set blocked {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set on_west [expr {[$pin xMin] == [$die xMin] && [$box xMin] == [$core xMin]}]
    set on_east [expr {[$pin xMax] == [$die xMax] && [$box xMax] == [$core xMax]}]
    set on_north [expr {[$pin yMax] == [$die yMax] && [$box yMax] == [$core yMax]}]
    set across_y [expr {[$pin yMax] > [$box yMin] - $margin && [$pin yMin] < [$box yMax] + $margin}]
    set across_x [expr {[$pin xMax] > [$box xMin] - $margin && [$pin xMin] < [$box xMax] + $margin}]
    if {(($on_west || $on_east) && $across_y) || ($on_north && $across_x)} { lappend blocked "[$bterm getName] by [$macro getName]" }
  }
}
verdict pins_clear [expr {[llength $blocked] == 0}] "[llength $blocked] pins behind a flush memory [lrange $blocked 0 3]"

# scan chains from scan_in to scan_out, each in one clock domain
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} { set iterm $candidate }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# walks back from a scan_out port: through buffers and inverters, along SI, to a port. A spare
# flop made a scan stage by an ECO is followed through its AOI22 mux, whose A1 is scan_en.
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} { return [list $flops "open"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} { return [list [lreverse $flops] ""] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list $flops "undriven net [$net getName]"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DFFHQN* $master] && [string match spare_* [$inst getName]]} {
      set mux [driver_of [[$inst findITerm D] getNet]]
      if {$mux eq "" || ![string match AOI22* [[[$mux getInst] getMaster] getName]]} {
        return [list $flops "spare flop [$inst getName] has no scan mux"]
      }
      set select [[[$mux getInst] findITerm A1] getNet]
      if {$select eq "NULL" || ![string match scan_enable* [$select getName]]} {
        return [list $flops "scan mux of [$inst getName] is not selected by scan_en"]
      }
      lappend flops $inst
      set net [[[$mux getInst] findITerm A2] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $flops "through $master [$inst getName]"]
    }
  }
  return [list $flops "no end"]
}

set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
set chained 0
set problems {}
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $block $index] flops problem
  if {$problem ne ""} { lappend problems "chain $index: $problem" ; continue }
  set domains [lsort -unique [lmap flop $flops { clock_port [$flop findITerm CLK] }]]
  if {[llength $domains] != 1} { lappend problems "chain $index: domains $domains" }
  lappend lengths "$index:[llength $flops]:[lindex $domains 0]"
  incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[string match spare_* [$inst getName]] && [string match DFFHQN* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && ![string match spare_*_low [$clock getName]]} { incr scan_flops }
  }
}
if {$chained != $scan_flops} { lappend problems "$chained flops in chains, $scan_flops scan flops" }
verdict scan_chains [expr {[llength $problems] == 0 && [llength $lengths] == $chains}] \
  "[llength $lengths] of $chains chains, $chained flops; [lrange $problems 0 3]"
puts "      chain:flops:clock $lengths"

# spare groups: each complete, RVT, powered, kept through repair, and one within reach of every
# placed cell. A free spare has every input on its group's tie, a used one none.
set spare_reach 30.0
set spare_size 16
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set problems {}
set centres {}
set spares_used 0
dict for {group members} $groups {
  if {[llength $members] != $spare_size} { lappend problems "$group has [llength $members] cells" }
  set tie_net [[[$block findInst ${group}_tie] findITerm L] getNet]
  set xs {}
  set ys {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master]} { lappend problems "[$inst getName] is $master" }
    if {![string match DFF* $master] && ![$inst isDoNotTouch]} { lappend problems "[$inst getName] is not dont_touch" }
    set tied 0
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
        if {[$pin getNet] eq $tie_net} { incr tied }
      }
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend problems "[$inst getName]/[[$pin getMTerm] getName] has no supply"
      }
    }
    if {$tied == 0 && $inputs > 0 && $inst ne [$block findInst ${group}_tie]} {
      incr spares_used
    } elseif {$tied != $inputs} {
      lappend problems "[$inst getName] has [expr {$inputs - $tied}] of $inputs inputs off its tie"
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_filler $inst] || [string match spare_* [$inst getName]]} continue
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit]} { set unit top }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq ""} break
  set nearest [um $block $nearest]
  if {![dict exists $farthest $unit] || $nearest > [dict get $farthest $unit]} { dict set farthest $unit $nearest }
}
set far_units {}
set worst 0.0
dict for {unit distance} $farthest {
  set worst [expr {max($worst, $distance)}]
  if {$distance > $spare_reach} { lappend far_units [format "%s %.1f um" $unit $distance] }
}
if {![dict size $groups]} { lappend problems "no spare groups" }
verdict spares [expr {[llength $problems] == 0 && [llength $far_units] == 0}] \
  [format "%d groups, %d cells, %d used; farthest cell %.1f um from a group (limit %.0f); %s %s" [dict size $groups] \
    [expr {[dict size $groups] * $spare_size}] $spares_used $worst $spare_reach [lrange $problems 0 3] [join $far_units ", "]]

# signals on M1 to M7, supplies on M8 and M9
set max_layer [dict get $config MAX_ROUTING_LAYER]
verdict signal_layers [expr {$max_layer eq "M7"}] "MAX_ROUTING_LAYER $max_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_layers pins,[[$box getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers wires,[[$box getTechLayer] getName] 1 }
    }
  }
}
set pin_layers [lmap key [dict keys $supply_layers pins,*] { string range $key 5 end }]
set wire_layers [lmap key [dict keys $supply_layers wires,*] { string range $key 6 end }]
verdict supply_layers [expr {$pin_layers eq {M9} && "M8" in $wire_layers && "M9" in $wire_layers}] \
  "supply pins on $pin_layers, straps on [lsort $wire_layers]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
