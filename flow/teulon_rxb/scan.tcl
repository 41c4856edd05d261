set root [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RXB_BUILD)
source $root/flow/common/scan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(RXB_PART_LEF)
read_db $build/place.odb
set block [ord::get_db_block]

# The clock-control flops stay off the chains, as do the reset
# synchronizers, whose asynchronous reset no scan flop has.
set scan_enable [[[$block findInst u_part0] findITerm scan_en] getNet]
puts "swapped [swap_scan_flops $block $scan_enable u_clock_ctrl*] flops to scan flops"
set left {}
foreach name [unscanned_flops $block u_clock_ctrl*] {
  if {![string match *DFFASR* $name]} {
    lappend left $name
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 19] {, }]"
}

# The spine registers were fixed for global placement at their old width.
# The scan flops are wider, so they are released to legalization.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# The top's segment follows partition 1 on every chain. The RTL joins
# partition 1's scan_out to the die port, so the port gets a net of its own.
set scan_in_nets {}
set scan_out_nets {}
set names {}
for {set k 0} {$k < 8} {incr k} {
  set from [[[$block findInst u_part1] findITerm "scan_out\[$k\]"] getNet]
  set port [$block findBTerm "scan_out\[$k\]"]
  set to [$port getNet]
  while {$to ne $from} {
    set driver {}
    foreach iterm [$to getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set to [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
  $port disconnect
  set own [odb::dbNet_create $block scan_out_port$k]
  $port connect $own
  lappend scan_in_nets $from
  lappend scan_out_nets $own
  lappend names "scan_in\[$k\]" "scan_out\[$k\]"
}

# scan enable tree, then the chains by location, west to east
lassign [rebuild_fanout_tree $block $scan_enable BUFx4_ASAP7_75t_L 32 scan_en_tree] removed loads buffers
puts "scan enable: $removed buffers removed, $loads loads on $buffers tree buffers"

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
# The ready level stages stand in the south margin, below the partitions,
# where a link to the spine crosses about 500 um of partition with no room
# for a buffer. In each clock's run of a chain they come first, in order from
# the west, so that a chain never ends on one: its last link runs to the
# lockup latch at the scan output pin with a single cycle in func. Since
# commit bc028e0 they have a clock gate of their own (gate 9), so a run can
# hold south margin flops alone; such runs go ahead of the others.
set part_bottom [[[$block findInst u_part0] getBBox] yMin]
proc south_first {order part_bottom} {
  set runs {}
  set clock {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne $clock} {
      lappend runs {}
      set clock $net
    }
    lset runs end [concat [lindex $runs end] [list $inst]]
  }
  set south_runs {}
  set other_runs {}
  foreach run $runs {
    set all_south 1
    foreach inst $run {
      if {[[$inst getBBox] yMax] > $part_bottom} {
        set all_south 0
      }
    }
    if {$all_south} {
      lappend south_runs $run
    } else {
      lappend other_runs $run
    }
  }
  set result {}
  foreach run [concat $south_runs $other_runs] {
    set south {}
    set rest {}
    foreach inst $run {
      if {[[$inst getBBox] yMax] <= $part_bottom} {
        lappend south [list $inst [[$inst getBBox] xMin]]
      } else {
        lappend rest $inst
      }
    }
    foreach pair [lsort -integer -index 1 $south] {
      lappend result [lindex $pair 0]
    }
    set result [concat $result $rest]
  }
  return $result
}
set orders {}
set south_count 0
foreach order [chain_order $block $flops 8 4.32 x] {
  set order [lsort -command {apply {{a b} {string compare [[[$a findITerm CLK] getNet] getName] [[[$b findITerm CLK] getNet] getName]}}} $order]
  set order [south_first $order $part_bottom]
  foreach inst $order {
    if {[[$inst getBBox] yMax] <= $part_bottom} {
      incr south_count
    }
  }
  if {[[[lindex $order end] getBBox] yMax] <= $part_bottom} {
    error "a chain ends on [[lindex $order end] getName] in the south margin"
  }
  lappend orders $order
}
puts "south margin flops at the front of their runs: $south_count"

# A synchronizer's first stage must feed its second stage and nothing else,
# so in the chains the second stage follows the first: it is taken from
# wherever the ordering put it and set right after. Left to the ordering,
# the register port's two first stages drove the scan input of an unrelated
# flop, and sign-off's crossing check failed on them.
set pairs 0
foreach inst $flops {
  if {![regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} continue
  set second {}
  foreach other $flops {
    set name [$other getName]
    if {[string equal -length [string length $prefix] $prefix $name]
        && [regexp {^\.(data_out|rst_n_out)\$} [string range $name [string length $prefix] end]]} {
      set second $other
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$inst getName] has no second stage among the scan flops"
  }
  for {set k 0} {$k < [llength $orders]} {incr k} {
    lset orders $k [lsearch -all -inline -not -exact [lindex $orders $k] $second]
  }
  for {set k 0} {$k < [llength $orders]} {incr k} {
    set at [lsearch -exact [lindex $orders $k] $inst]
    if {$at >= 0} {
      lset orders $k [linsert [lindex $orders $k] [expr {$at + 1}] $second]
    }
  }
  incr pairs
}
# the register port's request and acknowledge synchronizers; the reset
# synchronizers have an asynchronous set and stay plain flops
if {$pairs != 2} {
  error "$pairs synchronizers found among the scan flops, where the register port's two were expected"
}
puts "synchronizers with their stages side by side: $pairs"
set chains [stitch_chains $block $orders $scan_in_nets $scan_out_nets top_scan]
set lengths {}
foreach chain $chains {
  lappend lengths [expr {[llength $chain] - 1}]
}
puts "top segments: $lengths cells"

set segments {}
for {set k 0} {$k < 8} {incr k} {
  lappend segments {u_part6 u_part7 u_part4 u_part5 u_part2 u_part3 u_part0 u_part1 top}
}
write_chain_list $build/scan_chains.json teulon_rxb $chains \
  [lmap {a b} $names {set a}] [lmap {a b} $names {set b}] ph0 $segments

global_connect
write_db $build/scan.odb
write_verilog $build/scan.v
