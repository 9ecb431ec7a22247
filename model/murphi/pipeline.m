-- ===========================================================================
-- pipeline.m  Slice walks and passes, cycle by cycle
-- ===========================================================================

const
  SOURCES:  2;
  TAGS:     2;
  NODES:    2;
  ENTRIES:  3;
  CONTEXTS: 3;
  HEADERS:  3;
  REQUESTS: 5;
  INTAKE:   3;
  QUEUE:    2;
  VERDICTS: 5;
  STAMPS:   8;
  HALF:     4;
  STAGES:   4;

type
  Source:       scalarset(SOURCES);
  Tag:          scalarset(TAGS);
  Node:         0..NODES-1;
  NodeOrNone:   -1..NODES-1;
  Entry:        0..ENTRIES-1;
  EntryOrNone:  -1..ENTRIES-1;
  HeaderId:     0..HEADERS-1;
  HeaderCount:  0..HEADERS;
  Stamp:        0..STAMPS-1;
  Slot:         0..CONTEXTS-1;
  SlotOrNone:   -1..CONTEXTS-1;
  RequestCount: 0..REQUESTS;
  IntakeSlot:   0..INTAKE-1;
  IntakeCount:  0..INTAKE;
  QueueSlot:    0..QUEUE-1;
  QueueCount:   0..QUEUE;
  VerdictCount: 0..VERDICTS;
  VerdictSlot:  0..VERDICTS-1;
  Stage:        1..STAGES;
  StageCount:   0..STAGES;
  Step:         0..1;

  Op:     enum {OpInsert, OpReceive, OpReceiveAnyTag, OpAnySource, OpCancel, OpSpill,
                OpRefresh};
  Kind:   enum {KindStored, KindRefused, KindMatched, KindNoMatch,
                KindCancelled, KindNotFound, KindSpill};
  Macro:  enum {MacroSrc, MacroTag, MacroHdr};
  Uses:   array [Macro] of boolean;

  -- walk, removal rewrite, insert write, fix
  PassKind: enum {PassWalk, PassRewrite, PassWrite, PassFix};

  -- path of a second-offer walk: another source, the runner-up at the tag
  -- level, A's successor
  Branch: enum {BranchSource, BranchLevel, BranchSuccessor};

  -- SRC word child; the root flops keep only the reduction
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

  -- request, walk and pass descriptor
  Walk: record
    op:        Op;
    slot:      SlotOrNone;
    exempt:    SlotOrNone;
    src:       Source;
    tag:       Tag;
    handle:    HeaderId;
    entry:     Entry;
    check:     Stamp;
    stamp:     Stamp;
    fromRoot:  boolean;
    branch:    Branch;
    idle:      boolean;
    refused:   boolean;
    rootSeen:  boolean;
    node:      Node;
    fresh:     Node;
    childSeen: boolean;
    followed:  boolean;
    head:      Entry;
    next:      EntryOrNone;
    back:      EntryOrNone;
    tail:      Entry;
    nextStamp: Stamp;
    nodeRun:   NodeRunner;
    expect:    Reply;
    win:       boolean;
    prevWin:   boolean;
    two:       boolean;
  end;

  -- a pass in the pipeline, with the words of its read-modify-write
  Pass: record
    kind:    PassKind;
    step:    Step;
    last:    boolean;
    walk:    Walk;
    srcWord: array [Source] of RootChild;
    tagWord: Word;
    hdrWord: Header;
  end;

  IssueKind: enum {IssueNone, IssueCommit, IssueRefresh, IssuePass, IssueRequest};

  Issue: record
    what: IssueKind;
    pass: Pass;
  end;

var
  table:       Tables;
  reference:   Tables;
  pipe:        array [Stage] of Pass;
  busy:        array [Stage] of boolean;
  intake:      array [IntakeSlot] of Walk;
  intakeCount: IntakeCount;
  headIssued:  boolean;
  retryWait:   boolean;
  retrySource: Source;
  used:        array [Slot] of boolean;
  locked:      array [Slot] of boolean;
  inserting:   array [Slot] of boolean;
  slotSource:  array [Slot] of Source;
  queue:       array [QueueSlot] of Walk;
  queueCount:  QueueCount;
  queueStep:   Step;
  commit:      Walk;
  commitValid: boolean;
  requests:    RequestCount;
  count:       Stamp;
  headers:     HeaderCount;
  known:       array [HeaderId] of boolean;
  knownAt:     array [HeaderId] of Entry;
  knownSrc:    array [HeaderId] of Source;
  knownTag:    array [HeaderId] of Tag;
  knownStamp:  array [HeaderId] of Stamp;
  -- any-source holds: A awaits the verdict at the queue head, B is the
  -- second offer of a request answered with two offers
  holdA:       Walk;
  holdAValid:  boolean;
  holdB:       Walk;
  holdBValid:  boolean;
  twoInFlight: boolean;
  insertWait:  boolean;
  refreshDue:  boolean;
  refreshing:  boolean;
  aResolved:   Resolved;
  aSource:     Source;
  verdict:     array [VerdictSlot] of Verdict;
  verdicts:    VerdictCount;
  lastWin:     boolean;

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
var found: boolean; best: Tag;
begin
  found := false;
  for x: Tag do
    if t.word[n].child[x].valid then
      if !found then
        found := true;
        best := x;
      elsif Older(t.word[n].child[x].stamp, t.word[n].child[best].stamp) then
        best := x;
      end;
    end;
  end;
  if found then
    t.word[n].oldest := best;
  else
    undefine t.word[n].oldest;
  end;
