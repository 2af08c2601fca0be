// Key build and CRC-8 index for the slot at S1.
module mgt_hash (
  input  logic         clk,

  input  logic [11:0]  head_vlan,
  input  logic         head_ipv6,
  input  logic [127:0] head_group,

  input  logic         maint_issue,
  input  logic [7:0]   maint_index,

  output logic [127:0] key_e1,
  output logic [7:0]   index_e1
);

  // CRC-8, polynomial x^8 + x^2 + x + 1, shifted in from the top bit
  function automatic logic [7:0] crc8(input logic [126:0] message);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'h00;
    for (int i = 126; i >= 0; i--) begin
      feedback = remainder[7] ^ message[i];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return remainder;
  endfunction

  logic [127:0] key;
  logic         prefix_ok;
  logic [7:0]   index;

  // KEY BUILD
  // Bit 127 is cleared for an IPv6 group without the ff prefix. The ways
  // then report no hit, whatever the table holds.
  assign prefix_ok = !head_ipv6 | (head_group[127:120] == 8'hff);
  assign key[127] = prefix_ok;
  assign key[126] = head_ipv6;
  assign key[125:120] = head_vlan[11:6];
  assign key[119:32] = head_group[119:32] & {88{head_ipv6}};
  assign key[31:0] = head_group[31:0];

  // INDEX
  assign index = crc8(key[126:0]) ^ {2'b00, head_vlan[5:0]};

  always_ff @(posedge clk) begin
    key_e1 <= key;
    index_e1 <= maint_issue ? maint_index : index;
  end

endmodule
