-- Remap pipeline S1 to E4 against one line bit of one swap slot, cycle by cycle

const
  READ_LATENCY_MIN: 2;
  READ_LATENCY_MAX: 3;
  RECOPY_LIMIT: 1;
  RELEASE_DELAY: 2;

  -- 0 is the design. The others bring back one known fault each:
  -- 1 read command ignores writes in S3 and E4, 2 move does not wait for
  -- a request to line i, 3 slot released with the last table write,
  -- 4 line bit flips one edge late, 5 forced move on a partial write.
  FAULT: 0;

type
  side_t: enum { SIDE_A, SIDE_B };
  kind_t: enum { KIND_READ, KIND_PARTIAL, KIND_FULL };
  input_t: 0..7;

  -- A copy is fresh while no later write to its line has been issued.
  data_t: record
    owner: side_t;
    fresh: boolean;
  end;

  -- on_line means line i of stripe A or B. A valid request with on_line
  -- false stands for all other traffic.
  request_t: record
    valid: boolean;
    on_line: boolean;
    side: side_t;
    kind: kind_t;
    hit: boolean;
    place: side_t;
  end;

  staging_state_t: enum { STAGING_EMPTY, STAGING_PENDING, STAGING_FULL };

  staging_t: record
    state: staging_state_t;
    age: 0..READ_LATENCY_MAX;
    data: data_t;
    dirty: boolean;
  end;

  command_t: record
    valid: boolean;
    place: side_t;
    data: data_t;
  end;

  phase_t: enum { PHASE_COPY, PHASE_TABLE, PHASE_RELEASE, PHASE_DRAIN, PHASE_DONE };

var
  s1: request_t;
  s2: request_t;
  s3: request_t;
  e4: request_t;

  table_entry: array [side_t] of boolean;
  slot_active: boolean;
  line_moved: boolean;
  flip_pending: boolean;

  memory: array [side_t] of data_t;

  staging: array [side_t] of staging_t;
  recopies: 0..RECOPY_LIMIT;
  command: array [0..2] of command_t;
  transit: 0..3;

  phase: phase_t;
  release_wait: 0..RELEASE_DELAY;
  drain_wait: 0..3;

function partner(side: side_t): side_t;
begin
  if side = SIDE_A then
    return SIDE_B;
  else
    return SIDE_A;
  endif;
end;

function is_write(request: request_t): boolean;
begin
  return request.valid & request.on_line & request.kind != KIND_READ;
end;

function route(side: side_t): side_t;
begin
  if slot_active then
    if line_moved then
      return partner(side);
    else
      return side;
    endif;
  elsif table_entry[side] then
    return partner(side);
  else
    return side;
  endif;
end;

