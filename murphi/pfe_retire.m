-- -----------------------------------------------------------------------------
-- pfe_retire.m
-- Slice retire pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- FAULT selects a broken variant for the must-fail runs:
--   0  the specified pipeline
--   1  no bypass of the count written in the previous cycle
--   2  issued-minus-acknowledged count, complete when the two are equal
--   3  first-update flag sampled in R1 and tested ahead of the bypass
const
  FAULT       : 0;
  TAGS        : 3;
  WORDS       : 2;
  GROUPS      : 2;
  MAX_LINES   : 3;
  ACK_MASKS   : 8;
  FENCE_INPUT : MAX_LINES + 1;

type
  TagId       : 0..TAGS-1;
  WordId      : 0..WORDS-1;
  GroupId     : 0..GROUPS-1;
  Count       : 0..MAX_LINES;
  RangeCount  : 0..WORDS;
  AckMask     : 0..ACK_MASKS-1;
  CommandIn   : 0..FENCE_INPUT;
  TagState    : enum { TAG_FREE, TAG_SENT, TAG_ACKED, TAG_RETIRING };

var
  -- Tag allocator, acknowledged bits and tag table
  tag_state       : array[TagId] of TagState;
  tag_table       : array[TagId] of WordId;

  -- Issued-count macro: line total and group
  issued_total    : array[WordId] of Count;
  issued_group    : array[WordId] of GroupId;

  -- Acknowledged-count macro: remaining lines
  acked_count     : array[WordId] of Count;

  -- Range flops
  range_active    : array[WordId] of boolean;
  first_update    : array[WordId] of boolean;

  -- Expander
  to_issue        : array[WordId] of Count;
  lines_issued    : array[WordId] of Count;
  walk            : array[0..WORDS-1] of WordId;
  walk_count      : RangeCount;

  -- R1: tag-table read data
  r1_valid        : boolean;
  r1_tag          : TagId;
  r1_word         : WordId;

  -- R2: count-macro read data
  r2_valid        : boolean;
  r2_tag          : TagId;
  r2_word         : WordId;
  r2_total        : Count;
  r2_group        : GroupId;
  r2_count        : Count;
  r2_first        : boolean;

  -- Count written at the last edge
  write_valid     : boolean;
  write_word      : WordId;
  write_count     : Count;

  -- R3: group counter decrement
  r3_valid        : boolean;
  r3_group        : GroupId;

  -- Group counters
  open_group      : GroupId;
  group_count     : array[GroupId] of RangeCount;
  group_closed    : array[GroupId] of boolean;

  -- Reference state
  ref_total       : array[WordId] of Count;
  ref_retired     : array[WordId] of Count;
  ref_group       : array[WordId] of GroupId;
  ref_open_ranges : array[GroupId] of RangeCount;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function AckBit(mask : AckMask; t : TagId) : boolean;
begin
  return ((mask >> t) & 1) = 1;
end;

function AnyAcked() : boolean;
begin
  return exists t : TagId do tag_state[t] = TAG_ACKED endexists;
end;

function AnyFreeWord() : boolean;
begin
  return exists w : WordId do !range_active[w] endexists;
end;

function NextGroup(g : GroupId) : GroupId;
begin
  return (g + 1) % GROUPS;
end;

function PendingDecrement(g : GroupId) : RangeCount;
begin
  if r3_valid then
    if r3_group = g then
      return 1;
    endif;
  endif;
  return 0;
end;

function TagsOnWord(w : WordId) : Count;
var
  n : Count;
begin
  n := 0;
  for t : TagId do
    if tag_state[t] != TAG_FREE then
      if tag_table[t] = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- -----------------------------------------------------------------------------
-- Start state after reset and BIST
-- -----------------------------------------------------------------------------

startstate
begin
  for t : TagId do
    tag_state[t] := TAG_FREE;
    undefine tag_table[t];
  endfor;

  -- BIST leaves the count macros cleared
  for w : WordId do
    undefine issued_total[w];
    undefine issued_group[w];
    acked_count[w] := 0;
    range_active[w] := false;
    first_update[w] := false;
    undefine to_issue[w];
    undefine lines_issued[w];
    undefine walk[w];
    undefine ref_total[w];
    undefine ref_retired[w];
    undefine ref_group[w];
  endfor;
  walk_count := 0;

  r1_valid := false;
  undefine r1_tag;
  undefine r1_word;

  r2_valid := false;
  undefine r2_tag;
  undefine r2_word;
  undefine r2_total;
  undefine r2_group;
  undefine r2_count;
  undefine r2_first;

  write_valid := false;
  undefine write_word;
  undefine write_count;

  r3_valid := false;
  undefine r3_group;

  open_group := 0;
  for g : GroupId do
    group_count[g] := 0;
    group_closed[g] := false;
    ref_open_ranges[g] := 0;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

