// Memory-order buffer testbench
`timescale 1ns/1ps

// Stimulus
package mob_stim_pkg;

  import mob_ref_pkg::*;

  typedef struct packed {
    logic        valid;
    logic [39:0] addr;
    logic [1:0]  size;
    logic [2:0]  slot;
    logic        protect;
    int          id;
  } load_op_t;

  typedef struct packed {
    logic        valid;
    logic [39:0] addr;
    logic [63:0] data;
    logic [7:0]  mask;
    int          id;
  } store_op_t;

  // One cycle of requests, with retire pulses and an optional L1 ready override (1: low, 2: high)
  typedef struct packed {
    load_op_t   ld0;
    load_op_t   ld1;
    store_op_t  st;
    logic       commit;
    logic       rollback;
    logic [1:0] l1;
  } bundle_t;

  int next_id = 1;

  function automatic int new_id();
    next_id++;
    return next_id - 1;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [7:0] random_mask();
    int kind;
    kind = $urandom % 10;
    if (kind < 3) return 8'hff;
    if (kind < 5) return 8'h0f << (4 * ($urandom % 2));
    if (kind < 6) return 8'h03 << (2 * ($urandom % 4));
    if (kind < 7) return 8'h01 << ($urandom % 8);
    return 8'($urandom % 255 + 1);
  endfunction

  function automatic load_op_t make_load(logic [39:0] addr, logic [1:0] size, bit protect, logic [2:0] slot);
    load_op_t op;
    op.valid = 1;
    op.size = size;
    op.addr = {addr[39:3], addr[2:0] & ~3'((1 << size) - 1)};
    op.slot = slot;
    op.protect = protect;
    op.id = new_id();
    return op;
  endfunction

  function automatic store_op_t make_store(logic [39:0] addr, logic [7:0] mask, logic [63:0] data);
    store_op_t op;
    op.valid = 1;
    op.addr = addr;
    op.mask = mask;
    op.data = data;
    op.id = new_id();
    return op;
  endfunction

  function automatic bundle_t renew_ids(bundle_t in);
    bundle_t out;
    out = in;
    if (out.ld0.valid) out.ld0.id = new_id();
    if (out.ld1.valid) out.ld1.id = new_id();
    if (out.st.valid) out.st.id = new_id();
    return out;
  endfunction

  // Sustained traffic without bank conflicts: two loads and a store in every cycle of a region, loads alone in
  // the four cycles before the retire pulse
  class workload_source;
    mob_model    model;
    int          phase;
    int          stores_left;
    int          loads_left;
    int          first_id;
    bit          fault_seen;
    bit          alias_planned;
    bit          stop;
    logic [36:0] region_loads[$];
    logic [36:0] recent_stores[$];
    int          regions;
    int          region_commits;
    int          region_rollbacks;
    int          alias_stores;

    function new(mob_model m);
      model = m;
      phase = 0;
      stores_left = 0;
      loads_left = 0;
      first_id = 0;
      fault_seen = 0;
      alias_planned = 0;
      stop = 0;
      regions = 0;
      region_commits = 0;
      region_rollbacks = 0;
      alias_stores = 0;
      start_region();
    endfunction

    function void start_region();
      phase = 0;
      stores_left = 8 + $urandom % 9;
      first_id = next_id;
      fault_seen = 0;
      alias_planned = chance(30);
      region_loads.delete();
      regions++;
    endfunction

    function void on_reset();
      start_region();
    endfunction

    function logic [39:0] random_addr(int bank);
      logic [39:0] addr;
      addr = {$urandom, $urandom} & 40'hff_ffff_ffff;
      if (bank >= 0) addr[3] = bank[0];
      return addr;
    endfunction

    function logic [39:0] load_addr(int bank);
      logic [39:0] candidates[$];
      foreach (recent_stores[i]) if (recent_stores[i][0] == bank[0]) candidates.push_back({recent_stores[i], 3'b0});
      if (candidates.size() > 0 && chance(35)) return candidates[$urandom % candidates.size()] | 40'($urandom % 8);
      return random_addr(bank);
    endfunction

    // Choose a load that shares no way SRAM with the other port
    function load_op_t pick_load(int bank, bit retire_now, load_op_t other);
      load_op_t op;
      int       way;
      int       other_way;
      int       fill;
      for (int tries = 0; tries < 40; tries++) begin
        op = make_load(load_addr(bank < 0 ? int'($urandom % 2) : bank), 2'($urandom % 4), chance(75), 3'($urandom % 8));
        if (!op.protect) return op;
        fill = retire_now ? 0 : model.fill_count[set_index(op.addr[39:3])];
        if (other.valid && other.protect && other.addr[3] == op.addr[3]) begin
          other_way = retire_now ? 0 : model.fill_count[set_index(other.addr[39:3])];
          if (set_index(other.addr[39:3]) == set_index(op.addr[39:3])) way = other_way + 1;
          else if (fill == other_way) continue;
          else way = fill;
        end else way = fill;
        if (way < SET_WAYS - 1) return op;
      end
      op.protect = 0;
      return op;
    endfunction

    function store_op_t pick_store(int bank);
      logic [36:0] dword;
      int          kind;
      kind = $urandom % 100;
      if (alias_planned && region_loads.size() > 0 && kind < 12) begin
        dword = region_loads[$urandom % region_loads.size()];
        if (dword[0] == bank[0]) begin
          alias_planned = 0;
          alias_stores++;
          return make_store({dword, 3'($urandom)}, random_mask(), random64());
        end
      end
      // continue the line of the last store, so that lines take several entries
      if (recent_stores.size() > 0 && kind >= 80) begin
        dword = recent_stores[recent_stores.size() - 1];
        dword[2:0] = 3'({$urandom % 4, bank[0]});
        return make_store({dword, 3'($urandom)}, random_mask(), random64());
      end
      if (recent_stores.size() > 0 && kind < 25) begin
        dword = recent_stores[$urandom % recent_stores.size()];
        if (kind < 18) dword[2:0] = 3'({$urandom % 4, bank[0]});
        if (dword[0] == bank[0]) return make_store({dword, 3'($urandom)}, random_mask(), random64());
      end
      return make_store(random_addr(bank), random_mask(), random64());
    endfunction

    function void remember(bundle_t b);
      if (b.st.valid) begin
        recent_stores.push_back(b.st.addr[39:3]);
        if (recent_stores.size() > 24) void'(recent_stores.pop_front());
      end
      if (b.ld0.valid && b.ld0.protect) region_loads.push_back(b.ld0.addr[39:3]);
      if (b.ld1.valid && b.ld1.protect) region_loads.push_back(b.ld1.addr[39:3]);
    endfunction

    function bundle_t full_bundle(bit retire_now);
      bundle_t b;
      int      bank;
      b = '0;
      bank = $urandom % 2;
      b.st = pick_store(bank);
      bank = b.st.addr[3];
      b.ld0 = pick_load(1 - bank, retire_now, b.ld1);
      b.ld1 = pick_load(1 - bank, retire_now, b.ld0);
      return b;
    endfunction

    // Hand bundles back through an output argument, because the simulator may turn an if-else of
    // assignments from calls into selects that make both calls
    function void next(int cycle, output bundle_t out);
      out = generate_bundle(cycle);
    endfunction

    function bundle_t generate_bundle(int cycle);
      bundle_t b;
      b = '0;
      while (model.fault_events.size() > 0)
        if (model.fault_events.pop_front() >= first_id) fault_seen = 1;
      model.replay_events.delete();
      if (stop && phase == 0 && stores_left == 0) return b;
      case (phase)
        0: begin
          b = full_bundle(0);
          stores_left--;
          if (stores_left == 0) begin
            phase = 1;
            loads_left = 4;
          end
        end
        1: begin
          b.ld0 = pick_load(-1, 0, b.ld1);
          b.ld1 = pick_load(-1, 0, b.ld0);
          loads_left--;
          if (loads_left == 0) phase = 2;
        end
        default: begin
          if (cycle < model.last_store_cycle + RETIRE_GAP) begin
            b.ld0 = pick_load(-1, 0, b.ld1);
          end else begin
            if (fault_seen) begin
              b.rollback = 1;
              region_rollbacks++;
            end else begin
              b.commit = 1;
              region_commits++;
            end
            if (stop) begin
              phase = 0;
              stores_left = 0;
              return b;
            end
            start_region();
            begin
              bundle_t first;
              first = full_bundle(1);
              b.ld0 = first.ld0;
              b.ld1 = first.ld1;
              b.st = first.st;
            end
            stores_left--;
          end
        end
      endcase
      remember(b);
      return b;
    endfunction
  endclass

  // Random regions with reruns after a fault or a replay
  class random_source;
    mob_model    model;
    int          load_percent;
    int          store_percent;
    int          protect_percent;
    int          narrow_percent;
    int          max_bundles;
    int          max_stores;
    int          rollback_percent;
    int          l1_stall_percent;
    int          line_percent;
    int          replay_percent;
    logic [36:0] committed_dwords[$];
    logic [33:0] last_line;
    logic [28:0] tags[8];
    logic [4:0]  groups[4];
    bit          narrow;
    bit          stop;
    bit          idle;

    bundle_t     region[$];
    int          position;
    int          state;
    int          backoff_until;
    int          attempt_first_id;
    bit          unprotect;
    bit          fault_seen;
    bit          replay_seen;
    int          replay_counts[int];
    int          id_slot[int];
    int          region_start;
    int          region_reruns;
    int          errors;

    int          l1_policy;
    int          l1_percent;
    int          l1_until;

    int          regions;
    int          region_commits;
    int          region_rollbacks;
    int          reruns;
    int          max_replays;

    localparam int REPLAY_BOUND = 16;
    localparam int REGION_CYCLE_BOUND = 4000;

    function new(mob_model m);
      model = m;
      load_percent = 60;
      store_percent = 50;
      protect_percent = 60;
      narrow_percent = 25;
      max_bundles = 16;
      max_stores = 20;
      rollback_percent = 12;
      l1_stall_percent = 15;
      line_percent = 30;
      replay_percent = 25;
      last_line = '0;
      for (int i = 0; i < 8; i++) tags[i] = 29'($urandom);
      for (int i = 0; i < 4; i++) groups[i] = 5'($urandom);
      stop = 0;
      idle = 1;
      errors = 0;
      l1_policy = 0;
      l1_percent = 100;
      l1_until = 0;
      regions = 0;
      region_commits = 0;
      region_rollbacks = 0;
      reruns = 0;
      max_replays = 0;
      state = 0;
      position = 0;
      region_start = 0;
      backoff_until = 0;
      attempt_first_id = 0;
      unprotect = 0;
      fault_seen = 0;
      replay_seen = 0;
      region_reruns = 0;
      narrow = 0;
    endfunction

    function logic [39:0] pick_addr();
      logic [4:0] group;
      logic [2:0] dword;
      group = narrow ? groups[0] : groups[$urandom % 4];
      dword = narrow ? 3'($urandom % 2) : 3'($urandom % 8);
      return {tags[$urandom % (narrow ? 8 : 4)], group, dword, 3'($urandom)};
    endfunction

    function void new_region(int cycle);
      int count;
      int stores;
      region.delete();
      narrow = chance(narrow_percent);
      count = 1 + $urandom % max_bundles;
      stores = 0;
      for (int i = 0; i < count; i++) begin
        bundle_t b;
        b = '0;
        if (chance(load_percent)) b.ld0 = make_load(pick_addr(), 2'($urandom % 4), chance(protect_percent), 3'($urandom));
        if (chance(load_percent)) b.ld1 = make_load(pick_addr(), 2'($urandom % 4), chance(protect_percent), 3'($urandom));
        if (stores < max_stores && chance(store_percent)) begin
          b.st = make_store(pick_addr(), random_mask(), random64());
          if (stores > 0 && chance(line_percent)) b.st.addr[39:6] = last_line;
          last_line = b.st.addr[39:6];
          stores++;
        end
        if (!b.ld0.valid && !b.ld1.valid && !b.st.valid) b.ld0 = make_load(pick_addr(), 3, chance(protect_percent), 3'($urandom));
        region.push_back(b);
      end

      // Open some regions with one byte stored to a doubleword that an earlier region committed and an 8-byte
      // load of it, so that the load replays until the committed store has drained
      if (committed_dwords.size() > 0 && chance(replay_percent)) begin
        logic [36:0] dword;
        dword = committed_dwords[$urandom % committed_dwords.size()];
        region[0].st = make_store({dword, 3'b0}, 8'h01 << ($urandom % 8), random64());
        if (region.size() < 2) region.push_back('0);
        region[1].ld0 = make_load({dword, 3'b0}, 3, 0, 0);
      end
      region_start = cycle;
      region_reruns = 0;
      unprotect = 0;
      regions++;
      start_attempt();
    endfunction

    function void start_attempt();
      position = 0;
      state = 0;
      attempt_first_id = next_id;
      fault_seen = 0;
      replay_seen = 0;
      id_slot.delete();
    endfunction

    function void on_reset();
      idle = 1;
    endfunction

    function void poll();
      while (model.fault_events.size() > 0)
        if (model.fault_events.pop_front() >= attempt_first_id) fault_seen = 1;
      while (model.replay_events.size() > 0) begin
        int id;
        id = model.replay_events.pop_front();
        if (id >= attempt_first_id && id_slot.exists(id)) begin
          int key;
          replay_seen = 1;
          key = id_slot[id];
          replay_counts[key] = replay_counts.exists(key) ? replay_counts[key] + 1 : 1;
          if (replay_counts[key] > max_replays) max_replays = replay_counts[key];
          if (replay_counts[key] > REPLAY_BOUND) begin
            errors++;
            $display("MISMATCH cycle %0d: load %0d of the region replayed %0d times, over the bound of %0d (R1)",
                     model.cycle, key, replay_counts[key], REPLAY_BOUND);
          end
        end
      end
    endfunction

    function bundle_t issue();
      bundle_t b;
      b = renew_ids(region[position]);
      if (unprotect) begin
        b.ld0.protect = 0;
        b.ld1.protect = 0;
      end
      if (b.ld0.valid) id_slot[b.ld0.id] = 2 * position;
      if (b.ld1.valid) id_slot[b.ld1.id] = 2 * position + 1;
      position++;
      if (position == region.size()) state = 1;
      return b;
    endfunction

    function void next(int cycle, output bundle_t out);
      out = generate_bundle(cycle);
    endfunction

    function bundle_t generate_bundle(int cycle);
      bundle_t b;
      b = '0;
      poll();
      if (idle) begin
        if (stop) return b;
        idle = 0;
        replay_counts.delete();
        new_region(cycle);
      end
      if (cycle - region_start > REGION_CYCLE_BOUND && state != 3) begin
        errors++;
        $display("MISMATCH cycle %0d: a region started in cycle %0d has not committed (forward progress)", cycle, region_start);
        region_start = cycle;
      end
      case (state)
        0: return issue();
        1: begin
          if (cycle < model.last_store_cycle + RETIRE_GAP || cycle < model.last_load_cycle + FWD_LATENCY + 1) return b;
          if (fault_seen || replay_seen || chance(rollback_percent)) begin
            b.rollback = 1;
            region_rollbacks++;
            if (fault_seen) unprotect = 1;
            if (!fault_seen && !replay_seen && chance(40)) begin
              idle = 1;
              return b;
            end
            reruns++;
            region_reruns++;
            backoff_until = cycle + 1 + (region_reruns < 16 ? 4 * region_reruns : 64);
            state = 2;
            return b;
          end
          b.commit = 1;
          region_commits++;
          replay_counts.delete();
          foreach (region[i]) if (region[i].st.valid) committed_dwords.push_back(region[i].st.addr[39:3]);
          while (committed_dwords.size() > 16) void'(committed_dwords.pop_front());
          idle = 1;
          if (!stop && chance(50)) begin
            bundle_t first;
            idle = 0;
            new_region(cycle);
            first = issue();
            b.ld0 = first.ld0;
            b.ld1 = first.ld1;
            b.st = first.st;
          end
          return b;
        end
        2: begin
          if (cycle < backoff_until) return b;
          start_attempt();
          return issue();
        end
        default: return b;
      endcase
    endfunction

    // L1 back-pressure in phases
    function void l1_ready(int cycle, output bit ready);
      ready = l1_decide(cycle);
    endfunction

    function bit l1_decide(int cycle);
      if (cycle >= l1_until) begin
        int kind;
        kind = $urandom % 100;
        l1_until = cycle + 30 + $urandom % 150;
        if (kind < l1_stall_percent) begin
          l1_policy = 0;
          l1_until = cycle + 10 + $urandom % 50;
        end else if (kind < 45) l1_policy = 1;
        else begin
          l1_policy = 2;
          l1_percent = 20 + $urandom % 70;
        end
      end
      if (l1_policy == 0) return 0;
      if (l1_policy == 1) return 1;
      return chance(l1_percent);
    endfunction
  endclass

endpackage

module mob_tb;

  import mob_ref_pkg::*;
  import mob_stim_pkg::*;

  localparam int MODE_IDLE     = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM   = 2;

  localparam int L1_ALWAYS  = 0;
  localparam int L1_NEVER   = 1;
  localparam int L1_PERCENT = 2;
  localparam int L1_SOURCE  = 3;

  localparam int FILL_RANDOM    = 0;
  localparam int FILL_ALWAYS    = 1;
  localparam int FILL_NEVER     = 2;
  localparam int FILL_ALTERNATE = 3;

  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] ALIAS_COUNT    = 12'h008;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h00c;
  localparam logic [11:0] STALL_COUNT    = 12'h010;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ld0_valid;
  logic         ld1_valid;
  logic [39:0]  ld0_addr;
  logic [39:0]  ld1_addr;
  logic [1:0]   ld0_size;
  logic [1:0]   ld1_size;
  logic [2:0]   ld0_slot;
  logic [2:0]   ld1_slot;
  logic         ld0_protect;
  logic         ld1_protect;
  logic         ld0_ready;
  logic         ld1_ready;
  logic         st_valid;
  logic [39:0]  st_addr;
  logic [63:0]  st_data;
  logic [7:0]   st_mask;
  logic         st_ready;
  logic         fwd0_valid;
  logic         fwd1_valid;
  logic [63:0]  fwd0_data;
  logic [63:0]  fwd1_data;
  logic [7:0]   fwd0_mask;
  logic [7:0]   fwd1_mask;
  logic         fwd0_replay;
  logic         fwd1_replay;
  logic         ret_commit;
  logic         ret_rollback;
  logic         alias_fault;
  logic [2:0]   alias_slot;
  logic         alias_overflow;
  logic         l1_wr_valid;
  logic [33:0]  l1_wr_addr;
  logic [511:0] l1_wr_data;
  logic [63:0]  l1_wr_mask;
  logic         l1_wr_ready;
  logic [511:0] fill_in_data;
  logic [63:0]  fill_in_ecc;
  logic [23:0]  fill_in_ctrl;
  logic [511:0] fill_out_data;
  logic [63:0]  fill_out_ecc;
  logic [23:0]  fill_out_ctrl;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  mob dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld0_valid      (ld0_valid),
    .ld1_valid      (ld1_valid),
    .ld0_addr       (ld0_addr),
    .ld1_addr       (ld1_addr),
    .ld0_size       (ld0_size),
    .ld1_size       (ld1_size),
    .ld0_slot       (ld0_slot),
    .ld1_slot       (ld1_slot),
    .ld0_protect    (ld0_protect),
    .ld1_protect    (ld1_protect),
    .ld0_ready      (ld0_ready),
    .ld1_ready      (ld1_ready),
    .st_valid       (st_valid),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_mask        (st_mask),
    .st_ready       (st_ready),
    .fwd0_valid     (fwd0_valid),
    .fwd1_valid     (fwd1_valid),
    .fwd0_data      (fwd0_data),
    .fwd1_data      (fwd1_data),
    .fwd0_mask      (fwd0_mask),
    .fwd1_mask      (fwd1_mask),
    .fwd0_replay    (fwd0_replay),
    .fwd1_replay    (fwd1_replay),
    .ret_commit     (ret_commit),
    .ret_rollback   (ret_rollback),
    .alias_fault    (alias_fault),
    .alias_slot     (alias_slot),
    .alias_overflow (alias_overflow),
    .l1_wr_valid    (l1_wr_valid),
    .l1_wr_addr     (l1_wr_addr),
    .l1_wr_data     (l1_wr_data),
    .l1_wr_mask     (l1_wr_mask),
    .l1_wr_ready    (l1_wr_ready),
    .fill_in_data   (fill_in_data),
    .fill_in_ecc    (fill_in_ecc),
    .fill_in_ctrl   (fill_in_ctrl),
    .fill_out_data  (fill_out_data),
    .fill_out_ecc   (fill_out_ecc),
    .fill_out_ctrl  (fill_out_ctrl),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  mob_model       model;
  workload_source workload;
  random_source   traffic;
  string          test;
  string          subtest;
  int             seed;
  real            clk_period;
  real            pclk_phase;
  int             cycle;
  int             errors;
  event           cycle_done;
  bit             clocks_on;

  int             mode;
  int             l1_mode;
  int             l1_percent;
  int             fill_mode;
  int             reset_from;
  int             reset_until;
  bit             check_reset_readies;
  bit             report_progress;

  bundle_t        current;
  bundle_t        queue_in[$];
  bundle_t        script[$];

  int             offered_cycles;
  int             offered_ops;
  int             ready_low_cycles;
  int             load_stall_cycles;
  int             store_stall_cycles;
  int             held_cycles;
  int             load_held_cycles;
  int             longest_load_hold;
  int             fewest_entries_held;
  int             recent_entries;
  int             entries_history[$];
  int             last_protected_load;
  int             r6_outcomes[6];
  int             pair_held_cycles;
  bit             commit_request;
  bit             store_ready_due;
  bit             merged_store_last;
  bit             store_ready_wrong;

  real            apb_start_time;
  real            apb_done_time;

  // Clocks
  initial begin
    clk = 0;
    pclk = 0;
    clocks_on = 0;
    wait (clocks_on);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1;
        #(clk_period / 2.0);
        clk = 0;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1;
          #5.0;
          pclk = 0;
          #5.0;
        end
      end
    join_none
  end

  // Reporting
  function automatic void fail(string what);
    errors++;
    $display("MISMATCH cycle %0d [%s]: %s", cycle, subtest, what);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + traffic.errors;
  endfunction

  function automatic void finish_run();
    $display("summary: cycles %0d loads %0d stores %0d merges %0d forwarded %0d replays %0d faults %0d overflows %0d commits %0d rollbacks %0d line writes %0d",
             cycle, model.loads, model.stores, model.merges, model.forwarded, model.replays, model.faults,
             model.overflows, model.commits, model.rollbacks, model.line_writes);
    $display("ready holds: longest load-port hold %0d cycles, store port held with %0d entries at least",
             longest_load_hold, fewest_entries_held);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() > 0) $display("BENCH FAIL (%0d mismatches)", total_errors());
    else $display("BENCH PASS");
    $finish;
  endfunction

  // Core side, once per rising edge of clk
  function automatic bit bundle_busy();
    return current.ld0.valid || current.ld1.valid || current.st.valid;
  endfunction

  function automatic void core_edge();
    bit ld0_accept;
    bit ld1_accept;
    bit st_accept;
    bit line_accept;
    bit all_offered;
    int used_before;
    int merges_before;
    int discarded;
    int counted;

    model.begin_cycle(cycle, rst_n, $realtime - clk_period);
    model.test_name = subtest;
    model.check_fwd(0, fwd0_valid, fwd0_data, fwd0_mask, fwd0_replay);
    model.check_fwd(1, fwd1_valid, fwd1_data, fwd1_mask, fwd1_replay);
    model.check_alias(alias_fault, alias_slot, alias_overflow);
    model.check_ports(ld0_ready, ld1_ready, st_ready, l1_wr_valid, l1_wr_ready, l1_wr_addr, l1_wr_data, l1_wr_mask);

    // check D2 in every cycle: the store port never runs ahead of a held load port
    if (model.armed && (!ld0_ready || !ld1_ready) && st_ready)
      fail($sformatf("st_ready high while ld0_ready %0d ld1_ready %0d (D2)", ld0_ready, ld1_ready));
    if (model.armed && !model.rst_q && ld0_valid && st_valid && !ld0_ready && ld0_addr[39:3] == st_addr[39:3])
      pair_held_cycles++;

    // check st_ready against the entry count of the previous cycle, once for each run of wrong cycles
    if (model.armed && !model.rst_q && ld0_ready && ld1_ready && st_ready != store_ready_due) begin
      if (!store_ready_wrong)
        fail($sformatf("st_ready %0d, expected %0d from the entry count of the previous cycle", st_ready, store_ready_due));
      store_ready_wrong = 1;
    end else store_ready_wrong = 0;

    ld0_accept = ld0_valid && ld0_ready;
    ld1_accept = ld1_valid && ld1_ready;
    st_accept = st_valid && st_ready;
    line_accept = l1_wr_valid && l1_wr_ready;

    // readies around a core reset
    if (model.armed && !model.rst_q && model.rst_q_last && !(ld0_ready && ld1_ready && st_ready))
      fail("a ready is low in the first cycle after reset");
    if (check_reset_readies && model.armed && !model.rst_q && !rst_n && !(ld0_ready && ld1_ready))
      fail("a load ready fell in the cycle that rst_n went low, before rst_n was registered (R7)");

    discarded = 0;
    merges_before = model.merges;
    if (!model.rst_q) begin
      used_before = model.used_entries();
      model.retire(ret_commit, ret_rollback);
      discarded = used_before - model.used_entries();
      model.visibility();
      if (ld0_accept) model.load(0, ld0_addr, ld0_size, ld0_slot, ld0_protect, current.ld0.id);
      if (ld1_accept) model.load(1, ld1_addr, ld1_size, ld1_slot, ld1_protect, current.ld1.id);
      merges_before = model.merges;
      if (st_accept) model.store(st_addr, st_mask, st_data, current.st.id);
      if (line_accept) model.line(l1_wr_addr, l1_wr_data, l1_wr_mask);
    end
    model.fill_step(fill_in_ctrl, {fill_in_ecc, fill_in_data}, fill_out_ctrl, {fill_out_ecc, fill_out_data});
    model.end_cycle(alias_fault, l1_wr_valid && !l1_wr_ready);

    // check the buffer capacity at every store
    if (model.armed && !model.rst_q && st_accept && model.used_entries() > SB_ENTRIES)
      fail($sformatf("store accepted with %0d entries in use, more than the %0d of the buffer", model.used_entries(), SB_ENTRIES));

    // Count entries as the store ready does. A merge, an empty store of this cycle and the entries of a
    // rollback in this cycle still count, which the model's own entry list leaves out.
    if (model.rst_q) begin
      store_ready_due = 1;
      merged_store_last = 0;
    end else begin
      counted = model.used_entries() + discarded + int'(merged_store_last) +
                int'(st_accept && (st_mask == 0 || model.merges != merges_before));
      store_ready_due = counted <= SB_ENTRIES - 1;
      merged_store_last = st_accept && st_mask != 0 && model.merges != merges_before;
    end

    // workload figures
    all_offered = ld0_valid && ld1_valid && st_valid;
    if (mode == MODE_WORKLOAD && all_offered && !model.rst_q) begin
      offered_cycles++;
      offered_ops += ld0_accept + ld1_accept + st_accept;
      if (!(ld0_ready && ld1_ready && st_ready)) ready_low_cycles++;
    end
    if ((ld0_valid || ld1_valid) && !(ld0_ready && ld1_ready) && !model.rst_q) load_stall_cycles++;
    if (st_valid && !st_ready && !model.rst_q) store_stall_cycles++;

    // ready limits: insert queues drain once stores stop, and the buffer holds at least 32 entries
    if (model.armed && !model.rst_q) begin
      if ((ld0_accept && ld0_protect) || (ld1_accept && ld1_protect)) last_protected_load = cycle;
      if (!ld0_ready || !ld1_ready) begin
        load_held_cycles++;
        if (load_held_cycles > longest_load_hold) longest_load_hold = load_held_cycles;
        if (load_held_cycles == 16) fail("load ports held for 16 cycles");
        if (cycle - last_protected_load > 16) fail("load ports held with no protected load in the last 16 cycles");
      end else load_held_cycles = 0;
      // Freed entries wait until older loads have read their copies, so the recent peak is what counts
      recent_entries = model.used_entries();
      foreach (entries_history[i]) if (entries_history[i] > recent_entries) recent_entries = entries_history[i];
      entries_history.push_back(model.used_entries());
      if (entries_history.size() > 6) void'(entries_history.pop_front());
      if (!st_ready && ld0_ready && ld1_ready && recent_entries < fewest_entries_held)
fewest_entries_held = recent_entries;
      if (!st_ready && ld0_ready && ld1_ready && recent_entries < 24)
        fail($sformatf("st_ready low with at most %0d entries in the buffer over the last 6 cycles", recent_entries));
    end

    // forward progress of offered requests
    if (bundle_busy() && !ld0_accept && !ld1_accept && !st_accept) held_cycles++;
    else held_cycles = 0;
    if (held_cycles == 1000)
      fail($sformatf("a request has waited 1000 cycles for its ready (forward progress): ld0 %0d/%0d ld1 %0d/%0d st %0d/%0d, %0d entries",
                     ld0_valid, ld0_ready, ld1_valid, ld1_ready, st_valid, st_ready, model.used_entries()));

    // retire accepted requests from the bundle
    if (ld0_accept) current.ld0.valid = 0;
    if (ld1_accept) current.ld1.valid = 0;
    if (st_accept) current.st.valid = 0;
    if (model.first_reset_cycle()) begin
      workload.on_reset();
      traffic.on_reset();
    end

    if (report_progress && cycle % 1000 == 0 && cycle > 0)
      $display("progress: cycle %0d loads %0d stores %0d faults %0d replays %0d commits %0d rollbacks %0d line writes %0d",
               cycle, model.loads, model.stores, model.faults, model.replays, model.commits, model.rollbacks, model.line_writes);
    if (total_errors() >= 20) begin
      $display("too many mismatches, stopping");
      finish_run();
    end

    cycle++;
    plan_next();
  endfunction

  // Inputs for the next cycle
  function automatic void plan_next();
    bit fresh;
    bit ready;
    rst_n <= !(cycle >= reset_from && cycle < reset_until);
    fresh = !bundle_busy();
    if (fresh) begin
      current = '0;
      if (queue_in.size() > 0) current = queue_in.pop_front();
      else if (mode == MODE_WORKLOAD) workload.next(cycle, current);
      else if (mode == MODE_RANDOM) traffic.next(cycle, current);
      if (current.st.valid) current.st.data = model.unique_store_data(current.st.addr, current.st.mask, current.st.data);
    end
    ld0_valid <= current.ld0.valid;
    ld0_addr <= current.ld0.valid ? current.ld0.addr : 40'({$urandom, $urandom});
    ld0_size <= current.ld0.valid ? current.ld0.size : 2'($urandom);
    ld0_slot <= current.ld0.valid ? current.ld0.slot : 3'($urandom);
    ld0_protect <= current.ld0.valid ? current.ld0.protect : 1'($urandom);
    ld1_valid <= current.ld1.valid;
    ld1_addr <= current.ld1.valid ? current.ld1.addr : 40'({$urandom, $urandom});
    ld1_size <= current.ld1.valid ? current.ld1.size : 2'($urandom);
    ld1_slot <= current.ld1.valid ? current.ld1.slot : 3'($urandom);
    ld1_protect <= current.ld1.valid ? current.ld1.protect : 1'($urandom);
    st_valid <= current.st.valid;
    st_addr <= current.st.valid ? current.st.addr : 40'({$urandom, $urandom});
    st_data <= current.st.valid ? current.st.data : random64();
    st_mask <= current.st.valid ? current.st.mask : 8'($urandom);
    // a commit can also come while a held bundle waits
    ret_commit <= (fresh && current.commit) || commit_request;
    commit_request = 0;
    ret_rollback <= fresh && current.rollback;

    // L1 write port
    ready = 0;
    if (fresh && current.l1 != 0) ready = current.l1 == 2;
    else if (l1_mode == L1_ALWAYS) ready = 1;
    else if (l1_mode == L1_PERCENT) ready = chance(l1_percent);
    else if (l1_mode == L1_SOURCE) traffic.l1_ready(cycle, ready);
    l1_wr_ready <= ready;

    // fill bus
    begin
      logic [23:0] ctrl;
      logic [511:0] data;
      ctrl = 24'($urandom);
      for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
      case (fill_mode)
        FILL_ALWAYS: ctrl[0] = 1;
        FILL_NEVER: ctrl[0] = 0;
        FILL_ALTERNATE: ctrl[0] = cycle[0];
        default: ctrl[0] = chance(50);
      endcase
      fill_in_ctrl <= ctrl;
      fill_in_data <= data;
      fill_in_ecc <= random64();
    end
  endfunction

  always @(posedge clk) begin
    core_edge();
    ->cycle_done;
  end

  // Test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic void begin_subtest(string name);
    subtest = name;
    $display("SUBTEST %s (cycle %0d)", name, cycle);
  endfunction

  function automatic bundle_t bundle(load_op_t ld0 = '0, load_op_t ld1 = '0, store_op_t st = '0);
    bundle_t b;
    b = '0;
    b.ld0 = ld0;
    b.ld1 = ld1;
    b.st = st;
    return b;
  endfunction

  function automatic bundle_t retire_bundle(bit commit, bit rollback);
    bundle_t b;
    b = '0;
    b.commit = commit;
    b.rollback = rollback;
    return b;
  endfunction

  function automatic void idle(int count);
    repeat (count) script.push_back('0);
  endfunction

  // Hand the script to the driver, wait until it is accepted and its responses are in
  task automatic play(int tail = 6);
    foreach (script[i]) queue_in.push_back(script[i]);
    script.delete();
    while (queue_in.size() > 0 || bundle_busy()) @(cycle_done);
    wait_cycles(tail);
  endtask

  task automatic wait_quiet(int limit = 600);
    int waited;
    waited = 0;
    while (!model.quiet() || queue_in.size() > 0 || bundle_busy()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("buffer did not drain: %0d entries, %0d undrained, %0d loads and %0d faults due",
                       model.used_entries(), model.undrained_entries(), model.fwd_due0.size() + model.fwd_due1.size(),
                       model.fault_due.size()));
        return;
      end
    end
  endtask

  // Close the open region, drain the buffer and let the block go quiet
  task automatic settle(bit rollback = 0);
    while (queue_in.size() > 0 || bundle_busy()) @(cycle_done);
    while (cycle < model.last_store_cycle + RETIRE_GAP || cycle < model.last_load_cycle + FWD_LATENCY + 1) @(cycle_done);
    queue_in.push_back(retire_bundle(!rollback, rollback));
    l1_mode = L1_ALWAYS;
    wait_quiet();
    wait_cycles(3);
  endtask

  function automatic logic [39:0] address(logic [28:0] tag, int set, int bank, int offset = 0);
    return {tag, 7'(set), 1'(bank), 3'(offset)};
  endfunction

  function automatic void expect_fwd(string what, load_op_t op, logic [7:0] mask, bit replay);
    fwd_result_t result;
    if (!model.fwd_results.exists(op.id)) begin
      fail($sformatf("%s: no response for load id %0d", what, op.id));
      return;
    end
    result = model.fwd_results[op.id];
    if (result.mask !== mask || result.replay !== replay)
      fail($sformatf("%s: mask %h replay %0d, expected mask %h replay %0d", what, result.mask, result.replay, mask, replay));
  endfunction

  function automatic void expect_fault(string what, store_op_t op, bit fault, int slot = -1, int overflow = -1);
    fault_result_t result;
    if (!model.fault_results.exists(op.id)) begin
      if (fault) fail($sformatf("%s: no alias fault for store id %0d", what, op.id));
      return;
    end
    if (!fault) begin
      fail($sformatf("%s: alias fault for store id %0d", what, op.id));
      return;
    end
    result = model.fault_results[op.id];
    if ((slot >= 0 && result.slot != slot) || (overflow >= 0 && result.overflow != overflow))
      fail($sformatf("%s: alias_slot %0d alias_overflow %0d, expected slot %0d overflow %0d", what, result.slot,
                     result.overflow, slot, overflow));
  endfunction

  function automatic void expect_value(string what, load_op_t op, logic [7:0] mask, logic [63:0] data, bit replay);
    fwd_result_t result;
    if (!model.fwd_results.exists(op.id)) begin
      fail($sformatf("%s: no response for load id %0d", what, op.id));
      return;
    end
    result = model.fwd_results[op.id];
    if (result.mask !== mask || result.replay !== replay || result.data !== (data & byte_bits(mask)))
      fail($sformatf("%s: mask %h data %h replay %0d, expected mask %h data %h replay %0d", what, result.mask,
                     result.data, result.replay, mask, data & byte_bits(mask), replay));
  endfunction

  // Check what the core reads: the forwarded bytes over the L1 as the load saw it
  function automatic void expect_loaded(string what, load_op_t op, logic [63:0] value);
    fwd_result_t result;
    logic [63:0] bits;
    logic [63:0] loaded;
    if (!model.fwd_results.exists(op.id)) begin
      fail($sformatf("%s: no response for load id %0d", what, op.id));
      return;
    end
    result = model.fwd_results[op.id];
    bits = byte_bits(load_bytes(op.addr[2:0], op.size));
    loaded = merge_bytes(result.l1_view, result.data, result.mask);
    if (result.replay) fail($sformatf("%s: load replayed", what));
    else if ((loaded & bits) !== (value & bits))
      fail($sformatf("%s: L1 %h with forwarded bytes %h (mask %h) gives %h, expected %h", what, result.l1_view,
                     result.data, result.mask, loaded & bits, value & bits));
  endfunction

  task automatic wait_line_offered();
    int waited;
    waited = 0;
    while (!l1_wr_valid && waited < 100) begin
      @(cycle_done);
      waited++;
    end
    if (!l1_wr_valid) fail("no line write offered");
  endtask

  function automatic logic [28:0] new_tag();
    return 29'($urandom);
  endfunction

  // Directed collision cases
  task automatic sub_same_doubleword();
    load_op_t  load;
    load_op_t  later;
    store_op_t st;
    logic [39:0] x;

    begin_subtest("load and store to one doubleword in one cycle");
    settle();
    x = address(new_tag(), 5, 0);
    load = make_load(x, 3, 0, 0);
    st = make_store(x, 8'hff, random64());
    script.push_back(bundle(load, '0, st));
    later = make_load(x, 2, 0, 0);
    idle(1);
    script.push_back(bundle('0, later));
    play();
    expect_fwd("load in the store's cycle is older", load, 8'h00, 0);
    expect_fwd("load two cycles after the store", later, 8'h0f, 0);

    begin_subtest("store then load one cycle apart");
    settle();
    x = address(new_tag(), 6, 1, 4);
    st = make_store(x, 8'hf0, random64());
    load = make_load(x, 2, 0, 0);
    script.push_back(bundle('0, '0, st));
    script.push_back(bundle('0, load));
    play();
    expect_fwd("load one cycle after the store", load, 8'hf0, 0);

    begin_subtest("load then store one cycle apart");
    settle();
    x = address(new_tag(), 7, 0);
    load = make_load(x, 3, 0, 0);
    st = make_store(x, 8'hff, random64());
    script.push_back(bundle(load));
    script.push_back(bundle('0, '0, st));
    play();
    expect_fwd("load one cycle before the store", load, 8'h00, 0);
  endtask

  task automatic sub_r5();
    load_op_t  load;
    store_op_t st;
    logic [39:0] x;

    begin_subtest("R5 protected load one cycle after the store");
    settle();
    x = address(new_tag(), 9, 0);
    st = make_store(x, 8'hff, random64());
    load = make_load(x, 3, 1, 3);
    script.push_back(bundle('0, '0, st));
    script.push_back(bundle(load));
    play();
    expect_fault("store older than the protected load", st, 0);

    begin_subtest("R5 protected load in the store's cycle");
    settle(1);
    x = address(new_tag(), 10, 1);
    st = make_store(x, 8'h0f, random64());
    load = make_load(x, 2, 1, 5);
    script.push_back(bundle('0, load, st));
    play();
    expect_fault("load in the store's cycle is older", st, 1, 5, 0);

    begin_subtest("protected load one cycle before the store");
    settle(1);
    x = address(new_tag(), 11, 1);
    load = make_load(x, 0, 1, 2);
    st = make_store(x, 8'h80, random64());
    script.push_back(bundle(load));
    script.push_back(bundle('0, '0, st));
    play();
    expect_fault("store after the protected load", st, 1, 2, 0);
    settle(1);
  endtask

  task automatic sub_two_loads();
    load_op_t  first;
    load_op_t  second;
    store_op_t st_first;
    store_op_t st_second;
    store_op_t st_other;
    logic [39:0] x;
    logic [39:0] y;

    begin_subtest("two protected loads to one set");
    settle();
    x = address(new_tag(), 20, 0);
    y = address(new_tag(), 20, 0, 2);
    first = make_load(x, 3, 1, 1);
    second = make_load(y, 1, 1, 2);
    st_second = make_store(y, 8'h01, random64());
    st_first = make_store(x, 8'h80, random64());
    script.push_back(bundle(first, second));
    idle(10);
    script.push_back(bundle('0, '0, st_second));
    script.push_back(bundle('0, '0, st_first));
    play();
    expect_fault("store to the ld1 record", st_second, 1, 2, 0);
    expect_fault("store to the ld0 record", st_first, 1, 1, 0);

    begin_subtest("two protected loads to one way SRAM");
    settle(1);
    x = address(new_tag(), 30, 0);
    y = address(new_tag(), 31, 0);
    first = make_load(x, 3, 1, 1);
    second = make_load(y, 3, 1, 2);
    st_second = make_store(y, 8'hff, random64());
    st_first = make_store(x, 8'hff, random64());
    st_other = make_store(address(new_tag(), 31, 0), 8'hff, random64());
    script.push_back(bundle(first, second));
    script.push_back(bundle('0, '0, st_second));
    script.push_back(bundle('0, '0, st_first));
    script.push_back(bundle('0, '0, st_other));
    play();
    expect_fault("store to the queued or written ld1 record", st_second, 1, 2, 0);
    expect_fault("store to the ld0 record", st_first, 1, 1, 0);
    expect_fault("store to another tag of the set", st_other, 0);

    begin_subtest("two protected loads to one doubleword");
    settle(1);
    x = address(new_tag(), 40, 1);
    first = make_load(x, 3, 1, 6);
    second = make_load(x, 3, 1, 3);
    st_first = make_store(x, 8'h10, random64());
    script.push_back(bundle(first, second));
    idle(10);
    script.push_back(bundle('0, '0, st_first));
    play();
    expect_fault("store to the doubleword of both", st_first, 1, -1, 0);

    begin_subtest("alias slot of the lowest way (D7)");
    settle(1);
    x = address(new_tag(), 41, 1);
    script.push_back(bundle(make_load(x, 3, 1, 6)));
    script.push_back(bundle(make_load(x, 2, 1, 2)));
    script.push_back(bundle('0, make_load(x, 0, 1, 4)));
    idle(10);
    st_first = make_store(x, 8'hff, random64());
    script.push_back(bundle('0, '0, st_first));
    play();
    expect_fault("three records, lowest way first", st_first, 1, 6, 0);
    settle(1);
  endtask

  task automatic sub_r1();
    load_op_t  load;
    load_op_t  between;
    store_op_t st_first;
    store_op_t st_second;
    logic [39:0] d;

    begin_subtest("R1 store FF, store byte 3, load");
    settle();
    d = address(new_tag(), 50, 0);
    st_first = make_store(d, 8'hff, random64());
    st_second = make_store(d + 3, 8'h08, random64());
    load = make_load(d, 3, 0, 0);
    script.push_back(bundle('0, '0, st_first));
    script.push_back(bundle('0, '0, st_second));
    script.push_back(bundle(load));
    play();
    expect_fwd("load after the merge", load, 8'hff, 0);

    begin_subtest("R1 two 4-byte stores, 8-byte load");
    settle();
    d = address(new_tag(), 51, 1);
    st_first = make_store(d, 8'h0f, random64());
    st_second = make_store(d + 4, 8'hf0, random64());
    load = make_load(d, 3, 0, 0);
    script.push_back(bundle('0, '0, st_first));
    script.push_back(bundle('0, '0, st_second));
    script.push_back(bundle('0, load));
    play();
    expect_fwd("8-byte load over both halves", load, 8'hff, 0);

    begin_subtest("R1 load between the two stores");
    settle();
    d = address(new_tag(), 52, 0);
    st_first = make_store(d, 8'h0f, random64());
    between = make_load(d, 3, 0, 0);
    st_second = make_store(d, 8'hf0, random64());
    load = make_load(d, 3, 0, 0);
    script.push_back(bundle('0, '0, st_first));
    script.push_back(bundle(between));
    script.push_back(bundle('0, '0, st_second));
    script.push_back(bundle(load));
    play();
    expect_fwd("load between the stores", between, 8'h0f, 0);
    expect_fwd("load after both stores", load, 8'hff, 0);

    // loads from two cycles before to three cycles after a merging store
    for (int offset = -2; offset <= 3; offset++) begin
      load_op_t probe;
      begin_subtest($sformatf("D1 load %0d cycles from a merging store", offset));
      settle();
      d = address(new_tag(), 53 + offset, 1);
      st_first = make_store(d, 8'h3c, random64());
      st_second = make_store(d, 8'hc3 | 8'h18, random64());
      probe = make_load(d, 3, 0, 0);
      script.push_back(bundle('0, '0, st_first));
      idle(2);
      for (int c = -2; c <= 3; c++) begin
        bundle_t b;
        b = '0;
        if (c == 0) b.st = st_second;
        if (c == offset) b.ld1 = probe;
        script.push_back(b);
      end
      play();
      expect_fwd("load around the merge", probe, offset <= 0 ? 8'h3c : 8'hff, 0);
    end
  endtask

  task automatic sub_replay();
    store_op_t st_old;
    load_op_t  load;
    logic [39:0] d;
    int attempts;
    bit replayed;

    begin_subtest("D1b replay from a committed entry, rollback and rerun");
    settle();
    d = address(new_tag(), 60, 0);
    l1_mode = L1_NEVER;
    st_old = make_store(d, 8'hff, random64());
    script.push_back(bundle('0, '0, st_old));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    play();
    attempts = 0;
    replayed = 1;
    while (replayed) begin
      attempts++;
      load = make_load(d, 3, 0, 0);
      script.push_back(bundle('0, '0, make_store(d, 8'h01, random64())));
      script.push_back(bundle(load));
      play();
      replayed = model.fwd_results.exists(load.id) && model.fwd_results[load.id].replay;
      if (attempts == 1) expect_fwd("load over a gated byte and committed bytes", load, 8'h01, 1);
      if (replayed) begin
        script.push_back(retire_bundle(0, 1));
        idle(2);
        play();
        if (attempts == 2) l1_mode = L1_ALWAYS;
      end
      if (attempts > 16) begin
        fail("load replayed more than 16 times (R1 bound)");
        break;
      end
    end
    expect_fwd("rerun after the committed entry drained", load, 8'h01, 0);
    $display("replayed load answered without replay after %0d attempts", attempts);
    settle();
  endtask

  task automatic sub_visibility();
    store_op_t st;
    load_op_t  probes[6];
    logic [39:0] d;
    int waited;

    begin_subtest("D3 L1 visibility of a line write");
    settle();
    d = address(new_tag(), 70, 1);
    l1_mode = L1_NEVER;
    st = make_store(d, 8'hff, random64());
    script.push_back(bundle('0, '0, st));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    play();
    waited = 0;
    while (!l1_wr_valid && waited < 100) begin
      @(cycle_done);
      waited++;
    end
    if (!l1_wr_valid) fail("no line write offered");
    for (int i = 0; i < 6; i++) begin
      bundle_t b;
      probes[i] = make_load(d, 3, 0, 0);
      b = bundle(probes[i]);
      if (i == 1) b.l1 = 2;
      script.push_back(b);
    end
    play();
    for (int i = 0; i < 6; i++)
      expect_fwd($sformatf("load %0d cycles from the line write", i - 1), probes[i], i < 4 ? 8'hff : 8'h00, 0);
    settle();
  endtask

  task automatic sub_combiner();
    logic [39:0] a;
    logic [39:0] b;
    int first;

    begin_subtest("D4 combiner order A, B, A+8 with l1_wr_ready low");
    settle();
    a = address(new_tag(), 72, 0);
    b = address(new_tag(), 80, 1);
    l1_mode = L1_NEVER;
    first = model.lines_seen.size();
    script.push_back(bundle('0, '0, make_store(a, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    script.push_back(bundle('0, '0, make_store(b, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    script.push_back(bundle('0, '0, make_store(a + 8, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    idle(20);
    play();
    settle();
    if (model.lines_seen.size() - first != 3) fail($sformatf("%0d line writes, expected 3", model.lines_seen.size() - first));
    else if (model.lines_seen[first].line != a[39:6] || model.lines_seen[first].mask != 64'hff ||
             model.lines_seen[first + 1].line != b[39:6] || model.lines_seen[first + 2].line != a[39:6] ||
             model.lines_seen[first + 2].mask != 64'hff00)
      fail("lines did not leave in the order they were opened");

    begin_subtest("D4 one region to one line");
    first = model.lines_seen.size();
    a = address(new_tag(), 72, 0);
    script.push_back(bundle('0, '0, make_store(a, 8'hff, random64())));
    script.push_back(bundle('0, '0, make_store(a + 8, 8'h0f, random64())));
    script.push_back(bundle('0, '0, make_store(a + 48, 8'hf0, random64())));
    play();
    settle();
    if (model.lines_seen.size() - first != 1) fail($sformatf("%0d line writes, expected 1", model.lines_seen.size() - first));

    begin_subtest("D4 full line closes");
    a = address(new_tag(), 96, 0);
    l1_mode = L1_NEVER;
    first = model.lines_seen.size();
    script.push_back(bundle('0, '0, make_store(address(new_tag(), 1, 0), 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    script.push_back(bundle('0, '0, make_store(address(new_tag(), 2, 1), 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    for (int i = 0; i < 8; i++) script.push_back(bundle('0, '0, make_store(a + 8 * i, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    script.push_back(bundle('0, '0, make_store(a, 8'h0f, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    idle(10);
    play();
    settle();
    if (model.lines_seen.size() - first != 4) fail($sformatf("%0d line writes, expected 4", model.lines_seen.size() - first));
    else if (model.lines_seen[first + 2].mask != '1 || model.lines_seen[first + 3].mask != 64'h0f)
      fail("full line did not close before the next store to it");
  endtask

  task automatic sub_held_bundle();
    int stalls;
    int start;

    begin_subtest("D2 store held with a held load port");
    settle();
    start = load_stall_cycles;
    for (int i = 0; i < 12; i++)
      script.push_back(bundle(make_load(address(new_tag(), 2 * i, 0), 3, 1, 3'(i)),
                              make_load(address(new_tag(), 2 * i + 1, 0), 3, 1, 3'(i + 1)),
                              make_store(address(new_tag(), 100 + i, 0), 8'hff, random64())));
    play();
    stalls = load_stall_cycles - start;
    $display("load ports held for %0d cycles", stalls);
    if (stalls == 0) fail("insert queues never held the load ports while stores read their bank every cycle");
    settle();
  endtask

  task automatic sub_r2();
    logic [28:0] tag_x;
    logic [39:0] x;
    logic [39:0] y;
    store_op_t st_x;
    store_op_t st_x_later;
    store_op_t st_y;
    load_op_t  load_y;

    begin_subtest("R2 stale way word while its new record waits");
    settle();
    tag_x = new_tag();
    x = address(tag_x, 12, 0);
    y = address(new_tag(), 12, 0);
    script.push_back(bundle(make_load(x, 3, 1, 1)));
    idle(8);
    script.push_back(retire_bundle(1, 0));
    load_y = make_load(y, 3, 1, 2);
    st_x = make_store(x, 8'hff, random64());
    script.push_back(bundle(load_y, '0, make_store(address(new_tag(), 13, 0), 8'hff, random64())));
    script.push_back(bundle('0, '0, st_x));
    idle(8);
    st_x_later = make_store(x, 8'h0f, random64());
    st_y = make_store(y, 8'h0f, random64());
    script.push_back(bundle('0, '0, st_x_later));
    script.push_back(bundle('0, '0, st_y));
    play();
    expect_fault("store to the stale word of way 0", st_x, 0);
    expect_fault("same store after the record was written", st_x_later, 0);
    expect_fault("store to the new record", st_y, 1, 2, 0);
    settle(1);
  endtask

  task automatic sub_retire_with_requests();
    logic [39:0] d;
    logic [39:0] e;
    load_op_t  load;
    load_op_t  load_other;
    store_op_t st;
    store_op_t st_probe;

    begin_subtest("commit in the cycle of a load");
    settle();
    d = address(new_tag(), 14, 1);
    script.push_back(bundle('0, '0, make_store(d, 8'hff, random64())));
    idle(5);
    load = make_load(d, 3, 0, 0);
    script.push_back(bundle(load));
    script[script.size() - 1].commit = 1;
    play();
    expect_fwd("load in the commit cycle", load, 8'hff, 0);

    begin_subtest("rollback in the cycle of a load");
    settle();
    d = address(new_tag(), 15, 1);
    load_other = make_load(d, 3, 0, 0);
    load = make_load(d, 3, 0, 0);
    script.push_back(bundle('0, '0, make_store(d, 8'hff, random64())));
    idle(4);
    script.push_back(bundle(load_other));
    script.push_back(bundle(load));
    script[script.size() - 1].rollback = 1;
    play();
    expect_fwd("load one cycle before the rollback", load_other, 8'hff, 0);
    expect_fwd("load in the rollback cycle", load, 8'h00, 0);

    begin_subtest("protected load in the commit cycle");
    settle();
    d = address(new_tag(), 16, 0);
    e = address(new_tag(), 17, 0);
    script.push_back(bundle(make_load(e, 3, 1, 1)));
    script.push_back(bundle(make_load(d, 3, 1, 4)));
    script[script.size() - 1].commit = 1;
    st_probe = make_store(d, 8'hff, random64());
    st = make_store(e, 8'hff, random64());
    script.push_back(bundle('0, '0, st_probe));
    script.push_back(bundle('0, '0, st));
    play();
    expect_fault("record of a load in the commit cycle survives", st_probe, 1, 4, 0);
    expect_fault("record of a load before the commit is cleared", st, 0);

    begin_subtest("protected load in the rollback cycle");
    settle(1);
    d = address(new_tag(), 18, 1);
    e = address(new_tag(), 19, 1);
    script.push_back(bundle(make_load(e, 3, 1, 1)));
    script.push_back(bundle('0, make_load(d, 3, 1, 6)));
    script[script.size() - 1].rollback = 1;
    st_probe = make_store(d, 8'hff, random64());
    st = make_store(e, 8'hff, random64());
    script.push_back(bundle('0, '0, st_probe));
    script.push_back(bundle('0, '0, st));
    play();
    expect_fault("record of a load in the rollback cycle survives", st_probe, 1, 6, 0);
    expect_fault("record of a load before the rollback is cleared", st, 0);

    begin_subtest("store in the commit cycle belongs to the next region");
    settle(1);
    d = address(new_tag(), 21, 0);
    e = address(new_tag(), 22, 0);
    script.push_back(bundle('0, '0, make_store(e, 8'hff, random64())));
    idle(5);
    script.push_back(bundle('0, '0, make_store(d, 8'hff, random64())));
    script[script.size() - 1].commit = 1;
    idle(3);
    script.push_back(retire_bundle(0, 1));
    load = make_load(d, 3, 0, 0);
    load_other = make_load(e, 3, 0, 0);
    script.push_back(bundle(load, load_other));
    play();
    expect_fwd("store of the commit cycle rolled back later", load, 8'h00, 0);
    expect_fwd("committed store survives the rollback", load_other, 8'hff, 0);

    begin_subtest("store in the rollback cycle belongs to the next region");
    settle();
    d = address(new_tag(), 23, 1);
    e = address(new_tag(), 24, 1);
    script.push_back(bundle('0, '0, make_store(e, 8'hff, random64())));
    idle(2);
    script.push_back(bundle('0, '0, make_store(d, 8'hff, random64())));
    script[script.size() - 1].rollback = 1;
    idle(1);
    load = make_load(d, 3, 0, 0);
    load_other = make_load(e, 3, 0, 0);
    script.push_back(bundle(load, load_other));
    play();
    expect_fwd("store of the rollback cycle kept", load, 8'hff, 0);
    expect_fwd("store before the rollback discarded", load_other, 8'h00, 0);

    // Retire pulses while lines drain, one line write per cycle
    for (int kind = 0; kind < 2; kind++) begin
      begin_subtest(kind == 0 ? "commit during drain reads and line writes" : "rollback during drain reads and line writes");
      settle();
      for (int i = 0; i < 10; i++) script.push_back(bundle('0, '0, make_store(address(new_tag(), i, i % 2), 8'hff, random64())));
      idle(5);
      script.push_back(retire_bundle(1, 0));
      for (int i = 0; i < 12; i++) begin
        bundle_t b;
        b = bundle(make_load(address(new_tag(), 30 + i, 0), 3, 1, 0));
        if (i == 0 || i == 7) b.st = make_store(address(new_tag(), 40 + i, 1), 8'hff, random64());
        if (i == 6) begin
          b.commit = kind == 0;
          b.rollback = kind == 1;
        end
        script.push_back(b);
      end
      play();
      settle();
    end
  endtask

  task automatic sub_r11();
    logic [39:0] a;
    logic [39:0] b;
    load_op_t  load;
    load_op_t  load_other;

    begin_subtest("R11 commit and rollback in one cycle");
    settle();
    a = address(new_tag(), 25, 0);
    $display("commit and rollback in one cycle are illegal for retire; the bench sends them to check that rollback wins");
    script.push_back(bundle('0, '0, make_store(a, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 1));
    load = make_load(a, 3, 0, 0);
    script.push_back(bundle(load));
    play();
    expect_fwd("gated store discarded", load, 8'h00, 0);

    settle();
    a = address(new_tag(), 26, 0);
    b = address(new_tag(), 27, 1);
    l1_mode = L1_NEVER;
    script.push_back(bundle('0, '0, make_store(a, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    script.push_back(bundle('0, '0, make_store(b, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 1));
    load = make_load(a, 3, 0, 0);
    load_other = make_load(b, 3, 0, 0);
    script.push_back(bundle(load, load_other));
    play();
    expect_fwd("committed store kept", load, 8'hff, 0);
    expect_fwd("gated store discarded", load_other, 8'h00, 0);
    if (model.illegal_retires < 2) fail("illegal retire not seen");
    settle();
  endtask

  task automatic sub_r8();
    logic [39:0] x;
    store_op_t st;
    for (int delay = 1; delay <= 4; delay++) begin
      begin_subtest($sformatf("R8 rollback %0d cycles after a hitting store", delay));
      settle();
      x = address(new_tag(), 28, delay % 2);
      st = make_store(x, 8'hff, random64());
      script.push_back(bundle(make_load(x, 3, 1, 3)));
      script.push_back(bundle('0, '0, st));
      idle(delay - 1);
      script.push_back(retire_bundle(0, 1));
      play();
      expect_fault("fault on the port in the rollback cycle stays", st, delay == 4, 3, 0);
    end
  endtask

  task automatic sub_overflow();
    logic [28:0] tags[10];
    logic [2:0]  slots[10];
    store_op_t st;
    store_op_t st_hit;

    begin_subtest("overflowed set faults");
    settle();
    for (int i = 0; i < 10; i++) begin
      tags[i] = new_tag();
      slots[i] = 3'($urandom);
    end
    for (int i = 0; i < 8; i += 2)
      script.push_back(bundle(make_load(address(tags[i], 33, 1), 3, 1, slots[i]),
                              make_load(address(tags[i + 1], 33, 1), 3, 1, slots[i + 1])));
    script.push_back(bundle(make_load(address(tags[8], 33, 1), 3, 1, slots[8])));
    idle(3);
    st = make_store(address(tags[9], 33, 1), 8'hff, random64());
    st_hit = make_store(address(tags[5], 33, 1), 8'h01, random64());
    script.push_back(bundle('0, '0, st));
    script.push_back(bundle('0, '0, st_hit));
    play();
    expect_fault("store to an overflowed set without a hit", st, 1, 0, 1);
    expect_fault("store to an overflowed set with a hit", st_hit, 1, slots[5], 1);

    begin_subtest("set overflowed by a load in the store's own cycle");
    settle(1);
    for (int i = 0; i < 8; i += 2)
      script.push_back(bundle(make_load(address(tags[i], 34, 0), 3, 1, slots[i]),
                              make_load(address(tags[i + 1], 34, 0), 3, 1, slots[i + 1])));
    idle(10);
    st = make_store(address(tags[8], 34, 0), 8'hff, random64());
    script.push_back(bundle(make_load(address(tags[8], 34, 0), 3, 1, slots[8]), '0, st));
    play();
    expect_fault("store with an older load of its cycle that found the set full", st, 1, 0, 1);

    begin_subtest("last way and overflow in one cycle");
    settle(1);
    for (int i = 0; i < 6; i += 2)
      script.push_back(bundle(make_load(address(tags[i], 35, 1), 3, 1, slots[i]),
                              make_load(address(tags[i + 1], 35, 1), 3, 1, slots[i + 1])));
    script.push_back(bundle(make_load(address(tags[6], 35, 1), 3, 1, slots[6])));
    idle(10);
    st = make_store(address(tags[8], 35, 1), 8'hff, random64());
    script.push_back(bundle(make_load(address(tags[7], 35, 1), 3, 1, 3'd1),
                            make_load(address(tags[8], 35, 1), 3, 1, 3'd2)));
    script.push_back(bundle('0, '0, st));
    play();
    expect_fault("store to the doubleword of one of the two last loads", st, 1, -1, 1);
    settle(1);
  endtask

  task automatic sub_mask_zero();
    logic [39:0] x;
    load_op_t  load;
    store_op_t st;
    int first;

    begin_subtest("store with mask 0 does nothing");
    settle();
    x = address(new_tag(), 36, 0);
    first = model.lines_seen.size();
    st = make_store(x, 8'h00, random64());
    load = make_load(x, 3, 0, 0);
    script.push_back(bundle(make_load(x, 3, 1, 1)));
    script.push_back(bundle('0, '0, st));
    script.push_back(bundle('0, load));
    play();
    expect_fault("empty store to a protected doubleword", st, 0);
    expect_fwd("load after an empty store", load, 8'h00, 0);
    settle();
    if (model.lines_seen.size() != first) fail("an empty store reached the L1");
  endtask

  task automatic sub_buffer_full();
    int held;
    int regions;

    begin_subtest("store buffer full and drained");
    settle();
    l1_mode = L1_NEVER;
    held = 0;
    regions = 0;
    while (held < 10 && regions < 10) begin
      for (int i = 0; i < 10; i++)
        script.push_back(bundle(make_load(address(new_tag(), i, 0), 3, 0, 0), '0,
                                make_store(address(new_tag(), i, i % 2), 8'hff, random64())));
      foreach (script[i]) queue_in.push_back(script[i]);
      script.delete();
      while ((queue_in.size() > 0 || bundle_busy()) && held < 10) begin
        @(cycle_done);
        if (st_valid && !st_ready) held++;
        else held = 0;
      end
      if (held >= 10) break;
      while (cycle < model.last_store_cycle + RETIRE_GAP) @(cycle_done);
      queue_in.push_back(retire_bundle(1, 0));
      regions++;
    end
    $display("store port held with %0d entries in the buffer", model.used_entries());
    if (held < 10) fail("st_ready never fell with the L1 stopped");
    else if (model.used_entries() != SB_ENTRIES)
      fail($sformatf("store port held with %0d entries in use, expected exactly %0d", model.used_entries(), SB_ENTRIES));
    l1_mode = L1_ALWAYS;
    settle();
  endtask

  // Wait for the queued stores, counting the cycles that the port held the last one and the others
  task automatic wait_fill(logic [39:0] last, int limit, output int early_stalls, output int last_stalls);
    int waited;
    early_stalls = 0;
    last_stalls = 0;
    waited = 0;
    while ((queue_in.size() > 0 || bundle_busy()) && waited < limit) begin
      @(cycle_done);
      waited++;
      if (st_valid && !st_ready) begin
        if (st_addr[39:3] == last[39:3]) last_stalls++;
        else early_stalls++;
      end
    end
  endtask

  // Offer one store to a full buffer and count the cycles it is held, up to a limit
  task automatic hold_store(store_op_t st, int limit, output int held);
    queue_in.push_back(bundle('0, '0, st));
    held = 0;
    while (held < limit && (queue_in.size() > 0 || bundle_busy())) begin
      @(cycle_done);
      if (st_valid && !st_ready) held++;
    end
  endtask

  task automatic wait_accepted(int limit, output int waited);
    waited = 0;
    while ((queue_in.size() > 0 || bundle_busy()) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
  endtask

  // A region must fill every entry even when the stores pause one short of full. The ready flag counts the
  // store of the previous cycle, so a rule that assumed a store in every cycle would keep st_ready low here.
  // Variant 0 pauses once with nothing committed. Variant 1 pauses at several points, with an older committed
  // region that the stopped L1 keeps in the buffer.
  task automatic sub_fill_with_gaps();
    logic [39:0] dwords[$];
    logic [63:0] values[$];
    load_op_t    loads[$];
    store_op_t   st;
    int          early_stalls;
    int          last_stalls;
    int          held;
    int          waited;
    int          first_merges;

    for (int variant = 0; variant < 2; variant++) begin
      begin_subtest(variant == 0 ? "store buffer filled with idle cycles between stores, one idle cycle, no commit"
                                 : "store buffer filled with idle cycles between stores, several gaps, L1 stopped");
      settle();
      l1_mode = variant == 0 ? L1_ALWAYS : L1_NEVER;
      dwords.delete();
      values.delete();
      loads.delete();

      // queue the stores and their gaps, in variant 1 the first ten form a committed region
      for (int i = 0; i < SB_ENTRIES; i++) begin
        dwords.push_back(address(new_tag(), i % 128, i % 2));
        values.push_back(random64());
        if (i == SB_ENTRIES - 1) idle(variant == 0 ? 1 : 3);
        script.push_back(bundle('0, '0, make_store(dwords[i], 8'hff, values[i])));
        if (variant == 1) begin
          case (i)
            2: idle(2);
            6, 14, SB_ENTRIES - 3: idle(1);
            9: begin
              idle(5);
              script.push_back(retire_bundle(1, 0));
            end
            20: idle(4);
            29: idle(2);
            default: ;
          endcase
        end
      end
      foreach (script[i]) queue_in.push_back(script[i]);
      script.delete();

      // every store before the last goes straight in, the last within two cycles
      wait_fill(dwords[SB_ENTRIES - 1], 4 * SB_ENTRIES, early_stalls, last_stalls);
      if (early_stalls > 0) fail($sformatf("store port held for %0d cycles before the last store", early_stalls));
      if (queue_in.size() > 0 || bundle_busy()) begin
        fail($sformatf("store %0d held with an entry free, %0d entries in use and %0d of them gated",
                       SB_ENTRIES, model.used_entries(), model.gated_entries()));
        l1_mode = L1_ALWAYS;
        if (variant == 0) commit_request = 1;
        wait_accepted(200, waited);
        settle();
        continue;
      end
      if (last_stalls > 1) fail($sformatf("last store held for %0d cycles after the gap, expected at most 1", last_stalls));
      if (model.used_entries() != SB_ENTRIES)
        fail($sformatf("%0d entries in use after %0d stores to distinct doublewords", model.used_entries(), SB_ENTRIES));
      $display("buffer filled: %0d entries in use, last store held %0d cycles", model.used_entries(), last_stalls);

      if (variant == 0) begin
        // a store to a new doubleword waits for the commit and the drain
        dwords.push_back(address(new_tag(), SB_ENTRIES, 1));
        values.push_back(random64());
        hold_store(make_store(dwords[SB_ENTRIES], 8'hff, values[SB_ENTRIES]), 30, held);
        if (held < 30) fail($sformatf("store to a new doubleword accepted into a full buffer after %0d cycles", held));
        else commit_request = 1;
      end else begin
        // The interface counts a merging store as one in use, so a full buffer holds it like any other.
        first_merges = model.merges;
        st = make_store(dwords[20], 8'h0f, random64());
        st.data = model.unique_store_data(st.addr, st.mask, st.data);
        values[20] = merge_bytes(values[20], st.data, st.mask);
        hold_store(st, 30, held);
        if (held < 30) fail($sformatf("merging store accepted into a full buffer after %0d cycles", held));
        l1_mode = L1_ALWAYS;
      end
      wait_accepted(100, waited);
      if (queue_in.size() > 0 || bundle_busy()) fail("store still held 100 cycles after the buffer began to drain");
      else $display("held store accepted %0d cycles after the drain began", waited);
      if (variant == 1 && model.merges != first_merges + 1) fail("held store did not merge into its region's entry");

      // read every doubleword back, then again after the drain
      for (int pass = 0; pass < 2; pass++) begin
        loads.delete();
        foreach (dwords[i]) loads.push_back(make_load(dwords[i], 3, 0, 0));
        for (int i = 0; i < loads.size(); i += 2)
          script.push_back(bundle(loads[i], i + 1 < loads.size() ? loads[i + 1] : load_op_t'('0)));
        play();
        foreach (loads[i]) expect_loaded(pass == 0 ? "doubleword of the filled buffer" : "doubleword after the drain",
                                         loads[i], values[i]);
        settle();
      end
    end
  endtask

  // Every set in groups of eight: ways filled in order, the highest way hit, overflow bits by set. The stores of
  // one region must fit the buffer, so each group is a region of its own.
  task automatic sweep_sets(int parity);
    logic [28:0] tags[10];
    for (int first = 0; first < 128; first += 8) begin
      foreach (tags[i]) tags[i] = new_tag();
      for (int way = 0; way < 8; way++)
        for (int set = first; set < first + 8; set++)
          if (way < 7 || set != first)
            script.push_back(bundle(make_load(address(tags[way], set, 0), 3, 1, 3'(way)),
                                    make_load(address(tags[way], set, 1), 3, 1, 3'(way))));

      // overflow half of the group, then update the set left below its last way
      for (int set = first + 1; set < first + 8; set++)
        if (set % 2 == parity) script.push_back(bundle(make_load(address(tags[8], set, 0), 3, 1, 3'd5)));
        else script.push_back(bundle('0, make_load(address(tags[8], set, 1), 3, 1, 3'd5)));
      script.push_back(bundle(make_load(address(tags[9], first, 0), 3, 1, 3'd6),
                              make_load(address(tags[9], first, 1), 3, 1, 3'd6)));
      idle(8);
      for (int set = first; set < first + 8; set++)
        for (int bank = 0; bank < 2; bank++) begin
          script.push_back(bundle('0, '0, make_store(address(tags[set == first ? 9 : 7], set, bank), 8'h80, random64())));
          script.push_back(bundle('0, '0, make_store(address(tags[8] + 1, set, bank), 8'h01, random64())));
        end
      play(2);
      settle(1);
    end
  endtask

  task automatic sub_set_sweep();
    begin_subtest("every set filled to eight ways, then half of them overflowed");
    settle();
    sweep_sets(0);
    begin_subtest("every set again with the other half overflowed");
    sweep_sets(1);
  endtask

  // A record waiting in the queue for one set must not hide that way in another set
  task automatic sub_pending_other_set();
    logic [39:0] x;
    store_op_t st;
    begin_subtest("queued record of another set leaves the way enabled");
    settle();
    for (int way = 0; way < 3; way++) begin
      x = address(new_tag(), 44, 0);
      for (int i = 0; i < way; i++) script.push_back(bundle(make_load(address(new_tag(), 44, 0), 3, 1, 3'd7)));
      script.push_back(bundle(make_load(x, 3, 1, 3'(way))));
      for (int i = 0; i < way; i++) script.push_back(bundle(make_load(address(new_tag(), 45, 0), 3, 1, 3'd7)));
      idle(8);
      st = make_store(x, 8'hff, random64());
      script.push_back(bundle(make_load(address(new_tag(), 45, 0), 3, 1, 3'd6), '0,
                              make_store(address(new_tag(), 46, 0), 8'hff, random64())));
      script.push_back(bundle('0, '0, st));
      play();
      expect_fault("store to a written record while another set's record waits", st, 1, way, 0);
      settle(1);
    end
  endtask

  // Insert queues near full, with stores that hit recent records
  task automatic sub_queue_pressure();
    logic [39:0] recent[$];
    int ld0_percent[6];
    int ld1_percent[6];
    int st_percent[6];
    ld0_percent = '{80, 80, 40, 60, 30, 70};
    ld1_percent = '{50, 70, 40, 30, 60, 70};
    st_percent = '{85, 85, 95, 95, 90, 80};
    begin_subtest("insert queues near full with hitting stores");
    for (int round = 0; round < 6; round++) begin
      settle(1);
      recent.delete();
      for (int i = 0; i < 80; i++) begin
        bundle_t b;
        b = '0;
        if (chance(ld0_percent[round]))
          b.ld0 = make_load(address(new_tag(), $urandom % 16, round == 5 ? $urandom % 2 : 0), 3, 1, 3'($urandom));
        if (chance(ld1_percent[round])) b.ld1 = make_load(address(new_tag(), $urandom % 16, 0), 3, 1, 3'($urandom));
        if (chance(st_percent[round])) begin
          if (recent.size() > 0 && chance(75))
            b.st = make_store(recent[recent.size() - 1 - $urandom % (recent.size() < 4 ? recent.size() : 4)], 8'hff, random64());
          else b.st = make_store(address(new_tag(), $urandom % 16, 0), 8'hff, random64());
        end
        if (b.ld0.valid) recent.push_back(b.ld0.addr);
        if (b.ld1.valid) recent.push_back(b.ld1.addr);
        // keep each region well inside the buffer
        if (i % 20 == 19) b.rollback = 1;
        script.push_back(b);
      end
      play();
    end
    settle(1);
  endtask

  // Written records of one set hit while records of other sets wait in the queue
  task automatic sub_queued_other_sets();
    logic [28:0] tags[8];
    logic [6:0]  others[6];
    begin_subtest("written records hit while other sets' records wait");
    for (int round = 0; round < 4; round++) begin
      settle(1);
      foreach (tags[i]) tags[i] = new_tag();
      for (int way = 0; way < 8; way++) script.push_back(bundle(make_load(address(tags[way], 90, 0), 3, 1, 3'(way))));
      foreach (others[i]) begin
        others[i] = 7'(91 + i);
        for (int k = 0; k < (i + round) % 7; k++) script.push_back(bundle(make_load(address(new_tag(), others[i], 0), 3, 1, 3'd7)));
      end
      idle(10);
      play(1);
      for (int i = 0; i < 30; i++) begin
        bundle_t b;
        logic [6:0] set0;
        logic [6:0] set1;
        b = '0;
        set0 = others[$urandom % 6];
        set1 = others[$urandom % 6];
        if (model.fill_count[{1'b0, set0}] < 6 && chance(80)) b.ld0 = make_load(address(new_tag(), set0, 0), 3, 1, 3'($urandom));
        if (model.fill_count[{1'b0, set1}] < 6 && chance(60)) b.ld1 = make_load(address(new_tag(), set1, 0), 3, 1, 3'($urandom));
        if (chance(50)) b.st = make_store(address(tags[$urandom % 8], 90, 0), 8'hff, random64());
        else if (chance(70)) b.st = make_store(address(new_tag(), 100 + $urandom % 4, 0), 8'hff, random64());
        queue_in.push_back(b);
        @(cycle_done);
      end
      play();
    end
    settle(1);
  endtask

  // S1: an older load never returns a younger store's bytes, replayed or not
  task automatic sub_s1();
    logic [39:0] x;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] committed;
    load_op_t    load;
    load_op_t    same;
    load_op_t    younger;
    store_op_t   gated;
    store_op_t   merging;
    int          attempts;
    bit          replayed;

    for (int kind = 0; kind < 2; kind++) begin
      begin_subtest(kind == 0 ? "S1 load in n-1 and merging store in n, full masks"
                              : "S1 load in n-1 and merging store in n, partial masks");
      settle();
      x = address(new_tag(), 61, kind);
      old_value = 64'h1111_1111_1111_1111;
      new_value = 64'h2222_2222_2222_2222;
      gated = make_store(x, kind == 0 ? 8'hff : 8'h0f, old_value);
      merging = make_store(x, kind == 0 ? 8'hff : 8'h3c, new_value);
      load = make_load(x, 3, 0, 0);
      same = make_load(x, 3, 0, 0);
      younger = make_load(x, 3, 0, 0);
      script.push_back(bundle('0, '0, gated));
      idle(2);
      script.push_back(bundle(load));
      script.push_back(bundle('0, same, merging));
      script.push_back(bundle(younger));
      play();
      expect_value("load one cycle before the merge", load, gated.mask, old_value, 0);
      expect_value("load in the cycle of the merge", same, gated.mask, old_value, 0);
      expect_value("load one cycle after the merge", younger, gated.mask | merging.mask,
                   merge_bytes(old_value, new_value, merging.mask), 0);
    end

    // The committed line is accepted by the L1 from four cycles before to two cycles after the load, so the
    // load is answered from the L1 or replayed. A replayed region is rolled back and run again.
    for (int lag = -4; lag <= 2; lag++) begin
      begin_subtest($sformatf("S1 replayed load, committed line accepted %0d cycles from the load, region rerun", lag));
      settle();
      x = address(new_tag(), 62, 0);
      committed = 64'h3333_3333_3333_3333;
      l1_mode = L1_NEVER;
      script.push_back(bundle('0, '0, make_store(x, 8'hff, committed)));
      idle(5);
      script.push_back(retire_bundle(1, 0));
      play(0);
      wait_line_offered();
      attempts = 0;
      replayed = 1;
      while (replayed && attempts < 4) begin
        bundle_t region[$];
        attempts++;
        gated = make_store(x, 8'h01, 64'h11);
        load = make_load(x, 3, 0, 0);
        merging = make_store(x, 8'h01, 64'h22);
        region.push_back(bundle('0, '0, gated));
        repeat (3) region.push_back('0);
        region.push_back(bundle(load));
        region.push_back(bundle('0, '0, merging));
        repeat (2) region.push_back('0);
        if (attempts == 1) region[4 + lag].l1 = 2;
        foreach (region[i]) script.push_back(region[i]);
        play();
        replayed = model.fwd_results.exists(load.id) && model.fwd_results[load.id].replay;
        expect_value($sformatf("run %0d of the region", attempts), load, 8'h01, 64'h11, attempts == 1 && lag > -3);
        if (replayed) begin
          script.push_back(retire_bundle(0, 1));
          idle(2);
          play(0);
        end
      end
      if (replayed) fail("load still replayed after 4 runs of its region (R1 bound)");
      else expect_loaded("load over the committed store and the gated byte", load, {committed[63:8], 8'h11});
      settle();
    end
  endtask

  // S2: a load held with its store in one bundle is still the older one
  task automatic sub_s2();
    logic [39:0] x[8];
    load_op_t    loads[8];
    logic [63:0] old_values[8];
    int          held;

    begin_subtest("S2 load and store to one doubleword held together by a full insert queue");
    settle();
    held = pair_held_cycles;
    for (int i = 0; i < 8; i++) begin
      x[i] = address(new_tag(), 64 + i, 0);
      old_values[i] = {8{8'(8'h10 + i)}};
      script.push_back(bundle('0, '0, make_store(x[i], 8'hff, old_values[i])));
    end

    // Stores read bank 0 in every cycle, so the protected loads of port 1 wait in the queue and the load ports fall
    for (int i = 0; i < 8; i++) begin
      loads[i] = make_load(x[i], 3, 0, 0);
      script.push_back(bundle(loads[i], make_load(address(new_tag(), 2 * i, 0), 3, 1, 3'(i)),
                              make_store(x[i], 8'hff, {8{8'(8'h20 + i)}})));
    end
    play();
    for (int i = 0; i < 8; i++)
      expect_value($sformatf("load %0d older than the store of its bundle", i), loads[i], 8'hff, old_values[i], 0);
    $display("bundles of a load and a store to one doubleword held by ld0_ready for %0d cycles", pair_held_cycles - held);
    if (pair_held_cycles == held) fail("no bundle was offered while ld0_ready was low");
    settle(1);
  endtask

  // S3: loads around the edge where the L1 accepts a line write read the new bytes
  task automatic sub_s3();
    logic [39:0] x;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [7:0]  mask;
    load_op_t    probes[7];

    for (int kind = 0; kind < 2; kind++) begin
      begin_subtest(kind == 0 ? "S3 load accepted with the line write, full doubleword"
                              : "S3 load accepted with the line write, partial doubleword");
      settle();
      x = address(new_tag(), 67, 1);
      old_value = 64'h1111_1111_1111_1111;
      new_value = 64'h2222_2222_2222_2222;
      mask = kind == 0 ? 8'hff : 8'h3c;
      script.push_back(bundle('0, '0, make_store(x, 8'hff, old_value)));
      play(0);
      settle();
      l1_mode = L1_NEVER;
      script.push_back(bundle('0, '0, make_store(x, mask, new_value)));
      idle(5);
      script.push_back(retire_bundle(1, 0));
      play(0);
      wait_line_offered();

      // the L1 accepts the line in the cycle of probe 1
      for (int i = 0; i < 7; i++) begin
        bundle_t b;
        probes[i] = make_load(x, 3, 0, 0);
        b = i % 2 ? bundle('0, probes[i]) : bundle(probes[i]);
        if (i == 1) b.l1 = 2;
        script.push_back(b);
      end
      play();
      for (int i = 0; i < 7; i++) begin
        expect_value($sformatf("load %0d cycles from the L1 accept", i - 1), probes[i], i < 4 ? mask : 8'h00,
                     new_value, 0);
        expect_loaded($sformatf("load %0d cycles from the L1 accept", i - 1), probes[i],
                      merge_bytes(old_value, new_value, mask));
      end
      settle();
    end
  endtask

  // S4: line writes keep the order of regions, whatever the L1 back-pressure
  task automatic sub_s4();
    logic [39:0] a;
    logic [39:0] b;
    int first;
    bundle_t step;

    for (int variant = 0; variant < 4; variant++) begin
      begin_subtest($sformatf("S4 A+0, B and a flag at A+8 in three regions, L1 pattern %0d", variant));
      settle();
      a = address(new_tag(), 74, 0);
      b = address(new_tag(), 82, 1);
      l1_mode = variant == 2 ? L1_PERCENT : L1_NEVER;
      l1_percent = 30;
      first = model.lines_seen.size();
      script.push_back(bundle('0, '0, make_store(a, 8'hff, random64())));
      if (variant == 1) begin
        // each region's store in the commit cycle of the region before
        idle(4);
        step = bundle('0, '0, make_store(b, 8'hff, random64()));
        step.commit = 1;
        script.push_back(step);
        idle(4);
        step = bundle('0, '0, make_store(a + 8, 8'hff, random64()));
        step.commit = 1;
        script.push_back(step);
        idle(4);
        script.push_back(retire_bundle(1, 0));
      end else begin
        idle(5);
        script.push_back(retire_bundle(1, 0));
        script.push_back(bundle('0, '0, make_store(b, 8'hff, random64())));
        idle(5);
        script.push_back(retire_bundle(1, 0));
        script.push_back(bundle('0, '0, make_store(a + 8, 8'hff, random64())));
        idle(5);
        step = retire_bundle(1, 0);
        if (variant == 3) step.l1 = 2;
        script.push_back(step);
      end
      idle(20);
      play();
      settle();
      check_lines(first, a[39:6], b[39:6], 64'hff << (8 * a[5:3]), 64'hff << (8 * a[5:3] + 8), 64'hff << (8 * b[5:3]));
    end

    for (int variant = 0; variant < 2; variant++) begin
      begin_subtest(variant == 0 ? "S4 full line of a later region waits for an older partial line"
                                 : "S4 full line later in one region waits for an older partial line");
      settle();
      a = address(new_tag(), 75, 0);
      b = address(new_tag(), 84, 0);
      l1_mode = L1_NEVER;
      first = model.lines_seen.size();
      script.push_back(bundle('0, '0, make_store(a, 8'h0f, random64())));
      if (variant == 0) begin
        idle(5);
        script.push_back(retire_bundle(1, 0));
      end
      for (int i = 0; i < 8; i++) script.push_back(bundle('0, '0, make_store(b + 8 * i, 8'hff, random64())));
      idle(5);
      script.push_back(retire_bundle(1, 0));
      script.push_back(bundle('0, '0, make_store(a + 8, 8'hff, random64())));
      idle(5);
      script.push_back(retire_bundle(1, 0));
      idle(20);
      play();
      settle();
      check_lines(first, a[39:6], b[39:6], 64'h0f << (8 * a[5:3]), 64'hff << (8 * a[5:3] + 8), '1);
    end
  endtask

  // Three line writes from first on: line a with mask first_mask, line b with b_mask, line a with last_mask
  function automatic void check_lines(int first, logic [33:0] a, logic [33:0] b, logic [63:0] first_mask,
                                      logic [63:0] last_mask, logic [63:0] b_mask);
    if (model.lines_seen.size() - first != 3) begin
      fail($sformatf("%0d line writes, expected 3", model.lines_seen.size() - first));
      return;
    end
    for (int i = 0; i < 3; i++)
      $display("line write %0d: line %h mask %h", i, model.lines_seen[first + i].line, model.lines_seen[first + i].mask);
    if (model.lines_seen[first].line != a || model.lines_seen[first].mask != first_mask ||
        model.lines_seen[first + 1].line != b || model.lines_seen[first + 1].mask != b_mask ||
        model.lines_seen[first + 2].line != a || model.lines_seen[first + 2].mask != last_mask)
      fail("line writes left out of region order");
  endfunction

  // A record held in the insert queue by a store must reach its own way, and the queue must drain
  task automatic sub_queued_ways();
    logic [39:0] x;
    logic [39:0] others[$];
    store_op_t   st;
    int          stalls;

    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 8; way++) begin
        begin_subtest($sformatf("R2 queued record reaches way %0d of bank %0d", way, bank));
        settle(1);
        others.delete();
        for (int i = 0; i < way; i++) begin
          others.push_back(address(new_tag(), 104 + way, bank));
          script.push_back(bundle(make_load(others[i], 3, 1, 3'(i))));
        end
        x = address(new_tag(), 104 + way, bank);
        script.push_back(bundle(make_load(x, 3, 1, 3'(way)), '0,
                                make_store(address(new_tag(), 120, bank), 8'hff, random64())));
        idle(20);
        play(0);

        // the queue has drained, so the load ports stay open
        stalls = load_stall_cycles;
        for (int i = 0; i < 8; i++)
          script.push_back(bundle(make_load(address(new_tag(), i, bank), 3, 0, 0),
                                  make_load(address(new_tag(), i, 1 - bank), 3, 0, 0)));
        play(0);
        if (load_stall_cycles != stalls) fail("load ports held after the insert queues drained");

        st = make_store(x, 8'hff, random64());
        script.push_back(bundle('0, '0, st));
        foreach (others[i]) script.push_back(bundle('0, '0, make_store(others[i], 8'h01, random64())));
        play();
        expect_fault("store to the record that waited in the queue", st, 1, way, 0);
      end
    settle(1);
  endtask

  // A record of another set waiting in any queue position must not hide the same way of the store's set
  task automatic sub_queue_positions();
    logic [39:0] x;
    logic [39:0] unrelated;
    store_op_t   stores[4];

    for (int bank = 0; bank < 2; bank++)
      for (int way = 0; way < 8; way++) begin
        begin_subtest($sformatf("queued records of other sets in every queue position, way %0d of bank %0d", way, bank));
        settle(1);
        for (int i = 0; i < way; i++) script.push_back(bundle(make_load(address(new_tag(), 50, bank), 3, 1, 3'd7)));
        x = address(new_tag(), 50, bank);
        script.push_back(bundle(make_load(x, 3, 1, 3'(way))));
        for (int position = 0; position < 4; position++)
          for (int i = 0; i < way; i++) script.push_back(bundle(make_load(address(new_tag(), 51 + position, bank), 3, 1, 3'd7)));
        idle(2);

        // each record of another set takes the next queue position behind a store, and the hitting store follows
        for (int position = 0; position < 4; position++) begin
          unrelated = address(new_tag(), 60 + position, bank);
          stores[position] = make_store(x, 8'h01 << position, random64());
          script.push_back(bundle(make_load(address(new_tag(), 51 + position, bank), 3, 1, 3'd6), '0,
                                  make_store(unrelated, 8'hff, random64())));
          script.push_back(bundle('0, '0, stores[position]));
          idle(3);
        end
        play();
        foreach (stores[i])
          expect_fault($sformatf("store to way %0d with another set's record in queue position %0d", way, i), stores[i], 1,
                       way, 0);
      end
    settle(1);
  endtask

  // Lines whose entries straddle the end of the buffer leave the search like any other
  task automatic sub_release_wrap();
    logic [39:0] base;
    logic [39:0] previous[$];

    begin_subtest("line entries released across the end of the buffer");
    settle();
    for (int block = 0; block < 45; block++) begin
      int count;
      count = 3 + block % 2;
      base = address(new_tag(), 4 * (block % 32), 0);
      for (int i = 0; i < count; i++) begin
        bundle_t step;
        step = bundle('0, '0, make_store(base + 8 * i, 8'hff, random64()));
        if (i < previous.size()) step.ld0 = make_load(previous[i], 3, 0, 0);
        script.push_back(step);
      end
      previous.delete();
      for (int i = 0; i < count; i++) previous.push_back(base + 8 * i);
      idle(4);
      script.push_back(retire_bundle(1, 0));
      for (int i = 0; i < 12; i++)
        script.push_back(bundle(make_load(previous[i % count], 3, 0, 0), make_load(previous[(i + 1) % count], 3, 0, 0)));
    end
    play();
    settle();
    foreach (previous[i]) script.push_back(bundle(make_load(previous[i], 3, 0, 0)));
    play();
  endtask

  // One line write that holds all but five entries of the buffer, so that its release range wraps past most
  // entries. The drain waits behind two lines that the L1 holds, while several regions store to the same line.
  // Each round moves the range back by three entries.
  task automatic sub_long_line();
    logic [39:0] base;
    int          total;

    total = SB_ENTRIES - 5;
    for (int round = 0; round < 6; round++) begin
      begin_subtest($sformatf("line write of %0d entries released across the end of the buffer, round %0d", total, round));
      settle();
      l1_mode = L1_NEVER;
      for (int i = 0; i < 2; i++) begin
        script.push_back(bundle('0, '0, make_store(address(new_tag(), 1 + i, i), 8'hff, random64())));
        idle(5);
        script.push_back(retire_bundle(1, 0));
      end
      base = address(new_tag(), 4 * round, 0);
      for (int first = 0; first < total; first += 7) begin
        for (int d = 0; d < 7 && first + d < total; d++)
          script.push_back(bundle('0, '0, make_store(base + 8 * d, 8'hff, random64())));
        idle(4);
        script.push_back(retire_bundle(1, 0));
      end
      play(2);
      if (model.undrained_entries() != total + 2)
        fail($sformatf("%0d committed entries held, expected %0d", model.undrained_entries(), total + 2));

      // read every doubleword of the line while it drains and after it has left
      l1_mode = L1_ALWAYS;
      for (int i = 0; i < 40; i++)
        script.push_back(bundle(make_load(base + 8 * (i % 7), 3, 0, 0), make_load(base + 8 * ((i + 3) % 7), 3, 0, 0)));
      play();
      wait_quiet();
      for (int d = 0; d < 7; d++) script.push_back(bundle(make_load(base + 8 * d, 3, 0, 0)));
      play();
    end
    settle();
  endtask

  // R1: a partial store merges into whichever entry holds its doubleword
  task automatic sub_merge_every_entry();
    load_op_t loads[$];

    begin_subtest("R1 two partial stores merged in every buffer entry");
    settle();
    for (int region = 0; region < 12; region++) begin
      logic [39:0] d[4];
      for (int j = 0; j < 4; j++) begin
        d[j] = address(new_tag(), 24 + j, j % 2);
        script.push_back(bundle('0, '0, make_store(d[j], 8'h0f, random64())));
      end
      for (int j = 0; j < 4; j++) script.push_back(bundle('0, '0, make_store(d[j] + 4, 8'hf0, random64())));
      for (int j = 0; j < 4; j++) begin
        loads.push_back(make_load(d[j], 3, 0, 0));
        script.push_back(bundle(loads[loads.size() - 1]));
      end
      idle(1);
      script.push_back(retire_bundle(1, 0));
    end
    play();
    foreach (loads[i]) expect_fwd("8-byte load over two merged halves", loads[i], 8'hff, 0);
    settle();
  endtask

  // Load ports held while an insert queue holds three records, with the held loads still protected
  task automatic sub_queue_three();
    load_op_t  loads[6];
    store_op_t stores[6];
    int        accepted[3];

    for (int bank = 0; bank < 2; bank++) begin
      begin_subtest($sformatf("load ports held while the insert queue of bank %0d holds three records", bank));
      settle(1);

      // offer three bundles of two protected loads and a store, all to the bank
      for (int i = 0; i < 6; i++) loads[i] = make_load(address(new_tag(), 70 + i, bank), 3, 1, 3'(i + 1));
      for (int i = 0; i < 3; i++)
        script.push_back(bundle(loads[2 * i], loads[2 * i + 1],
                                make_store(address(new_tag(), 80 + i, bank), 8'hff, random64())));
      play();
      for (int i = 0; i < 3; i++) begin
        if (!model.fwd_results.exists(loads[2 * i].id)) begin
          fail($sformatf("no response for the loads of bundle %0d", i));
          return;
        end
        accepted[i] = model.fwd_results[loads[2 * i].id].cycle - FWD_LATENCY;
      end
      $display("bundles accepted in cycles %0d, %0d and %0d", accepted[0], accepted[1], accepted[2]);

      // Each bundle's records wait behind its store. With the first bundle in cycle a, the queue holds two records
      // at the end of a+1, four at the end of a+2 and three at the end of a+3, so the readies are low in a+2 to a+4.
      if (accepted[1] != accepted[0] + 1)
        fail($sformatf("second bundle accepted %0d cycles after the first, expected 1", accepted[1] - accepted[0]));
      if (accepted[2] != accepted[0] + 5)
        fail($sformatf("third bundle accepted %0d cycles after the first, expected 5", accepted[2] - accepted[0]));

      // check that every load left its record
      for (int i = 0; i < 6; i++) begin
        stores[i] = make_store(loads[i].addr, 8'h01 << i, random64());
        script.push_back(bundle('0, '0, stores[i]));
      end
      play();
      for (int i = 0; i < 6; i++)
        expect_fault($sformatf("store to the record of load %0d", i), stores[i], 1, i + 1, 0);
    end
    settle(1);
  endtask

  task automatic run_directed();
    report_progress = 0;
    l1_mode = L1_ALWAYS;
    sub_same_doubleword();
    sub_r5();
    sub_two_loads();
    sub_r1();
    sub_replay();
    sub_visibility();
    sub_combiner();
    sub_held_bundle();
    sub_r2();
    sub_retire_with_requests();
    sub_r11();
    sub_r8();
    sub_overflow();
    sub_mask_zero();
    sub_buffer_full();
    sub_fill_with_gaps();
    sub_pending_other_set();
    sub_queued_other_sets();
    sub_queue_pressure();
    sub_set_sweep();
    sub_s1();
    sub_s2();
    sub_s3();
    sub_s4();
    sub_queued_ways();
    sub_queue_positions();
    sub_release_wrap();
    sub_long_line();
    sub_merge_every_entry();
    sub_queue_three();
  endtask

  // Core reset in mid-traffic
  task automatic run_reset();
    int lengths[12];
    int start;
    lengths = '{1, 2, 3, 4, 5, 8, 13, 21, 40, 1, 2, 7};
    report_progress = 1;
    l1_mode = L1_PERCENT;
    l1_percent = 70;
    mode = MODE_WORKLOAD;
    check_reset_readies = 1;
    for (int i = 0; i < 12; i++) begin
      if (i == 7) begin
        mode = MODE_IDLE;
        workload.stop = 1;
        check_reset_readies = 0;
        traffic.narrow_percent = 40;
        mode = MODE_RANDOM;
      end
      wait_cycles(60 + $urandom % 120);
      start = cycle + 10;
      begin_subtest($sformatf("R7 core reset of %0d cycles in mid-traffic", lengths[i]));
      while (cycle < start - 8) @(cycle_done);
      l1_mode = L1_NEVER;
      while (cycle < start - 2) @(cycle_done);
      // full bundles around the reset edge; their loads are unprotected, so no bank conflict can hold them
      for (int k = 0; k < 3; k++) begin
        bundle_t b;
        b = bundle(make_load(address(new_tag(), 3 * k, 0), 3, 0, 0), make_load(address(new_tag(), 3 * k + 1, 1), 2, 0, 1),
                   make_store(address(new_tag(), 3 * k + 2, k % 2), random_mask(), random64()));
        if (k == 1 && i % 2 == 1) b.l1 = 2;
        queue_in.push_back(b);
      end
      reset_from = start;
      reset_until = start + lengths[i];
      while (cycle < reset_until + 2) @(cycle_done);
      l1_mode = L1_PERCENT;
      if (mode == MODE_RANDOM) l1_mode = L1_SOURCE;
    end
    traffic.stop = 1;
    while (!traffic.idle) @(cycle_done);
    mode = MODE_IDLE;
    check_reset_readies = 0;
    settle();
  endtask

  // APB transfer, started right after a rising edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit hung);
    int waits;
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    apb_start_time = $realtime;
    @(posedge pclk);
    penable <= 1;
    waits = 0;
    hung = 0;
    forever begin
      @(posedge pclk);
      if (pready) break;
      waits++;
      if (waits > 200) begin
        hung = 1;
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    apb_done_time = $realtime;
    psel <= 0;
    penable <= 0;
    pwrite <= 1'($urandom);
    paddr <= 12'($urandom);
    pwdata <= $urandom;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit hung;
    @(posedge pclk);
    apb_access(0, addr, $urandom, value, error, hung);
    if (hung) fail($sformatf("APB read of %h hung", addr));
    if (error) fail($sformatf("pslverr on a read of %h outside reset", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit update = 1);
    logic [31:0] unused;
    bit error;
    bit hung;
    @(posedge pclk);
    apb_access(1, addr, data, unused, error, hung);
    if (hung) fail($sformatf("APB write of %h hung", addr));
    if (error) fail($sformatf("pslverr on a write of %h outside reset", addr));
    if (update) model.register_write(addr, data);
  endtask

  task automatic reg_check(string what, logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic check_counters();
    reg_check("ALIAS_COUNT", ALIAS_COUNT, model.alias_count());
    reg_check("OVERFLOW_COUNT", OVERFLOW_COUNT, model.overflow_count());
    reg_check("DRAIN_STALL_COUNT", STALL_COUNT, model.stall_count());
  endtask

  task automatic run_traffic(int length);
    traffic.stop = 0;
    l1_mode = L1_SOURCE;
    mode = MODE_RANDOM;
    wait_cycles(length);
    traffic.stop = 1;
    while (!traffic.idle) @(cycle_done);
    mode = MODE_IDLE;
    settle();
  endtask

  // Make every counter count: an overflowed set, a faulting store and a stalled line write
  task automatic counter_events();
    logic [39:0] x;
    settle();
    x = address(new_tag(), $urandom % 128, $urandom % 2);
    for (int i = 0; i < 9; i++) script.push_back(bundle(make_load({new_tag(), x[10:0]}, 3, 1, 3'(i))));
    script.push_back(bundle('0, '0, make_store(x, 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    script.push_back(bundle('0, '0, make_store(address(new_tag(), 3, 1), 8'hff, random64())));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    l1_mode = L1_NEVER;
    idle(20);
    play();
    settle();
  endtask

  // Registers and counters
  task automatic run_apb();
    logic [11:0] unmapped[8];
    logic [31:0] value;
    longint low;
    longint high;

    report_progress = 0;
    traffic.narrow_percent = 40;
    traffic.protect_percent = 80;
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h040, 12'h100, 12'h7fc, 12'h800, 12'hffc};

    begin_subtest("register reset values");
    reg_check("CTRL", CTRL, 32'h2);
    reg_check("STATUS", STATUS, 32'h0);
    check_counters();

    begin_subtest("control register");
    reg_write(CTRL, 32'h0);
    reg_check("CTRL", CTRL, 32'h0);
    reg_write(CTRL, 32'h1);
    reg_check("CTRL with the reserved bit written", CTRL, 32'h0);
    reg_write(CTRL, 32'h3);
    reg_check("CTRL", CTRL, 32'h2);
    reg_write(CTRL, 32'hffff_ffff);
    reg_check("CTRL with every bit written", CTRL, 32'h2);

    begin_subtest("unmapped addresses and read-only status");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_check("unmapped address", unmapped[i], 32'h0);
    end
    reg_write(STATUS, 32'hffff_ffff);
    reg_check("STATUS after a write", STATUS, 32'h0);
    reg_check("CTRL after writes elsewhere", CTRL, 32'h2);
    check_counters();

    begin_subtest("status register");
    settle();
    l1_mode = L1_NEVER;
    for (int i = 0; i < 5; i++) script.push_back(bundle('0, '0, make_store(address(new_tag(), 60 + i, i % 2), 8'h0f, random64())));
    play();
    script.push_back(bundle('0, '0, make_store(model.entries[2].dword << 3, 8'hf0, random64())));
    play();
    reg_check("STATUS with five gated entries", STATUS, {15'b0, 1'b0, 2'b0, 6'd5, 2'b0, 6'd5});
    script.push_back(retire_bundle(1, 0));
    idle(20);
    play();
    reg_check("STATUS with five committed entries held by the L1", STATUS, {15'b0, 1'b1, 2'b0, 6'd0, 2'b0, 6'd5});
    for (int i = 0; i < 2; i++) script.push_back(bundle('0, '0, make_store(address(new_tag(), 70 + i, i % 2), 8'hff, random64())));
    play();
    reg_check("STATUS with two more gated entries", STATUS, {15'b0, 1'b1, 2'b0, 6'd2, 2'b0, 6'd7});
    settle(1);
    reg_check("STATUS after the drain", STATUS, 32'h0);

    begin_subtest("counters");
    run_traffic(900);
    counter_events();
    $display("counts: alias %0d overflow %0d drain stall %0d", model.alias_count(), model.overflow_count(), model.stall_count());
    if (model.alias_count() == 0 || model.overflow_count() == 0 || model.stall_count() == 0)
      fail("traffic left a counter at 0");
    check_counters();

    begin_subtest("counter clear");
    reg_write(ALIAS_COUNT, $urandom);
    check_counters();
    reg_write(OVERFLOW_COUNT, 32'h0);
    check_counters();
    reg_write(STALL_COUNT, 32'hffff_ffff);
    check_counters();

    begin_subtest("count enable");
    reg_write(CTRL, 32'h0);
    run_traffic(500);
    check_counters();
    reg_check("CTRL", CTRL, 32'h0);
    reg_write(CTRL, 32'h2);
    run_traffic(500);
    check_counters();

    begin_subtest("counter clear during traffic");
    traffic.stop = 0;
    l1_mode = L1_SOURCE;
    mode = MODE_RANDOM;
    wait_cycles(200);
    low = model.alias_total;
    reg_write(ALIAS_COUNT, 32'h0, 0);
    high = model.alias_total;
    wait_cycles(200);
    traffic.stop = 1;
    while (!traffic.idle) @(cycle_done);
    mode = MODE_IDLE;
    settle();
    reg_read(ALIAS_COUNT, value);
    if (value < model.alias_total - high || value > model.alias_total - low)
      fail($sformatf("ALIAS_COUNT %0d after a clear in traffic, expected %0d to %0d", value, model.alias_total - high,
                     model.alias_total - low));
    model.alias_base = model.alias_total - value;
    check_counters();

    begin_subtest("core reset returns registers to reset values");
    reg_write(CTRL, 32'h0);
    reg_write(CTRL, 32'h2);
    run_traffic(300);
    reg_write(CTRL, 32'h0);
    reset_from = cycle + 4;
    reset_until = cycle + 10;
    while (cycle < reset_until + 4) @(cycle_done);
    reg_check("CTRL after a core reset", CTRL, 32'h2);
    reg_check("STATUS after a core reset", STATUS, 32'h0);
    check_counters();

    begin_subtest("APB access during a core reset");
    begin
      logic [31:0] data;
      bit error;
      bit hung;
      reset_from = cycle + 2;
      reset_until = cycle + 120;
      while (cycle < reset_from + 2) @(cycle_done);
      @(posedge pclk);
      apb_access(1, CTRL, 32'h0, data, error, hung);
      if (hung || !error) fail("write enclosed a core reset did not report pslverr");
      @(posedge pclk);
      apb_access(0, ALIAS_COUNT, 32'h0, data, error, hung);
      if (hung || !error) fail("read enclosed a core reset did not report pslverr");
      while (cycle < reset_until + 1) @(cycle_done);
      reg_check("CTRL after a write enclosed reset", CTRL, 32'h2);
    end
  endtask

  // One APB access raced by a core reset pulse
  task automatic r6_trial(bit write, int length, int offset, inout logic [31:0] control);
    logic [31:0] data;
    logic [31:0] after;
    bit error;
    bit hung;
    int anchor;
    real t_start;
    real t_done;
    real t_reset;
    real t_release;
    bit overlap;
    bit enclosed;

    if (write && control != 32'h2) reg_write(CTRL, 32'h2);
    if (!write && control != 32'h0) reg_write(CTRL, 32'h0);
    anchor = cycle + length + 8;
    reset_from = anchor + offset;
    reset_until = anchor + offset + length;
    while (cycle < anchor) @(cycle_done);
    @(posedge pclk);
    apb_access(write, CTRL, 32'h0, data, error, hung);
    t_start = apb_start_time;
    t_done = apb_done_time;
    if (hung) fail($sformatf("APB access hung (reset of %0d cycles at offset %0d)", length, offset));

    // the core is in reset from the start of cycle reset_from + 1 to the start of cycle reset_until + 1
    t_reset = (real'(reset_from + 1) - 0.5) * clk_period;
    t_release = (real'(reset_until + 1) - 0.5) * clk_period;
    while (cycle < reset_until + 1) @(cycle_done);
    @(posedge pclk);
    begin
      bit after_error;
      bit after_hung;
      apb_access(0, CTRL, 32'h0, after, after_error, after_hung);
      if (after_hung || after_error)
        fail($sformatf("read in the first cycle after a reset of %0d cycles failed", length));
    end

    overlap = t_start < t_release && t_done > t_reset;
    enclosed = t_start >= t_reset && t_done <= t_release;
    if (error && !overlap) fail($sformatf("pslverr for an access clear of the reset (%0d cycles, offset %0d)", length, offset));
    if (!error && enclosed) fail($sformatf("no pslverr for an access enclosed the reset (%0d cycles, offset %0d)", length, offset));
    if (after != 32'h0 && after != 32'h2) fail($sformatf("CTRL reads %h", after));
    if (write) begin
      if (error && after == 32'h0) fail($sformatf("write took effect but reported pslverr (%0d cycles, offset %0d)", length, offset));
      if (!error && after == 32'h0 && !(t_done > t_release))
        fail($sformatf("write took effect after a reset that ended after it (%0d cycles, offset %0d)", length, offset));
      if (!error && after == 32'h2 && !(t_start < t_reset))
        fail($sformatf("write had no effect and no pslverr (%0d cycles, offset %0d)", length, offset));
    end else begin
      if (after != 32'h2) fail("CTRL not returned to its reset value");
      if (!error && data == 32'h0 && !(t_start < t_reset))
        fail($sformatf("read returned the value from before the reset (%0d cycles, offset %0d)", length, offset));
      if (!error && data == 32'h2 && !(t_done > t_release))
        fail($sformatf("read returned the reset value outside the reset (%0d cycles, offset %0d)", length, offset));
      if (!error && data != 32'h0 && data != 32'h2) fail($sformatf("read returned %h", data));
    end
    if (error) r6_outcomes[0]++;
    else if (write && after == 32'h2) r6_outcomes[1]++;
    else if (write) r6_outcomes[2]++;
    else if (data == 32'h0) r6_outcomes[3]++;
    else r6_outcomes[4]++;
    r6_outcomes[5]++;
    control = after;
    model.count_enable = after[1];
  endtask

  // APB reset alone in mid-access; the core side keeps running
  task automatic apb_reset_trial(int phase, int length, int kind);
    logic [31:0] data;
    bit error;
    bit hung;
    bit done;
    longint low;
    longint high;

    @(posedge pclk);
    psel <= 1;
    penable <= 0;
    pwrite <= kind != 0;
    paddr <= kind == 0 ? ALIAS_COUNT : kind == 1 ? CTRL : 12'h7f0;
    pwdata <= 32'h3;
    done = 0;
    for (int edge_count = 1; edge_count <= phase; edge_count++) begin
      @(posedge pclk);
      if (edge_count > 1 && pready) done = 1;
      if (edge_count == 1) penable <= 1;
      if (done) break;
    end
    psel <= 0;
    penable <= 0;
    presetn <= 0;
    repeat (length) @(posedge pclk);
    presetn <= 1;
    @(posedge pclk);

    // access in the first cycle after the APB reset
    low = model.alias_total;
    apb_access(0, ALIAS_COUNT, 32'h0, data, error, hung);
    high = model.alias_total;
    if (hung || error) fail($sformatf("read after an APB reset of %0d cycles at phase %0d failed", length, phase));
    else if (data < low - model.alias_base || data > high - model.alias_base)
      fail($sformatf("ALIAS_COUNT %0d after an APB reset, expected %0d to %0d", data, low - model.alias_base,
                     high - model.alias_base));
    reg_check("CTRL after an APB reset", CTRL, 32'h2);
  endtask

  task automatic run_reset_apb();
    logic [31:0] control;
    real duration;
    int span;

    report_progress = 0;
    begin_subtest("R6 core reset pulses across APB reads and writes");
    reg_check("CTRL", CTRL, 32'h2);
    duration = apb_done_time - apb_start_time;
    span = int'(duration / clk_period) + 6;
    $display("APB access takes %.1f ns; reset offsets run from before the access to %0d cycles after its start", duration, span);
    control = 32'h2;
    for (int length = 1; length <= 40; length++)
      for (int write = 0; write < 2; write++)
        for (int offset = -length - 2 + (length % 7); offset <= span; offset += 7)
          r6_trial(write, length, offset, control);
    $display("R6: %0d accesses, %0d with pslverr, %0d writes undone by the reset, %0d writes after it, %0d reads before it, %0d reads after it",
             r6_outcomes[5], r6_outcomes[0], r6_outcomes[1], r6_outcomes[2], r6_outcomes[3], r6_outcomes[4]);
    if (r6_outcomes[0] == 0 || r6_outcomes[1] == 0 || r6_outcomes[2] == 0 || r6_outcomes[3] == 0 || r6_outcomes[4] == 0)
      fail("the sweep missed an outcome");
    reset_from = 0;
    reset_until = 0;
    if (control != 32'h2) reg_write(CTRL, 32'h2);

    begin_subtest("APB reset in mid-access");
    traffic.narrow_percent = 40;
    traffic.stop = 0;
    l1_mode = L1_SOURCE;
    mode = MODE_RANDOM;
    for (int phase = 1; phase <= 8; phase++)
      for (int length = 1; length <= 3; length++)
        for (int kind = 0; kind < 3; kind++)
          apb_reset_trial(phase, length, kind);
    traffic.stop = 1;
    while (!traffic.idle) @(cycle_done);
    mode = MODE_IDLE;
    settle();
    check_counters();
  endtask

  // Fill bus
  task automatic run_fill();
    report_progress = 0;
    begin_subtest("fill bus valid in every cycle");
    fill_mode = FILL_ALWAYS;
    wait_cycles(60);
    begin_subtest("fill bus valid in every other cycle");
    fill_mode = FILL_ALTERNATE;
    wait_cycles(60);
    begin_subtest("fill bus data held while valid is low");
    fill_mode = FILL_NEVER;
    wait_cycles(60);
    begin_subtest("fill bus random valid with core resets");
    fill_mode = FILL_RANDOM;
    l1_mode = L1_PERCENT;
    l1_percent = 60;
    mode = MODE_WORKLOAD;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(40 + $urandom % 40);
      fill_mode = i % 3;
      reset_from = cycle + 2;
      reset_until = cycle + 3 + i;
      wait_cycles(12);
    end
    fill_mode = FILL_RANDOM;
    workload.stop = 1;
    while (!(workload.phase == 0 && workload.stores_left == 0)) @(cycle_done);
    mode = MODE_IDLE;
    settle();
  endtask

  // Workload: two loads and a store in every cycle of each region
  task automatic run_workload();
    real ops;
    begin_subtest("R3 workload of two loads and a store in every region cycle");
    report_progress = 1;
    l1_mode = L1_ALWAYS;
    check_reset_readies = 0;
    mode = MODE_WORKLOAD;
    while (cycle < 2600) @(cycle_done);
    workload.stop = 1;
    while (!(workload.phase == 0 && workload.stores_left == 0)) @(cycle_done);
    mode = MODE_IDLE;
    settle();
    ops = offered_cycles > 0 ? real'(offered_ops) / real'(offered_cycles) : 0.0;
    $display("workload: %0d regions, %0d committed, %0d rolled back, %0d aliasing stores, %0d cycles with all three offered",
             workload.regions, workload.region_commits, workload.region_rollbacks, workload.alias_stores, offered_cycles);
    $display("workload: offered cycles with a ready low: %0d", ready_low_cycles);
    $display("FIGURE ops_per_cycle %.3f", ops);
    $display("FIGURE fwd_latency_cycles %0d", model.max_fwd_latency);
    $display("FIGURE alias_latency_cycles %0d", model.max_alias_latency);
    if (ready_low_cycles != 0) fail("a ready was low in a cycle where the workload offered two loads and a store");
    if (offered_cycles < 1500) fail("workload offered too few full cycles");
    if (model.faults == 0) fail("workload raised no alias fault");
  endtask

  // Leave a record with one of the traffic's tags in every way SRAM word, then commit, so that the traffic
  // meets stale words in every way below and above the fill counts (R2)
  task automatic fill_stale_records();
    begin_subtest("R2 stale records of the traffic's tags in every way word");
    for (int way = 0; way < 8; way++)
      for (int set = 0; set < 128; set++)
        script.push_back(bundle(make_load({traffic.tags[$urandom % 8], 7'(set), 1'b0, 3'($urandom)}, 3, 1, 3'($urandom)),
                                make_load({traffic.tags[$urandom % 8], 7'(set), 1'b1, 3'($urandom)}, 3, 1, 3'($urandom))));
    idle(5);
    script.push_back(retire_bundle(1, 0));
    play();
  endtask

  // Random traffic with commits, rollbacks, overflows, bank conflicts and L1 back-pressure
  task automatic run_random();
    int length;
    fill_stale_records();
    begin_subtest($sformatf("random seed %0d", seed));
    report_progress = 1;
    length = cycle + 5000;
    case (seed % 3)
      0: begin
        traffic.narrow_percent = 60;
        traffic.protect_percent = 80;
        traffic.load_percent = 80;
        traffic.store_percent = 70;
        traffic.l1_stall_percent = 10;
      end
      1: begin
        traffic.narrow_percent = 20;
        traffic.l1_stall_percent = 15;
      end
      default: begin
        traffic.narrow_percent = 15;
        traffic.store_percent = 80;
        traffic.max_bundles = 28;
        traffic.l1_stall_percent = 35;
        traffic.rollback_percent = 20;
      end
    endcase
    l1_mode = L1_SOURCE;
    mode = MODE_RANDOM;
    while (cycle < length) @(cycle_done);
    traffic.stop = 1;
    while (!traffic.idle) @(cycle_done);
    mode = MODE_IDLE;
    settle();
    $display("random: %0d regions, %0d commits, %0d rollbacks, %0d reruns, most replays of one load %0d, load stall cycles %0d, store stall cycles %0d",
             traffic.regions, traffic.region_commits, traffic.region_rollbacks, traffic.reruns, traffic.max_replays,
             load_stall_cycles, store_stall_cycles);
  endtask

  // Main
  initial begin
    real limit_us;
    errors = 0;
    cycle = 0;
    subtest = "start";
    mode = MODE_IDLE;
    l1_mode = L1_ALWAYS;
    l1_percent = 100;
    fill_mode = FILL_RANDOM;
    reset_from = 0;
    reset_until = 8;
    check_reset_readies = 0;
    report_progress = 0;
    current = '0;
    offered_cycles = 0;
    offered_ops = 0;
    ready_low_cycles = 0;
    load_stall_cycles = 0;
    store_stall_cycles = 0;
    held_cycles = 0;
    load_held_cycles = 0;
    longest_load_hold = 0;
    fewest_entries_held = 999;
    last_protected_load = -100;
    foreach (r6_outcomes[i]) r6_outcomes[i] = 0;
    pair_held_cycles = 0;
    commit_request = 0;
    store_ready_due = 1;
    merged_store_last = 0;
    store_ready_wrong = 0;
    apb_start_time = 0.0;
    apb_done_time = 0.0;
    rst_n = 0;
    ld0_valid = 0;
    ld1_valid = 0;
    ld0_addr = '0;
    ld1_addr = '0;
    ld0_size = '0;
    ld1_size = '0;
    ld0_slot = '0;
    ld1_slot = '0;
    ld0_protect = 0;
    ld1_protect = 0;
    st_valid = 0;
    st_addr = '0;
    st_data = '0;
    st_mask = '0;
    ret_commit = 0;
    ret_rollback = 0;
    l1_wr_ready = 0;
    fill_in_data = '0;
    fill_in_ecc = '0;
    fill_in_ctrl = '0;
    presetn = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase)) pclk_phase = 3.3;
    void'($urandom(seed * 7919 + 17));
    model = new();
    workload = new(model);
    traffic = new(model);
    $display("mob_tb: test %s seed %0d clk period %.3f ns pclk 10 ns from %.2f ns", test, seed, clk_period, pclk_phase);
    clocks_on = 1;

    // Watchdog
    limit_us = test == "reset_apb" || test == "apb" ? 1000.0 : 200.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test did not finish in %.0f us", limit_us));
        finish_run();
      end
    join_none

    // Reset both domains
    repeat (3) @(posedge pclk);
    presetn <= 1;
    while (cycle < 12) @(cycle_done);

    case (test)
      "workload": run_workload();
      "random": run_random();
      "directed": run_directed();
      "reset", "resets": run_reset();
      "reset_apb": run_reset_apb();
      "apb": begin
        run_apb();
        run_reset_apb();
      end
      "fill": run_fill();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
