set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lines {}
set failed 0
set prefix flat

source $root/checks/report.tcl

proc at_least {name value limit {note ""}} {
  figure $name $value $limit [expr {$value ne "" && $value >= $limit ? "PASS" : "FAIL"}] $note
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

# worst slack in ps; the timer gives an infinite one where no path is timed
proc worst {side} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1.0} {
    error "no $side path is timed"
  }
  sta::time_sta_ui $slack
}

proc run {} {
  global root platform

  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  if {$mode ni {func capture shift}} {
    error "mode $mode is none of func, capture, shift"
  }
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "corner $corner is none of slow, typical, fast"
  }
  set ::prefix flat.$mode.$corner
  set pvt [dict get {slow SS typical TT fast FF} $corner]

  # cells and SRAMs at one corner
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]]
    }
  }
  foreach master {fakeram_256x128 fakeram7_128x64} {
    read_liberty [need_file $platform/lib/NLDM/$master.lib]
  }

  # Both levels' netlists, linked through the partition's module, so no
  # partition view is read.
  read_verilog [need_file [setting FLAT_PART_NETLIST $root/build/rxb_part/synth.v]]
  read_verilog [need_file [setting FLAT_TOP_NETLIST $root/build/teulon_rxb/synth.v]]
  link_design teulon_rxb
  for {set p 0} {$p < 8} {incr p} {
    set cell [get_cells -quiet u_part$p]
    if {$cell eq "" || [get_property $cell ref_name] ne "rxb_part"} {
      error "u_part$p is not an rxb_part"
    }
  }

  # Clocks are propagated once parasitics are read, as on a routed netlist,
  # and ideal without them.
  set part_spef [setting FLAT_PART_SPEF none]
  set top_spef [setting FLAT_TOP_SPEF none]
  if {($part_spef eq "none") != ($top_spef eq "none")} {
    error "FLAT_PART_SPEF and FLAT_TOP_SPEF are given together or not at all"
  }
  set ::clock_tree_built [expr {$part_spef ne "none"}]
  if {$::clock_tree_built} {
    read_spef [need_file $top_spef]
    for {set p 0} {$p < 8} {incr p} {
      read_spef -path u_part$p $part_spef
    }
    set wires "SPEF, propagated clocks"
  } else {
    set wires "ideal wires and clocks"
  }
  read_sdc [need_file $root/constraints/teulon_rxb.$mode.sdc]

  # Every driver with a load must carry parasitics, or a copy's -path
  # missed. Drivers of nothing, such as the tree's dummy loads, have none.
  if {$::clock_tree_built} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
          incr loads [[$pins next] is_load]
        }
        $pins finish
      }
      if {$pin eq "NULL" || $loads > 0} {
        lappend bare $name
      }
    }
    if {[llength $bare]} {
      error "[llength $bare] loaded drivers have no parasitics, as [lrange $bare 0 2]"
    }
  }

  set setup [worst max]
  set hold [worst min]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set note "top and eight partitions flat, $wires"
  at_least setup_wns_ps $setup 0 $note
  at_least setup_tns_ps $total 0 $note
  at_least hold_wns_ps $hold 0 $note
}

if {[catch run message]} {
  figure measurement "" - FAIL [string map {\n { }} $message]
}
set text [join $lines \n]
puts $text
if {[info exists ::env(FLAT_OUT)] && $::env(FLAT_OUT) ne ""} {
  set out [open $::env(FLAT_OUT) w]
  puts $out $text
  close $out
} else {
  puts "FLAT_OUT is not set"
  set failed 1
}
exit $failed
