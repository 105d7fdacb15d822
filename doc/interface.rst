Inveraray-TWB interface
=======================

This document gives every port and register of ``twb`` as you see them
from outside the block, with the outcome wherever two requests can meet
on one address or resource. The function behind them is in the
Inveraray-TWB specification.

Ports
-----

``PIPES`` is the top parameter (2 as built). Every input is sampled and
every output driven on the rising edge of the clock given.

================================ ====== ======= ============ ===================================================
Port                             Dir    Width   Clock        Function
================================ ====== ======= ============ ===================================================
``rx_clk0`` .. ``rx_clk3``       in     1                    recovered lane clock, 122.88 MHz +/- 100 ppm
``rx0_rst_n`` .. ``rx3_rst_n``   in     1       async        lane reset, active low
``rx0_data`` .. ``rx3_data``     in     16      ``rx_clkN``  lane word
``rx0_k`` .. ``rx3_k``           in     2       ``rx_clkN``  K flags, bit 1 for data bits 15:8
``core_clk``                     in     1                    core clock, 125 MHz
``core_rst_n``                   in     1       async        core reset, active low
``air_time``                     in     64      ``core_clk`` air-interface time in Tc
``dfe_iq``                       out    32 x P  ``core_clk`` per pipeline: I in bits 31:16, Q in 15:0
``dfe_tag``                      out    4 x P   ``core_clk`` per pipeline: carrier of the sample
``dfe_valid``                    out    P       ``core_clk`` per pipeline: a sample is on the port
``pclk``                         in     1                    APB clock, 50 MHz
``presetn``                      in     1       async        APB reset, active low
``apb_addr``                     in     12      ``pclk``     byte address
``apb_sel``                      in     1       ``pclk``     PSEL
``apb_enable``                   in     1       ``pclk``     PENABLE
``apb_write``                    in     1       ``pclk``     PWRITE
``apb_wdata``                    in     32      ``pclk``     PWDATA
``apb_rdata``                    out    32      ``pclk``     PRDATA, valid with ``apb_ready`` on a read
``apb_ready``                    out    1       ``pclk``     PREADY
``apb_slverr``                   out    1       ``pclk``     PSLVERR, valid with ``apb_ready``
``scan_clk``                     in     1                    scan clock, 25 MHz, mode ``shift``
``test_mode``                    in     1       static       every clock on ``scan_clk``, reset bypass
``scan_en``                      in     1       ``scan_clk`` shift enable, also opens every clock gate
``scan_in``                      in     13      ``scan_clk`` chain inputs
``scan_out``                     out    13      ``scan_clk`` chain outputs (low until the chains are stitched)
================================ ====== ======= ============ ===================================================

Pipeline ``p`` uses bits ``32p+31:32p`` of ``dfe_iq``, ``4p+3:4p`` of
``dfe_tag`` and bit ``p`` of ``dfe_valid``. There is no backpressure: a
sample is on the port for exactly one cycle with ``dfe_valid`` high.

APB
---

The bridge is an APB3 slave. An access starts with ``apb_sel`` high and
``apb_enable`` low, and ends in the first cycle with ``apb_enable`` and
``apb_ready`` both high. Each access crosses into the core and back, so
``apb_ready`` goes high four to eight ``pclk`` cycles after the access
starts. A sine-table access can take up to three ``pclk`` cycles more
while its pipeline reads the table in consecutive cycles. The bridge
takes no access before the fifth rising edge of ``pclk`` after
``presetn`` rises, so an access that starts before that edge can take up
to four cycles more. The first access after the core leaves reset can
take up to two cycles more.

``apb_slverr`` is high in the cycle of ``apb_ready`` for:

* an address with bits 1:0 not zero, or not in the register map,
* a write to a read-only register (the write has no effect),
* a refused carrier enable (below),
* any access while the core is in reset, without reaching the core. Once
  the bridge has seen the reset, the access ends in its second cycle. An
  access in flight, or one that starts before the bridge has seen the
  reset, ends by the fourth ``pclk`` edge after the reset reaches the
  bridge (Inveraray-TWB specification, Resets).

A read that ends with ``apb_slverr`` returns zero.

Registers
---------

