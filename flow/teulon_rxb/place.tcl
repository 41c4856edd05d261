set root [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RXB_BUILD)

source [file dirname [info script]]/settings.tcl

read_db $build/grid.odb

# slow corner only, the partitions by their placed-stage view
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $::env(RXB_PART_LIB)
read_sdc $root/constraints/teulon_rxb.func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine rows are those above the partitions' north edge.
set part_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxb_part"} {
    set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
  }
}
set spine_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $part_top} {
    lappend spine_rows $row
  }
}
set spine_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $spine_rows]
if {[llength $spine_rows] < 8} {
  error "only [llength $spine_rows] rows above the partitions"
}

# Cells already in a row (taps and end caps), as x intervals by row.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Lay a group of cells into free sites of one row from the given x, and on
# to the next row where they do not fit within the given span.
# Cells of a group are laid side by side along the rows from x, with a gap
# after each so that they fill the given share of the row: abutted, the
# allocator's input registers and the west column's cells were the two places
# where the detailed route of commit 94039f3 failed to converge.
proc place_row_group {insts rows x span {fill 0.5}} {
  global taken
  set index 0
  set row [lindex $rows $index]
  set cursor $x
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while 1 {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set cursor [expr {[$box xMin] + (($cursor - [$box xMin] + $site - 1) / $site) * $site}]
      set clash 0
      set used_row {}
      if {[dict exists $taken [$box yMin]]} {
        set used_row [dict get $taken [$box yMin]]
      }
      foreach used $used_row {
        lassign $used low high
        if {$cursor < $high && $cursor + $width > $low} {
          set cursor $high
          set clash 1
          break
        }
      }
      if {$clash} continue
      if {$cursor + $width <= min([$box xMax], $x + $span)} break
      incr index
      if {$index >= [llength $rows]} {
        error "no room in the spine for [$inst getName]"
      }
      set row [lindex $rows $index]
      set cursor $x
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$box yMin] [list $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + round($width / $fill)}]
  }
}

