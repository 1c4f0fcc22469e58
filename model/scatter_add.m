-- Scatter-add pipeline of one neuron core, one rule firing per clock edge

-- Three lanes, because with two a lane never waits two cycles in a row for
-- its bank and the spare queue entry is never reached. The stall threshold is
-- 2 rather than 4, because rows this short never fill a deeper queue.
const
  LANES: 3;
  BANKS: 2;
  NEURONS: 4;
  AXONS: 3;
  MAX_WORDS: 2;
  FIFO_DEPTH: 2;
  QUEUE_LIMIT: 2;
  SPARE: 1;
  QUEUE_SIZE: QUEUE_LIMIT + SPARE;
  SPIKES_PER_STEP: 2;
  SWEEP_CYCLES: 2;
  SUM_RANGE: 8;

  -- What the end flit waits for before the sweep starts. 0: fetch to BK3,
  -- 1: also the lookup and the input register, 2: also the lookup (built)
  DRAIN_RULE: 2;

  -- writes that the add may take its operand from: 3 is BK3 and the last two writes
  FORWARD_DEPTH: 3;

  NONE: NEURONS;
  FD: 0;
  MU1: 4;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  neuron_t: 0..NEURONS-1;
  target_t: 0..NEURONS;
  axon_t: 0..AXONS-1;
  index_t: 0..MAX_WORDS-1;
  length_t: 0..MAX_WORDS;
  sum_t: 0..SUM_RANGE-1;
  pipe_stage_t: FD..MU1;
  bank_stage_t: 0..3;
  history_t: 1..2;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  offer_t: 0..AXONS+1;

  flit_t: record
    end_flit: boolean;
    axon: axon_t;
  end;

  spike_t: record
    valid: boolean;
    axon: axon_t;
  end;

  word_t: record
    valid: boolean;
    axon: axon_t;
    index: index_t;
  end;

  update_t: record
    valid: boolean;
    neuron: neuron_t;
    sum: sum_t;
  end;

  queue_t: record
    count: queue_count_t;
    entry: array [queue_index_t] of neuron_t;
  end;

  bank_pipe_t: record
    stage: array [bank_stage_t] of update_t;
    written: array [history_t] of update_t;
  end;

  core_t: record
    input_reg: record
      valid: boolean;
      flit: flit_t;
    end;
    fifo: record
      count: 0..FIFO_DEPTH;
      entry: array [0..FIFO_DEPTH-1] of flit_t;
    end;
    lk0: spike_t;
    lk1: spike_t;
    fa: word_t;
    pipe: array [pipe_stage_t] of word_t;
    stall: boolean;
    queue: array [lane_t] of queue_t;
    pointer: array [bank_t] of lane_t;
    bank: array [bank_t] of bank_pipe_t;
    pre: array [neuron_t] of sum_t;
    sweep: 0..SWEEP_CYCLES;
    expected: array [neuron_t] of sum_t;
  end;

var
  core: core_t;
  spikes_sent: 0..SPIKES_PER_STEP;

-- Row table
-- Axon 0 puts every lane of its first word on bank 0, with neurons 0 and 2 in
-- one bank word. Axon 1 sends neuron 0 on every lane. Axon 2 fills lane 0 only.

function row_words(a: axon_t): length_t;
begin
  if a = 0 then
    return 2;
  endif;
  return 1;
end;

function synapse(a: axon_t; i: index_t; l: lane_t): target_t;
begin
  if a = 0 & i = 0 then
    if l = 1 then return 2; else return 0; endif;
  elsif a = 0 then
    if l = 0 then return 1; elsif l = 1 then return 0; else return 2; endif;
  elsif a = 1 then
    return 0;
  endif;
  if l = 0 then return 3; else return NONE; endif;
end;

function bank_of(n: neuron_t): bank_t;
begin
  return n % BANKS;
end;

-- Occupancy

