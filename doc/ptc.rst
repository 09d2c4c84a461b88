Spinel-PTC specification
========================

Spinel-PTC is the pilot-tone gain calibration and channel equalizer of a
four-button beam position monitor receiver. Each of four channel partitions
(``ptc_chan``, instances ``u_chan0`` to ``u_chan3``) takes one 14-bit ADC sample
a cycle, mixes it with three tones, integrates over one table period, filters
and decimates the beam tone, and applies a complex correction. The top
(``ptc_top``) holds the AXI4-Lite registers, the shared correction unit that
turns averaged pilots into corrections, the drift log and the beam stream
buffer. The core clock ``clk`` runs at 117.57 MHz (8.505 ns). ``aclk`` is
``clk`` divided by 2 upstream, with rising edges aligned at the pins.

The specification follows the architecture plan of record. Where it settles
something that the plan leaves open, the sentence starts with "Decided
here". The ports and registers seen by software and by the chip integrator
are given in the interface specification, and the block's outline, supply,
clocks and test access in the integration notes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.505 ns (``func``), 40 ns (``shift``)
     - partitions, correction unit, drift log, beam buffer, registers
   * - ``aclk``
     - 17.01 ns (``func``), 40 ns (``shift``)
     - AXI4-Lite slave and the ``aclk`` side of the bridge, ``irq``

``aclk`` and ``clk`` are one clock family. Every path between them is timed
as a synchronous path, so no crossing between them has a synchroniser.

``ptc_top.rst_n`` is asynchronous. It asserts both domains at once and is
released through one two-stage synchroniser for each clock
(``u_rst_sync_clk``, ``u_rst_sync_aclk``). In ``test_mode`` the synchronisers
are bypassed and the pin drives the reset directly, so that the tester
controls it.

The partitions' ``rst_n`` is synchronous to ``clk``. It is driven by one
register in the top (``chan_rst_n_q``) that follows the ``clk`` domain reset.
The partitions therefore leave reset one ``clk`` cycle after the top's
``clk`` domain.

Decided here: the minimum length of a reset pulse on ``ptc_top.rst_n`` is
8 ``aclk`` cycles (16 ``clk`` cycles) with both clocks running. That clears
both synchronisers, the partition reset register and every handshake between
the domains.

Decided here: a partition's ``rst_n`` must be low at one rising edge of
``clk`` at least. Every control register of the partition has a synchronous
reset, or a clock gate that opens while ``rst_n`` is low, so one edge clears
it. The registers without a reset hold data that a cleared valid flag or
pipeline flag qualifies.

The pulse is longer than the logic needs. The assertion clears every register
of the top in both domains at once, so the two toggles of the bridge clear
together and no request or answer is left half across. ``chan_rst_n_q`` is
cleared with them and stays low until two ``clk`` edges after the pin is seen
high, so a pulse of minimum length holds the partitions in reset for at least
18 edges.

A reset of one domain alone does not occur through the pin, since the pin
resets both. The release differs by at most one ``aclk`` cycle between the
domains. With R the first rising edge of ``clk`` that sees the pin high, the
domains leave reset in this order:

.. list-table::
   :header-rows: 1

   * - domain
     - first edge out of reset
   * - top, ``clk``
     - R + 2
   * - partitions
     - R + 3 (partition cycle 0)
   * - top, ``aclk``
     - the third edge of ``aclk`` that sees the pin high (R + 4 or R + 5)

The ``aclk`` domain comes last, so every request that the slave accepts
finds the ``clk`` domain and the partitions running. In ``test_mode`` the
pin releases both domains of the top directly.

While the ``clk`` domain is in reset, the bridge's ``clk`` side accepts no
request. While the ``aclk`` domain is in reset, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are 0 and ``s_axi_bvalid``,
``s_axi_rvalid`` and ``irq`` are 0. An access that the master offers before
the ``aclk`` domain leaves reset waits, and is taken in the first cycle after
it. While the ``clk`` domain is in reset, ``beam_tvalid`` is 0. While a
partition is in reset, it forwards no beat on either link and takes none.

A reset ends whatever it meets, and nothing of it is seen afterwards:

- An AXI access that the reset cuts gets no response. The master drops it
  with its own reset.
- Frames in the beam buffer or being collected, pilot pairs, a running
  correction round, queued upstream beats, an FIR output in progress and
  the integrators' sums are discarded. ``FRAME_DROPS`` does not count the
  discarded frames.
- Every register takes its reset value (interface specification), whatever
  its value before, at power-up too. ``TIMESTAMP`` counts from 0 again, and
  ``ctl_run`` is 0 until software sets ``CONTROL.RUN``.
- The LO tables and the drift log memories keep their contents. The FIR
  history reads as empty from the restart at partition cycle 0, and
  ``LOG_INDEX`` restarts at 0. An LO table write that meets the reset may or
  may not land.

After the release every port and register behaves as after power-up.

Modes:

- ``func``: functional operation, ``scan_en`` = 0, ``test_mode`` = 0.
- ``shift``: scan shift at 25 MHz on every clock, ``scan_en`` = 1,
  ``test_mode`` = 1.

In scan shift (``scan_en`` = 1) every SRAM is disabled (``A_MEN`` = 0) and
every clock gate passes the clock. With ``test_mode`` = 1 every SRAM wrapper
routes its write data around the macro into its read-data register, so that
the logic behind the memory is observable in capture.

Fixed-point formats
-------------------

All datapath values are two's complement. ``Qm.n`` has m integer bits
including the sign and n fraction bits.

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - format
   * - ADC sample ``x``
     - 14
     - integer, -8192..8191
   * - LO word, one tone (``cos``, ``sin``)
     - ``LO_W``
     - integer (software chooses the scale)
   * - mixer product
     - 14 + ``LO_W``
     - integer
   * - integrator state and dump
     - 40
     - integer, wraps modulo 2^40
   * - beam dump to the FIR history
     - 32
     - ``sat32((d + 2^7) >>> 8)``
   * - FIR coefficient ``h``
     - 18
     - Q1.17
   * - FIR accumulator
     - 56
     - integer
   * - FIR output ``y``
     - 24
     - ``sat24((acc + 2^24) >>> 25)``
   * - correction ``C``
     - 18
     - Q2.16, 1.0 = 0x10000
   * - corrected beam ``z``
     - 24
     - ``sat24((y * C + 2^15) >>> 16)``, per real part
   * - averager state
     - 40
     - integer
   * - averaged pilot ``P``
     - 24
     - ``sat24((a + 2^15) >>> 16)``
   * - alpha
     - 16
     - unsigned Q0.16
   * - reference ``R``
     - 24
     - integer, same scale as ``P``

``x >>> n`` is an arithmetic shift (floor division by 2^n). ``satN(v)``
clamps v to -2^(N-1)..2^(N-1)-1.

Channel partition
-----------------

Sample index and LO counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the first rising edge of ``clk`` at which the partition samples
its ``rst_n`` high. The sample ``x[n]`` is the value of ``adc_data`` sampled
at the rising edge of cycle n (it is registered at the pin).

