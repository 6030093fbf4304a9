-- -----------------------------------------------------------------------------
-- pfe_messages.m
-- Engine message protocol across top and slices
-- -----------------------------------------------------------------------------

-- FAULT selects a broken variant for the must-fail runs:
--   0  the specified engine
--   1  a fence is taken while FENCE_GROUPS-1 closed groups wait
--   2  the quiet time ends before every pre-reset acknowledgment arrived
--   3  an acknowledgment counts for a tag whose request is still queued
--   4  every functional port closes at the BIST start request
--   5  the mesh repeats an acknowledgment after its tag is reused
const
  FAULT          : 0;
  SLICES         : 2;
  FENCE_GROUPS   : 3;
  QUEUE_DEPTH    : 1;
  WORDS          : 2;
  TAGS           : 1;
  MAX_LINES      : 1;
  TABLE_SLOTS    : FENCE_GROUPS;
  LINE_LIMIT     : 8;

type
  SliceId        : 0..SLICES-1;
  GroupId        : 0..FENCE_GROUPS-1;
  TagId          : scalarset(TAGS);
  WordId         : scalarset(WORDS);
  LineCount      : 0..MAX_LINES;
  Unacked        : 0..LINE_LIMIT;
  QueueCount     : 0..QUEUE_DEPTH;
  TableCount     : 0..TABLE_SLOTS;
  WordCount      : 0..WORDS;
  TagCount       : 0..TAGS;
  Operation      : enum { OP_FLUSH, OP_FENCE, OP_CONFIG };
  SliceMode      : enum { MODE_CONFIG, MODE_QUIET, MODE_RUN };
  TagState       : enum { TAG_FREE, TAG_QUEUED, TAG_SENT, TAG_ACKED };
  LineState      : enum { LINE_NONE, LINE_OWED, LINE_ACKED };
  BistState      : enum { BIST_IDLE, BIST_WAIT };

  -- Broadcast entry in a slice command queue
  Entry : record
    op             : Operation;
    group          : GroupId;
    lines          : LineCount;
    software_group : GroupId;
  end;

  -- Range word: issued total, remaining count and flags
  Range : record
    active         : boolean;
    group          : GroupId;
    total          : LineCount;
    issued         : LineCount;
    remaining      : LineCount;
    failed         : boolean;
    software_group : GroupId;
  end;

  -- Tag table row with acknowledged and error bits
  TagEntry : record
    state          : TagState;
    word           : WordId;
    failed         : boolean;
  end;

  Slice : record
    mode           : SliceMode;
    queue          : array[0..QUEUE_DEPTH-1] of Entry;
    queue_count    : QueueCount;
    words          : array[WordId] of Range;
    walk           : array[0..WORDS-1] of WordId;
    walk_count     : WordCount;
    tags           : array[TagId] of TagEntry;
    issue          : array[0..TAGS-1] of TagId;
    issue_count    : TagCount;
    counter        : array[GroupId] of WordCount;
    closed         : array[GroupId] of boolean;
    group_failed   : array[GroupId] of boolean;
  end;

  -- A writeback request as the memory side sees it
  Request : record
    line           : LineState;
    stale          : boolean;
    software_group : GroupId;
  end;

var
  -- Top: intake, broadcast and fence tracker
  config_pending       : boolean;
  credits              : array[SliceId] of QueueCount;
  open_group           : GroupId;
  fence_table          : array[0..TABLE_SLOTS-1] of GroupId;
  fence_count          : TableCount;
  done                 : array[GroupId] of array[SliceId] of boolean;
  group_error          : array[GroupId] of boolean;
  bist                 : BistState;

  -- Slices
  slices               : array[SliceId] of Slice;

  -- Memory side
  mesh                 : array[SliceId] of array[TagId] of Request;

  -- Software reference: groups by its own count of fences
  software_open        : GroupId;
  software_fences      : array[0..TABLE_SLOTS-1] of GroupId;
  software_fence_count : TableCount;
  software_unacked     : array[GroupId] of Unacked;
  software_error       : array[GroupId] of boolean;

  -- Environment budgets: one error response in flight, one core reset
  error_token          : boolean;
  resets_left          : 0..1;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function NextGroup(g : GroupId) : GroupId;
