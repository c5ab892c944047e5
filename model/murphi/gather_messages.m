-- Gather protocol of two lanes and two banks as messages with any delay.

const
  LANES : 2;
  BANKS : 2;
  ROWS : 1;                        -- x words per bank
  TAGS : 3;                        -- GATHER_DEPTH
  DEPTH : TAGS;                    -- HUB_BUFFER_DEPTH
  WORDS : 4;                       -- matrix words of lane 0
  OTHER_WORDS : 2;                 -- matrix words of lane 1
  COLUMNS : BANKS * ROWS;

type
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  tag_t : 0..TAGS-1;
  word_t : 0..WORDS-1;
  count_t : 0..WORDS;
  fill_t : 0..DEPTH;
  slot_t : 0..DEPTH-1;
  column_t : 0..COLUMNS-1;
  status_t : enum { FREE, WAITING, FILLED };

  entry_t : record
    status : status_t;
    column : column_t;             -- ghost, the column this word reads
    word : word_t;                 -- ghost, position in the lane's stream
    data : column_t;
  end;

  lane_state_t : record
    queue : array [tag_t] of entry_t;
    allocate : tag_t;
    retire : tag_t;
    issued : count_t;
    retired : count_t;
  end;

  request_t : record
    tag : tag_t;
    bank : bank_t;
    row : row_t;
  end;

  ingress_t : record
    entries : array [slot_t] of request_t;
    count : fill_t;
  end;

  -- Messages in flight are kept in slots indexed by requester and tag.
  -- A correct protocol never has two messages of one kind for the same
  -- tag, so a send into an occupied slot is reported as an error.
  request_message_t : record
    bank : bank_t;
    row : row_t;
  end;

  grant_message_t : record
    bank : bank_t;
    row : row_t;
  end;

  response_message_t : record
    data : column_t;
  end;

var
  lanes : array [lane_t] of lane_state_t;
  ingress : array [lane_t] of ingress_t;

  -- NETWORK
  requests : array [lane_t] of array [tag_t] of request_message_t;   -- lane to hub
  grants : array [lane_t] of array [tag_t] of grant_message_t;       -- hub to bank
  responses : array [lane_t] of array [tag_t] of response_message_t; -- bank to lane

-- HELPERS

function column_of(bank : bank_t; row : row_t) : column_t;
begin
  return row * BANKS + bank;
end;

function holders(lane : lane_t; tag : tag_t) : 0..8;
var count : 0..8;
begin
  count := 0;
  for slot : slot_t do
    if slot < ingress[lane].count & ingress[lane].entries[slot].tag = tag then
      count := count + 1;
    end;
  end;
  if !isundefined(requests[lane][tag].bank) then count := count + 1; end;
  if !isundefined(grants[lane][tag].bank) then count := count + 1; end;
  if !isundefined(responses[lane][tag].data) then count := count + 1; end;
  return count;
end;

-- Lane 1 reads only a few words, which is enough to mix its responses with
-- those of lane 0 and keeps the interleavings of the two lanes affordable.
function words_of(lane : lane_t) : count_t;
begin
  return lane = 0 ? WORDS : OTHER_WORDS;
end;

-- RESET

startstate "reset"
begin
  for lane : lane_t do
    for tag : tag_t do
      lanes[lane].queue[tag].status := FREE;
      undefine lanes[lane].queue[tag].column;
      undefine lanes[lane].queue[tag].word;
      undefine lanes[lane].queue[tag].data;
    end;
    lanes[lane].allocate := 0;
    lanes[lane].retire := 0;
    lanes[lane].issued := 0;
    lanes[lane].retired := 0;
    undefine ingress[lane].entries;
    ingress[lane].count := 0;
    undefine requests[lane];
    undefine grants[lane];
    undefine responses[lane];
  end;
end;

-- LANE

ruleset lane : lane_t; bank : bank_t; row : row_t do
rule "lane sends a request"
  lanes[lane].issued < words_of(lane)
  & lanes[lane].queue[lanes[lane].allocate].status = FREE
==>
var tag : tag_t;
begin
  tag := lanes[lane].allocate;
  if !isundefined(requests[lane][tag].bank) then
    error "second request for one tag in flight";
  end;
  requests[lane][tag].bank := bank;
  requests[lane][tag].row := row;
  lanes[lane].queue[tag].status := WAITING;
  lanes[lane].queue[tag].column := column_of(bank, row);
  lanes[lane].queue[tag].word := lanes[lane].issued;
  lanes[lane].allocate := (tag + 1) % TAGS;
  lanes[lane].issued := lanes[lane].issued + 1;
