const
  ENTRIES: 2;
  BUFFERS: 2;
  WORDS: 2;                  -- words per message buffer

type
  EntryIndex: scalarset(ENTRIES);
  BufferIndex: scalarset(BUFFERS);
  WordIndex: 0..WORDS-1;
  Writer: enum {COPY, INGRESS};
  Tag: enum {T_RESET, T_COPY, T_INGRESS, T_HOST};
  EntryState: enum {FREE, CLAIMED, PENDING, TRANSMITTING};
  PocState: enum {NO_SNAPSHOT, ACTIVE, NOT_ACTIVE};

  Entry: record
    state: EntryState;
    owner: Writer;
    buffer: BufferIndex;
    era: boolean;            -- restart count of the claim, modulo 2
    flushed: boolean;
    host_written: boolean;
  end;

  WriterState: enum {W_IDLE, W_CLAIM, W_ANSWER, W_WRITE, W_LOG, W_COMMIT, W_ABORT};
  Client: record
    state: WriterState;
    buffer: BufferIndex;
    written: 0..WORDS;
    ok: boolean;
    entry: EntryIndex;
    malformed: boolean;
  end;

  SchedulerState: enum {S_IDLE, S_ANSWER, S_STREAM};
  Scheduler: record
    state: SchedulerState;
    hit: boolean;
    entry: EntryIndex;
    read: 0..WORDS;
    discarded: boolean;      -- the codec has already reported the PDU being streamed
  end;

  -- One PDU an entry at most is between the scheduler and the deadline unit.
  FrameState: enum {F_NONE, F_OPEN, F_CLOSED};   -- F_OPEN: stream still running
  Frame: record
    state: FrameState;
    stale: boolean;          -- in flight while a flush cause was seen
  end;

var
  entries: array[EntryIndex] of Entry;
  memory: array[BufferIndex] of array[WordIndex] of Tag;
  clients: array[Writer] of Client;
  scheduler: Scheduler;
  frames: array[EntryIndex] of Frame;
  poc: PocState;
  pe_clear: boolean;
  channel_enabled: boolean;
  era: boolean;
  quiet: boolean;            -- no new job, host write or POC change from here on

-- CONDITIONS

function fetch_active(): boolean;
begin
  return poc = ACTIVE & !pe_clear & channel_enabled;
end;

function flush_condition(): boolean;
begin
  return pe_clear | poc = NOT_ACTIVE;
end;

function owner_tag(c: Writer): Tag;
begin
  return (c = COPY ? T_COPY : T_INGRESS);
end;

function in_use(e: EntryIndex): boolean;
begin
  return entries[e].state != FREE;
end;

-- Slot timing is left to the pipeline model. Here a query may find any
-- pending entry and any pending entry may be missed.
function schedulable(e: EntryIndex): boolean;
begin
  return entries[e].state = PENDING & !entries[e].flushed;
end;

function buffer_busy(b: BufferIndex): boolean;
begin
  return exists e: EntryIndex do in_use(e) & entries[e].buffer = b endexists;
end;

function table_full(): boolean;
begin
  return forall e: EntryIndex do in_use(e) endforall;
end;

function table_empty(): boolean;
begin
  return forall e: EntryIndex do !in_use(e) endforall;
end;

function codec_empty(): boolean;
begin
  return forall e: EntryIndex do frames[e].state = F_NONE endforall;
end;

function claim_refused(c: Writer): boolean;
begin
  return buffer_busy(clients[c].buffer) | flush_condition() | !fetch_active();
end;

-- ACTIONS

procedure release_client(c: Writer);
begin
  undefine clients[c];
  clients[c].state := W_IDLE;
end;

procedure reset_scheduler();
begin
  undefine scheduler;
  scheduler.state := S_IDLE;
end;

