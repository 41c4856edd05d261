Top: taller spine, setup repair and clock gate enables
======================================================

Global route at 22 um
---------------------

The global route of commit 964625f was repeated on the same clock tree
database with 0.10 taken off each layer and two extra iterations, and its
congestion report was read. It ended with 539,346 overflow, and every
overflowing gcell lay in one of two places: the middle 400 um of the spine
(x = 300 to 600 um), and the band over the partitions just south of it
(y = 425 to 500 um), where the abstracts leave no horizontal layer and the
router had pushed the spine's surplus.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 24.6%
     - 195,978
   * - M4
     - 23.1%
     - 134,965
   * - M6
     - 17.9%
     - 74,976
   * - M3, M5, M7
     - 12.8%, 11.5%, 3.8%
     - 87,700, 35,595, 10,132

The placed top had 5,058 um2 of cells in the spine, 60% dense over x = 200
to 600 um (the placer's target), which is the allocator, the credit counters
and their repeaters. The spine's 22 um could not carry their local wiring on
top of the die-wide buses through the same stretch.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - spine 48 um tall, die 1,052 x 552 um
     - twice the horizontal tracks through the middle, and room for the allocator as a block
   * - placement density 0.50, timing-driven
     - the allocator and counters spread less along the spine
   * - `repair_timing` at placement and after the tree
     - the top had no setup repair at all; the -549 ps path from `mps_q` was a buffer tree built for slew only
   * - a `mps_q` copy for each egress port
     - one register fed the hint compares of all eight ports
   * - two spine stages and one register port stage on each `rx_ready` level, placed along the south margin
     - the far partition's level crossed 1,400 um in one cycle (-503.5 ps)
   * - the register port's read data registers left to the placer
     - fixed in the west column they took the whole 900 um from the far spine in one cycle (-62 ps)
   * - a buffer at every die port
     - sign-off wants one at each switching port, and hold repair needs a cell to work from on the pass-through nets

Placement with these changes (commit 2a6459e) gave -37.8 ps WNS and -3.2 ns
TNS at SS, from -549.0 ps and -269.6 ns. The worst paths left are the counter
views into the allocator's prepared remainders (`after_data`) and the
register port's read data into its answer register.

Clock gate enables
------------------

After the tree the worst setup path was a gating check at a clock gate's
enable, -427.3 ps after slew repair and -3,441.6 ps before it:

::

  u_clock_ctrl.g_gate[0].enable_q/CLK  1008.5 (clock arrival)
  _60226_/Y (INVx1)                   slew 2841.2, 184.6 fF
  clone_1_u_clock_ctrl.g_gate[8].u_gate.u_icg/ENA  4237.0
  clone_1_..._u_icg/CLK                1660.3 (clock arrival)
  slack                               -3441.6

Synthesis had merged the enable registers of gates 0, 1 and 8 (and of each
pair of partitions) because their next states are equal, so one register in
the west column drove gates up to 1,000 um apart, whose clocks arrive about
300 ps before the register's. Each gate now has an enable register of its own
(`keep`), the gates over the partitions are fixed before global placement,
and the enable registers and the test frame registers are left to the placer
so that each enable lands beside its gate.

Partition clock pins
--------------------

The tree on the placement of commit 8ce1b99 reached the eight partition
clock pins between 744.5 ps (`u_part4`) and 1,085.5 ps (`u_part0`) at SS.
The builder reaches the gates from the middle of the spine and the gates at
the die's ends come last. Each partition's gate now gets a chain of buffers
ahead of it that brings its pin to the latest one (0 to 13 buffers of about
27 ps), and each of the top's own gates (placement had cloned the top's gate)
gets a chain that brings its registers to the partitions' registers. On that
tree the partitions' registers are then reached at 1,516.0 ps and the top's
at 1,542.1 ps, so insertion is 2.5 times the planned 595 ps.

Hold after the tree
-------------------

Before repair the tree of commit 208c2de missed setup by 560.5 ps and hold by
203.7 ps. At FF, 2,940 endpoints missed hold, and about 2,200 of them are
partition input pins fed straight from die ports through their port buffers
(313 at `u_part0`, about 266 at each of the others). For example:

::

  rx3_data[196]   input delay from the mean register arrival   867.9
  u_part3/rx_data[196]                                          879.5
  u_part3/clk     698.5, hold from the partition's view 215.9   924.5
  slack                                                         -45.0

The pins and chains were balanced at SS, where the top's registers come 26 ps
after the partitions' registers. At FF the chains and the top's tree are
relatively slower than the partition's own tree, so the partitions' registers
come about 46 ps after the top's, and every pass-through input misses by that
much. Hold repair then works through the pins one buffer at a time; its first
pass placed about 3,000 buffers in 25 minutes with the worst endpoint (the
enable of gate 4, whose gate is now behind a 13-buffer chain while its enable
register is not) unchanged at -158.4 ps. Clocking each enable register from
its gate's own clock net, and balancing the chains at FF as well as SS, are
the fixes that follow from this; neither was made in this run.

Global route
------------

On the clock tree database of commit 208c2de (after both hold passes, 4,617
and 232 buffers) global route on M2 to M7 with 0.10 of each layer taken off
ended with no overflow:

::

  Layer   Resource  Demand   Usage   Overflow
  M2      3884530   686365   17.67%  0
  M3      4258581   390822    9.18%  0
  M4      3448095   474326   13.76%  0
  M5      3042542   231988    7.62%  0
  M6      2720861   221508    8.14%  0
  M7      2178561     9549    0.44%  0
  Total wirelength 1,278,995 um, 54,811 nets, 4 min 30 s

.. list-table::
   :header-rows: 1

   * - top
     - 22 um spine (commit 964625f)
     - 48 um spine (commit 208c2de)
   * - global route overflow
     - 539,346
     - 0
   * - setup at SS, placed
     - -549.0 ps, TNS -269.6 ns
     - -40.9 ps, TNS -0.13 ns
   * - setup at SS after the tree and hold repair
     - -653.1 ps
     - -560.5 ps (a scan link from a south margin stage), -261.6 ps on the `out<p>_ready` inputs
   * - hold at FF after repair
     - -74.4 ps
     - -121.6 ps on the `rx<p>` pass-through inputs

The stage's later steps (slew repair on the routed wires, incremental
route, the database and its timing report) were stopped before they ended,
to leave memory to a mutant run beside it, so the stage wrote no database and
the figures above are the global route's own.

The worst setup path after the tree is a scan link that runs from
`u_spine7.rx_ready_south`, in the south margin, to the lockup latch of chain
7 in the spine, across the partition, so the stitching must keep the south
margin's stages in a chain of their own order. On the `out<p>_ready`
inputs the budget counts from the mean arrival of the top's registers
(1,571.7 ps at SS after repair), while `u_part6/clk` is reached at 942.0 ps
and its view asks for the input 10 ps before that edge. The partition pins
read about 140 ps earlier here than when the chains were sized (1,079 ps),
which was not explained in this run. Neither miss was worked on. The top has
no detailed route, GDS or sign-off run.
