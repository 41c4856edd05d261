Partition: queue unit and payload store size after the repairs
================================================================

The repairs for admission by class, the short-TLP give-back and the commit
records of each queue took the queue unit from 32,021 to 39,673 cells and the
payload store from 18,468 to 20,946, and the partition to 146,161 cells
(25,355 flops) against 137,065 on the RTL of commit d7cb204. Seven changes
in four steps take storage and duplicated ports out of the two units with the
same behaviour at their ports.

.. list-table::
   :header-rows: 1

   * - change
     - storage and logic removed
   * - entry records through one decoder
     - the credit, trim and error-flag arrays of the 256 header entries were written through five decoders, and now through one, at the end's entry or at the late write's
   * - completion order by marks
     - 96 completion stamps of 8 bits and two 8-bit counters become one mark a posted entry and one flag a completion (192 bits), with a group count a VC
   * - np stamps of VC1
     - seven bits instead of eight, since its queues hold 64 posted requests and completions together
   * - one wait a commit record
     - the write queues drain on the same cycles, so 48 3-bit waits of the payload store's records become 12
   * - open TLP index
     - kept as the place in its queue, the base put back at the output
   * - allocation count
     - one adder for the allocation and the give-back, since a header never comes while the TLP in progress has yet to end
   * - drop release
     - the two VCs' unroutable drops share one decoder, since one is taken a cycle

Synthesized cells and flops (``make rxb_part-synth``, one tree per step in a
scratch build folder):

.. list-table::
   :header-rows: 1

   * - module
     - commit e0d9b89
     - entry records
     - completion marks
     - payload records
     - allocation adder
   * - `rxb_queues`
     - 39,673 / 6,039
     - 39,056 / 6,039
     - 35,667 / 5,401
     - 35,626 / 5,401
     - 34,795 / 5,401
   * - `rxb_pld_store`
     - 20,946 / 4,286
     - 20,591 / 4,286
     - 20,953 / 4,286
     - 20,005 / 4,130
     - 20,005 / 4,130
   * - partition
     - 146,161 / 25,355
     - 145,286 / 25,355
     - 142,523 / 24,717
     - 141,397 / 24,561
     - 140,559 / 24,561

Units whose RTL did not change move by up to a few hundred cells between
these runs (`rxb_egress_fetch` 3,522 to 3,849, the VC0 window 17,842 to
17,913), while the same RTL synthesized twice gives the same count, so each
step's own gain is known to a few hundred cells.

The queue unit stays about 2,800 cells above commit d7cb204. Most of that is
the trim of each header entry (512 flops with its read port, about 3,200
cells measured by removing it), which the give-back needs for a TLP that
ends while it waits, and the staging places' trim (about 500 cells). The
payload store stays about 1,500 cells above, in the records and open TLP of
each queue that the latency bound needs.

Worst setup slack at SS on the synthesized netlists without wires (OpenSTA,
functional SDC), by endpoint group:

.. list-table::
   :header-rows: 1

   * - endpoints
     - commit e0d9b89 (ps)
     - this change (ps)
   * - whole partition
     - 107.1
     - 107.1
   * - `csr_rdata` outputs
     - 230.9
     - 230.9
   * - `out_data` outputs
     - 116.4
     - 116.4
   * - VC1 window's np count
     - 130.1
     - 130.2
   * - payload store registers
     - 277.2
     - 275.1
   * - queue unit registers
     - 221.9
     - 163.6
   * - `ofr0_valid` and `ofr1_valid` outputs
     - 57.6
     - 48.0

The worst queue unit path runs from the egress's head registers through
`errq_idx` and the 256-way read of the error flags into `errq_flag`, whose RTL
is the same in every step. Its slack was 225.0 ps at commit e0d9b89 and came
out at 196.7, 211.4, 229.5 and 163.6 ps after the four steps, and at 204.5 ps with only the drop decoder or
only the allocation adder of the last step, so it follows the mapping of the
unit rather than the change. The offer outputs lie wholly inside the
window, whose RTL did not change, and the payload store's 2 ps is of the
same order as its run-to-run spread. These paths need a look in the next
placement.

The top-level testbench (13 runs) passed on the final RTL in a tree that also
ran the queue unit of commit e0d9b89 beside each partition's and compared its
outputs every cycle, with no difference in any run. The unit benches of the
queue unit, the payload store and the ingress pass. Not checked: placement
and routing of this RTL, and hold.
