set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# instances of one memory master, in name order
proc memories {master count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  if {[llength $names] != $count} {
    error "expected $count instances of $master, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

# R0 leaves the pins on the west edge, MY turns them east
proc put {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 910 [format "%s at %.3f %.3f %s" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
}

lassign [memories fakeram_256x64 4] tile0 tile1 tile2 tile3
lassign [memories fakeram_256x128 2] weight0 weight1
lassign [memories fakeram7_64x256 1] feature
lassign [memories fakeram7_128x64 1] kept

set tile_width 16.72
set tile_height 42.0
set weight_width 16.72
set feature_width 33.25
set feature_height 46.8
set kept_width 16.72
set kept_height 21.6

# register bank above the array, resampler west of and below the tiles
set north_band 20.0
set west_band 18.0
set window_channel 20.0
set top [expr {$core_top - $north_band}]

# gap between stacked memories: the upper memory's lowest M4 pin sits just above its bottom edge,
# and a wire to it must keep the wide-metal spacing from the lower memory's M4 obstruction, which
# fills its outline; where they abutted, the router left two M4 spacing violations
proc stack_gap {upper} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer M4]
  set master [[ord::get_db] findMaster $upper]
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        if {$lowest eq "" || [$box yMin] < $lowest} { set lowest [$box yMin] }
      }
    }
  }
  set spacing [$layer getSpacing [$master getWidth] [$master getWidth]]
  set pitch [$layer getPitch]
  set gap [expr {max(0, $spacing - $lowest)}]
  set gap [expr {int(ceil(double($gap) / $pitch)) * $pitch}]
  utl::info FLW 911 [format "%s stacks %.3f um above the memory below it (lowest pin %.3f um, wide spacing %.3f um)" \
    $upper [ord::dbu_to_microns $gap] [ord::dbu_to_microns $lowest] [ord::dbu_to_microns $spacing]]
  return [ord::dbu_to_microns $gap]
}
set tile_gap [stack_gap fakeram_256x64]
set kept_gap [stack_gap fakeram7_64x256]

# tile halves: two columns of two, pins facing the window registers between them
set half0_x [expr {$core_left + $west_band}]
set half1_x [expr {$half0_x + $tile_width + $window_channel}]
put $tile0 $half0_x [expr {$top - $tile_height}] MY
put $tile1 $half0_x [expr {$top - 2 * $tile_height - $tile_gap}] MY
put $tile2 $half1_x [expr {$top - $tile_height}] R0
put $tile3 $half1_x [expr {$top - 2 * $tile_height - $tile_gap}] R0

# feature store flush with the east edge, kept list under it, pins facing the requantizer and nms
set feature_x [expr {$core_right - $feature_width}]
set feature_y [expr {$top - $feature_height}]
put $feature $feature_x $feature_y R0
put $kept [expr {$core_right - $kept_width}] [expr {$feature_y - $kept_height - $kept_gap}] R0

# weights back to back in the middle of the lanes, pins facing both halves
set lanes_middle [expr {($half1_x + $tile_width + $feature_x) / 2}]
set weight_y [expr {$top - 2 * $tile_height - $tile_gap}]
put $weight0 [expr {$lanes_middle - $weight_width}] $weight_y R0
put $weight1 $lanes_middle $weight_y MY
