-- Gather path of two lanes and two banks, one rule firing per clock edge.

const
  LANES : 2;
  BANKS : 2;
  ROWS : 2;                        -- x words per bank
  TAGS : 3;                        -- GATHER_DEPTH
  DEPTH : TAGS;                    -- HUB_BUFFER_DEPTH
  WORDS : 5;                       -- matrix words per lane
  COLUMNS : BANKS * ROWS;
  CHOICES : COLUMNS * COLUMNS;     -- one next column per lane, for LANES = 2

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
  choice_t : 0..CHOICES-1;
  status_t : enum { FREE, WAITING, FILLED };

  entry_t : record
    status : status_t;
    column : column_t;             -- ghost, the column this word reads
    word : word_t;                 -- ghost, position in the lane's stream
    data : column_t;
  end;

  request_t : record
    tag : tag_t;
    bank : bank_t;
    row : row_t;
  end;

  bank_request_t : record
    requester : lane_t;
    tag : tag_t;
    row : row_t;
  end;

  response_t : record
    requester : lane_t;
    tag : tag_t;
    data : column_t;
  end;

  lane_response_t : record
    tag : tag_t;
    data : column_t;
  end;

  lane_state_t : record
    queue : array [tag_t] of entry_t;
    allocate : tag_t;
    retire : tag_t;
    reading : boolean;             -- entry reserved, matrix word in the SRAM read
    issued : count_t;
    retired : count_t;
    request : request_t;           -- edge 0, gq_req
    response : lane_response_t;    -- edge 7, gq_rsp
  end;

  ingress_t : record
    entries : array [slot_t] of request_t;
    count : fill_t;
  end;

var
  -- LANE SIDE
  lanes : array [lane_t] of lane_state_t;

  -- HUB
  ingress : array [lane_t] of ingress_t;          -- edge 1
  round_robin : array [bank_t] of lane_t;
  egress : array [bank_t] of bank_request_t;      -- edge 2, bs_req
  hub_response : array [bank_t] of response_t;    -- edge 6

  -- BANK LANE
  bank_request : array [bank_t] of bank_request_t; -- edge 3
  sram : array [bank_t] of bank_request_t;        -- edge 4, x-bank address
  bank_response : array [bank_t] of response_t;   -- edge 5, bs_rsp

-- HELPERS

-- Column j lives in bank j mod BANKS at row j div BANKS, and x[j] is modelled as j.
function column_of(bank : bank_t; row : row_t) : column_t;
begin
  return row * BANKS + bank;
end;

function pick(choice : choice_t; lane : lane_t) : column_t;
begin
  if lane = 0 then
    return choice % COLUMNS;
  else
    return choice / COLUMNS;
  end;
end;

