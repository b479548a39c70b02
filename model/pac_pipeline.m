-- Intake and assembler pipeline, cycle by cycle

const
  SLOT_COUNT: 2;
  GENERATION_COUNT: 2;
  PORT_DEPTH: 2;
  INTAKE_DEPTH: 4;
  DOWNSTREAM_DEPTH: 1;

  -- Rule choices, set to the specified rules
  HOLD_IN_FLIGHT: 1;
  RELEASE_WINS: 1;
  RELEASE_AFTER_READ: 1;
  RELEASE_SEEN_NEXT_CYCLE: 1;
  MARK_RETAINED_STALE: 1;
  COMMIT_WAITS_RETAINED: 0;
  COMMIT_WAITS_NO_VALID: 0;

  -- Shader export sends anything, or only the indexed list A B C C D A
  SCRIPT: 0;
  SCRIPT_VERTICES: 4;
  SCRIPT_WORDS: 6;

  -- Commit at any time, or only after this many words of the list with D not sent
  SCRIPT_COMMIT: 0;

type
  slot_t: scalarset(SLOT_COUNT);
  generation_t: 0..GENERATION_COUNT-1;
  topology_t: enum { List, Strip, Fan };
  owner_t: enum { Shader, Fresh, Sent };
  commit_t: enum { Open, Draining };
  word_kind_t: enum { Continue, ContinueRelease, RestartList, RestartStrip, RestartFan };
  script_vertex_t: 0..SCRIPT_VERTICES;
  script_word_t: 0..SCRIPT_WORDS;

  vertex_input_t: record
    present: boolean;
    slot: slot_t;
  end;

  word_input_t: record
    present: boolean;
    slot: slot_t;
    kind: word_kind_t;
  end;

  vertex_t: record
    slot: slot_t;
    generation: generation_t;
  end;

  intake_stage_t: record
    full: boolean;
    vertex: vertex_t;
  end;

  word_t: record
    slot: slot_t;
    generation: generation_t;
    release: boolean;
    restart: boolean;
    topology: topology_t;
  end;

  pending_t: record
    full: boolean;
    checked: boolean;
    word: word_t;
  end;

  -- A vertex is old when its outcode was computed under an earlier configuration
  copy_t: record
    stale: boolean;
    old: boolean;
  end;

var
  -- Shader export
  owner: array[slot_t] of owner_t;
  sent_generation: array[slot_t] of generation_t;

  -- Port buffers
  vertex_port: array[0..PORT_DEPTH-1] of vertex_t;
  vertex_count: 0..PORT_DEPTH;
  word_port: array[0..PORT_DEPTH-1] of word_t;
  word_count: 0..PORT_DEPTH;

  -- Intake, slot flags and vertex cache
  intake: array[1..INTAKE_DEPTH] of intake_stage_t;
  slot_valid: array[slot_t] of boolean;
  slot_stale: array[slot_t] of boolean;
  cache_generation: array[slot_t] of generation_t;
  cache_old: array[slot_t] of boolean;

  -- Assembler
  pending: pending_t;
  topology: topology_t;
  held: 0..2;
  first_copy: copy_t;
  last_copy: copy_t;

  -- Classifier onwards and the commit
  downstream: 0..DOWNSTREAM_DEPTH;
  commit: commit_t;

  -- Shader export has stopped sending and setup takes every triangle
  quiet: boolean;

  -- Progress through the indexed list
  script_vertex: script_vertex_t;
  script_word: script_word_t;
  script_name: array[slot_t] of script_vertex_t;
  triangles: 0..2;

function intake_empty(): boolean;
begin
  for k := 1 to INTAKE_DEPTH do
    if intake[k].full then
      return false;
    endif;
  endfor;
  return true;
end;

function in_flight(s: slot_t): boolean;
begin
  for k := 1 to INTAKE_DEPTH do
    if intake[k].full & intake[k].vertex.slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function any_valid(): boolean;
begin
  for s: slot_t do
    if slot_valid[s] then
      return true;
    endif;
  endfor;
  return false;
end;

function drained(): boolean;
begin
  if vertex_count > 0 | word_count > 0 | !intake_empty() then
    return false;
  endif;
  if pending.full | downstream > 0 then
    return false;
  endif;
  if COMMIT_WAITS_RETAINED = 1 & held > 0 then
    return false;
  endif;
  if COMMIT_WAITS_NO_VALID = 1 & any_valid() then
    return false;
  endif;
  return true;
