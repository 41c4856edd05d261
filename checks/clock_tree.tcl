set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lines {}
set failed 0
set prefix clock_tree

source $root/checks/report.tcl

proc at_most {name value limit {note ""}} {
  figure $name $value $limit [expr {$value ne "" && $value <= $limit ? "PASS" : "FAIL"}] $note
}

proc at_least {name value limit {note ""}} {
  figure $name $value $limit [expr {$value ne "" && $value >= $limit ? "PASS" : "FAIL"}] $note
}

proc finish {} {
  set text [join $::lines \n]
  puts $text
  if {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne ""} {
    set out [open $::env(CHECK_OUT) w]
    puts $out $text
    close $out
  } else {
    puts "CHECK_OUT is not set"
    set ::failed 1
  }
  exit $::failed
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latency of each clock's rising source edge at a pin, in ps: the arrival
# less the edge's own time, midway between the early and late arrival, so
# that the SDC's symmetric derates drop out.
proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
        if {$side eq "min"} {
          if {![dict exists $early $clock] || $time < [dict get $early $clock]} {
            dict set early $clock $time
          }
        } elseif {![dict exists $late $clock] || $time > [dict get $late $clock]} {
          dict set late $clock $time
        }
      }
      $paths finish
    }
  }
  set found {}
  dict for {clock time} $late {
    if {[dict exists $early $clock]} {
      dict set found $clock [expr {([dict get $early $clock] + $time) / 2}]
    }
  }
  return $found
}

proc latency {pin clock} {
  set found [latencies $pin]
  if {![dict exists $found $clock]} {
    error "$clock does not reach [get_full_name $pin] through a propagated tree"
  }
  return [dict get $found $clock]
}

# Latest arrival of a clock's rising edge at a pin in ps, edge time included,
# for the spacing of the shift phases.
proc arrival {pin clock} {
  expr {[latency $pin $clock] + 1e12 * [[sta::find_clock $clock] time rise]}
}

proc run {} {
  global root platform

  set database [setting CHECK_DB]
  set mode [setting CHECK_MODE]
  set corner [setting CHECK_CORNER]
  if {![file isfile $database]} {
    error "no database $database"
  }
  if {$mode ni {func capture shift}} {
    error "mode $mode is none of func, capture, shift"
  }
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "corner $corner is none of slow, typical, fast"
  }
  set pvt [dict get {slow SS typical TT fast FF} $corner]

  read_db $database
  set level [[ord::get_db_block] getName]
  if {$level ni {rxb_part teulon_rxb}} {
    error "the database holds $level, neither rxb_part nor teulon_rxb"
  }
  set ::prefix $level.$mode.$corner

  # one corner
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]
    }
  }
  foreach master {fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  if {$level eq "teulon_rxb"} {
    set partition_lib [setting CHECK_PARTITION_LIB $root/build/rxb_part/views/rxb_part_$corner.lib]
    if {![file isfile $partition_lib]} {
      error "no partition view $partition_lib"
    }
    read_liberty $partition_lib
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      dict set masters [$master getName] 1
    }
  }
  foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq ""} {
      error "$master has no $corner view"
    }
  }

  # Clock-path slew limits are recorded as the SDC sets them.
  set ::clock_slew_limits {}
  rename ::set_max_transition ::check_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    }
    uplevel 1 [list ::check_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/$level.$mode.sdc

  set spef [setting CHECK_SPEF none]
  if {$spef ne "none"} {
    if {![file isfile $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
    set wires "SPEF"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }

  # arrivals everywhere before the paths are read
  sta::worst_slack_cmd max

  # clock-tree slew
  set worst 0
  set worst_pin ""
  set pins 0
  set over 0
  set limit [expr {[llength $::clock_slew_limits] ? [tcl::mathfunc::min {*}$::clock_slew_limits] : ""}]
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq ""} continue
      incr pins
      set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
      }
    }
  }
  if {$pins == 0} {
    error "no clock-tree pin found"
  }
  if {$limit eq ""} {
    figure clock_tree_slew_ps $worst - INFO "the SDC sets no clock-path max transition, so none is judged; worst of $pins pins at $worst_pin"
  } else {
    at_most clock_tree_slew_ps $worst $limit "$over of $pins clock-tree pins over, worst at $worst_pin"
  }

  if {$level eq "rxb_part"} {
    measure_partition $wires
  } else {
    measure_top $mode $corner $wires
  }
}

proc measure_partition {wires} {
  set base [latency [sta::get_port_pin_error pin [lindex [get_ports clk] 0]] clk]
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $pin
    } else {
      dict set registers [get_full_name $pin] [expr {[latency $pin clk] - $base}]
    }
  }
  if {[dict size $registers] == 0 || [llength $srams] == 0} {
    error "[dict size $registers] registers and [llength $srams] SRAMs found on clk"
  }
  set values [dict values $registers]

  at_most register_skew_ps [spread $values] 80 "latest less earliest latency over [llength $values] register clock pins, SRAMs left out, $wires"
  figure pin_to_register_min_ps [tcl::mathfunc::min {*}$values] - INFO "from the partition clock pin, for the block figures of the top"
  figure pin_to_register_max_ps [tcl::mathfunc::max {*}$values] - INFO "from the partition clock pin, for the block figures of the top"
  figure pin_to_register_mean_ps [mean $values] 300 INFO "the specification plans about 300 ps and gives no tolerance"

  # Each SRAM against the registers that launch its inputs.
  set leads {}
  foreach pin $srams {
    set cell [$pin instance]
    set launch {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [get_full_name $cell]] -filter "direction == input"] -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $registers $name]} {
        lappend launch [dict get $registers $name]
      }
    }
    if {[llength $launch] == 0} {
      error "no register launches into [get_full_name $cell]"
    }
    lappend leads [expr {[mean $launch] - ([latency $pin clk] - $base)}]
  }
  set note "mean latency of the registers that launch its inputs less the SRAM clock pin's, over [llength $srams] SRAMs; the specification asks about 40 ps and gives no tolerance"
  figure sram_clock_lead_min_ps [tcl::mathfunc::min {*}$leads] 40 INFO $note
  figure sram_clock_lead_max_ps [tcl::mathfunc::max {*}$leads] 40 INFO $note
}