-- Inputs of a cycle: the tags acknowledged on the three links (any subset of
-- the sent tags), wb_ready, the command at the head of the slice queue (0
-- none, 1 to MAX_LINES a flush with that many lines here, FENCE_INPUT a
-- fence), and the tag that the retire pick takes. The pick may take any
-- acknowledged tag, which covers every arbiter order.
ruleset acks : AckMask; ready : boolean; command : CommandIn; pick : TagId do
  rule "cycle"
    (forall t : TagId do AckBit(acks, t) -> tag_state[t] = TAG_SENT endforall) &
    (command = FENCE_INPUT -> !group_closed[NextGroup(open_group)]) &
    (command > 0 & command < FENCE_INPUT -> AnyFreeWord()) &
    (AnyAcked() -> tag_state[pick] = TAG_ACKED) &
    (!AnyAcked() -> pick = 0)
  ==>
  var
    pick_valid      : boolean;
    pick_word       : WordId;
    read_total      : Count;
    read_group      : GroupId;
    read_count      : Count;
    read_first      : boolean;
    word            : WordId;
    count           : Count;
    new_count       : Count;
    completed       : boolean;
    completed_group : GroupId;
    drain_valid     : boolean;
    drain_group     : GroupId;
    issue_valid     : boolean;
    issue_tag       : TagId;
    issue_word      : WordId;
    found_word      : boolean;
    new_word        : WordId;
  begin
    -- -------------------------------------------------------------------------
    -- Reads of the current state
    -- -------------------------------------------------------------------------

    -- R0 pick addresses the tag table
    pick_valid := AnyAcked();
    if pick_valid then
      pick_word := tag_table[pick];
    endif;

    -- R1 read data addresses both count macros. A macro returns the old word
    -- when the same word is written at this edge.
    if r1_valid then
      read_total := issued_total[r1_word];
      read_group := issued_group[r1_word];
      read_count := acked_count[r1_word];
      read_first := first_update[r1_word];
    endif;

    -- Drain pick from the group flops
    drain_valid := false;
    for g : GroupId do
      if !drain_valid & group_closed[g] & group_count[g] = 0 then
        drain_valid := true;
        drain_group := g;
      endif;
    endfor;

    -- Expander and tag allocator, find-first
    issue_valid := false;
    if ready & walk_count > 0 then
      for t : TagId do
        if !issue_valid & tag_state[t] = TAG_FREE then
          issue_valid := true;
          issue_tag := t;
        endif;
      endfor;
      issue_word := walk[0];
    endif;

    -- Range-word free list, find-first
    found_word := false;
    if command > 0 & command < FENCE_INPUT then
      for w : WordId do
        if !found_word & !range_active[w] then
          found_word := true;
          new_word := w;
        endif;
      endfor;
    endif;

    -- -------------------------------------------------------------------------
    -- R2 update, fixed to one cycle
    -- -------------------------------------------------------------------------

    completed := false;
    if r2_valid then
      word := r2_word;

      -- Count select: the bypass of the last write, then the first-update
      -- flag, then the macro. The two never meet, because a reused word's
      -- first update comes cycles after the write that completed it.
      if FAULT = 3 & r2_first then
        count := r2_total;
      elsif FAULT != 1 & write_valid & write_word = word then
        count := write_count;
      elsif FAULT != 3 & first_update[word] then
        if FAULT = 2 then
          count := 0;
        else
          count := r2_total;
        endif;
      else
        count := r2_count;
      endif;

      -- Decrement and zero test
      if FAULT = 2 then
        assert count < MAX_LINES "acknowledged count overflows";
        new_count := count + 1;
        completed := new_count = lines_issued[word];
      else
        assert count > 0 "remaining count underflows";
        new_count := count - 1;
        completed := new_count = 0;
      endif;

      -- Check against the lines retired so far
      ref_retired[word] := ref_retired[word] + 1;
      if completed then
        assert ref_retired[word] = ref_total[word]
          "range completes before all its lines are retired";
      else
        assert ref_retired[word] < ref_total[word]
          "range stays open after all its lines are retired";
      endif;

      -- Write back, clear the flag, free the tag
      acked_count[word] := new_count;
      first_update[word] := false;
      tag_state[r2_tag] := TAG_FREE;
      undefine tag_table[r2_tag];

      -- Completion frees the range word
      if completed then
        completed_group := r2_group;
        assert ref_open_ranges[ref_group[word]] > 0 "reference range count";
        ref_open_ranges[ref_group[word]] := ref_open_ranges[ref_group[word]] - 1;
        range_active[word] := false;
        undefine issued_total[word];
        undefine issued_group[word];
        undefine to_issue[word];
        undefine lines_issued[word];
        undefine ref_total[word];
        undefine ref_retired[word];
        undefine ref_group[word];
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- R3 group counter and drain
    -- -------------------------------------------------------------------------

    if r3_valid then
      assert group_count[r3_group] > 0 "group counter underflows";
      group_count[r3_group] := group_count[r3_group] - 1;
    endif;

    if drain_valid then
      assert ref_open_ranges[drain_group] = 0
        "group drains before all its ranges complete";
      group_closed[drain_group] := false;
    endif;

    -- -------------------------------------------------------------------------
    -- Expander issues one line
    -- -------------------------------------------------------------------------

    if issue_valid then
      tag_state[issue_tag] := TAG_SENT;
      tag_table[issue_tag] := issue_word;
      lines_issued[issue_word] := lines_issued[issue_word] + 1;
      to_issue[issue_word] := to_issue[issue_word] - 1;
      if to_issue[issue_word] = 0 then
        for i : 0..WORDS-1 do
          if i + 1 < walk_count then
            walk[i] := walk[i+1];
          endif;
        endfor;
        undefine walk[walk_count-1];
        walk_count := walk_count - 1;
      endif;
    endif;

    -- -------------------------------------------------------------------------
    -- Command acceptance
    -- -------------------------------------------------------------------------

    if found_word then
      issued_total[new_word] := command;
      issued_group[new_word] := open_group;
      range_active[new_word] := true;
      first_update[new_word] := true;
      to_issue[new_word] := command;
      lines_issued[new_word] := 0;
      walk[walk_count] := new_word;
      walk_count := walk_count + 1;
      group_count[open_group] := group_count[open_group] + 1;
      ref_total[new_word] := command;
      ref_retired[new_word] := 0;
      ref_group[new_word] := open_group;
      ref_open_ranges[open_group] := ref_open_ranges[open_group] + 1;
    elsif command = FENCE_INPUT then
      group_closed[open_group] := true;
      open_group := NextGroup(open_group);
    endif;

    -- -------------------------------------------------------------------------
    -- Acknowledged bits and retire pick
    -- -------------------------------------------------------------------------

    for t : TagId do
      if AckBit(acks, t) then
        tag_state[t] := TAG_ACKED;
      endif;
    endfor;

    if pick_valid then
      tag_state[pick] := TAG_RETIRING;
    endif;

    -- -------------------------------------------------------------------------
    -- Pipeline registers
    -- -------------------------------------------------------------------------

    if r2_valid then
      write_valid := true;
      write_word := r2_word;
      write_count := new_count;
    else
      write_valid := false;
      undefine write_word;
      undefine write_count;
    endif;

    if completed then
      r3_valid := true;
      r3_group := completed_group;
    else
      r3_valid := false;
      undefine r3_group;
    endif;

    if r1_valid then
      r2_valid := true;
      r2_tag := r1_tag;
      r2_word := r1_word;
      r2_total := read_total;
      r2_group := read_group;
      r2_count := read_count;
      if FAULT = 3 then
        r2_first := read_first;
      endif;
    else
      r2_valid := false;
      undefine r2_tag;
      undefine r2_word;
      undefine r2_total;
      undefine r2_group;
      undefine r2_count;
      undefine r2_first;
    endif;

    if pick_valid then
      r1_valid := true;
      r1_tag := pick;
      r1_word := pick_word;
    else
      r1_valid := false;
      undefine r1_tag;
      undefine r1_word;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "group counter holds the incomplete ranges"
  forall g : GroupId do
    group_count[g] = ref_open_ranges[g] + PendingDecrement(g)
  endforall;

invariant "outstanding tags match the lines issued and not retired"
  forall w : WordId do
    range_active[w] -> lines_issued[w] - ref_retired[w] = TagsOnWord(w)
  endforall;

invariant "every outstanding tag points at a live range"
  forall t : TagId do
    tag_state[t] != TAG_FREE -> range_active[tag_table[t]]
  endforall;

liveness "every range completes and every closed group drains"
  (forall w : WordId do !range_active[w] endforall) &
  (forall g : GroupId do !group_closed[g] endforall);

cover "an update takes its count from the bypass"
  r2_valid & write_valid & write_word = r2_word & !first_update[r2_word];

cover "three updates of one range are in flight"
  r1_valid & r2_valid & write_valid & r1_word = r2_word & r2_word = write_word;

cover "a line retires while its range walk is stalled"
  exists w : WordId do
    range_active[w] & to_issue[w] > 0 & ref_retired[w] > 0
  endexists;
