set modes {func shift}
set corners {SS FF TT}
set insertion_max 350.0
set skew_max 60.0
set mean_offset_max 30.0
set typical_clock_slew_max 60.0
# the fakeram views give their clock pin no max_transition, only a default_max_transition of 227 ps,
# which OpenSTA applies to outputs alone, so that default is taken as the limit
set macro_clock_slew_max 227.0

proc verdict {ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] clock_report $detail]
  exit [expr {$ok ? 0 : 1}]
}

set odb_path [expr {[info exists ::env(FDP_ODB)] ? $::env(FDP_ODB) : ""}]
set spef_path [expr {[info exists ::env(FDP_SPEF)] ? $::env(FDP_SPEF) : ""}]

# each mode and corner gets a session of its own, because OpenSTA can't drop one mode's constraints for the next
if {![info exists ::env(FDP_CLOCK_MODE)]} {
  if {![file isfile $odb_path]} { verdict 0 "no database at '$odb_path' (set FDP_ODB)" }
  if {$spef_path ne "" && ![file isfile $spef_path]} { verdict 0 "no SPEF at '$spef_path'" }
  puts "Arrivals are late arrivals in ps with the SDC's derates. Insertion delay counts every clock pin,\
    the mean and the skew count register and macro clock pins only."
  set missed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FDP_CLOCK_MODE) $mode
      set ::env(FDP_CLOCK_CORNER) $corner
      catch {exec openroad -exit -no_splash -no_init -threads [ord::thread_count] [info script] 2>@1} output
      set lines [split [string trim $output] "\n"]
      set rows [lsearch -all -inline -regexp $lines "^$mode +$corner "]
      if {[llength $rows]} { puts [join $rows "\n"] }
      set result [lsearch -inline -regexp $rows {^\S+ +\S+ +result }]
      if {$result eq ""} {
        set errors [lsearch -all -inline $lines {Error*}]
        set reason [expr {[llength $errors] ? [lindex $errors end] : [lindex $lines end]}]
        puts [format "%-6s %-3s %-9s %s" $mode $corner result "did not finish: $reason"]
      }
      if {![regexp {result +met$} $result]} { lappend missed "$mode $corner" }
    }
  }
  set source [expr {$spef_path eq "" ? "placement parasitics" : "SPEF [file tail $spef_path]"}]
  set runs [expr {[llength $modes] * [llength $corners]}]
  if {[llength $missed]} {
    verdict 0 "[llength $missed] of $runs mode and corner runs missed on [file tail $odb_path] with $source ([join $missed {, }]), see their result rows"
  }
  verdict 1 [format "insertion delay at most %.0f ps, skew at most %.0f ps, mean insertion delays within %.0f ps,\
    clock slew at most %.0f ps at TT and within max_transition at SS and FF, in all %d mode and corner runs on %s with %s" \
    $insertion_max $skew_max $mean_offset_max $typical_clock_slew_max $runs [file tail $odb_path] $source]
}

set mode $::env(FDP_CLOCK_MODE)
set corner $::env(FDP_CLOCK_CORNER)

proc row {what text} {
  puts [format "%-6s %-3s %-9s %s" $::mode $::corner $what $text]
}

proc result {misses} {
  row result [expr {[llength $misses] ? "missed: [join $misses {; }]" : "met"}]
  exit [expr {[llength $misses] ? 1 : 0}]
}

read_db $odb_path

# flavours and memories in use
set flavours {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$master getName]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend flavours ${flavour}VT
  }
}
set flavours [lsort -unique $flavours]
set macros [lsort -unique $macros]

# liberty of the corner; the memories have one view for every corner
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
foreach macro $macros { lappend libraries $kit/lib/NLDM/$macro.lib }
foreach library $libraries {
  if {![file isfile $library]} { result [list "no Liberty at $library"] }
  read_liberty $library
}

