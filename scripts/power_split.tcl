proc verdict {ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] power_split $detail]
  exit [expr {$ok ? 0 : 1}]
}

proc input_file {variable what} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file isfile $path]} { verdict 0 "no $what at '$path' (set $variable)" }
  return $path
}

set odb_path [input_file FDP_ODB database]
set spef_path [input_file FDP_SPEF SPEF]
set activity_path [input_file FDP_ACTIVITY "activity file"]
set corner [expr {[info exists ::env(FDP_CORNER)] ? $::env(FDP_CORNER) : ""}]
if {$corner ni {SS TT}} { verdict 0 "FDP_CORNER is '$corner', expected SS or TT" }

# activity file
# one line per pin or port: set "::so::activity(NAME)" {TOGGLES DUTY}, where NAME is the
# instance path and pin joined by dots with Tcl backslash escapes, TOGGLES is in toggles
# per second and DUTY is the fraction of time high. Blank and # lines are allowed.
# the apply loop that sign-off appends (foreach {objects setter} ...) is skipped,
# because the activity is set below.
set stream [open $activity_path]
set number 0
set skipped ""
while {[gets $stream line] >= 0} {
  incr number
  if {$skipped ne ""} {
    append skipped \n $line
    if {[info complete $skipped]} { set skipped "" }
    continue
  }
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]
      && [string is double -strict $toggles] && [string is double -strict $duty]
      && $toggles >= 0 && $duty >= 0 && $duty <= 1} {
    set activity([subst -nocommands -novariables $name]) [list $toggles $duty]
    continue
  }
  if {[string match "foreach \{objects setter\} *" $line]} {
    set skipped $line
    if {[info complete $skipped]} { set skipped "" }
    continue
  }
  verdict 0 "$activity_path line $number is not an activity line: [string range $line 0 100]"
}
close $stream
if {$skipped ne ""} { verdict 0 "$activity_path ends inside a foreach block" }
if {![array size activity]} { verdict 0 "$activity_path holds no activity" }

if {[catch {read_db $odb_path} error]} { verdict 0 "cannot read $odb_path: $error" }
set block [ord::get_db_block]

# liberty of the corner
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$master getName]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend flavours ${flavour}VT
  }
}
set flavours [lsort -unique $flavours]
set macros [lsort -unique $macros]

set kit $::env(FLOW_HOME)/platforms/asap7
source $kit/liberty_suppressions.tcl
set libraries {}
foreach flavour $flavours {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                  SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_$name
  }
}
# the SRAM views are typical only, so their figures are estimates at either corner
foreach macro $macros { lappend libraries $kit/lib/NLDM/$macro.lib }
foreach library $libraries {
  if {![file isfile $library]} { verdict 0 "no Liberty at $library" }
  read_liberty $library
}

set unmodelled {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} { lappend unmodelled [get_property $inst ref_name] }
}
if {[llength $unmodelled]} {
  verdict 0 "[llength $unmodelled] instances have no $corner Liberty, such as [lrange [lsort -unique $unmodelled] 0 3]"
}