Bits outside a register's fields read as zero, and writes to them are
ignored.

Global registers
~~~~~~~~~~~~~~~~

========= ========================= ==== ============== ===========================================
Address   Name                      Type Reset          Fields
========= ========================= ==== ============== ===========================================
``0x000`` ``ID``                    RO   ``0x54574201`` block identifier
``0x004`` ``CONFIG``                RO                  [3:0] ``PIPES``, [11:8] carriers (12)
``0x008`` ``LOOP_GAIN``             RW   ``0x0604``     [3:0] ``GD``, [11:8] ``GS``
``0x00C`` ``FRAME_LOG2``            RW   ``0x5``        [3:0] ``L``, log2 of the frame length in samples
``0x010`` ``LINK_STATUS``           RO                  [0] aligned, [7:4] lane ``N`` in reset (core view)
``0x014`` ``ALIGN_LOSS_COUNT``      RC   0              losses of alignment
``0x018`` ``DESKEW_OVERFLOW_COUNT`` RC   0              cycles in which any deskew FIFO overflows
``0x01C`` ``FRAME_GOOD_COUNT``      RC   0              frames parsed in full
``0x020`` ``FRAME_ERROR_COUNT``     RC   0              frames aborted
``0x024`` ``TS_ERROR_COUNT``        RC   0              frames dropped for their timestamp
``0x028`` ``EB_OVERFLOW_COUNT0``    RC   0              lane 0 elastic-buffer overflows
``0x02C`` ``EB_OVERFLOW_COUNT1``    RC   0              lane 1
``0x030`` ``EB_OVERFLOW_COUNT2``    RC   0              lane 2
``0x034`` ``EB_OVERFLOW_COUNT3``    RC   0              lane 3
``0x038`` ``QUEUE_OVERRUN_COUNT``   RC   0              words dropped at a full write queue
``0x040`` ``CARRIER_ENABLE``        RW   0              [11:0] carrier ``c`` enabled
``0x044`` ``TRACK_ENABLE``          RW   0              [11:0] carrier ``c`` in closed loop
========= ========================= ==== ============== ===========================================

Counters (RC) are 16 bits wide, read in bits 15:0, and stop at
``0xFFFF``. A read leaves a counter unchanged. A write of any value
clears it. An event in the cycle of the clearing write is counted after
the clear, so the counter then reads 1.

Carrier registers
~~~~~~~~~~~~~~~~~

Carrier ``c`` (0 to 11) has its registers at ``0x100 + 0x40 c``.

======== ===================== ==== ====== ===================================================
Offset   Name                  Type Reset  Fields
======== ===================== ==== ====== ===================================================
``0x00`` ``BASE_LO``           RW   0      ``BASE`` bits 31:0 (bits 7:0 must be zero)
``0x04`` ``BASE_HI``           RW   0      ``BASE`` bits 63:32
``0x08`` ``START_LO``          RW   0      ``START`` bits 31:0
``0x0C`` ``START_HI``          RW   0      ``START`` bits 63:32
``0x10`` ``DELAY_LO``          RW   0      ``DELAY`` bits 31:0 (bits 15:0 are the fraction)
``0x14`` ``DELAY_HI``          RW   0      [15:0] ``DELAY`` bits 47:32
``0x18`` ``DRIFT``             RW   0      drift, 2^-16 Tc per sample, signed
``0x1C`` ``DOPPLER``           RW   0      phase step, 2^-32 turns per sample, signed
``0x20`` ``DOPPLER_GAIN``      RW   0      [15:0] signed gain from drift to Doppler
``0x24`` ``UNDERRUN_COUNT``    RC   0      samples released as underruns
``0x28`` ``LATE_COUNT``        RC   0      sample words that arrived late (still written)
``0x2C`` ``OVERRUN_COUNT``     RC   0      sample words dropped as overruns
``0x30`` ``TRACK_DELAY_LO``    RO   0      loop state ``d`` bits 31:0
``0x34`` ``TRACK_DELAY_HI``    RO   0      [15:0] ``d`` bits 47:32
``0x38`` ``TRACK_DRIFT``       RO   0      loop state ``s``
``0x3C`` ``TRACK_DOPPLER``     RO   0      loop state ``f``
======== ===================== ==== ====== ===================================================

