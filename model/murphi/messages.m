-- Snoop filter message model

const
  CORE_COUNT : 2;
  LINE_COUNT : 3;
  QUEUE_DEPTH : 2;

  -- Protocol rules, each false in one faulty run
  FILL_AFTER_EVICT : true;
  EVICT_AFTER_WRITEBACK : true;
  DISPATCH_ORDERS_LINES : true;
  DISPATCH_WAITS_FOR_ACK : true;

  -- Rejected alternative to the acknowledge
  CORE_HOLDS_SNOOPS : false;

type
  Core : scalarset(CORE_COUNT);
  Line : 0..LINE_COUNT-1;
  Tag : 0..1;
  Value : 0..1;
  Slot : 0..QUEUE_DEPTH-1;
  ResultSlot : 0..CORE_COUNT-1;
  CopyCount : 0..2 * CORE_COUNT;

  Opcode : enum { READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE, READ_ONCE, WRITE_UNIQUE, EVICT };
  SnoopKind : enum { SNOOP_NONE, SNOOP_SHARED, SNOOP_INVALIDATE, SNOOP_ONCE };
  CopyState : enum { INVALID, SHARED, UNIQUE, DIRTY,
                     FILL_WAIT, UPGRADE_WAIT, ONCE_WAIT, WRITE_WAIT,
                     WRITEBACK_WAIT, WRITEBACK_DONE };

  Copy : record
    state : CopyState;
    line : Line;
    data : Value;
  end;

  CoreCache : record
    way : Copy;
    victim : Copy;
  end;

  Request : record
    opcode : Opcode;
    line : Line;
  end;

  RequestQueue : record
    count : 0..QUEUE_DEPTH;
    item : array [Slot] of Request;
  end;

  Entry : record
    valid : boolean;
    tag : Tag;
  end;

  Result : record
    core : Core;
    opcode : Opcode;
    line : Line;
    presence : array [Core] of boolean;
  end;

  ResultQueue : record
    count : 0..CORE_COUNT;
    item : array [ResultSlot] of Result;
  end;

  Transaction : record
    active : boolean;
    opcode : Opcode;
    line : Line;
    waiting : array [Core] of boolean;
    has_data : boolean;
    data : Value;
    filled : boolean;
  end;

  Fill : record
    pending : boolean;
    opcode : Opcode;
    data : Value;
  end;

  Writeback : record
    pending : boolean;
    line : Line;
    data : Value;
  end;

var
  cache : array [Core] of CoreCache;
  request_queue : array [Core] of RequestQueue;
  entry : array [Core] of Entry;
  result_queue : ResultQueue;
  snoop : array [Core] of array [Core] of SnoopKind;
  transaction : array [Core] of Transaction;
  fill : array [Core] of Fill;
  writeback : array [Core] of Writeback;
  memory : array [Line] of Value;
  latest : array [Line] of Value;

-- Lines 0 and 1 alias, line 2 does not
function tag_of(line : Line) : Tag;
begin
  if line = LINE_COUNT - 1 then
    return 1;
  end;
  return 0;
end;

function has_line(copy : Copy; line : Line) : boolean;
begin
  if copy.state = INVALID then
    return false;
  end;
  return copy.line = line;
end;

-- A core answers for the line in these states
function answers(copy : Copy; line : Line) : boolean;
begin
  if !has_line(copy, line) then
    return false;
  end;
  return copy.state = SHARED | copy.state = UNIQUE | copy.state = DIRTY
       | copy.state = UPGRADE_WAIT | copy.state = WRITEBACK_WAIT;
end;

function holds(core : Core; line : Line) : boolean;
begin
  return answers(cache[core].way, line) | answers(cache[core].victim, line);
end;

function present(core : Core; line : Line) : boolean;
begin
  if entry[core].valid then
    return entry[core].tag = tag_of(line);
  end;
  return false;
end;

