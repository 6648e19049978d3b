from dataclasses import dataclass, field
from typing import List, Optional, Sequence, Tuple

Cx = Tuple[int, int]  # (re, im)

NUM_ANT = 4      # antennas
NUM_T = 4        # CSI-RS instances
NUM_F = 8        # frequency units
NUM_D = 16       # delay bins
NUM_K = 4        # Doppler bins
NUM_ATOMS = 64   # alpha = 16 k + d
ATOM_LEN = 32    # e = 8 t + f
WORDS_PER_PORT = 64

# ---------------------------------------------------------------------------
# Numeric formats
# ---------------------------------------------------------------------------


def rnd(x: int, s: int) -> int:
    """rnd(x, s) = floor((x + 2^(s-1)) / 2^s): round half up on a shift."""
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def clamp(x: int, lo: int, hi: int) -> int:
    return lo if x < lo else hi if x > hi else x


def sat16(x: int) -> int:
    return clamp(x, -(1 << 15), (1 << 15) - 1)


def sat32(x: int) -> int:
    return clamp(x, -(1 << 31), (1 << 31) - 1)


def sat_acc(terms, start: int = 0) -> int:
    """32-bit saturating accumulator: acc = sat32(acc + sat32(term))."""
    acc = start
    for t in terms:
        acc = sat32(acc + sat32(t))
    return acc


