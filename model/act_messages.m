const
  ENTRIES: 1;
  STREAMS: 2;
  PACKETS: 2;
  ACTS: 2;
  LINK_RESETS: 2;
  OUT_RESETS: 1;

  -- 0 is the design; each other value builds one known fault
  FAULT: 0;
  FAULT_EARLY_SERVICE: 1;   -- serve during the link flush, with no low request seen since reset
  FAULT_NO_ECHO: 2;         -- a reset state clears without waiting for its echo
  FAULT_COPY: 3;            -- copy pending into active instead of swapping
  FAULT_NO_WAIT: 4;         -- perform a write between ACT and flip
  FAULT_ARM_IN_FLUSH: 5;    -- arm only on a low request seen outside flush
  FAULT_ANY_RATIO: 6;       -- let either clock run any number of edges ahead of the other

type
  entry_t: 0..ENTRIES-1;
  id_t: 0..STREAMS;
  bank_t: 0..1;
  table_t: array [entry_t] of id_t;
  op_t: enum { WRITE, READ };
  out_fsm_t: enum { OUT_IDLE, OUT_ACCESS, OUT_WAIT };
  link_fsm_t: enum { LINK_IDLE, LINK_TABLE_WRITE, LINK_ACKNOWLEDGE };
  packet_t: 0..PACKETS;
  count_t: 0..2;
  hold_t: 0..3;                      -- 3 reset pin low, 2 and 1 synchronizer, 0 running

var
  -- CLOCKS
  -- 135 MHz against 140 MHz: the link clock never gives two edges without an
  -- output edge between them, and the output clock never gives three.
  link_run: 0..1;                    -- link edges since the last output edge
  out_run: 0..2;                     -- output edges since the last link edge

  -- LINK DOMAIN
  link_hold: hold_t;
  link_state: boolean;               -- own reset state, held until echoed
  link_flush: boolean;
  out_ack: boolean;                  -- echo of out_in_reset, to the output side
  out_in_reset: boolean;             -- synchronizer output
  out_in_reset_late: boolean;
  link_echo: boolean;                -- synchronizer output
  link_echo_late: boolean;
  request_seen: boolean;             -- synchronizer output
  request_seen_late: boolean;
  armed: boolean;                    -- request seen low since reset
  link_fsm: link_fsm_t;
  access_acknowledge: boolean;
  access_read_data: id_t;            -- no reset
  bank: array [bank_t] of table_t;
  sel: bank_t;
  act_due: boolean;

  -- OUTPUT DOMAIN
  out_hold: hold_t;
  out_state: boolean;
  out_flush: boolean;
  link_ack: boolean;                 -- echo of link_in_reset, to the link side
  link_in_reset: boolean;            -- synchronizer output
  link_in_reset_late: boolean;
  out_echo: boolean;                 -- synchronizer output
  out_echo_late: boolean;
  acknowledge_seen: boolean;         -- synchronizer output
  acknowledge_seen_late: boolean;
  awaiting_release: boolean;
  out_fsm: out_fsm_t;
  access_request: boolean;
  access_op: op_t;                   -- request fields, no reset, change only at an issue
  access_entry: entry_t;
  access_data: id_t;
  packet_op: op_t;                   -- packet being served
  packet_entry: entry_t;
  packet_data: id_t;

  -- ENVIRONMENT
  packets_left: packet_t;
  acts_left: 0..ACTS;
  link_resets_left: 0..LINK_RESETS;
  out_resets_left: 0..OUT_RESETS;
  quiet: boolean;                    -- no further stimulus, resets may still be released

  -- REFERENCE
  spec_active: table_t;
  spec_pending: table_t;
  act_snapshot: table_t;             -- pending table as the ACT found it
  access_open: boolean;              -- issued and not answered
  access_abandoned: boolean;         -- cut by out_rst_n, no answer will come
  access_done: count_t;              -- times performed
  access_erased: boolean;            -- performed, then cleared by link_rst_n
  access_rvalue: id_t;               -- pending entry when the read was performed
  issued: packet_t;                  -- tag of the last issue
  accepted: packet_t;                -- tag of the access the link side took

