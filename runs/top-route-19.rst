Top routes 19 and 20: antennas on the beam stream and the clock groups
=====================================================================

Both runs build the top from synthesis on the views of the partition of
``chan-route-6``, with the ten-row beam pocket of ``top-fp3``. They are
trials: the top that is signed off is the one of the clean build
``signoff-clean-1``, on the views of ``chan-route-7``.

Antennas
--------

``top-route-19`` routed clean (0 router violations after 14 minutes) and
then stopped converging in the antenna rounds after detailed routing:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the ratio
   * - after detailed routing
     - 24
   * - 1
     - 7
   * - 2
     - 5
   * - 3
     - 10

From round 1 on they were the beam stream's nets, each from an output
register in the band's north-west corner (y = 905 to 1,023 um) to its port
buffer, a ``sg13g2_buf_1`` in the pocket under the pins (y = 1,242 to
1,272 um). The wire runs 250 to 450 um up the column on Metal4 and Metal2
and ends on the buffer's input (gate area 0.18 um2):

.. code-block:: text

   Net: net3906
     Pin:   output3907/A (sg13g2_buf_1)
       Layer: Metal4
         Partial area ratio:  236.81
         Cumulative area ratio:  259.79
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Every round's diodes were placed and routed, but the router then took other
paths up the column, and new nets of the same kind went over the ratio. The
run was stopped in round 4.

The fix removes the gate from the long wire. The beam port buffers are now
``sg13g2_buf_4``, placed beside the registers that drive them (spare stage,
``flow/ptc_top/3_1c_spares.tcl``), so the wire up the column hangs on the
buffer's output and the pin. ``top-route-20`` is that change:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-19``
     - ``top-route-20``
   * - nets over the ratio at global route, before repair
     - 116
     - 58
   * - after detailed routing
     - 24
     - 8 (none on the beam stream)
   * - antenna rounds to none
     - not reached (5, then 10)
     - 2
   * - detailed routing, with the rounds
     - stopped after 53 minutes
     - 23 minutes
   * - setup after repair at global route (ns)
     - -0.425
     - -0.174

Clock groups
------------

The tree stage balances the top's ``clk`` registers, its ``aclk`` registers
and each partition's registers (clock pin plus the view's latency) on
fitted clock-wire figures, within 0.09 ns. On the routed and extracted
database they were 0.22 ns apart at the slow corner with sign-off's
scaling, ``aclk`` late and ``u_chan0`` early. The first ECO round now trims
the groups' root chains by whole ``sg13g2_buf_4`` (about 0.17 ns each):

.. code-block:: text

   ECO: clock groups clk 4.186, aclk 4.263, u_chan0 4.042, u_chan1 4.078, u_chan2 4.150, u_chan3 4.078 ns, spread 0.220 ns
   ECO: clock group moves {aclk -1}, spread 0.143 ns expected
   clock groups, slow corner: clk 4.186 ns, aclk 4.121 ns, partitions 4.042, 4.078, 4.150, 4.078 ns; spread 0.143 ns

The second round found no whole buffer that narrows the spread by 0.01 ns,
so 0.143 ns stands, 7 ps inside the limit of 0.15 ns. A finer step would
need a smaller delay cell at the roots, which was not tried.

The ECO rounds of ``top-route-20``:

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, sign-off scaling)
     - routed
     - round 1 (``5_3_eco``)
     - round 2 (``5_4_eco``)
   * - setup, slow (ns)
     - +0.380 (nominal extraction)
     - +0.207
     - +0.207
   * - hold, fast (ns)
     - +0.068 (nominal extraction)
     - +0.062
     - +0.062
   * - clock group spread, slow (ns)
     - 0.220
     - 0.143
     - 0.143
   * - nets routed again
     -
     - 37 (14 scan-out gates, one chain buffer out, hold buffers)
     - 0

Not checked on these trials: DRC and LVS, the kit's antenna deck, and the
whole sign-off run. A sign-off run of the layout and timing groups on
``top-route-20`` (``top20_check``) is in the run table.