# Answer registers go in the lowest spine rows over their partition's gnt
# pins, ecr input registers in the highest rows. Both are fixed before global
# placement, so the placer builds around them.
set span [expr {round(16.0 * $dbu)}]
set counter_x [expr {([[[$block findInst u_part3] getBBox] xMax] + [[[$block findInst u_part4] getBBox] xMin]) / 2}]
for {set p 0} {$p < 8} {incr p} {
  set answer {}
  set credit {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "u_spine$p.*" $name] || ![[$inst getMaster] isSequential]} continue
    if {[string match "u_spine$p.gnt*" $name]} {
      lappend answer $inst
    } elseif {[string match "u_spine$p.ret_*" $name] || [string match "u_spine$p.ecr_ready*" $name]} {
      lappend credit $inst
    }
  }
  if {[llength $answer] != 4 || [llength $credit] < 25} {
    error "u_spine$p has [llength $answer] answer and [llength $credit] ecr registers"
  }

  set pins {}
  foreach iterm [[$block findInst u_part$p] getITerms] {
    if {[string match "gnt*" [[$iterm getMTerm] getName]]} {
      lappend pins [lindex [$iterm getAvgXY] 1]
    }
  }
  set x [expr {round(([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0) - $span / 4}]
  place_row_group [lsort -dictionary $answer] $spine_rows $x $span

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match "ecr${p}_*" [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend pins [lindex [$bterm getFirstPinLocation] 1]
    }
  }
  # A third of the way from the pins to the credit counters, so that neither
  # the input budget nor the counters' update takes the whole wire.
  set x [expr {round(([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0)}]
  set x [expr {round($x + ($counter_x - $x) / 3.0) - $span / 2}]
  place_row_group [lsort -dictionary $credit] [lreverse $spine_rows] $x $span
}

# The register bus stage of each partition goes over the partition's
# register pins. The placer would otherwise leave it anywhere on the straight
# line from the west column, and the stretch to the partition pins has only
# the top's share of the cycle, while the stretch from the west column has a
# whole cycle.
for {set p 0} {$p < 8} {incr p} {
  set bus {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match "u_spine$p.csr_*" $name] || [string match "u_spine$p.bus_*" $name]) && [[$inst getMaster] isSequential]} {
      lappend bus $inst
    }
  }
  if {[llength $bus] != 78} {
    error "u_spine$p has [llength $bus] register bus registers"
  }
  set pins {}
  foreach iterm [[$block findInst u_part$p] getITerms] {
    if {[string match "csr_*" [[$iterm getMTerm] getName]]} {
      lappend pins [lindex [$iterm getAvgXY] 1]
    }
  }
  set bus_span [expr {round(32.0 * $dbu)}]
  set x [expr {round(([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0) - $bus_span / 2}]
  place_row_group [lsort -dictionary $bus] $spine_rows $x $bus_span
}

# The allocator's input registers go in the middle spine rows between
# partitions 3 and 4, so that the offer wires end there and the decision
# logic stays compact. The 304 registers stand 24 um wide at half fill, 7.3
# um tall. The detailed route of the flow of commit 405a992 left 541
# violations there (M2 to M4 shorts among the registers and the decoding
# logic after them), but sparser blocks placed far worse at seven and six
# threads: 14 um at 0.4 of fill -227.6 ps, 24 um at 0.35 -254.0 ps, against
# -37.2 ps at 24 um and half fill (runs/teulon_rxb_rebuild.rst).
set inputs {}
foreach inst [$block getInsts] {
  if {[string match "u_alloc.in_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend inputs $inst
  }
}
if {[llength $inputs] < 300} {
  error "only [llength $inputs] allocator input registers"
}
set middle [lrange $spine_rows [expr {[llength $spine_rows] / 4}] end]
set x [expr {$counter_x - round(12.0 * $dbu)}]
place_row_group [lsort -dictionary $inputs] $middle $x [expr {round(24.0 * $dbu)}]

# Each partition's clock gate stands in the spine right above the
# partition's clock pin, so that the gate drives a short net and the tree
# from clk fans out to the gates. The gates are fixed before global
# placement, so that each gate's enable register is placed beside it.
for {set p 0} {$p < 8} {incr p} {
  set pin [[$block findInst u_part$p] findITerm clk]
  set gate {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "u_part$p/clk is not driven by a clock gate"
  }
  lassign [$pin getAvgXY] found x y
  # the gate's enable register beside it, on the same clock branch
  set enable [$block findInst "u_clock_ctrl.g_gate\\\[$p\\\].enable_q\$_DFF_P_"]
  if {$enable eq "NULL"} {
    error "gate $p has no enable register"
  }
  place_row_group [list $gate $enable] $spine_rows [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {round(8.0 * $dbu)}] 1.0
}

# The partitions' ready levels for the STATUS register run along the south
# margin: the first stage right below the partition's rx_ready pin, the second
# halfway to the west column, and the register port's own stage at the
# column's south end. Each stretch is then at most about 500 um.
set part_bottom [[[$block findInst u_part0] getBBox] yMin]
set south_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $part_bottom} {
    lappend south_rows $row
  }
}
set south_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $south_rows]
if {[llength $south_rows] < 4} {
  error "only [llength $south_rows] rows below the partitions"
}
set column_edge [[[$block findInst u_part0] getBBox] xMin]
set status_span [expr {round(2.0 * $dbu)}]
for {set p 0} {$p < 8} {incr p} {
  lassign [[[$block findInst u_part$p] findITerm rx_ready] getAvgXY] found pin_x
  set near [$block findInst "u_spine$p.rx_ready_south\$_DFF_P_"]
  set far [$block findInst "u_spine$p.status_rx_ready\$_DFF_P_"]
  if {$near eq "NULL" || $far eq "NULL"} {
    error "u_spine$p has no ready level stages"
  }
  place_row_group [list $near] $south_rows $pin_x $status_span
  place_row_group [list $far] $south_rows [expr {($pin_x + $column_edge) / 2}] $status_span
}
set ready_stages {}
foreach inst [$block getInsts] {
  if {[string match "u_regport.rx_ready_q*" [$inst getName]]} {
    lappend ready_stages $inst
  }
}
if {[llength $ready_stages] != 8} {
  error "[llength $ready_stages] register port ready stages"
}
place_row_group [lsort -dictionary $ready_stages] $south_rows [expr {$column_edge - round(8.0 * $dbu)}] [expr {round(6.0 * $dbu)}]

