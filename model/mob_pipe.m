-- Store buffer and load-protect pipeline

const
  ENTRIES : 3;
  LINES : 2;
  WAYS : 5;
  QUEUE_DEPTH : 4;
  LOAD_PORTS : 2;
  QUIET_CYCLES : 4;
  L1_VISIBLE_CYCLES : 3;

type
  address_t : scalarset(2);
  byte_t : 0..1;
  bit_t : 0..1;
  mask_code_t : 1..3;
  bytes_t : array [byte_t] of boolean;
  data_t : array [byte_t] of bit_t;
  entry_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;
  line_t : 0..LINES-1;
  line_count_t : 0..LINES;
  tag_t : 0..1;
  port_t : 0..LOAD_PORTS-1;
  way_t : 0..WAYS-1;
  fill_t : 0..WAYS;
  load_count_t : 0..WAYS+1;
  word_code_t : 0..(1 << WAYS)-1;
  queue_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  quiet_t : 0..QUIET_CYCLES;
  control_t : enum { NONE, COMMIT, ROLLBACK };
  view_t : enum { VIEW_BUFFER, VIEW_PROTECT };

  store_request_t : record
    valid : boolean;
    address : address_t;
    mask : bytes_t;
    value : bit_t;
  end;

  copy_write_t : record
    valid : boolean;
    index : entry_t;
    mask : bytes_t;
    value : bit_t;
  end;

  line_record_t : record
    open : boolean;
    address : address_t;
    mask : bytes_t;
    data : data_t;
    first : entry_t;
    entries : count_t;
  end;

  l1_write_t : record
    valid : boolean;
    address : address_t;
    mask : bytes_t;
    data : data_t;
  end;

  buffer_t : record
    -- entries and pointers
    entry_address : array [entry_t] of address_t;
    entry_mask : array [entry_t] of bytes_t;
    copy : array [entry_t] of data_t;
    head : entry_t;
    drained : count_t;
    committed : count_t;
    gated : count_t;
    ready : boolean;
    held : boolean;

    -- store stages
    store1 : store_request_t;
    store2 : copy_write_t;
    store3 : copy_write_t;

    -- combiner, release and L1
    lines : array [line_t] of line_record_t;
    line_head : line_t;
    line_count : line_count_t;
    release : array [1..L1_VISIBLE_CYCLES] of count_t;
    l1_pending : array [1..L1_VISIBLE_CYCLES-1] of l1_write_t;
    l1_memory : array [address_t] of data_t;

    -- reference
    reference_memory : array [address_t] of data_t;
    reference_region : array [address_t] of data_t;
    marked : boolean;
  end;

  protect_record_t : record
    address : tag_t;
    way : way_t;
  end;

  snoop_t : record
    valid : boolean;
    address : tag_t;
    fill : fill_t;
    overflow : boolean;
    match : array [way_t] of boolean;
    expect_fault : boolean;
  end;

  protect_t : record
    -- set state, way words and insert queue
    way_word : array [way_t] of tag_t;
    fill : fill_t;
    overflow : boolean;
    queue : array [queue_t] of protect_record_t;
    queue_count : queue_count_t;
    ready : boolean;
    blocked : boolean;

    -- load and store stages
    load1 : array [port_t] of record
      valid : boolean;
      address : tag_t;
    end;
    store1 : record
      valid : boolean;
      address : tag_t;
      expect_fault : boolean;
    end;
    snoop : snoop_t;

    -- reference
    reference_loads : array [tag_t] of boolean;
    reference_load_count : load_count_t;
  end;

var
  view : view_t;
  quiet : quiet_t;
  buffer : buffer_t;
  protect : protect_t;

function position(head : entry_t; offset : count_t) : entry_t;
begin
  return (head + offset) % ENTRIES;
end;

function bytes_of(code : mask_code_t) : bytes_t;
var result : bytes_t;
begin
  result[0] := code != 2;
  result[1] := code != 1;
  return result;
end;

-- Only byte 0 of a marked store carries the mark.
function byte_value(value : bit_t; y : byte_t) : bit_t;
begin
  return (y = 0 ? value : 0);
end;

function is_one(x : bit_t) : boolean;
begin
  return !isundefined(x) & x = 1;
end;

