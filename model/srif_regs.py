"""Register map of the AXI4-Lite slave and the responses it gives."""

OKAY = 0
SLVERR = 2
DECERR = 3

NUM_CELLS = 4
IMU_DT_RESET = 0x10624E     # 1 ms, the 1 kHz sample interval

OPCODES = (1, 2, 3)         # KEYFRAME, SOLVE, SOLVE_APPLY
QUEUE_DEPTH = 4

# (address, name, access, mask of stored bits, reset value)
REGISTERS = [
    (0x000, "ID", "RO", 0xFFFFFFFF, 0x53524946),
    (0x004, "PARAMS", "RO", 0xFFFFFFFF, NUM_CELLS | (84 << 8) | (5 << 16)),
    (0x008, "STATUS", "RO", 0x00001FFF, 0),
    (0x00C, "ERROR", "W1C", 0x0000003F, 0),
    (0x010, "COMMAND", "WO", 0x0000070F, 0),
    (0x014, "COUNTS", "RO", 0xFFFFFFFF, 0),
    (0x018, "ROWS", "RO", 0xFFFFFFFF, 0),
    (0x01C, "TRACK", "RO", 0xFFFFFFFF, 0),
    (0x020, "DROPPED", "RO", 0xFFFFFFFF, 0),
    (0x100, "IMU_DT", "RW", 0x00FFFFFF, IMU_DT_RESET),
]
REGISTERS += [(0x104 + 4 * i, "BIAS%d" % i, "RW", 0x00FFFFFF, 0) for i in range(6)]
REGISTERS += [(0x120 + 4 * i, "RESIDUAL%d" % i, "RW", 0x00FFFFFF, 0) for i in range(15)]
REGISTERS += [(0x15C, "RESIDUAL_EXP", "RW", 0x000000FF, 0)]
REGISTERS += [(0x160 + 4 * i, "ROT_I%d" % i, "RW", 0x00FFFFFF, 0) for i in range(9)]
REGISTERS += [
    (0x1C0, "INTERVALS", "RO", 0xFFFF01FF, 0),
    (0x1C4, "DELTA_SEL", "RW", 0x00001F07, 0),
    (0x1C8, "DELTA_DATA", "RO", 0xFFFFFFFF, 0),
]

BY_ADDRESS = {reg[0]: reg for reg in REGISTERS}
BY_NAME = {reg[1]: reg for reg in REGISTERS}


class RegisterFile:
    """Register file from a core reset on; the inputs are set by the caller."""

    def __init__(self):
        self.stored = {reg[0]: reg[4] for reg in REGISTERS if reg[2] == "RW"}
        self.error = 0
        self.accepted = 0
        self.completed = 0
        self.rows = 0
        self.frames = 0
        self.dropped = 0
        self.zero_rows = 0
        self.status = 0
        self.last_track = 0
        self.intervals = 0
        self.delta_data = 0
        self.queue = []

    def raise_errors(self, mask):
        """err_set pulse: bits 2 and 3 also count a dropped row each."""
        self.error |= mask & 0x3F
        self.dropped = (self.dropped + ((mask >> 2) & 1) + ((mask >> 3) & 1)) & 0xFFFF

    def write(self, addr, data, strb=0xF):
        """Return the response; a good COMMAND write is appended to self.queue."""
        reg = BY_ADDRESS.get(addr)
        if reg is None:
            return DECERR
        _, name, access, mask, _ = reg
        if strb != 0xF or access == "RO":
            return SLVERR
        if access == "W1C":
            self.error &= ~data & 0x3F
            return OKAY
        if name == "COMMAND":
            opcode = data & 0xF
            if opcode not in OPCODES:
                self.error |= 2
                return SLVERR
            if len(self.queue) >= QUEUE_DEPTH:
                self.error |= 1
                return SLVERR
            self.queue.append(opcode | (((data >> 8) & 7) << 4))
            self.accepted = (self.accepted + 1) & 0xFFFF
            return OKAY
        self.stored[addr] = data & mask
        return OKAY

    def read(self, addr):
        """Return (data, response)."""
        reg = BY_ADDRESS.get(addr)
        if reg is None:
            return 0, DECERR
        _, name, access, mask, reset = reg
        if access == "RW":
            return self.stored[addr], OKAY
        values = {
            "ID": reset,
            "PARAMS": reset,
            "STATUS": self.status & mask,
            "ERROR": self.error,
            "COMMAND": 0,
            "COUNTS": self.accepted | (self.completed << 16),
            "ROWS": self.rows,
            "TRACK": self.last_track | (self.frames << 16),
            "DROPPED": self.dropped | (self.zero_rows << 16),
            "INTERVALS": self.intervals & mask,
            "DELTA_DATA": self.delta_data,
        }
        return values[name], OKAY
