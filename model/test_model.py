import math
import os
import random
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import csi_model as M  # noqa: E402
import gen_cases as G  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")


# ---------------------------------------------------------------------------
# Numeric formats
# ---------------------------------------------------------------------------


def test_rnd_half_up():
    assert M.rnd(1, 1) == 1          # 0.5 -> 1
    assert M.rnd(-1, 1) == 0         # -0.5 -> 0 (towards plus infinity)
    assert M.rnd(3, 1) == 2          # 1.5 -> 2
    assert M.rnd(-3, 1) == -1        # -1.5 -> -1
    assert M.rnd(-5, 2) == -1        # -1.25 -> -1
    assert M.rnd(6, 2) == 2          # 1.5 -> 2


def test_saturation():
    assert M.sat16(40000) == 32767 and M.sat16(-40000) == -32768
    assert M.sat32(1 << 31) == (1 << 31) - 1 and M.sat32(-(1 << 31) - 1) == -(1 << 31)
    big = (1 << 31) - 1
    # the accumulator saturates and then comes back down by the next term
    assert M.sat_acc([big, big, -100]) == big - 100


def test_twiddle_table_matches_formula():
    assert M.twiddle_table_from_formula() == (M.C, M.S)
    assert M.C[0] == 2047 and M.S[12] == 2047 and M.C[8] == -2048 and M.S[4] == -2048


def test_rsq_table():
    assert M.RSQ[64] == 1020 and M.RSQ[255] == 513 and M.RSQ[128] == 723
    assert all(M.RSQ[i] == 0 for i in range(64))
    for idx in range(64, 256):
        x = 512 * math.sqrt(256 / (idx + 0.5))
        assert M.RSQ[idx] == min(1023, math.floor(x + 0.5))


def test_th_table():
    assert M.th_table_from_formula() == M.TH


# ---------------------------------------------------------------------------
# Correlation
# ---------------------------------------------------------------------------


def test_delay_stage_impulse():
    # x[0] = 32767, else 0: X[d] = rnd(32767 x 2047, 15) = 2047 for every d
    X = M.delay_stage([(32767, 0)] + [(0, 0)] * 7)
    assert X == [(2047, 0)] * 16


def test_delay_stage_dc_and_asymmetric_twiddle():
    X = M.delay_stage([(8192, 0)] * 8)
    assert X[0] == (4094, 0)                       # 8 x 8192 x 2047 / 2^15
    # d = 8: 4 x 8192 x (2047 - 2048) = -32768 -> rnd(-32768, 15) = -1
    assert X[8] == (-1, 0)
    # d = 1: sum over f of 8192 W[f], re = 8192 (2047+1892+1448+784+0-784-1448-1892)/2^15
    assert X[1][0] == M.rnd(8192 * 2047, 15)       # = 512
    assert X[1] == (512, -2574)


def test_doppler_stage_and_power():
    X = [[(0, 0)] * 16 for _ in range(4)]
    X[0][0] = (100, 0)
    X[1][0] = (0, 100)
    X[2][3] = (2, -2)          # rnd(2, 2) = 1, rnd(-2, 2) = 0 (half up)
    Y = M.doppler_stage(X)
    assert Y[0][0] == (25, 25)          # (100 + 0, 0 + 100) / 4
    assert Y[1][0] == (50, 0)           # (0, 100) (-j) = (100, 0)
    assert Y[2][0] == (25, -25)         # (0, 100) (-j)^2 = (0, -100)
    assert Y[3][0] == (0, 0)            # (0, 100) (-j)^3 = (-100, 0)
    assert Y[0][3] == (1, 0)
    assert Y[1][3] == (0, 1)            # t 2, k 1: (2, -2) (-j)^2 = (-2, 2) -> (0, 1)
    assert M.antenna_power((-32768, -32768)) == 1 << 31


def test_antenna_powers_single_atom():
    # a pure atom (d, k) = (5, 2) of amplitude 0.25: its power is the largest
    samples = G.path_samples([(0.25, 5, 2, [1, 1, 1, 1])])
    pw = M.port_powers(samples)
    assert max(range(64), key=lambda a: (pw[a], -a)) == M.alpha_of(5, 2)


# ---------------------------------------------------------------------------
# Selection
# ---------------------------------------------------------------------------


