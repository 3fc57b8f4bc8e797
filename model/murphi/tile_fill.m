const
  WAYS: 2;
  TILES: 2;
  BEATS: 4;
  MISS_DEPTH: 2;
  L1_DEPTH: 2;
  RESETS: 2;

  -- false gives the integration without the L1 reset rule, which must fail
  L1_RESET_WITH_CORE: true;

type
  way_t: 0..WAYS-1;
  tile_t: 0..TILES-1;
  beat_t: 0..BEATS-1;
  generation_t: 0..1;

  -- way and generation are not on the wire and only name the owner for the checks
  request_t: record
    tile: tile_t;
    way: way_t;
    generation: generation_t;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    tile: tile_t;
    generation: generation_t;
    word: array [beat_t] of tile_t;
  end;

var
  tags: array [way_t] of way_state_t;
  miss_queue: array [0..MISS_DEPTH-1] of way_t;
  miss_count: 0..MISS_DEPTH;
  outstanding: array [0..WAYS-1] of way_t;
  outstanding_count: 0..WAYS;
  fill_beat: beat_t;
  stray_count: 0..3;
  in_reset: boolean;
  resets_left: 0..RESETS;

  l1_queue: array [0..L1_DEPTH-1] of request_t;
  l1_count: 0..L1_DEPTH;
  l1_beat: beat_t;

procedure clear_unit();
begin
  for w: way_t do
    tags[w].valid := false;
    tags[w].pending := false;
    undefine tags[w].tile;
    undefine tags[w].word;
  end;
  undefine miss_queue;
  miss_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  fill_beat := 0;
end;

procedure clear_l1();
begin
  undefine l1_queue;
  l1_count := 0;
  l1_beat := 0;
end;

procedure pop_outstanding();
begin
  for i: 0..WAYS-2 do
    if i+1 < outstanding_count then
      outstanding[i] := outstanding[i+1];
    else
      undefine outstanding[i];
    endif;
  end;
  undefine outstanding[WAYS-1];
  outstanding_count := outstanding_count - 1;
end;

function owns_outstanding(index: 0..WAYS-1; beat: request_t): boolean;
begin
  return beat.way = outstanding[index]
       & beat.generation = tags[outstanding[index]].generation;
end;

-- fill beat at the unit
procedure take_beat(beat: request_t; index: beat_t);
var
  way: way_t;
begin
  if outstanding_count = 0 then
    if stray_count < 3 then
      stray_count := stray_count + 1;
    endif;
    return;
  endif;

  way := outstanding[0];
  if !owns_outstanding(0, beat) then
    for i: 1..WAYS-1 do
      if i < outstanding_count & owns_outstanding(i, beat) then
        error "fill beat of a later request arrived ahead of the oldest";
      endif;
    end;
    error "way written by a fill of a request that did not allocate it";
  endif;
  if !tags[way].pending then
    error "fill beat for a way that is not pending";
  endif;

  -- the unit counts beats itself, so a beat index off by one lands in the wrong word
  if index = fill_beat then
    tags[way].word[fill_beat] := beat.tile;
  else
    error "fill beat written to the wrong word";
  endif;

  if fill_beat = BEATS-1 then
    tags[way].pending := false;
    fill_beat := 0;
    pop_outstanding();
  else
    fill_beat := fill_beat + 1;
  endif;
end;

startstate "reset"
begin
  clear_unit();
  clear_l1();
  for w: way_t do
    tags[w].generation := 0;
  end;
  stray_count := 0;
  in_reset := false;
  resets_left := RESETS;
end;

-- miss and allocation
ruleset tile: tile_t; way: way_t do
  rule "cluster misses and allocates"
    !in_reset
    & !(exists w: way_t do tags[w].valid & tags[w].tile = tile end)
    & !tags[way].pending
    & miss_count < MISS_DEPTH
  ==>
  begin
    tags[way].valid := true;
    tags[way].pending := true;
    tags[way].tile := tile;
    tags[way].generation := 1 - tags[way].generation;
    undefine tags[way].word;
    miss_queue[miss_count] := way;
    miss_count := miss_count + 1;
  end;
end;

-- request handshake
rule "request accepted by the L1"
  !in_reset & miss_count > 0 & l1_count < L1_DEPTH
==>
var
  way: way_t;
begin
  way := miss_queue[0];
  if outstanding_count = WAYS then
    error "request sent with every way outstanding";
  endif;

  l1_queue[l1_count].tile := tags[way].tile;
  l1_queue[l1_count].way := way;
  l1_queue[l1_count].generation := tags[way].generation;
  l1_count := l1_count + 1;
  outstanding[outstanding_count] := way;
  outstanding_count := outstanding_count + 1;

  for i: 0..MISS_DEPTH-2 do
    if i+1 < miss_count then
      miss_queue[i] := miss_queue[i+1];
    else
      undefine miss_queue[i];
    endif;
  end;
  undefine miss_queue[MISS_DEPTH-1];
  miss_count := miss_count - 1;
end;

-- fill handshake, tile_fill_ready is low in reset
rule "fill beat accepted by the unit"
  !in_reset & l1_count > 0
==>
var
  beat: request_t;
  index: beat_t;
begin
  beat := l1_queue[0];
  index := l1_beat;
  if l1_beat = BEATS-1 then
    for i: 0..L1_DEPTH-2 do
      if i+1 < l1_count then
        l1_queue[i] := l1_queue[i+1];
      else
        undefine l1_queue[i];
      endif;
    end;
    undefine l1_queue[L1_DEPTH-1];
    l1_count := l1_count - 1;
    l1_beat := 0;
  else
    l1_beat := l1_beat + 1;
  endif;
  take_beat(beat, index);
end;

-- core reset alone
rule "rst_n asserted"
  !in_reset & resets_left > 0
==>
begin
  in_reset := true;
  resets_left := resets_left - 1;
  clear_unit();
  if L1_RESET_WITH_CORE then
    clear_l1();
  endif;
end;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
end;

invariant "ownership: a pending way has its request queued or outstanding"
  forall w: way_t do
    tags[w].pending ->
      (exists i: 0..WAYS-1 do
         i < outstanding_count & outstanding[i] = w
       end
       | exists i: 0..MISS_DEPTH-1 do
           i < miss_count & miss_queue[i] = w
         end)
  end;

invariant "data: a filled way holds its own tile in every word"
  forall w: way_t do
    (tags[w].valid & !tags[w].pending) ->
      forall b: beat_t do
        !isundefined(tags[w].word[b]) & tags[w].word[b] = tags[w].tile
      end
  end;

-- without the L1 reset rule a stray beat is dropped and counted, which is allowed
invariant "no fill beat arrives with no request outstanding"
  L1_RESET_WITH_CORE -> stray_count = 0;

invariant "a lookup never meets two ways holding one tile"
  forall v: way_t do
    forall w: way_t do
      (v != w & tags[v].valid & tags[w].valid) -> tags[v].tile != tags[w].tile
    end
  end;

-- the reset budget stops a reset from standing in for a fill that never comes
liveness "every request is answered while the core is out of reset"
  resets_left > 0
  | (!in_reset & miss_count = 0 & outstanding_count = 0 & l1_count = 0);
