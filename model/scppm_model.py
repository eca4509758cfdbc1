#!/usr/bin/env python3
# ---------------------------------------------------------------
# scppm_model.py : bit-exact reference model of scppm_dec
# ---------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

# Run as a script, this module is also the one that make_cases.py imports.
sys.modules.setdefault("scppm_model", sys.modules[__name__])

# ---------------------------------------------------------------
# Code constants
# ---------------------------------------------------------------

INFO_BITS      = 2486
CRC_BITS       = 32
OUTER_STEPS    = 2520
CODED_BITS     = 5040
SYMBOLS        = 1008
SLOTS          = 32
SYMBOL_BITS    = 5
CRC_POLY       = 0x00A00805
QPP_F1         = 11
QPP_F2         = 210

DATA_WORDS     = 78
MAX_ITERATIONS = 10

# ---------------------------------------------------------------
# Memory map and schedule constants
# ---------------------------------------------------------------

BANKS              = 4
BANK_BITS          = 1260
LLR_WORDS          = 315
WINDOW_METRIC_WORD = 315
INNER_END_WORD     = 357
OUTER_END_WORD     = 363
DECISION_WORD      = 398
BANK_WORDS         = 512

SLOT_ROWS          = 252
FIELD_SYMBOLS      = 252
INNER_WINDOW       = 42
HALF_WINDOW        = 21
OUTER_WINDOW       = 18
BANK_WINDOWS       = 6
BANK_OUTER_WINDOWS = 35

SYMBOL_TIME        = 4
WINDOW_CYCLES      = (1 + 2 * HALF_WINDOW) * SYMBOL_TIME
OUTER_SLOT_CYCLES  = 38
DRAIN_CYCLES       = 40
LANE_QUEUE_WORDS   = 4

# ---------------------------------------------------------------
# Arithmetic bounds
# ---------------------------------------------------------------

MODULO_LIMIT       = 512
INNER_OPERAND_MAX  = 264
INNER_SPREAD_MAX   = 189
INNER_G_STATE_MAX  = 75
BRANCH_RANGE       = (-315, 426)
TRANSITION_RANGE   = (-315, 438)
LLR_SUM_RANGE      = (-1024, 1023)

CORRECTION = np.array([3, 2, 2, 2, 1, 1, 1, 1, 0], dtype=np.int64)

KNOWN_STATE_METRIC = -128


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# Largest values seen, reported by make_cases.py
STATISTICS = {
    "inner modulo difference": 0,
    "outer modulo difference": 0,
    "inner state spread":      0,
    "outer state spread":      0,
    "inner llr sum":           0,
    "outer llr sum":           0,
    "inner extrinsic sum":     0,
    "outer extrinsic sum":     0,
}


def record(name, value):
    if value > STATISTICS[name]:
        STATISTICS[name] = value


# ---------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------

def wrap10(x):
    return ((x + 512) & 1023) - 512


def sat9(x):
    return np.clip(x, -256, 255) if isinstance(x, np.ndarray) else min(max(x, -256), 255)


def sat63(x):
    return np.clip(x, -63, 63)


def corr(d):
    return int(CORRECTION[min(d, 8)])


def check_range(values, low, high, name):
    check(values.min() >= low and values.max() <= high,
          f"{name} out of range {low} .. {high}: {values.min()} .. {values.max()}")


# ---------------------------------------------------------------
# Max-star
# ---------------------------------------------------------------

def maxs(a, b):
    """Plain max-star on arrays."""
    return np.maximum(a, b) + CORRECTION[np.minimum(np.abs(a - b), 8)]


def maxs_mod(a, b):
    """Modulo max-star on 10-bit state metrics, as in the hardware."""
    d = wrap10(a - b)
    if d >= 0:
        return wrap10(a + corr(d))
    return wrap10(b + corr(-d))


def maxs_state(x, y, statistic, operand_max):
    """Modulo max-star checked against the unwrapped operands.

    The recursions keep unwrapped metrics so that the real operand
    difference can be checked. The hardware result is the modulo one,
    which is asserted to equal the unwrapped result wrapped to 10 bits.
    """
    difference = abs(x - y)
    record(statistic, difference)
    check(difference < MODULO_LIMIT, f"{statistic} {difference} not below {MODULO_LIMIT}")
    check(difference <= operand_max, f"{statistic} {difference} above {operand_max}")
    result = max(x, y) + corr(difference)
    check(wrap10(result) == maxs_mod(wrap10(x), wrap10(y)), "modulo max-star mismatch")
    return result


def tree(values):
    """Balanced max-star tree pairing neighbours at every level."""
    while len(values) > 1:
        values = [maxs(values[k], values[k + 1]) for k in range(0, len(values), 2)]
    return values[0]


def fold(terms):
    """Accumulate loop in group order."""
    total = terms[0]
    for term in terms[1:]:
        total = maxs(total, term)
    return total


def stored(metric):
    """Stored 9-bit form of every state but state 0."""
    return [sat9(wrap10(value - metric[0])) for value in metric[1:]]


def from_stored(values):
    return [0] + list(values)


def uniform(states):
    return [0] * states


def known_state(states):
    return [0] + [KNOWN_STATE_METRIC] * (states - 1)


# ---------------------------------------------------------------
# CRC
# ---------------------------------------------------------------

