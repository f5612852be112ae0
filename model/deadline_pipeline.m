const
  ENTRIES: 2;
  CHANNELS: 2;
  BASES: 1;                  -- message buffers per channel
  SLOTS: 1;
  COPY: 0;
  INGRESS: 1;

type
  EntryIndex: 0..ENTRIES-1;
  Channel: 0..CHANNELS-1;
  Base: 0..BASES-1;
  Slot: 1..SLOTS;
  FetchSlot: 1..SLOTS+1;
  Port: 0..1;
  Choice: 0..CHANNELS*BASES;
  EntryState: enum {FREE, CLAIMED, PENDING, TRANSMITTING, SENT, UNSENT};
  TargetCycle: enum {PREVIOUS, CURRENT, NEXT};   -- against the cycle the schedulers fetch for
  PocState: enum {NO_SNAPSHOT, ACTIVE, FLUSH};   -- FLUSH: pe_clr_n low, or snapshot valid and not normal active
  PocEvent: enum {STAY, TO_ACTIVE, TO_FLUSH, TO_NO_SNAPSHOT, NEW_CYCLE};
  CodecEvent: enum {HOLD, SEND, DISCARD};

  Entry: record
    state: EntryState;
    owner: Port;
    channel: Channel;
    base: Base;
    slot: Slot;
    cycle: TargetCycle;
    behind: boolean;
    passed: boolean;         -- its target cycle has passed, whatever the mark says
    old: boolean;            -- in use while a flush cause was seen
  end;

  Pick: record
    valid: boolean;
    entry: EntryIndex;
  end;

  ClaimantState: enum {C_IDLE, C_REQUEST, C_WRITE, C_DONE, C_COMMIT, C_ABORT};
  Claimant: record
    state: ClaimantState;
    channel: Channel;
    base: Base;
    slot: Slot;
    cycle: TargetCycle;
    entry: EntryIndex;
  end;

  SchedulerState: enum {S_IDLE, S_ASK, S_ANSWER, S_STREAM};
  Scheduler: record
    state: SchedulerState;
    entry: EntryIndex;
    fetch_slot: FetchSlot;
    query_slot: Slot;
  end;

  -- A codec event stands for its report as it reaches the deadline unit.
  FrameState: enum {K_IDLE, K_OPEN, K_CLOSED};   -- K_OPEN: header in the FIFO, stream still running
  Codec: record
    state: FrameState;
    entry: EntryIndex;
  end;

  ClaimAnswer: record
    valid: boolean;
    port: Port;
    ok: boolean;
    entry: EntryIndex;
  end;

var
  entries: array[EntryIndex] of Entry;
  late: array[EntryIndex] of boolean;        -- missed rule, registered
  selected: Pick;                            -- retire choice of the last cycle
  selected_flush: boolean;
  flush_held: boolean;
  claim_answer: ClaimAnswer;                 -- cl_done and the common answer fields
  query_choice: array[Channel] of Pick;      -- lowest match of the last cycle's q_req
  query_answer: array[Channel] of boolean;   -- q_resp
  claimants: array[Port] of Claimant;
  copy_log: Pick;                            -- lg_req[0] and the PDU it logs
  schedulers: array[Channel] of Scheduler;
  codecs: array[Channel] of Codec;
  fetch_active: boolean;                     -- scheduler output, one cycle behind the snapshot
  poc: PocState;
  quiet: boolean;            -- no new job or POC change, and no agent waits, from here on

-- CONDITIONS

function run(): boolean;
begin
  return poc = ACTIVE;
end;

function in_use(e: EntryIndex): boolean;
begin
  return entries[e].state != FREE;
end;

function claimant_choice_valid(p: Port; choice: Choice): boolean;
begin
  switch claimants[p].state
  case C_IDLE:
    return (!quiet | choice = 0) & (p = COPY | choice <= BASES);
  case C_WRITE:
    return (quiet ? choice = 1 : choice <= (p = INGRESS ? 2 : 1));
  else
    return choice = 0;
  endswitch;