# parasitics
set divider /
set stream [open $spef_path]
while {[gets $stream line] >= 0 && ![string match *NAME_MAP* $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
sta::set_path_divider $divider
if {[catch {read_spef $spef_path} error]} { verdict 0 "cannot read $spef_path: $error" }
sta::set_path_divider /

# boundary, as in the functional constraints
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  switch [$bterm getIoType] {
    INPUT { lappend inputs [$bterm getName] }
    OUTPUT { lappend outputs [$bterm getName] }
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $inputs]
set_load 5.0 [get_ports $outputs]
set_load 10.0 [get_ports {cand_tvalid cand_tdata[*] cand_tlast}]

proc activity_name {object} { string map {\\ {} / .} [get_full_name $object] }

# workload activity
set pins 0
set annotated 0
foreach port [get_ports $inputs] {
  incr pins
  set name [activity_name $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr annotated
    set used($name) 1
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pins
  set name [activity_name $pin]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
    set used($name) 1
  }
}
set coverage [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "activity: %d of %d connected pins and input ports annotated (%.2f%%), %d file entries match nothing" \
  $annotated $pins $coverage [expr {[array size activity] - [array size used]}]]
if {$coverage < 95.0} {
  verdict 0 [format "%s annotates %.2f%% of the pins, under 95%%" $activity_path $coverage]
}

proc group_of {name cell} {
  switch -glob -- $name {
    clk_core_port_buffer - clk_ctrl_port_buffer { return port }
    clkbuf_* - clkload* { return trunk }
    *_leaf_*_buffer { return leaf }
    clock_delay_* { return delay }
    clock_split_* { return split }
    */u_ram*/u_gate/u_icg { return sramgate }
    spare_* { return spare }
  }
  switch -glob -- $cell {
    ICG* { return gate }
    DFF* - SDF* { return flop }
    fakeram* { return sram }
    TAPCELL* - TIEHI* - TIELO* - DECAP* - FILLER* { return physical }
  }
  return logic
}

# power of every instance
set scene [sta::cmd_scene]
foreach group {port trunk leaf gate sramgate delay split flop sram logic spare physical} {
  set cells($group) 0
  foreach part {internal switching leakage} { set power($group,$part) 0.0 }
}
set flops {}
set srams {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set group [group_of $name $cell]
  set watts [sta::instance_power $inst $scene]
  incr cells($group)
  foreach part {internal switching leakage} value [lrange $watts 0 2] {
    set power($group,$part) [expr {$power($group,$part) + $value}]
  }
  switch $group {
    flop { lappend flops $inst; set instance_watts($name) $watts }
    sram { lappend srams $inst; set instance_watts($name) $watts }
  }
}

sta::redirect_string_begin
report_power -format json -digits 9
set report [sta::redirect_string_end]
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $report -> tool_total]} {
  verdict 0 "no total in the power report"
}

# clock-pin part of flops and SRAMs
# every other pin of those cells is set to zero toggles, keeping its duty for the
# state-dependent tables, so that what internal power is left comes from the clock pin
foreach inst [concat $flops $srams] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] in {CLK clk}} continue
    set name [activity_name $pin]
    set duty [expr {[info exists activity($name)] ? [lindex $activity($name) 1] : 0.5}]
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}
set power(clockpin,internal) 0.0
set power(sramclock,internal) 0.0
foreach inst [concat $flops $srams] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set clock_watts($name) [lindex [sta::instance_power $inst $scene] 0]
  set key [expr {[string match fakeram* [get_property $inst ref_name]] ? "sramclock" : "clockpin"}]
  set power($key,internal) [expr {$power($key,internal) + $clock_watts($name)}]
}
if {$power(clockpin,internal) >= $power(flop,internal)} {
  verdict 0 "the second pass did not lower the flops' internal power"
}

# table
proc mw {watts} { format %.3f [expr {1e3 * $watts}] }
set format "%-28s %7s %10s %10s %10s %10s"
set rows {
  port     "clock port buffers"
  trunk    "clock trunk"
  leaf     "clock leaf buffers"
  gate     "clock gates (ICG)"
  sramgate "SRAM clock gates"
  delay    "clock delay buffers"
  split    "clock split drivers"
  clockpin "register clock pins"
  flop     "flops, other"
  sramclock "SRAM clock pins"
  sram     "SRAMs, other"
  logic    "combinational logic"
  spare    "spare cells"
  physical "taps, ties, fill, decap"
}
foreach part {internal switching leakage} {
  set power(clockpin,$part) [expr {$part eq "internal" ? $power(clockpin,internal) : 0.0}]
  set power(sramclock,$part) [expr {$part eq "internal" ? $power(sramclock,internal) : 0.0}]
}
set power(flop,internal) [expr {$power(flop,internal) - $power(clockpin,internal)}]
set power(sram,internal) [expr {$power(sram,internal) - $power(sramclock,internal)}]
set cells(clockpin) $cells(flop)
set cells(sramclock) $cells(sram)