def crc_register(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        feedback = (register >> 31) ^ int(bit)
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= CRC_POLY
    return register


def crc_field(info):
    register = crc_register(info)
    return [(register >> (31 - i)) & 1 for i in range(CRC_BITS)]


def crc_passes(u):
    return crc_register(u[:INFO_BITS + CRC_BITS]) == 0


# ---------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------

def qpp(x):
    return (QPP_F1 * x + QPP_F2 * x * x) % CODED_BITS


QPP = np.array([qpp(x) for x in range(CODED_BITS)], dtype=np.int64)


def encode(info):
    """Return the outer input bits u and the PPM slot of every symbol."""
    check(len(info) == INFO_BITS, "wrong number of information bits")
    u = list(info) + crc_field(info) + [0, 0]

    # outer code
    v = [0] * CODED_BITS
    for k in range(OUTER_STEPS):
        u1 = u[k - 1] if k >= 1 else 0
        u2 = u[k - 2] if k >= 2 else 0
        v[2 * k] = u[k] ^ u2
        v[2 * k + 1] = u[k] ^ u1 ^ u2

    # interleaver and accumulator
    b = [0] * CODED_BITS
    for x in range(CODED_BITS):
        b[QPP[x]] = v[x]
    c = []
    previous = 0
    for bit in b:
        previous ^= bit
        c.append(previous)

    # PPM
    slots = []
    for m in range(SYMBOLS):
        j = 0
        for i in range(SYMBOL_BITS):
            j = 2 * j + c[5 * m + i]
        slots.append(j)
    return u, slots


# ---------------------------------------------------------------
# Channel
# ---------------------------------------------------------------

def poisson(rng, rate, limit):
    """Poisson count by inversion, saturated at limit."""
    threshold = rng.random()
    probability = math.exp(-rate)
    cumulative = probability
    count = 0
    while threshold > cumulative and count < limit:
        count += 1
        probability *= rate / count
        cumulative += probability
    return count


def channel(slots, signal, background, rng):
    """Photon counts a slot, saturated at 7 (3 bits)."""
    counts = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
    for m, pulsed in enumerate(slots):
        for j in range(SLOTS):
            rate = background + (signal if j == pulsed else 0.0)
            counts[m, j] = poisson(rng, rate, 7)
    return counts


def scale_for_rates(signal, background):
    return min(255, int(round(64 * math.log(1 + signal / background))))


# ---------------------------------------------------------------
# Slot store
# ---------------------------------------------------------------

def slot_row(local):
    """Window, pair and field half of a symbol within its field."""
    window, i = divmod(local, INNER_WINDOW)
    if i < HALF_WINDOW:
        return window, i, 0
    return window, INNER_WINDOW - 1 - i, 1


def pack_slot_store(counts):
    """Packer mapping: rows[row, field, field half, k] holds slot 16h + k."""
    rows = np.full((SLOT_ROWS, BANKS, 2, 16), -1, dtype=np.int64)
    for m in range(SYMBOLS):
        field, local = divmod(m, FIELD_SYMBOLS)
        window, pair, half = slot_row(local)
        for h in (0, 1):
            row = 2 * (HALF_WINDOW * window + pair) + h
            check(0 <= row < SLOT_ROWS, f"packer row {row} outside the buffer")
            check((rows[row, field, half] < 0).all(), f"packer writes row {row} twice")
            rows[row, field, half] = counts[m, 16 * h:16 * h + 16]
    check((rows >= 0).all(), "packer leaves a slot store field unwritten")
    return rows


def read_slot_store(rows, engines):
    """Decoder reads in schedule order, giving the counts each recursion sees."""
    share = SYMBOLS // engines
    windows = share // INNER_WINDOW
    seen = {}
    for e in range(engines):
        for w in range(windows):
            field = e if engines == 4 else 2 * e + w // BANK_WINDOWS
            bank_window = w % BANK_WINDOWS
            first = share * e + INNER_WINDOW * w
            for second in (0, 1):
                for step in range(HALF_WINDOW):
                    pair = HALF_WINDOW - 1 - step if second else step
                    schedule = {
                        "forward":  HALF_WINDOW + step if second else step,
                        "backward": HALF_WINDOW - 1 - step if second else INNER_WINDOW - 1 - step,
                    }
                    symbol_time = 1 + HALF_WINDOW * second + step
                    for h, phi in ((0, 0), (1, 2)):
                        cycle = WINDOW_CYCLES * w + SYMBOL_TIME * symbol_time + phi
                        check(cycle % 2 == 0, "slot store read on an odd cycle")
                        row = 2 * (HALF_WINDOW * bank_window + pair) + h
                        check(0 <= row < SLOT_ROWS, f"decoder row {row} outside the buffer")

                        # forward takes the low half in the first half, the high half in the second
                        for recursion, half in (("forward", second), ("backward", 1 - second)):
                            position = INNER_WINDOW - 1 - pair if half else pair
                            symbol = FIELD_SYMBOLS * field + INNER_WINDOW * bank_window + position
                            check(position == schedule[recursion] and symbol == first + position,
                                  f"{recursion} reads symbol {symbol} out of schedule")
                            check((symbol, h, recursion) not in seen,
                                  f"symbol {symbol} read twice by the {recursion} recursion")
                            seen[(symbol, h, recursion)] = rows[row, field, half]

    counts = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
    for m in range(SYMBOLS):
        for h in (0, 1):
            forward = seen[(m, h, "forward")]
            backward = seen[(m, h, "backward")]
            check((forward == backward).all(), f"recursions read different counts of symbol {m}")
            counts[m, 16 * h:16 * h + 16] = forward
    return counts


def slot_metrics(counts, scale):
    metrics = (counts * scale) >> 4
    check_range(metrics, 0, 111, "slot metric")
    return metrics


# ---------------------------------------------------------------
# LLR store
# ---------------------------------------------------------------

def engine_bank(engines, e, window, bank_windows):
    """Bank that holds an engine's window (inner or outer)."""
    if engines == 4:
        return e
    return 2 * e + window // bank_windows


class LlrStore:
    """The four LLR banks, kept by content rather than by word."""

    def __init__(self):
        self.llr = np.zeros(CODED_BITS, dtype=np.int64)
        self.inner_end = {}
        self.outer_end = {}
        self.decisions = {}

    def decision_bits(self):
        """Decision words in bit order, as the controller reads them back."""
        u = []
        for bank in range(BANKS):
            for word in range(DECISION_WORD, DECISION_WORD + BANK_OUTER_WINDOWS):
                value = self.decisions[(bank, word)]
                u.extend((value >> n) & 1 for n in range(OUTER_WINDOW))
        return u

    def decision_words(self):
        return [self.decisions[(bank, word)]
                for bank in range(BANKS)
                for word in range(DECISION_WORD, DECISION_WORD + BANK_OUTER_WINDOWS)]


def inner_end_address(engines, e, window):
    bank = engine_bank(engines, e, window, BANK_WINDOWS)
    return bank, INNER_END_WORD + window % BANK_WINDOWS


def outer_end_address(engines, e, window):
    bank = engine_bank(engines, e, window, BANK_OUTER_WINDOWS)
    return bank, OUTER_END_WORD + window % BANK_OUTER_WINDOWS


def decision_address(engines, e, window):
    bank = engine_bank(engines, e, window, BANK_OUTER_WINDOWS)
    return bank, DECISION_WORD + window % BANK_OUTER_WINDOWS


# ---------------------------------------------------------------
# Inner decoder
# ---------------------------------------------------------------

def inner_bit_table():
    """b_i of the branch from state s for slot j, as [s, j, i]."""
    table = np.zeros((2, SLOTS, SYMBOL_BITS), dtype=np.int64)
    for s in (0, 1):
        for j in range(SLOTS):
            c = [(j >> (4 - i)) & 1 for i in range(SYMBOL_BITS)]
            table[s, j, 0] = s ^ c[0]
            for i in range(1, SYMBOL_BITS):
                table[s, j, i] = c[i - 1] ^ c[i]
    return table


INNER_BITS = inner_bit_table()


def inner_branch_metrics(metrics, apriori):
    """g[m, s, j] for every symbol."""
    la = apriori.reshape(SYMBOLS, SYMBOL_BITS)
    g = metrics[:, None, :] + np.einsum("sji,mi->msj", INNER_BITS, la)
    check_range(g, *BRANCH_RANGE, "inner branch metric")
    check(np.abs(g[:, 1, :] - g[:, 0, :]).max() <= 63, "inner branch state difference")
    return g


def transition_terms(g):
    """G[m, s, t], group terms folded in group order."""
    terms = np.zeros((SYMBOLS, 2, 2), dtype=np.int64)
    for t in (0, 1):
        groups = [tree([g[:, :, 8 * q + t + 2 * k] for k in range(4)]) for q in range(4)]
        terms[:, :, t] = fold(groups)
    check_range(terms, *TRANSITION_RANGE, "inner transition term")
    check(np.abs(terms[:, 1, :] - terms[:, 0, :]).max() <= INNER_G_STATE_MAX,
          "inner transition state difference")
    return terms


def inner_forward_step(a, terms):
    """a'(t) = maxs(a(0) + G(0, t), a(1) + G(1, t))."""
    result = [maxs_state(a[0] + terms[0][t], a[1] + terms[1][t],
                         "inner modulo difference", INNER_OPERAND_MAX) for t in (0, 1)]
    check_inner_spread(result)
    return result


def inner_backward_step(b, terms):
    """b(s) = maxs(b'(0) + G(s, 0), b'(1) + G(s, 1))."""
    result = [maxs_state(b[0] + terms[s][0], b[1] + terms[s][1],
                         "inner modulo difference", INNER_OPERAND_MAX) for s in (0, 1)]
    check_inner_spread(result)
    return result


def check_inner_spread(metric):
    spread = abs(metric[1] - metric[0])
    record("inner state spread", spread)
    check(spread <= INNER_SPREAD_MAX, f"inner state spread {spread} above {INNER_SPREAD_MAX}")


def inner_lane_members():
    """Members (s, k) of each bit, value and group, in rising n = 8 s + k."""
    members = {}
    for i in range(SYMBOL_BITS):
        for v in (0, 1):
            for q in range(4):
                members[(i, v, q)] = [(s, k) for s in (0, 1) for k in range(8)
                                      if INNER_BITS[s, 8 * q + k, i] == v]
    return members


INNER_MEMBERS = inner_lane_members()


def inner_lanes(g, forward_stored, backward_stored, apriori):
    """Extrinsic values of every symbol from the stored metrics."""
    a_stored = np.stack([np.zeros(SYMBOLS, dtype=np.int64), forward_stored], axis=1)
    b_stored = np.stack([np.zeros(SYMBOLS, dtype=np.int64), backward_stored], axis=1)
    sums = a_stored[:, :, None] + g + b_stored[:, None, np.arange(SLOTS) % 2]
    check_range(sums, *LLR_SUM_RANGE, "inner llr sum")
    record("inner llr sum", int(np.abs(sums).max()))

    la = apriori.reshape(SYMBOLS, SYMBOL_BITS)
    extrinsic = np.zeros((SYMBOLS, SYMBOL_BITS), dtype=np.int64)
    for i in range(SYMBOL_BITS):
        totals = []
        for v in (0, 1):
            terms = []
            for q in range(4):
                members = INNER_MEMBERS[(i, v, q)]
                if members:
                    terms.append(tree([sums[:, s, 8 * q + k] for s, k in members]))
            totals.append(fold(terms))
        check_range(totals[0], *LLR_SUM_RANGE, "inner llr tree")
        check_range(totals[1], *LLR_SUM_RANGE, "inner llr tree")
        difference = totals[1] - totals[0] - la[:, i]
        check_range(difference, *LLR_SUM_RANGE, "inner extrinsic sum")
        record("inner extrinsic sum", int(np.abs(difference).max()))
        extrinsic[:, i] = sat63(difference)
    return extrinsic.reshape(CODED_BITS)


def inner_half(metrics, store, carry, first_iter, engines):
    """One inner half: recursions by window, LLR lanes, bank update."""
    apriori = np.zeros(CODED_BITS, dtype=np.int64) if first_iter else store.llr.copy()
    g = inner_branch_metrics(metrics, apriori)
    terms = transition_terms(g).tolist()
    share = SYMBOLS // engines
    windows = share // INNER_WINDOW
    forward_stored = np.zeros(SYMBOLS, dtype=np.int64)
    backward_stored = np.zeros(SYMBOLS, dtype=np.int64)

    # forward, continuous through the engine's windows
    alpha_end = []
    for e in range(engines):
        first = share * e
        if e == 0:
            a = known_state(2)
        elif first_iter:
            a = uniform(2)
        else:
            a = from_stored(carry["inner_alpha"][e - 1])
        for m in range(first, first + share):
            forward_stored[m] = stored(a)[0]
            a = inner_forward_step(a, terms[m])
        alpha_end.append(stored(a))

    # backward by window, last engine first for the end values
    beta_start = [None] * engines
    window_end = {}
    for e in reversed(range(engines)):
        for w in range(windows):
            last = share * e + INNER_WINDOW * w + INNER_WINDOW - 1
            if w == windows - 1:
                b = uniform(2) if e == engines - 1 else from_stored(beta_start[e + 1])
            elif first_iter:
                b = uniform(2)
            else:
                b = from_stored(store.inner_end[inner_end_address(engines, e, w)])
            for m in range(last, last - INNER_WINDOW, -1):
                backward_stored[m] = stored(b)[0]
                b = inner_backward_step(b, terms[m])
            if w == 0:
                beta_start[e] = stored(b)
            else:
                window_end[inner_end_address(engines, e, w - 1)] = stored(b)

    # LLR lanes and bank update
    store.llr = inner_lanes(g, forward_stored, backward_stored, apriori)
    store.inner_end.update(window_end)
    carry["inner_alpha"] = alpha_end
    carry["inner_beta"] = beta_start


# ---------------------------------------------------------------
# Outer decoder
# ---------------------------------------------------------------

def outer_branch_bits():
    """v0, v1 and end state of the branch from state s with input u."""
    table = {}
    for s in range(4):
        for u in (0, 1):
            v0 = u ^ (s % 2)
            v1 = u ^ (s // 2) ^ (s % 2)
            table[(s, u)] = (v0, v1, 2 * u + s // 2)
    return table


OUTER_BRANCHES = outer_branch_bits()
OUTER_MEMBERS = {
    (bit, value): [2 * s + u for s in range(4) for u in (0, 1)
                   if OUTER_BRANCHES[(s, u)][bit] == value]
    for bit in (0, 1) for value in (0, 1)
}


def outer_branch_metrics(la0, la1):
    """g[k, s, u] for every step."""
    g = np.zeros((OUTER_STEPS, 4, 2), dtype=np.int64)
    for (s, u), (v0, v1, _) in OUTER_BRANCHES.items():
        g[:, s, u] = v0 * la0 + v1 * la1
    check_range(g, -126, 126, "outer branch metric")
    return g


def outer_forward_step(a, g):
    """a'(2u + h) = maxs(a(2h) + g(2h, u), a(2h + 1) + g(2h + 1, u))."""
    result = [0] * 4
    for u in (0, 1):
        for h in (0, 1):
            result[2 * u + h] = maxs_state(a[2 * h] + g[2 * h][u], a[2 * h + 1] + g[2 * h + 1][u],
                                           "outer modulo difference", MODULO_LIMIT - 1)
    record("outer state spread", max(result) - min(result))
    return result


def outer_backward_step(b, g):
    """b(s) = maxs(b'(s div 2) + g(s, 0), b'(2 + s div 2) + g(s, 1))."""
    result = [maxs_state(b[s // 2] + g[s][0], b[2 + s // 2] + g[s][1],
                         "outer modulo difference", MODULO_LIMIT - 1) for s in range(4)]
    record("outer state spread", max(result) - min(result))
    return result


def outer_extrinsic(g, forward_stored, backward_stored, la0, la1):
    """Extrinsic values of both coded bits and the decision of every step."""
    sums = np.zeros((OUTER_STEPS, 8), dtype=np.int64)
    for (s, u), (_, _, end) in OUTER_BRANCHES.items():
        sums[:, 2 * s + u] = forward_stored[:, s] + g[:, s, u] + backward_stored[:, end]
    check_range(sums, *LLR_SUM_RANGE, "outer llr sum")
    record("outer llr sum", int(np.abs(sums).max()))

    extrinsic = []
    for bit, la in ((0, la0), (1, la1)):
        ones = tree([sums[:, n] for n in OUTER_MEMBERS[(bit, 1)]])
        zeros = tree([sums[:, n] for n in OUTER_MEMBERS[(bit, 0)]])
        difference = ones - zeros - la
        check_range(difference, *LLR_SUM_RANGE, "outer extrinsic sum")
        record("outer extrinsic sum", int(np.abs(difference).max()))
        extrinsic.append(sat63(difference))

    decision = tree([sums[:, n] for n in (1, 3, 5, 7)]) - tree([sums[:, n] for n in (0, 2, 4, 6)])
    return extrinsic[0], extrinsic[1], (decision > 0).astype(np.int64)


def outer_half(store, carry, first_iter, engines):
    """One outer half: windows, extrinsic values, decision words."""
    apriori = store.llr[QPP]
    la0 = apriori[0::2]
    la1 = apriori[1::2]
    g = outer_branch_metrics(la0, la1)
    g_list = g.tolist()
    share = OUTER_STEPS // engines
    windows = share // OUTER_WINDOW
    forward_stored = np.zeros((OUTER_STEPS, 4), dtype=np.int64)
    backward_stored = np.zeros((OUTER_STEPS, 4), dtype=np.int64)

    # forward, continuous through the engine's windows
    alpha_end = []
    for e in range(engines):
        first = share * e
        if e == 0:
            a = known_state(4)
        elif first_iter:
            a = uniform(4)
        else:
            a = from_stored(carry["outer_alpha"][e - 1])
        for k in range(first, first + share):
            forward_stored[k, 1:] = stored(a)
            a = outer_forward_step(a, g_list[k])
        alpha_end.append(stored(a))

    # backward by window, one window behind the forward recursion
    beta_start = [None] * engines
    window_end = {}
    for e in reversed(range(engines)):
        for w in range(windows):
            last = share * e + OUTER_WINDOW * w + OUTER_WINDOW - 1
            if w == windows - 1:
                b = known_state(4) if e == engines - 1 else from_stored(beta_start[e + 1])
            elif first_iter:
                b = uniform(4)
            else:
                b = from_stored(store.outer_end[outer_end_address(engines, e, w)])
            for k in range(last, last - OUTER_WINDOW, -1):
                backward_stored[k, 1:] = stored(b)
                b = outer_backward_step(b, g_list[k])
            if w == 0:
                beta_start[e] = stored(b)
            else:
                window_end[outer_end_address(engines, e, w - 1)] = stored(b)

    # extrinsic values, decisions and bank update
    e0, e1, decisions = outer_extrinsic(g, forward_stored, backward_stored, la0, la1)
    extrinsic = np.zeros(CODED_BITS, dtype=np.int64)
    extrinsic[0::2] = e0
    extrinsic[1::2] = e1
    store.llr = np.zeros(CODED_BITS, dtype=np.int64)
    store.llr[QPP] = extrinsic
    store.outer_end.update(window_end)
    for e in range(engines):
        for w in range(windows):
            first = share * e + OUTER_WINDOW * w
            word = 0
            for n in range(OUTER_WINDOW):
                word |= int(decisions[first + n]) << n
            store.decisions[decision_address(engines, e, w)] = word
    carry["outer_apriori"] = np.zeros(CODED_BITS, dtype=np.int64)
    carry["outer_apriori"][QPP] = apriori
    carry["outer_alpha"] = alpha_end
    carry["outer_beta"] = beta_start


# ---------------------------------------------------------------
# Iteration control
# ---------------------------------------------------------------

def effective_limit(limit):
    return min(max(limit, 1), MAX_ITERATIONS)


def decode_codeword(counts, scale, limit, early_stop, engines, trace=None):
    """Iterations with the CRC of the previous decisions checked in the next inner half."""
    check(engines in (2, 4), "NUM_ENGINES must be 2 or 4")
    rows = pack_slot_store(counts)
    metrics = slot_metrics(read_slot_store(rows, engines), scale)
    limit = effective_limit(limit)
    store = LlrStore()
    carry = {}
    iterations = limit

    for iteration in range(1, limit + 1):
        first_iter = iteration == 1

        # check of the previous decisions, abandoning this inner half on a pass
        if not first_iter and early_stop and crc_passes(store.decision_bits()):
            iterations = iteration - 1
            break

        if trace is not None:
            trace.half(iteration, "inner", "before", store, carry)
        inner_half(metrics, store, carry, first_iter, engines)
        if trace is not None:
            trace.half(iteration, "inner", "after", store, carry)
        outer_half(store, carry, first_iter, engines)
        if trace is not None:
            trace.half(iteration, "outer", "after", store, carry)

    u = store.decision_bits()
    passed = crc_passes(u)
    return output_words(u, passed, iterations), iterations, passed


def output_words(u, passed, iterations):
    """78 data words, first bit at bit 31, and the status word, sequence number and framing bit 0."""
    words = []
    for n in range(DATA_WORDS):
        word = 0
        for b in range(32):
            k = 32 * n + b
            if k < INFO_BITS:
                word |= u[k] << (31 - b)
        words.append(word)
    words.append(int(passed) | iterations << 4)
    return words


# ---------------------------------------------------------------
# Bank port calendar
# ---------------------------------------------------------------

# Bank words that each kind of access may address
REGIONS = {
    "a priori read":            (0, LLR_WORDS),
    "forward lane write":       (0, LLR_WORDS),
    "backward lane write":      (0, LLR_WORDS),
    "crossbar read":            (0, LLR_WORDS),
    "crossbar write":           (0, LLR_WORDS),
    "metric write":             (WINDOW_METRIC_WORD, INNER_END_WORD),
    "metric read":              (WINDOW_METRIC_WORD, INNER_END_WORD),
    "inner end metric read":    (INNER_END_WORD, OUTER_END_WORD),
    "inner end metric write":   (INNER_END_WORD, OUTER_END_WORD),
    "outer end metric read":    (OUTER_END_WORD, DECISION_WORD),
    "outer end metric write":   (OUTER_END_WORD, DECISION_WORD),
    "decision write":           (DECISION_WORD, DECISION_WORD + BANK_OUTER_WINDOWS),
    "decision read-back":       (DECISION_WORD, DECISION_WORD + BANK_OUTER_WINDOWS),
}


class Calendar:
    """Accesses of every bank port by cycle, checked as they are added."""

    def __init__(self, name):
        self.name = name
        self.ports = {}

    def access(self, cycle, bank, port, operation, word, lanes, what):
        low, high = REGIONS[what]
        check(0 <= bank < BANKS and low <= word < high,
              f"{self.name}: {what} outside its region (bank {bank} word {word})")
        key = (cycle, bank, port)
        if key in self.ports:
            other = self.ports[key]
            raise ModelError(f"{self.name}: cycle {cycle} bank {bank} port {port} "
                             f"takes both {other[3]} and {what}")
        self.ports[key] = (operation, word, lanes, what)

    def read_before_write(self, read_what, write_what):
        """Every read of a word comes before the write of that word in this half."""
        reads = {}
        writes = {}
        for (cycle, bank, _), (operation, word, _, what) in self.ports.items():
            if what == read_what:
                reads.setdefault((bank, word), []).append(cycle)
            if what == write_what:
                writes.setdefault((bank, word), []).append(cycle)
        for key, cycles in reads.items():
            for write_cycle in writes.get(key, []):
                check(max(cycles) < write_cycle,
                      f"{self.name}: bank {key[0]} word {key[1]} {write_what} "
                      f"at cycle {write_cycle} before its {read_what}")

    def meetings(self):
        """Cycles in which ports A and B of one bank address one word."""
        count = 0
        for (cycle, bank, port), (operation, word, _, what) in self.ports.items():
            if port != "A":
                continue
            other = self.ports.get((cycle, bank, "B"))
            if other is None or other[1] != word:
                continue
            check(operation == "r" and other[0] == "w",
                  f"{self.name}: cycle {cycle} bank {bank} word {word}: "
                  f"{what} meets {other[3]}, not resolved by write-through")
            count += 1
        return count


def inner_symbol_lanes(bank_symbol):
    """Words and lane masks that hold the five values of a local symbol."""
    words = {}
    for bit in range(SYMBOL_BITS * bank_symbol, SYMBOL_BITS * bank_symbol + SYMBOL_BITS):
        words[bit // 4] = words.get(bit // 4, 0) | 1 << (bit % 4)
    return words


def inner_lane_words(bank_window, lane):
    """Words of a lane in write order with their masks and completing step."""
    first_bit = SYMBOL_BITS * INNER_WINDOW * bank_window
    middle_bit = first_bit + SYMBOL_BITS * HALF_WINDOW
    last_bit = first_bit + SYMBOL_BITS * INNER_WINDOW
    if lane == "forward":
        bits = range(middle_bit, last_bit)
        step_of = lambda bit: (bit - middle_bit) // SYMBOL_BITS
    else:
        bits = range(middle_bit - 1, first_bit - 1, -1)
        step_of = lambda bit: (middle_bit - 1 - bit) // SYMBOL_BITS
    order = []
    masks = {}
    complete = {}
    for bit in bits:
        word = bit // 4
        if word not in masks:
            order.append(word)
            masks[word] = 0
        masks[word] |= 1 << (bit % 4)
        complete[word] = step_of(bit)
    return [(word, masks[word], complete[word]) for word in order]


def inner_calendar(engines, lane_delay, broken=False):
    """Port accesses of the inner half with every requester active."""
    calendar = Calendar(f"inner half, {engines} engines, lane delay {lane_delay}")
    windows = SYMBOLS // engines // INNER_WINDOW
    end_cycle = WINDOW_CYCLES * windows + DRAIN_CYCLES
    forward_lane_phi = 0 if broken else 1
    lane_written = set()
    queue_peak = 0

    for e in range(engines):
        queues = {"forward": [], "backward": []}
        unwritten = [0] * windows
        pending_end = None

        # lane words with the cycle from which they can be written
        arrivals = []
        for w in range(windows):
            bank = engine_bank(engines, e, w, BANK_WINDOWS)
            for lane in ("forward", "backward"):
                for word, mask, step in inner_lane_words(w % BANK_WINDOWS, lane):
                    ready = WINDOW_CYCLES * w + SYMBOL_TIME * (1 + HALF_WINDOW + step + lane_delay)
                    arrivals.append((ready, lane, w, bank, word, mask))
                    unwritten[w] += 1
        arrivals.sort(key=lambda item: item[0])

        for cycle in range(end_cycle):
            w, offset = divmod(cycle, WINDOW_CYCLES)
            symbol_time, phi = divmod(offset, SYMBOL_TIME)
            in_window = w < windows

            # lane queues of four words
            while arrivals and arrivals[0][0] <= cycle:
                _, lane, window, bank, word, mask = arrivals.pop(0)
                queues[lane].append((window, bank, word, mask))
            for lane in queues:
                queue_peak = max(queue_peak, len(queues[lane]))
                check(len(queues[lane]) <= LANE_QUEUE_WORDS,
                      f"{calendar.name}: engine {e} {lane} lane queue holds "
                      f"{len(queues[lane])} words at cycle {cycle}")

            if in_window:
                bank = engine_bank(engines, e, w, BANK_WINDOWS)
                bank_window = w % BANK_WINDOWS
                metric_set = WINDOW_METRIC_WORD + HALF_WINDOW * (w % 2)

                # a priori reads, one symbol time ahead of the step
                step_time = symbol_time + 1
                if step_time <= 2 * HALF_WINDOW:
                    if step_time <= HALF_WINDOW:
                        pair = step_time - 1
                        forward_symbol = INNER_WINDOW * bank_window + pair
                        backward_symbol = INNER_WINDOW * bank_window + INNER_WINDOW - 1 - pair
                    else:
                        q = step_time - 1 - HALF_WINDOW
                        forward_symbol = INNER_WINDOW * bank_window + HALF_WINDOW + q
                        backward_symbol = INNER_WINDOW * bank_window + HALF_WINDOW - 1 - q
                    symbol = forward_symbol if phi < 2 else backward_symbol
                    word, lanes = sorted(inner_symbol_lanes(symbol).items())[phi % 2]
                    for lane in range(4):
                        check(not (lanes >> lane & 1 and (bank, word, lane) in lane_written),
                              f"{calendar.name}: a priori of bank {bank} word {word} "
                              f"lane {lane} read after its extrinsic write")
                    calendar.access(cycle, bank, "A", "r", word, lanes, "a priori read")

                # window-end and window metrics
                if symbol_time == 0 and phi == 0 and w < windows - 1:
                    calendar.access(cycle, bank, "B", "r", INNER_END_WORD + bank_window, None,
                                    "inner end metric read")
                if 1 <= symbol_time <= HALF_WINDOW and phi == 0:
                    calendar.access(cycle, bank, "B", "w", metric_set + symbol_time - 1, None,
                                    "metric write")
                if symbol_time > HALF_WINDOW and phi == 0:
                    q = symbol_time - 1 - HALF_WINDOW
                    calendar.access(cycle, bank, "B", "r", metric_set + HALF_WINDOW - 1 - q, None,
                                    "metric read")

            # lane slots of port B
            if not in_window or symbol_time == 0:
                lane_order = ("forward", "backward") if phi >= 1 else ()
            elif symbol_time <= HALF_WINDOW:
                lane_order = ("forward", "backward") if phi == 1 else ()
            elif phi == forward_lane_phi:
                lane_order = ("forward",)
            elif phi == 2:
                lane_order = ("backward",)
            elif phi == 3:
                lane_order = ("forward", "backward")
            else:
                lane_order = ()
            end_metric_slot = (phi >= 1 if not in_window
                               else 1 <= symbol_time <= HALF_WINDOW and phi == 1)

            written = False
            for lane in lane_order:
                if queues[lane]:
                    window, bank, word, mask = queues[lane].pop(0)
                    calendar.access(cycle, bank, "B", "w", word, mask, f"{lane} lane write")
                    for bit in range(4):
                        if mask >> bit & 1:
                            check((bank, word, bit) not in lane_written,
                                  f"{calendar.name}: bank {bank} word {word} lane {bit} written twice")
                            lane_written.add((bank, word, bit))
                    unwritten[window] -= 1
                    written = True
                    break

            # end metric write once its window's lanes are drained
            if not written and end_metric_slot and pending_end is not None:
                bank, word, window = pending_end
                if unwritten[window] == 0:
                    calendar.access(cycle, bank, "B", "w", word, None, "inner end metric write")
                    pending_end = None

            # backward final metric of window w is the end metric of window w - 1
            if in_window and offset == WINDOW_CYCLES - 1 and w >= 1:
                check(pending_end is None,
                      f"{calendar.name}: engine {e} end metric of window {w - 2} not written "
                      f"in window {w}")
                pending_end = inner_end_address(engines, e, w - 1) + (w,)

        check(pending_end is None and sum(unwritten) == 0,
              f"{calendar.name}: engine {e} drain exceeds {DRAIN_CYCLES} cycles")

    # controller decision read-back in window b of bank b
    for bank in range(BANKS):
        slot = 0
        for symbol_time in range(1, HALF_WINDOW + 1):
            for phi in (2, 3):
                if slot < BANK_OUTER_WINDOWS:
                    cycle = WINDOW_CYCLES * bank + SYMBOL_TIME * symbol_time + phi
                    calendar.access(cycle, bank, "B", "r", DECISION_WORD + slot, None,
                                    "decision read-back")
                    slot += 1

    check(len(lane_written) == CODED_BITS,
          f"{calendar.name}: {len(lane_written)} extrinsic values written, not {CODED_BITS}")
    calendar.read_before_write("inner end metric read", "inner end metric write")
    drain = max(cycle for cycle, _, _ in calendar.ports) + 1 - WINDOW_CYCLES * windows
    return calendar, f"lane queue peak {queue_peak}, drain {drain} cycles"


def outer_calendar(engines):
    """Port accesses of the outer half with every requester active."""
    calendar = Calendar(f"outer half, {engines} engines")
    share = CODED_BITS // engines
    windows = OUTER_STEPS // engines // OUTER_WINDOW
    read_cycle = {}

    for slot in range(windows + 1):
        base = OUTER_SLOT_CYCLES * slot
        for c in range(2 * OUTER_WINDOW):
            read_banks = set()
            write_banks = set()
            for e in range(engines):
                # forward a priori read through the crossbar
                if slot < windows:
                    x = share * e + 2 * OUTER_WINDOW * slot + c
                    y = int(QPP[x])
                    bank, word, lane = y // BANK_BITS, (y % BANK_BITS) // 4, y % 4
                    read_banks.add(bank)
                    calendar.access(base + c, bank, "A", "r", word, 1 << lane, "crossbar read")
                    read_cycle[x] = base + c

                # backward extrinsic write of the previous window, falling order
                if slot >= 1:
                    x = share * e + 2 * OUTER_WINDOW * (slot - 1) + 2 * OUTER_WINDOW - 1 - c
                    y = int(QPP[x])
                    bank, word, lane = y // BANK_BITS, (y % BANK_BITS) // 4, y % 4
                    write_banks.add(bank)
                    check(read_cycle[x] < base + c,
                          f"{calendar.name}: coded bit {x} written before it is read")
                    calendar.access(base + c, bank, "B", "w", word, 1 << lane, "crossbar write")
            check(len(read_banks) == engines * (slot < windows),
                  f"{calendar.name}: crossbar reads share a bank at slot {slot} cycle {c}")
            check(len(write_banks) == engines * (slot >= 1),
                  f"{calendar.name}: crossbar writes share a bank at slot {slot} cycle {c}")

        # reserved cycles on the engine's own bank
        reserved = base + 2 * OUTER_WINDOW
        for e in range(engines):
            if slot < windows - 1:
                bank, word = outer_end_address(engines, e, slot)
                calendar.access(reserved, bank, "A", "r", word, None, "outer end metric read")
            if slot >= 2:
                bank, word = outer_end_address(engines, e, slot - 2)
                calendar.access(reserved, bank, "B", "w", word, None, "outer end metric write")
            if slot >= 1:
                bank, word = decision_address(engines, e, slot - 1)
                calendar.access(reserved + 1, bank, "A", "w", word, None, "decision write")

    check(len(read_cycle) == CODED_BITS, f"{calendar.name}: not every coded bit is read")
    calendar.read_before_write("outer end metric read", "outer end metric write")
    return calendar


LANE_DELAYS = (1, 2, 3)


def check_calendar(broken=False, verbose=True):
    """Build and check the port calendars of both halves at both engine counts."""
    results = []
    for engines in (4, 2):
        for lane_delay in LANE_DELAYS:
            calendar, note = inner_calendar(engines, lane_delay, broken)
            results.append((calendar.name, len(calendar.ports), calendar.meetings(), note))
        calendar = outer_calendar(engines)
        results.append((calendar.name, len(calendar.ports), calendar.meetings(), ""))
    if verbose:
        for name, accesses, meetings, note in results:
            print(f"{name:40s} {accesses:6d} accesses  {meetings:4d} write-through  {note}")
    return results


# ---------------------------------------------------------------
# Dump for unit benches
# ---------------------------------------------------------------

def hex_value(value, bits):
    return format(int(value) & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def pack9(values):
    return sum((int(value) & 511) << (9 * n) for n, value in enumerate(values))


class Dump:
    """Hex files of the values around every half of one codeword."""

    def __init__(self, directory):
        self.directory = directory
        os.makedirs(directory, exist_ok=True)

    def write(self, name, lines):
        with open(os.path.join(self.directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def half(self, iteration, half, moment, store, carry):
        prefix = f"it{iteration:02d}_{half}_{moment}"
        self.write(prefix + ".llr.hex", [hex_value(value, 7) for value in store.llr])
        if moment == "before":
            return

        # engine passing values, then window-end words of every bank
        if half == "inner":
            self.write(prefix + ".metrics.hex",
                       [hex_value(value[0], 9) for value in carry["inner_alpha"]]
                       + [hex_value(value[0], 9) for value in carry["inner_beta"]])
            self.write(prefix + ".ends.hex",
                       [hex_value(store.inner_end.get((bank, word), [0])[0], 9)
                        for bank in range(BANKS)
                        for word in range(INNER_END_WORD, INNER_END_WORD + BANK_WINDOWS)])
        else:
            self.write(f"it{iteration:02d}_outer_before.llr.hex",
                       [hex_value(value, 7) for value in carry["outer_apriori"]])
            self.write(prefix + ".metrics.hex",
                       [hex_value(pack9(value), 27) for value in carry["outer_alpha"]]
                       + [hex_value(pack9(value), 27) for value in carry["outer_beta"]])
            self.write(prefix + ".ends.hex",
                       [hex_value(pack9(store.outer_end.get((bank, word), [0, 0, 0])), 27)
                        for bank in range(BANKS)
                        for word in range(OUTER_END_WORD, OUTER_END_WORD + BANK_OUTER_WINDOWS)])
            self.write(prefix + ".decisions.hex",
                       [hex_value(word, 18) for word in store.decision_words()])


def read_slots_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                beats.append(int(line, 16))
    check(len(beats) % SYMBOLS == 0, f"{path} does not hold whole codewords")
    codewords = []
    for first in range(0, len(beats), SYMBOLS):
        counts = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
        for m in range(SYMBOLS):
            for j in range(SLOTS):
                counts[m, j] = (beats[first + m] >> (3 * j)) & 7
        codewords.append(counts)
    return codewords


def dump_codeword(directory, case, codeword, config_name):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases
    config = make_cases.config_settings(case, config_name, codeword)
    cases_dir = make_cases.CASES_DIR
    counts = read_slots_hex(os.path.join(cases_dir, f"{case}.slots.hex"))[codeword]
    dump = Dump(directory)
    words, iterations, passed = decode_codeword(counts, config["scale"], config["limit"],
                                                config["early"], config["engines"], dump)
    dump.write("output.hex", [hex_value(word, 32) for word in words])
    print(f"case {case} codeword {codeword} {config_name}: {iterations} iterations, "
          f"CRC {'pass' if passed else 'fail'}, files in {directory}")


# ---------------------------------------------------------------
# Command line
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scppm_dec reference model")
    parser.add_argument("--check-calendar", action="store_true",
                        help="check the LLR bank port calendars")
    parser.add_argument("--break-calendar", action="store_true",
                        help="move the forward lane write onto the metric read")
    parser.add_argument("--dump", metavar="DIR", help="write intermediate values of a codeword")
    parser.add_argument("--case", default="a")
    parser.add_argument("--codeword", type=int, default=0)
    parser.add_argument("--cfg", default="full")
    args = parser.parse_args()

    try:
        if args.check_calendar:
            check_calendar(broken=args.break_calendar)
            print("calendar check PASS")
        elif args.dump:
            dump_codeword(args.dump, args.case, args.codeword, args.cfg)
        else:
            parser.print_help()
    except ModelError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
