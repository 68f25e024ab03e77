const
  LINES: 5;                            -- 0 and 1 share half 0 set 0, 2 is half 0 set 1, 3 and 4 share half 1 set 0
  KINDS: 34;                           -- 1..5 one lane, 6..30 two lanes, 31..34 shared-issue candidates
  PLAIN_KINDS: 30;
  REVISION_B: false;                   -- shared issue of candidates whose lanes both hit
  BEATS: 2;
  SEQS: 8;
  LATENCY_LIMIT: 8;
  QUEUE_DEPTH: 2;
  READY_WAIT: 1;
  LAUNCH_WAIT: 1;
  STUCK_LIMIT: 1;                      -- the port waits at most one cycle

  -- protocol bugs, one at a time, for the negative runs
  BUG_JOINT_ISSUE: false;
  BUG_NO_READY_DROP: false;
  BUG_HELD_STAGE_SKIPS_RESET: false;
  BUG_NO_SHARED_FILL: false;
  BUG_NO_FILL_SLOT: false;
  BUG_SHARE_WITHOUT_HITS: false;       -- revision B: share when lane 0 alone hits
  BUG_SHARE_CLEARS_COLLIDE: false;     -- revision B: candidates fetch as two halves

type
  lane_t: 0..1;
  half_t: 0..1;
  set_t: 0..1;
  line_t: 0..LINES-1;
  row_t: 0..BEATS-1;
  kind_t: 0..KINDS;
  seq_t: 0..SEQS-1;
  count_t: 0..SEQS;
  age_t: 0..LATENCY_LIMIT-1;
  queue_count_t: 0..QUEUE_DEPTH;
  ready_wait_t: 0..READY_WAIT;
  launch_wait_t: 0..LAUNCH_WAIT;
  stuck_t: 0..STUCK_LIMIT;
  requests_t: 0..3;

  pixel_t: record
    valid: boolean;
    two: boolean;                      -- lane 1 carries a level-request
    line: array [lane_t] of line_t;
    same: boolean;                     -- shared-issue candidate: equal bank words, so one tag entry
    seq: seq_t;                        -- place in the response order
    old: boolean;                      -- accepted before the last reset
    counted: boolean;                  -- hit at first probe, not replayed, never behind a miss
    age: age_t;                        -- edges since acceptance, counted pixels only
  end;

  flags_t: record
    hit: array [lane_t] of boolean;
    issued: array [lane_t] of boolean;
    requested: array [lane_t] of boolean;
    share_set: boolean;                -- both lanes in one half and one set
    share_line: boolean;               -- both lanes on one line
    missed: boolean;
    requests: requests_t;
  end;

  read_t: record
    valid: boolean;
    lanes: array [lane_t] of boolean;
    two: boolean;
    last: boolean;                     -- this read completes the pixel
    seq: seq_t;
    old: boolean;
    counted: boolean;
    age: age_t;
  end;

  merge_t: record
    valid: boolean;
    got: array [lane_t] of boolean;
    two: boolean;
    complete: boolean;
    seq: seq_t;
    old: boolean;
    counted: boolean;
    age: age_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  choice_t: record
    valid: boolean;
    lane: lane_t;
  end;

  entry_t: record
    valid: boolean;
    lane: lane_t;
    line: line_t;
  end;

  beat_t: record
    valid: boolean;
    line: line_t;
    row: row_t;
  end;

var
  -- REQUEST STAGES
  req_ready: boolean;
  skid: pixel_t;
  stage_a: pixel_t;
  stage_f: pixel_t;
  stage_t: pixel_t;
  flags: flags_t;

  -- READ STAGES
  stage_i: read_t;
  stage_r: read_t;
  stage_x: merge_t;
  in_flight: count_t;

  -- TAGS AND BANKS
  tags: array [half_t] of array [set_t] of tag_t;
  rows: array [half_t] of array [set_t] of array [row_t] of line_t;

  -- MISS CONTROLLER
  choice: choice_t;
  next: entry_t;                       -- chosen line with its number registered
  request: entry_t;                    -- mem_req_valid and mem_req_addr
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: queue_count_t;
  fill: beat_t;

  -- L1.5 PORT
  port_index: queue_count_t;           -- queue entry whose beats are being sent
  launched: row_t;
  ready_wait: ready_wait_t;
  launch_wait: launch_wait_t;

  -- UPDATES AND RESET
  update_pending: boolean;
  reset_left: 0..2;

  stuck: stuck_t;

