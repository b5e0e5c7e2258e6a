set block [ord::get_db_block]

# register and macro clock pins of a clock, grouped by the leaf net that drives them, with their late arrivals
proc fdp_leaf_arrivals {clock} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    # the spare flops' clock pins are tied low and carry no clock
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [lsearch [get_name $clocks] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e30} continue
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
  }
  return $leaves
}

proc fdp_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc fdp_is_sink {pin} {
  if {[$pin getIoType] ne "INPUT"} { return 0 }
  set master [[$pin getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]}]
}

proc fdp_place_among {inst pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  $inst setLocation [expr {int([fdp_mean $xs])}] [expr {int([fdp_mean $ys])}]
  $inst setPlacementStatus PLACED
}

# outputs of the clock network's buffers and gates, each with its load pins
proc fdp_clock_drivers {clock} {
  set result {}
  set drivers [get_property [get_clocks $clock] sources]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set loads {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_load] || [$load is_hierarchical] || [$load is_top_level_port]} continue
      lappend loads $load
      set inst [$load instance]
      if {![regexp {^(BUF|INV|HB|ICG)} [get_property $inst ref_name]]} continue
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[$output net] ne "NULL"} { lappend drivers $output }
      }
    }
    $iterator finish
    if {![$driver is_top_level_port]} { lappend result [list $driver $loads] }
  }
  return $result
}

# a buffer and a copy of it share its loads, split across their wider spread
proc fdp_split_driver {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap pin [$net getITerms] { expr {[$pin getIoType] eq "INPUT" ? [list $pin {*}[lrange [$pin getAvgXY] 1 2]] : [continue]} }]
  if {[llength $loads] < 2} { return 0 }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]

  set index [incr ::fdp_clock_splits]
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$index]
  set copy_net [odb::dbNet_create $block clock_split_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $loads $half end] {
    set pin [lindex $load 0]
    $pin disconnect
    $pin connect $copy_net
  }
  fdp_place_among $inst [lmap load [lrange $loads 0 [expr {$half - 1}]] { lindex $load 0 }]
  fdp_place_among $copy [lmap load [lrange $loads $half end] { lindex $load 0 }]
  return 1
}

# routing slows the clock edges by a fifth or so, so a clock net whose loads see more than 50 ps at
# the slow corner gets the next stronger driver, or a second one once the strongest is in place
set ::fdp_stronger {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
}
proc fdp_repair_clock_slew {} {
  for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    set split 0
    foreach clock {clk_core clk_ctrl} {
      foreach entry [fdp_clock_drivers $clock] {
        lassign $entry driver loads
        set worst 0.0
        foreach load $loads { set worst [expr {max($worst, [get_property $load slew_max])}] }
        if {$worst <= 50.0} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [[$inst getMaster] getName]
        if {[dict exists $::fdp_stronger $master]} {
          puts [format "clock slew %.1f ps behind %s, %s made %s" $worst [get_full_name $driver] $master [dict get $::fdp_stronger $master]]
          $inst swapMaster [[ord::get_db] findMaster [dict get $::fdp_stronger $master]]
          incr swapped
        } elseif {[string match BUF* $master] && ![string match *_port_buffer [$inst getName]] && [fdp_split_driver $inst]} {
          puts [format "clock slew %.1f ps behind %s, split" $worst [get_full_name $driver]]
          incr split
        } else {
          puts [format "clock slew %.1f ps behind %s, left as it is" $worst [get_full_name $driver]]
        }
      }
    }
    puts "clock slew round $round: $swapped drivers made stronger, $split split"
    if {$swapped + $split == 0} break
    estimate_parasitics -placement
  }
}

set ::fdp_clock_delays 0
set ::fdp_clock_splits 0
fdp_repair_clock_slew

# the gated branches hold nine registers in ten and arrive last, so the ungated branches and the
# control clock are delayed to the 90th percentile of clk_core's register arrivals
set arrivals [lsort -real [concat {*}[dict values [fdp_leaf_arrivals clk_core]]]]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
puts [format "clock balance target %.1f ps" $target]

