Bulrush-MMT interface
=====================

This document gives what is seen at the ports and registers of ``mmt``. Word
formats and the processing rules are in the Bulrush-MMT specification.

Ports
-----

Every stream and AXI input lands in a flip-flop with no logic ahead of it, and
every output leaves a flip-flop.

.. table:: Port list

   ==================  =====  ===  ========  ==========================================
   port                width  dir  clock     function
   ==================  =====  ===  ========  ==========================================
   clk_core            1      in             core clock, 133 MHz
   clk_axi             1      in             AXI clock, clk_core / 2, edges aligned
   clk_ro              1      in             readout clock, 100 MHz, asynchronous
   rst_core_n          1      in   async     core reset, active low
   rst_axi_n           1      in   async     AXI reset, active low
   rst_ro_n            1      in   async     readout reset, active low
   hit_up_valid        1      in   clk_core  upstream hit word valid
   hit_up_ready        1      out  clk_core  upstream hit word accepted
   hit_up_data         32     in   clk_core  upstream hit word
   hit_dn_valid        1      in   clk_core  downstream hit word valid
   hit_dn_ready        1      out  clk_core  downstream hit word accepted
   hit_dn_data         32     in   clk_core  downstream hit word
   tower_valid         1      in   clk_core  tower word valid
   tower_ready         1      out  clk_core  tower word accepted
   tower_data          32     in   clk_core  tower word
   decision_valid      1      out  clk_core  decision word valid, one cycle
   decision_word       40     out  clk_core  decision word
   axi_awvalid         1      in   clk_axi   write address valid
   axi_awready         1      out  clk_axi   write address ready
   axi_awaddr          13     in   clk_axi   write byte address
   axi_wvalid          1      in   clk_axi   write data valid
   axi_wready          1      out  clk_axi   write data ready
   axi_wdata           32     in   clk_axi   write data
   axi_wstrb           4      in   clk_axi   write byte strobes
   axi_bvalid          1      out  clk_axi   write response valid
   axi_bready          1      in   clk_axi   write response ready
   axi_bresp           2      out  clk_axi   write response
   axi_arvalid         1      in   clk_axi   read address valid
   axi_arready         1      out  clk_axi   read address ready
   axi_araddr          13     in   clk_axi   read byte address
   axi_rvalid          1      out  clk_axi   read data valid
   axi_rready          1      in   clk_axi   read data ready
   axi_rdata           32     out  clk_axi   read data
   axi_rresp           2      out  clk_axi   read response
   bist_en             1      in   clk_core  BIST mode request
   bist_sel            4      in   clk_core  macro (bits 2:0) and port (bit 3)
   bist_addr           8      in   clk_core  BIST address
   bist_din            32     in   clk_core  BIST write data
   bist_bm             32     in   clk_core  BIST bit mask
   bist_men            1      in   clk_core  BIST memory enable
   bist_wen            1      in   clk_core  BIST write enable
   bist_ren            1      in   clk_core  BIST read enable
   bist_dout           32     out  clk_core  BIST read data
   ro_in               136    in   clk_ro    readout bus from the west
   ro_out              136    out  clk_ro    readout bus to the east, two stages later
   scan_en             1      in             scan shift enable
   scan_mode           1      in             scan test mode
   scan_in             6      in             scan chain inputs
   scan_out            6      out            scan chain outputs
   ==================  =====  ===  ========  ==========================================

Streams
-------

The three input streams use valid/ready with one word per cycle in which both
are high. ``valid`` must stay high, with the word unchanged, until the word is
accepted. Ready is a registered output, so it may be high in a cycle in which
no word is offered. Both hit streams share the single-port strip mask, one
lookup per cycle. When both send at full rate, one of them sees back-pressure
of up to 8 cycles per event, and the front ends must allow for it. Ready is low
while the core is in reset, while a hold stops the stream, and while the
stream's buffer is full. While a hold is pending, ready is high at most every
other cycle, so that no word after the stopping event is accepted.

``decision_valid`` is high for one cycle with each decision word. There is no
back-pressure.

Readout bus
-----------

``ro_out`` repeats ``ro_in`` two ``clk_ro`` cycles later. No other logic is
attached to the bus.

AXI4-Lite slave
---------------