The LO counter gives each sample its table index ``k[n]``. ``k[0]`` = 0, and
``k[n+1]`` = ``k[n]`` + 1, or 0 when ``k[n]`` = ``L_act`` - 1. ``L_act`` is
the table length in use. It is loaded from the ``PERIOD`` register at each
restart. The counter never stops and is never cleared except by reset, so
that the phase of every tone against the sample stream is the same after
every restart.

A period is the run of samples with ``k`` = 0 to ``L_act`` - 1.

Restart
~~~~~~~

A restart is requested by reset release, by ``ctl_run`` rising (sampled 0
then 1 at consecutive edges) and by ``ctl_sync`` sampled 1. Decided here: a
request sampled at cycle m takes effect at the first sample n >= m + 2 with
``k[n]`` = 0. The request at reset release takes effect at n = 0. Further
requests sampled before that sample, up to n - 1, merge into it; one sampled
at n or later asks for the next restart.

At the restart sample n:

- ``L_act`` takes the value of ``PERIOD``. The new length governs ``k`` from
  sample n onwards. Since ``k[n]`` = 0, the counter's phase is kept.
- ``run_active`` takes the value of ``ctl_run``.
- The period that ends at sample n - 1 is discarded, and its integrators are
  not dumped.
- The beam dump count (modulo 8), the frame number and the pilot update
  number restart at 0.
- The averager loads, and does not average, the next pilot dump.
- The FIR history is empty, and an entry not written since the restart reads
  as 0.
- ``CORR_LAT_MAX`` is cleared, the latency measurement forgets its pilot
  dumps and ``covered``, and a correction applied at n or earlier is not
  measured.

``ctl_run`` and ``ctl_sync`` are registered at the pin, and ``ctl_run`` counts
as 0 before cycle 0. ``ctl_run`` = 1 at reset release therefore gives
``run_active`` = 1 from sample 0, and it is also a rising sampled at cycle 0,
so a second restart follows at the next ``k`` = 0 (sample 256). ``ctl_run``
falling clears ``run_active`` at once (one cycle after it is sampled). Decided
here: the ``STATUS`` frame and update fields keep their values across a
restart, and only reset clears them. All partitions see ``ctl_run`` and
``ctl_sync`` in the same cycle and, with the same ``PERIOD``, restart in the
same cycle. Software must give all four channels the same ``PERIOD`` for their
frames to align.

A period whose last sample has ``run_active`` = 0 is not dumped and makes no
pilot or beam message. With ``run_active`` = 0 the LO tables are free for the
configuration link, and the LO counter still counts. Decided here: messages
made before ``ctl_run`` falls still leave, and an FIR output that has started
when ``ctl_run`` falls or a restart comes completes with its old frame number
and the history as it was at its start.

Mixer and integrators
~~~~~~~~~~~~~~~~~~~~~

For each tone t (0 beam, 1 lower pilot, 2 upper pilot) and each sample n,
the products are ``pI = x[n] * cos_t[k[n]]`` and ``pQ = x[n] * sin_t[k[n]]``.
``cos_t`` is bits ``[LO_W*(t+1)-1 : LO_W*t]`` of entry ``k`` of ``u_lo_cos``,
and ``sin_t`` likewise of ``u_lo_sin``, each a signed ``LO_W``-bit integer.

Each of the six integrators sums its products over one period. The dump of a
period is the 40-bit sum (modulo 2^40) of its ``L_act`` products. A period is
dumped if ``run_active`` is 1 at its last sample and no restart discards it. A
fall of ``ctl_run`` sampled at the period's last sample or later does not stop
its dump. The dump is taken in the cycle of the period's last product. The add
and the dump select close in one cycle, since the accumulator takes the
product alone on the first sample of a period and the sum otherwise.

Pilot averager
~~~~~~~~~~~~~~

On each pilot dump ``d`` (tones 1 and 2, I and Q, four values), each 40-bit
state ``a`` becomes ``a + ((d - a) >>> K)``, computed in 41 bits, with K =
``SHIFT_K`` (0..15). The first dump after a restart loads ``a = d``. After
each update the partition sends a pilot message upstream with the four
averaged pilots ``P = sat24((a + 2^15) >>> 16)`` and the update number
``seq`` (8 bits, 0 for the first update after a restart, then +1 modulo 256).
Decided here: one shared subtract, shift and add datapath updates the four
values in four consecutive cycles (P1 I, P1 Q, P2 I, P2 Q), all with the K of
the first. The dump registers hold the period's four pilot sums until the
next dump, and the datapath reads them there. An update that has started
completes, and its message leaves, whatever ``ctl_run`` does meanwhile. A
read of ``P1_I`` to ``P2_Q`` within 5 cycles of a dump can return some values
already updated and others not.

Beam path and FIR
~~~~~~~~~~~~~~~~~

Each beam dump (tone 0, I and Q) is rounded to 32 bits each,
``b = sat32((d + 2^7) >>> 8)``, and written to ``u_fir_hist`` as one 64-bit
word ``{bQ, bI}`` at the next slot of a 256-entry circular buffer. Dumps are
numbered j = 0, 1, ... from the restart.

After each 8th beam dump (j = 7, 15, 23, ...) the FIR computes one output
from the 64 newest dumps:

``acc = sum over i = 0..63 of h[i] * b[j - i]``, with ``b[j - i]`` = 0 where
``j - i`` < 0 (not written since the restart).

I and Q are filtered alike with the same coefficients ``h[0..63]``
(``FIR_COEF``). The output is ``y = sat24((acc + 2^24) >>> 25)``. The frame
number of that output is ``f = (j + 1) / 8 - 1`` modulo 256, so the first
frame after a restart is 0.

The FIR reads one history word a cycle, newest first, with one I and one Q
multiply-accumulate a cycle. A history write takes priority and pauses the
reads one cycle. A coefficient written while an output is being computed
takes effect for the taps read after the write.

Complex multiplier
~~~~~~~~~~~~~~~~~~

``z = y * C`` with ``zI = sat24((yI*CI - yQ*CQ + 2^15) >>> 16)`` and
``zQ = sat24((yI*CQ + yQ*CI + 2^15) >>> 16)``. With ``CONTROL.BYPASS`` = 1,
``C`` = 1.0 (``CI`` = 0x10000, ``CQ`` = 0). Decided here: ``C`` is the value
of the correction register in the cycle that the FIR output is complete, and
a correction that arrives in that cycle or later applies to the next frame. The
FIR output is complete at most 80 cycles after the 8th beam dump.

The correction register holds ``CI`` and ``CQ`` and is loaded in one cycle
from a correction message for the partition's channel. After reset it holds
1.0.

Decided here: the four products are formed on one shared 24 x 19
multiplier in four consecutive cycles (``yQ*CQ`` as ``yQ*(-CQ)``), since the
multiplier is busy for 4 cycles of every 8L >= 128. The plan's four parallel
multipliers took 13,400 of the partition's logic cells and put it over the
size ceiling of the specification's limits. ``CI``, ``CQ`` and
``CONTROL.BYPASS`` are copied into an operand register in the cycle that the
FIR output is complete, and the four products read only that copy, so a
correction that arrives during the products cannot reach the output.

The corrected output leaves as a beam message upstream with its frame number.

