#!/usr/bin/env python3
# Reference model tests

import math
import subprocess
import sys
import time
import traceback
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
import pdec_model as model
import gen_cases

results = []


def run(name, test):
    start = time.time()
    try:
        problems = test()
    except Exception:
        problems = ["crashed:\n" + traceback.format_exc()]
    results.append(not problems)
    print("%s %s (%.1f s)" % ("PASS" if not problems else "FAIL", name, time.time() - start), flush=True)
    for problem in problems[:10]:
        print("     " + problem)


# CRC

def long_division_remainder(bits, exponents):
    width = max(exponents)
    generator = sum(1 << e for e in exponents)
    dividend = int("".join(map(str, bits)) or "0", 2) << width
    for shift in range(dividend.bit_length() - 1 - width, -1, -1):
        if dividend >> (shift + width) & 1:
            dividend ^= generator << shift
    return dividend


def test_crc():
    problems = []
    generators = {0: [11, 10, 9, 5, 0], 1: [24, 23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0]}
    rng = np.random.default_rng(11)
    for crc_select, exponents in generators.items():
        width, poly = model.CRC_POLY[crc_select]
        if (width, poly) != (max(exponents), sum(1 << e for e in exponents if e < max(exponents))):
            problems.append("CRC-%d polynomial constant 0x%x" % (width, poly))
        for length in [1, 2, 7, 29, 40, 64, 104, 360, 488, 1000]:
            payload = [int(b) for b in rng.integers(0, 2, length)]
            expected = long_division_remainder(payload, exponents)
            if model.crc_register(payload, crc_select) != expected:
                problems.append("CRC-%d register of %d bits differs from long division" % (width, length))
            word = model.crc_attach(payload, crc_select)
            parity = int("".join(map(str, word[length:])), 2)
            if parity != expected or model.crc_register(word, crc_select) != 0:
                problems.append("CRC-%d parity of %d bits not appended MSB first" % (width, length))
    return problems


# Arithmetic

def test_arithmetic():
    problems = []
    f_cases = [((127, -127), -127), ((-127, -127), 127), ((5, 3), 3), ((-5, 3), -3), ((5, -3), -3),
               ((0, -5), 0), ((-5, 0), 0), ((-32, 31), -31), ((-32, -32), 32)]
    g_cases = [((127, 127, 0), 127), ((127, 127, 1), 0), ((127, -127, 1), -127), ((-127, 127, 1), 127),
               ((-127, -127, 0), -127), ((100, 50, 0), 127), ((-100, -50, 0), -127), ((-32, 31, 1), 63),
               ((31, -32, 0), -1), ((0, 0, 1), 0)]
    for args, expected in f_cases:
        if model.f_op(*args) != expected:
            problems.append("f%s = %d, expected %d" % (args, model.f_op(*args), expected))
    for args, expected in g_cases:
        if model.g_op(*args) != expected:
            problems.append("g%s = %d, expected %d" % (args, model.g_op(*args), expected))

    # compare the penalty table with its defining function
    for x in range(128):
        expected = math.floor(4 * math.log(1 + math.exp(-x / 4)) + 0.5)
        if model.PENALTY[x] != expected:
            problems.append("p(%d) = %d, expected %d" % (x, model.PENALTY[x], expected))
    if len(model.PENALTY) != 128:
        problems.append("penalty table has %d entries" % len(model.PENALTY))

    # decide zero LLRs as 0
    frozen = model.frozen_mask(128, 40)
    outcome = model.decode([0] * 128, frozen, 0)
    if outcome.words != [0] or not outcome.crc_ok or len(outcome.attempts) != 1:
        problems.append("all-zero LLRs do not decode to the all-zero word")
    return problems


# Encoding and noiseless decoding

