-- ============================================================================
-- ibr_lookup.m    Breccia-IBR lookup pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One set, one macro row of two ways, two pages that both index it.
const
  NUM_PAGES   : 2;
  NUM_WAYS    : 2;
  NUM_WALKS   : 2;
  NUM_INVS    : 2;     -- invalidations in one run
  NUM_RESETS  : 1;     -- walker resets in one run
  MAX_PARKED  : 3;     -- replay entries
  VISIBLE     : 2;     -- cycles a walk stays visible after its fill

type
  Page      : scalarset(NUM_PAGES);
  Way       : 0..NUM_WAYS-1;
  WalkId    : scalarset(NUM_WALKS);
  Gen       : 0..NUM_INVS;
  Parked    : 0..MAX_PARKED;

  TagEntry : record
    page : Page;
    gen  : Gen;
  end;

  Row : array [Way] of TagEntry;

  Stage : record
    valid : boolean;
    page  : Page;
  end;

  WalkState : enum { W_FREE, W_OUT, W_VISIBLE };

  WalkEntry : record
    state   : WalkState;
    page    : Page;
    gen     : Gen;         -- translation the walk will fill, or filled
    stale   : boolean;
    visible : 0..VISIBLE;
    parked  : Parked;
  end;

  MsgKind : enum { M_NONE, M_FILL, M_INV };

  WalkerMsg : record
    kind   : MsgKind;
    walk   : WalkId;
    page   : Page;
    victim : Way;
  end;

  FillState : record
    writing : boolean;     -- second tag cycle of the read-modify-write
    walk    : WalkId;
    page    : Page;
    gen     : Gen;
    victim  : Way;
    saved   : Row;         -- row as read in the first tag cycle
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  row         : Row;                    -- tag macro row
  valid       : array [Way] of boolean; -- valid flops
  walk        : array [WalkId] of WalkEntry;
  tag_stage   : Stage;                  -- waiting for, or at, the tag port
  miss_stage  : Stage;                  -- miss registered
  walk_stage  : Stage;                  -- walk table compare
  walker_in   : WalkerMsg;
  fill        : FillState;

  current_gen : array [Page] of Gen;    -- ghost, IOMMU translation
  parked      : Parked;
  invs_left   : 0..NUM_INVS;
  resets_left : 0..NUM_RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_stage(var s : Stage);
begin
  s.valid := false;
  undefine s.page;
end;

procedure load_stage(var s : Stage; p : Page);
begin
  s.valid := true;
  s.page := p;
end;

function hits(p : Page) : 0..NUM_WAYS;
var n : 0..NUM_WAYS;
begin
  n := 0;
  for w : Way do
    if valid[w] then
      if row[w].page = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure translated(p : Page; g : Gen);
begin
  assert g = current_gen[p] "fragment translated through an invalidated entry";
end;

procedure free_walk(w : WalkId);
begin
  walk[w].state := W_FREE;
  undefine walk[w].page;
  undefine walk[w].gen;
  undefine walk[w].stale;
  undefine walk[w].visible;
  walk[w].parked := 0;
end;

function walk_for(p : Page; s : WalkState) : boolean;
begin
  for w : WalkId do
    if walk[w].state = s then
      if walk[w].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function filling(p : Page) : boolean;
begin
  return fill.writing & fill.page = p;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine row;
  for w : Way do
    valid[w] := false;
  end;
  for w : WalkId do
    free_walk(w);
  end;
  clear_stage(tag_stage);
  clear_stage(miss_stage);
  clear_stage(walk_stage);
  undefine walker_in;
  walker_in.kind := M_NONE;
  undefine fill;
  fill.writing := false;
  for p : Page do
    current_gen[p] := 0;
  end;
  parked := 0;
  invs_left := NUM_INVS;
  resets_left := NUM_RESETS;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- Stages are updated from the back of the pipeline to the front, so that
