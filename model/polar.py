import numpy as np

N = 1024
STAGES = 10
LANES = 8
WORDS = 32
BETA = 2.0 ** 0.25
CRC_BITS = 11
CRC_POLY = 0xE21                        # D^11 + D^10 + D^9 + D^5 + 1
LLR_MIN = -31
LLR_MAX = 31
INTERNAL_MAX = 127
IDENTITY = sum(1 << (6 * r) for r in range(5))   # row r has bit r set


# CODE CONSTRUCTION

def reliability():
    bits = (np.arange(N)[:, None] >> np.arange(STAGES)) & 1
    return bits @ (BETA ** np.arange(STAGES))


def info_mask(k):
    if not 0 < k <= N:
        raise ValueError(f"K = {k} out of range")
    order = np.argsort(reliability(), kind="stable")
    mask = np.zeros(N, dtype=bool)
    mask[order[N - k:]] = True
    return mask


def mask_words(mask):
    return [int(sum(int(mask[32 * m + b]) << b for b in range(32))) for m in range(WORDS)]


# TRANSFORM

def transform(bits):
    # (xG)[j] = XOR of x[i] over i with (i & j) == j; G is its own inverse
    v = np.array(bits, dtype=np.uint8, copy=True)
    shape = v.shape
    v = v.reshape(-1, N)
    for k in range(STAGES):
        half = 1 << k
        view = v.reshape(v.shape[0], N // (2 * half), 2, half)
        view[:, :, 0, :] ^= view[:, :, 1, :]
    return v.reshape(shape)


def generator_rows(mask):
    return transform(np.eye(N, dtype=np.uint8)[np.flatnonzero(mask)])


# CRC-11

def crc_remainder(bits):
    bits = np.atleast_2d(np.asarray(bits, dtype=np.int64))
    register = np.zeros(bits.shape[0], dtype=np.int64)
    for column in range(bits.shape[1]):
        top = ((register >> (CRC_BITS - 1)) & 1) ^ bits[:, column]
        register = (register << 1) & ((1 << CRC_BITS) - 1)
        register ^= top * (CRC_POLY & ((1 << CRC_BITS) - 1))
    return register


def crc_append(data):
    data = np.atleast_2d(np.asarray(data, dtype=np.uint8))
    parity = crc_remainder(data)
    parity_bits = (parity[:, None] >> np.arange(CRC_BITS - 1, -1, -1)) & 1
    return np.concatenate([data, parity_bits.astype(np.uint8)], axis=1)


# AUTOMORPHISMS

def matrix_apply(register, value):
    out = 0
    for r in range(5):
        row = (register >> (5 * r)) & 31
        out |= (bin(row & value).count("1") & 1) << r
    return out


def matrix_rows(register):
    return [(register >> (5 * r)) & 31 for r in range(5)]


def matrix_from_rows(rows):
    return sum((row & 31) << (5 * r) for r, row in enumerate(rows))


def matrix_multiply(left, right):
    # (left * right) x = left (right x)
    columns = [matrix_apply(right, 1 << c) for c in range(5)]
    images = [matrix_apply(left, column) for column in columns]
    rows = [sum(((images[c] >> r) & 1) << c for c in range(5)) for r in range(5)]
    return matrix_from_rows(rows)


def matrix_invertible(register):
    basis = {}
    for row in matrix_rows(register):
        while row:
            pivot = row.bit_length() - 1
            if pivot not in basis:
                basis[pivot] = row
                break
            row ^= basis[pivot]
        else:
            return False
    return True


def permutation(aw, bw, ap, bp):
    index = np.arange(N)
    word_map = np.array([matrix_apply(aw, w) ^ bw for w in range(32)])
    position_map = np.array([matrix_apply(ap, p) ^ bp for p in range(32)])
    return 32 * word_map[index >> 5] + position_map[index & 31]


def permute_rows(rows, pi):
    # row'[pi(j)] = row[j]
    out = np.empty_like(rows)
    out[..., pi] = rows
    return out


def is_automorphism(mask, pi):
    if np.unique(pi).size != N:
        return False
    moved = permute_rows(generator_rows(mask), pi)
    return not transform(moved)[:, ~mask].any()


def gf2_rank(rows):
    basis = {}
    for row in rows:
        value = int.from_bytes(np.packbits(row).tobytes(), "big")
        while value:
            pivot = value.bit_length() - 1
            if pivot not in basis:
                basis[pivot] = value
                break
            value ^= basis[pivot]
    return len(basis)


def is_automorphism_by_rank(mask, pi):
    rows = generator_rows(mask)
    moved = permute_rows(rows, pi)
    return gf2_rank(np.concatenate([rows, moved])) == rows.shape[0]


def transvection(row, column):
    rows = [1 << r for r in range(5)]
    rows[row] |= 1 << column
    return matrix_from_rows(rows)


def allowed_upper(mask):
    # transvections above the diagonal that keep the code, per block (0 = p, 1 = w)
    allowed = {0: [], 1: []}
    for block in (0, 1):
        for row in range(5):
            for column in range(row + 1, 5):
                step = transvection(row, column)
                if block == 0:
                    pi = permutation(IDENTITY, 0, step, 0)
                else:
                    pi = permutation(step, 0, IDENTITY, 0)
                if is_automorphism(mask, pi):
                    allowed[block].append(step)
    return allowed


def random_lower(rng):
    rows = []
    for r in range(5):
        below = int(rng.integers(0, 1 << r)) if r else 0
        rows.append((1 << r) | below)
    return matrix_from_rows(rows)


def random_block(rng, upper):
    matrix = random_lower(rng)
    for _ in range(4):
        if upper and rng.random() < 0.75:
            matrix = matrix_multiply(upper[int(rng.integers(len(upper)))], matrix)
        matrix = matrix_multiply(random_lower(rng), matrix)
    return matrix


def lane_maps(mask, rng):
    upper = allowed_upper(mask)
    maps = [(IDENTITY, 0, IDENTITY, 0)]
    seen = {tuple(permutation(*maps[0]))}
    while len(maps) < LANES:
        candidate = (random_block(rng, upper[1]), int(rng.integers(32)),
                     random_block(rng, upper[0]), int(rng.integers(32)))
        pi = permutation(*candidate)
        key = tuple(pi)
        if key in seen:
            continue
        if not (matrix_invertible(candidate[0]) and matrix_invertible(candidate[2])):
            raise AssertionError("random block not invertible")
        if not is_automorphism(mask, pi):
            raise AssertionError("random block is not an automorphism")
        seen.add(key)
        maps.append(candidate)
    return maps


# SC DECODER

def clip_channel(llr):
    return np.clip(np.asarray(llr, dtype=np.int32), LLR_MIN, LLR_MAX)


def sc_decode(llr, mask):
    # rows of llr are independent decoders on one frozen set; returns the root codeword and u
    llr = np.atleast_2d(np.asarray(llr, dtype=np.int32))
    decided = np.zeros(llr.shape, dtype=np.uint8)

    def node(values, low, size):
        if not mask[low:low + size].any():
            return np.zeros((values.shape[0], size), dtype=np.uint8)
        if size == 1:
            bit = (values[:, 0] < 0).astype(np.uint8)
            decided[:, low] = bit
            return bit[:, None]
        half = size // 2
        a = values[:, :half]
        b = values[:, half:]
        left = np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))
        upper = node(left, low, half)
        right = np.clip(b + (1 - 2 * upper.astype(np.int32)) * a, -INTERNAL_MAX, INTERNAL_MAX)
        lower = node(right, low + half, half)
        return np.concatenate([upper ^ lower, lower], axis=1)

    root = node(llr, 0, N)
    return root, decided