puts ""
puts "power by group at $corner in mW, [file tail $odb_path], [file tail $spef_path], [file tail $activity_path]"
puts [format $format group cells internal switching leakage total]
set total 0.0
set total_cells 0
foreach {group label} $rows {
  set sum [expr {$power($group,internal) + $power($group,switching) + $power($group,leakage)}]
  set total [expr {$total + $sum}]
  if {$group ni {clockpin sramclock}} { incr total_cells $cells($group) }
  puts [format $format $label $cells($group) [mw $power($group,internal)] [mw $power($group,switching)] \
    [mw $power($group,leakage)] [mw $sum]]
}
set leakage 0.0
foreach group {port trunk leaf gate sramgate delay split flop sram logic spare physical} { set leakage [expr {$leakage + $power($group,leakage)}] }
puts [format $format total $total_cells "" "" [mw $leakage] [mw $total]]
puts [format $format "report_power total" "" "" "" "" [mw $tool_total]]
puts "the clock-pin rows count the flops and SRAMs once more, and the total counts every cell once"

set clock_total 0.0
foreach group {port trunk leaf gate sramgate delay split} {
  foreach part {internal switching leakage} { set clock_total [expr {$clock_total + $power($group,$part)}] }
}
puts "clock network [mw $clock_total] mW, with register and SRAM clock pins [mw [expr {$clock_total + $power(clockpin,internal) + $power(sramclock,internal)}]] mW"

# sram clock pins and access shares
puts ""
puts "SRAMs at $corner in mW (typical-only views, estimates)"
puts [format "%-34s %-18s %8s %9s %9s %9s" instance cell access clock_pin other leakage]
foreach inst $srams {
  set name [string map {\\ {}} [get_full_name $inst]]
  set enable [activity_name $inst].ce_in
  set share [expr {[info exists activity($enable)] ? [format %.4f [lindex $activity($enable) 1]] : "none"}]
  lassign $instance_watts($name) internal switching leak
  puts [format "%-34s %-18s %8s %9s %9s %9s" $name [get_property $inst ref_name] $share [mw $clock_watts($name)] \
    [mw [expr {$internal - $clock_watts($name) + $switching}]] [mw $leak]]
}

# clock network of every flop
proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set output [$net getFirstOutput]
  if {$output ne "NULL"} { return [$output getInst] }
  foreach bterm [$net getBTerms] { return port:[$bterm getName] }
  return ""
}
proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}
proc root_of {inst} {
  global root
  set name [$inst getName]
  if {[info exists root($name)]} { return $root($name) }
  set iterm [clock_input $inst]
  set source [expr {$iterm eq "" ? "" : [driver $iterm]}]
  if {$source eq ""} {
    set root($name) ""
  } elseif {[string match port:* $source]} {
    set root($name) [string range $source 5 end]
  } else {
    set root($name) [root_of $source]
  }
  return $root($name)
}

set stray {}
foreach inst $flops {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [string map {\\ {}} [$db_inst getName]]
  set source [driver [$db_inst findITerm CLK]]
  while {$source ne "" && ![string match port:* $source]} {
    set source_name [$source getName]
    set group [group_of $source_name [[$source getMaster] getName]]
    if {$group in {gate leaf trunk port}} break
    if {$group ni {delay split}} { dict set stray $source_name 1 }
    set source [driver [clock_input $source]]
  }
  if {$source eq "" || [string match port:* $source]} {
    set kind($name) none
    continue
  }
  set kind($name) $group
  set gate($name) [string map {\\ {}} $source_name]
  set clock($name) [root_of $source]
}
set census {}
foreach name [array names kind] { dict incr census $kind($name) }
puts ""
puts "flops by the first clock cell above them: [dict get $census gate] behind a clock gate, [dict get $census leaf] behind a leaf buffer, [expr {[llength $flops] - [dict get $census gate] - [dict get $census leaf]}] other"
if {[dict size $stray]} {
  puts "note: [dict size $stray] cells between flops and their leaf are outside the clock groups, such as [lrange [dict keys $stray] 0 2]"
}

proc register_of {name} {
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}
proc toggles {name} {
  global activity
  expr {[info exists activity($name)] ? [lindex $activity($name) 0] : 0.0}
}
proc duty {name} {
  global activity
  expr {[info exists activity($name)] ? [lindex $activity($name) 1] : 0.0}
}