end;

procedure FixRoot(var t: Tables);
var found: boolean; best: Source;
begin
  found := false;
  for x: Source do
    if t.root[x].valid then
      if !found then
        found := true;
        best := x;
      elsif Older(t.root[x].stamp, t.root[best].stamp) then
        best := x;
      end;
    end;
  end;
  if found then
    t.rootOldest := best;
  else
    undefine t.rootOldest;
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

function ReferenceStep(var t: Tables; c: Walk): Reply;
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
-- Contexts and locks
-- ===========================================================================

function SpareSlot(): SlotOrNone;
begin
  for i: Slot do
    if !used[i] then
      return i;
    end;
  end;
  return -1;
end;

procedure TakeSlot(w: Walk);
begin
  used[w.slot] := true;
  locked[w.slot] := true;
  slotSource[w.slot] := w.src;
  inserting[w.slot] := w.op = OpInsert;
end;

procedure FreeSlot(i: SlotOrNone);
begin
  if i >= 0 then
    used[i] := false;
    locked[i] := false;
    inserting[i] := false;
    undefine slotSource[i];
  end;
end;

function Locked(s: Source): boolean;
begin
  return exists i: Slot do locked[i] & slotSource[i] = s endexists;
end;

function InsertInFlight(): boolean;
begin
  return exists i: Slot do used[i] & inserting[i] endexists;
end;

-- ===========================================================================
-- Macro use of each pass
-- ===========================================================================

function Idle(u: Uses): boolean;
begin
  return !(exists m: Macro do u[m] endexists);
end;

function NoUses(): Uses;
var u: Uses;
begin
  for m: Macro do
    u[m] := false;
  end;
  return u;
end;

function Collide(a: Uses; b: Uses): boolean;
begin
  return exists m: Macro do a[m] & b[m] endexists;
end;

function Empties(d: Walk): boolean;
begin
  return d.next = -1 & !d.nodeRun.valid;
end;

function SourceChanges(d: Walk): boolean;
begin
  return Empties(d) | d.followed;
end;

-- second: the macros of the pass's second stage, else of its first
function PassUses(p: Pass; second: boolean): Uses;
var u: Uses; d: Walk;
begin
  u := NoUses();
  d := p.walk;
  switch p.kind
  case PassWalk:
    u[MacroHdr] := true;
    if !second then
      u[MacroSrc] := true;
      u[MacroTag] := true;
    end;
  case PassRewrite:
    u[MacroSrc] := SourceChanges(d);
    u[MacroTag] := !Empties(d);
    u[MacroHdr] := d.next != -1;
  case PassWrite:
    if !d.rootSeen then
      u[MacroSrc] := true;
      u[MacroTag] := second;
    elsif !d.childSeen then
      u[MacroTag] := true;
    else
      u[MacroHdr] := true;
    end;
  case PassFix:
    u[MacroHdr] := true;
  end;
  return u;
end;

-- macros that the pass issued in the last cycle uses in this cycle's
-- second stage
function IssuedSecond(): Uses;
begin
  if busy[1] then
    return PassUses(pipe[1], true);
  end;
  return NoUses();
end;

function PassCount(d: Walk): Step;
begin
  switch d.op
  case OpInsert:
    return (d.rootSeen & d.childSeen & d.tail != d.head) ? 1 : 0;
  case OpCancel:
    if d.back = -1 | (d.next = -1 & d.back = d.head) then
      return 0;
    end;
    return 1;
  else
    return 0;
  end;
end;

function NewPass(d: Walk; step: Step): Pass;
var p: Pass;
begin
  undefine p;
  p.walk := d;
  p.step := step;
  p.last := step = PassCount(d);
  if d.op = OpInsert then
    p.kind := (step = 0) ? PassWrite : PassFix;
  elsif d.op = OpCancel & d.back != -1 then
    p.kind := PassFix;
  else
    p.kind := PassRewrite;
  end;
  return p;
end;

function NewWalk(w: Walk): Pass;
var p: Pass;
begin
  undefine p;
  p.kind := PassWalk;
  p.step := 0;
  p.last := true;
  p.walk := w;
  return p;
end;

-- ===========================================================================
-- Ports and table access
-- ===========================================================================

procedure Use(var port: Uses; m: Macro);
begin
  assert !port[m] "two uses of one macro in a cycle";
  port[m] := true;
end;

