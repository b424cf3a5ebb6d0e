-- ============================================================================
-- model_bad_ack.m    INV_ACK sent before the old epoch drains
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  NUM_PAGES      : 2;
  NUM_REQS       : 2;
  NUM_LINES      : 2;
  NUM_WALKS      : 2;
  NUM_INVS       : 1;     -- invalidations the IOMMU makes in one run
  NUM_RESETS     : 2;     -- walker or core resets in one run
  NUM_ACCEPTS    : 3;     -- requests accepted in one run
  LINK_DEPTH     : 3;     -- messages each walker link direction holds
  NUM_FRAGS      : NUM_REQS * NUM_LINES;
  NUM_TOKENS     : NUM_RESETS + 1;

type
  Page      : scalarset(NUM_PAGES);
  Req       : scalarset(NUM_REQS);
  Position  : 0..NUM_REQS-1;
  Line      : 0..NUM_LINES-1;
  WalkId    : scalarset(NUM_WALKS);
  InvTag    : 0..NUM_INVS-1;
  Gen       : 0..NUM_INVS;
  Token     : 0..NUM_TOKENS-1;
  Epoch     : 0..1;
  FragCount : 0..NUM_FRAGS;
  Depth     : 0..LINK_DEPTH;
  Slot      : 0..LINK_DEPTH-1;
  OrderSize : 0..NUM_REQS;
  TokenSize : 0..NUM_TOKENS;

  -- page table entry kinds
  MapKind   : enum { MAP_READ, MAP_NOREAD, MAP_NONE };

  MsgKind   : enum { WALK, INV_ACK, LINK_RESET,
                     FILL, INV, LINK_RESET_ACK };

  Msg : record
    kind  : MsgKind;
    walk  : WalkId;
    page  : Page;
    map   : MapKind;
    gen   : Gen;
    tag   : InvTag;
    token : Token;
    issue : boolean;      -- ghost, flips on every send of one walk ID
  end;

  Channel : record
    count : Depth;
    entry : array [Slot] of Msg;
  end;

  FragState : enum { F_NONE, F_NEW, F_PARKED, F_ISSUED, F_DATA, F_FAULT };

  Frag : record
    state : FragState;
    page  : Page;
    walk  : WalkId;       -- while parked
    gen   : Gen;          -- translation, from F_ISSUED on
    epoch : Epoch;        -- while counted
  end;

  ReqState : enum { R_FREE, R_ACTIVE, R_LOADED };

  Request : record
    state    : ReqState;
    next     : 0..NUM_LINES;
    frag     : array [Line] of Frag;
  end;

  CacheEntry : record
    valid : boolean;
    map   : MapKind;
    gen   : Gen;
  end;

  WalkState : enum { W_FREE, W_TO_SEND, W_SENT };

  WalkEntry : record
    state : WalkState;
    page  : Page;
    stale : boolean;
    issue : boolean;
  end;

  InvState  : enum { I_IDLE, I_DRAIN };
  LinkState : enum { L_SEND_RESET, L_WAIT_ACK, L_UP };

  -- fabric side of one line slot
  FabricRead : record
    busy : boolean;
    page : Page;
    gen  : Gen;
  end;

  IommuWalkState : enum { IW_NONE, IW_WALKED };

  IommuWalk : record
    state : IommuWalkState;
    page  : Page;
    map   : MapKind;
    gen   : Gen;
    issue : boolean;
  end;

  IommuInvState : enum { IV_UNUSED, IV_TO_SEND, IV_SENT, IV_DONE };

  IommuInv : record
    state : IommuInvState;
    page  : Page;
    gen   : Gen;          -- translation withdrawn
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- block, core side
  request     : array [Req] of Request;
  order       : array [Position] of Req;
  order_count : OrderSize;
  cache       : array [Page] of CacheEntry;
  walk        : array [WalkId] of WalkEntry;
  epoch       : Epoch;
  epoch_count : array [Epoch] of FragCount;
  inv_state   : InvState;
  inv_tag     : InvTag;

  -- walker link
  link        : LinkState;
  link_token  : Token;
  to_iommu    : Channel;
  to_block    : Channel;

  -- fabric
  fabric      : array [Req] of array [Line] of FabricRead;

  -- IOMMU
  page_map    : array [Page] of record map : MapKind; gen : Gen; end;
  iommu_walk  : array [WalkId] of IommuWalk;
  iommu_inv   : array [InvTag] of IommuInv;
  iommu_owed  : array [Token] of Token;    -- LINK_RESET_ACKs, oldest first
  owed_count  : TokenSize;

  -- run budgets and ghost state
  invs_made        : 0..NUM_INVS;
  accepts_left     : 0..NUM_ACCEPTS;
  resets_left      : 0..NUM_RESETS;
  freed            : array [Page] of array [Gen] of boolean;

