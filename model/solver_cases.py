"""Writes the solver unit bench's cases into tests/cases/solver from the bit-accurate model.

Each case file holds, one hexadecimal word a line: the 230 words of R and p as the estimator
writes them, shift_a, shift_b, the 20 weights that solve() gives (12 bits each), and the
solver's cycles from start to done. ports.hex holds the store ports of every cycle of a
solve, which are the same for every case.
"""

import random
import sys
from pathlib import Path

import numpy as np

import solver
import solver_schedule
import test_solver

OUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "solver"


def cases():
    generator = np.random.default_rng(2026)
    for index, snr_db in enumerate([5, 12, 20, 40]):
        samples, training = test_solver.paired_burst(generator, snr_db, correlated=index == 3,
                                                     weak_antenna=0.1 if index == 2 else 1.0)
        yield f"burst_{snr_db}db", test_solver.solver_inputs(samples, training)
    draw = random.Random(2026)
    for index in range(3):
        covariance = [draw.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(solver.TRIANGLE)]
        cross = [draw.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(solver.SIZE)]
        yield f"any_input_{index}", (covariance, cross, draw.randint(0, 31), draw.randint(0, 31))
    covariance, cross, shift_a, shift_b = test_solver.solver_inputs(*test_solver.paired_burst(generator, 15))
    yield "zero_cross", (covariance, [0] * solver.SIZE, shift_a, shift_b)


def port_trace():
    """The solver's store ports in every cycle from start to done: bit 17 write, bits 7:0 its
    word, bit 16 read, bits 15:8 its word. The weight stream's writes are the engine's."""
    model = solver_schedule.SolverModel([0] * solver.TRIANGLE, [0] * solver.SIZE, 0, 0)
    model.run()
    lines = []
    for cycle in range(model.done_cycle + 1):
        word = 0
        if cycle in model.store.reads:
            word |= (1 << 16) | (model.store.reads[cycle] << 8)
        if cycle in model.store.writes and cycle < model.stream_start:
            word |= (1 << 17) | model.store.writes[cycle]
        lines.append(f"{word:05x}\n")
    return "".join(lines)


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "ports.hex").write_text(port_trace())
    cycles = solver_schedule.cycles()
    for name, (covariance, cross, shift_a, shift_b) in cases():
        weights = solver.solve(covariance, cross, shift_a, shift_b)
        words = [value & 0xFFFFFFFF for value in list(covariance) + list(cross)]
        words += [shift_a, shift_b] + [value & 0xFFF for value in weights] + [cycles]
        text = "".join(f"{word:08x}\n" for word in words)
        (OUT / f"{name}.hex").write_text(text)
    print(f"{OUT}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
