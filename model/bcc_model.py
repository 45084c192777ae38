#!/usr/bin/env python3
"""Bit-exact model of the fillet-BCC arithmetic (specification, Arithmetic)."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_tables import cos_table, sin_table, rsqrt_table

COS = cos_table()
SIN = sin_table()
RSQRT = rsqrt_table()

ELEMENTS = 64
LAGS = 8
BEATS = 512
SAMPLES = 2 * BEATS
ENTRIES = ELEMENTS * (ELEMENTS - 1) // 2
BANKS = 8
BANK_WORDS = 256
GRAM_WORDS = ENTRIES // BANKS
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


class RangeError(ArithmeticError):
    pass


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def check(x, bits, what):
    if not -(1 << (bits - 1)) <= x < (1 << (bits - 1)):
        raise RangeError(f"{what} = {x} does not fit {bits} bits")
    return x


def check_unsigned(x, bits, what):
    if not 0 <= x < (1 << bits):
        raise RangeError(f"{what} = {x} does not fit {bits} bits unsigned")
    return x


def msb(x):
    if x <= 0:
        raise ValueError("msb of a value that is not positive")
    return x.bit_length() - 1


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def unsigned(x, bits):
    return x & ((1 << bits) - 1)


# probe generator

def probe_bits(seed, count):
    x = seed & 0x7FFFFFFF
    if x == 0:
        x = 1
    bits = []
    for _ in range(count):
        new = ((x >> 30) ^ (x >> 27)) & 1
        x = ((x << 1) & 0x7FFFFFFF) | new
        bits.append(new)
    return bits


def probe_symbols(seed, count=SAMPLES):
    bits = probe_bits(seed, 2 * count)
    return [(-1 if bits[2 * n] else 1, -1 if bits[2 * n + 1] else 1) for n in range(count)]


# sample beats

def pack_beat(first, second):
    words = [first[0], first[1], second[0], second[1]]
    value = 0
    for k, v in enumerate(words):
        check(v, 16, "sample")
        value |= unsigned(v, 16) << (16 * k)
    return value


def unpack_beat(beat):
    parts = [signed(beat >> (16 * k), 16) for k in range(4)]
    return [(parts[0], parts[1]), (parts[2], parts[3])]


def beats_to_samples(beats):
    samples = []
    for beat in beats:
        samples.extend(unpack_beat(beat))
    return samples


def samples_to_beats(samples):
    return [pack_beat(samples[2 * k], samples[2 * k + 1]) for k in range(len(samples) // 2)]


# correlator

def correlate(samples, probe):
    sums = []
    for lag in range(LAGS):
        acc_i = 0
        acc_q = 0
        for n in range(lag, SAMPLES):
            s_i, s_q = samples[n]
            p_i, p_q = probe[n - lag]
            acc_i += s_i * p_i + s_q * p_q
            acc_q += s_q * p_i - s_i * p_q
        sums.append((check(acc_i, 28, "C.I"), check(acc_q, 28, "C.Q")))
    return sums


def correlate_beats(beats, seed):
    return correlate(beats_to_samples(beats), probe_symbols(seed))


# peak pick

def peak_pick(sums):
    corr = [(c_i >> 4, c_q >> 4) for c_i, c_q in sums]
    power = [check_unsigned((c_i * c_i + c_q * c_q) >> 15, 32, "P") for c_i, c_q in corr]
    lag = max(range(LAGS), key=lambda l: (power[l], -l))
    noise = (sum(power) - power[lag]) // 7
    return {
        "lag": lag,
        "y_i": check(corr[lag][0], 24, "y.I"),
        "y_q": check(corr[lag][1], 24, "y.Q"),
        "ppeak": power[lag],
        "noise": check_unsigned(noise, 32, "noise"),
        "corr": corr,
        "power": power,
    }


# weighting

def weigh(ppeak, noise, threshold, noise_floor):
    nf = max(noise, max(unsigned(noise_floor, 32), 1))
    thr = max(unsigned(threshold, 16), 1)
    keep = ppeak >= thr * nf
    w = min(65535, ppeak // nf) if keep else 0
    return keep, w


def weighted_correlation(w, y_i, y_q):
    return sat((w * y_i) >> 18, 18), sat((w * y_q) >> 18, 18)


def beam_word(y_i, y_q, w):
    return (unsigned(y_i, 24) << 40) | (unsigned(y_q, 24) << 16) | unsigned(w, 16)


# gram memory map

def entry_index(i, j):
    if not 0 <= j < i < ELEMENTS:
        raise ValueError("entry needs i > j")
    return i * (i - 1) // 2 + j


def entry_of_index(idx):
    i = 1
    while (i + 1) * i // 2 <= idx:
        i += 1
    return i, idx - i * (i - 1) // 2


def entry_location(i, j):
    idx = entry_index(i, j)
    return idx % BANKS, idx // BANKS


def diagonal_location(q):
    return q % BANKS, GRAM_WORDS + q // BANKS


def pack_pair(high, low):
    return (unsigned(high, 32) << 32) | unsigned(low, 32)


def unpack_pair(word):
    return signed(word >> 32, 32), signed(word, 32)


# accumulation

def gram_term(w, code):
    return (w * COS[code]) >> 10, (w * SIN[code]) >> 10


def gram_update(entry, w, phase_i, phase_j):
    term_i, term_q = gram_term(w, (phase_j - phase_i) % 64)
    return check(entry[0] + term_i, 32, "S.I"), check(entry[1] + term_q, 32, "S.Q")


def projection_term(wy, code):
    a, b = wy
    c = COS[code]
    s = SIN[code]
    return ((a * c) >> 12) + ((b * s) >> 12), ((b * c) >> 12) - ((a * s) >> 12)


def projection_update(element, wy, phase):
    term_i, term_q = projection_term(wy, phase)
    return check(element[0] + term_i, 32, "p.I"), check(element[1] + term_q, 32, "p.Q")


def new_gram():
    return [(0, 0)] * ENTRIES


def new_projection():
    return [(0, 0)] * ELEMENTS


def accumulate_beam(gram, projection, w, wy, phases):
    if w == 0:
        return
    for i in range(1, ELEMENTS):
        base = i * (i - 1) // 2
        for j in range(i):
            gram[base + j] = gram_update(gram[base + j], w, phases[i], phases[j])
    for m in range(ELEMENTS):
        projection[m] = projection_update(projection[m], wy, phases[m])


# codebook words

def codebook_word(phases):
    word = 0
    for n, code in enumerate(phases):
        word |= (code & 63) << (6 * n)
    return word


def codebook_phases(word):
    return [(word >> (6 * n)) & 63 for n in range(ELEMENTS)]


def codebook_part(word, part):
    return (word >> (128 * part)) & ((1 << 128) - 1)


# sweep

def process_dwell(beats, seed, threshold, noise_floor):
    record = peak_pick(correlate_beats(beats, seed))
    keep, w = weigh(record["ppeak"], record["noise"], threshold, noise_floor)
    record["keep"] = keep
    record["w"] = w
    record["wy"] = weighted_correlation(w, record["y_i"], record["y_q"])
    record["word"] = beam_word(record["y_i"], record["y_q"], w)
    return record


def run_sweep(codebook, dwells, seed, threshold, noise_floor):
    gram = new_gram()
    projection = new_projection()
    records = []
    sum_w = 0
    kept = 0
    for beam, beats in enumerate(dwells):
        record = process_dwell(beats, seed, threshold, noise_floor)
        records.append(record)
        if record["keep"]:
            kept += 1
            sum_w = check_unsigned(sum_w + record["w"], 24, "sum_w")
            accumulate_beam(gram, projection, record["w"], record["wy"], codebook[beam])
    return {"records": records, "gram": gram, "projection": projection,
            "sum_w": sum_w, "kept": kept}


def sweep_info(records_taken, kept, sum_w):
    return unsigned(records_taken, 9) | (unsigned(kept, 9) << 16) | (unsigned(sum_w, 24) << 32)


# factorization

def operand(x):
    return x >> 14


def normalization_shift(d0):
    return 29 - msb(d0)


def rsqrt(d):
    if d < 1:
        raise ValueError("rsqrt of a pivot under 1")
    e = (29 - msb(d)) >> 1
    dn = d << (2 * e)
    y0 = RSQRT[(dn >> 23) & 127]
    a = (y0 * y0) >> 16
    b = ((dn >> 12) * a) >> 18
    c = 3 * (1 << 16) - b
    rm = min((y0 * c) >> 17, (1 << 17) - 1)
    return rm, e


def scale(x, r):
    rm, e = r
    return sat(((operand(x) * rm) << e) >> 2, 32)


def finish(acc, r):
    rm, e = r
    return sat(((sat(acc >> 16, 18) * rm) << e) >> 2, 32)


def pivot_limit(pivot_floor):
    return max(signed(pivot_floor, 32), 1)


def factor(gram, sum_w, pivot_floor):
    d0 = sum_w << 6
    s = normalization_shift(d0)
    a_i = [[0] * ELEMENTS for _ in range(ELEMENTS)]
    a_q = [[0] * ELEMENTS for _ in range(ELEMENTS)]
    for i in range(1, ELEMENTS):
        for j in range(i):
            g_i, g_q = gram[entry_index(i, j)]
            a_i[i][j] = check(g_i << s, 32, "A.I")
            a_q[i][j] = check(g_q << s, 32, "A.Q")
    pivots = [check(d0 << s, 32, "d")] * ELEMENTS
    limit = pivot_limit(pivot_floor)
    r = [None] * ELEMENTS
    for j in range(ELEMENTS):
        if pivots[j] < limit:
            return {"s": s, "fail_col": j, "pivots": pivots, "r": r,
                    "l_i": a_i, "l_q": a_q}
        r[j] = rsqrt(pivots[j])
        for i in range(j + 1, ELEMENTS):
            a_i[i][j] = scale(a_i[i][j], r[j])
            a_q[i][j] = scale(a_q[i][j], r[j])
        for k in range(j + 1, ELEMENTS):
            x = operand(a_i[k][j])
            y = operand(a_q[k][j])
            pivots[k] = check(pivots[k] - ((x * x + y * y) >> 2), 32, "d")
        for k in range(j + 1, ELEMENTS):
            u = operand(a_i[k][j])
            v = operand(a_q[k][j])
            for i in range(k + 1, ELEMENTS):
                x = operand(a_i[i][j])
                y = operand(a_q[i][j])
                a_i[i][k] = check(a_i[i][k] - ((x * u + y * v) >> 2), 32, "A.I")
                a_q[i][k] = check(a_q[i][k] - ((y * u - x * v) >> 2), 32, "A.Q")
    return {"s": s, "fail_col": None, "pivots": pivots, "r": r, "l_i": a_i, "l_q": a_q}


# substitutions

def rhs_shift(projection):
    largest = max(max(abs(p_i), abs(p_q)) for p_i, p_q in projection)
    if largest == 0:
        return 0
    return 29 - msb(largest)


def shift_rhs(x, t):
    return x << t if t >= 0 else x >> -t


def forward_substitution(l_i, l_q, r, rhs):
    z = [None] * ELEMENTS
    for i in range(ELEMENTS):
        acc_i, acc_q = rhs[i]
        for k in range(i):
            x = operand(l_i[i][k])
            y = operand(l_q[i][k])
            u = operand(z[k][0])
            v = operand(z[k][1])
            acc_i -= x * u - y * v
            acc_q -= x * v + y * u
        z[i] = (finish(check(acc_i, 48, "acc"), r[i]), finish(check(acc_q, 48, "acc"), r[i]))
    return z


def back_substitution(l_i, l_q, r, z):
    g = [None] * ELEMENTS
    for i in range(ELEMENTS - 1, -1, -1):
        acc_i = z[i][0] << 2
        acc_q = z[i][1] << 2
        for k in range(i + 1, ELEMENTS):
            x = operand(l_i[k][i])
            y = operand(l_q[k][i])
            u = operand(g[k][0])
            v = operand(g[k][1])
            acc_i -= x * u + y * v
            acc_q -= x * v - y * u
        g[i] = (finish(check(acc_i, 48, "acc"), r[i]), finish(check(acc_q, 48, "acc"), r[i]))
    return g


def solve(gram, projection, sum_w, pivot_floor):
    result = factor(gram, sum_w, pivot_floor)
    result["t"] = None
    result["exponent"] = None
    if result["fail_col"] is not None:
        return result
    t = rhs_shift(projection)
    rhs = [(shift_rhs(p_i, t), shift_rhs(p_q, t)) for p_i, p_q in projection]
    z = forward_substitution(result["l_i"], result["l_q"], result["r"], rhs)
    g = back_substitution(result["l_i"], result["l_q"], result["r"], z)
    result.update({"t": t, "exponent": result["s"] - t - 8, "rhs": rhs, "z": z, "g": g})
    return result


def solve_info(result):
    word = unsigned(result["s"], 5) << 16
    if result["fail_col"] is not None:
        word |= unsigned(result["fail_col"], 6) << 8
    if result["exponent"] is not None:
        word |= unsigned(result["exponent"], 8) | (unsigned(result["t"] + 1, 6) << 24)
    return word


def factor_entries(result):
    entries = []
    for i in range(1, ELEMENTS):
        for j in range(i):
            entries.append((result["l_i"][i][j], result["l_q"][i][j]))
    return entries


# memory images

def gram_image(entries, pivots=None):
    image = [0] * (BANKS * BANK_WORDS)
    for idx, (v_i, v_q) in enumerate(entries):
        image[(idx % BANKS) * BANK_WORDS + idx // BANKS] = pack_pair(v_i, v_q)
    if pivots is not None:
        for q in range(ELEMENTS // 2):
            bank, word = diagonal_location(q)
            image[bank * BANK_WORDS + word] = pack_pair(pivots[2 * q], pivots[2 * q + 1])
    return image


def projection_image(values):
    return [pack_pair(v_i, v_q) for v_i, v_q in values]


# test stimulus

def noise_step(state):
    lsb = state & 1
    state >>= 1
    if lsb:
        state ^= 0xB400
    return state


def noise_value(state, bits):
    for _ in range(16):
        state = noise_step(state)
    value = (state & ((1 << bits) - 1)) - ((1 << bits) >> 1)
    return state, value


def beam_samples(probe, y_i, y_q, lag, noise_bits, noise_seed, gate=None):
    state = noise_seed & 0xFFFF
    samples = []
    for n in range(SAMPLES):
        signal_i = 0
        signal_q = 0
        if n >= lag and (gate is None or (gate >> n) & 1):
            p_i, p_q = probe[n - lag]
            signal_i = y_i * p_i - y_q * p_q
            signal_q = y_i * p_q + y_q * p_i
        state, noise_i = noise_value(state, noise_bits)
        state, noise_q = noise_value(state, noise_bits)
        samples.append((check(signal_i + noise_i, 16, "sample"),
                        check(signal_q + noise_q, 16, "sample")))
    return samples
