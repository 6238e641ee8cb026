-- ----------------------------------------------------------------------
-- buffer_protocol.m    Circular-buffer commit, release and link messages
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and rule choices
-- ----------------------------------------------------------------------

const
  SLICES       : 2;
  BUFFERS      : 2;
  TILE_ROWS    : 2;
  POINTERS     : 6;      -- pointers count modulo 6 in place of 1024; 8 shows the row wrap
  MAX_SIZE     : 3;
  NEW_SIZE     : 3;      -- size written by BUF_CFG
  VERSIONS     : 2;
  CHANNEL      : 1;
  FILL_DEPTH   : 2;
  DRAIN_DEPTH  : 1;
  FILL_TILES   : 1;

  PACKED       : 0;      -- buffer of the packer and unpacker
  FILLED       : 1;      -- buffer of the NoC fill writer and drain engine

  -- Each switch holds the rule that the specification states. The other
  -- values are the rejected rules whose counterexamples are kept.
  DONE_AFTER_COPY   : 1; -- 0: job_done as soon as the last commit or release leaves
  ROW_FROM_POINTER  : 0; -- 1: bank row = pointer mod size
  COPY_FIRST        : 0; -- 1: slice copy advanced when the commit leaves
  LINK_RULE         : 0; -- 1: queue kept, full depth credited at link-up, 2: queue emptied at a drop

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  slice_t     : 0..SLICES-1;
  buffer_t    : 0..BUFFERS-1;
  pointer_t   : 0..POINTERS-1;
  row_t       : 0..MAX_SIZE-1;
  size_t      : 2..MAX_SIZE;
  version_t   : 0..VERSIONS-1;
  tile_row_t  : 0..TILE_ROWS-1;
  rows_t      : 0..TILE_ROWS;

  row_state_t : enum { FREE, WRITTEN, FULL, READ };

  bank_row_t : record
    state   : row_state_t;
    version : version_t;
  end;

  event_t : record
    buffer : buffer_t;
    rows   : rows_t;
  end;

  update_t : record
    buffer  : buffer_t;
    pointer : pointer_t;
  end;

  events_t : record
    count : 0..CHANNEL;
    entry : array [0..CHANNEL-1] of event_t;
  end;

  updates_t : record
    count : 0..CHANNEL;
    entry : array [0..CHANNEL-1] of update_t;
  end;

  config_t : record
    valid  : boolean;
    buffer : buffer_t;
    size   : size_t;
  end;

  -- one beat or flit half: version of its tile and row in the tile
  item_t : record
    valid   : boolean;
    version : version_t;
    row     : tile_row_t;
  end;

  agent_state_t : enum { IDLE, RUN, DONE_WAIT };

  agent_t : record
    state    : agent_state_t;
    queued   : boolean;
    position : pointer_t;      -- own pointer, ahead of the copy while updates travel
    row      : row_t;          -- own bank row offset
    count    : rows_t;         -- rows of the tile done
    version  : version_t;      -- consumer: tile expected next
  end;

  copy_t : record
    wr   : pointer_t;
    rd   : pointer_t;
    size : size_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- tracker
  tracker_wr      : array [buffer_t] of array [slice_t] of pointer_t;
  tracker_rd      : array [buffer_t] of array [slice_t] of pointer_t;
  tracker_size    : array [buffer_t] of size_t;
  tracker_wr_row  : array [buffer_t] of array [slice_t] of row_t;
  tracker_rd_row  : array [buffer_t] of array [slice_t] of row_t;

  -- messages between slices and tracker
  commits         : array [slice_t] of events_t;
  releases        : array [slice_t] of events_t;
  wr_updates      : array [slice_t] of updates_t;
  rd_updates      : array [slice_t] of updates_t;
  configs         : array [slice_t] of config_t;

  -- slices
  copies          : array [buffer_t] of array [slice_t] of copy_t;
  producers       : array [buffer_t] of array [slice_t] of agent_t;
  consumers       : array [buffer_t] of array [slice_t] of agent_t;
  banks           : array [buffer_t] of array [slice_t] of array [row_t] of bank_row_t;

  -- math engine streams
  pack_lane       : array [slice_t] of item_t;
  unpack_lane     : array [slice_t] of item_t;
  pack_tiles      : 0..1;
  pack_row        : tile_row_t;
  pack_version    : version_t;

  -- NoC link
  link_up         : boolean;
  fill_queue      : array [0..FILL_DEPTH-1] of item_t;
  fill_count      : 0..FILL_DEPTH;
  fill_lane       : array [slice_t] of item_t;
  fill_owed       : 0..FILL_DEPTH;
  drain_lane      : array [slice_t] of item_t;
  drain_credits   : 0..DRAIN_DEPTH;

  -- router
  router_credits  : 0..FILL_DEPTH;
  router_sent     : tile_row_t;
  router_tiles    : 0..FILL_TILES;
  router_version  : version_t;
  router_owed     : 0..DRAIN_DEPTH;
  router_expected : version_t;
  router_row      : tile_row_t;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function distance(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + POINTERS - first) % POINTERS;
