#!/usr/bin/env python3
"""Generate the top-level test cases"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import modulator  # noqa: E402
import tables as T  # noqa: E402
import toadflax_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Name: symbols, seed, channel
CASES = {
    "clean": (3000, 1, dict(carrier_offset=2e-5, carrier_phase=0.5, timing_offset=0.1,
                            timing_ppm=10.0)),
    "workload": (12000, 2, dict(eb_n0_db=14.0, carrier_offset=1e-4, carrier_phase=1.0,
                                timing_offset=0.3, timing_ppm=50.0)),
    "wrong_index": (3000, 3, dict(start_index=5, carrier_offset=5e-5, carrier_phase=-1.0,
                                  timing_offset=0.2, timing_ppm=20.0)),
    "long_lock": (18500, 4, dict(eb_n0_db=16.0, carrier_offset=5e-5, carrier_phase=2.0,
                                 timing_offset=-0.2, timing_ppm=-30.0)),
    "noisy": (6000, 5, dict(eb_n0_db=8.0, carrier_offset=1e-4, carrier_phase=1.0,
                            timing_offset=0.3, timing_ppm=50.0)),
    "bit_order": (1200, 6, dict(carrier_offset=2e-5, carrier_phase=0.5, timing_offset=0.1,
                                timing_ppm=10.0)),
    "high_amplitude": (3000, 7, dict(amplitude=1.08 * modulator.AMPLITUDE, start_index=5,
                                     carrier_offset=5e-5, carrier_phase=0.5, timing_offset=0.1,
                                     timing_ppm=20.0)),
}

# Fixed codes for words 4k and 4k + 1 of a case, earliest symbol first (0 is -3, 3 is +3)
DIRECTED = {
    "bit_order": ((3, 0, 0, 0, 0, 0, 0, 0), (0, 1, 2, 3, 3, 2, 1, 0)),
}

# Words skipped before counting bit errors (acquisition)
SKIP_WORDS = 64


def write_hex(path, values, digits):
    with open(path, "w") as f:
        f.writelines(format(v, "0%dx" % digits) + "\n" for v in values)


def generate(name, out_dir):
    symbols, seed, channel = CASES[name]
    print("case %s: %d symbols, seed %d, %s" % (name, symbols, seed, channel))

    # Draw the codes and place the directed words
    codes = modulator.random_codes(symbols, seed)
    patterns = DIRECTED.get(name, ())
    for k, pattern in enumerate(patterns):
        for word in range(k, symbols // 8, 4):
            codes[8 * word:8 * word + 8] = pattern

    # Modulate and add the channel
    samples = modulator.modulate(codes, seed=seed, **channel)
    bits = modulator.bit_words(codes)

    # Run the model on exactly these samples
    demodulator = model.Demodulator()
    processed = demodulator.run(samples)
    words = demodulator.words
    blocks = len(words) // 8
    last_traceback = 64 * (blocks - 1) + 159
    errors, counted, shift = model.bit_errors(words, bits, SKIP_WORDS)
    print("  %d samples, %d symbols run, %d blocks, %d words, %d index corrections"
          % (len(samples), processed, blocks, len(words), demodulator.corrections))
    print("  bit errors %d of %d after word %d, symbol shift %d"
          % (errors, counted, SKIP_WORDS, shift))
    directed = ["%04x" % bits[k] for k in range(len(patterns))]
    if patterns:
        wrong = [w for w in range(len(words)) if w % 4 < len(patterns) and words[w] != bits[w]]
        print("  directed words %s, decided otherwise in words: %s"
              % (" ".join(directed), " ".join(str(w) for w in wrong) or "none"))

    # Write the files
    base = os.path.join(out_dir, name)
    write_hex(base + ".in", samples, 8)
    write_hex(base + ".out", words, 4)
    write_hex(base + ".bits", bits, 4)
    with open(base + ".status", "w") as f:
        for row in demodulator.status:
            f.write(" ".join(format(v, "08x") for v in row) + "\n")
    cfg = demodulator.cfg
    meta = [
        ("case", name),
        ("samples", len(samples)),
        ("symbols_sent", symbols),
        ("symbols_run", processed),
        ("last_traceback_symbol", last_traceback),
        ("blocks", blocks),
        ("words", len(words)),
        ("bit_words", len(bits)),
        ("status_rows", len(demodulator.status)),
        ("ctrl", "0x%x" % (int(cfg.carrier_enable) | int(cfg.timing_enable) << 1
                           | int(cfg.index_enable) << 2)),
        ("carrier_kp", cfg.carrier_kp),
        ("carrier_ki", cfg.carrier_ki),
        ("timing_kp", cfg.timing_kp),
        ("timing_ki", cfg.timing_ki),
        ("index_threshold", cfg.index_threshold),
        ("seed", seed),
        ("start_index", channel.get("start_index", 4)),
        ("eb_n0_db", channel.get("eb_n0_db", "none")),
        ("amplitude", channel.get("amplitude", modulator.AMPLITUDE)),
        ("carrier_offset_cycles_per_sample", channel.get("carrier_offset", 0.0)),
        ("carrier_phase_rad", channel.get("carrier_phase", 0.0)),
        ("timing_offset_samples", channel.get("timing_offset", 0.0)),
        ("timing_drift_ppm", channel.get("timing_ppm", 0.0)),
        ("index_corrections", demodulator.corrections),
        ("repeated_symbols", " ".join(str(j) for j in sorted(demodulator.repeat_at)) or "none"),
        ("final_carrier_freq", demodulator.carrier_integral),
        ("final_timing_freq", demodulator.timing_integral),
        ("bit_errors", errors),
        ("bits_counted", counted),
        ("ber_after_word", SKIP_WORDS),
        ("symbol_shift", shift),
    ]
    if patterns:
        meta.append(("directed_words", " ".join(directed)))
    with open(base + ".meta", "w") as f:
        for key, value in meta:
            f.write("%s = %s\n" % (key, value))
    return errors, counted


def main():
    ap = argparse.ArgumentParser(description="Generate the top-level test cases")
    ap.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    ap.add_argument("cases", nargs="*", default=list(CASES), help="cases to generate")
    args = ap.parse_args()
    os.makedirs(args.out, exist_ok=True)
    print("defaults KP %d KI %d TKP %d TKI %d threshold %d" % (
        T.DEFAULT_CARRIER_KP, T.DEFAULT_CARRIER_KI, T.DEFAULT_TIMING_KP, T.DEFAULT_TIMING_KI,
        T.DEFAULT_INDEX_THRESHOLD))
    for name in args.cases:
        generate(name, args.out)
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
