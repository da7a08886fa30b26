# ------------------------------------------------------------------------------
# tdec_model.py    Bit-exact reference model of tdec
# ------------------------------------------------------------------------------
"""Reference model of the tdec demapper, combiner and turbo decoder.

Every LLR is positive for a 1. Coded bits of a FEC block are addressed by a
code index: A of symbol i at i, B of symbol i at N + i, y1 at natural position
j at 2N + j, and y2 at interleaved position j at 3N + j. A channel array holds
one LLR per code index, zero where the bit is punctured.

Typical use against a unit of the RTL:

    enc    = encode_block(bits, 53, (1, 1041, 9, 1049), RATE_1_2)
    order  = fill_order(RATE_1_2)
    llrs   = demap_carrier(i, q, gain, code, robo)
    blocks, counts = fill_frames(words, tonemap, frames)
    result = decode_block(blocks[0]["chan"], 53, (1, 1041, 9, 1049), 12, 4, True)
"""

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

N           = 2080
K           = 4160
S           = 520
WORKERS     = 4
CARRIERS    = 1155
MAP_ROWS    = 145
TONE_ROWS   = 435
CHAN_ROWS   = 468
WORDS       = 130
LLR_MAX     = 3
EXT_MAX     = 63
BND_MAX     = 15
BND_STEP    = 2

RATE_1_2    = 0
RATE_16_21  = 1
RATE_16_18  = 2
RATE_NAMES  = {RATE_1_2: "1/2", RATE_16_21: "16/21", RATE_16_18: "16/18"}

ROBO_OFF    = 0
ROBO_HS     = 1
ROBO_STD    = 2
ROBO_MINI   = 3
ROBO_COPIES = {ROBO_OFF: 1, ROBO_HS: 2, ROBO_STD: 4}

POS_A       = 0
POS_B       = N
POS_Y1      = 2 * N
POS_Y2      = 3 * N

DEFAULT_P0  = 53
DEFAULT_Q   = (1, 1041, 9, 1049)

# parity kept at j mod 8, (y1, y2)
PUNCTURE = {
    RATE_1_2:   (range(8), range(8)),
    RATE_16_21: ((0, 3, 6), (1, 5)),
    RATE_16_18: ((0,), (4,)),
}

# bits per axis (I, Q) by tone code
AXIS_BITS = {
    0: (0, 0),
    1: (1, 0),
    2: (1, 1),
    3: (2, 1),
    4: (2, 2),
    5: (3, 3),
    6: (4, 4),
    7: (5, 5),
    8: (6, 6),
}

# ------------------------------------------------------------------------------
# Trellis
# ------------------------------------------------------------------------------

# input index i = 2 a + b
IN_A = np.array([0, 0, 1, 1])
IN_B = np.array([0, 1, 0, 1])


def trellis_step(state, a, b):
    """Return (next state, parity y) of the constituent encoder."""
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    u = a ^ b ^ s1 ^ s3
    y = u ^ s2 ^ s3
    return 4 * u + 2 * (s1 ^ b) + (s2 ^ b), y


NEXT   = np.zeros((8, 4), dtype=np.int64)
PARITY = np.zeros((8, 4), dtype=np.int64)
for _s in range(8):
    for _i in range(4):
        NEXT[_s, _i], PARITY[_s, _i] = trellis_step(_s, _i >> 1, _i & 1)

# predecessors of s', one per input
PRED_STATE = np.zeros((8, 4), dtype=np.int64)
PRED_INPUT = np.zeros((8, 4), dtype=np.int64)
_fill = np.zeros(8, dtype=np.int64)
for _s in range(8):
    for _i in range(4):
        _t = NEXT[_s, _i]
        PRED_STATE[_t, _fill[_t]] = _s
        PRED_INPUT[_t, _fill[_t]] = _i
        _fill[_t] += 1

# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------


def run_constituent(a, b, start):
    """Return (end state, parity) of a constituent from a given state."""
    state = start
    parity = np.zeros(len(a), dtype=np.int64)
    for j in range(len(a)):
        state, parity[j] = trellis_step(state, int(a[j]), int(b[j]))
    return state, parity


def circulation_state(a, b):
    """Find by trial the state from which the sequence returns to itself."""
    found = [s for s in range(8) if run_constituent(a, b, s)[0] == s]
    if len(found) != 1:
        raise ValueError("no unique circulation state")
    return found[0]


