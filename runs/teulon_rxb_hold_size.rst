Top: size and allocator paths of the credit hold
================================================

The credit hold of commit 618eb38 kept its state per counter (48 holders,
ages and open flags), barred offers by comparing each stream with all 24
counters of its VC, claimed through three register stages per egress port,
and started a held port's round robin at the holder. The top grew from
32,583 to 39,087 cells, almost all of it in the allocator. Commit d554877
keeps one hold an egress port (valid, holder stream, class, age and a
served-last flag), takes one claim a cycle for all ports, sees a served hold
as a deduction on the held counter, and lets the holder compete in its
port's round robin. The same commit narrows the counter views to 127 data
credits and the prepared credit left to 32, since no offer exceeds
Max_Payload_Size.

Each top figure is from `make teulon_rxb-synth` (ORFS synthesis with the
partition as a black box, placed views of the partition built on commit
5425511) in a scratch copy of each RTL; the allocator figures are from `make
teulon_rxb-alloc-timing` (the allocator alone with the top's libraries and
ABC script, ideal 1 ns clock, no wires).

.. list-table::
   :header-rows: 1

   * - figure
     - before the hold (618eb38^1)
     - hold per counter (5425511)
     - hold per port (d554877)
   * - top cells, partitions as 8 cells
     - 32,583
     - 39,087
     - 34,422
   * - top flops
     - 3,800
     - 4,630
     - 3,912
   * - allocator cells alone
     - 18,947
     - 25,389
     - 19,475
   * - allocator flops alone
     - 1,256
     - 2,086
     - 1,352
   * - answer register to `last_win`
     - 556.5 ps
     - 573.6 ps
     - 562.6 ps
   * - worst register path
     - 561.8 ps (`after_data` to `last_win`)
     - 576.5 ps (`ans_granted` to `plain_data`)
     - 576.6 ps (`in_dest` to `after_data`)

From the report of the new allocator::

    Startpoint: ans_granted[10]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: last_win[87]_reg (rising edge-triggered flip-flop clocked by clk)

The paths from the answer register to `last_win` pass the same gates in
both allocators (same counter, fit, request, pick, busy), and the hold adds
no term to them: barring enters the compares on their register side. The
differences of 6 to 17 ps come from ABC's choice of cells. So do several
hundred cells of the top figure: with barring in the offer's live term
instead (one AND input on the path, as in commit 5425511) the same RTL
synthesized to 33,806 cells in a scratch copy, and removing the claim's
register stage or the completion filter made it larger, not smaller.

The top stays over its bar of 33,000 and over its count before the hold, by
1,839 cells. The hold itself adds 112 flops (the per-port state, the short
and claim registers, the claim's turn, the tick counter and the NP
advertisement flags) and their logic, less the 64 flops that the narrower
prepared credit saves. Not tried: narrower egress counters (7-bit header and
11-bit data, the largest that a legal partner can have outstanding), which
would save 96 flops.

The allocator mapping of the README before this commit (1,423 ps against
1,180 ps) was made without buffering, where fanout decides the figure, and is
not repeated by this script; no placement of the top was made on either RTL.
