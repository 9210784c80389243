-- Bank wheel of one antenna partition, cycle by cycle

const
  LANES: 4;
  HOLD_CYCLES: 131;
  TONES_PER_LANE: (48 + LANES - 1) / LANES;
  CPS: TONES_PER_LANE > 10 ? TONES_PER_LANE : 10;
  MAC_START: 3;
  FLUSH_READY: MAC_START + TONES_PER_LANE;
  REQ_DELAY: 4;
  HOP: 0;
  MAX_GAP: 4;

  -- two symbol bursts stand for the 80 of a group
  SYM_BURSTS: 2;
  LAST_GROUP: 4;
  FLUSH_LAST_WRITE: 62;
  DIFF_LAST_READ: 63;
  DIFF_LAST_WRITE: 70;

type
  carrier_t: 0..1;
  group_t: 0..LAST_GROUP;
  offset_t: 0..11;
  bank_t: 0..2;
  parity_t: 0..1;
  block_t: 0..3;
  hop_class_t: 1..3;
  count_t: 0..SYM_BURSTS;
  mask_t: 0..15;
  owner_t: enum { FREE, LANES_OWN, FLUSH_OWN };

  tone_word: record
    group: group_t;
    count: count_t;
    owed: 0..2;
  end;

  burst: record
    carrier: carrier_t;
    group: group_t;
    k: 0..SYM_BURSTS - 1;
    buffer: 0..1;
  end;

var
  phase: 0..3;

  -- per carrier stream of bursts
  stream: array[carrier_t] of record
    cp: 0..16;
    group: 0..LAST_GROUP + 1;
    pos: 0..16 + SYM_BURSTS;
  end;
  block: array[carrier_t] of block_t;

  -- link front end
  link: record
    busy: boolean;
    carrier: carrier_t;
    correlated: boolean;
    group: group_t;
    k: 0..SYM_BURSTS - 1;
    sample: 0..7;
    gap: 0..MAX_GAP;
  end;
  cps_left: 0..CPS - 1;
  hold_left: array[carrier_t] of 0..HOLD_CYCLES;

  -- lanes
  take_left: 0..MAC_START;
  next_buffer: 0..1;
  buffer_owner: array[0..1] of owner_t;
  flush_due: record
    left: 0..FLUSH_READY;
    job: burst;
  end;

  -- flush
  flush: record
    busy: boolean;
    t: 0..63;
    job: burst;
    read: array[bank_t] of tone_word;
  end;

  -- differencing
  diff_due: record
    pending: boolean;
    carrier: carrier_t;
    group: hop_class_t;
  end;
  diff: record
    busy: boolean;
    t: 0..DIFF_LAST_WRITE + 1;
    carrier: carrier_t;
    group: hop_class_t;
    a_read: array[offset_t] of boolean;
    formed: array[offset_t] of boolean;
    acc_read: array[bank_t] of mask_t;
  end;

  -- readout request from the top and readout
  request: record
    left: 0..REQ_DELAY;
    carrier: carrier_t;
  end;
  readout: record
    busy: boolean;
    t: 0..63;
    carrier: carrier_t;
  end;
  readout_done: array[carrier_t] of boolean;

  -- tracked words of each carrier's block
  tone: array[carrier_t] of array[parity_t] of array[offset_t] of tone_word;
  acc: array[carrier_t] of array[0..1] of array[offset_t] of mask_t;

-- tables

function unit_tone(hop: hop_class_t; unit: 0..1; entry: 0..5): offset_t;
begin
  if hop = 2 then
    return 2 * entry + unit;
  else
    return 6 * unit + entry;
  endif;
end;

function prev_tone(hop: hop_class_t; x: offset_t): offset_t;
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

function acc_bank(hop: hop_class_t; p: 0..47): bank_t;
begin
  if hop = 2 then
    return (p + 1) % 3;
  else
    return p % 3;
  endif;
end;

function acc_class(hop: hop_class_t): 0..1;
begin
  if hop = 2 then return 1; else return 0; endif;
end;

