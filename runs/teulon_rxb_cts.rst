Top: scan and clock tree
========================

The placed top of "Top: first global placement" (RTL of commit bf93b09) was
taken through scan (``scan.odb``) and the clock tree with hold repair
(``cts.odb``), on four threads, with the partition's views from its clock
tree stage (``views_cts``). Timing was read in the stage's session with both
corners loaded and wires estimated from placement.

Scan
----

3,374 flops were swapped for scan flops. The clock controller's twelve flops
and the two reset synchronizers' asynchronous flops stay off the chains. The
top's segment of each block chain follows partition 1 and holds 421 to 423
cells, with a lockup latch where a chain passes from the top's registers to
the register port's and one at its scan output. The scan enable, which
repair_design had left on two buffers, got a tree of 341 BUFx4 cells for its
3,382 loads (the eight partitions' pins among them).

Clock tree
----------

Three attempts failed before the one recorded here:

- The tree builder balanced the registers against the partitions' clock
  arcs with 18,293 delay buffers. The build now ignores the partitions'
  insertion delay (``-no_insertion_delay``) and balances afterwards.
- With the placement-stage views the partition's clock pin carries the whole
  flat clock net, 11,716 fF, so each gate's output took about 75 ns. The
  views from the partition's clock tree stage show 1.0 fF.
- The nine clock gates stood in the west column, about 1 mm from the
  partitions. Each partition's gate now stands in the spine right above the
  partition's clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sinks on clk (gates and clock controller), top registers, register port
     - 21, 3,514 (12 levels), 94 (2 levels)
   * - partition registers and top registers, mean arrival at SS, before balancing
     - 1,043.2 ps and 1,009.7 ps
   * - after one buffer ahead of the top's gate
     - 1,042.8 ps and 1,040.9 ps
   * - buffers after the clock controller's core reset and scan enable
     - 6 and 13
   * - repair_design after the tree
     - 192 buffers in 46 nets
   * - hold repair
     - 2,083 failing endpoints, 9,580 buffers, -24.0 ps left (RSZ-0064)
   * - setup after repair
     - WNS -1,527.9 ps

The partitions' registers sit about 1 ns into the clock: about 560 ps of top
tree to the partition pins and 479 ps inside the partition. The top's
registers are brought to the same point, so the clock controller's flops at
the root launch about half a nanosecond early into every gated register.
The scan enable and core reset now leave through chains of buffers, which
took those paths out of the hold repair. The die outputs (``out<p>_data``,
more than 700 endpoints) and the partitions' register read data into the spine still
need hold buffers, since their budgets count from the mean register arrival.
The plan's 595 ps of insertion would halve all of this.

The worst setup path after hold repair is the register bus from
``u_spine7`` to the partitions: an INVx4 drives 168 fF across the die with a
slew of 5.6 ns. Global route repairs slew and capacitance since this run.

In functional mode the scan chain paths between partitions were timed from
each lockup latch's falling edge and failed by up to 2.97 ns. The scan enable
is low whenever ``test_mode`` is low, which an assertion in the clock
controller holds, so the functional constraints now declare the paths
through the partitions' scan inputs false.

Not run
-------

Detailed routing, extraction, GDS and sign-off of the top.
