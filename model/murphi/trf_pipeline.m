-- Insula-TRF read and write pipelines

const
  BANKS           : 2;
  PENDING_DEPTH   : 3;
  FORWARD_BY_HALF : true;
  ZERO_WORDS      : 16;
  ZERO_LAST_START : 3;
  ZERO_WINDOW     : 19;
  ZERO_SPAN       : ZERO_WINDOW + ZERO_LAST_START;

type
  Bank      : 0..BANKS-1;
  Lane      : 0..BANKS-1;
  Index     : 0..BANKS-1;
  Half      : 0..1;
  Entry     : 0..PENDING_DEPTH-1;
  Age       : 0..2;
  Edge      : 0..7;
  ZeroCycle : 0..ZERO_SPAN;
  ZeroCount : 0..ZERO_WORDS;
  Value     : enum { ZERO, ONE, X };

  ReadCommand  : enum { NO_READ, READ_ROW0, READ_ROW1, READ_COLUMN0, READ_COLUMN1 };
  WriteCommand : enum { NO_WRITE,
                        WRITE_ROW0, WRITE_ROW1, WRITE_COLUMN0, WRITE_COLUMN1,
                        WRITE_ROW0_NEW, WRITE_ROW1_NEW, WRITE_COLUMN0_NEW, WRITE_COLUMN1_NEW,
                        PACKET_ZERO };
  ZeroChoice   : enum { ZERO_WAIT, ZERO_OTHER_WORD, ZERO_TILE_WORD };
  Kind         : enum { IDLE, SLICE, PACKET, ZERO_WRITE };

  -- read data per bank up to E4, per lane from E5
  Read : record
    edge   : Edge;
    column : boolean;
    index  : Index;
    expect : array [Lane] of Value;
    data   : array [Bank] of Value;
  end;

  Write : record
    kind      : Kind;
    column    : boolean;
    index     : Index;
    data      : Value;
    tile_word : boolean;
  end;

  Pending : record
    valid : boolean;
    age   : Age;
    write : Write;
  end;

var
  n_rd_ready : boolean;
  n_wr_ready : boolean;

  rd : Read;

  wr_e1 : Write;
  wr_e2 : Write;
  wr_e3 : Write;
  wr_e4 : Write;
  wr_e5 : Write;

  pending : array [Entry] of Pending;
  macro   : array [Bank] of array [Half] of Value;

  zero_cycle       : ZeroCycle;
  zero_issued      : ZeroCount;
  tile_word_zeroed : boolean;

  -- reference state, not hardware
  tile         : array [Index] of array [Index] of Value;
  since_packet : 0..ZERO_WINDOW+1;
  one_live     : boolean;

-- Decode the commands

function is_new_value(command : WriteCommand) : boolean;
begin
  switch command
    case WRITE_ROW0_NEW, WRITE_ROW1_NEW, WRITE_COLUMN0_NEW, WRITE_COLUMN1_NEW: return true;
  end;
  return false;
end;

function is_slice_write(command : WriteCommand) : boolean;
begin
  return command != NO_WRITE & command != PACKET_ZERO;
end;

function read_is_column(command : ReadCommand) : boolean;
begin
  return command = READ_COLUMN0 | command = READ_COLUMN1;
end;

function read_index(command : ReadCommand) : Index;
begin
  return (command = READ_ROW1 | command = READ_COLUMN1) ? 1 : 0;
end;

function write_is_column(command : WriteCommand) : boolean;
begin
  return command = WRITE_COLUMN0 | command = WRITE_COLUMN1
       | command = WRITE_COLUMN0_NEW | command = WRITE_COLUMN1_NEW;
end;

function write_index(command : WriteCommand) : Index;
begin
  return (command = WRITE_ROW1 | command = WRITE_COLUMN1
        | command = WRITE_ROW1_NEW | command = WRITE_COLUMN1_NEW) ? 1 : 0;
end;

-- Map a slice lane to its element and bank

function element_row(column : boolean; index : Index; lane : Lane) : Index;
begin
  return column ? lane : index;
end;

function element_column(column : boolean; index : Index; lane : Lane) : Index;
begin
  return column ? index : lane;
end;

function bank_lane(bank : Bank; index : Index) : Lane;
begin
  return (bank + BANKS - index) % BANKS;
end;

-- Rows 0 and 1 share word 0 of the tile, so the half is the row itself
function bank_half(bank : Bank; column : boolean; index : Index) : Half;
begin
  return element_row(column, index, bank_lane(bank, index)) % 2;
end;

-- Give each bank its share of a write

function writes_tile_word(write : Write) : boolean;
begin
  return write.kind = SLICE | (write.kind = ZERO_WRITE & write.tile_word);
end;

function write_mask(write : Write; bank : Bank; half : Half) : boolean;
begin
  if !writes_tile_word(write) then
    return false;
  end;
  if write.kind = ZERO_WRITE then
    return true;
  end;
  return bank_half(bank, write.column, write.index) = half;
end;

