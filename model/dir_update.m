const
  WAYS: 4;
  TAGS: 5;
  OWNERS: 2;
  SEQUENCES: 2;
  UNCORRECTABLE_RULE: true;

type
  Tag: scalarset(TAGS);
  Owner: scalarset(OWNERS);
  WayIndex: 0..WAYS-1;
  WordIndex: 0..1;
  Sequence: 0..SEQUENCES-1;

  Way: record
    valid: boolean;
    tag: Tag;
    owner: Owner;
  end;

  DirectorySet: record
    way: array [WayIndex] of Way;
    victim: WayIndex;
    damaged: array [WordIndex] of boolean;
  end;

  Operation: enum { SetOwner, Remove, Foreign };

  Update: record
    op: Operation;
    tag: Tag;
    owner: Owner;
    sequence: Sequence;
  end;

  Entry: record
    present: boolean;
    owner: Owner;
  end;

  UnitState: enum { Idle, Reading, Writing };
  MessageKind: enum { ReadRequest, WriteRequest, ReadData, WriteDone };

  Message: record
    valid: boolean;
    kind: MessageKind;
    data: DirectorySet;
  end;

var
  directory: DirectorySet;
  expected: array [Tag] of Entry;
  pending: Update;
  next_accept: Sequence;
  next_apply: Sequence;
  unit_state: UnitState;
  unit_update: Update;
  to_port: Message;
  to_unit: Message;

function word_of(w: WayIndex): WordIndex;
begin
  return w / 2;
end;

function usable(s: DirectorySet; w: WayIndex): boolean;
begin
  return s.way[w].valid & !s.damaged[word_of(w)];
end;

function lookup(s: DirectorySet; t: Tag): Entry;
var
  result: Entry;
begin
  result.present := false;
  for w: WayIndex do
    if usable(s, w) then
      if s.way[w].tag = t then
        result.present := true;
        result.owner := s.way[w].owner;
      end;
    end;
  end;
  return result;
end;

function matches(s: DirectorySet; t: Tag): boolean;
var
  found: Entry;
begin
  found := lookup(s, t);
  if found.present != expected[t].present then
    return false;
  end;
  return !found.present | found.owner = expected[t].owner;
end;

procedure clear_way(var s: DirectorySet; w: WayIndex);
begin
  s.way[w].valid := false;
  undefine s.way[w].tag;
  undefine s.way[w].owner;
end;

function modify(old: DirectorySet; u: Update): DirectorySet;
var
  s: DirectorySet;
  hit: boolean;
  free: boolean;
  target: WayIndex;
begin
  s := old;

  -- uncorrectable words
  if UNCORRECTABLE_RULE then
    for word: WordIndex do
      if s.damaged[word] then
        clear_way(s, word * 2);
        clear_way(s, word * 2 + 1);
        if word = 0 then
          s.victim := 0;
        end;
      end;
    end;
  end;
  s.damaged[0] := false;
  s.damaged[1] := false;

  -- find the tag, else the lowest free way
  hit := false;
  free := false;
  for w: WayIndex do
    if !hit & s.way[w].valid then
      if s.way[w].tag = u.tag then
        hit := true;
        target := w;
      end;
    end;
  end;
  for w: WayIndex do
    if !hit & !free & !s.way[w].valid then
      free := true;
      target := w;
    end;
  end;

  if u.op = SetOwner then
    if !hit & !free then
      target := s.victim;
      s.victim := (s.victim + 1) % WAYS;
    end;
    s.way[target].valid := true;
    s.way[target].tag := u.tag;
    s.way[target].owner := u.owner;
  elsif u.op = Remove & hit then
    clear_way(s, target);
  end;
  return s;
end;

procedure commit(new: DirectorySet);
var
  full: boolean;
  present: boolean;
  lost: 0..TAGS;
  now: Entry;
begin
  assert unit_update.sequence = next_apply "update applied out of acceptance order";
  next_apply := (next_apply + 1) % SEQUENCES;

  -- eviction is allowed only for a set-owner that finds the set full
  full := true;
  for w: WayIndex do
    full := full & usable(directory, w);
  end;
  now := lookup(directory, unit_update.tag);
  present := now.present;

  directory := new;

  expected[unit_update.tag].present := (unit_update.op = SetOwner);
  if unit_update.op = SetOwner then
    expected[unit_update.tag].owner := unit_update.owner;
  else
    undefine expected[unit_update.tag].owner;
  end;

  lost := 0;
  for t: Tag do
    if t != unit_update.tag & expected[t].present then
      now := lookup(directory, t);
      if !now.present then
        lost := lost + 1;
        expected[t].present := false;
        undefine expected[t].owner;
      end;
    end;
  end;
  assert lost = 0 | (lost = 1 & unit_update.op = SetOwner & full & !present) "update lost an entry it had no reason to replace";
