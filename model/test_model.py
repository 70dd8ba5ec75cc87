"""Self-checks of the reference model."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scr_model as model  # noqa: E402


def ascii_bits(text):
    return [b for ch in text.encode() for b in model.int_to_bits(ch, 8)]


def poly_remainder(bits, poly):
    """CRC by long division of the message times D^24."""
    value = model.bits_to_int(list(bits) + [0] * 24)
    divisor = (1 << 24) | poly
    for shift in range(len(bits) - 1, -1, -1):
        if value >> (shift + 24) & 1:
            value ^= divisor << shift
    return value


def send(shape, payload, rnti, cce_map, scr, amplitude=60, slot=12, num_cce=32):
    agg, cce, logn = shape
    buffer = [0] * (32 * model.CCE_LLRS)
    coded = model.encode_dci(payload, 1 << logn, model.CCE_LLRS << agg, rnti)
    llrs = model.modulate(model.scramble(coded, *scr), amplitude)
    model.place_llrs(buffer, llrs, cce, 1 << agg, cce_map)
    return model.coreset_to_beats(buffer, num_cce, slot)


def configure(receiver, cands, cce_map, scr, crc_rnti, num_cce=32):
    masks = []
    for index, (agg, cce, logn, k_info) in enumerate(cands):
        frozen = model.frozen_set(1 << logn, k_info, model.CCE_LLRS << agg)
        masks.append(model.frozen_to_mask(frozen))
        receiver.write(model.REG_CAND + 4 * index, model.pack_candidate(agg, cce, index, logn, k_info))
    for index, mask in enumerate(masks):
        for lane in range(16):
            address = model.REG_MASK + 64 * index + 4 * lane
            receiver.write(address, (mask >> (32 * lane)) & 0xFFFFFFFF)
    for j in range(8):
        word = sum(cce_map[4 * j + q] << (8 * q) for q in range(4))
        receiver.write(model.REG_CCE_MAP + 4 * j, word)
    receiver.write(model.REG_NUM_CCE, num_cce)
    receiver.write(model.REG_NUM_CAND, len(cands))
    receiver.write(model.REG_SCR_ID, scr[0])
    receiver.write(model.REG_SCR_RNTI, scr[1])
    receiver.write(model.REG_CRC_RNTI, crc_rnti)
    receiver.write(model.REG_CTRL, 1)


class CrcTest(unittest.TestCase):
    def test_engine_against_catalogue(self):
        bits = ascii_bits("123456789")
        self.assertEqual(model.crc24c(bits, 0x864CFB), 0xCDE703)
        self.assertEqual(model.crc24c(bits, 0x800063), 0x23EF52)

    def test_crc24c_known_vector(self):
        bits = ascii_bits("123456789")
        self.assertEqual(model.crc24c(bits), 0xF48279)
        self.assertEqual(poly_remainder(bits, model.CRC24C_POLY), 0xF48279)

    def test_parity_closes_codeword(self):
        payload = ascii_bits("side")[:30]
        parity = model.crc_parity(payload, 0)
        self.assertEqual(model.crc24c([1] * 24 + payload + model.int_to_bits(parity, 24)), 0)

    def test_rnti_mask_on_last_sixteen_bits(self):
        payload = ascii_bits("dci")
        self.assertEqual(model.crc_parity(payload, 0xBEEF) ^ model.crc_parity(payload, 0), 0xBEEF)


class DecoderTest(unittest.TestCase):
    def test_tie_order_and_word_layout(self):
        words, metrics = model.decode([0] * 32, [0] * 32)
        self.assertEqual(words[0], 0xB3A29180)
        self.assertEqual(metrics, [0] * 8)

    def test_repetition_saturates_in_order(self):
        scr = (5, 9)
        chips = model.gold_sequence(model.scrambling_init(*scr), model.CCE_LLRS)
        received = [0] * model.CCE_LLRS
        for k, value in ((0, 100), (32, 100), (64, -120)):
            received[k] = -value if chips[k] else value
        buffer = received + [0] * (31 * model.CCE_LLRS)
        cand = {"agg": 0, "cce": 0, "mask": 0, "logn": 5, "k": 30}
        d = model.rate_recover(buffer, cand, list(range(32)), *scr)
        self.assertEqual(d[0], 7)

    def test_queue_pair_order(self):
        d = [((7 * i) % 255) - 127 for i in range(128)]
        self.assertEqual(model.unpack_queue_words(model.queue_words(d), 128), d)

    def test_shortened_bits_are_zero(self):
        for n_code, k_info, e_len in ((256, 120, 216), (512, 120, 216), (128, 60, 108)):
            self.assertEqual(model.selection_mode(n_code, k_info, e_len), "shortening")
            frozen = model.frozen_set(n_code, k_info, e_len)
            u = [0 if f else 1 for f in frozen]
            x = model.polar_encode(u)
            pattern = model.subblock_index(n_code)
            self.assertFalse(any(x[pattern[m]] for m in range(e_len, n_code)))


def leaf_llr(v, bits):
    """LLR of leaf len(bits) of a node, recomputed from the bits decided so far."""
    size = len(v)
    if size == 1:
        return v[0]
    half = size // 2
    if len(bits) < half:
        left = [(1 if (a > 0) == (b > 0) else -1) * min(abs(a), abs(b)) if a and b else 0
                for a, b in zip(v[:half], v[half:])]
        return leaf_llr(left, bits)
    sums = model.polar_encode(bits[:half])
    right = [model.sat(b - a if s else b + a) for a, b, s in zip(v[:half], v[half:], sums)]
    return leaf_llr(right, bits[half:])


def scalar_decode(d, frozen):
    paths = [([], 0 if p == 0 else model.METRIC_MAX) for p in range(8)]
    words = []
    for i in range(len(d)):
        llrs = [leaf_llr(list(d), bits) for bits, _ in paths]
        if frozen[i]:
            paths = [(bits + [0], min(metric + (abs(l) if l < 0 else 0), model.METRIC_MAX))
                     for (bits, metric), l in zip(paths, llrs)]
            continue
        children = []
        for p, ((bits, metric), l) in enumerate(zip(paths, llrs)):
            for u in (0, 1):
                cost = abs(l) if u != (1 if l < 0 else 0) else 0
                children.append((min(metric + cost, model.METRIC_MAX), 2 * p + u))
        survivors = sorted(children)[:8]
        words.append(sum(((c >> 1) | (c & 1) << 3) << (4 * r) for r, (_, c) in enumerate(survivors)))
        paths = [(paths[c >> 1][0] + [c & 1], m) for m, c in survivors]
    return words, [m for _, m in paths]


class ScalarDecoderTest(unittest.TestCase):
    """The list decoder against a plain recomputation of every leaf."""

    def test_matches_scalar_decoder(self):
        rng = np.random.default_rng(11)
        for logn, k_info, e_len in ((5, 28, 108), (6, 40, 108), (7, 60, 216), (7, 90, 108)):
            n_code = 1 << logn
            frozen = model.frozen_set(n_code, k_info, e_len)
            for noise in (20, 60):
                d = [int(v) for v in np.clip(np.round(40 + noise * rng.standard_normal(n_code)), -127, 127)]
                d = [v if rng.integers(0, 4) else -v for v in d]
                self.assertEqual(model.decode(d, frozen), scalar_decode(d, frozen))


class RoundTripTest(unittest.TestCase):
    def test_noiseless_round_trips(self):
        cands = [(4, 0, 9, 164), (3, 16, 8, 100), (2, 24, 9, 64), (1, 28, 8, 120),
                 (0, 30, 5, 30), (0, 31, 7, 40)]
        modes = {model.selection_mode(1 << c[2], c[3], model.CCE_LLRS << c[0]) for c in cands}
        self.assertEqual(modes, {"repetition", "puncturing", "shortening"})
        for cce_map in (list(range(32)), [(5 * j + 3) % 32 for j in range(32)]):
            receiver = model.Receiver()
            scr = (0x2AB, 0x1CD)
            configure(receiver, cands, cce_map, scr, 0x4242)
            buffer = [0] * (32 * model.CCE_LLRS)
            payloads = []
            for index, (agg, cce, logn, k_info) in enumerate(cands):
                payload = [0] + [(i * 7 + index) % 3 & 1 for i in range(k_info - 25)]
                payloads.append(payload)
                coded = model.encode_dci(payload, 1 << logn, model.CCE_LLRS << agg, 0x4242)
                llrs = model.modulate(model.scramble(coded, *scr), 50)
                model.place_llrs(buffer, llrs, cce, 1 << agg, cce_map)
            for last, slot, data in model.coreset_to_beats(buffer, 32, 12):
                receiver.beat(data, last, slot)
            self.assertEqual(receiver.counts, {"done": 6, "fail": 0, "late": 0, "skip": 0, "drop": 0})
            for record, payload in zip(receiver.records, payloads):
                self.assertEqual(record[2:], model.payload_words(payload))
                self.assertEqual((record[0] >> 16) & 0xFF, 12)

    def test_side_control_schedule(self):
        cands = [(2, 0, 9, 164)]
        receiver = model.Receiver()
        configure(receiver, cands, list(range(32)), (1, 2), 3, num_cce=4)
        receiver.strobe(255, 0)
        payload = [1, 0, 1, 0, 1, 1, 0, 0] + [0] * 132
        payload[8:16] = model.int_to_bits(0x9C, 8)
        payload[27] = 1
        for last, slot, data in send((2, 0, 9), payload, 3, list(range(32)), (1, 2), slot=255, num_cce=4):
            receiver.beat(data, last, slot)
        self.assertEqual(len(receiver.records), 1)
        self.assertEqual(receiver.counts["late"], 0)
        address = (((255 + 1 + 2) % 4) << 4) | 12
        self.assertTrue(receiver.schedule.valid[address])
        command = receiver.strobe(2, 12)
        self.assertEqual((command["beam"], command["forward"], command["tag"]), (0x9C, 1, 0))
        self.assertIsNone(receiver.strobe(2, 12))

    def test_broken_candidate_fails(self):
        cands = [(1, 0, 8, 100)]
        receiver = model.Receiver()
        configure(receiver, cands, list(range(32)), (1, 2), 3, num_cce=2)
        payload = [1, 1] + [0, 1] * 37
        beats = send((1, 0, 8), payload, 3, list(range(32)), (1, 2), num_cce=2)
        broken = []
        for b, (last, slot, data) in enumerate(beats):
            lanes = model.beat_lanes(data)
            if b < 14:
                lanes = [-x for x in lanes]
            broken.append((last, slot, model.lanes_to_beat(lanes)))
        for last, slot, data in broken:
            receiver.beat(data, last, slot)
        self.assertEqual(receiver.counts["fail"], 1)
        self.assertEqual(receiver.records, [])

    def test_wrong_beat_count_drops(self):
        receiver = model.Receiver()
        configure(receiver, [(0, 0, 6, 40)], list(range(32)), (1, 2), 3, num_cce=2)
        beats = send((0, 0, 6), [0] * 16, 3, list(range(32)), (1, 2), num_cce=2)
        for last, slot, data in beats[:-2] + beats[-1:]:
            receiver.beat(data, last, slot)
        self.assertEqual(receiver.counts["drop"], 1)
        self.assertEqual(receiver.counts["done"], 0)


class HoldTest(unittest.TestCase):
    """CTRL.sched_hold of revision A1."""

    def held_receiver(self, revision="A1"):
        receiver = model.Receiver(revision)
        receiver.write(model.REG_SCHED + 4 * 0x25, 0x8C1_2345)
        receiver.write(model.REG_CTRL, 0x3)
        return receiver

    def test_applied_entry_stays_valid(self):
        receiver = self.held_receiver()
        for slot in (2, 6, 10, 254):
            command = receiver.strobe(slot, 5)
            self.assertEqual((command["beam"], command["backhaul"], command["tag"]), (0x45, 0x3, 0x8C))
            self.assertEqual(receiver.read(model.REG_SCHED + 4 * 0x25), 0x88C1_2345)

    def test_invalid_entry_stays_invalid(self):
        receiver = self.held_receiver()
        self.assertIsNone(receiver.strobe(2, 6))
        self.assertIsNone(receiver.strobe(6, 6))
        self.assertEqual(receiver.read(model.REG_SCHED + 4 * 0x26) >> 31, 0)

    def test_hold_off_clears(self):
        receiver = self.held_receiver()
        self.assertIsNotNone(receiver.strobe(2, 5))
        receiver.write(model.REG_CTRL, 0x1)
        self.assertIsNotNone(receiver.strobe(6, 5))
        self.assertIsNone(receiver.strobe(10, 5))
        self.assertEqual(receiver.read(model.REG_SCHED + 4 * 0x25), 0x08C1_2345)

    def test_a0_ignores_bit_1(self):
        receiver = self.held_receiver("A0")
        self.assertEqual(receiver.read(model.REG_CTRL), 0x1)
        self.assertIsNotNone(receiver.strobe(2, 5))
        self.assertIsNone(receiver.strobe(6, 5))

    def test_ctrl_read_back_and_byte_strobes(self):
        receiver = model.Receiver("A1")
        for value in range(4):
            receiver.write(model.REG_CTRL, 0xFFFF_FFFC | value)
            self.assertEqual(receiver.read(model.REG_CTRL), value)
            receiver.write(model.REG_CTRL, ~value & 0xFFFF_FFFF, 0xE)
            self.assertEqual(receiver.read(model.REG_CTRL), value)
            self.assertEqual(receiver.schedule.hold, bool(value & 2))

    def test_resets(self):
        receiver = self.held_receiver()
        receiver.core_reset()
        self.assertIsNone(receiver.strobe(2, 5))
        self.assertEqual(receiver.read(model.REG_CTRL), 0x3)
        receiver.write(model.REG_SCHED + 4 * 0x25, 0x111_1111)
        self.assertIsNotNone(receiver.strobe(2, 5))
        receiver.register_reset()
        self.assertEqual(receiver.read(model.REG_CTRL), 0x0)
        self.assertEqual(receiver.read(model.REG_SCHED + 4 * 0x25) >> 31, 1)
        self.assertIsNotNone(receiver.strobe(2, 5))
        self.assertIsNone(receiver.strobe(6, 5))

    def test_unknown_revision(self):
        with self.assertRaises(ValueError):
            model.Receiver("B0")


CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith("// Generated by model/gen_cases.py"):
        raise ValueError(name + ": missing generator line")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


class VectorFileTest(unittest.TestCase):
    """The files in tests/cases, read back as a testbench would, agree with the model."""

    def test_scenarios(self):
        names = sorted(f[:-len("_meta.hex")] for f in os.listdir(CASES) if f.endswith("_meta.hex"))
        self.assertGreaterEqual(len(names), 10)
        for name in names:
            with self.subTest(scenario=name):
                receiver = model.Receiver()
                cfg = read_hex(name + "_cfg.hex")
                for value in cfg[1:1 + cfg[0]]:
                    receiver.write(value >> 32, value & 0xFFFFFFFF)
                meta = read_hex(name + "_meta.hex")
                receiver.strobe(meta[1], 0)
                beats = read_hex(name + "_beats.hex")
                for value in beats[1:1 + beats[0]]:
                    receiver.beat(value & ((1 << 64) - 1), value >> 72 & 1, value >> 64 & 0xFF)
                results = read_hex(name + "_results.hex")
                self.assertEqual(results[0], len(receiver.records))
                self.assertEqual(results[1:], [w for r in receiver.records for w in r])
                counts = read_hex(name + "_counts.hex")
                c = receiver.counts
                self.assertEqual(counts[1:], [c["done"], c["fail"], c["late"], c["skip"], c["drop"]])
                sched = read_hex(name + "_sched.hex")
                valid = [(a << 29) | (1 << 28) | receiver.schedule.entries[a]
                         for a in range(64) if receiver.schedule.valid[a]]
                self.assertEqual(sched[1:], valid)
                self.assertEqual(meta[3:], [sum(v >> 72 for v in beats[1:]), len(receiver.records)])

    def test_decoder_vectors(self):
        inputs = read_hex("dec_in.hex")
        outputs = read_hex("dec_out.hex")
        self.assertEqual(inputs[0], outputs[0])
        for case in range(inputs[0]):
            header, low, high = inputs[1 + 19 * case:4 + 19 * case]
            n_code = 1 << (header & 0xF)
            queue = inputs[4 + 19 * case:4 + 19 * case + n_code // 32]
            d = model.unpack_queue_words(queue, n_code)
            words, metrics = model.decode(d, model.mask_to_frozen(low | high << 256, n_code))
            expected = outputs[1 + 173 * case:1 + 173 * (case + 1)]
            self.assertEqual(expected[0], len(words))
            self.assertEqual(expected[1:1 + len(words)], words)
            self.assertEqual(expected[165:], metrics)

    def test_rate_recovery_vectors(self):
        inputs = read_hex("rr_in.hex")
        outputs = read_hex("rr_out.hex")
        position = 1
        out_position = 1
        for case in range(inputs[0]):
            head, identities, *map_words = inputs[position:position + 5]
            count = head >> 48
            beats = inputs[position + 5:position + 5 + count]
            position += 5 + count
            receiver = model.Receiver()
            receiver.write(model.REG_NUM_CCE, head >> 32 & 0x3F)
            receiver.write(model.REG_NUM_CAND, 1)
            receiver.write(model.REG_SCR_ID, identities & 0xFFFF)
            receiver.write(model.REG_SCR_RNTI, identities >> 16 & 0xFFFF)
            receiver.write(model.REG_CAND, head & 0xFFFFFFFF)
            bits = map_words[0] | map_words[1] << 64 | map_words[2] << 128
            for j in range(8):
                word = sum((bits >> (5 * (4 * j + q)) & 0x1F) << (8 * q) for q in range(4))
                receiver.write(model.REG_CCE_MAP + 4 * j, word)
            for b, data in enumerate(beats):
                receiver.beat(data, b == count - 1, head >> 40 & 0xFF)
            header = outputs[out_position]
            size = header >> 8 & 0x1F
            queue = outputs[out_position + 1:out_position + 1 + size]
            out_position += 1 + size
            if receiver.counts["drop"]:
                self.assertEqual(header & 3, 2)
            elif receiver.counts["skip"]:
                self.assertEqual(header & 3, 1)
            else:
                self.assertEqual(header & 3, 0)
                self.assertEqual(queue, receiver.outcomes[0]["queue"])
        self.assertEqual(position, len(inputs))
        self.assertEqual(out_position, len(outputs))

    def test_extraction_vectors(self):
        inputs = read_hex("xt_in.hex")
        outputs = read_hex("xt_out.hex")
        for case in range(inputs[0]):
            k_info, cand, rnti, rx_slot, cur_slot, tag = inputs[1 + 178 * case:7 + 178 * case]
            metrics = inputs[7 + 178 * case:15 + 178 * case]
            words = inputs[15 + 178 * case:15 + 178 * case + k_info]
            outcome = model.extract(k_info, cand, rnti, rx_slot, cur_slot, tag, metrics, words)
            expected = outputs[1 + 20 * case:1 + 20 * (case + 1)]
            self.assertEqual(expected[0] & 1, int(outcome["pass"]))
            self.assertEqual(expected[1:8], outcome["record"] or [0] * 7)
            pairs = [v for address, data in outcome["writes"] for v in (address, data)]
            self.assertEqual(expected[8:8 + len(pairs)], pairs)

    def test_hold_scripts(self):
        names = sorted(f for f in os.listdir(CASES) if f.startswith("a1_") and f.endswith(".hex"))
        self.assertGreaterEqual(len(names), 2)
        for name in names:
            with self.subTest(script=name):
                steps = read_hex(name)
                self.assertEqual(steps[0], len(steps) - 1)
                receiver = model.Receiver("A1")
                for step in steps[1:]:
                    kind, nibble, byte, data = step >> 44, step >> 40 & 0xF, step >> 32 & 0xFF, step & 0xFFFFFFFF
                    if kind == 1:
                        receiver.write(model.REG_SCHED + 4 * byte, data)
                    elif kind == 2:
                        receiver.write(model.REG_CTRL, data, nibble)
                    elif kind == 3:
                        command = receiver.strobe(byte, nibble)
                        fields = 0 if command is None else 1 << 31 | (
                            command["tag"] << 20 | command["forward"] << 19 | command["uplink"] << 18
                            | command["gain"] << 12 | command["backhaul"] << 8 | command["beam"])
                        self.assertEqual(data, fields)
                    elif kind == 4:
                        self.assertEqual(data, receiver.read(model.REG_SCHED + 4 * byte))
                    elif kind == 5:
                        self.assertEqual(data, receiver.read(model.REG_CTRL))
                    else:
                        self.fail("step kind %d" % kind)


if __name__ == "__main__":
    unittest.main()