-- data values are 0 except for one marked store at a time
function buffer_marked() : boolean;
begin
  for a : address_t do
    if is_one(buffer.l1_memory[a][0]) | is_one(buffer.reference_memory[a][0]) |
       is_one(buffer.reference_region[a][0]) then
      return true;
    end;
  end;
  for e : entry_t do
    if is_one(buffer.copy[e][0]) then return true; end;
  end;
  for l : line_t do
    if is_one(buffer.lines[l].data[0]) then return true; end;
  end;
  for k : 1..L1_VISIBLE_CYCLES-1 do
    if is_one(buffer.l1_pending[k].data[0]) then return true; end;
  end;
  return is_one(buffer.store1.value) | is_one(buffer.store2.value) | is_one(buffer.store3.value);
end;

-- count quiet cycles since the region's last store
procedure count_quiet(store_go : boolean; rollback : boolean);
begin
  if store_go then
    quiet := 0;
  elsif rollback then
    quiet := QUIET_CYCLES;
  elsif quiet < QUIET_CYCLES then
    quiet := quiet + 1;
  end;
end;

startstate "store-buffer view"
begin
  undefine buffer;
  undefine protect;
  view := VIEW_BUFFER;
  quiet := QUIET_CYCLES;
  buffer.head := 0;
  buffer.drained := 0;
  buffer.committed := 0;
  buffer.gated := 0;
  buffer.ready := true;
  buffer.held := false;
  buffer.store1.valid := false;
  buffer.store2.valid := false;
  buffer.store3.valid := false;
  buffer.line_head := 0;
  buffer.line_count := 0;
  for k : 1..L1_VISIBLE_CYCLES do buffer.release[k] := 0; end;
  for k : 1..L1_VISIBLE_CYCLES-1 do buffer.l1_pending[k].valid := false; end;
  for a : address_t do
    for y : byte_t do
      buffer.l1_memory[a][y] := 0;
      buffer.reference_memory[a][y] := 0;
    end;
  end;
  buffer.marked := false;
end;

-- The way SRAMs start with any records, as after an earlier region or power-up.
ruleset words : word_code_t do
  startstate "load-protect view"
  begin
    undefine buffer;
    undefine protect;
    view := VIEW_PROTECT;
    quiet := QUIET_CYCLES;
    for w : way_t do
      protect.way_word[w] := (words >> w) & 1;
    end;
    protect.fill := 0;
    protect.overflow := false;
    protect.queue_count := 0;
    protect.ready := true;
    protect.blocked := false;
    for p : port_t do protect.load1[p].valid := false; end;
    protect.store1.valid := false;
    protect.snoop.valid := false;
    for t : tag_t do protect.reference_loads[t] := false; end;
    protect.reference_load_count := 0;
  end;
end;

-- search for a load in the cycle after its acceptance and read its copy a cycle later
procedure check_load(address : address_t; bytes : bytes_t; expect : data_t; l1_data : data_t);
var
  used : count_t;
  found : boolean;
  youngest : count_t;
  index : entry_t;
  mask : bytes_t;
  value : bit_t;
begin
  -- select the youngest entry whose mask overlaps the load
  used := buffer.drained + buffer.committed + buffer.gated;
  found := false;
  youngest := 0;
  for k := 0 to ENTRIES-1 do
    if k < used then
      if buffer.entry_address[position(buffer.head, k)] = address &
         exists y : byte_t do bytes[y] & buffer.entry_mask[position(buffer.head, k)][y] end then
        found := true;
        youngest := k;
      end;
    end;
  end;
  for y : byte_t do mask[y] := false; end;
  if found then
    index := position(buffer.head, youngest);
    for y : byte_t do mask[y] := bytes[y] & buffer.entry_mask[index][y]; end;
  end;

  -- replay when an older entry covers a byte that the youngest lacks
  for k := 0 to ENTRIES-1 do
    if found & k < youngest then
      if buffer.entry_address[position(buffer.head, k)] = address &
         exists y : byte_t do
           bytes[y] & !mask[y] & buffer.entry_mask[position(buffer.head, k)][y]
         end then
        assert k < buffer.drained + buffer.committed "replay caused by an entry of the open region";
        return;
      end;
    end;
  end;

  -- A store in stage 2 writes the copy at the read edge, so its bytes are overlaid.
  for y : byte_t do
    if bytes[y] then
      if !mask[y] then
        value := l1_data[y];
      elsif buffer.store2.valid & buffer.store2.index = index & buffer.store2.mask[y] then
        value := byte_value(buffer.store2.value, y);
      elsif buffer.store3.valid & buffer.store3.index = index & buffer.store3.mask[y] then
        value := byte_value(buffer.store3.value, y);
      else
        value := buffer.copy[index][y];
      end;
      assert value = expect[y] "load returned a wrong byte";
    end;
  end;