-- LINE MAP
function half_of(line: line_t): half_t;
begin
  if line >= 3 then
    return 1;
  end;
  return 0;
end;

function set_of(line: line_t): set_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function present(line: line_t): boolean;
begin
  return tags[half_of(line)][set_of(line)].valid & tags[half_of(line)][set_of(line)].line = line;
end;

function collide(pixel: pixel_t): boolean;
begin
  return pixel.valid & pixel.two & half_of(pixel.line[0]) = half_of(pixel.line[1]);
end;

-- A collision pixel that replays: every one in revision A, all but candidates in B.
function replays(pixel: pixel_t): boolean;
begin
  return collide(pixel) & !pixel.same;
end;

-- Collision flag as the miss order sees it.
function fetch_collide(pixel: pixel_t): boolean;
begin
  if BUG_SHARE_CLEARS_COLLIDE then
    return replays(pixel);
  end;
  return collide(pixel);
end;

function accepted_count(): queue_count_t;
begin
  if request.valid then
    return queue_count - 1;
  end;
  return queue_count;
end;

function pipe_empty(): boolean;
begin
  return !skid.valid & !stage_a.valid & !stage_f.valid & !stage_t.valid
       & !stage_i.valid & !stage_r.valid & !stage_x.valid
       & !choice.valid & !next.valid & !request.valid & queue_count = 0 & !fill.valid;
end;

-- ISSUE DECISION FROM THE T REGISTERS
function pending_lane(lane: lane_t): boolean;
begin
  return stage_t.valid & (lane = 0 | stage_t.two) & !flags.issued[lane];
end;

function lane_ready(lane: lane_t): boolean;
begin
  if !pending_lane(lane) then
    return false;
  end;
  if BUG_JOINT_ISSUE then
    for other: lane_t do
      if pending_lane(other) & !flags.hit[other] then
        return false;
      end;
    end;
  elsif !flags.hit[lane] then
    return false;
  end;

  -- fill slot
  if fill.valid & queue_count > 0 & !BUG_NO_FILL_SLOT then
    if half_of(stage_t.line[lane]) = half_of(queue[0].line) then
      return false;
    end;
  end;
  return true;
end;

-- Two lanes of one half: lane 0 now, lane 1 replayed, unless they are a candidate.
function issues(lane: lane_t): boolean;
begin
  if lane = 1 & replays(stage_t) & lane_ready(0) then
    return false;
  end;
  if BUG_SHARE_WITHOUT_HITS & lane = 1 & pending_lane(1) & stage_t.same & lane_ready(0) then
    return true;
  end;
  return lane_ready(lane);
end;

function t_holds(): boolean;
begin
  return (pending_lane(0) & !issues(0)) | (pending_lane(1) & !issues(1));
end;

-- In one half lane 0 fetches first, unless lane 1 already hits and goes ahead of it.
function fetch_allowed(lane: lane_t): boolean;
begin
  if !fetch_collide(stage_t) then
    return true;
  end;
  if lane = 0 then
    return flags.issued[1] | !flags.hit[1];
  end;
  if BUG_JOINT_ISSUE then
    return flags.issued[0] | flags.hit[0];
  end;
  return flags.issued[0];
end;

function candidate(lane: lane_t): boolean;
begin
  return pending_lane(lane) & fetch_allowed(lane) & !flags.hit[lane] & !flags.requested[lane];
end;

-- RECORD CLEARING
procedure clear_pixel(var pixel: pixel_t);
begin
  undefine pixel;
  pixel.valid := false;
end;

procedure clear_read(var read: read_t);
begin
  undefine read;
  read.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_merge();
begin
  undefine stage_x;
  stage_x.valid := false;
end;

-- Kinds 31 to 34 are two-lane pixels whose lanes name one tag entry, marked as shared-issue
-- candidates. Equal bank words give one entry, on the same line or on two lines that share
-- it. Pairs on lines 1 and 1, 2 and 2, or of half 1 other than 3 and 3 mirror these four.
procedure decode(kind: kind_t; var pixel: pixel_t);
begin
  pixel.same := false;
  if kind <= LINES then
    pixel.two := false;
    pixel.line[0] := kind - 1;
  elsif kind <= PLAIN_KINDS then
    pixel.two := true;
    pixel.line[0] := (kind - LINES - 1) / LINES;
    pixel.line[1] := (kind - LINES - 1) % LINES;
  else
    pixel.two := true;
    pixel.same := true;
    switch kind - PLAIN_KINDS
      case 1: pixel.line[0] := 0; pixel.line[1] := 0;
      case 2: pixel.line[0] := 0; pixel.line[1] := 1;
      case 3: pixel.line[0] := 1; pixel.line[1] := 0;
    else
      pixel.line[0] := 3; pixel.line[1] := 3;
    end;
  end;
