import os
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
if os.environ.get("MODEL_DIR"):
    sys.path.insert(0, os.environ["MODEL_DIR"])

import srif_model  # noqa: E402


class Log:
    def __init__(self):
        self.events = []


class FakeFactor:
    def __init__(self, log):
        self.log = log

    def fold_row(self, row):
        self.log.events.append(("fold", row.track))

    def fold_block(self, block, slot):
        self.log.events.append(("block", block, slot))

    def move(self):
        self.log.events.append(("move",))

    def solve(self, apply):
        self.log.events.append(("solve", apply))
        return [(apply, 1)]


class FakeIngest:
    def beat(self, tdata, tuser, tlast):
        row = SimpleNamespace(frame_start=bool(tdata & 1), frame_end=bool(tdata & 2), track=tuser,
                              empty=False)
        return [("row", row)]


class FakePreint:
    def sample(self, data, regs):
        pass

    def block(self, interval, regs):
        return None if interval == 5 else interval

    def intervals_status(self):
        return 0

    def delta_data(self, regs):
        return 0


class FakeUnits:
    def __init__(self, log):
        self.log = log

    def new_factor(self):
        return FakeFactor(self.log)

    def new_ingest(self):
        return FakeIngest()

    def new_preint(self):
        return FakePreint()



def make():
    log = Log()
    return srif_model.Srif(units=FakeUnits(log)), log


def row(model, track, start=False, end=False):
    model.meas_beat(int(start) | (int(end) << 1), track, 1)


def check(name, got, want):
    if got != want:
        print(f"FAIL {name}\n  got  {got}\n  want {want}")
        return 1
    print(f"PASS {name}")
    return 0


def main():
    misses = 0

    model, log = make()
    row(model, 1, start=True)
    row(model, 2, end=True)
    misses += check("row_before_command", log.events, [])
    model.write(0x010, 1 | (0 << 8))
    misses += check("command_releases_rows", log.events, [("fold", 1), ("fold", 2)])

    log.events.clear()
    model.write(0x010, 1 | (2 << 8))
    misses += check("command_waits_for_row", log.events, [])
    row(model, 3, start=True)
    misses += check("second_keyframe", log.events, [("block", 2, 0), ("fold", 3)])

    log.events.clear()
    model.write(0x010, 3)
    row(model, 4)
    misses += check("solve_waits_for_frame_end", log.events, [("fold", 4)])
    row(model, 5, end=True)
    row(model, 6, start=True, end=True)
    model.write(0x010, 1 | (1 << 8))
    misses += check("solve_at_frame_end", log.events,
                    [("fold", 4), ("fold", 5), ("solve", True), ("block", 1, 1), ("fold", 6)])

    log.events.clear()
    row(model, 7)
    misses += check("frame_order_drop", (log.events, model.regs.error), ([], srif_model.ERR_FRAME_ORDER))

    log.events.clear()
    for interval in (0, 1, 5, 2):
        model.write(0x010, 1 | (interval << 8))
        row(model, 10 + interval, start=True, end=True)
    misses += check("move_and_no_interval", log.events,
                    [("block", 0, 2), ("fold", 10), ("block", 1, 3), ("fold", 11),
                     ("move",), ("fold", 15), ("move",), ("block", 2, 3), ("fold", 12)])

    registers = [model.read(addr)[0] for addr in (0x008, 0x00C, 0x014, 0x018, 0x01C, 0x020)]
    misses += check("registers", [hex(v) for v in registers],
                    [hex(v) for v in ((5 << 8) | (1 << 12), 0x18, 8 | (8 << 16), 10, 12 | (7 << 16), 1)])

    responses = [model.write(0x010, 1) for _ in range(5)]
    misses += check("queue_full", responses, [0, 0, 0, 0, srif_model.SLVERR])

    model, log = make()
    misses += check("bad_opcode", model.write(0x010, 7), srif_model.SLVERR)

    print("TEST PASSED" if misses == 0 else f"TEST FAILED misses={misses}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
