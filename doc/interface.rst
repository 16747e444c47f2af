==========================================
sarabande-df interface
==========================================

1. Ports
========

Every valid and data input and every output has a register next to its pin.
The ready inputs are the exception: ``res_ready`` drives the load enable of the
result output registers, and ``s_axi_bready`` and ``s_axi_rready`` drive the
response registers, because a registered ready without a skid word would lose
or repeat transfers.

.. table:: Ports

   ==================  =====  =====  ========  ===============================================
   Port                Dir    Width  Clock     Function
   ==================  =====  =====  ========  ===============================================
   clk_core            in     1      -         Engine clock, 127.5 MHz
   clk_cfg             in     1      -         Register clock, 63.75 MHz, edges aligned to clk_core
   rst_core_n          in     1      async     Engine reset, active low
   rst_cfg_n           in     1      async     Register file reset, active low
   test_mode           in     1      static    Clock gates open, raw resets
   scan_en             in     1      static    Scan shift enable
   scan_in             in     32     both      Scan chain inputs
   scan_out            out    32     both      Scan chain outputs
   smp_valid           in     1      clk_core  Sample valid, always accepted
   smp_data            in     192    clk_core  Element e at [24e+23:24e], I at the low 12 bits
   res_data            out    64     clk_core  Result word
   res_valid           out    1      clk_core  Result word valid
   res_ready           in     1      clk_core  Result word taken
   irq                 out    1      clk_cfg   Interrupt, active high
   s_axi_awaddr        in     12     clk_cfg   Write address (byte address, bits [1:0] ignored)
   s_axi_awvalid       in     1      clk_cfg
   s_axi_awready       out    1      clk_cfg
   s_axi_wdata         in     32     clk_cfg
   s_axi_wstrb         in     4      clk_cfg   Must be 4'b1111
   s_axi_wvalid        in     1      clk_cfg
   s_axi_wready        out    1      clk_cfg
   s_axi_bresp         out    2      clk_cfg   OKAY (0) or SLVERR (2)
   s_axi_bvalid        out    1      clk_cfg
   s_axi_bready        in     1      clk_cfg
   s_axi_araddr        in     12     clk_cfg   Read address (byte address, bits [1:0] ignored)
   s_axi_arvalid       in     1      clk_cfg
   s_axi_arready       out    1      clk_cfg
   s_axi_rdata         out    32     clk_cfg
   s_axi_rresp         out    2      clk_cfg   OKAY (0) or SLVERR (2)
   s_axi_rvalid        out    1      clk_cfg
   s_axi_rready        in     1      clk_cfg
   ==================  =====  =====  ========  ===============================================

2. Samples
==========

A sample set is taken in every clk_core cycle in which smp_valid is high; there
is no ready. Capture writes it while it is not frozen and the engine is out of
reset, and drops it otherwise. The samples of all eight elements are written
at one shared pointer, so the snapshot of every element covers the same
1,024 sample sets. A pair is written when its odd sample arrives. A freeze
discards an even sample that waits for its pair.

3. Result stream
================

A completed search offers six words, in the order of the plan's result table
(*sarabande-df design specification*, section 3.10). A word is transferred at
each rising clk_core edge where res_valid and res_ready are both high.
res_valid stays high and res_data stays unchanged until the word is taken.
res_ready may toggle in any cycle, and the engine waits for it. A search stays
BUSY until its last word is taken. BUSY clears, DONE is set and BANK changes
within three clk_cfg cycles of the clk_core edge at which the last word is
taken.

Bit 63 of res_data is one in word 0 and zero in words 1 to 5. A receiver takes
every word with bit 63 set as word 0 of a new message, and drops a partial
message that it holds at that point. A message is whole when word 0 is
followed by five words with bit 63 clear. This is needed after a reset of the
engine alone during a message, which ends the message early (section 6). The
search number in word 0 counts completed searches since the last engine
reset, modulo 128, so that a receiver can also tell when a message was lost.

4. Register file
================

4.1 Bus behaviour
-----------------

