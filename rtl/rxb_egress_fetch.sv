module rxb_egress_fetch
  import rxb_pkg::*;
#(
  parameter int IDX_W = 4
)
(
  input  logic             clk,
  input  logic             rst_n,

  // next departed TLP
  input  logic             src_valid,
  input  logic [IDX_W-1:0] src_idx,
  input  logic [7:0]       src_hdr_idx,
  input  logic [10:0]      src_slot_cnt,
  input  logic [5:0]       src_credits,
  input  logic             src_digest_slot,
  output logic             src_take,

  // payload store
  input  logic             rd_phase,
  output logic [3:0]       rd_en,
  output logic [31:0]      rd_row,
  input  logic [65:0]      commit_cnt,
  input  logic [5:0]       open_valid,
  input  logic [47:0]      open_idx,
  output logic [7:0]       errq_idx,
  output logic             lookup_valid,
  output logic [IDX_W-1:0] lookup_idx,

  // slot buffer
  input  logic             buf_room,
  output logic [3:0]       buf_wen,
  output logic [7:0]       buf_pos,
  output logic [2:0]       buf_count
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

  function automatic logic [5:0] queue_of(logic [7:0] hdr_idx);
    logic [5:0] queue;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue[q] = ((hdr_idx & ~8'(Q_HDR_SIZE[q] - 1)) == 8'(Q_HDR_BASE[q]));
    end
    return queue;
  endfunction

  function automatic logic [9:0] slot_mask(logic [5:0] queue);
    logic [9:0] mask;
    mask = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      mask = mask | (queue[q] ? 10'(Q_SLOT_SIZE[q] - 1) : 10'd0);
    end
    return mask;
  endfunction

  // the first slot follows from the slot count, since every queue's slots are aligned to its size
  function automatic logic [9:0] slot_of(logic [5:0] queue, logic [10:0] count);
    logic [9:0] addr;
    addr = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      addr = addr | (queue[q] ? 10'(Q_SLOT_BASE[q]) | (count[9:0] & 10'(Q_SLOT_SIZE[q] - 1)) : 10'd0);
    end
    return addr;
  endfunction

  // slots known to be readable, at most four, none when the count is behind
  function automatic logic [2:0] avail4(logic [10:0] diff);
    if (diff[10]) begin
      return 3'd0;
    end
    if (diff[9:2] != 8'd0) begin
      return 3'd4;
    end
    return {1'b0, diff[1:0]};
  endfunction

  function automatic logic behind(logic [10:0] count, logic [10:0] target);
    return (count - target) >= 11'd1024;
  endfunction

  function automatic logic [2:0] lanes_of(logic [5:0] left);
    return (left >= 6'd4) ? 3'd4 : left[2:0];
  endfunction

  function automatic logic [2:0] min3(logic [2:0] a, logic [2:0] b);
    return (a < b) ? a : b;
  endfunction

  // srams used by a run of lanes
  function automatic logic [3:0] arc_of(logic [1:0] start, logic [2:0] lanes);
    logic [3:0] run;
    run = (lanes >= 3'd4) ? 4'b1111 : ((4'd1 << lanes[1:0]) - 4'd1);
    return 4'((8'({run, run}) << start) >> 4);
  endfunction

  // read head: entry 0 is the TLP being read, entries 1 and 2 can take the rest of
  // a read cycle and entry 3 is loaded ahead. Three TLPs a read cycle let the head
  // catch up after two one-slot TLPs met in one sram, where only one of them was read.
  localparam int HEADS = 4;

  logic [HEADS-1:0] head_valid;
  logic [IDX_W-1:0] head_idx     [HEADS];
  logic [5:0]       head_queue   [HEADS];
  logic [10:0]      head_cnt     [HEADS];
  logic [5:0]       head_left    [HEADS];
  logic [2:0]       head_lanes   [HEADS];
  logic [HEADS-1:0] head_short;
  logic [HEADS-1:0] head_empty;
  logic [7:0]       head_hdr_idx [HEADS];
  logic [HEADS-1:0] head_final;
  logic [HEADS-1:0] head_looked;
  logic [HEADS-1:0] head_seen;

  // the wrap mask and the slot address follow from the queue and the slot count, so they
  // are decoded rather than kept
  logic [9:0]       head_mask    [HEADS];
  logic [9:0]       head_addr    [HEADS];

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      head_mask[i] = slot_mask(head_queue[i]);
      head_addr[i] = slot_of(head_queue[i], head_cnt[i]);
    end
  end

  // commit counts and open tlps of the queues at the head. a tlp with a counted slot that is no
  // longer the open one of its queue has ended, and all that it wrote is counted. its last three
  // slots by length can belong to the next tlp of its queue if it ended short, so it is final
  // without them.
  logic [10:0]      commit_sel [HEADS];
  logic [HEADS-1:0] open_sel;
  logic [7:0]       open_idx_sel [HEADS];
  logic [HEADS-1:0] seen_now;
  logic [HEADS-1:0] ended_now;
  logic [HEADS-1:0] final_now;

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      commit_sel[i] = '0;
      open_sel[i] = |(head_queue[i] & open_valid);
      open_idx_sel[i] = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        commit_sel[i] = commit_sel[i] | (head_queue[i][q] ? commit_cnt[11*q +: 11] : 11'd0);
        open_idx_sel[i] = open_idx_sel[i] | (head_queue[i][q] ? open_idx[8*q +: 8] : 8'd0);
      end
      seen_now[i] = head_seen[i] | (avail4(commit_sel[i] - head_cnt[i]) != 3'd0);
      ended_now[i] = seen_now[i] & ~(open_sel[i] & (open_idx_sel[i] == head_hdr_idx[i]));
      final_now[i] = ~behind(commit_sel[i] - head_cnt[i], 11'(head_left[i]) + 11'(head_empty[i])) | ended_now[i];
    end
  end

  logic [10:0] diff_cur;
  logic [10:0] diff_next;
  logic [10:0] diff_third;

  assign diff_cur = commit_sel[0] - head_cnt[0];
  assign diff_next = commit_sel[1] - head_cnt[1];
  assign diff_third = commit_sel[2] - head_cnt[2];

  // lanes of the read cycle, entry 1 after entry 0 in the srams that are left
  logic [2:0] lanes_cur;
  logic [2:0] lanes_next;
  logic [2:0] lanes_third;
  logic       cur_ends;
  logic       next_ends;
  logic       third_fits;
  logic [1:0] start_cur;
  logic [1:0] start_next;
  logic [1:0] start_third;
  logic [1:0] free_start;
  logic [2:0] free_len;
  logic [1:0] skip;
  logic [2:0] next_room;
  logic [3:0] arc_cur;
  logic [3:0] arc_next;
  logic [3:0] arc_third;

  assign cur_ends = head_valid[0] & head_short[0];
  assign lanes_cur = head_valid[0] ? head_lanes[0] : 3'd0;
  assign start_cur = head_addr[0][1:0];
  assign start_next = head_addr[1][1:0];
  assign start_third = head_addr[2][1:0];
  assign free_start = start_cur + lanes_cur[1:0];
  assign free_len = 3'd4 - lanes_cur;
  assign skip = (lanes_cur == 3'd0) ? 2'd0 : start_next - free_start;
  assign next_room = (cur_ends && head_valid[1] && ({1'b0, skip} < free_len)) ? free_len - {1'b0, skip} : 3'd0;
  assign lanes_next = min3(next_room, head_lanes[1]);

  // entry 2 only when entry 1 ends in this read cycle and its srams are all free
  assign arc_cur = arc_of(start_cur, lanes_cur);
  assign arc_next = arc_of(start_next, head_lanes[1]);
  assign arc_third = arc_of(start_third, head_lanes[2]);
  assign next_ends = cur_ends & head_valid[1] & head_short[1] & ~|(arc_cur & arc_next);
  assign third_fits = next_ends & head_valid[2] & head_short[2] & ~|(arc_third & (arc_cur | arc_next));
  assign lanes_third = third_fits ? head_lanes[2] : 3'd0;

  // rows one further, wrapped inside the queue
  logic [7:0] row      [3];
  logic [7:0] row_wrap [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row[i] = head_addr[i][9:2];
      row_wrap[i] = (row[i] & ~head_mask[i][9:2]) | ((row[i] + 8'd1) & head_mask[i][9:2]);
    end
  end

  logic       issue;
  logic [3:0] use_cur;
  logic [3:0] use_next;
  logic [3:0] use_third;
  logic [1:0] pos_of  [4];

  assign issue = rd_phase & buf_room;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] offset_cur;
      logic [1:0] offset_next;
      logic [1:0] offset_third;
      offset_cur = 2'(m) - start_cur;
      offset_next = 2'(m) - start_next;
      offset_third = 2'(m) - start_third;
      use_cur[m] = ({1'b0, offset_cur} < lanes_cur);
      use_next[m] = ({1'b0, offset_next} < lanes_next);
      use_third[m] = ({1'b0, offset_third} < lanes_third);
      rd_en[m] = issue & (use_cur[m] | use_next[m] | use_third[m]);
      if (use_cur[m]) begin
        pos_of[m] = offset_cur;
        rd_row[8*m +: 8] = (2'(m) >= start_cur) ? row[0] : row_wrap[0];
      end else if (use_next[m]) begin
        pos_of[m] = offset_next + lanes_cur[1:0];
        rd_row[8*m +: 8] = (2'(m) >= start_next) ? row[1] : row_wrap[1];
      end else begin
        pos_of[m] = offset_third + lanes_cur[1:0] + lanes_next[1:0];
        rd_row[8*m +: 8] = (2'(m) >= start_third) ? row[2] : row_wrap[2];
      end
    end
  end

  // request record, checked in the cycle after the read
  logic [2:0] req_valid;
  logic [2:0] req_accept [3];
  logic [2:0] req_fin;
  logic [3:0] req_use   [3];
  logic [1:0] req_pos   [4];

  // the slots accepted in the data cycle and whether they finish the entry are settled here,
  // since head_left of a requested entry only changes in the data cycle
  logic [2:0] accept_req [3];

  // a final entry reads its slots without waiting for the counts
  assign accept_req[0] = min3(issue ? lanes_cur : 3'd0, head_final[0] ? 3'd4 : avail4(diff_cur));
  assign accept_req[1] = min3(issue ? lanes_next : 3'd0, head_final[1] ? 3'd4 : avail4(diff_next));
  assign accept_req[2] = min3(issue ? lanes_third : 3'd0, head_final[2] ? 3'd4 : avail4(diff_third));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        req_accept[i] <= '0;
        req_use[i] <= '0;
      end
    end else if (rd_phase) begin
      req_valid <= {next_ends & head_valid[2], cur_ends & head_valid[1], head_valid[0]};
      for (int i = 0; i < 3; i++) begin
        req_accept[i] <= accept_req[i];
      end
      req_use[0] <= issue ? use_cur : 4'd0;
      req_use[1] <= issue ? use_next : 4'd0;
      req_use[2] <= issue ? use_third : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_phase) begin
      for (int i = 0; i < 3; i++) begin
        req_fin[i] <= (head_left[i] == {3'd0, accept_req[i]});
      end
      for (int m = 0; m < 4; m++) begin
        req_pos[m] <= pos_of[m];
      end
    end
  end

  // error flag lookup once the TLP's last slot has been counted, one a cycle, so the
  // entries behind the ones being read are looked up ahead
  logic [HEADS-1:0] select;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < HEADS; i++) begin
      select[i] = ~found & head_valid[i] & head_final[i] & ~head_looked[i];
      found = found | select[i];
    end
  end

  always_comb begin
    lookup_idx = '0;
    errq_idx = '0;
    for (int i = 0; i < HEADS; i++) begin
      lookup_idx = lookup_idx | ({IDX_W{select[i]}} & head_idx[i]);
      errq_idx = errq_idx | ({8{select[i]}} & head_hdr_idx[i]);
    end
  end

  assign lookup_valid = |select;

  // accept in the data cycle
  logic       apply;
  logic [2:0] accept_raw [3];
  logic [2:0] accept     [3];
  logic [2:0] done;

  assign apply = ~rd_phase;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      accept_raw[i] = req_accept[i];
    end
    done[0] = apply & req_valid[0] & req_fin[0] & (head_looked[0] | select[0]);
    done[1] = done[0] & req_valid[1] & req_fin[1] & (head_looked[1] | select[1]);
    done[2] = done[1] & req_valid[2] & req_fin[2] & (head_looked[2] | select[2]);
    accept[0] = accept_raw[0];
    accept[1] = done[0] ? accept_raw[1] : 3'd0;
    accept[2] = done[2] ? accept_raw[2] : 3'd0;
  end

  // every requested lane is written, accepted or not. the slots after the accepted ones are
  // free (the read needed four free slots), and they are not counted, so the slot buffer's
  // enables wait only for registers.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      buf_wen[m] = apply & (req_use[0][m] | req_use[1][m] | req_use[2][m]);
      buf_pos[2*m +: 2] = req_pos[m];
    end
  end

  assign buf_count = apply ? accept[0] + accept[1] + accept[2] : 3'd0;

  // read head update, finished entries shift out
  logic [1:0] shift;
  logic [2:0] kept;

  assign shift = {1'b0, done[0]} + {1'b0, done[1]} + {1'b0, done[2]};
  assign kept = 3'(head_valid[0]) + 3'(head_valid[1]) + 3'(head_valid[2]) + 3'(head_valid[3]) - 3'(shift);
  assign src_take = src_valid & (kept != 3'(HEADS));

  logic [HEADS-1:0] final_seen;
  logic [HEADS-1:0] looked_seen;

  assign final_seen = head_final | final_now;
  assign looked_seen = head_looked | select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_final <= '0;
      head_looked <= '0;
      head_seen <= '0;
    end else begin
      head_valid <= head_valid >> shift;
      head_final <= final_seen >> shift;
      head_looked <= looked_seen >> shift;
      head_seen <= seen_now >> shift;
      if (src_take) begin
        head_valid[kept[1:0]] <= 1'b1;
        head_final[kept[1:0]] <= 1'b0;
        head_looked[kept[1:0]] <= 1'b0;
        head_seen[kept[1:0]] <= 1'b0;
      end
    end
  end

  // entries 0 and 1 can be left part read, entry 2 is read whole or not at all
  logic [10:0] adv_cnt   [2];
  logic [5:0]  adv_left  [2];
  logic [2:0]  adv_lanes [2];
  logic [1:0]  adv_short;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      adv_cnt[i] = head_cnt[i] + 11'(accept_raw[i]);
      adv_left[i] = head_left[i] - 6'(accept_raw[i]);
      adv_lanes[i] = lanes_of(adv_left[i]);
      adv_short[i] = (adv_left[i] <= 6'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      if (shift <= 2'd1) begin
        head_cnt[0] <= adv_cnt[shift[0]];
        head_left[0] <= adv_left[shift[0]];
        head_lanes[0] <= adv_lanes[shift[0]];
        head_short[0] <= adv_short[shift[0]];
      end else begin
        head_cnt[0] <= head_cnt[shift];
        head_left[0] <= head_left[shift];
        head_lanes[0] <= head_lanes[shift];
        head_short[0] <= head_short[shift];
      end
      head_idx[0] <= head_idx[shift];
      head_queue[0] <= head_queue[shift];
      head_empty[0] <= head_empty[shift];
      head_hdr_idx[0] <= head_hdr_idx[shift];
      for (int i = 1; i < HEADS; i++) begin
        if (shift != 2'd0 && i + int'(shift) < HEADS) begin
          head_idx[i] <= head_idx[i + int'(shift)];
          head_queue[i] <= head_queue[i + int'(shift)];
          head_cnt[i] <= head_cnt[i + int'(shift)];
          head_left[i] <= head_left[i + int'(shift)];
          head_lanes[i] <= head_lanes[i + int'(shift)];
          head_short[i] <= head_short[i + int'(shift)];
          head_empty[i] <= head_empty[i + int'(shift)];
          head_hdr_idx[i] <= head_hdr_idx[i + int'(shift)];
        end
      end
    end
    // a new entry's fields load into the first free place whenever there is one, and only
    // the valid bits wait for src_take, which follows a departure of this cycle
    if (kept != 3'(HEADS)) begin
      head_idx[kept[1:0]] <= src_idx;
      head_queue[kept[1:0]] <= queue_of(src_hdr_idx);
      head_cnt[kept[1:0]] <= src_slot_cnt;
      head_left[kept[1:0]] <= src_credits + {5'd0, src_digest_slot};
      head_lanes[kept[1:0]] <= lanes_of(src_credits + {5'd0, src_digest_slot});
      head_short[kept[1:0]] <= (src_credits + {5'd0, src_digest_slot} <= 6'd4);
      head_empty[kept[1:0]] <= (src_credits == 6'd0) & ~src_digest_slot;
      head_hdr_idx[kept[1:0]] <= src_hdr_idx;
    end
  end

  // a free arc after entry 0 holds all of entry 1 exactly when their arcs do not meet
  always_ff @(posedge clk) begin
    if (rst_n && rst_seen && cur_ends && head_valid[1] && head_short[1]) begin
      assert ((lanes_next == head_lanes[1]) == ~|(arc_cur & arc_next));
    end
  end

endmodule
