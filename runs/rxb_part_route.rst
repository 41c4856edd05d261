Partition: scan, clock tree and first routing attempt
=====================================================

The placed partition of this run (the RTL before the timing work of "Partition
RTL timing at global placement", synthesis rerun unchanged) was taken through
the new stages: scan stitching (``7_scan``), clock tree with hold repair
(``8_cts``), global route (``9_grt``) and detailed route (``10_route``). Each
stage is its own OpenROAD session on eight threads. Timing is read in the
stage's session with both corners loaded and wires estimated (placement, then
global routes).

Scan
----

The 23,309 scan flops were cut into eight chains of 2,913 and 2,914 flops,
each ending in a lockup latch. The scan enable had been strung by
repair_design along 698 buffers, which gave the top's view a scan enable
arrival of several nanoseconds. The stitch step removed them and built a tree
of 1,365 BUFx4 cells, at most 24 flops or four buffers a buffer. The
placement check (``RXB_SCAN_STITCHED=1 check_floorplan.py``) passes on
``7_scan.odb``: "8 chains of 2913 to 2914 flops, 0 scan flops on no chain".
On a copy with one scan input disconnected it failed: "chain 0 from
scan_in[0] ends at None".
The gate-level shift simulation (``dft/shift_sim``) passed all eight chains of
``7_scan.v``, and the four-state reset simulation (``dft/reset_4state``) found
``out_err`` unknown after reset. The RTL fix was made after this run.

Clock tree and hold
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - clock buffers, levels
     - 2,687, 9 to 10
     -
   * - mean register clock arrival, slow corner
     - 478.6 ps
     - about 300 ps for the partition's tree
   * - pin to register, slow corner (checks/clock_tree.tcl)
     - 480 to 545 ps
     -
   * - register skew, slow corner (checks/clock_tree.tcl)
     - 65.0 ps
     - 80 ps
   * - SRAM clock ahead of its registers (checks/clock_tree.tcl)
     - -22.4 to +2.3 ps
     - about 40 ps ahead
   * - hold buffers
     - 5,037, 1.53% of cell area
     - under 10%
   * - SLVT share
     - 20.9%
     - at most 28%

About 160 ps of the insertion delay lies between the clock pin and the
tree's root buffer: the pin is driven by the SDC's BUFx2 through about 260 um
of wire to the centre of the partition. A root buffer at the pin is the next
step. The SRAMs' own buffers hang on the net above the nearest leaf buffer,
which is not early enough; they miss the 40 ps lead by up to 62 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - clock tree, before repair
     - -610.2
     - -2,240
     - -82.7
   * - clock tree, after hold repair
     - -610.2
     - -2,257
     - +10.0
   * - global route
     - -628.3
     - -2,526
     - +2.8

A setup repair after the tree was tried first and stopped after 80
iterations that left the worst endpoint (a payload write-queue register) at
-550.8 ps, so setup is left to the RTL in this stage.

Routing
-------

Global routing on M2 to M6 with a 0.25 adjustment finished without a
congestion report, so with no overflow. Detailed routing did not finish. Its
first iteration took 32 minutes on eight threads, peaked at 47.3 GB and left
64,291 violations, most on M2:

.. list-table::
   :header-rows: 1

   * - kind
     - M2
     - M3
     - all layers
   * - eolKeepOut
     - 26,586
     - 3,146
     - 30,712
   * - Recheck
     - 7,132
     - 4,560
     - 12,911
   * - Short
     - 5,909
     - 1,883
     - 8,412
   * - EOL
     - 4,780
     - 995
     - 6,007
   * - Metal Spacing
     - 1,656
     - 3,593
     - 5,622

M6 carried 9,938 um of the 1,412,308 um of wire. The second iteration was
stopped 3 minutes in, since at about 30 minutes an iteration the router could
not finish in the time left, and the machine had no memory for anything else
beside it. Two earlier attempts, on ten and six threads beside other jobs,
were killed by the kernel at 30 and 31 GB.

The cause is the partition's size. 180,000 cells with 23,000 flops in
66,000 um2 put most pin access on M2, and the router's memory grows with the
design. The work that follows is the size reduction of the storage units, a
lower placement density where the window and queue registers sit, and a
higher M2 adjustment at global route.

Not run
-------

Filler, extraction, GDS, final views, every sign-off check after ``--early``
and the own layout scripts on a routed partition.
