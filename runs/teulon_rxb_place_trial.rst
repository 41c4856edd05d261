Top: placement of the current netlist and the fence's buffers
=============================================================

The top's netlist of the current RTL (34,422 cells, with the credit hold in
the allocator) placed at -167.0 ps (TNS -123.6 ns, 1,407 failing endpoints)
in the placement trial of "Top: size and allocator paths of the credit
hold", against -37.2 ps on the older netlist. The runs below are all on that netlist and the placed
partition's views of the same trial, with `make teulon_rxb-place` at four
threads, at SS in functional mode with ideal clocks and placement-estimated
wires. The failing endpoints are those left after the placement stage's
setup repair.

Cause
-----

The fence held its own cells (no member lay outside it after the first
legalization), but not the buffers on their nets. The timing-driven passes
of global placement keep the buffers that they insert, and the placer gives
every new buffer to the top-level region, never to the fence's group. The
last pass, at an overflow of 0.195, inserted about 3,600 buffers after the
top level had finished its own placement. The first legalization then ran
with the fence still in place and moved the buffers that lay inside it to
the nearest legal rows outside it::

  unchanged flow, four threads (flow of commit f139b11)
  legalization after global placement:  11,393 cells moved, 115,835 um in all
  wire length                           938,901 um -> 1,072,262 um (+14%)
  placer's buffers in the spine         9,503: 26 inside the fence,
                                        8,691 in the rows above and below it,
                                        786 past its ends

Of the 9,477 placer's buffers outside the fence, 7,727 joined only cells
inside it. Each buffered net of the allocator and the credit counters thus
ran from the middle of the spine's height out to its top or bottom rows
and back, with buffers along those rows. The worst path of this run starts
at the allocator's `last_credits[93]` (x = 595 um) and ends at egress 6's
`data_q[70]` (x = 710 um), and seven of its buffers sit at y = 502 to 506
um or at y = 546 um, while its gates lie at y = 514 to 533 um. The trial's
two 225 um wires of about 200 ps each are driven by two of the placer's
buffers (`place12660`, `place11887`), whose places were not read, since the
trial's database was not kept.

The older netlist placed with the same flow and the same mechanism, so the
cause of its better figure was not traced. Its timing-driven passes may
have kept fewer buffers on the fenced nets, and placements of one netlist
are known to spread by more than 100 ps from small changes ("Top: rebuild on
the routed partition's abstract", Placement).

Fix
---

The fence is now removed right after global placement, before the first
legalization (flow/teulon_rxb/place.tcl), so that the placer's buffers stay
where the resizer put them along their nets. Legalization then moves cells
by 0.1 um on average and 23.6 um at most, and 15 of the fence's cells end
outside its box.

The fence is also narrower, x = 330 to 700 um instead of 260 to 750 um. At
the old width the group filled 35% of the fence's free area, and its
registers spread over x = 308 to 723 um. At 370 um it fills 47%, just under
the placement's density of 0.50, and the placed wire length falls by 5%.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worst path
   * - trial, unchanged flow, seven threads
     - -167.0
     - -123.6
     - 1,407
     - `u_alloc.in_class[14]` to `u_alloc.after_data[28]`
   * - unchanged flow, four threads
     - -152.8
     - -114.5
     - 1,402
     - `u_alloc.last_credits[93]` to egress 6's `data_q[70]`
   * - timing-driven passes keep no buffers (`-keep_resize_below_overflow 0`)
     - -566.0
     - -450.3
     - 1,581
     - `u_alloc.ans_granted[15]` to `u_alloc.plain_data[31]`
   * - fence removed before the first legalization
     - -59.0
     - -0.9
     - 26
     - `out1_ready` to `u_part1/out_ready`; the top's registers -43.1 ps
       (`u_alloc.ans_granted[15]` to `u_alloc.plain_data[257]`)
   * - the same, and the first timing-driven pass keeps no buffers
       (`-keep_resize_below_overflow 0.3`)
     - -59.0
     - -19.9
     - 939
     - `out1_ready` to `u_part1/out_ready`; the top's registers -53.7 ps
       (egress credit `data_q`)
   * - fence removed before the first legalization, fence x = 330 to 700 um
     - -59.0
     - -0.8
     - 20
     - `out1_ready` to `u_part1/out_ready`; the top's registers -41.4 ps
       (`u_alloc.ans_granted[14]` to `u_alloc.plain_data[256]`)
   * - the same flow at three threads
     - -179.5
     - -49.7
     - 1,020
     - to `u_alloc.plain_data[255]`

The run without kept buffers was the first fix tried, since it keeps the
placer's buffers out of the fence's way. Its high-fanout nets then had no
buffers during placement, and the repair after it laid the deduction nets
(`take_data`) as chains of repeaters back and forth along the spine: the
worst path runs from x = 517 um to 313, 623, 292, 525 and 341 um before it
ends at 595 um, through 18 buffers, and the stage began its setup repair at
-1,264 ps.

The first timing-driven pass, at an overflow of 0.63, keeps about 2,190
buffers that the top level places while the fence's cells are still
gathered at its middle. Few of them outlive the second pass: of the
placer's 1,551 buffers in the spine outside the fence in the fixed flow,
only 114 join nothing but cells inside it. With that pass made virtual, the top level ended its
placement at iteration 285 instead of 816, the wire length after placement
was 1,182,592 um against 951,296 um, and 939 endpoints failed. It is not
kept.

With the fence removed before legalization, 8,046 of the 9,597 placer's
buffers in the spine lie inside the fence's box, and the first
legalization lengthens the wires by 0.3% (946,206 to 948,628 um). The
trial's worst endpoint, `after_data[28]`, has 11.1 ps of slack. The narrower fence brings the wire length after placement
from 951,296 to 900,906 um, and the endpoints that still fail are the same
two groups (the place report's end list of the top's registers, grouped by
name)::

  fence x (um)   WNS (ps)  endpoints  TNS (ns)  endpoint group
  260 to 750       -59.0       8       -0.5     u_part<p>/out_ready
                   -42.3      12       -0.4     u_alloc.plain_data[]
  330 to 700       -59.0       8       -0.5     u_part<p>/out_ready
                   -41.5      12       -0.3     u_alloc.plain_data[]

The difference between the two widths is well inside the spread of single
placements, so the narrower fence is kept for its shorter wires rather than
for its slack.

The `out_ready` miss does not depend on the placement. The die pin's input
delay is 550 ps and the placed partition view asks for 443.9 ps of setup at
the pin, so with the clock's 30 ps of uncertainty the budget is short by 24
ps before any wire::

  550.0  input external delay
   25.9  out1_ready and its port buffer (BUFx6f)
    9.2  wire to u_part1/out_ready                      585.1
  1000.0 - 30.0 uncertainty - 443.9 library setup        526.1
  slack                                                  -59.0

The worst path of the top's registers, at both widths, is one of the plain
stage's subtractions of egress 7 (counters 42 to 44). At the old width its
registers lie at x = 407 to 424 um while egress 7's counters lie at x = 645
to 696 um, the path runs four times between x = 407 and 650 um, and its
last stretch, from x = 645 to 453 um, takes 145 ps at one buffer. At 330 to
700 um the same registers lie at x = 426 to 439 um and the path takes the
same turns. The plain registers of every egress port gather near the
allocator's input registers (median x = 584 to 606 um for seven of the
eight ports), whatever side the port's counters lie on, probably drawn there
by the fit compares of their eight streams.

