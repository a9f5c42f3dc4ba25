"""Periodic QPSK-like sample patterns, two samples per symbol, as 256-bit rows."""

import cmath
import math
import random
from dataclasses import dataclass

PERIOD_ROWS = 64
PERIOD_SYMBOLS = 4 * PERIOD_ROWS
ROLL_OFF = 0.5
PULSE_SPAN = 4


@dataclass(frozen=True)
class Signal:
    """One polarization pair: timing offset in symbols, frequency offset in
    turns per 256 symbols, and the symbol pattern (qpsk, up, down or still)."""
    timing: float
    turns: int
    pattern: str
    seed: int
    amplitude: float = 44.0


def pulse(t):
    if abs(t) < 1e-9:
        return 1.0
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    if abs(denominator) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLL_OFF * t) / denominator


def symbols(signal, polarization):
    generator = random.Random(signal.seed * 2 + polarization)
    point = generator.randrange(4)
    sequence = []
    for _ in range(PERIOD_SYMBOLS):
        if signal.pattern == "qpsk":
            draw = generator.random()
            point += 0 if draw < 0.5 else (1 if draw < 0.75 else 3)
        elif signal.pattern == "up":
            point += 1
        elif signal.pattern == "down":
            point += 3
        point %= 4
        sequence.append(cmath.exp(1j * (math.pi / 4 + math.pi / 2 * point)))
    return sequence


def quantize(value):
    return max(-127, min(127, int(round(value))))


def rows(signal):
    """The 64 rows of one period, as 256-bit integers."""
    sequences = [symbols(signal, 0), symbols(signal, 1)]
    omega = 2.0 * math.pi * signal.turns / PERIOD_SYMBOLS
    result = []
    for row_index in range(PERIOD_ROWS):
        row = 0
        for polarization in range(2):
            sequence = sequences[polarization]
            for k in range(8):
                t = 4 * row_index + k / 2.0
                total = 0j
                base = int(math.floor(t))
                for n in range(base - PULSE_SPAN, base + PULSE_SPAN + 2):
                    total += sequence[n % PERIOD_SYMBOLS] * pulse(t - n - signal.timing)
                total *= signal.amplitude * cmath.exp(1j * omega * t)
                in_phase = quantize(total.real) & 0xFF
                quadrature = quantize(total.imag) & 0xFF
                row |= (in_phase | quadrature << 8) << (128 * polarization + 16 * k)
        result.append(row)
    return result