function snoop_held(core : Core; line : Line) : boolean;
begin
  if cache[core].victim.state = WRITEBACK_WAIT & has_line(cache[core].victim, line) then
    return true;
  end;
  if CORE_HOLDS_SNOOPS & has_line(cache[core].way, line) then
    return cache[core].way.state = FILL_WAIT;
  end;
  return false;
end;

function snoop_of(opcode : Opcode) : SnoopKind;
begin
  switch opcode
  case READ_SHARED:
    return SNOOP_SHARED;
  case READ_ONCE:
    return SNOOP_ONCE;
  case EVICT:
    return SNOOP_NONE;
  else
    return SNOOP_INVALIDATE;
  end;
end;

function copy_count(line : Line; state : CopyState) : CopyCount;
var count : CopyCount;
begin
  count := 0;
  for core : Core do
    if has_line(cache[core].way, line) & cache[core].way.state = state then
      count := count + 1;
    end;
    if has_line(cache[core].victim, line) & cache[core].victim.state = state then
      count := count + 1;
    end;
  end;
  return count;
end;

function copy_stale(copy : Copy) : boolean;
begin
  switch copy.state
  case SHARED, UNIQUE, DIRTY, UPGRADE_WAIT, WRITEBACK_WAIT:
    return copy.data != latest[copy.line];
  else
    return false;
  end;
end;

procedure clear_copy(var copy : Copy);
begin
  copy.state := INVALID;
  undefine copy.line;
  undefine copy.data;
end;

procedure push_request(core : Core; opcode : Opcode; line : Line);
var count : 0..QUEUE_DEPTH;
begin
  count := request_queue[core].count;
  assert count < QUEUE_DEPTH "request queue overflow";
  request_queue[core].item[count].opcode := opcode;
  request_queue[core].item[count].line := line;
  request_queue[core].count := count + 1;
end;

procedure pop_request(core : Core);
begin
  for slot : Slot do
    if slot < request_queue[core].count - 1 then
      request_queue[core].item[slot] := request_queue[core].item[slot + 1];
    end;
  end;
  request_queue[core].count := request_queue[core].count - 1;
  undefine request_queue[core].item[request_queue[core].count];
end;

procedure remove_result(index : ResultSlot);
begin
  for slot : ResultSlot do
    if slot >= index & slot < result_queue.count - 1 then
      result_queue.item[slot] := result_queue.item[slot + 1];
    end;
  end;
  result_queue.count := result_queue.count - 1;
  undefine result_queue.item[result_queue.count];
end;

procedure clear_transaction(requester : Core);
begin
  undefine transaction[requester];
  transaction[requester].active := false;
end;

function line_busy(line : Line) : boolean;
begin
  return exists requester : Core do
           transaction[requester].active & transaction[requester].line = line
         endexists;
end;

-- Apply one snoop to one copy and return owner data if any
procedure snoop_copy(var copy : Copy; kind : SnoopKind;
                     var gave_data : boolean; var data : Value);
begin
  switch copy.state
  case UNIQUE, DIRTY:
    gave_data := true;
    data := copy.data;
    if kind = SNOOP_SHARED then
      copy.state := SHARED;
    elsif kind = SNOOP_INVALIDATE then
      clear_copy(copy);
    end;
  case SHARED:
    if kind = SNOOP_INVALIDATE then
      clear_copy(copy);
    end;
  case UPGRADE_WAIT:
    if kind = SNOOP_INVALIDATE then
      copy.state := FILL_WAIT;
      undefine copy.data;
    end;
  case WRITEBACK_WAIT:
    error "snoop answered during write-back";
  else
  end;
end;

startstate "cleared"
begin
  for core : Core do
    clear_copy(cache[core].way);
    clear_copy(cache[core].victim);
    request_queue[core].count := 0;
    undefine request_queue[core].item;
    entry[core].valid := false;
    undefine entry[core].tag;
    for requester : Core do
      snoop[core][requester] := SNOOP_NONE;
    end;
    clear_transaction(core);
    undefine fill[core];
    fill[core].pending := false;
    undefine writeback[core];
    writeback[core].pending := false;
  end;
  result_queue.count := 0;
  undefine result_queue.item;
  for line : Line do
    memory[line] := 0;
    latest[line] := 0;
  end;
