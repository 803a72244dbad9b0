-- Fragment commit protocol

const
  HEADS: 2;
  SLOTS: 2;
  BLOCKS: 2;
  RANKS: 2;
  WORDS: 2;
  FRAMES: 3;
  FRAME_MOD: 8;
  FRAME_HALF: 4;
  FRAME_START: 6;

  -- Set to false to plant the fault of a CLOSING state that does not wait
  CLOSING_WAITS: true;

type
  head_t: 0..HEADS-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  rank_t: 0..RANKS-1;
  word_t: 0..WORDS-1;
  tape_t: 0..FRAMES-1;
  passed_t: 0..FRAMES;
  frame_t: 0..FRAME_MOD-1;

  head_phase_t: enum { H_IDLE, H_WAIT, H_OFFER, H_STREAM };
  answer_t: enum { A_NONE, A_TAKE, A_DROP };
  slot_state_t: enum { FREE, OPEN, CLOSING, DECODE, DRAIN };

  copy_t: record
    head: head_t;
    tape: tape_t;
    rank: rank_t;
  end;

  head_t_state: record
    phase: head_phase_t;
    tape: tape_t;
    block: block_t;
    rank: rank_t;
    word: word_t;
    left: array [tape_t] of boolean;
  end;

  word_channel_t: record
    full: boolean;
    word: word_t;
  end;

  lane_t: record
    active: boolean;
    cancelled: boolean;
    slot: slot_t;
    block: block_t;
  end;

  entry_t: record
    valid: boolean;
    in_flight: boolean;
    c1_ok: boolean;
    head: head_t;
    rank: rank_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    frame: frame_t;
    good: array [block_t] of boolean;
    table: array [block_t] of entry_t;
    bank: array [block_t] of array [word_t] of copy_t;
  end;

var
  heads: array [head_t] of head_t_state;
  answer: array [head_t] of answer_t;
  words: array [head_t] of word_channel_t;
  lanes: array [head_t] of lane_t;
  slots: array [slot_t] of slot_rec_t;
  next_frame: frame_t;

  -- Reference records for the checks
  passed: passed_t;
  best: array [tape_t] of array [block_t] of rank_t;

-- Frame arithmetic
function frame_of(k: tape_t): frame_t;
begin
  return (FRAME_START + k) % FRAME_MOD;
end;

function ahead(f: frame_t): frame_t;
begin
  return (f + FRAME_MOD - next_frame) % FRAME_MOD;
end;

function offerable(f: frame_t): boolean;
begin
  return ahead(f) <= 1 | ahead(f) >= FRAME_HALF;
end;

function bound(f: frame_t): boolean;
begin
  return exists s: slot_t do slots[s].state != FREE & slots[s].frame = f endexists;
end;

function bound_slot(f: frame_t): slot_t;
begin
  for s: slot_t do
    if slots[s].state != FREE & slots[s].frame = f then
      return s;
    endif;
  endfor;
  error "no slot bound to the frame";
end;

function free_exists(): boolean;
begin
  return exists s: slot_t do slots[s].state = FREE endexists;
end;

function lowest_free(): slot_t;
begin
  for s: slot_t do
    if slots[s].state = FREE then
      return s;
    endif;
  endfor;
  error "no free slot to bind";
end;

function writing(s: slot_t): boolean;
begin
  return exists h: head_t do lanes[h].active & !lanes[h].cancelled & lanes[h].slot = s endexists;
end;

function all_good(s: slot_t): boolean;
begin
  return forall b: block_t do slots[s].good[b] endforall;
end;

function newer_seen(s: slot_t): boolean;
begin
  return (exists h: head_t do
            (heads[h].phase = H_WAIT | heads[h].phase = H_OFFER)
            & ahead(frame_of(heads[h].tape)) > ahead(slots[s].frame)
            & ahead(frame_of(heads[h].tape)) < FRAME_HALF
          endexists)
       | (exists t: slot_t do
            slots[t].state != FREE & ahead(slots[t].frame) > ahead(slots[s].frame)
          endexists);
end;

function head_done(h: head_t): boolean;
begin
  return heads[h].phase = H_IDLE
       & forall k: tape_t do !heads[h].left[k] endforall;
