module rxb_route
  import rxb_pkg::*;
#(
  parameter int TAG_W = 1,
  parameter int HALVES = 1,
  parameter int STAGES = 1,
  parameter bit ADDR_GIVEN = 0,
  parameter bit MATCH_AHEAD = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [128*HALVES-1:0]   in_hdr,
  input  logic                    in_upper,
  input  logic [32*HALVES-1:0]    in_addr_high,
  input  logic [12*HALVES-1:0]    in_addr_mem,
  input  logic [20*HALVES-1:0]    in_addr_io,
  input  logic [HALVES-1:0]       in_below_4g,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [2:0]              port_id,
  input  logic [2:0]              cfg_upstream,
  input  logic [ROUTE_W-1:0]      cfg_route,
  output logic                    out_valid,
  output logic [127:0]            out_hdr,
  output logic [TAG_W-1:0]        out_tag,
  output logic [2:0]              out_dest,
  output logic                    out_unroutable
);

  // header position, chosen ahead of the window compares
  logic [127:0]      head;
  logic [31:0]       addr_high;
  logic [11:0]       addr_mem;
  logic [19:0]       addr_io;
  logic              below_4g;
  logic [31:0]       half_addr_high [HALVES];
  logic [11:0]       half_addr_mem [HALVES];
  logic [19:0]       half_addr_io [HALVES];
  logic              half_below_4g [HALVES];

  // A[63:32] in DW2 of a 4 DW header, A[31:20] in DW3 or DW2, the I/O address and bus number
  // in DW2. A source that registers the header can give these already chosen by the header
  // size, which takes the size off the compare path.
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    if (ADDR_GIVEN) begin : g_addr_given
      assign half_addr_high[h] = in_addr_high[32*h +: 32];
      assign half_addr_mem[h] = in_addr_mem[12*h +: 12];
      assign half_addr_io[h] = in_addr_io[20*h +: 20];
      assign half_below_4g[h] = in_below_4g[h];
    end else begin : g_addr_here
      logic four_dw;

      assign four_dw = in_hdr[128*h+29];
      assign half_addr_high[h] = four_dw ? in_hdr[128*h+64 +: 32] : 32'd0;
      assign half_addr_mem[h] = four_dw ? in_hdr[128*h+116 +: 12] : in_hdr[128*h+84 +: 12];
      assign half_addr_io[h] = in_hdr[128*h+76 +: 20];
      assign half_below_4g[h] = !four_dw || (in_hdr[128*h+64 +: 32] == 32'd0);
    end
  end

  if (HALVES == 2) begin : g_head_select
    assign head = in_upper ? in_hdr[255:128] : in_hdr[127:0];
    assign addr_high = in_upper ? half_addr_high[1] : half_addr_high[0];
    assign addr_mem = in_upper ? half_addr_mem[1] : half_addr_mem[0];
    assign addr_io = in_upper ? half_addr_io[1] : half_addr_io[0];
    assign below_4g = in_upper ? half_below_4g[1] : half_below_4g[0];
  end else begin : g_head_only
    assign head = in_hdr[127:0];
    assign addr_high = half_addr_high[0];
    assign addr_mem = half_addr_mem[0];
    assign addr_io = half_addr_io[0];
    assign below_4g = half_below_4g[0];
  end

  // inverted keys for the port compares. A[63:32] of a 4 DW header below 4 GB is zero, the
  // same key as a 3 DW header, so below_4g is needed only by the 32-bit window.
  logic [43:0] addr_n;
  logic [19:0] addr_io_n;

  assign addr_n = ~{addr_high, addr_mem};
  assign addr_io_n = ~addr_io;

  logic [NUM_PORTS-1:0] mem_hit;
  logic [NUM_PORTS-1:0] pref_hit;
  logic [NUM_PORTS-1:0] io_hit;
  logic [NUM_PORTS-1:0] bus_hit;

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_port
    rxb_route_port u_port (
      .addr_n    (addr_n),
      .below_4g  (below_4g),
      .addr_io_n (addr_io_n),
      .window    (cfg_route[e*ROUTE_PORT_W +: ROUTE_PORT_W]),
      .mem_hit   (mem_hit[e]),
      .pref_hit  (pref_hit[e]),
      .io_hit    (io_hit[e]),
      .bus_hit   (bus_hit[e])
    );
  end

  // match register, which moves the compares a cycle ahead of the priority encode. With
  // MATCH_AHEAD the address keys come a cycle ahead of the header, tag and valid, and only
  // the compares are registered.
  logic                 mid_valid;
  logic [127:0]         mid_hdr;
  logic [TAG_W-1:0]     mid_tag;
  logic [NUM_PORTS-1:0] mid_mem_hit;
  logic [NUM_PORTS-1:0] mid_pref_hit;
  logic [NUM_PORTS-1:0] mid_io_hit;
  logic [NUM_PORTS-1:0] mid_bus_hit;

  if (STAGES == 2) begin : g_match_reg
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mid_valid <= 1'b0;
      end else begin
        mid_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      mid_hdr <= head;
      mid_tag <= in_tag;
      mid_mem_hit <= mem_hit;
      mid_pref_hit <= pref_hit;
      mid_io_hit <= io_hit;
      mid_bus_hit <= bus_hit;
    end
  end else if (MATCH_AHEAD) begin : g_match_ahead
    assign mid_valid = in_valid;
    assign mid_hdr = head;
    assign mid_tag = in_tag;

    always_ff @(posedge clk) begin
      mid_mem_hit <= mem_hit;
      mid_pref_hit <= pref_hit;
      mid_io_hit <= io_hit;
      mid_bus_hit <= bus_hit;
    end
  end else begin : g_match_wire
    assign mid_valid = in_valid;
    assign mid_hdr = head;
    assign mid_tag = in_tag;
    assign mid_mem_hit = mem_hit;
    assign mid_pref_hit = pref_hit;
    assign mid_io_hit = io_hit;
    assign mid_bus_hit = bus_hit;
  end

  // kind of the TLP
  logic by_address;
  logic by_io;
  logic by_id;
  logic supported;

  rxb_route_decode u_decode (
    .fmt        (mid_hdr[31:29]),
    .tlp_type   (mid_hdr[28:24]),
    .by_address (by_address),
    .by_io      (by_io),
    .by_id      (by_id),
    .supported  (supported)
  );

  logic [NUM_PORTS-1:0] hit;

  assign hit = ({NUM_PORTS{by_address}} & (mid_mem_hit | mid_pref_hit)) | ({NUM_PORTS{by_io}} & mid_io_hit) |
               ({NUM_PORTS{by_id}} & mid_bus_hit);

  // static masks from the port number and the upstream port
  logic [NUM_PORTS-1:0] self_port;
  logic [NUM_PORTS-1:0] below_self;
  logic                 upstream_self;

  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      self_port[e] = (port_id == 3'(e));
      below_self[e] = (3'(e) < port_id);
    end
  end

  assign upstream_self = (cfg_upstream == port_id);

  // lowest hit port, the upstream port when none holds the TLP
  logic       any_hit;
  logic [2:0] first_hit;
  logic       first_is_self;
  logic [2:0] dest;
  logic       unroutable;

  assign any_hit = |hit;
  assign first_hit[2] = !(|hit[3:0]);
  assign first_hit[1] = first_hit[2] ? !(|hit[5:4]) : !(|hit[1:0]);
  assign first_hit[0] = !hit[0] && (hit[1] || (!hit[2] && (hit[3] || (!hit[4] && (hit[5] || !hit[6])))));
  assign first_is_self = (|(hit & self_port)) && !(|(hit & below_self));

  assign dest = any_hit ? first_hit : cfg_upstream;
  assign unroutable = !supported || (any_hit ? first_is_self : upstream_self);

  // route register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_hdr <= mid_hdr;
    out_tag <= mid_tag;
    out_dest <= dest;
    out_unroutable <= unroutable;
  end

endmodule
