// Register map, counters and the CPU bus to the staging registers.
module mgt_regs #(
  parameter int WALK_CONTEXTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // Register access from the crossing
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  // Configuration
  output logic             age_enable,
  output logic             flood,
  output logic [7:0]       walk_limit,
  output logic [31:0]      age_period,
  output logic [47:0]      mrouter,

  // Command
  output logic             command_start,
  output logic [2:0]       command_op,
  output logic [1:0]       command_way,
  output logic [7:0]       command_index,
  output logic [5:0]       command_port,
  output logic [1:0]       command_count,
  output logic             command_write_key,
  output logic             command_write_mh,
  output logic             command_write_age,
  input  logic             busy,
  input  logic             sweep_active,

  // Counter events
  input  logic             count_result,
  input  logic             count_hit,
  input  logic             count_multi,
  input  logic             count_step,
  input  logic             count_cut,
  input  logic             count_overrun,

  // CPU bus
  output logic             cpu_write,
  output logic [3:0]       cpu_word,
  output logic [31:0]      cpu_wdata,
  output logic [3:0]       cpu_way_select,
  output logic             cpu_source_select,
  input  logic [3:0][31:0] way_rdata,
  input  logic [31:0]      source_rdata
);

  localparam logic [7:0]  VERSION  = 8'h01;
  localparam logic [15:0] ID_CODE  = 16'h4D47;
  localparam logic [2:0]  OP_REFRESH = 3'd3;

  // Word addresses
  localparam logic [11:2] ADDR_ID           = 10'h000;
  localparam logic [11:2] ADDR_CTRL         = 10'h001;
  localparam logic [11:2] ADDR_WALK_LIMIT   = 10'h002;
  localparam logic [11:2] ADDR_AGE_PERIOD   = 10'h003;
  localparam logic [11:2] ADDR_MROUTER0     = 10'h004;
  localparam logic [11:2] ADDR_MROUTER1     = 10'h005;
  localparam logic [11:2] ADDR_STATUS       = 10'h006;
  localparam logic [11:2] ADDR_CMD          = 10'h007;
  localparam logic [11:2] ADDR_CNT_LOOKUPS  = 10'h010;
  localparam logic [11:2] ADDR_CNT_HITS     = 10'h011;
  localparam logic [11:2] ADDR_CNT_MULTI    = 10'h012;
  localparam logic [11:2] ADDR_CNT_STEPS    = 10'h013;
  localparam logic [11:2] ADDR_CNT_CUTS     = 10'h014;
  localparam logic [11:2] ADDR_CNT_OVERRUNS = 10'h015;

  // ACCESS REGISTER
  // The access is held for one cycle so that the decode gets a whole
  // cycle before the bus register.
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // DECODE
  logic stage_hit;
  logic way_stage_hit;
  logic source_stage_hit;
  logic command_hit;
  logic refused;
  logic write_ok;

  assign way_stage_hit = (access_addr[11:8] == 4'h1);
  assign source_stage_hit = (access_addr[11:6] == 6'b0010_00);
  assign stage_hit = way_stage_hit | source_stage_hit;
  assign command_hit = (access_addr == ADDR_CMD);

  assign refused = (access_write & (stage_hit | command_hit) & busy)
                 | (access_write & command_hit & (access_wdata[2:0] == OP_REFRESH) & (access_wdata[21:16] > 6'd47));
  assign write_ok = access_valid & access_write & !refused;

  // CPU BUS
  // The bus is registered before it runs the length of the strip, so a
  // staging write lands one cycle after the decode and its read data comes
  // back in the cycle after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_write <= 1'b0;
      cpu_source_select <= 1'b0;
      cpu_way_select <= '0;
    end else begin
      cpu_write <= write_ok & stage_hit;
      cpu_source_select <= source_stage_hit;
      for (int w = 0; w < 4; w++) begin
        cpu_way_select[w] <= way_stage_hit & (access_addr[7:6] == 2'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    cpu_word <= access_addr[5:2];
    cpu_wdata <= access_wdata;
  end

  // COMMAND
  assign command_start = write_ok & command_hit;
  assign command_op = access_wdata[2:0];
  assign command_way = access_wdata[5:4];
  assign command_index = access_wdata[15:8];
  assign command_port = access_wdata[21:16];
  assign command_count = access_wdata[25:24];
  assign command_write_key = access_wdata[28];
  assign command_write_mh = access_wdata[29];
  assign command_write_age = access_wdata[30];

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_enable <= 1'b0;
      flood <= 1'b0;
      walk_limit <= 8'd16;
      age_period <= 32'h0004_0000;
      mrouter <= '0;
    end else if (write_ok) begin
      if (access_addr == ADDR_CTRL) begin
        age_enable <= access_wdata[0];
        flood <= access_wdata[1];
      end
      if (access_addr == ADDR_WALK_LIMIT) begin
        walk_limit <= access_wdata[7:0];
      end
      if (access_addr == ADDR_AGE_PERIOD) begin
        age_period <= access_wdata;
      end
      if (access_addr == ADDR_MROUTER0) begin
        mrouter[31:0] <= access_wdata;
      end
      if (access_addr == ADDR_MROUTER1) begin
        mrouter[47:32] <= access_wdata[15:0];
      end
    end
  end

  // COUNTERS
  // A write clears a counter and wins over an event in the same cycle.
  logic [5:0]       counter_clear;
  logic [5:0]       counter_event;
  logic [5:0][31:0] counter;

  assign counter_event = {count_overrun, count_cut, count_step, count_multi, count_hit, count_result};

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      counter_clear[c] = write_ok & (access_addr == (ADDR_CNT_LOOKUPS + 10'(c)));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (!rst_n || counter_clear[c]) begin
        counter[c] <= '0;
      end else if (counter_event[c]) begin
        counter[c] <= counter[c] + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (access_addr)
      ADDR_ID:           read_data = {ID_CODE, 8'(WALK_CONTEXTS), VERSION};
      ADDR_CTRL:         read_data = {30'd0, flood, age_enable};
      ADDR_WALK_LIMIT:   read_data = {24'd0, walk_limit};
      ADDR_AGE_PERIOD:   read_data = age_period;
      ADDR_MROUTER0:     read_data = mrouter[31:0];
      ADDR_MROUTER1:     read_data = {16'd0, mrouter[47:32]};
      ADDR_STATUS:       read_data = {30'd0, sweep_active, busy};
      ADDR_CNT_LOOKUPS:  read_data = counter[0];
      ADDR_CNT_HITS:     read_data = counter[1];
      ADDR_CNT_MULTI:    read_data = counter[2];
      ADDR_CNT_STEPS:    read_data = counter[3];
      ADDR_CNT_CUTS:     read_data = counter[4];
      ADDR_CNT_OVERRUNS: read_data = counter[5];
      default:           read_data = 32'd0;
    endcase
  end

  // RESPONSE
  // Register reads are held for a cycle, so that they leave together with
  // staging reads from the bus.
  logic        response_valid;
  logic        response_read;
  logic        response_staging;
  logic        response_error;
  logic [31:0] response_data;
  logic [31:0] staging_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_read <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= access_valid;
      response_read <= access_valid & !access_write;
      response_error <= access_valid & refused;
    end
  end

  always_ff @(posedge clk) begin
    response_staging <= stage_hit;
    response_data <= read_data;
  end

  assign staging_data = way_rdata[0] | way_rdata[1] | way_rdata[2] | way_rdata[3] | source_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= response_valid;
      reg_rdata <= !response_read ? 32'd0 : response_staging ? staging_data : response_data;
      reg_error <= response_error;
    end
  end

endmodule