The slave handles one write and one read at a time. A write is performed once
both its address and its data have been accepted. When a read and a write are
accepted in the same cycle, the write is performed first and the read returns
the register's value after the write. Otherwise accesses are performed in the
order of their address handshakes. A write of CONTROL answers only after the
engine has taken or refused the command. Every other access answers within
four clk_cfg cycles of its last handshake, or, for a read that waits for a
write accepted before it or in the same cycle, within four clk_cfg cycles of
that write's answer. BVALID and RVALID stay high, and their payload
unchanged, until BREADY or RREADY.

An access answers SLVERR, with no change and RDATA zero, in these cases:

* an address that the map below does not list;
* a write with s_axi_wstrb other than 4'b1111;
* a write to a read-only register;
* a write of configuration while the engine is busy;
* a write of VEC_COUNT whose bits [6:0] lie outside 1 to 64;
* a CONTROL write with other than exactly one command bit set;
* a command that the engine refuses;
* a CONTROL write, a RESULT or CYCLES read or a SURFACE read while the engine
  is in reset.

4.2 Register map
----------------

Addresses are byte addresses of 32-bit registers. Unused bits read as zero and
are ignored on writes. Configuration registers read back what was written.

.. table:: Registers

   ================  ================  ======  ========  ==========================================
   Address           Name              Access  Reset     Contents
   ================  ================  ======  ========  ==========================================
   0x000             CONTROL           W       -         [0] START, [1] FREEZE, [2] RESUME,
                                                         reads zero
   0x004             STATUS            R/W1C   0x20      See below
   0x008             IRQ_ENABLE        RW      0         [0] DONE, [1] REFUSED, [2] NOT_READY,
                                                         [3] FILLED (release 1.1)
   0x00C             REF_ELEMENT       RW cfg  0         [2:0] reference element
   0x010             VEC_COUNT         RW cfg  1         [6:0] ambiguity vectors tested, 1 to 64
   0x014             CYCLES            R       0         clk_core cycles of the last completed
                                                         search, from the edge at which the engine
                                                         takes START to the edge at which the last
                                                         word is taken, both counted
   0x020 + 4b        BIN_FREQ[b]       RW cfg  0         [23:0] frequency word of bin b, b = 0 to 3
   0x030             CODE_I_POLY       RW cfg  0         [23:0] I code feedback mask
   0x034             CODE_I_INIT       RW cfg  0         [23:0] I code initial state
   0x038             CODE_Q_POLY       RW cfg  0         [23:0] Q code feedback mask
   0x03C             CODE_Q_INIT       RW cfg  0         [23:0] Q code initial state
   0x040 + 4(7k+i)   PROJ[k][i]        RW cfg  0         [15:0] projection, k = 0 to 1, i = 0 to 6
   0x080 + 4(2i+k)   BASE[i][k]        RW cfg  0         [15:0] baseline matrix, i = 0 to 6, k = 0 to 1
   0x0C0 + 8n        RESULT[n] low     R       0         Result word n, bits [31:0], n = 0 to 5
   0x0C4 + 8n        RESULT[n] high    R       0         Result word n, bits [63:32]
   0x400 + 4v        AMBIG[v]          RW cfg  0         n(v, i) at [4i+3:4i], i = 0 to 6, v = 0 to 63
   0x800 + 4h        SURFACE[h]        R       -         Surface entry h of the readable bank
   ================  ================  ======  ========  ==========================================

.. table:: STATUS

   ====  ==========  ======  =================================================================
   Bit   Name        Access  Meaning
   ====  ==========  ======  =================================================================
   0     BUSY        R       A search runs, from its START to its last word or its abort
   1     FROZEN      R       Capture is frozen
   2     FULL        R       1,024 sample sets written since the last engine reset or resume
   3     ABORTED     R       The last search was aborted; cleared when a search starts
   4     CORE_RESET  R       The engine is in reset
   5     BANK        R       Surface bank that SURFACE reads
   8     DONE        W1C     A search completed
   9     REFUSED     W1C     A command was refused because the engine was busy
   10    NOT_READY   W1C     A START was refused because capture was not frozen or not full
   11    FILLED      W1C     Capture became full (release 1.1)
   ====  ==========  ======  =================================================================

