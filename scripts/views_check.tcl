set failures 0

proc verdict {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# the script ends in {ok detail}; a check fails on any warning or error of the tools, and when it cannot run
proc check {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $output "\n"] {\[(WARNING|ERROR|CRITICAL)|^(Warning|Error)}]
  if {$failed} {
    verdict $name 0 "cannot be checked: [lindex [concat $problems [list [lindex [split $result "\n"] 0]]] 0]"
  } elseif {[llength $problems]} {
    verdict $name 0 "[llength $problems] warnings or errors, the first: [lindex $problems 0]"
  } else {
    verdict $name {*}$result
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
  return $::env($name)
}

# bit ports of module fdp, from its declarations
proc netlist_ports {path} {
  set channel [open $path]
  set ports {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      set inside [expr {$module eq "fdp"}]
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $channel
  if {![dict size $ports]} { error "$path declares no ports of module fdp" }
  return $ports
}

# pins against the netlist's ports
proc ports_verdict {found declared what} {
  set missing [lmap name [dict keys $declared] { if {[dict exists $found $name]} continue; set name }]
  set extra [lmap name [dict keys $found] { if {[dict exists $declared $name]} continue; set name }]
  set turned [lmap name [dict keys $found] {
    if {![dict exists $declared $name] || [dict get $found $name] eq [dict get $declared $name]} continue
    set name
  }]
  set differences {}
  foreach {kind names} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $names]} { lappend differences "$kind [llength $names]: [join [lrange $names 0 4] { }]" }
  }
  if {![llength $differences]} { return [list 1 "[dict size $found] $what equal the ports declared in fdp.v"] }
  return [list 0 "[dict size $found] $what against [dict size $declared] ports in fdp.v, [join $differences {, }]"]
}

set views [setting FDP_VIEWS]
set step [setting FDP_VIEWS_CHECK]
set kit [setting FLOW_HOME]/platforms/asap7
lassign [setting FDP_DIE] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$step ni {lef ss ff shift_ss shift_ff netlist}} { error "unknown step '$step'" }

if {$step eq "lef"} {
  check files {
    set names [setting FDP_VIEWS_FILES]
    set missing [lmap name $names { if {[file isfile $views/$name] && [file size $views/$name]} continue; set name }]
    list [expr {![llength $missing]}] [expr {[llength $missing] ? "missing or empty in $views: $missing" \
      : "[llength $names] files in $views, of which fdp_func.sdc and fdp_shift.sdc are not read back"}]
  }

  # abstract
  check lef_read {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $views/fdp.lef
    set macros [concat {*}[lmap library [[ord::get_db] getLibs] { lmap master [$library getMasters] { $master getName } }]]
    list 1 "fdp.lef on the kit's technology LEF, macros: $macros"
  }

  check lef_macro {
    set macro [[ord::get_db] findMaster fdp]
    list [expr {$macro ne "NULL"}] [expr {$macro ne "NULL" ? "fdp, class [$macro getType]" : "no macro fdp"}]
  }

  check lef_size {
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$macro getWidth]) / $unit}]
    set height [expr {double([$macro getHeight]) / $unit}]
    list [expr {[$macro getWidth] == round($die_width * $unit) && [$macro getHeight] == round($die_height * $unit)}] \
      [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  }

  check lef_pins {
    set pins {}
    foreach term [$macro getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { dict set pins [$term getName] [string tolower [$term getIoType]] }
    }
    ports_verdict $pins [netlist_ports $views/fdp.v] "signal pins"
  }

  check lef_supply {
    set ok 1
    set found {}
    foreach {name use} {VDD POWER VSS GROUND} {
      set term [$macro findMTerm $name]
      if {$term eq "NULL"} {
        set ok 0
        lappend found "no $name"
        continue
      }
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] { lappend layers [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] }
      }
      if {[$term getSigType] ne $use || [lsort -unique $layers] ne "M9"} { set ok 0 }
      lappend found "$name [string tolower [$term getSigType]] [llength $layers] shapes on [join [lsort -unique $layers] {, }]"
    }
    list $ok [join $found "; "]
  }
}

