-- CONFIGURATION
-- The make target rewrites these lines for its runs.
const
  CONTEXTS : true;          -- tile 0 fires LDA or LDB and CTX
  CONTENTION : false;       -- tile 1 fires loads to the same bank
  ECO_A : false;
  DRAIN_IN_ORDER : true;    -- from CTX on, the queue head is discarded or written as it comes
  LRQ_DEPTH : 8;
  CREDITS : 4;              -- request credits and tile_port buffer entries
  COPY_CYCLES : 16;

type
  tile_t : 0 .. 1;                            -- tile 0 runs every instruction, tile 1 only loads
  op_t : enum { LOAD, LOAD_SRAM, STORE };
  action_t : enum { IDLE, FIRE_LD, FIRE_LDA, FIRE_ST, POP, FIRE_CTX };
  phase_t : enum { RUNNING, DRAINING, COPYING };

  -- The ghost fields count what is still ahead, so that no state holds an absolute number.
  request_t : record
    op : op_t;
    epoch : boolean;                          -- loads: context that fired it
    ahead : 0 .. CREDITS - 1;                 -- loads: older loads of its tile not yet returned
    stores : -1 .. CREDITS;                   -- loads: tile 0 stores fired before it and not yet
                                              -- written; -1 once a later store is written
  end;

  entry_t : record
    sram : boolean;                           -- destined for data SRAM A or B
    epoch : boolean;
  end;

  tile_s : record
    credits : 0 .. CREDITS;
    r_valid : boolean;                        -- R stage
    r : request_t;
    req_valid : boolean;                      -- request register at the tile edge
    req : request_t;
    taken : 0 .. LRQ_DEPTH;                   -- load-return entries from fire to pop
    count : 0 .. LRQ_DEPTH;
    lrq : array [0 .. LRQ_DEPTH - 1] of entry_t;
    phase : phase_t;
    copied : 0 .. COPY_CYCLES - 1;
    epoch : boolean;
  end;

  port_s : record
    count : 0 .. CREDITS;                     -- in-order request buffer
    buffer : array [0 .. CREDITS - 1] of request_t;
    credit_return : boolean;
    granted : 0 .. CREDITS;                   -- credits granted since reset
    rsp_valid : boolean;                      -- response register
    rsp : request_t;
  end;

  probe_s : record                            -- the oldest load of tile 0, timed
    active : boolean;
    age : 0 .. 7;
    granted : boolean;
    waited : boolean;
  end;

var
  tile : array [tile_t] of tile_s;
  port : array [tile_t] of port_s;
  bank_valid : boolean;                       -- access in the bank
  bank_tile : tile_t;
  bank : request_t;
  first : tile_t;                             -- round-robin priority of the bank arbiter
  stores : 0 .. CREDITS;                      -- tile 0 stores fired and not yet written
  probe : probe_s;

-- TRIGGER CONDITIONS

function load_ready(k : tile_t) : boolean;
begin
  return tile[k].phase = RUNNING & tile[k].credits > 0
         & LRQ_DEPTH - tile[k].taken >= (ECO_A ? 2 : 1);
end;

function head_register(k : tile_t) : boolean;
begin
  return tile[k].count > 0 & !tile[k].lrq[0].sram;
end;

function head_sram(k : tile_t) : boolean;
begin
  return tile[k].count > 0 & tile[k].lrq[0].sram;
end;

function sram_entries(k : tile_t) : boolean;
begin
  return exists i : 0 .. LRQ_DEPTH - 1 do i < tile[k].count & tile[k].lrq[i].sram endexists;
end;

function in_flight(k : tile_t) : 0 .. CREDITS;
begin
  return tile[k].taken - tile[k].count;
end;

function path_empty(k : tile_t) : boolean;
begin
  return !tile[k].r_valid & !tile[k].req_valid & port[k].count = 0
         & !port[k].rsp_valid & !(bank_valid & bank_tile = k);
end;

