`timescale 1ns/1ps

package mgt_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_WALK_LIMIT   = 12'h008;
  localparam logic [11:0] ADDR_AGE_PERIOD   = 12'h00C;
  localparam logic [11:0] ADDR_MROUTER0     = 12'h010;
  localparam logic [11:0] ADDR_MROUTER1     = 12'h014;
  localparam logic [11:0] ADDR_STATUS       = 12'h018;
  localparam logic [11:0] ADDR_CMD          = 12'h01C;
  localparam logic [11:0] ADDR_CNT_LOOKUPS  = 12'h040;
  localparam logic [11:0] ADDR_CNT_HITS     = 12'h044;
  localparam logic [11:0] ADDR_CNT_MULTI    = 12'h048;
  localparam logic [11:0] ADDR_CNT_STEPS    = 12'h04C;
  localparam logic [11:0] ADDR_CNT_CUTS     = 12'h050;
  localparam logic [11:0] ADDR_CNT_OVERRUNS = 12'h054;

  localparam logic [31:0] ID_VALUE         = 32'h4D47_0801;
  localparam logic [31:0] AGE_PERIOD_RESET = 32'h0004_0000;
  localparam logic [7:0]  WALK_LIMIT_RESET = 8'd16;

  // LIMITS
  localparam int RESULT_CREDITS          = 16;
  localparam int DRAIN_CYCLES_PER_BUCKET = 24;
  localparam int DRAIN_CYCLES_FIXED      = 600;

  function automatic logic [11:0] key_stage_address(int way, int k);
    return 12'h100 + 12'(way * 'h40) + 12'(4 * k);
  endfunction

  function automatic logic [11:0] mh_stage_address(int way, int k);
    return 12'h110 + 12'(way * 'h40) + 12'(4 * k);
  endfunction

  function automatic logic [11:0] age_stage_address(int way, int k);
    return 12'h120 + 12'(way * 'h40) + 12'(4 * k);
  endfunction

  function automatic logic [11:0] srcaddr_stage_address(int k);
    return 12'h200 + 12'(4 * k);
  endfunction

  function automatic logic [11:0] srclist_stage_address(int k);
    return 12'h220 + 12'(4 * k);
  endfunction

  // COMMANDS
  localparam logic [2:0] OP_NONE         = 3'd0;
  localparam logic [2:0] OP_ENTRY_READ   = 3'd1;
  localparam logic [2:0] OP_ENTRY_WRITE  = 3'd2;
  localparam logic [2:0] OP_REFRESH      = 3'd3;
  localparam logic [2:0] OP_BUCKET_READ  = 3'd4;
  localparam logic [2:0] OP_BUCKET_WRITE = 3'd5;
  localparam logic [2:0] OP_DRAIN        = 3'd6;
  localparam logic [2:0] OP_SWEEP        = 3'd7;

  localparam logic [2:0] WE_KEY = 3'b001;
  localparam logic [2:0] WE_MH  = 3'b010;
  localparam logic [2:0] WE_AGE = 3'b100;
  localparam logic [2:0] WE_ALL = 3'b111;

  function automatic logic [31:0] command_word(logic [2:0] op, int way = 0, int index = 0, int port = 0,
                                               int count = 0, logic [2:0] write_enables = 3'b000);
    logic [31:0] word;
    word = '0;
    word[2:0]   = op;
    word[5:4]   = 2'(way);
    word[15:8]  = 8'(index);
    word[21:16] = 6'(port);
    word[25:24] = 2'(count);
    word[30:28] = write_enables;
    return word;
  endfunction

  // RESULT FLAGS
  localparam int FLAG_GROUP_HIT     = 0;
  localparam int FLAG_SOURCE_LISTED = 1;
  localparam int FLAG_WALK_CUT      = 2;
  localparam int FLAG_MULTI_HIT     = 3;

  localparam logic [47:0] ALL_PORTS = {48{1'b1}};

  // REQUESTS AND RESULTS
  typedef struct packed {
    logic [11:0]  tag;
    logic [5:0]   port;
    logic         prune;
    logic [11:0]  vlan;
    logic         ipv6;
    logic [127:0] group;
    logic [127:0] source;
  } request_t;

  typedef struct packed {
    logic [47:0] mask;
    logic [47:0] dont_care;   // ports whose count a sweep step may or may not have reached
    logic [3:0]  flags;
    logic [8:0]  buckets;     // buckets read, 1 for a lookup that reads only its first
  } expected_t;

  typedef struct packed {
    logic [47:0] mrouter;
    logic        flood;
    logic [7:0]  walk_limit;
  } lookup_config_t;

  // KEY AND INDEX
  function automatic logic [7:0] crc8(logic [126:0] message);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 126; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [127:0] make_key(logic ipv6, logic [11:0] vlan, logic [127:0] group);
    if (ipv6)
      return {1'b1, 1'b1, vlan[11:6], group[119:0]};
    return {1'b1, 1'b0, vlan[11:6], 88'b0, group[31:0]};
  endfunction

  function automatic logic [7:0] make_index(logic [127:0] key, logic [11:0] vlan);
    return crc8(key[126:0]) ^ {2'b00, vlan[5:0]};
  endfunction

  function automatic logic [127:0] make_source(logic ipv6, logic [127:0] source);
    if (ipv6)
      return source;
    return {96'b0, source[31:0]};
  endfunction

  // TABLE MODEL
  // Each age count is held as a range, because a sweep step races with lookups and commands.
  class table_model;
    logic [127:0] key      [4][256];
    logic [63:0]  mh       [4][256];
    logic [95:0]  age_low  [4][256];
    logic [95:0]  age_high [4][256];
    bit           touched  [4][256];   // AGE word written while a sweep may run
    logic [255:0] srcaddr  [256];
    logic [127:0] srclist  [256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++) begin
          key[w][i] = '0;
          mh[w][i] = '0;
          age_low[w][i] = '0;
          age_high[w][i] = '0;
          touched[w][i] = 1'b0;
        end
      for (int i = 0; i < 256; i++) begin
        srcaddr[i] = '0;
        srclist[i] = '0;
      end
    endfunction

    // Element by element, since Verilator unrolls a whole-array copy
    function void copy_from(table_model other);
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++) begin
          key[w][i] = other.key[w][i];
          mh[w][i] = other.mh[w][i];
          age_low[w][i] = other.age_low[w][i];
          age_high[w][i] = other.age_high[w][i];
          touched[w][i] = other.touched[w][i];
        end
      for (int i = 0; i < 256; i++) begin
        srcaddr[i] = other.srcaddr[i];
        srclist[i] = other.srclist[i];
      end
    endfunction

    function void set_age(int way, int index, logic [95:0] age, bit sweep_running);
      age_low[way][index] = age;
      age_high[way][index] = age;
      if (sweep_running)
        touched[way][index] = 1'b1;
    endfunction

    function void set_port_age(int way, int index, int port, logic [1:0] count, bit sweep_running);
      age_low[way][index][2*port +: 2] = count;
      age_high[way][index][2*port +: 2] = count;
      if (sweep_running)
        touched[way][index] = 1'b1;
    endfunction

    // A word written during the sweep may have been written before its step, so only its
    // lower bound moves down.
    function void finish_sweep();
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++) begin
          for (int p = 0; p < 48; p++) begin
            if (age_low[w][i][2*p +: 2] != 0)
              age_low[w][i][2*p +: 2] = age_low[w][i][2*p +: 2] - 2'd1;
            if (!touched[w][i] && age_high[w][i][2*p +: 2] != 0)
              age_high[w][i][2*p +: 2] = age_high[w][i][2*p +: 2] - 2'd1;
          end
          touched[w][i] = 1'b0;
        end
    endfunction

    // Age ranges as seen while a sweep runs
    function void port_view(int way, int index, bit sweep_running, output logic [47:0] member, output logic [47:0] unsure);
      logic [1:0] low;
      logic [1:0] high;
      for (int p = 0; p < 48; p++) begin
        low = age_low[way][index][2*p +: 2];
        high = age_high[way][index][2*p +: 2];
        if (sweep_running && low != 0)
          low = low - 2'd1;
        member[p] = (low != 0);
        unsure[p] = (low == 0) && (high != 0);
      end
    endfunction
  endclass

  // LOOKUP RULES
  function automatic expected_t predict(table_model t, lookup_config_t c, request_t r, bit sweep_running);
    expected_t e;
    logic [127:0] key;
    logic [7:0] index;
    logic [127:0] source;
    int hits;
    int hit_way;
    logic [47:0] member;
    logic [47:0] unsure;
    logic [47:0] mode;
    logic [47:0] listed;
    logic [47:0] select;
    logic [7:0] bucket;
    logic [255:0] addresses;
    logic [127:0] lists;
    int count;
    int limit;

    key = make_key(r.ipv6, r.vlan, r.group);
    index = make_index(key, r.vlan);
    source = make_source(r.ipv6, r.source);
    hits = 0;
    hit_way = 0;
    if (!r.ipv6 || r.group[127:120] == 8'hff)
      for (int w = 0; w < 4; w++)
        if (t.key[w][index] == key) begin
          hits++;
          hit_way = w;
        end

    e = '0;
    e.buckets = 9'd1;
    if (hits != 1) begin
      e.mask = c.flood ? ALL_PORTS : c.mrouter;
      e.flags[FLAG_MULTI_HIT] = (hits > 1);
    end else begin
      e.flags[FLAG_GROUP_HIT] = 1'b1;
      t.port_view(hit_way, index, sweep_running, member, unsure);
      mode = t.mh[hit_way][index][47:0];
      listed = '0;

      // Source walk
      if (t.mh[hit_way][index][56]) begin
        bucket = t.mh[hit_way][index][55:48];
        limit = (c.walk_limit == 0) ? 1 : int'(c.walk_limit);
        count = 1;
        forever begin
          addresses = t.srcaddr[bucket];
          lists = t.srclist[bucket];
          if (lists[96] && addresses[127:0] == source) begin
            listed = lists[47:0];
            e.flags[FLAG_SOURCE_LISTED] = 1'b1;
            break;
          end
          if (lists[97] && addresses[255:128] == source) begin
            listed = lists[95:48];
            e.flags[FLAG_SOURCE_LISTED] = 1'b1;
            break;
          end
          if (!lists[106])
            break;
          if (count >= limit) begin
            e.flags[FLAG_WALK_CUT] = 1'b1;
            break;
          end
          count++;
          bucket = lists[105:98];
        end
        e.buckets = 9'(count);
      end

      select = mode ^ listed;
      e.mask = (member & select) | c.mrouter;
      e.dont_care = unsure & select & ~c.mrouter;
    end

    if (r.prune && r.port < 6'd48) begin
      e.mask[r.port] = 1'b0;
      e.dont_care[r.port] = 1'b0;
    end
    return e;
  endfunction

  function automatic bit result_matches(expected_t e, logic [47:0] mask, logic [3:0] flags);
    return flags == e.flags && ((mask ^ e.mask) & ~e.dont_care) == 48'b0;
  endfunction

  // A lookup between its request transfer and its result transfer
  class lookup_record;
    request_t  request;
    longint    order;
    longint    start_cycle;
    expected_t candidates[$];
    bit        first_bucket;   // every candidate reads only the first bucket
    bit        clean;          // latency must be exactly 7
    bit        walks;          // some candidate reads a further bucket
    bit        timed;          // req_valid and res_ready high over the whole flight
    int        ready_lows;     // cycles with req_ready low during the flight

    function void add(expected_t e);
      foreach (candidates[i])
        if (candidates[i] == e)
          return;
      candidates.push_back(e);
      first_bucket = 1'b1;
      walks = 1'b0;
      foreach (candidates[i]) begin
        if (candidates[i].buckets != 1)
          first_bucket = 1'b0;
        if (candidates[i].buckets > 1)
          walks = 1'b1;
      end
    endfunction
  endclass

  // A configured group and the sources of its chain
  class group_entry;
    bit           ipv6;
    logic [11:0]  vlan;
    logic [127:0] group;
    int           way;
    int           index;
    int           chain[$];         // buckets from the head
    logic [127:0] sources[$];       // listed sources, first occurrence only
    int           depths[$];        // bucket count at which each source is found
    bit           loops;
    bit           multi;            // key also stored in another way

    function logic [127:0] key();
      return make_key(ipv6, vlan, group);
    endfunction
  endclass

endpackage
