"""Writing and reading the vector files in tests/cases."""

import os
import re

from .arith import wrap
from .top import SUBCARRIERS

SENTINEL = 0xFFFFFFFF
TOP_STIM_TOKENS = 17
TOP_EXP_TOKENS = 6
SC_STIM_TOKENS = 14
SC_EXP_TOKENS = 13


def line_of(tokens):
    return " ".join("%x" % value for value in tokens) + "\n"


def pack(values, width):
    total = 0
    for index, value in enumerate(values):
        total |= wrap(value, width) << (width * index)
    return total


def top_stim_records(scenario, segment_cycles):
    records = []
    for line, cycle in enumerate(scenario.cycles):
        control = int(cycle.reset) | (2 if cycle.write is not None else 0)
        valid = start = 0
        leaves = [0] * SUBCARRIERS
        for s, marker in enumerate(cycle.markers):
            if marker is not None:
                valid |= 1 << s
                start |= marker[0] << s
                leaves[s] = marker[1]
        address, data = cycle.write if cycle.write is not None else (0, 0)
        records.append([line, segment_cycles[line], control, cycle.valid, valid, start,
                        pack(leaves, 7)] + list(cycle.rows) + [address, data])
    records.append([SENTINEL] + [0] * (TOP_STIM_TOKENS - 1))
    return records


def top_output_tokens(out):
    return [pack(out.cmd_delay, 24), pack(out.cmd_freq, 24), pack(out.crx_lock, 1),
            pack(out.crx_freq, 19)]


def top_exp_records(outputs, masks):
    records = []
    for line, (out, mask) in enumerate(zip(outputs, masks)):
        records.append([line, mask] + top_output_tokens(out))
    records.append([SENTINEL] + [0] * (TOP_EXP_TOKENS - 1))
    return records


def sc_stim_records(scenario):
    records = []
    for line, cycle in enumerate(scenario.cycles):
        cfg = cycle.cfg
        records.append([line, cycle.rst, cycle.valid, cycle.row, cycle.cmd, cycle.leaf,
                        cycle.mst_valid, cycle.mst_leaf, cfg.dif_kp, cfg.dif_kt, cfg.dif_kf,
                        cfg.skew_shift, cfg.lock_thresh, cfg.lock_count])
    records.append([SENTINEL] + [0] * (SC_STIM_TOKENS - 1))
    return records


def sc_output_tokens(out):
    return [out.err_valid, out.err_leaf, wrap(out.err_timing, 16), wrap(out.err_freq, 16),
            out.dif_valid, out.dif_leaf, wrap(out.dif_delay, 16), wrap(out.dif_freq, 16),
            out.sts_symbols, out.sts_lock, wrap(out.sts_skew, 16)]


def sc_exp_records(scenario, outputs):
    records = []
    reset_seen = False
    for line, out in enumerate(outputs):
        records.append([line, int(reset_seen)] + sc_output_tokens(out))
        reset_seen = reset_seen or bool(scenario.cycles[line].rst)
    records.append([SENTINEL] + [0] * (SC_EXP_TOKENS - 1))
    return records


def write_file(path, header, records):
    with open(path, "w") as handle:
        for text in header:
            handle.write("// " + text + "\n")
        for record in records:
            handle.write(line_of(record))


def read_records(path, tokens):
    records = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("//"):
                continue
            fields = text.split()
            if len(fields) != tokens:
                raise ValueError("%s:%d: %d tokens, expected %d" % (path, number, len(fields), tokens))
            records.append([int(field, 16) for field in fields])
    if not records or records[-1][0] != SENTINEL:
        raise ValueError("%s: no sentinel record" % path)
    return records[:-1]


def package_ted_symbols(root):
    """TED_SYMBOLS as the RTL package sets it."""
    path = os.path.join(root, "rtl", "pkg", "tracker_pkg.sv")
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+TED_SYMBOLS\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise ValueError("%s: no TED_SYMBOLS" % path)
    value = int(match.group(1))
    if not 2 <= value <= 4:
        raise ValueError("%s: TED_SYMBOLS %d outside 2 to 4" % (path, value))
    return value
