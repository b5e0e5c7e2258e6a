# scan_en reaches every flop and clock gate, about 14,000 pins. It is built here as a tree by
# location, so that each buffer drives a small cluster over short wires. Left to repair_design, one
# branch of r04 ended as a BUFx24 with 92 loads spread over 60 um, and routing took it to 376 ps.

source [file join [file dirname [info script]] clusters.tcl]

# one buffer per cluster at the cluster's centre, driving its members' pins; returns the buffers'
# input pins with their locations
proc buffer_clusters {clusters master level} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach cluster $clusters {
    lassign [cluster_centre $cluster] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_enable_buffer_l${level}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [new_net "scan_enable_l${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach member $cluster {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

set sinks {}
foreach pin [$enable getITerms] {
  if {![$pin isInputSignal]} continue
  lassign [$pin getAvgXY] found x y
  lappend sinks [list $pin $x $y]
}

# leaves of at most 32 pins within 14 um, then up to 12 buffers a level until few are left
set leaves [buffer_clusters [split_clusters $sinks 32 14] BUFx4f_ASAP7_75t_R 1]
set level 2
set inputs $leaves
while {[llength $inputs] > 4} {
  set span [expr {$level == 2 ? 50 : 250}]
  set master [expr {$level == 2 ? "BUFx8_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
  set inputs [buffer_clusters [split_clusters $inputs 12 $span] $master $level]
  incr level
}
foreach input $inputs { [lindex $input 0] connect $enable }
utl::info FLW 934 "scan_en tree: [llength $sinks] pins, [llength $leaves] leaf buffers, [expr {$level - 1}] levels, [llength $inputs] buffers on the port net"
