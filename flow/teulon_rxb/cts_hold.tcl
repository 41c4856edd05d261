source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/setup.tcl

# Repair after the tree, a stage of its own so that it can be rerun on the
# tree's database.
read_db $build/cts_tree.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/teulon_rxb.func.sdc
set_dont_use $dont_use

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
# Slew on the scan chains and the scan enable tree, which were built after
# placement, with the test pins free. Setup repair after the tree was tried
# here and had not finished after 45 minutes at eight threads, so setup is
# repaired at placement and, bounded, at global route.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $root/flow/common/cts_repair.tcl
