.. =====================================================================
.. units.rst
.. Signals between the units of lmac
.. =====================================================================

=================================
Pelotas-LMAC unit interfaces
=================================

1 Conventions
=============

The units of ``lmac`` exchange the signals below inside the top module.
Every signal is on clk_mac unless its table says otherwise. A pulse is
high for one cycle. A level request is held until the cycle after its
acknowledge pulse. Signal names are the names of the nets in ``lmac.sv``
and of the ports on both units.

2 Resets and test signals
=========================

``lmac`` holds one ``lmac_reset_sync`` for each domain, which gives the
domain's own reset and an early request to its neighbours, and one
``lmac_sync`` for each neighbour that must see that request.

==================  ========  =============================================================
Net                 Clock     Meaning
==================  ========  =============================================================
mac_rst_n           clk_mac   Reset of the clk_mac flip-flops, active low
cfg_rst_n           clk_cfg   Reset of the clk_cfg flip-flops, active low
bb_rst_n            clk_bb    Reset of the clk_bb flip-flops, active low
sys_rst_n           clk_sys   Reset of the clk_sys flip-flops, active low
bb_rst_in_mac       clk_mac   clk_bb is in reset or about to be: block its crossings
bb_rst_in_tx        clk_mac   bb_rst_in_mac a cycle later, for the TX builder and TX FIFO
sys_rst_in_mac      clk_mac   clk_sys is in reset or about to be
cfg_rst_in_mac      clk_mac   clk_cfg is in reset or about to be
mac_rst_in_bb       clk_bb    clk_mac is in reset or about to be
mac_rst_in_sys      clk_sys   clk_mac is in reset or about to be
mac_rst_in_cfg      clk_cfg   clk_mac is in reset or about to be
scan_en             port      Clock gate test enable (SCE of lmac_clock_gate)
test_mode           port      Reset synchronizer bypass
==================  ========  =============================================================

A unit that owns one side of a crossing holds that side idle, with its
pointers at zero, while its own reset or the other side's ``*_rst_in_*``
is active, so that both sides start together.

3 PHY interface and TX builder
==============================

The TX builder writes PPDUs into the TX FIFO of ``lmac_phy_if`` one word
at a time. The first word of a PPDU carries the TX vector in bits 24:0
and no PSDU bytes. The following words carry 1 to 4 PSDU bytes, byte 0 in
bits 7:0, and all but the last carry 4.

==================  ======  ================================================================
Net                 From    Meaning
==================  ======  ================================================================
txw_valid           build   A word is offered
txw_ready           phy     The TX FIFO takes it (valid and ready high)
txw_data[31:0]      build   Vector or bytes
txw_first           build   The word is the vector word of a new PPDU
txw_last            build   The word holds the last bytes of the PPDU
txw_bytes[2:0]      build   Bytes in the word, 1 to 4 (ignored in the vector word)
tx_ppdu_done        phy     Pulse: the PPDU has left the PHY pins or was aborted
tx_ppdu_aborted     phy     With tx_ppdu_done: it ended with phy_tx_abort or a clk_bb reset
tx_busy             phy     From the vector word in the FIFO to tx_ppdu_done
==================  ======  ================================================================

4 PHY interface and RX parser
=============================

``lmac_phy_if`` gives the RX parser one word per cycle at most, and the
parser takes every word at once. Bits of ``rxw_*`` follow the words of
the RX FIFO.

==================  ======  ================================================================
Net                 From    Meaning
==================  ======  ================================================================
rxw_valid           phy     A word is present (pulse per word)
rxw_data[31:0]      phy     PSDU bytes, byte 0 in bits 7:0; in a start word, the RX vector
rxw_start           phy     The word is the start word of a PPDU
rxw_last            phy     The word ends the PPDU
rxw_bytes[2:0]      phy     PSDU bytes in the word, 0 to 4 (0 only in an end word)
rxw_error           phy     With rxw_last: the PPDU ended with an error or was cut off
cca_busy            phy     phy_cca synchronized into clk_mac
rx_busy             phy     From a start word to its end word
==================  ======  ================================================================