begin
  return (g + 1) % FENCE_GROUPS;
end;

function CommandReady() : boolean;
var
  limit : TableCount;
begin
  limit := FENCE_GROUPS - 1;
  if FAULT = 1 then
    limit := FENCE_GROUPS;
  endif;
  return !config_pending & bist = BIST_IDLE & fence_count < limit &
         forall s : SliceId do credits[s] > 0 endforall;
end;

-- Writeback link and record port
function PortsOpen() : boolean;
begin
  return FAULT != 4 | bist = BIST_IDLE;
end;

function GroupWaits(g : GroupId) : boolean;
begin
  return exists i : 0..TABLE_SLOTS-1 do
    i < fence_count & fence_table[i] = g
  endexists;
end;

function EngineIdle() : boolean;
begin
  return !config_pending & fence_count = 0 &
         forall s : SliceId do
           slices[s].queue_count = 0 &
           (forall w : WordId do !slices[s].words[w].active endforall) &
           (forall t : TagId do slices[s].tags[t].state = TAG_FREE endforall)
         endforall;
end;

-- Slice 1 is cut down to one range word
function WordLimit(s : SliceId) : WordCount;
begin
  if s = 0 then
    return WORDS;
  endif;
  return 1;
end;

function ActiveWords(s : SliceId) : WordCount;
var
  n : WordCount;
begin
  n := 0;
  for w : WordId do
    if slices[s].words[w].active then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function RangesInGroup(s : SliceId; g : GroupId) : WordCount;
var
  n : WordCount;
begin
  n := 0;
  for w : WordId do
    if slices[s].words[w].active then
      if slices[s].words[w].group = g then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function TagsOnWord(s : SliceId; w : WordId) : TagCount;
var
  n : TagCount;
begin
  n := 0;
  for t : TagId do
    if slices[s].tags[t].state != TAG_FREE then
      if slices[s].tags[t].word = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function GroupsDistinct() : boolean;
begin
  return forall i : 0..TABLE_SLOTS-1 do
    i < fence_count ->
      fence_table[i] != open_group &
      (forall j : 0..TABLE_SLOTS-1 do
         j < fence_count & j != i -> fence_table[j] != fence_table[i]
       endforall)
  endforall;
end;

-- -----------------------------------------------------------------------------
-- State changes
-- -----------------------------------------------------------------------------

procedure FreeWord(s : SliceId; w : WordId);
begin
  undefine slices[s].words[w];
  slices[s].words[w].active := false;
end;

procedure FreeTag(s : SliceId; t : TagId);
begin
  undefine slices[s].tags[t];
  slices[s].tags[t].state := TAG_FREE;
end;

-- An entry leaves the slice queue and its credit returns to the top
procedure PopQueue(s : SliceId);
begin
  alias q : slices[s] do
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < q.queue_count then
        q.queue[i] := q.queue[i+1];
      endif;
    endfor;
    undefine q.queue[q.queue_count-1];
    q.queue_count := q.queue_count - 1;
  endalias;
  credits[s] := credits[s] + 1;
end;

-- Acknowledgment merger: only a sent line outside the quiet time counts
procedure TakeAck(s : SliceId; t : TagId; e : boolean);
begin
  alias slice : slices[s] do
    if slice.mode = MODE_RUN then
      if slice.tags[t].state = TAG_SENT |
         (FAULT = 3 & slice.tags[t].state = TAG_QUEUED) then
        slice.tags[t].state := TAG_ACKED;
        slice.tags[t].failed := e;
      endif;
    endif;
  endalias;
end;