function idle() : boolean;
begin
  return forall k : tile_t do
           tile[k].phase = RUNNING & tile[k].taken = 0 & tile[k].credits = CREDITS
         end;
end;

-- GHOST UPDATES

-- A store is written: loads that have not read the word yet have one store less ahead.
procedure Passed(var a : request_t; k : tile_t);
begin
  if a.op != STORE then
    if k = 0 then
      assert a.stores > 0 "a later store of tile 0 is written before its load";
      a.stores := a.stores - 1;
    elsif a.stores >= 0 then
      a.stores := a.stores - 1;
    end;
  end;
end;

procedure Written();
begin
  stores := stores - 1;
  for k : tile_t do
    if tile[k].r_valid then
      Passed(tile[k].r, k);
    end;
    if tile[k].req_valid then
      Passed(tile[k].req, k);
    end;
    for i : 0 .. CREDITS - 1 do
      if i < port[k].count then
        Passed(port[k].buffer[i], k);
      end;
    end;
  end;
end;

procedure Older(var a : request_t);
begin
  if a.op != STORE then
    a.ahead := a.ahead - 1;
  end;
end;

-- A load of tile k reaches its load-return queue: the loads behind it move up.
procedure Returned(k : tile_t);
begin
  if tile[k].r_valid then
    Older(tile[k].r);
  end;
  if tile[k].req_valid then
    Older(tile[k].req);
  end;
  for i : 0 .. CREDITS - 1 do
    if i < port[k].count then
      Older(port[k].buffer[i]);
    end;
  end;
  if bank_valid & bank_tile = k then
    Older(bank);
  end;
end;

-- DATAPATH STEPS

procedure Access(k : tile_t; var a : request_t);
begin
  if a.op = STORE then
    Written();
  elsif k = 0 then
    assert a.stores = 0 "load does not see an earlier store of its own tile";
  end;
  if a.op != STORE then
    cover "load of tile 1 served before an earlier store of tile 0" !CONTENTION | (k = 1 & a.stores > 0);
    cover "load of tile 1 served after a later store of tile 0" !CONTENTION | (k = 1 & a.stores < 0);
    undefine a.stores;
  end;
end;

procedure Respond(k : tile_t; a : request_t);
var
  n : 0 .. LRQ_DEPTH;
begin
  assert tile[k].count < LRQ_DEPTH "load-return queue overflow";
  assert a.ahead = 0 "responses out of order";
  if k = 0 & probe.active then
    assert probe.granted "response before the timed load";
    assert probe.waited | probe.age = 5 "load without contention not ready in cycle 6";
    cover "timed load ready in cycle 6" !probe.waited;
    cover "timed load waited for the bank" !CONTENTION | probe.waited;
    probe.active := false;
    probe.age := 0;
    probe.granted := false;
    probe.waited := false;
  end;
  n := tile[k].count;
  tile[k].lrq[n].sram := a.op = LOAD_SRAM;
  tile[k].lrq[n].epoch := a.epoch;
  tile[k].count := n + 1;
  Returned(k);
end;

procedure Leave(k : tile_t);
begin
  for i : 1 .. LRQ_DEPTH - 1 do
    tile[k].lrq[i - 1] := tile[k].lrq[i];
  end;
  tile[k].count := tile[k].count - 1;
  undefine tile[k].lrq[tile[k].count];
  tile[k].taken := tile[k].taken - 1;
end;

procedure Fire(k : tile_t; op : op_t; var a : request_t);
begin
  a.op := op;
  if op = STORE then
    stores := stores + 1;
  else
    a.epoch := tile[k].epoch;
    a.ahead := in_flight(k);
    a.stores := stores;
    tile[k].taken := tile[k].taken + 1;
    if k = 0 & !probe.active & path_empty(0) then
      probe.active := true;
    end;
  end;
end;

-- ONE CYCLE

