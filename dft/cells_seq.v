// two-state models of the kit's sequential cells, because Verilator cannot read the kit's
// table primitives; each follows the function of the kit's own model

`define RXB_FLOP_QN(name, edge) \
  module name (output reg QN, input D, input CLK); \
    always @(edge CLK) QN <= !D; \
  endmodule

`define RXB_FLOP_Q(name, edge) \
  module name (output reg Q, input D, input CLK); \
    always @(edge CLK) Q <= D; \
  endmodule

`define RXB_SCAN_FLOP(name, edge) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(edge CLK) QN <= SE ? !SI : !D; \
  endmodule

`define RXB_LATCH(name, open) \
  module name (output reg Q, input D, input CLK); \
    always_latch if (CLK == open) Q = D; \
  endmodule

`define RXB_CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// flops
`RXB_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`RXB_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`RXB_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`RXB_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`RXB_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`RXB_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`RXB_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`RXB_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// scan flops
`RXB_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`RXB_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`RXB_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`RXB_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`RXB_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`RXB_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`RXB_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`RXB_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// latches
`RXB_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`RXB_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`RXB_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`RXB_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`RXB_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`RXB_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// clock gates
`RXB_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// the reset synchronizer flop; set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule
