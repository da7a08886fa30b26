#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_model.py    Self-test of the tdec reference model
# ------------------------------------------------------------------------------

import os
import pathlib
import sys

os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tdec_model as m  # noqa: E402

PERM_ALT = (19, (1, 1065, 33, 1081))
failures = []


def check(name, ok, detail=""):
    print("  %-46s %-4s %s" % (name, "ok" if ok else "FAIL", detail))
    if not ok:
        failures.append(name)


def title(text):
    print("\n" + text)

# ------------------------------------------------------------------------------
# Trellis and permutation
# ------------------------------------------------------------------------------


title("trellis and permutation")

check("four distinct successors per state",
      all(len(set(m.NEXT[s])) == 4 for s in range(8)))
check("four predecessors per state, one per input",
      all(sorted(m.PRED_INPUT[s]) == [0, 1, 2, 3] for s in range(8)))

for p0, q in ((m.DEFAULT_P0, m.DEFAULT_Q), PERM_ALT):
    pi = m.permutation(p0, q)
    j = np.arange(m.S)
    subs = np.stack([pi[j + m.S * k] // m.S for k in range(4)])
    offs = np.stack([pi[j + m.S * k] % m.S for k in range(4)])
    rule = all(np.array_equal(subs[k], (subs[0] + p0 * k) % 4) for k in range(4))
    check("P0 = %d contention-free" % p0,
          rule and (offs == offs[0]).all() and all(len(set(subs[:, x])) == 4 for x in j))

check("P0 = 17, Q = (0, 1, 0, 0) refused", not m.permutation_valid(17, (0, 1, 0, 0)))
check("P0 = 65 refused", not m.permutation_valid(65, m.DEFAULT_Q))

# ------------------------------------------------------------------------------
# Encoder, fill order and rows
# ------------------------------------------------------------------------------


title("encoder and fill order")

rng = np.random.default_rng(7)
info = rng.integers(0, 2, m.K)
enc = m.encode_block(info, m.DEFAULT_P0, m.DEFAULT_Q, m.RATE_1_2)
pi = m.permutation(m.DEFAULT_P0, m.DEFAULT_Q)
odd = np.arange(m.N) % 2 == 1
inputs = ((enc["a"], enc["b"]),
          (np.where(odd, enc["b"][pi], enc["a"][pi]), np.where(odd, enc["a"][pi], enc["b"][pi])))
for c, (a, b) in enumerate(inputs):
    start = enc["states"][c]
    end, parity = m.run_constituent(a, b, start)
    check("constituent %d circular" % (c + 1),
          end == start and np.array_equal(parity, enc["y2" if c else "y1"]))

for rate, expected in ((m.RATE_1_2, 8320), (m.RATE_16_21, 5460), (m.RATE_16_18, 4680)):
    order = m.fill_order(rate)
    kept = m.encode_block(info, m.DEFAULT_P0, m.DEFAULT_Q, rate)["kept"]
    rows, macros, _ = m.chan_location(order)
    changes = np.flatnonzero(np.diff(rows)) + 1
    runs = np.split(rows, changes)
    check("rate %s: %d bits, each kept bit once" % (m.RATE_NAMES[rate], expected),
          len(order) == expected and len(set(order.tolist())) == expected
          and set(order.tolist()) == set(np.flatnonzero(kept).tolist()))
    check("rate %s: rows filled one after another" % m.RATE_NAMES[rate],
          len(set(r[0] for r in runs)) == len(runs))

chan = rng.integers(-3, 4, 4 * m.N)
check("channel rows round trip", np.array_equal(m.chan_from_rows(m.channel_rows(chan)), chan))
check("bit order round trip", np.array_equal(m.words_to_bits(m.bits_to_words(info)), info))
check("byte 0 in bits 7:0", m.bits_to_words(np.eye(m.K, dtype=int)[3])[0] == 8)

# ------------------------------------------------------------------------------
# Mapper and demapper
# ------------------------------------------------------------------------------


title("mapper and demapper")

check("16-QAM axis (1, 0) at gain 16", list(m.demap_axis(1536, 16, 2)) == [3, -1])
check("4096-QAM outer level", m.map_axis([1, 0, 0, 0, 0, 0]) == 2016)
check("64-QAM outer level at gain 6", m.demap_axis(1792, 6, 3)[0] == 3)
check("16-QAM outer level at gain 10", m.demap_axis(1536, 10, 2)[0] == 3)

# every bit of every loading against the nearest levels by brute force
exact = True
y = np.arange(-2048, 2048)
for bits_per_axis in range(1, 7):
    patterns = [[(p >> k) & 1 for k in range(bits_per_axis)] for p in range(1 << bits_per_axis)]
    levels = np.array([m.map_axis(p) for p in patterns])
    labels = np.array(patterns)
    distance = (y[:, None] - levels[None, :]) ** 2
    for gain in (1, 6, 10, 37, 255):
        metrics = m.axis_metrics(y, gain, bits_per_axis)
        for k in range(bits_per_axis):
            near0 = distance[:, labels[:, k] == 0].min(axis=1)
            near1 = distance[:, labels[:, k] == 1].min(axis=1)
            scaled = (near0 - near1) * gain
            exact &= bool(np.all(scaled % (1 << (13 - bits_per_axis)) == 0))
            exact &= bool(np.array_equal(scaled >> (13 - bits_per_axis), metrics[:, k]))
check("max-log metrics, 1 to 6 bits an axis", exact)

signs = True
for code in range(1, 9):
    mi, mq = m.carrier_bits(code, m.ROBO_OFF)
    for _ in range(50):
        bits = rng.integers(0, 2, mi + mq).tolist()
        i, q = m.carrier_levels(bits, code)
        llr = m.demap_carrier(i, q, 255, code)
        signs &= all((v > 0) == bool(bit) and v != 0 for v, bit in zip(llr, bits))
check("noiseless LLR signs, codes 1 to 8", signs)

# ------------------------------------------------------------------------------
# Front end
# ------------------------------------------------------------------------------


title("front end")


def noiseless_frame(codes, robo, rate, info_blocks):
    order = m.fill_order(m.RATE_1_2 if robo else rate)
    stream = []
    for bits in info_blocks:
        sent = m.encode_block(bits, m.DEFAULT_P0, m.DEFAULT_Q, m.RATE_1_2 if robo else rate)["sent"]
        stream += sent.tolist() * m.ROBO_COPIES[robo]
    assert len(stream) == len(info_blocks) * len(order) * m.ROBO_COPIES[robo]
    words = []
    first = True
    while stream:
        for index in range(len(codes)):
            mi, mq = m.carrier_bits(codes[index], robo)
            bits = (stream[:mi + mq] + [0] * (mi + mq))[:mi + mq]
            del stream[:mi + mq]
            i, q = m.carrier_levels(bits, codes[index], robo)
            words.append(m.carrier_word(i, q, 255, index, index == 0, index == len(codes) - 1, first))
            first = False
    return words


codes = rng.integers(0, 9, 917).tolist()
tonemap = m.tonemap_rows([codes, [2] * 917, [0] * 917])
blocks_info = [rng.integers(0, 2, m.K) for _ in range(2)]
words = noiseless_frame(codes, m.ROBO_OFF, m.RATE_16_21, blocks_info)
blocks, counts = m.fill_frames(words, tonemap, [m.frame_value(0, m.RATE_16_21, 0, 2)])
match = len(blocks) == 2
for blk, bits in zip(blocks, blocks_info):
    code = m.encode_block(bits, m.DEFAULT_P0, m.DEFAULT_Q, m.RATE_16_21)
    match &= np.array_equal(np.sign(blk["chan"]), (2 * code["code"] - 1) * code["kept"])
check("mixed codes, two blocks of one frame", match and blocks[1]["phy_last"] == 1)

words = noiseless_frame([2] * 917, m.ROBO_STD, m.RATE_1_2, blocks_info[:1])
blocks, _ = m.fill_frames(words, tonemap, [m.frame_value(1, 0, m.ROBO_STD, 1)])
code = m.encode_block(blocks_info[0], m.DEFAULT_P0, m.DEFAULT_Q, m.RATE_1_2)
check("standard ROBO copies summed and saturated",
      len(blocks) == 1 and np.array_equal(blocks[0]["chan"], 3 * (2 * code["code"] - 1)))

short = words[:3000]
dropped = [m.carrier_word(0, 0, 0, 1155 + x) for x in range(3)]
blocks, counts = m.fill_frames(short + dropped + words, tonemap,
                               [m.frame_value(1, 0, m.ROBO_STD, 1)] * 2)
check("abandoned block and dropped carriers counted",
      len(blocks) == 1 and counts["aborts"] == 1 and counts["drops"] == 3)

blocks, counts = m.fill_frames(words, tonemap, [m.frame_value(1, 0, m.ROBO_MINI, 1)])
check("mini-ROBO refused", blocks == [] and counts["refused"] == 1)

# ------------------------------------------------------------------------------
# Noiseless decoding
# ------------------------------------------------------------------------------


title("noiseless decoding")

for p0, q in ((m.DEFAULT_P0, m.DEFAULT_Q), PERM_ALT):
    for rate in (m.RATE_1_2, m.RATE_16_21, m.RATE_16_18):
        code = m.encode_block(info, p0, q, rate)
        chan = (2 * code["code"] - 1) * code["kept"]
        for window in (12, 17, 24):
            result = m.decode_block(chan, p0, q, window, 4, True)
            check("P0 %d, rate %s, W %d" % (p0, m.RATE_NAMES[rate], window),
                  np.array_equal(result["bits"], info) and result["half_iterations"] == 2
                  and result["early_stop"] == 1)

result = m.decode_block(chan, PERM_ALT[0], PERM_ALT[1], 12, 3, False)
check("cap 3 without early stop runs 6", result["half_iterations"] == 6 and not result["early_stop"])

noise = np.random.default_rng(11)
code = m.encode_block(info, PERM_ALT[0], PERM_ALT[1], m.RATE_16_21)
chan = 2 * (2 * code["code"] - 1) * code["kept"]
chan[noise.choice(np.flatnonzero(code["kept"]), 40, replace=False)] *= -1
result = m.decode_block(chan, PERM_ALT[0], PERM_ALT[1], 16, 4, False, trace=True)
same = True
for record in result["halfiters"]:
    one = m.siso(*(record[key][2:3] for key in ("la", "lb", "ly", "ea_in", "eb_in",
                                                 "alpha_start", "beta_starts", "head")), 16)
    same &= all(np.array_equal(one[key][0], record[key][2])
                for key in ("pa", "pb", "xa", "xb", "alpha", "beta", "bnd"))
check("worker 2 alone matches the traced decode", same)

# ------------------------------------------------------------------------------
# Decoding in noise
# ------------------------------------------------------------------------------


title("bit error rate, rate 1/2, QPSK, cap 4, 8 blocks a point")

EBN0_DB = (2.0, 3.0, 4.0)
BLOCKS = 8
ber = {}
print("  %-8s %-26s %-26s" % ("Eb/N0", "W = 12", "W = 24"))
for ebn0 in EBN0_DB:
    row = []
    for window in (12, 24):
        noise = np.random.default_rng(int(ebn0 * 10))
        errors = 0
        bad_blocks = 0
        for _ in range(BLOCKS):
            bits = noise.integers(0, 2, m.K)
            sent = m.encode_block(bits, m.DEFAULT_P0, m.DEFAULT_Q, m.RATE_1_2)["sent"]
            sd = 1024 / np.sqrt(2 * 0.5 * 10 ** (ebn0 / 10))
            gain = m.carrier_gain(sd, 2)
            y = m.awgn(np.where(sent == 1, 1024, -1024), sd, noise)
            chan = np.zeros(4 * m.N, dtype=np.int64)
            chan[m.fill_order(m.RATE_1_2)] = m.demap_axis(y, gain, 1)[:, 0]
            result = m.decode_block(chan, m.DEFAULT_P0, m.DEFAULT_Q, window, 4, False)
            wrong = int((result["bits"] != bits).sum())
            errors += wrong
            bad_blocks += wrong > 0
        ber[ebn0, window] = errors / (BLOCKS * m.K)
        row.append("%.2e (%d of %d bad)" % (ber[ebn0, window], bad_blocks, BLOCKS))
    print("  %-8s %-26s %-26s" % ("%.1f dB" % ebn0, row[0], row[1]))

for window in (12, 24):
    curve = [ber[e, window] for e in EBN0_DB]
    check("W %d: error rate falls, none at %.1f dB" % (window, EBN0_DB[-1]),
          curve[0] > curve[1] >= curve[2] == 0 and curve[0] < 0.05)

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

print()
if failures:
    print("check_model: %d FAILED: %s" % (len(failures), ", ".join(failures)))
    sys.exit(1)
print("check_model: all passed")