function fetch_idle(c: core_t): boolean;
begin
  return !c.fa.valid
       & forall p: pipe_stage_t do !c.pipe[p].valid endforall
       & forall l: lane_t do c.queue[l].count = 0 endforall
       & forall b: bank_t do
           forall s: bank_stage_t do !c.bank[b].stage[s].valid endforall
         endforall;
end;

function updates_idle(c: core_t): boolean;
begin
  return !c.lk0.valid & !c.lk1.valid & fetch_idle(c);
end;

function bank_idle(c: core_t): boolean;
begin
  return forall b: bank_t do
           forall s: bank_stage_t do !c.bank[b].stage[s].valid endforall
         endforall;
end;

function drain_done(c: core_t): boolean;
begin
  if DRAIN_RULE = 0 then
    return fetch_idle(c);
  elsif DRAIN_RULE = 1 then
    return !c.input_reg.valid & updates_idle(c);
  endif;
  return updates_idle(c);
end;

function head_is_end(c: core_t): boolean;
begin
  return c.fifo.count > 0 & c.fifo.entry[0].end_flit;
end;

function ready(c: core_t): boolean;
begin
  return !c.input_reg.valid | c.fifo.count < FIFO_DEPTH;
end;

-- Operand of the add in BK2
-- The read of an update in BK2 happened two edges ago and returns the old word
-- when a write lands on the same edge, so three earlier sums can be missing:
-- the one in BK3, the one written at the last edge and the one written with
-- the read.

function operand(c: core_t; b: bank_t): sum_t;
var
  n: neuron_t;
begin
  n := c.bank[b].stage[2].neuron;
  if c.bank[b].stage[3].valid & c.bank[b].stage[3].neuron = n then
    cover true "the add forwards from BK3";
    return c.bank[b].stage[3].sum;
  endif;
  if FORWARD_DEPTH >= 2 & c.bank[b].written[1].valid & c.bank[b].written[1].neuron = n then
    cover true "the add forwards the last write";
    return c.bank[b].written[1].sum;
  endif;
  if FORWARD_DEPTH >= 3 & c.bank[b].written[2].valid & c.bank[b].written[2].neuron = n then
    cover true "the add forwards the write beside its read";
    return c.bank[b].written[2].sum;
  endif;
  return c.bank[b].stage[2].sum;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.neuron;
  undefine u.sum;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.axon;
  undefine w.index;
end;

procedure clear_spike(var s: spike_t);
begin
  s.valid := false;
  undefine s.axon;
end;

-- One clock edge

procedure clock(offer: offer_t);
var
  old: core_t;
  granted: array [lane_t] of array [queue_index_t] of boolean;
  grant: array [bank_t] of update_t;
  found: boolean;
  lane: lane_t;
  kept: queue_t;
  k: queue_count_t;
  t: target_t;
  advance: boolean;
  take_row: boolean;
  lk0_free: boolean;
  pop: boolean;
  fifo_count: 0..FIFO_DEPTH;
