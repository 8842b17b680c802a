-- CONSTANTS

const
  SLICE_COUNT: 2;
  BANK_COUNT: 2;
  ADDRESS_COUNT: 2;      -- address 0 in bank 0, address 1 in bank 1
  CREDITS: 2;            -- four in the design, but two buffers never need more
  READ_IDS: 2;
  EPOCHS: 2;             -- link data is the epoch of the buffer's current use

-- TYPES

type
  slice_t: scalarset(SLICE_COUNT);
  bank_t: 0..BANK_COUNT-1;
  address_t: 0..ADDRESS_COUNT-1;
  read_id_t: scalarset(READ_IDS);
  epoch_t: 0..EPOCHS-1;
  write_index_t: 0..CREDITS;
  queue_index_t: 0..CREDITS-1;
  use_t: enum { FREE, HELD, WRITTEN, READING, READ_DONE };

  write_t: record
    address: address_t;
    data: epoch_t;
  end;

  read_t: record
    busy: boolean;
    waiting: boolean;     -- the request is at the top, not yet granted
    behind: boolean;      -- waiting behind the slice's older read, so not yet a bid at its bank
    address: address_t;
    expected: epoch_t;
    forwarded: boolean;
  end;

-- STATE

var
  -- buffer use
  owner: array[address_t] of slice_t;
  use: array[address_t] of use_t;
  epoch: array[address_t] of epoch_t;

  -- slice side
  writes: array[slice_t] of array[write_index_t] of write_t;   -- unacknowledged, oldest first
  write_count: array[slice_t] of 0..CREDITS+1;
  sent_count: array[slice_t] of 0..CREDITS;
  reads: array[slice_t] of array[read_id_t] of read_t;

  -- top side
  write_queue: array[slice_t] of array[queue_index_t] of write_t;
  write_queue_count: array[slice_t] of 0..CREDITS;
  last_grant: array[bank_t] of slice_t;     -- one pointer for reads and writes
  bank: array[address_t] of epoch_t;       -- held writes and bank array together, as reads see them

  -- channels from the top to the slices
  returns: array[slice_t] of array[read_id_t] of boolean;
  acks: array[slice_t] of 0..CREDITS;

-- HELPERS

function bank_of(a: address_t): bank_t;
begin
  return a % BANK_COUNT;
end;

-- Only a slice's oldest waiting read bids, because the crossbar applies a slice's reads in request order.
function read_waiting_at(s: slice_t; b: bank_t): boolean;
begin
  return exists i: read_id_t do
    reads[s][i].busy & reads[s][i].waiting & !reads[s][i].behind & bank_of(reads[s][i].address) = b
  end;
end;

-- A write does not bid while a read bid of its entry is at the bank, unless its own slice forwards that read.
function write_waiting_at(s: slice_t; b: bank_t): boolean;
begin
  return write_queue_count[s] > 0 & bank_of(write_queue[s][0].address) = b &
    !(exists t: slice_t do
      exists i: read_id_t do
        reads[t][i].busy & reads[t][i].waiting & !reads[t][i].behind & reads[t][i].address = write_queue[s][0].address &
        !(t = s & reads[t][i].forwarded)
      end
    end);
end;

-- rotation among slices
function rotation_winner(s: slice_t; b: bank_t; want_read: boolean): boolean;
begin
  if want_read then
    return read_waiting_at(s, b) &
      (isundefined(last_grant[b]) | last_grant[b] != s |
       !(exists t: slice_t do t != s & read_waiting_at(t, b) end));
  else
    return write_waiting_at(s, b) &
      (isundefined(last_grant[b]) | last_grant[b] != s |
       !(exists t: slice_t do t != s & write_waiting_at(t, b) end));
  end;
end;

-- A write from a newer use of a buffer never reaches the top while a read of its entry from an older use waits behind
-- another read of that slice. The crossbar does not order the two, so this rests on timing. Such a read becomes a bid
-- at most four cycles after its request, and the newer use sends its write at least nine cycles after it.
function write_may_leave(s: slice_t): boolean;
var a: address_t;
begin
  if !(sent_count[s] < CREDITS & sent_count[s] < write_count[s]) then
    return false;
  end;
  a := writes[s][sent_count[s]].address;
  return !(exists t: slice_t do
    exists r: read_id_t do
      reads[t][r].busy & reads[t][r].waiting & reads[t][r].behind & reads[t][r].address = a &
      reads[t][r].expected != writes[s][sent_count[s]].data
    end
  end);
