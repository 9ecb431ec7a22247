-- ===========================================================================
-- protocol.m  Spine and slice request protocol
-- ===========================================================================

const
  SLICES:   2;
  SOURCES:  2;
  TAGS:     2;
  HEADERS:  4;
  ENTRIES:  2;
  KEYCAP:   1;
  CREDITS:  2;
  ORDERS:   4;
  STAMPS:   8;
  HALF:     4;
  LOADS:    1;
  EVENTS:   4;

type
  SliceId:     0..SLICES-1;
  Source:      0..SOURCES-1;
  Tag:         0..TAGS-1;
  HeaderId:    0..HEADERS-1;
  HeaderCount: 0..HEADERS;
  Entry:       0..ENTRIES-1;
  EntryOrNone: -1..ENTRIES-1;
  Stamp:       0..STAMPS-1;
  CreditCount: 0..CREDITS;
  Depth:       0..CREDITS-1;
  OrderCount:  0..ORDERS;
  OrderSlot:   0..ORDERS-1;
  LoadCount:   0..LOADS;
  EventCount:  0..EVENTS;

  Op:   enum {OpInsert, OpReceive, OpAnySource, OpCancel, OpSpill};
  Kind: enum {KindStored, KindRefused, KindMatched, KindNoMatch,
              KindCancelled, KindNotFound, KindSpill};

  Request: record
    op:     Op;
    slice:  SliceId;
    src:    Source;
    tag:    Tag;
    anytag: boolean;
    header: HeaderId;
    entry:  Entry;
    check:  Stamp;
    stamp:  Stamp;
  end;

  Reply: record
    op:     Op;
    kind:   Kind;
    header: HeaderId;
    entry:  Entry;
    stamp:  Stamp;
  end;

  Filter: record
    usesrc: boolean;
    src:    Source;
    usetag: boolean;
    tag:    Tag;
  end;

  Slot: record
    live:   boolean;
    header: HeaderId;
  end;

  Store: array [Entry] of Slot;

  -- entry and key path of an any-source match, taken until the next one
  Hold: record
    entry: EntryOrNone;
    path:  boolean;
  end;

  Known: record
    live:  boolean;
    entry: Entry;
  end;

  Owed: record
    candidate: boolean;
    entry:     Entry;
    alone:     boolean;
  end;

  SliceState: record
    store:    Store;
    hold:     Hold;
    intake:   array [Depth] of Request;
    intakes:  CreditCount;
    owed:     array [Depth] of Owed;
    oweds:    CreditCount;
    verdict:  array [Depth] of boolean;
    verdicts: CreditCount;
    reply:    array [Depth] of Reply;
    replies:  CreditCount;
  end;

  Report: record
    valid: boolean;
    stamp: Stamp;
  end;

var
  -- slices and their queues
  slices:      array [SliceId] of SliceState;

  -- spine
  credits:     array [SliceId] of CreditCount;
  report:      array [SliceId] of Report;
  order:       array [OrderSlot] of Request;
  orders:      OrderCount;
  offered:     EventCount;
  pending:     boolean;
  event:       Request;
  count:       Stamp;
  loadPending: boolean;
  loadValue:   Stamp;
  loadsLeft:   LoadCount;

  -- header attributes, fixed when the header is offered
  headerSrc:   array [HeaderId] of Source;
  headerTag:   array [HeaderId] of Tag;
  headerStamp: array [HeaderId] of Stamp;
  nextHeader:  HeaderCount;

  -- what the receive pipeline has learned from stored results
  known:       array [HeaderId] of Known;

  -- reference state, updated in result order
  reference:   array [SliceId] of Store;
  referenceHold: array [SliceId] of Hold;

-- ===========================================================================
-- Stamps and matching
-- ===========================================================================

function Distance(later: Stamp; earlier: Stamp): Stamp;
begin
  return (later - earlier + STAMPS) % STAMPS;
end;

function Older(a: Stamp; b: Stamp): boolean;
begin
  return Distance(b, a) >= 1 & Distance(b, a) < HALF;
end;

