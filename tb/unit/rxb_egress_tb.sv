module rxb_egress_tb;
  import rxb_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   dep_valid = '0;
  logic [255:0] dep_hdr = '0;
  logic [7:0]   dep_fields = '0;
  logic [3:0]   dep_class = '0;
  logic [5:0]   dep_dest = '0;
  logic [11:0]  dep_credits = '0;
  logic [15:0]  dep_hdr_idx = '0;
  logic [19:0]  dep_slot_addr = '0;
  logic [21:0]  dep_slot_cnt = '0;
  logic [5:0]   dq_free;
  logic         rd_phase = 1'b0;
  logic [3:0]   rd_en;
  logic [31:0]  rd_row;
  logic [511:0] rd_data = '0;
  logic [65:0]  commit_cnt = '0;
  logic [5:0]   open_valid = '0;
  logic [47:0]  open_idx = '0;
  logic [7:0]   errq_idx;
  logic         errq_flag = 1'b0;
  logic [1:0]   rel_valid;
  logic [15:0]  rel_hdr_idx;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_sop;
  logic         out_sop_dw4;
  logic [1:0]   out_eop;
  logic [3:0]   out_eop_dw;
  logic [1:0]   out_err;
  logic [2:0]   out_dest;
  logic         out_vc;

  rxb_egress dut (.*);

  always #1 clk = ~clk;

  localparam int PH_RANDOM = 0;
  localparam int PH_FULL = 1;
  localparam int PH_SMALL = 2;
  localparam int PH_LATENCY = 3;
  localparam int PH_BURST = 4;

  int phase = PH_RANDOM;
  int corrupt = 0;
  int errors = 0;
  int cycle = 0;
  bit running = 1'b0;

  typedef struct {
    logic [127:0] hdr;
    int q;
    int dest;
    int credits;
    int slots;
    int hdr_idx;
    int slot_addr;
    int slot_cnt;
    int body;
    int sent;
    int hdr_dw;
    logic err;
    int dep_cycle;
  } tlp_t;

  tlp_t tlps [int];
  int next_id = 0;
  int waiting [$];
  int expect_q [$];
  int out_done = 0;

  // payload and header storage of the six queues
  int hdr_free [6];
  int slot_free [6];
  int hdr_next [6];
  int slot_next [6];
  logic [10:0] alloc_cnt [6];
  logic [10:0] commit [6];
  logic [127:0] slot_image [SLOTS];
  logic [127:0] sram_view [SLOTS];
  logic entry_err [HDR_ENTRIES];
  logic entry_final [HDR_ENTRIES];
  logic [10:0] entry_fin_cnt [HDR_ENTRIES];
  int entry_q [HDR_ENTRIES];
  int tlp_of_entry [HDR_ENTRIES];
  int commit_rate = 60;
  int short_tlps = 0;
  bit force_short = 1'b0;
  int commit_order [$];
  int commit_done = 0;
  int stall_left = 0;
  bit commit_now = 1'b0;

  function automatic int rnd(int n);
    return int'($urandom_range(n - 1, 0));
  endfunction

  function automatic logic [127:0] rnd128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void commit_one(int q);
    int s;
    s = Q_SLOT_BASE[q] + (int'(commit[q]) % Q_SLOT_SIZE[q]);
    sram_view[s] = slot_image[s];
    if (corrupt != 0 && rnd(200) == 0) begin
      sram_view[s][7:0] = ~sram_view[s][7:0];
    end
    commit[q] = commit[q] + 11'd1;
  endfunction

  // slots are counted in arrival order, as the ingress writes them, so only the TLP at the
  // head of the order can be part counted, and it is the open one
  function automatic void commit_tlps(int steps);
    for (int k = 0; k < steps && commit_order.size() > 0; k++) begin
      int id;
      id = commit_order[0];
      if (commit_done < tlps[id].slots) begin
        commit_one(tlps[id].q);
        commit_done++;
      end
      if (commit_done == tlps[id].slots) begin
        void'(commit_order.pop_front());
        commit_done = 0;
      end
    end
  endfunction

  // a TLP arrives in queue q; its slots read as noise until committed
  function automatic bit make_tlp(int q, int len_max, bit full);
    tlp_t t;
    bit data;
    bit h4;
    bit td;
    int len;
    int slots;
    data = (q % 3 == 1) ? (rnd(3) == 0) : (phase != PH_RANDOM || rnd(10) != 0);
    data = data || force_short;
    h4 = 1'(rnd(2));
    td = (phase == PH_RANDOM) ? (rnd(5) == 0) : 1'(rnd(2));
    len = full ? 128 : 1 + rnd(len_max);
    len = force_short ? 5 + rnd(8) : len;

    // one beat each: five to eight DWs
    if (phase == PH_BURST) begin
      int low;
      data = 1'b1;
      low = 5 - (h4 ? 4 : 3) - int'(td);
      low = (low < 1) ? 1 : low;
      len = low + rnd(8 - (h4 ? 4 : 3) - int'(td) - low + 1);
    end
    t.credits = data ? (len + 3) / 4 : 0;
    slots = ((data ? len : 0) + int'(td) + 3) / 4;
    if (slots == 0) begin
      slots = 1;
    end

    // a TLP that ends short keeps its slots up to the one after its last written slot modulo
    // four, and the next TLP of its queue starts there; its slots by Length after the kept ones
    // are then pad, read from whatever follows
    t.sent = (data ? len : 0) + int'(td);
    t.err = (phase == PH_RANDOM) && (rnd(8) == 0);
    if (phase == PH_RANDOM && t.sent > 0 && (force_short || rnd(6) == 0)) begin
      int kept;
      t.sent = force_short ? 1 : rnd(t.sent);
      kept = (t.sent == 0) ? 1 : (t.sent + 3) / 4;
      slots = slots - (slots - kept) % 4;
      t.err = 1'b1;
    end
    if (hdr_free[q] < 1 || slot_free[q] < slots) begin
      return 1'b0;
    end
    t.hdr = rnd128();
    t.hdr[31:29] = {1'b0, data, h4};
    t.hdr[15] = td;
    t.hdr[9:0] = data ? 10'(len) : 10'(rnd(1024));
    if (!h4) begin
      t.hdr[127:96] = '0;
    end
    t.q = q;
    t.slots = slots;
    t.dest = rnd(8);
    t.hdr_idx = Q_HDR_BASE[q] + hdr_next[q];
    t.slot_addr = Q_SLOT_BASE[q] + slot_next[q];
    t.slot_cnt = int'(alloc_cnt[q]);
    t.body = (data ? len : 0) + int'(td);
    t.hdr_dw = h4 ? 4 : 3;
    t.dep_cycle = 0;
    if (t.sent < t.body) begin
      short_tlps++;
    end
    for (int k = 0; k < slots; k++) begin
      int s;
      s = Q_SLOT_BASE[q] + ((slot_next[q] + k) % Q_SLOT_SIZE[q]);
      slot_image[s] = rnd128();
      sram_view[s] = rnd128();
    end
    hdr_next[q] = (hdr_next[q] + 1) % Q_HDR_SIZE[q];
    slot_next[q] = (slot_next[q] + slots) % Q_SLOT_SIZE[q];
    hdr_free[q] -= 1;
    slot_free[q] -= slots;
    alloc_cnt[q] = alloc_cnt[q] + 11'(slots);
    entry_err[t.hdr_idx] = t.err;
    entry_final[t.hdr_idx] = 1'b0;
    entry_fin_cnt[t.hdr_idx] = alloc_cnt[q];
    entry_q[t.hdr_idx] = q;
    tlp_of_entry[t.hdr_idx] = next_id;
    tlps[next_id] = t;
    waiting.push_back(next_id);
    commit_order.push_back(next_id);
    next_id++;
    if (commit_now) begin
      commit_tlps(1 << 20);
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] expect_dw(int id, int n);
    int p;
    int s;
    if (n < tlps[id].hdr_dw) begin
      return tlps[id].hdr[32*n +: 32];
    end
    p = n - tlps[id].hdr_dw;
    s = Q_SLOT_BASE[tlps[id].q] + ((tlps[id].slot_addr - Q_SLOT_BASE[tlps[id].q] + p / 4) % Q_SLOT_SIZE[tlps[id].q]);
    return slot_image[s][32*(p % 4) +: 32];
  endfunction

  // offers in flight, each departs five cycles after it was made
  int inflight_id [$];
  int inflight_due [$];
  int offer_percent = 50;
  int dep_recent = 0;
  int dep_last = 0;

  // output checker state
  int cur_id = -1;
  int cur_dw = 0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic last_ready2 = 1'b0;
  logic [255:0] last_data;
  logic [13:0] last_ctrl;
  logic [1:0] rel_expect = '0;
  int rel_ids [2];
  int ready_low = 0;
  int beats = 0;
  int bubbles = 0;
  int phase_first = -1;
  int phase_last = -1;
  int phase_beats = 0;
  int latency_max = 0;
  int started_ids [$];

  task automatic fail(string what);
    if (errors < 10) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  // the pin multiplexers' copies of the ring's head pointer
  always @(negedge clk) begin
    if (rst_n && dut.u_beat.head_copy != {$bits(dut.u_beat.head_copy){dut.u_beat.ring_head}}) begin
      fail($sformatf("head pointer copies %b against %b", dut.u_beat.head_copy, dut.u_beat.ring_head));
    end
  end

  task automatic end_tlp(int half, int position, logic err_bit);
    if (out_eop[half] !== 1'b1 || out_eop_dw[2*half +: 2] !== 2'(position)) begin
      fail($sformatf("end of TLP %0d not flagged in half %0d DW %0d", cur_id, half, position));
    end
    if (err_bit !== tlps[cur_id].err) begin
      fail($sformatf("TLP %0d error flag %0b, expected %0b", cur_id, err_bit, tlps[cur_id].err));
    end
    rel_ids[rel_expect[0] ? 1 : 0] = tlps[cur_id].hdr_idx;
    rel_expect = rel_expect[0] ? 2'b11 : 2'b01;
    cur_id = -1;
    out_done++;
  endtask

  // one taken beat against the expected TLP stream
  task automatic check_beat();
    int p;
    int ends;
    bit starts;
    int start_id;
    p = 0;
    ends = 0;
    starts = 1'b0;
    start_id = -1;
    if (cur_id < 0) begin
      if (out_sop !== 1'b1) begin
        fail("beat without a TLP in progress has no start");
        return;
      end
      p = out_sop_dw4 ? 4 : 0;
    end
    while (p < 8) begin
      if (cur_id < 0) begin
        if (out_sop && (out_sop_dw4 ? p == 4 : p == 0) && !starts) begin
          if (expect_q.size() == 0) begin
            fail("TLP out that never departed");
            return;
          end
          cur_id = expect_q.pop_front();
          cur_dw = 0;
          starts = 1'b1;
          start_id = cur_id;
          if (phase == PH_LATENCY) begin
            if (cycle - 1 - tlps[cur_id].dep_cycle > latency_max) begin
              latency_max = cycle - 1 - tlps[cur_id].dep_cycle;
            end
          end
        end else begin
          p++;
          continue;
        end
      end
      if (cur_dw < tlps[cur_id].hdr_dw + tlps[cur_id].sent && out_data[32*p +: 32] !== expect_dw(cur_id, cur_dw)) begin
        fail($sformatf("TLP %0d DW %0d: %h, expected %h", cur_id, cur_dw, out_data[32*p +: 32], expect_dw(cur_id, cur_dw)));
      end
      cur_dw++;
      if (cur_dw == tlps[cur_id].hdr_dw + tlps[cur_id].body) begin
        end_tlp(p / 4, p % 4, out_err[p / 4]);
        ends = ends | (1 << (p / 4));
        if (p < 4 && !(out_sop && out_sop_dw4 && !starts)) begin
          break;
        end
        if (p >= 4) begin
          break;
        end
        p = 4;
        continue;
      end
      p++;
    end
    if ((out_eop & ~2'(ends)) != 2'b00) begin
      fail("end flag without an end");
    end
    if (out_sop && !starts) begin
      fail("start flag without a start");
    end
    if (start_id >= 0) begin
      if (out_dest !== 3'(tlps[start_id].dest) || out_vc !== 1'(tlps[start_id].q / 3)) begin
        fail("dest or vc of the starting TLP");
      end
    end
  endtask

  always @(posedge clk) begin
    logic [1:0] dv;
    logic [511:0] rdata;
    logic [13:0] ctrl;
    int offered;
    cycle++;

    if (running) begin
      // release of the beat taken in the last cycle
      if (rel_valid !== rel_expect) begin
        fail($sformatf("rel_valid %b, expected %b", rel_valid, rel_expect));
      end
      for (int i = 0; i < 2; i++) begin
        if (rel_expect[i]) begin
          int q;
          if (rel_hdr_idx[8*i +: 8] !== 8'(rel_ids[i])) begin
            fail("rel_hdr_idx");
          end
          q = entry_q[rel_ids[i]];
          hdr_free[q] += 1;
          slot_free[q] += tlps[tlp_of_entry[rel_ids[i]]].slots;
        end
      end
      rel_expect = '0;

      // output held until taken
      ctrl = {out_sop, out_sop_dw4, out_eop, out_eop_dw, out_err, out_dest, out_vc};
      if (last_valid && !last_ready) begin
        if (!out_valid || out_data !== last_data || ctrl !== last_ctrl) begin
          fail("output changed before it was taken");
        end
      end
      if (out_valid && out_ready) begin
        check_beat();
        beats++;
        if (phase == PH_FULL || phase == PH_SMALL || phase == PH_BURST) begin
          if (phase_first < 0) begin
            phase_first = cycle;
          end
          phase_last = cycle;
          phase_beats++;
        end
      end

      // a bubble: ready was high, a TLP departed long ago and its data is there
      if (!out_valid && last_ready && last_ready2 && (phase == PH_FULL || phase == PH_SMALL || phase == PH_BURST)) begin
        if (cur_id >= 0 || (expect_q.size() > 0 && tlps[expect_q[0]].dep_cycle <= cycle - 8)) begin
          bubbles++;
        end
      end
      last_valid = out_valid;
      last_ready2 = last_ready;
      last_ready = out_ready;
      last_data = out_data;
      last_ctrl = ctrl;
    end

    // payload store reads issued in the last cycle
    rdata = rd_data;
    if (rd_phase) begin
      for (int k = 0; k < 4; k++) begin
        if (rd_en[k]) begin
          rdata[128*k +: 128] = sram_view[4 * int'(rd_row[8*k +: 8]) + k];
        end
      end
    end
    rd_data <= rdata;
    rd_phase <= rst_n ? ~rd_phase : 1'b0;

    // error flag, noise unless the last slot was counted in an earlier cycle
    errq_flag <= entry_final[errq_idx] ? entry_err[errq_idx] : 1'($urandom);
    for (int e = 0; e < HDR_ENTRIES; e++) begin
      logic [10:0] d;
      d = commit[entry_q[e]] - entry_fin_cnt[e];
      if (!d[10]) begin
        entry_final[e] = 1'b1;
      end
    end

    // commit counters run behind the arrivals
    if (rnd(100) < commit_rate) begin
      commit_tlps(1 + rnd(8));
    end
    for (int q = 0; q < 6; q++) begin
      commit_cnt[11*q +: 11] <= commit[q];
    end
    // the tlp being committed is the open one of its queue
    for (int q = 0; q < 6; q++) begin
      open_valid[q] <= (commit_order.size() > 0) && (tlps[commit_order[0]].q == q);
      open_idx[8*q +: 8] <= (commit_order.size() > 0) ? 8'(tlps[commit_order[0]].hdr_idx) : 8'd0;
    end

    // departures of this cycle, VC0 in lane 0
    dv = '0;
    while (inflight_due.size() > 0 && inflight_due[0] == cycle) begin
      int id;
      int v;
      id = inflight_id.pop_front();
      void'(inflight_due.pop_front());
      v = tlps[id].q / 3;
      dv[v] = 1'b1;
      tlps[id].dep_cycle = cycle;
      dep_hdr[128*v +: 128] <= tlps[id].hdr;
      dep_fields[4*v +: 4] <= {tlps[id].hdr[30], tlps[id].hdr[15], tlps[id].hdr[1:0]};
      dep_class[2*v +: 2] <= 2'(tlps[id].q % 3);
      dep_dest[3*v +: 3] <= 3'(tlps[id].dest);
      dep_credits[6*v +: 6] <= 6'(tlps[id].credits);
      dep_hdr_idx[8*v +: 8] <= 8'(tlps[id].hdr_idx);
      dep_slot_addr[10*v +: 10] <= 10'(tlps[id].slot_addr);
      dep_slot_cnt[11*v +: 11] <= 11'(tlps[id].slot_cnt);
      expect_q.push_back(id);
    end
    dep_valid <= dv;

    // dq_free as sampled here was loaded two cycles ago, so the departures of
    // the last cycle and of this one are not in it yet
    dep_recent = dep_last + int'(dv[0]) + int'(dv[1]);
    dep_last = int'(dv[0]) + int'(dv[1]);

    // offers, oldest TLP of a random queue, at most one a VC, against dq_free
    offered = 0;
    for (int v = 0; v < 2; v++) begin
      int q;
      int pick;
      q = 3 * v + rnd(3);
      pick = -1;
      for (int i = 0; i < waiting.size(); i++) begin
        if (pick < 0 && tlps[waiting[i]].q / 3 == v) begin
          pick = i;
          if (tlps[waiting[i]].q == q) begin
            break;
          end
        end
        if (pick >= 0 && tlps[waiting[i]].q == q) begin
          pick = i;
          break;
        end
      end
      if (running && pick >= 0 && rnd(100) < offer_percent &&
          int'(dq_free) >= inflight_id.size() + dep_recent + offered + 1) begin
        inflight_id.push_back(waiting[pick]);
        waiting.delete(pick);
        inflight_due.push_back(cycle + 5);
        offered++;
      end
    end

    // ready, with long low stretches
    if (phase == PH_RANDOM) begin
      if (ready_low > 0) begin
        ready_low--;
        out_ready <= 1'b0;
      end else if (rnd(300) == 0) begin
        ready_low = 20 + rnd(200);
        out_ready <= 1'b0;
      end else begin
        out_ready <= 1'(rnd(4) != 0);
      end
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((out_done != next_id || out_valid) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    if (out_done != next_id) begin
      fail($sformatf("stuck with %0d of %0d TLPs out", out_done, next_id));
    end
  endtask

  // arrivals for one phase
  task automatic arrivals(int count, int queue_pick, int len_max, bit full, int percent);
    int made;
    made = 0;
    while (made < count) begin
      @(posedge clk);
      if (rnd(100) < percent) begin
        int q;
        q = (queue_pick < 0) ? rnd(6) : queue_pick;
        if (make_tlp(q, len_max, full)) begin
          made++;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    for (int q = 0; q < 6; q++) begin
      hdr_free[q] = Q_HDR_SIZE[q];
      slot_free[q] = Q_SLOT_SIZE[q];
      hdr_next[q] = 0;
      slot_next[q] = 0;
      alloc_cnt[q] = '0;
      commit[q] = '0;
    end
    for (int e = 0; e < HDR_ENTRIES; e++) begin
      entry_q[e] = 0;
      entry_fin_cnt[e] = 11'd1024;
      entry_final[e] = 1'b0;
      entry_err[e] = 1'b0;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    running = 1'b1;

    // random traffic, cut-through, stalls
    phase = PH_RANDOM;
    arrivals(1500, -1, 128, 1'b0, 40);

    // the last TLP of every queue ends short, with no TLP after it to count its last slots
    force_short = 1'b1;
    for (int q = 0; q < 6; q++) begin
      arrivals(1, q, 12, 1'b0, 100);
    end
    force_short = 1'b0;
    wait_idle();
    $display("random: %0d TLPs, %0d of them short, %0d beats, %0d errors", next_id, short_tlps, beats, errors);
    if (short_tlps == 0) begin
      fail("no TLP ended short");
    end

    // full-size posted writes of one queue, data present
    phase = PH_FULL;
    commit_now = 1'b1;
    offer_percent = 100;
    phase_first = -1;
    phase_beats = 0;
    bubbles = 0;
    begin
      int first;
      first = next_id;
      arrivals(40, 0, 128, 1'b1, 100);
      wait_idle();
      $display("full-size: %0d TLPs, %0d beats in %0d cycles, %0d bubbles", next_id - first,
               phase_beats, phase_last - phase_first + 1, bubbles);
      if (phase_beats != phase_last - phase_first + 1 || bubbles != 0) begin
        fail("full-size stream below one beat a cycle");
      end
    end

    // short TLPs back to back, one queue
    phase = PH_SMALL;
    phase_first = -1;
    phase_beats = 0;
    bubbles = 0;
    arrivals(600, 0, 16, 1'b0, 100);
    wait_idle();
    $display("short: %0d beats, %0d bubbles", phase_beats, bubbles);
    if (bubbles != 0) begin
      fail("bubble between back-to-back TLPs");
    end

    // one-beat TLPs of one queue at one a cycle, each run behind a stall of the output
    phase = PH_BURST;
    bubbles = 0;
    phase_beats = 0;
    for (int r = 0; r < 4; r++) begin
      stall_left = 20;
      arrivals(150, 0, 0, 1'b0, 100);
    end
    wait_idle();
    $display("stall burst: %0d beats, %0d bubbles", phase_beats, bubbles);
    if (bubbles != 0) begin
      fail("bubble in one-beat TLPs after a stall");
    end

    // the same from all six queues, where the slots of two TLPs can share an sram and a
    // two-slot TLP can leave a bubble, so the bound is the top level's 950 TLPs in 1,000 cycles
    bubbles = 0;
    phase_beats = 0;
    for (int r = 0; r < 4; r++) begin
      stall_left = 20;
      arrivals(150, -1, 0, 1'b0, 100);
    end
    wait_idle();
    $display("stall burst, six queues: %0d beats, %0d bubbles", phase_beats, bubbles);
    if (bubbles * 20 > phase_beats) begin
      fail("more than one bubble in 20 beats in one-beat TLPs of six queues after a stall");
    end

    // idle latency from departure to first beat
    phase = PH_LATENCY;
    for (int i = 0; i < 12; i++) begin
      arrivals(1, rnd(6), 64, 1'b0, 100);
      wait_idle();
      repeat (rnd(3)) @(posedge clk);
    end
    $display("latency: departure to first beat at most %0d cycles", latency_max);
    if (latency_max > 5) begin
      fail("first beat later than five cycles after departure");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
