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
