#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_check.py  Self-checks of the reference model and cases
# ----------------------------------------------------------------------------

import filecmp
import math
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import sarabande_model as model  # noqa: E402
import gen_cases  # noqa: E402

SPEC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def case_by_name(name):
    return next(case for case in gen_cases.CASES if case.name == name)


def load(name, folder=CASES_DIR):
    config = model.read_config(folder / f"{name}.cfg.hex")
    snapshot = model.read_snapshot(folder / f"{name}.smp.hex")
    return config, snapshot


# ----------------------------------------------------------------------------
# Lane against floating-point correlation
# ----------------------------------------------------------------------------

def float_correlation(rotated_i, rotated_q, chip_i, chip_q):
    received = rotated_i.astype(np.float64) + 1j * rotated_q.astype(np.float64)
    code = (1.0 - 2.0 * chip_i) + 1j * (1.0 - 2.0 * chip_q)
    plain = (received * np.conj(code)).reshape(-1, model.SEGMENTS, model.SEGMENT_SAMPLES).sum(axis=-1)
    conjugate = (received * code).reshape(-1, model.SEGMENTS, model.SEGMENT_SAMPLES).sum(axis=-1)
    return plain, conjugate


def check_lane(name):
    case = case_by_name(name)
    config, snapshot = load(name)
    reference = config.ref_element
    chips_i = model.code_chips(config.code_i_poly, config.code_i_init)
    chips_q = model.code_chips(config.code_q_poly, config.code_q_init)
    true_bin = config.bin_freq.index(case.carrier)
    problems = []

    # Accumulators on a few hypotheses
    hypotheses = [0, 1, 255, 510, 511, case.code_phase, (case.code_phase + 1) % 512]
    for bin_index in range(model.BINS):
        rotated_i, rotated_q = model.rotate(snapshot[0][reference], snapshot[1][reference], config.bin_freq[bin_index])
        chip_i, chip_q = model.hypothesis_chips(chips_i, chips_q, hypotheses)
        accumulators = model.lane_accumulators(rotated_i, rotated_q, chip_i, chip_q)
        plain, conjugate = float_correlation(rotated_i, rotated_q, chip_i, chip_q)
        if np.any(np.abs(accumulators) >= 2**21):
            problems.append(f"bin {bin_index}: accumulator beyond 22 bits")
        if not (np.array_equal(accumulators[..., 0], plain.real) and np.array_equal(accumulators[..., 1], plain.imag)):
            problems.append(f"bin {bin_index}: P accumulators differ from the conjugate-code correlation")
        if not (np.array_equal(accumulators[..., 2], conjugate.real)
                and np.array_equal(accumulators[..., 3], conjugate.imag)):
            problems.append(f"bin {bin_index}: M accumulators differ from the plain-code correlation")

    # Peak from floating-point correlation over every hypothesis
    figures = np.zeros((model.BINS, model.CODE_PHASES))
    for bin_index in range(model.BINS):
        rotated_i, rotated_q = model.rotate(snapshot[0][reference], snapshot[1][reference], config.bin_freq[bin_index])
        chip_i, chip_q = model.hypothesis_chips(chips_i, chips_q, np.arange(model.CODE_PHASES))
        plain, conjugate = float_correlation(rotated_i, rotated_q, chip_i, chip_q)
        power = np.maximum(np.abs(plain) ** 2, np.abs(conjugate) ** 2)
        figures[bin_index] = power.sum(axis=-1)
    float_bin, float_phase = np.unravel_index(np.argmax(figures), figures.shape)

    best, _ = model.find_peak(model.search(config, snapshot, 4))
    if (best[1], best[2]) != (case.code_phase, true_bin):
        problems.append(f"model peak {best[1]}/{best[2]}, truth {case.code_phase}/{true_bin}")
    if (float_phase, float_bin) != (case.code_phase, true_bin):
        problems.append(f"float peak {float_phase}/{float_bin}, truth {case.code_phase}/{true_bin}")
    return problems


# ----------------------------------------------------------------------------
# Surface against the number of groups
# ----------------------------------------------------------------------------

def check_groups(name):
    config, snapshot = load(name)
    reference = model.search(config, snapshot, 4)
    problems = []
    for groups in (5, 2, 3):
        surface = model.search(config, snapshot, groups)
        differing = np.flatnonzero(surface != reference)
        if differing.size:
            problems.append(f"GROUPS {groups} differs from GROUPS 4 at {differing.size} code phases "
                            f"(first {differing[0]})")
    return problems


