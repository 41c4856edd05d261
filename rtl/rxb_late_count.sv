module rxb_late_count #(
  parameter int WIDTH = 5,
  parameter logic [WIDTH-1:0] RESET_COUNT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step_up,
  input  logic             step_down,
  input  logic [WIDTH-1:0] count_up,
  input  logic [WIDTH-1:0] count_down,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= RESET_COUNT;
    end else if (step_up && !step_down) begin
      count <= count_up;
    end else if (step_down && !step_up) begin
      count <= count_down;
    end
  end

endmodule
