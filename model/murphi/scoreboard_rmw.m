-- =====================================================================
-- scoreboard_rmw.m
-- Scoreboard read-modify-write pipeline, cycle by cycle
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  ENTRIES      : 2;
  WINDOW       : 1;
  SEQ_SPACE    : 8;
  HALF_SPACE   : 4;
  READ_LATENCY : 2;

  -- 0 is the design. 1 seeds a held-copy fault, 2 serves the host
  -- during a load, 3 reads a held entry from the table, 4 copies the
  -- BlockAck in the cycle of the last mark.
  SEEDED_FAULT : 0;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  Entry    : scalarset(ENTRIES);
  Sequence : 0..SEQ_SPACE-1;
  Offset   : 0..WINDOW-1;
  Pattern  : 0..(1 << WINDOW)-1;
  Stage    : 0..READ_LATENCY;
  Bitmap   : array [Offset] of boolean;

  Window : record
    agreement : boolean;
    start     : Sequence;
  end;

  TableSelect : enum { WindowTable, BitmapTable };
  RxKind   : enum { RxStart, RxMark, RxSlide, RxEnd, RxMarkEnd };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  -- macros behind their wrappers
  window_table : array [Entry] of Window;
  bitmap_table : array [Entry] of Bitmap;

  -- every entry as the rules give it, in the order the scoreboard
  -- takes host writes, marks and slides
  rule_window  : array [Entry] of Window;
  rule_bitmap  : array [Entry] of Bitmap;

  -- held copy of the current peer and TID
  held_valid   : boolean;
  held_entry   : Entry;
  held_window  : Window;
  held_bitmap  : Bitmap;

  -- table read in flight for a load
  load_stage   : Stage;
  load_entry   : Entry;
  load_window  : Window;
  load_bitmap  : Bitmap;

  -- RX parser side
  ppdu_active  : boolean;
  rx_valid     : boolean;
  rx_kind      : RxKind;
  rx_entry     : Entry;
  rx_sequence  : Sequence;

  -- host table access from the register file
  host_valid   : boolean;
  host_write   : boolean;
  host_table   : TableSelect;
  host_entry   : Entry;
  host_wait    : Stage;

-- ---------------------------------------------------------------------
-- Scoreboard rules
-- ---------------------------------------------------------------------

function Distance(origin : Sequence; target : Sequence) : Sequence;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

procedure Slide(var window : Window; var bitmap : Bitmap; shift : Sequence);
begin
  assert shift > 0 & shift < HALF_SPACE "window moved backwards";
  for i : Offset do
    if i + shift < WINDOW then
      bitmap[i] := bitmap[i + shift];
    else
      bitmap[i] := false;
    end;
  end;
  window.start := (window.start + shift) % SEQ_SPACE;
end;

procedure Mark(var window : Window; var bitmap : Bitmap; sn : Sequence);
var
  distance : Sequence;
begin
  if window.agreement then
    distance := Distance(window.start, sn);
    if distance < WINDOW then
      bitmap[distance] := true;
    elsif distance < HALF_SPACE then
      Slide(window, bitmap, distance - WINDOW + 1);
      bitmap[WINDOW - 1] := true;
    end;
  end;
end;

procedure BarSlide(var window : Window; var bitmap : Bitmap; ssn : Sequence);
var
  distance : Sequence;
begin
  if window.agreement then
    distance := Distance(window.start, ssn);
    if distance > 0 & distance < HALF_SPACE then
      Slide(window, bitmap, distance);
    end;
  end;
end;

procedure ApplyRx(var window : Window; var bitmap : Bitmap; kind : RxKind; sn : Sequence);
begin
  if kind = RxSlide then
    BarSlide(window, bitmap, sn);
  else
    Mark(window, bitmap, sn);
  end;
end;

function PatternBitmap(pattern : Pattern) : Bitmap;
var
  bitmap : Bitmap;
  rest   : Pattern;
begin
  rest := pattern;
  for i : Offset do
    bitmap[i] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return bitmap;
end;

-- ---------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------

