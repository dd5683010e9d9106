import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gen_tables import MAP_BETA, log_table, map_table

SLOTS = 8
TONES = 256
CHAINS = 4
HYPOTHESES = 48
LANES = 4
TILES = 8
TILES_PER_ROW = 4
PASSES = 2
RESERVED_HYPOTHESIS = 63
SUM_BITS = 28
HYPOTHESIS_BITS = 6
OFFSET_BITS = 8
# code 255 is left free, because the MAC reads it as no estimate
SNR_LIMIT = 254

FINE_COS = (1024, 946, 724, 392)
FINE_SIN = (0, 392, 724, 946)
LOG2_STEP = 3083

# a disabled hypothesis has zero power on every tone, so its offset only has to be
# zero or less to put every tone at index 0
SUBSET_OFFSET = (0, 0, -12, -19, -24)

LOG_TABLE = log_table()
MAP_TABLE = map_table()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# word and definition fields

def unpack_word(word):
    chains = []
    for chain in range(CHAINS):
        i = signed(word >> (24 * chain), 12)
        q = signed(word >> (24 * chain + 12), 12)
        chains.append((i, q))
    noise = (word >> 96) & 0xFF
    return chains, noise


def pack_word(chains, noise):
    word = (noise & 0xFF) << 96
    for chain, (i, q) in enumerate(chains):
        word |= (i & 0xFFF) << (24 * chain)
        word |= (q & 0xFFF) << (24 * chain + 12)
    return word


def unpack_definition(definition):
    mask = definition & 0xF
    delays = (0, (definition >> 4) & 0xF, (definition >> 8) & 0xF, (definition >> 12) & 0xF)
    return mask, delays


def pack_definition(mask, delays):
    return (mask & 0xF) | ((delays[1] & 0xF) << 4) | ((delays[2] & 0xF) << 8) | ((delays[3] & 0xF) << 12)


# rotation

def rotation_step(tone, delay):
    return (tone * delay) % 16


def coarse_rotate(i, q, quarter):
    if quarter == 0:
        return i, q
    if quarter == 1:
        return q, -i
    if quarter == 2:
        return -i, -q
    return -q, i


def fine_rotate(i, q, m):
    rotated_i = (i * FINE_COS[m] + q * FINE_SIN[m] + 512) >> 10
    rotated_q = (q * FINE_COS[m] - i * FINE_SIN[m] + 512) >> 10
    return rotated_i, rotated_q


def rotate(i, q, step):
    i, q = coarse_rotate(i, q, step >> 2)
    return fine_rotate(i, q, step & 3)


# combine, power, log

def combine(chains, mask, delays, tone):
    total_i = 0
    total_q = 0
    for chain, (i, q) in enumerate(chains):
        if not (mask >> chain) & 1:
            continue
        if chain:
            i, q = rotate(i, q, rotation_step(tone, delays[chain]))
        total_i += i
        total_q += q
    return total_i, total_q


def power(i, q):
    return i * i + q * q


def log_power(value):
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 6:
        fraction = (value >> (exponent - 6)) & 63
    else:
        fraction = (value << (6 - exponent)) & 63
    return (exponent * LOG2_STEP + LOG_TABLE[fraction] + 128) >> 8


def tone_snr(log_value, mask, noise):
    return log_value + SUBSET_OFFSET[bin(mask).count("1")] - noise


def map_index(snr):
    return min(max(snr, 0), 255)


def table_entry(index):
    return MAP_TABLE[index]


# lane

def tone_entry(word, definition, tone):
    chains, noise = unpack_word(word)
    mask, delays = unpack_definition(definition)
    total_i, total_q = combine(chains, mask, delays, tone)
    snr = tone_snr(log_power(power(total_i, total_q)), mask, noise)
    return table_entry(map_index(snr))


def lane_sum(words, definition):
    accumulator = 0
    for tone, word in enumerate(words):
        entry = tone_entry(word, definition, tone)
        accumulator = entry if tone == 0 else accumulator + entry
    assert accumulator < 1 << SUM_BITS
    return accumulator


def hypothesis_index(lane, tile, pass_number, lanes=LANES):
    return 8 * lanes * pass_number + lanes * tile + lane


# comparison keys

def key(total, hypothesis):
    return (total << HYPOTHESIS_BITS) | hypothesis


