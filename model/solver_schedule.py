"""Cycle-level model of the solver on the coefficient store.

The solver keeps its working matrix in the coefficient store, two 16-bit entries to a word,
and runs every entry through the same pipeline as the RTL. This model issues the RTL's
micro-ops cycle by cycle, reads and writes a model of the store with its latencies, and
takes every register value at the cycle the RTL would use it. It gives the solver's cycle
count, the port use of every cycle, and weights that must equal solve() bit for bit.
"""

import sys

import solver
from solver import SIZE, saturate, round_shift, reciprocal_root, scale, normalize

RIGHT_ROW = SIZE
ROWS = SIZE + 1
CROSS_BASE = SIZE * (SIZE + 1) // 2
WEIGHT_BASE = CROSS_BASE

# pipeline, in cycles after a read is issued
DATA_READY = 2       # the wrapper's output register
OPERANDS = 3         # entry register, lane operands
PRODUCT = 4          # lane product register
RESULT = 5           # result, factor and pivot registers are loaded at the end of this cycle
WRITE = 6            # the write is presented to the macro
ROOT_START = 1       # the reciprocal root starts the cycle after the pivot register loads
ROOT_READY = 3       # scale micro-ops may issue this many cycles after the root starts
ROOT_VISIBLE = 6     # the root is in the broadcast register this many cycles after its start
FACTOR_GAP = 4       # the first update of a column waits this long after the first scale
SUM_READY = 5        # the lane sum of a column loads at the end of this cycle after its last read
STREAM_DELAY = 4     # from the last weight to the first weight on the stream


def raw_address(row, column):
    if row == RIGHT_ROW:
        return CROSS_BASE + column
    return row * (row + 1) // 2 + column


def column_words(column):
    return (ROWS - column + 1) // 2


