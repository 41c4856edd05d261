Top: a fence for the allocator and the credit counters
======================================================

The RTL of commit bc028e0 placed at -389.1 ps (TNS -306.7 ns) with the
egress credit counters' registers spread from x = 0 to 1,050 um along the
spine, and placements of one netlist at six threads parted in the initial
placement's first iteration (runs/teulon_rxb_top_rtl.rst). The placement
stage now fences the two units into the spine's middle during global
placement (flow/teulon_rxb/place.tcl).

The group is every movable register whose name starts with `u_alloc` or
`u_egress_credit` (2,297; the allocator's input registers are laid into rows
before and stay fixed) and every logic cell whose loads all lie in the group,
found by walking back from the registers: 28,783 cells of the top's 32,657.
The fence spans x = 260 to 750 um, over partitions 2 to 5, and the spine's
height less 6 um at each end (y = 506.3 to 545.9 um), so that the answer,
register bus and credit input stages laid into the lowest and highest rows
keep their room. It is an exclusive region for global placement and the
first legalization, and is removed before the repairs, so that their buffers
go where the nets need them. All 28,783 cells lay inside it after the first
legalization.

Runs
----

All on the synthesized netlist of the RTL of commit bc028e0 and the grid of
the last session's build, seven threads, the placed partition's views, at
SS in functional mode with ideal clocks and placement-estimated wires:

.. list-table::
   :header-rows: 1

   * - fence in x (um)
     - placer step limit
     - result
     - WNS (ps)
     - TNS (ns)
     - legalized wire length (um)
   * - none (last session, eight threads)
     - 1.05 (default)
     - placed
     - -389.1
     - -306.7
     - 1,354,512
   * - 260 to 750
     - 1.05
     - stopped at iteration 570 with GPL-0307 (divergence): the fence's
       overflow stayed at 0.56 to 0.94 while the rest converged
     - not run
     - not run
     - not run
   * - 300 to 720
     - 1.05
     - placed
     - -157.5
     - -87.2
     - 1,062,085
   * - 260 to 750
     - 1.03
     - placed
     - -70.1
     - -35.9
     - 1,050,688

The last is the flow's placement (place.tcl sets -max_phi_coef 1.03). The
first runs at 300 to 720 um and at 1.03 stopped at the check after the first
legalization, on an error of the new script (a tie cell of the group, which
repair_tie_fanout had replaced, was looked up); the corrected script was run
again on both.

The credit counters' registers now lie between x = 300 and 790 um, and the
allocator's between 300 and 700 um. The worst top endpoints at placement
(flow/teulon_rxb/place.tcl's end report, grouped by register name)::

  WNS (ps)  endpoints  TNS (ps)  endpoint group
    -70.1       88      -4,799   u_alloc.after_data[]
    -68.8      132      -7,286   u_egress_credit.g_egress[].data_q[]
    -65.9        8        -457   u_alloc.after_data[] (no reset)
    -63.6       41      -2,144   u_alloc.plain_data[]
    -63.1       72      -3,715   u_egress_credit.g_egress[].hdr_q[]
    -57.3       15        -764   u_alloc.plain_data[] (no reset)
    -52.9       42      -2,021   u_alloc.last_win[]
    -48.4        2         -95   u_alloc.ans_granted[]

These are the allocator's and the credit counters' own updates, within
about 70 ps of the 5% bar; no path of the register port, the reset copies
or the south margin is among them.

Not done: the fenced placement was not repeated at the same thread count,
so its repeatability is not measured; the two runs at 300 to 720 um (the
first stopped after global placement) ended global placement at different
wire lengths, 936,102 um at iteration 1,058 and 918,142 um at iteration
1,066. The layout picture is runs/teulon_rxb_place.png.

After the tree and global route
-------------------------------

The same placement through the flow's scan, tree and global route stages
(14 threads; flow of commit 405a992):

- Scan: 3,780 flops, top segments of 472 to 475 cells with their lockup
  latches; the 24 south margin flops lead their runs.
- Tree: the partition clock pins at 705.9 to 717.3 ps at SS; 12 repeaters
  after the top's gate bring its registers from 838.0 ps to the partitions'
  registers at 1,162.1 ps.
- Hold, after the tree stage's two bounded passes: -60.7 ps at FF (from
  -149.0 ps), with 5,538 hold buffers (4,359 and 1,179, each pass stopped at
  its buffer bound).
