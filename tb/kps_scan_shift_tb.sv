// Scan shift through every chain of a gate-level kps_lane, or kps_top with KPS_SCAN_TOP
`timescale 1ns / 1ps

module kps_scan_shift_tb;

  parameter int CHAINS = 24;

  localparam real PERIOD_NS = 10.0;

  // design under test
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef KPS_SCAN_TOP
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic [8:0]   in_tuser = '0;
  logic         in_tlast = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;

  kps_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_tdata  (in_tdata),
    .in_tkeep  (in_tkeep),
    .in_tuser  (in_tuser),
    .in_tlast  (in_tlast),
    .in_tvalid (in_tvalid),
    .in_tready (in_tready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  logic        ing_valid = 1'b0;
  logic [31:0] ing_data = '0;
  logic [2:0]  ing_bytes = '0;
  logic        ing_last = 1'b0;
  logic        ing_trunc = 1'b0;
  logic        ing_close = 1'b0;
  logic        ing_credit;
  logic        res_valid;
  logic [28:0] res_data;
  logic        res_credit = 1'b0;

  kps_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_bytes  (ing_bytes),
    .ing_last   (ing_last),
    .ing_trunc  (ing_trunc),
    .ing_close  (ing_close),
    .ing_credit (ing_credit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // chain lengths
  logic [15:0] chain_length [CHAINS];
  string       lengths_file;
  int          longest;

  // Every chain sees a flush of zeros as long as the longest chain, a single
  // one, as many zeros again, a random tail of twice that length, and zeros
  // while the tail drains. rst_n is low up to the random tail and high from
  // then on, so every flop shifts both in reset and out of it.
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] pattern;
  int                walk_cycle;
  int                total_cycles;
  integer            seed = 1;
  logic [31:0]       random_word;

  // results
  int   mismatched_chains = 0;
  bit   chain_failed [CHAINS];
  int   walk_seen [CHAINS];
  logic previous_out [CHAINS];
  logic expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths=FILE given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) chain_length[chain] = 'x;
    $readmemh(lengths_file, chain_length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end

    // pattern
    walk_cycle = longest;
    total_cycles = 5 * longest + 1;
    stimulus = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      pattern = '0;
      if (cycle == walk_cycle) pattern = '1;
      if (cycle > 2 * longest && cycle <= 4 * longest) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain % 32 == 0) random_word = $random(seed);
          pattern[chain] = random_word[chain % 32];
        end
      end
      stimulus[cycle] = pattern;
    end

    // shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failed[chain] = 1'b0;
      walk_seen[chain] = 0;
    end
    scan_in = stimulus[0];
    for (int edge_count = 1; edge_count <= total_cycles; edge_count++) begin
      rst_n = edge_count > 2 * longest + 1;
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count > walk_cycle && edge_count <= walk_cycle + longest + 1 && walk_seen[chain] == 0
            && scan_out[chain] !== previous_out[chain])
          walk_seen[chain] = edge_count - walk_cycle;
        previous_out[chain] = scan_out[chain];

        // Every SDFH flop drives its successor from QN, so a chain inverts
        // once for each flop.
        if (edge_count >= chain_length[chain] && !chain_failed[chain]) begin
          pattern = stimulus[edge_count - chain_length[chain]];
          expected = pattern[chain] ^ (chain_length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            chain_failed[chain] = 1'b1;
            mismatched_chains++;
            $display("FAIL chain %0d: scan_out is %b after %0d shift cycles, expected %b (%0d flops)",
                     chain, scan_out[chain], edge_count, expected, chain_length[chain]);
          end
        end
      end
      if (edge_count < total_cycles) scan_in = stimulus[edge_count];
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_failed[chain] && walk_seen[chain] != 0)
        $display("- chain %0d: the single one came out after %0d shift cycles, the chain holds %0d flops",
                 chain, walk_seen[chain], chain_length[chain]);
      else if (chain_failed[chain])
        $display("- chain %0d: the single one did not come out within %0d shift cycles",
                 chain, longest + 1);
    end
    if (mismatched_chains == 0)
      $display("SCAN SHIFT PASS: %0d chains of %0d flops at most, %0d shift cycles",
               CHAINS, longest, total_cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains mismatched", mismatched_chains, CHAINS);
    $finish;
  end

endmodule