end;

function scheduler_step_valid(x: Channel): boolean;
begin
  switch schedulers[x].state
  case S_IDLE:
    return run() & schedulers[x].fetch_slot <= SLOTS;
  case S_STREAM:
    return true;
  else
    return false;
  endswitch;
end;

-- A quiet codec sends a whole PDU at once, and discards one whose stream
-- the flush cause has dropped.
function codec_acts(x: Channel): boolean;
begin
  return codecs[x].state = K_CLOSED | (codecs[x].state = K_OPEN & !run());
end;

-- Out of normal active a sent report stands for a frame that ended before
-- the POC left it.
function codec_event_valid(x: Channel; event: CodecEvent): boolean;
begin
  switch event
  case HOLD:
    return !(quiet & codec_acts(x));
  case SEND:
    return codecs[x].state = K_CLOSED & (run() | !quiet);
  else
    return codecs[x].state != K_IDLE & !(quiet & (!codec_acts(x) | codec_event_valid(x, SEND)));
  endswitch;
end;

function frame_in_flight(): boolean;
begin
  return exists x: Channel do codecs[x].state != K_IDLE endexists;
end;

-- A stream whose PDU the codec has already reported
function discarded(x: Channel): boolean;
begin
  return schedulers[x].state = S_STREAM & codecs[x].state = K_IDLE;
end;

-- A request is answered within two cycles, a report comes a few cycles
-- after its frame, and a copy or a retire sweep is done well within a
-- FlexRay cycle. The cycle therefore moves on only when no request is a
-- cycle behind, both schedulers rest, the codecs hold no PDU, and no entry
-- is behind unless ingress holds its claim, which it may do for any number
-- of cycles. A restart takes longer still, so no report is in flight when
-- the POC reaches normal active.
function poc_event_valid(event: PocEvent): boolean;
begin
  switch event
  case STAY:
    return !(quiet & poc_event_valid(NEW_CYCLE));
  case TO_ACTIVE:
    return !quiet & poc != ACTIVE & !frame_in_flight();
  case TO_FLUSH:
    return !quiet & poc != FLUSH;
  case TO_NO_SNAPSHOT:
    return !quiet & poc = FLUSH;
  case NEW_CYCLE:
    return poc = ACTIVE
         & (forall x: Channel do schedulers[x].state = S_IDLE & codecs[x].state = K_IDLE endforall)
         & (forall e: EntryIndex do
              !(in_use(e) & (entries[e].state != CLAIMED | entries[e].owner = COPY)
                & (entries[e].cycle = PREVIOUS | entries[e].behind))
            endforall)
         & (forall p: Port do !(claimants[p].state = C_REQUEST & claimants[p].cycle = PREVIOUS) endforall);
  endswitch;
end;

function target(slot: Slot; x: Channel): TargetCycle;
begin
  return (slot >= schedulers[x].fetch_slot ? CURRENT : NEXT);
end;

-- The cycle count runs modulo 3 here instead of 64, so an entry two cycles
-- behind is compared as one for the next cycle, as the 6-bit compare does
-- with an entry 63 cycles behind.
function shifted(cycle: TargetCycle): TargetCycle;
begin
  switch cycle
  case NEXT:
    return CURRENT;
  case CURRENT:
    return PREVIOUS;
  else
    return NEXT;
  endswitch;
end;

-- STARTSTATE

startstate "core reset"
begin
  undefine entries;
  for e: EntryIndex do
    entries[e].state := FREE;
    late[e] := false;
  endfor;
  undefine selected;
  selected.valid := false;
  selected_flush := false;
  flush_held := false;
  undefine claim_answer;
  claim_answer.valid := false;
  undefine query_choice;
  for x: Channel do
    query_choice[x].valid := false;
    query_answer[x] := false;
  endfor;
  undefine claimants;
  for p: Port do
    claimants[p].state := C_IDLE;
  endfor;
  undefine copy_log;
  copy_log.valid := false;
  undefine schedulers;
  for x: Channel do
    schedulers[x].state := S_IDLE;
    schedulers[x].fetch_slot := 1;
  endfor;
  undefine codecs;
  for x: Channel do
    codecs[x].state := K_IDLE;
  endfor;
  fetch_active := false;
  poc := NO_SNAPSHOT;
  quiet := false;
