#!/usr/bin/env python3
"""Reference model self-check"""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import gen_tables  # noqa: E402
import modulator  # noqa: E402
import tables as T  # noqa: E402
import toadflax_model as model  # noqa: E402

CASES = os.environ.get("TOADFLAX_CASES", os.path.join(ROOT, "tests", "cases"))
SKIP_WORDS = 64

# Bit port words of two symbol sequences, earliest symbol first
ORDER_EXAMPLES = (
    ((+3, -3, -3, -3, -3, -3, -3, -3), 0x0002),
    ((-3, -1, +1, +3, +3, +1, -1, -3), 0x1EB4),
)


def read_meta(name):
    meta = {}
    with open(os.path.join(CASES, name + ".meta")) as f:
        for line in f:
            key, _, value = line.partition("=")
            meta[key.strip()] = value.strip()
    return meta


def test_table_package_is_current():
    with open(os.path.join(ROOT, "rtl", "toadflax_tables_pkg.sv")) as f:
        assert f.read() == gen_tables.generate(), "rerun model/gen_tables.py"


def test_table_spot_values():
    assert T.PROJ_C[0] == 31 and T.PROJ_S[8] == 31 and T.PROJ_C[16] == -31
    assert T.COS_TABLE[0] == 127 and T.SIN_TABLE[64] == 127 and T.COS_TABLE[128] == -127
    # Symbol j contributes nothing at its first sample
    assert T.COEF_C[0, 0, 1, 1, 0] == T.COEF_C[0, 3, 1, 1, 0]


def test_first_output_is_second_sample():
    assert model.farrow(5, -7, 11, 13, 0) == -7
    assert model.farrow(100, 200, 300, 400, 128) == 250


def test_wrapped_compare():
    assert model.beats(0x0001, 0xFFFF)
    assert not model.beats(0x8000, 0x0000)
    assert not model.beats(0x1234, 0x1234)