procedure Clock(action : action_t; load1 : boolean; sram_free : boolean; cfg_hit : boolean);
var
  fire : array [tile_t] of boolean;
  made : array [tile_t] of request_t;
  request : array [tile_t] of boolean;
  winner : tile_t;
  grant : boolean;
  leaves : boolean;
  rsp_next : array [tile_t] of boolean;
  n : 0 .. CREDITS;
begin
  -- load-return queue heads that leave
  if action = POP then
    assert tile[0].lrq[0].epoch = tile[0].epoch "load data popped by a later context";
  end;
  if action = POP
     | (head_sram(0) & sram_free)
     | (head_register(0) & tile[0].phase = DRAINING & DRAIN_IN_ORDER) then
    Leave(0);
  end;
  if tile[1].count > 0 then
    Leave(1);
  end;

  -- bank: the access granted last cycle, then the response registers
  for k : tile_t do
    rsp_next[k] := false;
  end;
  if bank_valid then
    Access(bank_tile, bank);
    rsp_next[bank_tile] := bank.op != STORE;
  end;
  for k : tile_t do
    if port[k].rsp_valid then
      Respond(k, port[k].rsp);
    end;
    port[k].rsp_valid := rsp_next[k];
    if rsp_next[k] then
      port[k].rsp := bank;
    else
      undefine port[k].rsp;
    end;
  end;

  -- T: tile 0 fires one instruction, tile 1 may fire a load
  for k : tile_t do
    fire[k] := false;
    undefine made[k];
  end;
  switch action
  case FIRE_LD:
    fire[0] := true;
    Fire(0, LOAD, made[0]);
  case FIRE_LDA:
    fire[0] := true;
    Fire(0, LOAD_SRAM, made[0]);
  case FIRE_ST:
    fire[0] := true;
    Fire(0, STORE, made[0]);
  case FIRE_CTX:
    tile[0].epoch := !tile[0].epoch;
  else
  end;
  if load1 then
    fire[1] := true;
    Fire(1, LOAD, made[1]);
  end;

  -- bank arbitration between the buffer heads
  for k : tile_t do
    request[k] := port[k].count > 0;
  end;
  bank_valid := request[0] | request[1];
  undefine bank;
  undefine bank_tile;
  if bank_valid then
    winner := (request[first] ? first : 1 - first);
    first := 1 - winner;
    bank_tile := winner;
    bank := port[winner].buffer[0];
  end;

  if probe.active then
    if !probe.granted & probe.age >= 3 then
      if bank_valid & winner = 0 then
        probe.granted := true;
      else
        probe.waited := true;
      end;
    end;
    if probe.age < 7 then
      probe.age := probe.age + 1;
    end;
  end;

  -- tile ports, request registers, credits
  for k : tile_t do
    leaves := bank_valid & winner = k;
    grant := port[k].granted < CREDITS;
    assert !(grant & leaves) "credit grant and credit return in one cycle";
    if port[k].credit_return then
      assert tile[k].credits < CREDITS "request credit beyond four";
      tile[k].credits := tile[k].credits + 1;
    end;
    port[k].credit_return := grant | leaves;
    if grant then
      port[k].granted := port[k].granted + 1;
    end;

    n := port[k].count;
    if leaves then
      for i : 1 .. CREDITS - 1 do
        port[k].buffer[i - 1] := port[k].buffer[i];
      end;
      n := n - 1;
      undefine port[k].buffer[n];
    end;
    if tile[k].req_valid then
      assert port[k].count < CREDITS "request arrives with no buffer entry";
      port[k].buffer[n] := tile[k].req;
      n := n + 1;
    end;
    port[k].count := n;

    tile[k].req_valid := tile[k].r_valid;
    tile[k].req := tile[k].r;
    tile[k].r_valid := fire[k];
    tile[k].r := made[k];
    if fire[k] then
      tile[k].credits := tile[k].credits - 1;
    end;
  end;

  -- context switch
  switch tile[0].phase
  case RUNNING:
    if action = FIRE_CTX then
      tile[0].phase := DRAINING;
    end;
  case DRAINING:
    if DRAIN_IN_ORDER & tile[0].taken = 0 then
      tile[0].phase := COPYING;
    end;
    -- As the interface text reads: wait for the loads and the SRAM writes, then discard.
    if !DRAIN_IN_ORDER & tile[0].taken = tile[0].count & !sram_entries(0) then
      while tile[0].count > 0 do
        Leave(0);
      end;
      tile[0].phase := COPYING;
    end;
  case COPYING:
    assert tile[0].taken = 0 "load-return entries left during the context copy";
    -- A cfg access wins the code SRAM port and the loader repeats its read.
    if !cfg_hit then
      if tile[0].copied = COPY_CYCLES - 1 then
        tile[0].copied := 0;
        tile[0].phase := RUNNING;
      else
        tile[0].copied := tile[0].copied + 1;
      end;
    end;
  else
  end;
  cover "cfg access during a context copy" !CONTEXTS | cfg_hit;
