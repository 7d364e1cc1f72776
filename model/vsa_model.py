# ==========================================================================
# vsa_model.py   Bit-exact reference model of the VSA
# ==========================================================================

from typing import Iterable, NamedTuple

NEG_INF = -32768
SCORE_MIN = -32767
SCORE_MAX = 32767
NUM_CODES = 20
MAX_LENGTH = 512
BATCH_LIMIT = 1024
PARAM_WORDS = 7
TRANSITIONS = ("tmm", "tim", "tdm", "tbm", "tmi", "tii", "tmd", "tdd")


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat_add(score, parameter):
    if score == NEG_INF:
        return NEG_INF
    return min(SCORE_MAX, max(SCORE_MIN, score + parameter))


def check_byte(value):
    if not -128 <= value <= 127:
        raise ValueError(f"parameter {value} is not an 8-bit signed value")
    return value


# --------------------------------------------------------------------------
# Parameters of one model position
# --------------------------------------------------------------------------

class Position(NamedTuple):
    emission: tuple
    tmm: int = 0
    tim: int = 0
    tdm: int = 0
    tbm: int = 0
    tmi: int = 0
    tii: int = 0
    tmd: int = 0
    tdd: int = 0

    def check(self):
        if len(self.emission) != NUM_CODES:
            raise ValueError("a position holds 20 emission scores")
        for value in (*self.emission, *self[1:]):
            check_byte(value)
        return self

    def bits(self):
        value = 0
        for place, byte in enumerate((*self.emission, *self[1:])):
            value |= (byte & 0xFF) << (8 * place)
        return value

    @classmethod
    def from_bits(cls, value):
        fields = [signed(value >> (8 * place), 8) for place in range(28)]
        return cls(tuple(fields[:NUM_CODES]), *fields[NUM_CODES:])

    def words(self):
        """Register-port words 0..6 (PARAM_ADDR word order)."""
        value = self.bits()
        return [(value >> (32 * word)) & 0xFFFFFFFF for word in range(PARAM_WORDS)]

    @classmethod
    def from_words(cls, words):
        if len(words) != PARAM_WORDS:
            raise ValueError("a position takes seven register words")
        value = 0
        for word, data in enumerate(words):
            value |= (data & 0xFFFFFFFF) << (32 * word)
        return cls.from_bits(value)

    def sram_words(self):
        """64-bit words of the four parameter SRAMs, with bits 255:224 zero."""
        value = self.bits()
        return [(value >> (64 * bank)) & (2**64 - 1) for bank in range(4)]


def param_addr(position, word=0):
    return (position << 3) | word


# --------------------------------------------------------------------------
# Residue words
# --------------------------------------------------------------------------

def pack_slot(code, start=False, present=True):
    if not 0 <= code <= 31:
        raise ValueError("a residue code has five bits")
    return (int(present) << 7) | (int(start) << 6) | code


def unpack_slot(byte):
    """Returns (present, start, code). Bit 5 is ignored."""
    return bool(byte & 0x80), bool(byte & 0x40), byte & 0x1F


def pack_residue_words(slots):
    """Packs slot bytes eight to a word, slot 0 lowest, padded with absent slots."""
    slots = list(slots)
    words = []
    for base in range(0, len(slots), 8):
        word = 0
        for place, byte in enumerate(slots[base:base + 8]):
            word |= (byte & 0xFF) << (8 * place)
        words.append(word)
    return words


def unpack_residue_word(word):
    return [unpack_slot((word >> (8 * place)) & 0xFF) for place in range(8)]


def sequences_to_slots(sequences):
    slots = []
    for codes in sequences:
        for place, code in enumerate(codes):
            slots.append(pack_slot(code, start=place == 0))
    return slots


def sequences_to_words(sequences):
    return pack_residue_words(sequences_to_slots(sequences))


# --------------------------------------------------------------------------
# Batches and sequences
# --------------------------------------------------------------------------

class Batch(NamedTuple):
    residues: list         # (start, code) of each kept present residue
    overflow: bool


def read_batch(words):
    """Removes absent slots, forces start on the first residue, keeps 1,024."""
    residues = []
    overflow = False
    for word in words:
        for present, start, code in unpack_residue_word(word):
            if not present:
                continue
            if len(residues) == BATCH_LIMIT:
                overflow = True
                continue
            residues.append((start or not residues, code))
    return Batch(residues, overflow)


def split_sequences(residues):
    """Returns (first offset, codes) for each sequence of a batch."""
    sequences = []
    for offset, (start, code) in enumerate(residues):
        if start or not sequences:
            sequences.append((offset, []))
        sequences[-1][1].append(code)
    return sequences


def split_stream(transfers):
    """Splits (word, last) transfers into the word lists of each batch."""
    batches = []
    words = []
    for word, last in transfers:
        words.append(word)
        if last:
            batches.append(words)
            words = []
    return batches, words


