from srif_arith import (HH_ENTRIES, block_column, from_bits, givens, hh_params, hh_row_shift, row_headroom,
                        hh_update, hh_write, rotate, to_bits)

ROWS = 84
COLUMNS = 85
NUM_CELLS = 4
BANK_WORDS = 256
KEYFRAME_STATES = 15
CALIB_FIRST = 75
BLOCK_COLUMNS = 40
PIVOT_LIMIT = 82


# BANK PACKING

def bank_columns(bank, row, num_cells=NUM_CELLS):
    """Columns k >= row held by a bank, in increasing order."""
    return [k for k in range(row, COLUMNS) if k % num_cells == bank]


def words_of(bank, row, num_cells=NUM_CELLS):
    """Bank words taken by a factor row."""
    return (len(bank_columns(bank, row, num_cells)) + 4) // 5


def base(bank, row, num_cells=NUM_CELLS):
    """First word of a factor row in a bank."""
    return sum(words_of(bank, i, num_cells) for i in range(row))


def word_lane(j, k, num_cells=NUM_CELLS):
    """(bank, word, lane) of R(j, k)."""
    bank = k % num_cells
    index = bank_columns(bank, j, num_cells).index(k)
    return bank, base(bank, j, num_cells) + index // 5, index % 5


def move_steps(row, num_cells=NUM_CELLS):
    """Steps of a move for destination row r: the widest bank's word count."""
    widest = (COLUMNS - row + num_cells - 1) // num_cells
    return (widest + 4) // 5


def ring_target(cell, num_cells=NUM_CELLS):
    """Cell that receives the move ring output of a cell: (cell - 15) mod N."""
    return (cell - KEYFRAME_STATES) % num_cells


