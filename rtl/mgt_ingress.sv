// Request input registers, result credits and slot admission.
module mgt_ingress #(
  parameter  int WALK_CONTEXTS = 16,
  parameter  int CREDITS       = 16,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Request port
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [11:0]             req_tag,
  input  logic [5:0]              req_port,
  input  logic                    req_prune,
  input  logic [11:0]             req_vlan,
  input  logic                    req_ipv6,
  input  logic [127:0]            req_group,
  input  logic [127:0]            req_source,

  // Engine state
  input  logic                    open,
  input  logic                    maint_issue,
  input  logic                    result_transfer,

  // Walk contexts
  output logic                    reserve_take,
  input  logic [CONTEXT_BITS-1:0] reserve_context,
  input  logic                    reserve_ready,
  input  logic                    walk_request,
  input  logic [CONTEXT_BITS-1:0] walk_context,
  output logic                    walk_issue,

  // Head request to the hash
  output logic [11:0]             head_vlan,
  output logic                    head_ipv6,
  output logic [127:0]            head_group,

  // Slot at E1
  output logic                    lookup_e1,
  output logic                    walk_e1,
  output logic [CONTEXT_BITS-1:0] context_e1,
  output logic [11:0]             tag_e1,
  output logic [5:0]              port_e1,
  output logic                    prune_e1,
  output logic [127:0]            source_e1
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // INPUT AND SKID REGISTERS
  logic                    ready;
  logic                    transfer;
  logic                    head_valid;
  logic [11:0]             head_tag;
  logic [5:0]              head_port;
  logic                    head_prune;
  logic [127:0]            head_source;
  logic [CONTEXT_BITS-1:0] head_context;
  logic                    skid_valid;
  logic [11:0]             skid_tag;
  logic [5:0]              skid_port;
  logic                    skid_prune;
  logic [11:0]             skid_vlan;
  logic                    skid_ipv6;
  logic [127:0]            skid_group;
  logic [127:0]            skid_source;
  logic [CONTEXT_BITS-1:0] skid_context;

  logic                    lookup_issue;
  logic                    head_load;
  logic                    skid_load;
  logic                    head_valid_next;
  logic                    skid_valid_next;

  // CREDITS
  logic [CREDIT_BITS-1:0]  credits_used;
  logic [CREDIT_BITS-1:0]  credits_next;

  assign transfer = req_valid & ready & rst_n;
  assign req_ready = ready & rst_n;
  assign reserve_take = transfer;

  // ADMISSION
  // Maintenance slots are never refused, walk slots come next and a
  // lookup takes the slot only when both are idle.
  assign walk_issue = walk_request & !maint_issue;
  assign lookup_issue = head_valid & !maint_issue & !walk_request;

  // The head register is loaded from the skid when one waits, otherwise
  // straight from the pins.
  assign head_load = skid_valid ? lookup_issue : (transfer & (!head_valid | lookup_issue));
  assign skid_load = transfer & head_valid & !lookup_issue;
  assign head_valid_next = skid_valid | transfer | (head_valid & !lookup_issue);
  assign skid_valid_next = skid_valid ? !lookup_issue : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag <= skid_valid ? skid_tag : req_tag;
      head_port <= skid_valid ? skid_port : req_port;
      head_prune <= skid_valid ? skid_prune : req_prune;
      head_vlan <= skid_valid ? skid_vlan : req_vlan;
      head_ipv6 <= skid_valid ? skid_ipv6 : req_ipv6;
      head_group <= skid_valid ? skid_group : req_group;
      head_source <= skid_valid ? skid_source : req_source;
      head_context <= skid_valid ? skid_context : reserve_context;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_tag <= req_tag;
      skid_port <= req_port;
      skid_prune <= req_prune;
      skid_vlan <= req_vlan;
      skid_ipv6 <= req_ipv6;
      skid_group <= req_group;
      skid_source <= req_source;
      skid_context <= reserve_context;
    end
  end

  // READY
  // A credit is taken at the transfer and returned when the result
  // leaves, so requests waiting here count as in flight.
  assign credits_next = credits_used + CREDIT_BITS'(transfer) - CREDIT_BITS'(result_transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      ready <= 1'b0;
    end else begin
      credits_used <= credits_next;
      ready <= open & !skid_valid_next & (credits_next != CREDIT_BITS'(CREDITS)) & reserve_ready;
    end
  end

  // SLOT AT E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e1 <= 1'b0;
      walk_e1 <= 1'b0;
    end else begin
      lookup_e1 <= lookup_issue;
      walk_e1 <= walk_issue;
    end
  end

  // IPv4 sources are zero-extended here, as software stores them.
  always_ff @(posedge clk) begin
    context_e1 <= walk_issue ? walk_context : head_context;
    tag_e1 <= head_tag;
    port_e1 <= head_port;
    prune_e1 <= head_prune;
    source_e1 <= head_ipv6 ? head_source : {96'd0, head_source[31:0]};
  end

endmodule
