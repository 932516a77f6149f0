-- release buffer of one destination, cycle by cycle: each "clock edge" rule
-- is one core cycle, and its effects are those of the edge that ends it
--
-- sizes: 2 domains, 2 sources, 2 entries per SRAM, stamps modulo 8 (eligible
-- when (V - stamp) mod 8 is in [2, 5])
--
-- TX-queue credits are an input: in any cycle the destination may have none
-- left, and the scheduler picks only when it has one, so every pattern of
-- credit returns is covered
--
-- left out: the crossbar and input queues (any source may fill the append
-- register whenever it is free, which covers every arbitration), the phase
-- counters (V of a domain may advance between any two edges, more often than
-- a phase counter can), the AHB registers and the round robin across domains
-- (the pick is any domain with an eligible list; the scheduler never idles
-- while one has)
--
-- environment: a flit reaches the append register with a stamp in V-1 .. V+1
-- of its domain, each source stamps a domain in order, every flit stamped s
-- arrives before any stamped s+2, and V never advances so far that a stored
-- flit leaves the window (the tick period guarantees all of these)
--
-- stamps are held relative to V of their domain, so V itself is always 0: a
-- virtual edge moves every stamp of the domain one step back and swaps the
-- names of its two parity lists, which is the same buffer one edge later
--
-- the sequence field of a flit is a check only: it counts the older flits of
-- the same source and domain still in the buffer, so the next to leave has 0
--
-- deadlock: every state that holds a flit must allow a step that moves a
-- flit on (a pop completes, the append register empties or advances, a list
-- is picked) or ages one (V advances); each such step shrinks a bounded
-- measure, so from every state the buffer can drain with no further arrival,
-- given that TX-queue credits come back

const
  DOMAINS: 2;
  SOURCES: 2;
  ADDRESSES: 2;
  ENTRIES: 2 * ADDRESSES;
  STAMPS: 8;
  WINDOW_LAST: STAMPS / 2 + 1;

  -- interlocks; false disables one to show that it is needed
  RULE_A: true;
  RULE_B: true;
  RULE_C: true;
  -- parts of rule B: the pop takes the link from the append register, and
  -- does not empty the list
  RULE_B_LINK_FROM_APPEND: true;
  RULE_B_NOT_LAST: true;

type
  domain_t: scalarset(DOMAINS);
  source_t: scalarset(SOURCES);
  sram_t: scalarset(2);
  address_t: scalarset(ADDRESSES);
  parity_t: 0 .. 1;
  parity_or_none_t: 0 .. 2;
  stamp_t: 0 .. STAMPS - 1;
  stamp_high_t: 0 .. STAMPS / 2 - 1;
  sequence_t: 0 .. ENTRIES;

  entry_t: record
    sram: sram_t;
    address: address_t;
  end;

  flit_t: record
    source: source_t;
    domain: domain_t;
    stamp: stamp_t;
    sequence: sequence_t;
  end;

  word_t: record
    free: boolean;
    payload: flit_t;
    next: entry_t;
    next_high: stamp_high_t;
  end;

  list_state_t: record
    occupied: boolean;
    head: entry_t;
    head_stamp: stamp_t;
    tail: entry_t;
  end;

  plan_t: enum {
    NO_APPEND,
    STALL,
    TO_EMPTY,
    BEHIND_POP,
    ONE_CYCLE,
    PAYLOAD_FIRST,
    LINK_SECOND
  };

var
  ram: array [sram_t] of array [address_t] of word_t;
  lists: array [domain_t] of array [parity_t] of list_state_t;

  -- append register
  append_valid: boolean;
  append_flit: flit_t;
  append_second: boolean;
  append_entry: entry_t;
  -- rule B took the link of the second cycle
  append_link_taken: boolean;

  -- pick of the previous cycle, read at the edge that began this one
  pop_valid: boolean;
  pop_domain: domain_t;
  pop_parity: parity_t;
  -- rule B: the pop takes its link from the append register
  pop_linked: boolean;
  pop_link: entry_t;

function age(s: stamp_t): stamp_t;
begin
  return (STAMPS - s) % STAMPS;
end;

-- age plus one, so that a stamp of V+1 sorts as the newest
function rank(s: stamp_t): stamp_t;
begin
  return (age(s) + 1) % STAMPS;
end;

function in_window(s: stamp_t): boolean;
begin
  return age(s) >= 2 & age(s) <= WINDOW_LAST;
end;

