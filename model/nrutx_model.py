import math
from dataclasses import dataclass, field

import numpy as np

# NUMEROLOGY

SUBCARRIERS = {2048: 1272, 1024: 612}
CP_LONG = {2048: 176, 1024: 88}
CP_NORMAL = {2048: 144, 1024: 72}
SUBBAND_RBS = {2048: (range(0, 51), range(55, 106)), 1024: (range(0, 51),)}
SUBBAND_BITS = {2048: 0b11, 1024: 0b01}
PASSES = {2048: 6, 1024: 5}
SYMBOLS_PER_SLOT = 14
SLOTS_PER_FRAME = 20
GOLD_NC = 1600
TABLE_SIZE = 2048

OUTCOME_RETURNED = 3


def size_of(size_field):
    """FFT size N (2048 or 1024) for the GRANT_CFG.SIZE field value (0 or 1)."""
    return 1024 if size_field & 1 else 2048


def size_field(size):
    """GRANT_CFG.SIZE field value (0 or 1) for the FFT size N."""
    return 1 if size == 1024 else 0


def sat16(value):
    """Clip an integer or an int64 array to -32768..32767."""
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


# WORD PACKING

def pack_word(samples):
    """128-bit int from four (I, Q) pairs: sample j at bits 32j+31:32j, Q in the upper 16 bits, I in the lower."""
    word = 0
    for lane, (i, q) in enumerate(samples):
        word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * lane)
    return word


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack_word(word, lanes=4):
    """List of `lanes` signed (I, Q) pairs from a packed word, lane 0 first (layout as pack_word)."""
    return [(_signed16(word >> (32 * lane) & 0xFFFF), _signed16(word >> (32 * lane + 16) & 0xFFFF))
            for lane in range(lanes)]


def slot_words(samples):
    """Slot content for N (I, Q) samples in natural order: list of N/4 128-bit words, X[n] in word n div 4, lane n mod 4."""
    return [pack_word(samples[w:w + 4]) for w in range(0, len(samples), 4)]


def beat_res(beat):
    """The two REs of a 64-bit PUSCH beat as [(I, Q) lower subcarrier (bits 31:0), (I, Q) upper subcarrier (bits 63:32)]."""
    return unpack_word(beat, 2)


def res_to_beats(res):
    """64-bit PUSCH beats for an even-length list of (I, Q) REs in stream order, two REs a beat, the first in bits 31:0."""
    return [pack_word(res[n:n + 2]) for n in range(0, len(res), 2)]


def beats_to_res(beats):
    """Flat list of (I, Q) REs in stream order from a sequence of 64-bit PUSCH beats."""
    return [re for beat in beats for re in beat_res(beat)]


# TWIDDLE TABLE

def twiddle_table():
    """Octant table as loaded into the twiddle macros: list of 256 (COS, SIN) integer pairs, address a = twiddle index a + 1."""
    table = []
    for index in range(1, 257):
        angle = 2 * math.pi * index / TABLE_SIZE
        cos = min(32767, _round_half_away(32768 * math.cos(angle)))
        sin = _round_half_away(32768 * math.sin(angle))
        table.append((cos, sin))
    return table


def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def twiddle_words(table=None):
    """The 256 twiddle window words, address order: {SIN[31:16], COS[15:0]} as 32-bit ints."""
    table = twiddle_table() if table is None else table
    return [(sin & 0xFFFF) << 16 | (cos & 0xFFFF) for cos, sin in table]


def twiddle(u, table):
    """Rotation (c, s) for index u (0..2047, 2,048-point scale) built from the octant table; quadrant multiples give exact 0 or +-32768."""
    quadrant, rest = divmod(u % TABLE_SIZE, 512)
    if rest == 0:
        c0, s0 = 32768, 0
    elif rest <= 256:
        c0, s0 = table[rest - 1]
    else:
        s0, c0 = table[512 - rest - 1]
    return [(c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0)][quadrant]