end;

-- CLOCK

-- Only the codec of channel A takes its time. That of channel B acts as a
-- quiet codec does, to keep the run short.
ruleset copy_choice: Choice; ingress_choice: Choice; step_a: boolean; step_b: boolean;
        codec_a: CodecEvent; poc_event: PocEvent do
  rule "core clock"
    codec_event_valid(0, codec_a)
    & claimant_choice_valid(COPY, copy_choice) & claimant_choice_valid(INGRESS, ingress_choice)
    & (step_a ? scheduler_step_valid(0) : !(quiet & scheduler_step_valid(0)))
    & (step_b ? scheduler_step_valid(1) : !(quiet & scheduler_step_valid(1)))
    & poc_event_valid(poc_event)
  ==>
  var
    next: array[EntryIndex] of Entry;
    flush_cause: boolean;
    flushing: boolean;
    take: array[Port] of boolean;
    claim_port: Port;
    claim_seen: boolean;
    claim_free: Pick;
    claim_busy: boolean;
    claim_ok: boolean;
    commit: array[EntryIndex] of boolean;
    abort: array[EntryIndex] of boolean;
    done: array[EntryIndex] of boolean;
    sent: array[EntryIndex] of boolean;
    query_hit: array[Channel] of boolean;
    query_take: array[EntryIndex] of boolean;
    next_query_choice: array[Channel] of Pick;
    next_late: array[EntryIndex] of boolean;
    retire_ok: boolean;
    retire: boolean;
    candidate: array[EntryIndex] of boolean;
    next_selected: Pick;
    finish: boolean;
    finished_entry: EntryIndex;
    copy_grant: boolean;
    egress_grant: boolean;
    step: array[Channel] of boolean;
    codec_event: array[Channel] of CodecEvent;
    choice: array[Port] of Choice;
  begin
    flush_cause := poc = FLUSH;
    flushing := flush_held | flush_cause;
    step[0] := step_a;
    step[1] := step_b;
    codec_event[0] := codec_a;
    codec_event[1] := ((codecs[1].state = K_CLOSED & run()) ? SEND : (codec_acts(1) ? DISCARD : HOLD));
    choice[COPY] := copy_choice;
    choice[INGRESS] := ingress_choice;
    for e: EntryIndex do
      next[e] := entries[e];
      commit[e] := false;
      abort[e] := false;
      done[e] := false;
      sent[e] := false;
      query_take[e] := false;
    endfor;

    -- CLAIM PORT
    -- A request that waited across a cycle boundary carries a target that the
    -- fetch position has already left, so its entry is marked at the claim.
    -- A port whose cl_done is high in this cycle still holds its request, so it is skipped once.
    take[INGRESS] := claimants[INGRESS].state = C_REQUEST
                     & !(claim_answer.valid & claim_answer.port = INGRESS);
    take[COPY] := claimants[COPY].state = C_REQUEST
                  & !(claim_answer.valid & claim_answer.port = COPY) & !take[INGRESS];
    claim_seen := take[INGRESS] | take[COPY];
    claim_ok := false;
    if claim_seen then
      claim_port := (take[INGRESS] ? INGRESS : COPY);
      alias request: claimants[claim_port] do
        claim_free.valid := false;
        for e: EntryIndex do
          if !claim_free.valid & !in_use(e) then
            claim_free.valid := true;
            claim_free.entry := e;
          endif;
        endfor;
        claim_busy := exists e: EntryIndex do
          in_use(e) & entries[e].channel = request.channel & entries[e].base = request.base
        endexists;
        claim_ok := claim_free.valid & !flushing & fetch_active & !claim_busy;
        cover "claim refused busy" claim_busy & claim_free.valid & !flushing & fetch_active;
        cover "claim refused during flush" flushing;
        cover "claim refused while not fetching" !fetch_active & !flushing;
        cover "claim while the other port is answered"
          claim_answer.valid & claim_answer.port != claim_port;
        if claim_ok then
          alias e: claim_free.entry do
            next[e].state := CLAIMED;
            next[e].owner := claim_port;
            next[e].channel := request.channel;
            next[e].base := request.base;
            next[e].slot := request.slot;
            next[e].cycle := request.cycle;
            next[e].behind := request.cycle = PREVIOUS;
            next[e].passed := request.cycle = PREVIOUS;
            next[e].old := false;
          endalias;
        endif;
      endalias;
    endif;

    -- COMMIT, ABORT AND REPORT
    if claimants[COPY].state = C_WRITE & choice[COPY] = 1 then
      commit[claimants[COPY].entry] := true;
    endif;
    if claimants[INGRESS].state = C_COMMIT then
      commit[claimants[INGRESS].entry] := true;
    endif;
    if claimants[INGRESS].state = C_ABORT then
      abort[claimants[INGRESS].entry] := true;
    endif;
    for p: Port do
      if (p = COPY & claimants[p].state = C_WRITE & choice[p] = 1)
         | (p = INGRESS & (claimants[p].state = C_COMMIT | claimants[p].state = C_ABORT)) then
        if !(entries[claimants[p].entry].state = CLAIMED & entries[claimants[p].entry].owner = p) then
          error "commit or abort for an entry that the port does not hold";
        endif;
        cover "commit or abort during a flush" flushing;
        cover "claim and commit in one cycle" claim_seen;
      endif;
    endfor;
    -- A report finds its entry transmitting unless the flush has retired it,
    -- and the POC is then out of normal active until every report is in.
    for x: Channel do
      if codec_event[x] != HOLD then
        alias e: codecs[x].entry do
          if entries[e].state = TRANSMITTING then
            done[e] := true;
            sent[e] := codec_event[x] = SEND;
            cover "sent report during the flush" codec_event[x] = SEND & flushing;
            cover "not-sent report during the flush" codec_event[x] = DISCARD & flushing;
            cover "report while the stream runs" codecs[x].state = K_OPEN & schedulers[x].state = S_STREAM;
          elsif run() then
            error "report for an entry that left transmitting without a flush";
          else
            cover "report ignored after the flush retire" true;
          endif;
        endalias;
      endif;
    endfor;
    cover "reports of both channels in one cycle" codec_event[0] != HOLD & codec_event[1] != HOLD;

    -- QUERY
    -- The lowest match is registered in the q_req cycle. The answer cycle only
    -- checks that it is still pending, not the retire choice, and no flush is held.
    for x: Channel do
      query_hit[x] := false;
      if query_choice[x].valid then
        alias e: query_choice[x].entry do
          query_hit[x] := entries[e].state = PENDING
                          & !(selected.valid & selected.entry = e) & !flush_held;
          if query_hit[x] then
            if entries[e].old then
              error "PDU claimed before a flush found by a query";
            endif;
            if entries[e].passed then
              error "query hit an entry whose cycle has passed";
            endif;
            query_take[e] := true;
          endif;
        endalias;
      endif;
      undefine next_query_choice[x];
      next_query_choice[x].valid := false;
      if schedulers[x].state = S_ASK then
        for e: EntryIndex do
          if !next_query_choice[x].valid & entries[e].state = PENDING & entries[e].channel = x
             & entries[e].cycle = CURRENT & !entries[e].behind & entries[e].slot = schedulers[x].query_slot then
            next_query_choice[x].valid := true;
            next_query_choice[x].entry := e;
          endif;
        endfor;
      endif;
    endfor;
    cover "two queries in one cycle" schedulers[0].state = S_ASK & schedulers[1].state = S_ASK;
    cover "two query hits in one cycle" query_hit[0] & query_hit[1];

    -- LATE ENTRIES
    for e: EntryIndex do
      next_late[e] := in_use(e)
                      & (entries[e].behind
                         | (fetch_active
                            & (entries[e].cycle = PREVIOUS
                               | (entries[e].cycle = CURRENT
                                  & entries[e].slot < schedulers[entries[e].channel].fetch_slot))));
    endfor;

    -- RETIRE
    -- The choice made last cycle acts now if its entry still qualifies and
    -- the copy is not logging. The copy's routed log goes first.
    retire_ok := false;
    if selected.valid then
      alias e: selected.entry do
        retire_ok := entries[e].state = SENT | entries[e].state = UNSENT | entries[e].state = PENDING
                     | (selected_flush & entries[e].state = TRANSMITTING);
      endalias;
    endif;
    retire := retire_ok & !copy_log.valid;
    cover "retire waits for the copy log" retire_ok & copy_log.valid;
    if retire then
      alias e: selected.entry do
        if (copy_log.valid & copy_log.entry = e)
           | (claimants[COPY].state = C_DONE & claimants[COPY].entry = e) then
          error "retire logged before the routed log of the same PDU";
        endif;
        cover "retire sent" entries[e].state = SENT;
        cover "retire sent during the flush" entries[e].state = SENT & selected_flush;
        cover "retire missed" entries[e].state = PENDING & !selected_flush;
        cover "retire missed behind" entries[e].state = PENDING & !selected_flush & entries[e].behind;
        cover "retire not sent" entries[e].state = UNSENT & !selected_flush;
        cover "retire flushed" entries[e].state != SENT & selected_flush;
        cover "retire not sent as flushed" entries[e].state = UNSENT & selected_flush;
        cover "claim and retire in one cycle" claim_seen;
        cover "report and retire in one cycle" exists x: Channel do codec_event[x] != HOLD endexists;
        cover "report and the flush retire of one entry in one cycle"
          exists x: Channel do
            codec_event[x] != HOLD & codecs[x].entry = e & entries[e].state = TRANSMITTING
          endexists;
        cover "query answer and retire in one cycle" query_choice[0].valid | query_choice[1].valid;
      endalias;
    endif;

    -- RETIRE CHOICE
    for e: EntryIndex do
      candidate[e] := entries[e].state = SENT | entries[e].state = UNSENT
                      | (late[e] & entries[e].state = PENDING & !flush_held)
                      | (flush_held & (entries[e].state = PENDING | entries[e].state = TRANSMITTING));
    endfor;
    if retire_ok then
      candidate[selected.entry] := false;
    endif;
    undefine next_selected;
    next_selected.valid := false;
    for e: EntryIndex do
      if !next_selected.valid & candidate[e] then
        next_selected.valid := true;
        next_selected.entry := e;
      endif;
    endfor;

    -- LOG PORT
    -- The timestamp bank always grants the deadline unit, its first client.
    copy_grant := copy_log.valid;
    egress_grant := !retire & !copy_log.valid;
    finish := claimants[COPY].state = C_DONE & (!copy_log.valid | copy_grant);
    if finish then
      finished_entry := claimants[COPY].entry;
    endif;
    cover "egress log written" egress_grant;

    -- ENTRY STATES
    for e: EntryIndex do
      switch entries[e].state
      case CLAIMED:
        if abort[e] then
          undefine next[e];
          next[e].state := FREE;
        elsif commit[e] then
          next[e].state := PENDING;
        endif;
      case PENDING:
        if retire & selected.entry = e then
          undefine next[e];
          next[e].state := FREE;
        elsif query_take[e] then
          next[e].state := TRANSMITTING;
        endif;
      case TRANSMITTING:
        if retire & selected.entry = e then
          undefine next[e];
          next[e].state := FREE;
        elsif done[e] then
          next[e].state := (sent[e] ? SENT : UNSENT);
        endif;
      case SENT, UNSENT:
        if retire & selected.entry = e then
          undefine next[e];
          next[e].state := FREE;
        endif;
      else
      endswitch;
      if flush_cause & in_use(e) & next[e].state != FREE then
        next[e].old := true;
      endif;
    endfor;

    -- CLAIMANTS
    for p: Port do
      alias client: claimants[p] do
        if claim_answer.valid & claim_answer.port = p & client.state != C_REQUEST then
          error "claim answer for a port without a request";
        endif;
        switch client.state
        case C_IDLE:
          if choice[p] > 0 then
            client.state := C_REQUEST;
            client.channel := (choice[p] - 1) / BASES;
            client.base := (choice[p] - 1) % BASES;
            client.slot := 1;
            client.cycle := target(1, (choice[p] - 1) / BASES);
          endif;
        case C_REQUEST:
          if claim_answer.valid & claim_answer.port = p then
            if claim_answer.ok then
              client.state := C_WRITE;
              client.entry := claim_answer.entry;
            else
              undefine client;
              client.state := C_IDLE;
            endif;
          endif;
        case C_WRITE:
          if p = COPY & choice[p] = 1 then
            client.state := C_DONE;
          elsif choice[p] = 1 then
            client.state := C_COMMIT;
          elsif choice[p] = 2 then
            client.state := C_ABORT;
          endif;
        case C_DONE:
          if finish then
            undefine client;
            client.state := C_IDLE;
          endif;
        case C_COMMIT, C_ABORT:
          undefine client;
          client.state := C_IDLE;
        endswitch;
      endalias;
    endfor;

    -- COPY LOG REQUEST
    -- Raised the cycle after the commit, when the copy finishes, and held until granted.
    if finish then
      copy_log.valid := true;
      copy_log.entry := finished_entry;
    elsif copy_grant then
      undefine copy_log;
      copy_log.valid := false;
    endif;

    -- CODECS
    -- The header enters the FIFO first, so a PDU can be reported not sent
    -- while its scheduler still streams the payload.
    for x: Channel do
      if codec_event[x] != HOLD then
        undefine codecs[x];
        codecs[x].state := K_IDLE;
      endif;
    endfor;

    -- SCHEDULERS
    for x: Channel do
      alias scheduler: schedulers[x] do
        if !run() then
          scheduler.state := S_IDLE;
          undefine scheduler.entry;
          undefine scheduler.query_slot;
          scheduler.fetch_slot := 1;
        else
          switch scheduler.state
          case S_IDLE:
            if step[x] then
              scheduler.state := S_ASK;
              scheduler.query_slot := scheduler.fetch_slot;
              scheduler.fetch_slot := scheduler.fetch_slot + 1;
            endif;
          case S_ASK:
            scheduler.state := S_ANSWER;
          case S_ANSWER:
            if !query_answer[x] then
              error "query answer missing two cycles after the issue";
            endif;
            undefine scheduler.query_slot;
            if query_hit[x] then
              if codecs[x].state != K_IDLE then
                error "stream starts while the codec holds a PDU";
              endif;
              scheduler.state := S_STREAM;
              scheduler.entry := query_choice[x].entry;
              codecs[x].state := K_OPEN;
              codecs[x].entry := query_choice[x].entry;
            else
              scheduler.state := S_IDLE;
            endif;
          case S_STREAM:
            if step[x] then
              if codecs[x].state = K_OPEN then
                codecs[x].state := K_CLOSED;
              endif;
              scheduler.state := S_IDLE;
              undefine scheduler.entry;
            endif;
          endswitch;
        endif;
      endalias;
    endfor;

    -- REGISTERS
    for e: EntryIndex do
      entries[e] := next[e];
      late[e] := next_late[e] & next[e].state != FREE;
    endfor;
    selected := next_selected;
    selected_flush := flush_held;
    flush_held := flush_cause | (flush_held & exists e: EntryIndex do in_use(e) endexists);
    undefine claim_answer;
    claim_answer.valid := claim_seen;
    if claim_seen then
      claim_answer.port := claim_port;
      claim_answer.ok := claim_ok;
      if claim_ok then
        claim_answer.entry := claim_free.entry;
      endif;
    endif;
    for x: Channel do
      query_answer[x] := schedulers[x].state = S_ANSWER;
      query_choice[x] := next_query_choice[x];
    endfor;
    fetch_active := run();

    -- POC AND SNAPSHOT
    switch poc_event
    case TO_ACTIVE:
      for e: EntryIndex do
        if in_use(e) & !entries[e].old then
          error "entry claimed without a fetch position reaches normal active";
        endif;
      endfor;
      poc := ACTIVE;
    case TO_FLUSH:
      poc := FLUSH;
    case TO_NO_SNAPSHOT:
      poc := NO_SNAPSHOT;
    case NEW_CYCLE:
      for e: EntryIndex do
        if in_use(e) then
          cover "claimed entry marked behind" entries[e].cycle = CURRENT & entries[e].state = CLAIMED;
          if entries[e].cycle = CURRENT then
            entries[e].behind := true;
            entries[e].passed := true;
          endif;
          entries[e].cycle := shifted(entries[e].cycle);
        endif;
      endfor;
      for p: Port do
        if claimants[p].state = C_REQUEST then
          claimants[p].cycle := shifted(claimants[p].cycle);
        endif;
      endfor;
      for x: Channel do
        schedulers[x].fetch_slot := 1;
      endfor;
    else
    endswitch;
  end;