-- every stage sees the registers as they were at the start of the cycle.
procedure cycle();
var p : Page;
var write_data : Row;
var taken : boolean;
var found : boolean;
begin
  -- walk table compare
  if walk_stage.valid then
    p := walk_stage.page;
    if filling(p) then
      translated(p, fill.gen);
    elsif walk_for(p, W_VISIBLE) then
      for w : WalkId do
        if walk[w].state = W_VISIBLE then
          if walk[w].page = p then
            translated(p, walk[w].gen);
          end;
        end;
      end;
    elsif walk_for(p, W_OUT) then
      assert parked < MAX_PARKED "replay queue overflow";
      parked := parked + 1;
      for w : WalkId do
        if walk[w].state = W_OUT then
          if walk[w].page = p then
            walk[w].parked := walk[w].parked + 1;
          end;
        end;
      end;
    else
      assert hits(p) = 0 "page walked again after its fill";
      found := false;
      for w : WalkId do
        if !found & walk[w].state = W_FREE then
          found := true;
          walk[w].state := W_OUT;
          walk[w].page := p;
          walk[w].gen := current_gen[p];
          walk[w].stale := false;
          walk[w].parked := 1;
          parked := parked + 1;
        end;
      end;
      assert found "walk table full";
    end;
    clear_stage(walk_stage);
  end;

  -- miss register
  if miss_stage.valid then
    if filling(miss_stage.page) then
      translated(miss_stage.page, fill.gen);
    else
      load_stage(walk_stage, miss_stage.page);
    end;
    clear_stage(miss_stage);
  end;

  -- visibility window
  for w : WalkId do
    if walk[w].state = W_VISIBLE then
      if walk[w].visible = 0 then
        free_walk(w);
      else
        walk[w].visible := walk[w].visible - 1;
      end;
    end;
  end;

  -- tag port
  taken := false;
  if fill.writing then
    taken := true;
    write_data := fill.saved;
    write_data[fill.victim].page := fill.page;
    write_data[fill.victim].gen := fill.gen;
    for w : Way do
      if w != fill.victim & valid[w] then
        assert !isundefined(write_data[w].page) "fill lost a way";
        assert write_data[w].page = row[w].page & write_data[w].gen = row[w].gen
               "fill lost a way";
      end;
    end;
    row := write_data;
    valid[fill.victim] := true;
    undefine fill;
    fill.writing := false;

  elsif walker_in.kind = M_FILL then
    taken := true;
    fill.writing := true;
    fill.walk := walker_in.walk;
    fill.page := walker_in.page;
    fill.gen := walk[walker_in.walk].gen;
    fill.victim := walker_in.victim;
    fill.saved := row;

    -- release the parked fragments with the fill's page
    alias e : walk[walker_in.walk] do
    translated(e.page, e.gen);
    parked := parked - e.parked;
    e.parked := 0;
    e.state := W_VISIBLE;
    e.visible := VISIBLE - 1;
    end;
    undefine walker_in;
    walker_in.kind := M_NONE;

  -- invalidation by hit vector, at its tag access
  elsif walker_in.kind = M_INV then
    taken := true;
    p := walker_in.page;
    assert hits(p) <= 1 "invalidation matched two ways";
    for w : Way do
      if valid[w] then
        if row[w].page = p then
          valid[w] := false;
        end;
      end;
    end;
    for w : WalkId do
      if walk[w].state = W_OUT then
        if walk[w].page = p then
          walk[w].stale := true;
        end;
      end;
      if walk[w].state = W_VISIBLE then
        if walk[w].page = p then
          free_walk(w);
        end;
      end;
    end;
    current_gen[p] := current_gen[p] + 1;
    undefine walker_in;
    walker_in.kind := M_NONE;
  end;

  -- lookup, one cycle behind the fill's write
  if !taken & tag_stage.valid then
    p := tag_stage.page;
    assert hits(p) <= 1 "two ways hit";
    if hits(p) = 1 then
      for w : Way do
        if valid[w] then
          if row[w].page = p then
            translated(p, row[w].gen);
          end;
        end;
      end;
    else
      load_stage(miss_stage, p);
    end;
    clear_stage(tag_stage);
  end;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- Intake takes a fragment only while a replay entry is free for it.
function room() : boolean;
var n : 0..MAX_PARKED + 3;
begin
  n := parked;
  if tag_stage.valid then n := n + 1; end;
  if miss_stage.valid then n := n + 1; end;
  if walk_stage.valid then n := n + 1; end;
  return n < MAX_PARKED;
end;

rule "idle"
  true
==>
begin
  cycle();
end;

ruleset p : Page do
  rule "lookup"
    !tag_stage.valid & room()
  ==>
  begin
    cycle();
    if !tag_stage.valid then
      load_stage(tag_stage, p);
    end;
  end;

  rule "invalidate"
    walker_in.kind = M_NONE & invs_left > 0
  ==>
  begin
    cycle();
    invs_left := invs_left - 1;
    walker_in.kind := M_INV;
    walker_in.page := p;
  end;
endruleset;

-- A stale fill is dropped at the link and its walk sent again.
ruleset w : WalkId; v : Way do
  rule "fill"
    walker_in.kind = M_NONE & walk[w].state = W_OUT
    & !(fill.writing & fill.walk = w)
  ==>
  begin
    cycle();
    if walk[w].state = W_OUT then
      if walk[w].stale then
        walk[w].stale := false;
        walk[w].gen := current_gen[walk[w].page];
      else
        walker_in.kind := M_FILL;
        walker_in.walk := w;
        walker_in.page := walk[w].page;
        walker_in.victim := v;
      end;
    end;
  end;
endruleset;

-- Walks outstanding are sent again after the link handshake.
rule "walker_reset"
  resets_left > 0
==>
begin
  cycle();
  resets_left := resets_left - 1;
  for w : Way do
    valid[w] := false;
  end;
  for w : WalkId do
    if walk[w].state = W_OUT then
      walk[w].stale := false;
      walk[w].gen := current_gen[walk[w].page];
    end;
  end;
  undefine walker_in;
  walker_in.kind := M_NONE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most one way holds a page"
  forall p : Page do hits(p) <= 1 end;

invariant "parked fragments wait on an outstanding walk"
  forall w : WalkId do walk[w].parked = 0 | walk[w].state = W_OUT end;

invariant "one walk per page"
  forall a : WalkId do forall b : WalkId do
    a = b | walk[a].state = W_FREE | walk[b].state = W_FREE
    | walk[a].page != walk[b].page
  end end;