function is_free(e: entry_t): boolean;
begin
  return ram[e.sram][e.address].free;
end;

function free_in(r: sram_t): boolean;
begin
  return exists a: address_t do ram[r][a].free end;
end;

function any_free(): boolean;
begin
  return exists r: sram_t do free_in(r) end;
end;

function append_list(): list_state_t;
begin
  return lists[append_flit.domain][append_flit.stamp % 2];
end;

-- what the append register does in this cycle
function append_plan(): plan_t;
var l: list_state_t;
begin
  if !append_valid then
    return NO_APPEND;
  end;
  if append_second then
    return LINK_SECOND;
  end;
  l := append_list();
  if !l.occupied then
    return any_free() ? TO_EMPTY : STALL;
  end;
  if RULE_A & pop_valid & pop_domain = append_flit.domain & pop_parity = append_flit.stamp % 2
     & l.head = l.tail then
    return any_free() ? BEHIND_POP : STALL;
  end;
  if exists r: sram_t do r != l.tail.sram & free_in(r) end then
    return ONE_CYCLE;
  end;
  if free_in(l.tail.sram) then
    return PAYLOAD_FIRST;
  end;
  return STALL;
end;

function writes_payload(p: plan_t): boolean;
begin
  return p = TO_EMPTY | p = BEHIND_POP | p = ONE_CYCLE | p = PAYLOAD_FIRST;
end;

function writes_link(p: plan_t): boolean;
begin
  return p = ONE_CYCLE | (p = LINK_SECOND & !append_link_taken);
end;

function link_pending(p: plan_t): boolean;
begin
  return p = ONE_CYCLE | p = PAYLOAD_FIRST | (p = LINK_SECOND & !append_link_taken);
end;

function append_register_frees(p: plan_t): boolean;
begin
  return p != STALL & p != PAYLOAD_FIRST;
end;

-- the entry an append takes: ONE_CYCLE uses the SRAM without the old tail,
-- PAYLOAD_FIRST the one with it, and a list without a link write either
function allocation_allowed(p: plan_t; r: sram_t; a: address_t): boolean;
var l: list_state_t;
begin
  if !ram[r][a].free then
    return false;
  end;
  l := append_list();
  switch p
  case ONE_CYCLE:
    return r != l.tail.sram;
  case PAYLOAD_FIRST:
    return r = l.tail.sram;
  end;
  return true;
end;

-- a link write into the head of list (x, p) is due at this edge or the next
function head_linked(x: domain_t; p: parity_t): boolean;
var plan: plan_t;
    l: list_state_t;
begin
  plan := append_plan();
  if !link_pending(plan) then
    return false;
  end;
  l := append_list();
  if !l.occupied | l.head != l.tail then
    return false;
  end;
  return append_flit.domain = x & append_flit.stamp % 2 = p;
end;

function pickable(x: domain_t; p: parity_t): boolean;
begin
  return lists[x][p].occupied
    & in_window(lists[x][p].head_stamp)
    & !(pop_valid & pop_domain = x & pop_parity = p)
    & !(RULE_C & pop_valid & pop_domain = x);
end;

-- the older of the two parity lists goes first
function choose(x: domain_t): parity_or_none_t;
var p: parity_or_none_t;
begin
  if pickable(x, 0) & pickable(x, 1) then
    p := age(lists[x][0].head_stamp) > age(lists[x][1].head_stamp) ? 0 : 1;
  elsif pickable(x, 0) then
    p := 0;
  elsif pickable(x, 1) then
    p := 1;
  else
    p := 2;
  end;
  return p;
end;

function source_holds(y: source_t; x: domain_t; s: stamp_t): boolean;
begin
  if append_valid then
    if append_flit.source = y & append_flit.domain = x & append_flit.stamp = s then
      return true;
    end;
  end;
  return exists r: sram_t do exists a: address_t do
    !ram[r][a].free & ram[r][a].payload.source = y
    & ram[r][a].payload.domain = x & ram[r][a].payload.stamp = s
  end end;
end;

function domain_holds(x: domain_t; s: stamp_t): boolean;
begin
  return exists y: source_t do source_holds(y, x, s) end;
end;

function held_by(y: source_t; x: domain_t): sequence_t;
var n: sequence_t;
begin
  n := 0;
  for r: sram_t do
    for a: address_t do
      if !ram[r][a].free then
        if ram[r][a].payload.source = y & ram[r][a].payload.domain = x then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- a flit that has never been eligible has not left, so the stored flits
