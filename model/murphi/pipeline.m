-- ===========================================================================
-- pipeline.m  Slice walk, insert and removal pipeline
-- ===========================================================================

const
  SOURCES:  2;
  TAGS:     2;
  NODES:    2;
  ENTRIES:  3;
  CONTEXTS: 3;
  HEADERS:  3;
  REQUESTS: 5;
  VERDICTS: 5;
  STAMPS:   8;
  HALF:     4;

type
  Source:       0..SOURCES-1;
  Tag:          0..TAGS-1;
  Node:         0..NODES-1;
  NodeOrNone:   -1..NODES-1;
  Entry:        0..ENTRIES-1;
  EntryOrNone:  -1..ENTRIES-1;
  HeaderId:     0..HEADERS-1;
  HeaderCount:  0..HEADERS;
  Stamp:        0..STAMPS-1;
  Slot:         0..CONTEXTS-1;
  SlotCount:    0..CONTEXTS;
  RequestCount: 0..REQUESTS;
  VerdictCount: 0..VERDICTS;
  VerdictSlot:  0..VERDICTS-1;
  Stage:        0..4;

  Op:   enum {OpInsert, OpReceive, OpReceiveAnyTag, OpAnySource, OpCancel, OpSpill};
  Kind: enum {KindStored, KindRefused, KindMatched, KindNoMatch,
              KindCancelled, KindNotFound, KindSpill};

  -- root flops
  RootChild: record
    valid: boolean;
    node:  Node;
    stamp: Stamp;
  end;

  -- tag level word
  Child: record
    valid: boolean;
    head:  Entry;
    stamp: Stamp;
  end;

  Word: record
    child:  array [Tag] of Child;
    oldest: Tag;
  end;

  -- header store word
  Header: record
    src:    Source;
    tag:    Tag;
    stamp:  Stamp;
    handle: HeaderId;
    next:   EntryOrNone;
    back:   EntryOrNone;
    tail:   Entry;
  end;

  Tables: record
    root:       array [Source] of RootChild;
    rootOldest: Source;
    word:       array [Node] of Word;
    nodeFree:   array [Node] of boolean;
    hdr:        array [Entry] of Header;
    live:       array [Entry] of boolean;
    takenEntry: EntryOrNone;
    takenNode:  NodeOrNone;
  end;

  Reply: record
    kind:   Kind;
    handle: HeaderId;
    entry:  Entry;
  end;

  -- verdict queue entry of an any-source request that has replied
  Verdict: record
    win:   boolean;
    offer: boolean;
    two:   boolean;
  end;

  Resolved: enum {Due, Committed, Cancelled};

  RootRunner: record
    valid: boolean;
    src:   Source;
    stamp: Stamp;
  end;

  NodeRunner: record
    valid: boolean;
    tag:   Tag;
    stamp: Stamp;
  end;

  -- walk context
  Context: record
    op:        Op;
    src:       Source;
    tag:       Tag;
    handle:    HeaderId;
    entry:     Entry;
    check:     Stamp;
    stamp:     Stamp;
    stage:     Stage;
    idle:      boolean;
    rootSeen:  boolean;
    node:      Node;
    childSeen: boolean;
    head:      Entry;
    next:      EntryOrNone;
    back:      EntryOrNone;
    tail:      Entry;
    nextStamp: Stamp;
    rootRun:   RootRunner;
    nodeRun:   NodeRunner;
    expect:    Reply;
    win:       boolean;
    prevWin:   boolean;
    two:       boolean;
    forced:    boolean;
  end;

var
  table:     Tables;
  reference: Tables;
  context:   array [Slot] of Context;
  contexts:  SlotCount;
  requests:  RequestCount;
  count:     Stamp;
  headers:   HeaderCount;
  known:     array [HeaderId] of boolean;
  knownAt:   array [HeaderId] of Entry;
  knownSrc:  array [HeaderId] of Source;
  knownTag:  array [HeaderId] of Tag;
  knownStamp: array [HeaderId] of Stamp;
  -- any-source holds: A awaits the verdict at the queue head, B is the
  -- second offer of a request answered with two offers
  holdA:     Context;
  holdAValid: boolean;
  holdB:     Context;
  holdBValid: boolean;
  twoInFlight: boolean;
  aResolved: Resolved;
  verdict:   array [VerdictSlot] of Verdict;
  verdicts:  VerdictCount;
  lastWin:   boolean;
  aSource:   Source;

-- ===========================================================================
-- Stamps and table helpers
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