def constituent_encode(a, b):
    """Encode one constituent circularly; return (parity array, state)."""
    start = circulation_state(a, b)
    return run_constituent(a, b, start)[1], start


def permutation_valid(p0, q):
    """Register rules for P0 and Q(0..3), PLOAD check included."""
    if p0 >= N or p0 % 2 == 0 or p0 % 5 == 0 or p0 % 13 == 0:
        return False
    if len(q) != 4 or any(v < 0 or v >= N for v in q):
        return False
    return len({(p0 * r + q[r]) % 4 for r in range(4)}) == 4


def permutation(p0, q):
    """pi(j) for j = 0 to N-1; raises on values the register file refuses."""
    if not permutation_valid(p0, q):
        raise ValueError("permutation refused: P0=%d Q=%s" % (p0, tuple(q)))
    j = np.arange(N, dtype=np.int64)
    pi = (p0 * j + np.asarray(q, dtype=np.int64)[j % 4]) % N
    assert len(set(pi.tolist())) == N
    return pi


def kept_masks(rate):
    """Boolean arrays (y1, y2) of kept parity by position j."""
    keep1, keep2 = PUNCTURE[rate]
    j8 = np.arange(N) % 8
    return np.isin(j8, list(keep1)), np.isin(j8, list(keep2))


def coded_bits(rate):
    return K + int(sum(m.sum() for m in kept_masks(rate)))


def encode_block(info_bits, p0, q, rate):
    """Encode 4160 information bits.

    Returns a dict with a, b (natural order), y1 (natural position), y2
    (interleaved position), states (circulation states of the constituents),
    code (4N array by code index, punctured parity 0), kept (4N booleans) and
    sent (the coded bits in fill order).
    """
    info = np.asarray(info_bits, dtype=np.int64)
    assert info.shape == (K,)
    a = info[0::2]
    b = info[1::2]
    pi = permutation(p0, q)

    y1, state1 = constituent_encode(a, b)

    odd = (np.arange(N) % 2) == 1
    a2 = np.where(odd, b[pi], a[pi])
    b2 = np.where(odd, a[pi], b[pi])
    y2, state2 = constituent_encode(a2, b2)

    keep1, keep2 = kept_masks(rate)
    kept = np.concatenate([np.ones(2 * N, bool), keep1, keep2])
    code = np.concatenate([a, b, y1, y2]) * kept
    return {
        "a":      a,
        "b":      b,
        "y1":     y1,
        "y2":     y2,
        "states": (state1, state2),
        "code":   code,
        "kept":   kept,
        "sent":   code[fill_order(rate)],
    }

# ------------------------------------------------------------------------------
# Channel interleaver and buffer rows
# ------------------------------------------------------------------------------

_fill_cache = {}


