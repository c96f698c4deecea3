"""Writes the top-level testbench's vector files into tests/cases."""

import argparse
import os

import numpy as np

import bursts
from top import BURST_EGRESS_WORDS, BURST_WORDS, CARRIERS, COUNTERS, ENGINES, TopModel, Tables

COMMAND = "python3 model/scenarios.py"

# sequencer operations, as decoded by tb/vamos_canceller_tb.sv
OP_END = 0x00
OP_WAIT = 0x01
OP_STROBE = 0x02
OP_WAIT_INGRESS = 0x03
OP_WAIT_EGRESS = 0x04
OP_TABLES = 0x05
OP_COMMIT = 0x06
OP_WAIT_COMMIT = 0x07
OP_EGRESS = 0x08
OP_INGRESS = 0x09
OP_CORE_RESET = 0x0A
OP_HRESET = 0x0B
OP_STATUS = 0x0C
OP_SNAPSHOT = 0x0D
OP_COUNTER = 0x0E
OP_FIGURES = 0x0F
OP_AHB_PROTOCOL = 0x10
OP_WAIT_UNTIL = 0x11
OP_DEADLINE = 0x12
OP_THROUGHPUT = 0x13
OP_CLEAR_CORE_RESET = 0x14
OP_WRITE = 0x15
OP_READ = 0x16
OP_WAIT_READY = 0x17
OP_LIMIT = 0x18
OP_POLL = 0x19
OP_CHECK_EGRESS = 0x1A
# from release 1.3 on
OP_ENGINE_STATUS = 0x1B

# ENGINE_STATUS steps of OP_ENGINE_STATUS
ENGINE_STATUS_RULES = 0
ENGINE_STATUS_HRESET = 1
ENGINE_STATUS_CORE_RESET = 2
ENGINE_STATUS_SNAPSHOT = 3

# ingress entry kinds
ENTRY_WORD = 0x0
ENTRY_SLOT = 0x1
ENTRY_EPOCH = 0x2
ENTRY_END = 0xF

# STATUS bits
COMMIT_PENDING = 1 << 0
COPY_BUSY = 1 << 1
COMMITTED_VALID = 1 << 2
TABLES_READY = 1 << 3
CORE_RESET = 1 << 4
SNAPSHOT_PENDING = 1 << 5
SNAPSHOT_VALID = 1 << 6

# register addresses
ADDRESS_ID = 0x000
ADDRESS_CAPABILITY = 0x004
ADDRESS_COMMIT = 0x008
ADDRESS_SNAPSHOT = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_ENGINE_STATUS = 0x060
ADDRESS_TRAINING = 0x100
ADDRESS_PAIRING = 0x200

OKAY = 0
ERROR = 1

SLOT_CYCLES = 80769
QUIET_WORDS = 16
SEQUENCE_WORDS = ([bursts.sequence_word(bits) for bits in bursts.TRAINING_SET_1]
                  + [bursts.sequence_word(bits) for bits in bursts.TRAINING_SET_2])


def base_tables(rng, unpaired=()):
    """Set 1 and set 2 in the training table, each carrier paired on one code."""
    codes = rng.integers(0, 8, CARRIERS)
    pairing = [(0 if carrier in unpaired else 1, int(code), 8 + int(code))
               for carrier, code in enumerate(codes)]
    return Tables(SEQUENCE_WORDS, pairing)


def shifted_tables(tables, shift, unpaired=()):
    """Another version: every carrier moves to another code, and set 2 is rotated."""
    training = SEQUENCE_WORDS[:8] + SEQUENCE_WORDS[8:][shift:] + SEQUENCE_WORDS[8:][:shift]
    pairing = []
    for carrier, (valid, user_0, user_1) in enumerate(tables.pairing):
        valid = 0 if carrier in unpaired else 1
        pairing.append((valid, (user_0 + shift) % 8, 8 + (user_1 - 8 + shift) % 8))
    return Tables(training, pairing)