end;

function quiescent(): boolean;
begin
  return (forall h: head_t do
            head_done(h) & answer[h] = A_NONE & !words[h].full & !lanes[h].active
          endforall)
       & (forall s: slot_t do slots[s].state = FREE endforall);
end;

-- Clear a slot's table entries at the end of its drain
procedure clear_slot(s: slot_t);
begin
  for b: block_t do
    for w: word_t do
      undefine slots[s].bank[b][w];
    endfor;
    slots[s].good[b] := false;
    slots[s].table[b].valid := false;
    undefine slots[s].table[b].in_flight;
    undefine slots[s].table[b].c1_ok;
    undefine slots[s].table[b].head;
    undefine slots[s].table[b].rank;
  endfor;
  slots[s].state := FREE;
  undefine slots[s].frame;
end;

-- Check a draining frame against its best committed copies
procedure check_frame(s: slot_t; k: tape_t);
begin
  for b: block_t do
    if slots[s].good[b] then
      assert slots[s].table[b].valid & !slots[s].table[b].in_flight & slots[s].table[b].c1_ok
        "good block without a finished good copy";
      assert !isundefined(best[k][b]) & slots[s].table[b].rank = best[k][b]
        "good block does not hold the best copy";
      for w: word_t do
        assert !isundefined(slots[s].bank[b][w].head)
             & slots[s].bank[b][w].head = slots[s].table[b].head
             & slots[s].bank[b][w].tape = k
             & slots[s].bank[b][w].rank = slots[s].table[b].rank
          "good block holds a word of another copy";
      endfor;
    endif;
    if slots[s].table[b].valid then
      assert !isundefined(best[k][b]) & slots[s].table[b].rank = best[k][b]
        "committed copy is not the best copy offered";
    endif;
  endfor;
end;

startstate "reset"
begin
  for h: head_t do
    heads[h].phase := H_IDLE;
    undefine heads[h].tape;
    undefine heads[h].block;
    undefine heads[h].rank;
    undefine heads[h].word;
    for k: tape_t do
      heads[h].left[k] := true;
    endfor;
    answer[h] := A_NONE;
    words[h].full := false;
    undefine words[h].word;
    lanes[h].active := false;
    lanes[h].cancelled := false;
    undefine lanes[h].slot;
    undefine lanes[h].block;
  endfor;
  for s: slot_t do
    clear_slot(s);
  endfor;
  next_frame := FRAME_START;
  passed := 0;
  for k: tape_t do
    for b: block_t do
      undefine best[k][b];
    endfor;
  endfor;
end;

-- Heads

ruleset h: head_t; k: tape_t; b: block_t; r: rank_t do
  rule "head stages a copy"
    heads[h].phase = H_IDLE & heads[h].left[k]
  ==>
  begin
    heads[h].left[k] := false;
    heads[h].tape := k;
    heads[h].block := b;
    heads[h].rank := r;
    if offerable(frame_of(k)) then
      heads[h].phase := H_OFFER;
    else
      heads[h].phase := H_WAIT;
    endif;
  end;
endruleset;

ruleset h: head_t; k: tape_t do
  rule "head never receives a copy"
    heads[h].phase = H_IDLE & heads[h].left[k]
  ==>
  begin
    heads[h].left[k] := false;
  end;
endruleset;

ruleset h: head_t do
  rule "head offers a waiting copy"
    heads[h].phase = H_WAIT & offerable(frame_of(heads[h].tape))
  ==>
  begin
    heads[h].phase := H_OFFER;
  end;

  rule "head receives an answer"
    answer[h] != A_NONE
  ==>
  begin
    assert heads[h].phase = H_OFFER "answer without an offer";
    if answer[h] = A_TAKE then
      heads[h].phase := H_STREAM;
      heads[h].word := 0;
    else
      heads[h].phase := H_IDLE;
      undefine heads[h].tape;
      undefine heads[h].block;
      undefine heads[h].rank;
    endif;
    answer[h] := A_NONE;
  end;

  rule "head sends a word"
    heads[h].phase = H_STREAM & !words[h].full
  ==>
  begin
    words[h].full := true;
    words[h].word := heads[h].word;
    if heads[h].word = WORDS-1 then
      heads[h].phase := H_IDLE;
      undefine heads[h].tape;
      undefine heads[h].block;
      undefine heads[h].rank;
      undefine heads[h].word;
    else
      heads[h].word := heads[h].word + 1;
    endif;
  end;