def test_atom_key_ties_to_lower_index():
    pw = [0] * 64
    pw[40] = pw[7] = pw[23] = 1000
    assert M.port_best(pw) == (1000, 7)
    assert M.port_best(pw, excluded={7}) == (1000, 23)
    assert M.atom_key(5, 0) > M.atom_key(5, 1) > M.atom_key(4, 0)
    assert M.atom_key((1 << 34) - 1, 63) == ((1 << 34) - 1) << 6


def test_port_best_all_zero():
    assert M.port_best([0] * 64) == (0, 0)
    assert M.port_best([0] * 64, excluded={0, 1}) == (0, 2)


def test_choose_port():
    best = [5, 9, 9, 2]
    assert M.choose_port(best, 4, 4, []) == 1          # tie 1/2 -> lower port
    assert M.choose_port(best, 1, 1, []) == 0          # only port 0 exists
    assert M.choose_port(best, 4, 1, [3]) == 3         # limit reached: only port 3
    assert M.choose_port(best, 4, 2, [3]) == 1         # one more port may join
    assert M.choose_port(best, 4, 2, [3, 0]) == 0


# ---------------------------------------------------------------------------
# Atom generation and MGS
# ---------------------------------------------------------------------------


def test_atom_entry():
    # alpha (d 1, k 0), e = 1 (t 0, f 1): m = 1 -> (4 C[1], -4 S[1])
    assert M.atom_entry(M.alpha_of(1, 0), 1) == (7568, 3136)
    # alpha (d 0, k 1), e = 8 (t 1, f 0): m = 4 -> (0, 8192)
    assert M.atom_entry(M.alpha_of(0, 1), 8) == (0, 8192)
    assert M.generate_atom(0) == [(8188, 0)] * 32


def test_rsqrt():
    assert M.rsqrt(1 << 31) == (723, 0)          # idx 128
    assert M.rsqrt(0) == (0, 15)                 # idx < 64 only for n = 0
    assert M.rsqrt(1) == (1020, 15)              # 4^15 = 2^30 -> idx 64
    assert M.rsqrt((1 << 30) - 1) == (513, 1)    # 4 n = 2^32 - 4 -> idx 255
    assert M.rsqrt(1 << 30) == (M.RSQ[64], 0)


def test_mgs_first_iteration_hand_values():
    g = M.generate_atom(0)                      # all (8188, 0)
    r = M.mgs_iteration(0, [])
    assert r.n == 32 * 8188 * 8188 == 2145387008
    assert (r.T, r.s) == (725, 0)               # idx = n >> 24 = 127
    assert r.q == [(5797, 0)] * 32              # rnd(8188 x 725, 10)
    # projecting the same atom: R = rnd(32 x 5797 x 8188, 16) = 23177,
    # v = rnd(8188 x 2^14 - 23177 x 5797, 14) = rnd(-204877, 14) = -13
    R, v = M.mgs_projection(r.q, g)
    assert R == (23177, 0)
    assert v == [(-13, 0)] * 32


def test_mgs_orthogonality():
    q0 = M.mgs_iteration(M.alpha_of(3, 1), []).q
    r1 = M.mgs_iteration(M.alpha_of(4, 1), [q0])
    ip = M.cacc_conj_mul(q0, r1.q)
    # residual inner product below 0.2 % of a unit (2^30)
    assert abs(ip[0]) < 2e-3 * 2 ** 30 and abs(ip[1]) < 2e-3 * 2 ** 30
    assert abs(M.norm(r1.q) - 2 ** 30) < 0.02 * 2 ** 30


# ---------------------------------------------------------------------------
# Residual
# ---------------------------------------------------------------------------


def test_residual_coefficient_hand():
    q = [(5797, 0)] * 32
    r = [(1000, -500)] * 32
    # acc re = 32 x 5797 x 1000, im = 32 x 5797 x (-500)
    assert M.residual_coefficient(q, r) == (M.rnd(32 * 5797 * 1000, 18),
                                            M.rnd(-32 * 5797 * 500, 18)) == (708, -354)


def test_residual_coefficient_saturates():
    # each term 2 x 32767^2 < 2^31: the accumulator saturates after two terms
    q = [(32767, 32767)] * 32
    assert M.residual_coefficient(q, q) == (8192, 0)
    # one term of exactly 2^31 saturates as a term
    q = [(-32768, -32768)] + [(0, 0)] * 31
    assert M.residual_coefficient(q, q) == (8192, 0)