end;

-- one clock cycle of the store buffer, its data copies, the combiner and the L1
procedure buffer_cycle(store : boolean; address : address_t; mask : bytes_t; value : bit_t;
                       control : control_t; l1_ready : boolean);
var
  old : buffer_t;
  commit : boolean;
  rollback : boolean;
  used : count_t;
  expect : array [address_t] of data_t;
  merge : boolean;
  allocate : boolean;
  target : entry_t;
  newest : line_t;
  slot : line_t;
  entry : entry_t;
  drain_go : boolean;
  opened : boolean;
  closed : boolean;
  send : boolean;
  refused : boolean;
  released : count_t;
  in_flight : count_t;
begin
  old := buffer;
  commit := control = COMMIT;
  rollback := control = ROLLBACK;
  used := old.drained + old.committed + old.gated;

  -- move the region into the reference memory at commit
  if commit then
    for a : address_t do
      for y : byte_t do
        if !isundefined(old.reference_region[a][y]) then
          buffer.reference_memory[a][y] := old.reference_region[a][y];
        end;
      end;
    end;
  end;
  if commit | rollback then
    undefine buffer.reference_region;
  end;

  -- take the reference bytes for loads, older than a store of their cycle
  for a : address_t do
    for y : byte_t do
      if isundefined(buffer.reference_region[a][y]) then
        expect[a][y] := buffer.reference_memory[a][y];
      else
        expect[a][y] := buffer.reference_region[a][y];
      end;
    end;
  end;

  -- accept the store into the next region
  undefine buffer.store1;
  buffer.store1.valid := store;
  if store then
    buffer.store1.address := address;
    buffer.store1.mask := mask;
    buffer.store1.value := value;
    for y : byte_t do
      if mask[y] then
        buffer.reference_region[address][y] := byte_value(value, y);
      end;
    end;
  end;
  count_quiet(store, rollback);

  -- show line writes to loads after the L1's delay
  if old.l1_pending[L1_VISIBLE_CYCLES-1].valid then
    for y : byte_t do
      if old.l1_pending[L1_VISIBLE_CYCLES-1].mask[y] then
        buffer.l1_memory[old.l1_pending[L1_VISIBLE_CYCLES-1].address][y] :=
          old.l1_pending[L1_VISIBLE_CYCLES-1].data[y];
      end;
    end;
  end;
  for k := L1_VISIBLE_CYCLES-1 to 2 by -1 do
    buffer.l1_pending[k] := old.l1_pending[k-1];
  end;
  undefine buffer.l1_pending[1];
  buffer.l1_pending[1].valid := false;

  -- store stage 1: merge into the region's entry for the doubleword or take the tail
  -- The tail entry flops are written even on a merge, so the tail must be free.
  undefine buffer.store2;
  buffer.store2.valid := false;
  allocate := false;
  if old.store1.valid then
    assert used < ENTRIES "store in stage 1 while the tail entry is in use";
    merge := false;
    for k := 0 to ENTRIES-1 do
      if k >= old.drained + old.committed & k < used then
        if old.entry_address[position(old.head, k)] = old.store1.address then
          assert !merge "two gated entries for one doubleword";
          merge := true;
          target := position(old.head, k);
        end;
      end;
    end;
    if !merge then
      target := position(old.head, used);
    end;
    if !rollback then
      allocate := !merge;
      if merge then
        for y : byte_t do
          buffer.entry_mask[target][y] := old.entry_mask[target][y] | old.store1.mask[y];
        end;
      else
        buffer.entry_address[target] := old.store1.address;
        buffer.entry_mask[target] := old.store1.mask;
      end;
      buffer.store2.valid := true;
      buffer.store2.index := target;
      buffer.store2.mask := old.store1.mask;
      buffer.store2.value := old.store1.value;
    end;
  end;

  -- store stage 3 writes the three copies at the edge ending n+3
  buffer.store3 := old.store2;
  if old.store3.valid then
    for y : byte_t do
      if old.store3.mask[y] then
        buffer.copy[old.store3.index][y] := byte_value(old.store3.value, y);
      end;
    end;
  end;

  -- offer the oldest closed line to the L1
  send := old.line_count > 0 & !old.lines[old.line_head].open & l1_ready;
  refused := old.line_count > 0 & !old.lines[old.line_head].open & !l1_ready;
  for k := L1_VISIBLE_CYCLES to 2 by -1 do
    buffer.release[k] := old.release[k-1];
  end;
  buffer.release[1] := 0;
  if send then
    in_flight := 0;
    for k := 1 to L1_VISIBLE_CYCLES do
      in_flight := in_flight + old.release[k];
    end;
    assert old.lines[old.line_head].first = position(old.head, in_flight) "line written out of commit order";
    buffer.l1_pending[1].valid := true;
    buffer.l1_pending[1].address := old.lines[old.line_head].address;
    buffer.l1_pending[1].mask := old.lines[old.line_head].mask;
    buffer.l1_pending[1].data := old.lines[old.line_head].data;
    buffer.release[1] := old.lines[old.line_head].entries;
    undefine buffer.lines[old.line_head];
  end;

  -- drain the oldest committed entry into the newest open line or a new one
  drain_go := false;
  opened := false;
  closed := false;
  if old.committed > 0 then
    entry := position(old.head, old.drained);
    assert !(old.store2.valid & old.store2.index = entry) & !(old.store3.valid & old.store3.index = entry)
      "drain reads a copy before the store is written";
    if old.line_count > 0 then
      newest := (old.line_head + old.line_count - 1) % LINES;
      if old.lines[newest].open & old.lines[newest].address = old.entry_address[entry] then
        drain_go := true;
        slot := newest;
        buffer.lines[slot].entries := old.lines[slot].entries + 1;
      elsif old.lines[newest].open then
        buffer.lines[newest].open := false;
        closed := true;
      end;
    end;
    if !drain_go & old.line_count < LINES then
      drain_go := true;
      opened := true;
      slot := (old.line_head + old.line_count) % LINES;
      undefine buffer.lines[slot];
      buffer.lines[slot].open := true;
      buffer.lines[slot].address := old.entry_address[entry];
      for y : byte_t do buffer.lines[slot].mask[y] := false; end;
      buffer.lines[slot].first := entry;
      buffer.lines[slot].entries := 1;
    end;
  end;
  if drain_go then
    for y : byte_t do
      if old.entry_mask[entry][y] then
        buffer.lines[slot].mask[y] := true;
        buffer.lines[slot].data[y] := old.copy[entry][y];
      end;
    end;
    if forall y : byte_t do buffer.lines[slot].mask[y] end then
      buffer.lines[slot].open := false;
    end;
  end;
  buffer.line_count := old.line_count + (opened ? 1 : 0) - (send ? 1 : 0);
  if send then
    buffer.line_head := (old.line_head + 1) % LINES;
  end;

  -- close the open line when no committed store is left
  if old.committed - (drain_go ? 1 : 0) = 0 & buffer.line_count > 0 then
    newest := (buffer.line_head + buffer.line_count - 1) % LINES;
    if buffer.lines[newest].open then
      buffer.lines[newest].open := false;
      closed := true;
    end;
  end;

  -- entries leave the search at the end of the third cycle after the line write
  released := old.release[L1_VISIBLE_CYCLES];
  if released > 0 then
    assert released <= old.drained "released entry was never drained";
    for k := 0 to ENTRIES-1 do
      if k < released then
        undefine buffer.entry_address[position(old.head, k)];
        undefine buffer.entry_mask[position(old.head, k)];
      end;
    end;
    buffer.head := position(old.head, released);
  end;
  buffer.drained := old.drained + (drain_go ? 1 : 0) - released;

  -- The drain must advance in every cycle in which the L1 takes lines, or
  -- committed entries would hold back the stores of the next region.
  assert refused | drain_go | send | closed | released > 0 |
         (exists k : 1..L1_VISIBLE_CYCLES-1 do old.release[k] > 0 end) |
         old.committed + old.drained + old.line_count = 0
    "drain stalls while the L1 is ready";

  -- commit and rollback act on every store accepted before this cycle
  buffer.committed := old.committed - (drain_go ? 1 : 0);
  if commit then
    buffer.committed := buffer.committed + old.gated + (allocate ? 1 : 0);
    buffer.gated := 0;
  elsif rollback then
    for k := 0 to ENTRIES-1 do
      if k >= old.drained + old.committed & k < used then
        undefine buffer.entry_address[position(old.head, k)];
        undefine buffer.entry_mask[position(old.head, k)];
      end;
    end;
    buffer.gated := 0;
  else
    buffer.gated := old.gated + (allocate ? 1 : 0);
  end;

  -- keep a free entry for the store accepted now and one for the next
  used := buffer.drained + buffer.committed + buffer.gated;
  buffer.ready := ENTRIES - used >= (store ? 2 : 1);

  -- a region with a free entry is never held from storing for two cycles
  assert !old.held | buffer.ready | buffer.committed + buffer.drained > 0 | used = ENTRIES
    "store port held with a free entry";
  buffer.held := !buffer.ready & buffer.committed + buffer.drained = 0 & used < ENTRIES;

  -- forget copy bytes that no entry can read again
  for e : entry_t do
    for y : byte_t do
      if (e - buffer.head + ENTRIES) % ENTRIES >= used then
        undefine buffer.copy[e][y];
      elsif !buffer.entry_mask[e][y] then
        undefine buffer.copy[e][y];
      end;
    end;
  end;

  -- A load changes no state, and its search and copy read depend only on the
  -- registers after its acceptance edge, so every load is checked in each cycle.
  for a : address_t do
    check_load(a, bytes_of(1), expect[a], old.l1_memory[a]);
    check_load(a, bytes_of(3), expect[a], old.l1_memory[a]);
  end;
  buffer.marked := buffer_marked();
