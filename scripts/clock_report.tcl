set modes {func shift}
set corners {SS FF TT}
set insertion_max 350.0
set typical_clock_slew_max 60.0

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
  puts "Insertion delays are late arrivals in ps with the SDC's derates. Skew counts register and macro clock pins only."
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
  verdict 1 "insertion delay at most $insertion_max ps and clock slew within its bar in all $runs mode and corner runs on [file tail $odb_path] with $source"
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

# constraints of the mode, with clock-path slew limits noted as they are set
set sdc constraints/fdp_$mode.sdc
if {![file isfile $sdc]} { result [list "no SDC at $sdc"] }
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-data_path" ni $args} { lappend ::clock_slew_limits [lsearch -inline -not -glob $args -*] }
  sdc_set_max_transition {*}$args
}
unset -nocomplain ::env(FDP_SCAN_FREE)
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $kit/setRC.tcl
if {$spef_path eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef_path
}

if {[llength $clock_slew_limits]} {
  set slew_max [tcl::mathfunc::min {*}$clock_slew_limits]
  set slew_source "set_max_transition in $sdc"
} elseif {$corner eq "TT"} {
  set slew_max $typical_clock_slew_max
  set slew_source "the ASAP7 clock-pin slew at TT"
} else {
  set slew_max ""
  set slew_source "no bar at $corner"
}

# walk each clock from its port through buffers, inverters, gates and muxes to the clock pins
set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set visited {}
set misses {}
set means {}
set network {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set drivers [get_property $clock sources]
  set sinks {}
  set kinds [dict create register 0 macro 0 gate 0]
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set driver [lindex $drivers $index]
    lappend network $driver
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {![$load is_load] || [$load is_hierarchical] || [dict exists $visited $load]} continue
      dict set visited $load 1
      lappend network $load
      set inst [$load instance]
      if {[dict exists $registers [get_full_name $inst]]} {
        if {[get_property $load is_register_clock]} {
          lappend sinks $load
          dict incr kinds [expr {[get_property $inst ref_name] in $macros ? "macro" : "register"}]
        }
        continue
      }
      if {[get_property [$load liberty_port] is_clock]} {
        lappend sinks $load
        dict incr kinds gate
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] { lappend drivers $output }
    }
    $loads finish
  }
  if {![llength $sinks]} { result [list "$name reaches no clock pin"] }

  set delays {}
  set ends {}
  set unclocked {}
  foreach sink $sinks {
    set delay [get_property $sink arrival_max_rise]
    if {![string is double -strict $delay]} { result [list "no arrival at [get_full_name $sink]"] }
    # OpenSTA reads -INF where no rising edge arrives. Case analysis on a clock gate's SE pin leaves only its
    # conditional fall arc, so in shift mode every register behind a gate reads -INF.
    if {$delay < -1e30} {
      lappend unclocked [get_full_name $sink]
      continue
    }
    lappend delays $delay
    if {[get_property $sink is_register_clock]} { lappend ends $delay }
  }
  if {![llength $delays]} { result [list "no rising clock edge at any $name clock pin"] }
  set delays [lsort -real $delays]
  set ends [lsort -real $ends]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set skew [expr {[llength $ends] ? [lindex $ends end] - [lindex $ends 0] : 0.0}]
  dict set means $name $mean
  row $name [format "%5d sinks (%d registers, %d macros, %d gates)  insertion %.1f min %.1f mean %.1f max  skew %.1f" \
    [llength $sinks] [dict get $kinds register] [dict get $kinds macro] [dict get $kinds gate] \
    [lindex $delays 0] $mean [lindex $delays end] $skew]
  if {[llength $unclocked]} {
    row $name [format "%d of these see no rising clock edge, such as %s" [llength $unclocked] [lindex $unclocked 0]]
    lappend misses [format "%d of %d %s clock pins see no rising clock edge" [llength $unclocked] [llength $sinks] $name]
  }
  if {[lindex $delays end] > $insertion_max} {
    lappend misses [format "%s insertion delay %.1f ps over %.0f ps" $name [lindex $delays end] $insertion_max]
  }
}

set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
row clocks [format "mean insertion delays differ by %.1f ps (%s)" $spread \
  [join [lmap {name mean} $means { format "%s %.1f" $name $mean }] ", "]]

# slew at every pin of the clock networks
set worst 0.0
set worst_pin ""
set over 0
foreach pin $network {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { result [list "no slew at [get_full_name $pin]"] }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_max ne "" && $slew > $slew_max} { incr over }
}
if {$slew_max eq ""} {
  row slew [format "%d pins, worst %.1f ps at %s, %s" [llength $network] $worst $worst_pin $slew_source]
} else {
  row slew [format "%d pins, worst %.1f ps at %s, %d over %.0f ps (%s)" \
    [llength $network] $worst $worst_pin $over $slew_max $slew_source]
  if {$over} { lappend misses [format "%d clock pins over %.0f ps slew, worst %.1f ps" $over $slew_max $worst] }
}

result $misses