function RunnerAtRoot(t: Tables; s: Source): RootRunner;
var r: RootRunner;
begin
  undefine r;
  r.valid := false;
  for x: Source do
    if x != s & t.root[x].valid then
      if !r.valid then
        r.valid := true;
        r.src := x;
        r.stamp := t.root[x].stamp;
      elsif Older(t.root[x].stamp, r.stamp) then
        r.src := x;
        r.stamp := t.root[x].stamp;
      end;
    end;
  end;
  return r;
end;

function RunnerAtNode(t: Tables; n: Node; g: Tag): NodeRunner;
var r: NodeRunner;
begin
  undefine r;
  r.valid := false;
  for x: Tag do
    if x != g & t.word[n].child[x].valid then
      if !r.valid then
        r.valid := true;
        r.tag := x;
        r.stamp := t.word[n].child[x].stamp;
      elsif Older(t.word[n].child[x].stamp, r.stamp) then
        r.tag := x;
        r.stamp := t.word[n].child[x].stamp;
      end;
    end;
  end;
  return r;
end;

function FreeEntry(t: Tables): EntryOrNone;
begin
  for e: Entry do
    if !t.live[e] & t.takenEntry != e then
      return e;
    end;
  end;
  return -1;
end;

function FreeNode(t: Tables): NodeOrNone;
begin
  for n: Node do
    if t.nodeFree[n] & t.takenNode != n then
      return n;
    end;
  end;
  return -1;
end;

-- ===========================================================================
-- Sequential reference
-- ===========================================================================

procedure FixNode(var t: Tables; n: Node);
var best: -1..TAGS-1;
begin
  best := -1;
  for x: Tag do
    if t.word[n].child[x].valid then
      if best = -1 then
        best := x;
      elsif Older(t.word[n].child[x].stamp, t.word[n].child[best].stamp) then
        best := x;
      end;
    end;
  end;
  if best = -1 then
    undefine t.word[n].oldest;
  else
    t.word[n].oldest := best;
  end;
end;

procedure FixRoot(var t: Tables);
var best: -1..SOURCES-1;
begin
  best := -1;
  for x: Source do
    if t.root[x].valid then
      if best = -1 then
        best := x;
      elsif Older(t.root[x].stamp, t.root[best].stamp) then
        best := x;
      end;
    end;
  end;
  if best = -1 then
    undefine t.rootOldest;
  else
    t.rootOldest := best;
  end;
end;

procedure ReferenceRemoveHead(var t: Tables; s: Source; g: Tag);
var n: Node; e: Entry; x: EntryOrNone;
begin
  n := t.root[s].node;
  e := t.word[n].child[g].head;
  x := t.hdr[e].next;
  if x != -1 then
    t.word[n].child[g].head := x;
    t.word[n].child[g].stamp := t.hdr[x].stamp;
    t.hdr[x].tail := t.hdr[e].tail;
    t.hdr[x].back := -1;
  else
    t.word[n].child[g].valid := false;
    undefine t.word[n].child[g].head;
    undefine t.word[n].child[g].stamp;
  end;
  t.live[e] := false;
  undefine t.hdr[e];
  FixNode(t, n);
  if isundefined(t.word[n].oldest) then
    t.nodeFree[n] := true;
    undefine t.word[n];
    t.root[s].valid := false;
    undefine t.root[s].node;
    undefine t.root[s].stamp;
  else
    t.root[s].stamp := t.word[n].child[t.word[n].oldest].stamp;
  end;
  FixRoot(t);
end;

procedure ReferenceUnlink(var t: Tables; e: Entry);
var p: EntryOrNone; x: EntryOrNone; n: Node; s: Source; g: Tag;
begin
  s := t.hdr[e].src;
  g := t.hdr[e].tag;
  p := t.hdr[e].back;
  x := t.hdr[e].next;
  if p = -1 then
    ReferenceRemoveHead(t, s, g);
  else
    n := t.root[s].node;
    t.hdr[p].next := x;
    if x = -1 then
      t.hdr[t.word[n].child[g].head].tail := p;
    else
      t.hdr[x].back := p;
    end;
    t.live[e] := false;
    undefine t.hdr[e];
  end;
end;

