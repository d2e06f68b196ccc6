-- Dual-clock queue flush handshake

-- One rule is one clock of one side. A synchronized copy catches up with
-- its source in a rule of its own, at any later time. The closed flag
-- reaches the read side only after the write pointer has, which the write
-- side's two settle clocks and the bounded routing skew give in the RTL.
-- Every other copy may lag or miss a short level on its own. The queue
-- holds two entries, and the reorder buffer's extra hold on the flush is
-- left out.

const
  DEPTH: 2;
  LAP: 4;

type
  pointer_t: 0..LAP-1;
  write_state_t: enum {W_OPEN, W_SETTLE, W_CLOSED, W_REOPEN};
  read_state_t: enum {R_OPEN, R_WAIT, R_FLUSH, R_DONE};
  slot_t: record
    written: boolean;
    epoch: boolean;
  end;

var
  -- write side
  write_state: write_state_t;
  write_pointer: pointer_t;
  write_closed: boolean;
  write_epoch: boolean;
  wr_rst: boolean;
  read_pointer_at_wr: pointer_t;
  request_at_wr: boolean;
  done_at_wr: boolean;

  -- read side
  read_state: read_state_t;
  read_pointer: pointer_t;
  read_request: boolean;
  read_done: boolean;
  read_epoch: boolean;
  rd_rst: boolean;
  write_pointer_at_rd: pointer_t;
  closed_at_rd: boolean;
  output_valid: boolean;
  output_epoch: boolean;

  memory: array [0..DEPTH-1] of slot_t;

function used(write: pointer_t; read: pointer_t): 0..LAP-1;
begin
  return (write + LAP - read) % LAP;
end;

function write_open(): boolean;
begin
  return write_state = W_OPEN & !wr_rst;
end;

function read_open(): boolean;
begin
  return read_state = R_OPEN & !rd_rst;
end;

-- Reset of either side, asserted and released at any time
ruleset value: boolean do
  rule "write reset"
    wr_rst != value ==> wr_rst := value;
  endrule;

  rule "read reset"
    rd_rst != value ==> rd_rst := value;
  endrule;
endruleset;

-- Write clock, with or without a write offered
ruleset offer: boolean do
  rule "write clock"
    true ==>
  var
    push: boolean;
  begin
    push := offer & write_open() & used(write_pointer, read_pointer_at_wr) < DEPTH;
    if push then
      assert !memory[write_pointer % DEPTH].written "write over an unread entry";
      memory[write_pointer % DEPTH].written := true;
      memory[write_pointer % DEPTH].epoch := write_epoch;
      write_pointer := (write_pointer + 1) % LAP;
    endif;

    switch write_state
      case W_OPEN:
        if wr_rst | request_at_wr then write_state := W_SETTLE; endif;
      case W_SETTLE:
        write_state := W_CLOSED;
        write_closed := true;
      case W_CLOSED:
        if done_at_wr & !wr_rst then
          write_state := W_REOPEN;
          write_closed := false;
        endif;
      case W_REOPEN:
        if !done_at_wr then
          write_state := W_OPEN;
          write_epoch := !write_epoch;
        endif;
    endswitch;
  endrule;
endruleset;

-- Read clock, with the reader ready or not
ruleset ready: boolean do
  rule "read clock"
    true ==>
  var
    fetch: boolean;
    step: boolean;
    open: boolean;
  begin
    open := read_open();
    fetch := open & read_pointer != write_pointer_at_rd & (!output_valid | ready);
    step := fetch | (read_state = R_FLUSH & read_pointer != write_pointer_at_rd);

    if open & output_valid & ready then
      assert output_epoch = read_epoch "entry from before a flush delivered";
    endif;

    if !open then
      output_valid := false;
    elsif fetch then
      output_valid := true;
      output_epoch := memory[read_pointer % DEPTH].epoch;
    elsif ready then
      output_valid := false;
    endif;

    if step then
      assert memory[read_pointer % DEPTH].written "read of an entry never written";
      memory[read_pointer % DEPTH].written := false;
      read_pointer := (read_pointer + 1) % LAP;
    endif;

    switch read_state
      case R_OPEN:
        if rd_rst | closed_at_rd then
          read_state := R_WAIT;
          read_request := true;
        endif;
      case R_WAIT:
        if closed_at_rd then read_state := R_FLUSH; endif;
      case R_FLUSH:
        if read_pointer = write_pointer_at_rd & !step & !rd_rst then
          read_state := R_DONE;
          read_request := false;
          read_done := true;
        endif;
      case R_DONE:
        if !closed_at_rd then
          read_state := R_OPEN;
          read_done := false;
          read_epoch := !read_epoch;
        endif;
    endswitch;
  endrule;
endruleset;

-- Synchronized copies catching up
rule "write pointer reaches the read side"
  write_pointer_at_rd != write_pointer ==>
  write_pointer_at_rd := (write_pointer_at_rd + 1) % LAP;
endrule;

rule "closed flag reaches the read side"
  closed_at_rd != write_closed & (write_pointer_at_rd = write_pointer | !write_closed) ==>
  closed_at_rd := write_closed;
endrule;

rule "read pointer reaches the write side"
  read_pointer_at_wr != read_pointer ==>
  read_pointer_at_wr := (read_pointer_at_wr + 1) % LAP;
endrule;

rule "request reaches the write side"
  request_at_wr != read_request ==> request_at_wr := read_request;
endrule;

rule "acknowledge reaches the write side"
  done_at_wr != read_done ==> done_at_wr := read_done;
endrule;

startstate "power-up"
begin
  write_state := W_OPEN;
  write_pointer := 0;
  write_closed := false;
  write_epoch := false;
  wr_rst := true;
  read_pointer_at_wr := 0;
  request_at_wr := false;
  done_at_wr := false;
  read_state := R_OPEN;
  read_pointer := 0;
  read_request := false;
  read_done := false;
  read_epoch := false;
  rd_rst := true;
  write_pointer_at_rd := 0;
  closed_at_rd := false;
  output_valid := false;
  output_epoch := false;
  for i: 0..DEPTH-1 do
    memory[i].written := false;
    memory[i].epoch := false;
  endfor;
end;

-- Neither side runs ahead of the other by more than the queue
invariant "pointers within one lap"
  used(write_pointer, read_pointer) <= DEPTH;

-- Once both resets are released and every copy has caught up, the only
-- way to stand still is with both ports open
invariant "flush always completes"
  (!wr_rst & !rd_rst & write_pointer_at_rd = write_pointer & closed_at_rd = write_closed &
   read_pointer_at_wr = read_pointer & request_at_wr = read_request & done_at_wr = read_done &
   !(write_state = W_OPEN & request_at_wr) & write_state != W_SETTLE &
   !(write_state = W_CLOSED & done_at_wr) & !(write_state = W_REOPEN & !done_at_wr) &
   !(read_state = R_OPEN & closed_at_rd) & !(read_state = R_WAIT & closed_at_rd) &
   !(read_state = R_FLUSH) & !(read_state = R_DONE & !closed_at_rd))
  -> (write_state = W_OPEN & read_state = R_OPEN);
