import unittest

from model import cycles


class CyclesTest(unittest.TestCase):
    def test_budget_totals(self):
        self.assertEqual(cycles.total(4, use_units=False), 23350)
        self.assertEqual(cycles.total(3, use_units=False), 26364)
        self.assertEqual(cycles.total(5, use_units=False), 21830)

    def test_rotation_period(self):
        self.assertEqual([cycles.rotation_period(lanes) for lanes in (3, 4, 5)], [30, 29, 29])

    def test_planned_lanes_allowed(self):
        self.assertIn(cycles.PLANNED_LANES, cycles.allowed_lanes())

    def test_allowed_lanes_follow_totals(self):
        expected = [lanes for lanes in cycles.LANE_CHOICES if cycles.total(lanes) <= cycles.LIMIT]
        self.assertEqual(cycles.allowed_lanes(), expected)

    def test_tighter_limit_fails(self):
        saved = cycles.LIMIT
        try:
            cycles.LIMIT = 20000
            self.assertEqual(cycles.main([]), 1)
        finally:
            cycles.LIMIT = saved
        self.assertEqual(cycles.main([]), 0)


if __name__ == "__main__":
    unittest.main()
