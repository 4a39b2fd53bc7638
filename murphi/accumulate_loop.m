-- Accumulate loop of bislig_sce

const
  -- lane timing, with the cycles from an offset's last issue to the next offset's first
  P: 2;
  ROW_READ: 8;
  WEIGHT_GAP: P;

  -- tile size
  VOXELS: 3;
  BANKS: 1;
  OFFSETS: 4;
  PAIRS: 8;
  LINE_TILE: false;

  -- expected reach of the bypass in this configuration
  EXPECT_BYPASS: true;

  ADD: P + 8;
  WRITE: P + 9;
  SLOTS: WRITE / P + 1;
  MODULUS: 1 << PAIRS;

type
  voxel_t: 0..VOXELS - 1;
  bank_t: 0..BANKS - 1;
  offset_t: 0..OFFSETS - 1;
  pair_t: 0..PAIRS - 1;
  count_t: 0..PAIRS;
  sum_t: 0..MODULUS - 1;
  age_t: 0..SLOTS - 1;
  phase_t: 0..P - 1;
  gap_t: 0..WEIGHT_GAP;

  entry_t: record
    valid: boolean;
    voxel: voxel_t;
    pair: pair_t;
    bypass: boolean;
    row: sum_t;
    expect: sum_t;
  end;

var
  row: array [voxel_t] of sum_t;
  inflight: array [age_t] of entry_t;
  write_data: sum_t;
  slot_cycle: phase_t;

  issued: count_t;
  last_offset: offset_t;
  last_voxel: voxel_t;
  since_issue: gap_t;
  finished: boolean;
  bypass_now: boolean;

  expected: array [voxel_t] of sum_t;

function bank_of(v: voxel_t): bank_t;
begin
  return v % BANKS;
end;

function contribution(g: pair_t): sum_t;
begin
  return 1 << g;
end;

-- Voxel i of a line tile sits at x = i, and offsets 0, 1 and 2 stand for k = 12, 13 and 14.
function pair_exists(k: offset_t; v: voxel_t): boolean;
begin
  return !LINE_TILE | (v + k >= 1 & v + k <= VOXELS);
end;

function before(k1: offset_t; v1: voxel_t; k2: offset_t; v2: voxel_t): boolean;
begin
  return k1 < k2 | (k1 = k2 & v1 < v2);
end;

function after_last(k: offset_t; v: voxel_t): boolean;
begin
  return issued = 0 | before(last_offset, last_voxel, k, v);
end;

-- A line tile issues all of its pairs, so none is skipped.
function next_in_tile(k: offset_t; v: voxel_t): boolean;
begin
  return pair_exists(k, v) &
    (!LINE_TILE |
     forall k2: offset_t do forall v2: voxel_t do
       !(pair_exists(k2, v2) & after_last(k2, v2) & before(k2, v2, k, v))
     end end);
end;

function tile_issued(): boolean;
begin
  return !LINE_TILE |
    forall k: offset_t do forall v: voxel_t do
      !(pair_exists(k, v) & after_last(k, v))
    end end;
end;

function table_empty(): boolean;
begin
  return forall a: age_t do !inflight[a].valid end;
end;

procedure clear_entry(a: age_t);
begin
  undefine inflight[a];
  inflight[a].valid := false;
end;

-- One core clock cycle. A pair that issues leaves the pair queue in this cycle.
procedure cycle(issue: boolean; k: offset_t; v: voxel_t);
var
  read_bank: array [bank_t] of boolean;
  write_bank: array [bank_t] of boolean;
  base: sum_t;
  b: bank_t;
