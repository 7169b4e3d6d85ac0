Sinu-TSP specification
======================

Sinu-TSP timestamps the leading edge of SiPM pulses on 16 channels, restores
the time order of the resulting singles and pairs coincident singles for the
readout link. It is hardened flat as one level, ``sinu_tsp``, in IHP SG13G2,
with the core clock at 150 MHz (6.666 ns) at the slow corner (1.08 V, 125 C)
from release 2.0 on. Release 1.2 and earlier run at 133 MHz (7.5 ns).
This document is the reference for the RTL, the reference model in ``model/``
and the testbench. Port and register details are in the interface document.

Data flow
---------

Sixteen ADCs outside the block each deliver one 12-bit unsigned sample per
core cycle. Each channel front end tracks its baseline, detects a rising edge
between a low and a high threshold, accumulates least-squares sums over the
edge samples and integrates charge over a gate. A finished pulse becomes a
candidate held in the channel. Each of the two fitters takes the candidates
of its eight channels in completion order, solves for the baseline crossing
and subtracts the crystal skew and the walk correction. The sorter restores
time order across both fitters. The coincidence unit pairs singles from
different crystals and selects a prescaled singles stream. The event buffer
queues the records for the 64-bit readout link.

.. table:: Units

   ===================  ========================  =========  ==========================================
   Unit                 Module                    Instances  Rate at full load
   ===================  ========================  =========  ==========================================
   Channel front end    ``tsp_channel``           16         1 candidate per 128 cycles
   Channel settings     ``tsp_channel_settings``  4
   Fitter               ``tsp_fitter``            2          1 single per 16 cycles
   Sorter               ``tsp_sorter``            1          1 pass per 8 cycles, 2 singles a pass
   Coincidence          ``tsp_coincidence``       1          1 single per 8 cycles on average
   Event buffer         ``tsp_event_buffer``      1          1 record in and 1 word out per cycle
   Register bus         ``tsp_register_bus``      1
   APB bridge           ``tsp_apb_bridge``        1
   Time base            ``tsp_time_base``         1
   ===================  ========================  =========  ==========================================

The channel count is fixed at 16. The throughput target of 125 singles per
1,000 cycles at one single per channel per 128 cycles is met only by 16
channels (16 x 1000 / 128 = 125), so the sizing range of 12 to 16 channels in
the plan is not used. Fitter f serves channels 8f to 8f+7. A channel's number
within its fitter is its number modulo 8.

Kit cells are instantiated only inside wrappers: ``tsp_sram_256x32``,
``tsp_sram_256x64``, ``tsp_clock_gate`` (sg13g2_slgcp_1), ``tsp_reset_sync``
and ``tsp_sync``.

Size
----

The planned size is the cell count of the frozen design. Release run 4
(signoff-5) synthesized it to 64,620 logic cells, buffers excluded, with
8,994 flops, and placed 84,663 cells once the clock trees, repair buffers and
antenna cells were added. The sign-off holds the synthesized count against the
locked planned size of 64,000 cells. The requirements' figure of about 32,000
cells and the unit estimates in the architecture plan, Units, which add up to
34,600, were made before synthesis. Because the channel count is fixed at 16
by the throughput target, the planned size was corrected to the count, and no
cell was added or removed to meet either figure.

The unit counts below come from ``make synth-units`` (run synth-2), which
synthesizes the same RTL with every unit instance kept apart. It gives 67,132
cells, 3.8% above the 64,697 that the flat synthesis gives when counted the
same way, since logic can no longer be simplified across unit boundaries.
The flops are counted by name in the final netlist of signoff-5.

.. table:: Cells by unit against the first estimates

   =================  =========  ===========  ===================  =========  ===============================================
   Unit               Instances  Estimate     Frozen RTL           Flops      Reason for the difference
   =================  =========  ===========  ===================  =========  ===============================================
   Channel front end  16         1,100 each   1,761 each (28,183)  210 each   Each front end holds its own sample, held
                                                                              sample, baseline, edge sums, charge, start
                                                                              time and a 75-bit candidate register, and has
                                                                              adders for the baseline, charge, Sy and Sty.
   Fitter             2          3,500 each   7,550 each (15,100)  723 each   The walk multiply (about 2,900
                                                                              cells) and the oldest-time search over the
                                                                              eight channels' candidates and the singles
                                                                              in flight (about 2,100) were left out of
                                                                              the estimate.
   Sorter             1          5,200        15,074               2,446      The 19 compare-exchange elements take about
                                                                              8,100 cells, 430 each for a 36-bit compare
                                                                              of time and channel and a 40-bit lane
                                                                              swap mapped for delay. The lanes are 40 bits
                                                                              wide, where the estimate took 36.
   Coincidence        1          1,200        3,832                415        The seven history entries are compared with
                                                                              the window in one cycle.
   Event buffer       1          1,500        2,883                803        The capture registers of the four banks, the
                                                                              four-entry queue and the record, skid and
                                                                              link registers hold 704 flops.
   Register bus       1          1,500        1,710                357
   APB bridge         1          500          247                  141
   Time base          1          100          90                   22
   Top level                                  13                   4          reset synchronizers
   Total                         34,600       67,132               8,994
   =================  =========  ===========  ===================  =========  ===============================================

The part figures of the fitter and sorter are from a further run of the same
synthesis that also kept the walk multiplier, oldest-time search, divider,
queue, walk table and compare-exchange modules apart (run synth-2). Those
boundaries add cells again, so the figures are rounded and show where the
excess lies rather than adding up to the unit counts.

The three changes after release run 4 (see Floorplan) add cells where their
function needs them, inside the frozen outline: the coincidence history of
one entry per channel, the baseline reload and the configuration copies.
Run signoff-6 synthesized that RTL to 73,388 logic cells and placed 93,929,
within the sign-off's bound of 1.5 times the planned size.

Time base and number formats
----------------------------

The time base is a 22-bit cycle counter. It reads 0 in the first core cycle
after the core reset has been released (see Resets) and increments by one in
every cycle, wrapping at 2^22. A sample that is on ``adc_data`` in the cycle
in which the counter reads k has the coarse time k.

A time is 32 bits unsigned: 22 bits of cycles over 10 bits of fraction, so
one LSB is 1/1024 of a cycle (6.51 ps at 6.666 ns). Two times a and b are ordered by the
sign of the 32-bit difference a - b taken as a two's complement number. This
is exact for times less than 2^31 LSB (2^21 cycles, 14.0 ms) apart. Every
comparison that the block makes is between times that are close, because
old state is dropped (see Quiet periods).

Channel front end
-----------------

Baseline
~~~~~~~~

Each channel keeps an 18-bit baseline accumulator ``B`` that holds 64 times
the baseline. ``B`` changes only with the channel's step samples, which are
the samples whose coarse time k satisfies k mod 16 = c mod 16 for channel c.
While the channel is disabled, each step sample times 64 is loaded into
``B``. While it is enabled and in the idle state, each step sample ``x`` that is
not out of range (see Baseline recovery) updates it as
``B = B + x - floor(B / 64)``. Every other sample, and every sample in the
other states, leaves ``B`` as it is, except for the reload described in
Baseline recovery. The baseline is
``b = floor(B / 64)``, and the pulse height of a sample is ``y = x - b``, a
signed 13-bit value.

While the channel is idle, the baseline therefore follows the input with a
time constant of 1,024 cycles (6.8 us). A step of the level that leaves
samples beyond LOW is followed by the reload of Baseline recovery instead. It is updated at one sample in 16 because its 18 flops would
otherwise be clocked in every cycle at idle, which alone kept the idle power
above 18% of full load. The phases differ by channel, so the channels step
in turn.

Edge and gate
~~~~~~~~~~~~~

The thresholds ``LOW`` and ``HIGH`` (12 bits unsigned, shared by all
channels) are compared with ``y``. The gate length ``G`` is 1 to 64 samples.
A channel has four states, and each sample is handled as follows.

.. table:: Channel states

   =========  ============================================================
   State      Action on a sample with height y
   =========  ============================================================
   idle       If y > LOW, the sample starts a pulse: its coarse time is
              Tc, the gate counter is set to 1 and the charge to y. If also
              y <= HIGH, it is edge sample t = 0 and the state becomes edge.
              If y > HIGH, the pulse has no edge samples and the state
              becomes gate (or done when G = 1). Otherwise a step sample
              updates the baseline, unless y < -LOW (see Baseline
              recovery).
   edge       If LOW < y <= HIGH and fewer than 6 edge samples are held,
              the sample is the next edge sample. Otherwise the edge ends
              and the state becomes gate. In both cases y is added to the
              charge and the gate counter advances.
   gate       y is added to the charge and the gate counter advances.
   done       Wait until y <= LOW, then return to idle with that sample
              (which does not update the baseline), or until the baseline
              is reloaded (see Baseline recovery).
   =========  ============================================================

The pulse is finished with the sample that brings the gate counter to G, in
whichever state that happens, and the state becomes done. The gate length in
force when a pulse starts applies to the whole pulse. The edge sums are
``n`` (the number of edge samples, 0 to 6), ``Sy`` (sum of y) and ``Sty``
(sum of t times y), with t counted from 0 at the first edge sample. The
charge ``Q`` is the sum of y over the gate, taken as 0 if negative; it needs
at most 18 bits.

