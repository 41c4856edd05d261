# The top's detailed route, with a bounded number of passes. Two runs of the
# common script's 40 passes on the global route of the RTL of commit 9f1458b
# came down to 2,474 violations after four passes, 1,041 after nine and 702
# after thirteen, about 100 fewer a pass, and neither ended; the second was
# stopped after three hours without a database (runs/teulon_rxb_routability.rst).
# Passes after the eighth took five to twelve minutes each and gained about
# 5% a pass, so the top stops after eight and writes its database with the
# violations left, which the sign-off run then counts. The antenna round gets
# four passes of its own.
source $::env(RXB_LEVEL_FLOW)/settings.tcl
source [file dirname [info script]]/../common/setup.tcl

read_db $build/[dict get $stages grt].odb
set reports $build/reports
file mkdir $reports

set passes 8
set antenna_passes 4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/[dict get $stages route]_drc.rpt \
  -droute_end_iter $passes -verbose 1

if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $reports/[dict get $stages route]_drc.rpt \
    -droute_end_iter $antenna_passes -verbose 1
  check_antennas
}

write_db $build/[dict get $stages route].odb
