`timescale 1ns / 1ps

module rxb_route_tb;

  `include "rxb_route_ref.svh"

  localparam int TAG_W = 7;
  localparam int CYCLES = 40000;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic [127:0]     in_hdr;
  logic [255:0]     in_beat;
  logic             in_upper;
  logic [TAG_W-1:0] in_tag;
  logic [2:0]       port_id;
  logic [2:0]       cfg_upstream;
  logic [8*168-1:0] cfg_route;

  // one lookup stage, two stages on a header or on a beat, one stage with the address keys
  // given by the source as the slow path uses it, and the keys given a cycle ahead of the
  // header as the ingress uses it
  logic             out_valid [5];
  logic [127:0]     out_hdr [5];
  logic [TAG_W-1:0] out_tag [5];
  logic [2:0]       out_dest [5];
  logic             out_unroutable [5];
  logic [31:0]      in_addr_high;
  logic [11:0]      in_addr_mem;
  logic [19:0]      in_addr_io;
  logic             in_below_4g;
  logic             ahead_valid;
  logic [127:0]     ahead_hdr;
  logic [TAG_W-1:0] ahead_tag;

  rxb_route #(
    .TAG_W  (TAG_W),
    .HALVES (1),
    .STAGES (1)
  ) dut_one (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_hdr         (in_hdr),
    .in_upper       (1'b0),
    .in_tag         (in_tag),
    .port_id        (port_id),
    .cfg_upstream   (cfg_upstream),
    .cfg_route      (cfg_route),
    .out_valid      (out_valid[0]),
    .out_hdr        (out_hdr[0]),
    .out_tag        (out_tag[0]),
    .out_dest       (out_dest[0]),
    .out_unroutable (out_unroutable[0])
  );

  rxb_route #(
    .TAG_W  (TAG_W),
    .HALVES (1),
    .STAGES (2)
  ) dut_two (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_hdr         (in_hdr),
    .in_upper       (1'b0),
    .in_tag         (in_tag),
    .port_id        (port_id),
    .cfg_upstream   (cfg_upstream),
    .cfg_route      (cfg_route),
    .out_valid      (out_valid[1]),
    .out_hdr        (out_hdr[1]),
    .out_tag        (out_tag[1]),
    .out_dest       (out_dest[1]),
    .out_unroutable (out_unroutable[1])
  );

  rxb_route #(
    .TAG_W  (TAG_W),
    .HALVES (2),
    .STAGES (2)
  ) dut_beat (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_hdr         (in_beat),
    .in_upper       (in_upper),
    .in_tag         (in_tag),
    .port_id        (port_id),
    .cfg_upstream   (cfg_upstream),
    .cfg_route      (cfg_route),
    .out_valid      (out_valid[2]),
    .out_hdr        (out_hdr[2]),
    .out_tag        (out_tag[2]),
    .out_dest       (out_dest[2]),
    .out_unroutable (out_unroutable[2])
  );

  rxb_route #(
    .TAG_W      (TAG_W),
    .ADDR_GIVEN (1)
  ) dut_given (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_hdr         (in_hdr),
    .in_upper       (1'b0),
    .in_addr_high   (in_addr_high),
    .in_addr_mem    (in_addr_mem),
    .in_addr_io     (in_addr_io),
    .in_below_4g    (in_below_4g),
    .in_tag         (in_tag),
    .port_id        (port_id),
    .cfg_upstream   (cfg_upstream),
    .cfg_route      (cfg_route),
    .out_valid      (out_valid[3]),
    .out_hdr        (out_hdr[3]),
    .out_tag        (out_tag[3]),
    .out_dest       (out_dest[3]),
    .out_unroutable (out_unroutable[3])
  );

  rxb_route #(
    .TAG_W       (TAG_W),
    .ADDR_GIVEN  (1),
    .MATCH_AHEAD (1)
  ) dut_ahead (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (ahead_valid),
    .in_hdr         (ahead_hdr),
    .in_upper       (1'b0),
    .in_addr_high   (in_addr_high),
    .in_addr_mem    (in_addr_mem),
    .in_addr_io     (in_addr_io),
    .in_below_4g    (in_below_4g),
    .in_tag         (ahead_tag),
    .port_id        (port_id),
    .cfg_upstream   (cfg_upstream),
    .cfg_route      (cfg_route),
    .out_valid      (out_valid[4]),
    .out_hdr        (out_hdr[4]),
    .out_tag        (out_tag[4]),
    .out_dest       (out_dest[4]),
    .out_unroutable (out_unroutable[4])
  );

  assign in_addr_mem = in_hdr[29] ? in_hdr[127:116] : in_hdr[95:84];
  assign in_below_4g = !in_hdr[29] || (in_hdr[95:64] == 32'd0);
  assign in_addr_high = in_hdr[29] ? in_hdr[95:64] : 32'd0;
  assign in_addr_io = in_hdr[95:76];

  // header, tag and valid a cycle behind the keys
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ahead_hdr <= in_hdr;
    ahead_tag <= in_tag;
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int errors = 0;
  int checks = 0;
  int hits_per_port [9];
  int unroutable_count = 0;
  int upper_count = 0;

  task automatic new_config();
    port_id = 3'($urandom);
    cfg_upstream = 3'($urandom);
    for (int e = 0; e < 8; e++) begin
      cfg_route[e*168 +: 168] = ref_random_window();
    end
  endtask

  // expected results, one entry a cycle, oldest first
  typedef struct {
    logic             valid;
    logic [127:0]     hdr;
    logic [TAG_W-1:0] tag;
    logic [2:0]       dest;
    logic             unroutable;
  } result_t;

  result_t expected[$];

  task automatic check(input int dut, input int cycle, input result_t exp);
    checks++;
    if (out_valid[dut] !== exp.valid || out_hdr[dut] !== exp.hdr || out_tag[dut] !== exp.tag) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d dut %0d: pass-through fields differ", cycle, dut);
      end
    end
    if (out_dest[dut] !== exp.dest || out_unroutable[dut] !== exp.unroutable) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d dut %0d: hdr %h port %0d up %0d: dest %0d unroutable %0d, expected %0d %0d", cycle,
                 dut, exp.hdr, port_id, cfg_upstream, out_dest[dut], out_unroutable[dut], exp.dest, exp.unroutable);
      end
    end
  endtask

  initial begin
    result_t exp;
    result_t idle;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_hdr = '0;
    in_beat = '0;
    in_upper = 1'b0;
    in_tag = '0;
    new_config();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int d = 0; d < 5; d++) begin
      if (out_valid[d] !== 1'b0) begin
        errors++;
        $display("ERROR dut %0d: out_valid not clear after reset", d);
      end
    end

    idle.valid = 1'b0;
    expected.push_back(idle);
    expected.push_back(idle);

    for (int c = 0; c < CYCLES; c++) begin
      // configuration is static between writes, so it changes only once both stages are empty
      if (c % 2000 == 1999) begin
        in_valid = 1'b0;
        repeat (2) @(posedge clk);
        #0.1;
        new_config();
        expected.delete();
        expected.push_back(idle);
        expected.push_back(idle);
      end

      // the header goes in either half of the beat, the other half holds another header
      in_valid = ($urandom_range(0, 3) != 0);
      in_hdr = ref_random_header(cfg_route, 10'($urandom), 1'($urandom));
      in_upper = 1'($urandom);
      in_beat = in_upper ? {in_hdr, ref_random_header(cfg_route, 10'($urandom), 1'($urandom))} :
                           {ref_random_header(cfg_route, 10'($urandom), 1'($urandom)), in_hdr};
      in_tag = TAG_W'($urandom);
      exp.valid = in_valid;
      exp.hdr = in_hdr;
      exp.tag = in_tag;
      ref_route(in_hdr, port_id, cfg_upstream, cfg_route, exp.dest, exp.unroutable);
      expected.push_back(exp);
      @(posedge clk);
      #0.1;

      // results of the header one cycle ago (one stage) and two cycles ago (two stages)
      if (expected[2].valid) begin
        check(0, c, expected[2]);
        check(3, c, expected[2]);
      end else if (out_valid[0] !== 1'b0 || out_valid[3] !== 1'b0) begin
        errors++;
        $display("ERROR cycle %0d: out_valid without a request", c);
      end
      if (expected[1].valid) begin
        check(1, c, expected[1]);
        check(2, c, expected[1]);
        check(4, c, expected[1]);
      end else if (out_valid[1] !== 1'b0 || out_valid[2] !== 1'b0 || out_valid[4] !== 1'b0) begin
        errors++;
        $display("ERROR cycle %0d: out_valid without a request", c);
      end
      void'(expected.pop_front());

      if (exp.valid) begin
        if (in_upper) begin
          upper_count++;
        end
        if (exp.unroutable) begin
          unroutable_count++;
        end else begin
          hits_per_port[exp.dest]++;
        end
      end
    end

    // every port must have been chosen, and some TLPs unroutable
    for (int e = 0; e < 8; e++) begin
      if (hits_per_port[e] == 0) begin
        errors++;
        $display("ERROR no TLP was routed to port %0d", e);
      end
    end
    if (unroutable_count == 0 || upper_count == 0) begin
      errors++;
      $display("ERROR no unroutable TLP or no header in the upper half was seen");
    end

    $display("rxb_route_tb: %0d checks, %0d unroutable, %0d in the upper half, routed per port %0d %0d %0d %0d %0d %0d %0d %0d",
             checks, unroutable_count, upper_count, hits_per_port[0], hits_per_port[1], hits_per_port[2],
             hits_per_port[3], hits_per_port[4], hits_per_port[5], hits_per_port[6], hits_per_port[7]);
    if (errors == 0) begin
      $display("PASS rxb_route_tb");
    end else begin
      $display("FAIL rxb_route_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
