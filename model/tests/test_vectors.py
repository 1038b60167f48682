# ==============================================================================
# test_vectors.py : committed vectors against the generator
# ==============================================================================

import filecmp
import os
import re

import generate_vectors

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMMITTED = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "model/generate_vectors.py --out tests/cases"


def read_case(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split(None, 1) for line in handle)


def test_tail_case_rebuilds_exactly(tmp_path):
    case_dir = generate_vectors.generate_case("tail", generate_vectors.CASES["tail"],
                                              str(tmp_path), COMMAND)
    for name in ("far_a.hex", "far_b.hex", "payload_a.hex", "payload_b.hex", "case.txt"):
        assert filecmp.cmp(os.path.join(case_dir, name),
                           os.path.join(COMMITTED, "tail", name), shallow=False), name


def test_committed_files_follow_the_format():
    for case in generate_vectors.CASES:
        case_dir = os.path.join(COMMITTED, case)
        info = read_case(os.path.join(case_dir, "case.txt"))
        for key in ("samples", "ppm_a", "ppm_b", "quiet_symbols", "train_symbols",
                    "data_symbols", "first_data_sample_a", "first_data_sample_b",
                    "first_training_time_a", "first_training_time_b", "seed", "isi",
                    "echo_delays", "echo_gains", "echo_peak", "schedule", "mode_data_delay",
                    "description"):
            assert key in info, key
        delays = [int(value) for value in info["echo_delays"].split()]
        assert len(delays) == len(info["echo_gains"].split()) and min(delays) > 4
        for span in "ab":
            with open(os.path.join(case_dir, "far_%s.hex" % span)) as handle:
                lines = handle.read().splitlines()
            assert lines[0].startswith("// made by " + COMMAND)
            assert len(lines) - 1 == int(info["samples"])
            assert all(re.fullmatch("[0-9a-f]{4}", line) for line in lines[1:])
            with open(os.path.join(case_dir, "payload_%s.hex" % span)) as handle:
                lines = handle.read().splitlines()
            assert len(lines) - 1 == int(info["data_symbols"])
            assert all(re.fullmatch("[0-7]", line) for line in lines[1:])
        assert os.path.getsize(os.path.join(case_dir, "far_a.hex")) < 700000
