-- Bank wheel of one antenna partition, cycle by cycle

const
  LANES: 4;
  HOLD_CYCLES: 128;
  TONES_PER_LANE: (48 + LANES - 1) / LANES;
  CPS: TONES_PER_LANE > 10 ? TONES_PER_LANE : 10;

  -- partition pipeline, in cycles after the acceptance of a burst's last sample
  BURST_DONE: 3 + TONES_PER_LANE + 3;
  FLUSH_READY: BURST_DONE + 3;

  -- job_done to the first readout window, through the top
  REQUEST_DELAY: 6;
  READOUT_SPACING: 76;

  HOP: 0;
  SLOT_BLOCK: 3;
  MAX_GAP: 3;
  STALL_LIMIT: 1000;

  -- two symbol bursts stand for the 80 of a group
  SYM_BURSTS: 2;
  LAST_GROUP: 4;

  FLUSH_LAST: 63;
  FLUSH_LAST_WRITE: 62;
  FLUSH_LAST_COPY_READ: 60;
  DIFF_LAST_READ: 63;
  DIFF_LAST_WRITE: 74;
  READOUT_LAST: 66;

type
  carrier_t: scalarset(2);
  group_t: 0..LAST_GROUP;
  burst_index_t: 0..SYM_BURSTS - 1;
  offset_t: 0..11;
  bank_t: 0..2;
  parity_t: 0..1;
  block_t: 0..3;
  hop_class_t: 1..3;
  count_t: 0..SYM_BURSTS;
  mask_t: 0..15;
  bank_count_t: 0..2;

  tone_word: record
    group: group_t;
    count: count_t;
    owed: 0..2;
  end;

  burst: record
    carrier: carrier_t;
    group: group_t;
    k: burst_index_t;
  end;

var
  phase: 0..3;

  stream: array[carrier_t] of record
    cp: 0..16;
    group: 0..LAST_GROUP + 1;
    pos: 0..16 + SYM_BURSTS;
  end;

  -- link front end
  link: record
    busy: boolean;
    carrier: carrier_t;
    correlated: boolean;
    group: group_t;
    k: burst_index_t;
    sample: 0..7;
  end;
  cps_left: 0..CPS - 1;
  hold_left: array[carrier_t] of 0..HOLD_CYCLES;

  -- lanes and their copy of a finished burst's sums
  flush_due: record
    left: 0..FLUSH_READY;
    job: burst;
  end;
  copy_busy: boolean;

  flush: record
    busy: boolean;
    t: 0..FLUSH_LAST;
    job: burst;
    read: array[bank_t] of tone_word;
  end;

  diff_due: record
    pending: boolean;
    carrier: carrier_t;
    group: hop_class_t;
  end;
  diff: record
    busy: boolean;
    t: 0..DIFF_LAST_WRITE;
    carrier: carrier_t;
    group: hop_class_t;
    a_read: array[offset_t] of boolean;
    formed: array[offset_t] of boolean;
    acc_read: array[bank_t] of mask_t;
  end;

  -- top
  request: record
    left: 0..REQUEST_DELAY;
    carrier: carrier_t;
  end;
  spacing_left: 0..READOUT_SPACING;

  readout: record
    busy: boolean;
    t: 0..READOUT_LAST;
    carrier: carrier_t;
  end;
  readout_done: array[carrier_t] of boolean;

  -- words of the slot's block
  tone: array[carrier_t] of array[parity_t] of array[offset_t] of tone_word;
  acc: array[carrier_t] of array[0..1] of array[offset_t] of mask_t;

-- tables

-- Tone j of a half unit, as an offset of the earlier group's tone. Inner units
-- split into even and odd tones, outer units below and above 6, so that each
-- half reads one tone of every bank and writes one word of every bank.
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

-- differencing reads still owed to a complete tone sum of group g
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

function can_start(c: carrier_t): boolean;
begin
  if stream[c].group > LAST_GROUP then return false; endif;
  if stream[c].pos < stream[c].cp then return true; endif;
  return cps_left = 0;
end;

function next_correlated(c: carrier_t): boolean;
begin
  return stream[c].pos >= stream[c].cp;
end;

function sample_ready(): boolean;
begin
  if !link.correlated then return true; endif;
  if cps_left != 0 then return false; endif;
  return link.sample != 7 | hold_left[link.carrier] = 0;
end;

function all_done(): boolean;
begin
  for c: carrier_t do
    if stream[c].group <= LAST_GROUP | !readout_done[c] then return false; endif;
  endfor;
  return !link.busy & isundefined(flush_due.left) & !flush.busy
       & !diff_due.pending & !diff.busy & isundefined(request.left) & !readout.busy;
end;

-- jobs, one cycle each