function Aged(now: Stamp; h: Stamp): boolean;
begin
  return Distance(now, h) >= HALF;
end;

function SliceOf(s: Source): SliceId;
begin
  return s % SLICES;
end;

function Matches(h: HeaderId; f: Filter): boolean;
begin
  if f.usesrc then
    if headerSrc[h] != f.src then
      return false;
    end;
  end;
  if f.usetag then
    if headerTag[h] != f.tag then
      return false;
    end;
  end;
  return true;
end;

function Everything(): Filter;
var f: Filter;
begin
  undefine f;
  f.usesrc := false;
  f.usetag := false;
  return f;
end;

function RequestFilter(r: Request): Filter;
var f: Filter;
begin
  undefine f;
  f.usesrc := r.op != OpAnySource;
  if f.usesrc then
    f.src := r.src;
  end;
  f.usetag := !r.anytag;
  if f.usetag then
    f.tag := r.tag;
  end;
  return f;
end;

-- oldest by stamp, as the slice sees it
function OldestByStamp(st: Store; f: Filter): EntryOrNone;
var best: EntryOrNone;
begin
  best := -1;
  for e: Entry do
    if st[e].live then
      if Matches(st[e].header, f) then
        if best = -1 then
          best := e;
        elsif Older(headerStamp[st[e].header], headerStamp[st[best].header]) then
          best := e;
        end;
      end;
    end;
  end;
  return best;
end;

-- oldest by arrival, as the reference sees it
function OldestByArrival(st: Store; f: Filter): EntryOrNone;
var best: EntryOrNone;
begin
  best := -1;
  for e: Entry do
    if st[e].live then
      if Matches(st[e].header, f) then
        if best = -1 then
          best := e;
        elsif st[e].header < st[best].header then
          best := e;
        end;
      end;
    end;
  end;
  return best;
end;

function FirstFree(st: Store; hd: Hold): EntryOrNone;
begin
  for e: Entry do
    if !st[e].live & e != hd.entry then
      return e;
    end;
  end;
  return -1;
end;

-- refusal: store full, or a new key path with every path in use
function Refuses(st: Store; hd: Hold; s: Source; t: Tag): boolean;
var keys: 0..ENTRIES + 1; present: boolean; counted: boolean;
begin
  if FirstFree(st, hd) = -1 then
    return true;
  end;
  keys := hd.path ? 1 : 0;
  present := false;
  for e: Entry do
    if st[e].live then
      if headerSrc[st[e].header] = s & headerTag[st[e].header] = t then
        present := true;
      end;
      counted := false;
      for f: Entry do
        if f < e & st[f].live then
          if headerSrc[st[f].header] = headerSrc[st[e].header]
           & headerTag[st[f].header] = headerTag[st[e].header] then
            counted := true;
          end;
        end;
      end;
      if !counted then
        keys := keys + 1;
      end;
    end;
  end;
  return !present & keys >= KEYCAP;
end;

-- the header at e is the only one of its key
function Alone(st: Store; e: Entry): boolean;
var h: HeaderId;
begin
  h := st[e].header;
  for f: Entry do
    if f != e & st[f].live then
      if headerSrc[st[f].header] = headerSrc[h] & headerTag[st[f].header] = headerTag[h] then
        return false;
      end;
    end;
  end;
  return true;
end;

function NoHold(): Hold;
var hd: Hold;
begin
  hd.entry := -1;
  hd.path := false;
  return hd;
end;

function TrueReport(st: Store): Report;
var r: Report; e: EntryOrNone;
begin
  e := OldestByStamp(st, Everything());
  if e = -1 then
    r.valid := false;
    undefine r.stamp;
  else
    r.valid := true;
    r.stamp := headerStamp[st[e].header];
  end;
  return r;
end;

-- ===========================================================================
-- Slice
-- ===========================================================================

function HeldEntry(k: SliceId): EntryOrNone;
begin
  for i: Depth do
    if i < slices[k].oweds then
      if slices[k].owed[i].candidate then
        return slices[k].owed[i].entry;
      end;
    end;
  end;
  return -1;
