Top: the first sign-off run on a routed top
===========================================

`signoff run signoff/teulon_rxb.toml --only
lock,design,bench,gatesim,logic,layout,decks,timing,project -j 12` on the
top's final database and GDS of the fenced placement (runs/teulon_rxb_fence.rst:
RTL of commit bc028e0, flow of commit 405a992, eight passes of detailed
route with 1,265 violations left), with the routed partition of commit
260f66c and its views. Coverage and mutants were left out, since CI runs
them. The configuration was that of commit 88a3d6e; the structure and
crossing entries of commit 2e14bd6 were tried afterwards in a run of their
own (below).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed, and why
   * - lock, design, bench, size, placement, equiv, grid, rtl, parasitics,
       corners, power
     - pass
     - equiv and rtl compared with scan_en and test_mode low, the scan
       outputs left out
   * - frozen, rebuilt, antenna
     - N/A
     - nothing frozen, no rebuilt view, no antenna rules in the kit
   * - structure
     - fail, then pass
     - reg_addr[1:0] unread; the specification ignores them (byte address of
       32-bit registers, Interface, Register port), and commit 2e14bd6 lists
       them under [[allow]], with which the check passes
   * - crossings
     - fail
     - the top's configuration listed no crossing. With the entries of
       commit 2e14bd6 (the two raw resets, the register port's request and
       acknowledge synchronizers, its held request fields and answer, the
       scan enable register and two scan links into reg_clk flops) 11 of 12
       items pass; the synchronizer item fails because each synchronizer's
       first stage also drives the scan input of an unrelated flop
       (u_ack_sync.meta to req_wdata[21], u_req_sync.meta to rdata_q[16]).
       Commit 370d3ca's scan stage sets each second stage right after its
       first in the chain (checked on a scratch scan of this placement: each
       first stage then drives only its second stage's D and SI); the top has
       not been rebuilt with it
   * - gatesim
     - fail, 0 of 24
     - every run of the synthesized and the final netlist fails in the first
       one or two cycles, from every start (three random, all ones), on
       assertions inside the partitions (rxb_hdr_store line 56, one read
       port at a time; rxb_queues line 994). The partitions' assertions are
       disabled only while their rst_n is low, and at the top that reset
       comes from a spine register that is itself random, or high, until
       the die's reset has passed the reset synchronizer and the reset
       registers, so the partitions run for a few cycles on a random state.
       Not mended
   * - macros
     - fail
     - the layout was made with the placed partition's abstract, whose
       obstructions stop 0.2 um (west) and 0.6 um (east) short of the routed
       partition's: 12 differences. Commit 2e14bd6 builds the top on the
       routed abstract from the floorplan on; not rebuilt
   * - electrical
     - fail
     - 529 pins over the slew limit at SS, 403 at TT, 397 at FF in each
       mode, worst 2.8 ns at the input of repeaters that repair_design put on
       long nets at the tree stage (wire23648/A, wire23707/A): the global
       route stage does no slew repair on this top (settings.tcl), and the
       detailed route's detours and unrouted violations lengthen these nets
   * - slack
     - fail, 35 of 54
     - func at SS: setup -493.3 ps, 2,313 of 6,953 endpoints, TNS -410.3 ns,
       worst u_alloc.last_credits[36] to u_alloc.plain_data[326] (a data
       path of 1,212 ps with the route's detours, launched at 1,397 ps and
       captured at 1,068 ps); hold -187.3 ps, 123 endpoints, worst
       u_regport.rx_ready_q[0] to u_regport.core_rdata[8]. func at FF: hold
       -172.2 ps, 1,608 endpoints. capture at SS: setup -1,934 ps, worst the
       scan enable register to the SE pins of the south margin's ready
       stages; hold -331.8 ps, worst the rx7_sop_dw4 port into partition 7

Checks that ended later in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed, and why
   * - ir
     - pass
     - static drop at the full workload's power, with ideal supplies at the
       bump points: 1.37% on VDD and 1.35% on VSS, against the top's 1.8%
   * - sdc, exceptions
     - pass
     - four exceptions inside one clock are noted as needing the project's
       proof or assertion (teulon_rxb.func.sdc lines 51, 54, 62 and 63)
   * - clocks
     - fail, 12 of 18
     - port registers' clock arrivals spread 130.6 ps at SS from their mean
       (bar 50 ps; 36 of 232 port registers over, worst the lockup latch of
       chain 1), and 13 clock pins over the 60 ps slew bar at TT (worst
       114.4 ps at u_spine7.spine_rst_n)
   * - lvs
     - fail, 5 of 7
     - 35 shorts, VDD to VSS among them, where the detailed route left its
       violations; and 7,200 n-wells reported as reaching no tap, all given
       at the centres of the partitions (x = 238.3, 363.6, 488.5, 613.3 and
       988.3 um among them, y = 252.18 um), inside the partitions' GDS, whose
       own sign-off run passed this item; the cause was not traced. The kit
       has no LVS deck, so the check traces metal and vias to the cells' pins
       and extracts no device
   * - constrained
     - fail, 25 of 26
     - the paths between clk and reg_clk into the register port's reg_clk
       flops' scan enable pins (from the scan enable register, under a false
       path in the SDC) and from the scan link into u_regport.scratch[26]'s
       SI have no bound; a false path does not count as one