procedure sample(var view: boolean; var late: boolean; source: boolean; take: boolean);
begin
  -- A view may trail its source by one extra receiver cycle, as two
  -- synchronizers of one source can resolve a cycle apart.
  if view = source then
    late := false;
  elsif take | late then
    view := source;
    late := false;
  else
    late := true;
  endif;
end;

procedure clear_table(var table: table_t);
begin
  for e: entry_t do
    table[e] := 0;
  endfor;
end;

procedure reset_link();
begin
  link_state := true;
  link_flush := true;
  out_ack := false;
  out_in_reset := false;
  out_in_reset_late := false;
  link_echo := false;
  link_echo_late := false;
  request_seen := (FAULT != FAULT_EARLY_SERVICE);
  request_seen_late := false;
  armed := false;
  link_fsm := LINK_IDLE;
  undefine accepted;
  access_acknowledge := false;
  clear_table(bank[0]);
  clear_table(bank[1]);
  sel := 0;
  act_due := false;
  undefine act_snapshot;
  clear_table(spec_active);
  clear_table(spec_pending);
end;

procedure reset_out();
begin
  out_state := true;
  out_flush := true;
  link_ack := false;
  link_in_reset := false;
  link_in_reset_late := false;
  out_echo := false;
  out_echo_late := false;
  acknowledge_seen := true;
  acknowledge_seen_late := false;
  awaiting_release := true;
  out_fsm := OUT_IDLE;
  access_request := false;
  undefine packet_op;
  undefine packet_entry;
  undefine packet_data;
end;

procedure perform();
begin
  assert accepted = issued "request fields changed under a held request";
  undefine accepted;
  assert access_open | access_abandoned "access performed after its answer";
  assert access_done = 0 "access performed twice";
  access_done := access_done + 1;
  cover "access cut by out_rst_n performed" access_abandoned;
  if access_op = WRITE then
    bank[1 - sel][access_entry] := access_data;
    spec_pending[access_entry] := access_data;
  else
    access_read_data := bank[1 - sel][access_entry];
    access_rvalue := spec_pending[access_entry];
  endif;
end;

procedure answer(issued_access: boolean; ok: boolean; rdata: id_t);
begin
  if issued_access then
    assert access_open "answer with no access open";
    if ok then
      assert access_done = 1 "access answered OK but not performed";
      if access_op = READ then
        assert rdata = access_rvalue "read data differs from the table";
        undefine access_read_data;
        cover "read returns a swapped-in entry" rdata != 0 & spec_active[access_entry] = 0;
      else
        cover "write answered OK" true;
      endif;
    else
      assert access_done = 0 | access_erased "access answered as error but performed";
      cover "performed access erased and answered as error" access_erased;
      cover "issued access cut before it was performed" access_done = 0;
    endif;
    access_open := false;
    undefine access_rvalue;
  else
    cover "access refused during link reset" true;
  endif;
  out_fsm := OUT_IDLE;
  undefine packet_op;
  undefine packet_entry;
  undefine packet_data;
end;

startstate
begin
  link_run := 0;
  out_run := 0;
  link_hold := 3;
  reset_link();
  undefine access_read_data;
  out_hold := 3;
  reset_out();
  undefine access_op;
  undefine access_entry;
  undefine access_data;
  packets_left := PACKETS;
  acts_left := ACTS;
  link_resets_left := LINK_RESETS;
  out_resets_left := OUT_RESETS;
  quiet := false;
  access_open := false;
  access_abandoned := false;
  access_done := 0;
  access_erased := false;
  undefine access_rvalue;
  issued := PACKETS;
  undefine accepted;
end;

-- RESETS

rule "link_rst_n asserted"
  link_hold != 3 & link_resets_left > 0 & !quiet
==>
begin
  link_hold := 3;
  link_resets_left := link_resets_left - 1;
  if access_done > 0 then
    access_erased := true;
  endif;
  reset_link();
end;

rule "link_rst_n released"
  link_hold = 3
