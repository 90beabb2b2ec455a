-- Shared cell buffer, message level: admission, cell lists, abort, egress lock, credits, port reset

const
  PARTS: 2;
  PATHS: 2;
  CELLS: 3;
  MAXPKT: 2;
  LIMIT: 2;
  TXDEPTH: 2;
  CREDMAX: 2;
  CAL: 2;
  ISO: 0;
  ISOSLOT: 0;
  SEQS: 1;

  -- Each FIX_ switch selects the rule that closes one counterexample. make
  -- model also runs every switch turned off and expects a failure.
  FIX_RESERVE: true;
  FIX_ABORT_RELEASE: true;
  FIX_OPEN_PARTITION: true;
  FIX_RESET_DROP_REST: true;
  FIX_RESET_CANCEL_FLIGHT: true;
  FIX_STALE_CREDIT: true;
  FIX_ISO_CONTINUE: true;

type
  part_t: 0..PARTS-1;
  path_t: 0..PATHS-1;
  cell_t: scalarset(CELLS);
  count_t: 0..CELLS;
  size_t: 1..MAXPKT;
  index_t: 0..MAXPKT-1;
  left_t: 0..MAXPKT;
  seq_t: 0..SEQS-1;
  slot_t: 0..CAL-1;
  tx_t: 0..TXDEPTH;
  credit_t: 0..CREDMAX;

  data_t: record
    source: part_t;
    seq: seq_t;
    index: index_t;
    cells: size_t;
  end;

  place_t: enum { Free, Listed, Flight };

  cell_rec: record
    place: place_t;
    path: path_t;
    data: data_t;
    first: boolean;
    last: boolean;
  end;

  kind_t: enum { NoMessage, CellMessage, AbortMessage };

  message_t: record
    kind: kind_t;
    path: path_t;
    first: boolean;
    last: boolean;
    data: data_t;
  end;

  sender_rec: record
    busy: boolean;
    path: path_t;
    cells: size_t;
    taken: left_t;
    seq: seq_t;
    message: message_t;
  end;

  packet_t: record
    source: part_t;
    seq: seq_t;
    cells: size_t;
  end;

  path_rec: record
    list: array [count_t] of cell_t;
    count: count_t;
    complete: count_t;
    open: boolean;
    owner: part_t;
    left: left_t;
    written: left_t;
    credits: credit_t;
    debt: 0..2;
    order: array [count_t] of packet_t;
    orders: count_t;
    granted: left_t;
  end;

  flight_rec: record
    cell: cell_t;
    drop: boolean;
  end;

  entry_rec: record
    first: boolean;
    last: boolean;
    path: path_t;
  end;


var
  cell: array [cell_t] of cell_rec;
  path: array [path_t] of path_rec;
  sender: array [part_t] of sender_rec;
  discard: array [part_t] of boolean;
  reserved: 0..CELLS;

  -- egress port 0, scheduler side
  lock: boolean;
  lock_path: path_t;
  lock_drop: boolean;
  space: tx_t;
  seen_reset: boolean;
  slot: slot_t;
  waited: 0..CAL;
  flight: array [count_t] of flight_rec;
  flights: count_t;

  -- egress port 0, partition and link partner side
  port_reset: boolean;
  ready: boolean;
  fifo: array [tx_t] of entry_rec;
  fifos: tx_t;
  unreported: array [path_t] of 0..2*CREDMAX;

  draining: boolean;

-- functions

function free_cells(): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if cell[c].place = Free then n := n + 1; endif;
  end;
  return n;
end;

function open_path(i: part_t): boolean;
begin
  return exists p: path_t do path[p].open & path[p].owner = i end;
end;

function packet_ready(p: path_t): boolean;
begin
  return path[p].count > 0 & cell[path[p].list[0]].first & path[p].complete > 0;
end;

function head_cells(p: path_t): size_t;
begin
  return cell[path[p].list[0]].data.cells;
end;

function first_grantable(p: path_t): boolean;
begin
  return !lock & packet_ready(p) & !seen_reset & space > 0
         & path[p].credits >= head_cells(p);
end;

function drop_grantable(p: path_t): boolean;
begin
  return !lock & packet_ready(p) & seen_reset;
end;

function continue_grantable(): boolean;
begin
  if !lock then return false; endif;
  if lock_drop then return true; endif;
  if space = 0 then return false; endif;
  if !FIX_ISO_CONTINUE & lock_path = ISO & slot != ISOSLOT then return false; endif;
  return true;
