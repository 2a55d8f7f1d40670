import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import polar  # noqa: E402

FRAMES = (
    # K, Es/N0 in dB, seed
    (512, 1.0, 1),
    (512, -3.0, 2),
    (1024, 3.0, 3),
    (12, -6.0, 4),
)


def hex_bits(bits):
    value = sum(int(bit) << i for i, bit in enumerate(bits))
    return f"{value:0{len(bits) // 4}x}"


def main(out):
    out.mkdir(parents=True, exist_ok=True)
    for frame, (k, es_n0, seed) in enumerate(FRAMES):
        rng = np.random.default_rng(seed)
        mask = polar.info_mask(k)
        codeword = polar.encode(polar.random_info(rng, 1, k), mask)
        llr = polar.clip_channel(polar.awgn_llr(rng, codeword, es_n0))[0]
        if frame == 2:
            llr = np.where(rng.random(polar.N) < 0.5, 31, -31)
        root, _ = polar.sc_decode(llr, mask)
        words = [hex_bits(np.concatenate([[(int(v) >> b) & 1 for b in range(6)] for v in llr[32 * w:32 * w + 32]]))
                 for w in range(32)]
        (out / f"chan_{frame}.hex").write_text("\n".join(words) + "\n")
        (out / f"mask_{frame}.hex").write_text(hex_bits(mask) + "\n")
        (out / f"xhat_{frame}.hex").write_text(hex_bits(root[0]) + "\n")
        errors = int((root[0] != codeword[0]).sum())
        print(f"frame {frame}: K {k}, Es/N0 {es_n0} dB, codeword bits differing from the decision {errors}")


if __name__ == "__main__":
    main(Path(sys.argv[1]))
