import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import polar  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--k", type=int, default=100)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    mask = polar.info_mask(arguments.k)
    lane_map = polar.lane_maps(mask, rng)[3]
    info = polar.random_info(rng, 3, arguments.k)
    codewords = polar.encode(info, mask)
    llr = np.concatenate([polar.awgn_llr(rng, codewords[:2], 3.0), polar.awgn_llr(rng, codewords[2:], -6.0)])
    bits, crc_ok, metric, _ = polar.lane_candidates(llr, mask, [lane_map])

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    words = (arguments.k + 31) // 32
    with open(out / "frames.hex", "w") as f:
        f.writelines(f"{value:08x}\n" for value in [*lane_map, arguments.k, words, len(llr), 0])
        f.writelines(f"{word:08x}\n" for word in polar.mask_words(mask))
        for frame in range(len(llr)):
            packed = polar.pack_words(bits[frame, 0])
            f.write(f"{int(crc_ok[frame, 0]):08x}\n{int(metric[frame, 0]) & 0xFFFF:08x}\n")
            f.writelines(f"{word:08x}\n" for word in packed + [0] * (32 - len(packed)))
            for b in range(32):
                beat = 0
                for position in range(32):
                    beat |= (int(llr[frame, 32 * b + position]) & 63) << (6 * position)
                f.write(f"{beat:048x}\n")
    for frame in range(len(llr)):
        print(f"frame {frame}: crc_ok {int(crc_ok[frame, 0])} metric {int(metric[frame, 0])}")


if __name__ == "__main__":
    main()
