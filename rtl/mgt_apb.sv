// APB4 slave and its crossing into the core clock domain.
module mgt_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,            // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  apb_pprot,            // ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // RESETS
  // The core half is reset from the APB half's synchronized reset, so it is reset
  // after the APB half and released after it, and never acts on an abandoned request.
  logic apb_reset_n;
  logic core_half_reset_n;

  mgt_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  mgt_reset_sync u_core_half_reset (
    .clk       (clk),
    .rst_in_n  (apb_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_half_reset_n)
  );

  // APB HALF
  logic        request;
  logic        acknowledge;                 // core half
  logic        acknowledge_seen;
  logic        access;
  logic        take;
  logic        refused;
  logic        complete;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        error_held;                  // core half
  logic [31:0] read_data_held;              // core half

  mgt_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Access phase
  // A transfer is taken only once the previous acknowledge has fallen, and not in
  // its own completion cycle, in which the access phase is still high.
  assign access   = apb_psel & apb_penable;
  assign take     = access & ~request & ~acknowledge_seen & ~apb_pready;
  assign refused  = apb_pwrite & (apb_pstrb != 4'b1111);
  assign complete = request & acknowledge_seen;

  always_ff @(posedge apb_clk) begin
    if (take) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  // Request
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n)
      request <= 1'b0;
    else if (take && !refused)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;
  end

  // Response
  // A refused write is answered here without crossing.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (take && refused) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (complete) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= error_held;
      apb_prdata  <= read_data_held;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
  end

  // CORE HALF
  // The register side must raise reg_done within four cycles of reg_valid. An access
  // cut off by an APB reset is still answered, and a later answer would end the next access.
  logic        request_seen;
  logic        waiting;
  logic        start;
  logic        finish;
  logic [31:0] answer;

  mgt_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_half_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  assign start  = request_seen & ~waiting & ~acknowledge;
  assign finish = waiting & (reg_done | ~core_ready);

  // Held transfer
  // The APB half's held words are stable while its request is high, so they are
  // taken here on the synchronized request.
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Access
  always_ff @(posedge clk) begin
    if (!core_half_reset_n)
      reg_valid <= 1'b0;
    else
      reg_valid <= start & core_ready;
  end

  always_ff @(posedge clk) begin
    if (!core_half_reset_n)
      waiting <= 1'b0;
    else if (start && core_ready)
      waiting <= 1'b1;
    else if (finish)
      waiting <= 1'b0;
  end

  // Result
  // A core that is not ready refuses at once, and one that falls while the access
  // is waiting ends it with an error, even if reg_done comes in the same cycle.
  assign answer = (core_ready && !reg_error && !reg_write) ? reg_rdata : '0;

  always_ff @(posedge clk) begin
    if (start && !core_ready) begin
      error_held     <= 1'b1;
      read_data_held <= '0;
    end else if (finish) begin
      error_held     <= ~core_ready | reg_error;
      read_data_held <= answer;
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!core_half_reset_n)
      acknowledge <= 1'b0;
    else if ((start && !core_ready) || finish)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

endmodule
