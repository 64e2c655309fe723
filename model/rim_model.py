#!/usr/bin/env python3
"""Bit-exact reference model of the Hinsdale-RIM detector, with the test-case generator and checker."""

import argparse
import os
import sys

import numpy as np

PARTITIONS = 8
CANDIDATES = 8
DELAYS = 512
DELAYS_PER_PARTITION = DELAYS // PARTITIONS
CHIPS = 256
WINDOW = DELAYS + CHIPS - 1
RING = 2048
ANTENNAS = 4
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
PSUM_MAX = (1 << 32) - 1
REPORT_TYPE = 0x01


# sample and replica words

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(iq):
    """iq has shape (ANTENNAS, 2) holding I and Q."""
    word = 0
    for antenna in range(ANTENNAS):
        word |= (int(iq[antenna][0]) & 0xFFF) << (24 * antenna)
        word |= (int(iq[antenna][1]) & 0xFFF) << (24 * antenna + 12)
    return word


def unpack_sample(word):
    iq = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        iq[antenna][0] = signed(word >> (24 * antenna), 12)
        iq[antenna][1] = signed(word >> (24 * antenna + 12), 12)
    return iq


def pack_replica(chips_i, chips_q):
    word = 0
    for k in range(CANDIDATES):
        word |= (int(chips_i[k]) & 0xF) << (8 * k)
        word |= (int(chips_q[k]) & 0xF) << (8 * k + 4)
    return word


def unpack_replicas(words):
    """Returns chip arrays of shape (CHIPS, CANDIDATES) for I and Q."""
    chips_i = np.zeros((CHIPS, CANDIDATES), dtype=np.int64)
    chips_q = np.zeros((CHIPS, CANDIDATES), dtype=np.int64)
    for n, word in enumerate(words):
        for k in range(CANDIDATES):
            chips_i[n][k] = signed(word >> (8 * k), 4)
            chips_q[n][k] = signed(word >> (8 * k + 4), 4)
    return chips_i, chips_q


# detection

def occasion_power(samples, start, chips_i, chips_q):
    """Power p(d, k) of one window, as int64 of shape (DELAYS, CANDIDATES).

    samples has shape (N, ANTENNAS, 2) and holds the stream; start is the stream index of the window's first sample.
    """
    window = samples[start:start + WINDOW]
    if len(window) != WINDOW:
        raise ValueError("window at stream index %d runs past the end of the stream" % start)
    rows = np.arange(DELAYS)[:, None] + np.arange(CHIPS)[None, :]
    x_i = window[rows, :, 0]
    x_q = window[rows, :, 1]

    # x times the conjugate chip, exact in int64
    re = np.einsum("dna,nk->dak", x_i, chips_i) + np.einsum("dna,nk->dak", x_q, chips_q)
    im = np.einsum("dna,nk->dak", x_q, chips_i) - np.einsum("dna,nk->dak", x_i, chips_q)
    assert np.all(np.abs(re) < (1 << 24)) and np.all(np.abs(im) < (1 << 24))
    power = (re * re + im * im).sum(axis=1)
    assert np.all(power < (1 << 50))
    return power


def scaled_term(power, shift):
    return np.minimum(power >> shift, PSUM_MAX)


def accumulate(partial, term):
    if partial is None:
        return term.copy()
    return np.minimum(partial + term, PSUM_MAX)


def partition_results(partial, candidates):
    """Peak, delay and 38-bit sum per partition and candidate, each of shape (PARTITIONS, CANDIDATES)."""
    peak = np.zeros((PARTITIONS, CANDIDATES), dtype=np.int64)
    delay = np.zeros((PARTITIONS, CANDIDATES), dtype=np.int64)
    total = np.zeros((PARTITIONS, CANDIDATES), dtype=np.int64)
    for p in range(PARTITIONS):
        block = partial[p * DELAYS_PER_PARTITION:(p + 1) * DELAYS_PER_PARTITION]
        for k in range(candidates):
            column = block[:, k]
            peak[p][k] = column.max()
            delay[p][k] = p * DELAYS_PER_PARTITION + int(np.argmax(column))
            total[p][k] = column.sum()
    assert np.all(total < (1 << 38))
    return peak, delay, total


def merge(peak, delay, total):
    """Merge over partitions: the lowest partition wins a tie, so the lowest delay does."""
    merged_peak = np.zeros(CANDIDATES, dtype=np.int64)
    merged_delay = np.zeros(CANDIDATES, dtype=np.int64)
    merged_sum = total.sum(axis=0)
    for k in range(CANDIDATES):
        best = int(np.argmax(peak[:, k]))
        merged_peak[k] = peak[best][k]
        merged_delay[k] = delay[best][k]
    assert np.all(merged_sum < (1 << 41))
    return merged_peak, merged_delay, merged_sum


def detect(peak, total, threshold):
    return int(peak) * (1 << 13) > threshold * int(total)