Correction latency measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decided here: each partition measures the pilot-to-correction latency that
the architecture bounds at 190 cycles. A correction message carries the
update number ``seq`` of the pilots that it was computed from. The partition
keeps ``newest``, the update number of the newest pilot dump since the
restart, and ``covered``, that of the newest correction counted since the
restart (none after a restart); ``oldest`` is ``covered + 1``, or 0 when none
is covered. An applied correction counts when an update made since the
restart is not yet covered and its ``seq`` is one of them:
``(seq - oldest)`` modulo 256 <= ``(newest - oldest)`` modulo 256. It then
sets ``covered`` to ``seq``, and the latency of ``oldest``, the oldest update
that it covers, is

``lat = cycles since the newest pilot dump + ((newest - oldest) modulo 256) * L_act``.

The cycle of a pilot dump is the cycle its integrators dump. The apply cycle
is the cycle the correction register is loaded. ``CORR_LAT_MAX`` holds the
largest ``lat`` (16 bits, saturating) since the restart or since software
last wrote it. Update numbers are 8 bits, so when 256 updates pass with no
correction counted, ``newest`` equals ``covered`` again and no correction
counts until the next pilot dump.

A correction computed from pilots of before the restart, or applied before
the first pilot dump since it, does not count, and leaves ``covered`` and
``CORR_LAT_MAX`` as they are. The partition knows such a correction only by
its ``seq``: one whose ``seq`` equals an update already made since the
restart counts as that update's. Within the bound of 190 cycles and with
``L_act`` >= 16 that needs ``seq`` <= 10, so it can happen only when the
last update before the restart has ``seq`` <= 10.

Links
~~~~~

The partitions sit in a row, P0 next to the top. The downstream link runs
top, P0, P1, P2, P3. The upstream link runs P3, P2, P1, P0, top. Each
partition has one register for each direction. The link input passes
through the forward or inject select into that register, which drives the
output pin.

Downstream beat (``DN_W`` = 51 bits, ``w_dn_valid`` qualifies it):

.. list-table::
   :header-rows: 1

   * - bits
     - configuration write (type 0)
     - configuration read (type 1)
     - correction (type 2)
   * - [50:49]
     - 0
     - 1
     - 2
   * - [48:47]
     - channel
     - channel
     - channel
   * - [46:36]
     - word address in the channel window
     - word address
     - [46:44] 0, [43:36] ``seq``
   * - [35:32]
     - byte strobes
     - 0
     - [35:18] ``CQ``
   * - [31:0]
     - write data
     - 0
     - [17:0] ``CI``

Type 3 is reserved. It is forwarded and otherwise ignored.

Every partition forwards every downstream beat unchanged to ``e_dn`` one
cycle after it arrives, and consumes the beats addressed to its
``chan_id``. There is no backpressure.

Upstream beat (``UP_W`` = 61 bits, ``w_up_valid`` qualifies it):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [60:59]
     - type: 0 write acknowledge, 1 read data, 2 pilot, 3 beam
   * - [58:57]
     - channel
   * - [56]
     - beat index (pilot: 0 carries P1, 1 carries P2; others 0)
   * - [55:0]
     - payload

Payloads:

- write acknowledge: [0] refused.
- read data: [32] refused, [31:0] data (0 when refused).
- pilot beat 0: [55:48] ``seq``, [47:24] P1 Q, [23:0] P1 I.
- pilot beat 1: [55:48] ``seq``, [47:24] P2 Q, [23:0] P2 I.
- beam: [55:48] frame number, [47:24] ``zQ``, [23:0] ``zI``.

Unused payload bits are 0. A partition forwards a beat from ``e_up`` ahead of
its own. Its own beats wait in a queue of 8 beats, in the order they are
offered to it. A reply is offered 3 cycles after its configuration beat, a
pilot pair 5 cycles after its dump and a beam beat 6 cycles after its FIR
output. One offer enters a cycle, taken in the order reply, pilot pair, beam
in every cycle, so a pilot pair or beam that waits enters after a newer offer
of a higher kind. A pilot pair or beam that waits for its turn is replaced,
and counted as dropped, by the next one of its kind. Configuration beats
addressed to one partition are at least 8 cycles apart, since the top has one
request outstanding and waits for its answer. Closer beats are outside this
specification. The two beats of one pilot update enter the queue together. If
the queue has fewer than two free places, the update is dropped whole and
``QUEUE_OVERFLOW`` counts its two beats. Any other beat that finds the queue
full is dropped and counted. Within the specification's limits (L >= 16) the
queue never overflows.

Configuration access
~~~~~~~~~~~~~~~~~~~~

The partition decodes a configuration beat addressed to it, applies or
refuses it, and sends one acknowledge (write) or read data (read) upstream.
The register map is in the interface specification. A refused write changes
nothing. Refusals:

- an LO table access (read or write) while ``ctl_run`` = 1;
- a ``PERIOD`` write outside 16..256;
- a ``SHIFT_K`` write above 15;
- a write to a read-only register;
- an address with no register.

Byte strobes apply to every writable register and to the LO tables (through
the SRAM bit mask). A write with no strobe set to a writable register changes
nothing and is acknowledged OKAY. The refusals above hold whatever the
strobes. Decided here: the range checks of ``PERIOD`` and ``SHIFT_K`` judge
the 32-bit value after the strobed bytes are merged into the old value, and
any strobe of a ``CORR_LAT_MAX`` write clears it.

Top
---

AXI4-Lite slave and bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``aclk``. It accepts one write (address and data, in
either order or together) or one read at a time. Every outgoing signal is a
register. Reads and writes are served in the order they are accepted, and
when a write and a read are both waiting, the write goes first.

Every access crosses to ``clk`` through the bridge. Global registers and the
drift log are served in the ``clk`` domain of the top. A channel access goes
down the link as one beat and the bridge waits for its acknowledge or read
data. The bridge has one request outstanding and holds ``s_axi_bvalid`` or
``s_axi_rvalid`` until the answer arrives. It accepts no new request before
the master has taken the response. ``s_axi_bresp`` and ``s_axi_rresp`` are
OKAY (0) or SLVERR (2).

The byte address selects one of these windows:

.. list-table::
   :header-rows: 1

   * - addresses
     - window
   * - 0x0000-0x1FFF
     - global registers
   * - 0x2000 + 0x2000*c, 8 KB
     - channel c
   * - 0xA000-0xBFFF
     - drift log
   * - 0xC000-0xFFFF
     - no register (SLVERR)

Pilot collection
~~~~~~~~~~~~~~~~

The top assembles each channel's pilot pair in its own register. A beat 0
stores P1 and its ``seq``. A beat 1 whose ``seq`` equals the stored beat 0's
completes the pair. A pair is applied (marked new for the correction unit and
counted for the log) only when both beats of one update are present.
Decided here: a new beat 0 replaces a stored one, and a beat 1 with no
stored beat 0 of its ``seq`` is dropped without a count.

Correction unit
~~~~~~~~~~~~~~~

A round starts when at least one channel has a new pair and the unit is
idle. It takes the newest pair of each channel that has one, clears the new
marks, and serves those channels in the order 0 to 3. A pair that is
replaced while marked new is counted in ``SUPERSEDED``. A round takes at
most 72 cycles from its start to the last correction beat leaving the top.

