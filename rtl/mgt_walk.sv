// Walk-context file, walk scheduling and the walk decision.
module mgt_walk #(
  parameter  int WALK_CONTEXTS = 16,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Reservation at request transfer
  input  logic                    reserve_take,
  output logic [CONTEXT_BITS-1:0] reserve_context,
  output logic                    reserve_ready,

  // Walk slot request at S1
  output logic                    walk_request,
  output logic [CONTEXT_BITS-1:0] walk_context,
  input  logic                    walk_issue,

  // Issue read port at S4
  input  logic                    lookup_e3,
  input  logic                    walk_e3,
  input  logic [CONTEXT_BITS-1:0] context_e3,
  output logic [7:0]              walk_pointer,
  output logic [127:0]            walk_source,

  // Merge read port at S5
  input  logic [7:0]              walk_limit,
  output logic                    walk_e4,
  output logic [11:0]             walk_tag,
  output logic [5:0]              walk_port,
  output logic                    walk_prune,
  output logic [47:0]             walk_member,
  output logic [47:0]             walk_mode,

  // Decision and write port at S6
  input  logic                    bucket_e5,
  input  logic                    found_e5,
  input  logic                    next_valid_e5,
  input  logic [7:0]              next_e5,
  input  logic [127:0]            source_e5,
  input  logic [11:0]             tag_e5,
  input  logic [5:0]              port_e5,
  input  logic                    prune_e5,
  input  logic [47:0]             member_e5,
  input  logic [47:0]             mode_e5,
  output logic                    walk_e5,
  output logic                    result_valid,
  output logic                    result_cut,

  // Drain
  input  logic                    drain_start,
  output logic                    drain_busy
);

  function automatic logic [WALK_CONTEXTS-1:0] decode(input logic [CONTEXT_BITS-1:0] value);
    logic [WALK_CONTEXTS-1:0] select;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      select[i] = (value == CONTEXT_BITS'(i));
    end
    return select;
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] lowest(input logic [WALK_CONTEXTS-1:0] vector);
    logic [CONTEXT_BITS-1:0] index;
    logic seen;
    index = '0;
    seen = 1'b0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      if (vector[i] && !seen) begin
        index = index | CONTEXT_BITS'(i);
      end
      seen = seen | vector[i];
    end
    return index;
  endfunction

  // CONTEXT STATE
  logic [WALK_CONTEXTS-1:0] in_use;            // reserved or walking
  logic [WALK_CONTEXTS-1:0] waiting;           // needs a walk slot
  logic [WALK_CONTEXTS-1:0] drain_mark;

  logic [WALK_CONTEXTS-1:0] reserve_select;
  logic [WALK_CONTEXTS-1:0] issue_select;
  logic [WALK_CONTEXTS-1:0] release_select;
  logic [WALK_CONTEXTS-1:0] write_select;
  logic [WALK_CONTEXTS-1:0] free_now;
  logic [WALK_CONTEXTS-1:0] free_other;

  // ENTRY STORAGE
  logic [127:0] entry_source  [WALK_CONTEXTS];
  logic [11:0]  entry_tag     [WALK_CONTEXTS];
  logic [5:0]   entry_port    [WALK_CONTEXTS];
  logic         entry_prune   [WALK_CONTEXTS];
  logic [47:0]  entry_member  [WALK_CONTEXTS];
  logic [47:0]  entry_mode    [WALK_CONTEXTS];
  logic [7:0]   entry_pointer [WALK_CONTEXTS];
  logic [7:0]   entry_count   [WALK_CONTEXTS];

  // PIPELINE
  logic                    lookup_e4;
  logic [CONTEXT_BITS-1:0] context_e4;
  logic [7:0]              count_e4;
  logic                    lookup_e5;
  logic [CONTEXT_BITS-1:0] context_e5;
  logic [7:0]              count_e5;
  logic                    at_limit_e5;

  logic [7:0]              issue_count;
  logic [7:0]              limit;
  logic                    at_limit;
  logic                    slot_active;
  logic                    continue_walk;

  // RESERVATION
  // The pick for the next transfer is registered. Only the final choice
  // depends on this cycle's transfer, which keeps req_valid off the
  // priority encoder.
  assign reserve_select = reserve_take ? decode(reserve_context) : '0;
  assign free_now = ~in_use | release_select;
  assign free_other = free_now & ~decode(reserve_context);
  assign reserve_ready = reserve_take ? |free_other : |free_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_context <= '0;
    end else if (reserve_take) begin
      reserve_context <= lowest(free_other);
    end else begin
      reserve_context <= lowest(free_now);
    end
  end

  // SCHEDULER
  assign walk_request = |waiting;
  assign walk_context = lowest(waiting);
  assign issue_select = walk_issue ? decode(walk_context) : '0;

  // STATE UPDATE
  assign release_select = result_valid ? decode(context_e5) : '0;
  assign write_select = continue_walk ? decode(context_e5) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      waiting <= '0;
      drain_mark <= '0;
    end else begin
      in_use <= (in_use | reserve_select) & ~release_select;
      waiting <= (waiting & ~issue_select) | write_select;
      drain_mark <= (drain_mark | (in_use & {WALK_CONTEXTS{drain_start}})) & ~release_select;
    end
  end

  assign drain_busy = |drain_mark;

  // ISSUE READ PORT
  always_comb begin
    logic [WALK_CONTEXTS-1:0] select;
    select = decode(context_e3);
    walk_pointer = '0;
    walk_source = '0;
    issue_count = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      walk_pointer = walk_pointer | (entry_pointer[i] & {8{select[i]}});
      walk_source = walk_source | (entry_source[i] & {128{select[i]}});
      issue_count = issue_count | (entry_count[i] & {8{select[i]}});
    end
  end

  // S4 TO E4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e4 <= 1'b0;
      walk_e4 <= 1'b0;
    end else begin
      lookup_e4 <= lookup_e3;
      walk_e4 <= walk_e3;
    end
  end

  // A lookup reads its first bucket, so it counts 1.
  always_ff @(posedge clk) begin
    context_e4 <= context_e3;
    count_e4 <= walk_e3 ? issue_count : 8'd1;
  end

  // MERGE READ PORT
  always_comb begin
    logic [WALK_CONTEXTS-1:0] select;
    select = decode(context_e4);
    walk_tag = '0;
    walk_port = '0;
    walk_prune = 1'b0;
    walk_member = '0;
    walk_mode = '0;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      walk_tag = walk_tag | (entry_tag[i] & {12{select[i]}});
      walk_port = walk_port | (entry_port[i] & {6{select[i]}});
      walk_prune = walk_prune | (entry_prune[i] & select[i]);
      walk_member = walk_member | (entry_member[i] & {48{select[i]}});
      walk_mode = walk_mode | (entry_mode[i] & {48{select[i]}});
    end
  end

  // LIMIT CHECK
  // A limit of 0 acts as 1.
  assign limit = (walk_limit == 8'd0) ? 8'd1 : walk_limit;
  assign at_limit = (count_e4 >= limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e5 <= 1'b0;
      walk_e5 <= 1'b0;
    end else begin
      lookup_e5 <= lookup_e4;
      walk_e5 <= walk_e4;
    end
  end

  always_ff @(posedge clk) begin
    context_e5 <= context_e4;
    count_e5 <= count_e4;
    at_limit_e5 <= at_limit;
  end

  // WALK DECISION
  assign slot_active = lookup_e5 | walk_e5;
  assign continue_walk = slot_active & bucket_e5 & !found_e5 & next_valid_e5 & !at_limit_e5;
  assign result_valid = slot_active & !continue_walk;
  assign result_cut = bucket_e5 & !found_e5 & next_valid_e5 & at_limit_e5;

  // WRITE PORT
  // Every entry's gate opens during reset and the shared write data is
  // forced to zero, so one reset cycle clears the whole file.
  logic [127:0]             write_source;
  logic [11:0]              write_tag;
  logic [5:0]               write_port;
  logic                     write_prune;
  logic [47:0]              write_member;
  logic [47:0]              write_mode;
  logic [7:0]               write_pointer;
  logic [7:0]               write_count;
  logic [WALK_CONTEXTS-1:0] entry_enable;

  assign write_source = source_e5 & {128{rst_n}};
  assign write_tag = tag_e5 & {12{rst_n}};
  assign write_port = port_e5 & {6{rst_n}};
  assign write_prune = prune_e5 & rst_n;
  assign write_member = member_e5 & {48{rst_n}};
  assign write_mode = mode_e5 & {48{rst_n}};
  assign write_pointer = next_e5 & {8{rst_n}};
  assign write_count = (count_e5 + 8'd1) & {8{rst_n}};
  assign entry_enable = write_select | {WALK_CONTEXTS{!rst_n}};

  for (genvar i = 0; i < WALK_CONTEXTS; i++) begin : g_entry
    logic         gated_clk;
    logic [127:0] source;
    logic [11:0]  tag;
    logic [5:0]   port;
    logic         prune;
    logic [47:0]  member;
    logic [47:0]  mode;
    logic [7:0]   pointer;
    logic [7:0]   count;

    mgt_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      source <= write_source;
      tag <= write_tag;
      port <= write_port;
      prune <= write_prune;
      member <= write_member;
      mode <= write_mode;
      pointer <= write_pointer;
      count <= write_count;
    end

    assign entry_source[i] = source;
    assign entry_tag[i] = tag;
    assign entry_port[i] = port;
    assign entry_prune[i] = prune;
    assign entry_member[i] = member;
    assign entry_mode[i] = mode;
    assign entry_pointer[i] = pointer;
    assign entry_count[i] = count;
  end

endmodule