def test_residual_update_hand():
    assert M.residual_update([(1000, 0)], (4096, 0), [(1000, 0)]) == [(0, 0)]
    assert M.residual_update([(0, 0)], (1, 0), [(2048, 0)]) == [(0, 0)]    # -0.5 -> 0
    assert M.residual_update([(0, 0)], (1, 0), [(2049, 0)]) == [(-1, 0)]
    assert M.residual_update([(0, 0)], (0, 1), [(0, 2048)]) == [(1, 0)]    # +0.5 -> 1
    assert M.residual_update([(32767, 0)], (-8192, 0), [(8192, 0)]) == [(32767, 0)]  # sat


# ---------------------------------------------------------------------------
# Back-substitution
# ---------------------------------------------------------------------------


def test_back_substitute_hand():
    # one iteration, 1/R = 512 x 2 / 1024 = 1: b = c
    assert M.back_substitute_one((4096, 0), [], 512, 1) == (4096, 0)
    # two iterations of one port, R[0][1] = 0.5: b1 = c1, b0 = c0 - 0.5 b1
    c = [[(4096, 0)] * 4, [(2048, 0)] * 4]
    b = M.back_substitute([0, 0], c, {(0, 1): (8192, 0)}, [(512, 1), (512, 1)])
    assert b[1] == [(2048, 0)] * 4
    assert b[0] == [(3072, 0)] * 4
    # different ports do not couple
    b = M.back_substitute([0, 1], c, {}, [(512, 1), (512, 1)])
    assert b[0] == [(4096, 0)] * 4


def test_back_substitute_saturates():
    # -R b = 2^31 - 32768 on top of 32767 x 2^14 saturates the accumulator
    b = M.back_substitute_one((32767, 0), [((-32768, -32768), (32767, -32768))], 512, 1)
    assert b[0] == 32767


# ---------------------------------------------------------------------------
# Co-phasing and quantization
# ---------------------------------------------------------------------------


def test_amplitude_code_thresholds():
    # zs = 256 -> B x TH[n] = 65536 TH[n]: code = #{n : A < TH[n]}
    assert M.amplitude_code(256, (215, 0)) == 1     # 46225 < 46396 only
    assert M.amplitude_code(256, (216, 0)) == 0     # 46656
    assert M.amplitude_code(256, (256, 0)) == 0     # the strongest itself
    assert M.amplitude_code(256, (300, 0)) == 0     # above the strongest
    assert M.amplitude_code(256, (0, 0)) == 7
    assert M.amplitude_code(0, (0, 0)) == 0         # P_s = 0


def test_phase_index():
    assert M.phase_index((1000, 0)) == 0
    assert M.phase_index((0, 1000)) == 4            # -1000 S[4] = 2048000
    assert M.phase_index((-1000, 0)) == 8
    assert M.phase_index((0, -1000)) == 12
    assert M.phase_index((0, 0)) == 0               # all equal: lowest p
    assert M.phase_index((1000, 1000)) == 2


def test_normalize_z():
    # P_s = 1000300 has 20 bits: sh = 4
    assert M.normalize_z(1000300, (494400, -17)) == (62518, (30900, -2))
    assert M.normalize_z(65535, (7, 7)) == (65535, (7, 7))


def test_case_c_conj_weighting():
    """(c): s = (1000, 10, 10, 10), m = (480, 480, 480, 480) at quantize level.

    P_s = 1,000,300 > P_m = 921,600; z_m = 494,400; after sh = 4, the ratio
    (30900 / 62518)^2 = 0.244 (-6.1 dB) lies between TH[2] and TH[1]: code 2."""
    codes = M.quantize([[(1000, 0), (10, 0), (10, 0), (10, 0)], [(480, 0)] * 4])
    assert codes == [(0, 0), (2, 0)]
    # m must not exceed s: the strongest is the first, whatever the order
    codes = M.quantize([[(480, 0)] * 4, [(1000, 0), (10, 0), (10, 0), (10, 0)]])
    assert codes == [(2, 0), (0, 0)]


def test_case_c_zero_antenna_contributes_nothing():
    s = [(1000, 0), (0, 0), (10, 0), (10, 0)]
    m1 = [(480, 0)] * 4
    m2 = [(480, 0), (-480, 0), (480, 0), (480, 0)]   # differs only where s is 0
    m3 = [(0, 0), (480, 300), (0, 0), (0, 0)]        # lives only where s is 0
    codes = M.quantize([s, m1, m2, m3])
    assert codes[1] == codes[2] == (2, 0)
    assert codes[3] == (7, 0)