def test_noiseless():
    problems = []
    rng = np.random.default_rng(12)
    for size, info_count, crc_select in [(128, 40, 0), (256, 128, 1), (512, 200, 0), (1024, 512, 1),
                                         (1024, 300, 0), (128, 64, 1)]:
        frozen = model.frozen_mask(size, info_count)
        if sum(frozen) != size - info_count:
            problems.append("frozen mask of N = %d has %d frozen bits" % (size, sum(frozen)))
        width = model.CRC_POLY[crc_select][0]
        for magnitude in [1, 8, 31]:
            info = model.crc_attach(rng.integers(0, 2, info_count - width), crc_select)
            u = [0] * size
            for position, bit in zip([i for i in range(size) if not frozen[i]], info):
                u[position] = bit
            x = model.polar_encode(u)
            llrs = [magnitude if bit == 0 else -magnitude for bit in x]
            outcome = model.decode(llrs, frozen, crc_select)
            if outcome.words != model.pack_words(info) or not outcome.crc_ok or len(outcome.attempts) != 1:
                problems.append("N = %d, |LLR| = %d: noiseless decode lost the payload" % (size, magnitude))

    # check the encoder against the recursive definition
    for size in [2, 8, 64]:
        u = [int(b) for b in rng.integers(0, 2, size)]
        half = size // 2
        first = model.polar_encode(u[:half])
        second = model.polar_encode(u[half:])
        if model.polar_encode(u) != [p ^ q for p, q in zip(first, second)] + second:
            problems.append("encoder of size %d is not (enc(a) ^ enc(b), enc(b))" % size)

    # check the frozen set against a hand count at N = 8
    if model.frozen_mask(8, 4) != [True, True, True, False, True, False, False, False]:
        problems.append("frozen mask of N = 8, K = 4 is %s" % model.frozen_mask(8, 4))
    return problems


# Flip list order

def test_list_order():
    problems = []
    entries = []
    for name, metric in [("a", 5), ("b", 3), ("c", 5), ("d", 1), ("e", 3)]:
        model.insert_entry(entries, model.Entry((name,), metric))
    if [e.flips[0] for e in entries] != ["d", "b", "e", "a", "c"]:
        problems.append("tie order: %s" % [e.flips[0] for e in entries])

    # fill to 16 entries, then push the end
    for k in range(11):
        model.insert_entry(entries, model.Entry(("f%d" % k,), 20))
    model.insert_entry(entries, model.Entry(("late",), 20))
    if len(entries) != 16 or entries[-1].flips[0] != "f10":
        problems.append("a 17th entry with an equal metric was not dropped")
    model.insert_entry(entries, model.Entry(("g",), 19))
    expected = ["d", "b", "e", "a", "c", "g"] + ["f%d" % k for k in range(10)]
    if [e.flips[0] for e in entries] != expected:
        problems.append("insertion of 19 into a full list: %s" % [e.flips[0] for e in entries])
    model.insert_entry(entries, model.Entry(("h",), 0))
    if entries[0].flips[0] != "h" or entries[-1].flips[0] != "f8":
        problems.append("insertion at the head did not drop the last entry")
    return problems


# Resumed attempts against decodes from scratch

def test_resume():
    problems = []
    profiles = gen_cases.build_profiles()
    rng = np.random.default_rng(13)
    counts = {"codewords": 0, "attempts": 0, "resumed": 0, "pairs": 0}
    for trial in range(320):
        profile = profiles[trial % 8]
        esn0 = gen_cases.PROFILES[profile.index][3] + rng.uniform(-1.0, 1.0)
        llrs, _ = gen_cases.transmit(rng, profile, esn0)
        try:
            outcome = model.decode(llrs, profile.frozen, profile.crc_select, check=True)
        except model.ModelError as error:
            problems.append("profile %d trial %d: %s" % (profile.index, trial, error))
            continue
        counts["codewords"] += 1
        counts["attempts"] += len(outcome.attempts)
        counts["resumed"] += sum(a.resume > 0 for a in outcome.attempts)
        counts["pairs"] += sum(len(a.flips) == 2 for a in outcome.attempts)
    print("     %(codewords)d codewords, %(attempts)d attempts, %(resumed)d resumed past block 0, "
          "%(pairs)d pair attempts" % counts)
    if counts["resumed"] < 100 or counts["pairs"] < 20:
        problems.append("too few resumed or pair attempts to mean anything")
    return problems


