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
prepared credit saves.

The allocator mapping of the README before this commit (1,423 ps against
1,180 ps) was made without buffering, where fanout decides the figure, and is
not repeated by this script; no placement of the top was made on either RTL.

Shared remainder
----------------

Commit 215d3d6 worked out every counter's view less the previous grant once,
as an 8-bit remainder beside its two header flags, and let both prepared
stages take it. The after stage of each stream then selected its counter's
remainder and header flag among 24 and subtracted the offer's credits, where
it selects the view, the header field and the deduction flag among 24 and the
port's deduction among 8, and subtracts twice. The results are the same
modulo 256, and every bench and unit run passed on it. The top synthesized to
322 fewer cells, but the allocator alone mapped 910 cells larger and 39.2 ps
slower from the answer register to `last_win`, so commit 460f7bc takes it out
again and the top's RTL is that of commit d554877.

.. list-table::
   :header-rows: 1

   * - figure
     - hold per port (d554877)
     - shared remainder (215d3d6)
   * - top cells, partitions as 8 cells
     - 34,422
     - 34,100
   * - top flops
     - 3,912
     - 3,912
   * - allocator cells alone
     - 19,475
     - 20,385
   * - answer register to `last_win`
     - 562.6 ps
     - 601.8 ps

The top figures are from `make teulon_rxb-synth`, the allocator figures from
`make teulon_rxb-alloc-timing`, both on each commit.

The credit counters gained little logic with the hold: the NP data flag of
each port and VC (16 flops), two AND terms on the NP hints, and outputs for
registers they already had. Mapped alone with the allocator's script, they
grew from 11,120 to 11,600 cells. Of that, 317 cells appear with the new
outputs alone, since the old module with 7-bit views maps to 11,228 cells and
the new one without its hold terms to 11,545. Most of the top's growth outside
the allocator is therefore ABC's mapping of the flattened logic, not new
function.

Other forms were synthesized the same way in scratch copies. None made the
top smaller than commit 215d3d6, so none was kept:

.. list-table::
   :header-rows: 1

   * - change on top of 215d3d6
     - top cells
     - top flops
   * - plain values registered per stream from the offers before the input register
     - 35,746
     - 3,688
   * - claim's stream read from the turn register
     - 35,064
     - 3,908
   * - held classes per port and VC shared by the barring
     - 34,396
     - 3,912
   * - the last two together
     - 34,871
     - 3,908
   * - all three
     - 34,789
     - 3,684
   * - after stage's header from the field and deduction flag again
     - 35,464
     - 3,912
   * - plain stage with its own 7-bit subtraction
     - 35,097
     - 3,912

The first removes 224 flops and still adds 1,646 cells. At this size ABC's
choices move the top's count by more than a thousand cells either way, and
the allocator's path by up to 40 ps, so a change must be judged by both
figures and not by its flops. The last two mapped the allocator's path to
602.6 and 599.3 ps.

The egress counters were not narrowed. The interface gives 8-bit header and
12-bit data fields with no smaller limit, and the bench's cases advertise up
to 250 header credits and 2,048 data credits in one report, which 7-bit and
11-bit counters would wrap.

The top stays at 34,422 cells, 1,422 over its bar and 1,839 over its count
before the hold. The scratch figures were not repeated through make, and no
variant was placed.

Placement trial
---------------

The top's netlist of this RTL (34,422 cells) was placed with `make
teulon_rxb-place` (seven threads) in a scratch build, on the placed
partition's abstract and views of commit 69e0b2c, since no routed partition
of the current RTL existed. The flow wants the routed partition's abstract
from the floorplan on, so this is a trial and not the top's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - trial (RTL of commit d554877)
     - last rebuild (netlist of commit bc028e0)
   * - setup at SS, ideal clocks
     - -167.0 ps, 1,407 endpoints
     - -37.2 ps
   * - TNS
     - -123.6 ns
     - -11.1 ns
   * - cells after placement repair, without taps
     - 44,978
     -

The worst path runs from the allocator's `in_class[14]` to
`after_data[28]`. Its gates lie between x = 400 and 685 um of the spine, and
two wires of about 225 um each, behind BUFx24 repeaters, take 217.5 and
183.8 ps at the gates they drive. Mapped alone with no wires, the
allocator's worst register path (`in_dest` to `after_data`) is 576.6 ps, so
most of the miss lies in the spine's wires. Why this netlist places so much
worse than the last one was not traced. No tree, route or sign-off of the
top was made on this RTL.

