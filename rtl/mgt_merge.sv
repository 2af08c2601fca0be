// Result fields through S4 and S5, and the mask merge at S6.
module mgt_merge (
  input  logic         clk,
  input  logic         rst_n,

  // Lookup fields at E3
  input  logic [11:0]  tag_e3,
  input  logic [5:0]   port_e3,
  input  logic         prune_e3,
  input  logic [47:0]  member_e3,
  input  logic [47:0]  mode_e3,
  input  logic         group_hit_e3,
  input  logic         multi_hit_e3,

  // Walk fields from the merge read port at S5
  input  logic         walk_e4,
  input  logic [11:0]  walk_tag,
  input  logic [5:0]   walk_port,
  input  logic         walk_prune,
  input  logic [47:0]  walk_member,
  input  logic [47:0]  walk_mode,

  // Fields at E5, also the context write data
  output logic [11:0]  tag_e5,
  output logic [5:0]   port_e5,
  output logic         prune_e5,
  output logic [47:0]  member_e5,
  output logic [47:0]  mode_e5,

  // S6
  input  logic         result_valid,
  input  logic         result_cut,
  input  logic         walk_e5,
  input  logic         found_e5,
  input  logic [47:0]  listed_e5,
  input  logic         flood,
  input  logic [47:0]  mrouter,

  // Result at S6
  output logic [11:0]  result_tag,
  output logic [47:0]  result_mask,
  output logic [3:0]   result_flags,

  // Counter events at E6
  output logic         count_result,
  output logic         count_hit,
  output logic         count_multi,
  output logic         count_step,
  output logic         count_cut
);

  // S4
  logic [11:0] tag_e4;
  logic [5:0]  port_e4;
  logic        prune_e4;
  logic [47:0] member_e4;
  logic [47:0] mode_e4;
  logic        group_hit_e4;
  logic        multi_hit_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_hit_e4 <= 1'b0;
      multi_hit_e4 <= 1'b0;
    end else begin
      group_hit_e4 <= group_hit_e3;
      multi_hit_e4 <= multi_hit_e3;
    end
  end

  always_ff @(posedge clk) begin
    tag_e4 <= tag_e3;
    port_e4 <= port_e3;
    prune_e4 <= prune_e3;
    member_e4 <= member_e3;
    mode_e4 <= mode_e3;
  end

  // S5
  // A walk only follows a single hit, so its result carries GROUP_HIT.
  logic group_hit_e5;
  logic multi_hit_e5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_hit_e5 <= 1'b0;
      multi_hit_e5 <= 1'b0;
    end else begin
      group_hit_e5 <= walk_e4 | group_hit_e4;
      multi_hit_e5 <= !walk_e4 & multi_hit_e4;
    end
  end

  always_ff @(posedge clk) begin
    tag_e5 <= walk_e4 ? walk_tag : tag_e4;
    port_e5 <= walk_e4 ? walk_port : port_e4;
    prune_e5 <= walk_e4 ? walk_prune : prune_e4;
    member_e5 <= walk_e4 ? walk_member : member_e4;
    mode_e5 <= walk_e4 ? walk_mode : mode_e4;
  end

  // MASK MERGE
  logic [47:0] hit_mask;
  logic [47:0] miss_mask;
  logic [47:0] prune_mask;

  assign hit_mask = (member_e5 & (mode_e5 ^ listed_e5)) | mrouter;
  assign miss_mask = flood ? {48{1'b1}} : mrouter;

  // A port of 48 to 63 decodes to no bit and clears nothing.
  always_comb begin
    for (int p = 0; p < 48; p++) begin
      prune_mask[p] = prune_e5 & (port_e5 == 6'(p));
    end
  end

  assign result_tag = tag_e5;
  assign result_mask = (group_hit_e5 ? hit_mask : miss_mask) & ~prune_mask;
  assign result_flags = {multi_hit_e5, result_cut, found_e5, group_hit_e5};

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_result <= 1'b0;
      count_hit <= 1'b0;
      count_multi <= 1'b0;
      count_step <= 1'b0;
      count_cut <= 1'b0;
    end else begin
      count_result <= result_valid;
      count_hit <= result_valid & group_hit_e5;
      count_multi <= result_valid & multi_hit_e5;
      count_step <= walk_e5;
      count_cut <= result_valid & result_cut;
    end
  end

endmodule
