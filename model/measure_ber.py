#!/usr/bin/env python3
"""Bit error rate of the reference model"""
import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import modulator  # noqa: E402
import toadflax_model as model  # noqa: E402


def symbol_errors(words, codes, shift):
    got = [(w >> (2 * i)) & 3 for w in words for i in range(8)]
    sent = [model.gray(int(d)) for d in codes]
    errors = []
    for j, g in enumerate(got):
        k = j + shift
        if 0 <= k < len(sent):
            errors.append(g ^ sent[k])
    return errors


def one_run(job):
    ebn0, seed, args = job
    codes = modulator.random_codes(args.symbols, seed)
    samples = modulator.modulate(codes, args.start_index, ebn0, args.timing_offset,
                                 args.timing_ppm, args.carrier_offset, args.carrier_phase, seed,
                                 amplitude=args.amplitude)
    settings = model.Settings(carrier_enable=bool(args.ctrl & 1),
                              timing_enable=bool(args.ctrl & 2),
                              index_enable=bool(args.ctrl & 4))
    demodulator = model.Demodulator(settings, traces=args.lock)
    demodulator.run(samples)
    lock = sync_errors(demodulator, args) if args.lock else None

    # Pick the symbol shift with the fewest errors after acquisition
    best = None
    for shift in range(-3, 4):
        errors = symbol_errors(demodulator.words, codes, shift)
        counted = errors[args.skip:]
        bits = sum((e & 1) + (e >> 1) for e in counted)
        if best is None or bits < best[0]:
            last = max([j for j, e in enumerate(errors) if e] or [-1])
            best = (bits, 2 * len(counted), sum(1 for e in counted if e), len(counted), shift, last)
    return ebn0, seed, best, sorted(demodulator.repeat_at), lock, demodulator.window_sums[1:]


def sync_errors(demodulator, args, outputs=2000):
    """Timing error in samples and carrier phase error modulo pi/16 of the last outputs"""
    timing = []
    phase = []
    step = math.pi / 16
    for line in demodulator.traces["interp.hex"][-outputs:]:
        fields = [int(v, 16) for v in line.split()]
        k, base, mu, theta = fields[0], fields[1], fields[2], fields[5]
        position = base + (mu >> 8) / 256.0
        time = (position - 1 + args.timing_offset) * (1 + args.timing_ppm * 1e-6) / 2
        timing.append(2 * (time - k / 2))
        carrier = args.carrier_phase + 2 * math.pi * args.carrier_offset * position
        residual = carrier - 2 * math.pi * (theta >> 8) / 256
        phase.append((residual + step / 2) % step - step / 2)
    mean_t = sum(timing) / len(timing)
    mean_p = sum(phase) / len(phase)
    rms_t = math.sqrt(sum((v - mean_t) ** 2 for v in timing) / len(timing))
    rms_p = math.sqrt(sum((v - mean_p) ** 2 for v in phase) / len(phase))
    return mean_t, rms_t, mean_p, rms_p, demodulator.carrier_integral / 256, demodulator.timing_integral / 256


def window_report(levels, results, threshold):
    # W scaled to the magnitude sum, as the index decision compares it
    print("Eb/N0   windows  A mean   scaled W: mean  std    min     max     below %d" % threshold)
    for level in levels:
        pairs = [p for r in results if r[0] == level for p in r[5]]
        sums = [model.WINDOW_SCALE * w / max(a >> 4, 1) for w, a in pairs]
        mean = sum(sums) / len(sums)
        std = math.sqrt(sum((w - mean) ** 2 for w in sums) / len(sums))
        below = sum(1 for w, a in pairs if model.WINDOW_SCALE * w < threshold * (a >> 4))
        print("%-7s %-8d %-8.0f %-15.0f %-6.0f %-7.0f %-7.0f %d (%.4f)" % (
            level if level is not None else "none", len(sums), sum(a for w, a in pairs) / len(pairs),
            mean, std, min(sums), max(sums), below, below / len(sums)))


