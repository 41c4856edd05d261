source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $build/6_gplace.odb
set block [ord::get_db_block]

# the RTL ties scan_out low: drop those drivers
set scan_in_nets {}
set scan_out_nets {}
set scan_in_names {}
set scan_out_names {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set out [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend scan_out_nets $out
  lappend scan_in_nets [[$block findBTerm "scan_in\[$k\]"] getNet]
  lappend scan_in_names "scan_in\[$k\]"
  lappend scan_out_names "scan_out\[$k\]"
}

# Scan enable tree. repair_design strung its loads along a buffer chain,
# several nanoseconds long, which the views would carry to the top.
set port_net [[$block findBTerm scan_en] getNet]
set root {}
foreach iterm [$port_net getITerms] {
  set root [[[$iterm getInst] findITerm Y] getNet]
}
lassign [rebuild_fanout_tree $block $root BUFx4_ASAP7_75t_L 32 scan_en_tree] removed loads buffers
puts "scan enable: $removed buffers removed, $loads loads on $buffers tree buffers"

# chains by location, on the partition clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set orders [chain_order $block $flops $scan_chains 2.16]
set chains [stitch_chains $block $orders $scan_in_nets $scan_out_nets scan]
set lengths {}
foreach chain $chains {
  lappend lengths [expr {[llength $chain] - 1}]
}
puts "chains: [llength $chains], flops per chain: $lengths"
write_chain_list $build/scan_chains.json rxb_part $chains $scan_in_names $scan_out_names clk

# a stray flop would be left out of every chain
set left [unscanned_flops $block]
if {[llength $left]} {
  error "flops off the chains: [join [lrange $left 0 19] {, }]"
}

# New buffers and latches stand where they were put; the clock tree stage
# legalizes them once the hold-room blockages are gone.
global_connect

write_db $build/7_scan.odb
write_verilog $build/7_scan.v
