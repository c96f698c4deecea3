# Cycle-level schedule of one paired burst, phase by phase, as the engine's RTL runs it.
import sys

import solver_schedule

BASE_ENTRIES = 74
CROSS_ENTRIES = 20
DERIVED_LEVELS = [58, 42, 26, 10]
TAP_ENTRIES = 40
ENERGY_ENTRIES = 4
SYMBOLS = 156
COVARIANCE_POSITIONS = 26

# The solver's schedule is the same at every lane count, and the engine adds the cycle in
# which it passes done on as the equalizer's start. The equalizer's is measured from start
# to done in the engine with soft_ready held at 1.
SOLVER_CYCLES = solver_schedule.cycles() + 1
EQUALIZER_CYCLES = {7: 700, 8: 623, 9: 583, 10: 547}


def ceil_div(a, b):
    return -(-a // b)


def budget(lanes):
    return max(1400 + 33600 // lanes, 4800)


def fill(lanes):
    # four window words, and at least LANES - 3 cycles for the first batch's configuration
    return max(4, lanes - 3) + 1


def drain(lanes):
    # last operand to capture, then one chain word a cycle
    return lanes + 7


def scan(lanes, positions, batches):
    return 1 + fill(lanes) + positions * batches + drain(lanes)


def derived_levels(lanes):
    """Highest level in each derived batch, and the entries in the last one."""
    levels = []
    for level, count in enumerate(DERIVED_LEVELS, start=1):
        levels += [level] * count
    batches = ceil_div(len(levels), lanes)
    highest = [levels[min(lanes * batch + lanes - 1, len(levels) - 1)] for batch in range(batches)]
    last_entries = len(levels) - lanes * (batches - 1)
    return highest, last_entries


def derived(lanes):
    # A batch of level A runs 3A steps (A entering products, A leaving products and A
    # corrections). The next batch's configuration is walked from its second cycle on.
    highest, last_entries = derived_levels(lanes)
    cycles = 1 + lanes + 1
    for level in highest[:-1]:
        cycles += max(lanes + 5, 3 * level + 1)
    cycles += 3 * highest[-1]
    cycles += 8 + max(lanes, last_entries + 3)
    return cycles


def estimate_strong(lanes):
    tap_batches = ceil_div(ENERGY_ENTRIES + TAP_ENTRIES, lanes) - 1
    base_batches = ceil_div(BASE_ENTRIES + CROSS_ENTRIES, lanes)
    return [
        ("estimator start", 1),
        ("energies and first taps", scan(lanes, 52, 1)),
        ("channel taps", scan(lanes, 16, tap_batches)),
        ("tap power and stronger user", 20 + 8),
        ("normalizing shifts", 3),
        ("covariance base and cross-correlation", scan(lanes, COVARIANCE_POSITIONS, base_batches)),
        ("covariance edge corrections", derived(lanes)),
        ("hand-over", 1),
    ]


def estimate_weak(lanes):
    base_batches = ceil_div(BASE_ENTRIES + CROSS_ENTRIES, lanes)
    return [
        ("estimator start", 1),
        ("energies", scan(lanes, 52, 1)),
        ("normalizing shifts", 3),
        ("covariance base and cross-correlation", scan(lanes, COVARIANCE_POSITIONS, base_batches)),
        ("covariance edge corrections", derived(lanes)),
        ("hand-over", 1),
    ]


def burst_schedule(lanes):
    phases = []
    phases += [("stronger: " + name, cycles) for name, cycles in estimate_strong(lanes)]
    phases.append(("stronger: solver", SOLVER_CYCLES))
    phases.append(("stronger: equalizer", EQUALIZER_CYCLES[lanes] + 2))
    phases.append(("cancellation", 1 + SYMBOLS + 4 + 1))
    phases += [("weaker: " + name, cycles) for name, cycles in estimate_weak(lanes)]
    phases.append(("weaker: solver", SOLVER_CYCLES))
    phases.append(("weaker: equalizer", EQUALIZER_CYCLES[lanes] + 2))
    return phases


def burst_cycles(lanes):
    return sum(cycles for _, cycles in burst_schedule(lanes))


def main(argv):
    lane_counts = [int(value) for value in argv[1:]] or [7, 8, 10]
    for lanes in lane_counts:
        print(f"LANES = {lanes}")
        for name, cycles in burst_schedule(lanes):
            print(f"  {name:48s} {cycles:6d}")
        total = burst_cycles(lanes)
        print(f"  {'burst':48s} {total:6d}   budget {budget(lanes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
