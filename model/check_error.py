#!/usr/bin/env python3
"""Solution error of the bit-exact model against a double-precision solve."""
import argparse
import os
import random
import sys

# one thread keeps the double-precision reference within the job's core share
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bcc_model as model
import gen_vectors as vectors


def random_case(seed, beams):
    rng = random.Random(seed)
    gains = vectors.gain_vector(rng)
    codebook = vectors.random_codebook(rng, beams)
    return codebook, vectors.make_beams(rng, codebook, gains, beams), [], vectors.default_settings(), gains


def dft_case(seed):
    rng = random.Random(seed)
    gains = vectors.gain_vector(rng)
    codebook = vectors.dft_codebook(rng, 64)
    return codebook, vectors.make_beams(rng, codebook, gains, 64), [], vectors.default_settings(), gains


CASES = [
    ("workload", "DFT 64 + random 32", vectors.workload_case),
    ("dynamic", "random 72, one saturated weight", vectors.dynamic_case),
    ("dft64", "DFT 64", lambda: dft_case(11)),
    ("random96", "random 96", lambda: random_case(12, 96)),
    ("random128", "random 128", lambda: random_case(13, 128)),
    ("random256", "random 256", lambda: random_case(14, 256)),
    ("random64", "random 64", lambda: random_case(15, 64)),
]


def complex_vector(pairs):
    return np.array([complex(a, b) for a, b in pairs])


def measure(make):
    codebook, beams, gates, settings, gains = make()
    sweep, result = vectors.simulate(codebook, beams, gates, settings)
    records = sweep["records"]
    count = len(records)
    weights = np.array([r["w"] for r in records], dtype=float)
    y = np.array([complex(r["y_i"], r["y_q"]) for r in records])
    steering = np.exp(2j * np.pi * np.array(codebook[:count], dtype=float) / 64)
    gram = (steering.conj().T * weights) @ steering
    projection = steering.conj().T @ (weights * y)
    reference = np.linalg.solve(gram, projection)
    row = {"kept": sweep["kept"], "cond": np.linalg.cond(gram), "fail": None}
    if result is None or result["fail_col"] is not None:
        row["fail"] = "refused" if result is None else f"pivot {result['fail_col']}"
        return row
    solution = complex_vector(result["g"]) * 2.0 ** result["exponent"]
    largest = np.max(np.abs(reference))
    row["error"] = np.max(np.abs(solution - reference)) / largest
    truth = np.array(gains)
    fitted = truth * (np.vdot(truth, solution) / np.vdot(truth, truth))
    row["true_error"] = np.max(np.abs(solution - fitted)) / np.max(np.abs(fitted))

    stored = np.zeros((model.ELEMENTS, model.ELEMENTS), dtype=complex)
    for i in range(1, model.ELEMENTS):
        for j in range(i):
            value = complex(*sweep["gram"][model.entry_index(i, j)])
            stored[i, j] = value
            stored[j, i] = value.conjugate()
    np.fill_diagonal(stored, sweep["sum_w"] << 6)
    same_sums = np.linalg.solve(stored, complex_vector(sweep["projection"])) * 2.0 ** 20
    row["solve_error"] = np.max(np.abs(solution - same_sums)) / largest
    row["sum_error"] = np.max(np.abs(same_sums - reference)) / largest
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=0.05,
                        help="largest error allowed on a case with a condition number under 100")
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    failures = []
    print(f"{'case':10} {'codebook':32} {'kept':>4} {'cond':>9} {'error':>9} {'sums':>9} {'solve':>9} {'true':>9}")
    for name, label, make in CASES:
        if args.only and name not in args.only:
            continue
        row = measure(make)
        if row["fail"]:
            print(f"{name:10} {label:32} {row['kept']:4} {row['cond']:9.1f} {row['fail']}")
            failures.append(f"{name}: {row['fail']}")
            continue
        print(f"{name:10} {label:32} {row['kept']:4} {row['cond']:9.1f} {row['error']:9.2e} "
              f"{row['sum_error']:9.2e} {row['solve_error']:9.2e} {row['true_error']:9.2e}")
        if row["cond"] < 100 and row["error"] > args.limit:
            failures.append(f"{name}: error {row['error']:.2e} over {args.limit:.2e}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