end;

procedure age_pixel(var pixel: pixel_t);
begin
  if pixel.valid & pixel.counted then
    assert pixel.age < LATENCY_LIMIT - 1 "hit not replayed took more than the latency bound";
    pixel.age := pixel.age + 1;
  end;
end;

procedure age_read(var read: read_t);
begin
  if read.valid & read.counted then
    assert read.age < LATENCY_LIMIT - 1 "hit not replayed took more than the latency bound";
    read.age := read.age + 1;
  end;
end;

procedure uncount(var pixel: pixel_t);
begin
  if pixel.valid then
    pixel.counted := false;
    undefine pixel.age;
  end;
end;

procedure renumber(var pixel: pixel_t);
begin
  if pixel.valid then
    pixel.seq := pixel.seq - 1;
  end;
end;

procedure renumber_read(var read: read_t);
begin
  if read.valid then
    read.seq := read.seq - 1;
  end;
end;

procedure clear_all();
begin
  req_ready := false;
  clear_pixel(skid);
  clear_pixel(stage_a);
  clear_pixel(stage_f);
  clear_pixel(stage_t);
  undefine flags;
  clear_read(stage_i);
  clear_read(stage_r);
  clear_merge();
  in_flight := 0;
  for half: half_t do
    for set: set_t do
      tags[half][set].valid := false;
      undefine tags[half][set].line;
    end;
  end;

  -- The banks keep their contents through a reset, but no tag points at them.
  undefine rows;
  choice.valid := false;
  undefine choice.lane;
  clear_entry(next);
  clear_entry(request);
  for index: 0..QUEUE_DEPTH-1 do
    clear_entry(queue[index]);
  end;
  queue_count := 0;
  fill.valid := false;
  undefine fill.line;
  undefine fill.row;
  port_index := 0;
  launched := 0;
  ready_wait := 0;
  launch_wait := 0;
  update_pending := true;
  stuck := 0;
end;

procedure edge(reset: boolean; offer: boolean; kind: kind_t; port_ready: boolean; launch: boolean; invalidate: boolean);
var
  core_reset: boolean;
  pending: array [lane_t] of boolean;
  issue: array [lane_t] of boolean;
  hold: boolean;
  first: lane_t;
  any_candidate: boolean;
  present_now: boolean;
  next_load: boolean;
  choice_load: boolean;
  request_taken: boolean;
  launchable: boolean;
  transfer: boolean;
  apply: boolean;
  output: boolean;
  victim: boolean;
  write: boolean;
  write_lane: lane_t;
  fill_busy: boolean;
  fill_half: half_t;
  enter_hit: array [lane_t] of boolean;
  entering: pixel_t;
  incoming: pixel_t;
  kept_skid: pixel_t;
  kept_a: pixel_t;
  kept_f: pixel_t;
  kept_t: pixel_t;
  kept_flags: flags_t;
  progress: boolean;
  half: half_t;
  set: set_t;
