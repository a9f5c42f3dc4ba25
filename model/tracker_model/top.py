"""Cycle model of tracker_top in the dsp domain, at its ports and registers."""

import random
from dataclasses import dataclass, field

from .arith import asr, sat, signed, wrap
from .partition import (CMD_END, CMD_FLUSH, CMD_NONE, CMD_START, LEAVES, Partition,
                        PartitionConfig, PartitionInputs)

SUBCARRIERS = 8
ON, FLUSH, OFF, OPENING = range(4)
SCALE = (0, 32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096)
BLOCK_ID = 0x59545201


@dataclass
class TopConfig:
    sc_enable: int = 0xFF
    mst_kp: int = 4
    mst_ki: int = 8
    mst_ratio: int = 6
    gear_max: int = 4
    gear_len: int = 0x40
    dif_kp: int = 6
    dif_kt: int = 8
    dif_kf: int = 8
    skew_shift: int = 4
    lock_thresh: int = 0x100
    lock_count: int = 0x20

    def partition(self):
        return PartitionConfig(self.dif_kp, self.dif_kt, self.dif_kf, self.skew_shift,
                               self.lock_thresh, self.lock_count)


@dataclass
class TopInputs:
    smp_valid: int = 0
    rows: list = field(default_factory=lambda: [0] * SUBCARRIERS)
    mrk_valid: int = 0
    mrk_start: int = 0
    mrk_leaf: list = field(default_factory=lambda: [0] * SUBCARRIERS)


@dataclass
class TopOutputs:
    cmd_delay: list
    cmd_freq: list
    crx_lock: list
    crx_freq: list


def pack_master(word):
    phase, freq, gear, count = word
    return phase | wrap(freq, 24) << 24 | gear << 60 | count << 48


def unpack_master(bits):
    return (bits & 0xFFFFFF, signed(bits >> 24, 24), (bits >> 60) & 0xF, (bits >> 48) & 0xFFF)


def bit(value, index):
    return (value >> index) & 1


