# release 1.2: ERROR[3] (capacity) on release 1.1's spare cells, connections only
read_db $::env(FDP_MECO_INPUT)
set block [ord::get_db_block]
set changed [dict create]
set created [dict create]
set pins_removed {}
set pins_added {}
set used {}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 961 "no instance $name" }
  return $inst
}

proc net_at {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 962 "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 963 "net [$net getName] has no cell driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 964 "[$inst getName] is a [[$inst getMaster] getName], expected $pattern"
  }
}

proc mark {net} {
  dict set ::changed [$net getName] 1
}

# spares and their tie nets are dont_touch, so that repair keeps them; the flag stays so after
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    mark $old
    if {![dict exists $::created [$old getName]]} { lappend ::pins_removed [list [$old getName] [$inst getName] $pin] }
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  mark $net
  if {![dict exists $::created [$net getName]]} { lappend ::pins_added [list [$net getName] [$inst getName] $pin] }
  $inst setDoNotTouch $keep
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  dict set ::changed $name 1
  dict set ::created $name 1
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}

# unused spares by group: every input still on the group's tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_\d+$} [$inst getName] -> group]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_low"} { set free 0 }
  }
  if {$free} { dict lappend spares $group $inst }
}

# groups by distance from a point
proc groups_near {point} {
  set order {}
  dict for {group members} $::spares {
    lappend order [list [distance [lindex $members 0] $point] $group]
  }
  return [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
}

# take the nearest free spare of a master among the given groups
proc take {groups pattern role} {
  foreach group $groups {
    set members [dict get $::spares $group]
    set index [lsearch -glob [lmap inst $members {[$inst getMaster] getName}] $pattern]
    if {$index >= 0} {
      set inst [lindex $members $index]
      dict set ::spares $group [lreplace $members $index $index]
      lappend ::used [list $group [$inst getName] [[$inst getMaster] getName] $role]
      return $inst
    }
  }
  utl::error FLW 965 "no free spare $pattern in $groups"
}

# nets of the nms unit: the decide state, hit_any and free_found, all as QN
# synthesis recodes the nms state machine one-hot, and bit 2 is the decide state (the only state
# entered from search on pass_done); equivalence with the patched rtl proves the choice
set decide [inst_of {u_nms/state\[2\]$_DFF_P_}]
set hit_any [inst_of {u_nms/hit_any$_SDFFE_PP0P_}]
set free_found [inst_of {u_nms/free_found$_SDFFE_PP0P_}]
set decide_n [net_at $decide QN]
set hit_any_n [net_at $hit_any QN]
set free_found_n [net_at $free_found QN]

# nets of the core register bank, found from the clear path of ERROR[0]
set flag0 [inst_of {u_core_regs/error_flags\[0\]$_SDFF_PP0_}]
set flag0_next [driver_of [net_at $flag0 D]]
expect_master $flag0_next OA21x*
set reset_n [net_at $flag0_next B]
set flag0_keep [driver_of [net_at $flag0_next A2]]
expect_master $flag0_keep AOI21x*
set error_write [net_at $flag0_keep A2]
set write_enable [driver_of $error_write]
expect_master $write_enable AND3x*
set select_high [net_at $write_enable B]
set select_low [net_at $write_enable C]
set wdata3 [$block findNet {request_wdata\[3\]}]
if {$wdata3 eq "NULL"} { utl::error FLW 966 "no net request_wdata\[3\]" }

set event [inst_of {u_core_regs/error_event$_DFF_P_}]
set event_next [net_at $event D]
set rdata3 [inst_of {u_core_regs/request_rdata\[3\]$_SDFF_PN0_}]
set rdata3_next [net_at $rdata3 D]

# the flag's clock: the buffer leaf of ERROR[2:0] nearest the core group, never a gate copy
set flags [lmap bit {0 1 2} {inst_of "u_core_regs/error_flags\\\[$bit\\\]\$_SDFF_PP0_"}]
set core_groups [groups_near [centre $flags]]
set flop [take $core_groups DFFHQNx1* {flag register}]
set leaf ""
foreach inst $flags {
  set net [net_at $inst CLK]
  set driver [driver_of $net]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  if {$leaf eq "" || [distance $driver [centre [list $flop]]] < $best} {
    set leaf $net
    set best [distance $driver [centre [list $flop]]]
  }
}
if {$leaf eq ""} { utl::error FLW 967 "no buffer leaf clocks ERROR\[2:0\]" }

# set term beside the nms unit
set nms_groups [groups_near [centre [list $decide $hit_any $free_found]]]
set hit_or_free [new_net meco_hit_or_free]
set gate [take $nms_groups NAND2x1* {hit_any or free_found}]
attach $gate A $hit_any_n
attach $gate B $free_found_n
attach $gate Y $hit_or_free
set capacity_source [new_net meco_capacity_0]
set gate [take $nms_groups NOR2x1* {capacity set}]
attach $gate A $decide_n
attach $gate B $hit_or_free
attach $gate Y $capacity_source

# the set term crosses the core to the register bank, so spare BUFx4f repeat it about every 70 um
# along the straight line; unrepeated, its M2 and M3 wire gave 541 ps of slew at SS against 320
set from [centre [list $gate]]
set to [centre $flags]
set length [ord::dbu_to_microns [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]
set repeaters [expr {int(ceil($length / 70.0)) - 1}]
set capacity $capacity_source
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set point [list [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
    [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
  set gate [take [groups_near $point] BUFx4f* "capacity set repeater $index"]
  attach $gate A $capacity
  set capacity [new_net meco_capacity_$index]
  attach $gate Y $capacity
}

# flag next state: set, write-one-to-clear on request_wdata[3], synchronous reset
set flag_n [new_net meco_flag_n]
set keep [new_net meco_flag_keep]
set gate [take $core_groups AOI21x1* {flag kept unless cleared}]
attach $gate A1 $wdata3
attach $gate A2 $error_write
attach $gate B $flag_n
attach $gate Y $keep
set next_n [new_net meco_flag_next_n]
set gate [take $core_groups OAI21x1* {flag next state, set and reset}]
attach $gate A1 $capacity
attach $gate A2 $keep
attach $gate B $reset_n
attach $gate Y $next_n

# scan: the clk_core chain stage nearest the flag, never chain 0
set chains {}
set domains {}
set report [open $::env(FDP_MECO_CHAINS_IN)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\w+)\s+(\d+) flops$} $line -> number domain count]} {
    lappend chains {}
    lappend domains $domain
  } elseif {[regexp {^  (\S+)$} $line -> member]} {
    lset chains end [concat [lindex $chains end] [list $member]]
  } else {
    utl::error FLW 968 "cannot parse chain report line '$line'"
  }
}
close $report