==>
begin
  link_hold := 2;
end;

rule "out_rst_n asserted"
  out_hold != 3 & out_resets_left > 0 & !quiet
==>
begin
  out_hold := 3;
  out_resets_left := out_resets_left - 1;
  if access_open then
    access_open := false;
    access_abandoned := true;
  endif;
  reset_out();
end;

rule "out_rst_n released"
  out_hold = 3
==>
begin
  out_hold := 2;
end;

-- LINK CLOCK EDGE

rule "link_clk edge in reset"
  link_hold != 0 & (link_run = 0 | FAULT = FAULT_ANY_RATIO)
==>
begin
  link_run := (FAULT = FAULT_ANY_RATIO ? 0 : 1);
  out_run := 0;
  if link_hold < 3 then
    link_hold := link_hold - 1;
  endif;
end;

ruleset take_request: boolean; take_out: boolean; take_echo: boolean do
rule "link_clk edge"
  link_hold = 0 & (link_run = 0 | FAULT = FAULT_ANY_RATIO)
  & (!quiet | take_request & take_out & take_echo)
==>
var
  next_state: boolean;
  next_flush: boolean;
  next_out_ack: boolean;
  next_armed: boolean;
begin
  link_run := (FAULT = FAULT_ANY_RATIO ? 0 : 1);
  out_run := 0;

  -- Reset states and flush
  if FAULT = FAULT_NO_ECHO then
    next_state := false;
  else
    next_state := link_state & !link_echo;
  endif;
  next_flush := link_state | link_echo | out_in_reset;
  next_out_ack := out_in_reset & link_flush;

  if FAULT = FAULT_ARM_IN_FLUSH then
    next_armed := (armed & !link_flush) | (!request_seen & !link_flush);
  else
    next_armed := armed | !request_seen;
  endif;

  -- Request sequence
  if link_flush & !(FAULT = FAULT_EARLY_SERVICE & link_fsm = LINK_IDLE & request_seen) then
    undefine accepted;
    link_fsm := LINK_IDLE;
    access_acknowledge := false;
  else
    switch link_fsm
    case LINK_IDLE:
      if request_seen & armed then
        accepted := issued;
        if access_op = WRITE then
          link_fsm := LINK_TABLE_WRITE;
        else
          perform();
          access_acknowledge := true;
          link_fsm := LINK_ACKNOWLEDGE;
        endif;
      endif;
    case LINK_TABLE_WRITE:
      if !request_seen then
        assert access_abandoned "request withdrawn before its acknowledge";
      endif;
      if act_due then
        cover "write waits for the flip" true;
      endif;
      if !act_due | FAULT = FAULT_NO_WAIT then
        perform();
        access_acknowledge := true;
        link_fsm := LINK_ACKNOWLEDGE;
      endif;
    case LINK_ACKNOWLEDGE:
      if !request_seen then
        access_acknowledge := false;
        link_fsm := LINK_IDLE;
      endif;
    endswitch;
  endif;

  link_state := next_state;
  link_flush := next_flush;
  out_ack := next_out_ack;
  armed := next_armed;

  -- Synchronizers
  sample(request_seen, request_seen_late, access_request, take_request);
  sample(out_in_reset, out_in_reset_late, out_state, take_out);
  sample(link_echo, link_echo_late, link_ack, take_echo);
end;
end;

-- MTP HEADER AND BOUNDARY

rule "ACT in MTP header"
  link_hold = 0 & !act_due & acts_left > 0 & !quiet
==>
begin
  acts_left := acts_left - 1;
  act_due := true;
  act_snapshot := bank[1 - sel];
end;

rule "MTP boundary"
  link_hold = 0 & act_due
==>
var
  previous: table_t;
begin
  assert bank[1 - sel] = act_snapshot "pending table changed between ACT and flip";
  if FAULT = FAULT_COPY then
    bank[sel] := bank[1 - sel];
  else
    sel := 1 - sel;
  endif;
  act_due := false;
  undefine act_snapshot;
  cover "second ACT restores the first table" acts_left = 0 & spec_pending != spec_active;
  previous := spec_active;
  spec_active := spec_pending;
  spec_pending := previous;