# constraints of the mode
set sdc constraints/fdp_$mode.sdc
if {![file isfile $sdc]} { result [list "no SDC at $sdc"] }
unset -nocomplain ::env(FDP_SCAN_FREE)
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# with scan_en held at 1, OpenSTA drops the rising CLK to GCLK arc of every clock gate and every gated register
# reads no rising edge. The tree is the same in both modes, so the case analysis is lifted for this report.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  row scan_en "case analysis on scan_en removed before timing the clock network, so the clock gates pass both edges"
}

source $kit/setRC.tcl
if {$spef_path eq ""} {
  # before routing, clock wires take M6's resistance, which read routed arrivals 8.6 ps late on
  # average on r04's final layout
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  row parasitics "placement estimate, clock wires at M6 resistance"
} else {
  read_spef $spef_path
}

# walk each clock from its port through buffers, inverters, gates and muxes to the clock pins
set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set visited {}
set misses {}
set means {}
set networks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set drivers [get_property $clock sources]
  set gated [lrepeat [llength $drivers] 0]
  set network {}
  set sinks {}
  set kinds [dict create register 0 macro 0 gate 0]
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set driver [lindex $drivers $index]
    set behind_gate [lindex $gated $index]
    if {![$driver is_top_level_port]} { lappend network $driver }
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {![$load is_load] || [$load is_hierarchical] || [$load is_top_level_port] || [dict exists $visited $load]} continue
      dict set visited $load 1
      lappend network $load
      set inst [$load instance]
      if {[dict exists $registers [get_full_name $inst]]} {
        if {[get_property $load is_register_clock]} {
          set kind [expr {[get_property $inst ref_name] in $macros ? "macro" : "register"}]
          lappend sinks [list $load $kind $behind_gate]
          dict incr kinds $kind
        }
        continue
      }
      set gate [get_property [$load liberty_port] is_clock]
      if {$gate} {
        lappend sinks [list $load gate $behind_gate]
        dict incr kinds gate
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[$output net] eq "NULL"} continue
        lappend drivers $output
        lappend gated [expr {$behind_gate || $gate}]
      }
    }
    $loads finish
  }
  if {![llength $sinks]} { result [list "$name reaches no clock pin"] }
  dict set networks $name $network

  # arrivals by branch
  set delays {}
  set ends {}
  set branches [dict create direct {} gated {} macro {}]
  set unclocked {}
  foreach sink $sinks {
    lassign $sink pin kind behind_gate
    set delay [get_property $pin arrival_max_rise]
    if {![string is double -strict $delay]} { result [list "no arrival at [get_full_name $pin]"] }
    # OpenSTA reads -INF where no rising edge arrives
    if {$delay < -1e30} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend delays $delay
    if {$kind eq "gate"} continue
    lappend ends [list $delay [get_full_name $pin]]
    set branch [expr {$kind eq "macro" ? "macro" : $behind_gate ? "gated" : "direct"}]
    dict lappend branches $branch $delay
  }
  if {![llength $ends]} { result [list "no rising clock edge at any $name register or macro clock pin"] }
  set delays [lsort -real $delays]
  set ends [lsort -real -index 0 $ends]
  set end_delays [lmap end $ends { lindex $end 0 }]
  set mean [expr {[tcl::mathop::+ {*}$end_delays] / [llength $end_delays]}]
  lassign [lindex $ends 0] earliest earliest_pin
  lassign [lindex $ends end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  dict set means $name $mean

  row $name [format "%5d sinks (%d registers, %d macros, %d gates)  insertion %.1f min %.1f max  mean %.1f  skew %.1f" \
    [llength $sinks] [dict get $kinds register] [dict get $kinds macro] [dict get $kinds gate] \
    [lindex $delays 0] [lindex $delays end] $mean $skew]
  row $name [format "earliest %.1f at %s, latest %.1f at %s" $earliest $earliest_pin $latest $latest_pin]
  set spans {}
  foreach {branch label} {direct "ungated registers" gated "gated registers" macro "macros"} {
    set values [lsort -real [dict get $branches $branch]]
    if {[llength $values]} {
      lappend spans [format "%s %d from %.1f to %.1f" $label [llength $values] [lindex $values 0] [lindex $values end]]
    }
  }
  row $name [join $spans ", "]

  if {[llength $unclocked]} {
    row $name [format "%d of these see no rising clock edge, such as %s" [llength $unclocked] [lindex $unclocked 0]]
    lappend misses [format "%d of %d %s clock pins see no rising clock edge" [llength $unclocked] [llength $sinks] $name]
  }
  if {[lindex $delays end] > $insertion_max} {
    lappend misses [format "%s insertion delay %.1f ps over %.0f ps" $name [lindex $delays end] $insertion_max]
  }
  if {$skew > $skew_max} {
    lappend misses [format "%s skew %.1f ps over %.0f ps" $name $skew $skew_max]
  }
}