startstate "tables cleared after reset"
begin
  for e : Entry do
    window_table[e].agreement := false;
    window_table[e].start := 0;
    for i : Offset do
      bitmap_table[e][i] := false;
    end;
  end;
  rule_window := window_table;
  rule_bitmap := bitmap_table;

  held_valid := false;
  undefine held_entry;
  undefine held_window;
  undefine held_bitmap;

  load_stage := 0;
  undefine load_entry;
  undefine load_window;
  undefine load_bitmap;

  ppdu_active := false;
  rx_valid := false;
  undefine rx_kind;
  undefine rx_entry;
  undefine rx_sequence;

  host_valid := false;
  undefine host_write;
  undefine host_table;
  undefine host_entry;
  undefine host_wait;
end;

-- ---------------------------------------------------------------------
-- RX parser requests, held until taken
-- ---------------------------------------------------------------------

ruleset e : Entry do
  rule "PPDU starts for a peer and TID"
    !rx_valid & !ppdu_active
  ==>
  begin
    rx_valid := true;
    rx_kind := RxStart;
    rx_entry := e;
    ppdu_active := true;
  end;
end;

ruleset sn : Sequence do
  rule "MPDU is marked"
    !rx_valid & ppdu_active
  ==>
  begin
    rx_valid := true;
    rx_kind := RxMark;
    rx_sequence := sn;
  end;

  rule "BlockAckReq slides the window"
    !rx_valid & ppdu_active
  ==>
  begin
    rx_valid := true;
    rx_kind := RxSlide;
    rx_sequence := sn;
  end;

  rule "last MPDU is marked as the PPDU ends"
    SEEDED_FAULT = 4 & !rx_valid & ppdu_active
  ==>
  begin
    rx_valid := true;
    rx_kind := RxMarkEnd;
    rx_sequence := sn;
  end;
end;

rule "PPDU ends"
  !rx_valid & ppdu_active
==>
begin
  rx_valid := true;
  rx_kind := RxEnd;
end;

-- ---------------------------------------------------------------------
-- Host requests, held until acknowledged
-- ---------------------------------------------------------------------

ruleset e : Entry; table : TableSelect do
  rule "host reads an entry"
    !host_valid
  ==>
  begin
    host_valid := true;
    host_write := false;
    host_table := table;
    host_entry := e;
  end;
end;

ruleset e : Entry; table : TableSelect do
  rule "host writes an entry"
    !host_valid
  ==>
  begin
    host_valid := true;
    host_write := true;
    host_table := table;
    host_entry := e;
  end;
end;

-- ---------------------------------------------------------------------
-- One clk_mac cycle of the scoreboard
-- ---------------------------------------------------------------------

function StartsLoad() : boolean;
begin
  return rx_valid & rx_kind = RxStart & !held_valid & load_stage = 0;
end;

function WritesBack() : boolean;
begin
  return rx_valid & (rx_kind = RxEnd | rx_kind = RxMarkEnd) & held_valid;
end;

function ServesHost() : boolean;
begin
  return host_valid & isundefined(host_wait) & !StartsLoad() & !WritesBack() &
         (load_stage = 0 | SEEDED_FAULT = 2);
end;

