"""Bit-accurate model of the vamos_canceller top level."""

from engine import engine_model

CARRIERS = 48
BURST_WORDS = 156
SOFT_VALUES = 116
WORDS_PER_USER = 29
BURST_EGRESS_WORDS = 2 * WORDS_PER_USER
RESERVATIONS = 8
ENGINES = 4
TRAINING_ENTRIES = 16
TABLE_ENTRIES = TRAINING_ENTRIES + CARRIERS

COUNTERS = ("accepted", "completed", "padded", "bad_carrier", "unpaired", "dropped",
            "mismatched", "burst_cycles")


class Tables:
    """One table version: 16 training sequences and 48 pairing entries."""

    def __init__(self, training=None, pairing=None):
        self.training = list(training) if training else [0] * TRAINING_ENTRIES
        self.pairing = list(pairing) if pairing else [(0, 0, 0)] * CARRIERS

    def copy(self):
        return Tables(self.training, self.pairing)

    def paired(self, carrier):
        return self.pairing[carrier][0] == 1

    def sequences(self, carrier):
        valid, user_0, user_1 = self.pairing[carrier]
        return self.training[user_0], self.training[user_1]

    def registers(self):
        """The 64 shadow register values, training entries first."""
        values = [sequence & 0x3FFFFFF for sequence in self.training]
        for valid, user_0, user_1 in self.pairing:
            values.append((valid << 8) | (user_0 << 4) | user_1)
        return values


def unpack_samples(word):
    """The four 12-bit signed streams of a 48-bit ingress word."""
    streams = []
    for stream in range(4):
        value = (word >> (12 * stream)) & 0xFFF
        if value >= 0x800:
            value -= 0x1000
        streams.append(value)
    return streams


def egress_words(carrier, soft_user0, soft_user1):
    """The 58 egress words of one burst in address order."""
    words = []
    for user, soft in enumerate((soft_user0, soft_user1)):
        assert len(soft) == SOFT_VALUES
        for word_index in range(WORDS_PER_USER):
            data = 0
            for place in range(4):
                value = int(soft[4 * word_index + place])
                assert -31 <= value <= 31
                data |= (value & 0x3F) << (6 * place)
            last = int(user == 1 and word_index == WORDS_PER_USER - 1)
            tag = (last << 7) | (user << 6) | carrier
            words.append((tag << 24) | data)
    return words


class Burst:
    def __init__(self, carrier, parity):
        self.carrier = carrier
        self.parity = parity
        self.words = []
        self.dropped = False
        self.full = False
        self.tables = None
        self.reservation = None
        self.egress = []


