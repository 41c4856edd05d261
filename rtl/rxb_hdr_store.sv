module rxb_hdr_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_enable,
  input  logic         wr_valid,
  input  logic [7:0]   wr_idx,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_idx,
  output logic [127:0] rd_data,
  output logic [11:0]  rd_addr_mem,
  output logic         rd_below_4g,
  output logic [1:0]   held_valid,
  output logic [13:0]  held_row
);

  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [6:0]   bank_addr [2];
  logic [127:0] bank_wdata [2];
  logic [127:0] bank_rdata [2];

  // a read takes the bank and a write to it waits in a one-entry buffer. the reader keeps off
  // a bank whose buffer is full while another write comes, and off an entry that is not yet in
  // the sram, so the buffer never overflows and a read never returns an old header.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         read_here;
    logic         write_here;
    logic         hold;
    logic [6:0]   hold_row;
    logic [127:0] hold_data;

    assign read_here = rd_valid && (rd_idx[0] == 1'(b));
    assign write_here = wr_valid && (wr_idx[0] == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else if (read_here) begin
        hold <= hold || write_here;
      end else begin
        hold <= hold && write_here;
      end
    end

    // the buffer takes every write, so its enable waits for no read; it is only used while
    // hold is set
    always_ff @(posedge clk) begin
      if (write_here) begin
        hold_row <= wr_idx[7:1];
        hold_data <= wr_data;
      end
    end

    assign bank_ce[b] = sram_enable && (read_here || hold || write_here);
    assign bank_we[b] = !read_here;
    assign bank_addr[b] = read_here ? rd_idx[7:1] : (hold ? hold_row : wr_idx[7:1]);
    assign bank_wdata[b] = hold ? hold_data : wr_data;
    assign held_valid[b] = hold;
    assign held_row[7*b +: 7] = hold_row;

    assert property (@(posedge clk) disable iff (!rst_n) !(read_here && hold && write_here));
    assert property (@(posedge clk) disable iff (!rst_n) !(read_here && hold && (hold_row == rd_idx[7:1])));
    assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here && (wr_idx == rd_idx)));
  end

  rxb_sram_hdr u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rxb_sram_hdr u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // the read data is registered before the route lookup, since the sram access leaves too
  // little of the cycle for it. A[31:20] is registered as well, already chosen by the header
  // size, because the access leaves room for that choice and the route cycle does not.
  logic         rd_bank;
  logic [127:0] bank_out;
  logic         four_dw;

  assign bank_out = bank_rdata[rd_bank];
  assign four_dw = bank_out[29];

  always_ff @(posedge clk) begin
    rd_bank <= rd_idx[0];
    rd_data <= bank_out;
    rd_addr_mem <= four_dw ? bank_out[116 +: 12] : bank_out[84 +: 12];
    rd_below_4g <= !four_dw || (bank_out[64 +: 32] == 32'd0);
  end

endmodule
