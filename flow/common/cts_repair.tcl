source $root/flow/common/clock_latency.tcl

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
estimate_parasitics -placement
detailed_placement

set reports $build/reports
set stage [dict get $stages cts]
file mkdir $reports
report_clock_skew -setup -corner slow -digits 1 > $reports/${stage}_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/${stage}_skew.rpt
puts "before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Slew, capacitance and long wires of the nets built after placement (scan
# enable tree, chains, delay chains), before hold is judged on them. The
# margins allow for routed wires: the partition of commit 6d7b208, repaired
# without them, had 243 pins over the 200 ps limit after routing (worst
# 235.6 ps).
# The test pins are free for this repair, or the case analysis on scan_en
# hides the scan enable tree from it: the routed partition of commit 260f66c
# had 31 pins of that tree over the slew limit.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# A level whose register paths meet timing at placement repairs setup here,
# in functional mode, before hold buffers take the room (cts_setup_repair:
# the arguments of repair_timing -setup).
if {[info exists cts_setup_repair]} {
  report_wns -digits 1
  repair_timing -setup {*}$cts_setup_repair
  puts "after setup repair"
  report_wns -digits 1
  report_tns -digits 1
}

# Hold is repaired twice. First with the test pins free and 10 ps of
# margin, so that the shift paths get their buffers too. Then in functional
# mode with 20 ps, the scan links between flops left out: at 10 ps the routed
# partition of commit 6d7b208 missed hold by 9.5 ps on three scan_in paths,
# and flat timing reads hold inside a block a few picoseconds worse than the
# block alone. With the links in, that pass put about 19,500 buffers on the
# partition, nearly one on every link.
unset_case_analysis [get_ports {test_mode scan_en}]
# A level may bound the buffers of the two hold passes (hold_buffer_percent,
# one figure for each), where repair stops converging.
set hold_buffers [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : {60 60}}]
# Reaching the bound ends repair with an error (RSZ-0060), which stops this
# pass only; any other error stops the stage.
proc bounded_hold_repair {args} {
  if {[catch {repair_timing -hold {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at its buffer bound: $message"
  }
}
bounded_hold_repair -hold_margin 10 -max_buffer_percent [lindex $hold_buffers 0] -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# the scan inputs of the chains' first flops, found from the scan_in ports
# through buffers
proc chain_heads {block} {
  set heads {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict set heads [string map {\\ ""} "[$inst getName]/SI"] 1
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $heads
}
set chain_heads [chain_heads [ord::get_db_block]]
set scan_links {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input && lib_pin_name == SI"] {
  if {![dict exists $chain_heads [string map {\\ ""} [get_full_name $pin]]]} {
    lappend scan_links $pin
  }
}
puts "second hold pass: [llength $scan_links] scan links left out, [dict size $chain_heads] chain heads kept"
if {[llength $scan_links]} {
  set_false_path -hold -to $scan_links
}
bounded_hold_repair -hold_margin 20 -max_buffer_percent [lindex $hold_buffers 1] -verbose
if {[llength $scan_links]} {
  unset_path_exceptions -hold -to $scan_links
}

detailed_placement
check_placement -verbose
global_connect
write_db $build/$stage.odb

puts "after repair"
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set latency [open $build/${stage}_latency.txt w]
puts $latency [format %.1f [register_clock_arrival]]
close $latency
