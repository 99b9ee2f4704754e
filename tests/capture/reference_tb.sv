// Scan capture reference testbench

`timescale 1ns / 1ps

module reference_tb;

  localparam int CHAINS = 16;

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
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "capture_ports.svh"
  `include "capture_gates.svh"
  `include "reference_registers.svh"

  // Synthesized netlist in scan mode, with no scan cells
  dcoh u_dut (.*);

  logic [INPUT_BITS-1:0] input_word [1];
  logic [OUTPUT_BITS-1:0] output_strobe;
  string state_file;
  string input_file;
  string out_dir;

  initial begin
    if (!$value$plusargs("state=%s", state_file) || !$value$plusargs("inputs=%s", input_file) ||
        !$value$plusargs("out=%s", out_dir)) begin
      $fatal(1, "scan capture: +state, +inputs and +out are needed");
    end
    $readmemb(state_file, loaded);
    $readmemh(input_file, input_word);
    if ($isunknown(input_word[0])) begin
      $fatal(1, "scan capture: %s does not give every primary input", input_file);
    end
    for (int register = 0; register < REGISTERS; register++) begin
      if ($isunknown(loaded[register])) begin
        $fatal(1, "scan capture: %s gives no state for register %0d", state_file, register);
      end
    end

    // Place the loaded state and the primary inputs while scan_clk is low
    // The flop models written for this run keep their state in a plain
    // register, which place_state assigns by instance name.
    #1;
    place_state();
    primary_inputs = input_word[0];
    $display("scan capture: reference holds %0d registers", REGISTERS);

    // Strobe the outputs and read D just ahead of the edge
    #98;
    output_strobe = primary_outputs;
    #0.9;
    read_d();

    // Give one scan_clk pulse
    #0.1;
    scan_clk = 1'b1;
    #0.001;
    read_gates();
    #4.999;
    read_state();
    scan_clk = 1'b0;
    $display("scan capture: reference capture edge at 100 ns");

    // Write D and the captured state of each register, the output strobe and the gates
    begin
      int file;
      file = $fopen({out_dir, "/registers.txt"}, "w");
      for (int register = 0; register < REGISTERS; register++) begin
        $fdisplay(file, "%b%b", d_value[register], captured[register]);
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
    $finish;
  end

endmodule