When a pulse finishes, ``{Tc, n, Sy, Sty, Q}`` is loaded into the channel's
candidate register and marked valid. If the register still holds a valid
candidate that the fitter has not taken, the older candidate is replaced and
the lost-singles counter advances. A candidate that becomes valid in the
cycle in which the fitter starts the channel's waiting one replaces nothing
and waits. A disabled channel stays idle and finishes no pulse. A channel
that is disabled in the middle of a pulse returns to idle and drops the
pulse without counting it. A candidate that already waits when its channel
is disabled is still fitted.

Baseline recovery
~~~~~~~~~~~~~~~~~

The dark level of a SiPM drifts with temperature, so the input's DC level
can step. A rise by more than LOW would hold a channel in the done state or
give a single after every few samples for good, because the baseline moves
only in the idle state, and a fall by more than LOW would leave the baseline
above the input for thousands of cycles. Each channel therefore reloads its
baseline from the input once the input has stayed away from it for long
enough.

A pulse is spaced when its first sample comes 120 or more samples after the
first sample of the channel's previous pulse, or when the channel has had no
pulse since reset or since it was last enabled. Legal traffic has at most
one pulse on each channel per 128 cycles. A pulse's first sample, its first
sample above LOW, lags the pulse's baseline crossing by less than one sample
for a steep edge and by more for a small or slow one. The fit times a
crossing up to 8 cycles before the first edge sample (t0 down to -8192 LSB),
so a pulse that the design can time has its first sample at most 8 samples
after its crossing, and the first samples of two legal pulses come more
than 120 samples apart. Every pulse of legal traffic is therefore spaced.
A sample at which the baseline is reloaded starts no pulse.

A sample of an enabled channel is out of range when it is handled in one of
these ways:

- in the done state with y > LOW or y < -LOW,
- in the idle state with y < -LOW,
- as the first sample of a pulse that is not spaced and starts while a run
  is in progress, or in the edge or gate state of such a pulse.

Every other sample is in range. Every sample of a pulse that is not spaced
and starts during a run is out of range, whatever its height. A run begins
with an out-of-range sample. It ends at a step sample whose interval, that
step sample and the 15 samples before it, holds no out-of-range sample, and
it ends at the first sample of a spaced pulse. The channel counts the step
samples of each run, and an out-of-range step sample leaves ``B`` as it is.
From the eighth step sample of a run on, the first one that is out of range
loads ``B = 64 x`` from its own sample ``x``, returns the channel to idle and
ends the run. That sample can lie within LOW of the baseline when it belongs
to a pulse that is not spaced. The reload starts no pulse, and a pulse in
progress is dropped without a single. The next out-of-range sample begins a
new run.

A run lasts from its first out-of-range sample ``u`` to its eighth step
sample, which comes at ``u + 112`` at the earliest, so a reload needs a run
of at least 113 samples.

Legal traffic is never reloaded, at any phase of the step samples, whatever
the heights of its pulses. Let the pulses of a channel cross the baseline
128 or more cycles apart, each with its first sample at most 8 samples
after its crossing. Let each pulse have a gate of up to 64 samples, let its tail fall back
within LOW less than 113 samples after the gate ends and before the
channel's next pulse starts, and let the idle samples lie within LOW. Each
pulse is spaced, so it ends any run at its first sample and all its own
samples are in range. The only out-of-range samples are those of its tail in
the done state, at most 111 of them. The eighth step sample of the run that
they begin therefore lies after the tail and is in range, and the run ends
by the next pulse at the latest. Every pulse gives its single, and the
baseline follows the idle samples as described in Baseline.

Let the input step to a new level at sample ``s`` and stay there, and let G
be the gate length of the pulse that is running or that the step starts.

- If every sample from ``s`` on differs from the baseline held before the
  step by more than LOW in the same direction, the run begins once that
  pulse's gate has ended, or at ``s`` for a fall, and the reload is made at
  the latest with sample ``s + G + 127``. This holds for a rise above LOW, a
  rise above HIGH and a fall below -LOW. A rise that finds the channel idle
  starts a pulse with sample ``s`` (with edge samples below HIGH, without
  them above), and that pulse gives one single. A fall starts no pulse.
- If some samples of the new level lie within LOW of the old baseline, a
  rise ends each pulse's done state at the first of them, and the next
  sample beyond LOW starts a pulse. The run begins with the first
  out-of-range sample ``u``, one beyond LOW in the done state (or below
  -LOW in the idle state). A pulse that then starts less than 120 samples
  after the previous one is out of range in all its samples. The run holds
  while no interval of a step sample is wholly in range and no spaced pulse
  starts, and the reload is made with the first out-of-range step sample
  from ``u + 112`` on. If a share q of the samples lies within LOW
  independently of the others, the run begins after 1/(1 - q) pulses on
  average.

A level whose pulses come 120 or more samples apart has only spaced pulses,
so each pulse ends the run and a reload needs a run of 113 samples after one
pulse alone. While each pulse is followed by fewer than 113 out-of-range
samples, the level cannot be told from legal traffic, and it is never
reloaded. Each of its pulses gives a single. With 113 to 127 out-of-range
samples after each pulse, the reload waits for a pulse whose run has its
eighth step sample out of range, which for some periods and phases never
comes. With 128 or more, the run after the first such pulse reloads. For
example, a level above LOW that returns within LOW for one sample in every
N, with a gate of 16 samples, is never reloaded for N from 120 to 129, and
is reloaded at some phases only for N of 130, 132, 136 and 144. For N from
19 to 119 and above 144 it gives no single that starts 128 or more samples
after the step.

After the reload the baseline equals one sample ``x`` of the new level. If
every later sample lies within LOW of ``x``, the channel stays idle and
gives no single, and the baseline follows the level as described in
Baseline. If the level's samples spread further, those beyond LOW start
pulses and a later run reloads again from another sample. For a level whose
samples lie within N of its mean, with N below LOW, the first reload from a
sample within LOW - N of the mean is the last one.

Fitter
------

Queue and schedule
~~~~~~~~~~~~~~~~~~

Each fitter keeps the order in which its channels' candidates became valid.
Candidates that become valid in the same cycle are ordered by channel number,
lowest first. A candidate that replaces a waiting one takes its place in
this order. The fitter starts one candidate every 16 cycles at most, and
starts the oldest waiting one as soon as its divider is free. A started
candidate leaves the channel's candidate register in the cycle it is started.

Fit
~~~

With ``St = n(n-1)/2`` and ``Stt = (n-1)n(2n-1)/6``::

    num = St * Sty - Sy * Stt          (signed, 22 bits)
    den = n * Sty - St * Sy            (signed, 20 bits)
    t0  = trunc(num * 1024 / den)      (quotient truncated toward zero)

If n < 2 or den <= 0, t0 = 0 and the single carries the no-fit flag. If
``|num| >= 8 * den``, the quotient lies outside [-8192, 8191] and t0 is set to
-8192 for a negative num and to 8191 otherwise. t0 is in LSB.

Every edge sample is above LOW, so the sums that a channel can produce
restrict these cases. A candidate with n < 2 always has den = 0, so the RTL
tests den alone. A positive num never reaches ``8 * den``, because the fitted
crossing of rising positive samples lies before their mean time, so the RTL
has no branch for the upper clamp and the reference model keeps it for
completeness.

Skew
~~~~

Each channel has a 14-bit signed skew register, in LSB, so the skew lies in
[-8192, 8191] by its width.

Walk correction
~~~~~~~~~~~~~~~

The walk shift ``S`` (0 to 15) selects the charge bin
``bin = min(31, floor(Q / 2^S))``. The walk SRAM word at address
``{channel modulo 8 (3 bits), bin (5 bits)}`` holds a signed 16-bit offset
in bits 15:0 and a signed 16-bit slope in bits 31:16, both in LSB. The
fraction ``F`` is a 16-bit unsigned number::

    F = (Q mod 2^S) * 2^(16-S)    if floor(Q / 2^S) <= 31
    F = 65535                      if floor(Q / 2^S) > 31

so the walk stays flat above the top bin. The walk is::

    p    = slope * F                           (signed, 33 bits)
    w    = offset + round_half_even(p / 65536)
    walk = clamp(w, -8192, 8191)

where ``round_half_even(p / 65536)`` is ``floor(p / 65536)``, plus one if
the remainder ``p mod 65536`` exceeds 32768, or if it equals 32768 and the
floor is odd.

Corrected time
~~~~~~~~~~~~~~

::

    T = (Tc * 1024 + t0 - skew[c] - walk) mod 2^32

Each of t0, skew and walk lies in [-8192, 8191], so T lies within 24 cycles
of ``Tc * 1024``. The single that the fitter delivers carries T, the channel
number c, Q and the no-fit flag.

Pipeline
~~~~~~~~