-- Core reset: everything in the core domain is lost
procedure ResetEngine();
begin
  config_pending := true;
  open_group := 0;
  undefine fence_table;
  fence_count := 0;
  bist := BIST_IDLE;
  for g : GroupId do
    for s : SliceId do
      done[g][s] := false;
    endfor;
    group_error[g] := false;
  endfor;

  for s : SliceId do
    credits[s] := QUEUE_DEPTH;
    undefine slices[s];
    slices[s].mode := MODE_CONFIG;
    slices[s].queue_count := 0;
    slices[s].walk_count := 0;
    slices[s].issue_count := 0;
    for w : WordId do
      slices[s].words[w].active := false;
    endfor;
    for t : TagId do
      slices[s].tags[t].state := TAG_FREE;
    endfor;
    for g : GroupId do
      slices[s].counter[g] := 0;
      slices[s].closed[g] := false;
      slices[s].group_failed[g] := false;
    endfor;
  endfor;

  software_open := 0;
  undefine software_fences;
  software_fence_count := 0;
  for g : GroupId do
    software_unacked[g] := 0;
    software_error[g] := false;
  endfor;
  error_token := true;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  ResetEngine();
  for s : SliceId do
    for t : TagId do
      mesh[s][t].line := LINE_NONE;
      mesh[s][t].stale := false;
      undefine mesh[s][t].software_group;
    endfor;
  endfor;
  resets_left := 1;
end;

-- -----------------------------------------------------------------------------
-- Command intake and broadcast with credits
-- -----------------------------------------------------------------------------

-- One broadcast bus: an entry goes to every slice queue at once
procedure Broadcast(op : Operation; lines0 : LineCount; lines1 : LineCount);
begin
  for s : SliceId do
    alias q : slices[s] do
      assert q.queue_count < QUEUE_DEPTH "broadcast overruns a slice queue";
      alias entry : q.queue[q.queue_count] do
        entry.op := op;
        if op != OP_CONFIG then
          entry.group := open_group;
          entry.software_group := software_open;
        endif;
        if op = OP_FLUSH then
          if s = 0 then
            entry.lines := lines0;
          else
            entry.lines := lines1;
          endif;
        endif;
      endalias;
      q.queue_count := q.queue_count + 1;
    endalias;
    credits[s] := credits[s] - 1;
  endfor;
end;

-- The first broadcast after a core reset carries the quiet time
rule "top broadcasts the quiet time"
  config_pending &
  forall s : SliceId do credits[s] > 0 endforall
==>
begin
  Broadcast(OP_CONFIG, 0, 0);
  config_pending := false;
end;

ruleset lines0 : LineCount; lines1 : LineCount do
  rule "flush is accepted"
    CommandReady()
  ==>
  begin
    Broadcast(OP_FLUSH, lines0, lines1);
    software_unacked[software_open] := software_unacked[software_open] + lines0 + lines1;
  end;
endruleset;

rule "fence is accepted"
  CommandReady()
==>
begin
  Broadcast(OP_FENCE, 0, 0);

  -- the fence-order table is written in arrival order
  fence_table[fence_count] := open_group;
  fence_count := fence_count + 1;
  open_group := NextGroup(open_group);

  software_fences[software_fence_count] := software_open;
  software_fence_count := software_fence_count + 1;
  software_open := NextGroup(software_open);
  for i : 0..TABLE_SLOTS-1 do
    if i < software_fence_count then
      assert software_fences[i] != software_open
        "fence reopens a group that still waits for release";
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Slices
-- -----------------------------------------------------------------------------