function ReferenceStep(var t: Tables; c: Context): Reply;
var r: Reply; e: EntryOrNone; n: NodeOrNone; s: Source; g: Tag; h: Entry; x: Entry;
begin
  undefine r;
  switch c.op
  case OpInsert:
    e := FreeEntry(t);
    n := FreeNode(t);
    if e = -1 | (!t.root[c.src].valid & n = -1) then
      r.kind := KindRefused;
      r.handle := c.handle;
      return r;
    end;
    t.hdr[e].src := c.src;
    t.hdr[e].tag := c.tag;
    t.hdr[e].stamp := c.stamp;
    t.hdr[e].handle := c.handle;
    t.hdr[e].next := -1;
    t.live[e] := true;
    if !t.root[c.src].valid then
      t.nodeFree[n] := false;
      for y: Tag do
        t.word[n].child[y].valid := false;
      end;
      t.root[c.src].valid := true;
      t.root[c.src].node := n;
      t.root[c.src].stamp := c.stamp;
    else
      n := t.root[c.src].node;
    end;
    if !t.word[n].child[c.tag].valid then
      t.word[n].child[c.tag].valid := true;
      t.word[n].child[c.tag].head := e;
      t.word[n].child[c.tag].stamp := c.stamp;
      t.hdr[e].back := -1;
      t.hdr[e].tail := e;
      FixNode(t, n);
      FixRoot(t);
    else
      h := t.word[n].child[c.tag].head;
      x := t.hdr[h].tail;
      t.hdr[x].next := e;
      t.hdr[h].tail := e;
      t.hdr[e].back := x;
    end;
    r.kind := KindStored;
    r.handle := c.handle;
    r.entry := e;
  case OpReceive, OpReceiveAnyTag, OpAnySource, OpSpill:
    r.kind := KindNoMatch;
    if c.op = OpAnySource then
      t.takenEntry := -1;
      t.takenNode := -1;
    end;
    if c.op = OpAnySource | c.op = OpSpill then
      if isundefined(t.rootOldest) then
        return r;
      end;
      s := t.rootOldest;
    else
      s := c.src;
      if !t.root[s].valid then
        return r;
      end;
    end;
    n := t.root[s].node;
    if c.op = OpReceive then
      g := c.tag;
      if !t.word[n].child[g].valid then
        return r;
      end;
    else
      g := t.word[n].oldest;
    end;
    h := t.word[n].child[g].head;
    if c.op = OpSpill & !Aged(c.stamp, t.hdr[h].stamp) then
      return r;
    end;
    r.kind := (c.op = OpSpill) ? KindSpill : KindMatched;
    r.handle := t.hdr[h].handle;
    if c.op != OpAnySource | c.win then
      ReferenceRemoveHead(t, s, g);
      if c.op = OpAnySource then
        t.takenEntry := h;
        t.takenNode := t.nodeFree[n] ? n : -1;
      end;
    end;
  case OpCancel:
    r.kind := KindNotFound;
    if t.live[c.entry] then
      if t.hdr[c.entry].handle = c.handle & t.hdr[c.entry].src = c.src
       & t.hdr[c.entry].tag = c.tag & t.hdr[c.entry].stamp = c.check then
        r.kind := KindCancelled;
        r.handle := c.handle;
        ReferenceUnlink(t, c.entry);
      end;
    end;
  end;
  return r;
end;

-- ===========================================================================
-- Comparison of tables
-- ===========================================================================

function SameEntry(a: EntryOrNone; b: EntryOrNone): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function SameTables(a: Tables; b: Tables): boolean;
begin
  for s: Source do
    if a.root[s].valid != b.root[s].valid then
      return false;
    end;
    if a.root[s].valid then
      if a.root[s].node != b.root[s].node | a.root[s].stamp != b.root[s].stamp then
        return false;
      end;
    end;
  end;
  if isundefined(a.rootOldest) | isundefined(b.rootOldest) then
    if !(isundefined(a.rootOldest) & isundefined(b.rootOldest)) then
      return false;
    end;
  elsif a.rootOldest != b.rootOldest then
    return false;
  end;
  for n: Node do
    if a.nodeFree[n] != b.nodeFree[n] then
      return false;
    end;
    if !a.nodeFree[n] then
      for g: Tag do
        if a.word[n].child[g].valid != b.word[n].child[g].valid then
          return false;
        end;
        if a.word[n].child[g].valid then
          if a.word[n].child[g].head != b.word[n].child[g].head
           | a.word[n].child[g].stamp != b.word[n].child[g].stamp then
            return false;
          end;
        end;
      end;
      if a.word[n].oldest != b.word[n].oldest then
        return false;
      end;
    end;
  end;
  for e: Entry do
    if a.live[e] != b.live[e] then
      return false;
    end;
    if a.live[e] then
      if a.hdr[e].src != b.hdr[e].src | a.hdr[e].tag != b.hdr[e].tag
       | a.hdr[e].stamp != b.hdr[e].stamp | a.hdr[e].handle != b.hdr[e].handle
       | a.hdr[e].next != b.hdr[e].next | a.hdr[e].back != b.hdr[e].back
       | !SameEntry(a.hdr[e].tail, b.hdr[e].tail) then
        return false;
      end;
    end;
  end;
  return a.takenEntry = b.takenEntry & a.takenNode = b.takenNode;
end;

-- ===========================================================================
-- Pipeline
-- ===========================================================================

function Wildcard(op: Op): boolean;
begin
  return op = OpAnySource | op = OpSpill;