# LANE AND SELECTION

def lane_candidates(llr, mask, maps):
    # llr: frames x N port values; returns per frame and lane: info bits, crc_ok, metric
    y = clip_channel(llr)
    frames = y.shape[0]
    k = int(mask.sum())
    info = np.zeros((frames, LANES, k), dtype=np.uint8)
    crc_ok = np.zeros((frames, LANES), dtype=bool)
    metric = np.zeros((frames, LANES), dtype=np.int64)
    roots = np.zeros((frames, LANES, N), dtype=np.uint8)
    for lane, lane_map in enumerate(maps):
        pi = permutation(*lane_map)
        y_permuted = permute_rows(y, pi)
        root, _ = sc_decode(y_permuted, mask)
        codeword = root[:, pi]
        u = transform(codeword)
        info[:, lane] = u[:, mask]
        crc_ok[:, lane] = crc_remainder(info[:, lane]) == 0
        metric[:, lane] = ((1 - 2 * root.astype(np.int64)) * y_permuted).sum(axis=1)
        roots[:, lane] = root
    return info, crc_ok, metric, roots


def select(crc_ok, metric):
    winners = np.zeros(crc_ok.shape[0], dtype=np.int64)
    for frame in range(crc_ok.shape[0]):
        pool = np.flatnonzero(crc_ok[frame]) if crc_ok[frame].any() else np.arange(LANES)
        best = metric[frame, pool].max()
        winners[frame] = pool[metric[frame, pool] == best].min()
    return winners


def pack_words(bits):
    k = len(bits)
    count = (k + 31) // 32
    words = []
    for w in range(count):
        chunk = bits[32 * w:32 * w + 32]
        words.append(int(sum(int(bit) << b for b, bit in enumerate(chunk))))
    return words


# ENCODER AND CHANNEL

def encode(info_bits, mask):
    info_bits = np.atleast_2d(info_bits)
    u = np.zeros((info_bits.shape[0], N), dtype=np.uint8)
    u[:, mask] = info_bits
    return transform(u)


def random_info(rng, frames, k):
    data = rng.integers(0, 2, size=(frames, k - CRC_BITS), dtype=np.uint8)
    return crc_append(data)


def awgn_llr(rng, codewords, es_n0_db, scale=8.0):
    # quantised received sample, positive for bit 0; -32 stays for the lane to clip
    sigma = np.sqrt(1.0 / (2.0 * 10.0 ** (es_n0_db / 10.0)))
    received = (1.0 - 2.0 * codewords) + sigma * rng.standard_normal(codewords.shape)
    return np.clip(np.rint(received * scale), -32, 31).astype(np.int32)
