#!/usr/bin/env python3
"""Two storage faults of the list decoder, emulated on the model.

The B0 lineage scenario uses noise seeds under which a fault changes the
record. Run this file to search for such seeds again after a change of the
scenario or of the model.
"""

import argparse
import sys

import numpy as np

import scr_model as model


class FaultyDecoder(model.ListDecoder):
    """The model's decoder with one fault of the hardware's storage.

    right_bit (path, child, bit): at an information leaf on the left of a pair,
    new path `path` taken from child `child` (2 parent + u) stores its right-leaf
    LLR with bit `bit` of the magnitude cleared.

    stage7_paths: at N = 512 each path reads the stage-7 partial sums at the
    root through a pointer that follows its lineage from leaf 127 on. These
    paths set their pointer back to their own memory at every stage-1 op.
    """

    def __init__(self, d, frozen, right_bit=None, stage7_paths=()):
        super().__init__(d, frozen)
        self.n_code = len(d)
        self.right_bit = right_bit
        self.stage7_paths = tuple(stage7_paths)
        self.pointer = None
        self.hits = 0

    def _leaf(self, llr, index):
        sums, parent = super()._leaf(llr, index)
        if self.pointer is not None and not self.frozen[index]:
            self.pointer = self.pointer[parent]
        return sums, parent

    def _pair(self, v, offset):
        # Every pair of leaves starts with a stage-1 op
        if self.pointer is not None and 128 <= offset < 256:
            for path in self.stage7_paths:
                if self.pointer[path] != path:
                    self.hits += 1
                self.pointer[path] = path

        a = v[:, :1]
        b = v[:, 1:]
        left = np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))
        sums_left, order_left = self._leaf(left[:, 0], offset)
        a = a[order_left]
        b = b[order_left]
        right = np.minimum(np.maximum(b + np.where(sums_left == 1, -a, a), -model.LLR_MAX), model.LLR_MAX)
        if self.right_bit is not None and not self.frozen[offset]:
            path, child, bit = self.right_bit
            if 2 * int(order_left[path]) + int(sums_left[path, 0]) == child:
                value = int(right[path, 0])
                if abs(value) >> bit & 1:
                    self.hits += 1
                    magnitude = abs(value) & ~(1 << bit)
                    right[path, 0] = -magnitude if value < 0 else magnitude
        sums_right, order_right = self._leaf(right[:, 0], offset + 1)
        sums_left = sums_left[order_right]
        return np.concatenate((sums_left ^ sums_right, sums_right), axis=1), order_left[order_right]

    def _left_half(self, v):
        # Node of leaves 0 to 255 at N = 512; its left child's sums are stored
        # at leaf 127 in each path's own memory
        a = v[:, :128]
        b = v[:, 128:]
        left = np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))
        stored, order_left = self._node(left, 0)
        self.pointer = np.arange(model.LIST_SIZE)
        a = a[order_left]
        b = b[order_left]
        right = np.minimum(np.maximum(b + np.where(stored == 1, -a, a), -model.LLR_MAX), model.LLR_MAX)
        sums_right, order_right = self._node(right, 128)
        read = stored[self.pointer]
        self.pointer = None
        return np.concatenate((read ^ sums_right, sums_right), axis=1), order_left[order_right]

    def _node(self, v, offset):
        if v.shape[1] == 2:
            return self._pair(v, offset)
        if v.shape[1] == 256 and offset == 0 and self.n_code == 512:
            return self._left_half(v)
        return super()._node(v, offset)


def record(words, metrics, k_info, crc_rnti):
    outcome = model.extract(k_info, 0, crc_rnti, 0, 0, 0, metrics, words)
    return outcome["record"]


def changed_records(d, frozen, k_info, crc_rnti, fault):
    """The record without and with the fault, None where no path passes."""
    words, metrics = model.decode(d, frozen)
    faulty = FaultyDecoder(d, frozen, **fault)
    faulty_words, faulty_metrics = faulty.run()
    return record(words, metrics, k_info, crc_rnti), record(faulty_words, faulty_metrics, k_info, crc_rnti)


def main():
    import gen_cases

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tries", type=int, default=20000, help="seeds tried for each candidate")
    args = parser.parse_args()
    scenario, plan = gen_cases.b0_lineage_plan()
    for index, entry in enumerate(plan):
        found = None
        for seed in range(entry["first_seed"], entry["first_seed"] + args.tries):
            d, frozen = gen_cases.lineage_llrs(scenario, entry, seed)
            before, after = changed_records(d, frozen, entry["k"], scenario.crc_rnti,
                                            gen_cases.DECODER_FAULTS[entry["fault"]])
            if before is not None and before != after:
                found = seed
                break
        print("candidate %2d %-9s seed %s" % (index, entry["fault"], found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
