set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(FDP_VT_RESULTS)
set report [open $::env(FDP_VT_REPORT) w]

proc note {text} {
  puts $::report $text
  flush $::report
  puts "vt: $text"
}

# fast and slow liberty, every flavour and the memories
set kit $::env(FLOW_HOME)/platforms/asap7
source $kit/liberty_suppressions.tcl
set memories {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
foreach corner {SS FF} {
  set libraries($corner) {}
  foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      lappend libraries($corner) $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach memory $memories { lappend libraries($corner) $kit/lib/NLDM/$memory.lib }
}

# the kit's RVT FF library gives XOR, XNOR and HA cells a non-unate arc that its SS library lacks
# (STA-1111). FF is read first, so that hold at FF times every arc of its own library.
suppress_message STA 1111
foreach library [concat $libraries(FF) $libraries(SS)] {
  if {![file isfile $library]} { error "no Liberty at $library" }
  if {[info exists read($library)]} continue
  read_liberty $library
  set read($library) 1
}

read_db $::env(FDP_VT_INPUT)
set block [ord::get_db_block]

# a swap keeps every wire, and the delay change on the same parasitics is what the timer computes, so
# sign-off's extraction serves unchanged. A file that both corners name is read once.
foreach corner {SS FF} {
  set spef [file normalize $::env(FDP_VT_SPEF_$corner)]
  if {![file isfile $spef]} { error "no SPEF at $spef" }
  if {[info exists parasitics($spef)]} {
    set spef_name($corner) $parasitics($spef)
    continue
  }
  read_spef -name $corner $spef
  set parasitics($spef) $corner
  set spef_name($corner) $corner
}

# modes and scenes as sign-off times them
unset -nocomplain ::env(FDP_SCAN_FREE)
set ::clock_tree_built 1
set_mode func
define_scene func_ss -mode func -liberty $libraries(SS) -spef $spef_name(SS)
define_scene func_ff -mode func -liberty $libraries(FF) -spef $spef_name(FF)
read_sdc -mode func $root/constraints/fdp_func.sdc
set_propagated_clock [all_clocks]

# the port helper remembers reference pins for the whole session and would refuse the shift mode's own
# input delays, so its record is cleared first
set ::clock_arrival::referenced {}
set_mode shift
define_scene shift_ss -mode shift -liberty $libraries(SS) -spef $spef_name(SS)
define_scene shift_ff -mode shift -liberty $libraries(FF) -spef $spef_name(FF)
read_sdc -mode shift $root/constraints/fdp_shift.sdc
set_propagated_clock [all_clocks]

# with scan_en held at 1 the clock gates pass no rising edge in OpenSTA and their registers go untimed.
# The case analysis is lifted, so that shift timing covers every register, functional inputs too.
unset_case_analysis [get_ports scan_en]

sta::redirect_string_begin
report_parasitic_annotation
note "parasitics: [string map {"\n" " "} [string trim [sta::redirect_string_end]]]"

# timing figures
set checks {{func_ss max setup} {func_ss min hold} {func_ff min hold} {shift_ss max setup} {shift_ss min hold} {shift_ff min hold}}

proc timing {} {
  set figures {}
  foreach check $::checks {
    lassign $check scene side
    set handle [sta::find_scene $scene]
    dict set figures $scene,$side worst [expr {1e12 * [sta::worst_slack_scene $handle $side]}]
    dict set figures $scene,$side tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $side]}]
  }
  dict set figures setup_violations [sta::endpoint_violation_count max]
  dict set figures hold_violations [sta::endpoint_violation_count min]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

proc timing_lines {figures} {
  set lines {}
  foreach check $::checks {
    lassign $check scene side label
    lappend lines [format "%-9s %-5s worst %9.2f ps  tns %10.2f ps" $scene $label \
      [dict get $figures $scene,$side worst] [dict get $figures $scene,$side tns]]
  }
  foreach count {setup_violations hold_violations slew_violations capacitance_violations} {
    lappend lines [format "%-22s %d" [string map {_ " "} $count] [dict get $figures $count]]
  }
  return $lines
}

# a batch is kept only if functional setup at SS keeps its start, every other check stays at or above
# the lower of its start and zero with no more total negative slack, and no violation count rises.
# Shift setup at 100 MHz has a wide margin, so it is held to zero and not to its start.
proc acceptable {figures} {
  foreach check $::checks {
    lassign $check scene side
    set worst [dict get $figures $scene,$side worst]
    set floor [dict get $::start $scene,$side worst]
    if {"$scene $side" ne "func_ss max"} { set floor [expr {min(0.0, $floor)}] }
    if {$worst < $floor - 0.01} { return 0 }
    if {[dict get $figures $scene,$side tns] < [dict get $::start $scene,$side tns] - 0.01} { return 0 }
  }
  foreach count {setup_violations hold_violations slew_violations capacitance_violations} {
    if {[dict get $figures $count] > [dict get $::start $count]} { return 0 }
  }
  return 1
}

# standard cells by flavour, without taps, fill, decap and memories, as the Vt mix counts them
proc counted {master} {
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc flavours {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr counts $flavour }
  }
  return $counts
}

