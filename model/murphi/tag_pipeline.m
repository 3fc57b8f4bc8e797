const
  SETS: 2;
  SET_WAYS: 2;
  TILES: 3;
  BEATS: 2;
  DEPTH: 2;
  PREFETCH_DEPTH: 1;
  IN_FLIGHT: 8;
  MAX_REFS: 6;
  OFFERS: 6;
  DROPPED_FRAME_START: 5;

  -- each false removes one fix and must fail
  FRAME_START_CLEARS_LOOKUP: true;
  FRAME_START_NEVER_DROPPED: true;
  GATHER_WRITES_LONE_ENTRY: true;

type
  set_t: 0..SETS-1;
  slot_t: 0..SET_WAYS-1;
  tile_t: 0..TILES-1;
  frame_t: 0..1;
  sequence_t: 0..IN_FLIGHT-1;
  refs_t: 0..MAX_REFS;
  beat_t: 0..BEATS-1;
  offer_t: 0..OFFERS-1;
  count_t: 0..DEPTH;

  -- frame and sequence are ghost fields for the checks
  entry_t: record
    tile: array [set_t] of tile_t;
    way: array [set_t] of slot_t;
    frame_start: boolean;
    frame: frame_t;
    sequence: sequence_t;
  end;

  queue_t: record
    entry: array [0..DEPTH-1] of entry_t;
    count: count_t;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    tile: tile_t;
    frame: frame_t;
    refs: refs_t;
    data_tile: tile_t;
    data_frame: frame_t;
  end;

  request_t: record
    set: set_t;
    slot: slot_t;
    tile: tile_t;
    frame: frame_t;
  end;

var
  tags: array [set_t] of array [slot_t] of way_state_t;
  requests: array [0..SETS*SET_WAYS-1] of request_t;
  request_count: 0..SETS*SET_WAYS;
  request_sent: 0..SETS*SET_WAYS;
  fill_beat: beat_t;

  skid: queue_t;
  stage: entry_t;
  stage_valid: boolean;
  stage_cleared: boolean;
  stall_q: boolean;

  gather: queue_t;
  ram: queue_t;
  prefetch: queue_t;
  write_phase: boolean;

  source_frame: frame_t;
  next_sequence: 0..IN_FLIGHT;
  closed: boolean;