For channel c with pilots P1, P2 (24-bit I and Q each):

1. ``Pb = P1 + ((alpha * (P2 - P1)) >>> 16)``, for I and Q. Pb lies between
   P1 and P2 and fits 24 bits.
2. ``D = PbI^2 + PbQ^2`` (48 bits, unsigned).
3. If ``D < THRESHOLD * 2^16`` or ``D`` = 0, the channel keeps its previous C,
   ``LOW_PILOT_COUNT[c]`` counts the event and ``IRQ_STATUS.LOW_PILOT`` is set.
4. Otherwise ``NI = RI*PbI + RQ*PbQ`` and ``NQ = RQ*PbI - RI*PbQ`` (49 bits),
   and each part of C is ``q = floor(|N| * 2^16 / D)``, with the sign of N,
   saturated to -2^17..2^17-1. ``C = R * conj(Pb) / |Pb|^2`` in Q2.16.

The result, new or kept, is sent down as a correction beat with the ``seq``
of the pair. C of every channel is 1.0 after reset. A correction beat waits
at most one cycle for a configuration beat already being sent.

Drift log
~~~~~~~~~

``u_log0`` (bits 63:0) and ``u_log1`` (bits 127:64) form one circular buffer
of 512 records of 128 bits. Each channel writes one record at every M-th
applied pilot pair (``LOG_EVERY`` = M; 0 turns the log off). The record is
``{P2Q, P2I, P1Q, P1I, channel[1:0], timestamp[29:0]}`` from bit 127 down.
The timestamp counts ``clk`` cycles since reset, modulo 2^30, and is the
value of ``TIMESTAMP`` loaded at the edge that applies the pair. Decided
here: each channel counts its applied pairs, and a record is written when the
count reaches M or more, after which the count restarts.
``LOG_EVERY`` = 0 clears the counts, and a restart does not. Records are
written in arrival order. A log write takes priority over an AXI read of the
log.

Decided here: a read of word 0 of a record returns word 0 from the buffer
and copies words 1 to 3 of the same record into a holding register. Reads
of words 1 to 3 return the holding register's words, whatever the buffer
holds by then. Software reads a record as word 0 then words 1 to 3.

Beam stream
~~~~~~~~~~~

The top collects the beam messages of one frame number from the four channels.
When all four are present, the frame enters a two-entry output buffer.
``beam_tdata`` = {ch3 Q, ch3 I, ch2 Q, ch2 I, ch1 Q, ch1 I, ch0 Q, ch0 I}, 24
bits each. ``beam_tvalid`` and ``beam_tdata`` are registers. The buffer
advances on ``beam_tvalid & beam_tready``, with ``beam_tready`` taken straight
from the pin. A frame whose last beat is at the link input at edge t is
dropped when the buffer holds two frames at t + 1, also when the handshake at
t + 2 frees an entry. ``FRAME_DROPS`` counts it and ``IRQ_STATUS.FRAME_DROP``
is set. A beam message whose frame number differs from the frame being
collected discards the incomplete frame (counted in ``FRAME_MISMATCH``) and
starts a new one.

``irq``
~~~~~~~

``irq`` = OR of (``IRQ_STATUS`` AND ``IRQ_ENABLE``), from an ``aclk``
register.

Cycle relations
---------------

Edges are rising edges of ``clk``. In the partition, edge n is the edge at
which ``x[n]`` is sampled. An input at edge t is the value sampled at t. An
output or a register at edge t is the value loaded at t. A configuration read
whose beat is at edge t returns the register as loaded at t + 2.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - dump of a period whose last sample is s
     - edge s + 5
   * - pilot beats 0 and 1 on ``w_up``, dump at D, idle link
     - D + 7 and D + 8 at the earliest
   * - FIR output complete, 8th dump at D
     - D + 72 to D + 76
   * - beam beat on ``w_up``, FIR output at F
     - F + 8 at the earliest
   * - correction beat on ``w_dn`` at edge t
     - correction register loaded at t + 1; used by the output at F if t <= F - 1
   * - configuration beat on ``w_dn`` at edge t
     - written at t + 2; answer on ``w_up`` at t + 5 at the earliest
   * - restart at sample n
     - ``L_act`` takes ``PERIOD`` as loaded at edge n - 1
   * - pilot update of a dump at D
     - uses ``SHIFT_K`` as loaded at D + 1
   * - FIR output complete at F
     - uses ``CONTROL.BYPASS`` as loaded at F, and tap i uses ``FIR_COEF[i]``
       as loaded at the edge that reads its history word
   * - forwarding, either direction
     - 1 cycle
   * - top: last AXI write handshake at edge H
     - ``ctl_run`` and ``ctl_sync`` change at H + 1 and are sampled by the partitions at H + 2
   * - top: ``rst_n`` first sampled high at edge R
     - partition cycle 0 is edge R + 3; ``TIMESTAMP`` = partition cycle n + 2
   * - top: ``adcN_data``
     - goes to partition N's ``adc_data`` with no register in the top, so
       ``x[n]`` is the pin sampled at edge R + 3 + n
   * - top: beat 1 of a pilot pair at the top's link input at edge t
     - pair applied at t + 1, log write at t + 3
   * - top: last beam beat of a frame at the link input at edge t
     - ``beam_tvalid`` at t + 2 when the buffer is empty

Latency budget
--------------

Worst case from a pilot dump to the correction in use in all four channels:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - averager and queue entry
     - 6
   * - 5 register stages P3 to the top, 8 beats of queueing
     - 13
   * - pilot pair register in the top
     - 1
   * - a round already running
     - 72
   * - its own round
     - 72
   * - a configuration beat ahead of the corrections
     - 1
   * - 4 beats and 5 stages down, apply
     - 10
   * - total
     - 175

The goal is at most 190 cycles for any L from 16 to 256.

Throughput
----------

One ADC sample a channel a cycle, never stalled. The benches print
``FIGURE samples_per_cycle X`` with X = (beam outputs checked - 1) x 8 x L /
(cycles between the first and the last checked beam output), for each
channel, the lowest. The goal is at least 1.0 with 8 cycles of output
jitter allowed over the span, that is X >= 1 - 8 / S for a span of S cycles.

Floorplan
---------

The die is a 5:1 strip, 6,734.88 x 1,323.00 um (8,910,246 um2, aspect
5.09). From the west it holds the top region, P0 to P3 with a channel
before each, and a strip as wide as a channel east of P3, which gives P3's
idle east link pins room. A strip of top-level rows runs along the north and
the south edge of the partition row. Each level's outline takes the middle
of its die-area window (1,804,000 to 1,873,000 um2 for the partition,
8,745,000 to 9,076,000 um2 for the die), and the top region takes whatever
width the die's goal leaves.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value
   * - partition
     - 1,838,500 um2 with h = 142 + 0.8 w (aspect of the die 5:1), in whole
       rows and sites
     - 1,430.40 x 1,285.20 um
   * - channel, east strip
     - whole sites of 0.48 um, at most 20 um
     - 19.68 um
   * - north and south strip
     - four rows of 3.78 um and one row height of margin at the die edge,
       where the outer rails' vias reach 0.63 um past the rows
     - 18.90 um
   * - die height
     - 1,285.20 + 2 x 18.90
     - 1,323.00 um
   * - partition row
     - 4 x (19.68 + 1,430.40) + 19.68
     - 5,820.00 um
   * - top region
     - 8,910,500 / 1,323.00 - 5,820.00 = 915.04 um, in whole sites
     - 914.88 um
   * - die width
     - 914.88 + 5,820.00
     - 6,734.88 um

