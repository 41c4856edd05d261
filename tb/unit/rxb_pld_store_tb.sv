// run from the project root (-GQUEUE_DEPTH=4 shows the overflow assertion on the worst case):
//   $ verilator --binary --timing --assert -Wno-fatal --top-module rxb_pld_store_tb -o rxb_pld_store_tb
//       rtl/rxb_pkg.sv rtl/rxb_pld_store.sv rtl/rxb_sram_pld.sv tb/models/fakeram_256x128.sv
//       tb/unit/rxb_pld_store_tb.sv && obj_dir/rxb_pld_store_tb
module rxb_pld_store_tb;
  import rxb_pkg::*;

  parameter int QUEUE_DEPTH = 6;
  parameter int RANDOM_TLPS = 20000;
  parameter int SEED = 1;

  localparam int MAX_BEATS = 80000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic         sram_enable = 1'b1;
  logic [2:0]   lane_valid = '0;
  logic [29:0]  lane_slot = '0;
  logic [383:0] lane_data = '0;
  logic [NUM_QUEUES*7-1:0] lane_commit = '0;
  logic         rd_phase;
  logic [3:0]   rd_en = '0;
  logic [31:0]  rd_row = '0;
  logic [511:0] rd_data;
  logic [NUM_QUEUES*SLOT_CNT_W-1:0] commit_cnt;

  rxb_pld_store #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_enable (sram_enable),
    .lane_valid  (lane_valid),
    .lane_slot   (lane_slot),
    .lane_data   (lane_data),
    .lane_commit (lane_commit),
    .lane_open        (1'b0),
    .lane_open_idx    (8'd0),
    .lane_open_change (1'b0),
    .rd_phase    (rd_phase),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .rd_data     (rd_data),
    .commit_cnt  (commit_cnt),
    .open_valid  (),
    .open_idx    ()
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // lanes and commits of every beat, built from tlps as the ingress and the queue unit send them
  int beat_lanes [MAX_BEATS];
  int lane_queue [MAX_BEATS][3];
  int lane_index [MAX_BEATS][3];
  int beat_commit [MAX_BEATS][NUM_QUEUES];
  int queue_alloc [NUM_QUEUES];
  int last_beat = 0;

  // a slot is emitted in the beat that holds its last DW; unwritten slots count at the tlp end
  task automatic add_tlp(int queue, int start, int hdr, int body, int extra);
    int written;
    int slots;
    int last;
    int beat;
    written = (body + 3) / 4;
    slots = ((written == 0) ? 1 : written) + extra;
    for (int j = 0; j < written; j++) begin
      last = start + hdr + (((4 * j + 3) < (body - 1)) ? (4 * j + 3) : (body - 1));
      beat = last / 8;
      if (beat_lanes[beat] == 3) begin
        fail($sformatf("fourth lane in beat %0d", beat));
      end else begin
        lane_queue[beat][beat_lanes[beat]] = queue;
        lane_index[beat][beat_lanes[beat]] = queue_alloc[queue] + j;
        beat_lanes[beat]++;
      end
      beat_commit[beat][queue]++;
    end
    beat = (start + hdr + body - 1) / 8;
    beat_commit[beat][queue] += slots - written;
    queue_alloc[queue] += slots;
    if (beat > last_beat) begin
      last_beat = beat;
    end
  endtask

  function automatic int slot_of(int queue, int index);
    return Q_SLOT_BASE[queue] + (index % Q_SLOT_SIZE[queue]);
  endfunction

  // payload written per slot and whether the slot was written at all
  logic [127:0] expected [SLOTS];
  int written_index [NUM_QUEUES][int];

  // reads of newly counted slots, one queue of requests per sram
  int read_slot [4][$];
  logic [127:0] read_expected [4][$];
  logic [3:0]   check_en = '0;
  logic [127:0] check_data [4];
  int           check_slot [4];

  int sent_commit [NUM_QUEUES];
  int seen_commit [NUM_QUEUES];
  int max_count = 0;
  int beat_now = -1;
  int reads_done = 0;

  // writes in the order sent and the ones still waiting for each sram
  int cycle_now = 0;
  int write_slot [$];
  int write_queue [$];
  int write_landed [$];
  int sram_waiting [4][$];
  int queue_waiting [NUM_QUEUES];

  // once every write of a queue has landed, its count must reach the slots sent so far within
  // four cycles, however long writes of other queues wait in the same srams. three are the
  // record's pipeline, and a record that follows one released in the same cycle takes one more.
  localparam int SETTLE = 4;
  int settle_target [NUM_QUEUES][int];
  int settle_cycle [NUM_QUEUES][int];
  int settle_first [NUM_QUEUES];
  int settle_count [NUM_QUEUES];

  always @(posedge clk) begin
    cycle_now++;
    if (rst_n && !dut.rd_phase) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.sram_ce[k]) begin
          if (sram_waiting[k].size() == 0) begin
            fail($sformatf("sram %0d written with no write waiting", k));
          end else begin
            int w;
            w = sram_waiting[k].pop_front();
            if (4 * int'(dut.sram_addr[k]) + k != write_slot[w]) begin
              fail($sformatf("sram %0d wrote slot %0d, expected %0d", k, 4 * int'(dut.sram_addr[k]) + k, write_slot[w]));
            end
            write_landed[w] = 1;
            queue_waiting[write_queue[w]]--;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      // read data of the previous read cycle
      for (int k = 0; k < 4; k++) begin
        if (check_en[k]) begin
          reads_done++;
          if (rd_data[128*k +: 128] !== check_data[k]) begin
            fail($sformatf("slot %0d read %h expected %h", check_slot[k], rd_data[128*k +: 128], check_data[k]));
          end
        end
      end
      check_en = '0;

      // newly counted slots may be read from this cycle on
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int count;
        count = int'(commit_cnt[SLOT_CNT_W*q +: SLOT_CNT_W]);
        while ((seen_commit[q] % 2048) != count) begin
          int slot;
          if (seen_commit[q] >= sent_commit[q]) begin
            fail($sformatf("queue %0d counts slot %0d before it was sent", q, seen_commit[q]));
            break;
          end
          slot = slot_of(q, seen_commit[q]);
          if (written_index[q].exists(seen_commit[q]) && write_landed[written_index[q][seen_commit[q]]] == 0) begin
            fail($sformatf("queue %0d counts slot %0d before its write landed", q, seen_commit[q]));
          end
          if (written_index[q].exists(seen_commit[q])) begin
            read_slot[slot % 4].push_back(slot);
            read_expected[slot % 4].push_back(expected[slot]);
          end
          seen_commit[q]++;
        end
      end

      rd_en = '0;
      if (rd_phase) begin
        for (int k = 0; k < 4; k++) begin
          if (read_slot[k].size() != 0) begin
            rd_en[k] = 1'b1;
            rd_row[8*k +: 8] = 8'(read_slot[k][0] / 4);
            check_en[k] = 1'b1;
            check_slot[k] = read_slot[k].pop_front();
            check_data[k] = read_expected[k].pop_front();
          end
        end
      end

      if (int'(dut.g_queue[0].count) > max_count) begin
        max_count = int'(dut.g_queue[0].count);
      end
      if (int'(dut.g_queue[1].count) > max_count) begin
        max_count = int'(dut.g_queue[1].count);
      end
      if (int'(dut.g_queue[2].count) > max_count) begin
        max_count = int'(dut.g_queue[2].count);
      end
      if (int'(dut.g_queue[3].count) > max_count) begin
        max_count = int'(dut.g_queue[3].count);
      end

      // lanes of the next beat
      lane_valid = '0;
      lane_commit = '0;
      if (beat_now >= 0 && beat_now <= last_beat) begin
        for (int i = 0; i < beat_lanes[beat_now]; i++) begin
          int queue;
          int slot;
          logic [127:0] data;
          queue = lane_queue[beat_now][i];
          slot = slot_of(queue, lane_index[beat_now][i]);
          data = {$urandom, $urandom, $urandom, $urandom};
          lane_valid[i] = 1'b1;
          lane_slot[10*i +: 10] = 10'(slot);
          lane_data[128*i +: 128] = data;
          expected[slot] = data;
          written_index[queue][lane_index[beat_now][i]] = write_slot.size();
          sram_waiting[slot % 4].push_back(write_slot.size());
          queue_waiting[queue]++;
          write_slot.push_back(slot);
          write_queue.push_back(queue);
          write_landed.push_back(0);
        end
        for (int q = 0; q < NUM_QUEUES; q++) begin
          lane_commit[7*q +: 7] = 7'(beat_commit[beat_now][q]);
          sent_commit[q] += beat_commit[beat_now][q];
        end
        beat_now++;
      end

      // queues with nothing left to write
      for (int q = 0; q < NUM_QUEUES; q++) begin
        while (settle_first[q] < settle_count[q] && settle_cycle[q][settle_first[q]] <= cycle_now) begin
          if (seen_commit[q] < settle_target[q][settle_first[q]]) begin
            fail($sformatf("queue %0d counts %0d of %0d slots %0d cycles after its writes landed", q, seen_commit[q],
                           settle_target[q][settle_first[q]], SETTLE));
          end
          settle_first[q]++;
        end
        if (queue_waiting[q] == 0 && seen_commit[q] < sent_commit[q] &&
            (settle_count[q] == 0 || settle_target[q][settle_count[q] - 1] != sent_commit[q])) begin
          settle_target[q][settle_count[q]] = sent_commit[q];
          settle_cycle[q][settle_count[q]] = cycle_now + SETTLE;
          settle_count[q]++;
        end
      end
    end
  end

  // well-formed worst case: five slots wait for sram 0 after the read cycle of beat 7
  task automatic add_worst_case();
    add_tlp(0, 0, 3, 5, 0);
    add_tlp(1, 8, 3, 9, 0);
    add_tlp(2, 20, 3, 1, 0);
    add_tlp(0, 24, 3, 9, 0);
    add_tlp(3, 36, 3, 1, 0);
    add_tlp(1, 40, 3, 5, 0);
    add_tlp(4, 48, 3, 1, 0);
    add_tlp(5, 56, 3, 1, 0);
  endtask

  // random well-formed tlps, one start a beat at most, starts on DW0 or DW4
  task automatic add_random(int first_dw, int count);
    int position;
    int start;
    int last_start;
    int hdr;
    int body;
    int pick;
    position = first_dw;
    last_start = -1;
    for (int n = 0; n < count; n++) begin
      start = (position + 3) / 4 * 4;
      if (start / 8 <= last_start) begin
        start = (last_start + 1) * 8;
      end
      if ($urandom_range(3) == 0) begin
        start += 4 * $urandom_range(3);
      end
      hdr = $urandom_range(1) ? 4 : 3;
      pick = $urandom_range(9);
      if (pick < 2) begin
        body = 0;
      end else if (pick < 7) begin
        body = $urandom_range(16, 1);
      end else begin
        body = $urandom_range(129, 17);
      end
      add_tlp($urandom_range(NUM_QUEUES - 1), start, hdr, body, 0);
      if (8 * (last_beat + 8) > 8 * MAX_BEATS) begin
        break;
      end
      position = start + hdr + body;
      last_start = start / 8;
    end
  endtask

  initial begin
    int worst_max;
    void'($urandom(SEED));
    add_worst_case();
    add_random(8 * 40, RANDOM_TLPS);

    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // the worst case needs beat 0 in a write cycle, so its lanes are sent in a read cycle
    @(negedge clk);
    while (rd_phase) begin
      @(negedge clk);
    end
    @(posedge clk);
    beat_now = 0;
    while (beat_now < 30) begin
      @(negedge clk);
    end
    worst_max = max_count;

    while (beat_now <= last_beat) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);

    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (seen_commit[q] != sent_commit[q]) begin
        fail($sformatf("queue %0d counted %0d of %0d slots", q, seen_commit[q], sent_commit[q]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (read_slot[k].size() != 0) begin
        fail($sformatf("sram %0d has %0d reads left", k, read_slot[k].size()));
      end
    end
    $display("beats %0d reads %0d worst case queue %0d, largest queue %0d", last_beat + 1, reads_done, worst_max, max_count);
    if (worst_max != 5) begin
      fail("the worst case did not fill a queue to five");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