def _rotation_arrays(u, table):
    cos = np.zeros(257, dtype=np.int64)
    sin = np.zeros(257, dtype=np.int64)
    cos[1:] = [c for c, s in table]
    sin[1:] = [s for c, s in table]

    quadrant = (u >> 9) & 3
    rest = u & 511
    low = rest <= 256
    near = np.where(low, rest, 0)
    far = np.where(low, 0, 512 - rest)
    c0 = np.where(low, cos[near], sin[far])
    s0 = np.where(low, sin[near], cos[far])

    # quadrant multiples bypass the table, which has no word for 1.0
    exact = rest == 0
    c0 = np.where(exact, 32768, c0)
    s0 = np.where(exact, 0, s0)

    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, -s0, -c0], s0)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s0, c0, -s0], -c0)
    return c, s


# GOLD SEQUENCE

def c_init(n_slot, l, n_id, n_scid):
    """DMRS scrambler initial value c_init for slot n_slot, symbol l, N_ID and n_SCID."""
    return (2 ** 17 * (SYMBOLS_PER_SLOT * n_slot + l + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % 2 ** 31


def _lfsr_bits(state, taps, count):
    # The register holds x(n)..x(n+30) in bits 0..30. Every tap is at most 3
    # ahead, so 28 new bits come from one shift-and-xor step.
    bits = state
    produced = 31
    mask28 = (1 << 28) - 1
    while produced < count:
        new = 0
        for tap in taps:
            new ^= state >> tap
        new &= mask28
        bits |= new << produced
        state = state >> 28 | new << 3
        produced += 28
    return bits & ((1 << count) - 1)


def gold_bits(init, count):
    """First `count` bits c(0)..c(count-1) of the length-31 Gold sequence with Nc = 1,600, as a list of 0/1 ints."""
    total = GOLD_NC + count
    x1 = _lfsr_bits(1, (0, 3), total)
    x2 = _lfsr_bits(init & 0x7FFFFFFF, (0, 1, 2, 3), total)
    c = (x1 ^ x2) >> GOLD_NC
    return [c >> n & 1 for n in range(count)]


# SUBCARRIER MAP AND MAPPER

def subband_of_rb(size, rb):
    """Subband (0 or 1) that RB rb belongs to, or None for a guard RB."""
    for subband, rbs in enumerate(SUBBAND_RBS[size]):
        if rb in rbs:
            return subband
    return None


def subcarrier_bin(size, k):
    """IFFT bin of subcarrier k (counted from the lowest frequency of the carrier)."""
    return (k - SUBCARRIERS[size] // 2) % size


def granted_subcarriers(size, interlaces):
    """Ascending list of (k, subband) for every subcarrier of a granted interlace inside a subband; guard RBs are left out."""
    result = []
    for rb in range(SUBCARRIERS[size] // 12):
        subband = subband_of_rb(size, rb)
        if subband is None or not interlaces >> (rb % 5) & 1:
            continue
        result.extend((12 * rb + j, subband) for j in range(12))
    return result


def res_per_symbol(size, interlaces):
    """Number of REs the PUSCH stream carries for one data symbol (every granted subcarrier, whatever the mask)."""
    return len(granted_subcarriers(size, interlaces))


def dmrs_values(size, symbol, slot, n_id, n_scid, amp):
    """DMRS (I, Q) for every subcarrier k = 0..K-1 of the carrier, in k order."""
    count = SUBCARRIERS[size]
    bits = gold_bits(c_init(slot, symbol, n_id, n_scid), 2 * count)
    return [(amp * (1 - 2 * bits[2 * k]), amp * (1 - 2 * bits[2 * k + 1])) for k in range(count)]


def map_symbol(size, symbol, slot, mask, dmrs, interlaces, n_id, n_scid, amp, res):
    """Bank A content for one symbol: (bins, res_consumed).

    bins is a list of N (I, Q) pairs in bin order. res holds the stream's
    (I, Q) REs from this symbol's first one onward; res_consumed is how many
    were taken (0 for a DMRS symbol). REs of a subband whose mask bit is clear
    are taken and discarded.
    """
    mask &= SUBBAND_BITS[size]
    bins = [(0, 0)] * size
    carriers = granted_subcarriers(size, interlaces)

    if dmrs:
        values = dmrs_values(size, symbol, slot, n_id, n_scid, amp)
        for k, subband in carriers:
            if mask >> subband & 1:
                bins[subcarrier_bin(size, k)] = values[k]
        return bins, 0

    if len(res) < len(carriers):
        raise ValueError("PUSCH stream ran out: %d REs needed, %d left" % (len(carriers), len(res)))
    for (k, subband), re in zip(carriers, res):
        if mask >> subband & 1:
            bins[subcarrier_bin(size, k)] = (int(re[0]), int(re[1]))
    return bins, len(carriers)


# IFFT

def pass_shifts(pass_shift, size):
    """Per-pass shifts as a list (pass 0 first) from the 12-bit SCALE.PASS_SHIFT field or a sequence."""
    if isinstance(pass_shift, int):
        return [pass_shift >> (2 * p) & 3 for p in range(PASSES[size])]
    shifts = list(pass_shift)
    if len(shifts) < PASSES[size]:
        raise ValueError("%d pass shifts given, %d needed" % (len(shifts), PASSES[size]))
    return shifts[:PASSES[size]]


def pass_shift_field(shifts):
    """12-bit SCALE.PASS_SHIFT field value from a list of per-pass shifts (pass 0 in bits 1:0)."""
    return sum((s & 3) << (2 * p) for p, s in enumerate(shifts))


def _round_product(product, shift):
    # rounded but not yet clipped, so that the caller can count saturations
    return (product + (1 << (14 + shift))) >> (15 + shift)


def _clipped(value):
    return int(np.count_nonzero((value > 32767) | (value < -32768)))


def _transform(bins, size, pass_shift, table):
    table = twiddle_table() if table is None else table
    shifts = pass_shifts(pass_shift, size)
    data = np.array(bins, dtype=np.int64).reshape(size, 2)
    re = data[:, 0].copy()
    im = data[:, 1].copy()
    history = []
    saturations = 0

    # RADIX-4 PASSES
    for p in range(5):
        span = size >> (2 * p)
        quarter = span // 4
        shape = (size // span, 4, quarter)
        xr = re.reshape(shape)
        xi = im.reshape(shape)
        x0r, x1r, x2r, x3r = (xr[:, m, :] for m in range(4))
        x0i, x1i, x2i, x3i = (xi[:, m, :] for m in range(4))

        yr = [x0r + x1r + x2r + x3r, x0r - x1i - x2r + x3i, x0r - x1r + x2r - x3r, x0r + x1i - x2r - x3i]
        yi = [x0i + x1i + x2i + x3i, x0i + x1r - x2i - x3r, x0i - x1i + x2i - x3i, x0i - x1r - x2i + x3r]

        n = np.arange(quarter, dtype=np.int64)
        zr = np.empty(shape, dtype=np.int64)
        zi = np.empty(shape, dtype=np.int64)
        for k in range(4):
            if k == 0:
                pr = yr[0] << 15
                pi = yi[0] << 15
            else:
                u = (k * n * 4 ** p % size) * (TABLE_SIZE // size)
                c, s = _rotation_arrays(u, table)
                pr = yr[k] * c - yi[k] * s
                pi = yr[k] * s + yi[k] * c
            rr = _round_product(pr, shifts[p])
            ri = _round_product(pi, shifts[p])
            saturations += _clipped(rr) + _clipped(ri)
            zr[:, k, :] = sat16(rr)
            zi[:, k, :] = sat16(ri)
        re = zr.reshape(size)
        im = zi.reshape(size)
        history.append(list(zip(re.tolist(), im.tolist())))

    # RADIX-2 PASS
    if size == 2048:
        x0r, x1r = re[0::2], re[1::2]
        x0i, x1i = im[0::2], im[1::2]
        new_re = np.empty(size, dtype=np.int64)
        new_im = np.empty(size, dtype=np.int64)
        for offset, (yr, yi) in enumerate(((x0r + x1r, x0i + x1i), (x0r - x1r, x0i - x1i))):
            rr = _round_product(yr << 15, shifts[5])
            ri = _round_product(yi << 15, shifts[5])
            saturations += _clipped(rr) + _clipped(ri)
            new_re[offset::2] = sat16(rr)
            new_im[offset::2] = sat16(ri)
        re, im = new_re, new_im
        history.append(list(zip(re.tolist(), im.tolist())))

    return history, saturations


def ifft_passes(bins, size, pass_shift, table=None):
    """In-place bank content after each pass: list of PASSES arrays, each a list of N (I, Q) pairs in memory position order.

    The last entry is the transform in digit-reversed position (see
    digit_reversed_positions).
    """
    return _transform(bins, size, pass_shift, table)[0]


def ifft_saturations(bins, size, pass_shift, table=None):
    """Number of result components clipped by sat16 over all passes of one transform."""
    return _transform(bins, size, pass_shift, table)[1]


def digit_reversed_positions(size):
    """List of N ints: entry n is the memory position of X[n] after the last pass."""
    radices = [4] * 5 + ([2] if size == 2048 else [])
    positions = []
    for n in range(size):
        rest = n
        stride = size
        position = 0
        for radix in radices:
            stride //= radix
            position += (rest % radix) * stride
            rest //= radix
        positions.append(position)
    return positions


_POSITIONS = {}


def ifft(bins, size, pass_shift, table=None):
    """Transform of N (I, Q) bins: list of N (I, Q) samples X[n] in natural order, before unload rounding.

    pass_shift is the 12-bit field or a list of per-pass shifts; table is a
    256-entry (COS, SIN) list as from twiddle_table() (the default).
    """
    last = ifft_passes(bins, size, pass_shift, table)[-1]
    if size not in _POSITIONS:
        _POSITIONS[size] = digit_reversed_positions(size)
    return [last[position] for position in _POSITIONS[size]]


def unload(samples, shift):
    """Unload rounding of a list of (I, Q) samples: list of (I, Q), same order; shift is UNLOAD_SHIFT (0 to 3)."""
    if shift == 0:
        return [(int(i), int(q)) for i, q in samples]
    half = 1 << (shift - 1)
    return [(sat16((i + half) >> shift), sat16((q + half) >> shift)) for i, q in samples]


# CYCLIC PREFIX AND START

def cp_len(size, l):
    """CP length in samples of symbol number l (0..13): 176/144 for 2,048 points, 88/72 for 1,024."""
    return CP_LONG[size] if l % SYMBOLS_PER_SLOT == 0 else CP_NORMAL[size]


def symbol_boundary(size, l):
    """Slot sample index S at which symbol l's CP starts."""
    if l == 0:
        return 0
    return CP_LONG[size] + size + (l - 1) * (CP_NORMAL[size] + size)


def candidate_start(size, l_c, t):
    """(E, a, eligible) for a candidate at symbol l_c and slot timer t: extension E = S - t, first sample index a = (N - C - E) mod N, and 0 <= E <= N + C."""
    extension = symbol_boundary(size, l_c) - t
    first = (size - cp_len(size, l_c) - extension) % size
    eligible = 0 <= extension <= size + CP_NORMAL[size]
    return extension, first, eligible


def candidate_run(size, l_c, extension, samples):
    """Samples sent for the started candidate: E + C + N (I, Q) pairs from index a upward, wrapping modulo N."""
    first = (size - cp_len(size, l_c) - extension) % size
    return [samples[(first + n) % size] for n in range(extension + cp_len(size, l_c) + size)]


def live_run(size, l, samples):
    """Samples sent for a live symbol l: C_l + N (I, Q) pairs from index N - C_l."""
    cp = cp_len(size, l)
    return samples[size - cp:] + samples


# GRANTS AND DECISIONS

@dataclass
class Grant:
    """One grant's set-up. size is N (2048 or 1024), candidates the three start symbols, pass_shift a list (pass 0 first)."""
    size: int = 2048
    interlaces: int = 0b11111
    symbols: int = 1
    slot: int = 0
    candidates: tuple = (0, 4, 7)
    dmrs_symbols: int = 0
    n_scid: int = 0
    n_id: int = 0
    amp: int = 0
    pass_shift: list = field(default_factory=lambda: [2, 2, 2, 2, 1, 1])
    unload_shift: int = 0

    @property
    def length(self):
        """Transmission length in symbols (SYMBOLS, 1 to 14 in a set-up that a push accepts)."""
        return self.symbols

    @property
    def reserved(self):
        """Register fields of the set-up that hold a reserved value, as a list of names (empty if legal)."""
        fields = []
        if self.symbols in (0, 15):
            fields.append("SYMBOLS")
        if self.slot >= SLOTS_PER_FRAME:
            fields.append("SLOT")
        if any(l >= SYMBOLS_PER_SLOT for l in self.candidates):
            fields.append("CAND_SYM")
        return fields

    def registers(self):
        """Register values: dict of GRANT_CFG, CAND_SYM, DMRS_CFG, DMRS_ID, DMRS_AMP, SCALE."""
        return {
            "GRANT_CFG": size_field(self.size) | (self.interlaces & 0x1F) << 4 | (self.symbols & 0xF) << 12
            | (self.slot & 0x1F) << 16,
            "CAND_SYM": sum((l & 0xF) << (4 * c) for c, l in enumerate(self.candidates)),
            "DMRS_CFG": (self.dmrs_symbols & 0x3FFF) | (self.n_scid & 1) << 16,
            "DMRS_ID": self.n_id & 0xFFFF,
            "DMRS_AMP": self.amp & 0x7FFF,
            "SCALE": pass_shift_field(pass_shifts(self.pass_shift, self.size)) | (self.unload_shift & 3) << 12,
        }

    @classmethod
    def from_registers(cls, grant_cfg, cand_sym, dmrs_cfg, dmrs_id, dmrs_amp, scale):
        """Grant from its six register values."""
        size = size_of(grant_cfg)
        return cls(size=size, interlaces=grant_cfg >> 4 & 0x1F, symbols=grant_cfg >> 12 & 0xF,
                   slot=grant_cfg >> 16 & 0x1F, candidates=tuple(cand_sym >> (4 * c) & 0xF for c in range(3)),
                   dmrs_symbols=dmrs_cfg & 0x3FFF, n_scid=dmrs_cfg >> 16 & 1, n_id=dmrs_id & 0xFFFF,
                   amp=dmrs_amp & 0x7FFF, pass_shift=pass_shifts(scale & 0xFFF, size), unload_shift=scale >> 12 & 3)


def push_refused(grant, held=0, strobes_full=True):
    """True if GRANT_PUSH refuses the set-up: two grants held, a strobe clear, or a reserved field."""
    return held >= 2 or not strobes_full or bool(grant.reserved)


@dataclass
class Decision:
    """One LBT decision: named candidate (3 taken as 2), pass bits, slot timer t, and early (sent before the slot can be ready)."""
    candidate: int
    pass_bits: int
    t: int
    early: bool = False


def recorded_mask(size, mask):
    """Subband mask a slot records for lbt_mask sampled at mapping (bit 1 dropped for 1,024 points)."""
    return mask & SUBBAND_BITS[size]


def decide(grant, decisions, mask):
    """Apply the decision rule: (outcome, verdicts, E).

    outcome is the started candidate (0 to 2) or 3 for a returned grant;
    verdicts has one of "started", "ruled out", "returned", "ignored" per
    decision; E is the started candidate's extension (0 if returned).
    Raises ValueError if the decisions leave the grant unresolved or follow a
    return, because the bench could not keep them apart from the next grant.
    """
    size = grant.size
    recorded = recorded_mask(size, mask)
    ruled_out = [False] * 3
    outcome = None
    extension = 0
    verdicts = []

    for decision in decisions:
        if outcome == OUTCOME_RETURNED:
            raise ValueError("decision listed after the grant was returned")
        if outcome is not None:
            verdicts.append("ignored")
            continue

        candidate = min(decision.candidate, 2)
        passing = decision.pass_bits & SUBBAND_BITS[size]
        candidate_extension, _, eligible = candidate_start(size, grant.candidates[candidate], decision.t)
        ready = not decision.early
        if not ruled_out[candidate] and recorded & ~passing == 0 and ready and eligible:
            outcome = candidate
            extension = candidate_extension
            verdicts.append("started")
            continue

        for lower in range(candidate + 1):
            ruled_out[lower] = True
        if ruled_out[2]:
            outcome = OUTCOME_RETURNED
            verdicts.append("returned")
        else:
            verdicts.append("ruled out")

    if outcome is None:
        raise ValueError("decisions leave the grant waiting")
    return outcome, verdicts, extension


def symbol_dmrs(grant, l):
    """True if symbol number l carries DMRS for this grant."""
    return bool(grant.dmrs_symbols >> l & 1)


def compute_symbol(grant, l, slot, mask, res):
    """Mapped, transformed and unloaded symbol: (samples, res_consumed), samples a list of N (I, Q) in natural order (slot content)."""
    bins, consumed = map_symbol(grant.size, l, slot, mask, symbol_dmrs(grant, l), grant.interlaces, grant.n_id,
                                grant.n_scid, grant.amp, res)
    samples = unload(ifft(bins, grant.size, grant.pass_shift), grant.unload_shift)
    return samples, consumed


def symbol_clips(grant, l, slot, mask, res):
    """Components clipped in the IFFT passes of one symbol (the unload cannot clip, since it only shifts right)."""
    bins, _ = map_symbol(grant.size, l, slot, mask, symbol_dmrs(grant, l), grant.interlaces, grant.n_id,
                         grant.n_scid, grant.amp, res)
    return ifft_saturations(bins, grant.size, grant.pass_shift)


def live_symbols(grant, l_c):
    """(l, slot) of each live symbol after the candidate at symbol l_c, in order; the slot number steps on the wrap to symbol 0."""
    result = []
    l = l_c
    slot = grant.slot
    for _ in range(grant.length - 1):
        l += 1
        if l == SYMBOLS_PER_SLOT:
            l = 0
            slot = (slot + 1) % SLOTS_PER_FRAME
        result.append((l, slot))
    return result


def transmission(grant, decisions, mask, pusch):
    """Whole grant: (outcome, samples, beats).

    mask is lbt_mask while the candidates are mapped and pusch the 64-bit
    beats from the grant's first one. outcome is 0 to 2 (that candidate
    starts) or 3 (returned). samples is the DFE output, a list of
    (I, Q, first, symbol, last) tuples in order, empty if returned. beats is
    the number of beats taken: the three candidates, then the live symbols if
    it starts. Raises ValueError for a set-up that a push refuses, because
    nothing of it reaches the clk_core side.
    """
    if grant.reserved:
        raise ValueError("a push of this set-up is refused: reserved %s" % ", ".join(grant.reserved))
    res = beats_to_res(pusch)
    position = 0
    slots = []
    for l_c in grant.candidates:
        samples, consumed = compute_symbol(grant, l_c, grant.slot, mask, res[position:])
        slots.append(samples)
        position += consumed

    outcome, _, extension = decide(grant, decisions, mask)
    if outcome == OUTCOME_RETURNED:
        return outcome, [], position // 2

    size = grant.size
    l_c = grant.candidates[outcome]
    output = []
    run = candidate_run(size, l_c, extension, slots[outcome])
    output.extend((i, q, n == 0, l_c, False) for n, (i, q) in enumerate(run))

    recorded = recorded_mask(size, mask)
    for l, slot in live_symbols(grant, l_c):
        samples, consumed = compute_symbol(grant, l, slot, recorded, res[position:])
        position += consumed
        output.extend((i, q, n == 0, l, False) for n, (i, q) in enumerate(live_run(size, l, samples)))

    i, q, first, symbol, _ = output[-1]
    output[-1] = (i, q, first, symbol, True)
    return outcome, output, position // 2


def dfe_word(sample):
    """38-bit DFE word of an (I, Q, first, symbol, last) tuple: bit 37 last, 36 first, 35:32 symbol, 31:16 Q, 15:0 I."""
    i, q, first, symbol, last = sample
    return int(last) << 37 | int(first) << 36 | (symbol & 0xF) << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF)
