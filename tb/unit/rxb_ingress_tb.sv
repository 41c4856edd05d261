`timescale 1ns / 1ps

module rxb_ingress_tb;

  `include "rxb_route_ref.svh"

  localparam int PHASES = 8;
  localparam int TLPS_PER_PHASE = 400;
  localparam int LATENCY = 3;

  logic           clk;
  logic           rst_n;
  logic [2:0]     port_id;
  logic           rx_valid;
  logic [255:0]   rx_data;
  logic           rx_sop;
  logic           rx_sop_dw4;
  logic [1:0]     rx_eop;
  logic [3:0]     rx_eop_dw;
  logic           rx_enable;
  logic [1:0]     cfg_mps;
  logic [7:0]     cfg_tc_vc;
  logic [2:0]     cfg_upstream;
  logic [8*168-1:0] cfg_route;
  logic           hdr_valid;
  logic [127:0]   hdr_data;
  logic           hdr_vc;
  logic [1:0]     hdr_class;
  logic [2:0]     hdr_dest;
  logic [8:0]     hdr_credits;
  logic           hdr_drop_mps;
  logic           hdr_drop_ur;
  logic [2:0]     pld_valid;
  logic [383:0]   pld_data;
  logic [2:0]     pld_new;
  logic           end_old_valid;
  logic           end_old_err;
  logic           end_new_valid;
  logic           end_new_err;
  logic [1:0]     next_old_lanes;
  logic [1:0]     next_new_lanes;
  logic           next_end_old;
  logic [1:0]     next_trim;

  rxb_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_id       (port_id),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_sop        (rx_sop),
    .rx_sop_dw4    (rx_sop_dw4),
    .rx_eop        (rx_eop),
    .rx_eop_dw     (rx_eop_dw),
    .rx_enable     (rx_enable),
    .cfg_mps       (cfg_mps),
    .cfg_tc_vc     (cfg_tc_vc),
    .cfg_upstream  (cfg_upstream),
    .cfg_route     (cfg_route),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_vc        (hdr_vc),
    .hdr_class     (hdr_class),
    .hdr_dest      (hdr_dest),
    .hdr_credits   (hdr_credits),
    .hdr_drop_mps  (hdr_drop_mps),
    .hdr_drop_ur   (hdr_drop_ur),
    .pld_valid     (pld_valid),
    .pld_data      (pld_data),
    .pld_new       (pld_new),
    .end_old_valid (end_old_valid),
    .end_old_err   (end_old_err),
    .end_new_valid (end_new_valid),
    .end_new_err   (end_new_err),
    .next_old_lanes (next_old_lanes),
    .next_new_lanes (next_new_lanes),
    .next_end_old   (next_end_old),
    .next_trim      (next_trim)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // the lane counts, end and trim given a cycle ahead match the lane register after the edge.
  // the trim is the slots by Length and TD less those kept, modulo four: the lanes written,
  // at least one.
  logic [1:0] ahead_old;
  logic [1:0] ahead_new;
  logic       ahead_end;
  logic [1:0] ahead_trim;
  logic       ahead_armed = 1'b0;
  int         n_ahead_lanes = 0;
  int         n_ahead_ends = 0;
  int         n_ahead_trims = 0;
  int         ahead_errors = 0;
  int         open_slots = 0;
  int         open_written = 0;

  always @(posedge clk) begin
    if (ahead_armed && rst_n) begin
      logic [1:0] old_seen;
      logic [1:0] new_seen;
      old_seen = 2'(pld_valid[0] && !pld_new[0]) + 2'(pld_valid[1] && !pld_new[1]) + 2'(pld_valid[2] && !pld_new[2]);
      new_seen = 2'(pld_valid[0] && pld_new[0]) + 2'(pld_valid[1] && pld_new[1]) + 2'(pld_valid[2] && pld_new[2]);
      if (ahead_old !== old_seen || ahead_new !== new_seen || ahead_end !== end_old_valid) begin
        ahead_errors++;
        if (ahead_errors < 10) begin
          $display("ERROR next lanes %0d/%0d end %b, then lanes %0d/%0d end %b", ahead_old, ahead_new, ahead_end,
                   old_seen, new_seen, end_old_valid);
        end
      end
      n_ahead_lanes += int'(old_seen != 2'd0);
      n_ahead_ends += int'(end_old_valid);
      open_written += int'(old_seen);
      if (end_old_valid) begin
        int trim;
        trim = (open_slots - ((open_written == 0) ? 1 : open_written)) & 3;
        if (int'(ahead_trim) != trim) begin
          ahead_errors++;
          if (ahead_errors < 10) begin
            $display("ERROR next trim %0d, expected %0d (%0d slots, %0d written)", ahead_trim, trim, open_slots,
                     open_written);
          end
        end
        n_ahead_trims += int'(trim != 0);
      end
      if (hdr_valid && !end_new_valid) begin
        int part;
        part = int'(hdr_data[15] || (hdr_data[1:0] != 2'd0));
        open_slots = hdr_data[30] ? int'(hdr_data[8:2]) + part : 1;
        open_written = int'(new_seen);
      end
    end
    ahead_old = next_old_lanes;
    ahead_new = next_new_lanes;
    ahead_end = next_end_old;
    ahead_trim = next_trim;
    ahead_armed = rst_n;
  end

  // stimulus beats of one phase
  typedef struct {
    logic         valid;
    logic         enable;
    logic [255:0] data;
    logic         sop;
    logic         sop_dw4;
    logic [1:0]   eop;
    logic [3:0]   eop_dw;
  } beat_t;

  // expected events, each at the beat that causes it
  typedef struct {
    int           beat;
    int           tlp;
    logic [127:0] hdr;
  } head_t;

  typedef struct {
    int           beat;
    int           tlp;
    logic [127:0] data;
    int           dws;
  } slot_t;

  typedef struct {
    int   beat;
    int   tlp;
    logic err;
  } end_t;

  beat_t beats[$];
  head_t exp_heads[$];
  slot_t exp_slots[$];
  end_t  exp_ends[$];

  beat_t cur;
  bit    cur_open;
  int    pos;
  int    tlp_count;

  // a TLP left without its end flag is ended by the next start
  bit    cut_pending;
  end_t  cut_end;
  bit    cut_slot_pending;
  slot_t cut_slot;
  int    n_cut = 0;

  int errors = 0;
  int n_heads = 0;
  int n_slots = 0;
  int n_ends = 0;
  int n_len_err = 0;
  int n_three_lanes = 0;
  int n_two_ends = 0;
  int n_dw4 = 0;
  int n_mps = 0;
  int n_ur = 0;

  function automatic beat_t random_beat(input logic valid, input logic enable);
    beat_t b;
    b.valid = valid;
    b.enable = enable;
    for (int k = 0; k < 8; k++) begin
      b.data[32*k +: 32] = $urandom;
    end
    b.sop = $urandom_range(0, 1);
    b.sop_dw4 = $urandom_range(0, 1);
    b.eop = 2'($urandom);
    b.eop_dw = 4'($urandom);
    return b;
  endfunction

  task automatic open_beat();
    cur = random_beat(1'b1, 1'b1);
    cur.sop = 1'b0;
    cur.sop_dw4 = 1'b0;
    cur.eop = 2'b00;
    cur_open = 1'b1;
    pos = 0;
  endtask

  // idle beats may follow any beat, discarded beats only between TLPs
  task automatic close_beat(input bit between);
    beats.push_back(cur);
    cur_open = 1'b0;
    while ($urandom_range(0, 5) == 0) begin
      beats.push_back(random_beat(1'b0, $urandom_range(0, 1)));
    end
    if (between && $urandom_range(0, 40) == 0) begin
      repeat ($urandom_range(1, 4)) begin
        beats.push_back(random_beat($urandom_range(0, 1), 1'b0));
      end
    end
  endtask

  function automatic logic [9:0] random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 50) begin
      return 10'($urandom_range(1, 8));
    end else if (pick < 80) begin
      return 10'($urandom_range(9, 64));
    end else if (pick < 95) begin
      return 10'($urandom_range(65, 256));
    end else if (pick < 99) begin
      return 10'($urandom_range(257, 1023));
    end
    return 10'd0;
  endfunction

  // one TLP into the beat stream, with its expected events
  task automatic add_tlp(input bit last);
    logic [127:0] hdr;
    logic [31:0]  dw [];
    int           dw_beat [];
    int           dw_pos [];
    bit           drop_end;
    int           head_dw;
    int           body;
    int           expected;
    int           actual;
    int           accepted;
    int           start;
    int           start_beat;
    int           pick;
    head_t        h;
    slot_t        s;
    end_t         e;

    hdr = ref_random_header(cfg_route, random_length(), ($urandom_range(0, 2) == 0));
    head_dw = hdr[29] ? 4 : 3;
    body = (hdr[30] ? ((hdr[9:0] == 10'd0) ? 1024 : int'(hdr[9:0])) : 0) + int'(hdr[15]);
    expected = head_dw + body;
    actual = expected;
    pick = $urandom_range(0, 99);
    if (pick < 12) begin
      actual = expected + $urandom_range(1, 9);
    end else if (pick < 24) begin
      actual = expected - $urandom_range(1, (expected > 10) ? 9 : expected - 1);
    end

    dw = new[actual];
    dw_beat = new[actual];
    dw_pos = new[actual];
    for (int j = 0; j < actual; j++) begin
      dw[j] = (j < 4) ? hdr[32*j +: 32] : $urandom;
    end

    // start on DW0 of a fresh beat, or on DW4 after an end in the lower half
    if (cur_open && (cur.sop || pos > 4 || $urandom_range(0, 2) == 0)) begin
      close_beat(!cut_pending);
    end
    if (!cur_open) begin
      open_beat();
      start = ($urandom_range(0, 3) == 0 && !cut_pending) ? 4 : 0;
    end else begin
      start = 4;
    end
    pos = start;
    cur.sop = 1'b1;
    cur.sop_dw4 = (start == 4);
    start_beat = beats.size();
    if (cut_pending) begin
      cut_end.beat = start_beat;
      exp_ends.push_back(cut_end);
      if (cut_slot_pending) begin
        cut_slot.beat = start_beat;
        exp_slots.push_back(cut_slot);
      end
      cut_pending = 1'b0;
    end
    if (start == 4) begin
      n_dw4++;
    end

    for (int j = 0; j < actual; j++) begin
      if (pos == 8) begin
        close_beat(1'b0);
        open_beat();
      end
      cur.data[32*pos +: 32] = dw[j];
      dw_beat[j] = beats.size();
      dw_pos[j] = pos;
      pos++;
    end
    drop_end = (pos == 8) && !last && ($urandom_range(0, 40) == 0);
    if (drop_end) begin
      n_cut++;
    end else if (pos <= 4) begin
      cur.eop[0] = 1'b1;
      cur.eop_dw[1:0] = 2'(pos - 1);
    end else begin
      cur.eop[1] = 1'b1;
      cur.eop_dw[3:2] = 2'(pos - 5);
    end

    // the header as the beat carries it, even when the TLP ends inside it
    h.beat = start_beat;
    h.tlp = tlp_count;
    if (start_beat == beats.size()) begin
      h.hdr = start == 4 ? cur.data[255:128] : cur.data[127:0];
    end else begin
      h.hdr = start == 4 ? beats[start_beat].data[255:128] : beats[start_beat].data[127:0];
    end
    if (head_dw == 3) begin
      h.hdr[127:96] = 32'd0;
    end
    exp_heads.push_back(h);

    // body slots, DWs past the expected length are dropped
    cut_slot_pending = 1'b0;
    accepted = actual - head_dw;
    if (accepted < 0) begin
      accepted = 0;
    end
    if (accepted > body) begin
      accepted = body;
    end
    for (int k = 0; 4 * k < accepted; k++) begin
      s.tlp = tlp_count;
      s.dws = (accepted - 4 * k >= 4) ? 4 : accepted - 4 * k;
      s.data = '0;
      for (int j = 0; j < s.dws; j++) begin
        s.data[32*j +: 32] = dw[head_dw + 4 * k + j];
      end
      s.beat = dw_beat[head_dw + 4 * k + s.dws - 1];
      // a lone DW7 that more body should follow waits for the next beat
      if (drop_end && s.dws == 1 && dw_pos[head_dw + 4 * k] == 7 && accepted < body) begin
        cut_slot = s;
        cut_slot_pending = 1'b1;
      end else begin
        exp_slots.push_back(s);
      end
    end

    e.beat = dw_beat[actual - 1];
    e.tlp = tlp_count;
    e.err = (actual != expected) || drop_end;
    if (drop_end) begin
      cut_end = e;
      cut_pending = 1'b1;
    end else begin
      exp_ends.push_back(e);
    end
    if (e.err) begin
      n_len_err++;
    end
    tlp_count++;
  endtask

  // reference header fields
  task automatic check_head(input head_t h);
    logic [2:0]  dest;
    logic        unroutable;
    logic [10:0] payload;
    logic [8:0]  credits;
    logic        over_mps;
    int          mps_dw;
    ref_route(h.hdr, port_id, cfg_upstream, cfg_route, dest, unroutable);
    payload = h.hdr[30] ? ((h.hdr[9:0] == 10'd0) ? 11'd1024 : {1'b0, h.hdr[9:0]}) : 11'd0;
    credits = 9'((payload + 11'd3) / 11'd4);
    mps_dw = (cfg_mps == 2'd0) ? 32 : ((cfg_mps == 2'd1) ? 64 : 128);
    over_mps = (int'(payload) > mps_dw);
    if (hdr_data !== h.hdr || hdr_vc !== cfg_tc_vc[h.hdr[22:20]] || hdr_class !== ref_class(h.hdr[31:0]) ||
        hdr_credits !== credits || hdr_drop_mps !== over_mps || hdr_dest !== dest ||
        hdr_drop_ur !== (unroutable && !over_mps)) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR tlp %0d header: data %h vc %b class %0d credits %0d mps %b dest %0d ur %b", h.tlp, hdr_data,
                 hdr_vc, hdr_class, hdr_credits, hdr_drop_mps, hdr_dest, hdr_drop_ur);
        $display("      expected data %h class %0d credits %0d mps %b dest %0d ur %b", h.hdr, ref_class(h.hdr[31:0]),
                 credits, over_mps, dest, unroutable && !over_mps);
      end
    end
    if (over_mps) begin
      n_mps++;
    end else if (unroutable) begin
      n_ur++;
    end
  endtask

  // outputs of one beat, three cycles after it was on the pins
  task automatic check_beat(input int b);
    int   head_tlp;
    int   lanes;
    logic exp_old;
    logic exp_old_err;
    logic exp_new;
    logic exp_new_err;
    slot_t s;
    end_t  e;

    head_tlp = -1;
    if (exp_heads.size() > 0 && exp_heads[0].beat == b) begin
      head_tlp = exp_heads[0].tlp;
      if (hdr_valid !== 1'b1) begin
        errors++;
        $display("ERROR beat %0d: header of tlp %0d missing", b, head_tlp);
      end else begin
        check_head(exp_heads[0]);
      end
      void'(exp_heads.pop_front());
      n_heads++;
    end else if (hdr_valid !== 1'b0) begin
      errors++;
      $display("ERROR beat %0d: unexpected header", b);
    end

    lanes = 0;
    while (exp_slots.size() > 0 && exp_slots[0].beat == b) begin
      s = exp_slots.pop_front();
      if (lanes < 3) begin
        if (pld_valid[lanes] !== 1'b1 || pld_new[lanes] !== (s.tlp == head_tlp)) begin
          errors++;
          $display("ERROR beat %0d lane %0d: valid %b new %b for tlp %0d slot of %0d DW", b, lanes, pld_valid[lanes],
                   pld_new[lanes], s.tlp, s.dws);
        end else begin
          for (int j = 0; j < s.dws; j++) begin
            if (pld_data[128*lanes + 32*j +: 32] !== s.data[32*j +: 32]) begin
              errors++;
              if (errors < 20) begin
                $display("ERROR beat %0d lane %0d DW %0d: %h, expected %h (tlp %0d)", b, lanes, j,
                         pld_data[128*lanes + 32*j +: 32], s.data[32*j +: 32], s.tlp);
              end
            end
          end
        end
      end
      lanes++;
      n_slots++;
    end
    if (lanes > 3) begin
      errors++;
      $display("ERROR beat %0d: %0d slots expected in one beat", b, lanes);
    end
    for (int i = lanes; i < 3; i++) begin
      if (pld_valid[i] !== 1'b0) begin
        errors++;
        $display("ERROR beat %0d lane %0d: unexpected lane", b, i);
      end
    end
    if (lanes == 3) begin
      n_three_lanes++;
    end

    exp_old = 1'b0;
    exp_new = 1'b0;
    while (exp_ends.size() > 0 && exp_ends[0].beat == b) begin
      e = exp_ends.pop_front();
      if (e.tlp == head_tlp) begin
        exp_new = 1'b1;
        exp_new_err = e.err;
      end else begin
        exp_old = 1'b1;
        exp_old_err = e.err;
      end
      n_ends++;
    end
    if (end_old_valid !== exp_old || (exp_old && end_old_err !== exp_old_err)) begin
      errors++;
      $display("ERROR beat %0d: end of the TLP in progress valid %b err %b, expected %b %b", b, end_old_valid,
               end_old_err, exp_old, exp_old_err);
    end
    if (end_new_valid !== exp_new || (exp_new && end_new_err !== exp_new_err)) begin
      errors++;
      $display("ERROR beat %0d: end of the new TLP valid %b err %b, expected %b %b", b, end_new_valid, end_new_err,
               exp_new, exp_new_err);
    end
    if (exp_old && exp_new) begin
      n_two_ends++;
    end
  endtask

  task automatic drive(input beat_t b);
    rx_valid = b.valid;
    rx_enable = b.enable;
    rx_data = b.data;
    rx_sop = b.sop;
    rx_sop_dw4 = b.sop_dw4;
    rx_eop = b.eop;
    rx_eop_dw = b.eop_dw;
  endtask

  task automatic expect_quiet(input string where);
    if (hdr_valid !== 1'b0 || pld_valid !== 3'd0 || end_old_valid !== 1'b0 || end_new_valid !== 1'b0) begin
      errors++;
      $display("ERROR %s: outputs not quiet", where);
    end
  endtask

  task automatic new_config();
    port_id = 3'($urandom);
    cfg_upstream = 3'($urandom);
    cfg_tc_vc = 8'($urandom);
    cfg_mps = 2'($urandom);
    for (int e = 0; e < 8; e++) begin
      cfg_route[e*168 +: 168] = ref_random_window();
    end
  endtask

  initial begin
    rst_n = 1'b0;
    drive(random_beat(1'b0, 1'b0));
    new_config();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    tlp_count = 0;
    cur_open = 1'b0;
    cut_pending = 1'b0;

    for (int phase = 0; phase < PHASES; phase++) begin
      new_config();
      beats.delete();
      for (int t = 0; t < TLPS_PER_PHASE; t++) begin
        add_tlp(t == TLPS_PER_PHASE - 1);
      end
      close_beat(1'b1);

      for (int k = 0; k < beats.size() + LATENCY + 2; k++) begin
        if (k < beats.size()) begin
          drive(beats[k]);
        end else begin
          drive(random_beat(1'b0, 1'b1));
        end
        if (k >= LATENCY) begin
          check_beat(k - LATENCY);
        end else begin
          expect_quiet("phase start");
        end
        @(posedge clk);
        #0.1;
      end
      if (exp_heads.size() != 0 || exp_slots.size() != 0 || exp_ends.size() != 0) begin
        errors++;
        $display("ERROR phase %0d: %0d headers, %0d slots, %0d ends never seen", phase, exp_heads.size(),
                 exp_slots.size(), exp_ends.size());
        exp_heads.delete();
        exp_slots.delete();
        exp_ends.delete();
      end
    end

    // a reset inside a TLP: its remaining beats carry no start and must be ignored
    begin
      beat_t b;
      b = random_beat(1'b1, 1'b1);
      b.sop = 1'b1;
      b.sop_dw4 = 1'b0;
      b.eop = 2'b00;
      b.data[31:0] = 32'h4000_0040;
      drive(b);
      @(posedge clk);
      #0.1;
      drive(random_beat(1'b0, 1'b1));
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #0.1;
      expect_quiet("in reset");
      rst_n = 1'b1;
      for (int k = 0; k < 10; k++) begin
        b = random_beat(1'b1, 1'b1);
        b.sop = 1'b0;
        b.eop = (k == 7) ? 2'b10 : 2'b00;
        drive(b);
        @(posedge clk);
        #0.1;
        expect_quiet("after reset");
      end
    end

    $display("rxb_ingress_tb: %0d TLPs, %0d headers, %0d slots, %0d ends (%0d length errors), %0d DW4 starts",
             tlp_count, n_heads, n_slots, n_ends, n_len_err, n_dw4);
    $display("rxb_ingress_tb: %0d beats with three lanes, %0d with two ends, %0d MPS drops, %0d UR drops, %0d cut",
             n_three_lanes, n_two_ends, n_mps, n_ur, n_cut);
    $display("rxb_ingress_tb: next lane counts checked on %0d beats with lanes and %0d ends, %0d with a trim",
             n_ahead_lanes, n_ahead_ends, n_ahead_trims);
    errors += ahead_errors;
    if (n_three_lanes == 0 || n_two_ends == 0 || n_mps == 0 || n_ur == 0 || n_len_err == 0 || n_cut == 0
        || n_ahead_lanes == 0 || n_ahead_ends == 0 || n_ahead_trims == 0) begin
      errors++;
      $display("ERROR coverage: a framing case was never generated");
    end
    if (errors == 0) begin
      $display("PASS rxb_ingress_tb");
    end else begin
      $display("FAIL rxb_ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
