// Maintenance engine for the table clear, the aging sweep and CPU commands.
module mgt_maint (
  input  logic        clk,
  input  logic        rst_n,

  // Command from the registers
  input  logic        command_start,
  input  logic [2:0]  command_op,
  input  logic [1:0]  command_way,
  input  logic [7:0]  command_index,
  input  logic [5:0]  command_port,
  input  logic [1:0]  command_count,
  input  logic        command_write_key,
  input  logic        command_write_mh,
  input  logic        command_write_age,

  // Aging configuration
  input  logic        age_enable,
  input  logic [31:0] age_period,

  // Status
  output logic        open,
  output logic        busy,
  output logic        sweep_active,
  output logic        count_overrun,

  // Drain
  output logic        drain_start,
  input  logic        drain_busy,

  // Slot at S1
  output logic        maint_issue,
  output logic [7:0]  maint_index,

  // Group macro controls at E1
  output logic [3:0]  key_ce_e1,
  output logic [3:0]  key_we_e1,
  output logic [3:0]  mh_ce_e1,
  output logic [3:0]  mh_we_e1,
  output logic [3:0]  age_ce_e1,
  output logic [3:0]  age_we_e1,
  output logic        age_from_slice_e1,
  output logic [3:0]  stage_capture_e1,
  output logic [3:0]  slice_capture_e1,
  output logic        slice_refresh_e1,
  output logic [5:0]  refresh_port,
  output logic [1:0]  refresh_count,

  // Source macro controls at E3
  output logic        source_ce_e3,
  output logic        source_we_e3,
  output logic        source_capture_e3
);

  localparam logic [2:0] OP_NONE         = 3'd0;
  localparam logic [2:0] OP_ENTRY_READ   = 3'd1;
  localparam logic [2:0] OP_ENTRY_WRITE  = 3'd2;
  localparam logic [2:0] OP_REFRESH      = 3'd3;
  localparam logic [2:0] OP_BUCKET_READ  = 3'd4;
  localparam logic [2:0] OP_BUCKET_WRITE = 3'd5;
  localparam logic [2:0] OP_DRAIN        = 3'd6;
  localparam logic [2:0] OP_SWEEP        = 3'd7;

  // Slots leave the pipeline within six cycles of issue. The engine waits
  // a little longer before it reports a command done, so that staged read
  // data is in place when BUSY falls.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  // COMMAND REGISTERS
  logic       command_pending;
  logic [2:0] op;
  logic [1:0] way;
  logic [7:0] index;
  logic       write_key;
  logic       write_mh;
  logic       write_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_NONE;
      way <= '0;
      index <= '0;
      refresh_port <= '0;
      refresh_count <= '0;
      write_key <= 1'b0;
      write_mh <= 1'b0;
      write_age <= 1'b0;
    end else if (command_start) begin
      op <= command_op;
      way <= command_way;
      index <= command_index;
      refresh_port <= command_port;
      refresh_count <= command_count;
      write_key <= command_write_key;
      write_mh <= command_write_mh;
      write_age <= command_write_age;
    end
  end

  // CLEAR AFTER RESET
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clearing <= (clear_index != 8'hff);
      clear_index <= clear_index + 8'd1;
    end
  end

  assign open = !clearing;

  // AGING TIMER
  logic [31:0] age_timer;
  logic        age_tick;
  logic        sweep_start;
  logic        sweep_done;

  assign age_tick = age_enable & (age_timer == 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_timer <= '0;
    end else if (!age_enable || age_tick) begin
      age_timer <= age_period;
    end else begin
      age_timer <= age_timer - 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_overrun <= 1'b0;
    end else begin
      count_overrun <= age_tick & sweep_active;
    end
  end

  // DRAIN
  // The walk unit marks its contexts at the edge after the pulse, so the
  // busy flag it returns is looked at only from the cycle after that.
  logic drain_waiting;
  logic drain_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_waiting <= 1'b0;
      drain_armed <= 1'b0;
    end else if (command_start && (command_op == OP_DRAIN)) begin
      drain_start <= 1'b1;
      drain_waiting <= 1'b1;
      drain_armed <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      drain_armed <= drain_waiting;
      drain_waiting <= drain_waiting & !(drain_armed & !drain_busy);
    end
  end

  // JOBS
  // The next job is chosen when the last one has ended, a pending command
  // first: a command waits for at most one sweep step, never inside one.
  logic       job_active;
  logic       job_sweep;
  logic       job_phase;
  logic       settling;
  logic [3:0] settle_count;
  logic [7:0] sweep_index;
  logic [7:0] spacing;
  logic       two_slots;
  logic       slot_command;

  assign two_slots = job_sweep | (op == OP_REFRESH);
  assign maint_issue = clearing | (job_active & !settling & (spacing == 8'd0));
  assign slot_command = maint_issue & !clearing;
  assign maint_index = clearing ? clear_index : (job_sweep ? sweep_index : index);
  assign sweep_start = age_tick | (command_start & (command_op == OP_SWEEP));
  assign sweep_done = job_sweep & (sweep_index == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (command_start) begin
      command_pending <= (command_op != OP_NONE) & (command_op != OP_DRAIN) & (command_op != OP_SWEEP);
    end else if (job_active && !job_sweep && settling && (settle_count == 4'd0)) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
    end else if (job_active && settling && (settle_count == 4'd0) && job_sweep) begin
      sweep_active <= !sweep_done;
      sweep_index <= sweep_index + 8'd1;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_sweep <= 1'b0;
      job_phase <= 1'b0;
      settling <= 1'b0;
      settle_count <= '0;
    end else if (!job_active) begin
      job_active <= !clearing & (command_pending | sweep_active);
      job_sweep <= !command_pending;
      job_phase <= 1'b0;
      settling <= 1'b0;
    end else if (settling) begin
      job_active <= (settle_count != 4'd0);
      settle_count <= settle_count - 4'd1;
    end else if (slot_command && two_slots && !job_phase) begin
      job_phase <= 1'b1;
    end else if (slot_command) begin
      settling <= 1'b1;
      settle_count <= SETTLE_CYCLES;
    end
  end

  // SPACING
  // Outside the clear, one slot in any 256 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (slot_command) begin
      spacing <= 8'hff;
    end else if (spacing != 8'd0) begin
      spacing <= spacing - 8'd1;
    end
  end

  // SLOT DECODE
  logic [3:0] way_mask;
  logic       entry_read;
  logic       entry_write;
  logic       bucket_read;
  logic       bucket_write;
  logic       age_read;
  logic       age_write;
  logic       key_write;
  logic       mh_write;
  logic       age_stage_write;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_mask[w] = job_sweep | (way == 2'(w));
    end
  end

  assign entry_read = slot_command & !job_sweep & (op == OP_ENTRY_READ);
  assign entry_write = slot_command & !job_sweep & (op == OP_ENTRY_WRITE);
  assign bucket_read = slot_command & !job_sweep & (op == OP_BUCKET_READ);
  assign bucket_write = slot_command & !job_sweep & (op == OP_BUCKET_WRITE);
  assign age_read = slot_command & two_slots & !job_phase;
  assign age_write = slot_command & two_slots & job_phase;
  assign key_write = entry_write & write_key;
  assign mh_write = entry_write & write_mh;
  assign age_stage_write = entry_write & write_age;

  // E1 CONTROLS
  // The clear writes every macro from the staging registers, which the
  // reset has just zeroed and the CPU cannot write before the clear ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ce_e1 <= '0;
      key_we_e1 <= '0;
      mh_ce_e1 <= '0;
      mh_we_e1 <= '0;
      age_ce_e1 <= '0;
      age_we_e1 <= '0;
      age_from_slice_e1 <= 1'b0;
      stage_capture_e1 <= '0;
      slice_capture_e1 <= '0;
      slice_refresh_e1 <= 1'b0;
    end else begin
      key_ce_e1 <= {4{clearing}} | (way_mask & {4{entry_read | key_write}});
      key_we_e1 <= {4{clearing}} | (way_mask & {4{key_write}});
      mh_ce_e1 <= {4{clearing}} | (way_mask & {4{entry_read | mh_write}});
      mh_we_e1 <= {4{clearing}} | (way_mask & {4{mh_write}});
      age_ce_e1 <= {4{clearing}} | (way_mask & {4{entry_read | age_stage_write | age_read | age_write}});
      age_we_e1 <= {4{clearing}} | (way_mask & {4{age_stage_write | age_write}});
      age_from_slice_e1 <= age_write;
      stage_capture_e1 <= way_mask & {4{entry_read}};
      slice_capture_e1 <= way_mask & {4{age_read}};
      slice_refresh_e1 <= !job_sweep;
    end
  end

  // SOURCE CONTROLS TO E3
  logic source_ce_e1;
  logic source_we_e1;
  logic source_capture_e1;
  logic source_ce_e2;
  logic source_we_e2;
  logic source_capture_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_ce_e1 <= 1'b0;
      source_we_e1 <= 1'b0;
      source_capture_e1 <= 1'b0;
      source_ce_e2 <= 1'b0;
      source_we_e2 <= 1'b0;
      source_capture_e2 <= 1'b0;
      source_ce_e3 <= 1'b0;
      source_we_e3 <= 1'b0;
      source_capture_e3 <= 1'b0;
    end else begin
      source_ce_e1 <= clearing | bucket_read | bucket_write;
      source_we_e1 <= clearing | bucket_write;
      source_capture_e1 <= bucket_read;
      source_ce_e2 <= source_ce_e1;
      source_we_e2 <= source_we_e1;
      source_capture_e2 <= source_capture_e1;
      source_ce_e3 <= source_ce_e2;
      source_we_e3 <= source_we_e2;
      source_capture_e3 <= source_capture_e2;
    end
  end

  assign busy = command_pending | drain_waiting;

endmodule