def test_case_b_quantize_level():
    a = [(2048, 0)] * 4                                      # 0.5 in Q4.12
    b = [(1434, 0), (1434, 0), (-1434, 0), (-1434, 0)]       # 0.35
    assert M.quantize([a, b]) == [(0, 0), (7, 0)]


def test_strongest_ties_to_lower():
    b = [[(0, 100)] * 4, [(100, 0)] * 4]
    assert M.strongest_atom(b) == 0
    assert M.quantize(b) == [(0, 0), (0, 12)]    # z = conj(j) 1 = -j


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------


def test_header_and_atom_beats():
    cfg = M.make_config(1, 5, P=16, K=8, L=3)
    h = M.header_beat(9, cfg, 31, 2)
    assert h == (1 << 31) | (9 << 27) | (5 << 24) | (15 << 20) | (2 << 16) | (7 << 13) \
        | (31 << 8) | (2 << 3)
    assert h == 0xCDF2FF10
    a = M.Atom(port=12, alpha=M.alpha_of(11, 3), amp=5, phase=14)
    assert M.atom_beat(6, a) == (6 << 17) | (12 << 13) | (11 << 9) | (3 << 7) | (5 << 4) | 14
    beats = M.report_beats_from_atoms(0, M.make_config(1, 0, 1, 2, 1), 0, 0, [a, a])
    assert [lst for lst, _ in beats] == [0, 0, 1]


def test_word_packing_roundtrip():
    lo, hi = (-1, 2), (-32768, 32767)
    w = M.pack_word(lo, hi)
    assert w == 0x7FFF_8000_0002_FFFF
    assert M.unpack_word(w) == (lo, hi)
    q = [(e, -e) for e in range(32)]
    words = M.atom_memory_words(2, q)
    assert words[0][0] == 32 and M.unpack_word(words[3][1]) == (q[6], q[7])
    cw = M.coefficient_word(3, [(1, 2), (3, 4), (5, 6), (7, 8)])
    assert cw[0][0] == 118 and cw[1][0] == 119 and M.unpack_word(cw[1][1]) == ((5, 6), (7, 8))


def test_config_word_roundtrip():
    cfg = M.Config.from_word(0xFFFF_FFFF_FFFF_0000 | 0x5A3B | (1 << 11))
    assert (cfg.enable, cfg.group, cfg.P, cfg.K, cfg.L) == (1, 5, 4, 3, 6)
    assert M.Config.from_word(cfg.to_word()) == cfg


def test_words_samples_layout():
    # word w: p = w[9:6], a = w[5:4], t = w[3:2], fp = w[1:0]
    words = [0] * 128
    words[64 + 16 * 2 + 4 * 3 + 1] = M.pack_word((11, 12), (13, 14))   # p 1 a 2 t 3 fp 1
    s = M.words_to_samples(words, 2)
    assert s[1][2][8 * 3 + 2] == (11, 12) and s[1][2][8 * 3 + 3] == (13, 14)
    assert M.samples_to_words(s) == words


# ---------------------------------------------------------------------------
# Randomized check against floating-point least squares
# ---------------------------------------------------------------------------

LS_REL_TOL = 0.012
LS_ABS_TOL = 4 / 4096


