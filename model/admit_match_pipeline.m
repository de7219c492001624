-- Molecule-RPB admission, publish and match pipeline, one rule firing per core cycle

const
  READS: 2;
  SLOTS: 2;
  BANKS: 2;
  SEGS_PER_BANK: 2;
  SEGS: 4;
  PKTS: 2;
  BEATS: 3;
  ROWS: 3;
  BASES: 3;
  QUEUE: 2;
  NONE: 2;
  DESCRIPTORS: 3;
  STALL_LIMIT: 12;

  -- cycles from the QP row write to set-live, and from retire to id return
  LIVE_DELAY: 2;
  QUARANTINE: 3;

  -- switches that put back the faults the design avoids
  LIVE_AT_READ: false;
  PUBLISH_BYPASS: true;
  CLAIM_BYPASS: true;
  BUSY_AT_GRANT: true;
  SUPPRESS_EXTRA: true;

type
  ReadId: 0..READS-1;
  Owner: 0..NONE;
  Slot: 0..SLOTS-1;
  Bank: 0..BANKS-1;
  SegIndex: 0..SEGS_PER_BANK-1;
  Seg: 0..SEGS-1;
  Pkt: 0..PKTS-1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  Row: 0..ROWS-1;
  Base: scalarset(BASES);
  Length: 1..1;
  Credits: 0..READS;
  Timer: 0..3;
  SegCount: 0..SEGS_PER_BANK;

  ReadState: enum { R_FREE, R_GRANTED, R_BUILT, R_PUBLISHING, R_LIVE, R_RETIRED };

  Read: record
    state: ReadState;
    base: Base;
    length: Length;
    slot: Slot;
    chain: array [0..1] of Seg;
    claimed: array [Pkt] of boolean;
    landed: array [Pkt] of boolean;
    sent: BeatCount;
    freed: boolean;
    timer: Timer;
  end;

  QpEntry: record
    id: ReadId;
    base: Base;
  end;
  QpRow: array [Slot] of QpEntry;

  Desc: record
    base: Base;
    length: Length;
  end;

  -- packet 0 carries read beats 0 and 1, packet 1 carries read beat 2
  PacketKind: enum { K_GOOD, K_LONG };

  StreamBeat: record
    valid: boolean;
    base: Base;
    pkt: Pkt;
    index: BeatCount;
    last: boolean;
    kind: PacketKind;
  end;

  RowHit: record
    base_match: boolean;
    id: ReadId;
  end;

  Outcome: enum { O_PLACE, O_DROP, O_MALFORMED };

  Context: record
    id: ReadId;
    pkt: Pkt;
    outcome: Outcome;
  end;

  WriteEntry: record
    valid: boolean;
    id: ReadId;
    beat: Beat;
    good: boolean;
    base: Base;
    land: boolean;
  end;

  CellKind: enum { C_EMPTY, C_GOOD, C_BAD };
  Cell: record
    kind: CellKind;
    base: Base;
    beat: Beat;
  end;

  PublishEntry: record
    valid: boolean;
    id: ReadId;
    row: QpRow;
  end;

  BaseState: enum { B_IDLE, B_SENT, B_LIVE, B_DRAINED, B_STALE };

  Sender: record
    active: boolean;
    base: Base;
    pkt: Pkt;
    kind: PacketKind;
    next: BeatCount;
  end;

  Inputs: record
    accept: boolean;
    new_packet: boolean;
    base: Base;
    pkt: Pkt;
    kind: PacketKind;
    take_desc: boolean;
    desc_base: Base;
    desc_length: Length;
    ack: Owner;
  end;

