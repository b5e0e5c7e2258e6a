read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# clock network cells by the names cts and the flow give them, and the clock gates by their master
set clock_patterns {clk_*_port_buffer clkbuf_* *_leaf_*_buffer clock_delay_* clock_split_* clkload*}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_*" $type] || [string match "ENDCAP*" $type]} { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro $name [$master getName] $corners"
    continue
  }
  set group [lindex [split $name /] 0]
  if {[string match "spare_*" [lindex [split $name /] end]]} {
    set group spare
  } elseif {[string match "ICG*" [$master getName]]} {
    set group clock
  } else {
    foreach pattern $clock_patterns {
      if {[string match $pattern $name]} { set group clock }
    }
  }
  if {$group eq $name} { set group top }
  puts $out "$group $corners"
}
close $out
