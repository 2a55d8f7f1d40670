#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

import polar

KS = (12, 40, 100, 256, 333, 500, 1024)
CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# INDEPENDENT SC DECODER
# leaf by leaf, with one LLR array per level and no frozen-subtree shortcut

def sc_reference(y, mask):
    alpha = [None] * (polar.STAGES + 1)
    alpha[polar.STAGES] = np.asarray(y, dtype=np.int64)
    left = [None] * (polar.STAGES + 1)
    beta = None
    for i in range(polar.N):
        if i == 0:
            start = polar.STAGES
        else:
            top = (i & -i).bit_length()
            half = 1 << (top - 1)
            a = alpha[top][:half]
            b = alpha[top][half:]
            alpha[top - 1] = np.clip(b + (1 - 2 * left[top - 1].astype(np.int64)) * a, -127, 127)
            start = top - 1
        for level in range(start, 0, -1):
            half = 1 << (level - 1)
            a = alpha[level][:half]
            b = alpha[level][half:]
            magnitude = np.minimum(np.abs(a), np.abs(b))
            alpha[level - 1] = np.where((a < 0) ^ (b < 0), -magnitude, magnitude)
        bit = int(mask[i] and alpha[0][0] < 0)
        beta = np.array([bit], dtype=np.uint8)
        level = 0
        index = i
        while index & 1:
            beta = np.concatenate([left[level] ^ beta, beta])
            level += 1
            index >>= 1
        left[level] = beta
    return beta


# FAULTS FOR THE NEGATIVE RUN

def inject(fault):
    if fault == "crc":
        polar.CRC_POLY = 0xE23
    elif fault == "saturation":
        polar.INTERNAL_MAX = 63
    elif fault == "map":
        original = polar.lane_maps

        def lane_maps(mask, rng):
            maps = original(mask, rng)
            maps[1] = (maps[1][0], maps[1][1], polar.transvection(0, 4), maps[1][3])
            return maps
        polar.lane_maps = lane_maps
    elif fault == "selection":
        polar.select = lambda crc_ok, metric: np.argmax(metric, axis=1)


# CHECKS

def check_construction():
    previous = None
    for k in range(1, polar.N + 1, 37):
        mask = polar.info_mask(k)
        if previous is not None and (previous & ~mask).any():
            check(False, f"construction nested at K = {k}")
            return
        previous = mask
    check(True, "beta-expansion sets are nested over K")
    mask = polar.info_mask(500)
    closed = all(mask[i | (1 << b)] for i in np.flatnonzero(mask) for b in range(polar.STAGES))
    check(closed and mask.sum() == 500, "K = 500 set closed under setting index bits, 500 positions")


def check_transform_and_crc(rng):
    bits = rng.integers(0, 2, size=(4, polar.N), dtype=np.uint8)
    check((polar.transform(polar.transform(bits)) == bits).all(), "G is its own inverse")
    row = polar.transform(np.eye(polar.N, dtype=np.uint8)[5])
    check(np.array_equal(np.flatnonzero(row), [0, 1, 4, 5]), "row 5 of G covers 0, 1, 4, 5")
    info = polar.random_info(rng, 200, 64)
    check((polar.crc_remainder(info) == 0).all(), "CRC of 200 transmitted blocks passes")
    flipped = info.copy()
    flipped[np.arange(200), rng.integers(0, 64, 200)] ^= 1
    check((polar.crc_remainder(flipped) != 0).all(), "CRC fails after one flipped bit in 200 blocks")
    remainder = int(polar.crc_remainder(np.array([[1]]))[0])
    check(remainder == 0x621, "CRC: D^11 mod g(D) = D^10 + D^9 + D^5 + 1")


def check_automorphisms(rng):
    for k in KS:
        mask = polar.info_mask(k)
        maps = polar.lane_maps(mask, rng)
        membership = all(polar.is_automorphism(mask, polar.permutation(*m)) for m in maps)
        rank = all(polar.is_automorphism_by_rank(mask, polar.permutation(*m)) for m in maps)
        identity = maps[0] == (polar.IDENTITY, 0, polar.IDENTITY, 0)
        check(membership and rank and identity, f"K = {k}: lane 0 identity, lanes 1 to 7 automorphisms by membership and rank")
    mask = polar.info_mask(500)
    swap = polar.permutation(polar.IDENTITY, 0, polar.transvection(0, 4), 0)
    rejected = not polar.is_automorphism(mask, swap) and not polar.is_automorphism_by_rank(mask, swap)
    check(rejected, "K = 500: p0 += p4 is rejected by both tests")


def check_noiseless(rng):
    for k in KS:
        mask = polar.info_mask(k)
        maps = polar.lane_maps(mask, rng)
        info = polar.random_info(rng, 6, k)
        codewords = polar.encode(info, mask)
        amplitude = np.array([31, 31, 8, 8, 1, 1])[:, None]
        llr = np.where(codewords == 1, -amplitude - (amplitude == 31), amplitude)
        lane_info, crc_ok, metric, _ = polar.lane_candidates(llr, mask, maps)
        correct = (lane_info == info[:, None, :]).all()
        expected = (np.abs(polar.clip_channel(llr))).sum(axis=1)
        check(correct and crc_ok.all() and (metric == expected[:, None]).all(),
              f"K = {k}: noiseless frames decoded on every lane, CRC passes, metric = sum |y|")


