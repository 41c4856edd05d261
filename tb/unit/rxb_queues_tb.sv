module rxb_queues_tb;
  import rxb_pkg::*;

  localparam int PORT = 0;
  localparam int NP_CAP = WINDOW_DEPTH / 2;
  localparam int P_RESERVE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // dut ports
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_vc;
  logic [1:0]   hdr_class;
  logic [2:0]   hdr_dest;
  logic [8:0]   hdr_credits;
  logic         hdr_drop_mps;
  logic         hdr_drop_ur;
  logic [2:0]   pld_valid;
  logic [383:0] pld_data;
  logic [2:0]   pld_new;
  logic         end_old_valid;
  logic         end_old_err;
  logic         end_new_valid;
  logic         end_new_err;
  logic         rx_ready;
  logic         ufc_valid;
  logic         ufc_vc;
  logic [1:0]   ufc_class;
  logic [7:0]   ufc_hdr;
  logic [11:0]  ufc_data;
  logic [1:0]   adm_valid;
  logic [255:0] adm_hdr;
  logic [3:0]   adm_class;
  logic [5:0]   adm_dest;
  logic [11:0]  adm_credits;
  logic [15:0]  adm_hdr_idx;
  logic [19:0]  adm_slot_addr;
  logic [21:0]  adm_slot_cnt;
  logic [9:0]   win_free;
  logic [9:0]   win_np;
  logic [1:0]   rel_valid;
  logic [15:0]  rel_hdr_idx;
  logic         rd_phase;
  logic [3:0]   rd_en;
  logic [31:0]  rd_row;
  logic [511:0] rd_data;
  logic [65:0]  commit_cnt;
  logic [7:0]   errq_idx;
  logic         errq_flag;
  logic [1:0]   err_mps_inc;
  logic [1:0]   err_ur_inc;
  logic [1:0]   err_overflow_inc;
  logic [1:0]   err_len_inc;
  logic [ROUTE_W-1:0] cfg_route;

  // the generator drives the ingress side a cycle ahead of the dut, which sees it from these
  // registers, so that the lane counts and end of the next beat can be given as the ingress does
  logic         d_hdr_valid;
  logic [127:0] d_hdr_data;
  logic         d_hdr_vc;
  logic [1:0]   d_hdr_class;
  logic [2:0]   d_hdr_dest;
  logic [8:0]   d_hdr_credits;
  logic         d_hdr_drop_mps;
  logic         d_hdr_drop_ur;
  logic [2:0]   d_pld_valid;
  logic [383:0] d_pld_data;
  logic [2:0]   d_pld_new;
  logic         d_end_old_valid;
  logic         d_end_old_err;
  logic         d_end_new_valid;
  logic         d_end_new_err;
  logic [1:0]   next_old_lanes;
  logic [1:0]   next_new_lanes;
  int           new_id = -1;
  int           old_trim = 0;
  int           d_new_id = -1;
  int           old_end_id = -1;
  int           new_end_id = -1;
  int           d_old_end_id = -1;
  int           d_new_end_id = -1;

  assign next_old_lanes = 2'(pld_valid[0] && !pld_new[0]) + 2'(pld_valid[1] && !pld_new[1]) + 2'(pld_valid[2] && !pld_new[2]);
  assign next_new_lanes = 2'(pld_valid[0] && pld_new[0]) + 2'(pld_valid[1] && pld_new[1]) + 2'(pld_valid[2] && pld_new[2]);

  always @(posedge clk) begin
    d_hdr_valid <= hdr_valid;
    d_hdr_data <= hdr_data;
    d_hdr_vc <= hdr_vc;
    d_hdr_class <= hdr_class;
    d_hdr_dest <= hdr_dest;
    d_hdr_credits <= hdr_credits;
    d_hdr_drop_mps <= hdr_drop_mps;
    d_hdr_drop_ur <= hdr_drop_ur;
    d_pld_valid <= pld_valid;
    d_pld_data <= pld_data;
    d_pld_new <= pld_new;
    d_end_old_valid <= end_old_valid;
    d_end_old_err <= end_old_err;
    d_end_new_valid <= end_new_valid;
    d_end_new_err <= end_new_err;
    d_new_id <= new_id;
    d_old_end_id <= old_end_id;
    d_new_end_id <= new_end_id;
  end

  rxb_queues dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .port_id (3'(PORT)),
    .cfg_mps (2'd2), .cfg_upstream (3'd7), .cfg_route (cfg_route),
    .hdr_valid (d_hdr_valid), .hdr_data (d_hdr_data), .hdr_vc (d_hdr_vc), .hdr_class (d_hdr_class),
    .hdr_dest (d_hdr_dest), .hdr_credits (d_hdr_credits), .hdr_drop_mps (d_hdr_drop_mps),
    .hdr_drop_ur (d_hdr_drop_ur), .pld_valid (d_pld_valid), .pld_data (d_pld_data), .pld_new (d_pld_new),
    .end_old_valid (d_end_old_valid), .end_old_err (d_end_old_err), .end_new_valid (d_end_new_valid),
    .end_new_err (d_end_new_err), .next_old_lanes (next_old_lanes), .next_new_lanes (next_new_lanes),
    .next_end_old (end_old_valid), .next_trim (2'(old_trim)), .rx_ready (rx_ready), .ufc_valid (ufc_valid), .ufc_vc (ufc_vc),
    .ufc_class (ufc_class), .ufc_hdr (ufc_hdr), .ufc_data (ufc_data), .adm_valid (adm_valid),
    .adm_hdr (adm_hdr), .adm_class (adm_class), .adm_dest (adm_dest), .adm_credits (adm_credits),
    .adm_hdr_idx (adm_hdr_idx), .adm_slot_addr (adm_slot_addr), .adm_slot_cnt (adm_slot_cnt),
    .win_free (win_free), .win_np (win_np), .rel_valid (rel_valid), .rel_hdr_idx (rel_hdr_idx),
    .rd_phase (rd_phase), .rd_en (rd_en), .rd_row (rd_row), .rd_data (rd_data),
    .commit_cnt (commit_cnt), .open_valid (), .open_idx (), .errq_idx (errq_idx), .errq_flag (errq_flag),
    .err_mps_inc (err_mps_inc), .err_ur_inc (err_ur_inc), .err_overflow_inc (err_overflow_inc),
    .err_len_inc (err_len_inc)
  );

  // route tables: in table 0 egress e owns memory A[31:20] == e and buses 16e to 16e+15,
  // e = 1..6; table 1 gives the same windows to egress 7 - e
  int table_sel = 0;
  int table_cycle = -1000;

  function automatic int dest_of(int field, int tbl);
    return (tbl == 0) ? field : 7 - field;
  endfunction

  task automatic load_table(int tbl);
    cfg_route = '0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      logic [167:0] r;
      int f;
      f = dest_of(e, tbl);
      r = '0;
      r[11:0] = (e >= 1 && e <= 6) ? 12'(f) : 12'hfff;
      r[23:12] = (e >= 1 && e <= 6) ? 12'(f) : 12'h000;
      r[67:24] = '1;
      r[111:68] = '0;
      r[131:112] = '1;
      r[151:132] = '0;
      r[159:152] = (e >= 1 && e <= 6) ? 8'(16 * f) : 8'hff;
      r[167:160] = (e >= 1 && e <= 6) ? 8'(16 * f + 15) : 8'h00;
      cfg_route[168*e +: 168] = r;
    end
    table_sel = tbl;
    table_cycle = cycle;
  endtask

  // tlp records
  typedef struct {
    int          q;
    int          credits;
    int          slots;
    int          trim;
    int          body;
    int          lanes;
    int          sent;
    bit          err;
    bit          mps;
    bit          ur;
    bit          accepted;
    bit          admitted;
    bit          ended;
    bit          released;
    int          idx;
    int          slot_cnt;
    int          field;
    int          dest;
    int          adm_cycle;
    logic [127:0] hdr;
  } tlp_t;

  tlp_t tlps [$];
  int   errors = 0;
  int   cycle = 0;

  task automatic fail(string msg);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
    errors++;
  endtask

  function automatic logic [127:0] slot_word(int id, int k);
    logic [127:0] w;
    for (int i = 0; i < 4; i++) begin
      w[32*i +: 32] = 32'(id * 7919 + k * 104729 + i * 1299709) ^ 32'h5a5a_0000;
    end
    return w;
  endfunction

  // link-layer view of the credits
  int avail_hdr [NUM_QUEUES];
  int avail_data [NUM_QUEUES];
  int ufc_hdr_total [NUM_QUEUES];
  int ufc_data_total [NUM_QUEUES];
  int ufc_reports = 0;
  int exp_mps = 0;
  int exp_ur = 0;
  int exp_overflow = 0;
  int exp_len = 0;
  int got_mps = 0;
  int got_ur = 0;
  int got_overflow = 0;
  int got_len = 0;

  // reference queue state
  int ref_tail [NUM_QUEUES];
  int ref_alloc [NUM_QUEUES];
  int ref_rel_ptr [NUM_QUEUES];
  int queue_list [NUM_QUEUES][16384];
  int queue_head [NUM_QUEUES];
  int queue_tail [NUM_QUEUES];
  int idx_owner [HDR_ENTRIES];
  int ret_hdr_exp [NUM_QUEUES];
  int ret_data_exp [NUM_QUEUES];

  // test controls
  int  p_start = 60;
  int  p_np_depart = 30;
  int  p_cpl_depart = 100;
  int  p_depart = 40;
  int  max_credits = 8;
  bit  respect_credits = 1;
  bit  sending = 1;
  bit  departing = 1;
  int  force_queue = -1;
  bit  three_lanes = 0;
  int  p_end_late = 30;
  bit  all_short = 0;
  bit  window_closed = 0;
  bit  window_flicker = 0;
  int  p_end_now = 75;
  bit  clean = 0;
  bit  loop_mode = 0;
  int  loop_admissions = 0;
  bit  align = 0;
  bit  link_rate = 0;
  int  align_queue = 0;

  // coverage
  int n_fast = 0;
  int n_slow = 0;
  int n_bypass = 0;
  int n_cpl_bypass = 0;
  int n_held_posted = 0;
  int max_held = 0;
  int n_two_rel = 0;
  int n_bank_wait = 0;
  int n_refresh = 0;
  int n_parked_read = 0;
  int n_read_trim = 0;
  int n_route_trim = 0;
  int n_staged_trim = 0;
  int n_new_table = 0;
  int max_wq = 0;
  int n_wide_beats = 0;
  int n_trimmed = 0;

  function automatic int make_tlp(int q, int credits, bit td, bit mps, bit ur, bit err);
    tlp_t t;
    int vc;
    int cls;
    int len;
    logic [31:0] dw0;
    vc = q / 3;
    cls = q % 3;
    t.q = q;
    t.mps = mps;
    t.ur = ur;
    t.err = err;
    t.field = 1 + $urandom_range(0, 5);
    t.dest = dest_of(t.field, table_sel);
    len = 0;
    if (cls == 1) begin
      credits = 0;
      dw0 = {3'b000, 5'b00000, 1'b0, 3'd0, 4'd0, td, 1'b0, 4'd0, 10'($urandom_range(1, 64))};
    end else begin
      if (credits == 0) begin
        credits = 1;
      end
      len = 4 * credits - int'($urandom_range(0, 3));
      if (cls == 0) begin
        dw0 = {3'b010, 5'b00000, 1'b0, 3'd0, 4'd0, td, 1'b0, 4'd0, 10'(len)};
      end else begin
        dw0 = {3'b010, 5'b01010, 1'b0, 3'd0, 4'd0, td, 1'b0, 4'd0, 10'(len)};
      end
    end
    t.credits = credits;
    t.hdr[31:0] = dw0;
    t.hdr[63:32] = $urandom();
    if (cls == 2) begin
      t.hdr[95:64] = {8'(16 * t.field + $urandom_range(0, 15)), 24'($urandom())};
    end else begin
      t.hdr[95:64] = {12'(t.field), 18'($urandom()), 2'b00};
    end
    t.hdr[127:96] = '0;
    t.lanes = (len + int'(td) + 3) / 4;
    t.slots = (t.lanes == 0) ? 1 : t.lanes;
    t.body = len + int'(td);
    if (err) begin
      t.lanes = $urandom_range(0, t.lanes);
    end
    t.trim = 0;
    t.sent = 0;
    t.accepted = 0;
    t.admitted = 0;
    t.ended = 0;
    t.released = 0;
    t.idx = -1;
    t.slot_cnt = 0;
    tlps.push_back(t);
    return tlps.size() - 1;
  endfunction

  // ingress event generator
  int cur = -1;

  task automatic clear_inputs();
    hdr_valid = 0;
    hdr_data = '0;
    hdr_vc = 0;
    hdr_class = 0;
    hdr_dest = 0;
    hdr_credits = 0;
    hdr_drop_mps = 0;
    hdr_drop_ur = 0;
    pld_valid = 0;
    pld_data = '0;
    pld_new = 0;
    end_old_valid = 0;
    end_old_err = 0;
    end_new_valid = 0;
    end_new_err = 0;
    new_id = -1;
    old_end_id = -1;
    new_end_id = -1;
    old_trim = 0;
  endtask

  function automatic int pick_queue();
    if (force_queue >= 0) begin
      return force_queue;
    end
    return $urandom_range(0, NUM_QUEUES - 1);
  endfunction

  // DWs of a lane on the link, for the eight DWs of a beat
  function automatic int lane_dw(int id, int k);
    int left;
    left = tlps[id].body - 4 * k;
    return (left > 4) ? 4 : ((left < 1) ? 1 : left);
  endfunction

  // a tlp that ends short keeps its slots up to the one after its last written slot modulo
  // four, and at least one, so the next tlp of its queue starts there
  function automatic void trim_at_end(int id);
    int kept;
    int trim;
    if (!tlps[id].accepted) begin
      return;
    end
    kept = (tlps[id].sent == 0) ? 1 : tlps[id].sent;
    trim = (tlps[id].slots - kept) % 4;
    tlps[id].slots -= trim;
    tlps[id].trim = trim;
    ref_alloc[tlps[id].q] = (ref_alloc[tlps[id].q] - trim + 2048) % 2048;
    if (trim != 0) begin
      n_trimmed++;
    end
  endfunction

  task automatic drive_ingress();
    int lanes;
    int budget;
    int used;
    clear_inputs();
    if (!rx_ready) begin
      return;
    end
    lanes = 0;
    used = 0;
    budget = three_lanes ? 3 : 2 + int'($urandom_range(0, 3) == 0);

    // lanes of the tlp in progress
    if (cur >= 0) begin
      int n;
      n = $urandom_range(three_lanes ? budget - 1 : 0, budget);
      if (n > tlps[cur].lanes - tlps[cur].sent) begin
        n = tlps[cur].lanes - tlps[cur].sent;
      end
      if (link_rate) begin
        int k;
        k = 0;
        while (k < n && used + lane_dw(cur, tlps[cur].sent + k) <= 8) begin
          used += lane_dw(cur, tlps[cur].sent + k);
          k++;
        end
        n = k;
      end
      for (int i = 0; i < n; i++) begin
        pld_valid[lanes] = 1;
        pld_new[lanes] = 0;
        pld_data[128*lanes +: 128] = slot_word(cur, tlps[cur].sent);
        tlps[cur].sent++;
        lanes++;
      end
      if (tlps[cur].sent == tlps[cur].lanes && $urandom_range(0, 99) >= p_end_late) begin
        end_old_valid = 1;
        end_old_err = tlps[cur].err;
        old_trim = (tlps[cur].slots - ((tlps[cur].sent == 0) ? 1 : tlps[cur].sent)) % 4;
        old_end_id = cur;
        trim_at_end(cur);
        cur = -1;
      end
    end

    // a new tlp
    if (cur < 0 && sending && $urandom_range(0, 99) < p_start && !(link_rate && used > 4)) begin
      int q;
      int c;
      int id;
      bit td;
      bit mps;
      bit ur;
      bit err;
      q = pick_queue();
      c = (q % 3 == 1) ? 0 : $urandom_range(1, max_credits);
      td = !clean && $urandom_range(0, 3) == 0;
      mps = !clean && $urandom_range(0, 60) == 0;
      ur = !clean && !mps && $urandom_range(0, 60) == 0;
      err = !clean && (all_short || $urandom_range(0, 25) == 0);

      // every queue in turn starts a run of slots = 1 mod 4 on the same sram
      if (align) begin
        q = align_queue;
        td = (q % 3 == 1);
        c = (q % 3 == 1) ? 0 : ((ref_alloc[q] % 4 == 0) ? 5 : 4 - ref_alloc[q] % 4);
      end
      if (!respect_credits || (avail_hdr[q] >= 1 && avail_data[q] >= c)) begin
        align_queue = (align_queue + 1) % NUM_QUEUES;
        id = make_tlp(q, c, td, mps, ur, err);
        new_id = id;
        c = tlps[id].credits;
        avail_hdr[q] -= 1;
        avail_data[q] -= c;
        hdr_valid = 1;
        hdr_data = tlps[id].hdr;
        hdr_vc = 1'(q / 3);
        hdr_class = 2'(q % 3);
        hdr_dest = 3'(tlps[id].dest);
        hdr_credits = 9'(c);
        hdr_drop_mps = mps;
        hdr_drop_ur = ur;
        if (mps) begin
          exp_mps++;
        end else if (ur) begin
          exp_ur++;
        end else if (avail_hdr[q] < 0 || avail_data[q] < 0) begin
          exp_overflow++;
          avail_hdr[q] += 1;
          avail_data[q] += c;
        end else begin
          tlps[id].accepted = 1;
          tlps[id].idx = ref_tail[q];
          tlps[id].slot_cnt = ref_alloc[q];
          idx_owner[ref_tail[q]] = id;
          ref_tail[q] = Q_HDR_BASE[q] + ((ref_tail[q] - Q_HDR_BASE[q] + 1) % Q_HDR_SIZE[q]);
          ref_alloc[q] = (ref_alloc[q] + tlps[id].slots) % 2048;
          queue_list[q][queue_tail[q]] = id;
          queue_tail[q]++;
          if (err) begin
            exp_len++;
          end
        end
        if (mps || ur) begin
          ret_hdr_exp[q] += 1;
          ret_data_exp[q] += c;
        end
        used = (used == 0) ? 3 : 7;
        while (lanes < 3 && tlps[id].sent < tlps[id].lanes && (three_lanes || $urandom_range(0, 1) == 0)
               && !(link_rate && used + lane_dw(id, tlps[id].sent) > 8)) begin
          used += lane_dw(id, tlps[id].sent);
          pld_valid[lanes] = 1;
          pld_new[lanes] = 1;
          pld_data[128*lanes +: 128] = slot_word(id, tlps[id].sent);
          tlps[id].sent++;
          lanes++;
        end
        if (lanes == 3) begin
          n_wide_beats++;
        end
        if (tlps[id].sent == tlps[id].lanes && $urandom_range(0, 99) < p_end_now) begin
          end_new_valid = 1;
          end_new_err = tlps[id].err;
          new_end_id = id;
          trim_at_end(id);
        end else begin
          cur = id;
        end
      end
    end
  endtask

  // window model
  int win [NUM_VC][$];
  int win_np_count [NUM_VC];
  int waiting [NUM_VC][$];

  // egress model
  int egress [$];
  int eg_slot = 0;
  int eg_state = 0;
  int eg_read_id = -1;
  int eg_read_first = 0;
  int eg_read_count = 0;
  int eg_done [$];
  int eg_err_id = -1;

  function automatic int committed(int q, int slot_cnt);
    return (int'(commit_cnt[11*q +: 11]) - slot_cnt) & 2047;
  endfunction

  task automatic drive_egress();
    rel_valid = 0;
    rel_hdr_idx = 0;
    rd_en = 0;
    rd_row = 0;
    errq_idx = 0;
    eg_read_id = -1;
    eg_err_id = -1;

    // releases, sometimes held back to pair them
    if (eg_done.size() >= 2 || (eg_done.size() == 1 && $urandom_range(0, 2) != 0)) begin
      for (int i = 0; i < 2 && eg_done.size() > 0; i++) begin
        int id;
        id = eg_done.pop_front();
        rel_valid[i] = 1;
        rel_hdr_idx[8*i +: 8] = 8'(tlps[id].idx);
        tlps[id].released = 1;
      end
      if (rel_valid == 2'b11) begin
        n_two_rel++;
      end
    end

    if (egress.size() == 0) begin
      return;
    end
    begin
      int id;
      int q;
      int avail;
      id = egress[0];
      q = tlps[id].q;
      avail = committed(q, tlps[id].slot_cnt);
      if (avail >= 1024) begin
        avail = 0;
      end
      if (eg_slot < tlps[id].slots) begin
        if (rd_phase && avail > eg_slot) begin
          int n;
          n = 0;
          while (n < 4 && eg_slot + n < tlps[id].slots && avail > eg_slot + n) begin
            int s;
            s = Q_SLOT_BASE[q] + ((tlps[id].slot_cnt + eg_slot + n) % Q_SLOT_SIZE[q]);
            rd_en[s % 4] = 1;
            rd_row[8 * (s % 4) +: 8] = 8'(s / 4);
            n++;
          end
          eg_read_id = id;
          eg_read_first = eg_slot;
          eg_read_count = n;
          eg_slot += n;
        end
      end else if (eg_state == 0 && avail >= tlps[id].slots + (tlps[id].ended ? 0 : tlps[id].trim)) begin
        if (!tlps[id].ended) begin
          fail($sformatf("tlp %0d fully committed before its end", id));
        end
        errq_idx = 8'(tlps[id].idx);
        eg_err_id = id;
        eg_state = 1;
      end
    end
  endtask

  // stimulus on the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      drive_ingress();
      drive_egress();
    end else begin
      clear_inputs();
      rel_valid = 0;
      rel_hdr_idx = 0;
      rd_en = 0;
      rd_row = 0;
      errq_idx = 0;
    end
    win_free[4:0] = window_closed ? 5'd0 : 5'(WINDOW_DEPTH - win[0].size());
    win_free[9:5] = window_closed ? 5'd0 : 5'(WINDOW_DEPTH - win[1].size());
    if (window_flicker && $urandom_range(0, 1) == 0) begin
      win_free = '0;
    end
    win_np[4:0] = 5'(win_np_count[0]);
    win_np[9:5] = 5'(win_np_count[1]);
  end

  // checks on the rising edge
  int read_check_id = -1;
  int read_check_first = 0;
  int read_check_count = 0;
  int err_check_id = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // a tlp has ended for the egress model once the dut has taken its end
      if (d_old_end_id >= 0) begin
        tlps[d_old_end_id].ended = 1;
      end
      if (d_new_end_id >= 0) begin
        tlps[d_new_end_id].ended = 1;
      end
      // update fc
      if (ufc_valid) begin
        int q;
        q = 3 * int'(ufc_vc) + int'(ufc_class);
        if (ufc_reports < NUM_QUEUES) begin
          if (q != ufc_reports || ufc_hdr != 8'(Q_HDR_SIZE[q]) || ufc_data != 12'(q_data_credits(q))) begin
            fail($sformatf("initial report %0d wrong: q %0d hdr %0d data %0d", ufc_reports, q, ufc_hdr, ufc_data));
          end
          if (rx_ready) begin
            fail("rx_ready before the initial reports");
          end
        end else begin
          ufc_hdr_total[q] += int'(ufc_hdr);
          ufc_data_total[q] += int'(ufc_data);
          if (ufc_hdr_total[q] > ret_hdr_exp[q] || ufc_data_total[q] > ret_data_exp[q]) begin
            fail($sformatf("queue %0d reported more credits than freed: %0d/%0d vs %0d/%0d", q, ufc_hdr_total[q], ufc_data_total[q], ret_hdr_exp[q], ret_data_exp[q]));
          end
        end
        avail_hdr[q] += int'(ufc_hdr);
        avail_data[q] += int'(ufc_data);
        ufc_reports++;
      end

      got_mps += int'(err_mps_inc);
      got_ur += int'(err_ur_inc);
      got_overflow += int'(err_overflow_inc);
      got_len += int'(err_len_inc);

      // payload data
      if (read_check_id >= 0) begin
        int q;
        q = tlps[read_check_id].q;
        for (int n = 0; n < read_check_count; n++) begin
          int k;
          int s;
          k = read_check_first + n;
          s = Q_SLOT_BASE[q] + ((tlps[read_check_id].slot_cnt + k) % Q_SLOT_SIZE[q]);
          if (k < tlps[read_check_id].sent && rd_data[128 * (s % 4) +: 128] !== slot_word(read_check_id, k)) begin
            fail($sformatf("tlp %0d slot %0d data %h expected %h", read_check_id, k, rd_data[128 * (s % 4) +: 128], slot_word(read_check_id, k)));
          end
        end
      end
      read_check_id = eg_read_id;
      read_check_first = eg_read_first;
      read_check_count = eg_read_count;

      // error flag
      if (err_check_id >= 0) begin
        if (errq_flag !== tlps[err_check_id].err) begin
          fail($sformatf("tlp %0d error flag %0b expected %0b", err_check_id, errq_flag, tlps[err_check_id].err));
        end
        eg_done.push_back(egress.pop_front());
        eg_slot = 0;
        eg_state = 0;
      end
      err_check_id = eg_err_id;

      // the last slot waits for the end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (queue_tail[q] > 0) begin
          int id;
          int a;
          id = queue_list[q][queue_tail[q] - 1];
          a = committed(q, tlps[id].slot_cnt);
          if (!tlps[id].ended && a < 1024 && a >= tlps[id].slots + tlps[id].trim) begin
            fail($sformatf("tlp %0d last slot committed before its end", id));
          end
        end
      end

      // offer loop model: the oldest entry leaves five cycles after its admission, so its place
      // is seen free six cycles after it was taken; departed tlps are released at once
      for (int v = 0; v < NUM_VC; v++) begin
        if (loop_mode && win[v].size() > 0 && cycle - tlps[win[v][0]].adm_cycle >= 5) begin
          int id;
          id = win[v].pop_front();
          if (tlps[id].q % 3 == 1) begin
            win_np_count[v]--;
          end
          eg_done.push_back(id);
        end
      end

      // departures from the window model
      for (int v = 0; v < NUM_VC; v++) begin
        if (!loop_mode && departing && win[v].size() > 0 && $urandom_range(0, 99) < p_depart) begin
          int j;
          int id;
          j = $urandom_range(0, win[v].size() - 1);
          id = win[v][j];
          if ((tlps[id].q % 3 == 0) || (tlps[id].q % 3 == 1 && $urandom_range(0, 99) < p_np_depart)
              || (tlps[id].q % 3 == 2 && $urandom_range(0, 99) < p_cpl_depart)) begin
            win[v].delete(j);
            if (tlps[id].q % 3 == 1) begin
              win_np_count[v]--;
            end
            egress.push_back(id);
          end
        end
      end

      // admissions
      for (int v = 0; v < NUM_VC; v++) begin
        if (adm_valid[v]) begin
          int idx;
          int id;
          idx = int'(adm_hdr_idx[8*v +: 8]);
          id = idx_owner[idx];
          if (id < 0 || !tlps[id].accepted || tlps[id].admitted || tlps[id].q / 3 != v) begin
            fail($sformatf("vc %0d admitted unknown entry %0d", v, idx));
          end else begin
            int q;
            q = tlps[id].q;
            if (adm_hdr[128*v +: 128] !== tlps[id].hdr) begin
              fail($sformatf("tlp %0d header %h expected %h", id, adm_hdr[128*v +: 128], tlps[id].hdr));
            end
            // a tlp admitted ten cycles after a table write must take the new table
            if (int'(adm_dest[3*v +: 3]) == dest_of(tlps[id].field, table_sel)) begin
              tlps[id].dest = int'(adm_dest[3*v +: 3]);
              if (table_cycle > 0 && cycle - table_cycle > 2 && cycle - table_cycle < 200 && tlps[id].dest != dest_of(tlps[id].field, 0)) begin
                n_new_table++;
              end
            end else if (cycle - table_cycle < 10) begin
              tlps[id].dest = dest_of(tlps[id].field, 1 - table_sel);
            end
            if (int'(adm_class[2*v +: 2]) != q % 3 || int'(adm_dest[3*v +: 3]) != tlps[id].dest
                || int'(adm_credits[6*v +: 6]) != tlps[id].credits || int'(adm_slot_cnt[11*v +: 11]) != tlps[id].slot_cnt
                || int'(adm_slot_addr[10*v +: 10]) != Q_SLOT_BASE[q] + (tlps[id].slot_cnt % Q_SLOT_SIZE[q])) begin
              fail($sformatf("tlp %0d admission fields: class %0d dest %0d credits %0d cnt %0d addr %0d", id,
                adm_class[2*v +: 2], adm_dest[3*v +: 3], adm_credits[6*v +: 6], adm_slot_cnt[11*v +: 11], adm_slot_addr[10*v +: 10]));
            end
            // order: nothing passes a posted request or one of its own class
            for (int w = 0; w < waiting[v].size() && waiting[v][w] != id; w++) begin
              if (tlps[waiting[v][w]].q % 3 == 0 || tlps[waiting[v][w]].q % 3 == q % 3) begin
                fail($sformatf("tlp %0d passed older tlp %0d", id, waiting[v][w]));
              end else if (w == 0 && tlps[waiting[v][w]].q % 3 == 2 && q % 3 == 0) begin
                n_cpl_bypass++;
              end else if (w == 0) begin
                n_bypass++;
              end
            end
            // the last P_RESERVE places are left to posted requests
            if (q % 3 != 0 && int'(win_free[5*v +: 5]) <= P_RESERVE) begin
              fail($sformatf("tlp %0d of class %0d admitted with %0d places free", id, q % 3, win_free[5*v +: 5]));
            end
            if (q % 3 == 0 && p_cpl_depart == 0) begin
              n_held_posted++;
            end
            for (int w = 0; w < waiting[v].size(); w++) begin
              if (waiting[v][w] == id) begin
                waiting[v].delete(w);
                break;
              end
            end
            tlps[id].admitted = 1;
            tlps[id].adm_cycle = cycle;
            if (loop_mode && v == 0) begin
              loop_admissions++;
            end
            win[v].push_back(id);
            if (q % 3 == 1) begin
              win_np_count[v]++;
            end
            begin
              int held;
              held = 0;
              foreach (win[v][k]) begin
                held += int'(tlps[win[v][k]].q % 3 != 0);
              end
              if (held > max_held) begin
                max_held = held;
              end
            end
            if (win[v].size() > WINDOW_DEPTH || win_np_count[v] > NP_CAP) begin
              fail($sformatf("vc %0d window over its limits", v));
            end
            if (d_hdr_valid && d_hdr_data == tlps[id].hdr) begin
              n_fast++;
            end else begin
              n_slow++;
            end
          end
        end
      end

      // accepted tlps start waiting in arrival order
      if (d_hdr_valid && !d_hdr_drop_mps && !d_hdr_drop_ur) begin
        int id;
        id = d_new_id;
        if (tlps[id].accepted) begin
          if (!tlps[id].admitted) begin
            waiting[tlps[id].q / 3].push_back(id);
          end
        end
      end

      // in-order credit return
      for (int q = 0; q < NUM_QUEUES; q++) begin
        while (queue_head[q] < queue_tail[q] && tlps[queue_list[q][queue_head[q]]].released) begin
          ret_hdr_exp[q] += 1;
          ret_data_exp[q] += tlps[queue_list[q][queue_head[q]]].credits;
          queue_head[q]++;
        end
      end

      for (int v = 0; v < NUM_VC; v++) begin
        if ((dut.np_go[v] || dut.cpl_go[v] || dut.waiting[3*v]) && dut.stage_room[v] && !dut.refresh_go && !dut.want[v]) begin
          n_bank_wait++;
        end
      end
      if (dut.refresh_go) begin
        n_refresh++;
      end
      // a header read in the cycle of its own entry's write, served from the write buffer
      if (dut.rd1_valid && dut.u_hdr_store.rd_parked) begin
        n_parked_read++;
      end
      // short ends of tlps whose header is being read, in the route stage or in a staging place
      if (dut.rd2_valid && !dut.rd2_tag[0] && dut.rewind && dut.old_trim != 0 && dut.cur_idx == dut.rd2_tag[8:1]) begin
        n_read_trim++;
      end
      if (dut.rt_valid && !dut.rt_refresh && dut.rewind && dut.old_trim != 0 && dut.cur_idx == dut.rt_idx) begin
        n_route_trim++;
      end
      for (int v = 0; v < NUM_VC; v++) begin
        for (int k = 0; k < 4; k++) begin
          if (dut.rewind && dut.old_trim != 0 && dut.st_valid[v][k] && dut.st_idx[v][k] == dut.cur_idx) begin
            n_staged_trim++;
          end
        end
      end
      if (int'(dut.u_pld_store.g_queue[0].count) > max_wq) begin
        max_wq = int'(dut.u_pld_store.g_queue[0].count);
      end
      if (int'(dut.u_pld_store.g_queue[1].count) > max_wq) begin
        max_wq = int'(dut.u_pld_store.g_queue[1].count);
      end
      if (int'(dut.u_pld_store.g_queue[2].count) > max_wq) begin
        max_wq = int'(dut.u_pld_store.g_queue[2].count);
      end
      if (int'(dut.u_pld_store.g_queue[3].count) > max_wq) begin
        max_wq = int'(dut.u_pld_store.g_queue[3].count);
      end
    end
  end

  // the accepted flag of the newest tlp is set when it is driven, so waiting is pushed here too
  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    sending = 0;
    p_depart = 100;
    p_np_depart = 100;
    p_cpl_depart = 100;
    departing = 1;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (cur < 0 && win[0].size() == 0 && win[1].size() == 0 && waiting[0].size() == 0 && waiting[1].size() == 0
          && egress.size() == 0 && eg_done.size() == 0) begin
        break;
      end
    end
    run(60);
  endtask

  initial begin
    load_table(0);
    for (int i = 0; i < HDR_ENTRIES; i++) begin
      idx_owner[i] = -1;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      avail_hdr[q] = 0;
      avail_data[q] = 0;
      ref_tail[q] = Q_HDR_BASE[q];
      ref_alloc[q] = 0;
      queue_head[q] = 0;
      queue_tail[q] = 0;
      ret_hdr_exp[q] = 0;
      ret_data_exp[q] = 0;
      ufc_hdr_total[q] = 0;
      ufc_data_total[q] = 0;
    end
    win_np_count[0] = 0;
    win_np_count[1] = 0;
    clear_inputs();
    // eight edges, so the unit's assertions see a reset that has acted and are armed
    repeat (8) @(posedge clk);
    rst_n = 1;
    repeat (12) @(posedge clk);
    if (ufc_reports < NUM_QUEUES || !rx_ready) begin
      fail($sformatf("initial reports %0d, rx_ready %0b", ufc_reports, rx_ready));
    end

    // mixed traffic, then ends held back after the last lane
    run(3000);
    p_end_late = 90;
    run(1000);
    p_end_late = 30;

    // a backlog with non-posted requests held in the window, and route table writes against it
    p_np_depart = 2;
    p_depart = 25;
    run(1000);
    load_table(1);
    run(1000);
    load_table(0);
    run(1000);
    p_np_depart = 30;
    p_depart = 40;

    // two tlps in a beat, three lanes a cycle, mixed queues
    three_lanes = 1;
    p_start = 100;
    max_credits = 2;
    run(2000);

    // write queue worst case: the six queues in turn, runs starting on one sram
    clean = 1;
    align = 1;
    link_rate = 1;
    p_depart = 100;
    p_np_depart = 100;
    run(2000);
    align = 0;
    link_rate = 0;
    clean = 0;
    p_depart = 40;
    p_np_depart = 30;
    three_lanes = 0;
    p_start = 60;
    max_credits = 32;
    run(1500);
    max_credits = 8;

    // one-beat reads of one queue against the offer loop: with a backlog the window is refilled
    // every cycle, and the loop alone (8 np places over 6 cycles) would allow more
    drain();
    force_queue = 1;
    p_start = 100;
    p_end_now = 100;
    clean = 1;
    departing = 0;
    sending = 1;
    run(80);
    if (waiting[0].size() < 16) begin
      fail($sformatf("no backlog for the rate case: %0d waiting", waiting[0].size()));
    end
    loop_mode = 1;
    run(100);
    loop_admissions = 0;
    run(400);
    $display("one-beat reads with a backlog: %0d admissions in 400 cycles, %0d waiting", loop_admissions, waiting[0].size());
    if (loop_admissions < 398) begin
      fail($sformatf("read rate %0d in 400 cycles, expected one a cycle", loop_admissions));
    end
    sending = 0;
    run(60);
    loop_mode = 0;
    departing = 1;
    force_queue = -1;
    p_start = 60;
    p_end_now = 75;
    clean = 0;

    // completions and non-posted requests that never leave fill the window up to the reserve,
    // and posted requests keep passing them
    drain();
    sending = 1;
    p_np_depart = 0;
    p_cpl_depart = 0;
    run(1500);
    $display("with completions and reads held: %0d posted admissions, at most %0d others in the window", n_held_posted, max_held);
    if (max_held != WINDOW_DEPTH - P_RESERVE || n_held_posted < 20) begin
      fail($sformatf("held window: %0d posted admissions, %0d others at most", n_held_posted, max_held));
    end
    p_np_depart = 30;
    p_cpl_depart = 100;

    // short tlps that end late while the window has no place, so their headers wait in the
    // staging places when they end
    drain();
    sending = 1;
    window_closed = 1;
    all_short = 1;
    p_end_late = 97;
    run(400);
    window_closed = 0;
    run(300);
    window_flicker = 1;
    p_end_late = 70;
    run(3000);
    window_flicker = 0;
    all_short = 0;
    p_end_late = 30;

    // overflow: no releases, so the credits seen here are exact
    drain();
    departing = 0;
    respect_credits = 0;
    clean = 1;
    sending = 1;
    force_queue = 4;
    run(400);
    sending = 0;
    run(50);
    respect_credits = 1;
    clean = 0;
    force_queue = -1;
    drain();

    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (int'(commit_cnt[11*q +: 11]) != ref_alloc[q]) begin
        fail($sformatf("queue %0d commit %0d expected %0d", q, commit_cnt[11*q +: 11], ref_alloc[q]));
      end
      if (ufc_hdr_total[q] != ret_hdr_exp[q] || ufc_data_total[q] != ret_data_exp[q]) begin
        fail($sformatf("queue %0d update fc %0d/%0d expected %0d/%0d", q, ufc_hdr_total[q], ufc_data_total[q], ret_hdr_exp[q], ret_data_exp[q]));
      end
    end
    if (got_mps != exp_mps || got_ur != exp_ur || got_overflow != exp_overflow || got_len != exp_len) begin
      fail($sformatf("error counts mps %0d/%0d ur %0d/%0d overflow %0d/%0d len %0d/%0d", got_mps, exp_mps,
        got_ur, exp_ur, got_overflow, exp_overflow, got_len, exp_len));
    end
    $display("tlps %0d fast %0d slow %0d bypass %0d completion bypass %0d double releases %0d bank waits %0d refreshes %0d parked reads %0d new table %0d wide beats %0d write queue max %0d",
      tlps.size(), n_fast, n_slow, n_bypass, n_cpl_bypass, n_two_rel, n_bank_wait, n_refresh, n_parked_read, n_new_table, n_wide_beats, max_wq);
    $display("errors mps %0d ur %0d overflow %0d len %0d trimmed %0d (%0d read, %0d in the route stage, %0d staged)", got_mps,
      got_ur, got_overflow, got_len, n_trimmed, n_read_trim, n_route_trim, n_staged_trim);
    if (n_fast == 0 || n_slow == 0 || n_bypass == 0 || n_cpl_bypass == 0 || n_two_rel == 0 || n_bank_wait == 0 || n_refresh == 0 || n_parked_read == 0 || n_new_table == 0
        || n_wide_beats == 0 || exp_overflow == 0 || n_trimmed == 0 || n_read_trim == 0 || n_route_trim == 0
        || n_staged_trim == 0) begin
      fail("a case was not reached");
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
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