@pytest.mark.parametrize("seed", range(40))
def test_coefficients_match_least_squares(seed):
    """b of every port equals the least-squares fit of that port's samples on
    its raw atoms (numpy, complex double), within

        |b - b_ls| <= 0.012 x cond(G) x max|b_ls| + 4 LSB (4 / 4096).

    Why: the reciprocal square root comes from an 8-bit index (relative step
    of n at most 1/128 around the table's midpoint, so at most 1/256 in
    1/sqrt(n)) and a 10-bit value (at most 1/1026), so q is unit-norm only to
    about 0.5 %; b scales with T twice (through q in c, and through 1/R_ii),
    about 1.1 %, which correlated atoms amplify by the condition number of
    the atom matrix G.  c, b and u are rounded to 2^-12 and R to 2^-14: a few
    LSB absolute.  Observed worst over 200 seeds: 0.43 % relative, 2 LSB.
    The samples keep a total path amplitude of 0.3, where the coefficient
    accumulator cannot saturate (it would clip |c| at 2)."""
    rng = random.Random(seed)
    P = rng.randint(1, 6)
    K = rng.randint(1, 8)
    L = rng.randint(1, P)
    ports = [G.random_port(rng, total=0.3) for _ in range(P)]
    atoms, tr = M.run_engine(ports, P, K, L)
    assert len({a.alpha for a in atoms if a.port == atoms[0].port}) == \
        sum(1 for a in atoms if a.port == atoms[0].port)       # no atom twice on a port
    assert len(set(tr.ports)) <= min(L, P)
    for p in set(tr.ports):
        its = [i for i in range(K) if tr.ports[i] == p]
        Gm = np.array([[complex(*M.atom_entry(tr.alphas[i], e)) / 32768 for i in its]
                       for e in range(32)])
        cond = np.linalg.cond(Gm)
        for a in range(4):
            x = np.array([complex(*ports[p][a][e]) / 32768 for e in range(32)])
            bls = np.linalg.lstsq(Gm, x, rcond=None)[0]
            bm = np.array([complex(*tr.b[i][a]) / 4096 for i in its])
            tol = LS_REL_TOL * cond * np.max(np.abs(bls)) + LS_ABS_TOL
            assert np.max(np.abs(bm - bls)) <= tol


# ---------------------------------------------------------------------------
# Directed cases through the whole engine
# ---------------------------------------------------------------------------


def decode_beat(data):
    if data >> 31:
        return dict(header=1, seq=(data >> 27) & 15, group=(data >> 24) & 7,
                    P=((data >> 20) & 15) + 1, L=((data >> 16) & 15) + 1,
                    K=((data >> 13) & 7) + 1, discards=(data >> 8) & 31,
                    drops=(data >> 3) & 31, low=data & 7)
    return dict(header=0, zero=(data >> 20) & 0x7FF, pos=(data >> 17) & 7,
                port=(data >> 13) & 15, d=(data >> 9) & 15, k=(data >> 7) & 3,
                amp=(data >> 4) & 7, phase=data & 15)


def case_reports(case):
    res = M.ingest(case.stream.lines, case.stream.inst, reset_cycles=case.resets)
    beats = M.expected_beats(res.packets, seq_restart_at=case.seq_restart_at)
    return res, [decode_beat(d) for _, d in beats], beats


def test_case_a_r1_half_bin():
    """(a): a path at delay 3.5, Doppler 1, equal gains, K = 2, L = 1:
    atoms (3, 1) and (4, 1) on port 0, amplitude codes 0 and 0."""
    res, beats, _ = case_reports(G.case_r1())
    assert len(res.packets) == 1
    atoms = beats[1:]
    assert [(b["port"], b["d"], b["k"]) for b in atoms] == [(0, 3, 1), (0, 4, 1)]
    assert [b["amp"] for b in atoms] == [0, 0]
    assert atoms[0]["phase"] == 0


def test_case_b_r2_from_measurements():
    """(b): A = [0.5] x 4 strongest, B = [0.35, 0.35, -0.35, -0.35] -> code 7."""
    case = G.case_r2()
    res, beats, _ = case_reports(case)
    atoms = beats[1:]
    assert [(b["port"], b["d"], b["k"]) for b in atoms] == [(0, 2, 0), (1, 9, 3)]
    assert [b["amp"] for b in atoms] == [0, 7]
    # the coefficients are what the directed case says
    samples = M.words_to_samples(res.packets[0].words, 2)
    _, tr = M.run_engine(samples, 2, 2, 2)
    for a in range(4):
        assert abs(tr.b[0][a][0] - 2048) < 16 and abs(tr.b[0][a][1]) < 16
        assert abs(tr.b[1][a][0] - (1434 if a < 2 else -1434)) < 16


def test_case_d_r12_ties():
    """(d): equal powers at d and d + 8 (and on two ports): lower index wins;
    then the all-zero packet (e)."""
    res, beats, _ = case_reports(G.case_r12())
    samples = M.words_to_samples(res.packets[0].words, 2)
    pw = M.port_powers(samples[0])
    assert pw[M.alpha_of(5, 2)] == pw[M.alpha_of(13, 2)] == max(pw)
    first = beats[1]
    assert (first["port"], first["d"], first["k"]) == (0, 5, 2)
    assert {(b["port"], b["d"]) for b in beats[1:4]} == {(0, 5), (0, 13), (1, 5)}