end;

function iso_turn(): boolean;
begin
  return slot = ISOSLOT | path[ISO].debt > 0;
end;

-- one grant per cycle: lock continuation, then isochronous, then bulk
function best_class(): 0..3;
begin
  if continue_grantable() then return 1; endif;
  if iso_turn() & (first_grantable(ISO) | drop_grantable(ISO)) then return 2; endif;
  if exists p: path_t do p != ISO & (first_grantable(p) | drop_grantable(p)) end then return 3; endif;
  return 0;
end;

function class_of(p: path_t): 2..3;
begin
  if p = ISO then return 2; endif;
  return 3;
end;

procedure clear_message(var m: message_t);
begin
  m.kind := NoMessage;
  undefine m.path;
  undefine m.first;
  undefine m.last;
  undefine m.data;
end;

procedure present_cell(i: part_t);
begin
  alias s: sender[i] do
    s.message.kind := CellMessage;
    s.message.path := s.path;
    s.message.first := s.taken = 0;
    s.message.last := s.taken = s.cells - 1;
    s.message.data.source := i;
    s.message.data.seq := s.seq;
    s.message.data.index := s.taken;
    s.message.data.cells := s.cells;
  end;
end;

procedure end_packet(i: part_t);
begin
  alias s: sender[i] do
    s.busy := false;
    undefine s.path;
    undefine s.cells;
    undefine s.taken;
    s.seq := (s.seq + 1) % SEQS;
    clear_message(s.message);
  end;
end;

procedure free_cell(c: cell_t);
begin
  cell[c].place := Free;
  undefine cell[c].path;
  undefine cell[c].data;
  undefine cell[c].first;
  undefine cell[c].last;
end;

procedure close_path(p: path_t);
begin
  path[p].open := false;
  undefine path[p].owner;
  path[p].left := 0;
  path[p].written := 0;
end;

procedure write_cell(p: path_t; m: message_t);
var c: cell_t;
    found: boolean;
begin
  found := false;
  for k: cell_t do
    if !found & cell[k].place = Free then c := k; found := true; endif;
  end;
  assert found "write finds no free cell";
  cell[c].place := Listed;
  cell[c].path := p;
  cell[c].data := m.data;
  cell[c].first := m.first;
  cell[c].last := m.last;
  path[p].list[path[p].count] := c;
  path[p].count := path[p].count + 1;
  path[p].written := path[p].written + 1;
  if path[p].left > 0 then
    path[p].left := path[p].left - 1;
    if FIX_RESERVE then reserved := reserved - 1; endif;
  endif;
end;

-- the buffer's reaction to one ing_ message from partition i
procedure take(i: part_t);
var m: message_t;
    p: path_t;
    n: size_t;
    room: boolean;
begin
  m := sender[i].message;
  p := m.path;

  if m.kind = CellMessage & m.first then
    if open_path(i) then error "first cell while this partition has a packet open"; endif;
    if discard[i] then error "first cell while the previous packet is discarded"; endif;
    n := m.data.cells;
    if FIX_RESERVE then
      room := free_cells() - reserved >= n & path[p].count + n <= LIMIT;
    else
      room := free_cells() > 0 & path[p].count + n <= LIMIT;
    endif;
    if FIX_OPEN_PARTITION & path[p].open then
      room := false;
    endif;
    if !room then
      discard[i] := !m.last;
    else
      path[p].open := true;
      path[p].owner := i;
      path[p].written := 0;
      if FIX_RESERVE then
        path[p].left := n;
        reserved := reserved + n;
      else
        path[p].left := n;
      endif;
      path[p].order[path[p].orders].source := i;
      path[p].order[path[p].orders].seq := m.data.seq;
      path[p].order[path[p].orders].cells := n;
      path[p].orders := path[p].orders + 1;
      write_cell(p, m);
      if m.last then
        path[p].complete := path[p].complete + 1;
        close_path(p);
      endif;
    endif;

  elsif m.kind = CellMessage then
    if discard[i] then
      discard[i] := !m.last;
    else
      if !(path[p].open & path[p].owner = i) then error "cell for a path with no packet open from this partition"; endif;
      if path[p].left = 0 then error "cell beyond the packet's cell count"; endif;
      write_cell(p, m);
      if m.last then
        if path[p].left != 0 then error "last cell before the packet's cell count"; endif;
        path[p].complete := path[p].complete + 1;
        close_path(p);
      endif;
    endif;

  else
    if discard[i] then
      discard[i] := false;
    else
      if !(path[p].open & path[p].owner = i) then error "abort with no packet open from this partition"; endif;
      for k := 1 to MAXPKT do
        if k <= path[p].written then
          free_cell(path[p].list[path[p].count - 1]);
          undefine path[p].list[path[p].count - 1];
          path[p].count := path[p].count - 1;
        endif;
      end;
      if FIX_ABORT_RELEASE & FIX_RESERVE then
        reserved := reserved - path[p].left;
      endif;
      path[p].orders := path[p].orders - 1;
      undefine path[p].order[path[p].orders];
      close_path(p);
    endif;
  endif;

  if m.kind = AbortMessage | m.last then
    end_packet(i);
  else
    sender[i].taken := sender[i].taken + 1;
    present_cell(i);
  endif;
