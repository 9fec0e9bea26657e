-- Link credits, slots and the register ring crossing of one tile, as messages.
-- Each action is atomic, clock domains interleave freely and a synchronizer is
-- a copy that may lag its source by any number of steps. A message that arrives
-- where the receiver has no room or no use for it is an error.

const
  INPUTS: 2;
  OUTPUTS: 2;
  IN_CREDITS: 2;
  OUT_CREDITS: 1;
  TAGS: 2;
  COMPARE_FRAME: true;
  CHECK_LINKS: true;
  CHECK_RING: true;

type
  input_t: 0..INPUTS - 1;
  output_t: 0..OUTPUTS - 1;
  in_index_t: 0..IN_CREDITS - 1;
  in_count_t: 0..IN_CREDITS;
  out_index_t: 0..OUT_CREDITS - 1;
  out_count_t: 0..OUT_CREDITS;
  tag_t: 0..TAGS - 1;
  output_mask_t: 1..(1 << OUTPUTS) - 1;

  cell_t: record
    outputs: array [output_t] of boolean;
    tag: array [output_t] of tag_t;
  end;

  cell_list_t: record
    count: in_count_t;
    entry: array [in_index_t] of cell_t;
  end;

  copy_t: record
    source: input_t;
    tag: tag_t;
  end;

  copy_list_t: record
    count: out_count_t;
    entry: array [out_index_t] of copy_t;
  end;

  register_t: 0..3;
  ring_tag_t: 0..1;
  operation_t: enum { READ, WRITE_LOW, WRITE_HIGH };
  status_t: enum { STATUS_OK, STATUS_CORE_RESET };
  node_state_t: enum { NODE_IDLE, NODE_HOLD, NODE_WAIT };
  core_state_t: enum { CORE_IDLE, CORE_BUSY, CORE_ACK };

  frame_t: record
    tag: ring_tag_t;
    operation: operation_t;
  end;

var
  -- input links
  sender_credits: array [input_t] of in_count_t;
  sender_tag: array [input_t] of array [output_t] of tag_t;
  rx_link: array [input_t] of cell_list_t;
  rx_credit_link: array [input_t] of in_count_t;
  slots: array [input_t] of cell_list_t;
  pending_credits: array [input_t] of in_count_t;

  -- output links
  output_credits: array [output_t] of out_count_t;
  tx_link: array [output_t] of copy_list_t;
  receiver_cells: array [output_t] of out_count_t;
  tx_credit_link: array [output_t] of out_count_t;
  expected_tag: array [input_t] of array [output_t] of tag_t;

  -- resets
  core_reset: boolean;
  ring_reset: boolean;

  -- ring controller
  controller_busy: boolean;
  controller_frame: frame_t;

  -- ring node, ring clock
  node_state: node_state_t;
  node_frame: frame_t;
  ring_request: boolean;
  ring_request_frame: frame_t;
  ack_sync: boolean;
  core_reset_sync: boolean;

  -- register block, core clock
  request_sync: boolean;
  core_state: core_state_t;
  core_ack: boolean;
  core_frame: frame_t;
  response_data: register_t;
  response_frame: frame_t;
  table_word: register_t;

function mask_of(operation: operation_t): register_t;
begin
  switch operation
    case WRITE_LOW: return 1;
    case WRITE_HIGH: return 3;
  else
    return 0;
  endswitch;
end;

function data_of(operation: operation_t): register_t;
begin
  switch operation
    case WRITE_LOW: return 1;
    case WRITE_HIGH: return 2;
  else
    return 0;
  endswitch;
end;

-- masked write with two-bit operands
function merge(old: register_t; operation: operation_t): register_t;
var
  result: register_t;
  bit_weight: 1..2;
begin
  result := 0;
  for bit: 0..1 do
    bit_weight := 1 << bit;
    if (mask_of(operation) / bit_weight) % 2 = 1 then
      result := result + ((data_of(operation) / bit_weight) % 2) * bit_weight;
    else
      result := result + ((old / bit_weight) % 2) * bit_weight;
    endif;
  endfor;
  return result;
