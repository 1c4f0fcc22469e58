-- Spine messages: ingress fork with per-slot delivery, egress merge, end-of-timestep order

const
  STATIONS: 2;
  CORES: 3;
  SLOTS: 2;
  KINDS: 5;
  FLITS: 3;
  SKID: 2;
  CORE_FIFO: 2;
  EVENTS: 1;
  OUTPUTS: FLITS * (EVENTS + 1);

  -- 1: each copy keeps only the slots meant for its destination
  FILTER_SLOTS: 1;

  UP: 2;

type
  station_t: 0..STATIONS-1;
  core_t: 0..CORES-1;
  slot_t: 0..SLOTS-1;
  kind_t: 0..KINDS-1;
  seq_t: 0..FLITS-1;
  sent_t: 0..FLITS;
  target_t: 0..UP;
  events_t: 0..EVENTS;
  output_t: 0..OUTPUTS;
  skid_index_t: 0..SKID-1;
  fifo_index_t: 0..CORE_FIFO-1;

  copy_t: record
    kind: kind_t;
    seq: seq_t;
    valid: array [slot_t] of boolean;
  end;

  ingress_t: record
    count: 0..SKID;
    entry: array [skid_index_t] of copy_t;
    delivered: array [target_t] of boolean;
  end;

  event_t: record
    source: core_t;
    core_field: core_t;
    index: 0..OUTPUTS-1;
    end_flit: boolean;
  end;

  egress_t: record
    count: 0..SKID;
    entry: array [skid_index_t] of event_t;
  end;

  core_state_t: record
    count: 0..CORE_FIFO;
    end_flit: array [fifo_index_t] of boolean;
    sweeping: boolean;
    events_left: events_t;
    out_valid: boolean;
    out_end: boolean;
    out_index: 0..OUTPUTS-1;
  end;

var
  sent: sent_t;
  ingress: array [station_t] of ingress_t;
  egress: array [station_t] of egress_t;
  core: array [core_t] of core_state_t;
  last_seq: array [core_t] of sent_t;
  owed: array [core_t] of sent_t;
  emitted: array [core_t] of output_t;
  received: array [core_t] of output_t;

-- Flit kinds offered by the router
--   0  spike, slot 0 for core 0, slot 1 for core 2
--   1  spike, slot 0 for core 2, slot 1 for cores 0 and 1
--   2  spike, slot 0 valid with an empty mask, slot 1 empty
--   3  end for every core, slot 1 left valid for core 1
--   4  end with an empty mask

function is_end(k: kind_t): boolean;
begin
  return k >= 3;
end;

function slot_valid(k: kind_t; s: slot_t): boolean;
begin
  if s = 0 then
    return true;
  endif;
  return k = 0 | k = 1 | k = 3;
end;

function mask(k: kind_t; s: slot_t; c: core_t): boolean;
begin
  if k = 0 then
    return (s = 0 & c = 0) | (s = 1 & c = 2);
  elsif k = 1 then
    return (s = 0 & c = 2) | (s = 1 & c <= 1);
  elsif k = 3 then
    return s = 0 | c = 1;
  endif;
  return false;
end;

-- Slot as it leaves the ingress port: slot 1 of an end flit is cleared
function port_valid(k: kind_t; s: slot_t): boolean;
begin
  return slot_valid(k, s) & !(is_end(k) & s = 1);
end;

function station_of(c: core_t): station_t;
begin
  return c / 2;
end;

function meant_for(k: kind_t; s: slot_t; c: core_t): boolean;
begin
  return port_valid(k, s) & mask(k, s, c);
end;

function meant_above(k: kind_t; s: slot_t; st: station_t): boolean;
begin
  return exists c: core_t do station_of(c) > st & mask(k, s, c) endexists;
end;

function any_slot(f: copy_t): boolean;
begin
  return exists s: slot_t do f.valid[s] endexists;
end;

-- Copy that the fork at station st offers to target t (local core 2st+t, or UP)
function copy_for(f: copy_t; st: station_t; t: target_t): copy_t;
var
  r: copy_t;
  wanted: boolean;
begin
  r := f;
  if t = UP then
    for s: slot_t do
      r.valid[s] := f.valid[s] & meant_above(f.kind, s, st);
    endfor;
    return r;
  endif;
  wanted := exists s: slot_t do f.valid[s] & mask(f.kind, s, 2 * st + t) endexists;
  for s: slot_t do
    if FILTER_SLOTS = 1 then
      r.valid[s] := f.valid[s] & mask(f.kind, s, 2 * st + t);
    else
      r.valid[s] := f.valid[s] & wanted;
    endif;
  endfor;
  return r;
