-- CONFIGURATION
-- The make target rewrites these lines for its runs.
const
  RING : false;             -- false: routers 0, 1, 2 in a line; true: four routers in a ring
  ROUTERS : 3;
  LINKS : 2;
  ECO_B : false;
  SEND_NEEDS_UP : true;     -- a word leaves for an output register only while that link is up
  SATURATED : -1;           -- router that offers a local word in every cycle
  WATCH : -1;               -- source whose words must keep arriving; -1: everything must drain
  EAGER_POP : false;        -- tiles pop local words as soon as they reach the queue head
  HOPS : 3;                 -- ring: links that a word crosses
  SEQ : 2;                  -- ghost sequence numbers per source
  DEPTH : 4;                -- input queue entries and credits per link
  INJECT_DEPTH : 2;
  W_STAGE : 5;              -- T to W
  SENDERS : 0x3;            -- routers that choose when to send, one bit each
  SENDER_COUNT : 2;
  POPPERS : 0x4;            -- routers that choose when to pop a local word
  POPPER_COUNT : 1;

type
  router_t : 0 .. ROUTERS - 1;
  link_t : 0 .. LINKS - 1;
  send_t : 0 .. (1 << SENDER_COUNT) - 1;
  pop_t : 0 .. (1 << POPPER_COUNT) - 1;
  side_t : enum { NEAR, FAR };
  seq_t : 0 .. SEQ - 1;
  mode_t : enum { SILENT, DIRECT, PIPELINED, ALWAYS };
  grant_t : enum { NOBODY, THROUGH, LOCAL };
  event_t : enum { QUIET, RESET_NEAR, RESET_FAR, TOGGLE_NEAR, TOGGLE_FAR, SETTLE };

  word_t : record
    source : router_t;
    seq : seq_t;
  end;

  link_s : record
    credits : 0 .. DEPTH;                     -- sender credit counter
    tx_valid : boolean;                       -- sender output register
    tx : word_t;
    count : 0 .. DEPTH;                       -- receiver input queue
    queue : array [0 .. DEPTH - 1] of word_t;
    credit_return : boolean;                  -- receiver rx_credit register
    granted : 0 .. DEPTH;                     -- credits granted since the link came up
  end;

  router_s : record
    local_first : boolean;                    -- round-robin pointer of the output
    stage : array [1 .. W_STAGE] of boolean;  -- sends in R to W
    reserved : 0 .. INJECT_DEPTH;             -- sends in R to W, counted
    inject_count : 0 .. INJECT_DEPTH;
    inject : array [0 .. INJECT_DEPTH - 1] of word_t;
    next_seq : seq_t;
  end;

var
  link : array [link_t] of link_s;
  router : array [router_t] of router_s;
  tile_up : array [side_t] of boolean;        -- link_up registers of the tiles on each side
  enable : array [side_t] of boolean;         -- boundary link enable at each end
  calm : boolean;                             -- no further resets or enable writes
  expect : array [router_t] of seq_t;         -- next sequence number due from each source
  watched : boolean;                          -- a word from WATCH arrived in the last cycle

-- TOPOLOGY
-- Link l runs from router l to router l + 1. In the line, link 0 is an east
-- link inside the quad and link 1 a north link whose far end, router 2, is
-- in the next quad. In the ring, links 0 and 2 are east and west links and
-- links 1 and 3 north and south links.

function side(r : router_t) : side_t;
begin
  if !RING & r = ROUTERS - 1 then
    return FAR;
  end;
  return NEAR;
end;

function receiver(l : link_t) : router_t;
begin
  return (l + 1) % ROUTERS;
end;

function has_input(r : router_t) : boolean;
begin
  return RING | r > 0;
end;

function input_of(r : router_t) : link_t;
begin
  return (r + ROUTERS - 1) % ROUTERS;
end;

function has_output(r : router_t) : boolean;
begin
  return r < LINKS;
end;

function boundary(l : link_t) : boolean;
begin
  return !RING & l = LINKS - 1;
end;

function north_south(l : link_t) : boolean;
begin
  return l % 2 = 1;
end;

function destination(source : router_t) : router_t;
begin
  if RING then
    return (source + HOPS) % ROUTERS;
  end;
  return ROUTERS - 1;
end;

function member(set : 0 .. (1 << ROUTERS) - 1; r : router_t) : boolean;
begin
  return ((set >> r) & 1) = 1;
end;

