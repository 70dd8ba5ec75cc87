"""Bit-exact reference model of the Amagasaki-SCR side-control receiver."""

import functools

import numpy as np

LLR_MAX = 127
CCE_LLRS = 108
METRIC_MAX = 65535
LIST_SIZE = 8
MAX_K = 164
CRC_BITS = 24
CRC24C_POLY = 0xB2B117
SLOT_BUFFER_BEATS = 512

# 3GPP TS 38.212, Table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

# 3GPP TS 38.212, Table 5.3.1.1-1
PI_MAX = (
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53,
    54, 56, 58, 59, 61, 62, 65, 66, 67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87,
    88, 89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115, 118, 119,
    120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15,
    21, 27, 29, 32, 35, 43, 46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94,
    96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128, 130, 133, 135,
    141, 6, 11, 16, 22, 30, 33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117,
    125, 131, 136, 142, 12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18, 38,
    144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156,
    157, 158, 159, 160, 161, 162, 163,
)

# Register addresses
REG_CTRL = 0x0004
REG_IRQ_ENABLE = 0x0010
REG_NUM_CCE = 0x0014
REG_NUM_CAND = 0x0018
REG_SCR_ID = 0x001C
REG_SCR_RNTI = 0x0020
REG_CRC_RNTI = 0x0024
REG_CCE_MAP = 0x0040
REG_CAND = 0x0080
REG_MASK = 0x1000
REG_SCHED = 0x0800

# Bits that read back from the register-domain RW registers
REG_FIELDS = {
    REG_IRQ_ENABLE: 0x1F, REG_NUM_CCE: 0x3F, REG_NUM_CAND: 0x1F, REG_SCR_ID: 0xFFFF,
    REG_SCR_RNTI: 0xFFFF, REG_CRC_RNTI: 0xFFFF,
    **{REG_CCE_MAP + 4 * j: 0x1F1F1F1F for j in range(8)},
    **{REG_CAND + 4 * j: 0xFF0F1FFF for j in range(16)},
}

# CTRL bits by revision: enable in both, sched_hold from A1 on
CTRL_ENABLE = 0x1
CTRL_SCHED_HOLD = 0x2
CTRL_FIELDS = {"A0": CTRL_ENABLE, "A1": CTRL_ENABLE | CTRL_SCHED_HOLD}


def sat(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def int_to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


# Scrambling sequence, 3GPP TS 38.211 section 5.2.1

_gold_cache = {}


def gold_sequence(c_init, length):
    cached = _gold_cache.get(c_init)
    if cached is not None and len(cached) >= length:
        return cached[:length]
    offset = 1600
    total = max(length, 16 * CCE_LLRS) + offset + 31
    x1 = np.zeros(total, dtype=np.uint8)
    x2 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for i in range(total - 31):
        x1[i + 31] = x1[i + 3] ^ x1[i]
        x2[i + 31] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i]
    chips = (x1[offset:total - 31] ^ x2[offset:total - 31]).astype(np.uint8)
    _gold_cache[c_init] = chips
    return chips[:length]


def scrambling_init(scr_id, scr_rnti):
    return (scr_rnti * 65536 + scr_id) % (1 << 31)


# Index maps

