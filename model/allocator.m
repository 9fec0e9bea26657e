-- Egress allocator of the tile, one rule firing per core cycle.
-- Cells arrive into slots, wait as pending headers, pass the lookup into the
-- descriptor queues, are requested a cycle ahead and granted per output round
-- robin under exact availability, then read by one stream per input. An output
-- without credit is reserved for one input whose oldest descriptor needs it.
-- Sizes are cut down to finish within five minutes: 3 slots, a queue of 2, a
-- header FIFO of 1, one output credit, a cell time of 2 cycles, and input 1
-- sends only unicast cells to output 0.

const
  INPUTS: 2;
  OUTPUTS: 2;
  SLOTS: 3;
  DESC_DEPTH: 2;
  FIFO_DEPTH: SLOTS - DESC_DEPTH;
  OUT_CREDITS: 1;
  CELL_TIME: 2;
  PASS_LIMIT: true;
  RESERVATION: true;
  CHECK_WAIT: true;
  WAIT_BOUND: 8;

type
  input_t: 0..INPUTS - 1;
  output_t: 0..OUTPUTS - 1;
  slot_t: 0..SLOTS - 1;
  slot_count_t: 0..SLOTS;
  fifo_count_t: 0..FIFO_DEPTH;
  queue_index_t: 0..DESC_DEPTH - 1;
  queue_count_t: 0..DESC_DEPTH;
  out_count_t: 0..OUT_CREDITS;
  time_t: 0..CELL_TIME - 1;
  wait_t: 0..WAIT_BOUND + 1;
  -- 0 none, 1..3 output set, 4 cell to be dropped (input 0 only)
  arrival_t: 0..(1 << OUTPUTS);

  header_t: record
    slot: slot_t;
    outputs: array [output_t] of boolean;
  end;

  stream_t: record
    left: time_t;
    slot: slot_t;
    last: boolean;
  end;

  input_state_t: record
    sender_credits: slot_count_t;
    receive_left: time_t;
    drop_slot: slot_t;
    free: array [slot_t] of boolean;
    fifo_count: fifo_count_t;
    fifo: array [0..FIFO_DEPTH - 1] of header_t;
    queue_count: queue_count_t;
    queue: array [queue_index_t] of header_t;
    request_valid: boolean;
    request_slot: slot_t;
    request_outputs: array [output_t] of boolean;
    pass_used: boolean;
    stream: stream_t;
    pending_credits: slot_count_t;
    wait: wait_t;
  end;

  output_state_t: record
    credits: out_count_t;
    downstream: out_count_t;
    busy: time_t;
    pointer: input_t;
    reserved: boolean;
    holder: input_t;
  end;

var
  inputs: array [input_t] of input_state_t;
  outputs: array [output_t] of output_state_t;
  lookup_valid: boolean;
  lookup_input: input_t;
  lookup_header: header_t;
  lookup_pointer: input_t;

function queue_find(input: input_t; slot: slot_t): queue_count_t;
begin
  for index: queue_index_t do
    if index < inputs[input].queue_count & inputs[input].queue[index].slot = slot then
      return index;
    endif;
  endfor;
  return DESC_DEPTH;
end;

-- credited for this input: has a credit and no reservation for another input
function credited(output: output_t; input: input_t): boolean;
begin
  return outputs[output].credits > 0
         & (!outputs[output].reserved | outputs[output].holder = input);
end;

function residual_empty(header: header_t): boolean;
begin
  return forall output: output_t do !header.outputs[output] endforall;
end;

function slot_held(input: input_t; slot: slot_t): boolean;
begin
  return (exists index: 0..FIFO_DEPTH - 1 do
            index < inputs[input].fifo_count & inputs[input].fifo[index].slot = slot
          endexists)
       | (lookup_valid & lookup_input = input & lookup_header.slot = slot)
       | queue_find(input, slot) < DESC_DEPTH
       | (inputs[input].stream.left > 0 & inputs[input].stream.slot = slot)
       | (inputs[input].receive_left > 0 & !isundefined(inputs[input].drop_slot)
          & inputs[input].drop_slot = slot);
end;

function slots_in_use(input: input_t): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for slot: slot_t do
    if !inputs[input].free[slot] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure queue_remove(input: input_t; index: queue_index_t);