end;

function advance(pointer: pointer_t; rows: rows_t): pointer_t;
begin
  return (pointer + rows) % POINTERS;
end;

function next_row(row: row_t; size: size_t): row_t;
begin
  return (row + 1) % size;
end;

function bank_row(pointer: pointer_t; row: row_t; size: size_t): row_t;
begin
  if ROW_FROM_POINTER = 1 then
    return pointer % size;
  endif;
  return row;
end;

procedure push_event(var channel: events_t; buffer: buffer_t; rows: rows_t);
begin
  assert channel.count < CHANNEL "event channel overflow";
  channel.entry[channel.count].buffer := buffer;
  channel.entry[channel.count].rows := rows;
  channel.count := channel.count + 1;
end;

procedure pop_event(var channel: events_t);
begin
  for i := 0 to CHANNEL-1 do
    if i < CHANNEL-1 then
      channel.entry[i] := channel.entry[i+1];
    endif;
  endfor;
  undefine channel.entry[CHANNEL-1];
  channel.count := channel.count - 1;
end;

procedure push_update(var channel: updates_t; buffer: buffer_t; pointer: pointer_t);
begin
  assert channel.count < CHANNEL "update channel overflow";
  channel.entry[channel.count].buffer := buffer;
  channel.entry[channel.count].pointer := pointer;
  channel.count := channel.count + 1;
end;

procedure pop_update(var channel: updates_t);
begin
  for i := 0 to CHANNEL-1 do
    if i < CHANNEL-1 then
      channel.entry[i] := channel.entry[i+1];
    endif;
  endfor;
  undefine channel.entry[CHANNEL-1];
  channel.count := channel.count - 1;
end;

procedure clear_item(var item: item_t);
begin
  item.valid := false;
  undefine item.version;
  undefine item.row;
end;

procedure reset_agent(var agent: agent_t);
begin
  agent.state := IDLE;
  agent.queued := false;
  agent.position := 0;
  agent.row := 0;
  agent.count := 0;
end;

-- An agent is finished with its job; job_done goes out now or once the
-- slice copy shows the job's last pointer.
procedure finish(var agent: agent_t; copy_pointer: pointer_t);
begin
  if DONE_AFTER_COPY = 0 | copy_pointer = agent.position then
    agent.state := IDLE;
  else
    agent.state := DONE_WAIT;
  endif;
end;

function slice_quiet(b: buffer_t; s: slice_t): boolean;
begin
  return producers[b][s].state = IDLE & !producers[b][s].queued & producers[b][s].count = 0
       & consumers[b][s].state = IDLE & !consumers[b][s].queued
       & !configs[s].valid;
end;

-- What software can see before it writes BUF_CFG: every job on the buffer
-- has signalled job_done, and the NoC has no fill tile outstanding.
function buffer_quiet(b: buffer_t): boolean;
begin
  for s: slice_t do
    if !slice_quiet(b, s) then
      return false;
    endif;
    if b = FILLED & (fill_lane[s].valid | drain_lane[s].valid) then
      return false;
    endif;
    if b = PACKED & (pack_lane[s].valid | unpack_lane[s].valid) then
      return false;
    endif;

    -- the fill writer is no job, so software waits for its last commit
    if b = FILLED & copies[b][s].wr != producers[b][s].position then
      return false;
    endif;
  endfor;
  if b = FILLED then
    return router_tiles = 0 & fill_count = 0;
  endif;
  return pack_tiles = 0;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for b: buffer_t do
    tracker_size[b] := MAX_SIZE;
    for s: slice_t do
      tracker_wr[b][s] := 0;
      tracker_rd[b][s] := 0;
      tracker_wr_row[b][s] := 0;
      tracker_rd_row[b][s] := 0;
      copies[b][s].wr := 0;
      copies[b][s].rd := 0;
      copies[b][s].size := MAX_SIZE;
      reset_agent(producers[b][s]);
      reset_agent(consumers[b][s]);
      consumers[b][s].version := 0;
      undefine producers[b][s].version;
      for r: row_t do
        banks[b][s][r].state := FREE;
        undefine banks[b][s][r].version;
      endfor;
    endfor;
  endfor;

  for s: slice_t do
    commits[s].count := 0;
    releases[s].count := 0;
    wr_updates[s].count := 0;
    rd_updates[s].count := 0;
    undefine commits[s].entry;
    undefine releases[s].entry;
    undefine wr_updates[s].entry;
    undefine rd_updates[s].entry;
    configs[s].valid := false;
    undefine configs[s].buffer;
    undefine configs[s].size;
    clear_item(pack_lane[s]);
    clear_item(unpack_lane[s]);
    clear_item(fill_lane[s]);
    clear_item(drain_lane[s]);
  endfor;

  pack_tiles := 0;
  pack_row := 0;
  pack_version := 0;

  link_up := false;
  for i := 0 to FILL_DEPTH-1 do
    clear_item(fill_queue[i]);
  endfor;
  fill_count := 0;
  fill_owed := 0;
  drain_credits := 0;

  router_credits := 0;
  router_sent := 0;
  router_tiles := 0;
  router_version := 0;
  router_owed := 0;
  router_expected := 0;
  router_row := 0;
