set level teulon_rxb
set sram_masters {}
set part_views $::env(RXB_PART_VIEWS)

# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

# database names of the later stages
set stages {cts cts grt grt route route}