-- The write data are chosen in the cycle that serves the write, which
-- is the same as a request that holds them from the start.
ruleset agreement : boolean; start : Sequence; pattern : Pattern do
  rule "clock"
    (ServesHost() & host_write & host_table = WindowTable & pattern = 0) |
    (ServesHost() & host_write & host_table = BitmapTable & !agreement & start = 0) |
    (!(ServesHost() & host_write) & !agreement & start = 0 & pattern = 0)
  ==>
  var
    start_load  : boolean;
    write_back  : boolean;
    apply_rx    : boolean;
    serve_host  : boolean;
    held_hit    : boolean;
    read_ok     : boolean;
    ba_window   : Window;
    ba_bitmap   : Bitmap;
    data_window : Window;
    data_bitmap : Bitmap;
  begin
    data_window.agreement := agreement;
    data_window.start := start;
    data_bitmap := PatternBitmap(pattern);

    -- own accesses take the port first
    start_load := StartsLoad();
    write_back := WritesBack();
    apply_rx := rx_valid & (rx_kind = RxMark | rx_kind = RxSlide | rx_kind = RxMarkEnd) &
                held_valid;

    -- host access between own accesses
    serve_host := ServesHost();
    if serve_host then
      held_hit := held_valid & held_entry = host_entry;
      if host_write then
        if host_table = WindowTable then
          window_table[host_entry] := data_window;
          rule_window[host_entry] := data_window;
          if held_hit & SEEDED_FAULT != 1 then
            held_window := data_window;
          end;
        else
          bitmap_table[host_entry] := data_bitmap;
          rule_bitmap[host_entry] := data_bitmap;
          if held_hit & SEEDED_FAULT != 1 then
            held_bitmap := data_bitmap;
          end;
        end;
      else
        -- a read of the held entry returns the held copy
        if host_table = WindowTable then
          if held_hit & SEEDED_FAULT != 3 then
            read_ok := held_window = rule_window[host_entry];
          else
            read_ok := window_table[host_entry] = rule_window[host_entry];
          end;
        else
          if held_hit & SEEDED_FAULT != 3 then
            read_ok := held_bitmap = rule_bitmap[host_entry];
          else
            read_ok := bitmap_table[host_entry] = rule_bitmap[host_entry];
          end;
        end;
        assert read_ok "host read returned an entry that the rules do not give";
      end;
    end;

    -- BlockAck copied from the held registers
    if write_back then
      ba_window := held_window;
      ba_bitmap := held_bitmap;
    end;

    -- mark or slide after a host write in the same cycle
    if apply_rx then
      ApplyRx(held_window, held_bitmap, rx_kind, rx_sequence);
      ApplyRx(rule_window[held_entry], rule_bitmap[held_entry], rx_kind, rx_sequence);
    end;

    -- response and write-back at PPDU end
    if write_back then
      assert ba_window = rule_window[held_entry] & ba_bitmap = rule_bitmap[held_entry]
        "BlockAck does not report the entry after every MPDU";
      window_table[held_entry] := held_window;
      bitmap_table[held_entry] := held_bitmap;
      held_valid := false;
      undefine held_entry;
      undefine held_window;
      undefine held_bitmap;
      ppdu_active := false;
    end;

    -- load through the wrapper output register
    if load_stage = READ_LATENCY then
      held_valid := true;
      held_entry := load_entry;
      held_window := load_window;
      held_bitmap := load_bitmap;
      load_stage := 0;
      undefine load_entry;
      undefine load_window;
      undefine load_bitmap;
    elsif load_stage > 0 then
      load_stage := load_stage + 1;
    end;
    if start_load then
      load_stage := 1;
      load_entry := rx_entry;
      load_window := window_table[rx_entry];
      load_bitmap := bitmap_table[rx_entry];
    end;

    -- RX request taken
    if start_load | write_back | apply_rx then
      rx_valid := false;
      undefine rx_kind;
      undefine rx_entry;
      undefine rx_sequence;
    end;

    -- host acknowledge, read data after the read latency
    if !isundefined(host_wait) then
      if host_wait = READ_LATENCY then
        host_valid := false;
        undefine host_write;
        undefine host_table;
        undefine host_entry;
        undefine host_wait;
      else
        host_wait := host_wait + 1;
      end;
    elsif serve_host then
      if host_write then
        host_valid := false;
        undefine host_write;
        undefine host_table;
        undefine host_entry;
      else
        host_wait := 1;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "held copy and table agree with the rules"
  forall e : Entry do
    (held_valid & held_entry = e) ->
      (held_window = rule_window[e] & held_bitmap = rule_bitmap[e])
  end &
  forall e : Entry do
    !(held_valid & held_entry = e) ->
      (window_table[e] = rule_window[e] & bitmap_table[e] = rule_bitmap[e])
  end;

invariant "one load or held copy at a time"
  !(held_valid & load_stage > 0) & ((held_valid | load_stage > 0) -> ppdu_active);

liveness "host access completes"
  !host_valid;

liveness "PPDU completes"
  !ppdu_active;