function holders(lane : lane_t; tag : tag_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  if !isundefined(lanes[lane].request.tag) & lanes[lane].request.tag = tag then
    count := count + 1;
  end;
  for slot : slot_t do
    if slot < ingress[lane].count & ingress[lane].entries[slot].tag = tag then
      count := count + 1;
    end;
  end;
  for bank : bank_t do
    if !isundefined(egress[bank].tag) & egress[bank].requester = lane & egress[bank].tag = tag then
      count := count + 1;
    end;
    if !isundefined(bank_request[bank].tag) & bank_request[bank].requester = lane & bank_request[bank].tag = tag then
      count := count + 1;
    end;
    if !isundefined(sram[bank].tag) & sram[bank].requester = lane & sram[bank].tag = tag then
      count := count + 1;
    end;
    if !isundefined(bank_response[bank].tag) & bank_response[bank].requester = lane & bank_response[bank].tag = tag then
      count := count + 1;
    end;
    if !isundefined(hub_response[bank].tag) & hub_response[bank].requester = lane & hub_response[bank].tag = tag then
      count := count + 1;
    end;
  end;
  if !isundefined(lanes[lane].response.tag) & lanes[lane].response.tag = tag then
    count := count + 1;
  end;
  return count;
end;

function words_left(lane : lane_t) : boolean;
begin
  return lanes[lane].issued + (lanes[lane].reading ? 1 : 0) < WORDS;
end;

-- Entries in use, counting the one reserved for the word in the SRAM read.
function occupancy(lane : lane_t) : 0..TAGS+1;
var count : 0..TAGS+1;
begin
  count := lanes[lane].reading ? 1 : 0;
  for tag : tag_t do
    if lanes[lane].queue[tag].status != FREE then count := count + 1; end;
  end;
  return count;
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
    lanes[lane].reading := false;
    lanes[lane].issued := 0;
    lanes[lane].retired := 0;
    undefine lanes[lane].request;
    undefine lanes[lane].response;
    undefine ingress[lane].entries;
    ingress[lane].count := 0;
  end;
  for bank : bank_t do
    round_robin[bank] := 0;
    undefine egress[bank];
    undefine bank_request[bank];
    undefine sram[bank];
    undefine bank_response[bank];
    undefine hub_response[bank];
  end;
end;

-- CLOCK EDGE

-- Every register is updated from the values before the edge, so the stages
-- are written from the queue back to the request register.
ruleset choice : choice_t do
rule "clock"
  true
==>
var
  reserve : array [lane_t] of boolean;
  issue : array [lane_t] of boolean;
  retire : array [lane_t] of boolean;
  ingress_before : array [lane_t] of fill_t;
  granted : array [lane_t] of boolean;
  winner : array [bank_t] of lane_t;
  has_winner : array [bank_t] of boolean;
  responses : 0..BANKS;
  column : column_t;
  candidate : lane_t;
  tag : tag_t;
begin
  -- DECISIONS FROM THE OLD STATE
  for lane : lane_t do
    reserve[lane] := words_left(lane) & occupancy(lane) < TAGS;
    issue[lane] := lanes[lane].reading;
    if issue[lane] & lanes[lane].queue[lanes[lane].allocate].status != FREE then
      error "word allocated to an entry in use";
    end;
    retire[lane] := lanes[lane].queue[lanes[lane].retire].status = FILLED;
    ingress_before[lane] := ingress[lane].count;
    granted[lane] := false;
  end;

  -- Round-robin arbiter per bank over the ingress buffer heads.
  for bank : bank_t do
    has_winner[bank] := false;
    for offset : lane_t do
      candidate := (round_robin[bank] + offset) % LANES;
      if !has_winner[bank]
       & ingress[candidate].count > 0
       & ingress[candidate].entries[0].bank = bank then
        has_winner[bank] := true;
        winner[bank] := candidate;
      end;
    end;
    if has_winner[bank] then
      assert !granted[winner[bank]] "two grants to one lane in one cycle";
      granted[winner[bank]] := true;
    end;
  end;

  -- IN-ORDER RETIRE
  for lane : lane_t do
    if retire[lane] then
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

  -- EDGE 8, GATHER QUEUE WRITE
  for lane : lane_t do
    if !isundefined(lanes[lane].response.tag) then
      tag := lanes[lane].response.tag;
      if lanes[lane].queue[tag].status != WAITING then
        error "response for a tag that is not outstanding";
      end;
      assert lanes[lane].response.data = lanes[lane].queue[tag].column "x of another column";
      lanes[lane].queue[tag].status := FILLED;
      lanes[lane].queue[tag].data := lanes[lane].response.data;
    end;
  end;

  -- EDGE 7, RESPONSE CROSSBAR
  for lane : lane_t do
    responses := 0;
    undefine lanes[lane].response;
    for bank : bank_t do
      if !isundefined(hub_response[bank].tag) & hub_response[bank].requester = lane then
        responses := responses + 1;
        lanes[lane].response.tag := hub_response[bank].tag;
        lanes[lane].response.data := hub_response[bank].data;
      end;
    end;
    assert responses <= 1 "two responses for one lane in one cycle";
  end;

  -- EDGES 6 TO 3, FIXED LATENCY
  for bank : bank_t do
    hub_response[bank] := bank_response[bank];
    if isundefined(sram[bank].tag) then
      undefine bank_response[bank];
    else
      bank_response[bank].requester := sram[bank].requester;
      bank_response[bank].tag := sram[bank].tag;
      bank_response[bank].data := column_of(bank, sram[bank].row);
    end;
    sram[bank] := bank_request[bank];
    bank_request[bank] := egress[bank];
  end;

  -- EDGE 2, GRANT
  for bank : bank_t do
    if has_winner[bank] then
      candidate := winner[bank];
      egress[bank].requester := candidate;
      egress[bank].tag := ingress[candidate].entries[0].tag;
      egress[bank].row := ingress[candidate].entries[0].row;
      round_robin[bank] := (candidate + 1) % LANES;
    else
      undefine egress[bank];
    end;
  end;
  for lane : lane_t do
    if granted[lane] then
      for slot : slot_t do
        if slot < DEPTH - 1 then
          ingress[lane].entries[slot] := ingress[lane].entries[slot + 1];
        end;
      end;
      undefine ingress[lane].entries[DEPTH - 1];
      ingress[lane].count := ingress[lane].count - 1;
    end;
  end;

  -- EDGE 1, INGRESS BUFFER WRITE
  for lane : lane_t do
    if !isundefined(lanes[lane].request.tag) then
      if ingress_before[lane] = DEPTH then
        error "request arrives at a full ingress buffer";
      end;
      ingress[lane].entries[ingress[lane].count] := lanes[lane].request;
      ingress[lane].count := ingress[lane].count + 1;
    end;
  end;

  -- EDGE 0, STREAMER
  for lane : lane_t do
    if issue[lane] then
      column := pick(choice, lane);
      tag := lanes[lane].allocate;
      lanes[lane].request.tag := tag;
      lanes[lane].request.bank := column % BANKS;
      lanes[lane].request.row := column / BANKS;
      lanes[lane].queue[tag].status := WAITING;
      lanes[lane].queue[tag].column := column;
      lanes[lane].queue[tag].word := lanes[lane].issued;
      lanes[lane].allocate := (tag + 1) % TAGS;
      lanes[lane].issued := lanes[lane].issued + 1;
    else
      undefine lanes[lane].request;
    end;
    lanes[lane].reading := reserve[lane];
  end;
end;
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
    lanes[lane].retired = WORDS
  end;

-- REACHED CASES

cover "two ingress heads want one bank"
  ingress[0].count > 0 & ingress[1].count > 0
  & ingress[0].entries[0].bank = ingress[1].entries[0].bank;

-- Round-robin over two lanes keeps a head waiting one cycle at most, so a
-- buffer never holds more than two requests here.
cover "request queued behind a waiting head"
  exists lane : lane_t do ingress[lane].count = 2 end;

cover "every tag in flight"
  exists lane : lane_t do
    forall tag : tag_t do lanes[lane].queue[tag].status = WAITING end
  end;

cover "streamer waits for a queue entry"
  exists lane : lane_t do
    words_left(lane) & occupancy(lane) = TAGS
  end;

cover "both lanes receive a response in one cycle"
  !isundefined(lanes[0].response.tag) & !isundefined(lanes[1].response.tag);