-- A bank write register holds X in the half that its mask does not enable
function write_data(write : Write; bank : Bank; half : Half) : Value;
begin
  if write.kind = ZERO_WRITE then
    return ZERO;
  end;
  if write.kind = SLICE & bank_half(bank, write.column, write.index) = half then
    return write.data;
  end;
  return X;
end;

procedure clear_write(var stage : Write);
begin
  stage.kind := IDLE;
  undefine stage.column;
  undefine stage.index;
  undefine stage.data;
  undefine stage.tile_word;
end;

procedure clear_pending(var entry : Pending);
begin
  entry.valid := false;
  undefine entry.age;
  undefine entry.write;
end;

procedure clear_read(var stage : Read);
begin
  stage.edge := 0;
  undefine stage.column;
  undefine stage.index;
  undefine stage.expect;
  undefine stage.data;
end;

-- Issue zero writes in consecutive cycles, the first through the arbiter in
-- cycle C+1 to C+1+ZERO_LAST_START, so the first slot is C to C+ZERO_LAST_START

function zero_may_issue() : boolean;
begin
  return zero_cycle > 0 & zero_issued < ZERO_WORDS
       & (zero_issued > 0 | zero_cycle <= 1 + ZERO_LAST_START);
end;

function zero_may_wait() : boolean;
begin
  return !zero_may_issue() | (zero_issued = 0 & zero_cycle <= ZERO_LAST_START);
end;

function zero_done() : boolean;
begin
  return zero_cycle >= ZERO_WINDOW & zero_issued = ZERO_WORDS;
end;

-- Find the new value anywhere, in the reference tile too

function write_holds_one(write : Write) : boolean;
begin
  return write.kind = SLICE & write.data = ONE;
end;

function one_held() : boolean;
begin
  return (exists i : Index do exists j : Index do tile[i][j] = ONE endexists endexists)
       | (exists b : Bank do exists h : Half do macro[b][h] = ONE endexists endexists)
       | write_holds_one(wr_e1) | write_holds_one(wr_e2) | write_holds_one(wr_e3)
       | write_holds_one(wr_e4) | write_holds_one(wr_e5)
       | (exists e : Entry do pending[e].valid & write_holds_one(pending[e].write) endexists)
       | (rd.edge > 0 & exists l : Lane do rd.expect[l] = ONE endexists)
       | (rd.edge > 2 & exists b : Bank do rd.data[b] = ONE endexists);
end;

function writes_drained() : boolean;
begin
  return wr_e1.kind = IDLE & wr_e2.kind = IDLE & wr_e3.kind = IDLE
       & wr_e4.kind = IDLE & wr_e5.kind = IDLE & zero_cycle = 0;
end;

startstate "tile zeroed, ports ready"
begin
  n_rd_ready := true;
  n_wr_ready := true;

  clear_read(rd);

  clear_write(wr_e1);
  clear_write(wr_e2);
  clear_write(wr_e3);
  clear_write(wr_e4);
  clear_write(wr_e5);

  for e : Entry do
    clear_pending(pending[e]);
  end;
  for b : Bank do
    for h : Half do
      macro[b][h] := ZERO;
    end;
  end;

  zero_cycle := 0;
  undefine zero_issued;
  undefine tile_word_zeroed;

  for i : Index do
    for j : Index do
      tile[i][j] := ZERO;
    end;
  end;
  since_packet := ZERO_WINDOW + 1;
  one_live := false;
end;

ruleset read_command : ReadCommand; write_command : WriteCommand; zero_choice : ZeroChoice do
rule "cycle"
  -- one write at a time carries the new value
  (is_new_value(write_command) -> !one_live)

  -- a read or write in slot C+19 stands for a south command granted in C+20
  & (read_command != NO_READ -> ((n_rd_ready | zero_cycle = ZERO_WINDOW) & rd.edge = 0))
  & (is_slice_write(write_command) -> (n_wr_ready | zero_cycle = ZERO_WINDOW))
  & (write_command = PACKET_ZERO -> n_wr_ready)

  -- the tile word is zeroed at any step, and at the last step at the latest
  & (zero_choice = ZERO_WAIT -> zero_may_wait())
  & (zero_choice != ZERO_WAIT -> zero_may_issue())
  & (zero_choice = ZERO_TILE_WORD -> !tile_word_zeroed)
  & (zero_choice = ZERO_OTHER_WORD -> (tile_word_zeroed | zero_issued < ZERO_WORDS - 1))
==>
var
  found       : boolean;
  half        : Half;
  lane_data   : array [Lane] of Value;
  next_e2     : Write;
  next_pending : array [Entry] of Pending;
  fill        : 0..PENDING_DEPTH;
  row         : Index;
  column      : Index;