end;

-- one clock cycle of a load-protect bank with one set
procedure protect_cycle(load0 : 0..2; load1 : 0..2; store : 0..2; control : control_t);
var
  old : protect_t;
  hit : boolean;
  held : boolean;
  dequeue : boolean;
  lost : boolean;
  fill : 0..WAYS+1;
  count : 0..QUEUE_DEPTH+LOAD_PORTS;
begin
  old := protect;

  -- store stage 2: fold the enabled ways, the queued records and overflow
  -- A way takes part only below the fill count and while no queued record holds it.
  if old.snoop.valid then
    hit := old.snoop.overflow;
    for w : way_t do
      held := false;
      for q := 0 to QUEUE_DEPTH-1 do
        if q < old.queue_count then
          if old.queue[q].way = w then held := true; end;
        end;
      end;
      if w < old.snoop.fill & !held & old.snoop.match[w] then
        hit := true;
      end;
    end;
    for q := 0 to QUEUE_DEPTH-1 do
      if q < old.queue_count then
        if old.queue[q].address = old.snoop.address then hit := true; end;
      end;
    end;
    assert hit | !old.snoop.expect_fault "missed alias fault";
    assert !hit | old.snoop.expect_fault "false alias fault";
  end;

  -- write the queue head into its way while no store reads the bank
  count := old.queue_count;
  dequeue := old.queue_count > 0 & !old.store1.valid;
  if dequeue then
    protect.way_word[old.queue[0].way] := old.queue[0].address;
    for q := 0 to QUEUE_DEPTH-2 do
      protect.queue[q] := old.queue[q+1];
    end;
    undefine protect.queue[QUEUE_DEPTH-1];
    count := count - 1;
  end;

  -- load stage 1: port 0 then port 1 take the next ways, or set overflow
  fill := old.fill;
  lost := false;
  for p : port_t do
    if old.load1[p].valid then
      if fill < WAYS then
        if old.store1.valid then
          assert count < QUEUE_DEPTH "insert queue overflow";
          protect.queue[count].address := old.load1[p].address;
          protect.queue[count].way := fill;
          count := count + 1;
        else
          protect.way_word[fill] := old.load1[p].address;
        end;
        fill := fill + 1;
      else
        lost := true;
      end;
    end;
  end;
  protect.fill := fill;
  protect.overflow := old.overflow | lost;
  protect.queue_count := count;

  -- store stage 1: read the way words and register fill count and overflow
  -- Loads of the same cycle that find the set full leave no record, so their
  -- overflow is taken into the snoop here.
  undefine protect.snoop;
  protect.snoop.valid := old.store1.valid & control != ROLLBACK;
  if protect.snoop.valid then
    protect.snoop.address := old.store1.address;
    protect.snoop.fill := old.fill;
    protect.snoop.overflow := old.overflow | lost;
    for w : way_t do
      protect.snoop.match[w] := old.way_word[w] = old.store1.address;
    end;
    protect.snoop.expect_fault := old.store1.expect_fault;
  end;

  -- clear the set state and the queue at commit and rollback
  if control != NONE then
    protect.fill := 0;
    protect.overflow := false;
    undefine protect.queue;
    protect.queue_count := 0;
    for t : tag_t do protect.reference_loads[t] := false; end;
    protect.reference_load_count := 0;
  end;

  -- An open port needs room for two cycles of loads, a closed port for one.
  if control != NONE then
    protect.ready := true;
  elsif old.ready then
    protect.ready := protect.queue_count <= QUEUE_DEPTH - 2 * LOAD_PORTS;
  else
    protect.ready := protect.queue_count <= QUEUE_DEPTH - LOAD_PORTS;
  end;

  -- Stores are held with the loads, so the queue drains while the ports are low.
  assert !old.blocked | old.ready | dequeue "load ports held while the queue does not drain";
  protect.blocked := !old.ready & !dequeue & old.queue_count > 0;

  -- accept the loads and the store, the loads being the older
  undefine protect.load1;
  for p : port_t do
    protect.load1[p].valid := (p = 0 ? load0 : load1) != 0;
    if protect.load1[p].valid then
      protect.load1[p].address := (p = 0 ? load0 : load1) - 1;
      protect.reference_loads[protect.load1[p].address] := true;
      if protect.reference_load_count <= WAYS then
        protect.reference_load_count := protect.reference_load_count + 1;
      end;
    end;
  end;
  undefine protect.store1;
  protect.store1.valid := store != 0;
  if store != 0 then
    protect.store1.address := store - 1;
    protect.store1.expect_fault := protect.reference_loads[store - 1] |
                                   protect.reference_load_count > WAYS;
  end;
  count_quiet(store != 0, control = ROLLBACK);
