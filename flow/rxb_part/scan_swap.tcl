source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $build/4_pdn.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
puts "swapped [swap_scan_flops $block $scan_enable] flops to scan flops"
global_connect

# every flop of the partition goes on a chain
set left [unscanned_flops $block]
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 19] {, }]"
}

write_db $build/5_scan.odb