end;

-- OUTPUT CLOCK EDGE

rule "out_clk edge in reset"
  out_hold != 0 & (out_run < 2 | FAULT = FAULT_ANY_RATIO)
==>
begin
  out_run := out_run + (FAULT = FAULT_ANY_RATIO ? 0 : 1);
  link_run := 0;
  if out_hold < 3 then
    out_hold := out_hold - 1;
  endif;
end;

ruleset take_acknowledge: boolean; take_link: boolean; take_echo: boolean do
rule "out_clk edge"
  out_hold = 0 & (out_run < 2 | FAULT = FAULT_ANY_RATIO)
  & (!quiet | take_acknowledge & take_link & take_echo)
==>
var
  next_state: boolean;
  next_flush: boolean;
  next_link_ack: boolean;
  finish: boolean;
begin
  next_state := out_state & !out_echo;
  next_flush := out_state | out_echo | link_in_reset;
  next_link_ack := link_in_reset & out_flush;
  finish := false;
  out_run := out_run + (FAULT = FAULT_ANY_RATIO ? 0 : 1);
  link_run := 0;

  -- Access sequence
  switch out_fsm
  case OUT_ACCESS:
    if link_in_reset then
      answer(false, false, 0);
    elsif !out_flush & !awaiting_release & !acknowledge_seen then
      issued := packets_left;
      access_op := packet_op;
      access_entry := packet_entry;
      if packet_op = WRITE then
        access_data := packet_data;
      endif;
      access_open := true;
      access_abandoned := false;
      access_done := 0;
      access_erased := false;
      undefine access_rvalue;
      out_fsm := OUT_WAIT;
    endif;
  case OUT_WAIT:
    if out_flush then
      answer(true, false, 0);
      finish := true;
    elsif acknowledge_seen & access_op = READ then
      answer(true, true, access_read_data);
      finish := true;
    elsif acknowledge_seen then
      answer(true, true, 0);
      finish := true;
    endif;
  else
    assert out_flush | awaiting_release | !acknowledge_seen "acknowledge with no request";
  endswitch;

  if out_fsm = OUT_WAIT & !finish then
    access_request := true;
  elsif finish then
    access_request := false;
    awaiting_release := true;
  elsif !acknowledge_seen then
    awaiting_release := false;
  endif;

  out_state := next_state;
  out_flush := next_flush;
  link_ack := next_link_ack;

  -- Synchronizers
  sample(acknowledge_seen, acknowledge_seen_late, access_acknowledge, take_acknowledge);
  sample(link_in_reset, link_in_reset_late, link_state, take_link);
  sample(out_echo, out_echo_late, out_ack, take_echo);
end;
end;

-- CONFIGURATION PACKET FROM THE PORT

ruleset op: op_t; entry: entry_t; value: 1..STREAMS do
rule "packet received"
  out_hold = 0 & out_fsm = OUT_IDLE & packets_left > 0 & !quiet
  & (op = WRITE | value = 1)
==>
begin
  packets_left := packets_left - 1;
  packet_op := op;
  packet_entry := entry;
  if op = WRITE then
    packet_data := value;
  endif;
  out_fsm := OUT_ACCESS;
end;
end;

-- Without stimulus the synchronizers take every new value at once. Every
-- such run is also open to the stimulus side, so no hazard is lost.
rule "stimulus ends"
  !quiet
==>
begin
  quiet := true;
end;

-- PROPERTIES

invariant "active table in force"
  bank[sel] = spec_active;

invariant "pending table holds the writes"
  bank[1 - sel] = spec_pending;

-- Every state without further stimulus must reach the settled state, so a
-- state with stimulus left counts as proved and only the quiet ones are searched.
liveness "handshake settles"
  !quiet
  | (link_hold = 0 & out_hold = 0 & !link_flush & !out_flush
     & out_fsm = OUT_IDLE & link_fsm = LINK_IDLE & !act_due);