# partition figures of the same mode and corner, from its own run
proc partition_figure {name} {
  set path [setting CHECK_PARTITION]
  if {![file isfile $path]} {
    error "no partition figures $path"
  }
  set source [open $path]
  set text [read $source]
  close $source
  set key [string map {teulon_rxb rxb_part} $::prefix].$name
  if {![regexp -line "^[string map {. \\.} $key] (\\S+) " $text -> value] || ![string is double -strict $value]} {
    error "$path has no $key"
  }
  return $value
}

proc measure_top {mode corner wires} {
  # partition clock pins
  set pin_latency {}
  set pin_arrival {}
  for {set p 0} {$p < 8} {incr p} {
    set clock [expr {$mode eq "func" ? "clk" : "ph[expr {$p / 2}]"}]
    set pin [get_pins u_part$p/clk]
    lappend pin_latency [latency $pin $clock]
    lappend pin_arrival [arrival $pin $clock]
  }
  at_most partition_pin_spread_ps [spread $pin_latency] 20 "latest less earliest clock latency at u_part0/clk to u_part7/clk, $wires"
  figure partition_pin_latency_max_ps [tcl::mathfunc::max {*}$pin_latency] 250 INFO "the specification plans about 250 ps for the top tree and gives no tolerance"

  # top registers and the clock control
  set top {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict for {clock value} [latencies $pin] {
      if {$clock ne "reg_clk"} {
        dict lappend top $clock $value
      }
    }
  }
  if {[dict size $top] == 0} {
    error "no top register is on a propagated core clock"
  }

  # The partitions' own latencies come from their run at this corner and
  # mode. All eight copies are one layout, so each adds the same range.
  set inside_min [partition_figure pin_to_register_min_ps]
  set inside_max [partition_figure pin_to_register_max_ps]
  set earliest {}
  set latest {}
  dict for {clock values} $top {
    lappend earliest [tcl::mathfunc::min {*}$values]
    lappend latest [tcl::mathfunc::max {*}$values]
  }
  foreach value $pin_latency {
    lappend earliest [expr {$value + $inside_min}]
    lappend latest [expr {$value + $inside_max}]
  }
  set registers [llength [join [dict values $top]]]
  at_most block_skew_ps [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}] 100 \
    "over $registers top registers on [join [dict keys $top] {, }] and the partitions' registers, by latency from each clock's own edge; reg_clk left out"

  # insertion delay, counted as the latest register
  set note "latest register latency from the clk port; the specification gives the figure as a budget and states no tolerance"
  if {$mode eq "func"} {
    at_most insertion_delay_ps [tcl::mathfunc::max {*}$latest] 595 $note
  } elseif {$mode eq "capture"} {
    figure insertion_delay_ps [tcl::mathfunc::max {*}$latest] - INFO "the specification sets no insertion delay for capture"
  } else {
    for {set k 0} {$k < 4} {incr k} {
      set phase_latest [lmap p [list [expr {2 * $k}] [expr {2 * $k + 1}]] {expr {[lindex $pin_latency $p] + $inside_max}}]
      if {[dict exists $top ph$k]} {
        lappend phase_latest [tcl::mathfunc::max {*}[dict get $top ph$k]]
      }
      at_most insertion_delay_ph${k}_ps [tcl::mathfunc::max {*}$phase_latest] 714 $note
    }
  }

  # Adjacent shift phases at the partition clock pins, ph3 to the next
  # frame's ph0 included. Each spacing is taken between every pin pair.
  if {$mode eq "shift"} {
    set spacings {}
    for {set k 0} {$k < 4} {incr k} {
      set next [expr {($k + 1) % 4}]
      set wrap [expr {$next == 0 ? 4000 : 0}]
      foreach early [lrange $pin_arrival [expr {2 * $k}] [expr {2 * $k + 1}]] {
        foreach later [lrange $pin_arrival [expr {2 * $next}] [expr {2 * $next + 1}]] {
          lappend spacings [expr {$later + $wrap - $early}]
        }
      }
    }
    at_least phase_spacing_min_ps [tcl::mathfunc::min {*}$spacings] 900 "rising edges of adjacent phases at the partition clock pins"
    at_most phase_spacing_max_ps [tcl::mathfunc::max {*}$spacings] 1100 "rising edges of adjacent phases at the partition clock pins"
  }
}

if {[catch run message]} {
  figure measurement "" - FAIL [string map {\n { }} $message]
}
finish
