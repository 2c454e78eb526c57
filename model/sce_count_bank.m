-- Count bank pipeline, one rule firing per clock cycle

const
  NLINE: 3;                        -- count lines L, M (other index) and N (same index as L)
  NINDEX: 2;
  NCOUNT: 2;                       -- counts per line
  COUNT_MAX: 2;
  QUEUE_DEPTH: 2;
  OP_BUDGET: 4;

  -- Self-test switches: 1 removes the write-buffer compare of the newest-copy selection, or the
  -- capture of the buffer's copy at issue
  DROP_BUFFER_COMPARE: 0;
  DROP_BUFFER_CAPTURE: 0;

type
  line_t: 0..NLINE-1;
  index_t: 0..NINDEX-1;
  tag_t: 0..1;
  slot_t: 0..NCOUNT-1;
  count_t: 0..COUNT_MAX;
  op_t: enum { INC, DEC, CHECK };
  counts_t: array [slot_t] of count_t;
  source_t: enum { FROM_SRAM, FROM_BUFFER, FROM_PIPE };
  miss_t: enum { NO_MISS, WRITE_BACK, FILL, FILL_WAIT, FILL_WRITE, RETRY };

  request_t: record
    op: op_t;
    line: line_t;
    slot: slot_t;
  end;

  read_stage_t: record
    valid: boolean;
    req: request_t;
    source: source_t;
    hit: boolean;                  -- tag compare of the SRAM word read
    counts: counts_t;
  end;

  held_line_t: record
    valid: boolean;
    line: line_t;
    counts: counts_t;
  end;

  sram_word_t: record
    valid: boolean;
    tag: tag_t;
    dirty: boolean;
    counts: counts_t;
  end;

var
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  budget: 0..OP_BUDGET;
  read_stage: read_stage_t;
  modify: held_line_t;             -- modify-stage register
  buffer: held_line_t;             -- one-line write buffer
  sram: array [index_t] of sram_word_t;
  miss: miss_t;
  miss_req: request_t;
  fill_counts: counts_t;
  backing: array [line_t] of counts_t;   -- metadata store behind the metadata port
  reference: array [line_t] of counts_t;

function line_index(l: line_t): index_t;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
end;

function line_tag(l: line_t): tag_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function word_line(i: index_t; t: tag_t): line_t;
begin
  if i = 1 then
    return 1;
  end;
  if t = 1 then
    return 2;
  end;
  return 0;
end;

function apply(op: op_t; c: count_t): count_t;
begin
  if op = INC & c < COUNT_MAX then
    return c + 1;
  end;
  if op = DEC & c > 0 then
    return c - 1;
  end;
  return c;
end;

-- Newest copy of a line held anywhere in the bank or behind it equals the reference
function newest_is_reference(l: line_t): boolean;
var index: index_t;
begin
  if modify.valid & modify.line = l then
    return modify.counts = reference[l];
  end;
  if buffer.valid & buffer.line = l then
    return buffer.counts = reference[l];
  end;
  index := line_index(l);
  if sram[index].valid & sram[index].tag = line_tag(l) then
    return sram[index].counts = reference[l];
  end;
  return backing[l] = reference[l];
end;

function quiet(): boolean;
begin
  return budget = 0 & queue_count = 0 & !read_stage.valid & !modify.valid & !buffer.valid & miss = NO_MISS;
end;

startstate "L and M resident and clean, N in the metadata store"
begin
  undefine queue;
  undefine miss_req;
  undefine fill_counts;
  undefine read_stage;
  undefine modify;
  undefine buffer;
  queue_count := 0;
  budget := OP_BUDGET;
  read_stage.valid := false;
  modify.valid := false;
  buffer.valid := false;
  miss := NO_MISS;
  for l: line_t do
    for s: slot_t do
      backing[l][s] := 1;
      reference[l][s] := 1;
    end;
  end;
  for i: index_t do
    sram[i].valid := true;
    sram[i].tag := 0;
    sram[i].dirty := false;
    sram[i].counts := backing[i];
  end;
end;

