proc fail {message} {
  puts stderr "views: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

# number of lines of a written file that match a glob pattern
proc count_lines {path pattern} {
  if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match $pattern $line]} { incr count }
  }
  close $channel
  return $count
}

set odb_path [setting FDP_ODB]
set views [setting FDP_VIEWS]
set step [setting FDP_VIEWS_STEP]
set parasitics [setting FDP_PARASITICS]
set constraints [file normalize [file dirname [info script]]/../constraints]
if {$step ni {layout ss ff func shift shift_ss shift_ff}} { fail "unknown step '$step'" }
if {$parasitics ni {extracted placement}} { fail "unknown parasitics '$parasitics'" }
if {![file isfile $odb_path]} { fail "no database at $odb_path" }
if {![file isdirectory $views]} { fail "no output folder at $views" }

read_db $odb_path
set block [ord::get_db_block]
if {[$block getName] ne "fdp"} { fail "$odb_path holds [$block getName], not fdp" }
set ports [llength [$block getBTerms]]

# fill, decap and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}

if {$step eq "layout"} {
  # extraction rules and full routing
  if {$parasitics eq "extracted"} {
    set rules [setting FDP_RCX_RULES]
    if {![file isfile $rules]} { fail "no extraction rules at $rules" }
    set routed 0
    set open {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
      } else {
        incr routed
      }
    }
    if {!$routed} { fail "$odb_path has no routing" }
    if {[llength $open]} { fail "[llength $open] signal nets are not routed in $odb_path, such as [lrange $open 0 2]" }
  }

  set lef $views/fdp.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set lef_pins [count_lines $lef "  PIN *"]
  if {[count_lines $lef "MACRO fdp"] != 1 || $lef_pins != $ports || ![count_lines $lef "  OBS"]} {
    fail "$lef should hold macro fdp with $ports pins and obstructions, it has $lef_pins pins"
  }
  puts "views: $lef with $lef_pins pins"

  # fill, decap and tap cells have no signal pins and no Liberty, so integration has no use for them
  set netlist $views/fdp.v
  write_verilog -remove_cells $physical $netlist
  if {[count_lines $netlist "module fdp *"] != 1 || ![count_lines $netlist "endmodule"]} {
    fail "$netlist has no module fdp"
  }
  puts "views: $netlist without fill, decap and tap cells"

  if {$parasitics eq "placement"} {
    puts "views: trial on placement parasitics, no SPEF written"
    exit 0
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules

  set spef $views/fdp_ss.spef
  write_spef $spef
  set spef_nets [count_lines $spef {\*D_NET *}]
  if {$spef_nets < $routed} { fail "$spef holds $spef_nets nets, $routed are routed" }

  # asap7 has one rc set, so the fast corner gets the same extraction
  file copy -force $spef $views/fdp_ff.spef
  puts "views: $spef and fdp_ff.spef from one extraction, $spef_nets nets"
  exit 0
}

# corner liberty, the srams with one view for every corner
set kit [setting FLOW_HOME]/platforms/asap7
set libraries [setting FDP_LIBERTY]
source $kit/liberty_suppressions.tcl
foreach library $libraries {
  if {![file isfile $library]} { fail "no Liberty at $library" }
  read_liberty $library
}
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {$master ni $physical && ![llength [get_lib_cells -quiet */$master]]} { lappend missing $master }
}
if {[llength $missing]} { fail "[llength $missing] cells have no $step Liberty, such as [lrange $missing 0 2]" }
puts "views: $step corner of [file tail $odb_path] on [llength $libraries] Liberty files and $parasitics parasitics"

if {$parasitics eq "placement"} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
} else {
  set spef $views/fdp_[expr {$step in {ff shift_ff} ? "ff" : "ss"}].spef
  if {![file isfile $spef]} { fail "no SPEF at $spef" }
  read_spef $spef

  # a driver without a load has no wire to extract, so only loaded drivers must be annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![string match "Found * unannotated drivers*" $annotation]} { fail "no annotation report for $spef" }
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
  if {[llength $bare]} { fail "[llength $bare] loaded drivers have no parasitics in $spef, such as [lrange $bare 0 2]" }
}