-- queues
procedure push(var queue: queue_t; entry: entry_t);
begin
  if queue.count = DEPTH then
    error "entry pushed into a full queue";
  endif;
  queue.entry[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..DEPTH-2 do
    if i+1 < queue.count then
      queue.entry[i] := queue.entry[i+1];
    else
      undefine queue.entry[i];
    endif;
  end;
  undefine queue.entry[DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure empty(var queue: queue_t);
begin
  undefine queue.entry;
  queue.count := 0;
end;

-- sequence numbers count from the oldest cluster in flight
procedure renumber_queue(var queue: queue_t);
begin
  for i: 0..DEPTH-1 do
    if i < queue.count then
      queue.entry[i].sequence := queue.entry[i].sequence - 1;
    endif;
  end;
end;

procedure renumber();
begin
  renumber_queue(skid);
  renumber_queue(gather);
  renumber_queue(ram);
  renumber_queue(prefetch);
  if stage_valid then
    stage.sequence := stage.sequence - 1;
  endif;
  next_sequence := next_sequence - 1;
end;

function needs(entry: entry_t; s: set_t): boolean;
begin
  return !isundefined(entry.tile[s]);
end;

function resolved(entry: entry_t; s: set_t): boolean;
begin
  return !needs(entry, s) | !isundefined(entry.way[s]);
end;

function set_of(tile: tile_t): set_t;
begin
  return tile % SETS;
end;

-- source offers
function offer_entry(offer: offer_t): entry_t;
var
  entry: entry_t;
begin
  undefine entry;
  entry.frame_start := offer >= 3;
  if offer = 2 | offer = 4 then
    entry.tile[0] := 0;
  elsif offer = 1 then
    entry.tile[0] := 2;
  endif;
  if offer = 2 then
    entry.tile[1] := 1;
  endif;
  return entry;
end;

-- lookup valid as the tag stage sees it this cycle
function lookup_valid(s: set_t; w: slot_t): boolean;
begin
  if stage_valid & stage.frame_start & !stage_cleared & FRAME_START_CLEARS_LOOKUP then
    return false;
  endif;
  return tags[s][w].valid;
end;

function hit_way(s: set_t; tile: tile_t): boolean;
begin
  return exists w: slot_t do lookup_valid(s, w) & tags[s][w].tile = tile end;
end;

-- set that allocates this cycle, or SETS for none
function miss_set(): 0..SETS;
begin
  if !stage_valid then
    return SETS;
  endif;
  for s: set_t do
    if !resolved(stage, s) & !hit_way(s, stage.tile[s]) then
      return s;
    endif;
  end;
  return SETS;
end;

function free_way(s: set_t; w: slot_t): boolean;
begin
  return tags[s][w].refs = 0 & !tags[s][w].pending;
end;

-- lowest free way, or SET_WAYS when the set has none and the tag stage holds
function first_free_way(s: 0..SETS): 0..SET_WAYS;
begin
  if s = SETS then
    return SET_WAYS;
  endif;
  for w: slot_t do
    if free_way(s, w) then
      return w;
    endif;
  end;
  return SET_WAYS;
end;

function head_ready(fill_now: boolean): boolean;
var
  head: entry_t;
begin
  if prefetch.count = 0 then
    return false;
  endif;
  head := prefetch.entry[0];
  if forall s: set_t do !needs(head, s) end then
    return true;
  endif;

  -- the fill beat writes all four banks, so a read waits a cycle
  if fill_now then
    return false;
  endif;
  return forall s: set_t do
    !needs(head, s) | !tags[s][head.way[s]].pending
  end;
end;

function refs_held(s: set_t; w: slot_t): 0..MAX_REFS+1;
var
  total: 0..MAX_REFS+1;
begin
  total := 0;
  if stage_valid & needs(stage, s) & !isundefined(stage.way[s]) then
    if stage.way[s] = w then
      total := total + 1;
    endif;
  endif;
  for i: 0..DEPTH-1 do
    if i < gather.count & needs(gather.entry[i], s) then
      if gather.entry[i].way[s] = w then total := total + 1; endif;
    endif;
    if i < ram.count & needs(ram.entry[i], s) then
      if ram.entry[i].way[s] = w then total := total + 1; endif;
    endif;
    if i < prefetch.count & needs(prefetch.entry[i], s) then
      if prefetch.entry[i].way[s] = w then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function holds_own_tile(entry: entry_t): boolean;
begin
  return forall s: set_t do
    !needs(entry, s) | isundefined(entry.way[s])
    | tags[s][entry.way[s]].tile = entry.tile[s]
  end;
end;

startstate "reset"
begin
  for s: set_t do
    for w: slot_t do
      tags[s][w].valid := false;
      tags[s][w].pending := false;
      tags[s][w].refs := 0;
      undefine tags[s][w].tile;
      undefine tags[s][w].frame;
      undefine tags[s][w].data_tile;
      undefine tags[s][w].data_frame;
    end;
  end;
  undefine requests;
  request_count := 0;
  request_sent := 0;
  fill_beat := 0;

  empty(skid);
  undefine stage;
  stage_valid := false;
  stage_cleared := false;
  stall_q := false;

  empty(gather);
  empty(ram);
  empty(prefetch);
  write_phase := true;

  source_frame := 0;
  next_sequence := 0;
  closed := false;
end;

-- the L1 answers at once after this, which leaves fewer states to prove live
rule "descriptors stop"
  !closed
==>
begin
  closed := true;
end;

ruleset offer: offer_t; beat: boolean; accept: boolean do
  rule "clock"
    (offer = 0 | (!closed & !stall_q))
    & (offer < 3 | source_frame = 0)
    & (!beat | request_sent > 0)
    & (!accept | request_sent < request_count)
    & (!closed | (beat = (request_sent > 0) & accept = (request_sent < request_count)))
  ==>
  var
    fill_now: boolean;
    popping: boolean;
    leaving: boolean;
    allocate_set: 0..SETS;
    written: 0..DEPTH;
    moved: 0..DEPTH;
    incoming: entry_t;
    incoming_valid: boolean;
    holding: boolean;
    head: entry_t;
    request: request_t;
    victim: 0..SET_WAYS;
  begin
    fill_now := beat & request_sent > 0;
    popping := head_ready(fill_now);
    allocate_set := miss_set();
    victim := first_free_way(allocate_set);

    -- depth test head
    if popping then
      head := prefetch.entry[0];
      if head.sequence != 0 then
        error "order: result left ahead of an older cluster";
      endif;
      for s: set_t do
        if needs(head, s) then
          if tags[s][head.way[s]].pending then
            error "depth test read a way that is still pending";
          endif;
          if tags[s][head.way[s]].data_tile != head.tile[s]
             | tags[s][head.way[s]].data_frame != head.frame then
            error "data: depth test read another tile or another frame's texels";
          endif;
          tags[s][head.way[s]].refs := tags[s][head.way[s]].refs - 1;
        endif;
      end;
      pop(prefetch);
      renumber();
    endif;

    -- fill beat, in request order
    if fill_now then
      request := requests[0];
      if !tags[request.set][request.slot].pending
         | tags[request.set][request.slot].tile != request.tile then
        error "fill beat for a way that its request no longer owns";
      endif;
      if fill_beat = BEATS-1 then
        tags[request.set][request.slot].pending := false;
        tags[request.set][request.slot].data_tile := request.tile;
        tags[request.set][request.slot].data_frame := request.frame;
        for i: 0..SETS*SET_WAYS-2 do
          if i+1 < request_count then
            requests[i] := requests[i+1];
          else
            undefine requests[i];
          endif;
        end;
        undefine requests[SETS*SET_WAYS-1];
        request_count := request_count - 1;
        request_sent := request_sent - 1;
        fill_beat := 0;
      else
        fill_beat := fill_beat + 1;
      endif;
    endif;

    if accept then
      request_sent := request_sent + 1;
    endif;

    -- tag stage
    leaving := false;
    if stage_valid then
      if stage.frame_start & !stage_cleared then
        if FRAME_START_CLEARS_LOOKUP then
          for s: set_t do
            for w: slot_t do
              tags[s][w].valid := false;
            end;
          end;
        endif;
        stage_cleared := true;
      endif;

      for s: set_t do
        if !resolved(stage, s) then
          for w: slot_t do
            if isundefined(stage.way[s]) & tags[s][w].valid & tags[s][w].tile = stage.tile[s] then
              stage.way[s] := w;
              tags[s][w].refs := tags[s][w].refs + 1;
            endif;
          end;
        endif;
      end;

      if allocate_set != SETS & victim != SET_WAYS then
        tags[allocate_set][victim].valid := true;
        tags[allocate_set][victim].pending := true;
        tags[allocate_set][victim].tile := stage.tile[allocate_set];
        tags[allocate_set][victim].frame := stage.frame;
        tags[allocate_set][victim].refs := 1;
        undefine tags[allocate_set][victim].data_tile;
        undefine tags[allocate_set][victim].data_frame;
        requests[request_count].set := allocate_set;
        requests[request_count].slot := victim;
        requests[request_count].tile := stage.tile[allocate_set];
        requests[request_count].frame := stage.frame;
        request_count := request_count + 1;
        stage.way[allocate_set] := victim;
      endif;

      leaving := (forall s: set_t do resolved(stage, s) end) & gather.count < DEPTH;
    endif;

    holding := stage_valid & !leaving;

    -- in-flight buffer, write and read cycles alternate
    if write_phase then
      written := 0;
      if gather.count = DEPTH then
        written := DEPTH - ram.count;
      elsif gather.count = 1 & !leaving & GATHER_WRITES_LONE_ENTRY then
        written := (ram.count < DEPTH) ? 1 : 0;
      endif;
      for i: 1..DEPTH do
        if i <= written then
          push(ram, gather.entry[0]);
          pop(gather);
        endif;
      end;
    else
      moved := PREFETCH_DEPTH - prefetch.count;
      if ram.count < moved then
        moved := ram.count;
      endif;
      for i: 1..DEPTH do
        if i <= moved then
          push(prefetch, ram.entry[0]);
          pop(ram);
        endif;
      end;
    endif;
    write_phase := !write_phase;

    if leaving then
      push(gather, stage);
      undefine stage;
      stage_valid := false;
      stage_cleared := false;
    endif;

    -- arrival from the cull datapath
    incoming_valid := false;
    if offer != 0 then
      incoming := offer_entry(offer);
      if incoming.frame_start then
        source_frame := 1 - source_frame;
      endif;
      incoming.frame := source_frame;
      if offer != DROPPED_FRAME_START | FRAME_START_NEVER_DROPPED then
        incoming.sequence := next_sequence;
        next_sequence := next_sequence + 1;
        incoming_valid := true;
      endif;
    endif;

    if !stage_valid & skid.count > 0 then
      stage := skid.entry[0];
      stage_valid := true;
      pop(skid);
    elsif !stage_valid & incoming_valid then
      stage := incoming;
      stage_valid := true;
      incoming_valid := false;
    endif;
    if incoming_valid then
      if skid.count = DEPTH then
        error "entry arrived at a full skid buffer";
      endif;
      push(skid, incoming);
    endif;

    stall_q := holding | skid.count > 0;
  end;
end;

invariant "ownership: a referenced way keeps the tile of every cluster that refers to it"
  (!stage_valid | holds_own_tile(stage))
  & (forall i: 0..DEPTH-1 do
       (i >= gather.count | holds_own_tile(gather.entry[i]))
       & (i >= ram.count | holds_own_tile(ram.entry[i]))
       & (i >= prefetch.count | holds_own_tile(prefetch.entry[i]))
     end);

invariant "ownership: reference counts match the clusters in flight"
  forall s: set_t do
    forall w: slot_t do
      tags[s][w].refs = refs_held(s, w)
    end
  end;

invariant "a pending way is referenced"
  forall s: set_t do
    forall w: slot_t do
      tags[s][w].pending -> tags[s][w].refs > 0
    end
  end;

invariant "a lookup never meets two valid ways holding one tile"
  forall s: set_t do
    forall v: slot_t do
      forall w: slot_t do
        (v != w & tags[s][v].valid & tags[s][w].valid) -> tags[s][v].tile != tags[s][w].tile
      end
    end
  end;

liveness "no deadlock: once descriptors stop, every cluster leaves and every fill arrives"
  !closed
  | (skid.count = 0 & !stage_valid & gather.count = 0 & ram.count = 0
     & prefetch.count = 0 & request_count = 0);
