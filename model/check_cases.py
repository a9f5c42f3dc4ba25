#!/usr/bin/env python3
"""Replay tests/cases through the reference model and compare.

    python3 model/check_cases.py [--dir tests/cases] [--regen]
"""

import argparse
import filecmp
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tracker_model.partition import Partition, PartitionConfig, PartitionInputs  # noqa: E402
from tracker_model.scenario import NOMINAL_DELAY, REGISTER_ADDRESSES  # noqa: E402
from tracker_model.top import SUBCARRIERS, Top, TopInputs  # noqa: E402
from tracker_model import vectors  # noqa: E402

TOP_CASES = ["workload", "markers", "multi", "backtoback", "latency", "gating", "reset", "consecutive"]
SC_CASES = ["stream", "context", "reset", "consecutive"]


def read_rows(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            if not text.startswith("//"):
                rows.append(int(text, 16))
    return rows


def unpack(value, width, count):
    return [(value >> (width * index)) & ((1 << width) - 1) for index in range(count)]


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        if self.failures <= 20:
            print("MISMATCH " + message)


def check_top(directory, name, rows, report, ted):
    stimulus = vectors.read_records(os.path.join(directory, "top_%s.stim" % name),
                                    vectors.TOP_STIM_TOKENS)
    expected = vectors.read_records(os.path.join(directory, "top_%s.exp" % name),
                                    vectors.TOP_EXP_TOKENS)
    if len(stimulus) != len(expected):
        report.fail("top_%s: %d stimulus and %d expected records" % (name, len(stimulus), len(expected)))
        return
    # other power-up SRAM contents than the generator's, which the valid flags must hide
    top = Top(ted, seed=99)
    pending = {}
    for record, wanted in zip(stimulus, expected):
        line, cycle, control = record[0], record[1], record[2]
        if control & 1 and line > 0:
            top.reset()
            pending = {}
        if control & 2:
            pending.setdefault(line + NOMINAL_DELAY, []).append((record[15], record[16]))
        if wanted[0] != line or top.cycle != cycle:
            report.fail("top_%s line %d: numbering (cycle %d, model %d)" % (name, line, cycle, top.cycle))
        got = vectors.top_output_tokens(top.outputs())
        fields = list(zip(got, wanted[2:], (24, 24, 1, 19)))
        for s in range(SUBCARRIERS):
            if not (wanted[1] >> s) & 1:
                continue
            for index, (mine, theirs, width) in enumerate(fields):
                if unpack(mine, width, SUBCARRIERS)[s] != unpack(theirs, width, SUBCARRIERS)[s]:
                    report.fail("top_%s line %d subcarrier %d field %d: expected %x, model %x"
                                % (name, line, s, index, unpack(theirs, width, SUBCARRIERS)[s],
                                   unpack(mine, width, SUBCARRIERS)[s]))
        inp = TopInputs()
        inp.smp_valid = record[3]
        inp.mrk_valid = record[4]
        inp.mrk_start = record[5]
        inp.mrk_leaf = unpack(record[6], 7, SUBCARRIERS)
        inp.rows = [rows[index] for index in record[7:15]]
        top.step(inp)
        for address, data in pending.pop(line + 1, []):
            top.write(address, data)
    if pending:
        report.fail("top_%s: configuration write after the last line" % name)

    registers = vectors.read_records(os.path.join(directory, "top_%s.regs" % name), 3)
    for _ in range(64):
        top.step(TopInputs())
    top.write(0x004, 1)
    if [r[0] for r in registers] != REGISTER_ADDRESSES:
        report.fail("top_%s: register list differs" % name)
    for address, value, mask in registers:
        if (top.read(address) ^ value) & mask:
            report.fail("top_%s register %x: expected %x, model %x" % (name, address, value, top.read(address)))


def check_sc(directory, name, rows, report, ted):
    stimulus = vectors.read_records(os.path.join(directory, "sc_%s.stim" % name),
                                    vectors.SC_STIM_TOKENS)
    expected = vectors.read_records(os.path.join(directory, "sc_%s.exp" % name),
                                    vectors.SC_EXP_TOKENS)
    if len(stimulus) != len(expected):
        report.fail("sc_%s: record counts differ" % name)
        return
    partition = Partition(ted, seed=5)
    for record, wanted in zip(stimulus, expected):
        got = vectors.sc_output_tokens(partition.outputs())
        if wanted[1] and got != wanted[2:]:
            report.fail("sc_%s line %d: expected %s, model %s"
                        % (name, record[0], " ".join("%x" % v for v in wanted[2:]),
                           " ".join("%x" % v for v in got)))
        cfg = PartitionConfig(*record[8:14])
        partition.edge(PartitionInputs(record[1], record[2], rows[record[3]], record[4], record[5],
                                       record[6], record[7], cfg))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--regen", action="store_true")
    args = parser.parse_args()

    report = Report()
    try:
        ted = vectors.package_ted_symbols(root)
        rows = read_rows(os.path.join(args.dir, "rows.hex"))
        for name in TOP_CASES:
            check_top(args.dir, name, rows, report, ted)
        for name in SC_CASES:
            check_sc(args.dir, name, rows, report, ted)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2

    if args.regen:
        scratch = tempfile.mkdtemp(prefix="cases.")
        generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
        if os.system("%s %s --out %s" % (sys.executable, generator, scratch)) != 0:
            print("ERROR generator failed")
            return 2
        names = sorted(os.listdir(scratch))
        if sorted(n for n in os.listdir(args.dir)) != names:
            report.fail("file list differs from a fresh generation")
        for name in names:
            path = os.path.join(args.dir, name)
            if not os.path.exists(path) or not filecmp.cmp(path, os.path.join(scratch, name), shallow=False):
                report.fail("%s differs from a fresh generation" % name)

    if report.failures:
        print("CHECK FAIL: %d mismatches" % report.failures)
        return 1
    print("CHECK PASS: %d top and %d partition cases" % (len(TOP_CASES), len(SC_CASES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
