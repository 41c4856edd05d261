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

source $root/flow/common/clock_latency.tcl
set file [open $::env(RXB_PART_LATENCY)]
set part_latency [string trim [read $file]]
close $file
set ::clock_tree_built 1
read_sdc $root/constraints/teulon_rxb.func.sdc
estimate_parasitics -placement

# a chain of buffers between a clock gate and its clock net
proc delay_ahead {gate count name} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [[$gate findITerm CLK] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer clkbuf_${name}_delay$index]
    set net [odb::dbNet_create $block clknet_${name}_delay$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    set input $net
  }
  if {$count > 0} {
    [$gate findITerm CLK] connect $input
  }
}

# The builder leaves the partitions' clock pins far apart (744 to 1,085 ps
# at SS on the first tree of the 48 um spine), since it reaches the gates
# from the middle of the spine. Each partition's gate gets a chain ahead of
# it that brings its pin to the latest one, at about 27 ps a buffer.
set pin_arrival {}
for {set p 0} {$p < 8} {incr p} {
  lappend pin_arrival [get_property [get_pins u_part$p/clk] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}$pin_arrival]
for {set p 0} {$p < 8} {incr p} {
  set pin [[$block findInst u_part$p] findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set count [expr {int(round(($latest - [lindex $pin_arrival $p]) / 27.0))}]
  delay_ahead $gate $count part$p
  puts [format "u_part%d/clk at %.1f ps, %d buffers ahead of its gate" $p [lindex $pin_arrival $p] $count]
}
estimate_parasitics -placement

# The top's registers are balanced to the partitions' registers by a chain
# of buffers ahead of each of the top's own clock gates (placement can clone
# the gate), which makes up for the partition's tree behind its clock pin.
proc block_arrival {} {
  set sum 0.0
  for {set p 0} {$p < 8} {incr p} {
    set sum [expr {$sum + [get_property [get_pins u_part$p/clk] arrival_max_rise]}]
  }
  return [expr {$sum / 8 + $::part_latency}]
}

# mean clock arrival at the registers behind a gate, through the tree's buffers
proc gate_register_arrival {gate} {
  set arrival [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrival [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  set sum 0.0
  set count 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $arrival $name]} {
        set sum [expr {$sum + [dict get $arrival $name]}]
        incr count
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {$count == 0} {
    error "no register behind [$gate getName]"
  }
  return [expr {$sum / $count}]
}

set top_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set feeds_partition 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set feeds_partition 1
    }
  }
  if {!$feeds_partition} {
    lappend top_gates $inst
  }
}
set target [block_arrival]
set index 0
foreach gate $top_gates {
  set arrival [gate_register_arrival $gate]
  set count [expr {int(round(($target - $arrival) / 27.0))}]
  delay_ahead $gate $count top$index
  puts [format "%d buffers ahead of %s, whose registers were at %.1f ps against the partitions' %.1f ps" $count [$gate getName] $arrival $target]
  incr index
}
estimate_parasitics -placement
puts [format "partition registers %.1f ps, top registers %.1f ps" [block_arrival] [register_clock_arrival]]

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

# Slew on the scan chains and the scan enable tree, which were built after
# placement, with the test pins free. Setup repair after the tree was tried
# here and had not finished after 45 minutes at eight threads, so setup is
# repaired at placement only.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $root/flow/common/cts_repair.tcl