def fill_order(rate):
    """Code indices in the order the coded bits are sent (one copy)."""
    if rate in _fill_cache:
        return _fill_cache[rate]
    order = []

    for t in range(260):
        r = (97 * t) % 260
        for p in range(16):
            symbol = S * (p % 4) + 2 * r + p // 8
            order.append((POS_B if (p // 4) % 2 else POS_A) + symbol)

    keep = kept_masks(rate)
    for u in range(208):
        c = u % 2
        row = (37 * (u // 2)) % 104
        for p in range(20):
            j = S * (p % 4) + 5 * row + p // 4
            if keep[c][j]:
                order.append((POS_Y2 if c else POS_Y1) + j)

    order = np.array(order, dtype=np.int64)
    assert len(order) == coded_bits(rate)
    _fill_cache[rate] = order
    return order


def chan_location(code_index):
    """Return (row, macro, lsb) of code indices in a channel buffer slot."""
    x = np.asarray(code_index, dtype=np.int64)
    kind = x // N
    pos = x % N
    sub = pos // S
    off = pos % S
    macro = sub // 2
    h = sub % 2
    is_par = kind >= 2
    row = np.where(is_par, 260 + 104 * (kind - 2) + off // 5, off // 2)
    lsb = np.where(is_par, 3 * (2 * (off % 5) + h), 6 * (2 * (off % 2) + h) + 3 * (kind % 2))
    return row, macro, lsb


def channel_rows(chan):
    """Pack a 4N channel array into the slot image, shape (468, 2) words."""
    chan = np.asarray(chan, dtype=np.int64)
    rows = np.zeros((CHAN_ROWS, 2), dtype=np.int64)
    row, macro, lsb = chan_location(np.arange(4 * N))
    np.add.at(rows, (row, macro), (chan & 7) << lsb)
    return rows


def chan_from_rows(rows):
    """Unpack a (468, 2) slot image into a 4N channel array."""
    rows = np.asarray(rows, dtype=np.int64)
    row, macro, lsb = chan_location(np.arange(4 * N))
    field = (rows[row, macro] >> lsb) & 7
    return np.where(field >= 4, field - 8, field)

# ------------------------------------------------------------------------------
# Mapper and demapper
# ------------------------------------------------------------------------------


def carrier_bits(code, robo):
    """Bits per axis (I, Q) of a carrier."""
    if robo != ROBO_OFF and code != 0:
        return (1, 1)
    return AXIS_BITS[code]


def map_axis(bits):
    """Level of one axis for bits b0 to b(m-1)."""
    m = len(bits)
    if m == 0:
        return 0
    c = [1 if bit else -1 for bit in bits]
    level = c[m - 1] * (1 << (11 - m))
    for k in range(m - 2, -1, -1):
        level = c[k] * ((1 << (10 - k)) - level)
    return level


def axis_metrics(y, gain, m):
    """Max-log LLRs of an axis before quantization; shape (..., m).

    Bit k sees the axis folded k times, where it is the sign bit of an
    (m - k)-bit axis, and gains (j + 1) over the linear metric beyond level j.
    """
    y = np.asarray(y, dtype=np.int64)
    g = np.asarray(gain, dtype=np.int64)
    out = np.zeros(np.broadcast(y, g).shape + (m,), dtype=np.int64)
    half = 1 << (11 - m) if m else 0
    v = y
    u = np.abs(y)
    for k in range(m):
        if k:
            v = (1 << (11 - k)) - u
            u = np.abs(v)
        j = np.minimum(u // (2 * half), (1 << (m - k - 1)) - 1)
        out[..., k] = np.sign(v) * (j + 1) * (u - j * half) * g
    return out


def demap_axis(y, gain, m):
    """LLRs of an axis, vectorised over y and gain; shape (..., m)."""
    return np.clip((axis_metrics(y, gain, m) + 4096) // 8192, -LLR_MAX, LLR_MAX)


def demap_carrier(i, q, gain, code, robo=ROBO_OFF):
    """LLRs of one carrier in sending order, I axis first."""
    mi, mq = carrier_bits(code, robo)
    return [int(v) for v in demap_axis(i, gain, mi)] + [int(v) for v in demap_axis(q, gain, mq)]

# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------


def carrier_levels(bits, code, robo=ROBO_OFF):
    """Transmit levels (i, q) of a carrier for its bits, I axis first."""
    mi, mq = carrier_bits(code, robo)
    assert len(bits) == mi + mq
    return map_axis(bits[:mi]), map_axis(bits[mi:])


def carrier_gain(noise_sd, code, robo=ROBO_OFF, scale=1.0):
    """Gain giving LLRs of about scale units a nat on the finest axis.

    The max-log LLR of an axis with half spacing d is 2 d T / (g sigma^2),
    so g = 8192 scale 2 d / sigma^2, limited to 1 to 255.
    """
    mi = max(1, carrier_bits(code, robo)[0])
    half_spacing = 1 << (11 - mi)
    gain = round(scale * 8192 * 2 * half_spacing / (noise_sd * noise_sd))
    return int(min(255, max(1, gain)))


def awgn(level, noise_sd, rng):
    """Received 12-bit value of a level with Gaussian noise."""
    y = np.asarray(level) + rng.normal(0.0, noise_sd, np.shape(level))
    return np.clip(np.round(y), -2048, 2047).astype(np.int64)

# ------------------------------------------------------------------------------
# Carrier word and registers
# ------------------------------------------------------------------------------


def carrier_word(i, q, gain, index, sym_first=0, sym_last=0, block_mark=0):
    return ((i & 0xFFF) | (q & 0xFFF) << 12 | (gain & 0xFF) << 24 | (index & 0x7FF) << 32
            | sym_first << 43 | sym_last << 44 | block_mark << 45)


def carrier_fields(word):
    i = word & 0xFFF
    q = (word >> 12) & 0xFFF
    return {
        "i":          i - 4096 if i >= 2048 else i,
        "q":          q - 4096 if q >= 2048 else q,
        "gain":       (word >> 24) & 0xFF,
        "index":      (word >> 32) & 0x7FF,
        "sym_first":  (word >> 43) & 1,
        "sym_last":   (word >> 44) & 1,
        "block_mark": (word >> 45) & 1,
    }


def frame_value(map_sel, rate, robo, fec_count):
    return map_sel | rate << 2 | robo << 4 | fec_count << 8


def frame_fields(value):
    return {
        "map":   value & 3,
        "rate":  (value >> 2) & 3,
        "robo":  (value >> 4) & 3,
        "count": (value >> 8) & 15,
    }


def decode_value(cap, early):
    return cap | (1 if early else 0) << 4


def tone_code(tonemap, map_sel, index):
    row = tonemap[MAP_ROWS * map_sel + index // 8]
    return (row >> (4 * (index % 8))) & 15


def tonemap_rows(codes_by_map):
    """Tone-map image (435 words) from up to three lists of 1155 codes."""
    rows = [0] * TONE_ROWS
    for m, codes in enumerate(codes_by_map):
        for index, code in enumerate(codes):
            rows[MAP_ROWS * m + index // 8] |= int(code) << (4 * (index % 8))
    return rows

# ------------------------------------------------------------------------------
# Front end: frames, ROBO copies, fill
# ------------------------------------------------------------------------------


def fill_frames(words, tonemap, frames):
    """Run carrier words through demapper and combiner.

    frames holds the FRAME value taken at each block mark, in order. Returns
    (blocks, counts). Each block is a dict with chan (4N array), map, robo,
    rate and phy_last, in the order their fill completed. counts holds drops
    (index), refused, aborts and syms.
    """
    blocks = []
    counts = {"drops": 0, "refused": 0, "aborts": 0, "syms": 0}
    frame_iter = iter(frames)
    state = None
    chan = None
    fill = 0

    for word in words:
        f = carrier_fields(word)
        if f["index"] >= CARRIERS:
            counts["drops"] += 1
            continue
        counts["syms"] += f["sym_last"]

        # block mark
        if f["block_mark"]:
            if state is not None and state["fec"] < state["count"] and fill > 0:
                counts["aborts"] += 1
            settings = frame_fields(next(frame_iter))
            if settings["robo"] == ROBO_MINI:
                counts["refused"] += 1
                state = None
                continue
            state = dict(settings, fec=0)
            if state["robo"] != ROBO_OFF:
                state["rate"] = RATE_1_2
            state["order"] = fill_order(state["rate"])
            state["copies"] = ROBO_COPIES[state["robo"]]
            chan = np.zeros(4 * N, dtype=np.int64)
            fill = 0
        if state is None or state["fec"] >= state["count"]:
            continue

        # LLRs into fill order
        code = tone_code(tonemap, state["map"], f["index"])
        llrs = demap_carrier(f["i"], f["q"], f["gain"], code, state["robo"])
        order = state["order"]
        for llr in llrs:
            if state["fec"] >= state["count"]:
                break
            position = order[fill % len(order)]
            if fill < len(order):
                chan[position] = llr
            else:
                chan[position] = max(-LLR_MAX, min(LLR_MAX, chan[position] + llr))
            fill += 1
            if fill == state["copies"] * len(order):
                blocks.append({
                    "chan":     chan,
                    "map":      state["map"],
                    "robo":     state["robo"],
                    "rate":     state["rate"],
                    "phy_last": int(state["fec"] == state["count"] - 1),
                })
                state["fec"] += 1
                chan = np.zeros(4 * N, dtype=np.int64)
                fill = 0

    return blocks, counts

# ------------------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------------------


def compress_metric(m):
    """4-bit boundary form d(s) of metrics m (..., 8)."""
    m = np.asarray(m, dtype=np.int64)
    return np.minimum(BND_MAX, (m.max(axis=-1, keepdims=True) - m) // BND_STEP)


def expand_metric(d):
    return -BND_STEP * np.asarray(d, dtype=np.int64)


def pack_metric(d):
    """Boundary store row word from eight 4-bit values."""
    return sum(int(v) << (4 * s) for s, v in enumerate(d))


def boundary_rows(bnd, constituent):
    """u_bnd rows {row: word} of the entries (4, NW + 1, 8) of a half-iteration."""
    entries = bnd.shape[1]
    return {(4 * constituent + k) * entries + w: pack_metric(bnd[k, w])
            for k in range(WORKERS) for w in range(entries)}


def windows(window):
    """List of (start, end) offsets of the windows of a sub-block."""
    if not 12 <= window <= 24:
        raise ValueError("window outside 12 to 24")
    return [(w, min(w + window, S)) for w in range(0, S, window)]


def siso(la, lb, ly, ea, eb, alpha_start, beta_starts, head_of_next, window):
    """Max-log-MAP of one half-iteration over W workers in lockstep.

    Inputs la .. eb are (W, 520) in constituent order. alpha_start (W, 8) and
    beta_starts (W, NW - 1, 8) are 4-bit d values. head_of_next is either
    the (W, 8) d values the last windows start from, or a function that maps
    the head entries this call stored to them. Returns a dict with pa, pb, xa, xb, ea, eb, ha, hb
    (W, 520), bnd (W, NW + 1, 8) stored d values, and alpha and beta (W, 521,
    8 and W, 520, 8) relative to their maximum, beta being the value used with
    the outputs of each position.
    """
    la, lb, ly, ea, eb = (np.asarray(x, dtype=np.int64) for x in (la, lb, ly, ea, eb))
    count = la.shape[0]
    spans = windows(window)
    nw = len(spans)

    # branch metrics
    ua = la + ea
    ub = lb + eb
    gamma = (IN_A * ua[..., None, None] + IN_B * ub[..., None, None]
             + PARITY * ly[..., None, None])
    gamma_pred = gamma[:, :, PRED_STATE, PRED_INPUT]

    # forward over the sub-block
    alpha = np.zeros((count, S + 1, 8), dtype=np.int64)
    alpha[:, 0] = expand_metric(alpha_start)
    for p in range(S):
        alpha[:, p + 1] = (alpha[:, p][:, PRED_STATE] + gamma_pred[:, p]).max(axis=2)

    bnd = np.zeros((count, nw + 1, 8), dtype=np.int64)
    bnd[:, nw] = compress_metric(alpha[:, S])

    # backward per window
    beta = np.zeros((count, S, 8), dtype=np.int64)
    for w, (start, end) in enumerate(spans):
        if w < nw - 1:
            current = expand_metric(beta_starts[:, w])
        elif callable(head_of_next):
            current = expand_metric(head_of_next(bnd[:, nw - 1]))
        else:
            current = expand_metric(head_of_next)
        for p in range(end - 1, start - 1, -1):
            beta[:, p] = current
            current = (current[:, NEXT] + gamma[:, p]).max(axis=2)
        bnd[:, w - 1 if w else nw - 1] = compress_metric(current)

    # outputs
    total = alpha[:, :S, :, None] + gamma + beta[:, :, NEXT]
    m = total.max(axis=2)
    pa = np.maximum(m[..., 2], m[..., 3]) - np.maximum(m[..., 0], m[..., 1])
    pb = np.maximum(m[..., 1], m[..., 3]) - np.maximum(m[..., 0], m[..., 2])
    xa = pa - ua
    xb = pb - ub
    return {
        "pa":    pa,
        "pb":    pb,
        "xa":    xa,
        "xb":    xb,
        "ea":    np.clip((3 * xa) // 4, -EXT_MAX, EXT_MAX),
        "eb":    np.clip((3 * xb) // 4, -EXT_MAX, EXT_MAX),
        "ha":    (pa > 0).astype(np.int64),
        "hb":    (pb > 0).astype(np.int64),
        "bnd":   bnd,
        "alpha": alpha - alpha.max(axis=2, keepdims=True),
        "beta":  beta - beta.max(axis=2, keepdims=True),
    }


def decode_block(chan, p0, q, window, cap, early, trace=False):
    """Decode one FEC block from its 4N channel array.

    Returns a dict with bits (4160), words (130), half_iterations,
    early_stop and halfiters, one dict per half-iteration holding ea, eb,
    ha, hb by symbol in natural order and bnd (4, NW + 1, 8), the 4-bit
    entries each worker stored. With trace, each also holds the worker view
    by position: the inputs of siso() (la, lb, ly, ea_in, eb_in, alpha_start,
    beta_starts, head) and its outputs (pa, pb, xa, xb, alpha, beta).
    """
    if not 1 <= cap <= 15:
        raise ValueError("cap outside 1 to 15")
    chan = np.asarray(chan, dtype=np.int64)
    pi = permutation(p0, q)
    nw = len(windows(window))
    odd = (np.arange(N) % 2) == 1

    # constituent order: symbol and swap by position
    symbol = [np.arange(N), pi]
    swap = [np.zeros(N, bool), odd]
    parity = [chan[POS_Y1:POS_Y1 + N], chan[POS_Y2:POS_Y2 + N]]
    sys_a = chan[POS_A:POS_A + N]
    sys_b = chan[POS_B:POS_B + N]

    ext_a = np.zeros(N, dtype=np.int64)
    ext_b = np.zeros(N, dtype=np.int64)
    hard_a = np.zeros(N, dtype=np.int64)
    hard_b = np.zeros(N, dtype=np.int64)
    stored = [None, None]
    halfiters = []
    stop_early = False

    h = 0
    while True:
        c = h % 2
        sym = symbol[c]
        sw = swap[c]

        # inputs by position
        la = np.where(sw, sys_b[sym], sys_a[sym]).reshape(WORKERS, S)
        lb = np.where(sw, sys_a[sym], sys_b[sym]).reshape(WORKERS, S)
        ly = parity[c].reshape(WORKERS, S)
        if h == 0:
            ea = np.zeros((WORKERS, S), dtype=np.int64)
            eb = np.zeros((WORKERS, S), dtype=np.int64)
        else:
            ea = np.where(sw, ext_b[sym], ext_a[sym]).reshape(WORKERS, S)
            eb = np.where(sw, ext_a[sym], ext_b[sym]).reshape(WORKERS, S)

        # boundary starts
        if stored[c] is None:
            alpha_start = np.zeros((WORKERS, 8), dtype=np.int64)
            beta_starts = np.zeros((WORKERS, nw - 1, 8), dtype=np.int64)
        else:
            alpha_start = np.roll(stored[c][:, nw], 1, axis=0)
            beta_starts = stored[c][:, :nw - 1]

        out = siso(la, lb, ly, ea, eb, alpha_start, beta_starts,
                   lambda heads: np.roll(heads, -1, axis=0), window)
        stored[c] = out["bnd"]

        # write back in natural order, swapped back
        new = {}
        for name, a_key, b_key in (("e", "ea", "eb"), ("h", "ha", "hb")):
            va = out[a_key].reshape(N)
            vb = out[b_key].reshape(N)
            nat_a = np.zeros(N, dtype=np.int64)
            nat_b = np.zeros(N, dtype=np.int64)
            nat_a[sym] = np.where(sw, vb, va)
            nat_b[sym] = np.where(sw, va, vb)
            new[name] = (nat_a, nat_b)

        agree = bool(np.array_equal(new["h"][0], hard_a) and np.array_equal(new["h"][1], hard_b))
        ext_a, ext_b = new["e"]
        hard_a, hard_b = new["h"]

        record = {"ea": ext_a, "eb": ext_b, "ha": hard_a, "hb": hard_b, "bnd": out["bnd"]}
        if trace:
            record.update(la=la, lb=lb, ly=ly, ea_in=ea, eb_in=eb, alpha_start=alpha_start,
                          beta_starts=beta_starts, head=np.roll(out["bnd"][:, nw - 1], -1, axis=0))
            for key in ("pa", "pb", "xa", "xb", "alpha", "beta"):
                record[key] = out[key]
        halfiters.append(record)

        if early and h >= 1 and agree:
            stop_early = True
        if stop_early or h + 1 == 2 * cap:
            break
        h += 1

    bits = np.zeros(K, dtype=np.int64)
    bits[0::2] = hard_a
    bits[1::2] = hard_b
    return {
        "bits":            bits,
        "words":           bits_to_words(bits),
        "half_iterations": h + 1,
        "early_stop":      int(stop_early),
        "halfiters":       halfiters,
    }

# ------------------------------------------------------------------------------
# Output stream
# ------------------------------------------------------------------------------


def bits_to_words(bits):
    """Output words of a block, bit n in bit n mod 32 of word n div 32."""
    b = np.asarray(bits, dtype=np.int64).reshape(WORDS, 32)
    return [int(v) for v in (b << np.arange(32)).sum(axis=1)]


def words_to_bits(words):
    w = np.asarray(words, dtype=np.int64)
    return ((w[:, None] >> np.arange(32)) & 1).reshape(K)


def status_word(half_iterations, early_stop, phy_last, robo, map_sel, sequence=0, halfiter_max=0):
    return (half_iterations | early_stop << 5 | phy_last << 6 | (1 if robo else 0) << 7
            | (sequence & 0xFF) << 8 | halfiter_max << 16 | map_sel << 26)
