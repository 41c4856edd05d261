Top: hand-built clock tree, south margin branch and first route
===============================================================

Why the builder's tree was replaced
-----------------------------------

The top's tree of commit 208c2de was built by the clock tree builder over the
nine clock gates and the top's registers. A trace of the clock path to each
partition pin on that database (placement-estimated wires, SS) showed:

- the clk pin is on the west edge, so the builder first ran ten repeaters to
  the middle of the spine (395 ps), then built its binary tree from there;
- the branch to `u_part0` went back west through five buffers stacked at one
  spot (the builder's level balancing) and four long-wire repeaters with
  slews of 200 to 248 ps, reaching the pin at 1,084.5 ps, while `u_part4`
  was reached at 744.5 ps;
- the delay chains that then balanced the pins (up to 13 buffers) and the
  top's registers (17 buffers) pushed the partitions' registers to 1,516 ps.

Placement had also cloned the top's clock gate, which the shift mode's
constraints did not allow (they expected one gate for the top).

The tree
--------

`flow/teulon_rxb/clock_tree.tcl` builds the distribution from the pin by
itself: a trunk along the spine at the pin's height to the middle of the
partition row, then a binary tree whose branches at each level have the same
length and the same number of repeaters (BUFx12f, one every 100 um at most)
down to the eight partition gates. Each gate's enable register stands beside
the gate (placed with it before global placement) on the same clock net. The
test frame registers and the reset registers hang on branches of a leaf's
length from the nearest second-level node. The top's gate, moved to the
middle of the spine and made a four-fold gate (the single gate drove the
builder's root with a 313 ps slew), takes its clock from the trunk's end, and
the builder then builds only the tree behind it (and the register port's).
A chain of buffers after each gate that is more than half a buffer early,
measured twice, brings the partition pins together.

On the placement of commit 434fecc (setup -8.6 ps, TNS -0.07 ns, 11
endpoints, at SS with ideal clocks, and no gate cloning):

.. list-table::
   :header-rows: 1

   * - figure, SS, placement-estimated wires
     - builder's tree (208c2de)
     - hand-built tree (2ddccbd)
   * - partition clock pins
     - 744.5 to 1,085.5 ps before chains, chains of 0 to 13 buffers
     - 689.5 to 724.0 ps before chains, 714.3 to 729.6 ps after chains of 0 or 1 buffer
   * - partitions' registers (pins' mean plus the partition's 437 ps)
     - 1,516.0 ps
     - 1,165.6 ps
   * - top's registers
     - 1,542.1 ps (mean)
     - 1,165.9 ps (mean), after 12 buffers behind the top's gate

The south margin
----------------

The 24 ready level stages in the south margin (below the partition row,
where the top has no rows for buffers; the only rows that join the spine to
the margin are the west column's) were the hard part:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - left to the builder with the rest of the top's registers
     - it copied the top's gate into the margin, fed by a 500 um clock wire and a 500 um enable wire through partition 3 with no buffer; hold at the first stage -127.4 ps, which repair did not move in 400 iterations
   * - a branch from the top's gate along the spine, down the west column and east along the margin
     - the east stages clocked 630 ps after the partitions' registers at FF; hold -632.1 ps
   * - a copy of the top's gate at the west column's foot, clocked from the trunk's first repeater down the column, with the top gate's enable, a chain after it and a branch east along the margin (kept)
     - stages reached at SS around the partitions' registers on average (16 buffers after the copy); at FF the margin's wire delays do not scale as the partition's tree does, and the east stage missed hold by 265 ps
   * - in addition, a hold chain at each first stage's input, sized at FF (kept)
     - 1 to 17 buffers on stages 3 to 7; the first stage's setup had more than 900 ps at SS

Repair after the tree
---------------------

Before any repair, on the tree database of commit 2ddccbd, setup missed by
304.4 ps (TNS -45.0 ns) and hold by 148.8 ps at FF. The first hold pass
(test pins free, 10 ps margin) found 2,914 endpoints; it brought the total
to -36.5 ns by iteration 1,060 and to -16.8 ns by iteration 2,400 (about
4,300 buffers), and then went on adding buffers with the total unchanged and
the worst endpoint (`u_spine3.ret_inf`, an egress credit input register,
-97.4 ps) unmoved. An iteration limit did not stop it; a bound of 9% of the
instances in buffers did, but its last 500 buffers took over 20 minutes, and
reaching the bound ends repair with an error (RSZ-0060), which the stage now
takes as the end of that pass. The passes are bounded at 8% and 2%.

With those bounds (commit f18189b) the stage placed 4,361 and 1,179 hold
buffers and ended at setup -304.4 ps (TNS -45.6 ns, no setup repair in this
stage) and hold -33.9 ps at FF, on the `rx<p>_sop_dw4` pass-through inputs
of partitions 4 to 7. Its electrical report named the SE pins of the top's
gate (970 ps) and of its copy (2,113 ps): the tree stage had moved the gate
390 um from the tie cell that placement gave it, and the copy shared that tie
over 1,000 um. The global route stage now gives each a tie cell beside it.

Global route
------------

On that database (commit 94039f3) global route on M2 to M7 ended with no
overflow (M2 17.8%, M4 13.7%, M7 0.5%, 1,266,285 um). With global-route
parasitics setup misses by 433.1 ps (TNS -152.3 ns, 2,208 endpoints) and
hold by 95.3 ps at FF:

.. list-table::
   :header-rows: 1

   * - path, global-route wires
     - slack (ps)
     - cause
   * - `u_clock_ctrl.core_rst_n` to `u_part7/rst_n`, `u_part6`, `u_part5`
     - -433.1, -342.8, -264.8
     - the reset's output chain was sized at FF for hold (20 buffers, 10.7 ps each there, about 27 ps at SS) and the far partitions are about 1,000 um away; a chain that meets hold at FF is too long at SS for the far ends
   * - `u_spine7.bus_rdata` to `u_regport.rdata_q`
     - -240.9
     - the read data crosses the spine to the west column in one cycle
   * - `u_alloc.last_dest` to the egress data registers
     - -214.0
     - allocator to egress port across the spine
   * - hold, `u_part7/rx_ready` to the south margin's first stage (and partitions 6, 5, 4)
     - -95.3, -87.3, -75.6, -51.9
     - with routed wires the margin's branch is later still than the hold chains were sized for

A bounded setup repair here (a quarter of the failing endpoints, at most 400
moves) had not finished ten moves in eight minutes and was taken out; the
stage keeps slew and capacitance repair only.

Detailed route
--------------

Detailed route of that global route (commit 94039f3, 14 threads, M2 to M7)
did not finish in this session. Its first two passes:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations
     - largest kinds
   * - 0
     - 24 min 27 s
     - 73,822
     - end-of-line keep-out on M2 (15,720), shorts on M3 and M2 (9,662 and 9,245), keep-out on M4 (5,629)
   * - 1
     - 28 min 48 s
     - 44,488
     - keep-out on M2 (8,511), shorts on M3 and M2 (8,569 and 4,693), keep-out on M4 (4,773)
   * - 2
     - 20 min 14 s
     - 44,342
     - keep-out on M2 (8,301), shorts on M3 and M2 (8,585 and 4,399), keep-out on M4 (5,117)

Peak memory was 20.5 GB. The second pass took off only 146 violations, so
the route is not converging; the shorts on M3 and the keep-out markers on
M2 and M4 stay at about the same count from pass to pass, which points to
places the router cannot resolve rather than to a lack of passes. It was in
its fourth pass when this record was written and is ended with the
session's runs, so there is no routed database, GDS or sign-off run of the
top. Where the violations lie was not read (the router writes its
marker report only at the end). Cell area on the global-route database is at
most 54% of the row area in any 20 um square (the allocator's, x = 540 to
560 um, y = 500 to 520 um; a one-off count on the database, not kept in the
repository), so crowded cells are not their cause.

A trial on the tree stage only
------------------------------

To take the core reset off its long chain, the reset synchronizer and the
core reset register were clocked through a chain from the pin to the
registers' mean arrival (41 buffers), which left 6 buffers on the output.
On the tree database with placement-estimated wires the far partitions'
`rst_n` pins still missed setup (-411.7 ps at `u_part7`, -335.3 ps at
`u_part6`): the partition's reset pin leaves about 480 ps from the top's
register clock for 1,000 um of wire, whatever the launch. The trial was not
kept. The partitions' resets need a stage in the spine above each partition
(an RTL change whose reset timing the specification would have to state).