The irq output is high while any of STATUS[11:8] is set with its IRQ_ENABLE
bit. A write of one clears a sticky bit; an event in the same cycle as its
clear leaves the bit set. Bits 0 to 5 read zero, apart from CORE_RESET, while
the engine is in reset. Bits 31 to 12 of STATUS and 31 to 4 of IRQ_ENABLE
read zero.

FILLED and IRQ_ENABLE[3] are new in release 1.1. Release 1.0 reads both
bits as zero and ignores a write of IRQ_ENABLE[3], so software finds release
1.1 by setting IRQ_ENABLE[3] and reading it back.

FILLED follows a copy of FULL that the register file holds in one clk_cfg
register, on a timed synchronous path without a synchroniser (*sarabande-df
design specification*, section 4.4). The copy taken at an edge is FULL as it
was just before that edge, or zero if the register file treated the engine
as in reset just before that edge. FILLED is set at an edge where the copy
taken is one and the copy taken at the previous edge was zero, one or two
clk_core cycles after FULL rises. FULL stays set until RESUME or an engine
reset, so it cannot rise and fall between two copies. A STATUS read whose
RDATA is registered at the edge where FILLED is set shows FULL set and FILLED
clear. A later read shows FILLED set until it is cleared or the engine is
reset.

The register file's own reset leaves the copy set. A FULL that is set just
before the edge at which the register file leaves reset therefore sets
nothing, and a FULL that rises after that edge sets FILLED at the next edge.
A fill that completes while the register file is in reset sets no FILLED, so
after either reset a driver reads FULL before it waits for FILLED.

To wait for a fill, a driver issues FREEZE if capture is not frozen, clears
FILLED, issues RESUME and waits for irq with IRQ_ENABLE[3] set. FULL cannot
rise while capture is frozen, so only the fill that RESUME starts sets
FILLED. FREEZE and START follow as before.

4.3 Commands
------------

.. table:: Commands

   =======  ==================================  ===========================================
   Command  Taken when                          Effect
   =======  ==================================  ===========================================
   START    not BUSY, FROZEN and FULL           Search starts; BUSY set, ABORTED cleared
   FREEZE   not BUSY                            Capture stops; no change if already frozen
   RESUME   not BUSY                            Capture restarts; FROZEN and FULL clear,
                                                and the fill count and the pairing restart
                                                from zero. No change if not frozen
   =======  ==================================  ===========================================

A command refused because the engine is busy sets REFUSED. A START refused
because capture is not frozen or not full sets NOT_READY. Either answers
SLVERR.

5. Requests that meet
=====================

.. table:: Outcomes where requests meet on one address or resource

   ==================================================  =================================================
   Case                                                Outcome
   ==================================================  =================================================
   AXI write and read of one register in one cycle     The write is performed first; the read returns
                                                       the register's value after the write
   START during a search                               SLVERR, REFUSED set, the search goes on unchanged
   FREEZE or RESUME during a search                    SLVERR, REFUSED set, capture unchanged
   Configuration write during a search                 SLVERR, no change; the search uses the values
                                                       at its START
   START, FREEZE or RESUME at a search's last word     Taken as after the search, or refused as during
                                                       it (the order is free)
   Configuration write at a search's last word         Taken as after the search, or refused as during
                                                       it (the order is free)
   IRQ_ENABLE or STATUS write during a search          Performed
   Host read of the surface                            Always the readable bank, never the bank that a
                                                       search writes. If a search completes while the
                                                       read waits, the entry comes from either bank
                                                       (the order is free)
   RESULT read while a search ends                     The old or the new word (the order is free)
   Result back-pressure                                The word holds until taken, the engine waits,
                                                       and the wait counts in the cycle figure
   Samples while frozen, busy or in engine reset       Dropped
   STATUS sticky bit set and cleared in one cycle      Stays set
   STATUS read registered at the edge where FILLED     FULL set, FILLED clear
   is set (release 1.1)
   FULL rises in the last cycle before the register    FILLED is set and cleared one cycle later, so
   file treats the engine as in reset (release 1.1)    irq can be high for one clk_cfg cycle with no
                                                       bit left set. DONE behaves the same way
   RESUME while FILLED is set (release 1.1)            FULL clears, FILLED stays set until written
                                                       with one
   ==================================================  =================================================