-- reads owed to differencing by a complete tone sum of group g
function owed_reads(g: group_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if g % 4 != 0 then n := n + 1; endif;
  if (g + 1) % 4 != 0 then n := n + 1; endif;
  return n;
end;

function group_end(g: group_t; k: 0..SYM_BURSTS - 1): boolean;
begin
  return k = SYM_BURSTS - 1 & g < LAST_GROUP;
end;

function starts_diff(g: group_t; k: 0..SYM_BURSTS - 1): boolean;
begin
  return group_end(g, k) & g % 4 != 0;
end;

function can_start(c: carrier_t): boolean;
begin
  if stream[c].group > LAST_GROUP then return false; endif;
  if stream[c].pos < stream[c].cp then return true; endif;
  return cps_left = 0;
end;

function all_done(): boolean;
begin
  for c: carrier_t do
    if stream[c].group <= LAST_GROUP | !readout_done[c] then return false; endif;
  endfor;
  return !link.busy & isundefined(take_left) & isundefined(flush_due.left)
       & !flush.busy & !diff_due.pending & !diff.busy
       & isundefined(request.left) & !readout.busy;
end;

-- one clock cycle

procedure flush_cycle(var tone_req: array[bank_t] of 0..2);
var w: 0..15;
var n: 0..47;
var c: carrier_t;
var g: group_t;
var k: 0..SYM_BURSTS - 1;
var p: parity_t;
begin
  w := flush.t / 4;
  c := flush.job.carrier;
  g := flush.job.group;
  k := flush.job.k;
  p := g % 2;

  switch flush.t % 4
  case 0:
    for i: bank_t do
      n := 3 * w + i;
      tone_req[i] := tone_req[i] + 1;
      if n / 12 = block[c] then
        if isundefined(tone[c][p][n % 12].group) then
          undefine flush.read[i];
        else
          flush.read[i] := tone[c][p][n % 12];
        endif;
      endif;
    endfor;

  case 1:
    assert buffer_owner[flush.job.buffer] = FLUSH_OWN "flush reads partial sums it does not own";
    if flush.t = FLUSH_LAST_WRITE - 1 then
      buffer_owner[flush.job.buffer] := FREE;
    endif;

  case 2:
    for i: bank_t do
      n := 3 * w + i;
      tone_req[i] := tone_req[i] + 1;
      if n / 12 = block[c] then
        alias word: tone[c][p][n % 12] do
          assert isundefined(word.owed) | word.owed = 0
            "flush overwrites a tone sum that differencing has still to read";
          assert !(diff.busy & diff.carrier = c & diff.t <= DIFF_LAST_READ)
            "flush writes before differencing has issued its last read";
          if k = 0 then
            word.group := g;
            word.count := 1;
          else
            assert !isundefined(flush.read[i].group)
                 & flush.read[i].group = g & flush.read[i].count = k
              "flush adds onto a tone sum of another group (lost update)";
            word.group := g;
            word.count := k + 1;
          endif;
          if word.count = SYM_BURSTS then
            word.owed := owed_reads(g);
          else
            word.owed := 0;
          endif;
        endalias;
      endif;
    endfor;
    if flush.t = FLUSH_LAST_WRITE & starts_diff(g, k) then
      assert !diff_due.pending "two differencing jobs due at once";
      diff_due.pending := true;
      diff_due.carrier := c;
      diff_due.group := g % 4;
    endif;

  case 3:
  endswitch;

  if flush.t = 63 then
    flush.busy := false;
    undefine flush.t;
    undefine flush.job;
    undefine flush.read;
  else
    flush.t := flush.t + 1;
  endif;
end;

procedure diff_cycle(var tone_req: array[bank_t] of 0..2; var acc_req: array[bank_t] of 0..2);
var w: 0..17;
var s: 0..3;
var blk: block_t;
var unit: 0..1;
var half: 0..1;
var x: offset_t;
var q: offset_t;
var pre: 0..47;
var b: bank_t;
var c: carrier_t;
var g: hop_class_t;
var cls: 0..1;
var fresh: boolean;
begin
  w := diff.t / 4;
  s := diff.t % 4;
  c := diff.carrier;
  g := diff.group;
  cls := acc_class(g);
  fresh := g = 1 | g = 2;

  -- tone reads: earlier group in the first window of a unit, this group in the second
  if w <= 15 & (s = 1 | s = 3) then
    blk := w / 4;
    unit := (w % 4) / 2;
    for j: 0..2 do
      x := unit_tone(g, unit, 2 * j + (s = 3 ? 1 : 0));
      b := x % 3;
      tone_req[b] := tone_req[b] + 1;
      if blk = block[c] then
        if w % 2 = 0 then
          alias word: tone[c][(g + 1) % 2][x] do
            assert !isundefined(word.group) & word.group = g - 1 & word.count = SYM_BURSTS
              "differencing reads an earlier tone sum that is incomplete or overwritten";
            assert word.owed > 0 "differencing reads a tone sum twice";
            word.owed := word.owed - 1;
          endalias;
          diff.a_read[x] := true;
        else
          alias word: tone[c][g % 2][x] do
            assert !isundefined(word.group) & word.group = g & word.count = SYM_BURSTS
              "differencing reads a current tone sum that is incomplete or overwritten";
            assert word.owed > 0 "differencing reads a tone sum twice";
            word.owed := word.owed - 1;
          endalias;
          assert diff.a_read[prev_tone(g, x)] "product formed before its earlier tone sum was read";
          diff.formed[preamble(g, prev_tone(g, x))] := true;
        endif;
      endif;
    endfor;
  endif;

  -- accumulator read-modify-writes, three products a window
  if w >= 2 & (s = 0 | s = 2) then
    blk := ((w - 2) / 2) / 2;
    unit := ((w - 2) / 2) % 2;
    half := (w - 2) % 2;
    for j: 0..2 do
      x := unit_tone(g, unit, 2 * j + half);
      q := preamble(g, prev_tone(g, x));
      pre := 12 * blk + q;
      b := acc_bank(g, pre);
      acc_req[b] := acc_req[b] + 1;
      if blk = block[c] then
        if s = 0 then
          if isundefined(acc[c][cls][q]) then
            undefine diff.acc_read[j];
          else
            diff.acc_read[j] := acc[c][cls][q];
          endif;
        else
          assert diff.formed[q] "accumulator written before its product was formed";
          if fresh then
            acc[c][cls][q] := 1 << g;
          else
            assert !isundefined(diff.acc_read[j]) & diff.acc_read[j] = 2
              "differencing adds onto an accumulator missing an earlier product";
            acc[c][cls][q] := diff.acc_read[j] + (1 << g);
          endif;
        endif;
      endif;
    endfor;
  endif;

  if diff.t = DIFF_LAST_WRITE + 1 then
    if g = 3 then
      assert isundefined(request.left) "readout requested twice";
      request.left := REQ_DELAY;
      request.carrier := c;
    endif;
    diff.busy := false;
    undefine diff.t;
    undefine diff.carrier;
    undefine diff.group;
    undefine diff.a_read;
    undefine diff.formed;
    undefine diff.acc_read;
  else
    diff.t := diff.t + 1;
  endif;
end;

procedure readout_cycle(var acc_req: array[bank_t] of 0..2);
var w: 0..15;
var pre: 0..47;
var b: bank_t;
var c: carrier_t;
begin
  w := readout.t / 4;
  c := readout.carrier;
  if readout.t % 4 = 1 | readout.t % 4 = 3 then
    for i: bank_t do
      pre := 3 * w + i;
      if readout.t % 4 = 1 then
        b := pre % 3;
      else
        b := (pre + 1) % 3;
      endif;
      acc_req[b] := acc_req[b] + 1;
      if pre / 12 = block[c] then
        if readout.t % 4 = 1 then
          assert !isundefined(acc[c][0][pre % 12]) & acc[c][0][pre % 12] = 10
            "readout returns an inner sum without every product";
        else
          assert !isundefined(acc[c][1][pre % 12]) & acc[c][1][pre % 12] = 4
            "readout returns an outer sum without its product";
        endif;
      endif;
    endfor;
  endif;
  if readout.t = 63 then
    readout_done[c] := true;
    readout.busy := false;
    undefine readout.t;
    undefine readout.carrier;
  else
    readout.t := readout.t + 1;
  endif;
end;

-- the partition and the top's request path for one cycle, after the link's decision
procedure clock(accepted: boolean);
var tone_req: array[bank_t] of 0..2;
var acc_req: array[bank_t] of 0..2;
var c: carrier_t;
var last: boolean;
begin
  for i: bank_t do
    tone_req[i] := 0;
    acc_req[i] := 0;
  endfor;

  -- jobs start on slot 0
  if phase = 0 & !isundefined(flush_due.left) then
    if flush_due.left = 0 then
      assert !flush.busy "flush due while the previous flush runs";
      flush.busy := true;
      flush.t := 0;
      flush.job := flush_due.job;
      buffer_owner[flush.job.buffer] := FLUSH_OWN;
      undefine flush_due;
    endif;
  endif;
  if phase = 0 & diff_due.pending then
    assert !diff.busy "differencing due while the previous job runs";
    diff.busy := true;
    diff.t := 0;
    diff.carrier := diff_due.carrier;
    diff.group := diff_due.group;
    for x: offset_t do
      diff.a_read[x] := false;
      diff.formed[x] := false;
    endfor;
    diff_due.pending := false;
    undefine diff_due.carrier;
    undefine diff_due.group;
  endif;
  if phase = 0 & !isundefined(request.left) then
    if request.left = 0 then
      c := request.carrier;
      assert !readout.busy "readout requested while the previous readout runs";
      assert !(diff.busy & diff.carrier = c) & !(diff_due.pending & diff_due.carrier = c)
        "readout starts before the last differencing write";
      readout.busy := true;
      readout.t := 0;
      readout.carrier := c;
      undefine request;
    endif;
  endif;

  if flush.busy then flush_cycle(tone_req); endif;
  if diff.busy then diff_cycle(tone_req, acc_req); endif;
  if readout.busy then readout_cycle(acc_req); endif;

  for i: bank_t do
    assert tone_req[i] <= 1 "tone bank asked twice in one cycle";
    assert acc_req[i] <= 1 "accumulator bank asked twice in one cycle";
  endfor;

  -- lanes take a partial sum buffer at the first MAC of a correlated burst
  if !isundefined(take_left) then
    if take_left = 0 then
      assert buffer_owner[next_buffer] = FREE "lanes overwrite partial sums the flush still reads";
      buffer_owner[next_buffer] := LANES_OWN;
      undefine take_left;
    else
      take_left := take_left - 1;
    endif;
  endif;

  -- countdowns
  if !isundefined(flush_due.left) then
    if flush_due.left > 0 then flush_due.left := flush_due.left - 1; endif;
  endif;
  if !isundefined(request.left) then
    if request.left > 0 then request.left := request.left - 1; endif;
  endif;
  for i: carrier_t do
    if hold_left[i] > 0 then hold_left[i] := hold_left[i] - 1; endif;
  endfor;
  if cps_left > 0 then cps_left := cps_left - 1; endif;

  -- acceptance of this cycle's sample
  if accepted & link.correlated then
    c := link.carrier;
    last := link.sample = 7;
    cps_left := CPS - 1;
    if link.sample = 0 then
      assert isundefined(take_left) "two bursts start in the lanes at once";
      take_left := MAC_START - 1;
    endif;
    if last then
      assert isundefined(flush_due.left) "two flushes pending";
      flush_due.left := FLUSH_READY - 1;
      flush_due.job.carrier := c;
      flush_due.job.group := link.group;
      flush_due.job.k := link.k;
      flush_due.job.buffer := next_buffer;
      next_buffer := 1 - next_buffer;
      if starts_diff(link.group, link.k) & HOLD_CYCLES > 0 then
        hold_left[c] := HOLD_CYCLES - 1;
      endif;
    endif;
  endif;

  if accepted then
    if link.sample = 7 then
      link.busy := false;
      link.gap := 0;
      undefine link.carrier;
      undefine link.correlated;
      undefine link.group;
      undefine link.k;
      undefine link.sample;
    else
      link.sample := link.sample + 1;
    endif;
  endif;

  phase := (phase + 1) % 4;
end;

-- link decisions

function sample_ready(): boolean;
begin
  if !link.correlated then return true; endif;
  if cps_left != 0 then return false; endif;
  return link.sample != 7 | hold_left[link.carrier] = 0;
end;

ruleset c: carrier_t do
  rule "burst starts"
    !link.busy & can_start(c)
  ==>
  begin
    link.busy := true;
    link.carrier := c;
    link.sample := 0;
    if stream[c].pos < stream[c].cp then
      link.correlated := false;
      link.group := stream[c].group;
      link.k := 0;
    else
      link.correlated := true;
      link.group := stream[c].group;
      link.k := stream[c].pos - stream[c].cp;
    endif;

    if stream[c].group = LAST_GROUP & stream[c].pos = stream[c].cp then
      stream[c].group := LAST_GROUP + 1;
      undefine stream[c].pos;
    elsif stream[c].pos = stream[c].cp + SYM_BURSTS - 1 then
      stream[c].group := stream[c].group + 1;
      stream[c].pos := 0;
    else
      stream[c].pos := stream[c].pos + 1;
    endif;

    clock(true);
  end;
endruleset;

rule "link waits between bursts"
  !link.busy & !all_done()
  & (link.gap < MAX_GAP | !(can_start(0) | can_start(1)))
==>
begin
  if can_start(0) | can_start(1) then
    link.gap := link.gap + 1;
  endif;
  clock(false);
end;

rule "burst continues"
  link.busy
==>
begin
  clock(sample_ready());
end;

rule "finished"
  all_done()
==>
begin
end;

-- CP length of each carrier (format 0 or 1)
ruleset cp0: 0..1; cp1: 0..1 do
  startstate "formats"
  begin
    phase := 0;
    stream[0].cp := cp0 = 0 ? 4 : 16;
    stream[1].cp := cp1 = 0 ? 4 : 16;
    for c: carrier_t do
      stream[c].group := 0;
      stream[c].pos := 0;
      hold_left[c] := 0;
      readout_done[c] := false;
    endfor;
    block[0] := 0;
    block[1] := 3;
    link.busy := false;
    link.gap := 0;
    cps_left := 0;
    next_buffer := 0;
    buffer_owner[0] := FREE;
    buffer_owner[1] := FREE;
    flush.busy := false;
    diff_due.pending := false;
    diff.busy := false;
    readout.busy := false;
  end;
endruleset;

liveness "every carrier completes and is read out" all_done();