function writes_line(request: request_t; side: side_t): boolean;
begin
  return is_write(request) & request.side = side;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_command(var slot: command_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_staging(var entry: staging_t);
begin
  undefine entry;
  entry.state := STAGING_EMPTY;
end;

-- Host access at the east port, in issue order after the swap command
procedure access(request: request_t);
var
  place: side_t;
  side: side_t;
begin
  place := request.place;
  side := request.side;

  if request.kind != KIND_FULL then
    if memory[place].owner != side then
      error "ownership: access reaches a place that holds the other stripe";
    endif;
    if !memory[place].fresh then
      error "data: access sees stale data";
    endif;
  endif;

  if request.kind != KIND_READ then
    for other: side_t do
      if memory[other].owner = side then
        memory[other].fresh := false;
      endif;
      if staging[other].state != STAGING_EMPTY & staging[other].data.owner = side then
        staging[other].data.fresh := false;
      endif;
    endfor;
    for slot: 0..2 do
      if command[slot].valid & command[slot].data.owner = side then
        command[slot].data.fresh := false;
      endif;
    endfor;
    memory[place].owner := side;
    memory[place].fresh := true;
  endif;
end;

function new_request(input: input_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := input != 0;
  if input = 1 then
    request.on_line := false;
  elsif input >= 2 then
    request.on_line := true;
    if input <= 4 then
      request.side := SIDE_A;
    else
      request.side := SIDE_B;
    endif;
    switch (input - 2) % 3
      case 0: request.kind := KIND_READ;
      case 1: request.kind := KIND_PARTIAL;
      else request.kind := KIND_FULL;
    endswitch;
    request.hit := table_entry[request.side];
  endif;
  return request;
end;

function response_ok(side: side_t; respond: boolean): boolean;
var
  pending: boolean;
begin
  pending := staging[side].state = STAGING_PENDING;
  if respond then
    return pending & staging[side].age >= READ_LATENCY_MIN;
  else
    return !(pending & staging[side].age = READ_LATENCY_MAX);
  endif;
end;

startstate
begin
  clear_request(s1);
  clear_request(s2);
  clear_request(s3);
  clear_request(e4);

  for side: side_t do
    table_entry[side] := false;
    memory[side].owner := side;
    memory[side].fresh := true;
    clear_staging(staging[side]);
  endfor;

  slot_active := true;
  line_moved := false;
  flip_pending := false;
  recopies := 0;
  for slot: 0..2 do
    clear_command(command[slot]);
  endfor;
  transit := 0;
  phase := PHASE_COPY;
  release_wait := 0;
  drain_wait := 0;
end;

ruleset input: input_t; respond_a: boolean; respond_b: boolean do
rule "cycle"
  phase != PHASE_DONE
  & response_ok(SIDE_A, respond_a) & response_ok(SIDE_B, respond_b)
==>
var
  read_side: side_t;
  read_issued: boolean;
  owner: side_t;
  force: boolean;
  move: boolean;
  routed: request_t;
begin
  -- swap port: a scheduled write, else a read command
  read_issued := false;
  if command[0].valid then
    memory[command[0].place] := command[0].data;
  elsif phase = PHASE_COPY & !line_moved & !flip_pending then
    for side: side_t do
      if !read_issued
         & (staging[side].state = STAGING_EMPTY
            | (staging[side].state = STAGING_FULL & staging[side].dirty)) then
        read_issued := true;
        read_side := side;
      endif;
    endfor;
  endif;

  if read_issued then
    if staging[read_side].state = STAGING_FULL & recopies < RECOPY_LIMIT then
      recopies := recopies + 1;
    endif;
    staging[read_side].state := STAGING_PENDING;
    staging[read_side].age := 0;
    staging[read_side].data := memory[read_side];

    -- Writes already past the ownership stage reach the east port after
    -- this command, so the staged copy misses them.
    if FAULT = 1 then
      staging[read_side].dirty := false;
    else
      staging[read_side].dirty := writes_line(s3, read_side) | writes_line(e4, read_side);
    endif;
  endif;

  -- east port
  if e4.valid & e4.on_line then
    access(e4);
  endif;

  -- ownership stage
  routed := s2;
  force := false;
  move := false;
  if s2.valid & s2.on_line then
    owner := s2.side;
    if slot_active then
      if line_moved then
        routed.place := partner(owner);
      else
        routed.place := owner;
      endif;
    elsif s2.hit then
      routed.place := partner(owner);
    else
      routed.place := owner;
    endif;

    force := slot_active & phase = PHASE_COPY & !line_moved & !flip_pending
             & (s2.kind = KIND_FULL | (FAULT = 5 & s2.kind = KIND_PARTIAL))
             & recopies = RECOPY_LIMIT
             & staging[partner(owner)].state = STAGING_FULL
             & !staging[partner(owner)].dirty;
    if force then
      routed.place := partner(owner);
    elsif is_write(s2) & staging[owner].state != STAGING_EMPTY then
      staging[owner].dirty := true;
    endif;
  endif;

  if !force & slot_active & phase = PHASE_COPY & !line_moved & !flip_pending then
    move := true;
    for side: side_t do
      if staging[side].state != STAGING_FULL | staging[side].dirty then
        move := false;
      endif;
    endfor;
    if FAULT != 2 & s2.valid & s2.on_line then
      move := false;
    endif;
  endif;

  -- read responses
  for side: side_t do
    if staging[side].state = STAGING_PENDING then
      if (side = SIDE_A & respond_a) | (side = SIDE_B & respond_b) then
        staging[side].state := STAGING_FULL;
        staging[side].age := 0;
      else
        staging[side].age := staging[side].age + 1;
      endif;
    endif;
  endfor;

  -- table writes in idle west cycles, then release
  if phase = PHASE_COPY & line_moved & transit = 0 then
    phase := PHASE_TABLE;
  elsif phase = PHASE_TABLE & input = 0 then
    if !table_entry[SIDE_A] then
      table_entry[SIDE_A] := true;
    else
      table_entry[SIDE_B] := true;
      if FAULT = 3 | RELEASE_DELAY = 0 then
        slot_active := false;
        phase := PHASE_DRAIN;
      else
        phase := PHASE_RELEASE;
        release_wait := 1;
      endif;
    endif;
  elsif phase = PHASE_RELEASE then
    if release_wait = RELEASE_DELAY then
      slot_active := false;
      phase := PHASE_DRAIN;
    else
      release_wait := release_wait + 1;
    endif;
  elsif phase = PHASE_DRAIN then
    if drain_wait = 3 then
      phase := PHASE_DONE;
    else
      drain_wait := drain_wait + 1;
    endif;
  endif;

  -- edge: line bit and swap-port schedule
  if flip_pending then
    line_moved := true;
    flip_pending := false;
  endif;

  command[0] := command[1];
  command[1] := command[2];
  clear_command(command[2]);

  if transit > 0 then
    transit := transit - 1;
  endif;

  if move then
    if FAULT = 4 then
      flip_pending := true;
    else
      line_moved := true;
    endif;
    command[1].valid := true;
    command[1].place := SIDE_B;
    command[1].data := staging[SIDE_A].data;
    command[2].valid := true;
    command[2].place := SIDE_A;
    command[2].data := staging[SIDE_B].data;
    transit := 3;
  endif;

  if force then
    line_moved := true;
    command[1].valid := true;
    command[1].place := s2.side;
    command[1].data := staging[partner(s2.side)].data;
    transit := 2;
  endif;

  -- The staged copies are spent once the line has moved. A read still
  -- in flight is dropped when it returns.
  if move | force then
    for side: side_t do
      clear_staging(staging[side]);
    endfor;
    recopies := 0;
  endif;

  -- edge: pipeline
  e4 := s3;
  if !(e4.valid & e4.on_line) then
    clear_request(e4);
  endif;
  s3 := routed;
  if !(s3.valid & s3.on_line) then
    clear_request(s3);
  endif;
  s2 := s1;
  s1 := new_request(input);
  if !(s1.valid & s1.on_line) then
    clear_request(s1);
  endif;

  -- Once the pipeline has drained after the release, every request
  -- has been checked. Collapse the finished states into one.
  if phase = PHASE_DONE then
    for side: side_t do
      if memory[partner(side)].owner != side | !memory[partner(side)].fresh then
        error "data: stripe not at its partner place after the swap";
      endif;
    endfor;
    clear_request(s1);
    clear_request(s2);
    clear_request(s3);
    clear_request(e4);
    release_wait := 0;
    drain_wait := 0;
  endif;
end;
endruleset;

rule "finished"
  phase = PHASE_DONE
==>
begin
end;

invariant "every line is at its routed place"
  (transit = 0 & !flip_pending) ->
    forall side: side_t do
      memory[route(side)].owner = side & memory[route(side)].fresh
    endforall;

liveness "the swap completes"
  phase = PHASE_DONE;