end;

-- cycles of the store-buffer view
ruleset control : control_t; l1_ready : boolean do
  rule "store-buffer cycle"
    view = VIEW_BUFFER &
    (control != COMMIT | quiet = QUIET_CYCLES) &
    (!l1_ready | (buffer.line_count > 0 & !buffer.lines[buffer.line_head].open))
  ==>
  var unused : address_t;
  begin
    undefine unused;
    buffer_cycle(false, unused, bytes_of(1), 0, control, l1_ready);
  end;
end;

-- A marked store writes 1 into byte 0, every other store writes 0.
ruleset address : address_t; mask_code : mask_code_t; value : bit_t;
        control : control_t; l1_ready : boolean do
  rule "store-buffer cycle with a store"
    view = VIEW_BUFFER & buffer.ready &
    (value = 0 | (mask_code != 2 & !buffer.marked)) &
    (control != COMMIT | quiet = QUIET_CYCLES) &
    (!l1_ready | (buffer.line_count > 0 & !buffer.lines[buffer.line_head].open))
  ==>
  begin
    buffer_cycle(true, address, bytes_of(mask_code), value, control, l1_ready);
  end;
end;

-- cycles of the load-protect view
-- load0, load1 and store: 0 none, 1..2 doubleword
ruleset load0 : 0..2; load1 : 0..2; store : 0..2; control : control_t do
  rule "load-protect cycle"
    view = VIEW_PROTECT &
    ((load0 = 0 & load1 = 0 & store = 0) | protect.ready) &
    (control != COMMIT | quiet = QUIET_CYCLES)
  ==>
  begin
    protect_cycle(load0, load1, store, control);
  end;
end;

invariant "L1 holds the committed memory once the buffer is empty"
  view = VIEW_PROTECT |
  buffer.committed + buffer.drained > 0 | buffer.line_count > 0 |
  (exists k : 1..L1_VISIBLE_CYCLES-1 do buffer.l1_pending[k].valid end) |
  (forall a : address_t do forall y : byte_t do
     buffer.l1_memory[a][y] = buffer.reference_memory[a][y] end end);

invariant "a full line is closed"
  view = VIEW_PROTECT |
  (forall l : line_t do
     (l - buffer.line_head + LINES) % LINES >= buffer.line_count |
     !buffer.lines[l].open |
     (exists y : byte_t do !buffer.lines[l].mask[y] end)
   end);