endruleset;

-- Top: quality check and commit

ruleset h: head_t do
  rule "top decides an offer"
    heads[h].phase = H_OFFER & answer[h] = A_NONE & !lanes[h].active
  ==>
  var f: frame_t;
      b: block_t;
      r: rank_t;
      s: slot_t;
      late: boolean;
      old: head_t;
  begin
    f := frame_of(heads[h].tape);
    b := heads[h].block;
    r := heads[h].rank;

    late := ahead(f) > 1;
    if !late & bound(f) then
      s := bound_slot(f);
      late := slots[s].state != OPEN;
    endif;

    if late then
      answer[h] := A_DROP;
    else
      if !bound(f) then
        assert free_exists() "no free slot for the next frame or the one after";
        assert heads[h].tape >= passed "a late copy reopens a sent frame";
        s := lowest_free();
        slots[s].state := OPEN;
        slots[s].frame := f;
      endif;

      if isundefined(best[heads[h].tape][b]) then
        best[heads[h].tape][b] := r;
      elsif r > best[heads[h].tape][b] then
        best[heads[h].tape][b] := r;
      endif;

      if slots[s].table[b].valid & r <= slots[s].table[b].rank then
        answer[h] := A_DROP;
      else
        if slots[s].table[b].valid & slots[s].table[b].in_flight then
          old := slots[s].table[b].head;
          assert lanes[old].active & !lanes[old].cancelled
               & lanes[old].slot = s & lanes[old].block = b
            "in-flight entry without its copy";
          lanes[old].cancelled := true;
        endif;
        slots[s].table[b].valid := true;
        slots[s].table[b].in_flight := true;
        slots[s].table[b].c1_ok := r >= 1;
        slots[s].table[b].head := h;
        slots[s].table[b].rank := r;
        lanes[h].active := true;
        lanes[h].cancelled := false;
        lanes[h].slot := s;
        lanes[h].block := b;
        answer[h] := A_TAKE;
      endif;
    endif;
  end;

  rule "top writes a word"
    words[h].full
  ==>
  var s: slot_t;
      b: block_t;
  begin
    assert lanes[h].active "word without a taken copy";
    s := lanes[h].slot;
    b := lanes[h].block;
    if !lanes[h].cancelled then
      assert slots[s].state = OPEN | slots[s].state = CLOSING "bank write into a closed frame";
      assert slots[s].table[b].valid & slots[s].table[b].in_flight & slots[s].table[b].head = h
        "bank write by a copy that is not the committed one";
      slots[s].bank[b][words[h].word].head := h;
      slots[s].bank[b][words[h].word].tape := (slots[s].frame + FRAME_MOD - FRAME_START) % FRAME_MOD;
      slots[s].bank[b][words[h].word].rank := slots[s].table[b].rank;
    endif;
    if words[h].word = WORDS-1 then
      if !lanes[h].cancelled then
        slots[s].table[b].in_flight := false;
        if slots[s].table[b].c1_ok then
          slots[s].good[b] := true;
        endif;
      endif;
      lanes[h].active := false;
      lanes[h].cancelled := false;
      undefine lanes[h].slot;
      undefine lanes[h].block;
    endif;
    words[h].full := false;
    undefine words[h].word;
  end;
endruleset;

-- Top: frame slots

