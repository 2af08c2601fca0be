// One way of the group table with its compare, staging and aging slice.
module mgt_way (
  input  logic         clk,
  input  logic         rst_n,

  // Slot at E1
  input  logic         lookup_e1,
  input  logic [7:0]   index_e1,
  input  logic [127:0] key_e1,
  input  logic         key_ce_e1,
  input  logic         key_we_e1,
  input  logic         mh_ce_e1,
  input  logic         mh_we_e1,
  input  logic         age_ce_e1,
  input  logic         age_we_e1,
  input  logic         age_from_slice_e1,
  input  logic         stage_capture_e1,
  input  logic         slice_capture_e1,
  input  logic         slice_refresh_e1,

  // Refresh operands, held by the engine for the whole command
  input  logic [5:0]   refresh_port,
  input  logic [1:0]   refresh_count,

  // Way result at S3
  output logic         hit,
  output logic [47:0]  member,
  output logic [47:0]  mode,
  output logic [7:0]   head,
  output logic         head_valid,

  // CPU bus
  input  logic         cpu_select,
  input  logic         cpu_write,
  input  logic [3:0]   cpu_word,
  input  logic [31:0]  cpu_wdata,
  output logic [31:0]  cpu_rdata
);

  // MACROS
  logic [127:0] key_rdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  mh_rdata;                // bits 63:57 unused
  logic [127:0] age_rdata;               // bits 127:96 unused
  // verilator lint_on UNUSEDSIGNAL
  logic [127:0] key_stage;
  logic [56:0]  mh_stage;
  logic [95:0]  age_stage;
  logic [95:0]  slice;

  mgt_sram_256x128 u_key (
    .clk   (clk),
    .ce    (lookup_e1 | key_ce_e1),
    .we    (key_we_e1),
    .addr  (index_e1),
    .wdata (key_stage),
    .rdata (key_rdata)
  );

  mgt_sram_256x64 u_mh (
    .clk   (clk),
    .ce    (lookup_e1 | mh_ce_e1),
    .we    (mh_we_e1),
    .addr  (index_e1),
    .wdata ({7'd0, mh_stage}),
    .rdata (mh_rdata)
  );

  mgt_sram_256x128 u_age (
    .clk   (clk),
    .ce    (lookup_e1 | age_ce_e1),
    .we    (age_we_e1),
    .addr  (index_e1),
    .wdata ({32'd0, age_from_slice_e1 ? slice : age_stage}),
    .rdata (age_rdata)
  );

  // E2 REGISTERS
  logic         lookup_e2;
  logic         stage_capture_e2;
  logic         slice_capture_e2;
  logic         slice_refresh_e2;
  logic [127:0] key_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e2 <= 1'b0;
      stage_capture_e2 <= 1'b0;
      slice_capture_e2 <= 1'b0;
    end else begin
      lookup_e2 <= lookup_e1;
      stage_capture_e2 <= stage_capture_e1;
      slice_capture_e2 <= slice_capture_e1;
    end
  end

  always_ff @(posedge clk) begin
    slice_refresh_e2 <= slice_refresh_e1;
    key_e2 <= key_e1;
  end

  // KEY COMPARE
  // Bit 127 of the lookup key is 0 for a group that cannot be stored, and
  // the equality alone would then match an empty entry.
  logic key_equal;

  assign key_equal = (key_rdata == key_e2);
  assign hit = lookup_e2 & key_e2[127] & key_equal;

  // MEMBER REDUCE AND HIT GATING
  always_comb begin
    for (int p = 0; p < 48; p++) begin
      member[p] = hit & (age_rdata[2*p] | age_rdata[2*p+1]);
    end
  end

  assign mode = mh_rdata[47:0] & {48{hit}};
  assign head = mh_rdata[55:48] & {8{hit}};
  assign head_valid = mh_rdata[56] & hit;

  // AGING SLICE
  // The sweep decrements every nonzero count, a refresh replaces one port.
  logic [95:0] slice_next;

  always_comb begin
    for (int p = 0; p < 48; p++) begin
      if (slice_refresh_e2 && (refresh_port == 6'(p))) begin
        slice_next[2*p+:2] = refresh_count;
      end else if (slice_refresh_e2) begin
        slice_next[2*p+:2] = age_rdata[2*p+:2];
      end else begin
        slice_next[2*p+1] = age_rdata[2*p+1] & age_rdata[2*p];
        slice_next[2*p] = age_rdata[2*p+1] & !age_rdata[2*p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_capture_e2) begin
      slice <= slice_next;
    end
  end

  // STAGING REGISTERS
  // The engine fills them on an entry read. The CPU cannot write them at
  // the same time because its writes are refused while a command runs.
  logic [15:0] word_write;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_write[k] = cpu_select & cpu_write & (cpu_word == 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_stage <= '0;
      mh_stage <= '0;
      age_stage <= '0;
    end else if (stage_capture_e2) begin
      key_stage <= key_rdata;
      mh_stage <= mh_rdata[56:0];
      age_stage <= age_rdata[95:0];
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (word_write[k]) begin
          key_stage[32*k+:32] <= cpu_wdata;
        end
      end
      if (word_write[4]) begin
        mh_stage[31:0] <= cpu_wdata;
      end
      if (word_write[5]) begin
        mh_stage[56:32] <= cpu_wdata[24:0];
      end
      for (int k = 0; k < 3; k++) begin
        if (word_write[8+k]) begin
          age_stage[32*k+:32] <= cpu_wdata;
        end
      end
    end
  end

  // READ RETURN
  logic [31:0] word_data;

  always_comb begin
    case (cpu_word)
      4'd0:    word_data = key_stage[31:0];
      4'd1:    word_data = key_stage[63:32];
      4'd2:    word_data = key_stage[95:64];
      4'd3:    word_data = key_stage[127:96];
      4'd4:    word_data = mh_stage[31:0];
      4'd5:    word_data = {7'd0, mh_stage[56:32]};
      4'd8:    word_data = age_stage[31:0];
      4'd9:    word_data = age_stage[63:32];
      4'd10:   word_data = age_stage[95:64];
      default: word_data = '0;
    endcase
  end

  assign cpu_rdata = word_data & {32{cpu_select}};

endmodule