def subblock_index(n_code):
    block = n_code // 32
    return [SUBBLOCK_PATTERN[m // block] * block + m % block for m in range(n_code)]


def info_pattern(k_info):
    shift = MAX_K - k_info
    return [v - shift for v in PI_MAX if v >= shift]


def selection_mode(n_code, k_info, e_len):
    if e_len >= n_code:
        return "repetition"
    if 16 * k_info <= 7 * e_len:
        return "puncturing"
    return "shortening"


# CRC24C

def crc24c(bits, poly=CRC24C_POLY):
    register = 0
    for bit in bits:
        feedback = int(bit) ^ ((register >> 23) & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= poly
    return register


def crc_parity(payload, rnti):
    return crc24c([1] * CRC_BITS + list(payload)) ^ (rnti & 0xFFFF)


# Candidate word

def parse_candidate(word):
    return {
        "agg": word & 0x7,
        "cce": (word >> 3) & 0x1F,
        "mask": (word >> 8) & 0x1F,
        "logn": (word >> 16) & 0xF,
        "k": (word >> 24) & 0xFF,
    }


def pack_candidate(agg, cce, mask, logn, k_info):
    return (agg & 7) | ((cce & 31) << 3) | ((mask & 31) << 8) | ((logn & 15) << 16) | ((k_info & 255) << 24)


def well_formed(cand, num_cce):
    agg = cand["agg"]
    if agg > 4:
        return False
    level = 1 << agg
    n_log = cand["logn"]
    if not 5 <= n_log <= 9:
        return False
    k_info = cand["k"]
    return (cand["cce"] + level <= num_cce
            and 25 <= k_info <= min(1 << n_log, MAX_K)
            and k_info <= CCE_LLRS * level)


def coreset_beats(num_cce):
    return (CCE_LLRS * num_cce + 7) // 8


# Beats

def beat_lanes(data):
    lanes = []
    for i in range(8):
        byte = (data >> (8 * i)) & 0xFF
        lanes.append(byte - 256 if byte >= 128 else byte)
    return lanes


def lanes_to_beat(lanes):
    data = 0
    for i, llr in enumerate(lanes):
        data |= (int(llr) & 0xFF) << (8 * i)
    return data


# Rate recovery

def rate_recover(buffer, cand, cce_map, scr_id, scr_rnti):
    level = 1 << cand["agg"]
    n_code = 1 << cand["logn"]
    e_len = CCE_LLRS * level
    k_info = cand["k"]

    # CCE gather
    received = []
    for j in range(cand["cce"], cand["cce"] + level):
        start = CCE_LLRS * cce_map[j]
        received.extend(buffer[start:start + CCE_LLRS])

    # Descrambling
    chips = gold_sequence(scrambling_init(scr_id, scr_rnti), e_len)
    e = [-r if c else r for r, c in zip(received, chips)]

    # Bit selection inverse
    mode = selection_mode(n_code, k_info, e_len)
    if mode == "repetition":
        y = [0] * n_code
        for k in range(e_len):
            y[k % n_code] = sat(y[k % n_code] + e[k])
    elif mode == "puncturing":
        y = [0] * (n_code - e_len) + e
    else:
        y = e + [LLR_MAX] * (n_code - e_len)

    # Sub-block deinterleave
    d = [0] * n_code
    for m, j in enumerate(subblock_index(n_code)):
        d[j] = y[m]
    return d


def queue_words(d):
    half = len(d) // 2
    words = []
    for w in range(len(d) // 32):
        word = 0
        for i in range(16):
            word |= (d[16 * w + i] & 0xFF) << (16 * i)
            word |= (d[16 * w + i + half] & 0xFF) << (16 * i + 8)
        words.append(word)
    return words


def unpack_queue_words(words, n_code):
    half = n_code // 2
    d = [0] * n_code
    for w, word in enumerate(words):
        for i in range(16):
            low = (word >> (16 * i)) & 0xFF
            high = (word >> (16 * i + 8)) & 0xFF
            d[16 * w + i] = low - 256 if low >= 128 else low
            d[16 * w + i + half] = high - 256 if high >= 128 else high
    return d


# List decoder

class ListDecoder:
    """Successive-cancellation list decoder, bit-exact to the hardware."""

    def __init__(self, d, frozen):
        self.frozen = [bool(x) for x in frozen]
        self.llr = np.tile(np.asarray(d, dtype=np.int32), (LIST_SIZE, 1))
        self.metric = np.full(LIST_SIZE, METRIC_MAX, dtype=np.int64)
        self.metric[0] = 0
        self.words = []

    def run(self):
        self._node(self.llr, 0)
        return self.words, [int(m) for m in self.metric]

    def _leaf(self, llr, index):
        penalty = np.abs(llr)
        hard = llr < 0
        if self.frozen[index]:
            self.metric = np.minimum(self.metric + np.where(hard, penalty, 0), METRIC_MAX)
            return np.zeros((LIST_SIZE, 1), dtype=np.int32), np.arange(LIST_SIZE)

        # Children 2p + u
        children = np.empty(2 * LIST_SIZE, dtype=np.int64)
        children[0::2] = self.metric + np.where(hard, penalty, 0)
        children[1::2] = self.metric + np.where(hard, 0, penalty)
        children = np.minimum(children, METRIC_MAX)

        # Survivor selection
        order = np.argsort(children, kind="stable")[:LIST_SIZE]
        parent = order >> 1
        bit = (order & 1).astype(np.int32)
        self.metric = children[order]
        word = 0
        for rank in range(LIST_SIZE):
            word |= int(parent[rank]) << (4 * rank)
            word |= int(bit[rank]) << (4 * rank + 3)
        self.words.append(word)
        return bit.reshape(LIST_SIZE, 1), parent

    def _node(self, v, offset):
        size = v.shape[1]
        if size == 1:
            return self._leaf(v[:, 0], offset)
        half = size // 2
        a = v[:, :half]
        b = v[:, half:]

        # Left child, min-sum f
        left = np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))
        sums_left, order_left = self._node(left, offset)

        # Right child, saturating g
        a = a[order_left]
        b = b[order_left]
        right = np.minimum(np.maximum(b + np.where(sums_left == 1, -a, a), -LLR_MAX), LLR_MAX)
        sums_right, order_right = self._node(right, offset + half)

        sums_left = sums_left[order_right]
        sums = np.concatenate((sums_left ^ sums_right, sums_right), axis=1)
        return sums, order_left[order_right]


def decode(d, frozen):
    return ListDecoder(d, frozen).run()


def mask_to_frozen(mask_bits, n_code):
    return [(mask_bits >> i) & 1 for i in range(n_code)]


# Extraction

def path_order(metrics):
    return sorted(range(LIST_SIZE), key=lambda p: (metrics[p], p))


def traceback(words, k_info, path):
    bits = [0] * k_info
    for j in range(k_info - 1, -1, -1):
        group = (words[j] >> (4 * path)) & 0xF
        bits[j] = group >> 3
        path = group & 0x7
    return bits


def deinterleave_info(ordered_bits):
    k_info = len(ordered_bits)
    bits = [0] * k_info
    for k, source in enumerate(info_pattern(k_info)):
        bits[source] = ordered_bits[k]
    return bits


def check_crc(bits, rnti):
    payload = bits[:-CRC_BITS]
    parity = bits_to_int(bits[-CRC_BITS:])
    return crc_parity(payload, rnti) == parity


def field(bits, start, width):
    return bits_to_int([bits[i] if i < len(bits) else 0 for i in range(start, start + width)])


def side_control_entries(payload, rx_slot):
    offset = field(payload, 2, 2)
    first_symbol = field(payload, 4, 4)
    target = (rx_slot + 1 + offset) % 256
    count = (len(payload) - 8) // 20 if len(payload) >= 28 else 0
    entries = []
    for m in range(count):
        base = 8 + 20 * m
        symbol = first_symbol + m
        if symbol > 13:
            continue
        entries.append({
            "symbol": symbol,
            "beam": field(payload, base, 8),
            "backhaul": field(payload, base + 8, 4),
            "gain": field(payload, base + 12, 6),
            "uplink": field(payload, base + 18, 1),
            "forward": field(payload, base + 19, 1),
        })
    return target, entries


def schedule_entry(tag, entry):
    return ((tag & 0xFF) << 20 | entry["forward"] << 19 | entry["uplink"] << 18
            | entry["gain"] << 12 | entry["backhaul"] << 8 | entry["beam"])


def payload_words(payload):
    words = []
    for j in range(5):
        word = 0
        for b in range(32):
            index = 32 * j + b
            if index < len(payload) and payload[index]:
                word |= 1 << (31 - b)
        words.append(word)
    return words


def extract(k_info, cand_index, crc_rnti, rx_slot, cur_slot, tag, metrics, words):
    """One candidate's extraction. Returns the outcome, record and schedule writes."""
    outcome = {"pass": False, "side": False, "late": False, "record": None,
               "writes": [], "rank": None, "path": None, "payload": None}
    chosen = None
    for rank, path in enumerate(path_order(metrics)):
        if metrics[path] == METRIC_MAX:
            break
        bits = deinterleave_info(traceback(words, k_info, path))
        if check_crc(bits, crc_rnti):
            chosen = (rank, path, bits)
            break
    if chosen is None:
        return outcome
    rank, path, bits = chosen

    payload = bits[:-CRC_BITS]
    side = len(payload) >= 2 and payload[0] == 1 and payload[1] == 0
    late = False
    writes = []
    if side:
        target, entries = side_control_entries(payload, rx_slot)
        distance = (target - cur_slot) % 256
        late = not 1 <= distance <= 3
        if not late:
            for entry in entries:
                address = ((target % 4) << 4) | entry["symbol"]
                writes.append((address, schedule_entry(tag, entry)))

    info = ((cand_index & 0xF) | (rank << 4) | (int(side) << 7) | (int(late) << 8)
            | ((rx_slot & 0xFF) << 16) | ((tag & 0xFF) << 24))
    metric_word = (metrics[path] & 0xFFFF) | ((k_info & 0xFF) << 16)
    outcome.update({
        "pass": True, "side": side, "late": late, "writes": writes,
        "rank": rank, "path": path, "payload": payload,
        "record": [info, metric_word] + payload_words(payload),
    })
    return outcome


# Beam schedule

class BeamSchedule:
    """64 entries at {slot mod 4, symbol}. With hold set, a strobe leaves the valid flag."""

    def __init__(self):
        self.entries = [0] * 64
        self.valid = [False] * 64
        self.hold = False

    def write(self, address, data):
        self.entries[address] = data & 0xFFFFFFF
        self.valid[address] = True

    def read(self, address):
        return int(self.valid[address]) << 31 | self.entries[address]

    def clear_flags(self):
        self.valid = [False] * 64

    def strobe(self, slot, symbol):
        address = ((slot % 4) << 4) | (symbol & 0xF)
        applied = self.entries[address] if self.valid[address] else None
        if not self.hold:
            self.valid[address] = False
        if applied is None:
            return None
        return {
            "tag": applied >> 20 & 0xFF, "forward": applied >> 19 & 1,
            "uplink": applied >> 18 & 1, "gain": applied >> 12 & 0x3F,
            "backhaul": applied >> 8 & 0xF, "beam": applied & 0xFF,
        }


# Whole block

class Receiver:
    """Register image, ingest, candidates, decoder, extraction and schedule.

    revision is "A0" or "A1". A1 adds CTRL.sched_hold (bit 1), which A0 reads
    as 0 and ignores.
    """

    def __init__(self, revision="A0"):
        if revision not in CTRL_FIELDS:
            raise ValueError("unknown revision " + str(revision))
        self.revision = revision
        self.regs = {}
        self.mask_words = [0] * 64
        self.schedule = BeamSchedule()
        self.counts = {"done": 0, "fail": 0, "late": 0, "skip": 0, "drop": 0}
        self.tag = 0
        self.cur_slot = 0
        self.records = []
        self.outcomes = []
        self.ingest_count = 0
        self.ingest_lanes = []
        self.discarding = False

    # Registers
    def write(self, address, data, strobe=0xF):
        """A firmware write. The windows take whole words only."""
        windows = REG_MASK <= address < REG_MASK + 64 * 32 or REG_SCHED <= address < REG_SCHED + 0x100
        if windows and strobe != 0xF:
            return
        if REG_MASK <= address < REG_MASK + 64 * 32:
            word = (address - REG_MASK) // 32
            lane = (address - REG_MASK) % 32 // 4
            keep = self.mask_words[word] & ~(0xFFFFFFFF << (32 * lane))
            self.mask_words[word] = keep | ((data & 0xFFFFFFFF) << (32 * lane))
        elif REG_SCHED <= address < REG_SCHED + 0x100:
            self.schedule.write((address - REG_SCHED) // 4, data)
        else:
            bytes_kept = sum(0xFF << (8 * b) for b in range(4) if not strobe >> b & 1)
            self.regs[address] = (self.reg(address) & bytes_kept) | (data & 0xFFFFFFFF & ~bytes_kept)
            if address == REG_CTRL:
                self.schedule.hold = bool(self.read(REG_CTRL) & CTRL_SCHED_HOLD)

    def read(self, address):
        """A firmware read of CTRL, an RW register or a window."""
        if address == REG_CTRL:
            return self.reg(REG_CTRL) & CTRL_FIELDS[self.revision]
        if REG_SCHED <= address < REG_SCHED + 0x100:
            return self.schedule.read((address - REG_SCHED) // 4)
        if REG_MASK <= address < REG_MASK + 64 * 32:
            word = (address - REG_MASK) // 32
            lane = (address - REG_MASK) % 32 // 4
            return (self.mask_words[word] >> (32 * lane)) & 0xFFFFFFFF
        return self.reg(address) & REG_FIELDS.get(address, 0)

    def reg(self, address):
        return self.regs.get(address, 0)

    # Resets
    def core_reset(self):
        """rst_n: schedule flags, counters, tag and ingest. The records and
        outcomes lists are logs and stay."""
        self.schedule.clear_flags()
        self.counts = dict.fromkeys(self.counts, 0)
        self.tag = 0
        self.cur_slot = 0
        self._restart_ingest()
        self.discarding = False

    def register_reset(self):
        """s_axi_aresetn: every register-domain register, sched_hold with CTRL."""
        self.regs = {}
        self.schedule.hold = False

    def cce_map(self):
        entries = []
        for j in range(32):
            word = self.reg(REG_CCE_MAP + 4 * (j // 4))
            entries.append((word >> (8 * (j % 4))) & 0x1F)
        return entries

    def mask(self, index):
        return self.mask_words[2 * index] | (self.mask_words[2 * index + 1] << 256)

    def strobe(self, slot, symbol):
        self.cur_slot = slot & 0xFF
        return self.schedule.strobe(slot, symbol)

    # Ingest
    def beat(self, data, last, slot):
        if self.discarding:
            if last:
                self.discarding = False
            return
        self.ingest_lanes.extend(max(-LLR_MAX, x) for x in beat_lanes(data))
        self.ingest_count += 1
        if not last and self.ingest_count == SLOT_BUFFER_BEATS:
            self.counts["drop"] += 1
            self._restart_ingest()
            self.discarding = True
            return
        if last:
            count = self.ingest_count
            lanes = self.ingest_lanes
            self._restart_ingest()
            if count != coreset_beats(self.reg(REG_NUM_CCE) & 0x3F):
                self.counts["drop"] += 1
                return
            self._process(lanes, slot & 0xFF)

    def _restart_ingest(self):
        self.ingest_count = 0
        self.ingest_lanes = []

    # Candidates of one closed CORESET
    def _process(self, buffer, rx_slot):
        num_cce = self.reg(REG_NUM_CCE) & 0x3F
        num_cand = min(self.reg(REG_NUM_CAND) & 0x1F, 16)
        scr_id = self.reg(REG_SCR_ID) & 0xFFFF
        scr_rnti = self.reg(REG_SCR_RNTI) & 0xFFFF
        crc_rnti = self.reg(REG_CRC_RNTI) & 0xFFFF
        padded = list(buffer) + [0] * (8 * SLOT_BUFFER_BEATS - len(buffer))
        for index in range(num_cand):
            cand = parse_candidate(self.reg(REG_CAND + 4 * index))
            if not well_formed(cand, num_cce):
                self.counts["skip"] += 1
                self.outcomes.append({"cand": index, "slot": rx_slot, "skipped": True})
                continue
            n_code = 1 << cand["logn"]
            d = rate_recover(padded, cand, self.cce_map(), scr_id, scr_rnti)
            words, metrics = decode(d, mask_to_frozen(self.mask(cand["mask"]), n_code))
            outcome = extract(cand["k"], index, crc_rnti, rx_slot, self.cur_slot,
                              self.tag, metrics, words)
            outcome.update({"cand": index, "slot": rx_slot, "skipped": False,
                            "queue": queue_words(d), "words": words, "metrics": metrics})
            self.outcomes.append(outcome)
            self.counts["done"] += 1
            if not outcome["pass"]:
                self.counts["fail"] += 1
                continue
            for address, data in outcome["writes"]:
                self.schedule.write(address, data)
            if outcome["late"]:
                self.counts["late"] += 1
            if outcome["side"]:
                self.tag = (self.tag + 1) % 256
            self.records.append(outcome["record"])


# Transmit side, for making cases

def polarization_weight(index):
    return sum(2.0 ** (j / 4.0) for j in range(10) if (index >> j) & 1)


@functools.lru_cache(maxsize=None)
def frozen_set(n_code, k_info, e_len):
    """Frozen flags by polarization weight, with the rate-matching pre-frozen set."""
    pattern = subblock_index(n_code)
    pre_frozen = set()
    mode = selection_mode(n_code, k_info, e_len)
    if mode == "puncturing":
        pre_frozen.update(pattern[m] for m in range(n_code - e_len))
        if 4 * e_len >= 3 * n_code:
            limit = -(-(3 * n_code - 2 * e_len) // 4)
        else:
            limit = -(-(9 * n_code - 4 * e_len) // 16)
        pre_frozen.update(range(limit))
    elif mode == "shortening":
        pre_frozen.update(pattern[m] for m in range(e_len, n_code))
    reliability = sorted(range(n_code), key=lambda i: (polarization_weight(i), i))
    usable = [i for i in reliability if i not in pre_frozen]
    info = set(usable[-k_info:])
    return tuple(0 if i in info else 1 for i in range(n_code))


def frozen_to_mask(frozen):
    return sum(1 << i for i, f in enumerate(frozen) if f)


def polar_encode(u):
    x = np.array(u, dtype=np.uint8)
    n_code = len(x)
    step = 1
    while step < n_code:
        blocks = x.reshape(-1, 2, step)
        blocks[:, 0, :] ^= blocks[:, 1, :]
        step *= 2
    return x


def encode_dci(payload, n_code, e_len, rnti, frozen=None):
    """DCI payload bits to the E rate-matched bits, before scrambling.

    frozen gives the frozen flags of another mask than the one of frozen_set.
    """
    k_info = len(payload) + CRC_BITS
    parity = crc_parity(payload, rnti)
    c = list(payload) + int_to_bits(parity, CRC_BITS)
    interleaved = [c[source] for source in info_pattern(k_info)]

    if frozen is None:
        frozen = frozen_set(n_code, k_info, e_len)
    if len(frozen) != n_code or n_code - sum(frozen) != k_info:
        raise ValueError("the frozen set does not leave K information positions")
    u = [0] * n_code
    info_positions = [i for i in range(n_code) if not frozen[i]]
    for bit, position in zip(interleaved, info_positions):
        u[position] = bit
    x = polar_encode(u)

    y = [int(x[j]) for j in subblock_index(n_code)]
    mode = selection_mode(n_code, k_info, e_len)
    if mode == "repetition":
        return [y[k % n_code] for k in range(e_len)]
    if mode == "puncturing":
        return y[n_code - e_len:]
    return y[:e_len]


def scramble(bits, scr_id, scr_rnti):
    chips = gold_sequence(scrambling_init(scr_id, scr_rnti), len(bits))
    return [int(b) ^ int(c) for b, c in zip(bits, chips)]


def modulate(bits, amplitude, snr_db=None, rng=None):
    """Bits to 8-bit LLRs. Without an SNR the LLRs are +-amplitude."""
    signs = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    if snr_db is None:
        values = np.round(amplitude * signs)
    else:
        sigma = np.sqrt(0.5 / 10.0 ** (snr_db / 10.0))
        values = np.round(amplitude * (signs + sigma * rng.standard_normal(len(bits))))
    return [int(v) for v in np.clip(values, -LLR_MAX, LLR_MAX)]


def place_llrs(buffer, llrs, first_cce, level, cce_map):
    for j in range(level):
        start = CCE_LLRS * cce_map[first_cce + j]
        buffer[start:start + CCE_LLRS] = llrs[CCE_LLRS * j:CCE_LLRS * (j + 1)]


def coreset_to_beats(buffer, num_cce, slot, beats=None):
    count = coreset_beats(num_cce) if beats is None else beats
    lanes = list(buffer[:CCE_LLRS * num_cce])
    lanes += [0] * (8 * count - len(lanes))
    result = []
    for b in range(count):
        result.append((b == count - 1, slot, lanes_to_beat(lanes[8 * b:8 * b + 8])))
    return result