ruleset s: slot_t do
  rule "slot closes: all blocks good"
    slots[s].state = OPEN & all_good(s)
  ==>
  begin
    slots[s].state := CLOSING;
  end;

  rule "slot closes: timer after a newer frame"
    slots[s].state = OPEN & newer_seen(s)
  ==>
  begin
    slots[s].state := CLOSING;
  end;

  rule "slot closes: command"
    slots[s].state = OPEN
  ==>
  begin
    slots[s].state := CLOSING;
  end;

  rule "slot ends closing"
    slots[s].state = CLOSING & (!CLOSING_WAITS | !writing(s))
  ==>
  begin
    slots[s].state := DECODE;
  end;

  rule "slot ends decode"
    slots[s].state = DECODE
  ==>
  begin
    assert !writing(s) "copy still written during decode";
    slots[s].state := DRAIN;
  end;

  rule "slot drains"
    slots[s].state = DRAIN & slots[s].frame = next_frame
  ==>
  var k: tape_t;
  begin
    k := (slots[s].frame + FRAME_MOD - FRAME_START) % FRAME_MOD;
    assert k = passed "frame sent out of order or twice";
    assert !writing(s) "copy still written during drain";
    check_frame(s, k);
    for b: block_t do
      undefine best[k][b];
    endfor;
    clear_slot(s);
    next_frame := (next_frame + 1) % FRAME_MOD;
    passed := passed + 1;
  end;
endruleset;

rule "gap timer skips to the oldest waiting or bound frame"
  !bound(next_frame)
  & ((exists h: head_t do heads[h].phase = H_WAIT & !offerable(frame_of(heads[h].tape)) endexists)
     | (exists s: slot_t do slots[s].state != FREE endexists))
==>
var nearest: frame_t;
    step: frame_t;
begin
  nearest := FRAME_MOD - 1;
  for h: head_t do
    if heads[h].phase = H_WAIT & !offerable(frame_of(heads[h].tape))
       & ahead(frame_of(heads[h].tape)) < nearest then
      nearest := ahead(frame_of(heads[h].tape));
    endif;
  endfor;
  for s: slot_t do
    if slots[s].state != FREE & ahead(slots[s].frame) < nearest then
      nearest := ahead(slots[s].frame);
    endif;
  endfor;
  assert nearest >= 1 & nearest < FRAME_HALF "gap timer target is not ahead";
  for i: 1..FRAME_HALF do
    if i <= nearest then
      assert passed < FRAMES "skip past the last frame";
      passed := passed + 1;
    endif;
  endfor;
  next_frame := (next_frame + nearest) % FRAME_MOD;
end;

rule "quiescent: every frame handled"
  quiescent()
==>
begin
end;

-- Ownership
invariant "one uncancelled copy writes a block"
  forall s: slot_t do forall b: block_t do
    forall g: head_t do forall h: head_t do
      (g != h & lanes[g].active & lanes[h].active & !lanes[g].cancelled & !lanes[h].cancelled
        & lanes[g].slot = s & lanes[h].slot = s)
      -> lanes[g].block != lanes[h].block
    endforall endforall
  endforall endforall;

invariant "an in-flight entry has its copy writing"
  forall s: slot_t do forall b: block_t do
    (slots[s].table[b].valid & slots[s].table[b].in_flight)
    -> (lanes[slots[s].table[b].head].active & !lanes[slots[s].table[b].head].cancelled
        & lanes[slots[s].table[b].head].slot = s & lanes[slots[s].table[b].head].block = b)
  endforall endforall;

invariant "an uncancelled copy is the committed one"
  forall h: head_t do
    (lanes[h].active & !lanes[h].cancelled)
    -> (slots[lanes[h].slot].table[lanes[h].block].valid
        & slots[lanes[h].slot].table[lanes[h].block].head = h
        & slots[lanes[h].slot].table[lanes[h].block].in_flight)
  endforall;

-- Order
invariant "slots hold only the next frame and the one after"
  forall s: slot_t do
    slots[s].state != FREE -> ahead(slots[s].frame) <= 1
  endforall;

invariant "two slots never hold one frame"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state != FREE & slots[t].state != FREE) -> slots[s].frame != slots[t].frame
  endforall endforall;

invariant "a bound frame has not been sent"
  forall s: slot_t do
    slots[s].state != FREE -> (slots[s].frame + FRAME_MOD - FRAME_START) % FRAME_MOD >= passed
  endforall;

-- Deadlock freedom
invariant "an offer can always be decided"
  forall h: head_t do
    (heads[h].phase = H_OFFER & answer[h] = A_NONE)
    -> (ahead(frame_of(heads[h].tape)) > 1 | bound(frame_of(heads[h].tape)) | free_exists())
  endforall;
