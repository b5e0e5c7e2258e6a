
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
