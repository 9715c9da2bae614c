-- =====================================================================
-- scoreboard_rmw.m
-- Retimed scoreboard pipeline, cycle by cycle
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  ENTRIES      : 2;
  WINDOW       : 1;
  SEQ_SPACE    : 4;
  HALF_SPACE   : 2;

  -- Least cycles from sb_load to the cycle after the last word, and the
  -- same when another entry is written back first. MIXED_ENTRIES lets an
  -- MPDU of another peer and TID follow a mark that asks for a BlockAck.
  -- In an A-MPDU the next word comes at least WORD_GAP cycles after the
  -- last word of a subframe. BLOCK_ACK_POLICY lets a subframe be marked
  -- without asking for a BlockAck.
  LOAD_LEAD        : 4;
  SWAP_LEAD        : 5;
  MIXED_ENTRIES    : false;
  WORD_GAP         : 4;
  BLOCK_ACK_POLICY : false;

  -- 0 is the design
  --  1  host write to the held entry skips the held copy
  --  2  host access served while a load is in flight
  --  3  host read of the held entry returns the table
  --  4  response released in the cycle of the last take
  --  5  host write to the held entry not held back by a check or take
  --  6  outcome prepared without the ready host write
  --  7  outcome prepared two cycles before the check
  --  8  host access ahead of the load
  --  9  BlockAckReq slide accepted from the old half
  -- 10  held copy announced two cycles after it loads
  -- 11  host read of the held entry never acknowledged
  -- 12  release waits for a held copy
  -- 13  load of another entry without the write-back
  -- 14  BlockAck copied from the table
  -- 15  parser marks without the agreement flag
  -- 16  check not held for the held copy
  -- 17  subframe of another entry loads after a BlockAck request
  -- 18  parser marks without comparing the held index
  -- 19  bitmap merged in the cycle before the check
  -- 20  request stage not held in the check cycle
  SEEDED_FAULT : 0;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  Entry    : scalarset(ENTRIES);
  Sequence : 0..SEQ_SPACE-1;
  Offset   : 0..WINDOW-1;
  Pattern  : 0..(1 << WINDOW)-1;
  Lead     : 0..SWAP_LEAD-1;
  Wait     : 0..WORD_GAP;
  Bitmap   : array [Offset] of boolean;

  Window : record
    agreement : boolean;
    start     : Sequence;
  end;

  TableSelect : enum { WindowTable, BitmapTable };
  MpduKind    : enum { QosData, BlockAckReq };

  -- what the coming cycle holds for the current MPDU
  MpduPhase   : enum { NoMpdu, Header, LastWord, Waiting, Check, Take };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  -- window and bitmap macros
  window_table : array [Entry] of Window;
  bitmap_table : array [Entry] of Bitmap;

  -- reference: host writes, marks and slides in the order of 6.3
  rule_window  : array [Entry] of Window;
  rule_bitmap  : array [Entry] of Bitmap;

  -- held copy, sb_held and sb_held_index
  held_valid   : boolean;
  held_entry   : Entry;
  held_window  : Window;
  held_bitmap  : Bitmap;
  sb_held      : boolean;
  held_delayed : boolean;

  -- load through the wrapper output register
  load_stage   : 0..2;
  load_pending : boolean;
  load_index   : Entry;
  load_window  : Window;
  load_bitmap  : Bitmap;

  -- request stage: window operands and the start that a move gives
  request_window   : Window;
  request_start    : Sequence;

  -- merge stage: outcome for the coming mark or slide
  candidate_bitmap : Bitmap;
  candidate_change : boolean;

  -- registered table command
  host_request : boolean;
  host_served  : boolean;
  cmd_write    : boolean;
  cmd_table    : TableSelect;
  cmd_entry    : Entry;
  cmd_window   : Window;
  cmd_bitmap   : Bitmap;

  -- RX parser
  ppdu_open    : boolean;
  ppdu_lone    : boolean;
  ppdu_loaded  : boolean;
  sb_load_now  : boolean;
  mpdu_phase   : MpduPhase;
  mpdu_lead    : Lead;
  mpdu_entry   : Entry;
  mpdu_loads   : boolean;
  mpdu_waited  : Wait;
  mpdu_kind    : MpduKind;
  mpdu_seq     : Sequence;
  mpdu_good    : boolean;
  mpdu_asks    : boolean;
  sb_mark      : boolean;
  sb_bar       : boolean;
  end_stage    : 0..3;
  ba_wanted    : boolean;
  ba_entry     : Entry;

  -- reference BlockAck request of the PPDU
  rule_ba_wanted : boolean;
  rule_ba_entry  : Entry;