end;

-- a request whose outcome depends on the verdict for a held candidate waits
function Blocked(k: SliceId): boolean;
var r: Request; held: EntryOrNone; h: HeaderId;
begin
  r := slices[k].intake[0];
  held := HeldEntry(k);
  switch r.op
  case OpAnySource:
    return held != -1 | slices[k].oweds = CREDITS;
  case OpInsert:
    -- a commit either holds the candidate's path or frees it
    if held = -1 then
      return false;
    end;
    if !Alone(slices[k].store, held) then
      return false;
    end;
    h := slices[k].store[held].header;
    return (headerSrc[h] = r.src & headerTag[h] = r.tag)
         | Refuses(slices[k].store, slices[k].hold, r.src, r.tag);
  case OpReceive:
    return held != -1
         & OldestByStamp(slices[k].store, RequestFilter(r)) = held;
  case OpCancel:
    return held != -1 & r.entry = held;
  case OpSpill:
    return held != -1 & OldestByStamp(slices[k].store, Everything()) = held;
  else
    error "slice got a request it does not expect";
  end;
  return true;
end;

procedure PushReply(k: SliceId; rep: Reply);
begin
  assert slices[k].replies < CREDITS "reply queue overflow";
  slices[k].reply[slices[k].replies] := rep;
  slices[k].replies := slices[k].replies + 1;
end;

procedure PopIntake(k: SliceId);
begin
  for i: Depth do
    if i + 1 < slices[k].intakes then
      slices[k].intake[i] := slices[k].intake[i + 1];
    end;
  end;
  slices[k].intakes := slices[k].intakes - 1;
  undefine slices[k].intake[slices[k].intakes];
end;

procedure Remove(k: SliceId; e: Entry);
begin
  slices[k].store[e].live := false;
  undefine slices[k].store[e].header;
end;

ruleset k: SliceId do
  rule "slice serves request"
    slices[k].intakes > 0 & !Blocked(k)
  ==>
  var r: Request; rep: Reply; e: EntryOrNone; h: HeaderId;
  begin
    r := slices[k].intake[0];
    undefine rep;
    rep.op := r.op;
    switch r.op
    case OpInsert:
      if Refuses(slices[k].store, slices[k].hold, r.src, r.tag) then
        rep.kind := KindRefused;
        rep.header := r.header;
      else
        e := FirstFree(slices[k].store, slices[k].hold);
        slices[k].store[e].live := true;
        slices[k].store[e].header := r.header;
        rep.kind := KindStored;
        rep.header := r.header;
        rep.entry := e;
      end;
    case OpReceive:
      e := OldestByStamp(slices[k].store, RequestFilter(r));
      if e = -1 then
        rep.kind := KindNoMatch;
      else
        rep.kind := KindMatched;
        rep.header := slices[k].store[e].header;
        rep.stamp := headerStamp[rep.header];
        Remove(k, e);
      end;
    case OpAnySource:
      slices[k].hold := NoHold();
      e := OldestByStamp(slices[k].store, RequestFilter(r));
      slices[k].owed[slices[k].oweds].candidate := e != -1;
      if e = -1 then
        rep.kind := KindNoMatch;
      else
        rep.kind := KindMatched;
        rep.header := slices[k].store[e].header;
        rep.stamp := headerStamp[rep.header];
        slices[k].owed[slices[k].oweds].entry := e;
        slices[k].owed[slices[k].oweds].alone := Alone(slices[k].store, e);
      end;
      slices[k].oweds := slices[k].oweds + 1;
    case OpCancel:
      rep.kind := KindNotFound;
      if slices[k].store[r.entry].live then
        h := slices[k].store[r.entry].header;
        if h = r.header & headerSrc[h] = r.src & headerTag[h] = r.tag
         & headerStamp[h] = r.check then
          rep.kind := KindCancelled;
          rep.header := h;
          Remove(k, r.entry);
        end;
      end;
    case OpSpill:
      e := OldestByStamp(slices[k].store, Everything());
      rep.kind := KindNoMatch;
      if e != -1 then
        if Aged(r.stamp, headerStamp[slices[k].store[e].header]) then
          rep.kind := KindSpill;
          rep.header := slices[k].store[e].header;
          Remove(k, e);
        end;
      end;
    else
      error "slice got a request it does not expect";
    end;
    PushReply(k, rep);
    PopIntake(k);
  end;

  rule "slice takes verdict"
    slices[k].verdicts > 0
  ==>
  var commit: boolean;
  begin
    assert slices[k].oweds > 0 "verdict for no any-source reply";
    commit := slices[k].verdict[0];
    if commit then
      assert slices[k].owed[0].candidate "commit to a slice with no candidate";
      assert slices[k].store[slices[k].owed[0].entry].live "commit of a removed candidate";
      slices[k].hold.entry := slices[k].owed[0].entry;
      slices[k].hold.path := slices[k].owed[0].alone;
      Remove(k, slices[k].owed[0].entry);
    end;
    for i: Depth do
      if i + 1 < slices[k].oweds then
        slices[k].owed[i] := slices[k].owed[i + 1];
      end;
      if i + 1 < slices[k].verdicts then
        slices[k].verdict[i] := slices[k].verdict[i + 1];
      end;
    end;
    slices[k].oweds := slices[k].oweds - 1;
    slices[k].verdicts := slices[k].verdicts - 1;
    undefine slices[k].owed[slices[k].oweds];
    undefine slices[k].verdict[slices[k].verdicts];
  end;

  -- sts_* reaches the spine some cycles late
  rule "status report"
    report[k] != TrueReport(slices[k].store)
  ==>
  begin
    report[k] := TrueReport(slices[k].store);
  end;
