-- Slice pipeline model

const
  SET_COUNT : 2;
  MACRO_COUNT : 2;
  CORES_PER_MACRO : 2;
  CORE_COUNT : 4;
  TAG_COUNT : 2;
  SKID_DEPTH : 2;
  PUB_DEPTH : 2;

  -- Cores that send requests
  FIRST_CORE : 0;
  LAST_CORE : 2;
  BACK_TO_BACK_SAME_CORE : true;

  -- Forward rule, false in the faulty runs
  MATCH_LOOKUP_AHEAD : true;

type
  SetIndex : scalarset(SET_COUNT);
  Macro : 0..MACRO_COUNT-1;
  Lane : 0..CORES_PER_MACRO-1;
  Core : 0..CORE_COUNT-1;
  Tag : 0..TAG_COUNT-1;
  PubSlot : 0..PUB_DEPTH-1;

  -- Entry 0 is invalid, entry 1 + t is valid with tag t
  EntryValue : 0..TAG_COUNT;

  -- Select PUB_DEPTH takes the macro's read data
  Select : 0..PUB_DEPTH;

  Opcode : enum { READ_UNIQUE, READ_ONCE, EVICT };
  Port : enum { PORT_IDLE, PORT_READ, PORT_WRITE };
  Work : 0..4 * SKID_DEPTH + 5 + PUB_DEPTH;

  Word : array [Lane] of EntryValue;
  Row : array [Macro] of Word;
  Contents : array [SetIndex] of Row;
  Presence : array [Core] of boolean;

  Request : record
    valid : boolean;
    set : SetIndex;
    core : Core;
    opcode : Opcode;
    tag : Tag;
  end;

  Lookup : record
    request : Request;
    select : array [Macro] of Select;
    row : Row;
  end;

  PubEntry : record
    set : SetIndex;
    core : Core;
    entry : EntryValue;
    word : Word;
  end;

var
  macro_array : Contents;
  reference : Contents;
  skid_count : 0..SKID_DEPTH;
  read_stage : Request;
  compare_stage : Lookup;
  pub_count : 0..PUB_DEPTH;
  pub : array [PubSlot] of PubEntry;

function macro_of(core : Core) : Macro;
begin
  return core / CORES_PER_MACRO;
end;

function lane_of(core : Core) : Lane;
begin
  return core % CORES_PER_MACRO;
end;

function updates(request : Request) : boolean;
begin
  if !request.valid then
    return false;
  end;
  return request.opcode = READ_UNIQUE | request.opcode = EVICT;
end;

-- New entry of the requester after a lookup of the given old entry
function next_entry(request : Request; old : EntryValue) : EntryValue;
begin
  switch request.opcode
  case READ_UNIQUE:
    return 1 + request.tag;
  case EVICT:
    if old = 1 + request.tag then
      return 0;
    end;
    return old;
  else
    return old;
  end;
end;

function presence_of(request : Request; row : Row) : Presence;
var presence : Presence;
begin
  for core : Core do
    presence[core] := request.opcode != EVICT
                    & core != request.core
                    & row[macro_of(core)][lane_of(core)] = 1 + request.tag;
  end;
  return presence;
end;

-- Compare the array, with every PUB entry written in order, to the reference
function matches_reference() : boolean;
var contents : Contents;
begin
  contents := macro_array;
  for slot : PubSlot do
    if slot < pub_count then
      contents[pub[slot].set][macro_of(pub[slot].core)] := pub[slot].word;
    end;
  end;
  return contents = reference;
end;

-- Read while the PUB can take every update in flight, else write the oldest entry
function port_choice() : Port;
var in_flight : 0..PUB_DEPTH + 2;
begin
  in_flight := pub_count;
  if updates(compare_stage.request) then
    in_flight := in_flight + 1;
  end;
  if updates(read_stage) then
    in_flight := in_flight + 1;
  end;
  if read_stage.valid & in_flight <= PUB_DEPTH then
    return PORT_READ;
  elsif pub_count > 0 then
    return PORT_WRITE;
  end;
  return PORT_IDLE;
end;

-- A request moves from the skid buffer to the read stage at this edge
function request_moves() : boolean;
begin
  return skid_count > 0 & (port_choice() = PORT_READ | !read_stage.valid);
end;

-- Weighted count of work in the slice, which must fall in every cycle without a request
function work_left() : Work;
var work : Work;
begin
  work := 4 * skid_count + pub_count;
  if read_stage.valid then
    work := work + 3;
  end;
  if compare_stage.request.valid then
    work := work + 2;
  end;
  return work;
end;

procedure clear_request(var request : Request);
begin
  undefine request;
  request.valid := false;
end;

-- One clock edge of the slice
procedure clock(arrives : boolean; next_request : Request);
var port : Port;
    merged : Row;
    presence : Presence;
    old_entry : EntryValue;
    loaded : boolean;
    new_entry : PubEntry;
    ahead : Request;
    next_lookup : Lookup;
    presence_matches : boolean;
