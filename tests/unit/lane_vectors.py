import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import polar  # noqa: E402

CASE_FIELDS = 8


def random_invertible(rng):
    while True:
        matrix = int(rng.integers(0, 1 << 25))
        if polar.matrix_invertible(matrix):
            return matrix


def case(rng, k, llr, codeword_kind, maps_kind):
    mask = polar.info_mask(k)
    if maps_kind == "identity":
        lane_map = (polar.IDENTITY, 0, polar.IDENTITY, 0)
    elif maps_kind == "automorphism":
        lane_map = polar.lane_maps(mask, rng)[int(rng.integers(1, polar.LANES))]
    else:
        lane_map = (random_invertible(rng), int(rng.integers(32)), random_invertible(rng), int(rng.integers(32)))
    pi = polar.permutation(*lane_map)

    if codeword_kind == "valid":
        x = polar.encode(polar.random_info(rng, 1, k), mask)[0]
        xhat = polar.permute_rows(x, pi)
    elif codeword_kind == "ones":
        xhat = np.ones(polar.N, dtype=np.uint8)
    else:
        xhat = rng.integers(0, 2, size=polar.N, dtype=np.uint8)

    y_permuted = polar.permute_rows(polar.clip_channel(llr), pi)
    codeword = xhat[pi]
    u = polar.transform(codeword)
    info = u[mask]
    crc_ok = int(polar.crc_remainder(info)[0] == 0)
    metric = int(((1 - 2 * xhat.astype(np.int64)) * y_permuted).sum())
    words = polar.pack_words(info)
    return {
        "map": lane_map, "mask": polar.mask_words(mask), "llr": llr, "xhat": xhat,
        "channel": y_permuted, "k": k, "crc_ok": crc_ok, "metric": metric, "words": words,
    }


def beat_hex(values):
    word = 0
    for position, value in enumerate(values):
        word |= (int(value) & 63) << (6 * position)
    return f"{word:048x}"


def bits_hex(bits):
    word = 0
    for position, bit in enumerate(bits):
        word |= int(bit) << position
    return f"{word:0{len(bits) // 4}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    def noisy():
        return rng.integers(-32, 32, size=polar.N)

    plan = [
        (512, noisy(), "valid", "identity"),
        (100, noisy(), "valid", "automorphism"),
        (12, noisy(), "valid", "random"),
        (1024, noisy(), "valid", "random"),
        (600, noisy(), "random", "random"),
        (333, noisy(), "random", "automorphism"),
        (700, np.full(polar.N, -32), "ones", "random"),
        (64, np.full(polar.N, 31), "ones", "random"),
    ]
    cases = [case(rng, *entry) for entry in plan]

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "case.hex", "w") as f:
        for c in cases:
            aw, bw, ap, bp = c["map"]
            fields = [aw, bw, ap, bp, c["k"], c["crc_ok"], c["metric"] & 0xFFFF, len(c["words"])]
            assert len(fields) == CASE_FIELDS
            f.writelines(f"{value:08x}\n" for value in fields)
    with open(out / "mask.hex", "w") as f:
        for c in cases:
            f.writelines(f"{word:08x}\n" for word in c["mask"])
    with open(out / "llr.hex", "w") as f:
        for c in cases:
            f.writelines(beat_hex(c["llr"][32 * b:32 * b + 32]) + "\n" for b in range(32))
    with open(out / "channel.hex", "w") as f:
        for c in cases:
            f.writelines(beat_hex(c["channel"][32 * w:32 * w + 32]) + "\n" for w in range(32))
    with open(out / "xhat.hex", "w") as f:
        for c in cases:
            f.write(bits_hex(c["xhat"]) + "\n")
    with open(out / "result.hex", "w") as f:
        for c in cases:
            words = c["words"] + [0] * (32 - len(c["words"]))
            f.writelines(f"{word:08x}\n" for word in words)
    print(f"{len(cases)} cases in {out}")
    for index, c in enumerate(cases):
        print(f"case {index}: K {c['k']} crc_ok {c['crc_ok']} metric {c['metric']}")


if __name__ == "__main__":
    main()
