Partition: commit records of each queue
=======================================

The payload store counted the slots of a beat only once every write queued up
to that beat had reached its SRAM. A TLP that starts on DW4 of the beat in
which another ends can have a slot in the same SRAM as a slot of the first
one, and that SRAM takes a write every other cycle, so the later TLP's write
held back the earlier TLP's count. The earlier TLP's first beat then left 15
or 16 cycles after its start beat, against the bound of 14. Commit c256d4c
gives each queue its own two commit records, each keeping, for every SRAM, the
place of the queue's last write in that SRAM's write queue, and passes on the
open TLP of each queue. The write queues and the lanes into them are as
before.

Synthesis (`make rxb_part-synth`, two threads) on the RTL before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 5425511 (RTL of commit 618eb38)
     - commit c256d4c
   * - partition cells
     - 146,723
     - 148,337
   * - flops
     - 25,118
     - 25,327
   * - cell area
     - 26,198 um2
     - 26,368 um2
   * - `rxb_pld_store` cells
     - 18,671
     - 20,585
   * - `rxb_egress_fetch` cells
     - 3,609
     - 3,586

The growth is the six queues' records (count, four places, open flag and
header entry, twice) and the open TLP of each queue at the output, less the
ticket totals of the old records.

Worst setup slack at SS on the synthesized netlists without wires or placement
(OpenSTA in an OpenROAD session outside the tree, functional SDC), by
endpoint group:

.. list-table::
   :header-rows: 1

   * - endpoints
     - commit 5425511 (ps)
     - commit c256d4c (ps)
   * - whole partition
     - 84.2
     - 107.2
   * - payload write queues (`g_queue` data)
     - 429.3
     - 429.2
   * - commit records (tickets, then places)
     - 464.0
     - 468.7
   * - commit counters
     - 585.2
     - 581.1
   * - egress `head_final`
     - 393.5
     - 409.4

These figures leave out wires, so they show only that the records and the
egress selects are not deeper than the write path. The first figure moves
with synthesis elsewhere in the partition.

Global placement (`make rxb_part-place`, four threads, flow unchanged since
commit 618eb38) on the RTL of commit c256d4c:

.. code-block:: text

   Design area 29493 um^2 51% utilization.
   wns max -153.2
   tns max -71728.5
   worst slack min -1.9

.. list-table::
   :header-rows: 1

   * - figure
     - commit 618eb38, six threads
     - commit c256d4c, four threads
   * - setup WNS at SS
     - -226.4 ps
     - -153.2 ps
   * - setup TNS at SS
     - -95.2 ns
     - -71.7 ns
   * - hold at FF, ideal clocks
     - -1.9 ps
     - -1.9 ps
   * - utilization
     - 51%
     - 51%

The twenty worst endpoints all start at the ingress's `pld_new` and end in
`entry_slot_cnt` of the VC0 window or the payload store's lane register
(`l_slot`), as on commit 618eb38. None passes through the commit records or
the egress selects. The placement of the old RTL was not repeated on four
threads, so the difference in WNS is not shown to come from the RTL. No later
stage was run.