end;

-- ----------------------------------------------------------------------
-- Jobs and configuration from the register ring
-- ----------------------------------------------------------------------

-- Jobs reach every slice in the order of the ring writes, after any
-- configuration written before them. To keep the state space within five
-- minutes, work on one buffer starts only while the other is quiet.
rule "pack job"
  pack_tiles < 1
  & buffer_quiet(FILLED)
  & forall s: slice_t do producers[PACKED][s].state = IDLE & !producers[PACKED][s].queued & !configs[s].valid end
==>
begin
  for s: slice_t do
    producers[PACKED][s].queued := true;
  endfor;
  pack_tiles := pack_tiles + 1;
end;

ruleset b: buffer_t do
  rule "consumer job"
    forall s: slice_t do consumers[b][s].state = IDLE & !consumers[b][s].queued & !configs[s].valid end
    & buffer_quiet(BUFFERS-1-b)
  ==>
  begin
    for s: slice_t do
      consumers[b][s].queued := true;
    endfor;
  end;
end;

ruleset b: buffer_t; size: NEW_SIZE..NEW_SIZE do
  rule "write BUF_CFG"
    buffer_quiet(b)
    & forall s: slice_t do !configs[s].valid end
  ==>
  begin
    tracker_size[b] := size;
    for s: slice_t do
      tracker_wr[b][s] := 0;
      tracker_rd[b][s] := 0;
      tracker_wr_row[b][s] := 0;
      tracker_rd_row[b][s] := 0;
      configs[s].valid := true;
      configs[s].buffer := b;
      configs[s].size := size;

      -- rows left unread are discarded with the old configuration
      for r: row_t do
        banks[b][s][r].state := FREE;
        undefine banks[b][s][r].version;
      endfor;
      if b = PACKED then
        consumers[b][s].version := pack_version;
      else
        consumers[b][s].version := router_version;
      endif;
    endfor;
    if b = FILLED then
      router_expected := router_version;
    endif;
  end;
end;

ruleset s: slice_t do
  rule "slice takes configuration"
    configs[s].valid
  ==>
  var b: buffer_t;
  begin
    b := configs[s].buffer;
    if producers[b][s].state != IDLE | consumers[b][s].state != IDLE
       | producers[b][s].count != 0
       | copies[b][s].wr != producers[b][s].position
       | copies[b][s].rd != consumers[b][s].position then
      error "configuration reaches a slice with the buffer in use";
    endif;
    copies[b][s].wr := 0;
    copies[b][s].rd := 0;
    copies[b][s].size := configs[s].size;
    producers[b][s].position := 0;
    producers[b][s].row := 0;
    consumers[b][s].position := 0;
    consumers[b][s].row := 0;
    configs[s].valid := false;
    undefine configs[s].buffer;
    undefine configs[s].size;
  end;
end;

-- ----------------------------------------------------------------------
-- Pack stream and packer (buffer PACKED)
-- ----------------------------------------------------------------------

rule "pack stream beat"
  pack_tiles > 0
  & forall s: slice_t do !pack_lane[s].valid end
