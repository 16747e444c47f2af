# ----------------------------------------------------------------------------
# sarabande_model.py  Bit-exact reference model of sarabande-df
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SAMPLES = 1024
SEGMENTS = 8
SEGMENT_SAMPLES = 128
CODE_PHASES = 512
BINS = 4
LANES = 16
TASKS = 128
ELEMENTS = 8
CODE_CHIPS = 769
TOTAL_MAX = 2**32 - 1

ATAN = [int(math.floor(math.atan(2.0**-i) * 65536 / (2 * math.pi) + 0.5)) for i in range(16)]


# ----------------------------------------------------------------------------
# Configuration and results
# ----------------------------------------------------------------------------

@dataclass
class Config:
    ref_element: int
    vec_count: int
    bin_freq: list
    code_i_poly: int
    code_i_init: int
    code_q_poly: int
    code_q_init: int
    proj: list
    base: list
    ambig: list


@dataclass
class Outcome:
    surface: np.ndarray
    best: tuple
    runner_up: tuple
    segment_values: np.ndarray
    modes: list
    signs: list
    sums: np.ndarray
    phases: list
    deltas: list
    residuals: list
    best_vec: int
    d0: int
    d1: int
    azimuth: int
    residual: int
    words: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Code generators
# ----------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def code_chips(poly, init, count=CODE_CHIPS):
    state = init & 0xFFFFFF
    chips = np.zeros(count, dtype=np.int64)
    for n in range(count):
        chips[n] = state & 1
        feedback = parity(state & poly)
        state = (feedback << 23) | (state >> 1)
    return chips


def hypothesis_chips(chips_i, chips_q, code_phases):
    sample = np.arange(SAMPLES)[None, :]
    phase = np.asarray(code_phases)[:, None]
    return chips_i[(sample + phase + 1) >> 1], chips_q[(sample + phase) >> 1]


# ----------------------------------------------------------------------------
# Carrier removal
# ----------------------------------------------------------------------------

def quarter_wave():
    return [int(math.floor(8191 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)) for k in range(256)]


def sine_table():
    quarter = quarter_wave()
    table = []
    for i in range(1024):
        if i < 256:
            table.append(quarter[i])
        elif i < 512:
            table.append(quarter[511 - i])
        elif i < 768:
            table.append(-quarter[i - 512])
        else:
            table.append(-quarter[1023 - i])
    return np.array(table, dtype=np.int64)


SIN_TABLE = sine_table()
COS_TABLE = SIN_TABLE[(np.arange(1024) + 256) % 1024]


def nco_index(freq):
    theta = (np.arange(SAMPLES, dtype=np.int64) * (freq & 0xFFFFFF)) & 0xFFFFFF
    return theta >> 14


def rotate(sample_i, sample_q, freq):
    index = nco_index(freq)
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    rotated_i = (sample_i * cosine + sample_q * sine + 2048) >> 12
    rotated_q = (sample_q * cosine - sample_i * sine + 2048) >> 12
    return rotated_i, rotated_q


# ----------------------------------------------------------------------------
# Despreading lane
# ----------------------------------------------------------------------------

def lane_accumulators(rotated_i, rotated_q, chip_i, chip_q):
    """Segment accumulators PI, PQ, MI, MQ, shape (..., 8, 4), 22-bit."""
    s = rotated_i + rotated_q
    d = rotated_i - rotated_q
    x = (chip_i ^ chip_q).astype(bool)
    sigma = 1 - 2 * chip_i

    p_i = sigma * np.where(x, d, s)
    p_q = sigma * np.where(x, s, -d)
    m_i = sigma * np.where(x, s, d)
    m_q = sigma * np.where(x, -d, s)

    terms = np.stack([p_i, p_q, m_i, m_q], axis=-1)
    shape = terms.shape[:-2] + (SEGMENTS, SEGMENT_SAMPLES, 4)
    return terms.reshape(shape).sum(axis=-2)


def segment_values(accumulators):
    return accumulators >> 6


def segment_magnitudes(values):
    m_p = values[..., 0] ** 2 + values[..., 1] ** 2
    m_m = values[..., 2] ** 2 + values[..., 3] ** 2
    return m_p, m_m


def segment_figures(values):
    m_p, m_m = segment_magnitudes(values)
    return np.maximum(m_p, m_m)


def saturating_total(figures):
    total = np.zeros(figures.shape[:-1], dtype=np.int64)
    for k in range(figures.shape[-1]):
        total = np.minimum(total + figures[..., k], TOTAL_MAX)
    return total


# ----------------------------------------------------------------------------
# Search and surface
# ----------------------------------------------------------------------------

