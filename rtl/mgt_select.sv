// Way-hit select of member, mode and head, and the slot through S2 and S3.
module mgt_select #(
  parameter  int WALK_CONTEXTS = 16,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Slot at E1
  input  logic                    lookup_e1,
  input  logic                    walk_e1,
  input  logic [CONTEXT_BITS-1:0] context_e1,
  input  logic [7:0]              index_e1,
  input  logic [11:0]             tag_e1,
  input  logic [5:0]              port_e1,
  input  logic                    prune_e1,
  input  logic [127:0]            source_e1,

  // Way results at S3
  input  logic [3:0]              way_hit,
  input  logic [3:0][47:0]        way_member,
  input  logic [3:0][47:0]        way_mode,
  input  logic [3:0][7:0]         way_head,
  input  logic [3:0]              way_head_valid,

  // Slot at E3
  output logic                    lookup_e3,
  output logic                    walk_e3,
  output logic [CONTEXT_BITS-1:0] context_e3,
  output logic [11:0]             tag_e3,
  output logic [5:0]              port_e3,
  output logic                    prune_e3,
  output logic [127:0]            source_e3,
  output logic                    group_hit_e3,
  output logic                    multi_hit_e3,
  output logic [47:0]             member_e3,
  output logic [47:0]             mode_e3,
  output logic                    bucket_e3,
  output logic [7:0]              pointer_e3
);

  // S2
  logic                    lookup_e2;
  logic                    walk_e2;
  logic [CONTEXT_BITS-1:0] context_e2;
  logic [7:0]              index_e2;
  logic [11:0]             tag_e2;
  logic [5:0]              port_e2;
  logic                    prune_e2;
  logic [127:0]            source_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e2 <= 1'b0;
      walk_e2 <= 1'b0;
    end else begin
      lookup_e2 <= lookup_e1;
      walk_e2 <= walk_e1;
    end
  end

  always_ff @(posedge clk) begin
    context_e2 <= context_e1;
    index_e2 <= index_e1;
    tag_e2 <= tag_e1;
    port_e2 <= port_e1;
    prune_e2 <= prune_e1;
    source_e2 <= source_e1;
  end

  // WAY-HIT SELECT
  // Each way gates its own fields with its hit, so the select is an OR.
  // Several hits give a garbled word that only a miss result follows.
  logic        any_hit;
  logic        multi_hit;
  logic        single_hit;
  logic [47:0] member;
  logic [47:0] mode;
  logic [7:0]  head;
  logic        head_valid;

  assign any_hit = |way_hit;
  assign multi_hit = (way_hit[0] & way_hit[1])
                   | (way_hit[0] & way_hit[2])
                   | (way_hit[0] & way_hit[3])
                   | (way_hit[1] & way_hit[2])
                   | (way_hit[1] & way_hit[3])
                   | (way_hit[2] & way_hit[3]);
  assign single_hit = any_hit & !multi_hit;

  assign member = way_member[0] | way_member[1] | way_member[2] | way_member[3];
  assign mode = way_mode[0] | way_mode[1] | way_mode[2] | way_mode[3];
  assign head = way_head[0] | way_head[1] | way_head[2] | way_head[3];
  assign head_valid = |way_head_valid;

  // S3 TO E3
  // A maintenance slot carries its bucket index in the pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e3 <= 1'b0;
      walk_e3 <= 1'b0;
      group_hit_e3 <= 1'b0;
      multi_hit_e3 <= 1'b0;
      bucket_e3 <= 1'b0;
    end else begin
      lookup_e3 <= lookup_e2;
      walk_e3 <= walk_e2;
      group_hit_e3 <= single_hit;
      multi_hit_e3 <= multi_hit;
      bucket_e3 <= single_hit & head_valid;
    end
  end

  always_ff @(posedge clk) begin
    context_e3 <= context_e2;
    tag_e3 <= tag_e2;
    port_e3 <= port_e2;
    prune_e3 <= prune_e2;
    source_e3 <= source_e2;
    member_e3 <= member;
    mode_e3 <= mode;
    pointer_e3 <= lookup_e2 ? head : index_e2;
  end

endmodule
