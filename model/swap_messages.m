-- Host accesses and swap-port commands on line i of a swapping pair

const
  PIPE_DEPTH: 4;
  PIPE_REQUESTS: 2;
  RECOPY_LIMIT: 1;

  -- Every ownership-stage slot carries a full-line write to A[i].
  HOST_STORM: false;

  -- 0 is the design. The others bring back one known fault each:
  -- 1 read command ignores writes past the ownership stage, 2 forced move
  -- on a partial write, 3 forced move with a dirty partner, 4 forced move
  -- forgets the outstanding read, 5 no forced move.
  FAULT: 0;

type
  side_t: enum { SIDE_A, SIDE_B };

  kind_t: enum { HOST_READ, HOST_PARTIAL, HOST_FULL, SWAP_WRITE };

  -- A copy is fresh while no later write to its line has been issued.
  data_t: record
    owner: side_t;
    fresh: boolean;
  end;

  -- side is the logical line of a host access, data the copy a swap
  -- write carries.
  message_t: record
    kind: kind_t;
    side: side_t;
    place: side_t;
    data: data_t;
  end;

  pipe_index_t: 0..PIPE_DEPTH-1;
  pipe_count_t: 0..PIPE_DEPTH;

  staging_state_t: enum { STAGING_EMPTY, STAGING_PENDING, STAGING_FULL };

  staging_t: record
    state: staging_state_t;
    data: data_t;
    dirty: boolean;
  end;

  response_t: record
    valid: boolean;
    data: data_t;
  end;

-- The schedulers keep same-line order, so a place holds exactly the
-- result of its accesses in issue order. Memory is updated at issue and a
-- read response carries the content seen at its read command.
var
  pipe: array [pipe_index_t] of message_t;
  pipe_count: pipe_count_t;

  memory: array [side_t] of data_t;

  response: array [side_t] of response_t;
  outstanding: array [side_t] of boolean;
  staging: array [side_t] of staging_t;
  recopies: 0..RECOPY_LIMIT;
  line_moved: boolean;
  done: boolean;
function partner(side: side_t): side_t;
begin
  if side = SIDE_A then
    return SIDE_B;
  else
    return SIDE_A;
  endif;
end;

function pipe_requests(): pipe_count_t;
var
  count: pipe_count_t;
begin
  count := 0;
  for index: pipe_index_t do
    if index < pipe_count & pipe[index].kind != SWAP_WRITE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function pipe_writes(side: side_t): boolean;
begin
  for index: pipe_index_t do
    if index < pipe_count & pipe[index].kind != SWAP_WRITE
       & pipe[index].kind != HOST_READ & pipe[index].side = side then
      return true;
    endif;
  endfor;
  return false;
end;

function swap_traffic(): boolean;
begin
  if pipe_count > 0 then
    return true;
  endif;
  for side: side_t do
    if response[side].valid | outstanding[side] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_pipe(message: message_t);
begin
  assert pipe_count < PIPE_DEPTH "pipe overflow";
  pipe[pipe_count] := message;
  pipe_count := pipe_count + 1;
end;

procedure swap_write(data: data_t; place: side_t);
var
  message: message_t;
begin
  undefine message;
  message.kind := SWAP_WRITE;
  message.place := place;
  message.data := data;
  push_pipe(message);
end;

procedure clear_staging(var entry: staging_t);
begin
  undefine entry;
  entry.state := STAGING_EMPTY;
end;

function move_ready(): boolean;
begin
  return !line_moved
         & staging[SIDE_A].state = STAGING_FULL & !staging[SIDE_A].dirty
         & staging[SIDE_B].state = STAGING_FULL & !staging[SIDE_B].dirty;
end;

procedure line_has_moved();
begin
  line_moved := true;
  recopies := 0;
  for side: side_t do
    clear_staging(staging[side]);
  endfor;
end;

-- A host write makes every other copy of its line stale
procedure host_write(side: side_t; place: side_t);
begin
  for other: side_t do
    if memory[other].owner = side then
      memory[other].fresh := false;
    endif;
    if staging[other].state = STAGING_FULL & staging[other].data.owner = side then
      staging[other].data.fresh := false;
    endif;
    if response[other].valid & response[other].data.owner = side then
      response[other].data.fresh := false;
    endif;
  endfor;
  for index: pipe_index_t do
    if index < pipe_count & pipe[index].kind = SWAP_WRITE & pipe[index].data.owner = side then
      pipe[index].data.fresh := false;
    endif;
  endfor;
  memory[place].owner := side;
  memory[place].fresh := true;
end;