-- The words of a free buffer are never read, so they are cleared to keep
-- the state space small. A write into a free buffer is caught at the writer.
procedure free_entry(e: EntryIndex);
begin
  for w: WordIndex do
    memory[entries[e].buffer][w] := T_RESET;
  endfor;
  undefine entries[e];
  entries[e].state := FREE;
end;

-- The routed log of a copied PDU must come before its retire log.
procedure retire(e: EntryIndex);
begin
  if clients[COPY].state = W_LOG & clients[COPY].entry = e then
    error "retire logged before the routed log of the same PDU";
  endif;
  free_entry(e);
end;

procedure clear_frame(e: EntryIndex);
begin
  undefine frames[e];
  frames[e].state := F_NONE;
end;

-- Every entry in use is marked in the cycle the flush condition is seen.
procedure start_flush();
begin
  for e: EntryIndex do
    if in_use(e) then
      entries[e].flushed := true;
    endif;
    if frames[e].state != F_NONE then
      frames[e].stale := true;
    endif;
  endfor;
  reset_scheduler();
end;

-- STARTSTATE

ruleset enabled: boolean do
  startstate "core reset"
  begin
    undefine entries;
    for e: EntryIndex do
      entries[e].state := FREE;
    endfor;
    for b: BufferIndex do
      for w: WordIndex do
        memory[b][w] := T_RESET;
      endfor;
    endfor;
    undefine clients;
    for c: Writer do
      clients[c].state := W_IDLE;
    endfor;
    reset_scheduler();
    undefine frames;
    for e: EntryIndex do
      frames[e].state := F_NONE;
    endfor;
    poc := NO_SNAPSHOT;
    pe_clear := false;
    channel_enabled := enabled;
    era := false;
    quiet := false;
  end;
endruleset;

-- PROTOCOL CORE

-- A restart takes far longer than the path of a report, so every report
-- has been taken by the time the POC is back in normal active.
rule "POC reaches normal active"
  !quiet & poc != ACTIVE & !pe_clear & codec_empty()
==>
begin
  poc := ACTIVE;
  era := !era;
end;

rule "POC leaves normal active"
  !quiet & poc = ACTIVE
==>
begin
  poc := NOT_ACTIVE;
  start_flush();
end;

rule "pe reset asserted"
  !quiet & !pe_clear
==>
begin
  pe_clear := true;
  poc := NO_SNAPSHOT;
  start_flush();
end;

rule "pe reset released"
  pe_clear
==>
begin
  pe_clear := false;
end;

-- COPY AND INGRESS

ruleset c: Writer; b: BufferIndex; bad: boolean do
  rule "job arrives"
    !quiet & clients[c].state = W_IDLE & (c = INGRESS | !bad)
  ==>
  begin
    alias client: clients[c] do
      client.state := W_CLAIM;
      client.buffer := b;
      client.malformed := bad;
    endalias;
  end;
endruleset;

ruleset c: Writer; e: EntryIndex do
  rule "deadline grants claim"
    clients[c].state = W_CLAIM & !in_use(e) & !claim_refused(c)
  ==>
  begin
    alias client: clients[c] do
      client.state := W_ANSWER;
      client.ok := true;
      client.entry := e;
      entries[e].state := CLAIMED;
      entries[e].owner := c;
      entries[e].buffer := client.buffer;
      entries[e].era := era;
      entries[e].flushed := false;
      entries[e].host_written := false;
    endalias;
  end;
endruleset;

