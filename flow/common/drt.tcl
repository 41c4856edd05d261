source $::env(RXB_LEVEL_FLOW)/settings.tcl
source [file dirname [info script]]/setup.tcl

read_db $build/[dict get $stages grt].odb
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/[dict get $stages route]_drc.rpt \
  -droute_end_iter 40 -verbose 1

# one round of antenna repair on the detailed routes
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $reports/[dict get $stages route]_drc.rpt \
    -droute_end_iter 40 -verbose 1
  check_antennas
}

write_db $build/[dict get $stages route].odb