begin
  for later: queue_index_t do
    if later >= index & later + 1 < inputs[input].queue_count then
      inputs[input].queue[later] := inputs[input].queue[later + 1];
    endif;
  endfor;
  inputs[input].queue_count := inputs[input].queue_count - 1;
  undefine inputs[input].queue[inputs[input].queue_count];
end;

startstate "core reset"
begin
  for input: input_t do
    inputs[input].sender_credits := SLOTS;
    inputs[input].receive_left := 0;
    undefine inputs[input].drop_slot;
    for slot: slot_t do
      inputs[input].free[slot] := true;
    endfor;
    inputs[input].fifo_count := 0;
    undefine inputs[input].fifo;
    inputs[input].queue_count := 0;
    undefine inputs[input].queue;
    inputs[input].request_valid := false;
    undefine inputs[input].request_slot;
    undefine inputs[input].request_outputs;
    inputs[input].pass_used := false;
    inputs[input].stream.left := 0;
    undefine inputs[input].stream.slot;
        undefine inputs[input].stream.last;
    inputs[input].pending_credits := 0;
    inputs[input].wait := 0;
  endfor;
  for output: output_t do
    outputs[output].credits := OUT_CREDITS;
    outputs[output].downstream := 0;
    outputs[output].busy := 0;
    outputs[output].pointer := 0;
    outputs[output].reserved := false;
    outputs[output].holder := 0;
  endfor;
  lookup_valid := false;
  undefine lookup_input;
  undefine lookup_header;
  lookup_pointer := 0;
end;

ruleset arrival0: arrival_t; arrival1: 0..1; return0: boolean; return1: boolean do
rule "core cycle"
  (arrival0 = 0 | (inputs[0].receive_left = 0 & inputs[0].sender_credits > 0))
  & (arrival1 = 0 | (inputs[1].receive_left = 0 & inputs[1].sender_credits > 0))
  & (!return0 | outputs[0].downstream > 0)
  & (!return1 | outputs[1].downstream > 0)
==>
var
  old: array [input_t] of input_state_t;
  old_outputs: array [output_t] of output_state_t;
  granted: array [output_t] of boolean;
  grant_input: array [output_t] of input_t;
  candidate: input_t;
  index: queue_count_t;
  oldest_slot: slot_t;
  oldest_has_credit: boolean;
  usable: array [output_t] of boolean;
  blocked: array [output_t] of boolean;
  chosen: queue_count_t;
  may_pass: boolean;
  free_slot: slot_count_t;
  arrival: arrival_t;
  header: header_t;
  served: boolean;
  credit_return: boolean;
  head_needs: array [input_t] of array [output_t] of boolean;
  reserved_credit: array [input_t] of array [output_t] of boolean;
