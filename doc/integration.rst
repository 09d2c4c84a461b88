Spinel-PTC integration notes
============================

Spinel-PTC reaches the chip as one hard block, ``ptc_top``. It holds the four
channel partitions (``ptc_chan``, instances ``u_chan0`` to ``u_chan3``), the
AXI4-Lite registers, the correction unit, the drift log in two SRAMs and the
beam stream. The block is a strip between the ADC capture strip on its south
edge and the position processor on its north edge. ``clk`` runs at
117.57 MHz (8.505 ns) and ``aclk`` at half that rate. The ports and registers
are given in the interface specification and the behaviour behind them in
the specification.

Every figure in these notes comes from the databases of the build
``signoff-clean-8`` (``make signoff`` of RTL ``e83864f`` at ``3592ce9``),
its sign-off runs ``chan-signoff-12`` (partition) and ``top-signoff-11``
(top) and the project's checks on its final databases, unless a run or
build is named beside it. ``chan-signoff-12`` judges ``ptc_chan`` on its
final database and GDS, and ``top-signoff-11`` judges ``ptc_top`` with the
four partitions as black boxes, which it accepts only on a passing run of
the partition's own. Both say SIGNOFF PASS.

Outline and pins
----------------

The die is 6,734.88 x 1,323.00 um (8,910,246 um2, aspect 5.09). From the
west it holds the top region (914.88 um wide) with the two logs, then
``u_chan0`` to ``u_chan3`` in a row, each 1,430.40 x 1,285.20 um. A channel
of 19.68 um lies west of each partition, and a strip of the same width east
of ``u_chan3``. Strips of top-level rows, 18.90 um high, run along the north
and south edges.

The boxes and pin spans below are read from the top's final database
(``build/ptc_top/final.odb``). In the GDS, the NWell and pSD shapes of the
cells at the ends of the rows reach up to 0.24 um beyond the west and east
edges of the die (bounding box -0.24 to 6,735.12 um), so the chip must keep
the block's neighbours that far clear on those layers. Everything else lies
inside the die.

.. list-table::
   :header-rows: 1

   * - instance
     - box (um)
   * - ``u_chan0``
     - (934.56, 18.90) to (2,364.96, 1,304.10)
   * - ``u_chan1``
     - (2,384.64, 18.90) to (3,815.04, 1,304.10)
   * - ``u_chan2``
     - (3,834.72, 18.90) to (5,265.12, 1,304.10)
   * - ``u_chan3``
     - (5,284.80, 18.90) to (6,715.20, 1,304.10)
   * - ``u_log0`` (MX)
     - (20.16, 13.00) to (804.64, 204.34)
   * - ``u_log1`` (R0)
     - (110.40, 1,118.66) to (894.88, 1,310.00)