end;

function Removal(op: Op): boolean;
begin
  return op != OpInsert;
end;

-- an older context that may still write
function Writer(i: Slot): boolean;
begin
  return !context[i].idle;
end;

-- a held candidate locks its source until its verdict
function Held(s: Source): boolean;
begin
  return (holdAValid & holdA.src = s) | (holdBValid & holdB.src = s);
end;

-- could the older context change the valid bit or pointer of root child s
function MovesSource(i: Slot; s: Source): boolean;
begin
  if !Writer(i) | context[i].stage = 0 then
    return false;
  end;
  if context[i].src != s then
    return false;
  end;
  if context[i].op = OpInsert then
    return !context[i].rootSeen;
  end;
  return true;
end;

-- could the older context change child g of source s
function MovesKey(i: Slot; s: Source; g: Tag): boolean;
begin
  if !Writer(i) | context[i].stage < 2 then
    return false;
  end;
  return context[i].src = s & context[i].tag = g;
end;

procedure ClearWalk(var c: Context);
begin
  if c.two then
    twoInFlight := false;
    c.two := false;
  end;
  c.forced := false;
  c.stage := 0;
  c.idle := false;
  undefine c.rootSeen;
  undefine c.node;
  undefine c.childSeen;
  undefine c.head;
  undefine c.next;
  undefine c.back;
  undefine c.tail;
  undefine c.nextStamp;
  undefine c.rootRun;
  undefine c.nodeRun;
  if Wildcard(c.op) then
    undefine c.src;
  end;
  if Wildcard(c.op) | c.op = OpReceiveAnyTag then
    undefine c.tag;
  end;
end;

-- B, the oldest header other than the held candidate A: A's successor, the
-- runner-up of A's tag node, or the oldest of the other sources (the masked
-- root). A's source is locked, so A's saved path equals the table.
function SecondOffer(var c: Context): boolean;
var found: boolean; best: Stamp; n: Node; y: Tag; rr: RootRunner; nr: NodeRunner;
begin
  found := false;
  if holdA.next != -1 then
    found := true;
    best := table.hdr[holdA.next].stamp;
    c.src := holdA.src;
    c.node := holdA.node;
    c.tag := holdA.tag;
    c.head := holdA.next;
  end;
  nr := RunnerAtNode(table, holdA.node, holdA.tag);
  if nr.valid then
    if !found | Older(nr.stamp, best) then
      found := true;
      best := nr.stamp;
      c.src := holdA.src;
      c.node := holdA.node;
      c.tag := nr.tag;
      c.head := table.word[holdA.node].child[nr.tag].head;
    end;
  end;
  rr := RunnerAtRoot(table, holdA.src);
  if rr.valid then
    if !found | Older(rr.stamp, best) then
      found := true;
      n := table.root[rr.src].node;
      y := table.word[n].oldest;
      c.src := rr.src;
      c.node := n;
      c.tag := y;
      c.head := table.word[n].child[y].head;
    end;
  end;
  if found then
    c.rootSeen := true;
    c.rootRun := RunnerAtRoot(table, c.src);
    c.forced := true;
  end;
  return found;
end;

