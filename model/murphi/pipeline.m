-- Shared cell buffer, cycle by cycle: write pipeline W0 to W4, read pipeline R0 to R3,
-- path state, free list candidates, link words and the link write queue

const
  PATHS: 2;
  BANKS: 2;
  BANK0_CELLS: 2;
  BANK1_CELLS: 2;
  CELLS: BANK0_CELLS + BANK1_CELLS;
  QDEPTH: 2;
  SEQS: 2;

  -- FIX_ switches as in buffer_protocol.m: make model runs each one off and
  -- expects a failure
  FIX_HOLD_STALL: true;
  FIX_R3_NEXT: true;
  FIX_TAIL_LAST: true;

  -- admission reserves a free cell for every cell taken; off, the model also
  -- covers a write side that runs the free list dry
  RESERVED_ONLY: false;

type
  path_t: scalarset(PATHS);
  bank_t: 0..BANKS-1;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  seq_t: 0..SEQS-1;
  queue_t: 0..QDEPTH;

  data_t: record
    path: path_t;
    seq: seq_t;
    last: boolean;
  end;

  stage_rec: record
    valid: boolean;
    data: data_t;
  end;

  write_rec: record
    valid: boolean;
    cell: cell_t;
    data: data_t;
  end;

  link_rec: record
    next: cell_t;
    last: boolean;
  end;

  entry_rec: record
    cell: cell_t;
    link: link_rec;
  end;

  read_rec: record
    valid: boolean;
    path: path_t;
    cell: cell_t;
    data: data_t;
    link: link_rec;
  end;

  candidate_rec: record
    valid: boolean;
    cell: cell_t;
  end;

var
  -- write pipeline: stage[k] is the register after write stage k
  stage: array [0..2] of stage_rec;
  hold: stage_rec;
  stop: boolean;
  write: write_rec;

  -- read pipeline: read[k] is the register after read stage k
  read: array [0..2] of read_rec;

  -- path state
  head: array [path_t] of cell_t;
  tail: array [path_t] of cell_t;
  count: array [path_t] of count_t;
  tail_last: array [path_t] of boolean;

  -- free list
  free: array [cell_t] of boolean;
  candidate: array [bank_t] of candidate_rec;

  -- memories and link write queue
  data_word: array [cell_t] of data_t;
  link_word: array [cell_t] of link_rec;
  queue: array [0..QDEPTH-1] of entry_rec;
  queued: queue_t;

  -- checking only
  list: array [path_t] of array [0..CELLS-1] of cell_t;
  sent: array [path_t] of seq_t;
  expected: array [path_t] of seq_t;
  outstanding: array [path_t] of 0..CELLS+4;

function bank_of(c: cell_t): bank_t;
begin
  if c < BANK0_CELLS then return 0; endif;
  return 1;
end;

-- newest queue entry for cell c, or QDEPTH when there is none
function queue_find(c: cell_t): queue_t;
var found: queue_t;
begin
  found := QDEPTH;
  for k := 0 to QDEPTH-1 do
    if k < queued then
      if queue[k].cell = c then found := k; endif;
    endif;
  end;
  return found;
end;

procedure copy_link(var target: link_rec; c: cell_t);
begin
  if isundefined(link_word[c].next) then undefine target.next; else target.next := link_word[c].next; endif;
  if isundefined(link_word[c].last) then undefine target.last; else target.last := link_word[c].last; endif;
end;

procedure clear_stage(var s: stage_rec);
begin
  s.valid := false;
  undefine s.data;
end;

procedure clear_read(var r: read_rec);
begin
  r.valid := false;
  undefine r.path;
  undefine r.cell;
  undefine r.data;
  undefine r.link;
end;

function busy(p: path_t): boolean;
begin
  return exists k: 0..2 do read[k].valid & read[k].path = p end;
end;