function RootSettled(): boolean;
var u: Uses;
begin
  if !busy[2] | pipe[2].kind = PassWalk then
    return true;
  end;
  u := PassUses(pipe[2], true);
  return !u[MacroSrc];
end;

function WalksInFlight(): StageCount;
var n: 0..STAGES;
begin
  n := 0;
  for k: Stage do
    if busy[k] & pipe[k].kind = PassWalk then
      n := n + 1;
    end;
  end;
  return n;
end;

function RootWalkChecking(): boolean;
begin
  return busy[2] & pipe[2].kind = PassWalk & pipe[2].walk.fromRoot;
end;

function AnyInFlight(): boolean;
begin
  return exists k: Stage do
    busy[k] & pipe[k].kind = PassWalk & pipe[k].walk.op = OpAnySource
  endexists;
end;

-- removal of a chain head from the free lists and the live bits; the
-- rewrite pass writes the trie later
procedure Release(d: Walk; take: boolean);
var e: Entry;
begin
  e := d.head;
  assert table.live[e] "removal of an entry that is not live";
  assert !table.nodeFree[d.node] "removal through a free node";
  table.live[e] := false;
  undefine table.hdr[e];
  if Empties(d) then
    table.nodeFree[d.node] := true;
    undefine table.word[d.node];
  end;
  if take then
    table.takenEntry := e;
    table.takenNode := Empties(d) ? d.node : -1;
  end;
end;

-- a filed descriptor keeps only what its passes and the holds read
function Descriptor(w: Walk): Walk;
var d: Walk;
begin
  d := w;
  undefine d.expect;
  undefine d.win;
  undefine d.prevWin;
  undefine d.exempt;
  undefine d.fromRoot;
  undefine d.branch;
  undefine d.check;
  undefine d.idle;
  undefine d.refused;
  if w.op != OpAnySource then
    undefine d.handle;
  end;
  if w.op = OpInsert then
    undefine d.followed;
    undefine d.nodeRun;
  end;
  d.two := false;
  return d;
end;

procedure File(d: Walk);
begin
  assert queueCount < QUEUE "pass queue overflow";
  queue[queueCount] := Descriptor(d);
  queueCount := queueCount + 1;
end;

procedure Answer(w: Walk; r: Reply);
begin
  assert r.kind = w.expect.kind "reply kind differs from the sequential result";
  if !isundefined(w.expect.handle) then
    assert r.handle = w.expect.handle "reply names another header";
  end;
  if r.kind = KindStored then
    assert r.entry = w.expect.entry "insert took another entry";
    known[r.handle] := true;
    knownAt[r.handle] := r.entry;
  end;
end;

-- ===========================================================================
-- Any-source holds and verdicts
-- ===========================================================================

-- B, the oldest header other than the held candidate A: A's successor, the
-- runner-up of A's tag node, or the oldest of the other sources (the masked
-- root). A's source is locked, so A's saved path equals the table.
function SecondOffer(var c: Walk): boolean;
var found: boolean; best: Stamp; nr: NodeRunner; rr: RootRunner;
begin
  found := false;
  if holdA.next != -1 then
    found := true;
    best := holdA.nextStamp;
    c.src := holdA.src;
    c.tag := holdA.tag;
    c.head := holdA.next;
    c.branch := BranchSuccessor;
  end;
  nr := RunnerAtNode(table, holdA.node, holdA.tag);
  if nr.valid then
    if !found | Older(nr.stamp, best) then
      found := true;
      best := nr.stamp;
      c.src := holdA.src;
      c.tag := nr.tag;
      c.branch := BranchLevel;
    end;
  end;
  rr := RunnerAtRoot(table, holdA.src);
  if rr.valid then
    if !found | Older(rr.stamp, best) then
      found := true;
      c.src := rr.src;
      c.branch := BranchSource;
    end;
  end;
  if found & c.branch != BranchSuccessor then
    undefine c.head;
  end;
  if found & c.branch = BranchSource then
    undefine c.tag;
  end;
  return found;
end;

procedure PushVerdict(win: boolean; offer: boolean; two: boolean);
begin
  assert verdicts < VERDICTS "verdict queue overflow";
  verdict[verdicts].win := win;
  verdict[verdicts].offer := offer;
  verdict[verdicts].two := two;
  verdicts := verdicts + 1;
end;

function AnySourceReply(w: Walk): Reply;
var r: Reply;
begin
  undefine r;
  -- the next any-source request releases a taken entry and node
  table.takenEntry := -1;
  table.takenNode := -1;
  if w.two then
    -- the spine picks A or B with A's verdict
    if w.prevWin then
      if w.idle then
        r.kind := KindNoMatch;
      else
        r.kind := KindMatched;
        r.handle := w.handle;
      end;
    else
      assert holdAValid "two offers without a held candidate";
      r.kind := KindMatched;
      r.handle := holdA.handle;
    end;
    switch aResolved
    case Committed:
      if !w.idle then
        holdA := Descriptor(w);
        holdAValid := true;
        refreshDue := w.src = aSource;
      end;
      PushVerdict(w.win, !w.idle, false);
    case Cancelled:
      FreeSlot(w.slot);
      PushVerdict(w.win, true, false);
    case Due:
      if !w.idle then
        holdB := Descriptor(w);
        holdBValid := true;
      end;
      PushVerdict(w.win, false, true);
    end;
    aResolved := Due;
    undefine aSource;
    twoInFlight := false;
  else
    if w.idle then
      r.kind := KindNoMatch;
    else
      r.kind := KindMatched;
      r.handle := w.handle;
      holdA := Descriptor(w);
      holdAValid := true;
    end;
    PushVerdict(w.win, !w.idle, false);
  end;
  return r;
