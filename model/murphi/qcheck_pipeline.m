-- Quality check pipeline

const
  HEADS: 4;
  BLOCKS: 2;
  RANKS: 2;
  LIMIT_EDGES: 4;
  WRITE_WAIT_LIMIT: 6;

  -- Set to false to plant the fault of a compare with no forwarding
  FORWARD_PENDING: true;
  -- Set to false for forwarding from queued writes alone
  FORWARD_WRITTEN: true;

type
  head_t: 0..HEADS-1;
  block_t: 0..BLOCKS-1;
  rank_t: 0..RANKS-1;
  pair_t: 0..1;
  age_t: 0..7;

  head_phase_t: enum { H_IDLE, H_OFFER, H_WAIT, H_LOOK, H_COPY };

  entry_t: record
    valid: boolean;
    in_flight: boolean;
    head: head_t;
    rank: rank_t;
  end;

  head_rec_t: record
    phase: head_phase_t;
    block: block_t;
    rank: rank_t;
    age: age_t;
    done: boolean;
  end;

  lookup_t: record
    valid: boolean;
    head: head_t;
    data: entry_t;
  end;

  -- One write record per head: its latest commit or in-flight clear
  write_rec_t: record
    pending: boolean;
    block: block_t;
    in_flight: boolean;
    rank: rank_t;
    wait: age_t;
  end;

  written_t: record
    valid: boolean;
    block: block_t;
    data: entry_t;
  end;

var
  phase: 0..1;
  pointer: head_t;
  heads: array [head_t] of head_rec_t;
  issued: array [pair_t] of lookup_t;
  registered: array [pair_t] of lookup_t;
  records: array [head_t] of write_rec_t;
  written: array [pair_t] of written_t;
  table: array [block_t] of entry_t;
  reference: array [block_t] of entry_t;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.in_flight;
  undefine e.head;
  undefine e.rank;
end;

function record_entry(h: head_t): entry_t;
var e: entry_t;
begin
  e.valid := true;
  e.in_flight := records[h].in_flight;
  e.head := h;
  e.rank := records[h].rank;
  return e;
end;

-- Entry as the compare stage sees it: registered read, then written, then queued
function forwarded(x: pair_t): entry_t;
var e: entry_t;
    b: block_t;
begin
  e := registered[x].data;
  b := heads[registered[x].head].block;
  if FORWARD_PENDING & FORWARD_WRITTEN then
    for p: pair_t do
      if written[p].valid & written[p].block = b then
        e := written[p].data;
      endif;
    endfor;
  endif;
  if FORWARD_PENDING then
    for h: head_t do
      if records[h].pending & records[h].block = b then
        e := record_entry(h);
      endif;
    endfor;
  endif;
  return e;
end;

function quiet(): boolean;
begin
  return (forall h: head_t do
            heads[h].phase != H_OFFER & heads[h].phase != H_WAIT & heads[h].phase != H_LOOK
            & !records[h].pending
          endforall)
       & (forall p: pair_t do !issued[p].valid & !registered[p].valid endforall);
end;

startstate "reset"
begin
  phase := 0;
  pointer := 0;
  for h: head_t do
    heads[h].phase := H_IDLE;
    undefine heads[h].block;
    undefine heads[h].rank;
    undefine heads[h].age;
    heads[h].done := false;
    records[h].pending := false;
    undefine records[h].block;
    undefine records[h].in_flight;
    undefine records[h].rank;
    undefine records[h].wait;
  endfor;
  for p: pair_t do
    issued[p].valid := false;
    undefine issued[p].head;
    undefine issued[p].data;
    registered[p].valid := false;
    undefine registered[p].head;
    undefine registered[p].data;
    written[p].valid := false;
    undefine written[p].block;
    undefine written[p].data;
  endfor;
  for b: block_t do
    clear_entry(table[b]);
    clear_entry(reference[b]);
  endfor;
end;

-- Heads raise an offer in a cycle that ends with a capture edge
ruleset h: head_t; b: block_t; r: rank_t do
  rule "head raises an offer"
    phase = 0 & heads[h].phase = H_IDLE
  ==>
  begin
    heads[h].phase := H_OFFER;
    heads[h].block := b;
    heads[h].rank := r;
  end;
endruleset;

-- A committed copy writes its last bank word
ruleset h: head_t do
  rule "copy writes its last word"
    heads[h].phase = H_COPY & !heads[h].done
  ==>
  begin
    heads[h].done := true;
  end;
endruleset;

-- One core clock edge
rule "core edge"
  true
==>
var
  ready: array [head_t] of boolean;
  pick: array [pair_t] of lookup_t;
  found: 0..2;
  h: head_t;
  e: entry_t;
  first_commit: boolean;
  commit: array [pair_t] of boolean;
  cancel: array [head_t] of boolean;
  write_used: 0..2;
  next_records: array [head_t] of write_rec_t;
  next_written: array [pair_t] of written_t;
  next_issued: array [pair_t] of lookup_t;
  g: head_t;
  b: block_t;
  r: rank_t;
  reference_commit: boolean;
