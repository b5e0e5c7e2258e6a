
# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FDP_SDC_FILE)
set_propagated_clock [all_clocks]

# the tree builder moves each port buffer to the root of its trunk, which left the port's own weak
# driver on an 83 um wire in r06; the buffer goes back inside the pin and drives that wire itself
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock {clk_core clk_ctrl} {
  set buffer [$block findInst ${clock}_port_buffer]
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
}

# The tree builder leaves each last trunk buffer at its branch point, which on r14 stood up to 45 um
# from its farthest sink-cluster buffer. Routed, clkbuf_5_18_0's net reached 72 ps of slew at SS
# against 50 ps estimated. Each such buffer moves to the centre of its loads' bounding box.
set centred 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [lmap pin [[$output getNet] getITerms] { expr {[$pin getIoType] eq "INPUT" ? $pin : [continue]} }]
  if {![llength [lsearch -all -regexp [lmap pin $loads { [$pin getInst] getName }] {^clkbuf_leaf_}]]} continue
  set xs [lmap pin $loads { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $loads { lindex [$pin getAvgXY] 2 }]
  set master [$inst getMaster]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
  $inst setLocation $x $y
  incr centred
}
puts "$centred last trunk buffers moved to the centre of their loads"
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# the gate copies load their enable nets, which placement repair sized for one gate
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