end;

-- read the head cell of p towards egress port 0
procedure grant(p: path_t; drop: boolean);
var c: cell_t;
begin
  c := path[p].list[0];
  alias o: path[p].order[0] do
    assert path[p].orders > 0 "cell read with no admitted packet";
    assert cell[c].data.source = o.source & cell[c].data.seq = o.seq
           & cell[c].data.cells = o.cells "cell carries another packet's data";
    assert cell[c].data.index = path[p].granted "cell out of order within its packet";
  end;

  for k: count_t do
    if k + 1 < path[p].count then path[p].list[k] := path[p].list[k + 1]; endif;
  end;
  path[p].count := path[p].count - 1;
  undefine path[p].list[path[p].count];

  cell[c].place := Flight;
  flight[flights].cell := c;
  flight[flights].drop := drop;
  flights := flights + 1;
  if !drop then space := space - 1; endif;

  if cell[c].last then
    path[p].granted := 0;
    path[p].complete := path[p].complete - 1;
    for k: count_t do
      if k + 1 < path[p].orders then path[p].order[k] := path[p].order[k + 1]; endif;
    end;
    path[p].orders := path[p].orders - 1;
    undefine path[p].order[path[p].orders];
    lock := false;
    undefine lock_path;
    lock_drop := false;
  else
    path[p].granted := path[p].granted + 1;
    lock := true;
    lock_path := p;
    lock_drop := drop;
  endif;
end;

procedure end_cycle(pending: boolean; granted_continue: boolean; iso_in_slot: boolean);
begin
  if slot = ISOSLOT & !iso_in_slot & path[ISO].debt < 2 & packet_ready(ISO)
     & !(lock & lock_path = ISO) then
    path[ISO].debt := path[ISO].debt + 1;
  endif;
  if pending & !granted_continue then
    waited := waited + 1;
  else
    waited := 0;
  endif;
  slot := (slot + 1) % CAL;
end;

function owed(): 0..PATHS*MAXPKT;
var n: 0..PATHS*MAXPKT;
begin
  n := 0;
  for p: path_t do n := n + path[p].left; end;
  return n;
end;

function sent_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for k: count_t do
    if k < flights then
      if !flight[k].drop then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function in_transit(p: path_t): 0..CELLS+TXDEPTH;
var n: 0..CELLS+TXDEPTH;
begin
  n := 0;
  for k: count_t do
    if k < flights then
      if !flight[k].drop & cell[flight[k].cell].path = p then n := n + 1; endif;
    endif;
  end;
  for k: tx_t do
    if k < fifos then
      if fifo[k].path = p then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function still_locked(p: path_t): left_t;
begin
  if lock & !lock_drop & lock_path = p then
    return cell[path[p].list[0]].data.cells - path[p].granted;
  endif;
  return 0;
end;

function quiet(): boolean;
begin
  return reserved = 0 & flights = 0 & fifos = 0 & !lock
         & (forall c: cell_t do cell[c].place = Free end)
         & (forall p: path_t do !path[p].open end)
         & (forall i: part_t do !sender[i].busy & !discard[i] end);
end;

