"""Toadflax-DEMOD constant tables"""
import math

# Default control values
DEFAULT_CARRIER_KP = 3
DEFAULT_CARRIER_KI = 11
DEFAULT_TIMING_KP = 2
DEFAULT_TIMING_KI = 12
DEFAULT_INDEX_THRESHOLD = 28800


def rnd(v):
    return math.floor(v + 0.5)


def q(t):
    return t / 6.0 - math.sin(2.0 * math.pi * t / 3.0) / (4.0 * math.pi)


def code_value(d):
    return 2 * d - 3


def _coefficients():
    c0 = [2 * q(s / 2.0) for s in (0, 1)]
    c1 = [2 * q(1 + s / 2.0) - 1 for s in (0, 1)]
    c2 = [2 * q(2 + s / 2.0) - 1 for s in (0, 1)]
    cos_table = {}
    sin_table = {}
    for index5 in (0, 1):
        m = 4 + index5
        for d0 in range(4):
            for d1 in range(4):
                for d2 in range(4):
                    a0, a1, a2 = code_value(d0), code_value(d1), code_value(d2)
                    for s in (0, 1):
                        psi = (math.pi / 16) * (m * a0 * c0[s] + (9 - m) * a1 * c1[s]
                                                + m * a2 * c2[s])
                        key = (index5, d0, d1, d2, s)
                        cos_table[key] = rnd(31 * math.cos(psi))
                        sin_table[key] = rnd(31 * math.sin(psi))
    return cos_table, sin_table


# Correlator coefficients, keyed (index5, d0, d1, d2, s)
COEF_C, COEF_S = _coefficients()

# Phase projection of state p
PROJ_C = [rnd(31 * math.cos(math.pi * p / 16)) for p in range(32)]
PROJ_S = [rnd(31 * math.sin(math.pi * p / 16)) for p in range(32)]

# Derotator table
COS_TABLE = [rnd(127 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
SIN_TABLE = [rnd(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)]

# Check ranges
assert all(-32 <= v <= 31 for v in list(COEF_C.values()) + list(COEF_S.values()))
assert all(-32 <= v <= 31 for v in PROJ_C + PROJ_S)
assert all(-128 <= v <= 127 for v in COS_TABLE + SIN_TABLE)
