-- Register bus, broken: one quiet cycle after a timeout

const
  SLAVES: 2;
  TAGS: 4;
  TIMEOUT: 3;
  QUIET: 1;

  -- Slave 0 stands for the sample bridge. A sample reset makes it answer
  -- the access it waits on with an error, and that ready clears its mark.
  -- A bridge that fails outright, whose mark only the reset itself clears,
  -- is left out.
  BRIDGE: 0;

type
  slave_t: 0..SLAVES-1;
  tag_t: 0..TAGS-1;
  wait_t: 0..TIMEOUT;
  quiet_t: 0..QUIET;
  engine_t: enum { E_IDLE, E_ACTIVE, E_QUIET };
  decoder_t: enum { D_IDLE, D_SLAVE, D_DONE };

var
  -- command engine
  engine: engine_t;
  engine_request: boolean;
  engine_slave: slave_t;
  engine_tag: tag_t;
  engine_wait: wait_t;
  engine_quiet: quiet_t;

  -- register stage, one each way
  stage_request: boolean;
  stage_slave: slave_t;
  stage_tag: tag_t;
  stage_ready: boolean;
  stage_error: boolean;
  stage_ready_tag: tag_t;

  -- decoder
  decoder: decoder_t;
  decoder_slave: slave_t;
  owed: array [slave_t] of boolean;
  response_ready: boolean;
  response_error: boolean;
  response_tag: tag_t;

  -- slaves: an access in flight, and the registered ready pulse
  busy: array [slave_t] of boolean;
  busy_tag: array [slave_t] of tag_t;
  slave_ready: array [slave_t] of boolean;
  slave_tag: array [slave_t] of tag_t;

  -- ghost: requests already decoded, cleared when the engine reuses the tag
  decoded: array [tag_t] of boolean;

startstate "reset"
  engine := E_IDLE;
  engine_request := false;
  engine_slave := 0;
  engine_tag := 0;
  engine_wait := 0;
  engine_quiet := 0;
  stage_request := false;
  stage_slave := 0;
  stage_tag := 0;
  stage_ready := false;
  stage_error := false;
  stage_ready_tag := 0;
  decoder := D_IDLE;
  decoder_slave := 0;
  response_ready := false;
  response_error := false;
  response_tag := 0;
  for s: slave_t do
    owed[s] := false;
    busy[s] := false;
    busy_tag[s] := 0;
    slave_ready[s] := false;
    slave_tag[s] := 0;
  end;
  for t: tag_t do decoded[t] := false; end;
end;