end;

function copy_needed(f: copy_t; st: station_t; t: target_t): boolean;
var
  r: copy_t;
begin
  r := copy_for(f, st, t);
  return any_slot(r);
end;

function target_exists(st: station_t; t: target_t): boolean;
begin
  if t = UP then
    return st + 1 < STATIONS;
  endif;
  return 2 * st + t < CORES;
end;

function head_done(st: station_t): boolean;
begin
  return forall t: target_t do
           !target_exists(st, t)
           | ingress[st].delivered[t]
           | !copy_needed(ingress[st].entry[0], st, t)
         endforall;
end;

procedure pop_ingress(st: station_t);
begin
  for i: skid_index_t do
    if i + 1 < ingress[st].count then
      ingress[st].entry[i] := ingress[st].entry[i + 1];
    else
      undefine ingress[st].entry[i];
    endif;
  endfor;
  ingress[st].count := ingress[st].count - 1;
  for t: target_t do
    ingress[st].delivered[t] := false;
  endfor;
end;

procedure push_ingress(st: station_t; f: copy_t);
begin
  ingress[st].entry[ingress[st].count] := f;
  ingress[st].count := ingress[st].count + 1;
end;

procedure pop_egress(st: station_t);
begin
  for i: skid_index_t do
    if i + 1 < egress[st].count then
      egress[st].entry[i] := egress[st].entry[i + 1];
    else
      undefine egress[st].entry[i];
    endif;
  endfor;
  egress[st].count := egress[st].count - 1;
end;

procedure push_egress(st: station_t; e: event_t);
begin
  egress[st].entry[egress[st].count] := e;
  egress[st].count := egress[st].count + 1;
end;

-- A core checks every copy: sent to it, newer than the last one, right slots
procedure core_takes(c: core_t; f: copy_t);
begin
  assert any_slot(f) "a core gets a flit with no valid slot";
  cover !f.valid[0] & f.valid[1] "a core gets slot 1 alone";
  assert !(is_end(f.kind) & f.valid[1]) "a core gets an end flit with slot 1 valid";
  for s: slot_t do
    assert f.valid[s] = meant_for(f.kind, s, c) "a core gets the wrong slots";
  endfor;
  assert f.seq + 1 > last_seq[c] "a core gets a flit twice or out of order";
  assert owed[c] > 0 "a core gets a flit that it was never sent";
  last_seq[c] := f.seq + 1;
  owed[c] := owed[c] - 1;

  core[c].end_flit[core[c].count] := is_end(f.kind);
  core[c].count := core[c].count + 1;
end;

function all_idle(): boolean;
begin
  return forall st: station_t do ingress[st].count = 0 & egress[st].count = 0 endforall
       & forall c: core_t do
           core[c].count = 0 & !core[c].sweeping & !core[c].out_valid
         endforall;
end;

procedure reset_all();
begin
  sent := 0;
  for st: station_t do
    undefine ingress[st].entry;
    ingress[st].count := 0;
    for t: target_t do
      ingress[st].delivered[t] := false;
    endfor;
    undefine egress[st].entry;
    egress[st].count := 0;
  endfor;
  for c: core_t do
    undefine core[c];
    core[c].count := 0;
    core[c].sweeping := false;
    core[c].out_valid := false;
    last_seq[c] := 0;
    owed[c] := 0;
    emitted[c] := 0;
    received[c] := 0;
  endfor;
end;

startstate "reset"
begin
  reset_all();
end;

-- Router offers a flit; the port drops one with no destination
ruleset k: kind_t do
  rule "router sends"
    sent < FLITS & ingress[0].count < SKID
  ==>
  var
    f: copy_t;
  begin
    f.kind := k;
    f.seq := sent;
    for s: slot_t do
      f.valid[s] := port_valid(k, s);
    endfor;
    sent := sent + 1;
    for c: core_t do
      if exists s: slot_t do meant_for(k, s, c) endexists then
        owed[c] := owed[c] + 1;
      endif;
    endfor;
    if exists s: slot_t do
         f.valid[s] & exists c: core_t do mask(k, s, c) endexists
       endexists then
      push_ingress(0, f);
    endif;
  end;
end;