class Top:
    def __init__(self, ted_symbols=4, seed=7):
        generator = random.Random(seed)
        # SRAM contents are undefined at power-up, so start from random words
        self.master_sram = [generator.getrandbits(64) for _ in range(LEAVES)]
        self.partitions = [Partition(ted_symbols, seed * 100 + s) for s in range(SUBCARRIERS)]
        self.events = {}
        self.reset()

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def reset(self):
        self.cfg = TopConfig()
        self.cycle = 0
        self.master_flags = [0] * LEAVES
        for partition in self.partitions:
            partition.reset()
        self.marker_valid = 0
        self.marker_start = 0
        self.marker_leaf = [0] * SUBCARRIERS
        self.gate_state = [ON] * SUBCARRIERS
        self.gate_count = [0] * SUBCARRIERS
        self.gate_enable = [1] * SUBCARRIERS
        self.flush_pending = [0] * SUBCARRIERS
        self.sc_live = [0] * SUBCARRIERS
        self.sc_leaf = [0] * SUBCARRIERS
        self.slot_busy = [0] * SUBCARRIERS
        self.slot_leaf = [0] * SUBCARRIERS
        self.acc_t = [0] * SUBCARRIERS
        self.acc_f = [0] * SUBCARRIERS
        self.read_stage = None
        self.read_word = 0
        self.m1_stage = None
        self.write_stage = None
        self.delay1 = None
        self.delay2 = None
        self.held_phase = [0] * SUBCARRIERS
        self.held_freq = [0] * SUBCARRIERS
        self.sum_delay = [0] * SUBCARRIERS
        self.sum_freq = [0] * SUBCARRIERS
        self.lock_early = [0] * SUBCARRIERS
        self.cmd_delay = [0] * SUBCARRIERS
        self.cmd_freq = [0] * SUBCARRIERS
        self.crx_lock = [0] * SUBCARRIERS
        self.crx_freq = [0] * SUBCARRIERS
        self.cycle_snap = 0
        self.symbol_snap = [0] * SUBCARRIERS
        self.services = []

    # registers
    def write(self, address, data):
        cfg = self.cfg
        if address == 0x004:
            if data & 1:
                self.cycle_snap = self.cycle
                self.symbol_snap = [p.outputs().sts_symbols for p in self.partitions]
        elif address == 0x008:
            cfg.sc_enable = data & 0xFF
        elif address == 0x010:
            cfg.mst_kp = data & 0x1F
            cfg.mst_ki = (data >> 8) & 0x1F
            cfg.mst_ratio = (data >> 16) & 0x1F
            cfg.gear_max = (data >> 24) & 0xF
        elif address == 0x014:
            cfg.gear_len = data & 0xFFF
        elif address == 0x018:
            cfg.dif_kp = data & 0xF
            cfg.dif_kt = (data >> 4) & 0xF
            cfg.dif_kf = (data >> 8) & 0xF
            cfg.skew_shift = (data >> 12) & 0xF
        elif address == 0x01C:
            cfg.lock_thresh = data & 0xFFF
            cfg.lock_count = (data >> 16) & 0xFF

    def read(self, address):
        cfg = self.cfg
        outs = [p.outputs() for p in self.partitions]
        if address == 0x000:
            return BLOCK_ID
        if address == 0x008:
            return cfg.sc_enable
        if address == 0x00C:
            enables = sum(self.gate_enable[s] << s for s in range(SUBCARRIERS))
            on = sum(int(self.gate_state[s] == ON) << s for s in range(SUBCARRIERS))
            live = sum(self.sc_live[s] << s for s in range(SUBCARRIERS))
            return enables | on << 8 | live << 16
        if address == 0x010:
            return cfg.mst_kp | cfg.mst_ki << 8 | cfg.mst_ratio << 16 | cfg.gear_max << 24
        if address == 0x014:
            return cfg.gear_len
        if address == 0x018:
            return cfg.dif_kp | cfg.dif_kt << 4 | cfg.dif_kf << 8 | cfg.skew_shift << 12
        if address == 0x01C:
            return cfg.lock_thresh | cfg.lock_count << 16
        if address == 0x020:
            return self.cycle_snap
        if 0x040 <= address < 0x060:
            return self.symbol_snap[(address - 0x040) // 4]
        if 0x060 <= address < 0x080:
            out = outs[(address - 0x060) // 4]
            return (wrap(out.sts_skew, 16) | out.dif_leaf << 16 | out.dif_valid << 23
                    | out.sts_lock << 24)
        return 0

    def outputs(self):
        return TopOutputs(list(self.cmd_delay), list(self.cmd_freq),
                          list(self.crx_lock), list(self.crx_freq))

    # one dsp cycle, ending with its edge
    def step(self, inp):
        cfg = self.cfg
        cur = self.cycle % 8
        outs = [p.outputs() for p in self.partitions]

        # marker acceptance and gate state
        on = [self.gate_state[s] == ON for s in range(SUBCARRIERS)]
        disable = [on[s] and not bit(cfg.sc_enable, s) for s in range(SUBCARRIERS)]
        accepted = [bool(bit(self.marker_valid, s)) and on[s] and bool(bit(cfg.sc_enable, s))
                    for s in range(SUBCARRIERS)]
        start = [accepted[s] and bool(bit(self.marker_start, s)) for s in range(SUBCARRIERS)]
        ctx_cmd = []
        for s in range(SUBCARRIERS):
            if accepted[s]:
                ctx_cmd.append(CMD_START if start[s] else CMD_END)
            elif self.flush_pending[s]:
                ctx_cmd.append(CMD_FLUSH)
            else:
                ctx_cmd.append(CMD_NONE)
        if sum(start) == SUBCARRIERS:
            self.count("eight_starts")

        # subcarrier state after the markers
        live_next = list(self.sc_live)
        leaf_next = list(self.sc_leaf)
        for s in range(SUBCARRIERS):
            if disable[s]:
                live_next[s] = 0
            elif accepted[s]:
                live_next[s] = int(start[s])
                if start[s]:
                    leaf_next[s] = self.marker_leaf[s]
        live_leaves = {leaf_next[s] for s in range(SUBCARRIERS) if live_next[s]}

        # slot allocation
        kept = [bool(self.slot_busy[k]) and self.slot_leaf[k] in live_leaves
                for k in range(SUBCARRIERS)]
        kept_leaves = {self.slot_leaf[k] for k in range(SUBCARRIERS) if kept[k]}
        requests = []
        for s in range(SUBCARRIERS):
            if not start[s]:
                continue
            leaf = self.marker_leaf[s]
            if leaf in kept_leaves:
                continue
            if any(start[lower] and self.marker_leaf[lower] == leaf for lower in range(s)):
                continue
            requests.append(leaf)
        free = [(cur + offset) % 8 for offset in range(8) if not kept[(cur + offset) % 8]]
        assert len(requests) <= len(free), "more live leaves than slots"
        busy_next = [int(k) for k in kept]
        slot_leaf_next = list(self.slot_leaf)
        bypass = None
        for leaf, slot in zip(requests, free):
            busy_next[slot] = 1
            slot_leaf_next[slot] = leaf
            if slot == cur:
                bypass = leaf
        if bypass is not None:
            served = bypass
            self.count("bypass")
        elif self.slot_busy[cur]:
            served = self.slot_leaf[cur]
        else:
            served = None
        if served is not None:
            self.services.append((self.cycle, served))

        # error combiner
        taken = [served is not None and bool(self.sc_live[s]) and self.sc_leaf[s] == served
                 for s in range(SUBCARRIERS)]
        acc_t_next = list(self.acc_t)
        acc_f_next = list(self.acc_f)
        for s in range(SUBCARRIERS):
            ok = (bool(outs[s].err_valid) and on[s] and bool(self.sc_live[s])
                  and outs[s].err_leaf == self.sc_leaf[s])
            error_t = outs[s].err_timing if ok else 0
            error_f = outs[s].err_freq if ok else 0
            if accepted[s] or disable[s]:
                acc_t_next[s] = 0
                acc_f_next[s] = 0
            elif taken[s]:
                acc_t_next[s] = error_t
                acc_f_next[s] = error_f
            else:
                acc_t_next[s] = signed(wrap(self.acc_t[s] + error_t, 20), 20)
                acc_f_next[s] = signed(wrap(self.acc_f[s] + error_f, 20), 20)
        if served is not None:
            sum_t = sum(self.acc_t[s] for s in range(SUBCARRIERS) if taken[s])
            sum_f = sum(self.acc_f[s] for s in range(SUBCARRIERS) if taken[s])
            read_next = (served, self.master_flags[served], sum_t, sum_f, sum(taken))
            read_word_next = self.master_sram[served]
        else:
            read_next = None
            read_word_next = self.read_word

        # master M1
        m1_next = None
        if self.read_stage is not None:
            leaf, flag, sum_t, sum_f, count = self.read_stage
            e_t = sat(asr(sum_t * SCALE[count], 18), 16)
            e_f = sat(asr(sum_f * SCALE[count], 18), 16)
            word = unpack_master(self.read_word) if flag else (0, 0, 0, cfg.gear_len)
            m1_next = (leaf, word, e_t, e_f)

        # master M2, forwarding and NCO
        write_next = None
        if self.m1_stage is not None:
            leaf, word, e_t, e_f = self.m1_stage
            for distance, stage in ((1, self.write_stage), (2, self.delay1), (3, self.delay2)):
                if stage is not None and stage[0] == leaf:
                    word = stage[1]
                    self.count("forward%d" % distance)
                    break
            phase, freq, gear, countdown = word
            kp = min(cfg.mst_kp + gear, 31)
            ki = min(cfg.mst_ki + gear, 31)
            freq_new = sat(freq + asr(e_f * 256, ki), 24)
            phase_new = wrap(phase + asr(freq, cfg.mst_ratio) + asr(e_t * 256, kp), 24)
            if countdown > 0:
                countdown -= 1
            elif gear < cfg.gear_max:
                gear += 1
                countdown = cfg.gear_len
            write_next = (leaf, (phase_new, freq_new, gear, countdown))

        # write stage
        write = self.write_stage
        if write is not None:
            self.master_sram[write[0]] = pack_master(write[1])
            self.master_flags[write[0]] = 1

        # command builder
        for s in range(SUBCARRIERS):
            phase, freq = self.held_phase[s], self.held_freq[s]
            if write is not None and self.sc_live[s] and self.sc_leaf[s] == write[0]:
                phase, freq = write[1][0], write[1][1]
            if not on[s]:
                continue
            self.cmd_delay[s] = self.sum_delay[s]
            self.cmd_freq[s] = self.sum_freq[s]
            self.crx_freq[s] = self.sum_freq[s] >> 5
            self.crx_lock[s] = self.lock_early[s]
            self.held_phase[s], self.held_freq[s] = phase, freq
            self.sum_delay[s] = wrap(phase + outs[s].dif_delay, 24)
            self.sum_freq[s] = wrap(freq + outs[s].dif_freq, 24)
            self.lock_early[s] = outs[s].sts_lock

        # partitions, clocked while their gate is open
        part_cfg = cfg.partition()
        for s in range(SUBCARRIERS):
            if not self.gate_enable[s]:
                continue
            self.partitions[s].edge(PartitionInputs(
                0, bit(inp.smp_valid, s), inp.rows[s], ctx_cmd[s],
                self.marker_leaf[s] if accepted[s] else 0,
                int(write is not None), write[0] if write is not None else 0, part_cfg))

        # gate state machines
        for s in range(SUBCARRIERS):
            state = self.gate_state[s]
            self.flush_pending[s] = 0
            if state == ON:
                if disable[s]:
                    self.gate_state[s] = FLUSH
                    self.gate_count[s] = 15
                    self.flush_pending[s] = 1
                    self.count("disable")
            elif state == FLUSH:
                if self.gate_count[s] == 0:
                    self.gate_enable[s] = 0
                    self.gate_state[s] = OFF
                else:
                    self.gate_count[s] -= 1
            elif state == OFF:
                if bit(cfg.sc_enable, s):
                    self.gate_enable[s] = 1
                    self.gate_count[s] = 3
                    self.gate_state[s] = OPENING
                    self.count("enable")
            else:
                if self.gate_count[s] == 0:
                    self.gate_state[s] = ON
                else:
                    self.gate_count[s] -= 1
            if bit(self.marker_valid, s) and not accepted[s]:
                self.count("ignored")

        self.sc_live, self.sc_leaf = live_next, leaf_next
        self.slot_busy, self.slot_leaf = busy_next, slot_leaf_next
        self.acc_t, self.acc_f = acc_t_next, acc_f_next
        self.read_stage, self.read_word = read_next, read_word_next
        self.m1_stage = m1_next
        self.delay2 = self.delay1
        self.delay1 = self.write_stage
        self.write_stage = write_next
        self.marker_valid = inp.mrk_valid
        self.marker_start = inp.mrk_start
        self.marker_leaf = list(inp.mrk_leaf)
        self.cycle += 1
