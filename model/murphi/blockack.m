-- =====================================================================
-- blockack.m
-- BlockAck exchange between tracker and scoreboard, with loss
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  TRACKER_ENTRIES : 3;
  WINDOW          : 4;
  SEQ_SPACE       : 32;
  HALF_SPACE      : 16;
  RING_SLOTS      : 6;
  RETRY_LIMIT     : 2;

  -- 0 is the design. 1 seeds a tracker fault, 2 sends no BlockAckReq
  -- after a failed MPDU, 3 lets the time-out expire during a response,
  -- 4 gives the recipient a window of half the span of a PPDU.
  SEEDED_FAULT    : 0;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  Sequence   : 0..SEQ_SPACE-1;
  Offset     : 0..WINDOW-1;
  WindowSize : 1..WINDOW;
  Slot       : 0..RING_SLOTS;
  Entry      : 0..TRACKER_ENTRIES-1;
  EntryCount : 0..TRACKER_ENTRIES;
  Retries    : 0..RETRY_LIMIT;
  Bitmap     : array [Offset] of boolean;

  MpduState : enum { Queued, InFlight, Acked, Failed };

  -- received and taken_new are observations, not hardware state
  Descriptor : record
    state     : MpduState;
    retries   : Retries;
    received  : boolean;
    taken_new : 0..2;
  end;

  TrackerState : enum { Ready, WaitBlockAck, WaitBarResponse };
  AirState     : enum { Silent, AmpduOnAir, BlockAckOnAir, BarOnAir };

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  -- originator ring and tracker
  ring          : array [Sequence] of Descriptor;
  oldest        : Sequence;
  next_sequence : Sequence;
  tracker       : TrackerState;
  bar_needed    : boolean;
  ppdu          : array [Entry] of Sequence;
  ppdu_count    : EntryCount;

  -- medium
  air           : AirState;
  air_next      : EntryCount;
  air_delivered : boolean;
  ba_start      : Sequence;
  ba_bitmap     : Bitmap;
  ba_for_bar    : boolean;
  bar_start     : Sequence;

  -- recipient scoreboard
  window_start  : Sequence;
  window_bitmap : Bitmap;

-- ---------------------------------------------------------------------
-- Sequence arithmetic
-- ---------------------------------------------------------------------

function Distance(origin : Sequence; target : Sequence) : Sequence;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function RecipientSize() : WindowSize;
begin
  if SEEDED_FAULT = 4 then
    return WINDOW / 2;
  else
    return WINDOW;
  end;
end;

function RingCount() : Slot;
begin
  return Distance(oldest, next_sequence);
end;

-- ---------------------------------------------------------------------
-- Recipient scoreboard
-- ---------------------------------------------------------------------

procedure SlideWindow(shift : Sequence);
begin
  assert shift > 0 & shift < HALF_SPACE "window moved backwards";
  for i : Offset do
    if i + shift < WINDOW then
      window_bitmap[i] := window_bitmap[i + shift];
    else
      window_bitmap[i] := false;
    end;
  end;
  window_start := (window_start + shift) % SEQ_SPACE;
end;

procedure ReceiveMpdu(sn : Sequence);
var
  distance  : Sequence;
  size      : WindowSize;
  first     : boolean;
  taken_new : boolean;
begin
  assert !isundefined(ring[sn].state) & ring[sn].state = InFlight
    "MPDU on the air is not in flight";
  first := !ring[sn].received;
  taken_new := false;

  -- 802.11 scoreboard rules
  size := RecipientSize();
  distance := Distance(window_start, sn);
  if distance < size then
    if !window_bitmap[distance] then
      window_bitmap[distance] := true;
      taken_new := true;
    end;
  elsif distance < HALF_SPACE then
    SlideWindow(distance - size + 1);
    window_bitmap[size - 1] := true;
    taken_new := true;
  end;

  -- data checks
  ring[sn].received := true;
  if taken_new then
    assert ring[sn].taken_new = 0 "MPDU taken as new twice";
    ring[sn].taken_new := ring[sn].taken_new + 1;
  end;
  assert !first | taken_new "first copy of an MPDU taken as old";