begin
  ahead := compare_stage.request;
  port := port_choice();

  -- Merge, compare and check against the sequential reference
  loaded := false;
  presence_matches := true;
  if ahead.valid then
    for macro : Macro do
      if compare_stage.select[macro] = PUB_DEPTH then
        merged[macro] := compare_stage.row[macro];
      else
        assert compare_stage.select[macro] < pub_count "select names an empty PUB slot";
        merged[macro] := pub[compare_stage.select[macro]].word;
      end;
    end;
    presence := presence_of(ahead, merged);
    presence_matches := presence = presence_of(ahead, reference[ahead.set]);

    old_entry := reference[ahead.set][macro_of(ahead.core)][lane_of(ahead.core)];
    reference[ahead.set][macro_of(ahead.core)][lane_of(ahead.core)] := next_entry(ahead, old_entry);

    if updates(ahead) then
      old_entry := merged[macro_of(ahead.core)][lane_of(ahead.core)];
      new_entry.set := ahead.set;
      new_entry.core := ahead.core;
      new_entry.entry := next_entry(ahead, old_entry);
      new_entry.word := merged[macro_of(ahead.core)];
      new_entry.word[lane_of(ahead.core)] := new_entry.entry;
      loaded := true;
    end;
  end;

  -- Prepare forward selects, youngest first, lookup ahead before the PUB
  if port = PORT_READ then
    next_lookup.request := read_stage;
    next_lookup.row := macro_array[read_stage.set];
    for macro : Macro do
      next_lookup.select[macro] := PUB_DEPTH;
      for slot : PubSlot do
        if slot < pub_count & pub[slot].set = read_stage.set & macro_of(pub[slot].core) = macro then
          next_lookup.select[macro] := slot;
        end;
      end;
      if MATCH_LOOKUP_AHEAD & loaded & ahead.set = read_stage.set & macro_of(ahead.core) = macro then
        next_lookup.select[macro] := pub_count;
      end;
    end;
  else
    undefine next_lookup;
    next_lookup.request.valid := false;
  end;

  -- Write the oldest PUB entry, which leaves at this edge
  if port = PORT_WRITE then
    macro_array[pub[0].set][macro_of(pub[0].core)] := pub[0].word;
    for slot : PubSlot do
      if slot + 1 < pub_count then
        pub[slot] := pub[slot + 1];
      end;
    end;
    pub_count := pub_count - 1;
    undefine pub[pub_count];
  end;

  -- Load the PUB
  if loaded then
    assert pub_count < PUB_DEPTH "PUB overflow";
    pub[pub_count] := new_entry;
    pub_count := pub_count + 1;
  end;

  -- Advance the stages
  compare_stage := next_lookup;
  if port = PORT_READ | !read_stage.valid then
    if skid_count > 0 then
      read_stage := next_request;
      skid_count := skid_count - 1;
    else
      clear_request(read_stage);
    end;
  end;

  -- Accept the request offered in this cycle
  if arrives then
    assert skid_count < SKID_DEPTH "skid buffer overflow";
    skid_count := skid_count + 1;
  end;

  -- Check the lookup against the sequential reference
  assert matches_reference() "array and PUB differ from the reference";
  assert presence_matches "presence differs from the reference";
end;

startstate "cleared"
begin
  for set : SetIndex do
    for macro : Macro do
      for lane : Lane do
        macro_array[set][macro][lane] := 0;
        reference[set][macro][lane] := 0;
      end;
    end;
  end;
  skid_count := 0;
  clear_request(read_stage);
  undefine compare_stage;
  compare_stage.request.valid := false;
  pub_count := 0;
  undefine pub;
end;

-- Ready is registered and high while the skid buffer has a free entry
ruleset arrives : boolean do
  rule "cycle"
    !request_moves() & (!arrives | skid_count < SKID_DEPTH)
  ==>
  var none : Request;
      work : Work;
  begin
    work := work_left();
    clear_request(none);
    clock(arrives, none);
    if !arrives & work > 0 then
      assert work_left() < work "slice does not drain";
    end;
  end;
end;

-- Choose a request's fields as it leaves the skid buffer, not as it arrives.
-- Nothing reads them earlier, so the runs are the same and the state is smaller.
ruleset arrives : boolean; set : SetIndex; core : Core; opcode : Opcode; tag : Tag do
  rule "cycle with a request moving"
    request_moves()
    & core >= FIRST_CORE & core <= LAST_CORE
    & (BACK_TO_BACK_SAME_CORE | !read_stage.valid | core != read_stage.core)
    & (!arrives | skid_count < SKID_DEPTH)
  ==>
  var next_request : Request;
      work : Work;
  begin
    work := work_left();
    next_request.valid := true;
    next_request.set := set;
    next_request.core := core;
    next_request.opcode := opcode;
    next_request.tag := tag;
    clock(arrives, next_request);
    if !arrives then
      assert work_left() < work "slice does not drain";
    end;
  end;
end;