end;

-- Choices that change nothing, or that no ready slot can make, are left out.
function allowed(action : action_t; load1 : boolean; sram_free : boolean; cfg_hit : boolean) : boolean;
begin
  switch action
  case FIRE_LD:
    if !load_ready(0) then
      return false;
    end;
  case FIRE_LDA:
    if !CONTEXTS | !load_ready(0) then
      return false;
    end;
  case FIRE_ST:
    if tile[0].phase != RUNNING | tile[0].credits = 0 then
      return false;
    end;
  case POP:
    if tile[0].phase != RUNNING | !head_register(0) then
      return false;
    end;
  case FIRE_CTX:
    if !CONTEXTS | tile[0].phase != RUNNING then
      return false;
    end;
  else
  end;
  if load1 & (!CONTENTION | !load_ready(1)) then
    return false;
  end;
  if sram_free & !head_sram(0) then
    return false;
  end;
  if cfg_hit & tile[0].phase != COPYING then
    return false;
  end;
  return true;
end;

startstate "first cycle after reset"
begin
  for k : tile_t do
    tile[k].credits := 0;
    tile[k].r_valid := false;
    undefine tile[k].r;
    tile[k].req_valid := false;
    undefine tile[k].req;
    tile[k].taken := 0;
    tile[k].count := 0;
    undefine tile[k].lrq;
    tile[k].phase := RUNNING;
    tile[k].copied := 0;
    tile[k].epoch := false;
    port[k].count := 0;
    undefine port[k].buffer;
    port[k].credit_return := false;
    port[k].granted := 0;
    port[k].rsp_valid := false;
    undefine port[k].rsp;
  end;
  bank_valid := false;
  undefine bank_tile;
  undefine bank;
  first := 0;
  stores := 0;
  probe.active := false;
  probe.age := 0;
  probe.granted := false;
  probe.waited := false;
end;

ruleset action : action_t; load1 : boolean; sram_free : boolean; cfg_hit : boolean do
  rule "cycle"
    allowed(action, load1, sram_free, cfg_hit)
  ==>
  begin
    Clock(action, load1, sram_free, cfg_hit);
  end;
end;

-- PROPERTIES

invariant "credits, requests in flight and buffered requests make four"
  forall k : tile_t do
    tile[k].credits + (tile[k].r_valid ? 1 : 0) + (tile[k].req_valid ? 1 : 0)
    + port[k].count + (port[k].credit_return ? 1 : 0) + CREDITS - port[k].granted = CREDITS
  end;

invariant "ECO A leaves one load-return entry free"
  ECO_A -> forall k : tile_t do tile[k].taken < LRQ_DEPTH end;

-- Under the rule as the interface text reads it, such a state never leaves DRAINING.
invariant "a switch never waits for an SRAM entry behind a register entry"
  !(!DRAIN_IN_ORDER & tile[0].phase = DRAINING & head_register(0) & sram_entries(0));

cover "load-return queue full"
  tile[0].taken = LRQ_DEPTH - (ECO_A ? 1 : 0);

liveness "progress"
  idle();
