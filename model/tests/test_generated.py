import tempfile
import unittest
from pathlib import Path

from support import model

import make_cases

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def read_lines(path):
    return path.read_text().split()


class CaseFilesTest(unittest.TestCase):
    def test_counts_match_pictures(self):
        folders = sorted(folder for folder in CASES.iterdir() if folder.is_dir())
        self.assertEqual({folder.name for folder in folders}, {case.name for case in make_cases.all_cases()})
        for folder in folders:
            pictures = read_lines(folder / "pictures.hex")
            input_total = sum(int(line[24:32], 16) for line in pictures)
            output_total = sum(int(line[32:40], 16) for line in pictures)
            inputs = read_lines(folder / "input.hex")
            outputs = read_lines(folder / "output.hex")
            self.assertEqual(len(inputs), input_total, folder.name)
            self.assertEqual(len(outputs), output_total, folder.name)
            self.assertTrue(all(len(line) == 18 and int(line, 16) >> 69 == 0 for line in inputs + outputs))
            self.assertEqual(sum(int(line, 16) >> 64 & 1 for line in inputs), len(pictures))
            self.assertEqual(sum(int(line, 16) >> 64 & 1 for line in outputs), len(pictures))
            for line in pictures:
                settings = model.Settings(int(line[0:8], 16), int(line[8:16], 16), int(line[16:24], 16))
                self.assertEqual(line, model.picture_line(settings))

    def test_regenerated_cases_match(self):
        cases = [case for case in make_cases.all_cases() if case.name in ("dr3_median", "vector_range")]
        with tempfile.TemporaryDirectory() as folder:
            for case in cases:
                make_cases.write_case(case, Path(folder))
                for name in ("pictures.hex", "input.hex", "output.hex", "case.txt"):
                    fresh = (Path(folder) / case.name / name).read_text()
                    self.assertEqual(fresh, (CASES / case.name / name).read_text(), f"{case.name}/{name}")


class DirectedCaseTest(unittest.TestCase):
    def run_case(self, name):
        case = next(case for case in make_cases.all_cases() if case.name == name)
        return [model.run_picture(*make_cases.make_frames(picture)) for picture in case.pictures]

    def test_dr3_neighbourhood(self):
        result = self.run_case("dr3_median")[0]
        raw = result.forward.vectors[0:3, 12:15, 0].tolist()
        self.assertEqual(raw, [[5, 5, 0], [0, 0, 5], [5, 5, 5]])
        self.assertEqual(tuple(result.post.filtered[1, 13]), (5, 0))

    def test_vector_range_centres(self):
        result = self.run_case("vector_range")[0]
        for direction in (result.forward, result.backward):
            vectors = direction.vectors[:, 1:33]
            self.assertLessEqual(abs(vectors[..., 0]).max(), 16)
            self.assertLessEqual(abs(vectors[..., 1]).max(), 6)
        horizontal = result.forward.horizontal_centres[..., 0]
        vertical = result.forward.vertical_centres[..., 1]
        self.assertGreater((horizontal == 16).sum(), 20)
        self.assertGreater((vertical == 6).sum(), 20)
        self.assertGreater((result.backward.vertical_centres[..., 1] == -6).sum(), 20)

    def test_tall_pictures_wrap_the_slots(self):
        case = next(case for case in make_cases.all_cases() if case.name == "tall")
        settings = [model.Settings(picture.ctrl, picture.rows, picture.thresh) for picture in case.pictures]
        # the slot bases of the window repeat every 7 tile rows
        self.assertTrue(all(9 <= picture.rows <= 12 for picture in settings))
        self.assertEqual(sorted(picture.mode for picture in settings), [model.MODE_3D, model.MODE_INTERPOLATE])
        self.assertTrue(any(picture.left_edge or picture.right_edge for picture in settings))

    def test_edges_reach_the_range(self):
        results = self.run_case("edges")
        for result in results:
            dx = result.forward.vectors[..., 0]
            self.assertIn(16, dx)
            self.assertIn(-16, dx)


if __name__ == "__main__":
    unittest.main()