begin
  core_reset := reset | reset_left > 0;

  -- ISSUE, CANDIDATES AND REQUEST LOADS
  for lane: lane_t do
    pending[lane] := pending_lane(lane);
    issue[lane] := issues(lane);
  end;
  hold := t_holds();
  any_candidate := candidate(0) | candidate(1);
  if candidate(0) then
    first := 0;
  else
    first := 1;
  end;
  request_taken := request.valid & port_ready;
  launchable := port_index < accepted_count();
  present_now := next.valid & (!request.valid | port_ready);
  next_load := !next.valid | present_now;
  choice_load := !choice.valid | next_load;
  fill_busy := fill.valid & queue_count > 0;
  if fill_busy then
    fill_half := half_of(queue[0].line);
  end;

  -- CORE RESET
  -- A held request stage is clocked through its clock gate, whose test enable
  -- takes the reset so that the hold cannot keep a pixel across the reset.
  if core_reset then
    if BUG_HELD_STAGE_SKIPS_RESET & hold then
      kept_skid := skid;
      kept_a := stage_a;
      kept_f := stage_f;
      kept_t := stage_t;
      kept_flags := flags;
      clear_all();
      skid := kept_skid;
      stage_a := kept_a;
      stage_f := kept_f;
      stage_t := kept_t;
      flags := kept_flags;
      stage_t.old := true;
      in_flight := 1;
      if stage_f.valid then
        stage_f.old := true;
        in_flight := in_flight + 1;
      end;
      if stage_a.valid then
        stage_a.old := true;
        in_flight := in_flight + 1;
      end;
      if skid.valid then
        skid.old := true;
        in_flight := in_flight + 1;
      end;
    else
      clear_all();
    end;
    if reset then
      reset_left := 2;
    else
      reset_left := reset_left - 1;
    end;
    return;
  end;

  progress := stage_i.valid | stage_r.valid | (!hold & (skid.valid | stage_a.valid | stage_f.valid | stage_t.valid));
  victim := false;
  write := false;
  transfer := req_ready & offer;
  apply := update_pending & pipe_empty();

  -- O STAGE
  output := stage_x.valid & stage_x.complete;
  if output then
    assert !stage_x.old "response for a pixel accepted before the reset";
    assert stage_x.seq = 0 "response out of order";
    assert stage_x.got[0] & stage_x.got[1] = stage_x.two "response without all its lanes";
    progress := true;
  end;

  -- X STAGE
  if output then
    clear_merge();
  end;
  if stage_r.valid then
    if stage_x.valid then
      assert stage_x.seq = stage_r.seq "lanes of two pixels merged in X";
    else
      stage_x.valid := true;
      stage_x.got[0] := false;
      stage_x.got[1] := false;
      stage_x.two := stage_r.two;
      stage_x.seq := stage_r.seq;
      stage_x.old := stage_r.old;
      stage_x.counted := stage_r.counted;
      if stage_r.counted then
        stage_x.age := stage_r.age;
      end;
    end;
    for lane: lane_t do
      if stage_r.lanes[lane] then
        assert !stage_x.got[lane] "lane delivered twice";
        stage_x.got[lane] := true;
      end;
    end;
    stage_x.complete := stage_r.last;
  end;

  -- R STAGE
  stage_r := stage_i;

  -- I STAGE, BANK READS
  clear_read(stage_i);
  if issue[0] | issue[1] then
    progress := true;
    stage_i.valid := true;
    stage_i.two := stage_t.two;
    stage_i.seq := stage_t.seq;
    stage_i.old := stage_t.old;
    stage_i.counted := stage_t.counted;
    if stage_t.counted then
      stage_i.age := stage_t.age;
    end;
    stage_i.last := !hold;
    if issue[0] & issue[1] & collide(stage_t) then
      assert stage_t.same "two lanes of one half issued together without a shared-issue candidate";
    end;
    for lane: lane_t do
      stage_i.lanes[lane] := issue[lane];
      if issue[lane] then
        half := half_of(stage_t.line[lane]);
        set := set_of(stage_t.line[lane]);
        assert !(fill_busy & fill_half = half) "bank read and fill write in one half in one cycle";
        for row: row_t do
          assert !isundefined(rows[half][set][row]) & rows[half][set][row] = stage_t.line[lane]
            "lane read a stale or foreign line";
        end;
      end;
    end;
  end;

  -- FIRST PROBE, ON THE TAGS BEFORE THIS EDGE
  entering := stage_f;
  if entering.valid & !hold then
    decode(kind, entering);
    enter_hit[0] := present(entering.line[0]);
    enter_hit[1] := entering.two & present(entering.line[1]);
  end;

  -- FILL WRITE, TAG WRITE WITH THE LAST BEAT
  if fill.valid then
    progress := true;
    if queue_count > 0 then
      assert fill.line = queue[0].line "fill beat taken for another line";
      half := half_of(fill.line);
      set := set_of(fill.line);
      assert !tags[half][set].valid "fill beat written into a valid line";
      rows[half][set][fill.row] := fill.line;
      if fill.row = BEATS - 1 then
        tags[half][set].valid := true;
        tags[half][set].line := fill.line;
        write := true;
        write_lane := queue[0].lane;
        queue[0] := queue[1];
        clear_entry(queue[1]);
        queue_count := queue_count - 1;
        port_index := port_index - 1;
      end;
    else
      error "fill beat with no line outstanding";
    end;
  end;

  -- PORT: BEATS OUT
  fill.valid := false;
  undefine fill.line;
  undefine fill.row;
  if launch then
    progress := true;
    fill.valid := true;
    fill.line := queue[port_index].line;
    fill.row := launched;
    launch_wait := 0;
    if launched = BEATS - 1 then
      port_index := port_index + 1;
      launched := 0;
    else
      launched := launched + 1;
    end;
  elsif launchable then
    launch_wait := launch_wait + 1;
  end;

  -- LINE REQUEST REGISTER, VICTIM CLEAR WHEN A REQUEST IS PRESENTED
  if request_taken then
    progress := true;
    ready_wait := 0;
  elsif request.valid then
    ready_wait := ready_wait + 1;
  end;
  if present_now then
    progress := true;
    assert !present(next.line) "line requested while it is present";
    half := half_of(next.line);
    set := set_of(next.line);
    tags[half][set].valid := false;
    undefine tags[half][set].line;
    victim := true;
    request := next;
    queue[queue_count] := next;
    queue_count := queue_count + 1;
  elsif request_taken then
    clear_entry(request);
  end;

  -- LINE NUMBER REGISTER
  if next_load then
    if choice.valid then
      progress := true;
      next.valid := true;
      next.lane := choice.lane;
      next.line := stage_t.line[choice.lane];
    else
      clear_entry(next);
    end;
  end;

  -- CHOICE
  -- A chosen line is marked requested at once and is always presented later.
  if choice_load then
    choice.valid := any_candidate;
    if any_candidate then
      progress := true;
      choice.lane := first;
      flags.requested[first] := true;
      flags.requests := flags.requests + 1;
      assert flags.requests <= 2 "a pixel requested more lines than it has lanes";
      assert !flags.share_line | flags.requests <= 1 "a line of both lanes requested twice";
    else
      undefine choice.lane;
    end;
  end;

  -- T FLAGS OF A HELD PIXEL
  -- Only the held pixel's own requests change the tags, so its flags follow each
  -- victim clear and tag write instead of probing the arrays again.
  if hold then
    for lane: lane_t do
      if issue[lane] then
        flags.issued[lane] := true;
      end;
      if victim & flags.share_set then
        if BUG_JOINT_ISSUE & flags.hit[lane] then
          flags.requested[lane] := false;
        end;
        flags.hit[lane] := false;
      end;
      if write then
        if write_lane = lane | (flags.share_line & !BUG_NO_SHARED_FILL) then
          flags.hit[lane] := true;
        end;
      end;
    end;
  end;

  -- REQUEST STAGES ADVANCE OR HOLD
  if transfer then
    undefine incoming;
    incoming.valid := true;
    incoming.old := false;
    incoming.seq := in_flight;
    incoming.counted := true;
    incoming.age := 0;
    in_flight := in_flight + 1;
  else
    clear_pixel(incoming);
  end;
  if hold then
    assert !(transfer & skid.valid) "pixel accepted with the skid buffer full";
    if transfer then
      skid := incoming;
    end;
    if flags.missed then
      uncount(skid);
      uncount(stage_a);
      uncount(stage_f);
    end;
  else
    if entering.valid then
      flags.hit[0] := enter_hit[0];
      flags.hit[1] := enter_hit[1];
      flags.issued[0] := false;
      flags.issued[1] := false;
      flags.requested[0] := false;
      flags.requested[1] := false;
      flags.share_set := collide(entering) & set_of(entering.line[0]) = set_of(entering.line[1]);
      flags.share_line := entering.two & entering.line[0] = entering.line[1];
      flags.missed := !enter_hit[0] | (entering.two & !enter_hit[1]);
      flags.requests := 0;
      if flags.missed | replays(entering) then
        uncount(entering);
      end;
    else
      undefine flags;
    end;
    stage_t := entering;
    stage_f := stage_a;
    if skid.valid then
      assert !transfer "pixel accepted with the skid buffer full";
      stage_a := skid;
      clear_pixel(skid);
    else
      stage_a := incoming;
    end;
  end;

  -- MODE SET OR INVALIDATE
  if apply then
    progress := true;
    for half: half_t do
      for set: set_t do
        tags[half][set].valid := false;
        undefine tags[half][set].line;
      end;
    end;

    -- Contents may change once the update is applied, so every cached row is stale.
    undefine rows;
    update_pending := false;
  end;
  if invalidate then
    update_pending := true;
  end;

  -- REQUEST READY
  req_ready := !skid.valid & !update_pending;
  if !hold & replays(entering) & !BUG_NO_READY_DROP then
    req_ready := false;
  end;

  -- RESPONSE ORDER, AGES
  if output then
    in_flight := in_flight - 1;
    renumber(skid);
    renumber(stage_a);
    renumber(stage_f);
    renumber(stage_t);
    renumber_read(stage_i);
    renumber_read(stage_r);
    if stage_x.valid then
      stage_x.seq := stage_x.seq - 1;
    end;
  end;
  if !transfer | hold then
    age_pixel(stage_a);
  end;
  if !transfer | !hold then
    age_pixel(skid);
  end;
  age_pixel(stage_f);
  age_pixel(stage_t);
  age_read(stage_i);
  age_read(stage_r);
  if stage_x.valid & stage_x.counted then
    assert stage_x.age < LATENCY_LIMIT - 1 "hit not replayed took more than the latency bound";
    stage_x.age := stage_x.age + 1;
  end;

  -- DEADLOCK WATCHDOG
  if progress | pipe_empty() then
    stuck := 0;
  else
    assert stuck < STUCK_LIMIT "pipeline made no progress";
    stuck := stuck + 1;
  end;
