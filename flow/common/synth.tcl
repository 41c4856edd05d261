# The stock synthesis script, with clock gates in front of every group of at
# least four registers that share an enable. The gates replace the enable's
# feedback mux at each flop. Their test enable is tied low here and joined to
# the scan enable tree when the scan flops are swapped in.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