6. Resets
=========

Each reset port is sampled by a two-stage synchroniser in the other clock
domain, which stops reading across the boundary first. The reset then
asserts in its own domain on the next edge of its own clock (*sarabande-df
design specification*, section 4.5). A reset must stay low for at least four
clk_cfg cycles (62.7 ns) with both clocks running, so that both
synchronisers see it, including one whose first stage goes metastable at
either edge. The latencies below count edges of clk_cfg from the port's edge.

.. table:: Reset latency

   =============  ===========================================  ==========
   Reset          Event                                        Edges
   =============  ===========================================  ==========
   rst_core_n     Register file treats the engine as in reset  3 at most
                  after the port falls
   rst_core_n     Engine registers cleared after the port      4 at most
                  falls (one clk_core cycle after the above)
   rst_core_n     Sticky STATUS bits cleared and irq low       4 at most
                  after the port falls
   rst_core_n     Register file serves the engine again        8 at most
                  after the port rises
   rst_cfg_n      Engine ignores commands and configuration    2 at most
                  after the port falls
   rst_cfg_n      Register file and AXI outputs in reset       3 at most
                  after the port falls
   rst_cfg_n      AXI port accepts transfers again after the   5 at most
                  port rises
   =============  ===========================================  ==========

An access whose answer is decided before the register file treats the
engine as in reset is served in full with the engine's values of that cycle.
Every later one that needs the engine answers SLVERR. No access answers
OKAY with a value that mixes the two. A command pulse reaches the engine
whole or not at all. An AXI transfer that is in progress when the register
file's own reset asserts is lost. A request none of whose handshakes has
happened is accepted after the reset if it is still offered.

.. table:: One domain's reset alone

   =============  ================================================================
   Reset          Outcome
   =============  ================================================================
   rst_core_n     Search stops; res_valid falls and no further word is sent, so
                  a message in progress ends early (section 3). Capture is not
                  frozen and its fill count is zero. STATUS bits 0 to 5 and the
                  sticky bits (FILLED too), RESULT and CYCLES are cleared; bank 1
                  is readable.
                  Configuration and IRQ_ENABLE are kept. While the register file
                  treats the engine as in reset, CONTROL writes and RESULT,
                  CYCLES and SURFACE reads answer SLVERR and STATUS reads
                  CORE_RESET set
   rst_cfg_n      The register file's own registers return to their reset
                  values, FILLED and IRQ_ENABLE[3] included, and irq falls.
                  STATUS bits 0 to 5 keep showing the engine's state. A capture
                  that is full when the register file leaves reset sets no
                  FILLED.
                  AXI ready and response outputs are low during the reset, and a
                  transfer in progress is lost. A search whose first result word
                  has not been offered is aborted: BUSY falls, ABORTED is set, no
                  word is sent and the banks do not swap. Capture keeps its state.
                  A search whose words have started completes, and all six words
                  are sent once and in order. A search that completes while the
                  register file is in reset or leaving it may leave DONE clear,
                  so after this reset a driver reads BUSY before it waits for
                  DONE
   =============  ================================================================

With both resets the outcome is that of rst_core_n alone, and a FULL that
rose before the register file left reset sets no FILLED. This is the case at
power-up when rst_cfg_n ends more than 1,024 clk_core cycles after rst_core_n.

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends is served normally.

7. Revisions
============

The table below lists what each release changed in this interface.

.. table:: Revisions

   =======  ===============================================================
   Release  Change
   =======  ===============================================================
   1.0      First release
   1.1      STATUS[11] FILLED and IRQ_ENABLE[3] FILLED, set when capture
            becomes full (section 4.2). Made as an ECO on the routed layout
            of release 1.0 (*sarabande-df functional ECO*)
   =======  ===============================================================
