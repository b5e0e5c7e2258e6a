proc verdict {ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] spare_list $detail]
  exit [expr {$ok ? 0 : 1}]
}

set odb_path [expr {[info exists ::env(FDP_ODB)] ? $::env(FDP_ODB) : ""}]
if {![file isfile $odb_path]} { verdict 0 "no database at '$odb_path' (set FDP_ODB)" }
read_db $odb_path
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# members by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_(\d+)_(\d+))_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
if {![dict size $groups]} { verdict 0 "no spare groups in [file tail $odb_path]" }

# nearest unit of each group, by the cells around its centre
proc nearest_unit {block x y} {
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_*/* $name] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex [split $name /] 0]
      set best_distance $distance
    }
  }
  return $best
}

puts "group          x um     y um   cells  bounding box (um)                    nearest unit     used cells"
set cells 0
set used_cells 0
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set x0 ""
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  incr cells [llength $members]

  # a used spare has its inputs off the group's tie net
  set tie_net [[[$block findInst ${group}_tie] findITerm L] getNet]
  set used {}
  foreach inst $members {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne $tie_net} {
        lappend used [lindex [split [$inst getName] _] end]
        break
      }
    }
  }
  incr used_cells [llength $used]
  puts [format "%-12s %7.2f  %7.2f  %5d  %7.2f %7.2f %7.2f %7.2f  %-16s %s" $group [expr {double($x) / $unit}] [expr {double($y) / $unit}] \
    [llength $members] [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] [expr {double($x1) / $unit}] [expr {double($y1) / $unit}] \
    [nearest_unit $block $x $y] [expr {[llength $used] ? "used [join [lsort -integer $used] ,]" : ""}]]
}
verdict 1 "[dict size $groups] groups, $cells cells (ties included), $used_cells used, in [file tail $odb_path]"