class Scenario:
    """One bench run: its sequencer program, ingress stream and expected egress."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = TopModel()
        self.program = []
        self.ingress_entries = []
        self.versions = []
        self.slot = 0
        self.burst_seed = seed * 1000

    def op(self, code, argument=0):
        assert 0 <= argument < (1 << 56)
        self.program.append((code << 56) | argument)

    # AHB and control

    def tables(self, tables):
        self.versions.append(tables)
        self.op(OP_TABLES, len(self.versions) - 1)
        self.model.write_shadow(tables)

    def commit(self):
        self.op(OP_COMMIT)
        self.model.commit()

    def strobe(self):
        self.slot += 1
        self.op(OP_STROBE)
        return self.model.strobe()

    def commit_at_next_strobe(self, tables, at=None):
        self.tables(tables)
        self.commit()
        if at is None:
            self.op(OP_WAIT, 40)
        else:
            self.op(OP_WAIT_UNTIL, at)
        taken = self.strobe()
        assert taken
        self.op(OP_WAIT_COMMIT)

    def status(self, mask, value):
        self.op(OP_STATUS, (mask << 8) | value)

    def poll(self, bit, value):
        """Reads STATUS until the bit has the value."""
        self.op(OP_POLL, (value << 8) | bit.bit_length() - 1)

    def drain(self):
        """Waits for every egress word of the current epoch so far."""
        self.op(OP_WAIT_EGRESS, len(self.model.epochs[-1]))

    def write(self, address, data, response=OKAY):
        self.op(OP_WRITE, (response << 44) | (address << 32) | data)

    def read(self, address, data):
        self.op(OP_READ, (address << 32) | data)

    def counters(self, exact=True):
        """Snapshot, then each counter against the model.

        BURST_CYCLES_MAX is 0 while no engine has had a job since the core reset. Once a
        burst has completed it is at least 58, since an engine stays busy while it sends
        its 58 soft words, one a cycle at most.
        """
        self.op(OP_SNAPSHOT)
        counts = self.model.counters
        for index, name in enumerate(COUNTERS):
            if name == "burst_cycles":
                low = BURST_EGRESS_WORDS if counts["completed"] else 0
                high = 0xFFFF if counts["accepted"] else 0
            else:
                low = high = counts[name]
            if name == "padded":
                high += self.model.padded_unsure
            self.op(OP_COUNTER, (index << 48) | (low << 24) | high)

    def core_reset(self, assert_permille, cycles, release_permille):
        self.op(OP_CORE_RESET, (assert_permille << 32) | (cycles << 16) | release_permille)
        self.model.core_reset()
        self.ingress_entries.append(ENTRY_EPOCH << 60)

    def hreset(self, assert_permille, cycles, sweep=0, okay_from=0, copy_ended=False):
        """hresetn alone, then either the first-cycle accesses or a sweep of shadow writes.

        A sweep writes from the first address phase after the release. The first write
        must get ERROR, and from okay_from on (when not 0) every write must be taken.
        """
        self.op(OP_HRESET, (okay_from << 40) | (sweep << 32) | (assert_permille << 16)
                | cycles)
        self.model.hreset(copy_ended)

    def engine_status(self, step=ENGINE_STATUS_SNAPSHOT):
        """The ERROR rules, or a snapshot after which ENGINE_STATUS must read 0."""
        self.op(OP_ENGINE_STATUS, step)

    def engine_status_hreset(self, id_first):
        """hresetn alone, with ENGINE_STATUS or ID read in the first address phase."""
        self.op(OP_ENGINE_STATUS, (int(id_first) << 8) | ENGINE_STATUS_HRESET)
        self.model.hreset()

    def engine_status_core_reset(self, id_first, held):
        """core_rst_n alone, with a first-cycle read that gets OKAY while a snapshot is held."""
        self.op(OP_ENGINE_STATUS, (int(held) << 9) | (int(id_first) << 8) | ENGINE_STATUS_CORE_RESET)
        self.model.core_reset()
        self.ingress_entries.append(ENTRY_EPOCH << 60)

    # ingress

    def burst(self, carrier, tables=None, length=BURST_WORDS, surplus=0, mismatch=(),
              samples=None, slot=None, **options):
        """Queue one burst of the current slot, or a late one of an earlier slot."""
        if samples is None:
            samples = self.burst_samples(carrier, tables, **options)
        parity = (self.slot if slot is None else slot) % 2
        words = []
        for index in range(length + surplus):
            row = samples[index % BURST_WORDS]
            tag = carrier if index not in mismatch else (carrier + 9) % 64
            if index == 0:
                tag |= 0x80
            tag |= parity << 6
            words.append((bursts.sample_word(row), tag))
        self.words(words)
        return samples

    def burst_samples(self, carrier, tables, **options):
        self.burst_seed += 1
        code = None
        if tables is not None and carrier < CARRIERS:
            code = tables.pairing[carrier][1] % 8
        return bursts.paired_burst(self.burst_seed, tsc=code, **options)["samples"]

    def words(self, words):
        for data, tag in words:
            self.ingress_entries.append((ENTRY_WORD << 60) | (tag << 48) | data)
            self.model.ingress(data, tag)

    def epoch_words(self):
        """Ingress words queued since the last core reset."""
        count = 0
        for entry in reversed(self.ingress_entries):
            if entry >> 60 == ENTRY_EPOCH:
                break
            count += entry >> 60 == ENTRY_WORD
        return count

    def slot_mark(self):
        """The ingress driver waits for the current slot's strobe before going on."""
        self.ingress_entries.append((ENTRY_SLOT << 60) | self.slot)

    def orphans(self, count, carrier=5):
        parity = self.slot % 2
        self.words([(int(self.rng.integers(0, 1 << 48)), (parity << 6) | carrier)
                    for _ in range(count)])

    # output

    def write_files(self, directory):
        header = f"// generated by model/scenarios.py ({COMMAND}), run {self.name}\n"
        self.op(OP_END)
        self.ingress_entries.append(ENTRY_END << 60)
        files = {
            "program": [f"{entry:016x}" for entry in self.program],
            "ingress": [f"{entry:016x}" for entry in self.ingress_entries],
            "egress": [],
            "tables": [],
        }
        for number, epoch in enumerate(self.model.epochs):
            if number:
                files["egress"].append(f"{2 << 36:010x}")
            files["egress"].extend(f"{word:010x}" for word in epoch)
        files["egress"].append(f"{0xF << 36:010x}")
        for tables in self.versions:
            files["tables"].extend(f"{value:08x}" for value in tables.registers())
        if not files["tables"]:
            files["tables"].append(f"{0:08x}")
        for kind, lines in files.items():
            path = os.path.join(directory, f"{self.name}.{kind}.hex")
            with open(path, "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines) + "\n")


def bring_up(scenario, tables, at=None):
    scenario.op(OP_WAIT_READY)
    scenario.poll(TABLES_READY, 1)
    scenario.status(COMMIT_PENDING | COMMITTED_VALID | TABLES_READY | CORE_RESET,
                    TABLES_READY | CORE_RESET)
    scenario.op(OP_CLEAR_CORE_RESET)
    scenario.commit_at_next_strobe(tables, at)
    scenario.status(COMMIT_PENDING | COPY_BUSY | COMMITTED_VALID | TABLES_READY | CORE_RESET,
                    COMMITTED_VALID | TABLES_READY)


def workload():
    """All 48 carriers at the slot rate, then the first carriers of the next slot."""
    scenario = Scenario("workload", 1)
    scenario.op(OP_LIMIT, 120000)
    tables = base_tables(scenario.rng)
    first_strobe = 600
    bring_up(scenario, tables, at=first_strobe)
    scenario.slot_mark()
    for carrier in range(CARRIERS):
        scenario.burst(carrier, tables)
    # slot 1 must be out before strobe 2, which comes on time regardless
    scenario.op(OP_WAIT_UNTIL, first_strobe + SLOT_CYCLES)
    scenario.op(OP_CHECK_EGRESS, len(scenario.model.epochs[-1]))
    scenario.strobe()
    scenario.slot_mark()
    for carrier in range(8):
        scenario.burst(carrier, tables)
    scenario.drain()
    scenario.op(OP_DEADLINE, first_strobe + 2 * SLOT_CYCLES)
    scenario.op(OP_THROUGHPUT, 8)
    scenario.counters()
    scenario.op(OP_FIGURES)
    return scenario


def backpressure():
    """Random egress backpressure with holds, random ingress gaps."""
    scenario = Scenario("backpressure", 2)
    scenario.op(OP_LIMIT, 30000)
    tables = base_tables(scenario.rng)
    bring_up(scenario, tables)
    scenario.op(OP_INGRESS, 70)
    scenario.op(OP_EGRESS, 50)
    scenario.slot_mark()
    for carrier in range(8):
        scenario.burst(carrier, tables)
    scenario.op(OP_WAIT_EGRESS, 20)
    scenario.op(OP_EGRESS, 0)
    scenario.op(OP_WAIT, 2000)
    scenario.op(OP_EGRESS, 10)
    scenario.op(OP_WAIT_EGRESS, BURST_EGRESS_WORDS + 7)
    scenario.op(OP_EGRESS, 90)
    scenario.op(OP_WAIT_EGRESS, 3 * BURST_EGRESS_WORDS)
    scenario.op(OP_EGRESS, 30)
    scenario.drain()
    scenario.counters()
    return scenario


def core_reset():
    """core_rst_n alone in mid-traffic at several offsets, no commit afterwards."""
    scenario = Scenario("core_reset", 3)
    scenario.op(OP_LIMIT, 45000)
    tables = base_tables(scenario.rng)
    edited = shifted_tables(tables, 3)
    bring_up(scenario, tables)

    # in the fourth burst's ingress, early in the cycle
    scenario.slot_mark()
    for carrier in range(4):
        scenario.burst(carrier, tables)
    scenario.op(OP_WAIT_INGRESS, 3 * BURST_WORDS + 60)
    scenario.core_reset(100, 60, 300)
    scenario.op(OP_WAIT_READY)
    scenario.poll(TABLES_READY, 1)
    scenario.status(TABLES_READY | CORE_RESET | COMMITTED_VALID | COMMIT_PENDING,
                    TABLES_READY | CORE_RESET | COMMITTED_VALID)
    scenario.op(OP_CLEAR_CORE_RESET)

    # in mid-egress under backpressure, with uncommitted edits in the shadow
    scenario.strobe()
    scenario.slot_mark()
    for carrier in range(2, 8):
        scenario.burst(carrier, tables)
    scenario.op(OP_EGRESS, 60)
    scenario.op(OP_WAIT_EGRESS, 10)
    scenario.tables(edited)
    scenario.op(OP_WAIT_EGRESS, 31)
    scenario.core_reset(500, 8, 900)
    scenario.op(OP_EGRESS, 100)
    scenario.op(OP_WAIT_READY)
    scenario.op(OP_CLEAR_CORE_RESET)

    # a pending commit is dropped by the reset, late in the cycle
    scenario.strobe()
    scenario.slot_mark()
    for carrier in (0, 19, 33, 47):
        scenario.burst(carrier, tables)
    scenario.op(OP_WAIT_EGRESS, 5)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    scenario.status(COMMIT_PENDING, COMMIT_PENDING)
    scenario.op(OP_WAIT_EGRESS, 40)
    scenario.core_reset(900, 30, 50)
    scenario.op(OP_WAIT_READY)
    scenario.poll(TABLES_READY, 1)
    scenario.status(COMMIT_PENDING | COMMITTED_VALID | TABLES_READY,
                    COMMITTED_VALID | TABLES_READY)

    # The next slot runs whole on the committed image. Its fifth burst gives engine 2 its
    # first job since it was reset in the middle of one. That burst begins with silence, so
    # the detector's first steps rest on its own levels and not on leftovers.
    scenario.strobe()
    scenario.slot_mark()
    for carrier in (1, 9, 30, 45):
        scenario.burst(carrier, tables)
    faded = scenario.burst_samples(46, tables).copy()
    faded[:QUIET_WORDS] = 0
    scenario.burst(46, samples=faded)
    scenario.op(OP_WAIT_INGRESS, 5 * BURST_WORDS)

    # the edits are still in the shadow and commit normally
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.slot_mark()
    scenario.burst(22, edited)
    scenario.drain()
    scenario.counters()
    return scenario


def first_access():
    """An AHB write and read-back, and an ingress word, in the first cycle after each reset."""
    scenario = Scenario("first_access", 4)
    scenario.op(OP_LIMIT, 20000)
    tables = base_tables(scenario.rng)
    bring_up(scenario, tables)

    # the neighbor offers the next burst of the slot all through the reset
    scenario.core_reset(700, 30, 400)
    scenario.burst(12, tables)

    # hresetn alone while that burst runs, then a commit and a burst beside it
    scenario.hreset(250, 3)
    scenario.status(COMMIT_PENDING | COMMITTED_VALID | TABLES_READY, TABLES_READY)
    scenario.commit_at_next_strobe(shifted_tables(tables, 5))
    scenario.slot_mark()
    scenario.burst(14, tables)
    scenario.drain()
    scenario.counters()
    return scenario


def hreset():
    """hresetn alone in mid-traffic, against a pending commit and against a running copy."""
    scenario = Scenario("hreset", 5)
    scenario.op(OP_LIMIT, 40000)
    version_0 = base_tables(scenario.rng)
    version_1 = shifted_tables(version_0, 1)
    version_2 = shifted_tables(version_0, 2)
    version_3 = shifted_tables(version_0, 3)
    version_4 = shifted_tables(version_0, 4, unpaired=(8,))
    bring_up(scenario, version_0)
    scenario.op(OP_EGRESS, 70)

    # mid-traffic, no commit about
    scenario.slot_mark()
    for carrier in range(4):
        scenario.burst(carrier, version_0)
    scenario.op(OP_WAIT_INGRESS, 2 * BURST_WORDS + 40)
    scenario.hreset(330, 2, sweep=4, okay_from=1)

    # against a pending commit: the commit is dropped and the slot keeps version 0
    scenario.tables(version_1)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    scenario.status(COMMIT_PENDING | COMMITTED_VALID, COMMIT_PENDING)
    scenario.hreset(610, 4, sweep=8, okay_from=1)
    scenario.status(COMMIT_PENDING | COMMITTED_VALID, 0)
    taken = scenario.strobe()
    assert not taken
    scenario.slot_mark()
    for carrier in (8, 40):
        scenario.burst(carrier, version_0)

    # against the core's copy: the copy is abandoned and the slot keeps version 0
    scenario.tables(version_2)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT, 8)
    scenario.hreset(900, 2, sweep=24)
    scenario.slot_mark()
    for carrier in (21, 41):
        scenario.burst(carrier, version_0)
    scenario.status(COMMIT_PENDING | COMMITTED_VALID, 0)

    # after the copy has ended: it still switches at its slot
    scenario.tables(version_3)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.hreset(50, 2, sweep=4, okay_from=1, copy_ended=True)
    scenario.slot_mark()
    for carrier in (9, 42):
        scenario.burst(carrier, version_0)

    # with committed_valid cleared, a core reset comes up with no pairing at all
    scenario.drain()
    scenario.core_reset(450, 6, 450)
    scenario.op(OP_WAIT_READY)
    taken = scenario.strobe()
    assert not taken
    scenario.slot_mark()
    for carrier in (2, 3):
        scenario.burst(carrier, version_0)
    scenario.op(OP_WAIT_INGRESS, 2 * BURST_WORDS)
    scenario.op(OP_WAIT, 200)
    scenario.counters()

    # and software commits again
    scenario.commit_at_next_strobe(version_4)
    scenario.slot_mark()
    for carrier in (7, 8):
        scenario.burst(carrier, version_0)
    scenario.drain()
    scenario.counters()
    expected = [0] * 4 + [0] * 2 + [0] * 2 + [3] * 2 + [4]
    versions = (version_0, version_1, version_2, version_3, version_4)
    used = [[v.pairing for v in versions].index(b.tables.pairing) for b in scenario.model.bursts]
    assert used == expected, used
    return scenario