startstate "reset"
begin
  for c: cell_t do free_cell(c); end;
  for p: path_t do
    for k: count_t do undefine path[p].list[k]; undefine path[p].order[k]; end;
    path[p].count := 0;
    path[p].complete := 0;
    path[p].open := false;
    undefine path[p].owner;
    path[p].left := 0;
    path[p].written := 0;
    path[p].credits := CREDMAX;
    path[p].debt := 0;
    path[p].orders := 0;
    path[p].granted := 0;
    unreported[p] := 0;
  end;
  for i: part_t do
    sender[i].busy := false;
    undefine sender[i].path;
    undefine sender[i].cells;
    undefine sender[i].taken;
    sender[i].seq := 0;
    clear_message(sender[i].message);
    discard[i] := false;
  end;
  reserved := 0;
  lock := false;
  undefine lock_path;
  lock_drop := false;
  space := TXDEPTH;
  seen_reset := false;
  slot := 0;
  waited := 0;
  for k: count_t do undefine flight[k]; end;
  for k: tx_t do undefine fifo[k]; end;
  flights := 0;
  fifos := 0;
  port_reset := false;
  ready := true;
  draining := false;
end;

-- ingress: a partition starts, sends or cuts a packet
-- partition 1 sends only on path 1, which is enough for two partitions to meet
-- on one path
ruleset i: part_t; p: path_t; n: size_t do
  rule "partition starts a packet"
    !draining & !sender[i].busy & !(i = 0 & port_reset) & (i = 0 | p = 1)
  ==>
  begin
    sender[i].busy := true;
    sender[i].path := p;
    sender[i].cells := n;
    sender[i].taken := 0;
    present_cell(i);
  end;
end;

ruleset i: part_t do
  rule "partition cuts its packet"
    !draining & sender[i].busy & sender[i].taken > 0 & sender[i].message.kind = CellMessage
  ==>
  begin
    clear_message(sender[i].message);
    sender[i].message.kind := AbortMessage;
    sender[i].message.path := sender[i].path;
  end;

  rule "buffer takes a message"
    sender[i].message.kind != NoMessage
    & (FIX_RESERVE | sender[i].message.kind = AbortMessage | discard[i]
       | sender[i].message.first | free_cells() > 0)
  ==>
  begin
    take(i);
  end;
end;

-- scheduler cycle
ruleset p: path_t do
  rule "grant a first cell"
    best_class() = class_of(p) & (first_grantable(p) | drop_grantable(p))
  ==>
  var iso_slot: boolean;
  begin
    iso_slot := p = ISO & slot = ISOSLOT;
    if p = ISO & !iso_slot then path[ISO].debt := path[ISO].debt - 1; endif;
    if first_grantable(p) then
      path[p].credits := path[p].credits - head_cells(p);
      grant(p, false);
    else
      grant(p, true);
    endif;
    end_cycle(false, false, iso_slot);
  end;
end;

rule "grant the next cell of the locked packet"
  best_class() = 1
==>
var pending: boolean;
begin
  pending := lock & !lock_drop & space > 0;
  grant(lock_path, lock_drop);
  end_cycle(pending, true, false);
end;

rule "idle cycle"
  best_class() = 0
==>
begin
  end_cycle(lock & !lock_drop & space > 0, false, false);
end;

-- read pipeline delivers a granted cell to the partition
rule "cell reaches the tx FIFO"
  flights > 0
==>
var c: cell_t;
    d: boolean;
begin
  c := flight[0].cell;
  d := flight[0].drop;
  for k: count_t do
    if k + 1 < flights then flight[k] := flight[k + 1]; endif;
  end;
  flights := flights - 1;
  undefine flight[flights];

  if !d & ready then
    if fifos = TXDEPTH then error "tx FIFO overflow"; endif;
    fifo[fifos].first := cell[c].first;
    fifo[fifos].last := cell[c].last;
    fifo[fifos].path := cell[c].path;
    fifos := fifos + 1;
  endif;
  free_cell(c);
end;

-- port side sends a whole packet once its last cell is in the FIFO
rule "port sends a packet"
  fifos > 0 & !port_reset & (exists k: tx_t do k < fifos & fifo[k].last end)
==>
var p: path_t;
    done: boolean;
begin
  if !fifo[0].first then error "tx FIFO starts with a cell that is not a first cell"; endif;
  done := false;
  while !done do
    p := fifo[0].path;
    done := fifo[0].last;
    if unreported[p] = 2 * CREDMAX then error "link partner overflow"; endif;
    unreported[p] := unreported[p] + 1;
    for k: tx_t do
      if k + 1 < fifos then fifo[k] := fifo[k + 1]; endif;
    end;
    fifos := fifos - 1;
    undefine fifo[fifos];
    if !seen_reset then space := space + 1; endif;
  end;
