=====================
Sutlej-MDR interface
=====================

Sutlej-MDR has one AXI4-Stream input for pixel and configuration beats, one
AXI4-Stream output for results, one clock, one synchronous reset and the scan
ports. The block is built with ``LANES = 1``, at which it accepts a beat at
most every other cycle. At ``LANES = 2`` the ports are the same and the block
accepts a beat in every cycle. Figures that differ between the two settings
are given for both.

Ports
=====

=================  =========  =====  ==========================================================
port               direction  width  description
=================  =========  =====  ==========================================================
``clk``            in         1      clock, 1.35 GHz in functional mode
``rst_n``          in         1      synchronous reset, active low
``s_axis_tdata``   in         96     pixel samples or a configuration word
``s_axis_tvalid``  in         1      input beat valid
``s_axis_tready``  out        1      input beat accepted when high together with ``s_axis_tvalid``
``s_axis_tlast``   in         1      last beat of a line (pixel beats) or of a packet (configuration beats)
``s_axis_tuser``   in         1      1 for a configuration beat, 0 for a pixel beat
``m_axis_tdata``   out        80     mean and residual variance of two positions
``m_axis_tvalid``  out        1      output beat valid
``m_axis_tready``  in         1      output beat accepted when high together with ``m_axis_tvalid``
``m_axis_tlast``   out        1      last output beat of a line
``scan_en``        in         1      scan shift enable, 0 in functional mode
``scan_in``        in         16     scan chain inputs
``scan_out``       out        16     scan chain outputs
=================  =========  =====  ==========================================================

No output port depends combinationally on an input port. ``m_axis_tdata`` and
``m_axis_tlast`` are meaningful only while ``m_axis_tvalid`` is high. The scan chains are stitched in the layout. In the
RTL ``scan_in`` is unused and ``scan_out`` is 0. While ``scan_en`` is high the
SRAM enables are held low and the clock gates pass the clock.

Parameter
---------

=========  =======  ========  ==========================================================
name       default  values    meaning
=========  =======  ========  ==========================================================
``LANES``  1        1 or 2    positions handled per cycle by the datapath, ports unchanged
=========  =======  ========  ==========================================================

Pixel beats
===========

A pixel beat carries two neighbouring positions (lanes) of four dies. Beat b of
a line carries column 2b in lane 0 and column 2b + 1 in lane 1.

============================  ===============================================
field                         bits
============================  ===============================================
sample of die d, lane l       ``s_axis_tdata[(4*l + d)*12 +: 12]``, unsigned
mean of lane l                ``m_axis_tdata[40*l +: 16]``, unsigned 12.4
residual variance of lane l   ``m_axis_tdata[40*l + 16 +: 24]``, unsigned 20.4, saturating
============================  ===============================================

The configured width alone sets the length of a line. A line is WIDTH/2 pixel
beats, and the beat with index WIDTH/2 - 1 is the counted last beat. Each
accepted pixel beat that is not discarded produces one output beat, in the
order of the input. The output beat of the counted last beat has
``m_axis_tlast`` high and all others have it low. Configuration beats are not
counted as pixels and produce no output.

While ``m_axis_tready`` is high the block accepts one beat every other cycle at
``LANES = 1`` and one beat per cycle at ``LANES = 2``, sustained. The results
are those of the project's reference model, bit for bit,
as defined in the Sutlej-MDR specification, section Arithmetic.

Configuration
=============

Packets
-------

A configuration beat has ``s_axis_tuser`` high. A packet is a run of
consecutive configuration beats, the last of which has ``s_axis_tlast`` high.
Each beat writes one register.

========================  ===================================================
bits                      field
========================  ===================================================
``s_axis_tdata[7:0]``     register address
``s_axis_tdata[31:16]``   value, of which a register takes the low bits it needs
other bits                ignored
========================  ===================================================

The writes of a packet are staged and committed together to the shadow
registers in the cycle after the packet's last beat is decoded. When a packet
writes one address more than once, the later write wins. A write to an
unknown address is ignored. A write whose value is outside the accepted range
of its register is ignored as well, and it does not displace an earlier write
to the same address in the packet. The range check applies to the low bits that
the register takes, so a WIDTH value field of 0x0840 is written as 64.

Registers
---------

=======  =======  =============  ===============  ======================================  ================================================
address  name     value bits     reset value      accepted values                         meaning
=======  =======  =============  ===============  ======================================  ================================================
0x01     WIDTH    11, [26:16]    1024             multiples of 4 from 32 to 1024          swath width in pixels
0x02     LEAK     3, [18:16]     4                1 to 5                                  leak k, alpha = 2^-k
0x03     GAIN     8, [23:16]     16 (1.0)         any                                     gradient gain, unsigned 4.4
0x04     FLOOR    16, [31:16]    16 (1.0 DN²)     1 to 65535 (release 1.0 stores 0 as 1)  noise floor, unsigned 12.4 in DN²
=======  =======  =============  ===============  ======================================  ================================================

The registers cannot be read back.

When configuration applies
--------------------------

