const
  PAIRS: 4;                 -- slot pairs per MTP, 8 slots
  STREAMS: 2;
  WRITES: 4;
  ACTS: 4;

  -- 0 is the design; each other value builds one known fault
  FAULT: 0;
  FAULT_LATE_FLIP: 1;       -- flip one edge late, as slot 0 of the new MTP enters the fetch register
  FAULT_COPY: 2;            -- copy pending into active instead of swapping
  FAULT_WRITE_AT_DETECT: 3; -- let a write through in the cycle ACT is detected
  FAULT_WRITE_AT_FLIP: 4;   -- end the wait at the flip edge instead of after it
  FAULT_NO_DONE_GUARD: 5;   -- perform again while table_done is still high
  FAULT_LIVE_IDS: 6;        -- compare with the stream IDs of the bank selected now, not those fetched

type
  pair_t: 0..PAIRS-1;
  slot_t: 0..2*PAIRS-1;
  id_t: 0..STREAMS;
  stream_t: 0..STREAMS-1;
  bank_t: 0..1;
  position_t: 0..1;
  table_t: array [slot_t] of id_t;
  ids_t: array [position_t] of id_t;
  streams_t: array [stream_t] of id_t;   -- payload ID served by each stream
  select_t: array [stream_t] of array [position_t] of boolean;

var
  -- PIPELINE
  -- Three stages: the bank read, the fetch register and the select register
  read_pair: pair_t;        -- pair whose IDs are read from the bank in this cycle
  read_mtp: bank_t;         -- MTP number of each stage, modulo 2
  read_act: boolean;        -- header of the pair being read is ACT
  fetch_pair: pair_t;
  fetch_mtp: bank_t;
  fetch_act: boolean;
  fetch_ids: ids_t;         -- fetch register, loaded with the pair
  fetch_streams: streams_t; -- stream IDs, loaded with the fetch register from the same bank
  select_pair: pair_t;
  select_mtp: bank_t;
  select_bits: select_t;

  -- TABLES
  bank: array [bank_t] of table_t;
  stream_bank: array [bank_t] of streams_t;
  sel: bank_t;
  act_due: boolean;

  -- TABLE WRITE HANDSHAKE
  table_write: boolean;     -- held by the link-side register block until table_done
  table_stream: boolean;    -- the write is of a stream ID; table_slot then names the stream
  table_slot: slot_t;
  table_id: id_t;
  table_done: boolean;

  -- ENVIRONMENT
  writes_left: 0..WRITES;
  acts_left: 0..ACTS;

  -- REFERENCE
  spec_active: table_t;
  spec_pending: table_t;
  spec_streams_active: streams_t;
  spec_streams_pending: streams_t;
  mtp_table: array [bank_t] of table_t;   -- table in force for each MTP in flight
  mtp_streams: array [bank_t] of streams_t;
  mtp_act: boolean;                       -- the MTP now being read carries ACT
  act_snapshot: table_t;
  act_streams_snapshot: streams_t;
  write_count: 0..2;                      -- times the held write was performed

function expected_select(table: table_t; streams: streams_t; pair: pair_t; position: position_t; stream: stream_t): boolean;
var
  slot: slot_t;
begin
  slot := 2 * pair + position;
  return slot != 0 & streams[stream] != 0 & table[slot] = streams[stream];
end;

procedure clear_streams(var streams: streams_t);
begin
  for s: stream_t do
    streams[s] := 0;
  endfor;
end;

procedure clear_table(var table: table_t);
begin
  for s: slot_t do
    table[s] := 0;
  endfor;
end;

startstate
begin
  read_pair := 0;
  read_mtp := 0;
  read_act := false;
  fetch_pair := PAIRS - 1;
  fetch_mtp := 1;
  fetch_act := false;
  for p: position_t do
    fetch_ids[p] := 0;
  endfor;
  clear_streams(fetch_streams);
  select_pair := PAIRS - 2;
  select_mtp := 1;
  for s: stream_t do
    for p: position_t do
      select_bits[s][p] := false;
    endfor;
  endfor;
  clear_table(bank[0]);
  clear_table(bank[1]);
  clear_streams(stream_bank[0]);
  clear_streams(stream_bank[1]);
  sel := 0;
  act_due := false;
  table_write := false;
  undefine table_stream;
  undefine table_slot;
  undefine table_id;
  table_done := false;
  writes_left := WRITES;
  acts_left := ACTS;
  clear_table(spec_active);
  clear_table(spec_pending);
  clear_table(mtp_table[0]);
  clear_table(mtp_table[1]);
  clear_streams(spec_streams_active);
  clear_streams(spec_streams_pending);
  clear_streams(mtp_streams[0]);
  clear_streams(mtp_streams[1]);
  mtp_act := false;
  undefine act_snapshot;
  undefine act_streams_snapshot;
  write_count := 0;
end;

-- WRITE REQUEST
-- Only slots 1, 2, 6 and 7 are written, the two pairs on either side of
-- the boundary. The middle slots add states and no new timing.

ruleset slot: slot_t; id: id_t do
rule "table_write raised"
  !table_write & writes_left > 0
  & (slot = 1 | slot = 2 | slot = 2 * PAIRS - 2 | slot = 2 * PAIRS - 1)
==>
begin
  writes_left := writes_left - 1;
  table_write := true;
  table_stream := false;
  table_slot := slot;
  table_id := id;
  write_count := 0;
end;
end;