Channels and strips are whole sites and rows, so the partitions' pins lie
on the top's routing tracks (Metal1 to Metal5 at 0.48 um by 0.42 um).
Utilisation at the top counts standard cells and SRAMs over the core outside
the partition outlines. The placed top (477,000 um2 of cells and 300,205 um2
of SRAMs) comes to 51.8%, and the tree, hold repair and final cells bring it
to about 54%.

- Partition: ``u_lo_sin`` at the south edge (MX, pins up), 13 um inside it;
  ``u_lo_cos`` about 350 um higher (R0, pins down), facing it across band A
  (mixers, integrators); ``u_fir_hist`` at the north edge (R0, pins down),
  13 um inside it, facing band B (FIR, averager, complex multiplier). The
  column is flush with the west edge. The east column (about 365 um) holds
  the link registers, queue and configuration registers. Link pins sit on the
  west and east edges at equal y. ``adc_data`` and ``clk`` are on the south
  edge, controls and scan on the north edge. Supply pins are on TopMetal1 at
  the north end only.
- Halos: 40 um on an SRAM's pin side, 20 um on its other sides. An SRAM on a
  north or south die edge sits 13 um inside it, and the two rows between it
  and the edge hold spare groups.
- Wells: an SRAM then moves off the die edge, or towards its band, until
  every row above and below it keeps 1.8 um of PWell between the row's NWell
  and the SRAM's (NW.b1). A flipped row carries its NWell on its south side.
  Sign-off's DRC takes an SRAM's NWell as a net apart from the rows', so the
  rule holds at both levels.
- Port budgets at the partition: 5.5 ns input and output delay on every link
  port against ``clk``.
- IR: 0.8% a level at the workload (1.0% at 1.25 x), 2.0% in sum at 1.25 x.

Top region
~~~~~~~~~~

Both logs lie along the die edges with their pins towards the logic between
them, so no net has to cross a log. Over an SRAM only Metal5 can carry a
signal (it blocks Metal1 to Metal4, and the grid's straps and vias leave
TopMetal1 unusable), so a log is a wall for every net that runs north to
south. The top region is 90.4 um wider than a log with its side halos, and
that column is the only way past a log other than the channel.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - box (x, y in um)
   * - ``u_log0``
     - MX, pins up, 13 um inside the south edge, 20 um from the west edge
     - 20.16 to 804.64, 13.00 to 204.34
   * - ``u_log1``
     - R0, pins down, 13 um inside the north edge, its side halo ending at
       the region's east edge
     - 110.40 to 894.88, 1,118.66 to 1,310.00
   * - logic band
     - between the halos, full width
     - 0 to 914.88, 244.34 to 1,078.66
   * - beam column
     - west of ``u_log1``'s halo
     - 0 to 90.40, 1,078.66 to 1,319.22
   * - beam pocket
     - north ten rows of the beam column, the rest of the column holds no
       cells
     - 0 to 90.40, 1,281.42 to 1,319.22
   * - trunk column
     - east of ``u_log0``'s halo
     - 824.64 to 914.88, 3.78 to 244.34

``u_log1``'s side halo reaches x = 914.88, so the channel from the region to
P0 is 19.68 um as between the partitions. The two rows above ``u_log1`` hold
spare groups only, since a soft blockage keeps global placement out of them. The link endpoint sits at the east edge of the band facing P0's
link pins (y = 851.34 to 1,041.18 um). The AXI slave sits near the west pins,
which lie between the logs (y = 264 to 1,059 um), the correction unit in the
middle of the band, and the log controller between the logs' pin edges.

Pins and the beam stream
~~~~~~~~~~~~~~~~~~~~~~~~

AXI, ``irq``, ``aclk``, ``rst_n`` and test pins are on the west edge between
the logs. ``adcN_data`` is on the south edge under partition N's own
``adc_data`` pins, and ``clk`` at the middle of the south edge
(x = 3,367.68 um). The beam stream's 194 pins are on the north edge over the
beam column and ``u_log1``'s west halo (x = 0 to 110.40 um), on Metal2 and
Metal4 at 0.96 um, which gives 224 places.

Each beam output has a port buffer (``sg13g2_buf_4``, 193 in all), placed
beside the register that drives it, at the band's north-west corner. The
wire from there up the column, at most 240 um up and 110 um across, hangs on
the buffer's output and its pin, where no gate can collect charge. With
``sg13g2_buf_1`` port buffers in the pocket under the pins, that wire ended
on a buffer input instead, and its antenna ratio on Metal4 (up to 261
against 200) came back after every round of diodes (run ``top-route-19``).
The pocket's ten rows now take hold buffers and antenna diodes. The rest of
the column holds no cells, so that its tracks serve these nets. Left open to
the placer, the column filled with beam registers, and global route
overflowed over ``u_log1``.

The port budget is 3.8 ns outside, which leaves 8.505 - 3.8 - 0.25 =
4.455 ns inside from the mean clock arrival. An output path is a clock to
output delay, one buffer and about 350 um of wire into 20 fF. ``beam_tready``
has the same 4.455 ns from its pin through its port buffer and 350 um of wire
to the buffer's advance logic. The beam stream takes its data from the link
endpoint at the band's east edge over about 850 um, register to register.

Tracks and nets
~~~~~~~~~~~~~~~

In the top region global route keeps 35% of Metal2, 50% of Metal3, all of
Metal4, 85% of Metal5 and 70% of TopMetal1 (a 2.28 um pitch with 1.64 um
spacing), and none of Metal2, Metal4 and TopMetal1 over a log but 5 um along
its pin edge. The strips and channels hold only spare groups, repeaters and
lockups, so there it keeps 80% of Metal3 and all of Metal5. In the strips the
grid's via stacks at each strap pair take a third of the Metal3 and Metal5
tracks, and straps take their own width from each figure below.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction, length
     - tracks (kept by global route)
     - nets
   * - north strip, over the partitions
     - east-west, 6,735 um
     - Metal3 45 (36) and Metal5 45 (45), 81 in all, about 55 at a strap
       pair
     - 29 (12 chain hops, 12 chain returns, 5 controls)
   * - north strip, over P0 west of its scan pins
     - east-west, 854 um
     - 81, about 55 at a strap pair
     - 29 (12 chain entries, 12 returns, 5 controls)
   * - south strip
     - east-west, 6,735 um
     - 81, about 55 at a strap pair
     - the clock trunk, 14 ADC nets a partition running north
   * - beam column with ``u_log1``'s west halo, 110.4 um
     - north-south, 240 um
     - Metal2 224 (78), Metal4 224 and TopMetal1 47 (33), about 280 in all
       after two strap pairs
     - 194 beam nets
   * - ``u_log1``'s east halo and the channel to P0, 39.7 um
     - north-south, 233 um
     - Metal2 82 (28), Metal4 82 and TopMetal1 17 (12), about 100 in all
       after one strap pair
     - 29 north strip nets to the band
   * - channel to P0 at the link pins
     - east-west, 190 um
     - Metal3 452 (226) and Metal5 452 (384), 610 in all
     - 115 link nets
   * - each log's pin edge
     - north-south, 784 um
     - Metal2 1,634 (572) and Metal4 1,634, about 2,200 in all
     - 141 signal nets (64 write data, 64 read data, 9 address, 4 controls),
       207 tie nets, 64 read register outputs
   * - over a log
     - east-west, 191 um
     - Metal5 455, about 280 after the log's own straps
     - none planned