The divider is a restoring divider on magnitudes that produces one quotient
bit per cycle for 16 cycles and loads the next operands in the cycle in which
it finishes. The numerator and denominator are formed by shift and add over
six cycles ahead of the divide. From the cycle in which a candidate is taken,
its single reaches the output register 26 cycles later. The walk depends only on Q, so the SRAM read and the five-stage
16 x 16 walk multiply run beside the divide. The fitter delivers a single to
the sorter through a one-entry output register with valid and ready. While
that register is full and the sorter has not taken it, the fitter starts no
new candidate.

Walk SRAM access
~~~~~~~~~~~~~~~~

The register bus reads and writes each fitter's walk SRAM. A fitter read and
a bus access in the same cycle meet on the single port: the fitter read goes
first and the bus access waits. Because the fitter reads at most once per 16
cycles, a bus access waits at most two cycles. A bus access is performed four
cycles after its request, or five when it meets a fitter read.

Sorter
------

Window and network
~~~~~~~~~~~~~~~~~~

The sorter holds up to eight singles. A lane carries the 32-bit time, the
4-bit channel, a 3-bit slot number and a valid bit. The rest of each single
(Q, no-fit flag) stays in an 8-slot register file addressed by the slot.
Lanes are ordered by time, and singles of equal time by channel number,
lowest first. Empty lanes sort last.

A pass loads the held entries and every waiting single into the input
register, which is the held-entry register itself, runs the six layers of Batcher's odd-even merge network for eight
inputs (19 compare-exchange elements), one layer per cycle, and ends in the
sorted output register. The sorted output register is loaded at most seven
cycles after the input register (the sorter latency); the RTL takes six. Passes do not overlap.
The input queue holds one single from each fitter. A pass starts when at
least one single waits and either no held entry can leave at once, or a
fitter has a further single ready behind a full slot.

Watermark and release
~~~~~~~~~~~~~~~~~~~~~

The watermark ``M`` is a time below which no single can still arrive. For
each fitter, a term is formed as the least of:

- ``(now - 64 - L) * 1024 - 24 * 1024`` for pulses still integrating, where
  64 is the longest gate (whatever gate is programmed) and L the front end's
  latency from sample pin to candidate register, with the margin that the
  RTL's pipeline needs;
- ``Tc * 1024 - 24 * 1024`` for each candidate of its channels that is valid
  in a candidate register or is inside the fitter before its time is
  complete;
- ``T`` for each single whose time is complete, from the fitter's output
  register until the pass that loads it has ended.

The RTL leaves out the singles inside a running pass, because the watermark
is not used while a pass runs, and the pass has ended before the next
release is decided. It allows five cycles beyond the channel latency for the
lag of the fitter's term behind its candidate registers.

``M`` is the lesser of the two fitters' terms, compared as times. Between
passes, the earliest held entry leaves as soon as its time is below ``M``
and the coincidence unit is ready. No entry leaves while a pass runs.

Forced release
~~~~~~~~~~~~~~

When the held entries and the waiting singles together would exceed eight
lanes, entries leave before the pass, one a cycle, until they fit: each time
the earliest of the held entries and the waiting singles leaves, and a
waiting single that is the earliest leaves directly without entering a lane.
Each such forced release advances the forced-release counter, also when the
entry that leaves was already below the watermark.

Forced releases are normal at full load. A fitter whose channels finish
close together holds them in its queue for up to 7 x 16 cycles, and the
watermark stays 24 cycles before the oldest of them until it is fitted.
Meanwhile up to 16 singles above the watermark reach the sorter, twice its
eight lanes. The workload case gives 80 forced releases in its 10,240
cycles. Traffic that hits the eight channels of one fitter in one cycle in
every 128-cycle frame gives about nine in each frame.

Late flag
~~~~~~~~~

A released single whose time is below that of the single released before it
is flagged late, and the late-singles counter advances. In the absence of a
forced release, released times never decrease, and an RTL assertion checks
this.

Late singles
~~~~~~~~~~~~

This section states what legal traffic can do to the release order. Legal
traffic has at most one pulse on each channel per 128 cycles, a gate of up
to 64 samples that is not changed while pulses integrate, and any phases
between channels, at up to the full rate.

A single S leaves late only when a forced release takes a single E whose
time is later than T_S while S is still upstream, in its channel's
candidate register, in its fitter or in the fitter's output register. A
single below the watermark never leaves ahead of S, because the watermark
is at or below T_S. Both fitters take candidates in completion order, and
with one gate for all channels that is the order of coarse times, so S's
fitter delivers no single with a later coarse time before S. E is
therefore either a single of S's fitter with a coarse time at or before
``Tc_S`` whose corrections place it after S, or a single of the other
fitter.

The lateness ``T_E - T_S`` is below 48 cycles (49,152 LSB), the span of the
correction range, because every single lies within 24 cycles of its coarse
time and E lies at most 24 cycles after ``Tc_S``. For E to lie later, every
one of the nine or more singles in the sorter at the forced release would
have to be later than E and come from the other fitter, since S's own
fitter has delivered nothing later than ``Tc_S + 24``. Two of the nine would
then come from one channel, so the last of them started more than 104
cycles after ``T_E`` and has passed its front end and fitter. S has not,
although it takes at most 112 cycles longer (seven candidates ahead of it in
the queue), so ``Tc_S`` lies less than 8 cycles before ``T_E``, which
contradicts the assumption. The argument holds while S's fitter is not held
by a full input queue of the sorter, and each cycle of such a hold adds one
cycle to the 112. A gate shortened while pulses integrate can add the
difference of the two gates, because a pulse started later can then finish
first.

The worst legal patterns found hit the eight channels of one fitter in one
cycle of every 128-cycle frame, while the other fitter's channels are spread
over the frame or also hit in one cycle. Skews give the group's singles
times in reverse channel order, so the first fitted is the latest. The
table gives the patterns and the figures of 24 frames of each, with
``WINDOW`` 546 and ``PRESCALE`` 1, from runs of the top-level testbench on
the RTL of commit 97ca068, whose records matched the model given each run's
own release order.
Phases are in cycles from the start of each frame, and channel c of
fitter f (c from 0 to 7) is channel 8f + c.

.. table:: Worst phase patterns at the full rate

   =======  ===============  ===============  =====================  ======  ====  =========  ==========
   Pattern  Fitter 0 phase   Fitter 1 phase   Skews (LSB)            Forced  Late  Lateness   Pairs
   =======  ===============  ===============  =====================  ======  ====  =========  ==========
   A        0.1              16c + 2.4        -273 + 78c, fitter 0   215     72    0.46 cyc   665 of 665
   B        16c + 2.4        0.1              -273 + 78c, fitter 1   215     72    0.47 cyc   656 of 656
   C        0.1              16c + 8.4        -8192 on 0 to 6,       191     49    16.0 cyc   695 of 695
                                              +8191 on 7
   D        0.1              3.1              -273 + 78c, both       192     72    0.46 cyc   1322 of 1322
   E        0.1              8.1              as C, both fitters     192     49    16.0 cyc   1008 of 1008
   =======  ===============  ===============  =====================  ======  ====  =========  ==========

Late counts the singles flagged late, lateness is the largest distance
below the latest time released before them, and pairs are those found
against the pairs of the same singles in time order. The late singles are
the last two or three fitted of a group, and their lateness is the spread of
the group's skews. The full 48 cycles would also need t0 and the walk at
opposite limits. In patterns C and E seven other singles leave between
the two singles of some pairs, so a search over the last seven singles
would miss those pairs even in both directions. More than eight singles in one window, as with channel 8 at 0.4
cycle instead of 2.4 in pattern A, leave which seven pairs a single writes
to the release order.

A pair within the window is not missed through a late single. The
coincidence unit keeps the last released single of each channel and
compares a new single with them in both directions of time (see
Coincidence unit). The entry of E's partner can be replaced only by the
next single of the same channel, which lies at least 96 cycles after it
(128 cycles less the 32 of t0 and walk), so it would have to leave more than
95 cycles ahead of the late single, twice the bound above.

Quiet periods
~~~~~~~~~~~~~

When ``M`` exceeds the time of the most recently released single by more
than 2,048 LSB (two cycles), the late-flag reference and the coincidence
history are invalidated, because no single that can still arrive can be
late against them or pair with them. Their clocks stay enabled until this
is done. The invalidation waits until no entry is held, no pass
runs and no single waits for the coincidence unit, so that a single still
inside the window of the last one keeps its pair. Once the sorter is empty
its last release is also the latest, even after forced releases, because
every release takes the earliest single in the sorter. A later single
leaves ahead of a late one only by a forced release, and the lanes then
still hold singles later than the late one, which leave after it. This
keeps every comparison within the range where the modular difference is
exact, after any quiet period.

Coincidence unit
----------------

The unit takes released singles from the sorter with valid and ready. Its
history holds the last released single of each channel, at most 16 entries,
ordered by release, most recent first. It compares each new single with
every entry, in one cycle, and a pair is found for each entry that is valid,
comes from another channel and lies within the window in either direction,
that is ``|T_new - T_old| <= WINDOW``. The window is programmable from 0 to
546 LSB, which is 3.999 ns at 7.5 ns and 3.554 ns at the 6.666 ns of
release 2.0 (see Open weaknesses in the design review). The pair record names the earlier of the two singles
first. Of two singles with the same time, the one with the lower channel
number is the earlier. The new single then takes the first place of the
history, and its channel's previous entry leaves.

