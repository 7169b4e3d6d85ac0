Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Rows P1 to P4 come from a second reading of the
plan, done after the first specification was written. Row P5 comes from the
idle power measured on the placed netlist. Rows P6 to P8 follow RTL freeze:
P6 comes from the worst legal phase patterns at the full rate, run through
the top-level testbench, P7 is a weakness found in testing, and P8 the setup
miss of run signoff-5. Row P9 comes from the comparison of the timing models
of release 1.0 with the block's own timing. Rows G1 to G8 come from a review
of the bank gates of release 1.2, made on the specification and the plan
alone, before their RTL was frozen. Rows T1 to T10 come from a review of the
plan of release 2.0 at 150 MHz, made on the specification with that plan
and the interface document alone. It ran while the RTL of 2.0 was written,
so its findings were applied to a written RTL, where they changed only the
documents. Rows W1 to W4 come from a review of the walk multiply's stage
gates of release 2.0, made on the merged RTL, the specification and record
power-8. The fixes of W2 and W3 are in the specification. W1 is left to a
later release, because the layout of 2.0 was built with the flop. Rows F1
to F3 are design faults found in the RTL of 2.0 after its layout, and
their fixes went into a new layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two channels of an idle fitter hit at one cycle fit to 999.6 and
       999.3 cycles; when the first single's divide ends, the fitter's
       watermark term falls back to the current cycle and the single still
       in the walk stages leaves late. The same holds for a single in the
       sorter's input queue and after a gate change.
     - serious
     - A single counts in its fitter's term from its candidate register
       until the pass that loads it has ended, the idle term uses the
       longest gate, and no entry leaves during a pass. The idle term is
       also included while the fitter holds singles, so a pulse still
       integrating is never overtaken.
     - bench run ``r1``; sorter assertion on release order
   * - R2
     - A registered ``link_ready`` cannot tell the 65 output flops whether
       the word of the current edge was taken, so a word is repeated or
       lost, or the link runs at half rate.
     - serious
     - ``link_ready`` selects hold or load of the output flops in the same
       cycle; a registered copy pops the queue, with one skid entry.
     - bench run ``link``
   * - R3
     - With one new single per pass, 16 channels exactly fill the sorter and
       20 channels lose singles.
     - serious
     - Two fitters and 16 channels; a pass admits every waiting single, one
       per fitter, which doubles the capacity.
     - bench runs ``workload`` (figure 125) and ``r3`` (cases r3 and
       order_both)
   * - R4
     - Buffer banks clocked from the write side's gate give stale reads
       after the last write; clocked from the read side's gate the first
       write after idle is lost; a walk-table write while the fitters idle
       is lost with OKAY.
     - serious
     - Each macro and its capture register have their own gate, enabled by
       any user's request for the next cycle.
     - bench runs ``link`` (drain after traffic stops under a stalled link)
       and ``walk`` (write and read-back of every walk word while idle)
   * - R5
     - A core reset clears the loaded read data and the acknowledge before
       the APB side sees the reset, so the APB side returns 0 with OKAY; an
       APB reset during a write clears address and data that the core still
       samples.
     - serious
     - Only request, acknowledge and their synchronizers are reset; the
       holding registers are not.
     - bench run ``apb_resets`` (each reset in every cycle of a read and a
       write handshake)
   * - R6
     - About 500 configuration flops on the free clock raise idle power to
       about 22% of full load.
     - serious
     - Configuration registers sit behind a gate that opens only for a bus
       write.
     - idle and full-load power on the placed netlist (run power-2) and
       from gate-level activity of the final netlist (run power-3)
   * - R7
     - Four crystals within 1.1 ns give six pairs; a search two singles back
       writes five.
     - minor
     - The search covers the seven singles before each one; a larger
       multiplicity is counted.
     - bench run ``coincidence``
   * - R8
     - With the bin limited to 31, the fraction bits keep cycling, so the
       walk repeats a step every 1,024 charge units above the top bin.
     - minor
     - The fraction saturates to all ones above the top bin.
     - model test and bench run ``coincidence``
   * - R9
     - Seven register ranks of eight 36-bit lanes are about 2,000 flops, so
       the sorter estimate of the first plan was too low.
     - minor
     - Estimate raised to about 5,200 cells and the centre region resized.
     - per-unit cell counts of the first synthesis
   * - R10
     - The SRAM read budget used the smallest clock-to-output of the table
       (5.15 ns) instead of the value with a real clock slew and load.
     - minor
     - Budget restated as about 1.45 ns of wire after 5.49 ns derated; the
       capture register stays at the macro pins.
     - SRAM read paths in the placed timing report
   * - P1
     - After a quiet period of more than 2^21 cycles the modular comparison
       with the last released single has the wrong sign, so a correct
       single is flagged late; after exactly 2^22 cycles the coarse times
       match and singles 31.5 ms apart pair.
     - serious
     - The late-flag reference and the coincidence history are invalidated
       once the watermark is more than 2,048 LSB past the last released
       time, with the clocks on until that is done.
     - bench run ``quiet``, outside the short bench set because it needs
       over seven million cycles
   * - P2
     - Eight crystals within 4 ns with a prescale of 1 give eight records
       for one single, but the coincidence unit had four cycles and no way
       to stall the sorter.
     - serious
     - Valid and ready between sorter and coincidence unit; ready stays low
       until every record of the single is written.
     - bench runs ``coincidence`` and ``overflow``
   * - P3
     - At legal full-rate traffic (fitter 0's channels at 0.1, fitter 1's at
       0.4, 16, ... 112 cycles of each frame) the plan forced out the two
       earliest held entries before loading a waiting single of 0.1, which
       then left late in every frame.
     - serious
     - A forced release takes the earliest of the held entries and the
       waiting singles, and a waiting single may leave directly.
     - bench run ``r3``; sorter unit test ``forced``
   * - P4
     - The plan's reduction to 14 channels gives 109.4 singles per 1,000
       cycles at the held per-channel rate, against a target of 125 that
       only 16 channels reach.
     - serious
     - The channel count is fixed at 16 and the outline is sized for it.
     - bench run ``workload``
   * - P5
     - The placed netlist draws 29.97% of full-load power at idle (run
       power-1). With the threshold comparison moved onto the raw sample,
       which changes no behaviour, 19.85% remains, and the 16 baseline
       accumulators clocked in every cycle draw about 2.1 mW of it.
     - serious
     - Each baseline accumulator has its own clock gate and takes one
       sample in 16, at a phase given by the channel number. Its time
       constant grows from 64 to 1,024 cycles.
     - run power-2; model tests of the baseline steps; every bench case,
       regenerated from the model
   * - P6
     - At the full rate, fitter 0's eight channels hit at 0.1 cycle of each
       128-cycle frame and fitter 1's at 16k + 2.4 cycles, with skews of
       -273 to +273 LSB that place fitter 0's singles within the window in
       reverse channel order. Forced releases let channels 5 to 7 leave up
       to 0.46 cycle late, and the search, which looked only back in time
       over the last seven singles, lost 288 of 665 pairs in 24 frames.
     - serious
     - The coincidence history holds the last released single of each
       channel and is searched in both directions of time, with the earlier
       single named first. The quiet-period test uses the latest released
       time. The bound on lateness (48 cycles) and the spacing of one
       channel's singles (96 cycles) make the search complete.
     - model tests of release orders; bench run ``order`` (the six
       patterns of the cases README, every pair record rebuilt from the
       run's release order)
   * - P7
     - The input's DC level rises by 100 codes with LOW at 40. Its first
       sample starts a pulse, every sample after the gate stays above LOW,
       and the baseline moves only in the idle state, so the channel stays
       in the done state and gives no further single until it is disabled
       and enabled again. A fall by 150 codes leaves the baseline 150 codes
       above the input for thousands of cycles.
     - serious
     - A run of out-of-range samples that lasts eight step samples
       reloads the baseline from the input and returns the channel to idle,
       at the latest with sample s + G + 127 after a step at sample s
       (specification, Baseline recovery, with the run of row F1).
     - model tests of the recovery bound for rises above LOW and HIGH and
       for falls; bench run ``recovery`` (case ``dc_step``, whose generator
       checks that a pulse just after the bound gives its single, and case
       ``recovery``, a step on every channel in mid-traffic)
   * - P8
     - The LOW register in the register bus drives the baseline adders of
       all 16 channels, so its path crosses most of the core height and then
       passes an adder and a comparator in one cycle. Run signoff-5 misses
       setup by 0.023 ns from ``low_threshold[5]`` to channel 8's baseline
       sum.
     - serious
     - Each group of four channels, each fitter and the coincidence unit
       have a copy of their settings, loaded in the cycle after a write
       through a gate of their own, and only the copy feeds their logic. A
       write takes effect one cycle later than before.
     - every bench case, with the model's timed writes in force two cycles
       after they are performed; model test of that cycle; slow-corner setup
       of the next release run
   * - P9
     - The ``clk`` pin drives 0.114 pF of wire to the tree's first buffer
       785 um away, so the block's insertion delay follows the chip's edge.
       At the slow corner the model of release 1.0 differs from the block
       by up to 80 ps on the ADC, link and scan inputs without derates, and
       with the derates its input hold is optimistic by up to 0.244 ns (run
       views-3).
     - serious
     - A clock input buffer beside the ``clk`` pin, added by ECO on the
       final database of release 1.0 (specification, Clock input buffer),
       and models whose check arcs carry the block's own derated timing,
       written at the edges that the SDC's drivers give at the pins.
     - ``make compare-views`` on the models of release 1.1; frozen check
       and goals of ``signoff/sinu_tsp_eco.toml``; clock tree report before
       and after the ECO
   * - G1
     - The plan's own figures give 40 mW at full load and 8.1 mW at idle
       (20.3%), and 0.9 mW saved in the free tree comes off both windows:
       7.2 against 39.1 mW is still 18.4%.
     - serious
     - The specification now asks for at least 1.1 mW of clock power that
       runs in both windows, or 0.9 mW of power that runs only at idle.
     - ``make power`` on the final layout of 1.2 (record power-6): 7.030
       of 39.893 mW, 17.62%, and 17.51% with the macros
   * - G2
     - The free tree's delay buffers (1.2 mW at idle) balance the units near
       the pin against the corner channels and cannot simply be dropped, so
       they alone cannot give G1's figure.
     - serious
     - The balancing delay ahead of root gates that are closed in most
       cycles moves below those gates (specification, Clock trees), and
       idle is measured after routing.
     - clock tree report by level (run route-5): 650 delay buffers, most
       below gates, drawing 0.210 mW at idle; free tree at idle 2.834 mW
       against 5.415 mW in 1.1 (power-6)
   * - G3
     - An enable launched in another tree loses the spread between trees
       as well as the gate's own lead, about 1.4 to 1.9 ns in all, and the
       plan counted only the lead.
     - minor
     - The budget in the specification counts both. The logic enables are
       accepted on their gating slack after routing, and an enable that
       fails is registered a cycle ahead.
     - gating slack in the sign-off's timing and in the clock reports;
       least gating check slack +0.216 ns after repair (run route-5)
   * - G4
     - Read as the watermark compare alone, the held-entry gate's
       ``take_head`` would miss a forced release of the head, and the head
       would leave twice while the last lane is lost.
     - serious as worded, none in the RTL
     - The specification defines ``take_head`` as any departure of the
       head lane, on its time or forced, which is what the RTL's
       ``take & ~|take_queue`` gives.
     - bench run ``workload`` (80 forced releases), ``order_both`` and the
       sorter bench's ``forced`` run
   * - G5
     - A candidate gate behind the accumulator gate adds a gate and about
       three levels of buffers at the corner channels, which set the
       insertion delay, and every other branch would need the same delay.
     - minor
     - The channels' start and candidate gates take ``clk``, with the
       accumulator gate's condition ``state[1]`` in their enables.
     - clock tree report, insertion delay and delay buffers against
       release 1.1 (run route-5: mean 2.584 against 2.539 ns at the slow
       corner, spread 0.717 against 0.663 ns)
   * - G6
     - The fitters' banks, about 6 mW at full load, stay on their root gates
       only because idle is bound as a share of full load.
     - minor
     - None in release 1.2. With them gated, full load would come to about
       34 mW and idle would have to fall to 6.1 mW, which the free tree
       cannot give.
     - record power-5 gives the banks and their power
   * - G7
     - ``state_next[1]`` was named without its meaning. If it missed the
       sample that finishes a pulse, a pulse with a gate of one sample
       would accumulate nothing.
     - minor
     - The specification says that the bit is set when the next state is
       GATE or EDGE, whose sample is accumulated in the following cycle,
       which covers the finishing sample. The RTL's condition is that of
       release 1.1.
     - every bench run that checks charge and fit sums, unchanged from
       release 1.1
   * - G8
     - The Clocks, Clock trees and Timing closure sections still put the
       held sample on the free clock, counted 60 gates and let the ECO
       buffer clock gate outputs.
     - minor
     - Those sections are brought in line with the bank gates.
     - this document
   * - T1
     - At 6.666 ns one LSB is 6.51 ps, so the largest ``WINDOW`` of 546 LSB
       is 3.554 ns, below the 4 ns of the requirements. A window of 4 ns
       needs 614 LSB.
     - serious
     - Not fixed in release 2.0. The testbench, which is locked, checks the
       clamp at 546 (``window above the limit``), so a clamp of 614 LSB
       would fail it. The item is pending with this cause.
     - ``signoff/pending``; the bench's register checks
   * - T2
     - The plan built the single's key of the oldest-time search from the
       tail's copy of Tc plus 24, an upper bound of the single's time, so a
       candidate above T could win and a single could arrive below the
       watermark.
     - minor
     - The text was incomplete: the key is the tail's Tc plus 24 plus
       ``floor(delta / 1024)``, which is ``floor(T / 1024) + 24``, exact as
       in release 1.2. The specification says so.
     - locked bench (order cases, sorter's release-order assertion)
   * - T3
     - A pulse with G = 1 goes from idle to done on its first sample, so
       ``state[1]`` would never be set, the accumulator gate would not open
       and the pulse would give no single.
     - minor
     - The state register runs one sample behind the sample register and
       holds edge or gate in the cycle in which the first sample is
       accumulated, also for G = 1, so the gate opens. The specification
       states the sequence and that this enable is the or of two flops.
     - none: no case of the locked bench uses G = 1 (Open weaknesses)
   * - T4
     - The gate-enable budget took a lead of 0.5 ns for a gate's clock over
       its registers, while delay buffers below a gate lengthen it (1.18 ns
       for a trial gate on the link's data flops).
     - moderate
     - Each gate's enable is judged on its own gating check, per gate in the
       tree stage's clock report and in the sign-off.
     - clock reports of the tree stage; sign-off timing
   * - T5
     - The budgets said that the held-sample and history gates' enables are
       computed a cycle ahead into flops, which would open both gates one
       edge late.
     - minor
     - The sentence is removed. Both enables pass through logic, as the unit
       sections state.
     - this document
   * - T6
     - The SRAM read margin was given without the derate, and the cost of
       clocking the macros early was not counted against their input paths.
     - moderate
     - The specification gives the derated margin (0.38 to 0.51 ns after
       setup) and the inputs' slack on the layout of 1.2 (over 1 ns). The
       inputs are timed as their own path class.
     - record measure-1; ``flow/path_classes.tcl`` (class ``sram_input``)
   * - T7
     - The reset of the new state registers was not stated: an unread count
       kept through a core reset would replay records.
     - moderate
     - The specification lists them: the unread count, the loss flag,
       ``writing`` and the head test are reset with their unit.
     - locked bench (resets in mid-traffic); reset x-check
   * - T8
     - The power margins of the new grade were not derived, and power that
       runs in both windows raises the idle ratio.
     - moderate
     - The specification gives the rule ``db <= 0.21 + 0.22 * df`` mW and
       the bounds.
     - ``make power`` on the final layout
   * - T9
     - Figures still at 7.5 ns: 7.32 ps a LSB, 15.7 ms, 7.7 us, the
       window's 3.999 ns, and ``clk`` at 7.5 ns in the interface.
     - minor
     - Updated.
     - this document, the interface document
   * - T10
     - "No port sees a change" is not exact: records reach the link one
       cycle later, and a setting written while a single passes its stage
       can apply one single earlier or later than in 1.2.
     - minor
     - Reworded. The interface allows a setting to apply at its stage.
     - this document
   * - W1
     - A fit loads ``offset_held`` in its fourth cycle, and the next fit
       reloads it in its own fourth cycle, at least 16 cycles later, because
       a start waits for the second half of the running divide. Bit 0 of
       ``offset_held`` therefore still holds the fit's parity when the
       rounding reads it in the seventh cycle, and ``offset_odd`` only
       repeats it, one flop in each fitter that serves no function.
     - minor
     - Read ``offset_held[0]`` in the rounding and remove ``offset_odd``.
       The Bank gates section then says that the rounding reads the parity
       from the held offset. Not applied in release 2.0, whose layout was
       built with the flop. The Bank gates table now names each stage's
       registers.
     - locked bench (every run that checks corrected times)
   * - W2
     - The Power section of Timing at 150 MHz counts every new register as
       power at full load alone, but the ten stage gates take ``clk`` in
       every cycle, so their clock pins and the free tree that reaches them
       run in both windows. In trial B of record power-8 they add 0.128 mW
       at idle. Against 1.2's energy per cycle, trial B's 46.839 and
       8.132 mW give ``df`` = 1.736 mW and ``db`` = 0.223 mW, within the
       rule's 0.59 mW, so the ratio of 17.36% is met with about 0.37 mW of
       power in both windows to spare, or 0.30 mW at idle alone.
     - minor
     - The sentence counts the bank gates' clock pins in ``db``. None
       needed in the RTL.
     - ``make power`` on the final layout; record power-8 (estimate at
       global route) until then
   * - W3
     - The Clocks section says that a root gate's enable flop drives its
       gate alone. Each fitter's ``clock_enable`` now also feeds the five
       stage gates' enables, as the sorter's and the coincidence unit's
       feed their bank gates and ready outputs.
     - minor
     - The section names the bank gates' enables as the other loads that a
       root gate's enable flop may drive. Each gate is judged on its own
       gating check (row T4). At the tree stage of trial B no gate had less
       than +1.24 ns, and the stage gates had +3.26 ns or more.
     - gating checks of the tree stage (record power-8) and of the sign-off
   * - W4
     - Whether ``clock_enable`` in a stage gate's enable can add or remove
       a load. It is loaded from ``|stage`` among other terms, so it is set
       in every cycle that follows one with a stage bit set, and
       ``stage[4]`` to ``stage[8]`` are never set without it. The term
       changes no load in ``func``. In scan capture the stage bits hold
       shifted values, and the term makes each gate pass only the edges
       that a gate behind the root gate would.
     - none
     - None needed. The term keeps the rule of the Bank gates section for
       scan capture.
     - locked bench (each fit loads every stage in its own cycle)
   * - F1
     - The level steps by 62 codes with noise of +-30 and LOW at 40, so
       about one sample in seven lies within LOW of the old baseline. Each
       such sample returns the channel from done to idle, the next one
       starts a pulse, and a sample within LOW ended the run of consecutive
       out-of-range samples. The channel gave a single about every 23
       cycles for as long as the level held, and its baseline never moved.
     - serious
     - A run ends only at a step sample whose interval of 16 samples was
       wholly in range (or at a spaced pulse, row F3), and a pulse that
       starts inside a run counts as out of range. Every locked case keeps
       its records.
     - model tests of the run (``tests/test_model.py``); extra bench runs
       ``dark_step``, ``channel_steps`` and ``held_levels``; every locked
       case
   * - F2
     - A core reset that falls just after the edge of a walk SRAM write
       cleared ``bus_access`` at once, which moved the macro's address,
       enable and write inside its hold window after the edge, so the data
       could be written to another word. The clock gate's enable, also
       cleared at once, could change as its latch closed.
     - serious
     - Every register whose output reaches a walk SRAM's inputs or its
       gate's enable is reset from a clocked copy of the core reset, at a
       clock edge (specification, Resets).
     - extra bench run ``walk_reset_edge``; ``make macro-reset`` on the
       netlist
   * - F3
     - Legal full-rate pulses with a gate of 64 samples, one every 128
       cycles on each channel, rise to 1,000 and fall with a time constant
       of 30 samples, so each tail stays above LOW (40) until 39 samples
       after its gate. With the run of row F1 the run begun by a tail was
       still in progress when the next pulse started, that pulse counted as
       out of range, and the eighth step sample of the run fell in its
       gate. The baseline was reloaded from a pulse sample and the pulse
       dropped, on 6 of 16 channels for 39 of every 40 pulses.
     - serious
     - A pulse that starts long enough after the channel's previous pulse
       start (row F4) is spaced: it ends any run and is in range. Legal
       traffic has only spaced pulses and is never reloaded (specification,
       Baseline recovery). Each channel counts the samples after a start on
       a clock gate of its own.
     - model tests of legal traffic at every step phase and of held levels;
       extra bench runs ``full_rate_tails`` and ``held_levels``; every
       locked case
   * - F4
     - Legal full-rate pulses of heights 1,000, 1,000, 1,000 and 2,000 in
       turn, one every 128 cycles, LOW 40, HIGH 900 and a gate of 64
       samples. A 1,000 pulse first exceeds LOW at its second sample and a
       2,000 pulse at its first, so the 2,000 pulse started 127 samples
       after the pulse before it. With the spacing of 128 of row F3 it was
       not spaced, joined the run begun by the tail before it and was
       dropped by a reload from one of its own samples. The baseline then
       stayed about 430 above the input, and 4 to 6 channels gave 30 to 38
       singles of 40, most of them with a wrong charge.
     - serious
     - A pulse is spaced from 120 samples after the previous start. The
       fit times a crossing at most 8 cycles before the first edge sample,
       so the first samples of legal pulses come more than 120 samples
       apart (specification, Baseline recovery). Returning levels of
       period 120 to 127, reloaded before, now count as legal traffic.
     - model tests of 1,000 and 2,000 pulses at every step phase and of
       random heights from 150 to 2,000; extra bench run
       ``mixed_heights``; every locked case

Open weaknesses
---------------

The following were found while building and testing the design and are not
fixed.

- A reload takes the baseline from one sample. When a new level's samples
  spread over more than LOW about their mean, a reload from a sample near
  the edge of that spread leaves samples beyond LOW, which start pulses
  until a later run reloads from a better sample or the idle updates move
  the baseline. In the model test of row F1 (a step of 62 codes with noise
  of +-30, gate 16), the channel gives 44 singles, the last one 1,483
  cycles after the step.

- A held level whose pulses come 120 or more samples apart, each with fewer
  than 113 out-of-range samples after it, is handled as legal traffic and
  never reloaded (specification, Baseline recovery). In the model, a level
  62 codes up with noise of +-10 that returns to 36 codes up once in 64
  samples, with a gate of 64 samples, gives a single every 128 cycles for
  as long as it lasts, where it was reloaded before row F3. With a gate of
  16 samples the same level is reloaded.

- The repair at global routing reads placement estimates, because the
  router's route updates during repair stopped a run with a heap underflow
  (GRT-0183). Setup then reads -0.55 ns at global routing, and the ECO
  needed two rounds on the extracted design to close it in release 1.1
  and three in release 1.2 (-0.43 ns at global routing, run route-5),
  whose second round left a hold miss of 3 ps on an SRAM data input after
  its reroute.

- At full load the sorter's eight lanes fill, so forced releases are normal
  (80 in the 10,240 cycles of the workload run). They kept the time order
  there, but a single that waits in its fitter's queue while later singles
  fill the sorter leaves late, by less than 48 cycles. Such a single is
  flagged and counted, and its pairs are kept. When more than eight singles
  fall in one window, which seven pairs a single writes depends on the
  release order.
- The coincidence window reaches 3.554 ns at 6.666 ns, below the 4 ns of
  the requirements (row T1), because the locked testbench holds the
  ``WINDOW`` clamp at 546 LSB.
- No case of the locked testbench uses a gate of one sample (G = 1). The
  extra bench (``tests/sinu_tsp_extra_tb.sv``) sends every pulse with a gate
  of one sample and checks each single's time, so the accumulator gate's
  enable of release 2.0 (row T3) is run there, but a release counts the
  locked bench alone.
- The tree stage moves an enable flop with its clock gate only when the
  flop's output drives the gate alone, but scan stitching puts the next
  flop's scan input on every such net. In the scan netlist of route-7, 61
  gates are enabled from a flop and none of those flops drives its gate
  alone, so none moved. The gating checks pass without the move (+1.08 ns
  least on route-6).
- Route-15 meets hold by +0.031 ns at the fast corner, with the ``clk``
  spread at 0.742 of 0.80 ns and 108.4 ps of the 150 ps clock slew limit
  used (records route-15 and signoff-17). Route-14, from the same flow,
  met hold by +0.009 ns with 144.0 ps of slew and one net at 298.2 of
  300 fF, so these margins move by tens of picoseconds from one placement
  to the next.
- The ``clk`` tree of route-15 is two levels deeper than route-14's and
  has 806 balancing delay buffers against 601. Full-load power is 50.180 mW
  against the bound of 49.37 mW, idle 9.021 mW against 8.70 mW, and
  ``power_mw`` 18.668 mW against its goal of 18.29 mW, while route-14 gave
  49.351, 8.510 and 18.082 mW (records route-15, signoff-16 and
  signoff-17). The three misses are on the pending list. The age counts
  of rows F3 and F4 run in about 120 of 128 cycles at full load, each on a
  gate with six balancing delay buffers. A count of step samples with the
  start's phase would give the same spacing test on the baseline gate's
  clock, without a gate of its own, and was not built.
- The extra bench run ``mixed_heights`` gives every channel the same
  order of heights (1,000, 1,000, 1,000, 2,000) in the same frames, so it
  meets every step phase in that one order only, and it checks times
  within 8 cycles only. Random heights from 150 to 2,000 are covered by
  the model tests alone.
- A record that arrives in the cycle in which a loss record is written is
  dropped and counted in the next loss record, so the end of an overflow
  gives a short run of loss records with a count of 1 (the overflow run
  shows five).
- The mutant check of the sign-off on the RTL of commit 84e525d (the
  mended RTL of rows F1 to F4), with the extra bench and its run
  ``mixed_heights``, catches 26 of 30 mutants over all modules (86.7%,
  bar 85%) and 13 of 20 in control logic (65%, bar 70%), one proved
  equivalent in each draw. The locked bench alone, which is what binds at
  a release, catches 24 of 30 (80%) and 9 of 20 (45%) (run signoff-17).
  Coverage is 100% of lines and 99.2% of branches (run signoff-17). The
  control bar is on the pending list.
  Three control mutants of the age count and run of row F3 survived the
  extra bench of signoff-16 and are caught by its runs ``long_tails``,
  ``close_pulses`` and ``reload_spacing``. The survivors are listed in the
  table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Reason
   * - the core side's test of its own acknowledge before it starts an
       access (all)
     - Without the test the access is repeated until the request falls,
       with the same address and data. A repeated write stores the same
       value and a repeated read answers within the same APB access. Only
       a counter cleared while it counts would show it, and the interface
       does not fix the cycle of an access closely enough to judge that.
   * - a node of the sorter's compare tree in the first rank's swap (all)
     - Found in release 2.0's compare trees, whose rare time orders the
       locked bench does not reach. No test of the extra bench has caught
       it.
   * - a node of the sorter's quiet-period test (all)
     - Of the same kind as the three of the control draw below.
   * - the coincidence unit's cycle test of an older history entry (all)
     - The same kind of rare time order. No test has caught it.
   * - ``|stage`` held at 0 in fitter 1's root gate enable (control)
     - A fit starts only from a valid candidate, which sets the oldest-time
       search busy in the next cycle, and the search stays busy through
       every stage until ``tail_valid`` takes over. The term decides alone
       only in the cycles between ``rst_n`` falling and the clocked reset,
       in which the stages are cleared anyway.
   * - three nodes of the sorter's quiet-period test (control)
     - No legal traffic brings them to a record, as given below the table.
   * - the inside flag of fitter 0's oldest-time search, channel 14's
       baseline step enable and the register bus's root gate enable, each
       without its reset (control)
     - Each is on the free clock and loaded in every cycle from flops that
       are in reset, so it holds its reset value from the second clock edge
       of a reset of the specified length.

The three mutants in the sorter's quiet-period test of the control draw
are each at one node of the compare tree, and no legal traffic can bring
them to a record:

- The equality of bit 28, or of bits 27:26, held true in the order of the
  watermark against the last release. The order comes out wrong only once
  the watermark has crossed a multiple of 2^28 or 2^26 LSB just above the
  release while its lower bits are still below the release's. The clear
  then waits until those bits catch up, at most 2^18 cycles, or until the
  next release becomes the reference. Every single released meanwhile lies
  above the watermark and so more than 2,048 LSB after every history entry
  and the late-flag reference, and the wait stays well inside the 2^20
  cycles after which the coincidence unit drops an entry itself. Only the
  sorter's root clock shows it, since it stays on and takes the first
  single after the gap one cycle earlier, which the interface leaves free.
- The order of bits 7:0 inverted in the near test. This clears the history
  when the watermark lies 0 to 255 LSB above the last release within the
  same 256 LSB. The watermark does not fall after a release, because a new
  candidate's bound lies at or above the idle bound and a fitted single at
  or above its candidate's bound, and it lies above the released time. A
  bound from the time base or a candidate is a whole cycle and cannot fall
  in that range. A bound with a fraction is the time of a single in a
  fitter's output register or the input queue, and in every cycle in which
  it has reached the watermark register that single is in a pass or held,
  or the release register is full, so the clear waits until that single has
  left and become the reference itself.

The branch not taken is the ``test_mode`` bypass of the reset synchronizer.
Four mutants of the baseline reload (channels 2, 7 and 10) are reached only
by the recovery run, which catches each of them. The bench's twelve runs
took 7.4 s of simulation together at commit 0e7f0d3, against the sign-off's
limit of 40 s.
