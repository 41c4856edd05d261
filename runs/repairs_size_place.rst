Both levels: size after the repairs and placement of the result
===============================================================

The repairs of admission by class, the short-TLP give-back, the credit hold
and the output ring left the partition at 146,161 synthesized cells and the
top at 34,648 (commit e0d9b89), against 137,065 and 32,583 before them. The
RTL of commit dcb14cf takes both back down with the same behaviour at every
unit's ports and the same testbench figures, and gives the output ring's pin
multiplexers copies of the head pointer that synthesis keeps. Every figure
below is from this tree's own rules (`make rxb_part-synth`, `make
teulon_rxb-synth`, `make rxb_part-place`, `make teulon_rxb-place`), each run
in a build folder of its own.

Size
----

The partition's savings are in runs/rxb_part_queue_size.rst for the queue
unit and payload store. The others: the egress fetch decodes each read head
entry's wrap mask and first slot address from its queue and slot count
instead of keeping them (80 flops), the window reads the departing header
from its entry in the grant cycle instead of a 128-bit departure register a
VC, the egress assembly reads the header of the TLP taken last from the
departure queue instead of a 128-bit copy, and the CSR block reads the route
registers back through one AND-OR over all 72 words.

.. list-table::
   :header-rows: 1

   * - partition module
     - commit d7cb204
     - commit e0d9b89
     - commit dcb14cf
   * - `rxb_queues`
     - 32,021
     - 39,673
     - 34,703
   * - `rxb_pld_store`
     - 18,468
     - 20,946
     - 20,132
   * - `rxb_window_vc`, both
     - 36,164
     - 35,525
     - 35,281
   * - `rxb_egress_beat`
     - 13,819
     - 14,355
     - 14,045
   * - `rxb_egress`
     - 9,124
     - 9,112
     - 9,150
   * - `rxb_csr`
     - 8,906
     - 8,956
     - 8,004
   * - `rxb_egress_fetch`
     - 3,406
     - 3,522
     - 3,228
   * - partition
     - 137,065
     - 146,161
     - 138,666
   * - partition flops
     - 23,953
     - 25,355
     - 24,122

Untouched modules move by a few hundred cells between syntheses of
different trees, so a module's figure is good to about that much. The
partition stays 1,601 cells over its size before the repairs. The queue
unit's per-entry trim array, which the give-back needs for a TLP that ends
while it waits, costs about 3,200 cells (measured by taking it out), and no
smaller form was found. Registers kept as their complement, so that a
flop's inverted output drives its loads, saved 299 cells in a trial (CSR
route registers and header store read registers), but the same trial mapped
the VC0 window's grant term one gate deeper, and its testbench run did not
finish, so it is not in the tree.

The top's savings, each measured with ORFS synthesis of the whole top:

.. list-table::
   :header-rows: 1

   * - change
     - top cells
     - top flops
   * - commit e0d9b89
     - 34,648
     - 3,928
   * - the round robin's 120 pairs of offers to one egress port registered,
       in place of 240 overlap terms of the one-hot destinations after the
       input register
     - 34,271
     - 4,048
   * - registers that only pass a value on to partition pins keep it
       inverted (answer, register bus request, partition reset, hint copy)
     - 34,077
     - 4,049
   * - the credit counters' reset clears the return's value once a port, so
       no counter's write select carries a reset term
     - 32,459
     - 4,049
   * - the pairs registered from the decoded destinations
     - 31,991
     - 4,049

Mapped alone with the top's libraries (`make teulon_rxb-alloc-timing`, no
wires), the allocator's answer register reaches `last_win` in 560.3 ps
(569.2 ps on commit e0d9b89 in the same run), `plain_data` in 555.1 ps and
`after_data` in 562.6 ps. Yosys proves each changed top unit equivalent to
its form of commit e0d9b89 over two cycles by induction (`equiv_induct`), in
a script outside the tree that is not kept.

Head pointer copies
-------------------

The output ring of commit e52704b drove the select of all 290 pin
multiplexers from its head pointer. Seventeen copies of the pointer, one a
group of 18 bits and one for `out_valid`, were first written as one register
with a keep attribute. Synthesis merged them all the same: the placed
partition of commit e0d9b89 drove every multiplexer from `head_copy[0]`
through two buffers (110 ps) and `out_data` missed by 76.7 ps. Each copy is
now a flop in a module of its own (`rxb_egress_copy`), which the partition's
hierarchical synthesis keeps, and the 17 instances appear in the netlist.

Partition placement
-------------------

Global placement at six threads, flow unchanged:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - WNS (ps)
     - TNS (ns)
     - placed area
     - worst endpoints
   * - commit e0d9b89 (copies merged)
     - 146,161
     - -95.5
     - -14.2
     - 29,152 um2, 51%
     - `csr_rdata` -95.5, `out_data` -76.7 from `head_copy[0]`
   * - commit e2ab7e5 (copies kept)
     - 146,370
     - -61.0
     - -2.0
     - 29,009 um2, 50%
     - `csr_rdata` -61.0, the slow route's `out_dest` from the header
       store's read address -60.1
   * - commit dcb14cf
     - 138,666
     - -48.6
     - -1.5
     - 27,707 um2, 48%
     - `gnt1_granted` into the VC1 window -48.6, `csr_rdata` -48.1

Top placement
-------------

`make teulon_rxb-place` on the placed partition's abstract and views of the
run named, since no routed partition of these RTL exists. The README's
earlier figures were on the routed partition's abstract, whose obstructions
differ from the placed one's by 0.2 to 0.6 um at the east and west edges.

.. list-table::
   :header-rows: 1

   * - top netlist, partition views, threads
     - WNS (ps)
     - TNS (ns)
     - worst endpoints
   * - commit e0d9b89 (34,648 cells), partition of commit e0d9b89, seven
     - -112.2
     - -147.8
     - the allocator's hold state from `claim_stream` -112.2; every
       `out<p>_data` output behind the merged copies
   * - commit e0635a2 (31,991 cells), partition of commit e2ab7e5, seven
     - -81.6
     - -37.3
     - `u_alloc.ans_granted` and `last_win` from `in_dest` -81.6, the credit
       counters' `data_q` -73.2 (384 endpoints), 133 bits of each
       `out<p>_data` at -39.6
   * - commit e0635a2 (31,991 cells), partition of commit dcb14cf, seven
     - -150.4
     - -74.5
     - `u_alloc.last_win` -150.3, `plain_data` -142.4, `ans_granted`
       -139.9, `after_data` -128.6, the credit counters' `data_q` -127.5 (631
       endpoints); 16 bits of each `out<p>_data` at -8.3
   * - the same at four threads
     - -127.5
     - -64.3
     - the credit counters' `data_q` -127.5 (642 endpoints), `plain_data`
       -124.0, `last_win` -122.3, `after_data` -121.8, the hold state from
       the claim -106.2; `out<p>_data` as above

   * - the same, setup repair called three times (flow of commit bcc0e8b), seven
     - -78.7
     - -12.1
     - `plain_data` -78.7 (64 endpoints), `last_win` -55.3, the credit
       counters' `data_q` -48.0 (318 endpoints), `ans_granted` -46.3
   * - the same at four threads
     - -89.0
     - -1.1
     - `plain_data` -89.0 (18 endpoints), the credit counters' `data_q`
       -17.9 (18 endpoints)

The top netlist of the last five rows is the same (commit e0635a2 holds the
top RTL of commit dcb14cf). The endpoint groups come from a timing report of
every failing endpoint on the placed database (OpenSTA with the placement's
wire estimate, all endpoints, grouped by register name), which gives the
flow's WNS within 1 ps.

The copies bring the die's `out<p>_data` outputs from -39.6 ps on the
partition of commit e2ab7e5 to -8.3 ps on 16 bits a port on the partition of
commit dcb14cf: the partition's placed view gives the pin 408 ps from its
clock on the first and 377 ps on the second, against 369 ps that the die's
550 ps output delay and the port buffer leave.

The top's own registers do not repeat. One netlist placed at -81.6, -150.4
and -127.5 ps on two sets of partition views and two thread counts, with
the same paths worst each time: the allocator's decision from its input
registers (about 1,040 ps of logic and wire at SS) and the credit counters'
updates from it. The worst path of the seven-thread run on the last views
runs from `in_credits[61]` through the counter compare (three MAJ stages),
the pick and two buffered wires of 70 and 89 ps to `last_win[65]`, and
several of its gates are RVT cells that the placement's repair left in
place. The repair log shows why: one call of `repair_timing` took the run
from -330 ps to -150.4 ps and stopped with 1,329 endpoints failing, and a
second call on the saved database, with the same settings, reached -110.0 ps
(TNS -22.3 ns). The flow now calls it three times. The first call's result
differs between the two seven-thread runs (-150.4 and -135.5 ps), although
the netlist, views and flow ahead of it are the same, so global placement at
seven threads did not repeat exactly on this loaded machine either. The figure of -37.2 ps of the netlist of commit bc028e0 was one
placement of a different netlist, and with three repair calls this netlist
reaches -78.7 and -89.0 ps. The picture runs/teulon_rxb_place_trial.png is
the seven-thread run with three repair calls.

Not done
--------

No tree, route or sign-off followed any of these placements, and no routed
partition of the current RTL exists. The partition's placement was run once
at six threads on each RTL. Apart from the repeated repair, no flow setting
was changed for the top's register paths.
