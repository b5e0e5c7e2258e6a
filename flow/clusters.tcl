# split a list of {object x y} in two at the median of its longer side until each part holds at
# most count members and spans at most span um
proc split_clusters {members count span} {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $count && max($width, $height) <= [ord::microns_to_dbu $span]} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [split_clusters [lrange $sorted $half end] $count $span]]
}

proc cluster_centre {cluster} {
  set x [expr {[tcl::mathop::+ {*}[lmap member $cluster { lindex $member 1 }]] / [llength $cluster]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $cluster { lindex $member 2 }]] / [llength $cluster]}]
  return [list $x $y]
}