endruleset;

function drained(): boolean;
begin
  return !copy_log.valid & !frame_in_flight()
       & (forall e: EntryIndex do !in_use(e) endforall)
       & (forall p: Port do claimants[p].state = C_IDLE endforall)
       & (forall x: Channel do schedulers[x].state = S_IDLE endforall);
end;

-- With the inputs stopped every agent moves whenever it can, so each state
-- has one successor. A state that no longer changes without being drained
-- is reported by the checker's deadlock test, which covers lost entries
-- and deadlock alike.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "inputs resume"
  quiet & drained()
==>
begin
  quiet := false;
end;

-- PROPERTIES

invariant "one entry per buffer"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & in_use(e1) & in_use(e2))
    -> !(entries[e1].channel = entries[e2].channel & entries[e1].base = entries[e2].base)
  endforall endforall;

invariant "claimants hold their own entries"
  forall p: Port do
    (claimants[p].state = C_WRITE | claimants[p].state = C_COMMIT | claimants[p].state = C_ABORT)
    -> (entries[claimants[p].entry].state = CLAIMED & entries[claimants[p].entry].owner = p)
  endforall;

invariant "no entry held by two claimants"
  !(claimants[COPY].state = C_WRITE
    & (claimants[INGRESS].state = C_WRITE | claimants[INGRESS].state = C_COMMIT
       | claimants[INGRESS].state = C_ABORT)
    & claimants[COPY].entry = claimants[INGRESS].entry);

invariant "scheduler streams a transmitting entry of its channel"
  forall x: Channel do
    (schedulers[x].state = S_STREAM & !discarded(x))
    -> (entries[schedulers[x].entry].state = TRANSMITTING & entries[schedulers[x].entry].channel = x)
  endforall;

invariant "the codec holds a transmitting entry of its channel in normal active"
  forall x: Channel do
    (codecs[x].state != K_IDLE & run())
    -> (entries[codecs[x].entry].state = TRANSMITTING & entries[codecs[x].entry].channel = x)
  endforall;

invariant "an entry from before a flush keeps the flush held"
  (exists e: EntryIndex do in_use(e) & entries[e].old endexists) -> (flush_held | poc = FLUSH);