begin
  old := core;
  pop := false;

  -- sweep start and end
  if old.sweep > 0 then
    assert bank_idle(old) "an update holds a bank port during the sweep";
    core.sweep := old.sweep - 1;
    if old.sweep = 1 then
      assert head_is_end(old) "the sweep ends without its end flit";
      assert updates_idle(old) "an update is in flight at the end of the sweep";
      pop := true;
      for n: neuron_t do
        core.pre[n] := 0;
        core.expected[n] := 0;
      endfor;
    endif;
  elsif head_is_end(old) & drain_done(old) then
    assert updates_idle(old) "the sweep starts while an earlier spike is in flight";
    for n: neuron_t do
      assert old.pre[n] = old.expected[n] "the sweep reads a sum that misses an update";
    endfor;
    core.sweep := SWEEP_CYCLES;
  endif;

  -- crossbar grants from the two oldest entries of each lane
  for l: lane_t do
    for p: queue_index_t do
      granted[l][p] := false;
    endfor;
  endfor;
  for b: bank_t do
    clear_update(grant[b]);
    found := false;
    for offset: lane_t do
      lane := (old.pointer[b] + offset) % LANES;
      for p: queue_index_t do
        if !found & p <= 1 & p < old.queue[lane].count then
          if bank_of(old.queue[lane].entry[p]) = b then
            found := true;
            granted[lane][p] := true;
            grant[b].valid := true;
            grant[b].neuron := old.queue[lane].entry[p];
            core.pointer[b] := (lane + 1) % LANES;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  for l: lane_t do
    cover granted[l][1] & !granted[l][0] "the look-ahead passes the oldest entry";
    cover granted[l][1] & granted[l][0] "a lane sends two entries";
  endfor;

  -- bank pipelines
  for b: bank_t do
    if old.bank[b].stage[3].valid then
      core.pre[old.bank[b].stage[3].neuron] := old.bank[b].stage[3].sum;
    endif;
    core.bank[b].written[1] := old.bank[b].stage[3];
    core.bank[b].written[2] := old.bank[b].written[1];

    if old.bank[b].stage[2].valid then
      core.bank[b].stage[3].valid := true;
      core.bank[b].stage[3].neuron := old.bank[b].stage[2].neuron;
      core.bank[b].stage[3].sum := (operand(old, b) + 1) % SUM_RANGE;
    else
      clear_update(core.bank[b].stage[3]);
    endif;

    core.bank[b].stage[2] := old.bank[b].stage[1];

    if old.bank[b].stage[0].valid then
      core.bank[b].stage[1].valid := true;
      core.bank[b].stage[1].neuron := old.bank[b].stage[0].neuron;
      core.bank[b].stage[1].sum := old.pre[old.bank[b].stage[0].neuron];
    else
      clear_update(core.bank[b].stage[1]);
    endif;

    core.bank[b].stage[0] := grant[b];
  endfor;

  -- lane queues: granted entries leave, the word in MU1 enters
  advance := !old.stall;
  for l: lane_t do
    k := 0;
    for p: queue_index_t do
      undefine kept.entry[p];
    endfor;
    for p: queue_index_t do
      if p < old.queue[l].count & !granted[l][p] then
        kept.entry[k] := old.queue[l].entry[p];
        k := k + 1;
      endif;
    endfor;
    if advance & old.pipe[MU1].valid then
      t := synapse(old.pipe[MU1].axon, old.pipe[MU1].index, l);
      if t != NONE then
        assert k < QUEUE_SIZE "a lane queue overflows";
        kept.entry[k] := t;
        k := k + 1;
      endif;
    endif;
    kept.count := k;
    core.queue[l] := kept;
  endfor;

  -- fetch to multiply, stalled in place by the registered almost-full
  core.stall := exists l: lane_t do old.queue[l].count >= QUEUE_LIMIT endexists;
  take_row := false;
  if advance then
    for p: pipe_stage_t do
      if p > FD then
        core.pipe[p] := old.pipe[p - 1];
      endif;
    endfor;
    core.pipe[FD] := old.fa;
    if old.fa.valid & old.fa.index + 1 < row_words(old.fa.axon) then
      core.fa.index := old.fa.index + 1;
    elsif old.lk1.valid then
      take_row := true;
      if row_words(old.lk1.axon) > 0 then
        core.fa.valid := true;
        core.fa.axon := old.lk1.axon;
        core.fa.index := 0;
      else
        clear_word(core.fa);
      endif;
    else
      clear_word(core.fa);
    endif;
  endif;

  -- row lookup
  if !old.lk1.valid | take_row then
    core.lk1 := old.lk0;
    lk0_free := true;
  else
    lk0_free := !old.lk0.valid;
  endif;
  if lk0_free then
    if old.fifo.count > 0 & !old.fifo.entry[0].end_flit then
      core.lk0.valid := true;
      core.lk0.axon := old.fifo.entry[0].axon;
      pop := true;
      for i: index_t do
        if i < row_words(old.fifo.entry[0].axon) then
          for l: lane_t do
            t := synapse(old.fifo.entry[0].axon, i, l);
            if t != NONE then
              core.expected[t] := (core.expected[t] + 1) % SUM_RANGE;
            endif;
          endfor;
        endif;
      endfor;
    else
      clear_spike(core.lk0);
    endif;
  endif;

  -- event FIFO and input register
  fifo_count := old.fifo.count;
  if pop then
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < old.fifo.count then
        core.fifo.entry[i] := old.fifo.entry[i + 1];
      else
        undefine core.fifo.entry[i];
      endif;
    endfor;
    fifo_count := fifo_count - 1;
  endif;
  if old.input_reg.valid & old.fifo.count < FIFO_DEPTH then
    core.fifo.entry[fifo_count] := old.input_reg.flit;
    fifo_count := fifo_count + 1;
    core.input_reg.valid := false;
    undefine core.input_reg.flit;
  endif;
  core.fifo.count := fifo_count;

  if offer != 0 then
    assert ready(old) "a flit is offered while the core is not ready";
    core.input_reg.valid := true;
    if offer = AXONS + 1 then
      core.input_reg.flit.end_flit := true;
      undefine core.input_reg.flit.axon;
      spikes_sent := 0;
    else
      core.input_reg.flit.end_flit := false;
      core.input_reg.flit.axon := offer - 1;
      spikes_sent := spikes_sent + 1;
    endif;
  endif;
