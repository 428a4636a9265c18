-- Core, MOB and L1 messages

const
  FWD_LATENCY : 4;
  FAULT_LATENCY : 4;
  QUIET_CYCLES : 4;
  COMMIT_SPACING : 4;
  ROLLBACK_REACH : 3;
  SEARCH_RELEASE : 3;
  L1_VISIBLE_CYCLES : 3;
  ENTRIES : 2;

type
  age_t : 1..4;
  count_t : 0..ENTRIES;
  quiet_t : 0..QUIET_CYCLES;
  spacing_t : 0..COMMIT_SPACING;
  fate_t : enum { FATE_OPEN, FATE_COMMITTED, FATE_COMMITTED_AGAIN, FATE_ROLLED_BACK };
  control_t : enum { IDLE, COMMIT, ROLLBACK, CORE_RESET };

  -- a replay or fault on its way to the ports, with what became of its region
  message_t : record
    valid : boolean;
    fate : fate_t;
  end;

var
  -- core: the bundle it offers and the region it runs
  offer_load : boolean;
  offer_store : boolean;
  quiet : quiet_t;
  since_commit : spacing_t;
  must_rollback : boolean;

  -- MOB: ready registers, response and fault pipelines, stores by state
  lpt_ready : boolean;
  sb_ready : boolean;
  response : array [age_t] of message_t;
  fault : array [age_t] of message_t;
  gated : count_t;
  committed : count_t;
  searched : count_t;
  release : array [1..SEARCH_RELEASE] of boolean;

  -- drain port and L1
  l1_valid : boolean;
  l1_offered : boolean;
  since_reset : array [1..L1_VISIBLE_CYCLES] of boolean;

procedure clear_message(var m : message_t);
begin
  undefine m;
  m.valid := false;
end;

procedure reset_core_domain();
begin
  offer_load := false;
  offer_store := false;
  quiet := QUIET_CYCLES;
  since_commit := COMMIT_SPACING;
  must_rollback := false;
  lpt_ready := true;
  sb_ready := true;
  for a : age_t do
    clear_message(response[a]);
    clear_message(fault[a]);
  end;
  gated := 0;
  committed := 0;
  searched := 0;
  for k : 1..SEARCH_RELEASE do release[k] := false; end;
  for k : 1..L1_VISIBLE_CYCLES do since_reset[k] := false; end;
  l1_valid := false;
end;

startstate "reset"
begin
  reset_core_domain();
  l1_offered := false;
end;

