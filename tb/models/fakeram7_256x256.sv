// Behavioural model of the 256 x 256 fakeram macro.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:255];

  // WRITE
  // An unknown write enable or address with the macro enabled spoils every word, as in the macro.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx) begin
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ
  // Read data is held only after a read, and is unknown after a write or an idle edge.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