At the first pixel beat of each line the block copies the shadow registers
for that line, and the line uses the copy to its end. A packet applies from the
first line whose first pixel beat is accepted after the packet's last beat,
even when that pixel beat follows in the next cycle. A packet does not change a
line that has already started.

A restart line starts the column state from the pixels of the line and has no vertical
gradient term. The restart lines are the first line after reset, the first line
whose WIDTH differs from that of the line before it, and the first line after a
resync. A packet that writes the current WIDTH again does not cause a restart.

Latency
=======

The latency L is counted from the cycle in which a pixel beat is accepted to the
first cycle in which its output beat is valid at ``m_axis``, for a back-to-back
stream and ``m_axis_tready`` held high. A back-to-back stream has a beat every
s cycles, with s = 2 at ``LANES = 1`` and s = 1 at ``LANES = 2``. The bench
checks L on the back-to-back beats of every run.

====================================  ==========  ====
part                                  L (cycles)  s
====================================  ==========  ====
releases 1.0 to 1.3, ``LANES = 1``    42          2
flat RTL at ``LANES = 2``             40          1
release 2.0, ``LANES = 2``            41          1
====================================  ==========  ====

Release 2.0 registers the estimates at the edge of each hardened lane block,
which adds one cycle to the two-lane pipeline. It accepts a pixel beat and
delivers an output beat in every advancing cycle, two positions a cycle,
where releases 1.0 to 1.3 take a beat in every other cycle.

Each output waits for the two right neighbours of its last column, which are in
the next pixel beat of the line. With ``m_axis_tready`` high, the output of a
beat is valid L - s cycles after the next pixel beat of its line is accepted.
The output of the counted last beat is valid L cycles after the beat itself is
accepted, whatever follows. Gaps or configuration beats inside a line therefore
delay the output of the pixel beat before them by as many cycles as they delay
the next pixel beat. A gap after the counted last beat delays nothing of that
line, and the output has no bubble at a line change when the input has none.

Flow control
============

The output holds a skid FIFO with a registered occupancy count(t). It has two
entries at ``LANES = 1`` and four at ``LANES = 2``. The pipeline advances in
cycle t + 1 when count(t) <= 1 and the block is not in reset. ``m_axis_tready``
acts only on the FIFO. Outside reset ``s_axis_tready`` is high in every other
advancing cycle at ``LANES = 1`` and in every advancing cycle at ``LANES = 2``.
A back-to-back stream at ``LANES = 1`` runs with the FIFO holding one beat and
none in turn, so ``m_axis_tvalid`` is high every other cycle. At ``LANES = 2``
it runs with one beat in the FIFO. A low ``m_axis_tready`` stalls the pipeline
only when it lets the count rise above 1. The count then peaks at 2 at
``LANES = 1`` and at 3 at ``LANES = 2``.

In a full back-to-back stream, with ``m_axis_tready`` low for n cycles starting
in cycle t0 (n >= 1), the ports show the following. At ``LANES = 1`` the table
holds when ``m_axis_tvalid`` is high in t0. When it is low in t0, the stall
acts as one of n - 1 cycles starting in t0 + 1, and a stall of one cycle then
has no effect.

=================  ================================================  ================================
signal             ``LANES = 1``                                     ``LANES = 2``
=================  ================================================  ================================
``m_axis_tready``  low in t0 to t0 + n - 1                           low in t0 to t0 + n - 1
``s_axis_tready``  low in t0 + 3 to t0 + n + 2, high in t0 + n + 3   low in t0 + 2 to t0 + n + 2
``m_axis_tvalid``  high in t0 to t0 + n + 1, low in t0 + n + 2       low in t0 + n + 3 (one cycle)
=================  ================================================  ================================

At ``LANES = 1`` both ready and valid return to every other cycle after the
cycles shown.

Beats accepted after ``s_axis_tready`` returns high have latency L again, so a
stall of any length, one cycle included, adds no latency to later beats. The
beats in flight during a stall keep their values and their order.

Reset
=====

There is one clock and one reset, and a reset always covers the whole block. In
the tables below, edge 0 is the rising clock edge at which ``rst_n`` is first
sampled at the new level, and cycle n is the clock period that begins at edge n.
The figures are the same at both lane counts.

=================================================================  =======================================================
event                                                              when
=================================================================  =======================================================
``rst_n`` first sampled low                                        edge 0
``s_axis_tready`` low                                              from cycle 0
control registers load their reset values (reset takes effect)     edge 3
``m_axis_tvalid`` low                                              from cycle 0
``m_axis_tlast`` low, FIFO empty                                   from edge 3 until the first output beat after the reset
=================================================================  =======================================================

=================================================================  =======================================================
event                                                              when
=================================================================  =======================================================
``rst_n`` first sampled high                                       edge 0
``s_axis_tready`` high for the first time                          cycle 3
=================================================================  =======================================================

``s_axis_tready`` stays low from cycle 0 until the block leaves reset, so no
beat is accepted while a reset is on its way or in effect. ``m_axis_tvalid``
also falls in cycle 0 and stays low until new beats come through, so a
receiver that shares the reset never sees a beat withdrawn after a short
reset pulse. One cycle
of ``rst_n`` low is a full reset. Reset returns the configuration registers to
their reset values, discards an open packet, ends a resync and starts the
column count at 0. The next pixel beat accepted is column 0 of a restart line.
``rst_n`` must be held high in shift mode, and the block must be reset after
shift mode before functional traffic.