endruleset;

-- ===========================================================================
-- Spine intake
-- ===========================================================================

function ReportAged(k: SliceId): boolean;
begin
  return report[k].valid & Aged(count, report[k].stamp);
end;

function AnyReportAged(): boolean;
begin
  return exists k: SliceId do ReportAged(k) endexists;
end;

function InFlight(): boolean;
begin
  return exists i: OrderSlot do
    i < orders & (order[i].op = OpInsert | order[i].op = OpSpill)
  endexists;
end;

-- a load waits until no insert or spill is in flight and every report has caught up
function LoadSafe(): boolean;
begin
  return !(pending & event.op = OpInsert)
       & !InFlight()
       & forall k: SliceId do report[k] = TrueReport(slices[k].store) endforall;
end;

procedure Issue(r: Request);
begin
  order[orders] := r;
  orders := orders + 1;
  if r.op = OpAnySource then
    for k: SliceId do
      slices[k].intake[slices[k].intakes] := r;
      slices[k].intakes := slices[k].intakes + 1;
      credits[k] := credits[k] - 1;
    end;
  else
    slices[r.slice].intake[slices[r.slice].intakes] := r;
    slices[r.slice].intakes := slices[r.slice].intakes + 1;
    credits[r.slice] := credits[r.slice] - 1;
  end;
end;

function HasCredit(r: Request): boolean;
begin
  if r.op = OpAnySource then
    return forall k: SliceId do credits[k] > 0 endforall;
  else
    return credits[r.slice] > 0;
  end;
end;

ruleset s: Source; t: Tag do
  rule "offer insert"
    !pending & offered < EVENTS & nextHeader < HEADERS
  ==>
  begin
    undefine event;
    event.op := OpInsert;
    event.slice := SliceOf(s);
    event.src := s;
    event.tag := t;
    event.anytag := false;
    event.header := nextHeader;
    headerSrc[nextHeader] := s;
    headerTag[nextHeader] := t;
    nextHeader := nextHeader + 1;
    offered := offered + 1;
    pending := true;
  end;

  rule "offer fixed receive"
    !pending & offered < EVENTS
  ==>
  begin
    undefine event;
    event.op := OpReceive;
    event.slice := SliceOf(s);
    event.src := s;
    event.tag := t;
    event.anytag := false;
    offered := offered + 1;
    pending := true;
  end;