class TopModel:
    """What the top shows at its ports, event by event in the order the bench makes them.

    The core does not number slots. A burst that begins a slot in the stream takes the bank
    of a commit taken at an earlier strobe, and every other burst keeps the bank of the one
    before it, so the outcome depends on the order of strobes, commits and first words only
    where a commit is taken. A core reset closes an epoch: the epoch's egress may stop at
    any word, and none of it may follow the reset.
    """

    def __init__(self, engine=engine_model):
        self.engine = engine
        self.shadow = Tables()
        self.committed = Tables()
        self.committed_valid = False
        self.commit_pending = False
        self.epochs = [[]]
        self.bursts = []
        self._core_reset_state()

    def _core_reset_state(self):
        self.active = self.committed.copy() if self.committed_valid else Tables()
        self.spare = None
        self.stream_started = False
        self.clean_start = False
        self.stream_parity = None
        self.stream_carrier = None
        self.strobes_since_start = 0
        self.open_burst = None
        self.next_reservation = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        # a short burst dropped for its carrier or pairing may or may not count as padded
        self.padded_unsure = 0

    # hclk side

    def write_shadow(self, tables):
        assert not self.commit_pending
        self.shadow = tables.copy()

    def commit(self):
        assert not self.commit_pending
        self.commit_pending = True

    def hreset(self, copy_ended=False):
        """hresetn alone. A commit whose copy has ended still switches at its slot."""
        self.commit_pending = False
        self.committed_valid = False
        if not copy_ended:
            self.spare = None

    # core side

    def strobe(self, counted=True):
        """A slot strobe rising edge. Returns True when it takes the pending commit.

        A strobe inside core_rst_n is not counted. The model applies the second-strobe rule
        without regard to bursts that wait for an engine or a reservation, so a run must not
        rely on that rule where bursts wait.
        """
        if not counted:
            return False
        self.strobes_since_start = min(self.strobes_since_start + 1, 2)
        if self.commit_pending and self.spare is None:
            self.spare = self.shadow.copy()
            self.committed = self.spare.copy()
            self.committed_valid = True
            self.commit_pending = False
            return True
        return False

    def core_reset(self):
        self.commit_pending = False
        self.epochs.append([])
        self._core_reset_state()

    def _slot_start(self, parity, carrier):
        """A first word in the slot rules. A burst that begins a slot takes a waiting commit."""
        # the slot of the first burst after a reset may have begun before it
        second_strobe = self.clean_start and self.strobes_since_start == 2
        begins = (not self.stream_started or parity != self.stream_parity
                  or carrier <= self.stream_carrier or second_strobe)
        if begins:
            if self.spare is not None:
                self.active = self.spare
                self.spare = None
            self.strobes_since_start = 0
            self.clean_start = self.stream_started
        self.stream_started = True
        self.stream_parity = parity
        self.stream_carrier = carrier

    def _process(self, burst):
        missing = BURST_WORDS - len(burst.words)
        burst.full = True
        if burst.dropped:
            if missing:
                self.padded_unsure += 1
            return
        if missing:
            burst.words.extend([0] * missing)
            self.counters["padded"] += 1
        sequence_0, sequence_1 = burst.tables.sequences(burst.carrier)
        samples = [unpack_samples(word) for word in burst.words]
        soft_user0, soft_user1 = self.engine(samples, sequence_0, sequence_1)
        burst.egress = egress_words(burst.carrier, soft_user0, soft_user1)
        self.epochs[-1].extend(burst.egress)
        self.counters["completed"] += 1

    def ingress(self, data, tag):
        first = (tag >> 7) & 1
        parity = (tag >> 6) & 1
        carrier = tag & 0x3F
        burst = self.open_burst
        if first:
            if burst is not None and not burst.full:
                self._process(burst)
            burst = Burst(carrier, parity)
            burst.words.append(data)
            self.open_burst = burst
            if carrier >= CARRIERS:
                burst.dropped = True
                self.counters["bad_carrier"] += 1
                return
            self._slot_start(parity, carrier)
            if not self.active.paired(carrier):
                burst.dropped = True
                self.counters["unpaired"] += 1
                return
            burst.tables = self.active.copy()
            burst.reservation = self.next_reservation
            self.next_reservation = (self.next_reservation + 1) % RESERVATIONS
            self.counters["accepted"] += 1
            self.bursts.append(burst)
            return
        if burst is None or burst.full:
            self.counters["dropped"] += 1
            return
        if carrier != burst.carrier:
            self.counters["mismatched"] += 1
        burst.words.append(data)
        if len(burst.words) == BURST_WORDS:
            self._process(burst)


def schedule(first_words, burst_cycles, stores_per_engine=2):
    """Engine of each burst and the cycle its processing ends.

    first_words gives the cycle at which each accepted burst's first word arrives, and its
    samples follow at one word a cycle. Every burst goes to the lowest-numbered engine with
    a free burst store and waits at ingress while none is free. An engine runs its jobs one
    at a time in the order it took them, and a store is free again when its job ends.
    """
    jobs = [[] for _ in range(ENGINES)]
    placements = []
    for arrival in first_words:
        while True:
            busy = [sum(1 for end in jobs[e] if end > arrival) for e in range(ENGINES)]
            free = [e for e in range(ENGINES) if busy[e] < stores_per_engine]
            if free:
                break
            arrival = min(end for e in range(ENGINES) for end in jobs[e] if end > arrival)
        engine = free[0]
        samples_in = arrival + BURST_WORDS
        end = max([samples_in] + jobs[engine]) + burst_cycles
        jobs[engine].append(end)
        placements.append((engine, end))
    return placements