end;

-- Cores

ruleset core : Core do

  rule "store"
    cache[core].way.state = UNIQUE | cache[core].way.state = DIRTY
  ==>
  begin
    cache[core].way.data := 1 - cache[core].way.data;
    cache[core].way.state := DIRTY;
    latest[cache[core].way.line] := cache[core].way.data;
  end;

  -- Stop hitting on the line before it is evicted
  rule "retire line"
    (cache[core].way.state = SHARED | cache[core].way.state = UNIQUE
     | cache[core].way.state = DIRTY)
    & cache[core].victim.state = INVALID
  ==>
  begin
    cache[core].victim := cache[core].way;
    clear_copy(cache[core].way);
  end;

  rule "evict clean victim"
    (cache[core].victim.state = SHARED | cache[core].victim.state = UNIQUE)
    & request_queue[core].count < QUEUE_DEPTH
  ==>
  begin
    push_request(core, EVICT, cache[core].victim.line);
    clear_copy(cache[core].victim);
  end;

  rule "write back victim"
    cache[core].victim.state = DIRTY
    & !writeback[core].pending
    & (EVICT_AFTER_WRITEBACK | request_queue[core].count < QUEUE_DEPTH)
  ==>
  begin
    writeback[core].pending := true;
    writeback[core].line := cache[core].victim.line;
    writeback[core].data := cache[core].victim.data;
    cache[core].victim.state := WRITEBACK_WAIT;
    if !EVICT_AFTER_WRITEBACK then
      push_request(core, EVICT, cache[core].victim.line);
    end;
  end;

  rule "evict written victim"
    cache[core].victim.state = WRITEBACK_DONE
    & request_queue[core].count < QUEUE_DEPTH
  ==>
  begin
    push_request(core, EVICT, cache[core].victim.line);
    clear_copy(cache[core].victim);
  end;

  rule "clean unique"
    cache[core].way.state = SHARED
    & request_queue[core].count < QUEUE_DEPTH
  ==>
  begin
    cache[core].way.state := UPGRADE_WAIT;
    push_request(core, CLEAN_UNIQUE, cache[core].way.line);
  end;

  ruleset line : Line do

    -- A fill names the way only once the victim's EVICT is sent
    rule "read shared"
      cache[core].way.state = INVALID
      & (cache[core].victim.state = INVALID | !FILL_AFTER_EVICT)
      & !has_line(cache[core].victim, line)
      & request_queue[core].count < QUEUE_DEPTH
    ==>
    begin
      cache[core].way.state := FILL_WAIT;
      cache[core].way.line := line;
      push_request(core, READ_SHARED, line);
    end;

    rule "read unique"
      cache[core].way.state = INVALID
      & (cache[core].victim.state = INVALID | !FILL_AFTER_EVICT)
      & !has_line(cache[core].victim, line)
      & request_queue[core].count < QUEUE_DEPTH
    ==>
    begin
      cache[core].way.state := FILL_WAIT;
      cache[core].way.line := line;
      push_request(core, READ_UNIQUE, line);
    end;

    rule "read once"
      cache[core].way.state = INVALID
      & !has_line(cache[core].victim, line)
      & request_queue[core].count < QUEUE_DEPTH
    ==>
    begin
      cache[core].way.state := ONCE_WAIT;
      cache[core].way.line := line;
      push_request(core, READ_ONCE, line);
    end;

    ruleset value : Value do
      rule "write unique"
        cache[core].way.state = INVALID
        & !has_line(cache[core].victim, line)
        & request_queue[core].count < QUEUE_DEPTH
      ==>
      begin
        cache[core].way.state := WRITE_WAIT;
        cache[core].way.line := line;
        cache[core].way.data := value;
        push_request(core, WRITE_UNIQUE, line);
      end;
    end;

  end;

  ruleset requester : Core do
    rule "answer snoop"
      snoop[core][requester] != SNOOP_NONE
      & !snoop_held(core, transaction[requester].line)
    ==>
    var line : Line;
        gave_data : boolean;
        data : Value;
    begin
      line := transaction[requester].line;
      assert transaction[requester].active & transaction[requester].waiting[core]
        "snoop answer without a transaction";
      gave_data := false;
      if has_line(cache[core].way, line) then
        snoop_copy(cache[core].way, snoop[core][requester], gave_data, data);
      end;
      if has_line(cache[core].victim, line) then
        snoop_copy(cache[core].victim, snoop[core][requester], gave_data, data);
      end;

      -- Write owner data to memory as it passes
      if gave_data then
        transaction[requester].has_data := true;
        transaction[requester].data := data;
        memory[line] := data;
      end;
      transaction[requester].waiting[core] := false;
      snoop[core][requester] := SNOOP_NONE;
    end;
  end;

  rule "receive fill"
    fill[core].pending
  ==>
  var line : Line;
  begin
    assert cache[core].way.state != INVALID "fill without a request";
    line := cache[core].way.line;

    switch cache[core].way.state
    case FILL_WAIT:
      assert fill[core].opcode = READ_SHARED | fill[core].opcode = READ_UNIQUE
           | fill[core].opcode = CLEAN_UNIQUE "fill opcode does not match";
      assert fill[core].data = latest[line] "fill returns stale data";
      cache[core].way.data := fill[core].data;
      if fill[core].opcode = READ_SHARED then
        cache[core].way.state := SHARED;
      else
        cache[core].way.state := UNIQUE;
      end;
    case UPGRADE_WAIT:
      assert fill[core].opcode = CLEAN_UNIQUE "fill opcode does not match";
      assert fill[core].data = latest[line] "fill returns stale data";
      cache[core].way.data := fill[core].data;
      cache[core].way.state := UNIQUE;
    case ONCE_WAIT:
      assert fill[core].opcode = READ_ONCE "fill opcode does not match";
      clear_copy(cache[core].way);
    case WRITE_WAIT:
      assert fill[core].opcode = WRITE_UNIQUE "fill opcode does not match";
      clear_copy(cache[core].way);
    else
      error "fill in a state that expects none";
    end;

    -- Acknowledge the fill
    if DISPATCH_WAITS_FOR_ACK then
      assert transaction[core].active & transaction[core].filled "acknowledge without a transaction";
      clear_transaction(core);
    end;
    undefine fill[core];
    fill[core].pending := false;
  end;