end;

function same_frame(a: frame_t; b: frame_t): boolean;
begin
  return a.tag = b.tag & a.operation = b.operation;
end;

function tile_cells(input: input_t): in_count_t;
begin
  return slots[input].count;
end;

procedure reset_links();
begin
  for input: input_t do
    sender_credits[input] := IN_CREDITS;
    rx_link[input].count := 0;
    undefine rx_link[input].entry;
    rx_credit_link[input] := 0;
    slots[input].count := 0;
    undefine slots[input].entry;
    pending_credits[input] := 0;
    for output: output_t do
      sender_tag[input][output] := 0;
      expected_tag[input][output] := 0;
    endfor;
  endfor;
  for output: output_t do
    output_credits[output] := OUT_CREDITS;
    tx_link[output].count := 0;
    undefine tx_link[output].entry;
    receiver_cells[output] := 0;
    tx_credit_link[output] := 0;
  endfor;
end;

procedure answer(status: status_t; frame: frame_t);
begin
  assert controller_busy "response without a request";
  assert same_frame(frame, controller_frame) "response to another request";
  if status = STATUS_OK & controller_frame.operation != READ then
    assert merge(table_word, controller_frame.operation) = table_word
      "write answered before it reached the register";
  endif;
  controller_busy := false;
  undefine controller_frame;
end;

startstate "power up"
begin
  reset_links();
  core_reset := true;
  ring_reset := true;
  controller_busy := false;
  undefine controller_frame;
  node_state := NODE_IDLE;
  undefine node_frame;
  ring_request := false;
  undefine ring_request_frame;
  ack_sync := false;
  core_reset_sync := true;
  request_sync := false;
  core_state := CORE_IDLE;
  core_ack := false;
  undefine core_frame;
  undefine response_data;
  undefine response_frame;
  table_word := 0;
end;

-- input link: sender, wire, tile slots, credit return

ruleset input: input_t; outputs: output_mask_t do
  rule "sender sends a cell"
    CHECK_LINKS & !core_reset & sender_credits[input] > 0
  ==>
  var
    count: in_count_t;
  begin
    count := rx_link[input].count;
    for output: output_t do
      rx_link[input].entry[count].outputs[output] := (outputs / (1 << output)) % 2 = 1;
      if rx_link[input].entry[count].outputs[output] then
        rx_link[input].entry[count].tag[output] := sender_tag[input][output];
        sender_tag[input][output] := (sender_tag[input][output] + 1) % TAGS;
      endif;
    endfor;
    rx_link[input].count := count + 1;
    sender_credits[input] := sender_credits[input] - 1;
  endrule;
endruleset;

ruleset input: input_t do
  rule "tile takes a cell"
    CHECK_LINKS & !core_reset & rx_link[input].count > 0
  ==>
  begin
    if slots[input].count = IN_CREDITS then
      error "cell arrived with every slot in use";
    endif;
    slots[input].entry[slots[input].count] := rx_link[input].entry[0];
    slots[input].count := slots[input].count + 1;
    for index: in_index_t do
      if index + 1 < rx_link[input].count then
        rx_link[input].entry[index] := rx_link[input].entry[index + 1];
      endif;
    endfor;
    rx_link[input].count := rx_link[input].count - 1;
    undefine rx_link[input].entry[rx_link[input].count];
  endrule;

  rule "tile returns a credit"
    CHECK_LINKS & !core_reset & pending_credits[input] > 0
  ==>
  begin
    pending_credits[input] := pending_credits[input] - 1;
    rx_credit_link[input] := rx_credit_link[input] + 1;
  endrule;

  rule "sender takes a credit"
    CHECK_LINKS & !core_reset & rx_credit_link[input] > 0
  ==>
  begin
    if sender_credits[input] = IN_CREDITS then
      error "credit returned to a sender that holds all of them";
    endif;
    rx_credit_link[input] := rx_credit_link[input] - 1;
    sender_credits[input] := sender_credits[input] + 1;
  endrule;
endruleset;