-- ---------------------------------------------------------------------
-- Window rules
-- ---------------------------------------------------------------------

function Distance(origin : Sequence; target : Sequence) : Sequence;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

procedure Slide(var window : Window; var bitmap : Bitmap; shift : Sequence);
begin
  assert shift > 0 & shift < HALF_SPACE "window start moved backwards";
  for i : Offset do
    if i + shift < WINDOW then
      bitmap[i] := bitmap[i + shift];
    else
      bitmap[i] := false;
    end;
  end;
  window.start := (window.start + shift) % SEQ_SPACE;
end;

-- candidate_change of the RTL: in window or ahead for a mark, ahead for
-- a slide, and only under the agreement
function Changes(window : Window; kind : MpduKind; sn : Sequence) : boolean;
var
  distance : Sequence;
begin
  distance := Distance(window.start, sn);
  if kind = BlockAckReq then
    return window.agreement & distance > 0 &
           (distance < HALF_SPACE | SEEDED_FAULT = 9);
  end;
  return window.agreement & distance < HALF_SPACE;
end;

procedure Apply(var window : Window; var bitmap : Bitmap; kind : MpduKind; sn : Sequence);
var
  distance : Sequence;
begin
  if Changes(window, kind, sn) then
    distance := Distance(window.start, sn);
    if kind = BlockAckReq then
      Slide(window, bitmap, distance);
    elsif distance < WINDOW then
      bitmap[distance] := true;
    else
      Slide(window, bitmap, distance - WINDOW + 1);
      bitmap[WINDOW - 1] := true;
    end;
  end;
end;

-- window start after a mark or slide, which the RTL registers with the
-- request
function OutcomeStart(window : Window; kind : MpduKind; sn : Sequence) : Sequence;
var
  outcome : Window;
  bitmap  : Bitmap;
begin
  outcome := window;
  for i : Offset do
    bitmap[i] := false;
  end;
  Apply(outcome, bitmap, kind, sn);
  return outcome.start;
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
-- Port schedule
-- ---------------------------------------------------------------------

function HostHeld() : boolean;
begin
  return held_valid & host_request & cmd_entry = held_entry;
end;

function LoadRequest() : boolean;
begin
  return (sb_load_now & !(held_valid & held_entry = mpdu_entry)) | load_pending;
end;

function Release() : boolean;
begin
  if SEEDED_FAULT = 4 then
    return end_stage = 2;
  end;
  return end_stage = 3;
end;

function CheckCycle() : boolean;
begin
  return mpdu_phase = Check;
end;

function MarkTake() : boolean;
begin
  return (sb_mark | sb_bar) & sb_held & !isundefined(candidate_change) & candidate_change;
end;

function Writeback() : boolean;
begin
  return (Release() | (LoadRequest() & SEEDED_FAULT != 13)) & held_valid;
end;

function HostHeldBack() : boolean;
begin
  return cmd_write & HostHeld() & (CheckCycle() | MarkTake()) & SEEDED_FAULT != 5;
end;

function HostStart() : boolean;
begin
  if SEEDED_FAULT = 8 then
    return host_request & !Writeback() & load_stage = 0 & !HostHeldBack();
  end;
  return host_request & !host_served & !Writeback() & !HostHeldBack() &
         ((load_stage = 0 & !LoadRequest()) | SEEDED_FAULT = 2) &
         !(LoadRequest() & load_stage = 0);
end;

function LoadRead() : boolean;
begin
  return !Writeback() & LoadRequest() & load_stage = 0 &
         !(SEEDED_FAULT = 8 & HostStart());
end;

function HostWriteReady() : boolean;
begin
  return host_request & cmd_write & HostHeld();
end;

