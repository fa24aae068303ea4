"""Reference model of the Olivenite-MDA core, bit-exact at its ports."""

from collections import deque

TIME_BITS = 40
COUNT_BITS = 24
TAU_BITS = 20
STEP_BITS = 26
INDEX_BITS = 16
DROP_BITS = 16
BINS = 256
BIN_LIMIT = (1 << 32) - 1
HISTOGRAM_WORD_BITS = 34
FORM_BIAS = 40
FORM_EMPTY_MIN = 0xFFFFFFFF
FORM_EMPTY_MAX = 0

FIELDS = ('s0', 'st', 'stt', 'sn', 'stn')
RECORD_WIDTHS = {'s0': 15, 'st': 34, 'stt': 54, 'sn': 38, 'stn': 58}
WINDOW_WIDTHS = {'s0': 22, 'st': 49, 'stt': 75, 'sn': 52, 'stn': 80}
SIGNED_FIELDS = ('st', 'sn', 'stn')
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

KIND_RESULT = 1
KIND_HISTOGRAM = 2
KIND_MINMAX = 3
KIND_SUBGATE = 4

FLAG_INVALID = 1
FLAG_RESTART = 2
FLAG_FILLING = 4


def wrap(value, bits):
    """Value modulo 2^bits."""
    return value & ((1 << bits) - 1)


def signed(value, bits):
    """Value modulo 2^bits read as two's complement."""
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def scale(value, shift):
    """floor(value 2^shift) for any sign of value and shift."""
    return value << shift if shift >= 0 else value >> -shift


# Event lanes

def accepted(entries, lanes, enables=None):
    """Accepted timestamps of one cycle as (lane, time, count), lane 0 first."""
    stamps = []
    for lane, entry in enumerate(entries[:lanes]):
        if entry is None:
            continue
        if enables is not None and not (enables >> lane) & 1:
            continue
        time, count = entry
        stamps.append((lane, wrap(time, TIME_BITS), wrap(count, COUNT_BITS)))
    return stamps