def test_stale_state_is_caught():
    problems = []

    # drop the replay, so a resumed attempt keeps the partial sums of the attempt before
    class NoReplay(model.BlockDecoder):
        def update_partial_sums(self, block, bits):
            if self.attempt.flips and block < self.attempt.resume:
                return
            super().update_partial_sums(block, bits)

    profiles = gen_cases.build_profiles()
    rng = np.random.default_rng(14)
    caught = 0
    for trial in range(40):
        profile = profiles[7]
        llrs, _ = gen_cases.transmit(rng, profile, -2.0)
        try:
            NoReplay(profile.frozen, profile.crc_select).decode(llrs, check=True)
        except model.ModelError:
            caught += 1
    if caught == 0:
        problems.append("a decoder without replay passed the resume check")
    return problems


# Cycle schedule

def test_schedule():
    problems = []

    # upper operations: 3W + 2 cycles for an operation that writes W words, 6 at stage 7
    for m in range(1, 5):
        walked = 6 + sum(3 * 2 ** (s - 7) + 2 for s in range(8, 7 + m))
        if model.upper_cycles(m) != walked:
            problems.append("upper operations over %d stages take %d cycles, walked %d" % (m, model.upper_cycles(m), walked))

    # lower tree: one operation a cycle, walking the 64-bit block depth first
    issue = []
    def visit(stage):
        if stage == 1:
            issue.append(cycles[0])
            cycles[0] += 1
            return
        for _ in range(2):
            cycles[0] += 1
            visit(stage - 1)
    cycles = [0]
    cycles[0] += 1
    visit(5)
    cycles[0] += 1
    visit(5)
    if issue != model.LEAF_ISSUE or cycles[0] != model.LOWER_CYCLES or model.LOWER_CYCLES != 94:
        problems.append("leaf issue cycles %s, %d lower-tree cycles" % (model.LEAF_ISSUE[:6], cycles[0]))

    # a first-pass codeword of profile 7 and the bounds in the specification's section Cycle count
    profile = gen_cases.build_profiles()[7]
    outcome = model.decode([31] * 1024, profile.frozen, profile.crc_select)
    if outcome.cycles != 1818 or len(outcome.attempts) != 1:
        problems.append("first-pass codeword of profile 7 gives its first beat in cycle %d" % outcome.cycles)
    frozen = [False] * 1024
    first = model.Attempt((), 0)
    check, _ = model.attempt_schedule(frozen, first, 0)
    lengths = []
    for resume in range(16):
        for flips in [(64 * resume,), (64 * resume, 64 * resume + 1)]:
            attempt = model.Attempt(flips, resume, start_count=64 * resume)
            end, pairs = model.attempt_schedule(frozen, attempt, 0)
            lengths.append(end + 2 + (3 + pairs if len(flips) == 1 else 0))
    attempt = model.Attempt((0,), 0)
    last, _ = model.attempt_schedule(frozen, attempt, 0)
    if (check + 2, max(lengths), last + 6) != (1813, 1838, 1823):
        problems.append("attempt bounds %d, %d and %d cycles" % (check + 2, max(lengths), last + 6))
    return problems


# Test vectors