Sine tables
~~~~~~~~~~~

Pipeline ``p`` has its table at ``0x400 + 0x400 p``, word ``i`` at
``+4 i`` (``i`` from 0 to 255), read and write. Bits 31:16 hold the cosine
and bits 15:0 the sine of ``2 pi i / 256``, Q1.15. An address of a
pipeline that is not built gives ``apb_slverr``. The table has no reset
value, so software must load all 256 words before it enables a carrier of
that pipeline.

Enabling a carrier
------------------

Software writes ``BASE``, ``START``, ``DELAY``, ``DRIFT``, ``DOPPLER`` and
``DOPPLER_GAIN``, then sets the carrier's bit in ``CARRIER_ENABLE``. A
bit that goes from 0 to 1 starts the carrier: its ring, pointers, gap
record, position, phase and loop state are set as the specification
gives. Its counters keep their values. A bit that goes from 1 to 0 stops
the carrier at once: it releases no more samples (samples that have
issued but not reached the port are dropped) and its frames are dropped
without a count.

The write is refused with ``apb_slverr``, and ``CARRIER_ENABLE`` keeps its
old value, when a carrier being enabled has ``START - DELAY - BASE``
outside ``[128, 672 x 128)`` Tc (``DELAY`` in 2^-16 Tc, so the test is
on ``(START - BASE) x 2^16 - DELAY``), or when ``PIPES = 1`` and the write
would enable more than seven carriers.

``START`` must lie at least 1,024 Tc after the ``air_time`` at which the
enable is written, and the block does not check this. A carrier whose
``START`` has already passed issues a sample in every cycle until it has
caught up, which holds back the other carriers of its pipeline and the
pipeline's sine-table accesses.

Where requests meet
-------------------

=================================================== ===========================================================
Case                                                Outcome
=================================================== ===========================================================
a bank read slot and a queued write on one bank     the read goes ahead, the write waits in the queue
two pipelines on one bank                           cannot happen: each has its own read slot
a write and a fetch of one ring word                cannot meet: a word is fetched only after its write
                                                    completed. A word that arrives after the fetch pointer
                                                    passed it is counted as late and still written
a table write or read from APB while the pipeline   the pipeline's read goes ahead, the APB access uses the
reads its table                                     next cycle without one. A sample that issues after the
                                                    cycle of the write sees the new word
``BASE``, ``START`` or ``DELAY`` written while the  accepted, used at the next enable
carrier is enabled
``DRIFT`` or ``DOPPLER`` written while the carrier  open loop: used from the next sample that issues.
is enabled                                          Closed loop: not used until the carrier is enabled again
                                                    or its ``TRACK_ENABLE`` bit is cleared
the ``TRACK_ENABLE`` bit of an enabled carrier      the pipeline uses ``DRIFT`` and ``DOPPLER`` as they stand
cleared                                             from the next sample that issues, and a pending
                                                    correction is dropped
the ``TRACK_ENABLE`` bit of an enabled carrier set  the pipeline keeps its values until the carrier's next
                                                    tracking update, which moves its position to the loop's
                                                    delay (specification, Tracking loop). After a move
                                                    backwards, a sample that needs a word that the ring does
                                                    not hold from the current lap (missing, dropped, or
                                                    already overwritten) is released as zero and counted in
                                                    ``UNDERRUN_COUNT`` (specification, Gaps)
two tracking updates of one carrier before one of   the second moves the position to the loop's delay, so no
its samples issues (as before ``START``)            correction is lost
``LOOP_GAIN``, ``FRAME_LOG2`` or ``DOPPLER_GAIN``   used from the next header that the tracking loop takes
written while a carrier is enabled                  up after the write. A header that the loop has already
                                                    taken up may use the old ``LOOP_GAIN`` or ``FRAME_LOG2``
                                                    in some of its update lines and the new one in others
a tracking update and an issue of one carrier in    the update is used from the next sample that issues
one cycle                                           (a move to the loop's delay as well)
a counter clear and an event in one cycle           the counter reads 1 after the write
``CARRIER_ENABLE`` written with a bit unchanged     no effect on that carrier
=================================================== ===========================================================
