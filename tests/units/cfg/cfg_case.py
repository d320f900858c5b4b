"""Access script with expected responses for the configuration unit testbench."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import srif_regs  # noqa: E402

BAD_ADDRESSES = [0x024, 0x0FC, 0x11C, 0x184, 0x188, 0x18C, 0x190, 0x1BC, 0x1CC, 0x200, 0x400, 0xFFFC, 0x102, 0x001, 0x1C9]


def generate(path, seed, steps):
    rng = random.Random(seed)
    regs = srif_regs.RegisterFile()
    lines = []

    def inputs():
        regs.status = rng.getrandbits(13)
        regs.last_track = rng.getrandbits(16)
        regs.intervals = rng.getrandbits(32)
        regs.delta_data = rng.getrandbits(32)
        lines.append("IN %x %x %x %x" % (regs.status, regs.last_track, regs.intervals, regs.delta_data))

    def write(addr, data, strb=0xF):
        before = len(regs.queue)
        resp = regs.write(addr, data, strb)
        command = regs.queue[-1] if len(regs.queue) > before else 0x80
        lines.append("W %x %x %x %x %x" % (addr, data, strb, resp, command))

    def read(addr):
        data, resp = regs.read(addr)
        lines.append("R %x %x %x" % (addr, data, resp))

    addresses = [reg[0] for reg in srif_regs.REGISTERS]
    rw = [reg[0] for reg in srif_regs.REGISTERS if reg[2] == "RW"]
    inputs()
    for addr in addresses:
        read(addr)
    for _ in range(steps):
        pick = rng.random()
        if pick < 0.25:
            write(rng.choice(rw), rng.getrandbits(32))
        elif pick < 0.45:
            read(rng.choice(addresses))
        elif pick < 0.55:
            write(0x010, rng.choice([1, 2, 3, 1, 0, 4, 15]) | (rng.getrandbits(3) << 8) | (rng.getrandbits(4) << 12))
        elif pick < 0.60:
            count = rng.randrange(0, 4)
            del regs.queue[:count]
            lines.append("DRAIN %x" % count)
        elif pick < 0.65:
            addr = rng.choice(BAD_ADDRESSES)
            if rng.random() < 0.5:
                write(addr, rng.getrandbits(32))
            else:
                read(addr)
        elif pick < 0.70:
            write(rng.choice(addresses), rng.getrandbits(32), rng.choice([0x0, 0x1, 0x7, 0xE, 0x8]))
        elif pick < 0.75:
            write(rng.choice([reg[0] for reg in srif_regs.REGISTERS if reg[2] == "RO"]), rng.getrandbits(32))
        elif pick < 0.80:
            mask = rng.getrandbits(6)
            regs.raise_errors(mask)
            lines.append("ERR %x" % mask)
        elif pick < 0.84:
            write(0x00C, rng.getrandbits(5))
        elif pick < 0.88:
            regs.completed = (regs.completed + 1) & 0xFFFF
            regs.rows = (regs.rows + 1) & 0xFFFFFFFF
            regs.frames = (regs.frames + 1) & 0xFFFF
            regs.zero_rows = (regs.zero_rows + 1) & 0xFFFF
            lines.append("EV")
        elif pick < 0.92:
            inputs()
        else:
            addr = rng.choice(rw)
            data = rng.getrandbits(32)
            resp = regs.write(addr, data)
            rdata, rresp = regs.read(addr)
            lines.append("WR %x %x %x %x %x" % (addr, data, resp, rdata, rresp))
    for addr in addresses:
        read(addr)
    lines.append("END")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    generate(sys.argv[1], int(sys.argv[2]), int(sys.argv[3]))
