module rxb_egress_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (load) begin
      data_out <= data_in;
    end
  end

endmodule