-- output side: one copy per credit, oldest cell of the input first

ruleset input: input_t; index: in_index_t; output: output_t do
  rule "tile sends a copy"
    CHECK_LINKS & !core_reset
    & index < slots[input].count
    & slots[input].entry[index].outputs[output]
    & output_credits[output] > 0
    & tx_link[output].count < OUT_CREDITS
    & !exists older: in_index_t do
        older < index & slots[input].entry[older].outputs[output]
      endexists
  ==>
  var
    count: out_count_t;
    residual: boolean;
  begin
    count := tx_link[output].count;
    tx_link[output].entry[count].source := input;
    tx_link[output].entry[count].tag := slots[input].entry[index].tag[output];
    tx_link[output].count := count + 1;
    output_credits[output] := output_credits[output] - 1;

    slots[input].entry[index].outputs[output] := false;
    undefine slots[input].entry[index].tag[output];
    residual := exists other: output_t do slots[input].entry[index].outputs[other] endexists;

    -- last copy frees the slot
    if !residual then
      for later: in_index_t do
        if later >= index & later + 1 < slots[input].count then
          slots[input].entry[later] := slots[input].entry[later + 1];
        endif;
      endfor;
      slots[input].count := slots[input].count - 1;
      undefine slots[input].entry[slots[input].count];
      pending_credits[input] := pending_credits[input] + 1;
    endif;
  endrule;
endruleset;

ruleset output: output_t do
  rule "receiver takes a copy"
    CHECK_LINKS & !core_reset & tx_link[output].count > 0
  ==>
  var
    copy: copy_t;
  begin
    copy := tx_link[output].entry[0];
    if receiver_cells[output] = OUT_CREDITS then
      error "copy arrived at a full receiver";
    endif;
    assert copy.tag = expected_tag[copy.source][output] "copy lost or out of order";
    expected_tag[copy.source][output] := (copy.tag + 1) % TAGS;
    receiver_cells[output] := receiver_cells[output] + 1;
    for index: out_index_t do
      if index + 1 < tx_link[output].count then
        tx_link[output].entry[index] := tx_link[output].entry[index + 1];
      endif;
    endfor;
    tx_link[output].count := tx_link[output].count - 1;
    undefine tx_link[output].entry[tx_link[output].count];
  endrule;

  rule "receiver frees a cell"
    CHECK_LINKS & !core_reset & receiver_cells[output] > 0
  ==>
  begin
    receiver_cells[output] := receiver_cells[output] - 1;
    tx_credit_link[output] := tx_credit_link[output] + 1;
  endrule;

  rule "tile takes a credit"
    CHECK_LINKS & !core_reset & tx_credit_link[output] > 0
  ==>
  begin
    if output_credits[output] = OUT_CREDITS then
      error "credit returned to an output that holds all of them";
    endif;
    tx_credit_link[output] := tx_credit_link[output] - 1;
    output_credits[output] := output_credits[output] + 1;
  endrule;
endruleset;

-- ring controller, one request outstanding

ruleset tag: ring_tag_t; operation: operation_t do
  rule "controller sends a request"
    CHECK_RING & !ring_reset & !controller_busy
  ==>
  var
    frame: frame_t;
  begin
    frame.tag := tag;
    frame.operation := operation;
    controller_busy := true;
    controller_frame := frame;

    if node_state != NODE_IDLE then
      error "request while the node holds one";
    endif;
    if core_reset_sync then
      answer(STATUS_CORE_RESET, frame);
    else
      node_frame := frame;
      node_state := NODE_HOLD;
    endif;
  endrule;
endruleset;

-- ring node

rule "node answers a held request, core in reset"
  CHECK_RING & !ring_reset & node_state = NODE_HOLD & core_reset_sync
==>
begin
  answer(STATUS_CORE_RESET, node_frame);
  node_state := NODE_IDLE;
end;

