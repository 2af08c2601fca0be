`timescale 1ns/10ps

module scan_shift_tb;

  localparam real TESTER_PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [11:0]  req_tag = '0;
  logic [5:0]   req_port = '0;
  logic         req_prune = 1'b0;
  logic [11:0]  req_vlan = '0;
  logic         req_ipv6 = 1'b0;
  logic [127:0] req_group = '0;
  logic [127:0] req_source = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [11:0]  res_tag;
  logic [47:0]  res_mask;
  logic [3:0]   res_flags;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  mgt dut (.*);

  // CLOCKS
  // Both clocks run in phase at the tester period, as in scan shift.
  always #(TESTER_PERIOD / 2) clk = ~clk;
  always #(TESTER_PERIOD / 2) apb_clk = ~apb_clk;

  // SHIFT
  // Each word of the stimulus is applied before one rising edge, and scan_out is
  // printed at the following falling edge.
  logic [31:0] stimulus [0:4095];
  string       stimulus_file;
  int          cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +stimulus or +cycles");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
