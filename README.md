# Teulon-RXB

Teulon-RXB is the virtual-channel receive buffer for the eight x8 ports of a
64-lane PCIe Gen5 switch, on ASAP7 at 1.0 GHz. Each port has a hardened
partition (`rxb_part`, eight copies `u_part0` to `u_part7`) that stores the
TLPs of its link layer in eight SRAMs, sorts them into two VCs and three
classes, and offers them in an order that the PCIe ordering rules allow. The
top level (`teulon_rxb`) grants the offers against the credits of the egress
ports and holds the register port and the clock and reset control.

The design is not signed off. Both levels are globally placed; nothing is
routed. The figures below name the run that made them.

![globally placed partition](runs/rxb_part_place.png)

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| throughput, least port, full load | at least 985 beats a 1,000 cycles | 1000 | testbench `workload` at RTL, commit f923ec6 |
| first beat out, uncontended | at most 14 cycles | 14 | testbench `latency` at RTL, commit f923ec6 |
| one-beat reads with a backlog | one a cycle | 1000 a 1,000 cycles | testbench `np_stream` at RTL, commit f923ec6 |
| one-beat TLPs after an output stall | one a cycle | 1000 a 1,000 cycles | testbench `stall_burst` at RTL, commit f923ec6 |
| partition cells | 24,000 estimated, 72,000 at most in the synthesized netlist | 181,868 (26,085 flops) | `make rxb_part-synth`, commit 66fc916, runs/runs.rst |
| top cells | 11,000 estimated | 31,750 | runs/teulon_rxb_place.rst, second run |
| setup at SS, placed, partition | WNS no worse than -50 ps | -349.8 ps (TNS -85.6 ns) | `make rxb_part-place`, commit 66fc916, runs/rxb_part_rtl_timing.rst |
| setup at SS, placed, top | WNS no worse than -50 ps | -714 ps on the top's own registers, -5,918 ps through the partition views | runs/teulon_rxb_place.rst |
| partition utilization, routed | 54% | 49.7% placed in 126 x 524 um, 52.8 to 59.0% projected | `make rxb_part-check`, commit f923ec6 |
| SLVT share | at most 28% of cells | 22.7% at the first synthesis | runs/rxb_part_place.rst |
| top static IR, grid only | 1.8% of the 2.4% budget | 0.60% VDD, 0.62% VSS | runs/teulon_rxb_grid_ir.rst, run 4 |

Timing, clock, hold, IR and layout targets after placement are not run yet.

## Documents

- doc/plan.rst: the specification, with pipeline, storage, window, clocking, floorplan and budgets
- doc/interface.rst: ports, registers and behaviour at both levels
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- model/murphi/README.rst: the ordering protocol models, their cuts and counterexamples
- runs/runs.rst: the table of runs, with a record of each beside it

## Tools

The flow needs the installed tools of the ASAP7 machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
KLayout and Python 3. `make model` also needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases unchanged, signoff `lock,design,bench` at both levels, partition synthesis to global placement with its floorplan and placement checks, partition views, top synthesis, signoff `--early` on both levels |
| `make bench` | the top-level testbench on the RTL, every run |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make rxb_part-place` | partition synthesis, floorplan, pins, macros, grid, scan flops, global placement |
| `make teulon_rxb-place` | partition views, top synthesis, floorplan, grid and global placement |

## Status

Closed: the specification, interface and review table; the reference model and
the two protocol models; the full RTL of both levels; the self-checking
testbench, whose ten runs pass at RTL; the constraints of both levels in three
modes; both levels through global placement; the top's grid-only IR run.

Open:
- Size. The partition has about seven times its estimated cells and the top twice its own, so the sign-off `size` check will fail. The storage of the window, departure queue and queue unit sets the flop count.
- Timing at placement. The partition misses by 350 ps (slow-path header read) and the top's own logic by up to 714 ps (allocator depth, before its latest change, which was not placed), and the top's view of the partition is wrong on its scan enable and inputs, which have no buffer tree yet.
- Not run: scan stitching, clock trees, routing, GDS, views for hand-off, coverage, mutants, gate-level simulation and every sign-off check after `--early`.
