const
  REGIONS: 2;
  ENGINES: 2;
  FIFO_DEPTH: 2;
  SKID_DEPTH: 3;
  IDS: 6;
  SKID_RULE: true;

type
  Region: 0..REGIONS-1;
  Engine: 0..ENGINES-1;
  TaskId: 0..IDS-1;

  Entry: record
    present: boolean;
    owner: Engine;
  end;

  -- the set as seen by the regions that collide on it
  DirectorySet: array [Region] of Entry;

  Access: enum { NoAccess, LookupRead, UpdateRead, UpdateWrite, InitWrite };

  MacroOutput: record
    access: Access;
    data: DirectorySet;
  end;

  Task: record
    valid: boolean;
    region: Region;
    id: TaskId;
    expected: Engine;
    set: DirectorySet;
  end;

  Result: record
    id: TaskId;
    engine: Engine;
  end;

  Operation: enum { SetOwner, Remove };

  Update: record
    op: Operation;
    region: Region;
    owner: Engine;
  end;

  UpdateState: enum { Idle, Decode, Encode, Write };

var
  initializing: boolean;
  directory: DirectorySet;
  macro_out: MacroOutput;

  fifo: array [0..FIFO_DEPTH-1] of Task;
  fifo_count: 0..FIFO_DEPTH;
  read_stage: Task;
  decode_stage: Task;
  skid: array [0..SKID_DEPTH-1] of Result;
  skid_count: 0..SKID_DEPTH;
  next_id: TaskId;
  next_out: TaskId;

  pending: Update;
  update_state: UpdateState;
  update: Update;
  update_set: DirectorySet;

function home(r: Region): Engine;
begin
  return r % ENGINES;
end;

function lookup(s: DirectorySet; r: Region): Engine;
begin
  if s[r].present then
    return s[r].owner;
  end;
  return home(r);
end;

function modify(old: DirectorySet; u: Update): DirectorySet;
var
  s: DirectorySet;
begin
  s := old;
  if u.op = SetOwner then
    s[u.region].present := true;
    s[u.region].owner := u.owner;
  else
    s[u.region].present := false;
    undefine s[u.region].owner;
  end;
  return s;
end;

procedure clear_task(var t: Task);
begin
  undefine t;
  t.valid := false;
end;

startstate
  initializing := true;
  undefine directory;
  macro_out.access := NoAccess;
  undefine macro_out.data;
  for i: 0..FIFO_DEPTH-1 do
    clear_task(fifo[i]);
  end;
  fifo_count := 0;
  clear_task(read_stage);
  clear_task(decode_stage);
  undefine skid;
  skid_count := 0;
  next_id := 0;
  next_out := 0;
  undefine pending;
  update_state := Idle;
  undefine update;
  undefine update_set;
end;

-- One rule is one core_clk cycle. The ruleset picks the inputs of the cycle: a task
-- arriving for a region (REGIONS means none), an update offered (the last value means
-- none), and whether the engine queue of the task at the skid head is at its threshold.
ruleset arrival: 0..REGIONS; offer: 0..REGIONS*(ENGINES+1); full: boolean do
  rule "cycle"
  var
    access: Access;
    inflight: 0..2;
    engine: Engine;
    stalled: boolean;
    ready: boolean;
  begin
    ready := !initializing;

    -- directory port grant
    inflight := 0;
    if read_stage.valid then
      inflight := inflight + 1;
    end;
    if decode_stage.valid then
      inflight := inflight + 1;
    end;
    if initializing then
      access := InitWrite;
    elsif update_state = Write then
      access := UpdateWrite;
    elsif update_state = Idle & !isundefined(pending.op) then
      access := UpdateRead;
    elsif fifo_count > 0 & (!SKID_RULE | skid_count + inflight + 1 <= SKID_DEPTH) then
      access := LookupRead;
    else
      access := NoAccess;
    end;

    -- skid head to its engine queue
    if skid_count > 0 then
      if !full then
        assert skid[0].id = next_out "tasks left the slice pipeline out of order";
        next_out := (next_out + 1) % IDS;
        for i: 0..SKID_DEPTH-2 do
          skid[i] := skid[i + 1];
        end;
        undefine skid[SKID_DEPTH - 1];
        skid_count := skid_count - 1;
      end;
    end;

    -- compare into the skid
    stalled := false;
    if decode_stage.valid then
      engine := lookup(decode_stage.set, decode_stage.region);
      assert engine = decode_stage.expected "task sent to an engine other than the owner at its read";
      if skid_count < SKID_DEPTH then
        skid[skid_count].id := decode_stage.id;
        skid[skid_count].engine := engine;
        skid_count := skid_count + 1;
        clear_task(decode_stage);
      else
        stalled := true;
      end;
    end;

    -- read data into the decode stage
    if macro_out.access = LookupRead then
      assert read_stage.valid "lookup read data with no task to take it";
    end;
    if read_stage.valid then
      if stalled then
        error "set read data lost behind a stalled lookup stage";
      end;
      if macro_out.access != LookupRead then
        error "lookup used read data that the macro drove unknown";
      end;
      decode_stage := read_stage;
      decode_stage.set := macro_out.data;
      clear_task(read_stage);
    end;

    -- update unit
    if macro_out.access = UpdateRead then
      assert update_state = Decode "update read data with no update to take it";
    end;
    switch update_state
    case Decode:
      if macro_out.access != UpdateRead then
        error "update used read data that the macro drove unknown";
      end;
      update_set := modify(macro_out.data, update);
      update_state := Encode;
    case Encode:
      update_state := Write;
    end;

    -- directory port access
    if access = NoAccess | access = UpdateWrite | access = InitWrite then
      undefine macro_out.data;
    else
      macro_out.data := directory;
    end;
    macro_out.access := access;
    switch access
    case InitWrite:
      for r: Region do
        directory[r].present := false;
        undefine directory[r].owner;
      end;
      initializing := false;
    case UpdateWrite:
      directory := update_set;
      update_state := Idle;
      undefine update;
      undefine update_set;
    case UpdateRead:
      update := pending;
      undefine pending;
      update_state := Decode;
    case LookupRead:
      read_stage := fifo[0];
      read_stage.expected := lookup(directory, read_stage.region);
      for i: 0..FIFO_DEPTH-2 do
        fifo[i] := fifo[i + 1];
      end;
      clear_task(fifo[FIFO_DEPTH - 1]);
      fifo_count := fifo_count - 1;
    end;

    -- inputs, held off while the directory initializes
    if arrival < REGIONS & ready & fifo_count < FIFO_DEPTH then
      fifo[fifo_count].valid := true;
      fifo[fifo_count].region := arrival;
      fifo[fifo_count].id := next_id;
      fifo_count := fifo_count + 1;
      next_id := (next_id + 1) % IDS;
    end;
    if offer < REGIONS * (ENGINES + 1) & ready & isundefined(pending.op) then
      pending.region := offer / (ENGINES + 1);
      if offer % (ENGINES + 1) = ENGINES then
        pending.op := Remove;
      else
        pending.op := SetOwner;
        pending.owner := offer % (ENGINES + 1);
      end;
    end;
  end;
end;

invariant "tasks in flight fit the skid"
  !SKID_RULE | skid_count + (read_stage.valid ? 1 : 0) + (decode_stage.valid ? 1 : 0) <= SKID_DEPTH;

liveness "a waiting task gets a lookup slot"
  fifo_count = 0 | macro_out.access = LookupRead;
