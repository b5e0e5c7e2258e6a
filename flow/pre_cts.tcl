set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# clock wires are routed on M4 to M7, about a third of the resistance that the platform assumes
set_wire_rc -clock -layer M5

# the tree builder would balance the srams as a macro tree of their own, clocked well before the
# registers, so their clock pins come off the root here and join the register tree afterwards
set ::fdp_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::fdp_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "sram clock pins taken off the root: [llength $::fdp_sram_clocks]"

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

# a clock gate whose registers spread across the die puts a whole-die subtree behind it, which
# sets the insertion delay of every other branch, so it is cloned once for each 40 um tile of its
# registers and each copy stands among its own registers
set tile [expr {40 * $unit}]
set smallest 4
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} { lappend sinks [list $pin {*}[lrange [$pin getAvgXY] 1 2]] }
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # a gate stands among its registers, so that its output wire is short
  if {$width <= $tile && $height <= $tile} {
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
    continue
  }

  # group the registers by tile, small groups joining the nearest large one
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin x y
    dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $sink
  }
  set large [dict filter $groups script {key members} { expr {[llength $members] >= $smallest} }]
  if {[dict size $large] < 2} continue
  set centres [dict create]
  dict for {key members} $large {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members]}]
    dict set centres $key [list $cx $cy]
  }
  dict for {key members} $groups {
    if {[dict exists $large $key]} continue
    foreach sink $members {
      lassign $sink pin x y
      set nearest ""
      dict for {other centre} $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $other
          set best $distance
        }
      }
      dict lappend large $nearest $sink
    }
  }

  # the first group keeps the original gate
  set index 0
  dict for {key members} $large {
    lassign [dict get $centres $key] cx cy
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set copy_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $members {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $copy_net
      }
      incr clones
    }
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "%s cloned into %d copies over %.0f x %.0f um" [$gate getName] $index \
    [expr {$width / double($unit)}] [expr {$height / double($unit)}]]
}
puts "clock gate copies added: $clones"
