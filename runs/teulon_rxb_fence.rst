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