def commit_strobe():
    """Commits across strobes under long egress backpressure, and the slot parity rules."""
    scenario = Scenario("commit_strobe", 6)
    scenario.op(OP_LIMIT, 40000)
    version_0 = base_tables(scenario.rng)
    version_1 = shifted_tables(version_0, 1)
    version_2 = shifted_tables(version_0, 2)
    version_3 = shifted_tables(version_0, 3)
    bring_up(scenario, version_0)

    # slot 1 fills the reservations and its last burst waits at ingress
    scenario.op(OP_EGRESS, 0)
    scenario.slot_mark()
    for carrier in range(8):
        scenario.burst(carrier, version_0)
    scenario.op(OP_WAIT_INGRESS, 6 * BURST_WORDS + 1)
    scenario.op(OP_WAIT, 300)

    # strobe 2 takes version 1 while slot 1 is held back
    scenario.tables(version_1)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)

    # strobe 3 finds the spare bank still waiting for slot 2, so version 2 waits too
    scenario.tables(version_2)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert not taken
    scenario.op(OP_WAIT, 200)
    scenario.status(COMMIT_PENDING, COMMIT_PENDING)
    scenario.op(OP_WAIT, 6000)
    scenario.op(OP_EGRESS, 60)

    # slots 2 and 3 follow slot 1 at once, both on version 1
    slot_2 = scenario.slot - 1
    scenario.slot = slot_2
    scenario.slot_mark()
    for carrier in (5, 40):
        scenario.burst(carrier, version_0)
    scenario.slot = slot_2 + 1
    scenario.slot_mark()
    for carrier in (2, 47):
        scenario.burst(carrier, version_0)
    scenario.op(OP_WAIT_INGRESS, 8 * BURST_WORDS + 10)
    scenario.op(OP_WAIT, 300)

    # strobe 4 takes version 2
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.slot_mark()
    for carrier in (10, 30):
        scenario.burst(carrier, version_0)
    scenario.op(OP_WAIT_INGRESS, 12 * BURST_WORDS + 10)
    scenario.op(OP_WAIT, 300)

    # slot 5 is empty; version 3 is taken at strobe 6, and slot 6 starts below slot 4's
    # last carrier with slot 4's parity, so the stream counts two slots
    taken = scenario.strobe()
    assert not taken
    scenario.tables(version_3)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.slot_mark()
    for carrier in (7, 44):
        scenario.burst(carrier, version_0)
    scenario.drain()
    scenario.counters()
    expected = [0] * 8 + [1] * 2 + [1] * 2 + [2] * 2 + [3] * 2
    versions = (version_0, version_1, version_2, version_3)
    used = [[v.pairing for v in versions].index(b.tables.pairing) for b in scenario.model.bursts]
    assert used == expected, used
    return scenario


