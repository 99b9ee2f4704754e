// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 32768;
  localparam int EXTRA_BITS = 64;
  localparam int WALK_BITS = 32;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold shift mode with the resets released
  dcoh u_dut (
    .clk_link(clk_link),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_link_n(1'b1),
    .rst_agt0_n(1'b1),
    .rst_agt1_n(1'b1),
    .rst_agt2_n(1'b1),
    .rst_agt3_n(1'b1),
    .presetn(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run scan_clk at 100 MHz, falling first
  always #5 scan_clk = ~scan_clk;

  logic [31:0] chain_word [CHAINS];
  int length [CHAINS];
  bit inversion [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int returned [CHAINS];
  int wrong [CHAINS];
  int longest;
  int total_bits;
  int seed;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(chain_file, chain_word);

    // Read chain lengths and inversions
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][30:0] == 0) begin
        $fatal(1, "scan shift: chain %0d has no length in %s", chain, chain_file);
      end
      length[chain] = chain_word[chain][30:0];
      inversion[chain] = chain_word[chain][31];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    total_bits = longest + EXTRA_BITS;
    if (total_bits > MAX_BITS) begin
      $fatal(1, "scan shift: the longest chain (%0d) exceeds the bench", longest);
    end

    // Build a walking one and random bits for each chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < total_bits; bit_index++) begin
        if (bit_index < WALK_BITS) begin
          pattern[chain][bit_index] = (bit_index == chain);
        end else begin
          pattern[chain][bit_index] = $urandom_range(1, 0);
        end
      end
      returned[chain] = 0;
      wrong[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, shifting %0d bits", CHAINS, longest, total_bits);

    // Shift and compare at each falling edge
    for (int cycle = 0; cycle <= total_bits; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inversion[chain])) begin
            if (wrong[chain] == 0) begin
              $display("scan shift: chain %0d bit %0d came back %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inversion[chain]);
            end
            wrong[chain]++;
          end
          returned[chain]++;
        end
      end
      if (cycle < total_bits) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle, total_bits);
      end
    end

    // Report each chain
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (wrong[chain] == 0) begin
          passed++;
          $display("scan shift: chain %2d  %5d flops  %5d bits returned  pass", chain, length[chain], returned[chain]);
        end else begin
          failed++;
          $display("scan shift: chain %2d  %5d flops  %5d bits returned  %0d wrong  FAIL", chain, length[chain],
                   returned[chain], wrong[chain]);
        end
      end
      $display("scan shift: %0d passed, %0d failed", passed, failed);
      if (failed > 0) begin
        $error("scan shift: %0d chains did not return their pattern", failed);
      end
    end
    $finish;
  end

endmodule