A scan chain that passes through any partition needs one net from the top
region to P0's scan pins and one back, since the partitions' 24 scan pins
lie within 88 um of each other (x = 853.8 to 942.3 um in the partition) on
their north edges. Over P0 west of those pins the strip therefore carries two
nets for every chain that reaches a partition, in any order of stitching.
With 48 partition chains of 365 or 366 flops and at most 2,000 flops a chain,
at least 10 chains must reach the partitions (25 nets with the controls).
Chains that run through one partition each, three a partition, give 29 nets
over P0 as now, and fewer further east. We keep the 12 chains through P0 to
P3 in turn. The strip carries their 29 nets, and the partitions stay joined
as the RTL joins them. Each return ends on a top flop near P0's north-west
corner, where the strip reaches the top region, since the path from a
partition's last lockup has half a cycle.

Clock trunk
~~~~~~~~~~~

A ``sg13g2_buf_16`` at the ``clk`` pin drives two chains of
``sg13g2_buf_16`` along the south strip's second row (y = 7.56 um), a buffer
every 200 um at most and one under each partition's ``clk`` pin
(x = partition origin + 653.66 um), from which that partition's tap starts.
The east chain ends at P3. The west chain runs to the middle of the trunk
column (x = 868.32 um), up that column into the band to the mean y of the
top's clock sinks, and west to their mean x, where the top's trees start.
The trunk never runs over a log or up the channel beside the region.
Before routing, clock wires are estimated at 0.84 ohm and 0.12 fF a micron,
the figures that the extraction of the last routed top gives for its trunk
and tree (the kit's 2.49 ohm and 0.145 fF put that tree 0.54 ns late).

The tree stage balances six groups at the slow corner: the top's ``clk``
flops, its ``aclk`` flops and each partition's flops (clock pin plus the
latency of the partition's timing view, the midpoint of its shortest and
longest clock-tree path). Each group's root, and each clock gate of the
top, gets a chain of ``sg13g2_buf_4`` (about 0.17 ns each) that brings it to
the latest group. Routed, the groups move by up to 0.2 ns, so each ECO round
trims the chains on the routed parasitics. A group chain gives up or gains
one buffer at a time while that narrows the spread of the group means by
0.01 ns or more and the spread is over 0.12 ns. A gate's chain gives up or
gains the whole buffers that bring its flops nearest the mean of the
``clk`` flops. The clock check requires the group means within 0.15 ns and
the ``clk`` flops within 0.5 ns of each other.

Hold repair at global route counts an extra 0.20 ns of uncertainty at the
partitions' and SRAMs' clock pins and 0.30 ns from ``clk`` to ``aclk``. At
that stage the estimates put the ``clk`` flops 0.37 ns, the ``aclk`` flops
0.14 ns and the partitions 0.11 to 0.33 ns later than the routed extraction
does (``signoff-clean-2``), so the groups' differences are wrong by up to
0.26 ns there. The ECO rounds repair hold on the routed parasitics without
the extra uncertainty.

Supply
~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - layer, size
     - place (um)
   * - core straps
     - TopMetal1, pairs of 3 um lines 2 um apart
     - every 58.16 from x = 45.44, one pair in the middle of each channel,
       and over the top region a second set every 58.16 from x = 74.52 (15
       pairs)
   * - VSS bus
     - TopMetal2, 19 um
     - y = 1,250.10 to 1,269.10, over the partitions' TopMetal1 supply pins
   * - VDD bus
     - TopMetal2, 19 um
     - y = 1,275.10 to 1,294.10
   * - north strip lines
     - TopMetal2, 3.56 um, 2.5 um apart
     - VSS y = 1,307.82 to 1,311.38, VDD y = 1,313.88 to 1,317.44
   * - VDD taps
     - TopMetal2 stubs 20 um wide from the VDD bus to the north edge, the pin
       on their northern 10 um
     - x = 447.44 to 467.44 over the top region, and over the middle of
       each partition (1,639.76, 3,089.84, 4,539.92 and 5,990.00 to 20 um
       more)
   * - VSS taps
     - TopMetal2 stubs 20 um wide from the VSS bus to the north edge, the pin
       on their northern 10 um
     - over the middle of each channel (x = 914.72, 2,364.80, 3,814.88 and
       5,264.96 to 20 um more) and over the east strip, flush with the east
       edge (6,714.88 to 6,734.88)
   * - log supply
     - Metal5 straps over each log every four rows, joined to its Metal4
       supply pins and to the TopMetal1 straps
     -