end;

procedure ReceiveBar(ssn : Sequence);
var
  distance : Sequence;
begin
  distance := Distance(window_start, ssn);
  if distance > 0 & distance < HALF_SPACE then
    SlideWindow(distance);
  end;
end;

-- ---------------------------------------------------------------------
-- Originator tracker
-- ---------------------------------------------------------------------

procedure RetryOrFail(sn : Sequence);
begin
  if ring[sn].retries = RETRY_LIMIT then
    ring[sn].state := Failed;
    if SEEDED_FAULT != 2 then
      bar_needed := true;
    end;
  else
    ring[sn].retries := ring[sn].retries + 1;
    ring[sn].state := Queued;
  end;
end;

procedure AdvanceDone();
begin
  while RingCount() > 0 & (ring[oldest].state = Acked | ring[oldest].state = Failed) do
    undefine ring[oldest];
    oldest := (oldest + 1) % SEQ_SPACE;
  end;
end;

procedure ClosePpdu();
begin
  AdvanceDone();
  undefine ppdu;
  ppdu_count := 0;
  tracker := Ready;
end;

procedure SettleByBlockAck();
var
  sn       : Sequence;
  distance : Sequence;
  acked    : boolean;
begin
  for e : Entry do
    if e < ppdu_count then
      sn := ppdu[e];
      assert ring[sn].state = InFlight "MPDU settled twice";

      -- the seeded fault indexes the bitmap from the PPDU's first MPDU
      if SEEDED_FAULT = 1 then
        distance := Distance(ppdu[0], sn);
      else
        distance := Distance(ba_start, sn);
      end;
      acked := distance < WINDOW;
      if acked then
        acked := ba_bitmap[distance];
      end;

      if acked then
        assert ring[sn].received "MPDU acknowledged but never received";
        ring[sn].state := Acked;
      else
        assert !ring[sn].received "MPDU received but not acknowledged";
        RetryOrFail(sn);
      end;
    end;
  end;
  ClosePpdu();
end;

-- ---------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------

startstate "agreement set up at sequence number 0"
begin
  undefine ring;
  oldest := 0;
  next_sequence := 0;
  tracker := Ready;
  bar_needed := false;
  undefine ppdu;
  ppdu_count := 0;

  air := Silent;
  undefine air_next;
  undefine air_delivered;
  undefine ba_start;
  undefine ba_bitmap;
  undefine ba_for_bar;
  undefine bar_start;

  window_start := 0;
  for i : Offset do
    window_bitmap[i] := false;
  end;
end;

-- ---------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------

rule "host writes a descriptor"
  RingCount() < RING_SLOTS
==>
begin
  ring[next_sequence].state := Queued;
  ring[next_sequence].retries := 0;
  ring[next_sequence].received := false;
  ring[next_sequence].taken_new := 0;
  next_sequence := (next_sequence + 1) % SEQ_SPACE;
end;

-- ---------------------------------------------------------------------
-- Originator
-- ---------------------------------------------------------------------

rule "tracker sends an A-MPDU"
  tracker = Ready & !bar_needed & RingCount() > 0 & air = Silent
==>
var
  sn : Sequence;
begin
  -- oldest unsettled first, retries included, in ring order
  ppdu_count := 0;
  for d : Slot do
    if d < RingCount() & d < WINDOW & ppdu_count < TRACKER_ENTRIES then
      sn := (oldest + d) % SEQ_SPACE;
      if ring[sn].state = Queued then
        ppdu[ppdu_count] := sn;
        ring[sn].state := InFlight;
        ppdu_count := ppdu_count + 1;
      end;
    end;
  end;

  if ppdu_count = 0 then
    undefine ppdu;
  else
    tracker := WaitBlockAck;
    air := AmpduOnAir;
    air_next := 0;
    air_delivered := false;
  end;
end;

