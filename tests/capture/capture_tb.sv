// Scan capture testbench

`timescale 1ns / 1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 32768;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_link_n = 1'b1;
  logic rst_agt0_n = 1'b1;
  logic rst_agt1_n = 1'b1;
  logic rst_agt2_n = 1'b1;
  logic rst_agt3_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "capture_ports.svh"
  `include "capture_gates.svh"

  // Hold scan mode with the resets released
  dcoh u_dut (.*);

  // Run scan_clk at 100 MHz, high for the first 5 ns of each cycle
  initial begin
    #100;
    forever begin
      scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #5;
    end
  end

  logic [CHAINS-1:0] load_word [MAX_BITS];
  logic [CHAINS-1:0] unload_word [MAX_BITS];
  logic [INPUT_BITS-1:0] input_word [1];
  logic [OUTPUT_BITS-1:0] output_strobe;
  int bits;
  string load_file;
  string input_file;
  string out_dir;

  initial begin
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("inputs=%s", input_file) ||
        !$value$plusargs("bits=%d", bits) || !$value$plusargs("out=%s", out_dir)) begin
      $fatal(1, "scan capture: +load, +inputs, +bits and +out are needed");
    end
    if (bits < 1 || bits > MAX_BITS) begin
      $fatal(1, "scan capture: %0d shift bits do not fit the bench", bits);
    end
    $readmemh(load_file, load_word, 0, bits - 1);
    $readmemh(input_file, input_word);
    if ($isunknown(input_word[0])) begin
      $fatal(1, "scan capture: %s does not give every primary input", input_file);
    end
    primary_inputs = '0;

    // Load every chain, changing scan_in 1 ns after each edge
    $display("scan capture: loading %0d bits into %0d chains", bits, CHAINS);
    #91;
    for (int cycle = 0; cycle < bits; cycle++) begin
      scan_in = load_word[cycle];
      @(posedge scan_clk);
      #1;
      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan capture: load %0d of %0d edges", cycle, bits);
      end
    end

    // Lower scan_en and apply the primary inputs 4.5 ns after the last shift edge
    #3.5;
    scan_en = 1'b0;
    primary_inputs = input_word[0];

    // Strobe the primary outputs at 8 ns
    #3.5;
    output_strobe = primary_outputs;

    // Capture, and see which leaf gates pass the edge
    @(posedge scan_clk);
    #0.001;
    read_gates();
    $display("scan capture: capture edge at %0.1f ns", $realtime);

    // Raise scan_en 4.5 ns after the capture edge
    #0.999;
    scan_in = '0;
    #3.5;
    scan_en = 1'b1;

    // Unload, strobing scan_out 8 ns after the capture edge and each shift edge
    #3.5;
    unload_word[0] = scan_out;
    for (int cycle = 1; cycle < bits; cycle++) begin
      @(posedge scan_clk);
      #8;
      unload_word[cycle] = scan_out;
      if (cycle % 500 == 0) begin
        $display("scan capture: unload %0d of %0d edges", cycle, bits);
      end
    end

    // Write the unload, the output strobe and the gates
    begin
      int file;
      file = $fopen({out_dir, "/unload.txt"}, "w");
      for (int cycle = 0; cycle < bits; cycle++) begin
        $fdisplay(file, "%b", unload_word[cycle]);
      end
      $fclose(file);
      file = $fopen({out_dir, "/outputs.txt"}, "w");
      $fdisplay(file, "%b", output_strobe);
      $fclose(file);
      file = $fopen({out_dir, "/gates.txt"}, "w");
      for (int gate = 0; gate < GATES; gate++) begin
        $fdisplay(file, "%b", gate_clock[gate]);
      end
      $fclose(file);
    end
    $display("scan capture: unloaded %0d bits from each chain", bits);
    $finish;
  end

endmodule
