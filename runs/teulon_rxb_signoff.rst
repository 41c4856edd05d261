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
