-- Store buffer and load-protect pipeline

const
  ENTRIES : 3;
  WAYS : 2;
  QUEUE_DEPTH : 2;
  QUIET_CYCLES : 4;

type
  doubleword_t : 0..1;
  byte_t : 0..1;
  bit_t : 0..1;
  bytes_t : array [byte_t] of boolean;
  data_t : array [byte_t] of bit_t;
  entry_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;
  way_t : 0..WAYS-1;
  fill_t : 0..WAYS;
  load_count_t : 0..WAYS+1;
  line_t : 0..1;
  line_count_t : 0..2;
  queue_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  quiet_t : 0..QUIET_CYCLES;
  line_state_t : enum { LINE_OPEN, LINE_CLOSED };
  view_t : enum { VIEW_BUFFER, VIEW_PROTECT };

  store_request_t : record
    valid : boolean;
    address : doubleword_t;
    mask : bytes_t;
    value : bit_t;
    expect_fault : boolean;
  end;

  store_write_t : record
    valid : boolean;
    index : entry_t;
    mask : bytes_t;
    value : bit_t;
  end;

  load_request_t : record
    valid : boolean;
    address : doubleword_t;
    bytes : bytes_t;
    expect : data_t;
    l1_data : data_t;
  end;

  load_read_t : record
    valid : boolean;
    hit : boolean;
    index : entry_t;
    mask : bytes_t;
    replay : boolean;
    bytes : bytes_t;
    expect : data_t;
    l1_data : data_t;
  end;

  line_rec_t : record
    state : line_state_t;
    address : doubleword_t;
    mask : bytes_t;
    data : data_t;
    first : entry_t;
    entries : count_t;
  end;

  l1_write_t : record
    valid : boolean;
    address : doubleword_t;
    mask : bytes_t;
    data : data_t;
  end;

  protect_record_t : record
    address : doubleword_t;
    way : way_t;
  end;

  fold_t : record
    valid : boolean;
    address : doubleword_t;
    fill : fill_t;
    overflow : boolean;
    words : array [way_t] of doubleword_t;
    expect_fault : boolean;
  end;

  state_t : record
    view : view_t;

    -- store buffer
    entry_address : array [entry_t] of doubleword_t;
    entry_mask : array [entry_t] of bytes_t;
    copy : array [entry_t] of data_t;
    head : entry_t;
    drained : count_t;
    committed : count_t;
    gated : count_t;
    sb_ready : boolean;
    store1 : store_request_t;
    store2 : store_write_t;
    store3 : store_write_t;
    load1 : load_request_t;
    load2 : load_read_t;

    -- combiner, release and L1
    lines : array [line_t] of line_rec_t;
    line_head : line_t;
    line_count : line_count_t;
    release : array [1..3] of count_t;
    l1_memory : array [doubleword_t] of data_t;
    l1_pending : array [1..2] of l1_write_t;

    -- load-protect table
    way_word : array [way_t] of doubleword_t;
    fill : fill_t;
    overflow : boolean;
    queue : array [queue_t] of protect_record_t;
    queue_count : queue_count_t;
    lpt_ready : boolean;
    fold : fold_t;

    -- reference
    reference_memory : array [doubleword_t] of data_t;
    reference_region : array [doubleword_t] of data_t;
    reference_loads : array [doubleword_t] of boolean;
    reference_load_count : load_count_t;
    quiet : quiet_t;
    marked : boolean;
  end;

var
  s : state_t;

function position(head : entry_t; offset : count_t) : entry_t;
begin
  return (head + offset) % ENTRIES;
end;

function bytes_of(code : 1..3) : bytes_t;
var b : bytes_t;
begin
  b[0] := (code = 1) | (code = 3);
  b[1] := (code = 2) | (code = 3);
  return b;
end;

function is_one(x : bit_t) : boolean;
begin
  if isundefined(x) then return false; end;
  return x = 1;
end;

