-- ----------------------------------------------------------------------
-- tracker_pipeline.m   Tracker and pointer copies, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and rule choices
-- ----------------------------------------------------------------------

const
  SLICES       : 2;
  TILE_ROWS    : 2;
  POINTERS     : 8;      -- pointers count modulo 8, as the 10-bit ones do modulo 1024
  SIZE         : 3;      -- not a multiple of the tile, so tiles wrap
  VERSIONS     : 2;
  COMMIT_LIMIT : 6;      -- cycles from the slice register to the slice's copy

  -- Each switch holds the rule that the specification states. The other
  -- values are the rejected rules whose counterexamples are kept.
  COPY_BYPASS      : 0;  -- 1: slice copy advanced as the commit leaves the slice
  CHECK_OWN_WR     : 1;  -- 0: packer's free-space check uses the wr copy, not its own pointer

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  slice_t     : 0..SLICES-1;
  pointer_t   : 0..POINTERS-1;
  row_t       : 0..SIZE-1;
  version_t   : 0..VERSIONS-1;
  tile_row_t  : 0..TILE_ROWS-1;
  rows_t      : 0..TILE_ROWS;
  age_t       : 0..COMMIT_LIMIT+1;

  row_state_t : enum { FREE, WRITTEN, FULL, READ };

  bank_row_t : record
    state   : row_state_t;
    version : version_t;
  end;

  item_t : record
    valid   : boolean;
    version : version_t;
    row     : tile_row_t;
  end;

  -- commit or release in a pipeline register, with its age for the check
  event_t : record
    valid : boolean;
    age   : age_t;
  end;

  update_t : record
    valid   : boolean;
    pointer : pointer_t;
    age     : age_t;
  end;

  agent_t : record
    position : pointer_t;
    row      : row_t;
    count    : rows_t;
    version  : version_t;
  end;

-- ----------------------------------------------------------------------
-- State, one entry per register
-- ----------------------------------------------------------------------

var
  -- slice
  pack_lane      : array [slice_t] of item_t;
  unpack_lane    : array [slice_t] of item_t;
  packer         : array [slice_t] of agent_t;
  unpacker       : array [slice_t] of agent_t;
  commit_out     : array [slice_t] of event_t;     -- cycle 0, trk_commit_*
  release_out    : array [slice_t] of event_t;     -- trk_release_*
  copy_wr        : array [slice_t] of pointer_t;   -- cycle 4
  copy_rd        : array [slice_t] of pointer_t;
  banks          : array [slice_t] of array [row_t] of bank_row_t;

  -- tracker
  commit_in      : array [slice_t] of event_t;     -- cycle 1
  release_in     : array [slice_t] of event_t;
  tracker_wr     : array [slice_t] of pointer_t;   -- cycle 2
  tracker_rd     : array [slice_t] of pointer_t;
  wr_updated     : array [slice_t] of event_t;     -- table changed, to broadcast
  rd_updated     : array [slice_t] of event_t;
  tracker_wr_row : array [slice_t] of row_t;
  tracker_rd_row : array [slice_t] of row_t;
  wr_broadcast   : array [slice_t] of update_t;    -- cycle 3, trk_wr_*
  rd_broadcast   : array [slice_t] of update_t;    -- trk_rd_*
  overflow       : boolean;
  underflow      : boolean;

  -- math engine
  pack_version   : version_t;
  pack_row       : tile_row_t;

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

function next_row(row: row_t): row_t;
begin
  return (row + 1) % SIZE;
end;

function older(age: age_t): age_t;
begin
  if age < COMMIT_LIMIT+1 then
    return age + 1;
  endif;
  return age;
end;

procedure clear_item(var item: item_t);
begin
  item.valid := false;
  undefine item.version;
  undefine item.row;
end;

procedure clear_event(var event: event_t);
begin
  event.valid := false;
  undefine event.age;
end;

procedure clear_update(var update: update_t);
begin
  update.valid := false;
  undefine update.pointer;
  undefine update.age;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for s: slice_t do
    clear_item(pack_lane[s]);
    clear_item(unpack_lane[s]);
    packer[s].position := 0;
    packer[s].row := 0;
    packer[s].count := 0;
    undefine packer[s].version;
    unpacker[s].position := 0;
    unpacker[s].row := 0;
    unpacker[s].count := 0;
    unpacker[s].version := 0;
    clear_event(commit_out[s]);
    clear_event(release_out[s]);
    copy_wr[s] := 0;
    copy_rd[s] := 0;
    for r: row_t do
      banks[s][r].state := FREE;
      undefine banks[s][r].version;
    endfor;
    clear_event(commit_in[s]);
    clear_event(release_in[s]);
    tracker_wr[s] := 0;
    tracker_rd[s] := 0;
    tracker_wr_row[s] := 0;
    tracker_rd_row[s] := 0;
    clear_event(wr_updated[s]);
    clear_event(rd_updated[s]);
    clear_update(wr_broadcast[s]);
    clear_update(rd_broadcast[s]);
  endfor;
  overflow := false;
  underflow := false;
  pack_version := 0;
  pack_row := 0;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- The inputs of a cycle are the math engine's pack valid and unpack ready,
