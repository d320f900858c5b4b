"""Frame-level reference model of Chachalaca-SRIF."""

from collections import deque
from types import SimpleNamespace

import srif_regs

# OPCODES
OP_KEYFRAME = 1
OP_SOLVE = 2
OP_SOLVE_APPLY = 3

KEYFRAME_SLOTS = 5
ADDR_COMMAND = 0x010

OKAY = srif_regs.OKAY
SLVERR = srif_regs.SLVERR
DECERR = srif_regs.DECERR

# ERROR BITS
ERR_OVERFLOW = 1 << 0
ERR_OPCODE = 1 << 1
ERR_ROW_FORMAT = 1 << 2
ERR_FRAME_ORDER = 1 << 3
ERR_NO_INTERVAL = 1 << 4


class Srif:
    """Event model of the whole block.

    Events are applied in the order given. The ordering rules of the
    interface note make every result independent of cycle timing, so each
    step runs as soon as its inputs are there.
    """

    def __init__(self, num_cells=4, units=None):
        self.num_cells = num_cells
        self.units = units if units is not None else Units(num_cells)
        self.inc = []
        self.reset_cfg()
        self.reset_imu()
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.regs = srif_regs.RegisterFile()
        self.staged = deque()
        self.in_frame = False
        self.keyframes = 0
        self.factor = self.units.new_factor()
        self.ingest = self.units.new_ingest()
        self.preint = self.units.new_preint()

    def reset_cfg(self):
        # Only the AXI4-Lite slave is reset, and the model holds none of it.
        pass

    def reset_imu(self):
        # Samples still in the FIFO are lost; the model holds none.
        pass

    # HOST ACCESS
    def write(self, addr, data, strb=0xF):
        resp = self.regs.write(addr, data, strb)
        if addr == ADDR_COMMAND and resp == OKAY:
            self._advance()
        return resp

    def read(self, addr):
        regs = self.regs
        regs.status = self.status()
        regs.intervals = self.preint.intervals_status()
        regs.delta_data = self.preint.delta_data(register_values(regs))
        return regs.read(addr)

    # STREAMS
    def meas_beat(self, tdata, tuser, tlast):
        for kind, row in self.ingest.beat(tdata, tuser, tlast):
            if kind == "row":
                self.staged.append(row)
            elif kind == "format":
                self.regs.raise_errors(ERR_ROW_FORMAT)
            elif kind == "zero":
                self.regs.zero_rows = (self.regs.zero_rows + 1) & 0xFFFF
        self._advance()

    def meas_row(self, beats):
        for tdata, tuser, tlast in beats:
            self.meas_beat(tdata, tuser, tlast)

    def imu_sample(self, data160):
        self.preint.sample(data160, register_values(self.regs))
        self._advance()

    def inc_beats(self):
        return list(self.inc)

    # ORDER OF WORK
    def _head(self):
        if not self.regs.queue:
            return None
        word = self.regs.queue[0]
        return word & 0xF, (word >> 4) & 0x7

    def _advance(self):
        while True:
            head = self._head()
            solve_ready = head is not None and head[0] != OP_KEYFRAME and not self.in_frame
            if self.staged:
                row = self.staged[0]
                if row.frame_start:
                    if head is not None and head[0] == OP_KEYFRAME:
                        self._keyframe(head[1])
                        self._fold(self.staged.popleft())
                        continue
                    if solve_ready:
                        self._solve(head[0] == OP_SOLVE_APPLY)
                        continue
                    return
                if row.empty:
                    self.staged.popleft()
                    if row.frame_end:
                        self.in_frame = False
                    continue
                if self.in_frame:
                    self._fold(self.staged.popleft())
                    continue
                self.staged.popleft()
                self.regs.raise_errors(ERR_FRAME_ORDER)
                continue
            if solve_ready:
                self._solve(head[0] == OP_SOLVE_APPLY)
                continue
            return

    def _fold(self, row):
        self.in_frame = not row.frame_end
        if row.empty:
            return
        self.factor.fold_row(row)
        self.regs.rows = (self.regs.rows + 1) & 0xFFFFFFFF
        self.regs.last_track = row.track & 0xFFFF

    def _keyframe(self, interval):
        if self.keyframes == KEYFRAME_SLOTS:
            self.factor.move()
            self.keyframes -= 1
        if self.keyframes > 0:
            block = self.preint.block(interval, register_values(self.regs))
            if block is None:
                self.regs.raise_errors(ERR_NO_INTERVAL)
            else:
                self.factor.fold_block(block, self.keyframes - 1)
        self.keyframes += 1
        self.regs.frames = (self.regs.frames + 1) & 0xFFFF
        self._complete()

    def _solve(self, apply):
        self.inc.extend(self.factor.solve(apply))
        self._complete()

    def _complete(self):
        self.regs.queue.pop(0)
        self.regs.completed = (self.regs.completed + 1) & 0xFFFF

    # STATUS
    def status(self):
        """STATUS once every step that can run has run."""
        queued = len(self.regs.queue)
        waiting = bool(self.staged) and self.staged[0].frame_start
        idle = queued == 0 and not self.staged
        return (queued << 5) | (self.keyframes << 8) | (int(waiting) << 11) | (int(idle) << 12)