end;

-- One firing is one rising edge of clk with its inputs as choices. The port
-- answers within the waits above and drops its queue on a core reset.
ruleset reset: boolean; offer: boolean; kind: kind_t; port_ready: boolean; launch: boolean; invalidate: boolean do
  rule "clock edge"
    -- The lines of a pixel are chosen as it enters T, because no stage before
    -- T looks at them. This keeps A and F from multiplying the state space.
    (kind > 0 -> (stage_f.valid & reset_left = 0 & !reset))
    & (kind > PLAIN_KINDS -> REVISION_B)
    & (offer -> (req_ready & reset_left = 0 & !reset))
    & (port_ready -> (request.valid & reset_left = 0 & !reset))
    & ((request.valid & reset_left = 0 & !reset & ready_wait = READY_WAIT) -> port_ready)
    & (launch -> (port_index < accepted_count() & reset_left = 0 & !reset))
    & ((port_index < accepted_count() & reset_left = 0 & !reset & launch_wait = LAUNCH_WAIT) -> launch)
    & (invalidate -> (!update_pending & reset_left = 0 & !reset))
    & ((kind > 0) = (stage_f.valid & reset_left = 0 & !reset & !t_holds()))
  ==>
  begin
    edge(reset, offer, kind, port_ready, launch, invalidate);
  end;