ruleset s : SliceId do

  -- Command queue
  rule "slice takes the quiet time"
    slices[s].queue_count > 0 & slices[s].queue[0].op = OP_CONFIG
  ==>
  begin
    assert slices[s].mode = MODE_CONFIG "quiet time outside the reset sequence";
    slices[s].mode := MODE_QUIET;
    PopQueue(s);
  end;

  rule "slice takes a flush with no line here"
    slices[s].queue_count > 0 & slices[s].queue[0].op = OP_FLUSH &
    slices[s].queue[0].lines = 0
  ==>
  begin
    assert !slices[s].closed[slices[s].queue[0].group] "flush for a closed group";
    PopQueue(s);
  end;

  -- While no range word is free the flush stays queued and holds its credit
  ruleset w : WordId do
    rule "slice takes a flush"
      slices[s].queue_count > 0 & slices[s].queue[0].op = OP_FLUSH &
      slices[s].queue[0].lines > 0 & !slices[s].words[w].active &
      ActiveWords(s) < WordLimit(s)
    ==>
    var
      g : GroupId;
    begin
      alias slice : slices[s] do
        g := slice.queue[0].group;
        assert !slice.closed[g] "flush for a closed group";
        slice.words[w].active := true;
        slice.words[w].group := g;
        slice.words[w].total := slice.queue[0].lines;
        slice.words[w].issued := 0;
        slice.words[w].remaining := slice.queue[0].lines;
        slice.words[w].failed := false;
        slice.words[w].software_group := slice.queue[0].software_group;
        slice.walk[slice.walk_count] := w;
        slice.walk_count := slice.walk_count + 1;
        slice.counter[g] := slice.counter[g] + 1;
      endalias;
      PopQueue(s);
    end;
  endruleset;

  rule "slice takes a fence"
    slices[s].queue_count > 0 & slices[s].queue[0].op = OP_FENCE
  ==>
  begin
    alias slice : slices[s] do
      assert !slice.closed[slice.queue[0].group] "fence for a closed group";
      slice.closed[slice.queue[0].group] := true;
    endalias;
    PopQueue(s);
  end;

  -- Expander and tag allocator
  ruleset t : TagId do
    rule "slice allocates a tag for the next line"
      slices[s].walk_count > 0 & slices[s].tags[t].state = TAG_FREE
    ==>
    var
      w : WordId;
    begin
      alias slice : slices[s] do
        w := slice.walk[0];
        slice.tags[t].state := TAG_QUEUED;
        slice.tags[t].word := w;
        slice.words[w].issued := slice.words[w].issued + 1;
        if slice.words[w].issued = slice.words[w].total then
          for i : 0..WORDS-1 do
            if i + 1 < slice.walk_count then
              slice.walk[i] := slice.walk[i+1];
            endif;
          endfor;
          undefine slice.walk[slice.walk_count-1];
          slice.walk_count := slice.walk_count - 1;
        endif;
        slice.issue[slice.issue_count] := t;
        slice.issue_count := slice.issue_count + 1;
      endalias;
    end;
  endruleset;

  -- Writeback link, closed during the quiet time
  rule "writeback request transfers"
    slices[s].issue_count > 0 & slices[s].mode = MODE_RUN & PortsOpen()
  ==>
  var
    t : TagId;
  begin
    alias slice : slices[s] do
      t := slice.issue[0];
      assert slice.tags[t].state = TAG_QUEUED "issue queue holds a tag not queued";
      assert mesh[s][t].line = LINE_NONE "tag reused while its line is outstanding";
      mesh[s][t].line := LINE_OWED;
      mesh[s][t].software_group := slice.words[slice.tags[t].word].software_group;
      slice.tags[t].state := TAG_SENT;
      for i : 0..TAGS-1 do
        if i + 1 < slice.issue_count then
          slice.issue[i] := slice.issue[i+1];
        endif;
      endfor;
      undefine slice.issue[slice.issue_count-1];
      slice.issue_count := slice.issue_count - 1;
    endalias;
  end;

  rule "quiet time ends"
    slices[s].mode = MODE_QUIET &
    (FAULT = 2 | forall t : TagId do !mesh[s][t].stale endforall)
  ==>
  begin
    slices[s].mode := MODE_RUN;
  end;

  -- Retire: one tag, its range and the group counter
  ruleset t : TagId do
    rule "slice retires a line"
      slices[s].tags[t].state = TAG_ACKED
    ==>
    var
      w : WordId;
      g : GroupId;
    begin
      alias slice : slices[s] do
        w := slice.tags[t].word;
        assert slice.words[w].active "retire into a free range word";
        assert slice.words[w].remaining > 0 "remaining count underflows";
        slice.words[w].remaining := slice.words[w].remaining - 1;
        if slice.tags[t].failed then
          slice.words[w].failed := true;
        endif;
        FreeTag(s, t);
        if mesh[s][t].line = LINE_ACKED then
          mesh[s][t].line := LINE_NONE;
          undefine mesh[s][t].software_group;
        endif;

        if slice.words[w].remaining = 0 then
          assert slice.words[w].issued = slice.words[w].total
            "range completes before its walk ends";
          g := slice.words[w].group;
          assert slice.counter[g] > 0 "group counter underflows";
          slice.counter[g] := slice.counter[g] - 1;
          if slice.words[w].failed then
            slice.group_failed[g] := true;
          endif;
          FreeWord(s, w);
        endif;
      endalias;
    end;
  endruleset;

  -- Drain event, then the group flags clear
  ruleset g : GroupId do
    rule "slice drains a group"
      slices[s].closed[g] & slices[s].counter[g] = 0
    ==>
    begin
      assert GroupWaits(g) & !done[g][s] "drain event for a group that does not wait";
      done[g][s] := true;
      if slices[s].group_failed[g] then
        group_error[g] := true;
      endif;
      slices[s].closed[g] := false;
      slices[s].group_failed[g] := false;
    end;
  endruleset;