-- one clock cycle
ruleset next_load : boolean; next_store : boolean; control : control_t;
        next_lpt_ready : boolean; next_sb_ready : boolean;
        replay : boolean; aliasing : boolean; l1_ready : boolean do
  rule "cycle"
    (!replay | (offer_load & lpt_ready & (committed + searched > 0 | l1_valid))) &
    (!aliasing | (offer_store & lpt_ready & sb_ready)) &
    (!l1_ready | l1_valid) &
    (control != COMMIT | (quiet = QUIET_CYCLES & since_commit = COMMIT_SPACING & !must_rollback)) &
    (control != CORE_RESET | (!next_load & !next_store & !replay & !aliasing & !l1_ready))
  ==>
  var
    load_accept : boolean;
    store_accept : boolean;
    l1_accept : boolean;
    rolled : boolean;
    held : boolean;
  begin
    -- core reset: the L1 keeps what it accepted
    if control = CORE_RESET then
      -- The reset forces l1_wr_valid low, so an offered line write is withdrawn.
      l1_offered := false;
      reset_core_domain();
      return;
    end;

    -- responses and faults on the ports in this cycle
    if response[FWD_LATENCY].valid then
      switch response[FWD_LATENCY].fate
        case FATE_OPEN:
          if control != ROLLBACK then
            must_rollback := true;
          end;
        case FATE_COMMITTED:
          -- Roll back the open region and resume at the replayed load.
          if control != ROLLBACK then
            must_rollback := true;
          end;
        case FATE_COMMITTED_AGAIN:
          error "replay for a load behind two commits";
        case FATE_ROLLED_BACK:
      end;
    end;
    if fault[FAULT_LATENCY].valid then
      switch fault[FAULT_LATENCY].fate
        case FATE_OPEN:
          assert control != COMMIT "fault in the cycle of its region's commit";
          if control != ROLLBACK then
            must_rollback := true;
          end;
        case FATE_COMMITTED, FATE_COMMITTED_AGAIN:
          error "fault for a store of a committed region";
        case FATE_ROLLED_BACK:
          error "fault for a store after its rollback";
      end;
    end;

    -- the L1 expects a line write to stay offered until it is taken
    if l1_offered then
      assert l1_valid "line write withdrawn without a transfer";
    end;
    l1_offered := l1_valid & !l1_ready;
    l1_accept := l1_valid & l1_ready;

    -- a load sees every line write either in the search or in the L1
    -- Writes that the L1 took before a core reset are exempt: the reset empties
    -- the search, and such a write is visible only from its third cycle.
    load_accept := offer_load & lpt_ready;
    if load_accept then
      for k := 1 to L1_VISIBLE_CYCLES - 1 do
        if since_reset[k] then
          held := false;
          if k < SEARCH_RELEASE then held := release[k]; end;
          assert held "load misses a line write that left the search";
        end;
      end;
    end;

    -- bundle order: a store never goes ahead of its bundle's load
    store_accept := offer_store & lpt_ready & sb_ready;
    if store_accept then
      assert !offer_load | load_accept "store accepted ahead of the older load of its bundle";
      assert gated + committed + searched + (l1_valid ? 1 : 0) < ENTRIES "store accepted into a full buffer";
    end;

    -- advance the response and fault pipelines
    for a := FWD_LATENCY to 2 by -1 do
      response[a] := response[a - 1];
      fault[a] := fault[a - 1];
    end;
    clear_message(response[1]);
    clear_message(fault[1]);

    -- rollback reaches the faults of the last three stores, not the one on the port
    rolled := control = ROLLBACK;
    if control = COMMIT | control = ROLLBACK then
      for a : age_t do
        if response[a].valid & response[a].fate = FATE_COMMITTED & !rolled then
          response[a].fate := FATE_COMMITTED_AGAIN;
        end;
        if response[a].valid & response[a].fate = FATE_OPEN then
          response[a].fate := (rolled ? FATE_ROLLED_BACK : FATE_COMMITTED);
        end;
        if fault[a].valid & fault[a].fate = FATE_OPEN then
          fault[a].fate := (rolled ? FATE_ROLLED_BACK : FATE_COMMITTED);
          if rolled & a <= ROLLBACK_REACH + 1 then
            clear_message(fault[a]);
          end;
        end;
      end;
    end;

    -- accept this cycle's transfers into the next region
    if load_accept then
      if replay then
        response[1].valid := true;
        response[1].fate := FATE_OPEN;
      end;
      offer_load := false;
    end;
    if store_accept then
      if aliasing then
        fault[1].valid := true;
        fault[1].fate := FATE_OPEN;
      end;
      offer_store := false;
    end;

    -- drain one committed store as a line write
    if l1_accept then
      l1_valid := false;
      searched := searched + 1;
    end;
    if release[SEARCH_RELEASE] then
      searched := searched - 1;
    end;
    for k := SEARCH_RELEASE to 2 by -1 do
      release[k] := release[k - 1];
    end;
    release[1] := l1_accept;
    for k := L1_VISIBLE_CYCLES to 2 by -1 do
      since_reset[k] := since_reset[k - 1];
    end;
    since_reset[1] := l1_accept;
    if !l1_valid & committed > 0 then
      l1_valid := true;
      committed := committed - 1;
    end;

    -- region end, after which this cycle's store joins the next region
    if control = COMMIT then
      committed := committed + gated;
      gated := 0;
    elsif control = ROLLBACK then
      gated := 0;
      must_rollback := false;
      offer_load := false;
      offer_store := false;
    end;
    if store_accept then
      gated := gated + 1;
    end;
    if control = COMMIT then
      since_commit := 0;
    elsif since_commit < COMMIT_SPACING then
      since_commit := since_commit + 1;
    end;
    if store_accept then
      quiet := 0;
    elsif control = ROLLBACK then
      quiet := QUIET_CYCLES;
    elsif quiet < QUIET_CYCLES then
      quiet := quiet + 1;
    end;

    -- the core offers its next bundle once the last one is taken
    if !offer_load & !offer_store & control != ROLLBACK then
      offer_load := next_load;
      offer_store := next_store;
    end;

    -- ready registers
    lpt_ready := next_lpt_ready;
    sb_ready := next_sb_ready & gated + committed + searched + (l1_valid ? 1 : 0) < ENTRIES;
  end;
end;

-- a region can always be brought to commit and its stores to the L1
liveness "drains" gated = 0 & committed = 0 & searched = 0 & !l1_valid;