def test_case_d_order_independent():
    """The running maximum's result does not depend on arrival order."""
    rng = random.Random(7)
    pw = [rng.choice([0, 5, 9]) for _ in range(64)]
    best = M.port_best(pw)
    for _ in range(20):
        order = list(range(64))
        rng.shuffle(order)
        key = max(M.atom_key(pw[a], a) for a in order)
        assert (key >> 6, (~key) & 63) == best


def test_case_e_all_zero_packet():
    res, beats, _ = case_reports(G.case_r12())
    zero = beats[4:]
    assert zero[0]["header"] == 1 and zero[0]["seq"] == 1
    assert [(b["port"], b["d"], b["k"], b["amp"], b["phase"]) for b in zero[1:]] == \
        [(0, 0, 0, 0, 0), (0, 1, 0, 0, 0), (0, 2, 0, 0, 0)]


def test_unit_phase_rule_on_case_c():
    """The unit-phase rule on (c) sums to 1030 for s and 1920 for m."""
    ratios = G.unit_phase_ratios([[(1000, 0), (10, 0), (10, 0), (10, 0)], [(480, 0)] * 4])
    assert ratios[0] == 1.0
    assert ratios[1] == pytest.approx(1920 / 1030)


def test_cophase_case():
    """The cophase case: the unit-phase rule puts an atom above the strongest,
    while conj(b_s) weighting gives a valid report with that atom below it."""
    res, beats, _ = case_reports(G.case_cophase())
    assert len(res.packets) == 1
    cfg = res.packets[0].cfg
    samples = M.words_to_samples(res.packets[0].words, cfg.P)
    _, tr = M.run_engine(samples, cfg.P, cfg.K, cfg.L)
    s = tr.strongest
    ratios = G.unit_phase_ratios(tr.b)
    worst = max((m for m in range(cfg.K) if m != s), key=lambda m: ratios[m])
    assert ratios[worst] > 1
    P_s = M.atom_energy(tr.b[s])
    assert M.atom_energy(tr.b[worst]) < P_s

    codes = [(b["amp"], b["phase"]) for b in beats[1:]]
    assert codes == tr.codes
    assert all(0 <= amp <= 7 for amp, _ in codes)
    assert codes[s] == (0, 0)
    assert codes[worst][0] >= 1
    for m in range(cfg.K):
        z = M.co_phase(tr.b[s], tr.b[m])
        assert z[0] ** 2 + z[1] ** 2 <= P_s ** 2
        zs, zm = M.normalize_z(P_s, z)
        assert zm[0] ** 2 + zm[1] ** 2 <= zs ** 2


SMALL_BITS = [half + bit for half in (0, 16, 32, 48) for bit in range(6)]


def test_small_signal_low_bits_reach_the_report():
    """Forcing one of data bits 0 to 5 of I or Q of either sample to 0 or to 1,
    or inverting it, in every word of a packet changes that packet's report,
    for both packets of the small_signal case (one in each set)."""
    res, _, beats = case_reports(G.case_small_signal())
    assert len(res.packets) == 2
    first = 0
    for n, pkt in enumerate(res.packets):
        samples = M.words_to_samples(pkt.words, pkt.cfg.P)
        values = [v for port in samples for antenna in port for x in antenna for v in x]
        assert 0 < min(abs(v) for v in values) and max(abs(v) for v in values) <= 64
        assert min(values) < 0 < max(values)
        reference = M.report_beats(pkt, n)
        assert reference == beats[first:first + len(reference)]
        for bit in SMALL_BITS:
            mask = 1 << bit
            assert any(w & mask for w in pkt.words) and not all(w & mask for w in pkt.words)
            for forced in ([w & ~mask for w in pkt.words], [w | mask for w in pkt.words],
                           [w ^ mask for w in pkt.words]):
                changed = M.Packet(pkt.cfg, forced, pkt.discards, pkt.drops)
                assert M.report_beats(changed, n) != reference, \
                    "packet %d: bit %d forced leaves the report unchanged" % (n + 1, bit)
        first += len(reference)


