set results $::env(RESULTS)

# slow corner views, the srams typical only
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*.lib*] { if {![string match *SRAM* $lib]} { read_liberty $lib } }
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} { read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$ram.lib }
read_db $results/3_place.odb

# functional mode, scan_en held at 0
read_sdc constraints/fdp_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

# failing endpoints by top-level unit
set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0]
set units [dict create]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint /] 0]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} { dict set units $unit [list 0 0] }
  lassign [dict get $units $unit] endpoints worst
  dict set units $unit [list [expr {$endpoints + 1}] [expr {min($worst, $slack)}]]
}
dict for {unit figures} $units { puts "UNIT $unit endpoints [lindex $figures 0] worst [lindex $figures 1]" }