# the control clock's tree is short, so it is first delayed at its root until its latest leaf nears the target
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port_buffer [$block findInst clk_ctrl_port_buffer]
set root [[$port_buffer findITerm Y] getNet]
for {set round 1} {$round <= 4} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap values [dict values [fdp_leaf_arrivals clk_ctrl]] { fdp_mean $values }]]
  set stages [expr {int(($target - $latest) / 20.0)}]
  puts [format "clk_ctrl latest leaf %.1f ps, %d root stages added" $latest [expr {max(0, $stages)}]]
  if {$stages <= 0} break
  for {set count 0} {$count < $stages} {incr count} {
    set index [incr ::fdp_clock_delays]
    set buffer [odb::dbInst_create $block $root_master clock_delay_$index]
    set net [odb::dbNet_create $block clock_delayed_$index]
    $net setSigType CLOCK
    foreach pin [$root getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$port_buffer getLocation]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

# Each leaf cell then takes the size and flavour whose arrival at its own registers comes nearest
# the target, within the slew rule. A leaf of a few registers arrives about 20 ps before one of 24
# with the same gate, which release 1.0 made up with some 1,500 delay buffers; a slower leaf cell
# costs no cell and no clock power.
set ::fdp_leaf_cells {
  ICG {ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL
       ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R}
  BUF {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L
       BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
}

proc fdp_leaf_sinks {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set pins {}
  foreach pin [[[$inst findITerm $output] getNet] getITerms] {
    if {[fdp_is_sink $pin]} { lappend pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] }
  }
  return $pins
}

proc fdp_leaf_timing {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [expr {$sum / [llength $pins]}] $slew]
}

proc fdp_match_leaves {target} {
  set block [ord::get_db_block]
  set swapped 0
  set leaves 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set kind ICG
    } elseif {[string match *_leaf_*_buffer [$inst getName]]} {
      set kind BUF
    } else {
      continue
    }
    set pins [fdp_leaf_sinks $inst]
    if {![llength $pins]} continue
    incr leaves
    lassign [fdp_leaf_timing $pins] arrival slew
    set error [expr {$arrival - $target}]
    if {abs($error) <= 4.0} continue
    set ladder [dict get $::fdp_leaf_cells $kind]
    set best $master
    set best_error [expr {abs($error)}]
    foreach candidate $ladder {
      if {$candidate eq $master} continue
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      lassign [fdp_leaf_timing $pins] arrival slew
      if {$slew <= 50.0 && abs($arrival - $target) < $best_error} {
        set best $candidate
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $master} { incr swapped }
  }
  puts "leaf matching: $swapped of $leaves leaf cells changed size or flavour"
}

# then each leaf more than 12 ps early gets a chain of delay buffers ahead of its registers and
# macros; the first stage drives them all and costs about twice a later one
proc fdp_delay_leaf {net master} {
  set block [ord::get_db_block]
  set index [incr ::fdp_clock_delays]
  set buffer [odb::dbInst_create $block $master clock_delay_$index]
  set delayed [odb::dbNet_create $block clock_delayed_$index]
  $delayed setSigType CLOCK
  set sinks [lmap pin [$net getITerms] { expr {[fdp_is_sink $pin] ? $pin : [continue]} }]
  foreach pin $sinks {
    $pin disconnect
    $pin connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  fdp_place_among $buffer $sinks
  return $delayed
}

proc fdp_balance_leaves {target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  for {set round 1} {$round <= 6} {incr round} {
    set inserted 0
    foreach clock {clk_core clk_ctrl} {
      dict for {name values} [fdp_leaf_arrivals $clock] {
        set missing [expr {$target - [fdp_mean $values]}]
        if {$missing < 12.0} continue
        set net [$block findNet $name]
        for {set count 0} {$count < max(1, int($missing / 25.0))} {incr count} {
          set net [fdp_delay_leaf $net $master]
          incr inserted
        }
      }
    }
    puts "clock balance round $round: $inserted delay buffers"
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
}

# Matching runs twice to the one target, since the first pass's choices load the trunk and their own
# wires differently from the cells they replace. The slew repair then runs, and matching once more
# absorbs what it changed. Only the leaves still more than 12 ps early get delay buffers, once. On
# r12, taking the target afresh from the matched arrivals raised it by 3.6 ps a pass, and a slew
# repair between two delay-buffer rounds left 562 leaves early again.
proc fdp_match_report {pass target} {
  set arrivals [lsort -real [concat {*}[dict values [fdp_leaf_arrivals clk_core]]]]
  puts [format "matching pass %d: 90th percentile %.1f ps, target %.1f ps" $pass \
    [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]] $target]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  fdp_match_leaves $target
  estimate_parasitics -placement
  fdp_match_report $pass $target
}
fdp_repair_clock_slew
fdp_match_leaves $target
estimate_parasitics -placement
fdp_match_report 3 $target
fdp_balance_leaves $target
fdp_repair_clock_slew
set early 0
dict for {name values} [fdp_leaf_arrivals clk_core] {
  if {$target - [fdp_mean $values] >= 12.0} { incr early }
}
puts "after the last slew repair: $early clk_core leaves more than 12 ps early, left as they are"
