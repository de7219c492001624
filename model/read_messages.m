-- Molecule-RPB read messages: two reads on one QP, two packets each

const
  READS: 2;
  SLOTS: 2;
  BANKS: 2;
  SEGS_PER_BANK: 2;
  SEGS: 4;
  PKTS: 2;
  BASES: 3;
  QUEUE: 2;
  FLOOR: 1;
  NONE: 2;

  -- switches that put back the faults the design avoids
  RELAXED_OPCODE: true;
  RELEASE_CLAIM: true;
  SUPPRESS_EXTRA: true;

type
  ReadId: 0..READS-1;
  Owner: 0..NONE;
  Slot: 0..SLOTS-1;
  Bank: 0..BANKS-1;
  SegIndex: 0..SEGS_PER_BANK-1;
  Seg: 0..SEGS-1;
  Pkt: 0..PKTS-1;
  Beats: 0..PKTS;
  Base: scalarset(BASES);
  Length: 1..2;
  Credits: 0..READS;
  QueueCount: 0..QUEUE;

  ReadState: enum { R_FREE, R_GRANTED, R_LIVE, R_RETIRED };

  Read: record
    state: ReadState;
    base: Base;
    length: Length;
    slot: Slot;
    chain: array [Pkt] of Seg;
    claimed: array [Pkt] of boolean;
    landed: array [Pkt] of boolean;
    sent: Beats;
    freed: boolean;
  end;

  QpEntry: record
    id: ReadId;
    base: Base;
  end;

  Desc: record
    good: boolean;
    base: Base;
    length: Length;
  end;

  CellKind: enum { C_EMPTY, C_GOOD, C_BAD };
  Cell: record
    kind: CellKind;
    base: Base;
    index: Pkt;
  end;

  -- how a packet arrives, from the transport's point of view
  PacketKind: enum { K_FIRST_SEND, K_RETRY, K_LATE_COPY, K_MALFORMED, K_LONG };


  -- life of one tag (its read's PSN range) as the transport and back end see it
  BaseState: enum { B_IDLE, B_SENT, B_LIVE, B_DRAINED, B_STALE };

  BackendRead: record
    busy: boolean;
    base: Base;
    next: Beats;
  end;

var
  -- block
  reads: array [ReadId] of Read;
  qp_row: array [Slot] of QpEntry;
  busy: array [Slot] of boolean;
  free_map: array [Bank] of array [SegIndex] of boolean;
  start_bank: Bank;
  queue: array [0..QUEUE-1] of Desc;
  queue_count: QueueCount;
  order: array [0..READS-1] of ReadId;
  order_count: 0..READS;
  credits_due: Credits;
  buffer: array [Seg] of array [Pkt] of Cell;

  -- ghost ownership of every segment
  owner: array [Seg] of Owner;

  -- transport
  credits: Credits;
  outstanding: 0..READS;
  base_state: array [Base] of BaseState;
  first_sent: array [Base] of array [Pkt] of boolean;

  -- back end
  backend: array [ReadId] of BackendRead;

  resets_left: 0..1;

-- geometry

function seg_bank(s: Seg): Bank;
begin
  return s / SEGS_PER_BANK;
end;

function seg_index(s: Seg): SegIndex;
begin
  return s % SEGS_PER_BANK;
end;

function make_seg(b: Bank; i: SegIndex): Seg;
begin
  return b * SEGS_PER_BANK + i;
end;

-- A one-segment read keeps both packets in rows 0 and 1 of its segment.
-- A two-segment read keeps packet p in row 0 of chain[p].
function beat_seg(r: ReadId; j: Pkt): Seg;
begin
  if reads[r].length = 1 then
    return reads[r].chain[0];
  else
    return reads[r].chain[j];
  end;
end;

function beat_row(r: ReadId; j: Pkt): Pkt;
begin
  if reads[r].length = 1 then
    return j;
  else
    return 0;
  end;
end;

function free_count(b: Bank): 0..SEGS_PER_BANK;
var count: 0..SEGS_PER_BANK;
begin
  count := 0;
  for i: SegIndex do
    if free_map[b][i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_total(): 0..SEGS;
var total: 0..SEGS;
begin
  total := 0;
  for b: Bank do
    total := total + free_count(b);
  end;
  return total;
end;

function lowest_free(b: Bank): SegIndex;
begin
  for i: SegIndex do
    if free_map[b][i] then
      return i;
    end;
  end;
  error "no free segment in bank";
end;

function reads_in_use(): 0..READS;
var count: 0..READS;
begin
  count := 0;
  for r: ReadId do
    if reads[r].state != R_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- per-read bookkeeping

procedure clear_cells(s: Seg);
begin
  for j: Pkt do
    buffer[s][j].kind := C_EMPTY;
    undefine buffer[s][j].base;
    undefine buffer[s][j].index;
  end;
end;

procedure clear_read(r: ReadId);
begin
  reads[r].state := R_FREE;
  undefine reads[r].base;
  undefine reads[r].length;
  undefine reads[r].slot;
  undefine reads[r].chain;
  undefine reads[r].claimed;
  undefine reads[r].landed;
  undefine reads[r].sent;
  undefine reads[r].freed;
end;

procedure write_cell(r: ReadId; j: Pkt; kind: CellKind; b: Base; p: Pkt);
var s: Seg;
begin
  s := beat_seg(r, j);
  assert owner[s] = r "placement into a segment the read does not own";
  buffer[s][beat_row(r, j)].kind := kind;
  if kind = C_GOOD then
    buffer[s][beat_row(r, j)].base := b;
    buffer[s][beat_row(r, j)].index := p;
  else
    undefine buffer[s][beat_row(r, j)].base;
    undefine buffer[s][beat_row(r, j)].index;
  end;
end;

procedure pop_queue();
begin
  queue[0] := queue[1];
  undefine queue[1];
  queue_count := queue_count - 1;
end;

procedure drop_order_entry(position: 0..READS-1);
begin
  for i: 0..READS-2 do
    if i >= position & i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

procedure reset_block();
begin
  for r: ReadId do
    clear_read(r);
  end;
  for s: Slot do
    busy[s] := false;
  end;
  for b: Bank do
    for i: SegIndex do
      free_map[b][i] := true;
    end;
  end;
  for s: Seg do
    owner[s] := NONE;
    clear_cells(s);
  end;
  start_bank := 0;
  undefine queue;
  queue_count := 0;
  undefine order;
  order_count := 0;
  credits_due := READS;
end;

-- match, as the match unit decides on a packet's first beat

-- Every read spans exactly PKTS PSNs from an aligned start, so rel < PKTS
-- reduces to the packet's range being the slot's range, and rel to p.
function match_slot(b: Base): Owner;
var id: ReadId;
begin
  for s: Slot do
    if busy[s] & !isundefined(qp_row[s].id) then
      id := qp_row[s].id;
      if reads[id].state = R_LIVE & reads[id].slot = s & qp_row[s].base = b then
        return id;
      end;
    end;
  end;
  return NONE;
end;

procedure receive_packet(b: Base; p: Pkt; kind: PacketKind);
var hit: Owner;
    r: ReadId;
    j: Pkt;
    good_opcode: boolean;
begin
  hit := match_slot(b);
  if hit != NONE then
    r := hit;
    j := p;
    if !reads[r].claimed[j] then
      -- A retry restarts its opcodes, so packet 1 comes back as Only.
      good_opcode := kind = K_FIRST_SEND | kind = K_LATE_COPY | (kind = K_RETRY & (RELAXED_OPCODE | p = 0));
      if good_opcode then
        assert !reads[r].landed[j] "packet placed twice";
        write_cell(r, j, C_GOOD, b, p);
        reads[r].claimed[j] := true;
        reads[r].landed[j] := true;
      else
        write_cell(r, j, C_BAD, b, p);
        if kind = K_LONG & !SUPPRESS_EXTRA & j + 1 < PKTS then
          write_cell(r, j + 1, C_BAD, b, p);
        end;
        reads[r].claimed[j] := !RELEASE_CLAIM;
      end;
    end;
  end;
end;

-- power-up

startstate "power-up"
  begin
    reset_block();
    undefine qp_row;
    credits := 0;
    outstanding := 0;
    for b: Base do
      base_state[b] := B_IDLE;
      for p: Pkt do
        undefine first_sent[b][p];
      end;
    end;
    for r: ReadId do
      backend[r].busy := false;
      undefine backend[r].base;
      undefine backend[r].next;
    end;
    resets_left := 1;
  end;

-- transport sends a descriptor

ruleset b: Base; n: Length do
  rule "descriptor"
    credits > 0 & queue_count < QUEUE & base_state[b] = B_IDLE & outstanding < SLOTS
  ==>
  begin
    credits := credits - 1;
    outstanding := outstanding + 1;
    base_state[b] := B_SENT;
    queue[queue_count].good := true;
    queue[queue_count].base := b;
    queue[queue_count].length := n;
    queue_count := queue_count + 1;
  end;
end;

rule "malformed descriptor"
  credits > 0 & queue_count < QUEUE
==>
begin
  credits := credits - 1;
  queue[queue_count].good := false;
  undefine queue[queue_count].base;
  undefine queue[queue_count].length;
  queue_count := queue_count + 1;
end;

-- admission

rule "drop malformed descriptor"
  queue_count > 0 & !queue[0].good
==>
begin
  pop_queue();
  credits_due := credits_due + 1;
end;

ruleset r: ReadId; s: Slot do
  rule "grant"
    queue_count > 0 & queue[0].good
    & reads[r].state = R_FREE & (forall q: ReadId do q < r -> reads[q].state != R_FREE end)
    & !busy[s] & (forall t: Slot do t < s -> busy[t] end)
    & free_count(start_bank) > 0
    & (queue[0].length = 1 | free_count((start_bank + 1) % BANKS) > 0)
  ==>
  var seg: Seg;
      bank: Bank;
  begin
    reads[r].state := R_GRANTED;
    reads[r].base := queue[0].base;
    reads[r].length := queue[0].length;
    reads[r].slot := s;
    undefine reads[r].chain;
    for k := 0 to queue[0].length - 1 do
      bank := (start_bank + k) % BANKS;
      seg := make_seg(bank, lowest_free(bank));
      assert owner[seg] = NONE "segment allocated twice";
      owner[seg] := r;
      free_map[bank][seg_index(seg)] := false;
      reads[r].chain[k] := seg;
      clear_cells(seg);
    end;
    for j: Pkt do
      reads[r].claimed[j] := false;
      reads[r].landed[j] := false;
    end;
    reads[r].sent := 0;
    reads[r].freed := false;
    busy[s] := true;
    start_bank := (start_bank + queue[0].length) % BANKS;
    pop_queue();
  end;
end;

ruleset r: ReadId do
  rule "publish"
    reads[r].state = R_GRANTED
  ==>
  begin
    qp_row[reads[r].slot].id := r;
    qp_row[reads[r].slot].base := reads[r].base;
    reads[r].state := R_LIVE;
    order[order_count] := r;
    order_count := order_count + 1;
    assert base_state[reads[r].base] = B_SENT "publish report for a tag the transport did not send";
    base_state[reads[r].base] := B_LIVE;
    for p: Pkt do
      first_sent[reads[r].base][p] := false;
    end;
  end;
end;

-- response packets, in any order, repeated, late or malformed

ruleset b: Base; p: Pkt do
  rule "first send"
    base_state[b] = B_LIVE & !first_sent[b][p]
  ==>
  begin
    first_sent[b][p] := true;
    receive_packet(b, p, K_FIRST_SEND);
  end;

  rule "first send lost"
    base_state[b] = B_LIVE & !first_sent[b][p]
  ==>
  begin
    first_sent[b][p] := true;
  end;

  rule "retry"
    base_state[b] = B_LIVE & first_sent[b][p]
  ==>
  begin
    receive_packet(b, p, K_RETRY);
  end;

  rule "late copy"
    base_state[b] = B_DRAINED | base_state[b] = B_STALE
  ==>
  begin
    receive_packet(b, p, K_LATE_COPY);
  end;

  rule "malformed packet"
    base_state[b] = B_LIVE
  ==>
  begin
    receive_packet(b, p, K_MALFORMED);
  end;

  rule "long packet"
    base_state[b] = B_LIVE
  ==>
  begin
    receive_packet(b, p, K_LONG);
  end;
end;

ruleset b: Base do
  rule "network forgets a tag"
    base_state[b] = B_STALE
  ==>
  begin
    base_state[b] := B_IDLE;
  end;
end;

-- drain, in publish order, interleaved between reads

ruleset position: 0..READS-1 do
  rule "drain beat"
    position < order_count
    & reads[order[position]].sent < PKTS
    & reads[order[position]].landed[reads[order[position]].sent]
  ==>
  var r: ReadId;
      j: Pkt;
      s: Seg;
      cell: Cell;
  begin
    r := order[position];
    j := reads[r].sent;
    s := beat_seg(r, j);
    assert reads[r].state = R_LIVE "drain of a read that is not live";
    assert owner[s] = r "drain from a segment the read does not own";
    cell := buffer[s][beat_row(r, j)];

    -- back end takes the beat
    if j = 0 then
      assert !backend[r].busy "first beat of a handle that is still open";
      assert base_state[reads[r].base] = B_LIVE "tag drained twice or before publish";
      backend[r].busy := true;
      backend[r].base := reads[r].base;
      backend[r].next := 0;
    end;
    assert backend[r].busy & backend[r].base = reads[r].base "beat of the wrong read";
    assert backend[r].next = j "beat out of order";
    assert cell.kind = C_GOOD "drained beat never landed";
    assert cell.base = backend[r].base & cell.index = j "drained beat holds another PSN";
    backend[r].next := j + 1;
    if j + 1 = PKTS then
      base_state[reads[r].base] := B_DRAINED;
      undefine first_sent[reads[r].base];
    end;

    reads[r].sent := j + 1;
    if j + 1 = PKTS then
      drop_order_entry(position);
    end;
  end;
end;

-- acknowledge and retire

ruleset r: ReadId do
  rule "acknowledge"
    backend[r].busy & backend[r].next = PKTS
  ==>
  begin
    assert reads[r].state = R_LIVE & reads[r].sent = PKTS "good acknowledge ignored";
    reads[r].state := R_RETIRED;
    busy[reads[r].slot] := false;
    assert outstanding > 0 "slot free report with no descriptor outstanding";
    outstanding := outstanding - 1;
    assert base_state[reads[r].base] = B_DRAINED "retire of a read not fully drained";
    base_state[reads[r].base] := B_STALE;
    backend[r].busy := false;
    undefine backend[r].base;
    undefine backend[r].next;
  end;

  rule "bad acknowledge"
    !(backend[r].busy & backend[r].next = PKTS)
  ==>
  begin
    assert !(reads[r].state = R_LIVE & reads[r].sent = PKTS) "bad acknowledge taken as good";
  end;
end;

-- free engine and id return

ruleset r: ReadId do
  rule "free chain"
    reads[r].state = R_RETIRED & !reads[r].freed
  ==>
  var seg: Seg;
  begin
    for k := 0 to reads[r].length - 1 do
      seg := reads[r].chain[k];
      assert owner[seg] = r "free of a segment the read does not own";
      assert !free_map[seg_bank(seg)][seg_index(seg)] "segment freed twice";
      owner[seg] := NONE;
      free_map[seg_bank(seg)][seg_index(seg)] := true;
      clear_cells(seg);
    end;
    reads[r].freed := true;
  end;

  rule "return read id"
    reads[r].state = R_RETIRED & reads[r].freed
  ==>
  begin
    clear_read(r);
    assert credits_due < READS "more credits due than read ids";
    credits_due := credits_due + 1;
  end;
end;

rule "credit"
  credits_due > 0 & free_total() >= FLOOR
==>
begin
  credits_due := credits_due - 1;
  assert credits < READS "transport holds more credits than read ids";
  credits := credits + 1;
end;

-- core reset, once, at any point

rule "core reset"
  resets_left > 0
==>
begin
  reset_block();
  resets_left := 0;
  credits := 0;
  outstanding := 0;
  for b: Base do
    if base_state[b] = B_SENT then
      base_state[b] := B_IDLE;
    elsif base_state[b] = B_LIVE | base_state[b] = B_DRAINED then
      base_state[b] := B_STALE;
      undefine first_sent[b];
    end;
  end;
  for r: ReadId do
    backend[r].busy := false;
    undefine backend[r].base;
    undefine backend[r].next;
  end;
end;

-- properties

invariant "free list agrees with ownership"
  forall s: Seg do
    free_map[seg_bank(s)][seg_index(s)] = (owner[s] = NONE)
  end;

invariant "every held segment is in its read's chain"
  forall s: Seg do
    owner[s] != NONE ->
      (reads[owner[s]].state != R_FREE
       & (reads[owner[s]].chain[0] = s | (reads[owner[s]].length = 2 & reads[owner[s]].chain[1] = s)))
  end;

invariant "credits are conserved"
  credits + credits_due + queue_count + reads_in_use() = READS;

invariant "landed implies claimed"
  forall r: ReadId do
    reads[r].state != R_FREE -> forall j: Pkt do reads[r].landed[j] -> reads[r].claimed[j] end
  end;

liveness "every read drains and frees"
  resets_left = 0
  & queue_count = 0
  & credits = READS
  & (forall r: ReadId do reads[r].state = R_FREE end);
