// Result output register and result buffer.
module mgt_result #(
  parameter  int CREDITS       = 16,
  localparam int DEPTH         = CREDITS,
  localparam int POINTER_BITS  = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,

  // Result at S6
  input  logic        result_valid,
  input  logic [11:0] result_tag,
  input  logic [47:0] result_mask,
  input  logic [3:0]  result_flags,

  // Result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [11:0] res_tag,
  output logic [47:0] res_mask,
  output logic [3:0]  res_flags,

  output logic        result_transfer
);

  // OUTPUT REGISTER
  logic        out_valid;
  logic [63:0] out_word;
  logic [63:0] new_word;
  logic        out_load;

  // RESULT BUFFER
  // The credits bound the results in flight, and one of them sits in the
  // output register whenever the buffer holds any. One entry therefore stays
  // free, so equal pointers always mean empty and no full flag is kept.
  logic [63:0]             buffer [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic        buffer_empty;
  logic        buffer_pop;
  logic        buffer_push;

  assign new_word = {result_tag, result_mask, result_flags};
  assign result_transfer = out_valid & res_ready & rst_n;
  assign out_load = !out_valid | result_transfer;
  assign buffer_empty = (write_pointer == read_pointer);
  assign buffer_pop = out_load & !buffer_empty;
  assign buffer_push = result_valid & !(out_load & buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= '0;
    end else if (buffer_pop) begin
      out_valid <= 1'b1;
      out_word <= buffer[read_pointer];
    end else if (out_load && result_valid) begin
      out_valid <= 1'b1;
      out_word <= new_word;
    end else if (out_load) begin
      out_valid <= 1'b0;
      out_word <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (buffer_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Every new result is written into the free entry at the write pointer,
  // and only the pointer waits for res_ready. This keeps res_ready, which
  // arrives late in the cycle, off the enables of the buffer's flops.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (result_valid && (write_pointer == POINTER_BITS'(i))) begin
        buffer[i] <= new_word;
      end
    end
  end

  // RESULT PORT
  // The fields are gated with the reset as well, so they read 0 in the
  // cycle in which the reset has lowered res_valid but not yet the flops.
  assign res_valid = out_valid & rst_n;
  assign res_tag = out_word[63:52] & {12{rst_n}};
  assign res_mask = out_word[51:4] & {48{rst_n}};
  assign res_flags = out_word[3:0] & {4{rst_n}};

endmodule
