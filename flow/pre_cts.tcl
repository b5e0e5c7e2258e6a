set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# clock wires are routed on M4 to M7 with wider spacing than the platform assumes; on r04's final
# database the M6 estimate read arrivals 8.6 ps above the routed ones on average, and the platform's
# default 53 ps above
set_wire_rc -clock -layer M6

# the gates are synthesised as the kit's smallest ICG and drive a subtree each, so they become
# the fast, stronger flavour before the tree is built
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} { $gate swapMaster $gate_master }
}

# a strong buffer at each clock port drives the long wire to the root of its tree, in place of
# the weak driver that the port budgets assume
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach clock {clk_core clk_ctrl} {
  set net [$block findNet $clock]
  set port [$block findBTerm $clock]
  set root [odb::dbNet_create $block ${clock}_root]
  $root setSigType CLOCK
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $root
  }
  set buffer [odb::dbInst_create $block $port_master ${clock}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

source [file join [file dirname [info script]] clusters.tcl]

# The tree is built in two levels. The leaf level is made here: the registers of every clock gate
# are split into clusters of at most 24 within 12 um, and each cluster gets its own copy of the gate
# at its centre, driving its registers directly. Ungated registers get a buffer of their own in the
# same way, and each memory's clock pin gets one beside it. Every register and memory clock pin then
# sits exactly one cell below the trunk, which the tree builder balances from the port buffer to
# those cells' clock inputs.
set leaf_count 24
set leaf_span 12
proc input_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} { lappend sinks [list $pin {*}[lrange [$pin getAvgXY] 1 2]] }
  }
  return $sinks
}

# scan enable leaf nets by location, for the gate copies' test enables
set enable_leaves {}
foreach net [$block getNets] {
  if {![string match scan_enable_l1_* [$net getName]]} continue
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { lappend enable_leaves [list $net {*}[lrange [$pin getAvgXY] 1 2]] }
  }
}
proc nearest_net {nets x y} {
  set best ""
  foreach entry $nets {
    lassign $entry net nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach cluster [split_clusters [input_sinks $net] $leaf_count $leaf_span] {
    lassign [cluster_centre $cluster] x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set enable [nearest_net $enable_leaves $x $y]
      if {$enable eq ""} { set enable [[$gate findITerm SE] getNet] }
      [$copy findITerm SE] connect $enable
      set copy_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach member $cluster {
        set pin [lindex $member 0]
        $pin disconnect
        $pin connect $copy_net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}

set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set leaf_buffers 0
foreach clock {clk_core clk_ctrl} {
  set root [$block findNet ${clock}_root]
  set registers {}
  set memories {}
  foreach sink [input_sinks $root] {
    set master [[[lindex $sink 0] getInst] getMaster]
    if {[$master isBlock]} {
      lappend memories $sink
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend registers $sink
    }
  }
  set clusters [split_clusters $registers $leaf_count $leaf_span]
  foreach memory $memories { lappend clusters [list $memory] }
  set index 0
  foreach cluster $clusters {
    lassign [cluster_centre $cluster] x y
    set name [expr {[llength $cluster] == 1 && [[[[lindex $cluster 0 0] getInst] getMaster] isBlock] ? "${clock}_memory_leaf_$index" : "${clock}_leaf_$index"}]
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    [$buffer findITerm A] connect $root
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach member $cluster {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $leaf
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
    incr index
  }
}
puts "leaf level: $copies gate copies, $leaf_buffers leaf buffers"