5 RX parser, scoreboard and TX builder
======================================

The parser asks for a response when the frame that needs it ends. The
builder takes the request at once, before any queued PPDU, and copies
the BlockAck bitmap and window start from the scoreboard in that cycle.

====================  ======  ==============================================================
Net                   From    Meaning
====================  ======  ==============================================================
resp_valid            parse   Pulse: send a response
resp_kind[1:0]        parse   0 ACK, 1 CTS, 2 BlockAck
resp_ra[47:0]         parse   Receiver address of the response
resp_duration[15:0]   parse   Duration field of the response
resp_tid[2:0]         parse   TID of a BlockAck
sb_win_start[11:0]    sb      Held window start of the current peer and TID
sb_bitmap[63:0]       sb      Held bitmap of the current peer and TID
====================  ======  ==============================================================

6 RX parser, tracker and channel access
=======================================

====================  ======  ==============================================================
Net                   From    Meaning
====================  ======  ==============================================================
rx_ack                parse   Pulse: an ACK to the own address, FCS correct
rx_ba                 parse   Pulse: a compressed BlockAck to the own address, FCS correct
rx_ba_tid[2:0]        parse   Its TID
rx_ba_ssc[11:0]       parse   Its starting sequence number
rx_ba_bitmap[63:0]    parse   Its bitmap
nav_set               parse   Pulse: a frame for another station sets the NAV
nav_duration[15:0]    parse   Its duration field in microseconds
rx_ppdu_end           parse   Pulse: the end word of a PPDU was parsed
rx_ppdu_error         parse   With rx_ppdu_end: the PPDU had an error or a bad last FCS
tsf[63:0]             chan    Timing synchronization function, microseconds
us_tick               chan    Pulse once a microsecond
====================  ======  ==============================================================

7 Queue manager and RX staging
==============================

Fetch requests cross to clk_sys in the request FIFO of ``lmac_staging_rx``,
in the format of the interface specification, section 4.3.

====================  ======  ==============================================================
Net                   From    Meaning
====================  ======  ==============================================================
fetch_valid           queue   A request beat is offered
fetch_ready           stg     The request FIFO takes it
fetch_data[63:0]      queue   The request beat
====================  ======  ==============================================================

8 Register file and units
=========================

Configuration is held in clk_cfg registers of ``lmac_csr`` and read by
the clk_mac units over timed paths, since clk_cfg and clk_mac have
aligned edges. The AC order in packed fields is BE, BK, VI, VO (0 to 3).

======================  =========================================================
Net                     Meaning
======================  =========================================================
cfg_rx_en               CTRL.RX_EN
cfg_tx_en               CTRL.TX_EN
cfg_beacon_en           CTRL.BEACON_EN
cfg_promisc             CTRL.PROMISC
cfg_template_lock       CTRL.TEMPLATE_LOCK, to channel access
cfg_tick[7:0]           TICK
cfg_mac_addr[47:0]      MAC_ADDR1 and MAC_ADDR0
cfg_bssid[47:0]         BSSID1 and BSSID0
cfg_sifs[7:0]           IFS SIFS
cfg_slot[7:0]           IFS slot
cfg_resp_timeout[15:0]  IFS response timeout
cfg_resp_mcs[6:0]       RESP MCS
cfg_resp_air[15:0]      RESP airtime
cfg_beacon_int[15:0]    BEACON interval
cfg_beacon_len[11:0]    BEACON length
cfg_beacon_mcs[6:0]     BEACON_MCS
cfg_edca[63:0]          EDCA registers bits 15:0, BE in bits 15:0
cfg_ring_tail[23:0]     RING_TAIL registers bits 5:0, BE in bits 5:0
======================  =========================================================

Status and events go the other way, all on clk_mac.