-- One read step. Returns false when the context has to wait.
function Advance(i: Slot): boolean;
var c: Context; e: Entry;
begin
  c := context[i];
  switch c.stage
  case 0:
    if c.op = OpAnySource & holdAValid & aResolved = Due then
      -- two offers: B is the oldest header other than the held A
      if exists j: Slot do j < i & Writer(j) endexists then
        return false;
      end;
      if holdBValid | twoInFlight | (verdicts > 0 & verdict[verdicts - 1].two) then
        return false;
      end;
      if !SecondOffer(c) then
        c.idle := true;
      end;
      c.two := true;
      twoInFlight := true;
    elsif Wildcard(c.op) then
      if exists j: Slot do j < i & Writer(j) endexists then
        return false;
      end;
      if c.op = OpAnySource & holdAValid then
        return false;
      end;
      if isundefined(table.rootOldest) then
        c.idle := true;
      elsif Held(table.rootOldest) then
        return false;
      else
        c.src := table.rootOldest;
        c.rootSeen := true;
        c.node := table.root[c.src].node;
        c.rootRun := RunnerAtRoot(table, c.src);
      end;
    else
      if exists j: Slot do j < i & MovesSource(j, c.src) endexists then
        return false;
      end;
      if Held(c.src) then
        return false;
      end;
      c.rootSeen := table.root[c.src].valid;
      if c.rootSeen then
        c.node := table.root[c.src].node;
      end;
      c.rootRun := RunnerAtRoot(table, c.src);
      if !c.rootSeen & Removal(c.op) then
        c.idle := true;
      end;
    end;
  case 1:
    if !c.idle & c.rootSeen then
      if c.op = OpReceiveAnyTag then
        if exists j: Slot do j < i & Writer(j) & context[j].src = c.src endexists then
          -- restart from the source, squashing every younger walk
          for k: Slot do
            if k >= i & k < contexts then
              ClearWalk(context[k]);
            end;
          end;
          return true;
        end;
      end;
      if c.forced then
        -- the second offer's tag was chosen from the held candidate's path
      elsif Wildcard(c.op) | c.op = OpReceiveAnyTag then
        c.tag := table.word[c.node].oldest;
      elsif exists j: Slot do j < i & MovesKey(j, c.src, c.tag) endexists then
        return false;
      end;
      c.childSeen := table.word[c.node].child[c.tag].valid;
      if c.childSeen & !(c.forced & !isundefined(c.head)) then
        c.head := table.word[c.node].child[c.tag].head;
      end;
      c.nodeRun := RunnerAtNode(table, c.node, c.tag);
      if !c.childSeen & Removal(c.op) then
        c.idle := true;
      end;
    end;
  case 2:
    if !c.idle & c.rootSeen & c.childSeen then
      switch c.op
      case OpInsert:
        c.tail := table.hdr[c.head].tail;
      case OpCancel:
        e := c.entry;
        if table.live[e] & table.hdr[e].handle = c.handle & table.hdr[e].src = c.src
         & table.hdr[e].tag = c.tag & table.hdr[e].stamp = c.check then
          c.back := table.hdr[e].back;
          c.next := table.hdr[e].next;
          if c.back = -1 then
            c.head := e;
          end;
        else
          c.idle := true;
        end;
      else
        c.next := table.hdr[c.head].next;
        if c.op = OpSpill & !Aged(c.stamp, table.hdr[c.head].stamp) then
          c.idle := true;
        end;
      end;
    end;
  case 3:
    if !c.idle & Removal(c.op) & !isundefined(c.next) then
      if c.next != -1 & (c.op != OpCancel | c.back = -1) then
        c.nextStamp := table.hdr[c.next].stamp;
      end;
    end;
  else
    error "advance past the last read";
  end;
  c.stage := c.stage + 1;
  context[i] := c;
  return true;
end;

-- later walks see every rewrite through the write buffer, runner-ups included
procedure Forward();
begin
  for k: Slot do
    if k < contexts then
      if context[k].stage >= 1 & !isundefined(context[k].rootRun.valid) then
        context[k].rootRun := RunnerAtRoot(table, context[k].src);
      end;
      if context[k].stage >= 2 & !isundefined(context[k].nodeRun.valid) then
        if !table.nodeFree[context[k].node] then
          context[k].nodeRun := RunnerAtNode(table, context[k].node, context[k].tag);
        end;
      end;
    end;
  end;
end;

-- new oldest at the node and the root, from the own child and the runner-ups
procedure Resettle(c: Context);
var n: Node; s: Source; g: Tag;
begin
  s := c.src;
  n := c.node;
  g := c.tag;
  if table.word[n].child[g].valid
   & (!c.nodeRun.valid | Older(table.word[n].child[g].stamp, c.nodeRun.stamp)) then
    table.word[n].oldest := g;
  elsif c.nodeRun.valid then
    table.word[n].oldest := c.nodeRun.tag;
  else
    table.nodeFree[n] := true;
    undefine table.word[n];
    table.root[s].valid := false;
    undefine table.root[s].node;
    undefine table.root[s].stamp;
  end;
  if table.root[s].valid then
    table.root[s].stamp := table.word[n].child[table.word[n].oldest].stamp;
  end;
  if table.root[s].valid
   & (!c.rootRun.valid | Older(table.root[s].stamp, c.rootRun.stamp)) then
    table.rootOldest := s;
  elsif c.rootRun.valid then
    table.rootOldest := c.rootRun.src;
  else
    undefine table.rootOldest;
  end;
end;

procedure WriteRemoveHead(c: Context);
var n: Node; g: Tag; e: Entry;
begin
  n := c.node;
  g := c.tag;
  e := c.head;
  assert table.live[e] "removal of an entry that is not live";
  assert !table.nodeFree[n] "removal through a free node";
  if c.next != -1 then
    table.word[n].child[g].head := c.next;
    table.word[n].child[g].stamp := c.nextStamp;
    table.hdr[c.next].tail := table.hdr[e].tail;
    table.hdr[c.next].back := -1;
  else
    table.word[n].child[g].valid := false;
    undefine table.word[n].child[g].head;
    undefine table.word[n].child[g].stamp;
  end;
  table.live[e] := false;
  undefine table.hdr[e];
  Resettle(c);
end;