-- data values are 0 except for one marked store at a time
function marked(x : state_t) : boolean;
begin
  for a : doubleword_t do
    for b : byte_t do
      if is_one(x.l1_memory[a][b]) | is_one(x.reference_memory[a][b]) |
         is_one(x.reference_region[a][b]) then
        return true;
      end;
    end;
  end;
  for e : entry_t do
    for b : byte_t do
      if is_one(x.copy[e][b]) then return true; end;
    end;
  end;
  for l : line_t do
    for b : byte_t do
      if is_one(x.lines[l].data[b]) then return true; end;
    end;
  end;
  for k : 1..2 do
    for b : byte_t do
      if is_one(x.l1_pending[k].data[b]) then return true; end;
    end;
  end;
  for b : byte_t do
    if is_one(x.load1.expect[b]) | is_one(x.load1.l1_data[b]) |
       is_one(x.load2.expect[b]) | is_one(x.load2.l1_data[b]) then
      return true;
    end;
  end;
  return is_one(x.store1.value) | is_one(x.store2.value) | is_one(x.store3.value);
end;

procedure start(v : view_t);
begin
  undefine s;
  for e : entry_t do
    undefine s.entry_address[e];
    undefine s.entry_mask[e];
  end;
  s.head := 0;
  s.drained := 0;
  s.committed := 0;
  s.gated := 0;
  s.sb_ready := true;
  s.store1.valid := false;
  s.store2.valid := false;
  s.store3.valid := false;
  s.load1.valid := false;
  s.load2.valid := false;
  s.line_head := 0;
  s.line_count := 0;
  for k : 1..3 do s.release[k] := 0; end;
  for a : doubleword_t do
    for b : byte_t do
      s.l1_memory[a][b] := 0;
      s.reference_memory[a][b] := 0;
    end;
    s.reference_loads[a] := false;
  end;
  s.l1_pending[1].valid := false;
  s.l1_pending[2].valid := false;
  s.fill := 0;
  s.overflow := false;
  s.queue_count := 0;
  s.lpt_ready := true;
  s.fold.valid := false;
  s.reference_load_count := 0;
  s.quiet := QUIET_CYCLES;
  s.marked := false;
  s.view := v;
end;

startstate "store-buffer view"
begin
  start(VIEW_BUFFER);
end;

ruleset word0 : doubleword_t; word1 : doubleword_t do
  startstate "load-protect view, stale way words"
  begin
    start(VIEW_PROTECT);
    s.way_word[0] := word0;
    s.way_word[1] := word1;
  end;
end;