end;
end;

ruleset lane : lane_t do
rule "lane retires the oldest entry"
  lanes[lane].queue[lanes[lane].retire].status = FILLED
==>
var tag : tag_t;
begin
  tag := lanes[lane].retire;
  assert lanes[lane].queue[tag].word = lanes[lane].retired "retire out of order";
  assert lanes[lane].queue[tag].data = lanes[lane].queue[tag].column "retired x of another column";
  lanes[lane].queue[tag].status := FREE;
  undefine lanes[lane].queue[tag].column;
  undefine lanes[lane].queue[tag].word;
  undefine lanes[lane].queue[tag].data;
  lanes[lane].retire := (tag + 1) % TAGS;
  lanes[lane].retired := lanes[lane].retired + 1;
end;
end;

ruleset lane : lane_t; tag : tag_t do
rule "lane receives a response"
  !isundefined(responses[lane][tag].data)
==>
begin
  if lanes[lane].queue[tag].status != WAITING then
    error "response for a tag that is not outstanding";
  end;
  assert responses[lane][tag].data = lanes[lane].queue[tag].column "x of another column";
  lanes[lane].queue[tag].status := FILLED;
  lanes[lane].queue[tag].data := responses[lane][tag].data;
  undefine responses[lane][tag];
end;
end;

-- HUB

ruleset lane : lane_t; tag : tag_t do
rule "hub receives a request"
  !isundefined(requests[lane][tag].bank)
==>
begin
  if ingress[lane].count = DEPTH then
    error "request arrives at a full ingress buffer";
  end;
  ingress[lane].entries[ingress[lane].count].tag := tag;
  ingress[lane].entries[ingress[lane].count].bank := requests[lane][tag].bank;
  ingress[lane].entries[ingress[lane].count].row := requests[lane][tag].row;
  ingress[lane].count := ingress[lane].count + 1;
  undefine requests[lane][tag];
end;
end;

-- The arbiter is free to pick any buffer head here, so every order in
-- which round-robin could serve the lanes is covered.
ruleset lane : lane_t do
rule "hub grants an ingress head"
  ingress[lane].count > 0
==>
var tag : tag_t;
begin
  tag := ingress[lane].entries[0].tag;
  if !isundefined(grants[lane][tag].bank) then
    error "second grant for one tag in flight";
  end;
  grants[lane][tag].bank := ingress[lane].entries[0].bank;
  grants[lane][tag].row := ingress[lane].entries[0].row;
  for slot : slot_t do
    if slot < DEPTH - 1 then
      ingress[lane].entries[slot] := ingress[lane].entries[slot + 1];
    end;
  end;
  undefine ingress[lane].entries[DEPTH - 1];
  ingress[lane].count := ingress[lane].count - 1;
end;
end;

-- BANK

-- The response crossbar holds no state, so the bank's answer is modelled
-- as one message to the requesting lane.
ruleset lane : lane_t; tag : tag_t do
rule "bank answers a grant"
  !isundefined(grants[lane][tag].bank)
==>
begin
  if !isundefined(responses[lane][tag].data) then
    error "second response for one tag in flight";
  end;
  responses[lane][tag].data := column_of(grants[lane][tag].bank, grants[lane][tag].row);
  undefine grants[lane][tag];
end;
end;

-- END OF BLOCK

rule "block done"
  forall lane : lane_t do lanes[lane].retired = words_of(lane) end
==>
begin
end;

-- PROPERTIES

invariant "every outstanding tag is held by exactly one read"
  forall lane : lane_t do
    forall tag : tag_t do
      holders(lane, tag) = (lanes[lane].queue[tag].status = WAITING ? 1 : 0)
    end
  end;

liveness "every read completes"
  forall lane : lane_t do
    lanes[lane].retired = words_of(lane)
  end;

-- REACHED CASES

cover "a later tag fills before an earlier one"
  exists lane : lane_t do
    exists tag : tag_t do
      lanes[lane].queue[tag].status = FILLED
      & lanes[lane].queue[lanes[lane].retire].status = WAITING
    end
  end;

cover "ingress buffer holds every tag"
  exists lane : lane_t do ingress[lane].count = DEPTH end;

cover "lane waits for a queue entry"
  exists lane : lane_t do
    lanes[lane].issued < words_of(lane)
    & lanes[lane].queue[lanes[lane].allocate].status != FREE
  end;