ruleset c: Writer do
  rule "deadline refuses claim"
    clients[c].state = W_CLAIM & (table_full() | claim_refused(c))
  ==>
  begin
    cover "claim refused busy" buffer_busy(clients[c].buffer);
    clients[c].state := W_ANSWER;
    clients[c].ok := false;
  end;

  rule "claim answer taken"
    clients[c].state = W_ANSWER
  ==>
  begin
    if clients[c].ok then
      clients[c].state := W_WRITE;
      clients[c].written := 0;
    else
      release_client(c);
    endif;
  end;

  rule "buffer word written"
    clients[c].state = W_WRITE & clients[c].written < WORDS
  ==>
  begin
    alias client: clients[c] do
      for e: EntryIndex do
        if entries[e].state = PENDING | entries[e].state = TRANSMITTING then
          if entries[e].buffer = client.buffer then
            error "write into a pending or transmitting buffer";
          endif;
        endif;
      endfor;
      if !(entries[client.entry].state = CLAIMED & entries[client.entry].owner = c
           & entries[client.entry].buffer = client.buffer) then
        error "write without a claimed entry";
      endif;
      memory[client.buffer][client.written] := owner_tag(c);
      client.written := client.written + 1;
    endalias;
  end;

  rule "last word written"
    clients[c].state = W_WRITE & clients[c].written = WORDS & !clients[c].malformed
  ==>
  begin
    clients[c].state := (c = COPY ? W_LOG : W_COMMIT);
  end;

  rule "deadline takes commit"
    clients[c].state = W_COMMIT
  ==>
  begin
    alias entry: entries[clients[c].entry] do
      if !(entry.state = CLAIMED & entry.owner = c) then
        error "commit for an entry that the committer does not hold";
      endif;
      for w: WordIndex do
        if memory[entry.buffer][w] != owner_tag(c) & !entry.host_written then
          error "commit of a buffer that holds other data";
        endif;
      endfor;
      cover "commit of a flushed entry" entry.flushed;
      cover "commit after a host write" entry.host_written;
      if entry.flushed then
        retire(clients[c].entry);
      else
        entry.state := PENDING;
      endif;
    endalias;
    release_client(c);
  end;
endruleset;

-- Copy logs the routed PDU before it commits.
rule "copy routed log written"
  clients[COPY].state = W_LOG
==>
begin
  clients[COPY].state := W_COMMIT;
end;

rule "ingress frame ends early or late"
  clients[INGRESS].state = W_WRITE & clients[INGRESS].malformed
==>
begin
  clients[INGRESS].state := W_ABORT;
end;

rule "deadline takes abort"
  clients[INGRESS].state = W_ABORT
==>
begin
  alias entry: entries[clients[INGRESS].entry] do
    if !(entry.state = CLAIMED & entry.owner = INGRESS) then
      error "abort for an entry that ingress does not hold";
    endif;
    cover "abort of a flushed entry" entry.flushed;
  endalias;
  free_entry(clients[INGRESS].entry);
  release_client(INGRESS);
end;

-- HOST

-- Host writes are never blocked. One that lands in a buffer held by an
-- entry may show up in the PDU sent from it, and nowhere else. Writes into
-- a free buffer are left out because the next owner overwrites every word.
ruleset b: BufferIndex; w: WordIndex do
  rule "host writes a buffer word"
    !quiet & buffer_busy(b) & memory[b][w] != T_HOST
  ==>
  begin
    memory[b][w] := T_HOST;
    for e: EntryIndex do
      if in_use(e) then
        if entries[e].buffer = b then
          entries[e].host_written := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- TRANSMIT SCHEDULER

ruleset e: EntryIndex do
  rule "scheduler query hits"
    fetch_active() & scheduler.state = S_IDLE & schedulable(e)
  ==>
  begin
    if entries[e].era != era then
      error "PDU claimed before a restart found by a query";
    endif;
    entries[e].state := TRANSMITTING;
    scheduler.state := S_ANSWER;
    scheduler.hit := true;
    scheduler.entry := e;
  end;
endruleset;

rule "scheduler query misses"
  fetch_active() & scheduler.state = S_IDLE
==>
begin
  scheduler.state := S_ANSWER;
  scheduler.hit := false;
end;

rule "scheduler takes answer"
  scheduler.state = S_ANSWER
==>
begin
  if scheduler.hit then
    if frames[scheduler.entry].state != F_NONE then
      error "second PDU of one entry in the codec";
    endif;
    scheduler.state := S_STREAM;
    scheduler.read := 0;
    scheduler.discarded := false;
    frames[scheduler.entry].state := F_OPEN;
    frames[scheduler.entry].stale := false;
  else
    reset_scheduler();
  endif;