-- ===========================================================================
-- Any-source holds and verdicts
-- ===========================================================================

-- removal of a held candidate from its saved descriptor; the root is
-- reduced again from the written word, so only the node runner-up is saved
procedure RemoveHeld(c: Context; take: boolean);
var d: Context;
begin
  d := c;
  d.rootRun := RunnerAtRoot(table, d.src);
  WriteRemoveHead(d);
  if take then
    table.takenEntry := d.head;
    table.takenNode := table.nodeFree[d.node] ? d.node : -1;
  end;
  Forward();
end;

-- a promoted second offer that shares A's source is walked again
procedure Refresh(var c: Context);
begin
  c.node := table.root[c.src].node;
  assert table.word[c.node].child[c.tag].valid & table.word[c.node].child[c.tag].head = c.head
    "second offer is no longer its chain's head";
  c.nodeRun := RunnerAtNode(table, c.node, c.tag);
  c.next := table.hdr[c.head].next;
  if c.next != -1 then
    c.nextStamp := table.hdr[c.next].stamp;
  else
    undefine c.nextStamp;
  end;
end;

procedure PushVerdict(win: boolean; offer: boolean; two: boolean);
begin
  assert verdicts < VERDICTS "verdict queue overflow";
  verdict[verdicts].win := win;
  verdict[verdicts].offer := offer;
  verdict[verdicts].two := two;
  verdicts := verdicts + 1;
end;

function AnySourceReply(c: Context): Reply;
var r: Reply; b: Context;
begin
  undefine r;
  -- the next any-source request releases a taken entry and node
  table.takenEntry := -1;
  table.takenNode := -1;
  if c.two then
    -- the spine picks A or B with A's verdict
    if c.prevWin then
      if c.idle then
        r.kind := KindNoMatch;
      else
        r.kind := KindMatched;
        r.handle := table.hdr[c.head].handle;
      end;
    else
      assert holdAValid "two offers without a held candidate";
      r.kind := KindMatched;
      r.handle := table.hdr[holdA.head].handle;
    end;
    switch aResolved
    case Committed:
      if !c.idle then
        b := c;
        if b.src = aSource then
          Refresh(b);
        end;
        holdA := b;
        holdAValid := true;
      end;
      PushVerdict(c.win, !c.idle, false);
    case Cancelled:
      PushVerdict(c.win, true, false);
    case Due:
      if !c.idle then
        holdB := c;
        holdBValid := true;
      end;
      PushVerdict(c.win, false, true);
    end;
    aResolved := Due;
    twoInFlight := false;
  else
    if c.idle then
      r.kind := KindNoMatch;
    else
      r.kind := KindMatched;
      r.handle := table.hdr[c.head].handle;
      holdA := c;
      holdAValid := true;
    end;
    PushVerdict(c.win, !c.idle, false);
  end;
  return r;
end;

procedure ApplyVerdict();
var h: Verdict; b: Context;
begin
  h := verdict[0];
  for k: VerdictSlot do
    if k + 1 < verdicts then
      verdict[k] := verdict[k + 1];
    end;
  end;
  verdicts := verdicts - 1;
  undefine verdict[verdicts];
  if !h.offer then
    -- no candidate: the verdict's value is ignored
  elsif verdicts > 0 & verdict[0].two then
    -- the next request has been answered with two offers
    assert holdAValid "two offers without a held candidate";
    if h.win then
      aSource := holdA.src;
      RemoveHeld(holdA, false);
      if holdBValid then
        b := holdB;
        if b.src = aSource then
          Refresh(b);
        end;
        holdA := b;
        holdBValid := false;
        undefine holdB;
        verdict[0].offer := true;
      else
        holdAValid := false;
        undefine holdA;
        verdict[0].offer := false;
      end;
    else
      holdBValid := false;
      undefine holdB;
      verdict[0].offer := true;
    end;
    verdict[0].two := false;
  elsif twoInFlight then
    assert holdAValid "two offers without a held candidate";
    if h.win then
      aSource := holdA.src;
      RemoveHeld(holdA, true);
      holdAValid := false;
      undefine holdA;
      aResolved := Committed;
    else
      aResolved := Cancelled;
    end;
  else
    assert holdAValid "verdict for a candidate that is not held";
    if h.win then
      RemoveHeld(holdA, true);
    end;
    holdAValid := false;
    undefine holdA;
  end;
end;

-- an insert behind two offers waits while A's verdict can change its entry
function InsertWaits(): boolean;
var e: EntryOrNone;
begin
  if !(verdicts > 0 & verdict[verdicts - 1].two & holdAValid) then
    return false;
  end;
  e := FreeEntry(table);
  return e = -1 | holdA.head < e | FreeNode(table) = -1;
end;