def test_full_scale_inputs_do_not_break():
    rng = random.Random(3)
    ports = [G.full_range_noise_port(rng), G.full_scale_tone_port(6, 1)]
    atoms, tr = M.run_engine(ports, 2, 8, 2)
    assert len(atoms) == 8
    assert (tr.ports[0], tr.alphas[0]) == (1, M.alpha_of(6, 1))
    assert tr.c[0][0] == (8192, 0) or max(abs(v) for v in tr.c[0][0]) == 8192  # saturated


# ---------------------------------------------------------------------------
# Ingest
# ---------------------------------------------------------------------------


def W(valid=1, last=0, tag=0, data=0):
    return M.ChainWord(valid, last, tag, data)


def cfgw(inst, **kw):
    return W(1, 1, 0b1000 | inst, M.make_config(**kw).to_word())


def pkt(group, n, last_at=None, base=0):
    last_at = n - 1 if last_at is None else last_at
    return [W(1, int(i == last_at), group, base + i) for i in range(n)]


def test_ingest_basic_and_foreign_words():
    words = [cfgw(1, enable=1, group=2, P=1, K=1, L=1)]
    body = pkt(2, 64)
    # foreign words with last set inside the packet change nothing
    body.insert(10, W(1, 1, 3, 99))            # other group
    body.insert(20, W(1, 1, 0b1101, 99))       # reserved
    body.insert(30, W(1, 1, 0b1000, 99))       # configuration of instance 0
    body.insert(40, W(0, 1, 2, 99))            # invalid own-group word
    res = M.ingest(words + body, 1)
    assert len(res.packets) == 1
    assert res.packets[0].words == list(range(64))


def test_ingest_disabled_and_other_group():
    res = M.ingest(pkt(0, 64), 0)              # reset: disabled, group 0
    assert res.packets == [] and res.events == []
    res = M.ingest([cfgw(0, enable=1, group=1, P=1)] + pkt(0, 64), 0)
    assert res.packets == []


def test_ingest_config_mid_packet_and_between():
    words = [cfgw(3, enable=1, group=4, P=1, K=2, L=1)]
    p1 = pkt(4, 64)
    p1.insert(5, cfgw(3, enable=1, group=4, P=2, K=3, L=2))
    words += p1 + pkt(4, 128, base=1000)
    res = M.ingest(words, 3)
    assert [(p.cfg.P, p.cfg.K) for p in res.packets] == [(1, 2), (2, 3)]
    # between packets: applies at once to the next word
    words = [cfgw(3, enable=1, group=4, P=1)] + pkt(4, 64) + \
        [cfgw(3, enable=1, group=4, P=2)] + pkt(4, 128)
    assert [p.cfg.P for p in M.ingest(words, 3).packets] == [1, 2]


def test_ingest_discards_drops_and_saturation():
    words = [cfgw(0, enable=1, group=0, P=1, K=1, L=1)]
    words += pkt(0, 1)                          # one word: discarded
    words += pkt(0, 63)                         # short
    words += pkt(0, 70)                         # long
    words += pkt(0, 64)                         # good: 3 discards
    res = M.ingest(words, 0)
    assert [(p.discards, p.drops) for p in res.packets] == [(3, 0)]
    assert len(res.packets[0].words) == 64
    words = [cfgw(0, enable=1, group=0, P=1)] + pkt(0, 1) * 40 + pkt(0, 64)
    res = M.ingest(words, 0)
    assert res.packets[0].discards == 31 and res.discards == 40


def test_ingest_drop_with_busy_sets():
    words = [cfgw(0, enable=1, group=0, P=1)] + pkt(0, 64) + pkt(0, 64) + pkt(0, 64)
    res = M.ingest(words, 0, latency=1000)
    assert [e.kind for e in res.events] == ['good', 'good', 'drop']
    words += [W(0)] * 3000 + pkt(0, 64)
    res = M.ingest(words, 0, latency=1000)
    assert [e.kind for e in res.events] == ['good', 'good', 'drop', 'good']
    assert (res.packets[2].discards, res.packets[2].drops) == (0, 1)
    # a dropped packet's last word ends it: the next word starts a new packet
    assert res.events[2].cycle == 1 + 128


def test_ingest_reset_clears_configuration():
    words = [cfgw(0, enable=1, group=0, P=1)] + [W(0)] * 10 + pkt(0, 64)
    assert M.ingest(words, 0, reset_cycles=(5,)).packets == []