-- A short core reset in the ack phase lowers ack early, and the core may then
-- run the old request again and raise ack a few core cycles after the request
-- fell. The node therefore raises a new request only after ack has been low
-- for two ring cycles since its last response or reset. By then the core's
-- synchronizers have settled and the held frame is safe to change.
rule "node raises the request"
  CHECK_RING & !ring_reset & node_state = NODE_HOLD & !ack_sync & !core_reset_sync
  & !request_sync & !core_ack
==>
begin
  ring_request_frame := node_frame;
  ring_request := true;
  node_state := NODE_WAIT;
end;

rule "node sends the response"
  CHECK_RING & !ring_reset & node_state = NODE_WAIT & ack_sync
==>
begin
  assert !isundefined(response_frame.tag) "response data never written";
  assert same_frame(response_frame, ring_request_frame) "response data of another request";
  answer(STATUS_OK, node_frame);
  ring_request := false;
  node_state := NODE_IDLE;
end;

-- synchronizers, no reset

rule "request synchronizer"
  CHECK_RING & request_sync != ring_request
==>
begin
  request_sync := ring_request;
end;

rule "ack synchronizer"
  CHECK_RING & ack_sync != core_ack
==>
begin
  ack_sync := core_ack;
end;

rule "core reset synchronizer"
  core_reset_sync != core_reset
==>
begin
  core_reset_sync := core_reset;
end;

-- register block

rule "core accepts a request"
  CHECK_RING & !core_reset & core_state = CORE_IDLE & request_sync & !core_ack
==>
begin
  assert !isundefined(ring_request_frame.tag) "request data never written";
  core_frame := ring_request_frame;
  core_state := CORE_BUSY;
end;

-- A ring reset can end while the core works on the old frame, and a new request
-- may then be up when it finishes. The core compares the held frame with its
-- own copy and runs again on a mismatch, so a response never carries the result
-- of another request.
rule "core finishes a request"
  CHECK_RING & !core_reset & core_state = CORE_BUSY
==>
begin
  table_word := merge(table_word, core_frame.operation);

  if request_sync & COMPARE_FRAME & !same_frame(ring_request_frame, core_frame) then
    core_frame := ring_request_frame;
  elsif request_sync then
    response_data := table_word;
    response_frame := core_frame;
    core_ack := true;
    core_state := CORE_ACK;
    undefine core_frame;
  else
    core_state := CORE_IDLE;
    undefine core_frame;
  endif;
end;

rule "core lowers ack"
  CHECK_RING & !core_reset & core_state = CORE_ACK & !request_sync
==>
begin
  core_ack := false;
  core_state := CORE_IDLE;
end;

-- resets, each alone

rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_state := CORE_IDLE;
  core_ack := false;
  undefine core_frame;
  reset_links();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "ring reset asserted"
  CHECK_RING & !ring_reset
==>
begin
  ring_reset := true;
  node_state := NODE_IDLE;
  undefine node_frame;
  ring_request := false;
  controller_busy := false;
  undefine controller_frame;
end;

rule "ring reset released"
  CHECK_RING & ring_reset
==>
begin
  ring_reset := false;
end;

-- properties

invariant "input credits conserved"
  forall input: input_t do
    sender_credits[input] + rx_link[input].count + tile_cells(input)
      + pending_credits[input] + rx_credit_link[input] = IN_CREDITS
  endforall;

invariant "output credits conserved"
  forall output: output_t do
    output_credits[output] + tx_link[output].count + receiver_cells[output]
      + tx_credit_link[output] = OUT_CREDITS
  endforall;

invariant "no write without a request"
  core_state = CORE_BUSY -> !isundefined(core_frame.tag);

invariant "request only with the node waiting"
  ring_request -> node_state = NODE_WAIT;

liveness "every sender gets its credits back"
  forall input: input_t do sender_credits[input] = IN_CREDITS endforall
  & forall output: output_t do output_credits[output] = OUT_CREDITS endforall;

liveness "every copy delivered"
  forall input: input_t do
    forall output: output_t do expected_tag[input][output] = sender_tag[input][output] endforall
  endforall;

liveness "ring returns to idle"
  !controller_busy & node_state = NODE_IDLE & core_state = CORE_IDLE & !core_ack;