function Quiet(): boolean;
begin
  return contexts = 0 & verdicts = 0 & !holdAValid & !holdBValid & !twoInFlight;
end;

function WriteBack(c: Context): Reply;
var r: Reply; e: EntryOrNone; n: NodeOrNone; h: Entry;
begin
  undefine r;
  switch c.op
  case OpInsert:
    e := FreeEntry(table);
    n := FreeNode(table);
    if e = -1 | (!c.rootSeen & n = -1) then
      r.kind := KindRefused;
      r.handle := c.handle;
      return r;
    end;
    table.hdr[e].src := c.src;
    table.hdr[e].tag := c.tag;
    table.hdr[e].stamp := c.stamp;
    table.hdr[e].handle := c.handle;
    table.hdr[e].next := -1;
    table.live[e] := true;
    if !c.rootSeen then
      assert !table.root[c.src].valid "second node allocated under one source";
      table.nodeFree[n] := false;
      for y: Tag do
        table.word[n].child[y].valid := false;
      end;
      table.root[c.src].valid := true;
      table.root[c.src].node := n;
      table.root[c.src].stamp := c.stamp;
      if c.rootRun.valid & Older(c.rootRun.stamp, c.stamp) then
        table.rootOldest := c.rootRun.src;
      else
        table.rootOldest := c.src;
      end;
    else
      n := c.node;
      assert !table.nodeFree[n] "insert through a free node";
    end;
    if !c.rootSeen | !c.childSeen then
      assert !table.word[n].child[c.tag].valid "second chain started for one key";
      table.word[n].child[c.tag].valid := true;
      table.word[n].child[c.tag].head := e;
      table.word[n].child[c.tag].stamp := c.stamp;
      table.hdr[e].back := -1;
      table.hdr[e].tail := e;
      if c.rootSeen & c.nodeRun.valid & Older(c.nodeRun.stamp, c.stamp) then
        table.word[n].oldest := c.nodeRun.tag;
      else
        table.word[n].oldest := c.tag;
      end;
    else
      h := c.head;
      table.hdr[c.tail].next := e;
      table.hdr[h].tail := e;
      table.hdr[e].back := c.tail;
    end;
    r.kind := KindStored;
    r.handle := c.handle;
    r.entry := e;
  case OpAnySource:
    r := AnySourceReply(c);
  case OpReceive, OpReceiveAnyTag, OpSpill:
    if c.idle then
      r.kind := KindNoMatch;
    else
      r.kind := (c.op = OpSpill) ? KindSpill : KindMatched;
      r.handle := table.hdr[c.head].handle;
      WriteRemoveHead(c);
    end;
  case OpCancel:
    if c.idle then
      r.kind := KindNotFound;
    else
      r.kind := KindCancelled;
      r.handle := c.handle;
      if c.back = -1 then
        WriteRemoveHead(c);
      else
        e := c.entry;
        assert table.live[e] "cancel of an entry that is not live";
        table.hdr[c.back].next := c.next;
        if c.next = -1 then
          table.hdr[table.word[c.node].child[c.tag].head].tail := c.back;
        else
          table.hdr[c.next].back := c.back;
        end;
        table.live[e] := false;
        undefine table.hdr[e];
      end;
    end;
  end;
  return r;
end;

-- one clock cycle: write-back of the oldest, reads in order, then intake
procedure Cycle(arrive: boolean; request: Context);
var r: Reply; moved: boolean; stalled: boolean; occupied: array [Stage] of boolean;
    done: Context; incoming: Context;
begin
  -- write-back and reply
  if contexts > 0 then
    if context[0].stage = 4 & !(context[0].op = OpInsert & InsertWaits()) then
      done := context[0];
      r := WriteBack(done);
      assert r.kind = done.expect.kind "reply kind differs from the sequential result";
      if !isundefined(done.expect.handle) then
        assert r.handle = done.expect.handle "reply names another header";
      end;
      if r.kind = KindStored then
        assert r.entry = done.expect.entry "insert took another entry";
        known[r.handle] := true;
        knownAt[r.handle] := r.entry;
      end;
      for k: Slot do
        if k + 1 < contexts then
          context[k] := context[k + 1];
        end;
      end;
      contexts := contexts - 1;
      undefine context[contexts];
      if Quiet() then
        assert SameTables(table, reference) "tables differ from the sequential reference";
      end;
      Forward();
    end;
  end;

  -- reads, oldest first; a waiting walk holds up the younger ones
  for x: Stage do
    occupied[x] := false;
  end;
  stalled := false;
  for k: Slot do
    if k < contexts & !stalled then
      if context[k].stage < 4 & !occupied[context[k].stage + 1] then
        moved := Advance(k);
        if !moved then
          stalled := true;
        end;
      elsif context[k].stage < 4 then
        stalled := true;
      end;
      if !stalled then
        occupied[context[k].stage] := true;
      end;
      if context[k].stage = 0 then
        stalled := true;
      end;
    end;
  end;

  -- intake
  if arrive then
    incoming := request;
    incoming.expect := ReferenceStep(reference, incoming);
    context[contexts] := incoming;
    contexts := contexts + 1;
    requests := requests + 1;
  end;
