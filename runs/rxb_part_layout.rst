Partition: layout on the current RTL
====================================

The partition was built by `make rxb_part-final` on the RTL of commit
e52704b with the flow of commit 23f3d61. Two changes came from a first pass
of the same flow through the tree stage on the RTL of commit 69e0b2c, which
was stopped there:

- `out_ready` reached the enables of the egress output register's 288
  flops. After the tree and setup repair its paths still missed by 104.6 ps
  (278 endpoints): nine buffers in a row behind the load gate, and a capture
  clock 66 ps below the budgets' reference at its early arrival. Commit
  e52704b replaces the output and skid registers by a ring of two output
  registers that are written only while free, so `out_ready` moves only the
  ring's valid and pointer flops.
- The setup repair after the tree removed the eight repeaters that slew
  repair had put on `scan_in[6]`, whose chain head lies 376 um from the pin,
  and left 867 ps of slew at its SI pin (-189.8 ps). The repairs now keep
  their buffers, and in `func` the scan inputs have no setup bound, since
  `scan_en` holds every SI off in that mode (commit 23f3d61).

The flow of commit 23f3d61 also repairs setup after the tree (at most ten
passes, 10 ps of margin) and on the global routes (five passes, 5 ps), and
runs slew repair at both stages with the test pins free, so that the scan
enable tree is repaired too.

Stages
------

Global placement at six threads, the tree stage and global route at six,
detailed route at twelve. Timing is read in each stage's session with both
corners loaded, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other
   * - synthesis
     -
     -
     -
     - 145,407 cells, 25,356 flops (145,913 and 25,353 on commit 69e0b2c)
   * - global placement
     - -81.6
     - -8.3
     - -1.1 (ideal clocks)
     - 50% utilization
   * - tree, before repair
     - -164.0
     - -13.7
     - -77.2
     - -119.0 ps after slew repair (330 buffers)
   * - tree, after setup and hold repair
     - -49.0
     - -1.1
     - +9.4
     - 3,851 and 83 hold buffers in the two passes; 52% utilization
   * - global route, after repair
     - -65.2
     - -0.5
     - +5.1
     - no overflow (M2 45.8%, M3 50.9% used)
   * - detailed route (twelve threads, 1 h 01 min, 47.2 GB peak with swap)
     -
     -
     -
     - violations 46,392, 6,860, 5,369, 211, 9, 0; no antenna violation

Failing paths at global placement, by group (own script, the same
estimate):

.. list-table::
   :header-rows: 1

   * - group
     - commit 69e0b2c
     - commit e52704b
   * - `out_ready` into the output register
     - -106.2 ps, 256 endpoints
     - none
   * - `csr_rdata`, `csr_ack`, `csr_err` against their output budget
     - -82.1 ps
     - -81.6 ps, 34 endpoints
   * - grants into the window's NP counts
     - -67.7 ps
     - -71.5 ps, 10 endpoints
   * - register to register
     - -10.8 ps
     - -13.8 ps, 2 endpoints

The ring puts a multiplexer and the head pointer's fanout ahead of the `out_`
pins, which placed at -72.6 ps on `out_data[96]` against 600 ps of output
budget; after the tree they were at -25.0 ps.

After global route the 13 failing endpoints are the VC1 window's NP count
behind `gnt1_granted` (-65.2 ps)::

    gnt1_granted (in)                        1094.9
    input28470/Y (BUFx6f_ASAP7_75t_SL)       1114.5
    u_window/g_vc[1].u_vc/_29947_/Y (AND4x1)  1149.5
    u_window/g_vc[1].u_vc/_29948_/Y (AND4x2)  1201.5
    ...
    u_np_count/count[1]/D                    1389.3

The grant arrives 650 ps after the budgets' reference, the mean register
clock arrival at its late value (438.9 ps), while the counter's flop takes
its clock at 389.1 ps at its early value, so some 50 ps of the 350 ps inside
the partition go to the tree's insertion and the derates.

Layout targets on the final database (`checks/layout_targets.py`): SLVT
15.33% of the standard cells (at most 28%), hold buffers 4,668 cells or
1.51% of the cell area (under 10%), utilization 51.74% against 54%.

Final database
--------------

The flow's own timing of the final database with its extraction (both
corners loaded, `func` constraints, propagated clocks; not sign-off's
timing):

.. list-table::
   :header-rows: 1

   * - figure
     - this layout
     - layout of commit 260f66c (sign-off)
   * - setup at SS
     - -59.0 ps, 75 endpoints, TNS -1.1 ns
     - -148.9 ps, 641 endpoints, TNS -36.3 ns
   * - hold at FF
     - -1.4 ps, one scan link (`u_ingress/u_route/out_hdr[62]` SI)
     - -5.8 ps, four scan links
   * - pins over the 200 ps slew limit
     - 5, worst 214.5 ps, in the route units
     - 31, on the scan enable tree

The worst setup endpoints are the VC1 window's NP count behind
`gnt1_granted`, as after global route. No repair was made on the routed
database.

Sign-off
--------

`signoff run signoff/rxb_part.toml --only
lock,design,bench,gatesim,logic,layout,decks,timing,project -j 2` was
started on this layout and stopped unfinished. By then it had passed lock,
design, bench, structure, equivalence (with `scan_en` and `test_mode` at 0),
grid, LVS (metal and vias traced to the cells' pins), placement, crossings,
macros, power and IR (static drop 0.50% on VDD and 0.55% on VSS with ideal
supplies at the M6 pins), and failed size (listed in pending). The
gate-level runs were still building, and RTL pairing, routing, DRC, timing,
clocks and electrical had not run. `checks/clock_tree.tcl` needs that run's SPEF and was not run.