# timing models
if {$step in {ss ff shift_ss shift_ff}} {
  set liberty $views/fdp_$step.lib

  check ${step}_read {
    read_liberty $liberty
    list 1 "[file tail $liberty], cells: [lmap cell [get_lib_cells -quiet */*] { get_full_name $cell }]"
  }

  check ${step}_cell {
    set cell [get_lib_cells -quiet */fdp]
    list [expr {[llength $cell] == 1 && [get_full_name $cell] eq "fdp_$step/fdp"}] \
      [expr {[llength $cell] ? "[get_full_name $cell], library fdp_$step expected" : "no cell fdp"}]
  }

  # opensta holds the area in single precision, a few thousandths of a um2 off at this size
  check ${step}_area {
    set area [get_property $cell area]
    set outline [expr {$die_width * $die_height}]
    list [expr {abs($area - $outline) < 0.01}] [format "%.3f um2, outline %.3f um2" $area $outline]
  }

  check ${step}_pins {
    set pins {}
    set supply {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        lappend supply [$port name]
        continue
      }
      set bits [list $port]
      if {[$port has_members]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} { lappend bits [$members next] }
        $members finish
      }
      foreach bit $bits { dict set pins [$bit name] [sta::liberty_port_direction $bit] }
    }
    $ports finish
    lassign [ports_verdict $pins [netlist_ports $views/fdp.v] "signal pins"] ok detail
    list $ok "$detail; supply pins: [expr {[llength $supply] ? $supply : "none"}]"
  }

  check ${step}_clocks {
    set clocks [lsort [lmap pin [get_lib_pins -quiet */fdp/*] { if {![get_property $pin is_clock]} continue; $pin name }]]
    list [expr {$clocks eq {clk_core clk_ctrl}}] "clock pins: [expr {[llength $clocks] ? $clocks : "none"}]"
  }

  check ${step}_arcs {
    set roles {}
    foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
    set counts [join [lmap {role count} $roles { format "%d %s" $count $role }] ", "]
    list [expr {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"]}] \
      "[llength [$cell timing_arc_sets]] arc sets from opensta: $counts"
  }
}

# scan ports in the shift mode, pins with each kind of arc
if {$step in {shift_ss shift_ff}} {
  check ${step}_scan {
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {$role eq "Reg Clk to Q"} { set role output }
      dict set roles [[$arcs to] name] $role 1
    }
    set ok 1
    set counts {}
    foreach {pattern needed} {scan_in* {setup hold} scan_en {setup hold} scan_mode {} scan_out* output} {
      set bits [lmap name [dict keys [netlist_ports $views/fdp.v]] { if {![string match $pattern $name]} continue; set name }]
      foreach role {setup hold output} {
        set found [llength [lmap bit $bits { if {![dict exists $roles $bit $role]} continue; set bit }]]
        if {$role in $needed && $found != [llength $bits]} { set ok 0 }
        if {$found || $role in $needed} { lappend counts "$found of [llength $bits] [string trimright $pattern *] with $role" }
      }
    }
    list $ok [join $counts ", "]
  }
}

# a fast model written in a session that also held the slow corner carries the slow delays
proc mean_delay {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set values {}
  foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^;]*)\)} $text] {
    lappend values {*}[regexp -all -inline {[-+0-9.eE]+} $table]
  }
  if {![llength $values]} { error "[file tail $path] has no cell_rise or cell_fall table" }
  return [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
}

if {$step in {ff shift_ff}} {
  check ${step}_faster {
    lassign [mean_delay $views/fdp_$step.lib] fast count
    lassign [mean_delay $views/fdp_[string map {ff ss} $step].lib] slow
    list [expr {$fast < 0.9 * $slow}] [format "mean output delay %.1f ps at FF, %.1f ps at SS, over %d values" $fast $slow $count]
  }
}

# netlist and parasitics
if {$step eq "netlist"} {
  check netlist_read {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach lef [setting FDP_LEF] { read_lef $lef }
    source $kit/liberty_suppressions.tcl
    foreach library [setting FDP_LIBERTY] { read_liberty $library }
    read_verilog $views/fdp.v
    link_design fdp
    list 1 "fdp.v linked as [[ord::get_db_block] getName] on the flow's slow Liberty and LEF files"
  }

  check netlist_ports {
    set linked {}
    foreach port [get_ports *] { dict set linked [get_full_name $port] [get_property $port direction] }
    ports_verdict $linked [netlist_ports $views/fdp.v] "linked ports"
  }

  check netlist_cells {
    set instances [[ord::get_db_block] getInsts]
    set macros [llength [lmap instance $instances { if {![[$instance getMaster] isBlock]} continue; set instance }]]
    set masters [lsort -unique [lmap instance $instances { [$instance getMaster] getName }]]
    set bare [lmap master $masters { if {[llength [get_lib_cells -quiet */$master]]} continue; set master }]
    list [expr {[llength $instances] && ![llength $bare]}] "[llength $instances] instances, $macros of them\
      macros, of [llength $masters] cells[expr {[llength $bare] ? ", without Liberty: [lrange $bare 0 4]" : ""}]"
  }

  foreach corner {ss ff} {
    check ${corner}_spef {
      set spef $views/fdp_$corner.spef
      set channel [open $spef]
      set design ""
      while {$design eq "" && [gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
      }
      close $channel
      read_spef -name $corner $spef
      set top [[ord::get_db_block] getName]
      list [expr {$design eq $top}] "design '$design' in its header, netlist $top, every name found in the netlist"
    }
  }
}

exit [expr {$failures > 0}]