endruleset;

-- -----------------------------------------------------------------------------
-- Memory side
-- -----------------------------------------------------------------------------

ruleset s : SliceId; t : TagId; e : boolean do

  rule "line is written back and acknowledged"
    mesh[s][t].line = LINE_OWED & (e -> error_token)
  ==>
  begin
    alias group : mesh[s][t].software_group do
      assert software_unacked[group] > 0 "reference line count";
      software_unacked[group] := software_unacked[group] - 1;
      if e then
        software_error[group] := true;
        error_token := false;
      endif;
    endalias;
    mesh[s][t].line := LINE_ACKED;
    TakeAck(s, t, e);
  end;

  -- A stray acknowledgment names a tag with no line owed
  rule "stray acknowledgment"
    FAULT = 5 | mesh[s][t].line != LINE_OWED
  ==>
  begin
    TakeAck(s, t, e);
  end;

  rule "acknowledgment from before the core reset"
    mesh[s][t].stale
  ==>
  begin
    mesh[s][t].stale := false;
    TakeAck(s, t, e);
  end;

endruleset;

-- -----------------------------------------------------------------------------
-- Fence tracker and completion records
-- -----------------------------------------------------------------------------

-- Release and the record port are one step: a group counts as waiting
-- until its record has left.
rule "oldest group is released and its record sent"
  fence_count > 0 & PortsOpen() &
  forall s : SliceId do done[fence_table[0]][s] endforall
==>
var
  g : GroupId;
begin
  g := fence_table[0];
  assert software_fence_count > 0 "record without a fence";
  assert software_fences[0] = g "record out of fence order";
  assert software_unacked[g] = 0 "record before every line of its group is durable";
  assert software_error[g] = group_error[g] "record error flag";
  if software_error[g] then
    error_token := true;
  endif;
  software_error[g] := false;
  for s : SliceId do
    done[g][s] := false;
  endfor;
  group_error[g] := false;

  for i : 0..TABLE_SLOTS-1 do
    if i + 1 < fence_count then
      fence_table[i] := fence_table[i+1];
    endif;
  endfor;
  undefine fence_table[fence_count-1];
  fence_count := fence_count - 1;

  for i : 0..TABLE_SLOTS-1 do
    if i + 1 < software_fence_count then
      software_fences[i] := software_fences[i+1];
    endif;
  endfor;
  undefine software_fences[software_fence_count-1];
  software_fence_count := software_fence_count - 1;