function in_write(p: path_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for k := 0 to 2 do
    if stage[k].valid then
      if stage[k].data.path = p then n := n + 1; endif;
    endif;
  end;
  if hold.valid then
    if hold.data.path = p then n := n + 1; endif;
  endif;
  return n;
end;

function in_write_total(): 0..CELLS+4;
var n: 0..CELLS+4;
begin
  n := 0;
  for p: path_t do n := n + in_write(p); end;
  return n;
end;

function free_total(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if free[c] then n := n + 1; endif;
  end;
  return n;
end;

function listed(c: cell_t): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for p: path_t do
    for k := 0 to CELLS-1 do
      if k < count[p] then
        if list[p][k] = c then n := n + 1; endif;
      endif;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  for k := 0 to 2 do clear_stage(stage[k]); end;
  clear_stage(hold);
  stop := false;
  write.valid := false;
  undefine write.cell;
  undefine write.data;
  for k := 0 to 2 do clear_read(read[k]); end;
  for p: path_t do
    undefine head[p];
    undefine tail[p];
    count[p] := 0;
    undefine tail_last[p];
    for k := 0 to CELLS-1 do undefine list[p][k]; end;
    sent[p] := 0;
    expected[p] := 0;
    outstanding[p] := 0;
  end;
  for c: cell_t do
    free[c] := true;
    undefine data_word[c];
    undefine link_word[c];
  end;
  for b: bank_t do
    candidate[b].valid := true;
    candidate[b].cell := b * BANK0_CELLS;
  end;
  for k := 0 to QDEPTH-1 do undefine queue[k]; end;
  queued := 0;
end;

-- One rule firing is one core_clk cycle. The inputs of the cycle are whether
-- the arbiter takes a cell and for which path, whether a path is granted and
-- which, and the bank preferred when both banks are allowed. Every second cell
-- of a path is a last cell.
ruleset taking: boolean; take_path: path_t; granting: boolean; grant_path: path_t; prefer: bank_t do
rule "cycle"
  (!taking | (!stop & (!RESERVED_ONLY | in_write_total() < free_total())))
  & (!granting | (count[grant_path] > 0 & !busy(grant_path)))
==>
var
  lookup_valid: boolean;
  lookup_bank: bank_t;
  lookup_cell: cell_t;
  sram_valid: boolean;
  sram_bank: bank_t;
  new_read2: read_rec;
  retire: boolean;
  retire_path: path_t;
  retire_cell: cell_t;
  retire_next_valid: boolean;
  retire_next: cell_t;
  retire_last: boolean;
  placing: stage_rec;
  from_hold: boolean;
  placed: boolean;
  place_bank: bank_t;
  place_cell: cell_t;
  allowed: array [bank_t] of boolean;
  start_count: array [path_t] of count_t;
  start_tail: array [path_t] of cell_t;
  start_tail_last: array [path_t] of boolean;
  start_free: array [cell_t] of boolean;
  found: queue_t;
  written: array [bank_t] of boolean;
  stall: boolean;
  k: queue_t;
begin
  start_count := count;
  for p: path_t do
    if count[p] > 0 then
      start_tail[p] := tail[p];
      start_tail_last[p] := tail_last[p];
    else
      undefine start_tail[p];
      undefine start_tail_last[p];
    endif;
  end;
  start_free := free;

  -- read stage 1: head lookup, whose bank the write must avoid
  lookup_valid := read[0].valid;
  if lookup_valid then
    lookup_cell := head[read[0].path];
    lookup_bank := bank_of(lookup_cell);
  else
    undefine lookup_cell;
    undefine lookup_bank;
  endif;

  -- read stage 2: SRAM read of data and link word, queue checked first
  sram_valid := read[1].valid;
  clear_read(new_read2);
  if sram_valid then
    sram_bank := bank_of(read[1].cell);
    new_read2.valid := true;
    new_read2.path := read[1].path;
    new_read2.cell := read[1].cell;
    if isundefined(data_word[read[1].cell].path) then
      error "read of a cell whose data was never written";
    endif;
    new_read2.data := data_word[read[1].cell];
    found := queue_find(read[1].cell);
    if found < QDEPTH then
      new_read2.link := queue[found].link;
    else
      copy_link(new_read2.link, read[1].cell);
    endif;
  else
    undefine sram_bank;
  endif;

  -- read stage 3: link word reaches the path state, cell checked and freed
  retire := read[2].valid;
  retire_next_valid := false;
  if retire then
    retire_path := read[2].path;
    retire_cell := read[2].cell;
    assert retire_cell = list[retire_path][0] "read cell is not the head of its path";
    if start_count[retire_path] = 1 then
      if FIX_TAIL_LAST then
        retire_last := start_tail_last[retire_path];
      else
        if isundefined(read[2].link.last) then error "last flag read from an unwritten link word"; endif;
        retire_last := read[2].link.last;
      endif;
    else
      retire_next_valid := true;
      found := queue_find(retire_cell);
      if FIX_R3_NEXT & found < QDEPTH then
        retire_next := queue[found].link.next;
        retire_last := queue[found].link.last;
      else
        if isundefined(read[2].link.next) then error "next pointer read from an unwritten link word"; endif;
        retire_next := read[2].link.next;
        retire_last := read[2].link.last;
      endif;
    endif;
    if read[2].data.path != retire_path then error "cell carries another path's data"; endif;
    if read[2].data.seq != expected[retire_path] then error "cell lost, repeated or out of order"; endif;
    if read[2].data.last != retire_last then error "cell leaves with a wrong last flag"; endif;
  else
    undefine retire_path;
    undefine retire_cell;
  endif;

  -- write stage 4: SRAM write of the cell allocated last cycle
  if write.valid then
    if sram_valid & bank_of(write.cell) = sram_bank then error "read and write in one bank in one cycle"; endif;
    data_word[write.cell] := write.data;
  endif;

  -- link write queue: oldest entry for each link macro the read leaves idle
  for b: bank_t do written[b] := false; end;
  k := 0;
  while k < queued do
    if !written[bank_of(queue[k].cell)] & !(sram_valid & bank_of(queue[k].cell) = sram_bank) then
      written[bank_of(queue[k].cell)] := true;
      -- a late write into a freed cell is garbage until the cell is linked again
      if free[queue[k].cell] then
        undefine link_word[queue[k].cell];
      else
        link_word[queue[k].cell] := queue[k].link;
      endif;
      for j := 0 to QDEPTH-1 do
        if j >= k & j + 1 < queued then queue[j] := queue[j + 1]; endif;
      end;
      queued := queued - 1;
      undefine queue[queued];
    else
      k := k + 1;
    endif;
  end;

  -- write stage 3: allocation in a bank the read does not use
  from_hold := hold.valid;
  if from_hold then placing := hold; else placing := stage[2]; endif;
  placed := false;
  undefine place_cell;
  undefine place_bank;
  if placing.valid then
    for b: bank_t do
      allowed[b] := candidate[b].valid & !(lookup_valid & lookup_bank = b);
    end;
    if allowed[prefer] then
      placed := true;
      place_bank := prefer;
    elsif exists b: bank_t do allowed[b] end then
      placed := true;
      place_bank := 1 - prefer;
    endif;
  endif;

  write.valid := placed;
  if placed then
    place_cell := candidate[place_bank].cell;
    assert free[place_cell] "allocated cell is not free";
    free[place_cell] := false;
    write.cell := place_cell;
    write.data := placing.data;
    alias p: placing.data.path do
      if start_count[p] > 0 then
        if queued = QDEPTH then error "link write queue overflow"; endif;
        queue[queued].cell := start_tail[p];
        queue[queued].link.next := place_cell;
        queue[queued].link.last := start_tail_last[p];
        queued := queued + 1;
      else
        head[p] := place_cell;
      endif;
      tail[p] := place_cell;
      tail_last[p] := placing.data.last;
      list[p][count[p]] := place_cell;
      count[p] := count[p] + 1;
    end;
  else
    undefine write.cell;
    undefine write.data;
  endif;

  -- read stage 3 path state update, after the allocation of the same cycle
  if retire then
    for j := 0 to CELLS-2 do
      if j + 1 < count[retire_path] then list[retire_path][j] := list[retire_path][j + 1]; endif;
    end;
    count[retire_path] := count[retire_path] - 1;
    undefine list[retire_path][count[retire_path]];
    if count[retire_path] = 0 then
      undefine head[retire_path];
      undefine tail[retire_path];
      undefine tail_last[retire_path];
    elsif retire_next_valid then
      head[retire_path] := retire_next;
    elsif FIX_R3_NEXT then
      head[retire_path] := place_cell;
    else
      if isundefined(read[2].link.next) then error "next pointer read from an unwritten link word"; endif;
      head[retire_path] := read[2].link.next;
    endif;
    free[retire_cell] := true;
    undefine data_word[retire_cell];
    undefine link_word[retire_cell];
    expected[retire_path] := (expected[retire_path] + 1) % SEQS;
    outstanding[retire_path] := outstanding[retire_path] - 1;
  endif;

  -- write stages 0 to 2 and the holding register
  stall := false;
  if FIX_HOLD_STALL then
    if from_hold & !placed then
      stall := true;
    elsif from_hold then
      hold := stage[2];
    elsif stage[2].valid & !placed then
      hold := stage[2];
    endif;
  else
    if from_hold & placed then
      hold := stage[2];
    elsif !from_hold & stage[2].valid & !placed then
      hold := stage[2];
    endif;
  endif;
  if !hold.valid then clear_stage(hold); endif;

  if stall then
    if taking then error "arbiter takes a cell while the pipeline stalls"; endif;
  else
    stage[2] := stage[1];
    stage[1] := stage[0];
    if taking then
      stage[0].valid := true;
      stage[0].data.path := take_path;
      stage[0].data.seq := sent[take_path];
      stage[0].data.last := sent[take_path] = SEQS - 1;
      sent[take_path] := (sent[take_path] + 1) % SEQS;
      outstanding[take_path] := outstanding[take_path] + 1;
    else
      clear_stage(stage[0]);
    endif;
  endif;
  stop := hold.valid;

  -- free list candidates, refilled from the bitmap as it stood at the start of the cycle
  for b: bank_t do
    if !candidate[b].valid | (placed & place_bank = b) then
      candidate[b].valid := false;
      undefine candidate[b].cell;
      for c: cell_t do
        if !candidate[b].valid & bank_of(c) = b & start_free[c] & !(placed & place_cell = c) then
          candidate[b].valid := true;
          candidate[b].cell := c;
        endif;
      end;
    endif;
  end;

  -- read pipeline registers
  read[2] := new_read2;
  clear_read(read[1]);
  if lookup_valid then
    read[1].valid := true;
    read[1].path := read[0].path;
    read[1].cell := lookup_cell;
  endif;
  clear_read(read[0]);
  if granting then
    read[0].valid := true;
    read[0].path := grant_path;
  endif;
end;
end;

-- properties

invariant "every cell is free or listed exactly once"
  forall c: cell_t do
    (free[c] & listed(c) = 0) | (!free[c] & listed(c) = 1)
  end;

invariant "a candidate is a free cell of its bank"
  forall b: bank_t do
    candidate[b].valid -> (free[candidate[b].cell] & bank_of(candidate[b].cell) = b)
  end;

invariant "head and tail match the list"
  forall p: path_t do
    count[p] > 0 -> (head[p] = list[p][0] & tail[p] = list[p][count[p] - 1])
  end;

invariant "link words with the queue give each path's order"
  forall p: path_t do forall k := 0 to CELLS-2 do
    k + 1 < count[p] ->
      (queue_find(list[p][k]) < QDEPTH
         -> queue[queue_find(list[p][k])].link.next = list[p][k + 1])
      & (queue_find(list[p][k]) = QDEPTH
         -> (!isundefined(link_word[list[p][k]].next) & link_word[list[p][k]].next = list[p][k + 1]))
  end end;

invariant "no cell lost or duplicated"
  forall p: path_t do outstanding[p] = count[p] + in_write(p) end;