endruleset;

ruleset s: Source do
  rule "offer fixed-source any-tag receive"
    !pending & offered < EVENTS
  ==>
  begin
    undefine event;
    event.op := OpReceive;
    event.slice := SliceOf(s);
    event.src := s;
    event.anytag := true;
    offered := offered + 1;
    pending := true;
  end;
endruleset;

ruleset t: Tag do
  rule "offer any-source receive"
    !pending & offered < EVENTS
  ==>
  begin
    undefine event;
    event.op := OpAnySource;
    event.tag := t;
    event.anytag := false;
    offered := offered + 1;
    pending := true;
  end;
endruleset;

rule "offer any-source any-tag receive"
  !pending & offered < EVENTS
==>
begin
  undefine event;
  event.op := OpAnySource;
  event.anytag := true;
  offered := offered + 1;
  pending := true;
end;

ruleset h: HeaderId do
  rule "offer cancel"
    !pending & offered < EVENTS & known[h].live
  ==>
  begin
    undefine event;
    event.op := OpCancel;
    event.slice := SliceOf(headerSrc[h]);
    event.src := headerSrc[h];
    event.tag := headerTag[h];
    event.anytag := false;
    event.header := h;
    event.entry := known[h].entry;
    event.check := headerStamp[h];
    offered := offered + 1;
    pending := true;
  end;
endruleset;

-- forward loads that age all but the newest, or every header
ruleset jump: 2..HALF-1 do
  rule "APB count load"
    !loadPending & loadsLeft > 0
  ==>
  begin
    loadPending := true;
    loadValue := (count + jump) % STAMPS;
    loadsLeft := loadsLeft - 1;
  end;
endruleset;

-- A load into the span from the oldest live stamp to the arrival count would
-- age the youngest headers, which no oldest-first spill reaches.  Such loads
-- are held here.
function OutsideSpan(v: Stamp): boolean;
var oldest: -1..SLICES-1;
begin
  oldest := -1;
  for k: SliceId do
    if report[k].valid then
      if oldest = -1 then
        oldest := k;
      elsif Older(report[k].stamp, report[oldest].stamp) then
        oldest := k;
      end;
    end;
  end;
  if oldest = -1 then
    return true;
  end;
  return Distance(v, report[oldest].stamp) >= Distance(count, report[oldest].stamp);
end;

rule "count load takes effect"
  loadPending & LoadSafe() & OutsideSpan(loadValue)
==>
begin
  count := loadValue;
  loadPending := false;
  undefine loadValue;
end;

-- an insert waits at the intake while any report is aged against its stamp
ruleset k: SliceId do
  rule "issue spill"
    pending & event.op = OpInsert & ReportAged(k) & credits[k] > 0 & orders < ORDERS
  ==>
  var r: Request;
  begin
    undefine r;
    r.op := OpSpill;
    r.slice := k;
    r.stamp := count;
    Issue(r);
  end;
endruleset;

rule "issue event"
  pending & orders < ORDERS & HasCredit(event)
  & !(event.op = OpInsert & AnyReportAged())
==>
begin
  if event.op = OpInsert then
    event.stamp := count;
    headerStamp[event.header] := count;
    count := (count + 1) % STAMPS;
  end;
  Issue(event);
  pending := false;
  undefine event;
end;

-- ===========================================================================
-- Result stage and reference
-- ===========================================================================

procedure RemoveReference(k: SliceId; e: Entry);
begin
  reference[k][e].live := false;
  undefine reference[k][e].header;
end;

procedure CheckInsert(r: Request; rep: Reply);
var k: SliceId; e: EntryOrNone;
begin
  k := r.slice;
  for j: SliceId do
    for f: Entry do
      if reference[j][f].live then
        assert !Aged(r.stamp, headerStamp[reference[j][f].header])
          "aged header still stored when a younger insert is answered";
      end;
    end;
  end;
  assert rep.kind = KindStored | rep.kind = KindRefused "insert answered with a wrong kind";
  assert rep.header = r.header "insert reply names another header";
  if Refuses(reference[k], referenceHold[k], r.src, r.tag) then
    assert rep.kind = KindRefused "insert stored where the reference refuses";
  else
    e := FirstFree(reference[k], referenceHold[k]);
    assert rep.kind = KindStored "insert refused where the reference stores";
    assert rep.entry = e "insert took another entry than the lowest free";
    reference[k][e].live := true;
    reference[k][e].header := r.header;
    known[r.header].live := true;
    known[r.header].entry := e;
  end;
