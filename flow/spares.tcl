# Spare cells for metal-only fixes. A group stands at the centre of each cell of a 7 x 5 grid over
# the core, so that no point of the core is more than about 24 um from a group; a centre that falls
# on a memory or its halo moves to the nearest row outside it. A 6 x 4 grid left cells of the MAC
# array 32 um from the nearest group, since the groups moved off the memories. Every input of a group is tied low by
# the group's own TIELO, and every cell but the flops is dont_touch, so that repair keeps them. The
# flops stay free, because a dont_touch flop stops the tree builder (ODB-0370).
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::spare_halo [ord::microns_to_dbu 2.16]
set row_height [ord::microns_to_dbu 0.27]

# the kit has no MUX2, so each group carries two AOI22 to build one with an inverter
set spare_masters {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set columns 7
set rows 5

set ::spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::spare_macros [$inst getBBox] }
}

proc inside_macro {x y} {
  foreach box $::spare_macros {
    if {$x > [$box xMin] - $::spare_halo && $x < [$box xMax] + $::spare_halo && $y > [$box yMin] - $::spare_halo && $y < [$box yMax] + $::spare_halo} {
      return $box
    }
  }
  return ""
}

set groups 0
set cells 0
set ::spare_cells {}
set ::spare_ties {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
    set y [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $rows)}]

    # off the memories, to the nearest side
    set box [inside_macro $x $y]
    if {$box ne ""} {
      set moves [list \
        [list [expr {[$box xMin] - $::spare_halo - [ord::microns_to_dbu 4]}] $y] \
        [list [expr {[$box xMax] + $::spare_halo + [ord::microns_to_dbu 2]}] $y] \
        [list $x [expr {[$box yMin] - $::spare_halo - [ord::microns_to_dbu 2]}]] \
        [list $x [expr {[$box yMax] + $::spare_halo + [ord::microns_to_dbu 2]}]]]
      set best ""
      foreach move $moves {
        lassign $move mx my
        if {$mx < [$core xMin] || $mx > [$core xMax] - [ord::microns_to_dbu 4] || $my < [$core yMin] || $my > [$core yMax] - $row_height} continue
        if {[inside_macro $mx $my] ne ""} continue
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $move
          set best_distance $distance
        }
      }
      if {$best eq ""} { utl::error FLW 941 "no free place for the spare group near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]" }
      lassign $best x y
    }

    set name "spare_${row}_${column}"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set members [list $tie]

    # two rows of cells from the centre eastward
    set offset [list [ord::microns_to_dbu 0.5] [ord::microns_to_dbu 0.5]]
    set index 0
    foreach master_name $spare_masters {
      set master [[ord::get_db] findMaster $master_name]
      set spare [odb::dbInst_create $block $master ${name}_[incr index]]
      foreach pin [$spare getITerms] {
        if {[$pin isInputSignal]} { $pin connect $tie_net }
      }
      set lane [expr {$index % 2}]
      $spare setLocation [expr {$x + [lindex $offset $lane]}] [expr {$y + $lane * $row_height}]
      $spare setPlacementStatus PLACED
      lset offset $lane [expr {[lindex $offset $lane] + [$master getWidth]}]
      lappend members $spare
      incr cells
    }

    lappend ::spare_cells {*}$members
    lappend ::spare_ties $tie_net
    incr groups
  }
}

# supplies first, since global_connect skips a dont_touch cell; r12 left 490 spares unpowered
global_connect
foreach cell $::spare_cells {
  if {![string match DFF* [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
}
foreach net $::spare_ties { $net setDoNotTouch 1 }
utl::info FLW 942 "spare cells: $groups groups of [llength $spare_masters] cells and a tie, $cells cells"
