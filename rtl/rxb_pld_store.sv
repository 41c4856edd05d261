module rxb_pld_store
  import rxb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_enable,
  input  logic [2:0]   lane_valid,
  input  logic [29:0]  lane_slot,
  input  logic [383:0] lane_data,
  input  logic [NUM_QUEUES*7-1:0] lane_commit,
  input  logic         lane_open,
  input  logic [7:0]   lane_open_idx,
  input  logic         lane_open_change,
  output logic         rd_phase,
  input  logic [3:0]   rd_en,
  input  logic [31:0]  rd_row,
  output logic [511:0] rd_data,
  output logic [NUM_QUEUES*SLOT_CNT_W-1:0] commit_cnt,
  output logic [NUM_QUEUES-1:0]   open_valid,
  output logic [NUM_QUEUES*8-1:0] open_idx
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

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // lane register
  logic [2:0]   l_valid;
  logic [9:0]   l_slot [3];
  logic [127:0] l_data [3];
  logic [6:0]   l_commit [NUM_QUEUES];
  logic         l_open;
  logic [7:0]   l_open_idx;
  logic         l_open_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= '0;
      l_open <= 1'b0;
      l_open_change <= 1'b0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        l_commit[q] <= '0;
      end
    end else begin
      l_valid <= lane_valid;
      l_open <= lane_open;
      l_open_change <= lane_open_change;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        l_commit[q] <= lane_commit[7*q +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      l_slot[i] <= lane_slot[10*i +: 10];
      l_data[i] <= lane_data[128*i +: 128];
    end
    l_open_idx <= lane_open_idx;
  end

  // even cycles write, odd cycles read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_phase <= 1'b0;
    end else begin
      rd_phase <= !rd_phase;
    end
  end

  // lanes by sram
  logic [2:0]   hit [4];
  logic [2:0]   first [4];
  logic [2:0]   second [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        hit[k][i] = l_valid[i] && (l_slot[i][1:0] == 2'(k));
      end
      first[k] = hit[k] & ~(hit[k] << 1) & ~(hit[k] << 2);
      second[k] = hit[k] & ~first[k];
    end
  end

  // per-sram write queues
  // every queue writes the srams in turn, so one sram falls behind only where tlps of several
  // queues meet within a few beats. a search over all sequences of well-formed tlps (one start a
  // beat, any header, body and gap) leaves at most five waiting. a tlp that ends short of its
  // length gives back slots so that the next tlp of its queue starts in the sram after its last
  // written slot, which makes its lanes those of a well-formed tlp of the dws sent. six are kept.
  // pushes alternate between two banks, which gives every entry a single source.
  logic [1:0]   push_count [4];
  logic [3:0]   drain;
  logic [COUNT_W-1:0] settled [4];
  logic [3:0]   sram_ce;
  logic [7:0]   sram_addr [4];
  logic [127:0] sram_wdata [4];
  logic [127:0] sram_rdata [4];

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic [127:0] data [QUEUE_DEPTH];
    logic [7:0]   row [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] wr_at;
    logic [QUEUE_DEPTH-1:0] rd_at;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] space;
    logic         wr_bank;
    logic [1:0]   wanted;
    logic         take_first;
    logic         take_second;
    logic [2:0]   bank_lane [2];
    logic [127:0] bank_data [2];
    logic [7:0]   bank_row [2];
    logic [127:0] head_data;
    logic [7:0]   head_row;

    assign drain[k] = !rd_phase && (count != '0);
    assign settled[k] = count - COUNT_W'(drain[k]);
    assign space = COUNT_W'(QUEUE_DEPTH) - count + COUNT_W'(drain[k]);
    assign wr_bank = |(wr_at & QUEUE_DEPTH'({(QUEUE_DEPTH / 2){2'b10}}));

    always_comb begin
      wanted = 2'(hit[k] != '0) + 2'(second[k] != '0);
      take_first = (hit[k] != '0) && (space != '0);
      take_second = (second[k] != '0) && (space >= COUNT_W'(2));
      push_count[k] = 2'(take_first) + 2'(take_second);
      for (int b = 0; b < 2; b++) begin
        bank_lane[b] = (wr_bank == 1'(b)) ? (take_first ? first[k] : 3'b000) : (take_second ? second[k] : 3'b000);
        bank_data[b] = '0;
        bank_row[b] = '0;
        for (int i = 0; i < 3; i++) begin
          bank_data[b] = bank_data[b] | (bank_lane[b][i] ? l_data[i] : 128'd0);
          bank_row[b] = bank_row[b] | (bank_lane[b][i] ? l_slot[i][9:2] : 8'd0);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_at <= QUEUE_DEPTH'(1);
        rd_at <= QUEUE_DEPTH'(1);
        count <= '0;
      end else begin
        if (push_count[k] == 2'd1) begin
          wr_at <= {wr_at[QUEUE_DEPTH-2:0], wr_at[QUEUE_DEPTH-1]};
        end
        if (push_count[k] == 2'd2) begin
          wr_at <= {wr_at[QUEUE_DEPTH-3:0], wr_at[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
        end
        if (drain[k]) begin
          rd_at <= {rd_at[QUEUE_DEPTH-2:0], rd_at[QUEUE_DEPTH-1]};
        end
        count <= count + COUNT_W'(push_count[k]) - COUNT_W'(drain[k]);
      end
    end

    // even positions are bank 0, odd positions bank 1
    for (genvar p = 0; p < QUEUE_DEPTH; p++) begin : g_entry
      always_ff @(posedge clk) begin
        if ((bank_lane[p % 2] != '0) && (wr_at[p] || (take_second && wr_at[(p + QUEUE_DEPTH - 1) % QUEUE_DEPTH]))) begin
          data[p] <= bank_data[p % 2];
          row[p] <= bank_row[p % 2];
        end
      end
    end

    // sram port, reads from the egress on odd cycles
    always_comb begin
      head_data = '0;
      head_row = '0;
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        head_data = head_data | (rd_at[p] ? data[p] : 128'd0);
        head_row = head_row | (rd_at[p] ? row[p] : 8'd0);
      end
    end

    assign sram_ce[k] = sram_enable && (rd_phase ? rd_en[k] : (count != '0));
    assign sram_addr[k] = rd_phase ? rd_row[8*k +: 8] : head_row;
    assign sram_wdata[k] = head_data;
    assign rd_data[128*k +: 128] = sram_rdata[k];

    queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !rst_seen) push_count[k] == wanted);
    assert property (@(posedge clk) disable iff (!rst_n || !rst_seen) hit[k] != 3'b111);
  end

  rxb_sram_pld u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (!rd_phase),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  rxb_sram_pld u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (!rd_phase),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  rxb_sram_pld u_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (!rd_phase),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  rxb_sram_pld u_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (!rd_phase),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // commit records
  // each queue counts its slots once its own writes have reached their srams, so a later tlp of
  // another queue that writes the same sram never holds back an earlier one. record a of a queue
  // waits while record b collects the cycles after it. a wait is the place of the queue's last
  // write in the write queues, less one at every drain. every write queue that holds an entry
  // drains in the same cycle, so one wait, the furthest place over the four srams, stands for
  // all of them. a record also carries the queue's tlp still open at its last cycle, so the
  // egress sees a tlp's end no earlier than the slots written before it.
  logic                  write_phase;
  logic [NUM_QUEUES-1:0] lane_queue [3];
  logic [NUM_QUEUES-1:0] rec_new;
  logic [NUM_QUEUES-1:0] rec_open;
  logic [COUNT_W-1:0]    rec_wait [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] a_valid;
  logic [NUM_QUEUES-1:0] a_done;
  logic [8:0]            a_count [NUM_QUEUES];
  logic [COUNT_W-1:0]    a_wait [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] a_open;
  logic [7:0]            a_open_idx [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] b_valid;
  logic [8:0]            b_count [NUM_QUEUES];
  logic [COUNT_W-1:0]    b_wait [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] b_open;
  logic [7:0]            b_open_idx [NUM_QUEUES];

  function automatic logic [COUNT_W-1:0] drained(logic [COUNT_W-1:0] place);
    return place - COUNT_W'(write_phase && (place != '0));
  endfunction

  assign write_phase = !rd_phase;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        lane_queue[i][q] = l_valid[i] && ((l_slot[i] & ~10'(Q_SLOT_SIZE[q] - 1)) == 10'(Q_SLOT_BASE[q]));
      end
    end
  end

  // furthest place of this cycle's writes, the second lane of an sram behind the first
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [2:0] own;
      logic [COUNT_W-1:0] place;
      own = {lane_queue[2][q], lane_queue[1][q], lane_queue[0][q]};
      rec_wait[q] = '0;
      for (int k = 0; k < 4; k++) begin
        if ((second[k] & own) != '0) begin
          place = settled[k] + COUNT_W'(2);
        end else if ((first[k] & own) != '0) begin
          place = settled[k] + COUNT_W'(1);
        end else begin
          place = '0;
        end
        if (place > rec_wait[q]) begin
          rec_wait[q] = place;
        end
      end
      rec_new[q] = (own != '0) || (l_commit[q] != '0) || l_open_change;
      rec_open[q] = l_open && ((l_open_idx & ~8'(Q_HDR_SIZE[q] - 1)) == 8'(Q_HDR_BASE[q]));
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      a_done[q] = a_valid[q] && (a_wait[q] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
      b_valid <= '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        a_count[q] <= '0;
        b_count[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (!a_valid[q] || a_done[q]) begin
          a_valid[q] <= b_valid[q] || rec_new[q];
          b_valid[q] <= b_valid[q] && rec_new[q];
          a_count[q] <= b_valid[q] ? b_count[q] : 9'(l_commit[q]);
          b_count[q] <= 9'(l_commit[q]);
        end else if (rec_new[q]) begin
          b_valid[q] <= 1'b1;
          b_count[q] <= (b_valid[q] ? b_count[q] : 9'd0) + 9'(l_commit[q]);
        end
      end
    end
  end

  // a merged wait is the further of the two, since this cycle's writes can fall in other
  // srams than the earlier ones
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!a_valid[q] || a_done[q]) begin
        a_wait[q] <= b_valid[q] ? drained(b_wait[q]) : rec_wait[q];
        b_wait[q] <= rec_wait[q];
      end else begin
        a_wait[q] <= drained(a_wait[q]);
        b_wait[q] <= (rec_wait[q] > drained(b_wait[q])) ? rec_wait[q] : drained(b_wait[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!a_valid[q] || a_done[q]) begin
        a_open[q] <= b_valid[q] ? b_open[q] : rec_open[q];
        a_open_idx[q] <= b_valid[q] ? b_open_idx[q] : l_open_idx;
        b_open[q] <= rec_open[q];
        b_open_idx[q] <= l_open_idx;
      end else if (rec_new[q]) begin
        b_open[q] <= rec_open[q];
        b_open_idx[q] <= l_open_idx;
      end
    end
  end

  // commit counters. an open tlp's entry lies in its own queue, so only its place in the queue
  // is kept and the queue's base is put back at the output.
  logic [7:0] open_place [NUM_QUEUES];

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (a_done[q]) begin
        open_place[q] <= a_open_idx[q] & 8'(Q_HDR_SIZE[q] - 1);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      open_idx[8*q +: 8] = 8'(Q_HDR_BASE[q]) | open_place[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_cnt <= '0;
      open_valid <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (a_done[q]) begin
          open_valid[q] <= a_open[q];
          commit_cnt[SLOT_CNT_W*q +: SLOT_CNT_W] <= commit_cnt[SLOT_CNT_W*q +: SLOT_CNT_W] + SLOT_CNT_W'(a_count[q]);
        end
      end
    end
  end

endmodule