-- ============================================================================
-- Channel helpers
-- ============================================================================

procedure push(var c : Channel; m : Msg);
begin
  assert c.count < LINK_DEPTH "channel overflow";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c : Channel);
begin
  for i : Slot do
    if i < c.count - 1 then
      c.entry[i] := c.entry[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.entry[c.count];
end;

procedure clear_channel(var c : Channel);
begin
  c.count := 0;
  undefine c.entry;
end;

-- ============================================================================
-- Block helpers
-- ============================================================================

procedure clear_frag(var f : Frag);
begin
  undefine f;
  f.state := F_NONE;
end;

function later_than_fault(r : Req; l : Line) : boolean;
begin
  for j : Line do
    if j < l & request[r].frag[j].state = F_FAULT then
      return true;
    end;
  end;
  return false;
end;

-- A translated fragment is counted in the current epoch and goes to the
-- fabric at once, because the model takes its read at the return.
procedure issue(r : Req; l : Line; g : Gen);
begin
  alias f : request[r].frag[l]; d : fabric[r][l] do
  assert !d.busy "line slot already has a read";
  f.state := F_ISSUED;
  f.gen := g;
  f.epoch := epoch;
  epoch_count[epoch] := epoch_count[epoch] + 1;
  d.busy := true;
  d.page := f.page;
  d.gen := g;
  end;
end;

-- The token tells this reset's LINK_RESET_ACK from any that the IOMMU still
-- owes for earlier ones.
procedure walker_link_reset();
begin
  link := L_SEND_RESET;
  link_token := link_token + 1;
  clear_channel(to_iommu);
  clear_channel(to_block);
end;

procedure core_idle();
begin
  for r : Req do
    request[r].state := R_FREE;
    undefine request[r].next;
    undefine request[r].frag;
    for l : Line do
      fabric[r][l].busy := false;
      undefine fabric[r][l].page;
      undefine fabric[r][l].gen;
    end;
  end;
  undefine order;
  order_count := 0;
  for p : Page do
    cache[p].valid := false;
    undefine cache[p].map;
    undefine cache[p].gen;
  end;
  for w : WalkId do
    walk[w].state := W_FREE;
    undefine walk[w].page;
    undefine walk[w].stale;
    undefine walk[w].issue;
  end;
  epoch := 0;
  epoch_count[0] := 0;
  epoch_count[1] := 0;
  inv_state := I_IDLE;
  undefine inv_tag;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power_on"
begin
  core_idle();
  link_token := 0;
  link := L_SEND_RESET;
  clear_channel(to_iommu);
  clear_channel(to_block);

  for p : Page do
    page_map[p].map := MAP_READ;
    page_map[p].gen := 0;
    for g : Gen do
      freed[p][g] := false;
    end;
  end;
  for w : WalkId do
    iommu_walk[w].state := IW_NONE;
    undefine iommu_walk[w].page;
    undefine iommu_walk[w].map;
    undefine iommu_walk[w].gen;
    undefine iommu_walk[w].issue;
  end;
  for t : InvTag do
    iommu_inv[t].state := IV_UNUSED;
    undefine iommu_inv[t].page;
    undefine iommu_inv[t].gen;
  end;
  undefine iommu_owed;
  owed_count := 0;

  invs_made := 0;
  accepts_left := NUM_ACCEPTS;
  resets_left := NUM_RESETS;
end;

-- ============================================================================
-- Intake
-- ============================================================================

ruleset r : Req; p0 : Page; p1 : Page do
  rule "accept_request"
    request[r].state = R_FREE & accepts_left > 0
  ==>
  begin
    accepts_left := accepts_left - 1;
    request[r].state := R_ACTIVE;
    request[r].next := 0;
    clear_frag(request[r].frag[0]);
    clear_frag(request[r].frag[1]);
    request[r].frag[0].state := F_NEW;
    request[r].frag[0].page := p0;
    request[r].frag[1].state := F_NEW;
    request[r].frag[1].page := p1;
    order[order_count] := r;
    order_count := order_count + 1;
  end;
endruleset;

-- ============================================================================
-- Translation
-- ============================================================================

-- Fragments are looked up in acceptance order, lines in address order.
function lookup_turn(r : Req; l : Line) : boolean;
begin
  for i : Position do
    if i < order_count then
      if order[i] = r then
        return l = 0 | request[r].frag[0].state != F_NEW;
      end;
      if request[order[i]].frag[NUM_LINES-1].state = F_NEW then
        return false;
      end;
    end;
  end;
  return false;
end;

ruleset r : Req; l : Line do
  rule "lookup"
    request[r].state = R_ACTIVE
    & request[r].frag[l].state = F_NEW
    & lookup_turn(r, l)
    & !later_than_fault(r, l)
  ==>
  var p : Page;
  var joined : boolean;
  begin
    alias f : request[r].frag[l] do
    p := f.page;
    joined := false;

    -- hit
    if cache[p].valid then
      if cache[p].map = MAP_READ then
        issue(r, l, cache[p].gen);
      else
        f.state := F_FAULT;
      end;
      joined := true;
    end;

    -- join an outstanding walk
    for w : WalkId do
      if !joined & walk[w].state != W_FREE then
        if walk[w].page = p then
          f.state := F_PARKED;
          f.walk := w;
          joined := true;
        end;
      end;
    end;

    -- start a walk, or stall while the walk table is full
    for w : WalkId do
      if !joined & walk[w].state = W_FREE then
        walk[w].state := W_TO_SEND;
        walk[w].page := p;
        walk[w].stale := false;
        walk[w].issue := false;
        f.state := F_PARKED;
        f.walk := w;
        joined := true;
      end;
    end;
    end;
  end;

  -- generator stops at a fault
  rule "drop_after_fault"
    request[r].state != R_FREE
    & request[r].frag[l].state = F_NEW
    & later_than_fault(r, l)
  ==>
  begin
    clear_frag(request[r].frag[l]);
  end;
endruleset;

-- ============================================================================
-- Walker link, block side
-- ============================================================================

rule "send_link_reset"
  link = L_SEND_RESET & to_iommu.count < LINK_DEPTH
==>
var m : Msg;
begin
  undefine m;
  m.kind := LINK_RESET;
  m.token := link_token;
  push(to_iommu, m);
  link := L_WAIT_ACK;
end;

ruleset w : WalkId do
  rule "send_walk"
    link = L_UP & walk[w].state = W_TO_SEND & to_iommu.count < LINK_DEPTH
  ==>
  var m : Msg;
  begin
    undefine m;
    m.kind := WALK;
    m.walk := w;
    m.page := walk[w].page;
    walk[w].issue := !walk[w].issue;
    m.issue := walk[w].issue;
    push(to_iommu, m);
    walk[w].state := W_SENT;
  end;
endruleset;

rule "send_inv_ack"
  link = L_UP & inv_state = I_DRAIN
  & to_iommu.count < LINK_DEPTH
==>
var m : Msg;
begin
  undefine m;
  m.kind := INV_ACK;
  m.tag := inv_tag;
  push(to_iommu, m);
  inv_state := I_IDLE;
  undefine inv_tag;
end;

function own_ack(m : Msg) : boolean;
begin
  return m.kind = LINK_RESET_ACK & m.token = link_token;
end;

rule "discard_before_ack"
  link != L_UP & to_block.count > 0
  & !(link = L_WAIT_ACK & own_ack(to_block.entry[0]))
==>
begin
  pop(to_block);
end;

rule "receive_link_reset_ack"
  link = L_WAIT_ACK & to_block.count > 0 & own_ack(to_block.entry[0])
==>
begin
  pop(to_block);
  link := L_UP;
end;

rule "receive_fill"
  link = L_UP & to_block.count > 0 & to_block.entry[0].kind = FILL
==>
var m : Msg;
begin
  m := to_block.entry[0];
  pop(to_block);
  alias e : walk[m.walk] do

  if e.state != W_SENT then
    error "fill for a walk that is not outstanding";
  end;
  assert m.issue = e.issue "fill from an older walk with the same ID";
  assert m.page = e.page "fill for another page";

  -- first fill after an invalidation hit the walk
  if e.stale then
    e.stale := false;
    e.state := W_TO_SEND;
  else

  if m.map != MAP_NONE then
    cache[e.page].valid := true;
    cache[e.page].map := m.map;
    cache[e.page].gen := m.gen;
  end;

  for r : Req do
    for l : Line do
      alias f : request[r].frag[l] do
      if request[r].state != R_FREE & f.state = F_PARKED then
        if f.walk = m.walk then
          assert f.page = m.page "released fragment on the wrong page";
          undefine f.walk;
          if later_than_fault(r, l) then
            clear_frag(f);
          elsif m.map = MAP_READ then
            issue(r, l, m.gen);
          else
            f.state := F_FAULT;
          end;
        end;
      end;
      end;
    end;
  end;

  e.state := W_FREE;
  undefine e.page;
  undefine e.stale;
  undefine e.issue;
  end;
  end;
end;

-- A walker reset drops the acknowledgement but not the drain, so the INV
-- sent again must not flip the epoch back before the old one has drained.
rule "receive_inv"
  link = L_UP & to_block.count > 0 & to_block.entry[0].kind = INV
  & inv_state = I_IDLE & epoch_count[1 - epoch] = 0
==>
var p : Page;
begin
  p := to_block.entry[0].page;
  inv_tag := to_block.entry[0].tag;
  pop(to_block);

  cache[p].valid := false;
  undefine cache[p].map;
  undefine cache[p].gen;
  for w : WalkId do
    if walk[w].state != W_FREE then
      if walk[w].page = p then
        walk[w].stale := true;
      end;
    end;
  end;

  epoch := 1 - epoch;
  inv_state := I_DRAIN;
end;

rule "discard_old_ack"
  link = L_UP & to_block.count > 0
  & to_block.entry[0].kind = LINK_RESET_ACK & !own_ack(to_block.entry[0])
==>
begin
  pop(to_block);
end;

rule "receive_unexpected"
  link = L_UP & to_block.count > 0 & own_ack(to_block.entry[0])
==>
begin
  error "second LINK_RESET_ACK for one LINK_RESET";
end;

-- ============================================================================
-- Fabric
-- ============================================================================

ruleset r : Req; l : Line do
  rule "return"
    fabric[r][l].busy
  ==>
  begin
    alias f : request[r].frag[l]; d : fabric[r][l] do
    assert !freed[d.page][d.gen] "read through a translation after its invalidation was acknowledged";
    if request[r].state = R_FREE | f.state != F_ISSUED then
      error "return to a line slot that awaits none";
    end;
    f.state := F_DATA;
    epoch_count[f.epoch] := epoch_count[f.epoch] - 1;
    undefine f.epoch;
    d.busy := false;
    undefine d.page;
    undefine d.gen;
    end;
  end;
endruleset;

-- ============================================================================
-- Completion builder
-- ============================================================================

rule "complete"
  order_count > 0
  & (request[order[0]].frag[request[order[0]].next].state = F_DATA
     | request[order[0]].frag[request[order[0]].next].state = F_FAULT)
==>
var r : Req;
begin
  r := order[0];
  alias f : request[r].frag[request[r].next] do

  -- data, or one Completer Abort for the rest
  if f.state = F_DATA & request[r].next < NUM_LINES - 1 then
    request[r].next := request[r].next + 1;
  else

  -- last completion loaded
  request[r].state := R_LOADED;
  undefine request[r].next;
  for i : Position do
    if i < order_count - 1 then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  end;
  end;
end;

ruleset r : Req do
  rule "release_request"
    request[r].state = R_LOADED
    & forall l : Line do
        request[r].frag[l].state != F_ISSUED
        & request[r].frag[l].state != F_PARKED
      end
  ==>
  begin
    request[r].state := R_FREE;
    undefine request[r].frag;
  end;
endruleset;

-- ============================================================================
-- IOMMU
-- ============================================================================

rule "iommu_receive"
  to_iommu.count > 0
==>
var m : Msg;
begin
  m := to_iommu.entry[0];
  pop(to_iommu);
  switch m.kind
  case WALK:
    if iommu_walk[m.walk].state != IW_NONE then
      error "two outstanding walks with one ID";
    end;
    iommu_walk[m.walk].state := IW_WALKED;
    iommu_walk[m.walk].page := m.page;
    iommu_walk[m.walk].issue := m.issue;
    iommu_walk[m.walk].map := page_map[m.page].map;
    iommu_walk[m.walk].gen := page_map[m.page].gen;
  case INV_ACK:
    alias v : iommu_inv[m.tag] do
    if v.state != IV_SENT & v.state != IV_TO_SEND then
      error "INV_ACK for an invalidation not outstanding";
    end;
    for t : InvTag do
      if t < m.tag & iommu_inv[t].state != IV_DONE then
        error "INV_ACK out of order";
      end;
    end;
    freed[v.page][v.gen] := true;
    v.state := IV_DONE;
    end;
  case LINK_RESET:
    for w : WalkId do
      iommu_walk[w].state := IW_NONE;
      undefine iommu_walk[w].page;
      undefine iommu_walk[w].map;
      undefine iommu_walk[w].gen;
      undefine iommu_walk[w].issue;
    end;
    iommu_owed[owed_count] := m.token;
    owed_count := owed_count + 1;
  else
    error "IOMMU received a block-bound message";
  endswitch;
end;

-- A walk reads the page table when it arrives and may answer much later.
ruleset w : WalkId do
  rule "iommu_fill"
    iommu_walk[w].state = IW_WALKED & to_block.count < LINK_DEPTH
  ==>
  var m : Msg;
  begin
    undefine m;
    m.kind := FILL;
    m.walk := w;
    m.page := iommu_walk[w].page;
    m.map := iommu_walk[w].map;
    m.gen := iommu_walk[w].gen;
    m.issue := iommu_walk[w].issue;
    push(to_block, m);
    iommu_walk[w].state := IW_NONE;
    undefine iommu_walk[w].page;
    undefine iommu_walk[w].map;
    undefine iommu_walk[w].gen;
    undefine iommu_walk[w].issue;
  end;
endruleset;

-- The page table changes first, then the IOMMU invalidates.
ruleset p : Page; k : MapKind do
  rule "iommu_remap"
    invs_made < NUM_INVS
  ==>
  begin
    alias v : iommu_inv[invs_made] do
    v.state := IV_TO_SEND;
    v.page := p;
    v.gen := page_map[p].gen;
    end;
    page_map[p].map := k;
    page_map[p].gen := page_map[p].gen + 1;
    invs_made := invs_made + 1;
  end;
endruleset;

ruleset t : InvTag do
  rule "iommu_send_inv"
    iommu_inv[t].state = IV_TO_SEND & to_block.count < LINK_DEPTH
    & forall u : InvTag do u >= t | iommu_inv[u].state != IV_TO_SEND end
  ==>
  var m : Msg;
  begin
    undefine m;
    m.kind := INV;
    m.page := iommu_inv[t].page;
    m.tag := t;
    push(to_block, m);
    iommu_inv[t].state := IV_SENT;
  end;
endruleset;

rule "iommu_send_link_reset_ack"
  owed_count > 0 & to_block.count < LINK_DEPTH
==>
var m : Msg;
begin
  undefine m;
  m.kind := LINK_RESET_ACK;
  m.token := iommu_owed[0];
  push(to_block, m);
  for i : Token do
    if i < owed_count - 1 then
      iommu_owed[i] := iommu_owed[i + 1];
    end;
  end;
  owed_count := owed_count - 1;
  undefine iommu_owed[owed_count];
  for t : InvTag do
    if iommu_inv[t].state = IV_SENT then
      iommu_inv[t].state := IV_TO_SEND;
    end;
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "walker_reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  walker_link_reset();

  for p : Page do
    cache[p].valid := false;
    undefine cache[p].map;
    undefine cache[p].gen;
  end;
  for w : WalkId do
    if walk[w].state = W_SENT then
      walk[w].state := W_TO_SEND;
    end;
  end;
  inv_state := I_IDLE;
  undefine inv_tag;
end;

-- The fabric agent and the PCIe controller reset with the core.
rule "core_reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_idle();
  walker_link_reset();
end;

-- ============================================================================
-- End of run
-- ============================================================================

-- Lets the deadlock check tell a finished run from a stuck one.
rule "finished"
  accepts_left = 0 & invs_made = NUM_INVS
  & resets_left = 0
  & link = L_UP & to_iommu.count = 0 & to_block.count = 0 & owed_count = 0
  & inv_state = I_IDLE
  & (forall r : Req do request[r].state = R_FREE end)
  & (forall w : WalkId do walk[w].state = W_FREE & iommu_walk[w].state = IW_NONE end)
  & (forall t : InvTag do iommu_inv[t].state = IV_DONE end)
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

function counted(e : Epoch) : FragCount;
var n : FragCount;
begin
  n := 0;
  for r : Req do
    for l : Line do
      if request[r].state != R_FREE then
        if request[r].frag[l].state = F_ISSUED then
          if request[r].frag[l].epoch = e then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "epoch counts match the translated fragments in flight"
  forall e : Epoch do epoch_count[e] = counted(e) end;