def spare_bank():
    """A commit copied into the spare bank while the slot before still reads the active one."""
    scenario = Scenario("spare_bank", 10)
    scenario.op(OP_LIMIT, 60000)
    version_0 = base_tables(scenario.rng)
    version_1 = shifted_tables(version_0, 3)
    bring_up(scenario, version_0)

    # Slot 1 has 16 bursts and its first ones fill the reservations under an egress hold, so
    # the later ones are looked up only after strobe 2 has copied version 1 into the spare
    # bank. They must still see version 0 in every entry that they read.
    scenario.op(OP_EGRESS, 0)
    scenario.slot_mark()
    for carrier in range(16):
        scenario.burst(carrier, version_0)
    scenario.op(OP_WAIT_INGRESS, 6 * BURST_WORDS + 1)
    scenario.op(OP_WAIT, 300)
    scenario.tables(version_1)
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.status(COMMIT_PENDING | COPY_BUSY, 0)
    scenario.op(OP_EGRESS, 70)

    # slot 2 switches to version 1
    scenario.slot_mark()
    for carrier in (14, 30):
        scenario.burst(carrier, version_1)
    scenario.drain()
    scenario.counters()
    expected = [0] * 16 + [1] * 2
    versions = (version_0, version_1)
    used = [[v.pairing for v in versions].index(b.tables.pairing) for b in scenario.model.bursts]
    assert used == expected, used
    return scenario