end;

-- a commit frees the candidate's entry and emptied node, or keeps them
-- taken, and issues the rewrite with the next slot
procedure Commit(a: Walk; take: boolean);
begin
  Release(a, take);
  commit := a;
  commitValid := true;
end;

procedure ApplyVerdict();
var h: Verdict;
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
    insertWait := false;
    if h.win then
      Commit(holdA, false);
      if holdBValid then
        refreshDue := holdB.src = holdA.src;
        holdA := holdB;
        holdBValid := false;
        undefine holdB;
        verdict[0].offer := true;
      else
        holdAValid := false;
        undefine holdA;
        verdict[0].offer := false;
      end;
    else
      if holdBValid then
        FreeSlot(holdB.slot);
      end;
      holdBValid := false;
      undefine holdB;
      verdict[0].offer := true;
    end;
    verdict[0].two := false;
  elsif twoInFlight then
    assert holdAValid "two offers without a held candidate";
    insertWait := false;
    if h.win then
      aSource := holdA.src;
      Commit(holdA, true);
      holdAValid := false;
      undefine holdA;
      aResolved := Committed;
    else
      aResolved := Cancelled;
    end;
  else
    assert holdAValid "verdict for a candidate that is not held";
    if h.win then
      Commit(holdA, true);
    else
      FreeSlot(holdA.slot);
    end;
    holdAValid := false;
    undefine holdA;
  end;
end;

-- an insert behind two offers waits while A's verdict can change its entry
function InsertWaits(): boolean;
var e: EntryOrNone;
begin
  if !(insertWait & holdAValid) then
    return false;
  end;
  e := FreeEntry(table);
  return e = -1 | holdA.head < e | FreeNode(table) = -1;
end;

function Quiet(): boolean;
begin
  return intakeCount = 0 & queueCount = 0 & verdicts = 0 & !commitValid
       & !holdAValid & !holdBValid & !twoInFlight
       & !(exists k: Stage do busy[k] endexists)
       & !(exists i: Slot do used[i] endexists);
end;

procedure QuietCheck();
begin
  if Quiet() then
    assert SameTables(table, reference) "tables differ from the sequential reference";
  end;
end;

-- ===========================================================================
-- Issue
-- ===========================================================================

-- One pass a cycle: the committed rewrite, the refresh walk, the pass at
-- the queue head, then the next request. A pass that collides with the
-- last one waits, and nothing issues in its place.
function NextIssue(): Issue;
var x: Issue; last: Uses; p: Pass; w: Walk; free: SlotOrNone;
begin
  undefine x;
  x.what := IssueNone;
  last := IssuedSecond();

  if commitValid then
    p := NewPass(commit, 0);
    if !Collide(PassUses(p, false), last) then
      x.what := IssueCommit;
      x.pass := p;
    end;
    return x;
  end;

  if refreshDue & !refreshing then
    if Idle(last) then
      undefine w;
      w.op := OpRefresh;
      w.slot := holdA.slot;
      w.exempt := -1;
      w.src := holdA.src;
      w.tag := holdA.tag;
      w.fromRoot := false;
      w.idle := false;
      w.two := false;
      x.what := IssueRefresh;
      x.pass := NewWalk(w);
    end;
    return x;
  end;

  if queueCount > 0 then
    p := NewPass(queue[0], queueStep);
    if !Collide(PassUses(p, false), last) then
      x.what := IssuePass;
      x.pass := p;
    end;
    return x;
  end;

  -- a walk reads every macro
  if !Idle(last) | intakeCount = 0 | headIssued | RootWalkChecking()
   | queueCount + WalksInFlight() >= QUEUE then
    return x;
  end;
  w := intake[0];
  free := SpareSlot();
  switch w.op
  case OpInsert, OpReceive, OpReceiveAnyTag, OpCancel:
    if Locked(w.src) | free = -1 then
      return x;
    end;
    if w.op = OpInsert & InsertWaits() then
      return x;
    end;
    w.slot := free;
  case OpAnySource:
    if holdAValid & !refreshDue then
      -- two offers: B is the oldest header other than the held A
      if holdBValid | twoInFlight | (verdicts > 0 & verdict[verdicts - 1].two)
       | !RootSettled() | (retryWait & Locked(retrySource)) then
        return x;
      end;
      w.two := true;
      w.exempt := holdA.slot;
      if SecondOffer(w) then
        if free = -1 then
          return x;
        end;
        w.slot := free;
        w.fromRoot := true;
      elsif InsertInFlight() then
        return x;
      else
        w.idle := true;
      end;
    else
      if holdAValid | holdBValid | twoInFlight | AnyInFlight() | !RootSettled()
       | (retryWait & Locked(retrySource)) then
        return x;
      end;
      if !isundefined(table.rootOldest) then
        if free = -1 then
          return x;
        end;
        w.src := table.rootOldest;
        w.slot := free;
        w.fromRoot := true;
      elsif InsertInFlight() then
        return x;
      else
        w.idle := true;
      end;
    end;
  case OpSpill:
    if !RootSettled() | (retryWait & Locked(retrySource)) then
      return x;
    end;
    if !isundefined(table.rootOldest) then
      if free = -1 then
        return x;
      end;
      w.src := table.rootOldest;
      w.slot := free;
      w.fromRoot := true;
    elsif InsertInFlight() then
      return x;
    else
      w.idle := true;
    end;
  end;
  x.what := IssueRequest;
  x.pass := NewWalk(w);
  return x;
