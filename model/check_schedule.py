#!/usr/bin/env python3
"""ACS schedule check"""
import argparse
import itertools
import sys

STATES = 32
UNITS = 8
CODES = (-3, -1, 1, 3)

# Class order by row of the four-symbol rotation
ORDERS = {
    "new": {0: (1, 3, 0, 2), 1: (0, 2, 1, 3), 2: (0, 2, 1, 3), 3: (1, 3, 0, 2)},
    "old": {0: (0, 1, 2, 3), 1: (1, 0, 3, 2), 2: (0, 1, 2, 3), 3: (1, 0, 3, 2)},
}


def predecessors(state, m):
    return [(state - m * a) % STATES for a in CODES]


def class_states(c):
    return [4 * unit + c for unit in range(UNITS)]


# Survivor reads of each class: (state, predecessor) pairs by predecessor class
READS = {m: {c: {} for c in range(4)} for m in (4, 5)}
for _m in (4, 5):
    for _c in range(4):
        for _state in class_states(_c):
            for _p in predecessors(_state, _m):
                READS[_m][_c].setdefault(_p % 4, []).append((_state, _p))


def schedule(indices, repeats, stalls, orders, idle):
    """Slot plan of a symbol sequence

    Returns per symbol its row, the cycle of each class's ACS and the cycle of
    each class's select. A slot is 4 cycles, the ACS of symbol j fills one
    running slot, and the selects of its first two classes fall in cycles 2 and 3
    of the last slot before it that was not a stall.
    """
    plan = []
    slot = 0
    last_active = None
    row = 0
    for j, m in enumerate(indices):
        if j > 0:
            if repeats[j]:
                row = 0 if m == 4 else 1
                if idle:
                    # Idle slot recomputes the selects
                    last_active = slot
                    slot += 1
            else:
                row = (row + 1) % 4
            for _ in range(stalls[j]):
                slot += 1
        order = orders[row]
        acs = {c: 4 * slot + k for k, c in enumerate(order)}
        select = {}
        for k, c in enumerate(order):
            if k < 2:
                base = last_active if last_active is not None else slot - 1
                select[c] = 4 * base + 2 + k
            else:
                select[c] = 4 * slot + k - 2
        plan.append((m, row, acs, select))
        last_active = slot
        slot += 1
    return plan


def check(indices, repeats, stalls, orders, idle, log):
    plan = schedule(indices, repeats, stalls, orders, idle)
    faults = []
    for j in range(1, len(plan)):
        m, row, acs, select = plan[j]
        _, _, acs_prev, _ = plan[j - 1]
        for c in range(4):
            read = select[c]
            for pclass, pairs in READS[m][c].items():
                written = acs_prev[pclass]
                if read <= written:
                    for state, p in pairs:
                        faults.append("symbol %d (m=%d, row %d) class %d selects at cycle %d for "
                                      "state %d the survivor of state %d, written at cycle %d"
                                      % (j, m, row, c, read, state, p, written))
        if log:
            kind = "repeat" if repeats[j] else "%d->%d" % (plan[j - 1][0], m)
            print("  symbol %d %s row %d order %s select cycles %s" %
                  (j, kind, row, orders[row], [select[c] for c in orders[row]]))
    return faults


def index_sequence(repeats):
    indices = [4]
    for j in range(1, len(repeats)):
        indices.append(indices[-1] if repeats[j] else 9 - indices[-1])
    return indices


def main():
    ap = argparse.ArgumentParser(description="Check the ACS class schedule exhaustively")
    ap.add_argument("--order", choices=sorted(ORDERS), default="new",
                    help="class order table (old: 0,1,2,3 then 1,0,3,2)")
    ap.add_argument("--no-idle", action="store_true", help="repeat an index without the idle slot")
    ap.add_argument("--length", type=int, default=9, help="symbols per sequence")
    args = ap.parse_args()
    orders = ORDERS[args.order]
    idle = not args.no_idle

    print("checking class order %s: %s" % (args.order, ", ".join(
        "row %d %s" % (r, orders[r]) for r in range(4))))
    print("idle slot on an index repeat: %s" % ("yes" if idle else "no"))

    # Show one sequence of each boundary kind
    print("boundaries 4->5, 5->4, 4->4 and 5->5 with the rows they reach:")
    sample_repeats = [False, False, False, True, False, False, True, False, False]
    check(index_sequence(sample_repeats), sample_repeats, [0] * 9, orders, idle, True)

    # Enumerate every repeat pattern and stall pattern
    length = args.length
    sequences = 0
    reads = 0
    faults = []
    for repeats in itertools.product((False, True), repeat=length - 1):
        repeats = (False,) + repeats
        indices = index_sequence(repeats)
        for stalls in itertools.product((0, 1), repeat=length - 1):
            stalls = (0,) + stalls
            sequences += 1
            found = check(indices, repeats, stalls, orders, idle, False)
            reads += (length - 1) * STATES * 4
            if found and not faults:
                faults = found
                print("FAIL in sequence m=%s repeats=%s stalls=%s" %
                      ("".join(map(str, indices)), "".join("r" if r else "-" for r in repeats),
                       "".join(map(str, stalls))))
    print("checked %d sequences of %d symbols, %d survivor reads" % (sequences, length, reads))
    if faults:
        for line in faults[:8]:
            print("  " + line)
        print("FAIL: %d hazards in the first failing sequence" % len(faults))
        return 1
    print("PASS: every select reads survivors written at least one cycle before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
