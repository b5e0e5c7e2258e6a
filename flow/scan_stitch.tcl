set block [ord::get_db_block]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver $net]
    if {$driver eq ""} { return "" }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} { set iterm $candidate }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findNet $name] ne "NULL"} { set name "${base}_[incr suffix]" }
  return [odb::dbNet_create $block $name]
}

# a port buffer just inside the core, next to its pin
proc new_buffer {name port {cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a net left with only its tie cell goes, the tie too
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# flops are cut into equal columns by x, one a chain; each column runs down its west half and back up
# its east half, so that a chain starts and ends at the north edge, where its ports are.
proc columns {flops count} {
  set by_x [lsort -real -index 0 $flops]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $column $half end]]
    lappend chains [lmap flop [concat $down $up] { lindex $flop 2 }]
  }
  return $chains
}

# scan flops by clock domain
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
set domains {clk_ctrl {} clk_core {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', not from clk_core or clk_ctrl"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $inst]
}

# chain 0 holds the control domain, the others the core domain
set chains [concat [columns [dict get $domains clk_ctrl] 1] [columns [dict get $domains clk_core] [expr {$chain_count - 1}]]]
set enable [[$block findBTerm scan_en] getNet]
set enable_loads [$enable getITerms]
if {[llength $enable_loads] == 1 && [string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  set enable [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set members [lindex $chains $index]
  if {[llength $members] == 0} { error "scan chain $index has no flops" }

  # head: the port's input buffer, or a new one
  set in_port "scan_in\[$index\]"
  set in_net [[$block findBTerm $in_port] getNet]
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_in_$index"]
      [[[lindex $loads 0] getInst] findITerm Y] connect $previous
    }
  } elseif {[llength $loads] == 0} {
    set buffer [new_buffer "scan_in_buffer_$index" $in_port]
    [$buffer findITerm A] connect $in_net
    set previous [new_net "scan_in_$index"]
    [$buffer findITerm Y] connect $previous
  } else {
    error "$in_port already drives logic"
  }

  foreach inst $members {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # tail: the port's output buffer, or a new one, now driven by the last flop
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  set source [driver $out_net]
  if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set input [[$source getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    drop_tie $tie_net
  } else {
    $out_bterm disconnect
    drop_tie $out_net
    set buffer [new_buffer "scan_out_buffer_$index" "scan_out\[$index\]"]
    [$buffer findITerm A] connect $previous
    set out_net [new_net "scan_out_$index"]
    [$buffer findITerm Y] connect $out_net
    $out_bterm connect $out_net
  }

  set domain [expr {$index == 0 ? "clk_ctrl" : "clk_core"}]
  puts $report [format "chain %2d %s %5d flops" $index $domain [llength $members]]
  foreach inst $members { puts $report "  [$inst getName]" }
}
close $report
utl::info FLW 933 "stitched $chain_count scan chains, [llength [dict get $domains clk_ctrl]] control and [llength [dict get $domains clk_core]] core flops"

source [file join [file dirname [info script]] scan_enable_tree.tcl]