end;

function NewRequest(op: Op): Context;
var c: Context;
begin
  undefine c;
  c.op := op;
  c.stage := 0;
  c.idle := false;
  c.two := false;
  c.forced := false;
  return c;
end;

-- ===========================================================================
-- Requests
-- ===========================================================================

rule "idle cycle"
  true
==>
var c: Context;
begin
  undefine c;
  Cycle(false, c);
end;

ruleset s: Source; g: Tag do
  rule "insert"
    contexts < CONTEXTS & requests < REQUESTS & headers < HEADERS
  ==>
  var c: Context;
  begin
    c := NewRequest(OpInsert);
    c.src := s;
    c.tag := g;
    c.handle := headers;
    c.stamp := count;
    knownSrc[headers] := s;
    knownTag[headers] := g;
    knownStamp[headers] := count;
    headers := headers + 1;
    count := (count + 1) % STAMPS;
    Cycle(true, c);
  end;

  rule "fixed receive"
    contexts < CONTEXTS & requests < REQUESTS
  ==>
  var c: Context;
  begin
    c := NewRequest(OpReceive);
    c.src := s;
    c.tag := g;
    Cycle(true, c);
  end;
endruleset;

ruleset s: Source do
  rule "any-tag receive"
    contexts < CONTEXTS & requests < REQUESTS
  ==>
  var c: Context;
  begin
    c := NewRequest(OpReceiveAnyTag);
    c.src := s;
    Cycle(true, c);
  end;
endruleset;

-- win: the spine commits this slice's offer
ruleset win: boolean do
  rule "any-source receive"
    contexts < CONTEXTS & requests < REQUESTS
  ==>
  var c: Context;
  begin
    c := NewRequest(OpAnySource);
    c.win := win;
    c.prevWin := lastWin;
    lastWin := win;
    Cycle(true, c);
  end;
endruleset;

-- verdicts arrive in order, after the reply, between cycles
rule "verdict"
  verdicts > 0
==>
begin
  ApplyVerdict();
  if Quiet() then
    assert SameTables(table, reference) "tables differ from the sequential reference";
  end;
end;

ruleset h: HeaderId do
  rule "cancel"
    contexts < CONTEXTS & requests < REQUESTS & known[h]
  ==>
  var c: Context;
  begin
    c := NewRequest(OpCancel);
    c.src := knownSrc[h];
    c.tag := knownTag[h];
    c.handle := h;
    c.entry := knownAt[h];
    c.check := knownStamp[h];
    Cycle(true, c);
  end;
endruleset;

-- the held insert's stamp either ages every live header or none
ruleset aged: boolean do
  rule "spill"
    contexts < CONTEXTS & requests < REQUESTS
  ==>
  var c: Context;
  begin
    c := NewRequest(OpSpill);
    c.stamp := aged ? (count + HALF - 1) % STAMPS : count;
    Cycle(true, c);
  end;
endruleset;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate "reset"
begin
  undefine table;
  for s: Source do
    table.root[s].valid := false;
  end;
  for n: Node do
    table.nodeFree[n] := true;
  end;
  for e: Entry do
    table.live[e] := false;
  end;
  table.takenEntry := -1;
  table.takenNode := -1;
  reference := table;
  undefine holdA;
  holdAValid := false;
  undefine holdB;
  holdBValid := false;
  twoInFlight := false;
  aResolved := Due;
  undefine verdict;
  verdicts := 0;
  lastWin := false;
  undefine aSource;
  undefine context;
  contexts := 0;
  requests := 0;
  count := 0;
  headers := 0;
  for h: HeaderId do
    known[h] := false;
  end;
  undefine knownAt;
  undefine knownSrc;
  undefine knownTag;
  undefine knownStamp;
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

invariant "a live entry has a chain for its key"
  forall e: Entry do
    table.live[e] ->
      (exists s: Source do exists g: Tag do
         table.root[s].valid & table.hdr[e].src = s & table.hdr[e].tag = g
         & table.word[table.root[s].node].child[g].valid
       endexists endexists)
  endforall;

invariant "an allocated node belongs to exactly one source"
  forall n: Node do
    !table.nodeFree[n] ->
      (exists s: Source do table.root[s].valid & table.root[s].node = n endexists)
  endforall;

liveness "every walk completes and every verdict is applied"
  Quiet();