-- Write data are chosen in the first cycle that reads them, which is
-- the same as a command that carries them from the start.
function NeedsData() : boolean;
begin
  return host_request & cmd_write & (HostWriteReady() | HostStart()) &
         ((cmd_table = WindowTable & isundefined(cmd_window.start)) |
          (cmd_table = BitmapTable & isundefined(cmd_bitmap[0])));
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
  sb_held := false;
  held_delayed := false;

  load_stage := 0;
  load_pending := false;
  undefine load_index;
  undefine load_window;
  undefine load_bitmap;

  undefine request_window;
  undefine request_start;
  undefine candidate_bitmap;
  undefine candidate_change;

  host_request := false;
  host_served := false;
  undefine cmd_write;
  undefine cmd_table;
  undefine cmd_entry;
  undefine cmd_window;
  undefine cmd_bitmap;

  ppdu_open := false;
  ppdu_lone := false;
  ppdu_loaded := false;
  sb_load_now := false;
  mpdu_phase := NoMpdu;
  mpdu_lead := 0;
  undefine mpdu_entry;
  undefine mpdu_loads;
  mpdu_waited := 0;
  undefine mpdu_kind;
  undefine mpdu_seq;
  undefine mpdu_good;
  undefine mpdu_asks;
  sb_mark := false;
  sb_bar := false;
  end_stage := 0;
  ba_wanted := false;
  undefine ba_entry;
  rule_ba_wanted := false;
  undefine rule_ba_entry;
end;

-- ---------------------------------------------------------------------
-- RX parser, between cycles
-- ---------------------------------------------------------------------

ruleset lone : boolean do
  rule "PPDU starts"
    !ppdu_open & mpdu_phase = NoMpdu
  ==>
  begin
    ppdu_open := true;
    ppdu_lone := lone;
    ppdu_loaded := false;
  end;
end;

-- A header comes at least 29 cycles after the last check or PPDU end,
-- so the take, the release and every load are over by then. The lead
-- is counted only while the MPDU's own load is under way. After a
-- BlockAck request an MPDU of another entry loads nothing.
ruleset e : Entry; kind : MpduKind; sn : Sequence do
  rule "MPDU header loads its peer and TID"
    ppdu_open & mpdu_phase = NoMpdu & end_stage = 0 &
    load_stage = 0 & !load_pending &
    !(ppdu_lone & ppdu_loaded) &
    (MIXED_ENTRIES | !ba_wanted | ba_entry = e) &
    (SEEDED_FAULT = 7 | (kind = QosData & sn = 0))
  ==>
  begin
    mpdu_loads := !(ba_wanted & ba_entry != e & SEEDED_FAULT != 17);
    sb_load_now := mpdu_loads;
    mpdu_phase := Header;
    mpdu_entry := e;
    ppdu_loaded := true;
    if !mpdu_loads | (held_valid & held_entry = e) then
      mpdu_lead := SWAP_LEAD - 1;
    elsif held_valid then
      mpdu_lead := 0;
    else
      mpdu_lead := SWAP_LEAD - LOAD_LEAD;
    end;
    if SEEDED_FAULT = 7 then
      mpdu_kind := kind;
      mpdu_seq := sn;
    end;
  end;
end;

-- A subframe under the Block Ack policy is marked but asks for no
-- BlockAck, and a lone QoS data MPDU asks for an ACK.
ruleset good : boolean; asks : boolean; kind : MpduKind; sn : Sequence do
  rule "last word of the MPDU"
    mpdu_phase = Header & mpdu_lead + 1 >= SWAP_LEAD &
    (asks | BLOCK_ACK_POLICY) &
    (SEEDED_FAULT != 7 | (kind = QosData & sn = 0))
  ==>
  begin
    mpdu_phase := LastWord;
    mpdu_good := good;
    if SEEDED_FAULT != 7 then
      mpdu_kind := kind;
      mpdu_seq := sn;
    end;
    if mpdu_kind = QosData & !ppdu_lone then
      mpdu_asks := asks;
    else
      mpdu_asks := mpdu_kind = BlockAckReq;
    end;
  end;
end;

-- sb_load needs an open MPDU, so the end word comes in its cycle at the
-- earliest and end_pending a cycle later. An end during the header cuts
-- the MPDU short. end_pending waits behind a held check.
rule "PPDU ends"
  ppdu_open & end_stage = 0 & mpdu_phase != LastWord & mpdu_phase != Waiting &
  !sb_load_now