Routing, DRC, levels and goals had not ended when this record was written:
the DRC step reads the GDS in 1,188 windows, of which 844 were done after
110 minutes.

The power check passed; the top's own cells draw 16.5 mW (the sum over
power/instances.tsv), and each partition counts with the 124.7 mW of its own
run; the block's total was not read.

The shift workload's power and drop run at the top (`-D workload=shift -D
tag=-shift --only power,ir`) was not made.

Own scripts on the same layout
------------------------------

checks/layout_targets.py on the final database: SLVT 16.29% of the
standard cells (bar 28%), hold buffers 5,538 cells and 6.52% of the
standard-cell area (bar 10%), partition channels 5.85 to 6.28 um (bar 12),
nothing in the keep-out; all four pass.

checks/clock_tree.tcl on the final database with the sign-off run's SPEF
of each corner, in each mode:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - bar
   * - partition clock pins, latest less earliest (ps)
     - 122.5
     - 106.3
     - 97.7
     - 20
   * - latest partition clock pin (ps)
     - 798.6
     - 638.5
     - 547.2
     - about 250 planned
   * - skew across the block, top registers on clk and the partitions'
       registers (ps)
     - 1,023.8
     - 805.9
     - 678.4
     - 100
   * - insertion delay, func (ps)
     - 1,312.9
     - 1,031.4
     - 868.3
     - 595
   * - insertion delay, shift phases 0 to 3 (ps)
     - 1,312.9, 1,231.6, 1,125.6, 1,112.6
     - 1,031.4, 979.4, 886.0, 876.1
     - 868.3, 838.7, 752.3, 744.6
     - 714
   * - shift phase spacing at the partition clock pins (ps)
     - 879.0 to 1,087.9
     - 893.7 to 1,077.8
     - 902.3 to 1,071.9
     - 900 to 1,100
   * - worst clock-path slew (ps)
     - 216.1
     - 209.1
     - 207.8
     - none in the SDC

The partition clock pins, 11.4 ps apart on placement-estimated wires at
the tree stage, are 122.5 ps apart on the routed wires: the trunk's
branches, balanced by buffer count on estimated wires, were not balanced
again after routing. The block skew and insertion figures take every
register on clk, the south margin's ready stages included.

checks/flat_sta.tcl (both netlists, the top's SPEF and each partition
copy's, propagated clocks): `func` at SS, setup -493.3 ps (TNS -902.0 ns)
and hold -187.3 ps; `func` at FF, setup -56.4 ps (TNS -3.5 ns) and hold
-172.2 ps; the worst figures equal the top's own run. The other four mode
and corner runs were started and stopped unfinished to leave the cores to
the sign-off run.