def task_totals(rotated, chips, block):
    code_phases = 16 * block + np.arange(LANES)
    chip_i, chip_q = hypothesis_chips(chips[0], chips[1], code_phases)
    values = segment_values(lane_accumulators(rotated[0], rotated[1], chip_i, chip_q))
    return saturating_total(segment_figures(values))


def surface_entry(total, bin_index):
    return ((total >> 3) << 3) | bin_index


def merge_bins(surface, results):
    block = results[0][0]
    assert all(result[0] == block for result in results)
    assert [result[1] for result in results] == list(range(BINS))
    for lane in range(LANES):
        entry = surface_entry(int(results[0][2][lane]), 0)
        for _, bin_index, totals in results[1:]:
            candidate = surface_entry(int(totals[lane]), bin_index)
            if candidate >> 3 > entry >> 3:
                entry = candidate
        surface[16 * block + lane] = entry


def compare_and_write(surface, results):
    for block, bin_index, totals in results:
        for lane in range(LANES):
            code_phase = 16 * block + lane
            candidate = surface_entry(int(totals[lane]), bin_index)
            if bin_index == 0:
                surface[code_phase] = candidate
            elif candidate >> 3 > surface[code_phase] >> 3:
                surface[code_phase] = candidate


def search(config, snapshot, groups=4):
    sample_i, sample_q = snapshot
    reference = config.ref_element
    chips = (code_chips(config.code_i_poly, config.code_i_init),
             code_chips(config.code_q_poly, config.code_q_init))
    rotated = [rotate(sample_i[reference], sample_q[reference], config.bin_freq[b]) for b in range(BINS)]
    surface = np.zeros(CODE_PHASES, dtype=np.int64)

    passes = -(-TASKS // groups)
    for pass_index in range(passes):
        results = []
        for group in range(groups):
            task = pass_index * groups + group
            if task >= TASKS:
                continue
            block, bin_index = task // 4, task % 4
            results.append((block, bin_index, task_totals(rotated[bin_index], chips, block)))
        if groups == 4:
            merge_bins(surface, results)
        else:
            compare_and_write(surface, results)
    return surface


# ----------------------------------------------------------------------------
# Peak finder
# ----------------------------------------------------------------------------

def find_peak(surface):
    entry = int(surface[0])
    best = (entry >> 3, 0, entry & 7)
    runner_up = (0, 0, 0)
    for code_phase in range(1, CODE_PHASES):
        entry = int(surface[code_phase])
        magnitude = entry >> 3
        if magnitude > best[0]:
            runner_up = best
            best = (magnitude, code_phase, entry & 7)
        elif magnitude > runner_up[0]:
            runner_up = (magnitude, code_phase, entry & 7)
    return best, runner_up


# ----------------------------------------------------------------------------
# Phase passes
# ----------------------------------------------------------------------------

def element_values(config, snapshot, code_phase, bin_index):
    """16-bit segment values of every element, shape (8, 8, 4)."""
    sample_i, sample_q = snapshot
    chips_i = code_chips(config.code_i_poly, config.code_i_init)
    chips_q = code_chips(config.code_q_poly, config.code_q_init)
    chip_i, chip_q = hypothesis_chips(chips_i, chips_q, [code_phase])
    values = np.zeros((ELEMENTS, SEGMENTS, 4), dtype=np.int64)
    for element in range(ELEMENTS):
        rotated_i, rotated_q = rotate(sample_i[element], sample_q[element], config.bin_freq[bin_index])
        values[element] = segment_values(lane_accumulators(rotated_i, rotated_q, chip_i, chip_q))[0]
    return values


def reference_decisions(reference_values):
    m_p, m_m = segment_magnitudes(reference_values)
    modes = [1 if m_m[k] > m_p[k] else 0 for k in range(SEGMENTS)]
    selected = [reference_values[k, 2:4] if modes[k] else reference_values[k, 0:2] for k in range(SEGMENTS)]
    signs = [1]
    for k in range(1, SEGMENTS):
        product = int(selected[k][0]) * int(selected[k - 1][0]) + int(selected[k][1]) * int(selected[k - 1][1])
        signs.append(signs[-1] if product >= 0 else -signs[-1])
    return modes, signs


def element_sums(values, modes, signs):
    sums = np.zeros((ELEMENTS, 2), dtype=np.int64)
    for element in range(ELEMENTS):
        for k in range(SEGMENTS):
            pair = values[element, k, 2:4] if modes[k] else values[element, k, 0:2]
            sums[element] += signs[k] * pair
    assert np.all(np.abs(sums) < 2**18)
    return sums


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def cordic(x, y):
    x, y = int(x), int(y)
    assert -2**23 <= x < 2**23 and -2**23 <= y < 2**23
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert -2**23 <= x < 2**23 and -2**23 <= y < 2**23
    return z % 65536


# ----------------------------------------------------------------------------
# Bearing fit
# ----------------------------------------------------------------------------

def wrap16(value):
    return ((value + 32768) % 65536) - 32768


def clamp16(value):
    return max(-32768, min(32767, value))


def phase_differences(phases, reference):
    return [wrap16(phases[e] - phases[reference]) for e in range(ELEMENTS) if e != reference]


def vector_fit(deltas, proj, base, ambiguity):
    psi = [deltas[i] + 65536 * ambiguity[i] for i in range(7)]
    d = [clamp16((sum(proj[k][i] * psi[i] for i in range(7)) + 32768) >> 16) for k in range(2)]
    prediction = [(base[i][0] * d[0] + base[i][1] * d[1] + 128) >> 8 for i in range(7)]
    residual = sum((psi[i] - prediction[i]) ** 2 for i in range(7))
    assert residual < 2**50
    return d[0], d[1], residual


def fit_bearing(deltas, config):
    residuals = []
    best = None
    for vector in range(config.vec_count):
        d0, d1, residual = vector_fit(deltas, config.proj, config.base, config.ambig[vector])
        residuals.append(residual)
        if best is None or residual < best[3]:
            best = (vector, d0, d1, residual)
    return best, residuals


# ----------------------------------------------------------------------------
# Result words
# ----------------------------------------------------------------------------

def result_words(outcome, search_number=0):
    best_magnitude, best_phase, best_bin = outcome.best
    runner_magnitude, runner_phase, runner_bin = outcome.runner_up
    words = [
        best_phase | best_bin << 9 | runner_phase << 12 | runner_bin << 21
        | (outcome.d0 & 0xFFFF) << 24 | (outcome.d1 & 0xFFFF) << 40 | (search_number & 0x7F) << 56 | 1 << 63,
        best_magnitude | runner_magnitude << 32,
        sum(outcome.phases[e] << (16 * e) for e in range(3)),
        sum(outcome.phases[e] << (16 * (e - 3)) for e in range(3, 6)),
        outcome.phases[6] | outcome.phases[7] << 16 | outcome.azimuth << 32 | outcome.best_vec << 48,
        outcome.residual,
    ]
    assert all(0 <= word < 2**64 for word in words)
    return words


# ----------------------------------------------------------------------------
# Complete search
# ----------------------------------------------------------------------------

def run(config, snapshot, groups=4):
    surface = search(config, snapshot, groups)
    best, runner_up = find_peak(surface)

    values = element_values(config, snapshot, best[1], best[2])
    modes, signs = reference_decisions(values[config.ref_element])
    sums = element_sums(values, modes, signs)
    phases = [cordic(sums[e, 0], sums[e, 1]) for e in range(ELEMENTS)]

    deltas = phase_differences(phases, config.ref_element)
    (best_vec, d0, d1, residual), residuals = fit_bearing(deltas, config)
    azimuth = cordic(d0, d1)

    outcome = Outcome(surface, best, runner_up, values, modes, signs, sums, phases, deltas,
                      residuals, best_vec, d0, d1, azimuth, residual)
    outcome.words = result_words(outcome)
    return outcome


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hex_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(int(line, 16))
    return lines


def read_config(path):
    words = hex_lines(path)
    registers = {}
    for address, value in zip(words[0::2], words[1::2]):
        if address == 0xFFFFFFFF:
            break
        registers[address] = value
    ambig = []
    for vector in range(64):
        word = registers.get(0x400 + 4 * vector, 0)
        ambig.append([signed(word >> (4 * i), 4) for i in range(7)])
    return Config(
        ref_element=registers.get(0x00C, 0) & 7,
        vec_count=registers.get(0x010, 1) & 0x7F,
        bin_freq=[registers.get(0x020 + 4 * b, 0) & 0xFFFFFF for b in range(BINS)],
        code_i_poly=registers.get(0x030, 0) & 0xFFFFFF,
        code_i_init=registers.get(0x034, 0) & 0xFFFFFF,
        code_q_poly=registers.get(0x038, 0) & 0xFFFFFF,
        code_q_init=registers.get(0x03C, 0) & 0xFFFFFF,
        proj=[[signed(registers.get(0x040 + 4 * (7 * k + i), 0), 16) for i in range(7)] for k in range(2)],
        base=[[signed(registers.get(0x080 + 4 * (2 * i + k), 0), 16) for k in range(2)] for i in range(7)],
        ambig=ambig,
    )


def read_snapshot(path):
    sets = hex_lines(path)
    assert len(sets) == SAMPLES
    sample_i = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
    sample_q = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
    for s, value in enumerate(sets):
        for e in range(ELEMENTS):
            sample = value >> (24 * e)
            sample_i[e, s] = signed(sample, 12)
            sample_q[e, s] = signed(sample >> 12, 12)
    return sample_i, sample_q