def malformed():
    """Short, long, orphan, bad-carrier, unpaired and mismatched bursts."""
    scenario = Scenario("malformed", 7)
    scenario.op(OP_LIMIT, 25000)
    tables = base_tables(scenario.rng, unpaired=(3, 17))

    # before any commit every carrier is unpaired
    scenario.op(OP_WAIT, 20)
    scenario.op(OP_CLEAR_CORE_RESET)
    scenario.slot_mark()
    scenario.orphans(3)
    scenario.burst(0, tables)
    scenario.burst(1, tables, length=30)
    scenario.op(OP_WAIT_INGRESS, 3 + BURST_WORDS + 1)
    scenario.op(OP_WAIT, 100)

    scenario.commit_at_next_strobe(tables)
    scenario.op(OP_EGRESS, 80)
    scenario.slot_mark()
    scenario.burst(0, tables)
    scenario.burst(1, tables, length=100)
    scenario.burst(2, tables, surplus=5)
    scenario.burst(3, tables)
    scenario.burst(50, tables)
    scenario.burst(4, tables, mismatch=(1, 77, 155))
    scenario.burst(5, tables, length=1)
    scenario.burst(63, tables, length=40)
    scenario.burst(17, tables, length=120)
    scenario.burst(20, tables, length=155)
    scenario.burst(30, tables, length=50)
    scenario.drain()
    scenario.counters()

    # the next slot's first word closes the short burst on carrier 30
    scenario.strobe()
    scenario.slot_mark()
    scenario.burst(0, tables)
    scenario.drain()
    scenario.counters()
    return scenario