begin
  -- Move the read one edge on
  if rd.edge = 7 then
    clear_read(rd);

  elsif rd.edge = 4 then
    for l : Lane do
      lane_data[l] := rd.data[(l + rd.index) % BANKS];
    end;
    rd.data := lane_data;
    undefine rd.column;
    undefine rd.index;
    rd.edge := 5;

  elsif rd.edge = 3 then
    -- Take the youngest pending write of each half, else the macro data
    for b : Bank do
      half := bank_half(b, rd.column, rd.index);
      found := false;
      for e : Entry do
        if !found & pending[e].valid then
          if write_mask(pending[e].write, b, half)
           | (!FORWARD_BY_HALF & writes_tile_word(pending[e].write)) then
            rd.data[b] := write_data(pending[e].write, b, half);
            found := true;
          end;
        end;
      end;
    end;
    rd.edge := 4;

  elsif rd.edge = 2 then
    -- The macro returns X on the bits written at the same edge
    for b : Bank do
      half := bank_half(b, rd.column, rd.index);
      rd.data[b] := write_mask(wr_e5, b, half) ? X : macro[b][half];
    end;
    rd.edge := 3;

  elsif rd.edge != 0 then
    rd.edge := rd.edge + 1;
  end;

  -- Write the macro at E6
  for b : Bank do
    for h : Half do
      if write_mask(wr_e5, b, h) then
        macro[b][h] := write_data(wr_e5, b, h);
      end;
    end;
  end;

  -- Retire entries at E7 of their write, push the E4 write, drop the oldest when full
  for e : Entry do
    clear_pending(next_pending[e]);
  end;
  fill := 0;
  if wr_e3.kind != IDLE then
    next_pending[0].valid := true;
    next_pending[0].age := 0;
    next_pending[0].write := wr_e3;
    fill := 1;
  end;
  for e : Entry do
    if pending[e].valid & fill < PENDING_DEPTH then
      if pending[e].age < 2 then
        next_pending[fill] := pending[e];
        next_pending[fill].age := pending[e].age + 1;
        fill := fill + 1;
      end;
    end;
  end;
  pending := next_pending;

  -- Pick the north write or the zero write of this cycle
  clear_write(next_e2);
  if wr_e1.kind = SLICE then
    next_e2 := wr_e1;
  end;
  if zero_choice != ZERO_WAIT then
    assert next_e2.kind = IDLE "zero write meets a write in the arbiter";
    next_e2.kind := ZERO_WRITE;
    next_e2.tile_word := zero_choice = ZERO_TILE_WORD;
    tile_word_zeroed := tile_word_zeroed | zero_choice = ZERO_TILE_WORD;
    zero_issued := zero_issued + 1;
  end;

  wr_e5 := wr_e4;
  wr_e4 := wr_e3;
  wr_e3 := wr_e2;
  wr_e2 := next_e2;

  -- Accept the read with the data it must return
  if read_command != NO_READ then
    rd.edge := 1;
    rd.column := read_is_column(read_command);
    rd.index := read_index(read_command);
    for l : Lane do
      row := element_row(rd.column, rd.index, l);
      column := element_column(rd.column, rd.index, l);
      rd.expect[l] := tile[row][column];
    end;
  end;

  -- Accept the write after the read of the same cycle
  clear_write(wr_e1);
  if is_slice_write(write_command) then
    wr_e1.kind := SLICE;
    wr_e1.column := write_is_column(write_command);
    wr_e1.index := write_index(write_command);
    wr_e1.data := is_new_value(write_command) ? ONE : ZERO;
    for l : Lane do
      row := element_row(wr_e1.column, wr_e1.index, l);
      column := element_column(wr_e1.column, wr_e1.index, l);
      tile[row][column] := wr_e1.data;
    end;
  end;
  if write_command = PACKET_ZERO then
    wr_e1.kind := PACKET;
    for i : Index do
      for j : Index do
        tile[i][j] := ZERO;
      end;
    end;
  end;

  -- Step the zeroing sequence and the ready registers
  if write_command = PACKET_ZERO then
    zero_cycle := 1;
    zero_issued := 0;
    tile_word_zeroed := false;
  elsif zero_cycle > 0 then
    if zero_done() then
      zero_cycle := 0;
      undefine zero_issued;
      undefine tile_word_zeroed;
    else
      zero_cycle := zero_cycle + 1;
    end;
  end;
  n_rd_ready := zero_cycle = 0 | zero_cycle > ZERO_WINDOW;
  n_wr_ready := n_rd_ready;

  if write_command = PACKET_ZERO then
    since_packet := 1;
  elsif since_packet <= ZERO_WINDOW then
    since_packet := since_packet + 1;
  end;

  one_live := one_held();
end;
end;

invariant "read data is never X"
  rd.edge = 7 -> forall l : Lane do rd.data[l] != X endforall;

invariant "read returns the last earlier write"
  rd.edge = 7 -> forall l : Lane do rd.data[l] = rd.expect[l] endforall;

invariant "ports low from C+1 to C+19 after a zeroing packet"
  (n_rd_ready = (since_packet > ZERO_WINDOW)) & (n_wr_ready = (since_packet > ZERO_WINDOW));

invariant "macro matches the tile once writes drain"
  writes_drained() ->
    forall b : Bank do forall h : Half do
      macro[b][h] = tile[h][(b + BANKS - h) % BANKS]
    endforall endforall;
