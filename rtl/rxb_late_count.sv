module rxb_late_count #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             late_select,
  input  logic [WIDTH-1:0] when_selected,
  input  logic [WIDTH-1:0] otherwise,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= late_select ? when_selected : otherwise;
    end
  end

endmodule
