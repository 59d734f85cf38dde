--- a/model/toadflax_model.py
+++ b/model/toadflax_model.py
@@ -15,6 +15,21 @@
 CONVERGE = 96
 REPEAT_DELAY = 6
 
+# Identifier register, whose low byte counts the revisions of the metal layers
+IDENTIFIER = 0x54460101
+
+# Output hold: a ring of 1024 words, and the pipeline held once the symbols written less
+# 64 times the oldest unfinished block reach 248
+RING_WORDS = 1024
+HOLD_DEPTH = 248
+
+# Input stage: a slot runs only when the FIFO held 7 samples at the decision before it.
+# Slot j writes the decision word of symbol j - 3 and starts the interpolator of symbol
+# j + 1, which takes that symbol's samples from the FIFO.
+SLOT_SAMPLES = 7
+DECISION_DELAY = 3
+INTERPOLATOR_LEAD = 1
+
 
 def sat(v, lo, hi):
     return lo if v < lo else hi if v > hi else v
@@ -349,6 +364,35 @@
         self.blocks += 1
 
 
+def hold_symbols(words):
+    """Decision words written when the output hold rises, with bit_ready low after words"""
+    blocks = (words + RING_WORDS - 8) // 8 + 1
+    return DECODE * blocks + HOLD_DEPTH
+
+
+def stop_windows(samples, word_counts, settings=None):
+    """First and last sample count at which a stopped input leaves STATUS at 0x3
+
+    One window for each count of words after which bit_ready falls. Slot s, whose decision
+    write raises the hold, runs only if the FIFO held SLOT_SAMPLES at the decision before
+    it, when the samples of symbol s had been taken. The next slot is starved if fewer
+    remain once slot s has taken those of symbol s + 1. The samples taken up to symbol j
+    are the model's base after j.
+    """
+    slots = [hold_symbols(words) - 1 + DECISION_DELAY for words in word_counts]
+    last = max(slots) + INTERPOLATOR_LEAD
+    x = [unpack_sample(w) for w in samples]
+    demodulator = Demodulator(settings)
+    taken = []
+    for j in range(last + 1):
+        if not demodulator.symbol_fits(j, len(x)):
+            raise ValueError("%d samples run out before symbol %d" % (len(x), last))
+        demodulator.step(j, x)
+        taken.append(demodulator.base)
+    return [(taken[slot + INTERPOLATOR_LEAD - 1] + SLOT_SAMPLES,
+             taken[slot + INTERPOLATOR_LEAD] + SLOT_SAMPLES - 1) for slot in slots]
+
+
 def pack2(values):
     word = 0
     for s, v in enumerate(values):
@@ -429,10 +473,19 @@
     return best
 
 
+def print_windows(samples, word_counts, settings):
+    windows = stop_windows(samples, word_counts, settings)
+    for words, (first, last) in zip(word_counts, windows):
+        print("bit_ready low after %d words: hold at %d symbols, STATUS 0x3 for a stop at "
+              "%d to %d samples" % (words, hold_symbols(words), first, last))
+    print("+hold_words=%d +stop_windows=%s"
+          % (word_counts[0], ",".join("%d:%d" % window for window in windows)))
+
+
 def main():
     ap = argparse.ArgumentParser(description="Toadflax-DEMOD reference model")
     ap.add_argument("--input", required=True, help="samples, one 32-bit hex word a line")
-    ap.add_argument("--out", required=True, help="output directory")
+    ap.add_argument("--out", help="output directory")
     ap.add_argument("--traces", action="store_true", help="write per-symbol traces")
     ap.add_argument("--bits", help="sent bit words, for the bit error rate")
     ap.add_argument("--skip", type=int, default=64, help="words skipped before counting errors")
@@ -442,10 +495,18 @@
     ap.add_argument("--tki", type=int, default=T.DEFAULT_TIMING_KI)
     ap.add_argument("--threshold", type=int, default=T.DEFAULT_INDEX_THRESHOLD)
     ap.add_argument("--ctrl", type=lambda v: int(v, 0), default=7, help="CTRL register value")
+    ap.add_argument("--hold-words", help="only print the stop windows of STATUS 0x3 with "
+                    "bit_ready falling after these word counts, such as 16,24,32")
     args = ap.parse_args()
 
     settings = Settings(args.kp, args.ki, args.tkp, args.tki, args.threshold,
                         bool(args.ctrl & 1), bool(args.ctrl & 2), bool(args.ctrl & 4))
+    if args.hold_words:
+        print_windows(read_hex(args.input), [int(w) for w in args.hold_words.split(",")],
+                      settings)
+        return
+    if not args.out:
+        ap.error("--out is needed unless --hold-words is given")
     model = Demodulator(settings, traces=args.traces)
     samples = read_hex(args.input)
     print("read %d samples from %s" % (len(samples), args.input))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -147,6 +147,20 @@
         assert demodulator.track[j - 7] == (codes[-1], state), "tracking differs at %d" % j
 
 
+def test_hold_and_stop_window():
+    assert model.IDENTIFIER == 0x54460101
+    assert model.hold_symbols(0) == 64 * 128 + 248
+    assert model.hold_symbols(16) - model.hold_symbols(8) == 64
+
+    # Without a timing step symbol j has taken 2j + 2 samples, and slot s writes the last word
+    samples = [0] * (2 * model.hold_symbols(0) + 40)
+    [(first, last)] = model.stop_windows(samples, [0])
+    slot = model.hold_symbols(0) - 1 + 3
+    print("  hold at %d symbols, STATUS 0x3 for a stop at %d to %d samples"
+          % (model.hold_symbols(0), first, last))
+    assert (first, last) == (2 * slot + 2 + 7, 2 * slot + 4 + 6)
+
+
 def test_traces_written():
     samples = model.read_hex(os.path.join(CASES, "clean.in"))[:800]
     demodulator = model.Demodulator(traces=True)
--- a/model/README.rst
+++ b/model/README.rst
@@ -54,6 +54,26 @@
 ``check_schedule.py --no-idle`` show the check failing on the earlier class order and on
 an index repeat without the idle slot.
 
+Output hold and stop windows
+----------------------------
+
+STATUS reads 0x3 only when the input stops within a sample or two of the slot whose
+decision write raises the output hold. The model gives these sample counts, for
+``bit_ready`` falling after each of the given word counts::
+
+    python3 model/toadflax_model.py --input tests/cases/workload.in --hold-words 16,24,32
+
+It prints each window and then the plusargs of the testbench's ``hold_window`` part.
+With W words taken (a multiple of 8), the full ring keeps out block b = (W + 1016) / 8 + 1,
+and the hold rises once 64 b + 248 decision words are written. The last of them is
+written in slot s = 64 b + 250. That slot runs only if the FIFO held 7 samples at the
+decision before it, when the samples up to symbol s had been taken. The slot after it
+is starved if fewer than 7 remain once slot s has taken those of symbol s + 1. With B_j
+the model's base after symbol j, the window runs from B_s + 7 to B_(s+1) + 6 samples,
+as wide as the samples that symbol s + 1 takes.
+
+``IDENTIFIER`` holds the value of the ID register, 0x54460101.
+
 Traces
 ------
 
