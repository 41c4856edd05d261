source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $build/4_pdn.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
puts "swapped [swap_scan_flops $block $scan_enable] flops to scan flops"

# Synthesis ties the test enable of its clock gates low. In shift every gate
# must pass the clock, so the test enable joins the scan enable, and a tie cell
# left without loads is removed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set ties {}
foreach gate $gates {
  set test_enable [$gate findITerm SE]
  set tie [$test_enable getNet]
  if {$tie ne "NULL" && $tie ni $ties} {
    lappend ties $tie
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
}
foreach tie $ties {
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}
puts "clock gates on the scan enable: [llength $gates]"
global_connect

# every flop of the partition goes on a chain
set left [unscanned_flops $block]
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 19] {, }]"
}

write_db $build/5_scan.odb