# clock to clock offset
set offset [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
row clocks [format "mean insertion delays differ by %.1f ps (%s), at most %.0f ps" $offset \
  [join [lmap {name mean} $means { format "%s %.1f" $name $mean }] ", "] $mean_offset_max]
if {$offset > $mean_offset_max} {
  lappend misses [format "mean insertion delays differ by %.1f ps, over %.0f ps" $offset $mean_offset_max]
}

# liberty slew limit of every clock network pin, read net by net from the slew check report. OpenSTA applies
# default_max_transition to outputs only, so an input without its own max_transition reads no limit.
set limits {}
if {$corner ne "TT"} {
  set nets {}
  dict for {name network} $networks {
    foreach pin $network {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} { dict set nets [get_full_name $net] $net }
    }
  }
  dict for {net_name net} $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count 1000000
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit]} {
        dict set limits $pin $limit
      } elseif {![regexp {^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
        result [list "unexpected line in the slew report of net $net_name: $line"]
      }
    }
  }
}

# slew at every pin of the clock networks
dict for {name network} $networks {
  set worst 0.0
  set worst_pin ""
  set tightest ""
  set over 0
  set unlimited {}
  foreach pin $network {
    set pin_name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { result [list "no slew at $pin_name"] }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$corner eq "TT"} {
      if {$slew > $typical_clock_slew_max} { incr over }
      continue
    }
    if {![dict exists $limits $pin_name] && [get_property [$pin instance] ref_name] in $macros} {
      dict set limits $pin_name $macro_clock_slew_max
    }
    if {![dict exists $limits $pin_name]} {
      dict incr unlimited "[get_property $pin lib_pin_name] of [get_property [$pin instance] ref_name]"
      continue
    }
    set limit [dict get $limits $pin_name]
    if {$slew > $limit} { incr over }
    if {$tightest eq "" || $limit - $slew < [lindex $tightest 0]} {
      set tightest [list [expr {$limit - $slew}] $pin_name $slew $limit]
    }
  }
  if {$corner eq "TT"} {
    row $name [format "slew %d pins, worst %.1f ps at %s, %d over %.0f ps" \
      [llength $network] $worst $worst_pin $over $typical_clock_slew_max]
    if {$over} {
      lappend misses [format "%d %s clock pins over %.0f ps slew, worst %.1f ps" $over $name $typical_clock_slew_max $worst]
    }
    continue
  }
  set limit_text [expr {[dict exists $limits $worst_pin] ? [format " (max_transition %.0f)" [dict get $limits $worst_pin]] : ""}]
  set margin_text [expr {$tightest eq "" || [lindex $tightest 1] eq $worst_pin ? "" \
    : [format ", least margin %.1f ps at %s (%.1f of %.0f)" {*}$tightest]}]
  row $name [format "slew %d pins, worst %.1f ps at %s%s%s, %d over max_transition" \
    [llength $network] $worst $worst_pin $limit_text $margin_text $over]
  if {[dict size $unlimited]} {
    set count [tcl::mathop::+ {*}[dict values $unlimited]]
    row $name [format "%d pins have no Liberty slew limit (%s)" $count \
      [join [lmap {port number} $unlimited { format "%s %d" $port $number }] ", "]]
    lappend misses [format "%d %s clock pins have no slew limit" $count $name]
  }
  if {$over} {
    lappend misses [format "%d %s clock pins over their max_transition" $over $name]
  }
}

result $misses
