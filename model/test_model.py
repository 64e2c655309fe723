#!/usr/bin/env python3
"""Hand-computed checks of the reference model. Run with python3 or pytest; --wrong must make it fail."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rim_model as model  # noqa: E402

WRONG = 0


def make_case(samples, replicas, settings, starts):
    flags = np.zeros(len(samples), dtype=np.int64)
    flags[starts] = 1
    return {"flags": flags, "samples": np.array(samples, dtype=np.int64), "replicas": replicas, "settings": settings}


def one_tap_case(shift, occasions, threshold):
    # chip 0 of candidate 0 is 1+2j, sample 5 of antenna 0 is 3+4j, all else 0
    replicas = [0] * model.CHIPS
    replicas[0] = model.pack_replica([1] + [0] * 7, [2] + [0] * 7)
    samples = np.zeros((model.WINDOW * occasions, model.ANTENNAS, 2), dtype=np.int64)
    for w in range(occasions):
        samples[w * model.WINDOW + 5, 0] = (3, 4)
    starts = [w * model.WINDOW for w in range(occasions)]
    return make_case(samples, replicas, (2, shift, occasions, threshold), starts)


def test_one_tap():
    # re = 3*1 + 4*2 = 11, im = 4*1 - 3*2 = -2, p = 125 at delay 5 only
    expected = model.run(one_tap_case(0, 1, 128))
    assert expected["report"] == [
        0x0101020100000000,
        0x800000050000007D,
        0x000000000000007D + WRONG,
        0x0100000000000000,
        0x0000000000000000,
    ], ["%016x" % beat for beat in expected["report"]]
    assert expected["partitions"][0:6] == [125, 5, 125, 0, 0, 0]
    assert expected["partitions"][24:30] == [0, 64, 0, 0, 64, 0]
    assert expected["meta"] == [766, 767, 1, 0]


def test_scale_and_occasions():
    # 125 >> 2 = 31, summed over three occasions, and the last window starts at 1534
    expected = model.run(one_tap_case(2, 3, 128))
    assert expected["report"][0] == 0x01010203000005FE
    assert expected["report"][1] == 0x800000050000005D
    assert expected["report"][2] == 93


def test_threshold_edge():
    # peak * 8192 = 125 * 8192 against T * 125: detected below T = 8192 only
    assert (model.run(one_tap_case(0, 1, 8191))["report"][0] >> 48) & 0xFF == 1
    assert (model.run(one_tap_case(0, 1, 8192))["report"][0] >> 48) & 0xFF == 0


def test_conjugate_of_minus_eight():
    # (2047 - 2048j) times the conjugate of (-8 - 8j)
    chips_i = np.full((model.CHIPS, model.CANDIDATES), 0, dtype=np.int64)
    chips_q = np.full((model.CHIPS, model.CANDIDATES), 0, dtype=np.int64)
    chips_i[0][3] = -8
    chips_q[0][3] = -8
    samples = np.zeros((model.WINDOW, model.ANTENNAS, 2), dtype=np.int64)
    samples[0, 2] = (2047, -2048)
    power = model.occasion_power(samples, 0, chips_i, chips_q)
    assert power[0][3] == 8 * 8 + 32760 * 32760
    assert power.sum() == power[0][3]


def test_saturation():
    assert model.scaled_term(np.array([1 << 40]), 4)[0] == model.PSUM_MAX
    assert model.scaled_term(np.array([(1 << 36) - 17]), 4)[0] == model.PSUM_MAX - 1
    assert model.accumulate(np.array([model.PSUM_MAX - 1]), np.array([5]))[0] == model.PSUM_MAX


def test_every_entry_saturated():
    # every entry 2^32-1: partition sums need 38 bits and the merged sum 41, and T = 16 is exactly at the edge
    replicas = [model.pack_replica([-8] * 8, [-8] * 8)] * model.CHIPS
    samples = np.full((model.WINDOW, model.ANTENNAS, 2), -2048, dtype=np.int64)
    for threshold, mask in ((15, 0x03), (16, 0x00)):
        expected = model.run(make_case(samples, replicas, (2, 0, 1, threshold), [0]))
        report = expected["report"]
        assert (report[0] >> 48) & 0xFF == mask
        assert report[1] & 0x7FFFFFFFFFFFFFFF == 0x00000000FFFFFFFF
        assert report[2] == 0x1FFFFFFFE00
        for p in range(model.PARTITIONS):
            words = expected["partitions"][24 * p:24 * p + 6]
            assert words == [0xFFFFFFFF, 0xFC000000 | (64 * p), 0xFFFFFFC0] * 2


def test_flag_inside_window_is_ignored():
    case = one_tap_case(0, 1, 128)
    case["flags"][300] = 1
    assert model.run(case)["starts"] == [0]


def test_occasion_cycles_register():
    assert model.occasion_cycles_register([]) == 0 + WRONG
    assert model.occasion_cycles_register([32855, 32856]) == 32856


def test_committed_cases():
    # every case folder must still agree with the model
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    assert names, "no cases in " + folder
    for name in names:
        case = model.load_case(os.path.join(folder, name))
        expected = model.run(case)
        for file_name, _ in model.FILES[3:]:
            stored = model.read_hex(os.path.join(folder, name, file_name + ".hex"))
            assert stored == expected[file_name], "%s/%s.hex differs from the model" % (name, file_name)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    if "--wrong" in sys.argv[1:]:
        WRONG = 1
    failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    sys.exit(1 if failed else 0)