-- and for each slice whether its bank port is free for the packer's write
-- and the unpacker's read (fill and drain take the other slots).
ruleset pack_valid: boolean; unpack_ready: boolean;
        write_slot0: boolean; write_slot1: boolean;
        read_slot0: boolean; read_slot1: boolean do
rule "clock"
  true
==>
var
  write_slot     : array [slice_t] of boolean;
  read_slot      : array [slice_t] of boolean;
  old_copy_wr    : array [slice_t] of pointer_t;
  old_copy_rd    : array [slice_t] of pointer_t;
  old_commit_out : array [slice_t] of event_t;
  old_release_out: array [slice_t] of event_t;
  old_commit_in  : array [slice_t] of event_t;
  old_release_in : array [slice_t] of event_t;
  old_wr_bc      : array [slice_t] of update_t;
  old_rd_bc      : array [slice_t] of update_t;
  old_pack_lane  : array [slice_t] of item_t;
  old_unpack_lane: array [slice_t] of item_t;
  new_wr         : pointer_t;
  pointer        : pointer_t;
  row            : row_t;
  free_from      : pointer_t;
begin
  write_slot[0] := write_slot0;
  write_slot[1] := write_slot1;
  read_slot[0] := read_slot0;
  read_slot[1] := read_slot1;
  old_copy_wr := copy_wr;
  old_copy_rd := copy_rd;
  old_commit_out := commit_out;
  old_release_out := release_out;
  old_commit_in := commit_in;
  old_release_in := release_in;
  old_wr_bc := wr_broadcast;
  old_rd_bc := rd_broadcast;
  old_pack_lane := pack_lane;
  old_unpack_lane := unpack_lane;

  -- An unpack beat leaves when every lane holds one
  if unpack_ready & forall s: slice_t do old_unpack_lane[s].valid end then
    for s: slice_t do
      if old_unpack_lane[s].version != old_unpack_lane[0].version
         | old_unpack_lane[s].row != old_unpack_lane[0].row then
        error "unpack lanes out of step";
      endif;
    endfor;
    for s: slice_t do
      clear_item(unpack_lane[s]);
    endfor;
  endif;

  -- Packer: one row a cycle into a row that the rd copy shows free, and
  -- the commit register loads with the tile's last row.
  for s: slice_t do
    clear_event(commit_out[s]);
    if CHECK_OWN_WR = 1 then
      free_from := packer[s].position;
    else
      free_from := old_copy_wr[s];
    endif;
    if write_slot[s] & old_pack_lane[s].valid
       & distance(old_copy_rd[s], advance(free_from, packer[s].count)) < SIZE then
      if old_pack_lane[s].row != packer[s].count then
        error "pack beat out of order";
      endif;
      if packer[s].count = 0 then
        packer[s].version := old_pack_lane[s].version;
      endif;
      row := packer[s].row;
      if banks[s][row].state != FREE then
        error "row written while its data is unread";
      endif;
      banks[s][row].state := WRITTEN;
      banks[s][row].version := old_pack_lane[s].version;
      clear_item(pack_lane[s]);
      packer[s].row := next_row(row);
      packer[s].count := packer[s].count + 1;
      if packer[s].count = TILE_ROWS then
        commit_out[s].valid := true;
        commit_out[s].age := 0;
        packer[s].position := advance(packer[s].position, TILE_ROWS);
        packer[s].count := 0;
        undefine packer[s].version;
        if COPY_BYPASS = 1 then
          copy_wr[s] := packer[s].position;
        endif;
      endif;
    endif;
  endfor;

  -- Unpacker: one row a cycle once the wr copy shows the whole tile
  for s: slice_t do
    clear_event(release_out[s]);
    if read_slot[s] & !unpack_lane[s].valid
       & distance(unpacker[s].position, old_copy_wr[s]) >= TILE_ROWS then
      row := unpacker[s].row;
      if banks[s][row].state != FULL then
        error "row read before its commit";
      endif;
      if banks[s][row].version != unpacker[s].version then
        error "row holds another tile's data";
      endif;
      banks[s][row].state := READ;
      unpack_lane[s].valid := true;
      unpack_lane[s].version := unpacker[s].version;
      unpack_lane[s].row := unpacker[s].count;
      unpacker[s].row := next_row(row);
      unpacker[s].count := unpacker[s].count + 1;
      if unpacker[s].count = TILE_ROWS then
        release_out[s].valid := true;
        release_out[s].age := 0;
        unpacker[s].position := advance(unpacker[s].position, TILE_ROWS);
        unpacker[s].count := 0;
        unpacker[s].version := (unpacker[s].version + 1) % VERSIONS;
      endif;
    endif;
  endfor;

  -- A pack beat goes to every lane at once, into lanes free or being emptied
  if pack_valid & forall s: slice_t do !pack_lane[s].valid end then
    for s: slice_t do
      pack_lane[s].valid := true;
      pack_lane[s].version := pack_version;
      pack_lane[s].row := pack_row;
    endfor;
    if pack_row = TILE_ROWS-1 then
      pack_row := 0;
      pack_version := (pack_version + 1) % VERSIONS;
    else
      pack_row := pack_row + 1;
    endif;
  endif;

  -- Tracker input registers, cycle 1
  for s: slice_t do
    commit_in[s] := old_commit_out[s];
    release_in[s] := old_release_out[s];
    if commit_in[s].valid then
      commit_in[s].age := older(commit_in[s].age);
    endif;
    if release_in[s].valid then
      release_in[s].age := older(release_in[s].age);
    endif;
  endfor;

  -- Broadcast registers, cycle 3, loaded from the tables written a cycle
  -- earlier
  for s: slice_t do
    clear_update(wr_broadcast[s]);
    clear_update(rd_broadcast[s]);
    if wr_updated[s].valid then
      wr_broadcast[s].valid := true;
      wr_broadcast[s].pointer := tracker_wr[s];
      wr_broadcast[s].age := older(wr_updated[s].age);
    endif;
    if rd_updated[s].valid then
      rd_broadcast[s].valid := true;
      rd_broadcast[s].pointer := tracker_rd[s];
      rd_broadcast[s].age := older(rd_updated[s].age);
    endif;
  endfor;

  -- Check and update, cycle 2. All slices in the same cycle; a release is
  -- checked against wr after this cycle's commit of its slice.
  for s: slice_t do
    clear_event(wr_updated[s]);
    clear_event(rd_updated[s]);
    new_wr := tracker_wr[s];
    if old_commit_in[s].valid then
      if distance(tracker_rd[s], tracker_wr[s]) + TILE_ROWS > SIZE then
        overflow := true;
      else
        for i := 0 to TILE_ROWS-1 do
          row := tracker_wr_row[s];
          if banks[s][row].state != WRITTEN then
            error "commit of a row that was not written";
          endif;
          banks[s][row].state := FULL;
          tracker_wr_row[s] := next_row(row);
        endfor;
        new_wr := advance(tracker_wr[s], TILE_ROWS);
        wr_updated[s].valid := true;
        wr_updated[s].age := older(old_commit_in[s].age);
      endif;
    endif;
    if old_release_in[s].valid then
      if TILE_ROWS > distance(tracker_rd[s], new_wr) then
        underflow := true;
      else
        for i := 0 to TILE_ROWS-1 do
          row := tracker_rd_row[s];
          if banks[s][row].state != READ then
            error "release of a row that was not read";
          endif;
          banks[s][row].state := FREE;
          undefine banks[s][row].version;
          tracker_rd_row[s] := next_row(row);
        endfor;
        tracker_rd[s] := advance(tracker_rd[s], TILE_ROWS);
        rd_updated[s].valid := true;
        rd_updated[s].age := older(old_release_in[s].age);
      endif;
    endif;
    tracker_wr[s] := new_wr;
  endfor;

  -- Slice pointer copies, cycle 4. An update may only move a copy forward,
  -- and never past the slice's own pointer.
  for s: slice_t do
    if old_wr_bc[s].valid then
      if old_wr_bc[s].pointer = copy_wr[s]
         | distance(copy_wr[s], old_wr_bc[s].pointer) > distance(copy_wr[s], packer[s].position) then
        error "unexpected wr update";
      endif;
      if older(old_wr_bc[s].age) > COMMIT_LIMIT then
        error "commit reached the copy after more than 6 cycles";
      endif;
      copy_wr[s] := old_wr_bc[s].pointer;
    endif;
    if old_rd_bc[s].valid then
      if old_rd_bc[s].pointer = copy_rd[s]
         | distance(copy_rd[s], old_rd_bc[s].pointer) > distance(copy_rd[s], unpacker[s].position) then
        error "unexpected rd update";
      endif;
      copy_rd[s] := old_rd_bc[s].pointer;
    endif;
  endfor;
end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "no tracker error flag"
  !overflow & !underflow;

invariant "copies never ahead of the tracker"
  forall s: slice_t do
    distance(copy_wr[s], tracker_wr[s]) <= distance(copy_wr[s], packer[s].position)
    & distance(copy_rd[s], tracker_rd[s]) <= distance(copy_rd[s], unpacker[s].position)
  end;

invariant "free space never negative"
  forall s: slice_t do
    distance(tracker_rd[s], tracker_wr[s]) <= SIZE
  end;

-- From every state the pipeline can empty with every row read.
liveness "buffer can drain"
  forall s: slice_t do
    tracker_wr[s] = tracker_rd[s] & copy_wr[s] = tracker_wr[s] & copy_rd[s] = tracker_rd[s]
    & packer[s].count = 0
  end;