# --------------------------------------------------------------------------
# Hit record
# --------------------------------------------------------------------------

class Hit(NamedTuple):
    score: int
    sequence: int
    first: int
    length: int
    peak: int
    batch: int

    def pack(self):
        return ((self.score & 0xFFFF)
                | (self.sequence & 0x3FF) << 16
                | (self.first & 0x3FF) << 26
                | (self.length & 0x7FF) << 36
                | (self.peak & 0x3FF) << 47
                | (self.batch & 0x7F) << 57)

    @classmethod
    def unpack(cls, word):
        return cls(signed(word, 16),
                   (word >> 16) & 0x3FF,
                   (word >> 26) & 0x3FF,
                   (word >> 36) & 0x7FF,
                   (word >> 47) & 0x3FF,
                   (word >> 57) & 0x7F)


class BatchResult(NamedTuple):
    sequences: list        # Hit record of every sequence, hit or not
    hits: list             # records at or above the threshold, in order
    overflow: bool


# --------------------------------------------------------------------------
# Scoring
# --------------------------------------------------------------------------

class Model:
    """A model of `length` positions, taken from the first positions given."""

    def __init__(self, positions, length, threshold=0):
        if not 1 <= length <= MAX_LENGTH:
            raise ValueError("model length must be 1 to 512")
        if len(positions) < length:
            raise ValueError("fewer positions than the model length")
        if not -32768 <= threshold <= 32767:
            raise ValueError("threshold is a 16-bit signed value")
        self.positions = [Position(*position).check() for position in positions[:length]]
        self.length = length
        self.threshold = threshold

    def row(self, code, previous):
        """One residue across positions 1..L, from the previous (M, I, D) or None at a start."""
        length = self.length
        old_match, old_insert, old_delete = previous or ([NEG_INF] * (length + 1),) * 3
        match = [NEG_INF] * (length + 1)
        insert = [NEG_INF] * (length + 1)
        delete = [NEG_INF] * (length + 1)
        peak = NEG_INF
        for k in range(1, length + 1):
            p = self.positions[k - 1]
            best = max(sat_add(old_match[k - 1], p.tmm),
                       sat_add(old_insert[k - 1], p.tim),
                       sat_add(old_delete[k - 1], p.tdm),
                       p.tbm)
            emission = p.emission[code] if code < NUM_CODES else 0
            match[k] = sat_add(best, emission)
            insert[k] = max(sat_add(old_match[k], p.tmi), sat_add(old_insert[k], p.tii))
            delete[k] = max(sat_add(match[k - 1], p.tmd), sat_add(delete[k - 1], p.tdd))
            peak = max(peak, match[k])
        return (match, insert, delete), peak

    def score_sequence(self, codes):
        """Returns (score, index of the first residue where R(L,i) equals it)."""
        state = None
        score = NEG_INF
        peak_at = 0
        for index, code in enumerate(codes):
            state, peak = self.row(code, state)
            if peak > score:
                score = peak
                peak_at = index
        return score, peak_at

    def score_residues(self, residues, overflow=False, batch_number=0):
        records = []
        for number, (first, codes) in enumerate(split_sequences(residues)):
            score, peak_at = self.score_sequence(codes)
            records.append(Hit(score, number, first, len(codes), first + peak_at,
                               batch_number % 128))
        hits = [record for record in records if record.score >= self.threshold]
        return BatchResult(records, hits, overflow)

    def score_batch(self, words, batch_number=0):
        """Scores the words of one batch, or returns None for an empty batch."""
        batch = read_batch(words)
        if not batch.residues:
            return None
        return self.score_residues(batch.residues, batch.overflow, batch_number)

    def score_stream(self, transfers):
        """Scores (word, last) transfers from a core reset and drops empty batches."""
        results = []
        batches, _ = split_stream(transfers)
        for words in batches:
            result = self.score_batch(words, len(results))
            if result is not None:
                results.append(result)
        return results


def hit_words(results: Iterable[BatchResult]):
    return [hit.pack() for result in results for hit in result.hits]


# --------------------------------------------------------------------------
# Register file
# --------------------------------------------------------------------------

REG_ID = 0x00
REG_STATUS = 0x01
REG_MODEL_LEN = 0x02
REG_THRESHOLD = 0x03
REG_PARAM_ADDR = 0x04
REG_PARAM_DATA = 0x05
REG_BATCH_COUNT = 0x06
REG_HIT_COUNT = 0x07

NUM_PES = 36
ID_VALUE = 0x5653_0100 | NUM_PES
STATUS_BUSY = 0x1
STATUS_REFUSED = 0x2
STATUS_OVERFLOW = 0x4