At most seven pair records are written for one single, the first seven
found in history order. A single that finds seven or more pairs advances
the multiplicity counter, because more than seven earlier singles may then
lie in the window. In time order the search gives exactly the pairs of a
search over the seven singles before the new one. Two singles of one
channel are at least 96 cycles apart, so one entry per channel holds every
single that can still be in the window.

An entry is also dropped when bits 31:30 of the new single's time less
those of the entry give 2 (modulo 4), that is once the entry is more than
2^20 cycles old, so that the entry of a channel without traffic never meets
the wrap of the time base. A gap of 2^20 cycles without a single is a quiet
period, which has already cleared the history.

Every Nth released single also gives a single record, where N is the
prescale setting (0 turns the singles stream off, 1 selects every single).
The prescale count starts at 0 after reset and counts released singles; the
single that brings it to N or above gives the record and returns it to 0, so
that lowering N gives a record at the next single. The count holds while N
is 0.

Records of one single are written one per cycle: first the pair records in
order of the history entry, most recent first, then the single record. While
they are written, ready is low, so the sorter waits. A single with no record
to write takes one cycle.

Records
-------

.. table:: Record formats (64 bits)

   ======  ==========  ===================================================
   Record  Bits        Field
   ======  ==========  ===================================================
   pair    63:62       01
           61:58       channel of the earlier single
           57:54       channel of the later single
           53:44       time difference, later minus earlier, in LSB
           43:32       0
           31:0        time of the earlier single
   single  63:62       10
           61:58       channel
           57          late flag
           56          no-fit flag
           55:50       0
           49:32       charge Q
           31:0        time T
   loss    63:62       11
           61:32       0
           31:0        number of records dropped since the last loss
                       record, saturating at 2^32 - 1
   ======  ==========  ===================================================

Event buffer and link
---------------------

The buffer holds 1,024 records in four single-port SRAM banks, record i in
bank i mod 4. A write and a read proceed together when their banks differ.
When both need one bank in the same cycle, the write goes first and the read
waits one cycle.

When a record arrives while the buffer is full, it is dropped and counted in
the dropped-records counter and in the pending loss count. In the first cycle
in which the buffer has room and the pending loss count is not zero, one loss
record with that count is written and the count returns to zero. A record
that arrives in that cycle is dropped and counted in the next loss record.

A four-entry output queue feeds the link stage. ``link_valid`` and
``link_data`` come straight from flops. A word is transferred in each cycle
in which ``link_valid`` and ``link_ready`` are both high at the rising edge.
``link_ready`` selects in the same cycle whether the 65 output flops hold or
load. A registered copy of ``link_ready`` pops the queue and starts the SRAM
reads, and one skid entry covers the cycle between them. With ``link_ready``
held high, the link carries one record per cycle while the buffer is not
empty. Once ``link_valid`` is high, ``link_data`` holds until the word is
taken.

A stalled link holds 1,030 records before one is dropped: 1,024 in the banks
and six in the output queue, the skid entry and the link register.

Register bus and APB bridge
---------------------------

The APB3 slave runs on ``pclk``. It passes each access to the core clock by
a four-phase request and acknowledge handshake through two-flop
synchronizers, and holds address, write data and direction stable while the
core samples them. The core side (``tsp_register_bus``) performs the access
and returns read data and an error flag. Only the request, the acknowledge
and their synchronizers are reset. The address, write data, direction and
read data registers have no reset, so a reset of one side never changes a
value that the other side is still sampling.

Configuration registers sit in the register bus behind a clock gate that
opens only for a write. Counters sit in the units that count; the register
bus reads them and clears a counter with a one-cycle pulse when it is
written. Each counter is 16 bits wide and saturates at 65535.

Every setting reaches the logic that uses it from a copy held next to that
logic. Each group of four adjacent channels has a copy of their enable bits,
LOW, HIGH and the gate length (``tsp_channel_settings``, placed among them),
each fitter a copy of its eight skews and the walk shift, and the
coincidence unit a copy of the window and the prescale setting. The register
bus sits in the centre column below the north pins, so a setting that fed
the channels directly crossed most of the core height and then passed an
adder and a comparator in the same cycle (run signoff-5 missed setup by
0.023 ns from LOW to the baseline adder of channel 8). The path from a
register to its copy holds no logic and has the whole cycle for the wire,
and a group spans four channel columns (564 um). A copy is loaded in the
cycle after the write to its register, through a clock gate of its own that
opens only in that cycle. A write to ``CHANNEL_ENABLE`` opens the gate of a
channel group only if one of its bits changes. The enable flops of these
gates sit in the register bus behind one more gate, which opens for a write
and the cycle after it, so that none of them is clocked at idle.

A configuration write takes effect two cycles after the core side performs
it, one cycle in the register bus and one in the copy, while a read of the
register returns the new value once the write has completed. It may arrive
at any time, also during traffic: a pulse that has started keeps its gate
length, and a single uses the walk shift, window and prescale setting in
force when it passes the stage that uses them.

Clocks
------

.. table:: Clocks

   =========  ======  ========  =========  =========================================
   Clock      Port    ``func``  ``shift``  Logic
   =========  ======  ========  =========  =========================================
   ``clk``    clk     6.666 ns  40 ns      everything but the APB side of the bridge
   ``pclk``   pclk    20 ns     40 ns      APB side of ``tsp_apb_bridge``
   =========  ======  ========  =========  =========================================

The two clocks are asynchronous and meet only in the bridge. Each crossing
is bounded by ``set_max_delay 6.666 -ignore_clock_latency``, one core period
in ``func``, with a false hold
path, which is safe because every crossing goes through a synchronizer or is
data held stable by the handshake.