end;

-- The oldest acks[s] writes are committed and wait for their acks, so an in-order commit takes the write after them.
procedure commit(s: slice_t; a: address_t; d: epoch_t);
begin
  bank[a] := d;

  assert acks[s] < sent_count[s] "commit of a write the slice never sent";
  assert writes[s][acks[s]].address = a & writes[s][acks[s]].data = d "write committed out of order";
  acks[s] := acks[s] + 1;
end;

function quiet(): boolean;
begin
  return forall s: slice_t do
    write_count[s] = 0 & write_queue_count[s] = 0 & acks[s] = 0 &
    (forall i: read_id_t do !reads[s][i].busy & !returns[s][i] end)
  end;
end;

-- START

startstate
begin
  undefine owner;
  undefine epoch;
  undefine writes;
  undefine reads;
  undefine write_queue;
  undefine bank;
  for a: address_t do
    use[a] := FREE;
  end;
  for s: slice_t do
    write_count[s] := 0;
    sent_count[s] := 0;
    write_queue_count[s] := 0;
    acks[s] := 0;
    for i: read_id_t do
      reads[s][i].busy := false;
      returns[s][i] := false;
    end;
  end;
  undefine last_grant;
end;

-- SLICE

ruleset s: slice_t; a: address_t do

  rule "take buffer"
    use[a] = FREE
  ==>
  begin
    owner[a] := s;
    use[a] := HELD;
    if isundefined(epoch[a]) then
      epoch[a] := 0;
    else
      epoch[a] := (epoch[a] + 1) % EPOCHS;
    end;
  end;

  rule "successor joins"
    use[a] = HELD & owner[a] = s & write_count[s] <= CREDITS
  ==>
  begin
    writes[s][write_count[s]].address := a;
    writes[s][write_count[s]].data := epoch[a];
    write_count[s] := write_count[s] + 1;
    use[a] := WRITTEN;
  end;

  -- A buffer leaves on the deq port only after every write to its own entry is acknowledged. The RTL cancels a write
  -- that has not left the slice instead of waiting for it, and a cancelled write never reaches the top.
  rule "return buffer"
    use[a] != FREE & owner[a] = s &
    !(exists i: write_index_t do i < write_count[s] & writes[s][i].address = a end)
  ==>
  begin
    use[a] := FREE;
    undefine owner[a];
  end;

end;

ruleset s: slice_t; a: address_t; r: read_id_t do

  rule "chase read"
    use[a] = WRITTEN & owner[a] = s & !reads[s][r].busy
  ==>
  var youngest: epoch_t;
  begin
    reads[s][r].busy := true;
    reads[s][r].waiting := true;
    reads[s][r].behind := exists i: read_id_t do i != r & reads[s][i].busy & reads[s][i].waiting end;
    reads[s][r].address := a;
    reads[s][r].expected := epoch[a];
    reads[s][r].forwarded := false;

    -- forward from the youngest unacknowledged write, decided at request time
    for i: write_index_t do
      if i < write_count[s] & writes[s][i].address = a then
        reads[s][r].forwarded := true;
        youngest := writes[s][i].data;
      end;
    end;
    if reads[s][r].forwarded then
      assert youngest = epoch[a] "forwarded data is not the buffer's own entry";
    end;

    use[a] := READING;
  end;

end;

ruleset s: slice_t do

  rule "send write"
    write_may_leave(s)
  ==>
  var i: write_index_t;
    a: address_t;
  begin
    i := sent_count[s];
    a := writes[s][i].address;
    sent_count[s] := sent_count[s] + 1;

    -- Every write enters the queue here and waits there for any number of steps, which stands for writes to other
    -- rows of its bank and for a bank that holds two writes. A fresh write that is committed at once is the same
    -- write granted in the next step.
    if write_queue_count[s] = CREDITS then
      error "top write queue overflow";
    end;
    write_queue[s][write_queue_count[s]].address := a;
    write_queue[s][write_queue_count[s]].data := writes[s][i].data;
    write_queue_count[s] := write_queue_count[s] + 1;
  end;

  rule "receive ack"
    acks[s] > 0
  ==>
  begin
    acks[s] := acks[s] - 1;
    if sent_count[s] = 0 then
      error "ack with no write outstanding";
    end;

    for i: write_index_t do
      if i + 1 < write_count[s] then
        writes[s][i] := writes[s][i + 1];
      end;
    end;
    write_count[s] := write_count[s] - 1;
    sent_count[s] := sent_count[s] - 1;
    undefine writes[s][write_count[s]];
  end;

