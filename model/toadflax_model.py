#!/usr/bin/env python3
"""Toadflax-DEMOD symbol-level reference model"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tables as T  # noqa: E402

STATES = 32
WINDOW = 64
LAG_THRESHOLD = 16384
LAG_OFFSET = 128
DECODE = 64
CONVERGE = 96
REPEAT_DELAY = 6

# Index decision: a correction when WINDOW_SCALE * W < INDEX_THRESHOLD * (A >> 4), where A
# sums the sample magnitudes of the window's symbols. A averages about 16 * WINDOW_SCALE at
# the nominal amplitude, so the threshold keeps its meaning there and scales with the signal.
WINDOW_SCALE = 2016

# Identifier register, whose low byte counts the revisions of the metal layers
IDENTIFIER = 0x54460101

# Output hold: a ring of 1024 words, and the pipeline held once the symbols written less
# 64 times the oldest unfinished block reach 248
RING_WORDS = 1024
HOLD_DEPTH = 248

# Input stage: a slot runs only when the FIFO held 7 samples at the decision before it.
# Slot j writes the decision word of symbol j - 3 and starts the interpolator of symbol
# j + 1, which takes that symbol's samples from the FIFO.
SLOT_SAMPLES = 7
DECISION_DELAY = 3
INTERPOLATOR_LEAD = 1


def sat(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def wrap16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def sign(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def hexw(v, bits):
    return format(v & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def beats(x, y):
    return wrap16(x - y) > 0


def gray(d):
    return d ^ (d >> 1)


def farrow(xm1, x0, x1, x2, f):
    v = -xm1 + 3 * x0 - 3 * x1 + x2
    v = ((v * f) >> 8) + (2 * xm1 - 5 * x0 + 4 * x1 - x2)
    v = ((v * f) >> 8) + (x1 - xm1)
    v = (v * f) >> 8
    return sat((v >> 1) + x0, -2048, 2047)


def magnitude(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return max(large, large - (large >> 3) + (small >> 1))


def unpack_sample(word):
    return sign(word, 12), sign(word >> 16, 12)


def pack_sample(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 16)


# Coefficients as [index5][d0*16 + d1*4 + d2] -> (C0, S0, C1, S1)
COEF = [[(T.COEF_C[i5, c >> 4, (c >> 2) & 3, c & 3, 0], T.COEF_S[i5, c >> 4, (c >> 2) & 3, c & 3, 0],
          T.COEF_C[i5, c >> 4, (c >> 2) & 3, c & 3, 1], T.COEF_S[i5, c >> 4, (c >> 2) & 3, c & 3, 1])
         for c in range(64)] for i5 in (0, 1)]

# Predecessor of state s under code d
PRED = {m: [[(s - m * T.code_value(d)) % STATES for d in range(4)] for s in range(STATES)]
        for m in (4, 5)}


class Settings:
    def __init__(self, carrier_kp=T.DEFAULT_CARRIER_KP, carrier_ki=T.DEFAULT_CARRIER_KI,
                 timing_kp=T.DEFAULT_TIMING_KP, timing_ki=T.DEFAULT_TIMING_KI,
                 index_threshold=T.DEFAULT_INDEX_THRESHOLD, carrier_enable=True,
                 timing_enable=True, index_enable=True):
        self.carrier_kp = carrier_kp
        self.carrier_ki = carrier_ki
        self.timing_kp = timing_kp
        self.timing_ki = timing_ki
        self.index_threshold = index_threshold
        self.carrier_enable = carrier_enable
        self.timing_enable = timing_enable
        self.index_enable = index_enable


class Demodulator:
    def __init__(self, settings=None, traces=False):
        self.cfg = settings or Settings()
        self.traces = {} if traces else None

        # Front end
        self.base = 0
        self.mu = 0
        self.theta = 0
        self.index = []
        self.repeat_at = set()
        self.count = [0, 0]
        self.memory = [{}, {}]
        self.readback = {}

        # Trellis
        self.pm = [0] * STATES
        self.sv1 = [0] * STATES
        self.sv2 = [0] * STATES
        self.exchange = [0] * STATES
        self.parity = 0
        self.lag = {}
        self.decisions = []

        # Loops
        self.track = {}
        self.carrier_integral = 0
        self.timing_integral = 0
        self.steps = {}
        self.window = 0
        self.window_magnitude = 0
        self.symbol_magnitude = 0
        self.holdoff = 1
        self.corrections = 0
        self.last_best = 0
        self.window_sums = []

        # Output
        self.words = []
        self.blocks = 0
        self.status = []

    def trace(self, name, *fields):
        if self.traces is not None:
            self.traces.setdefault(name, []).append(" ".join(hexw(v, b) for v, b in fields))

    def run(self, samples):
        """Run every symbol for which the input holds enough samples"""
        x = [unpack_sample(w) for w in samples]
        j = 0
        while self.symbol_fits(j, len(x)):
            self.step(j, x)
            j += 1
        return j

    def symbol_fits(self, j, length):
        delta = self.steps.get(j - 13, (0, 0))[1] if j >= 13 else 0
        base, mu = self.base, self.mu
        for _ in range(2):
            acc = mu + 65536 + delta
            base += acc >> 16
            mu = acc & 0xFFFF
        return base + 2 < length

    def step(self, j, x):
        # Pick the index of symbol j
        if j == 0:
            m = 4
        elif j in self.repeat_at:
            m = self.index[j - 1]
        else:
            m = 9 - self.index[j - 1]
        self.index.append(m)
        index5 = m - 4
        omega, delta = self.steps.get(j - 13, (0, 0)) if j >= 13 else (0, 0)
        self.trace("symbol.hex", (j, 32), (index5, 1), (int(j in self.repeat_at), 1),
                   (omega, 16), (delta, 14))

        # Interpolate and derotate
        r = []
        for s in range(2):
            acc = self.mu + 65536 + delta
            self.base += acc >> 16
            self.mu = acc & 0xFFFF
            b = self.base
            f = self.mu >> 8
            yi = farrow(x[b - 1][0], x[b][0], x[b + 1][0], x[b + 2][0], f)
            yq = farrow(x[b - 1][1], x[b][1], x[b + 1][1], x[b + 2][1], f)
            i = self.theta >> 8
            cs, sn = T.COS_TABLE[i], T.SIN_TABLE[i]
            ri = sat((yi * cs + yq * sn) >> 7, -2048, 2047)
            rq = sat((yq * cs - yi * sn) >> 7, -2048, 2047)
            self.trace("interp.hex", (2 * j + s, 32), (b, 32), (self.mu, 16), (yi, 12), (yq, 12),
                       (self.theta, 16), (ri, 12), (rq, 12))
            self.theta = (self.theta + omega) & 0xFFFF
            r.append((ri, rq))
        u = [(ri >> 2, rq >> 2) for ri, rq in r]
        self.symbol_magnitude = magnitude(*u[0]) + magnitude(*u[1])
        self.trace("bmu_samples.hex", (j, 32), (index5, 1), (u[0][0], 10), (u[0][1], 10),
                   (u[1][0], 10), (u[1][1], 10))

        # Write the sample memory and read back for the detector
        mem = self.memory[index5]
        n = self.count[index5]
        words = [(rq & 0xFFFF) << 16 | (ri & 0xFFFF) for ri, rq in r]
        read = [mem.get(((n - 4) & 0xFF) * 2 + s, 0) for s in range(2)]
        for s in range(2):
            mem[(n & 0xFF) * 2 + s] = words[s]
        self.count[index5] = n + 1
        if j >= 8:
            self.readback[j - 8] = read
        self.trace("sample_mem.hex", (j, 32), (index5, 1), ((n & 0xFF) * 2, 9), (words[0], 32),
                   (words[1], 32), (((n - 4) & 0xFF) * 2, 9), (read[0], 32), (read[1], 32))

        # Run the detector of symbol j - 8
        if j >= 8:
            self.detect(j - 8)

        # Correlate
        z = []
        for c0, s0, c1, s1 in COEF[index5]:
            zi = (u[0][0] * c0 + u[0][1] * s0 + u[1][0] * c1 + u[1][1] * s1) >> 4
            zq = (u[0][1] * c0 - u[0][0] * s0 + u[1][1] * c1 - u[1][0] * s1) >> 4
            z.append((zi, zq))
        self.trace("corr.hex", (j, 32), *[f for zi, zq in z for f in ((zi, 13), (zq, 13))])

        # Branch metrics of every predecessor and code
        lag = self.lag.get(j - 3, 0)
        prev_parity = self.parity
        bm = [[0] * 4 for _ in range(STATES)]
        for p in range(STATES):
            offset = LAG_OFFSET if lag and ((p & 1) ^ prev_parity) == lag - 1 else 0
            cp, sp = T.PROJ_C[p], T.PROJ_S[p]
            tail = self.sv1[p] * 4 + self.sv2[p]
            for d in range(4):
                zi, zq = z[d * 16 + tail]
                bm[p][d] = ((zi * cp + zq * sp) >> 6) + offset

        # Add, compare, select
        pred = PRED[m]
        pm, sv1, sv2, exchange = [0] * STATES, [0] * STATES, [0] * STATES, [0] * STATES
        branch_fields = []
        word = 0
        for s in range(STATES):
            ps = pred[s]
            cand = [(self.pm[ps[d]] + bm[ps[d]][d]) & 0xFFFF for d in range(4)]
            branch_fields += [(bm[ps[d]][d], 14) for d in range(4)]
            w01 = 1 if beats(cand[1], cand[0]) else 0
            w23 = 3 if beats(cand[3], cand[2]) else 2
            win = w23 if beats(cand[w23], cand[w01]) else w01
            p = ps[win]
            pm[s] = cand[win]
            sv1[s] = win
            sv2[s] = self.sv1[p]
            exchange[s] = ((self.exchange[p] << 2) | win) & 0xFFFF
            word |= win << (2 * s)
        self.pm, self.sv1, self.sv2, self.exchange = pm, sv1, sv2, exchange
        self.decisions.append(word)
        self.parity ^= index5
        self.trace("branch.hex", (j, 32), (lag, 2), *branch_fields)
        self.trace("metric.hex", (j, 32), *[(v, 16) for v in pm])
        self.trace("survivor.hex", (j, 32), (pack2(sv1), 64), (pack2(sv2), 64))
        self.trace("decision.hex", (j, 32), (word, 64))
        self.trace("regex.hex", (j, 32), *[(v, 16) for v in exchange])

        # Select the best state of each set and overall
        best = [self.set_best([s for s in range(STATES) if (s & 1) ^ self.parity == label])
                for label in (0, 1)]
        overall = best[1] if beats(pm[best[1]], pm[best[0]]) else best[0]
        gap = wrap16(pm[best[0]] - pm[best[1]])
        flag = 2 if gap > LAG_THRESHOLD else 1 if gap < -LAG_THRESHOLD else 0
        self.lag[j] = flag
        self.trace("best.hex", (j, 32), (self.parity, 1), (pm[best[0]], 16), (best[0], 5),
                   (pm[best[1]], 16), (best[1], 5), (pm[overall], 16), (overall, 5), (flag, 2))

        # Judge the index window
        self.window += wrap16(pm[overall] - self.last_best)
        self.window_magnitude += self.symbol_magnitude
        self.last_best = pm[overall]
        event = 0
        closing = self.window
        closing_magnitude = self.window_magnitude
        if j % WINDOW == WINDOW - 1:
            self.window_sums.append((self.window, self.window_magnitude))
            below = (WINDOW_SCALE * self.window <
                     self.cfg.index_threshold * (self.window_magnitude >> 4))
            if self.holdoff > 0:
                self.holdoff -= 1
            elif self.cfg.index_enable and below:
                event = 1
                self.holdoff = 2
                self.corrections += 1
                self.repeat_at.add(j + REPEAT_DELAY)
            self.window = 0
            self.window_magnitude = 0
        self.trace("index.hex", (j, 32), (pm[overall], 16), (closing, 24),
                   (closing_magnitude, 17), (self.holdoff, 2), (event, 1), (self.corrections, 16))

        # Take the tracking decision of symbol j - 7
        if j >= 7:
            history = exchange[overall]
            phase = overall
            for i in range(8):
                phase -= self.index[j - i] * T.code_value((history >> (2 * i)) & 3)
            phase %= STATES
            self.track[j - 7] = (history >> 14, phase)
            self.trace("track.hex", (j, 32), (j - 7, 32), (history >> 14, 2), (phase, 5),
                       (self.index[j - 7] - 4, 1))

        # Trace back a finished block
        if j % DECODE == (DECODE + CONVERGE - 1) % DECODE and j >= DECODE + CONVERGE - 1:
            self.traceback(j, overall)

        self.status.append((j + 1, pm[overall] | overall << 16, self.carrier_integral & 0xFFFFFFFF,
                            self.timing_integral & 0xFFFFFFFF, self.corrections & 0xFFFF,
                            self.blocks & 0xFFFF))

    def set_best(self, states):
        level = states
        while len(level) > 1:
            level = [right if beats(self.pm[right], self.pm[left]) else left
                     for left, right in zip(level[0::2], level[1::2])]
        return level[0]

    def detect(self, n):
        m = self.index[n]
        d0, p = self.track[n]
        d1 = self.track[n - 1][0] if n >= 1 else 0
        d2 = self.track[n - 2][0] if n >= 2 else 0
        read = self.readback.pop(n)
        cp, sp = T.PROJ_C[p], T.PROJ_S[p]
        c0, s0, c1, s1 = COEF[m - 4][d0 * 16 + d1 * 4 + d2]
        e = []
        for word, c, s in ((read[0], c0, s0), (read[1], c1, s1)):
            ui, uq = sign(word, 16) >> 2, sign(word >> 16, 16) >> 2
            wi = (ui * cp + uq * sp) >> 5
            wq = (uq * cp - ui * sp) >> 5
            e.append((wq * c - wi * s) >> 5)
        a0, a1, a2 = (T.code_value(d) for d in (d0, d1, d2))
        f0 = 3 * ((9 - m) * a1 + m * a2)
        f1 = m * a0 + 4 * (9 - m) * a1 + m * a2
        ec = e[0] + e[1]
        et = (e[0] * f0 + e[1] * f1) >> 6
        cfg = self.cfg
        ec_used = ec if cfg.carrier_enable else 0
        et_used = et if cfg.timing_enable else 0

        # Update the loop filters
        self.carrier_integral = sat(self.carrier_integral + ((ec_used * 256) >> cfg.carrier_ki), -(1 << 23), (1 << 23) - 1)
        omega = wrap16((self.carrier_integral >> 8) + (ec_used >> cfg.carrier_kp))
        self.timing_integral = sat(self.timing_integral - ((et_used * 256) >> cfg.timing_ki), -(1 << 23), (1 << 23) - 1)
        delta = sat((self.timing_integral >> 8) - (et_used >> cfg.timing_kp), -8192, 8191)
        self.steps[n] = (omega, delta)
        self.trace("detector.hex", (n, 32), (m - 4, 1), (d0, 2), (d1, 2), (d2, 2), (p, 5),
                   (read[0], 32), (read[1], 32), (e[0], 12), (e[1], 12), (ec, 13), (et, 14),
                   (self.carrier_integral, 24), (self.timing_integral, 24), (omega, 16), (delta, 14))

    def traceback(self, last, state):
        block = (last - DECODE - CONVERGE + 1) // DECODE
        first = block * DECODE
        symbols = [0] * DECODE
        for j in range(last, first - 1, -1):
            d = (self.decisions[j] >> (2 * state)) & 3
            if j < first + DECODE:
                symbols[j - first] = d
            state = (state - self.index[j] * T.code_value(d)) % STATES
        for w in range(8):
            word = 0
            for i in range(8):
                word |= gray(symbols[8 * w + i]) << (2 * i)
            self.words.append(word)
        self.blocks += 1


def hold_symbols(words):
    """Decision words written when the output hold rises, with bit_ready low after words"""
    blocks = (words + RING_WORDS - 8) // 8 + 1
    return DECODE * blocks + HOLD_DEPTH


def stop_windows(samples, word_counts, settings=None):
    """First and last sample count at which a stopped input leaves STATUS at 0x3

    One window for each count of words after which bit_ready falls. Slot s, whose decision
    write raises the hold, runs only if the FIFO held SLOT_SAMPLES at the decision before
    it, when the samples of symbol s had been taken. The next slot is starved if fewer
    remain once slot s has taken those of symbol s + 1. The samples taken up to symbol j
    are the model's base after j.
    """
    slots = [hold_symbols(words) - 1 + DECISION_DELAY for words in word_counts]
    last = max(slots) + INTERPOLATOR_LEAD
    x = [unpack_sample(w) for w in samples]
    demodulator = Demodulator(settings)
    taken = []
    for j in range(last + 1):
        if not demodulator.symbol_fits(j, len(x)):
            raise ValueError("%d samples run out before symbol %d" % (len(x), last))
        demodulator.step(j, x)
        taken.append(demodulator.base)
    return [(taken[slot + INTERPOLATOR_LEAD - 1] + SLOT_SAMPLES,
             taken[slot + INTERPOLATOR_LEAD] + SLOT_SAMPLES - 1) for slot in slots]


def pack2(values):
    word = 0
    for s, v in enumerate(values):
        word |= v << (2 * s)
    return word


STATUS_NAMES = ("SYMBOL_COUNT", "BEST_METRIC", "CARRIER_FREQ", "TIMING_FREQ",
                "INDEX_CORRECTIONS", "BLOCK_COUNT")


def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_lines(path, lines, header=None):
    with open(path, "w") as f:
        if header:
            f.write("// %s\n" % header)
        for line in lines:
            f.write(line + "\n")


TRACE_COLUMNS = {
    "symbol.hex": "j index5 repeat omega delta",
    "interp.hex": "k base mu yI yQ theta rI rQ",
    "bmu_samples.hex": "j index5 u0I u0Q u1I u1Q",
    "sample_mem.hex": "j index5 write_address data0 data1 read_address read0 read1",
    "corr.hex": "j then zI zQ for code d0*16+d1*4+d2 = 0..63",
    "branch.hex": "j lag then BM for state s, code d at s*4+d (branch from (s - m a) mod 32)",
    "metric.hex": "j then path metric of states 0..31",
    "survivor.hex": "j sv1 sv2 (state s in bits [2s+1:2s])",
    "decision.hex": "j decision_word",
    "regex.hex": "j then register exchange word of states 0..31",
    "best.hex": "j parity best0 state0 best1 state1 best state lag",
    "index.hex": "j best W A holdoff correction corrections",
    "track.hex": "j n code phase index5",
    "detector.hex": "n index5 d0 d1 d2 p read0 read1 e0 e1 e_c e_t F T omega delta",
}


def write_outputs(model, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    write_lines(os.path.join(out_dir, "out.hex"), [hexw(w, 16) for w in model.words])
    write_lines(os.path.join(out_dir, "status.hex"),
                [" ".join(hexw(v, 32) for v in row) for row in model.status],
                "SYMBOL_COUNT BEST_METRIC CARRIER_FREQ TIMING_FREQ INDEX_CORRECTIONS BLOCK_COUNT")
    if model.traces is not None:
        for name, lines in model.traces.items():
            write_lines(os.path.join(out_dir, name), lines, TRACE_COLUMNS[name])


def bit_errors(words, bits, skip_words=0, max_shift=3):
    """Bit errors of decided words against sent words, at the best symbol shift"""
    def symbols(ws):
        return [(w >> (2 * i)) & 3 for w in ws for i in range(8)]
    got = symbols(words)
    sent = symbols(bits)
    start = skip_words * 8
    best = None
    for shift in range(-max_shift, max_shift + 1):
        errors = 0
        count = 0
        for j in range(start, len(got)):
            k = j + shift
            if 0 <= k < len(sent):
                diff = got[j] ^ sent[k]
                errors += (diff & 1) + (diff >> 1)
                count += 2
        if count and (best is None or errors < best[0]):
            best = (errors, count, shift)
    return best


def print_windows(samples, word_counts, settings):
    windows = stop_windows(samples, word_counts, settings)
    for words, (first, last) in zip(word_counts, windows):
        print("bit_ready low after %d words: hold at %d symbols, STATUS 0x3 for a stop at "
              "%d to %d samples" % (words, hold_symbols(words), first, last))
    print("+hold_words=%d +stop_windows=%s"
          % (word_counts[0], ",".join("%d:%d" % window for window in windows)))


def main():
    ap = argparse.ArgumentParser(description="Toadflax-DEMOD reference model")
    ap.add_argument("--input", required=True, help="samples, one 32-bit hex word a line")
    ap.add_argument("--out", help="output directory")
    ap.add_argument("--traces", action="store_true", help="write per-symbol traces")
    ap.add_argument("--bits", help="sent bit words, for the bit error rate")
    ap.add_argument("--skip", type=int, default=64, help="words skipped before counting errors")
    ap.add_argument("--kp", type=int, default=T.DEFAULT_CARRIER_KP)
    ap.add_argument("--ki", type=int, default=T.DEFAULT_CARRIER_KI)
    ap.add_argument("--tkp", type=int, default=T.DEFAULT_TIMING_KP)
    ap.add_argument("--tki", type=int, default=T.DEFAULT_TIMING_KI)
    ap.add_argument("--threshold", type=int, default=T.DEFAULT_INDEX_THRESHOLD)
    ap.add_argument("--ctrl", type=lambda v: int(v, 0), default=7, help="CTRL register value")
    ap.add_argument("--hold-words", help="only print the stop windows of STATUS 0x3 with "
                    "bit_ready falling after these word counts, such as 16,24,32")
    args = ap.parse_args()

    settings = Settings(args.kp, args.ki, args.tkp, args.tki, args.threshold,
                        bool(args.ctrl & 1), bool(args.ctrl & 2), bool(args.ctrl & 4))
    if args.hold_words:
        print_windows(read_hex(args.input), [int(w) for w in args.hold_words.split(",")],
                      settings)
        return
    if not args.out:
        ap.error("--out is needed unless --hold-words is given")
    model = Demodulator(settings, traces=args.traces)
    samples = read_hex(args.input)
    print("read %d samples from %s" % (len(samples), args.input))
    symbols = model.run(samples)
    print("ran %d symbols, %d output words, %d index corrections"
          % (symbols, len(model.words), model.corrections))
    write_outputs(model, args.out)
    print("wrote %s" % args.out)
    if args.bits:
        errors, count, shift = bit_errors(model.words, read_hex(args.bits), args.skip)
        print("bit errors %d of %d after word %d (BER %.3g, symbol shift %d)"
              % (errors, count, args.skip, errors / max(count, 1), shift))


if __name__ == "__main__":
    main()