def readout_words(peak, delay, total, partition):
    words = []
    for k in range(CANDIDATES):
        words.append(int(peak[partition][k]))
        words.append(((int(total[partition][k]) >> 32) << 26) | int(delay[partition][k]))
        words.append(int(total[partition][k]) & 0xFFFFFFFF)
    return words


def occasion_cycles_register(completed):
    """OCCASION_CYCLES given the cycles of each occasion completed since the last reset of either kind."""
    return completed[-1] if completed else 0


def report_beats(peak, delay, total, settings, sequence, ring_start):
    candidates, _, occasions, threshold = settings
    mask = 0
    beats = []
    for k in range(candidates):
        hit = detect(peak[k], total[k], threshold)
        mask |= int(hit) << k
        beats.append((int(hit) << 63) | (k << 56) | (int(delay[k]) << 32) | int(peak[k]))
        beats.append(int(total[k]))
    head = (REPORT_TYPE << 56) | (mask << 48) | (candidates << 40) | (occasions << 32)
    head |= ((sequence & 0xFF) << 24) | (ring_start & 0x7FF)
    return [head] + beats


def window_starts(flags):
    """Stream indices of accepted window starts: a flag inside a collecting window is ignored."""
    starts = []
    for index in np.flatnonzero(flags):
        if starts and index < starts[-1] + WINDOW:
            continue
        starts.append(int(index))
    return starts


def run(case):
    """Computes every expected output of a case."""
    candidates, shift, occasions, threshold = case["settings"]
    chips_i, chips_q = unpack_replicas(case["replicas"])
    samples = case["samples"]
    starts = window_starts(case["flags"])
    accumulations = len(starts) // occasions

    reports = []
    partitions = []
    last_samples = []
    for a in range(accumulations):
        partial = None
        for w in range(a * occasions, (a + 1) * occasions):
            power = occasion_power(samples, starts[w], chips_i, chips_q)
            partial = accumulate(partial, scaled_term(power, shift))
        last_start = starts[(a + 1) * occasions - 1]
        peak, delay, total = partition_results(partial, candidates)
        for p in range(PARTITIONS):
            partitions.extend(readout_words(peak, delay, total, p))
        merged = merge(peak, delay, total)
        reports.extend(report_beats(*merged, case["settings"], a, last_start % RING))
        last_samples.append(last_start + WINDOW - 1)

    meta = list(last_samples) + [len(samples), len(starts)] + starts
    return {"report": reports, "partitions": partitions, "meta": meta, "starts": starts}


# case files

FILES = (("stream", 25), ("replicas", 16), ("settings", 8), ("report", 16), ("partitions", 8), ("meta", 8))


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def load_case(folder):
    beats = read_hex(os.path.join(folder, "stream.hex"))
    flags = np.array([(beat >> 96) & 1 for beat in beats], dtype=np.int64)
    samples = np.array([unpack_sample(beat) for beat in beats], dtype=np.int64).reshape(-1, ANTENNAS, 2)
    return {
        "flags": flags,
        "samples": samples,
        "beats": beats,
        "replicas": read_hex(os.path.join(folder, "replicas.hex")),
        "settings": tuple(read_hex(os.path.join(folder, "settings.hex"))),
    }


def save_case(folder, case, expected, command):
    os.makedirs(folder, exist_ok=True)
    words = {
        "stream": case["beats"],
        "replicas": case["replicas"],
        "settings": list(case["settings"]),
        "report": expected["report"],
        "partitions": expected["partitions"],
        "meta": expected["meta"],
    }
    for name, digits in FILES:
        write_hex(os.path.join(folder, name + ".hex"), words[name], digits)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.\n\n")
        handle.write(command + "\n")


# generator

def parse_signal(text):
    fields = text.split(":")
    if len(fields) != 3:
        raise argparse.ArgumentTypeError("a signal is CANDIDATE:DELAY:AMPLITUDE")
    candidate, delay, amplitude = (int(field) for field in fields)
    if not (0 <= candidate < CANDIDATES and 0 <= delay < DELAYS and amplitude >= 0):
        raise argparse.ArgumentTypeError("signal out of range: " + text)
    return candidate, delay, amplitude


def canonical_command(args):
    words = ["python3", "model/rim_model.py", "gen", "--out", args.out, "--seed", str(args.seed),
             "--candidates", str(args.candidates), "--scale", str(args.scale), "--occasions", str(args.occasions),
             "--threshold", str(args.threshold)]
    if args.accumulations != 1:
        words += ["--accumulations", str(args.accumulations)]
    if args.lead:
        words += ["--lead", str(args.lead)]
    if args.gap:
        words += ["--gap", str(args.gap)]
    for candidate, delay, amplitude in args.signal:
        words += ["--signal", "%d:%d:%d" % (candidate, delay, amplitude)]
    if args.noise != 16:
        words += ["--noise", str(args.noise)]
    if args.saturate:
        words.append("--saturate")
    return " ".join(words)