def strong_taps(samples, sequence_0, sequence_1):
    """The stronger user's index and channel taps, as the engine estimates them."""
    s = np.array(samples, dtype=np.int64)
    taps = []
    for sequence in (sequence_0, sequence_1):
        training = [1 - 2 * ((sequence >> i) & 1) for i in range(26)]
        c = np.zeros((4, 5), dtype=np.int64)
        for stream in range(4):
            for k in range(5):
                c[stream, k] = sum(int(s[61 + i + k, stream]) * training[i]
                                   for i in range(5, 21))
        taps.append(np.clip(c >> 4, -2048, 2047))
    strong = 1 if np.sum(taps[1] ** 2) > np.sum(taps[0] ** 2) else 0
    return strong, taps[strong]


def regenerated(samples, soft, sequence, taps):
    """Stream 0 of the strong user's regenerated signal where its decisions are known.

    Decisions come from the signs of the model's soft values and from the training
    sequence; a symbol with a zero soft value or an unknown tap input is left out.
    """
    decisions = {}
    for q, value in enumerate(soft):
        if value != 0:
            decisions[3 + q if q < 58 else 87 + q - 58] = 1 if value > 0 else -1
    for i in range(26):
        decisions[61 + i] = 1 - 2 * ((sequence >> i) & 1)
    result = {}
    for n in range(156):
        if all((n - k) in decisions for k in range(5)):
            result[n] = sum(int(taps[0, k]) * decisions[n - k] for k in range(5))
    return result


def saturation():
    """A near-full-scale burst in which one stream disagrees with the decisions, then a faint one."""
    scenario = Scenario("saturation", 8)
    scenario.op(OP_LIMIT, 15000)
    tables = base_tables(scenario.rng)
    bring_up(scenario, tables)
    scenario.slot_mark()
    engine = scenario.model.engine
    for carrier in (11,):
        code = tables.pairing[carrier][1]
        sequences = tables.sequences(carrier)
        for attempt in range(40):
            scenario.burst_seed += 1
            samples = bursts.paired_burst(scenario.burst_seed, tsc=code, scale=560.0,
                                          ratio_db=2.0)["samples"].copy()
            strong, taps = strong_taps(samples, *sequences)
            soft = engine(samples.tolist(), *sequences)
            expected = regenerated(samples, soft[strong], sequences[strong], taps)
            # stream 0 goes to the opposite rail on a few data symbols before the training
            for n in range(12, 58, 5):
                if n in expected and abs(expected[n]) > 600:
                    samples[n, 0] = -1950 if expected[n] > 0 else 1950
            strong, taps = strong_taps(samples, *sequences)
            soft = engine(samples.tolist(), *sequences)
            expected = regenerated(samples, soft[strong], sequences[strong], taps)
            excess = [n for n, value in expected.items()
                      if abs(int(samples[n, 0]) - value) > 2047]
            if len(excess) >= 4:
                break
        else:
            raise RuntimeError("no burst with a saturating residual")
        scenario.burst(carrier, samples=samples)

    # A faint burst at the other end of the range, whose energies need no normalizing shift.
    scenario.burst(12, tables, scale=6.0)
    scenario.drain()
    scenario.counters()
    return scenario