procedure flush_cycle(var tone_req: array[bank_t] of bank_count_t);
var w: 0..15;
var n: 0..47;
var c: carrier_t;
var g: group_t;
var k: burst_index_t;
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
      if n / 12 = SLOT_BLOCK then
        if isundefined(tone[c][p][n % 12].group) then
          undefine flush.read[i];
        else
          flush.read[i] := tone[c][p][n % 12];
        endif;
      endif;
    endfor;
    assert copy_busy "flush reads partial sums the lanes have not copied";
    if flush.t = FLUSH_LAST_COPY_READ then
      copy_busy := false;
    endif;

  case 2:
    assert !(diff.busy & diff.carrier = c & diff.t <= DIFF_LAST_READ)
      "flush writes before differencing has issued its last read";
    assert !(diff.busy & diff.carrier = c & diff.t <= 16 * (w / 4) + 15)
      "flush writes a block whose differencing reads are pending";
    for i: bank_t do
      n := 3 * w + i;
      tone_req[i] := tone_req[i] + 1;
      if n / 12 = SLOT_BLOCK then
        alias word: tone[c][p][n % 12] do
          assert isundefined(word.owed) | word.owed = 0
            "flush overwrites a tone sum that differencing has still to read";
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

  else
  endswitch;

  if flush.t = FLUSH_LAST then
    flush.busy := false;
    undefine flush.t;
    undefine flush.job;
    undefine flush.read;
  else
    flush.t := flush.t + 1;
  endif;
end;

procedure diff_cycle(var tone_req: array[bank_t] of bank_count_t;
                     var acc_req: array[bank_t] of bank_count_t);
var w: 0..18;
var s: 0..3;
var blk: block_t;
var unit: 0..1;
var half: 0..1;
var x_prev: offset_t;
var x: offset_t;
var q: offset_t;
var b: bank_t;
var c: carrier_t;
var g: hop_class_t;
var cls: 0..1;
begin
  w := diff.t / 4;
  s := diff.t % 4;
  c := diff.carrier;
  g := diff.group;
  cls := acc_class(g);

  -- tone reads, the earlier group in a unit's first window and the partners in its second
  if w <= 15 & (s = 1 | s = 3) then
    blk := w / 4;
    unit := (w % 4) / 2;
    half := s = 3 ? 1 : 0;
    for j: 0..2 do
      x_prev := set_tone(g, unit, half, j);
      if w % 2 = 0 then
        x := x_prev;
      else
        x := partner(g, x_prev);
      endif;
      b := x % 3;
      tone_req[b] := tone_req[b] + 1;
      if blk = SLOT_BLOCK then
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
          assert diff.a_read[x_prev] "product formed before its earlier tone sum was read";
          diff.formed[preamble(g, x_prev)] := true;
        endif;
      endif;
    endfor;
  endif;

  -- A half unit's products are read, added and written in the second window after
  -- the unit when it is the first half and in the third when it is the second,
  -- which leaves the multiplier four stages.
  if w >= 3 & (s = 0 | s = 2) then
    blk := (w - 3) / 4;
    unit := ((w - 3) / 2) % 2;
    half := (w - 3) % 2;
    for j: 0..2 do
      x_prev := set_tone(g, unit, half, j);
      q := preamble(g, x_prev);
      b := acc_bank(g, 12 * blk + q);
      acc_req[b] := acc_req[b] + 1;
      if blk = SLOT_BLOCK then
        if s = 0 then
          if isundefined(acc[c][cls][q]) then
            undefine diff.acc_read[j];
          else
            diff.acc_read[j] := acc[c][cls][q];
          endif;
        else
          assert diff.formed[q] "accumulator written before its product was formed";
          if g = 1 | g = 2 then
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

  if diff.t = DIFF_LAST_WRITE then
    if g = 3 then
      assert isundefined(request.left) "readout requested twice";
      assert spacing_left = 0 "the top's readout spacing holds a request back";
      request.left := REQUEST_DELAY;
      request.carrier := c;
      spacing_left := READOUT_SPACING;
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

procedure readout_cycle(var acc_req: array[bank_t] of bank_count_t);
var w: 0..16;
var p: 0..47;
var b: bank_t;
var c: carrier_t;
begin
  w := readout.t / 4;
  c := readout.carrier;
  if w <= 15 & (readout.t % 4 = 1 | readout.t % 4 = 3) then
    for i: bank_t do
      p := 3 * w + i;
      if readout.t % 4 = 1 then
        b := p % 3;
      else
        b := (p + 1) % 3;
      endif;
      acc_req[b] := acc_req[b] + 1;
      if p / 12 = SLOT_BLOCK then
        if readout.t % 4 = 1 then
          assert !isundefined(acc[c][0][p % 12]) & acc[c][0][p % 12] = 10
            "readout returns an inner sum without every product";
        else
          assert !isundefined(acc[c][1][p % 12]) & acc[c][1][p % 12] = 4
            "readout returns an outer sum without its product";
        endif;
      endif;
    endfor;
  endif;
  if readout.t = READOUT_LAST then
    readout_done[c] := true;
    readout.busy := false;
    undefine readout.t;
    undefine readout.carrier;
  else
    readout.t := readout.t + 1;
  endif;