Beats accepted before the reset takes effect are discarded if their output
beats have not been transferred. An output beat transferred at edge 0 is
delivered. The output beats still in the FIFO after that edge are lost.

Special cases
=============

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - packet before the first pixel beat of a line, back to back with it
     - The packet applies to that line.
   * - packet early in a line, mid-line or just before the counted last beat
     - The line in progress keeps its configuration, and the packet applies from the next line. Its beats count as gaps of the line (see Latency).
   * - two packets before one line
     - Both apply, in order. A later write to an address wins.
   * - packet cut short by a pixel beat
     - The whole packet is discarded. The pixel beat is processed normally.
   * - packet open at reset
     - The packet is discarded.
   * - WIDTH not a multiple of 4, below 32 or above 1024, or LEAK of 0, 6 or 7
     - The write is ignored and the rest of the packet commits.
   * - FLOOR of 0
     - The write is ignored and the rest of the packet commits. Release 1.0 stores it as 1 (1/16 DN²) instead.
   * - GAIN of 0
     - Accepted. The gradient term of the noise is then 0.
   * - configuration beats during a resync
     - They are decoded and committed as usual.
   * - ``s_axis_tlast`` on a configuration beat
     - It ends the packet and has no effect on the line count.

Line ends
---------

``s_axis_tlast`` is compared with the count and does not shorten a line. In the
examples a line has N = WIDTH/2 beats.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``s_axis_tlast`` on the counted last beat
     - Normal operation.
   * - ``s_axis_tlast`` on an earlier beat (early)
     - It is ignored and the line goes on to N beats.
   * - counted last beat without ``s_axis_tlast`` (late)
     - The line is output in full, with ``m_axis_tlast`` on its counted last beat. The block then discards the following pixel beats up to and including the next pixel beat with ``s_axis_tlast`` (resync). The next pixel beat after that is column 0 of a restart line.
   * - sender line of N + 1 beats
     - The block outputs the first N beats as a line and discards beat N, which ends the resync.
   * - sender line of N - 1 beats
     - Its early ``s_axis_tlast`` is ignored. The first beat of the next sender line becomes the counted last beat, and the resync discards the rest of that sender line.
   * - no ``s_axis_tlast`` at all
     - One line is output. After it all pixel beats are discarded until one with ``s_axis_tlast`` arrives.
   * - ``s_axis_tlast`` on the first line after reset
     - The same rules apply. The line is a restart line, and so is the line after a resync that it causes.
   * - reset in mid-line, with the sender going on with its line
     - The block counts N beats from the first pixel beat after the reset. The sender's ``s_axis_tlast`` comes early and is ignored, the counted last beat falls in the sender's next line, and the resync realigns the count at the end of that line.
   * - one pixel beat lost upstream
     - As for a sender line of N - 1 beats.

Discarded beats produce no output.

Gaps and stalls
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - gap inside a line
     - The output of the beat before the gap is delayed by the length of the gap.
   * - gap after the counted last beat
     - No effect on the line.
   * - first pixel beat of a line back to back with the counted last beat
     - Accepted normally. The window emits the last columns of the previous line by itself.
   * - ``m_axis_tready`` low while the FIFO is empty
     - No effect.
   * - ``m_axis_tready`` low while the FIFO holds a beat
     - The pipeline stalls if the count rises above 1, as described in Flow control.
   * - stall at column 0, at an even beat (memory reads), in the cycle after a memory read, at an odd beat (memory writes), at the counted last beat, in the cycle after it, during a packet or during a resync
     - Output values and order are unchanged. Only the timing of the beats in flight moves. At ``LANES = 1`` a stall from ``m_axis_tready`` cannot stop the pipeline in the cycle after a memory read.
   * - stall and reset together
     - The reset acts as it would without the stall.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - reset in mid-traffic
     - As described in Reset.
   * - reset while ``m_axis_tready`` is held low
     - ``m_axis_tvalid`` falls in cycle 0 and the reset takes effect at the same edge as without the stall, where the FIFO is emptied.
   * - beat offered in the first cycle after ``rst_n`` is sampled high
     - The sender holds it until ``s_axis_tready`` first rises (see Reset), and it is accepted at the end of that cycle. A pixel beat is column 0 of a restart line with the reset configuration. A configuration beat starts a packet.
   * - ``rst_n`` low for one cycle
     - A full reset.

Memory access order
-------------------

The memories are internal, and their access order has no effect at the ports.
A column-state write that meets a read in one cycle waits one cycle in a
holding register, and the read goes first. Reads are at least four cycles
apart at ``LANES = 1`` and two at ``LANES = 2``, so the delayed write always
finds a free cycle. A column-state word is written
back well before the next line reads it, so a read always returns the word
written by the previous line. The line memory is read at the even beat of a
column quartet and written at the odd beat, so its read and write do not meet.
The Sutlej-MDR specification, section Memories, gives the schedule and its
margins.