end;


-- crd_ and egr_ready pass the same input register, so a report made after
-- the rise is never seen before it
ruleset p: path_t do
  rule "scheduler takes a credit report"
    unreported[p] > 0 & !(ready & seen_reset)
  ==>
  begin
    if !seen_reset then
      if path[p].credits + unreported[p] > CREDMAX then error "credits exceed the partner's buffer"; endif;
      path[p].credits := path[p].credits + unreported[p];
    endif;
    unreported[p] := 0;
  end;
end;

-- port reset: partition side first, the scheduler sees egr_ready fall a cycle later
rule "port 0 resets"
  !draining & !port_reset
==>
begin
  port_reset := true;
  ready := false;
  for k: tx_t do undefine fifo[k]; end;
  fifos := 0;
  if sender[0].busy then
    if sender[0].taken > 0 then
      clear_message(sender[0].message);
      sender[0].message.kind := AbortMessage;
      sender[0].message.path := sender[0].path;
    else
      end_packet(0);
    endif;
  endif;
  for p: path_t do
    if FIX_STALE_CREDIT then unreported[p] := 0; endif;
  end;
end;

rule "scheduler sees egr_ready fall"
  !ready & !seen_reset
==>
begin
  seen_reset := true;
  space := 0;
  for p: path_t do path[p].credits := 0; end;
  if lock then
    if FIX_RESET_DROP_REST then
      lock_drop := true;
    else
      lock := false;
      undefine lock_path;
      lock_drop := false;
    endif;
  endif;
  if FIX_RESET_CANCEL_FLIGHT then
    for k: count_t do
      if k < flights then flight[k].drop := true; endif;
    end;
  endif;
end;

rule "port 0 leaves reset"
  port_reset & seen_reset
==>
begin
  port_reset := false;
  ready := true;
  for p: path_t do unreported[p] := unreported[p] + CREDMAX; end;
end;

rule "scheduler sees egr_ready rise"
  ready & seen_reset
==>
begin
  seen_reset := false;
  space := TXDEPTH;
end;

-- drain check: no new packets, cuts or resets
rule "stop new traffic"
  !draining
==>
begin
  draining := true;
end;

rule "drained, traffic resumes"
  draining & quiet()
==>
begin
  draining := false;
end;

-- properties

invariant "every cell is free, listed once or in flight once"
  forall c: cell_t do
    (cell[c].place = Free
       -> (forall p: path_t do forall k: count_t do k < path[p].count -> path[p].list[k] != c end end)
          & (forall k: count_t do k < flights -> flight[k].cell != c end))
    & (cell[c].place = Listed
       -> (exists p: path_t do exists k: count_t do k < path[p].count & path[p].list[k] = c end end)
          & (forall p: path_t do forall k: count_t do forall j: count_t do
               j < path[p].count & k < j -> !(path[p].list[k] = c & path[p].list[j] = c) end end end)
          & (forall p: path_t do forall q: path_t do forall k: count_t do forall j: count_t do
               p < q & k < path[p].count & j < path[q].count -> !(path[p].list[k] = c & path[q].list[j] = c) end end end end)
          & (forall k: count_t do k < flights -> flight[k].cell != c end))
    & (cell[c].place = Flight
       -> (forall p: path_t do forall k: count_t do k < path[p].count -> path[p].list[k] != c end end)
          & (exists k: count_t do k < flights & flight[k].cell = c end))
  end;

invariant "a listed cell belongs to its list's path"
  forall p: path_t do forall k: count_t do
    k < path[p].count -> cell[path[p].list[k]].path = p
  end end;

invariant "reservation equals the cells still owed by open packets"
  !FIX_RESERVE | reserved = owed();

invariant "reserved cells are free"
  reserved <= free_cells();

invariant "path holds no more than its limit"
  forall p: path_t do path[p].count + path[p].left <= LIMIT end;

invariant "tx space matches the FIFO"
  seen_reset | !ready | space + fifos + sent_in_flight() = TXDEPTH;

invariant "a locked packet never waits for a slot"
  waited = 0;

invariant "link credits are conserved"
  port_reset | seen_reset | forall p: path_t do
    unreported[p] + path[p].credits + in_transit(p) + still_locked(p) = CREDMAX
  end;

liveness "every admitted packet leaves or is dropped"
  !draining | quiet();
