-- Vertex link, slot stream, clip tokens, fans and commit messages

const
  SLOT_COUNT: 2;
  GENERATION_COUNT: 2;
  LINK_DEPTH: 1;
  INTAKE_DEPTH: 2;
  CLASSIFIER_DEPTH: 1;
  REORDER_DEPTH: 2;
  CLIP_QUEUE_DEPTH: 2;
  FAN_VERTICES: 1;
  SEQUENCE_COUNT: 4;
  RING_RESETS: 1;

  -- Rule choices, set to the specified rules
  HOLD_IN_FLIGHT: 1;
  STALE_TO_CLIPPER: 1;
  CLIPPER_IN_ORDER: 1;
  WITHDRAWN_ABANDONED: 1;
  HOLDING_KEPT_IN_RING_RESET: 1;

type
  slot_t: scalarset(SLOT_COUNT);
  generation_t: 0..GENERATION_COUNT-1;
  sequence_t: 0..SEQUENCE_COUNT-1;
  owner_t: enum { Shader, Sent };
  slot_state_t: enum { Empty, Filling, Valid };
  entry_kind_t: enum { OutputVertex, Token };
  fan_kind_t: enum { FanVertex, FanEnd };
  ring_state_t: enum { RingIdle, Requesting, Withdrawing, RingReset };
  core_state_t: enum { CoreIdle, Draining, Acknowledged };

  vertex_message_t: record
    slot: slot_t;
    generation: generation_t;
  end;

  word_message_t: record
    slot: slot_t;
    generation: generation_t;
    release: boolean;
  end;

  -- A vertex is old when its outcode was computed under an earlier configuration
  copy_t: record
    stale: boolean;
    old: boolean;
  end;

  triangle_t: record
    sequence: sequence_t;
    stale: boolean;
    old: boolean;
  end;

  entry_t: record
    kind: entry_kind_t;
    sequence: sequence_t;
  end;

  fan_message_t: record
    kind: fan_kind_t;
    sequence: sequence_t;
  end;

var
  -- Shader export
  owner: array[slot_t] of owner_t;
  sent_generation: array[slot_t] of generation_t;

  -- Vertex link and intake
  vertex_link: array[0..LINK_DEPTH-1] of vertex_message_t;
  vertex_link_count: 0..LINK_DEPTH;
  intake: array[0..INTAKE_DEPTH-1] of vertex_message_t;
  intake_count: 0..INTAKE_DEPTH;

  -- Slots, with the protocol state that the flags stand for
  slot_state: array[slot_t] of slot_state_t;
  slot_stale: array[slot_t] of boolean;
  cache_generation: array[slot_t] of generation_t;
  cache_old: array[slot_t] of boolean;

  -- Slot stream and assembler
  word_link: array[0..LINK_DEPTH-1] of word_message_t;
  word_link_count: 0..LINK_DEPTH;
  held: 0..2;
  first_copy: copy_t;
  last_copy: copy_t;
  next_sequence: sequence_t;

  -- Classifier, reorder queue, clip queue and clipper
  classifier: array[0..CLASSIFIER_DEPTH-1] of triangle_t;
  classifier_count: 0..CLASSIFIER_DEPTH;
  reorder: array[0..REORDER_DEPTH-1] of entry_t;
  reorder_count: 0..REORDER_DEPTH;
  clip_queue: array[0..CLIP_QUEUE_DEPTH-1] of sequence_t;
  clip_queue_count: 0..CLIP_QUEUE_DEPTH;
  clipper_busy: boolean;
  clipper_sequence: sequence_t;
  clipper_remaining: 0..FAN_VERTICES;
  fan: fan_message_t;
  fan_full: boolean;

  -- Output
  next_output: sequence_t;

  -- Commit handshake
  ring_state: ring_state_t;
  ring_pending: boolean;
  ring_resets: 0..RING_RESETS;
  request: boolean;
  request_seen: boolean;
  acknowledge: boolean;
  acknowledge_seen: boolean;
  holding: boolean;
  core_state: core_state_t;
  applied: boolean;

  -- Shader export and the host have stopped, and the block must drain on its own
  quiet: boolean;

