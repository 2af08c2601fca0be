`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 1.0417;
  localparam real APB_PERIOD = 8.0;
  localparam int  LOOKUPS = 6;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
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
  logic         res_ready = 1'b1;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  mgt dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // RESETS
  // Each reset is held low for its minimum length, four clk or three apb_clk cycles
  // from time 0. The core outputs are known from the third rising edge of clk and
  // the APB outputs from the fourth of apb_clk.
  int  core_edges = 0;
  int  apb_edges = 0;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges == 2)
      core_checked <= 1'b1;
    if (core_edges == 4)
      rst_n <= 1'b1;
  end

  always @(posedge apb_clk) begin
    apb_edges <= apb_edges + 1;
    if (apb_edges == 3) begin
      apb_rst_n <= 1'b1;
      apb_checked <= 1'b1;
    end
  end

  // MONITORS
  int errors = 0;
  int samples = 0;

  task automatic report_unknown(string name);
    errors++;
    if (errors <= 10)
      $display("XCHECK unknown %s at %0t ps", name, $time);
  endtask

  always @(clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(req_ready))
        report_unknown("req_ready");
      if ($isunknown(res_valid))
        report_unknown("res_valid");
      if (res_valid === 1'b1 && $isunknown({res_tag, res_mask, res_flags}))
        report_unknown("result");
    end
  end

  always @(apb_clk) begin
    if (apb_checked) begin
      samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        report_unknown("apb_prdata");
    end
  end

  // APB TRANSFERS
  int transfers = 0;
  int refused = 0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("XCHECK no apb_pready for address %h", address);
    end
    if (apb_pslverr === 1'b1)
      refused++;
    transfers++;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // LOOKUPS
  int results = 0;

  always @(posedge clk) begin
    if (core_checked && res_valid === 1'b1 && res_ready === 1'b1)
      results <= results + 1;
  end

  task automatic lookup(input int number);
    @(negedge clk);
    req_valid = 1'b1;
    req_tag = 12'(number);
    req_port = 6'(number);
    req_prune = number[0];
    req_vlan = 12'h123 + 12'(number);
    req_ipv6 = number[1];
    req_group = {8'hff, 88'h0, 32'hef01_0200 + 32'(number)};
    req_source = 128'h0a00_0001 + 128'(number);
    do
      @(posedge clk);
    while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] read_data;

  initial begin
    apb_transfer(1'b0, 12'h000, 32'h0, read_data);
    apb_transfer(1'b1, 12'h008, 32'h5, read_data);

    // The table clear takes 256 cycles after the release of rst_n.
    wait (rst_n === 1'b1);
    repeat (300)
      @(posedge clk);

    apb_transfer(1'b0, 12'h000, 32'h0, read_data);
    if (read_data[31:16] !== 16'h4d47) begin
      errors++;
      $display("XCHECK ID reads %h", read_data);
    end
    apb_transfer(1'b1, 12'h008, 32'h5, read_data);
    apb_transfer(1'b0, 12'h008, 32'h0, read_data);
    if (read_data !== 32'h5) begin
      errors++;
      $display("XCHECK WALK_LIMIT reads %h", read_data);
    end
    apb_transfer(1'b1, 12'h010, 32'h0000_00f0, read_data);
    apb_transfer(1'b0, 12'h018, 32'h0, read_data);

    for (int number = 0; number < LOOKUPS; number++)
      lookup(number);
    repeat (60)
      @(posedge clk);
    apb_transfer(1'b0, 12'h040, 32'h0, read_data);
    apb_transfer(1'b1, 12'h040, 32'h0, read_data);

    if (results != LOOKUPS) begin
      errors++;
      $display("XCHECK %0d results for %0d lookups", results, LOOKUPS);
    end
    $display("XCHECK RESULT errors=%0d samples=%0d transfers=%0d refused=%0d lookups=%0d results=%0d",
             errors, samples, transfers, refused, LOOKUPS, results);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK RESULT errors=%0d samples=%0d timeout", errors + 1, samples);
    $finish;
  end

endmodule