Signal pins are 0.20 um wide and sit on three edges. The east edge has
none. The span is measured along the edge, x on the north and south edges
and y on the west edge. The supply taps are also on the north edge (section
"Supply").

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``adc0_data[13:0]``
     - south
     - Metal2
     - 1,557.02 to 1,582.18
   * - ``adc1_data[13:0]``
     - south
     - Metal2
     - 3,007.58 to 3,032.74
   * - ``clk``
     - south
     - Metal2
     - 3,367.58 to 3,367.78
   * - ``adc2_data[13:0]``
     - south
     - Metal2
     - 4,457.18 to 4,482.34
   * - ``adc3_data[13:0]``
     - south
     - Metal2
     - 5,907.74 to 5,932.90
   * - ``s_axi_rresp[1:0]``
     - west
     - Metal3
     - 264.92 to 639.34
   * - ``scan_out[13:0]``
     - west
     - Metal3
     - 266.18 to 1,057.66
   * - ``s_axi_bresp[1:0]``
     - west
     - Metal3
     - 268.70 to 617.92
   * - ``s_axi_wready``
     - west
     - Metal3
     - 592.52
   * - ``s_axi_rdata[31:0]``
     - west
     - Metal3
     - 593.78 to 714.94
   * - ``s_axi_wdata[31:0]``
     - west
     - Metal3
     - 595.04 to 730.06
   * - ``s_axi_awaddr[15:0]``
     - west
     - Metal3
     - 597.56 to 1,021.12
   * - ``s_axi_araddr[15:0]``
     - west
     - Metal3
     - 598.82 to 1,027.42
   * - ``s_axi_awready``
     - west
     - Metal3
     - 603.86
   * - ``s_axi_wstrb[3:0]``
     - west
     - Metal3
     - 607.64 to 718.72
   * - ``irq``, ``s_axi_bready``, ``s_axi_arvalid``
     - west
     - Metal3
     - 626.54, 647.96, 653.00
   * - ``rst_n``, ``s_axi_rvalid``, ``s_axi_arready``
     - west
     - Metal3
     - 663.08, 666.86, 676.94
   * - ``s_axi_awvalid``, ``s_axi_bvalid``
     - west
     - Metal3
     - 693.32, 695.84
   * - ``s_axi_rready``, ``s_axi_wvalid``, ``aclk``
     - west
     - Metal3
     - 716.00, 727.34, 731.12
   * - ``test_mode``
     - west
     - Metal3
     - 1,010.84
   * - ``scan_in[13:0]``
     - west
     - Metal3
     - 1,012.10 to 1,056.40
   * - ``scan_en``
     - west
     - Metal3
     - 1,014.62
   * - ``s_axi_awprot[2:0]``, ``s_axi_arprot[2:0]``
     - west
     - Metal3
     - 1,015.88 to 1,024.90
   * - ``beam_tdata[191:0]``
     - north
     - Metal2 (114 bits), Metal4 (78 bits)
     - 1.82 to 110.50
   * - ``beam_tready``, ``beam_tvalid``
     - north
     - Metal4
     - 49.82, 72.86

Where a row lists single pins, each is given by its lower coordinate. Every
ADC bus lies under the ``adc_data`` pins of its partition. The pins of
``adc0_data`` and ``adc2_data`` are one track (0.48 um) west of their
partition pins, and those of ``adc1_data`` and ``adc3_data`` are on the same
x as theirs. ``clk`` is at the middle of the south edge. The west pins lie
between the two logs' halos, 20 um clear of each (y = 264.34 to
1,058.66 um). The beam stream leaves on the north edge over the beam column
west of ``u_log1`` and the log's west halo (x = 0 to 110.40 um).

The list is printed by ``flow/common/pin_report.tcl``, together with the
TopMetal2 shapes, the placement blockages and the macros::

    PIN_REPORT_DB=build/ptc_top/results/3_3_detail_place.odb openroad -no_init -exit flow/common/pin_report.tcl

On the final database (``build/ptc_top/final.odb``) it also sums the
TopMetal2 fill.

Layers and crossings
~~~~~~~~~~~~~~~~~~~~

The block uses every metal of the kit. Signals route on Metal2 to TopMetal1
in the top and in the partitions, and both levels are filled on every layer.
TopMetal2 carries the block's supply and fill only:

- the supply bus over the partitions' north ends, VSS at y = 1,250.10 to
  1,269.10 um and VDD at 1,275.10 to 1,294.10 um, across the whole die
  apart from the cuts at the taps
- two lines of at most 3.56 um in the north strip, VSS below VDD, between
  y = 1,307.82 and 1,319.00 um
- the ten supply taps, stubs from the bus to the north edge (section
  "Supply")
- two lines of about 4.8 um in the south strip, VSS at y = 3.62 to 8.38 um
  and VDD at 11.62 to 16.38 um, from about x = 919 um to 6,728 um (final
  database)
- fill in the top region, channels and strips, 3.0 um clear of every
  partition outline, and in each partition 3.0 um clear of the bus and of
  everything north of it

The chip's routing must therefore not cross the block on any layer, and the
chip's fill must leave the outline alone. The placement blockages of the
top are internal to the block: the logs' halos, a soft blockage that keeps
the two rows above ``u_log1`` for spare groups, and the beam column below
its pocket of ten rows.