-- Drop the head of each queue
procedure pop_vertex_link();
begin
  for k := 0 to LINK_DEPTH-1 do
    if k < LINK_DEPTH-1 then
      vertex_link[k] := vertex_link[k+1];
    endif;
  endfor;
  undefine vertex_link[LINK_DEPTH-1];
  vertex_link_count := vertex_link_count - 1;
end;

procedure pop_word_link();
begin
  for k := 0 to LINK_DEPTH-1 do
    if k < LINK_DEPTH-1 then
      word_link[k] := word_link[k+1];
    endif;
  endfor;
  undefine word_link[LINK_DEPTH-1];
  word_link_count := word_link_count - 1;
end;

procedure pop_intake();
begin
  for k := 0 to INTAKE_DEPTH-1 do
    if k < INTAKE_DEPTH-1 then
      intake[k] := intake[k+1];
    endif;
  endfor;
  undefine intake[INTAKE_DEPTH-1];
  intake_count := intake_count - 1;
end;

procedure pop_classifier();
begin
  for k := 0 to CLASSIFIER_DEPTH-1 do
    if k < CLASSIFIER_DEPTH-1 then
      classifier[k] := classifier[k+1];
    endif;
  endfor;
  undefine classifier[CLASSIFIER_DEPTH-1];
  classifier_count := classifier_count - 1;
end;

procedure pop_reorder();
begin
  for k := 0 to REORDER_DEPTH-1 do
    if k < REORDER_DEPTH-1 then
      reorder[k] := reorder[k+1];
    endif;
  endfor;
  undefine reorder[REORDER_DEPTH-1];
  reorder_count := reorder_count - 1;
end;

procedure remove_clip_queue(i: 0..CLIP_QUEUE_DEPTH-1);
begin
  for k := 0 to CLIP_QUEUE_DEPTH-1 do
    if k >= i & k + 1 < clip_queue_count then
      clip_queue[k] := clip_queue[k+1];
    endif;
  endfor;
  undefine clip_queue[CLIP_QUEUE_DEPTH-1];
  clip_queue_count := clip_queue_count - 1;
end;

function in_flight(s: slot_t): boolean;
begin
  for k := 0 to INTAKE_DEPTH-1 do
    if k < intake_count then
      if intake[k].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function links_open(): boolean;
begin
  return core_state != Draining;
end;

function inside_empty(): boolean;
begin
  return vertex_link_count = 0 & word_link_count = 0 & intake_count = 0
    & classifier_count = 0 & reorder_count = 0 & clip_queue_count = 0
    & !clipper_busy & !fan_full;
end;

