module rxb_route
  import rxb_pkg::*;
#(
  parameter int TAG_W = 1,
  parameter int HALVES = 1,
  parameter int STAGES = 1,
  parameter bit ADDR_GIVEN = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [128*HALVES-1:0]   in_hdr,
  input  logic                    in_upper,
  input  logic [12*HALVES-1:0]    in_addr_mem,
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

  // window compares for every header position; the kind and header size of the TLP are
  // chosen after the match register, so each egress port gives every kind of match
  logic [HALVES*NUM_PORTS-1:0] mem_hit;
  logic [HALVES*NUM_PORTS-1:0] pref_3dw_hit;
  logic [HALVES*NUM_PORTS-1:0] pref_4dw_hit;
  logic [HALVES*NUM_PORTS-1:0] io_hit;
  logic [HALVES*NUM_PORTS-1:0] bus_hit;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [31:0] dw2;
    logic [11:0] dw3_high;
    logic        four_dw;
    logic [11:0] addr_mem;
    logic        below_4g;

    // A[63:32] in DW2 of a 4 DW header, A[31:20] in DW3 or DW2. A source that registers the
    // header can give A[31:20] already chosen, which takes the header size off this cycle.
    assign dw2 = in_hdr[128*h+64 +: 32];
    assign dw3_high = in_hdr[128*h+116 +: 12];
    assign four_dw = in_hdr[128*h+29];

    if (ADDR_GIVEN) begin : g_addr_given
      assign addr_mem = in_addr_mem[12*h +: 12];
      assign below_4g = in_below_4g[h];
    end else begin : g_addr_here
      assign addr_mem = four_dw ? dw3_high : dw2[31:20];
      assign below_4g = !four_dw || (dw2 == 32'd0);
    end

    for (genvar e = 0; e < NUM_PORTS; e++) begin : g_port
      rxb_route_port u_port (
        .addr_high    (dw2),
        .addr_mem     (addr_mem),
        .below_4g     (below_4g),
        .addr_io      (dw2[31:12]),
        .bus          (dw2[31:24]),
        .window       (cfg_route[e*ROUTE_PORT_W +: ROUTE_PORT_W]),
        .mem_hit      (mem_hit[h*NUM_PORTS+e]),
        .pref_hit_3dw (pref_3dw_hit[h*NUM_PORTS+e]),
        .pref_hit_4dw (pref_4dw_hit[h*NUM_PORTS+e]),
        .io_hit       (io_hit[h*NUM_PORTS+e]),
        .bus_hit      (bus_hit[h*NUM_PORTS+e])
      );
    end
  end

  logic [127:0] head;

  if (HALVES == 2) begin : g_head_select
    assign head = in_upper ? in_hdr[255:128] : in_hdr[127:0];
  end else begin : g_head_only
    assign head = in_hdr[127:0];
  end

  // match register, which moves the compares a cycle ahead of the priority encode
  logic                        mid_valid;
  logic [127:0]                mid_hdr;
  logic [TAG_W-1:0]            mid_tag;
  logic [HALVES*NUM_PORTS-1:0] mid_mem_hit;
  logic [HALVES*NUM_PORTS-1:0] mid_pref_3dw_hit;
  logic [HALVES*NUM_PORTS-1:0] mid_pref_4dw_hit;
  logic [HALVES*NUM_PORTS-1:0] mid_io_hit;
  logic [HALVES*NUM_PORTS-1:0] mid_bus_hit;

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
      mid_pref_3dw_hit <= pref_3dw_hit;
      mid_pref_4dw_hit <= pref_4dw_hit;
      mid_io_hit <= io_hit;
      mid_bus_hit <= bus_hit;
    end
  end else begin : g_match_wire
    assign mid_valid = in_valid;
    assign mid_hdr = head;
    assign mid_tag = in_tag;
    assign mid_mem_hit = mem_hit;
    assign mid_pref_3dw_hit = pref_3dw_hit;
    assign mid_pref_4dw_hit = pref_4dw_hit;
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

  // matches of the header position that holds the TLP
  logic [NUM_PORTS-1:0] mem_sel;
  logic [NUM_PORTS-1:0] pref_3dw_sel;
  logic [NUM_PORTS-1:0] pref_4dw_sel;
  logic [NUM_PORTS-1:0] io_sel;
  logic [NUM_PORTS-1:0] bus_sel;

  if (HALVES == 2) begin : g_match_select
    logic mid_upper;

    if (STAGES == 2) begin : g_upper_reg
      always_ff @(posedge clk) begin
        mid_upper <= in_upper;
      end
    end else begin : g_upper_wire
      assign mid_upper = in_upper;
    end

    assign mem_sel = mid_upper ? mid_mem_hit[2*NUM_PORTS-1:NUM_PORTS] : mid_mem_hit[NUM_PORTS-1:0];
    assign pref_3dw_sel = mid_upper ? mid_pref_3dw_hit[2*NUM_PORTS-1:NUM_PORTS] : mid_pref_3dw_hit[NUM_PORTS-1:0];
    assign pref_4dw_sel = mid_upper ? mid_pref_4dw_hit[2*NUM_PORTS-1:NUM_PORTS] : mid_pref_4dw_hit[NUM_PORTS-1:0];
    assign io_sel = mid_upper ? mid_io_hit[2*NUM_PORTS-1:NUM_PORTS] : mid_io_hit[NUM_PORTS-1:0];
    assign bus_sel = mid_upper ? mid_bus_hit[2*NUM_PORTS-1:NUM_PORTS] : mid_bus_hit[NUM_PORTS-1:0];
  end else begin : g_match_only
    assign mem_sel = mid_mem_hit;
    assign pref_3dw_sel = mid_pref_3dw_hit;
    assign pref_4dw_sel = mid_pref_4dw_hit;
    assign io_sel = mid_io_hit;
    assign bus_sel = mid_bus_hit;
  end

  logic [NUM_PORTS-1:0] addr_sel;
  logic [NUM_PORTS-1:0] hit;

  assign addr_sel = mem_sel | (mid_hdr[29] ? pref_4dw_sel : pref_3dw_sel);
  assign hit = ({NUM_PORTS{by_address}} & addr_sel) | ({NUM_PORTS{by_io}} & io_sel) | ({NUM_PORTS{by_id}} & bus_sel);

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