def check_against_reference(rng):
    for k in (40, 500, 1024):
        mask = polar.info_mask(k)
        maps = polar.lane_maps(mask, rng)
        info = polar.random_info(rng, 3, k)
        llr = polar.awgn_llr(rng, polar.encode(info, mask), {40: -12.0, 500: -1.5, 1024: 7.0}[k])
        llr[0, :40] = 0
        agree = True
        for lane in (0, 3, 7):
            pi = polar.permutation(*maps[lane])
            y_permuted = polar.permute_rows(polar.clip_channel(llr), pi)
            root, _ = polar.sc_decode(y_permuted, mask)
            for frame in range(3):
                agree &= np.array_equal(root[frame], sc_reference(y_permuted[frame], mask))
        check(agree, f"K = {k}: batched decoder equals the leaf-by-leaf decoder on noisy frames, lanes 0, 3, 7")


def check_metric_domain(rng):
    mask = polar.info_mask(256)
    maps = polar.lane_maps(mask, rng)
    info = polar.random_info(rng, 20, 256)
    llr = polar.awgn_llr(rng, polar.encode(info, mask), -4.0)
    _, _, metric, roots = polar.lane_candidates(llr, mask, maps)
    y = polar.clip_channel(llr)
    same = True
    for lane in range(polar.LANES):
        codeword = roots[:, lane][:, polar.permutation(*maps[lane])]
        same &= np.array_equal(((1 - 2 * codeword.astype(np.int64)) * y).sum(axis=1), metric[:, lane])
    check(same, "metric in the permuted domain equals the correlation with x")


def check_selection():
    crc_ok = np.array([[0, 1, 0, 1, 0, 0, 0, 0],
                       [0, 0, 0, 0, 0, 0, 0, 0],
                       [1, 1, 1, 1, 1, 1, 1, 1],
                       [0, 0, 0, 0, 0, 0, 1, 0]], dtype=bool)
    metric = np.array([[900, 300, 100, 400, 0, 0, 0, 0],
                       [5, 7, 7, -2, 0, 0, 0, 0],
                       [10, 10, 10, 10, 10, 10, 10, 10],
                       [0, 0, 0, 0, 0, 0, -9, 0]])
    check(list(polar.select(crc_ok, metric)) == [3, 1, 0, 6],
          "selection: passing lane first, largest metric, lowest index on a tie")


def check_packing():
    bits = np.zeros(40, dtype=np.uint8)
    bits[[0, 31, 32, 39]] = 1
    check(polar.pack_words(bits) == [0x80000001, 0x81], "packing: bit b of word k is info bit 32k + b")


def read_case(path):
    lines = path.read_text().splitlines()
    entries = [int(line, 16) for line in lines if line and not line.startswith("//")]
    return lines[0], entries


def check_cases():
    import make_cases
    paths = sorted(CASE_DIRECTORY.glob("*.hex"))
    total_frames = 0
    total_bytes = 0
    for path in paths:
        first, entries = read_case(path)
        frames, k, words, stride = entries[:4]
        mask = np.array([(entries[4 + m] >> b) & 1 for m in range(32) for b in range(32)], dtype=bool)
        maps = [tuple(entries[36 + 4 * lane:40 + 4 * lane]) for lane in range(polar.LANES)]
        llr = np.zeros((frames, polar.N), dtype=np.int32)
        for frame in range(frames):
            base = make_cases.HEADER_ENTRIES + stride * frame
            for beat in range(32):
                word = entries[base + beat]
                for position in range(32):
                    value = (word >> (6 * position)) & 63
                    llr[frame, 32 * beat + position] = value - 64 if value >= 32 else value
        lane_info, crc_ok, metric, _ = polar.lane_candidates(llr, mask, maps)
        winners = polar.select(crc_ok, metric)
        match = first.startswith("// generated by model/make_cases.py") and mask.sum() == k
        match &= words == (k + 31) // 32 and len(entries) == make_cases.HEADER_ENTRIES + stride * frames
        match &= all(polar.is_automorphism(mask, polar.permutation(*m)) for m in maps)
        for frame in range(frames):
            base = make_cases.HEADER_ENTRIES + stride * frame + 32
            winner = int(winners[frame])
            expected = [words, int(crc_ok[frame, winner]), int(metric[frame, winner]) & 0xFFFF, winner]
            expected += polar.pack_words(lane_info[frame, winner]) + [0] * (32 - words)
            expected += [(int(crc_ok[frame, lane]) << 16) | (int(metric[frame, lane]) & 0xFFFF) for lane in range(8)]
            for lane in range(polar.LANES):
                expected += polar.pack_words(lane_info[frame, lane]) + [0] * (32 - words)
            match &= entries[base:base + stride - 32] == expected
        check(match, f"{path.name}: {frames} frames, K = {k}, decoded again from the file and equal")
        total_frames += frames
        total_bytes += path.stat().st_size
    check(len(paths) > 0 and total_frames <= 400 and total_bytes < 5_000_000,
          f"cases: {len(paths)} files, {total_frames} frames, {total_bytes} bytes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["crc", "saturation", "map", "selection"])
    parser.add_argument("--skip-cases", action="store_true")
    arguments = parser.parse_args()
    if arguments.fault:
        inject(arguments.fault)
    rng = np.random.default_rng(7)

    check_construction()
    check_transform_and_crc(rng)
    check_automorphisms(rng)
    check_noiseless(rng)
    check_against_reference(rng)
    check_metric_domain(rng)
    check_selection()
    check_packing()
    if not arguments.skip_cases:
        check_cases()

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