var
  -- per-read flops and tables
  reads: array [ReadId] of Read;
  busy: array [Slot] of boolean;
  qp_row: QpRow;
  free_map: array [Bank] of array [SegIndex] of boolean;
  free_count: array [Bank] of SegCount;
  start_bank: Bank;
  queue: array [0..QUEUE-1] of Desc;
  queue_count: 0..QUEUE;
  build_order: array [0..READS-1] of ReadId;
  build_count: 0..READS;
  drain_order: array [0..READS-1] of ReadId;
  drain_count: 0..READS;
  credits_due: Credits;
  buffer: array [Seg] of array [Row] of Cell;
  owner: array [Seg] of Owner;

  -- publish read-modify-write engine
  pub_read: PublishEntry;
  pub_merge: PublishEntry;
  pub_write: PublishEntry;

  -- match and placement pipeline
  rsp_tready: boolean;
  s1: StreamBeat;
  s2: StreamBeat;
  s2_hit: array [Slot] of RowHit;
  s3: StreamBeat;
  s3_id: Owner;
  s3_claim: boolean;
  context: Context;
  s4: WriteEntry;

  -- transport and back end
  credits: Credits;
  outstanding: 0..READS;
  base_state: array [Base] of BaseState;
  sender: Sender;
  drained: array [ReadId] of boolean;
  input: Inputs;
  descriptors_left: 0..DESCRIPTORS;

  -- once finishing, the transport and back end only help the reads to complete
  finishing: boolean;
  stall: 0..STALL_LIMIT;

-- geometry

function seg_bank(s: Seg): Bank;
begin
  return s / SEGS_PER_BANK;
end;

function seg_index(s: Seg): SegIndex;
begin
  return s % SEGS_PER_BANK;
end;

-- A one-segment read keeps its three beats in rows 0 to 2 of chain[0].
-- A two-segment read keeps beats 0 and 1 in chain[0] and beat 2 in chain[1].
function beat_seg(r: ReadId; j: Beat): Seg;
begin
  if reads[r].length = 1 | j < 2 then
    return reads[r].chain[0];
  else
    return reads[r].chain[1];
  end;
end;

function beat_row(r: ReadId; j: Beat): Row;
begin
  if reads[r].length = 1 | j < 2 then
    return j;
  else
    return 0;
  end;
end;

function packet_beats(p: Pkt): BeatCount;
begin
  if p = 0 then
    return 2;
  else
    return 1;
  end;
end;

function first_beat(p: Pkt): Beat;
begin
  if p = 0 then
    return 0;
  else
    return 2;
  end;
end;

function beat_packet(j: Beat): Pkt;
begin
  if j < 2 then
    return 0;
  else
    return 1;
  end;
end;

function sent_beats(p: Pkt; kind: PacketKind): BeatCount;
begin
  if kind = K_GOOD then
    return packet_beats(p);
  else
    return packet_beats(p) + 1;
  end;
end;

-- housekeeping

procedure clear_cells(s: Seg);
begin
  for row: Row do
    buffer[s][row].kind := C_EMPTY;
    undefine buffer[s][row].base;
    undefine buffer[s][row].beat;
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
  undefine reads[r].timer;
end;

procedure clear_beat(var b: StreamBeat);
begin
  b.valid := false;
  undefine b.base;
  undefine b.pkt;
  undefine b.index;
  undefine b.last;
  undefine b.kind;
end;

procedure clear_publish(var e: PublishEntry);
begin
  e.valid := false;
  undefine e.id;
  undefine e.row;
end;

procedure clear_write(var w: WriteEntry);
begin
  w.valid := false;
  undefine w.id;
  undefine w.beat;
  undefine w.good;
  undefine w.base;
  undefine w.land;
end;

function lowest_free(b: Bank): SegIndex;
begin
  for i: SegIndex do
    if free_map[b][i] then
      return i;
    end;
  end;
  error "chain build found no free segment";
end;