-- A stream-ID write takes the same handshake, with the stream in table_slot

ruleset stream: stream_t; id: id_t do
rule "stream ID write raised"
  !table_write & writes_left > 0
==>
begin
  writes_left := writes_left - 1;
  table_write := true;
  table_stream := true;
  table_slot := stream;
  table_id := id;
  write_count := 0;
end;
end;

-- LINK CLOCK EDGE

ruleset header_act: boolean do
rule "link_clk edge"
  !header_act | (read_pair = PAIRS - 1 & acts_left > 0)
==>
var
  act_detect: boolean;
  flip: boolean;
  perform: boolean;
  fetch: ids_t;
  compare: streams_t;
  fetch_next_streams: streams_t;
  select: select_t;
  previous: table_t;
  previous_streams: streams_t;
begin
  -- Every slot goes to exactly the streams of its MTP's table
  for s: stream_t do
    for p: position_t do
      assert select_bits[s][p] = expected_select(mtp_table[select_mtp], mtp_streams[select_mtp], select_pair, p, s)
        "slot byte steered by the wrong table";
    endfor;
  endfor;

  -- ACT, flip and write permission
  act_detect := fetch_pair = 0 & fetch_act;
  if FAULT = FAULT_LATE_FLIP then
    flip := act_due & read_pair = 0 & fetch_pair = PAIRS - 1;
  else
    flip := (act_due | act_detect) & read_pair = PAIRS - 1;
  endif;
  if FAULT = FAULT_WRITE_AT_DETECT then
    perform := table_write & !table_done & !act_due;
  elsif FAULT = FAULT_WRITE_AT_FLIP then
    perform := table_write & !table_done & (!(act_due | act_detect) | flip);
  elsif FAULT = FAULT_NO_DONE_GUARD then
    perform := table_write & !(act_due | act_detect);
  else
    perform := table_write & !table_done & !(act_due | act_detect);
  endif;
  assert !(perform & flip) "write meets the flip";

  -- Bank read for the fetch register
  for p: position_t do
    fetch[p] := bank[sel][2 * read_pair + p];
  endfor;
  fetch_next_streams := stream_bank[sel];

  -- Stream select from the fetch register
  if FAULT = FAULT_LIVE_IDS then
    compare := stream_bank[sel];
  else
    compare := fetch_streams;
  endif;
  for s: stream_t do
    for p: position_t do
      select[s][p] := (2 * fetch_pair + p != 0) & compare[s] != 0 & fetch_ids[p] = compare[s];
    endfor;
  endfor;

  -- Detection freezes the pending table until the flip
  if act_detect then
    act_snapshot := bank[1 - sel];
    act_streams_snapshot := stream_bank[1 - sel];
  endif;

  -- Pending-table write
  if perform then
    assert write_count = 0 "write performed twice";
    write_count := write_count + 1;
    if table_stream then
      stream_bank[1 - sel][table_slot] := table_id;
      spec_streams_pending[table_slot] := table_id;
    elsif table_slot != 0 then
      bank[1 - sel][table_slot] := table_id;
      spec_pending[table_slot] := table_id;
    endif;
  endif;
  if table_done then
    table_write := false;
    undefine table_stream;
    undefine table_slot;
    undefine table_id;
  endif;
  table_done := perform;

  if flip then
    assert bank[1 - sel] = act_snapshot "pending table changed between ACT and flip";
    assert stream_bank[1 - sel] = act_streams_snapshot "pending table changed between ACT and flip";
    undefine act_snapshot;
    undefine act_streams_snapshot;
    if FAULT = FAULT_COPY then
      bank[sel] := bank[1 - sel];
      stream_bank[sel] := stream_bank[1 - sel];
    else
      sel := 1 - sel;
    endif;
  endif;
  act_due := (act_due | act_detect) & !flip;

  -- Advance the pipeline
  select_pair := fetch_pair;
  select_mtp := fetch_mtp;
  select_bits := select;
  fetch_pair := read_pair;
  fetch_mtp := read_mtp;
  fetch_act := read_act;
  fetch_ids := fetch;
  fetch_streams := fetch_next_streams;

  -- Next pair; a new MTP takes the table that its predecessor's ACT chose
  if read_pair = PAIRS - 1 then
    read_pair := 0;
    read_mtp := 1 - read_mtp;
    if mtp_act then
      previous := spec_active;
      spec_active := spec_pending;
      spec_pending := previous;
      previous_streams := spec_streams_active;
      spec_streams_active := spec_streams_pending;
      spec_streams_pending := previous_streams;
      cover "ACT swaps back to the first table" acts_left = 0 & spec_active != spec_pending;
    endif;
    mtp_table[read_mtp] := spec_active;
    mtp_streams[read_mtp] := spec_streams_active;
    mtp_act := header_act;
    read_act := header_act;
    if header_act then
      acts_left := acts_left - 1;
    endif;
  else
    read_pair := read_pair + 1;
    read_act := false;
  endif;

  cover "write waits for the flip" table_write & (act_due | act_detect);
  cover "slot 1 moves at the boundary" mtp_table[0][1] != mtp_table[1][1] & mtp_table[0][1] != 0 & mtp_table[1][1] != 0;
  cover "a stream changes its ID at the boundary" mtp_streams[0][0] != mtp_streams[1][0] & mtp_streams[0][0] != 0 & mtp_streams[1][0] != 0;
end;
end;

-- PROPERTIES

liveness "held write completes"
  !table_write;