def subgate_timestamps(cycles, G, lanes, enables=None):
    """Accepted timestamps of every complete sub-gate, in arrival order."""
    subgates = []
    for k in range(len(cycles) // G):
        stamps = []
        for entries in cycles[k * G:(k + 1) * G]:
            stamps.extend(accepted(entries, lanes, enables))
        subgates.append(stamps)
    return subgates


def reference_of(stamps, previous):
    """Reference (time, count) of a sub-gate, inherited when it is empty."""
    if stamps:
        return stamps[0][1], stamps[0][2]
    return previous


def restarts(dt):
    """True when a time step does not fit the record's step field."""
    return dt >= 1 << STEP_BITS


def lane_sums(points):
    """Sub-gate sums of (tau, nu) points at the record widths."""
    sums = {
        's0': len(points),
        'st': sum(tau for tau, nu in points),
        'stt': sum(tau * tau for tau, nu in points),
        'sn': sum(nu for tau, nu in points),
        'stn': sum(tau * nu for tau, nu in points),
    }
    return {name: wrap(sums[name], RECORD_WIDTHS[name]) for name in FIELDS}


def lane_record_stream(cycles, G, lanes, enables=None):
    """Sub-gate records of one channel's run, one per complete sub-gate."""
    records = []
    reference = None
    for index, stamps in enumerate(subgate_timestamps(cycles, G, lanes, enables)):
        previous = reference
        reference = reference_of(stamps, previous)
        dt = dn = 0
        if stamps and previous is not None:
            dt = wrap(reference[0] - previous[0], TIME_BITS)
            dn = wrap(reference[1] - previous[1], COUNT_BITS)

        points = []
        for lane, time, count in stamps:
            tau = wrap(time - reference[0], TAU_BITS)
            nu = wrap(count - reference[1], COUNT_BITS)
            points.append((tau, nu))

        record = lane_sums(points)
        record.update(
            dt=dt,
            dn=dn,
            time=None if reference is None else reference[0],
            count=None if reference is None else reference[1],
            first=bool(stamps) and previous is None,
            restart=restarts(dt),
            index=index,
            points=points,
        )
        records.append(record)
    return records



# Partition ports

CLEAR_EDGES = 259


def partition_stream(cycles, clear_edge=None, enable_writes=()):
    """A channel's cycles as one partition accepts them, cycle i sampled at s_0 + i.

    A clear sampled at s_0 + clear_edge drops the timestamps of the next
    CLEAR_EDGES edges. Each (edge, enables) in enable_writes is a lane-enable
    word sampled at s_0 + edge, which applies from the next edge on.
    """
    writes = sorted(enable_writes)
    enables = None
    taken = 0
    kept = []
    for index, entries in enumerate(cycles):
        while taken < len(writes) and writes[taken][0] < index:
            enables = writes[taken][1]
            taken += 1
        cleared = clear_edge is not None and clear_edge < index <= clear_edge + CLEAR_EDGES
        kept.append([None if cleared or (enables is not None and not (enables >> lane) & 1) else entry
                     for lane, entry in enumerate(entries)])
    return kept

# Window sums

def reduce_window(sums):
    """Sums reduced to the window widths, signed fields as two's complement."""
    reduced = {}
    for name in FIELDS:
        if name in SIGNED_FIELDS:
            reduced[name] = signed(sums[name], WINDOW_WIDTHS[name])
        else:
            reduced[name] = wrap(sums[name], WINDOW_WIDTHS[name])
    return reduced


def translate(sums, time_shift, count_shift):
    """Sums moved to a reference time_shift and count_shift later."""
    s0, st, stt, sn, stn = (sums[name] for name in FIELDS)
    d = time_shift
    e = count_shift
    return reduce_window({
        's0': s0,
        'st': st - d * s0,
        'stt': stt - 2 * d * st + d * d * s0,
        'sn': sn - e * s0,
        'stn': stn - d * sn - e * st + d * e * s0,
    })


def combine(left, right, sign):
    """left + sign * right, field by field, at the window widths."""
    return reduce_window({name: left[name] + sign * right[name] for name in FIELDS})


def retire(sums, oldest, time_offset, count_offset):
    """Window sums with the oldest record taken out in the newest reference."""
    return combine(sums, translate(oldest, time_offset, count_offset), -1)


def window_sums_incremental(records, W):
    """Window sums and fill per record, updated as the window unit does."""
    window = deque()
    time_offset = 0
    count_offset = 0
    sums = None
    updates = []
    for record in records:
        if not window or record['restart']:
            window = deque([record])
            time_offset = 0
            count_offset = 0
            sums = reduce_window(record)
        else:
            sums = translate(sums, record['dt'], record['dn'])
            sums = combine(sums, record, 1)
            window.append(record)
            time_offset += record['dt']
            count_offset += record['dn']
            if len(window) > W:
                oldest = window.popleft()
                sums = retire(sums, oldest, time_offset, count_offset)
                time_offset -= window[0]['dt']
                count_offset -= window[0]['dn']
        updates.append((sums, len(window)))
    return updates


def window_sums_direct(records, W):
    """Window sums per record, summed from every timestamp in the window."""
    windows = []
    start = 0
    for k, record in enumerate(records):
        if record['restart']:
            start = k
        totals = dict.fromkeys(FIELDS, 0)
        for j in range(max(k - W + 1, start), k + 1):
            time_offset = sum(records[i]['dt'] for i in range(j + 1, k + 1))
            count_offset = sum(records[i]['dn'] for i in range(j + 1, k + 1))
            for tau, nu in records[j]['points']:
                a = tau - time_offset
                b = nu - count_offset
                totals['s0'] += 1
                totals['st'] += a
                totals['stt'] += a * a
                totals['sn'] += b
                totals['stn'] += a * b
        windows.append(reduce_window(totals))
    return windows


# Solver and divider

def solve(sums):
    """Numerator, denominator and validity of a window's fit."""
    s0, st, stt, sn, stn = (sums[name] for name in FIELDS)
    numerator = s0 * stn - st * sn
    denominator = s0 * stt - st * st
    valid = s0 >= 2 and denominator > 0 and numerator > 0
    return numerator, denominator, valid


def floor_log2(numerator, denominator):
    """floor(log2(numerator / denominator)) for positive integers."""
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    return exponent - 1 if below else exponent


def mantissa(numerator, denominator, exponent):
    """floor(numerator 2^(31 - exponent) / denominator)."""
    shift = 31 - exponent
    if shift >= 0:
        return (numerator << shift) // denominator
    return numerator // (denominator << -shift)


def divide(numerator, denominator):
    """Frequency mantissa and exponent, then period mantissa and exponent."""
    freq_exponent = floor_log2(numerator, denominator)
    period_exponent = floor_log2(denominator, numerator)
    return (mantissa(numerator, denominator, freq_exponent), freq_exponent,
            mantissa(denominator, numerator, period_exponent), period_exponent)


def fitted_time(sums, reference, period_mantissa, period_exponent):
    """t0 of a valid window, where the fit reaches the rounded mean count."""
    s0 = sums['s0']
    st = sums['st']
    sn = sums['sn']
    nearest = (2 * sn + s0) // (2 * s0)
    correction = scale((nearest * s0 - sn) * period_mantissa, period_exponent - 31)
    return wrap(reference + (st + correction) // s0, TIME_BITS)


def window_results(records, W, L=BINS):
    """Window sums and results of one channel, one per record."""
    results = []
    for record, (sums, filled) in zip(records, window_sums_incremental(records, W)):
        numerator, denominator, valid = solve(sums)

        flags = 0
        if not valid:
            flags |= FLAG_INVALID
        if record['restart']:
            flags |= FLAG_RESTART
        if filled < W:
            flags |= FLAG_FILLING

        result = dict(sums)
        result.update(
            numerator=numerator,
            denominator=denominator,
            valid=valid,
            freq_mantissa=0,
            freq_exponent=0,
            period_mantissa=0,
            period_exponent=0,
            t0=0,
            flags=flags,
            index=record['index'],
            bin=record['index'] % L,
            filled=filled,
            reference=record['time'],
        )
        if valid:
            freq_mantissa, freq_exponent, period_mantissa, period_exponent = divide(numerator, denominator)
            result.update(
                freq_mantissa=freq_mantissa,
                freq_exponent=freq_exponent,
                period_mantissa=period_mantissa,
                period_exponent=period_exponent,
                t0=fitted_time(sums, record['time'], period_mantissa, period_exponent),
            )
        results.append(result)
    return results


# Minimum and maximum

def frequency_form(freq_mantissa, freq_exponent):
    """32-bit form {Ef + 40, mf[31:6]}, saturated at both ends."""
    biased = freq_exponent + FORM_BIAS
    if biased < 0:
        return 0
    if biased > 63:
        return 0xFFFFFFFF
    return biased << 26 | freq_mantissa >> 6


def minmax_table():
    """A cleared table: every bin [minimum, maximum] = [0xFFFFFFFF, 0]."""
    return [[FORM_EMPTY_MIN, FORM_EMPTY_MAX] for _ in range(BINS)]


def minmax_update(table, results, L):
    """Fold a channel's valid results into its table, in place; returns it."""
    for result in results:
        if not result['valid']:
            continue
        form = frequency_form(result['freq_mantissa'], result['freq_exponent'])
        entry = table[result['index'] % L]
        entry[0] = min(entry[0], form)
        entry[1] = max(entry[1], form)
    return table


def minmax_record(table, channel):
    """Kind 3 table record of 257 words."""
    words = [KIND_MINMAX << 60 | channel << 58]
    words.extend(maximum << 32 | minimum for minimum, maximum in table)
    return words


# Phase difference

def phase(result_a, result_b):
    """Phase of channel A against channel B as a 32-bit fraction of a cycle of A."""
    if not (result_a['valid'] and result_b['valid']):
        return 0
    distance = signed(result_a['t0'] - result_b['t0'], TIME_BITS)
    product = distance * result_a['freq_mantissa']
    return wrap(scale(product, result_a['freq_exponent'] + 1), 32)


# Histogram

def histogram_bin(period, offset, shift):
    """Bin of one per-event period."""
    if period < offset:
        return 0
    return min(BINS - 1, (period - offset) >> shift)


def histogram(cycles, offset, shift, lanes, prior=None, enables=None):
    """Per-lane bin counts of one run's cycles, continuing from prior."""
    offset = wrap(offset, 32)
    shift = wrap(shift, 5)
    if prior is None:
        counts = [[0] * BINS for _ in range(lanes)]
    else:
        counts = [list(prior[lane]) for lane in range(lanes)]

    last = None
    for entries in cycles:
        stamps = accepted(entries, lanes, enables)
        for position, (lane, time, count) in enumerate(stamps):
            predecessor = stamps[position - 1][1] if position else last
            if predecessor is None:
                continue
            bin = histogram_bin(wrap(time - predecessor, TIME_BITS), offset, shift)
            counts[lane][bin] = min(BIN_LIMIT, counts[lane][bin] + 1)
        if stamps:
            last = stamps[-1][1]
    return counts


def histogram_record(hist, channel):
    """Kind 2 table record of 257 words, lanes summed per bin."""
    words = [KIND_HISTOGRAM << 60 | channel << 58]
    for bin in range(BINS):
        words.append(wrap(sum(lane[bin] for lane in hist), HISTOGRAM_WORD_BITS))
    return words


# Records

def channel_words(result):
    """The three 64-bit words of one channel's result."""
    first = result['freq_mantissa'] << 32 | result['period_mantissa']
    second = (wrap(result['t0'], TIME_BITS) << 24
              | wrap(result['freq_exponent'], 8) << 16
              | wrap(result['period_exponent'], 8) << 8
              | result['flags'])
    third = wrap(result['s0'], WINDOW_WIDTHS['s0'])
    return [first, second, third]


def partition_result_record(result, hop):
    """Kind 1 record of 4 words as a partition sends it on the hops."""
    header = (KIND_RESULT << 60
              | wrap(hop, 2) << 58
              | wrap(result['index'], INDEX_BITS) << 16
              | wrap(result['bin'], 8) << 8)
    return [header] + channel_words(result)


def subgate_record(results, dropped):
    """Kind 4 record of 16 words from the four channels' results of one sub-gate."""
    phase_valid = 0
    for pair, (a, b) in enumerate(PAIRS):
        if results[a]['valid'] and results[b]['valid']:
            phase_valid |= 1 << pair
    channel_valid = 0
    for channel, result in enumerate(results):
        if result['valid']:
            channel_valid |= 1 << channel

    header = (KIND_SUBGATE << 60
              | phase_valid << 54
              | channel_valid << 50
              | min(dropped, (1 << DROP_BITS) - 1) << 32
              | wrap(results[0]['index'], INDEX_BITS) << 16
              | wrap(results[0]['bin'], 8) << 8)
    words = [header]
    for result in results:
        words.extend(channel_words(result))

    phases = [phase(results[a], results[b]) for a, b in PAIRS]
    for pair in range(0, len(PAIRS), 2):
        words.append(phases[pair] << 32 | phases[pair + 1])
    return words


# Whole core

def run_subgates(streams, cfg):
    """Number of complete sub-gates of a run."""
    if 'subgates' in cfg:
        return cfg['subgates']
    return min(len(cycles) for cycles in streams) // cfg['G']


def channel_results(cycles, cfg, channel):
    """Window results of one channel for one run."""
    G = cfg['G']
    length = run_subgates([cycles], cfg) * G
    cycles = list(cycles[:length]) + [[]] * (length - len(cycles))
    enables = cfg.get('enables', [None] * 4)[channel]
    records = lane_record_stream(cycles, G, cfg.get('lanes', 3), enables)
    return window_results(records, cfg.get('W', 1), cfg.get('L', BINS))


def run_core(streams, cfg):
    """(last, word) of every sub-gate record of a run with no drops."""
    cfg = dict(cfg, subgates=run_subgates(streams, cfg))
    results = [channel_results(streams[channel], cfg, channel) for channel in range(4)]
    words = []
    for k in range(cfg['subgates']):
        record = subgate_record([results[channel][k] for channel in range(4)], 0)
        words.extend((position == len(record) - 1, word) for position, word in enumerate(record))
    return words


def run_tables(streams, cfg, histograms=None, tables=None):
    """Histograms and minimum/maximum tables of all channels after a run, from the state before it."""
    subgates = run_subgates(streams, cfg)
    lanes = cfg.get('lanes', 3)
    enables = cfg.get('enables', [None] * 4)
    histograms_after = []
    tables_after = []
    for channel in range(4):
        cycles = streams[channel][:subgates * cfg['G']]
        prior = histograms[channel] if histograms else None
        histograms_after.append(histogram(
            cycles, cfg.get('offsets', [0] * 4)[channel], cfg.get('shifts', [0] * 4)[channel],
            lanes, prior, enables[channel]))
        table = [list(entry) for entry in tables[channel]] if tables else minmax_table()
        results = channel_results(streams[channel], dict(cfg, subgates=subgates), channel)
        tables_after.append(minmax_update(table, results, cfg.get('L', BINS)))
    return histograms_after, tables_after


def dump_words(histograms, tables):
    """(last, word) of a dump: each channel's histogram record, then its minimum/maximum record."""
    words = []
    for channel in range(4):
        for record in (histogram_record(histograms[channel], channel),
                       minmax_record(tables[channel], channel)):
            words.extend((position == len(record) - 1, word) for position, word in enumerate(record))
    return words