# gated registers whose enable is mostly on
set gated_groups {}
foreach inst $flops {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {$kind($name) ne "gate"} continue
  set copy $gate($name)
  regsub {_clone[0-9]+$} $copy {} original
  set key [list $original [register_of $name]]
  set reference [toggles $clock($name)]
  dict lappend gated_groups $key [list $name [duty [string map {/ .} $copy].ENA] \
    [expr {$reference > 0 ? [toggles [string map {/ .} $copy].GCLK] / $reference : 0.0}]]
}
set busy {}
set busy_power 0.0
set busy_clock 0.0
set busy_flops 0
foreach {key members} $gated_groups {
  set enable 0.0
  set ratio 0.0
  set watts 0.0
  set clock_pins 0.0
  set copies {}
  foreach member $members {
    lassign $member name member_enable member_ratio
    set enable [expr {$enable + $member_enable}]
    set ratio [expr {$ratio + $member_ratio}]
    set watts [expr {$watts + [lindex $instance_watts($name) 3]}]
    set clock_pins [expr {$clock_pins + $clock_watts($name)}]
    dict set copies $gate($name) 1
  }
  set count [llength $members]
  set enable [expr {$enable / $count}]
  set ratio [expr {$ratio / $count}]
  if {$enable > 0.6 || $ratio > 0.6} {
    lappend busy [list {*}$key $count [dict size $copies] $enable $ratio $watts $clock_pins]
    set busy_power [expr {$busy_power + $watts}]
    set busy_clock [expr {$busy_clock + $clock_pins}]
    incr busy_flops $count
  }
}
puts ""
puts "gated register groups with the enable on over 60% of the time: [llength $busy] groups, $busy_flops flops, [mw $busy_power] mW, of which clock pins [mw $busy_clock] mW"
puts [format "%-58s %-22s %5s %6s %7s %7s %8s %8s" gate register flops copies enable gclk flop_mW clk_mW]
foreach row [lrange [lsort -real -decreasing -index 6 $busy] 0 19] {
  lassign $row original register count copies enable ratio watts clock_pins
  puts [format "%-58s %-22s %5d %6d %7.3f %7.3f %8.4f %8.4f" $original [lindex [split $register /] end] \
    $count $copies $enable $ratio [expr {1e3 * $watts}] [expr {1e3 * $clock_pins}]]
}

# ungated registers that rarely change
set quiet_groups {}
set ungated 0
foreach inst $flops {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {$kind($name) ne "leaf"} continue
  incr ungated
  set reference [toggles $clock($name)]
  set output [string map {/ .} $name].QN
  if {$reference <= 0 || [toggles $output] >= 0.05 * $reference} continue
  regsub -all {\[[0-9]+\]} [register_of $name] {[*]} key
  dict lappend quiet_groups $key $name
}
set quiet {}
set quiet_power 0.0
set quiet_flops 0
foreach {key members} $quiet_groups {
  set watts 0.0
  set clock_pins 0.0
  foreach name $members {
    set watts [expr {$watts + [lindex $instance_watts($name) 3]}]
    set clock_pins [expr {$clock_pins + $clock_watts($name)}]
  }
  lappend quiet [list $key [llength $members] $watts $clock_pins]
  set quiet_power [expr {$quiet_power + $clock_pins}]
  incr quiet_flops [llength $members]
}
puts ""
puts "ungated register groups with Q toggling under 5% of the clock: [llength $quiet] groups, $quiet_flops of $ungated ungated flops, clock pins [mw $quiet_power] mW"
puts [format "%-70s %6s %9s %9s" register flops flop_mW clk_mW]
foreach row [lrange [lsort -real -decreasing -index 3 $quiet] 0 19] {
  lassign $row key count watts clock_pins
  puts [format "%-70s %6d %9.4f %9.4f" $key $count [expr {1e3 * $watts}] [expr {1e3 * $clock_pins}]]
}
puts ""

set error [expr {abs($total - $tool_total) / max($tool_total, 1e-12)}]
set detail [format "%s mW at %s, report_power %s mW (%.3f%% apart), SRAM figures from typical-only views" \
  [mw $total] $corner [mw $tool_total] [expr {100.0 * $error}]]
verdict [expr {$error <= 0.01}] $detail