rule "tracker sends a BlockAckReq"
  tracker = Ready & bar_needed & air = Silent
==>
begin
  bar_start := oldest;
  air := BarOnAir;
  tracker := WaitBarResponse;
end;

rule "tracker receives a BlockAck"
  air = BlockAckOnAir
==>
begin
  if tracker = WaitBlockAck & !ba_for_bar then
    SettleByBlockAck();
  elsif tracker = WaitBarResponse & ba_for_bar then
    bar_needed := false;
    tracker := Ready;
  else
    error "BlockAck in a state that does not expect it";
  end;
  air := Silent;
  undefine ba_start;
  undefine ba_bitmap;
  undefine ba_for_bar;
end;

-- The time-out expires only on a silent medium, because a response
-- that has started on the air holds it off.
rule "response time-out"
  (air = Silent | (SEEDED_FAULT = 3 & air = BlockAckOnAir)) &
  (tracker = WaitBlockAck | tracker = WaitBarResponse)
==>
begin
  if tracker = WaitBlockAck then
    for e : Entry do
      if e < ppdu_count then
        RetryOrFail(ppdu[e]);
      end;
    end;
    ClosePpdu();
  else
    tracker := Ready;
  end;
end;

-- ---------------------------------------------------------------------
-- Medium and recipient
-- ---------------------------------------------------------------------

ruleset lost : boolean do
  rule "MPDU of the A-MPDU arrives or is lost"
    air = AmpduOnAir & air_next < ppdu_count
  ==>
  begin
    if !lost then
      ReceiveMpdu(ppdu[air_next]);
      air_delivered := true;
    end;
    air_next := air_next + 1;
  end;

  rule "BlockAckReq arrives or is lost"
    air = BarOnAir
  ==>
  begin
    if lost then
      air := Silent;
    else
      ReceiveBar(bar_start);
      air := BlockAckOnAir;
      ba_start := window_start;
      ba_bitmap := window_bitmap;
      ba_for_bar := true;
    end;
    undefine bar_start;
  end;
end;

rule "A-MPDU ends"
  air = AmpduOnAir & air_next = ppdu_count
==>
begin
  if air_delivered then
    air := BlockAckOnAir;
    ba_start := window_start;
    ba_bitmap := window_bitmap;
    ba_for_bar := false;
  else
    air := Silent;
  end;
  undefine air_next;
  undefine air_delivered;
end;

rule "BlockAck is lost"
  air = BlockAckOnAir
==>
begin
  air := Silent;
  undefine ba_start;
  undefine ba_bitmap;
  undefine ba_for_bar;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "recipient window never ahead of the oldest unsettled MPDU"
  Distance(window_start, oldest) < HALF_SPACE;

invariant "PPDU starts at the oldest unsettled MPDU"
  ppdu_count > 0 -> ppdu[0] = oldest;

invariant "PPDU within the window of its first MPDU"
  forall e : Entry do
    e < ppdu_count -> Distance(ppdu[0], ppdu[e]) < WINDOW
  end;

invariant "PPDU in ring order, retries first"
  forall e : Entry do
    (e > 0 & e < ppdu_count) ->
      (Distance(ppdu[0], ppdu[e - 1]) < Distance(ppdu[0], ppdu[e]) &
       (ring[ppdu[e - 1]].retries = 0 -> ring[ppdu[e]].retries = 0))
  end;

invariant "no queued MPDU skipped by a PPDU"
  ppdu_count > 0 ->
    forall d : Slot do
      d < Distance(ppdu[0], ppdu[ppdu_count - 1]) ->
        ring[(oldest + d) % SEQ_SPACE].state != Queued
    end;

invariant "tracker holds exactly the in-flight MPDUs"
  forall sn : Sequence do
    (Distance(oldest, sn) < RingCount() & ring[sn].state = InFlight) ->
      exists e : Entry do
        e < ppdu_count & ppdu[e] = sn
      end
  end;

liveness "every MPDU settled"
  RingCount() = 0 & tracker = Ready;