-- One clock cycle. arrive: whether an operation joins the queue; meta_ready: the metadata port answers.
ruleset arrive: boolean; op: op_t; l: line_t; s: slot_t; meta_ready: boolean do
  rule "clock"
    (arrive -> (budget > 0 & queue_count < QUEUE_DEPTH)) &
    (!arrive -> (op = INC & l = 0 & s = 0)) &
    ((miss = NO_MISS | miss = RETRY | miss = FILL_WRITE) -> !meta_ready) &
    !quiet()
  ==>
  var next_read: read_stage_t;
      next_modify: held_line_t;
      next_buffer: held_line_t;
      port_busy: boolean;
      missed: boolean;
      current: counts_t;
      have_copy: boolean;
      head: request_t;
      index: index_t;
      issue: boolean;
      from_pipe: boolean;
      victim: line_t;
  begin
    next_read := read_stage;
    next_modify := modify;
    next_buffer := buffer;
    port_busy := false;
    missed := false;
    undefine next_read;
    next_read.valid := false;
    undefine next_modify;
    next_modify.valid := false;

    -- MODIFY STAGE
    if read_stage.valid then
      have_copy := true;
      if modify.valid & modify.line = read_stage.req.line then
        current := modify.counts;
      elsif DROP_BUFFER_COMPARE = 0 & buffer.valid & buffer.line = read_stage.req.line then
        current := buffer.counts;
      elsif read_stage.source = FROM_BUFFER then
        current := read_stage.counts;
      elsif read_stage.source = FROM_SRAM & read_stage.hit then
        current := read_stage.counts;
      elsif read_stage.source = FROM_SRAM then
        have_copy := false;
        missed := true;
      else
        error "operation served from the pipeline finds no copy of its line";
      end;
      if have_copy then
        if current != reference[read_stage.req.line] then
          error "count read is not the newest copy";
        end;
        current[read_stage.req.slot] := apply(read_stage.req.op, current[read_stage.req.slot]);
        reference[read_stage.req.line][read_stage.req.slot] := current[read_stage.req.slot];
        next_modify.valid := true;
        next_modify.line := read_stage.req.line;
        next_modify.counts := current;
      else
        miss := WRITE_BACK;
        miss_req := read_stage.req;
      end;
    end;

    -- WRITE BUFFER: takes the modify register, writing its old line first
    if modify.valid then
      if buffer.valid & buffer.line != modify.line then
        index := line_index(buffer.line);
        sram[index].valid := true;
        sram[index].tag := line_tag(buffer.line);
        sram[index].dirty := true;
        sram[index].counts := buffer.counts;
        port_busy := true;
      end;
      next_buffer := modify;
    end;

    -- ISSUE STAGE
    issue := false;
    if !missed & (miss = RETRY | (miss = NO_MISS & queue_count > 0)) then
      if miss = RETRY then
        head := miss_req;
      else
        head := queue[0];
      end;
      from_pipe := (read_stage.valid & read_stage.req.line = head.line) | (modify.valid & modify.line = head.line);
      if from_pipe then
        next_read.source := FROM_PIPE;
        issue := true;
      elsif buffer.valid & buffer.line = head.line & DROP_BUFFER_CAPTURE = 1 then
        next_read.source := FROM_PIPE;
        issue := true;
      elsif buffer.valid & buffer.line = head.line then
        -- The buffer may be written and freed in this same cycle, so its copy is taken now
        next_read.source := FROM_BUFFER;
        next_read.counts := buffer.counts;
        issue := true;
      elsif !port_busy then
        index := line_index(head.line);
        next_read.source := FROM_SRAM;
        next_read.hit := sram[index].valid & sram[index].tag = line_tag(head.line);
        next_read.counts := sram[index].counts;
        port_busy := true;
        issue := true;
      end;
      if issue & miss = RETRY then
        next_read.valid := true;
        next_read.req := head;
        undefine miss_req;
        miss := NO_MISS;
      elsif issue then
        next_read.valid := true;
        next_read.req := head;
        for i := 0 to QUEUE_DEPTH-2 do
          queue[i] := queue[i+1];
        end;
        undefine queue[QUEUE_DEPTH-1];
        queue_count := queue_count - 1;
      else
        undefine next_read;
        next_read.valid := false;
      end;
    end;

    -- IDLE-SLOT WRITE of the buffer
    if !modify.valid & buffer.valid & !port_busy then
      index := line_index(buffer.line);
      sram[index].valid := true;
      sram[index].tag := line_tag(buffer.line);
      sram[index].dirty := true;
      sram[index].counts := buffer.counts;
      port_busy := true;
      undefine next_buffer;
      next_buffer.valid := false;
    end;

    -- BLOCKING MISS: write back the victim's newest copy if dirty, fill, then retry the operation first
    if miss != NO_MISS & miss != RETRY then
      index := line_index(miss_req.line);
    end;
    if miss = WRITE_BACK & !missed then
      victim := word_line(index, sram[index].tag);
      if buffer.valid & buffer.line = victim then
        if meta_ready then
          backing[victim] := buffer.counts;
          sram[index].dirty := false;
          undefine next_buffer;
          next_buffer.valid := false;
          miss := FILL;
        end;
      elsif sram[index].valid & sram[index].dirty then
        if meta_ready then
          backing[victim] := sram[index].counts;
          sram[index].dirty := false;
          miss := FILL;
        end;
      elsif !meta_ready then
        miss := FILL;
      end;
    elsif miss = FILL & meta_ready then
      fill_counts := backing[miss_req.line];
      miss := FILL_WAIT;
    elsif miss = FILL_WAIT & meta_ready then
      miss := FILL_WRITE;          -- the response has no ready: it is held until the port is free
    elsif miss = FILL_WRITE & !port_busy then
      sram[index].valid := true;
      sram[index].tag := line_tag(miss_req.line);
      sram[index].dirty := false;
      sram[index].counts := fill_counts;
      undefine fill_counts;
      miss := RETRY;
    end;

    -- ARRIVAL
    if arrive then
      queue[queue_count].op := op;
      queue[queue_count].line := l;
      queue[queue_count].slot := s;
      queue_count := queue_count + 1;
      budget := budget - 1;
    end;

    read_stage := next_read;
    modify := next_modify;
    buffer := next_buffer;
  end;
endruleset;

rule "quiet"
  quiet()
==>
begin
end;

liveness "every operation completes"
  quiet();

invariant "no update lost"
  forall l: line_t do newest_is_reference(l) endforall;
