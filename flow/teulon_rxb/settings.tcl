set level teulon_rxb
set sram_masters {}
set part_views $::env(RXB_PART_VIEWS)

# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# database names of the later stages
set stages {cts cts grt grt route route}