# The ready level stages have a clock gate of their own, gate 9, which
# stands at the west column's foot with its enable register beside it; the
# tree stage brings its clock down the column from the trunk's first
# repeater. With the top's gate at the middle of the spine feeding a copy
# here, the enable wire of about 1,000 um missed the gating check by 171 ps.
set south_gate [$block findInst "u_clock_ctrl.g_gate\\\[9\\\].u_gate.u_icg"]
set south_enable [$block findInst "u_clock_ctrl.g_gate\\\[9\\\].enable_q\$_DFF_P_"]
if {$south_gate eq "NULL" || $south_enable eq "NULL"} {
  error "no clock gate 9 with its enable register for the south margin"
}
place_row_group [list $south_gate $south_enable] [lrange $south_rows 2 end] [expr {$column_edge - round(20.0 * $dbu)}] [expr {round(10.0 * $dbu)}] 1.0

# Adds to a set of cells, a dict keyed by name, the logic cells whose
# every load lies in the set, walking back from the given cells. Registers,
# macros and cells driving a port stay out, and fixed cells too if asked.
proc absorb_logic {members work skip_fixed} {
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $members [$source getName]] || [$master isSequential] || [$master getType] ne "CORE"} continue
        if {$skip_fixed && [$source getPlacementStatus] in {FIRM LOCKED}} continue
        set inside 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
          }
        }
        if {$inside} {
          dict set members [$source getName] 1
          lappend work $source
        }
      }
    }
  }
  return $members
}

# The register port and the clock controller are held to the north end of
# the west column, by their pins and the spine. Global placement does not
# keep a region's cells inside it, so they are laid into the rows there and
# fixed until it is done.
set core [$block getCoreArea]

# Synthesis flattened the top, so only registers keep their unit's name. The
# logic cells are those whose every load lies in the group already, found by
# walking back from the registers.
set west_set [dict create]
set work {}
# The partitions' read data and the ready levels stay free, so that the
# placer sets their registers between the spine and the column, and so do
# the clock gates, their enable registers and the test frame registers that
# feed them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_regport|u_clock_ctrl|u_reg_clock_mux)[./]} $name] && ![regexp {^u_regport\.(rdata_q|ecr_ready_q|rx_ready_q)} $name]
      && ![regexp {^u_clock_ctrl\.(g_gate|phase|scan_sample|scan_enable|dead_frame)} $name]} {
    dict set west_set $name 1
    lappend work $inst
  }
}
set west_set [absorb_logic $west_set $work 0]
set west_cells {}
foreach name [lsort -dictionary [dict keys $west_set]] {
  lappend west_cells [$block findInst $name]
}
if {[llength $west_cells] < 200} {
  error "only [llength $west_cells] register port and clock control cells found"
}
set west_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] < $column_edge} {
    lappend west_rows $row
  }
}
set west_rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $west_rows]
set margin [expr {round(2.0 * $dbu)}]
place_row_group $west_cells $west_rows [expr {[$core xMin] + $margin}] [expr {$column_edge - [$core xMin] - 2 * $margin}]
puts "west column: [llength $west_cells] cells"

# wire estimates as in the partition, clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Routability-driven, with the global route's layer adjustments, and two
# sites of padding a side: on the placement of commit 434fecc (one site, no
# routability mode) the spine's middle 300 um held the cell clusters where
# detailed route failed to converge.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The allocator and the egress credit counters are fenced into the spine's
# middle during global placement. Left free, the new RTL of commit bc028e0
# placed with the credit counters spread from x = 0 to 1,050 um along the
# spine and missed setup by 389 ps, and runs on one netlist parted in the
# initial placement. The group is every movable register of the two units
# and the logic cells whose loads all lie in the group, about 30,500 cells
# and 3,860 um2 of the 4,370 um2 of top cells. The fence spans the middle of
# the spine's height, so that the answer, register bus and credit input
# stages in its lowest and highest rows keep their room, and it is removed
# once global placement is done, so that the buffers of the placer and the
# repairs go where the nets need them. Its 370 um hold the group's padded
# cells at 47% of its free area, just under the placement's density.
set fence_x {330.0 700.0}
set fence_margin 6.0
set fence_set [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_alloc|u_egress_credit)[./]} [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    dict set fence_set [$inst getName] 1
    lappend work $inst
  }
}
set fence_registers [llength $work]
set fence_set [absorb_logic $fence_set $work 1]
if {$fence_registers < 2000} {
  error "only $fence_registers allocator and credit registers to fence"
}
set spine_low [[[lindex $spine_rows 0] getBBox] yMin]
set spine_high [[[lindex $spine_rows end] getBBox] yMax]
set fence_box [list [expr {round([lindex $fence_x 0] * $dbu)}] [expr {$spine_low + round($fence_margin * $dbu)}] \
  [expr {round([lindex $fence_x 1] * $dbu)}] [expr {$spine_high - round($fence_margin * $dbu)}]]