-- Fork: one copy to one target, remembered in the delivered bits
ruleset st: station_t; t: target_t do
  rule "fork delivers"
    target_exists(st, t)
    & ingress[st].count > 0
    & !ingress[st].delivered[t]
    & copy_needed(ingress[st].entry[0], st, t)
    & (t = UP -> ingress[st + 1].count < SKID)
    & (t != UP -> core[2 * st + t].count < CORE_FIFO)
  ==>
  var
    f: copy_t;
  begin
    f := copy_for(ingress[st].entry[0], st, t);
    if t = UP then
      push_ingress(st + 1, f);
    else
      core_takes(2 * st + t, f);
    endif;
    ingress[st].delivered[t] := true;
    if head_done(st) then
      pop_ingress(st);
    endif;
  end;
end;

-- Core: spikes are applied, an end flit starts a sweep
ruleset c: core_t do
  rule "core applies a spike"
    core[c].count > 0 & !core[c].end_flit[0]
  ==>
  begin
    for i: fifo_index_t do
      if i + 1 < core[c].count then
        core[c].end_flit[i] := core[c].end_flit[i + 1];
      else
        undefine core[c].end_flit[i];
      endif;
    endfor;
    core[c].count := core[c].count - 1;
  end;
end;

ruleset c: core_t do
  rule "core starts its sweep"
    core[c].count > 0 & core[c].end_flit[0] & !core[c].sweeping
  ==>
  begin
    core[c].sweeping := true;
    core[c].events_left := EVENTS;
  end;
end;

ruleset c: core_t do
  rule "core emits"
    core[c].sweeping & !core[c].out_valid
  ==>
  begin
    core[c].out_valid := true;
    core[c].out_index := emitted[c];
    emitted[c] := emitted[c] + 1;
    if core[c].events_left = 0 then
      core[c].out_end := true;
    else
      core[c].out_end := false;
      core[c].events_left := core[c].events_left - 1;
    endif;
  end;
end;

-- Merge: any waiting input may win, which covers the weighted round-robin
ruleset st: station_t; t: target_t do
  rule "merge takes"
    target_exists(st, t)
    & egress[st].count < SKID
    & (t = UP -> egress[st + 1].count > 0)
    & (t != UP -> core[2 * st + t].out_valid)
  ==>
  var
    e: event_t;
    c: core_t;
  begin
    if t = UP then
      e := egress[st + 1].entry[0];
      pop_egress(st + 1);
    else
      c := 2 * st + t;
      e.source := c;
      e.core_field := c;
      e.index := core[c].out_index;
      e.end_flit := core[c].out_end;
      core[c].out_valid := false;
      undefine core[c].out_index;
      undefine core[c].out_end;
      if e.end_flit then
        core[c].sweeping := false;
        undefine core[c].events_left;
        for i: fifo_index_t do
          if i + 1 < core[c].count then
            core[c].end_flit[i] := core[c].end_flit[i + 1];
          else
            undefine core[c].end_flit[i];
          endif;
        endfor;
        core[c].count := core[c].count - 1;
      endif;
    endif;
    push_egress(st, e);
  end;
end;

-- Router takes egress whenever it likes
rule "router receives"
  egress[0].count > 0
==>
var
  e: event_t;
begin
  e := egress[0].entry[0];
  assert e.core_field = e.source "an egress flit names the wrong core";
  assert e.index = received[e.source] "a core's egress flits leave out of order";
  received[e.source] := received[e.source] + 1;
  pop_egress(0);
end;

rule "next run"
  sent = FLITS & all_idle()
==>
begin
  for c: core_t do
    assert owed[c] = 0 "a flit never reaches its core";
    assert received[c] = emitted[c] "an egress flit is lost";
  endfor;
  reset_all();
end;

invariant "a core sends only while it sweeps"
  forall c: core_t do core[c].out_valid -> core[c].sweeping endforall;

cover "an end flit waits behind a spike in a core"
  exists c: core_t do core[c].count = 2 & !core[c].end_flit[0] & core[c].end_flit[1] endexists;

cover "a slow core holds the head after the upward copy has gone"
  ingress[0].count > 0 & ingress[0].delivered[UP]
  & exists t: target_t do t != UP & !ingress[0].delivered[t]
      & copy_needed(ingress[0].entry[0], 0, t) endexists;

cover "both skid buffers fill"
  ingress[0].count = SKID & ingress[1].count = SKID;

cover "egress backs up to the cores"
  egress[0].count = SKID & egress[1].count = SKID;

liveness "every flit is delivered"
  sent = FLITS & all_idle();