Each unit instance has one clock gate at its clock root: the 16 channel
accumulators, both fitters, the sorter, the coincidence unit, the buffer
write side and the buffer read side. Each SRAM and its capture register have
a gate of their own, enabled by any of its users' requests for the next
cycle. The configuration registers have their own gate, as do the
configuration copies of each channel group, each fitter and the coincidence
unit. Each channel's baseline accumulator and its out-of-range count share a
gate that opens for the channel's step samples. Each channel's count of the
120 samples after a pulse start (``pulse_age``) has a gate that opens with
``(pulse_age != 0) | (state == IDLE) & above_low``, so it is shut at idle. Only the sample registers,
the threshold comparisons, the channel states and the two run flags of the
baseline reload, the time base, the idle state of the register bus, the
reset synchronizers and the gate enable flops run on the free clock. Each
root gate's enable is a single
flop, computed one cycle ahead, so that the enable reaches its gate from a
register over a short wire. Logic of the unit that
needs the same signal takes it from a copy of the flop inside the unit, as
the baseline adder's select does, so that the enable flop drives its gate
alone besides the enables of the bank gates behind the same condition (the
sorter's, the coincidence unit's and the fitters' walk stages), each judged
on its own gating check. The event buffer's record register is the exception: a record gives
no notice a cycle ahead, so its gate opens from ``record_valid``, which is
itself a flop in the coincidence unit.

Bank gates
~~~~~~~~~~

Release 1.2 adds a gate in front of each register bank that holds its value
in most cycles in which its unit's root gate is open. The root gates open
for whole transfers and passes, so at full load they are open in 50 to 99%
of cycles, while the banks behind the gates below load in 1 to 35% of them
(record power-5). A bank gate's enable is the bank's own load condition in
that cycle. Its latch holds the enable through the high phase, so the gate
passes exactly the edges at which the bank loads, and the bank's RTL loads
unconditionally on its gated clock. The sorter's held entries and payload
are the exception: their load comes from the release decision, whose path
from the coincidence unit's record state through the sorter's release test
takes 6.3 ns at the slow corner and missed the gate's setup by 0.34 ns at
the tree stage. Their gates open whenever no pass runs and in the last cycle
of a pass, which covers every cycle in which they can load, and the
registers keep their own load conditions.

.. list-table:: Bank gates
   :header-rows: 1

   * - Gate
     - Clocked from
     - Enable
     - Registers behind it
   * - channel ``u_held_gate``
     - ``clk``
     - ``state[1] | (state == IDLE) & above_low``, a superset of
       ``state_next[1]``
     - ``held_sample``
   * - channel ``u_start_gate``
     - ``clk``
     - ``state[1] & starting``
     - ``start_time``, ``gate_length``, ``chained``
   * - channel ``u_candidate_gate``
     - ``clk``
     - ``finished``, one cycle after ``finishing``
     - ``candidate_tc``, ``candidate_n``, ``candidate_sum_y``, ``candidate_sum_ty``, ``candidate_charge``
   * - sorter ``g_rank_gate[k]``, k = 1 to 5
     - ``clk``
     - ``clock_enable & pass_stage[k-1]``
     - ``rank1`` to ``rank5``, one each
   * - sorter ``u_held_gate``
     - ``clk``
     - ``clock_enable & (pass_end | ~pass_running)``, with the registers'
       own load on ``pass_start``, ``pass_end`` or ``take_head``, where
       ``take_head`` is any departure of the head lane, on its time or
       forced
     - ``held_time``, ``held_channel``, ``held_slot``
   * - sorter ``u_payload_gate``
     - ``clk``
     - ``clock_enable & ~pass_running``, with the slots' own load on
       ``pass_start``
     - ``payload``
   * - fitter ``u_walk_multiplier.g_stage_gate[s]``, s = 0 to 4
     - ``clk``
     - ``clock_enable & stage[s+4]``
     - stage 0 ``digit_product`` and ``offset_held``, stage 1
       ``low_product``, ``high_product`` and ``offset_odd``, stage 2 ``sum``,
       stage 3 ``rounded``, stage 4 ``walk``
   * - coincidence ``u_history_gate``
     - ``clk``
     - ``clock_enable & accept``
     - ``history_time``, ``history_channel``, ``current_charge``, ``current_nofit``, ``current_late``, ``pair_first``
   * - coincidence ``u_record_gate``
     - ``clk``
     - ``clock_enable & writing``
     - ``record_data``

The valid bits, counters and state flops keep their unit's root gate, so
every reset and handshake behaves as before. A pass loads rank ``k`` only in
the cycle in which ``pass_stage[k-1]`` is set, and nothing reads a rank at
any other time, because only ``pass_end`` takes the network's output. The
start time and gate length loaded in every accumulating cycle before, with
their own value except in the first one, and the candidate fields loaded
only with ``finishing``, which is set only in an accumulating state. The
held sample was already loaded only on ``state_next[1]``, which is set when
the next state is GATE or EDGE, the two states whose sample is accumulated
in the following cycle. A fit passes the walk multiply's stages once, one
stage a cycle, and the next fit starts at least 8 cycles later, so each
stage loads in one cycle of the fit and holds until the next fit reaches
it. The parity bit of the offset is therefore one flop, read two cycles
after it loads, in place of a two-flop delay line.

A bank gate sits among its registers, as a sink of its parent tree, so its
clock arrives the gate's own delay and its small tree (about 0.5 ns) ahead
of its registers. An enable that is launched in another tree can also lose
the spread between trees, up to the spread budget, so the gate clock can
lead the launching register by about 1.3 ns at 6.666 ns, and the enable
keeps some 5.1 ns of the period for the launching register, its logic and
wire and the latch setup. The enables that pass through logic (the held
sample's from the sample comparators, ``take_head`` from the registered
head test, ``accept`` from two flops of the coincidence unit) are not moved
into flops, unlike the root gates' enables. They are accepted on the setup slack
at every gate enable, which the clock reports give and the sign-off's gating
check judges on the routed design. An enable that fails there is computed a
cycle ahead into a flop of its own, as the root gates' enables are. In
``shift`` every gate is open through its scan enable, and in capture with
``scan_en`` low each gate behaves as in ``func``.

Every bank gate is fed from ``clk``, with its root gate's condition in its
enable (``clock_enable`` of the sorter, the coincidence unit and the
fitters, ``state[1]`` of the channel, which ``finishing`` implies), so it
passes the same edges as
a gate behind the root gate would. A gate behind a gate added a gate and
the root gate's tree to the bank's clock path. In the first trial of the
flow (7_cts of commit 7e1d779) the sorter's rank registers arrived 3.3 ns
after the clock pin with no delay buffer on their path, against 2.6 ns for
the latest registers of release 1.1, and the tree builder delayed every
other branch to match, with up to 18 delay buffers on a path and a mean
insertion delay of 3.5 ns. At idle the bank gates cost their own clock pins
(about 3 uW each) and are closed in every cycle.

The fitters' other banks are left on their root gates. They hold in about
96% of cycles, but idle power is bound as a share of full-load power (Idle
power), and every bank gate fed from ``clk`` adds to idle through its clock
pin and the free tree that reaches it. With every stage bank of both fitters
and the channels' edge sums behind gates of their own (38 gates), the
estimate on the global-route database of release 2.0 gave 41.13 mW at full
load and 8.43 mW at idle, 20.5%. Only the walk multiply's stages, the
registers added for 150 MHz, are gated.

On record power-5, the gates above would take full load from 68.2 to about
40 mW, and the held-sample gate would take idle from 10.3 to about 8.1 mW,
which is 20% of full load. A saving in the free tree comes off both
windows, so the tree must give up at least 1.1 mW of clock power that runs
in both, or 0.9 mW of power that runs only at idle. The free tree draws
5.4 mW at idle, 1.2 mW of it in delay buffers that lie ahead of root gates,
mostly those of the baseline trackers, configuration copies and queue
entries, which are closed in most cycles. Those delays are therefore moved
below the gates that they serve (Clock trees).

Resets
------

``rst_n`` resets the core clock domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through ``tsp_reset_sync``, a two-flop
synchronizer: the core reset is released after the second rising edge of
``clk`` that sees ``rst_n`` high, and the time base reads 0 in the cycle that
follows that edge.

.. table:: Reset lengths and effects

   ==========  ==========  =================================================
   Reset       Minimum     Effect
   ==========  ==========  =================================================
   rst_n       160 ns      Every core register with a reset returns to its
                           reset value. While the core is in reset, and until
                           its release has been seen on the APB side, the
                           bridge refuses every APB access with PSLVERR and
                           writes nothing (interface, APB), and
                           ``link_valid`` is low. A core that leaves reset
                           ignores a request that was already high.
   presetn     160 ns      The APB side returns to idle. An access cut short
                           by the reset is not answered. The core side
                           finishes an access that it had started and its
                           acknowledge is discarded. Traffic in the core is
                           not affected.
   ==========  ==========  =================================================

The walk words survive a core reset (interface, Registers). The registers
whose outputs reach a walk SRAM's inputs or the enable of its clock gate are
therefore reset only at a clock edge: the walk table's bus access flop and
memory gate enable, the fitter's stage register and root gate enable, and
the core side's capture gate enable. They take a clocked copy of the core
reset from ``tsp_reset_sync``, which two flops without a reset assert at the
second ``clk`` edge that sees ``rst_n`` low and release together with the
core reset, and they are reset at the next edge. The fitter's root gate
stays open while the copy is asserted, so that its stage register is
cleared. An asynchronous clear would move the macro's enable, write and
address inside its hold window after the edge of a write, and the data could
then be written to another word. A word that is being written when
``rst_n`` falls holds its old or its new value.

160 ns is eight ``pclk`` cycles and more than 21 ``clk`` cycles, which covers
the two-flop synchronizers on both sides and the four phases of one
handshake. At the nominal clocks the bridge needs about 70 ns of ``rst_n`` and
75 ns of ``presetn``. Both resets may be asserted together or alone, at any time. While
the APB side is in reset, including the two cycles of its synchronizer,
``apb_pready`` is low, so an access that starts then waits.

Scan and test
-------------

Scan is full, with eight chains: chains 0 to 6 on ``clk``, balanced within
10%, and chain 7 on ``pclk``. The RTL has the ports ``scan_in[7:0]``,
``scan_en``, ``test_mode`` and ``scan_out[7:0]``, whose outputs are tied low
until the flow stitches the chains. Clock gates are transparent while
``scan_en`` is high (their test enable), ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` holds every SRAM enable off. No chain ends on
the first stage of a synchronizer.

Floorplan
---------

The outline is a rectangle of about 1.5:1. ADC buses enter on the long south
edge, and the readout link, APB, clocks and resets sit on the north edge. The
scan inputs are on the west edge and the scan outputs on the east edge.

The four buffer SRAMs sit in two stacks at the north-west and north-east
corners, flush with the north and side edges. In each stack the upper bank
faces its pins south and the lower bank faces them north, across a 100 um
channel that holds their capture registers. The walk SRAMs sit under the
stacks, facing their pins south toward their fitters. No macro is rotated,
so the Metal2 pins keep their preferred direction. The front ends fill a band
along the south edge in channel order, west to east, each above its own ADC
pins. The fitters sit above their channels, the sorter compactly in the
centre below the coincidence unit, and the buffer, link and bridge logic in
the centre column below the north pins.

The core is sized so that the standard cells of the scan-inserted netlist
plus 471,699 um2 of macros (four 784.48 x 118.78 and two 416.64 x 118.78)
fill 46% of it. The outline was fixed at RTL freeze (commit 55d5e75) from the
frozen RTL's scan-inserted netlist, which has 64,231 cells and 1,089,525 um2
of standard cells:

.. table:: Outline at RTL freeze

   ==========================  ===========================================
   Quantity                    Value
   ==========================  ===========================================
   cells and macros            1,089,525 + 471,699 = 1,561,225 um2
   core area at 46%            1,561,225 / 0.46 = 3,393,966 um2
   core at 1.5:1               2,256.3 x 1,504.2 um
   sites and rows              4,701 sites of 0.48 um, 398 rows of 3.78 um
   core                        2,256.48 x 1,504.44 um, 1.4999:1, 45.99%
   margins for the core ring   25.44 um east and west, 26.46 um north and south
   die                         2,307.36 x 1,557.36 um
   die area                    3,593,390 um2
   ==========================  ===========================================

Sites and rows are rounded up, and the margins are whole sites and rows, so
the core corner stays on the Metal2 and Metal1 tracks. The die area is a
locked goal from RTL freeze on, and a later RTL change needs a reason from a
report, a review or a failing test. Four changes have followed the freeze.
The first is the copy of each baseline gate's enable flop for the adder
select (commit 9981683), because the global-route report of the first
release run showed a setup miss of 0.137 ns on the wire from the enable flop
to its channel. It adds 16 flops. Three came after release run 4. The
baseline reload of each channel (design review row P7) came because a step
of the DC level held a channel in the done state, and the configuration
copies (row P8) because run signoff-5 missed setup from the LOW register to
channel 8's baseline adder. Together these two add 458 flops and 8 clock
gates, and the synthesized standard-cell area without buffers grows from
964,580 to 1,010,953 um2 (run power-4). A copy in every channel gave a
placed utilization of 50.2%, against 49.5% with one copy for four adjacent
channels, which is why four channels share one copy. The coincidence
history of one entry per channel, searched in both directions of time
(commit cc646c7, row P6), came because legal full-rate patterns lost pairs
to late singles. In the flow's synthesis it raises the logic cells from
64,697 to 70,387 and the flops from 8,994 to 9,317 on its own. The outline
stays as it is.

Release 1.2 changes the RTL once more, for power alone (section Bank
gates, record power-5): 57 bank gates behind the clock-gate wrapper, with
no new register and no change of function. Its RTL freeze is commit
896a6a8. The outline and pins are those of release 1.1, and the placed
layout of 1.2 fills 56% of the core (run route-5).

The buffer banks sit flush with the north edge and the core's side edges,
the lower bank of each stack 100 um below the upper one, and the walk SRAMs
10 um below the lower banks. Halos are 20 um on the pin side of each macro
and 5 um elsewhere, because the SRAM's Metal1 blockage covers its whole
outline. The ADC pins of channel c sit at a pitch of 7.68 um in the middle
of the channel's column, which is 1/16 of the core width. The north pins
are in the order APB, ``pclk``, ``presetn``, ``clk``, ``rst_n``, link, from
west to east, at a pitch of 1.92 um.

Power grid
----------

Metal1 rails are strapped by Metal5 horizontally and by TopMetal1
vertically, and the TopMetal1 straps are the block's supply pins. The
TopMetal1 straps are 4.0 um wide and drawn at a pitch of 77.52 um (34
TopMetal1 tracks), where the setting asks for 75.24 um, because the grid
generator snaps the straps to the track grid. The Metal5 straps are
1.8 um wide at a pitch of 98.28 um, each along the middle of a row,
because the grid generator stops when a Metal5 strap lies over a rail. The
ring is 5 um wide on Metal5 and TopMetal1. Over the SRAMs, Metal5 stripes of
2 um at a pitch of 20 um cross the macros' Metal4 supply pins. Metal5
stripes cross each SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
TopMetal2 is left to the chip. Static drop stays within 3% per rail with the
supply fed where the chip's TopMetal2 straps cross the block's TopMetal1
straps.

Clock trees
-----------

Each clock has one tree, built by the tree stage (``flow/cts.tcl``). The
clock gates, 117 on ``clk`` and one on ``pclk``, are sinks of their clock's
tree. The 60 root gates on ``clk`` (the 16 channel accumulators and 16
baseline trackers, the configuration copies of the four channel groups, the
two fitters, their walk tables and their configuration copies, the sorter,
the coincidence unit and its configuration copy, the event buffer's banks,
queue entries and write, read and record sides, the bridge's capture
register, and the register bus with its configuration registers and the
enables of the copy gates) are joined by the 57 bank gates (Bank gates),
which take ``clk`` as well.

The tree stage builds ``clk`` in these steps:

#. The clock input buffer is placed beside the ``clk`` pin (Clock input
   buffer), and the tree starts from its output.
#. Every clock gate moves to the mean position of the registers behind it.
   Placement had left some gates by the logic that their enable flop reads,
   up to 840 um from their registers, and the gate's weak output then drove
   that wire. The step would also move an enable flop that drives its gate
   alone, but scan stitching loads every such flop's output as well, so
   none moves (design review, Open weaknesses).
#. The tree builder puts ``sg13g2_buf_8`` root and trunk buffers up to
   400 um apart on Metal4 and Metal5, clusters the registers in groups of at
   most eight within 60 um behind ``sg13g2_buf_4`` leaves, because the kit's
   Liberty limits every pin to a fanout of eight, and clusters the gates
   within 250 um.
#. A buffer left with more than eight loads has its loads split, in order of
   position, among new buffers of its master at the middle of each group.
   Every buffer that drives only registers takes the smaller of
   ``sg13g2_buf_4`` and ``sg13g2_buf_8`` that keeps the edge at its
   registers within 0.16 ns at the slow corner.
#. In three passes, the registers of each clock gate are brought to the
   mean ``clk`` arrival on the placement estimate. A gate whose registers
   arrive late loses delay buffers, and one whose registers arrive early
   gets ``sg13g2_buf_2`` delay buffers, one for each step of a delay
   buffer's delay. Delay buffers stand below the gate, between its output
   and its tree, so that they stop with the gate at idle. A chain that the
   tree builder put ahead of one gate moves below it, and a delay buffer
   whose tree ends only at gates is copied below each of those gates and
   removed, where the net ahead of it can take its loads. In each pass, and
   after the last, the first buffer of a gated tree that stands more than
   50 um from its gate, or from the last delay buffer below it, moves
   beside it. Once the balance had removed the delay buffers below a late
   gate, the gate's weak output drove the wire to that buffer, 287 um for
   the sorter's fourth rank and 399 um for the west fitter in run route-7,
   and those registers arrived 0.2 to 0.3 ns later after routing than on
   the estimate.
#. The delay buffers that the tree builder put on each SRAM's own clock
   branch, below the last buffer that it shares with registers, are
   removed, so that the macro is clocked ahead of its capture register
   (section Timing at 150 MHz).
#. A register clock pin whose edge is slower than 0.16 ns at the slow
   corner on the placement estimate gets a buffer beside it.

The tree builder's own latency model of the gated trees differs from the
timing of the same placement by up to 0.5 ns, between the sorter and the
coincidence unit, which exchange critical paths, so the balance is measured
rather than left to it. The figures of each step are in record tree-3 and
in the tree stage's log. On the final layout of release 1.2 (run route-5)
the ``clk`` tree has 12 to 17 levels from the port to a register, 2,464
buffers and 650 delay buffers, most of them below gates, and the register
arrivals spread over 0.717 ns at the slow corner and 0.248 ns at the fast
corner.

Until release run 4 the gates were held in rows just below the clock pin,
each driving up to 1.3 mm of wire to its tree. The ECO then buffered seven
of those outputs after the trees had been balanced, which spread the
``clk`` arrivals at the slow corner from 0.65 to 1.52 ns (record clock-1).
The ECO leaves every clock net as the tree stage built it: it holds the
tree buffers and clock nets and gives no register another size.

Clock input buffer
~~~~~~~~~~~~~~~~~~

An ``sg13g2_buf_16`` (``clk_input_buffer``) stands beside the ``clk`` pin.
Without it, in release 1.0, the pin drove the tree's first buffer at the
centre of the core, 785 um away, and a delay buffer 100 um away, over
0.114 pF of wire (typical SPEF), so the block's insertion delay followed the
edge that the chip delivers. The pin drives the buffer's input of 17 fF over
a few femtofarads of wire, and the buffer drives ``clk_buffered``, the root
of the tree, which is routed with twice the spacing to its neighbours. A
route of that net without the spacing ran beside a data net for 24 fF of
coupling, and setup missed by 2 ps where it met with 22 ps to spare with
the spacing (record clock-buffer-1).
Release 1.1 added the buffer by an ECO on the final database of release 1.0.
Release 1.2 places it in the tree stage before the tree is built.

``pclk`` keeps its port net of 0.037 pF, which runs to two buffers 24 and
150 um from the pin. A buffer there made the ``pclk`` tree's spread 3 ps
wider at the slow corner with every drive strength tried, and the spread
must not grow.

Insertion delay and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin sits at the middle of the north edge, and the channels at
the south-west and south-east corners lie about 1,100 um across and
1,450 um down from it, some 2,600 um of wire. With buffers at most 200 um
apart, that is at least 13 stages from the pin to the farthest leaf, and
the 8,909 ``clk`` sinks need at least ``ceil(log8(8,909)) = 5`` levels of
fanout, which those stages provide. At 0.15 to 0.2 ns a stage at the slow
corner, the insertion delay of ``clk`` is therefore 2.0 to 2.6 ns at the
slow corner, about a third of the period. Every other register gets the
same delay through delay buffers, so units near the pin (the event buffer,
the bridge and the register bus) sit behind the longest chains. ``pclk``
reaches only the APB side by the north edge, so its delay is about 1 ns.

A difference of arrival between two registers counts in full against the
setup or hold slack of a path between them. Inside a unit the registers
share a gated tree, and the long paths of the design (the fitters' fit and
walk arithmetic, the sorter's compare-exchange layers) lie inside one unit.
The paths between units are register transfers with little logic: the
configuration copies, the candidate registers into the fitters' queues, the
singles into the sorter and the released singles into the coincidence unit.
The ``clk`` spread is therefore budgeted at 12% of the period, which those
transfers absorb in setup: 0.80 ns at the slow corner for 6.666 ns (0.9 ns
for the 7.5 ns of release 1.2), and 0.40 ns at the fast corner, where hold
repair delays the short paths between trees and the
scan paths between neighbouring trees. The figures of each run are in its
record and in the clock tree report.

The clock reports of each stage give the earliest, mean and latest arrival at
every register clock pin, per clock and corner, and the setup slack at every
gate's enable at the slow corner. The skew figure of the timing tool covers
the registers of timed paths only, so the spread of arrivals is the figure
to read. The SDC sets no clock-path transition limit, so clock slew is judged
by the sign-off's limit at the register clock pins.

The clock tree report (``flow/clock_tree.tcl``) is written after the tree on
the placement estimate and on the final layout with its extracted
parasitics, in one session for each of the slow and fast corners. It walks
every tree from its clock port and gives the same arrivals for each clock,
for the registers behind each root gate, for the ungated registers and for
each SRAM clock pin, read late at the slow corner and early at the fast one.
Each group also carries the arrival at its gate's input and output, its
depth in buffers, the number of those that the tree builder added to
balance latency, the wire distance along the tree and the distance from the
clock pin. The report fails when a root gate has no register behind it or a
register clock pin is not reached from a clock port.

Reset and scan enable
---------------------

The synchronized core reset and ``scan_en`` each reach thousands of pins. Both
get balanced buffer trees before electrical repair, built from the loads
upward: each level halves the set of loads along its longer side until a
group holds at most eight pins, and puts a buffer at the group's centre.
``sg13g2_buf_4`` drives the leaves and ``sg13g2_buf_8`` the levels above.
The core reset reaches its flops in three levels. Logic nets keep the
timing-driven buffering of placement and repair, because a balanced tree
would put the critical loads behind as many buffers as the rest.

Timing closure
--------------

The design is hardened flat, so the block is timed as one netlist and no
hierarchical or flat-across-boundary timing run is needed. Setup is
repaired at the slow corner and hold at the slow and fast corners, in
``func`` and again in ``shift`` with the clock gates open. Hold repair does
not buffer an input port's own net, because a delay there would be added
to every path from the port.

Estimates before routing and the extraction after it use the same per-layer
resistance and capacitance as the sign-off: every cut layer gets its via
resistance (20 ohms for Via1 to Via4, 4 and 2.2 ohms for the TopVias, 22 for
contacts), and the extracted capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast corner, since the rule deck is nominal. Slew and
load are repaired with a 20% margin.

The routed design then passes through an engineering-change stage on its
extracted parasitics: clock pins with an edge over 160 ps at the slow corner
get a buffer halfway along their wire, hold buffers on a failing setup path
are removed, design rules are repaired, every SRAM output
whose load is within 20% of its limit gets a buffer against its pin
(repair leaves it alone), setup and hold are repaired, and only the new
and resized cells are legalized and their nets routed again.

Timing at 150 MHz
-----------------

Release 2.0 runs the function of release 1.2 at 6.666 ns (150 MHz) with its
pins and outline. The port budgets keep their nanoseconds, and every figure
counted in cycles stays: one single per channel each 128 cycles, one fit per
fitter each 16 cycles, a sorter latency of at most 7 cycles and at least 125
singles per 1,000 cycles. The changes below come from record measure-1,
which timed the final layout of release 1.2 and its synthesized netlist at
6.666 ns and placed the same RTL again at the new period.

Budgets
~~~~~~~

A path between two registers whose clocks arrive together has the period
less the setup uncertainty (0.225 ns), the setup time of the scan flop
(0.2 to 0.33 ns) and its clock-to-output (about 0.5 ns), all at the slow
corner with the 5% late derate. That leaves about 5.6 ns for logic and wire,
against 6.4 ns at 7.5 ns.

.. table:: Setup budget of a register-to-register path, slow corner (ns)

   ==================================  ======  =======
   Item                                7.5 ns  6.666 ns
   ==================================  ======  =======
   period                              7.500   6.666
   setup uncertainty                   0.225   0.225
   flop setup and clock-to-output      0.8     0.8
   logic and wire                      6.4     5.6
   ==================================  ======  =======

An SRAM read has the macro's clock-to-output of 5.02 to 5.46 ns at the slow
corner in place of the flop's, 5.73 ns at most with the 5% late derate. With
the macro and its capture register clocked together, 6.666 - 0.225 - 5.73 =
0.71 ns is left, and 0.38 to 0.51 ns of it after the capture flop's setup,
for wire and margin. Each data
output's capture register therefore stands in the first row outside the
macro's halo, under its pin, about 25 um of wire away, and the macro is
clocked ahead of that register (Clock trees) by the delay that the tree
builder would have added to balance the two, about 0.25 ns on the layout of
release 1.2. The address, data and enable inputs of the macros lose the same
amount, and they had over 1 ns to spare at 6.666 ns on that layout (record
measure-1), where the SRAM reads missed by up to 0.35 ns. The capture
registers take no logic in front of them. The output queue that reads the
buffer banks takes the long wire to the centre column in a cycle of its
own, and the walk multiply's first stage takes the wire from the walk
SRAM's capture register, which lies beside the fitter.

The ``clk`` spread budget stays at 12% of the period: 0.80 ns at the slow
corner and 0.40 ns at the fast corner for 6.666 ns. A bank gate's clock leads
its registers by its own delay and small tree (about 0.5 ns) and can lead a
register of another tree by the spread as well, so an enable launched there
keeps about 6.666 - 1.3 - 0.225 = 5.1 ns for its register, logic, wire and
the latch setup. Where the tree stage puts delay buffers below a gate, its
lead is longer (1.18 ns for a trial gate on the link's data flops), so each
gate's enable is judged on its own gating check, which the tree stage's
clock report lists per gate and the sign-off checks on the routed layout.

Channel front end
~~~~~~~~~~~~~~~~~

Three channel paths carried two carry chains in series: the held-sample
gate's enable (threshold add, compare, next state), the accumulators
(baseline subtract, then accumulate) and the candidate time (the front-end
latency subtracted from the time base after 1.2 ns of wire). Release 2.0
takes one chain off each and adds one register stage behind the accumulator
gate.

Each threshold test is the sign of a single sum of the sample, the baseline
and the threshold, through one carry-save layer and one carry chain
(``y > LOW`` is tested as ``sample - baseline - LOW - 1 >= 0``). The tests
give the results of release 1.2 for every input. The held-sample gate opens
on ``state[1] | (state == IDLE) & above_low``, a superset of
``state_next[1]``, so its enable passes through the comparator alone. A
sample that is held without being accumulated is never read.

In the cycle after the state, the accumulator gate's registers load the
pulse height (held sample less baseline, 13 bits) and three flags: first
sample, edge sample and finished. The sums and the candidate register take
the height one cycle later, when ``finished`` opens the candidate gate. The
start time loads the time base itself, and the two cycles between a sample
on the pins and that load are taken off at the candidate register, so the
time base reaches the channels through wire alone. The channel latency from
the last gate sample on ``adc_data`` to ``candidate_valid`` becomes 4 cycles
(3 in 1.2), and the sorter's idle term follows with 97 cycles (96). The
fitters see every candidate one cycle later and in the same order. No port
sees a change.

The 16 new flops of each channel are behind the accumulator gate, which is
closed at idle. Its enable becomes ``state[1] | finished``, so it stays open
for the one cycle after a pulse's last sample in which ``finished`` loads
the candidate and clears itself. The state register runs one sample behind
the sample register, so it holds edge or gate in the cycle in which a
pulse's first sample is accumulated, also for G = 1, where ``finishing`` is
set in that same cycle. The enable is therefore the or of two flops, the
one root-gate enable that is not a single flop. ``finished`` has an asynchronous reset, so
the accumulator and candidate gates are closed after a core reset, and the
other new registers hold data that is loaded before it is read.

Fitters
~~~~~~~

The fitter keeps its schedule: a single reaches the output register 26
cycles after its candidate is taken, and a fitter starts at most one
candidate in 16 cycles.

The oldest-time search keeps its two register stages, so its lag behind the
candidate registers and the sorter's allowance of five cycles for it stay.
In the first stage each group of four channels compares both pairs and all
four combinations across the pairs at once, and the pair winners only pick
which cross compare decides. The path from a candidate register is one
22-bit compare and a four-way select, where release 1.2 had two compares and
two selects in series. The choice among the fresh candidate, the tail and
the single also makes its three compares at once. For this the single's key
``floor(T / 1024) + 24`` is held in a register that loads with the output
register, as the tail's copy of Tc plus 24 plus ``floor(delta / 1024)``,
where ``delta`` is the signed sum of t0 and the corrections, so the key is
exact and not a bound. The search gives the
result of release 1.2 in every cycle.

The walk multiply runs in five stages instead of two: the slope times each
four bits of the fraction, two half products with the offset added, their
sum, the rounding and the clamp. The walk is complete eight cycles after the
start, one cycle before the tail takes it. The first stage still reads the
SRAM capture register in the cycle after the read, before a waiting bus
access can replace it, so a bus access still waits one or two cycles. The
corrected time is formed by a single add: the result register holds t0 with
its bits inverted when it is negative, and the tail holds the negated skew
and walk with the one that completes the two's complement.

About 136 registers are added in each fitter. The walk multiply's stages
are clocked only in their own cycle of a fit by bank gates (Bank gates), and
the single key stays on the root gate. All are closed at idle. Like the data
registers beside them they have no reset, and the valid bits that qualify
them are reset.

Sorter
~~~~~~

The sorter keeps its six layers, one a cycle, and its latency of 6 cycles
from the input register to the sorted output register. Each compare-exchange
layer becomes a lane select behind a swap register. The swaps of layer k+1
are loaded in the cycle of layer k, chosen by layer k's swaps from the
compares of the four lane orders that can reach each element of layer k+1,
so no compare follows a lane select and the select's fan-out to 40 bits of
two lanes starts from a flop. Layer 1 takes its swaps in the cycle that
starts the pass, from the compares of the held entries and the waiting
singles that the pass loads.

The time orders (``earlier`` and ``key_earlier``) take the sign of a
difference from the top bits and a compare tree over the bits below, in
place of a subtract, which the flow mapped as a ripple of carries. The
release decision starts from flops: the head's test against the watermark
and the forced-release orders of the waiting singles against the head and
against each other are registered, each next value chosen from the tests
of the lanes and bounds that can take its operands' places in the next
cycle. The decisions are formed as if the release register were free, and
``output_free`` is applied last, so the coincidence unit's ready drives
only the final select. The quiet-period test and the idle bound are
registered, the idle bound with one cycle less of lag so that its value
stays ``now - IDLE_LAG``, and the saturating counters count under an
enable.

The released singles, their order, the late and forced-release counts and
``history_clear`` are those of release 1.2 in every cycle. The new registers
stand behind the sorter's root and rank gates, which are closed at idle.

Coincidence unit
~~~~~~~~~~~~~~~~

The window of at most 1,023 LSB reaches only the cycles on either side of a
single's coarse time, so each history entry is tested for the same cycle,
the cycle before or the cycle after (``a == b + 1`` checked without a carry
chain), and the fractions through two 12-bit margins, in place of a 32-bit
difference followed by a 10-bit compare. The first pending pair is found in
groups of four and its entry selected by an or tree.

``writing`` becomes a register with the value of
``|pair_pending | single_pending`` in every cycle. After an accept it is
formed from the matches themselves, because the entry that leaves the
history is either the new single's own channel, which never matches, or
entry 15. ``release_ready`` is then the and of two flops, so the or of the
pending pairs leaves the path into the sorter's held-entry, queue, payload
and release loads and the history gate's enable. The unit gives the records
of release 1.2 in every cycle.

Event buffer and link
~~~~~~~~~~~~~~~~~~~~~

The bank requests and read decisions test a registered count of unread
words against the step, in place of the difference of the next pointers,
which took ``write_now`` to the bank gates' enable flops through 27 levels.
A registered flag that is set exactly while the loss count is not zero
replaces the 32-bit test in the write decision. The ports and the bank pins
see the same values in the same cycles.

``link_ready`` selects in the same cycle whether the 64 ``link_data`` flops
hold or load, and stays so. A gate of their own for those flops was tried:
its clock leads its registers by 1.18 ns, so the gating check from
``link_ready`` had +0.321 ns at the tree stage against +0.372 ns for the
hold selects on the same flow, and the selects were kept.

Cycle figures
~~~~~~~~~~~~~

.. table:: Cycle figures of release 2.0 against 1.2

   ========================================================  ===========  ===========
   Figure                                                    Release 1.2  Release 2.0
   ========================================================  ===========  ===========
   last gate sample on ``adc_data`` to ``candidate_valid``   3            4
   sorter idle term behind the time base                     96           97
   fitter: candidate taken to output register                26           26
   fitter: cycles between starts, at least                   16           16
   walk complete after the start of a fit                    6            8
   sorter latency, input to sorted output register           6            6
   singles per channel                                       1 per 128    1 per 128
   ========================================================  ===========  ===========

The same ADC stimulus gives the same records in the same order, and each
record reaches the link one cycle later than in release 1.2, because the
channel takes one cycle more. A setting still applies at the stage that
reads it, so a configuration write that lands in the cycle in which a single
passes that stage can apply one single earlier or later than in 1.2, which
the interface document allows. No cycle count that the interface document
states moves.

The new state registers of the event buffer (the unread-word count and the
loss flag), the coincidence unit's ``writing`` and the sorter's registered
head test are reset with their unit. The sorter's registered orders, quiet
test and idle bound and the fitters' pipeline registers have no reset and
are qualified by valid bits or registers that are reset; the idle bound and
the quiet test load in every cycle in which the sorter's root gate is open.

Power
~~~~~

At the energy per cycle of release 1.2 (record power-6), 150 MHz gives
44.88 mW at full load and 7.909 mW at idle, 17.62%. The bounds of release
2.0 are 49.37 mW, 8.70 mW (1.2's energy per cycle plus 10%) and the 18% of
the specification. Power that is added at full load alone (``df``) lowers
the ratio, and power that runs in both windows (``db``: the free tree,
upsized cells on the free clock, leakage) raises it, so the ratio holds while
``db <= 0.21 + 0.22 * df`` mW, and the idle bound while ``db <= 0.79`` mW.
The new registers are all behind gates that are closed at idle, so they add
to ``df``. The walk multiply's stage gates take ``clk`` in every cycle, so
their clock pins and the free tree that reaches them add to ``db``. The measured figures are in the power record of the release.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins, macros and unit positions are those of release 1.2. The
SRAM capture registers are placed under their pins after global placement
(section Floorplan), and the tree stage removes the delay buffers on each
SRAM's own clock branch (section Clock trees). A region that held the
sorter's pass registers in 760 by 620 um at the sorter's centre was tried
and dropped: the logic that they feed is unnamed after flat synthesis and
stayed outside, and the placement missed by 0.85 ns (record measure-1).

The tree is built in the steps of section Clock trees at the new period.
The ten stage gates of the fitters join the root gates' trees, and the
first buffer of each gated tree stands beside its gate. In run route-7,
without that step, two gates drove 287 and 399 um of wire to their trees
and the spread after routing was 0.805 ns.

.. table:: ``clk`` tree, 1.2 (run route-5) against 2.0 (run route-15), extracted parasitics after repair

   ==========================================  ====================  ====================
   Figure                                      1.2 at 7.5 ns         2.0 at 6.666 ns
   ==========================================  ====================  ====================
   mean arrival, slow corner (tree stage)      2.584 ns (2.406)      2.638 ns (2.449)
   spread, slow corner (tree stage)            0.717 ns (0.420)      0.742 ns (0.660)
   mean arrival, fast corner (tree stage)      0.954 ns (0.964)      0.971 ns (0.986)
   spread, fast corner (tree stage)            0.248 ns (0.190)      0.263 ns (0.293)
   spread budget, slow and fast                0.90 and 0.45 ns      0.80 and 0.40 ns
   levels from the port to a register          12 to 17              11 to 18
   trunk and leaf buffers                      1,932 ``buf_4``,      2,071 ``buf_4``,
                                               531 ``buf_8``,        594 ``buf_8``,
                                               1 ``buf_16``          2 ``buf_16``
   delay buffers                               650                   806
   clock gates on ``clk``                      117                   143
   area of buffers and gates                   59,191 um2            67,367 um2
   tree power at full load, typical corner     13.700 mW             18.262 mW
   ==========================================  ====================  ====================

The tree's power at full load rises by 33%, against the 12.5% of the
clock frequency, with the ten stage gates of the fitters, the 16 age gates
of the channels (row F3) and their delay buffers, which run in about 120
of 128 cycles at full load. The tree of route-15 is two levels deeper than
that of route-14 (10 to 16 levels, 601 delay buffers, 17.332 mW) from the
same flow, and its extra delay buffers break the power bounds of 2.0
(record route-15). The figures come from the clock tree reports of each run's
final layout (``make clock-tree``).

Idle power
----------

At idle the block's standard cells must draw at most 18% of their power under
the sustained full-load workload. The standard cells and SRAM macros together
are held to the same 18%, and macro power is reported apart. Both windows are
measured on the final netlist at the typical corner (1.20 V, 25 C) with the
extracted parasitics of that corner.

.. table:: Power windows

   ==========  ====================  ================================================
   Window      Bench run             Span
   ==========  ====================  ================================================
   full load   ``+test=workload``    the 80 frames of the workload case, 10,240 cycles
   idle        ``+test=idle``        the stream of the idle case, 11,024 cycles of
                                     baseline noise on every channel
   ==========  ====================  ================================================

The bench prints the start and end of each window (``FIGURE workload_start_ns``
and the like). The testbench then runs on the final netlist, with every kit
cell modelled from the function in its Liberty file and without delays, and
dumps a VCD of the window alone. The timing tool reads that trace with the
extracted parasitics and reports power by group. At least 95% of the pins
must take their activity from the trace. A simulation without delays has no
glitches, so glitch power is left out of both windows.
