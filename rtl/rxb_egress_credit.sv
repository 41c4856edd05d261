module rxb_egress_credit
  import rxb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mps,

  // returns from the ecr input registers, counter one-hot per egress port (bit VC * 3 + class)
  input  logic [47:0]  ret_hit,
  input  logic [63:0]  ret_hdr,
  input  logic [95:0]  ret_data,
  input  logic [7:0]   ret_inf,

  // deductions from the allocator, counter k = (2 * egress + VC) * 3 + class, data per egress port
  input  logic [47:0]  take_valid,
  input  logic [47:0]  take_data,

  // counters held by the allocator for a request of two or more data credits,
  // and per egress port and VC whether an NP request could claim a hold now
  input  logic [47:0]  held,
  input  logic [15:0]  np_claim,

  // Counter views for the allocator: header credits up to 3, data credits up
  // to 127. No offer or hint threshold exceeds Max_Payload_Size (32 credits),
  // and a grant takes at most that much, so the views need no more.
  output logic [95:0]  hdr_view,
  output logic [335:0] data_view,

  // hint bit (2 * egress + VC) * 5 + hint
  output logic [CHINT_W-1:0] chint,

  // for holds: room for the largest request of each counter's class, and per
  // egress port and VC whether NP data ever reached two credits and the first CplD report
  output logic [47:0]  room,
  output logic [15:0]  np_two,
  output logic [15:0]  cpl_known,
  output logic [95:0]  cpl_adv
);

  localparam int COUNTERS = NUM_VC * NUM_CLASSES;

  // Hints are registered by the counters and again on their way to the
  // partitions, since every partition takes all of them.
  // The copy is kept inverted, so that neither its input nor the partition
  // pins need an inverter, since the library's flops have only an inverted
  // output.
  logic [CHINT_W-1:0] hint;
  logic [CHINT_W-1:0] chint_n;

  always_ff @(posedge clk) begin
    chint_n <= ~hint;
  end

  assign chint = ~chint_n;

  // reset register of the counters, so that the top reset wire ends here
  logic counter_rst_n;

  always_ff @(posedge clk) begin
    counter_rst_n <= rst_n;
  end

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_egress
    // Max_Payload_Size in data credits, from a copy of the register for each
    // port. One copy for all eight missed setup by 549 ps at the placement of
    // commit fd6204c, because the ports' counters lie across the spine.
    logic [1:0] mps_q;
    logic [5:0] mps_credits;

    (* keep *) always_ff @(posedge clk) begin
      mps_q <= mps;
    end

    assign mps_credits = 6'd8 << mps_q;

    logic [7:0]  return_hdr;
    logic [11:0] return_data;
    logic [5:0]  take_amount;
    logic        hdr_marks_inf;
    logic        data_marks_inf;

    assign return_hdr = ret_hdr[8 * e +: 8];
    assign return_data = ret_data[12 * e +: 12];
    assign take_amount = take_data[6 * e +: 6];

    // a zero field in a report with the infinite flag marks that counter infinite
    assign hdr_marks_inf = ret_inf[e] & (return_hdr == '0);
    assign data_marks_inf = ret_inf[e] & (return_data == '0);

    // One deduction and one return a cycle per port. The deduction is worked
    // out from registers while the return travels, and a return on the
    // counter just deducted adds to the deducted value.
    logic [COUNTERS-1:0][7:0]  hdr_q;
    logic [COUNTERS-1:0][11:0] data_q;
    logic [COUNTERS-1:0]       hdr_inf_q;
    logic [COUNTERS-1:0]       data_inf_q;
    logic [COUNTERS-1:0]       hit;
    logic [COUNTERS-1:0]       take;
    logic [7:0]                take_hdr_old;
    logic [11:0]               take_data_old;
    logic [7:0]                ret_hdr_old;
    logic [11:0]               ret_data_old;
    logic                      both;

    assign hit = ret_hit[COUNTERS * e +: COUNTERS];
    assign take = take_valid[COUNTERS * e +: COUNTERS];
    assign both = (hit & take) != '0;

    always_comb begin
      take_hdr_old = '0;
      take_data_old = '0;
      ret_hdr_old = '0;
      ret_data_old = '0;
      for (int j = 0; j < COUNTERS; j++) begin
        take_hdr_old = take_hdr_old | ({8{take[j]}} & hdr_q[j]);
        take_data_old = take_data_old | ({12{take[j]}} & data_q[j]);
        ret_hdr_old = ret_hdr_old | ({8{hit[j]}} & hdr_q[j]);
        ret_data_old = ret_data_old | ({12{hit[j]}} & data_q[j]);
      end
    end

    logic [7:0]  take_hdr_new;
    logic [11:0] take_data_new;
    logic [7:0]  ret_hdr_new;
    logic [11:0] ret_data_new;

    assign take_hdr_new = take_hdr_old - 8'd1;
    assign take_data_new = take_data_old - {6'd0, take_amount};
    assign ret_hdr_new = (both ? take_hdr_new : ret_hdr_old) + return_hdr;
    assign ret_data_new = (both ? take_data_new : ret_data_old) + return_data;

    // The reset clears the return's value once for the port, and every
    // counter then writes it, so the counters' selects carry no reset term.
    logic [7:0]  ret_hdr_put;
    logic [11:0] ret_data_put;

    assign ret_hdr_put = counter_rst_n ? ret_hdr_new : 8'd0;
    assign ret_data_put = counter_rst_n ? ret_data_new : 12'd0;

    for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
      localparam int K = COUNTERS * e + j;

      logic from_return;

      assign from_return = hit[j] | !counter_rst_n;

      always_ff @(posedge clk) begin
        if (from_return) begin
          hdr_q[j] <= ret_hdr_put;
          data_q[j] <= ret_data_put;
        end else if (take[j]) begin
          hdr_q[j] <= take_hdr_new;
          data_q[j] <= take_data_new;
        end
        hdr_inf_q[j] <= counter_rst_n & (hdr_inf_q[j] | (hit[j] & hdr_marks_inf));
        data_inf_q[j] <= counter_rst_n & (data_inf_q[j] | (hit[j] & data_marks_inf));
      end

      assign hdr_view[2 * K +: 2] = hdr_inf_q[j] | (hdr_q[j][7:2] != '0) ? 2'd3 : hdr_q[j][1:0];
      assign data_view[7 * K +: 7] = data_inf_q[j] | (data_q[j][11:7] != '0) ? 7'd127 : data_q[j][6:0];
    end

    // hints per VC
    for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
      localparam int BASE = (2 * e + v) * 3;
      localparam int HINT = (2 * e + v) * HINTS;

      logic       cpl_seen;
      logic [5:0] cpl_initial;
      logic [5:0] cpl_limit;
      logic       cpl_report;
      logic [6:0] posted_avail;
      logic [6:0] np_avail;
      logic [6:0] cpl_avail;

      // the first completion report after ecr ready rose is the partner's initial CplD
      assign cpl_report = ret_hit[BASE + int'(CLASS_CPL)];

      always_ff @(posedge clk) begin
        cpl_seen <= rst_n & (cpl_seen | cpl_report);
        if (cpl_report & !cpl_seen) begin
          cpl_initial <= return_data[11:6] != '0 ? 6'd63 : return_data[5:0];
        end
      end

      assign cpl_known[2 * e + v] = cpl_seen;
      assign cpl_adv[6 * (2 * e + v) +: 6] = cpl_initial;

      assign cpl_limit = cpl_seen & (cpl_initial < mps_credits) ? cpl_initial : mps_credits;

      assign posted_avail = data_view[7 * (BASE + int'(CLASS_P)) +: 7];
      assign np_avail = data_view[7 * (BASE + int'(CLASS_NP)) +: 7];
      assign cpl_avail = data_view[7 * (BASE + int'(CLASS_CPL)) +: 7];

      // A held NP counter shows no room to requests of fewer than two data
      // credits, which the holder would otherwise wait behind. The P and Cpl
      // hints cover every size of their class in one bit, so there the
      // allocator alone keeps others off a held counter.
      // The two-credit hint is also set at one credit while a refusal could
      // claim the counter's hold. A request that cannot be granted and cannot
      // claim is then not offered, so its refusals cannot take turns from the
      // other VC's offers to the same port.
      logic np_held;
      logic np_header;
      logic np_wide;

      assign np_held = held[BASE + int'(CLASS_NP)];
      assign np_header = hdr_view[2 * (BASE + int'(CLASS_NP)) +: 2] != '0;

      always_ff @(posedge clk) begin
        hint[HINT + HINT_P] <= rst_n & (hdr_view[2 * (BASE + int'(CLASS_P)) +: 2] != '0) & (posted_avail >= {1'b0, mps_credits});
        hint[HINT + HINT_NP0] <= rst_n & np_header & !np_held;
        hint[HINT + HINT_NP1] <= rst_n & np_header & (np_avail != '0) & !np_held;
        hint[HINT + HINT_NP2] <= rst_n & np_header & ((np_avail >= 7'd2)
                                 | ((np_avail != '0) & !np_held & np_claim[2 * e + v] & np_two[2 * e + v]));
        hint[HINT + HINT_CPL] <= rst_n & (hdr_view[2 * (BASE + int'(CLASS_CPL)) +: 2] != '0) & (cpl_avail >= {1'b0, cpl_limit});
        np_wide <= rst_n & np_header & (np_avail >= 7'd2);
        np_two[2 * e + v] <= rst_n & (np_two[2 * e + v] | np_wide);
      end

      assign room[BASE + int'(CLASS_P)] = hint[HINT + HINT_P];
      assign room[BASE + int'(CLASS_NP)] = np_wide;
      assign room[BASE + int'(CLASS_CPL)] = hint[HINT + HINT_CPL];
    end
  end

endmodule
