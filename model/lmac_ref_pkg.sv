// ====================================================================
// lmac_ref_pkg.sv
// Reference model of lmac frames, tables and rules
// ====================================================================

package lmac_ref_pkg;

  typedef byte unsigned octets_t[$];
  typedef octets_t      frames_t[$];

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_TICK           = 12'h00C;
  localparam logic [11:0] REG_MAC_ADDR0      = 12'h010;
  localparam logic [11:0] REG_MAC_ADDR1      = 12'h014;
  localparam logic [11:0] REG_BSSID0         = 12'h018;
  localparam logic [11:0] REG_BSSID1         = 12'h01C;
  localparam logic [11:0] REG_IFS            = 12'h020;
  localparam logic [11:0] REG_RESP           = 12'h024;
  localparam logic [11:0] REG_BEACON         = 12'h028;
  localparam logic [11:0] REG_BEACON_MCS     = 12'h02C;
  localparam logic [11:0] REG_EDCA_BE        = 12'h030;
  localparam logic [11:0] REG_TSF_LO         = 12'h040;
  localparam logic [11:0] REG_TSF_HI         = 12'h044;
  localparam logic [11:0] REG_NAV            = 12'h048;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h050;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h054;
  localparam logic [11:0] REG_RING_TAIL_BE   = 12'h060;
  localparam logic [11:0] REG_RING_DONE_BE   = 12'h070;
  localparam logic [11:0] REG_CNT_RX_GOOD    = 12'h080;
  localparam logic [11:0] REG_CNT_RX_FCS     = 12'h084;
  localparam logic [11:0] REG_CNT_RX_NOSPACE = 12'h088;
  localparam logic [11:0] REG_CNT_RX_DELIM   = 12'h08C;
  localparam logic [11:0] REG_CNT_RX_LOST    = 12'h090;
  localparam logic [11:0] REG_CNT_TX_PPDU    = 12'h094;
  localparam logic [11:0] REG_CNT_TX_ACKED   = 12'h098;
  localparam logic [11:0] REG_CNT_TX_RETRY   = 12'h09C;
  localparam logic [11:0] REG_CNT_TX_FAILED  = 12'h0A0;
  localparam logic [11:0] REG_CNT_TX_LOST    = 12'h0A4;
  localparam logic [11:0] REG_CNT_RESP       = 12'h0A8;
  localparam logic [11:0] REG_CNT_BEACON     = 12'h0AC;
  localparam logic [11:0] REG_TABLE_CMD      = 12'h100;
  localparam logic [11:0] REG_TABLE_DATA0    = 12'h108;
  localparam logic [11:0] REG_TABLE_DATA1    = 12'h10C;
  localparam logic [11:0] REG_HASH_ADDR0     = 12'h110;
  localparam logic [11:0] REG_HASH_ADDR1     = 12'h114;
  localparam logic [11:0] REG_HASH           = 12'h118;

  localparam logic [31:0] ID_VALUE = 32'h4C4D_0100;

  // CTRL and STATUS fields
  localparam logic [31:0] CTRL_RX_EN         = 32'h01;
  localparam logic [31:0] CTRL_TX_EN         = 32'h02;
  localparam logic [31:0] CTRL_BEACON_EN     = 32'h04;
  localparam logic [31:0] CTRL_PROMISC       = 32'h08;
  localparam logic [31:0] CTRL_TEMPLATE_LOCK = 32'h10;
  localparam int          STATUS_TABLES_READY    = 0;
  localparam int          STATUS_TEMPLATE_LOCKED = 1;

  // Per access category, BE BK VI VO
  function automatic logic [11:0] reg_edca(int ac);
    return REG_EDCA_BE + 12'(4 * ac);
  endfunction

  function automatic logic [11:0] reg_ring_tail(int ac);
    return REG_RING_TAIL_BE + 12'(4 * ac);
  endfunction

  function automatic logic [11:0] reg_ring_done(int ac);
    return REG_RING_DONE_BE + 12'(4 * ac);
  endfunction

  // Tables
  localparam int TABLE_DESC   = 0;
  localparam int TABLE_PEER   = 1;
  localparam int TABLE_WINDOW = 2;
  localparam int TABLE_BITMAP = 3;

  localparam int RING_SLOTS       = 48;
  localparam int BEACON_INDEX     = 192;
  localparam int TEMPLATE_ENTRIES = 64;

  localparam int AC_BE = 0;
  localparam int AC_BK = 1;
  localparam int AC_VI = 2;
  localparam int AC_VO = 3;

  // Register reset values
  localparam logic [31:0] RESET_TICK    = 32'd135;
  localparam logic [31:0] RESET_IFS     = {16'd60, 8'd9, 8'd16};
  localparam logic [31:0] RESET_RESP    = {16'd44, 16'd0};
  localparam logic [31:0] RESET_BEACON  = 32'd100;
  localparam logic [31:0] RESET_EDCA_BE = 32'h0000_7A43;
  localparam logic [31:0] RESET_EDCA_BK = 32'h0000_7A47;
  localparam logic [31:0] RESET_EDCA_VI = 32'h0000_7432;
  localparam logic [31:0] RESET_EDCA_VO = 32'h0000_7322;

  // ==================================================================
  // Frame control values
  // ==================================================================

  localparam byte unsigned FC_BEACON   = 8'h80;
  localparam byte unsigned FC_DATA     = 8'h08;
  localparam byte unsigned FC_QOS_DATA = 8'h88;
  localparam byte unsigned FC_RTS      = 8'hB4;
  localparam byte unsigned FC_CTS      = 8'hC4;
  localparam byte unsigned FC_ACK      = 8'hD4;
  localparam byte unsigned FC_BAR      = 8'h84;
  localparam byte unsigned FC_BA       = 8'h94;

  localparam byte unsigned FLAG_RETRY  = 8'h08;

  localparam logic [7:0] DELIMITER_SIGNATURE = 8'h4E;

  // ==================================================================
  // CRC-32 (FCS)
  // ==================================================================

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned value);
    logic [31:0] state;
    state = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    end
    return state;
  endfunction

  // Register after the bytes, started at all ones
  function automatic logic [31:0] crc32_register(octets_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc32_byte(crc, data[i]);
    end
    return crc;
  endfunction

  function automatic octets_t append_fcs(octets_t mpdu);
    logic [31:0] fcs;
    octets_t     frame;
    fcs   = ~crc32_register(mpdu);
    frame = mpdu;
    for (int i = 0; i < 4; i++) begin
      frame.push_back(fcs[8*i +: 8]);
    end
    return frame;
  endfunction

  // A frame with a correct FCS leaves the residue
  function automatic bit fcs_ok(octets_t frame);
    if (frame.size() < 4) begin
      return 1'b0;
    end
    return crc32_register(frame) == 32'hDEBB_20E3;
  endfunction

  function automatic octets_t strip_fcs(octets_t frame);
    octets_t mpdu;
    for (int i = 0; i + 4 < frame.size(); i++) begin
      mpdu.push_back(frame[i]);
    end
    return mpdu;
  endfunction

  // ==================================================================
  // A-MPDU delimiter
  // ==================================================================

  // Reflected form of x^8 + x^2 + x + 1, bit 0 first; gives 0x14 for an
  // all-zero padding delimiter, as on the air.
  function automatic logic [7:0] crc8(logic [15:0] value);
    logic [7:0] state;
    state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      if (state[0] ^ value[i]) begin
        state = (state >> 1) ^ 8'hE0;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  function automatic octets_t delimiter(int length, bit eof);
    logic [15:0] field;
    octets_t     result;
    field = {12'(length), 3'b000, eof};
    result.push_back(field[7:0]);
    result.push_back(field[15:8]);
    result.push_back(crc8(field));
    result.push_back(DELIMITER_SIGNATURE);
    return result;
  endfunction

  function automatic bit delimiter_ok(byte unsigned b0, byte unsigned b1, byte unsigned b2,
                                      byte unsigned b3);
    return b3 == DELIMITER_SIGNATURE && b2 == crc8({b1, b0});
  endfunction

  // Subframes with padding to four bytes, the last one padded too
  function automatic octets_t build_ampdu(frames_t frames);
    octets_t psdu;
    foreach (frames[f]) begin
      octets_t head;
      head = delimiter(frames[f].size(), 1'b0);
      foreach (head[i]) begin
        psdu.push_back(head[i]);
      end
      for (int i = 0; i < frames[f].size(); i++) begin
        psdu.push_back(frames[f][i]);
      end
      while (psdu.size() % 4 != 0) begin
        psdu.push_back(8'h00);
      end
    end
    return psdu;
  endfunction

  // Delimiter search as the receiver runs it: a failing delimiter is
  // skipped and the search goes on four bytes later.
  function automatic frames_t split_ampdu(octets_t psdu, output int skipped, output int truncated);
    frames_t frames;
    int      position;
    skipped   = 0;
    truncated = 0;
    position  = 0;
    while (position + 4 <= psdu.size()) begin
      if (delimiter_ok(psdu[position], psdu[position+1], psdu[position+2], psdu[position+3])) begin
        int length;
        length = int'({psdu[position+1], psdu[position]}) >> 4;
        if (length == 0) begin
          position += 4;
        end else if (position + 4 + length > psdu.size()) begin
          truncated = 1;
          break;
        end else begin
          octets_t frame;
          for (int i = 0; i < length; i++) begin
            frame.push_back(psdu[position + 4 + i]);
          end
          frames.push_back(frame);
          position += 4 + ((length + 3) / 4) * 4;
        end
      end else begin
        skipped++;
        position += 4;
      end
    end
    return frames;
  endfunction

  // ==================================================================
  // Frame builders
  // ==================================================================

  function automatic void put16(ref octets_t frame, input int value);
    frame.push_back(value[7:0]);
    frame.push_back(value[15:8]);
  endfunction

  function automatic void put48(ref octets_t frame, input logic [47:0] address);
    for (int i = 0; i < 6; i++) begin
      frame.push_back(address[8*i +: 8]);
    end
  endfunction

  function automatic logic [47:0] get48(octets_t frame, int position);
    logic [47:0] address;
    for (int i = 0; i < 6; i++) begin
      address[8*i +: 8] = frame[position + i];
    end
    return address;
  endfunction

  function automatic int get16(octets_t frame, int position);
    return int'({frame[position+1], frame[position]});
  endfunction

  // Body bytes never hold the delimiter signature, so that a resync
  // through a lost subframe cannot lock onto its payload
  function automatic byte unsigned body_byte(int tag, int position);
    logic [31:0] mix;
    mix = 32'(tag) * 32'h9E37_79B9 + 32'(position) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    if (mix[7:0] == DELIMITER_SIGNATURE) begin
      return 8'h4F;
    end
    return mix[7:0];
  endfunction

  // MPDU without FCS; QoS control is added when qos is set
  function automatic octets_t data_mpdu(logic [47:0] receiver, logic [47:0] transmitter,
                                        logic [47:0] bssid, int sequence_number, bit qos, int tid,
                                        int ack_policy, bit retry, int duration, int length,
                                        int tag);
    octets_t mpdu;
    mpdu.push_back(qos ? FC_QOS_DATA : FC_DATA);
    mpdu.push_back(retry ? FLAG_RETRY : 8'h00);
    put16(mpdu, duration);
    put48(mpdu, receiver);
    put48(mpdu, transmitter);
    put48(mpdu, bssid);
    put16(mpdu, (sequence_number & 'hFFF) << 4);
    if (qos) begin
      put16(mpdu, (tid & 7) | ((ack_policy & 3) << 5));
    end
    while (mpdu.size() < length) begin
      mpdu.push_back(body_byte(tag, mpdu.size()));
    end
    return mpdu;
  endfunction

  function automatic octets_t rts_mpdu(logic [47:0] receiver, logic [47:0] transmitter, int duration);
    octets_t mpdu;
    mpdu.push_back(FC_RTS);
    mpdu.push_back(8'h00);
    put16(mpdu, duration);
    put48(mpdu, receiver);
    put48(mpdu, transmitter);
    return mpdu;
  endfunction

  function automatic octets_t cts_mpdu(logic [47:0] receiver, int duration);
    octets_t mpdu;
    mpdu.push_back(FC_CTS);
    mpdu.push_back(8'h00);
    put16(mpdu, duration);
    put48(mpdu, receiver);
    return mpdu;
  endfunction

  function automatic octets_t ack_mpdu(logic [47:0] receiver, int duration);
    octets_t mpdu;
    mpdu.push_back(FC_ACK);
    mpdu.push_back(8'h00);
    put16(mpdu, duration);
    put48(mpdu, receiver);
    return mpdu;
  endfunction

  // Compressed BlockAckReq
  function automatic octets_t bar_mpdu(logic [47:0] receiver, logic [47:0] transmitter, int tid,
                                       int start, int duration);
    octets_t mpdu;
    mpdu.push_back(FC_BAR);
    mpdu.push_back(8'h00);
    put16(mpdu, duration);
    put48(mpdu, receiver);
    put48(mpdu, transmitter);
    put16(mpdu, 'h0004 | ((tid & 7) << 12));
    put16(mpdu, (start & 'hFFF) << 4);
    return mpdu;
  endfunction

  // Compressed BlockAck
  function automatic octets_t ba_mpdu(logic [47:0] receiver, logic [47:0] transmitter, int tid,
                                      int start, logic [63:0] bitmap, int duration);
    octets_t mpdu;
    mpdu.push_back(FC_BA);
    mpdu.push_back(8'h00);
    put16(mpdu, duration);
    put48(mpdu, receiver);
    put48(mpdu, transmitter);
    put16(mpdu, 'h0004 | ((tid & 7) << 12));
    put16(mpdu, (start & 'hFFF) << 4);
    for (int i = 0; i < 8; i++) begin
      mpdu.push_back(bitmap[8*i +: 8]);
    end
    return mpdu;
  endfunction

  // Beacon template: header, timestamp at bytes 24 to 31, then body
  function automatic octets_t beacon_mpdu(logic [47:0] transmitter, logic [47:0] bssid, int length);
    octets_t mpdu;
    mpdu.push_back(FC_BEACON);
    mpdu.push_back(8'h00);
    put16(mpdu, 0);
    put48(mpdu, 48'hFFFF_FFFF_FFFF);
    put48(mpdu, transmitter);
    put48(mpdu, bssid);
    put16(mpdu, 0);
    for (int i = 0; i < 8; i++) begin
      mpdu.push_back(8'h00);
    end
    while (mpdu.size() < length) begin
      mpdu.push_back(body_byte(32'hBEAC, mpdu.size()));
    end
    return mpdu;
  endfunction

  // A numbered template version: its duration and sequence control
  // fields carry the number, and its body a pattern of its own, so that
  // every entry but the addresses and the timestamp tells versions apart
  function automatic octets_t beacon_version(logic [47:0] transmitter, int version, int length);
    octets_t mpdu;
    mpdu.push_back(FC_BEACON);
    mpdu.push_back(8'h00);
    put16(mpdu, 'h100 + version);
    put48(mpdu, 48'hFFFF_FFFF_FFFF);
    put48(mpdu, transmitter);
    put48(mpdu, transmitter);
    put16(mpdu, (version & 'hFFF) << 4);
    for (int i = 0; i < 8; i++) begin
      mpdu.push_back(8'h00);
    end
    while (mpdu.size() < length) begin
      mpdu.push_back(body_byte(32'hBEA0 + version, mpdu.size()));
    end
    return mpdu;
  endfunction

  // Entry of the template that holds bytes 8 x word to 8 x word + 7
  function automatic logic [63:0] template_entry(octets_t image, int word);
    logic [63:0] entry;
    entry = '0;
    for (int i = 0; i < 8 && 8 * word + i < image.size(); i++) begin
      entry[8*i +: 8] = image[8 * word + i];
    end
    return entry;
  endfunction

  // ==================================================================
  // Frame fields
  // ==================================================================

  function automatic bit is_group(logic [47:0] address);
    return address[0];
  endfunction

  function automatic int frame_type(octets_t mpdu);
    return (int'(mpdu[0]) >> 2) & 3;
  endfunction

  function automatic bit has_qos(octets_t mpdu);
    return frame_type(mpdu) == 2 && mpdu[0][7];
  endfunction

  function automatic int sequence_of(octets_t mpdu);
    return get16(mpdu, 22) >> 4;
  endfunction

  function automatic int tid_of(octets_t mpdu);
    return has_qos(mpdu) ? (int'(mpdu[24]) & 7) : 0;
  endfunction

  function automatic int ack_policy_of(octets_t mpdu);
    return has_qos(mpdu) ? ((int'(mpdu[24]) >> 5) & 3) : 0;
  endfunction

  // Duration of a response: the received one less airtime and SIFS
  function automatic int response_duration(int received, int airtime, int sifs);
    int value;
    value = received - airtime - sifs;
    return value < 0 ? 0 : value;
  endfunction

  // ==================================================================
  // Peer hashes
  // ==================================================================

  function automatic logic [6:0] hash0(logic [47:0] address);
    logic [6:0] value;
    value = 7'd0;
    for (int group = 0; group < 7; group++) begin
      value ^= 7'((address >> (7 * group)) & 48'h7F);
    end
    return value;
  endfunction

  // CRC-7, x^7 + x^3 + 1, register from 0, bit 0 of the address first
  function automatic logic [6:0] hash1(logic [47:0] address);
    logic [6:0] state;
    state = 7'd0;
    for (int i = 0; i < 48; i++) begin
      if (state[6] ^ address[i]) begin
        state = (state << 1) ^ 7'h09;
      end else begin
        state = state << 1;
      end
    end
    return state;
  endfunction

  function automatic logic [63:0] peer_entry(logic [47:0] address, int index);
    return {1'b1, 10'd0, 5'(index), address};
  endfunction

  function automatic logic [31:0] window_entry(int start, int size, bit agreement);
    return {12'd0, agreement, 7'(size), 12'(start)};
  endfunction

  // ==================================================================
  // Descriptors
  // ==================================================================

  typedef struct {
    int          length;
    int          peer;
    int          tid;
    int          sequence_number;
    int          mcs;
    bit          aggregate;
    bit          no_ack;
    int          tag;
    bit          done;
    bit          acknowledged;
    bit          failed;
    int          retries;
  } descriptor_t;

  function automatic logic [63:0] descriptor_word(descriptor_t d);
    logic [63:0] word;
    word = '0;
    word[11:0]  = 12'(d.length);
    word[16:12] = 5'(d.peer);
    word[19:17] = 3'(d.tid);
    word[31:20] = 12'(d.sequence_number);
    word[38:32] = 7'(d.mcs);
    word[39]    = d.aggregate;
    word[40]    = d.no_ack;
    word[55:48] = 8'(d.tag);
    word[56]    = d.done;
    word[57]    = d.acknowledged;
    word[58]    = d.failed;
    word[63:60] = 4'(d.retries);
    return word;
  endfunction

  // Settlement of one transmitted MPDU: acknowledged, or marked for
  // retry, or failed once the retries made reach the limit
  function automatic void settle(inout descriptor_t d, input bit acknowledged,
                                 input int retry_limit, output bit settled, output bit retried);
    retried = 1'b0;
    settled = 1'b1;
    if (acknowledged) begin
      d.done         = 1'b1;
      d.acknowledged = 1'b1;
    end else if (d.retries >= retry_limit) begin
      d.done   = 1'b1;
      d.failed = 1'b1;
    end else begin
      d.retries++;
      retried = 1'b1;
      settled = 1'b0;
    end
  endfunction

  function automatic bit in_bitmap(int sequence_number, int start, logic [63:0] bitmap);
    int offset;
    offset = (sequence_number - start) & 'hFFF;
    return offset < 64 && bitmap[offset];
  endfunction

  // ==================================================================
  // Quick restart
  // ==================================================================

  typedef enum int {
    LAST_MPDU_KEPT,
    LAST_MPDU_LOST
  } restart_outcome_t;

  // Outcome of the last MPDU of a PPDU by the clk_bb cycles from its
  // phy_rx_end to the next phy_rx_start. A start in the cycle of the end
  // takes the place of the end entry, which carries the FCS, so the PPDU
  // closes as if with an error. From one cycle on the MPDU is checked,
  // delivered, marked and answered as if no PPDU followed.
  function automatic restart_outcome_t restart_outcome(int gap_cycles);
    return gap_cycles >= 1 ? LAST_MPDU_KEPT : LAST_MPDU_LOST;
  endfunction

  // ==================================================================
  // Recipient scoreboard
  // ==================================================================

  // Compressed block-ack recipient with full state for every peer and
  // TID; frames behind the window are ignored, frames ahead slide it
  class recipient_scoreboard;
    int          start[256];
    int          size[256];
    bit          agreement[256];
    logic [63:0] bitmap[256];

    // Entry that asked for the BlockAck of the current PPDU, or -1
    int          ba_entry;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 256; i++) begin
        start[i]     = 0;
        size[i]      = 0;
        agreement[i] = 1'b0;
        bitmap[i]    = '0;
      end
      ba_entry = -1;
    endfunction

    function void begin_ppdu();
      ba_entry = -1;
    endfunction

    // A QoS data MPDU that passed its tests and asks for an acknowledgement.
    // Once an MPDU of an A-MPDU has asked for a BlockAck, an MPDU of another
    // peer or TID in the same PPDU changes no window or bitmap. Returns 1
    // when the MPDU asks for the BlockAck of the PPDU.
    function bit take_mpdu(int index, int sequence_number, bit aggregate, bit normal_ack);
      if (aggregate && ba_entry >= 0 && index != ba_entry) begin
        return 1'b0;
      end
      receive(index, sequence_number);
      if (aggregate && normal_ack && agreement[index]) begin
        ba_entry = index;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void set_window(int index, logic [31:0] entry);
      start[index]     = int'(entry[11:0]);
      size[index]      = int'(entry[18:12]);
      agreement[index] = entry[19];
    endfunction

    function logic [31:0] window_word(int index);
      return window_entry(start[index], size[index], agreement[index]);
    endfunction

    function void slide(int index, int new_start);
      int shift;
      shift = (new_start - start[index]) & 'hFFF;
      bitmap[index] = shift >= 64 ? 64'd0 : (bitmap[index] >> shift);
      start[index]  = new_start & 'hFFF;
    endfunction

    function void receive(int index, int sequence_number);
      int offset;
      if (!agreement[index] || size[index] == 0) begin
        return;
      end
      offset = (sequence_number - start[index]) & 'hFFF;
      if (offset < size[index]) begin
        bitmap[index][offset] = 1'b1;
      end else if (offset < 2048) begin
        slide(index, sequence_number - size[index] + 1);
        bitmap[index][size[index] - 1] = 1'b1;
      end
    endfunction

    function void request(int index, int new_start);
      int offset;
      if (!agreement[index]) begin
        return;
      end
      offset = (new_start - start[index]) & 'hFFF;
      if (offset != 0 && offset < 2048) begin
        slide(index, new_start);
      end
    endfunction
  endclass

endpackage