end;

procedure PopIntake();
begin
  for k: IntakeSlot do
    if k + 1 < intakeCount then
      intake[k] := intake[k + 1];
    end;
  end;
  intakeCount := intakeCount - 1;
  undefine intake[intakeCount];
  headIssued := false;
end;

procedure ApplyIssue(x: Issue);
var w: Walk;
begin
  if x.what != IssueNone then
    w := x.pass.walk;
  end;
  switch x.what
  case IssueNone:
  case IssueCommit:
    commitValid := false;
    undefine commit;
    locked[w.slot] := false;
  case IssueRefresh:
    refreshing := true;
  case IssuePass:
    if x.pass.last then
      for k: QueueSlot do
        if k + 1 < queueCount then
          queue[k] := queue[k + 1];
        end;
      end;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
      queueStep := 0;
      locked[w.slot] := false;
    else
      queueStep := 1;
    end;
  case IssueRequest:
    if w.slot >= 0 then
      TakeSlot(w);
    end;
    retryWait := false;
    undefine retrySource;
    if w.two then
      twoInFlight := true;
      insertWait := true;
    end;
    if w.fromRoot then
      headIssued := true;
    else
      PopIntake();
    end;
  end;

  for j := 0 to STAGES - 2 do
    pipe[STAGES - j] := pipe[STAGES - j - 1];
    busy[STAGES - j] := busy[STAGES - j - 1];
  end;
  if x.what = IssueNone then
    undefine pipe[1];
    busy[1] := false;
  else
    pipe[1] := x.pass;
    busy[1] := true;
  end;
end;

-- ===========================================================================
-- Walk stages
-- ===========================================================================

-- a walk from the root meets the locks in stage 2, and a last pass in stage
-- 1 on the same source, which has released its lock and written nothing
function CheckFails(w: Walk): boolean;
begin
  for i: Slot do
    if locked[i] & slotSource[i] = w.src & i != w.slot & i != w.exempt then
      return true;
    end;
  end;
  return busy[1] & pipe[1].kind != PassWalk & pipe[1].walk.src = w.src
       & pipe[1].walk.slot != w.exempt;
end;

-- the request waits at the head and starts again from the root
procedure Drop(w: Walk);
begin
  FreeSlot(w.slot);
  if w.two then
    twoInFlight := false;
    if aResolved = Cancelled then
      FreeSlot(holdA.slot);
      holdAValid := false;
      undefine holdA;
    end;
    aResolved := Due;
    undefine aSource;
  end;
  retryWait := true;
  retrySource := w.src;
  headIssued := false;
  undefine pipe[2];
  busy[2] := false;
end;