def main():
    ap = argparse.ArgumentParser(description="Bit error rate of the reference model")
    ap.add_argument("--ebn0", default="8,10,12", help="Eb/N0 list in dB, or none")
    ap.add_argument("--symbols", type=int, default=20000)
    ap.add_argument("--seeds", type=int, default=6)
    ap.add_argument("--skip", type=int, default=2000, help="symbols skipped for acquisition")
    ap.add_argument("--start-index", type=int, default=4, choices=(4, 5))
    ap.add_argument("--amplitude", type=float, default=modulator.AMPLITUDE,
                    help="signal amplitude, %d nominal" % modulator.AMPLITUDE)
    ap.add_argument("--timing-offset", type=float, default=0.3)
    ap.add_argument("--timing-ppm", type=float, default=50.0)
    ap.add_argument("--carrier-offset", type=float, default=1e-4)
    ap.add_argument("--carrier-phase", type=float, default=1.0)
    ap.add_argument("--ctrl", type=lambda v: int(v, 0), default=7, help="CTRL register value")
    ap.add_argument("--lock", action="store_true",
                    help="report the timing and carrier error of the last 1000 symbols")
    ap.add_argument("--windows", action="store_true",
                    help="report the index window sums W after the first window")
    ap.add_argument("--jobs", type=int, default=os.cpu_count())
    args = ap.parse_args()

    levels = [None if v == "none" else float(v) for v in args.ebn0.split(",")]
    print("%d symbols a run, %d seeds, errors counted from symbol %d, CTRL 0x%x"
          % (args.symbols, args.seeds, args.skip, args.ctrl))
    print("carrier %g cycles/sample and %g rad, timing %g samples and %g ppm, first index %d/16, "
          "amplitude %g" % (args.carrier_offset, args.carrier_phase, args.timing_offset,
                            args.timing_ppm, args.start_index, args.amplitude))
    jobs = [(level, seed, args) for level in levels for seed in range(1, args.seeds + 1)]
    with Pool(args.jobs) as pool:
        results = pool.map(one_run, jobs)

    # Report each run, then each level
    for level, seed, (bits, counted, symbols, total, shift, last), repeats, lock, _ in results:
        print("  Eb/N0 %-5s seed %d: bit errors %6d of %7d, symbol shift %+d, last error at "
              "symbol %d, repeated symbols %s"
              % (level if level is not None else "none", seed, bits, counted, shift, last,
                 repeats[:6] + (["..."] if len(repeats) > 6 else [])))
        if lock:
            print("    timing error %+.3f samples (rms %.3f), carrier error %+.3f rad (rms %.3f), "
                  "F/256 %.2f, T/256 %.2f" % lock)
    print("Eb/N0   bits      bit errors  BER       SER")
    for level in levels:
        rows = [r[2] for r in results if r[0] == level]
        bits = sum(r[0] for r in rows)
        counted = sum(r[1] for r in rows)
        symbols = sum(r[2] for r in rows)
        total = sum(r[3] for r in rows)
        print("%-7s %-9d %-11d %-9.2e %.2e" % (level if level is not None else "none", counted,
                                              bits, bits / max(counted, 1),
                                              symbols / max(total, 1)))
    print("Eb/N0   runs  error free from symbol: median  largest  corrections: median  largest"
          "  runs with errors after the skip")
    for level in levels:
        rows = [r for r in results if r[0] == level]
        first = sorted(r[2][5] + 1 for r in rows)
        corrections = sorted(len(r[3]) for r in rows)
        print("%-7s %-5d %-31d %-8d %-20d %-8d %d" % (
            level if level is not None else "none", len(rows), first[len(first) // 2], first[-1],
            corrections[len(corrections) // 2], corrections[-1],
            sum(1 for r in rows if r[2][0])))
    if args.windows:
        window_report(levels, results, model.Settings().index_threshold)


if __name__ == "__main__":
    main()
