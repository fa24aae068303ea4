"""Self-test of the reference model against brute-force forms of the specification."""

import math
import random
import sys
from contextlib import contextmanager
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mda_model as model

LSB_PER_CYCLE = 256
TIME_MODULUS = 1 << 40


# Stimulus

def even_stream(cycles, lanes, spacing, time=0, count=0):
    """Every lane valid, timestamp l of cycle c at time + 256 c + spacing l."""
    return [[(time + LSB_PER_CYCLE * c + spacing * lane, count + lanes * c + lane)
             for lane in range(lanes)] for c in range(cycles)]


def random_stream(rng, cycles, lanes, rate, time=0, count=0, jumps=None):
    """Random valid pattern with unwrapped, increasing times and counts."""
    jumps = jumps or {}
    stream = []
    for c in range(cycles):
        time += jumps.get(c, 0)
        offsets = sorted(rng.sample(range(LSB_PER_CYCLE), lanes))
        entries = []
        for lane in range(lanes):
            if rng.random() < rate:
                count += rng.randint(1, 2)
                entries.append((time + LSB_PER_CYCLE * c + offsets[lane], count))
            else:
                entries.append(None)
        stream.append(entries)
    return stream


def period_stream(periods, G, lanes):
    """One event every periods[k] LSB during sub-gate k, counts step by one."""
    stream = [[None] * lanes for _ in range(len(periods) * G)]
    time = 0
    count = 0
    for k, period in enumerate(periods):
        while time < (k + 1) * G * LSB_PER_CYCLE:
            entries = stream[time // LSB_PER_CYCLE]
            entries[entries.index(None)] = (time, count)
            time += period
            count += 1
    return stream


def stamps_of(stream, G, lanes):
    """Unwrapped (time, count) of each complete sub-gate, in arrival order."""
    return [[entry for entries in stream[k * G:(k + 1) * G] for entry in entries[:lanes] if entry is not None]
            for k in range(len(stream) // G)]


def definition_sums(stream, G, W, lanes):
    """Window sums from unwrapped times and counts against the newest reference."""
    subgates = stamps_of(stream, G, lanes)
    windows = []
    reference = None
    start = 0
    for k, stamps in enumerate(subgates):
        if stamps:
            if reference is not None and stamps[0][0] - reference[0] >= 1 << 26:
                start = k
            reference = stamps[0]
        totals = {'s0': 0, 'st': 0, 'stt': 0, 'sn': 0, 'stn': 0}
        for j in range(max(k - W + 1, start), k + 1):
            for time, count in subgates[j]:
                a = time - reference[0]
                b = count - reference[1]
                totals['s0'] += 1
                totals['st'] += a
                totals['stt'] += a * a
                totals['sn'] += b
                totals['stn'] += a * b
        windows.append(totals)
    return windows


def sums_of(result):
    return {name: result[name] for name in model.FIELDS}


def exact_divide(numerator, denominator):
    """Mantissa and exponent of numerator / denominator from exact fractions."""
    ratio = Fraction(numerator, denominator)
    exponent = numerator.bit_length() - denominator.bit_length()
    while Fraction(2) ** exponent > ratio:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= ratio:
        exponent += 1
    return math.floor(ratio * Fraction(2) ** (31 - exponent)), exponent


def exact_form(numerator, denominator):
    mantissa, exponent = exact_divide(numerator, denominator)
    if exponent + 40 < 0:
        return 0
    if exponent + 40 > 63:
        return 0xFFFFFFFF
    return (exponent + 40) * 2 ** 26 + mantissa // 64


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def valid_result(t0, freq_mantissa, freq_exponent):
    return {'valid': True, 't0': t0, 'freq_mantissa': freq_mantissa, 'freq_exponent': freq_exponent}


# Window sums

def test_r1_translated_sums():
    G = 128
    stream = even_stream(6 * G, 3, 85)
    records = model.lane_record_stream(stream, G, 3)
    assert all(record['st'] == 6_274_944 for record in records)
    assert all(record['dt'] == 32_768 for record in records[1:])

    assert [result['st'] for result in model.window_results(records, 1)] == [6_274_944] * 6

    translated = model.translate(records[0], 32_768, 384)
    assert translated['st'] == -6_307_968
    results = model.window_results(records, 2)
    assert [result['st'] for result in results] == [6_274_944] + [-33_024] * 5
    assert all(result['freq_exponent'] == -7 for result in results)


def test_incremental_matches_direct():
    rng = random.Random(1)
    G = 128
    cases = [
        (even_stream(8 * G, 3, 85, time=TIME_MODULUS - 70_000, count=(1 << 24) - 500), 3),
        (random_stream(rng, 12 * G, 3, 0.7, time=TIME_MODULUS - 3000, count=(1 << 24) - 40,
                       jumps={3 * G: 2 * G * LSB_PER_CYCLE, 7 * G: 1 << 26}), 3),
        (even_stream(132 * G, 1, 0, time=12_345), 1),
        (random_stream(rng, 140 * G, 3, 0.1, jumps={20 * G: 5 * G * LSB_PER_CYCLE}), 3),
    ]
    for stream, lanes in cases:
        for subgate in range(4, 6):
            for cycle in range(subgate * G, (subgate + 1) * G):
                stream[cycle] = [None] * lanes
        records = model.lane_record_stream(stream, G, lanes)
        for W in (1, 2, 3, 128):
            results = model.window_results(records, W)
            direct = model.window_sums_direct(records, W)
            definition = definition_sums(stream, G, W, lanes)
            for result, expected, defined in zip(results, direct, definition):
                assert sums_of(result) == expected
                assert sums_of(result) == defined
                if result['valid']:
                    assert (result['freq_mantissa'], result['freq_exponent']) == \
                        exact_divide(result['numerator'], result['denominator'])


def test_sums_return_to_zero():
    G = 128
    stream = even_stream(6 * G, 3, 85) + [[None] * 3 for _ in range(5 * G)]
    results = model.window_results(model.lane_record_stream(stream, G, 3), 3)
    assert results[5]['s0'] == 3 * 384
    for result in results[8:]:
        assert sums_of(result) == dict.fromkeys(model.FIELDS, 0)
        assert result['flags'] & model.FLAG_INVALID


def test_r3_full_rate_boundaries():
    rng = random.Random(3)
    G = 128
    for stream in (even_stream(20 * G, 3, 85, time=999), random_stream(rng, 20 * G, 3, 0.9)):
        records = model.lane_record_stream(stream, G, 3)
        assert len(records) == 20
        for record, stamps in zip(records, stamps_of(stream, G, 3)):
            time0, count0 = stamps[0]
            assert record['s0'] == len(stamps)
            assert record['time'] == time0
            assert record['st'] == sum(time - time0 for time, count in stamps)
            assert record['stt'] == sum((time - time0) ** 2 for time, count in stamps)
            assert record['sn'] == sum(count - count0 for time, count in stamps)
            assert record['stn'] == sum((time - time0) * (count - count0) for time, count in stamps)
    assert all(record['s0'] == 3 * G for record in model.lane_record_stream(even_stream(20 * G, 3, 85), G, 3))


def test_r8_four_lanes_longest_subgate():
    G = 4096
    records = model.lane_record_stream(even_stream(2 * G, 4, 64), G, 4)
    record = records[1]
    assert record['s0'] == 16_384
    assert record['dt'] == 1 << 20 and record['dn'] == 16_384
    for name, width in model.RECORD_WIDTHS.items():
        assert 0 <= record[name] < 1 << width

    copies = [dict(record, index=k, restart=False) for k in range(130)]
    result = model.window_results(copies, 128)[-1]
    d = 1 << 20
    e = 16_384
    expected = {
        's0': 128 * record['s0'],
        'st': sum(record['st'] - j * d * record['s0'] for j in range(128)),
        'stt': sum(record['stt'] - 2 * j * d * record['st'] + (j * d) ** 2 * record['s0'] for j in range(128)),
        'sn': sum(record['sn'] - j * e * record['s0'] for j in range(128)),
        'stn': sum(record['stn'] - j * d * record['sn'] - j * e * record['st'] + j * j * d * e * record['s0']
                   for j in range(128)),
    }
    assert sums_of(result) == expected
    assert result['s0'] == 1 << 21
    assert model.channel_words(result)[2] == 1 << 21
    assert result['valid'] and result['flags'] == 0
    assert (result['freq_mantissa'], result['freq_exponent']) == (1 << 31, -6)
    assert (result['period_mantissa'], result['period_exponent']) == (1 << 31, 6)


def test_restart_threshold():
    G = 128
    for jump, restarted in (((1 << 26) - 32_768, True), ((1 << 26) - 32_769, False)):
        stream = even_stream(10 * G, 1, 0)
        for cycle in range(3 * G, 10 * G):
            time, count = stream[cycle][0]
            stream[cycle][0] = (time + jump, count)
        records = model.lane_record_stream(stream, G, 1)
        assert records[3]['restart'] == restarted
        assert not any(record['restart'] for position, record in enumerate(records) if position != 3)
        results = model.window_results(records, 4)
        assert [bool(result['flags'] & model.FLAG_RESTART) for result in results] == \
            [position == 3 and restarted for position in range(10)]
        assert results[3]['s0'] == (G if restarted else 4 * G)
        filling = [bool(result['flags'] & model.FLAG_FILLING) for result in results]
        assert filling == ([True] * 3 + [True] * 3 + [False] * 4 if restarted else [True] * 3 + [False] * 7)
        for result, defined in zip(results, definition_sums(stream, G, 4, 1)):
            assert sums_of(result) == defined


def test_empty_subgates():
    G = 128
    stream = even_stream(6 * G, 3, 85, time=40_000, count=10)
    for cycle in range(G, 3 * G):
        stream[cycle] = [None] * 3
    records = model.lane_record_stream(stream, G, 3)
    for record in records[1:3]:
        assert record['s0'] == 0 and record['st'] == 0 and record['stn'] == 0
        assert record['dt'] == 0 and record['dn'] == 0
        assert record['time'] == 40_000 and record['count'] == 10
    assert records[3]['dt'] == 3 * G * LSB_PER_CYCLE
    assert records[3]['dn'] == 3 * 3 * G
    for W in (1, 2, 3, 4):
        for result, defined in zip(model.window_results(records, W), definition_sums(stream, G, W, 3)):
            assert sums_of(result) == defined
    assert model.window_results(records, 1)[1]['flags'] & model.FLAG_INVALID


def test_first_subgate_of_run():
    G = 128
    stream = even_stream(4 * G, 3, 85, time=5_000_000, count=777)
    records = model.lane_record_stream(stream, G, 3)
    assert records[0]['first'] and records[0]['dt'] == 0 and records[0]['dn'] == 0
    assert not records[0]['restart'] and records[0]['time'] == 5_000_000
    assert [result['flags'] for result in model.window_results(records, 3)] == [4, 4, 0, 0]

    stream = [[None] * 3 for _ in range(2 * G)] + even_stream(2 * G, 3, 85, time=90_000_000)
    records = model.lane_record_stream(stream, G, 3)
    assert [record['first'] for record in records] == [False, False, True, False]
    assert records[0]['time'] is None and records[1]['s0'] == 0
    assert records[2]['dt'] == 0 and not records[2]['restart']
    results = model.window_results(records, 2)
    assert [result['valid'] for result in results] == [False, False, True, True]


def test_lane_enables():
    rng = random.Random(5)
    G = 128
    stream = random_stream(rng, 6 * G, 3, 0.6)
    masked = [[entries[0], None, entries[2]] for entries in stream]
    assert model.lane_record_stream(stream, G, 3, 0b101) == model.lane_record_stream(masked, G, 3)
    assert model.histogram(stream, 0, 2, 3, enables=0b101) == model.histogram(masked, 0, 2, 3)
    assert model.lane_record_stream(stream, G, 3, 0b101) != model.lane_record_stream(stream, G, 3)



def test_three_lanes_every_mask():
    rng = random.Random(23)
    stream = random_stream(rng, 1500, 3, 0.6)
    for enables in range(8):
        events = [(lane, entry[0]) for entries in stream for lane, entry in enumerate(entries)
                  if entry is not None and (enables >> lane) & 1]
        counts = [[0] * 256 for _ in range(3)]
        for (lane, time), (_, before) in zip(events[1:], events):
            counts[lane][min(255, ((time - before) % TIME_MODULUS) >> 2)] += 1
        hist = model.histogram(stream, 0, 2, 3, enables=enables)
        assert hist == counts
        words = model.histogram_record(hist, 1)
        assert words[1:] == [sum(counts[lane][bin] for lane in range(3)) for bin in range(256)]

    records = model.lane_record_stream(even_stream(2 * 4096, 3, 85), 4096, 3)
    assert [record['s0'] for record in records] == [12_288] * 2


def test_partition_stream():
    G = 128
    stream = even_stream(3 * G, 3, 85)
    kept = model.partition_stream(stream, clear_edge=-258, enable_writes=[(139, 0b111), (99, 0b101)])
    assert kept[0] == [None] * 3 and kept[1] == [None] * 3 and kept[2] == stream[2]
    assert kept[99] == stream[99]
    assert all(kept[c] == [stream[c][0], None, stream[c][2]] for c in range(100, 140))
    assert kept[140] == stream[140] and kept[-1] == stream[-1]

    edge = model.partition_stream(stream, clear_edge=-259)
    assert edge[0] == [None] * 3 and edge[1] == stream[1]
    assert model.partition_stream(stream) == stream

# Solver, divider and t0

def test_invalid_windows():
    G = 128
    stream = [[None] * 3 for _ in range(4 * G)]
    stream[G + 5][1] = (1000, 1)
    stream[2 * G + 7][0] = (2000, 2)
    stream[3 * G + 9][2] = (3000, 3)
    records = model.lane_record_stream(stream, G, 3)
    results = model.window_results(records, 1)
    assert [result['s0'] for result in results] == [0, 1, 1, 1]
    for result in results:
        assert not result['valid'] and result['flags'] & model.FLAG_INVALID
        words = model.channel_words(result)
        assert words == [0, result['flags'], result['s0']]
    assert [result['valid'] for result in model.window_results(records, 2)] == [False, False, True, True]

    table = model.minmax_table()
    assert model.minmax_update(table, results, 256) == model.minmax_table()

    good = model.window_results(model.lane_record_stream(even_stream(4 * G, 3, 85), G, 3), 1)
    channels = [good[1], results[1], good[1], good[1]]
    words = model.subgate_record(channels, 0)
    assert field(words[0], 53, 50) == 0b1101
    assert field(words[0], 59, 54) == 0b100110
    assert words[4:7] == [0, results[1]['flags'], 1]
    assert field(words[13], 63, 32) == 0 and field(words[14], 31, 0) == 0 and field(words[15], 63, 32) == 0

    sums = {'s0': 2, 'st': 10, 'stt': 50, 'sn': 1, 'stn': 5}
    assert model.solve(sums) == (0, 0, False)


def test_negative_numerator():
    stream = [[(0, 0), (100, 10), None], [(300, 1), None, None]] + [[None] * 3 for _ in range(126)]
    result = model.window_results(model.lane_record_stream(stream, 128, 3), 1)[0]
    assert result['numerator'] == -500 and result['denominator'] == 3 * 100_000 - 400 ** 2
    assert not result['valid'] and result['flags'] == model.FLAG_INVALID
    assert result['t0'] == 0 and result['freq_mantissa'] == 0

    rng = random.Random(7)
    checked = 0
    negative = 0
    while checked < 400:
        size = rng.randint(2, 40)
        slope = Fraction(rng.randint(1, 400), rng.randint(100, 40_000))
        points = []
        for _ in range(size):
            a = rng.randint(-(1 << 26), 1 << 20)
            points.append((a, math.floor(a * slope) + rng.randint(-3, 3)))
        sums = {
            's0': size,
            'st': sum(a for a, b in points),
            'stt': sum(a * a for a, b in points),
            'sn': sum(b for a, b in points),
            'stn': sum(a * b for a, b in points),
        }
        numerator, denominator, valid = model.solve(sums)
        if not valid:
            continue
        reference = rng.choice([0, 12_345, TIME_MODULUS - 1000])
        period_mantissa, period_exponent = exact_divide(denominator, numerator)
        nearest = math.floor(Fraction(2 * sums['sn'] + size, 2 * size))
        correction = math.floor((nearest * size - sums['sn']) * period_mantissa * Fraction(2) ** (period_exponent - 31))
        expected = (reference + math.floor(Fraction(sums['st'] + correction, size))) % TIME_MODULUS
        assert model.fitted_time(sums, reference, period_mantissa, period_exponent) == expected
        negative += nearest * size - sums['sn'] < 0 and sums['st'] + correction < 0
        checked += 1
    assert negative > 50


def extreme_windows():
    """Window sums at the field widths whose period exponents are 96 and -102,
    with K S0 - Sn near S0 / 2 of either sign, and one of a flat count."""
    widths = model.WINDOW_WIDTHS
    windows = []

    # Nm = 1 and Dn just below 2^97: S0 odd, Sn = -+(S0 - 1) / 2 and St = -+2
    # modulo S0 make S0 Stn - St Sn = 1
    size = (1 << widths['s0']) - 1
    for sign in (1, -1):
        sn = -sign * (size - 1) // 2
        for st in (-2 * sign, -2 * sign + (size << 25), -2 * sign - (size << 25)):
            stn = (1 + st * sn) // size
            windows.append({'s0': size, 'st': st, 'stt': (1 << widths['stt']) - 1, 'sn': sn, 'stn': stn})

    # Dn = 1 and Nm above 2^101: S0 a prime of the form 4k + 1 near 2^22,
    # St a square root of -1 modulo S0 near 2^48
    size = 4_194_301
    root = next(r for r in (pow(g, (size - 1) // 4, size) for g in range(2, 100)) if r * r % size == size - 1)
    st = root + size * ((1 << 26) - 1)
    for sn in (-(1 << (widths['sn'] - 1)), 1 - (1 << (widths['sn'] - 1)), size // 2 - (1 << (widths['sn'] - 1))):
        windows.append({'s0': size, 'st': st, 'stt': (st * st + 1) // size, 'sn': sn,
                        'stn': (1 << (widths['stn'] - 1)) - 1})

    # Counts that stand still but for one count up, at one of 768 timestamps
    # 4,096 LSB apart, placed just after their mean time so that Nm is small
    times = [i * 4096 for i in range(768)]
    others = sum(times) - times[384]
    times[384] = (others - others % 767 + 767) // 767
    assert times[383] < times[384] < times[385]
    windows.append({'s0': 768, 'st': sum(times), 'stt': sum(t * t for t in times), 'sn': 1, 'stn': times[384]})
    return windows


def test_fitted_time_extremes():
    widths = model.WINDOW_WIDTHS
    largest_dn = ((1 << widths['s0']) - 1) * ((1 << widths['stt']) - 1)
    largest_nm = ((1 << widths['s0']) - 1) * (1 << (widths['stn'] - 1)) + (1 << (widths['st'] - 1)) * (1 << (widths['sn'] - 1))
    assert largest_dn < 1 << 97 and largest_nm < 1 << 102

    exponents = set()
    for sums in extreme_windows():
        for name, value in sums.items():
            if name in model.SIGNED_FIELDS:
                assert model.signed(value, widths[name]) == value, (name, value)
            else:
                assert model.wrap(value, widths[name]) == value, (name, value)
        numerator, denominator, valid = model.solve(sums)
        assert valid
        freq_mantissa, freq_exponent, period_mantissa, period_exponent = model.divide(numerator, denominator)
        assert (period_mantissa, period_exponent) == exact_divide(denominator, numerator)
        assert (freq_mantissa, freq_exponent) == exact_divide(numerator, denominator)
        assert -102 <= period_exponent <= 96 and -97 <= freq_exponent <= 101
        exponents.add(period_exponent)

        size = sums['s0']
        nearest = math.floor(Fraction(2 * sums['sn'] + size, 2 * size))
        offset = nearest * size - sums['sn']
        assert 2 * abs(offset) <= size
        correction = math.floor(offset * period_mantissa * Fraction(2) ** (period_exponent - 31))
        for reference in (0, TIME_MODULUS - 1):
            expected = (reference + math.floor(Fraction(sums['st'] + correction, size))) % TIME_MODULUS
            assert model.fitted_time(sums, reference, period_mantissa, period_exponent) == expected
    assert {96, -102} <= exponents


def test_divider_exact():
    rng = random.Random(11)
    pairs = [(1, 1), (1, 1 << 105), (1 << 105, 1), (3, 256), (256, 3), (5 << 40, 5), ((1 << 64) - 1, 1 << 32)]
    for _ in range(2000):
        pairs.append((rng.randint(1, 1 << rng.randint(1, 106)), rng.randint(1, 1 << rng.randint(1, 106))))
    for _ in range(200):
        base = rng.randint(1, 1 << 60)
        power = rng.randint(-40, 40)
        exact = base << power if power >= 0 else base
        other = base if power >= 0 else base << -power
        pairs.extend([(exact, other), (exact - 1, other), (exact + 1, other)])
    for numerator, denominator in pairs:
        if numerator < 1:
            continue
        freq_mantissa, freq_exponent, period_mantissa, period_exponent = model.divide(numerator, denominator)
        assert (freq_mantissa, freq_exponent) == exact_divide(numerator, denominator)
        assert (period_mantissa, period_exponent) == exact_divide(denominator, numerator)
        assert 1 << 31 <= freq_mantissa < 1 << 32 and 1 << 31 <= period_mantissa < 1 << 32


def test_form_saturation():
    for exponent, mantissa, form in ((-41, 0xFFFFFFFF, 0), (-40, 1 << 31, 0x02000000), (-40, 0xFFFFFFFF, 0x03FFFFFF),
                                     (23, 1 << 31, 0xFE000000), (23, 0xFFFFFFFF, 0xFFFFFFFF),
                                     (24, 1 << 31, 0xFFFFFFFF), (-7, 0xC00002A8, 0x8700000A)):
        assert model.frequency_form(mantissa, exponent) == form

    windows = []
    for distance in (1 << 40, 1 << 41, (1 << 41) - 1):
        windows.append({'s0': 2, 'st': distance, 'stt': distance ** 2, 'sn': 1, 'stn': distance})
    for step in (1 << 23, (1 << 24) - 1, 1 << 24):
        windows.append({'s0': 2, 'st': 1, 'stt': 1, 'sn': step, 'stn': step})
    forms = []
    for sums in windows:
        numerator, denominator, valid = model.solve(sums)
        assert valid
        freq_mantissa, freq_exponent, _, _ = model.divide(numerator, denominator)
        forms.append(model.frequency_form(freq_mantissa, freq_exponent))
        assert forms[-1] == exact_form(numerator, denominator)
    assert forms == [0x02000000, 0, 0, 0xFE000000, 0xFFFFFFFC, 0xFFFFFFFF]


# Tables

def test_r12_minmax_sweep():
    G = 128
    L = 4
    periods = [100 + 37 * (k % L) + 9 * (k // L) * (-1) ** k for k in range(12)]
    stream = period_stream(periods, G, 3)
    records = model.lane_record_stream(stream, G, 3)
    results = model.window_results(records, 1, L)
    table = model.minmax_update(model.minmax_table(), results, L)

    expected = [[0xFFFFFFFF, 0] for _ in range(256)]
    for k, stamps in enumerate(stamps_of(stream, G, 3)):
        time0, count0 = stamps[0]
        a = [time - time0 for time, count in stamps]
        b = [count - count0 for time, count in stamps]
        size = len(stamps)
        numerator = size * sum(x * y for x, y in zip(a, b)) - sum(a) * sum(b)
        denominator = size * sum(x * x for x in a) - sum(a) ** 2
        form = exact_form(numerator, denominator)
        expected[k % L] = [min(expected[k % L][0], form), max(expected[k % L][1], form)]
    assert table == expected
    assert all(expected[bin][0] < expected[bin][1] for bin in range(L))

    words = model.minmax_record(table, 2)
    assert len(words) == 257 and field(words[0], 63, 60) == 3 and field(words[0], 59, 58) == 2
    for bin in range(256):
        assert field(words[1 + bin], 63, 32) == expected[bin][1]
        assert field(words[1 + bin], 31, 0) == expected[bin][0]

    again = model.minmax_update([list(entry) for entry in table], results[:4], L)
    assert again == table


def test_r4_predecessor_rule():
    rng = random.Random(13)
    lanes = 3
    sparse = [[None] * lanes for _ in range(600)]
    for cycle in range(0, 600, 15):
        sparse[cycle][2] = (cycle * LSB_PER_CYCLE + 40, cycle)
    alternating = []
    for cycle in range(600):
        base = cycle * LSB_PER_CYCLE
        if cycle % 2:
            alternating.append([None, (base + 90, 0), None])
        else:
            alternating.append([(base + 10, 0), None, (base + 200, 0)])
    patterns = [sparse, alternating, random_stream(rng, 2000, lanes, 0.35), random_stream(rng, 2000, lanes, 0.9)]

    hist = model.histogram(sparse, 0, 4, lanes)
    assert hist[2][240] == 39 and sum(map(sum, hist)) == 39

    for stream in patterns:
        for offset, shift in ((0, 0), (0, 2), (100, 1), (3000, 4)):
            counts = [[0] * 256 for _ in range(lanes)]
            events = [(lane, entry[0]) for entries in stream for lane, entry in enumerate(entries) if entry is not None]
            for (lane, time), (_, before) in zip(events[1:], events):
                period = (time - before) % TIME_MODULUS
                bin = 0 if period < offset else min(255, (period - offset) >> shift)
                counts[lane][bin] += 1
            assert model.histogram(stream, offset, shift, lanes) == counts


def test_histogram_bins_and_saturation():
    assert [model.histogram_bin(period, 1000, 3) for period in (0, 999, 1000, 1007, 1008, 1000 + 8 * 255, 1 << 39)] == \
        [0, 0, 0, 0, 1, 255, 255]
    assert model.histogram_bin(1000 + 8 * 255 - 1, 1000, 3) == 254

    stream = [[(cycle * LSB_PER_CYCLE, cycle), None, None] for cycle in range(6)]
    prior = [[0] * 256 for _ in range(3)]
    prior[0][64] = (1 << 32) - 3
    prior[1][7] = (1 << 32) - 1
    prior[2][7] = (1 << 32) - 1
    hist = model.histogram(stream, 0, 2, 3, prior)
    assert hist[0][64] == (1 << 32) - 1
    assert prior[0][64] == (1 << 32) - 3

    words = model.histogram_record(hist, 3)
    assert len(words) == 257 and field(words[0], 63, 60) == 2 and field(words[0], 59, 58) == 3
    assert words[1 + 64] == (1 << 32) - 1
    assert words[1 + 7] == 2 * ((1 << 32) - 1) and words[1 + 7] >> 33 == 0


# Record formats

def test_channel_and_partition_words():
    result = {'freq_mantissa': 0xC00002A8, 'period_mantissa': 0xAAAAA94E, 't0': (1 << 40) - 3,
              'freq_exponent': -7, 'period_exponent': 6, 'flags': 0b110, 's0': (1 << 22) - 1,
              'index': 65_537, 'bin': 200}
    words = model.channel_words(result)
    assert words[0] == 0xC00002A8_AAAAA94E
    assert field(words[1], 63, 24) == (1 << 40) - 3
    assert field(words[1], 23, 16) == 0xF9 and field(words[1], 15, 8) == 6 and field(words[1], 7, 0) == 0b110
    assert words[2] == (1 << 22) - 1

    record = model.partition_result_record(result, 2)
    assert len(record) == 4 and record[1:] == words
    assert field(record[0], 63, 60) == 1 and field(record[0], 59, 58) == 2
    assert field(record[0], 31, 16) == 1 and field(record[0], 15, 8) == 200
    assert field(record[0], 57, 32) == 0 and field(record[0], 7, 0) == 0


def test_subgate_header_and_phase_words():
    G = 128
    results = model.window_results(model.lane_record_stream(even_stream(3 * G, 3, 85), G, 3), 1, 3)
    channels = [dict(results[2], t0=results[2]['t0'] + shift) for shift in (0, 21, 64, 200)]
    words = model.subgate_record(channels, 70_000)
    assert len(words) == 16
    header = words[0]
    assert field(header, 63, 60) == 4 and field(header, 59, 54) == 0x3F and field(header, 53, 50) == 0xF
    assert field(header, 49, 48) == 0 and field(header, 47, 32) == 0xFFFF
    assert field(header, 31, 16) == 2 and field(header, 15, 8) == 2 and field(header, 7, 0) == 0
    assert field(model.subgate_record(channels, 5)[0], 47, 32) == 5
    for channel in range(4):
        assert words[1 + 3 * channel:4 + 3 * channel] == model.channel_words(channels[channel])
    phases = [field(words[13], 63, 32), field(words[13], 31, 0), field(words[14], 63, 32),
              field(words[14], 31, 0), field(words[15], 63, 32), field(words[15], 31, 0)]
    for (a, b), value in zip(model.PAIRS, phases):
        assert value == model.phase(channels[a], channels[b])
    assert phases[0] != 0 and phases[0] > 1 << 31


def test_phase_difference():
    quarter = [valid_result(1000, 1 << 31, -10), valid_result(1256, 1 << 31, -10)]
    assert model.phase(quarter[0], quarter[1]) == 0xC0000000
    assert model.phase(quarter[1], quarter[0]) == 0x40000000
    assert model.phase(valid_result(10, 1 << 31, -10), valid_result(TIME_MODULUS - 246, 1 << 31, -10)) == 0x40000000
    assert model.phase(valid_result(0, 1 << 31, -10), {'valid': False, 't0': 0}) == 0

    rng = random.Random(17)
    for _ in range(3000):
        mantissa = rng.randint(1 << 31, (1 << 32) - 1)
        exponent = rng.randint(-30, 0)
        first = valid_result(rng.randrange(TIME_MODULUS), mantissa, exponent)
        second = valid_result(rng.randrange(TIME_MODULUS), rng.randint(1 << 31, (1 << 32) - 1), rng.randint(-30, 0))
        distance = (first['t0'] - second['t0']) % TIME_MODULUS
        if distance >= 1 << 39:
            distance -= TIME_MODULUS
        expected = math.floor(distance * mantissa * Fraction(2) ** (exponent + 1)) % (1 << 32)
        assert model.phase(first, second) == expected


def test_run_core():
    rng = random.Random(19)
    G = 128
    streams = [random_stream(rng, 5 * G + 40, 3, rate) for rate in (0.9, 0.5, 0.2, 0.0)]
    cfg = {'G': G, 'W': 2, 'L': 3, 'lanes': 3, 'offsets': [0, 50, 0, 0], 'shifts': [1, 2, 0, 0]}
    words = model.run_core(streams, cfg)
    assert len(words) == 5 * 16
    assert [last for last, word in words] == ([False] * 15 + [True]) * 5
    results = [model.window_results(model.lane_record_stream(stream[:5 * G], G, 3), 2, 3) for stream in streams]
    for k in range(5):
        record = [word for last, word in words[16 * k:16 * (k + 1)]]
        assert field(record[0], 31, 16) == k and field(record[0], 15, 8) == k % 3
        assert record == model.subgate_record([results[channel][k] for channel in range(4)], 0)
        assert field(record[0], 53, 50) & 0b1000 == 0

    histograms, tables = model.run_tables(streams, cfg)
    assert histograms[1] == model.histogram(streams[1][:5 * G], 50, 2, 3)
    assert tables[0] == model.minmax_update(model.minmax_table(), results[0], 3)
    dump = model.dump_words(histograms, tables)
    assert len(dump) == 4 * 2 * 257 and sum(last for last, word in dump) == 8
    assert field(dump[257][1], 63, 58) == 3 << 2 and field(dump[514][1], 63, 58) == 2 << 2 | 1


# Mutants

ORIGINAL = {name: getattr(model, name) for name in dir(model) if not name.startswith('_')}


def retire_untranslated(sums, oldest, time_offset, count_offset):
    return ORIGINAL['combine'](sums, oldest, -1)


def translate_without_square(sums, time_shift, count_shift):
    moved = ORIGINAL['translate'](sums, time_shift, count_shift)
    return ORIGINAL['reduce_window'](dict(moved, stt=moved['stt'] - time_shift * time_shift * sums['s0']))


def translate_count_only(sums, time_shift, count_shift):
    return ORIGINAL['translate'](sums, 0, count_shift)


def subgates_late_strobe(cycles, G, lanes, enables=None):
    return ORIGINAL['subgate_timestamps']([[]] * 3 + list(cycles), G, lanes, enables)[:len(cycles) // G]


def reference_cleared_when_empty(stamps, previous):
    return ORIGINAL['reference_of'](stamps, previous) if stamps else (0, 0)


def restarts_above(dt):
    return dt > 1 << model.STEP_BITS


def first_step_from_zero(cycles, G, lanes, enables=None):
    records = ORIGINAL['lane_record_stream'](cycles, G, lanes, enables)
    for record in records:
        if record['first']:
            record['dt'] = record['time']
            record['dn'] = record['count']
    return records


def accepted_ignoring_enables(entries, lanes, enables=None):
    return ORIGINAL['accepted'](entries, lanes)



def partition_stream_writes_early(cycles, clear_edge=None, enable_writes=()):
    return ORIGINAL['partition_stream'](cycles, clear_edge, [(edge - 1, enables) for edge, enables in enable_writes])

def results_flag_only_zero_fields(records, W, L=model.BINS):
    results = ORIGINAL['window_results'](records, W, L)
    for result in results:
        if result['s0'] == 1:
            result['flags'] &= ~model.FLAG_INVALID
    return results


def solve_nonzero_numerator(sums):
    numerator, denominator, valid = ORIGINAL['solve'](sums)
    return numerator, denominator, sums['s0'] >= 2 and denominator > 0 and numerator != 0


def scale_truncating(value, shift):
    if shift >= 0:
        return value << shift
    return -((-value) >> -shift) if value < 0 else value >> -shift


def fitted_time_exact_to_46(sums, reference, period_mantissa, period_exponent):
    """t0 with the correction scaled as a 48-bit quotient allows, exact only up to Ep = 46."""
    exponent = min(period_exponent, 46)
    return ORIGINAL['fitted_time'](sums, reference, period_mantissa, exponent)


def floor_log2_unadjusted(numerator, denominator):
    return numerator.bit_length() - denominator.bit_length()


def mantissa_rounded(numerator, denominator, exponent):
    shift = 31 - exponent
    if shift >= 0:
        rounded = (2 * (numerator << shift) + denominator) // (2 * denominator)
    else:
        rounded = (2 * numerator + (denominator << -shift)) // (2 * (denominator << -shift))
    return min(rounded, (1 << 32) - 1)


def form_unsaturated(freq_mantissa, freq_exponent):
    return ((freq_exponent + model.FORM_BIAS) & 63) << 26 | freq_mantissa >> 6


def form_bias_off_by_one(freq_mantissa, freq_exponent):
    return ORIGINAL['frequency_form'](freq_mantissa, freq_exponent - 1)


def minmax_without_sweep_length(table, results, L):
    return ORIGINAL['minmax_update'](table, results, model.BINS)


def histogram_top_lane_predecessor(cycles, offset, shift, lanes, prior=None, enables=None):
    counts = [[0] * model.BINS for _ in range(lanes)] if prior is None else [list(lane) for lane in prior]
    top = None
    for entries in cycles:
        stamps = model.accepted(entries, lanes, enables)
        for position, (lane, time, count) in enumerate(stamps):
            predecessor = stamps[position - 1][1] if position else top
            if predecessor is not None:
                bin = model.histogram_bin((time - predecessor) % TIME_MODULUS, offset, shift)
                counts[lane][bin] = min(model.BIN_LIMIT, counts[lane][bin] + 1)
        if stamps and stamps[-1][0] == lanes - 1:
            top = stamps[-1][1]
    return counts


def histogram_bin_unsigned(period, offset, shift):
    return min(model.BINS - 1, ((period - offset) % TIME_MODULUS) >> shift)


def channel_words_exponents_swapped(result):
    return ORIGINAL['channel_words'](dict(result, freq_exponent=result['period_exponent'],
                                          period_exponent=result['freq_exponent']))


def subgate_record_pairs_swapped(results, dropped):
    words = ORIGINAL['subgate_record'](results, dropped)
    words[13] = (words[13] & 0xFFFFFFFF) << 32 | words[13] >> 32
    return words


def subgate_record_drops_wrapped(results, dropped):
    return ORIGINAL['subgate_record'](results, dropped & 0xFFFF)


def phase_unsigned(result_a, result_b):
    if not (result_a['valid'] and result_b['valid']):
        return 0
    distance = (result_a['t0'] - result_b['t0']) % TIME_MODULUS
    return model.scale(distance * result_a['freq_mantissa'], result_a['freq_exponent'] + 1) % (1 << 32)


def phase_reversed(result_a, result_b):
    return ORIGINAL['phase'](result_b, result_a)


def histogram_record_two_lanes(hist, channel):
    return ORIGINAL['histogram_record'](hist[:2], channel)


def minmax_record_halves_swapped(table, channel):
    return ORIGINAL['minmax_record']([[maximum, minimum] for minimum, maximum in table], channel)


def window_results_bin_by_256(records, W, L=model.BINS):
    return ORIGINAL['window_results'](records, W)


MUTANTS = [
    (test_r1_translated_sums, 'retire', retire_untranslated),
    (test_r1_translated_sums, 'translate', translate_count_only),
    (test_incremental_matches_direct, 'retire', retire_untranslated),
    (test_incremental_matches_direct, 'translate', translate_without_square),
    (test_incremental_matches_direct, 'reference_of', reference_cleared_when_empty),
    (test_sums_return_to_zero, 'retire', retire_untranslated),
    (test_r3_full_rate_boundaries, 'subgate_timestamps', subgates_late_strobe),
    (test_r8_four_lanes_longest_subgate, 'RECORD_WIDTHS', dict(model.RECORD_WIDTHS, s0=14)),
    (test_r8_four_lanes_longest_subgate, 'WINDOW_WIDTHS', dict(model.WINDOW_WIDTHS, s0=21)),
    (test_restart_threshold, 'restarts', restarts_above),
    (test_empty_subgates, 'reference_of', reference_cleared_when_empty),
    (test_first_subgate_of_run, 'lane_record_stream', first_step_from_zero),
    (test_lane_enables, 'accepted', accepted_ignoring_enables),
    (test_three_lanes_every_mask, 'accepted', accepted_ignoring_enables),
    (test_three_lanes_every_mask, 'histogram_record', histogram_record_two_lanes),
    (test_partition_stream, 'CLEAR_EDGES', model.CLEAR_EDGES - 1),
    (test_partition_stream, 'partition_stream', partition_stream_writes_early),
    (test_invalid_windows, 'window_results', results_flag_only_zero_fields),
    (test_negative_numerator, 'solve', solve_nonzero_numerator),
    (test_negative_numerator, 'scale', scale_truncating),
    (test_fitted_time_extremes, 'fitted_time', fitted_time_exact_to_46),
    (test_divider_exact, 'floor_log2', floor_log2_unadjusted),
    (test_divider_exact, 'mantissa', mantissa_rounded),
    (test_form_saturation, 'frequency_form', form_unsaturated),
    (test_r12_minmax_sweep, 'frequency_form', form_bias_off_by_one),
    (test_r12_minmax_sweep, 'minmax_update', minmax_without_sweep_length),
    (test_r12_minmax_sweep, 'minmax_record', minmax_record_halves_swapped),
    (test_r4_predecessor_rule, 'histogram', histogram_top_lane_predecessor),
    (test_histogram_bins_and_saturation, 'histogram_bin', histogram_bin_unsigned),
    (test_histogram_bins_and_saturation, 'BIN_LIMIT', 1 << 33),
    (test_histogram_bins_and_saturation, 'histogram_record', histogram_record_two_lanes),
    (test_channel_and_partition_words, 'channel_words', channel_words_exponents_swapped),
    (test_subgate_header_and_phase_words, 'subgate_record', subgate_record_pairs_swapped),
    (test_subgate_header_and_phase_words, 'subgate_record', subgate_record_drops_wrapped),
    (test_phase_difference, 'phase', phase_unsigned),
    (test_phase_difference, 'phase', phase_reversed),
    (test_run_core, 'window_results', window_results_bin_by_256),
]


@contextmanager
def patched(name, replacement):
    original = getattr(model, name)
    setattr(model, name, replacement)
    try:
        yield
    finally:
        setattr(model, name, original)


def mutant_caught(test, name, replacement):
    with patched(name, replacement):
        try:
            test()
        except AssertionError:
            return True
    return False


def test_mutants_are_caught():
    for test, name, replacement in MUTANTS:
        assert mutant_caught(test, name, replacement), f'{test.__name__} misses a mutant of {name}'


def test_every_test_has_a_mutant():
    covered = {test for test, name, replacement in MUTANTS}
    tests = [value for key, value in globals().items() if key.startswith('test_') and callable(value)]
    missing = [test.__name__ for test in tests if test not in covered
               and test not in (test_mutants_are_caught, test_every_test_has_a_mutant)]
    assert not missing, missing


def main():
    checks = [(name, value) for name, value in globals().items()
              if name.startswith('test_') and callable(value) and value is not test_mutants_are_caught]
    for test, name, replacement in MUTANTS:
        def check(test=test, name=name, replacement=replacement):
            assert mutant_caught(test, name, replacement)
        checks.append((f'mutant of {name} caught by {test.__name__}', check))

    passed = 0
    failed = 0
    for name, check in checks:
        try:
            check()
        except Exception as error:
            failed += 1
            print(f'FAIL {name}: {error!r}')
        else:
            passed += 1
            print(f'pass {name}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