end;

-- Filter lookup

ruleset core : Core do
  rule "look up request"
    request_queue[core].count > 0
    & (request_queue[core].item[0].opcode = EVICT | result_queue.count < CORE_COUNT)
  ==>
  var request : Request;
      result : Result;
  begin
    request := request_queue[core].item[0];
    pop_request(core);

    -- Compute presence
    for other : Core do
      result.presence[other] := other != core & present(other, request.line);
      if other != core & holds(other, request.line) & request.opcode != EVICT then
        assert present(other, request.line) "presence misses a core that holds the line";
      end;
    end;

    -- Update the requester's entry
    switch request.opcode
    case READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE:
      entry[core].valid := true;
      entry[core].tag := tag_of(request.line);
    case EVICT:
      if present(core, request.line) then
        entry[core].valid := false;
        undefine entry[core].tag;
      end;
    else
    end;

    -- Pass the result to snoop dispatch
    if request.opcode != EVICT then
      result.core := core;
      result.opcode := request.opcode;
      result.line := request.line;
      result_queue.item[result_queue.count] := result;
      result_queue.count := result_queue.count + 1;
    end;
  end;
end;

-- Snoop dispatch

-- Start each line's results in slice order
ruleset index : ResultSlot do
  rule "start transaction"
    index < result_queue.count
    & !exists earlier : ResultSlot do
         earlier < index & result_queue.item[earlier].line = result_queue.item[index].line
       endexists
    & (!DISPATCH_ORDERS_LINES | !line_busy(result_queue.item[index].line))
  ==>
  var result : Result;
      requester : Core;
  begin
    result := result_queue.item[index];
    requester := result.core;
    remove_result(index);
    assert !transaction[requester].active "second transaction of one core";
    transaction[requester].active := true;
    transaction[requester].opcode := result.opcode;
    transaction[requester].line := result.line;
    transaction[requester].has_data := false;
    transaction[requester].filled := false;
    for core : Core do
      transaction[requester].waiting[core] := result.presence[core];
      if result.presence[core] then
        assert snoop[core][requester] = SNOOP_NONE "second snoop to one core";
        snoop[core][requester] := snoop_of(result.opcode);
      end;
    end;
  end;