def test_cases_current():
    problems = []
    out = ROOT / "build" / "model" / "cases"
    command = [sys.executable, str(HERE / "gen_cases.py"), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        return ["gen_cases.py failed:\n" + result.stderr]
    committed = sorted(p.name for p in (ROOT / "tests" / "cases").glob("*.memh"))
    generated = sorted(p.name for p in out.glob("*.memh"))
    if committed != generated:
        problems.append("files differ: committed %s, generated %s" % (committed, generated))
    for name in generated:
        path = ROOT / "tests" / "cases" / name
        if not path.exists() or path.read_bytes() != (out / name).read_bytes():
            problems.append("tests/cases/%s is not up to date" % name)
    return problems


def test_cases_decode():
    problems = []
    counts = {"basic.memh": (24, 8), "flips.memh": (13, 8), "workload.memh": (6, 8), "first_pass.memh": (8, 8),
              "mixed.memh": (16, 8), "sparse.memh": (5, 3)}
    for name, (expected, profile_count) in counts.items():
        path = ROOT / "tests" / "cases" / name
        profiles, records = model.read_cases(path)
        if len(records) != expected or len(profiles) != profile_count:
            problems.append("%s has %d records and %d profiles" % (name, len(records), len(profiles)))
        if not path.read_text().startswith("// generated by model/gen_cases.py"):
            problems.append("%s does not begin with its generator line" % name)
        for number, record in enumerate(records):
            profile = profiles[record.profile]
            outcome = model.decode(record.llrs, profile.frozen, profile.crc_select)
            got = (len(outcome.attempts), outcome.crc_ok, outcome.words, outcome.cycles)
            if got != (record.attempts, record.crc_ok, record.words, record.cycles):
                problems.append("%s record %d: model gives %s" % (name, number, got[:2] + got[3:]))
            if model.record_words(profile, record) != model.record_words(profile, model.Record(
                    record.profile, record.llrs, *got)):
                problems.append("%s record %d does not round-trip" % (name, number))

    # check the required outcomes of the flip cases
    profiles, records = model.read_cases(ROOT / "tests" / "cases" / "flips.memh")
    outcomes = [model.decode(r.llrs, profiles[r.profile].frozen, profiles[r.profile].crc_select) for r in records]
    pairs = sum(o.crc_ok and len(o.attempts[-1].flips) == 2 for o in outcomes)
    failed = sum(not o.crc_ok and len(o.attempts) == 9 for o in outcomes)
    ninth = sum(o.crc_ok and len(o.attempts) == 9 for o in outcomes)
    later = sum(o.crc_ok and len(o.attempts) > 2 and len(o.attempts[-2].flips) == 1
                and o.attempts[-2].flips[0] // 64 < o.attempts[-1].resume for o in outcomes)
    if pairs < 2 or failed < 2 or ninth < 1 or later < 2:
        problems.append("flips.memh: %d pair passes, %d later-block passes, %d failures, %d ninth passes"
                        % (pairs, later, failed, ninth))
    profiles, records = model.read_cases(ROOT / "tests" / "cases" / "sparse.memh")
    outcomes = [model.decode(r.llrs, profiles[r.profile].frozen, profiles[r.profile].crc_select) for r in records]
    used_up = {len(o.attempts[-1].flips) for o in outcomes if not o.crc_ok and len(o.attempts) < 9}
    if used_up != {1, 2} or not any(o.crc_ok and len(o.attempts) == 9 for o in outcomes):
        problems.append("sparse.memh: flip lists run out after %s flips, ninth pass %s"
                        % (sorted(used_up), any(o.crc_ok and len(o.attempts) == 9 for o in outcomes)))
    if not any(len(a.flips) == 2 and max(a.sorter_end, a.writes_end) < a.last_leaf + 5
               for o in outcomes for a in o.attempts):
        problems.append("sparse.memh: no pair attempt whose check ends at the minimum wait")
    _, records = model.read_cases(ROOT / "tests" / "cases" / "workload.memh")
    if any(r.attempts != 9 or r.profile != 7 for r in records):
        problems.append("workload.memh holds a codeword that does not spend the flip budget")
    return problems


def main():
    print("reference model tests", flush=True)
    run("CRC against long division", test_crc)
    run("f, g, penalty and hard decision", test_arithmetic)
    run("encode and noiseless decode", test_noiseless)
    run("flip list order", test_list_order)
    run("resumed attempts equal decodes from scratch", test_resume)
    run("resume check catches a decoder without replay", test_stale_state_is_caught)
    run("cycle schedule against its parts and the specification's figures", test_schedule)
    run("tests/cases decode to their expected results", test_cases_decode)
    run("tests/cases are up to date", test_cases_current)
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
