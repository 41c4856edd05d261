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

source [file dirname [info script]]/clock_tree.tcl
set clock_tree_buffer BUFx12f_ASAP7_75t_L
set clock_tree_step 100

# The nine gates, their enable registers and the test frame registers are
# the tree's sinks; the reset synchronizer and the core reset register stay
# at the pin.
set part_gates {}
for {set p 0} {$p < 8} {incr p} {
  set gate {}
  foreach iterm [[[[$block findInst u_part$p] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "u_part$p/clk is not driven by a clock gate"
  }
  lappend part_gates $gate
}
set top_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $part_gates} {
    lappend top_gates $inst
  }
}
if {[llength $top_gates] != 1} {
  error "[llength $top_gates] clock gates for the top's registers"
}
set top_gate [lindex $top_gates 0]
proc enable_register {gate} {
  set name [string map {u_gate.u_icg {enable_q$_DFF_P_}} [$gate getName]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no enable register $name"
  }
  return $inst
}
set control {}
set root_loads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_ctrl\.(phase|scan_sample|scan_enable|dead_frame)} $name]} {
    lappend control $inst
  } elseif {[regexp {^u_clock_ctrl\.(u_reset_sync|core_rst_n)} $name] && [[$inst getMaster] isSequential]} {
    lappend root_loads [$inst findITerm CLK]
  }
}
set port [$block findBTerm clk]
set known [dict create]
foreach inst [concat $part_gates $top_gate $control [lmap gate [concat $part_gates $top_gate] {enable_register $gate}]] {
  dict set known [$inst getName] 1
}
foreach iterm $root_loads {
  dict set known [[$iterm getInst] getName] 1
}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $known [[$iterm getInst] getName]]} {
    error "clk reaches [[$iterm getInst] getName], which the tree does not know"
  }
}

# The top's registers lie along the whole spine. Their gate and its enable
# register move to the middle of the partition row, at the trunk's height,
# so that the builder's tree from that gate reaches both ends alike; from
# the west end it was 13 buffers deep and 540 ps long.
set top_sinks [list $top_gate [enable_register $top_gate]]
lassign [$port getFirstPinLocation] found port_x port_y
set middle [expr {round([mean_x $part_gates])}]
foreach inst $top_sinks {
  $inst setLocation $middle $port_y
  $inst setPlacementStatus PLACED
  incr middle [[$inst getMaster] getWidth]
}
set leaves [build_clock_tree $port $part_gates [list control $control top $top_sinks] $root_loads]
foreach gate $part_gates {
  [$gate findITerm CLK] connect [dict get $leaves [$gate getName]]
  [[enable_register $gate] findITerm CLK] connect [dict get $leaves [$gate getName]]
}
foreach inst $control {
  [$inst findITerm CLK] connect [dict get $leaves control]
}
foreach inst $top_sinks {
  [$inst findITerm CLK] connect [dict get $leaves top]
}
detailed_placement

source $root/flow/common/clock_latency.tcl
set file [open $::env(RXB_PART_LATENCY)]
set part_latency [string trim [read $file]]
close $file
set ::clock_tree_built 1
read_sdc $root/constraints/teulon_rxb.func.sdc
estimate_parasitics -placement

# The branches differ only in the last wire to each gate and in where
# legalization put the repeaters. A chain of buffers after a gate that is
# more than half a buffer early brings its pin to the latest one.
set pin_arrival {}
for {set p 0} {$p < 8} {incr p} {
  lappend pin_arrival [get_property [get_pins u_part$p/clk] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}$pin_arrival]
foreach gate $part_gates p {0 1 2 3 4 5 6 7} {
  set count [expr {int(round(($latest - [lindex $pin_arrival $p]) / 27.0))}]
  delay_after $gate $count part$p
  puts [format "u_part%d/clk at %.1f ps, %d buffers after its gate" $p [lindex $pin_arrival $p] $count]
}
estimate_parasitics -placement
set pin_arrival {}
for {set p 0} {$p < 8} {incr p} {
  lappend pin_arrival [get_property [get_pins u_part$p/clk] arrival_max_rise]
}
puts [format "partition clock pins at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}$pin_arrival] [tcl::mathfunc::max {*}$pin_arrival]]

# The top's registers and the register port's clock mux behind the top's
# gate get a tree from the builder.
set top_net [[$top_gate findITerm GCLK] getNet]
clock_tree_synthesis -clk_nets [list [$top_net getName] reg_clk_mux] -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
read_sdc $root/constraints/teulon_rxb.func.sdc
estimate_parasitics -placement

# The top's registers are balanced to the partitions' registers by a chain
# of buffers after the top's gate, which makes up for the partition's tree
# behind its clock pin.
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

set target [block_arrival]
set arrival [gate_register_arrival $top_gate]
set count [expr {int(round(($target - $arrival) / 27.0))}]
delay_after $top_gate $count top
puts [format "%d buffers after %s, whose registers were at %.1f ps against the partitions' %.1f ps" $count [$top_gate getName] $arrival $target]
estimate_parasitics -placement
puts [format "partition registers %.1f ps, top registers %.1f ps" [block_arrival] [register_clock_arrival]]

# The core reset register sits at the pin and the scan enable register at a
# leaf of the tree, both hundreds of picoseconds ahead of the registers that
# their outputs reach. A chain of buffers at each of those outputs keeps hold
# there, in place of thousands of hold buffers at the loads.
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
