"""Cycle model of tracker_sc, one subcarrier partition, at its ports."""

import random
from dataclasses import dataclass

from .arith import asr, sat, signed, wrap
from .detectors import ZERO_HISTORY, detect, history_of

CMD_NONE = 0
CMD_START = 1
CMD_END = 2
CMD_FLUSH = 3

LEAVES = 128


@dataclass
class PartitionConfig:
    dif_kp: int = 6
    dif_kt: int = 8
    dif_kf: int = 8
    skew_shift: int = 4
    lock_thresh: int = 0x100
    lock_count: int = 0x20


@dataclass
class PartitionInputs:
    rst: int = 0
    smp_valid: int = 0
    smp_row: int = 0
    ctx_cmd: int = CMD_NONE
    ctx_leaf: int = 0
    mst_valid: int = 0
    mst_leaf: int = 0
    cfg: PartitionConfig = None


@dataclass
class PartitionOutputs:
    err_valid: int = 0
    err_leaf: int = 0
    err_timing: int = 0
    err_freq: int = 0
    dif_valid: int = 0
    dif_leaf: int = 0
    dif_delay: int = 0
    dif_freq: int = 0
    sts_symbols: int = 0
    sts_lock: int = 0
    sts_skew: int = 0


@dataclass
class Stage:
    valid: int = 0
    tag: int = 0
    cmd: int = CMD_NONE
    t_err: int = 0
    f_err: int = 0


ZERO_WORD = (0, 0, 0, 0)


def pack_word(word):
    dt, df, skew, lock = word
    return wrap(dt, 20) | wrap(df, 20) << 20 | wrap(skew, 16) << 40 | lock << 56


def unpack_word(bits):
    return (signed(bits, 20), signed(bits >> 20, 20),
            signed(bits >> 40, 16), (bits >> 56) & 0xFF)


class Partition:
    def __init__(self, ted_symbols=4, seed=1):
        self.ted_symbols = ted_symbols
        # SRAM contents are undefined at power-up, so start from random words
        generator = random.Random(seed)
        self.sram = [generator.getrandbits(64) for _ in range(LEAVES)]
        self.events = {}
        self.reset()

    def reset(self):
        self.flags = [0] * LEAVES
        self.s0_valid = 0
        self.s0_row = 0
        self.history = ZERO_HISTORY
        self.in_live = 0
        self.in_leaf = 0
        self.stages = [Stage() for _ in range(6)]
        self.symbols = 0
        self.mst_valid = 0
        self.mst_leaf = 0
        self.read_valid = 0
        self.read_word = ZERO_WORD
        self.staged = ZERO_WORD
        self.loaded = 0
        self.leaf = 0
        self.word = ZERO_WORD
        self.updated = 0
        self.updated_leaf = 0
        self.updated_t = 0
        self.updated_f = 0
        self.out = PartitionOutputs()

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def outputs(self):
        return self.out

    def edge(self, inp):
        if inp.rst:
            self.reset()
            return
        cfg = inp.cfg
        stages = self.stages

        # output registers, from the state after the last loop-stage edge
        old = self.out
        out = PartitionOutputs()
        out.err_valid = self.updated
        if self.updated:
            out.err_leaf = self.updated_leaf
            out.err_timing = self.updated_t
            out.err_freq = self.updated_f
        else:
            out.err_leaf = old.err_leaf
            out.err_timing = old.err_timing
            out.err_freq = old.err_freq
        dt, df, skew, lock = self.word
        p_t = asr(self.updated_t, cfg.dif_kp) if self.updated else 0
        p_f = asr(self.updated_f, cfg.dif_kp) if self.updated else 0
        out.dif_valid = self.loaded
        out.dif_leaf = self.leaf
        out.dif_delay = sat(asr(dt, 4) + p_t, 16)
        out.dif_freq = sat(asr(df, 4) + p_f, 16)
        out.sts_lock = int(bool(self.loaded) and lock >= cfg.lock_count)
        out.sts_skew = skew

        # loop stage: effective leaf
        last = stages[5]
        newer = any(stage.cmd in (CMD_START, CMD_FLUSH) for stage in stages[1:5])
        loaded, leaf, word = self.loaded, self.leaf, self.word
        save = None
        if last.cmd == CMD_START and not newer:
            if loaded and leaf == last.tag:
                self.count("keep")
            else:
                if loaded:
                    save = (leaf, word)
                loaded, leaf, word = 1, last.tag, self.staged
                self.count("swap")
        elif last.cmd == CMD_START:
            self.count("supersede")
            if all(stage.cmd != CMD_START for stage in stages[1:5]):
                self.count("supersede_flush")
        elif last.cmd == CMD_FLUSH:
            if loaded:
                save = (leaf, word)
            loaded = 0
            self.count("flush")

        # skew against the master, then the error update
        dt, df, skew, lock = word
        if self.mst_valid and loaded and self.mst_leaf == leaf:
            difference = asr(dt, 4) - skew
            skew = signed(wrap(skew + asr(difference, cfg.skew_shift), 16), 16)
            self.count("skew")
        updated = int(bool(last.valid) and bool(loaded) and last.tag == leaf)
        if updated:
            dt = sat(dt + asr(last.t_err, cfg.dif_kt), 20)
            df = sat(df + asr(last.f_err, cfg.dif_kf), 20)
            if abs(last.t_err) < cfg.lock_thresh and abs(last.f_err) < cfg.lock_thresh:
                lock = min(lock + 1, 255)
            else:
                lock = 0
        elif last.valid:
            self.count("dropped")
        word = (dt, df, skew, lock)

        # SRAM: save at a swap or flush, read ahead for a start at stage 1
        read = stages[1].cmd == CMD_START
        assert not (read and save is not None), "SRAM read ahead meets a save"
        if read:
            address = stages[1].tag
            self.count("read")
            new_read = unpack_word(self.sram[address]) if self.flags[address] else ZERO_WORD
        if save is not None:
            self.sram[save[0]] = pack_word(save[1])
            self.flags[save[0]] = 1
            self.count("save")
        if self.read_valid:
            self.staged = self.read_word
        self.read_valid = int(read)
        if read:
            self.read_word = new_read

        # stage 1 from S0 and the context command
        if inp.ctx_cmd == CMD_START:
            tag, live = inp.ctx_leaf, 1
            self.in_live, self.in_leaf = 1, inp.ctx_leaf
        elif inp.ctx_cmd in (CMD_END, CMD_FLUSH):
            tag, live = self.in_leaf, 0
            self.in_live = 0
        else:
            tag, live = self.in_leaf, self.in_live
        t_err, f_err = detect(self.history, self.s0_row, self.ted_symbols)
        first = Stage(int(bool(self.s0_valid) and bool(live)), tag, inp.ctx_cmd, t_err, f_err)
        if self.s0_valid:
            self.history = history_of(self.s0_row)
        # the symbol counter is itself the output register
        if stages[1].valid:
            self.symbols = (self.symbols + 4) & 0xFFFFFFFF
        out.sts_symbols = self.symbols

        self.stages = [None, first] + stages[1:5]
        self.loaded, self.leaf, self.word = loaded, leaf, word
        self.updated = updated
        self.updated_leaf = last.tag
        self.updated_t = last.t_err
        self.updated_f = last.f_err
        self.mst_valid = inp.mst_valid
        self.mst_leaf = inp.mst_leaf
        self.s0_valid = inp.smp_valid
        self.s0_row = inp.smp_row
        self.out = out