function add_sequence(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCE_COUNT;
end;

-- Shader export: vertex link

ruleset s: slot_t do
  rule "shader export sends a vertex"
    !quiet & owner[s] = Shader & links_open() & vertex_link_count < LINK_DEPTH
  ==>
  begin
    sent_generation[s] := (sent_generation[s] + 1) % GENERATION_COUNT;
    vertex_link[vertex_link_count].slot := s;
    vertex_link[vertex_link_count].generation := sent_generation[s];
    vertex_link_count := vertex_link_count + 1;
    owner[s] := Sent;
  end;
end;

-- Shader export: slot stream, one endless strip

ruleset s: slot_t; release: boolean do
  rule "shader export sends a slot word"
    !quiet & owner[s] = Sent & links_open() & word_link_count < LINK_DEPTH
  ==>
  begin
    word_link[word_link_count].slot := s;
    word_link[word_link_count].generation := sent_generation[s];
    word_link[word_link_count].release := release;
    word_link_count := word_link_count + 1;
    if release then
      owner[s] := Shader;
    endif;
  end;
end;

-- Intake entry

rule "intake takes a vertex"
  vertex_link_count > 0
  & slot_state[vertex_link[0].slot] != Valid
  & (HOLD_IN_FLIGHT = 0 | !in_flight(vertex_link[0].slot))
  & intake_count < INTAKE_DEPTH
==>
var
  v: vertex_message_t;
begin
  v := vertex_link[0];
  switch slot_state[v.slot]
  case Empty:
    slot_state[v.slot] := Filling;
  else
    error "vertex enters the intake for a slot that another vertex is filling";
  endswitch;
  intake[intake_count] := v;
  intake_count := intake_count + 1;
  pop_vertex_link();
end;

-- Intake cache write

rule "intake writes the vertex cache"
  intake_count > 0
==>
var
  v: vertex_message_t;
begin
  v := intake[0];
  switch slot_state[v.slot]
  case Filling:
    slot_state[v.slot] := Valid;
  case Empty:
    error "cache write for a slot that no vertex claimed";
  case Valid:
    error "cache write over a vertex that is not released";
  endswitch;
  cache_generation[v.slot] := v.generation;
  cache_old[v.slot] := false;
  slot_stale[v.slot] := false;
  pop_intake();
end;

-- Assembler

rule "assembler reads a slot word"
  word_link_count > 0
  & slot_state[word_link[0].slot] = Valid
  & (held < 2 | classifier_count < CLASSIFIER_DEPTH)
==>
var
  w: word_message_t;
  v: copy_t;
begin
  w := word_link[0];
  assert cache_generation[w.slot] = w.generation "slot word reads a vertex other than the one sent for it";
  v.stale := slot_stale[w.slot];
  v.old := cache_old[w.slot];
  if w.release then
    slot_state[w.slot] := Empty;
    slot_stale[w.slot] := false;
    undefine cache_generation[w.slot];
    undefine cache_old[w.slot];
  endif;
  pop_word_link();

  if held = 0 then
    first_copy := v;
    held := 1;
  elsif held = 1 then
    last_copy := v;
    held := 2;
  else
    classifier[classifier_count].sequence := next_sequence;
    classifier[classifier_count].stale := first_copy.stale | last_copy.stale | v.stale;
    classifier[classifier_count].old := first_copy.old | last_copy.old | v.old;
    classifier_count := classifier_count + 1;
    next_sequence := add_sequence(next_sequence);
    first_copy := last_copy;
    last_copy := v;
  endif;
end;

-- Classifier

ruleset clip: boolean do
  rule "classifier accepts or clips a triangle"
    classifier_count > 0
    & (clip | !classifier[0].stale | STALE_TO_CLIPPER = 0)
    & reorder_count < REORDER_DEPTH
    & (!clip | clip_queue_count < CLIP_QUEUE_DEPTH)
  ==>
  var
    t: triangle_t;
  begin
    t := classifier[0];
    if clip then
      reorder[reorder_count].kind := Token;
      clip_queue[clip_queue_count] := t.sequence;
      clip_queue_count := clip_queue_count + 1;
    else
      assert !t.old "triangle accepted by an outcode from an old configuration";
      reorder[reorder_count].kind := OutputVertex;
    endif;
    reorder[reorder_count].sequence := t.sequence;
    reorder_count := reorder_count + 1;
    pop_classifier();
  end;
end;

-- Clipper, one lane

ruleset i: 0..CLIP_QUEUE_DEPTH-1; vertices: 0..FAN_VERTICES do
  rule "clipper starts a triangle"
    !clipper_busy & i < clip_queue_count & (i = 0 | CLIPPER_IN_ORDER = 0)
  ==>
  begin
    clipper_busy := true;
    clipper_sequence := clip_queue[i];
    clipper_remaining := vertices;
    remove_clip_queue(i);
  end;
end;

rule "clipper sends a fan message"
  clipper_busy & !fan_full
==>
begin
  fan.sequence := clipper_sequence;
  if clipper_remaining > 0 then
    fan.kind := FanVertex;
    clipper_remaining := clipper_remaining - 1;
  else
    fan.kind := FanEnd;
    clipper_busy := false;
    undefine clipper_sequence;
    undefine clipper_remaining;
  endif;
  fan_full := true;
end;

-- Output to setup

rule "output sends an accepted vertex"
  reorder_count > 0 & reorder[0].kind = OutputVertex
==>
begin
  assert reorder[0].sequence = next_output "output leaves API order";
  next_output := add_sequence(next_output);
  pop_reorder();
end;

rule "output takes a fan message at a token"
  reorder_count > 0 & reorder[0].kind = Token & fan_full
==>
begin
  if fan.sequence != reorder[0].sequence then
    error "fan message for another triangle than the token at the head";
  endif;
  if fan.kind = FanEnd then
    assert reorder[0].sequence = next_output "output leaves API order";
    next_output := add_sequence(next_output);
    pop_reorder();
  endif;
  fan_full := false;
  undefine fan;
end;

-- Ring side of the commit handshake

rule "host commits a configuration"
  !quiet & ring_state != RingReset & !ring_pending
==>
begin
  ring_pending := true;
end;

rule "ring starts a commit request"
  ring_state = RingIdle & ring_pending & !acknowledge_seen
==>
begin
  assert !(core_state = Draining & request_seen) "holding register written while the core may read it";
  holding := true;
  applied := false;
  ring_pending := false;
  request := true;
  ring_state := Requesting;
end;

rule "ring samples the acknowledge"
  ring_state != RingReset & acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;
  switch ring_state
  case Requesting:
    if acknowledge_seen then
      assert applied "acknowledged commit was not applied";
      request := false;
      ring_state := Withdrawing;
    else
      error "acknowledge falls while the ring requests";
    endif;
  case Withdrawing:
    if acknowledge_seen then
      error "acknowledge rises while the ring withdraws";
    else
      ring_state := RingIdle;
    endif;
  case RingIdle:
    if acknowledge_seen then
      error "acknowledge rises with no request";
    endif;
  endswitch;
end;

rule "ring reset begins"
  !quiet & ring_resets < RING_RESETS & ring_state != RingReset
==>
begin
  ring_resets := ring_resets + 1;
  ring_state := RingReset;
  ring_pending := false;
  request := false;
  if HOLDING_KEPT_IN_RING_RESET = 0 then
    holding := false;
  endif;
end;

-- The minimum reset length lets the core see the request fall and drop its acknowledge
rule "ring reset ends"
  ring_state = RingReset & !request_seen & !(core_state = Acknowledged)
==>
begin
  ring_state := RingIdle;
  acknowledge_seen := acknowledge;
end;

-- Core side of the commit handshake

rule "core samples the request"
  request_seen != request
==>
begin
  request_seen := request;
  switch core_state
  case Draining:
    if !request_seen & WITHDRAWN_ABANDONED = 1 then
      core_state := CoreIdle;
    endif;
  case Acknowledged:
    if !request_seen then
      acknowledge := false;
      core_state := CoreIdle;
    else
      error "request rises while the core acknowledges";
    endif;
  endswitch;
end;

rule "core takes a commit request"
  core_state = CoreIdle & request_seen
==>
begin
  core_state := Draining;
end;

rule "core applies the commit"
  core_state = Draining & inside_empty()
==>
begin
  assert request_seen "core reads the holding register without a synchronized request";
  assert holding "core applies a configuration that was never committed";
  applied := true;

  -- Mark what was classified under the old configuration
  for s: slot_t do
    if slot_state[s] = Valid then
      slot_stale[s] := true;
      cache_old[s] := true;
    endif;
  endfor;
  if held >= 1 then
    first_copy.stale := true;
    first_copy.old := true;
  endif;
  if held = 2 then
    last_copy.stale := true;
    last_copy.old := true;
  endif;

  acknowledge := true;
  core_state := Acknowledged;
end;

startstate
begin
  for s: slot_t do
    owner[s] := Shader;
    sent_generation[s] := 0;
    slot_state[s] := Empty;
    slot_stale[s] := false;
    undefine cache_generation[s];
    undefine cache_old[s];
  endfor;
  undefine vertex_link;
  vertex_link_count := 0;
  undefine intake;
  intake_count := 0;
  undefine word_link;
  word_link_count := 0;
  held := 0;
  undefine first_copy;
  undefine last_copy;
  next_sequence := 0;
  undefine classifier;
  classifier_count := 0;
  undefine reorder;
  reorder_count := 0;
  undefine clip_queue;
  clip_queue_count := 0;
  clipper_busy := false;
  undefine clipper_sequence;
  undefine clipper_remaining;
  undefine fan;
  fan_full := false;
  next_output := 0;
  ring_state := RingIdle;
  ring_pending := false;
  ring_resets := 0;
  request := false;
  request_seen := false;
  acknowledge := false;
  acknowledge_seen := false;
  holding := false;
  core_state := CoreIdle;
  applied := false;
  quiet := false;
end;

-- Stop the senders, and resume once drained so that a drained state is no deadlock
rule "shader export and host stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "shader export and host resume"
  quiet & inside_empty() & core_state = CoreIdle & ring_state = RingIdle & !ring_pending
==>
begin
  quiet := false;
end;
