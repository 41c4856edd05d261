Partition: size reduction and the 119 x 496 um outline
======================================================

The partition of commit dea1f15 synthesized to 181,852 cells with 26,085
flops, 3.8 times the specification's 48,000 planned cells and 2.5 times the
sign-off bar of 72,000. Its detailed routing needed 47 GB. Every unit was
reworked for storage and logic that the function does not need, with the
testbench figures held exactly (workload 1000, latency 14, np_stream 1000,
stall_burst 1000, slow_path 5,016 cycles) after every change.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - payload store
     - write queues of six slots in two banks of three, each register with one data source, instead of eight slots with a two-way write mux at every entry
   * - egress
     - slot buffer in four banks by position modulo four, departure queue written by index parity, one header register in the beat assembly, first slot computed from the slot count
   * - window
     - departure read as a one-hot select, upper halves of the age and blocking matrices only, first slot computed at departure, header entry kept as its offset in the queue
   * - ingress and route
     - header position chosen in the framing register, so the fast path has eight port decoders instead of sixteen, carry-tree window compares
   * - queue unit
     - header reads decided a cycle ahead from registers, one write buffer for both banks, release walk of one entry a cycle

Synthesized cells (``make rxb_part-synth``):

.. list-table::
   :header-rows: 1

   * - module
     - commit dea1f15
     - commit 2bbb656
   * - `rxb_window_vc`, both
     - 45,386
     - 35,251 at commit 5d8fbe6
   * - `rxb_queues`
     - 34,566
     - 31,267 at commit 5d8fbe6
   * - `rxb_pld_store`
     - 31,409
     - 18,437 at commit 5d8fbe6
   * - egress, four modules
     - 38,856
     - 27,261 at commit 5d8fbe6
   * - route ports, 24
     - 13,375
     - 5,136 at commit 5d8fbe6
   * - partition
     - 181,852 (26,085 flops)
     - 134,734 (23,839 flops)

The partition is still 1.87 times the bar. The window's headers (4,608 flops),
the payload write queues, the departure queue and the slot buffer hold most of
the flops, and the specification keeps each of them.

The outline moved from 126 x 524 um to 119 x 496 um, so that the routed
partition lands at 54% inside 8 to 24% growth (floorplan check: 48.2% placed,
51.1 to 56.8% routed). The same RTL was taken through the clock tree and
global routing.

.. list-table::
   :header-rows: 1

   * - stage (commit 2bbb656 with the new outline)
     - result
   * - global placement
     - WNS -435.3 ps, TNS -92.3 ns, hold -2.0 ps, 48.2%
   * - scan
     - eight chains of 2,979 and 2,980 flops
   * - clock tree and hold repair
     - WNS -475.6 ps, TNS -150.8 ns, hold +10.0 ps, 4,268 hold buffers, 50%
   * - clock check at SS, estimated wires
     - register skew 74.6 ps, pin to register 486.4 to 560.9 ps, SRAM lead -3.4 to +28.9 ps
   * - global route
     - no overflow (31.6% of the capacity used), WNS -496.7 ps, TNS -168.8 ns, hold -0.4 ps
   * - detailed route, first iteration, six threads
     - stopped at 80% after 17 min 50 s, 25,639 violations, 41.9 GB

The detailed route was a probe of its memory and speed and was stopped so
that the mutant runs could have the memory. At 157,098 instances and 150,245
nets its guide processing alone reached 39.6 GB, before the first iteration
started, against 47.3 GB for the 182,000-cell partition of commit bf93b09.
The first iteration reached 80% in 17 min 50 s at six threads, against 32 minutes for the whole first iteration of the larger partition at eight threads. The memory
is far above what the design's size would suggest, and its cause (the power
grid's shapes, the guides or pin access) has not been found. A complete
detailed route needs the machine to itself for two hours or more, so
nothing is routed, and there is still no GDS.

The clock trunk from the root buffer at the pin to the tree's centre is
buffered only by repair (BUFx12f wire buffers 123 um apart), with a slew of
164.8 ps at the input of one of them. The registers' clock pins are not
affected, since the tree starts below that trunk.