end;

ruleset s: slice_t; r: read_id_t do

  -- The returned data was checked at the grant, so the return carries only its id.
  rule "receive return"
    returns[s][r]
  ==>
  var a: address_t;
  begin
    if !reads[s][r].busy | reads[s][r].waiting then
      error "return for a read id with no read outstanding";
    end;

    a := reads[s][r].address;
    if use[a] = READING & owner[a] = s & epoch[a] = reads[s][r].expected then
      use[a] := READ_DONE;
    end;

    returns[s][r] := false;
    reads[s][r].busy := false;
    undefine reads[s][r].waiting;
    undefine reads[s][r].behind;
    undefine reads[s][r].address;
    undefine reads[s][r].expected;
    undefine reads[s][r].forwarded;
  end;

end;

-- TOP

ruleset b: bank_t; s: slice_t; r: read_id_t do

  rule "grant read"
    reads[s][r].busy & reads[s][r].waiting & !reads[s][r].behind & bank_of(reads[s][r].address) = b &
    rotation_winner(s, b, true)
  ==>
  var a: address_t;
  begin
    a := reads[s][r].address;
    if !reads[s][r].forwarded then
      assert !isundefined(bank[a]) & bank[a] = reads[s][r].expected
        "read older than the slice's own acknowledged write";
    end;

    if returns[s][r] then
      error "second return for one read id";
    end;
    returns[s][r] := true;
    reads[s][r].waiting := false;
    undefine reads[s][r].behind;
    undefine reads[s][r].forwarded;
    for i: read_id_t do
      if i != r & reads[s][i].busy & reads[s][i].waiting then
        reads[s][i].behind := false;
      end;
    end;
    last_grant[b] := s;
  end;

end;

ruleset b: bank_t; s: slice_t do

  rule "grant write"
    rotation_winner(s, b, false)
  ==>
  begin
    commit(s, write_queue[s][0].address, write_queue[s][0].data);
    for i: queue_index_t do
      if i + 1 < write_queue_count[s] then
        write_queue[s][i] := write_queue[s][i + 1];
      end;
    end;
    write_queue_count[s] := write_queue_count[s] - 1;
    undefine write_queue[s][write_queue_count[s]];
    last_grant[b] := s;
  end;

end;

-- PROPERTIES

invariant "no write to another slice's buffer"
  forall a: address_t do
    forall s: slice_t do
      (use[a] != FREE & owner[a] != s) ->
        !(exists i: write_index_t do i < write_count[s] & writes[s][i].address = a end)
    end
  end;

invariant "queue within credits"
  forall s: slice_t do
    write_queue_count[s] + acks[s] <= sent_count[s]
  end;

-- Every step below retires work, so a state that can always take one of them can always drain.
invariant "no deadlock"
  quiet() |
  (exists s: slice_t do
     write_may_leave(s) |
     acks[s] > 0 |
     (exists r: read_id_t do
        returns[s][r] |
        (reads[s][r].busy & reads[s][r].waiting & !reads[s][r].behind &
         rotation_winner(s, bank_of(reads[s][r].address), true))
      end) |
     (exists b: bank_t do rotation_winner(s, b, false) end)
   end);

cover "a write waits in the top queue"
  exists s: slice_t do write_queue_count[s] > 0 end;

cover "a read forwarded from an unacknowledged write"
  exists s: slice_t do
    exists r: read_id_t do reads[s][r].busy & reads[s][r].waiting & reads[s][r].forwarded end
  end;

cover "reads of both slices wait at one bank"
  exists b: bank_t do forall s: slice_t do read_waiting_at(s, b) end end;

cover "a buffer moves on while its chase read waits"
  exists s: slice_t do
    exists r: read_id_t do
      reads[s][r].busy & reads[s][r].waiting &
      (use[reads[s][r].address] = FREE | owner[reads[s][r].address] != s)
    end
  end;

cover "a read waits behind its slice's older read"
  exists s: slice_t do
    exists r: read_id_t do reads[s][r].busy & reads[s][r].waiting & reads[s][r].behind end
  end;
