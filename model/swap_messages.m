-- Host accesses and swap-port commands on line i of a swapping pair

const
  PIPE_DEPTH: 4;
  PIPE_REQUESTS: 2;
  RECOPY_LIMIT: 1;
  INBOUND_CREDITS: 2;
  HELD_RESPONSES: 3;

  -- Every ownership-stage slot carries a full-line write to A[i].
  HOST_STORM: false;

  -- A duplicate response may arrive after the next read with its id has
  -- been sent. The check cannot tell such a duplicate from the response.
  LATE_DUPLICATE: false;

  -- 0 is the design. The others bring back one known fault each:
  -- 1 read command ignores writes past the ownership stage, 2 forced move
  -- on a partial write, 3 forced move with a dirty partner, 4 forced move
  -- forgets the outstanding read, 5 no forced move, 6 line address not
  -- checked, 7 clear without the drain, 8 dropped response keeps its
  -- credit, 9 reads go on while the echo error is set, 10 response with no
  -- outstanding read is written into the row of its id.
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

  -- REREAD is an entry whose read the echo clear has marked to be sent
  -- again.
  staging_state_t: enum { STAGING_EMPTY, STAGING_PENDING, STAGING_FULL, STAGING_REREAD };

  staging_t: record
    state: staging_state_t;
    data: data_t;
    dirty: boolean;
  end;

  -- A wrong op or line address carries the content of the partner place,
  -- which stands for any line but the one read. Both copies of a repeated
  -- response are marked DUPLICATE, since either may arrive first.
  echo_t: enum { ECHO_CORRECT, ECHO_DUPLICATE, ECHO_OP, ECHO_ADDRESS };

  response_t: record
    valid: boolean;
    id: side_t;
    echo: echo_t;
    data: data_t;
  end;

  held_index_t: 0..HELD_RESPONSES-1;
  held_count_t: 0..HELD_RESPONSES;
  response_key_t: 0..16;

-- The schedulers keep same-line order, so a place holds exactly the
-- result of its accesses in issue order. Memory is updated at issue and a
-- read response carries the content seen at its read command.
var
  pipe: array [pipe_index_t] of message_t;
  pipe_count: pipe_count_t;

  memory: array [side_t] of data_t;

  -- Responses that the channel controller holds, in no order. The engine
  -- may take any of them while the controller has an inbound credit.
  held: array [held_index_t] of response_t;
  inbound_credits: 0..INBOUND_CREDITS;
  credits_due: 0..INBOUND_CREDITS;

  -- outstanding is per id, and the id of a read is its side
  outstanding: array [side_t] of boolean;
  staging: array [side_t] of staging_t;
  recopies: 0..RECOPY_LIMIT;
  line_moved: boolean;
  done: boolean;

  -- Echo error flag, the software drain and one wrong echo per clear
  echo_error: boolean;
  drained: boolean;
  wrong_echo: boolean;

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

function held_count(): held_count_t;
var
  count: held_count_t;
begin
  count := 0;
  for index: held_index_t do
    if held[index].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function duplicate_held(side: side_t): boolean;
begin
  for index: held_index_t do
    if held[index].valid & held[index].id = side & held[index].echo = ECHO_DUPLICATE then
      return true;
    endif;
  endfor;
  return false;
end;

function swap_traffic(): boolean;
begin
  if pipe_count > 0 | held_count() > 0 | credits_due > 0 then
    return true;
  endif;
  for side: side_t do
    if outstanding[side] then
      return true;
    endif;
  endfor;
  return false;
end;

-- Held responses are kept sorted so that one set of responses is one state
function response_key(response: response_t): response_key_t;
var
  key: response_key_t;
begin
  if !response.valid then
    return 16;
  endif;
  key := 0;
  if response.id = SIDE_B then
    key := key + 8;
  endif;
  if response.echo = ECHO_DUPLICATE then
    key := key + 2;
  elsif response.echo = ECHO_OP then
    key := key + 4;
  elsif response.echo = ECHO_ADDRESS then
    key := key + 6;
  endif;
  if response.data.owner = SIDE_B then
    key := key + 1;
  endif;
  return key;
end;

procedure order_pair(low: held_index_t; high: held_index_t);
var
  swap_entry: response_t;
begin
  if response_key(held[high]) < response_key(held[low])
     | (response_key(held[high]) = response_key(held[low])
        & held[high].valid & held[high].data.fresh & !held[low].data.fresh) then
    swap_entry := held[low];
    held[low] := held[high];
    held[high] := swap_entry;
  endif;
end;

procedure sort_held();
begin
  order_pair(0, 1);
  order_pair(1, 2);
  order_pair(0, 1);
end;

procedure hold_response(response: response_t);
var
  placed: boolean;
begin
  placed := false;
  for index: held_index_t do
    if !placed & !held[index].valid then
      held[index] := response;
      placed := true;
    endif;
  endfor;
  assert placed "controller holds more responses than the model has room for";
  sort_held();
end;

procedure drop_held(index: held_index_t);
begin
  undefine held[index];
  held[index].valid := false;
  sort_held();
end;

procedure return_credit();
begin
  if FAULT != 8 then
    credits_due := credits_due + 1;
  endif;
end;

