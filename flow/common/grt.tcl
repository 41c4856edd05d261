source $::env(RXB_LEVEL_FLOW)/settings.tcl
source [file dirname [info script]]/setup.tcl

read_db $build/[dict get $stages cts].odb
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_dont_use $dont_use
source $platform/setRC.tcl

# a level's own changes to the database before routing
if {[info exists grt_prelude]} {
  source $grt_prelude
}

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]
global_route -verbose -allow_congestion -congestion_iterations $iterations -congestion_report_file $reports/[dict get $stages grt]_congestion.rpt

# a level's own changes on the global routes
if {[info exists grt_postlude]} {
  source $grt_postlude
}

# Slew and capacitance on the routed wires. The kit's LEF has no antenna
# rules, so no diodes are placed. A level may leave this repair to the tree
# stage's, where its global route is congested (see its settings).
if {![info exists grt_repair_design] || $grt_repair_design} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  # test pins free, so that the scan enable tree is repaired too
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # A level may ask for a bounded setup repair on the routed wires, then hold
  # again on what that repair changed.
  if {[info exists grt_timing_repair]} {
    repair_timing -setup {*}[dict get $grt_timing_repair setup]
    if {[catch {repair_timing -hold {*}[dict get $grt_timing_repair hold]} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "hold repair stopped at its buffer bound: $message"
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/[dict get $stages grt]_congestion_final.rpt
}
check_placement -verbose
global_connect

write_db $build/[dict get $stages grt].odb

estimate_parasitics -global_routing
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/[dict get $stages grt]_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/[dict get $stages grt]_hold.rpt