def packed_address(row, column):
    """Word w of column j holds rows j + 2w and j + 2w + 1, at the raw place of (j + w, j)."""
    return raw_address(column + (row - column) // 2, column)


def element(row, column):
    return (row - column) % 2


class Register:
    """Every value a register takes, with the first cycle at which it can be read."""

    def __init__(self, name):
        self.name = name
        self.history = [(-1, 0)]

    def load(self, cycle, value):
        # loaded at the end of cycle, so readable from the next one
        self.history.append((cycle + 1, value))

    def at(self, cycle):
        value = None
        for visible, stored in self.history:
            if visible <= cycle:
                value = stored
        return value


class Store:
    def __init__(self, words):
        self.words = dict(words)
        self.reads = {}
        self.writes = {}

    def read(self, cycle, address):
        assert cycle not in self.reads, f"two reads in cycle {cycle}"
        self.reads[cycle] = address
        return self.words.get(address, 0)

    def write(self, cycle, address, value):
        assert cycle not in self.writes, f"two writes in cycle {cycle}"
        self.writes[cycle] = address
        self.words[address] = value & 0xFFFFFFFF


def pack(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def half(word, which):
    value = (word >> (16 * which)) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


class SolverModel:
    def __init__(self, covariance, cross, shift_a, shift_b, taps=None):
        words = {}
        for index, value in enumerate(list(covariance) + list(cross)):
            words[index] = value & 0xFFFFFFFF
        for index, value in enumerate(taps or []):
            words[CROSS_BASE + SIZE + index] = value & 0xFFFFFFFF
        self.initial = dict(words)
        self.store = Store(words)
        self.shift_a = shift_a
        self.shift_b = shift_b
        self.factor = [Register(f"factor[{row}]") for row in range(ROWS)]
        self.weight = [Register(f"weight[{row}]") for row in range(SIZE)]
        self.root = Register("root")
        # the controller's copies of word 0 and of the column sum, one register each
        self.captured = Register("captured")
        self.sum = Register("sum")
        self.events = {}
        self.issues = []
        self.cycle = 0

    # micro-ops are queued at issue and run their later stages in order of cycle
    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def advance(self, cycles=1):
        for _ in range(cycles):
            for action in self.events.pop(self.cycle, []):
                action()
            self.cycle += 1

    def run_until(self, cycle):
        while self.cycle < cycle:
            self.advance()

    # entry conversion, as the store's word reaches the entry register
    def converted(self, word, row, column, raw):
        if not raw:
            return half(word, element(row, column))
        if row == RIGHT_ROW:
            return saturate(signed32(word) >> self.shift_b, 16)
        value = signed32(word) >> self.shift_a
        if row == column:
            value += solver.DIAGONAL_LOAD
        return saturate(value, 16)

    def issue_read(self, address, kind, rows, column, raw):
        """One micro-op in the current cycle; rows are the entries it carries by element."""
        t = self.cycle
        self.issues.append((t, kind, address, column, tuple(rows)))
        word = {}

        def do_read():
            word["value"] = self.store.read(t, address)

        self.at(t, do_read)
        return t, word

    def scale_op(self, rows, column, raw, last_word):
        address = packed_address(rows[0], column) if not raw else raw_address(rows[0], column)
        t, word = self.issue_read(address, "scale", rows, column, raw)
        results = {}

        def compute():
            root, half_shift = self.root.at(t + OPERANDS)
            for row in rows:
                entry = self.converted(word["value"], row, column, raw)
                if row == column:
                    results[row] = (half_shift << 12) | root
                else:
                    results[row] = scale(entry, root, half_shift)
                    self.factor[row].load(t + RESULT, results[row])

        self.at(t + RESULT, compute)
        self.write_back(t, rows, column, raw, last_word, results)

    def update_op(self, rows, column, raw, last_word, pivot_row):
        address = packed_address(rows[0], column) if not raw else raw_address(rows[0], column)
        t, word = self.issue_read(address, "update", rows, column, raw)
        results = {}

        def compute():
            for row in rows:
                entry = self.converted(word["value"], row, column, raw)
                left = self.factor[row].at(t + OPERANDS)
                right = self.factor[column].at(t + OPERANDS)
                results[row] = saturate(entry - round_shift(left * right, solver.FACTOR_SHIFT), 16)
                if row == pivot_row:
                    self.pivot_at = (t + RESULT, results[row])

        self.at(t + RESULT, compute)
        self.write_back(t, rows, column, raw, last_word, results)
        return t

    def write_back(self, t, rows, column, raw, last_word, results):
        # raw micro-ops carry one entry, and a word is written with its second entry or
        # with the column's last entry
        if raw:
            if element(rows[0], column) == 0:
                self.pending_low = results
                if not last_word:
                    return
            else:
                low = self.pending_low

        def do_write():
            if raw and element(rows[0], column) == 1:
                low_value = low[rows[0] - 1]
                high_value = results[rows[0]]
            elif raw:
                low_value = results[rows[0]]
                high_value = 0
            else:
                low_value = results[rows[0]]
                high_value = results[rows[1]] if len(rows) > 1 else 0
            self.store.write(t + WRITE, packed_address(rows[0], column), pack(low_value, high_value))

        self.at(t + WRITE, do_write)

    def start_root(self, ready_cycle, pivot):
        start = ready_cycle + ROOT_START
        self.root.load(start + ROOT_VISIBLE - 1, reciprocal_root(pivot))
        return start

    def column_rows(self, column, raw):
        rows = list(range(column, ROWS))
        if raw:
            return [[row] for row in rows]
        return [rows[index:index + 2] for index in range(0, len(rows), 2)]

    def factor_phase(self):
        # pivot of column 0, read as a raw entry
        t, word = self.issue_read(raw_address(0, 0), "pivot", [0], 0, True)
        pivot = {}
        self.at(t + RESULT, lambda: pivot.setdefault("value", self.converted(word["value"], 0, 0, True)))
        self.advance()
        self.run_until(t + RESULT + 1)
        root_start = self.start_root(t + RESULT, pivot["value"])
        for column in range(SIZE):
            raw = column == 0
            self.run_until(root_start + ROOT_READY)
            scale_start = self.cycle
            words = self.column_rows(column, raw)
            for index, rows in enumerate(words):
                self.scale_op(rows, column, raw, index == len(words) - 1)
                self.advance()
            if column == SIZE - 1:
                # the back substitution reads the last column only once it is written
                self.run_until(self.cycle - 1 + WRITE + 1)
                break
            if not raw:
                self.run_until(scale_start + FACTOR_GAP)
            first_update = None
            for target in range(column + 1, SIZE):
                words = self.column_rows(target, raw)
                for index, rows in enumerate(words):
                    pivot_row = target if (target == column + 1 and index == 0) else None
                    t = self.update_op(rows, target, raw, index == len(words) - 1, pivot_row)
                    if first_update is None:
                        first_update = t
                    self.advance()
            self.run_until(first_update + RESULT + 1)
            pivot_cycle, pivot_value = self.pivot_at
            assert pivot_cycle == first_update + RESULT
            root_start = self.start_root(pivot_cycle, pivot_value)
        self.factor_end = self.cycle

    # back substitution, one column at a time from the last, words in descending order
    def back_phase(self):
        self.step_state = None
        weights_known = {}
        weight_cycles = {}
        sums = {}
        captured = {}
        steps = {}

        def weight_ready_by(row, cycle):
            return row in weight_cycles and weight_cycles[row] <= cycle

        self.back_start = self.cycle
        lane_sum = {"value": 0}
        for column in range(SIZE - 1, -1, -1):
            words = self.column_rows(column, False)
            order = list(range(len(words) - 1, -1, -1))
            for position, index in enumerate(order):
                rows = words[index]
                needed = [row for row in rows if row >= column + 2 and row < SIZE]
                while True:
                    self.schedule_steps(steps, weight_cycles, sums, captured)
                    if all(self.weight_time_bound(row, weight_cycles, steps) <= self.cycle + OPERANDS
                           for row in needed):
                        break
                    self.advance()
                self.back_op(rows, column, position == 0, index == 0, sums, captured, lane_sum)
                self.advance()
        while 0 not in weight_cycles:
            self.schedule_steps(steps, weight_cycles, sums, captured)
            self.advance()
        self.weights = [self.weight[row].at(weight_cycles[0] + 1) for row in range(SIZE)]
        self.weights_cycle = weight_cycles[0]

    def weight_time_bound(self, row, weight_cycles, steps):
        if row in weight_cycles:
            return weight_cycles[row]
        return 1 << 30

    def back_op(self, rows, column, first, last, sums, captured, lane_sum):
        address = packed_address(rows[0], column)
        t, word = self.issue_read(address, "back", rows, column, False)

        def operands():
            total = 0
            for row in rows:
                entry = half(word["value"], element(row, column))
                if row == column:
                    captured[column] = {"column": column, "root": entry & 0xFFF, "half_shift": (entry >> 12) & 7}
                elif row == column + 1 and row < SIZE:
                    captured.setdefault(column, {})["sub"] = saturate(entry, 12)
                elif row == RIGHT_ROW:
                    total += -(entry << 16)
                elif row < SIZE:
                    weight = self.weight[row].at(t + OPERANDS)
                    assert weight is not None, f"weight {row} not ready for column {column}"
                    total += entry * weight
            if first:
                lane_sum["value"] = total
            else:
                lane_sum["value"] += total
            if last:
                sums[column] = (t + SUM_READY + 1, lane_sum["value"])
                self.captured.load(t + OPERANDS, captured[column])
                self.sum.load(t + SUM_READY, (column, lane_sum["value"]))

        self.at(t + OPERANDS, operands)

    def schedule_steps(self, steps, weight_cycles, sums, captured):
        """Start the controller's step for the next column when its sum and weight allow."""
        column = SIZE - 1 - len(steps)
        if column < 0 or column not in sums:
            return
        previous = weight_cycles.get(column + 1, 0) if column < SIZE - 1 else 0
        if column < SIZE - 1 and column + 1 not in weight_cycles:
            return
        ready, lane_total = sums[column]
        begin = max(ready - 1, previous, self.cycle)
        if begin != self.cycle:
            return
        # The step copies word 0's values in its first cycle and reads the sum in its
        # second, from the one register of each.
        values = self.captured.at(begin)
        sum_column, register_total = self.sum.at(begin + 1)
        assert values["column"] == column and sum_column == column, f"step {column} reads another column"
        assert register_total == lane_total
        sub = values.get("sub", 0) if column < SIZE - 1 else 0
        next_weight = self.weight[column + 1].at(begin) if column < SIZE - 1 else 0
        residual = lane_total
        residual = -residual - sub * next_weight
        mantissa, shift = normalize(residual)
        product = mantissa * values["root"]
        value = saturate(round_shift(product, solver.BACK_SHIFT_BASE - values["half_shift"] - shift),
                         solver.WEIGHT_BITS)
        steps[column] = begin
        self.weight[column].load(begin + 5, value)
        weight_cycles[column] = begin + 6

    def run(self):
        self.advance()
        self.factor_phase()
        self.back_phase()
        # the stream's first weight leaves four cycles after the last weight is known, and
        # done follows the last one
        self.stream_start = self.weights_cycle + STREAM_DELAY
        self.done_cycle = self.stream_start + SIZE
        for index in range(SIZE):
            self.store.write(self.stream_start + index, WEIGHT_BASE + index, 0)
        return solver.block_normalize(self.weights)

    def hazards(self):
        """Reads of a word that is still in flight, and store words touched outside the plan."""
        faults = []
        last_read = {}
        for cycle in sorted(self.store.reads):
            address = self.store.reads[cycle]
            if cycle in self.store.writes and self.store.writes[cycle] == address:
                faults.append(f"cycle {cycle}: read and write of word {address}")
            if address in last_read and cycle - last_read[address] <= WRITE:
                faults.append(f"cycle {cycle}: word {address} read again {cycle - last_read[address]} "
                              "cycles after its last read")
            last_read[address] = cycle
        for cycle, address in self.store.writes.items():
            if address >= CROSS_BASE + SIZE:
                faults.append(f"cycle {cycle}: write of word {address} outside the working matrix")
        return faults


def cycles():
    """Cycles from start to done, which depend on nothing but the schedule."""
    model = SolverModel([0] * solver.TRIANGLE, [0] * SIZE, 0, 0)
    model.run()
    return model.done_cycle


def main():
    model = SolverModel([0] * solver.TRIANGLE, [0] * SIZE, 0, 0)
    model.run()
    reads = len(model.store.reads)
    print(f"factor and forward   {model.factor_end}")
    print(f"back substitution    {model.weights_cycle + 1 - model.factor_end}")
    print(f"weights and done     {model.done_cycle - model.weights_cycle - 1}")
    print(f"total                {model.done_cycle}")
    print(f"store reads          {reads}")
    print(f"store writes         {len(model.store.writes)}")
    for fault in model.hazards():
        print("hazard:", fault)
    return 0


if __name__ == "__main__":
    sys.exit(main())
