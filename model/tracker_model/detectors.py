"""Gardner timing detector and differential-phase frequency detector."""

from functools import lru_cache

from .arith import asr, fits, sat, signed, wrap

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81)


def unpack_row(row):
    """Return ((I, Q) x 8) for polarization X and Y of a 256-bit row."""
    polarizations = []
    for half in range(2):
        samples = []
        for k in range(8):
            word = (row >> (128 * half + 16 * k)) & 0xFFFF
            samples.append((signed(word & 0xFF, 8), signed(word >> 8, 8)))
        polarizations.append(tuple(samples))
    return tuple(polarizations)


@lru_cache(maxsize=1 << 14)
def history_of(row):
    """Samples 6 and 7 of each polarization, as the history registers keep them."""
    polarizations = unpack_row(row)
    return tuple((pol[6], pol[7]) for pol in polarizations)


ZERO_HISTORY = (((0, 0), (0, 0)), ((0, 0), (0, 0)))


def cordic_angle(x_sum, y_sum):
    assert fits(x_sum, 20) and fits(y_sum, 20)
    if x_sum < 0:
        x, y = -x_sum, -y_sum
        z = 32768 if y_sum >= 0 else -32768
    else:
        x, y, z = x_sum, y_sum, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + asr(y, i), y - asr(x, i), z + angle
        else:
            x, y, z = x - asr(y, i), y + asr(x, i), z - angle
        assert fits(x, 22) and fits(y, 22) and fits(z, 18)
    return signed(wrap(z, 16), 16)


@lru_cache(maxsize=1 << 16)
def detect(history, row, ted_symbols):
    """Errors (t_err, f_err) of one cycle's samples given the history registers."""
    polarizations = unpack_row(row)
    gardner = 0
    x_sum = 0
    y_sum = 0
    for pol, (h6, h7) in zip(polarizations, history):
        on_time = (h6, pol[0], pol[2], pol[4], pol[6])
        middle = (h7, pol[1], pol[3], pol[5])
        for j in range(4):
            current = on_time[j + 1]
            previous = on_time[j]
            if j < ted_symbols:
                gardner += (middle[j][0] * (current[0] - previous[0])
                            + middle[j][1] * (current[1] - previous[1]))
            x_sum += current[0] * previous[0] + current[1] * previous[1]
            y_sum += current[1] * previous[0] - current[0] * previous[1]
    t_err = sat(asr(gardner, 4), 16)
    f_err = cordic_angle(x_sum, y_sum)
    return t_err, f_err