function pipeline_empty(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !sender.active;
end;

-- one core cycle

procedure cycle();
var
  port_match: boolean;
  port_admit: boolean;
  wrote_row: boolean;
  in_beat: StreamBeat;
  next_s2_hit: array [Slot] of RowHit;
  next_s3_id: Owner;
  next_s3_claim: boolean;
  next_s4: WriteEntry;
  release: boolean;
  release_id: ReadId;
  release_pkt: Pkt;
  claim: boolean;
  claim_id: ReadId;
  claim_pkt: Pkt;
  id: Owner;
  slot: Owner;
  r: ReadId;
  j: Beat;
  seg: Seg;
  merged: QpRow;
  grant_id: Owner;
  grant_slot: Owner;
  fits: boolean;
  bank: Bank;
  freed_read: Owner;
  drain_read: Owner;
  position: 0..READS;
  first: Bank;
  progress: boolean;
begin
  progress := false;

  -- drain: oldest published read whose next beat has landed
  drain_read := NONE;
  for i: 0..READS-1 do
    if drain_read = NONE & i < drain_count then
      r := drain_order[i];
      if reads[r].landed[beat_packet(reads[r].sent)] then
        drain_read := r;
        position := i;
      end;
    end;
  end;
  if drain_read != NONE then
    r := drain_read;
    j := reads[r].sent;
    seg := beat_seg(r, j);
    assert reads[r].state = R_LIVE "drain of a read that is not live";
    assert owner[seg] = r "drain from a segment the read does not own";
    assert buffer[seg][beat_row(r, j)].kind = C_GOOD "drained beat never landed";
    assert buffer[seg][beat_row(r, j)].base = reads[r].base & buffer[seg][beat_row(r, j)].beat = j
      "drained beat holds another PSN";
    if j = 0 then
      assert base_state[reads[r].base] = B_LIVE "tag drained twice";
    end;
    reads[r].sent := j + 1;
    progress := true;
    if j + 1 = BEATS then
      base_state[reads[r].base] := B_DRAINED;
      drained[r] := true;
      for i: 0..READS-2 do
        if i >= position & i + 1 < drain_count then
          drain_order[i] := drain_order[i + 1];
        end;
      end;
      undefine drain_order[drain_count - 1];
      drain_count := drain_count - 1;
    end;
  end;

  -- ingress port
  clear_beat(in_beat);
  if input.accept then
    assert rsp_tready "beat taken while rsp_tready is low";
    if input.new_packet then
      sender.active := true;
      sender.base := input.base;
      sender.pkt := input.pkt;
      sender.kind := input.kind;
      sender.next := 0;
    end;
    in_beat.valid := true;
    in_beat.base := sender.base;
    in_beat.pkt := sender.pkt;
    in_beat.index := sender.next;
    in_beat.kind := sender.kind;
    in_beat.last := sender.next + 1 = sent_beats(sender.pkt, sender.kind);
    sender.next := sender.next + 1;
    if in_beat.last then
      sender.active := false;
      undefine sender.base;
      undefine sender.pkt;
      undefine sender.kind;
      undefine sender.next;
    end;
  end;

  -- QP context port: a first beat in s1 reads the row, admission gets the rest
  port_match := s1.valid & s1.index = 0;
  port_admit := !port_match & (pub_write.valid | pub_read.valid);
  wrote_row := false;

  -- s4: bank write
  if s4.valid then
    r := s4.id;
    j := s4.beat;
    seg := beat_seg(r, j);
    assert owner[seg] = r "bank write into a segment the read does not own";
    if s4.good then
      buffer[seg][beat_row(r, j)].kind := C_GOOD;
      buffer[seg][beat_row(r, j)].base := s4.base;
      buffer[seg][beat_row(r, j)].beat := j;
    else
      buffer[seg][beat_row(r, j)].kind := C_BAD;
      undefine buffer[seg][beat_row(r, j)].base;
      undefine buffer[seg][beat_row(r, j)].beat;
    end;
    if s4.land then
      assert !reads[r].landed[beat_packet(j)] "packet landed twice";
      reads[r].landed[beat_packet(j)] := true;
      progress := true;
    end;
  end;

  -- s3: decide on a first beat, follow the packet on later beats
  clear_write(next_s4);
  release := false;
  claim := false;
  if s3.valid then
    if s3.index = 0 then
      context.pkt := s3.pkt;
      if s3_id = NONE then
        context.outcome := O_DROP;
        undefine context.id;
      elsif s3_claim then
        context.outcome := O_DROP;
        context.id := s3_id;
      else
        context.id := s3_id;
        if s3.last & s3.index + 1 != packet_beats(s3.pkt) then
          context.outcome := O_MALFORMED;
        elsif !s3.last & s3.index + 1 = packet_beats(s3.pkt) then
          context.outcome := O_MALFORMED;
        else
          context.outcome := O_PLACE;
          claim := true;
          claim_id := s3_id;
          claim_pkt := s3.pkt;
        end;
      end;
    elsif context.outcome = O_PLACE & s3.index + 1 = packet_beats(s3.pkt) & !s3.last then
      -- the expected last beat has no tlast: release the claim
      context.outcome := O_MALFORMED;
      release := true;
      release_id := context.id;
      release_pkt := context.pkt;
    end;

    if context.outcome != O_DROP then
      if s3.index < packet_beats(s3.pkt) then
        next_s4.valid := true;
      elsif !SUPPRESS_EXTRA & first_beat(s3.pkt) + s3.index < BEATS then
        next_s4.valid := true;
      end;
    end;
    if next_s4.valid then
      next_s4.id := context.id;
      next_s4.beat := first_beat(s3.pkt) + s3.index;
      next_s4.good := context.outcome = O_PLACE & s3.kind = K_GOOD;
      if next_s4.good then
        next_s4.base := s3.base;
      end;
      next_s4.land := context.outcome = O_PLACE & s3.last;
      if next_s4.land then
        assert !reads[context.id].landed[s3.pkt] "duplicate placed";
      end;
    end;

    if s3.last then
      undefine context;
    end;
  end;

  -- s2: slot check against the flops, claim sample with its bypass
  next_s3_id := NONE;
  next_s3_claim := false;
  if s2.valid & s2.index = 0 then
    for s: Slot do
      if next_s3_id = NONE & busy[s] & s2_hit[s].base_match then
        id := s2_hit[s].id;
        if reads[id].state = R_LIVE & reads[id].slot = s then
          next_s3_id := id;
        end;
      end;
    end;
    if next_s3_id != NONE then
      next_s3_claim := reads[next_s3_id].claimed[s2.pkt];
      if CLAIM_BYPASS & claim & claim_id = next_s3_id & claim_pkt = s2.pkt then
        next_s3_claim := true;
      end;
      if CLAIM_BYPASS & release & release_id = next_s3_id & release_pkt = s2.pkt then
        next_s3_claim := false;
      end;
    end;
  end;

  -- s1: QP row read
  undefine next_s2_hit;
  if port_match then
    for s: Slot do
      if !isundefined(qp_row[s].id) then
        next_s2_hit[s].base_match := qp_row[s].base = s1.base;
        next_s2_hit[s].id := qp_row[s].id;
      else
        next_s2_hit[s].base_match := false;
      end;
    end;
  end;

  -- claim and release land at the end of the cycle
  if claim then
    reads[claim_id].claimed[claim_pkt] := true;
  end;
  if release then
    reads[release_id].claimed[release_pkt] := false;
  end;

  -- publish engine: write, then merge, then read
  -- A merge whose row was read before an older write landed takes that write's row.
  if pub_merge.valid & PUBLISH_BYPASS & pub_write.valid then
    pub_merge.row := pub_write.row;
  end;

  if port_admit & pub_write.valid then
    qp_row := pub_write.row;
    wrote_row := true;
    progress := true;
    r := pub_write.id;
    if !BUSY_AT_GRANT then
      busy[reads[r].slot] := true;
    end;
    if !LIVE_AT_READ then
      reads[r].state := R_PUBLISHING;
      reads[r].timer := LIVE_DELAY;
    end;
    clear_publish(pub_write);
  end;

  if pub_merge.valid & !pub_write.valid then
    r := pub_merge.id;
    merged := pub_merge.row;
    merged[reads[r].slot].id := r;
    merged[reads[r].slot].base := reads[r].base;
    pub_write.valid := true;
    pub_write.id := r;
    pub_write.row := merged;
    clear_publish(pub_merge);
  end;

  if port_admit & !wrote_row & pub_read.valid & !pub_merge.valid then
    pub_merge.valid := true;
    pub_merge.id := pub_read.id;
    pub_merge.row := qp_row;
    if LIVE_AT_READ then
      reads[pub_read.id].state := R_PUBLISHING;
      reads[pub_read.id].timer := 0;
    end;
    clear_publish(pub_read);
  end;

  if !pub_read.valid & build_count > 0 then
    pub_read.valid := true;
    pub_read.id := build_order[0];
    if build_count > 1 then
      build_order[0] := build_order[1];
    else
      undefine build_order[0];
    end;
    undefine build_order[1];
    build_count := build_count - 1;
  end;

  -- set-live and publish report
  for q: ReadId do
    if reads[q].state = R_PUBLISHING then
      if reads[q].timer = 0 then
        reads[q].state := R_LIVE;
        undefine reads[q].timer;
        progress := true;
        drain_order[drain_count] := q;
        drain_count := drain_count + 1;
        assert base_state[reads[q].base] = B_SENT "publish report for a tag the transport did not send";
        base_state[reads[q].base] := B_LIVE;
      else
        reads[q].timer := reads[q].timer - 1;
      end;
    end;
  end;

  -- chain build: one segment per bank, in the cycle after the grant
  for q: ReadId do
    if reads[q].state = R_GRANTED then
      first := reads[q].chain[0];
      for k := 0 to reads[q].length - 1 do
        bank := (first + k) % BANKS;
        seg := bank * SEGS_PER_BANK + lowest_free(bank);
        assert owner[seg] = NONE "segment allocated twice";
        owner[seg] := q;
        free_map[bank][seg_index(seg)] := false;
        reads[q].chain[k] := seg;
        clear_cells(seg);
      end;
      reads[q].state := R_BUILT;
      progress := true;
      build_order[build_count] := q;
      build_count := build_count + 1;
    end;
  end;

  -- grant: checked and reserved in one cycle
  if queue_count > 0 then
    grant_id := NONE;
    for q: ReadId do
      if grant_id = NONE & reads[q].state = R_FREE then
        grant_id := q;
      end;
    end;
    grant_slot := NONE;
    for s: Slot do
      if grant_slot = NONE & !busy[s] then
        grant_slot := s;
      end;
    end;
    fits := free_count[start_bank] > 0;
    if queue[0].length = 2 then
      fits := fits & free_count[(start_bank + 1) % BANKS] > 0;
    end;
    if grant_id != NONE & grant_slot != NONE & fits then
      r := grant_id;
      progress := true;
      reads[r].state := R_GRANTED;
      reads[r].base := queue[0].base;
      reads[r].length := queue[0].length;
      reads[r].slot := grant_slot;
      -- chain[0] holds the start bank until the chain is built
      reads[r].chain[0] := start_bank;
      for p: Pkt do
        reads[r].claimed[p] := false;
        reads[r].landed[p] := false;
      end;
      reads[r].sent := 0;
      reads[r].freed := false;
      if BUSY_AT_GRANT then
        busy[grant_slot] := true;
      end;
      for k := 0 to queue[0].length - 1 do
        bank := (start_bank + k) % BANKS;
        free_count[bank] := free_count[bank] - 1;
      end;
      start_bank := (start_bank + queue[0].length) % BANKS;
      queue[0] := queue[1];
      undefine queue[1];
      queue_count := queue_count - 1;
    end;
  end;

  -- free engine: one chain a cycle, then the id after its quarantine
  freed_read := NONE;
  for q: ReadId do
    if reads[q].state = R_RETIRED then
      if reads[q].freed & reads[q].timer = 0 then
        clear_read(q);
        credits_due := credits_due + 1;
        progress := true;
      else
        if !reads[q].freed & freed_read = NONE then
          freed_read := q;
          for k := 0 to reads[q].length - 1 do
            seg := reads[q].chain[k];
            assert owner[seg] = q "free of a segment the read does not own";
            owner[seg] := NONE;
            free_map[seg_bank(seg)][seg_index(seg)] := true;
            free_count[seg_bank(seg)] := free_count[seg_bank(seg)] + 1;
            clear_cells(seg);
          end;
          reads[q].freed := true;
          progress := true;
        end;
        if reads[q].timer > 0 then
          reads[q].timer := reads[q].timer - 1;
        end;
      end;
    end;
  end;

  -- acknowledge retires the read at the end of this cycle
  if input.ack != NONE then
    r := input.ack;
    assert drained[r] & reads[r].state = R_LIVE "acknowledge of a read that has not drained";
    reads[r].state := R_RETIRED;
    reads[r].timer := QUARANTINE;
    busy[reads[r].slot] := false;
    drained[r] := false;
    assert outstanding > 0 "slot free with no descriptor outstanding";
    outstanding := outstanding - 1;
    base_state[reads[r].base] := B_STALE;
  end;

  -- credits
  if credits_due > 0 then
    progress := true;
    credits_due := credits_due - 1;
    assert credits < READS "more credits than read ids";
    credits := credits + 1;
  end;

  -- descriptor handshake
  if input.take_desc then
    credits := credits - 1;
    outstanding := outstanding + 1;
    base_state[input.desc_base] := B_SENT;
    queue[queue_count].base := input.desc_base;
    queue[queue_count].length := input.desc_length;
    queue_count := queue_count + 1;
    descriptors_left := descriptors_left - 1;
  end;

  if finishing then
    if progress then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "no progress while the transport and back end help";
      stall := stall + 1;
    end;
  end;

  -- rsp_tready is registered, so a waiting admission access plans its bubble a cycle ahead
  rsp_tready := !(port_match & (pub_write.valid | pub_read.valid));

  -- advance the pipeline
  s4 := next_s4;
  s3 := s2;
  s3_id := next_s3_id;
  s3_claim := next_s3_claim;
  undefine input;
  input.accept := false;
  input.new_packet := false;
  input.take_desc := false;
  input.ack := NONE;
  s2 := s1;
  s2_hit := next_s2_hit;
  s1 := in_beat;
  if !s3.valid | s3.index != 0 then
    undefine s3_id;
    undefine s3_claim;
  end;
  if !s2.valid | s2.index != 0 then
    undefine s2_hit;
  end;
end;

function can_send(b: Base; kind: PacketKind): boolean;
begin
  return base_state[b] = B_LIVE | ((base_state[b] = B_DRAINED | base_state[b] = B_STALE) & kind = K_GOOD);
end;

function can_describe(b: Base): boolean;
begin
  return descriptors_left > 0 & credits > 0 & queue_count < QUEUE & outstanding < SLOTS & base_state[b] = B_IDLE;
end;

function can_ack(a: Owner): boolean;
begin
  return a = NONE | drained[a];
end;

-- power-up

startstate "power-up"
begin
  for r: ReadId do
    clear_read(r);
    drained[r] := false;
  end;
  for s: Slot do
    busy[s] := false;
  end;
  undefine qp_row;
  for b: Bank do
    for i: SegIndex do
      free_map[b][i] := true;
    end;
    free_count[b] := SEGS_PER_BANK;
  end;
  for s: Seg do
    owner[s] := NONE;
    clear_cells(s);
  end;
  start_bank := 0;
  undefine queue;
  queue_count := 0;
  undefine build_order;
  build_count := 0;
  undefine drain_order;
  drain_count := 0;
  credits_due := READS;
  clear_publish(pub_read);
  clear_publish(pub_merge);
  clear_publish(pub_write);
  rsp_tready := true;
  clear_beat(s1);
  clear_beat(s2);
  clear_beat(s3);
  undefine s2_hit;
  undefine s3_id;
  undefine s3_claim;
  undefine context;
  clear_write(s4);
  credits := 0;
  outstanding := 0;
  for b: Base do
    base_state[b] := B_IDLE;
  end;
  descriptors_left := DESCRIPTORS;
  finishing := false;
  undefine stall;
  sender.active := false;
  undefine sender.base;
  undefine sender.pkt;
  undefine sender.kind;
  undefine sender.next;
  undefine input;
  input.accept := false;
  input.new_packet := false;
  input.take_desc := false;
  input.ack := NONE;
end;

-- the cycle, for every choice of inputs

ruleset a: Owner do
  rule "cycle, no beat, no descriptor"
    !finishing & can_ack(a)
  ==>
  begin
    input.ack := a;
    cycle();
  end;

  rule "cycle, next beat"
    !finishing & can_ack(a) & sender.active & rsp_tready
  ==>
  begin
    input.ack := a;
    input.accept := true;
    cycle();
  end;
end;

ruleset a: Owner; b: Base; p: Pkt; k: PacketKind do
  rule "cycle, new packet"
    !finishing & can_ack(a) & !sender.active & rsp_tready & can_send(b, k)
  ==>
  begin
    input.ack := a;
    input.accept := true;
    input.new_packet := true;
    input.base := b;
    input.pkt := p;
    input.kind := k;
    cycle();
  end;
end;

ruleset a: Owner; d: Base; n: Length do
  rule "cycle, descriptor"
    !finishing & can_ack(a) & can_describe(d)
  ==>
  begin
    input.ack := a;
    input.take_desc := true;
    input.desc_base := d;
    input.desc_length := n;
    cycle();
  end;

  rule "cycle, next beat and descriptor"
    !finishing & can_ack(a) & can_describe(d) & sender.active & rsp_tready
  ==>
  begin
    input.ack := a;
    input.accept := true;
    input.take_desc := true;
    input.desc_base := d;
    input.desc_length := n;
    cycle();
  end;
end;

ruleset a: Owner; b: Base; p: Pkt; k: PacketKind; d: Base; n: Length do
  rule "cycle, new packet and descriptor"
    !finishing & can_ack(a) & !sender.active & rsp_tready & can_send(b, k) & can_describe(d)
  ==>
  begin
    input.ack := a;
    input.accept := true;
    input.new_packet := true;
    input.base := b;
    input.pkt := p;
    input.kind := k;
    input.take_desc := true;
    input.desc_base := d;
    input.desc_length := n;
    cycle();
  end;
end;

-- finishing: the transport resends the lowest unclaimed packet, the back end acknowledges at once

function idle(): boolean;
begin
  return queue_count = 0 & pipeline_empty() & (forall r: ReadId do reads[r].state = R_FREE end);
end;

rule "start finishing"
  !finishing
==>
begin
  finishing := true;
  stall := 0;
end;

rule "cycle, finishing"
  finishing & !idle()
==>
begin
  input.ack := NONE;
  for r: ReadId do
    if input.ack = NONE & drained[r] then
      input.ack := r;
    end;
  end;
  if rsp_tready then
    if sender.active then
      input.accept := true;
    else
      for r: ReadId do
        for p: Pkt do
          if !input.accept & reads[r].state = R_LIVE & !reads[r].claimed[p] then
            input.accept := true;
            input.new_packet := true;
            input.base := reads[r].base;
            input.pkt := p;
            input.kind := K_GOOD;
          end;
        end;
      end;
    end;
  end;
  cycle();
end;

-- properties

invariant "free list agrees with ownership"
  forall s: Seg do
    free_map[seg_bank(s)][seg_index(s)] = (owner[s] = NONE)
  end;

invariant "landed implies claimed"
  forall r: ReadId do
    reads[r].state != R_FREE -> forall p: Pkt do reads[r].landed[p] -> reads[r].claimed[p] end
  end;

invariant "one read per busy slot"
  forall r: ReadId do
    forall q: ReadId do
      (r != q & reads[r].state != R_FREE & reads[r].state != R_RETIRED
       & reads[q].state != R_FREE & reads[q].state != R_RETIRED
       & reads[r].state != R_GRANTED & reads[q].state != R_GRANTED) -> reads[r].slot != reads[q].slot
    end
  end;

invariant "a live read has its own QP slot entry"
  forall r: ReadId do
    (reads[r].state = R_LIVE
     & !(pub_merge.valid & pub_merge.id = r) & !(pub_write.valid & pub_write.id = r)) ->
      (!isundefined(qp_row[reads[r].slot].id)
       & qp_row[reads[r].slot].id = r & qp_row[reads[r].slot].base = reads[r].base)
  end;

invariant "credits are conserved"
  credits + credits_due + queue_count
    + (reads[0].state != R_FREE ? 1 : 0) + (reads[1].state != R_FREE ? 1 : 0) = READS;
