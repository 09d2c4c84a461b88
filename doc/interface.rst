Spinel-PTC interface specification
==================================

Software reaches ``ptc_top`` through an AXI4-Lite slave on ``aclk``. The
block takes four ADC sample streams and sends the corrected beam as one
192-bit stream, both on ``clk``. Inside it, each ``ptc_chan`` talks to its
neighbours over a downstream and an upstream link. The ports and registers
below are what software and the chip integrator see, and the behaviour
behind them is given in the specification.

Ports of ``ptc_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 117.57 MHz
   * - ``aclk``
     - in
     - 1
     - 
     - AXI4-Lite clock, ``clk`` / 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, low active; at least 8 ``aclk`` cycles
   * - ``adc0_data`` .. ``adc3_data``
     - in
     - 14
     - ``clk``
     - ADC samples, one a cycle, to partition N
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - 
     - 
     - ``aclk``
     - write address (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - ``aclk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - ``aclk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - 
     - 
     - ``aclk``
     - read address (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - ``aclk``
     - read data
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - interrupt, high active, level
   * - ``beam_tvalid``, ``beam_tready``, ``beam_tdata[191:0]``
     - 
     - 
     - ``clk``
     - corrected beam stream, one frame a beat
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode: reset synchronisers bypassed, SRAM bypass
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - 
     - 14
     - 
     - scan chains

``s_axi_*`` outputs, ``irq``, ``beam_tvalid`` and ``beam_tdata`` come from
registers. ``beam_tready`` is used straight from the pin.

Ports of ``ptc_chan``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, synchronous to ``clk``, low active; low for at least one
       rising edge of ``clk``
   * - ``adc_data``
     - in
     - 14
     - ADC sample
   * - ``ctl_run``
     - in
     - 1
     - run; rising requests a restart
   * - ``ctl_sync``
     - in
     - 1
     - restart request
   * - ``chan_id``
     - in
     - 2
     - channel number, tied in the top
   * - ``w_dn_valid``, ``w_dn_data[50:0]``
     - in
     - 52
     - downstream link from the west
   * - ``e_dn_valid``, ``e_dn_data[50:0]``
     - out
     - 52
     - downstream link to the east
   * - ``e_up_valid``, ``e_up_data[60:0]``
     - in
     - 62
     - upstream link from the east
   * - ``w_up_valid``, ``w_up_data[60:0]``
     - out
     - 62
     - upstream link to the west
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - 
     - 12
     - scan chains

Every output but ``scan_out`` is driven by a register. Beat formats are in
the specification.

Global registers
----------------

Addresses are byte addresses, and address bits [1:0] are ignored. A read that
returns SLVERR returns data 0. RW registers can be read and written and honour
byte strobes. RO registers are read only, and a write to one is refused with
SLVERR. W1C bits are cleared by writing 1. They honour byte strobes, and a
write clears only the bits of bytes whose strobe is set. A read of an address
with no register, and any write to it, returns SLVERR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x50544301
     - identification
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RUN`` (drives ``ctl_run``); [1] ``SYNC``, a write of 1 gives one ``ctl_sync`` pulse, reads 0
   * - 0x0008
     - ``ALPHA``
     - RW
     - 0x8000
     - [15:0] interpolation fraction, Q0.16
   * - 0x000C
     - ``REF_I``
     - RW
     - 0
     - [23:0] reference, signed
   * - 0x0010
     - ``REF_Q``
     - RW
     - 0
     - [23:0] reference, signed
   * - 0x0014
     - ``THRESHOLD``
     - RW
     - 0
     - [31:0] C is kept when ``D < THRESHOLD * 2^16``
   * - 0x0018
     - ``LOG_EVERY``
     - RW
     - 0
     - [15:0] M, a record every M-th pilot update; 0 turns the log off
   * - 0x001C
     - ``LOG_INDEX``
     - RO
     - 0
     - [8:0] index of the next record; [16] the buffer has wrapped
   * - 0x0020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``LOW_PILOT``; [1] ``FRAME_DROP``; an event in the cycle of a clearing write leaves its bit set
   * - 0x0024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0] as ``IRQ_STATUS``
   * - 0x0028
     - ``FRAME_DROPS``
     - RO
     - 0
     - [15:0] frames dropped at a full buffer, saturating
   * - 0x002C
     - ``SUPERSEDED``
     - RO
     - 0
     - [15:0] pilot pairs replaced before a round took them, saturating
   * - 0x0030 + 4c
     - ``LOW_PILOT_COUNT[c]``
     - RO
     - 0
     - [15:0] rounds in which channel c kept its C, saturating
   * - 0x0040
     - ``TIMESTAMP``
     - RO
     - 0
     - [29:0] ``clk`` cycles since reset
   * - 0x0044
     - ``FRAME_MISMATCH``
     - RO
     - 0
     - [15:0] incomplete frames discarded, saturating

Channel registers
-----------------

Offsets in the 8 KB window of channel c at 0x2000 + 0x2000*c. The partition
decides every refusal in its window.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x0000 + 8e
     - ``LO_COS[e]`` word 0
     - RW, ``ctl_run`` = 0
     - none
     - [31:0] of table word e (e = 0..255)
   * - 0x0004 + 8e
     - ``LO_COS[e]`` word 1
     - RW, ``ctl_run`` = 0
     - none
     - [3*LO_W-33:0] = table word bits [3*LO_W-1:32]. ``LO_W`` is 12 in
       ``ptc_top``, so word 1 holds table bits [35:32] in [3:0]
   * - 0x0800 + 8e
     - ``LO_SIN[e]`` word 0
     - RW, ``ctl_run`` = 0
     - none
     - as ``LO_COS``
   * - 0x0804 + 8e
     - ``LO_SIN[e]`` word 1
     - RW, ``ctl_run`` = 0
     - none
     - as ``LO_COS``
   * - 0x1000 + 4i
     - ``FIR_COEF[i]``
     - RW
     - 0
     - [17:0] coefficient i (i = 0..63), Q1.17; reads sign-extended
   * - 0x1800
     - ``PERIOD``
     - RW
     - 256
     - [8:0] L, 16..256, used from the next restart; other values refused
   * - 0x1804
     - ``PERIOD_ACTIVE``
     - RO
     - 256
     - [8:0] ``L_act``
   * - 0x1808
     - ``SHIFT_K``
     - RW
     - 0
     - [3:0] K; a value above 15 is refused
   * - 0x180C
     - ``CONTROL``
     - RW
     - 0
     - [0] ``BYPASS``: C = 1.0
   * - 0x1810
     - ``STATUS``
     - RO
     - 0
     - [0] ``run_active``; [15:8] last frame number; [23:16] last pilot update number
   * - 0x1814
     - ``QUEUE_OVERFLOW``
     - RO
     - 0
     - [15:0] beats dropped at a full queue, saturating
   * - 0x1818
     - ``CORR_LAT_MAX``
     - RW
     - 0
     - [15:0] largest pilot-to-correction latency in cycles; a write clears it
   * - 0x1820
     - ``CORR_I``
     - RO
     - 0x10000
     - [17:0] CI in use, sign-extended
   * - 0x1824
     - ``CORR_Q``
     - RO
     - 0
     - [17:0] CQ in use, sign-extended
   * - 0x1828
     - ``CORR_SEQ``
     - RO
     - 0
     - [7:0] ``seq`` of the correction in use
   * - 0x1830
     - ``P1_I``
     - RO
     - 0
     - [23:0] averaged lower pilot, sign-extended
   * - 0x1834
     - ``P1_Q``
     - RO
     - 0
     - as ``P1_I``
   * - 0x1838
     - ``P2_I``
     - RO
     - 0
     - [23:0] averaged upper pilot, sign-extended
   * - 0x183C
     - ``P2_Q``
     - RO
     - 0
     - as ``P2_I``
   * - 0x1840
     - ``CHAN_ID``
     - RO
     - ``chan_id``
     - [1:0]

Every other offset in the window has no register and is refused. In every
register, global and channel, the bits that its row does not name read 0, or
copies of the sign where the row says sign-extended, and writes to them are
ignored. The exceptions are ``PERIOD`` and ``SHIFT_K``, whose range checks
judge all 32 bits, so a write that sets one of their unused bits is refused.

Drift log
---------

Record r (0..511) occupies 0xA000 + 16r to 0xA00F + 16r, word 0 at the
lowest address. The log is read only, and a write returns SLVERR.

.. list-table::
   :header-rows: 1

   * - word
     - address
     - bits
   * - 0
     - 0xA000 + 16r
     - {channel[1:0], timestamp[29:0]}
   * - 1
     - 0xA004 + 16r
     - {P1Q[7:0], P1I[23:0]}
   * - 2
     - 0xA008 + 16r
     - {P2I[15:0], P1Q[23:8]}
   * - 3
     - 0xA00C + 16r
     - {P2Q[23:0], P2I[23:16]}

A read of word 0 copies the whole record into a holding register. Reads of
words 1 to 3 return the words of the holding register, so that a record read
as word 0, 1, 2, 3 is consistent even when the log overwrites the record in
between. A read of word 1, 2 or 3 that follows no read of word 0 returns the
holding register's reset value 0.

Order of accesses that meet
---------------------------

- When an AXI write and a read both wait, the write is served first.
- When a log write and an AXI read of the log fall in the same cycle, the
  write goes first and the read waits.
- When a correction beat and a configuration beat for the link fall in the
  same cycle, the beat already being sent finishes first, then the
  correction.
- When an own beat and a forwarded beat meet at a partition's upstream
  register, the forwarded beat goes first.
- When a FIR history write and a FIR read fall in the same cycle, the write
  goes first and the read waits one cycle.
- A write of ``PERIOD`` while running takes effect at the next restart.
- ``CONTROL.SYNC`` and ``CONTROL.RUN`` rising in one write make one restart.
- A channel access has no time-out. The bridge waits for the partition's
  answer, which the link always delivers within the specification's limits.
