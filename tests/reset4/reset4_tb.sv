// Four-state reset testbench

`timescale 1ns / 1ps

module reset4_tb;

  localparam real LINK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_link_n = 1'b1;
  logic rst_agt0_n = 1'b1;
  logic rst_agt1_n = 1'b1;
  logic rst_agt2_n = 1'b1;
  logic rst_agt3_n = 1'b1;
  logic presetn = 1'b1;

  // Idle inputs with every ready high
  logic scan_mode = '0;
  logic scan_en = '0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire div_sync;
  logic lnk_h2d_req_valid = '0;
  wire lnk_h2d_req_ready;
  logic [3:0] lnk_h2d_req_cache_id = '0;
  logic [2:0] lnk_h2d_req_opcode = '0;
  logic [45:0] lnk_h2d_req_address = '0;
  logic [11:0] lnk_h2d_req_uqid = '0;
  logic lnk_h2d_rsp_valid = '0;
  wire lnk_h2d_rsp_ready;
  logic [3:0] lnk_h2d_rsp_cache_id = '0;
  logic [3:0] lnk_h2d_rsp_opcode = '0;
  logic [11:0] lnk_h2d_rsp_data = '0;
  logic [11:0] lnk_h2d_rsp_cqid = '0;
  logic lnk_h2d_dat_valid = '0;
  wire lnk_h2d_dat_ready;
  logic [3:0] lnk_h2d_dat_cache_id = '0;
  logic [11:0] lnk_h2d_dat_cqid = '0;
  logic lnk_h2d_dat_poison = '0;
  logic [255:0] lnk_h2d_dat_data = '0;
  wire [3:0] lnk_h2d_req_crd_rtn;
  wire [3:0] lnk_h2d_rsp_crd_rtn;
  wire [3:0] lnk_h2d_dat_crd_rtn;
  wire lnk_d2h_req_valid;
  logic lnk_d2h_req_ready = '1;
  wire [3:0] lnk_d2h_req_cache_id;
  wire [4:0] lnk_d2h_req_opcode;
  wire [11:0] lnk_d2h_req_cqid;
  wire [45:0] lnk_d2h_req_address;
  wire lnk_d2h_rsp_valid;
  logic lnk_d2h_rsp_ready = '1;
  wire [3:0] lnk_d2h_rsp_cache_id;
  wire [4:0] lnk_d2h_rsp_opcode;
  wire [11:0] lnk_d2h_rsp_uqid;
  wire lnk_d2h_dat_valid;
  logic lnk_d2h_dat_ready = '1;
  wire [3:0] lnk_d2h_dat_cache_id;
  wire [11:0] lnk_d2h_dat_uqid;
  wire lnk_d2h_dat_poison;
  wire [255:0] lnk_d2h_dat_data;
  wire agt0_h2d_req_valid;
  logic agt0_h2d_req_ready = '1;
  wire [2:0] agt0_h2d_req_opcode;
  wire [45:0] agt0_h2d_req_address;
  wire [11:0] agt0_h2d_req_uqid;
  wire agt0_h2d_rsp_valid;
  logic agt0_h2d_rsp_ready = '1;
  wire [3:0] agt0_h2d_rsp_opcode;
  wire [11:0] agt0_h2d_rsp_data;
  wire [4:0] agt0_h2d_rsp_cqid;
  wire agt0_h2d_dat_valid;
  logic agt0_h2d_dat_ready = '1;
  wire [4:0] agt0_h2d_dat_cqid;
  wire agt0_h2d_dat_poison;
  wire [255:0] agt0_h2d_dat_data;
  logic agt0_d2h_req_valid = '0;
  wire agt0_d2h_req_ready;
  logic [4:0] agt0_d2h_req_opcode = '0;
  logic [4:0] agt0_d2h_req_cqid = '0;
  logic [45:0] agt0_d2h_req_address = '0;
  logic agt0_d2h_rsp_valid = '0;
  wire agt0_d2h_rsp_ready;
  logic [4:0] agt0_d2h_rsp_opcode = '0;
  logic [11:0] agt0_d2h_rsp_uqid = '0;
  logic agt0_d2h_dat_valid = '0;
  wire agt0_d2h_dat_ready;
  logic [11:0] agt0_d2h_dat_uqid = '0;
  logic agt0_d2h_dat_poison = '0;
  logic [255:0] agt0_d2h_dat_data = '0;
  wire agt1_h2d_req_valid;
  logic agt1_h2d_req_ready = '1;
  wire [2:0] agt1_h2d_req_opcode;
  wire [45:0] agt1_h2d_req_address;
  wire [11:0] agt1_h2d_req_uqid;
  wire agt1_h2d_rsp_valid;
  logic agt1_h2d_rsp_ready = '1;
  wire [3:0] agt1_h2d_rsp_opcode;
  wire [11:0] agt1_h2d_rsp_data;
  wire [4:0] agt1_h2d_rsp_cqid;
  wire agt1_h2d_dat_valid;
  logic agt1_h2d_dat_ready = '1;
  wire [4:0] agt1_h2d_dat_cqid;
  wire agt1_h2d_dat_poison;
  wire [255:0] agt1_h2d_dat_data;
  logic agt1_d2h_req_valid = '0;
  wire agt1_d2h_req_ready;
  logic [4:0] agt1_d2h_req_opcode = '0;
  logic [4:0] agt1_d2h_req_cqid = '0;
  logic [45:0] agt1_d2h_req_address = '0;
  logic agt1_d2h_rsp_valid = '0;
  wire agt1_d2h_rsp_ready;
  logic [4:0] agt1_d2h_rsp_opcode = '0;
  logic [11:0] agt1_d2h_rsp_uqid = '0;
  logic agt1_d2h_dat_valid = '0;
  wire agt1_d2h_dat_ready;
  logic [11:0] agt1_d2h_dat_uqid = '0;
  logic agt1_d2h_dat_poison = '0;
  logic [255:0] agt1_d2h_dat_data = '0;
  wire agt2_h2d_req_valid;
  logic agt2_h2d_req_ready = '1;
  wire [2:0] agt2_h2d_req_opcode;
  wire [45:0] agt2_h2d_req_address;
  wire [11:0] agt2_h2d_req_uqid;
  wire agt2_h2d_rsp_valid;
  logic agt2_h2d_rsp_ready = '1;
  wire [3:0] agt2_h2d_rsp_opcode;
  wire [11:0] agt2_h2d_rsp_data;
  wire [4:0] agt2_h2d_rsp_cqid;
  wire agt2_h2d_dat_valid;
  logic agt2_h2d_dat_ready = '1;
  wire [4:0] agt2_h2d_dat_cqid;
  wire agt2_h2d_dat_poison;
  wire [255:0] agt2_h2d_dat_data;
  logic agt2_d2h_req_valid = '0;
  wire agt2_d2h_req_ready;
  logic [4:0] agt2_d2h_req_opcode = '0;
  logic [4:0] agt2_d2h_req_cqid = '0;
  logic [45:0] agt2_d2h_req_address = '0;
  logic agt2_d2h_rsp_valid = '0;
  wire agt2_d2h_rsp_ready;
  logic [4:0] agt2_d2h_rsp_opcode = '0;
  logic [11:0] agt2_d2h_rsp_uqid = '0;
  logic agt2_d2h_dat_valid = '0;
  wire agt2_d2h_dat_ready;
  logic [11:0] agt2_d2h_dat_uqid = '0;
  logic agt2_d2h_dat_poison = '0;
  logic [255:0] agt2_d2h_dat_data = '0;
  wire agt3_h2d_req_valid;
  logic agt3_h2d_req_ready = '1;
  wire [2:0] agt3_h2d_req_opcode;
  wire [45:0] agt3_h2d_req_address;
  wire [11:0] agt3_h2d_req_uqid;
  wire agt3_h2d_rsp_valid;
  logic agt3_h2d_rsp_ready = '1;
  wire [3:0] agt3_h2d_rsp_opcode;
  wire [11:0] agt3_h2d_rsp_data;
  wire [4:0] agt3_h2d_rsp_cqid;
  wire agt3_h2d_dat_valid;
  logic agt3_h2d_dat_ready = '1;
  wire [4:0] agt3_h2d_dat_cqid;
  wire agt3_h2d_dat_poison;
  wire [255:0] agt3_h2d_dat_data;
  logic agt3_d2h_req_valid = '0;
  wire agt3_d2h_req_ready;
  logic [4:0] agt3_d2h_req_opcode = '0;
  logic [4:0] agt3_d2h_req_cqid = '0;
  logic [45:0] agt3_d2h_req_address = '0;
  logic agt3_d2h_rsp_valid = '0;
  wire agt3_d2h_rsp_ready;
  logic [4:0] agt3_d2h_rsp_opcode = '0;
  logic [11:0] agt3_d2h_rsp_uqid = '0;
  logic agt3_d2h_dat_valid = '0;
  wire agt3_d2h_dat_ready;
  logic [11:0] agt3_d2h_dat_uqid = '0;
  logic agt3_d2h_dat_poison = '0;
  logic [255:0] agt3_d2h_dat_data = '0;
  logic [11:0] apb_addr = '0;
  logic apb_sel = '0;
  logic apb_enable = '0;
  logic apb_write = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  dcoh u_dut (.*);

  // Run every clock, pclk off the link edges
  always #(LINK_PERIOD / 2) clk_link = ~clk_link;
  initial begin
    #0.37;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end
  initial begin
    #1.61;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // Name each control output, most significant first
  localparam int CONTROLS = 45;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{
    "div_sync", "lnk_h2d_req_ready", "lnk_h2d_rsp_ready",
    "lnk_h2d_dat_ready", "lnk_h2d_req_crd_rtn[3]", "lnk_h2d_req_crd_rtn[2]",
    "lnk_h2d_req_crd_rtn[1]", "lnk_h2d_req_crd_rtn[0]", "lnk_h2d_rsp_crd_rtn[3]",
    "lnk_h2d_rsp_crd_rtn[2]", "lnk_h2d_rsp_crd_rtn[1]", "lnk_h2d_rsp_crd_rtn[0]",
    "lnk_h2d_dat_crd_rtn[3]", "lnk_h2d_dat_crd_rtn[2]", "lnk_h2d_dat_crd_rtn[1]",
    "lnk_h2d_dat_crd_rtn[0]", "lnk_d2h_req_valid", "lnk_d2h_rsp_valid",
    "lnk_d2h_dat_valid", "agt0_h2d_req_valid", "agt0_h2d_rsp_valid",
    "agt0_h2d_dat_valid", "agt0_d2h_req_ready", "agt0_d2h_rsp_ready",
    "agt0_d2h_dat_ready", "agt1_h2d_req_valid", "agt1_h2d_rsp_valid",
    "agt1_h2d_dat_valid", "agt1_d2h_req_ready", "agt1_d2h_rsp_ready",
    "agt1_d2h_dat_ready", "agt2_h2d_req_valid", "agt2_h2d_rsp_valid",
    "agt2_h2d_dat_valid", "agt2_d2h_req_ready", "agt2_d2h_rsp_ready",
    "agt2_d2h_dat_ready", "agt3_h2d_req_valid", "agt3_h2d_rsp_valid",
    "agt3_h2d_dat_valid", "agt3_d2h_req_ready", "agt3_d2h_rsp_ready",
    "agt3_d2h_dat_ready", "apb_ready", "apb_slverr"
  };
  assign control = {
    div_sync,
    lnk_h2d_req_ready, lnk_h2d_rsp_ready, lnk_h2d_dat_ready,
    lnk_h2d_req_crd_rtn, lnk_h2d_rsp_crd_rtn, lnk_h2d_dat_crd_rtn,
    lnk_d2h_req_valid, lnk_d2h_rsp_valid, lnk_d2h_dat_valid,
    agt0_h2d_req_valid, agt0_h2d_rsp_valid, agt0_h2d_dat_valid,
    agt0_d2h_req_ready, agt0_d2h_rsp_ready, agt0_d2h_dat_ready,
    agt1_h2d_req_valid, agt1_h2d_rsp_valid, agt1_h2d_dat_valid,
    agt1_d2h_req_ready, agt1_d2h_rsp_ready, agt1_d2h_dat_ready,
    agt2_h2d_req_valid, agt2_h2d_rsp_valid, agt2_h2d_dat_valid,
    agt2_d2h_req_ready, agt2_d2h_rsp_ready, agt2_d2h_dat_ready,
    agt3_h2d_req_valid, agt3_h2d_rsp_valid, agt3_h2d_dat_valid,
    agt3_d2h_req_ready, agt3_d2h_rsp_ready, agt3_d2h_dat_ready,
    apb_ready, apb_slverr
  };

  int link_reset_cycles;
  int agent_reset;
  int lead_cycles;
  int settle_cycles;
  int check_cycles;
  int unknown_count [CONTROLS];
  real first_unknown [CONTROLS];
  int failed;

  initial begin
    // Read the reset plan
    if (!$value$plusargs("link_reset_cycles=%d", link_reset_cycles)) begin
      link_reset_cycles = 16;
    end
    if (!$value$plusargs("agent_reset=%d", agent_reset)) begin
      agent_reset = 0;
    end
    if (!$value$plusargs("lead_cycles=%d", lead_cycles)) begin
      lead_cycles = 8;
    end
    settle_cycles = 64;
    check_cycles = 400;

    // Start from X with every reset released
    repeat (lead_cycles) @(posedge clk_link);
    #0.3;

    // Assert the resets at their minimum lengths
    if (link_reset_cycles > 0) begin
      $display("reset4: %0.3f ns: rst_link_n and presetn low, %0d link cycles and 4 pclk cycles", $realtime,
               link_reset_cycles);
      rst_link_n = 1'b0;
      presetn = 1'b0;
      if (agent_reset != 0) begin
        $display("reset4: %0.3f ns: rst_agt0_n to rst_agt3_n low, 8 and 16 link cycles", $realtime);
        rst_agt0_n = 1'b0;
        rst_agt1_n = 1'b0;
        rst_agt2_n = 1'b0;
        rst_agt3_n = 1'b0;
      end
      fork
        begin
          #(link_reset_cycles * LINK_PERIOD);
          rst_link_n = 1'b1;
          $display("reset4: %0.3f ns: rst_link_n high", $realtime);
        end
        begin
          #(8 * LINK_PERIOD);
          rst_agt0_n = 1'b1;
          rst_agt1_n = 1'b1;
          #(8 * LINK_PERIOD);
          rst_agt2_n = 1'b1;
          rst_agt3_n = 1'b1;
        end
        begin
          #(4 * PCLK_PERIOD);
          presetn = 1'b1;
          $display("reset4: %0.3f ns: presetn high", $realtime);
        end
      join
    end else begin
      $display("reset4: no reset applied");
    end

    // Check every control output at each link cycle
    repeat (settle_cycles) @(posedge clk_link);
    $display("reset4: %0.3f ns: checking %0d control outputs for %0d link cycles", $realtime, CONTROLS,
             check_cycles);
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
    end
    repeat (check_cycles) begin
      @(negedge clk_link);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index]++;
        end
      end
    end

    // Report each unknown output
    failed = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] > 0) begin
        failed++;
        $display("reset4: %s is unknown in %0d of %0d cycles, first at %0.3f ns",
                 control_name[CONTROLS - 1 - index], unknown_count[index], check_cycles, first_unknown[index]);
      end
    end
    $display("reset4: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed > 0) begin
      $error("reset4: %0d control outputs are unknown after reset", failed);
    end
    $finish;
  end

endmodule