end;

startstate
begin
  clear_all();
  reset_left := 2;
end;

-- FLAGS AGAINST THE TAGS
invariant "hit flags of a held pixel match the tags"
  forall lane: lane_t do
    pending_lane(lane) -> flags.hit[lane] = present(stage_t.line[lane])
  end;

-- REACHED CASES
cover "two lanes of one half on one set, both missing"
  stage_t.valid & flags.share_set & !flags.share_line & flags.requested[0] & !flags.issued[0];
cover "second lane requested after the first lane read"
  stage_t.valid & flags.issued[0] & flags.requested[1] & stage_x.valid;
cover "two lanes on one line filled once"
  stage_t.valid & flags.share_line & flags.missed & flags.hit[1] & flags.requests = 1;
cover "replay" stage_t.valid & flags.issued[0] & !flags.issued[1] & !flags.missed;
cover "two lines outstanding" queue_count = 2;
cover "hit at the latency bound" stage_x.valid & stage_x.complete & stage_x.counted & stage_x.age = LATENCY_LIMIT - 1;
cover "pixel in the skid buffer" skid.valid;
cover "update waiting for the pipeline" update_pending & stage_t.valid & flags.missed;
cover "identical pair filled once, both lanes about to issue"
  !REVISION_B | (stage_t.valid & stage_t.same & flags.share_line & flags.missed & flags.hit[0] & flags.hit[1]
                 & !flags.issued[0]);
cover "candidate on two lines of one entry, lane 0 issued alone"
  !REVISION_B | (stage_t.valid & stage_t.same & !flags.share_line & flags.issued[0] & !flags.issued[1]);
