// Source buckets with their compare, listed-mask select and staging.
module mgt_source (
  input  logic         clk,
  input  logic         rst_n,

  // Slot at E3
  input  logic         bucket_e3,
  input  logic         walk_e3,
  input  logic [7:0]   pointer_e3,
  input  logic [127:0] source_e3,
  input  logic [7:0]   walk_pointer,
  input  logic [127:0] walk_source,
  input  logic         source_ce_e3,
  input  logic         source_we_e3,
  input  logic         source_capture_e3,

  // Bucket result at E5
  output logic         bucket_e5,
  output logic         found_e5,
  output logic [47:0]  listed_e5,
  output logic [7:0]   next_e5,
  output logic         next_valid_e5,
  output logic [127:0] source_e5,

  // CPU bus
  input  logic         cpu_select,
  input  logic         cpu_write,
  input  logic [3:0]   cpu_word,
  input  logic [31:0]  cpu_wdata,
  output logic [31:0]  cpu_rdata
);

  // MACROS
  logic [255:0] addr_rdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] list_rdata;              // bits 127:107 unused
  // verilator lint_on UNUSEDSIGNAL
  logic [255:0] addr_stage;
  logic [106:0] list_stage;
  logic         read_e3;
  logic [7:0]   address_e3;

  assign read_e3 = bucket_e3 | walk_e3;
  assign address_e3 = walk_e3 ? walk_pointer : pointer_e3;

  mgt_sram_256x256 u_addr (
    .clk   (clk),
    .ce    (read_e3 | source_ce_e3),
    .we    (source_we_e3),
    .addr  (address_e3),
    .wdata (addr_stage),
    .rdata (addr_rdata)
  );

  mgt_sram_256x128 u_list (
    .clk   (clk),
    .ce    (read_e3 | source_ce_e3),
    .we    (source_we_e3),
    .addr  (address_e3),
    .wdata ({21'd0, list_stage}),
    .rdata (list_rdata)
  );

  // E4 REGISTERS
  logic         bucket_e4;
  logic         capture_e4;
  logic [127:0] source_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_e4 <= 1'b0;
      capture_e4 <= 1'b0;
    end else begin
      bucket_e4 <= read_e3;
      capture_e4 <= source_capture_e3;
    end
  end

  always_ff @(posedge clk) begin
    source_e4 <= walk_e3 ? walk_source : source_e3;
  end

  // SOURCE COMPARE
  logic match0;
  logic match1;
  logic found;

  assign match0 = bucket_e4 & list_rdata[96] & (addr_rdata[127:0] == source_e4);
  assign match1 = bucket_e4 & list_rdata[97] & (addr_rdata[255:128] == source_e4);
  assign found = match0 | match1;

  // LISTED SELECT
  // Slot 0 wins when both slots hold the source.
  logic [47:0] listed;

  assign listed = match0 ? list_rdata[47:0] : (match1 ? list_rdata[95:48] : 48'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_e5 <= 1'b0;
      found_e5 <= 1'b0;
      next_valid_e5 <= 1'b0;
    end else begin
      bucket_e5 <= bucket_e4;
      found_e5 <= found;
      next_valid_e5 <= bucket_e4 & list_rdata[106];
    end
  end

  always_ff @(posedge clk) begin
    listed_e5 <= listed;
    next_e5 <= list_rdata[105:98];
    source_e5 <= source_e4;
  end

  // STAGING REGISTERS
  // The engine fills them on a bucket read. The CPU cannot write them at
  // the same time because its writes are refused while a command runs.
  logic [15:0] word_write;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_write[k] = cpu_select & cpu_write & (cpu_word == 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_stage <= '0;
      list_stage <= '0;
    end else if (capture_e4) begin
      addr_stage <= addr_rdata;
      list_stage <= list_rdata[106:0];
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (word_write[k]) begin
          addr_stage[32*k+:32] <= cpu_wdata;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (word_write[8+k]) begin
          list_stage[32*k+:32] <= cpu_wdata;
        end
      end
      if (word_write[11]) begin
        list_stage[106:96] <= cpu_wdata[10:0];
      end
    end
  end

  // READ RETURN
  logic [31:0] word_data;

  always_comb begin
    case (cpu_word)
      4'd0:    word_data = addr_stage[31:0];
      4'd1:    word_data = addr_stage[63:32];
      4'd2:    word_data = addr_stage[95:64];
      4'd3:    word_data = addr_stage[127:96];
      4'd4:    word_data = addr_stage[159:128];
      4'd5:    word_data = addr_stage[191:160];
      4'd6:    word_data = addr_stage[223:192];
      4'd7:    word_data = addr_stage[255:224];
      4'd8:    word_data = list_stage[31:0];
      4'd9:    word_data = list_stage[63:32];
      4'd10:   word_data = list_stage[95:64];
      4'd11:   word_data = {21'd0, list_stage[106:96]};
      default: word_data = '0;
    endcase
  end

  assign cpu_rdata = word_data & {32{cpu_select}};

endmodule