==>
begin
  ppdu_open := false;
  end_stage := 1;
  if mpdu_phase = Header then
    mpdu_phase := NoMpdu;
    undefine mpdu_entry;
    undefine mpdu_loads;
    undefine mpdu_kind;
    undefine mpdu_seq;
  end;
end;

-- ---------------------------------------------------------------------
-- Register file, between cycles
-- ---------------------------------------------------------------------

-- The request is raised at the registered copy and dropped when served.
-- The acknowledge and the gap before the next command are left out, so
-- commands may follow closer than the register file issues them.
ruleset e : Entry; table : TableSelect; write : boolean do
  rule "host writes TABLE_CMD"
    !host_request
  ==>
  begin
    host_request := true;
    cmd_write := write;
    cmd_table := table;
    cmd_entry := e;
    undefine cmd_window;
    undefine cmd_bitmap;
  end;
end;

-- ---------------------------------------------------------------------
-- One clk_mac cycle
-- ---------------------------------------------------------------------

ruleset agreement : boolean; start : Sequence; pattern : Pattern do
  rule "clock"
    (NeedsData() & cmd_table = WindowTable & pattern = 0) |
    (NeedsData() & cmd_table = BitmapTable & !agreement & start = 0) |
    (!NeedsData() & !agreement & start = 0 & pattern = 0)
  ==>
  var
    load_request : boolean;
    writeback    : boolean;
    load_read    : boolean;
    host_start   : boolean;
    host_held    : boolean;
    write_ready  : boolean;
    write_held   : boolean;
    mark_take    : boolean;
    release      : boolean;
    check        : boolean;
    was_valid    : boolean;
    was_entry    : Entry;
    mark_now     : boolean;
    rule_locked  : boolean;
    rule_marks   : boolean;
    waited       : Wait;
    load_entry   : Entry;
    base_window  : Window;
    base_bitmap  : Bitmap;
    ahead_window : Window;
    check_bitmap : Bitmap;
    outcome      : Window;
    read_window  : Window;
    read_bitmap  : Bitmap;
  begin
    if NeedsData() then
      if cmd_table = WindowTable then
        cmd_window.agreement := agreement;
        cmd_window.start := start;
      else
        cmd_bitmap := PatternBitmap(pattern);
      end;
    end;

    -- ================================================================
    -- Signals of the cycle
    -- ================================================================

    -- port priority: write-back, load, host access
    load_request := LoadRequest();
    writeback := Writeback();
    load_read := LoadRead();
    host_start := HostStart();
    host_held := HostHeld();
    write_ready := HostWriteReady();
    write_held := host_start & cmd_write & host_held;
    mark_take := MarkTake();
    release := Release();
    check := CheckCycle();
    was_valid := held_valid;
    if held_valid then
      was_entry := held_entry;
      check_bitmap := held_bitmap;
    end;
    if load_pending then
      load_entry := load_index;
    elsif load_request then
      load_entry := mpdu_entry;
    end;

    -- parser marks only a held entry under its agreement
    mark_now := check & mpdu_good & sb_held & held_valid &
                (held_entry = mpdu_entry | SEEDED_FAULT = 18) &
                (held_window.agreement | SEEDED_FAULT = 15);

    -- held copy with a ready host write applied
    base_window := held_window;
    base_bitmap := held_bitmap;
    ahead_window := held_window;
    if write_ready then
      if cmd_table = WindowTable then
        base_window := cmd_window;
      else
        base_bitmap := cmd_bitmap;
      end;
      if SEEDED_FAULT != 6 then
        ahead_window := base_window;
      end;
    end;

    -- ================================================================
    -- Properties of the cycle
    -- ================================================================

    -- order
    assert !(host_start & (load_read | load_stage > 0))
      "host access served while the held copy loads";
    assert !(host_start & (writeback | load_request))
      "host access served ahead of the block's own access";
    assert !(write_held & (check | mark_take))
      "host write to the held copy in the cycle of a check or a mark";
    assert !((sb_mark | sb_bar) & sb_held & isundefined(candidate_change))
      "mark taken from an outcome prepared without the held copy";

    -- BlockAck copied by the TX builder with the release
    if release & ba_wanted then
      assert !(sb_mark | sb_bar | check)
        "BlockAck released before the last mark was taken";
      assert held_valid & held_entry = ba_entry
        "BlockAck reports another peer and TID";
      if SEEDED_FAULT = 14 then
        read_window := window_table[ba_entry];
        read_bitmap := bitmap_table[ba_entry];
      else
        read_window := held_window;
        read_bitmap := held_bitmap;
      end;
      assert read_window = rule_window[ba_entry] & read_bitmap = rule_bitmap[ba_entry]
        "BlockAck does not report the entry after every MPDU";
    end;

    -- host read from the held copy or the table
    if host_start & !cmd_write then
      if host_held & SEEDED_FAULT != 3 then
        read_window := held_window;
        read_bitmap := held_bitmap;
      else
        read_window := window_table[cmd_entry];
        read_bitmap := bitmap_table[cmd_entry];
      end;
      if cmd_table = WindowTable then
        assert read_window = rule_window[cmd_entry]
          "host read returned a window that the rules do not give";
      else
        assert read_bitmap = rule_bitmap[cmd_entry]
          "host read returned a bitmap that the rules do not give";
      end;
    end;

    -- check of a good MPDU against the reference agreement and the
    -- entry that asked for the BlockAck
    if check then
      rule_locked := rule_ba_wanted & rule_ba_entry != mpdu_entry;
      rule_marks := mpdu_good & rule_window[mpdu_entry].agreement & !rule_locked;
      assert !(mark_now & rule_locked)
        "MPDU marked after another entry asked for the BlockAck";
      assert !mark_now | rule_marks
        "MPDU marked without an agreement";
      assert !rule_marks | mark_now
        "MPDU under an agreement is not marked";
      if rule_marks & mpdu_asks then
        rule_ba_wanted := true;
        rule_ba_entry := mpdu_entry;
      end;
    end;

    -- ================================================================
    -- Tables and reference
    -- ================================================================

    if writeback then
      window_table[held_entry] := held_window;
      bitmap_table[held_entry] := held_bitmap;
    end;
    if host_start & cmd_write then
      if cmd_table = WindowTable then
        window_table[cmd_entry] := cmd_window;
      else
        bitmap_table[cmd_entry] := cmd_bitmap;
      end;
    end;

    -- block's mark first, then the host's write
    if sb_mark | sb_bar then
      Apply(rule_window[mpdu_entry], rule_bitmap[mpdu_entry], mpdu_kind, mpdu_seq);
    end;
    if host_start & cmd_write then
      if cmd_table = WindowTable then
        rule_window[cmd_entry] := cmd_window;
      else
        rule_bitmap[cmd_entry] := cmd_bitmap;
      end;
    end;

    -- ================================================================
    -- Held copy
    -- ================================================================

    -- load, then host write, then mark or slide
    if load_stage = 2 then
      held_entry := load_index;
      held_window := load_window;
      held_bitmap := load_bitmap;
    elsif write_held & SEEDED_FAULT != 1 then
      held_window := base_window;
      held_bitmap := base_bitmap;
    elsif mark_take then
      held_window.start := request_start;
      held_bitmap := candidate_bitmap;
    end;

    -- sb_held a cycle after held_valid
    if SEEDED_FAULT = 10 then
      sb_held := held_delayed & held_valid & !writeback;
      held_delayed := held_valid & !writeback;
    else
      sb_held := held_valid & !writeback;
    end;
    if load_stage = 2 then
      held_valid := true;
    elsif writeback then
      held_valid := false;
    end;
    if !held_valid then
      undefine held_entry;
      undefine held_window;
      undefine held_bitmap;
    end;

    -- ================================================================
    -- Load
    -- ================================================================

    if load_stage = 2 then
      load_stage := 0;
      undefine load_index;
      undefine load_window;
      undefine load_bitmap;
    elsif load_stage = 1 then
      load_stage := 2;
    end;
    if load_read then
      load_stage := 1;
      load_pending := false;
      load_index := load_entry;
      load_window := window_table[load_entry];
      load_bitmap := bitmap_table[load_entry];
    elsif load_request then
      load_pending := true;
      load_index := load_entry;
    end;

    -- ================================================================
    -- Prepared outcome
    -- ================================================================

    -- The merge stage works on the request of the cycle before and on
    -- the held bitmap of the check cycle. The RTL merges in every cycle,
    -- but only the check cycle's result is taken.
    if (check & SEEDED_FAULT != 19) |
       ((mpdu_phase = LastWord | mpdu_phase = Waiting) & SEEDED_FAULT = 19) then
      if was_valid & !isundefined(request_start) then
        outcome := request_window;
        candidate_bitmap := check_bitmap;
        candidate_change := Changes(request_window, mpdu_kind, mpdu_seq);
        Apply(outcome, candidate_bitmap, mpdu_kind, mpdu_seq);
      else
        undefine candidate_bitmap;
        undefine candidate_change;
      end;
    end;

    -- The request stage registers the window operands in every cycle but
    -- a check. Only the cycle before the check is kept, so the model
    -- registers them from the last word on.
    if ((mpdu_phase = LastWord | mpdu_phase = Waiting) & SEEDED_FAULT != 7) |
       (mpdu_phase = Header & SEEDED_FAULT = 7) |
       (check & SEEDED_FAULT = 20) then
      if was_valid then
        request_window := ahead_window;
        request_start := OutcomeStart(ahead_window, mpdu_kind, mpdu_seq);
      else
        undefine request_window;
        undefine request_start;
      end;
    elsif mpdu_phase = Take | mpdu_phase = NoMpdu then
      undefine request_window;
      undefine request_start;
      undefine candidate_bitmap;
      undefine candidate_change;
    end;

    -- ================================================================
    -- Host command served
    -- ================================================================

    -- without an acknowledge the request stays raised and served
    if host_start & SEEDED_FAULT = 11 & !cmd_write & host_held then
      host_served := true;
    elsif host_start then
      host_request := false;
      undefine cmd_write;
      undefine cmd_table;
      undefine cmd_entry;
      undefine cmd_window;
      undefine cmd_bitmap;
    end;

    -- ================================================================
    -- Parser
    -- ================================================================

    -- sb_mark and sb_bar a cycle after the check
    sb_mark := mark_now & mpdu_kind = QosData;
    sb_bar := mark_now & mpdu_kind = BlockAckReq;
    if mark_now & mpdu_asks then
      ba_wanted := true;
      ba_entry := mpdu_entry;
    end;

    if mpdu_phase = Check then
      mpdu_phase := Take;
    elsif mpdu_phase = Take then
      mpdu_phase := NoMpdu;
      undefine mpdu_entry;
      undefine mpdu_loads;
      undefine mpdu_kind;
      undefine mpdu_seq;
      undefine mpdu_good;
      undefine mpdu_asks;
    elsif mpdu_phase = LastWord | mpdu_phase = Waiting then
      -- check_wait of the RTL, with held_match from this cycle's index
      if !mpdu_loads | SEEDED_FAULT = 16 |
         (sb_held & was_valid & was_entry = mpdu_entry) then
        mpdu_phase := Check;
        mpdu_waited := 0;
      else
        if mpdu_phase = LastWord then
          waited := 1;
        else
          waited := mpdu_waited + 1;
        end;
        assert ppdu_lone | waited < WORD_GAP
          "check still waits when the next word can arrive";
        mpdu_phase := Waiting;
        mpdu_waited := ppdu_lone ? 0 : waited;
      end;
    elsif mpdu_phase = Header & mpdu_lead + 1 < SWAP_LEAD then
      mpdu_lead := mpdu_lead + 1;
    end;
    sb_load_now := false;

    -- end_pending, response_end, then the release with the response
    if release & !(SEEDED_FAULT = 12 & !was_valid) then
      end_stage := 0;
      ba_wanted := false;
      undefine ba_entry;
      rule_ba_wanted := false;
      undefine rule_ba_entry;
    elsif end_stage > 0 & !release then
      end_stage := end_stage + 1;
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
  !(held_valid & load_stage > 0);

liveness "host access completes"
  !host_request;

liveness "PPDU completes"
  !ppdu_open & end_stage = 0;