proc flavour_line {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line {}
  foreach {flavour label} {SL SLVT L LVT R RVT} {
    lappend line [format "%s %d (%.2f%%)" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  return [join $line ", "]
}

set start [timing]
set counts_before [flavours]
note "before: [flavour_line $counts_before]"
foreach line [timing_lines $start] { note "before: $line" }
report_checks -path_delay min -scenes {func_ff shift_ff} -format end -group_path_count 3

# every cell on a clock net stays (tree buffers, clock gates, registers), so no clock arrival moves
set fixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [$net getITerms] { dict set fixed [[$pin getInst] getName] 1 }
}
note "[dict size $fixed] cells on clock nets stay"

# the same cell in another flavour, with the same footprint
proc twin {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base]} { return "" }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} { return "" }
  if {![llength [get_lib_cells -quiet */[$other getName]]]} { return "" }
  return $other
}

# worst setup slack at SS over a cell's outputs in ps, infinite where no output is constrained
proc setup_slack {inst} {
  set worst 1e30
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]] slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc swap {insts flavour} {
  set undo {}
  foreach inst $insts {
    if {![dict exists $::original $inst]} { dict set ::original $inst [[$inst getMaster] getName] }
    lappend undo $inst [$inst getMaster]
    $inst swapMaster [twin [$inst getMaster] $flavour]
  }
  return $undo
}

# a batch that breaks a check is undone and tried again in halves, and a rejected part of fewer
# than min_batch cells keeps its flavour
proc try_batch {insts flavour} {
  set undo [swap $insts $flavour]
  if {[acceptable [timing]]} { return [llength $insts] }
  foreach {inst master} $undo { $inst swapMaster $master }
  if {[llength $insts] < $::min_batch} {
    foreach inst $insts { dict set ::fixed [$inst getName] 1 }
    incr ::rejected [llength $insts]
    return 0
  }
  set half [expr {[llength $insts] / 2}]
  return [expr {[try_batch [lrange $insts 0 [expr {$half - 1}]] $flavour] + [try_batch [lrange $insts $half end] $flavour]}]
}

proc share {flavour} {
  set counts [flavours]
  expr {100.0 * [dict get $counts $flavour] / [tcl::mathop::+ {*}[dict values $counts]]}
}

proc short_of {flavour} {
  if {$flavour eq "L"} { return [expr {[share SL] > $::slvt_target}] }
  expr {[share R] < $::rvt_target}
}

# the specification's limits, and the targets with margin inside them
set slvt_max 25.0
set rvt_min 35.0
set slvt_target $::env(FDP_VT_SLVT_TARGET)
set rvt_target $::env(FDP_VT_RVT_TARGET)
# cells under 60 ps of setup slack at SS, about 6% of the core period, count as near-critical
set guard 60.0
set batch_size 4000
# every rejected half costs two timing updates, and on r14 most batches held one such part, so a
# failing part stops being halved at 1,000 cells
set min_batch 1000
set rejected 0
set original [dict create]
sta::set_cmd_scene [sta::find_scene func_ss]

# SLVT to LVT goes first, because it saves about nine tenths of a cell's leakage for the smaller
# delay step. LVT to RVT follows only while the RVT share is short. Cells go in falling order of
# setup slack, measured again before every batch, and cells under the guard stay.
foreach {from to} {SL L L R} {
  set swapped 0
  while {[short_of $to]} {
    set ranked {}
    foreach inst [$block getInsts] {
      if {[dict exists $fixed [$inst getName]] || ![counted [$inst getMaster]]} continue
      if {![regexp "_ASAP7_75t_${from}\$" [[$inst getMaster] getName]]} continue
      if {[twin [$inst getMaster] $to] eq ""} continue
      set slack [setup_slack $inst]
      if {$slack >= $guard} { lappend ranked [list $slack $inst] }
    }
    if {![llength $ranked]} break
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set batch [lmap entry [lrange $ranked 0 [expr {$batch_size - 1}]] { lindex $entry 1 }]
    note [format "%s to %s: %d candidates, the batch down to %.1f ps of setup slack" $from $to [llength $ranked] \
      [lindex $ranked [expr {[llength $batch] - 1}] 0]]
    set accepted [try_batch $batch $to]
    incr swapped $accepted
    note [format "%s to %s: %d of %d swapped, %d in all, %s" $from $to $accepted [llength $batch] $swapped [flavour_line [flavours]]]
    if {$accepted == 0} break
  }
}

set finish [timing]
if {![acceptable $finish]} { error "the final timing breaks a check" }
set counts_after [flavours]
note "after: [flavour_line $counts_after]"
foreach line [timing_lines $finish] { note "after: $line" }
report_checks -path_delay min -scenes {func_ff shift_ff} -format end -group_path_count 3
report_checks -path_delay max -scenes {func_ss shift_ss} -format end -group_path_count 3
note "$rejected cells rejected in batches under $min_batch cells, setup guard $guard ps"
set total [tcl::mathop::+ {*}[dict values $counts_after]]
set met [expr {100.0 * [dict get $counts_after SL] / $total <= $slvt_max && 100.0 * [dict get $counts_after R] / $total >= $rvt_min}]

# swaps by master
set changes [dict create]
dict for {inst name} $original {
  if {$name ne [[$inst getMaster] getName]} { dict incr changes "$name -> [[$inst getMaster] getName]" }
}
note "[tcl::mathop::+ 0 {*}[dict values $changes]] cells changed flavour"
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $changes] { puts $report [format "  %6d  %s" $count $change] }

# outputs, with no routing step
write_db $results/6_final.odb

# the DEF goes without routing obstructions, as the flow's final stage writes it
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $results/6_final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $results/6_final.v

note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $report
if {!$met} { error "the Vt targets are not met: SLVT at most $slvt_max% and RVT at least $rvt_min%" }
