Sinu-TSP interface
==================

This document gives what is seen at the ports and registers of ``sinu_tsp``,
fully enough to verify the block from. The behaviour behind it is in the
specification.

Ports
-----

.. table:: Ports

   ====================  =====  ====  ======  ==========================================
   Port                  Dir    Bits  Clock   Function
   ====================  =====  ====  ======  ==========================================
   ``clk``               in     1             core clock, 6.666 ns
   ``rst_n``             in     1             core reset, active low, asynchronous
   ``pclk``              in     1             APB clock, 20 ns
   ``presetn``           in     1             APB reset, active low, asynchronous
   ``adc_data``          in     192   clk     channel c at bits 12c+11 to 12c
   ``link_data``         out    64    clk     record, from a flop
   ``link_valid``        out    1     clk     record valid, from a flop
   ``link_ready``        in     1     clk     readout serializer takes the record
   ``apb_psel``          in     1     pclk    APB3 select
   ``apb_penable``       in     1     pclk    APB3 enable
   ``apb_pwrite``        in     1     pclk    APB3 direction, high for a write
   ``apb_paddr``         in     12    pclk    byte address, bits 1:0 ignored
   ``apb_pwdata``        in     32    pclk    write data
   ``apb_prdata``        out    32    pclk    read data
   ``apb_pready``        out    1     pclk    access complete
   ``apb_pslverr``       out    1     pclk    access refused
   ``scan_en``           in     1             scan shift enable
   ``test_mode``         in     1             bypasses the reset synchronizers
   ``scan_in``           in     8             scan chain inputs
   ``scan_out``          out    8             scan chain outputs, low until stitched
   ====================  =====  ====  ======  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are low.

Readout link
------------

A record is transferred at each rising edge of ``clk`` at which ``link_valid``
and ``link_ready`` are both high. Once ``link_valid`` is high it stays high,
and ``link_data`` holds, until the record is transferred. Records leave in
the order in which the coincidence unit wrote them, each exactly once. While
``link_ready`` stays high and the buffer holds records, one record is
transferred in every cycle. While the core is in reset ``link_valid`` is low.

APB
---

Accesses follow APB3: a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles with both high until ``apb_pready``
is high. An access to the core takes nine or ten ``pclk`` cycles from the
setup cycle at the nominal clocks, because the request and its acknowledge
each cross two synchronizers. The bridge starts an access in its setup
cycle. An access to an address that no register uses takes as long as any
other access to the core, is refused with ``apb_pslverr``, has no effect and
reads 0.

While the core is in reset, and until the APB side has seen its release,
every access completes in its first access cycle with ``apb_pslverr`` high,
writes nothing and reads 0. An access whose setup cycle begins at the first
``pclk`` edge after ``rst_n`` falls is refused in the same way, one cycle
later. An access that starts within eight ``pclk`` cycles after ``rst_n``
rises at the nominal clocks (five ``clk`` cycles and three ``pclk`` cycles in
general) is either refused in this way or carried out normally, and either
outcome is correct. An access in progress when ``rst_n`` falls completes
normally or is refused with ``apb_pslverr``, and a refused write may have
been made. While the APB side itself is in reset, ``apb_pready`` is low.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and are ignored on a
write.

.. table:: Register map

   ===========  ===================  ======  ===========  ==========================================
   Address      Name                 Access  Reset        Fields
   ===========  ===================  ======  ===========  ==========================================
   0x000        ``ID``               R       0x54535031   block identifier
   0x004        ``CHANNEL_ENABLE``   RW      0x00000000   15:0 enable of channel c in bit c
   0x008        ``THRESHOLD``        RW      0x02000020   11:0 LOW, 27:16 HIGH
   0x00C        ``GATE``             RW      0x0000003F   5:0 gate length minus one (1 to 64 samples)
   0x010        ``WALK_SHIFT``       RW      0x00000008   3:0 walk shift S
   0x014        ``WINDOW``           RW      0x00000222   9:0 coincidence window in LSB
   0x018        ``PRESCALE``         RW      0x00000000   7:0 singles prescale N, 0 for off
   0x01C        ``TIME``             R       0            21:0 time base
   0x020        ``LOST_SINGLES``     RC      0            15:0 candidates replaced before the fitter took them
   0x024        ``FORCED_RELEASES``  RC      0            15:0 forced releases of the sorter
   0x028        ``LATE_SINGLES``     RC      0            15:0 singles flagged late
   0x02C        ``MULTIPLICITY``     RC      0            15:0 singles with seven or more pairs
   0x030        ``DROPPED_RECORDS``  RC      0            15:0 records dropped by a full buffer
   0x040-0x07C  ``SKEW[c]``          RW      0            13:0 signed skew of channel c at 0x040 + 4c
   0x400-0x7FC  ``WALK0[a]``         RW      undefined    walk SRAM of fitter 0, word a at 0x400 + 4a
   0x800-0xBFC  ``WALK1[a]``         RW      undefined    walk SRAM of fitter 1, word a at 0x800 + 4a
   ===========  ===================  ======  ===========  ==========================================

A write to a configuration register (``CHANNEL_ENABLE`` to ``PRESCALE`` and
``SKEW[c]``) takes effect in the core two cycles after the core side performs
it, because the logic that uses a setting reads it from a copy that is
loaded one cycle after the register. A read of the register returns the new value as soon as
the write has completed.

RC registers are counters: a read returns the count, which saturates at
65535, and a write of any value clears it. An event in the cycle of the
clearing write is lost. A write of ``WINDOW`` whose bits 9:0 exceed 546
stores 546. A write to ``ID`` or ``TIME`` is ignored and completes without
an error.

The walk word address ``a`` is ``{channel modulo 8, bin}``, with the channel
in bits 7:5 and the bin in bits 4:0. Walk SRAM contents are not reset, so
software writes all 512 words before it enables a channel.

Requests that meet
------------------

.. table:: Outcomes where requests meet on one resource

   ========================================  ==========================================================
   Case                                      Outcome
   ========================================  ==========================================================
   fitter read and bus access on one walk    the fitter read goes first; the bus access waits one or
   SRAM in the same cycle                    two cycles and then completes with the right data
   buffer write and link read on one bank    the write goes first; the read follows in the next cycle,
                                             and no record is lost or repeated
   both fitters deliver in the same cycle    both singles wait in the input queue and enter the same
                                             pass; their order is then set by time and channel
   two candidates of one fitter finish in    they are fitted in channel order, lowest first
   the same cycle
   APB access while the core is in reset     refused with ``apb_pslverr`` as given under APB; no write
                                             is made
   configuration write during traffic        takes effect two core cycles after the core side
                                             performs it; a pulse that has started keeps its gate
                                             length; each single uses the walk shift, window and
                                             prescale in force at its stage
   counter event in the cycle of a clearing  the event is lost; the counter reads 0 after the write
   write
   ========================================  ==========================================================