def cmul(a: Cx, b: Cx) -> Cx:
    """Exact complex product a b."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_mul(q: Cx, v: Cx) -> Cx:
    """Exact conj(q) v: re = qr vr + qi vi, im = qr vi - qi vr."""
    return (q[0] * v[0] + q[1] * v[1], q[0] * v[1] - q[1] * v[0])


def cacc_conj_mul(q: Sequence[Cx], v: Sequence[Cx]) -> Cx:
    """Complex 32-bit saturating accumulation of conj(q[e]) v[e], e ascending.

    re and im are two independent saturating accumulators."""
    acc_re = 0
    acc_im = 0
    for qe, ve in zip(q, v):
        tr, ti = conj_mul(qe, ve)
        acc_re = sat32(acc_re + sat32(tr))
        acc_im = sat32(acc_im + sat32(ti))
    return (acc_re, acc_im)


def to_signed(x: int, bits: int) -> int:
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# ---------------------------------------------------------------------------
# Twiddles
# ---------------------------------------------------------------------------

# W[m] = (C[m], S[m]) ~ exp(-j 2 pi m / 16) in Q1.11 (table of the spec).
C = (2047, 1892, 1448, 784, 0, -784, -1448, -1892,
     -2048, -1892, -1448, -784, 0, 784, 1448, 1892)
S = (0, -784, -1448, -1892, -2048, -1892, -1448, -784,
     0, 784, 1448, 1892, 2047, 1892, 1448, 784)


def twiddle(m: int) -> Cx:
    return (C[m % 16], S[m % 16])


def twiddle_table_from_formula():
    """The table recomputed from its defining formula (for the unit test)."""
    import math
    c = []
    s = []
    for m in range(16):
        c.append(clamp(math.floor(2048 * math.cos(2 * math.pi * m / 16) + 0.5), -2048, 2047))
        s.append(clamp(math.floor(-2048 * math.sin(2 * math.pi * m / 16) + 0.5), -2048, 2047))
    return tuple(c), tuple(s)


# ---------------------------------------------------------------------------
# Correlation: delay stage, Doppler stage, powers
# ---------------------------------------------------------------------------


def delay_stage(x: Sequence[Cx]) -> List[Cx]:
    """x[f], f = 0..7 (16-bit) -> X[d], d = 0..15 (16-bit).

    acc takes x[f] W[(f d) mod 16] for f = 0..7 in order,
    re = xr C - xi S, im = xr S + xi C; X = sat16(rnd(acc, 15))."""
    assert len(x) == NUM_F
    out = []
    for d in range(NUM_D):
        acc_re = 0
        acc_im = 0
        for f in range(NUM_F):
            m = (f * d) % 16
            xr, xi = x[f]
            tr = xr * C[m] - xi * S[m]
            ti = xr * S[m] + xi * C[m]
            acc_re = sat32(acc_re + sat32(tr))
            acc_im = sat32(acc_im + sat32(ti))
        out.append((sat16(rnd(acc_re, 15)), sat16(rnd(acc_im, 15))))
    return out


def mul_minus_j_pow(z: Cx, n: int) -> Cx:
    """z (-j)^n; -j maps (re, im) to (im, -re)."""
    re, im = z
    for _ in range(n % 4):
        re, im = im, -re
    return (re, im)


def doppler_stage(X: Sequence[Sequence[Cx]]) -> List[List[Cx]]:
    """X[t][d] (t = 0..3, d = 0..15) -> Yq[k][d] (k = 0..3).

    Y = sum_t X[t][d] (-j)^((t k) mod 4) exact; Yq = sat16(rnd(Y, 2))."""
    out = []
    for k in range(NUM_K):
        row = []
        for d in range(NUM_D):
            yr = 0
            yi = 0
            for t in range(NUM_T):
                zr, zi = mul_minus_j_pow(X[t][d], (t * k) % 4)
                yr += zr
                yi += zi
            row.append((sat16(rnd(yr, 2)), sat16(rnd(yi, 2))))
        out.append(row)
    return out


def antenna_power(yq: Cx) -> int:
    """Unsigned 32-bit Yq.re^2 + Yq.im^2."""
    return yq[0] * yq[0] + yq[1] * yq[1]


def antenna_powers(samples: Sequence[Cx]) -> List[int]:
    """One antenna of one port: samples[e], e = 8 t + f (32 entries)
    -> power[alpha], alpha = 16 k + d (64 entries, unsigned 32 bits)."""
    assert len(samples) == ATOM_LEN
    X = [delay_stage(samples[8 * t:8 * t + 8]) for t in range(NUM_T)]
    Y = doppler_stage(X)
    return [antenna_power(Y[a >> 4][a & 15]) for a in range(NUM_ATOMS)]


def port_powers(port_samples: Sequence[Sequence[Cx]]) -> List[int]:
    """port_samples[a][e] -> atom power[alpha] = sum of the four antennas'
    powers (exact unsigned 34 bits)."""
    tot = [0] * NUM_ATOMS
    for a in range(NUM_ANT):
        pw = antenna_powers(port_samples[a])
        for i in range(NUM_ATOMS):
            tot[i] += pw[i]
    return tot


# ---------------------------------------------------------------------------
# Selection
# ---------------------------------------------------------------------------


def atom_key(power: int, alpha: int) -> int:
    """40-bit key {power[33:0], ~alpha[5:0]}."""
    return ((power & ((1 << 34) - 1)) << 6) | (~alpha & 0x3F)


def port_best(powers: Sequence[int], excluded=()) -> Tuple[int, int]:
    """Running maximum of the keys over the atoms not in ``excluded``.

    Returns (best power, best alpha).  The result does not depend on the
    order in which atoms arrive (the key is a total order)."""
    best_key = -1
    for alpha in range(NUM_ATOMS):
        if alpha in excluded:
            continue
        k = atom_key(powers[alpha], alpha)
        if k > best_key:
            best_key = k
    assert best_key >= 0
    return best_key >> 6, (~best_key) & 0x3F


def choose_port(best_power: Sequence[int], P: int, Le: int, chosen_ports) -> int:
    """Port with the highest stored best power among 0..P-1 (ties to the
    lower port); once Le distinct ports are chosen only those may be."""
    chosen_ports = set(chosen_ports)
    allowed = sorted(chosen_ports) if len(chosen_ports) >= Le else range(P)
    best = None
    for p in allowed:
        if best is None or best_power[p] > best_power[best]:
            best = p
    return best


# ---------------------------------------------------------------------------
# Atom generation and MGS
# ---------------------------------------------------------------------------


def alpha_of(d: int, k: int) -> int:
    return 16 * k + d


def d_k_of(alpha: int) -> Tuple[int, int]:
    return alpha & 15, alpha >> 4


def atom_entry(alpha: int, e: int) -> Cx:
    """g[e] = (4 C[m], -4 S[m]), m = (f d + 4 t k) mod 16, e = 8 t + f."""
    d, k = d_k_of(alpha)
    t, f = e >> 3, e & 7
    m = (f * d + 4 * t * k) % 16
    return (4 * C[m], -4 * S[m])


def generate_atom(alpha: int) -> List[Cx]:
    return [atom_entry(alpha, e) for e in range(ATOM_LEN)]


def mgs_projection(q_j: Sequence[Cx], v: Sequence[Cx]) -> Tuple[Cx, List[Cx]]:
    """One MGS step against an earlier q_j of the same port.

    R = sat16(rnd(acc, 16)) of sum conj(q_j[e]) v[e];
    v[e] = sat16(rnd(v[e] 2^14 - R q_j[e], 14)).  Returns (R, new v)."""
    acc = cacc_conj_mul(q_j, v)
    R = (sat16(rnd(acc[0], 16)), sat16(rnd(acc[1], 16)))
    nv = []
    for qe, ve in zip(q_j, v):
        pr, pi = cmul(R, qe)
        nv.append((sat16(rnd((ve[0] << 14) - pr, 14)),
                   sat16(rnd((ve[1] << 14) - pi, 14))))
    return R, nv


def norm(v: Sequence[Cx]) -> int:
    """n = sum vr^2 + vi^2 (unsigned)."""
    return sum(a * a + b * b for a, b in v)


def _rsq_entry(idx: int) -> int:
    # min(1023, floor(512 sqrt(256 / (idx + 0.5)) + 0.5)) computed exactly:
    # x = 8192 / sqrt(idx + 0.5); floor(x + 0.5) = largest T with
    # (2T - 1)^2 (2 idx + 1) <= 2^29.
    T = 0
    while (2 * (T + 1) - 1) ** 2 * (2 * idx + 1) <= (1 << 29):
        T += 1
    return min(1023, T)


RSQ = tuple(0 if i < 64 else _rsq_entry(i) for i in range(256))


def rsq_table() -> Tuple[int, ...]:
    """RSQ[idx], idx = 0..255 (0 below 64)."""
    return RSQ


def rsqrt(n: int) -> Tuple[int, int]:
    """Reciprocal square root: (T, s) with 1/||v|| = T 2^s / 2^10."""
    s = 15
    for cand in range(16):
        if n * (4 ** cand) >= (1 << 30):
            s = cand
            break
    mn = (n * (4 ** s)) % (1 << 32)
    idx = (mn >> 24) & 0xFF
    T = RSQ[idx] if idx >= 64 else 0
    return T, s


def normalize(v: Sequence[Cx], T: int, s: int) -> List[Cx]:
    """q[e] = sat16(rnd(v[e] T 2^s, 10))."""
    return [(sat16(rnd((a * T) << s, 10)), sat16(rnd((b * T) << s, 10))) for a, b in v]


@dataclass
class MgsResult:
    R: List[Cx]          # R[j][i] for the earlier iterations j of the port, ascending
    T: int
    s: int
    q: List[Cx]
    n: int


def mgs_iteration(alpha: int, earlier_q: Sequence[Sequence[Cx]]) -> MgsResult:
    """Atom generation + MGS of iteration i: earlier_q are the q_j of the
    earlier iterations of the same port in ascending j."""
    v = generate_atom(alpha)
    Rs = []
    for qj in earlier_q:
        R, v = mgs_projection(qj, v)
        Rs.append(R)
    n = norm(v)
    T, s = rsqrt(n)
    return MgsResult(R=Rs, T=T, s=s, q=normalize(v, T, s), n=n)


# ---------------------------------------------------------------------------
# Residual
# ---------------------------------------------------------------------------


def residual_coefficient(q: Sequence[Cx], r: Sequence[Cx]) -> Cx:
    """c = sat16(rnd(acc, 18)) (Q4.12), acc of conj(q[e]) r[e], e = 0..31."""
    acc = cacc_conj_mul(q, r)
    return (sat16(rnd(acc[0], 18)), sat16(rnd(acc[1], 18)))


def residual_update(r: Sequence[Cx], c: Cx, q: Sequence[Cx]) -> List[Cx]:
    """r[e] = sat16(rnd(r[e] 2^12 - c q[e], 12))."""
    out = []
    for re_, qe in zip(r, q):
        pr, pi = cmul(c, qe)
        out.append((sat16(rnd((re_[0] << 12) - pr, 12)),
                    sat16(rnd((re_[1] << 12) - pi, 12))))
    return out


# ---------------------------------------------------------------------------
# Back-substitution
# ---------------------------------------------------------------------------


def back_substitute_one(c: Cx, terms: Sequence[Tuple[Cx, Cx]], T: int, s: int) -> Cx:
    """One b[m][a]: acc starts at c 2^14 and takes -R[m][j] b[j][a] for the
    later iterations j of the port, ascending (terms = [(R[m][j], b[j][a])]);
    u = sat16(rnd(acc, 14)); b = sat16(rnd(u T 2^s, 10))."""
    acc_re = c[0] << 14
    acc_im = c[1] << 14
    for R, b in terms:
        pr, pi = cmul(R, b)
        acc_re = sat32(acc_re + sat32(-pr))
        acc_im = sat32(acc_im + sat32(-pi))
    u = (sat16(rnd(acc_re, 14)), sat16(rnd(acc_im, 14)))
    return (sat16(rnd((u[0] * T) << s, 10)), sat16(rnd((u[1] * T) << s, 10)))


def back_substitute(ports: Sequence[int], c, R, Ts: Sequence[Tuple[int, int]]):
    """Solve R b = c per port and antenna.

    ports[i]   port of iteration i (i = 0..K-1)
    c[i][a]    coefficient (Q4.12)
    R[(j, i)]  R[j][i] for j < i of the same port (Q2.14)
    Ts[i]      (T_i, s_i) standing for 1/R[i][i]
    Returns b[i][a] (Q4.12)."""
    K = len(ports)
    b = [[None] * NUM_ANT for _ in range(K)]
    for m in range(K - 1, -1, -1):
        later = [j for j in range(m + 1, K) if ports[j] == ports[m]]
        for a in range(NUM_ANT):
            terms = [(R[(m, j)], b[j][a]) for j in later]
            b[m][a] = back_substitute_one(c[m][a], terms, Ts[m][0], Ts[m][1])
    return b


# ---------------------------------------------------------------------------
# Co-phasing and quantization
# ---------------------------------------------------------------------------

TH = (46396, 23253, 11654, 5841, 2927, 1467, 735)


def th_table_from_formula():
    import math
    return tuple(math.floor(65536 * 10 ** (-(3 * n + 1.5) / 10) + 0.5) for n in range(7))


def atom_energy(b_m: Sequence[Cx]) -> int:
    """P_m = sum over a of |b[m][a]|^2."""
    return sum(x * x + y * y for x, y in b_m)


def strongest_atom(b: Sequence[Sequence[Cx]]) -> int:
    """Index s of the highest P_m, ties to the lower m."""
    best = 0
    bp = atom_energy(b[0])
    for m in range(1, len(b)):
        pm = atom_energy(b[m])
        if pm > bp:
            best, bp = m, pm
    return best


def co_phase(b_s: Sequence[Cx], b_m: Sequence[Cx]) -> Cx:
    """z_m = sum over a of conj(b[s][a]) b[m][a] (exact)."""
    zr = 0
    zi = 0
    for x, y in zip(b_s, b_m):
        tr, ti = conj_mul(x, y)
        zr += tr
        zi += ti
    return (zr, zi)


def normalize_z(P_s: int, z: Cx) -> Tuple[int, Cx]:
    """sh = max(0, bitlength(P_s) - 16); (P_s >> sh, z >> sh) arithmetic."""
    sh = max(0, P_s.bit_length() - 16)
    return P_s >> sh, (z[0] >> sh, z[1] >> sh)


def amplitude_code(zs: int, zm: Cx) -> int:
    """Number of n in 0..6 with A 65536 < B TH[n]."""
    A = zm[0] * zm[0] + zm[1] * zm[1]
    B = zs * zs
    return sum(1 for th in TH if A * 65536 < B * th)


def phase_index(zm: Cx) -> int:
    """p in 0..15 maximizing zm.re C[p] - zm.im S[p], ties to the lower p."""
    best = 0
    bv = zm[0] * C[0] - zm[1] * S[0]
    for p in range(1, 16):
        v = zm[0] * C[p] - zm[1] * S[p]
        if v > bv:
            best, bv = p, v
    return best


def quantize(b: Sequence[Sequence[Cx]]) -> List[Tuple[int, int]]:
    """b[m][a] (K atoms x 4 antennas) -> [(amplitude code, phase index)]."""
    s = strongest_atom(b)
    P_s = atom_energy(b[s])
    out = []
    for m in range(len(b)):
        z = co_phase(b[s], b[m])
        zs, zm = normalize_z(P_s, z)
        out.append((amplitude_code(zs, zm), phase_index(zm)))
    return out


# ---------------------------------------------------------------------------
# Memory layouts
# ---------------------------------------------------------------------------


def unpack_word(w: int) -> Tuple[Cx, Cx]:
    """64-bit bank/atom word -> (entry 2w, entry 2w+1), re in the low half."""
    vals = [to_signed(w >> (16 * i), 16) for i in range(4)]
    return (vals[0], vals[1]), (vals[2], vals[3])


def pack_cx(z: Cx) -> int:
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def pack_word(lo: Cx, hi: Cx) -> int:
    return pack_cx(lo) | (pack_cx(hi) << 32)


def atom_memory_words(i: int, q: Sequence[Cx]):
    """q_i as atom memory words: [(address 16 i + w, data)], w = 0..15."""
    return [(16 * i + w, pack_word(q[2 * w], q[2 * w + 1])) for w in range(16)]


def coefficient_word(i: int, c_i: Sequence[Cx]):
    """c[i][a] as atom memory words 112 + 2 i + a/2: [(addr, data)]."""
    return [(112 + 2 * i + h, pack_word(c_i[2 * h], c_i[2 * h + 1])) for h in range(2)]


def bank_address(p: int, t: int, fp: int) -> int:
    return p * 16 + t * 4 + fp


# ---------------------------------------------------------------------------
# Whole engine on one good packet
# ---------------------------------------------------------------------------


@dataclass
class Config:
    enable: int = 0
    group: int = 0
    ports_m1: int = 0
    atoms_m1: int = 0
    limit_m1: int = 0

    @property
    def P(self):
        return self.ports_m1 + 1

    @property
    def K(self):
        return self.atoms_m1 + 1

    @property
    def L(self):
        return self.limit_m1 + 1

    @property
    def Le(self):
        return min(self.L, self.P)

    @staticmethod
    def from_word(data: int) -> "Config":
        return Config(enable=data & 1, group=(data >> 1) & 7,
                      ports_m1=(data >> 4) & 15, atoms_m1=(data >> 8) & 7,
                      limit_m1=(data >> 12) & 15)

    def to_word(self) -> int:
        return (self.enable & 1) | ((self.group & 7) << 1) | ((self.ports_m1 & 15) << 4) \
            | ((self.atoms_m1 & 7) << 8) | ((self.limit_m1 & 15) << 12)


def make_config(enable=1, group=0, P=16, K=8, L=16) -> Config:
    return Config(enable, group, P - 1, K - 1, L - 1)


@dataclass
class Atom:
    port: int
    alpha: int
    amp: int = 0
    phase: int = 0

    @property
    def d(self):
        return self.alpha & 15

    @property
    def k(self):
        return self.alpha >> 4


@dataclass
class EngineTrace:
    """Intermediate values of one packet, for the unit tests."""
    ports: List[int] = field(default_factory=list)
    alphas: List[int] = field(default_factory=list)
    powers: List[int] = field(default_factory=list)   # chosen best power
    R: dict = field(default_factory=dict)
    Ts: List[Tuple[int, int]] = field(default_factory=list)
    q: List[List[Cx]] = field(default_factory=list)
    c: List[List[Cx]] = field(default_factory=list)
    b: List[List[Cx]] = field(default_factory=list)
    codes: List[Tuple[int, int]] = field(default_factory=list)
    strongest: int = 0


def words_to_samples(words: Sequence[int], P: int):
    """Packet words (P x 64, data only) -> samples[p][a][e] (e = 8 t + f)."""
    samp = [[[None] * ATOM_LEN for _ in range(NUM_ANT)] for _ in range(P)]
    for w, data in enumerate(words[:P * WORDS_PER_PORT]):
        p, a, t, fp = w >> 6, (w >> 4) & 3, (w >> 2) & 3, w & 3
        lo, hi = unpack_word(data)
        samp[p][a][8 * t + 2 * fp] = lo
        samp[p][a][8 * t + 2 * fp + 1] = hi
    return samp


def samples_to_words(samp) -> List[int]:
    """Inverse of words_to_samples: samples[p][a][e] -> P x 64 words."""
    words = []
    for p in range(len(samp)):
        for a in range(NUM_ANT):
            for t in range(NUM_T):
                for fp in range(4):
                    e = 8 * t + 2 * fp
                    words.append(pack_word(samp[p][a][e], samp[p][a][e + 1]))
    return words


def run_engine(samples, P: int, K: int, L: int) -> Tuple[List[Atom], EngineTrace]:
    """The whole computation on one good packet: full pass, K iterations
    (choice, MGS, coefficients, residual update, recompute), back-
    substitution, co-phasing and quantization.  samples[p][a][e]."""
    Le = min(L, P)
    res = [[list(samples[p][a]) for a in range(NUM_ANT)] for p in range(P)]
    best_pow = [0] * P
    best_alpha = [0] * P
    excluded = [set() for _ in range(P)]
    for p in range(P):                                   # full pass
        best_pow[p], best_alpha[p] = port_best(port_powers(res[p]))
    tr = EngineTrace()
    chosen_ports = []
    port_iters = [[] for _ in range(P)]
    for i in range(K):
        p = choose_port(best_pow, P, Le, chosen_ports)   # choice
        alpha = best_alpha[p]
        if p not in chosen_ports:
            chosen_ports.append(p)
        tr.ports.append(p)
        tr.alphas.append(alpha)
        tr.powers.append(best_pow[p])
        mg = mgs_iteration(alpha, [tr.q[j] for j in port_iters[p]])
        for j, Rji in zip(port_iters[p], mg.R):
            tr.R[(j, i)] = Rji
        tr.Ts.append((mg.T, mg.s))
        tr.q.append(mg.q)
        c_i = [residual_coefficient(mg.q, res[p][a]) for a in range(NUM_ANT)]
        tr.c.append(c_i)
        port_iters[p].append(i)
        excluded[p].add(alpha)
        if i < K - 1:
            for a in range(NUM_ANT):                     # residual rewrite
                res[p][a] = residual_update(res[p][a], c_i[a], mg.q)
            best_pow[p], best_alpha[p] = port_best(port_powers(res[p]), excluded[p])
    tr.b = back_substitute(tr.ports, tr.c, tr.R, tr.Ts)
    tr.strongest = strongest_atom(tr.b)
    tr.codes = quantize(tr.b)
    atoms = [Atom(port=tr.ports[i], alpha=tr.alphas[i], amp=tr.codes[i][0], phase=tr.codes[i][1])
             for i in range(K)]
    return atoms, tr


# ---------------------------------------------------------------------------
# Report beats
# ---------------------------------------------------------------------------


def header_beat(seq: int, cfg: Config, discards: int, drops: int) -> int:
    return (1 << 31) | ((seq & 15) << 27) | ((cfg.group & 7) << 24) | ((cfg.ports_m1 & 15) << 20) \
        | ((cfg.limit_m1 & 15) << 16) | ((cfg.atoms_m1 & 7) << 13) | ((discards & 31) << 8) \
        | ((drops & 31) << 3)


def atom_beat(position: int, atom: Atom) -> int:
    return ((position & 7) << 17) | ((atom.port & 15) << 13) | ((atom.d & 15) << 9) \
        | ((atom.k & 3) << 7) | ((atom.amp & 7) << 4) | (atom.phase & 15)


def report_beats_from_atoms(seq: int, cfg: Config, discards: int, drops: int,
                            atoms: Sequence[Atom]) -> List[Tuple[int, int]]:
    """[(last, data)]: header then K atom beats, last on the final one."""
    beats = [header_beat(seq, cfg, discards, drops)]
    beats += [atom_beat(i, a) for i, a in enumerate(atoms)]
    return [(1 if i == len(beats) - 1 else 0, d) for i, d in enumerate(beats)]


@dataclass
class Packet:
    """A good packet as handed to the engine."""
    cfg: Config
    words: List[int]          # P x 64 data words in packet order
    discards: int = 0
    drops: int = 0
    first_cycle: int = 0
    last_cycle: int = 0


def report_beats(pkt: Packet, seq: int, discards: Optional[int] = None,
                 drops: Optional[int] = None) -> List[Tuple[int, int]]:
    """One good packet (+ header counts + sequence number) -> its beats."""
    cfg = pkt.cfg
    atoms, _ = run_engine(words_to_samples(pkt.words, cfg.P), cfg.P, cfg.K, cfg.L)
    return report_beats_from_atoms(seq, cfg, pkt.discards if discards is None else discards,
                                   pkt.drops if drops is None else drops, atoms)


# ---------------------------------------------------------------------------
# Ingest
# ---------------------------------------------------------------------------

TAG_CONFIG = 0b1000
TAG_RESERVED = 0b1100


@dataclass
class ChainWord:
    valid: int
    last: int
    tag: int
    data: int

    def to_bits(self) -> int:
        return ((self.valid & 1) << 69) | ((self.last & 1) << 68) | ((self.tag & 15) << 64) \
            | (self.data & ((1 << 64) - 1))

    @staticmethod
    def from_bits(x: int) -> "ChainWord":
        return ChainWord((x >> 69) & 1, (x >> 68) & 1, (x >> 64) & 15, x & ((1 << 64) - 1))


IDLE = ChainWord(0, 0, 0, 0)


@dataclass
class IngestEvent:
    cycle: int
    kind: str          # 'good', 'discard', 'drop'
    packet_index: int  # index into the good list for 'good', else -1


@dataclass
class IngestResult:
    packets: List[Packet]
    events: List[IngestEvent]
    discards: int          # total discarded packets (unsaturated)
    drops: int             # total dropped packets (unsaturated)
    pending_discards: int  # counts not yet attached at the end (saturated)
    pending_drops: int
    releases: List[int] = field(default_factory=list)  # set release cycle per good packet


def engine_latency_fixed(R: int):
    """Set-occupancy model: the engine takes packets in completion order and
    releases a packet's set R cycles after it started on it (it starts at
    the later of the packet's last word and the previous release)."""
    return lambda pkt: R