end;

ruleset requester : Core do
  rule "complete transaction"
    transaction[requester].active
    & !transaction[requester].filled
    & !exists core : Core do transaction[requester].waiting[core] endexists
  ==>
  var line : Line;
      data : Value;
  begin
    line := transaction[requester].line;
    assert !fill[requester].pending "second fill to one core";

    -- Serve data from the owner or memory
    if transaction[requester].has_data then
      data := transaction[requester].data;
    else
      data := memory[line];
    end;

    -- Check a read once at the point its data is taken
    if transaction[requester].opcode = READ_ONCE & !transaction[requester].has_data then
      assert data = latest[line] "read once returns stale data";
    end;
    if transaction[requester].opcode = WRITE_UNIQUE then
      assert cache[requester].way.state = WRITE_WAIT "write data missing";
      data := cache[requester].way.data;
      memory[line] := data;
      latest[line] := data;
    end;

    fill[requester].pending := true;
    fill[requester].opcode := transaction[requester].opcode;
    fill[requester].data := data;

    -- Keep the line busy until the requester acknowledges its fill
    if DISPATCH_WAITS_FOR_ACK then
      transaction[requester].filled := true;
    else
      clear_transaction(requester);
    end;
  end;
end;

-- Memory

ruleset core : Core do
  rule "accept write-back"
    writeback[core].pending
  ==>
  begin
    assert cache[core].victim.state = WRITEBACK_WAIT
         & cache[core].victim.line = writeback[core].line "write-back without a victim";
    memory[writeback[core].line] := writeback[core].data;
    if EVICT_AFTER_WRITEBACK then
      cache[core].victim.state := WRITEBACK_DONE;
    else
      clear_copy(cache[core].victim);
    end;
    undefine writeback[core];
    writeback[core].pending := false;
  end;
end;

-- Properties

invariant "single owner"
  forall line : Line do
    copy_count(line, UNIQUE) + copy_count(line, DIRTY) <= 1
  endforall;

invariant "no sharer beside an owner"
  forall line : Line do
    copy_count(line, UNIQUE) + copy_count(line, DIRTY) = 0
    | copy_count(line, SHARED) + copy_count(line, UPGRADE_WAIT) = 0
  endforall;

invariant "copies hold the latest data"
  forall core : Core do
    !copy_stale(cache[core].way) & !copy_stale(cache[core].victim)
  endforall;

invariant "memory is current without a dirty copy"
  forall line : Line do
    memory[line] = latest[line]
    | copy_count(line, DIRTY) + copy_count(line, WRITEBACK_WAIT) > 0
  endforall;

liveness "traffic drains"
  result_queue.count = 0
  & forall core : Core do
      !transaction[core].active
      & request_queue[core].count = 0
      & !fill[core].pending
      & !writeback[core].pending
      & cache[core].victim.state = INVALID
      & forall requester : Core do snoop[core][requester] = SNOOP_NONE endforall
    endforall;
