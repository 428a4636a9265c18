// Memory-order buffer reference model

package mob_ref_pkg;

  localparam int FWD_LATENCY       = 4;
  localparam int ALIAS_LATENCY     = 4;
  localparam int L1_VISIBLE_CYCLES = 3;
  localparam int RETIRE_GAP        = 5;
  localparam int ROLLBACK_REACH    = 3;
  localparam int SET_WAYS          = 8;
  localparam int QUEUE_RECORDS     = 4;

  // Must match the SB_ENTRIES default of mob, which the bench cannot read
  localparam int SB_ENTRIES        = 38;

  // Store-buffer entry in age order
  typedef struct packed {
    logic [36:0] dword;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        committed;
    int          commit_cycle;
    int          line_cycle;
  } sb_entry_t;

  // Protection record of the current region
  typedef struct packed {
    logic [36:0] dword;
    logic [7:0]  mask;
    logic [2:0]  slot;
    logic [3:0]  way;
    logic [3:0]  way_low;
    logic        disturbed;
    logic        uncertain;
    int          cycle;
  } lpt_record_t;

  typedef struct packed {
    int          due;
    int          accept_cycle;
    int          id;
    logic [39:0] addr;
    logic [7:0]  bytes;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        replay;
    logic        end_to_end;
    logic [63:0] l1_view;
    logic [63:0] arch;
  } fwd_expect_t;

  typedef struct packed {
    int          due;
    int          accept_cycle;
    int          id;
    logic [39:0] addr;
    logic        overflow;
    logic [7:0]  slots;
  } fault_expect_t;

  typedef struct packed {
    int          cycle;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        replay;
    logic [63:0] l1_view;
  } fwd_result_t;

  typedef struct packed {
    int          cycle;
    logic [2:0]  slot;
    logic        overflow;
  } fault_result_t;

  typedef struct packed {
    int           cycle;
    logic [33:0]  line;
    logic [511:0] data;
    logic [63:0]  mask;
  } line_write_t;

  typedef struct packed {
    logic [36:0] dword;
    logic [7:0]  mask;
    logic [63:0] data;
  } store_t;

  function automatic logic [63:0] byte_bits(logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic logic [7:0] load_bytes(logic [2:0] offset, logic [1:0] size);
    logic [7:0] width;
    width = 8'((16'd1 << (1 << size)) - 1);
    return width << offset;
  endfunction

  function automatic logic [7:0] set_index(logic [36:0] dword);
    return {dword[0], dword[7:1]};
  endfunction

  // Give every untouched doubleword of memory a fixed pseudo-random value
  function automatic logic [63:0] initial_dword(logic [36:0] dword);
    logic [63:0] x;
    x = {27'h5a5_1234, dword} ^ 64'h9e37_79b9_7f4a_7c15;
    x = x ^ (x >> 31);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old, logic [63:0] data, logic [7:0] mask);
    logic [63:0] bits;
    bits = byte_bits(mask);
    return (old & ~bits) | (data & bits);
  endfunction

  class mob_model;

    // run state
    int    cycle;
    bit    rst_q;
    bit    rst_q_last;
    bit    rst_q_known;
    bit    rst_n_last;
    bit    rst_n_seen;
    bit    armed;
    int    errors;
    int    notes;
    string test_name;
    int    reset_count;
    real   reset_start_time;
    real   reset_end_time;

    // store buffer
    sb_entry_t entries[$];
    int        drained_count;
    int        committed_count;
    store_t    region_stores[$];
    int        region_last_store;
    int        last_store_cycle;
    int        last_load_cycle;
    int        end_to_end_from;

    // L1 and architectural memory
    logic [63:0] l1_full[logic [36:0]];
    logic [63:0] l1_visible[logic [36:0]];
    line_write_t l1_pending[$];
    logic [63:0] arch_memory[logic [36:0]];
    line_write_t lines_seen[$];
    bit          l1_waiting;
    line_write_t l1_offered;

    // load-protect table
    logic [3:0]  fill_count[256];
    bit          overflowed[256];
    lpt_record_t records[$];
    int          bank_last_store[2];
    int          overflow_now;
    int          overflow_next;

    // insert queues, the way of each waiting record, oldest first
    int          insert_queue[2][$];
    int          taken_way[2][2];
    bit          store_read[2];
    int          arriving_way[2][2];
    bit          arriving_store[2];
    bit          queue_clear;
    bit          lpt_ready;
    int          held_before[2];

    // responses due
    fwd_expect_t   fwd_due0[$];
    fwd_expect_t   fwd_due1[$];
    fault_expect_t fault_due[$];
    fwd_result_t   fwd_results[int];
    fault_result_t fault_results[int];
    int            fault_events[$];
    int            replay_events[$];

    // registers
    bit     count_enable;
    longint alias_total;
    longint overflow_total;
    longint stall_total;
    longint alias_base;
    longint overflow_base;
    longint stall_base;

    // fill pipeline
    logic [23:0]  fill_ctrl1;
    logic [23:0]  fill_ctrl2;
    logic [575:0] fill_data1;
    logic [575:0] fill_data2;
    bit           fill_data2_known;
    logic [575:0] fill_data_alternates[$];

    // statistics
    int loads;
    int stores;
    int merges;
    int commits;
    int rollbacks;
    int faults;
    int replays;
    int line_writes;
    int forwarded;
    int overflows;
    int illegal_retires;
    int max_fwd_latency;
    int max_alias_latency;

    function new();
      cycle = 0;
      rst_q = 1;
      rst_q_last = 1;
      rst_q_known = 0;
      rst_n_last = 0;
      rst_n_seen = 0;
      armed = 0;
      errors = 0;
      notes = 0;
      test_name = "";
      reset_count = 0;
      reset_start_time = 0.0;
      reset_end_time = 0.0;
      drained_count = 0;
      committed_count = 0;
      region_last_store = -1;
      last_store_cycle = -100;
      last_load_cycle = -100;
      end_to_end_from = 0;
      l1_waiting = 0;
      l1_offered = '0;
      bank_last_store[0] = -100;
      bank_last_store[1] = -100;
      overflow_now = 0;
      overflow_next = 0;
      for (int bank = 0; bank < 2; bank++) begin
        insert_queue[bank].delete();
        taken_way[bank] = '{-1, -1};
        arriving_way[bank] = '{-1, -1};
        store_read[bank] = 0;
        arriving_store[bank] = 0;
        held_before[bank] = 0;
      end
      queue_clear = 0;
      lpt_ready = 1;
      count_enable = 1;
      alias_total = 0;
      overflow_total = 0;
      stall_total = 0;
      alias_base = 0;
      overflow_base = 0;
      stall_base = 0;
      fill_ctrl1 = '0;
      fill_ctrl2 = '0;
      fill_data1 = '0;
      fill_data2 = '0;
      fill_data2_known = 0;
      loads = 0;
      stores = 0;
      merges = 0;
      commits = 0;
      rollbacks = 0;
      faults = 0;
      replays = 0;
      line_writes = 0;
      forwarded = 0;
      overflows = 0;
      illegal_retires = 0;
      max_fwd_latency = 0;
      max_alias_latency = 0;
      for (int i = 0; i < 256; i++) begin
        fill_count[i] = 0;
        overflowed[i] = 0;
      end
    endfunction

    // Report a port mismatch
    function void error(string what);
      errors++;
      $display("MISMATCH cycle %0d [%s]: %s", cycle, test_name, what);
    endfunction

    function void note(string what);
      notes++;
      $display("NOTE cycle %0d [%s]: %s", cycle, test_name, what);
    endfunction

    // Memory views
    function logic [63:0] l1_full_dword(logic [36:0] dword);
      return l1_full.exists(dword) ? l1_full[dword] : initial_dword(dword);
    endfunction

    function logic [63:0] l1_visible_dword(logic [36:0] dword);
      return l1_visible.exists(dword) ? l1_visible[dword] : initial_dword(dword);
    endfunction

    function logic [63:0] arch_dword(logic [36:0] dword);
      logic [63:0] value;
      value = arch_memory.exists(dword) ? arch_memory[dword] : initial_dword(dword);
      foreach (region_stores[i])
        if (region_stores[i].dword == dword)
          value = merge_bytes(value, region_stores[i].data, region_stores[i].mask);
      return value;
    endfunction

    // Cycle start: reset register and checks enable
    function void begin_cycle(int now, bit rst_n_now, real start_time);
      cycle = now;
      rst_q_last = rst_q;
      rst_q_known = rst_n_seen;
      rst_q = rst_n_seen ? !rst_n_last : 1'b1;
      rst_n_last = rst_n_now;
      rst_n_seen = 1;
      if (rst_q && !rst_q_last) begin
        reset_start_time = start_time;
        reset_count++;
      end
      if (!rst_q && rst_q_last) reset_end_time = start_time;
    endfunction

    function bit first_reset_cycle();
      return rst_q && !rst_q_last;
    endfunction

    // Forwarded-data port
    function void check_fwd(int port, bit valid, logic [63:0] data, logic [7:0] mask, bit replay);
      fwd_expect_t expected;
      bit          due;
      bit          optional;
      logic [63:0] value;
      fwd_result_t result;
      if (!armed) return;
      due = 0;
      if (port == 0 && fwd_due0.size() > 0 && fwd_due0[0].due == cycle) begin
        expected = fwd_due0.pop_front();
        due = 1;
      end
      if (port == 1 && fwd_due1.size() > 0 && fwd_due1[0].due == cycle) begin
        expected = fwd_due1.pop_front();
        due = 1;
      end
      optional = first_reset_cycle();
      if (rst_q && !optional) begin
        if (valid) error($sformatf("fwd%0d_valid high in reset", port));
        return;
      end
      if (!due) begin
        if (valid) error($sformatf("fwd%0d_valid high with no load due", port));
        return;
      end
      if (!valid) begin
        if (!optional)
          error($sformatf("fwd%0d_valid low, load id %0d accepted in cycle %0d addr %h is due", port,
                          expected.id, expected.accept_cycle, expected.addr));
        return;
      end
      if (cycle - expected.accept_cycle > max_fwd_latency) max_fwd_latency = cycle - expected.accept_cycle;
      result.cycle = cycle;
      result.mask = mask;
      result.data = data;
      result.replay = replay;
      result.l1_view = expected.l1_view;
      fwd_results[expected.id] = result;
      if (replay) begin
        replays++;
        replay_events.push_back(expected.id);
      end
      if (mask != 0) forwarded++;
      if (mask !== expected.mask || data !== expected.data || replay !== expected.replay) begin
        error($sformatf("fwd%0d load id %0d (accepted %0d, addr %h, bytes %h): mask %h data %h replay %0d, expected mask %h data %h replay %0d",
                        port, expected.id, expected.accept_cycle, expected.addr, expected.bytes, mask, data, replay,
                        expected.mask, expected.data, expected.replay));
        return;
      end
      if (!replay && expected.end_to_end) begin
        value = merge_bytes(expected.l1_view, data, mask);
        if ((value & byte_bits(expected.bytes)) !== (expected.arch & byte_bits(expected.bytes)))
          error($sformatf("load id %0d addr %h: L1 %h merged with forwarded bytes gives %h, memory holds %h",
                          expected.id, expected.addr, expected.l1_view, value & byte_bits(expected.bytes),
                          expected.arch & byte_bits(expected.bytes)));
      end
    endfunction

    // Alias-fault port
    function void check_alias(bit fault, logic [2:0] slot, bit overflow);
      fault_expect_t expected;
      bit            due;
      bit            optional;
      fault_result_t result;
      if (!armed) return;
      due = 0;
      if (fault_due.size() > 0 && fault_due[0].due == cycle) begin
        expected = fault_due.pop_front();
        due = 1;
      end
      optional = first_reset_cycle();
      if (rst_q && !optional) begin
        if (fault || slot != 0 || overflow) error("alias outputs not 0 in reset");
        return;
      end
      if (!due || (optional && !fault)) begin
        if (fault) error($sformatf("alias_fault with no faulting store due (slot %0d overflow %0d)", slot, overflow));
        else if (slot != 0 || overflow) error($sformatf("alias_slot %0d alias_overflow %0d without a fault", slot, overflow));
        return;
      end
      if (!fault) begin
        error($sformatf("alias_fault missing for store id %0d accepted in cycle %0d addr %h", expected.id,
                        expected.accept_cycle, expected.addr));
        return;
      end
      faults++;
      if (cycle - expected.accept_cycle > max_alias_latency) max_alias_latency = cycle - expected.accept_cycle;
      result.cycle = cycle;
      result.slot = slot;
      result.overflow = overflow;
      fault_results[expected.id] = result;
      fault_events.push_back(expected.id);
      if (overflow !== expected.overflow || !expected.slots[slot])
        error($sformatf("store id %0d addr %h: alias_slot %0d alias_overflow %0d, expected slot in %b overflow %0d",
                        expected.id, expected.addr, slot, overflow, expected.slots, expected.overflow));
    endfunction

    // Readies, reset hold and the L1 write handshake
    function void check_ports(bit ld0_ready, bit ld1_ready, bit st_ready, bit l1_valid, bit l1_ready,
                              logic [33:0] l1_addr, logic [511:0] l1_data, logic [63:0] l1_mask);
      if (!armed) return;
      if (rst_q) begin
        if (ld0_ready || ld1_ready || st_ready) error("a ready is high in reset");
        if (l1_valid) error("l1_wr_valid high in reset");
        l1_waiting = 0;
        return;
      end
      if ((!ld0_ready || !ld1_ready) && st_ready) error("st_ready high while a load port is held");
      if (ld0_ready !== lpt_ready || ld1_ready !== lpt_ready)
        error($sformatf("ld0_ready %0d ld1_ready %0d, expected %0d with %0d and %0d records in the insert queues at the end of the cycle before",
                        ld0_ready, ld1_ready, lpt_ready, held_before[0], held_before[1]));

      // Continue from the readies on the port, so that an early or late edge is reported once
      lpt_ready = ld0_ready;

      if (l1_waiting) begin
        if (!l1_valid) error("l1_wr_valid dropped before the L1 accepted the line");
        else if (l1_addr !== l1_offered.line || l1_mask !== l1_offered.mask ||
                 (l1_data & bits512(l1_mask)) !== (l1_offered.data & bits512(l1_mask)))
          error("line write changed while waiting for l1_wr_ready");
      end
      l1_waiting = l1_valid && !l1_ready;
      l1_offered.line = l1_addr;
      l1_offered.data = l1_data;
      l1_offered.mask = l1_mask;
    endfunction

    function logic [511:0] bits512(logic [63:0] mask);
      logic [511:0] bits;
      for (int i = 0; i < 64; i++) bits[8*i +: 8] = {8{mask[i]}};
      return bits;
    endfunction

    // Commit and rollback, acting on everything accepted before this cycle
    function void retire(bit commit, bit rollback);
      if (commit || rollback) queue_clear = 1;
      if (commit && rollback) begin
        illegal_retires++;
        note("commit and rollback in one cycle is illegal for retire; rollback wins (R11)");
      end
      if (rollback) begin
        rollbacks++;
        while (entries.size() > committed_count) void'(entries.pop_back());
        region_stores.delete();
        region_last_store = -1;
        lpt_clear();
        for (int i = fault_due.size() - 1; i >= 0; i--)
          if (fault_due[i].accept_cycle >= cycle - ROLLBACK_REACH && fault_due[i].accept_cycle < cycle)
            fault_due.delete(i);
      end else if (commit) begin
        commits++;
        if (region_last_store >= 0 && cycle < region_last_store + RETIRE_GAP)
          error($sformatf("bench broke the retire rule: commit %0d cycles after the store of cycle %0d",
                          cycle - region_last_store, region_last_store));
        for (int i = committed_count; i < entries.size(); i++) begin
          entries[i].committed = 1;
          entries[i].commit_cycle = cycle;
        end
        committed_count = entries.size();
        foreach (region_stores[i]) begin
          logic [63:0] old;
          old = arch_memory.exists(region_stores[i].dword) ? arch_memory[region_stores[i].dword]
                                                           : initial_dword(region_stores[i].dword);
          arch_memory[region_stores[i].dword] = merge_bytes(old, region_stores[i].data, region_stores[i].mask);
        end
        region_stores.delete();
        region_last_store = -1;
        lpt_clear();
      end
    endfunction

    function void lpt_clear();
      for (int i = 0; i < 256; i++) begin
        fill_count[i] = 0;
        overflowed[i] = 0;
      end
      records.delete();
    endfunction

    // Line writes become visible and their entries leave the search
    function void visibility();
      while (l1_pending.size() > 0 && l1_pending[0].cycle + L1_VISIBLE_CYCLES <= cycle) begin
        line_write_t write;
        write = l1_pending.pop_front();
        for (int d = 0; d < 8; d++)
          if (write.mask[8*d +: 8] != 0) begin
            logic [36:0] dword;
            dword = {write.line, 3'(d)};
            l1_visible[dword] = merge_bytes(l1_visible_dword(dword), write.data[64*d +: 64], write.mask[8*d +: 8]);
          end
      end
      while (drained_count > 0 && entries[0].line_cycle + L1_VISIBLE_CYCLES <= cycle) begin
        void'(entries.pop_front());
        drained_count--;
        committed_count--;
      end
    endfunction

    // Accepted load
    function void load(int port, logic [39:0] addr, logic [1:0] size, logic [2:0] slot, bit protect, int id);
      fwd_expect_t expected;
      logic [36:0] dword;
      logic [7:0]  bytes;
      int          youngest;
      dword = addr[39:3];
      bytes = load_bytes(addr[2:0], size);
      loads++;
      last_load_cycle = cycle;
      youngest = -1;
      for (int i = entries.size() - 1; i >= 0; i--)
        if (entries[i].dword == dword && (entries[i].mask & bytes) != 0) begin
          youngest = i;
          break;
        end
      expected = '0;
      expected.due = cycle + FWD_LATENCY;
      expected.accept_cycle = cycle;
      expected.id = id;
      expected.addr = addr;
      expected.bytes = bytes;
      if (youngest >= 0) begin
        expected.mask = entries[youngest].mask & bytes;
        expected.data = entries[youngest].data & byte_bits(expected.mask);
        for (int i = 0; i < youngest; i++)
          if (entries[i].dword == dword && (entries[i].mask & bytes & ~entries[youngest].mask) != 0)
            expected.replay = 1;
      end
      expected.end_to_end = cycle >= end_to_end_from;
      expected.l1_view = l1_visible_dword(dword);
      expected.arch = arch_dword(dword);
      if (port == 0) fwd_due0.push_back(expected);
      else fwd_due1.push_back(expected);
      if (protect) protect_load(port, addr, bytes, slot);
    endfunction

    // Two protected loads of one cycle to one set may take their ways in either port order, so the ld0-first
    // order is recorded with the other order marked as allowed
    function void protect_load(int port, logic [39:0] addr, logic [7:0] bytes, logic [2:0] slot);
      logic [7:0]  index;
      lpt_record_t record;
      bit          pair;
      int          last;
      index = set_index(addr[39:3]);
      last = records.size() - 1;
      pair = port == 1 && last >= 0 && records[last].cycle == cycle && set_index(records[last].dword) == index;
      record.dword = addr[39:3];
      record.mask = bytes;
      record.slot = slot;
      record.cycle = cycle;
      record.disturbed = bank_last_store[addr[3]] >= cycle - 4;
      record.uncertain = 0;
      if (fill_count[index] >= SET_WAYS) begin
        overflowed[index] = 1;
        overflow_next++;
        overflows++;
        if (pair) begin
          records[last].uncertain = 1;
          record.way = records[last].way;
          record.way_low = records[last].way;
          record.uncertain = 1;
          records.push_back(record);
        end
        return;
      end
      record.way = fill_count[index];
      taken_way[addr[3]][port] = fill_count[index];
      record.way_low = pair ? records[last].way : fill_count[index];
      records.push_back(record);
      fill_count[index] = fill_count[index] + 1;
    endfunction

    // Accepted store
    function void store(logic [39:0] addr, logic [7:0] mask, logic [63:0] data, int id);
      logic [36:0]   dword;
      logic [7:0]    index;
      fault_expect_t expected;
      bit            hit;
      int            settled_way;
      int            merge_at;
      store_t        region_store;
      dword = addr[39:3];
      index = set_index(dword);
      stores++;
      last_store_cycle = cycle;
      region_last_store = cycle;
      bank_last_store[addr[3]] = cycle;
      if (mask == 0) return;
      store_read[addr[3]] = 1;

      // protection check
      foreach (records[i])
        if (records[i].dword[0] == addr[3] && records[i].cycle >= cycle - 4) records[i].disturbed = 1;
      hit = 0;
      settled_way = SET_WAYS;
      foreach (records[i])
        if (records[i].dword == dword && !records[i].uncertain) begin
          hit = 1;
          if (!records[i].disturbed && cycle - records[i].cycle >= 8 && records[i].way_low < settled_way)
            settled_way = records[i].way_low;
        end
      if (hit || overflowed[index]) begin
        expected = '0;
        expected.due = cycle + ALIAS_LATENCY;
        expected.accept_cycle = cycle;
        expected.id = id;
        expected.addr = addr;
        expected.overflow = overflowed[index];
        if (!hit) expected.slots = 8'h01;
        foreach (records[i])
          if (records[i].dword == dword && records[i].way_low <= settled_way) expected.slots[records[i].slot] = 1;
        fault_due.push_back(expected);
      end

      // buffer merge or allocate
      merge_at = -1;
      for (int i = committed_count; i < entries.size(); i++)
        if (entries[i].dword == dword) merge_at = i;
      if (merge_at >= 0) begin
        merges++;
        entries[merge_at].mask = entries[merge_at].mask | mask;
        entries[merge_at].data = merge_bytes(entries[merge_at].data, data, mask);
      end else begin
        sb_entry_t entry;
        entry.dword = dword;
        entry.mask = mask;
        entry.data = data & byte_bits(mask);
        entry.committed = 0;
        entry.commit_cycle = -1;
        entry.line_cycle = -1;
        entries.push_back(entry);
      end
      region_store.dword = dword;
      region_store.mask = mask;
      region_store.data = data;
      region_stores.push_back(region_store);
    endfunction

    // Make store bytes differ from every buffered byte at the same position, so that a line write names its
    // entries without doubt
    function logic [63:0] unique_store_data(logic [39:0] addr, logic [7:0] mask, logic [63:0] data);
      logic [63:0] result;
      bit          clash;
      result = data;
      for (int b = 0; b < 8; b++) begin
        if (!mask[b]) continue;
        for (int tries = 0; tries < 16; tries++) begin
          clash = 0;
          foreach (entries[i])
            if (entries[i].dword == addr[39:3] && entries[i].mask[b] && entries[i].data[8*b +: 8] == result[8*b +: 8])
              clash = 1;
          if (!clash) break;
          result[8*b +: 8] = result[8*b +: 8] + 8'd37;
        end
      end
      return result;
    endfunction

    // A line write must not make a store visible while an older committed store to another line is still
    // unwritten, whatever its region
    function void check_line_order(logic [33:0] addr, logic [511:0] data, logic [63:0] mask);
      int newest;
      newest = -1;
      for (int i = drained_count; i < committed_count; i++) begin
        int d;
        if (entries[i].dword[36:3] != addr) continue;
        d = entries[i].dword[2:0];
        for (int b = 0; b < 8; b++)
          if (entries[i].mask[b] && mask[8*d + b] && data[64*d + 8*b +: 8] == entries[i].data[8*b +: 8]) newest = i;
      end
      for (int i = drained_count; i < newest; i++)
        if (entries[i].dword[36:3] != addr) begin
          error($sformatf("line write to %h makes a store visible before an older committed store to line %h (order)",
                          addr, entries[i].dword[36:3]));
          break;
        end
    endfunction

    // Accepted line write: it holds the oldest committed entries not yet written
    function void line(logic [33:0] addr, logic [511:0] data, logic [63:0] mask);
      logic [63:0]  merged_mask;
      logic [511:0] merged_data;
      int           last;
      int           full_at;
      line_write_t  write;
      line_writes++;
      write.cycle = cycle;
      write.line = addr;
      write.data = data;
      write.mask = mask;
      lines_seen.push_back(write);
      for (int d = 0; d < 8; d++)
        if (mask[8*d +: 8] != 0) begin
          logic [36:0] dword;
          dword = {addr, 3'(d)};
          l1_full[dword] = merge_bytes(l1_full_dword(dword), data[64*d +: 64], mask[8*d +: 8]);
        end
      l1_pending.push_back(write);
      if (mask == 0) error($sformatf("line write to %h with an empty mask", addr));
      check_line_order(addr, data, mask);
      merged_mask = '0;
      merged_data = '0;
      last = -1;
      full_at = -1;
      for (int i = drained_count; i < committed_count; i++) begin
        int d;
        if (entries[i].dword[36:3] != addr) break;
        d = entries[i].dword[2:0];
        merged_mask[8*d +: 8] = merged_mask[8*d +: 8] | entries[i].mask;
        merged_data[64*d +: 64] = merge_bytes(merged_data[64*d +: 64], entries[i].data, entries[i].mask);
        if (merged_mask == mask && (merged_data & bits512(mask)) == (data & bits512(mask))) begin
          last = i;
          break;
        end
        if (merged_mask == '1 && full_at < 0) full_at = i;
      end
      if (last < 0) begin
        if (drained_count >= committed_count)
          error($sformatf("line write to %h mask %h with no committed store left", addr, mask));
        else
          error($sformatf("line write to %h mask %h does not hold the oldest committed stores (next: dword %h mask %h, committed %0d undrained)",
                          addr, mask, {entries[drained_count].dword, 3'b0}, entries[drained_count].mask,
                          committed_count - drained_count));
        return;
      end
      if (full_at >= 0 && full_at < last)
        error($sformatf("line %h took a store after its mask was full (D4)", addr));
      for (int i = drained_count; i <= last; i++) entries[i].line_cycle = cycle;
      drained_count = last + 1;
      if (drained_count < committed_count && entries[drained_count].dword[36:3] == addr && merged_mask != '1 &&
          entries[drained_count].commit_cycle == entries[last].commit_cycle)
        error($sformatf("line %h closed with a committed store to it next in order (D4)", addr));
    endfunction

    // Fill pipeline: two registers, data loaded only with valid
    function void fill_step(logic [23:0] in_ctrl, logic [575:0] in_data, logic [23:0] out_ctrl, logic [575:0] out_data);
      if (armed) begin
        if (out_ctrl !== fill_ctrl2) error($sformatf("fill_out_ctrl %h, expected %h", out_ctrl, fill_ctrl2));
        else if (fill_data2_known && out_data !== fill_data2) begin
          bit allowed;
          allowed = 0;
          if (!fill_ctrl2[0]) foreach (fill_data_alternates[i]) if (out_data === fill_data_alternates[i]) allowed = 1;
          if (!allowed)
            error($sformatf("fill_out data changed or wrong (valid %0d): %h..., expected %h...", fill_ctrl2[0],
                            out_data[63:0], fill_data2[63:0]));
        end
      end
      if (rst_q) begin
        // Data registers have no reset, and their enables may or may not see it
        if (!fill_data_alternates.size()) fill_data_alternates.push_back('0);
        if (fill_ctrl1[0]) fill_data_alternates.push_back(fill_data1);
        fill_ctrl1 = '0;
        fill_ctrl2 = '0;
        if (in_ctrl[0]) fill_data1 = in_data;
      end else begin
        if (fill_ctrl1[0]) begin
          fill_data2 = fill_data1;
          fill_data2_known = 1;
          fill_data_alternates.delete();
        end
        fill_ctrl2 = fill_ctrl1;
        if (in_ctrl[0]) fill_data1 = in_data;
        fill_ctrl1 = in_ctrl;
      end
    endfunction

    // Insert queues at the end of the cycle, with the records of the loads accepted in the cycle before
    function void insert_queue_step();
      for (int bank = 0; bank < 2; bank++) begin
        int head;

        // drain the head unless a store reads the bank or a new record takes its way SRAM
        head = insert_queue[bank].size() > 0 ? insert_queue[bank][0] : -1;
        if (head >= 0 && !arriving_store[bank] && arriving_way[bank][0] != head && arriving_way[bank][1] != head)
          void'(insert_queue[bank].pop_front());

        // queue records behind a store to the bank, and port 1 behind port 0 in one way SRAM
        if (arriving_way[bank][0] >= 0 && arriving_store[bank]) insert_queue[bank].push_back(arriving_way[bank][0]);
        if (arriving_way[bank][1] >= 0 && (arriving_store[bank] || arriving_way[bank][1] == arriving_way[bank][0]))
          insert_queue[bank].push_back(arriving_way[bank][1]);
        if (armed && !rst_q && insert_queue[bank].size() > QUEUE_RECORDS)
          error($sformatf("insert queue of bank %0d holds %0d records, more than its %0d entries", bank,
                          insert_queue[bank].size(), QUEUE_RECORDS));

        if (rst_q || queue_clear) insert_queue[bank].delete();
        held_before[bank] = insert_queue[bank].size();
        arriving_way[bank] = taken_way[bank];
        arriving_store[bank] = store_read[bank];
        taken_way[bank] = '{-1, -1};
        store_read[bank] = 0;
      end

      // set the load readies of the next cycle
      if (rst_q || queue_clear) lpt_ready = 1;
      else if (lpt_ready) lpt_ready = held_before[0] == 0 && held_before[1] == 0;
      else lpt_ready = held_before[0] <= QUEUE_RECORDS / 2 && held_before[1] <= QUEUE_RECORDS / 2;
      queue_clear = 0;
    endfunction

    // Cycle end: counters, then the synchronous reset
    function void end_cycle(bit alias_fault, bit drain_stall);
      insert_queue_step();
      if (armed && !rst_q && count_enable) begin
        alias_total += alias_fault;
        overflow_total += overflow_now;
        stall_total += drain_stall;
      end
      overflow_now = overflow_next;
      overflow_next = 0;
      if (rst_q && rst_q_known) begin
        reset_core();
        armed = 1;
      end
    endfunction

    function void reset_core();
      entries.delete();
      drained_count = 0;
      committed_count = 0;
      region_stores.delete();
      region_last_store = -1;
      lpt_clear();
      fwd_due0.delete();
      fwd_due1.delete();
      fault_due.delete();
      arch_memory = l1_full;
      end_to_end_from = cycle + L1_VISIBLE_CYCLES + 2;
      l1_waiting = 0;
      overflow_now = 0;
      overflow_next = 0;
      count_enable = 1;
      alias_base = alias_total;
      overflow_base = overflow_total;
      stall_base = stall_total;
    endfunction

    // Register values
    function logic [31:0] saturate(longint value);
      return value > 64'hffff_ffff ? 32'hffff_ffff : value[31:0];
    endfunction

    function logic [31:0] alias_count();
      return saturate(alias_total - alias_base);
    endfunction

    function logic [31:0] overflow_count();
      return saturate(overflow_total - overflow_base);
    endfunction

    function logic [31:0] stall_count();
      return saturate(stall_total - stall_base);
    endfunction

    function int used_entries();
      return entries.size();
    endfunction

    function int gated_entries();
      return entries.size() - committed_count;
    endfunction

    function int undrained_entries();
      return committed_count - drained_count;
    endfunction

    // Register read value in a quiet state
    function logic [31:0] register_value(logic [11:0] addr);
      case (addr)
        12'h000: return {30'b0, count_enable, 1'b0};
        12'h004: return {15'b0, undrained_entries() > 0, 2'b0, 6'(gated_entries()), 2'b0, 6'(used_entries())};
        12'h008: return alias_count();
        12'h00c: return overflow_count();
        12'h010: return stall_count();
        default: return 32'h0;
      endcase
    endfunction

    // Register write effect
    function void register_write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        12'h000: count_enable = data[1];
        12'h008: alias_base = alias_total;
        12'h00c: overflow_base = overflow_total;
        12'h010: stall_base = stall_total;
        default: ;
      endcase
    endfunction

    function bit quiet();
      return entries.size() == 0 && fwd_due0.size() == 0 && fwd_due1.size() == 0 && fault_due.size() == 0 &&
             l1_pending.size() == 0;
    endfunction

  endclass

endpackage
