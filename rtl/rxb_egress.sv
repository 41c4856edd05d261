module rxb_egress
  import rxb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // departures, per VC
  input  logic [1:0]   dep_valid,
  input  logic [255:0] dep_hdr,
  input  logic [7:0]   dep_fields,
  input  logic [3:0]   dep_class,
  input  logic [5:0]   dep_dest,
  input  logic [11:0]  dep_credits,
  input  logic [15:0]  dep_hdr_idx,
  input  logic [19:0]  dep_slot_addr,
  input  logic [21:0]  dep_slot_cnt,
  output logic [5:0]   dq_free,

  // payload reads and release
  input  logic         rd_phase,
  output logic [3:0]   rd_en,
  output logic [31:0]  rd_row,
  input  logic [511:0] rd_data,
  input  logic [65:0]  commit_cnt,
  input  logic [5:0]   open_valid,
  input  logic [47:0]  open_idx,
  output logic [7:0]   errq_idx,
  input  logic         errq_flag,
  output logic [1:0]   rel_valid,
  output logic [15:0]  rel_hdr_idx,

  // TLP output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_sop_dw4,
  output logic [1:0]   out_eop,
  output logic [3:0]   out_eop_dw,
  output logic [1:0]   out_err,
  output logic [2:0]   out_dest,
  output logic         out_vc
);

  // The assertions hold once a reset has acted here, taken as rst_n low on
  // six clk edges in a row. At the top, rst_n comes through the reset
  // synchronizer, the spine stage and the partition's pin register, which
  // start random: until the die's reset has passed them, rst_n can be low
  // for up to five edges while the top's units are not in reset, and the
  // protocol assertions between the levels would then fail on random state.
  // A reset of the minimum length (eight clk cycles at the die) reaches six.
  // This module has no test_mode: after a scan load its assertions stay on,
  // over arbitrary state, until the next reset reaches it.
  // Only the assertions read rst_low and rst_seen, so synthesis drops them;
  // they stand in each module rather than in a module of their own, which the
  // partition's hierarchical synthesis would keep with its flops.
  logic [2:0] rst_low = 3'd0;
  logic       rst_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      rst_low <= 3'd0;
    end else if (rst_low != 3'd5) begin
      rst_low <= rst_low + 3'd1;
    end else begin
      rst_seen <= 1'b1;
    end
  end

  // eight offers can be in flight for the two VCs, and four more entries cover the
  // TLPs that are being read or assembled, so that the window is not held back
  // by a stream of short TLPs
  localparam int DEPTH = 12;
  localparam int IDX_W = 4;

  function automatic logic [IDX_W-1:0] wrap_inc(logic [IDX_W-1:0] value);
    return (value == IDX_W'(DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  // departure entries
  logic [127:0]      dq_hdr       [DEPTH];
  logic [2:0]        dq_dest      [DEPTH];
  logic [7:0]        dq_hdr_idx   [DEPTH];
  logic [10:0]       dq_slot_cnt  [DEPTH];
  logic [5:0]        dq_credits   [DEPTH];
  logic [DEPTH-1:0]  err_known;
  logic [DEPTH-1:0]  err_flag;

  logic [IDX_W-1:0]  wr_ptr;
  logic [IDX_W-1:0]  fetch_ptr;
  logic [IDX_W-1:0]  asm_ptr;
  logic [4:0]        count;
  logic [4:0]        fetch_left;
  logic [4:0]        asm_left;

  // writes, VC0 first when both depart
  logic [IDX_W-1:0]  wr_idx0;
  logic [IDX_W-1:0]  wr_idx1;
  logic [1:0]        push;

  assign wr_idx0 = wr_ptr;
  assign wr_idx1 = dep_valid[0] ? wrap_inc(wr_ptr) : wr_ptr;
  assign push = {1'b0, dep_valid[0]} + {1'b0, dep_valid[1]};

  // entries of even and odd index take turns, so that each parity is written from one of
  // the two lanes through one mux. the first departure goes to wr_ptr, a second one (always
  // VC1) to the entry after it. DEPTH must stay even, so that parity survives the wrap.
  logic [1:0]   lane_of;
  logic [127:0] par_hdr      [2];
  logic [2:0]   par_dest     [2];
  logic [7:0]   par_hdr_idx  [2];
  logic [10:0]  par_slot_cnt [2];
  logic [5:0]   par_credits  [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_of[p] = (wr_ptr[0] == 1'(p)) ? ~dep_valid[0] : 1'b1;
      par_hdr[p] = dep_hdr[128*lane_of[p] +: 128];
      par_dest[p] = dep_dest[3*lane_of[p] +: 3];
      par_hdr_idx[p] = dep_hdr_idx[8*lane_of[p] +: 8];
      par_slot_cnt[p] = dep_slot_cnt[11*lane_of[p] +: 11];
      par_credits[p] = dep_credits[6*lane_of[p] +: 6];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if ((|dep_valid && wr_idx0 == IDX_W'(e)) || (&dep_valid && wr_idx1 == IDX_W'(e))) begin
        dq_hdr[e] <= par_hdr[e % 2];
        dq_dest[e] <= par_dest[e % 2];
        dq_hdr_idx[e] <= par_hdr_idx[e % 2];
        dq_slot_cnt[e] <= par_slot_cnt[e % 2];
        dq_credits[e] <= par_credits[e % 2];
      end
    end
  end

  // fetch source, straight from the departure when nothing older waits
  logic              fetch_bypass;
  logic              fetch_valid;
  logic [IDX_W-1:0]  fetch_idx;
  logic [3:0]        fetch_fields;
  logic [7:0]        fetch_hdr_idx;
  logic [10:0]       fetch_slot_cnt;
  logic [5:0]        fetch_credits;
  logic              fetch_take;
  logic              bypass_lane;

  assign bypass_lane = ~dep_valid[0];
  assign fetch_bypass = (fetch_left == 5'd0);
  assign fetch_valid = fetch_bypass ? |dep_valid : 1'b1;
  assign fetch_idx = fetch_bypass ? wr_ptr : fetch_ptr;
  logic [3:0]        queued_fields;
  logic [7:0]        queued_hdr_idx;
  logic [10:0]       queued_slot_cnt;
  logic [5:0]        queued_credits;

  always_comb begin
    queued_fields = '0;
    queued_hdr_idx = '0;
    queued_slot_cnt = '0;
    queued_credits = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (fetch_ptr == IDX_W'(e)) begin
        queued_fields = queued_fields | {dq_hdr[e][30], dq_hdr[e][15], dq_hdr[e][1:0]};
        queued_hdr_idx = queued_hdr_idx | dq_hdr_idx[e];
        queued_slot_cnt = queued_slot_cnt | dq_slot_cnt[e];
        queued_credits = queued_credits | dq_credits[e];
      end
    end
  end

  // the bypass takes the size fields from their own register in the window, since the
  // departing header comes straight from a window entry
  assign fetch_fields = fetch_bypass ? dep_fields[4*bypass_lane +: 4] : queued_fields;
  assign fetch_hdr_idx = fetch_bypass ? dep_hdr_idx[8*bypass_lane +: 8] : queued_hdr_idx;
  assign fetch_slot_cnt = fetch_bypass ? dep_slot_cnt[11*bypass_lane +: 11] : queued_slot_cnt;
  assign fetch_credits = fetch_bypass ? dep_credits[6*bypass_lane +: 6] : queued_credits;

  // the digest takes a slot of its own when the payload fills its last slot
  // (fields: Length[1:0], TD, Fmt with data)
  logic fetch_digest_slot;

  assign fetch_digest_slot = fetch_fields[2] & (~fetch_fields[3] | (fetch_fields[1:0] == 2'd0));

  // error flag lookups
  logic              lookup_valid;
  logic [IDX_W-1:0]  lookup_idx;
  logic              pend_valid;
  logic [IDX_W-1:0]  pend_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= lookup_valid;
    end
    pend_idx <= lookup_idx;
  end

  always_ff @(posedge clk) begin
    if (pend_valid) begin
      err_flag[pend_idx] <= errq_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_known <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if ((dep_valid[0] && wr_idx0 == IDX_W'(e)) || (dep_valid[1] && wr_idx1 == IDX_W'(e))) begin
          err_known[e] <= 1'b0;
        end else if (pend_valid && pend_idx == IDX_W'(e)) begin
          err_known[e] <= 1'b1;
        end
      end
    end
  end

  // own copy of the payload store's read phase, both toggling from the same reset, so that
  // the slot buffer enables do not wait for a wire from the store
  logic read_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
    end
  end

  read_phase_matches: assert property (@(posedge clk) disable iff (!rst_n || !rst_seen) read_phase == rd_phase);

  // slot buffer handshake between fetch and assembly
  logic        buf_room;
  logic [3:0]  buf_wen;
  logic [7:0]  buf_pos;
  logic [2:0]  buf_count;

  rxb_egress_fetch #(
    .IDX_W (IDX_W)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .src_valid       (fetch_valid),
    .src_idx         (fetch_idx),
    .src_hdr_idx     (fetch_hdr_idx),
    .src_slot_cnt    (fetch_slot_cnt),
    .src_credits     (fetch_credits),
    .src_digest_slot (fetch_digest_slot),
    .src_take        (fetch_take),
    .rd_phase        (read_phase),
    .rd_en           (rd_en),
    .rd_row          (rd_row),
    .commit_cnt      (commit_cnt),
    .open_valid      (open_valid),
    .open_idx        (open_idx),
    .errq_idx        (errq_idx),
    .lookup_valid    (lookup_valid),
    .lookup_idx      (lookup_idx),
    .buf_room        (buf_room),
    .buf_wen         (buf_wen),
    .buf_pos         (buf_pos),
    .buf_count       (buf_count)
  );

  // entry at the assembly pointer as an and-or of decoded selects. Only the size fields of
  // its header are read here (fmt data bit, 4 DW, TD, Length[7:0]).
  logic [DEPTH-1:0] asm_sel;
  logic             asm_take;
  logic [10:0]      asm_fields;
  logic [2:0]       asm_dest;
  logic             asm_vc;
  logic [7:0]       asm_hdr_idx;

  always_comb begin
    asm_fields = '0;
    asm_dest = '0;
    asm_hdr_idx = '0;
    for (int e = 0; e < DEPTH; e++) begin
      asm_sel[e] = (asm_ptr == IDX_W'(e));
      if (asm_sel[e]) begin
        asm_fields = asm_fields | {dq_hdr[e][30:29], dq_hdr[e][15], dq_hdr[e][7:0]};
        asm_dest = asm_dest | dq_dest[e];
        asm_hdr_idx = asm_hdr_idx | dq_hdr_idx[e];
      end
    end
  end

  // the vc follows from the queue of the header entry
  always_comb begin
    asm_vc = 1'b0;
    for (int q = NUM_CLASSES; q < NUM_QUEUES; q++) begin
      if ((asm_hdr_idx & ~8'(Q_HDR_SIZE[q] - 1)) == 8'(Q_HDR_BASE[q])) begin
        asm_vc = 1'b1;
      end
    end
  end

  // The assembly shows the header of the entry it took last, which stays in the queue until
  // it is popped, so the header is read from there and not copied.
  logic [DEPTH-1:0] last_sel;
  logic [127:0]     last_hdr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sel <= '0;
    end else if (asm_take) begin
      last_sel <= asm_sel;
    end
  end

  always_comb begin
    last_hdr = '0;
    for (int e = 0; e < DEPTH; e++) begin
      last_hdr = last_hdr | ({128{last_sel[e]}} & dq_hdr[e]);
    end
  end

  // assembly source
  logic        asm_valid;
  logic [1:0]  pop;

  assign asm_valid = (asm_left != 5'd0);

  rxb_egress_beat #(
    .IDX_W    (IDX_W),
    .DQ_DEPTH (DEPTH)
  ) u_beat (
    .clk         (clk),
    .rst_n       (rst_n),
    .src_valid   (asm_valid),
    .src_idx     (asm_ptr),
    .src_fields  (asm_fields),
    .src_dest    (asm_dest),
    .src_vc      (asm_vc),
    .src_hdr_idx (asm_hdr_idx),
    .src_take    (asm_take),
    .last_hdr    (last_hdr),
    .pop         (pop),
    .err_known   (err_known),
    .err_flag    (err_flag),
    .pend_valid  (pend_valid),
    .pend_idx    (pend_idx),
    .errq_flag   (errq_flag),
    .rd_data     (rd_data),
    .buf_wen     (buf_wen),
    .buf_pos     (buf_pos),
    .buf_count   (buf_count),
    .buf_room    (buf_room),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_sop     (out_sop),
    .out_sop_dw4 (out_sop_dw4),
    .out_eop     (out_eop),
    .out_eop_dw  (out_eop_dw),
    .out_err     (out_err),
    .out_dest    (out_dest),
    .out_vc      (out_vc),
    .rel_valid   (rel_valid),
    .rel_hdr_idx (rel_hdr_idx)
  );

  // pointers and counts
  logic [4:0] count_next;

  assign count_next = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      fetch_ptr <= '0;
      asm_ptr <= '0;
      count <= '0;
      fetch_left <= '0;
      asm_left <= '0;
      dq_free <= 6'(DEPTH);
    end else begin
      if (push == 2'd1) begin
        wr_ptr <= wrap_inc(wr_ptr);
      end else if (push == 2'd2) begin
        wr_ptr <= wrap_inc(wrap_inc(wr_ptr));
      end
      if (fetch_take) begin
        fetch_ptr <= wrap_inc(fetch_ptr);
      end
      if (asm_take) begin
        asm_ptr <= wrap_inc(asm_ptr);
      end
      count <= count_next;
      fetch_left <= fetch_left + 5'(push) - 5'(fetch_take);
      asm_left <= asm_left + 5'(push) - 5'(asm_take);
      dq_free <= 6'(DEPTH) - 6'(count_next);
    end
  end

  // the window offers only against dq_free, so the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n && rst_seen) begin
      assert (count + 5'(push) <= 5'(DEPTH));
    end
  end

  // a departing TLP with data is within Max_Payload_Size, and its queue
  // follows from its header entry
  for (genvar v = 0; v < 2; v++) begin : g_dep_check
    logic [2:0] queue;

    always_comb begin
      queue = 3'd0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if ((dep_hdr_idx[8*v +: 8] & ~8'(Q_HDR_SIZE[q] - 1)) == 8'(Q_HDR_BASE[q])) begin
          queue = 3'(q);
        end
      end
    end

    // the fetch finds the first slot from the slot count, so the address is not kept
    logic [9:0] slot_addr;

    always_comb begin
      slot_addr = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (queue == 3'(q)) begin
          slot_addr = 10'(Q_SLOT_BASE[q]) | (dep_slot_cnt[11*v +: 10] & 10'(Q_SLOT_SIZE[q] - 1));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && rst_seen && dep_valid[v]) begin
        assert (queue == 3'(3 * v) + {1'b0, dep_class[2*v +: 2]});
        assert (slot_addr == dep_slot_addr[10*v +: 10]);
        assert (dep_fields[4*v +: 4] == {dep_hdr[128*v + 30], dep_hdr[128*v + 15], dep_hdr[128*v +: 2]});
        assert (!dep_hdr[128*v + 30] || (dep_hdr[128*v +: 10] != 10'd0 && dep_hdr[128*v +: 10] <= 10'd128));
      end
    end
  end

endmodule
