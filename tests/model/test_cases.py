import pathlib
import shutil
import tempfile
import unittest

from model import cases
from model import float_check
from model import toa_model

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


class CaseFilesTest(unittest.TestCase):
    def test_files_current(self):
        self.assertEqual(cases.main(["--out", str(CASES), "--check"]), 0)

    def test_expected_words(self):
        self.assertEqual(toa_model.main(["--cases", str(CASES), "--check"]), 0)

    def test_shape(self):
        loaded = toa_model.load_cases(CASES)
        self.assertEqual(len(loaded), len(cases.CASES))
        self.assertTrue(12 <= len(loaded) <= 20)
        for case in loaded:
            self.assertEqual(toa_model.fields(case["expected"])["sequence"], 0)
            self.assertIn(case["d"], (1, 2, 3, 4))

    def test_coverage(self):
        words = {case["name"]: toa_model.fields(case["expected"]) for case in toa_model.load_cases(CASES)}
        self.assertEqual(words["peak_bin_0"]["coarse_bin"], 0)
        self.assertEqual(words["peak_bin_255"]["coarse_bin"], 255)
        self.assertEqual(words["no_qualifying_peak"]["found"], 0)
        self.assertEqual(words["all_zero"]["found"], 0)
        self.assertEqual({word["d"] for word in words.values()}, {1, 2, 3, 4})

    def test_tampered_expected_word_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder) / "cases"
            shutil.copytree(CASES, copy)
            jobs = (copy / "jobs.hex").read_text().splitlines()
            jobs[3] = f"{int(jobs[3], 16) ^ 1:032x}"
            (copy / "jobs.hex").write_text("\n".join(jobs) + "\n")
            self.assertEqual(toa_model.main(["--cases", str(copy), "--check"]), 1)
            self.assertEqual(cases.main(["--out", str(copy), "--check"]), 1)

    def test_truncated_folder_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder) / "cases"
            shutil.copytree(CASES, copy)
            lines = (copy / "beats.hex").read_text().splitlines()
            (copy / "beats.hex").write_text("\n".join(lines[:-1]) + "\n")
            with self.assertRaises(ValueError):
                toa_model.load_cases(copy)


class FloatReferenceTest(unittest.TestCase):
    def test_clean_cases_within_a_bin(self):
        for case in cases.CASES:
            if case["clean"] is None:
                continue
            with self.subTest(case=case["name"]):
                row = float_check.check(case)
                self.assertTrue(row["ok"], f"{case['name']} error {row['error']} bins")

    def test_wrong_truth_fails(self):
        case = dict(cases.CASES[0])
        case["clean"] = case["clean"] + 3.0
        self.assertFalse(float_check.check(case)["ok"])


if __name__ == "__main__":
    unittest.main()