# ---------------------------------------------------------------------------
# Report comparison and the generated files
# ---------------------------------------------------------------------------


def compare_beats(expected, got):
    """List of (index, expected, got) for the beats that differ."""
    out = [(i, e, g) for i, (e, g) in enumerate(zip(expected, got)) if e != g]
    if len(expected) != len(got):
        out.append((min(len(expected), len(got)), None, None))
    return out


def test_comparison_catches_a_flipped_bit():
    """The check checks: flipping any one bit of one expected beat (data or
    last) makes compare_beats report exactly that beat.

    Also done once by hand on the files: a copy of tests/cases/r2 under
    build/model/bad with bit 4 of the last beat flipped (1000233f0 ->
    1000233e0, atom B's code 7 -> 6), and test_generated_files_consistent
    pointed at it (CASES_DIR = build/model/bad) raised AssertionError at the
    reports comparison, as it should.  The bad copy is not a test."""
    _, _, beats = case_reports(G.case_r2())
    assert compare_beats(beats, list(beats)) == []
    for i in range(len(beats)):
        for bit in (0, 4, 17, 31, 32):
            bad = list(beats)
            last, data = bad[i]
            v = ((last << 32) | data) ^ (1 << bit)
            bad[i] = (v >> 32, v & 0xFFFFFFFF)
            diff = compare_beats(beats, bad)
            assert [d[0] for d in diff] == [i]


def read_hex(path):
    with open(path) as f:
        return [ln.strip() for ln in f if ln.strip() and not ln.startswith("//")]


@pytest.mark.parametrize("name", ["r1", "r2", "r12", "small_n", "enable_between",
                                  "cfg_change", "lengths", "reset", "cophase",
                                  "small_signal"])
def test_generated_files_are_current(name, tmp_path):
    """tests/cases/<name> equals what the generator makes now."""
    if not os.path.isdir(os.path.join(CASES_DIR, name)):
        pytest.skip("tests/cases not generated")
    fn = dict(G.all_cases(G.LAT_MIN, G.LAT_MAX))[name]
    G.write_case(str(tmp_path), fn())
    for f in ("words.hex", "reports.hex", "meta.txt"):
        with open(os.path.join(CASES_DIR, name, f)) as a, open(tmp_path / name / f) as b:
            assert a.read() == b.read(), "%s/%s is stale or edited" % (name, f)


@pytest.mark.parametrize("name", ["workload", "workload_n2", "stall", "cfg_change", "lengths",
                                  "r1", "r2", "r12", "small_n", "reset", "enable_between",
                                  "cophase", "small_signal"])
def test_generated_files_consistent(name):
    """words.hex replayed through the model gives reports.hex; meta agrees."""
    d = os.path.join(CASES_DIR, name)
    if not os.path.isdir(d):
        pytest.skip("tests/cases not generated")
    words = [int(x, 16) for x in read_hex(os.path.join(d, "words.hex"))]
    reports = [int(x, 16) for x in read_hex(os.path.join(d, "reports.hex"))]
    meta = dict(ln.split() for ln in open(os.path.join(d, "meta.txt")))
    meta = {k: int(v) for k, v in meta.items()}
    assert list(meta) == ["instance_id", "words", "packets", "beats", "discards", "drops"]
    assert meta["words"] == len(words) and meta["beats"] == len(reports)
    assert all(w < (1 << 70) for w in words) and all(r < (1 << 33) for r in reports)
    case = dict(G.all_cases(G.LAT_MIN, G.LAT_MAX))[name]()
    window = case.window_fn
    res = M.ingest(words, meta["instance_id"], latency=G.latency_fn(window, 1.0),
                   reset_cycles=case.resets)
    assert len(res.packets) == meta["packets"]
    assert (res.discards, res.drops) == (meta["discards"], meta["drops"])
    exp = M.expected_beats(res.packets, seq_restart_at=case.seq_restart_at)
    assert [(lst << 32) | dt for lst, dt in exp] == reports
    # framing: header first, K atom beats, last on the final one
    i = 0
    while i < len(reports):
        h = reports[i] & 0xFFFFFFFF
        assert h >> 31 and (reports[i] >> 32) == 0
        K = ((h >> 13) & 7) + 1
        for j in range(1, K + 1):
            assert not (reports[i + j] >> 31) & 1
            assert (reports[i + j] >> 32) == (1 if j == K else 0)
        i += K + 1