class Factor:
    """R rows 0 to 83 as signed mantissas, z in column 84, one exponent per row."""

    def __init__(self, num_cells=NUM_CELLS):
        self.num_cells = num_cells
        self.clear()

    # CLEAR
    def clear(self):
        self.r = [[0] * COLUMNS for _ in range(ROWS)]
        self.exp = [0] * ROWS
        self.block_cut = False
        self.block_rows = [0] * HH_ENTRIES

    # ROW FOLD
    def fold_row(self, entries, exponent, first, trace=None):
        """Fold one staged row (85 mantissas at one exponent) from pivot first on.

        Mantissas may be given as 24-bit fields or signed values. A rotation
        moves the row's x entries to the exponent e_x_new of its packet. trace,
        when a list, receives one record per broadcast packet: the start packet
        and then every pivot, with the Givens result and the pivot pair that
        follows it, as the cells see them. Returns the final x and its exponent.
        """
        x = [from_bits(v, 24) for v in entries]
        e_x = from_bits(exponent, 8)
        if trace is not None:
            trace.append({"op": "start", "pivot": first,
                          "pair": self._pair(first, x, e_x)})
        for j in range(first, ROWS):
            coef = givens(self.r[j][j], self.exp[j], x[j], e_x, row_headroom(x, e_x),
                          row_headroom(self.r[j], self.exp[j]))
            if coef["op"] == "rotate":
                for k in range(j + 1, COLUMNS):
                    self.r[j][k], x[k] = rotate(coef, self.r[j][k], x[k])
                self.r[j][j] = coef["diag"]
                self.exp[j] = coef["e_new"]
                x[j] = 0
                e_x = coef["e_x_new"]
            if trace is not None:
                pair = self._pair(j + 1, x, e_x) if j <= PIVOT_LIMIT else None
                trace.append({"op": coef["op"], "pivot": j, "coef": coef, "pair": pair})
        return x, e_x

    def _pair(self, j, x, e_x):
        return {"pivot": j, "diag": self.r[j][j], "diag_exp": self.exp[j],
                "x": x[j], "x_exp": e_x}

    # BLOCK FOLD
    def fold_block(self, block, e_b, slot, trace=None):
        """Fold the IMU block (15 rows by 40 block columns, all at exponent e_b).

        Block column q is R column block_column(q, slot). Every block row takes
        e_b at the first pivot and keeps its own exponent from then on. For each
        pivot column 0 to 38 that is not skipped, hh_params picks the pivot
        row, the measuring pass runs hh_update over every later block column
        and keeps the bit length of each row's largest w_i, each row's
        exponent steps by hh_row_shift, and the update pass writes
        hh_write(w_i, delta_i). The pivot row takes the new diagonal and
        exponent; its other entries keep their mantissas, since the factor is
        zero there. Returns the block columns as the cells leave them in S1 (a
        pivot column keeps its values from before its own pivot) and sets
        block_rows to the final row exponents. A cut by the exponent range
        sets block_cut. trace, when a list, gets one record per pivot column.
        """
        b = [[from_bits(block[i][q], 24) for q in range(BLOCK_COLUMNS)] for i in range(HH_ENTRIES)]
        e_rows = [from_bits(e_b, 8)] * HH_ENTRIES
        columns = [block_column(q, slot) for q in range(BLOCK_COLUMNS)]
        for q in range(BLOCK_COLUMNS - 1):
            j = columns[q]
            params = hh_params(self.r[j][j], self.exp[j], [b[i][q] for i in range(HH_ENTRIES)], e_rows,
                               row_headroom(self.r[j], self.exp[j]))
            record = {"pivot": q, "row": j, "params": params, "diag_in": self.r[j][j],
                      "exp_in": self.exp[j], "e_rows_in": list(e_rows)}
            if trace is not None:
                trace.append(record)
            if params["op"] == "skip":
                continue
            results = {}
            for later in range(q + 1, BLOCK_COLUMNS):
                k = columns[later]
                results[later] = hh_update(params, self.r[j][k], [b[i][later] for i in range(HH_ENTRIES)])

            # Measuring pass
            lengths_by_column = {columns[later]: [abs(w).bit_length() for w in wide]
                                 for later, (_, wide, _) in results.items()}
            lengths = [max(column[i] for column in lengths_by_column.values())
                       for i in range(HH_ENTRIES)]
            e_rows = list(params["e_rows"])
            deltas = []
            for i in range(HH_ENTRIES):
                delta, cut = hh_row_shift(lengths[i], e_rows[i])
                self.block_cut |= cut
                deltas.append(delta)
                e_rows[i] += delta

            # Update pass
            for later, (r_new, wide, _) in results.items():
                self.r[j][columns[later]] = r_new
                for i in range(HH_ENTRIES):
                    b[i][later] = hh_write(wide[i], deltas[i])
            self.r[j][j] = params["diag"]
            self.exp[j] = params["e_new"]
            record.update({"lengths_by_column": lengths_by_column, "lengths": lengths,
                           "deltas": deltas, "e_rows_out": list(e_rows),
                           "g_exponents": {columns[later]: h for later, (_, _, h) in results.items()}})
        self.block_rows = e_rows
        return b

    # MOVE
    def marginalize(self):
        """Drop the oldest keyframe: rows and columns 15 to 74 move down by 15."""
        new_r = [[0] * COLUMNS for _ in range(ROWS)]
        new_exp = [0] * ROWS
        for row in range(CALIB_FIRST - KEYFRAME_STATES):
            source = row + KEYFRAME_STATES
            for k in range(row, COLUMNS):
                if k < CALIB_FIRST - KEYFRAME_STATES:
                    new_r[row][k] = self.r[source][k + KEYFRAME_STATES]
                elif k >= CALIB_FIRST:
                    new_r[row][k] = self.r[source][k]
            new_exp[row] = self.exp[source]
        for row in range(CALIB_FIRST, ROWS):
            new_r[row] = list(self.r[row])
            new_exp[row] = self.exp[row]
        self.r = new_r
        self.exp = new_exp

    move = marginalize

    # BANK IMAGES
    def bank_images(self):
        """256 words of every bank as integers, unused lanes and words zero."""
        images = []
        for bank in range(self.num_cells):
            words = [0] * BANK_WORDS
            address = 0
            for j in range(ROWS):
                columns = bank_columns(bank, j, self.num_cells)
                for w in range((len(columns) + 4) // 5):
                    word = to_bits(self.exp[j], 8) << 120
                    for lane, k in enumerate(columns[5 * w:5 * w + 5]):
                        word |= to_bits(self.r[j][k], 24) << (24 * lane)
                    words[address] = word
                    address += 1
            images.append(words)
        return images

    def load_images(self, images):
        """Set R and the exponents from bank images (inverse of bank_images)."""
        self.clear()
        for bank in range(self.num_cells):
            for j in range(ROWS):
                columns = bank_columns(bank, j, self.num_cells)
                start = base(bank, j, self.num_cells)
                for index, k in enumerate(columns):
                    word = images[bank][start + index // 5]
                    self.r[j][k] = from_bits(word >> (24 * (index % 5)), 24)
                    self.exp[j] = from_bits(word >> 120, 8)


def coefficient_lanes(coef):
    """Broadcast data of a rotate packet: cR, sR, cX, sX, new diagonal."""
    values = [coef["cR"], coef["sR"], coef["cX"], coef["sX"], coef["diag"]]
    word = 0
    for lane, value in enumerate(values):
        word |= to_bits(value, 24) << (24 * lane)
    return word


__all__ = ["Factor", "base", "bank_columns", "word_lane", "words_of", "move_steps",
           "ring_target", "coefficient_lanes"]
