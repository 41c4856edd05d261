source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/setup.tcl

read_db $build/scan.odb
set block [ord::get_db_block]
set ::clock_tree_built 0
read_sdc $root/constraints/teulon_rxb.func.sdc
set_dont_use $dont_use

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The builder would balance the registers against the partitions' clock
# arcs with 18,000 delay buffers, so their insertion delay is left out and
# the top's registers are balanced to the partitions afterwards.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# The top's registers are balanced to the partitions' registers by a chain
# of buffers ahead of the top's own clock gate, which makes up for the
# partition's tree behind its clock pin.
source $root/flow/common/clock_latency.tcl
set file [open $::env(RXB_PART_LATENCY)]
set part_latency [string trim [read $file]]
close $file
set ::clock_tree_built 1
read_sdc $root/constraints/teulon_rxb.func.sdc
estimate_parasitics -placement

proc block_arrival {} {
  set sum 0.0
  for {set p 0} {$p < 8} {incr p} {
    set sum [expr {$sum + [get_property [get_pins u_part$p/clk] arrival_max_rise]}]
  }
  return [expr {$sum / 8 + $::part_latency}]
}
set late [expr {[block_arrival] - [register_clock_arrival]}]
puts [format "partition registers %.1f ps, top registers %.1f ps" [block_arrival] [register_clock_arrival]]

foreach inst [$block getInsts] {
  if {[string match u_alloc.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} break
}
set net [[$inst findITerm CLK] getNet]
while 1 {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match ICG* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set gate $driver
set chain_length [expr {int(round($late / 27.0))}]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set input [[$gate findITerm CLK] getNet]
for {set index 0} {$index < $chain_length} {incr index} {
  set inst [odb::dbInst_create $block $buffer clkbuf_top_delay$index]
  set net [odb::dbNet_create $block clknet_top_delay$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$gate getLocation]
  $inst setPlacementStatus PLACED
  set input $net
}
if {$chain_length > 0} {
  [$gate findITerm CLK] connect $input
}
estimate_parasitics -placement
puts [format "%d buffers ahead of %s: partition registers %.1f ps, top registers %.1f ps" \
  $chain_length [$gate getName] [block_arrival] [register_clock_arrival]]

# The clock controller's flops sit at the root, about half a nanosecond
# ahead of the registers that their scan enable and reset reach. A chain of
# buffers at each of those outputs keeps hold there, in place of thousands
# of hold buffers at the loads.
set reference [register_clock_arrival]
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl\.(scan_enable|core_rst_n)} [$inst getName]]} continue
  set clock_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set count [expr {int(($reference - $clock_arrival - 100.0) / 27.0)}]
  set output [$inst findITerm QN]
  set loads [[$output getNet] getITerms]
  set net [$output getNet]
  $output disconnect
  set input [odb::dbNet_create $block [$net getName]_early]
  $output connect $input
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [string map {. _} [$inst getName]]_delay$index]
    set next [expr {$index == $count - 1 ? $net : [odb::dbNet_create $block [$net getName]_delay$index]}]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $next
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set input $next
  }
  if {$count <= 0} {
    $output disconnect
    $output connect $net
  }
  puts "[$inst getName]: $count buffers after the output"
}
estimate_parasitics -placement

write_db $build/cts_tree.odb

# Setup on the built tree, ahead of the hold passes. The scan chains and
# the scan enable tree are repaired for slew first, since they were built
# after placement and their slews would count into every setup path.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 10 -max_buffer_percent 20 -skip_gate_cloning
detailed_placement

source $root/flow/common/cts_repair.tcl
