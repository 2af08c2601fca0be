// Multicast group table for IGMP and MLD snooping.
module mgt #(
  parameter int WALK_CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [11:0]  req_tag,
  input  logic [5:0]   req_port,
  input  logic         req_prune,
  input  logic [11:0]  req_vlan,
  input  logic         req_ipv6,
  input  logic [127:0] req_group,
  input  logic [127:0] req_source,

  // Result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [11:0]  res_tag,
  output logic [47:0]  res_mask,
  output logic [3:0]   res_flags,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,          // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  localparam int CONTEXT_BITS = $clog2(WALK_CONTEXTS);
  localparam int CREDITS = 16;                 // result buffer entries

  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  mgt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // NETS
  logic                    open;
  logic                    busy;
  logic                    sweep_active;
  logic                    maint_issue;
  logic [7:0]              maint_index;
  logic                    result_transfer;

  logic                    reserve_take;
  logic [CONTEXT_BITS-1:0] reserve_context;
  logic                    reserve_ready;
  logic                    walk_request;
  logic [CONTEXT_BITS-1:0] walk_context;
  logic                    walk_issue;

  logic [11:0]             head_vlan;
  logic                    head_ipv6;
  logic [127:0]            head_group;

  logic                    lookup_e1;
  logic                    walk_e1;
  logic [CONTEXT_BITS-1:0] context_e1;
  logic [11:0]             tag_e1;
  logic [5:0]              port_e1;
  logic                    prune_e1;
  logic [127:0]            source_e1;
  logic [127:0]            key_e1;
  logic [7:0]              index_e1;

  logic [3:0]              key_ce_e1;
  logic [3:0]              key_we_e1;
  logic [3:0]              mh_ce_e1;
  logic [3:0]              mh_we_e1;
  logic [3:0]              age_ce_e1;
  logic [3:0]              age_we_e1;
  logic                    age_from_slice_e1;
  logic [3:0]              stage_capture_e1;
  logic [3:0]              slice_capture_e1;
  logic                    slice_refresh_e1;
  logic [5:0]              refresh_port;
  logic [1:0]              refresh_count;
  logic                    source_ce_e3;
  logic                    source_we_e3;
  logic                    source_capture_e3;

  logic [3:0]              way_hit;
  logic [3:0][47:0]        way_member;
  logic [3:0][47:0]        way_mode;
  logic [3:0][7:0]         way_head;
  logic [3:0]              way_head_valid;

  logic                    lookup_e3;
  logic                    walk_e3;
  logic [CONTEXT_BITS-1:0] context_e3;
  logic [11:0]             tag_e3;
  logic [5:0]              port_e3;
  logic                    prune_e3;
  logic [127:0]            source_e3;
  logic                    group_hit_e3;
  logic                    multi_hit_e3;
  logic [47:0]             member_e3;
  logic [47:0]             mode_e3;
  logic                    bucket_e3;
  logic [7:0]              pointer_e3;

  logic [7:0]              walk_pointer;
  logic [127:0]            walk_source;
  logic                    walk_e4;
  logic [11:0]             walk_tag;
  logic [5:0]              walk_port;
  logic                    walk_prune;
  logic [47:0]             walk_member;
  logic [47:0]             walk_mode;

  logic                    bucket_e5;
  logic                    found_e5;
  logic [47:0]             listed_e5;
  logic [7:0]              next_e5;
  logic                    next_valid_e5;
  logic [127:0]            source_e5;
  logic [11:0]             tag_e5;
  logic [5:0]              port_e5;
  logic                    prune_e5;
  logic [47:0]             member_e5;
  logic [47:0]             mode_e5;
  logic                    walk_e5;
  logic                    result_valid;
  logic                    result_cut;
  logic [11:0]             result_tag;
  logic [47:0]             result_mask;
  logic [3:0]              result_flags;

  logic                    drain_start;
  logic                    drain_busy;

  logic                    age_enable;
  logic                    flood;
  logic [7:0]              walk_limit;
  logic [31:0]             age_period;
  logic [47:0]             mrouter;

  logic                    command_start;
  logic [2:0]              command_op;
  logic [1:0]              command_way;
  logic [7:0]              command_index;
  logic [5:0]              command_port;
  logic [1:0]              command_count;
  logic                    command_write_key;
  logic                    command_write_mh;
  logic                    command_write_age;

  logic                    count_result;
  logic                    count_hit;
  logic                    count_multi;
  logic                    count_step;
  logic                    count_cut;
  logic                    count_overrun;

  logic                    cpu_write;
  logic [3:0]              cpu_word;
  logic [31:0]             cpu_wdata;
  logic [3:0]              cpu_way_select;
  logic                    cpu_source_select;
  logic [3:0][31:0]        way_rdata;
  logic [31:0]             source_rdata;

  logic                    reg_valid;
  logic                    reg_write;
  logic [11:2]             reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_done;
  logic [31:0]             reg_rdata;
  logic                    reg_error;
  logic                    core_ready;

  // S0 AND S1
  mgt_ingress #(
    .WALK_CONTEXTS (WALK_CONTEXTS),
    .CREDITS       (CREDITS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_port        (req_port),
    .req_prune       (req_prune),
    .req_vlan        (req_vlan),
    .req_ipv6        (req_ipv6),
    .req_group       (req_group),
    .req_source      (req_source),
    .open            (open),
    .maint_issue     (maint_issue),
    .result_transfer (result_transfer),
    .reserve_take    (reserve_take),
    .reserve_context (reserve_context),
    .reserve_ready   (reserve_ready),
    .walk_request    (walk_request),
    .walk_context    (walk_context),
    .walk_issue      (walk_issue),
    .head_vlan       (head_vlan),
    .head_ipv6       (head_ipv6),
    .head_group      (head_group),
    .lookup_e1       (lookup_e1),
    .walk_e1         (walk_e1),
    .context_e1      (context_e1),
    .tag_e1          (tag_e1),
    .port_e1         (port_e1),
    .prune_e1        (prune_e1),
    .source_e1       (source_e1)
  );

  mgt_hash u_hash (
    .clk         (clk),
    .head_vlan   (head_vlan),
    .head_ipv6   (head_ipv6),
    .head_group  (head_group),
    .maint_issue (maint_issue),
    .maint_index (maint_index),
    .key_e1      (key_e1),
    .index_e1    (index_e1)
  );

  // GROUP TABLE
  mgt_way u_way0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_e1         (lookup_e1),
    .index_e1          (index_e1),
    .key_e1            (key_e1),
    .key_ce_e1         (key_ce_e1[0]),
    .key_we_e1         (key_we_e1[0]),
    .mh_ce_e1          (mh_ce_e1[0]),
    .mh_we_e1          (mh_we_e1[0]),
    .age_ce_e1         (age_ce_e1[0]),
    .age_we_e1         (age_we_e1[0]),
    .age_from_slice_e1 (age_from_slice_e1),
    .stage_capture_e1  (stage_capture_e1[0]),
    .slice_capture_e1  (slice_capture_e1[0]),
    .slice_refresh_e1  (slice_refresh_e1),
    .refresh_port      (refresh_port),
    .refresh_count     (refresh_count),
    .hit               (way_hit[0]),
    .member            (way_member[0]),
    .mode              (way_mode[0]),
    .head              (way_head[0]),
    .head_valid        (way_head_valid[0]),
    .cpu_select        (cpu_way_select[0]),
    .cpu_write         (cpu_write),
    .cpu_word          (cpu_word),
    .cpu_wdata         (cpu_wdata),
    .cpu_rdata         (way_rdata[0])
  );

  mgt_way u_way1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_e1         (lookup_e1),
    .index_e1          (index_e1),
    .key_e1            (key_e1),
    .key_ce_e1         (key_ce_e1[1]),
    .key_we_e1         (key_we_e1[1]),
    .mh_ce_e1          (mh_ce_e1[1]),
    .mh_we_e1          (mh_we_e1[1]),
    .age_ce_e1         (age_ce_e1[1]),
    .age_we_e1         (age_we_e1[1]),
    .age_from_slice_e1 (age_from_slice_e1),
    .stage_capture_e1  (stage_capture_e1[1]),
    .slice_capture_e1  (slice_capture_e1[1]),
    .slice_refresh_e1  (slice_refresh_e1),
    .refresh_port      (refresh_port),
    .refresh_count     (refresh_count),
    .hit               (way_hit[1]),
    .member            (way_member[1]),
    .mode              (way_mode[1]),
    .head              (way_head[1]),
    .head_valid        (way_head_valid[1]),
    .cpu_select        (cpu_way_select[1]),
    .cpu_write         (cpu_write),
    .cpu_word          (cpu_word),
    .cpu_wdata         (cpu_wdata),
    .cpu_rdata         (way_rdata[1])
  );

  mgt_way u_way2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_e1         (lookup_e1),
    .index_e1          (index_e1),
    .key_e1            (key_e1),
    .key_ce_e1         (key_ce_e1[2]),
    .key_we_e1         (key_we_e1[2]),
    .mh_ce_e1          (mh_ce_e1[2]),
    .mh_we_e1          (mh_we_e1[2]),
    .age_ce_e1         (age_ce_e1[2]),
    .age_we_e1         (age_we_e1[2]),
    .age_from_slice_e1 (age_from_slice_e1),
    .stage_capture_e1  (stage_capture_e1[2]),
    .slice_capture_e1  (slice_capture_e1[2]),
    .slice_refresh_e1  (slice_refresh_e1),
    .refresh_port      (refresh_port),
    .refresh_count     (refresh_count),
    .hit               (way_hit[2]),
    .member            (way_member[2]),
    .mode              (way_mode[2]),
    .head              (way_head[2]),
    .head_valid        (way_head_valid[2]),
    .cpu_select        (cpu_way_select[2]),
    .cpu_write         (cpu_write),
    .cpu_word          (cpu_word),
    .cpu_wdata         (cpu_wdata),
    .cpu_rdata         (way_rdata[2])
  );

  mgt_way u_way3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_e1         (lookup_e1),
    .index_e1          (index_e1),
    .key_e1            (key_e1),
    .key_ce_e1         (key_ce_e1[3]),
    .key_we_e1         (key_we_e1[3]),
    .mh_ce_e1          (mh_ce_e1[3]),
    .mh_we_e1          (mh_we_e1[3]),
    .age_ce_e1         (age_ce_e1[3]),
    .age_we_e1         (age_we_e1[3]),
    .age_from_slice_e1 (age_from_slice_e1),
    .stage_capture_e1  (stage_capture_e1[3]),
    .slice_capture_e1  (slice_capture_e1[3]),
    .slice_refresh_e1  (slice_refresh_e1),
    .refresh_port      (refresh_port),
    .refresh_count     (refresh_count),
    .hit               (way_hit[3]),
    .member            (way_member[3]),
    .mode              (way_mode[3]),
    .head              (way_head[3]),
    .head_valid        (way_head_valid[3]),
    .cpu_select        (cpu_way_select[3]),
    .cpu_write         (cpu_write),
    .cpu_word          (cpu_word),
    .cpu_wdata         (cpu_wdata),
    .cpu_rdata         (way_rdata[3])
  );

  mgt_select #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_select (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lookup_e1      (lookup_e1),
    .walk_e1        (walk_e1),
    .context_e1     (context_e1),
    .index_e1       (index_e1),
    .tag_e1         (tag_e1),
    .port_e1        (port_e1),
    .prune_e1       (prune_e1),
    .source_e1      (source_e1),
    .way_hit        (way_hit),
    .way_member     (way_member),
    .way_mode       (way_mode),
    .way_head       (way_head),
    .way_head_valid (way_head_valid),
    .lookup_e3      (lookup_e3),
    .walk_e3        (walk_e3),
    .context_e3     (context_e3),
    .tag_e3         (tag_e3),
    .port_e3        (port_e3),
    .prune_e3       (prune_e3),
    .source_e3      (source_e3),
    .group_hit_e3   (group_hit_e3),
    .multi_hit_e3   (multi_hit_e3),
    .member_e3      (member_e3),
    .mode_e3        (mode_e3),
    .bucket_e3      (bucket_e3),
    .pointer_e3     (pointer_e3)
  );

  // SOURCE BUCKETS AND WALKS
  mgt_source u_source (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bucket_e3         (bucket_e3),
    .walk_e3           (walk_e3),
    .pointer_e3        (pointer_e3),
    .source_e3         (source_e3),
    .walk_pointer      (walk_pointer),
    .walk_source       (walk_source),
    .source_ce_e3      (source_ce_e3),
    .source_we_e3      (source_we_e3),
    .source_capture_e3 (source_capture_e3),
    .bucket_e5         (bucket_e5),
    .found_e5          (found_e5),
    .listed_e5         (listed_e5),
    .next_e5           (next_e5),
    .next_valid_e5     (next_valid_e5),
    .source_e5         (source_e5),
    .cpu_select        (cpu_source_select),
    .cpu_write         (cpu_write),
    .cpu_word          (cpu_word),
    .cpu_wdata         (cpu_wdata),
    .cpu_rdata         (source_rdata)
  );

  mgt_walk #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_walk (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reserve_take    (reserve_take),
    .reserve_context (reserve_context),
    .reserve_ready   (reserve_ready),
    .walk_request    (walk_request),
    .walk_context    (walk_context),
    .walk_issue      (walk_issue),
    .lookup_e3       (lookup_e3),
    .walk_e3         (walk_e3),
    .context_e3      (context_e3),
    .walk_pointer    (walk_pointer),
    .walk_source     (walk_source),
    .walk_limit      (walk_limit),
    .walk_e4         (walk_e4),
    .walk_tag        (walk_tag),
    .walk_port       (walk_port),
    .walk_prune      (walk_prune),
    .walk_member     (walk_member),
    .walk_mode       (walk_mode),
    .bucket_e5       (bucket_e5),
    .found_e5        (found_e5),
    .next_valid_e5   (next_valid_e5),
    .next_e5         (next_e5),
    .source_e5       (source_e5),
    .tag_e5          (tag_e5),
    .port_e5         (port_e5),
    .prune_e5        (prune_e5),
    .member_e5       (member_e5),
    .mode_e5         (mode_e5),
    .walk_e5         (walk_e5),
    .result_valid    (result_valid),
    .result_cut      (result_cut),
    .drain_start     (drain_start),
    .drain_busy      (drain_busy)
  );

  // RESULTS
  mgt_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tag_e3       (tag_e3),
    .port_e3      (port_e3),
    .prune_e3     (prune_e3),
    .member_e3    (member_e3),
    .mode_e3      (mode_e3),
    .group_hit_e3 (group_hit_e3),
    .multi_hit_e3 (multi_hit_e3),
    .walk_e4      (walk_e4),
    .walk_tag     (walk_tag),
    .walk_port    (walk_port),
    .walk_prune   (walk_prune),
    .walk_member  (walk_member),
    .walk_mode    (walk_mode),
    .tag_e5       (tag_e5),
    .port_e5      (port_e5),
    .prune_e5     (prune_e5),
    .member_e5    (member_e5),
    .mode_e5      (mode_e5),
    .result_valid (result_valid),
    .result_cut   (result_cut),
    .walk_e5      (walk_e5),
    .found_e5     (found_e5),
    .listed_e5    (listed_e5),
    .flood        (flood),
    .mrouter      (mrouter),
    .result_tag   (result_tag),
    .result_mask  (result_mask),
    .result_flags (result_flags),
    .count_result (count_result),
    .count_hit    (count_hit),
    .count_multi  (count_multi),
    .count_step   (count_step),
    .count_cut    (count_cut)
  );

  mgt_result #(
    .CREDITS         (CREDITS)
  ) u_result (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_mask     (result_mask),
    .result_flags    (result_flags),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_tag         (res_tag),
    .res_mask        (res_mask),
    .res_flags       (res_flags),
    .result_transfer (result_transfer)
  );

  // MAINTENANCE
  mgt_maint u_maint (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .command_start     (command_start),
    .command_op        (command_op),
    .command_way       (command_way),
    .command_index     (command_index),
    .command_port      (command_port),
    .command_count     (command_count),
    .command_write_key (command_write_key),
    .command_write_mh  (command_write_mh),
    .command_write_age (command_write_age),
    .age_enable        (age_enable),
    .age_period        (age_period),
    .open              (open),
    .busy              (busy),
    .sweep_active      (sweep_active),
    .count_overrun     (count_overrun),
    .drain_start       (drain_start),
    .drain_busy        (drain_busy),
    .maint_issue       (maint_issue),
    .maint_index       (maint_index),
    .key_ce_e1         (key_ce_e1),
    .key_we_e1         (key_we_e1),
    .mh_ce_e1          (mh_ce_e1),
    .mh_we_e1          (mh_we_e1),
    .age_ce_e1         (age_ce_e1),
    .age_we_e1         (age_we_e1),
    .age_from_slice_e1 (age_from_slice_e1),
    .stage_capture_e1  (stage_capture_e1),
    .slice_capture_e1  (slice_capture_e1),
    .slice_refresh_e1  (slice_refresh_e1),
    .refresh_port      (refresh_port),
    .refresh_count     (refresh_count),
    .source_ce_e3      (source_ce_e3),
    .source_we_e3      (source_we_e3),
    .source_capture_e3 (source_capture_e3)
  );

  // REGISTERS
  mgt_regs #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .age_enable        (age_enable),
    .flood             (flood),
    .walk_limit        (walk_limit),
    .age_period        (age_period),
    .mrouter           (mrouter),
    .command_start     (command_start),
    .command_op        (command_op),
    .command_way       (command_way),
    .command_index     (command_index),
    .command_port      (command_port),
    .command_count     (command_count),
    .command_write_key (command_write_key),
    .command_write_mh  (command_write_mh),
    .command_write_age (command_write_age),
    .busy              (busy),
    .sweep_active      (sweep_active),
    .count_result      (count_result),
    .count_hit         (count_hit),
    .count_multi       (count_multi),
    .count_step        (count_step),
    .count_cut         (count_cut),
    .count_overrun     (count_overrun),
    .cpu_write         (cpu_write),
    .cpu_word          (cpu_word),
    .cpu_wdata         (cpu_wdata),
    .cpu_way_select    (cpu_way_select),
    .cpu_source_select (cpu_source_select),
    .way_rdata         (way_rdata),
    .source_rdata      (source_rdata)
  );

  // APB SLAVE
  // The crossing answers every access with an error until the core is
  // out of reset and the table clear has ended.
  assign core_ready = core_rst_n & open;

  mgt_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .clk         (clk),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_ready  (core_ready),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

endmodule