end;

procedure CheckReceive(r: Request; rep: Reply);
var k: SliceId; e: EntryOrNone;
begin
  k := r.slice;
  e := OldestByArrival(reference[k], RequestFilter(r));
  if e = -1 then
    assert rep.kind = KindNoMatch "receive matched a header the reference does not hold";
  else
    assert rep.kind = KindMatched "receive missed a stored header";
    assert rep.header = reference[k][e].header "receive matched a header that is not the oldest";
    RemoveReference(k, e);
  end;
end;

procedure CheckCancel(r: Request; rep: Reply);
var k: SliceId; h: HeaderId; found: boolean;
begin
  k := r.slice;
  found := false;
  if reference[k][r.entry].live then
    h := reference[k][r.entry].header;
    found := h = r.header & headerStamp[h] = r.check;
  end;
  if found then
    assert rep.kind = KindCancelled "cancel of a live header not done";
    assert rep.header = r.header "cancel removed another header";
    RemoveReference(k, r.entry);
  else
    assert rep.kind = KindNotFound "cancel removed a header that is not live";
  end;
end;

-- a spill reply of kind 3 is dropped by the spine
procedure CheckSpill(r: Request; rep: Reply);
var k: SliceId; e: EntryOrNone;
begin
  k := r.slice;
  e := OldestByArrival(reference[k], Everything());
  if rep.kind = KindSpill then
    assert e != -1 "spill of a header the reference does not hold";
    assert rep.header = reference[k][e].header "spill removed a header that is not the oldest";
    assert Aged(r.stamp, headerStamp[rep.header]) "spill removed a young header";
    RemoveReference(k, e);
  else
    assert rep.kind = KindNoMatch "spill answered with a wrong kind";
    if e != -1 then
      assert !Aged(r.stamp, headerStamp[reference[k][e].header]) "spill kept an aged oldest header";
    end;
  end;
end;

procedure PopReply(k: SliceId);
begin
  for i: Depth do
    if i + 1 < slices[k].replies then
      slices[k].reply[i] := slices[k].reply[i + 1];
    end;
  end;
  slices[k].replies := slices[k].replies - 1;
  undefine slices[k].reply[slices[k].replies];
  credits[k] := credits[k] + 1;
end;

procedure PopOrder();
begin
  for i: OrderSlot do
    if i + 1 < orders then
      order[i] := order[i + 1];
    end;
  end;
  orders := orders - 1;
  undefine order[orders];
end;

function HeadReady(): boolean;
var r: Request;
begin
  r := order[0];
  if r.op = OpAnySource then
    return forall k: SliceId do slices[k].replies > 0 endforall;
  else
    return slices[r.slice].replies > 0;
  end;
end;

rule "result stage"
  orders > 0 & HeadReady()
==>
var r: Request; rep: Reply; winner: -1..SLICES-1; expected: -1..SLICES-1;
    e: EntryOrNone; best: EntryOrNone;
