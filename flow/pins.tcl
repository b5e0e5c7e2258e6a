set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]

proc bits {name} {
  set width 0
  while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} { incr width }
  if {$width == 0} { return [list $name] }
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

proc spread {names low high} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set pairs {}
  set i 0
  foreach name $names {
    lappend pairs [list $name [expr {$low + $i * $step}]]
    incr i
  }
  return $pairs
}

# pins of all groups on one side are sorted by their wanted position and then pushed apart to the
# minimum gap, so every group keeps its bit order; positions snap to the pin layer's track grid.
proc place_side {side pairs} {
  global die_width die_height
  set gap 0.48
  set pitch 0.048
  set offset 0.012
  set last -1e9
  foreach pair [lsort -real -index 1 $pairs] {
    lassign $pair name position
    set position [expr {max($position, $last + $gap)}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set last $position
    switch $side {
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.288} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.288 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.288 0.024} -force_to_die_boundary }
    }
  }
}

# pixel stream, west
set pixel [concat pix_tvalid pix_tready pix_tuser pix_tlast [bits pix_tdata]]
place_side west [spread $pixel [expr {0.08 * $::die_height}] [expr {0.58 * $::die_height}]]

# candidate stream, east, below the feature and nms srams
set candidate [concat cand_tvalid cand_tready cand_tlast [bits cand_tdata]]
place_side east [spread $candidate [expr {0.03 * $::die_height}] [expr {0.30 * $::die_height}]]

# host port above the register bank, clocks and resets mid north
set host {}
foreach name {csr_awvalid csr_awready csr_awaddr csr_wvalid csr_wready csr_wdata csr_wstrb csr_bvalid csr_bready
              csr_bresp csr_arvalid csr_arready csr_araddr csr_rvalid csr_rready csr_rdata csr_rresp csr_irq} {
  lappend host {*}[bits $name]
}
set north [spread $host [expr {0.03 * $::die_width}] [expr {0.40 * $::die_width}]]
lappend north {*}[spread {clk_ctrl rst_ctrl_n scan_mode scan_en rst_core_n clk_core} [expr {0.44 * $::die_width}] [expr {0.52 * $::die_width}]]

# scan pairs above their chains, chain 0 over the register bank
set chains [llength [bits scan_in]]
for {set i 0} {$i < $chains} {incr i} {
  set center [expr {($i + 0.5) / $chains * $::die_width}]
  lappend north [list "scan_in\[$i\]" [expr {$center - 0.5}]] [list "scan_out\[$i\]" [expr {$center + 0.5}]]
}
place_side north $north

# every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}