-- show which stamps a source may still send
function arrival_allowed(y: source_t; x: domain_t; offset: -1 .. 1): boolean;
begin
  if offset < 1 & source_holds(y, x, 1) then
    return false;
  end;
  if offset < 0 & source_holds(y, x, 0) then
    return false;
  end;
  if offset < 0 & domain_holds(x, 1) then
    return false;
  end;
  return true;
end;

function drained(): boolean;
begin
  return !append_valid & !pop_valid & forall x: domain_t do forall p: parity_t do
    !lists[x][p].occupied
  end end;
end;

function can_progress(): boolean;
var p: plan_t;
begin
  p := append_plan();
  return pop_valid
    | (p != NO_APPEND & p != STALL)
    | (exists x: domain_t do choose(x) != 2 end)
    | (exists x: domain_t do
         exists s: stamp_t do domain_holds(x, s) end
         & !domain_holds(x, (STAMPS - WINDOW_LAST) % STAMPS)
       end);
end;

-- ownership, data and stamp order of the lists after each edge
procedure check_state();
var owners: array [sram_t] of array [address_t] of 0 .. 1;
    e: entry_t;
    n: entry_t;
    steps: 0 .. ENTRIES;
    walking: boolean;
begin
  for r: sram_t do
    for a: address_t do
      owners[r][a] := ram[r][a].free ? 1 : 0;
    end;
  end;
  if append_valid & append_second then
    assert "append entry is free" owners[append_entry.sram][append_entry.address] = 0;
    owners[append_entry.sram][append_entry.address] := 1;
  end;

  for x: domain_t do
    for p: parity_t do
      if lists[x][p].occupied then
        e := lists[x][p].head;
        assert "list holds a free entry" !is_free(e);
        assert "head stamp differs from the flit"
          lists[x][p].head_stamp = ram[e.sram][e.address].payload.stamp;
        steps := 0;
        walking := true;
        while walking do
          assert "list holds a free entry" !is_free(e);
          assert "entry owned twice" owners[e.sram][e.address] = 0;
          owners[e.sram][e.address] := 1;
          assert "flit in another domain's list" ram[e.sram][e.address].payload.domain = x;
          assert "flit in the other parity list" ram[e.sram][e.address].payload.stamp % 2 = p;
          if e = lists[x][p].tail then
            walking := false;
          else
            if pop_linked & pop_domain = x & pop_parity = p & steps = 0 then
              -- rule B: the head's link is in the pop stage, not in its word
              n := pop_link;
              assert "list links to a free entry" !is_free(n);
            else
              assert "link missing inside a list" !isundefined(ram[e.sram][e.address].next.sram);
              n := ram[e.sram][e.address].next;
              assert "list links to a free entry" !is_free(n);
              assert "next stamp field differs from the flit"
                ram[e.sram][e.address].next_high = ram[n.sram][n.address].payload.stamp / 2;
            end;
            assert "list out of stamp order"
              rank(ram[n.sram][n.address].payload.stamp) <= rank(ram[e.sram][e.address].payload.stamp);
            assert "list does not reach its tail" steps < ENTRIES - 1;
            steps := steps + 1;
            e := n;
          end;
        end;
      end;
    end;
  end;

  for r: sram_t do
    for a: address_t do
      assert "entry leaked" owners[r][a] = 1;
      if !ram[r][a].free then
        assert "sequence beyond the flits held"
          ram[r][a].payload.sequence < held_by(ram[r][a].payload.source, ram[r][a].payload.domain);
      end;
    end;
  end;
end;

startstate begin
  for r: sram_t do
    for a: address_t do
      undefine ram[r][a];
      ram[r][a].free := true;
    end;
  end;
  for x: domain_t do
    for p: parity_t do
      undefine lists[x][p];
      lists[x][p].occupied := false;
    end;
  end;
  append_valid := false;
  undefine append_flit;
  append_second := false;
  undefine append_entry;
  append_link_taken := false;
  pop_valid := false;
  undefine pop_domain;
  undefine pop_parity;
  pop_linked := false;
  undefine pop_link;
end;

-- one core cycle; fresh is the entry the append register writes, if any
procedure clock_edge(var fresh: entry_t; pick_valid: boolean; var pick: domain_t);
var plan: plan_t;
    link_target: entry_t;
    linked: boolean;
    picked_parity: parity_t;
    picked_head: entry_t;
    popped: entry_t;
    flit: flit_t;
    x: domain_t;
    p: parity_t;