-- Router 1 of the line sends through the T to W pipeline and its injection
-- queue. Other senders offer a word in any cycle, which covers every timing
-- of a queue in front of them.
function mode(r : router_t) : mode_t;
begin
  if !has_output(r) then
    return SILENT;
  end;
  if RING & !member(SENDERS, r) & SATURATED != r then
    return SILENT;
  end;
  if SATURATED = r then
    return ALWAYS;
  end;
  if !RING & r = 1 then
    return PIPELINED;
  end;
  return DIRECT;
end;

function sender(r : router_t) : boolean;
begin
  return mode(r) = DIRECT | mode(r) = PIPELINED;
end;

function receives(r : router_t) : boolean;
begin
  return !EAGER_POP & exists s : router_t do mode(s) != SILENT & destination(s) = r endexists;
end;

-- The choices of a cycle hold one bit for each member of SENDERS or POPPERS.
function chosen(choice : 0 .. (1 << ROUTERS) - 1; set : 0 .. (1 << ROUTERS) - 1; r : router_t) : boolean;
var
  index : 0 .. ROUTERS;
begin
  index := 0;
  for q : router_t do
    if q < r & member(set, q) then
      index := index + 1;
    end;
  end;
  return member(set, r) & ((choice >> index) & 1) = 1;
end;

function sends(send_set : send_t; r : router_t) : boolean;
begin
  return chosen(send_set, SENDERS, r);
end;

function pops(pop_set : pop_t; r : router_t) : boolean;
begin
  return chosen(pop_set, POPPERS, r);
end;

function configured() : boolean;
var
  senders : 0 .. ROUTERS;
  poppers : 0 .. ROUTERS;
begin
  senders := 0;
  poppers := 0;
  for q : router_t do
    if member(SENDERS, q) != sender(q) | member(POPPERS, q) != receives(q) then
      return false;
    end;
    senders := senders + (sender(q) ? 1 : 0);
    poppers := poppers + (receives(q) ? 1 : 0);
  end;
  return senders = SENDER_COUNT & poppers = POPPER_COUNT;
end;

-- LINK STATE SEEN BY BOTH ENDS

function up(l : link_t) : boolean;
begin
  if boundary(l) then
    return tile_up[NEAR] & enable[NEAR] & tile_up[FAR] & enable[FAR];
  end;
  return tile_up[side(l)] & tile_up[side(receiver(l))];
end;

function head_valid(r : router_t) : boolean;
begin
  if !has_input(r) then
    return false;
  end;
  return up(input_of(r)) & link[input_of(r)].count > 0;
end;

function head_local(r : router_t) : boolean;
begin
  if !head_valid(r) then
    return false;
  end;
  return destination(link[input_of(r)].queue[0].source) = r;
end;

function head_through(r : router_t) : boolean;
begin
  return head_valid(r) & !head_local(r);
end;

function drained() : boolean;
begin
  for l : link_t do
    if link[l].tx_valid | link[l].count > 0 | link[l].credits < DEPTH then
      return false;
    end;
  end;
  for r : router_t do
    if router[r].inject_count > 0 | router[r].reserved > 0 then
      return false;
    end;
  end;
  return true;
end;

-- DATA CHECKS

procedure Deliver(w : word_t; r : router_t);
begin
  assert destination(w.source) = r "word delivered to the wrong router";
  assert w.seq = expect[w.source] "word lost, duplicated or out of order";
  expect[w.source] := (expect[w.source] + 1) % SEQ;
  if w.source = WATCH then
    watched := true;
  end;
end;

-- A word lost when a link goes down must be the oldest one still owed by its source.
procedure Drop(w : word_t);
begin
  assert w.seq = expect[w.source] "word lost ahead of an older word";
  expect[w.source] := (expect[w.source] + 1) % SEQ;
end;

procedure ResetRouter(r : router_t);
begin
  router[r].local_first := false;
  for k : 1 .. W_STAGE do
    router[r].stage[k] := false;
  end;
  router[r].reserved := 0;
  router[r].inject_count := 0;
  undefine router[r].inject;
  router[r].next_seq := 0;
end;

-- ONE CYCLE

procedure Clock(send_set : send_t; pop_set : pop_t; event : event_t);
var
  now_up : array [link_t] of boolean;
  winner : array [link_t] of grant_t;
  leaves : array [link_t] of boolean;
  sent : array [link_t] of word_t;
  old : array [link_t] of link_s;
  reset : array [side_t] of boolean;
  through : boolean;
  local : boolean;
  grant : boolean;
  lost : boolean;
  r : router_t;
  d : router_t;
  n : 0 .. DEPTH;
