Partition: clock gates from synthesis
=====================================

Every flop of the partition that loads under an enable has a feedback mux in
front of it, because the kit has no flop with an enable. Yosys's
``clockgate`` pass, run ahead of flop mapping, puts an ICGx1 in front of each
group of registers that share an enable and drops those muxes. The trial ran
on the RTL of commit dea1f15 with the gates' test enable joined to the scan
enable, through global placement, scan stitching, the clock tree with hold
repair and global routing.

.. list-table::
   :header-rows: 1

   * - item
     - no gates (commit dea1f15)
     - gates on groups of 4 and more
     - gates on groups of 64 and more
   * - synthesized cells
     - 181,852
     - 149,311 (555 gates)
     - 155,616 (109 gates)
   * - cell area at synthesis
     - 29,100 um2
     - 26,200 um2
     - 26,800 um2
   * - setup WNS, TNS at placement
     - -347.8 ps, -106.5 ns
     - -471.2 ps, -171.8 ns
     - not read
   * - clock skew at SS after the tree
     - 81.8 ps
     - 412.7 ps (latency 343.7 to 756.4 ps)
     - 423.8 ps (latency 295.4 to 719.2 ps)
   * - hold after repair
     - -6.2 ps, 4,595 buffers
     - -90.9 ps
     - 19,013 buffers
   * - global route
     - no overflow
     - no overflow, WNS -514.3 ps, hold -81.1 ps
     - not run

The tree builder treats the gates as macro sinks. It builds one tree to the
555 gates ("Clock net clk for macros has 555 sinks", average sink wire 507 um),
another to the 5,444 free registers and one under every gate, and its latency
balancing inserted 450 delay buffers without bringing the gated branches
together. With fewer, larger gates the spread stayed the same. The scan chains
first took a lockup latch at every change of gated clock net (4,640 to 5,791
cells a chain); counting a gated net as its gate's clock made them even again
(3,260 and 3,261 flops), and the shift simulation passed on all eight chains
of the stitched netlist with the gates in it.

Clock gating was taken out of the flow again. Gates that drive their
registers directly, cloned so that each drives a small group, and a tree
balanced to them by script were not tried. The size reduction comes from the
RTL instead.