def generate(args):
    rng = np.random.default_rng(args.seed)
    windows = args.accumulations * args.occasions
    length = args.lead + windows * WINDOW + (windows - 1) * args.gap
    starts = [args.lead + w * (WINDOW + args.gap) for w in range(windows)]

    # replicas and samples
    if args.saturate:
        chips_i = np.full((CHIPS, CANDIDATES), -8, dtype=np.int64)
        chips_q = np.full((CHIPS, CANDIDATES), -8, dtype=np.int64)
        samples = np.full((length, ANTENNAS, 2), SAMPLE_MIN, dtype=np.int64)
    else:
        chips_i = rng.integers(-8, 8, size=(CHIPS, CANDIDATES), dtype=np.int64)
        chips_q = rng.integers(-8, 8, size=(CHIPS, CANDIDATES), dtype=np.int64)
        noise = rng.integers(-args.noise, args.noise + 1, size=(4, length, ANTENNAS, 2), dtype=np.int64)
        samples = noise.sum(axis=0)

        # each antenna sees the chips turned by a quarter-turn of its own
        for start in starts:
            for candidate, delay, amplitude in args.signal:
                turns = rng.integers(0, 4, size=ANTENNAS)
                for antenna in range(ANTENNAS):
                    tone_i = chips_i[:, candidate] * amplitude
                    tone_q = chips_q[:, candidate] * amplitude
                    for _ in range(int(turns[antenna])):
                        tone_i, tone_q = -tone_q, tone_i
                    rows = slice(start + delay, start + delay + CHIPS)
                    samples[rows, antenna, 0] += tone_i
                    samples[rows, antenna, 1] += tone_q
        samples = np.clip(samples, SAMPLE_MIN, SAMPLE_MAX)

    flags = np.zeros(length, dtype=np.int64)
    flags[starts] = 1
    beats = [(int(flags[j]) << 96) | pack_sample(samples[j]) for j in range(length)]
    replicas = [pack_replica(chips_i[n], chips_q[n]) for n in range(CHIPS)]
    settings = (args.candidates, args.scale, args.occasions, args.threshold)
    return {"flags": flags, "samples": samples, "beats": beats, "replicas": replicas, "settings": settings}


def command_gen(args):
    if not 1 <= args.candidates <= CANDIDATES:
        sys.exit("candidates must be 1 to 8")
    if not 0 <= args.scale < 64 or not 1 <= args.occasions <= 255 or not 0 <= args.threshold < 1 << 16:
        sys.exit("scale, occasions or threshold out of range")
    if args.saturate and args.signal:
        sys.exit("--saturate takes no --signal")
    case = generate(args)
    expected = run(case)
    save_case(args.out, case, expected, canonical_command(args))
    print("%s: %d beats, %d windows" % (args.out, len(case["beats"]), len(expected["starts"])))
    for a in range(len(expected["starts"]) // args.occasions):
        head = expected["report"][a * (1 + 2 * args.candidates)]
        print("  accumulation %d: detect mask %02x" % (a, (head >> 48) & 0xFF))
    return 0


def command_check(args):
    case = load_case(args.case)
    expected = run(case)
    failures = 0
    for name, digits in FILES[3:]:
        stored = read_hex(os.path.join(args.case, name + ".hex"))
        if stored != expected[name]:
            failures += 1
            for index, (got, want) in enumerate(zip(stored, expected[name])):
                if got != want:
                    print("%s.hex line %d: file %0*x, model %0*x" % (name, index, digits, got, digits, want))
                    break
            else:
                print("%s.hex: file has %d lines, model %d" % (name, len(stored), len(expected[name])))
    print("%s: %s" % (args.case, "FAIL" if failures else "ok"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    gen = commands.add_parser("gen", help="write a test case")
    gen.add_argument("--out", required=True)
    gen.add_argument("--seed", type=int, required=True)
    gen.add_argument("--candidates", type=int, required=True)
    gen.add_argument("--scale", type=int, required=True)
    gen.add_argument("--occasions", type=int, required=True)
    gen.add_argument("--threshold", type=int, required=True)
    gen.add_argument("--accumulations", type=int, default=1)
    gen.add_argument("--lead", type=int, default=0, help="noise samples before the first window")
    gen.add_argument("--gap", type=int, default=0, help="unflagged noise samples between windows")
    gen.add_argument("--signal", type=parse_signal, action="append", default=[],
                     help="CANDIDATE:DELAY:AMPLITUDE, placed in every window")
    gen.add_argument("--noise", type=int, default=16,
                     help="each I and Q is the sum of four integers uniform on -NOISE to NOISE")
    gen.add_argument("--saturate", action="store_true",
                     help="every sample and chip at -2048 and -8, so every partial sum saturates")

    check = commands.add_parser("check", help="recompute a case and compare")
    check.add_argument("case")

    args = parser.parse_args()
    if args.command == "gen":
        return command_gen(args)
    return command_check(args)


if __name__ == "__main__":
    sys.exit(main())
