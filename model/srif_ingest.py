"""Row ingest: measurement beats to staged rows, drops and events."""

SLOTS = 21
SLOTS_S0 = 14
SLOT_WORDS = 18
LAST_COL = 84
MASK24 = (1 << 24) - 1


def slot_location(slot):
    """Return (memory, first word) of a ring slot."""
    if slot < SLOTS_S0:
        return 0, SLOT_WORDS * slot
    return 1, SLOT_WORDS * (slot - SLOTS_S0)


def beat_fields(tdata):
    entries = []
    for i in range(4):
        value = (tdata >> (24 * i)) & MASK24
        if value == 0x800000:
            value = 0x800001
        entries.append(value)
    return {
        "entries": entries,
        "exp": (tdata >> 96) & 0xFF,
        "col": (tdata >> 104) & 0x7F,
        "fs": (tdata >> 111) & 1,
        "fe": (tdata >> 112) & 1,
    }


def row_words(row):
    """Header and 17 data words of a staged row (entries as 24-bit codes)."""
    exp = row["exp"] << 120
    header = exp | (row["first"] << 24) | (row["fs"] << 31) | (row["fe"] << 32) | (row["track"] << 33)
    words = [header]
    for w in range(1, SLOT_WORDS):
        word = exp
        for lane in range(5):
            word |= row["entries"][5 * (w - 1) + lane] << (24 * lane)
        words.append(word)
    return words


class Ingest:
    """Beat-level model of srif_ingest from one core reset on."""

    def __init__(self):
        self.synced = False
        self.row_start = True
        self.row = None
        self.staged = []
        self.format_errors = 0
        self.zero_rows = 0
        self.hunted_beats = 0

    def beat(self, tdata, tuser, tlast):
        f = beat_fields(tdata)
        if self.row is None:
            if not self.synced and not (self.row_start and f["fs"]):
                self.hunted_beats += 1
                self.row_start = bool(tlast)
                return
            self.synced = True
            self.row = {
                "exp": f["exp"], "fs": f["fs"], "fe": f["fe"], "track": tuser & 0xFFFF,
                "entries": [0] * (LAST_COL + 1), "prev": None, "bad": False,
            }
        row = self.row
        if not row["bad"]:
            col = f["col"]
            if col > LAST_COL or (row["prev"] is not None and col < row["prev"] + 4):
                row["bad"] = True
                self.format_errors += 1
            else:
                for i in range(4):
                    if col + i <= LAST_COL:
                        row["entries"][col + i] = f["entries"][i]
        row["prev"] = f["col"]
        if tlast:
            self.row = None
            self.row_start = True
            if row["bad"]:
                return
            nonzero = [k for k in range(LAST_COL) if row["entries"][k] != 0]
            if nonzero:
                row["first"] = nonzero[0]
            else:
                # A zero row is staged only for its flags, with first column 84.
                self.zero_rows += 1
                if not (row["fs"] or row["fe"]):
                    return
                row["first"] = LAST_COL
            self.staged.append(row)


def run(beats):
    """Feed (tdata, tuser, tlast) beats; return the model after the last one."""
    model = Ingest()
    for tdata, tuser, tlast in beats:
        model.beat(tdata, tuser, tlast)
    return model