procedure WalkStage(k: Stage; var port: Uses);
var w: Walk; r: Reply; e: EntryOrNone; n: NodeOrNone; x: Header;
begin
  w := pipe[k].walk;
  undefine r;
  switch k
  case 1:
    if !w.idle then
      Use(port, MacroSrc);
      w.rootSeen := table.root[w.src].valid;
      if w.rootSeen then
        w.node := table.root[w.src].node;
      elsif w.op != OpInsert then
        w.idle := true;
      end;
    end;

  case 2:
    if w.fromRoot then
      if CheckFails(w) then
        Drop(w);
        return;
      end;
      PopIntake();
    end;
    if !w.idle & w.rootSeen then
      Use(port, MacroTag);
      assert !table.nodeFree[w.node] "walk read a free node";
      if w.op = OpReceiveAnyTag | w.op = OpSpill
       | (w.op = OpAnySource & !(w.two & w.branch != BranchSource)) then
        w.tag := table.word[w.node].oldest;
      end;
      w.childSeen := table.word[w.node].child[w.tag].valid;
      if w.childSeen then
        w.followed := table.word[w.node].oldest = w.tag;
        if !(w.two & w.branch = BranchSuccessor) then
          w.head := table.word[w.node].child[w.tag].head;
        end;
      end;
      if w.op != OpInsert then
        w.nodeRun := RunnerAtNode(table, w.node, w.tag);
      end;
      if !w.childSeen & w.op != OpInsert then
        w.idle := true;
      end;
    end;

  case 3:
    if w.op = OpInsert then
      if w.rootSeen & w.childSeen then
        Use(port, MacroHdr);
        assert table.live[w.head] "walk read a header entry that is not live";
        w.tail := table.hdr[w.head].tail;
      end;
      e := FreeEntry(table);
      n := FreeNode(table);
      w.refused := e = -1 | (!w.rootSeen & n = -1);
      if !w.refused then
        w.entry := e;
        if !w.rootSeen then
          w.fresh := n;
          table.nodeFree[n] := false;
        end;
      end;
    elsif !w.idle & w.childSeen then
      Use(port, MacroHdr);
      if w.op = OpCancel then
        e := w.entry;
        if table.live[e] then
          x := table.hdr[e];
          if x.handle = w.handle & x.src = w.src & x.tag = w.tag & x.stamp = w.check then
            w.back := x.back;
            w.next := x.next;
            if x.back = -1 then
              assert e = w.head "chain head differs from the tag level";
              w.tail := x.tail;
            end;
          else
            w.idle := true;
          end;
        else
          w.idle := true;
        end;
      else
        assert table.live[w.head] "walk read a header entry that is not live";
        x := table.hdr[w.head];
        w.next := x.next;
        w.handle := x.handle;
        -- a second offer at A's successor is not a chain head
        if isundefined(x.tail) then
          undefine w.tail;
        else
          w.tail := x.tail;
        end;
        if w.op = OpSpill & !Aged(w.stamp, x.stamp) then
          w.idle := true;
        end;
      end;
    end;

  case 4:
    switch w.op
    case OpInsert:
      r.handle := w.handle;
      if w.refused then
        r.kind := KindRefused;
        FreeSlot(w.slot);
      else
        Use(port, MacroHdr);
        undefine x;
        x.src := w.src;
        x.tag := w.tag;
        x.stamp := w.stamp;
        x.handle := w.handle;
        x.next := -1;
        if w.rootSeen & w.childSeen then
          x.back := w.tail;
        else
          x.back := -1;
          x.tail := w.entry;
        end;
        table.hdr[w.entry] := x;
        table.live[w.entry] := true;
        r.kind := KindStored;
        r.entry := w.entry;
        File(w);
      end;
      Answer(w, r);

    case OpReceive, OpReceiveAnyTag, OpSpill, OpCancel:
      if w.idle then
        r.kind := (w.op = OpCancel) ? KindNotFound : KindNoMatch;
        FreeSlot(w.slot);
      else
        if w.op = OpSpill then
          r.kind := KindSpill;
        elsif w.op = OpCancel then
          r.kind := KindCancelled;
        else
          r.kind := KindMatched;
        end;
        r.handle := w.handle;
        if w.op = OpCancel & w.back != -1 then
          assert table.live[w.entry] "cancel of an entry that is not live";
          table.live[w.entry] := false;
          undefine table.hdr[w.entry];
        else
          if w.next != -1 then
            Use(port, MacroHdr);
            w.nextStamp := table.hdr[w.next].stamp;
          end;
          Release(w, false);
        end;
        File(w);
      end;
      Answer(w, r);

    case OpAnySource:
      if !w.idle & w.next != -1 then
        Use(port, MacroHdr);
        w.nextStamp := table.hdr[w.next].stamp;
      end;
      r := AnySourceReply(w);
      Answer(w, r);

    case OpRefresh:
      assert holdAValid & w.childSeen & w.head = holdA.head
        "second offer is no longer its chain's head";
      if w.next != -1 then
        Use(port, MacroHdr);
        w.nextStamp := table.hdr[w.next].stamp;
      end;
      holdA.node := w.node;
      holdA.followed := w.followed;
      holdA.nodeRun := w.nodeRun;
      holdA.next := w.next;
      holdA.tail := w.tail;
      if w.next != -1 then
        holdA.nextStamp := w.nextStamp;
      else
        undefine holdA.nextStamp;
      end;
      refreshDue := false;
      refreshing := false;
    end;
  end;
  pipe[k].walk := w;
end;

-- ===========================================================================
-- Pass stages
-- ===========================================================================

function NewOldest(d: Walk): NodeRunner;
var r: NodeRunner;
begin
  if d.next != -1 & (!d.nodeRun.valid | Older(d.nextStamp, d.nodeRun.stamp)) then
    r.valid := true;
    r.tag := d.tag;
    r.stamp := d.nextStamp;
    return r;
  end;
  return d.nodeRun;
end;

-- the HDR entry that a fix pass reads and writes
function FixEntry(p: Pass): Entry;
var d: Walk;
begin
  d := p.walk;
  if d.op = OpInsert then
    return d.head;
  elsif p.step = 0 then
    return d.back;
  elsif d.next != -1 then
    return d.next;
  end;
  return d.head;