The layout picture of the last placement (fence x = 330 to 700 um, four
threads) is runs/teulon_rxb_place_trial.png.

The same flow at three threads placed at -179.5 ps, TNS -49.7 ns, with 1,020
failing endpoints, the plain stage's updates worst (77 endpoints, to
-179.5 ps), then the credit counters' `data_q` (-109.0 ps) and the
allocator's after_data (-106.5 ps). Its fence region needed 2,935
iterations and seven routability reverts (GPL-0087), against about 2,090
iterations and four reverts in every four-thread run. The wide fence was not
run at three threads, so whether the narrower fence or the thread count
makes this spread is not known. The fixed flow's -59.0 ps is thus one draw
of a placement that can miss by three times as much.

Not done
--------

Each setting was run once at four threads, the fixed flow once more at
three, and no run was made at seven threads, the thread count of make's
default. No tree, global route, detailed route or
sign-off was run on the new placement. The fence's box now holds about
8,000 buffers that stood in the rows above and below it before, and whether
the detailed route still converges in the spine's middle is not checked.
The `out_ready` budget belongs to the constraints and the partition, and is
left as it is here.

Seven threads on the routed partition's abstract
------------------------------------------------

`make teulon_rxb-place` was then run as make's default: seven threads, the
flow of commit 9bd69c5 (this fence), the floorplan on the abstract of the
routed partition of commit e52704b, and the placed partition's views of that
RTL for timing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS at SS (ideal clocks)
     - -80.5 ps, -101.9 ns
   * - worst top-register endpoint
     - -54.8 ps, `u_alloc.plain_data[152]`
   * - cells without taps and end caps
     - 44,915

Most of the TNS is on the die's `out<p>_data` outputs of all eight ports,
down to -80.5 ps on bit 96. The partition's placed view gives that pin
462.9 ps from its clock, since the partition's output ring now puts a
multiplexer and the head pointer's fanout ahead of the `out_` pins, and the
top then has 550 ps of output budget. Inside the partition the same pins
placed at -72.6 ps against their own budget and were at -25.0 ps after the
tree's setup repair ("Partition: layout on the current RTL"), so the routed
partition's views will give them less delay than the placed view. The top's
own registers are at -54.8 ps, against -41.4 ps in the four-thread run.
No tree, route or sign-off of the top followed.