def test_bit_order():
    for values, word in ORDER_EXAMPLES:
        codes = [(a + 3) // 2 for a in values]
        assert modulator.bit_words(codes) == [word], "sent bits of %s" % (values,)

        # Trace back one block whose decision words carry the same code in every state
        demodulator = model.Demodulator()
        for j in range(160):
            demodulator.decisions.append(codes[j % 8] * int("55" * 8, 16))
            demodulator.index.append(4 + j % 2)
        demodulator.traceback(159, 0)
        got = " ".join("%04x" % w for w in demodulator.words)
        assert demodulator.words == [word] * 8, "%s packed as %s, not %04x" % (values, got, word)


def test_bit_order_case():
    words = model.read_hex(os.path.join(CASES, "bit_order.out"))
    bits = model.read_hex(os.path.join(CASES, "bit_order.bits"))
    for w, expected in enumerate(bits):
        if w % 4 < 2:
            assert expected == ORDER_EXAMPLES[w % 4][1], "sent word %d is %04x" % (w, expected)
    directed = [w for w in range(16, len(words)) if w % 4 < 2]
    print("  bit_order: %d directed words after word 16" % len(directed))
    for w in directed:
        assert words[w] == ORDER_EXAMPLES[w % 4][1], "decided word %d is %04x" % (w, words[w])


def run_case(name):
    samples = model.read_hex(os.path.join(CASES, name + ".in"))
    demodulator = model.Demodulator()
    demodulator.run(samples)
    return demodulator


def test_clean_case():
    meta = read_meta("clean")
    demodulator = run_case("clean")
    words = demodulator.words
    print("  clean: %d words, %d index corrections" % (len(words), demodulator.corrections))
    assert len(words) == int(meta["words"]) == 8 * int(meta["blocks"])
    assert words == model.read_hex(os.path.join(CASES, "clean.out")), "words differ from clean.out"
    assert demodulator.corrections == 0, "index correction on the clean case"
    errors, counted, shift = model.bit_errors(words, model.read_hex(os.path.join(CASES, "clean.bits")),
                                              SKIP_WORDS)
    print("  clean: %d bit errors of %d, shift %d" % (errors, counted, shift))
    assert shift == 0 and errors == 0, "%d bit errors after acquisition" % errors


def test_index_loop_off_nominal_amplitude():
    # Right start at 0.90 of nominal, wrong start at 1.08: no false correction, and the wrong
    # alignment mended, so every symbol after 2000 is right
    for scale, start in ((0.90, 4), (1.08, 5)):
        codes = modulator.random_codes(4000, 1)
        samples = modulator.modulate(codes, start, None, 0.1, 20.0, 5e-5, 0.5, 1,
                                     amplitude=scale * modulator.AMPLITUDE)
        demodulator = model.Demodulator()
        demodulator.run(samples)
        sent = [model.gray(int(d)) for d in codes]
        got = [(w >> (2 * i)) & 3 for w in demodulator.words for i in range(8)]
        wrong = sum(1 for j in range(2000, len(got)) if got[j] != sent[j])
        late = [j for j in demodulator.repeat_at if j > 1000]
        print("  amplitude %.2f, first index %d/16: %d corrections, repeats %s, %d of %d symbols "
              "wrong after 2000" % (scale, start, demodulator.corrections,
                                    sorted(demodulator.repeat_at), wrong, len(got) - 2000))
        assert demodulator.corrections == (0 if start == 4 else 1), "index corrections"
        assert not late, "index repeat after acquisition"
        assert wrong == 0, "symbols wrong after acquisition"


def test_high_amplitude_case():
    meta = read_meta("high_amplitude")
    demodulator = run_case("high_amplitude")
    assert demodulator.words == model.read_hex(os.path.join(CASES, "high_amplitude.out"))
    assert demodulator.corrections == int(meta["index_corrections"]) == 1
    errors, counted, shift = model.bit_errors(demodulator.words, model.read_hex(
        os.path.join(CASES, "high_amplitude.bits")), SKIP_WORDS)
    print("  high_amplitude: correction before symbol %s, %d bit errors of %d"
          % (meta["repeated_symbols"], errors, counted))
    assert shift == 0 and errors == 0


def test_clean_status():
    demodulator = run_case("clean")
    rows = []
    with open(os.path.join(CASES, "clean.status")) as f:
        for line in f:
            rows.append(tuple(int(v, 16) for v in line.split()))
    assert rows == demodulator.status, "status rows differ from clean.status"
    assert rows[-1][0] == len(rows)
    assert rows[-1][5] == len(demodulator.words) // 8


def test_schedule_check():
    script = os.path.join(HERE, "check_schedule.py")
    good = subprocess.run([sys.executable, script, "--length", "7"], capture_output=True)
    assert good.returncode == 0, good.stdout.decode()
    for option in (["--order", "old"], ["--no-idle"]):
        bad = subprocess.run([sys.executable, script, "--length", "7"] + option,
                             capture_output=True)
        assert bad.returncode == 1, "schedule check passed with %s" % option


def test_tracking_matches_decisions():
    x = [model.unpack_sample(w) for w in model.read_hex(os.path.join(CASES, "noisy.in"))[:1200]]
    demodulator = model.Demodulator()
    for j in range(590):
        demodulator.step(j, x)
        if j < 7:
            continue

        # Trace the decisions back eight symbols from the tracked state
        best = demodulator.status[-1][1] >> 16
        state = best
        codes = []
        for i in range(j, j - 8, -1):
            d = (demodulator.decisions[i] >> (2 * state)) & 3
            codes.append(d)
            state = (state - demodulator.index[i] * T.code_value(d)) % model.STATES
        word = 0
        for i, d in enumerate(codes):
            word |= d << (2 * i)
        assert demodulator.exchange[best] == word, "register exchange differs at symbol %d" % j
        assert demodulator.track[j - 7] == (codes[-1], state), "tracking differs at %d" % j


def test_hold_and_stop_window():
    assert model.IDENTIFIER == 0x54460101
    assert model.hold_symbols(0) == 64 * 128 + 248
    assert model.hold_symbols(16) - model.hold_symbols(8) == 64

    # Without a timing step symbol j has taken 2j + 2 samples, and slot s writes the last word
    samples = [0] * (2 * model.hold_symbols(0) + 40)
    [(first, last)] = model.stop_windows(samples, [0])
    slot = model.hold_symbols(0) - 1 + 3
    print("  hold at %d symbols, STATUS 0x3 for a stop at %d to %d samples"
          % (model.hold_symbols(0), first, last))
    assert (first, last) == (2 * slot + 2 + 7, 2 * slot + 4 + 6)


def test_traces_written():
    samples = model.read_hex(os.path.join(CASES, "clean.in"))[:800]
    demodulator = model.Demodulator(traces=True)
    symbols = demodulator.run(samples)
    with tempfile.TemporaryDirectory() as out:
        model.write_outputs(demodulator, out)
        for name in model.TRACE_COLUMNS:
            with open(os.path.join(out, name)) as f:
                lines = [line for line in f if not line.startswith("//")]
            assert lines, name
        with open(os.path.join(out, "metric.hex")) as f:
            assert len([line for line in f if not line.startswith("//")]) == symbols


def main():
    global CASES
    if len(sys.argv) > 2 and sys.argv[1] == "--cases":
        CASES = sys.argv[2]
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, fn in tests:
        print("running %s" % name)
        try:
            fn()
            print("  pass")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("  FAIL: %s: %s" % (type(error).__name__, error))
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
