Partition: RTL timing at global placement
=========================================

The partition RTL was reworked for setup at the slow corner without adding a
cycle to the first-beat path, since the testbench's `latency` run already
measures 14 cycles. Each run below is `make rxb_part-synth` then
`make rxb_part-place` on three threads, timed in the same session as in
"Partition: first synthesis and global placement" (functional mode, ideal
clocks, scan flops, 5% derates, 30 ps uncertainty, wires from placement).
All ten testbench runs passed after every change, with the same figures:
`workload` 1000, `latency` 14, `np_stream` 1000, `stall_burst` 1000.

Causes and fixes
----------------

Most failing paths had a late signal that synthesis treated as early. The
partition is synthesized with its hierarchy kept, so ABC takes every module
input as arriving at the clock edge and buries signals such as `out_ready`,
`adm_valid` or the answer pins under the logic that they should only select
at its end. The fixes prepare both outcomes from registers and leave the late
signal one gate before the register, or register it first.

- `out_ready` drove the departure queue and fetch logic. The beat assembly
  now advances into the output register or, while that is held, into a skid
  register, and the output register is a module of its own
  (`rxb_egress_hold`), so `out_ready` reaches only its load multiplexer.
- The answer took an 18-way header multiplexer before reaching the egress.
  The departure fields are registered a cycle ahead from the entry whose
  answer comes next, and the liveness of that answer is registered too.
- The admission fields reached the window's entry, hint and blocking
  registers through a multiplexer whose selects were decoded from the
  staging ring in the same cycle. The selects are registered one-hot, the
  new entry's blocking row is a safe row from stored bits in its first cycle
  and the exact row in the next, and the next free entry is chosen after
  the register.
- The slow-path selection reached the header SRAM address through the
  window's free count and a 128-way read of the arrival record. A fourth
  staging place removes the free count, the head class is registered, and
  the two candidates of each VC are checked from registers.
- The fast-path and slow-path routes compared A[31:20] behind the
  header-size select; the input register and the header read register now
  hold it already chosen.
- The egress keeps its own read phase, settles a read's accepted slots in
  the request cycle and writes every requested lane, so the slot buffer
  enables come from registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - path group
     - before (f923ec6, or the first run)
     - after (66fc916)
   * - header bank to slow-path route
     - -564 ps
     - +25 ps
   * - ingress header to fast-path route
     - -542 ps
     - +141 ps
   * - `out_ready` to the egress
     - -485 ps
     - -6 ps (output register load)
   * - admission to the window's entry and blocking registers
     - -340 ps
     - -168 ps (`win_np`), -112 ps (`entry_slot_cnt`)
   * - answer to the egress read head
     - -328 ps
     - +27 ps
   * - read phase to the slot buffer
     - -305 ps
     - -51 ps (`fill`), +36 ps (`slot_data`)
   * - slow-path selection to the header SRAM
     - -349 ps (first run)
     - -350 ps
   * - answer pins to the NP count
     - not listed
     - -254 ps
   * - ingress header to the queues' admission state
     - not listed
     - -147 ps
   * - WNS, TNS, failing endpoints
     - -522.0 ps, -1,166 ns
     - -349.8 ps, -85.6 ns, 1,531
   * - cells, flops at synthesis
     - 179,722, 24,913
     - 181,868, 26,085

The per-group figures of commit f923ec6 were not recorded, so the first
column gives those of the first run. The worst path after the change::

  u_queues/u_hdr_store/g_bank[1].hold$_SDFF_PN0_/QN   70.3    70.3
  u_queues/u_hdr_store/u_bank0/u_ram_lo/ce_in               1269.8
  slack (VIOLATED)                                          -349.8

The flops added are the skid register (288), the early departure fields
(336), a fourth staging place per VC (about 330), the exact blocking row's
key and the credit record and walk stages.

Two further runs registered the answer pins' NP look-ahead as a flag
(`win_np_leaving`) that the queues add to the NP cap. The answer pins then
reached one flop, but the flag lengthened the queues' cap compares on the
fast-path admission and the slow-path selection: -345.3 ps and -212 ns
(commit f190cbe), then -402.5 ps and -142 ns with the NP count prepared from
registers (commit f224620). Both were reverted.

Still failing
-------------

The slow-path selection still reaches the header SRAM's enable and address
in its own cycle, through the bank buffer's state, the readability checks
and the header store's address multiplexer. Registering the read request
adds a cycle between selection and admission. A trial with one more
slow-path stage gave 360 one-beat reads in 400 cycles in the queues unit
testbench's backlog case instead of 398, because staged non-posted
requests count against the NP cap, and the registered request also needs
the bank hazard checks moved a cycle ahead. The fast-path admission state
in the queues (arrival record, free counts, payload lane commits) is
computed in the cycle after the ingress route register, and its slack
depends on placement, between -147 ps and -313 ps in these runs. The NP
count still takes the answer pins into its adder (-254 ps), and the ingress
reset at the pin register misses by 70 ps across the partition.

Not checked
-----------

No clock tree, hold, capture or shift timing, and no detailed placement.
The top was not placed on these partition views; the allocator's change was
judged only by a stand-alone synthesis without wires. The SRAMs have a typical
view only, so their paths are estimates.