end;

-- -----------------------------------------------------------------------------
-- BIST and core reset
-- -----------------------------------------------------------------------------

-- The start request closes the intake, then March C- waits for an idle engine
-- while the open group stays open
rule "TAP requests a BIST run"
  bist = BIST_IDLE
==>
begin
  bist := BIST_WAIT;
end;

rule "BIST runs March C- and ends"
  bist = BIST_WAIT & EngineIdle()
==>
begin
  for s : SliceId do
    for t : TagId do
      assert mesh[s][t].line = LINE_NONE "March C- overwrites a live tag";
    endfor;
  endfor;
  bist := BIST_IDLE;
end;

-- One reset is enough to reach every mix of stale acknowledgments and new
-- tags, and it keeps the liveness checks from leaning on a reset.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  for s : SliceId do
    for t : TagId do
      if mesh[s][t].line = LINE_OWED then
        mesh[s][t].stale := true;
      endif;
      mesh[s][t].line := LINE_NONE;
      undefine mesh[s][t].software_group;
    endfor;
  endfor;
  ResetEngine();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits match the free slice queue entries"
  forall s : SliceId do
    credits[s] + slices[s].queue_count = QUEUE_DEPTH
  endforall;

invariant "at most FENCE_GROUPS-1 closed groups wait"
  fence_count <= FENCE_GROUPS - 1;

invariant "groups in flight are distinct"
  GroupsDistinct();

invariant "group counter holds the live ranges"
  forall s : SliceId do
    forall g : GroupId do
      slices[s].counter[g] = RangesInGroup(s, g)
    endforall
  endforall;

invariant "range lines issued and not retired match its tags"
  forall s : SliceId do
    forall w : WordId do
      slices[s].words[w].active ->
        slices[s].words[w].issued -
        (slices[s].words[w].total - slices[s].words[w].remaining) = TagsOnWord(s, w)
    endforall
  endforall;

invariant "every tag in use points at a live range"
  forall s : SliceId do
    forall t : TagId do
      slices[s].tags[t].state != TAG_FREE ->
        slices[s].words[slices[s].tags[t].word].active
    endforall
  endforall;

invariant "a line retires only on its own acknowledgment"
  forall s : SliceId do
    forall t : TagId do
      ((slices[s].tags[t].state = TAG_SENT) = (mesh[s][t].line = LINE_OWED)) &
      ((slices[s].tags[t].state = TAG_ACKED) = (mesh[s][t].line = LINE_ACKED))
    endforall
  endforall;

liveness "every closed group is released"
  fence_count = 0;

liveness "every BIST run ends"
  bist = BIST_IDLE;

liveness "the quiet time ends"
  forall s : SliceId do slices[s].mode = MODE_RUN endforall;

cover "BIST waits while the open group has a line in flight"
  bist = BIST_WAIT &
  exists s : SliceId do
    exists w : WordId do
      slices[s].words[w].active & slices[s].words[w].group = open_group
    endexists
  endexists;

cover "a pre-reset acknowledgment is owed while its tag is reused"
  exists s : SliceId do
    exists t : TagId do
      mesh[s][t].stale & slices[s].tags[t].state = TAG_QUEUED
    endexists
  endexists;

cover "FENCE_GROUPS-1 closed groups wait"
  fence_count = FENCE_GROUPS - 1;

cover "a flush waits for a free range word"
  slices[0].queue_count > 0 & slices[0].queue[0].op = OP_FLUSH &
  slices[0].queue[0].lines > 0 & ActiveWords(0) = WordLimit(0);

cover "a group with an error response waits for release"
  fence_count > 0 & software_error[fence_table[0]];