TopMetal2 lines more than 5 um wide that run side by side for over 50 um
keep at least 5 um apart (the kit's TM2.bR). The two bus lines run the whole
die 6 um apart, and the VDD bus is 13.72 um from the strip's VSS line. The
strip lines are under 5 um wide, so their 2.5 um gap is outside the rule.
The floorplan stage measures every pair of lines against it.

The top region draws its current from the bus over up to 1,000 um of
TopMetal1. With one pair of straps every 58.16 um and 12 um VSS stubs, its
drop at the workload was 1.03% on VSS and 0.86% on VDD against the 0.8%
that a level is allowed (sign-off's ir in run ``top20_check``), and the
stub beside the region carried about 4 mV of it. The second set of pairs
over the region and the wider VSS stubs took the drop of the same power
map on the placed database down by 34% (VSS) and 41% (VDD). TopMetal1
carried 3% of the signal routing in that run, so the pairs cost no tracks
that the router needed.

TopMetal2 is the top layer, so the chip can join a tap only from the north
edge, on TopMetal2. Each tap is therefore a stub of its own net that runs from
its bus to the edge. Where a stub crosses a line of the other net, that line
is cut 5 um clear on each side and its TopVia2 cuts there are taken out. The
VSS stubs cut the VDD bus into five pieces, one over the top region and one
over each partition, and each piece keeps the VDD tap above it. The facing
ends run 19 um or less side by side, so TM2.bR does not apply to them.

Choice of floorplan
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - floorplan
     - beam nets pass
     - outcome
   * - logs at the north and south edges and a 150 um lane east of them
     - the lane
     - routes, but the die is 8,528,536 um2, over the goal
   * - logs upright (R90 and MXR90) in the south half, facing each other
     - the open north half
     - global placement put every cell tied to a log up to 650 um from its
       pin: it offsets a rotated SRAM's pins by half the difference of its
       sides (297 um)
   * - ``u_log1`` at the west end, beam column east of it
     - 280 tracks for 194 beam and 29 north strip nets
     - column at 80%, not built
   * - ``u_log1`` at the east end, beam column west of it
     - 280 tracks for 194 nets, strip nets beside the channel
     - chosen

Partition clock tree
--------------------

The partition's clock has 4,387 register sinks, the clock pins of the three
SRAMs and 230 clock gates (``sg13g2_slgcp_1``, the kit's only gate with a
test enable, drive strength 1). Of the gates, 193 drive eight flops or fewer
(the FIR's lane gates: 64 of two flops, 128 of eight and one of four) and 37
drive 14 to 200. The 12 scan chains' lockup latches (``sg13g2_dllrq_1``)
take the clock on their ``GATE_N`` pins. The tree stage
(``flow/ptc_chan/4_1_cts.tcl`` with the procedures of
``flow/ptc_chan/clock_trunk.tcl``) builds the whole tree by query of the
netlist and calls no tree builder. Every register, lockup latch and SRAM
clock pin sits exactly eight cells below the ``clk`` pin: the pin buffer,
then levels 6 to 0, where a clock gate takes the place of one level. The
cells of each level as built (``signoff-clean-8``):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placement and load
   * - pin buffer
     - 1 ``sg13g2_buf_16``
     - at the ``clk`` pin on the south edge; drives the root alone
   * - 6 (root)
     - 1 ``sg13g2_buf_16``
     - at the centre of its loads: the four level-5 buffers
   * - 5
     - 4: 1 ``buf_16``, 1 ``buf_8``, 2 ``buf_4``
     - level-4 buffers and the five FIR stage gates
   * - 4
     - 7: 4 ``buf_16``, 1 ``buf_8``, 2 ``buf_4``
     - level-3 buffers and the two gates of more than 64 flops
   * - 3
     - 29: 8 ``buf_16``, 11 ``buf_8``, 3 ``buf_4``, 1 ``buf_2``, 6 ``buf_1``
     - at most 8 loads: level-2 buffers and the 30 gates of 14 to 64 flops
   * - 2
     - 68: 13 ``buf_16``, 19 ``buf_8``, 18 ``buf_4``, 11 ``buf_2``,
       7 ``buf_1``
     - at most 8 loads within 700 um (box width plus height): level-1
       buffers and the 193 FIR lane gates
   * - 1
     - 132: 39 ``buf_16``, 36 ``buf_8``, 42 ``buf_4``, 8 ``buf_2``,
       7 ``buf_1``
     - at most 8 leaves within 400 um
   * - 0 (leaves)
     - 804: 41 ``buf_16``, 322 ``buf_8``, 284 ``buf_4``, 87 ``buf_2``,
       70 ``buf_1``
     - at most 8 flops, SRAM clock pins or lockup latches within 200 um, at
       their centroid
   * - clock gates
     - 230 ``sg13g2_slgcp_1``
     - beside the top buffer of its own branch, which it alone drives; the
       gate takes the place of one buffer level

The tree's buffers take 20,817 um2 (``signoff-clean-8``), against 89,082 um2 for the tree builder's
``sg13g2_buf_16`` throughout (``chan-route-5``) and 42,958 um2 for the
previous build's tree (``signoff-clean-2``).

At each level the loads are cut into groups of at most 8 along the longer
side of their box, at the widest gap. Below a gate, the branch takes as many
levels as its flop count needs (a lane gate's buffer is its leaf), so the
gate hangs on the level above. The five FIR stage gates, whose flops spread
over more than 900 um, take one more level and hang on level 5, since their
long nets otherwise make their flops the latest of the tree. A gate never
drives a flop: on eight flops ``sg13g2_slgcp_1`` gives them 0.35 ns of slew
at the typical corner, against the 150 ps that sign-off allows.

Each buffer first takes the size, from ``sg13g2_buf_1`` to
``sg13g2_buf_16``, whose delay into its own load (wire and pins) comes
nearest 0.20 ns at the slow corner, from the cell tables, with slew held to
0.30 ns above the leaves and 0.20 ns at them. The balance passes below
choose a leaf's size from ``sg13g2_buf_1`` to ``sg13g2_buf_8`` only, since a
large leaf loads its parent; 41 leaves keep the ``sg13g2_buf_16`` of the
first sizing. Placement
estimates give every clock wire 2.5 ohm/um, while the routed tree's upper
nets lie on Metal4 and Metal5 with about a third of that, so the stage then
balances the tree on a global route of the placed design made for its
parasitics only:

- a buffer of one or two loads whose registers all come more than 0.1 ns
  early gives its loads to another buffer of the same level and branch
  within 300 um, and a buffer left without loads goes;
- a tree buffer or gate whose registers all come more than 0.08 ns late
  joins the net one level above its own, where there is room;
- three passes from the root down resize each buffer to bring the mean of
  its registers to the mean of all, then one more pass on the leaves after
  a last route.

After detailed routing and the three ECO rounds, the clock balance round
(``flow/ptc_chan/5_6_clock_balance.tcl``) works on the routed tree, with the
parasitics extracted as sign-off extracts them. Routed parasitics stay on
their nets when a cell changes size, so each trial size is timed by the tool
itself. The round counts every clock pin that sign-off counts: flops and
SRAMs at the rising edge, the 12 lockup latches at the falling edge that
opens them. Its window is 1.56 to 1.78 ns at the slow corner, the clock
check's bounds less 0.02 ns (latest pin) and 0.03 ns (skew) for the cells
that move and the nets that are routed again. A pin outside the window adds
the square of its distance to the window to a tail cost. At each step the
round tries the next size down and up of every tree buffer above a pin
outside the window, and keeps the one change that lowers the tail cost of
the pins below that buffer most. It stops when no size lowers the cost, or
after 40 steps. No size may put a pin past 1.8 ns. Narrowing the spread
itself would need one change that moves every pin at an end, which a wide
end never allows. Only the nets of the resized buffers and of the round's
hold buffers are routed again.

The project's clock check (``make check-chan-physical``) holds the
partition to its targets on sign-off's parasitics: skew at most 0.25 ns at
the slow and fast corners in both modes, and the latest register at most
1.8 ns at the slow corner.

In ``signoff-clean-8`` the clock balance round resized 10 buffers in 13
steps (two of them twice), from ``clkbuf_level5_4`` (``sg13g2_buf_16`` to
``sg13g2_buf_8``, over 1,529 registers) down to single leaves, and routed
15 nets again. On sign-off's parasitics (``chan-signoff-12``) the project's
clock check reads, over the 4,390 flop and SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - mean (ns)
     - skew (ns)
   * - slow, late
     - 1.568 to 1.790
     - 1.676
     - 0.222
   * - fast, early
     - 0.602 to 0.706
     - 0.647
     - 0.104

Sign-off's own ``clock_skew_ns`` figure, which also counts the 12 lockup
latches at the edge that opens them, is 0.211 ns at the slow corner. The
round put the latches at 1.547 to 1.689 ns at that edge.

DFT
---

Full scan with mux-D flops. Clock gates ``sg13g2_slgcp_1`` are instantiated
in the RTL, test enable ``scan_en``. ``aclk`` flops are on chains of their
own. A chain holds at most 2,000 flops. The partition has 12 chains
(``scan_in[11:0]``, ``scan_out[11:0]``), of 365 or 366 flops each. The
top has 14 chains. Chains 0 to 11 start at the top's ``scan_in[11:0]``, pass
through a share of the top region's ``clk`` flops near the west pins, then
P0 to P3 in turn, and return along the north strip to a ``clk`` flop where
the strip reaches the top region, at P0's north-west corner. The share is
chosen from the flop counts so that these chains and chain 12, which holds
the rest of the top's ``clk`` flops, are balanced: 178 top flops and 1,642
flops a chain at 3,774 top ``clk`` flops.
Chain 13 holds the top's
``aclk`` flops. Decided here: 12 chains a partition, since 8 put 2,365 flops
on each chain through the four partitions. A lockup latch ends every
partition chain and joins every change of clock. In the RTL the scan
outputs are tied to 0, and the chains are stitched after placement.

Test plan
---------

The benches are written from this specification with the model's vectors.
The partition's bench compares each own beat on ``w_up`` with the model's
beat, under its mask and by its deadline. It checks that every beat on
``w_dn`` and ``e_up`` leaves unchanged on ``e_dn`` and ``w_up`` one cycle
later and that ``e_dn_valid`` and ``w_up_valid`` are 0 in reset, and it
compares ``CORR_LAT_MAX`` with its own count of the latency. The top's bench
checks every beam beat against the model's frame and the corrections of
each channel, the stream's handshake, every AXI response and read value, the
drift log records, ``FRAME_DROPS``, ``IRQ_STATUS`` and ``irq``, and that no
port offers or takes a transfer in reset.

Every run but ``test=workload`` starts from a random state. The simulator
gives every variable a random value at time 0 (``+verilator+rand+reset+2``)
from the seed in the table (``+verilator+seed+N``), the partition's seed
first for a run at both levels. The workload runs start with every variable
at 0.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - seed
     - checks
   * - ``test=workload``
     - both
     - none
     - L = 16, full-scale noise plus three tones, log every update,
       ``beam_tready`` high. ``FIGURE samples_per_cycle``, and at the top
       ``FIGURE correction_latency_cycles`` (at most 190), the log records
       and the window of the power analysis
   * - ``test=restart``
     - both
     - 2, 27
     - R7: ``ctl_sync`` (also held for three cycles) and ``ctl_run``
       mid-period, L changed while running and used from the next restart,
       requests one and two cycles before the LO wrap. Every restart keeps
       the pilot phases, so C stays where it was (second review, case 1). At
       the top a last restart comes after update 131, and every channel's
       ``CORR_LAT_MAX`` is read 16 times over the next 400 cycles and must
       lie in 0 to 190, the last read in 1 to 190
   * - ``test=period``
     - both
     - 3, 29
     - L = 16, 128 and 256, each from a restart. In the partition
       ``CORR_LAT_MAX`` at its limit after 255 updates at L = 256, then
       below it and at 0 for corrections of covered updates. At the top also
       L = 33, then channel 3
       at L = 16 against 33, so that no frame completes and
       ``FRAME_MISMATCH`` counts the discarded frames
   * - ``test=config``
     - both
     - 4, 23
     - R2, R5: reset values, every table entry, coefficient and register
       written and read back, refusals and unmapped addresses (SLVERR),
       partial strobes, table access while running refused. In the
       partition beats for other channels pass unchanged, and at the top a
       write and a read are offered together
   * - ``test=links``
     - both
     - 5, 24
     - R3: forwarded traffic mixed with own beats, own pilot pairs split by
       forwarded beats. At the top, channel registers read back to back
       while every channel dumps at L = 16, with the pilots through the log
   * - ``test=pilots``
     - both
     - 6, 26
     - R6: pilots at zero, full scale, switched off. C saturates,
       ``LOW_PILOT_COUNT``, ``IRQ_STATUS.LOW_PILOT`` and ``irq``
   * - ``test=stream``
     - ``ptc_top``
     - 22
     - R1: random ``beam_tready``, single-cycle pulses, long low stretches,
       dropped frames counted in ``FRAME_DROPS`` and flagged in
       ``IRQ_STATUS.FRAME_DROP``
   * - ``test=latency``
     - ``ptc_top``
     - 25
     - R4: L = 128, so that channels 1 to 3 dump during the round that
       serves channel 0. Channels 0 and 1 lose their pilots for a while, so
       that updates fall below ``THRESHOLD`` and keep C while the latency is
       measured
   * - ``test=log``
     - ``ptc_top``
     - 28
     - drift log records against the model, ``LOG_INDEX``, ``LOG_EVERY`` = 3,
       and a record read across a wrap (second review, case 2)
   * - ``test=merge``
     - ``ptc_chan``
     - 11
     - a second ``ctl_sync`` sampled at n - 3, n - 2, n - 1 and n of a
       pending restart at sample n, at L = 16 and 32. The first three make
       one restart, and with the request at n - 1 the period from n is
       dumped. The request at n makes a second restart at n + L
   * - ``test=lat_clear``
     - ``ptc_chan``
     - 12
     - ``CORR_LAT_MAX`` read with its beat at each of n - 3 to n + 6 of a
       restart at sample n, after a measured maximum. The read at n - 3
       returns the maximum and the others 0
   * - ``test=saturate``
     - ``ptc_chan``
     - 8
     - FIR output at both limits, C near 2 so that z saturates, rounding
       carries in the complex multiplier
   * - ``test=overflow``
     - ``ptc_chan``
     - 9
     - east link busy in every cycle for 8 periods, outside the limits. The
       queue drops beats of every kind, pilot pairs whole, and
       ``QUEUE_OVERFLOW`` counts them
   * - ``test=dft``
     - both
     - 7, 30
     - ``scan_en`` and ``test_mode`` entry and exit, and function after
       exit. In the partition LO table writes during shift are ignored, and
       at the top the reset synchronisers are bypassed in ``test_mode``
   * - ``test=reset``
     - ``ptc_chan``
     - 10
     - ``rst_n`` low at one edge, its minimum, at the first edge from the
       random state and again in mid-traffic (links busy both ways, a pilot
       update and a reply queued, an FIR output under way). A beat at each
       link input in the first cycle after each reset, then the reset
       values, the LO tables kept and function from a new configuration
   * - ``test=reset``
     - ``ptc_top``
     - 31
     - resets of minimum length in mid-traffic, with AXI writes and reads
       outstanding, frames held by ``beam_tready`` low or dropped, ``irq``
       high, pilot rounds, link beats and log writes in flight. After each,
       an AXI access offered before the ``aclk`` domain leaves reset,
       ``beam_tready`` high from the first cycle, the reset values of every
       register and function
   * - ``test=reset_sweep``
     - ``ptc_top``
     - 32
     - a reset of minimum length at every edge of an access as it crosses
       from ``aclk`` to ``clk`` and back, for global and channel writes and
       reads, a log read, and a write and a read offered together. After
       each, an access offered before the ``aclk`` domain leaves reset finds
       its register at the reset value