end;

-- Check one triangle vertex against the configuration in force
procedure check_configuration(v: copy_t);
begin
  assert v.stale | !v.old
    "triangle uses a vertex classified under an old configuration without the stale mark";
end;

-- Add the fetched vertex to the list, strip or fan
procedure assemble(w: word_t; v: copy_t);
begin
  if w.restart then
    topology := w.topology;
    held := 0;
    undefine first_copy;
    undefine last_copy;
  endif;

  if held = 0 then
    first_copy := v;
    held := 1;
  elsif held = 1 then
    last_copy := v;
    held := 2;
  else
    check_configuration(first_copy);
    check_configuration(last_copy);
    check_configuration(v);
    downstream := downstream + 1;
    if SCRIPT = 1 then
      triangles := triangles + 1;
    endif;
    switch topology
    case List:
      held := 0;
      undefine first_copy;
      undefine last_copy;
    case Strip:
      first_copy := last_copy;
      last_copy := v;
    case Fan:
      last_copy := v;
    endswitch;
  endif;
end;

-- One clock cycle of the whole pipeline
procedure cycle(vertex_in: vertex_input_t; word_in: word_input_t; drain: boolean; commit_request: boolean);
var
  vertex_ready: boolean;
  word_ready: boolean;
  apply: boolean;
  writes: boolean;
  write: vertex_t;
  enter: boolean;
  entering: vertex_t;
  word: word_t;
  fetched: copy_t;
  issued: boolean;
  release: array[slot_t] of boolean;
  sent_word: word_t;
