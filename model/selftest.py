#!/usr/bin/env python3
"""Self-test of the reference model and of the vector check.

    python3 model/selftest.py [--dir tests/cases]
"""

import argparse
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tracker_model.detectors import ZERO_HISTORY, cordic_angle, detect  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def sample(i_value, q_value):
    return (i_value & 0xFF) | (q_value & 0xFF) << 8


def row_of(samples_x, samples_y=()):
    row = 0
    for k, value in enumerate(samples_x):
        row |= value << (16 * k)
    for k, value in enumerate(samples_y):
        row |= value << (128 + 16 * k)
    return row


def detector_checks():
    failures = []

    # all y >= 0 through the rotation: z is the sum of the angle table
    if cordic_angle(0, 0) != 18101:
        failures.append("cordic of (0, 0)")

    # angle against atan2, within the residual of eight steps
    generator = random.Random(3)
    for _ in range(3000):
        x = generator.randrange(-(1 << 19), 1 << 19)
        y = generator.randrange(-(1 << 19), 1 << 19)
        if abs(x) + abs(y) < 4096:
            continue
        exact = math.atan2(y, x) * 32768 / math.pi
        error = (cordic_angle(x, y) - exact + 32768) % 65536 - 32768
        if abs(error) > 100:
            failures.append("cordic of (%d, %d): %d from atan2" % (x, y, error))
            break

    # Gardner: only m(1) = s1 and the step s2 - s0 on polarization X
    row = row_of([sample(4, 0), sample(10, 0), sample(20, 0)])
    t_err, _ = detect(ZERO_HISTORY, row, 4)
    if t_err != 10:
        failures.append("gardner single term: %d, expected 10" % t_err)

    # Gardner: j = 3 is dropped with two or three symbols per clock
    row = row_of([0, 0, 0, 0, 0, sample(0, -8), sample(0, 16)], [])
    full, _ = detect(ZERO_HISTORY, row, 4)
    short, _ = detect(ZERO_HISTORY, row, 3)
    if (full, short) != (-8, 0):
        failures.append("gardner last pair: %d, %d" % (full, short))

    # a constant rotation of pi/2 per symbol on both polarizations
    quarter = [sample(60, 0), 0, sample(0, 60), 0, sample(-60, 0), 0, sample(0, -60), 0]
    history = (((0, -60), (0, 0)), ((0, -60), (0, 0)))
    _, f_err = detect(history, row_of(quarter, quarter), 4)
    if abs(f_err - 16384) > 100:
        failures.append("frequency detector at pi/2: %d" % f_err)
    return failures


def run_check(directory):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_cases.py"), "--dir", directory],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1:]


def corrupt_token(path, line_number, token, xor):
    with open(path) as handle:
        lines = handle.readlines()
    records = [i for i, text in enumerate(lines) if not text.startswith("//")]
    index = records[line_number]
    fields = lines[index].split()
    fields[token] = "%x" % (int(fields[token], 16) ^ xor)
    lines[index] = " ".join(fields) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)


def drop_last_line(path):
    with open(path) as handle:
        lines = handle.readlines()
    with open(path, "w") as handle:
        handle.writelines(lines[:-1])


CORRUPTIONS = [
    ("a command bit of the workload", "top_workload.exp", lambda p: corrupt_token(p, 700, 3, 1 << 30)),
    ("a lock bit of the reset case", "top_reset.exp", lambda p: corrupt_token(p, 600, 4, 0x10)),
    ("a start marker of the back-to-back case", "top_backtoback.stim", lambda p: corrupt_token(p, 90, 5, 4)),
    ("a partition skew", "sc_context.exp", lambda p: corrupt_token(p, 500, 12, 1)),
    ("a register value", "top_gating.regs", lambda p: corrupt_token(p, 2, 1, 1 << 20)),
    ("the sentinel", "sc_stream.stim", drop_last_line),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default=os.path.join(os.path.dirname(HERE), "tests", "cases"))
    args = parser.parse_args()
    failures = detector_checks()
    for failure in failures:
        print("FAIL detector: " + failure)

    status, last = run_check(args.dir)
    print("clean vectors: exit %d %s" % (status, " ".join(last)))
    if status != 0:
        failures.append("the committed vectors do not pass")

    for label, name, corrupt in CORRUPTIONS:
        scratch = tempfile.mkdtemp(prefix="selftest.")
        try:
            for entry in os.listdir(args.dir):
                shutil.copy(os.path.join(args.dir, entry), scratch)
            corrupt(os.path.join(scratch, name))
            status, last = run_check(scratch)
        finally:
            shutil.rmtree(scratch)
        print("corrupted %s: exit %d %s" % (label, status, " ".join(last)))
        if status == 0:
            failures.append("corruption of %s not detected" % label)

    if failures:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