==>
begin
  for s: slice_t do
    pack_lane[s].valid := true;
    pack_lane[s].version := pack_version;
    pack_lane[s].row := pack_row;
  endfor;
  if pack_row = TILE_ROWS-1 then
    pack_row := 0;
    pack_version := (pack_version + 1) % VERSIONS;
    pack_tiles := pack_tiles - 1;
  else
    pack_row := pack_row + 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Producers: packer and fill writer
-- ----------------------------------------------------------------------

ruleset b: buffer_t; s: slice_t do
  rule "producer starts job"
    b = PACKED & producers[b][s].state = IDLE & producers[b][s].queued
  ==>
  begin
    producers[b][s].state := RUN;
    producers[b][s].queued := false;
    producers[b][s].count := 0;
  end;

  -- A row is written once the rd copy shows it free. The check counts the
  -- rows of this tile already written, which the tracker has not seen.
  rule "producer writes row"
    (b = PACKED -> producers[b][s].state = RUN & pack_lane[s].valid)
    & (b = FILLED -> fill_lane[s].valid)
    & producers[b][s].count < TILE_ROWS
    & distance(copies[b][s].rd, advance(producers[b][s].position, producers[b][s].count)) < copies[b][s].size
  ==>
  var item: item_t;
      pointer: pointer_t;
      row: row_t;
  begin
    if b = PACKED then
      item := pack_lane[s];
      clear_item(pack_lane[s]);
    else
      item := fill_lane[s];
      clear_item(fill_lane[s]);
    endif;
    if item.row != producers[b][s].count then
      error "row arrives out of order at the producer";
    endif;
    if producers[b][s].count = 0 then
      producers[b][s].version := item.version;
    elsif producers[b][s].version != item.version then
      error "rows of two tiles mixed in one tile";
    endif;

    pointer := advance(producers[b][s].position, producers[b][s].count);
    row := bank_row(pointer, producers[b][s].row, copies[b][s].size);
    if banks[b][s][row].state != FREE then
      error "row written while its data is unread";
    endif;
    banks[b][s][row].state := WRITTEN;
    banks[b][s][row].version := item.version;
    producers[b][s].row := next_row(producers[b][s].row, copies[b][s].size);
    producers[b][s].count := producers[b][s].count + 1;
  end;

  rule "producer commits tile"
    producers[b][s].count = TILE_ROWS
    & commits[s].count < CHANNEL
  ==>
  begin
    push_event(commits[s], b, TILE_ROWS);
    producers[b][s].position := advance(producers[b][s].position, TILE_ROWS);
    producers[b][s].count := 0;
    undefine producers[b][s].version;
    if COPY_FIRST = 1 then
      copies[b][s].wr := producers[b][s].position;
    endif;
    if b = PACKED then
      finish(producers[b][s], copies[b][s].wr);
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Consumers: unpacker and drain engine
-- ----------------------------------------------------------------------

ruleset b: buffer_t; s: slice_t do
  rule "consumer starts job"
    consumers[b][s].state = IDLE & consumers[b][s].queued
  ==>
  begin
    consumers[b][s].state := RUN;
    consumers[b][s].queued := false;
    consumers[b][s].count := 0;
  end;

  -- The whole tile must show in the wr copy before its first row is read.
  rule "consumer reads row"
    consumers[b][s].state = RUN
    & consumers[b][s].count < TILE_ROWS
    & distance(consumers[b][s].position, copies[b][s].wr) >= TILE_ROWS
    & (b = PACKED -> !unpack_lane[s].valid)
    & (b = FILLED -> !drain_lane[s].valid)
  ==>
  var pointer: pointer_t;
      row: row_t;
      item: item_t;
  begin
    pointer := advance(consumers[b][s].position, consumers[b][s].count);
    row := bank_row(pointer, consumers[b][s].row, copies[b][s].size);
    if banks[b][s][row].state != FULL then
      error "row read before its commit";
    endif;
    if banks[b][s][row].version != consumers[b][s].version then
      error "row holds another tile's data";
    endif;
    banks[b][s][row].state := READ;
    item.valid := true;
    item.version := banks[b][s][row].version;
    item.row := consumers[b][s].count;
    if b = PACKED then
      unpack_lane[s] := item;
    else
      drain_lane[s] := item;
    endif;
    consumers[b][s].row := next_row(consumers[b][s].row, copies[b][s].size);
    consumers[b][s].count := consumers[b][s].count + 1;
  end;

  rule "consumer releases tile"
    consumers[b][s].state = RUN
    & consumers[b][s].count = TILE_ROWS
    & releases[s].count < CHANNEL
  ==>
  begin
    push_event(releases[s], b, TILE_ROWS);
    consumers[b][s].position := advance(consumers[b][s].position, TILE_ROWS);
    consumers[b][s].count := 0;
    consumers[b][s].version := (consumers[b][s].version + 1) % VERSIONS;
    finish(consumers[b][s], copies[b][s].rd);
  end;