begin
  for c: head_t do
    cancel[c] := false;
  endfor;
  for x: pair_t do
    commit[x] := false;
  endfor;

  -- Arbitrate waiting headers by head number from the rotating first place
  found := 0;
  for p: pair_t do
    pick[p].valid := false;
    undefine pick[p].head;
    undefine pick[p].data;
  endfor;
  for i: head_t do
    h := (pointer + i) % HEADS;
    if heads[h].phase = H_WAIT & found < 2 then
      pick[found].valid := true;
      pick[found].head := h;
      found := found + 1;
    endif;
  endfor;

  -- Write queued records in port cycles left free by lookups
  next_records := records;
  write_used := 0;
  for p: pair_t do
    next_written[p].valid := false;
    undefine next_written[p].block;
    undefine next_written[p].data;
  endfor;
  for c: head_t do
    if records[c].pending & write_used < 2 - found then
      next_written[write_used].valid := true;
      next_written[write_used].block := records[c].block;
      next_written[write_used].data := record_entry(c);
      write_used := write_used + 1;
      next_records[c].pending := false;
      undefine next_records[c].block;
      undefine next_records[c].in_flight;
      undefine next_records[c].rank;
      undefine next_records[c].wait;
    endif;
  endfor;

  -- Compare the registered pair and decide, first place first
  for x: pair_t do
    if registered[x].valid then
      g := registered[x].head;
      b := heads[g].block;
      r := heads[g].rank;
      e := forwarded(x);
      if x = 1 & registered[0].valid & commit[0] & heads[registered[0].head].block = b then
        e.valid := true;
        e.in_flight := true;
        e.head := registered[0].head;
        e.rank := heads[registered[0].head].rank;
      endif;
      commit[x] := !e.valid | r > e.rank;

      reference_commit := !reference[b].valid | r > reference[b].rank;
      assert commit[x] = reference_commit "decision differs from the reference";
      assert heads[g].age + 1 <= LIMIT_EDGES "header decided late";

      if commit[x] then
        reference[b].valid := true;
        reference[b].head := g;
        reference[b].rank := r;
        reference[b].in_flight := true;
        if e.valid & e.in_flight & e.head != g then
          cancel[e.head] := true;
          if heads[e.head].phase = H_COPY then
            assert heads[e.head].block = b "cancel hits a copy of another block";
          endif;
        endif;
        for c: head_t do
          if c != g & heads[c].phase = H_COPY & heads[c].block = b then
            assert cancel[c] "worse copy in flight not cancelled";
          endif;
          if next_records[c].pending & next_records[c].block = b then
            next_records[c].pending := false;
            undefine next_records[c].block;
            undefine next_records[c].in_flight;
            undefine next_records[c].rank;
            undefine next_records[c].wait;
          endif;
        endfor;
        next_records[g].pending := true;
        next_records[g].block := b;
        next_records[g].in_flight := true;
        next_records[g].rank := r;
        next_records[g].wait := 0;
      endif;
    endif;
  endfor;

  -- Read the table for the issued pair; a write in the same cycle goes first
  for p: pair_t do
    next_issued[p] := pick[p];
    if pick[p].valid then
      b := heads[pick[p].head].block;
      next_issued[p].data := table[b];
      for q: pair_t do
        if next_written[q].valid & next_written[q].block = b then
          next_issued[p].data := next_written[q].data;
        endif;
      endfor;
    endif;
  endfor;

  -- Apply the writes of this edge
  for q: pair_t do
    if next_written[q].valid then
      table[next_written[q].block] := next_written[q].data;
    endif;
  endfor;

  -- Finish copies; a cancel in the same edge wins over the in-flight clear
  for c: head_t do
    if heads[c].phase = H_COPY & (cancel[c] | heads[c].done) then
      if !cancel[c] then
        assert !next_records[c].pending | next_records[c].block = heads[c].block
          "in-flight clear meets another pending write";
        next_records[c].pending := true;
        next_records[c].block := heads[c].block;
        next_records[c].in_flight := false;
        next_records[c].rank := heads[c].rank;
        if isundefined(next_records[c].wait) then
          next_records[c].wait := 0;
        endif;
        if reference[heads[c].block].valid & reference[heads[c].block].head = c then
          reference[heads[c].block].in_flight := false;
        endif;
      endif;
      heads[c].phase := H_IDLE;
      heads[c].done := false;
      undefine heads[c].block;
      undefine heads[c].rank;
      undefine heads[c].age;
    endif;
  endfor;

  -- Register the decisions toward the heads
  for x: pair_t do
    if registered[x].valid then
      g := registered[x].head;
      if commit[x] & !cancel[g] then
        heads[g].phase := H_COPY;
        undefine heads[g].age;
      else
        heads[g].phase := H_IDLE;
        undefine heads[g].block;
        undefine heads[g].rank;
        undefine heads[g].age;
      endif;
    endif;
  endfor;

  -- Move the lookup pipeline
  registered := issued;
  issued := next_issued;
  for p: pair_t do
    if next_issued[p].valid then
      heads[next_issued[p].head].phase := H_LOOK;
    endif;
  endfor;

  -- Age waiting and looked-up headers, and queued writes
  for c: head_t do
    if heads[c].phase = H_WAIT | heads[c].phase = H_LOOK then
      heads[c].age := heads[c].age + 1;
    endif;
    if next_records[c].pending then
      assert next_records[c].wait < WRITE_WAIT_LIMIT "table write starved";
      next_records[c].wait := next_records[c].wait + 1;
    endif;
  endfor;
  records := next_records;
  written := next_written;

  -- Capture offers at the end of core phase 0 or 2
  if phase = 0 then
    for c: head_t do
      if heads[c].phase = H_OFFER then
        heads[c].phase := H_WAIT;
        heads[c].age := 0;
      endif;
    endfor;
  endif;

  phase := 1 - phase;
  pointer := (pointer + 1) % HEADS;
end;

invariant "the table equals the reference when the pipeline is empty"
  quiet() ->
    forall b: block_t do
      table[b].valid = reference[b].valid
      & (table[b].valid ->
          (table[b].head = reference[b].head & table[b].rank = reference[b].rank
           & table[b].in_flight = reference[b].in_flight))
    endforall;

invariant "one committed copy writes a block"
  forall g: head_t do forall h: head_t do
    (g != h & heads[g].phase = H_COPY & heads[h].phase = H_COPY) -> heads[g].block != heads[h].block
  endforall endforall;