set flop_point [centre [list $flop]]
set best ""
for {set chain 1} {$chain < [llength $chains]} {incr chain} {
  if {[lindex $domains $chain] ne "clk_core"} continue
  set members [lindex $chains $chain]
  for {set stage 0} {$stage + 1 < [llength $members]} {incr stage} {
    set before [inst_of [lindex $members $stage]]
    set after [inst_of [lindex $members [expr {$stage + 1}]]]
    set added [expr {[distance $before $flop_point] + [distance $after $flop_point] - [distance $before [centre [list $after]]]}]
    if {$best eq "" || $added < $best} {
      set best $added
      set insert [list $chain $stage]
    }
  }
}
lassign $insert chain stage
set before [inst_of [lindex $chains $chain $stage]]
set after [inst_of [lindex $chains $chain [expr {$stage + 1}]]]
set scan_in [net_at $after SI]
set scan_enable [net_at $before SE]
utl::info FLW 969 "flag joins chain $chain after [$before getName], [ord::dbu_to_microns $best] um added"

# scan mux: the AOI22 and the QN cancel, so an inverter on the scan input makes the stage invert
# like an SDFHx1 stage
set scan_in_n [new_net meco_scan_in_n]
set gate [take $core_groups INVx2* {scan input inverter}]
attach $gate A $scan_in
attach $gate Y $scan_in_n
set scan_enable_n [new_net meco_scan_enable_n]
set gate [take $core_groups INVx2* {scan_en inverter}]
attach $gate A $scan_enable
attach $gate Y $scan_enable_n
set flag_d [new_net meco_flag_d]
set gate [take $core_groups AOI22x1* {scan mux}]
attach $gate A1 $scan_enable
attach $gate A2 $scan_in_n
attach $gate B1 $scan_enable_n
attach $gate B2 $next_n
attach $gate Y $flag_d

# the flag
attach $flop CLK $leaf
attach $flop D $flag_d
attach $flop QN $flag_n
attach $after SI $flag_n

# error event gains the set
set event_n [new_net meco_event_n]
set gate [take $core_groups NOR2x1* {error event with the set}]
attach $gate A $event_next
attach $gate B $capacity
attach $gate Y $event_n
set event_d [new_net meco_event_d]
set gate [take $core_groups INVx2* {error event inverter}]
attach $gate A $event_n
attach $gate Y $event_d
attach $event D $event_d

# read data bit 3 gains the flag when ERROR is addressed
set select_n [new_net meco_error_select_n]
set gate [take $core_groups NAND2x1* {ERROR read select}]
attach $gate A $select_high
attach $gate B $select_low
attach $gate Y $select_n
set rdata3_n [new_net meco_rdata3_n]
set gate [take $core_groups INVx2* {read data bit 3 inverter}]
attach $gate A $rdata3_next
attach $gate Y $rdata3_n
set rdata3_d [new_net meco_rdata3_d]
set gate [take $core_groups OAI21x1* {read data bit 3 with the flag}]
attach $gate A1 $select_n
attach $gate A2 $flag_n
attach $gate B $rdata3_n
attach $gate Y $rdata3_d
attach $rdata3 D $rdata3_d

# chain report with the flag in place, tagged as a spare stage
set report [open $::env(FDP_MECO_CHAINS_OUT) w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  set count [llength $members]
  if {$index == $chain} { incr count }
  puts $report [format "chain %2d %s %5d flops" $index [lindex $domains $index] $count]
  for {set position 0} {$position < [llength $members]} {incr position} {
    puts $report "  [lindex $members $position]"
    if {$index == $chain && $position == $stage} { puts $report "  [$flop getName] spare" }
  }
}
close $report

# spares used and nets changed, for the routing step and the run record
set out [open $::env(FDP_MECO_CHANGES) w]
foreach entry $::used {
  lassign $entry group name master role
  set box [[inst_of $name] getBBox]
  puts $out [format "spare %-10s %-14s %-22s %8.3f %8.3f  %s" $group $name $master [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $role]
}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set kind [expr {[dict exists $created $name] ? "new" : "net"}]
  puts $out [format "%-5s %-40s %3d pins" $kind $name [llength [$net getITerms]]]
}
foreach entry $pins_removed {
  puts $out "removed [join $entry { }]"
}
foreach entry $pins_added {
  puts $out "added [join $entry { }]"
}
puts $out "chain $chain after [$before getName] before [$after getName]"
puts $out "clock [$leaf getName]"
close $out
utl::info FLW 970 "[llength $::used] spares used, [dict size $changed] nets changed"

write_db $::env(FDP_MECO_ODB_OUT)