begin
  watched := false;
  lost := false;
  reset[NEAR] := event = RESET_NEAR;
  reset[FAR] := event = RESET_FAR;
  old := link;
  for l : link_t do
    now_up[l] := up(l);
    winner[l] := NOBODY;
    leaves[l] := false;
    undefine sent[l];
  end;

  -- local pops
  for q : router_t do
    if head_local(q) & (EAGER_POP | pops(pop_set, q)) then
      Deliver(link[input_of(q)].queue[0], q);
      leaves[input_of(q)] := true;
    end;
  end;

  -- output arbitration
  for l : link_t do
    r := l;
    through := head_through(r);
    switch mode(r)
    case DIRECT:
      local := sends(send_set, r);
    case PIPELINED:
      local := router[r].inject_count > 0;
    case ALWAYS:
      local := true;
    else
      local := false;
    end;
    -- ECO B keeps the last north or south credit for through words
    if ECO_B & north_south(l) & link[l].credits = 1 then
      local := false;
    end;
    cover "through and local words meet at an output"
      through & local & link[l].credits > 0 & now_up[l];
    cover "ECO B holds the last credit back from a local word"
      !ECO_B | (north_south(l) & link[l].credits = 1 & mode(r) != SILENT & now_up[l]);
    if link[l].credits > 0 & (now_up[l] | !SEND_NEEDS_UP) then
      if through & !(local & router[r].local_first) then
        winner[l] := THROUGH;
      elsif local then
        winner[l] := LOCAL;
      end;
    end;
    assert winner[l] = NOBODY | now_up[l] "word sent toward a link that is down";

    switch winner[l]
    case THROUGH:
      sent[l] := link[input_of(r)].queue[0];
      leaves[input_of(r)] := true;
      router[r].local_first := true;
    case LOCAL:
      if mode(r) = PIPELINED then
        sent[l] := router[r].inject[0];
        for i : 1 .. INJECT_DEPTH - 1 do
          router[r].inject[i - 1] := router[r].inject[i];
        end;
        router[r].inject_count := router[r].inject_count - 1;
        undefine router[r].inject[router[r].inject_count];
      else
        sent[l].source := r;
        sent[l].seq := router[r].next_seq;
        router[r].next_seq := (router[r].next_seq + 1) % SEQ;
      end;
      router[r].local_first := false;
    else
    end;
  end;

  -- links
  for l : link_t do
    r := l;
    d := receiver(l);

    if !now_up[l] | reset[side(r)] then
      link[l].credits := 0;
      link[l].tx_valid := false;
      undefine link[l].tx;
    else
      if old[l].credit_return then
        assert old[l].credits < DEPTH "credit returned to a full counter";
      end;
      link[l].credits := old[l].credits
                         - (winner[l] = NOBODY ? 0 : 1)
                         + (old[l].credit_return ? 1 : 0);
      link[l].tx_valid := winner[l] != NOBODY;
      if winner[l] = NOBODY then
        undefine link[l].tx;
      else
        link[l].tx := sent[l];
      end;
    end;

    if !now_up[l] | reset[side(d)] then
      -- Words that left before a reset of the near side are not counted: it restarts its sources.
      if boundary(l) & tile_up[NEAR] then
        for i : 0 .. DEPTH - 1 do
          if i < old[l].count then
            Drop(old[l].queue[i]);
            lost := true;
          end;
        end;
        if old[l].tx_valid then
          Drop(old[l].tx);
          lost := true;
        end;
      end;
      link[l].count := 0;
      undefine link[l].queue;
      link[l].credit_return := false;
      link[l].granted := 0;
    else
      grant := old[l].granted < DEPTH;
      assert !(grant & leaves[l]) "credit grant and credit return in one cycle";
      link[l].credit_return := grant | leaves[l];
      if grant then
        link[l].granted := old[l].granted + 1;
      end;
      n := old[l].count;
      if leaves[l] then
        for i : 1 .. DEPTH - 1 do
          link[l].queue[i - 1] := link[l].queue[i];
        end;
        n := n - 1;
        undefine link[l].queue[n];
      end;
      if old[l].tx_valid then
        assert old[l].count < DEPTH "word into a full queue";
        link[l].queue[n] := old[l].tx;
        n := n + 1;
      end;
      link[l].count := n;
    end;
  end;

  -- T to W and the injection queue
  for q : router_t do
    if mode(q) = PIPELINED then
      if router[q].stage[W_STAGE] then
        assert router[q].inject_count < INJECT_DEPTH "injection queue full in W";
        router[q].inject[router[q].inject_count].source := q;
        router[q].inject[router[q].inject_count].seq := router[q].next_seq;
        router[q].inject_count := router[q].inject_count + 1;
        router[q].next_seq := (router[q].next_seq + 1) % SEQ;
        router[q].reserved := router[q].reserved - 1;
      end;
      for k : 1 .. W_STAGE do
        if k < W_STAGE then
          router[q].stage[W_STAGE + 1 - k] := router[q].stage[W_STAGE - k];
        end;
      end;
      router[q].stage[1] := sends(send_set, q);
      if sends(send_set, q) then
        router[q].reserved := router[q].reserved + 1;
      end;
    end;
  end;

  -- resets and enables
  for s : side_t do
    if reset[s] then
      for q : router_t do
        if side(q) = s then
          ResetRouter(q);
        end;
      end;
    end;
    tile_up[s] := !reset[s];
  end;
  -- every source is on the near side
  if reset[NEAR] then
    for q : router_t do
      expect[q] := 0;
    end;
  end;
  switch event
  case RESET_NEAR:
    enable[NEAR] := false;
  case RESET_FAR:
    enable[FAR] := false;
  case TOGGLE_NEAR:
    enable[NEAR] := !enable[NEAR];
  case TOGGLE_FAR:
    enable[FAR] := !enable[FAR];
  case SETTLE:
    enable[NEAR] := true;
    enable[FAR] := true;
    calm := true;
  else
  end;

  cover "words lost at a reset of the far end" RING | (lost & reset[FAR]);
  cover "words lost at a reset of the near end" RING | (reset[NEAR] & old[LINKS - 1].count > 0);
  cover "words lost and the link up again one cycle later" RING | (lost & up(LINKS - 1));