- Setup after the tree: -213.3 ps, TNS -129.1 ns (estimated wires).
- Global route: 284 overflow (M6 185, M4 63, M2 34, M3 2), against 2,117 on
  the RTL of commit 9f1458b without the fence; setup -286.1 ps (TNS
  -263.2 ns) and hold -107.6 ps on global-route wires.

The worst setup paths after the tree (placement-estimated wires, SS, read
with report_checks on the tree stage's database) are the allocator's and the
credit counters' own updates, now limited by the clock rather than by wire::

  u_egress_credit.g_egress[7].data_q[47]/CLK    1249.8 (clock, late)
  .. 21 cells: comparison chain (MAJx2) ..       1038.7  2288.5
  u_alloc.after_data[97]/D                               2288.5
  capture clock 1030.6 (early) + 1000 - 30 uncertainty
    + 92.2 common path - 18.1 setup                      2074.7
  slack                                                  -213.8

The data path takes about 1,040 ps, which is the -70 ps of the placement;
the rest is the clock. The registers of the two units reach their clock pins
between 1,158 and 1,254 ps at SS (5th to 95th percentile 1,163 to 1,227 ps),
so that a launch at the late end and a capture at the early end lose about
100 ps to skew, and the derates on the part of the tree that the two do not
share take about 35 ps more. The worst group endpoints after the tree (the same
read for every endpoint, -format end, grouped by register name; TNS
-128.5 ns)::

  WNS (ps)  endpoints  TNS (ns)  endpoint group
   -213.8       16      -2.7     u_alloc.after_data[] (no reset)
   -208.9       96     -16.4     u_alloc.after_data[]
   -198.4        8      -1.5     u_part<p>/out_ready
   -183.5       34      -3.3     u_alloc.plain_data[] (no reset)
   -177.7      230     -17.3     u_alloc.plain_data[]
   -169.2      457     -39.9     u_egress_credit.g_egress[].data_q[]
   -159.0      336     -29.0     u_egress_credit.g_egress[].hdr_q[]
   -129.2       16      -1.7     u_alloc.ans_granted[]
   -124.0      120     -13.0     u_alloc.last_win[]
    -81.5       44      -1.2     u_spine<p>.ret_hit[]
    -71.8       37      -1.1     u_part<p>/chint[]

The allocator's after_data and plain_data updates and the credit
counters need either a second cycle in the RTL or a tree whose skew among
the 3,681 registers behind the top's gate is well under 100 ps; neither is
made yet.

Where the skew among the top's registers comes from
---------------------------------------------------

Traced on the tree stage's database (SS, clock wires on M5): the earliest
register of the two units (u_alloc.in_credits[35], 1,157.6 ps) and the
latest (u_alloc.after_data[72], 1,246.0 ps at its leaf buffer) share the
gate, the 12 repeaters after it and the builder's tree down to its second
level (969.6 ps). The late one's branch then runs to x = 821 um and back,
and ends in a repeater that the builder's long-wire repair put on the leaf
level (a BUFx16f driving 12 leaf buffers), whose leaf buffer 87 um away is
reached 106 ps later. The builder laid its H-tree over a sink region of
981 x 50 um (the whole spine, since the spine stages' registers are on the
same gate) in five levels, leaving leaf regions of about 120 x 13 um with
ten clusters each, and it repaired seven long wires of that tree.

A tree stage run with the sink clusters held to 20 um across (from the
builder's own choice of 50) gave the same spread, 1,150 to 1,258 ps (5th to
95th percentile 1,155 to 1,232 ps, against 1,159 to 1,223 ps), and still
five long-wire repeaters; it was not taken further.

Two tree stage runs split the top gate's net at the builder's input: the
2,943 registers inside the fence's box went onto a net of their own behind
one BUFx12f at the fence's middle, and the builder was given that net beside
the gate's (scratch copies of flow/teulon_rxb/cts.tcl, one thread, on the
scan stage's database of this placement; read before the tree stage's
repairs, SS, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - tree
     - the two units' registers (ps)
     - spine stage registers (ps)
     - setup, worst groups (ps)
   * - the flow's (one net)
     - 1,154 to 1,250
     - 1,148 to 1,263
     - -528.4 u_alloc.last_win, -523.2 ans_granted, -424.6 u_part<p>/chint,
       -218.4 after_data; TNS -187.9 ns
   * - split, with -no_insertion_delay (as the flow)
     - 1,349 to 1,374
     - 1,038 to 1,366
     - not read
   * - split, without -no_insertion_delay
     - 1,246 to 1,271
     - 1,062 to 1,263
     - -505.1 u_part<p>/chint, -442.5 last_win, -438.4 out_ready,
       -432.3 ans_granted, -354.6 u_spine<p>.ret_hit, -279.7 on 2,048
       u_part<p>/rx_data pins; TNS -384.4 ns

The split tree brings the two units' registers within 25 ps of each other,
but with the builder told of the branch's own delay it leaves them about
80 ps after the spine stages and the register port, and the die port and
partition input paths then lose up to 250 ps: their budgets are taken at
the register whose clock arrival is nearest the mean (the sign-off SDC
helper's reference pin), which the later branch moves. Neither split run
was taken through the tree stage's repairs, so neither is a result for the
flow's timing; the flow keeps the one-net tree. A split with the branch
balanced to the spine stages by the tree stage's own delay chains, and the
reference pin's effect on the port budgets, are the next steps here.

Detailed route
--------------

The global route above through flow/teulon_rxb/drt.tcl (eight passes, 14
threads): 47,031, 16,535, 16,385, 3,235, 1,661, 1,473, 1,300 and 1,265
violations after passes 0 to 7, in 1 h 59 min (passes of 25.5, 30.8, 18.5,
13.6, 7.6, 6.2, 5.2 and 4.9 min), at most 19.0 GB. check_antennas found no
violation, so the antenna round did not run. The runs on the old RTL's
global route (2,117 overflow) had 53,598, 15,908, 14,333, 2,474, 1,607,
1,368, 1,276 and 1,155 after the same passes.

The 1,265 left (reports/route_drc.rpt of the route stage) are 352 metal
spacing, 338 shorts, 277 end-of-line keep-out, 207 end-of-line spacing, 72
cut spacing, 17 recheck and 2 cut shorts, and they lie in two places:

- 451 along the die's south edge, in the groups of each partition's `rx`
  input pins (x = 50 to 1,050 um, y < 5 um), 449 of them on M5: spacing
  and end-of-line spacing between the pins' wires and VSS metal on M5 at
  the core's south edge (for example rx1_data[76] against VSS at y = 0.23 to
  0.24 um); what that VSS metal is was not read.
- 541 in the spine at x = 500 to 600 um, most of them at x = 530 to 560 um
  and y = 500 to 520 um, where the allocator's input registers are laid into
  rows of 24 um before global placement and the offers of all eight
  partitions end: shorts and end-of-line keep-outs, 258 on M3, 120 on M4,
  97 on M2, 29 on M5 and 37 on vias.

The rest, 16 to 51 in each 100 um of the spine, spread along it. The next
route needs the die's rx pins kept clear of that supply metal and the
allocator's input registers spread over a wider span; neither is made.