def register_values(regs):
    """Register fields in the form the unit models take them."""
    stored = regs.stored
    select = stored[0x1C4]
    return {
        "imu_dt": stored[0x100],
        "bias": [stored[0x104 + 4 * i] for i in range(6)],
        "residual": [stored[0x120 + 4 * i] for i in range(15)],
        "residual_exp": stored[0x15C],
        "rot_i": [stored[0x160 + 4 * i] for i in range(9)],
        "delta_sel": (select & 0x7) | (((select >> 8) & 0x1F) << 3),
    }


# UNIT BINDINGS
class IngestPort:
    """Beats in, staged rows and drop events out."""

    def __init__(self):
        import srif_ingest
        self.unit = srif_ingest.Ingest()
        self.last_col = srif_ingest.LAST_COL

    def beat(self, tdata, tuser, tlast):
        unit = self.unit
        errors = unit.format_errors
        zeros = unit.zero_rows
        unit.beat(tdata, tuser, tlast)
        events = [("format", None)] * (unit.format_errors - errors)
        events += [("zero", None)] * (unit.zero_rows - zeros)
        for staged in unit.staged:
            events.append(("row", SimpleNamespace(
                frame_start=bool(staged["fs"]), frame_end=bool(staged["fe"]),
                empty=staged["first"] == self.last_col,
                track=staged["track"], first=staged["first"], exp=staged["exp"],
                entries=list(staged["entries"]), staged=staged)))
        unit.staged = []
        return events


class PreintPort:
    def __init__(self):
        import srif_preint
        self.unit = srif_preint.Preint()

    def sample(self, data160, values):
        self.unit.sample(data160, values)

    def block(self, interval, values):
        return self.unit.block(interval, values)

    def intervals_status(self):
        return self.unit.intervals_status()

    def delta_data(self, values):
        return self.unit.delta_data(values)


class FactorPort:
    """The array and back-substitution on one factor."""

    def __init__(self, num_cells):
        import srif_array
        self.factor = srif_array.Factor(num_cells)

    def fold_row(self, row):
        self.factor.fold_row(row.entries, row.exp, row.first)

    def fold_block(self, words, slot):
        block, exponent = block_from_words(words)
        self.factor.fold_block(block, exponent, slot)

    def move(self):
        self.factor.move()

    def solve(self, apply):
        import srif_backsub
        return srif_backsub.solve(self.factor, apply)


def block_from_words(words):
    """15 x 40 block mantissas and the block exponent from its 120 staging words.

    Block column q is in words 3q to 3q + 2, rows 5w to 5w + 4 in lanes 0 to 4
    of word 3q + w.
    """
    block = [[0] * 40 for _ in range(15)]
    for q in range(40):
        for w in range(3):
            word = words[3 * q + w]
            for lane in range(5):
                block[5 * w + lane][q] = (word >> (24 * lane)) & 0xFFFFFF
    return block, (words[0] >> 120) & 0xFF


class Units:
    def __init__(self, num_cells):
        self.num_cells = num_cells

    def new_factor(self):
        return FactorPort(self.num_cells)

    def new_ingest(self):
        return IngestPort()

    def new_preint(self):
        return PreintPort()