``make handoff`` writes the chip's views of both levels into
``build/handoff/`` from the signed-off databases, and reads each back. For
``ptc_top`` these are a LEF abstract with antenna data on every signal pin
(a gate area on every input but the ten that no gate reads:
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and the two ``prot`` fields),
Liberty and SPEF at the three corners, the constraints of both modes, the
GDS and a netlist with supply pins. The abstract blocks every metal layer
over the whole outline, so the chip reaches the block only at its pins and
taps.

Supply
------

The chip supplies the block at ten taps on TopMetal2, five for each net
(``flow/ptc_top/2_3_pdn.tcl``, section TAPS). TopMetal2 is the kit's top
metal, so each tap is a stub of its own net that runs from its bus line
north to the die edge. The tap's pin is the stub's northern 10 um, at
y = 1,313.00 to 1,323.00 um. The VDD stubs are 20 um wide and start at the
VDD bus (y = 1,275.10 um), one over the middle of the top region and one
over the middle of each partition. The VSS stubs are also 20 um wide and
start at the VSS bus (y = 1,250.10 um), one over the middle of each channel
and one over the east strip, flush with the east edge. Where a stub crosses a TopMetal2 line of
the other net, that line is cut 5 um clear on each side. The VSS stubs
therefore cut the VDD bus into five pieces, one over the top region and one
over each partition, and each piece keeps the VDD tap above it.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD x (um)
     - VSS x (um)
   * - 1
     - 447.44 to 467.44
     - 914.72 to 934.72
   * - 2
     - 1,639.76 to 1,659.76
     - 2,364.80 to 2,384.80
   * - 3
     - 3,089.84 to 3,109.84
     - 3,814.88 to 3,834.88
   * - 4
     - 4,539.92 to 4,559.92
     - 5,264.96 to 5,284.96
   * - 5
     - 5,990.00 to 6,010.00
     - 6,714.88 to 6,734.88

The chip's grid must join every one of the ten taps on TopMetal2 from the
north edge, each with its own net and with a connection as wide as the tap.
Sign-off computes the block's drop with each tap an ideal source, and a tap
left out moves current to its neighbours and raises the drop.

At the workload (``test=workload``, typical corner, 1.2 V) the block draws
150.92 mA a rail, the four partitions at their own run's power
included. Each tap's current below is the sum over the grid's resistors
that leave the tap's shape in sign-off's static IR solution of
``top-signoff-11`` (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), and the
five taps of a rail add up to its current (``make check-top-taps``). Taps
are numbered from the west, as in the table above.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (mA)
     - VSS (mA)
   * - 1
     - 30.58
     - 46.26
   * - 2
     - 30.17
     - 30.25
   * - 3
     - 30.08
     - 30.12
   * - 4
     - 30.00
     - 30.03
   * - 5
     - 30.06
     - 14.25

The first VSS tap, between the region and ``u_chan0``, carries the region's
current and half of ``u_chan0``'s, and the last one, at the east edge, only
half of ``u_chan3``'s. A tap carries at most 46.3 mA at the workload and
57.8 mA at 1.25 times it.

The specification shares the IR-drop limit between the levels. Each level is
allowed 0.8% at the workload, and the sum must stay under 2.0% per rail at
1.25 times the workload.

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum at 1.25 x
     - left of 2.0%
   * - VDD
     - 0.405%
     - 0.652%
     - 1.32%
     - 0.68 points
   * - VSS
     - 0.364%
     - 0.777%
     - 1.43%
     - 0.57 points

The partition's figure starts at its TopMetal1 supply pins and the top's at
the taps. The chip's drop up to the taps comes on top of both.

Clocks
------

``clk`` enters at the middle of the south edge and ``aclk`` on the west edge.
``aclk`` is ``clk`` divided by 2 outside the block, and the two must arrive
at their pins with rising edges aligned. The functional constraints create
both clocks on their ports with waveforms that start at 0 and give them no
latency. The timing therefore assumes no phase error between the pins,
beyond the uncertainty of 0.25 ns (setup) and 0.05 ns (hold) that every
path carries for jitter.

