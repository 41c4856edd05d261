module rxb_route_port
  import rxb_pkg::*;
(
  input  logic [43:0]             addr_n,
  input  logic                    below_4g,
  input  logic [19:0]             addr_io_n,
  input  logic [ROUTE_PORT_W-1:0] window,
  output logic                    mem_hit,
  output logic                    pref_hit,
  output logic                    io_hit,
  output logic                    bus_hit
);

  // Each bound is judged by the carry out of bound + ~key, so the key comes in inverted, once
  // for all ports, and the window fields need no inverters. The carry is a binary tree over 64
  // bits, the top 20 padded to pass it, and NODE marks the bits that combine at each level.
  localparam logic [63:0] NODE [6] = '{
    64'haaaa_aaaa_aaaa_aaaa,
    64'h8888_8888_8888_8888,
    64'h8080_8080_8080_8080,
    64'h8000_8000_8000_8000,
    64'h8000_0000_8000_0000,
    64'h8000_0000_0000_0000
  };

  function automatic logic carry(input logic [43:0] bound, input logic [43:0] key_n, input logic carry_in);
    logic [63:0] generate_bit;
    logic [63:0] propagate;
    generate_bit = {20'd0, bound & key_n};
    propagate = {{20{1'b1}}, bound | key_n};
    for (int level = 0; level < 6; level++) begin
      generate_bit = generate_bit | (NODE[level] & propagate & (generate_bit << (1 << level)));
      propagate = propagate & (~NODE[level] | (propagate << (1 << level)));
    end
    return generate_bit[63] | (propagate[63] & carry_in);
  endfunction

  // key >= base when base + ~key does not carry, key <= limit when limit + ~key + 1 does.
  // Narrow fields are padded with zeros in the bounds and ones in the key, which pass the carry.
  function automatic logic holds(input logic [43:0] base, input logic [43:0] limit, input logic [43:0] key_n);
    return !carry(base, key_n, 1'b0) && carry(limit, key_n, 1'b1);
  endfunction

  assign mem_hit = below_4g && holds({32'd0, window[11:0]}, {32'd0, window[23:12]}, {{32{1'b1}}, addr_n[11:0]});
  assign pref_hit = holds(window[67:24], window[111:68], addr_n);
  assign io_hit = holds({24'd0, window[131:112]}, {24'd0, window[151:132]}, {{24{1'b1}}, addr_io_n});
  assign bus_hit = holds({36'd0, window[159:152]}, {36'd0, window[167:160]}, {{36{1'b1}}, addr_io_n[19:12]});

endmodule