-- One clk_core edge. The choices are the engine's next access and its
-- target, whether each slave answers now, and a sample reset.
ruleset start: boolean; target: slave_t; answer_bridge: boolean; answer_other: boolean; sample_reset: boolean do
rule "edge"
  var
    next_engine: engine_t;
    next_request: boolean;
    next_slave: slave_t;
    next_tag: tag_t;
    next_wait: wait_t;
    next_quiet: quiet_t;
    next_decoder: decoder_t;
    next_decoder_slave: slave_t;
    next_owed: array [slave_t] of boolean;
    next_ready: boolean;
    next_error: boolean;
    next_response_tag: tag_t;
    next_busy: array [slave_t] of boolean;
    next_busy_tag: array [slave_t] of tag_t;
    next_slave_ready: array [slave_t] of boolean;
    next_slave_tag: array [slave_t] of tag_t;
    selected: boolean;
    answer: array [slave_t] of boolean;
  begin
    answer[BRIDGE] := answer_bridge;
    answer[1] := answer_other;

    -- engine
    next_engine := engine;
    next_request := engine_request;
    next_slave := engine_slave;
    next_tag := engine_tag;
    next_wait := engine_wait;
    next_quiet := engine_quiet;
    switch engine
    case E_IDLE:
      assert !stage_ready "ready with no access outstanding";
      if start then
        next_engine := E_ACTIVE;
        next_request := true;
        next_slave := target;
        next_tag := (engine_tag + 1) % TAGS;
        next_wait := 0;
        decoded[next_tag] := false;
      end;
    case E_ACTIVE:
      if stage_ready then
        assert stage_ready_tag = engine_tag "answer of another access taken";
        next_engine := E_IDLE;
        next_request := false;
      elsif engine_wait = TIMEOUT then
        next_engine := E_QUIET;
        next_request := false;
        next_quiet := QUIET;
      else
        next_wait := engine_wait + 1;
      end;
    case E_QUIET:
      if engine_quiet = 1 then
        next_engine := E_IDLE;
      end;
      if engine_quiet > 0 then
        next_quiet := engine_quiet - 1;
      end;
    end;

    -- decoder
    next_decoder := decoder;
    next_decoder_slave := decoder_slave;
    next_ready := false;
    next_error := false;
    next_response_tag := response_tag;
    for s: slave_t do next_owed[s] := owed[s]; end;
    switch decoder
    case D_IDLE:
      if stage_request then
        assert !decoded[stage_tag] "request decoded twice";
        decoded[stage_tag] := true;
        if owed[stage_slave] then
          next_ready := true;
          next_error := true;
          next_response_tag := stage_tag;
          next_decoder := D_DONE;
        else
          next_decoder := D_SLAVE;
          next_decoder_slave := stage_slave;
        end;
      end;
    case D_SLAVE:
      if !stage_request then
        -- a ready in the cycle of the fall is absorbed
        if !slave_ready[decoder_slave] then
          next_owed[decoder_slave] := true;
        end;
        next_decoder := D_IDLE;
      elsif slave_ready[decoder_slave] then
        next_ready := true;
        next_response_tag := slave_tag[decoder_slave];
        next_decoder := D_DONE;
      end;
    case D_DONE:
      if !stage_request then
        next_decoder := D_IDLE;
      end;
    end;

    -- absorb the late ready of a remembered slave
    for s: slave_t do
      if owed[s] & slave_ready[s] then
        next_owed[s] := false;
      end;
    end;

    -- slaves
    for s: slave_t do
      next_busy[s] := busy[s];
      next_busy_tag[s] := busy_tag[s];
      next_slave_ready[s] := false;
      next_slave_tag[s] := slave_tag[s];
      selected := decoder = D_SLAVE & decoder_slave = s & stage_request;
      if busy[s] then
        if answer[s] | (s = BRIDGE & sample_reset) then
          next_busy[s] := false;
          next_slave_ready[s] := true;
          next_slave_tag[s] := busy_tag[s];
        end;
      -- a slave takes no access in the cycle its ready is out
      elsif selected & !slave_ready[s] then
        if answer[s] then
          next_slave_ready[s] := true;
          next_slave_tag[s] := stage_tag;
        else
          next_busy[s] := true;
          next_busy_tag[s] := stage_tag;
        end;
      end;
    end;
    -- registers take their new values together
    engine := next_engine;
    stage_request := engine_request;
    stage_slave := engine_slave;
    stage_tag := engine_tag;
    stage_ready := response_ready;
    stage_error := response_error;
    stage_ready_tag := response_tag;
    engine_request := next_request;
    engine_slave := next_slave;
    engine_tag := next_tag;
    engine_wait := next_wait;
    engine_quiet := next_quiet;
    decoder := next_decoder;
    decoder_slave := next_decoder_slave;
    response_ready := next_ready;
    response_error := next_error;
    response_tag := next_response_tag;
    for s: slave_t do
      owed[s] := next_owed[s];
      busy[s] := next_busy[s];
      busy_tag[s] := next_busy_tag[s];
      slave_ready[s] := next_slave_ready[s];
      slave_tag[s] := next_slave_tag[s];
    end;
  end;
end;

-- A slave with an answer to come is either the one the decoder waits on or
-- remembered, so its ready is never taken for a later access. A remembered
-- slave is one that still owes its ready, so no working slave is refused.
invariant "every pending ready is accounted for"
  forall s: slave_t do
    (busy[s] | slave_ready[s]) ->
      ((decoder = D_SLAVE & decoder_slave = s) | owed[s])
  end;

invariant "a remembered slave owes its ready"
  forall s: slave_t do
    owed[s] -> (busy[s] | slave_ready[s])
  end;