end;

-- one clock cycle of the partition and the top, after the link's decision
procedure clock(accepted: boolean);
var tone_req: array[bank_t] of bank_count_t;
var acc_req: array[bank_t] of bank_count_t;
var c: carrier_t;
begin
  for i: bank_t do
    tone_req[i] := 0;
    acc_req[i] := 0;
  endfor;

  -- jobs start in slot 0
  if phase = 0 & !isundefined(flush_due.left) then
    if flush_due.left = 0 then
      assert !flush.busy "flush due while the previous flush runs";
      flush.busy := true;
      flush.t := 0;
      flush.job := flush_due.job;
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

  -- lanes copy their sums the cycle after burst_done
  if !isundefined(flush_due.left) then
    if flush_due.left = FLUSH_READY - BURST_DONE - 1 then
      assert !copy_busy "lanes overwrite partial sums the flush still reads";
      copy_busy := true;
    endif;
  endif;

  -- countdowns
  if !isundefined(flush_due.left) then
    if flush_due.left > 0 then flush_due.left := flush_due.left - 1; endif;
  endif;
  if !isundefined(request.left) then
    if request.left > 0 then request.left := request.left - 1; endif;
  endif;
  if spacing_left > 0 then spacing_left := spacing_left - 1; endif;
  for i: carrier_t do
    if hold_left[i] > 0 then hold_left[i] := hold_left[i] - 1; endif;
  endfor;
  if cps_left > 0 then cps_left := cps_left - 1; endif;

  -- this cycle's sample
  if accepted & link.correlated then
    c := link.carrier;
    cps_left := CPS - 1;
    if link.sample = 7 then
      assert isundefined(flush_due.left) "burst finished while its flush was still pending";
      flush_due.left := FLUSH_READY - 1;
      flush_due.job.carrier := c;
      flush_due.job.group := link.group;
      flush_due.job.k := link.k;
      if starts_diff(link.group, link.k) & HOLD_CYCLES > 0 then
        hold_left[c] := HOLD_CYCLES - 1;
      endif;
    endif;
  endif;

  if accepted then
    if link.sample = 7 then
      link.busy := false;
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

-- link

-- A burst runs to its last sample in one step, because nothing is chosen inside
-- it. The DFE may pause 0 to 3 cycles before a correlated burst, which covers
-- every acceptance phase against the wheel.
ruleset c: carrier_t; gap: 0..MAX_GAP do
  rule "burst"
    !link.busy & stream[c].group <= LAST_GROUP & (gap = 0 | next_correlated(c))
  ==>
  var ready: boolean;
  var waited: 0..STALL_LIMIT;
  begin
    waited := 0;
    while !can_start(c) do
      assert waited < STALL_LIMIT "link never ready";
      waited := waited + 1;
      clock(false);
    endwhile;
    waited := 0;
    while waited < gap do
      waited := waited + 1;
      clock(false);
    endwhile;

    link.busy := true;
    link.carrier := c;
    link.sample := 0;
    link.group := stream[c].group;
    link.correlated := next_correlated(c);
    if link.correlated then
      link.k := stream[c].pos - stream[c].cp;
    else
      link.k := 0;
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

    waited := 0;
    while link.busy do
      assert waited < STALL_LIMIT "burst never completes";
      waited := waited + 1;
      ready := sample_ready();
      clock(ready);
    endwhile;
  end;
endruleset;

rule "jobs drain after the last burst"
  (forall c: carrier_t do stream[c].group > LAST_GROUP endforall) & !all_done()
==>
var waited: 0..STALL_LIMIT;
begin
  waited := 0;
  while !all_done() do
    assert waited < STALL_LIMIT "jobs never drain";
    waited := waited + 1;
    clock(false);
  endwhile;
end;

rule "finished"
  all_done()
==>
begin
end;

-- CP of 4 or 16 bursts (format 0 or 1) for each carrier
ruleset cp0: 0..1; cp1: 0..1 do
  startstate "formats"
  var first: boolean;
  begin
    phase := 0;
    first := true;
    for c: carrier_t do
      if first then
        stream[c].cp := cp0 = 0 ? 4 : 16;
      else
        stream[c].cp := cp1 = 0 ? 4 : 16;
      endif;
      first := false;
      stream[c].group := 0;
      stream[c].pos := 0;
      hold_left[c] := 0;
      readout_done[c] := false;
    endfor;
    link.busy := false;
    cps_left := 0;
    copy_busy := false;
    flush.busy := false;
    diff_due.pending := false;
    diff.busy := false;
    spacing_left := 0;
    readout.busy := false;
  end;
endruleset;