end;

-- Once the codec has reported the PDU, the rest of the stream goes into a
-- frame that is never sent, and the buffer may have a new owner.
rule "scheduler reads a word"
  scheduler.state = S_STREAM & scheduler.read < WORDS
==>
begin
  if !scheduler.discarded then
    alias entry: entries[scheduler.entry] do
      if entry.state != TRANSMITTING then
        error "stream from a buffer whose entry is not transmitting";
      endif;
      if memory[entry.buffer][scheduler.read] != owner_tag(entry.owner) & !entry.host_written then
        error "transmitted word differs from the committed data";
      endif;
    endalias;
  endif;
  scheduler.read := scheduler.read + 1;
end;

rule "scheduler streamed the last word"
  scheduler.state = S_STREAM & scheduler.read = WORDS
==>
begin
  if !scheduler.discarded then
    frames[scheduler.entry].state := F_CLOSED;
  endif;
  reset_scheduler();
end;

-- CODEC

-- A report stands for the codec's outcome as the deadline unit takes it.
-- Sent and not sent retire alike here, and only a PDU whose stream has
-- ended can go out whole. A PDU still being streamed can only be discarded.
ruleset e: EntryIndex do
  rule "deadline takes the report of a PDU"
    frames[e].state != F_NONE
  ==>
  begin
    if entries[e].state = TRANSMITTING then
      cover "sent while the other writer waits on the same buffer"
        frames[e].state = F_CLOSED
        & exists c: Writer do
            clients[c].state = W_CLAIM & clients[c].buffer = entries[e].buffer
          endexists;
      cover "report of a flushed entry" entries[e].flushed;
      cover "not-sent report while the stream runs" frames[e].state = F_OPEN;
      retire(e);
    else
      if !frames[e].stale then
        error "report for an entry that left transmitting without a flush";
      endif;
      cover "report ignored after the flush retire" true;
    endif;
    if scheduler.state = S_STREAM & scheduler.entry = e & frames[e].state = F_OPEN then
      scheduler.discarded := true;
    endif;
    clear_frame(e);
  end;
endruleset;

-- DEADLINE RETIRE

ruleset e: EntryIndex do
  rule "retire missed"
    fetch_active() & schedulable(e)
  ==>
  begin
    retire(e);
  end;

  rule "retire flushed"
    (entries[e].state = PENDING | entries[e].state = TRANSMITTING) & entries[e].flushed
  ==>
  begin
    cover "transmitting entry flushed" entries[e].state = TRANSMITTING;
    retire(e);
  end;
endruleset;

-- PROPERTIES

invariant "one entry per buffer"
  forall e1: EntryIndex do forall e2: EntryIndex do
    (e1 != e2 & in_use(e1) & in_use(e2)) -> entries[e1].buffer != entries[e2].buffer
  endforall endforall;

invariant "one writer per buffer"
  !(clients[COPY].state = W_WRITE & clients[INGRESS].state = W_WRITE
    & clients[COPY].buffer = clients[INGRESS].buffer);

invariant "scheduler holds a transmitting entry"
  (scheduler.state = S_STREAM & !scheduler.discarded)
  -> entries[scheduler.entry].state = TRANSMITTING;

invariant "the codec holds a transmitting entry"
  forall e: EntryIndex do
    ((frames[e].state = F_OPEN | frames[e].state = F_CLOSED) & !frames[e].stale)
    -> entries[e].state = TRANSMITTING
  endforall;

rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

-- Stopping the inputs in any state must bring back an empty table and
-- idle clients. This also stands in for the deadlock check.
liveness "the table drains once the inputs stop"
  quiet & table_empty() & codec_empty() & scheduler.state = S_IDLE
  & (forall c: Writer do clients[c].state = W_IDLE endforall);