startstate
begin
  for index: pipe_index_t do
    undefine pipe[index];
  endfor;
  pipe_count := 0;

  for side: side_t do
    memory[side].owner := side;
    memory[side].fresh := true;
    undefine response[side];
    response[side].valid := false;
    outstanding[side] := false;
    clear_staging(staging[side]);
  endfor;

  recopies := 0;
  line_moved := false;
  done := false;
end;

-- Host request at the ownership stage
ruleset side: side_t; kind: kind_t do
rule "host request passes the ownership stage"
  !done
  & kind != SWAP_WRITE
  & (!HOST_STORM | (side = SIDE_A & kind = HOST_FULL))
  & pipe_requests() < PIPE_REQUESTS
  & pipe_count + 2 <= PIPE_DEPTH
==>
var
  request: message_t;
  other: side_t;
  force: boolean;
begin
  other := partner(side);
  undefine request;
  request.kind := kind;
  request.side := side;
  if line_moved then
    request.place := other;
  else
    request.place := side;
  endif;

  force := FAULT != 5
           & !line_moved
           & (kind = HOST_FULL | (FAULT = 2 & kind = HOST_PARTIAL))
           & recopies = RECOPY_LIMIT
           & staging[other].state = STAGING_FULL
           & (!staging[other].dirty | FAULT = 3);

  if force then
    -- The partner copy goes to the vacated place in the same cycle, ahead
    -- of the host write that now lands at the partner place.
    swap_write(staging[other].data, side);
    request.place := other;
    if FAULT = 4 then
      outstanding[side] := false;
    endif;
    line_has_moved();
  elsif kind != HOST_READ & staging[side].state != STAGING_EMPTY then
    staging[side].dirty := true;
  endif;

  push_pipe(request);
end;
endruleset;

-- A cycle with no request to line i at the ownership stage
rule "move at the ownership stage"
  !done & !HOST_STORM & move_ready() & pipe_count + 2 <= PIPE_DEPTH
==>
begin
  swap_write(staging[SIDE_A].data, SIDE_B);
  swap_write(staging[SIDE_B].data, SIDE_A);
  line_has_moved();
end;

-- A read command enters the issue order ahead of the pipe
ruleset side: side_t do
rule "read command"
  !done & !line_moved & !outstanding[side]
  & (staging[side].state = STAGING_EMPTY
     | (staging[side].state = STAGING_FULL & staging[side].dirty))
==>
begin
  if staging[side].state = STAGING_FULL & recopies < RECOPY_LIMIT then
    recopies := recopies + 1;
  endif;

  outstanding[side] := true;
  staging[side].state := STAGING_PENDING;
  undefine staging[side].data;
  staging[side].dirty := FAULT != 1 & pipe_writes(side);

  if response[side].valid then
    error "two read responses in flight for one staging entry";
  endif;
  response[side].valid := true;
  response[side].data := memory[side];
end;
endruleset;

-- East port and swap port in one issue order
rule "pipe head is issued"
  pipe_count > 0
==>
var
  message: message_t;
  place: side_t;
  side: side_t;
begin
  message := pipe[0];
  for index: pipe_index_t do
    if index + 1 < pipe_count then
      pipe[index] := pipe[index + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  place := message.place;
  if message.kind = SWAP_WRITE then
    if !message.data.fresh then
      error "order: a move carries data older than a write issued before it";
    endif;
    memory[place] := message.data;
  else
    side := message.side;
    if message.kind != HOST_FULL then
      if memory[place].owner != side then
        error "ownership: access reaches a place that holds the other stripe";
      endif;
      if !memory[place].fresh then
        error "data: access sees stale data";
      endif;
    endif;
    if message.kind != HOST_READ then
      host_write(side, place);
    endif;
  endif;
end;

-- Responses come back in any order
ruleset side: side_t do
rule "engine takes a read response"
  response[side].valid
==>
begin
  if !outstanding[side] then
    error "unexpected read response";
  endif;
  outstanding[side] := false;

  if !line_moved then
    if staging[side].state != STAGING_PENDING then
      error "read response for a staging entry that is not waiting";
    endif;
    staging[side].state := STAGING_FULL;
    staging[side].data := response[side].data;
  endif;

  undefine response[side].data;
  response[side].valid := false;
end;
endruleset;

-- The table writes and the release belong to the pipeline model. Here
-- the swap ends once the line has moved and the swap traffic is gone.
rule "swap ends"
  !done & line_moved & !swap_traffic()
==>
begin
  for side: side_t do
    if memory[partner(side)].owner != side | !memory[partner(side)].fresh then
      error "data: stripe not at its partner place after the swap";
    endif;
  endfor;
  done := true;
end;

rule "finished"
  done
==>
begin
end;

liveness "the swap completes"
  done;