procedure record_echo_error(response: response_t);
begin
  if response.echo = ECHO_CORRECT then
    error "the check drops a correct response";
  endif;
  echo_error := true;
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
  endfor;
  for index: held_index_t do
    if held[index].valid & held[index].data.owner = side then
      held[index].data.fresh := false;
    endif;
  endfor;
  for index: pipe_index_t do
    if index < pipe_count & pipe[index].kind = SWAP_WRITE & pipe[index].data.owner = side then
      pipe[index].data.fresh := false;
    endif;
  endfor;
  memory[place].owner := side;
  memory[place].fresh := true;
  sort_held();
end;

procedure check_staged(side: side_t);
begin
  if staging[side].data.owner != side then
    error "a line moves on data of a wrong address";
  endif;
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
    outstanding[side] := false;
    clear_staging(staging[side]);
  endfor;

  for index: held_index_t do
    undefine held[index];
    held[index].valid := false;
  endfor;
  inbound_credits := INBOUND_CREDITS;
  credits_due := 0;

  recopies := 0;
  line_moved := false;
  done := false;

  echo_error := false;
  drained := false;
  wrong_echo := false;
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
    check_staged(other);
    swap_write(staging[other].data, side);
    request.place := other;
    if FAULT = 4 then
      outstanding[side] := false;
    endif;
    line_has_moved();
  elsif kind != HOST_READ
        & (staging[side].state = STAGING_PENDING | staging[side].state = STAGING_FULL) then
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
  check_staged(SIDE_A);
  check_staged(SIDE_B);
  swap_write(staging[SIDE_A].data, SIDE_B);
  swap_write(staging[SIDE_B].data, SIDE_A);
  line_has_moved();
end;

-- A read command enters the issue order ahead of the pipe
ruleset side: side_t do
rule "read command"
  !done & !line_moved & !outstanding[side]
  & (!echo_error | FAULT = 9)
  & (LATE_DUPLICATE | !duplicate_held(side))
  & (staging[side].state = STAGING_EMPTY
     | staging[side].state = STAGING_REREAD
     | (staging[side].state = STAGING_FULL & staging[side].dirty))
==>
var
  response: response_t;
begin
  if staging[side].state != STAGING_EMPTY & recopies < RECOPY_LIMIT then
    recopies := recopies + 1;
  endif;

  outstanding[side] := true;
  staging[side].state := STAGING_PENDING;
  undefine staging[side].data;
  staging[side].dirty := FAULT != 1 & pipe_writes(side);

  response.valid := true;
  response.id := side;
  response.echo := ECHO_CORRECT;
  response.data := memory[side];
  hold_response(response);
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

-- Wrong echoes, at most one between two clears. The content of a wrong
-- place is taken when the echo is made.
ruleset index: held_index_t; echo: echo_t do
rule "controller answers a read with a wrong echo"
  !wrong_echo & held[index].valid & held[index].echo = ECHO_CORRECT
  & (echo = ECHO_OP | echo = ECHO_ADDRESS)
==>
begin
  wrong_echo := true;
  held[index].echo := echo;
  held[index].data := memory[partner(held[index].id)];
  sort_held();
end;
endruleset;

ruleset side: side_t; echo: echo_t do
rule "controller sends a stray response"
  !wrong_echo & held_count() < HELD_RESPONSES
  & (echo = ECHO_OP | echo = ECHO_ADDRESS)
==>
var
  response: response_t;
begin
  wrong_echo := true;
  response.valid := true;
  response.id := side;
  response.echo := echo;
  response.data := memory[partner(side)];
  hold_response(response);
end;
endruleset;

ruleset index: held_index_t do
rule "controller repeats a response"
  !wrong_echo & held[index].valid & held[index].echo = ECHO_CORRECT
  & held_count() < HELD_RESPONSES
==>
begin
  wrong_echo := true;
  held[index].echo := ECHO_DUPLICATE;
  hold_response(held[index]);
end;
endruleset;

-- Responses come back in any order, each on an inbound credit
ruleset index: held_index_t do
rule "engine takes a read response"
  held[index].valid & inbound_credits > 0
==>
var
  response: response_t;
  side: side_t;
begin
  response := held[index];
  drop_held(index);
  inbound_credits := inbound_credits - 1;
  return_credit();
  side := response.id;

  if !outstanding[side] then
    record_echo_error(response);
    if FAULT = 10 & staging[side].state = STAGING_FULL then
      staging[side].data := response.data;
    endif;
  elsif response.echo = ECHO_OP | (response.echo = ECHO_ADDRESS & FAULT != 6) then
    record_echo_error(response);
  else
    outstanding[side] := false;
    if !line_moved then
      if staging[side].state != STAGING_PENDING then
        error "read response for a staging entry that is not waiting";
      endif;
      staging[side].state := STAGING_FULL;
      staging[side].data := response.data;
    endif;
  endif;
end;
endruleset;

rule "inbound credit returns"
  credits_due > 0
==>
begin
  credits_due := credits_due - 1;
  inbound_credits := inbound_credits + 1;
end;

-- Software waits until the controllers hold no response to an earlier read
rule "software drains the channel controllers"
  echo_error & !drained & held_count() = 0
==>
begin
  drained := true;
end;

-- The read of the host-written side of a forced move is given up, every
-- other outstanding read is sent again.
rule "software clears the echo error"
  echo_error & (drained | FAULT = 7)
==>
begin
  echo_error := false;
  drained := false;
  wrong_echo := false;
  for side: side_t do
    if outstanding[side] then
      outstanding[side] := false;
      if !line_moved then
        undefine staging[side];
        staging[side].state := STAGING_REREAD;
      endif;
    endif;
  endfor;
end;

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