set fence_region [odb::dbRegion_create $block alloc_credit_fence]
$fence_region setRegionType EXCLUSIVE
odb::dbBox_create $fence_region {*}$fence_box
set fence_group [odb::dbGroup_create $fence_region alloc_credit]
foreach name [dict keys $fence_set] {
  $fence_group addInst [$block findInst $name]
}
puts "fence: $fence_registers registers, [dict size $fence_set] cells in [lmap v $fence_box {expr {$v / double($dbu)}}]"

# The placer's default step limit (-max_phi_coef 1.05) diverged with this
# fence (GPL-0307, the fence's overflow held at 0.6 to 0.9 while the rest
# converged); at 1.03 it converges.
global_placement -density 0.50 -timing_driven -routability_driven -pad_left 2 -pad_right 2 -max_phi_coef 1.03

# The fence goes before legalization. The buffers that the timing-driven
# passes keep on the fenced nets are no members of the group, so
# legalization would push them out of the fence into the rows above and
# below it, and every buffered path would run out to them and back.
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence_region

# Synthesis leaves one tie cell for each constant, whose net then runs to
# the partitions' port_id pins and the clock gates across the whole die.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Global placement can leave a few cells on the keep-out's edge, so the
# cells are legalized here, and the keep-out must then be empty.
detailed_placement

set strays 0
foreach name [dict keys $fence_set] {
  # repair_tie_fanout has replaced the tie cells
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $fence_box 0] || [$box xMax] > [lindex $fence_box 2] || [$box yMin] < [lindex $fence_box 1] || [$box yMax] > [lindex $fence_box 3]} {
    incr strays
  }
}
puts "fence: $strays cells outside it after legalization"

set intruders {}
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $intruders]} {
  error "[llength $intruders] cells in the keep-out: [lrange $intruders 0 4]"
}

foreach inst $west_cells {
  $inst setPlacementStatus PLACED
}

# The west column's cells must still lie in it.
set strays {}
foreach inst $west_cells {
  set box [$inst getBBox]
  if {[$box xMax] > $column_edge} {
    lappend strays [$inst getName]
  }
}
if {[llength $strays]} {
  error "[llength $strays] register port or clock control cells east of the column: [lrange $strays 0 4]"
}

# slew, capacitance and long wires, then timing. The test pins are freed
# for the repair, which would otherwise leave their die-wide nets unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports
detailed_placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
# No gate cloning: a copy of the top's clock gate would be a second gate for
# the top's registers, which the shift mode's constraints do not allow.
# One call stops short on the allocator's paths: on the placement of commit
# dcb14cf it ended at -150.4 ps, and a second call on that database reached
# -110.0 ps. Three calls are made.
foreach pass {1 2 3} {
  repair_timing -setup -setup_margin 10 -max_buffer_percent 20 -skip_gate_cloning
  detailed_placement
  estimate_parasitics -placement
}

write_db $build/place.odb

# reports at the slow corner
set reports $build/reports
file mkdir $reports
report_design_area
set top_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![string match TAPCELL* [$master getName]]} {
    incr top_cells
  }
}
puts "top cells: $top_cells without taps and end caps"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt

# grant loop: offers into the allocator, answers out to the spine and on to the partitions
report_checks -path_delay max -through [get_pins u_part*/ofr*] -group_path_count 5 -fields {cap fanout} -digits 1 > $reports/place_offer.rpt
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_spine*.gnt*] -filter "direction == input"] \
  -group_path_count 5 -fields {cap fanout} -digits 1 > $reports/place_answer.rpt
report_checks -path_delay max -through [get_pins u_part*/gnt*] -group_path_count 5 -fields {cap fanout} -digits 1 > $reports/place_grant.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# the top's own paths: every endpoint that is a top register
set top_registers [all_registers -data_pins]
report_checks -path_delay max -to $top_registers -group_path_count 30 -endpoint_path_count 1 -fields {cap fanout} -digits 1 > $reports/place_top.rpt
report_checks -path_delay max -to $top_registers -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $reports/place_top_ends.rpt
