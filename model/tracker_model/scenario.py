"""Stimulus builders and runners for top-level and partition-level cases."""

from dataclasses import dataclass, field

from .partition import CMD_NONE, Partition, PartitionConfig, PartitionInputs
from .signals import PERIOD_ROWS
from .top import SUBCARRIERS, Top, TopInputs

WRITE_WINDOW = 20
NOMINAL_DELAY = 10
REGISTER_ADDRESSES = ([0x000, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020]
                      + [0x040 + 4 * s for s in range(SUBCARRIERS)]
                      + [0x060 + 4 * s for s in range(SUBCARRIERS)])


class RowTable:
    """Row 0 is zero; each signal owns PERIOD_ROWS consecutive rows."""

    def __init__(self, signals):
        self.values = [0]
        self.base = {}
        from .signals import rows
        for name, signal in signals:
            self.base[name] = len(self.values)
            self.values.extend(rows(signal))

    def index(self, name, phase):
        if name is None:
            return 0
        return self.base[name] + phase % PERIOD_ROWS


@dataclass
class TopCycle:
    valid: int = 0
    rows: list = field(default_factory=lambda: [0] * SUBCARRIERS)
    markers: list = field(default_factory=lambda: [None] * SUBCARRIERS)
    reset: bool = False
    write: tuple = None


class TopScenario:
    def __init__(self, table, length):
        self.table = table
        self.cycles = [TopCycle() for _ in range(length)]
        self.cycles[0].reset = True
        self.notes = []

    def extend(self, length):
        while len(self.cycles) < length:
            self.cycles.append(TopCycle())

    def samples(self, subcarrier, first, count, signal, phase=0, valid=True):
        self.extend(first + count)
        for offset in range(count):
            cycle = self.cycles[first + offset]
            cycle.rows[subcarrier] = self.table.index(signal, phase + offset)
            if valid:
                cycle.valid |= 1 << subcarrier
            else:
                cycle.valid &= ~(1 << subcarrier)

    def marker(self, subcarrier, cycle, start, leaf=0):
        self.extend(cycle + 1)
        slot = self.cycles[cycle].markers
        assert slot[subcarrier] is None, "two markers on one subcarrier in one cycle"
        slot[subcarrier] = (int(start), leaf if start else 0)

    def burst(self, subcarrier, leaf, first, count, signal, phase=0, end=True):
        self.marker(subcarrier, first, True, leaf)
        self.samples(subcarrier, first, count, signal, phase)
        if end:
            self.marker(subcarrier, first + count, False)

    def write(self, cycle, address, data):
        self.extend(cycle + 1)
        assert self.cycles[cycle].write is None
        self.cycles[cycle].write = (address, data)

    def reset(self, cycle):
        self.extend(cycle + 1)
        self.cycles[cycle].reset = True

    def inputs(self, index):
        cycle = self.cycles[index]
        inp = TopInputs()
        inp.smp_valid = cycle.valid
        inp.rows = [self.table.values[r] for r in cycle.rows]
        for s, marker in enumerate(cycle.markers):
            if marker is not None:
                inp.mrk_valid |= 1 << s
                inp.mrk_start |= marker[0] << s
                inp.mrk_leaf[s] = marker[1]
        return inp


def run_top(scenario, delays=None, ted_symbols=4, settle=64):
    """Run a scenario; delays maps the line of each write to its effect delay."""
    top = Top(ted_symbols)
    pending = {}
    outputs = []
    segment_cycles = []
    for line, cycle in enumerate(scenario.cycles):
        if cycle.reset and line > 0:
            top.reset()
            pending = {}
        if cycle.write is not None:
            delay = NOMINAL_DELAY if delays is None else delays.get(line, NOMINAL_DELAY)
            pending.setdefault(line + delay, []).append(cycle.write)
        segment_cycles.append(top.cycle)
        outputs.append(top.outputs())
        top.step(scenario.inputs(line))
        for address, data in pending.pop(line + 1, []):
            top.write(address, data)
    assert not pending, "a configuration write falls after the last line"

    # stable end state, then the snapshot the bench takes
    idle = TopInputs()
    for _ in range(settle):
        top.step(idle)
    top.write(0x004, 1)
    registers = [(a, top.read(a)) for a in REGISTER_ADDRESSES]
    for _ in range(settle):
        top.step(idle)
    top.write(0x004, 1)
    later = [(a, top.read(a)) for a in REGISTER_ADDRESSES]
    assert [r for r in registers if r[0] != 0x020] == [r for r in later if r[0] != 0x020], \
        "registers still move at the end of the case"
    return outputs, registers, segment_cycles, top


@dataclass
class PartitionCycle:
    rst: int = 0
    valid: int = 0
    row: int = 0
    cmd: int = CMD_NONE
    leaf: int = 0
    mst_valid: int = 0
    mst_leaf: int = 0
    cfg: PartitionConfig = None


class PartitionScenario:
    def __init__(self, table, length):
        self.table = table
        self.config = PartitionConfig()
        self.cycles = []
        self.extend(length)

    def extend(self, length):
        while len(self.cycles) < length:
            self.cycles.append(PartitionCycle(cfg=self.config))

    def configure(self, first, **fields):
        """Change configuration from cycle first onward."""
        for cycle in self.cycles[first:]:
            values = dict(cycle.cfg.__dict__)
            values.update(fields)
            cycle.cfg = PartitionConfig(**values)
        values = dict(self.config.__dict__)
        values.update(fields)
        self.config = PartitionConfig(**values)

    def samples(self, first, count, signal, phase=0, valid=True):
        self.extend(first + count)
        for offset in range(count):
            cycle = self.cycles[first + offset]
            cycle.row = self.table.index(signal, phase + offset)
            cycle.valid = int(valid)

    def command(self, cycle, cmd, leaf=0):
        self.extend(cycle + 1)
        assert self.cycles[cycle].cmd == CMD_NONE
        self.cycles[cycle].cmd = cmd
        self.cycles[cycle].leaf = leaf

    def master(self, cycle, leaf):
        self.extend(cycle + 1)
        self.cycles[cycle].mst_valid = 1
        self.cycles[cycle].mst_leaf = leaf

    def reset(self, first, count=2):
        self.extend(first + count)
        for cycle in self.cycles[first:first + count]:
            cycle.rst = 1


def run_partition(scenario, ted_symbols=4):
    partition = Partition(ted_symbols, seed=11)
    outputs = []
    for cycle in scenario.cycles:
        outputs.append(partition.outputs())
        partition.edge(PartitionInputs(cycle.rst, cycle.valid, scenario.table.values[cycle.row],
                                       cycle.cmd, cycle.leaf, cycle.mst_valid, cycle.mst_leaf,
                                       cycle.cfg))
    return outputs, partition