class Registers:
    """The register file as the host sees it, one access at a time.

    `busy` is STATUS.busy in the cycle of the access. `dropped` marks a
    residue dropped by the stream in the same cycle, which sets
    STATUS.overflow whatever the access does.
    """

    def __init__(self):
        self.memory = [None] * MAX_LENGTH
        self.core_reset()

    def core_reset(self, commit_met=None):
        """Register values after a core reset. The parameter memory is kept,
        except the position of a commit that the reset meets."""
        self.model_len = 0
        self.threshold = 0
        self.param_addr = 0
        self.refused = False
        self.overflow = False
        self.staging = [None] * PARAM_WORDS
        if commit_met is not None:
            self.memory[commit_met] = None

    def write(self, index, data, busy=False, dropped=False):
        """Performs a write and returns False where it is refused."""
        data &= 0xFFFFFFFF
        refuse = False
        if index == REG_STATUS:
            if data & STATUS_REFUSED:
                self.refused = False
            if data & STATUS_OVERFLOW:
                self.overflow = False
        elif index == REG_MODEL_LEN:
            refuse = busy or data > MAX_LENGTH
            if not refuse:
                self.model_len = data
        elif index == REG_THRESHOLD:
            refuse = busy
            if not refuse:
                self.threshold = signed(data, 16)
        elif index == REG_PARAM_ADDR:
            self.param_addr = data & 0xFFF
        elif index == REG_PARAM_DATA:
            word = self.param_addr & 7
            refuse = busy or word == 7
            if not refuse:
                self.stage(word, data)
        if dropped:
            self.overflow = True
        if refuse:
            self.refused = True
        return not refuse

    def stage(self, word, data):
        position = self.param_addr >> 3
        self.staging[word] = data
        if word < 6:
            self.param_addr += 1
            return
        if None in self.staging:
            self.memory[position] = None
        else:
            self.memory[position] = Position.from_words(self.staging)
        self.param_addr = ((position + 1) % MAX_LENGTH) << 3

    def drop(self):
        """A residue past the 1,024th is dropped."""
        self.overflow = True

    def read(self, index, busy=False, occupancy=0, batches=0, hits=0):
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: (int(busy) | int(self.refused) << 1 | int(self.overflow) << 2
                         | (occupancy & 0x1F) << 4),
            REG_MODEL_LEN: self.model_len,
            REG_THRESHOLD: self.threshold & 0xFFFF,
            REG_PARAM_ADDR: self.param_addr,
            REG_BATCH_COUNT: batches & 0xFFFFFFFF,
            REG_HIT_COUNT: hits & 0xFFFFFFFF,
        }
        return values.get(index, 0)

    def model(self):
        """The model in force, or None while MODEL_LEN is 0."""
        if self.model_len == 0:
            return None
        positions = self.memory[:self.model_len]
        if None in positions:
            raise ValueError("the model uses a position that is undefined")
        return Model(positions, self.model_len, self.threshold)


# --------------------------------------------------------------------------
# Hit stream held low
# --------------------------------------------------------------------------

HIT_FIFO_DEPTH = 16
WORDS_PAST_FULL = 2


def credit_stall(result, threshold, space=HIT_FIFO_DEPTH):
    """Index of the first sequence of a scored batch that cannot close while
    hit_ready stays low, or None when the whole batch is scored.

    `space` is the number of FIFO entries that no waiting record holds. A
    sequence takes a credit when the residue that closes it is issued: the
    start of the next sequence, or the batch's last residue for the last one.
    A credit comes back when its sequence scores below the threshold. The
    last residue takes both of its credits at once when it is a sequence of
    its own.
    """
    records = result.sequences
    count = len(records)
    hits_closed = 0
    for index, record in enumerate(records):
        if index == count - 1 and count > 1 and record.length == 1:
            break
        needed = 2 if (index == count - 2 and records[-1].length == 1) else 1
        if space - hits_closed < needed:
            return index
        hits_closed += int(record.score >= threshold)
    return None


def words_taken_with_hits_held(batches, threshold):
    """Number of residue words that an idle block takes when hit_ready stays
    low. `batches` holds (words, result) for each batch in stream order, with
    result None for an empty batch.

    Batches are scored one after the other until one stalls on its credits.
    An empty batch is taken whole and needs no batch buffer. After the stall
    the other batch buffer takes the words up to and including the next batch
    that holds a residue, and the word registers take the next two words, of
    one batch or two.
    """
    space = HIT_FIFO_DEPTH
    taken = 0
    for index, (words, result) in enumerate(batches):
        taken += words
        if result is None:
            continue
        if credit_stall(result, threshold, space) is not None:
            rest = batches[index + 1:]
            for place, (count, later) in enumerate(rest):
                taken += count
                if later is not None:
                    after = sum(count for count, _ in rest[place + 1:])
                    return taken + min(WORDS_PAST_FULL, after)
            return taken
        space -= len(result.hits)
    return taken
