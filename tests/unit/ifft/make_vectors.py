import os
import sys

import numpy as np

import ifft_reference as reference

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import nrutx_model as model  # noqa: E402

CASES = 12


def pack(re, im):
    """Words of four samples, sample j in bits 32j+31:32j, Q above I."""
    words = []
    for w in range(len(re) // 4):
        value = 0
        for j in range(4):
            sample = ((int(im[4 * w + j]) & 0xFFFF) << 16) | (int(re[4 * w + j]) & 0xFFFF)
            value |= sample << (32 * j)
        words.append(value)
    return words


def sparse(rng, size, bins, amplitude):
    re = np.zeros(size, dtype=np.int64)
    im = np.zeros(size, dtype=np.int64)
    for b in bins:
        re[b] = rng.integers(-amplitude, amplitude + 1)
        im[b] = rng.integers(-amplitude, amplitude + 1)
    return re, im


def main(folder, corrupt=False):
    rng = np.random.default_rng(20240611)
    intended_cos, intended_sin = reference.intended_table()
    random_cos = rng.integers(-32768, 32768, 257)
    random_sin = rng.integers(-32768, 32768, 257)
    random_cos[[1, 2, 255, 256]] = [-32768, 32767, -32768, 32767]
    random_sin[[1, 2, 255, 256]] = [32767, -32768, -32768, -32768]

    # Bins whose first-pass butterflies use twiddle indices 0, 128, 256, 384, 512,
    # 768, 1,024 and 1,536, with some neighbours.
    edge_bins_2048 = [0, 1, 128, 256, 384, 511, 512, 512 + 256, 1024 + 128, 1536 + 256, 2047]
    edge_bins_1024 = [0, 1, 64, 128, 192, 255, 256, 256 + 128, 512 + 64, 768 + 128, 1023]

    # size, pass shifts or None for random, unload shift or None, table, ready mode, input kind
    plan = [
        (2048, None, None, "intended", 0, "random"),
        (1024, None, None, "intended", 0, "random"),
        (2048, None, None, "intended", 1, "edges"),
        (1024, None, None, "intended", 2, "edges"),
        (2048, [0, 0, 0, 0, 0, 0], 0, "intended", 3, "random"),
        (2048, None, None, "random", 1, "random"),
        (1024, [3, 3, 3, 3, 3, 0], 3, "random", 1, "random"),
        (2048, [1, 1, 1, 1, 1, 1], 1, "intended", 2, "small"),
        (1024, [1, 1, 1, 1, 1, 0], 2, "intended", 0, "small"),
        (2048, None, None, "intended", 1, "impulse"),
        (1024, None, None, "random", 3, "edges"),
        (2048, None, None, "random", 2, "edges"),
    ]
    assert len(plan) == CASES

    params = []
    tables = []
    inputs = []
    expects = []
    for size, shifts, unload_shift, table, ready_mode, kind in plan:
        if shifts is None:
            shifts = [int(v) for v in rng.integers(0, 4, 6)]
        if size == 1024:
            shifts[5] = 0
        if unload_shift is None:
            unload_shift = int(rng.integers(0, 4))
        slot = int(rng.integers(0, 3))
        if table == "intended":
            cos, sin = intended_cos, intended_sin
        else:
            cos, sin = random_cos, random_sin
        if kind == "random":
            re = rng.integers(-32768, 32768, size)
            im = rng.integers(-32768, 32768, size)
        elif kind == "small":
            re = rng.choice([-9000, 9000], size) * (rng.random(size) < 0.6)
            im = rng.choice([-9000, 9000], size) * (rng.random(size) < 0.6)
        elif kind == "impulse":
            re, im = sparse(rng, size, [256], 32767)
        else:
            bins = edge_bins_2048 if size == 2048 else edge_bins_1024
            re, im = sparse(rng, size, bins, 32767)
        # expected words from the reference model, checked against a separate reading of the arithmetic
        table_pairs = [(int(cos[i]), int(sin[i])) for i in range(1, 257)]
        bins = list(zip(re.tolist(), im.tolist()))
        samples = model.unload(model.ifft(bins, size, shifts, table_pairs), unload_shift)
        out_re, out_im = reference.symbol(re, im, shifts, unload_shift, cos, sin)
        if samples != list(zip(out_re.tolist(), out_im.tolist())):
            raise SystemExit("reference model and unit reference disagree on case %d" % len(params))

        pass_shift = sum(s << (2 * p) for p, s in enumerate(shifts))
        params.append((1 if size == 1024 else 0) | (pass_shift << 1) | (unload_shift << 13)
                      | (slot << 15) | (ready_mode << 17))
        tables.extend(((int(sin[i]) & 0xFFFF) << 16) | (int(cos[i]) & 0xFFFF) for i in range(1, 257))
        words = pack(re, im)
        inputs.extend(words + [0] * (512 - len(words)))
        words = model.slot_words(samples)
        expects.extend(words + [0] * (512 - len(words)))

    # a bad expectation, to see the bench fail on it
    if corrupt:
        expects[3 * 512 + 63] ^= 1

    with open(f"{folder}/params.hex", "w") as f:
        f.writelines(f"{v:08x}\n" for v in params)
    with open(f"{folder}/tables.hex", "w") as f:
        f.writelines(f"{v:08x}\n" for v in tables)
    with open(f"{folder}/inputs.hex", "w") as f:
        f.writelines(f"{v:032x}\n" for v in inputs)
    with open(f"{folder}/expects.hex", "w") as f:
        f.writelines(f"{v:032x}\n" for v in expects)


if __name__ == "__main__":
    main(sys.argv[1], "--corrupt" in sys.argv[2:])
