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

  // The CRC is linear, so each index bit is the parity of the message bits
  // whose own CRC sets it. Parity of a masked word maps to a balanced XOR
  // tree, where the shift loop above would be a chain 16 levels deep.
  function automatic logic [126:0] crc8_mask(input logic [2:0] index_bit);
    logic [126:0] mask;
    logic [7:0] single;
    for (int i = 0; i < 127; i++) begin
      single = crc8(127'(1) << i);
      mask[i] = single[index_bit];
    end
    return mask;
  endfunction

  localparam logic [126:0] CRC_MASK_0 = crc8_mask(0);
  localparam logic [126:0] CRC_MASK_1 = crc8_mask(1);
  localparam logic [126:0] CRC_MASK_2 = crc8_mask(2);
  localparam logic [126:0] CRC_MASK_3 = crc8_mask(3);
  localparam logic [126:0] CRC_MASK_4 = crc8_mask(4);
  localparam logic [126:0] CRC_MASK_5 = crc8_mask(5);
  localparam logic [126:0] CRC_MASK_6 = crc8_mask(6);
  localparam logic [126:0] CRC_MASK_7 = crc8_mask(7);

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
  logic [7:0] crc;

  assign crc[0] = ^(key[126:0] & CRC_MASK_0);
  assign crc[1] = ^(key[126:0] & CRC_MASK_1);
  assign crc[2] = ^(key[126:0] & CRC_MASK_2);
  assign crc[3] = ^(key[126:0] & CRC_MASK_3);
  assign crc[4] = ^(key[126:0] & CRC_MASK_4);
  assign crc[5] = ^(key[126:0] & CRC_MASK_5);
  assign crc[6] = ^(key[126:0] & CRC_MASK_6);
  assign crc[7] = ^(key[126:0] & CRC_MASK_7);
  assign index = crc ^ {2'b00, head_vlan[5:0]};

  always_ff @(posedge clk) begin
    key_e1 <= key;
    index_e1 <= maint_issue ? maint_index : index;
  end

endmodule
