source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]

# the flow's stages each set the project's dont-use list, which loading a database does not; r15's
# hold repair, without it, put a 130 ps HB4xp67 hold cell on cand_tready and missed setup at SS
set_dont_use $::env(DONT_USE_CELLS)

# names as the final stage writes them, so that the SPEF and the netlist agree
source [file join [file dirname [info script]] final_report.tcl]

# the port budgets follow the routed tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FDP_SDC_FILE)
set_propagated_clock [all_clocks]

# every corner reads the extracted wires; one read serves only the first corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the pins and places of every net, to find the nets that the repair touches
proc fdp_net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName] {*}[[$pin getInst] getLocation] [[$pin getInst] getOrient]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}

remove_fillers
set before [fdp_net_shapes]
set before_masters [dict create]
foreach inst [$block getInsts] { dict set before_masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# slew and capacitance first, then setup and hold; 5 ps of hold margin, since the wires are extracted
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed [$inst getName] }
}
repair_design_helper

# repair_design leaves clock nets alone, and the tree stage sized their drivers on estimated wires,
# so a clock driver whose loads see more than 50 ps at SS on the extracted wires gets the next
# stronger buffer; r06's routed trunk had 63.7 ps at TT behind a BUFx8
set stronger {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst]; continue }
    set slew [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq "" || $worst <= 50.0} continue
  # a net that the strongest buffer already drives is left as it is. A second driver would add
  # wires that the repairs below cannot time: on r14 such copies clocked three scan paths 40 ps
  # later than the hold repair saw, which missed hold at FF by 1.7 ps.
  if {![dict exists $stronger [[$driver getMaster] getName]]} {
    puts [format "eco: clock driver %s %s, %.1f ps at its loads, left as it is" [$driver getName] [[$driver getMaster] getName] $worst]
    continue
  }
  puts [format "eco: clock driver %s %s, %.1f ps at its loads, made %s" [$driver getName] \
    [[$driver getMaster] getName] $worst [dict get $stronger [[$driver getMaster] getName]]]
  $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
}

# setup, then hold at both corners; r12's routed database had one endpoint 1.2 ps short of setup
# at SS, in the box unit, behind a 20 fF wire that the tree stage had estimated shorter
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
# the hold repair reads every port's min delay 6 ps tighter (see the SDC), since a top's flat timing
# reads a block's port paths 4 to 6 ps worse; r12 had +3.9 ps at FF on pix_tuser
set ::env(FDP_PORT_HOLD_MARGIN) 6
read_sdc $::env(FDP_SDC_FILE)
set_propagated_clock [all_clocks]
# a new hold cell's nets have no wires until the reroute (the repair falls back to wire load models),
# so setup keeps 10 ps against what the routed wires add
repair_timing -hold -setup_margin 10 -hold_margin 5 -verbose
unset ::env(FDP_PORT_HOLD_MARGIN)
read_sdc $::env(FDP_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min

# each clock port buffer stands inside its pin; the tree builder of r06 had moved the clk_core
# buffer 83 um inward, which left the port's weak driver on that wire with 83 ps of slew at TT
set core [$block getCoreArea]
set moved {}
foreach clock {clk_core clk_ctrl} {
  set buffer [$block findInst ${clock}_port_buffer]
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) <= [ord::microns_to_dbu 5.0]} continue
  $buffer setLocation $x $y
  lappend moved [$buffer getName]
  puts "eco: $clock port buffer moved inside its pin"
}

# only new, resized and moved cells may move, so that the wires of every other net stay valid
set locked 0
foreach name $placed {
  set inst [$block findInst $name]
  if {$name in $moved} continue
  if {$inst eq "NULL" || [dict exists $before_masters $name] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  incr locked
}
detailed_placement
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
puts "eco: $locked cells held in place"

# every signal net loses its wires and is routed again on its guides. An incremental reroute,
# which kept the wires of unchanged nets, reported some 850,000 violations on those wires in its
# first pass on r04 and r06, and the router's own check flags kept wires in a clean database too
set changed 0
dict for {name pins} [fdp_net_shapes] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { incr changed }
}
puts "eco: $changed nets with new, moved or resized pins"
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of $destroyed nets removed"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/eco_preroute.odb

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: the reroute left $violations violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