begin
  -- Sample the registered readies and the commit condition
  vertex_ready := vertex_count < PORT_DEPTH & commit = Open;
  word_ready := word_count < PORT_DEPTH & commit = Open;
  apply := commit = Draining & drained();
  for s: slot_t do
    release[s] := false;
  endfor;

  -- Pass a triangle on towards setup
  if drain then
    downstream := downstream - 1;
  endif;

  -- Look at the intake write stage
  writes := intake[INTAKE_DEPTH].full;
  undefine write;
  if writes then
    write := intake[INTAKE_DEPTH].vertex;
  endif;

  -- Issue the pending word by a cache read or the bypass
  issued := false;
  undefine fetched;
  if pending.full & (pending.word.restart | held < 2 | downstream < DOWNSTREAM_DEPTH) then
    word := pending.word;
    if slot_valid[word.slot] | pending.checked then
      assert !(writes & write.slot = word.slot)
        "cache read and write of one slot in one cycle";
      assert cache_generation[word.slot] = word.generation
        "slot word reads a vertex other than the one sent for it";
      fetched.stale := slot_stale[word.slot];
      fetched.old := cache_old[word.slot];
      issued := true;
    elsif writes & write.slot = word.slot then
      assert write.generation = word.generation
        "bypass forwards a vertex other than the one sent for it";
      fetched.stale := false;
      fetched.old := false;
      issued := true;
    endif;
    if issued then
      if word.release & !pending.checked then
        release[word.slot] := true;
      endif;
      assemble(word, fetched);
      pending.full := false;
      pending.checked := false;
      undefine pending.word;
    endif;
  endif;

  -- Decide the intake entry
  enter := false;
  undefine entering;
  if vertex_count > 0 then
    entering := vertex_port[0];
    enter := !slot_valid[entering.slot]
      | (RELEASE_SEEN_NEXT_CYCLE = 0 & release[entering.slot]);
    if HOLD_IN_FLIGHT = 1 & in_flight(entering.slot) then
      enter := false;
    endif;
  endif;

  -- Take the next slot word
  if !pending.full & word_count > 0 then
    pending.full := true;
    pending.word := word_port[0];
    if RELEASE_AFTER_READ = 0 & pending.word.release & slot_valid[pending.word.slot] then
      pending.checked := true;
      release[pending.word.slot] := true;
    endif;
    for k := 0 to PORT_DEPTH-1 do
      if k < PORT_DEPTH-1 then
        word_port[k] := word_port[k+1];
      endif;
    endfor;
    undefine word_port[PORT_DEPTH-1];
    word_count := word_count - 1;
  endif;

  -- Write the vertex cache and set the slot flags
  if writes then
    assert !slot_valid[write.slot] | release[write.slot]
      "intake overwrites a slot whose vertex is not released";
    cache_generation[write.slot] := write.generation;
    cache_old[write.slot] := false;
    slot_stale[write.slot] := false;
    slot_valid[write.slot] := true;
  endif;
  for s: slot_t do
    if release[s] & (!(writes & write.slot = s) | RELEASE_WINS = 1) then
      slot_valid[s] := false;
      if RELEASE_AFTER_READ = 1 then
        slot_stale[s] := false;
        undefine cache_generation[s];
        undefine cache_old[s];
      endif;
    endif;
  endfor;

  -- Advance the intake
  for k := INTAKE_DEPTH to 2 by -1 do
    intake[k] := intake[k-1];
  endfor;
  undefine intake[1];
  intake[1].full := false;
  if enter then
    intake[1].full := true;
    intake[1].vertex := entering;
    for k := 0 to PORT_DEPTH-1 do
      if k < PORT_DEPTH-1 then
        vertex_port[k] := vertex_port[k+1];
      endif;
    endfor;
    undefine vertex_port[PORT_DEPTH-1];
    vertex_count := vertex_count - 1;
  endif;

  -- Age last cycle's vertex handshakes
  for s: slot_t do
    if owner[s] = Fresh then
      owner[s] := Sent;
    endif;
  endfor;

  -- Accept a slot word
  if word_in.present then
    assert word_ready & owner[word_in.slot] = Sent "slot word offered against the link rules";
    sent_word.slot := word_in.slot;
    sent_word.generation := sent_generation[word_in.slot];
    sent_word.release := word_in.kind = ContinueRelease;
    sent_word.restart := word_in.kind != Continue & word_in.kind != ContinueRelease;
    switch word_in.kind
    case RestartStrip:
      sent_word.topology := Strip;
    case RestartFan:
      sent_word.topology := Fan;
    else
      sent_word.topology := List;
    endswitch;
    word_port[word_count] := sent_word;
    word_count := word_count + 1;
    if SCRIPT = 1 then
      script_word := script_word + 1;
    endif;
    if sent_word.release then
      owner[word_in.slot] := Shader;
    endif;
  endif;

  -- Accept a vertex
  if vertex_in.present then
    assert vertex_ready & owner[vertex_in.slot] = Shader "vertex offered against the link rules";
    sent_generation[vertex_in.slot] := (sent_generation[vertex_in.slot] + 1) % GENERATION_COUNT;
    vertex_port[vertex_count].slot := vertex_in.slot;
    vertex_port[vertex_count].generation := sent_generation[vertex_in.slot];
    vertex_count := vertex_count + 1;
    owner[vertex_in.slot] := Fresh;
    if SCRIPT = 1 then
      script_name[vertex_in.slot] := script_vertex;
      script_vertex := script_vertex + 1;
    endif;
  endif;

  -- Apply a commit or lower both readies for one
  if apply then
    assert intake_empty() & !pending.full "commit applied with vertices inside";
    for s: slot_t do
      if slot_valid[s] then
        slot_stale[s] := true;
        cache_old[s] := true;
      endif;
    endfor;
    if held >= 1 then
      first_copy.old := true;
    endif;
    if held = 2 then
      last_copy.old := true;
    endif;
    if MARK_RETAINED_STALE = 1 & held >= 1 then
      first_copy.stale := true;
    endif;
    if MARK_RETAINED_STALE = 1 & held = 2 then
      last_copy.stale := true;
    endif;
    commit := Open;
  elsif commit = Open & commit_request then
    commit := Draining;
  endif;
end;

-- Name the vertex of each word of the indexed list A B C C D A
function script_word_vertex(i: script_word_t): script_vertex_t;
begin
  switch i
  case 0, 5:
    return 0;
  case 1:
    return 1;
  case 2, 3:
    return 2;
  else
    return 3;
  endswitch;
end;

function script_word_kind(i: script_word_t): word_kind_t;
begin
  switch i
  case 0:
    return RestartList;
  case 2:
    return Continue;
  else
    return ContinueRelease;
  endswitch;
end;

function vertex_allowed(s: slot_t): boolean;
begin
  if SCRIPT = 1 & script_vertex = SCRIPT_VERTICES then
    return false;
  endif;
  return !quiet & vertex_count < PORT_DEPTH & commit = Open & owner[s] = Shader;
end;

function word_allowed(s: slot_t; kind: word_kind_t): boolean;
begin
  if SCRIPT = 1 then
    if script_word = SCRIPT_WORDS then
      return false;
    endif;
    if owner[s] != Sent then
      return false;
    endif;
    if script_name[s] != script_word_vertex(script_word) | kind != script_word_kind(script_word) then
      return false;
    endif;
  endif;
  return !quiet & word_count < PORT_DEPTH & commit = Open & owner[s] = Sent;