# ----------------------------------------------------------------------------
# Direction of the nominal case
# ----------------------------------------------------------------------------

def check_direction(name, limit_degrees=0.5):
    case = case_by_name(name)
    config, snapshot = load(name)
    outcome = model.run(config, snapshot)
    truth = gen_cases.direction_cosines(case.azimuth, case.elevation)
    estimate = np.array([outcome.d0, outcome.d1]) / 16384
    problems = []

    azimuth_error = (math.degrees(math.atan2(estimate[1], estimate[0])) - case.azimuth + 180) % 360 - 180
    word_error = (outcome.azimuth * 360 / 65536 - case.azimuth + 180) % 360 - 180
    length_error = np.linalg.norm(estimate) - np.linalg.norm(truth)
    if abs(azimuth_error) > limit_degrees or abs(word_error) > limit_degrees:
        problems.append(f"azimuth off by {azimuth_error:.3f} deg (word {word_error:.3f} deg)")
    if abs(length_error) > 0.01:
        problems.append(f"direction cosine length off by {length_error:.4f}")
    if outcome.best_vec != case.true_index:
        problems.append(f"ambiguity vector {outcome.best_vec}, truth {case.true_index}")
    return problems


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def check_cases_current(folder=CASES_DIR):
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        fresh = sorted(p.name for p in Path(scratch).iterdir())
        stored = sorted(p.name for p in Path(folder).iterdir())
        problems = []
        if fresh != stored:
            problems.append(f"file lists differ: missing {sorted(set(fresh) - set(stored))}, "
                            f"extra {sorted(set(stored) - set(fresh))}")
        _, mismatch, errors = filecmp.cmpfiles(scratch, folder, fresh, shallow=False)
        if mismatch or errors:
            problems.append(f"out of date: {mismatch + errors}")
    return problems


def check_case_replay(folder=CASES_DIR):
    problems = []
    names = [line for line in (folder / "index.txt").read_text().splitlines() if line and line[0] != "#"]
    for name in names:
        config, snapshot = load(name, folder)
        outcome = model.run(config, snapshot)
        words = model.hex_lines(folder / f"{name}.res.hex")
        surface = model.hex_lines(folder / f"{name}.surf.hex")
        if words != outcome.words:
            problems.append(f"{name}: result words differ")
        if surface != [int(entry) for entry in outcome.surface]:
            problems.append(f"{name}: surface differs")
    return problems


# ----------------------------------------------------------------------------
# Arithmetic corners
# ----------------------------------------------------------------------------

def check_saturation():
    figures = np.array([[2**31 - 1] * 8, [2**30] * 8, [0] * 7 + [2**32 - 1], [5] * 8], dtype=np.int64)
    expected = [2**32 - 1, 2**32 - 1, 2**32 - 1, 40]
    totals = model.saturating_total(figures).tolist()
    return [] if totals == expected else [f"totals {totals}, expected {expected}"]


def check_atan():
    return [] if model.ATAN == SPEC_ATAN else [f"ATAN {model.ATAN}"]


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

CHECKS = [
    ("lane and peak, nominal", lambda: check_lane("nominal")),
    ("lane and peak, opposite_symbols", lambda: check_lane("opposite_symbols")),
    ("GROUPS 5, 3 and 2 against 4, nominal", lambda: check_groups("nominal")),
    ("GROUPS 5, 3 and 2 against 4, bin_near_tie", lambda: check_groups("bin_near_tie")),
    ("direction, nominal", lambda: check_direction("nominal")),
    ("saturating total", check_saturation),
    ("ATAN table", check_atan),
    ("cases replay through the model", check_case_replay),
    ("cases up to date", check_cases_current),
]


def run_checks(checks=CHECKS):
    passed = failed = 0
    for title, check in checks:
        start = time.time()
        try:
            problems = check()
        except Exception as error:  # a crash counts as a failure
            problems = [f"{type(error).__name__}: {error}"]
        seconds = time.time() - start
        if problems:
            failed += 1
            print(f"FAIL  {title} ({seconds:.1f} s)")
            for problem in problems:
                print(f"      {problem}")
        else:
            passed += 1
            print(f"PASS  {title} ({seconds:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return failed


if __name__ == "__main__":
    sys.exit(1 if run_checks() else 0)