def ahb_protocol():
    """Transfers back to back, IDLE and BUSY, wait states and ERROR cases.

    The second part writes one pairing entry right before CONTROL_COMMIT and another
    right after it. A burst shows that the commit holds the first, and a read-back that
    the second was refused.
    """
    scenario = Scenario("ahb_protocol", 9)
    scenario.op(OP_LIMIT, 15000)
    tables = base_tables(scenario.rng)
    edited = tables.copy()
    edited.pairing[5] = (1, (tables.pairing[5][1] + 4) % 8, 8 + (tables.pairing[5][2] + 4) % 8)
    scenario.op(OP_WAIT_READY)
    scenario.op(OP_AHB_PROTOCOL)
    scenario.tables(tables)
    scenario.versions.append(edited)
    scenario.op(OP_AHB_PROTOCOL, ((len(scenario.versions) - 1) << 8) | 1)
    scenario.model.write_shadow(edited)
    scenario.model.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.slot_mark()
    scenario.burst(5, tables)
    scenario.drain()
    scenario.counters()
    return scenario


def engine_status():
    """ENGINE_STATUS under its ERROR rules, beside traffic, and after each reset alone.

    No input at the ports can make an engine take a word with no job open, so the register
    reads 0 in every snapshot, also one taken while all four engines run.
    """
    scenario = Scenario("engine_status", 11)
    scenario.op(OP_LIMIT, 30000)
    tables = base_tables(scenario.rng, unpaired=(9,))
    scenario.op(OP_WAIT_READY)
    scenario.engine_status(ENGINE_STATUS_RULES)
    bring_up(scenario, tables)

    # two bursts for each engine, between orphan, surplus, mismatched, dropped and short ones
    scenario.slot_mark()
    scenario.orphans(3)
    scenario.burst(0, tables)
    scenario.burst(1, tables, surplus=4)
    scenario.burst(50, tables)
    scenario.burst(2, tables, mismatch=(7, 100))
    scenario.burst(9, tables)
    scenario.burst(3, tables, length=90)
    for carrier in (4, 5, 6, 7):
        scenario.burst(carrier, tables)
    words = sum(1 for entry in scenario.ingress_entries if entry >> 60 == ENTRY_WORD)
    scenario.op(OP_WAIT_INGRESS, words)
    scenario.engine_status()
    scenario.drain()
    scenario.counters()
    scenario.read(ADDRESS_ENGINE_STATUS, 0)

    # core_rst_n alone with the snapshot held, once with each register first
    scenario.engine_status_core_reset(id_first=False, held=True)
    scenario.engine_status()
    scenario.engine_status_core_reset(id_first=True, held=True)
    scenario.engine_status()

    # hresetn alone, where the second leaves no snapshot for the core reset after it
    scenario.engine_status_hreset(id_first=False)
    scenario.engine_status()
    scenario.engine_status_hreset(id_first=True)
    scenario.engine_status_core_reset(id_first=False, held=False)
    scenario.engine_status()
    scenario.counters()
    scenario.read(ADDRESS_ENGINE_STATUS, 0)
    assert len(scenario.model.bursts) == 8
    return scenario


def tables_used(scenario, versions, first=0):
    return [[v.pairing for v in versions].index(b.tables.pairing)
            for b in scenario.model.bursts[first:]]


def late_slot(scenario, late, old, new, slot):
    """A commit at the next strobe, then the late bursts of the slot before it and a new slot.

    The ingress neighbor stops before the strobe and goes on once the copy has ended, so the
    late bursts reach the core with the new bank ready.
    """
    scenario.op(OP_WAIT_INGRESS, scenario.epoch_words())
    scenario.op(OP_WAIT, 300)
    if not scenario.model.commit_pending:
        scenario.tables(new)
        scenario.commit()
        scenario.op(OP_WAIT, 40)
    scenario.op(OP_INGRESS, 0)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.op(OP_INGRESS, 100)
    scenario.slot_mark()
    for carrier in late:
        scenario.burst(carrier, old, slot=slot)
    for carrier in range(4):
        scenario.burst(carrier, new)
    scenario.drain()
    scenario.counters()


# core resets of the overflow force check: one for each engine, one after the flags placed at
# a capture edge, two with a request left pending and one for each point of its sweep
ENGINE_OVERFLOW_RESETS = ENGINES + 1 + 2 + 41


def engine_overflow():
    """No traffic, and an epoch for each core reset of the overflow force check.

    The check (tests/checks/engine_overflow_force.sv) forces stray sample words into the
    engines and drives the bus and the resets itself while the sequencer waits, so this run
    is not one of the bench's own.
    """
    scenario = Scenario("engine_overflow", 12)
    scenario.op(OP_LIMIT, 100000)
    scenario.op(OP_WAIT, 95000)
    for _ in range(ENGINE_OVERFLOW_RESETS):
        scenario.model.core_reset()
        scenario.ingress_entries.append(ENTRY_EPOCH << 60)
    return scenario