begin
  r := order[0];
  if r.op = OpAnySource then
    winner := -1;
    for k: SliceId do
      rep := slices[k].reply[0];
      assert rep.op = OpAnySource "reply paired with another event";
      assert rep.kind = KindMatched | rep.kind = KindNoMatch "any-source reply of a wrong kind";
      if rep.kind = KindMatched then
        if winner = -1 then
          winner := k;
        elsif Older(rep.stamp, slices[winner].reply[0].stamp) then
          winner := k;
        end;
      end;
    end;

    -- reference: release the last match, then the oldest by arrival
    for k: SliceId do
      referenceHold[k] := NoHold();
    end;
    expected := -1;
    best := -1;
    for k: SliceId do
      e := OldestByArrival(reference[k], RequestFilter(r));
      if e != -1 then
        if expected = -1 then
          expected := k;
          best := e;
        elsif reference[k][e].header < reference[expected][best].header then
          expected := k;
          best := e;
        end;
      end;
    end;
    if expected = -1 then
      assert winner = -1 "any-source receive matched a header the reference does not hold";
    else
      assert winner != -1 "any-source receive missed a stored header";
      assert slices[winner].reply[0].header = reference[expected][best].header
        "any-source receive took a header that is not the oldest";
      referenceHold[expected].entry := best;
      referenceHold[expected].path := Alone(reference[expected], best);
      RemoveReference(expected, best);
    end;

    for k: SliceId do
      assert slices[k].verdicts < CREDITS "verdict queue overflow";
      slices[k].verdict[slices[k].verdicts] := k = winner;
      slices[k].verdicts := slices[k].verdicts + 1;
      PopReply(k);
    end;
  else
    rep := slices[r.slice].reply[0];
    assert rep.op = r.op "reply paired with another event";
    switch r.op
    case OpInsert:
      CheckInsert(r, rep);
    case OpReceive:
      CheckReceive(r, rep);
    case OpCancel:
      CheckCancel(r, rep);
    case OpSpill:
      CheckSpill(r, rep);
    else
      error "order queue holds an unknown event";
    end;
    PopReply(r.slice);
  end;
  PopOrder();
end;

-- the offered events are spent and every queue has drained
rule "idle"
  offered = EVENTS & !pending & orders = 0
  & forall k: SliceId do
      slices[k].intakes = 0 & slices[k].replies = 0
      & slices[k].oweds = 0 & slices[k].verdicts = 0
    endforall
==>
begin
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate "reset"
begin
  undefine slices;
  for k: SliceId do
    for e: Entry do
      slices[k].store[e].live := false;
      reference[k][e].live := false;
    end;
    slices[k].hold := NoHold();
    referenceHold[k] := NoHold();
    slices[k].intakes := 0;
    slices[k].oweds := 0;
    slices[k].verdicts := 0;
    slices[k].replies := 0;
    credits[k] := CREDITS;
    report[k].valid := false;
  end;
  undefine order;
  orders := 0;
  offered := 0;
  pending := false;
  undefine event;
  count := 0;
  loadPending := false;
  undefine loadValue;
  loadsLeft := LOADS;
  undefine headerSrc;
  undefine headerTag;
  undefine headerStamp;
  nextHeader := 0;
  for h: HeaderId do
    known[h].live := false;
  end;
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

invariant "a header is stored at most once"
  forall h: HeaderId do
    forall k: SliceId do forall e: Entry do forall j: SliceId do forall f: Entry do
      (slices[k].store[e].live & slices[j].store[f].live
       & slices[k].store[e].header = h & slices[j].store[f].header = h)
      -> (k = j & e = f)
    endforall endforall endforall endforall
  endforall;

invariant "stored stamps follow arrival order"
  forall k: SliceId do forall e: Entry do forall j: SliceId do forall f: Entry do
    (reference[k][e].live & reference[j][f].live
     & reference[k][e].header < reference[j][f].header)
    -> Older(headerStamp[reference[k][e].header], headerStamp[reference[j][f].header])
  endforall endforall endforall endforall;

invariant "no header lost when idle"
  (orders = 0 & forall k: SliceId do
     slices[k].intakes = 0 & slices[k].replies = 0
     & slices[k].oweds = 0 & slices[k].verdicts = 0 endforall)
  -> forall k: SliceId do
       slices[k].hold = referenceHold[k]
       & forall e: Entry do
           slices[k].store[e].live = reference[k][e].live
           & (reference[k][e].live -> slices[k].store[e].header = reference[k][e].header)
         endforall
     endforall;

invariant "credits cover the queues"
  forall k: SliceId do
    credits[k] + slices[k].intakes + slices[k].replies = CREDITS
  endforall;