def ingest(words: Sequence, instance_id: int, latency=None, start_cfg: Optional[Config] = None,
           reset_cycles: Sequence[int] = ()) -> IngestResult:
    """Apply the configuration and packet rules to chain words.

    Set occupancy is the only timing in the model. The results do not depend
    on the lane count N, which changes only the engine's latency.

    words       one entry per cycle: ChainWord, (valid, last, tag, data) or
                the 70-bit integer of words.hex
    latency     function packet -> engine cycles (set busy from the later of
                the packet's last word and the previous release, for that
                many cycles); an int R is taken as a constant; None means
                the engine is never the limit (a set is free again the cycle
                after its good packet's last word)
    reset_cycles  cycles at which the instance is reset (before the word of
                that cycle is taken): configuration, counts, open packet and
                sets are cleared (a model of the bench's reset between
                packets, not of the reset timing)

    Returns the good packets (with the configuration latched at the first
    word and the counts attached to them) and the event list.
    """
    if latency is None:
        lat = None
    elif isinstance(latency, int):
        lat = engine_latency_fixed(latency)
    else:
        lat = latency
    active = start_cfg or Config()
    pending = Config(**vars(active))
    open_pkt = False
    claimed = False      # open packet has a set (else it is being dropped)
    wcount = 0
    pkt_words: List[int] = []
    pkt_cfg = None
    first_cycle = 0
    discards = drops = 0           # saturating counts
    tot_discards = tot_drops = 0
    packets: List[Packet] = []
    events: List[IngestEvent] = []
    release = []                   # release cycle of each good packet's set
    engine_free_at = 0
    resets = set(reset_cycles)
    for cyc, w in enumerate(words):
        if cyc in resets:
            active = Config()
            pending = Config()
            open_pkt = False
            discards = drops = 0
            release = [-1 for _ in release]
            engine_free_at = 0
        if isinstance(w, int):
            w = ChainWord.from_bits(w)
        elif not isinstance(w, ChainWord):
            w = ChainWord(*w)
        if w.valid:
            if (w.tag >> 2) == 0b10:
                if (w.tag & 3) == instance_id:
                    pending = Config.from_word(w.data)
            elif (w.tag >> 3) == 0:
                group = w.tag & 7
                if active.enable and group == active.group:
                    if not open_pkt:
                        open_pkt = True
                        wcount = 0
                        pkt_cfg = Config(**vars(active))
                        first_cycle = cyc
                        pkt_words = []
                        busy = sum(1 for r in release if r >= cyc) if lat is not None \
                            else 0
                        claimed = busy < 2
                        if not claimed:
                            drops = min(31, drops + 1)
                            tot_drops += 1
                            events.append(IngestEvent(cyc, 'drop', -1))
                    if claimed and wcount < pkt_cfg.P * WORDS_PER_PORT:
                        pkt_words.append(w.data)
                    wcount += 1
                    if w.last:
                        open_pkt = False
                        if claimed:
                            if wcount == pkt_cfg.P * WORDS_PER_PORT:
                                pkt = Packet(cfg=pkt_cfg, words=pkt_words, discards=discards,
                                             drops=drops, first_cycle=first_cycle, last_cycle=cyc)
                                discards = drops = 0
                                events.append(IngestEvent(cyc, 'good', len(packets)))
                                packets.append(pkt)
                                if lat is not None:
                                    start = max(cyc + 1, engine_free_at)
                                    engine_free_at = start + lat(pkt)
                                    release.append(engine_free_at)
                            else:
                                discards = min(31, discards + 1)
                                tot_discards += 1
                                events.append(IngestEvent(cyc, 'discard', -1))
        if not open_pkt:
            active = Config(**vars(pending))
    return IngestResult(packets, events, tot_discards, tot_drops, discards, drops, release)


def expected_beats(packets: Sequence[Packet], seq0: int = 0, seq_restart_at=()) -> List[Tuple[int, int]]:
    """Report beats of a list of good packets in order, sequence numbers
    from seq0 (restarting at 0 at the packet indices in seq_restart_at)."""
    out = []
    seq = seq0
    for i, pkt in enumerate(packets):
        if i in seq_restart_at:
            seq = 0
        out += report_beats(pkt, seq)
        seq = (seq + 1) % 16
    return out