end;

-- Choices that change nothing are left out.
function allowed(send_set : send_t; pop_set : pop_t; event : event_t) : boolean;
var
  reset : array [side_t] of boolean;
begin
  if event != QUIET & (RING | calm) then
    return false;
  end;

  reset[NEAR] := event = RESET_NEAR;
  reset[FAR] := event = RESET_FAR;
  for r : router_t do
    if sends(send_set, r) then
      if reset[side(r)] | !tile_up[side(r)] then
        return false;
      end;
      if mode(r) = DIRECT & (link[r].credits = 0 | !up(r)) then
        return false;
      end;
      if mode(r) = PIPELINED & router[r].inject_count + router[r].reserved = INJECT_DEPTH then
        return false;
      end;
    end;
    if pops(pop_set, r) & (reset[side(r)] | !head_local(r)) then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  assert configured() "SENDERS or POPPERS does not match the configuration";
  for l : link_t do
    link[l].credits := 0;
    link[l].tx_valid := false;
    undefine link[l].tx;
    link[l].count := 0;
    undefine link[l].queue;
    link[l].credit_return := false;
    link[l].granted := 0;
  end;
  for r : router_t do
    ResetRouter(r);
    expect[r] := 0;
  end;
  -- The ring starts with its tiles just out of reset and stays calm.
  tile_up[NEAR] := RING;
  tile_up[FAR] := RING;
  enable[NEAR] := RING;
  enable[FAR] := RING;
  calm := RING;
  watched := false;
end;

ruleset send_set : send_t; pop_set : pop_t; event : event_t do
  rule "cycle"
    allowed(send_set, pop_set, event)
  ==>
  begin
    Clock(send_set, pop_set, event);
  end;
end;

-- PROPERTIES

invariant "credits, words in flight and queued words make four"
  forall l : link_t do
    up(l) -> link[l].credits + (link[l].tx_valid ? 1 : 0) + link[l].count
             + (link[l].credit_return ? 1 : 0) + DEPTH - link[l].granted = DEPTH
  end;

invariant "injection reservations within the queue"
  forall r : router_t do
    router[r].inject_count + router[r].reserved <= INJECT_DEPTH
  end;

invariant "no ring of full queues whose heads all pass through"
  !(RING & forall l : link_t do
             link[l].count = DEPTH & head_through(receiver(l))
           end);

-- In the ring a stuck word means the invariant above fails, so progress is checked in the line only.
liveness "progress"
  RING | !calm | (WATCH < 0 ? drained() : watched);