begin
  plan := append_plan();
  if link_pending(plan) then
    link_target := lists[append_flit.domain][append_flit.stamp % 2].tail;
  end;

  -- cases the checks must reach
  cover "append behind a pop in flight" plan = BEHIND_POP;
  cover "two-cycle append" plan = PAYLOAD_FIRST;
  cover "append waits for a free entry" plan = STALL;
  cover "eligible head with a link write due"
    exists x: domain_t do exists p: parity_t do
      lists[x][p].occupied & in_window(lists[x][p].head_stamp) & head_linked(x, p)
    end end;
  cover "rule C holds an eligible list"
    pop_valid & exists p: parity_t do
      p != pop_parity & lists[pop_domain][p].occupied & in_window(lists[pop_domain][p].head_stamp)
    end;
  cover "both parity lists eligible"
    exists x: domain_t do choose(x) != 2 & pickable(x, 1 - choose(x)) end;
  if plan = LINK_SECOND then
    fresh := append_entry;
  end;

  -- rule B: a pick of a head with a link write due cancels that write
  linked := false;
  if pick_valid then
    picked_parity := choose(pick);
    picked_head := lists[pick][picked_parity].head;
    linked := RULE_B & head_linked(pick, picked_parity);
  end;
  cover "rule B cancels a link write" linked & writes_link(plan);
  cover "rule B cancels a second-cycle link write" linked & plan = PAYLOAD_FIRST;

  -- rule D
  if pick_valid then
    assert "entry read at the edge it is written"
      !(writes_payload(plan) & picked_head = fresh)
      & !(writes_link(plan) & !linked & picked_head = link_target);
  end;

  -- pick of two cycles ago completes
  if pop_valid then
    x := pop_domain;
    p := pop_parity;
    popped := lists[x][p].head;
    assert "popped entry is free" !is_free(popped);
    flit := ram[popped.sram][popped.address].payload;
    assert "flit popped from another list" flit.domain = x & flit.stamp % 2 = p;
    assert "stamp sent differs from the stamp appended" flit.stamp = lists[x][p].head_stamp;
    assert "flits of one source and domain leave out of order" flit.sequence = 0;

    if plan = BEHIND_POP & append_flit.domain = x & append_flit.stamp % 2 = p then
      -- rule A
      assert "rule A and rule B on one pop" !pop_linked;
      lists[x][p].head := fresh;
      lists[x][p].head_stamp := append_flit.stamp;
      lists[x][p].tail := fresh;
    elsif popped = lists[x][p].tail & !(pop_linked & RULE_B_NOT_LAST) then
      undefine lists[x][p];
      lists[x][p].occupied := false;
    elsif pop_linked & RULE_B_LINK_FROM_APPEND then
      lists[x][p].head := pop_link;
      lists[x][p].head_stamp := ram[pop_link.sram][pop_link.address].payload.stamp;
    else
      assert "link read before it was written"
        !isundefined(ram[popped.sram][popped.address].next.sram);
      lists[x][p].head := ram[popped.sram][popped.address].next;
      lists[x][p].head_stamp := ram[popped.sram][popped.address].next_high * 2 + p;
    end;

    -- free after read
    undefine ram[popped.sram][popped.address];
    ram[popped.sram][popped.address].free := true;

    for r: sram_t do
      for a: address_t do
        if !ram[r][a].free then
          if ram[r][a].payload.source = flit.source & ram[r][a].payload.domain = flit.domain then
            ram[r][a].payload.sequence := ram[r][a].payload.sequence - 1;
          end;
        end;
      end;
    end;
    if append_valid & !append_second then
      if append_flit.source = flit.source & append_flit.domain = flit.domain then
        append_flit.sequence := append_flit.sequence - 1;
      end;
    end;
  end;

  -- append writes
  if writes_payload(plan) then
    assert "allocated entry is not free" is_free(fresh);
    ram[fresh.sram][fresh.address].free := false;
    ram[fresh.sram][fresh.address].payload := append_flit;
  end;
  if writes_link(plan) & !linked then
    ram[link_target.sram][link_target.address].next := fresh;
    ram[link_target.sram][link_target.address].next_high := append_flit.stamp / 2;
  end;
  if plan = TO_EMPTY then
    x := append_flit.domain;
    p := append_flit.stamp % 2;
    lists[x][p].occupied := true;
    lists[x][p].head := fresh;
    lists[x][p].head_stamp := append_flit.stamp;
    lists[x][p].tail := fresh;
  elsif plan = ONE_CYCLE | plan = LINK_SECOND then
    lists[append_flit.domain][append_flit.stamp % 2].tail := fresh;
  end;
  if plan = PAYLOAD_FIRST then
    append_second := true;
    append_entry := fresh;
    append_link_taken := linked;
  elsif append_register_frees(plan) then
    append_valid := false;
    undefine append_flit;
    append_second := false;
    undefine append_entry;
    append_link_taken := false;
  end;

  -- pick of this cycle, read at this edge
  if pick_valid then
    pop_valid := true;
    pop_domain := pick;
    pop_parity := picked_parity;
  else
    pop_valid := false;
    undefine pop_domain;
    undefine pop_parity;
  end;
  if linked then
    pop_linked := true;
    pop_link := fresh;
  else
    pop_linked := false;
    undefine pop_link;
  end;

  check_state();