begin
  old := inputs;
  old_outputs := outputs;
  for input: input_t do
    for output: output_t do
      head_needs[input][output] := old[input].queue_count > 0
                                   & old[input].queue[0].outputs[output];
      reserved_credit[input][output] := credited(output, input);
    endfor;
  endfor;

  -- output arbiters, exact availability
  for output: output_t do
    granted[output] := false;
    undefine grant_input[output];
    if old_outputs[output].busy = 0 & old_outputs[output].credits > 0 then
      for step: input_t do
        candidate := (old_outputs[output].pointer + step) % INPUTS;
        if !granted[output]
           & old[candidate].request_valid
           & old[candidate].request_outputs[output]
           & old[candidate].stream.left = 0
           & (!old_outputs[output].reserved | old_outputs[output].holder = candidate) then
          granted[output] := true;
          grant_input[output] := candidate;
        endif;
      endfor;
    endif;
  endfor;

  -- grants: residual bitmap, credits, stream start
  for input: input_t do
    if exists output: output_t do granted[output] & grant_input[output] = input endexists then
      index := queue_find(input, old[input].request_slot);
      assert index < DESC_DEPTH "grant for a descriptor that left its queue";
      oldest_has_credit := exists output: output_t do
        old[input].queue[0].outputs[output] & reserved_credit[input][output] endexists;
      if index > 0 & oldest_has_credit then
        inputs[input].pass_used := true;
      endif;

      for output: output_t do
        if granted[output] & grant_input[output] = input then
          assert inputs[input].queue[index].outputs[output] "output granted twice for one cell";
          assert !exists older: queue_index_t do
                    older < index & inputs[input].queue[older].outputs[output] endexists
            "cell overtook an older cell of its input";
          inputs[input].queue[index].outputs[output] := false;
          outputs[output].credits := outputs[output].credits - 1;
          outputs[output].downstream := outputs[output].downstream + 1;
          outputs[output].busy := CELL_TIME - 1;
          outputs[output].pointer := (input + 1) % INPUTS;
        endif;
      endfor;

      inputs[input].stream.left := CELL_TIME - 1;
      inputs[input].stream.slot := old[input].request_slot;
      inputs[input].stream.last := residual_empty(inputs[input].queue[index]);
      if inputs[input].stream.last then
        queue_remove(input, index);
        if index = 0 then
          inputs[input].pass_used := false;
        endif;
      endif;
    endif;
  endfor;

  -- Reservation, set only while the output has no credit and cleared by the
  -- grant to its holder. The holder is kept as the round-robin pointer.
  if RESERVATION then
    for output: output_t do
      if old_outputs[output].reserved then
        outputs[output].reserved := !granted[output]
                                    & head_needs[old_outputs[output].holder][output];
      elsif old_outputs[output].credits = 0 then
        for step: input_t do
          candidate := (old_outputs[output].holder + 1 + step) % INPUTS;
          if !outputs[output].reserved & head_needs[candidate][output] then
            outputs[output].reserved := true;
            outputs[output].holder := candidate;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- downstream credit return
  for output: output_t do
    credit_return := (output = 0 & return0) | (output = 1 & return1);
    if credit_return then
      outputs[output].credits := outputs[output].credits + 1;
      outputs[output].downstream := outputs[output].downstream - 1;
    endif;
    if !granted[output] & old_outputs[output].busy > 0 then
      outputs[output].busy := old_outputs[output].busy - 1;
    endif;
  endfor;

  for input: input_t do
    -- credit return to the sender, one a cycle
    if old[input].pending_credits > 0 then
      inputs[input].pending_credits := inputs[input].pending_credits - 1;
      inputs[input].sender_credits := inputs[input].sender_credits + 1;
    endif;

    -- stream end frees the slot after the last read
    if old[input].stream.left > 0 then
      inputs[input].stream.left := old[input].stream.left - 1;
      if inputs[input].stream.left = 0 then
        assert !old[input].free[old[input].stream.slot] "stream read a freed slot";
        if old[input].stream.last then
          inputs[input].free[old[input].stream.slot] := true;
          inputs[input].pending_credits := inputs[input].pending_credits + 1;
        endif;
        undefine inputs[input].stream.slot;
                undefine inputs[input].stream.last;
      endif;
    endif;

    -- dropped cell frees its slot after its last beat
    if old[input].receive_left > 0 then
      inputs[input].receive_left := old[input].receive_left - 1;
      if inputs[input].receive_left = 0 & !isundefined(old[input].drop_slot) then
        inputs[input].free[old[input].drop_slot] := true;
        inputs[input].pending_credits := inputs[input].pending_credits + 1;
        undefine inputs[input].drop_slot;
      endif;
    endif;
  endfor;

  -- request for the next cycle, from predicted availability
  for input: input_t do
    inputs[input].request_valid := false;
    undefine inputs[input].request_slot;
    undefine inputs[input].request_outputs;
    chosen := DESC_DEPTH;
    for output: output_t do
      blocked[output] := false;
      usable[output] := old_outputs[output].busy <= 1 & reserved_credit[input][output];
    endfor;

    if old[input].stream.left <= 1 & old[input].queue_count > 0 then
      for position: queue_index_t do
        if chosen = DESC_DEPTH & position < old[input].queue_count then
          if exists output: output_t do
               old[input].queue[position].outputs[output] & usable[output] & !blocked[output]
             endexists then
            chosen := position;
          else
            -- pass over: unlimited without credits, once when only busy
            may_pass := !(exists output: output_t do
                            old[input].queue[position].outputs[output]
                            & reserved_credit[input][output] endexists)
                        | !PASS_LIMIT | !old[input].pass_used;
            for output: output_t do
              if old[input].queue[position].outputs[output] then
                blocked[output] := true;
              endif;
            endfor;
            if !may_pass then
              for output: output_t do
                blocked[output] := true;
              endfor;
            endif;
          endif;
        endif;
      endfor;
    endif;

    if chosen < DESC_DEPTH then
      inputs[input].request_valid := true;
      inputs[input].request_slot := old[input].queue[chosen].slot;
      for output: output_t do
        inputs[input].request_outputs[output] :=
          old[input].queue[chosen].outputs[output] & usable[output] & !blocked[output];
      endfor;
    endif;
  endfor;

  -- lookup stage writes the descriptor
  if lookup_valid then
    assert inputs[lookup_input].queue_count < DESC_DEPTH "descriptor queue overflow";
    inputs[lookup_input].queue[inputs[lookup_input].queue_count] := lookup_header;
    inputs[lookup_input].queue_count := inputs[lookup_input].queue_count + 1;
  endif;
  lookup_valid := false;
  undefine lookup_input;
  undefine lookup_header;

  -- lookup arbitration, entry reserved here
  served := false;
  for step: input_t do
    candidate := (lookup_pointer + step) % INPUTS;
    if !served & old[candidate].fifo_count > 0
       & inputs[candidate].queue_count < DESC_DEPTH then
      served := true;
      lookup_valid := true;
      lookup_input := candidate;
      lookup_header := old[candidate].fifo[0];
      for position: 0..FIFO_DEPTH - 1 do
        if position + 1 < old[candidate].fifo_count then
          inputs[candidate].fifo[position] := old[candidate].fifo[position + 1];
        endif;
      endfor;
      inputs[candidate].fifo_count := old[candidate].fifo_count - 1;
      undefine inputs[candidate].fifo[inputs[candidate].fifo_count];
      lookup_pointer := (candidate + 1) % INPUTS;
    endif;
  endfor;

  -- header arrival takes a slot
  for input: input_t do
    arrival := input = 0 ? arrival0 : arrival1;
    if arrival > 0 then
      inputs[input].sender_credits := inputs[input].sender_credits - 1;
      free_slot := SLOTS;
      for slot: slot_t do
        if free_slot = SLOTS & inputs[input].free[slot] then
          free_slot := slot;
        endif;
      endfor;
      assert free_slot < SLOTS "cell inside its credits found no slot";
      assert !slot_held(input, free_slot) "free slot still held";
      inputs[input].free[free_slot] := false;
      inputs[input].receive_left := CELL_TIME - 1;

      if arrival = (1 << OUTPUTS) then
        inputs[input].drop_slot := free_slot;
      else
        assert inputs[input].fifo_count < FIFO_DEPTH "header lost, pending-header FIFO full";
        header.slot := free_slot;
        for output: output_t do
          header.outputs[output] := (arrival / (1 << output)) % 2 = 1;
        endfor;
        inputs[input].fifo[inputs[input].fifo_count] := header;
        inputs[input].fifo_count := inputs[input].fifo_count + 1;
      endif;
    endif;
  endfor;

  -- wait of the oldest descriptor while an output it needs has credit
  for input: input_t do
    if !CHECK_WAIT | inputs[input].queue_count = 0
       | (old[input].queue_count > 0 & inputs[input].queue[0].slot != old[input].queue[0].slot)
       | (exists output: output_t do granted[output] & grant_input[output] = input endexists
          & old[input].request_slot = inputs[input].queue[0].slot) then
      inputs[input].wait := 0;
    elsif exists output: output_t do
            inputs[input].queue[0].outputs[output] & outputs[output].credits > 0 endexists then
      if inputs[input].wait <= WAIT_BOUND then
        inputs[input].wait := inputs[input].wait + 1;
      endif;
    endif;
  endfor;
endrule;
endruleset;

invariant "last copy served within the bound"
  forall input: input_t do inputs[input].wait <= WAIT_BOUND endforall;

invariant "input credits conserved"
  forall input: input_t do
    inputs[input].sender_credits + slots_in_use(input) + inputs[input].pending_credits = SLOTS
  endforall;

invariant "output credits conserved"
  forall output: output_t do
    outputs[output].credits + outputs[output].downstream = OUT_CREDITS
  endforall;

invariant "queue slots held"
  forall input: input_t do
    forall index: queue_index_t do
      index < inputs[input].queue_count -> !inputs[input].free[inputs[input].queue[index].slot]
    endforall
  endforall;

liveness "tile drains and every sender holds its credits"
  forall input: input_t do inputs[input].sender_credits = SLOTS endforall
  & forall output: output_t do outputs[output].credits = OUT_CREDITS endforall;
