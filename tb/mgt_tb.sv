`timescale 1ns/1ps

module mgt_tb;

  import mgt_tb_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [11:0]  req_tag;
  logic [5:0]   req_port;
  logic         req_prune;
  logic [11:0]  req_vlan;
  logic         req_ipv6;
  logic [127:0] req_group;
  logic [127:0] req_source;
  logic         res_valid;
  logic         res_ready;
  logic [11:0]  res_tag;
  logic [47:0]  res_mask;
  logic [3:0]   res_flags;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  mgt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_tag     (req_tag),
    .req_port    (req_port),
    .req_prune   (req_prune),
    .req_vlan    (req_vlan),
    .req_ipv6    (req_ipv6),
    .req_group   (req_group),
    .req_source  (req_source),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_tag     (res_tag),
    .res_mask    (res_mask),
    .res_flags   (res_flags),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   clk_period_ns;
  real   apb_period_ns;
  real   apb_phase_ns;
  real   watchdog_ns;
  int    walk_contexts;   // from ID after reset

  // ERRORS
  int error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (error_count == 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic string hex_result(logic [11:0] tag, logic [47:0] mask, logic [3:0] flags);
    return $sformatf("tag %03h mask %012h flags %04b", tag, mask, flags);
  endfunction

  function automatic string show_request(request_t r);
    return $sformatf("tag %03h port %0d prune %0b vlan %03h ipv6 %0b group %032h source %032h",
                     r.tag, r.port, r.prune, r.vlan, r.ipv6, r.group, r.source);
  endfunction

  function automatic longint random_range(longint low, longint high);
    return low + longint'($urandom_range(32'(high - low), 0));
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // MODEL STATE
  table_model     model_table;
  table_model     next_table;
  bit             table_pending;
  lookup_config_t config_now;
  lookup_config_t config_next;
  bit             config_pending;
  bit             sweep_running;
  logic [1:0]     ctrl_value;
  logic [31:0]    age_period_value;

  // Staged words
  logic [127:0] stage_key [4];
  logic [63:0]  stage_mh [4];
  logic [95:0]  stage_age_low [4];
  logic [95:0]  stage_age_high [4];
  logic [255:0] stage_srcaddr;
  logic [127:0] stage_srclist;

  // Counters of formed results
  longint count_lookups;
  longint count_hits;
  longint count_multi;
  longint count_steps_low;
  longint count_steps_high;
  longint count_cuts;

  // Command not yet seen finished
  bit command_outstanding;

  function automatic void model_reset();
    model_table.clear();
    next_table.clear();
    table_pending = 1'b0;
    config_now.mrouter = '0;
    config_now.flood = 1'b0;
    config_now.walk_limit = WALK_LIMIT_RESET;
    config_next = config_now;
    config_pending = 1'b0;
    sweep_running = 1'b0;
    ctrl_value = 2'b00;
    age_period_value = AGE_PERIOD_RESET;
    for (int w = 0; w < 4; w++) begin
      stage_key[w] = '0;
      stage_mh[w] = '0;
      stage_age_low[w] = '0;
      stage_age_high[w] = '0;
    end
    stage_srcaddr = '0;
    stage_srclist = '0;
    count_lookups = 0;
    count_hits = 0;
    count_multi = 0;
    count_steps_low = 0;
    count_steps_high = 0;
    count_cuts = 0;
    command_outstanding = 1'b0;
  endfunction

  // IN-FLIGHT LOOKUPS
  lookup_record outstanding [int];
  longint       first_bucket_order [$];
  longint       request_sequence;

  function automatic void predict_into(lookup_record record);
    record.add(predict(model_table, config_now, record.request, sweep_running));
    if (config_pending)
      record.add(predict(model_table, config_next, record.request, sweep_running));
    if (table_pending) begin
      record.add(predict(next_table, config_now, record.request, sweep_running));
      if (config_pending)
        record.add(predict(next_table, config_next, record.request, sweep_running));
    end
  endfunction

  // A change that may reach lookups already in flight adds their outcomes under it.
  function automatic void repredict_outstanding();
    longint order [$];
    foreach (outstanding[tag]) begin
      predict_into(outstanding[tag]);
      if (!outstanding[tag].first_bucket)
        outstanding[tag].clean = 1'b0;
    end
    foreach (first_bucket_order[i]) begin
      bit keep;
      keep = 1'b0;
      foreach (outstanding[tag])
        if (outstanding[tag].order == first_bucket_order[i] && outstanding[tag].first_bucket)
          keep = 1'b1;
      if (keep)
        order.push_back(first_bucket_order[i]);
    end
    first_bucket_order = order;
  endfunction

  function automatic void begin_table_change();
    table_pending = 1'b1;
    repredict_outstanding();
  endfunction

  function automatic void commit_table_change();
    if (table_pending)
      model_table.copy_from(next_table);
    table_pending = 1'b0;
  endfunction

  function automatic void drop_table_change();
    table_pending = 1'b0;
  endfunction

  function automatic void begin_config_change(lookup_config_t value);
    config_next = value;
    config_pending = 1'b1;
    repredict_outstanding();
  endfunction

  function automatic void end_config_change(bit accepted);
    if (accepted)
      config_now = config_next;
    config_pending = 1'b0;
  endfunction

  function automatic void start_sweep_model();
    sweep_running = 1'b1;
    repredict_outstanding();
  endfunction

  function automatic void finish_sweep_model();
    model_table.finish_sweep();
    sweep_running = 1'b0;
  endfunction

  // CLOCK DOMAIN STATE
  longint cycle;
  int     core_reset_edges;
  int     core_release_edges;
  bit     core_down;
  bit     judge_core;
  int     core_events;
  longint core_ready_cycle;
  bit     clean_phase;
  bit     contexts_watch;   // every lookup in flight still holds its walk context
  bit     ready_watch;
  longint last_ready_low;
  bit     res_ready_seen_low;
  bit     result_held;
  logic [11:0] held_tag;
  logic [47:0] held_mask;
  logic [3:0]  held_flags;
  int     max_latency;
  longint results_total;
  longint first_bucket_hits;
  int     max_first_bucket_hit_latency;
  int     max_uncontended_hit_latency;
  int     exact_walk_latencies;
  longint ready_low_cycles [$];

  longint apb_cycle;
  int     apb_reset_edges;
  bit     judge_apb;
  int     apb_quiet_edges;
  int     apb_abort_count;

  // CLOCKS
  // Monitors sample 20 ps ahead of each rising edge, where the design's outputs still hold and the
  // bench's inputs already hold what the edge will take. Sampling at the edge itself would race with
  // the flops under Verilator's scheduling.
  event clk_sample;
  event apb_sample;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0 - 0.02);
        -> clk_sample;
        #(0.02);
        clk = 1'b1;
        #(clk_period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #(apb_period_ns / 2.0 - 0.02);
          -> apb_sample;
          #(0.02);
          apb_clk = 1'b1;
          #(apb_period_ns / 2.0);
          apb_clk = 1'b0;
        end
      end
    join_none
  endtask

  // REQUEST DRIVER
  request_t send_queue [$];
  int       gap_percent;
  logic [11:0] next_tag;

  bit request_taken;

  always @(posedge clk) begin
    if (request_taken && send_queue.size() != 0)
      void'(send_queue.pop_front());
    if (send_queue.size() != 0 && !chance(gap_percent)) begin
      req_valid  <= 1'b1;
      req_tag    <= send_queue[0].tag;
      req_port   <= send_queue[0].port;
      req_prune  <= send_queue[0].prune;
      req_vlan   <= send_queue[0].vlan;
      req_ipv6   <= send_queue[0].ipv6;
      req_group  <= send_queue[0].group;
      req_source <= send_queue[0].source;
    end else begin
      req_valid  <= 1'b0;
      req_tag    <= 12'($urandom);
      req_port   <= 6'($urandom);
      req_prune  <= 1'($urandom);
      req_vlan   <= 12'($urandom);
      req_ipv6   <= 1'($urandom);
      req_group  <= random128();
      req_source <= random128();
    end
  end

  // RESULT READY DRIVER
  int res_ready_percent;

  always @(posedge clk)
    res_ready <= chance(res_ready_percent);

  // CORE RESET EVENTS
  always @(negedge rst_n)
    core_events++;

  // CORE MONITOR
  always @(clk_sample) begin
    bit quiet;
    cycle++;
    request_taken = req_valid && req_ready;

    // Reset order
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_down)
        core_release_edges++;
    end
    quiet = core_down && (rst_n ? !req_ready : core_reset_edges >= 4);

    // Table clear ends when req_ready rises
    if (rst_n && core_down) begin
      if (req_ready) begin
        if (core_release_edges < 256)
          fail($sformatf("req_ready rose %0d cycles after the core reset release, before the table clear could end",
                         core_release_edges));
        core_down = 1'b0;
        core_events++;
        core_ready_cycle = cycle;
      end else if (core_release_edges == 272) begin
        fail("req_ready did not rise within 270 cycles of the core reset release");
      end
    end

    if (judge_core) begin

      // Output rules
      if (!res_valid && (res_tag != 0 || res_mask != 0 || res_flags != 0))
        fail($sformatf("result fields not 0 while res_valid is low: %s", hex_result(res_tag, res_mask, res_flags)));
      if (quiet && req_ready)
        fail("req_ready high during the core reset or the table clear");
      if (quiet && res_valid)
        fail("res_valid high during the core reset or the table clear");
      if (result_held && rst_n && !core_down) begin
        if (!res_valid)
          fail($sformatf("res_valid fell before its transfer: %s", hex_result(held_tag, held_mask, held_flags)));
        else if (res_tag != held_tag || res_mask != held_mask || res_flags != held_flags)
          fail($sformatf("result changed before its transfer: %s became %s",
                         hex_result(held_tag, held_mask, held_flags), hex_result(res_tag, res_mask, res_flags)));
      end
      result_held = res_valid && !res_ready;
      held_tag = res_tag;
      held_mask = res_mask;
      held_flags = res_flags;

      // Maintenance share
      if (ready_watch && !req_ready && !quiet) begin
        if (cycle - last_ready_low < 256)
          fail($sformatf("req_ready low twice within 256 cycles (cycles %0d and %0d)", last_ready_low, cycle));
        last_ready_low = cycle;
      end

      // Slots taken from admission
      if (!req_ready && !quiet && rst_n) begin
        ready_low_cycles.push_back(cycle);
        while (ready_low_cycles[0] < cycle - 256)
          void'(ready_low_cycles.pop_front());
        foreach (outstanding[tag])
          outstanding[tag].ready_lows++;
      end

      // Credits
      // req_ready comes from a flop, so it is already low at the edge after the sixteenth transfer.
      if (req_ready && !quiet && rst_n && outstanding.size() >= RESULT_CREDITS)
        fail($sformatf("req_ready high with %0d lookups in flight", outstanding.size()));
      if (contexts_watch && req_ready && outstanding.size() >= walk_contexts)
        fail($sformatf("req_ready high with %0d walks holding the %0d walk contexts", outstanding.size(), walk_contexts));

      if (!res_ready)
        foreach (outstanding[tag])
          outstanding[tag].clean = 1'b0;

      // A maintenance slot can hide in a cycle without a request
      if (!res_ready || !req_valid)
        foreach (outstanding[tag])
          outstanding[tag].timed = 1'b0;

      if (res_valid && res_ready && !quiet)
        take_result();
      if (req_valid && req_ready && !quiet)
        take_request();
    end

    // Reset takes effect by the third edge
    if (!rst_n && core_reset_edges == 3) begin
      core_down = 1'b1;
      judge_core = 1'b1;
      core_reset_effect();
    end

  end

  function automatic void core_reset_effect();
    outstanding.delete();
    ready_low_cycles.delete();
    first_bucket_order.delete();
    result_held = 1'b0;
    model_reset();
  endfunction

  function automatic void take_request();
    lookup_record record;
    request_t r;
    bit walk_in_flight;
    r.tag = req_tag;
    r.port = req_port;
    r.prune = req_prune;
    r.vlan = req_vlan;
    r.ipv6 = req_ipv6;
    r.group = req_group;
    r.source = req_source;
    if (outstanding.exists(int'(r.tag))) begin
      fail($sformatf("bench reused tag %03h while in flight", r.tag));
      return;
    end
    walk_in_flight = 1'b0;
    foreach (outstanding[tag])
      if (!outstanding[tag].first_bucket)
        walk_in_flight = 1'b1;
    record = new();
    record.request = r;
    record.order = request_sequence++;
    record.start_cycle = cycle;
    predict_into(record);
    record.clean = clean_phase && record.first_bucket && !walk_in_flight;
    record.timed = clean_phase;
    record.ready_lows = 0;
    outstanding[int'(r.tag)] = record;
    if (record.first_bucket)
      first_bucket_order.push_back(record.order);
    if (outstanding.size() > RESULT_CREDITS && walk_in_flight)
      fail($sformatf("%0d lookups in flight with walks among them, more than the %0d result credits",
                     outstanding.size(), RESULT_CREDITS));
    else if (outstanding.size() > RESULT_CREDITS)
      fail($sformatf("%0d lookups in flight, more than the %0d result credits", outstanding.size(), RESULT_CREDITS));
  endfunction

  // A lookup waits up to 2 cycles for its admission cycle, and each slot that takes that cycle first
  // pushes it back by one, so a run of low req_ready cycles adds its whole length.
  function automatic int admission_delay(longint start);
    int delay;
    int slots;
    delay = 0;
    forever begin
      slots = 0;
      foreach (ready_low_cycles[i])
        if (ready_low_cycles[i] > start && ready_low_cycles[i] <= start + 2 + delay)
          slots++;
      if (slots == delay)
        return delay;
      delay = slots;
    end
  endfunction

  function automatic void take_result();
    lookup_record record;
    int latency;
    int delay;
    bit found;
    longint steps_low;
    longint steps_high;
    if (!outstanding.exists(int'(res_tag))) begin
      fail($sformatf("result with no request in flight: %s", hex_result(res_tag, res_mask, res_flags)));
      return;
    end
    record = outstanding[int'(res_tag)];
    latency = int'(cycle - record.start_cycle);
    found = 1'b0;
    steps_low = 1000;
    steps_high = 0;
    foreach (record.candidates[i])
      if (result_matches(record.candidates[i], res_mask, res_flags)) begin
        found = 1'b1;
        if (record.candidates[i].buckets - 1 < steps_low)
          steps_low = record.candidates[i].buckets - 1;
        if (record.candidates[i].buckets - 1 > steps_high)
          steps_high = record.candidates[i].buckets - 1;
      end
    // A walk limit lowered during a walk cuts it at its next bucket, which can lie between the two limits.
    if (found && res_flags[FLAG_WALK_CUT])
      foreach (record.candidates[i])
        if (record.candidates[i].buckets - 1 > steps_high)
          steps_high = record.candidates[i].buckets - 1;
    if (!found) begin
      string expected;
      expected = "";
      foreach (record.candidates[i])
        expected = {expected, $sformatf(" [mask %012h dont-care %012h flags %04b]", record.candidates[i].mask,
                                        record.candidates[i].dont_care, record.candidates[i].flags)};
      fail($sformatf("wrong result %s for request %s, expected%s", hex_result(res_tag, res_mask, res_flags),
                     show_request(record.request), expected));
      steps_low = 0;
      steps_high = 0;
    end

    // Latency and order
    // Each slot that takes a cycle this lookup needs shows as a cycle with req_ready low, and so does
    // each of its own walk steps, so with requests waiting in every cycle the count bounds the delay.
    if (found && latency < 7 + 6 * steps_low)
      fail($sformatf("result tag %03h after %0d cycles, sooner than 7 + 6 x %0d for %0d buckets", res_tag, latency,
                     steps_low, steps_low + 1));
    if (found && record.timed) begin
      if (steps_low == steps_high && record.ready_lows == steps_low) begin
        if (latency != 7 + 6 * steps_low)
          fail($sformatf("uncontended lookup tag %03h reading %0d buckets took %0d cycles, not %0d", res_tag,
                         steps_low + 1, latency, 7 + 6 * steps_low));
        if (steps_low > 0)
          exact_walk_latencies++;
      end else if (latency > 7 + 5 * steps_high + record.ready_lows) begin
        fail($sformatf("lookup tag %03h reading %0d to %0d buckets took %0d cycles, more than 7 + 6 (k - 1) and %0d slots",
                       res_tag, steps_low + 1, steps_high + 1, latency, record.ready_lows - steps_low));
      end
    end
    if (record.clean) begin
      delay = admission_delay(record.start_cycle);
      if (latency != 7 + delay)
        fail($sformatf("first-bucket lookup tag %03h took %0d cycles, not 7 + %0d (request at cycle %0d, req_ready last low at %0d)",
                       res_tag, latency, delay, record.start_cycle, last_ready_low));
      if (delay == 0 && res_flags[FLAG_GROUP_HIT] && latency > max_uncontended_hit_latency)
        max_uncontended_hit_latency = latency;
    end
    if (latency > max_latency)
      max_latency = latency;
    if (record.first_bucket && res_flags[FLAG_GROUP_HIT]) begin
      first_bucket_hits++;
      if (latency > max_first_bucket_hit_latency)
        max_first_bucket_hit_latency = latency;
    end
    if (record.first_bucket) begin
      if (first_bucket_order.size() == 0 || first_bucket_order[0] != record.order)
        fail($sformatf("first-bucket result tag %03h overtook an earlier first-bucket lookup", res_tag));
      else
        void'(first_bucket_order.pop_front());
    end else if (first_bucket_order.size() != 0 && first_bucket_order[0] < record.order) begin
      fail($sformatf("walk result tag %03h left before an earlier first-bucket lookup", res_tag));
    end

    // Counters
    count_lookups++;
    count_hits += res_flags[FLAG_GROUP_HIT];
    count_multi += res_flags[FLAG_MULTI_HIT];
    count_cuts += res_flags[FLAG_WALK_CUT];
    count_steps_low += steps_low;
    count_steps_high += steps_high;

    if (vector_mode) begin
      if (!vector_expected.exists(int'(res_tag)))
        fail($sformatf("result tag %03h not in the model vectors", res_tag));
      else if (vector_expected[int'(res_tag)] != {res_tag, res_mask, res_flags})
        fail($sformatf("result %s differs from the model vectors' %016h", hex_result(res_tag, res_mask, res_flags),
                       vector_expected[int'(res_tag)]));
      vector_expected.delete(int'(res_tag));
    end

    if (cycle >= measure_from && cycle < measure_to)
      measured_results++;
    results_total++;
    outstanding.delete(int'(res_tag));
  endfunction

  // APB MONITOR
  always @(apb_sample) begin
    apb_cycle++;
    if (!apb_rst_n) begin
      apb_reset_edges++;
      apb_quiet_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_quiet_edges++;
    end
    if (judge_apb) begin
      if (!apb_rst_n && apb_reset_edges >= 4 && (apb_pready || apb_pslverr || apb_prdata != 0))
        fail($sformatf("APB outputs not 0 during the APB reset: pready %0b pslverr %0b prdata %08h",
                       apb_pready, apb_pslverr, apb_prdata));
      if (!apb_pready && (apb_pslverr || apb_prdata != 0))
        fail($sformatf("apb_pslverr %0b or apb_prdata %08h not 0 while apb_pready is low", apb_pslverr, apb_prdata));
      if (apb_pready && apb_rst_n && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
    end
    if (!apb_rst_n && apb_reset_edges == 3)
      judge_apb = 1'b1;
  end

  // APB MASTER
  // The master is reset with the slave, so it drops a transfer as soon as apb_rst_n falls.
  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_abort_count++;
  end

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          done;         // ended with apb_pready
    bit          core_normal;  // no core reset or clear during the transfer
    bit          core_refuses; // core in reset or clear over the whole access
    int          wait_cycles;
    longint      setup_cycle;
    longint      end_cycle;
  } apb_outcome_t;

  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output apb_outcome_t outcome);
    int aborts;
    int events;
    bit normal;
    bit down_at_access;
    int events_at_access;
    bit timing_judged;

    outcome.data = '0;
    outcome.error = 1'b0;
    outcome.done = 1'b0;
    outcome.wait_cycles = 0;
    if (!apb_rst_n)
      @(posedge apb_rst_n);
    @(posedge apb_clk);
    aborts = apb_abort_count;
    events = core_events;
    normal = rst_n && !core_down;
    timing_judged = apb_quiet_edges > 16;
    outcome.setup_cycle = cycle;

    // Setup phase
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : $urandom;
    apb_pstrb   <= write ? strobe : 4'b0000;
    apb_pprot   <= 3'($urandom);
    @(posedge apb_clk);
    if (apb_abort_count != aborts)
      return;

    // Access phase
    apb_penable <= 1'b1;
    down_at_access = core_down;
    events_at_access = core_events;
    forever begin
      @(apb_sample);
      if (apb_abort_count != aborts)
        return;
      outcome.wait_cycles++;
      if (apb_pready)
        break;
      if (outcome.wait_cycles == 64) begin
        fail($sformatf("APB transfer to %03h not ended after 64 cycles", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
    outcome.data = apb_prdata;
    outcome.error = apb_pslverr;
    outcome.done = 1'b1;
    outcome.end_cycle = cycle;
    outcome.core_normal = normal && rst_n && !core_down && core_events == events;
    outcome.core_refuses = down_at_access && core_events == events_at_access;
    @(posedge apb_clk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= 12'($urandom);
    apb_pwdata  <= $urandom;

    if (timing_judged && outcome.wait_cycles > 8)
      fail($sformatf("APB transfer to %03h took %0d cycles after its access phase, more than 8", address,
                     outcome.wait_cycles));
    if (outcome.error && outcome.data != 0)
      fail($sformatf("refused APB transfer to %03h returned data %08h", address, outcome.data));
    if (outcome.core_refuses && !outcome.error)
      fail($sformatf("APB transfer to %03h during the core reset or clear ended without apb_pslverr", address));
  endtask

  // REGISTER MODEL
  function automatic bit is_staging(logic [11:0] address);
    return (address >= 12'h100 && address < 12'h200 && address[5:0] < 6'h30 && address[5:0] != 6'h18 &&
            address[5:0] != 6'h1C) || (address >= 12'h200 && address < 12'h230);
  endfunction

  // Writable bits of a word, 0 for one that reads as 0
  function automatic logic [31:0] writable_bits(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    case (a)
      ADDR_CTRL:       return 32'h0000_0003;
      ADDR_WALK_LIMIT: return 32'h0000_00FF;
      ADDR_AGE_PERIOD: return 32'hFFFF_FFFF;
      ADDR_MROUTER0:   return 32'hFFFF_FFFF;
      ADDR_MROUTER1:   return 32'h0000_FFFF;
      default: ;
    endcase
    if (a >= 12'h100 && a < 12'h200) begin
      case (a[5:0])
        6'h00, 6'h04, 6'h08, 6'h0C: return 32'hFFFF_FFFF;
        6'h10: return 32'hFFFF_FFFF;
        6'h14: return 32'h01FF_FFFF;
        6'h20, 6'h24, 6'h28: return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    end
    if (a >= 12'h200 && a < 12'h220)
      return 32'hFFFF_FFFF;
    if (a >= 12'h220 && a < 12'h22C)
      return 32'hFFFF_FFFF;
    if (a == 12'h22C)
      return 32'h0000_07FF;
    return 32'h0;
  endfunction

  function automatic void staging_write(logic [11:0] address, logic [31:0] data);
    int way;
    int k;
    logic [31:0] value;
    value = data & writable_bits(address);
    if (address < 12'h200) begin
      way = int'(address[7:6]);
      k = int'(address[3:2]);
      case (address[5:4])
        2'd0: stage_key[way][32*k +: 32] = value;
        2'd1: stage_mh[way][32*k +: 32] = value;
        2'd2: if (k < 3) begin
          stage_age_low[way][32*k +: 32] = value;
          stage_age_high[way][32*k +: 32] = value;
        end
        default: ;
      endcase
    end else if (address < 12'h220) begin
      stage_srcaddr[32*int'(address[4:2]) +: 32] = value;
    end else begin
      stage_srclist[32*int'(address[3:2]) +: 32] = value;
    end
  endfunction

  // Expected read value and known bits
  function automatic void expected_read(logic [11:0] address, output logic [31:0] value, output logic [31:0] known);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    value = '0;
    known = '1;
    case (a)
      ADDR_ID:         value = ID_VALUE;
      ADDR_CTRL:       value = {30'b0, ctrl_value};
      ADDR_WALK_LIMIT: value = {24'b0, config_now.walk_limit};
      ADDR_AGE_PERIOD: value = age_period_value;
      ADDR_MROUTER0:   value = config_now.mrouter[31:0];
      ADDR_MROUTER1:   value = {16'b0, config_now.mrouter[47:32]};
      ADDR_STATUS:     known = '0;
      ADDR_CNT_LOOKUPS: value = 32'(count_lookups);
      ADDR_CNT_HITS:    value = 32'(count_hits);
      ADDR_CNT_MULTI:   value = 32'(count_multi);
      ADDR_CNT_CUTS:    value = 32'(count_cuts);
      ADDR_CNT_STEPS: begin
        value = 32'(count_steps_low);
        if (count_steps_low != count_steps_high)
          known = '0;
      end
      ADDR_CNT_OVERRUNS: known = '0;
      default: ;
    endcase

    // Counters run ahead of the transferred results while lookups are in flight
    if (a >= ADDR_CNT_LOOKUPS && a <= ADDR_CNT_CUTS && !traffic_idle())
      known = '0;
    if (a >= 12'h100 && a < 12'h200 && is_staging(a)) begin
      case (a[5:4])
        2'd0: value = stage_key[a[7:6]][32*int'(a[3:2]) +: 32];
        2'd1: value = stage_mh[a[7:6]][32*int'(a[3:2]) +: 32];
        2'd2: if (a[3:2] != 2'd3) begin
          value = stage_age_low[a[7:6]][32*int'(a[3:2]) +: 32];
          for (int f = 0; f < 16; f++)
            if (stage_age_low[a[7:6]][32*int'(a[3:2]) + 2*f +: 2] != stage_age_high[a[7:6]][32*int'(a[3:2]) + 2*f +: 2])
              known[2*f +: 2] = 2'b00;
        end
        default: ;
      endcase
      value = value & writable_bits(a);
    end else if (a >= 12'h200 && a < 12'h220) begin
      value = stage_srcaddr[32*int'(a[4:2]) +: 32];
    end else if (a >= 12'h220 && a < 12'h230) begin
      value = stage_srclist[32*int'(a[3:2]) +: 32] & writable_bits(a);
    end
  endfunction

  // Age words read while a sweep runs lie between the bounds, field by field
  function automatic bit age_fields_fit(logic [11:0] address, logic [31:0] data);
    logic [11:0] a;
    int base;
    logic [1:0] low;
    logic [1:0] high;
    a = {address[11:2], 2'b00};
    if (!(a >= 12'h100 && a < 12'h200 && a[5:4] == 2'd2 && a[3:2] != 2'd3))
      return 1'b1;
    base = 32 * int'(a[3:2]);
    for (int f = 0; f < 16; f++) begin
      low = stage_age_low[a[7:6]][base + 2*f +: 2];
      high = stage_age_high[a[7:6]][base + 2*f +: 2];
      if (data[2*f +: 2] < low || data[2*f +: 2] > high)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic lookup_config_t config_after_write(logic [11:0] address, logic [31:0] data);
    lookup_config_t value;
    value = config_now;
    case ({address[11:2], 2'b00})
      ADDR_CTRL:       value.flood = data[1];
      ADDR_WALK_LIMIT: value.walk_limit = data[7:0];
      ADDR_MROUTER0:   value.mrouter[31:0] = data;
      ADDR_MROUTER1:   value.mrouter[47:32] = data[15:0];
      default: ;
    endcase
    return value;
  endfunction

  function automatic bit traffic_idle();
    return outstanding.size() == 0 && send_queue.size() == 0 && traffic_left == 0;
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_WALK_LIMIT || address == ADDR_MROUTER0 || address == ADDR_MROUTER1;
  endfunction

  // REGISTER ACCESS
  // Writes that the core may refuse because a command is in progress
  bit busy_refusal_possible;

  task automatic serve_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output apb_outcome_t outcome);
    logic [11:0] a;
    bit refuse;
    bit maybe_refuse;
    lookup_config_t value;
    a = {address[11:2], 2'b00};
    refuse = strobe != 4'hF;
    maybe_refuse = (is_staging(a) || a == ADDR_CMD) && (command_outstanding || busy_refusal_possible);

    // Configuration reaches lookups in flight with either value
    if (!refuse && is_config(a))
      begin_config_change(config_after_write(a, data));

    transfer_now(1'b1, address, data, strobe, outcome);

    if (is_config(a) && !refuse)
      end_config_change(outcome.done && outcome.core_normal && !outcome.error);
    if (!outcome.done || !outcome.core_normal)
      return;
    if (refuse != outcome.error && !(maybe_refuse && outcome.error))
      fail($sformatf("write of %08h to %03h with strobes %04b ended with apb_pslverr %0b", data, address, strobe,
                     outcome.error));
    if (outcome.error)
      return;

    // Effect
    case (a)
      ADDR_CTRL:         ctrl_value = data[1:0];
      ADDR_AGE_PERIOD:   age_period_value = data;
      ADDR_CNT_LOOKUPS:  count_lookups = 0;
      ADDR_CNT_HITS:     count_hits = 0;
      ADDR_CNT_MULTI:    count_multi = 0;
      ADDR_CNT_STEPS: begin
        count_steps_low = 0;
        count_steps_high = 0;
      end
      ADDR_CNT_CUTS:     count_cuts = 0;
      default: ;
    endcase
    if (is_staging(a))
      staging_write(a, data);
  endtask

  task automatic serve_read(logic [11:0] address, output apb_outcome_t outcome);
    transfer_now(1'b0, address, 32'h0, 4'h0, outcome);
    if (outcome.done && outcome.core_normal && outcome.error)
      fail($sformatf("read of %03h ended with apb_pslverr", address));
  endtask

  // Read compared with the model
  task automatic serve_check(logic [11:0] address, output apb_outcome_t outcome);
    logic [31:0] value;
    logic [31:0] known;
    serve_read(address, outcome);
    if (!outcome.done || !outcome.core_normal || outcome.error)
      return;
    expected_read(address, value, known);
    if (((outcome.data ^ value) & known) != 0 || !age_fields_fit(address, outcome.data))
      fail($sformatf("register %03h read %08h, expected %08h (known bits %08h)", address, outcome.data, value, known));
  endtask

  task automatic check_counters();
    logic [31:0] steps;
    check_register(ADDR_CNT_LOOKUPS);
    check_register(ADDR_CNT_HITS);
    check_register(ADDR_CNT_MULTI);
    check_register(ADDR_CNT_CUTS);
    read_value(ADDR_CNT_STEPS, steps);
    if (steps < 32'(count_steps_low) || steps > 32'(count_steps_high))
      fail($sformatf("CNT_STEPS read %0d, expected %0d to %0d", steps, count_steps_low, count_steps_high));
  endtask

  // COMMANDS
  // Poll until BUSY clears
  task automatic wait_not_busy(int limit_cycles, output longint waited, output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      apb_outcome_t outcome;
      serve_read(ADDR_STATUS, outcome);
      status = outcome.data;
      if (!status[0])
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS.BUSY still set %0d cycles after the command", cycle - start));
        break;
      end
    end
    waited = cycle - start;
  endtask

  function automatic void apply_command(table_model t, logic [31:0] word);
    int way;
    int index;
    way = int'(word[5:4]);
    index = int'(word[15:8]);
    case (word[2:0])
      OP_ENTRY_WRITE: begin
        if (word[28])
          t.key[way][index] = stage_key[way];
        if (word[29])
          t.mh[way][index] = {7'b0, stage_mh[way][56:0]};
        if (word[30]) begin
          t.age_low[way][index] = stage_age_low[way];
          t.age_high[way][index] = stage_age_high[way];
          if (sweep_running)
            t.touched[way][index] = 1'b1;
        end
      end
      OP_REFRESH:
        t.set_port_age(way, index, int'(word[21:16]), word[25:24], sweep_running);
      OP_BUCKET_WRITE: begin
        t.srcaddr[index] = stage_srcaddr;
        t.srclist[index] = {21'b0, stage_srclist[106:0]};
      end
      default: ;
    endcase
  endfunction

  function automatic void read_back_command(logic [31:0] word);
    int way;
    int index;
    logic [47:0] member;
    logic [47:0] unsure;
    way = int'(word[5:4]);
    index = int'(word[15:8]);
    case (word[2:0])
      OP_ENTRY_READ: begin
        stage_key[way] = model_table.key[way][index];
        stage_mh[way] = model_table.mh[way][index];
        stage_age_low[way] = model_table.age_low[way][index];
        stage_age_high[way] = model_table.age_high[way][index];
        if (sweep_running)
          for (int p = 0; p < 48; p++)
            if (stage_age_low[way][2*p +: 2] != 0)
              stage_age_low[way][2*p +: 2] = stage_age_low[way][2*p +: 2] - 2'd1;
      end
      OP_BUCKET_READ: begin
        stage_srcaddr = model_table.srcaddr[index];
        stage_srclist = model_table.srclist[index];
      end
      default: ;
    endcase
  endfunction

  function automatic bit changes_table(logic [31:0] word);
    return word[2:0] == OP_ENTRY_WRITE || word[2:0] == OP_REFRESH || word[2:0] == OP_BUCKET_WRITE;
  endfunction

  // CMD write and wait
  task automatic serve_command(logic [31:0] word, int limit_cycles, output apb_outcome_t outcome);
    bit refuse;
    longint waited;
    logic [31:0] status;
    refuse = word[2:0] == OP_REFRESH && word[21:16] > 6'd47;
    if (changes_table(word) && !refuse) begin
      next_table.copy_from(model_table);
      apply_command(next_table, word);
      begin_table_change();
    end
    transfer_now(1'b1, ADDR_CMD, word, 4'hF, outcome);
    if (!outcome.done || !outcome.core_normal) begin
      drop_table_change();
      return;
    end
    if (outcome.error != refuse)
      fail($sformatf("CMD %08h ended with apb_pslverr %0b", word, outcome.error));
    if (outcome.error) begin
      drop_table_change();
      return;
    end
    if (word[2:0] == OP_SWEEP && !sweep_running)
      start_sweep_model();
    command_outstanding = 1'b1;
    wait_not_busy(limit_cycles, waited, status);
    command_outstanding = 1'b0;
    commit_table_change();
    read_back_command(word);
  endtask

  // APB OPERATIONS
  // Every transfer is made by one server process, so that Verilator compiles the transfer once
  // instead of inlining it at each call.
  localparam int OPERATION_RAW_WRITE = 0;
  localparam int OPERATION_RAW_READ  = 1;
  localparam int OPERATION_WRITE     = 2;
  localparam int OPERATION_READ      = 3;
  localparam int OPERATION_CHECK     = 4;
  localparam int OPERATION_COMMAND   = 5;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          limit;
  } apb_operation_t;

  // Waits on events rather than on expressions, because Verilator evaluates every waited
  // expression at each time step.
  event           apb_request_event;
  event           apb_done_event;
  apb_operation_t apb_operations [$];
  apb_outcome_t   apb_outcomes [int];
  int             apb_tickets_issued;
  int             apb_tickets_done;

  initial begin
    apb_operation_t operation;
    apb_outcome_t outcome;
    #0.001;
    forever begin
      while (apb_tickets_issued <= apb_tickets_done)
        @(apb_request_event);
      operation = apb_operations.pop_front();
      case (operation.kind)
        OPERATION_RAW_WRITE: transfer_now(1'b1, operation.address, operation.data, operation.strobe, outcome);
        OPERATION_RAW_READ:  transfer_now(1'b0, operation.address, 32'h0, 4'h0, outcome);
        OPERATION_WRITE:     serve_write(operation.address, operation.data, operation.strobe, outcome);
        OPERATION_READ:      serve_read(operation.address, outcome);
        OPERATION_CHECK:     serve_check(operation.address, outcome);
        default:             serve_command(operation.data, operation.limit, outcome);
      endcase
      apb_outcomes[apb_tickets_done] = outcome;
      apb_tickets_done++;
      -> apb_done_event;
    end
  end

  task automatic apb_do(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int limit,
                        output apb_outcome_t outcome);
    apb_operation_t operation;
    int ticket;
    operation.kind = kind;
    operation.address = address;
    operation.data = data;
    operation.strobe = strobe;
    operation.limit = limit;
    ticket = apb_tickets_issued;
    apb_operations.push_back(operation);
    apb_tickets_issued++;
    -> apb_request_event;
    while (apb_tickets_done <= ticket)
      @(apb_done_event);
    outcome = apb_outcomes[ticket];
    apb_outcomes.delete(ticket);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output apb_outcome_t outcome);
    apb_do(write ? OPERATION_RAW_WRITE : OPERATION_RAW_READ, address, data, strobe, 0, outcome);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output apb_outcome_t outcome);
    apb_do(OPERATION_WRITE, address, data, strobe, 0, outcome);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    apb_outcome_t outcome;
    apb_do(OPERATION_WRITE, address, data, 4'hF, 0, outcome);
    if (!outcome.done)
      fail($sformatf("write to %03h was not completed", address));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    apb_outcome_t outcome;
    apb_do(OPERATION_READ, address, 32'h0, 4'h0, 0, outcome);
    data = outcome.data;
  endtask

  task automatic check_register(logic [11:0] address);
    apb_outcome_t outcome;
    apb_do(OPERATION_CHECK, address, 32'h0, 4'h0, 0, outcome);
  endtask

  task automatic run_command(logic [31:0] word, int limit_cycles = 3000);
    apb_outcome_t outcome;
    apb_do(OPERATION_COMMAND, ADDR_CMD, word, 4'hF, limit_cycles, outcome);
  endtask

  // STAGING AND TABLE ACCESS
  // Only words that differ from the staged ones are written, to save APB time.
  task automatic write_words(logic [11:0] addresses [$], logic [31:0] words [$]);
    /*verilator unroll_disable*/
    foreach (addresses[i])
      write_ok(addresses[i], words[i]);
  endtask

  task automatic stage_entry(int way, logic [127:0] key, logic [63:0] mh, logic [95:0] age);
    logic [11:0] addresses [$];
    logic [31:0] words [$];
    for (int k = 0; k < 4; k++)
      if (stage_key[way][32*k +: 32] != key[32*k +: 32]) begin
        addresses.push_back(key_stage_address(way, k));
        words.push_back(key[32*k +: 32]);
      end
    for (int k = 0; k < 2; k++)
      if (stage_mh[way][32*k +: 32] != mh[32*k +: 32]) begin
        addresses.push_back(mh_stage_address(way, k));
        words.push_back(mh[32*k +: 32]);
      end
    for (int k = 0; k < 3; k++)
      if (stage_age_low[way][32*k +: 32] != age[32*k +: 32] || stage_age_high[way][32*k +: 32] != age[32*k +: 32]) begin
        addresses.push_back(age_stage_address(way, k));
        words.push_back(age[32*k +: 32]);
      end
    write_words(addresses, words);
  endtask

  task automatic write_entry(int way, int index, logic [127:0] key, logic [63:0] mh, logic [95:0] age,
                             logic [2:0] write_enables = WE_ALL);
    stage_entry(way, key, mh, age);
    run_command(command_word(OP_ENTRY_WRITE, way, index, 0, 0, write_enables));
  endtask

  task automatic write_bucket(int index, logic [255:0] source_words, logic [127:0] lists);
    logic [11:0] addresses [$];
    logic [31:0] words [$];
    for (int k = 0; k < 8; k++)
      if (stage_srcaddr[32*k +: 32] != source_words[32*k +: 32]) begin
        addresses.push_back(srcaddr_stage_address(k));
        words.push_back(source_words[32*k +: 32]);
      end
    for (int k = 0; k < 4; k++)
      if (stage_srclist[32*k +: 32] != lists[32*k +: 32]) begin
        addresses.push_back(srclist_stage_address(k));
        words.push_back(lists[32*k +: 32]);
      end
    write_words(addresses, words);
    run_command(command_word(OP_BUCKET_WRITE, 0, index));
  endtask

  task automatic check_words(logic [11:0] addresses [$]);
    /*verilator unroll_disable*/
    foreach (addresses[i])
      check_register(addresses[i]);
  endtask

  task automatic read_entry_and_check(int way, int index);
    logic [11:0] addresses [$];
    run_command(command_word(OP_ENTRY_READ, way, index));
    for (int k = 0; k < 12; k++)
      if (k != 6 && k != 7)
        addresses.push_back(key_stage_address(way, 0) + 12'(4 * k));
    check_words(addresses);
  endtask

  task automatic read_bucket_and_check(int index);
    logic [11:0] addresses [$];
    run_command(command_word(OP_BUCKET_READ, 0, index));
    for (int k = 0; k < 12; k++)
      addresses.push_back(srcaddr_stage_address(k));
    check_words(addresses);
  endtask

  task automatic set_config(logic [47:0] mrouter, bit flood, logic [7:0] walk_limit);
    write_ok(ADDR_MROUTER0, mrouter[31:0]);
    write_ok(ADDR_MROUTER1, {16'b0, mrouter[47:32]});
    write_ok(ADDR_CTRL, {30'b0, flood, ctrl_value[0]});
    write_ok(ADDR_WALK_LIMIT, {24'b0, walk_limit});
  endtask

  // RESETS
  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (!(rst_n && !core_down && judge_core)) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("core never came out of reset");
        return;
      end
    end
  endtask

  // Core reset pulse within a cycle
  task automatic core_reset_pulse(real offset, real length_cycles);
    @(posedge clk);
    #(offset * clk_period_ns);
    rst_n = 1'b0;
    #(length_cycles * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real offset_ns, real length_ns);
    @(posedge apb_clk);
    #(offset_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // ID gives the number of walk contexts
  task automatic read_walk_contexts();
    logic [31:0] id;
    read_value(ADDR_ID, id);
    if (id != ID_VALUE)
      fail($sformatf("ID read %08h, expected %08h", id, ID_VALUE));
    walk_contexts = int'(id[15:8]);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    repeat (4) @(posedge apb_clk);
    #(0.37);
    apb_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.21 * clk_period_ns);
    rst_n = 1'b1;
    wait_core_ready();
    repeat (4) @(posedge apb_clk);
  endtask

  // TRAFFIC
  group_entry population [$];
  bit         bucket_used [256];
  int         traffic_kind;
  int         traffic_left;
  int         prune_high_percent;

  localparam int TRAFFIC_MIXED         = 0;
  localparam int TRAFFIC_FIRST_BUCKET  = 1;
  localparam int TRAFFIC_SECOND_BUCKET = 2;
  localparam int TRAFFIC_LONG_WALKS    = 3;
  localparam int TRAFFIC_LISTED        = 4;
  localparam int TRAFFIC_SPARSE_WALKS  = 5;

  function automatic logic [127:0] ipv4_junk(logic [31:0] low);
    if (chance(50))
      return {random128() >> 32, low};
    return {96'b0, low};
  endfunction

  function automatic request_t random_miss();
    request_t r;
    r.ipv6 = 1'($urandom);
    r.vlan = 12'($urandom);
    r.group = r.ipv6 ? {8'hff, 120'(random128())} : ipv4_junk($urandom);
    r.source = r.ipv6 ? random128() : ipv4_junk($urandom);
    return r;
  endfunction

  function automatic request_t request_for(group_entry g, int depth_wanted);
    request_t r;
    int choices [$];
    r.ipv6 = g.ipv6;
    r.vlan = g.vlan;
    r.group = g.ipv6 ? g.group : ipv4_junk(g.group[31:0]);
    foreach (g.sources[i])
      if (depth_wanted == 0 || g.depths[i] == depth_wanted)
        choices.push_back(i);
    if (choices.size() != 0 && !(depth_wanted == 0 && chance(25))) begin
      int pick;
      pick = choices[$urandom_range(choices.size() - 1, 0)];
      r.source = g.ipv6 ? g.sources[pick] : ipv4_junk(g.sources[pick][31:0]);
    end else begin
      r.source = g.ipv6 ? random128() : ipv4_junk($urandom);
    end
    return r;
  endfunction

  // Groups whose lookups read only their first bucket
  function automatic bit usable_first_bucket(group_entry g);
    if (g.chain.size() == 0)
      return 1'b1;
    foreach (g.depths[i])
      if (g.depths[i] == 1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic request_t generate_request();
    request_t r;
    group_entry g;
    int candidates [$];
    int roll;
    int kind;

    // One walk among first-bucket lookups, which seldom meets another
    kind = traffic_kind;
    if (kind == TRAFFIC_SPARSE_WALKS)
      kind = chance(2) ? TRAFFIC_LONG_WALKS : TRAFFIC_FIRST_BUCKET;

    roll = $urandom_range(99, 0);
    if (population.size() == 0 || roll < 8) begin
      r = random_miss();
    end else begin
      case (kind)
        TRAFFIC_FIRST_BUCKET:
          foreach (population[i])
            if (usable_first_bucket(population[i]))
              candidates.push_back(i);
        TRAFFIC_SECOND_BUCKET:
          foreach (population[i])
            foreach (population[i].depths[j])
              if (population[i].depths[j] == 2 && !population[i].multi)
                candidates.push_back(i);
        TRAFFIC_LONG_WALKS:
          foreach (population[i])
            if (population[i].chain.size() > 1 && !population[i].multi)
              candidates.push_back(i);
        default:
          foreach (population[i])
            candidates.push_back(i);
      endcase
      if (candidates.size() == 0) begin
        r = random_miss();
      end else begin
        g = population[candidates[$urandom_range(candidates.size() - 1, 0)]];
        case (kind)
          TRAFFIC_FIRST_BUCKET:  r = request_for(g, g.chain.size() == 0 ? 0 : 1);
          TRAFFIC_SECOND_BUCKET: r = request_for(g, 2);
          TRAFFIC_LONG_WALKS: begin
            r = request_for(g, 0);
            if (chance(60))
              r.source = g.ipv6 ? random128() : ipv4_junk($urandom);
          end
          TRAFFIC_LISTED:        r = request_for(g, 0);
          default: begin
            r = request_for(g, 0);
            if (chance(4) && g.ipv6)
              r.group[127:120] = 8'(8'hff ^ (8'd1 << $urandom_range(7, 0)));
            if (chance(4))
              r.vlan = r.vlan ^ (12'd1 << $urandom_range(11, 0));
          end
        endcase
      end
    end
    r.tag = next_tag;
    next_tag = next_tag + 12'd1;
    r.port = chance(prune_high_percent) ? 6'($urandom_range(63, 48)) : 6'($urandom_range(47, 0));
    r.prune = 1'($urandom);
    return r;
  endfunction

  // Request queue feeder
  always @(posedge clk) begin
    while (traffic_left > 0 && send_queue.size() < 8) begin
      send_queue.push_back(generate_request());
      traffic_left--;
    end
  end

  task automatic send_requests(int count, int kind);
    traffic_kind = kind;
    traffic_left = count;
  endtask

  task automatic wait_idle(int limit_cycles = 20000);
    longint start;
    start = cycle;
    while (traffic_left > 0 || send_queue.size() != 0 || outstanding.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d queued, %0d in flight", limit_cycles,
                       send_queue.size() + traffic_left, outstanding.size()));
        traffic_left = 0;
        send_queue.delete();
        return;
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic run_traffic(int count, int kind, int limit_cycles = 40000);
    send_requests(count, kind);
    wait_idle(limit_cycles);
  endtask

  // TABLE BUILDING
  function automatic int free_bucket();
    int start;
    start = $urandom_range(255, 0);
    for (int i = 0; i < 256; i++)
      if (!bucket_used[(start + i) % 256]) begin
        bucket_used[(start + i) % 256] = 1'b1;
        return (start + i) % 256;
      end
    return -1;
  endfunction

  function automatic bit way_free(int way, int index);
    return model_table.key[way][index][127] == 1'b0;
  endfunction

  function automatic logic [127:0] random_source(bit ipv6);
    return ipv6 ? random128() : {96'b0, $urandom};
  endfunction

  function automatic logic [95:0] random_ages(int low_count);
    logic [95:0] age;
    for (int p = 0; p < 48; p++)
      age[2*p +: 2] = chance(55) ? 2'($urandom_range(3, low_count)) : 2'd0;
    return age;
  endfunction

  // Group with its chain
  task automatic add_group(int chain_length, bit loops, int low_count, output group_entry g);
    logic [255:0] addresses;
    logic [127:0] lists;
    logic [127:0] key;
    logic [63:0] mh;
    bit placed;

    g = new();
    placed = 1'b0;
    while (!placed) begin
      g.ipv6 = 1'($urandom);
      g.vlan = 12'($urandom);
      g.group = g.ipv6 ? {8'hff, 120'(random128())} : {96'b0, 4'hE, 28'($urandom)};
      key = g.key();
      g.index = make_index(key, g.vlan);
      /*verilator unroll_disable*/
      for (int w = 0; w < 4 && !placed; w++)
        if (way_free(w, g.index)) begin
          g.way = w;
          placed = 1'b1;
        end
    end

    /*verilator unroll_disable*/
    for (int b = 0; b < chain_length; b++)
      g.chain.push_back(free_bucket());
    g.loops = loops && chain_length > 0;

    // Buckets from the tail, so that each is written before it is linked
    /*verilator unroll_disable*/
    for (int b = chain_length - 1; b >= 0; b--) begin
      logic [127:0] slot [2];
      /*verilator unroll_disable*/
      for (int s = 0; s < 2; s++) begin
        slot[s] = random_source(g.ipv6);
        if (chance(15) && g.sources.size() != 0)
          slot[s] = g.sources[$urandom_range(g.sources.size() - 1, 0)];
      end
      if (chance(10))
        slot[1] = slot[0];
      addresses = {slot[1], slot[0]};
      lists = '0;
      lists[47:0] = {$urandom, $urandom};
      lists[95:48] = {$urandom, $urandom};
      lists[96] = chance(85);
      lists[97] = chance(85);
      if (b < chain_length - 1) begin
        lists[106] = 1'b1;
        lists[105:98] = 8'(g.chain[b + 1]);
      end else if (g.loops) begin
        lists[106] = 1'b1;
        lists[105:98] = 8'(g.chain[0]);
      end
      write_bucket(g.chain[b], addresses, lists);
    end
    collect_sources(g);

    mh = '0;
    mh[47:0] = {$urandom, $urandom};
    if (chain_length > 0) begin
      mh[56] = 1'b1;
      mh[55:48] = 8'(g.chain[0]);
    end
    write_entry(g.way, g.index, key, mh, random_ages(low_count));
    population.push_back(g);
  endtask

  // Sources found along the chain, at the depth of their first match
  function automatic void collect_sources(group_entry g);
    logic [127:0] lists;
    logic [255:0] addresses;
    bit seen;
    g.sources.delete();
    g.depths.delete();
    foreach (g.chain[b]) begin
      addresses = model_table.srcaddr[g.chain[b]];
      lists = model_table.srclist[g.chain[b]];
      for (int s = 0; s < 2; s++)
        if (lists[96 + s]) begin
          seen = 1'b0;
          foreach (g.sources[i])
            if (g.sources[i] == addresses[128*s +: 128])
              seen = 1'b1;
          if (!seen) begin
            g.sources.push_back(addresses[128*s +: 128]);
            g.depths.push_back(b + 1);
          end
        end
    end
  endfunction

  // Stores the key of an existing group in a second way, so that its lookups hit twice
  task automatic add_duplicate(group_entry g);
    group_entry copy;
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++)
      if (way_free(w, g.index)) begin
        write_entry(w, g.index, g.key(), {7'b0, 1'b0, 8'h00, $urandom, 16'($urandom)}, random_ages(1));
        g.multi = 1'b1;
        return;
      end
  endtask

  task automatic build_population(int groups, int max_chain, int low_count = 1);
    group_entry g;
    /*verilator unroll_disable*/
    for (int i = 0; i < groups; i++) begin
      int length;
      length = chance(30) ? 0 : $urandom_range(max_chain, 1);
      add_group(length, chance(10), low_count, g);
    end
  endtask

  // TESTS

  // Mapped words other than the staging registers
  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] a;
    a = {address[11:2], 2'b00};
    return a <= ADDR_CMD || (a >= ADDR_CNT_LOOKUPS && a <= ADDR_CNT_OVERRUNS) || is_staging(a);
  endfunction

  task automatic check_all_registers();
    logic [11:0] addresses [$];
    for (int a = 0; a < 'h60; a += 4)
      addresses.push_back(12'(a));
    for (int a = 'h100; a < 'h230; a += 4)
      addresses.push_back(12'(a));
    check_words(addresses);
  endtask

  task automatic expect_refused_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, string why);
    apb_outcome_t outcome;
    apb_transfer(1'b1, address, data, strobe, outcome);
    if (!outcome.done || !outcome.error)
      fail($sformatf("write to %03h %s was not refused", address, why));
  endtask

  task automatic clobber_staging();
    logic [11:0] addresses [$];
    logic [31:0] words [$];
    for (int a = 'h100; a < 'h230; a += 4)
      if (is_staging(12'(a))) begin
        addresses.push_back(12'(a));
        words.push_back($urandom);
      end
    write_words(addresses, words);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [$];
    logic [11:0] address;
    int way;
    int index;
    int port;
    group_entry g;
    longint waited;
    logic [31:0] status;
    apb_outcome_t outcome;

    // Reset values
    check_all_registers();

    // Unmapped words read 0 and ignore writes
    unmapped = '{12'h020, 12'h024, 12'h030, 12'h03C, 12'h058, 12'h05C, 12'h0FC, 12'h118, 12'h11C, 12'h130,
                 12'h13C, 12'h158, 12'h1F4, 12'h230, 12'h23C, 12'h800, 12'hFFC};
    /*verilator unroll_disable*/
    repeat (8) begin
      address = {10'($urandom), 2'b00};
      if (!is_mapped(address))
        unmapped.push_back(address);
    end
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      write_ok(unmapped[i], $urandom);
      check_register(unmapped[i]);
    end

    // Read-write registers and ignored address bits
    write_ok(ADDR_AGE_PERIOD, $urandom);
    write_ok(ADDR_MROUTER0, $urandom);
    write_ok(ADDR_MROUTER1, $urandom);
    write_ok(ADDR_WALK_LIMIT, $urandom);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    check_all_registers();
    write_ok(ADDR_AGE_PERIOD, 32'hFFFF_FFF0);
    write_ok(ADDR_CTRL, 32'h0000_0003);
    check_register(ADDR_CTRL);
    write_ok(ADDR_CTRL, 32'h0000_0000);
    value = $urandom;
    write_ok(ADDR_MROUTER0 | 12'h3, value);
    check_register(ADDR_MROUTER0 | 12'h1);
    check_register(ADDR_MROUTER0);

    // Read-only words
    write_ok(ADDR_ID, $urandom);
    write_ok(ADDR_STATUS, $urandom);
    check_register(ADDR_ID);
    check_register(ADDR_STATUS);
    check_register(ADDR_CMD);

    // Partial strobes are refused
    /*verilator unroll_disable*/
    foreach (unmapped[i])
      if (i < 3)
        expect_refused_write(unmapped[i], $urandom, 4'($urandom_range(14, 0)), "with partial strobes");
    expect_refused_write(ADDR_MROUTER0, $urandom, 4'b0111, "with partial strobes");
    expect_refused_write(ADDR_WALK_LIMIT, $urandom, 4'b0001, "with partial strobes");
    expect_refused_write(ADDR_CTRL, 32'h2, 4'b0000, "with no strobes");
    expect_refused_write(key_stage_address(1, 2), $urandom, 4'b1110, "with partial strobes");
    expect_refused_write(srclist_stage_address(3), $urandom, 4'b1011, "with partial strobes");
    expect_refused_write(ADDR_CMD, command_word(OP_SWEEP), 4'b0001, "with partial strobes");
    expect_refused_write(ADDR_CMD, command_word(OP_ENTRY_WRITE, 1, 9, 0, 0, WE_ALL), 4'b1101, "with partial strobes");
    check_all_registers();

    // Staging words keep their writable bits
    clobber_staging();
    check_all_registers();
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++) begin
      write_ok(mh_stage_address(w, 1), 32'hFFFF_FFFF);
      write_ok(age_stage_address(w, 3), 32'hFFFF_FFFF);
    end
    write_ok(srclist_stage_address(3), 32'hFFFF_FFFF);
    check_all_registers();

    // Entry writes with every combination of write enables
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++) begin
      index = $urandom_range(255, 0);
      write_entry(w, index, random128(), {$urandom, $urandom}, {$urandom, $urandom, $urandom});
      clobber_staging();
      read_entry_and_check(w, index);
      /*verilator unroll_disable*/
      for (int we = 0; we < 8; we++) begin
        stage_entry(w, random128(), {$urandom, $urandom}, {$urandom, $urandom, $urandom});
        run_command(command_word(OP_ENTRY_WRITE, w, index, 0, 0, 3'(we)));
        clobber_staging();
        read_entry_and_check(w, index);
      end
    end

    // Bucket writes and reads
    /*verilator unroll_disable*/
    repeat (4) begin
      index = $urandom_range(255, 0);
      write_bucket(index, {random128(), random128()}, {$urandom, $urandom, $urandom, $urandom});
      clobber_staging();
      read_bucket_and_check(index);
    end

    // Refresh of single ports, and refusal above port 47
    way = $urandom_range(3, 0);
    index = $urandom_range(255, 0);
    write_entry(way, index, random128(), {$urandom, $urandom}, {$urandom, $urandom, $urandom});
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      if (i >= 6)
        break;
      port = (i == 0) ? 0 : (i == 1) ? 47 : $urandom_range(47, 0);
      run_command(command_word(OP_REFRESH, way, index, port, $urandom_range(3, 0)));
      read_entry_and_check(way, index);
    end
    /*verilator unroll_disable*/
    for (int p = 48; p < 64; p += 5)
      run_command(command_word(OP_REFRESH, way, index, p, 3));
    check_register(ADDR_STATUS);
    read_entry_and_check(way, index);

    // Every port of every way, each to a count that differs from its neighbours four ports away
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++) begin
      int refreshed;
      refreshed = $urandom_range(255, 0);
      write_entry(w, refreshed, random128(), {$urandom, $urandom}, '0);
      /*verilator unroll_disable*/
      for (int p = 0; p < 48; p++)
        run_command(command_word(OP_REFRESH, w, refreshed, p, p % 3 + 1));
      read_entry_and_check(w, refreshed);
    end

    // Writes to CMD and staging are refused while a command is in progress
    next_table.copy_from(model_table);
    apply_command(next_table, command_word(OP_REFRESH, way, index, 5, 2));
    begin_table_change();
    apb_transfer(1'b1, ADDR_CMD, command_word(OP_REFRESH, way, index, 5, 2), 4'hF, outcome);
    if (!outcome.done || outcome.error)
      fail("REFRESH was refused");
    read_value(ADDR_STATUS, status);
    if (!status[0])
      fail("STATUS.BUSY not set during a REFRESH");
    expect_refused_write(key_stage_address(way, 0), $urandom, 4'hF, "while STATUS.BUSY is set");
    expect_refused_write(srcaddr_stage_address(2), $urandom, 4'hF, "while STATUS.BUSY is set");
    expect_refused_write(ADDR_CMD, command_word(OP_ENTRY_WRITE, way ^ 1, index, 0, 0, WE_ALL), 4'hF,
                         "while STATUS.BUSY is set");
    command_outstanding = 1'b1;
    wait_not_busy(3000, waited, status);
    command_outstanding = 1'b0;
    commit_table_change();
    check_all_registers();
    read_entry_and_check(way, index);
    read_entry_and_check(way ^ 1, index);

    // Commands with no slots
    run_command(command_word(OP_NONE));
    check_register(ADDR_STATUS);
    run_command(command_word(OP_DRAIN));
    check_register(ADDR_STATUS);

    // Counters count results and clear on write
    set_config({$urandom, $urandom}, 1'b0, 8'd4);
    build_population(6, 3);
    add_duplicate(population[0]);
    run_traffic(300, TRAFFIC_MIXED);
    check_counters();
    write_ok(ADDR_CNT_HITS, $urandom);
    check_counters();
    run_traffic(100, TRAFFIC_LONG_WALKS);
    write_ok(ADDR_CNT_STEPS, $urandom);
    check_counters();
    run_traffic(100, TRAFFIC_MIXED);
    write_ok(ADDR_CNT_LOOKUPS, 32'h0);
    write_ok(ADDR_CNT_MULTI, 32'hFFFF_FFFF);
    check_counters();
    run_traffic(100, TRAFFIC_LONG_WALKS);
    write_ok(ADDR_CNT_CUTS, 32'h1);
    check_counters();
    check_register(ADDR_CNT_OVERRUNS);
    write_ok(ADDR_CNT_OVERRUNS, 32'h5);
    check_all_registers();
  endtask

  task automatic test_lookups();
    group_entry g;
    int limits [7] = '{0, 1, 2, 3, 5, 255, 16};
    build_population(18, 4);
    add_group(3, 1'b1, 1, g);
    add_group(2, 1'b1, 1, g);
    add_group(1, 1'b1, 1, g);
    add_duplicate(population[0]);
    add_duplicate(population[3]);
    set_config({$urandom, $urandom} & {$urandom, $urandom}, 1'b0, 8'd16);

    // Mixed lookups with gaps in req_valid
    gap_percent = 20;
    run_traffic(400, TRAFFIC_MIXED);
    check_counters();

    // First-bucket lookups have a latency of exactly 7
    gap_percent = 0;
    clean_phase = 1'b1;
    ready_watch = 1'b1;
    run_traffic(300, TRAFFIC_FIRST_BUCKET);
    clean_phase = 1'b0;
    ready_watch = 1'b0;

    // Walks take 7 + 6 (k - 1) cycles, or more by the slots taken from them
    clean_phase = 1'b1;
    exact_walk_latencies = 0;
    run_traffic(6000, TRAFFIC_SPARSE_WALKS);
    write_ok(ADDR_WALK_LIMIT, 32'd40);
    run_traffic(1000, TRAFFIC_SPARSE_WALKS);
    write_ok(ADDR_WALK_LIMIT, 32'd16);
    run_traffic(200, TRAFFIC_SECOND_BUCKET);
    run_traffic(200, TRAFFIC_LONG_WALKS);
    clean_phase = 1'b0;
    if (exact_walk_latencies < 40)
      fail($sformatf("only %0d walks were timed with nothing contending", exact_walk_latencies));
    $display("walks timed with nothing contending: %0d", exact_walk_latencies);

    // Flood and multicast routers
    set_config('0, 1'b1, 8'd16);
    run_traffic(200, TRAFFIC_MIXED);
    set_config({$urandom, $urandom}, 1'b1, 8'd16);
    run_traffic(100, TRAFFIC_MIXED);
    set_config({$urandom, $urandom}, 1'b0, 8'd16);

    // Walk limits, 0 acting as 1
    /*verilator unroll_disable*/
    foreach (limits[i]) begin
      write_ok(ADDR_WALK_LIMIT, limits[i]);
      run_traffic(120, TRAFFIC_LONG_WALKS);
    end
    check_counters();

    // Configuration written while lookups are in flight
    gap_percent = 10;
    send_requests(800, TRAFFIC_MIXED);
    /*verilator unroll_disable*/
    repeat (12) begin
      repeat ($urandom_range(60, 5)) @(posedge clk);
      case ($urandom_range(3, 0))
        0: write_ok(ADDR_MROUTER0, $urandom);
        1: write_ok(ADDR_MROUTER1, $urandom);
        2: write_ok(ADDR_CTRL, {30'b0, 1'($urandom), 1'b0});
        default: write_ok(ADDR_WALK_LIMIT, $urandom_range(6, 0));
      endcase
    end
    wait_idle();

    // Ports 48 to 63 prune nothing
    prune_high_percent = 40;
    run_traffic(200, TRAFFIC_MIXED);
    prune_high_percent = 5;
    check_counters();
  endtask

  // Holds res_ready low until the credits are used, then drains
  task automatic fill_credits(int kind, int walk_limit);
    longint start;
    res_ready_percent = 0;
    repeat (4) @(posedge clk);
    send_requests(RESULT_CREDITS + 16, kind);
    start = cycle;
    while (outstanding.size() < RESULT_CREDITS && cycle - start < 4000)
      @(posedge clk);

    // Every walk has ended within the DRAIN bound, so no further credit can come free.
    repeat (drain_bound(walk_limit)) @(posedge clk);
    if (outstanding.size() != RESULT_CREDITS)
      fail($sformatf("%0d lookups accepted with res_ready held low, not %0d", outstanding.size(), RESULT_CREDITS));
    if (req_ready)
      fail($sformatf("req_ready high with %0d results held", outstanding.size()));
    res_ready_percent = 100;
    wait_idle();
  endtask

  // Looping walks cut at 255 buckets hold their contexts for more than 1,500 cycles, so no result is
  // formed early on and every lookup in flight holds a context.
  task automatic fill_contexts(group_entry g);
    request_t r;
    longint start;
    write_ok(ADDR_WALK_LIMIT, 32'd255);
    /*verilator unroll_disable*/
    repeat (RESULT_CREDITS) begin
      r = request_for(g, 0);
      r.source = random_source(g.ipv6);
      r.tag = next_tag;
      next_tag = next_tag + 12'd1;
      r.port = 6'($urandom_range(47, 0));
      send_queue.push_back(r);
    end
    contexts_watch = 1'b1;
    start = cycle;
    repeat (20) @(posedge clk);

    // A command does not wait for walks, only for its slot
    run_command(command_word(OP_ENTRY_READ, g.way, g.index), 1000);
    while (cycle - start < 1200)
      @(posedge clk);
    contexts_watch = 1'b0;
    wait_idle();
    write_ok(ADDR_WALK_LIMIT, 32'd16);
  endtask

  task automatic test_backpressure();
    group_entry g;
    int percents [3] = '{10, 50, 90};
    build_population(14, 4);
    add_group(2, 1'b0, 1, g);
    add_group(2, 1'b0, 1, g);
    add_group(3, 1'b1, 1, g);
    set_config({$urandom, $urandom}, 1'b0, 8'd16);

    fill_credits(TRAFFIC_FIRST_BUCKET, 16);
    fill_credits(TRAFFIC_SECOND_BUCKET, 16);
    fill_credits(TRAFFIC_LONG_WALKS, 16);
    write_ok(ADDR_WALK_LIMIT, 32'd40);
    fill_credits(TRAFFIC_LONG_WALKS, 40);
    write_ok(ADDR_WALK_LIMIT, 32'd16);
    fill_contexts(g);

    // Random backpressure
    /*verilator unroll_disable*/
    foreach (percents[i]) begin
      res_ready_percent = percents[i];
      gap_percent = 15;
      run_traffic(400, TRAFFIC_MIXED);
    end
    res_ready_percent = 100;
    gap_percent = 0;
    check_counters();
  endtask

  function automatic longint drain_bound(int walk_limit);
    return longint'((walk_limit == 0 ? 1 : walk_limit) + 1) * DRAIN_CYCLES_PER_BUCKET + DRAIN_CYCLES_FIXED;
  endfunction

  // DRAIN ends within its bound
  task automatic drain_within_bound(int walk_limit);
    apb_outcome_t outcome;
    logic [31:0] status;
    longint bound;
    longint start;
    bound = drain_bound(walk_limit);
    apb_transfer(1'b1, ADDR_CMD, command_word(OP_DRAIN), 4'hF, outcome);
    if (!outcome.done || outcome.error)
      fail("DRAIN was refused");
    start = outcome.setup_cycle;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, 4'h0, outcome);
      if (!outcome.data[0])
        break;
      // A BUSY read was sampled in the core at least two APB cycles before its end.
      if (outcome.end_cycle - 16 - start > bound) begin
        fail($sformatf("DRAIN still busy %0d cycles after its CMD write, bound %0d", outcome.end_cycle - 16 - start,
                       bound));
        break;
      end
    end
  endtask

  // A group whose chain puts a listed source in its second bucket
  task automatic add_second_bucket_group(output group_entry g);
    bit found;
    found = 1'b0;
    while (!found) begin
      add_group(2, 1'b0, 2, g);
      /*verilator unroll_disable*/
      foreach (g.depths[i])
        if (g.depths[i] == 2)
          found = 1'b1;
    end
  endtask

  task automatic test_maintenance();
    group_entry g;
    apb_outcome_t outcome;
    longint waited;
    logic [31:0] status;
    int pick;
    int result_count;

    build_population(14, 3, 2);
    add_group(3, 1'b1, 2, g);
    add_second_bucket_group(g);
    add_second_bucket_group(g);
    add_second_bucket_group(g);
    set_config({$urandom, $urandom} & {$urandom, $urandom}, 1'b0, 8'd16);

    // Commands racing lookups of the same entries and buckets
    gap_percent = 10;
    res_ready_percent = 85;
    send_requests(4000, TRAFFIC_MIXED);
    /*verilator unroll_disable*/
    repeat (16) begin
      g = population[$urandom_range(population.size() - 1, 0)];
      case ($urandom_range(3, 0))
        0: begin
          stage_entry(g.way, g.key(), {model_table.mh[g.way][g.index][63:48], $urandom, 16'($urandom)}, '0);
          run_command(command_word(OP_ENTRY_WRITE, g.way, g.index, 0, 0, WE_MH));
        end
        1: write_entry(g.way, g.index, g.key(), model_table.mh[g.way][g.index], random_ages(2));
        2: run_command(command_word(OP_REFRESH, g.way, g.index, $urandom_range(47, 0), $urandom_range(3, 0)));
        default: if (g.chain.size() != 0) begin
          pick = g.chain[$urandom_range(g.chain.size() - 1, 0)];
          write_bucket(pick, model_table.srcaddr[pick],
                       {model_table.srclist[pick][127:96], $urandom, $urandom, $urandom});
        end
      endcase
    end
    wait_idle(60000);
    res_ready_percent = 100;
    gap_percent = 0;
    check_counters();

    // Unlink a bucket, drain, rewrite it and link it again, with walks running
    send_requests(3000, TRAFFIC_LONG_WALKS);
    /*verilator unroll_disable*/
    foreach (population[i]) begin
      logic [63:0] mh;
      logic [127:0] lists;
      g = population[i];
      if (g.chain.size() < 2 || g.loops || g.multi)
        continue;
      pick = g.chain[1];
      lists = model_table.srclist[g.chain[0]];
      lists[106] = 1'b0;
      write_bucket(g.chain[0], model_table.srcaddr[g.chain[0]], lists);
      run_command(command_word(OP_DRAIN));
      write_bucket(pick, {random_source(g.ipv6), random_source(g.ipv6)}, {model_table.srclist[pick][127:96],
                   $urandom, $urandom, $urandom});
      lists[106] = 1'b1;
      write_bucket(g.chain[0], model_table.srcaddr[g.chain[0]], lists);
      collect_sources(g);
    end
    wait_idle(60000);

    // DRAIN under sustained second-bucket walks ends within its bound
    send_requests(6000, TRAFFIC_SECOND_BUCKET);
    repeat (300) @(posedge clk);
    drain_within_bound(16);
    repeat (200) @(posedge clk);
    drain_within_bound(16);
    traffic_left = 0;
    wait_idle();

    // DRAIN while looping walks are cut
    write_ok(ADDR_WALK_LIMIT, 32'd8);
    send_requests(3000, TRAFFIC_LONG_WALKS);
    repeat (300) @(posedge clk);
    drain_within_bound(8);
    traffic_left = 0;
    wait_idle();

    // DRAIN waits for a walk that began before it
    /*verilator unroll_disable*/
    foreach (population[i])
      if (population[i].loops && !population[i].multi)
        g = population[i];
    write_ok(ADDR_WALK_LIMIT, 32'd255);
    result_count = int'(results_total);
    send_queue.push_back(request_for(g, 0));
    send_queue[0].source = random_source(g.ipv6);
    send_queue[0].tag = next_tag;
    next_tag = next_tag + 12'd1;
    send_queue[0].port = 6'd3;
    while (outstanding.size() == 0)
      @(posedge clk);
    drain_within_bound(255);
    if (results_total == result_count)
      fail("DRAIN finished before a walk that was in flight when it was written");
    wait_idle();
    write_ok(ADDR_WALK_LIMIT, 32'd16);
    check_counters();

    mode_change_racing_sweep();
  endtask

  // An entry write with only WE_MH during a sweep keeps the counts that the sweep lowered
  task automatic mode_change_racing_sweep();
    group_entry g;
    logic [127:0] key;
    logic [95:0] age;
    logic [63:0] mh;
    logic [31:0] word;
    int port;
    int way;
    int index;

    // An entry at a low index, which the sweep reaches first
    g = new();
    do begin
      g.ipv6 = 1'($urandom);
      g.vlan = 12'($urandom);
      g.group = g.ipv6 ? {8'hff, 120'(random128())} : {96'b0, 4'hE, 28'($urandom)};
      key = g.key();
      index = make_index(key, g.vlan);
    end while (index > 3 || !way_free(0, index));
    g.way = 0;
    g.index = index;
    port = $urandom_range(47, 0);
    age = {48{2'd3}};
    age[2*port +: 2] = 2'd1;
    mh = {7'b0, 1'b0, 8'h00, $urandom, 16'($urandom)};
    write_entry(0, index, key, mh, age);
    population.push_back(g);
    run_command(command_word(OP_ENTRY_READ, 0, index));

    // Mode changes from the sweep's start until well past the entry's step
    send_requests(2000, TRAFFIC_MIXED);
    run_command(command_word(OP_SWEEP));
    /*verilator unroll_disable*/
    repeat (8) begin
      write_ok(mh_stage_address(0, 0), $urandom);
      run_command(command_word(OP_ENTRY_WRITE, 0, index, 0, 0, WE_MH));
      repeat (200) @(posedge clk);
    end
    repeat (3000) @(posedge clk);
    write_ok(mh_stage_address(0, 0), $urandom);
    run_command(command_word(OP_ENTRY_WRITE, 0, index, 0, 0, WE_MH));
    wait_idle();

    run_command(command_word(OP_ENTRY_READ, 0, index));
    read_value(age_stage_address(0, port / 16), word);
    if (word[2 * (port % 16) +: 2] != 2'd0)
      fail($sformatf("port %0d count %0d after the sweep passed its entry, expected 0", port,
                     word[2 * (port % 16) +: 2]));
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      read_value(age_stage_address(0, k), word);
      /*verilator unroll_disable*/
      for (int f = 0; f < 16; f++)
        if (16 * k + f != port && word[2*f +: 2] != 2'd2)
          fail($sformatf("port %0d count %0d after the sweep passed its entry, expected 2", 16 * k + f,
                         word[2*f +: 2]));
    end
  endtask

  task automatic test_aging();
    group_entry g;
    apb_outcome_t enabled;
    apb_outcome_t disabled;
    logic [31:0] status;
    logic [31:0] overruns;
    longint start;
    longint low;
    longint high;
    int period;

    build_population(16, 2, 1);
    set_config({$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom}, 1'b0, 8'd16);

    // The timer starts a sweep within one period
    period = 2999;
    write_ok(ADDR_AGE_PERIOD, period);
    start_sweep_model();
    reg_write(ADDR_CTRL, 32'h1, 4'hF, enabled);
    start = cycle;
    do
      read_value(ADDR_STATUS, status);
    while (!status[1] && cycle - start < period + 400);
    if (!status[1])
      fail("no sweep began within AGE_PERIOD + 1 cycles of setting CTRL.AGE_EN");

    // Lookups, refreshes and reads during the sweep, and ticks that overrun it
    gap_percent = 10;
    res_ready_percent = 90;
    send_requests(100000, TRAFFIC_MIXED);
    /*verilator unroll_disable*/
    repeat (10) begin
      g = population[$urandom_range(population.size() - 1, 0)];
      run_command(command_word(OP_REFRESH, g.way, g.index, $urandom_range(47, 0), $urandom_range(3, 1)));
      read_entry_and_check(g.way, g.index);
      repeat (1500) @(posedge clk);
    end
    reg_write(ADDR_CTRL, 32'h0, 4'hF, disabled);

    // Let the sweep end
    start = cycle;
    do begin
      repeat (2000) @(posedge clk);
      read_value(ADDR_STATUS, status);
    end while (status[1] && cycle - start < 200000);
    if (status[1])
      fail("sweep did not end");
    traffic_left = 0;
    wait_idle();
    finish_sweep_model();

    // The first tick began the sweep and the others overran it
    low = (disabled.setup_cycle - enabled.end_cycle) / (period + 1) - 1;
    high = (disabled.end_cycle - enabled.setup_cycle) / (period + 1);
    read_value(ADDR_CNT_OVERRUNS, overruns);
    if (overruns < low || overruns > high)
      fail($sformatf("CNT_OVERRUNS %0d, expected %0d to %0d", overruns, low, high));

    // Counts were lowered once
    /*verilator unroll_disable*/
    foreach (population[i])
      read_entry_and_check(population[i].way, population[i].index);
    res_ready_percent = 100;
    gap_percent = 0;
    run_traffic(600, TRAFFIC_MIXED);
    check_counters();

    // A SWEEP command starts the next one
    run_command(command_word(OP_SWEEP));
    read_value(ADDR_STATUS, status);
    if (!status[1])
      fail("STATUS.SWEEP not set after SWEEP");
    run_command(command_word(OP_SWEEP));
    run_traffic(300, TRAFFIC_MIXED);
  endtask



  function automatic void forget_population();
    population.delete();
    for (int i = 0; i < 256; i++)
      bucket_used[i] = 1'b0;
  endfunction

  task automatic wait_both_ready();
    while (!(apb_rst_n && rst_n))
      @(posedge apb_clk);
    repeat (4) @(posedge apb_clk);
    wait_core_ready();
  endtask

  task automatic test_core_reset();
    real offsets [6] = '{0.1, 0.27, 0.45, 0.62, 0.79, 0.93};
    real lengths [3] = '{4.0, 5.5, 9.0};
    logic [31:0] value;

    build_population(8, 3);
    set_config({$urandom, $urandom}, 1'b0, 8'd16);

    // Resets at points within a cycle, with lookups, results and transfers in flight
    /*verilator unroll_disable*/
    foreach (offsets[i]) begin
      res_ready_percent = 70;
      gap_percent = 0;
      send_requests(100000, TRAFFIC_MIXED);
      repeat ($urandom_range(80, 30)) @(posedge clk);
      fork
        core_reset_pulse(offsets[i], lengths[i % 3]);
        begin
          // Accesses during the reset and the clear end with apb_pslverr.
          /*verilator unroll_disable*/
          repeat (8) begin
            check_register(ADDR_ID);
            check_register(ADDR_MROUTER0);
          end
        end
      join

      // The request held on the port is accepted when req_ready rises
      wait_core_ready();
      repeat (40) @(posedge clk);
      traffic_left = 0;
      wait_idle();
      res_ready_percent = 100;

      // Registers, staging words and counters are back at their reset values
      check_all_registers();
      forget_population();
      build_population(3, 2);
      set_config({$urandom, $urandom}, 1'(i % 2), 8'($urandom_range(20, 0)));
      run_traffic(200, TRAFFIC_MIXED);
      check_counters();
    end

    // A reset during a long command and during walks
    write_ok(ADDR_WALK_LIMIT, 32'd200);
    send_requests(100000, TRAFFIC_LONG_WALKS);
    fork
      run_command(command_word(OP_REFRESH, population[0].way, population[0].index, 7, 3));
      begin
        repeat (60) @(posedge clk);
        core_reset_pulse(0.5, 4.0);
      end
    join
    wait_core_ready();
    traffic_left = 0;
    wait_idle();
    check_all_registers();
    read_entry_and_check(population[0].way, population[0].index);

    // Outputs fall at a clock edge, whatever the offset of rst_n within the cycle
    forget_population();
    foreach (reset_offsets_ns[i])
      core_reset_inside_cycle(reset_offsets_ns[i]);
    build_population(3, 2);
    run_traffic(100, TRAFFIC_MIXED);

    test_mode_reset();
  endtask

  // EDGE-ALIGNED OUTPUTS
  real edge_points [7] = '{0.05, 0.1, 0.3, 0.5, 0.7, 0.9, 0.995};
  real reset_offsets_ns [4] = '{0.05, 0.3, 0.5, 0.9};

  function automatic logic [65:0] core_outputs();
    return {req_ready, res_valid, res_tag, res_mask, res_flags};
  endfunction

  function automatic logic [33:0] apb_outputs();
    return {apb_pready, apb_pslverr, apb_prdata};
  endfunction

  // Each cycle's outputs just after its edge, compared at points up to just before the next edge
  task automatic watch_core_outputs(int cycles);
    realtime edge_time;
    logic [65:0] held;
    repeat (cycles) begin
      @(posedge clk);
      edge_time = $realtime;
      #(0.001);
      held = core_outputs();
      foreach (edge_points[i]) begin
        #(edge_time + edge_points[i] * clk_period_ns - $realtime);
        if (core_outputs() !== held)
          fail($sformatf("core outputs changed %0.3f ns after a clk edge, from %017h to %017h (rst_n %0b)",
                         $realtime - edge_time, held, core_outputs(), rst_n));
      end
    end
  endtask

  task automatic watch_apb_outputs(int cycles);
    realtime edge_time;
    logic [33:0] held;
    repeat (cycles) begin
      @(posedge apb_clk);
      edge_time = $realtime;
      #(0.001);
      held = apb_outputs();
      foreach (edge_points[i]) begin
        #(edge_time + edge_points[i] * apb_period_ns - $realtime);
        if (apb_outputs() !== held)
          fail($sformatf("APB outputs changed %0.3f ns after an apb_clk edge, from %09h to %09h (apb_rst_n %0b)",
                         $realtime - edge_time, held, apb_outputs(), apb_rst_n));
      end
    end
  endtask

  // rst_n falls inside a cycle that begins with req_ready and res_valid high
  task automatic core_reset_inside_cycle(real offset_ns);
    longint start;
    res_ready_percent = 100;
    gap_percent = 0;
    send_requests(100000, TRAFFIC_MIXED);
    repeat (30) @(posedge clk);
    fork
      watch_core_outputs(24);
      begin
        start = cycle;
        do begin
          @(posedge clk);
          #(0.001);
        end while (!(req_valid && req_ready && res_valid) && cycle - start < 16);
        if (!(req_valid && req_ready && res_valid))
          fail("no cycle with a request and a result offered before the core reset");
        #(offset_ns - 0.001);
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #(offset_ns);
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    traffic_left = 0;
    wait_idle();
  endtask

  // apb_rst_n falls inside the cycle in which apb_pready is high
  task automatic apb_reset_inside_cycle(real offset_ns);
    apb_outcome_t outcome;
    int waited;
    fork
      apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, outcome);
      watch_apb_outputs(16);
      begin
        waited = 0;
        do begin
          @(posedge apb_clk);
          #(0.001);
          waited++;
        end while (!apb_pready && waited < 12);
        if (!apb_pready)
          fail("APB read of ID not ended before the APB reset");
        #(offset_ns - 0.001);
        apb_rst_n = 1'b0;
        #(3.0 * apb_period_ns);
        apb_rst_n = 1'b1;
      end
    join
    wait_both_ready();
  endtask

  // Test mode bypasses the reset synchronizer, so the reset acts at the first edge. test_mode is
  // raised and lowered only while the synchronizer's output agrees with rst_n, so that the switch
  // itself makes no reset edge.
  task automatic test_mode_reset();
    write_ok(ADDR_MROUTER0, $urandom | 32'h1);
    repeat (4) @(posedge clk);
    test_mode = 1'b1;

    // No reset while rst_n stays high
    repeat (3) begin
      @(clk_sample);
      if (!req_ready)
        fail("req_ready fell when test_mode rose with rst_n high");
    end
    @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b0;
    @(clk_sample);
    @(clk_sample);
    if (req_ready)
      fail("req_ready high after the first edge of a core reset in test mode");
    repeat (5) @(posedge clk);
    test_mode = 1'b0;
    @(posedge clk);
    #(0.4 * clk_period_ns);
    rst_n = 1'b1;
    wait_core_ready();
    check_all_registers();
    forget_population();
    build_population(3, 2);
    run_traffic(100, TRAFFIC_MIXED);
    check_counters();
  endtask

  // The reset process waits for the same APB edge as the transfer's setup
  task automatic apb_reset_in_transfer(int edges, real offset_ns, bit with_core);
    @(posedge apb_clk);
    /*verilator unroll_disable*/
    repeat (edges) @(posedge apb_clk);
    #(offset_ns);
    fork
      begin
        apb_rst_n = 1'b0;
        #(3.0 * apb_period_ns);
        apb_rst_n = 1'b1;
      end
      if (with_core) begin
        rst_n = 1'b0;
        #(4.0 * clk_period_ns);
        rst_n = 1'b1;
      end
    join
  endtask

  // A write abandoned by an APB reset is done once or not at all
  task automatic abandoned_write(logic [11:0] address, int edges, real offset_ns, bit with_core);
    apb_outcome_t outcome;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] known;

    read_value(address, old_value);
    new_value = $urandom & writable_bits(address);
    if (new_value == old_value)
      new_value = ~old_value & writable_bits(address);
    if (is_config(address))
      begin_config_change(config_after_write(address, new_value));
    fork
      apb_transfer(1'b1, address, new_value, 4'hF, outcome);
      apb_reset_in_transfer(edges, offset_ns, with_core);
    join
    wait_both_ready();

    if (with_core) begin
      check_register(address);
    end else begin
      read_value(address, value);
      if (value != old_value && value != new_value)
        fail($sformatf("%03h read %08h after an APB reset during its write, expected %08h or %08h", address, value,
                       old_value, new_value));
      if (outcome.done && value != new_value)
        fail($sformatf("%03h write ended with apb_pready before the APB reset but was not done", address));
      if (is_config(address))
        end_config_change(value == new_value);
      else if (address == ADDR_AGE_PERIOD)
        age_period_value = value;
      else
        staging_write(address, value);
    end

    // No late or repeated write
    value = $urandom & writable_bits(address);
    write_ok(address, value);
    check_register(address);
    repeat (150) @(posedge clk);
    check_register(address);
  endtask

  // The first transfer after an APB reset is served, even with its setup phase inside the release
  task automatic transfer_after_apb_reset(int edges);
    logic [31:0] value;
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #(0.2 + 0.7 * edges);
    apb_rst_n = 1'b1;
    /*verilator unroll_disable*/
    repeat (edges) @(posedge apb_clk);
    value = $urandom;
    write_ok(ADDR_MROUTER0, value);
    check_register(ADDR_MROUTER0);
  endtask

  real apb_reset_offsets_ns [6] = '{0.05, 0.3, 0.5, 0.9, 4.0, 7.9};

  task automatic test_apb_reset();
    logic [11:0] targets [3];
    logic [31:0] status;
    int busy_seen;

    build_population(8, 2);
    set_config({$urandom, $urandom}, 1'b0, 8'd16);
    targets[0] = ADDR_AGE_PERIOD;
    targets[1] = key_stage_address(2, 1);
    targets[2] = srcaddr_stage_address(5);

    // Lookups go on through every APB reset
    res_ready_percent = 80;
    send_requests(1000000, TRAFFIC_MIXED);

    // APB reset at its minimum length in each cycle of a transfer
    for (int edges = 0; edges < 10; edges++)
      abandoned_write(targets[edges % 3], edges, 0.4 + 0.77 * edges, 1'b0);

    // First transfer after the release
    for (int edges = 0; edges < 3; edges++)
      transfer_after_apb_reset(edges);

    // APB reset during an entry write still in progress in the engine, then restaging
    busy_seen = 0;
    run_command(command_word(OP_SWEEP));
    for (int round = 0; round < 6; round++)
      restage_after_apb_reset(round, busy_seen);
    $display("entry writes still in progress after the APB reset: %0d of 6", busy_seen);

    // apb_pready falls at an apb_clk edge, whatever the offset of apb_rst_n within the cycle
    foreach (apb_reset_offsets_ns[i])
      apb_reset_inside_cycle(apb_reset_offsets_ns[i]);

    traffic_left = 0;
    wait_idle(100000);
    res_ready_percent = 100;
    check_counters();
  endtask

  task automatic restage_after_apb_reset(int round, inout int busy_seen);
    apb_outcome_t outcome;
    logic [127:0] key [3];
    logic [63:0] mh [3];
    logic [31:0] status;
    logic [31:0] word;
    logic [127:0] read_key;
    logic [63:0] read_mh;
    logic [95:0] read_age;
    int way;
    int index;
    bit old_whole;
    bit new_whole;

    way = round % 4;
    do
      index = $urandom_range(255, 0);
    while (!way_free(way, index));

    // Old entry in the table, new entry staged
    key[0] = {1'b0, random128() >> 1};
    key[1] = {1'b0, random128() >> 1};
    key[2] = {1'b0, random128() >> 1};
    mh[0] = {7'b0, $urandom, 25'($urandom)};
    mh[1] = {7'b0, $urandom, 25'($urandom)};
    mh[2] = {7'b0, $urandom, 25'($urandom)};
    write_entry(way, index, key[0], mh[0], '0);
    stage_entry(way, key[1], mh[1], '0);

    fork
      apb_transfer(1'b1, ADDR_CMD, command_word(OP_ENTRY_WRITE, way, index, 0, 0, WE_ALL), 4'hF, outcome);
      apb_reset_in_transfer(2 + round, 1.1 + 0.9 * round, 1'b0);
    join
    while (!apb_rst_n)
      @(posedge apb_clk);
    repeat (4) @(posedge apb_clk);

    // Restage at once, which STATUS.BUSY refuses while the write is pending
    read_value(ADDR_STATUS, status);
    busy_seen += status[0];
    busy_refusal_possible = 1'b1;
    stage_entry(way, key[2], mh[2], {$urandom, $urandom, $urandom});
    busy_refusal_possible = 1'b0;
    command_outstanding = 1'b1;
    read_value(ADDR_STATUS, status);
    while (status[0])
      read_value(ADDR_STATUS, status);
    command_outstanding = 1'b0;

    // The table holds the old or the new entry whole
    apb_transfer(1'b1, ADDR_CMD, command_word(OP_ENTRY_READ, way, index), 4'hF, outcome);
    read_value(ADDR_STATUS, status);
    while (status[0])
      read_value(ADDR_STATUS, status);
    for (int k = 0; k < 4; k++) begin
      read_value(key_stage_address(way, k), word);
      read_key[32*k +: 32] = word;
    end
    for (int k = 0; k < 2; k++) begin
      read_value(mh_stage_address(way, k), word);
      read_mh[32*k +: 32] = word;
    end
    for (int k = 0; k < 3; k++) begin
      read_value(age_stage_address(way, k), word);
      read_age[32*k +: 32] = word;
    end
    old_whole = read_key == key[0] && read_mh == mh[0] && read_age == 0;
    new_whole = read_key == key[1] && read_mh == mh[1] && read_age == 0;
    if (!old_whole && !new_whole)
      fail($sformatf("entry (%0d, %0d) mixed after an APB reset during its write: key %032h mh %014h age %024h",
                     way, index, read_key, read_mh, read_age));
    model_table.key[way][index] = read_key;
    model_table.mh[way][index] = read_mh;
    model_table.age_low[way][index] = '0;
    model_table.age_high[way][index] = '0;
    stage_key[way] = read_key;
    stage_mh[way] = read_mh;
    stage_age_low[way] = read_age;
    stage_age_high[way] = read_age;
  endtask

  task automatic test_crossing_resets();
    apb_outcome_t outcome;
    logic [31:0] value;
    real offsets [3] = '{0.15, 0.5, 0.85};

    build_population(6, 2);
    res_ready_percent = 60;
    send_requests(1000000, TRAFFIC_MIXED);

    // Core reset in each clk cycle of an APB transfer
    for (int c = 0; c < 64; c++) begin
      /*verilator unroll_disable*/
      foreach (offsets[f]) begin
        value = $urandom | 32'h1;

        // Lookups may see the new MROUTER0 until the reset clears it
        if ((c + f) % 2 == 0)
          begin_config_change(config_after_write(ADDR_MROUTER0, value));
        fork
          if ((c + f) % 2 == 0)
            apb_transfer(1'b1, ADDR_MROUTER0, value, 4'hF, outcome);
          else
            apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, outcome);
          begin
            @(posedge apb_clk);
            /*verilator unroll_disable*/
            repeat (c) @(posedge clk);
            #(offsets[f] * clk_period_ns);
            rst_n = 1'b0;
            #(4.0 * clk_period_ns);
            rst_n = 1'b1;
          end
        join
        if (!outcome.done)
          fail($sformatf("APB transfer with a core reset %0d cycles into it did not end", c));
        if ((c + f) % 2 == 1 && !outcome.error && outcome.data != ID_VALUE)
          fail($sformatf("ID read %08h with a core reset %0d cycles into it", outcome.data, c));
        wait_core_ready();
        check_register(ADDR_MROUTER0);
        repeat (100) @(posedge clk);
        check_register(ADDR_MROUTER0);
      end
    end

    // APB reset at its minimum length in each cycle of a transfer, with the core reset
    for (int edges = 0; edges < 10; edges++)
      abandoned_write(edges % 2 ? ADDR_AGE_PERIOD : ADDR_MROUTER1, edges, 0.3 + 0.71 * edges, 1'b1);

    // Both resets from a random state, then together with traffic and a command running
    build_population(4, 2);
    fork
      run_command(command_word(OP_REFRESH, population[0].way, population[0].index, 3, 1));
      begin
        repeat (30) @(posedge clk);
        apb_reset_in_transfer(0, 2.5, 1'b1);
      end
    join
    wait_both_ready();
    check_all_registers();

    traffic_left = 0;
    wait_idle(100000);
    res_ready_percent = 100;
    run_traffic(100, TRAFFIC_MIXED);
    check_counters();
  endtask

  // WORKLOAD
  longint measure_from;
  longint measure_to;
  longint measured_results;
  bit     workload_refreshing;

  task automatic refresh_loop();
    group_entry g;
    int port;
    int count;
    while (workload_refreshing) begin
      g = population[$urandom_range(population.size() - 1, 0)];
      port = $urandom_range(47, 0);
      count = (model_table.age_low[g.way][g.index][2*port +: 2] != 0) ? $urandom_range(3, 2) : 0;
      run_command(command_word(OP_REFRESH, g.way, g.index, port, count));
    end
  endtask

  task automatic test_workload();
    int windows;
    longint needed;

    build_population(24, 2, 2);
    set_config({$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom}, 1'b0, 8'd16);

    // Aging sweep and refreshes take every maintenance slot
    run_command(command_word(OP_SWEEP));
    workload_refreshing = 1'b1;
    fork
      refresh_loop();
    join_none

    gap_percent = 0;
    res_ready_percent = 100;
    send_requests(1000000, TRAFFIC_FIRST_BUCKET);
    repeat (600) @(posedge clk);
    clean_phase = 1'b1;
    ready_watch = 1'b1;
    repeat (64) @(posedge clk);

    windows = 60;
    measure_from = cycle + 2;
    measure_to = measure_from + 256 * windows;
    while (cycle <= measure_to)
      @(posedge clk);
    clean_phase = 1'b0;
    ready_watch = 1'b0;
    traffic_left = 0;
    workload_refreshing = 1'b0;
    wait_idle();
    while (command_outstanding)
      @(posedge clk);

    needed = 255 * windows;
    if (measured_results < needed)
      fail($sformatf("%0d results in %0d windows of 256 cycles, fewer than 255 per window", measured_results, windows));
    $display("FIGURE lookups_per_kcycle %0d", measured_results * 1000 / (256 * windows));
    $display("FIGURE hit_latency_cycles %0d", max_uncontended_hit_latency);
    $display("FIGURE hit_latency_worst_cycles %0d", max_first_bucket_hit_latency);
    $display("FIGURE window_start_ns %0d", longint'(real'(measure_from) * clk_period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(measure_to) * clk_period_ns));
  endtask

  // MODEL VECTORS
  logic [31:0]  vector_counts [0:1];
  logic [43:0]  vector_setup [0:4095];
  logic [287:0] vector_requests [0:1023];
  logic [63:0]  vector_results [0:1023];
  logic [63:0]  vector_expected [int];
  bit           vector_mode;

  task automatic test_vectors();
    request_t r;
    logic [43:0] write;
    $readmemh("tests/cases/model_counts.memh", vector_counts);
    $readmemh("tests/cases/model_setup.memh", vector_setup, 0, int'(vector_counts[0]) - 1);
    $readmemh("tests/cases/model_requests.memh", vector_requests, 0, int'(vector_counts[1]) - 1);
    $readmemh("tests/cases/model_results.memh", vector_results, 0, int'(vector_counts[1]) - 1);
    if (vector_counts[0] > 4096 || vector_counts[1] > 1024 || vector_counts[1] == 0)
      fail($sformatf("model vector counts %0d and %0d out of range", vector_counts[0], vector_counts[1]));

    for (int i = 0; i < int'(vector_counts[0]); i++) begin
      write = vector_setup[i];
      if (write[43:32] == ADDR_CMD)
        run_command(write[31:0]);
      else
        write_ok(write[43:32], write[31:0]);
    end

    vector_mode = 1'b1;
    for (int i = 0; i < int'(vector_counts[1]); i++) begin
      r = request_t'(vector_requests[i]);
      vector_expected[int'(r.tag)] = vector_results[i];
      if (vector_results[i][63:52] != r.tag)
        fail($sformatf("model vector %0d has result tag %03h for request tag %03h", i, vector_results[i][63:52], r.tag));
      send_queue.push_back(r);
    end
    wait_idle(200000);
    if (vector_expected.size() != 0)
      fail($sformatf("%0d model vector results never seen", vector_expected.size()));
    check_counters();
  endtask


  // RANDOM MIX
  task automatic test_random();
    group_entry g;
    int percents [4] = '{100, 90, 50, 20};
    int gaps [3] = '{0, 10, 40};
    int pick;

    build_population(10, 3);
    set_config({$urandom, $urandom}, 1'b0, 8'd16);
    /*verilator unroll_disable*/
    repeat (16) begin
      res_ready_percent = percents[$urandom_range(3, 0)];
      gap_percent = gaps[$urandom_range(2, 0)];
      send_requests(500, $urandom_range(TRAFFIC_LISTED, TRAFFIC_MIXED));
      repeat ($urandom_range(200, 20)) @(posedge clk);
      g = population[$urandom_range(population.size() - 1, 0)];
      case ($urandom_range(7, 0))
        0: write_ok(ADDR_MROUTER0 + 12'(4 * $urandom_range(1, 0)), $urandom);
        1: write_ok(ADDR_WALK_LIMIT, $urandom_range(8, 0));
        2: write_ok(ADDR_CTRL, {30'b0, 1'($urandom), 1'b0});
        3: run_command(command_word(OP_REFRESH, g.way, g.index, $urandom_range(47, 0), $urandom_range(3, 0)));
        4: begin
          stage_entry(g.way, g.key(), {model_table.mh[g.way][g.index][63:48], $urandom, 16'($urandom)},
                      model_table.age_low[g.way][g.index]);
          run_command(command_word(OP_ENTRY_WRITE, g.way, g.index, 0, 0, WE_MH));
        end
        5: apb_reset_pulse(0.1 * $urandom_range(79, 1), apb_period_ns * (3.0 + 0.1 * $urandom_range(20, 0)));
        6: begin
          core_reset_pulse(0.01 * $urandom_range(95, 5), 4.0 + 0.5 * $urandom_range(8, 0));
          wait_core_ready();
        end
        default: begin
          pick = $urandom_range(1, 0);
          fork
            apb_reset_pulse(0.1 * $urandom_range(79, 1), apb_period_ns * 3.0);
            if (pick == 1)
              core_reset_pulse(0.01 * $urandom_range(95, 5), 4.0);
          join
          wait_both_ready();
        end
      endcase
      wait_idle(60000);
      if (population.size() != 0 && model_table.key[population[0].way][population[0].index] == 0) begin
        forget_population();
        build_population(4, 3);
      end
      check_counters();
    end
    res_ready_percent = 100;
    gap_percent = 0;
  endtask

  // FINISH
  task automatic finish_run();
    if (outstanding.size() != 0)
      fail($sformatf("%0d lookups still in flight at the end", outstanding.size()));
    $display("%0d results in %0d cycles", results_total, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // WATCHDOG
  // About three times each run's length, so that a hung design fails in seconds.
  initial begin
    #1;
    case (test_name)
      "registers": watchdog_ns = 8.0e5;
      "aging":     watchdog_ns = 6.0e5;
      "vectors":   watchdog_ns = 4.0e5;
      default:     watchdog_ns = 3.0e5;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0417;
    void'($urandom(seed));
    apb_period_ns = 8.0;
    apb_phase_ns = 0.13 + 0.001 * $urandom_range(3000, 0);

    // Inputs are defined from time 0, with both resets asserted
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    req_valid = 1'b0;
    req_tag = '0;
    req_port = '0;
    req_prune = 1'b0;
    req_vlan = '0;
    req_ipv6 = 1'b0;
    req_group = '0;
    req_source = '0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Bench state
    error_count = 0;
    model_table = new();
    next_table = new();
    model_reset();
    request_sequence = 0;
    cycle = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_down = 1'b0;
    judge_core = 1'b0;
    core_events = 0;
    core_ready_cycle = 0;
    clean_phase = 1'b0;
    contexts_watch = 1'b0;
    ready_watch = 1'b0;
    last_ready_low = -1000;
    result_held = 1'b0;
    held_tag = '0;
    held_mask = '0;
    held_flags = '0;
    max_latency = 0;
    results_total = 0;
    first_bucket_hits = 0;
    max_first_bucket_hit_latency = 0;
    max_uncontended_hit_latency = 0;
    exact_walk_latencies = 0;
    walk_contexts = 0;
    apb_cycle = 0;
    apb_reset_edges = 0;
    judge_apb = 1'b0;
    apb_quiet_edges = 0;
    apb_abort_count = 0;
    gap_percent = 0;
    next_tag = 12'($urandom);
    res_ready_percent = 100;
    traffic_kind = TRAFFIC_MIXED;
    traffic_left = 0;
    prune_high_percent = 5;
    busy_refusal_possible = 1'b0;
    run_started = 1'b0;
    request_taken = 1'b0;
    measure_from = -1;
    measure_to = -1;
    measured_results = 0;
    workload_refreshing = 1'b0;
    vector_mode = 1'b0;
    apb_tickets_issued = 0;
    apb_tickets_done = 0;
    for (int i = 0; i < 256; i++)
      bucket_used[i] = 1'b0;

    run_clocks();
    start_up();
    read_walk_contexts();
    run_started = 1'b1;
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // RUNS
  // Each run is a process of its own, which keeps the generated functions small enough to compile quickly.
  bit run_started;

  function automatic bit known_test(string name);
    return name inside {"registers", "lookups", "backpressure", "maintenance", "aging", "core_reset", "apb_reset",
                        "crossing_resets", "workload", "vectors", "random"};
  endfunction

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "crossing_resets") begin
      test_crossing_resets();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "vectors") begin
      test_vectors();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "lookups") begin
      test_lookups();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "maintenance") begin
      test_maintenance();
      finish_run();
    end
  end

  initial begin
    #0.002;
    while (!run_started)
      @(posedge clk);
    if (test_name == "aging") begin
      test_aging();
      finish_run();
    end
  end

endmodule
