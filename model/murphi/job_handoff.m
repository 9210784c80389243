-- Job hand-offs of one antenna partition and the top

const
  HOLD: true;
  HOP: 0;

  -- two symbol bursts stand for the 80 of a group
  SYM_BURSTS: 2;
  LAST_GROUP: 4;

type
  carrier_t: scalarset(2);
  group_t: 0..LAST_GROUP;
  burst_index_t: 0..SYM_BURSTS - 1;
  offset_t: 0..11;
  bank_t: 0..2;
  parity_t: 0..1;
  hop_class_t: 1..3;
  count_t: 0..SYM_BURSTS;
  mask_t: 0..15;
  window_t: 0..3;
  acc_owner_t: enum { DIFF_OWNS, READOUT_OWNS };

  tone_word: record
    group: group_t;
    count: count_t;
    owed: 0..2;
  end;

  acc_word: record
    mask: mask_t;
    owner: acc_owner_t;
  end;

var
  -- link, lanes and the lanes' copy of a finished burst's sums
  stream: array[carrier_t] of record
    group: 0..LAST_GROUP + 1;
    k: burst_index_t;
  end;
  held: array[carrier_t] of boolean;
  lanes: record
    busy: boolean;
    carrier: carrier_t;
    group: group_t;
    k: burst_index_t;
  end;
  copy_busy: boolean;

  -- lanes to flush: burst done
  burst_msg: record
    full: boolean;
    carrier: carrier_t;
    group: group_t;
    k: burst_index_t;
  end;

  flush: record
    busy: boolean;
    carrier: carrier_t;
    group: group_t;
    k: burst_index_t;
    window: 0..4;
  end;
  flush_expect: array[carrier_t] of record
    group: 0..LAST_GROUP + 1;
    k: burst_index_t;
  end;

  -- flush to differencing: flush done at a group end
  flush_done_msg: record
    full: boolean;
    carrier: carrier_t;
    group: hop_class_t;
  end;

  diff: record
    busy: boolean;
    carrier: carrier_t;
    group: hop_class_t;
    window: 0..7;
    a_read: array[offset_t] of boolean;
    formed: array[offset_t] of boolean;
  end;
  diff_expect: array[carrier_t] of hop_class_t;

  -- differencing to the link: last read issued
  last_read_msg: array[carrier_t] of boolean;

  -- differencing to the top: job done
  job_done_msg: record
    full: boolean;
    carrier: carrier_t;
    group: hop_class_t;
  end;

  top: array[carrier_t] of record
    expect: hop_class_t;
    request: boolean;
    reading: boolean;
    beat: window_t;
    done: boolean;
  end;

  -- top to readout: request
  rd_req_msg: record
    full: boolean;
    carrier: carrier_t;
  end;

  readout: record
    busy: boolean;
    carrier: carrier_t;
    window: window_t;
  end;

  -- readout to top: one window of three preambles
  rd_resp_msg: record
    full: boolean;
    carrier: carrier_t;
    window: window_t;
    inner: array[bank_t] of mask_t;
    outer: array[bank_t] of mask_t;
  end;

  tone: array[carrier_t] of array[parity_t] of array[offset_t] of tone_word;
  acc: array[carrier_t] of array[0..1] of array[offset_t] of acc_word;

-- tables, as in the cycle model

function set_tone(hop: hop_class_t; unit: 0..1; half: 0..1; j: 0..2): offset_t;
begin
  if hop = 2 then
    return unit + 6 * half + 2 * j;
  else
    return 6 * unit + half + 2 * j;
  endif;
end;

function partner(hop: hop_class_t; x: offset_t): offset_t;
begin
  if hop = 2 then
    return (x + 6) % 12;
  else
    return x ^ 1;
  endif;
end;

function preamble(hop: hop_class_t; x_prev: offset_t): offset_t;
var x0: offset_t;
begin
  switch hop
  case 1: x0 := x_prev;
  case 2: x0 := x_prev ^ 1;
  else x0 := ((x_prev + 6) % 12) ^ 1;
  endswitch;
  return (x0 + 12 - HOP) % 12;
end;

function acc_class(hop: hop_class_t): 0..1;
begin
  if hop = 2 then return 1; else return 0; endif;