======================  ======  ==================================================
Net                     From    Meaning
======================  ======  ==================================================
ring_done[23:0]         queue   RING_DONE of each AC
peer_clear_done         parse   The peer table is cleared after reset
sb_clear_done           sb      The window and bitmap tables are cleared
desc_clear_done         queue   The descriptor table is cleared
nav_us[15:0]            chan    NAV remaining
template_locked         chan    STATUS.TEMPLATE_LOCKED, also to the queue manager
beacon_reading          build   To chan: a beacon reads the template
ev_rx_good              parse   Counter and interrupt events, a pulse each
ev_rx_fcs               parse
ev_rx_nospace           parse
ev_rx_delim             parse
ev_rx_lost              phy     RX PPDU lost to a clk_bb or clk_mac reset
ev_rx_lost_sys          stg     RX frame lost to a clk_sys reset
ev_tx_ppdu              build
ev_tx_acked             track
ev_tx_retry             track
ev_tx_failed            track
ev_tx_lost              build   PPDU aborted or lost to a reset
ev_resp                 build
ev_beacon               build
ev_settled[3:0]         queue   MPDUs settled on the ring of an AC
======================  ======  ==================================================

Table accesses come from the clk_mac side of ``lmac_csr`` to the unit
that owns the macro. Data and index are shared, and each owner has its own
request and acknowledge. An owner serves the access between its own
accesses and acknowledges with the read data or after the write. The
queue manager refuses a write to a pending descriptor slot, or to the
beacon template without the granted lock, and ``lmac_csr`` answers it with
SLVERR. Channel access also takes ``cfg_rst_in_mac``, so that the lock
request is dropped before the clk_cfg registers clear.

========================  ======  ================================================
Net                       From    Meaning
========================  ======  ================================================
tbl_write                 csr     Write, else read
tbl_index[7:0]            csr     Entry
tbl_wdata[63:0]           csr     Write data
tbl_sel                   csr     For the scoreboard: 0 window, 1 bitmap
tbl_req_peer              csr     Level request to the RX parser (u_peer)
tbl_req_sb                csr     Level request to the scoreboard (u_window, u_bitmap)
tbl_req_desc              csr     Level request to the queue manager (u_desc)
tbl_ack_peer              parse   Pulse, with tbl_rdata_peer[63:0]
tbl_ack_sb                sb      Pulse, with tbl_rdata_sb[63:0]
tbl_ack_desc              queue   Pulse, with tbl_rdata_desc[63:0]
tbl_refused_desc          queue   With tbl_ack_desc: the write was refused
========================  ======  ================================================

9 CRC module
============

``lmac_crc32`` is combinational and serves both the RX parser and the TX
builder. It takes ``crc_in[31:0]`` (the register, all ones at the start of
a frame), ``data[31:0]`` with byte 0 in bits 7:0 and ``bytes[2:0]`` from 1
to 4, and gives ``crc_out[31:0]``. The FCS sent is the bitwise inverse of
the register, least significant byte first, and a frame that includes its
FCS leaves the register at the residue 0xDEBB20E3 (the value before
inversion, in this reflected form).

10 Memories
===========

Every macro sits behind a wrapper whose read data come from a register
at the macro pins, two cycles after the request. The wrappers are
``lmac_sram_2p512x32``, ``lmac_sram_1p256x64`` and ``lmac_sram_1p256x32``,
and the instances in ``lmac`` are below.

=========  ======================  =============  ================================
Instance   Wrapper                 Owner          Port B owner (clk_sys)
=========  ======================  =============  ================================
u_rxs0     lmac_sram_2p512x32      staging_rx     staging_rx
u_rxs1     lmac_sram_2p512x32      staging_rx     staging_rx
u_txs0     lmac_sram_2p512x32      staging_tx     staging_tx
u_txs1     lmac_sram_2p512x32      staging_tx     staging_tx
u_desc     lmac_sram_1p256x64      queue_mgr
u_peer     lmac_sram_1p256x64      rx_parser
u_bitmap   lmac_sram_1p256x64      ba_scoreboard
u_window   lmac_sram_1p256x32      ba_scoreboard
=========  ======================  =============  ================================

The wrappers are instantiated in ``lmac`` and their ports are wired to the
owner, so that the layout scripts find the macros at the top level.
