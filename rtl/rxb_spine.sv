module rxb_spine (
  input  logic        clk,
  // the top's clock through the south margin's own gate, for the ready level stages
  input  logic        clk_south,
  input  logic        rst_n,

  // core reset to the partition below, one register stage in the spine
  input  logic        core_rst_n,
  output logic        part_rst_n,

  // egress credit return of this port, from the die pins
  input  logic        ecr_valid,
  input  logic        ecr_vc,
  input  logic [1:0]  ecr_class,
  input  logic [7:0]  ecr_hdr,
  input  logic [11:0] ecr_data,
  input  logic        ecr_inf,
  output logic        ecr_ready,
  output logic [5:0]  ret_hit,
  output logic [7:0]  ret_hdr,
  output logic [11:0] ret_data,
  output logic        ret_inf,

  // answers from the allocator to this partition
  input  logic        ans0_valid,
  input  logic        ans0_granted,
  input  logic        ans1_valid,
  input  logic        ans1_granted,
  output logic        gnt0_valid,
  output logic        gnt0_granted,
  output logic        gnt1_valid,
  output logic        gnt1_granted,

  // register bus between the register port and this partition
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,
  input  logic        chain_ack,
  input  logic [31:0] chain_rdata,
  input  logic        chain_err,
  output logic        csr_req,
  output logic        csr_we,
  output logic [9:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_err,

  // partition ready level for the STATUS register
  input  logic        rx_ready,
  output logic        status_rx_ready
);

  // own copy of the top reset, so that no reset wire crosses the spine within a cycle
  logic spine_rst_n;

  // Registers that equal another spine's are kept, since synthesis would
  // otherwise merge the eight copies into one that drives the whole die.
  (* keep *) always_ff @(posedge clk) begin
    spine_rst_n <= rst_n;
  end

  // The partition's reset stage stands above its rst_n pin: from the core
  // reset register in the west column the far partitions are about 1,000 um
  // away, more than the partition's pin budget leaves a wire within a cycle.
  logic part_rst;

  (* keep *) always_ff @(posedge clk) begin
    part_rst <= !core_rst_n;
  end

  assign part_rst_n = !part_rst;

  // ecr ready rises one cycle after the spine leaves reset, and a report
  // made while it is low is dropped
  (* keep *) always_ff @(posedge clk) begin
    ecr_ready <= spine_rst_n;
  end

  // ecr input register, with the counter decoded ahead of it
  for (genvar j = 0; j < 6; j++) begin : g_hit
    always_ff @(posedge clk) begin
      ret_hit[j] <= spine_rst_n & ecr_ready & ecr_valid & (ecr_vc == 1'(j / 3)) & (ecr_class == 2'(j % 3));
    end
  end

  always_ff @(posedge clk) begin
    ret_hdr <= ecr_hdr;
    ret_data <= ecr_data;
    ret_inf <= ecr_inf;
  end

  // Registers that drive partition pins hold the inverted value, because the
  // library's flops have only an inverted output. The pins then need no
  // inverter, and the register takes its input straight from the inverted
  // output of the register before it.

  // Answer pipeline register. It needs no reset: the allocator clears its
  // answers in reset, and the partition ignores the pins while in reset.
  logic gnt0_valid_n;
  logic gnt0_granted_n;
  logic gnt1_valid_n;
  logic gnt1_granted_n;

  always_ff @(posedge clk) begin
    gnt0_valid_n <= !ans0_valid;
    gnt0_granted_n <= !ans0_granted;
    gnt1_valid_n <= !ans1_valid;
    gnt1_granted_n <= !ans1_granted;
  end

  assign gnt0_valid = !gnt0_valid_n;
  assign gnt0_granted = !gnt0_granted_n;
  assign gnt1_valid = !gnt1_valid_n;
  assign gnt1_granted = !gnt1_granted_n;

  // Register bus request stage between the west column and the partition. A
  // reset flushes it through the register port and the partition.
  logic        csr_req_n;
  logic        csr_we_n;
  logic [9:0]  csr_addr_n;
  logic [31:0] csr_wdata_n;

  (* keep *) always_ff @(posedge clk) begin
    csr_req_n <= !bus_req;
    csr_we_n <= !bus_we;
    csr_addr_n <= ~bus_addr;
    csr_wdata_n <= ~bus_wdata;
  end

  assign csr_req = !csr_req_n;
  assign csr_we = !csr_we_n;
  assign csr_addr = ~csr_addr_n;
  assign csr_wdata = ~csr_wdata_n;

  // Answer chain: this partition's answer, taken only with its acknowledge,
  // joins the answer that comes from the spine stage to the east, and the
  // stage passes it west, one stage a partition, to the register port. One
  // transfer is open at a time, so at most one answer is on the chain. Eight
  // separate 34-bit answers to the west column took about 140 of the spine's
  // tracks at its middle, where the global route was short of them. A reset
  // clears the chain within its first cycle.
  always_ff @(posedge clk) begin
    bus_ack <= spine_rst_n & (csr_ack | chain_ack);
    bus_rdata <= {32{spine_rst_n}} & (({32{csr_ack}} & csr_rdata) | chain_rdata);
    bus_err <= spine_rst_n & ((csr_ack & csr_err) | chain_err);
  end

  // The ready level leaves the partition on its south edge and the register
  // port reads it in the west column's north end, up to 1,400 um away. Two
  // stages here and one in the register port carry it there.
  logic rx_ready_south;

  (* keep *) always_ff @(posedge clk_south) begin
    rx_ready_south <= rx_ready;
    status_rx_ready <= rx_ready_south;
  end

endmodule