begin
  bypass_now := false;

  -- age the in-flight table at each slot
  if slot_cycle = 0 then
    for a := SLOTS - 1 to 1 by -1 do
      inflight[a] := inflight[a - 1];
    end;
    clear_entry(0);
  end;

  -- issue and compare against updates still to be written after this read
  if issue then
    inflight[0].valid := true;
    inflight[0].voxel := v;
    inflight[0].pair := issued;
    inflight[0].bypass := exists a := 1 to SLOTS - 1 do
      inflight[a].valid & inflight[a].voxel = v & WRITE - a * P > ROW_READ
    end;
    expected[v] := (expected[v] + contribution(issued)) % MODULUS;
    inflight[0].expect := expected[v];
    issued := issued + 1;
    last_offset := k;
    last_voxel := v;
    since_issue := 0;
  end;

  for x: bank_t do
    read_bank[x] := false;
    write_bank[x] := false;
  end;

  -- read rows
  for a: age_t do
    if inflight[a].valid & a * P + slot_cycle = ROW_READ then
      b := bank_of(inflight[a].voxel);
      assert !read_bank[b] "two reads on one bank in one cycle";
      read_bank[b] := true;
      inflight[a].row := row[inflight[a].voxel];
    end;
  end;

  -- write back rows
  for a: age_t do
    if inflight[a].valid & a * P + slot_cycle = WRITE then
      b := bank_of(inflight[a].voxel);
      assert !read_bank[b] "read and write on one bank in one cycle";
      assert !write_bank[b] "two writes on one bank in one cycle";
      write_bank[b] := true;
      assert write_data = inflight[a].expect "update lost or applied out of issue order";
      row[inflight[a].voxel] := write_data;
      clear_entry(a);
    end;
  end;

  -- add the pair's sums to the row or to the bypassed sums
  for a: age_t do
    if inflight[a].valid & a * P + slot_cycle = ADD then
      if inflight[a].bypass then
        base := write_data;
        bypass_now := true;
      else
        base := inflight[a].row;
      end;
      write_data := (base + contribution(inflight[a].pair)) % MODULUS;
    end;
  end;

  -- keep idle fields undefined
  if table_empty() then
    undefine write_data;
  end;

  if !isundefined(since_issue) & since_issue < WEIGHT_GAP then
    since_issue := since_issue + 1;
  end;
  slot_cycle := (slot_cycle + 1) % P;
end;

startstate
begin
  for v: voxel_t do
    row[v] := 0;
    expected[v] := 0;
  end;
  for a: age_t do
    clear_entry(a);
  end;
  undefine write_data;
  slot_cycle := 0;
  issued := 0;
  undefine last_offset;
  undefine last_voxel;
  undefine since_issue;
  finished := false;
  bypass_now := false;
end;

-- Issue the queue head. Pairs leave in offset order and, within an offset, in output voxel order.
ruleset k: offset_t; v: voxel_t do
  rule "issue pair"
    slot_cycle = 0 & !finished & issued < PAIRS &
    after_last(k, v) & next_in_tile(k, v) &
    (issued = 0 | k = last_offset | since_issue >= WEIGHT_GAP)
  ==>
  begin
    cycle(true, k, v);
  end;
end;

rule "empty slot"
  slot_cycle = 0 & !(finished & table_empty())
==>
begin
  cycle(false, 0, 0);
end;

rule "cycle between slots"
  slot_cycle != 0
==>
begin
  cycle(false, 0, 0);
end;

rule "last pair queued"
  !finished & tile_issued()
==>
begin
  finished := true;
end;

-- Hold the finished tile, so that only a loop that stops short is a deadlock.
rule "tile complete"
  finished & table_empty() & slot_cycle = 0
==>
begin
  bypass_now := false;
end;

invariant "no update lost"
  (finished & table_empty()) -> forall v: voxel_t do row[v] = expected[v] end;

-- An early read must carry its row with the pair, so only a late read is held to the macro's output register.
invariant "row read lands in time for the add"
  ROW_READ + P + 1 < ADD | (ROW_READ + 2 <= ADD & ADD <= ROW_READ + P + 1);

invariant "only the pair one slot ahead is pending at a late read"
  ROW_READ + P + 1 < ADD | WRITE - 2 * P <= ROW_READ;

invariant "bypass never needed"
  EXPECT_BYPASS | !bypass_now;

cover "bypass taken"
  !EXPECT_BYPASS | bypass_now;

liveness "tile completes"
  finished & table_empty();