end;

procedure FixWord(p: Pass; var x: Header);
var d: Walk;
begin
  d := p.walk;
  if d.op = OpInsert then
    x.tail := d.entry;
  elsif p.step = 0 then
    x.next := d.next;
    if d.next = -1 & d.back = d.head then
      x.tail := d.back;
    end;
  elsif d.next != -1 then
    x.back := d.back;
  else
    x.tail := d.back;
  end;
end;

procedure PassStage(k: Stage; var port: Uses);
var p: Pass; d: Walk; u: Uses; o: NodeRunner; e: Entry;
begin
  p := pipe[k];
  d := p.walk;
  u := PassUses(p, false);
  switch p.kind
  case PassRewrite:
    if k = 1 & u[MacroSrc] then
      Use(port, MacroSrc);
      p.srcWord := table.root;
    end;
    if k = 2 & u[MacroSrc] then
      Use(port, MacroSrc);
      if Empties(d) then
        p.srcWord[d.src].valid := false;
        undefine p.srcWord[d.src].node;
        undefine p.srcWord[d.src].stamp;
      else
        o := NewOldest(d);
        p.srcWord[d.src].stamp := o.stamp;
      end;
      table.root := p.srcWord;
      FixRoot(table);
      undefine p.srcWord;
    end;
    if k = 2 & u[MacroTag] then
      Use(port, MacroTag);
      p.tagWord := table.word[d.node];
    end;
    if k = 3 & u[MacroTag] then
      Use(port, MacroTag);
      if d.next != -1 then
        p.tagWord.child[d.tag].head := d.next;
        p.tagWord.child[d.tag].stamp := d.nextStamp;
      else
        p.tagWord.child[d.tag].valid := false;
        undefine p.tagWord.child[d.tag].head;
        undefine p.tagWord.child[d.tag].stamp;
      end;
      o := NewOldest(d);
      p.tagWord.oldest := o.tag;
      table.word[d.node] := p.tagWord;
      undefine p.tagWord;
    end;
    if k = 3 & u[MacroHdr] then
      Use(port, MacroHdr);
      p.hdrWord := table.hdr[d.next];
    end;
    if k = 4 & u[MacroHdr] then
      Use(port, MacroHdr);
      p.hdrWord.back := -1;
      p.hdrWord.tail := d.tail;
      table.hdr[d.next] := p.hdrWord;
      undefine p.hdrWord;
    end;

  case PassWrite:
    if !d.rootSeen then
      if k = 1 then
        Use(port, MacroSrc);
        p.srcWord := table.root;
      end;
      if k = 2 then
        Use(port, MacroSrc);
        assert !p.srcWord[d.src].valid "second node allocated under one source";
        p.srcWord[d.src].valid := true;
        p.srcWord[d.src].node := d.fresh;
        p.srcWord[d.src].stamp := d.stamp;
        table.root := p.srcWord;
        FixRoot(table);
        undefine p.srcWord;
      end;
      if k = 3 then
        Use(port, MacroTag);
        for y: Tag do
          table.word[d.fresh].child[y].valid := false;
          undefine table.word[d.fresh].child[y].head;
          undefine table.word[d.fresh].child[y].stamp;
        end;
        table.word[d.fresh].child[d.tag].valid := true;
        table.word[d.fresh].child[d.tag].head := d.entry;
        table.word[d.fresh].child[d.tag].stamp := d.stamp;
        table.word[d.fresh].oldest := d.tag;
      end;
    elsif !d.childSeen then
      if k = 2 then
        Use(port, MacroTag);
        p.tagWord := table.word[d.node];
      end;
      if k = 3 then
        Use(port, MacroTag);
        assert !p.tagWord.child[d.tag].valid "second chain started for one key";
        p.tagWord.child[d.tag].valid := true;
        p.tagWord.child[d.tag].head := d.entry;
        p.tagWord.child[d.tag].stamp := d.stamp;
        table.word[d.node] := p.tagWord;
        undefine p.tagWord;
      end;
    else
      if k = 3 then
        Use(port, MacroHdr);
        p.hdrWord := table.hdr[d.tail];
      end;
      if k = 4 then
        Use(port, MacroHdr);
        p.hdrWord.next := d.entry;
        if d.tail = d.head then
          p.hdrWord.tail := d.entry;
        end;
        table.hdr[d.tail] := p.hdrWord;
        undefine p.hdrWord;
      end;
    end;

  case PassFix:
    e := FixEntry(p);
    if k = 3 then
      Use(port, MacroHdr);
      assert table.live[e] "fix of an entry that is not live";
      p.hdrWord := table.hdr[e];
    end;
    if k = 4 then
      Use(port, MacroHdr);
      FixWord(p, p.hdrWord);
      table.hdr[e] := p.hdrWord;
      undefine p.hdrWord;
    end;
  end;

  -- the context is free once the last pass has written
  if k = STAGES & p.last then
    FreeSlot(d.slot);
  end;
  pipe[k] := p;
