Partition: placement after the short-TLP give-back was moved ahead
=================================================================

On commit 618eb38 the partition placed at -226.4 ps, and its worst paths ran
from the ingress's lane register (`u_ingress/pld_valid`) through the
give-back of a TLP that ends short (runs/rxb_part_repairs_place.rst). The
lanes of the end beat were counted, added to the slots written, turned into a
trim and subtracted from the queue's allocation count, all in the cycle of the
end. That count fed the fast path's slot count to `entry_slot_cnt` of the
windows, the first lane slots to the payload store, `cur_pos`, and the
allocation and admission counts. A rebuild of that RTL in a separate build
gave the same -226.4 ps and -95.2 ns.

Two changes move the give-back out of those paths without changing what it
does. The ingress tracks the slots that the TLP in progress has written and
the slots by its Length and TD, both modulo four, and registers the lane
counts, the end and the trim of the beat that it sends next. The queues keep
each allocation count with the give-back of its cycle already taken off, so
the slot counts to the window and the payload store are a queue mux of
registers again. A TLP that ends while it waits has its trim taken off the
slot count of its header as the header is read, or off its staging place,
so the admission count adds registered counts and the trim array has no
read port on the admission path. A TLP already in the window at its end, or
admitted in that cycle, takes its trim off the admission count a cycle
later. Nothing reads that count in between: the next TLP of the queue is
still waiting or entered by the fast path, whose slot count comes from the
allocation count. An assertion holds this, and seven more hold the
precomputed values to the ones of the lane register.

Both runs are `make rxb_part-place` at four threads in place of six (the
machine's limit for one job), with the RTL files of the commit given in
`RXB_PART_RTL`. A placement of an intermediate version, whose correction for
a second route stage did not match the one-stage route, was stopped during
global placement once the queue unit bench failed on it. The groups come from an OpenSTA session on the placed
database with the flow's wire estimates and the functional SDC (a script
outside the tree), one path an endpoint, grouped by start and end register.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 618eb38
     - commit cd0dce8
     - commit aac006f
   * - synthesized cells
     - 146,723
     - 146,037
     - 143,999
   * - flops
     - 25,118
     - 25,138
     - 25,143
   * - utilization after placement
     - 51%
     - 50%
     - 50%
   * - setup WNS at SS, placed
     - -226.4 ps
     - -113.6 ps
     - -83.6 ps
   * - setup TNS at SS, placed
     - -95.2 ns
     - -11.9 ns
     - -13.6 ns
   * - failing endpoints
     - not counted
     - 413
     - 323
   * - hold at FF, ideal clocks
     - -1.9 ps
     - -1.9 ps
     - -1.9 ps

The RTL of the routed partition (commit 260f66c, runs/rxb_part_rebuild.rst)
placed at -92.4 ps (TNS -17.2 ns) with 137,065 cells and 23,953 flops.

Worst groups on commit cd0dce8, where only the lane counts came from the
ingress and the trim array was still read at admission:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - `u_ingress/lane_new_s2`
     - `u_queues/alloc_base`
     - -113.6
     - 44
   * - `u_queues/st_head`
     - `u_queues/admit_cnt`
     - -107.0
     - 52
   * - input `gnt0_granted`, `gnt1_valid`
     - the windows' NP count
     - -62.6
     - 10
   * - `u_csr/csr_rdata`
     - output `csr_rdata`
     - -62.5
     - 32
   * - `u_ingress/u_route/out_valid`
     - the payload store's commit counts
     - -57.2
     - 28
   * - input `out_ready`
     - `u_egress/u_beat/u_out`
     - -24.1
     - 222

The first group counted the next beat's lanes from the ingress's framing
register and worked out kept slots and trim in the queues ahead of the
11-bit add (about 600 ps before the add). The second chose the candidate's
header entry by the staging head and read the 256-entry trim array with it
(about 620 ps) before the add. Commit aac006f registers the counts and the
trim in the ingress and drops that read.

Worst groups on commit aac006f:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - input `gnt0_valid`, `gnt1_valid`
     - the windows' NP count
     - -83.6
     - 10
   * - `u_csr/csr_rdata`
     - output `csr_rdata`
     - -83.5
     - 32
   * - input `out_ready`
     - `u_egress/u_beat/u_out`
     - -54.7
     - 278
   * - `u_csr/csr_err`, `u_csr/csr_ack`
     - outputs `csr_err`, `csr_ack`
     - -54.0
     - 2
   * - input `csr_req`
     - `u_csr/req_q`
     - -9.5
     - 1

No path from or into the queues or the ingress fails. The two worst groups
followed the give-back on commit 618eb38 as well (-79.9 and -83.5 ps there),
and `out_ready` into the output hold register makes up most of the TNS. None
of them lies in the units changed here. The flow's own lines
(build/rxb_part/6_gplace.log):

.. code-block:: text

   Design area 28808 um^2 50% utilization.
   wns max -83.6
   tns max -13581.1
   worst slack min -1.9

Not run: the stages after global placement, `signoff`, coverage and
mutants on the new RTL, and a placement at six threads. The top level was
not synthesized on this RTL, since only partition units changed. No
top-level testbench run fails on the RTL before these commits, because
they change timing and not function; the give-back's function is covered by
the short-write phase of `malformed`, which passes before and after.