# each mode's constraints as sta applies them at SS, so that the view needs no script of the project
if {$step in {func shift}} {
  unset -nocomplain ::env(FDP_SCAN_FREE)
  set ::clock_tree_built 1
  read_sdc $constraints/fdp_$step.sdc
  set_propagated_clock [all_clocks]
  set sdc $views/fdp_$step.sdc
  write_sdc -no_timestamp $sdc
  if {[count_lines $sdc "create_clock *"] != 2 || ![count_lines $sdc "set_input_delay *"] || ![count_lines $sdc "set_output_delay *"]} {
    fail "$sdc should hold both clocks and the port delays"
  }
  if {[count_lines $sdc "*source *"] || [count_lines $sdc "*::env*"]} { fail "$sdc still reads a script or the environment" }
  puts "views: $sdc written from constraints/fdp_$step.sdc"
  exit 0
}

# write_timing_model keeps set_driving_cell, which then adds the clock port's buffer to every arc of the model
proc set_driving_cell {args} {}

unset -nocomplain ::env(FDP_SCAN_FREE)
set ::clock_tree_built 1
if {$step in {ss ff}} {
  # functional mode, scan_en held at 0
  read_sdc $constraints/fdp_func.sdc
} else {
  # with scan_en held at 1 OpenSTA passes no rising edge through the clock gates, and the model would lose most
  # scan ports and every scan_en arc. scan_en is freed instead, so it is timed to every scan flop and clock gate.
  read_sdc $constraints/fdp_shift.sdc
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

set liberty $views/fdp_$step.lib
write_timing_model -library_name fdp_$step -cell_name fdp $liberty

# opensta writes the standard cells' area, without the closing semicolon; a hard macro's area is its outline
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.3f [expr {[$die dx] * [$die dy] / double($unit * $unit)}]]
set channel [open $liberty]
set text [read $channel]
close $channel
if {[regsub -line {^(\s*area : )[0-9.]+\s*;?\s*$} $text "\\1$outline;" text] != 1} { fail "$liberty has no cell area" }

# opensta writes the supplies as plain inputs; a hard macro's Liberty gives them as power pins
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { fail "$liberty has no nominal voltage" }
set supplies 0
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pg "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
  incr supplies [regsub "    pin\\(\"$supply\"\\) \\{\\n\[^\}\]*\\}\\n" $text $pg text]
}
if {$supplies != 2} { fail "$liberty should give VDD and VSS as plain pins, $supplies found" }
set map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
if {[regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$map" text] != 1} { fail "$liberty has no place for a voltage map" }
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

set liberty_pins [count_lines $liberty "*pin(*"]
set liberty_supplies [count_lines $liberty "*pg_pin(*"]
set setup [count_lines $liberty "*timing_type : setup_*"]
set hold [count_lines $liberty "*timing_type : hold_*"]
set launch [count_lines $liberty "*timing_type : *_edge;"]
if {![count_lines $liberty "*cell (\"fdp\")*"] || $liberty_pins != $ports || $liberty_supplies != 2 || !$setup || !$hold || !$launch} {
  fail "$liberty should hold cell fdp with $ports pins and setup, hold and clock-to-output arcs,\
    it has $liberty_pins pins and $setup, $hold and $launch arcs"
}
puts "views: $liberty with $liberty_pins pins, $setup setup, $hold hold and $launch clock-to-output arcs"
if {$step in {ss ff}} { exit 0 }

# scan ports of the shift model
set pin ""
set types {}
foreach line [split $text "\n"] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {timing_type : (setup|hold)_|timing_type : \w+_(edge);} $line -> check edge]} {
    dict lappend types $pin [expr {$check ne "" ? $check : $edge}]
  }
}
set scan_pins {}
set short {}
foreach {pattern needed} {scan_in* {setup hold} scan_en {setup hold} scan_out* edge} {
  foreach term [$block getBTerms] {
    set bit [$term getName]
    if {![string match $pattern $bit]} continue
    dict incr scan_pins [string trimright $pattern *]
    foreach type $needed {
      if {![dict exists $types $bit] || $type ni [dict get $types $bit]} { lappend short "$bit $type" }
    }
  }
}
if {[llength $short]} { fail "$liberty lacks [llength $short] scan arcs, such as [lrange $short 0 3]" }
puts "views: $liberty with setup and hold arcs on [dict get $scan_pins scan_in] scan_in pins and scan_en,\
  and clock-to-output arcs on [dict get $scan_pins scan_out] scan_out pins"
