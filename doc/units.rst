Unit interfaces
===============

The units of ``sinu_tsp`` connect as listed here. Every unit receives the free
core clock ``clk``, the synchronized core reset ``rst_n`` (active low,
asynchronous assertion) and ``scan_en``, and instantiates its own
``tsp_clock_gate`` at its clock root with a one-flop enable computed a cycle
ahead. The fitters and the APB bridge also receive ``clocked_rst_n``, a copy
of the core reset that is asserted and released at ``clk`` edges, for the
registers that reach a walk SRAM (specification, Resets). Buses of several
channels are flattened, channel 0 in the lowest bits.
A pulse signal is high for one cycle per event.

Time base
---------

``tsp_time_base``: output ``now[21:0]``, 0 in the first cycle after reset.

Channel
-------

``tsp_channel #(CHANNEL)``

===========================  ====  ====  ============================================
Port                         Dir   Bits  Function
===========================  ====  ====  ============================================
``adc_sample``               in    12    the channel's ADC bits, straight from the pin
``now``                      in    22    time base
``enable``                   in    1     channel enable, from its group's copy
``low_threshold``            in    12    LOW, from its group's copy
``high_threshold``           in    12    HIGH, from its group's copy
``gate_minus_one``           in    6     G - 1, from its group's copy
``candidate_valid``          out   1     candidate register holds a candidate
``candidate_tc``             out   22    Tc
``candidate_n``              out   3     n
``candidate_sum_y``          out   15    Sy
``candidate_sum_ty``         out   16    Sty
``candidate_charge``         out   18    Q
``candidate_take``           in    1     the fitter takes the candidate at this edge
``lost``                     out   1     pulse: a valid candidate was replaced
===========================  ====  ====  ============================================

``candidate_take`` is only asserted while ``candidate_valid`` is high. A
candidate that finishes in the cycle of a take is loaded, and is not lost.
The channel latency ``FRONT_END_LATENCY``, from the cycle in which the last
gate sample is on ``adc_data`` to the cycle in which ``candidate_valid`` is
high, is a localparam of the channel (4 cycles), which the sorter's idle term
repeats with a margin for the lag of the fitter's term.

Channel settings
----------------

``tsp_channel_settings``, one for channels 4g to 4g+3: inputs
``config_update``, ``config_enable[3:0]``, ``config_low_threshold``,
``config_high_threshold`` and ``config_gate_minus_one`` from the register
bus, and outputs ``enable[3:0]``, ``low_threshold``, ``high_threshold`` and
``gate_minus_one`` to its four channels.

Each ``config_update`` input, here and in the fitter and the coincidence
unit, comes from a flop in the register bus that is high in the cycle after
a write to one of the unit's settings. The unit's copies load the
``config_*`` inputs at the end of that cycle, and nothing else reads those
inputs.

Fitter
------

``tsp_fitter #(FITTER)``

=======================  ====  =====  ===========================================
Port                     Dir   Bits   Function
=======================  ====  =====  ===========================================
``candidate_valid``      in    8      from its eight channels
``candidate_tc``         in    8x22
``candidate_n``          in    8x3
``candidate_sum_y``      in    8x15
``candidate_sum_ty``     in    8x16
``candidate_charge``     in    8x18
``candidate_take``       out   8
``config_update``        in    1      enable of the configuration copy's gate
``config_skew``          in    8x14   skew of its eight channels
``config_walk_shift``    in    4      S
``single_valid``         out   1      output register full
``single_ready``         in    1      the sorter takes the single at this edge
``single_time``          out   32     T
``single_channel``       out   4      global channel number
``single_charge``        out   18     Q
``single_nofit``         out   1      no-fit flag
``oldest_valid``         out   1      some candidate or single is in the fitter
``oldest_time``          out   32     least bound over the fitter's contents
``walk_request``         in    1      bus access pending (level until done)
``walk_write``           in    1
``walk_address``         in    8
``walk_write_data``      in    32
``walk_done``            out   1      pulse: access performed
``walk_read_data``       out   32     valid with ``walk_done`` and after
=======================  ====  =====  ===========================================

``oldest_time`` is the least, compared as times, of ``Tc*1024 - 24*1024``
for each valid candidate register of its channels and each candidate inside
the fitter before its time is complete, and of T in the output register. It
may lag by whole cycles as long as every candidate and single is covered in
every cycle by this term, by the sorter's own terms or by the idle term.

Sorter
------

``tsp_sorter``

=======================  ====  =====  ===========================================
Port                     Dir   Bits   Function
=======================  ====  =====  ===========================================
``now``                  in    22     time base
``single_valid``         in    2      one per fitter
``single_ready``         out   2
``single_time``          in    2x32
``single_channel``       in    2x4
``single_charge``        in    2x18
``single_nofit``         in    2
``oldest_valid``         in    2
``oldest_time``          in    2x32
``release_valid``        out   1
``release_ready``        in    1      from the coincidence unit
``release_time``         out   32
``release_channel``      out   4
``release_charge``       out   18
``release_nofit``        out   1
``release_late``         out   1
``history_clear``        out   1      pulse: quiet period, history invalid
``forced_count``         out   16     saturating counter
``forced_clear``         in    1
``late_count``           out   16
``late_clear``           in    1
=======================  ====  =====  ===========================================

Coincidence unit
----------------

``tsp_coincidence``: ``release_*`` and ``history_clear`` from the sorter,
``config_update``, ``config_window[9:0]``, ``config_prescale[7:0]``, outputs ``record_valid`` and
``record_data[63:0]`` (one record per cycle at most, never stalled),
``multiplicity_count[15:0]`` and input ``multiplicity_clear``.

Event buffer
------------

``tsp_event_buffer``: ``record_valid``, ``record_data[63:0]``, the link
ports ``link_valid``, ``link_data[63:0]``, ``link_ready``, and
``dropped_count[15:0]`` with ``dropped_clear``.

Register bus
------------

``tsp_register_bus``: from the bridge ``access_valid`` (pulse),
``access_write``, ``access_address[11:2]``, ``access_write_data[31:0]``
(stable from the pulse until done); to the bridge ``access_done`` (pulse),
``access_read_data[31:0]`` and ``access_error``. It holds the configuration
registers (``channel_enable[15:0]``, ``low_threshold``, ``high_threshold``,
``gate_minus_one``, ``walk_shift``, ``window``, ``prescale``,
``skew[16x14]``) and the enable flops of the units' copy gates
(``front_end_update[3:0]``, one per channel group, ``fitter_update[1:0]``
and ``coincidence_update``), counts ``lost[15:0]`` pulses, reads and clears the unit
counters, and drives both fitters' ``walk_*`` ports.

APB bridge
----------

``tsp_apb_bridge``: the APB ports on ``pclk`` and ``presetn``, the core side
on ``clk`` and ``rst_n``, with the ``access_*`` ports above. Its core half
synchronizes the request, makes the ``access_valid`` pulse only for a request
that rose while the core was out of reset, and holds the acknowledge until
the request falls. Its APB half synchronizes the acknowledge and the core's
reset state.
