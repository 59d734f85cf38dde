#!/usr/bin/env python3
"""ARTM Tier II modulator and channel"""
import argparse
import math

import numpy as np

AMPLITUDE = 1024


def phase_pulse(t):
    """3RC phase pulse q(t), t in symbols"""
    t = np.clip(t, 0.0, 3.0)
    return t / 6.0 - np.sin(2.0 * np.pi * t / 3.0) / (4.0 * np.pi)


def modulate(codes, start_index=4, eb_n0_db=None, timing_offset=0.0, timing_ppm=0.0,
             carrier_offset=0.0, carrier_phase=0.0, seed=1, extra_samples=8,
             amplitude=AMPLITUDE):
    """Complex samples of the coded symbols, rounded and saturated to 12 bits

    codes are symbol codes 0..3 (a = 2d - 3). Sample n is taken at the time
    (n - 1 + timing_offset) (1 + timing_ppm 1e-6) / 2 symbols after the start of
    symbol 0, which is the instant that the demodulator's first interpolator
    output aims at with no correction.
    """
    codes = np.asarray(codes)
    count = len(codes)
    index = np.where((np.arange(count) % 2) == (0 if start_index == 4 else 1), 4, 5)
    weight = index * (2 * codes - 3)

    # Sample instants in symbols
    n = np.arange(2 * count + extra_samples)
    t = (n - 1 + timing_offset) * (1.0 + timing_ppm * 1e-6) / 2.0

    # Evaluate the continuous phase at each instant
    phase = np.zeros(len(t))
    symbol = np.floor(t).astype(int)
    full = np.concatenate(([0], np.cumsum(weight)))
    older = np.clip(symbol - 2, 0, count)
    phase += full[older]
    for back in range(3):
        i = symbol - back
        valid = (i >= 0) & (i < count)
        part = 2.0 * phase_pulse(t - i)
        phase += np.where(valid, weight[np.clip(i, 0, count - 1)] * part, 0.0)
    phase *= np.pi / 16.0
    phase += carrier_phase + 2.0 * np.pi * carrier_offset * n

    signal = amplitude * np.exp(1j * phase)

    # Add white noise at Eb/N0, two bits a symbol and two samples a symbol
    if eb_n0_db is not None:
        rng = np.random.default_rng(seed)
        variance = amplitude ** 2 / (10.0 ** (eb_n0_db / 10.0))
        sigma = math.sqrt(variance / 2.0)
        signal = signal + sigma * (rng.standard_normal(len(t)) + 1j * rng.standard_normal(len(t)))

    i_part = np.clip(np.floor(signal.real + 0.5), -2047, 2047).astype(int)
    q_part = np.clip(np.floor(signal.imag + 0.5), -2047, 2047).astype(int)
    return [(int(a) & 0xFFF) | ((int(b) & 0xFFF) << 16) for a, b in zip(i_part, q_part)]


def random_codes(count, seed):
    return np.random.default_rng(seed + 1000).integers(0, 4, count)


def bit_words(codes):
    """Sent bit words in the bit port layout, Gray coded"""
    words = []
    for w in range(len(codes) // 8):
        word = 0
        for i in range(8):
            d = int(codes[8 * w + i])
            word |= (d ^ (d >> 1)) << (2 * i)
        words.append(word)
    return words


def main():
    ap = argparse.ArgumentParser(description="ARTM Tier II modulator and channel")
    ap.add_argument("--symbols", type=int, default=3000)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--ebn0", type=float, help="Eb/N0 in dB, no noise if absent")
    ap.add_argument("--timing-offset", type=float, default=0.0, help="in samples")
    ap.add_argument("--timing-ppm", type=float, default=0.0)
    ap.add_argument("--carrier-offset", type=float, default=0.0, help="in cycles a sample")
    ap.add_argument("--carrier-phase", type=float, default=0.0, help="in radians")
    ap.add_argument("--start-index", type=int, default=4, choices=(4, 5))
    ap.add_argument("--amplitude", type=float, default=AMPLITUDE,
                    help="signal amplitude, %d nominal" % AMPLITUDE)
    ap.add_argument("--out", required=True, help="sample file")
    ap.add_argument("--bits", help="sent bit word file")
    args = ap.parse_args()

    codes = random_codes(args.symbols, args.seed)
    samples = modulate(codes, args.start_index, args.ebn0, args.timing_offset, args.timing_ppm,
                       args.carrier_offset, args.carrier_phase, args.seed,
                       amplitude=args.amplitude)
    with open(args.out, "w") as f:
        f.writelines("%08x\n" % w for w in samples)
    print("wrote %d samples to %s" % (len(samples), args.out))
    if args.bits:
        with open(args.bits, "w") as f:
            f.writelines("%04x\n" % w for w in bit_words(codes))
        print("wrote %d bit words to %s" % (len(codes) // 8, args.bits))


if __name__ == "__main__":
    main()
