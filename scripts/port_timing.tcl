proc verdict {ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] port_timing $detail]
  exit [expr {$ok ? 0 : 1}]
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set odb_path [setting FDP_ODB ""]
set spef_path [setting FDP_SPEF ""]
set corner [setting FDP_CORNER FF]
set mode [setting FDP_MODE func]
if {$corner ni {FF SS}} { verdict 0 "FDP_CORNER is '$corner', not FF or SS" }
if {$mode ni {func shift}} { verdict 0 "FDP_MODE is '$mode', not func or shift" }
if {![file isfile $odb_path]} { verdict 0 "no database at '$odb_path' (set FDP_ODB)" }
if {![file isfile $spef_path]} { verdict 0 "no SPEF at '$spef_path' (set FDP_SPEF)" }
set sdc [file normalize [file dirname [info script]]/../constraints/fdp_$mode.sdc]
if {![file isfile $sdc]} { verdict 0 "no SDC at $sdc" }
if {[catch {read_db $odb_path} error]} { verdict 0 "cannot read $odb_path: $error" }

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
  if {![file isfile $library]} { verdict 0 "no Liberty at $library" }
  read_liberty $library
}

# parasitics
if {[catch {read_spef $spef_path} error]} { verdict 0 "cannot read $spef_path: $error" }

# a driver without a load has no wire to extract, so only loaded drivers must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![string match "Found * unannotated drivers*" $annotation]} { verdict 0 "no annotation report for $spef_path" }
set bare {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set port [get_ports -quiet $name]
  set driver [expr {[llength $port] ? [sta::get_port_pin $port] : [get_pins $name]}]
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend bare $name
      break
    }
  }
  $pins finish
}
if {[llength $bare]} { verdict 0 "[llength $bare] loaded drivers have no parasitics in $spef_path, such as [lrange $bare 0 2]" }

# constraints of the mode, timed as sign-off times them
unset -nocomplain ::env(FDP_SCAN_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} { verdict 0 "cannot read $sdc: $error" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the worst path of each side between a port group and the registers, feedthroughs left out.
# Output paths are asked for from the register clock pins, because with one path an endpoint a
# feedthrough (such as rst_core_n to cand_tvalid in shift mode) would hide the register path.
set launch_pins [all_registers -clock_pins]

proc worst_paths {side kind ports count} {
  set range [expr {$kind eq "input" ? [list -from $ports] : [list -from $::launch_pins -to $ports]}]
  set found {}
  foreach end [find_timing_paths {*}$range -path_delay $side -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[$start is_top_level_port] && [$finish is_top_level_port]} continue
    lappend found [list [get_property $end slack] [get_full_name $start] [get_full_name $finish]]
  }
  lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

set groups {pix pix_* cand cand_* csr csr_* scan scan_* reset rst_*}
set missing {}
set rows {}
set all_inputs {}
set all_outputs {}
foreach {group pattern} $groups {
  foreach kind {input output} {
    set ports [get_ports -quiet -filter "direction == $kind" $pattern]
    if {![llength $ports]} continue
    lappend all_${kind}s {*}$ports
    set hold [lindex [worst_paths min $kind $ports 1] 0]
    set setup [lindex [worst_paths max $kind $ports 1] 0]
    if {![llength $hold] || ![llength $setup]} {
      lappend missing "$group $kind"
      continue
    }
    lappend rows [list $group $kind [llength $ports] {*}$hold [lindex $setup 0]]
  }
}

puts "Port paths of [file tail $odb_path] at $corner in $mode mode, [file tail $spef_path], propagated clocks, slack in ps"
puts [format "%-6s %-7s %6s %9s %9s  %s" group kind ports hold setup "worst hold path"]
foreach row $rows {
  lassign $row group kind count hold start finish setup
  puts [format "%-6s %-7s %6d %9.1f %9.1f  %s -> %s" $group $kind $count $hold $setup $start $finish]
}
if {[llength $missing]} { verdict 0 "no timed path for [join $missing {, }] ports" }

foreach kind {input output} title {"input ports to registers" "registers to output ports"} {
  set worst [worst_paths min $kind [set all_${kind}s] 5]
  puts "\nWorst hold endpoints, $title"
  foreach path $worst {
    lassign $path slack start finish
    puts [format "%9.1f  %s -> %s" $slack $start $finish]
  }
  lassign [lindex $worst 0] worst_slack($kind) start finish
  puts "\nWorst hold path, $title"
  report_checks -path_delay min -from [expr {$kind eq "input" ? [get_ports $start] : [get_pins $start]}] \
    -to [expr {$kind eq "input" ? [get_pins $finish] : [get_ports $finish]}] -fields {slew cap} -digits 1
}

verdict 1 [format "worst port-path hold %.1f ps from inputs and %.1f ps to outputs at %s in %s mode on %s" \
  $worst_slack(input) $worst_slack(output) $corner $mode [file tail $odb_path]]