def slot_reset_cases(scenario):
    """core_rst_n between slot A's first bursts and its last ones, with a commit after it.

    Slot A's last bursts come after the reset, ahead of slot B, and slot B's last ones after
    the strobe of slot C, which takes a commit. Slot B's strobe comes just before the reset
    in the first case, which leaves the core as one inside the reset would, and after the
    release in the second. Slots A and B stay on the old tables in both cases.
    """
    versions = [base_tables(scenario.rng)]
    versions += [shifted_tables(versions[0], shift) for shift in (1, 2)]
    bring_up(scenario, versions[0])
    first = len(scenario.model.bursts)
    expected = []
    for case in range(2):
        old = versions[case]
        new = versions[case + 1]

        # slot A on carriers 0 to 9, then the reset
        scenario.strobe()
        slot_a = scenario.slot
        scenario.slot_mark()
        for carrier in range(10):
            scenario.burst(carrier, old)
        scenario.op(OP_WAIT_INGRESS, 10 * BURST_WORDS)
        if case == 0:
            scenario.op(OP_WAIT, 300)
            scenario.strobe()
        scenario.core_reset(300, 12, 600)
        scenario.op(OP_WAIT_READY)
        scenario.op(OP_CLEAR_CORE_RESET)
        if case == 1:
            scenario.strobe()
            scenario.slot_mark()
        slot_b = scenario.slot

        # slot A's carriers 10 to 14, then slot B on carriers 0 to 9
        for carrier in range(10, 15):
            scenario.burst(carrier, old, slot=slot_a)
        for carrier in range(10):
            scenario.burst(carrier, old)
        late_slot(scenario, range(10, 20), old, new, slot_b)
        expected += [case] * 35 + [case + 1] * 4
    used = tables_used(scenario, versions, first)
    assert used == expected, used


def slot_pause_cases(scenario):
    """Empty slots, which the ingress stream cannot show.

    A slot after three empty ones starts on carrier 0 with the parity of the slot before
    them, and one after 150 empty ones with the other parity. A commit taken at the next
    strobe applies from the slot after it, not to the late bursts. Last, a slot after one
    empty slot has the parity of the slot before and starts above its last carrier, and a
    commit taken at its own strobe applies to it.
    """
    versions = [base_tables(scenario.rng)]
    versions += [shifted_tables(versions[0], shift) for shift in (1, 2, 3)]
    scenario.commit_at_next_strobe(versions[0])
    first = len(scenario.model.bursts)
    scenario.slot_mark()
    for carrier in range(6):
        scenario.burst(carrier, versions[0])
    scenario.drain()
    expected = [0] * 6

    # slot P after 3 or 150 strobes with no burst, slot Q takes the commit
    for case, empty in enumerate((3, 150)):
        old = versions[case]
        new = versions[case + 1]
        for _ in range(empty + 1):
            taken = scenario.strobe()
            assert not taken
        slot_p = scenario.slot
        scenario.slot_mark()
        for carrier in range(10):
            scenario.burst(carrier, old)
        late_slot(scenario, range(10, 20), old, new, slot_p)
        expected += [case] * 20 + [case + 1] * 4

    # slot J on carriers 20 to 25, one empty slot, then carriers 30 to 33 on J's parity
    scenario.strobe()
    scenario.slot_mark()
    for carrier in range(20, 26):
        scenario.burst(carrier, versions[2])
    scenario.drain()
    scenario.strobe()
    scenario.tables(versions[3])
    scenario.commit()
    scenario.op(OP_WAIT, 40)
    taken = scenario.strobe()
    assert taken
    scenario.op(OP_WAIT_COMMIT)
    scenario.slot_mark()
    for carrier in range(30, 34):
        scenario.burst(carrier, versions[3])
    scenario.drain()
    scenario.counters()
    expected += [2] * 6 + [3] * 4
    used = tables_used(scenario, versions, first)
    assert used == expected, used


def slots():
    """The slot rules after a core reset in mid-slot, and after empty slots."""
    scenario = Scenario("slots", 13)
    scenario.op(OP_LIMIT, 360000)
    slot_reset_cases(scenario)
    slot_pause_cases(scenario)
    return scenario


SCENARIOS = {
    "workload": workload,
    "backpressure": backpressure,
    "core_reset": core_reset,
    "first_access": first_access,
    "hreset": hreset,
    "commit_strobe": commit_strobe,
    "spare_bank": spare_bank,
    "malformed": malformed,
    "saturation": saturation,
    "ahb_protocol": ahb_protocol,
    "engine_status": engine_status,
    "engine_overflow": engine_overflow,
    "slots": slots,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                       "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        scenario = SCENARIOS[name]()
        scenario.write_files(arguments.out)
        expected = sum(len(epoch) for epoch in scenario.model.epochs)
        print(f"{name}: {len(scenario.model.bursts)} bursts, {expected} egress words")


if __name__ == "__main__":
    main()