end;

-- ===========================================================================
-- Cycle
-- ===========================================================================

-- Issue is decided on the registers at the start of the cycle, then every
-- stage does its reads and writes, then the issued pass enters stage 1.
procedure Cycle(arrive: boolean; request: Walk);
var x: Issue; port: Uses; incoming: Walk;
begin
  x := NextIssue();
  port := NoUses();

  for k: Stage do
    if busy[k] then
      if pipe[k].kind = PassWalk then
        WalkStage(k, port);
      else
        PassStage(k, port);
      end;
    end;
  end;

  ApplyIssue(x);

  if arrive then
    incoming := request;
    incoming.expect := ReferenceStep(reference, incoming);
    intake[intakeCount] := incoming;
    intakeCount := intakeCount + 1;
    requests := requests + 1;
  end;
  QuietCheck();
end;

function NewRequest(op: Op): Walk;
var c: Walk;
begin
  undefine c;
  c.op := op;
  c.slot := -1;
  c.exempt := -1;
  c.fromRoot := false;
  c.idle := false;
  c.two := false;
  return c;
end;

-- ===========================================================================
-- Requests
-- ===========================================================================

rule "idle cycle"
  true
==>
var c: Walk;
begin
  undefine c;
  Cycle(false, c);
end;

ruleset s: Source; g: Tag do
  rule "insert"
    intakeCount < INTAKE & requests < REQUESTS & headers < HEADERS
  ==>
  var c: Walk;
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
    intakeCount < INTAKE & requests < REQUESTS
  ==>
  var c: Walk;
  begin
    c := NewRequest(OpReceive);
    c.src := s;
    c.tag := g;
    Cycle(true, c);
  end;
endruleset;

ruleset s: Source do
  rule "any-tag receive"
    intakeCount < INTAKE & requests < REQUESTS
  ==>
  var c: Walk;
  begin
    c := NewRequest(OpReceiveAnyTag);
    c.src := s;
    Cycle(true, c);
  end;
endruleset;

-- win: the spine commits this slice's offer
ruleset win: boolean do
  rule "any-source receive"
    intakeCount < INTAKE & requests < REQUESTS
  ==>
  var c: Walk;
  begin
    c := NewRequest(OpAnySource);
    c.win := win;
    c.prevWin := lastWin;
    lastWin := win;
    Cycle(true, c);
  end;
endruleset;

-- verdicts arrive in order, after the reply, between cycles; the head
-- waits while a promoted offer is refreshed or a commit's rewrite waits
rule "verdict"
  verdicts > 0 & !refreshDue & !commitValid
==>
begin
  ApplyVerdict();
  QuietCheck();
end;

ruleset h: HeaderId do
  rule "cancel"
    intakeCount < INTAKE & requests < REQUESTS & known[h]
  ==>
  var c: Walk;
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
    intakeCount < INTAKE & requests < REQUESTS
  ==>
  var c: Walk;
  begin
    c := NewRequest(OpSpill);
    c.stamp := aged ? (count + HALF - 1) % STAMPS : count;
    Cycle(true, c);
  end;
endruleset;

-- ===========================================================================
-- Reset
-- ===========================================================================

procedure Reset();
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
  undefine pipe;
  for k: Stage do
    busy[k] := false;
  end;
  undefine intake;
  intakeCount := 0;
  headIssued := false;
  retryWait := false;
  undefine retrySource;
  for i: Slot do
    used[i] := false;
    locked[i] := false;
    inserting[i] := false;
  end;
  undefine slotSource;
  undefine queue;
  queueCount := 0;
  queueStep := 0;
  undefine commit;
  commitValid := false;
  undefine holdA;
  holdAValid := false;
  undefine holdB;
  holdBValid := false;
  twoInFlight := false;
  insertWait := false;
  refreshDue := false;
  refreshing := false;
  aResolved := Due;
  undefine aSource;
  undefine verdict;
  verdicts := 0;
  lastWin := false;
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

startstate "reset"
begin
  Reset();
end;

-- A finished run starts the next one, so that only a slice that can no
-- longer move is left with idle cycles alone and counts as a deadlock.
rule "next run"
  Quiet() & requests = REQUESTS
==>
begin
  Reset();
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

-- Passes in flight leave the trie between states, so the checks skip a
-- source that a context still uses.
invariant "a live entry has a chain for its key"
  forall e: Entry do
    (table.live[e] & !(exists i: Slot do used[i] & slotSource[i] = table.hdr[e].src endexists)) ->
      (exists s: Source do exists g: Tag do
         table.root[s].valid & table.hdr[e].src = s & table.hdr[e].tag = g
         & table.word[table.root[s].node].child[g].valid
       endexists endexists)
  endforall;

invariant "an allocated node belongs to exactly one source"
  forall n: Node do
    (!table.nodeFree[n] & !InsertInFlight()) ->
      (exists s: Source do table.root[s].valid & table.root[s].node = n endexists)
  endforall;