-- one clock cycle
-- load: 0 none, 1..4 doubleword and bytes (01 or 11)
-- store: 0 none, 1..12 doubleword, mask and value
-- control: 0 none, 1 commit, 2 rollback
ruleset load : 0..4; store : 0..12; control : 0..2; l1_ready : boolean do
  rule "cycle"
    (load = 0 | s.view = VIEW_BUFFER | s.lpt_ready) &
    (store = 0 | s.view = VIEW_BUFFER | s.lpt_ready) &
    (store = 0 | s.view = VIEW_PROTECT | s.sb_ready) &
    (control != 1 | s.quiet = QUIET_CYCLES) &
    (store = 0 | (store - 1) % 2 = 0 | !s.marked) &
    (!l1_ready | s.line_count > 0) &
    (s.view = VIEW_BUFFER | ((load = 0 | load % 2 = 0) & (store = 0 | store = 5 | store = 11)))
  ==>
  var
    o : state_t;
    n : state_t;
    commit : boolean;
    rollback : boolean;
    region_end : boolean;
    load_address : doubleword_t;
    load_bytes : bytes_t;
    store_address : doubleword_t;
    store_mask : bytes_t;
    used : count_t;
    tail : entry_t;
    target : entry_t;
    merge : boolean;
    allocate : boolean;
    youngest : count_t;
    found : boolean;
    replay : boolean;
    value : bit_t;
    drain_entry : entry_t;
    drain_go : boolean;
    drain_line : line_t;
    newest : line_t;
    hit : boolean;
    held : boolean;
    in_flight : count_t;
    new_queue : array [queue_t] of protect_record_t;
    new_count : 0..QUEUE_DEPTH+2;
  begin
    o := s;
    n := s;
    commit := control = 1;
    rollback := control = 2;
    region_end := commit | rollback;
    used := o.drained + o.committed + o.gated;
    tail := position(o.head, used);

    -- advance L1 visibility
    if o.l1_pending[2].valid then
      for b : byte_t do
        if o.l1_pending[2].mask[b] then
          n.l1_memory[o.l1_pending[2].address][b] := o.l1_pending[2].data[b];
        end;
      end;
    end;
    n.l1_pending[2] := o.l1_pending[1];
    undefine n.l1_pending[1];
    n.l1_pending[1].valid := false;

    -- reference: commit or rollback acts before this cycle's transfers
    if commit then
      for a : doubleword_t do
        for b : byte_t do
          if !isundefined(o.reference_region[a][b]) then
            n.reference_memory[a][b] := o.reference_region[a][b];
          end;
        end;
      end;
    end;
    if region_end then
      undefine n.reference_region;
      for a : doubleword_t do n.reference_loads[a] := false; end;
      n.reference_load_count := 0;
    end;

    -- accept the load, which is older than a store of its own cycle
    undefine n.load1;
    n.load1.valid := load != 0;
    if load != 0 then
      load_address := (load - 1) / 2;
      load_bytes := bytes_of(((load - 1) % 2) * 2 + 1);
      n.load1.address := load_address;
      if o.view = VIEW_BUFFER then
        n.load1.bytes := load_bytes;
        for b : byte_t do
          if load_bytes[b] then
            if isundefined(n.reference_region[load_address][b]) then
              n.load1.expect[b] := n.reference_memory[load_address][b];
            else
              n.load1.expect[b] := n.reference_region[load_address][b];
            end;
            n.load1.l1_data[b] := o.l1_memory[load_address][b];
          end;
        end;
      else
        n.reference_loads[load_address] := true;
        if n.reference_load_count <= WAYS then
          n.reference_load_count := n.reference_load_count + 1;
        end;
      end;
    end;

    -- accept the store
    undefine n.store1;
    n.store1.valid := store != 0;
    if store != 0 then
      store_address := (store - 1) / 6;
      store_mask := bytes_of(((store - 1) / 2) % 3 + 1);
      n.store1.address := store_address;
      if o.view = VIEW_BUFFER then
        n.store1.mask := store_mask;
        n.store1.value := (store - 1) % 2;
        for b : byte_t do
          if store_mask[b] then
            n.reference_region[store_address][b] := n.store1.value;
          end;
        end;
      else
        n.store1.expect_fault := n.reference_loads[store_address] |
                                 n.reference_load_count > WAYS;
      end;
      n.quiet := 0;
    elsif rollback then
      n.quiet := QUIET_CYCLES;
    elsif o.quiet < QUIET_CYCLES then
      n.quiet := o.quiet + 1;
    end;

    -- the store-buffer view: entries, data copies, combiner and L1
    if o.view = VIEW_BUFFER then
      -- store stage 1: merge into the region's entry or allocate at the tail
      merge := false;
      allocate := false;
      undefine n.store2;
      n.store2.valid := o.store1.valid;
      if o.store1.valid then
        for k := 0 to ENTRIES - 1 do
          if k >= o.drained + o.committed & k < used then
            if o.entry_address[position(o.head, k)] = o.store1.address then
              assert !merge "two gated entries for one doubleword";
              merge := true;
              target := position(o.head, k);
            end;
          end;
        end;
        if !merge then
          assert used < ENTRIES "store accepted without a free entry";
          allocate := true;
          target := tail;
        end;
        if !rollback then
          if merge then
            for b : byte_t do
              n.entry_mask[target][b] := o.entry_mask[target][b] | o.store1.mask[b];
            end;
          else
            n.entry_address[target] := o.store1.address;
            n.entry_mask[target] := o.store1.mask;
          end;
        end;
        n.store2.index := target;
        n.store2.mask := o.store1.mask;
        n.store2.value := o.store1.value;
      end;

      -- store stage 3 writes the data copies, two cycles after the flops
      n.store3 := o.store2;
      if o.store3.valid then
        for b : byte_t do
          if o.store3.mask[b] then
            n.copy[o.store3.index][b] := o.store3.value;
          end;
        end;
      end;

      -- load stage 1: search, youngest match and replay
      undefine n.load2;
      n.load2.valid := o.load1.valid;
      if o.load1.valid then
        found := false;
        youngest := 0;
        for k := 0 to ENTRIES - 1 do
          if k < used then
            if o.entry_address[position(o.head, k)] = o.load1.address &
               exists b : byte_t do o.load1.bytes[b] & o.entry_mask[position(o.head, k)][b] end then
              found := true;
              youngest := k;
            end;
          end;
        end;
        replay := false;
        if found then
          for k := 0 to ENTRIES - 1 do
            if k < youngest then
              if o.entry_address[position(o.head, k)] = o.load1.address &
                 exists b : byte_t do
                   o.load1.bytes[b] & o.entry_mask[position(o.head, k)][b] &
                   !o.entry_mask[position(o.head, youngest)][b]
                 end then
                replay := true;
                assert k < o.drained + o.committed "replay caused by a gated entry";
              end;
            end;
          end;
        end;
        n.load2.hit := found;
        n.load2.replay := replay;
        n.load2.bytes := o.load1.bytes;
        n.load2.expect := o.load1.expect;
        n.load2.l1_data := o.load1.l1_data;
        for b : byte_t do
          n.load2.mask[b] := false;
        end;
        if found then
          n.load2.index := position(o.head, youngest);
          for b : byte_t do
            n.load2.mask[b] := o.load1.bytes[b] & o.entry_mask[position(o.head, youngest)][b];
          end;
        end;
      end;

      -- load stage 2: read the copy, overlay the write of the same edge, check
      if o.load2.valid & !o.load2.replay then
        for b : byte_t do
          if o.load2.bytes[b] then
            if !o.load2.mask[b] then
              value := o.load2.l1_data[b];
            elsif o.store3.valid & o.store3.index = o.load2.index & o.store3.mask[b] then
              value := o.store3.value;
            else
              value := o.copy[o.load2.index][b];
            end;
            assert value = o.load2.expect[b] "load returned a wrong byte";
          end;
        end;
      end;

      -- drain: place the oldest committed entry in the newest line or a new one
      drain_go := false;
      if o.committed > 0 then
        drain_entry := position(o.head, o.drained);
        if o.line_count > 0 then
          newest := (o.line_head + o.line_count - 1) % 2;
          if o.lines[newest].state = LINE_OPEN &
             o.lines[newest].address = o.entry_address[drain_entry] then
            drain_go := true;
            drain_line := newest;
            n.lines[newest].entries := o.lines[newest].entries + 1;
          else
            n.lines[newest].state := LINE_CLOSED;
          end;
        end;
        if !drain_go & o.line_count < 2 then
          drain_go := true;
          drain_line := (o.line_head + o.line_count) % 2;
          undefine n.lines[drain_line];
          n.lines[drain_line].state := LINE_OPEN;
          n.lines[drain_line].address := o.entry_address[drain_entry];
          for b : byte_t do n.lines[drain_line].mask[b] := false; end;
          n.lines[drain_line].first := drain_entry;
          n.lines[drain_line].entries := 1;
          n.line_count := o.line_count + 1;
        end;
      end;
      if drain_go then
        for b : byte_t do
          if o.entry_mask[drain_entry][b] then
            n.lines[drain_line].mask[b] := true;
            n.lines[drain_line].data[b] := o.copy[drain_entry][b];
          end;
        end;
        n.drained := o.drained + 1;
        n.committed := o.committed - 1;
        if forall b : byte_t do n.lines[drain_line].mask[b] end then
          n.lines[drain_line].state := LINE_CLOSED;
        end;
      end;

      -- close the open line when nothing committed is left to drain
      if n.committed = 0 & n.line_count > 0 then
        n.lines[(n.line_head + n.line_count - 1) % 2].state := LINE_CLOSED;
      end;

      -- write the oldest closed line to the L1
      if o.line_count > 0 & l1_ready then
        if o.lines[o.line_head].state = LINE_CLOSED then
          in_flight := o.release[1] + o.release[2] + o.release[3];
          assert o.lines[o.line_head].first = position(o.head, in_flight)
            "line written out of commit order";
          n.l1_pending[1].valid := true;
          n.l1_pending[1].address := o.lines[o.line_head].address;
          n.l1_pending[1].mask := o.lines[o.line_head].mask;
          n.l1_pending[1].data := o.lines[o.line_head].data;
          n.release[1] := o.lines[o.line_head].entries;
          undefine n.lines[o.line_head];
          n.line_head := (o.line_head + 1) % 2;
          n.line_count := n.line_count - 1;
        else
          n.release[1] := 0;
        end;
      else
        n.release[1] := 0;
      end;

      -- entries leave the search at the end of the third cycle after the L1 write
      n.release[2] := o.release[1];
      n.release[3] := o.release[2];
      if o.release[3] > 0 then
        assert o.release[3] <= o.drained "released entry was never drained";
        for k := 0 to ENTRIES - 1 do
          if k < o.release[3] then
            undefine n.entry_address[position(o.head, k)];
            undefine n.entry_mask[position(o.head, k)];
          end;
        end;
        n.head := position(o.head, o.release[3]);
        n.drained := n.drained - o.release[3];
      end;

      -- commit and rollback move the gated entries
      if commit then
        n.committed := n.committed + o.gated;
        if allocate then n.committed := n.committed + 1; end;
        n.gated := 0;
      elsif rollback then
        for k := 0 to ENTRIES - 1 do
          if k >= o.drained + o.committed & k < used then
            undefine n.entry_address[position(o.head, k)];
            undefine n.entry_mask[position(o.head, k)];
          end;
        end;
        n.gated := 0;
      elsif allocate then
        n.gated := o.gated + 1;
      end;
    end;

    -- the load-protect view: set state, insert queue and fold
    if o.view = VIEW_PROTECT then
      -- load-protect: the queue head writes its way while no store reads the bank
      new_count := o.queue_count;
      new_queue := o.queue;
      if o.queue_count > 0 & !o.store1.valid then
        n.way_word[o.queue[0].way] := o.queue[0].address;
        for q := 0 to QUEUE_DEPTH - 2 do
          new_queue[q] := o.queue[q + 1];
        end;
        undefine new_queue[QUEUE_DEPTH - 1];
        new_count := o.queue_count - 1;
      end;

      -- load-protect: the stage-1 record takes the next way or sets overflow
      if o.load1.valid then
        if o.fill < WAYS then
          n.fill := o.fill + 1;
          if o.store1.valid then
            assert new_count < QUEUE_DEPTH "insert queue overflow";
            new_queue[new_count].address := o.load1.address;
            new_queue[new_count].way := o.fill;
            new_count := new_count + 1;
          else
            n.way_word[o.fill] := o.load1.address;
          end;
        else
          n.overflow := true;
        end;
      end;
      n.queue := new_queue;
      n.queue_count := new_count;

      -- store stage 1 reads the set and registers fill count and overflow
      -- An older load of the same cycle that finds the set full must count
      -- as overflow, because it leaves no record for the fold to find.
      undefine n.fold;
      n.fold.valid := o.store1.valid & !rollback;
      if n.fold.valid then
        n.fold.address := o.store1.address;
        n.fold.fill := o.fill;
        n.fold.overflow := o.overflow | (o.load1.valid & o.fill = WAYS);
        n.fold.words := o.way_word;
        n.fold.expect_fault := o.store1.expect_fault;
      end;

      -- store stage 2 folds the ways, the queued records and overflow
      if o.fold.valid then
        hit := o.fold.overflow;
        for w : way_t do
          held := false;
          for q := 0 to QUEUE_DEPTH - 1 do
            if q < o.queue_count then
              if o.queue[q].way = w then held := true; end;
            end;
          end;
          if w < o.fold.fill & !held & o.fold.words[w] = o.fold.address then
            hit := true;
          end;
        end;
        for q := 0 to QUEUE_DEPTH - 1 do
          if q < o.queue_count then
            if o.queue[q].address = o.fold.address then hit := true; end;
          end;
        end;
        assert hit = o.fold.expect_fault "alias fault differs from the reference";
      end;

      -- commit and rollback clear the protection state
      if region_end then
        n.fill := 0;
        n.overflow := false;
        undefine n.queue;
        n.queue_count := 0;
      end;
    end;

    if o.view = VIEW_BUFFER then
      -- forget data bytes that no entry or load can read again
      used := n.drained + n.committed + n.gated;
      for e : entry_t do
        for b : byte_t do
          held := false;
          for k := 0 to ENTRIES - 1 do
            if k < used then
              if position(n.head, k) = e then held := n.entry_mask[e][b]; end;
            end;
          end;
          if n.load2.valid then
            if n.load2.hit then
              if n.load2.index = e & n.load2.mask[b] then held := true; end;
            end;
          end;
          if !held then undefine n.copy[e][b]; end;
        end;
      end;

      -- ready registers cover the transfer that may be accepted now
      n.sb_ready := ENTRIES - used >= (store != 0 ? 2 : 1);
      n.marked := marked(n);
    else
      n.lpt_ready := n.queue_count + (load != 0 ? 1 : 0) <= QUEUE_DEPTH - 1;
    end;

    s := n;
  end;
end;

-- every committed store can still reach the L1
liveness "buffer drains" s.committed = 0 & s.drained = 0 & s.line_count = 0;