The worst paths between the clocks show what a phase error would take. The
project's clock check times them on sign-off's layout and parasitics with
the functional constraints and propagated clocks, and prints the worst path
from each clock to the other. The figures below come from that check on the
final database with the parasitics of ``top-signoff-11``:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - ``aclk`` to ``clk``
     - +1.707 ns
     - +0.213 ns
   * - ``clk`` to ``aclk``
     - +3.896 ns
     - +0.393 ns

An ``aclk`` edge late against ``clk`` uses up the hold slack from ``clk`` to
``aclk`` (``u_bridge.resp_toggle_q$_DFFE_PN0P_/Q`` to
``u_bridge.resp_seen_q$_DFF_PN0_/D``), so 0.393 ns is the most that the
layout can absorb. An early edge uses up the 0.213 ns of the other
direction.

The shift constraints run both clocks at 25 MHz (40 ns) with rising edges
aligned, so the chip's ``aclk`` must follow the shift clock during shift.

Insertion delay from the pin to the port registers' mean (sign-off's clock
arrival, ``top-signoff-11``):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 3.702 ns
     - 2.367 ns
     - 1.653 ns
   * - ``aclk``
     - 3.706 ns
     - 2.300 ns
     - 1.561 ns

The port registers of both clocks lie within 0.102 ns of their mean
at the slow corner (sign-off's ``clocks``, ``top-signoff-11``).

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the block's port registers,
so the insertion delay above is not part of it. Inputs are driven by an
``sg13g2_buf_4`` and each output sees 20 fF. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - ``func``
     - ``shift``
   * - ``adc0_data`` to ``adc3_data``
     - in
     - ``clk``
     - 3.4 ns
     - 12.0 ns
   * - ``beam_tready``
     - in
     - ``clk``
     - 3.8 ns
     - 12.0 ns
   * - ``beam_tvalid``, ``beam_tdata``
     - out
     - ``clk``
     - 3.8 ns
     - 12.0 ns
   * - ``s_axi_*`` inputs
     - in
     - ``aclk``
     - 9.3 ns
     - 12.0 ns
   * - ``s_axi_*`` outputs, ``irq``
     - out
     - ``aclk``
     - 9.3 ns
     - 12.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[12:0]``
     - in
     - ``clk``
     - 2.0 ns
     - 12.0 ns
   * - ``scan_out[12:0]``
     - out
     - ``clk``
     - 2.0 ns
     - 12.0 ns
   * - ``scan_in[13]``
     - in
     - ``aclk``
     - 2.0 ns
     - 12.0 ns
   * - ``scan_out[13]``
     - out
     - ``aclk``
     - 2.0 ns
     - 12.0 ns
   * - ``rst_n``
     - in
     - none
     - at most 8.5 ns to the synchronisers
     - held at 1

``rst_n`` is asynchronous. In ``func`` its wire to the clear pins of the two
reset synchronisers is bounded to 8.5 ns with the clock latency left out, and
removal is not checked on the pin, since the synchronisers resample the
release. In ``shift`` the tester holds it released. The worst output setup at
sign-off is +3.434 ns (``beam_tdata[130]``, slow).

Reset
-----

A reset pulse on ``rst_n`` must last at least 8 ``aclk`` cycles (16 ``clk``
cycles) with both clocks running. That clears both synchronisers, the
partitions' reset register and every handshake between the clock domains.
The pin resets both domains together, so neither domain is ever reset alone.

While in reset:

- the ``aclk`` domain holds ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` at 0, and ``s_axi_bvalid`` and ``s_axi_rvalid`` at 0;
- the ``clk`` domain holds ``beam_tvalid`` at 0, and the bridge's ``clk``
  side accepts no request;
- the partitions are held by ``chan_rst_n_q``, a ``clk`` register of the top.

Release runs in this order:

1. ``rst_n`` rises. Each domain of the top leaves reset through its own
   two-stage synchroniser (``u_rst_sync_clk``, ``u_rst_sync_aclk``). The two
   releases are at most one ``aclk`` cycle apart.
2. ``chan_rst_n_q`` follows one ``clk`` cycle later, and the partitions leave
   reset. If R is the first ``clk`` edge that samples ``rst_n`` high, the
   partitions' cycle 0 is edge R + 3.

With ``test_mode`` = 1 the synchronisers are bypassed and the pin drives the
reset directly, so that the tester controls it.

Test
----

The block has full scan with mux-D flops and 14 chains. Shift runs at 25 MHz
on both clocks with ``scan_en`` = 1 and ``test_mode`` = 1. In functional
operation both are 0.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops a chain
     - lockup latches a chain
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1,642 (178 in the top, 366 in each partition)
     - 5
   * - 7 to 11
     - ``scan_in[11:7]``, ``scan_out[11:7]``
     - ``clk``
     - 1,638 (178 in the top, 365 in each partition)
     - 5
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``clk``
     - 1,638, all in the top
     - 0
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``aclk``
     - 100, all in the top
     - 0

Chains 0 to 11 start at the west pins and pass a share of the top's ``clk``
flops near them. Each then runs through one chain of every partition,
``u_chan0`` to ``u_chan3`` in turn, and returns along the north strip to a
``clk`` flop of the top region. A lockup latch (``sg13g2_dllrq_1``) stands
ahead of ``u_chan0`` in the north-east corner of the top region, on the
ungated clock, and each partition chain ends on one of its own. Chain 13
holds every ``aclk`` flop, so no chain changes clock.

Every ``scan_out`` port, of the top and of each partition, is driven through
an and gate with ``scan_en`` (``sg13g2_and2_1``) ahead of its port buffer, so
``scan_out`` is 0 whenever ``scan_en`` is 0. A chain can end on a flop
without reset, and the gate keeps that flop's unknown value off the port
after reset. The gate is not clocked, so the first bit of an unload appears
as soon as ``scan_en`` rises.

The block has 21,422 scan flops in all (3,774 ``clk`` and 100 ``aclk`` flops
in the top, 4,387 in each partition). The scan flush passes on both
levels' final netlists (``tests/scan/flush.sh``).

In shift (``scan_en`` = 1) every SRAM is disabled (``A_MEN`` = 0) and every
clock gate passes the clock. With ``test_mode`` = 1 every SRAM wrapper routes
its write data around the macro into its read-data register, so that the
logic behind a memory can be observed in capture. The chains do not reach
the SRAM arrays, and the macros' BIST ports are tied off.

Timing views
------------

Both levels are signed off in two modes (``func`` and ``shift``) at three
corners.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wire capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal x 1.12
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal x 0.88

Every mode carries derates of 0.95 (early) and 1.05 (late) on cells and
nets, and a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold. At
the top the partitions are timed by their own Liberty views, written from
their final database one corner at a time. Flat timing over both levels'
netlists and parasitics (``make flat-sta``) passes in both modes, with a
worst setup of +0.025 ns (``func``, slow, on a path across a partition
edge) and hold of +0.074 ns (fast).

These figures rest on estimates:

- The kit's extraction rules are nominal only. The slow and fast corners
  scale their capacitance by 1.12 and 0.88, with the kit's cut resistances,
  and are not extracted corners.
- SRAM timing and power come from the kit's Liberty views of the macros, and
  their fast view is at -55 C where the cells are at -40 C. DRC and LVS take
  the macros as black boxes, and the top's DRC and LVS take the partitions
  as black boxes, checked in their own sign-off run.
- IR drop is static, with ideal supplies at the top's taps and at the
  partition's TopMetal1 pins, each level on its own. The two figures are
  added, and the chip's grid and package are not included.
- Power is that of the typical corner, with activity from a simulation
  without cell delays, so glitch power is left out. Each partition counts
  with the 35.74 mW of its own workload run.

Antennas at the partition boundary
----------------------------------

A partition's inputs are wired at the top, where the partition is an
abstract. The gate behind a pin is therefore out of sight of the top's
antenna check and repair unless the abstract describes it. The partition is
built so that the abstract can:

- Every input drives one buffer, placed at its pin, and the net from the pin
  to that buffer is held (dont_touch), so no repair puts a hold delay cell or
  a diode on it. The buffer is an ``sg13g2_buf_4``, and on ``clk`` the
  ``sg13g2_buf_16`` at the root of the partition's clock tree
  (``buffer_input_pins`` in ``flow/ptc_chan/route_common.tcl``).
- After the clock tree and after every ECO round, the flow checks that each
  input reaches one buffer within 30 um of its pin (``check_input_pins``).
  In this build the 148 inputs reach theirs within 23.3 um.
- The abstract (``build/ptc_chan/views/ptc_chan.lef``, written with
  ``flow/common/lef_antenna.tcl``) carries ``ANTENNAPARTIALMETALAREA`` and
  ``ANTENNAPARTIALCUTAREA`` by layer on every signal pin,
  ``ANTENNAMODEL OXIDE1`` with ``ANTENNAGATEAREA`` on every input, and
  ``ANTENNADIFFAREA`` on every output.

The top no longer puts a diode beside every partition pin. It repairs
antennas on the global routes (``flow/ptc_top/5_1b_repair.tcl``) and again
in rounds after detailed routing, and its check counts the partition's side
of each net from the abstract. A net that crosses the boundary is therefore
judged whole, and a diode that only a higher metal joins to the gate cannot
arise there. The kit's antenna deck does not judge that case.

``make signoff`` also runs the kit's antenna deck as shipped on the final
GDS of each level, at the top with the partitions merged in
(``flow/checks/antenna_deck.sh``).

Sign-off's antenna check passes at both levels with no note about the
partitions' inputs. The kit's deck as shipped marked nothing
(0 polygons) on the partition's final GDS (``make check-chan-antenna``),
and nothing on the top's (``make check-top-antenna``).

Fill and decap
--------------

Both levels carry metal fill on Metal1 to TopMetal2 in their databases and
Activ and GatPoly fill in their GDS. Every gap left after fill holds decap,
and the kit's density deck finds no marker at either level. Sign-off's DRC
of the partition, density rules included, finds no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - decap cells
     - 57,084
     - 36,522
   * - gaps of 1.92 um or more with fill only
     - 0
     - 0
   * - density Metal1 to Metal5
     - 44.7% to 49.8%
     - 47.6% to 54.2%
   * - density TopMetal1, TopMetal2
     - 40.5%, 45.4%
     - 34.6%, 58.4%

The decap figures come from the project's decap check on each level's final
database (``flow/checks/decap_gaps.tcl``, part of ``make check-chan-physical``
and ``make check-top-physical``) and the densities from the fill stage's log.
The partition's TopMetal2 fill keeps 3.0 um (TM2Fil.c) from the top's bus
lines as the top builds them over its pins, and from everything north of
them. The top keeps its own TopMetal2 fill 3.0 um (TM2Fil.b) from every
partition outline. Fill at both levels keeps the kit's filler-to-metal
space from the level's own outline.

Spares and metal-only changes
-----------------------------

Spare groups are spread over the core of both levels. A group holds two scan
flops (``sg13g2_sdfrbp_1``), two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
two ``sg13g2_inv_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_buf_1``. Three
``sg13g2_tielo`` cells tie every input low, the flops' clock pins included.
Cells are named ``spare_<k>_<cell>``.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - share of logic area
     - farthest core point from a spare cell
   * - ``ptc_chan`` (each)
     - 90
     - 3.00%
     - 143.3 um
   * - ``ptc_top``
     - 131
     - 6.54%
     - 137.6 um

The shares come from the spare stage's log and the distances from the
project's spare check on each level's final database
(``flow/checks/spare_coverage.tcl``, part of ``make check-chan-physical`` and
``make check-top-physical``).

A metal-only change takes the nearest group. It cuts the inputs it needs
from their tie net and wires the cells in on the metal and via layers, and
the base layers stay as they are. A spare flop is on no chain and no clock
tree, so its clock pin must be joined to a nearby leaf of the tree and its
skew checked. The partition is one cell placed four times, so a change in
``ptc_chan`` applies to all four channels. A change to one channel alone
must be made at the top.

A change is made as a script on the signed-off database, and the changed
level is signed off again.
