import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import tsp_model as model


def configuration(low=32, high=512, gate=8, enable=0xFFFF):
    setup = model.Configuration()
    setup.low = low
    setup.high = high
    setup.gate = gate
    setup.channel_enable = enable
    return setup


def run_channel(samples, setup, first=None):
    channel = model.Channel(0, samples[0] if first is None else first)
    candidates = []
    for cycle, sample in enumerate(samples):
        candidate = channel.step(sample, cycle, setup)
        if candidate:
            candidates.append(candidate)
    return channel, candidates


def single(time, channel, charge=100, nofit=False):
    return model.Single(time, channel, charge, nofit, time // 1024)


# fit

def test_fit_straight_edge():
    # y = 100 + 200 t crosses zero at t = -0.5
    assert model.fit(3, 900, 1300) == (-512, False)


def test_fit_truncates_toward_zero():
    # y = 100 + 150 t gives -682.67 LSB, and y = 10, 10, 100 gives +113.78
    assert model.fit(3, 750, 1050) == (-682, False)
    assert model.fit(3, 120, 210) == (113, False)


def test_fit_needs_two_samples():
    assert model.fit(0, 0, 0) == (0, True)
    assert model.fit(1, 300, 0) == (0, True)


def test_fit_needs_positive_denominator():
    assert model.fit(2, 200, 100) == (0, True)
    assert model.fit(2, 400, 100) == (0, True)


def test_fit_negative_clamp():
    # y = 7, 8 crosses at -7 cycles and stays inside, y = 8, 9 reaches -8
    assert model.fit(2, 15, 8) == (-7168, False)
    assert model.fit(2, 17, 9) == (-8192, False)
    assert model.fit(2, 21, 11) == (-8192, False)


def test_fit_positive_clamp():
    # Edge heights are always positive, so this crossing at +9 cycles needs
    # sums that the front end never produces (y = -9, -8).
    assert model.fit(2, -17, -8) == (8191, False)


# walk correction

def walk_word(offset, slope):
    return (slope & 0xFFFF) << 16 | (offset & 0xFFFF)


def test_walk_shift_zero():
    word = walk_word(-40, 300)
    assert model.walk_bin(20, 0) == 20
    assert model.walk_fraction(20, 0) == 0
    assert model.walk_correction(20, 0, word) == -40
    assert model.walk_bin(40, 0) == 31
    assert model.walk_fraction(40, 0) == 0xFFFF
    assert model.walk_correction(40, 0, word) == 260


def test_walk_shift_fifteen():
    # 100000 = 3 * 32768 + 1696, fraction 3392, 1000 * 3392 / 65536 = 51.76
    assert model.walk_bin(100000, 15) == 3
    assert model.walk_fraction(100000, 15) == 3392
    assert model.walk_correction(100000, 15, walk_word(-100, 1000)) == -48


def test_walk_flat_above_top_bin():
    word = walk_word(50, -2000)
    assert model.walk_fraction(8191, 8) == 65280
    assert model.walk_correction(8191, 8, word) == -1942
    for charge in (8192, 9000, 262143):
        assert model.walk_bin(charge, 8) == 31
        assert model.walk_fraction(charge, 8) == 0xFFFF
        assert model.walk_correction(charge, 8, word) == -1950


def test_round_half_even_ties():
    assert model.round_half_even(32768, 16) == 0
    assert model.round_half_even(98304, 16) == 2
    assert model.round_half_even(-32768, 16) == 0
    assert model.round_half_even(-98304, 16) == -2
    assert model.round_half_even(32769, 16) == 1
    assert model.round_half_even(-32769, 16) == -1


def test_walk_rounds_half_to_even():
    # charge 128 at shift 8 gives the fraction 32768, exactly half of the slope
    assert model.walk_fraction(128, 8) == 32768
    assert model.walk_correction(128, 8, walk_word(10, 1)) == 10
    assert model.walk_correction(128, 8, walk_word(10, 3)) == 12
    assert model.walk_correction(128, 8, walk_word(10, -3)) == 8


def test_walk_clamps():
    assert model.walk_correction(9000, 8, walk_word(8000, 32767)) == 8191
    assert model.walk_correction(9000, 8, walk_word(-8000, -32768)) == -8192
    assert model.walk_correction(9000, 8, walk_word(8000, 191)) == 8191
    assert model.walk_correction(9000, 8, walk_word(8000, 189)) == 8189


# corrected time

def test_corrected_time():
    assert model.corrected_time(1000, -300, 100, -50) == 1023650


def test_time_field_wraps():
    assert model.single_record(single(-512, 0)) & model.TIME_MASK == 0xFFFFFE00
    late_start = (1 << 22) - 1
    time = model.corrected_time(late_start, 2000, 0, 0)
    assert model.single_record(single(time, 0)) & model.TIME_MASK == 976


def test_single_of_uses_channel_tables():
    setup = model.Configuration()
    setup.walk_shift = 4
    setup.skew[11] = -30
    setup.walk[1][3 << 5 | 2] = walk_word(7, 0)
    candidate = model.Candidate(11, 500, 563, 3, 900, 1300, 40)
    assert model.single_of(candidate, setup) == model.Single(500 * 1024 - 512 + 30 - 7, 11, 40, False, 500)
    setup.walk[1][3 << 5 | 2] = None
    with pytest.raises(ValueError):
        model.single_of(candidate, setup)


# channel front end

def test_baseline_steps_once_a_period():
    channel, candidates = run_channel([310] * 16, configuration(), first=300)
    assert candidates == []
    assert channel.baseline == 19210
    channel.step(310, 16, configuration())
    assert channel.baseline == 19220


def test_baseline_step_phase_follows_channel():
    channel = model.Channel(5, 300)
    channel.step(310, 4, configuration())
    assert channel.baseline == 19200
    channel.step(310, 5, configuration())
    assert channel.baseline == 19210
    channel.step(310, 21, configuration())
    assert channel.baseline == 19220


def test_disabled_channel_loads_sample_on_its_steps():
    samples = [100, 900, 2000, 50] + [50] * 13
    channel, candidates = run_channel(samples[:16], configuration(enable=0))
    assert candidates == []
    assert channel.baseline == 100 * 64
    assert channel.state == model.IDLE
    channel.step(samples[16], 16, configuration(enable=0))
    assert channel.baseline == 50 * 64


def test_pulse_edge_gate_and_done():
    samples = [100, 150, 300, 500, 700, 400, 300, 200, 150, 140, 120, 100]
    channel, candidates = run_channel(samples, configuration())
    assert candidates == [model.Candidate(0, 1, 8, 3, 650, 1000, 1900)]
    assert channel.state == model.IDLE
    assert channel.baseline == 6400


def test_threshold_boundaries():
    # y = LOW starts nothing, y = HIGH is still an edge sample, y = LOW ends done
    samples = [100, 132, 612, 700, 500, 300, 200, 150, 150, 140, 132]
    channel, candidates = run_channel(samples, configuration())
    assert candidates == [model.Candidate(0, 2, 9, 1, 512, 0, 1952)]
    assert channel.state == model.IDLE
    assert channel.baseline == 6400


def test_done_waits_below_low():
    samples = [100, 150, 300, 500, 700, 400, 300, 200, 150, 140, 133, 150]
    channel, candidates = run_channel(samples, configuration())
    assert len(candidates) == 1
    assert channel.state == model.DONE


def test_edge_holds_six_samples():
    samples = [100] + [150 + 20 * k for k in range(8)]
    _, candidates = run_channel(samples, configuration())
    assert candidates[0].count == 6
    assert candidates[0].sum_y == sum(50 + 20 * k for k in range(6))
    assert candidates[0].sum_ty == sum(k * (50 + 20 * k) for k in range(6))
    assert candidates[0].charge == sum(50 + 20 * k for k in range(8))


def test_start_above_high_has_no_edge():
    samples = [100, 700, 900, 500, 300, 200, 150, 160, 170]
    _, candidates = run_channel(samples, configuration())
    assert candidates[0][3:6] == (0, 0, 0)
    assert candidates[0].start == 1


def test_gate_of_one_sample():
    _, candidates = run_channel([100, 200, 300, 100, 240], configuration(gate=1))
    assert candidates == [model.Candidate(0, 1, 1, 1, 100, 0, 100), model.Candidate(0, 4, 4, 1, 140, 0, 140)]


def test_negative_charge_is_zero():
    _, candidates = run_channel([1000, 1040, 0, 0, 0], configuration(gate=4))
    assert candidates[0].charge == 0


def test_gate_fixed_at_pulse_start():
    quiet = 100 | 100 << 12
    pulse = 300 | 300 << 12
    stretches = [(4, quiet), (1, pulse), (30, quiet)]
    changes = [(57, model.ADDRESS_GATE, 1)]
    candidates = model.front_end(stretches, 50, configuration(gate=16, enable=3), changes)
    assert [(c.channel, c.start, c.finish) for c in candidates] == [(0, 54, 69), (1, 54, 69)]
    candidates = model.front_end(stretches, 50, configuration(gate=16, enable=3), [(54, model.ADDRESS_GATE, 1)])
    assert [(c.channel, c.finish) for c in candidates] == [(0, 55), (1, 55)]



# baseline recovery

def recovery(level, step, gate, phase):
    samples = [level] * phase + [level + step] * (gate + 200)
    channel = model.Channel(0, level)
    setup = configuration(low=40, high=500, gate=gate)
    candidates = []
    for cycle, sample in enumerate(samples):
        if channel.step(sample, cycle, setup):
            candidates.append(cycle)
        if channel.state == model.IDLE and channel.baseline == 64 * sample and cycle >= phase:
            return cycle - phase, candidates
    raise AssertionError("no reload")


@pytest.mark.parametrize("step", [41, 480, 501, 2000])
@pytest.mark.parametrize("gate", [1, 64])
def test_rise_reloads_within_bound(step, gate):
    cycles = [recovery(300, step, gate, phase)[0] for phase in range(16, 32)]
    assert max(cycles) == gate + 127
    assert min(cycles) == gate + 112
    assert all(len(recovery(300, step, gate, phase)[1]) == 1 for phase in range(16, 32))


@pytest.mark.parametrize("step", [-41, -300])
def test_fall_reloads_within_bound(step):
    cycles = [recovery(300, step, 64, phase)[0] for phase in range(16, 32)]
    assert (min(cycles), max(cycles)) == (112, 127)
    assert all(recovery(300, step, 64, phase)[1] == [] for phase in range(16, 32))


def test_fall_holds_baseline_until_reload():
    samples = [300] * 16 + [200] * 112
    channel, _ = run_channel(samples, configuration(low=40))
    assert channel.baseline == 300 * 64
    assert channel.out_of_range == 7
    channel.step(200, 128, configuration(low=40))
    assert (channel.baseline, channel.out_of_range) == (200 * 64, 0)


def test_sample_within_low_keeps_run():
    # the dip at 116 returns the channel to idle, the next sample starts a pulse inside the run, and
    # the eighth interval of the run reloads at 144
    samples = [300] * 16 + [380] * 100 + [340] + [380] * 150
    channel = model.Channel(0, 300)
    setup = configuration(low=40, gate=8)
    starts = []
    for cycle, sample in enumerate(samples):
        candidate = channel.step(sample, cycle, setup)
        if candidate:
            starts.append(candidate.start)
        if cycle == 116:
            assert channel.state == model.IDLE
        if cycle == 143:
            assert (channel.state, channel.baseline, channel.out_of_range) == (model.DONE, 300 * 64, 7)
        if cycle == 144:
            assert (channel.state, channel.baseline, channel.out_of_range) == (model.IDLE, 380 * 64, 0)
    assert starts == [16, 117]


def test_quiet_interval_ends_run():
    # 16 samples in range up to a step sample end the run, so the next pulse is handled as a first one
    samples = [300] * 16 + [380] * 40 + [300] * 40 + [380] * 20
    channel = model.Channel(0, 300)
    setup = configuration(low=40, gate=8)
    for cycle, sample in enumerate(samples):
        channel.step(sample, cycle, setup)
        if cycle == 79:
            assert channel.out_of_range == 3
        if cycle == 95:
            assert (channel.out_of_range, channel.run_seen) == (0, False)
        if cycle == 96:
            assert (channel.state, channel.chained) == (model.EDGE, False)


def test_pulse_inside_run_counts_out_of_range():
    # one sample in 16 within LOW, never a step sample, returns the channel to idle between pulses
    samples = [300] * 16 + [300 if k % 16 == 8 else 380 for k in range(400)]
    channel = model.Channel(0, 300)
    setup = configuration(low=40, gate=8)
    for cycle, sample in enumerate(samples):
        channel.step(sample, cycle, setup)
        if channel.baseline == 380 * 64:
            break
    # the run starts after the second pulse's gate at 33, and its eighth interval ends at 160
    assert cycle == 160


def test_noisy_level_is_followed():
    # a step of 62 with noise of +-30 leaves about one sample in seven within LOW of the old baseline
    import random
    generator = random.Random(25)
    setup = configuration(low=40, high=400, gate=16)
    samples = [200] * 64 + [262 + generator.randint(-30, 30) for _ in range(20000)]
    channel, candidates = run_channel(samples, setup)
    # without the run across pulses, this input gave a single every 23 cycles for good
    assert len(candidates) < 100
    assert max(c.start for c in candidates) < 64 + 4000
    assert abs((channel.baseline >> 6) - 262) <= 10


def test_long_tail_after_gate_is_kept():
    # 112 samples above LOW after the gate never reach eight step samples in a row
    samples = [300] * 16 + [400] * (8 + 112) + [300] * 4
    for phase in range(16):
        channel = model.Channel(0, 300)
        setup = configuration(low=40, gate=8)
        for cycle, sample in enumerate([300] * phase + samples):
            channel.step(sample, cycle, setup)
        assert channel.state == model.IDLE
        assert channel.baseline == 300 * 64


def tail_pulse():
    # rises by 150 a sample to 1,000, then falls with a time constant of 30 samples
    import math
    rise = [150 * (k + 1) for k in range(6)] + [1000]
    return rise + [round(1000 * math.exp(-k / 30)) for k in range(1, 122)]


@pytest.mark.parametrize("phase", range(16))
def test_full_rate_tails_never_reload(phase):
    # a gate of 64 samples, a tail above LOW until 39 samples after it and one pulse every 128 cycles
    shape = tail_pulse()
    assert (shape[63], max(k for k, y in enumerate(shape) if y > 40), shape[127]) == (150, 102, 18)
    samples = [200] * (64 + phase) + [200 + y for _ in range(40) for y in shape] + [200] * 256
    channel = model.Channel(0, 200)
    setup = configuration(low=40, high=400, gate=64)
    starts = []
    baselines = set()
    for cycle, sample in enumerate(samples):
        candidate = channel.step(sample, cycle, setup)
        if candidate:
            starts.append(candidate.start)
        baselines.add(channel.baseline >> 6)
    assert starts == [64 + phase + 128 * f for f in range(40)]
    # the tail samples within LOW move the baseline by up to 23, and a reload would move it by more than LOW
    assert min(baselines) == 200
    assert max(baselines) <= 225


def edge_pulse(height, length=128, lead=0.15):
    # crosses the baseline lead samples before its first sample, rises linearly for 5 samples and falls
    # with a time constant of 30 samples
    import math
    shape = []
    for k in range(length):
        t = k + lead
        shape.append(round(height * t / 5 if t <= 5 else height * math.exp(-(t - 5) / 30)))
    return shape


def mixed_height_singles(heights, phase, lead=0.15):
    samples = [200] * (64 + phase)
    for height in heights:
        samples += [200 + y for y in edge_pulse(height, lead=lead)]
    samples += [200] * 256
    channel = model.Channel(0, 200)
    setup = configuration(low=40, high=900, gate=64)
    candidates = []
    baselines = set()
    for cycle, sample in enumerate(samples):
        candidate = channel.step(sample, cycle, setup)
        if candidate:
            candidates.append(candidate)
        baselines.add(channel.baseline >> 6)
    return candidates, baselines


@pytest.mark.parametrize("phase", range(16))
def test_mixed_heights_never_reload(phase):
    # a 1,000 pulse first exceeds LOW at its second sample and a 2,000 pulse at its first, so a 2,000
    # pulse after a 1,000 one starts 127 samples after it
    assert edge_pulse(1000)[:6] == [30, 230, 430, 630, 830, 995]
    assert edge_pulse(2000)[:2] == [60, 460]
    heights = [1000, 1000, 1000, 2000] * 10
    candidates, baselines = mixed_height_singles(heights, phase)
    assert len(candidates) == len(heights)
    # tail samples within LOW lift the baseline by up to 27, which can delay a start by one sample
    assert all(0 <= c.start - 64 - phase - 128 * k <= 2 for k, c in enumerate(candidates))
    assert min(baselines) == 200 and max(baselines) < 240
    charges = {1000: sum(edge_pulse(1000)[1:65]), 2000: sum(edge_pulse(2000)[:64])}
    assert all(0 <= charges[height] - c.charge < 64 * 40 for height, c in zip(heights, candidates))


def test_random_heights_never_reload():
    # heights from 150 to 2,000 and a random lead of the crossing, at every step phase
    import random
    generator = random.Random(32)
    for trial in range(48):
        heights = [generator.randint(150, 2000) for _ in range(40)]
        candidates, baselines = mixed_height_singles(heights, trial % 16, lead=generator.random())
        assert len(candidates) == len(heights)
        assert min(baselines) == 200 and max(baselines) < 240


@pytest.mark.parametrize("gate, tail, spacing", [(1, 112, 128), (4, 112, 128), (15, 112, 128), (16, 100, 128),
                                                 (32, 95, 128), (48, 79, 128), (64, 63, 128), (64, 17, 128),
                                                 (64, 31, 129), (17, 112, 143)])
def test_legal_traffic_never_reloads(gate, tail, spacing):
    # each pulse's tail stays above LOW for the given number of samples after its gate, and the
    # baseline carries noise within LOW
    import random
    for phase in range(16):
        generator = random.Random(phase)
        samples = [200 + generator.randint(-10, 10) for _ in range(64 + phase)]
        for _ in range(30):
            samples += [700] * gate + [260] * tail
            samples += [200 + generator.randint(-10, 10) for _ in range(spacing - gate - tail)]
        samples += [200] * 256
        channel, candidates = run_channel(samples, configuration(low=40, high=400, gate=gate), first=200)
        assert [c.start for c in candidates] == [64 + phase + spacing * f for f in range(30)]
        assert abs((channel.baseline >> 6) - 200) <= 10


def test_pulse_after_spacing_ends_run():
    # the tail of the pulse at 16 begins a run at 24; the pulse at 136 starts 120 samples after it,
    # ends the run and is in range, while one at 135 would have been out of range
    for start, chained in [(136, False), (135, True)]:
        samples = [300] * 16 + [400] * 8 + [380] * 100 + [300] * (start - 124) + [400] * 8 + [300] * 40
        channel = model.Channel(0, 300)
        setup = configuration(low=40, gate=8)
        for cycle, sample in enumerate(samples):
            channel.step(sample, cycle, setup)
            if cycle == start:
                assert channel.chained == chained
                assert (channel.out_of_range == 0 and not channel.run_seen) == (not chained)


@pytest.mark.parametrize("step, noise, dip", [(60, 30, 0), (70, 30, 0), (-60, 30, 0), (-70, 30, 0), (50, 30, 0),
                                              (120, 0, 100)])
def test_held_level_is_followed(step, noise, dip):
    # levels that straddle LOW, or hold the channel with a return to the old level every 100 samples
    import random
    setup = configuration(low=40, high=400, gate=16)
    for seed in range(20):
        generator = random.Random(seed)
        samples = [200] * 64
        for k in range(12000):
            sample = 200 + step + generator.randint(-noise, noise)
            samples.append(200 if dip and k % dip == dip - 1 else sample)
        channel, candidates = run_channel(samples, setup)
        assert len(candidates) < 100
        assert max([c.start for c in candidates], default=0) < 64 + 4000


def returning_level_singles(period, phase, gate=16):
    # 120 above the baseline, back at the baseline for one sample in every period
    samples = [200] * (64 + phase) + [200 if k % period == period - 1 else 320 for k in range(6000)]
    _, candidates = run_channel(samples, configuration(low=40, high=400, gate=gate))
    return [c.start - 64 - phase for c in candidates]


@pytest.mark.parametrize("period", [120, 121, 127, 128, 129])
def test_spaced_returning_level_is_not_reloaded(period):
    # each pulse is followed by 103 to 112 out-of-range samples, as legal traffic can be
    for phase in range(16):
        assert returning_level_singles(period, phase) == [start for start in range(0, 6000 - 16 + 1, period)]


@pytest.mark.parametrize("period, missed", [(19, 0), (100, 0), (119, 0), (130, 8), (132, 4), (136, 2), (144, 1),
                                            (145, 0), (200, 0)])
def test_returning_level_reload_by_phase(period, missed):
    never = 0
    for phase in range(16):
        starts = returning_level_singles(period, phase)
        if starts[-1] > 5000:
            never += 1
        else:
            assert starts[-1] < (128 if missed == 0 else 1000)
    assert never == missed


# coincidence unit

def test_window_is_inclusive():
    records, _ = model.coincidence([single(5000, 3), single(5546, 9), single(6093, 4)], 546, 0)
    assert records == [model.pair_record(single(5000, 3), single(5546, 9))]


def test_same_channel_never_pairs():
    records, _ = model.coincidence([single(5000, 3), single(5100, 3)], 546, 0)
    assert records == []


def test_seven_previous_singles_most_recent_first():
    singles = [single(1000 + 10 * k, k) for k in range(9)]
    records, multiplicity = model.coincidence(singles, 546, 0)
    assert len(records) == 0 + 1 + 2 + 3 + 4 + 5 + 6 + 7 + 7
    assert multiplicity == 2
    assert records[-7:] == [model.pair_record(singles[k], singles[8]) for k in range(7, 0, -1)]


def test_multiplicity_needs_oldest_inside_window():
    singles = [single(0, 15)] + [single(600 + 10 * k, k) for k in range(7)]
    _, multiplicity = model.coincidence(singles, 546, 0)
    assert multiplicity == 0
    singles[0] = single(120, 15)
    _, multiplicity = model.coincidence(singles, 546, 0)
    assert multiplicity == 1


def test_ideal_order_by_time_then_channel():
    singles = [single(9000, 2), single(7000, 5), single(7000, 1)]
    records, _ = model.coincidence(singles, 546, 1)
    assert records == [
        model.single_record(single(7000, 1)),
        model.pair_record(single(7000, 1), single(7000, 5)),
        model.single_record(single(7000, 5)),
        model.single_record(single(9000, 2)),
    ]


def test_late_single_pairs_with_a_later_entry():
    singles = [single(5300, 2), single(5000, 7)]
    records, _ = model.coincidence(singles, 546, 1, released=True)
    assert records == [
        model.single_record(singles[0]),
        model.pair_record(singles[1], singles[0]),
        model.single_record(singles[1], late=True),
    ]


def test_late_single_of_equal_time_names_the_lower_channel_first():
    singles = [single(7000, 5), single(7000, 1)]
    records, _ = model.coincidence(singles, 546, 0, released=True)
    assert records == [model.pair_record(singles[1], singles[0])]


def test_entry_stays_until_its_channel_releases_again():
    # eight singles far ahead of the pair leave between its two halves
    first = single(5000, 0)
    ahead = [single(40000 + 10 * k, k) for k in range(1, 9)]
    late = single(5100, 9)
    records, _ = model.coincidence([first] + ahead + [late], 546, 0, released=True)
    assert records[-1] == model.pair_record(first, late)
    replaced = single(5000 + 128 * 1024, 0)
    records, _ = model.coincidence([first] + ahead + [replaced, late], 546, 0, released=True)
    assert model.pair_record(first, late) not in records


def test_release_order_keeps_the_pairs_of_an_eightfold():
    singles = [single(9000 + 70 * k, k) for k in range(8)]
    ideal, _ = model.coincidence(singles, 546, 0)
    for order in ([4, 3, 5, 2, 6, 1, 7, 0], [7, 6, 5, 4, 3, 2, 1, 0], [0, 7, 1, 6, 2, 5, 3, 4]):
        records, _ = model.coincidence([singles[k] for k in order], 546, 0, released=True)
        assert sorted(records) == sorted(ideal)


def test_prescale():
    singles = [single(10000 * k, k % 16) for k in range(7)]
    records, _ = model.coincidence(singles, 546, 3)
    assert records == [model.single_record(singles[2]), model.single_record(singles[5])]
    assert model.coincidence(singles, 546, 0)[0] == []
    assert len(model.coincidence(singles, 546, 1)[0]) == 7


# records and registers

def test_record_formats():
    earlier = single(0x12345678, 3)
    later = single(0x12345678 + 500, 12)
    assert model.pair_record(earlier, later) == 0x4F1F400012345678
    assert model.single_record(model.Single(0xDEADBEEF, 10, 0x3FFFF, True, 0)) == 0xA903FFFFDEADBEEF


def test_register_writes():
    setup = model.Configuration()
    assert (setup.low, setup.high, setup.gate, setup.walk_shift, setup.window, setup.prescale) == (32, 512, 64, 8, 546, 0)
    setup.write(model.ADDRESS_THRESHOLD, 0xF0FFF123)
    setup.write(model.ADDRESS_GATE, 0xFFFFFFCF)
    setup.write(model.ADDRESS_WALK_SHIFT, 0x1F)
    setup.write(model.ADDRESS_WINDOW, 0x3FF)
    setup.write(model.ADDRESS_PRESCALE, 0x1FF)
    setup.write(model.ADDRESS_CHANNEL_ENABLE | 2, 0xFFFF8001)
    assert (setup.low, setup.high, setup.gate, setup.walk_shift, setup.window, setup.prescale) == (0x123, 0x0FF, 16, 15, 546, 255)
    assert setup.enabled(15) and setup.enabled(0) and not setup.enabled(1)
    setup.write(model.ADDRESS_WINDOW, 300)
    assert setup.window == 300


def test_skew_and_walk_addresses():
    setup = model.Configuration()
    setup.write(0x040, 0x3FFF)
    setup.write(0x07C, 0x12000)
    setup.write(0x044, 0x1FFF)
    assert setup.skew[0] == -1 and setup.skew[15] == -8192 and setup.skew[1] == 8191
    setup.write(0x400 + 4 * 37, 0x11112222)
    setup.write(0xBFC, 0x33334444)
    setup.write(0xC00, 0x55556666)
    assert setup.walk[0][37] == 0x11112222
    assert setup.walk[1][255] == 0x33334444
    assert sum(word is not None for table in setup.walk for word in table) == 2


# case files

def vector(samples):
    return sum(sample << (12 * channel) for channel, sample in enumerate(samples))


def write_case(directory, timed):
    quiet = vector([300] * model.CHANNELS)
    pulse = vector([300] * 4 + [900] + [300] * 8 + [880] + [300] * 2)
    (directory / "adc.hex").write_text(
        "// test case\n"
        f"{10:04x}{quiet:048x}\n"
        f"{1:04x}{pulse:048x}\n"
        f"{200:04x}{quiet:048x}\n"
        f"{0:04x}{quiet:048x}\n"
    )
    words = [(0, 0x00C, 15), (0, 0x010, 2), (0, 0x018, 1)]
    words += [(0, 0x400 + 4 * (4 << 5 | b), 0x00010005) for b in range(32)]
    words += [(0, 0x800 + 4 * (5 << 5 | b), 0x00000003) for b in range(32)]
    words += [(0, 0x050, 0x3FF0), (0, 0x004, 0xFFFF)] + timed
    lines = [f"{time:06x}{address:03x}{data:08x}" for time, address, data in words]
    (directory / "config.hex").write_text("\n".join(["// test case"] + lines + ["F" * 17]) + "\n")
    (directory / "start.hex").write_text("// test case\n001000\n")


def test_run_case(tmp_path):
    write_case(tmp_path, [(0x1000 + 40, model.ADDRESS_GATE, 3)])
    result = model.run_case(tmp_path)

    # both pulses are one sample above HIGH, and charge 600 lies above the top bin
    first = model.Single(0x100A * 1024 + 16 - 6, 4, 600, True, 0x100A)
    second = model.Single(0x100A * 1024 - 3, 13, 580, True, 0x100A)
    assert result.singles == [first, second]
    assert result.records == [
        model.single_record(second),
        model.pair_record(second, first),
        model.single_record(first),
    ]

    model.write_expected(tmp_path, result.records, ["test case"])
    lines = (tmp_path / "expected.hex").read_text().splitlines()
    assert lines[-1] == "F" * 16
    assert [int(line, 16) for line in lines[1:-1]] == result.records


@pytest.mark.parametrize("time, singles", [(0x100A - 6, 0), (0x100A - 5, 2)])
def test_timed_write_in_force_two_cycles_after_it_is_performed(tmp_path, time, singles):
    write_case(tmp_path, [(time, model.ADDRESS_THRESHOLD, 0x0FFF07FF)])
    assert len(model.run_case(tmp_path).singles) == singles


def test_timed_write_outside_front_end_is_refused(tmp_path):
    write_case(tmp_path, [(0x1000 + 40, model.ADDRESS_WINDOW, 3)])
    with pytest.raises(ValueError):
        model.run_case(tmp_path)


def test_stimulus_needs_end_line(tmp_path):
    (tmp_path / "adc.hex").write_text(f"// no end\n{1:04x}{0:048x}\n")
    with pytest.raises(ValueError):
        model.read_stimulus(tmp_path / "adc.hex")