The slave has 13-bit byte addresses and 32-bit data, with ``wstrb`` and without
``prot``. It serves one access at a time. When a write (address and data both
present) and a read are pending together, the write is served first. A write
takes effect before its response is issued. Responses are OKAY (``2'b00``),
SLVERR (``2'b10``) and DECERR (``2'b11``, no register at the address). Byte
strobes apply to registers and to memory words alike. The address must be
word aligned; bits 1:0 are ignored.

The slave's input flip-flops see a valid one cycle late, so ``axi_awready``,
``axi_wready`` and ``axi_arready`` are high for single cycles, at most every
other cycle. ``axi_bready`` and ``axi_rready`` reach the response flip-flops
through one gate, the one exception to the rule that inputs land in a
flip-flop, so that a response is never taken twice.

Every access needs the core. While the core is in reset, ``axi_awready``,
``axi_wready`` and ``axi_arready`` stay low. An access accepted before the core
enters reset, or a write of which only the address or the data was accepted,
completes with SLVERR.

Register map
------------

.. table:: Control and status

   =======  ================  ====  ==================================================
   address  register          type  contents
   =======  ================  ====  ==================================================
   0x000    ID                RO    0x4D4D5401
   0x004    CONTROL           RW    bit 0 COMMIT (write 1 to commit, reads 0),
                                    bit 1 HOLD (1 requests a hold, 0 releases)
   0x008    STATUS            RO    bit 0 HELD, bit 1 COMMIT_BUSY, bit 2 EPOCH,
                                    bit 3 HOLD_PENDING (a hold is requested and
                                    HELD is not yet set), bit 4 BIST_ACTIVE
   0x010    EVENTS            RO    decisions issued
   0x014    TRIGGERS          RO    decisions with trigger set
   0x018    OVERFLOWS         RO    decisions with overflow set
   0x01C    REALIGNS          RO    decisions with realign set
   0x020    TOWER_ERRORS      RO    tower errors and discarded tower events
   0x024    MASKED_HITS       RO    hits dropped on dead strips
   0x028    EXCESS_HITS       RO    hits dropped on full planes
   0x02C    FITS              RO    combinations fitted
   =======  ================  ====  ==================================================

Counters are 32 bits, wrap, and are cleared by the core reset only. A write to
a read-only register returns SLVERR and changes nothing.

.. table:: Processing registers (holding, applied by commit)

   =======  ================  ==========================================================
   address  register          fields
   =======  ================  ==========================================================
   0x100    UP_WINDOW         W for planes 0 to 3 in bits 7:0, 15:8, 23:16, 31:24
   0x104    DN_WINDOW         the same, downstream
   0x108    VERTEX_WINDOW     bits 11:0, unsigned
   0x10C    CHI2_CUT          bits 18:0, unsigned
   0x110    MAP_ROW           OFFSET bits 12:0 (signed), SHIFT bits 18:16
   0x114    MAP_COL           OFFSET bits 12:0 (signed), SHIFT bits 18:16
   0x118    KICK_SCALE        bits 15:0, unsigned
   0x11C    ZCAL              bits 9:0, signed
   0x120    TOWER_ORIGIN      ORIGIN bits 15:0 (signed), SHIFT bits 19:16
   0x124    MIP_WINDOW        MIP_LO bits 11:0, MIP_HI bits 27:16
   =======  ================  ==========================================================

.. table:: Coefficients (holding, applied by commit)

   ===============  ==============================================================
   address          contents
   ===============  ==============================================================
   0x200 to 0x3FF   ``0x200 + side * 0x100 + set * 0x20 + plane * 8 + half * 4``,
                    side 0 upstream and 1 downstream, set 0 to 4; half 0 holds
                    terms 0, 1, 2 and half 1 terms 3, 4, 5, each 10-bit signed, in
                    bits 9:0, 19:10 and 29:20
   ===============  ==============================================================

Addresses of sets 5 to 7 return DECERR. Unused bits read as zero. Registers
read back their applied values, so a register written but not yet committed
reads its old value. While ``STATUS.COMMIT_BUSY`` is set, writes to processing
registers and coefficients, and a write of ``CONTROL.COMMIT``, return SLVERR and
change nothing.

.. table:: Memories (only while held)

   ================  ==========================================================
   address           contents
   ================  ==========================================================
   0x400 to 0x7FF    strip mask, word ``(address - 0x400) / 4``
   0x1000 to 0x1FFF  field map, word ``row * 32 + col`` at ``0x1000 + 4 * word``,
                     value in bits 15:0
   ================  ==========================================================

A memory access while ``STATUS.HELD`` is clear, while ``bist_en`` is high, or in
the two cycles after BIST mode ends, returns SLVERR and does nothing. Map reads
return bits 31:16 as written.

Outcome where requests meet
---------------------------

.. table:: Requests on one register or resource

   ===================================  ==========================================
   case                                 outcome
   ===================================  ==========================================
   holding write during a commit        SLVERR, no change
   commit during a commit               SLVERR, the running commit goes on
   register read during a commit        applied value of the unit that owns it:
                                        the loaders for the coefficients, the fit
                                        lanes for UP_WINDOW, DN_WINDOW,
                                        VERTEX_WINDOW and CHI2_CUT, the kick unit
                                        for MAP_ROW, MAP_COL and KICK_SCALE, the
                                        matcher for ZCAL, TOWER_ORIGIN and
                                        MIP_WINDOW
   memory access while running          SLVERR, the macro is not accessed
   memory access and bist_en together   SLVERR for the AXI access
   HOLD cleared before HELD             the hold request is withdrawn; streams
                                        that stopped resume
   hold while the stopping event's      HELD is set without it; the tower stream
   tower event is missing or late       stops where it is and goes on from there
                                        after the release, and a tower event it
                                        had begun keeps its words
   HOLD and COMMIT in one write         the commit is taken first
   AXI write and read pending together  write first
   core reset during an access          SLVERR
   AXI reset during an access           no response; the core drops the request
   ===================================  ==========================================

BIST access
-----------

``bist_sel[2:0]`` selects the macro: 0 ``u_strip_mask``, 1 to 4
``u_map_bank0`` to ``u_map_bank3``, 5 ``u_hit_buf_up``, 6 ``u_hit_buf_dn``, 7
``u_tower_buf``. ``bist_sel[3]`` selects port B of a two-port macro and must be
0 for a single-port macro. The BIST inputs are registered at the pins and
drive the selected macro's BIST pins in the next cycle. BIST mode is active
(``STATUS.BIST_ACTIVE``) when ``bist_en`` is high and the block is held; the
macros' ``BIST_EN`` pins follow one cycle after the block leaves functional
access, and an access must wait two cycles after ``bist_en`` rises. Read data
of an access sampled at edge ``k`` appears on ``bist_dout`` after edge
``k + 3``. ``bist_dout`` is zero while BIST mode is not active, and BIST inputs
have no effect then.