end;

function owed_reads(g: group_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if g % 4 != 0 then n := n + 1; endif;
  if (g + 1) % 4 != 0 then n := n + 1; endif;
  return n;
end;

function starts_diff(g: group_t; k: burst_index_t): boolean;
begin
  return k = SYM_BURSTS - 1 & g < LAST_GROUP & g % 4 != 0;
end;

procedure advance(var g: 0..LAST_GROUP + 1; var k: burst_index_t);
begin
  if k = SYM_BURSTS - 1 then
    g := g + 1;
    k := 0;
  else
    k := k + 1;
  endif;
end;

-- link and lanes

ruleset c: carrier_t do
  rule "lanes start a burst"
    !lanes.busy & stream[c].group <= LAST_GROUP
  ==>
  begin
    lanes.busy := true;
    lanes.carrier := c;
    lanes.group := stream[c].group;
    lanes.k := stream[c].k;
    if stream[c].group = LAST_GROUP then
      stream[c].group := LAST_GROUP + 1;
      undefine stream[c].k;
    else
      advance(stream[c].group, stream[c].k);
    endif;
  end;
endruleset;

-- A burst is longer than a flush, so the flush is idle when a burst ends.
rule "lanes end a burst"
  lanes.busy & !burst_msg.full & !flush.busy
  & !(HOLD & held[lanes.carrier])
==>
begin
  assert !copy_busy "lanes overwrite partial sums the flush still reads";
  copy_busy := true;
  burst_msg.full := true;
  burst_msg.carrier := lanes.carrier;
  burst_msg.group := lanes.group;
  burst_msg.k := lanes.k;
  if starts_diff(lanes.group, lanes.k) then
    held[lanes.carrier] := true;
  endif;
  lanes.busy := false;
  undefine lanes.carrier;
  undefine lanes.group;
  undefine lanes.k;
end;

ruleset c: carrier_t do
  rule "link takes last read"
    last_read_msg[c]
  ==>
  begin
    assert held[c] "last read while the link holds nothing";
    held[c] := false;
    last_read_msg[c] := false;
  end;
endruleset;

-- flush

rule "flush takes burst done"
  burst_msg.full
==>
begin
  assert !flush.busy "burst done while flushing";
  assert burst_msg.group = flush_expect[burst_msg.carrier].group
       & burst_msg.k = flush_expect[burst_msg.carrier].k
    "burst done out of order";
  advance(flush_expect[burst_msg.carrier].group, flush_expect[burst_msg.carrier].k);
  assert copy_busy "burst done without partial sums";
  flush.busy := true;
  flush.carrier := burst_msg.carrier;
  flush.group := burst_msg.group;
  flush.k := burst_msg.k;
  flush.window := 0;
  undefine burst_msg;
  burst_msg.full := false;
end;

-- One window: three tones read, added to and written back.
rule "flush window"
  flush.busy & flush.window < 4
==>
var x: offset_t;
var g: group_t;
begin
  g := flush.group;
  for i: bank_t do
    x := 3 * flush.window + i;
    alias word: tone[flush.carrier][g % 2][x] do
      assert isundefined(word.owed) | word.owed = 0
        "flush writes a tone sum that differencing still owns";
      if flush.k = 0 then
        word.group := g;
        word.count := 1;
      else
        assert !isundefined(word.group) & word.group = g & word.count = flush.k
          "flush adds onto a tone sum of another group (lost update)";
        word.count := flush.k + 1;
      endif;
      if word.count = SYM_BURSTS then
        word.owed := owed_reads(g);
      else
        word.owed := 0;
      endif;
    endalias;
  endfor;
  flush.window := flush.window + 1;
end;

-- Differencing is shorter than a burst, so it is idle when the next group ends.
rule "flush ends"
  flush.busy & flush.window = 4
  & (!starts_diff(flush.group, flush.k) | (!flush_done_msg.full & !diff.busy))
==>
begin
  if starts_diff(flush.group, flush.k) then
    flush_done_msg.full := true;
    flush_done_msg.carrier := flush.carrier;
    flush_done_msg.group := flush.group % 4;
  endif;
  copy_busy := false;
  flush.busy := false;
  undefine flush.carrier;
  undefine flush.group;
  undefine flush.k;
  undefine flush.window;
end;

-- differencing

rule "differencing takes flush done"
  flush_done_msg.full
==>
begin
  assert !diff.busy "flush done while differencing";
  assert flush_done_msg.group = diff_expect[flush_done_msg.carrier] "flush done out of order";
  diff.busy := true;
  diff.carrier := flush_done_msg.carrier;
  diff.group := flush_done_msg.group;
  diff.window := 0;
  for x: offset_t do
    diff.a_read[x] := false;
    diff.formed[x] := false;
  endfor;
  undefine flush_done_msg;
  flush_done_msg.full := false;
end;

-- Windows 0 to 3 read the block's two units, windows 3 to 6 write their halves.
rule "differencing window"
  diff.busy & diff.window < 7
==>
var c: carrier_t;
var g: hop_class_t;
var x_prev: offset_t;
var x: offset_t;
var q: offset_t;
var cls: 0..1;
begin
  c := diff.carrier;
  g := diff.group;
  cls := acc_class(g);

  if diff.window <= 3 then
    for half: 0..1 do
      for j: 0..2 do
        x_prev := set_tone(g, diff.window / 2, half, j);
        if diff.window % 2 = 0 then
          alias word: tone[c][(g + 1) % 2][x_prev] do
            assert !isundefined(word.group) & word.group = g - 1 & word.count = SYM_BURSTS
              "differencing reads an earlier tone sum that is incomplete or overwritten";
            assert word.owed > 0 "differencing reads a tone sum it does not own";
            word.owed := word.owed - 1;
          endalias;
          diff.a_read[x_prev] := true;
        else
          x := partner(g, x_prev);
          alias word: tone[c][g % 2][x] do
            assert !isundefined(word.group) & word.group = g & word.count = SYM_BURSTS
              "differencing reads a current tone sum that is incomplete or overwritten";
            assert word.owed > 0 "differencing reads a tone sum it does not own";
            word.owed := word.owed - 1;
          endalias;
          assert diff.a_read[x_prev] "product formed before its earlier tone sum was read";
          diff.formed[preamble(g, x_prev)] := true;
        endif;
      endfor;
    endfor;
    if diff.window = 3 then
      assert !last_read_msg[c] "last read sent twice";
      last_read_msg[c] := true;
    endif;
  endif;

  if diff.window >= 3 then
    for j: 0..2 do
      x_prev := set_tone(g, (diff.window - 3) / 2, (diff.window - 3) % 2, j);
      q := preamble(g, x_prev);
      alias word: acc[c][cls][q] do
        assert diff.formed[q] "accumulator written before its product was formed";
        assert isundefined(word.owner) | word.owner = DIFF_OWNS
          "differencing writes an accumulator the readout still owns";
        if g = 1 | g = 2 then
          word.mask := 1 << g;
        else
          assert !isundefined(word.mask) & word.mask = 2
            "differencing adds onto an accumulator missing an earlier product";
          word.mask := word.mask + 8;
        endif;
        word.owner := DIFF_OWNS;
      endalias;
    endfor;
  endif;

  diff.window := diff.window + 1;
end;

rule "differencing ends"
  diff.busy & diff.window = 7 & !job_done_msg.full
==>
var c: carrier_t;
var g: hop_class_t;
begin
  c := diff.carrier;
  g := diff.group;

  -- the occurrence ends, so its sums pass to the readout
  if g = 3 then
    for cl: 0..1 do
      for p: offset_t do
        acc[c][cl][p].owner := READOUT_OWNS;
      endfor;
    endfor;
  endif;

  job_done_msg.full := true;
  job_done_msg.carrier := c;
  job_done_msg.group := g;
  if g < 3 then
    diff_expect[c] := g + 1;
  endif;
  diff.busy := false;
  undefine diff.carrier;
  undefine diff.group;
  undefine diff.window;
  undefine diff.a_read;
  undefine diff.formed;
end;

-- top

rule "top takes job done"
  job_done_msg.full
==>
var c: carrier_t;
begin
  c := job_done_msg.carrier;
  assert !top[c].done & !top[c].request & !top[c].reading "job done after the occurrence ended";
  assert job_done_msg.group = top[c].expect "job done out of order";
  if job_done_msg.group = 3 then
    top[c].request := true;
  else
    top[c].expect := job_done_msg.group + 1;
  endif;
  undefine job_done_msg;
  job_done_msg.full := false;
end;

-- A readout is shorter than a burst, so it is idle when the next one is due.
ruleset c: carrier_t do
  rule "top requests readout"
    top[c].request & !rd_req_msg.full & !readout.busy
  ==>
  begin
    rd_req_msg.full := true;
    rd_req_msg.carrier := c;
    top[c].request := false;
    top[c].reading := true;
    top[c].beat := 0;
  end;
endruleset;

rule "top takes readout response"
  rd_resp_msg.full
==>
var c: carrier_t;
begin
  c := rd_resp_msg.carrier;
  assert top[c].reading "readout response without a request";
  assert rd_resp_msg.window = top[c].beat "readout response out of order";
  for i: bank_t do
    assert rd_resp_msg.inner[i] = 10 "inner sum without every product";
    assert rd_resp_msg.outer[i] = 4 "outer sum without its product";
  endfor;
  if top[c].beat = 3 then
    top[c].reading := false;
    top[c].done := true;
    undefine top[c].beat;
  else
    top[c].beat := top[c].beat + 1;
  endif;
  undefine rd_resp_msg;
  rd_resp_msg.full := false;
end;

-- readout

rule "readout takes request"
  rd_req_msg.full
==>
begin
  assert !readout.busy "readout request while reading";
  readout.busy := true;
  readout.carrier := rd_req_msg.carrier;
  readout.window := 0;
  undefine rd_req_msg;
  rd_req_msg.full := false;
end;

rule "readout window"
  readout.busy & !rd_resp_msg.full
==>
var c: carrier_t;
var p: offset_t;
begin
  c := readout.carrier;
  for i: bank_t do
    p := 3 * readout.window + i;
    for cl: 0..1 do
      assert !isundefined(acc[c][cl][p].owner) & acc[c][cl][p].owner = READOUT_OWNS
        "readout reads a sum that differencing may still write";
      acc[c][cl][p].owner := DIFF_OWNS;
    endfor;
    rd_resp_msg.inner[i] := acc[c][0][p].mask;
    rd_resp_msg.outer[i] := acc[c][1][p].mask;
  endfor;
  rd_resp_msg.full := true;
  rd_resp_msg.carrier := c;
  rd_resp_msg.window := readout.window;
  if readout.window = 3 then
    readout.busy := false;
    undefine readout.carrier;
    undefine readout.window;
  else
    readout.window := readout.window + 1;
  endif;
end;

function all_done(): boolean;
begin
  for c: carrier_t do
    if stream[c].group <= LAST_GROUP | !top[c].done | held[c] then return false; endif;
  endfor;
  return !lanes.busy & !burst_msg.full & !flush.busy & !flush_done_msg.full & !diff.busy
       & !job_done_msg.full & !rd_req_msg.full & !readout.busy & !rd_resp_msg.full;
end;

rule "finished"
  all_done()
==>
begin
end;

startstate
begin
  for c: carrier_t do
    stream[c].group := 0;
    stream[c].k := 0;
    held[c] := false;
    flush_expect[c].group := 0;
    flush_expect[c].k := 0;
    diff_expect[c] := 1;
    last_read_msg[c] := false;
    top[c].expect := 1;
    top[c].request := false;
    top[c].reading := false;
    top[c].done := false;
  endfor;
  lanes.busy := false;
  copy_busy := false;
  burst_msg.full := false;
  flush.busy := false;
  flush_done_msg.full := false;
  diff.busy := false;
  job_done_msg.full := false;
  rd_req_msg.full := false;
  readout.busy := false;
  rd_resp_msg.full := false;
end;

invariant "a carrier is held only for its own differencing"
  forall c: carrier_t do
    held[c] -> (diff.busy & diff.carrier = c)
             | (flush_done_msg.full & flush_done_msg.carrier = c)
             | (flush.busy & flush.carrier = c)
             | (burst_msg.full & burst_msg.carrier = c)
             | last_read_msg[c]
  endforall;

liveness "every carrier is read out" all_done();