end;

startstate "reset"
begin
  undefine core;
  core.input_reg.valid := false;
  core.fifo.count := 0;
  clear_spike(core.lk0);
  clear_spike(core.lk1);
  clear_word(core.fa);
  for p: pipe_stage_t do
    clear_word(core.pipe[p]);
  endfor;
  core.stall := false;
  for l: lane_t do
    core.queue[l].count := 0;
  endfor;
  for b: bank_t do
    core.pointer[b] := 0;
    for s: bank_stage_t do
      clear_update(core.bank[b].stage[s]);
    endfor;
    for h: history_t do
      clear_update(core.bank[b].written[h]);
    endfor;
  endfor;
  for n: neuron_t do
    core.pre[n] := 0;
    core.expected[n] := 0;
  endfor;
  core.sweep := 0;
  spikes_sent := 0;
end;

-- Input choice: 0 idle, 1 to AXONS a spike on axon offer-1, AXONS+1 an end flit

ruleset offer: offer_t do
  rule "clock"
    offer = 0
    | (ready(core) & (offer = AXONS + 1 | spikes_sent < SPIKES_PER_STEP))
  ==>
  begin
    clock(offer);
  end;
end;

invariant "every update lands in its own bank"
  forall b: bank_t do
    forall s: bank_stage_t do
      core.bank[b].stage[s].valid -> bank_of(core.bank[b].stage[s].neuron) = b
    endforall
  endforall;

invariant "an idle datapath holds every update exactly once"
  updates_idle(core) -> forall n: neuron_t do core.pre[n] = core.expected[n] endforall;

invariant "the sweep runs alone"
  core.sweep > 0 -> updates_idle(core);

cover "a lane queue fills its spare entry"
  exists l: lane_t do core.queue[l].count = QUEUE_LIMIT + 1 endexists;

cover "the fetch stalls with a word in MU1"
  core.stall & core.pipe[MU1].valid;

cover "two neurons of one word share the bank pipeline"
  exists s1: bank_stage_t do
    exists s2: bank_stage_t do
      core.bank[0].stage[s1].valid & core.bank[0].stage[s2].valid
      & core.bank[0].stage[s1].neuron = 0 & core.bank[0].stage[s2].neuron = 2
    endexists
  endexists;

cover "spikes of the next timestep wait behind the end flit"
  head_is_end(core) & core.fifo.count = FIFO_DEPTH & core.input_reg.valid;

liveness "the core drains"
  !core.input_reg.valid & core.fifo.count = 0 & updates_idle(core) & core.sweep = 0;
