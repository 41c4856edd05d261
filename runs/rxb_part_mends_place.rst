Partition: placement on the RTL of the later mends
==================================================

This placement is of commit 898f7d3 plus the top-level merge after it, whose
partition RTL is that of commit 898f7d3: the short-TLP give-back worked out a
beat ahead (commit aac006f), the payload store's commit records of each
queue (commit c256d4c) and the window's withdrawal of one of two offers to
one egress port (commit c23acc6). It is `make rxb_part-place` at six
threads, the setting of `make ci`, so it compares with the -226.4 ps of
commit 618eb38 (runs/rxb_part_repairs_place.rst) and the -92.4 ps of the
routed partition's RTL (runs/rxb_part_rebuild.rst).

No path inside the partition misses by more than 11 ps. The three failing
groups all start or end at a pin. In the partition's functional SDC
`out_ready` arrives 600 ps into the cycle (the die's 550 ps and the top's
wire), and the grant inputs and the register port's outputs have the
partition's 350 ps of the pin budget ("Teulon-RXB specification", Budgets),
less 30 ps of uncertainty. None of them lies in logic that
the repairs or the mends changed. The `out_ready` group is the enable of the
egress output register, 256 flops behind one OR gate, and moved from -54.7
ps in the four-thread placement of commit aac006f to -106.2 ps here, so its
figure is a placement spread of about 50 ps rather than an RTL cost.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 260f66c (routed RTL)
     - commit 618eb38 (repairs)
     - this run
   * - synthesized cells
     - 137,065
     - 146,723
     - 145,913
   * - setup WNS at SS, placed
     - -92.4 ps
     - -226.4 ps
     - -106.2 ps
   * - setup TNS at SS, placed
     - -17.2 ns
     - -95.2 ns
     - -21.4 ns
   * - worst register-to-register path
     - not recorded
     - -226.4 ps
     - -10.8 ps
   * - hold at FF, ideal clocks
     - not recorded
     - -1.9 ps
     - -1.8 ps
   * - utilization after placement
     - not recorded
     - 51%
     - 50%

Failing groups, from an OpenSTA session on the placed database with the
flow's wire estimates and the functional SDC (a script outside the tree), one
path an endpoint:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - input `out_ready`
     - `u_egress/u_beat/u_out/data_out`
     - -106.2
     - 256
   * - `u_csr` registers
     - outputs `csr_rdata`, `csr_err`, `csr_ack`
     - -82.1
     - 34
   * - inputs `gnt0_valid`, `gnt0_granted`, `gnt1_valid`, `gnt1_granted`
     - the VC0 window's NP count
     - -67.7
     - 10
   * - registers
     - registers (`head_bank` into `data_out`, the slow route's `out_unroutable`)
     - -10.8
     - 4

The flow's own lines (build/rxb_part/6_gplace.log):

.. code-block:: text

   Design area 29011 um^2 50% utilization.
   wns max -106.2
   tns max -21395.5
   worst slack min -1.8

The cell count stays 8,848 above the routed partition's RTL: the posted
reserve and give-back of the repairs, less the 2,724 cells that the
give-back's move saved, and 1,614 cells of the commit records of each queue.
Not run: the stages after global placement and `signoff`'s layout checks.
`signoff run --only lock,design,bench,coverage,mutants -j 4` passed on this
RTL (28 of 30 and 14 of 20 mutants caught, coverage 99.90% of lines and
99.59% of branches).