end;

startstate
  for w: WayIndex do
    clear_way(directory, w);
  end;
  directory.victim := 0;
  directory.damaged[0] := false;
  directory.damaged[1] := false;
  for t: Tag do
    expected[t].present := false;
    undefine expected[t].owner;
  end;
  undefine pending;
  next_accept := 0;
  next_apply := 0;
  unit_state := Idle;
  undefine unit_update;
  to_port.valid := false;
  undefine to_port.kind;
  undefine to_port.data;
  to_unit.valid := false;
  undefine to_unit.kind;
  undefine to_unit.data;
end;

-- coherence agent
ruleset op: Operation; t: Tag; o: Owner do
  rule "accept update"
    isundefined(pending.op)
  ==>
  begin
    pending.op := op;
    pending.sequence := next_accept;
    if op != Foreign then
      pending.tag := t;
    end;
    if op = SetOwner then
      pending.owner := o;
    end;
    next_accept := (next_accept + 1) % SEQUENCES;
  end;
end;

-- update unit
rule "start update"
  unit_state = Idle & !isundefined(pending.op) & !to_port.valid
==>
begin
  unit_update := pending;
  undefine pending;

  -- a foreign engine is dropped and counted without a directory slot
  if unit_update.op = Foreign then
    assert unit_update.sequence = next_apply "update dropped out of acceptance order";
    next_apply := (next_apply + 1) % SEQUENCES;
    undefine unit_update;
  else
    unit_state := Reading;
    to_port.valid := true;
    to_port.kind := ReadRequest;
  end;
end;

rule "unit takes response"
  to_unit.valid
==>
begin
  switch to_unit.kind
  case ReadData:
    if unit_state != Reading | to_port.valid then
      error "read data while no read is outstanding";
    end;
    to_port.valid := true;
    to_port.kind := WriteRequest;
    to_port.data := modify(to_unit.data, unit_update);
    unit_state := Writing;
  case WriteDone:
    if unit_state != Writing then
      error "write done while no write is outstanding";
    end;
    unit_state := Idle;
    undefine unit_update;
  else
    error "request kind on the response channel";
  end;
  to_unit.valid := false;
  undefine to_unit.kind;
  undefine to_unit.data;
end;

-- directory port
rule "port serves request"
  to_port.valid & !to_unit.valid
==>
begin
  switch to_port.kind
  case ReadRequest:
    to_unit.kind := ReadData;
    to_unit.data := directory;
  case WriteRequest:
    if unit_state != Writing then
      error "write request while no update is in flight";
    end;
    commit(to_port.data);
    to_unit.kind := WriteDone;
  else
    error "response kind on the request channel";
  end;
  to_unit.valid := true;
  to_port.valid := false;
  undefine to_port.kind;
  undefine to_port.data;
end;

-- uncorrectable error in a stored word
-- Damage is injected only while no update holds a read copy of the set. The update's
-- write would otherwise put good data back over it, which is correct but is not
-- followed by the expected map.
ruleset word: WordIndex; t: Tag do
  rule "damage word"
    unit_state = Idle & !directory.damaged[word]
  ==>
  begin
    for w: WayIndex do
      if word_of(w) = word & usable(directory, w) then
        expected[directory.way[w].tag].present := false;
        undefine expected[directory.way[w].tag].owner;
      end;
    end;
    directory.damaged[word] := true;
    if directory.way[word * 2].valid then
      directory.way[word * 2].tag := t;
    end;
  end;
end;

invariant "at most one usable way per tag"
  forall i: WayIndex do
    forall j: WayIndex do
      i < j & usable(directory, i) & usable(directory, j)
        -> directory.way[i].tag != directory.way[j].tag
    end
  end;

invariant "a lookup returns the owner of the last applied set-owner"
  forall t: Tag do
    matches(directory, t)
  end;

invariant "at most one update in flight"
  (unit_state = Idle) = isundefined(unit_update.op);