end;

function environment_allowed(drain: boolean; commit_request: boolean): boolean;
begin
  if SCRIPT = 1 & SCRIPT_COMMIT > 0 & commit_request then
    if script_word != SCRIPT_COMMIT | script_vertex != SCRIPT_VERTICES - 1 then
      return false;
    endif;
  endif;
  return !quiet & (!drain | downstream > 0) & (!commit_request | commit = Open);
end;

function idle(): boolean;
begin
  return commit = Open & vertex_count = 0 & word_count = 0 & intake_empty()
    & !pending.full & downstream = 0;
end;

-- Shader export, setup and ring choices for one cycle
ruleset drain: boolean; commit_request: boolean do

  rule "no handshake"
    environment_allowed(drain, commit_request)
  ==>
  var
    vertex_in: vertex_input_t;
    word_in: word_input_t;
  begin
    undefine vertex_in;
    vertex_in.present := false;
    undefine word_in;
    word_in.present := false;
    cycle(vertex_in, word_in, drain, commit_request);
  end;

  ruleset vertex_slot: slot_t do
    rule "vertex"
      environment_allowed(drain, commit_request) & vertex_allowed(vertex_slot)
    ==>
    var
      vertex_in: vertex_input_t;
      word_in: word_input_t;
    begin
      vertex_in.present := true;
      vertex_in.slot := vertex_slot;
      undefine word_in;
      word_in.present := false;
      cycle(vertex_in, word_in, drain, commit_request);
    end;
  end;

  ruleset word_slot: slot_t; kind: word_kind_t do
    rule "slot word"
      environment_allowed(drain, commit_request) & word_allowed(word_slot, kind)
    ==>
    var
      vertex_in: vertex_input_t;
      word_in: word_input_t;
    begin
      undefine vertex_in;
      vertex_in.present := false;
      word_in.present := true;
      word_in.slot := word_slot;
      word_in.kind := kind;
      cycle(vertex_in, word_in, drain, commit_request);
    end;
  end;

  ruleset vertex_slot: slot_t; word_slot: slot_t; kind: word_kind_t do
    rule "vertex and slot word"
      environment_allowed(drain, commit_request) & vertex_allowed(vertex_slot) & word_allowed(word_slot, kind)
    ==>
    var
      vertex_in: vertex_input_t;
      word_in: word_input_t;
    begin
      vertex_in.present := true;
      vertex_in.slot := vertex_slot;
      word_in.present := true;
      word_in.slot := word_slot;
      word_in.kind := kind;
      cycle(vertex_in, word_in, drain, commit_request);
    end;
  end;

end;

-- Stop shader export and let the block drain on its own
rule "shader export stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "cycle with shader export stopped"
  quiet
==>
var
  vertex_in: vertex_input_t;
  word_in: word_input_t;
begin
  undefine vertex_in;
  vertex_in.present := false;
  undefine word_in;
  word_in.present := false;
  cycle(vertex_in, word_in, downstream > 0, false);
end;

-- Resume once drained, which also marks the drained state as no deadlock
rule "shader export resumes"
  quiet & idle()
==>
begin
  if SCRIPT = 1 & script_word = SCRIPT_WORDS then
    assert triangles = 2 "indexed list does not complete both triangles";
  endif;
  quiet := false;
end;

startstate
begin
  for s: slot_t do
    owner[s] := Shader;
    sent_generation[s] := 0;
    slot_valid[s] := false;
    slot_stale[s] := false;
    undefine cache_generation[s];
    undefine cache_old[s];
  endfor;
  undefine vertex_port;
  vertex_count := 0;
  undefine word_port;
  word_count := 0;
  undefine intake;
  for k := 1 to INTAKE_DEPTH do
    intake[k].full := false;
  endfor;
  undefine pending;
  pending.full := false;
  pending.checked := false;
  topology := List;
  held := 0;
  undefine first_copy;
  undefine last_copy;
  downstream := 0;
  commit := Open;
  quiet := false;
  if SCRIPT = 1 then
    script_vertex := 0;
    script_word := 0;
    for s: slot_t do
      undefine script_name[s];
    endfor;
    triangles := 0;
  else
    undefine script_vertex;
    undefine script_word;
    undefine script_name;
    undefine triangles;
  endif;
end;
