"""Checks the reference model against the generated cases in tests/cases.

DWH_CASES may name another folder of cases, for instance a deliberately
broken copy that these tests must reject.
"""

import json
import os
import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
from model import dwh_model as dwh  # noqa: E402

CASES = Path(os.environ.get("DWH_CASES", ROOT / "tests" / "cases"))


def load(name, key):
    path = CASES / name
    if not path.exists():
        raise FileNotFoundError(f"missing case file {path}")
    data = json.loads(path.read_text())
    if data.get("generated_by") != gen_cases.GENERATOR:
        raise ValueError(f"{path} was not written by {gen_cases.GENERATOR}")
    return data[key]


def pairs(values):
    return tuple(tuple(pair) for pair in values)


def hex_values(strings):
    return [int(text, 16) for text in strings]


class ContributionTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = load("contributions.json", "cases")

    def test_enough_cases(self):
        self.assertGreaterEqual(len(self.cases), 40)
        self.assertEqual({case["mu"] for case in self.cases}, {0, 1, 2, 3})
        self.assertEqual({case["use"] for case in self.cases}, {"forward", "backward"})

    def test_contributions(self):
        for case in self.cases:
            with self.subTest(case=case["name"]):
                values = dwh.contribution(pairs(case["link"]), pairs(case["spinor"]), case["mu"],
                                          case["use"] == "backward")
                self.assertEqual(values, [tuple(pair) for pair in case["expected"]])

    def test_scatter_beats(self):
        for case in self.cases:
            with self.subTest(case=case["name"]):
                lanes = dwh.accumulator_lanes(pairs(case["expected"]))
                self.assertEqual(lanes, hex_values(case["scatter_beats"]))
                self.assertEqual(dwh.unpack_accumulator_lanes(lanes), pairs(case["expected"]))

    def test_saturation_is_exercised(self):
        bounds = {-(1 << 19), (1 << 19) - 1}
        hits = sum(value in bounds for case in self.cases for pair in case["expected"] for value in pair)
        self.assertGreater(hits, 50)


class JobTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.jobs = load("jobs.json", "jobs")

    def test_enough_jobs(self):
        self.assertGreaterEqual(len(self.jobs), 6)

    def test_link_packing(self):
        for job in self.jobs:
            for step in job["steps"]:
                if step["op"] != "compute":
                    continue
                for link in step["links"]:
                    with self.subTest(job=job["name"]):
                        descriptor = dwh.Descriptor(**link["descriptor"])
                        beats = dwh.pack_link(pairs(link["elements"]), descriptor, link["reserved"])
                        self.assertEqual(list(beats), hex_values(link["beats"]))
                        elements, unpacked = dwh.unpack_link(*hex_values(link["beats"]))
                        self.assertEqual(elements, pairs(link["elements"]))
                        self.assertEqual(unpacked, descriptor)

    def test_fill_packing(self):
        rng = random.Random(7)
        for job in self.jobs:
            for step in job["steps"]:
                if step["op"] != "fill":
                    continue
                with self.subTest(job=job["name"], base=step["base"]):
                    words = hex_values(step["words"])
                    beats = hex_values(step["beats"])
                    self.assertEqual(len(beats), dwh.fill_beat_count(step["count"]))
                    self.assertEqual(dwh.pack_fill(words), beats)
                    if step["count"] % 2:
                        beats[-1] |= rng.getrandbits(128) << 128
                    self.assertEqual(dwh.unpack_fill(beats, step["count"]), words)

    def test_jobs(self):
        for job in self.jobs:
            with self.subTest(job=job["name"]):
                engine = dwh.Engine()
                for step in job["steps"]:
                    if step["op"] == "fill":
                        engine.fill(step["base"], step["count"], hex_values(step["beats"]))
                    elif step["op"] == "compute":
                        links = [tuple(hex_values(link["beats"])) for link in step["links"]]
                        self.assertEqual(engine.compute(links, step["slices"]), step["contributions"])
                    elif step["op"] == "drain":
                        self.assertEqual(engine.drain(step["base"], step["count"]), hex_values(step["beats"]))
                    else:
                        self.fail(f"unknown step {step['op']}")


class LatticeTest(unittest.TestCase):
    def test_lattice(self):
        cases = load("lattice.json", "cases")
        self.assertTrue(cases)
        for case in cases:
            with self.subTest(case=case["name"]):
                workload = dwh.lattice_workload(case["dims"], case["slices"],
                                                [pairs(values) for values in case["spinors"]],
                                                [pairs(values) for values in case["links"]])
                self.assertEqual(workload.contributions, 8 * len(case["spinors"]))
                drained = []
                for index in range(0, len(workload.drain_beats), 3):
                    word = sum(beat << (128 * lane) for lane, beat in enumerate(workload.drain_beats[index:index + 3]))
                    drained.append(dwh.unpack_site_slice(word))
                self.assertEqual(drained, [pairs(values) for values in case["expected"]])

    def test_workload_size(self):
        workload = dwh.random_workload(1)
        self.assertEqual(workload.site_slices, 1024)
        self.assertEqual(len(workload.link_beats), 256)
        self.assertEqual(workload.contributions, 8192)
        self.assertEqual(len(workload.fill_beats), 1536)
        self.assertEqual(len(workload.drain_beats), 3072)


class CaseFilesTest(unittest.TestCase):
    def test_files_match_generator(self):
        for name, text in gen_cases.generate().items():
            with self.subTest(file=name):
                self.assertEqual((CASES / name).read_text(), text, f"{name} differs from the generator's output")


if __name__ == "__main__":
    unittest.main()
