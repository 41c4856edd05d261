`timescale 1ns/1ps

module shift_tb;

  localparam int MARGIN = 32;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

`ifdef RXB_TOP
  // the top makes one shift frame of four clk cycles
  localparam realtime PERIOD = 1.0;
  localparam int FRAME = 4;

  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  always #5.0 reg_clk = !reg_clk;

  teulon_rxb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  // a partition sees its own phase, one pulse a frame
  localparam realtime PERIOD = 4.0;
  localparam int FRAME = 1;

  rxb_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = !clk;

  `include "probes.svh"

  // chain list
  int    chains;
  int    chain_index [8];
  int    length [8];
  bit    parity [8];
  int    stage [8][$];
  string names [$];
  int    longest;

  task automatic read_chains(string dir);
    int    fd;
    int    count;
    int    value;
    string line;
    fd = $fopen({dir, "/chains.txt"}, "r");
    if (fd == 0) $fatal(1, "SHIFT FAIL: cannot open %s/chains.txt", dir);
    count = $fscanf(fd, "%d", chains);
    if (count != 1 || chains < 1 || chains > 8) $fatal(1, "SHIFT FAIL: bad chains.txt");
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      count = $fscanf(fd, "%d %d %d", chain_index[k], length[k], value);
      parity[k] = value[0];
      for (int i = 0; i < length[k]; i++) begin
        count = $fscanf(fd, "%d", value);
        if (count != 1 || value < 0 || value >= PROBES) $fatal(1, "SHIFT FAIL: bad stage in chains.txt");
        stage[k].push_back(value);
      end
      if (length[k] > longest) longest = length[k];
    end
    $fclose(fd);
    fd = $fopen({dir, "/names.txt"}, "r");
    if (fd == 0) $fatal(1, "SHIFT FAIL: cannot open %s/names.txt", dir);
    while ($fgets(line, fd) > 0) names.push_back(line.substr(0, line.len() - 2));
    $fclose(fd);
  endtask

  // stage of each probe, for messages
  int where_chain [];
  int where_stage [];

  function automatic string place(int probe_index);
    if (where_chain[probe_index] < 0) return $sformatf("%s (on no chain)", names[probe_index]);
    return $sformatf("%s (chain %0d stage %0d)", names[probe_index],
                     chain_index[where_chain[probe_index]], where_stage[probe_index]);
  endfunction

  // per chain records
  bit   sent [8][$];
  bit   seen [8][$];
  int   lockup_errors [8];
  int   stage_errors [8];
  int   stray_errors;
  logic [63:0] flush [PROBE_WORDS];

  function automatic bit moved(int probe_index);
    return (probe[probe_index / 64][probe_index % 64] ^ flush[probe_index / 64][probe_index % 64]);
  endfunction

  // the one injected after the flush must sit at stage j of every chain that long, and nowhere else
  task automatic check_stages(int j);
    int expected;
    int found;
    int reported;
    expected = 0;
    for (int k = 0; k < chains; k++) begin
      if (j >= length[k]) continue;
      expected++;
      if (!moved(stage[k][j])) begin
        stage_errors[k]++;
        if (stage_errors[k] <= 3)
          $display("chain %0d: after %0d shifts the one is not at stage %0d, %s", chain_index[k], j + 1, j,
                   names[stage[k][j]]);
      end
    end
    found = 0;
    for (int w = 0; w < PROBE_WORDS; w++) found += $countones(probe[w] ^ flush[w]);
    if (found == expected) return;
    reported = 0;
    for (int index = 0; index < PROBES && reported < 4; index++) begin
      if (!moved(index)) continue;
      if (where_chain[index] >= 0 && where_stage[index] == j) continue;
      if (where_chain[index] >= 0) stage_errors[where_chain[index]]++;
      else stray_errors++;
      $display("after %0d shifts a one is at %s", j + 1, place(index));
      reported++;
    end
  endtask

  // fixed lag and inversion from scan_in to scan_out, searched near the listed length
  function automatic bit follows(int k, int lag, bit invert);
    for (int t = lag; t < seen[k].size(); t++) begin
      if (seen[k][t] != (sent[k][t - lag] ^ invert)) return 0;
    end
    return 1;
  endfunction

  function automatic string inverted(bit invert);
    string text;
    text = "";
    if (invert) text = " inverted";
    return text;
  endfunction

  function automatic string diagnose(int k);
    for (int delta = 0; delta <= MARGIN; delta++) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        int lag;
        lag = length[k] + sign * delta;
        if (lag < 0 || lag >= seen[k].size()) continue;
        for (int invert = 0; invert < 2; invert++) begin
          if (follows(k, lag, invert[0]))
            return $sformatf("scan_out follows scan_in after %0d shifts%s, the list has %0d stages%s",
                             lag, inverted(invert[0]), length[k], inverted(parity[k]));
        end
      end
    end
    return $sformatf("scan_out follows scan_in at no fixed lag within %0d of %0d (broken chain)", MARGIN, length[k]);
  endfunction

  initial begin
    string dir;
    int    span;
    int    steps;
    bit    [7:0] data;
    bit    [7:0] settled;
    bit    [7:0] at_edge;
    bit    failed;

    if (!$value$plusargs("chains=%s", dir)) dir = ".";
    read_chains(dir);
    where_chain = new [PROBES];
    where_stage = new [PROBES];
    for (int index = 0; index < PROBES; index++) where_chain[index] = -1;
    for (int k = 0; k < chains; k++) begin
      for (int i = 0; i < length[k]; i++) begin
        where_chain[stage[k][i]] = k;
        where_stage[stage[k][i]] = i;
      end
    end
    span = longest + MARGIN;
    steps = 3 * span;
    $display("%0d chains, longest %0d stages, %0d shifts", chains, longest, steps);

    // reset for its minimum length, then shift
`ifdef RXB_TOP
    reg_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // the phase counter restarts with test_mode, so every fourth edge opens a frame;
    // the frame after the change of scan_en has no pulses
    repeat (3 * FRAME) @(posedge clk);
