# Teulon-RXB

Teulon-RXB is the virtual-channel receive buffer for the eight x8 ports of a
64-lane PCIe Gen5 switch, on ASAP7 at 1.0 GHz. Each port has a hardened
partition (`rxb_part`, eight copies `u_part0` to `u_part7`) that stores the
TLPs of its link layer in eight SRAMs, sorts them into two VCs and three
classes, and offers them in an order that the PCIe ordering rules allow. The
top level (`teulon_rxb`) grants the offers against the credits of the egress
ports and holds the register port and the clock and reset control.

The design is not signed off. Both levels are placed and have clock trees;
the partition is globally routed, and its detailed routing has not finished.
No level has a GDS, so `signoff` has run only up to `--early`. The figures
below name the run that made them.

![partition after global route](runs/rxb_part_grt.png)

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| throughput, least port, full load | at least 985 beats a 1,000 cycles | 1000 | testbench `workload` at RTL, commit 40a1622 |
| first beat out, uncontended | at most 14 cycles | 14 | testbench `latency` at RTL, commit 40a1622 |
| one-beat reads with a backlog | one a cycle | 1000 a 1,000 cycles | testbench `np_stream` at RTL, commit 40a1622 |
| one-beat TLPs after an output stall | one a cycle | 1000 a 1,000 cycles | testbench `stall_burst` at RTL, commit 40a1622 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | partition meets both; top 23 of 30 and 13 of 20 (open) | `signoff run --only mutants` in CI, commit 40a1622, doc/verification.rst |
| coverage | 90% of lines and branches | partition 99.86% and 99.67%, top 99.88% and 99.70% | `signoff run --only coverage`, doc/verification.rst |
| partition cells | 24,000 estimated, 72,000 at most in the synthesized netlist | 181,852 (26,086 flops) | `make rxb_part-synth`, commit 40a1622, runs/runs.rst |
| top cells | 11,000 estimated | 35,527 after placement repair (31,749 at synthesis) | `make teulon_rxb-place`, commit 40a1622, runs/runs.rst |
| setup at SS, placed, partition | WNS no worse than -50 ps | -347.8 ps (TNS -106.5 ns) | `make rxb_part-place`, commit 40a1622, runs/rxb_part_clock_root.rst |
| setup at SS, placed, top | WNS no worse than -50 ps | -548.5 ps on the top's own registers (allocator -349 ps); the partitions' scan enable pins read -5.7 ns through the placement-stage views | `make teulon_rxb-place`, commit 40a1622, runs/runs.rst |
| partition skew | at most 80 ps | 81.8 ps at SS, estimated wires (65.0 ps with the bf93b09 RTL) | `checks/clock_tree.tcl` on the clock tree stage, runs/rxb_part_clock_root.rst |
| partition insertion delay | about 300 ps of the 595 ps | 500 to 582 ps | the same |
| SRAM clock ahead of its registers | about 40 ps | -11.3 to +34.9 ps (open) | the same |
| hold buffers | under 10% of cell area | 1.53% (5,037 buffers) in the partition, bf93b09 RTL | `checks/layout_targets.py` on the clock tree stage, runs/rxb_part_route.rst |
| SLVT share | at most 28% of cells | 20.9% in the partition, bf93b09 RTL | the same |
| partition utilization, routed | 54% | 52% after the clock tree and hold repair, not routed | runs/rxb_part_route.rst |
| top static IR, grid only | 1.8% of the 2.4% budget | 0.60% VDD, 0.62% VSS | `make teulon_rxb-grid-ir` on the 1,108 x 554 um die |

The partition of commit 40a1622 was taken to global route; the detailed
routing attempt, the hold-buffer and SLVT figures come from the RTL of commit
bf93b09. Setup, hold, slew, IR and layout checks on routed databases are not
run, since neither level has been routed.

## Documents

- doc/plan.rst: the specification, with pipeline, storage, window, clocking, floorplan and budgets
- doc/interface.rst: ports, registers and behaviour at both levels
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- doc/verification.rst: testbench runs, mutants and coverage
- checks/README.rst and dft/README.rst: the own layout, clock and test scripts
- model/murphi/README.rst: the ordering protocol models, their cuts and counterexamples
- runs/runs.rst: the table of runs, with a record of each beside it

## Tools

The flow needs the installed tools of the ASAP7 machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases unchanged, signoff `lock,design,bench,mutants` at both levels, partition synthesis to global placement and scan stitching with the floorplan, placement and chain checks, partition views, top synthesis, signoff `--early` on both levels |
| `make bench` | the top-level testbench on the RTL, every run |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make rxb_part-place` | partition synthesis, floorplan, pins, macros, grid, scan flops, global placement |
| `make rxb_part-scan`, `make rxb_part-cts` | partition scan chains and chain list, clock tree and hold repair |
| `make teulon_rxb-place` | partition views, top synthesis, floorplan, grid and global placement |
| `make rxb_part-final`, `make teulon_rxb-final` | each level through global and detailed route, fill, extraction, GDS and views |
| `make signoff` | every level to GDS, `signoff` on both levels with the `full` and `shift` workloads, then `make checks` and `make dft` |
| `make checks`, `make dft` | the own clock, layout, IR and flat-timing scripts; the scan shift and four-state reset simulations |

## Status

Closed: the specification, interface and review table; the reference model and
the two protocol models; the full RTL of both levels; the self-checking
testbench, whose twelve runs pass at RTL; mutants in CI, with the partition
meeting both bars; coverage above 99% at both levels; the constraints of both
levels in three modes; both levels through global placement; scan stitching
at both levels with the hand-off chain list; the partition's clock tree and
hold repair and its global route; the top's clock tree; the own check scripts
and gate-level simulations.

Open:
- Size. The partition has about seven times its estimated cells and the top three times its own. The stored headers of the window and departure queue and the queue unit's records and write queues set the flop count.
- Routing. The partition's detailed routing left 64,291 violations after its first iteration, most on M2, and needs 47 GB; it was stopped. Nothing has a GDS, so every sign-off check after `--early`, the own layout scripts on routed databases, flat timing and the final views are not run. RTL freeze is not declared.
- Timing at placement. The partition misses by 348 ps (the slow-path header read) and the top's own logic by 549 ps (partition status into the spine) and 349 ps (allocator).
- Clock tree. The partition's insertion delay is 500 to 582 ps against about 300 ps, its skew 81.8 ps against 80, and the SRAMs are not clocked 40 ps ahead of their registers. The tree's root stands at the centre of the sinks, 260 um from the clock pin, on an unbuffered trunk.
- Top mutants: 23 of 30 caught against 26 and 13 of 20 against 14; the survivors are listed in doc/verification.rst.
- The top's hold repair after its clock tree needed 9,580 buffers, mostly for die outputs and the partition register bus, because the top's registers sit about 1 ns into the clock tree to match the partitions'.