end;

-- the scheduler picks a domain with an eligible list, or none (no TX-queue
-- credit left, or nothing eligible); an append that takes a new entry takes
-- any entry it may use
ruleset x: domain_t; r: sram_t; a: address_t do
rule "clock edge, pick, new entry"
  choose(x) != 2 & writes_payload(append_plan()) & allocation_allowed(append_plan(), r, a)
==>
var fresh: entry_t;
    pick: domain_t;
begin
  fresh.sram := r;
  fresh.address := a;
  pick := x;
  clock_edge(fresh, true, pick);
end;
end;

ruleset x: domain_t do
rule "clock edge, pick"
  choose(x) != 2 & !writes_payload(append_plan())
==>
var fresh: entry_t;
    pick: domain_t;
begin
  pick := x;
  clock_edge(fresh, true, pick);
end;
end;

ruleset r: sram_t; a: address_t do
rule "clock edge, new entry"
  writes_payload(append_plan()) & allocation_allowed(append_plan(), r, a)
==>
var fresh: entry_t;
    pick: domain_t;
begin
  fresh.sram := r;
  fresh.address := a;
  clock_edge(fresh, false, pick);
end;
end;

rule "clock edge"
  !writes_payload(append_plan())
==>
var fresh: entry_t;
    pick: domain_t;
begin
  clock_edge(fresh, false, pick);
end;

-- V of domain x advances, unless a stored flit would leave the window
ruleset x: domain_t do
rule "virtual edge"
  !domain_holds(x, (STAMPS - WINDOW_LAST) % STAMPS)
==>
var swap: list_state_t;
begin
  for r: sram_t do
    for a: address_t do
      if !ram[r][a].free then
        if ram[r][a].payload.domain = x then
          ram[r][a].payload.stamp := (ram[r][a].payload.stamp + STAMPS - 1) % STAMPS;
        end;
      end;
    end;
  end;
  -- a link field holds the stamp of the flit it points to
  for r: sram_t do
    for a: address_t do
      if !ram[r][a].free & !isundefined(ram[r][a].next.sram) then
        if ram[r][a].payload.domain = x & !is_free(ram[r][a].next) then
          ram[r][a].next_high :=
            ram[ram[r][a].next.sram][ram[r][a].next.address].payload.stamp / 2;
        end;
      end;
    end;
  end;
  if append_valid then
    if append_flit.domain = x then
      append_flit.stamp := (append_flit.stamp + STAMPS - 1) % STAMPS;
    end;
  end;
  for p: parity_t do
    if lists[x][p].occupied then
      lists[x][p].head_stamp := (lists[x][p].head_stamp + STAMPS - 1) % STAMPS;
    end;
  end;
  swap := lists[x][0];
  lists[x][0] := lists[x][1];
  lists[x][1] := swap;
  if pop_valid then
    if pop_domain = x then
      pop_parity := 1 - pop_parity;
    end;
  end;
end;
end;

-- an append register freed at an edge is filled at the same edge
ruleset y: source_t; x: domain_t; offset: -1 .. 1 do
rule "flit enters the append register"
  !append_valid & arrival_allowed(y, x, offset)
==>
begin
  append_valid := true;
  append_second := false;
  append_flit.source := y;
  append_flit.domain := x;
  append_flit.stamp := (STAMPS + offset) % STAMPS;
  append_flit.sequence := held_by(y, x);
end;
end;

invariant "buffer can always drain"
  drained() | can_progress();