end;

rule "unpack stream beat"
  forall s: slice_t do unpack_lane[s].valid end
==>
begin
  for s: slice_t do
    if unpack_lane[s].version != unpack_lane[0].version
       | unpack_lane[s].row != unpack_lane[0].row then
      error "unpack lanes out of step";
    endif;
  endfor;
  for s: slice_t do
    clear_item(unpack_lane[s]);
  endfor;
end;

-- ----------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------

ruleset s: slice_t do
  rule "tracker applies commit"
    commits[s].count > 0
    & wr_updates[s].count < CHANNEL
  ==>
  var b: buffer_t;
      rows: rows_t;
      row: row_t;
      pointer: pointer_t;
  begin
    b := commits[s].entry[0].buffer;
    rows := commits[s].entry[0].rows;
    pop_event(commits[s]);
    if distance(tracker_rd[b][s], tracker_wr[b][s]) + rows > tracker_size[b] then
      error "tracker overflow flag set";
    endif;
    for i := 0 to TILE_ROWS-1 do
      if i < rows then
        pointer := advance(tracker_wr[b][s], i);
        row := bank_row(pointer, tracker_wr_row[b][s], tracker_size[b]);
        if banks[b][s][row].state != WRITTEN then
          error "commit of a row that was not written";
        endif;
        banks[b][s][row].state := FULL;
        tracker_wr_row[b][s] := next_row(tracker_wr_row[b][s], tracker_size[b]);
      endif;
    endfor;
    tracker_wr[b][s] := advance(tracker_wr[b][s], rows);
    push_update(wr_updates[s], b, tracker_wr[b][s]);
  end;

  rule "tracker applies release"
    releases[s].count > 0
    & rd_updates[s].count < CHANNEL
  ==>
  var b: buffer_t;
      rows: rows_t;
      row: row_t;
      pointer: pointer_t;
  begin
    b := releases[s].entry[0].buffer;
    rows := releases[s].entry[0].rows;
    pop_event(releases[s]);
    if rows > distance(tracker_rd[b][s], tracker_wr[b][s]) then
      error "tracker underflow flag set";
    endif;
    for i := 0 to TILE_ROWS-1 do
      if i < rows then
        pointer := advance(tracker_rd[b][s], i);
        row := bank_row(pointer, tracker_rd_row[b][s], tracker_size[b]);
        if banks[b][s][row].state != READ then
          error "release of a row that was not read";
        endif;
        banks[b][s][row].state := FREE;
        undefine banks[b][s][row].version;
        tracker_rd_row[b][s] := next_row(tracker_rd_row[b][s], tracker_size[b]);
      endif;
    endfor;
    tracker_rd[b][s] := advance(tracker_rd[b][s], rows);
    push_update(rd_updates[s], b, tracker_rd[b][s]);
  end;

  -- An update may only move the copy forward, and never past the slice's
  -- own pointer.
  rule "slice takes wr update"
    wr_updates[s].count > 0
  ==>
  var b: buffer_t;
      pointer: pointer_t;
  begin
    b := wr_updates[s].entry[0].buffer;
    pointer := wr_updates[s].entry[0].pointer;
    pop_update(wr_updates[s]);
    if COPY_FIRST = 0 then
      if pointer = copies[b][s].wr
         | distance(copies[b][s].wr, pointer) > distance(copies[b][s].wr, producers[b][s].position) then
        error "unexpected wr update";
      endif;
      copies[b][s].wr := pointer;
    endif;
    if producers[b][s].state = DONE_WAIT & copies[b][s].wr = producers[b][s].position then
      producers[b][s].state := IDLE;
    endif;
  end;

  rule "slice takes rd update"
    rd_updates[s].count > 0
  ==>
  var b: buffer_t;
      pointer: pointer_t;
  begin
    b := rd_updates[s].entry[0].buffer;
    pointer := rd_updates[s].entry[0].pointer;
    pop_update(rd_updates[s]);
    if pointer = copies[b][s].rd
       | distance(copies[b][s].rd, pointer) > distance(copies[b][s].rd, consumers[b][s].position) then
      error "unexpected rd update";
    endif;
    copies[b][s].rd := pointer;
    if consumers[b][s].state = DONE_WAIT & copies[b][s].rd = consumers[b][s].position then
      consumers[b][s].state := IDLE;
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- NoC link
-- ----------------------------------------------------------------------