`else
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(posedge clk);
`endif
    #(PERIOD / 4);

    // alternating bits, a flush with zeros, then a walking one
    for (int t = 0; t < steps; t++) begin
      if (t < span) data = t[0] ? 8'hFF : 8'h00;
      else if (t == 2 * span) data = 8'hFF;
      else data = 8'h00;

      // sampled late in the frame's last cycle, with every lockup latch open
      repeat (FRAME) @(negedge clk);
      #(PERIOD / 4);
      settled = scan_out;
      if (t == 2 * span) begin
        for (int w = 0; w < PROBE_WORDS; w++) flush[w] = probe[w];
      end
      if (t > 2 * span) check_stages(t - 2 * span - 1);
      scan_in = data;

      // the frame's first edge must not reach scan_out while the lockup latch is shut
      @(posedge clk);
      #(PERIOD / 4);
      at_edge = scan_out;
      for (int k = 0; k < chains; k++) begin
        sent[k].push_back(data[chain_index[k]]);
        seen[k].push_back(settled[chain_index[k]]);
        if (at_edge[chain_index[k]] != settled[chain_index[k]]) begin
          lockup_errors[k]++;
          if (lockup_errors[k] <= 3)
            $display("chain %0d: scan_out changed at the clock's rising edge (step %0d)", chain_index[k], t);
        end
      end
    end

    // verdict per chain
    failed = 0;
    for (int k = 0; k < chains; k++) begin
      string problems;
      problems = "";
      if (!follows(k, length[k], parity[k])) problems = {problems, "; ", diagnose(k)};
      if (lockup_errors[k] > 0) problems = {problems, $sformatf("; %0d lockup errors", lockup_errors[k])};
      if (stage_errors[k] > 0) problems = {problems, $sformatf("; %0d stage order errors", stage_errors[k])};
      if (problems == "") begin
        $display("chain %0d: PASS, %0d stages%s", chain_index[k], length[k], inverted(parity[k]));
      end else begin
        $display("chain %0d: FAIL%s", chain_index[k], problems);
        failed = 1;
      end
    end
    if (stray_errors > 0) begin
      $display("%0d ones found in flops on no chain", stray_errors);
      failed = 1;
    end
    if (failed) $display("SHIFT FAIL");
    else $display("SHIFT PASS");
    $finish;
  end

endmodule
