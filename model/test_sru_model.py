#!/usr/bin/env python3
import random
import sys
import time
from math import isqrt, prod

import sru_model as model

TEST_SETS = ("min", "mid", "max")
LANE_COUNTS = (3, 4)
RANDOM_CASES = 400

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}" + (f": {detail}" if detail else ""))


# python integer reference

def reference(params, x):
    big_q = prod(params.q)
    v = [(x % qi) * params.t * pow(big_q // qi, -1, qi) % qi for qi in params.q]
    excess = sum(vi * (big_q // qi) for vi, qi in zip(v, params.q)) - params.t * x % big_q
    floor = params.t * x // big_q
    u = excess // big_q
    return floor - u, u, floor, excess % big_q == 0


def plain_steps(params, residues):
    nq, na, t = params.nq, params.na, params.t
    big_q, big_b, msk = prod(params.q), prod(params.b), params.msk
    xq, xm = residues[:nq], residues[nq:]

    v = [xq[i] * t * pow(big_q // qi, -1, qi) % qi for i, qi in enumerate(params.q)]
    y = []
    for m, modulus in enumerate(params.m):
        g = pow(big_b // modulus, -1, modulus) if m < na - 1 else 1
        total = t * pow(big_q, -1, modulus) * xm[m]
        total -= sum(vi * pow(qi, -1, modulus) for vi, qi in zip(v, params.q))
        y.append(g * total % modulus)
    w, ysk = y[:-1], y[-1]
    alpha = (sum(wj * pow(bj, -1, msk) for wj, bj in zip(w, params.b)) - ysk * pow(big_b, -1, msk)) % msk
    r = [sum(wj * (big_b // bj) for wj, bj in zip(w, params.b)) % qi for qi in params.q]

    k = alpha if alpha <= (msk - 1) // 2 else alpha - msk
    return [(ri - k * big_b) % qi for ri, qi in zip(r, params.q)], k


def x_for_y(params, target):
    big_q, t = prod(params.q), params.t
    for d in range(params.nq):
        floor = target + d
        x = -(-floor * big_q // t)
        for _ in range(400):
            if t * x // big_q != floor:
                break
            if reference(params, x)[0] == target:
                return x
            x += 1
    return None


# image from the specification tables

def spec_image(params, lanes):
    nq, na, t = params.nq, params.na, params.t
    big_q, big_b, msk = prod(params.q), prod(params.b), params.msk
    passes = -(-8 // lanes)
    words = [0] * 85
    roles = {}

    def put(slot, lane, c, modulus):
        words[slot] |= (c % modulus) * 2**32 % modulus << (32 * lane)
        roles[slot, lane] = modulus

    for i, qi in enumerate(params.q):
        put(i, 0, t * pow(big_q // qi, -1, qi), qi)

    for p in range(passes):
        start = 7 + p * (7 + lanes)
        for lane in range(lanes):
            m = p * lanes + lane
            if m >= na:
                continue
            modulus = params.m[m]
            g = pow(big_b // modulus, -1, modulus) if m < na - 1 else 1
            for i, qi in enumerate(params.q):
                put(start + i, lane, -pow(qi, -1, modulus) * g, modulus)
            put(start + 7 + lane, lane, t * pow(big_q, -1, modulus) * g, modulus)

    for p in range(passes):
        start = 7 + passes * (7 + lanes) + 7 * p
        for lane in range(lanes):
            o = p * lanes + lane
            for j, bj in enumerate(params.b):
                if o < nq:
                    put(start + j, lane, big_b // bj, params.q[o])
                elif o == 7:
                    put(start + j, lane, pow(bj, -1, msk), msk)
            if o == 7:
                assert p == passes - 1
                put(start + 7, lane, -pow(big_b, -1, msk), msk)

    entries = list(params.q) + [0] * (7 - nq) + list(params.m)
    for e, modulus in enumerate(entries):
        if modulus:
            field = modulus | (-pow(modulus, -1, 2**32) % 2**32) << 32
            words[64 + e // 2] |= field << (64 * (e % 2))
    for i, qi in enumerate(params.q):
        words[72 + i // 4] |= big_b % qi * 2**32 % qi << (32 * (i % 4))
    return words, roles


def decode_image(params, words, roles):
    inverse_r = {}

    def plain(value, modulus):
        if modulus not in inverse_r:
            inverse_r[modulus] = pow(2**32, -1, modulus)
        return value * inverse_r[modulus] % modulus

    fields = {}
    for (slot, lane), modulus in roles.items():
        fields[slot, lane] = plain(words[slot] >> (32 * lane) & model.RESIDUE_MASK, modulus)
    table = []
    for e in range(15):
        half = words[64 + e // 2] >> (64 * (e % 2))
        table.append((half & model.RESIDUE_MASK, half >> 32 & model.R_MASK))
    moduli_q = [table[i][0] for i in range(params.nq)]
    moduli_m = [table[7 + m][0] for m in range(params.na)]
    mb = [plain(words[72 + i // 4] >> (32 * (i % 4)) & model.RESIDUE_MASK, qi) for i, qi in enumerate(moduli_q)]
    return fields, table, moduli_q, moduli_m, mb


def decoded_steps(params, lanes, fields, moduli_q, moduli_m, mb, residues):
    nq, na = params.nq, params.na
    passes = -(-8 // lanes)
    xq, xm = residues[:nq], residues[nq:]
    msk = moduli_m[-1]

    v = [xq[i] * fields[i, 0] % qi for i, qi in enumerate(moduli_q)]
    y = []
    for m, modulus in enumerate(moduli_m):
        p, lane = divmod(m, lanes)
        start = 7 + p * (7 + lanes)
        total = sum(v[i] * fields[start + i, lane] for i in range(nq)) + xm[m] * fields[start + 7 + lane, lane]
        y.append(total % modulus)

    def ar_start(o):
        return 7 + passes * (7 + lanes) + 7 * (o // lanes), o % lanes

    start, lane = ar_start(7)
    alpha = (sum(y[j] * fields[start + j, lane] for j in range(na - 1)) + y[-1] * fields[start + 7, lane]) % msk
    r = []
    for o, qo in enumerate(moduli_q):
        start, lane = ar_start(o)
        r.append(sum(y[j] * fields[start + j, lane] for j in range(na - 1)) % qo)

    k = alpha if alpha <= (msk - 1) // 2 else alpha - msk
    return [(ri - k * bi) % qi for ri, bi, qi in zip(r, mb, moduli_q)]


def trial_prime(n):
    return n > 1 and all(n % d for d in range(2, isqrt(n) + 1))


# coefficient lists

def signed_cases(params, rng):
    big_q, big_b, t = prod(params.q), prod(params.b), params.t
    limit = model.bound(params)
    x_max = (limit - params.nq) * big_q // t
    cases = [("zero", 0), ("one", 1), ("minus one", -1), ("two", 2), ("minus two", -2)]
    for label, target in (("y = 1000B", 1000 * big_b), ("y = -1000B", -1000 * big_b),
                          ("y = 16B", 16 * big_b), ("y = -16B", -16 * big_b),
                          ("y = bound", limit), ("y = -bound", -limit),
                          ("y = bound - 1", limit - 1), ("y = 1 - bound", 1 - limit)):
        cases.append((label, x_for_y(params, target)))
    cases += [("x near top", x_max - d) for d in range(4)]
    cases += [("x near bottom", d - x_max) for d in range(4)]
    for n in range(RANDOM_CASES):
        cases.append(("unsigned", rng.randrange(x_max + 1)))
        cases.append(("signed", rng.randrange(-x_max, x_max + 1)))
        magnitude = rng.randrange(1 << rng.randrange(1, x_max.bit_length() + 1))
        cases.append(("signed log", min(magnitude, x_max) * rng.choice((1, -1))))
    return cases


def with_alpha(params, row, alpha):
    # alpha is affine in the residue of m_sk
    msk = params.msk
    alphas = []
    for residue in (0, 1):
        alphas.append(plain_steps(params, row[:-1] + [residue])[1] % msk)
    step = (alphas[1] - alphas[0]) % msk
    return row[:-1] + [(alpha - alphas[0]) * pow(step, -1, msk) % msk]


def raw_residues(params, rng, count):
    cases = [[model.RESIDUE_MASK] * (params.nq + params.na), list(params.moduli)]
    msk = params.msk
    for alpha in (0, 1, (msk - 1) // 2, (msk + 1) // 2, msk - 1):
        row = [rng.randrange(modulus) for modulus in params.moduli]
        cases.append(with_alpha(params, row, alpha))
    for _ in range(count):
        row = []
        for modulus in params.moduli:
            if rng.randrange(4) == 0:
                row.append(rng.randrange(modulus, model.RESIDUE_MASK + 1))
            else:
                row.append(rng.randrange(modulus))
        cases.append(row)
    return cases


# checks

def check_sets():
    expected = {"max": (7, 8, 65537), "min": (1, 2, 3), "mid": (3, 5, 257), "alt": (7, 8, 65537), "alt2": (4, 6, 17)}
    for name, (nq, na, t) in expected.items():
        params = model.SETS[name]
        check(f"{name} sizes", (params.nq, params.na, params.t, len(params.q), len(params.m)) == (nq, na, t, nq, na))
        moduli = params.moduli
        check(f"{name} moduli prime in (2^27, 2^28)", all(2**27 < n < 2**28 and trial_prime(n) for n in moduli))
        check(f"{name} moduli distinct", len(set(moduli)) == len(moduli))
    check("alt shares no prime with max", not set(model.SETS["alt"].moduli) & set(model.SETS["max"].moduli))


def check_image(params, lanes):
    name = f"{params.name} l{lanes}"
    image = model.cbank_image(params, lanes)
    expected, roles = spec_image(params, lanes)
    busy = 44 if lanes == 4 else 59

    check(f"{name} image size", len(image) == 85 and all(0 <= w < 2**128 for w in image))
    mismatched = [n for n in range(85) if image[n] != expected[n]]
    check(f"{name} image matches specification tables", not mismatched, f"words {mismatched}")
    reserved = list(range(busy, 64)) + list(range(74, 85))
    check(f"{name} reserved words zero", all(image[n] == 0 for n in reserved))
    upper = 0
    for n in list(range(busy)) + [72, 73]:
        for lane in range(4):
            upper |= image[n] >> (32 * lane + 28) & 0xF
    for n in range(64, 72):
        for half in range(2):
            upper |= image[n] >> (64 * half + 28) & 0xF
    check(f"{name} field upper bits zero", upper == 0)

    # round trip
    fields, table, moduli_q, moduli_m, mb = decode_image(params, image, roles)
    check(f"{name} decoded moduli", tuple(moduli_q) == params.q and tuple(moduli_m) == params.m)
    check(f"{name} decoded -m^-1", all(n * ninv % 2**32 == 2**32 - 1 for n, ninv in table if n))
    check(f"{name} unused table entries zero",
          all(table[e] == (0, 0) for e in list(range(params.nq, 7)) + list(range(7 + params.na, 15))))
    check(f"{name} decoded [B]_q", all(bi == prod(params.b) % qi for bi, qi in zip(mb, params.q)))
    q0 = moduli_q[0]
    check(f"{name} decoded t", fields[0, 0] * (prod(moduli_q) // q0) % q0 == params.t % q0)
    return fields, moduli_q, moduli_m, mb


def check_function(params, rng):
    cases = signed_cases(params, rng)
    check(f"{params.name} special targets found", all(x is not None for _, x in cases))
    cases = [(label, x) for label, x in cases if x is not None]
    limit = model.bound(params)

    rows = []
    for label, x in cases:
        y, u, floor, exact = reference(params, x)
        rows.append((label, x, y, u, floor, exact, model.residues_of(params, x)))
    check(f"{params.name} cases inside bound", all(abs(y) <= limit for _, _, y, _, _, _, _ in rows))
    check(f"{params.name} u exact and in [0, nq-1]",
          all(exact and 0 <= u <= params.nq - 1 for _, _, _, u, _, exact, _ in rows))
    if params.nq > 1:
        one = next(row for row in rows if row[0] == "one")
        check(f"{params.name} u nonzero for x = 1", one[3] > 0)
        differing = sum(u != 0 for _, _, _, u, _, _, _ in rows)
        check(f"{params.name} plain floor(t*x/Q) differs in many cases", differing > len(rows) // 2, f"{differing} of {len(rows)}")

    for lanes in LANE_COUNTS:
        name = f"{params.name} l{lanes}"
        path = model.datapath(params, lanes)
        fields, moduli_q, moduli_m, mb = check_image(params, lanes)

        wrong = model.cbank_image(params, lanes)
        wrong[72] = wrong[73] = 0
        for i, qi in enumerate(params.q):
            wrong[72 + i // 4] |= prod(params.b) % qi << (32 * (i % 4))
        corrupted = model.Datapath(params.nq, params.na, lanes, wrong)

        failures = {}
        r2_failures = 0
        corrupted_caught = corrupted_missed = corrupted_spurious = 0
        k_positive = k_negative = 0
        for label, x, y, u, floor, exact, residues in rows:
            trace = path.steps(residues)
            out, k = trace["out"], trace["k"]
            if out != [y % qi for qi in params.q]:
                failures.setdefault(label, []).append(x)
            if any((floor - o - u) % qi for o, qi in zip(out, params.q)):
                r2_failures += 1
            k_positive += k >= 16
            k_negative += k <= -16

            bad = corrupted.compute(residues)
            if k != 0:
                if all(b != o for b, o in zip(bad, out)):
                    corrupted_caught += 1
                else:
                    corrupted_missed += 1
            elif bad != out:
                corrupted_spurious += 1

            if decoded_steps(params, lanes, fields, moduli_q, moduli_m, mb, residues) != out:
                failures.setdefault("image round trip", []).append(x)

        thousand = [path.steps(residues) for label, _, _, _, _, _, residues in rows if label.startswith("y = ") and label.endswith("1000B")]
        check(f"{name} y = +-1000B gives w = 0, r = 0 and k = -+1000",
              [trace["k"] for trace in thousand] == [-1000, 1000]
              and all(not any(trace["y"][:-1]) and not any(trace["r"]) for trace in thousand))

        groups = sorted({label for label, *_ in rows} | {"image round trip"})
        for label in groups:
            check(f"{name} {label}", label not in failures, f"{len(failures.get(label, []))} mismatches, first x = {failures.get(label, [None])[0]}")
        check(f"{name} floor(t*x/Q) - out = u (mod q_i)", r2_failures == 0, f"{r2_failures} cases")
        check(f"{name} |k| >= 16 of both signs covered", k_positive > 10 and k_negative > 10, f"{k_positive} positive, {k_negative} negative")
        check(f"{name} plain [B]_q in the image is caught",
              corrupted_caught > 0 and corrupted_missed == 0 and corrupted_spurious == 0,
              f"caught {corrupted_caught}, missed {corrupted_missed}, spurious {corrupted_spurious}")


def check_raw(params, rng):
    rows = raw_residues(params, rng, 60)
    results = {}
    for lanes in LANE_COUNTS:
        path = model.datapath(params, lanes)
        results[lanes] = [path.compute(row) for row in rows]
        mismatches = sum(out != plain_steps(params, row)[0] for out, row in zip(results[lanes], rows))
        check(f"{params.name} l{lanes} 28-bit residues follow the steps", mismatches == 0, f"{mismatches} mismatches")
        alphas = {path.steps(row)["alpha"] for row in rows}
        check(f"{params.name} l{lanes} alpha at the centering threshold", {(params.msk - 1) // 2, (params.msk + 1) // 2} <= alphas)
        in_range = all(0 <= o < qi for out in results[lanes] for o, qi in zip(out, params.q))
        check(f"{params.name} l{lanes} outputs fully reduced", in_range)
    check(f"{params.name} lanes 3 and 4 agree", results[3] == results[4])


def check_tiles(params, rng):
    width = params.nq + params.na
    coefficients = [[rng.randrange(2**28) for _ in range(width)] for _ in range(64)]
    beats = model.pack_input(params, coefficients)
    check(f"{params.name} input tile beats", len(beats) == 16 * width and all(0 <= b < 2**128 for b in beats))
    placed = all(beats[16 * r + g] >> (32 * s) & 0xFFFFFFFF == coefficients[4 * g + s][r]
                 for r in range(width) for g in range(16) for s in range(4))
    check(f"{params.name} input tile layout", placed)
    junk = [b | sum(0xF << (32 * s + 28) for s in range(4)) for b in beats]
    check(f"{params.name} input unpack ignores bits 31:28", model.unpack_input(params, junk) == coefficients)

    outputs = [model.compute(params, row) for row in coefficients]
    out_beats = model.compute_tile(params, beats)
    check(f"{params.name} output tile beats", len(out_beats) == 16 * params.nq)
    placed = all(out_beats[16 * i + g] >> (32 * s) & 0xFFFFFFFF == outputs[4 * g + s][i]
                 for i in range(params.nq) for g in range(16) for s in range(4))
    check(f"{params.name} output tile layout", placed)
    check(f"{params.name} output unpack", model.unpack_output(params, out_beats) == outputs)


def guarded(name, function, *args):
    # a crash inside a group counts as one failure and the run goes on
    try:
        function(*args)
    except Exception as error:
        check(name, False, f"{type(error).__name__}: {error}")


def main():
    started = time.monotonic()
    rng = random.Random(0x5352_7E57)
    guarded("parameter sets", check_sets)
    for name in TEST_SETS:
        params = model.SETS[name]
        guarded(f"{name} function", check_function, params, rng)
        guarded(f"{name} 28-bit residues", check_raw, params, rng)
        guarded(f"{name} tiles", check_tiles, params, rng)
    for name in ("alt", "alt2"):
        params = model.SETS[name]
        for lanes in LANE_COUNTS:
            guarded(f"{name} l{lanes} image", check_image, params, lanes)
        guarded(f"{name} 28-bit residues", check_raw, params, rng)
    elapsed = time.monotonic() - started
    check("run time under 20 s", elapsed < 20.0, f"{elapsed:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