def smaller(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return first if first <= second else second


# effective snr

def effective_snr(total):
    low = 0
    for level in range(7, -1, -1):
        probe = low | (1 << level)
        if MAP_TABLE[probe] * 256 >= total:
            low = probe
    return low


# snr offset

def apply_offset(hypothesis, snr, offset):
    # the register holds a two's-complement byte in quarter dB
    if hypothesis == RESERVED_HYPOTHESIS:
        return snr
    return min(max(snr + signed(offset, OFFSET_BITS), 0), SNR_LIMIT)


# decision

def search(sums, definitions, lanes=LANES):
    rows = []
    for row in range(TILES // TILES_PER_ROW):
        chain_best = None
        for column in range(TILES_PER_ROW):
            tile = row * TILES_PER_ROW + column
            tile_best = None
            for pass_number in range(PASSES):
                for lane in range(lanes):
                    hypothesis = hypothesis_index(lane, tile, pass_number, lanes)
                    if hypothesis >= HYPOTHESES:
                        continue
                    if definitions[hypothesis] & 0xF == 0:
                        continue
                    tile_best = smaller(tile_best, key(sums[hypothesis], hypothesis))
            chain_best = smaller(chain_best, tile_best)
        rows.append(chain_best)

    winner = smaller(rows[0], rows[1])
    if winner is None:
        return RESERVED_HYPOTHESIS, 0
    hypothesis = winner & ((1 << HYPOTHESIS_BITS) - 1)
    return hypothesis, effective_snr(winner >> HYPOTHESIS_BITS)


def decide(sums, definitions, lanes=LANES, offset=0):
    hypothesis, snr = search(sums, definitions, lanes)
    return hypothesis, apply_offset(hypothesis, snr, offset)


def evaluate(words, definitions, offset=0):
    sums = [lane_sum(words, definition) for definition in definitions]
    hypothesis, snr = decide(sums, definitions, offset=offset)
    return sums, hypothesis, snr


def decision_word(hypothesis, snr):
    return (hypothesis << 8) | snr


# block

class ProtocolError(Exception):
    pass


class Request:
    def __init__(self, slot, tag, words):
        self.slot = slot
        self.tag = tag
        self.words = words
        self.definitions = None
        self.sums = None
        self.hypothesis = None
        self.snr = None
        self.finished = False


class Block:
    """Transaction model of the block, driven in the order that transfers happen.

    Call estimate() before request() for transfers accepted in the same cycle. A
    request sees every estimate accepted up to its handshake, and the definitions
    as they stand at start(), its first read. Its decision takes the SNR offset as
    it stands at decision(), so nothing of the offset travels with the request.
    """

    def __init__(self):
        self.memory = [[0] * TONES for _ in range(SLOTS)]
        self.definitions = [0] * HYPOTHESES
        self.offset = 0
        self.held = []
        self.waiting = None
        self.reading = None
        self.pending = []

    def visible_words(self, slot):
        words = list(self.memory[slot])
        for held_slot, tone, word in self.held:
            if held_slot == slot:
                words[tone] = word
        return words

    def estimate(self, slot, tone, word):
        if self.waiting is not None:
            raise ProtocolError("estimate accepted between a handshake and its first read")

        # writes to the slot under evaluation wait for its last read
        if self.reading is not None and self.reading.slot == slot:
            if len(self.held) == 2:
                raise ProtocolError("third estimate for the slot under evaluation")
            self.held.append((slot, tone, word))
        else:
            self.memory[slot][tone] = word

    def define(self, index, definition):
        self.definitions[index] = definition & 0xFFFF

    def read_definition(self, index):
        return self.definitions[index]

    def write_offset(self, word):
        self.offset = word & ((1 << OFFSET_BITS) - 1)

    def read_offset(self):
        return self.offset

    def request(self, slot, tag):
        if self.waiting is not None:
            raise ProtocolError("request accepted while another waits to start")
        self.waiting = Request(slot, tag, self.visible_words(slot))
        self.pending.append(self.waiting)

    def start(self):
        if self.waiting is None or self.reading is not None:
            raise ProtocolError("no request ready to start")
        request = self.waiting
        self.waiting = None
        request.definitions = list(self.definitions)

        # The SNR is kept as the search left it, so that the limit acts once, at the decision.
        # An SNR of 255 limited here would lose one step under a negative offset.
        request.sums = [lane_sum(request.words, definition) for definition in request.definitions]
        request.hypothesis, request.snr = search(request.sums, request.definitions)
        self.reading = request

    def finish(self):
        if self.reading is None:
            raise ProtocolError("no request being read")
        for slot, tone, word in self.held:
            self.memory[slot][tone] = word
        self.held = []
        self.reading.finished = True
        self.reading = None

    def decision(self):
        if not self.pending or not self.pending[0].finished:
            raise ProtocolError("no decision due")
        request = self.pending.pop(0)
        return request.hypothesis, apply_offset(request.hypothesis, request.snr, self.offset), request.tag

    def core_reset(self):
        # the sram keeps its words and held writes are lost. A write accepted in the
        # last cycles before the reset may land or not, and the model keeps it, so
        # such a tone must be written again before it is checked.
        self.definitions = [0] * HYPOTHESES
        self.offset = 0
        self.held = []
        self.waiting = None
        self.reading = None
        self.pending = []

    def run(self, slot, tag):
        self.request(slot, tag)
        self.start()
        self.finish()
        return self.decision()
