Partition: timing RTL, clock root buffer and layer adjustments to global route
===============================================================================

The RTL of "Partition RTL timing at global placement", with the ``out_err``
reset fix (commit 40a1622), was taken from synthesis to global route on six
threads with three flow changes drawn from "Partition: scan, clock tree and
first routing attempt": a BUFx12f root buffer at the clock pin, the SRAMs'
clock buffers fed two levels above the nearest leaf buffer, and global-route
adjustments of 0.45 on M2 and 0.10 on M6 (0.25 on M3 to M5), in placement and
global route alike. Detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - first run (bf93b09 RTL)
   * - cells and flops at synthesis
     - 181,852 and 26,086
     - 179,722 and 24,913 (f923ec6)
   * - global placement WNS, TNS, hold
     - -347.8 ps, -106.5 ns, -8.6 ps
     - -522.0 ps, -1,166 ns, -7.4 ps
   * - scan enable tree
     - 1,365 buffers for 26,086 loads (784 repair buffers removed)
     - 1,365 for 23,310 (698 removed)
   * - clock tree, before repair: WNS, TNS, hold
     - -589.8 ps, -295 ns, -76.5 ps
     - -610.2 ps, -2,240 ns, -82.7 ps
   * - hold buffers
     - 4,595 (3,208 endpoints)
     - 5,037
   * - after hold repair: WNS, TNS, hold
     - -417.9 ps, -199 ns, +10.0 ps
     - -610.2 ps, -2,257 ns, +10.0 ps
   * - global route: WNS, TNS, hold
     - -431.6 ps, -247 ns, -6.2 ps
     - -628.3 ps, -2,526 ns, +2.8 ps
   * - global route overflow
     - none left after the extra iterations
     - none
   * - register skew, SS (checks/clock_tree.tcl)
     - 81.8 ps (over 80)
     - 65.0 ps
   * - pin to register, SS
     - 500 to 582 ps, mean 528
     - 480 to 545 ps, mean 502
   * - SRAM clock ahead of its registers
     - -11.3 to +34.9 ps
     - -22.4 to +2.3 ps

The root buffer did not shorten the tree. The builder still put its root
buffer at the centre of the sinks, so the BUFx12f at the pin drives about
260 um of unbuffered trunk, and the worst clock slew, 165 ps, is at that root
buffer's input. The trunk needs buffers of its own, or the tree's root at the
pin. The SRAM buffers one level higher moved the SRAMs forward by about 30 ps,
still short of 40 ps ahead.

The first scan enable tree of this run had 5,461 buffers. Five splits into
four leave about 25 of the 26,086 loads a group, one more than the leaf limit
of 24, so a sixth split left about six loads a leaf. Leaves now take up to 32 loads and a group of up to twice
that is split in two.

M6 carried 3.6% of its capacity at the first global route, against 49.5% on M2
and 54.0% on M3.