-- Software starts a fill only after the BUF_CFG write has been answered,
-- which is after every slice took the configuration.
rule "router queues fill tile"
  router_tiles < FILL_TILES
  & buffer_quiet(PACKED)
  & forall s: slice_t do !configs[s].valid end
==>
begin
  router_tiles := router_tiles + 1;
end;

-- Both sides drop their credits. The DMU keeps its fill queue and the
-- slices their flit counts. The router drops the link only between tiles
-- and resends nothing.
rule "link goes down"
  link_up
  & router_sent = 0
==>
begin
  link_up := false;
  router_credits := 0;
  router_owed := 0;
  fill_owed := 0;
  drain_credits := 0;

  if LINK_RULE = 2 then
    for i := 0 to FILL_DEPTH-1 do
      clear_item(fill_queue[i]);
    endfor;
    fill_count := 0;
  endif;
end;

-- The DMU owes a credit for each free queue entry, and the router grants
-- its own depth for the drain.
rule "link comes up"
  !link_up
==>
begin
  link_up := true;
  if LINK_RULE = 1 then
    fill_owed := FILL_DEPTH;
  else
    fill_owed := FILL_DEPTH - fill_count;
  endif;
  router_owed := DRAIN_DEPTH;
end;

rule "router sends fill flit"
  link_up
  & router_credits > 0
  & router_tiles > 0
==>
var item: item_t;
begin
  item.valid := true;
  item.version := router_version;
  item.row := router_sent;
  router_credits := router_credits - 1;
  if fill_count = FILL_DEPTH then
    error "fill flit without a free queue entry";
  endif;
  fill_queue[fill_count] := item;
  fill_count := fill_count + 1;

  if router_sent = TILE_ROWS-1 then
    router_sent := 0;
    router_tiles := router_tiles - 1;
    router_version := (router_version + 1) % VERSIONS;
  else
    router_sent := router_sent + 1;
  endif;
end;

-- The queue goes on feeding the slices while the link is down. An entry
-- freed then is credited at link-up as a free entry.
rule "fill queue feeds slices"
  fill_count > 0
  & forall s: slice_t do !fill_lane[s].valid end
==>
begin
  for s: slice_t do
    fill_lane[s] := fill_queue[0];
  endfor;
  for i := 0 to FILL_DEPTH-2 do
    fill_queue[i] := fill_queue[i+1];
  endfor;
  clear_item(fill_queue[FILL_DEPTH-1]);
  fill_count := fill_count - 1;
  if link_up then
    fill_owed := fill_owed + 1;
  endif;
end;

rule "fill credit returns"
  link_up
  & fill_owed > 0
==>
begin
  if router_credits = FILL_DEPTH then
    error "fill credit beyond the queue depth";
  endif;
  router_credits := router_credits + 1;
  fill_owed := fill_owed - 1;
end;

rule "drain flit leaves"
  link_up
  & drain_credits > 0
  & forall s: slice_t do drain_lane[s].valid end
==>
begin
  for s: slice_t do
    if drain_lane[s].version != router_expected | drain_lane[s].row != router_row then
      error "drain flit out of order";
    endif;
    clear_item(drain_lane[s]);
  endfor;
  if router_row = TILE_ROWS-1 then
    router_row := 0;
    router_expected := (router_expected + 1) % VERSIONS;
  else
    router_row := router_row + 1;
  endif;
  drain_credits := drain_credits - 1;
  router_owed := router_owed + 1;
end;

rule "drain credit returns"
  link_up
  & router_owed > 0
==>
begin
  if drain_credits = DRAIN_DEPTH then
    error "drain credit beyond the router's depth";
  endif;
  router_owed := router_owed - 1;
  drain_credits := drain_credits + 1;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

-- Progress is left to the checker's deadlock search, because a liveness
-- proof over this state space runs past five minutes.
invariant "fill credits add up while the link is up"
  link_up -> router_credits + fill_owed + fill_count = FILL_DEPTH;

invariant "copy never ahead of the tracker"
  forall b: buffer_t do forall s: slice_t do
    (COPY_FIRST = 0 & !configs[s].valid) ->
      (distance(copies[b][s].wr, tracker_wr[b][s]) <= distance(copies[b][s].wr, producers[b][s].position)
       & distance(copies[b][s].rd, tracker_rd[b][s]) <= distance(copies[b][s].rd, consumers[b][s].position))
  end end;
